Clock tree: SRAM clock pins and the trunk
=========================================

Three clock trees were built from the same placed database (route-4's
``3_place.odb``) with the flow's settings, four threads each, and read with
one script at the clock tree stage: placement parasitics, both corners
loaded, arrival of the rising clock edge at every clock pin. Latencies are
at the slow corner; slack is after the tree step's own repair.

cts-1
   The tree builder alone (the tree of route-4 and the closure rounds).
cts-2
   The SRAMs' 18 clock pins are taken off the clock net before the tree is
   built, and each is then hung on a buffer of its own, of the same cell as
   the bank's leaf buffer nearest to the pin and driven from that leaf's
   input net (``flow/clock_tree.tcl``, ``ixia_clock::hang_sram_pins``).
cts-3
   As cts-2, and the plan's trunk: a feed buffer beside the clock port, a
   root buffer at the middle of the channel and one tap buffer at each of
   the five SRAM columns, all clkbuf_16 on the channel's centre line
   (y = 906.8 um); every sink moves to the tap of its column, and the tree
   builder builds below the 5 taps, the 13 clock gates and ``ring_clk``
   (``CLOCK_TRUNK=1``).

.. list-table::
   :header-rows: 1

   * - run
     - setup WNS ns
     - hold WNS ns
     - hold buffers
     - register latency ns
     - SRAM clock pins ns
   * - cts-1
     - +0.463
     - +0.150
     - 1,032
     - 4.69 to 5.70
     - 4.84 to 5.72
   * - cts-2
     - +0.708
     - +0.117
     - 946
     - 4.65 to 5.27
     - 4.76 to 5.22
   * - cts-3
     - +0.022
     - +0.110
     - 1,000
     - 3.64 to 4.86
     - 3.60 to 4.69

Register latency covers the core clock's registers, not the clock gates and
not the ring's ``ring_clk`` registers.

In cts-1 the tree builder put the SRAMs on the macro side of its tree, and
their clock pins arrived from 0.50 ns before the earliest to 0.26 ns after
the latest register of their own bank (lane 3: clk1 at 4.84 ns against
5.34 to 5.41 ns; lane 0: clk0 at 5.68 ns against 5.37 to 5.42 ns). In cts-2
every SRAM clock pin lies inside or within 0.05 ns of its bank's range, and
the setup slack rose by 0.245 ns. The tree of clean-1 (runs/signoff_clean.rst)
read the same figures as cts-2 to the picosecond.

In cts-3 the tree builder built each listed net on its own and balanced
neither the taps against each other nor a clock gate's branch against the
registers of its tap: lane 0's window registers arrived at 4.58 to 4.69 ns
and its bank's at 3.84 to 4.07 ns on the same tap. The worst path is the
``tlm_ready`` input into the gate unit at the east end, whose registers
arrive 1.26 ns before the mean arrival that the port budgets follow. The
trunk is therefore built only with ``CLOCK_TRUNK=1`` and is not in the
flow; the flow uses cts-2. The plan's trunk stays open: it needs delay at
the early taps and gated branches that the tree builder does not add.

The tree builder's own tree already starts along the channel: in cts-2 the
clock port, at the middle of the west edge, drives two clkbuf_16 at
(655, 949) and (1141, 854) um, the roots of the register and the clock gate
branches, and the register branch's H-tree starts at (1308, 998) um, all on
the channel's centre line to within 95 um.
