Ixia-SFP specification
======================

Ixia-SFP finds the ground surface in the photon time tags of one altimeter
beam. Each photon is sheared by every candidate slope and counted into that
slope's 512-bin height histogram. At the end of a frame each histogram is
scanned with a sliding window, the best slope and offset that clears its
background threshold is chosen, and the tracker moves the telemetry window
toward it. Photons inside the window leave on the telemetry stream, and one
64-bit surface record leaves per frame.

The block is built in sky130hd for an 80 MHz core clock and is implemented flat
as one level, ``ixia_sfp``, which is also the name of the top module. A flat
level keeps both ECOs inside one routed database. Ports, formats, registers,
reset effects and the outcome of requests that meet are given in *Ixia-SFP
interface* and are not repeated here.

Sizing
------

``NUM_SLOPES`` sets the number of shear units, histogram banks and window
scans, and it moves the size more than any other choice. It may take any value
from 6 to 9 and is 8 in this revision. The requirements give the block as about
38,000 cells and nine SRAM macros. Eight slopes is the only setting that gives
nine macros, and its area-mapped synthesis (40,859 cells) lies within 8% of the
cell estimate, so it comes nearest that size as a whole (runs/sizing.rst).

The planned size is the count of the flow's own mapping at the frozen RTL,
80,145 synthesized cells, because that netlist is what is laid out. The flow
maps for delay, and the same RTL mapped for area gives about half as many
cells. The sign-off setting
``cells = 76000`` is the reference of sign-off's size ratio (synthesized cells
at most 1.5 times the setting), taken at twice the estimate for that reason.
It is not a planned size.

The block contains ``NUM_SLOPES + 1`` SRAMs, one per bank and one for the input
FIFO. Each is a ``sky130_sram_1kbyte_1rw1r_32x256_8`` macro (479.78 x 397.5 um)
behind the wrapper ``ixia_sram_256x32``. Port 0 (read/write) is used only for
writes and port 1 (read only) only for reads. The macro registers its inputs at
the rising edge. Read data appears after the following falling edge and is
registered at the macro pins on the next rising edge. A read and a write of the
same word at the same edge give undefined read data, which the bank's
forwarding hides.

The PDK has only a typical Liberty view of this macro. Timing at ss and ff uses
that view with a 10% derate, and each figure that rests on it is marked as an
estimate.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 14 16 8 46 16

   * - unit
     - module
     - per
     - function
     - pipeline
   * - input stage
     - ``ixia_input``
     - block
     - registers ``tag_*`` and writes the FIFO
     - 1 cycle
   * - input FIFO
     - ``ixia_fifo``
     - block
     - 256 x 32 SRAM, always in the photon path. A word written at one edge
       can be read from the next, and a slot is freed only once its read is
       final.
     - read data registered at the macro
   * - broadcast
     - ``ixia_broadcast``
     - block
     - drives the FIFO read data to every shear unit and to the telemetry gate
     - 1 cycle
   * - shear unit
     - ``ixia_shear``
     - slope
     - ``h = range - ((shot * slope) >>> 8)``, ``bin = (h - origin) >>>
       bin_shift``, kept when ``0 <= bin < 512``
     - 3 cycles, two of them for the 9 x 16-bit product
   * - histogram bank
     - ``ixia_bank``
     - slope
     - read-increment-write of one 16-bit saturating bin per cycle, with
       forwarding, and the clearing scan at frame end
     - read, register, write on the next edge
   * - window scan
     - ``ixia_window``
     - slope
     - sliding-window sum, best offset, total count
     - 4 cycles after the last word
   * - cross-slope selector
     - ``ixia_select``
     - block
     - background threshold on one shared multiplier, then the compare tree
       registered after each of its three levels
     - 10 + 3 cycles
   * - tracker
     - ``ixia_tracker``
     - block
     - step-limited update of the window centre and tracked slope
     - 2 cycles
   * - telemetry gate
     - ``ixia_gate``
     - block
     - own shear on the tracked slope, window test, output queue on ``tlm_*``
     - 3 cycles, then the queue
   * - surface record
     - ``ixia_record``
     - block
     - one 64-bit record per frame on ``srf_*``, held while ``srf_valid`` is
       high
     - 1 cycle
   * - frame control
     - ``ixia_frame``
     - block
     - frame-end sequence, FIFO read hold, bank scan start, bank clear after
       reset
     -
   * - register ring
     - ``ixia_ring``
     - block
     - ring shift register, configuration shadow and status capture in the
       ``ring_clk`` domain
     -
   * - crossings
     - ``ixia_sync``, ``ixia_reset_sync``
     - block
     - two-flop synchronizer and reset synchronizer
     - 2 cycles
   * - clock gate
     - ``ixia_clock_gate``
     - block
     - wrapper of ``sky130_fd_sc_hd__sdlclkp_4``, test enable on ``scan_en``
     -

A photon takes one cycle in each stage, and the photon pipeline after the FIFO
never stalls. The table below counts the edges of one photon from its FIFO
read.

======  ==========================================================
edge    step
======  ==========================================================
E0      FIFO read on port 1
E1      read data registered at the FIFO macro, marker bit seen
E2      broadcast register
E3-E5   shear unit, ``out_valid`` at E5
E6      bank read on port 1
E7      read word registered at the bank macro
E8      incremented word written on port 0
======  ==========================================================

The FIFO read is the only point of flow control. A read is issued only while no
frame-end sequence is running and the telemetry queue has room for every photon
already in flight, so the histogram pipeline needs neither stall nor replay.

Read-increment-write
--------------------

Bank ``k`` reads the word of bin ``b`` (word ``b[8:1]``, half ``b[0]``) at E6
and registers it at E7. In the following cycle the word is taken from the
registered read data or from one of the two writes still in flight, the
selected half is incremented with saturation at 65535, and the result is merged
back into the word. The word is written on port 0 at E8 with the byte mask of
its half. The forwarded value is the whole merged word of the newest matching
write, because a write in flight to the other half of the same word may have
made the read data undefined.

The compares of the read address against the two writes in flight are
registered one stage earlier. The loop therefore holds only the 3-to-1 forward
mux, the half select, the 16-bit incrementer with its saturation and the merge.
It is placed against the macro's read edge. A photon accepted on the next cycle
to the same bin, or to the other half of the same word, sees the new count, and
repeated bins never stall. The bank raises ``sat_event`` when an
increment meets a bin already at 65535.

The write data and byte mask reach port 0 on the far edge of the macro, and
read address bits 7:4 sit there too, so these routes run about 1 mm around the
macro. The loop is budgeted as follows at ss (estimate, with a full adder or
mux4 at about 1.2 ns).

=================================================  ========
item                                               ns
=================================================  ========
clock to output and setup                          0.7
forward mux and half select                        2.4
incrementer, saturation and merge (four levels)    4.8
route around the macro to port 0                   1.5
setup uncertainty                                  0.4
5% OCV on the above                                0.5
total against 12.5                                 10.3
=================================================  ========

After placement the bank's worst path, the write data into port 0, has 4.1
ns of setup slack at ss with ideal clocks (runs/placement.rst).

Frame end
---------

The marker bit is seen only when the read data is registered at E1, one edge
after its read, so the word behind the marker has already been read by then.
That word is discarded and the read pointer steps back by one, which costs one
cycle of the frame end. A slot is freed only after its marker check.

When the marker leaves the FIFO the FIFO read is held, and the marker follows
the last photons through the banks. Each bank then reads its 256 words in order
on port 1 and writes zero to each word on port 0 two edges after reading it.
The scan therefore leaves the bank cleared. ``ixia_window`` keeps a 32-bin
delay line and forms two window positions per word for window widths of 2 to 32
bins. It records the best window sum ``S``, its offset and the total ``T``. The
selector computes each bank's threshold on one shared multiplier, one bank a
cycle, and then takes the largest ``S`` that clears its threshold through the
compare tree, the lower index winning a tie. The tracker takes the chosen pair
and the record is loaded.

.. list-table::
   :header-rows: 1
   :widths: 70 15

   * - step
     - cycles
   * - marker read to scan start (marker check, discarded word, drain)
     - 7
   * - scan start to the last word registered at the bank
     - 258
   * - window pipeline to its done
     - 4
   * - threshold, one bank a cycle, and the three tree stages
     - 14
   * - tracker
     - 8
   * - record, configuration and restart of the FIFO read
     - 4
   * - total, marker leaving the FIFO to the next photon leaving it
     - 295 of 300

The total was measured in simulation of the RTL. The selector takes
``NUM_SLOPES + 3 + ceil(log2(NUM_SLOPES))`` cycles, so at 9 slopes the total
would be 297 cycles. While a surface record still
waits on ``srf_ready``, the sequence holds before the selector step. This time
is not in the budget, and the FIFO absorbs arrivals meanwhile.

FIFO and telemetry queue depth
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The frame end holds the FIFO read for 295 cycles. At one tag per cycle the
256-word FIFO takes the first 256 arrivals, so from an empty FIFO the input
stalls for ``NUM_SLOPES + ceil(log2(NUM_SLOPES)) + 30`` cycles (41 at 8
slopes) at the first frame end. From then on the input and the output both run
at one word per cycle and the FIFO stays full, so every later frame end stalls
the input for ``NUM_SLOPES + ceil(log2(NUM_SLOPES)) + 282`` cycles (293). The
FIFO depth serves bursty input, since a drained FIFO absorbs
up to 256 arrivals during a frame end without a stall. The sustained workload
of the bench measures 293 stall cycles per frame, 7 under the limit of 300.

The telemetry queue must cover the whole credit round trip, from a FIFO read
until the credit of that photon is seen by the read decision again. A photon
takes a credit when it is read and returns it when it leaves on ``tlm_*`` or
fails the window test. The round trip has nine steps: the FIFO read data
register, the broadcast register, three gate stages, the queue write, the pop,
the register on the credit return (which crosses the channel from the east end
to the west end) and the credit count. The queue therefore holds nine words,
the output register included. A queue only as deep as the path to it would
pass fewer than one photon per cycle when all photons lie inside the window.

Bank clear after reset
~~~~~~~~~~~~~~~~~~~~~~

The SRAMs hold random contents after power-up and partial counts after a core
reset. After ``rst_n`` is released, frame control runs the scan's 256 zero
writes in every bank while ``tag_ready`` stays low. The window and selector
results of this pass are discarded and no record is sent. The configuration
reload described under clock-domain crossings follows the clear pass.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - ``func``
     - ``shift``
     - domain
   * - ``clk``
     - 12.5 ns (80 MHz)
     - 50 ns (20 MHz)
     - photon path, banks, scan, selector, tracker, outputs
   * - ``ring_clk``
     - 100 ns (10 MHz), asynchronous to ``clk``
     - 50 ns (20 MHz)
     - register ring

Both clocks carry 0.4 ns of setup and 50 ps of hold uncertainty. Setup and hold
are closed at ss (1.60 V, 100 C) with OCV, and hold also at ff. In ``shift``
mode ``scan_en`` and ``scan_mode`` are 1 and the SRAMs are deselected.

Scan is full, so every flip-flop is a scan flip-flop. Chains 0 to 7 hold the
``clk`` flip-flops and chain 8 the ``ring_clk`` flip-flops. No chain crosses a
domain and none ends on the first stage of a synchronizer. At 8 slopes the
``clk`` chains hold 1,271 or 1,272 flip-flops and the ``ring_clk`` chain 492
(release 1.4's base, spares included).

Clock gates are ``ixia_clock_gate`` cells on ``sky130_fd_sc_hd__sdlclkp_4``
with ``scan_en`` as the test enable, which opens all gates during shift. The
window scan registers of each bank (enabled while its scan runs), the core
configuration registers and the ring shift register are gated.

The two domains have separate active-low resets, ``rst_n`` for the core and
``ring_rst_n`` for the ring. A reset is asserted asynchronously and released
through ``ixia_reset_sync``. In ``scan_mode`` both reset synchronizers are
bypassed by their port resets. A 0 shifted through a synchronizer then cannot
reset a domain. The minimum reset lengths are in the interface.

Port timing is counted from the mean clock arrival at the block's registers.
The port registers sit next to their pins, the photon input at the west end and
the outputs at the east end. ``tlm_ready`` and ``srf_ready`` are used only by
registers at the east end.

==================  ===========  ==============  ===================
interface           period (ns)  external (ns)   internal (ns)
==================  ===========  ==============  ===================
``tag_*``           12.5         5.0             7.1
``tlm_*, srf_*``    12.5         6.25            5.85
``ring_*``          100          40              59.6
==================  ===========  ==============  ===================

The internal budget is the period less the external delay and the 0.4 ns
setup uncertainty.

Clock-domain crossings
----------------------

Configuration crosses from the ring to the core, and status crosses back. Each
crossing carries held data beside a synchronized control signal, and all
crossings are bounded by a ``set_max_delay`` of one core period (12.5 ns). The
held data then settles at the destination before the synchronized control
signal, two flip-flops later, lets it be sampled.

.. list-table::
   :header-rows: 1

   * - crossing
     - direction
     - method
   * - configuration field
     - ring to core
     - shadow held behind a toggle, staging register, five quiet cycles
   * - update toggle
     - ring to core
     - ``ixia_sync``
   * - ring reset, as a level
     - ring to core
     - ``ixia_sync``, used by the quiet check
   * - status request
     - ring to core
     - ``ixia_sync``, four-phase
   * - status acknowledge
     - core to ring
     - ``ixia_sync``, four-phase
   * - status snapshot
     - core to ring
     - written when the core answers a request, held until it answers the next
   * - ``rst_n``, ``ring_rst_n``
     - port to its domain
     - ``ixia_reset_sync``

Configuration
~~~~~~~~~~~~~

``ring_upd`` loads the shadow and flips the update toggle in the ring domain.
When the core sees the toggle change it copies the shadow into a staging
register. The copy is kept only after five quiet core cycles in which the
toggle does not change again and no ring reset is seen. It then moves to a
pending register and is applied at the next frame start. A toggle change inside
the five cycles starts a new copy, and a ring reset seen inside them discards
the copy.

The quiet window has two bounds. The synchronized ring reset reaches the core
up to three cycles after ``ring_rst_n`` falls, and a copy taken meanwhile may
hold a partly cleared shadow, so the window must be longer than three cycles.
The toggle changes at most once per ``ring_clk`` period, eight core cycles, and
is seen at least seven cycles apart, so a window shorter than seven cycles lets
a steady stream of updates through. Five cycles sits between the two. The
synchronized ring reset is a level that lasts the whole ring reset (at least 16
core cycles), so the toggle change that a ring reset causes always falls in a
window where the reset is seen, and no transfer starts.

The transfer takes up to three cycles in the synchronizer, one for the copy,
five quiet cycles and one into the pending register. These 10 cycles lie inside
the 12 core cycles that the interface allows.

After a core reset the configuration returns to the defaults and the core takes
the synchronized toggle as its reference without acting on it. It then reloads
the shadow through the same staging register and quiet window, and a toggle
change inside the window copies again. The reloaded configuration is applied at
the start of frame 0.

Status
~~~~~~

``ring_cap`` raises the request in the ring domain. When the core sees it, the
core takes the status snapshot between two core cycles, holds it, and raises
the acknowledge. When the ring sees the acknowledge it loads the status field
of the shift register from the snapshot and drops the request, and the core
then drops the acknowledge.

A capture starts at the ``ring_clk`` edge that takes its ``ring_cap``, or,
when a capture is in progress, at the first edge after that one ends. One
capture serves every ``ring_cap`` that came while the one before it ran. The
request is thus low for at least one ``ring_clk`` cycle between two captures,
in which the core sees it low and drops the acknowledge; a new request does
not wait for the acknowledge to be seen low in the ring. The acknowledge
synchronizer may still show the acknowledge of the capture before at the 1st
edge of a window, so the load takes the acknowledge from the 2nd edge on.

Each capture has a window that ends at the 4th ``ring_clk`` edge after the
edge that starts it with ``ring_cap``. A capture that waited behind an earlier
one gets 3 edges from its start. The load waits for an edge of the window with
``ring_en`` low. At the last edge of the window without the acknowledge the
status field is loaded with zeros, and the capture ends either way. In normal
operation the acknowledge is seen in time for the load at the 3rd edge, so
captures in a chain load every 4 edges: a capture that waited starts at most
3 edges after its ``ring_cap`` and loads at most 6 after it, and a
``ring_cap`` 8 or more edges after the one before finds no capture in
progress and loads 3 edges after it. Where windows end with zeros, a capture
that waited still ends within 8 edges of its ``ring_cap`` and any other
within 4.

The request is 0 while the ring is in reset and the acknowledge is 0 while the
core is in reset. After a core reset the ring may still see the acknowledge
from before it while the request stays high, so a snapshot taken again for
that request could change while the ring loads it. The core therefore answers
only a request that it has seen low since its reset, and the request
synchronizer reads as a request until its first sample after the release. A
capture that meets a core reset returns, inside its window, the snapshot taken
before the reset or zeros. A ring reset alone returns the handshake to idle.

Floorplan
---------

Utilization is the flow's figure, standard cells plus macros over the core
area, and it is 48% at the floorplan. The floorplan script derives the core
from the synthesized cell area, with every flip-flop counted as its scan
twin, and the macro area. The figures below are those of the first full
synthesis (80,145 cells).

================================  ==================================================
quantity                          value
================================  ==================================================
macros                            9 x 479.78 x 397.5 um = 1.716 mm2
standard cells with scan          0.620 mm2
core at 48%                       (1.716 + 0.620) / 0.48 = 4.87 mm2
core width, north row             2 x 40 + 5 x 479.78 + 4 x 60 = 2,719 um
core height                       4.87 mm2 / 2,719 um = 1,792 um
aspect ratio                      1.52:1
central channel height            1,792 - 2 x (397.5 + 48) = 901 um
cell density outside the macros   0.620 / (4.87 - 1.716) = 20%
================================  ==================================================

The width is set by the north row and the height by the rule. The SRAMs
stand 60 um apart, because narrower channels between them crowd the side
pins, and 40 um from the core's west and east edges. Each row keeps a strip
of about 48 um to the north or south core edge for the port 0 pins, with a
strap of each supply net of the chip grid in it.

RTL freeze and outline
~~~~~~~~~~~~~~~~~~~~~~

The RTL is frozen as of commit 2b03131, whose RTL every run since place-2 has
used. From then on an RTL change needs a reason from a report, a review
finding or a failing test, written in its commit. The outline below is fixed
with it, from the cell and macro area that the floorplan script measures on
the frozen RTL (every flop counted as its scan twin): 619,831 um2 of cells and
1,716,413 um2 of macros.

================================  ==================================================
quantity                          value
================================  ==================================================
core                              2,719.06 x 1,792.48 um = 4.874 mm2
core origin in the die            (10.12, 10.88) um
die                               2,739.30 x 1,814.24 um = 4.970 mm2
aspect ratio                      1.52:1
utilization at the floorplan      (0.620 + 1.716) / 4.874 = 47.9%
================================  ==================================================

The core's width is the north row's, and its height is rounded up to whole
rows of 2.72 um. The die adds 10 um on each side, rounded up to whole sites
on the west and east (22 sites, 10.12 um) and to whole rows on the north and
south (4 rows, 10.88 um).

The north row holds, from west to east, the FIFO and banks 0 to 3, mirrored
(``MX``) so that their read edges (port 1) face south. The south row holds
banks 4 to 7 under banks 0 to 3 in ``R0``, with their read edges facing north.
Every macro edge lies 1.5 um above a multiple of the 6.9 um global routing
cell. The read and write pins are met4 rectangles 1.06 um deep, so each pin
then lies wholly in the routing cell on the free side of its edge.

======  =====  ============  ============  ============  ===========
macro   row    x (um)        y (um)        orientation   read edge
======  =====  ============  ============  ============  ===========
FIFO    north  50.14         1,356.60      MX            south
bank 0  north  590.18        1,356.60      MX            south
bank 1  north  1,129.76      1,356.60      MX            south
bank 2  north  1,669.80      1,356.60      MX            south
bank 3  north  2,209.38      1,356.60      MX            south
bank 4  south  590.18        59.40         R0            north
bank 5  south  1,129.76      59.40         R0            north
bank 6  south  1,669.80      59.40         R0            north
bank 7  south  2,209.38      59.40         R0            north
======  =====  ============  ============  ============  ===========

Positions are the macros' lower left corners in die coordinates.

The central channel holds the standard cells. Global placement is timing
driven and uses no fence but one: the ring, the reset synchronizers and the
scan control are held in the free south-west corner under the FIFO during
global placement, and released before legalization. The photon path then
settles from the input stage at the west end along the channel, each bank's
loop near its macro's read edge, and the tracker, the telemetry gate and the
output registers at the east end.

Pins are on the west and east edges only, because the north and south edges
abut other beam channels. The west edge carries 54 pins (``clk``, ``rst_n``,
``tag_*``, ``ring_*``, ``scan_en``, ``scan_mode``, ``scan_in``) and the east
edge 109 (``tlm_*``, ``srf_*``, ``scan_out``). From north to south, the west
edge carries ``tag_*`` beside the FIFO's write port, then ``clk`` and ``rst_n``
in the channel, then the scan and ring pins at the south-west corner. The east
edge carries ``tlm_*``, ``srf_*`` and ``scan_out`` along the channel. Pins are
on met3, and signals are routed on met1 to met4.

Power grid
----------

The block's grid uses met1 rails along the cell rows (0.48 um) and vertical
met4 straps (1.6 um on a 27.6 um pitch). Because met5 belongs to the chip's
grid, the block carries only horizontal met5 straps of that grid. These
straps are the block's supply pins, and they also cross the met4 sides of the
SRAM power rings, which connect to them through a macro grid. No signal is
routed on met5.

Six copies stand in one column of the chip, each placed R0 and abutting the
next on its north and south edges. The chip grid must therefore repeat with a
period that divides the die height, so that every copy sits on it and the
pattern runs on across each abutment. The die height of 1,814.24 um is 46
periods of 39.44 um. Each net has one 3.2 um strap in each period, and the
two nets are half a period (19.72 um) apart.

================================  ==================================================
chip grid pitch                   1,814.24 um / 46 = 39.44 um
VSS strap centres                 6.00 + 39.44k um from the die's south edge
VDD strap centres                 25.72 + 39.44k um
chip's own strap                  VSS at 6.00 um, in the south margin (0 to 10.88 um)
block straps                      VDD 46 (25.72 to 1,800.52 um), VSS 45 (45.44 to 1,780.80 um)
spacing across an abutment        1,814.24 + 4.40 - 1,802.12 = 16.52 um
================================  ==================================================

The phase puts the one strap that falls outside the core in the south
margin, where the chip draws it. The block's 91 straps all lie inside the
core, so each joins the met4 straps under it, and both nets cross every
strip between an SRAM row and the core edge. A copy flipped about the x axis
would put every block strap 7.72 um off the chip grid, so the abstract allows
no flip and every copy is placed R0.

Static IR drop is at most 3% per rail, taking 3 mW for each SRAM macro (about
1.7 mA at 1.80 V, 15 mA for nine). The standard-cell power comes from the
activity of the sustained workload and is to be measured, as is the drop.

Clock trees
-----------

The ``clk`` tree is the flow's tree builder's tree with the SRAM clock pins
moved onto the branches of their banks. It is built in three steps
(``flow/pre_cts.tcl``, ``flow/clock_tree.tcl``, ``flow/post_cts.tcl``):

1. Before the tree, the 18 SRAM clock pins (``clk0`` and ``clk1`` of each
   macro) are taken off the clock net, so that the tree builder makes no
   separate macro tree for them.
2. The tree builder builds the tree from the ``clk`` pin in the middle of the
   west edge. Its root branch runs along the channel's centre line to the
   roots of the register and clock gate branches near the middle of the
   channel, and the register branch is an H-tree from there.
3. After the tree, each SRAM clock pin is hung on a buffer of its own, of the
   same cell as the leaf buffer nearest to the pin among those that clock the
   bank's (or the FIFO's) registers, and driven from that leaf's input net. The
   pin is then one stage below the same branch as its bank's registers.

The tree as built has these figures on the closed database of clean-3
(sign-off, clock pins at tt, latency and skew at ss):

=====================================  ===============
quantity                               value
=====================================  ===============
insertion delay at the registers       4.23 ns
skew between registers                 0.64 ns
worst slew at a clock pin              114 ps
SRAM clock pins                        within 0.05 ns of their bank's
                                       register latencies (cts-2)
window gate branches                   4.67 to 5.20 ns, inside the 4.65
                                       to 5.27 ns of all core registers
                                       (cts-2)
=====================================  ===============

Hung on their banks' leaves, the SRAM clock pins arrive inside or within
0.05 ns of their bank's range of register latencies, where the tree builder
alone put them from 0.50 ns before to 0.26 ns after it, and the setup slack at
the tree stage rose from +0.463 to +0.708 ns (runs/clock.rst).

The first plan had a trunk along the central channel with a tap at each SRAM
column. It was built and measured (cts-3 in runs/clock.rst, with
``CLOCK_TRUNK=1``) and withdrawn. The tree builder builds below each tap and
each clock gate on its own and balanced none of them against the others, so
register latency spread from 3.64 to 4.86 ns, the gate unit at the east end
was clocked 1.26 ns before the mean arrival that the port budgets follow, and
setup at the tree stage fell to +0.022 ns.

The ``ring_clk`` tree is built by the tree builder from its pin at the south
end of the west edge and serves the ring in the south-west corner.

ECO provisions
--------------

The base revision keeps the lowest-index rule of the selector. ECO 1 replaces
the compare key ``S`` with ``S`` followed by ``(NUM_SLOPES - 1)`` minus the
distance between the candidate's index and the previous choice. The field is
unsigned and ``ceil(log2(NUM_SLOPES))`` bits wide (3 bits at 8 slopes, 4 at 9),
and it cannot underflow. On equal ``S`` the nearer slope wins, and on equal
distance the lower index. The previous choice is the status register
``slope_index``, which holds the index of the last frame that found a surface
and is 0 after a core reset (the clear pass after a reset starts no selection
and writes no record). Every candidate
already carries its index through the tree. The base revision keeps at least 2
ns of setup slack at ss on each tree stage for the wider compare. A stage holds
one 21-bit compare and select, about 3.5 ns at ss, and the wire of one hop.
After placement the three stages have 4.9, 5.5 and 4.5 ns of slack with ideal
clocks (runs/placement.rst). On the closed database of clean-1 they have 3.16,
4.60 and 5.23 ns at ss (level 1, level 2 and root; runs/signoff_clean.rst).

ECO 2 adds a sticky saturation flag, set by the ``sat_event`` of any bank and
read in status bit ``P+109``, which reads 0 in the base revision. The flag is
cleared when the status snapshot is taken. A saturation in the snapshot's own
cycle wins over the clear and is kept for the next snapshot. Note that a ring
reset during a capture can leave a snapshot unread, and a flag that it took is
then lost. The base RTL already keeps the saturation events and the reserved
status bit.

Placement keeps room near the selector and the ring status for the cells of
both ECOs. An ECO may add or move at most 300 cells, the clock tree is frozen,
and new flip-flops join existing clock leaves and scan chains.

Spare cells
-----------

From release 1.2 the base carries spare cells, so that a small change can be
made in metal only. They are created after global placement, each group at the
centre of the registers it serves, and put on free sites before scan stitching
and the clock tree. They are then held (placement status ``FIRM``), so that
the function's cells are legalized around them. Spare gates have every input
on their group's tie cell and their outputs open, and they are dont_touch, as
are the tie nets. Spare flip-flops are clocked from their clock's port net
before the tree is built, so the tree builder hangs each on the nearest leaf
of the ungated tree, and the scan stitcher puts them into the chains of their
region. Their ``D`` and ``DE`` inputs are tied low and ``RESET_B`` high. The
antenna diodes stand beside the gates with their pins open.

Each bank's ``sat_event`` register is kept in the base, where it has no load.
The floorplan's dead-logic sweep would remove it, so it is held through that
step and takes a scan flop as any other register. The event is then built and
timed in the base beside the read-increment-write loop, and a stepping only
joins its output.

=================  ===============  ===========
cell               master           in a group
=================  ===============  ===========
flip-flop          ``sdfrtp_1``     2 (ring: 3)
flip-flop, enable  ``sedfxtp_1``    1
4-input NAND       ``nand4_1``      4
4-input NOR        ``nor4_1``       2
2-input NAND       ``nand2_1``      2
2-input NOR        ``nor2_1``       2
inverter           ``inv_2``        2
buffer             ``buf_4``        2
AND-OR-invert      ``a21oi_1``      1
OR-AND-invert      ``o21ai_1``      1
XOR                ``xor2_1``       1
multiplexer        ``mux2_1``       1
antenna diode      ``diode_2``      2
tie                ``conb_1``       1
=================  ===============  ===========

A group holds 24 cells, and the ring's group a fourth flip-flop on the
``ring_clk`` tree and in the ``ring_clk`` chain. There are eleven groups: one
against each bank's loop (the bank's ``word_3``, ``half_2`` and ``sat_event``
registers), one beside the ring's status snapshot (``ring/status_hold``), one
at the selector and tracker and one at the telemetry queue
(``gate/entries``).

Repeater pairs (two ``buf_8`` and a ``conb_1``) stand along the central
channel: every 300 um on its north edge, every 250 um 24 um north of its
centre line, and every 150 um on its south edge, 12 um inside the channel,
38 pairs in all. The centre line's pairs stand clear of the clock trunk. The
south edge is denser than 300 um because the eight saturation events of ECO 2
meet in the ring's group in the south-west corner. At 300 um on every line
only three pairs lay within 600 um of that group, and no more than five of
the eight event nets could be repeated to it in stretches of 600 um. With the
adopted pitches all eight reach it with 24 repeaters on the placed base, and
still do with stretches of 500 um.

The pairs are ``buf_8`` and not ``buf_4``, because a stretch of a metal-only
change can take no new diode. The antenna rule allows a gate about 450 um of
met3 or met4 from a ``buf_4`` input (side-area ratio 2,956 with the driver's
diffusion) and about 100 um of met1, and the centre line lies 462 um from the
south edge, so the repeater plan cannot keep every leg that short. On the
closed base of spares-1, with ``buf_4`` pairs, four of the flight stepping's
event nets broke the rule. A ``buf_8`` input has 0.7425 um2 of gate against
0.2475 um2, three times the wire on every layer.

=====================  ===================================================
quantity               value
=====================  ===================================================
groups                 11 x 24 + 1 = 265 cells
repeater pairs         38 x 3 = 114 cells
spare cells            379
spare cell area        3,655 um2 (3,084 um2 with ``buf_4`` pairs)
=====================  ===================================================

The spares are counted apart from the function's cells and area in every cell
figure of the documents. A group takes a change of a few gates and up to three
registers in its region (four in the ring's), and a net across the channel
finds a repeater pair within about 150 um of its path. ECO 2 as the flight
stepping takes from the ring's group the flag (``spare_ring_flop_0``), its
snapshot bit (``spare_ring_enable_flop``), the OR of the eight events (two
``nor4`` and a ``nand4``), the clear (``mux2``) and the ring load's gates
(an ``a21oi``, and ``inv`` and ``nand2`` cells where no net of the base
computes the load with the acknowledge seen), from each bank's group a
buffer for its event net,
and repeaters from the pairs, so the bank groups keep room for a second
change of the same size. On release 1.4's base the ring's group keeps only its
three other ``nand4``, two ``nor2``, the ``o21ai``, the ``xor2``, two
``buf_4`` and two ``sdfrtp_1`` free, so a second change there of the same
size would need cells of other groups. The two last stretches with the longest legs into the ring's
group also join its spare diodes. On spares-1's closed base the stepping used
52 spares, 34 of them repeaters, and its longest stretch was 598 um. On
release 1.4's base (rel-5) it uses 58 spares, 37 of them repeaters, and its
longest stretch is 600 um (599.8 um).

The stepping changes mcon, met1 to met4 and via to via3, and keeps every
other layer of the base. A via from li1 to met1 draws a 0.17 um square of li1,
and most pin strips of a cell are 0.17 um wide, so a via that the router sets
5 nm off a strip's centre changes li1 (spares-1 left 30 such slivers). The
router also takes a pin's access point from one cell of the same master and
orientation, so it can set one on or beside a held wire (spares-2 left two
such met1 spacings). After routing, ``flow/flight_vias.py`` moves each new
li1 via whose square leaves its pin, or whose pad is too near another shape,
by the least distance at which the square lies in the pin, met1 and mcon keep
their spacing and the pad still joins its wire, with a met1 patch over the old
and new pad where the pad would leave it. A gap under met1 spacing between two
shapes of one net counts as a fault only where no metal of that net fills the
space between them. A via of the base that the stepping removes, and whose
square overhung its pin, leaves that square behind as an li1 patch of the
pin's new net, with no cut or met1. A cell at whose pin no via fits, or at
which the router's check of the routed database finds a fault, is routed again
in the next round as a copy of its master whose pins on changed nets leave
out the li1 near other nets' held met1, so that the router's access points
keep clear of held wires. A spare that still fails is passed over and the
patch is derived again, for up to five rounds.

Verification
------------

A Python reference model in ``model/`` generates stimulus and the expected
records and telemetry. The self-checking testbench runs the model's cases, the
sustained workload, backpressure, ring traffic and each reset alone and
together. The workload reports ``stall_cycles_per_frame``, the largest number
of cycles in one frame with ``tag_valid`` high and ``tag_ready`` low.
