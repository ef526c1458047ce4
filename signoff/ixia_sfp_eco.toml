include = "signoff/ixia_sfp.common.toml"
design = "design_eco.json"

# revision 1 is the database after ECO 1 alone, proved against the RTL with
# patch 1 (signoff run ... -D revision=1 --only equiv); revision 2 is the ECO
# revision with both patches
[vars]
revision = "2"

[files]
synth = "build/eco/synth$revision/results/sky130hd/ixia_sfp/base/1_2_yosys.v"
odb = "build/ixia_sfp/results/sky130hd/ixia_sfp/eco$revision/6_final.odb"
gds = "build/ixia_sfp/results/sky130hd/ixia_sfp/eco$revision/6_final.gds"

[frozen]
start = "build/ixia_sfp/results/sky130hd/ixia_sfp/closure/6_final.odb"
keep = ["clock_tree", "ports", "pins", "pin_order", "outline"]
except = ["ring/saturation_flag*", "ring/status_hold[29]*"]
reason = "The saturation flag of ECO 2 adds two registers, the flag and its status snapshot bit. Each is clocked from the leaf net of the register beside it, so the tree's cells and places are unchanged and only these sinks are new. Each bank's saturation event register is in the base."

# the ECO round's bound on cells added or moved against the base
[[goal]]
figure = "eco_cells"
value = "cells_added + cells_moved"
max = 300
