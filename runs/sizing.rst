Sizing from the first synthesis
===============================

The number of slopes was set from the first synthesis of the full RTL
(commit 7ca18c2's RTL, ``make synth`` with ``NUM_SLOPES`` 6, 7 and 8, on
2026-12-25). Counts are standard cells of the flow's netlist
(``1_2_yosys.v``), with the SRAM macros counted apart.

.. list-table::
   :header-rows: 1

   * - NUM_SLOPES
     - SRAMs
     - cells
     - without buffers and ties
     - flip-flops
     - cell area (um2)
     - area-mapped cells
   * - 6
     - 7
     - 64,427
     - 62,472
     - 8,439
     - 444,093
     - not run
   * - 7
     - 8
     - 72,271
     - 70,052
     - 9,515
     - 498,179
     - 37,016
   * - 8
     - 9
     - 79,722
     - 77,242
     - 10,537
     - 550,684
     - 40,859

The flow maps for delay (ABC's delay script, no adder map), which adds
about 9,000 small inverters and buffers at 8 slopes against a synthesis
mapped for area (yosys ``synth``, ``abc -D 10000``, the last column). Both
columns were measured with the same RTL.

``NUM_SLOPES`` stays at 8. The specification's planned size is 76,000
cells in the count that sign-off uses (synthesized cells without buffers
and ties), and 8 slopes give 77,242 (1.6% over), where 7 give 70,052 (8%
under). The requirements give the block as about 38,000 cells, which is
half of that figure. On the area-mapped count, 8 slopes give 40,859 (7.5%
over 38,000) and 7 slopes 37,016 (2.6% under), so by that count alone 7
slopes would lie nearer. The disagreement between the two figures is
listed in signoff/pending under ``cells_planned``.

Note that every count here is from synthesis. Scan replacement, taps, the
clock tree and timing repair add to the placed figure.
