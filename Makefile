SHELL := /bin/bash
BUILD ?= build
THREADS ?= 8

.PHONY: all test ci model clean

all: place

# the bench, its mutants and the lock, as sign-off judges them
test:
	signoff run signoff/cre.toml --only lock,design,bench,mutants -j 4 --out $(BUILD)/signoff/test

# continuous integration: every step runs, the summary counts them
CI_STEPS := test place check-floorplan equiv early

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

# protocol models, outside continuous integration
model:
	bash model/run_models.sh $(BUILD)/model

include tools/tools.mk

clean:
	rm -rf $(BUILD)/cre $(BUILD)/signoff
