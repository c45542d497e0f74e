# the project's own measurements of the routed layout: eng_clk insertion and skew per mode, its high and low
# phases per mode and corner, utilization and slvt share, the idle power ratio from activity that poppy
# records on the RTL in the workload and idle runs, and the gating checks of the clock multiplexer's enables
#
# Include after tools.mk, which gives SLOW_LIBS and RTL_FILES.

MEASURE_TOP := $(firstword $(MAKEFILE_LIST))
MEASURE_BUILD ?= build/measure
RESULTS ?= build/cre/results
STAGE ?= 6_final
MEASURE_THREADS ?= 4
POPPY := poppy
ACTIVITY := $(MEASURE_BUILD)/activity

BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
MACRO_MODELS := $(shell python3 -c 'import tomllib; print(" ".join(f for m in tomllib.load(open("signoff/cre.toml", "rb")).get("macro", []) for f in m["model"]))')

# one corner's libraries a session: slow unless a target takes the fast list, whose file names differ only in
# the corner (the sram views have one corner)
FAST_LIBS ?= $(subst _SS_nldm_,_FF_nldm_,$(SLOW_LIBS))
MEASURE_LIBS = $(SLOW_LIBS)

MEASURE_OPENROAD = RESULTS=$(RESULTS) STAGE=$(STAGE) MEASURE_BUILD=$(abspath $(MEASURE_BUILD)) MEASURE_LIBS='$(MEASURE_LIBS)' \
  openroad -no_splash -threads $(MEASURE_THREADS) -exit

# runs one measurement script into a log and prints its verdicts; no verdict or a non-zero exit fails
define measure_run
	@mkdir -p $(MEASURE_BUILD)
	@start=$$(date +%s); $(2) $(MEASURE_OPENROAD) $(1) > $(3) 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL|FIGURE) ' $(3); \
	  echo "$(notdir $(3)): exit $$status after $$(( $$(date +%s) - start )) s"; \
	  if [ $$status -ne 0 ] || ! grep -qE '^PASS ' $(3) || grep -qE '^FAIL ' $(3); then \
	    grep -E '^(\[ERROR|Error|FAIL input)' $(3) | head -5; exit 1; fi
endef

PULSE_RUNS := $(foreach mode,full half,$(foreach corner,slow fast,measure-pulse-$(mode)-$(corner)))

.PHONY: measure measure-clock measure-clock-full measure-clock-half measure-cells measure-power measure-activity \
  measure-pulse $(PULSE_RUNS)

# the activity first, then the five measurements side by side, one thread each; the summary counts them
MEASURE_STEPS := measure-cells measure-clock-full measure-clock-half measure-power measure-pulse

measure:
	@mkdir -p $(MEASURE_BUILD) && rm -f $(MEASURE_BUILD)/*.status
	@$(MAKE) --no-print-directory -f $(MEASURE_TOP) measure-activity MEASURE_THREADS=$(MEASURE_THREADS) || true
	@for step in $(MEASURE_STEPS); do \
	  { $(MAKE) --no-print-directory -f $(MEASURE_TOP) $$step MEASURE_THREADS=1 > $(MEASURE_BUILD)/$$step.out 2>&1; \
	    echo $$? > $(MEASURE_BUILD)/$$step.status; } & \
	done; wait; \
	passed=0; failed=0; failures=""; \
	for step in $(MEASURE_STEPS); do \
	  echo "== $$step"; cat $(MEASURE_BUILD)/$$step.out; \
	  if [ "$$(cat $(MEASURE_BUILD)/$$step.status)" = 0 ]; then \
	    passed=$$((passed + 1)); \
	  else \
	    failed=$$((failed + 1)); failures="$$failures $$step"; \
	  fi; \
	done; \
	[ -z "$$failures" ] || echo "failed measurements:$$failures"; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

measure-clock: measure-clock-full measure-clock-half

measure-clock-full measure-clock-half: measure-clock-%:
	$(call measure_run,flow/measure_clock.tcl,MODE=$*,$(MEASURE_BUILD)/clock_$*.log)

# eng_clk phases in both modes at both corners, one session after another; every session runs
measure-pulse:
	@failed=""; for run in $(PULSE_RUNS); do \
	  $(MAKE) --no-print-directory -f $(MEASURE_TOP) $$run MEASURE_THREADS=$(MEASURE_THREADS) || failed="$$failed $$run"; \
	done; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi

measure-pulse-%-fast: MEASURE_LIBS = $(FAST_LIBS)

$(PULSE_RUNS): measure-pulse-%:
	$(call measure_run,flow/measure_pulse.tcl,MODE=$(firstword $(subst -, ,$*)) CORNER=$(lastword $(subst -, ,$*)),$(MEASURE_BUILD)/pulse_$*.log)

measure-cells:
	$(call measure_run,flow/measure_cells.tcl,,$(MEASURE_BUILD)/cells.log)

# gating checks of the clock multiplexer's enables at both corners, one session after another; every session runs.
# NETLIST on the command line replaces the final netlist, as for the netlist simulations.
CLK_MUX_NETLIST := $(if $(filter command line environment,$(origin NETLIST)),$(NETLIST),$(RESULTS)/$(STAGE).v)
CLK_MUX_SPEF ?= $(RESULTS)/$(STAGE).spef
CLK_MUX_RUNS := check-clk-mux-slow check-clk-mux-fast

.PHONY: check-clk-mux $(CLK_MUX_RUNS)

check-clk-mux:
	@failed=""; for run in $(CLK_MUX_RUNS); do \
	  $(MAKE) --no-print-directory -f $(MEASURE_TOP) $$run MEASURE_THREADS=$(MEASURE_THREADS) || failed="$$failed $$run"; \
	done; \
	if [ -n "$$failed" ]; then echo "check-clk-mux failed:$$failed"; exit 1; fi; \
	echo "check-clk-mux passed at both corners"

check-clk-mux-fast: MEASURE_LIBS = $(FAST_LIBS)

$(CLK_MUX_RUNS): check-clk-mux-%:
	$(call measure_run,flow/check_clk_mux.tcl,CORNER=$* NETLIST=$(CLK_MUX_NETLIST) SPEF=$(CLK_MUX_SPEF),$(MEASURE_BUILD)/clk_mux_$*.log)

measure-power: $(ACTIVITY)/workload.saif $(ACTIVITY)/idle.saif
	$(call measure_run,flow/measure_power.tcl,MODE=full WORKLOAD_SAIF=$(ACTIVITY)/workload.saif IDLE_SAIF=$(ACTIVITY)/idle.saif,$(MEASURE_BUILD)/power.log)

measure-activity: $(ACTIVITY)/workload.saif $(ACTIVITY)/idle.saif

# behavioural models of the kit cells that the RTL instantiates, from their Liberty functions; poppy records the
# activity of their pins only for modules that are not library cells
define MEASURE_KIT_CELLS
module AO22x2_ASAP7_75t_R (output Y, input A1, input A2, input B1, input B2);
  assign Y = (A1 & A2) | (B1 & B2);
endmodule
module INVx1_ASAP7_75t_R (output Y, input A);
  assign Y = ~A;
endmodule
module MAJx2_ASAP7_75t_R (output Y, input A, input B, input C);
  assign Y = (A & B) | (A & C) | (B & C);
endmodule
module OR3x1_ASAP7_75t_R (output Y, input A, input B, input C);
  assign Y = A | B | C;
endmodule
module DFFHQNx1_ASAP7_75t_R (output QN, input D, input CLK);
  reg state;
  always @(posedge CLK) state <= D;
  assign QN = ~state;
endmodule
module DFFLQNx1_ASAP7_75t_R (output QN, input D, input CLK);
  reg state;
  always @(negedge CLK) state <= D;
  assign QN = ~state;
endmodule
module ICGx4_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
  reg state;
  always_latch if (!CLK) state = ENA | SE;
  assign GCLK = CLK & state;
endmodule
module ICGx2_ASAP7_75t_SL (output GCLK, input ENA, input SE, input CLK);
  reg state;
  always_latch if (!CLK) state = ENA | SE;
  assign GCLK = CLK & state;
endmodule
endef

# prints the bench's steady window in ns, which the workload measures its throughput over
define MEASURE_WINDOW_PROBE
module measure_window;
  longint last = -1;
  always @(cre_tb.win_to)
    if (cre_tb.win_to >= 0)
      last = cre_tb.win_to;
  always @(cre_tb.cyc) begin
    if (cre_tb.win_to >= 0 && cre_tb.cyc == cre_tb.win_from)
      $$display("FIGURE window_start_ns %0.3f", $$realtime);
    if (cre_tb.cyc == last)
      $$display("FIGURE window_end_ns %0.3f", $$realtime);
  end
endmodule
endef

$(ACTIVITY):
	mkdir -p $@

# activity of one bench run over its measured window: the whole run first, which must pass and gives the
# window, then the same run recorded from the window's start and stopped at its end (poppy exits 1 there)
$(ACTIVITY)/%.saif: $(RTL_FILES) $(BENCH_FILES) $(MACRO_MODELS) tb/gate/cre_clk_mux_start.sv tools/measure.mk | $(ACTIVITY)
	$(file >$(ACTIVITY)/kit_cells.v,$(MEASURE_KIT_CELLS))
	$(file >$(ACTIVITY)/window.sv,$(MEASURE_WINDOW_PROBE))
	@rm -f $@
	@args=$$(python3 -c 'import json; print(next(p for p in json.load(open("design.json"))["bench"]["plusargs"] if p.split()[0] == "+test=$*"))'); \
	sources="$(ACTIVITY)/kit_cells.v $(MACRO_MODELS) $(RTL_FILES) $(BENCH_FILES) $(ACTIVITY)/window.sv tb/gate/cre_clk_mux_start.sv"; \
	$(POPPY) sim --threads $(MEASURE_THREADS) --top cre_tb --top measure_window --top cre_clk_mux_start --timescale 1ns/1ps $$sources \
	  $$args +period_ns=1 > $(ACTIVITY)/$*.log 2>&1; \
	if [ "$$(grep -vE '^(- |$$)' $(ACTIVITY)/$*.log | tail -1)" != "BENCH PASS" ]; then \
	  tail -5 $(ACTIVITY)/$*.log; echo "FAIL activity: the $* run did not pass"; exit 1; fi; \
	case $* in idle) from=idle_start_ns; to=idle_end_ns ;; *) from=window_start_ns; to=window_end_ns ;; esac; \
	start=$$(awk -v k=$$from '$$1 == "FIGURE" && $$2 == k {printf "%d", $$3 * 1000}' $(ACTIVITY)/$*.log); \
	end=$$(awk -v k=$$to '$$1 == "FIGURE" && $$2 == k {printf "%d", $$3 * 1000}' $(ACTIVITY)/$*.log); \
	if [ -z "$$start" ] || [ -z "$$end" ] || [ "$$end" -le "$$start" ]; then \
	  echo "FAIL activity: no window in the $* run (start '$$start' ps, end '$$end' ps)"; exit 1; fi; \
	$(POPPY) sim --threads $(MEASURE_THREADS) --top cre_tb --top measure_window --top cre_clk_mux_start --timescale 1ns/1ps $$sources \
	  $$args +period_ns=1 +vcd_arrays --activity $@.part --activity-scope cre_tb.dut --activity-from $$start \
	  -timeout $$end > $(ACTIVITY)/$*_window.log 2>&1; \
	if ! grep -q "^(DURATION $$((end - start)))" $@.part; then \
	  echo "FAIL activity: $@.part does not span $$start to $$end ps"; exit 1; fi; \
	mv $@.part $@; \
	echo "activity of the $* run ($$args) from $$start to $$end ps in $@"

# the eng_clk tree cluster by cluster, with one line per sink in $(MEASURE_BUILD)/tree_MODE.tsv
.PHONY: measure-tree measure-tree-full measure-tree-half
measure-tree: measure-tree-full measure-tree-half

measure-tree-full measure-tree-half: measure-tree-%:
	$(call measure_run,flow/measure_tree.tcl,MODE=$* TREE_SINKS=$(abspath $(MEASURE_BUILD))/tree_$*.tsv,$(MEASURE_BUILD)/tree_$*.log)
