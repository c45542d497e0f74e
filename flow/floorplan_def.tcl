# every supply shape joins the grid before the floorplan is written
check_power_grid -net VDD
check_power_grid -net VSS
write_def $::env(RESULTS_DIR)/2_floorplan.def
