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
   * - ``make flight`` at 0609f0f
     - 509
     - failed: the first round left faults at seven new or removed li1 vias,
       and the second could not plan the event chains (below)
   * - ``make flight`` at 5427443
     - 1,188
     - two rounds; the second routed clean with one repeater clipped
   * - ``make flight`` at 2cfbf2d
     - 1,299
     - the same database as at 5427443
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
   * - ``make release-eco`` at fb5f745
     - 2,289
     - ``SIGNOFF FAIL``: 30 passed, mutants failed
   * - ``make signoff-flight`` at d94485b
     - 3,045
     - ``SIGNOFF OPEN``: 29 passed, mutants open; every project check passes
   * - ``make release-flight`` at d94485b
     - 2,853
     - ``SIGNOFF FAIL``: 30 passed, mutants failed

Stage times of the closure: synthesis 84 s, floorplan 96, placement 657,
clock tree 236, routing 3,960, GDS 310, closure round 2,955. The sign-off and
release runs ran with ``-j 5`` to ``-j 8``, ``make eco`` on 6 threads (12 at
fb5f745) and ``make flight`` on 4 (8 at 5427443). The flight stepping's
steps ran again in the same clone later that day, after it was brought to 5427443
and d94485b, whose changes touch only the stepping's scripts, its sign-off
exceptions and the documents, so no stage of the base or the ECO revision
ran again.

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

The first ``make flight`` (at 0609f0f, 4 threads, 509 s) failed on the new
base. Its first round mapped ECO 2 on 51 spares (33 repeaters), with 47 new
nets and 90 changed, and a longest stretch of 598 um. After routing, the via
step left seven faults:

- the new via of ``flight_event_4_2`` at ``spare_repeater_south_4_buf_0``'s
  output lies under the held met1 wire ``ring/net3903``, and no place within
  1.5 um takes it;
- the tie nets of the bank groups 0, 2, 3 and 6 lost their ``buf_4`` inputs
  and were routed again, and at the groups' tied ``sedfxtp_1`` pins the new
  or redrawn vias kept no place: their pads stood 15 to 125 nm from other
  met1 of the same net (for example two vias of ``spare_bank6_low`` 0.375 um
  apart), which the via step counted as a spacing fault, and a redrawn base
  via whose square overhung its pin had nowhere to stand;
- the removed via of ``lane[2].bank/sat_event`` could not stand again for the
  same reason.

With the repeater passed over, the second round's derivation failed:

.. code-block:: text

   flight_derive: the 8 event nets cannot reach the ring's nor4 with stretches of at most 600.0 um: 75 repeaters are free, and 11 buffers lie within reach of the nor4

Six of the seven faults were the via step's own. It took every met1 shape of
the via's net within 0.14 um of the pad for a spacing fault, also where other
metal of the net fills the space between them: at the tied pins, the pads of
the two pin vias and the met1 wire between them are joined by the M1M2 via's
pad, which covers the 15 nm gap. And it drew a removed base via again as a
whole via, whose cut and pad found no room beside the new wiring (at
``spare_bank2_low`` the new met1 of ``lane[2].bank/sat_event`` lies over the
place). Commit 5427443 counts such a gap only where no metal of the net
fills the space between the shapes, and leaves a removed via's li1 square as
an li1 patch of the pin's net, with no cut or met1. Run again on the first
round's routed database, the via step left only the fault at
``flight_event_4_2``. The gap rule was run once on a damaged input
(runs/checks.rst).

The seventh was the router's. Both li1 bars of the ``buf_8``'s output lie
under held wires (``ring/net3903`` and ``coef_c[15]``), and the router takes
a pin's access points from one cell of each master and orientation. A
larger ``-min_access_points`` (8) did not move the via. A cell at which a via
fails is now routed again in the next round as a copy of its master whose
pins on changed nets leave out the li1 near other nets' held met1 (the
output kept the ends of its four strips between ``coef_c[15]`` and the
``VSS`` rail), and a spare is passed over only when that fails too.

``make flight`` at 5427443 (8 threads, 1,188 s) then took two rounds: the
first left the one fault at ``flight_event_4_2``, and the second routed the
clipped repeater clean. At 2cfbf2d, whose change to the stepping's scripts is
a comment and two log lines, ``make flight`` ran again (1,299 s) and wrote
the same routed DEF and database, byte for byte, and a GDS in which
``compare_gds.py`` finds no layer changed.

.. code-block:: text

   flight_route: cell spare_repeater_south_4_buf_0 routed as sky130_fd_sc_hd__buf_8_flight_0 (.../route/clipped.lef)
   flight_route: detailed route: 0 violations (report .../route/drc.rpt)
   flight_route: antennas: 0 of 90 changed nets break the rule
   flight_route: li1 vias: 665 new, 25 moved; 100 removed, 3 squares kept
   flight_route: check_drc: 2 markers, 0 of them on changed nets
   flight_route: routed 90 nets, 18901.8 um of wire; held 83903 nets; 0 violations; 0 antenna nets

The two markers are li1 markers on nets of ``lane[7].window`` that the
router's check also finds on the base's closed database. ``make
flight-compare`` finds the 90 changed nets under the 44 exceptions of
``signoff/ixia_sfp_flight.toml`` (rewritten for rel-4 in d94485b), the 1,226
clock nets and 82,677 signal nets outside them the same as the base's, and
only mcon, met1 to met4 and via to via3 changed in the GDS.

``make signoff-flight`` (d94485b, ``-j 8``, 3,045 s with its compare,
views, abutment and scan checks) ends:

.. code-block:: text

   SIGNOFF OPEN ixia_sfp_flight (not signed off): 29 passed; open: mutants; not applicable: rebuilt, levels, faults, record

and ``make release-flight`` (``-j 6``, beside it, 2,853 s) fails on mutants
alone (``SIGNOFF FAIL``, 30 passed). The scan simulation shifts all nine
chains (10,660 flip-flops), the abstract's six copies abut with the chip grid
in phase, and frozen finds 0 changes outside the exceptions. ``make
report-flight`` gives the flag's and the loop's timing on the stepping and,
with ``FLIGHT_REPORT_VARIANT=closure``, the loop on the base.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (rel-3)
     - release 1.3 (rel-4)
   * - rounds of ``make flight``
     - 3 (two repeaters and an input passed over)
     - 2 (one repeater clipped)
   * - spares used, repeaters among them
     - 54, 36
     - 51, 33
   * - changed nets, new among them
     - 97, 50
     - 90, 47
   * - longest stretch, pin to pin
     - 586 um
     - 598 um
   * - unchanged nets, clock and signal
     - 1,226 and 82,792
     - 1,226 and 82,677
   * - equivalence with the flight RTL's synthesis
     - 10,625 registers, 100 outputs, 513 macro inputs
     - 10,628 registers, 100 outputs, 513 macro inputs
   * - setup ss / hold, every corner and mode
     - +0.549 / +0.104 ns
     - +0.413 / +0.099 ns
   * - flag ``spare_ring_flop_0``, setup at ss / hold at ff
     - +7.138 / +0.482 ns
     - +6.898 / +0.468 ns (from ``lane[3].bank/sat_event`` through its
       bank's ``buf_4`` and seven ``buf_8`` repeaters)
   * - loop (``word_3``), stepping / base
     - +4.606 / +4.611 ns
     - +5.353 / +5.363 ns
   * - scan chains
     - 10,657 flip-flops
     - 10,660 flip-flops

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
with the base's five survivors. ``make release-eco`` fails on mutants
alone (``SIGNOFF FAIL``, 30 passed). ``runs/signoff.csv`` holds rel-4's
figures of all three revisions.

One command
-----------

At 5014ed0 ``make signoff SIGNOFF_CORES=10`` ran in the same clone in 8,559
s and ended with exit status 0. Every stage kept its stamp, so it rebuilt no
database and ran the three sign-offs with the project's checks (four-state
checks, ``make window-gating``, scan simulations, the flight's comparisons
and the abutment checks, which write the three revisions' views):

.. code-block:: text

   SIGNOFF OPEN ixia_sfp (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN ixia_sfp_eco (not signed off): 29 passed; open: mutants; not applicable: rebuilt, levels, faults, record
   SIGNOFF OPEN ixia_sfp_flight (not signed off): 29 passed; open: mutants; not applicable: rebuilt, levels, faults, record

Setup and hold are those of the runs above (+0.414 / +0.099, +0.421 /
+0.093 and +0.413 / +0.099 ns), and ``runs/signoff.csv`` came out unchanged.

Not done
--------

- ``make signoff`` from a clean checkout in one command: the databases were
  built target by target, and the one command ran on them (above).
- The worst setup path of the base was not compared stage by stage with
  rel-3's.
- ``make handoff`` as one target: the views of each revision were written by
  its abutment check (``handoff-base``, ``handoff-eco``, ``handoff-flight``).
