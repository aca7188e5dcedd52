# Repair: port buffers, slew, load and fanout, then setup by sizing and buffering

source flow/common.tcl
load_stage 8_scan_stitch

set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# Every port that switches gets its own buffer; the scan ports have theirs from stitching.
buffer_ports -inputs -outputs
repair_design
estimate_parasitics -placement
report_stage 9_repair_design

repair_timing -setup -setup_margin $setup_margin
estimate_parasitics -placement
report_stage 9_repair

save_stage 9_repair
