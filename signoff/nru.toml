# Dalaman-NRU A-step sign-off configuration
include = "signoff/nru.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/nru.v"
def = "build/flow/layout/10_detail.def"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# The layout is made with a copy of the SRAM LEF that gives each input pin a gate area for antenna repair.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[timing.macro_pin]]
name = ["*.u_sram.u_macro/addr0*", "*.u_sram.u_macro/addr1*", "*.u_sram.u_macro/wmask0*"]
reason = "the SRAM's Liberty sets a 0.04 ns slew limit on its address and mask pins that no sky130_fd_sc_hd cell meets; these pins are held to the 1.2 ns of the constraints"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and the chains stitched after placement, so the netlist from synthesis has neither"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each reset asserts asynchronously and is released through its two-flop reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift", "capture"]
reason = "in test mode the tester drives both resets straight to the registers, past the synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.request", "u_regfile.acknowledge", "u_regfile.core_ready"]
reason = "the four-phase request and acknowledge and the core-ready flag each cross through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.address", "u_ring_node.write", "u_ring_node.write_data", "u_regfile.read_data"]
reason = "address, write data and read data are held stable while the request or acknowledge that qualifies them is high"
