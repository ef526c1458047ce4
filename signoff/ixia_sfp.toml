include = "signoff/ixia_sfp.common.toml"
design = "design.json"

[files]
synth = "build/ixia_sfp/results/sky130hd/ixia_sfp/base/1_2_yosys.v"
odb = "build/ixia_sfp/results/sky130hd/ixia_sfp/closure/6_final.odb"
gds = "build/ixia_sfp/results/sky130hd/ixia_sfp/closure/6_final.gds"
