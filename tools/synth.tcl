# Synthesis of nru with gatesyn at the slow corner
source flow/settings.tcl
set out $::env(NRU_SYNTH_DIR)
file mkdir $out

# Libraries: the SRAM last, since the first file sets the units
read_liberty $slow_lib
read_liberty $sram_lib
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
set_dont_use $dont_use
set_thread_count $::env(NRU_THREADS)

# Design
foreach path $::env(NRU_RTL) { read_rtl $path }
read_rtl -top $::env(NRU_TOP)
if {[info exists ::env(NRU_PARAMETERS)]} {
    foreach parameter $::env(NRU_PARAMETERS) { read_rtl -parameter $parameter }
}
if {[info exists ::env(NRU_RTL_INCLUDE)]} {
    foreach dir $::env(NRU_RTL_INCLUDE) { read_rtl -include $dir }
}

# Register names and polarity must survive for the register-by-register checks, so registers are kept
# before the design is linked, even where constant or equal from reset on.
# A second run keeps every module, only to count cells by unit.
if {[info exists ::env(NRU_KEEP_MODULES)] && $::env(NRU_KEEP_MODULES)} { set_keep_hierarchy -all }

set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Constraints of the functional mode
set ::nru_scan_enable_free 1
read_sdc -read_dir /opt/signoff constraints/func.sdc

synthesize
report_results
write_netlist $out/nru.v
report_cell_usage -flat
report_design_area
report_checks -path_count 5 -group_count 5
