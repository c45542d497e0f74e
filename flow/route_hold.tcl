# hold after the clock balance: a leaf that the balance moved up takes the edge later, and a scan path
# into it from a neighbouring slice can then miss hold at the fast corner by a fraction of a ps, so the
# ends under the flow's hold margin are repaired on the extracted wires of the routed design, both corners
# loaded
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_balanced.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]

define_process_corner -ext_model_index 0 slow
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_2_route_hold.spef
read_spef $::env(RESULTS_DIR)/5_2_route_hold.spef
report_worst_slack -min -digits 1

global_route -start_incremental
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) {*}$::env(CRE_HOLD_TOOL_ARGS)
detailed_placement
check_placement
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_2_route_hold_drc.rpt -verbose 1

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_2_route_hold.spef
read_spef $::env(RESULTS_DIR)/5_2_route_hold.spef
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1
write_db $::env(RESULTS_DIR)/5_2_route_repaired.odb
