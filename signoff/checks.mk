# Own sign-off checks: what the signoff command does not measure

FLOW_DIR ?= build/flow
OWN_DIR ?= build/own_checks
PYTHON_EXE ?= python3

FINAL_NETLIST ?= $(FLOW_DIR)/final.v
FINAL_ODB ?= $(FLOW_DIR)/final.odb
FINAL_GDS ?= $(FLOW_DIR)/final.gds
PLACE_ODB ?= $(FLOW_DIR)/2_place.odb

.PHONY: own-checks own-checks-bad scan-flush scan-flush-bad xcheck xcheck-bad \
        power-ratio power-ratio-bad count-topmetal2 count-topmetal2-bad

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

scan-flush-bad: $(SCAN_NETLIST)
	$(PYTHON_EXE) tests/cases/scan_flush_swap/swap.py $(SCAN_NETLIST) $(OWN_DIR)/scan_flush_swap.v
	@if $(PYTHON_EXE) scripts/scan_flush.py --netlist $(OWN_DIR)/scan_flush_swap.v --out $(OWN_DIR)/scan_flush_swap; then \
	  echo "scan-flush passed a netlist with two scan inputs exchanged"; exit 1; fi
	@echo "scan-flush rejected the netlist with two scan inputs exchanged"

# Four-state reset check of the RTL
xcheck:
	scripts/xcheck.sh . $(OWN_DIR)/xcheck

xcheck-bad:
	tests/cases/xcheck_lost_reset/make_case.sh $(OWN_DIR)/xcheck_lost_reset/source
	@if scripts/xcheck.sh $(OWN_DIR)/xcheck_lost_reset/source $(OWN_DIR)/xcheck_lost_reset; then \
	  echo "xcheck passed the RTL without the tx_valid reset"; exit 1; fi
	@echo "xcheck rejected the RTL without the tx_valid reset"

# No TopMetal2 in the block
count-topmetal2:
	$(PYTHON_EXE) scripts/count_topmetal2.py $(FINAL_GDS)

count-topmetal2-bad:
	@mkdir -p $(OWN_DIR)
	$(PYTHON_EXE) tests/cases/topmetal2_rectangle/make_gds.py $(OWN_DIR)/topmetal2_rectangle.gds
	@if $(PYTHON_EXE) scripts/count_topmetal2.py $(OWN_DIR)/topmetal2_rectangle.gds; then \
	  echo "count-topmetal2 passed a GDS with a TopMetal2 rectangle"; exit 1; fi
	@echo "count-topmetal2 rejected the GDS with a TopMetal2 rectangle"
