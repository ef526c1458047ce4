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
scan. It is **not signed off**: the last sign-off run, on the closure
database of commit 52d69cf, ends `SIGNOFF OPEN` with 27 checks passed and two
open, electrical (12 slew and 2 capacitance misses) and mutants (25 of 30).
Setup and hold in both modes at every corner, equivalence, the RTL
comparison, gate-level simulation, crossings, routing, antenna, DRC, LVS,
power and IR drop pass. runs/signoff_base.rst gives the runs.

![routed design](runs/6_final.png)

The picture shows the routed design of route-4: the FIFO and banks 0 to 3 in
the north row, banks 4 to 7 in the south row, the cells of the photon path in
the central channel (clock buffers in yellow), inputs and the ring on the west
edge and outputs on the east edge.

## Targets

Figures are from the sign-off run on the closure database (commit 52d69cf,
runs/signoff.csv).

| target | specification | measured | status |
|---|---|---|---|
| setup, func, ss 1.60 V 100 C, 5% OCV | 12.5 ns (80 MHz) | +0.741 ns | met |
| setup, shift, ss | 50 ns (20 MHz) | +6.525 ns | met |
| hold, every mode and corner | 0 | +0.072 ns | met |
| port budgets | 5.0 / 6.25 / 40 ns | from the mean clock arrival, port skew 0.35 ns | met |
| clock pins | 150 ps slew at tt | 114 ps worst, skew 0.83 ns, latency 4.41 ns | met |
| throughput | frame end within 300 cycles | 293 stall cycles per frame (bench) | met |
| outline | about 3:2, 48% | core 2,719 x 1,792 um (1.52), 47.7% at the floorplan, 50.7% final | met |
| pins | inputs and ring west, outputs east | `check-floorplan` | met |
| layers | signals on met1 to met4 | no signal wire on met5 | met |
| static IR drop | 3% per rail, 3 mW per SRAM | 0.033% (fed over every met5 pin) | met |
| power | | 97.9 mW on the sustained workload (estimate) | |
| routing, DRC, LVS, antenna | clean | 0 router and 0 DRC violations, LVS and antenna pass | met |
| slew, capacitance | Liberty and SDC limits | 12 slew and 2 capacitance misses at ss | open |
| mutants | 26 of 30 | 25 of 30, five traced as unobservable | open |
| cells | about 38,000 (locked limit 76,000) | 80,145 synthesized, 40,859 area-mapped | see runs/sizing.rst |

SRAM timing and power rest on its typical Liberty view, derated by 10% for
timing, and are estimates.

## Status

Closed:
- specification, interface and review table (`doc/`)
- reference model, generated cases and the self-checking bench: 12 runs pass
  in about 20 s, coverage 99.7% of lines and 99.2% of branches
- four-state check of the control outputs after reset (`make xprop`)
- constraints for `func` and `shift`
- flow to GDS with its floorplan, pin, grid and scan checks, a scripted
  closure round on the routed database (`make closure`), and the scan shift
  simulation through all nine chains (`make scan-sim`)

Open:
- electrical: 12 slew and 2 capacitance misses at ss, listed in
  `signoff/pending`
- mutants: 25 of 30 caught against a bar of 26, listed in `signoff/pending`
- the clock structure of the specification (a trunk along the channel with
  the SRAM clock pins on their banks' leaves); the flow's tree builder is used
  as it stands
- RTL freeze, a full `make signoff` from a clean checkout, the hand-off views
  (LEF, Liberty), and both ECOs
- the locked planned size (76,000 cells) is twice the requirements' figure
  (38,000), listed as `cells_planned` in `signoff/pending`

## Use

The project needs the installed `signoff` command (the sign-off tool),
OpenROAD-flow-scripts at `$FLOW_HOME`, the sky130 PDK at `$PDK_ROOT`, Yosys
with `read_slang`, OpenROAD, Verilator, Icarus Verilog and Python 3.

Test command (what CI runs):

    make test

It runs the bench with coverage and mutants through `signoff run --only`, the
four-state check, the flow through placement with its checks, and
`signoff run --early` on the placed database.

Other targets: `make synth`, `floorplan`, `place`, `cts`, `route`, `final`
(GDS), `closure` (the repair round on the routed database), `report-place`,
`report-units`, `scan-sim`, `picture STAGE=...`, and `make signoff`, which
builds to GDS and runs the full sign-off and the project's own checks. Build
results go to `build/`. The whole flow to GDS takes about 1.5 hours on 8
threads, and the sign-off run about 25 minutes.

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
