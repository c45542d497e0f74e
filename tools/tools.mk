# synthesis with gatesyn, layout with the OpenROAD flow scripts run on laypnr, equivalence with eqcheck
#
# Each stage keeps a key, the hash of its inputs' content, and runs again only when that key changes.

SHELL := /bin/bash
CRE_BUILD ?= build/cre
CRE_THREADS := 8
CRE_TOP := cre
# parameters given to the RTL, such as NUM_TAGS=192; empty keeps the RTL's own values
CRE_PARAMS ?=
ifndef RTL_FILES
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
endif
# the clock multiplexer's switch set is read only by its own timing check, so it keys no stage
SWITCH_SDC := constraints/cre_switch.sdc
SDC_FILES := $(sort $(filter-out $(SWITCH_SDC),$(wildcard constraints/*.sdc)))
FLOW_FILES := flow/config.mk $(sort $(wildcard flow/*.tcl))
# the scripts that each stage sources; the flow configuration counts for every stage
FLOORPLAN_FILES := flow/config.mk $(addprefix flow/,floorplan.tcl pins.tcl scan_cells.tcl scan_swap.tcl macros.tcl regions.tcl tapcell.tcl pdn.tcl floorplan_def.tcl)
PLACE_FILES := flow/config.mk $(addprefix flow/,place_padding.tcl place_checks.tcl port_buffers.tcl port_keep.tcl endpoints.tcl $(notdir $(wildcard flow/scan_stitch.tcl)))
CTS_FILES := flow/config.mk $(addprefix flow/,clock_trunk.tcl post_cts.tcl)
ROUTE_FILES := flow/config.mk $(wildcard flow/route*.tcl flow/fastroute.tcl)
FINISH_FILES := flow/config.mk flow/final_report.tcl

ASAP7 := $(FLOW_HOME)/platforms/asap7
ASAP7_LIB := $(ASAP7)/lib/NLDM
CRE_VTS := R L SL
SLOW_LIBS := $(foreach vt,$(CRE_VTS),$(foreach group,AO OA INVBUF SIMPLE,$(wildcard $(ASAP7_LIB)/asap7sc7p5t_$(group)_$(vt)VT_SS_nldm_*.lib.gz)) \
  $(ASAP7_LIB)/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib) \
  $(ASAP7_LIB)/fakeram_256x128.lib $(ASAP7_LIB)/fakeram7_256x32.lib
SYNTH_LEFS := $(ASAP7)/lef/asap7_tech_1x_201209.lef $(foreach vt,$(CRE_VTS),$(ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(ASAP7)/lef/fakeram_256x128.lef $(ASAP7)/lef/fakeram7_256x32.lef
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* FAx1_*

GATESYN := gatesyn
LAYPNR := /usr/local/bin/laypnr
EQCHECK := eqcheck

CRE_ABS := $(abspath $(CRE_BUILD))
NETLIST := $(CRE_BUILD)/synth/cre.v
FLOORPLAN_DEF := $(CRE_BUILD)/results/2_floorplan.def
PLACED_DEF := $(CRE_BUILD)/results/3_3_place_gp.def
PLACED_TIMING := $(foreach mode,full half shift,$(CRE_BUILD)/reports/placed_timing_$(mode).txt)

# writes the hash of its inputs, and touches the key only when the hash differs
define key_recipe
	@mkdir -p $(@D)
	@{ echo '$(2)'; cat $(1); } | sha256sum > $@.new.$$$$; \
	if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv $@.new.$$$$ $@; echo "$(@F): inputs changed"; fi
endef

# laypnr's tree builder: no copies of the root clock gates, and its skew bound (30 ps) so that it spends no
# skew on timing
CRE_CTS_TOOL_ARGS := -no_gate_clones -max_skew 30

ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(CRE_ABS) RESULTS_DIR=$(CRE_ABS)/results LOG_DIR=$(CRE_ABS)/logs \
  REPORTS_DIR=$(CRE_ABS)/reports OBJECTS_DIR=$(CRE_ABS)/objects \
  OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(CRE_THREADS) CRE_CTS_TOOL_ARGS='$(CRE_CTS_TOOL_ARGS)' \
  SYNTH_NETLIST_FILES=$(abspath $(NETLIST))

comma := ,
empty :=
space := $(empty) $(empty)

.PHONY: synth floorplan place place-timing cts route grt gds eqcheck equiv early picture check-floorplan cre-force

cre-force:

# synthesis
$(CRE_BUILD)/keys/synth: cre-force
	$(call key_recipe,$(RTL_FILES) $(SDC_FILES) tools/synth.tcl,$(CRE_PARAMS) $(RTL_FILES) $(SLOW_LIBS) $(SYNTH_DONT_USE))

$(NETLIST): $(CRE_BUILD)/keys/synth
	@mkdir -p $(@D)
	@echo "synthesis of $(CRE_TOP) with $(or $(CRE_PARAMS),the RTL's parameters)"
	@CRE_TOP=$(CRE_TOP) CRE_NETLIST=$@ CRE_REPORTS=$(CRE_BUILD)/synth/reports CRE_STAGES=$(CRE_BUILD)/synth/stages \
	CRE_THREADS=$(CRE_THREADS) CRE_PARAMS='$(CRE_PARAMS)' CRE_RTL='$(RTL_FILES)' CRE_SDC=constraints/cre_full.sdc \
	CRE_LIBS='$(SLOW_LIBS)' CRE_LEFS='$(SYNTH_LEFS)' CRE_DONT_USE='$(SYNTH_DONT_USE)' \
	$(GATESYN) tools/synth.tcl > $(CRE_BUILD)/synth/synth.log 2>&1 || { tail -20 $(CRE_BUILD)/synth/synth.log; exit 1; }
	@grep -E "FLOW-040" $(CRE_BUILD)/synth/synth.log

synth: $(NETLIST)

# floorplan: outline, pins, scan flops, macros, taps and power grid
$(CRE_BUILD)/keys/floorplan: $(NETLIST) cre-force
	$(call key_recipe,$(NETLIST) $(SDC_FILES) $(FLOORPLAN_FILES),$(CRE_THREADS))

$(FLOORPLAN_DEF): $(CRE_BUILD)/keys/floorplan
	rm -rf $(CRE_BUILD)/results $(CRE_BUILD)/logs $(CRE_BUILD)/reports $(CRE_BUILD)/objects
	$(ORFS) do-yosys do-1_synth do-floorplan
	@if grep -E "STA-03(49|51|63|66)|does nothing" $(CRE_BUILD)/logs/1_synth.log; then \
	  echo "constraints name objects that the netlist lacks"; rm -f $@; exit 1; fi
	test -s $@

floorplan: $(FLOORPLAN_DEF)

# placement, through global placement with placed pins
$(CRE_BUILD)/keys/place: $(CRE_BUILD)/keys/floorplan cre-force
	$(call key_recipe,$(CRE_BUILD)/keys/floorplan $(PLACE_FILES),place)

$(PLACED_DEF): $(FLOORPLAN_DEF) $(CRE_BUILD)/keys/place
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	test -s $@

place: $(PLACED_DEF) $(PLACED_TIMING)

# clock tree, after detailed placement
CTS_ODB := $(CRE_BUILD)/results/4_cts.odb
ROUTED_ODB := $(CRE_BUILD)/results/5_route.odb
FINAL_DEF := $(CRE_BUILD)/results/6_final.def
FINAL_GDS := $(CRE_BUILD)/results/6_final.gds

$(CRE_BUILD)/keys/cts: $(CRE_BUILD)/keys/place cre-force
	$(call key_recipe,$(CRE_BUILD)/keys/place $(CTS_FILES),cts $(CRE_CTS_TOOL_ARGS))

$(CTS_ODB): $(PLACED_DEF) $(CRE_BUILD)/keys/cts
	rm -f $(CRE_BUILD)/results/3_4* $(CRE_BUILD)/results/3_5* $(CRE_BUILD)/results/3_place* $(CRE_BUILD)/results/4_* $(CRE_BUILD)/results/5_* $(CRE_BUILD)/results/6_*
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc do-cts
	test -s $@

cts: $(CTS_ODB)

# global and detailed routing, antenna repair and filler
# laypnr's hold repair pads only the ends under the margin, where by default it keeps some in hand at every end
CRE_HOLD_TOOL_ARGS := -hold_missed_only

$(CRE_BUILD)/keys/route: $(CRE_BUILD)/keys/cts cre-force
	$(call key_recipe,$(CRE_BUILD)/keys/cts $(ROUTE_FILES),route $(CRE_HOLD_TOOL_ARGS))

# the clock balance of flow/route_clock_balance.tcl and the hold repair after it run between detailed routing
# and the filler cells
$(ROUTED_ODB): $(CTS_ODB) $(CRE_BUILD)/keys/route
	rm -f $(CRE_BUILD)/results/5_* $(CRE_BUILD)/results/6_*
	$(ORFS) do-5_1_grt do-5_2_route
	rm -f $(CRE_BUILD)/results/5_2_route_balanced.odb
	$(ORFS) run RUN_SCRIPT=flow/route_clock_balance.tcl RUN_LOG_NAME_STEM=5_2_clock_balance CRE_BALANCE_LIBS='$(SLOW_LIBS)' > /dev/null
	@grep -E "^clock balance:" $(CRE_BUILD)/logs/5_2_clock_balance.log
	@test -s $(CRE_BUILD)/results/5_2_route_balanced.odb || { tail -20 $(CRE_BUILD)/logs/5_2_clock_balance.log; exit 1; }
	rm -f $(CRE_BUILD)/results/5_2_route_repaired.odb
	$(ORFS) run RUN_SCRIPT=flow/route_hold.tcl RUN_LOG_NAME_STEM=5_2_route_hold CRE_HOLD_TOOL_ARGS='$(CRE_HOLD_TOOL_ARGS)' > /dev/null
	@grep -E "RSZ-00(46|32)|^worst slack" $(CRE_BUILD)/logs/5_2_route_hold.log
	@test -s $(CRE_BUILD)/results/5_2_route_repaired.odb || { tail -20 $(CRE_BUILD)/logs/5_2_route_hold.log; exit 1; }
	mv $(CRE_BUILD)/results/5_2_route.odb $(CRE_BUILD)/results/5_2_route_unbalanced.odb
	mv $(CRE_BUILD)/results/5_2_route_repaired.odb $(CRE_BUILD)/results/5_2_route.odb
	$(ORFS) do-5_3_fillcell do-5_route do-5_route.sdc
	test -s $@

route: $(ROUTED_ODB)

# global routing alone, to judge a change of the floorplan or placement before detailed routing; make route
# then runs it again with detailed routing
GRT_ODB := $(CRE_BUILD)/results/5_1_grt.odb

$(GRT_ODB): $(CTS_ODB) $(CRE_BUILD)/keys/route
	rm -f $(CRE_BUILD)/results/5_* $(CRE_BUILD)/results/6_*
	$(ORFS) do-5_1_grt
	test -s $@

grt: $(GRT_ODB)

# metal fill, final reports, netlist, parasitics and the merged gds
$(CRE_BUILD)/keys/finish: $(CRE_BUILD)/keys/route cre-force
	$(call key_recipe,$(CRE_BUILD)/keys/route $(FINISH_FILES),finish)

$(FINAL_DEF): $(ROUTED_ODB) $(CRE_BUILD)/keys/finish
	rm -f $(CRE_BUILD)/results/6_*
	$(ORFS) do-finish
	test -s $@

$(FINAL_GDS): $(FINAL_DEF)
	$(ORFS) do-gds
	test -s $@

gds: $(FINAL_GDS)

# equivalence of the last netlist of the flow with the rtl, scan held off; below 256 tags the rtl
# reads its per-tag arrays with 8-bit tags, and a read past NUM_TAGS is x there, so x of the rtl is
# taken as any value (golden_x: dont_care): the allocator never hands out such a tag, and with x
# free the checker found no relation between the registers at 192 tags
EQ_DIR := $(CRE_BUILD)/eq
PLACED_ODB := $(CRE_BUILD)/results/3_3_place_gp.odb

$(CRE_BUILD)/keys/eqcheck: $(CRE_BUILD)/keys/place cre-force
	$(call key_recipe,$(CRE_BUILD)/keys/place $(RTL_FILES) tools/eq_netlist.tcl,$(CRE_PARAMS))

$(EQ_DIR)/pass: $(PLACED_DEF) $(CRE_BUILD)/keys/eqcheck
	rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
	$(GATESYN) ref --top $(CRE_TOP) --threads $(CRE_THREADS) $(foreach p,$(CRE_PARAMS),-G $(p)) $(foreach lib,$(SLOW_LIBS),--lib $(lib)) \
	  --remove-port scan_out -o $(EQ_DIR)/in/ref.v $(RTL_FILES) > $(EQ_DIR)/ref.log 2>&1
	CRE_ODB=$(PLACED_ODB) CRE_NET=$(EQ_DIR)/in/net.v $(LAYPNR) -threads $(CRE_THREADS) -exit tools/eq_netlist.tcl > $(EQ_DIR)/netlist.log 2>&1
	cp -r $(CRE_BUILD)/synth/stages $(EQ_DIR)/in/stages
	{ echo "input_paths:"; echo "  - ['in/ref.v', 'in/ref.v.boxes']"; echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(CRE_TOP)'"; echo "verilog_design2_top: '$(CRE_TOP)'"; \
	  echo "liberty_files: ['$(subst $(space),'$(comma)$(space)',$(strip $(SLOW_LIBS)))']"; \
	  echo "mode: replace"; echo "golden_x: dont_care"; echo "coarse_cells: true"; echo "control_rule: off"; \
	  echo "clock: [lnk5_clk, lnk4_clk, fab_clk, scan_clk]"; echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; echo "threads: $(CRE_THREADS)"; echo "budget_wall_s: 1200"; \
	  echo "report_json: report.json"; echo "log_file: eqcheck.log"; } > $(EQ_DIR)/job.yaml
	cd "$$(realpath $(EQ_DIR))" && $(EQCHECK) --config job.yaml > run.log 2>&1; status=$$?; tail -5 run.log; test $$status -eq 0
	touch $@

eqcheck: $(EQ_DIR)/pass

# the tool-neutral name that the Makefile and README use
equiv: eqcheck

# early sign-off on the placed layout
early: $(PLACED_DEF)
	signoff run signoff/cre.toml --early $(PLACED_DEF) -j $(CRE_THREADS)

# picture of the placed layout, for the documents
doc/images/cre_placed.png: $(PLACED_DEF) flow/picture.tcl flow/views.tcl
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(PLACED_DEF) PICTURE_PNG=$(abspath $@) \
	  openroad -no_splash -threads $(CRE_THREADS) -exit flow/picture.tcl > $(CRE_BUILD)/picture.log 2>&1
	test -s $@

# picture of the routed layout, for the readme, drawn with KLayout's Python module; PICTURE_RESULTS can name a
# copy of the results folder
PICTURE_RESULTS ?= $(CRE_BUILD)/results
PICTURE_PYTHON ?= $(or $(PYTHON_EXE),python3)
doc/images/cre_routed.png: $(PICTURE_RESULTS)/6_final.def flow/picture.py
	@mkdir -p $(@D)
	$(PICTURE_PYTHON) flow/picture.py --def $< $(addprefix --lef ,$(SYNTH_LEFS)) --png $@

picture: doc/images/cre_placed.png doc/images/cre_routed.png

# floorplan and scan targets on the placed layout
check-floorplan: $(PLACED_DEF)
	@CHECK_DEF=$(PLACED_DEF) openroad -no_splash -threads $(CRE_THREADS) -exit flow/check_floorplan.tcl 2>&1 | grep -E '^(PASS|FAIL|SKIP) |passed, '; \
	  test $${PIPESTATUS[0]} -eq 0

# placed timing per mode at the slow corner; a mode whose constraints name a missing object or leave an endpoint untimed fails
$(CRE_BUILD)/reports/placed_timing_%.txt: $(PLACED_DEF) $(SDC_FILES) flow/report_timing.tcl flow/endpoints.tcl
	@rm -f $@
	@TIMING_LIBS='$(SLOW_LIBS)' TIMING_ODB=$(PLACED_ODB) TIMING_SDC=constraints/cre_$*.sdc TIMING_MODE=$* \
	  $(LAYPNR) -threads $(CRE_THREADS) -exit flow/report_timing.tcl > $@.log 2>&1 || { grep -E '^\[ERROR|^Error' $@.log; exit 1; }
	@if grep -E "STA-03(49|51|63|66)|does nothing" $@.log; then echo "constraints of mode $* name objects that the netlist lacks"; exit 1; fi
	@grep -v -E '^(read |generated-by)' $@.log > $@
	@grep -E '^(mode|clock) ' $@

place-timing: $(PLACED_TIMING)

# netlist simulations of make signoff
include tools/netlist_sim.mk
