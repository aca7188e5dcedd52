# Detailed placement

source flow/common.tcl
load_stage 9_repair

# conb_1 next to some cells breaks the npc.2 rule, so it keeps a site free on either side.
set_placement_padding -masters $tie_master -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_stage 10_detail

save_stage 10_detail
