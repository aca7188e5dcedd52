# B-step constraints, appended to each mode file of the A-step

# Industrial temperature: more hold margin for aging, and a lower transition limit on every net, clocks included
set_clock_uncertainty -hold 0.06 [all_clocks]
set_max_transition 0.8 [current_design]
