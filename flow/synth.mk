# Synthesis of istres_utr to IHP SG13G2 cells, flat, with unit prefixes on every cell name

DESIGN_JSON ?= design.json
SYNTH_DIR ?= build/synth
SYNTH_NETLIST := $(SYNTH_DIR)/istres_utr.synth.v
SYNTH_SOURCES := $(shell jq -r '.files[]' $(DESIGN_JSON))

.PHONY: synth
synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): flow/synth.tcl $(DESIGN_JSON) $(SYNTH_SOURCES)
	mkdir -p $(SYNTH_DIR)
	TMPDIR=/tmp DESIGN_JSON=$(DESIGN_JSON) SYNTH_DIR=$(SYNTH_DIR) yosys -q -l $(SYNTH_DIR)/synth.log -c flow/synth.tcl
	cat $(SYNTH_DIR)/synth_units.txt
