# hand-off views of the routed block: copies of the final gds, netlist and parasitics, and the abstract, the
# flat constraints of each mode and the timing models, written by laypnr from the final database; each model is
# then compared with sta's flat timing of the layout at its corner and mode
#
# Include after tools.mk, which gives CRE_BUILD, SLOW_LIBS, LAYPNR, SDC_FILES and the layout's targets.

VIEWS_TOP := $(firstword $(MAKEFILE_LIST))
VIEWS := $(CRE_BUILD)/views
VIEWS_WORK := $(CRE_BUILD)/views_work
VIEW_JOBS := 4
VIEW_MODES := full half shift
VIEW_RESULTS := $(CRE_BUILD)/results
FAST_LIBS := $(subst _SS_nldm_,_FF_nldm_,$(SLOW_LIBS))
STA := sta

VIEW_FILES := $(addprefix $(VIEWS)/cre.,gds lef v) $(VIEWS)/cre_ss.spef $(VIEWS)/cre_ff.spef $(VIEWS)/cre_scan_chains.txt \
  $(foreach mode,$(VIEW_MODES),$(VIEWS)/cre_$(mode).sdc) \
  $(foreach mode,$(VIEW_MODES),$(VIEWS)/cre_$(mode)_ss.lib $(VIEWS)/cre_$(mode)_ff.lib)
VIEW_COMPARES := $(foreach mode,$(VIEW_MODES),$(foreach corner,ss ff,$(VIEWS_WORK)/compare_$(mode)_$(corner).pass))
VIEW_BAD_COMPARE := $(VIEWS_WORK)/compare_bad_full_ss.pass
VIEW_CHECKS := $(foreach mode,$(VIEW_MODES),$(foreach corner,ss ff,$(VIEWS_WORK)/model_$(mode)_$(corner).pass $(VIEWS_WORK)/sdc_$(mode)_$(corner).pass)) \
  $(VIEW_COMPARES) $(VIEW_BAD_COMPARE)

# a model figure may differ from the flat layout's by this much (ps) before it needs an explanation
COMPARE_TOLERANCE := 2

# the models' constraints: the committed files without the input driving cell, which the model would otherwise
# count into every arc, and with their own sources taken from the same copy
MODEL_SDC := $(patsubst constraints/%,$(VIEWS_WORK)/constraints/%,$(SDC_FILES))

.PHONY: views view-files view-compare

# the layout first, on its own threads; then every view and check, one thread each, side by side
views:
	@$(MAKE) --no-print-directory -f $(VIEWS_TOP) gds || { echo "views: the layout did not reach gds"; exit 1; }
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -f $(VIEWS_TOP) -j $(VIEW_JOBS) view-files; status=$$?; \
	missing=0; for file in $(VIEW_FILES); do \
	  if [ -s $$file ]; then ls -l $$file | awk '{ printf "%12d  %s\n", $$5, $$9 }'; else echo "missing or empty: $$file"; missing=1; fi; \
	done; \
	for check in $(VIEW_CHECKS); do \
	  [ -f $$check ] || { echo "check not passed: $$(basename $$check .pass)"; missing=1; }; \
	done; \
	if [ $$status -eq 0 ] && [ $$missing -eq 0 ]; then \
	  cat $(VIEWS_WORK)/pins.txt; \
	  grep -h -E '^(PASS|clock-to-output)' $(patsubst %.pass,%.log,$(filter-out $(VIEW_COMPARES) $(VIEW_BAD_COMPARE),$(VIEW_CHECKS))); \
	  grep -H '^mean arrival' $(VIEW_FLAT_FIGURES:.txt=.log) | sed 's|^.*/||'; \
	  for check in $(VIEW_COMPARES); do echo "== $$(basename $$check .pass), tolerance $(COMPARE_TOLERANCE) ps"; \
	    grep -v ' figures of the model side' $${check%.pass}.log; done; \
	  echo "== the comparison on a bad model"; grep -E '^lnk5_clk +rel_ready +setup|^FAIL' $(VIEW_BAD_COMPARE:.pass=.log); \
	  echo "views: every file written and every check passed after $$(( $$(date +%s) - start )) s"; \
	else \
	  echo "views: FAIL, make exit $$status after $$(( $$(date +%s) - start )) s"; exit 1; \
	fi

view-files: $(VIEW_FILES) $(VIEW_CHECKS)

view-compare: $(VIEW_COMPARES)

# copies of the layout's own results
$(VIEWS)/cre.gds: $(FINAL_GDS)
	@mkdir -p $(@D)
	cp $< $@
	@test -s $@

$(VIEWS)/cre.v: $(FINAL_DEF)
	@mkdir -p $(@D)
	cp $(VIEW_RESULTS)/6_final.v $@
	@test -s $@

$(VIEWS)/cre_scan_chains.txt: $(FINAL_DEF)
	@mkdir -p $(@D)
	cp $(VIEW_RESULTS)/scan_chains.txt $@
	@test -s $@

# the platform has one extraction rule set, so both corners get the final extraction under their own names
$(VIEWS)/cre_ss.spef $(VIEWS)/cre_ff.spef: $(FINAL_DEF)
	@mkdir -p $(@D)
	cp $(VIEW_RESULTS)/6_final.spef $@
	@test -s $@

# one laypnr session: $(1) view, $(2) corners, $(3) more inputs, $(4) log
define view_session
	@mkdir -p $(VIEWS) $(VIEWS_WORK)
	@start=$$(date +%s); \
	VIEW=$(1) VIEW_OUTPUT=$@ VIEW_CORNERS='$(2)' VIEW_ODB=$(VIEW_RESULTS)/6_final.odb VIEW_SPEF=$(VIEW_RESULTS)/6_final.spef \
	  VIEW_LIBS_SLOW='$(SLOW_LIBS)' VIEW_LIBS_FAST='$(FAST_LIBS)' $(3) \
	  $(LAYPNR) -threads 1 -exit flow/write_views.tcl > $(4) 2>&1 \
	  || { grep -E '^(\[ERROR|Error)' $(4); echo "$(@F): laypnr failed, log $(4)"; rm -f $@; exit 1; }; \
	if grep -E "STA-03(49|51|63|66)|does nothing" $(4); then echo "$(@F): constraints name objects that the layout lacks"; rm -f $@; exit 1; fi; \
	echo "$(@F): $$(( $$(date +%s) - start )) s"
	@test -s $@ || { echo "$@ is missing or empty"; exit 1; }
endef

# abstract, the list of ports that the models are checked against, and the pin map
$(VIEWS)/cre.lef: $(FINAL_DEF) flow/write_views.tcl
	$(call view_session,lef,,VIEW_PORTS=$(VIEWS_WORK)/ports.txt VIEW_PINS=$(VIEWS_WORK)/pins.txt,$(VIEWS_WORK)/lef.log)
	@test -s $(VIEWS_WORK)/ports.txt && test -s $(VIEWS_WORK)/pins.txt

# flat constraints of each mode as the final layout reads them, both corners loaded so that the reference
# pins are the registers nearest the mean arrival at either; the driving cell loses the slow library's name
$(VIEWS)/cre_%.sdc: $(FINAL_DEF) $(SDC_FILES) flow/write_views.tcl
	$(call view_session,sdc,slow fast,VIEW_SDC=constraints/cre_$*.sdc,$(VIEWS_WORK)/sdc_$*.log)
	@sed -i -E '/^set_driving_cell/s/ -library [^ ]+//' $@
	@if grep -q -- '-library' $@; then echo "$@ still names a library"; rm -f $@; exit 1; fi

$(VIEWS_WORK)/constraints/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	@sed -e '/^[[:space:]]*set_driving_cell/d' -e 's|^source constraints/|source $(abspath $(@D))/|' $< > $@
	@if grep -q set_driving_cell $@; then echo "$@ keeps a driving cell"; rm -f $@; exit 1; fi

# timing models, one corner per session, since with both loaded the fast model takes the slow clock-to-output
$(VIEWS)/cre_%_ss.lib: $(FINAL_DEF) $(MODEL_SDC) flow/write_views.tcl tools/views_timing.tcl
	$(call view_session,lib,slow,VIEW_SDC=$(VIEWS_WORK)/constraints/cre_$*.sdc VIEW_LIBRARY=cre_$*_ss VIEW_TIMING=tools/views_timing.tcl,$(VIEWS_WORK)/lib_$*_ss.log)

$(VIEWS)/cre_%_ff.lib: $(FINAL_DEF) $(MODEL_SDC) flow/write_views.tcl tools/views_timing.tcl
	$(call view_session,lib,fast,VIEW_SDC=$(VIEWS_WORK)/constraints/cre_$*.sdc VIEW_LIBRARY=cre_$*_ff VIEW_TIMING=tools/views_timing.tcl,$(VIEWS_WORK)/lib_$*_ff.log)

# each model against the ports, with the fast one's clock-to-output below the slow one's
define model_check
	@VIEW_MODEL=$< VIEW_MODE=$* VIEW_WORK=$(VIEWS_WORK) VIEW_PORTS=$(VIEWS_WORK)/ports.txt $(1) \
	  $(STA) -no_splash -threads 1 -exit flow/check_view_model.tcl > $(@:.pass=.log) 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL|clock-to-output|slow model|Error)' $(@:.pass=.log); \
	  if [ $$status -ne 0 ] || ! grep -q '^PASS ' $(@:.pass=.log); then echo "$(@F:.pass=): failed, log $(@:.pass=.log)"; exit 1; fi
	@touch $@
endef

$(VIEWS_WORK)/model_%_ss.pass: $(VIEWS)/cre_%_ss.lib $(VIEWS)/cre.lef flow/check_view_model.tcl
	$(call model_check,)

$(VIEWS_WORK)/model_%_ff.pass: $(VIEWS)/cre_%_ff.lib $(VIEWS_WORK)/model_%_ss.pass flow/check_view_model.tcl
	$(call model_check,VIEW_SLOW_FIGURES=$(VIEWS_WORK)/cre_$*_ss.figures)

# each flat sdc read on the hand-off netlist and parasitics at both corners, from outside the repository; a
# warning other than the kit's own Liberty notes (1212) fails, since it is an object that the file names in vain
define sdc_check
	@mkdir -p $(VIEWS_WORK)/read_$*
	@log=$(abspath $(@:.pass=.log)); \
	cd $(VIEWS_WORK)/read_$* && VIEW_LIBS='$(1)' VIEW_NETLIST=$(abspath $(VIEWS)/cre.v) VIEW_SPEF=$(abspath $(VIEWS)/cre_$(2).spef) \
	  VIEW_SDC=$(abspath $(VIEWS)/cre_$*.sdc) $(STA) -no_splash -threads 1 -exit $(CURDIR)/flow/check_view_sdc.tcl > $$log 2>&1; \
	  status=$$?; \
	  if [ $$status -ne 0 ] || grep -E '^(Warning|Error)' $$log | grep -v '^Warning 1212:' || [ $$(grep -c '^worst slack' $$log) -ne 2 ]; then \
	    echo "$(@F:.pass=): failed, log $$log"; exit 1; fi; \
	  awk '/^worst slack max/ { setup = $$4 } /^worst slack min/ { hold = $$4 } \
	    END { printf "PASS $(@F:.pass=): read on the netlist and parasitics, worst setup %s ps, hold %s ps\n", setup, hold }' \
	    $$log | tee -a $$log
	@touch $@
endef

$(VIEWS_WORK)/sdc_%_ss.pass: $(VIEWS)/cre_%.sdc $(VIEWS)/cre.v $(VIEWS)/cre_ss.spef flow/check_view_sdc.tcl
	$(call sdc_check,$(SLOW_LIBS),ss)

$(VIEWS_WORK)/sdc_%_ff.pass: $(VIEWS)/cre_%.sdc $(VIEWS)/cre.v $(VIEWS)/cre_ff.spef flow/check_view_sdc.tcl
	$(call sdc_check,$(FAST_LIBS),ff)

# port timing of the flat layout with the models' constraints, one sta session per mode and corner
define flat_figures
	@mkdir -p $(VIEWS_WORK)
	@rm -f $@; start=$$(date +%s); \
	COMPARE_SIDE=flat COMPARE_MODE=$* COMPARE_FIGURES=$@ COMPARE_LIBS='$(2)' COMPARE_NETLIST=$(VIEWS)/cre.v \
	  COMPARE_SPEF=$(VIEWS)/cre_$(1).spef COMPARE_SDC=$(VIEWS_WORK)/constraints/cre_$*.sdc \
	  $(STA) -no_splash -threads 1 -exit flow/compare_views.tcl > $(@:.txt=.log) 2>&1; status=$$?; \
	if [ $$status -ne 0 ] || [ ! -s $@ ] || grep -E '^Error|STA-03(49|51|63|66)' $(@:.txt=.log) || ! grep -q '^mean arrival' $(@:.txt=.log); then \
	  rm -f $@; echo "$(@F): the flat session failed, log $(@:.txt=.log)"; exit 1; fi; \
	echo "$(@F): $$(( $$(date +%s) - start )) s"
endef

VIEW_FLAT_FIGURES := $(foreach mode,$(VIEW_MODES),$(foreach corner,ss ff,$(VIEWS_WORK)/flat_$(mode)_$(corner).txt))
.SECONDARY: $(VIEW_FLAT_FIGURES)

$(VIEWS_WORK)/flat_%_ss.txt: $(VIEWS)/cre.v $(VIEWS)/cre_ss.spef $(MODEL_SDC) flow/compare_views.tcl
	$(call flat_figures,ss,$(SLOW_LIBS))

$(VIEWS_WORK)/flat_%_ff.txt: $(VIEWS)/cre.v $(VIEWS)/cre_ff.spef $(MODEL_SDC) flow/compare_views.tcl
	$(call flat_figures,ff,$(FAST_LIBS))

# each model timed as the top reads it, against the flat figures; it runs every time, since the tolerance can be
# given on the command line
define compare_check
	@rm -f $@
	@COMPARE_SIDE=model COMPARE_MODE=$* COMPARE_MODEL=$< COMPARE_FIGURES=$(VIEWS_WORK)/model_figures_$*_$(1).txt \
	  COMPARE_FLAT_FIGURES=$(VIEWS_WORK)/flat_$*_$(1).txt COMPARE_TOLERANCE=$(COMPARE_TOLERANCE) \
	  $(STA) -no_splash -threads 1 -exit flow/compare_views.tcl > $(@:.pass=.log) 2>&1; status=$$?; \
	if [ $$status -ne 0 ] || ! grep -q '^PASS ' $(@:.pass=.log); then \
	  grep -E ' FAIL|^FAIL|^Error|^\([0-9]+\)' $(@:.pass=.log); echo "$(@F:.pass=): failed, log $(@:.pass=.log)"; exit 1; fi
	@touch $@
endef

$(VIEWS_WORK)/compare_%_ss.pass: $(VIEWS)/cre_%_ss.lib $(VIEWS_WORK)/flat_%_ss.txt flow/compare_views.tcl cre-force
	$(call compare_check,ss)

$(VIEWS_WORK)/compare_%_ff.pass: $(VIEWS)/cre_%_ff.lib $(VIEWS_WORK)/flat_%_ff.txt flow/compare_views.tcl cre-force
	$(call compare_check,ff)

# the comparison seen to fail: a copy of the full-rate slow model whose rel_ready setup asks 7 ps less must fail on
# that figure alone
VIEW_BAD_MODEL := $(VIEWS_WORK)/bad/cre_full_ss.lib

$(VIEW_BAD_COMPARE): $(VIEWS)/cre_full_ss.lib $(VIEWS_WORK)/flat_full_ss.txt flow/compare_views.tcl \
  tests/cases/model_rel_ready_setup_less.awk cre-force
	@rm -f $@
	@mkdir -p $(dir $(VIEW_BAD_MODEL))
	@awk -f tests/cases/model_rel_ready_setup_less.awk $< > $(VIEW_BAD_MODEL) || { echo "$(@F:.pass=): no bad model"; exit 1; }
	@COMPARE_SIDE=model COMPARE_MODE=full COMPARE_MODEL=$(VIEW_BAD_MODEL) COMPARE_FIGURES=$(dir $(VIEW_BAD_MODEL))model_figures_full_ss.txt \
	  COMPARE_FLAT_FIGURES=$(VIEWS_WORK)/flat_full_ss.txt COMPARE_TOLERANCE=$(COMPARE_TOLERANCE) \
	  $(STA) -no_splash -threads 1 -exit flow/compare_views.tcl > $(@:.pass=.log) 2>&1; status=$$?; \
	if [ $$status -eq 0 ] || grep -q '^Error' $(@:.pass=.log) || ! grep -qE '^lnk5_clk +rel_ready +setup .*FAIL' $(@:.pass=.log) \
	  || ! grep -qE '^FAIL cre_full_ss: 1 of ' $(@:.pass=.log); then \
	  echo "$(@F:.pass=): the comparison did not fail on rel_ready alone, log $(@:.pass=.log)"; exit 1; fi
	@touch $@
