# Floorplan and placement of istres_utr

NUM_THREADS ?= 8
OPENROAD ?= openroad
FLOW_DIR ?= build/flow
SYNTH_NETLIST ?= build/synth/istres_utr.synth.v
FUNC_SDC ?= constraints/func.sdc

PNR_ENV := NUM_THREADS=$(NUM_THREADS) NETLIST=$(SYNTH_NETLIST) FUNC_SDC=$(FUNC_SDC) FLOW_BUILD_DIR=$(abspath $(FLOW_DIR)) QT_QPA_PLATFORM=offscreen
PNR_COMMON := flow/setup.tcl flow/scan.tcl

FLOORPLAN_INPUTS := $(SYNTH_NETLIST) $(PNR_COMMON) flow/floorplan.tcl flow/pdn.tcl constraints/utmi_pin_order.txt
PLACE_INPUTS := $(FLOW_DIR)/1_floorplan.odb $(PNR_COMMON) flow/place.tcl $(FUNC_SDC)

.PHONY: floorplan place check-floorplan check-floorplan-bad FORCE

floorplan: $(FLOW_DIR)/1_floorplan.odb
place: $(FLOW_DIR)/2_place.odb

# Stage inputs by content
# A stage reruns only when the hash of its inputs changes, so a fresh
# checkout or a touched file does not redo hours of work. A stage's make
# settings (SETTINGS_stage) count as inputs too.
$(FLOW_DIR)/%.inputs: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(INPUTS_$*); $(if $(SETTINGS_$*),echo '$(SETTINGS_$*)';) } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

INPUTS_1_floorplan = $(FLOORPLAN_INPUTS)
INPUTS_2_place = $(PLACE_INPUTS)

# Each hash is taken once the files that it covers are made.
$(FLOW_DIR)/1_floorplan.inputs: $(SYNTH_NETLIST)
$(FLOW_DIR)/2_place.inputs: $(FLOW_DIR)/1_floorplan.odb

$(FLOW_DIR)/1_floorplan.odb: $(FLOW_DIR)/1_floorplan.inputs
	@mkdir -p $(FLOW_DIR)/logs
	$(PNR_ENV) $(OPENROAD) -no_init -exit flow/floorplan.tcl > $(FLOW_DIR)/logs/1_floorplan.log 2>&1 \
	  || { tail -20 $(FLOW_DIR)/logs/1_floorplan.log; exit 1; }
	@grep '^floorplan:' $(FLOW_DIR)/logs/1_floorplan.log

$(FLOW_DIR)/2_place.odb: $(FLOW_DIR)/2_place.inputs
	@mkdir -p $(FLOW_DIR)/logs
	$(PNR_ENV) $(OPENROAD) -no_init -exit flow/place.tcl > $(FLOW_DIR)/logs/2_place.log 2>&1 \
	  || { tail -20 $(FLOW_DIR)/logs/2_place.log; exit 1; }
	@grep '^place:' $(FLOW_DIR)/logs/2_place.log

# Routing congestion map of a placed database, by default the one after the
# clock tree; CONGESTION_DB names another. The picture and map are written
# beside the database.
CONGESTION_DB ?= $(FLOW_DIR)/3_cts.odb
.PHONY: congestion-map
congestion-map:
	CONGESTION_DB=$(CONGESTION_DB) $(PNR_ENV) $(OPENROAD) -no_init -exit scripts/congestion_map.tcl 2>&1 \
	  | grep -E '^(congestion:|ERROR)'; exit $${PIPESTATUS[0]}

# Floorplan and scan targets on the placed design
check-floorplan: $(FLOW_DIR)/2_place.odb
	FLOORPLAN_DB=$(FLOW_DIR)/1_floorplan.odb PLACE_DB=$(FLOW_DIR)/2_place.odb \
	  $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl

# The check must reject a database with known faults and name each of them.
BAD_CASE := tests/cases/check_floorplan_bad
check-floorplan-bad: $(FLOW_DIR)/2_place.odb
	PLACE_DB=$(FLOW_DIR)/2_place.odb BAD_DB=$(FLOW_DIR)/check_floorplan_bad.odb \
	  $(OPENROAD) -no_init -exit $(BAD_CASE)/break.tcl > $(FLOW_DIR)/logs/check_floorplan_bad.log 2>&1
	FLOORPLAN_DB=$(FLOW_DIR)/1_floorplan.odb PLACE_DB=$(FLOW_DIR)/check_floorplan_bad.odb \
	  $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl > $(FLOW_DIR)/check_floorplan_bad.txt 2>&1; \
	  status=$$?; cat $(FLOW_DIR)/check_floorplan_bad.txt | grep -E 'VIOLATION|check_floorplan'; \
	  if [ $$status -eq 0 ]; then echo "check_floorplan passed a bad database"; exit 1; fi
	@while read -r line; do \
	  grep -qF "VIOLATION: $$line" $(FLOW_DIR)/check_floorplan_bad.txt || { echo "not reported: $$line"; exit 1; }; \
	done < $(BAD_CASE)/expected.txt
	@echo "check_floorplan rejected the bad database as expected"
