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

The flow maps for delay (ABC's delay script, no adder map). The last
column is a synthesis of the same RTL mapped for area (yosys ``synth``,
``abc -D 10000``), which gives about half the flow's count.

``NUM_SLOPES`` stays at 8. The requirements give the size as about 38,000
cells and nine SRAM macros, and eight slopes is the only setting that gives
nine macros. Its area-mapped count, 40,859, lies within 8% of the cell
estimate, so eight slopes come nearest that size as a whole. Seven slopes
come nearer on the area-mapped count alone (37,016), but with eight macros.

The planned size is corrected to the count of the flow's own mapping,
because that netlist is what is laid out: 80,145 synthesized cells at the
frozen RTL (commit 2b03131, run clean-3; the table above is of the earlier
RTL). Sign-off's setting ``cells = 76000`` is not a planned size. It is the
reference of sign-off's size ratio (synthesized cells at most 1.5 times the
setting), taken at twice the estimate because the mapping alone moves the
count by about half. Against it the frozen RTL gives a ratio of 1.05.

Note that every count here is from synthesis. Scan replacement, taps, the
clock tree and timing repair add to the placed figure.
