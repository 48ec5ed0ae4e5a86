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

# bench, coverage of the design description, mutants
check-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants -j $(NUM_THREADS) --out build/signoff_function

# constraints and taps on the placed database
check-early: place
	signoff run $(SIGNOFF_CONFIG) --early build/flow/2_place.odb -j $(NUM_THREADS) --out build/signoff_early

ci: check-function check-early check-floorplan
