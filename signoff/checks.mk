# Own sign-off checks: what the signoff command does not measure

FLOW_DIR ?= build/flow
OWN_DIR ?= build/own_checks
PYTHON_EXE ?= python3

FINAL_NETLIST ?= $(FLOW_DIR)/final.v
FINAL_ODB ?= $(FLOW_DIR)/final.odb
FINAL_GDS ?= $(FLOW_DIR)/final.gds
PLACE_ODB ?= $(FLOW_DIR)/2_place.odb

.PHONY: own-checks own-checks-bad signoff-steps scan-flush scan-flush-bad xcheck xcheck-bad \
        power-ratio power-ratio-bad power-estimate count-topmetal2 count-topmetal2-bad \
        check-reset-domains check-reset-domains-bad clock-gates clock-gates-bad gate-dual gate-dual-bad \
        check-handoff check-handoff-bad signoff-run

# Scan shift through every chain
# Until the routed netlist exists, the chains are flushed on the netlist
# written from the placed database, where they are stitched.
SCAN_NETLIST ?= $(if $(wildcard $(FINAL_NETLIST)),$(FINAL_NETLIST),$(OWN_DIR)/2_place.v)

$(OWN_DIR)/2_place.v: $(PLACE_ODB) scripts/scan_flush.tcl
	@mkdir -p $(@D)
	SCAN_DB=$(PLACE_ODB) SCAN_NETLIST=$@ openroad -no_init -exit scripts/scan_flush.tcl > $(OWN_DIR)/2_place_netlist.log 2>&1 \
	  || { tail -5 $(OWN_DIR)/2_place_netlist.log; exit 1; }

scan-flush: $(SCAN_NETLIST)
	$(PYTHON_EXE) scripts/scan_flush.py --netlist $(SCAN_NETLIST) --out $(OWN_DIR)/scan_flush

# The swap must fail chains 0 and 1 and leave the other eight flushing.
scan-flush-bad: $(SCAN_NETLIST)
	$(PYTHON_EXE) tests/cases/scan_flush_swap/swap.py $(SCAN_NETLIST) $(OWN_DIR)/scan_flush_swap.v
	$(PYTHON_EXE) scripts/scan_flush.py --netlist $(OWN_DIR)/scan_flush_swap.v --out $(OWN_DIR)/scan_flush_swap \
	  > $(OWN_DIR)/scan_flush_swap.txt; status=$$?; cat $(OWN_DIR)/scan_flush_swap.txt; \
	  failed=$$(awk '$$NF ~ /FAIL|scan_out/ && $$1 ~ /^[0-9]+$$/ {print $$1}' $(OWN_DIR)/scan_flush_swap.txt | tr '\n' ' '); \
	  if [ $$status -eq 0 ] || [ "$$failed" != "0 1 " ]; then \
	    echo "scan-flush did not reject exactly chains 0 and 1 (failed: $$failed)"; exit 1; fi
	@echo "scan-flush rejected the netlist with two scan inputs exchanged"

# Four-state reset check of the RTL
xcheck:
	scripts/xcheck.sh . $(OWN_DIR)/xcheck

xcheck-bad:
	tests/cases/xcheck_lost_reset/make_case.sh $(OWN_DIR)/xcheck_lost_reset/source
	scripts/xcheck.sh $(OWN_DIR)/xcheck_lost_reset/source $(OWN_DIR)/xcheck_lost_reset \
	  > $(OWN_DIR)/xcheck_lost_reset.txt; status=$$?; cat $(OWN_DIR)/xcheck_lost_reset.txt; \
	  if [ $$status -eq 0 ] || ! grep -q 'UNKNOWN utmi0_tx_valid' $(OWN_DIR)/xcheck_lost_reset.txt; then \
	    echo "xcheck did not find utmi0_tx_valid unknown"; exit 1; fi
	@echo "xcheck rejected the RTL without the tx_valid reset"

# The proxy, receiver and register gates change no output in any cycle, and the register block's
# reset handshakes end within their bound
gate-dual:
	scripts/gate_dual.sh . $(OWN_DIR)/gate_dual

# Each case must fail its unit in both seeds while the other units pass: the proxy without
# tunnel_in_reset among its flags, the register block without bus_clear or count_wake among its
# flags, and the register block with reset_wake undriven. The last must also miss the bound on its
# reset handshakes, since with one model of the region gates in both copies it changes no output.
gate-dual-bad:
	@failed=0; \
	for entry in gate_dual_lost_flag:proxy gate_dual_bus_clear:regs gate_dual_count_wake:regs \
	             gate_dual_region_reset_wake:regs:late; do \
	  IFS=: read -r name unit reason <<< "$$entry"; echo "gate-dual-bad: $$name"; \
	  tests/cases/$$name/make_case.sh $(OWN_DIR)/$$name/source || exit 1; \
	  scripts/gate_dual.sh $(OWN_DIR)/$$name/source $(OWN_DIR)/$$name > $(OWN_DIR)/$$name.txt; status=$$?; \
	  cat $(OWN_DIR)/$$name.txt; \
	  fails=$$(grep -c "^gate-dual $$unit: FAIL" $(OWN_DIR)/$$name.txt); \
	  others=$$(grep '^gate-dual [a-z]*: PASS' $(OWN_DIR)/$$name.txt | grep -vc "^gate-dual $$unit:"); \
	  late=$$(grep -c "^gate-dual $$unit: .* [1-9][0-9]* over the bound" $(OWN_DIR)/$$name.txt); \
	  if [ $$status -eq 0 ] || [ "$$fails" -ne 2 ] || [ "$$others" -ne 4 ] || { [ "$$reason" = late ] && [ "$$late" -ne 2 ]; }; then \
	    echo "gate-dual did not reject exactly $$unit in $$name"; failed=1; \
	  else echo "gate-dual rejected $$unit in $$name"; fi; \
	done; \
	exit $$failed

# No flop cleared asynchronously by another clock domain's reset
check-reset-domains:
	$(PYTHON_EXE) scripts/reset_domains.py --design design.json --out $(OWN_DIR)/reset_domains

# The case resets a link_rx_clk flop from the AND of both raw resets and must
# fail on that flop alone, not on its core_clk neighbour.
check-reset-domains-bad:
	@mkdir -p $(OWN_DIR)
	$(PYTHON_EXE) scripts/reset_domains.py --design tests/cases/reset_domains_bad/design.json \
	  --out $(OWN_DIR)/reset_domains_bad > $(OWN_DIR)/reset_domains_bad.txt; \
	  status=$$?; cat $(OWN_DIR)/reset_domains_bad.txt; \
	  if [ $$status -eq 0 ] || ! grep -q 'FAIL 1 flops on link_rx_clk cleared through u_reset_link_rx_core from core_rst_n' $(OWN_DIR)/reset_domains_bad.txt \
	    || grep -q 'core_q' $(OWN_DIR)/reset_domains_bad.txt; then \
	    echo "check-reset-domains did not reject exactly the link_rx_clk flop"; exit 1; fi
	@echo "check-reset-domains rejected the flop reset from the other domain's raw reset"

# Clock gates closed in idle and opened by each wake source (test=gates with probes)
# NEW_GATES adds the gates of the proxies, the receiver, the register block and the
# FIFO rows to the six regional gates.
CLOCK_GATES_DEFINES ?= -DNEW_GATES
clock-gates:
	CLOCK_GATES_DEFINES="$(CLOCK_GATES_DEFINES)" NUM_THREADS=$(NUM_THREADS) \
	  scripts/clock_gates.sh . $(OWN_DIR)/clock_gates

# The case drops the link-change wake of the tunnel gates and must fail on it.
clock-gates-bad:
	tests/cases/clock_gates_link_wake/make_case.sh $(OWN_DIR)/clock_gates_link_wake/source
	CLOCK_GATES_DEFINES="$(CLOCK_GATES_DEFINES)" NUM_THREADS=$(NUM_THREADS) \
	  scripts/clock_gates.sh $(OWN_DIR)/clock_gates_link_wake/source $(OWN_DIR)/clock_gates_link_wake \
	  > $(OWN_DIR)/clock_gates_link_wake.txt; status=$$?; cat $(OWN_DIR)/clock_gates_link_wake.txt; \
	  if [ $$status -eq 0 ] || ! grep -q 'u_cg_tunnel0 did not open for step "pcs_rx_locked falls"' $(OWN_DIR)/clock_gates_link_wake.txt; then \
	    echo "clock-gates did not find the tunnel gate shut at the link change"; exit 1; fi
	@echo "clock-gates rejected the RTL without the link-change wake"

# No TopMetal2 in the block
count-topmetal2:
	$(PYTHON_EXE) scripts/count_topmetal2.py $(FINAL_GDS)

count-topmetal2-bad:
	@mkdir -p $(OWN_DIR)
	$(PYTHON_EXE) tests/cases/topmetal2_rectangle/make_gds.py $(OWN_DIR)/topmetal2_rectangle.gds
	$(PYTHON_EXE) scripts/count_topmetal2.py $(OWN_DIR)/topmetal2_rectangle.gds > $(OWN_DIR)/topmetal2_rectangle.txt; \
	  status=$$?; cat $(OWN_DIR)/topmetal2_rectangle.txt; \
	  if [ $$status -ne 1 ] || ! grep -q ': 1 TopMetal2 shapes' $(OWN_DIR)/topmetal2_rectangle.txt; then \
	    echo "count-topmetal2 did not find the one rectangle"; exit 1; fi
	@echo "count-topmetal2 rejected the GDS with a TopMetal2 rectangle"

# Idle against full-load standard-cell power
# The parasitics are the flow's, else those that the signoff run extracted.
POWER_NETLIST ?= $(FINAL_NETLIST)
POWER_ODB ?= $(FINAL_ODB)
POWER_SPEF ?= $(firstword $(wildcard $(FLOW_DIR)/final.spef build/signoff/istres_utr/parasitics/*typ*.spef))
POWER_ARGUMENTS = --netlist $(POWER_NETLIST) --odb "$(POWER_ODB)" --spef "$(POWER_SPEF)" --out $(OWN_DIR)/power_ratio

power-ratio:
	$(PYTHON_EXE) scripts/power_ratio.py $(POWER_ARGUMENTS)

# The tight budget holds link_tx_clk to 0.5 mW in idle and every other domain
# to 100 mW, so the domain check must reject that one figure alone.
power-ratio-bad:
	$(PYTHON_EXE) scripts/power_ratio.py $(POWER_ARGUMENTS) --limit 1 > $(OWN_DIR)/power_ratio_limit.txt; \
	  status=$$?; cat $(OWN_DIR)/power_ratio_limit.txt; \
	  if [ $$status -eq 0 ] || ! grep -q 'full-load standard-cell power, limit 1%' $(OWN_DIR)/power_ratio_limit.txt; then \
	    echo "power-ratio did not reject a ratio over a 1% limit"; exit 1; fi
	@echo "power-ratio rejected the ratio at a 1% limit"
	$(PYTHON_EXE) scripts/power_domains.py --out $(OWN_DIR)/power_ratio \
	  --budget tests/cases/power_budget_tight/budget.toml > $(OWN_DIR)/power_budget_tight.txt; \
	  status=$$?; grep '^power_domains' $(OWN_DIR)/power_budget_tight.txt; \
	  if [ $$status -eq 0 ] || [ "$$(grep -c ' over its budget' $(OWN_DIR)/power_budget_tight.txt)" != 1 ] \
	    || ! grep -q '^power_domains: idle link_tx_clk: .* over its budget of 0.5 mW' $(OWN_DIR)/power_budget_tight.txt; then \
	    echo "power-ratio did not reject exactly link_tx_clk in idle"; exit 1; fi
	@echo "power-ratio rejected link_tx_clk over its tight idle budget"

# Idle against full load on the global-route database, with the flow's
# parasitics estimate, to judge a change before detailed routing. It is held
# to 17%, a point under the target, for what extraction may add.
$(OWN_DIR)/4_grt.v: $(FLOW_DIR)/4_grt.odb scripts/scan_flush.tcl
	@mkdir -p $(@D)
	SCAN_DB=$(FLOW_DIR)/4_grt.odb SCAN_NETLIST=$@ openroad -no_init -exit scripts/scan_flush.tcl > $(OWN_DIR)/4_grt_netlist.log 2>&1 \
	  || { tail -5 $(OWN_DIR)/4_grt_netlist.log; exit 1; }

power-estimate: $(OWN_DIR)/4_grt.v
	$(PYTHON_EXE) scripts/power_ratio.py --netlist $(OWN_DIR)/4_grt.v --odb $(FLOW_DIR)/4_grt.odb \
	  --estimate global_routing --limit 17 --threads $(NUM_THREADS) --out $(OWN_DIR)/power_estimate

# Hand-off views read back as the chip reads them
HANDOFF_FLOORPLAN ?= $(FLOW_DIR)/1_floorplan.odb
HANDOFF_CHECK = $(PYTHON_EXE) scripts/check_handoff.py --floorplan $(HANDOFF_FLOORPLAN) --limits signoff/istres_utr.limits.toml

check-handoff: handoff
	NUM_THREADS=$(NUM_THREADS) $(HANDOFF_CHECK) --views $(HANDOFF_DIR) --out $(OWN_DIR)/check_handoff

# The broken copy must fail on every one of its faults.
HANDOFF_BAD_CASE := tests/cases/handoff_bad
check-handoff-bad: handoff
	@mkdir -p $(OWN_DIR)
	$(PYTHON_EXE) $(HANDOFF_BAD_CASE)/break_views.py $(HANDOFF_DIR) $(OWN_DIR)/handoff_bad/views
	NUM_THREADS=$(NUM_THREADS) $(HANDOFF_CHECK) --views $(OWN_DIR)/handoff_bad/views --out $(OWN_DIR)/handoff_bad/check \
	  > $(OWN_DIR)/handoff_bad.txt; status=$$?; grep -E 'MISMATCH|ERROR|check_handoff' $(OWN_DIR)/handoff_bad.txt; \
	  if [ $$status -ne 1 ]; then echo "check_handoff did not reject the broken views (exit $$status)"; exit 1; fi
	@while read -r line; do \
	  grep -qF "MISMATCH: $$line" $(OWN_DIR)/handoff_bad.txt || { echo "not reported: $$line"; exit 1; }; \
	done < $(HANDOFF_BAD_CASE)/expected.txt
	@echo "check_handoff rejected the broken views as expected"

# Step lists with one summary table
# Every step runs, so that one failure does not hide the next.
define run_steps
	@mkdir -p $(OWN_DIR); rm -f $(OWN_DIR)/$(1).summary; \
	for step in $(2); do \
	  echo "=== $$step"; \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step; then result=pass; else result=FAIL; fi; \
	  printf '%-22s %-5s %6d s\n' $$step $$result $$(( $$(date +%s) - start )) >> $(OWN_DIR)/$(1).summary; \
	done; \
	echo "=== $(1) summary"; cat $(OWN_DIR)/$(1).summary; \
	! grep -q ' FAIL ' $(OWN_DIR)/$(1).summary
endef

OWN_CHECKS := scan-flush xcheck power-ratio count-topmetal2 check-reset-domains clock-gates gate-dual check-handoff
own-checks:
	$(call run_steps,own-checks,$(OWN_CHECKS))

own-checks-bad:
	$(call run_steps,own-checks-bad,$(addsuffix -bad,$(OWN_CHECKS)))

# Sign-off: the flow to GDS, then the signoff command beside the own checks,
# the floorplan check and the clock report. The command takes NUM_THREADS
# and the own checks one to four more, so NUM_THREADS=11 fills the 15 cores.
# RECORD=1 (the run of record) writes runs/signoff.csv from the run.
# Only SIGNOFF PASS counts here: OPEN exits 0 but leaves pending rows.
SIGNOFF_FLAGS := $(if $(RECORD),--record)
signoff-run:
	@mkdir -p $(OWN_DIR)
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) -j $(NUM_THREADS) --out build/signoff/istres_utr 2>&1 | tee $(OWN_DIR)/signoff_run.log
	@tail -n 1 $(OWN_DIR)/signoff_run.log | grep -q '^SIGNOFF PASS'

SIGNOFF_STEPS := $(OWN_CHECKS) check-floorplan clock-report
signoff-steps:
	$(call run_steps,signoff-steps,$(SIGNOFF_STEPS))

signoff: finish
	@mkdir -p $(OWN_DIR); rm -f $(OWN_DIR)/signoff.summary
	@( start=$$(date +%s); 	  if $(MAKE) --no-print-directory signoff-run > $(OWN_DIR)/signoff_run.out 2>&1; then result=pass; else result=FAIL; fi; 	  printf '%-22s %-5s %6d s\n' signoff-run $$result $$(( $$(date +%s) - start )) > $(OWN_DIR)/signoff_run.summary ) & \
	$(MAKE) --no-print-directory signoff-steps; wait; \
	cat $(OWN_DIR)/signoff_run.summary $(OWN_DIR)/signoff-steps.summary > $(OWN_DIR)/signoff.summary; \
	echo "=== signoff summary"; cat $(OWN_DIR)/signoff.summary; tail -n 1 $(OWN_DIR)/signoff_run.log; \
	! grep -q ' FAIL ' $(OWN_DIR)/signoff.summary
