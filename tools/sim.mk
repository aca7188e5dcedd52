# Simulator commands for the testbench: Verilator runs the bench as the sign-off
# does, and Poppy repeats the runs in four states as the X check.

SIM_DIR ?= build/tb
SIM_THREADS ?= 4
SIM_RTL ?= rtl/nru_pkg.sv $(filter-out rtl/nru_pkg.sv,$(wildcard rtl/*.sv))
SIM_BENCH ?= model/nru_model.sv tb/nru_stimulus_pkg.sv tb/nru_bench_if.sv tb/nru_bench_pkg.sv tb/nru_tb.sv
SIM_PERIOD_NS ?= 9.259

# Bench runs, one plusargs set each, with commas for spaces
SIM_RUNS ?= test=workload,seed=1 test=random,seed=2 test=random,seed=3 test=directed,seed=4 \
            test=clear,seed=5 test=limits,seed=6 test=ring,seed=7 test=resets,seed=8 \
            test=reset_sweep,seed=9
SIM_XRUNS ?= $(SIM_RUNS)

# Kit models: a quiet copy of the SRAM's and the clock gate's functional view
SIM_KIT_CELLS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
SIM_SRAM_MODEL := $(SIM_DIR)/models/sky130_sram_2kbyte_1rw1r_32x512_8.v
SIM_CELLS := -DFUNCTIONAL -DUNIT_DELAY= -v $(SIM_KIT_CELLS)/primitives.v -v $(SIM_KIT_CELLS)/sky130_fd_sc_hd.v

VERILATOR_BENCH := verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -j $(SIM_THREADS)
POPPY_BENCH := poppy sim --timescale 1ns/1ps --threads $(SIM_THREADS)

.PHONY: sim sim-build sim-xcheck

$(SIM_SRAM_MODEL): $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
	mkdir -p $(dir $@)
	sed 's/parameter VERBOSE = 1 ;/parameter VERBOSE = 0 ;/' $< > $@

# A port width that differs from the top's is only a warning, so the build fails on it:
# the bench's lane count no longer matches the top's default
sim-build: $(SIM_SRAM_MODEL)
	$(VERILATOR_BENCH) $(SIM_CELLS) $(SIM_BENCH) $(SIM_RTL) $(SIM_SRAM_MODEL) \
	  --top nru_tb -Mdir $(SIM_DIR)/obj > $(SIM_DIR)/build.log 2>&1 || (tail -20 $(SIM_DIR)/build.log; false)
	@! grep -m3 '^%Warning-WIDTH.*: tb/nru_tb.sv:.*port connection' $(SIM_DIR)/build.log || \
	  (echo "sim-build: the bench's ports differ in width from the top's"; false)

# Every run, timed; a run passes when its last line before the simulator's own
# closing report is BENCH PASS
sim: sim-build
	mkdir -p $(SIM_DIR)/logs
	@failed=0; for run in $(SIM_RUNS); do \
	  args="+$$(echo $$run | sed 's/,/ +/g')"; \
	  log=$(SIM_DIR)/logs/$$run.log; \
	  start=$$(date +%s.%N); \
	  $(SIM_DIR)/obj/Vnru_tb $$args +period_ns=$(SIM_PERIOD_NS) > $$log 2>&1; \
	  took=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  last=$$(sed '/^- .*Verilog .finish/,$$d; /^- S i m u l a t i o n/,$$d' $$log | tail -1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q '^BENCH FAIL\|%Error' $$log; then verdict=pass; \
	  else verdict=FAIL; failed=1; fi; \
	  printf '%-26s %-5s %6.1f s  %s\n' "$$run" $$verdict $$took \
	    "$$(grep -m1 'BENCH FAIL\|%Error' $$log | cut -c1-160)"; \
	  grep '^FIGURE' $$log | sed 's/^/    /'; \
	done; exit $$failed

# Four-state runs: the bench checks with $$isunknown that every control output is
# known. A run passes when the simulator exits 0 and its last line before the
# simulator's own warnings is BENCH PASS.
sim-xcheck: $(SIM_SRAM_MODEL)
	mkdir -p $(SIM_DIR)/xlogs
	@failed=0; for run in $(SIM_XRUNS); do \
	  args="+$$(echo $$run | sed 's/,/ +/g')"; \
	  log=$(SIM_DIR)/xlogs/$$run.log; \
	  start=$$(date +%s.%N); \
	  $(POPPY_BENCH) $(SIM_CELLS) $(SIM_BENCH) $(SIM_RTL) $(SIM_SRAM_MODEL) --top nru_tb \
	    $$args +period_ns=$(SIM_PERIOD_NS) > $$log 2>&1; \
	  status=$$?; \
	  took=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  last=$$(grep -v '^poppy: warning\|: warning: ' $$log | tail -1); \
	  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q '^BENCH FAIL' $$log; then verdict=pass; \
	  else verdict=FAIL; failed=1; fi; \
	  printf '%-26s %-5s %6.1f s  %s\n' "$$run" $$verdict $$took \
	    "$$(grep -m1 '^BENCH FAIL\|^ERROR' $$log | cut -c1-160)"; \
	  grep '^FIGURE' $$log | sed 's/^/    /'; \
	done; exit $$failed
