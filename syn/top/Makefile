# Levanter prototype build

ROOT   := $(abspath ../..)
BUILD_DIR ?= $(ROOT)/build
BUILD  := $(BUILD_DIR)/top
CELLS  := $(shell yosys-config --datdir)/ecp5
SEED   ?= 1
PLACER ?= static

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

SYNTH_OPTIONS  ?= -abc9 -nowidelut
SYNTH_SETTINGS := yosys synth_ecp5 -top levanter_top $(SYNTH_OPTIONS)
ROUTER ?= router2
THREADS ?= 4
PNR_SETTINGS   := nextpnr-ecp5 --85k --package CABGA381 --speed 8 --placer $(PLACER) --router $(ROUTER) --seed $(SEED)

.PHONY: all lint pins synth pack pnr bit memory-test clean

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
	    synth_ecp5 -top levanter_top $(SYNTH_OPTIONS) -json $(BUILD)/synth/levanter_top.json; \
	    tee -o $(BUILD)/synth/utilisation.txt stat" \
	  && python3 stamp.py save $(BUILD)/synth/stamp "$(SYNTH_SETTINGS)" $(RTL) Makefile; \
	else \
	  echo "synth: inputs unchanged"; \
	fi
	@grep -E "LUT4|TRELLIS_FF|DP16KD|MULT18X18D|EHXPLLL" $(BUILD)/synth/utilisation.txt | tail -n 5

# pack the netlist for the device, the CI check of the whole design
pack: synth pins
	@mkdir -p $(BUILD)/pack
	nextpnr-ecp5 --85k --package CABGA381 --speed 8 --pack-only \
	  --json $(BUILD)/synth/levanter_top.json --lpf $(LPF) -l $(BUILD)/pack/nextpnr.log -q
	@grep -A8 "Device utilisation" $(BUILD)/pack/nextpnr.log | head -n 9
	@echo "pack: 1 passed, 0 failed"

# Place and route one seed. Timing is not allowed to fail, so nextpnr's exit
# code says whether every clock met. The placement picture, the crossing
# check and the record are made either way, and the target fails afterwards.
PNR := $(BUILD)/pnr_seed$(SEED)

pnr: synth pins
	@mkdir -p $(PNR)
	@if python3 stamp.py changed $(PNR)/stamp "$(PNR_SETTINGS)" \
	    $(BUILD)/synth/levanter_top.json $(LPF) place_png.py crossings_dump.py Makefile; then \
	  echo "pnr: running nextpnr, seed $(SEED), log in $(PNR)/nextpnr.log"; \
	  CROSSINGS_OUT=$(PNR)/crossings.json \
	  nextpnr-ecp5 --85k --package CABGA381 --speed 8 --placer $(PLACER) --router $(ROUTER) --threads $(THREADS) --seed $(SEED) \
	    --json $(BUILD)/synth/levanter_top.json --lpf $(LPF) \
	    --textcfg $(PNR)/levanter_top.config \
	    --write $(PNR)/levanter_top_routed.json \
	    --report $(PNR)/report.json --detailed-timing-report \
	    --post-route crossings_dump.py \
	    -l $(PNR)/nextpnr.log -q; \
	  echo $$? > $(PNR)/exit_code; \
	  python3 stamp.py save $(PNR)/stamp "$(PNR_SETTINGS)" \
	    $(BUILD)/synth/levanter_top.json $(LPF) place_png.py crossings_dump.py Makefile; \
	else \
	  echo "pnr: inputs unchanged"; \
	fi
	@grep -E "Max frequency|Max delay" $(PNR)/nextpnr.log | tail -n 20 | tee $(PNR)/timing.txt
	@if [ -f $(PNR)/levanter_top_routed.json ]; then \
	  python3 place_png.py $(PNR)/levanter_top_routed.json $(PNR)/placement.png; fi
	python3 check_crossings.py $(PNR)/crossings.json | tee $(PNR)/crossings.txt
	@test "$$(cat $(PNR)/exit_code)" = 0 || { echo "pnr: nextpnr failed, see $(PNR)/nextpnr.log"; exit 1; }

bit: pnr
	@mkdir -p $(BUILD)/bit
	@if python3 stamp.py changed $(BUILD)/bit/stamp "ecppack" $(PNR)/levanter_top.config; then \
	  echo "bit: running ecppack"; \
	  ecppack --input $(PNR)/levanter_top.config --bit $(BUILD)/bit/levanter_top.bit \
	  && python3 stamp.py save $(BUILD)/bit/stamp "ecppack" $(PNR)/levanter_top.config; \
	else \
	  echo "bit: inputs unchanged"; \
	fi
	@ls -l $(BUILD)/bit/levanter_top.bit

# memory port testbench, in Icarus and in Verilator
MEMORY_TB := $(ROOT)/tests/shell/memory_tb.sv $(ROOT)/tests/shell/sdram_model.sv \
  $(ROOT)/rtl/shell/reset_sync.sv $(ROOT)/rtl/shell/async_fifo.sv $(ROOT)/rtl/shell/fifo_ram.sv \
  $(ROOT)/rtl/shell/memory_bridge.sv $(ROOT)/rtl/shell/sdram_controller.sv \
  $(ROOT)/rtl/shell/sdram_pads.sv $(ROOT)/rtl/wrappers/ecp5/ram_1r1w.sv $(SIM_PRIMITIVES)
MEMORY_SEED ?= 1
MEMORY_RUN := +seed=$(MEMORY_SEED) +requests=400 +load=300

# Verilator runs a nonblocking assignment in an initial block as a blocking
# one, which races the design at the clock edge, so that warning is an error.
memory-test:
	@mkdir -p $(BUILD)/memory_tb
	@echo "memory-test: icarus, seed $(MEMORY_SEED)"
	iverilog -g2012 -s memory_tb -o $(BUILD)/memory_tb/memory_tb.vvp $(MEMORY_TB)
	cd $(BUILD)/memory_tb && vvp -n memory_tb.vvp $(MEMORY_RUN) | tee icarus.log
	@grep -q "memory_tb: PASS" $(BUILD)/memory_tb/icarus.log
	@echo "memory-test: verilator, seed $(MEMORY_SEED)"
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Werror-INITIALDLY \
	  -j $(THREADS) --top-module memory_tb -Mdir $(BUILD)/memory_tb/obj -o memory_tb $(MEMORY_TB) \
	  > $(BUILD)/memory_tb/verilator_build.log 2>&1 \
	  || { grep -A3 "%Error" $(BUILD)/memory_tb/verilator_build.log | head -n 20; exit 1; }
	cd $(BUILD)/memory_tb && obj/memory_tb $(MEMORY_RUN) | tee verilator.log
	@grep -q "memory_tb: PASS" $(BUILD)/memory_tb/verilator.log
	@echo "memory-test: 2 passed, 0 failed"

clean:
	rm -rf $(BUILD)
