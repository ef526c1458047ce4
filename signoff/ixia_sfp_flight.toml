include = "signoff/ixia_sfp.common.toml"
design = "design_flight.json"

[files]
synth = "build/eco/synth_flight/results/sky130hd/ixia_sfp/base/1_2_yosys.v"
odb = "build/ixia_sfp/results/sky130hd/ixia_sfp/flight/6_final.odb"
gds = "build/ixia_sfp/results/sky130hd/ixia_sfp/flight/6_final.gds"

[frozen]
start = "build/ixia_sfp/results/sky130hd/ixia_sfp/closure/6_final.odb"
keep = ["base_layers", "placement", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["mcon", "met1", "via", "met2", "via2", "met3", "via3", "met4"]
# the nets whose pins the stepping changes, as flow/flight_except.py lists
# them from the flight round's changed nets; make flight-compare checks the list
except = [
  "flight_*", "lane[0].bank.sat_event", "lane[1].bank.sat_event", "lane[2].bank.sat_event",
  "lane[3].bank.sat_event", "lane[4].bank.sat_event", "lane[5].bank.sat_event",
  "lane[6].bank.sat_event", "lane[7].bank.sat_event", "net3803", "net3905", "ring._0242_",
  "ring._0769_", "ring.acknowledge_seen", "scan_q_121647", "scan_q_121649", "spare_bank0_low",
  "spare_bank1_low", "spare_bank2_low", "spare_bank3_low", "spare_bank4_low", "spare_bank5_low",
  "spare_bank6_low", "spare_bank7_low", "spare_repeater_centre_0_low",
  "spare_repeater_centre_1_low", "spare_repeater_centre_2_low", "spare_repeater_centre_3_low",
  "spare_repeater_centre_4_low", "spare_repeater_centre_8_low", "spare_repeater_north_0_low",
  "spare_repeater_north_1_low", "spare_repeater_north_2_low", "spare_repeater_north_3_low",
  "spare_repeater_north_4_low", "spare_repeater_north_5_low", "spare_repeater_south_10_low",
  "spare_repeater_south_11_low", "spare_repeater_south_13_low", "spare_repeater_south_1_low",
  "spare_repeater_south_2_low", "spare_repeater_south_3_low", "spare_repeater_south_4_low",
  "spare_repeater_south_5_low", "spare_repeater_south_6_low", "spare_repeater_south_7_low",
  "spare_repeater_south_8_low", "spare_repeater_south_9_low", "spare_ring_high", "spare_ring_low"
]
reason = "The flight stepping is a metal-only change of the base's masks. ECO 2 is made from the base's kept saturation event registers and its spare cells, which stay where they are, so only mcon, met1 to met4 and the vias between them change, and only on the nets whose pins the stepping changes: the new nets (flight_*), the tie nets of the spares that it takes (spare_*_low, spare_*_high) and the existing nets that gain a load. The wiring of every other net, the clock nets included, is kept."

# a stepping adds and moves no cell, the spares it uses included
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# the status snapshot bit of the saturation flag is a spare flop outside ring/status_hold
[[crossing]]
scheme = "qualified"
from = ["spare_ring_enable_flop"]
reason = "The spare flop holds the saturation flag's bit of the status snapshot. It is loaded with the other bits of ring/status_hold, in the core cycle in which the acknowledge rises, and the ring loads it into the shift register only while its request is high and the synchronized acknowledge is seen, so it never changes while the ring can load it."
