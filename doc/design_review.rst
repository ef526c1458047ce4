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

ECO design review
-----------------

The ECO design in *Ixia-SFP ECO revision* was checked against the block's
requirements, the specification, the interface and the run records by
working ties, saturations, resets and captures through its netlist patches
and round steps and by recomputing its cell counts, wire lengths and timing,
and nothing was built or run for it.

.. list-table::
   :header-rows: 1
   :widths: 4 32 8 32 24

   * - no.
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - 19
     - ECO 1 rectifies one net per node, found by function ahead of the
       ``node_right`` buffer tree. Where repair cloned that driver, or where
       synthesis drives some selects from the complement of ``node_right``,
       those loads keep the base's choice. In a tie of slopes 2 and 3 after a
       previous choice of 3, the S bits agree, but the index bits of node 5
       still take slope 2, so the record names the wrong slope.
     - serious
     - Every net equal to ``node_right`` or to its complement is taken from
       the function search, and each is rectified or has its loads moved to
       the patched net. The patch lists the nets it changed at each node.
     - equivalence of ECO 1 and the tie-break ECO testbench with a tie at
       every node, planned
   * - 20
     - The specification takes the previous choice from the tracker, the ECO
       design from ``frame/slope_index``. After power-up the clear pass scans
       random bank contents and runs the selector with its results
       discarded. If that pass reaches the register, the first frame's tie is
       broken around a random slope instead of 0. If the RTL patch and the
       netlist patch read different registers, the register-matched proof
       fails.
     - minor
     - The specification, the RTL patch and the netlist patch name one
       register, and the design states that the clear pass leaves it at 0.
     - a tie in frame 0 after a core reset, from random and all-ones SRAM
       contents (the netlist runs of finding 2), planned
   * - 21
     - A ring reset after the snapshot, before the ring has loaded the status
       field, drops the capture. The snapshot has already cleared the flag,
       and the next snapshot overwrites ``status_hold[29]``, so the saturation
       is cleared without ever being read. The specification accepts this
       loss.
     - minor
     - None. The specification accepts the loss, and a ring reset during a
       capture also loses the rest of that status word. The ECO keeps the
       specified behaviour.
     - ``test=ring_reset_sweep`` with the flag set, planned
   * - 22
     - The new ``status_hold`` bit is given as ``sedfxtp_1``, which has no
       reset. The interface clears every core register at ``rst_n``, so a
       patched RTL that follows it gives the bit a reset and the proof of
       ECO 2 fails on that bit. A patched RTL that does not leaves a core
       register uncleared.
     - minor
     - The cell follows the patched RTL's synthesis. ``status_hold`` has no
       reset in the base RTL, because it is written before the acknowledge
       lets the ring read it, and the new bit is written the same way, so it
       is a ``sedfxtp_1`` like the other bits.
     - equivalence of ECO 2, planned
   * - 23
     - ``status_hold[29]`` to ``shift[P+109]`` is a new path from ``clk`` to
       ``ring_clk``. The design names neither the constraint nor the crossing
       check that covers it. If the one-period ``set_max_delay`` of the status
       crossing names the snapshot registers one by one, the new path is left
       unbounded.
     - minor
     - The design shows that the status crossing's constraint matches the new
       bit, and the crossing check lists it as held data behind the
       acknowledge.
     - crossings and timing in the ECO revision's sign-off, with the path
       listed, planned
   * - 24
     - The equality count takes range nets at every node, but they exist only
       at nodes 2 to 6. Nodes 1 and 7 need the full 21-bit equality (21 XNOR
       and 7 AND cells each) and nodes 2 to 6 about 11 cells each, so the
       equality takes about 110 cells, not 70 to 100. ECO 1 then needs about
       150 to 165 cells and both changes 185 to 255. This is before antenna
       diodes (74 in closure-4's full reroute) and before base cells whose pins
       are reconnected (about 20), which the design does not say are counted.
     - minor
     - The count is redone node by node from the patch, under the rule of
       sign-off's comparison with the base for added, moved, removed, filler
       and diode cells, and diodes and hold cells are budgeted.
     - the comparison with the base database in the ECO revision's sign-off,
       planned
   * - 25
     - The ``nearer`` gates of nodes 4 to 7 connect only to the ``previous``
       bits (x 210 to 257 um) and to their node's AND-OR, so placement at the
       centroid of their pins puts them in the west half of the channel, not
       among the tree's registers. Each such AND-OR is then pulled about
       200 um west of its node, which adds about 400 um of wire to the level-1
       stage's critical path outside the 0.4 to 0.6 ns estimate, and four more
       nets cross the channel beside the ``previous`` bits.
     - minor
     - Every gate of a node's patch is placed beside that node's registers,
       and only repeaters stand along the ``previous`` bits.
     - unit report of the tree stages on the ECO database, planned
   * - 26
     - A ``sat_event`` flip-flop has six pins at its bank's loop and one at
       the OR of the events in the middle of the channel. The centroid rule
       puts lane 0's flip-flop about 180 um off the loop (one seventh of the
       1.2 mm to the OR), not a few micrometres from its leaf, and room was
       kept near the selector and the ring status, not near the loops. Step 5
       also removes the wires of every net whose pins changed, so the leaf
       nets of the frozen tree that gain sinks are routed again.
     - minor
     - Each new flip-flop is placed on the free site nearest the register
       that shares its leaf. The leaf keeps its wires and gains one branch,
       and the latency and slew of every register on a changed leaf are
       compared with the base.
     - clock pin slew and skew in the ECO revision's sign-off, and a
       comparison of the changed leaves with the base, planned
   * - 27
     - Terms such as ``photon_2`` and the ``previous`` bits exist as several
       equal nets after repair and hold fixing, and the function search takes
       one without regard to place or arrival. A match on a hold delay chain's
       output or on a copy 500 um away passes the SAT check and lengthens the
       new path. The range-equality nets are on the compare's own critical
       path, and each new load there slows the base compare. The design does
       not say which reset net the new flip-flops take.
     - minor
     - Of equal nets the one with the nearest driver and the earliest arrival
       is taken, never a delay cell's output, and the neighbour's own reset
       net serves each new flip-flop. Each reused net is listed with its added
       load and the slack at its loads before and after.
     - setup, hold, recovery and removal at ss and ff in the ECO revision's
       sign-off, planned
   * - 28
     - Step 1 reads the base's extracted parasitics and step 4 repairs the
       new nets, which have none. closure-2 left 12 slew misses this way
       (EST-0027, worst 2.549 ns on a 580 um net). The ``previous`` bits run
       1.6 to 2.1 mm and the worst event path, from bank 3 to the ring
       corner, about 3 mm, so repair seen without wire adds none of the
       repeaters that the counts assume. Hold is not repaired at all.
     - serious
     - The new nets are read from placement before the repair, as in the
       closure round's second pass, and a hold repair at ff on the new paths
       follows, with its cells counted.
     - slew, capacitance and hold in the ECO revision's sign-off, planned
   * - 29
     - The round's repair and global route run in a session of their own, and
       neither the platform's dont-use list nor the met1 to met4 signal layers
       are held in the database. clean-1's closure round stopped in global
       routing (GRT-0029) on a ``probe_p_8`` that its repair chose for that
       reason.
     - minor
     - The round sets the flow's dont-use list and routing layers before it
       repairs or routes.
     - routing in the ECO revision's sign-off, planned
   * - 30
     - Step 5 removes only the wires of the nets whose pins changed and routes
       them in detail. The base's closure attempts 3 and 4 did the same after
       removing the wires of 88 and then 125 nets, and stopped on DRT-1010
       (non-orthogonal wire) on nets such as ``tlm_data[23]``.
     - serious
     - The round takes the method that worked in the closure round, every
       signal wire removed after the incremental global route and the design
       routed again in full with the clock wires kept, or the cause of
       DRT-1010 is found first. Every path is then timed again.
     - routing and DRC in the ECO revision's sign-off, planned
   * - 31
     - The new nets are the longest that the round routes (``previous`` about
       2 mm, events up to about 3 mm). closure-3 failed antenna on a 420 um
       met1 run straight onto a buffer gate, because the diode repair does not
       try a net that already has a diode. Repeaters placed along these nets
       meet the same case, and every diode counts in the 300.
     - minor
     - Repeaters are placed so that each long run hangs on a driver output,
       as in the closure round's second change, and the diodes are counted.
     - antenna in the ECO revision's sign-off, planned
   * - 32
     - Both proofs compare the database with the synthesis of the patched RTL.
       The step from the patched RTL to that synthesis is sign-off's RTL
       comparison, which the plan does not list, and on route-3 it passed one
       point (``ring.status_hold[12]``) on 20,000 random cycles. A random run
       never brings a bin to 65,535, so a flag or status point resting on
       simulation would pass a flag that never sets.
     - serious
     - The RTL comparison of each patched RTL against its synthesis is listed
       beside the equivalence, and a point of a new register that rests on
       simulation is reported as unproved.
     - equivalence and RTL comparison in the ECO revision's sign-off, planned
   * - 33
     - ECO 1 awaits approval, while ECO 2 is needed for the flight model. The
       round keeps a database and a proof of ECO 1 alone, so if the tie-break
       is not approved there is neither a database nor a proof of ECO 2
       alone, and the round runs again.
     - minor
     - None. The ECO revision delivers both changes, ECO 1 first, and each
       step is proved. A revision with ECO 2 alone would be a round of its
       own.
     - equivalence of the intermediate database, planned
   * - 34
     - The verification lists only the patched bench. The sustained workload
       never brings a bin to 65,535, so coverage, mutants and gate-level
       simulation leave the flag's set path unexercised, and the ECO cases of
       findings 8, 10 and 18 are still planned. A flag cleared one cycle late,
       or a snapshot enable two cycles wide that reloads the cleared flag,
       passes every listed check.
     - serious
     - The bench patch carries the reference model's tie rule and flag and
       adds ties at every node with ``previous`` at 0, 7 and in between,
       equal distances, a frame without a surface between ties, a tie in
       frame 0 after a core reset, a frame of 65,536 photons to one bin with
       a saturation in each cycle from three before to three after the
       snapshot, core and ring resets during a capture, and a tie between
       slopes 0 and 8 at 9 slopes.
     - tie-break and saturation flag ECO testbenches, planned

Supply grid review
------------------

The met5 grid of release 1.1, whose period divides the die height so that
six copies abut in one column, was checked against the requirements, the
specification and the grid and floorplan scripts by working the strap
positions through the core, the SRAM strips and a column of copies, before
the grid script was changed. Every SRAM gap, end strip and the central
channel are crossed by both nets, each SRAM ring side by about 20 straps, the
met5 spacing across an abutment is 16.52 um against 1.6 um, and the outline,
met1 to met4 and the ECO round's frozen comparison are untouched.

.. list-table::
   :header-rows: 1
   :widths: 4 32 8 32 24

   * - no.
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - 35
     - With every strap at least a quarter period (9.86 um) from each die
       edge, 92 straps on 19.72 um steps fit only from 9.86 to 1,804.38 um.
       The first and last are centred outside the core (10.88 to 1,803.36
       um) and overlap the met4 straps by 0.58 um, less than a via4 needs.
       The south strip (10.88 to 55.4 um) then holds ``VDD`` alone, and
       pdngen repairs it with met5 off the chip grid.
     - serious
     - The phase puts one ``VSS`` strap centre 6.00 um above the south edge,
       in the margin, where only the chip draws it. The block carries the
       other 91, from 25.72 to 1,800.52 um, all inside the core, so both nets
       cross every strip.
     - ``check-floorplan`` supply checks and ``check-abutment`` in run
       rel-2, grid and IR drop in its sign-off
   * - 36
     - A copy flipped about the x axis breaks the grid. With straps
       symmetric about the die's centre line, as in the first version of the
       change, ``MX`` maps strap j onto 91 - j, which has the other parity,
       so every block strap lands on the other net's chip strap. With the
       phase of finding 35 every block strap lands 7.72 um off the grid and
       joins nothing. The released abstract allows ``SYMMETRY X Y``, and the
       integration notes recommend ``MX`` pairs.
     - serious
     - The abstract states no symmetry, every copy is placed R0, and the
       integration notes say so.
     - ``check-abutment`` reads the symmetry of each revision's written
       abstract in run rel-2

Spare cell review
-----------------

The spare cells of release 1.2 and the metal-only flight stepping of ECO 2
were checked once against the requirements, the whole specification and the
sign-off tool's description of its frozen checks and ECO routing, before the
scripts were written. A trial of the flight patch on the placed base then
found a fifth fault, in the repeater pitch, and the flight round on the
closed base two more. The recomputed figures held with ``buf_4`` pairs: 24
cells a group, under 0.5% of the cell area as spares; the ``buf_8`` pairs of
finding 42 bring that to 0.52%.

.. list-table::
   :header-rows: 1
   :widths: 4 32 8 32 24

   * - no.
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - 37
     - The event nets of banks 0 to 3 cross the channel to the ring's group
       in the south-west corner through the centre line's repeaters, beside
       the ``clk`` trunk. The router moves neighbouring wires and clock
       trunks whatever their wire type, so the frozen tree's latency and
       skew change, sign-off's ``clock_tree`` keep compares only cells,
       places and sinks, and a stepping has no cell left to repair hold.
     - serious
     - The stepping is routed in a scratch session from the base's DEF, in
       which every unchanged net, the clock nets included, is held as
       special wiring, and the new wiring is spliced into the patched
       database (``flow/flight_route.py``). The centre line's pairs stand
       24 um north of the line. ``compare_layout.py --held`` compares the
       wiring of every unchanged net with the base's, clock nets first.
     - the flight round of run spares-1 with that comparison, and hold at ff
       in its sign-off
   * - 38
     - A stepping that tapped each bank's selected half for a 16-input AND
       adds a ``nand4`` pin and 20 to 80 um of wire to 16 nets of the
       read-increment-write loop, about 40 to 130 ps at ss, on the block's
       tightest loop, and a stepping can neither resize a driver nor add a
       buffer.
     - serious
     - Each bank's ``sat_event`` register is kept in the base with its output
       open (held through the floorplan's dead-logic sweep), so the event is
       built and timed in the base and the stepping joins only its output.
     - base sign-off timing at ss with the kept registers, and the flight
       revision's setup at ss, in run spares-1
   * - 39
     - With the event computed from the loop, a group's gates were nearly
       all taken by one 16-input AND, so a group had no room for a second
       change of the same size.
     - minor
     - With the event kept in the base, a bank's share is one buffer. The
       claim is reduced to room for a small second change.
     - the flight patch's report in run spares-1 (spares used by group)
   * - 40
     - Every spare flop would have been put on the ungated ``clk`` tree, so
       the ring's group had no flop for a change in the ``ring_clk`` domain.
     - minor
     - The ring's group holds a fourth flop on the ``ring_clk`` tree and in
       the ``ring_clk`` chain.
     - ``check-placed`` and the scan shift simulation through the ``ring_clk``
       chain with the spare in it, run spares-1
   * - 41
     - With repeater pairs every 300 um on all three lines, only three pairs
       lie within 600 um of the ring's group, where the eight event nets
       meet. On the first placed base no more than five of the eight could
       be repeated to it in stretches of 600 um, and two pairs 300 um apart
       are 601.2 um apart pin to pin, so a chain going west could skip none.
     - serious
     - The south edge has a pair every 150 um and the centre line every
       250 um (38 pairs). On the placed base of spares-1 all eight nets
       reach the group with 24 repeaters, and still do in stretches of
       500 um.
     - the flight patch's trial on the placed base and the flight round of
       run spares-1
   * - 42
     - A stepping can add no diode, and the antenna rule allows a ``buf_4``
       input about 450 um of met3 or met4 and about 100 um of met1. The
       centre line lies 462 um from the south edge, so some legs are longer.
       On spares-1's closed base four event nets broke the rule: 497 um of
       met3 into a ``buf_4`` (3,224 against 2,956), 379 um of met2 (436
       against 400), and a last stretch into the ring's ``nor4`` that a
       spare diode lifted only to 3,130.
     - serious
     - The repeater pairs are ``buf_8``, with three times the gate area.
       The repeater plan charges legs over 400 um, and the two longest last
       stretches take the ring's diodes. The spares' area is then 0.52% of
       the cells' (3,655 um2), over the plan's 0.5%.
     - the flight round of spares-1 (failing); the flight sign-offs of rel-3
       and rel-4 (antenna passes)
   * - 43
     - The new mcon vias on the spares' pins overhang the pins' li1 by 5 nm
       where the router sets them off a strip's centre, and removed vias of
       the base's tie wiring take their own overhangs with them, so li1
       changes (30 slivers, 0.018 um2, in spares-1) and the stepping is no
       longer metal-only. Sign-off's frozen comparison passes it, and
       ``compare_gds.py`` fails it. The router also takes a pin's access
       point from one cell of the same master and orientation, so on
       spares-2's base it set vias beside or on held wires at three
       ``buf_8`` pins.
     - serious
     - ``flow/flight_vias.py`` moves each new li1 via to the nearest place
       where its square lies in the pin and met1 and mcon keep their
       spacing, joined to its wire by a met1 patch or a short met1 path, and
       leaves a removed via's square, where it overhung its pin, as an li1
       patch of the pin's net. A cell at whose pin no via fits, or at which
       the router's check finds a fault, is routed again with its pins
       clipped clear of other nets' held met1, and a spare that still fails
       is passed over and the patch derived again (three rounds on rel-3's
       base, two on rel-4's).
     - ``make flight-compare`` in spares-1 (failing), in rel-3 and in rel-4
       (li1 the same, eight masks changed)
