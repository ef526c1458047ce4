Ixia-SFP design review
======================

The plan was checked before design work by working concrete cases through it
against the block's requirements, and by recomputing its area, timing and
cycle budgets. Each finding below is shown by a failing case, and its fix is
part of the specification. Findings 15 to 18 came from a second reading of the
fixed plan.

A serious finding gives a wrong result or misses a target in normal use. A
minor one needs a rarer case or costs only margin. Bench runs are named
``test=NAME`` and flow runs by their record in ``runs/``. A test or run that
does not exist yet is marked planned.

.. list-table::
   :header-rows: 1
   :widths: 4 32 8 32 24

   * - no.
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - 1
     - The FIFO holds photon p, a marker and photon q of the next frame. The
       marker is seen one edge after its read, when q has already been read,
       so q is counted in the closing frame or cleared by its scan. This
       happens at every frame end in sustained traffic.
     - serious
     - The word read behind a marker is discarded and the read pointer steps
       back one. A slot is freed only once its read is final, which adds one
       cycle to the frame end.
     - ``test=cases`` (markers back to back and empty frames),
       ``test=workload`` and ``test=fifo_full`` (a marker at every frame end
       with the FIFO full)
   * - 2
     - After power-up the banks hold random data, and after a core reset in
       mid-frame they hold partial counts. The first record and tracker step
       come from them.
     - serious
     - After ``rst_n`` is released every bank is cleared with 256 zero writes
       while ``tag_ready`` stays low.
     - ``test=reset_core``, core reset in mid-frame. Netlist runs from random
       and all-ones SRAM contents are planned.
   * - 3
     - After two ring updates the update toggle is back at 0, so a core reset
       alone sees no change and runs on the defaults, while after one update
       it reloads. The status toggle has the same fault and could clear the
       saturation flag unread.
     - serious
     - A ring reset alone leaves the core's configuration unchanged, and a
       core reset alone reloads the shadow. Status uses a four-phase
       handshake that is idle in both reset states.
     - ``test=reset_after_updates`` (a core reset after one and after two
       updates), ``test=reset_core``, ``test=reset_ring``,
       ``test=reset_both`` and ``test=ring_reset_sweep`` (a ring reset in
       each core cycle of a transfer)
   * - 4
     - ``srf_ready`` is held low across two frame ends. The next record is
       ready about 284 cycles later and overwrites the waiting one, since the
       FIFO read does not look at ``srf_ready``.
     - serious
     - The frame-end sequence waits before the selector step while
       ``srf_valid`` is high.
     - ``test=backpressure``, ``srf_ready`` low across two frame ends
   * - 5
     - A single-cycle 8-to-1 compare tree has three levels of 21-bit compare
       and select (about 3.5 ns each at ss) and up to 1.5 mm of wire. It
       reaches 12.6 to 13.4 ns with 5% OCV against 12.5 ns and leaves no room
       for the tie-break ECO.
     - serious
     - The tree is registered after each level, with the first level between
       neighbouring banks (two cycles added). Each stage keeps 2 ns of setup
       slack at ss.
     - placed timing of the tree stages at ss (runs/placement.rst); routed
       timing planned
   * - 6
     - Slope 256, frame length 400, ``bin_shift`` 2, W 16. The next frame's
       surface lies 100 bins from the finished frame's offset, but the
       tracker aims at that offset, so no surface photon is ever forwarded.
     - serious
     - The target is the window centre advanced by the slope over one frame,
       offset + W/2 + ((slope x frame length) >> (8 + bin_shift)) bins.
     - ``test=cases``, a sloped surface over several frames with the surface
       photons on ``tlm_*`` from the second frame on
   * - 7
     - A telemetry queue of 8 on a path of 8, with every photon inside the
       window and ``tlm_ready`` high, passes 0.8 photons per cycle. A
       1,000-tag frame stalls the input for about 530 cycles.
     - serious
     - The queue covers the credit round trip, the path plus the pop, the
       return register and the credit count (nine words).
     - ``test=workload`` with every photon inside the window,
       ``stall_cycles_per_frame`` at most 300
   * - 8
     - Tie-break ECO: slopes 1 and 5 tie on S after a previous choice of 4. A
       key of S followed by the distance picks slope 1, the farther one.
     - serious
     - The key is S followed by (``NUM_SLOPES`` - 1) minus the distance, and
       the lower index wins on equal distance.
     - tie-break ECO testbench with ties at equal and unequal distances,
       planned
   * - 9
     - A second ring update in one frame changes the shadow while the core
       copies the first.
     - minor
     - The core copies into a staging register and applies the kept copy at
       the next frame start.
     - ``test=ring``, two updates in one frame
   * - 10
     - Saturation flag ECO: a saturation in the cycle of the status snapshot
       is cleared with the flag and lost.
     - minor
     - The set wins over the clear and is kept for the next snapshot.
     - saturation flag ECO testbench, planned
   * - 11
     - During scan shift a 0 shifted through a reset synchronizer resets its
       domain.
     - minor
     - In ``scan_mode`` the reset synchronizers are bypassed by the port
       resets.
     - scan shift simulation through every chain, planned
   * - 12
     - With every photon in bins 0 to 3 and W 8, windows that hang below bin
       0 tie with the first full window and win on the lower offset.
     - minor
     - Only windows wholly inside the 512 bins count.
     - ``test=cases`` (photons in bins 0 to 3 with W 8) and ``test=corners``
       (every window width)
   * - 13
     - Five north-row macros with 40 um gaps need 2,639 um, wider than a 3:2
       core at 48% utilization (2,602 um at 4.51 mm2).
     - minor
     - The core width is set by the row and the height by the 48% rule
       (about 1.54:1).
     - the floorplan at the measured cell area (runs/placement.rst)
   * - 14
     - The write port and read address bits 7:4 sit on the macro edge away
       from the bank loop, so the write-back and the read address route
       about 1 mm around the macro.
     - minor
     - The route is budgeted inside the loop cycle, about 10.3 ns of 12.5 ns
       at ss (estimate).
     - placed timing of the bank paths (runs/placement.rst)
   * - 15
     - A ring reset during an update clears the shadow while the core copies
       it. The ring reset reaches the core through its synchronizer two
       cycles late, so the corrupted copy is applied.
     - serious
     - The copy goes to a staging register and is kept only after five quiet
       core cycles with no toggle change and no ring reset seen.
     - ``test=ring_reset_sweep``, the ring reset swept over every core cycle
       of a transfer
   * - 16
     - The window centre is held in bins, so a change of the histogram
       origin moves the telemetry window off the surface.
     - serious
     - The centre is held in range units.
     - ``test=cases``, origin change case
   * - 17
     - The configuration reload after a core reset can sample the shadow
       while a ring update changes it, because no toggle qualifies the
       reload.
     - serious
     - The reload goes through the same staging register and quiet window,
       and a toggle change inside the window copies again.
     - ``test=reset_after_updates``, a ring update swept over every core
       cycle from 40 before to 10 after the reload, and ``test=reset_core``
   * - 18
     - Tie-break ECO at 9 slopes: 7 minus a distance of 8 underflows, so the
       farthest slope gets the largest key.
     - serious
     - The key uses (``NUM_SLOPES`` - 1) minus the distance, in an unsigned
       field of ceil(log2(``NUM_SLOPES``)) bits. The ECO is not built yet.
     - tie-break ECO testbench, a directed tie between slopes 0 and 8 after a
       choice of 8, planned

Later changes to the architecture are checked in the same way and added to
this table.
