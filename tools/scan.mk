# Simulator commands for the scan shift check. Poppy runs the routed netlist in four states from X,
# with the kit's functional cell models and no specify blocks, in about a second.

SCAN_DIR ?= build/scan
SCAN_KIT_CELLS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
SCAN_SRAM_SOURCE := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
SCAN_SRAM_MODEL := $(SCAN_DIR)/models/sky130_sram_2kbyte_1rw1r_32x512_8.v
SCAN_BENCH := tb/scan/scan_tb.sv
SCAN_THREADS ?= 4
SCAN_TIMEOUT ?= 600

# Flops and latches get one unit of delay. With none, a flop behind a deeper branch of the clock tree
# can take its neighbour's new output in the same time step. Poppy also passed with none, and Icarus
# lost 1 to 47 bits on 29 of the 31 clk chains.
SCAN_CELLS := -nospecify -DFUNCTIONAL -DUNIT_DELAY=\#1 -v $(SCAN_KIT_CELLS)/primitives.v -v $(SCAN_KIT_CELLS)/sky130_fd_sc_hd.v

# Quiet SRAM model
$(SCAN_SRAM_MODEL): $(SCAN_SRAM_SOURCE)
	mkdir -p $(dir $@)
	sed 's/parameter VERBOSE = 1 ;/parameter VERBOSE = 0 ;/' $< > $@

# $(call scan_simulate,NETLIST,FOLDER,LENGTHS): build the bench on a netlist and shift every chain.
# Poppy keeps no files, so FOLDER is not used.
scan_simulate = timeout $(SCAN_TIMEOUT) poppy sim --timescale 1ns/1ps --threads $(SCAN_THREADS) $(SCAN_CELLS) \
	$(SCAN_BENCH) $(1) $(SCAN_SRAM_MODEL) --top scan_tb +lengths=$(3)
