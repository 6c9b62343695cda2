# Out-of-context timing of the per-read table
#
# make -f syn/units/read_table.mk -j2 BUILD_DIR=...

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
BUILD_DIR ?= $(ROOT)/build
BUILD := $(BUILD_DIR)/units/read_table
SEEDS ?= 1 2 3 4

# core clock, one third above its 50 MHz
FREQUENCY ?= 67

# same mapping as the full build in syn/top
SYNTH_OPTIONS ?= -abc9 -nowidelut

RTL := $(addprefix $(ROOT)/rtl/, \
  read_filter/rf_pkg.sv \
  wrappers/ecp5/ram_1r1w.sv \
  read_filter/read_table.sv)

ROUTES := $(foreach seed,$(SEEDS),$(BUILD)/seed$(seed).json)

all: $(ROUTES)
	python3 $(ROOT)/syn/lane/report.py $(BUILD) $(SEEDS)

synth: $(BUILD)/read_table.json

$(BUILD)/read_table.json: $(RTL) $(lastword $(MAKEFILE_LIST))
	mkdir -p $(BUILD)
	@echo "read_table: synthesis, log in $(BUILD)/yosys.log"
	echo "$(SYNTH_OPTIONS)" > $(BUILD)/synth_options.txt
	TMPDIR=/tmp yosys -q -l $(BUILD)/yosys.log -p "read_slang $(RTL) --top read_table; \
	  synth_ecp5 -top read_table $(SYNTH_OPTIONS) -json $@; tee -o $(BUILD)/utilization.txt stat"

# Route every seed and keep its log even when timing fails, so that the
# report step can judge and list each one.
$(BUILD)/seed%.json: $(BUILD)/read_table.json
	@echo "read_table: seed $*, log in $(BUILD)/seed$*.log"
	-nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context \
	  --json $< --freq $(FREQUENCY) --seed $* \
	  --report $@ --log $(BUILD)/seed$*.log --quiet

report:
	python3 $(ROOT)/syn/lane/report.py $(BUILD) $(SEEDS)

clean:
	rm -rf $(BUILD)

.PHONY: all synth report clean
