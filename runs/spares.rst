Spare cells and the flight round
================================

Release 1.2 puts spare cells and each bank's saturation event register into
the base, so that ECO 2 can be made as a metal-only flight stepping of the
engineering model. The run spares-1 built the base with spares through the
closure round and signed it off, then ran the flight round on its closed
database and signed off the flight revision. The run spares-2 rebuilds the
base with the repeater pairs that spares-1's flight round showed to be
needed. Neither is the release run: both ran in a working checkout whose
``build/`` held earlier stages, and no ECO revision was rebuilt.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - what ran
     - result
   * - spares-1
     - 2af5858 (base), 95e9580 (base sign-off), 5e4807b (flight)
     - synthesis to closure on 8 threads (64 + 68 + 526 + 173 + 3,458 + 284
       + 2,338 s), ``make signoff-base`` with ``--record``, ``make flight``,
       ``make flight-compare``, the flight abstract and its abutment check,
       scan simulation and the flight sign-off
     - base ``SIGNOFF OPEN``, 28 passed, mutants open; flight round routed
       with every other net held, 4 event nets over the antenna rule, li1
       changed
   * - spares-2
     - 057d904
     - placement to closure and ``make flight`` with ``buf_8`` repeater pairs
       (560 + 177 + 3,195 + 336 + 2,964 s, then the flight round on 8
       threads)
     - closure clean (0 routing and antenna violations, own extraction
       +0.511 / +0.116 ns); flight round with no antenna net, but 2 met1
       spacing violations, so ``make flight`` failed (*spares-2* below)

The base of spares-1 has repeater pairs of ``buf_4`` every 300 um on the
north edge, 250 um on the centre line and 150 um on the south edge. The
first placement, with pairs every 300 um on all three lines, was stopped at
global routing after a trial of the flight patch on it found that no more than
five of the eight event nets could reach the ring's group in stretches of 600
um (finding 41 of the design review).

Placement
---------

Spares are created after global placement, at the centre of the registers
that each group serves, and held on legal sites. ``check-placed`` finds 11
groups and 38 pairs with their mix, ties and chains, and fails on a database
with a group short of a cell and two gates no longer dont_touch.

.. list-table::
   :header-rows: 1

   * - placed design
     - release 1.1 (rel-2)
     - spares-1
   * - spare cells
     - none
     - 379 (265 in groups, 114 in pairs), 3,084 um2
   * - scan chains
     - 8 of 1,265 or 1,266 flops, 488 on ``ring_clk``
     - 8 of 1,271, 489 on ``ring_clk``
   * - setup at ss, ideal clocks
     - +1.183 ns
     - +0.654 ns
   * - hold
     - +0.127 ns
     - +0.125 ns

The worst path is the same in both, from ``tlm_ready`` to the telemetry
queue's ``gate/entries`` enables. In spares-1 the input buffer of
``tlm_ready`` lies 72 um further from its pin and the first gate behind it
720 um further, so the wire between them costs 0.9 ns before repair. The
telemetry group stands inside the queue's cluster. The path was repaired
after the clock tree and closes with +0.561 ns at sign-off.

``runs/3_place.png`` and ``runs/6_final.png`` showed spares-1's placed and
closed base, with the spares in magenta (``make picture``); since release
1.2 they show rel-3's, whose pairs are ``buf_8`` (runs/release_1_2.rst).

The clock tree builder put every spare flop on a leaf of its ungated tree,
the ring's fourth flop on ``clkbuf_1_1__f_ring_clk_regs``. The nearest clock
buffer to a centre-line pair is 7.7 um away (``clkbuf_5_9_0_clk_regs``).

Base sign-off
-------------

.. code-block:: text

   SIGNOFF OPEN ixia_sfp (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (rel-2)
     - spares-1
   * - setup, func, ss
     - +0.487 ns
     - +0.561 ns (``tlm_ready`` to ``gate/entries[6][1]``)
   * - setup, shift, ss
     - +6.563 ns
     - +7.555 ns
   * - hold, ff
     - +0.103 ns
     - +0.065 ns (``lane[2].bank/address_2[1]`` to a scan input)
   * - cell area
     - 701,936 um2
     - 706,349 um2, of which 3,084 um2 are spares
   * - power, workload
     - 96.9 mW
     - 97.5 mW
   * - IR drop, VDD and VSS
     - 0.481 and 0.576 mV
     - 0.481 and 0.576 mV
   * - compare tree stages, ss
     - +3.151 / +4.546 / +5.224 ns
     - +2.995 / +4.668 / +4.946 ns
   * - ``sat_event`` D, ss
     - not built
     - +6.055 ns (lane 7)
   * - read-increment-write loop (``word_3`` D), ss
     -
     - +5.008 ns (lane 4)

The compare tree and loop figures come from ``make report-units`` and ``make
report-flight`` on the closed database with its own extraction; the rest are
sign-off's. The mutants check is open as in release 1.1 (25 of 30). The
window-gating proof, the floorplan check, the scan shift simulation through
all nine chains with the spares in them, and the abutment check of the
base's abstract ran in ``make signoff-base`` and pass.

The floorplan check first failed on the ring's spare ``ring_clk`` flop, which
stands with its group 33 um above the ring's corner. The check now holds the
ring's own ``ring_clk`` flops to the corner and its spare to within 50 um of
it.

Flight round
------------

``make flight`` mapped ECO 2 onto the closed base of spares-1 and routed the
changed nets with every other net held.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - patch
     - 52 spares (the ring's two flops, six of its gates and both its
       diodes, eight bank buffers and 34 repeaters), 48 new nets, 96 nets
       changed, 116 pin moves; no cell added, removed or moved (464,355
       cells with fill)
   * - longest stretch
     - 598.3 um pin to pin
   * - route
     - 84,046 nets held (1,228 clock nets), 18,872 um of wire on 96 nets, 0
       routing violations, 236 s on 4 threads
   * - antenna
     - 4 of 96 changed nets break the rule
   * - wiring of unchanged nets
     - 1,228 of 1,228 clock nets and 82,818 of 82,818 signal nets the same as
       the base's (``compare_layout.py --held``); every other DEF section the
       same
   * - masks
     - li1, mcon, met1 to met4 and via to via3 differ, so ``flight-compare``
       fails on li1

The four antenna nets are event stretches: 497 um of met3 into a ``buf_4``
input (3,224 against 2,956), 379 um of met2 into one (436 against 400), and a
last stretch into the ring's ``nor4`` whose spare diode lifts the bar only to
3,130. Four attempts did not clear them: a 30% margin on the router's jumper
repair (13 nets over at global routing, 5 jumpers placed), scarcer met1 and
met2, met3 and met4 only (2,800 routing violations, stopped), and a charge on
legs over 400 um in the repeater plan. The plan cannot keep every leg under
450 um, since the centre line lies 462 um from the south edge. A ``buf_8``
input has three times the gate area, which spares-2 tries.

The li1 differences are 30 slivers of 5 nm by 30 to 170 nm (0.018 um2) at
the input pins of the spares that the patch joins: the li1 enclosure of each
new mcon via overhangs the cell's pin by 5 nm. The base's tie wiring reached
those pins at other access points. A stepping that keeps li1 must land its
new vias where the tie wiring's vias were, or inside the pins.

The flight sign-off of spares-1 is below (*Flight sign-off*).

Flight sign-off
---------------

The flight revision of spares-1 was signed off from a checkout of commit
5e4807b on the same ``build/`` (``make check-abutment-flight``, the scan
simulation and ``signoff run signoff/ixia_sfp_flight.toml -j 6``), after
``make flight-compare`` had failed on li1.

.. code-block:: text

   SIGNOFF FAIL ixia_sfp_flight (not signed off): 28 passed; failed: mutants, antenna, record; not applicable: rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - equiv
     - pass: 10,625 registers and 100 outputs proved against the synthesis of
       the base RTL with ECO 2's patch alone
   * - frozen
     - pass, 16 of 16: base layers, placement, clock tree, ports, pins, pin
       order and outline unchanged; mcon, met1 to met4 and via to via3
       changed only on the 49 listed names; cells added, removed, resized
       and moved 0, nets rerouted 96
   * - goals
     - ``cells_added`` 0 and ``cells_moved`` 0 (at most 0)
   * - setup, hold
     - +0.560 ns at ss, +0.066 ns at ff (base +0.561 and +0.065)
   * - crossings
     - pass, with the spare snapshot bit under its own qualified entry
   * - scan simulation, abutment
     - every chain shifts; six copies of the flight abstract abut on the
       chip grid
   * - antenna
     - fail, 4 nets (below)
   * - mutants
     - 25 of 30, the base's five survivors; the pending row for the flight
       revision was added after this run
   * - record
     - error: ``runs/signoff.csv`` has no row for ``ixia_sfp_flight``;
       ``make signoff-flight`` records it from the next run on

Sign-off reads the antenna rule more strictly than the router's check where
a gate's piece of wire reaches the driver only through a higher layer: then
no diffusion protects it while that layer is etched. ``flight_event_2_1``
runs 356 um on met4 and then 201 um on met3 into a ``buf_4`` input, and
sign-off gives the met3 piece a ratio of 1,306 against 400. The others are
``flight_event_1_1`` (met2, 436 against 400), ``flight_event_4_2`` (met3 into
the ring's ``nor4`` with a spare diode, 3,377 against 3,130) and one more.
A ``buf_8`` input divides each ratio by three, which clears all but the
isolated met3 piece (435 against 400) if the routes were the same. In
spares-2, with ``buf_8`` pairs, the router's own check finds no changed net
over the rule; sign-off did not run on it. A spare diode beside each repeater
input would raise the bar for an isolated piece to about 3,000 as well.

Timing of the event nets
------------------------

The event nets and the flag were timed at ss on the flight database with
``make report-flight``; the loop and the event registers are unchanged from
the base.

.. list-table::
   :header-rows: 1

   * - path, ss unless stated
     - base (spares-1)
     - flight (spares-1)
   * - read-increment-write loop (``word_3`` D, lane 4)
     - +5.008 ns
     - +4.992 ns
   * - ``sat_event`` D (lane 7)
     - +6.055 ns
     - +6.054 ns
   * - saturation flag D
     - spare, tied
     - +6.476 ns
   * - saturation flag D, hold at ff
     -
     - +0.472 ns
   * - snapshot bit D, setup and hold at ff
     - spare, tied
     - +10.371 ns, +0.283 ns

The worst event path runs from lane 3's event register through its bank's
buffer and eight repeaters (0.38 to 0.43 ns a stage, stretches up to 598 um)
into the ring's ``nor4`` and ``nand4``, and arrives at 8.99 ns of a 16.16 ns
required time with the clock's latency.

Spares-2
--------

The base with ``buf_8`` repeater pairs was placed, routed and closed in a
checkout of 057d904 that reused spares-1's synthesis and floorplan. Its
closure round ends with 0 routing and 0 antenna violations and, from its own
extraction, +0.511 ns of setup and +0.116 ns of hold. Its spares take 3,655
um2. The base was not signed off.

The flight round on it used 52 spares (34 repeaters, longest stretch 599.2 um)
and held 84,017 nets, and no changed net breaks the antenna rule. The
detailed router left two met1 spacing violations, each between a new event
stretch and a held neighbour at a repeater input (``flight_event_0_3``
against ``lane[0].shear/_2392_``, ``flight_event_6_3`` against the clock net
``clknet_leaf_387_clk_regs``). The held wire cannot move, and the router did
not find another access to the ``buf_8`` pin in 64 iterations, so
``flight_route.py`` failed and no GDS or sign-off of that stepping was made.
Pairs placed clear of their neighbours' wiring, or a pin access kept from
the base's tie wiring, would remove both; the second would also keep li1.

What failed or went unchecked
-----------------------------

- The flight revision is not signed off: antenna (4 nets), and li1 changed.
  Via-in-pin access on li1 for the changed nets left three routing
  violations that 64 iterations did not clear, and was dropped.
- The ECO revision was not rebuilt on the new base: its first round was
  stopped at detailed routing, when the repeater pairs had to change.
  ``flow/eco_derive.py`` now takes the base's event registers (15 cells for
  ECO 2 on the placed base, against 31), which no round has yet routed.
- No ``make release`` or ``make handoff`` of any revision, and no clean
  checkout run. Both runs reused ``build/`` stages; spares-1's place stamp
  was removed by a make started after the ``buf_8`` commit and restored
  from the files of 5e4807b, before any stage output changed.
