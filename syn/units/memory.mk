# Out-of-context build of the memory port: bridge and SDRAM controller

ROOT  := $(abspath ../..)
BUILD_DIR ?= $(ROOT)/build
BUILD := $(BUILD_DIR)/units/memory
CELLS := $(shell yosys-config --datdir)/ecp5
SEEDS ?= 1 2 3 4

# same options as the full-size build
SYNTH_OPTIONS ?= -abc9 -nowidelut

# ASYNC_FIFO can point at a trial copy of the FIFO
ASYNC_FIFO ?= $(ROOT)/rtl/shell/async_fifo.sv

RTL := $(ASYNC_FIFO) $(addprefix $(ROOT)/, \
  rtl/shell/fifo_ram.sv \
  rtl/wrappers/ecp5/ram_2rw.sv \
  rtl/wrappers/ecp5/ram_1r1w.sv \
  rtl/shell/reset_sync.sv \
  rtl/shell/memory_bridge.sv \
  rtl/shell/sdram_controller.sv \
  syn/units/memory_unit.sv)

ROUTES := $(foreach seed,$(SEEDS),$(BUILD)/seed$(seed).json)

all: $(ROUTES)
	python3 memory_report.py $(BUILD) $(SEEDS)

synth: $(BUILD)/memory_unit.json

$(BUILD)/memory_unit.json: $(RTL) memory.mk
	mkdir -p $(BUILD)
	TMPDIR=/tmp yosys -q -l $(BUILD)/yosys.log -p "read_verilog -lib $(CELLS)/cells_sim.v; \
	  read_slang --top memory_unit -v $(CELLS)/cells_bb.v $(RTL); hierarchy -check -top memory_unit; \
	  synth_ecp5 -top memory_unit $(SYNTH_OPTIONS) -json $@; tee -o $(BUILD)/utilization.txt stat"

# Route every seed and keep its log even when timing fails, so that the
# report step can judge each one. The clock targets come from memory_clocks.py,
# because --freq sets one target for every clock.
$(BUILD)/seed%.json: $(BUILD)/memory_unit.json memory_clocks.py
	-nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context \
	  --json $< --pre-pack memory_clocks.py --seed $* \
	  --report $@ --detailed-timing-report --log $(BUILD)/seed$*.log --quiet

# Pack the synthesized full design and check that every SDRAM pin has its
# registers in the I/O cell. TOP_JSON comes from make -C syn/top synth.
TOP_JSON ?= $(BUILD_DIR)/top/synth/levanter_top.json

iologic:
	mkdir -p $(BUILD)
	nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json $(TOP_JSON) \
	  --lpf $(ROOT)/constraints/levanter.lpf --run memory_iologic.py --log $(BUILD)/iologic.log --quiet

report:
	python3 memory_report.py $(BUILD) $(SEEDS)

clean:
	rm -rf $(BUILD)

.PHONY: all synth iologic report clean
