include = "signoff/ixia_sfp.limits.toml"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# shift mode keeps the functional shares of the period
[[timing.port]]
name = ["tag_*"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["tlm_*", "srf_*"]
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = ["ring_*"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

# scan ports, a fifth of their chain's clock in every mode
[[timing.port]]
name = ["scan_in*", "scan_out*"]
input_pct = [0, 20]
output_pct = [0, 20]

# the layout is made with a copy of the abstract that gives every input a gate area for antenna repair
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/ixia_sfp/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["tb/sram_model.v"]

[[timing.macro_pin]]
name = ["*/addr0*", "*/addr1*", "*/wmask0*"]
reason = "The SRAM view limits the slew at its address and mask pins to 0.04 ns, which no cell of the library drives, and its timing tables end there with flat values. These pins are held to the SDC's design limit of 1.5 ns."

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Scan flops are swapped in after the floorplan and stitched after global placement. The RTL has the scan ports, with the outputs tied low."

[[allow]]
what = "constant_output"
names = ["tlm_data[31]"]
reason = "Markers are never forwarded, so the marker bit of every telemetry word is 0."

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "The core reset is asserted asynchronously and released through ixia_reset_sync in two stages on clk."

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
modes = ["func"]
reason = "The ring reset is asserted asynchronously and released through ixia_reset_sync in two stages on ring_clk."

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "In scan_mode the port resets bypass both reset synchronizers, so that a shifted 0 cannot reset a domain. The tester holds both resets high while it shifts."

# ring to core
[[crossing]]
scheme = "synchroniser"
from = ["ring/toggle", "ring/request", "ring/alive"]
reason = "The configuration update toggle, the status capture request and the ring's out-of-reset flag each enter the core through ixia_sync."

[[crossing]]
scheme = "qualified"
from = ["ring/shadow"]
reason = "The shadow is held from the update that flips the toggle until the core has copied it. The staging clock gate opens only on a change of the synchronized toggle, or at copy_start while the synchronized ring_alive is high, and the copy is kept only after five quiet core cycles."

# core to ring
[[crossing]]
scheme = "synchroniser"
from = ["ring/acknowledge"]
reason = "The status acknowledge of the four-phase handshake enters the ring through ixia_sync."

[[crossing]]
scheme = "qualified"
from = ["ring/status_hold"]
reason = "The status snapshot is written only in the core cycle in which the acknowledge rises, for a request that the core has seen low since its last reset, within 4 core cycles of the request's rise. The ring loads it only while that request is high, from the 2nd ring_clk edge of its window on, with the synchronized acknowledge seen, and drops the request at the load. The next write needs the core to see the request low and then high again, which the ring raises no sooner than the next edge, so the snapshot never changes while the ring can load it. A core reset drops the acknowledge without a write, and the request from before it is not answered again."

[power]
workload = "test=workload"
