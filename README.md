# Ixia-SFP

Ixia-SFP is the surface-finding processor for one beam of a photon-counting
laser altimeter. Every photon time tag is sheared by eight candidate slopes and
counted into one 512-bin height histogram per slope, each held in a 256x32
SRAM. At every frame end the histograms are scanned with a sliding window, the
best slope and offset that clears its background threshold is chosen, and a
tracker moves the telemetry window toward it. Photons inside the window leave
on a 32-bit stream, and one 64-bit surface record leaves per frame.

The block is built flat in sky130hd for an 80 MHz core clock, with nine
`sky130_sram_1kbyte_1rw1r_32x256_8` macros, about 80,000 synthesized cells
and full scan. It is **not signed off**: the design has been placed and its
clock tree built, and routing, GDS and the full sign-off run are still open.

![placed design](runs/3_place.png)

The picture shows the placed design of run place-2: the FIFO and banks 0 to 3
in the north row, banks 4 to 7 in the south row, the photon path in the
central channel, inputs and the ring on the west edge and outputs on the
east edge.

## Targets

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock | 80 MHz, setup at ss 1.60 V 100 C with 5% OCV | +0.946 ns WNS after placement, ideal clocks | place-2, 2b03131 |
| core clock after the clock tree | as above | +0.139 ns WNS (all groups), +0.572 ns on `clk` register paths | route-1, 2b03131 |
| hold | at ss and ff | +0.151 ns at ff after the clock tree | route-1, 2b03131 |
| throughput | one photon per cycle, frame end within 300 cycles | 293 stall cycles per frame | bench `test=workload`, 4e0a8c1 |
| outline | about 3:2, 48% utilization | core 2,719 x 1,792 um (1.52), 47.9% at the floorplan | place-2, 2b03131 |
| pins | inputs and ring west, outputs east, none north or south | met | `check-floorplan`, place-2 |
| layers | signals on met1 to met4 | met (flow setting and check) | `check-floorplan`, place-2 |
| scan | full scan, 8 `clk` chains and 1 `ring_clk` chain | 10,615 flops, chains of 1,265/1,266 and 488 | `make scan-sim`, place-2 |
| static IR drop | 3% per rail, 3 mW per SRAM | not measured yet | |
| cells | about 38,000 (locked limit 76,000) | 80,145 synthesized, 40,859 area-mapped | runs/sizing.rst |

Timing figures rest on the SRAM's typical Liberty view derated by 10% and are
estimates.

## Status

Closed:
- specification, interface and review table (`doc/`)
- reference model, generated cases and the self-checking bench: 12 runs pass in
  about 15 s, coverage 99.7% of lines and 99.2% of branches
- four-state check of the control outputs after reset (`make xprop`)
- constraints for `func` and `shift`, and the early sign-off run on the placed
  database
- flow through placement with its floorplan, pin, grid and scan checks
- scan shift simulation through all nine chains (`make scan-sim`)

Open:
- mutants: 25 of 30 caught against a bar of 26 (the five left were traced and
  change no output), listed in `signoff/pending`
- global routing overflowed at the south SRAMs' read pins (runs/routing.rst);
  the corrected floorplan is being routed
- detailed routing, GDS, parasitics, power, IR drop, DRC and LVS
- the full `signoff run` and RTL freeze
- the two ECOs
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
(GDS), `report-place`, `report-units`, `scan-sim`, `picture STAGE=...`, and
`make signoff`, which builds to GDS and runs the full sign-off and the
project's own checks. Build results go to `build/`.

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
