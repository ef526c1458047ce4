First whole sign-off run
========================

``signoff run signoff/ixia_sfp.toml -j 12 --record`` ran on the final
database of route-4 (commit 8d9ef2d, 6_final.odb and 6_final.gds) and took
24 minutes, most of it in DRC. Its figures are in runs/signoff.csv.

.. code-block:: text

   SIGNOFF FAIL ixia_sfp (not signed off): 25 passed; failed: antenna, clocks,
   electrical; open: mutants; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, ss
     - +0.701 ns
   * - setup slack, shift, ss
     - +6.530 ns
   * - hold slack, func, ff
     - +0.097 ns
   * - clock latency, skew, port skew
     - 4.41 ns, 0.82 ns, 0.36 ns
   * - power on the sustained workload
     - 97.7 mW (54.9 mW in the SRAMs)
   * - static IR drop
     - 0.033% (0.6 mV), fed over every met5 pin shape
   * - utilization
     - 50.6% (cells, taps and macros over the core)
   * - router violations, DRC, LVS
     - 0, 0, pass
   * - logic cells
     - 77,665 (80,145 synthesized)

Slack, equivalence, the RTL comparison, gate-level simulation, crossings,
structure, placement, grid, routing, DRC, LVS, power and IR drop pass. The
SRAM figures rest on its typical view and are estimates, and the DRC deck
does not look inside the SRAMs.

What failed
-----------

.. code-block:: text

   fail nets: 1 nets break an antenna rule: lane[4].bank/memory/net3831 on met3
     at lane[4].bank/memory/macro/csb1 (ratio 13077.20, at most 12341.60)
   fail slew/func/ss_100C_1v60: 262 pins over; worst lane[3].bank/_948_/Y
     1.916 ns (at most 1.486)
   fail capacitance/func/ss_100C_1v60: 9 pins over; worst
     lane[6].bank/memory/macro/dout1[0] 68.24 fF (at most 27.56)
   fail slew/func/tt_025C_1v80: 362.34 ps (at most 150),
     ring/active[214]$_DFF_PN0_/CLK; 1 of 10615 pins over

The antenna repair after detailed routing stopped after its five rounds with
one net left, on the chip select of bank 4's read port. The slew and
capacitance misses are a few long nets that the flow's repair, which reads
the flow's own extraction, left within its limits. The clock pin is a
register that the tree builder left on a net that also drives eleven leaf
buffers across 600 um.

Fix
---

A scripted closure round on the routed database (``make closure``,
``flow/eco_closure.tcl``) repairs slew and capacitance with a 10% margin,
gives each register left on such a tree net a buffer of its own, removes the
wires of every net whose cells were added, resized or moved, routes again,
repairs antennas and writes the database for the final report and GDS.

Closure attempts
----------------

The first closure runs on route-4's database failed in detailed routing.

.. list-table::
   :header-rows: 1

   * - attempt
     - what went wrong
     - change
   * - 1
     - the clock-sink query also took SRAM clock pins and clock gates, and
       kept wires on changed nets gave ``DRT-1010 Unsupported
       non-orthogonal wire`` (76 messages)
     - only flip-flops count as registers, and wires of moved cells' nets are
       removed
   * - 2
     - dummy loads that balance a leaf count as tree loads, so 16 registers
       on ordinary leaves got buffers
     - a tree load must drive a net of its own
   * - 3 and 4
     - one buffer, on ``ring/active[214]`` only, and 13 repair buffers, but
       ``DRT-1010`` again on nets such as ``tlm_data[23]`` and SRAM pin nets
       after removing the wires of 88 and then 125 changed nets
     - every signal wire is removed after the incremental global route, and
       the design is routed again in full

Sign-off on the first closure database
--------------------------------------

With every wire routed again (attempt 5, commit 3d32f1c), the round ended
with no router violation and no antenna violation, and a second whole
sign-off run read its database:

.. list-table::
   :header-rows: 1

   * - check
     - route-4
     - closure, attempt 5
   * - antenna
     - 1 net
     - pass
   * - clock pin slew at tt
     - 362 ps on 1 pin
     - pass
   * - slew at ss
     - 262 pins
     - 8 pins (SRAM ``wmask0``, worst 1.639 ns against 1.5)
   * - capacitance at ss
     - 9 pins
     - 2 pins (SRAM ``dout1``, 65.7 and 28.9 fF against 27.6)
   * - routing
     - pass
     - 709 met3 minimum-area and 1 metal-spacing misses
   * - slack, DRC, LVS, gate-level simulation, equivalence
     - pass
     - pass (DRC was still running when this was written)

The minimum-area misses came from the round itself: it wrote its database
after an extraction, which drops the router's patches. The round now writes
first, repairs with a 25% margin in place of 10%, and buffers each SRAM
output whose loads lie 40 um or more from the pin (commit 52d69cf).

Sign-off on the second closure database
---------------------------------------

The round of commit 52d69cf buffered 71 SRAM outputs, added 42 repair buffers
and one clock buffer, routed the design again (no router violation, no
antenna left after three diode rounds) and took 46 minutes. The third whole
sign-off run read its database:

.. code-block:: text

   SIGNOFF OPEN ixia_sfp (not signed off): 27 passed; open: mutants, electrical;
   not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - route-4
     - closure, commit 52d69cf
   * - setup slack, func, ss
     - +0.701 ns
     - +0.741 ns
   * - hold slack
     - +0.097 ns
     - +0.072 ns
   * - worst register clock pin slew, tt
     - 362 ps
     - 114 ps
   * - slew misses at ss
     - 262 pins
     - 12 pins (worst lane[7] SRAM ``addr0[0]``, 2.549 ns)
   * - capacitance misses at ss
     - 9 pins
     - 2 pins (repair buffers at 104.6 and 82.7 fF against 81.5)
   * - antenna, routing, DRC, LVS
     - 1 net, pass, pass, pass
     - pass

The slew misses that remain sit behind buffers that the repair placed before
the full reroute and the antenna diodes, which loaded their nets further.
They are the next work, together with the mutants.
