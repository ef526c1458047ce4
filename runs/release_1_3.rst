Release 1.3
===========

Release 1.3 mends the ring's status capture around a core reset. Before it,
the status request was cleared only by the ring reset or by the status load,
and the load had no bound in time. A capture whose ``ring_cap`` came while
``rst_n`` was low was answered after the release, and its 32 status bits were
loaded at the first ``ring_clk`` edge with ``ring_en`` low, wherever the shift
had got to. A write shifted in with a pause across the release lost up to 32
bits of its image, a ``ring_cap`` soon after the release waited behind the
held-up request, and the core wrote ``status_hold`` again for a request that
the ring could still load on the acknowledge from before the reset.

Commit 6d80e79 gives each capture a window (4 ``ring_clk`` edges from the
``ring_cap`` that starts it, 3 from the start of one that waited), loads zeros
at the window's last edge when the core has not answered, and has the core
answer only a request that it has seen low since its reset, through a request
synchronizer that reads as a request until its first sample after the release.
That is one ``clk`` flip-flop (``ring/armed``) and two ``ring_clk``
flip-flops (``ring/left``). ECO 2's and the flight's RTL patches carry the
same change. The bench's ``reset_core`` run now ends with captures around
core resets (``captures_around_core_resets`` in the bench), which fails on the
old RTL:

.. code-block:: text

   ERROR at 856909.1 ns: capture in a core reset, 136 bits shifted before the release: configuration read f180362800060769584002000000001dfe9c0173fea50074018c0060, expected f1803628000607695840027e0176001dfe9c0173fea50074018c0060
   ERROR at 967609.1 ns: new capture 0 edges after the release: configuration read 3278358c000612371cc0025e00d000e8ffbbfe000000018e01570122, expected 3278358c000612371cc0025e00d000e8ffbbff0f0124ff8e01570122
   ERROR at 1821309.1 ns: capture after the release: the sweep did not reach both outcomes
   BENCH FAIL (6 errors)

On the mended RTL it passes at 8 slopes in the base, ECO 1, ECO 2 and
flight benches, and it reads these load edges at the ports:

.. list-table::
   :header-rows: 1

   * - capture
     - status field loaded at
   * - normal
     - ``ring_clk`` edge 3 after ``ring_cap``
   * - behind a ``ring_cap`` 1 to 6 edges before it
     - edge 9 after the first (8 to 3 after its own)
   * - behind a ``ring_cap`` 7 edges before it
     - edge 10 after the first (3 after its own)
   * - ``ring_cap`` while ``rst_n`` is low
     - zeros at edge 4
   * - ``ring_cap`` after ``rst_n`` rises
     - answered when 3 or more ``clk`` edges lie between the rise and the
       ``ring_cap`` edge, zeros at edge 4 with 2 or fewer

The RTL change moves every stage, so the base, the ECO revision and the flight
stepping were built again from a clean clone: the run rel-4 cloned 6d80e79
into an empty ``build/`` with an empty ``HOME`` and ran ``make closure`` on 8
threads. The later commits up to 0609f0f, and fb5f745 after it, change no base
input (the rounds' scripts, the bench, the documents and sign-off reasons),
so the clone was brought to them before the revisions' steps, and every base
stage kept its stamp. ``make signoff-base`` then ran beside ``make eco`` and ``make
flight``.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - step
     - seconds
     - result
   * - ``make closure``
     - 8,300
     - closed database and GDS; setup +0.347 ns and hold +0.137 ns in the
       round's own report
   * - ``make signoff-base``
     - 2,329
     - ``SIGNOFF OPEN``: 28 passed, mutants open; every project check passes
   * - ``make release-base``
     - 1,979
     - ``SIGNOFF FAIL``: 29 passed (record among them), mutants failed
   * - ``make flight``
     - 509
     - failed: the first round left faults at seven new or removed li1 vias,
       and the second could not plan the event chains (below)
   * - ``make eco`` at 0609f0f
     - 4,901
     - ECO 1 routed clean; ECO 2 stopped at the placement check after the
       fill (below)
   * - ``make eco`` at fb5f745, from ECO 1
     - 3,800
     - both rounds routed clean, no antenna net
   * - ``make signoff-eco`` at fb5f745
     - 2,161
     - ECO 1's proof passes; ``SIGNOFF OPEN``: 29 passed, mutants open;
       every project check passes
   * - ``make release-eco``
     -
     - started after ``make signoff-eco``, not finished before this record

Stage times of the closure: synthesis 84 s, floorplan 96, placement 657,
clock tree 236, routing 3,960, GDS 310, closure round 2,955. The sign-off and
release runs ran with ``-j 5`` or ``-j 6``, ``make eco`` on 6 threads and
``make flight`` on 4.

Base
----

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (rel-3)
     - release 1.3 (rel-4)
   * - synthesized cells
     - 80,145
     - 80,091
   * - setup slack, ss, ``func``
     - +0.550 ns
     - +0.414 ns
   * - setup slack, ss, ``shift``
     - +9.686 ns
     - +8.984 ns
   * - hold slack, every corner and mode
     - +0.104 ns
     - +0.099 ns
   * - cell area (spares included)
     - 705,881 um2
     - 706,698 um2
   * - power, sustained workload
     - 97.342 mW
     - 97.675 mW
   * - static IR drop, ``VDD`` / ``VSS``
     - 0.481 / 0.576 mV
     - 0.481 / 0.576 mV
   * - signal wire length
     - 2,879,340 um
     - 2,895,120 um
   * - scan chains
     - 1,271 in each of 8, 489 on ``ring_clk``: 10,657 flip-flops
     - 1,271 in 7 and 1,272 in one, 491 on ``ring_clk``: 10,660 flip-flops

The worst setup path is the same as before, from ``tlm_ready`` to the
telemetry queue's entries (``gate/entries[2][7]`` DE). Its slack fell by
0.136 ns with the new placement. The path was not compared stage by stage
with rel-3's, so where the time went is not known. The spare area is 3,655 um2 of 706,698 um2
(0.52%), as in release 1.2. Every check that passed in release 1.2's base
passes, crossings included with the new ring logic, and mutants stays open
with the same five survivors (25 of 30).

Flight stepping
---------------

``make flight`` failed on the new base, so release 1.3 has no flight
stepping. Its first round mapped ECO 2 on 51 spares (33 repeaters), with 47
new nets and 90 changed, and a longest stretch of 598 um. After routing,
the via step left seven faults:

- the new via of ``flight_event_4_2`` at ``spare_repeater_south_4_buf_0``'s
  output lies under the held met1 wire ``ring/net3903``, and no place within
  1.5 um takes it;
- the tie nets of the bank groups 0, 2, 3 and 6 lost their ``buf_4`` inputs
  and were routed again, and at the groups' tied ``sedfxtp_1`` pins the new
  or redrawn vias keep no place: their pads stand 15 to 125 nm from other
  met1 of the same net (for example two vias of ``spare_bank6_low`` 0.375 um
  apart), which the via step counts as a spacing fault, and a redrawn base via
  whose square overhung its pin has nowhere to stand;
- the removed via of ``lane[2].bank/sat_event`` cannot stand again for the
  same reason.

The router's check of the routed database found the short of
``flight_event_4_2`` with ``ring/net3903``. The round passed over
``spare_repeater_south_4_buf_0`` (and the two enable flops, which the
stepping does not use), and the second round's derivation failed:

.. code-block:: text

   flight_derive: the 8 event nets cannot reach the ring's nor4 with stretches of at most 600.0 um: 75 repeaters are free, and 11 buffers lie within reach of the nor4

With that repeater passed over, the chains need a stretch of 602.5 um (a
derivation with the limit at 610 um plans them). Neither the stretch limit
nor the via step was changed in this release, so the tie-net faults stand.
The flight stepping of release 1.2 (rel-3) is built on the old RTL, which
has the fault, and is not a valid stepping of release 1.3.

ECO revision
------------

The first ``make eco`` (at 0609f0f, 6 threads) derived ECO 1 on the new base
as 191 cells and routed it clean. The round pads each new cell by a site on
both sides before legalizing and runs the router to its 16th iteration
before it removes and routes again the nets of any violations left. ECO 1's
router went 2,374, 1,823, 1,918, 1,028, 592, 515, 511, ... 94, 87, 72, 72
and then 0 at the 16th iteration, so no net was routed again. ECO 2's round
(15 cells) routed clean as well, and then stopped after the fill:

.. code-block:: text

   [INFO DPL-0001] Placed 332256 filler instances.
   [WARNING DPL-0011] Padding check failed (2).
   [ERROR DPL-0033] detailed placement checks failed.

The fill had taken the padded sites of two new cells. Commit fb5f745 takes
the padding off once the new cells are placed, which leaves legalization and
routing as they were, and ``make eco`` ran again from ECO 1 on 12 threads
(3,800 s: ECO 1 2,719 s, ECO 2 1,078 s). Both rounds followed the same
router counts and ended with no violation and no antenna net.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (rel-2)
     - release 1.3 (rel-4)
   * - ECO 1 patch cells, repair buffers, diodes
     - 190, 12, 13 in both rounds
     - 191, 12, 1
   * - ECO 2 patch cells, repair buffers, diodes
     - 31, 21
     - 15, 21, 3
   * - new flip-flops
     - 10 (chains 0 and 7 at 1,271 and 1,270)
     - 2, the flag and its snapshot bit (chain 0 at 1,273); the event
       registers are in the base since release 1.2
   * - compare tree stages at ss, base, level 1 / level 2 / root
     - +3.151 / +4.546 / +5.224 ns
     - +3.022 / +5.029 / +4.463 ns
   * - the same after both ECOs
     - +2.230 / +3.078 / +4.561 ns
     - +1.409 / +3.233 / +3.972 ns
   * - round's own setup and hold after ECO 2
     -
     - +0.347 / +0.138 ns

ECO 1's proof (``signoff run ... -D revision=1 --only equiv``) passes, and
the scan shift simulation shifts all nine chains of the ECO database (10,662
flip-flops). The ECO revision's sign-off
(``signoff/ixia_sfp_eco.toml``, with ``--record``) ends:

.. code-block:: text

   SIGNOFF OPEN ixia_sfp_eco (not signed off): 29 passed; open: mutants; not applicable: rebuilt, levels, faults, record

``eco_cells`` is 239 of 300 (206 patch cells and 33 repeaters, the 4
diodes apart), frozen finds 0 changes to the clock tree, ports, pins, pin
order and outline, the proof covers 10,628 registers, 100 outputs and 513
macro inputs, setup is +0.421 ns at ss and hold +0.093 ns at ff, and the
abutment check passes on the ECO revision's abstract. Mutants catch 25 of 30
with the base's five survivors. ``runs/signoff.csv`` now holds rel-4's
figures of the base and the ECO revision; the flight stepping's rows are
still rel-3's.

Not done
--------

- The flight stepping on the new base (above), and with it its sign-off,
  abstract and release bars.
- ``make release-eco`` did not finish before this record. With mutants open
  its bars would fail on that check, as the base's did.
- ``make signoff`` as one command: the targets ran one by one and side by
  side in one clone.
- The worst setup path of the base was not compared stage by stage with
  rel-3's.
