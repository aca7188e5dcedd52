# Simulator commands for the scan shift check. It runs in Icarus, which builds the routed netlist in
# about 8 s: Verilator took 2 minutes to translate it and had compiled 7 of its 134 C++ files
# 6 minutes later.

SCAN_DIR ?= build/scan
SCAN_KIT_CELLS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
SCAN_SRAM_SOURCE := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
SCAN_SRAM_MODEL := $(SCAN_DIR)/models/sky130_sram_2kbyte_1rw1r_32x512_8.v
SCAN_BENCH := tb/scan/scan_tb.sv
SCAN_TIMEOUT ?= 600

# Flops and latches get one unit of delay. With none, a flop behind a deeper branch of the clock tree
# takes its neighbour's new output in the same time step, and 29 of the 31 clk chains came out 1 to 47
# bits short.
SCAN_CELLS := -DFUNCTIONAL -DUNIT_DELAY=\#1 $(SCAN_KIT_CELLS)/primitives.v $(SCAN_KIT_CELLS)/sky130_fd_sc_hd.v

# Quiet SRAM model. Icarus refuses the memory word in the model's read messages, which name the array
# before it is declared, so they print the output register instead.
$(SCAN_SRAM_MODEL): $(SCAN_SRAM_SOURCE)
	mkdir -p $(dir $@)
	sed -e 's/parameter VERBOSE = 1 ;/parameter VERBOSE = 0 ;/' \
	    -e 's/,mem\[addr\([01]\)_reg\]);/,dout\1);/' $< > $@

# $(call scan_simulate,NETLIST,FOLDER,LENGTHS): build the bench on a netlist and shift every chain
scan_simulate = iverilog -g2012 $(SCAN_CELLS) -s scan_tb -o $(2)/scan.vvp $(SCAN_BENCH) $(1) $(SCAN_SRAM_MODEL) && \
	timeout $(SCAN_TIMEOUT) vvp -n $(2)/scan.vvp +lengths=$(3)
