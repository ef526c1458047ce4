Global routing over the SRAM read pins
======================================

The first run past the clock tree (commit 2b03131) stopped in global
routing. The initial route ended with no overflow after 19 extra
iterations, but the incremental route after ``repair_design`` (179 buffers
for 33 capacitance violations) failed:

.. code-block:: text

   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

   violation type: Vertical congestion
       srcs: net:frame_length\[9\]
       comment: capacity:0 usage:1 overflow:1
       bbox = (614.1000, 462.3000) - (621.0000, 469.2000) on Layer -

Every violation, 69 after five iterations and 2 at the end, lay in the one
row of routing cells from 462.3 to 469.2 um, just above the read edge of the
four south SRAMs. Each had a vertical capacity of 0 and a usage of 1.

Diagnosis
---------

The macro script placed every SRAM edge 0.8 um above a multiple of the 6.9
um routing cell. The read pins (``dout1``, ``addr1``, ``clk1``, ``csb1``) are
met4 rectangles 1.06 um deep, from 396.44 to 397.5 um of the macro. With the
top edge at 463.1 um the pins reach 0.26 um below the cell boundary at 462.3
um, into the cell that lies inside the macro, where the macro leaves no
vertical capacity. The router then counted one overflow for each pin
assigned to that cell. The north row's read edge lies 3.5 um into its
routing cell and showed no overflow.

A second run lowered the met2 adjustment from 0.35 to 0.2 without moving
the macros. It kept the same two cells at capacity 0 and added 62 overflows
on met3, so that change was dropped:

.. code-block:: text

   met2            668976        143654           21.47%             0 /  1 /  2
   met3            571081        105277           18.43%             2 /  0 / 62
   [ERROR GRT-0116] Global routing finished with congestion.

Fix
---

The macro edges now lie 1.5 um above a multiple of 6.9 um, so each pin
rectangle is wholly inside the routing cell on the free side of its edge
(0.44 um of margin on the south row's read edge). The run from the floorplan
with this change is route-3 in the table.

Result
------

With the macros moved (route-3, commit c717dc1, met2 adjustment back at
0.35), the initial global route needed its extra iterations as before and
ended with no overflow, and the incremental route after repair (105 buffers
for 13 capacitance violations, 18 hold buffers) also ended clean:

.. code-block:: text

   met1            506028        155304           30.69%             0 /  0 /  0
   met2            534133        134055           25.10%             0 /  0 /  0
   met3            570981        101889           17.84%             0 /  0 /  0
   met4            368494         18521            5.03%             0 /  0 /  0
   Total          1979636        409769           20.70%             0 /  0 /  0
   [INFO ANT-0002] Found 0 net violations.

Detailed routing then started from this database.
