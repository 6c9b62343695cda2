# Out-of-context timing of the read filter units

ROOT      := $(abspath ../..)
BUILD_DIR ?= $(ROOT)/build
BUILD     := $(BUILD_DIR)/units/sweep
CELLS     := $(shell yosys-config --datdir)/ecp5
SEEDS     ?= 1 2

# let a failing report fail the target through tee
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

# same options as the full-size build
SYNTH_OPTIONS ?= -abc9 -nowidelut

# core clock, a third above its 50 MHz, with other clocks set in clocks.py
FREQUENCY ?= 67

UNITS ?= link_receiver link_monitor channel_settings event_segmenter event_normalizer \
         read_table event_queue memory_port chunk_scheduler target_store trace_capture \
         eject_transmitter register_block

# the lane takes about as long as all other units together
ifneq ($(LANE),)
UNITS += align_lane
endif

PACKAGE := $(ROOT)/rtl/read_filter/rf_pkg.sv
RTL := $(PACKAGE) \
       $(filter-out $(PACKAGE),$(wildcard $(ROOT)/rtl/read_filter/*.sv)) \
       $(wildcard $(ROOT)/rtl/wrappers/ecp5/*.sv)

LOGS := $(foreach unit,$(UNITS),$(foreach seed,$(SEEDS),$(BUILD)/$(unit)/seed$(seed).log))

all: $(LOGS)
	python3 report.py $(BUILD) --seeds "$(SEEDS)" $(UNITS) | tee $(BUILD)/report.md

synth: $(foreach unit,$(UNITS),$(BUILD)/$(unit)/synth.json)

report:
	python3 report.py $(BUILD) --seeds "$(SEEDS)" $(UNITS)

# synthesize one unit alone
$(BUILD)/%/synth.json: $(RTL) Makefile
	@mkdir -p $(@D)
	@echo "units: synthesizing $*"
	TMPDIR=/tmp yosys -q -l $(@D)/yosys.log -p "read_verilog -lib $(CELLS)/cells_sim.v; \
	  read_slang --top $* -v $(CELLS)/cells_bb.v $(RTL); hierarchy -check -top $*; \
	  synth_ecp5 -top $* $(SYNTH_OPTIONS) -json $@.part; tee -o $(@D)/utilization.txt stat"
	mv $@.part $@

# Place and route one seed. A failed timing target makes nextpnr exit with an
# error, so the exit code is ignored and the report judges the log instead.
define seed_rule
$(BUILD)/%/seed$(1).log: $(BUILD)/%/synth.json clocks.py
	@echo "units: placing and routing $$*, seed $(1)"
	-nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --threads 1 \
	  --json $$< --freq $(FREQUENCY) --pre-pack clocks.py --seed $(1) \
	  --report $$(@D)/seed$(1).json --log $$@.part --quiet
	mv $$@.part $$@
endef
$(foreach seed,$(SEEDS),$(eval $(call seed_rule,$(seed))))

# Attribute the cells of the full-size netlist, from `make -C syn/top synth`,
# to the rows of the estimate table.
FULL_NETLIST ?= $(BUILD_DIR)/top/synth/levanter_top.json

utilization:
	@mkdir -p $(BUILD)
	python3 utilization.py $(FULL_NETLIST) | tee $(BUILD)/utilization.md

# The same table from a full-size synthesis that keeps one module per instance.
# Nothing is optimized across unit boundaries there, so its total differs.
FULL_PACKAGES := $(wildcard $(ROOT)/rtl/read_filter/*_pkg.sv $(ROOT)/rtl/shell/eth/*_pkg.sv)
FULL_RTL := $(FULL_PACKAGES) \
            $(filter-out $(FULL_PACKAGES),$(wildcard $(ROOT)/rtl/read_filter/*.sv)) \
            $(wildcard $(ROOT)/rtl/wrappers/ecp5/*.sv) \
            $(wildcard $(ROOT)/rtl/shell/*.sv) \
            $(filter-out $(FULL_PACKAGES),$(wildcard $(ROOT)/rtl/shell/eth/*.sv))

$(BUILD)/hierarchy/statistics.json: $(FULL_RTL) Makefile
	@mkdir -p $(@D)
	@echo "units: synthesizing levanter_top with its hierarchy kept"
	TMPDIR=/tmp yosys -q -l $(@D)/yosys.log -p "read_verilog -lib $(CELLS)/cells_sim.v; \
	  read_slang --keep-hierarchy --top levanter_top -v $(CELLS)/cells_bb.v $(FULL_RTL); \
	  hierarchy -check -top levanter_top; synth_ecp5 -top levanter_top -noflatten $(SYNTH_OPTIONS); \
	  tee -q -o $@.part stat -json"
	mv $@.part $@

hierarchy: $(BUILD)/hierarchy/statistics.json
	python3 utilization.py --hierarchy $< | tee $(BUILD)/hierarchy/utilization.md

clean:
	rm -rf $(addprefix $(BUILD)/,$(UNITS))

.PHONY: all synth report utilization hierarchy clean
.SECONDARY:
