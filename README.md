# Ixia-SFP

Ixia-SFP is the surface-finding processor for one beam of a photon-counting
laser altimeter. Every photon time tag is sheared by eight candidate slopes and
counted into one 512-bin height histogram per slope, each held in a 256x32
SRAM. At every frame end the histograms are scanned with a sliding window, the
best slope and offset that clears its background threshold is chosen, and a
tracker moves the telemetry window toward it. Photons inside the window leave
on a 32-bit stream, and one 64-bit surface record leaves per frame.

The block is built flat in sky130hd for an 80 MHz core clock, with nine
`sky130_sram_1kbyte_1rw1r_32x256_8` macros, 80,145 synthesized cells and full
scan. Release 1.1 is the run rel-2 (runs/release_1_1.rst): `make signoff`,
`make release` and `make handoff` rebuilt and judged both revisions from a
clean checkout at commit 1fe4b05. It puts the met5 supply straps on a
39.44 um grid that six copies abutting in one column share, which
`make check-abutment` checks on each revision's abstract. The base revision
is **not signed off**. Its sign-off ends `SIGNOFF OPEN` with 28 checks passed
and one open, mutants (25 of 30 against a bar of 26), and the release bars
fail it on that check alone. Three attempts at better tests
(runs/mutants.rst) caught none of the five survivors, each of which no input
sequence at the ports can show; for mutant 1 `make window-gating` proves
it for the lane.
Setup and hold in both modes at every corner, slew and capacitance,
equivalence, the RTL comparison, gate-level simulation, crossings, routing,
antenna, DRC, LVS, power, IR drop and the outline's die area pass.

Release 1.2 is in progress (runs/spares.rst). The base now carries 379
spare cells in eleven groups and 38 repeater pairs, and keeps each bank's
saturation event register, so that ECO 2 can be made in metal only as a
third revision, the flight stepping `ixia_sfp_flight`. The run spares-1 built
that base through sign-off at commit 2af5858 (`SIGNOFF OPEN`, 28 passed,
mutants open as in release 1.1) and routed the flight stepping on it with
every other net held: no cell added or moved, every unchanged net's wiring
the base's, but four event nets break the antenna rule and li1 changed by
30 slivers of 5 nm. The repeater pairs are `buf_8` from commit 057d904 for
that reason. On that base (run spares-2) the flight round breaks no antenna
rule, but leaves two met1 spacing violations against held wires, so it has
no GDS or sign-off yet. The release run of all three revisions is still to
come.

The ECO revision adds the cross-slope tie-break and the sticky saturation
flag on the closed database (254 cells added), rebuilt by the same run on
release 1.1's base. Each ECO is proved against its patched RTL, and the
revision passes every sign-off check but mutants, the same five survivors, so
it is **not signed off** either and the release bars fail it on mutants
alone.

![routed design](runs/6_final.png)

The picture shows the closed base of spares-1 (runs/spares.rst): the FIFO
and banks 0 to 3 in the north row, banks 4 to 7 in the south row, the cells
of the photon path in the central channel (clock buffers in yellow, spare
groups and repeater pairs in magenta), inputs and the ring on the west edge
and outputs on the east edge.

## Targets

Figures are from release 1.1, the sign-off run of rel-2 (commit 1fe4b05,
runs/release_1_1.rst and runs/signoff.csv).

| target | specification | measured | status |
|---|---|---|---|
| setup, func, ss 1.60 V 100 C, 5% OCV | 12.5 ns (80 MHz) | +0.487 ns | met |
| setup, shift, ss | 50 ns (20 MHz) | +6.563 ns | met |
| hold, every mode and corner | 0 | +0.103 ns | met |
| port budgets | 5.0 / 6.25 / 40 ns | from the mean clock arrival, port skew 0.23 ns | met |
| clock pins | 150 ps slew at tt | 114 ps worst, skew 0.64 ns, latency 4.22 ns | met |
| SRAM clock pins | on their banks' branches | inside or within 0.05 ns of its bank's register latencies at the tree stage | met |
| compare tree stages | 2 ns of setup slack at ss for ECO 1 | 3.15 / 4.55 / 5.22 ns | met |
| throughput | frame end within 300 cycles | 293 stall cycles per frame (bench) | met |
| outline | about 3:2, 48% | core 2,719.06 x 1,792.48 um (1.52), 47.9% at the floorplan, 50.7% final | met |
| pins | inputs and ring west, outputs east | `check-floorplan` | met |
| layers | signals on met1 to met4 | no signal wire on met5 | met |
| static IR drop | 3% per rail, 3 mW per SRAM | 0.032% (fed over every met5 pin, 6.09 mW per SRAM) | met |
| abutment | six copies in one column, north and south edges abutting | all R0 on the chip's 39.44 um met5 grid, `make check-abutment` passes for both revisions | met |
| power | | 96.9 mW on the sustained workload (estimate) | |
| outline goal | die at most 4,970,000 um2 | 4,969,748 um2 | met |
| routing, DRC, LVS, antenna | clean | 0 router and 0 DRC violations, LVS and antenna pass | met |
| slew, capacitance, fanout | Liberty and SDC limits | no pin over, both modes, every corner | met |
| coverage | 90% of lines and branches | 99.7% and 99.2% | met |
| mutants | 26 of 30 | 25 of 30 after three attempts; no port can show the five survivors | open |
| cells | planned 80,145 synthesized at the frozen RTL (about 38,000 area-mapped) | 80,145 synthesized, 40,859 area-mapped (runs/sizing.rst) | met |
| clock structure | tree builder's tree from the west pin, SRAM clock pins on their banks' leaves | as specified, latency 4.22 ns, skew 0.64 ns | met |

SRAM timing and power rest on its typical Liberty view, derated by 10% for
timing, and are estimates. Sign-off adds the specification's 3 mW per SRAM to
the 3.09 mW that the view gives each macro on the workload, so 27 mW of the
96.9 mW and of the IR drop's load is that allowance (runs/ir_sram.rst).

## Release 1.2 in progress

Figures of the run spares-1 (runs/spares.rst): the base at commit 2af5858,
its sign-off at 95e9580, the flight round at 5e4807b, with `buf_4` repeater
pairs. Spare cells are counted apart.

| target | specification | measured | status |
|---|---|---|---|
| spare cells | about 350, under 0.5%, area apart | 379 cells, 3,084 um2 of 706,349 um2 (0.44%) | met |
| base sign-off | every check but mutants as in release 1.1 | `SIGNOFF OPEN`, 28 passed, mutants 25 of 30 | open (mutants) |
| base setup, hold | as release 1.1 | +0.561 ns at ss, +0.065 ns at ff | met |
| kept event registers | timed in the base | `sat_event` D +6.055 ns, loop +5.008 ns at ss | met |
| scan with spares | every chain shifts | 8 chains of 1,271 and one of 489, scan simulation passes | met |
| abutment | `make check-abutment` | base abstract passes | met |
| flight: proof | against the base RTL with ECO 2's patch alone | sign-off's equiv: 10,625 registers and 100 outputs proved | met |
| flight: frozen | base layers, placement, clock tree, ports, pins, outline kept; only mcon to met4 changed | sign-off's frozen passes (16 of 16), 96 nets rerouted | met |
| flight: cells | none added or moved | 0 added, 0 moved, 52 spares used | met |
| flight: timing | base's limits | setup +0.560 ns, hold +0.066 ns; flag +6.476 ns at ss, loop +4.992 ns (base +5.008) | met |
| flight: unchanged wiring | every unchanged net held, clock nets first | 1,228 clock and 82,818 signal nets the same as the base's | met |
| flight: masks | mcon, met1 to met4, via to via3 | li1 too (30 slivers of 5 nm at new vias) | missed |
| flight: antenna | clean | 4 event nets over the rule (`SIGNOFF FAIL` on antenna; mutants and the missing record row also failed) | missed |
| ECO revision on the new base | `make eco` | not run to the end (stopped for the repeater change) | open |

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
(doc/eco.rst, runs/eco.rst). Figures are from release 1.1, the run rel-2
(commit 1fe4b05, runs/release_1_1.rst), which rebuilt the base and both ECOs
from a clean checkout.

| target | specification | measured | status |
|---|---|---|---|
| ECO 1 proved against its patched RTL | equivalence | database after ECO 1 against the synthesis of the RTL with patch 1: pass | met |
| ECO 2 proved against both patches | equivalence | final database against the synthesis of the RTL with both patches: pass | met |
| cells added or moved | at most 300 | 254 (sign-off's `eco_cells`: 221 patch cells and 33 repeaters; the 13 antenna diodes are not counted) | met |
| clock tree, ports, pins, pin order, outline | frozen | sign-off's comparison with the base: pass | met |
| compare tree stages at ss | base 3.15 / 4.55 / 5.22 ns | +2.230 / +3.078 / +4.561 ns | met |
| new flip-flops | on existing leaves and chains | 10 on their neighbours' leaves, chains 0 and 7 at 1,271 and 1,270; scan shift passes | met |
| patched bench | every run passes | 12 runs pass on both patched RTLs | met |
| setup, hold | as the base | +0.488 ns at ss, +0.104 ns at ff | met |
| abutment | as the base | `make check-abutment` passes on the ECO revision's abstract | met |
| sign-off | SIGNOFF PASS | 29 checks pass; mutants 25 of 30, the base's five survivors (listed in `signoff/pending`) | open |
| release bars | SIGNOFF PASS | both revisions fail on mutants alone | open |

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
  SRAM write pins and clears antennas
- `make signoff` of both revisions from one clean checkout, with the scan
  shift simulation through all nine chains of each closed database and the
  abutment check of each abstract, and `make release`, which runs the release
  bars (rel-2 in runs/release_1_1.rst, rel-1 in runs/release.rst; earlier
  base runs in runs/signoff_clean.rst)
- supply grid on the chip's met5 grid of 39.44 um, whose 46 periods fill the
  die height: six copies abut in one column, all R0, with the grid in phase
  (`make check-abutment`, doc/integration.rst, findings 35 and 36 of
  doc/design_review.rst)
- hand-off views of both revisions: `make handoff` writes GDS, LEF (R0 only),
  Liberty at ss, tt and ff (a session each), netlist, SPEF and the resolved
  SDC of both modes (written in rel-2)
- RTL freeze with the outline
- the ECO design (doc/eco.rst), reviewed once with 16 findings taken into it
  (doc/design_review.rst, findings 19 to 34)
- ECO patches of RTL and bench (`eco/`), the reference model's two options
  and the generated ECO cases (tests/cases/eco/), the patched bench passing on
  both patched RTLs (`make eco-bench`)
- the ECO round (`make eco`) with each ECO proved against its patched RTL and
  the ECO revision passing every sign-off check but mutants (runs/eco.rst)
- integration notes for the chip team (doc/integration.rst) with one own
  static IR estimate at the SRAMs' workload power (runs/ir_sram.rst)
- spare cells in the base (doc/specification.rst, *Spare cells*): eleven
  groups and 38 repeater pairs made after global placement by
  `flow/spares.tcl`, checked by `check-placed`, on the scan chains and clock
  leaves, and each bank's `sat_event` kept; the base with them signed off as
  release 1.1 was (spares-1)
- the flight round (`make flight`): ECO 2 mapped onto the spares with no
  cell added or moved, routed in a scratch session with every other net held
  and spliced into the base, and compared net by net and mask by mask with
  the base (`make flight-compare`); the flight RTL and bench patches pass the
  bench and the four-state check (`make flight-bench`, `make flight-xprop`)
- the routing, antenna and fill steps of the closure and ECO rounds are one
  file, `flow/route_tail.tcl`

Open:
- mutants: 25 of 30 caught against a bar of 26 after three attempts at
  better tests, listed in `signoff/pending` with what limits it, in both
  revisions. Sign-off's proof of mutant 1 cuts out the clock gates and so
  compares the gate's own test pin, which differs from reset; `make
  window-gating` proves that no output of the lane shows it (runs/mutants.rst)
- the ECO revision is not signed off on the same mutants; every other check
  passes (runs/release_1_1.rst). Release 1.1 (rel-2) is made from one clean
  checkout with both revisions open on mutants, so `signoff run --release`
  fails both on that check
- `make window-gating` joined `make signoff-base` after rel-2's commit, so
  rel-2's `make signoff` did not run it; it was run on its own and passes
- the flight stepping (runs/spares.rst): in spares-1 four event nets break
  the antenna rule, which no diode may mend in a metal-only change, and the
  new vias' li1 enclosures changed li1 by 30 slivers of 5 nm, so its mask
  set holds li1 and `make flight-compare` fails. The repeater pairs are
  `buf_8` since commit 057d904 for the first; on that base (spares-2) no
  changed net breaks the antenna rule, but two event stretches end in met1
  spacing violations against held neighbours at `buf_8` inputs, so `make
  flight` fails there. Both that and li1 need the new vias at the base's
  tie-wiring access points or pairs clear of neighbouring wires
- release 1.2: the ECO revision rebuilt on the base with spares, `make
  release` and `make handoff` of all three revisions, and one `make signoff`
  of all three from a clean checkout have not run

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
`make signoff`, which does that and `make signoff-eco` (below). Build results
go to `build/`; a stage runs again only when the content of its inputs
changes. From a clean checkout on 8 threads (rel-2), `make signoff` took
4 hours 4 minutes: 79 minutes to GDS, 47 for the closure round, 41 and 18
for the two ECO rounds and the rest for the checks and both sign-off runs.

The ECO revision is built beside the base:

| target | what it does |
|---|---|
| `make eco-rtl` | applies the patches in `eco/` to copies of `rtl/` and `tb/` under `build/eco/` (ECO 1 alone in `rtl1`, both in `rtl`) |
| `make eco-bench` | runs the patched bench on both patched RTLs |
| `make eco-synth` | synthesizes both patched RTLs with the flow's script |
| `make eco` | `eco1` and `eco2`: each ECO derived, placed, repaired and routed on the database before it (`flow/eco_derive.py`, `flow/eco_round.tcl`) |
| `make eco-xprop` | the four-state check on the RTL with both patches |
| `make signoff-eco` | ECO 1's proof, the ECO revision's sign-off (`signoff/ixia_sfp_eco.toml`) and its scan shift simulation |
| `make release` | after `make signoff`, every check of each revision again under the release bars (`signoff run --release`), in which an open item fails; `release-base` and `release-eco` run one revision each |
| `make handoff` | the views of both revisions, `handoff/` and `handoff_eco/`: GDS, LEF, Liberty at ss, tt and ff (a session each, without port drivers), netlist, SPEF and the resolved SDC of both modes |
| `make flight-rtl` | applies ECO 2's flight patches (`eco/flight_*.patch`) to copies of `rtl/` and `tb/` in `build/eco/rtl2` and `tb2` |
| `make flight-bench` | runs the flight bench through `signoff/ixia_sfp_flight.toml` (design and bench checks) |
| `make flight-xprop` | the four-state check on the flight RTL |
| `make flight-synth` | synthesizes the flight RTL, the reference of the flight revision's proof |
| `make flight` | the flight stepping on the base's closed database: patch derived onto the spares (`flow/flight_derive.py`), applied with no cell added (`flow/flight_patch.tcl`), changed nets routed with every other net held (`flow/flight_route.py`) |
| `make flight-compare` | the frozen exceptions against the changed nets (`flow/flight_except.py`), every unchanged net's wiring against the base's (`flow/compare_layout.py --held`) and the masks layer by layer (`flow/compare_gds.py`, which fails on a layer outside mcon, met1 to met4 and via to via3) |
| `make signoff-flight` | the flight revision's sign-off with `flight-compare`, its abutment check and scan simulation; `handoff-flight`, `check-abutment-flight`, `release-flight` and `report-flight` as for the other revisions |

## Releases

| release | commit | run | what changed |
|---|---|---|---|
| 1.1 | 1fe4b05 | rel-2 (runs/release_1_1.rst) | met5 straps on the 39.44 um chip grid, abstract R0 only, abutment check |
| 1.0 | 1547d90 | rel-1 (runs/release.rst) | first release of both revisions |

A release is rebuilt from a clean clone of its commit, with `build/` empty,
by `make signoff`, then `make release` and `make handoff`. Release 1.0's
commit has the same targets.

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
