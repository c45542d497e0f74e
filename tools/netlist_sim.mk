# netlist simulations with poppy: scan shift, four-state reset, rate switch, root gates, and the clock mux alone
#
# Each target prints one PASS or FAIL line and fails on anything that keeps a run
# from its summary line. The netlist is taken from NETLIST only when it is given on
# the command line, because the NETLIST of tools.mk is the synthesis output.

SHELL := /bin/bash
SIM_BUILD := build/sim
SIM_THREADS := 4
SIM_TIMEOUT ?= 1200
SIM_NETLIST := $(if $(filter command line environment,$(origin NETLIST)),$(NETLIST),build/cre/results/6_final.v)
CHAINS ?= build/cre/results/scan_chains.txt
SIM_MACROS := tb/models/fakeram_256x128.v tb/models/fakeram7_256x32.v
SIM_BENCH = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')

# four states from x, cell models without specify blocks (zero delay)
POPPY_SIM := poppy sim -nospecify --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --timescale 1ns/1ps

# reset lengths for reset-sim; empty keeps the specified minimum
RESET_ENG_NS ?=
RESET_FAB_EDGES ?=

# rate-switch run: lnk5_clk at 1.002 ns drifts against lnk4_clk, so the mux switches at every phase
SWITCH_SEED ?= 10
SWITCH_PERIOD_NS ?= 1.002

# root-gate runs: the bench's runs with their seeds from design.json, on the netlist or on the RTL
GATE_RUNS ?= $(shell python3 -c 'import json; print(" ".join(a.split()[0][len("+test="):] for a in json.load(open("design.json"))["bench"]["plusargs"]))')
GATE_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SIM_PLUSARGS = $(shell python3 -c 'import json; print(" ".join(a.replace(" ", ",") for a in json.load(open("design.json"))["bench"]["plusargs"]))')

.PHONY: scan-sim reset-sim switch-sim gate-sim gate-sim-rtl mux-sim

# $(1) name, $(2) run folder, $(3) commands that prepare the run, $(4) simulator arguments, $(5) extra log line required,
# $(6) design sources in place of the netlist and the macro models
define sim_recipe
	@rm -rf $(2) && mkdir -p $(2)
	@start=$$(date +%s); log=$(2)/sim.log; \
	finish() { echo "$$1 ($(or $(6),$(SIM_NETLIST)), $$(( $$(date +%s) - start )) s, log $$log)"; }; \
	fail() { finish "FAIL $(1): $$1"; exit 1; }; \
	for source in $(or $(6),$(SIM_NETLIST)); do test -s "$$source" || fail "$$source is missing"; done; \
	tclsh tb/gate/cell_models.tcl $(2)/cells > $(2)/prepare.log 2>&1 || fail "cell models: $$(tail -1 $(2)/prepare.log)"; \
	$(3) \
	timeout $(SIM_TIMEOUT) $(POPPY_SIM) -f $(2)/cells/cells.f $(or $(6),$(SIM_MACROS) $(SIM_NETLIST)) $(4) > $$log 2>&1; status=$$?; \
	summary=$$(grep -E '^(PASS|FAIL) $(1):' $$log | tail -1); \
	if [ $$status -eq 124 ]; then fail "time-out after $(SIM_TIMEOUT) s"; fi; \
	if [ -z "$$summary" ]; then \
	  fail "no summary line, simulator exit $$status: $$(grep -m 3 -E 'error|ERROR|fatal' $$log | tr '\n' ' ')"; fi; \
	if [ $$status -ne 0 ]; then fail "simulator exit $$status after: $$summary"; fi; \
	if [ -n "$(5)" ] && ! grep -q -x -E '$(5)' $$log; then fail "no '$(5)' line after: $$summary"; fi; \
	finish "$$summary"; \
	case "$$summary" in PASS*) exit 0;; *) exit 1;; esac
endef

# scan shift through every chain of the chain file
scan-sim:
	$(call sim_recipe,scan-sim,$(SIM_BUILD)/scan,\
	  test -s "$(CHAINS)" || fail "chain file $(CHAINS) is missing"; \
	  tclsh tb/gate/scan_chains.tcl $(CHAINS) $(SIM_BUILD)/scan/scan_chains.svh >> $(SIM_BUILD)/scan/prepare.log 2>&1 || \
	    fail "chain file: $$(grep -m 1 'scan chains:' $(SIM_BUILD)/scan/prepare.log)";,\
	  -I $(SIM_BUILD)/scan tb/gate/cre_scan_tb.sv --top cre_scan_tb,)

# the clock mux's handshake flops take a random start in the netlist runs, since its handshake keeps an unknown
MUX_START := tb/gate/cre_clk_mux_start.sv --top cre_clk_mux_start -D CRE_NETLIST

# four-state reset from x at the minimum reset lengths
reset-sim:
	$(call sim_recipe,reset-sim,$(SIM_BUILD)/reset,,\
	  tb/gate/cre_reset_tb.sv $(MUX_START) -D CRE_DUT=cre_reset_tb.dut --top cre_reset_tb $(if $(RESET_ENG_NS),+eng_reset_ns=$(RESET_ENG_NS)) \
	  $(if $(RESET_FAB_EDGES),+fab_reset_edges=$(RESET_FAB_EDGES)),)

# configuration handshake of cre_regs under fabric resets, on the RTL; the leaf gates need the cell models
REGS_SIM_DIR := $(SIM_BUILD)/regs
REGS_SIM_RTL := rtl/cre_sync.v rtl/cre_leaf_gate.v rtl/cre_gated_reg.v rtl/cre_regs.v

.PHONY: regs-sim

regs-sim:
	@rm -rf $(REGS_SIM_DIR) && mkdir -p $(REGS_SIM_DIR)
	@start=$$(date +%s); log=$(REGS_SIM_DIR)/sim.log; \
	finish() { echo "$$1 (RTL, $$(( $$(date +%s) - start )) s, log $$log)"; }; \
	fail() { finish "FAIL regs-sim: $$1"; exit 1; }; \
	for source in $(REGS_SIM_RTL) tb/cre_regs_tb.sv; do test -s "$$source" || fail "$$source is missing"; done; \
	tclsh tb/gate/cell_models.tcl $(REGS_SIM_DIR)/cells > $(REGS_SIM_DIR)/prepare.log 2>&1 || fail "cell models: $$(tail -1 $(REGS_SIM_DIR)/prepare.log)"; \
	timeout $(SIM_TIMEOUT) $(POPPY_SIM) -f $(REGS_SIM_DIR)/cells/cells.f $(REGS_SIM_RTL) tb/cre_regs_tb.sv --top cre_regs_tb > $$log 2>&1; status=$$?; \
	summary=$$(grep -E '^(PASS|FAIL) regs-sim:' $$log | tail -1); \
	if [ $$status -eq 124 ]; then fail "time-out after $(SIM_TIMEOUT) s"; fi; \
	if [ -z "$$summary" ]; then \
	  fail "no summary line, simulator exit $$status: $$(grep -m 3 -E 'error|ERROR|fatal' $$log | tr '\n' ' ')"; fi; \
	if [ $$status -ne 0 ]; then fail "simulator exit $$status after: $$summary"; fi; \
	finish "$$summary"; \
	case "$$summary" in PASS*) exit 0;; *) exit 1;; esac

# the bench's rate-switch run on the netlist, with the eng_clk pulse monitor
switch-sim:
	$(call sim_recipe,switch-sim,$(SIM_BUILD)/switch,,\
	  $(SIM_BENCH) tb/gate/cre_clock_monitor.sv $(MUX_START) --top cre_tb --top cre_clock_monitor \
	  +test=rateswitch +seed=$(SWITCH_SEED) +period_ns=$(SWITCH_PERIOD_NS),BENCH PASS)

# the clock mux alone: rate_sel changed and reversed at many phases of the link clocks, from a random start of
# its flops
MUX_SEED ?= 1
MUX_SOURCES := rtl/cre_clk_mux.v

mux-sim:
	$(call sim_recipe,mux-sim,$(SIM_BUILD)/mux,,\
	  tb/gate/cre_clk_mux_tb.sv --top cre_clk_mux_tb -initreg random:$(MUX_SEED) +seed=$(MUX_SEED),,$(MUX_SOURCES))

# $(1) name, $(2) run folder, $(3) design named in the summary, $(4) design sources, $(5) extra simulator arguments
define gate_recipe
	@rm -rf $(2) && mkdir -p $(2)
	@start=$$(date +%s); \
	finish() { echo "$$1 ($(3), $$(( $$(date +%s) - start )) s, logs in $(2))"; }; \
	fail() { finish "FAIL $(1): $$1"; exit 1; }; \
	test -n "$(strip $(GATE_RUNS))" || fail "no runs given"; \
	for source in $(4); do test -s "$$source" || fail "$$source is missing"; done; \
	tclsh tb/gate/cell_models.tcl $(2)/cells > $(2)/prepare.log 2>&1 || fail "cell models: $$(tail -1 $(2)/prepare.log)"; \
	passed=0; failures=""; \
	for run in $(GATE_RUNS); do \
	  args=$$(tr ' ' '\n' <<< "$(SIM_PLUSARGS)" | grep -m 1 "^+test=$$run," | tr ',' ' '); \
	  test -n "$$args" || fail "run $$run is not in design.json"; \
	  log=$(2)/$$run.log; run_start=$$(date +%s); \
	  timeout $(SIM_TIMEOUT) $(POPPY_SIM) -f $(2)/cells/cells.f $(SIM_MACROS) $(4) $(SIM_BENCH) tb/gate/cre_gate_monitor.sv $(5) \
	    tb/gate/cre_clk_mux_start.sv --top cre_clk_mux_start --top cre_tb --top cre_gate_monitor $$args > $$log 2>&1; status=$$?; \
	  summary=$$(grep -E '^(PASS|FAIL) gate-sim:' $$log | tail -1); \
	  if [ $$status -eq 124 ]; then result="FAIL: time-out after $(SIM_TIMEOUT) s"; \
	  elif [ -z "$$summary" ]; then result="FAIL: no summary line, simulator exit $$status: $$(grep -m 3 -E 'error|ERROR|fatal' $$log | tr '\n' ' ')"; \
	  elif [ $$status -ne 0 ]; then result="FAIL: simulator exit $$status after: $$summary"; \
	  elif ! grep -q -x 'BENCH PASS' $$log; then result="FAIL: no 'BENCH PASS' line after: $$summary"; \
	  else result="$$summary"; fi; \
	  echo "  $$run ($$(( $$(date +%s) - run_start )) s): $$result"; \
	  case "$$result" in PASS*) passed=$$((passed + 1));; *) failures="$$failures $$run";; esac; \
	done; \
	figures=$$(cat $(2)/*.log | awk '/^FIGURE gate_idle_periods / { periods += $$3 } \
	  /^FIGURE gate_close_cycles_/ { gate = substr($$2, 19); if (!(gate in longest) || $$3 > longest[gate]) longest[gate] = $$3 } \
	  /^FIGURE gate_close_bound_cycles / { bound = $$3 } \
	  END { printf "%d idle periods, bound %s cycles, longest close", periods, bound; \
	        split("ing sb lst bank rel meta", names, " "); for (i = 1; i <= 6; i++) printf " %s %s", names[i], longest[names[i]] }'); \
	if [ -n "$$failures" ]; then fail "$$passed of $(words $(GATE_RUNS)) runs passed, failed:$$failures; $$figures"; fi; \
	finish "PASS $(1): $$passed of $(words $(GATE_RUNS)) runs, $$figures"
endef

# the bench's runs on the netlist, with the root-gate monitor
gate-sim:
	$(call gate_recipe,gate-sim,$(SIM_BUILD)/gate,$(SIM_NETLIST),$(SIM_NETLIST),-D CRE_NETLIST)

# the same runs on the RTL; GATE_RTL= names other sources
gate-sim-rtl:
	$(call gate_recipe,gate-sim-rtl,$(SIM_BUILD)/gate_rtl,RTL,$(GATE_RTL),)
