SHELL := /bin/bash
BUILD ?= build
THREADS ?= 8

.PHONY: all test ci signoff signoff-run release run-1us-256 model clean

all: place

# the bench, its mutants, coverage and the lock, as sign-off judges them
test:
	signoff run signoff/cre.toml --only lock,design,bench,mutants,coverage -j 4 --out $(BUILD)/signoff/test

# continuous integration: every step runs, the summary counts them
CI_STEPS := test proof-tag-alloc proof-stream-lists proof-clk-mux mux-sim regs-sim gate-sim-rtl place check-floorplan equiv early

ci:
	@passed=0; failed=0; failures=""; \
	for step in $(CI_STEPS); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step THREADS=$(THREADS); then \
	    passed=$$((passed + 1)); \
	  else \
	    failed=$$((failed + 1)); failures="$$failures $$step"; \
	  fi; \
	done; \
	[ -z "$$failures" ] || echo "failed steps:$$failures"; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# sign-off: the layout from a clean checkout to gds, the sign-off command on it, then the project's own checks;
# every step runs, and the summary counts them
OWN_CHECKS := proof-bank-queue scan-sim reset-sim switch-sim gate-sim check-clk-mux measure
SIGNOFF_STEPS := signoff-run $(OWN_CHECKS)

signoff:
	@$(MAKE) --no-print-directory gds THREADS=$(THREADS) || { echo "the layout did not reach gds"; exit 1; }
	@passed=0; failed=0; failures=""; \
	for step in $(SIGNOFF_STEPS); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step THREADS=$(THREADS); then \
	    passed=$$((passed + 1)); \
	  else \
	    failed=$$((failed + 1)); failures="$$failures $$step"; \
	  fi; \
	done; \
	[ -z "$$failures" ] || echo "failed steps:$$failures"; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# the whole sign-off run on the final layout, recording its figures in runs/signoff.csv (committed after a run
# that moves them); only the verdict SIGNOFF PASS passes the step. Eight jobs take about 18 GB.
SIGNOFF_JOBS ?= 8
SIGNOFF_FLAGS ?=
SIGNOFF_RECORD ?= --record

signoff-run:
	@mkdir -p $(BUILD)
	signoff run signoff/cre.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/cre 2>&1 | tee $(BUILD)/signoff-run.log | tail -40
	@tail -1 $(BUILD)/signoff-run.log | grep -q "SIGNOFF PASS"

# the release: sign-off with the release bars, which compare the figures with runs/signoff.csv and so take
# no --record, then the hand-off views, the 1 us run at 256 tags and the protocol models; every step runs, and
# the summary counts them
RELEASE_STEPS := views run-1us-256 model

release:
	@$(MAKE) --no-print-directory signoff SIGNOFF_FLAGS=--release SIGNOFF_RECORD= THREADS=$(THREADS); status=$$?; \
	passed=0; failed=0; failures=""; \
	if [ $$status -eq 0 ]; then passed=1; else failed=1; failures=" signoff"; fi; \
	for step in $(RELEASE_STEPS); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step THREADS=$(THREADS); then \
	    passed=$$((passed + 1)); \
	  else \
	    failed=$$((failed + 1)); failures="$$failures $$step"; \
	  fi; \
	done; \
	[ -z "$$failures" ] || echo "failed release steps:$$failures"; \
	echo "release: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# map of the static drop on both rails from a sign-off run's ir folder; the check runs at the typical corner
IR_DIR ?= $(BUILD)/signoff/cre/ir
IR_PNG ?= doc/images/ir_drop.png
IR_SUPPLY ?= 0.7

.PHONY: ir-map
ir-map:
	python3 flow/ir_map.py --vdd $(IR_DIR)/VDD.voltage.csv --vss $(IR_DIR)/VSS.voltage.csv --supply $(IR_SUPPLY) --png $(IR_PNG)

run-1us-256:
	bash tb/run_1us_256.sh

# protocol models, outside continuous integration
model:
	bash model/run_models.sh $(BUILD)/model

# the tag allocator never offers a tag at or above NUM_TAGS, proved at 192 and 256 tags
.PHONY: proof-tag-alloc
proof-tag-alloc:
	@mkdir -p $(BUILD)/formal
	cd formal/tag_alloc && sby -f -j 2 --prefix $(abspath $(BUILD))/formal/tag_alloc tag_alloc.sby

# an end arriving at the bank array always finds one of its three queue entries free and at most two are held,
# given the release's proved rule on bank reads
.PHONY: proof-bank-queue
proof-bank-queue:
	@mkdir -p $(BUILD)/formal
	cd formal/bank_queue && sby -f -j 4 --prefix $(abspath $(BUILD))/formal/bank_queue bank_queue.sby

# the stream lists index their per-tag arrays only with tags below NUM_TAGS, at 192 and 256 tags, with the
# scoreboard's and the bank array's end tags bounded on those units
.PHONY: proof-stream-lists
proof-stream-lists:
	@mkdir -p $(BUILD)/formal
	cd formal/stream_lists && sby -f -j 4 --prefix $(abspath $(BUILD))/formal/stream_lists stream_lists.sby

# the clock mux never enables both link clocks once its start is over, for any order of clock edges and changes
# of rate_sel, and switches both ways
.PHONY: proof-clk-mux
proof-clk-mux:
	@mkdir -p $(BUILD)/formal
	cd formal/clk_mux && sby -f -j 2 --prefix $(abspath $(BUILD))/formal/clk_mux clk_mux.sby

include tools/tools.mk
include tools/measure.mk
include tools/views.mk

clean:
	rm -rf $(BUILD)/cre $(BUILD)/signoff

# hold multiplexers of the synthesized netlist, by unit and register group
.PHONY: count-hold-mux
count-hold-mux: $(NETLIST)
	python3 flow/count_hold_mux.py --groups $(NETLIST)
