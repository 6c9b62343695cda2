# Levanter prototype build

ROOT   := $(abspath ../..)
BUILD  := $(ROOT)/build/top
CELLS  := $(shell yosys-config --datdir)/ecp5
SEED   ?= 1
PLACER ?= heap

# packages first, for Icarus
PACKAGES := $(wildcard $(ROOT)/rtl/read_filter/*_pkg.sv $(ROOT)/rtl/shell/eth/*_pkg.sv)
RTL := $(PACKAGES) \
       $(filter-out $(PACKAGES),$(wildcard $(ROOT)/rtl/read_filter/*.sv)) \
       $(wildcard $(ROOT)/rtl/wrappers/ecp5/*.sv) \
       $(wildcard $(ROOT)/rtl/shell/*.sv) \
       $(filter-out $(PACKAGES),$(wildcard $(ROOT)/rtl/shell/eth/*.sv)) \
       $(EXTRA_RTL)
LPF := $(ROOT)/constraints/levanter.lpf
SIM_PRIMITIVES := $(wildcard $(ROOT)/tests/sim_primitives/*.v)

SYNTH_SETTINGS := yosys synth_ecp5 -top levanter_top -abc9
PNR_SETTINGS   := nextpnr-ecp5 --85k --package CABGA381 --speed 8 --placer $(PLACER) --seed $(SEED)

.PHONY: all lint pins synth pnr bit memory-test clean

all: bit

# check the RTL with all three front ends
lint:
	@echo "lint: verilator"
	verilator --lint-only -Wall --timing --timescale 1ns/1ps --top-module levanter_top \
	  lint.vlt $(RTL) $(SIM_PRIMITIVES)
	@echo "lint: icarus"
	@mkdir -p $(BUILD)/lint
	iverilog -g2012 -s levanter_top -o $(BUILD)/lint/levanter_top.vvp $(RTL) $(SIM_PRIMITIVES)
	@echo "lint: yosys read_slang"
	yosys -q -p "read_verilog -lib $(CELLS)/cells_sim.v; \
	  read_slang --top levanter_top -v $(CELLS)/cells_bb.v $(RTL); hierarchy -check -top levanter_top"
	@echo "lint: done"

# check every pin against the device database
pins:
	python3 check_pins.py $(LPF) $(ROOT)/rtl/shell/levanter_top.sv

synth:
	@mkdir -p $(BUILD)/synth
	@if python3 stamp.py changed $(BUILD)/synth/stamp "$(SYNTH_SETTINGS)" $(RTL) Makefile; then \
	  echo "synth: running yosys, log in $(BUILD)/synth/yosys.log"; \
	  yosys -q -l $(BUILD)/synth/yosys.log -p " \
	    read_verilog -lib $(CELLS)/cells_sim.v; \
	    read_slang --top levanter_top -v $(CELLS)/cells_bb.v $(RTL); \
	    hierarchy -check -top levanter_top; \
	    synth_ecp5 -top levanter_top -abc9 -json $(BUILD)/synth/levanter_top.json; \
	    tee -o $(BUILD)/synth/utilisation.txt stat" \
	  && python3 stamp.py save $(BUILD)/synth/stamp "$(SYNTH_SETTINGS)" $(RTL) Makefile; \
	else \
	  echo "synth: inputs unchanged"; \
	fi
	@grep -E "LUT4|TRELLIS_FF|DP16KD|MULT18X18D|EHXPLLL" $(BUILD)/synth/utilisation.txt | tail -n 5

pnr: synth pins
	@mkdir -p $(BUILD)/pnr
	@if python3 stamp.py changed $(BUILD)/pnr/stamp "$(PNR_SETTINGS)" \
	    $(BUILD)/synth/levanter_top.json $(LPF) place_png.py Makefile; then \
	  echo "pnr: running nextpnr, seed $(SEED), log in $(BUILD)/pnr/nextpnr.log"; \
	  nextpnr-ecp5 --85k --package CABGA381 --speed 8 --placer $(PLACER) --seed $(SEED) \
	    --json $(BUILD)/synth/levanter_top.json --lpf $(LPF) \
	    --textcfg $(BUILD)/pnr/levanter_top.config \
	    --write $(BUILD)/pnr/levanter_top_routed.json \
	    --report $(BUILD)/pnr/report.json --detailed-timing-report \
	    -l $(BUILD)/pnr/nextpnr.log -q \
	  && python3 place_png.py $(BUILD)/pnr/levanter_top_routed.json $(BUILD)/pnr/placement.png \
	  && python3 stamp.py save $(BUILD)/pnr/stamp "$(PNR_SETTINGS)" \
	    $(BUILD)/synth/levanter_top.json $(LPF) place_png.py Makefile; \
	else \
	  echo "pnr: inputs unchanged"; \
	fi
	@grep -E "Max frequency|Max delay" $(BUILD)/pnr/nextpnr.log | tail -n 20 | tee $(BUILD)/pnr/timing.txt

bit: pnr
	@mkdir -p $(BUILD)/bit
	@if python3 stamp.py changed $(BUILD)/bit/stamp "ecppack" $(BUILD)/pnr/levanter_top.config; then \
	  echo "bit: running ecppack"; \
	  ecppack --input $(BUILD)/pnr/levanter_top.config --bit $(BUILD)/bit/levanter_top.bit \
	  && python3 stamp.py save $(BUILD)/bit/stamp "ecppack" $(BUILD)/pnr/levanter_top.config; \
	else \
	  echo "bit: inputs unchanged"; \
	fi
	@ls -l $(BUILD)/bit/levanter_top.bit

# memory port testbench in Icarus
memory-test:
	@mkdir -p $(BUILD)/memory_tb
	iverilog -g2012 -s memory_tb -o $(BUILD)/memory_tb/memory_tb.vvp \
	  $(ROOT)/tests/shell/memory_tb.sv $(ROOT)/tests/shell/sdram_model.sv \
	  $(ROOT)/rtl/shell/reset_sync.sv $(ROOT)/rtl/shell/async_fifo.sv \
	  $(ROOT)/rtl/shell/memory_bridge.sv $(ROOT)/rtl/shell/sdram_controller.sv \
	  $(ROOT)/rtl/shell/sdram_pads.sv $(ROOT)/rtl/wrappers/ecp5/ram_1r1w.sv $(SIM_PRIMITIVES)
	cd $(BUILD)/memory_tb && vvp -n memory_tb.vvp +requests=400 +load=300 | tee memory_tb.log
	@grep -q "memory_tb: PASS" $(BUILD)/memory_tb/memory_tb.log

clean:
	rm -rf $(BUILD)
