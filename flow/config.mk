export DESIGN_NAME = cre
export DESIGN_NICKNAME = cre
export PLATFORM = asap7

# libraries: three thresholds, the slow corner for synthesis, both for timing
export ASAP7_USE_VT = RVT LVT SLVT
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# flops with Q or an asynchronous set or reset have no scan twin; the platform's own list stays. The full
# adder's sum has an arc from its carry output, which the timing model writer drops, so a block model would
# miss every path through it
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* FAx1_*

# constraints: full rate binds every path that half rate has, and scan is left free so that shift gets hold repair
export SDC_FILE = constraints/cre_layout.sdc

# floorplan: outline and pins, scan flops, macros and the tag port region, taps, grid
export CRE_UTILIZATION = 53
# cells and taps of the routed layout over the netlist's cells with scan flops, 1.098 on the first routed layout
export CRE_CELL_GROWTH = 1.10
export CRE_ASPECT_RATIO = 1.6
export CRE_CORE_MARGIN = 2.16
export PRE_FLOORPLAN_TCL = flow/floorplan.tcl
export FOOTPRINT_TCL = flow/pins.tcl
export POST_FLOORPLAN_TCL = flow/scan_swap.tcl
export MACRO_PLACEMENT_TCL = flow/macros.tcl
export POST_MACRO_PLACE_TCL = flow/regions.tcl
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0
export TAPCELL_TCL = flow/tapcell.tcl
export PDN_TCL = flow/pdn.tcl
export POST_PDN_TCL = flow/floorplan_def.tcl

# routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PRE_GLOBAL_ROUTE_TCL = flow/route_layers.tcl

# placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
# the read and write buses of the east banks cross the band below their channels, beside the release's
# selection cells; placement's own estimate ends about 3% above its aim there, and the clock tree and the
# repairs add wires after it, so it aims at 85% of the tracks
export GLOBAL_PLACEMENT_ARGS = -routability_target_rc_metric 0.85
export PRE_GLOBAL_PLACE_TCL = flow/place_padding.tcl
export POST_GLOBAL_PLACE_TCL = flow/place_checks.tcl

# clock tree: the trunk by script, the tree in low-threshold buffers, root cells kept single
export PRE_CTS_TCL = flow/clock_trunk.tcl
# the layout tool's own tree options come from its make include
export CTS_ARGS = -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL} $(CRE_CTS_TOOL_ARGS)
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = flow/post_cts.tcl
export CRE_SDC = constraints/cre_layout.sdc
export HOLD_SLACK_MARGIN = 10

# final report
export PRE_FINAL_REPORT_TCL = flow/final_report.tcl
