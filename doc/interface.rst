Ixia-SFP interface
==================

Ixia-SFP takes the photon time tags of one beam, counts every photon into one
512-bin height histogram per candidate slope, and at each frame end picks the
best slope and window offset. It forwards the photons that fall inside its
telemetry window and sends one surface record per frame. This document gives
what is seen at the ports and in the registers. The internal structure is in
the specification.

``NUM_SLOPES`` is 8 in this revision. Figures below that depend on it give the
formula first and the value for 8 slopes in parentheses.

Ports
-----

Every port is synchronous to the clock in its row. Valid/ready streams follow
the usual rule: a word moves on a rising edge where both are high, a source
never withdraws or changes a word while valid is high and ready is low, and
ready may depend on nothing but registers.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 80 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``tag_valid``
     - in
     - 1
     - ``clk``
     - photon tag valid
   * - ``tag_ready``
     - out
     - 1
     - ``clk``
     - tag accepted, driven from a register
   * - ``tag_data``
     - in
     - 32
     - ``clk``
     - time tag (format below)
   * - ``tlm_valid``
     - out
     - 1
     - ``clk``
     - telemetry photon valid
   * - ``tlm_ready``
     - in
     - 1
     - ``clk``
     - telemetry sink ready
   * - ``tlm_data``
     - out
     - 32
     - ``clk``
     - the forwarded tag, unchanged
   * - ``srf_valid``
     - out
     - 1
     - ``clk``
     - surface record valid
   * - ``srf_ready``
     - in
     - 1
     - ``clk``
     - record sink ready
   * - ``srf_data``
     - out
     - 64
     - ``clk``
     - surface record (format below)
   * - ``ring_clk``
     - in
     - 1
     -
     - register ring clock, 10 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - ring reset, active low
   * - ``ring_en``
     - in
     - 1
     - ``ring_clk``
     - shift one bit
   * - ``ring_cap``
     - in
     - 1
     - ``ring_clk``
     - capture configuration and status into the shift register
   * - ``ring_upd``
     - in
     - 1
     - ``ring_clk``
     - update the configuration from the shift register
   * - ``ring_sdi``
     - in
     - 1
     - ``ring_clk``
     - serial data in
   * - ``ring_sdo``
     - out
     - 1
     - ``ring_clk``
     - serial data out, bit 0 of the shift register
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, 0 in functional mode
   * - ``scan_mode``
     - in
     - 1
     -
     - scan test mode, 0 in functional mode
   * - ``scan_in``
     - in
     - 9
     -
     - scan chain inputs, chains 0 to 7 on ``clk``, chain 8 on ``ring_clk``
   * - ``scan_out``
     - out
     - 9
     -
     - scan chain outputs, 0 in the RTL until the chains are stitched

Time tag
--------

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 31
     - marker
     - 1 ends the frame. Such a tag carries no photon and its other bits are ignored.
   * - 30:22
     - shot
     - shot index within the frame, unsigned
   * - 21:0
     - range
     - range in range units, unsigned

Photons of one frame are accepted in any shot order. Shot indices restart at 0
in every frame.

Histograms
----------

For slope ``k`` with table entry ``slope[k]`` (signed, 1/256 range units per
shot) a photon has the sheared height

``h = range - ((shot * slope[k]) >>> 8)``

computed exactly in signed arithmetic (the shift rounds toward minus
infinity). Its bin is ``b = (h - origin) >>> bin_shift``. The photon is
counted in bin ``b`` of histogram ``k`` when ``0 <= b < 512`` and is ignored
by that histogram otherwise. Every bin is a 16-bit count that saturates at
65535. Every histogram is zero at the start of every frame.

Each photon is counted once in every histogram, including a photon to the bin
that the photon before it incremented. No order of photons changes a count.

Frame end
---------

When a marker is taken from the input, the frame ends. For each histogram
``k`` the block computes, over every window of ``W`` consecutive bins that
lies wholly inside the 512 bins (offsets ``o`` from 0 to ``512 - W``):

* ``S[k]``, the largest window sum, and ``o[k]``, its offset (the lowest
  offset wins a tie),
* ``T[k]``, the sum of all 512 bins,
* ``B[k] = T[k] - S[k]``, the background count,
* ``thr[k] = ((B[k] * K) >> 16) + C``.

Histogram ``k`` clears its threshold when ``S[k] > thr[k]``. Among those that
clear it, the one with the largest ``S`` is chosen, and of equal sums the one
with the lowest ``k``. When none clears its threshold the frame has no surface.

The tracker holds the telemetry window centre ``centre`` (signed, in range
units) and the chosen slope value ``track_slope``. When a slope ``k`` is
chosen, with ``s = bin_shift``:

``target = origin + (((2 * o[k] + W) << s) >>> 1) + ((slope[k] * frame_length) >>> 8)``

``step = step_limit << s``

``centre = centre + max(-step, min(step, target - centre))``

``track_slope = slope[k]``

When no slope is chosen both hold. The centre is kept in range units, so a
change of ``origin`` or ``bin_shift`` does not move the window. At the first
frame start after a core reset ``centre = origin + (256 << bin_shift)`` and
``track_slope = 0``.

All arithmetic here is exact: ``S`` needs 21 bits, ``T`` and ``B`` 25 bits,
``centre`` and ``target`` 26 bits signed.

Telemetry
---------

A photon of a frame is forwarded on ``tlm_*`` when its height on the tracked
slope, ``ht = range - ((shot * track_slope) >>> 8)``, satisfies

``centre - half <= ht < centre + half``, with ``half = (tlm_width << bin_shift) >> 1``
and the ``tlm_width`` and ``bin_shift`` in force for the frame.

The window in force for a frame is the one set at the end of the frame before
it. Forwarded photons leave in the order they were accepted, as the 32-bit
tag exactly as received. Markers are not forwarded.

Surface record
--------------

One record leaves on ``srf_*`` at every frame end, whether a surface was found
or not.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 63:57
     - frame
     - frame number modulo 128; the first frame after a core reset is 0
   * - 56
     - found
     - a slope cleared its threshold
   * - 55:52
     - slope
     - chosen slope index ``k``; 0 when not found
   * - 51:43
     - offset
     - ``o[k]`` of the chosen slope; 0 when not found
   * - 42:22
     - sum
     - ``S[k]`` of the chosen slope; 0 when not found
   * - 21:0
     - centre
     - bits 21:0 of the window centre for the next frame

Throughput and order
--------------------

Outside the frame end one tag is accepted in every cycle, whatever fraction of
photons lies inside the telemetry window, as long as ``tlm_ready`` and
``srf_ready`` stay high. Tags arriving during the frame end are held in a
256-word FIFO and ``tag_ready`` falls when it is full. From a marker leaving
the FIFO to the next tag leaving it takes at most 300 cycles, so in sustained
traffic ``tag_valid`` is high and ``tag_ready`` low for at most 300 cycles in
any one frame.

Every histogram is scanned in the same 256 cycles, and all scans start and
end in the same cycle, so the frame end takes the same number of cycles in
every frame. When a marker is accepted with the FIFO empty, no record waiting
and ``tlm_ready`` and ``srf_ready`` high, its record is taken at rising edge
``NUM_SLOPES + ceil(log2(NUM_SLOPES)) + 285`` of ``clk`` after the edge that
accepts the marker (the 296th at 8 slopes). A photon accepted at the next edge
and inside the new telemetry window leaves on ``tlm_*`` at edge
``NUM_SLOPES + ceil(log2(NUM_SLOPES)) + 292`` (the 303rd).

Requests that meet
~~~~~~~~~~~~~~~~~~

* A photon to the bin, or to the other bin of the word, that one of the two
  photons before it incremented sees their counts. No stall results.
* The scan and photons never meet on a histogram. Photons behind a marker wait
  in the FIFO until the frame end is over.
* Backpressure on ``tlm_ready`` holds the FIFO read when the telemetry queue
  cannot take every photon in flight. No photon is lost or reordered, and the
  histograms do not stall while the FIFO read is held.
* When ``srf_valid`` is still high at a frame end, the sequence waits before
  the choice of slope until the record has left. No record is dropped or
  changed while ``srf_valid`` is high. The FIFO absorbs arrivals meanwhile.
* A ring update and a frame start: the configuration in force for a frame is
  fixed at its start. An update whose transfer has completed in the core (at
  most 12 core cycles after the ``ring_clk`` edge that takes ``ring_upd``)
  before the frame start applies to that frame, a later one to the next frame.
  Of two updates before one frame start, the later wins. A frame starts at the
  ``clk`` edge after the one at which the record of the frame before it is
  loaded (``srf_valid`` rises), and frame 0 three cycles before ``tag_ready``
  rises.
* A ring capture and a frame end: the status snapshot is taken in the core
  between two core cycles, so it shows a frame end either wholly or not at
  all. When no earlier capture is in progress, the snapshot is taken at the
  third or fourth ``clk`` edge after the ``ring_clk`` edge that takes
  ``ring_cap``, and it shows every frame end whose record was loaded at an
  earlier edge.

Register ring
-------------

The ring is a shift register of ``RING_BITS = 16 * NUM_SLOPES + 128`` (256)
bits on ``ring_clk``, with a configuration shadow. On a rising edge of
``ring_clk``, with ``ring_rst_n`` high:

.. list-table::
   :header-rows: 1

   * - inputs
     - action
   * - ``ring_cap``
     - the configuration field of the shift register is loaded from the
       shadow and a status capture starts. ``ring_en`` is ignored.
   * - ``ring_en`` without ``ring_cap``
     - shift right: bit ``i`` takes bit ``i + 1``, the top bit takes ``ring_sdi``
   * - ``ring_upd``
     - the shadow takes the configuration field as it stood before this edge,
       and a transfer to the core starts

``ring_sdo`` is bit 0 of the shift register, so a value is shifted in and out
least significant bit first, and blocks can be chained sdo to sdi. The
status field is loaded when the core answers the capture, within 4
``ring_clk`` cycles of ``ring_cap`` if the previous capture started at least
8 cycles before. The ring controller keeps ``ring_en`` low for those 4
cycles. A ``ring_cap`` that comes sooner is served after the one in progress,
and its status field is loaded within 8 ``ring_clk`` cycles of that
``ring_cap``, for which the ring controller keeps ``ring_en`` low. A capture
that the core does not answer in that time, which happens only around a core
reset (see Resets), loads a status field of zeros at the last cycle.

Configuration field
~~~~~~~~~~~~~~~~~~~

With ``P = 16 * NUM_SLOPES`` (128):

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - default
     - meaning
   * - ``16k+15:16k``
     - ``slope[k]``
     - 0
     - signed slope of histogram ``k``, 1/256 range units per shot
   * - ``P+21:P``
     - ``origin``
     - 0
     - range of bin 0, unsigned, range units
   * - ``P+25:P+22``
     - ``bin_shift``
     - 2
     - bin width is ``1 << bin_shift`` range units
   * - ``P+31:P+26``
     - ``W``
     - 16
     - window width in bins, 2 to 32. Other values behave as the nearest.
   * - ``P+47:P+32``
     - ``K``
     - 2048
     - background coefficient, unsigned, in 1/65536
   * - ``P+63:P+48``
     - ``C``
     - 4
     - threshold offset, unsigned, in counts
   * - ``P+73:P+64``
     - ``frame_length``
     - 400
     - shots per frame, for the tracker's advance
   * - ``P+82:P+74``
     - ``step_limit``
     - 8
     - largest move of the window centre per frame, in bins
   * - ``P+91:P+83``
     - ``tlm_width``
     - 32
     - telemetry window width in bins
   * - ``P+95:P+92``
     -
     - 0
     - reserved, reads as written

Status field
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - ``P+103:P+96``
     - ``frames``
     - frame ends since the core reset, modulo 256
   * - ``P+104``
     - ``locked``
     - the last frame found a surface
   * - ``P+108:P+105``
     - ``slope_index``
     - the slope chosen at the last frame that found one
   * - ``P+109``
     - ``saturated``
     - reserved for the saturation flag, reads 0 in this revision
   * - ``P+111:P+110``
     -
     - reserved, read 0
   * - ``P+127:P+112``
     - ``photons``
     - photons accepted in the last complete frame, saturating at 65535

Configuration transfer
~~~~~~~~~~~~~~~~~~~~~~

The shadow crosses to the core as held data behind a toggle. The core copies
the shadow into a staging register when it sees the toggle change, and keeps
the copy only after five quiet core cycles in which the toggle does not change
again and no ring reset is seen. The kept copy waits in a pending register and
is applied at the next frame start. A toggle change during the five cycles
starts a new copy.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - effect
   * - ``rst_n``
     - 4 ``clk`` cycles
     - every core register, the FIFO and the queues are cleared, the
       configuration returns to the defaults, and the tracker restarts.
       ``tag_ready``, ``tlm_valid`` and ``srf_valid`` are 0 from the
       assertion on. After release the core zeroes every histogram (256
       cycles), reloads the configuration from the shadow, and then starts
       frame 0 by raising ``tag_ready``, at most 300 cycles after release.
   * - ``ring_rst_n``
     - 2 ``ring_clk`` cycles
     - the shift register is cleared, ``ring_sdo`` is 0, the shadow returns to
       the defaults, and a capture in progress is dropped. The core keeps its
       configuration, and a transfer in flight is discarded, whatever number of
       updates came before. A ring reset that begins less than 12 core cycles
       after the ``ring_clk`` edge that takes ``ring_upd`` either discards that
       update or lets it apply whole. A later one leaves it to apply.
   * - both
     - both of the above
     - as each alone

Both resets are asserted asynchronously and released synchronously inside the
block. No port accepts a transfer while the logic behind it is in reset:
``tag_ready`` is 0 while ``rst_n`` is low and until the histograms are
cleared, and the ring ignores ``ring_en``, ``ring_cap`` and ``ring_upd`` while
``ring_rst_n`` is low. The release passes a two-flop synchronizer, so the ring
also ignores its commands at the first two rising edges of ``ring_clk`` after
``ring_rst_n`` rises, and takes them from the third edge on.

With ``ring_rst_n`` high since before ``rst_n`` rose, a tag presented while
``rst_n`` is low is taken at the 275th rising edge of ``clk`` after ``rst_n``
rises. A ``ring_clk`` edge that takes ``ring_upd`` after the 256th and before
the 267th of these edges starts the reload's copy again and delays the tag by
up to 5 cycles (just before the 267th it may instead apply from frame 1), and
a later one applies from frame 1. An update at any other time leaves the 275
cycles unchanged. A ring reset from the 256th ``clk`` edge after the release of
``rst_n`` to the start of frame 0 starts frame 0 on the defaults or on the
shadow as it stood before the ring reset.

A core reset alone loses the frame in progress, including a frame whose marker
was taken but whose record has not been transferred, and the photons in the
FIFO. It loads the shadow as it stands, so the last completed update is in
force from frame 0. A capture that meets a core reset loads, inside its
window, either the snapshot taken before the reset or a status field of
zeros. After the release the core answers only a capture that starts after
the third ``clk`` edge from the rise of ``rst_n``. One that starts earlier,
or while ``rst_n`` is low, loads zeros at the last edge of its window. A ring reset alone never changes the core's configuration and
never starts a transfer. A ring reset during a capture may leave the status
snapshot taken in the core unread.

Scan
----

``scan_mode`` bypasses both reset synchronizers with their port resets and
deselects the SRAMs. ``scan_en`` shifts every chain and opens every clock gate.
Both are 0 in functional use. Chains 0 to 7 hold the ``clk`` flip-flops and
chain 8 the ``ring_clk`` flip-flops.

Clock gating
~~~~~~~~~~~~

The registers below are clocked through ``ixia_clock_gate`` cells. With
``scan_en`` low a gate passes the edge that ends a cycle only when the cycle
has one of the conditions in the last column, and the registers behind it
hold at every other edge.

.. list-table::
   :header-rows: 1

   * - gate
     - clock
     - registers
     - open in a cycle with
   * - window, one per histogram
     - ``clk``
     - window width, delay line, word index, window pipeline, best sum and
       offset, total, done
     - the scan start, a scan word, a word in the window pipeline, or done
   * - shift
     - ``ring_clk``
     - ring shift register
     - ``ring_cap``, ``ring_en`` or the status load
   * - shadow
     - ``ring_clk``
     - configuration shadow
     - ``ring_upd``
   * - staging
     - ``clk``
     - staging register
     - the reload's copy after a core reset, or a later toggle change, while
       the ring is out of reset
   * - pending
     - ``clk``
     - pending register
     - a copy kept after its five quiet cycles
   * - active
     - ``clk``
     - configuration in force
     - a frame start with a kept copy waiting

The words of a scan arrive in consecutive cycles and the window registers are
read only in the cycles that their valid flags mark, so an edge added to an
idle cycle changes no port. Every gate is open while ``scan_en`` is high. In
the RTL, whose chains are not yet stitched, a shift with ``scan_en`` high then
reaches the shadow at every ``ring_clk`` edge and the configuration in force a
few ``clk`` cycles later, without ``ring_upd`` or a frame start. In the block
with its chains every flip-flop takes its scan input while ``scan_en`` is
high, so functional traffic has no defined outcome at the ports then, and the
testbench holds ``scan_en`` low. The open gates are shown by the scan shift
simulation, in which every chain must return its input after exactly as many
cycles as it has flip-flops.

ECO revision
------------

The ECO revision keeps every port, timing and register of this interface and
changes two behaviours.

The frame end breaks a tie of sums between slopes (ECO 1). Of two candidates
whose sums are equal, the one whose ``k`` is nearer ``slope_index`` wins, and
of two at equal distance the lower ``k``. ``slope_index`` is the slope of the
last frame that found a surface, 0 after a core reset.

Status bit ``P+109`` becomes the saturation flag (ECO 2):

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - ``P+109``
     - ``saturated``
     - an increment has met a count of 65535 in any histogram since the last
       status snapshot, 0 after a core reset
   * - ``P+111:P+110``
     -
     - reserved, read 0

The flag is cleared when the snapshot is taken. A saturation in the
snapshot's own core cycle is not in that snapshot and is kept for the next
one. A ring reset during a capture can leave the snapshot unread, and a flag
that it took is then lost.
