# istres-utr: one target rebuilds every result from the committed files
SHELL := /bin/bash
export TMPDIR := /tmp
NUM_THREADS ?= 8
SIGNOFF_CONFIG := signoff/istres_utr.toml

include flow/synth.mk
include flow/pnr.mk
-include flow/route.mk
-include signoff/checks.mk

.PHONY: all model check-function check-early check-floorplan ci signoff

all: place

# protocol models, outside CI
model:
	bash model/run.sh

# design description, bench, code coverage, mutants
check-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(NUM_THREADS) --out build/signoff_function

# constraints and taps on the placed database
check-early: place
	signoff run $(SIGNOFF_CONFIG) --early build/flow/2_place.odb -j $(NUM_THREADS) --out build/signoff_early

# CI: every step runs, then one summary line
# A step that fails and has a row of its own name in signoff/pending is a
# listed miss: it is printed with the row's reason and does not fail CI.
CI_STEPS := check-function clock-gates clock-gates-bad gate-dual gate-dual-bad synth place check-early \
  check-floorplan check-floorplan-bad
ci:
	@passed=0; failed=0; listed=0; failures=""; \
	for step in $(CI_STEPS); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  elif grep -q "^$$step " signoff/pending; then listed=$$((listed + 1)); \
	    echo "listed miss: $$(grep "^$$step " signoff/pending)"; \
	  else failed=$$((failed + 1)); failures="$$failures $$step"; fi; \
	done; \
	[ -z "$$failures" ] || echo "failed steps:$$failures"; \
	echo "$$passed passed, $$failed failed, $$listed listed misses"; \
	[ $$failed -eq 0 ]
