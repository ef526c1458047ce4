Placement of the full design
============================

The first runs took the full RTL through synthesis, floorplan, scan
replacement, global placement, chain stitching and detailed placement
(``make place`` on 8 threads). Timing is at ss (1.60 V, 100 C) with the
SRAM's typical view derated by 10%, ideal clocks, placement parasitics, 0.4
ns setup uncertainty and 5% derates, so the SRAM figures are estimates.

Floorplan
---------

The floorplan script sizes the core from the synthesized cell area (with
every flop counted as its scan twin) and the macro area at 48%.

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - die
     - 2,739.30 x 1,814.24 um
   * - core
     - 2,719.06 x 1,792.48 um, aspect 1.52
   * - macros
     - 9 x 190,713 um2 = 1,716,413 um2
   * - utilization, floorplan
     - 47.7%
   * - utilization, after placement
     - 49% (``report_design_area``)
   * - central channel
     - 893 um
   * - SRAM gaps, edge strips
     - 60 um, 50 and 55 um

The SRAM gaps are 60 um, not the 40 um of the first estimate, because 60 um
channels between SRAMs routed on this kit where narrower ones crowded the
side pins. This widens the core by 100 um and keeps the aspect near 3:2.

Timing
------

The first placement met setup by only 0.022 ns. The worst path ran from the
``tlm_ready`` input (6.25 ns budget) through the queue's refill and bypass
priority into the 31 output data enables. The queue now chooses its next word
ahead of ``tlm_ready``, which then drives only the final load enable (commit
2b03131).

.. list-table::
   :header-rows: 1

   * - run
     - setup WNS (ns)
     - TNS (ns)
     - hold WNS, fast (ns)
     - worst path
   * - before
     - +0.022
     - 0
     - +0.127
     - ``tlm_ready`` to ``gate/tlm_data``
   * - after
     - +0.946
     - 0
     - +0.130
     - ``tlm_ready`` to ``gate/entries[3]`` enable

Worst setup slack of each unit after the change (``make report-units``):

.. list-table::
   :header-rows: 1

   * - group
     - slack (ns)
   * - select threshold
     - 2.410
   * - select tree level 1
     - 4.892
   * - select tree level 2
     - 5.496
   * - select root
     - 4.478
   * - shear
     - 2.950
   * - bank and SRAM write data
     - 4.117
   * - SRAM read data into the bank
     - 4.370
   * - window
     - 2.711
   * - tracker
     - 3.152
   * - telemetry gate
     - 0.946
   * - FIFO
     - 2.881

Every compare tree stage keeps more than the 2 ns that the tie-break ECO
needs. These figures use ideal clocks. The routed figures are in the
routing record.

Congestion
----------

A trial global route of the first placement found 5 routing cells with an
overflow of 1, all in the row just above bank 4's read pins. Layer usage was
29% on met1, 25% on met2, 17% on met3 and 3.5% on met4.

The placement picture is ``runs/3_place.png`` (``make picture
STAGE=3_place``).
