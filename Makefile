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
# The steps run in four lanes side by side, each lane in its order, and each
# step's output is printed once all are done. A step that fails and has a row
# of its own name in signoff/pending is a listed miss: it is printed with the
# row's reason and does not fail CI.
CI_LANES := check-function clock-gates,gate-dual,gate-dual-bad clock-gates-bad \
  synth,place,check-early,check-floorplan,check-floorplan-bad
comma := ,
CI_STEPS := $(subst $(comma), ,$(CI_LANES))
CI_DIR := build/ci
ci:
	@mkdir -p $(CI_DIR); rm -f $(CI_DIR)/*.log $(CI_DIR)/*.status; \
	for lane in $(CI_LANES); do \
	  ( for step in $$(echo $$lane | tr , ' '); do \
	      case $$step in synth|place|check-early|check-floorplan|check-floorplan-bad) threads=$(NUM_THREADS);; \
	        check-function) threads=4;; *) threads=3;; esac; \
	      if $(MAKE) --no-print-directory $$step NUM_THREADS=$$threads > $(CI_DIR)/$$step.log 2>&1; \
	      then echo pass > $(CI_DIR)/$$step.status; else echo fail > $(CI_DIR)/$$step.status; fi; \
	    done ) & \
	done; wait; \
	passed=0; failed=0; listed=0; failures=""; \
	for step in $(CI_STEPS); do \
	  echo "=== $$step"; cat $(CI_DIR)/$$step.log 2>/dev/null; \
	  if [ "$$(cat $(CI_DIR)/$$step.status 2>/dev/null)" = pass ]; then passed=$$((passed + 1)); \
	  elif grep -q "^$$step " signoff/pending; then listed=$$((listed + 1)); \
	    echo "listed miss: $$(grep "^$$step " signoff/pending)"; \
	  else failed=$$((failed + 1)); failures="$$failures $$step"; fi; \
	done; \
	[ -z "$$failures" ] || echo "failed steps:$$failures"; \
	echo "$$passed passed, $$failed failed, $$listed listed misses"; \
	[ $$failed -eq 0 ]
