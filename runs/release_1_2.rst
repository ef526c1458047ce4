Release 1.2
===========

Release 1.2 puts 379 spare cells into the base and keeps each bank's
saturation event register, so that ECO 2, the sticky saturation flag, can be
made in metal only as a third revision, the flight stepping
``ixia_sfp_flight``. The RTL is release 1.1's. The spares and the kept
registers are netlist and layout changes (doc/specification.rst, *Spare
cells*; runs/spares.rst for the runs that shaped them).

The run rel-3 cloned commit 1ad5d60 into an empty ``build/`` with an empty
``HOME`` and ran ``make closure``, which builds the base from synthesis to
its closed database. Then ``make signoff-base`` and ``make signoff-eco`` ran
side by side. Later commits changed only the flight round's scripts, its
frozen exceptions and the documents (f7f685d, eef553b, 35d9078), and the
clone was brought to each in turn. Their base inputs are 1ad5d60's byte for
byte, so every base stage kept its stamp. At eef553b ``make flight`` and
``make signoff-flight`` ran beside ``make release-base``. The stepping's
sign-off failed on parasitics (*Flight stepping* below), so at 35d9078
``make flight``, ``make signoff-flight`` and ``make release-flight`` ran
again, with ``make handoff-base`` and then ``make handoff-flight``.

The base and the flight stepping are built and judged, and neither is signed
off: both end ``SIGNOFF OPEN`` with mutants alone open, as in release 1.1.
The ECO revision was **not rebuilt**. Its first round's detailed router came
down to two violations and stayed there in a preview run (*ECO revision*
below), and the round was stopped, so there is no ECO database, proof or sign-off in this release.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - step
     - seconds
     - result
   * - ``make closure``: synthesis, floorplan, placement with the spares,
       clock tree, routing, GDS and the closure round
     - 8,120
     - closed database and GDS
   * - ``make signoff-base``: four-state check, ``window-gating``, floorplan
       check, scan simulation, base abstract and its abutment check, base
       sign-off with ``--record``
     - 2,326
     - ``SIGNOFF OPEN``: 28 passed, mutants open; every project check passes
   * - ``make flight`` at eef553b: dump, patch derived onto the spares,
       applied, changed nets routed with every other net held, report and
       GDS
     - 1,814
     - three rounds; the third leaves no fault on a changed net
   * - ``make signoff-flight`` at eef553b: flight RTL synthesis, four-state
       check, ``flight-compare``, flight abstract and its abutment check,
       scan simulation, flight sign-off with ``--record``
     - 2,342
     - ``SIGNOFF FAIL``: 28 passed, parasitics failed on two nets, mutants
       open; every project check passes
   * - ``make flight`` at 35d9078
     - 1,535
     - the same three rounds and changed nets; no open net
   * - ``make signoff-flight`` at 35d9078
     - 2,274
     - ``SIGNOFF OPEN``: 29 passed, mutants open; every project check passes
   * - ``make release-base``
     - 2,107
     - ``SIGNOFF FAIL``: 29 passed (record among them), mutants failed
   * - ``make release-flight`` at 35d9078
     - 2,154
     - ``SIGNOFF FAIL``: 30 passed (record among them), mutants failed
   * - ``make handoff-base``, ``make handoff-flight``
     - 61, 63
     - every view of both written
   * - ``make signoff-eco``
     - 2,383
     - stopped in ECO 1's detailed routing (below)

The closure ran on 8 threads, ``make flight`` on 4 and then 6, and the
sign-off and release runs with ``-j 5`` or ``-j 6``. The ECO branch had 6
threads until it was stopped. Stopping it by its process group also ended
``make release-base`` after 1 minute and the first ``make signoff-flight``
after 8, and both were started again from the same checkout at once.

.. code-block:: text

   SIGNOFF OPEN ixia_sfp (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF FAIL ixia_sfp (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF FAIL ixia_sfp_flight (not signed off): 28 passed; failed: parasitics; open: mutants; not applicable: rebuilt, levels, faults, record
   SIGNOFF OPEN ixia_sfp_flight (not signed off): 29 passed; open: mutants; not applicable: rebuilt, levels, faults, record
   SIGNOFF FAIL ixia_sfp_flight (not signed off): 30 passed; failed: mutants; not applicable: rebuilt, levels, faults

The lines are, in order, the base's sign-off, its release bars, the
stepping's sign-off at eef553b and at 35d9078, and its release bars. Both
mutants checks catch 25 of 30 in the general draw against a bar of 26, with
the five survivors of runs/mutants.rst. Both sign-off runs ran with
``--record``, so ``runs/signoff.csv`` holds rel-3's figures of the base and
the stepping, and the release runs' record check passes on them; the ECO
revision's rows are still rel-2's.

Base
----

The base of rel-3 is the base of the run spares-2 (runs/spares.rst), rebuilt
from an empty folder: its closed database and netlist are the same byte for
byte as spares-2's. Against release 1.1 (rel-2):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (rel-2)
     - release 1.2 (rel-3)
   * - setup slack, ss, ``func``
     - +0.487 ns
     - +0.550 ns
   * - setup slack, ss, ``shift``
     - +6.563 ns
     - +9.686 ns
   * - hold slack, every corner and mode
     - +0.103 ns
     - +0.104 ns
   * - cell area (spares included)
     - 701,936 um2
     - 705,881 um2
   * - power, sustained workload
     - 96.895 mW
     - 97.342 mW
   * - static IR drop, ``VDD`` / ``VSS``
     - 0.481 / 0.576 mV
     - 0.481 / 0.576 mV
   * - signal wire length
     - 2,878,847 um
     - 2,879,340 um
   * - scan chains
     - 1,265 or 1,266 in each of 8, 488 on ``ring_clk``: 10,615 flip-flops
     - 1,271 in each of 8, 489 on ``ring_clk``: 10,657 flip-flops, 34 spare
       flops and the 8 kept event registers among them
   * - stage times: placement, routing, closure round
     - 634, 3,401, 2,836 s
     - 551, 3,869, 2,997 s

The spares are 379 cells, 3,655 um2 of the 705,881 um2: eleven groups of 24
(25 in the ring's) and 38 repeater pairs of two ``buf_8`` and a ``conb_1``.
They are placed after global placement and held, so the function's cells are
legalized around them. The worst setup path is the same as in release 1.1,
from ``tlm_ready`` to the telemetry queue's entries, and its slack went from
+0.487 to +0.550 ns. At placement the spares had made it worse (runs/spares.rst:
+0.654 against +1.183 ns with ideal clocks), and the repair after the clock
tree closed it; rel-3's path was not compared stage by stage with rel-2's.
The timing of the kept ``sat_event`` registers and the loop beside them is in
*Flight stepping* below. The base passes every check that release 1.1's base
passed, and mutants stays open with the same five survivors.

Flight stepping
---------------

``make flight`` takes ECO 2's patch, as ``flow/flight_derive.py`` maps it on
the base's spares and kept event registers, and routes the nets that it
changes in a scratch session in which every other net is held. After
routing, ``flow/flight_vias.py`` moves any new li1 via whose square leaves
its pin, or whose pad lies too near another shape, and draws again a removed
via of the base whose square overhung its pin. A spare at whose pin no via
fits, or at which the router's check of the routed database finds a fault,
is passed over and the patch derived again.

.. list-table::
   :header-rows: 1

   * - round
     - spares passed over
     - faults on changed nets
   * - 1
     - none
     - two new vias on ``buf_8`` outputs (``spare_repeater_centre_1_buf_1``,
       ``spare_repeater_south_7_buf_0``) lie 0.095 um from held met1, and no
       place on either pin within 1.5 um takes a via: the held wires
       ``lane[0].shear/_2392_`` and ``_2433_`` run over the output's two li1
       bars
   * - 2
     - those two
     - the router set the access via of ``spare_repeater_centre_3_buf_1``'s
       input on a held met1 wire (a short)
   * - 3
     - those three
     - none

The third round uses 54 spares (36 of them repeaters), adds 50 nets and
changes 97, and its longest stretch is 586 um. The via step moved 24 new li1
vias, most by 5 nm onto their strips' centres, two by 0.34 um with a met1
patch over old and new pad, and drew again two removed vias of the base.

At eef553b those two moved vias were joined to their wires by the met1 patch
alone. The stepping's first sign-off failed parasitics on exactly those two
nets (``lane[1].bank/sat_event`` and ``spare_bank7_low``: no or partial
parasitics at every corner), since extraction follows wires and vias and not
patches; every other check but mutants passed. Commit 35d9078 adds a met1
wire from the old place to the new inside the patch, and ``flow/flight_route.py``
now checks each net whose vias moved for opens through wires and vias alone.
Run on the same routing with the wire left out, that check names the same
two nets. ``make flight`` was then run again, on 6 threads, with the same
three rounds and the same changed nets.

``make flight-compare``:

.. code-block:: text

   flight_except: 97 changed nets, each under one of 48 exceptions
   held     1226 of 1226 clock nets outside the changed list are the same
   held     82792 of 82792 signal nets outside the changed list are the same
   changed  97 nets listed, 50 only in the second, 0 the same in both
   compare_layout: every net outside the changed list and every other section is the same
   67/20     li1.drawing          same     xor
   67/44     mcon.drawing         differs  xor    5.7093 um2
   68/20     met1.drawing         differs  xor    924.9208 um2
   68/44     via.drawing          differs  xor    13.2075 um2
   69/20     met2.drawing         differs  xor    573.7527 um2
   69/44     via2.drawing         differs  xor    8.2400 um2
   70/20     met3.drawing         differs  xor    2112.5710 um2
   70/44     via3.drawing         differs  xor    0.6400 um2
   71/20     met4.drawing         differs  xor    410.7864 um2
   mask set: mcon met1 met2 met3 met4 via via2 via3
   PASS: only allowed layers differ

Every other layer of the GDS, li1 among them, is the base's exactly. The
components, the supply nets, the pins and every net outside the 97 are the
same in both databases as DEF, so no cell was added, moved or resized and the
clock tree's wiring is the base's.

The timing of the events, the flag and the loop at ss, read with ``make
report-flight`` on the closed base (``FLIGHT_REPORT_VARIANT=closure``) and on
the stepping, from their own extraction:

.. list-table::
   :header-rows: 1

   * - path
     - base, rel-3
     - flight stepping, rel-3
   * - ``sat_event`` D, worst of the eight banks (bank 7)
     - +5.749 ns
     - +5.746 ns
   * - ``sat_event`` D, best (bank 6)
     - +6.690 ns
     - +6.682 ns
   * - read-increment-write loop, worst ``word_3`` D (bank 4)
     - +4.611 ns
     - +4.606 ns
   * - flag (``spare_ring_flop_0``) D, setup at ss
     - tied in the base
     - +7.138 ns
   * - flag D, hold at ff
     -
     - +0.482 ns
   * - snapshot bit (``spare_ring_enable_flop``) D, setup / hold
     -
     - +10.340 / +0.296 ns

The flag's worst path starts at bank 3's event register and runs through the
bank's ``buf_4``, eight ``buf_8`` repeaters (north edge 6 to 0, then the
centre line's pair 0) and the ring's ``nor4`` and ``nand4``: about 0.3 ns
a stretch, 4.24 ns from the event register's clock pin to the flag's D. The
stepping moves the events' D slack by up to 31 ps (bank 3) and the loop's
by 5 ps; the changes were not traced further.

ECO revision
------------

``make signoff-eco`` synthesized both patched RTLs and derived ECO 1 on the
new base: 187 cells, against 190 on release 1.1's base. Its round placed them
and ran the detailed router. In a preview run on the identical spares-2
base (4 threads) the router's counts went 3,000, 2,674, 2,641, 1,450,
1,201, ... 28, 23, 18, 18, 7, 7, 7, 7, 4, 4, and then 2 in four iterations
running, at five to six minutes an iteration, when that run was stopped;
release 1.1's ECO 1 round ended with none. The release run's router
followed the same counts to its tenth report (564) and was stopped there,
since at that pace the round would have held the whole run for hours, and two
violations left after the router would fail the revision's sign-off. A scratch copy of the round on the spares-2 base with the router
stopped after 12 iterations left 263 violations, 182 of them shorts, in two
clusters around (1,750 um, 800 um) and (1,650 um, 1,000 um); 252 of them
name a new net of ECO 1 or a net of the selector, and none a spare cell or
tie net. Which two violations stay was not found: the router writes
its markers only when it ends, and a copy run to its 30th iteration was
stopped to free the cores for this run.

So release 1.2 holds no ECO revision: ``make eco``, ECO 1's proof, ``eco_cells``
with its diodes, the new flops' leaves and chains and the ECO revision's
frozen exceptions on the new base are all unchecked. The ECO revision of
release 1.1 (rel-2) is the last one built.

Not done
--------

- The ECO revision on the base with spares (above).
- ``make signoff`` as one command: the base, the flight stepping and the ECO
  revision ran as the separate targets above, on one clone and one build
  folder, and the ECO revision did not finish.
- ``make handoff-eco``, ``make check-abutment-eco`` and ``make
  release-eco``, which need the ECO revision.
