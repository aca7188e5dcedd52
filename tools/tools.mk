# Tool commands for the Makefile: the only place that names them.

THREADS ?= 4

# Synthesis
SYNTH_VERSION_CMD = gatesyn --version
SYNTH_RUN = gatesyn tools/synth.tcl

# Place and route, in OpenROAD's Tcl
PNR_VERSION_CMD = laypnr -version
PNR_RUN = laypnr -exit -threads $(THREADS)

# Pictures (the place-and-route tool draws none)
VIEW_RUN = QT_QPA_PLATFORM=offscreen openroad -exit -no_init -threads $(THREADS)

# Options of the place-and-route tool beyond OpenROAD's
export NRU_TOOL_OPTIONS := tools/pnr_options.tcl

# Equivalence of a gate netlist with the RTL, and of the B-step's routed netlist with the A-step's
EQUIV_RUN = tools/equivalence.sh
EQUIV_STEPS_RUN = tools/equivalence_steps.sh

# Every tool that the flow calls must answer
check-tools:
	gatesyn --version
	laypnr -version
	poppy --version
	eqcheck --version
