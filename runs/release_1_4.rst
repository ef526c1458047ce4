Release 1.4
===========

Release 1.4 mends the ring's start of a status capture after a capture that
waited. Before it, a capture started only once the four-phase handshake of
the one before it was idle again, 3 ``ring_clk`` edges after that capture's
load. A capture that waited behind a sooner ``ring_cap`` loads at its
``ring_cap`` + 8, so its handshake was idle only at its ``ring_cap`` + 11. A
``ring_cap`` 8 or 9 edges after it, whose field the interface wants within 4
cycles, was then set waiting, started 3 edges late, and its window of 3 edges
ended at an edge with ``ring_en`` high, with no load. The core had answered
it by then: the status shifted out was the snapshot of the capture before, so
a frame end recorded between the two snapshots was missing, and with ECO 2
the saturation flag was cleared by a snapshot that the ring never loaded.

Commit 6e992ba starts a capture at the first edge after the one in progress
ends, without waiting for the acknowledge to be seen low. The request is
then low for a whole ``ring_clk`` cycle, in which the core sees it low and
drops the acknowledge. At the 1st edge of a window the synchronizer may
still show the acknowledge of the capture before, so the load takes the
acknowledge from the 2nd edge on. That is one ``ring_clk`` flip-flop
(``ring/first_edge``). Captures in a chain now load every 4 edges. The
derivations of ECO 2 and of the flight stepping take the status bit's load as
``load_status`` and ``acknowledge_seen`` of the mended ring (62575ea), and
the ECO and flight patches were made again at their new lines (228d2c2).

The bench's ``cases`` run now ends with chains of captures
(``capture_chains``): ``ring_cap`` at edges 0, 1 and 9, 0, 1 and 10, and 0,
2 and 10, ``ring_en`` low up to 4 edges after the last, then the shift, with
a record loaded 110 to 185 ns before the last ``ring_cap``. The ECO 2 and
flight benches add the same chains with a photon to a full bin taken at the
4th ``clk`` edge after the last ``ring_cap`` (``sat_chain`` in
tests/cases/eco/sticky.txt). Both fail on the RTL before the mend, in every
one of their 12 trials:

.. code-block:: text

   ERROR at 1869304.1 ns: capture chain, ring_cap at edges 0, 1 and 9, trial 0: status read 00220104, expected 00090105 with the record loaded 110.363 ns before edge 9
   ERROR at 2501904.1 ns: sticky:160, ring_cap at edges 0, 1 and 9, trial 0: saturation flag read 0 in the chain's last capture and 0 in the next

On the mended RTL both pass, and the capture timing probe of the
``reset_core`` run reads these load edges at the ports:

.. list-table::
   :header-rows: 1

   * - capture
     - status field loaded at
   * - normal
     - ``ring_clk`` edge 3 after ``ring_cap``
   * - behind a ``ring_cap`` 1 to 4 edges before it
     - edge 7 after the first (6 to 3 after its own)
   * - after a ``ring_cap`` 5 to 7 edges before it
     - edge 3 after its own (the first capture has ended)
   * - ``ring_cap`` while ``rst_n`` is low
     - zeros at edge 4

The RTL change moves every stage, so the run rel-5 cloned 6e992ba into an
empty ``build/`` with an empty ``HOME`` and ran ``make closure`` on 12
threads. The later commits up to 62575ea change no base input (the bench,
the patches, the derivations, the documents and a sign-off reason), and the
clone was brought to them before the revisions' steps.

The base's first sign-off run stopped being of use at its electrical check:

.. code-block:: text

   FAIL  electrical   17 of 19 items passed, 682 s
           fail slew/func/ss_100C_1v60: 2 pins over; worst record/_233_/Y 1.522 ns (at most 1.486), record/_234_/B 1.526 ns (at most 1.5)

The closure round repairs slew before its full route, and its last antenna
rounds (60, 4 and then 1 net) routed nets again after it; its own final
report read the same net at 1.63 ns against 1.49. Commit 17832ff adds a fix
step after the round (``flow/closure_fix.tcl``; the round now writes the
variant ``closure_round`` and the fix the variant ``closure``). Its first three
forms did not serve, and the runs were stopped:

- at 17832ff it took the nets over a limit from the timer on an extraction
  of the round's written database, which read none over (record/_233_/Y at
  1.48 ns against 1.49), so the database would have passed unchanged;
- at 9eea38a it ran ``repair_design`` with the round's 25% margin on every
  net; the resizer read no extracted parasitics (EST-0027, wire load models),
  sized 11 cells elsewhere and left record/_233_, and the router then stopped
  on kept wires of unchanged nets with non-orthogonal segments (DRT-1010),
  which the extraction in the same session had left;
- at 38a82ff the extraction moved to a session of its own; that run was
  stopped in its route, because its repair was still the one of 9eea38a.

At 585b7fe the fix lists, in the extraction's own session, every pin whose
slew passes 1.35 ns (90% of the slow corner's 1.5 ns) and sizes up each of
their nets' drivers by one step, places only those cells and routes only
their nets. On rel-5's base that is one cell: record/_233_ from ``nand2_1``
to ``nand2_2``.

The fix took 853 s on 12 threads (its extraction session, the resize, a
detailed route in which the router's count fell from 117 to 0 in five
iterations, no antenna net, fill, and the final report and GDS). The
step's own closing report read setup +2.386 and hold +0.003 ns, far from
the flow's final report of the same database (+0.482 / +0.116 ns) and from
sign-off; it was not looked into, and every figure below is sign-off's.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - step
     - seconds
     - result
   * - ``make closure`` at 6e992ba
     - 8,854
     - closed database and GDS; the round's own report read setup +0.493 and
       hold +0.105 ns, and record/_233_ over its slew limit
   * - ``make signoff-base`` at 62575ea, stopped
     - about 1,400
     - electrical failed on record/_233_ (above); the run was stopped
   * - ``make closure`` (the fix) at 585b7fe
     - 855
     - record/_233_ sized up; the flow's final report reads setup +0.482 and
       hold +0.116 ns and no slew over a limit
   * - ``make signoff-base`` at 585b7fe
     - 2,725
     - ``SIGNOFF OPEN``: 28 passed, mutants open; every project check passes
   * - ``make flight`` at 585b7fe
     - 882
     - one round, routed clean: 0 violations, 0 antenna nets
   * - ``make signoff-flight`` at 585b7fe (exceptions of 4ac5098)
     - 2,841
     - ``SIGNOFF OPEN``: 29 passed, mutants open; every project check passes
   * - ``make eco`` at 585b7fe
     - stopped after about 4,000
     - ECO 1 placed and routed; one met1 short left after three retries
       (below); ECO 2 not started
   * - ``make eco`` at 652827f, stopped
     - about 7,000
     - ECO 1's clearing tries placed the new cells again round the short:
       17 router violations after the first try and 991 at the start of the
       second; stopped
   * - ``make eco`` at 8e8e179 (8 threads, a later session)
     - 12,666
     - ECO 1: 11,149 s; the short of ``select/_06178_`` to ``VDD`` stayed
       after every try, each of which routed again the nets of every cell
       within 2, 4 and then 8 um of it (16, 38 and 83 nets); the router's
       last report holds that one violation. ECO 2: 1,512 s, 16 patch cells,
       0 router violations at the end; the round's report (both corners,
       one extraction) +0.493 / +0.106 ns. No sign-off was run
   * - ``make release-base`` at 652827f (base inputs as 585b7fe)
     - 3,266
     - ``SIGNOFF FAIL`` on mutants alone: 29 passed, 25 of 30 caught in the
       general draw against a bar of 85% (the same five survivors), the
       control draw passes; setup +0.367 and hold +0.120 ns as in the
       sign-off
   * - ``make release-flight`` at 652827f (flight inputs as 585b7fe)
     - 3,436
     - ``SIGNOFF FAIL`` on mutants alone: 30 passed, 25 of 30 caught

The first ``make flight`` (62575ea, 996 s, one round, clean), its sign-off
and the first ``make eco`` ran on the closure round's database before the
fix and were stopped or set aside;
the runs below are those on the fixed base. Stage times of the closure:
synthesis 111 s, floorplan 122, placement 926, clock tree 279, routing
3,928, GDS 410, closure round 3,075, fix 853. The sign-offs ran with ``-j
4``, ``make eco`` on 8 threads and ``make flight`` on 4, side by side; the
release runs ran in a later session with ``-j 6``, each beside ``make eco`` on
8 threads.

Base
----

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 (rel-4)
     - release 1.4 (rel-5)
   * - synthesized cells
     - 80,091
     - 80,221 (10,627 registers)
   * - setup slack, ss, ``func``
     - +0.414 ns
     - +0.367 ns
   * - setup slack, ss, ``shift``
     - +8.984 ns
     - +6.580 ns
   * - hold slack, every corner and mode
     - +0.099 ns
     - +0.120 ns
   * - clock slew, worst clock pin
     - 106 ps
     - 111 ps
   * - mean clock arrival at ss, port skew
     - 4.23 ns, 0.24 ns
     - 4.20 ns, 0.26 ns
   * - cell area (spares included)
     - 706,698 um2
     - 706,272 um2
   * - power, sustained workload
     - 97.675 mW
     - 97.891 mW
   * - static IR drop
     - 0.032%
     - 0.032% (0.576 mV)
   * - signal wire length
     - 2,895,120 um
     - 2,880,977 um
   * - scan chains
     - 1,271 in 7 and 1,272 in one, 491 on ``ring_clk``: 10,660 flip-flops
     - 1,271 in 7 and 1,272 in one, 492 on ``ring_clk``: 10,661 flip-flops

The worst setup path is the same kind as before, from ``tlm_ready`` to the
telemetry queue's entries (``gate/entries[2][25]`` DE). The shift mode's
setup slack fell by 2.4 ns with the new placement; the path was not
compared with rel-4's. The spare area is 3,655 um2 of 706,272 um2 (0.52%).
Every check that passed in release 1.3's base passes, crossings included
with the new ``first_edge`` register, and mutants stays open with the same
five survivors (25 of 30).

``make report-units UNITS_STAGE=6_final UNITS_VARIANT=closure`` (4 threads,
in a later session) read the compare tree's stages at ss from the final
report's parasitics: level 1 +2.827, level 2 +4.618 and root +4.793 ns
(rel-4: +3.02, +5.03, +4.46), against ECO 1's need of 2 ns.

Flight stepping
---------------

``make flight`` on the fixed base (585b7fe, 4 threads, 882 s) took one
round. No net of the base computes the status bit's load with the
acknowledge seen, so the derivation took ``load_status``'s complement
(``ring/_0769_``) and built the load with the ring group's spare inverters
and ``nand2``; ``ring.acknowledge_seen`` gains a load and joins the changed
nets. The 6 markers of the router's check are li1 markers on nets of
``lane[4].shear`` and ``lane[7].window`` that the same check finds on the
closure round's database.

.. code-block:: text

   flight: 58 spares used (37 repeaters), 54 new nets, 103 nets changed, longest stretch 599.77 um
   flight_route: li1 vias: 690 new, 20 moved; 96 removed, 3 squares kept
   flight_route: check_drc: 6 markers, 0 of them on changed nets
   flight_route: routed 103 nets, 19193.4 um of wire; held 83959 nets; 0 violations; 0 antenna nets

``make flight-compare`` finds the 103 changed nets under the 50 exceptions
of ``signoff/ixia_sfp_flight.toml`` (4ac5098), the 1,232 clock nets and
82,727 signal nets outside them the same as the base's, and only mcon, met1
to met4 and via to via3 changed in the GDS.

``make signoff-flight`` (585b7fe, ``-j 4``, 2,841 s with its compare, views,
abutment and scan checks) ends:

.. code-block:: text

   SIGNOFF OPEN ixia_sfp_flight (not signed off): 29 passed; open: mutants; not applicable: rebuilt, levels, faults, record

The proof covers 10,629 registers, 100 outputs and 513 macro inputs against
the flight RTL's synthesis, frozen finds 0 changes outside the exceptions,
the scan simulation shifts all nine chains (10,661 flip-flops), and the
abstract's six copies abut with the chip grid in phase. ``make
report-flight`` gives the flag's and the loop's timing on the stepping and,
with ``FLIGHT_REPORT_VARIANT=closure``, the loop on the base.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 (rel-4)
     - release 1.4 (rel-5)
   * - rounds of ``make flight``
     - 2 (one repeater clipped)
     - 1
   * - spares used, repeaters among them
     - 51, 33
     - 58, 37
   * - changed nets, new among them
     - 90, 47
     - 103, 54
   * - longest stretch, pin to pin
     - 598 um
     - 600 um (599.8)
   * - unchanged nets, clock and signal
     - 1,226 and 82,677
     - 1,232 and 82,727
   * - equivalence with the flight RTL's synthesis
     - 10,628 registers, 100 outputs, 513 macro inputs
     - 10,629 registers, 100 outputs, 513 macro inputs
   * - setup ss / hold, every corner and mode
     - +0.413 / +0.099 ns
     - +0.367 / +0.120 ns
   * - flag ``spare_ring_flop_0``, setup at ss / hold at ff
     - +6.898 / +0.468 ns
     - +7.064 / +0.470 ns (from ``lane[3].bank/sat_event``)
   * - loop (``word_3``), stepping / base
     - +5.353 / +5.363 ns
     - +4.991 / +5.015 ns
   * - scan chains
     - 10,660 flip-flops
     - 10,661 flip-flops

ECO revision
------------

``make eco`` on the fixed base (585b7fe, 8 threads) derived ECO 1 as 186
cells, placed and repaired them, and its router ended the 16 iterations with
one violation, a met1 short between ``select/_06178_`` and ``VDD`` at
(1715.96, 753.20) um. The round removed that net's wires and routed it again
three times, and the short stayed each time. The run was stopped there,
before ECO 2's round, because its sign-off could not have ended within the
session. The ECO revision therefore stands as release 1.3 built it (rel-4,
runs/release_1_3.rst), on the RTL before this mend, and is not part of
release 1.4. ECO 2's derivation with the new status load ran only on the
placed database of a CI check at a4db52b, where it took ``load_status``'s
complement and added 16 cells. ``runs/signoff.csv`` holds rel-5's figures of
the base and the flight stepping, and rel-4's of the ECO revision.

Not done
--------

- ``make signoff`` from a clean checkout in one command: the databases were
  built target by target.
- The shift mode's setup path and the worst ``func`` path were not compared
  stage by stage with rel-4's.
- The closure fix's own closing report (above) was not looked into.
- The ECO revision's sign-off (``make signoff-eco``) on the new base. ECO
  1's short to ``VDD`` at (1716.0, 753.2) um stays in ECO 1's database. ECO
  2's router reported 0 violations, but it checks only what it routes, so
  whether the short is in the ECO revision is not known until sign-off's
  DRC runs. The short lies on a base net between two base cells,
  ``select/_13848_`` (row below) and ``select/_13849_`` (row above), with
  ECO 1's new ``nand2_1`` ``eco1_node7_333`` placed under the second. Neither
  routing the net again alone, nor routing its neighbourhood again, nor
  placing the new cells again cleared it; the pin access of those cells was
  not looked into.
- The release bars of the ECO revision (``make release-eco``).
