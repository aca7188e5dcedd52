# Detailed placement, with a second repair for what legalizing moved

source flow/common.tcl
load_stage 9_repair

set_routing_layers -signal $signal_layers -clock $clock_layers

# conb_1 next to some cells breaks the npc.2 rule, so it keeps a site free on either side.
set_placement_padding -masters $tie_master -left 1 -right 1
detailed_placement
estimate_parasitics -placement
report_stage 10_legalized

# Buffers that repair put over macros or channels move far when legalized; repair their nets again.
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_stage 10_detail

save_stage 10_detail
