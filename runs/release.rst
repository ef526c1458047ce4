Release 1.0
===========

Release 1.0 is the run rel-1: a fresh clone at commit 1547d90, with an empty
``build/`` and an empty ``HOME``, in which ``make signoff-base``, ``make
signoff-eco``, ``make release`` and ``make handoff`` rebuilt and judged both
revisions from the committed files. Neither revision is signed off. Both
sign-off runs end ``SIGNOFF OPEN`` with mutants alone open, and under the
release bars, where an open item fails, both end ``SIGNOFF FAIL`` on that
check alone. Every other check passes in both revisions.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - step
     - seconds
     - result
   * - ``make signoff-base``: synthesis to GDS, closure round, four-state
       check, floorplan check, scan simulation, sign-off
     - 7,953
     - ``SIGNOFF OPEN``: 28 passed, mutants open
   * - ``make release-base``
     - 1,508
     - ``SIGNOFF FAIL``: 29 passed (record among them), mutants failed
   * - ``make handoff-base``
     - 44
     - every view written
   * - ``make signoff-eco``: patched RTL, ECO synthesis, both ECO rounds,
       scan simulation, ECO 1's proof, sign-off
     - 5,258
     - ECO 1's proof passes; ``SIGNOFF OPEN``: 29 passed, mutants open
   * - ``make release-eco``
     - 1,805
     - ``SIGNOFF FAIL``: 30 passed (record among them), mutants failed
   * - ``make handoff-eco``
     - 55
     - every view written

``make signoff-base`` ran alone. ``make signoff-eco`` then ran beside
``make release-base`` and ``make handoff-base``, and ``make release-eco``
beside ``make handoff-eco``. Every ORFS stage and ECO round ran on 8
threads and every sign-off run with ``-j 6``. The whole run took 4 hours 10
minutes, from 04:26 to 08:36 UTC.

.. code-block:: text

   SIGNOFF OPEN ixia_sfp (not signed off): 28 passed; open: mutants;
   not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF FAIL ixia_sfp (not signed off): 29 passed; failed: mutants;
   not applicable: frozen, rebuilt, levels, faults
   SIGNOFF OPEN ixia_sfp_eco (not signed off): 29 passed; open: mutants;
   not applicable: rebuilt, levels, faults, record
   SIGNOFF FAIL ixia_sfp_eco (not signed off): 30 passed; failed: mutants;
   not applicable: rebuilt, levels, faults

Both mutants checks catch 25 of 30 in the general draw against a bar of 26
and 18 of 20 in the control draw, with the five survivors of
runs/mutants.rst. Every figure of both sign-off runs equals the one already
recorded (clean-4 for the base, eco-2 for the ECO revision), so
``runs/signoff.csv`` is unchanged by the run. The release runs' record
check compares the 16 figures of the base and the 17 of the ECO revision
with it and passes.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - ECO revision
   * - setup slack, ss, both modes
     - +0.516 ns
     - +0.521 ns
   * - hold slack, every corner and mode
     - +0.101 ns
     - +0.104 ns
   * - cell area
     - 701,953 um2
     - 704,493 um2
   * - power, sustained workload
     - 96.903 mW
     - 96.973 mW
   * - timed endpoints
     - 48,433
     - 48,493
   * - ``eco_cells`` (added and moved)
     -
     - 254
   * - flip-flops in the scan chains
     - 10,615 (chain 0 1,265, chains 1 to 7 1,266, ring 488)
     - 10,625 (chain 0 1,271, chain 7 1,270)
   * - compare tree stages at ss
     - +3.163 / +4.602 / +5.231 ns
     - +2.298 / +3.130 / +4.557 ns

The compare tree stages were read after the run with ``make report-units
UNITS_STAGE=6_final`` on the closed base and on both ECO databases of the
clone (after ECO 1: +2.296 / +3.130 / +4.557 ns). ECO 1's round added 190
patch cells and ECO 2's 31, with the same edits as eco-2's. The
four-state check on the RTL with both patches, which ``make signoff-eco``
does not run at commit 1547d90, was run after the run in the same clone
(``tests/xprop/run.sh`` on ``build/eco/rtl``) and passed.

Both revisions' hand-off views were compared with those that clean-5 wrote
from clean-4's base and eco-2's ECO databases: the LEF, the Liberty at ss and
at ff, the ``func`` constraints and the netlist are the same byte for byte.
The GDS, SPEF and tt Liberty were not compared.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - stage
     - seconds
   * - synthesis
     - 61
   * - floorplan
     - 63
   * - placement
     - 478
   * - clock tree
     - 182
   * - routing
     - 3,070
   * - final report and GDS
     - 272
   * - closure round, with its report and GDS
     - 2,313
   * - ECO 1 round, with its report and GDS
     - 2,505
   * - ECO 2 round, with its report and GDS
     - 1,000

Not done
--------

The report of ECO 1's round listed its farthest reused nets in an order that
changed between runs where two nets lie at the same distance (249 um), since
it came from Python's set order; the edits themselves were the same as
eco-2's. A later commit sorts such nets by name. ``flow/eco_derive.py`` with
that change was run alone on the clone's ECO 1 inputs with two hash seeds:
both wrote the same report and edits identical to rel-1's. Being an input
of both ECO rounds, the change makes ``make eco`` run them again in an
existing build. No other check was left out.
