# Clock tree, routing and finishing of istres_utr

CTS_INPUTS := $(FLOW_DIR)/2_place.odb flow/setup.tcl flow/cts.tcl flow/grt_adjust.tcl $(FUNC_SDC)
GRT_INPUTS := $(FLOW_DIR)/3_cts.odb flow/setup.tcl flow/grt.tcl flow/grt_adjust.tcl $(FUNC_SDC)
ROUTE_INPUTS := $(FLOW_DIR)/4_grt.odb flow/setup.tcl flow/route.tcl flow/grt_adjust.tcl $(FUNC_SDC)
ECO_INPUTS := $(FLOW_DIR)/4_route.odb flow/route.mk flow/setup.tcl flow/eco.tcl flow/eco_round.sh flow/grt_adjust.tcl $(FUNC_SDC) constraints/shift.sdc
ECO_CLOCK_INPUTS := $(FLOW_DIR)/5_eco.odb flow/route.mk flow/setup.tcl flow/eco.tcl flow/eco_round.sh flow/grt_adjust.tcl $(FUNC_SDC) constraints/shift.sdc
ECO_LAST_INPUTS := $(FLOW_DIR)/5_eco_clock.odb flow/route.mk flow/setup.tcl flow/eco.tcl flow/eco_round.sh flow/grt_adjust.tcl $(FUNC_SDC) constraints/shift.sdc
FINISH_INPUTS := $(FLOW_DIR)/5_eco_last.odb flow/setup.tcl flow/finish.tcl $(FUNC_SDC) constraints/shift.sdc

INPUTS_3_cts = $(CTS_INPUTS)
INPUTS_4_grt = $(GRT_INPUTS)
INPUTS_4_route = $(ROUTE_INPUTS)

# The router's round cap: 64 is the router's own default. A smaller cap
# gives a first look at a dirty route in bounded time.
ROUTE_END_ITER ?= 64
SETTINGS_4_route = ROUTE_END_ITER=$(ROUTE_END_ITER)
SETTINGS_5_eco = ROUTE_END_ITER=$(ROUTE_END_ITER)
INPUTS_5_eco = $(ECO_INPUTS)
SETTINGS_5_eco_clock = ROUTE_END_ITER=$(ROUTE_END_ITER)
INPUTS_5_eco_clock = $(ECO_CLOCK_INPUTS)
SETTINGS_5_eco_last = ROUTE_END_ITER=$(ROUTE_END_ITER)
INPUTS_5_eco_last = $(ECO_LAST_INPUTS)
INPUTS_final = $(FINISH_INPUTS)

# The input hash needs the previous stage's database, so that stage is
# built first. Only a change of content reruns a stage.
$(FLOW_DIR)/3_cts.inputs: | $(FLOW_DIR)/2_place.odb
$(FLOW_DIR)/4_grt.inputs: | $(FLOW_DIR)/3_cts.odb
$(FLOW_DIR)/4_route.inputs: | $(FLOW_DIR)/4_grt.odb
$(FLOW_DIR)/5_eco.inputs: | $(FLOW_DIR)/4_route.odb
$(FLOW_DIR)/5_eco_clock.inputs: | $(FLOW_DIR)/5_eco.odb
$(FLOW_DIR)/5_eco_last.inputs: | $(FLOW_DIR)/5_eco_clock.odb
$(FLOW_DIR)/final.inputs: | $(FLOW_DIR)/5_eco_last.odb

.PHONY: cts grt route eco finish clock-report clock-report-bad

cts: $(FLOW_DIR)/3_cts.odb
grt: $(FLOW_DIR)/4_grt.odb
route: $(FLOW_DIR)/4_route.odb
eco: $(FLOW_DIR)/5_eco_last.odb
finish: $(FLOW_DIR)/final.odb $(FLOW_DIR)/final.gds $(FLOW_DIR)/final_func.sdc $(FLOW_DIR)/final_shift.sdc

$(FLOW_DIR)/3_cts.odb: $(FLOW_DIR)/3_cts.inputs
	@mkdir -p $(FLOW_DIR)/logs
	$(PNR_ENV) $(OPENROAD) -no_init -exit flow/cts.tcl > $(FLOW_DIR)/logs/3_cts.log 2>&1 \
	  || { tail -20 $(FLOW_DIR)/logs/3_cts.log; exit 1; }
	@grep -E '^cts: (branch|.*mean latency|slow|fast)' $(FLOW_DIR)/logs/3_cts.log

$(FLOW_DIR)/4_grt.odb: $(FLOW_DIR)/4_grt.inputs
	@mkdir -p $(FLOW_DIR)/logs
	$(PNR_ENV) $(OPENROAD) -no_init -exit flow/grt.tcl > $(FLOW_DIR)/logs/4_grt.log 2>&1 \
	  || { tail -20 $(FLOW_DIR)/logs/4_grt.log; exit 1; }
	@grep -E '^grt:' $(FLOW_DIR)/logs/4_grt.log

$(FLOW_DIR)/4_route.odb: $(FLOW_DIR)/4_route.inputs
	@mkdir -p $(FLOW_DIR)/logs
	$(PNR_ENV) ROUTE_END_ITER=$(ROUTE_END_ITER) $(OPENROAD) -no_init -exit flow/route.tcl > $(FLOW_DIR)/logs/4_route.log 2>&1 \
	  || { tail -20 $(FLOW_DIR)/logs/4_route.log; exit 1; }
	@grep -E '^route:' $(FLOW_DIR)/logs/4_route.log

# Repair on sign-off's parasitics, as rounds on the routed database: one in
# func, then one in shift on its result for each corner, fast first. A round
# with nothing to repair copies its input, and so does a func round that
# leaves setup worse than it found it (flow/eco.tcl, at its end): its own
# database stays beside its output as .rejected.odb.
$(FLOW_DIR)/5_eco.odb: $(FLOW_DIR)/5_eco.inputs
	$(PNR_ENV) ROUTE_END_ITER=$(ROUTE_END_ITER) OPENROAD=$(OPENROAD) bash flow/eco_round.sh func \
	  $(abspath $(FLOW_DIR))/4_route.odb $(abspath $(FLOW_DIR))/5_eco_func.odb 5_eco_func
	$(PNR_ENV) ECO_CORNER=fast ROUTE_END_ITER=$(ROUTE_END_ITER) OPENROAD=$(OPENROAD) bash flow/eco_round.sh shift \
	  $(abspath $(FLOW_DIR))/5_eco_func.odb $(abspath $(FLOW_DIR))/5_eco_shift_fast.odb 5_eco_shift_fast
	$(PNR_ENV) ECO_CORNER=slow ROUTE_END_ITER=$(ROUTE_END_ITER) OPENROAD=$(OPENROAD) bash flow/eco_round.sh shift \
	  $(abspath $(FLOW_DIR))/5_eco_shift_fast.odb $(abspath $(FLOW_DIR))/5_eco.odb 5_eco_shift

# A clock round on the shift round's result: pads in front of the subtrees
# that the extracted routed database puts early (flow/eco.tcl, clock). On
# signoff-10, without it, utmi_clk skew was 0.682 ns against 0.6.
$(FLOW_DIR)/5_eco_clock.odb: $(FLOW_DIR)/5_eco_clock.inputs
	$(PNR_ENV) ROUTE_END_ITER=$(ROUTE_END_ITER) OPENROAD=$(OPENROAD) bash flow/eco_round.sh clock \
	  $(abspath $(FLOW_DIR))/5_eco.odb $(abspath $(FLOW_DIR))/5_eco_clock.odb 5_eco_clock

# A last func round on the clock round's result. Rerouting the repaired nets
# moves other paths too: on the first run of this chain the func round's
# 340 rerouted nets left a through-port input at -0.005 ns that was met
# before it. The round writes its parasitics and reports under the func
# round's names, and its own log.
# A last shift round follows it: on signoff-7 the shift round's router
# stopped, and after the fresh-session route of three trunk nets the round's
# own figures gave 7 shift hold endpoints at -0.019 ns at the fast corner,
# which no later round repaired. The recipe is an input of both stages.
$(FLOW_DIR)/5_eco_last.odb: $(FLOW_DIR)/5_eco_last.inputs
	$(PNR_ENV) ROUTE_END_ITER=$(ROUTE_END_ITER) OPENROAD=$(OPENROAD) bash flow/eco_round.sh func \
	  $(abspath $(FLOW_DIR))/5_eco_clock.odb $(abspath $(FLOW_DIR))/5_eco_last_func.odb 5_eco_last
	$(PNR_ENV) ECO_CORNER=fast ROUTE_END_ITER=$(ROUTE_END_ITER) OPENROAD=$(OPENROAD) bash flow/eco_round.sh shift \
	  $(abspath $(FLOW_DIR))/5_eco_last_func.odb $(abspath $(FLOW_DIR))/5_eco_last_shift_fast.odb 5_eco_last_shift_fast
	$(PNR_ENV) ECO_CORNER=slow ROUTE_END_ITER=$(ROUTE_END_ITER) OPENROAD=$(OPENROAD) bash flow/eco_round.sh shift \
	  $(abspath $(FLOW_DIR))/5_eco_last_shift_fast.odb $(abspath $(FLOW_DIR))/5_eco_last.odb 5_eco_last_shift

# final.odb, final.def and final.v come from one run.
$(FLOW_DIR)/final.odb: $(FLOW_DIR)/final.inputs
	@mkdir -p $(FLOW_DIR)/logs
	$(PNR_ENV) $(OPENROAD) -no_init -exit flow/finish.tcl > $(FLOW_DIR)/logs/5_finish.log 2>&1 \
	  || { tail -20 $(FLOW_DIR)/logs/5_finish.log; exit 1; }
	@grep -E '^final:' $(FLOW_DIR)/logs/5_finish.log

$(FLOW_DIR)/final_%.sdc: $(FLOW_DIR)/final.odb constraints/%.sdc
	$(PNR_ENV) HANDOFF_MODE=$* $(OPENROAD) -no_init -exit flow/finish.tcl > $(FLOW_DIR)/logs/5_sdc_$*.log 2>&1 \
	  || { tail -20 $(FLOW_DIR)/logs/5_sdc_$*.log; exit 1; }

# GDS
# The kit's technology file gets the LEFs by absolute path, so the DEF keeps
# its vias wherever it lies. The SRAMs' empty bit-cell placeholders are
# allowed to stay empty.
KIT := $(PDK_ROOT)/ihp-sg13g2
KLAYOUT_LEFS := $(KIT)/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef $(KIT)/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
  $(KIT)/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef $(KIT)/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
STREAM_GDS := $(KIT)/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
  $(KIT)/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_512x32_c2_bm_bist.gds $(KIT)/libs.ref/sg13g2_sram/gds/RM_IHPSG13_2P_512x32_c2_bm_bist.gds
LAYER_MAP := $(KIT)/libs.tech/klayout/tech/sg13g2.map

$(FLOW_DIR)/klayout.lyt: $(KIT)/libs.tech/klayout/tech/sg13g2.lyt
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(KLAYOUT_LEFS) --reference-dir $(abspath $(FLOW_DIR)) --map-files $(LAYER_MAP)

$(FLOW_DIR)/final.gds: $(FLOW_DIR)/final.odb $(FLOW_DIR)/klayout.lyt
	GDS_ALLOW_EMPTY='RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)' \
	  QT_QPA_PLATFORM=offscreen klayout -zz -rd design_name=istres_utr -rd in_def=$(FLOW_DIR)/final.def \
	  -rd in_files="$(STREAM_GDS)" -rd seal_file="" -rd out_file=$(FLOW_DIR)/final.tmp.gds \
	  -rd tech_file=$(FLOW_DIR)/klayout.lyt -rd layer_map=$(LAYER_MAP) \
	  -r $(FLOW_HOME)/util/def2stream.py > $(FLOW_DIR)/logs/5_gds.log 2>&1 \
	  || { tail -20 $(FLOW_DIR)/logs/5_gds.log; exit 1; }
	mv $(FLOW_DIR)/final.tmp.gds $@

# Clock report
# By default on the final database; CLOCK_DB names another. func runs
# first, so that shift reads its extraction.
CLOCK_DB ?= $(FLOW_DIR)/final.odb
clock-report: $(CLOCK_DB)
	@status=0; for mode in func shift; do \
	  CLOCK_MODE=$$mode CLOCK_DB=$(CLOCK_DB) $(PNR_ENV) $(OPENROAD) -no_init -exit scripts/clock_report.tcl 2>&1 \
	    | grep -v -E '^\[(INFO|WARNING)|^OpenROAD|^Features|^This program|^Components'; \
	  [ $${PIPESTATUS[0]} -eq 0 ] || status=1; \
	done; exit $$status

# Trunks and branches as built: driver, place, loads, routed length by layer
# and rule of every trunk net, and each branch from its port to its gate
TRUNK_DB ?= $(FLOW_DIR)/final.odb
.PHONY: trunk-record
trunk-record: $(TRUNK_DB)
	TRUNK_DB=$(TRUNK_DB) TRUNK_OUT=$(abspath $(FLOW_DIR))/../own_checks $(PNR_ENV) $(OPENROAD) -no_init -exit scripts/trunk_record.tcl 2>&1 \
	  | grep -v -E '^\[(INFO|WARNING)|^OpenROAD|^Features|^This program|^Components'; exit $${PIPESTATUS[0]}

# The report must reject a tree whose link gate is clocked late and name
# every missed target in the expected list.
CLOCK_BAD_CASE := tests/cases/clock_report_bad
clock-report-bad: $(FLOW_DIR)/3_cts.odb
	CTS_DB=$(FLOW_DIR)/3_cts.odb BAD_DB=$(FLOW_DIR)/clock_report_bad.odb $(PNR_ENV) \
	  $(OPENROAD) -no_init -exit $(CLOCK_BAD_CASE)/break.tcl > $(FLOW_DIR)/logs/clock_report_bad.log 2>&1 \
	  || { tail -20 $(FLOW_DIR)/logs/clock_report_bad.log; exit 1; }
	@rm -f $(FLOW_DIR)/clock_report_bad.txt; for mode in func shift; do \
	  CLOCK_MODE=$$mode CLOCK_DB=$(FLOW_DIR)/clock_report_bad.odb $(PNR_ENV) $(OPENROAD) -no_init -exit scripts/clock_report.tcl \
	    > $(FLOW_DIR)/clock_report_bad.$$mode.txt 2>&1; status=$$?; cat $(FLOW_DIR)/clock_report_bad.$$mode.txt >> $(FLOW_DIR)/clock_report_bad.txt; \
	  grep -E 'MISSED|clock_report' $(FLOW_DIR)/clock_report_bad.$$mode.txt; \
	  if [ $$status -eq 0 ]; then echo "clock_report passed a bad database in $$mode"; exit 1; fi; \
	done
	@while read -r line; do \
	  grep -qF "MISSED: $$line" $(FLOW_DIR)/clock_report_bad.txt || { echo "not reported: $$line"; exit 1; }; \
	done < $(CLOCK_BAD_CASE)/expected.txt
	@echo "clock_report rejected the bad database as expected"

# Hand-off views
# Each timing view is written in a session of its own, one corner at a time.
HANDOFF_DIR ?= $(FLOW_DIR)/../handoff
HANDOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_COPIES := $(addprefix $(HANDOFF_DIR)/,istres_utr.gds istres_utr.v istres_utr_func.sdc istres_utr_shift.sdc \
  utmi_pin_order.txt $(foreach corner,$(HANDOFF_CORNERS),istres_utr_$(corner).spef))
HANDOFF_VIEWS := $(HANDOFF_COPIES) $(HANDOFF_DIR)/istres_utr.lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/istres_utr_$(corner).lib)

.PHONY: handoff
handoff: $(HANDOFF_VIEWS)
	@ls -l $(HANDOFF_VIEWS)

# The netlist and the SPEF files come from the run that writes final.odb.
$(FLOW_DIR)/final.v $(FLOW_DIR)/final.spef $(FLOW_DIR)/final_slow.spef $(FLOW_DIR)/final_fast.spef: $(FLOW_DIR)/final.odb

$(HANDOFF_DIR)/istres_utr.gds: $(FLOW_DIR)/final.gds
$(HANDOFF_DIR)/istres_utr.v: $(FLOW_DIR)/final.v
$(HANDOFF_DIR)/istres_utr_func.sdc: $(FLOW_DIR)/final_func.sdc
$(HANDOFF_DIR)/istres_utr_shift.sdc: $(FLOW_DIR)/final_shift.sdc
$(HANDOFF_DIR)/utmi_pin_order.txt: constraints/utmi_pin_order.txt
$(HANDOFF_DIR)/istres_utr_slow_1p08V_125C.spef: $(FLOW_DIR)/final_slow.spef
$(HANDOFF_DIR)/istres_utr_typ_1p20V_25C.spef: $(FLOW_DIR)/final.spef
$(HANDOFF_DIR)/istres_utr_fast_1p32V_m40C.spef: $(FLOW_DIR)/final_fast.spef
$(HANDOFF_COPIES):
	@mkdir -p $(@D)
	cp $< $@

HANDOFF_INPUTS := $(FLOW_DIR)/final.odb flow/setup.tcl flow/handoff.tcl

$(HANDOFF_DIR)/istres_utr.lef: $(HANDOFF_INPUTS)
	@mkdir -p $(@D) $(FLOW_DIR)/logs
	$(PNR_ENV) HANDOFF_DIR=$(HANDOFF_DIR) $(OPENROAD) -no_init -exit flow/handoff.tcl > $(FLOW_DIR)/logs/6_handoff_abstract.log 2>&1 \
	  || { tail -20 $(FLOW_DIR)/logs/6_handoff_abstract.log; exit 1; }
	@grep '^handoff:' $(FLOW_DIR)/logs/6_handoff_abstract.log

$(HANDOFF_DIR)/istres_utr_%.lib: $(HANDOFF_INPUTS) $(FLOW_DIR)/final.spef $(FLOW_DIR)/final_slow.spef $(FLOW_DIR)/final_fast.spef $(FUNC_SDC)
	@mkdir -p $(@D) $(FLOW_DIR)/logs
	$(PNR_ENV) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_CORNER=$* $(OPENROAD) -no_init -exit flow/handoff.tcl > $(FLOW_DIR)/logs/6_handoff_$*.log 2>&1 \
	  || { tail -20 $(FLOW_DIR)/logs/6_handoff_$*.log; exit 1; }
	@grep '^handoff:' $(FLOW_DIR)/logs/6_handoff_$*.log
