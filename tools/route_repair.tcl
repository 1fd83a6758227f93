# Repair on extracted wires, in the layout tool's own command; flow/route.tcl
# sources this file and calls the procedure after detailed routing.
#
# laypnr's repair_routed_timing repairs setup, hold and the slew and capacitance
# limits on extracted parasitics, routes the nets that it changed and extracts
# again. With -hold_missed_only (given to its hold repair through -hold_args) it
# pads only the ends that miss the hold margin; without it the repair also keeps
# hold in hand at ends that meet the margin, which took 1,190 hold-fix cells in
# run r26 against 649 in run r32, with the same margin and sign-off hold met.
#
#   hold_margin   hold slack to aim at, ns
#   rules         extraction rules file
#   route_limit   time limit of the detailed routing calls together, s
proc repair_on_extracted_wires {hold_margin rules route_limit} {
    repair_routed_timing -hold_margin $hold_margin \
        -hold_args [list -hold_missed_only] \
        -extract_args [list -ext_model_file $rules] \
        -route_args [list -droute_time_limit $route_limit]
}
