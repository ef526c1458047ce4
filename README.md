# Ixia-SFP

Ixia-SFP is the surface-finding processor for one beam of a photon-counting
laser altimeter. Every photon time tag is sheared by eight candidate slopes and
counted into one 512-bin height histogram per slope, each held in a 256x32
SRAM. At every frame end the histograms are scanned with a sliding window, the
best slope and offset that clears its background threshold is chosen, and a
tracker moves the telemetry window toward it. Photons inside the window leave
on a 32-bit stream, and one 64-bit surface record leaves per frame.

The block is built flat in sky130hd for an 80 MHz core clock, with nine
`sky130_sram_1kbyte_1rw1r_32x256_8` macros, 80,221 synthesized cells, 379
spare cells and full scan. Release 1.4 is the run rel-5
(runs/release_1_4.rst). It mends the start of a ring status capture after a
capture that waited: a capture now starts at the first `ring_clk` edge after
the one before it ends, and takes the acknowledge from its window's 2nd edge
on, so a `ring_cap` 8 or more edges after a waited one is loaded within its 4
cycles, and no answer clears the saturation flag of ECO 2 without its
snapshot being loaded. The RTL change moves every stage, so rel-5 rebuilt the
base from a clean clone of commit 6e992ba (`make closure`). Its sign-off
then failed on the slew of one net that the closure round's last antenna
routes had lengthened, and a fix step after the round (585b7fe) sized up its
driver. The revisions' steps ran at commits whose base inputs are those of
585b7fe: `make signoff-base` at 585b7fe, and `make flight` and `make
signoff-flight` at 585b7fe with the flight's exceptions of 4ac5098. rel-5's
`make eco` on the fixed base (8e8e179) built both ECOs, but ECO 1's router
kept one short to `VDD` through every try, and the ECO revision on release
1.4's RTL is not signed off.

No revision is **signed off**. The base's sign-off ends `SIGNOFF OPEN` with
mutants alone open (25 of 30 against a bar of 26). Three attempts at better
tests (runs/mutants.rst) caught none of the five survivors, each of which no
input sequence at the ports can show; for mutant 1 `make window-gating`
proves it for the lane. Setup and hold in both modes at every corner, slew
and capacitance, equivalence, the RTL comparison, gate-level simulation,
crossings, routing, antenna, DRC, LVS, power, IR drop and the outline's die
area pass. The flight stepping (ECO 2 in metal only on the spares) is
rebuilt on the new base in one round of `make flight`, with no cell added or
moved and only mcon, met1 to met4 and via to via3 changed, and its sign-off
also ends `SIGNOFF OPEN` on mutants alone. The ECO revision (both ECOs as an
all-layer change) stands as release 1.3 built it, on the RTL before this
mend, and is open. The release bars fail release 1.4's base and flight
stepping on mutants alone (`make release-base` and `make release-flight` on
rel-5's databases), as they failed each revision of release 1.3.

![routed design](runs/6_final.png)

The picture shows the closed base of rel-5: the FIFO
and banks 0 to 3 in the north row, banks 4 to 7 in the south row, the cells
of the photon path in the central channel (clock buffers in yellow, spare
groups and repeater pairs in magenta), inputs and the ring on the west edge
and outputs on the east edge.

## Targets

Figures are from release 1.4, the base's sign-off in rel-5 (commit 585b7fe,
runs/release_1_4.rst and runs/signoff.csv); a row marked rel-2 or rel-4 is
release 1.1's or 1.3's figure, which later runs did not measure again.

| target | specification | measured | status |
|---|---|---|---|
| setup, func, ss 1.60 V 100 C, 5% OCV | 12.5 ns (80 MHz) | +0.367 ns | met |
| setup, shift, ss | 50 ns (20 MHz) | +6.580 ns | met |
| hold, every mode and corner | 0 | +0.120 ns | met |
| port budgets | 5.0 / 6.25 / 40 ns | from the mean clock arrival (4.20 ns at ss), port skew 0.26 ns | met |
| clock pins | 150 ps slew at tt | 111 ps worst | met |
| SRAM clock pins | on their banks' branches | inside or within 0.05 ns of its bank's register latencies at the tree stage (rel-2) | met |
| compare tree stages | 2 ns of setup slack at ss for ECO 1 | level 1 / level 2 / root: 2.83 / 4.62 / 4.79 ns (`make report-units` on rel-5's closed database) | met |
| throughput | frame end within 300 cycles | 293 stall cycles per frame (bench) | met |
| outline | about 3:2, 48% | core 2,719.06 x 1,792.48 um (1.52), 47.9% at the floorplan, 51% final | met |
| pins | inputs and ring west, outputs east | `check-floorplan` | met |
| layers | signals on met1 to met4 | no signal wire on met5 | met |
| static IR drop | 3% per rail, 3 mW per SRAM | 0.032% (fed over every met5 pin, 6.09 mW per SRAM) | met |
| abutment | six copies in one column, north and south edges abutting | all R0 on the chip's 39.44 um met5 grid, `make check-abutment` passes for the base and the flight stepping (rel-5) and the ECO revision (rel-4) | met |
| power | | 97.9 mW on the sustained workload (estimate) | |
| outline goal | die at most 4,970,000 um2 | 4,969,748 um2 | met |
| routing, DRC, LVS, antenna | clean | 0 router and 0 DRC violations, LVS and antenna pass | met |
| slew, capacitance, fanout | Liberty and SDC limits | no pin over, both modes, every corner | met |
| coverage | 90% of lines and branches | 99.7% and 99.2% | met |
| mutants | 26 of 30 | 25 of 30 after three attempts; no port can show the five survivors | open |
| cells | planned 80,145 synthesized at the frozen RTL (about 38,000 area-mapped) | 80,221 synthesized with the ring's two mends, 40,859 area-mapped at the freeze (runs/sizing.rst); 379 spare cells apart | met |
| spare cells | about 350, under 0.5% of the area, counted apart | 379 cells, 3,655 um2 of 706,272 um2 (0.52%): the `buf_8` repeater pairs that the antenna rule asks for put the area over (0.44% with `buf_4`) | area missed |
| clock structure | tree builder's tree from the west pin, SRAM clock pins on their banks' leaves | as specified | met |

SRAM timing and power rest on its typical Liberty view, derated by 10% for
timing, and are estimates. Sign-off adds the specification's 3 mW per SRAM to
the 3.09 mW that the view gives each macro on the workload, so 27 mW of the
97.9 mW and of the IR drop's load is that allowance (runs/ir_sram.rst).

## Flight stepping

ECO 2 alone as a metal-only stepping of the base (`ixia_sfp_flight`, `make
flight`, doc/integration.rst *Flight stepping*). Figures are from release
1.4, the run rel-5 (`make flight` and its sign-off at 585b7fe with the
exceptions of 4ac5098, runs/release_1_4.rst).

| target | specification | measured | status |
|---|---|---|---|
| proof | against the base RTL with ECO 2's patch alone | sign-off's equiv: 10,629 registers, 100 outputs and 513 macro inputs proved against the synthesis of the flight RTL | met |
| frozen | base layers, placement, clock tree, ports, pins, pin order, outline kept | sign-off's frozen: 16 of 16, 0 changes outside the 50 exceptions | met |
| cells | none added or moved | 0 added, 0 moved; 58 spares used, 37 of them repeaters | met |
| unchanged wiring | every net outside the patch held, clock nets first | 1,232 clock and 82,727 signal nets the same as the base's; 103 nets changed, 54 of them new | met |
| mask set | at most mcon, met1 to met4 and via to via3 | mcon, met1 to met4, via to via3; li1 and every other layer the base's (`make flight-compare`) | met |
| timing | the base's limits | setup +0.367 ns at ss, hold +0.120 ns (every corner and mode); flag +7.064 ns at ss from bank 3's event, hold +0.470 ns; loop +4.991 ns (base +5.015) | met |
| antenna, DRC, LVS, parasitics | clean | 0 antenna nets, 0 DRC markers, LVS clean; every net extracted whole | met |
| scan | every chain shifts, the flag's spare flop in its chain | the scan simulation shifts all nine chains (10,661 flip-flops) | met |
| abutment | as the base | `make check-abutment-flight` passes | met |
| sign-off | SIGNOFF PASS | `SIGNOFF OPEN`: 29 passed, mutants 25 of 30 (the base's five survivors); the release bars fail it on mutants alone (rel-5) | open |

## RTL freeze

The RTL is frozen as of commit 2b03131. From then on an RTL change needs a
reason from a report, a review finding or a failing test, written in its
commit. The outline fixed with it, from the measured cell area (619,831 um2
with scan twins) and macro area (1,716,413 um2) at 48%:

| | width | height | area |
|---|---|---|---|
| core | 2,719.06 um | 1,792.48 um | 4.874 mm2 |
| die | 2,739.30 um | 1,814.24 um | 4.970 mm2 |

## ECO revision

Both ECOs of the specification's ECO provisions, the cross-slope tie-break
(ECO 1) and the sticky saturation flag (ECO 2), are built by `make eco` on
the base's closed database, with their RTL and bench patches in `eco/`
(doc/eco.rst, runs/eco.rst). On release 1.4's base, rel-5's `make eco`
(8e8e179) built both ECOs, but ECO 1's router kept one met1 short of a base
net to `VDD` through every try, and the new revision was not signed off
(runs/release_1_4.rst). The figures below are still release 1.3's, the
run rel-4 (commit fb5f745 for `make eco` and its sign-off, on the base of
6d80e79, runs/release_1_3.rst), on the RTL before the ring's second mend.

| target | specification | measured | status |
|---|---|---|---|
| ECO 1 proved against its patched RTL | equivalence | database after ECO 1 against the synthesis of the RTL with patch 1: pass | met |
| ECO 2 proved against both patches | equivalence | final database against the synthesis of the RTL with both patches: 10,628 registers, 100 outputs and 513 macro inputs proved | met |
| cells added or moved | at most 300 | 239 (sign-off's `eco_cells`: 206 patch cells and 33 repeaters; the 4 antenna diodes are not counted) | met |
| clock tree, ports, pins, pin order, outline | frozen | sign-off's comparison with the base: 0 changes | met |
| compare tree stages at ss | base 3.02 / 5.03 / 4.46 ns (level 1 / level 2 / root) | +1.41 / +3.23 / +3.97 ns (`make report-units` on the ECO database) | met |
| new flip-flops | on existing leaves and chains | 2 (the flag and its snapshot bit) on their neighbours' leaves, chain 0 at 1,273; the scan shift simulation passes all nine chains (10,662 flip-flops) | met |
| patched bench | every run passes | 12 runs pass on both patched RTLs (`make eco-bench`) | met |
| setup, hold | as the base | +0.421 ns at ss, +0.093 ns at ff | met |
| abutment | as the base | `make check-abutment-eco` passes on the ECO revision's abstract | met |
| sign-off | SIGNOFF PASS | `SIGNOFF OPEN`: 29 checks pass; mutants 25 of 30, the base's five survivors (listed in `signoff/pending`) | open |
| release bars | SIGNOFF PASS | release 1.3's base and ECO revision: fail on mutants alone; not run for release 1.4 | open |

## Status

Closed:
- specification, interface and review table (`doc/`)
- reference model, generated cases and the self-checking bench: 12 runs pass
  in about 20 s, coverage 99.7% of lines and 99.2% of branches, in CI
- four-state check of the control outputs after reset (`make xprop`), and
  on the RTL with both ECO patches (`make eco-xprop`, part of
  `make signoff-eco`), whose readout of the ring shows the new status bit
- constraints for `func` and `shift`
- flow to GDS with its floorplan, pin, grid and scan checks, the SRAM clock
  pins hung on their banks' leaves, and a scripted closure round on the routed
  database (`make closure`) that repairs slew and capacitance, buffers the far
  SRAM write pins and clears antennas, followed by a fix step that sizes up
  the driver of any net that the round's last routes leave with a slew over
  1.35 ns on the extracted parasitics (`flow/closure_fix.tcl`)
- the ring's status capture bounded to its window whatever the core's reset
  does, with the bench's captures around core resets (part of the
  `reset_core` run), which fail on the RTL before that mend
- every status field loaded within the interface's bound in chains of
  captures: a capture starts at the first edge after the one before it ends,
  with the bench's chains at edges 0, 1 and 9, 0, 1 and 10, and 0, 2 and 10
  (part of the `cases` run: a record loaded just before the last `ring_cap`
  must show; in the ECO 2 and flight benches a saturation just after it must
  show in that capture or the next), which fail on the RTL before the mend
- the base and the flight stepping of release 1.4 built and judged from one
  clean clone (rel-5 in runs/release_1_4.rst); the base, the ECO revision and
  the flight stepping of release 1.3 likewise (rel-4 in runs/release_1_3.rst), with the scan shift
  simulation through all nine chains of each closed database, the abutment
  check of each abstract, `make window-gating` and the release bars; the base
  and the flight stepping of release 1.2 likewise (rel-3 in
  runs/release_1_2.rst); both revisions of release 1.1
  from one clean checkout by `make signoff` (rel-2 in runs/release_1_1.rst,
  rel-1 in runs/release.rst; earlier base runs in runs/signoff_clean.rst)
- supply grid on the chip's met5 grid of 39.44 um, whose 46 periods fill the
  die height: six copies abut in one column, all R0, with the grid in phase
  (`make check-abutment`, doc/integration.rst, findings 35 and 36 of
  doc/design_review.rst)
- hand-off views: `make handoff` writes GDS, LEF (R0 only), Liberty at ss,
  tt and ff (a session each), netlist, SPEF and the resolved SDC of both
  modes (all three revisions in rel-4; the base and the flight stepping
  again in rel-5, through their abutment checks)
- RTL freeze with the outline
- the ECO design (doc/eco.rst), reviewed once with 16 findings taken into it
  (doc/design_review.rst, findings 19 to 34)
- ECO patches of RTL and bench (`eco/`), the reference model's two options
  and the generated ECO cases (tests/cases/eco/), the patched bench passing on
  both patched RTLs (`make eco-bench`)
- the ECO round (`make eco`) with each ECO proved against its patched RTL and
  the ECO revision passing every sign-off check but mutants (runs/eco.rst;
  last in rel-4, on release 1.3's RTL)
- integration notes for the chip team (doc/integration.rst) with one own
  static IR estimate at the SRAMs' workload power (runs/ir_sram.rst)
- spare cells in the base (doc/specification.rst, *Spare cells*): eleven
  groups and 38 repeater pairs made after global placement by
  `flow/spares.tcl`, checked by `check-placed`, on the scan chains and clock
  leaves, and each bank's `sat_event` kept; the base with them signed off as
  release 1.1 was (spares-1, and rel-3, rel-4 and rel-5 with `buf_8` pairs)
- the flight stepping (`make flight`): ECO 2 mapped onto the spares with no
  cell added or moved, routed in a scratch session with every other net held
  and spliced into the base, its new pin vias kept inside their pins' li1 and
  clear of held wires (`flow/flight_vias.py`), a cell whose pin takes no via
  routed again with its pins clipped clear of held wires, and a spare that
  still fails passed over, in further rounds, and compared net by net and mask by mask
  with the base (`make flight-compare`: mcon, met1 to met4 and via to via3
  change, li1 and every other layer do not); the flight RTL and bench
  patches pass the bench and the four-state check (`make flight-bench`,
  `make flight-xprop`); sign-off passes every check but mutants (rel-4 and
  rel-5)
- the routing, antenna and fill steps of the closure and ECO rounds are one
  file, `flow/route_tail.tcl`

Open:
- the ECO revision on release 1.4's RTL: rel-5's `make eco` at 8e8e179
  placed and routed ECO 1's 186 patch cells and ECO 2's 16, but ECO 1's
  router kept one met1 short between `select/_06178_` and `VDD` (at 1716.0,
  753.2 um) through its three clearing tries; ECO 2's router reported none,
  and checks only what it routes. `make signoff-eco` was not run on it, so
  the ECO revision's figures above are release 1.3's, on the RTL before the
  ring's second mend
- release bars for release 1.4: the base and the flight stepping fail on
  mutants alone (rel-5); the ECO revision's not run
- mutants: 25 of 30 caught against a bar of 26 after three attempts at
  better tests, listed in `signoff/pending` with what limits it, in every
  revision. Sign-off's proof of mutant 1 cuts out the clock gates and so
  compares the gate's own test pin, which differs from reset; `make
  window-gating` proves that no output of the lane shows it (runs/mutants.rst)
- `make signoff` from a clean checkout: at 5014ed0 it ran as one command in
  rel-4's clone (8,559 s on 10 threads), where every stage kept its stamp, so
  it ran the three sign-offs and the project's checks but rebuilt nothing;
  rel-4 and rel-5 built the databases target by target
- the capture window of a capture that waited behind a sooner one has no
  spare edge: the core's answer is seen at its last edge (the bench reads
  the load at edge 7 after the first `ring_cap`), so any added latency in
  the answer would turn such captures into zeros; a normal capture has one
  edge to spare
- a capture whose request rises one edge after the one before it ended
  relies on the core seeing the request low within that one `ring_clk`
  cycle and dropping its acknowledge, which holds at the rated clocks (the
  core needs about 4 of its 8 cycles) and is not checked for slower core
  clocks; the acknowledge of the capture before can still be seen at the new
  window's 1st edge, which the load skips
- with `ring_en` high at a window's last edge (outside the interface's rule)
  the capture ends with no load, and the status field keeps what was shifted
  in; with ECO 2 the core's answer has then cleared the saturation flag for
  a snapshot that is not read, as a ring reset during a capture does
- the closure fix step's own closing report, in a session that loads both
  corners and extracts once, read setup +2.386 and hold +0.003 ns on rel-5's
  base, far from the flow's final report (+0.482 / +0.116 ns) and sign-off;
  the figures of the documents are sign-off's, and the step's report was not
  looked into
- spare cell area: 0.52% of the cell area against the plan's 0.5%, since the
  repeater pairs are `buf_8` for the antenna rule
- the router takes a pin's access points from one cell of each master and
  orientation, so the flight stepping's first round can set a via under a
  held wire (in rel-4 at one `buf_8` output; rel-5's first round routed
  clean); the next round mends it by clipping that cell's pins, which costs
  a round of about 7 minutes

## Use

The project needs the installed `signoff` command (the sign-off tool),
OpenROAD-flow-scripts at `$FLOW_HOME`, the sky130 PDK at `$PDK_ROOT`, Yosys
with `read_slang`, OpenROAD, Verilator, Icarus Verilog, Python 3 and GNU
patch, and for `make signoff` also SymbiYosys with z3.

Test command (what CI runs):

    make test

It runs the bench with coverage and mutants through `signoff run --only`, the
four-state check, the patched bench and the four-state check on the RTL with
both ECO patches and on the flight RTL, the flow through placement with its
checks (the spare cells among them), and `signoff run --early` on the placed
database.

Other targets: `make synth`, `floorplan`, `place`, `cts`, `route`, `final`
(GDS), `closure` (the repair round on the routed database), `report-place`,
`report-units`, `scan-sim`, `picture STAGE=...`, `check-abutment` (six
copies of each revision's abstract in one column on the chip's met5 grid),
`window-gating` (the proof for mutant 1), `make signoff-base`, which builds
the base to GDS and runs its full sign-off and the project's own checks, and
`make signoff`, which does that, `make signoff-eco` and `make
signoff-flight` (below). Build results go to `build/`; a stage runs again
only when the content of its inputs changes, so the three revisions can be
made by separate makes side by side once `make closure` has run. In rel-5
the base took 2 hours 28 minutes from an empty folder to the closure round's
database on 12 threads (65 minutes of it in the routing stage and 51 in the
closure round) and the fix step 14 minutes, its checks and sign-off 45
minutes on 4 threads, `make flight` 15 minutes on 4 threads and its
sign-off 47 minutes; in rel-4 `make eco` took 63 minutes on 12 threads and
its sign-off 36 minutes.

The ECO revision is built beside the base:

| target | what it does |
|---|---|
| `make eco-rtl` | applies the patches in `eco/` to copies of `rtl/` and `tb/` under `build/eco/` (ECO 1 alone in `rtl1`, both in `rtl`) |
| `make eco-bench` | runs the patched bench on both patched RTLs |
| `make eco-synth` | synthesizes both patched RTLs with the flow's script |
| `make eco` | `eco1` and `eco2`: each ECO derived, placed, repaired and routed on the database before it (`flow/eco_derive.py`, `flow/eco_round.tcl`) |
| `make eco-xprop` | the four-state check on the RTL with both patches |
| `make signoff-eco` | ECO 1's proof, the ECO revision's sign-off (`signoff/ixia_sfp_eco.toml`) and its scan shift simulation |
| `make release` | after `make signoff`, every check of each revision again under the release bars (`signoff run --release`), in which an open item fails; `release-base`, `release-eco` and `release-flight` run one revision each |
| `make handoff` | the views of each revision, `handoff/`, `handoff_eco/` and `handoff_flight/`: GDS, LEF, Liberty at ss, tt and ff (a session each, without port drivers), netlist, SPEF and the resolved SDC of both modes |
| `make flight-rtl` | applies ECO 2's flight patches (`eco/flight_*.patch`) to copies of `rtl/` and `tb/` in `build/eco/rtl2` and `tb2` |
| `make flight-bench` | runs the flight bench through `signoff/ixia_sfp_flight.toml` (design and bench checks) |
| `make flight-xprop` | the four-state check on the flight RTL |
| `make flight-synth` | synthesizes the flight RTL, the reference of the flight revision's proof |
| `make flight` | the flight stepping on the base's closed database: patch derived onto the spares (`flow/flight_derive.py`), applied with no cell added (`flow/flight_patch.tcl`), changed nets routed with every other net held (`flow/flight_route.py`), pin vias kept in their pins' li1 and clear of held wires (`flow/flight_vias.py`); a cell whose pin takes no via is routed again with its pins clipped, and a spare that still fails is passed over, in up to five rounds |
| `make flight-compare` | the frozen exceptions against the changed nets (`flow/flight_except.py`), every unchanged net's wiring against the base's (`flow/compare_layout.py --held`) and the masks layer by layer (`flow/compare_gds.py`, which fails on a layer outside mcon, met1 to met4 and via to via3) |
| `make signoff-flight` | the flight revision's sign-off with `flight-compare`, its abutment check and scan simulation; `handoff-flight`, `check-abutment-flight`, `release-flight` and `report-flight` as for the other revisions |

## Releases

| release | commit | run | what changed |
|---|---|---|---|
| 1.4 | 585b7fe (flight exceptions of 4ac5098) | rel-5 (runs/release_1_4.rst) | a ring capture starts one edge after the one before it ends; the closure fix step; base and flight stepping rebuilt, the ECO revision not |
| 1.3 | d94485b (base inputs as 6d80e79) | rel-4 (runs/release_1_3.rst) | the ring's status capture bounded to its window around core resets; all three revisions rebuilt |
| 1.2 | 35d9078 (base inputs as 1ad5d60) | rel-3 (runs/release_1_2.rst) | 379 spare cells and the kept event registers in the base; the flight stepping `ixia_sfp_flight`; the ECO revision not rebuilt |
| 1.1 | 1fe4b05 | rel-2 (runs/release_1_1.rst) | met5 straps on the 39.44 um chip grid, abstract R0 only, abutment check |
| 1.0 | 1547d90 | rel-1 (runs/release.rst) | first release of both revisions |

A release is rebuilt from a clean clone of its commit, with `build/` empty.
Releases 1.1 and 1.0: `make signoff`, then `make release` and `make
handoff`; their commits have those targets for their two revisions. Release
1.2 as rel-3 ran it: `make closure`, then `make signoff-base`, `make flight`
and `make signoff-flight`, then `make release-base release-flight` and `make
handoff-base handoff-flight`; `make signoff`, `make release` and `make
handoff` at that commit also build the ECO revision, whose routing did not
converge in rel-3. Release 1.4 as rel-5 ran it: `make closure` (at 6e992ba
and, for the fix step, 585b7fe), then `make signoff-base` beside `make
flight` and `make signoff-flight`; its `make eco` did not finish. Release 1.3 as rel-4 ran it: `make closure`, then `make signoff-base
release-base` beside `make eco signoff-eco`, then `make release-eco`, `make
flight`, and `make signoff-flight` beside `make release-flight`; the
sign-offs' abutment checks write the views of each revision (`make
handoff-base`, `handoff-eco`, `handoff-flight`).

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `ixia_sfp` |
| `tb/`, `tests/` | bench, SRAM model, generated cases, four-state and scan checks |
| `model/` | Python reference model and the case generator |
| `constraints/` | SDC by mode |
| `flow/` | flow configuration and hooks |
| `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | specification, interface, review table |
| `runs/` | run table and records |
