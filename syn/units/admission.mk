# Out-of-context timing of the chunk scheduler and the per-read table together
#
# make -f syn/units/admission.mk -j3 BUILD_DIR=...

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
BUILD_DIR ?= $(ROOT)/build
BUILD := $(BUILD_DIR)/units/admission
CELLS := $(shell yosys-config --datdir)/ecp5
SEEDS ?= 1 2 3

# core clock, one third above its 50 MHz
FREQUENCY ?= 67

# same mapping as the full build in syn/top
SYNTH_OPTIONS ?= -abc9 -nowidelut

RTL := $(addprefix $(ROOT)/, \
  rtl/read_filter/rf_pkg.sv \
  rtl/wrappers/ecp5/ram_1r1w.sv \
  rtl/read_filter/chunk_scheduler.sv \
  rtl/read_filter/read_table.sv \
  syn/units/admission_unit.sv)

ROUTES := $(foreach seed,$(SEEDS),$(BUILD)/seed$(seed).log)

all: $(ROUTES)
	python3 $(ROOT)/syn/units/admission_report.py $(BUILD) $(SEEDS)

synth: $(BUILD)/admission_unit.json

$(BUILD)/admission_unit.json: $(RTL) $(lastword $(MAKEFILE_LIST))
	mkdir -p $(BUILD)
	@echo "admission: synthesis, log in $(BUILD)/yosys.log"
	echo "$(SYNTH_OPTIONS)" > $(BUILD)/synth_options.txt
	TMPDIR=/tmp yosys -q -l $(BUILD)/yosys.log -p "read_verilog -lib $(CELLS)/cells_sim.v; \
	  read_slang --top admission_unit -v $(CELLS)/cells_bb.v $(RTL); hierarchy -check -top admission_unit; \
	  synth_ecp5 -top admission_unit $(SYNTH_OPTIONS) -json $@.part; tee -o $(BUILD)/utilization.txt stat"
	mv $@.part $@

# Route every seed and keep its log even when timing fails, so that the
# report step can judge each one.
$(BUILD)/seed%.log: $(BUILD)/admission_unit.json
	@echo "admission: seed $*, log in $(BUILD)/seed$*.log"
	-nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --threads 1 \
	  --json $< --freq $(FREQUENCY) --seed $* \
	  --report $(BUILD)/seed$*.json --log $@.part --quiet
	mv $@.part $@

report:
	python3 $(ROOT)/syn/units/admission_report.py $(BUILD) $(SEEDS)

clean:
	rm -rf $(BUILD)

.PHONY: all synth report clean
.SECONDARY:
