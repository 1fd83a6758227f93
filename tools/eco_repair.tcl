# Repair of a functional ECO on extracted wires, in the layout tool's own
# command; eco/eco1.tcl sources this file and calls the procedure once the new
# cells are routed, with every start cell under dont_touch and locked.
#
# As repair_on_extracted_wires in route_repair.tcl, with a setup margin: the
# new logic sits on the packer's path, and sizing its own cells up to the
# margin costs nothing elsewhere.
#
#   setup_margin  setup slack to aim at, ns
#   hold_margin   hold slack to aim at, ns
#   rules         extraction rules file
#   route_limit   time limit of the detailed routing calls together, s
proc repair_eco_on_extracted_wires {setup_margin hold_margin rules route_limit} {
    repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
        -hold_args [list -hold_missed_only] \
        -extract_args [list -ext_model_file $rules] \
        -route_args [list -droute_time_limit $route_limit]
}
