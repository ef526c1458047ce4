ECO rounds on the closed database
=================================

Both ECOs of *Ixia-SFP ECO revision* are made by ``make eco`` on the closed
database of the base (``closure/6_final.odb``). ``make eco-synth`` first
synthesizes the RTL with patch 1 and with both patches by the flow's own
script. ``flow/eco_derive.py`` then finds the nets of each patch by function
on the database's netlist, maps the new terms with Yosys and writes the
edits, and ``flow/eco_round.tcl`` applies them with every base cell locked,
repairs the patch's own nets from placement parasitics, routes the changed
nets and fills.

Trial rounds
------------

Two trial rounds of ECO 1 ran on clean-3's closed database (the same layout
as clean-4's) before the stage was settled, and a third check applied both
patches without routing and proved each against its synthesized RTL with
sign-off's equivalence alone.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - result
   * - eco-trial-1
     - ECO 1 rectified at the nets equal to ``node_right``, mapped output
       gates, every signal wire removed and the design routed again
     - 147 patch cells, 4 repair buffers; equivalence failed on 30 registers
       of node 4 (``select.node_offset[18]`` to ``[26]`` and
       ``select.node_sum[42]`` to ``[62]``); 4.85 ns of slew on the rectified
       nets; 31 minutes of detailed routing and 51 antenna diodes on 25 nets,
       nearly all of them base nets
   * - eco-quick
     - rectification also at the compare term, ``or2_4`` and ``and2b_4``
       output gates, range terms of weak gates only within 80 um; edits
       applied and written without placement or routing
     - 190 patch cells for ECO 1 and 23 for ECO 2; ``signoff run ... --only
       equiv`` passed for ECO 1 against the RTL with patch 1 and for both
       against the RTL with both patches (30 s each)
   * - eco-trial-2
     - as eco-quick, and only the changed nets routed again
     - 194 cells added; the first detailed route took 15 minutes against
       31, and two antenna rounds took 27 diodes and 9 and 4 more minutes of
       routing; the script was edited while the run read it, which broke its
       last step

First ECO round, eco-1 (clean-4)
--------------------------------

``make eco NUM_CORES=6`` ran in the clean-4 clone at commit d0dc233 on its
closed database, which it found unchanged by content. It took 80 minutes:
ECO 1's round 2,693 s and ECO 2's 1,926 s, with the two syntheses and the
final reports and GDS.

.. list-table::
   :header-rows: 1

   * - figure
     - ECO 1
     - ECO 2
   * - patch cells (``patch.json``)
     - 190 (nodes 1 to 7: 31, 39, 18, 26, 22, 21, 29)
     - 23 (8 event registers with their AND, flag logic 6, flag and status
       registers, status load 1)
   * - repair
     - 4 buffers, 4 cells resized; no setup or hold miss on the patch
     - none
   * - rectified nets
     - one compare-term net at each node
     - D of ``ring/shift[237]``
   * - antenna diodes (three rounds)
     - 27, 21 of them on two repeater nets of ``previous``
     - 76, on the event nets
   * - new flip-flops
     - none
     - 10; chains 0 and 7 grow to 1,271 and 1,270 flip-flops

Compare tree stages at ss, read with ``make report-units UNITS_STAGE=6_final
UNITS_VARIANT=eco1`` against the closed base (clean-1):

.. list-table::
   :header-rows: 1

   * - stage
     - base
     - after ECO 1
   * - level 1 (nodes 4 to 7)
     - +3.163 ns
     - +2.309 ns
   * - level 2 (nodes 2, 3)
     - +4.602 ns
     - +3.108 ns
   * - root
     - +5.231 ns
     - +4.546 ns

``make signoff-eco`` then ran in the same clone. The scan shift simulation
passed all nine chains of the ECO database (10,625 flip-flops). ECO 1's
database passed sign-off's equivalence against the synthesis of the RTL with
patch 1, and the final database against the RTL with both patches:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 30 s        (revision 1)
   PASS  equiv        6 of 6 items passed, 142 s       (revision 2)
   PASS  frozen       6 of 6 items passed, 264 s
   PASS  slack        45 of 45 items passed, 252 s
   FAIL  electrical   7 of 19 items passed, 250 s
           fail slew/func/ss_100C_1v60: 99 pins over; worst eco2_flag_13/A 5.694 ns (at most 1.5)
           fail capacitance/func/ss_100C_1v60: 8 pins over; worst lane[3].bank/sat_event$_DFF_PN0_/Q 439.7 fF (at most 115.4)
   FAIL  mutants      1 of 2 items passed, 696 s
           fail all: 83.333 % (at least 85), 25 of 30 caught

The run ended ``SIGNOFF FAIL ixia_sfp_eco (not signed off): 28 passed;
failed: mutants, electrical`` in 26 minutes. Routing, DRC, LVS, antenna, the
RTL comparison, gate-level simulation, crossings, clocks, power and IR drop
passed. Its figures: ``eco_cells`` (cells added and moved against the base)
217 of at most 300, setup +0.517 ns, hold +0.104 ns, 96.97 mW, 80,208
synthesized cells. Sign-off does not count the 103 antenna diodes among the
added cells.

Cause of the electrical miss: each event register's output also feeds the
SCD pin of the bank register that follows it in the chain. The round lets
repair touch only nets whose every pin belongs to the patch, so the 2.7 mm
event nets were held, never buffered, and the antenna repair then hung up to
28 diodes on one of them. Fix (commit 56e4212): a buffer of the patch drives
each event's long net, so the register's own net stays short, and repair
splits every patch net at 600 um. ECO 2's patch with the buffers passed the
equivalence against its RTL again (edits applied without routing).

The mutants of the ECO revision are the base's five survivors, unchanged by
the patches; every drawn mutant of the patched logic (``sat_event``,
``saturation_flag``, ``sat_events``, a node's ``nearer``) was caught. They are
listed as ``ixia_sfp_eco:mutants`` in ``signoff/pending``.

Second ECO round, eco-2 (clean-5)
---------------------------------

clean-5 is a clone at commit 56e4212 whose build folder is a copy of
clean-4's, so its closed base is the one that clean-4 built from a clean
checkout; ``make`` found every base stage unchanged by content and built the
ECOs again with the event buffers and 600 um repeaters. ``make eco
NUM_CORES=6`` took 66 minutes: ECO 1's round 2,659 s, ECO 2's 1,152 s.

.. list-table::
   :header-rows: 1

   * - figure
     - ECO 1
     - ECO 2
   * - patch cells
     - 190 (as in eco-1)
     - 31 (23 as before and 8 event buffers)
   * - repair
     - 12 repeaters on the 4 nets of ``previous``, 4 cells resized
     - 21 repeaters on the 8 event nets, 5 cells resized
   * - antenna diodes
     - 8, then none (two rounds)
     - 4, then none (two rounds)
   * - slew, capacitance and fanout misses in the round's own report
     - none
     - none

Compare tree stages at ss (``make report-units UNITS_STAGE=6_final``):

.. list-table::
   :header-rows: 1

   * - stage
     - base
     - after ECO 1
     - after ECO 2
   * - level 1 (nodes 4 to 7)
     - +3.163 ns
     - +2.296 ns
     - +2.298 ns
   * - level 2 (nodes 2, 3)
     - +4.602 ns
     - +3.130 ns
     - +3.130 ns
   * - root
     - +5.231 ns
     - +4.557 ns
     - +4.557 ns

The scan shift simulation of the ECO database passed all nine chains (10,625
flip-flops; chains 0 and 7 hold 1,271 and 1,270). ``make handoff-eco`` wrote
the ECO revision's views in 58 s (slack in the Liberty sessions: ss +0.820 /
+0.491 ns, tt +3.008 / +0.207 ns, ff +4.142 / +0.095 ns, setup / hold, with
the views' own constraints and without port drivers), and ``make
handoff-base`` the base's with the new ``SYMMETRY`` line in 54 s.

``make signoff-eco NUM_CORES=8 SIGNOFF_CORES=8`` then ran in clean-5 (27
minutes). Both proofs passed, ECO 1's database against the RTL with patch 1
and the final database against the RTL with both patches, and every check
but mutants passed:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 30 s        (revision 1)
   PASS  equiv        6 of 6 items passed, 162 s       (revision 2)
   PASS  electrical   19 of 19 items passed, 277 s
   PASS  slack        45 of 45 items passed, 279 s
   PASS  frozen       6 of 6 items passed, 286 s
   FAIL  mutants      1 of 2 items passed, 709 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
   PASS  lvs          10 of 10 items passed, 910 s
   PASS  drc          3 of 3 items passed, 1474 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF FAIL ixia_sfp_eco (not signed off): 29 passed; failed: mutants;
   not applicable: rebuilt, levels, faults, record

The run started at commit 56e4212, before the row ``ixia_sfp_eco:mutants``
was added to ``signoff/pending`` (commit e9c2e76), so its one miss reads as a
failure and not as an open item. ``signoff run signoff/ixia_sfp_eco.toml
--only mutants`` in the same clone at commit 40d3693, with the row, found the
same 25 of 30 and ended ``SIGNOFF PARTIAL ... open: mutants``. A whole run
with the row has not been made. The whole run's figures are recorded in
``runs/signoff.csv``: ``eco_cells`` 254 (of at most 300), setup +0.521 ns,
hold +0.104 ns, 96.97 mW on the workload, 80,208 synthesized cells,
2,925,000 um of wire.

.. list-table::
   :header-rows: 1

   * - figure
     - ECO 1
     - ECO 2
     - both
   * - patch cells
     - 190
     - 31
     - 221
   * - repeaters
     - 12
     - 21
     - 33
   * - cells added or moved (sign-off's ``eco_cells``)
     -
     -
     - 254
   * - antenna diodes, not counted by sign-off
     - 8
     - 4
     - 12

Not done in eco-2: ``make signoff`` had not rebuilt both revisions from one
clean checkout, ``signoff run --release`` had not been run, and the
four-state check ran on the base RTL only. Release 1.0 (*Release 1.0*,
rel-1) later did the first two and gave every figure above again. The
four-state check on the RTL with both patches (``make eco-xprop``, now part
of ``make signoff-eco``) passes, and fails as it should when the new flag's
reset is removed.
