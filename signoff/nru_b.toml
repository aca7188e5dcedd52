# Dalaman-NRU B-step sign-off configuration: the A-step's, on the ECO's layout and constraints
include = "signoff/nru_b.limits.toml"
design = "$build/mend/src/design.json"

# A trial build elsewhere is checked with -D build=FOLDER.
[vars]
build = "build/flow"

[files]
synth = "$build/mend/synth/nru.v"
def = "$build/bstep/layout/final.def"
gds = "$build/bstep/layout/final.gds"

[[mode]]
name = "func"
sdc = ["$build/bstep/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["$build/bstep/constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["$build/bstep/constraints/capture.sdc"]

# The layout is made with a copy of the SRAM LEF that gives each input pin a gate area for antenna repair.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "$build/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[timing.macro_pin]]
name = ["*.u_sram.u_macro/addr0*", "*.u_sram.u_macro/addr1*", "*.u_sram.u_macro/wmask0*"]
reason = "the SRAM's Liberty sets a 0.04 ns slew limit on its address and mask pins that no sky130_fd_sc_hd cell meets; these pins are held to the 0.8 ns of the constraints"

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

# The ECO starts from the routed A-step layout and may only size cells, add buffers and delay cells, and move cells.
[frozen]
start = "$build/layout/final.def"
keep = ["logic", "pins", "pin_order", "outline", "clock_tree"]

# At most 3,000 instances added, resized or moved. The largest move (at most 10 um) is no figure of the sign-off,
# so scripts/compare_steps.py holds it, together with the count.
[[goal]]
figure = "eco_cells_changed"
value = "cells_added + cells_resized + cells_moved"
max = 3000

# Both ends of every met5 strap, as the grid stage writes them; scripts/power_sources.py keeps this list equal to the built one.
[power.sources]
VDD = [["met5", 1.000, 2094.680], ["met5", 3174.380, 2094.680], ["met5", 1.000, 2039.480], ["met5", 3174.380, 2039.480], ["met5", 1.000, 1984.280], ["met5", 3174.380, 1984.280], ["met5", 1.000, 1929.080], ["met5", 3174.380, 1929.080], ["met5", 1.000, 1873.880], ["met5", 3174.380, 1873.880], ["met5", 1.000, 1818.680], ["met5", 3174.380, 1818.680], ["met5", 1.000, 1763.480], ["met5", 3174.380, 1763.480], ["met5", 1.000, 1708.280], ["met5", 3174.380, 1708.280], ["met5", 1.000, 1653.080], ["met5", 3174.380, 1653.080], ["met5", 1.000, 1597.880], ["met5", 3174.380, 1597.880], ["met5", 1.000, 1542.680], ["met5", 3174.380, 1542.680], ["met5", 1.000, 1487.480], ["met5", 3174.380, 1487.480], ["met5", 1.000, 1432.280], ["met5", 3174.380, 1432.280], ["met5", 1.000, 1377.080], ["met5", 3174.380, 1377.080], ["met5", 1.000, 1321.880], ["met5", 3174.380, 1321.880], ["met5", 1.000, 1266.680], ["met5", 3174.380, 1266.680], ["met5", 1.000, 1211.480], ["met5", 3174.380, 1211.480], ["met5", 1.000, 1156.280], ["met5", 3174.380, 1156.280], ["met5", 1.000, 1101.080], ["met5", 3174.380, 1101.080], ["met5", 1.000, 1045.880], ["met5", 3174.380, 1045.880], ["met5", 1.000, 990.680], ["met5", 3174.380, 990.680], ["met5", 1.000, 935.480], ["met5", 3174.380, 935.480], ["met5", 1.000, 880.280], ["met5", 3174.380, 880.280], ["met5", 1.000, 825.080], ["met5", 3174.380, 825.080], ["met5", 1.000, 769.880], ["met5", 3174.380, 769.880], ["met5", 1.000, 714.680], ["met5", 3174.380, 714.680], ["met5", 1.000, 659.480], ["met5", 3174.380, 659.480], ["met5", 1.000, 604.280], ["met5", 3174.380, 604.280], ["met5", 1.000, 549.080], ["met5", 3174.380, 549.080], ["met5", 1.000, 493.880], ["met5", 3174.380, 493.880], ["met5", 1.000, 438.680], ["met5", 3174.380, 438.680], ["met5", 1.000, 383.480], ["met5", 3174.380, 383.480], ["met5", 1.000, 328.280], ["met5", 3174.380, 328.280], ["met5", 1.000, 273.080], ["met5", 3174.380, 273.080], ["met5", 1.000, 217.880], ["met5", 3174.380, 217.880], ["met5", 1.000, 162.680], ["met5", 3174.380, 162.680], ["met5", 1.000, 107.480], ["met5", 3174.380, 107.480], ["met5", 1.000, 52.280], ["met5", 3174.380, 52.280]]
VSS = [["met5", 1.000, 2067.080], ["met5", 3174.380, 2067.080], ["met5", 1.000, 2011.880], ["met5", 3174.380, 2011.880], ["met5", 1.000, 1956.680], ["met5", 3174.380, 1956.680], ["met5", 1.000, 1901.480], ["met5", 3174.380, 1901.480], ["met5", 1.000, 1846.280], ["met5", 3174.380, 1846.280], ["met5", 1.000, 1791.080], ["met5", 3174.380, 1791.080], ["met5", 1.000, 1735.880], ["met5", 3174.380, 1735.880], ["met5", 1.000, 1680.680], ["met5", 3174.380, 1680.680], ["met5", 1.000, 1625.480], ["met5", 3174.380, 1625.480], ["met5", 1.000, 1570.280], ["met5", 3174.380, 1570.280], ["met5", 1.000, 1515.080], ["met5", 3174.380, 1515.080], ["met5", 1.000, 1459.880], ["met5", 3174.380, 1459.880], ["met5", 1.000, 1404.680], ["met5", 3174.380, 1404.680], ["met5", 1.000, 1349.480], ["met5", 3174.380, 1349.480], ["met5", 1.000, 1294.280], ["met5", 3174.380, 1294.280], ["met5", 1.000, 1239.080], ["met5", 3174.380, 1239.080], ["met5", 1.000, 1183.880], ["met5", 3174.380, 1183.880], ["met5", 1.000, 1128.680], ["met5", 3174.380, 1128.680], ["met5", 1.000, 1073.480], ["met5", 3174.380, 1073.480], ["met5", 1.000, 1018.280], ["met5", 3174.380, 1018.280], ["met5", 1.000, 963.080], ["met5", 3174.380, 963.080], ["met5", 1.000, 907.880], ["met5", 3174.380, 907.880], ["met5", 1.000, 852.680], ["met5", 3174.380, 852.680], ["met5", 1.000, 797.480], ["met5", 3174.380, 797.480], ["met5", 1.000, 742.280], ["met5", 3174.380, 742.280], ["met5", 1.000, 687.080], ["met5", 3174.380, 687.080], ["met5", 1.000, 631.880], ["met5", 3174.380, 631.880], ["met5", 1.000, 576.680], ["met5", 3174.380, 576.680], ["met5", 1.000, 521.480], ["met5", 3174.380, 521.480], ["met5", 1.000, 466.280], ["met5", 3174.380, 466.280], ["met5", 1.000, 411.080], ["met5", 3174.380, 411.080], ["met5", 1.000, 355.880], ["met5", 3174.380, 355.880], ["met5", 1.000, 300.680], ["met5", 3174.380, 300.680], ["met5", 1.000, 245.480], ["met5", 3174.380, 245.480], ["met5", 1.000, 190.280], ["met5", 3174.380, 190.280], ["met5", 1.000, 135.080], ["met5", 3174.380, 135.080], ["met5", 1.000, 79.880], ["met5", 3174.380, 79.880], ["met5", 1.000, 24.680], ["met5", 3174.380, 24.680]]
