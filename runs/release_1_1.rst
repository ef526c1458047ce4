Release 1.1
===========

Release 1.1 puts the block's met5 straps on a chip grid whose period divides
the die height, so that six copies abut in one column with the grid in
phase. Release 1.0 drew them on a 40 um pitch, which keeps the grid only for
pairs of copies, one of them flipped, with a gap between the pairs. The RTL,
the outline, the macro and pin placement, the cell placement and the clock
tree are those of release 1.0. Below met5 only the routing changed, where the
new straps moved the ends of met4 straps (*Layout against release 1.0*).

The run rel-2 cloned commit 1fe4b05 into an empty ``build/`` with an empty
``HOME`` and ran ``make signoff``, then ``make release-base`` and ``make
release-eco`` side by side, then ``make handoff``. ``make signoff`` rebuilt
the base and the ECO revision and ran both sign-off configurations and the
project's own checks, the abutment check of both abstracts among them.
Neither revision is signed off. Both sign-off runs end ``SIGNOFF OPEN`` with
mutants alone open, as in release 1.0, and under the release bars both fail
on that check alone.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - step
     - seconds
     - result
   * - ``make signoff``: base to GDS and closure round, four-state check,
       floorplan check, scan simulation, base abstract and its abutment check,
       base sign-off; patched RTL, ECO synthesis, both ECO rounds, four-state
       check on the patched RTL, ECO abstract and its abutment check, scan
       simulation, ECO 1's proof, ECO sign-off
     - 14,654
     - base ``SIGNOFF OPEN``: 28 passed, mutants open; ECO 1's proof passes;
       ECO revision ``SIGNOFF OPEN``: 29 passed, mutants open; both abutment
       checks pass
   * - ``make release-base``
     - 2,053
     - ``SIGNOFF FAIL``: 29 passed (record among them), mutants failed
   * - ``make release-eco``
     - 2,054
     - ``SIGNOFF FAIL``: 30 passed (record among them), mutants failed
   * - ``make handoff``
     - 98
     - every view of both revisions written

Every ORFS stage and ECO round ran on 8 threads and every sign-off run with
``-j 6``. The run was held to 8 of the machine's 15 cores, and a CI dry run,
scratch runs and the layout comparisons used the others, so its stage times
are longer than rel-1's (below). The whole run took 4 hours 40 minutes, from
13:16 to 17:56 UTC.

.. code-block:: text

   SIGNOFF OPEN ixia_sfp (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN ixia_sfp_eco (not signed off): 29 passed; open: mutants; not applicable: rebuilt, levels, faults, record
   SIGNOFF FAIL ixia_sfp (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF FAIL ixia_sfp_eco (not signed off): 30 passed; failed: mutants; not applicable: rebuilt, levels, faults

Both mutants checks catch 25 of 30 in the general draw against a bar of 26
and 18 of 20 in the control draw, with the five survivors of
runs/mutants.rst. Both sign-off runs of ``make signoff`` ran with
``--record``, so ``runs/signoff.csv`` now holds rel-2's figures of both
revisions, and the release runs' record check compares the 16 figures of the
base and the 17 of the ECO revision with it and passes. The abstracts that
``make handoff`` wrote at the end also pass ``flow/check_abutment.py``, run
on them by hand after the run.

Supply grid
-----------

``flow/pdn.tcl`` now draws the met5 straps on a 39.44 um pitch, 46 periods
in the die height, with the ``VSS`` strap of the chip grid 6.00 um above the
south edge (in the margin, drawn by the chip) and the block's 91 straps from
25.72 to 1,800.52 um. The hand-off abstract no longer states ``SYMMETRY X
Y``. The change and its two findings are in *Ixia-SFP design review*, Supply
grid review.

The floorplan database was judged before any later stage ran, in a scratch
build of commit 1fe4b05's files. ``make check-floorplan`` with its supply
check moved to the new pitch passes, and finds a via4 at every crossing of a
met5 strap with a met4 strap or SRAM ring side of its net:

.. code-block:: text

   pass  VDD pins only on met5 straps centred 25.72 um above each 39.44 um of the chip grid
   pass  VDD: 46 met5 straps from 25.72 to 1800.52 um, every grid position inside the core, each across the die (46 found)
   pass  VDD: via4 at all 2998 crossings of a met5 strap with a met4 strap or SRAM ring side, 18 ring sides joined by 9 to 10 straps each
   pass  VSS pins only on met5 straps centred 6.00 um above each 39.44 um of the chip grid
   pass  VSS: 45 met5 straps from 45.44 to 1780.80 um, every grid position inside the core, each across the die (45 found)
   pass  VSS: via4 at all 3035 crossings of a met5 strap with a met4 strap or SRAM ring side, 18 ring sides joined by 10 to 10 straps each

On release 1.0's floorplan database the same checks fail on the strap
positions, and with three via4s removed from a copy of the new one the via
check fails:

.. code-block:: text

   FAIL  VDD pins only on met5 straps centred 25.72 um above each 39.44 um of the chip grid: met5 at 1780.00, met5 at 1780.00, met5 at 1780.00, met5 at 1740.00
   FAIL  VDD: 46 met5 straps from 25.72 to 1800.52 um, every grid position inside the core, each across the die (45 found)
   FAIL  VDD: via4 at all 2998 crossings of a met5 strap with a met4 strap or SRAM ring side, 18 ring sides joined by 7 to 10 straps each: missing at lane\[3\].bank/memory/macro at (2682.66, 1720.04), ...

pdngen reports 54 places where a met5 ``VDD`` strap (457.96 to 461.16 um)
overlaps the ends of met4 straps above the south SRAM row by 0.58 um, too
little for a via4 (``PDN-0110``). These are not crossings, and each of those
met4 straps is joined by the straps above it. Release 1.0's floorplan had 72
such warnings.

Abutment check
--------------

``make check-abutment`` (``flow/check_abutment.py``) reads each revision's
written abstract and the technology LEF's met5 spacing, places six copies R0
in a column at the die pitch with the chip's ``VSS`` strap in each copy's
south margin, and checks the pin shapes against the grid, the column's strap
pattern, the met5 spacing within and across each abutment, signal pins on
the north and south edges and the abstract's symmetry. On release 1.0's base
abstract (rel-1) it fails on the pitch, the phase and the symmetry, and the
column breaks:

.. code-block:: text

   FAIL  VSS: every pin shape on met5 within a VSS strap of the chip grid (135 of 135 off: met5 1798.400 to 1801.600, ...)
   FAIL  VSS: straps repeat every 39.44 um (steps 40.00 um)
   FAIL  VSS: lowest strap centred 45.44 um above the south edge (40.00 um)
   FAIL  VDD: every pin shape on met5 within a VDD strap of the chip grid (135 of 135 off: met5 1778.400 to 1781.600, ...)
   FAIL  VDD: straps repeat every 39.44 um (steps 40.00 um)
   FAIL  VDD: lowest strap centred 25.72 um above the south edge (20.00 um)
   pass  no signal pin on the north or south edge
   FAIL  symmetry allows no flip about the x axis (SYMMETRY X Y)
   FAIL  6 copies R0 at a 1814.24 um pitch: 546 straps, VSS and VDD alternating 19.72 um apart from the foot to the top: copy 0 VSS 6.000 to copy 0 VDD 20.000; ...
   info  block straps per copy: VDD 45, VSS 45
   pass  met5 spacing of the technology LEF between nets, within and across abutments
   check_abutment: 8 failures

Release 1.0's ECO abstract gives the same lines. The spacing and edge-pin
checks were seen to fail on copies of an abstract written from the new
floorplan database, one with its lowest ``VDD`` strap moved to 8.2 to
11.4 um and one with the ``clk`` pin moved to the north edge:

.. code-block:: text

   FAIL  met5 spacing of the technology LEF between nets, within and across abutments: chip VSS and copy 0 VDD 0.600 um apart at y 7.600; ...
   FAIL  no signal pin on the north or south edge: clk met3 at y 1813.440 to 1814.240

A LEF statement that the reader does not know, or a missing file, stops the
check with an error.

Layout against release 1.0
--------------------------

``flow/compare_layout.py`` writes both databases as DEF and compares them
section by section and item by item. Run on each stage's database of rel-1
and rel-2:

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - stage
     - components
     - signal nets
     - supply
   * - floorplan
     - same
     - same
     - met5 straps and via4s moved, 206 met4 strap ends in the edge strips
   * - placement, clock tree
     - same
     - same
     - as the floorplan
   * - global route
     - same
     - guides of 2 nets of 83,366 differ (``route.guide``), both in the
       north strip
     - as the floorplan
   * - detailed route
     - 5,693 antenna diodes in place of 5,697, 260 of them at other
       places, and the fill cells around them
     - 10,281 of 83,654 nets routed differently
     - as the floorplan
   * - closure round
     - 406 at other places, 524 only in rel-1 and 536 only in rel-2 (fill,
       diodes and repair buffers), one more buffer and two more diodes in
       all
     - 21,163 of 84,066 nets routed differently
     - as the floorplan

Placement does not read met5, and the cells, their places and the clock tree
are the same as release 1.0's. What changed below met5 is the met4 straps in
the strips between the SRAM rows and the core edges. pdngen ends each met4
strap there at its last via4, and the via4s follow the met5 straps, so 206
met4 strap ends moved by up to 4 um (for example from 1,758.40 to
1,762.32 um). The global router's capacity in those strips changed with them
and two nets took other guides, and from there the detailed router's search
took other paths for one net in eight. The closure round then repaired a
slightly different routing.

The worst setup path at ss is the same in both runs, from ``tlm_ready`` to
``gate/entries[2][11]``, and its slack fell from +0.516 to +0.487 ns. Its
``nand2_4`` stage (``gate/_5223_``) now drives 170 fF of wire and pins in
place of 159 fF, which makes that stage 33 ps and the next one 15 ps slower.
The register that the input budget is referred to is clocked 16 ps earlier,
so the data arrive 25 ps later in all, and the capture clock comes 4 ps
earlier. Wire length grew by 534 um (0.02%) and vias by 92.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - base, rel-1
     - base, rel-2
     - ECO, rel-1
     - ECO, rel-2
   * - setup slack, ss, ``func``
     - +0.516 ns
     - +0.487 ns
     - +0.521 ns
     - +0.488 ns
   * - setup slack, ss, ``shift``
     - +6.578 ns
     - +6.563 ns
     - +6.572 ns
     - +6.555 ns
   * - hold slack, every corner and mode
     - +0.101 ns
     - +0.103 ns
     - +0.104 ns
     - +0.104 ns
   * - cell area
     - 701,953 um2
     - 701,936 um2
     - 704,493 um2
     - 704,478 um2
   * - power, sustained workload
     - 96.903 mW
     - 96.895 mW
     - 96.973 mW
     - 96.966 mW
   * - static IR drop, ``VDD`` / ``VSS``
     - 0.579 / 0.596 mV
     - 0.481 / 0.576 mV
     - 0.579 / 0.596 mV
     - 0.481 / 0.576 mV
   * - signal wire length
     - 2,878,313 um
     - 2,878,847 um
     - 2,924,975 um
     - 2,925,900 um
   * - clock latency and skew, ss
     - 4.231 / 0.639 ns
     - 4.216 / 0.640 ns
     - 4.235 / 0.636 ns
     - 4.221 / 0.641 ns
   * - ``eco_cells`` (added and moved)
     -
     -
     - 254
     - 254
   * - compare tree stages at ss
     - +3.163 / +4.602 / +5.231 ns
     - +3.151 / +4.546 / +5.224 ns
     - +2.298 / +3.130 / +4.557 ns
     - +2.230 / +3.078 / +4.561 ns

The IR drop fell on ``VDD`` because the straps now cross the SRAM rows at
other heights. The own grid analysis (*Static IR drop at the SRAMs' workload
power*, ``flow/ir_sram.tcl``) was run again on rel-2's closed database and
power report after the run and gives the same 0.481 and 0.576 mV at 6.09 mW
per SRAM, and 0.237 and 0.284 mV at 3 mW.

ECO revision
------------

``make eco`` derived the same edits as in rel-1 from the new base's closed
database (``edits.tcl`` of both rounds identical): 190 patch cells in ECO 1
and 31 in ECO 2. The rounds' repairs added the same 12 and 21 repeaters, so
``eco_cells`` is 254 again (221 patch cells and 33 repeaters), within the
bound of 300, with 0 cells moved. The antenna repair added 13 diodes (7 and 1
in ECO 1, 5 in ECO 2), one more than rel-1's 12, which ``eco_cells`` does not
count. ECO 1's database passes the equivalence check against the RTL with
patch 1, and the final database the one against both patches. Sign-off's
frozen comparison with the base finds 0 changes to the clock tree, ports,
pins, pin order and outline. The 10 new flip-flops sit on their neighbours'
leaves, and the scan shift simulation passes through all nine chains, chain
0 with 1,271 and chain 7 with 1,270 flip-flops. The compare tree stages were
read with ``make report-units UNITS_STAGE=6_final`` on the closed base and on
both ECO databases of the clone, after the run. After ECO 1 they are +2.228
/ +3.078 / +4.559 ns.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - stage
     - rel-1, seconds
     - rel-2, seconds
   * - synthesis
     - 61
     - 80
   * - floorplan
     - 63
     - 82
   * - placement
     - 478
     - 634
   * - clock tree
     - 182
     - 210
   * - routing
     - 3,070
     - 3,401
   * - final report and GDS
     - 272
     - 334
   * - closure round, with its report and GDS
     - 2,313
     - 2,836
   * - ECO 1 round, with its report and GDS
     - 2,505
     - 2,468
   * - ECO 2 round, with its report and GDS
     - 1,000
     - 1,081

Not done
--------

``make window-gating`` (runs/mutants.rst) joined ``make signoff-base`` in a
later commit (29e4ddf), so rel-2's ``make signoff`` did not run it. It was run
on its own in the main checkout with the same RTL and passes. The hand-off
views of rel-2 (LEF, Liberty at ss and ff, ``func`` constraints, netlist)
differ from rel-1's byte for byte, as the layout does, and were compared no
further than the Liberty figures that the integration notes quote. Before the run, the CI command ``.ci/run`` of
commit 1fe4b05 passed in an empty clone in 1,170 s.
