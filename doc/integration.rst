Ixia-SFP integration notes
==========================

Ixia-SFP is a flat hard block in sky130hd that finds the ground surface in
the photon time tags of one altimeter beam. The receiver ASIC carries six
copies, one for each beam. Each copy takes its tags on the west edge from the
time-tag block, sends its telemetry photons and surface records from the east
edge to the packetizer, and is configured and read over a register ring.
Function, formats and registers are specified in *Ixia-SFP interface*.

Figures come from release 1.1, the closed database of run rel-2 (commit
1fe4b05) and its sign-off (*Release 1.1*), unless a row names another run.
That sign-off ended ``SIGNOFF OPEN`` with one check open (mutants, 25 of 30
caught against a bar of 26), so the block is not signed off. Release 1.1 puts
the supply straps on a met5 grid that six abutting copies share (*Supply*).
Its placement and clock tree are those of release 1.0, and its routing
differs only where the new straps moved the ends of met4 straps. Every
figure that rests on the SRAM's typical-only view is an estimate, and is
marked so.

Outline
-------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - item
     - value
   * - abstract
     - ``MACRO ixia_sfp``, ``CLASS BLOCK``, ``FOREIGN ixia_sfp 0 0``
   * - origin
     - lower left corner of the die, (0, 0)
   * - die
     - 2,739.30 x 1,814.24 um (4.970 mm2)
   * - core
     - (10.12, 10.88) to (2,729.18, 1,803.36) um
   * - orientation
     - R0 only. The abstract states no ``SYMMETRY``, because a flipped copy
       is off the chip's met5 grid (*Supply*).
   * - obstruction
     - li1 to met5 and both wells over the whole width, from y = 10.64 to
       1,803.60 um
   * - free strips
     - 0 to 10.64 um and 1,803.60 to 1,814.24 um, every layer
   * - supply in the netlist
     - none. ``VDD`` and ``VSS`` are pins of the abstract only.

The chip cannot route over the block on any layer, because the abstract
obstructs met1 to met5 over the whole core height. Only the two thin strips
along the north and south edges are free.

Pins
----

Signal pins are on the west and east edges only. The north and south edges
abut the neighbouring beam channels and carry no pin. Every signal pin is a
met3 rectangle 0.30 um wide and 0.80 um deep at the die edge, on a 1.36 um
pitch within each group. The table lists the groups from north to south, with
the y coordinate of the first and last pin centre.

.. list-table::
   :header-rows: 1
   :widths: 8 44 12 18 18

   * - side
     - pins, north to south
     - layer
     - y first (um)
     - y last (um)
   * - west
     - ``tag_data[31:0]``, ``tag_valid``, ``tag_ready``
     - met3
     - 1,465.06
     - 1,420.18
   * - west
     - ``rst_n``, ``clk``
     - met3
     - 906.10
     - 904.74
   * - west
     - ``ring_sdo``, ``ring_sdi``, ``ring_upd``, ``ring_cap``, ``ring_en``,
       ``ring_rst_n``, ``ring_clk``, ``scan_in[8:0]``, ``scan_en``,
       ``scan_mode``
     - met3
     - 435.54
     - 412.42
   * - east
     - ``scan_out[8:0]``, ``srf_data[63:0]``, ``srf_ready``, ``srf_valid``,
       ``tlm_data[31:0]``, ``tlm_ready``, ``tlm_valid``
     - met3
     - 896.58
     - 749.70
   * - north, south
     - none
     -
     -
     -

The west edge carries 54 pins and the east edge 109. ``tlm_data[31]`` is a
constant 0, since markers are never forwarded, and has no timing arc in the
views.

Supply
------

The block has one supply pair, ``VDD`` (1.80 V) and ``VSS``, and its supply
pins are its own met5 straps. Met5 belongs to the chip's grid, so the block
carries nothing else on met5, and its straps lie on the chip grid's
horizontal met5 straps.

The chip grid repeats every 39.44 um, so that the die height of 1,814.24 um
holds exactly 46 periods and every copy in a column of abutting copies sits
on it. Each net has one 3.2 um strap per period, and the two nets lie 19.72 um
apart. Coordinates below are from the die origin of a copy placed R0.

.. list-table::
   :header-rows: 1
   :widths: 12 36 12 40

   * - net
     - strap centres
     - width
     - drawn by
   * - ``VSS``
     - y = 6.00 + 39.44k um
     - 3.2 um
     - the chip at 6.00 um in the block's south margin, and the block at
       45.44 to 1,780.80 um (45 straps)
   * - ``VDD``
     - y = 25.72 + 39.44k um
     - 3.2 um
     - the block at 25.72 to 1,800.52 um (46 straps)

Each block strap runs from x = 0 to 2,739.30 um and is a pin along its whole
length, and the abstract adds a 1.6 um stub at each end of it (135 shapes
for ``VSS``, 138 for ``VDD``). A chip strap that lies on a block strap
connects along its length. The ``VSS`` strap at 6.00 um lies in the free strip
below the block's obstruction (0 to 10.64 um), and the chip must draw it
there, because the block has none at that height. Inside, met4 straps (1.6 um on a
27.6 um pitch) join the met5 straps to the met1 rails of the cell rows, and
the met4 rings of the nine SRAMs connect to every met5 strap of their net
that crosses them, nine or ten on each ring side.

Every copy is placed R0. In a column of six copies, copy n (n = 0 for the
southmost) has its origin at y = 1,814.24n um from the column's foot, and the
column is 10,885.44 um high. The straps then form one pattern of 552 straps,
``VSS`` and ``VDD`` alternating 19.72 um apart from 6.00 um above the foot to
10,871.72 um, and the next period starts 6.00 um above the column's top. The
met5 spacing across each abutment, from a copy's top ``VDD`` strap to the
chip's ``VSS`` strap in the next copy's margin, is 16.52 um, and the closest
met5 shapes of different nets are that chip strap and the block obstruction
3.04 um above it (1.6 um needed). A copy flipped about the x axis (``MX``)
would put every block strap 7.72 um off the grid, and ``MY`` and ``R180`` swap
the west and east edges, so neither fits. ``make check-abutment`` checks
each revision's abstract against this grid in a column of six copies.

On the sustained workload one copy draws 53.8 mA from ``VDD`` (96.9 mW at
1.80 V, estimate) and six copies draw 323 mA.

Clocks and port budgets
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 14 18 18 50

   * - clock
     - ``func``
     - ``shift``
     - remarks
   * - ``clk``
     - 12.5 ns (80 MHz)
     - 50 ns (20 MHz)
     - core, driver ``clkbuf_4`` assumed, pin load 0.193 pF
   * - ``ring_clk``
     - 100 ns (10 MHz)
     - 50 ns (20 MHz)
     - register ring, asynchronous to ``clk``, driver ``clkbuf_4`` assumed,
       pin load 0.066 pF

Both clocks carry 0.4 ns of setup and 0.05 ns of hold uncertainty, and every
path 5% of on-chip variation (10% on the SRAMs). In rel-2 setup and hold
passed in both modes at ss (1.60 V, 100 C), tt and ff (1.95 V, -40 C).

Every port budget counts from the mean clock arrival at the block's own
registers, not from the clock pin. The registers on the chip's side of each
port must therefore be clocked at that mean arrival for the budgets below to
hold. In rel-2 the mean arrival was as follows, with ``clkbuf_4`` driving
each clock pin, and the registers on port paths lay within 0.23 ns of it.

=============  =========  =========  =========
clock          ss         tt         ff
=============  =========  =========  =========
``clk``        4.22 ns    2.34 ns    1.53 ns
``ring_clk``   2.19 ns    1.20 ns    0.80 ns
=============  =========  =========  =========

About 1 ns of the 4.22 ns at ss is the assumed ``clkbuf_4`` driving the
0.193 pF of the ``clk`` pin (*Static IR drop at the SRAMs' workload power*,
Clock arrival without the port driver), so the arrival follows the chip's own
driver.

The external delay is the share of the period left to the chip. The block
keeps the rest less the setup uncertainty. Minimum delays are 0 at every
port.

.. list-table::
   :header-rows: 1
   :widths: 30 12 16 14 28

   * - ports
     - clock
     - external, ``func``
     - external, ``shift``
     - driver and load
   * - ``tag_valid``, ``tag_data[31:0]`` in, ``tag_ready`` out
     - ``clk``
     - 5.0 ns
     - 20 ns
     - ``buf_2``, 20 fF
   * - ``tlm_ready``, ``srf_ready`` in, ``tlm_valid``, ``tlm_data``,
       ``srf_valid``, ``srf_data`` out
     - ``clk``
     - 6.25 ns
     - 25 ns
     - ``buf_2``, 20 fF
   * - ``ring_en``, ``ring_cap``, ``ring_upd``, ``ring_sdi`` in,
       ``ring_sdo`` out
     - ``ring_clk``
     - 40 ns
     - 20 ns
     - ``buf_2``, 20 fF
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - ``clk``
     - 2.5 ns
     - 10 ns
     - ``buf_2``, 20 fF
   * - ``scan_in[8]``, ``scan_out[8]``
     - ``ring_clk``
     - 20 ns
     - 10 ns
     - ``buf_2``, 20 fF
   * - ``scan_en``, ``scan_mode``
     -
     - held at 0
     - held at 1
     - ``buf_2``
   * - ``rst_n``, ``ring_rst_n``
     - none
     - asynchronous
     - asynchronous
     - ``buf_2``

The budgets are 40% of the period for the photon input and the ring, 50% for
the telemetry and record, and 20% for the scan ports, in both modes. The
resets have no port budget. Inside the block each is bounded by a
``set_max_delay`` of 12.5 ns into its reset synchronizer.

Hand-off views
--------------

``make handoff`` writes the views of the closed database to
``build/ixia_sfp/handoff/``. The set in use was written in the rel-2 clone
from the database that sign-off read.

.. list-table::
   :header-rows: 1
   :widths: 30 18 52

   * - file
     - corner or mode
     - content
   * - ``ixia_sfp.gds``
     -
     - layout of the closed database, merged with the kit's cell and SRAM
       layouts
   * - ``ixia_sfp.lef``
     - tt session
     - abstract: outline, pins, obstructions
   * - ``ixia_sfp.v``
     -
     - flat netlist with the scan chains, without supply ports
   * - ``ixia_sfp.spef``
     -
     - the flow's extraction of the closed database, one RC set
   * - ``ixia_sfp_ss_100C_1v60.lib``
     - ss, ``func``
     - timing model
   * - ``ixia_sfp_tt_025C_1v80.lib``
     - tt, ``func``
     - timing model
   * - ``ixia_sfp_ff_n40C_1v95.lib``
     - ff, ``func``
     - timing model
   * - ``ixia_sfp_func.sdc``
     - ``func``
     - the block's constraints, each port budget resolved against a register
       clock pin of this layout (``-reference_pin``), with the port drivers
   * - ``ixia_sfp_shift.sdc``
     - ``shift``
     - the same for scan shift

The Liberty views are timing models of the functional mode, with propagated
clocks and no source latency. They are written without the ports' driving
cells, because the chip's own drivers replace them, and one corner to a
session, because with several corners loaded a fast view took the slow
corner's clock to output. They use the flow's parasitics at every corner,
where sign-off extracted its own at maximum and minimum RC. The shift mode has
no Liberty view and is timed flat with the netlist, the SPEF and the shift
SDC.

The clock insertion delay in the views is the tree from the pin alone:

=============  =============  =============  =============
clock          ss             tt             ff
=============  =============  =============  =============
``clk``        2.70-3.37 ns   1.58-1.94 ns   1.11-1.34 ns
``ring_clk``   1.65-2.09 ns   0.92-1.18 ns   0.63-0.80 ns
=============  =============  =============  =============

Because the tree is inside, input hold at the pins is large. At ss the views
ask for up to 1.54 ns of hold after the ``clk`` edge at the pin on the
``tag_*`` inputs and up to 1.21 ns on ``tlm_ready`` and ``srf_ready``.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 16 22 62

   * - reset
     - minimum low time
     - release
   * - ``rst_n``
     - 4 ``clk`` cycles
     - through a two-stage synchronizer on ``clk``. The core then clears
       every histogram and raises ``tag_ready`` at most 300 cycles after the
       release.
   * - ``ring_rst_n``
     - 2 ``ring_clk`` cycles
     - through a two-stage synchronizer on ``ring_clk``. The ring ignores its
       commands at the first two rising edges and takes them from the third.

Both resets are active low, asserted asynchronously, and may be asserted alone
or together in any order. The minimum lengths assume both clocks running,
because the core sees a ring reset through a synchronizer on ``clk`` and
discards a transfer in flight only then.
What each reset clears, and what survives it, is given in *Ixia-SFP
interface*, Resets. In ``scan_mode`` both synchronizers are bypassed, and the
tester holds both resets high while it shifts.

Register ring
-------------

The ring is a 256-bit shift register on ``ring_clk`` (``16 * NUM_SLOPES +
128`` bits at 8 slopes). Bits 0 to 223 are the configuration field and bits
224 to 255 the status field. Values move least significant bit first, and
``ring_sdo`` is bit 0. The fields are given in *Ixia-SFP interface*, Register
ring.

To write the configuration:

1. After ``ring_rst_n`` rises, let two ``ring_clk`` edges pass.
2. Shift the 256-bit image in on ``ring_sdi`` with ``ring_en`` high for 256
   cycles, bit 0 first. The status bits shifted in are ignored.
3. Raise ``ring_upd`` for one cycle with ``ring_en`` low. The shadow takes the
   configuration field, and the core holds it within 12 core cycles of that
   edge.
4. The new configuration applies from the next frame start. Of two updates
   before one frame start, the later wins.

To read the status, and the configuration as last written:

1. Raise ``ring_cap`` for one cycle. The configuration field is loaded from
   the shadow and a status capture starts.
2. Keep ``ring_en`` low for the cycles in which *Ixia-SFP interface*,
   Register ring, has the status field loaded.
3. Shift 256 cycles with ``ring_en`` high and read ``ring_sdo`` before each
   shift edge, bit 0 first. Without a following ``ring_upd`` the data shifted
   in changes nothing.

A read and a write combine: capture, then shift the new image in while the
old one comes out, then ``ring_upd``.

The six copies can share ``ring_clk``, ``ring_rst_n``, ``ring_en``,
``ring_cap`` and ``ring_upd`` and be chained ``ring_sdo`` to ``ring_sdi``.
The chain is then 256 bits per copy, and the image of the copy whose
``ring_sdo`` returns to the controller is shifted in first and comes out
first. A direct link between two copies holds by 0.69 ns at ff in the views
(1.07 ns from ``ring_clk`` to ``ring_sdo`` at the smallest load, 0.39 ns hold
at ``ring_sdi``), so
``ring_clk`` must reach neighbouring copies within that of each other.

Scan
----

Scan is full. Every flip-flop is on one of nine chains, and no chain crosses a
clock domain. The lengths below were read by the scan shift simulation of the
closed database of release 1.4 (rel-5), which shifts every chain end to
end.

=========  ============  ==============  ===============  =============
chain      clock         in              out              flip-flops
=========  ============  ==============  ===============  =============
0 to 6     ``clk``       ``scan_in[k]``  ``scan_out[k]``  1,271 each
7          ``clk``       ``scan_in[7]``  ``scan_out[7]``  1,272
8          ``ring_clk``  ``scan_in[8]``  ``scan_out[8]``  492
=========  ============  ==============  ===============  =============

For shift, ``scan_mode`` and ``scan_en`` are 1 and both clocks run at 50 ns
(20 MHz). ``scan_en`` shifts every chain and opens every clock gate.
``scan_mode`` bypasses both reset synchronizers with the port resets and
deselects the SRAMs. Shift takes 1,272 cycles for the longest chain. Only the
``func`` and ``shift`` modes are timed. A capture cycle with ``scan_mode`` at
1 and ``scan_en`` at 0 has no constraints of its own and has not been timed.

Power
-----

Power was measured by sign-off on the sustained workload of the testbench
(``test=workload``, 124 us) at tt, 1.80 V and 25 C, in ``func`` with ``clk``
at 12.5 ns and ``ring_clk`` at 100 ns. The activity comes from a simulation
without cell delays, so glitch power is left out. It is an estimate because of
the SRAMs.

================================================  ==========  ===========
item                                              one copy    six copies
================================================  ==========  ===========
total                                             96.9 mW     581.4 mW
supply current at 1.80 V                          53.8 mA     323 mA
SRAMs, the Liberty view's figure                  27.8 mW     166.9 mW
SRAMs, 3 mW per macro added by sign-off           27.0 mW     162.0 mW
clock network                                     18.4 mW     110.4 mW
registers                                         16.5 mW     99.1 mW
combinational logic                               7.2 mW      43.0 mW
leakage (within the rows above)                   0.09 mW     0.52 mW
================================================  ==========  ===========

Six copies are counted at the same full photon rate each.

The SRAM figure of 54.8 mW for nine is the sum of two parts. The Liberty view
charges 9.59 pJ on every edge of each of the two clock pins, selected or not,
which gives 3.09 mW per macro at 80 MHz whatever the traffic. To this
sign-off adds the specification's 3 mW per macro, so each SRAM counts 6.09 mW.

Static IR drop
--------------

The specification allows 3% of drop per rail. The block's own drop is given
below, from the met5 pins to the cells, with every pin shape held at its ideal
supply. It adds to the chip grid's drop at the block's met5 straps.

.. list-table::
   :header-rows: 1
   :widths: 30 16 14 14 26

   * - SRAM power
     - total power
     - ``VDD``
     - ``VSS``
     - run
   * - 6.088 to 6.096 mW each (54.8 mW for nine), Liberty view plus 3 mW
     - 96.9 mW
     - 0.481 mV, 0.027%
     - 0.576 mV, 0.032%
     - sign-off of rel-2
   * - 6.09 mW each
     - 96.9 mW
     - 0.481 mV, 0.027%
     - 0.576 mV, 0.032%
     - own grid analysis of rel-2, estimate
   * - 3 mW each (27 mW for nine)
     - 69.1 mW
     - 0.237 mV, 0.013%
     - 0.284 mV, 0.016%
     - own grid analysis of rel-2, estimate

The estimate (*Static IR drop at the SRAMs' workload power*, run again on
rel-2's closed database and sign-off power report) feeds the same supply
shapes with the same resistances as sign-off, and at 6.09 mW it gives
sign-off's figures to the microvolt. The worst drop is at the supply pins of
an SRAM in every case (banks 2 and 3 on ``VDD``, bank 7 on ``VSS``) and grows
in proportion to the SRAM power, by about 0.08 mV (``VDD``) and 0.095 mV
(``VSS``) per mW of each macro. No pin outside the SRAMs sees more than
0.198 mV. The SRAMs' own grid inside the macro is not modelled. Release 1.0's
grid, with its straps on the 40 um pitch, gave 0.579 and 0.596 mV at sign-off.

SRAM model
----------

The PDK gives only a typical (tt, 1.80 V, 25 C) Liberty view of
``sky130_sram_1kbyte_1rw1r_32x256_8``. These results rest on it and are
estimates:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - what
     - how the view is used
   * - timing at ss and ff
     - the typical tables with a 10% derate (0.90 early, 1.10 late), in
       sign-off and in the Liberty views of the block
   * - power and IR drop
     - 9.59 pJ per clock edge on each port whatever the access, plus the
       specification's 3 mW per macro
   * - input slew
     - the view limits the slew at the address and mask pins to 0.04 ns,
       which no cell of the library drives, and its tables end there with
       flat values. These pins are held to the 1.5 ns design limit instead.
       The worst is 1.147 ns at ss (bank 2, ``addr0[1]``), so the SRAM's
       setup at these pins is read from the flat end of its tables.

DRC and LVS treat the SRAMs as the kit's black boxes and do not look inside
them.

ECO revision
------------

The ECO revision adds both changes of the specification's ECO provisions on
the closed database. The physical side is given in *Ixia-SFP ECO revision*.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - change
   * - ports, pins, outline, supply straps
     - none
   * - status bit ``P+109`` (bit 237 at 8 slopes)
     - reads the sticky saturation flag, which reads 0 in the base. The flag
       is set when any bank saturates a bin, and cleared when the status
       snapshot is taken. A saturation in the snapshot's own cycle is kept
       for the next snapshot, and a core reset clears the flag.
   * - new registers
     - ``lane[k].bank/sat_event`` in each of the 8 banks,
       ``ring/saturation_flag`` and its snapshot bit ``ring/status_hold[29]``,
       10 scan flip-flops on ``clk``. Chain 0 grows by 6 to 1,271 flip-flops
       and chain 7 by 4 to 1,270 (scan shift simulation of rel-2)
   * - cross-slope selector
     - on equal window sums the slope nearest the previous choice wins, and
       on equal distance the lower index. The previous choice is the slope of
       the last frame that found a surface, 0 after a core reset.
   * - views
     - ``make handoff`` writes them from the ECO database to
       ``build/ixia_sfp/handoff_eco/``. Timing and power change, the pins,
       supply straps and outline of the abstract do not, and ``make
       check-abutment`` passes on it as on the base's.

A ring reset during a capture can leave a snapshot unread, and a flag that it
took is then lost. The engineering model ships without the saturation flag,
and the base revision keeps the lowest-index rule until the science team
approves the tie-break.

Flight stepping
---------------

The flight model takes ECO 2 alone as a metal-only stepping of the base's
masks (``ixia_sfp_flight``). Every cell of the base, fill and diodes
included, stays where it is, and the stepping joins the base's kept event
registers, spare cells and existing nets in metal. ECO 1 stays an
all-layer change in the ECO revision.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - change
   * - ports, pins, outline, supply straps, clock tree
     - none
   * - status bit ``P+109`` (bit 237 at 8 slopes)
     - the sticky saturation flag, as in the ECO revision
   * - registers
     - the flag is the ring group's spare ``spare_ring_flop_0`` and its
       snapshot bit ``spare_ring_enable_flop``, both already on a ``clk``
       leaf and in a scan chain; the event registers
       ``lane[k].bank/sat_event`` are in the base
   * - cells
     - none added, moved or resized; 58 spares take part, 37 of them
       repeaters (rel-5)
   * - proof
     - against the synthesis of the base RTL with ECO 2's patch alone
       (``signoff/ixia_sfp_flight.toml``, ``make flight-synth``)
   * - mask set
     - mcon, met1, met2, met3, met4, via, via2 and via3: eight masks.
       ``make flight-compare`` compares the two GDS files layer by layer in
       rel-5 and finds only these changed; li1 and every layer below it are
       the base's (runs/release_1_4.rst)
   * - views
     - ``make handoff-flight`` writes them to
       ``build/ixia_sfp/handoff_flight/``; the abstract's pins, straps and
       outline are the base's and ``make check-abutment-flight`` passes on it

The stepping keeps the wiring of every net it does not change: in rel-5 the
1,232 clock nets and 82,727 signal nets outside its 103 changed nets are the
same as the base's, item by item in DEF. Its new vias to li1 are set inside
their pins' li1, and a removed via of the base whose li1 overhung its pin
leaves that li1 square behind, so the li1 mask does not change (*Spare
cells* in the specification).

The flight stepping is not signed off: like the base, its sign-off ends
``SIGNOFF OPEN`` on mutants alone (runs/release_1_3.rst).
