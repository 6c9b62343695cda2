# Levanter prototype build

SHELL := /bin/bash

ROOT   := $(abspath ../..)
BUILD_DIR ?= $(ROOT)/build
BUILD  := $(BUILD_DIR)/top
CELLS  := $(shell yosys-config --datdir)/ecp5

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
# band width of the build; empty keeps the RTL's default (70), and a build
# of another width should have a BUILD_DIR of its own
BAND_WIDTH     ?=
SYNTH_SCRIPT   := read_verilog -lib $(CELLS)/cells_sim.v; \
  read_slang --top levanter_top $(if $(BAND_WIDTH),-G BAND_WIDTH=$(BAND_WIDTH)) -v $(CELLS)/cells_bb.v $(RTL); \
  hierarchy -check -top levanter_top; \
  synth_ecp5 -top levanter_top $(SYNTH_OPTIONS) -json $(BUILD)/synth/levanter_top.json; \
  tee -o $(BUILD)/synth/utilisation.txt stat

.PHONY: all lint pins synth pack resets route pnr bit hold-canary memory-test clean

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

# check every pin against the pin table and the device database
pins:
	python3 check_pins.py $(LPF) $(ROOT)/rtl/shell/levanter_top.sv $(ROOT)/doc/pins.rst

synth:
	@mkdir -p $(BUILD)/synth
	@if python3 stamp.py changed $(BUILD)/synth/stamp "$(SYNTH_SCRIPT)" $(RTL); then \
	  echo "synth: running yosys, log in $(BUILD)/synth/yosys.log"; \
	  yosys -q -l $(BUILD)/synth/yosys.log -p "$(SYNTH_SCRIPT)" \
	  && python3 stamp.py save $(BUILD)/synth/stamp "$(SYNTH_SCRIPT)" $(RTL); \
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

# Check reset-derived data on the packed netlist. nextpnr packs the
# synthesized netlist inside reset_dump.py, since --run replaces its flow.
resets: synth
	@mkdir -p $(BUILD)/resets
	@RESETS_OUT=$(BUILD)/resets/netlist.json nextpnr-ecp5 --85k --package CABGA381 --speed 8 \
	  --json $(BUILD)/synth/levanter_top.json --lpf $(LPF) --no-place --no-route --run reset_dump.py \
	  -l $(BUILD)/resets/nextpnr.log -q > $(BUILD)/resets/dump.txt 2>&1 \
	  || { tail -n 5 $(BUILD)/resets/dump.txt; echo "resets: FAIL no netlist dump"; exit 1; }
	@python3 check_resets.py $(BUILD)/resets/netlist.json > $(BUILD)/resets/resets.txt; \
	  status=$$?; cat $(BUILD)/resets/resets.txt; exit $$status

# Place and route one seed. Timing may not fail and every I/O must be
# constrained, so neither --timing-allow-fail nor --lpf-allow-unconstrained
# is given. A run is stopped after PNR_TIMEOUT and then counts as not routed.
# the committed seed, whose bitstream is the release's
SEED      ?= 1
PLACER    ?= static
PLACER_OPTIONS ?=
ROUTER    ?= router2
THREADS   ?= 4
FLOORPLAN ?= floorplan.py
PNR_TIMEOUT ?= 80m
PNR := $(BUILD)/pnr_seed$(SEED)
NEXTPNR := nextpnr-ecp5 --85k --package CABGA381 --speed 8 --placer $(PLACER) $(PLACER_OPTIONS) --router $(ROUTER) \
  --threads $(THREADS) --seed $(SEED) $(if $(FLOORPLAN),--pre-place $(FLOORPLAN))
PNR_INPUTS := $(BUILD)/synth/levanter_top.json $(LPF) crossings_dump.py pybind_maps.py placement_dump.py \
  $(if $(FLOORPLAN),$(FLOORPLAN) units.py)
# Trellis database of the machine image, for the IDDRX1F setup and hold of the RGMII window
TRELLIS_DB ?= $(abspath $(dir $(shell command -v ecppack))../share/trellis/database)

route: synth pins
	@mkdir -p $(PNR)
	@if python3 stamp.py changed $(PNR)/stamp "$(NEXTPNR)" $(PNR_INPUTS); then \
	  echo "route: running nextpnr, seed $(SEED), log in $(PNR)/nextpnr.log"; \
	  rm -rf $(PNR)/levanter_top_routed.json $(PNR)/levanter_top.config $(PNR)/crossings.json $(PNR)/placed.json \
	    $(PNR)/congestion; \
	  mkdir -p $(PNR)/congestion; \
	  nextpnr-ecp5 --version > $(PNR)/version.txt 2>&1; \
	  FLOORPLAN_OUT=$(PNR)/floorplan.json PLACEMENT_OUT=$(PNR)/placed.json CROSSINGS_OUT=$(PNR)/crossings.json \
	  timeout $(PNR_TIMEOUT) $(NEXTPNR) \
	    --json $(BUILD)/synth/levanter_top.json --lpf $(LPF) \
	    --textcfg $(PNR)/levanter_top.config \
	    --write $(PNR)/levanter_top_routed.json \
	    --report $(PNR)/report.json --detailed-timing-report \
	    --pre-route placement_dump.py --post-route crossings_dump.py \
	    $(if $(filter router2,$(ROUTER)),--router2-heatmap $(PNR)/congestion/map) \
	    -l $(PNR)/nextpnr.log -q; \
	  echo $$? > $(PNR)/exit_code; \
	  python3 stamp.py save $(PNR)/stamp "$(NEXTPNR)" $(PNR_INPUTS); \
	else \
	  echo "route: inputs unchanged, seed $(SEED)"; \
	fi

# Check one routed seed: timing with hold, picture, I/O registers, the RGMII
# receive window, reset-derived data and crossings. Every check runs, and the
# target fails afterwards if any failed.
pnr: route
	@failed=0; \
	python3 timing_report.py $(PNR)/nextpnr.log $(PNR)/version.txt $(PNR)/exit_code > $(PNR)/timing.txt; \
	  status=$$?; cat $(PNR)/timing.txt; [ $$status = 0 ] || failed=1; \
	if [ -f $(PNR)/levanter_top_routed.json ]; then \
	  python3 place_png.py $(PNR)/levanter_top_routed.json $(PNR)/placement.png $(PNR)/floorplan.json; \
	  python3 check_io_registers.py $(PNR)/levanter_top_routed.json > $(PNR)/io_registers.txt; \
	  status=$$?; grep -v " ok " $(PNR)/io_registers.txt; [ $$status = 0 ] || failed=1; \
	  TRELLIS_DB=$(TRELLIS_DB) nextpnr-ecp5 --85k --package CABGA381 --speed 8 \
	    --json $(PNR)/levanter_top_routed.json --lpf $(LPF) --no-place --no-route --run rx_delays.py \
	    > $(PNR)/rx_window.txt 2> $(PNR)/rx_window.log; \
	  status=$$?; grep -E "^rx-delays: (window|FAIL)" $(PNR)/rx_window.txt; [ $$status = 0 ] || failed=1; \
	  rm -f $(PNR)/resets.txt $(PNR)/reset_netlist.json; \
	  RESETS_OUT=$(PNR)/reset_netlist.json nextpnr-ecp5 --85k --package CABGA381 --speed 8 \
	    --json $(PNR)/levanter_top_routed.json --lpf $(LPF) --no-place --no-route --run reset_dump.py \
	    > $(PNR)/reset_dump.txt 2>&1 \
	    && python3 check_resets.py $(PNR)/reset_netlist.json > $(PNR)/resets.txt \
	    || { echo "resets: FAIL see $(PNR)/resets.txt and reset_dump.txt"; failed=1; }; \
	  grep -E "^resets: (FAIL [^ ]|[0-9]+ passed)" $(PNR)/resets.txt 2>/dev/null; \
	else \
	  echo "pnr: FAIL no routed netlist, so no I/O register check, no RGMII window and no reset check"; failed=1; \
	  [ ! -f $(PNR)/placed.json ] || \
	    python3 place_png.py $(PNR)/placed.json $(PNR)/placement.png $(PNR)/floorplan.json; \
	fi; \
	if [ "$(ROUTER)" = router2 ]; then \
	  python3 congestion.py $(PNR)/nextpnr.log $(PNR)/congestion/map $(PNR)/congestion.png > $(PNR)/congestion.txt; \
	  status=$$?; cat $(PNR)/congestion.txt; [ $$status = 0 ] || failed=1; \
	fi; \
	python3 check_crossings.py $(PNR)/crossings.json > $(PNR)/crossings.txt; \
	  status=$$?; tail -n 1 $(PNR)/crossings.txt; [ $$status = 0 ] || failed=1; \
	if [ $$failed = 0 ]; then echo "pnr: seed $(SEED) PASS"; else echo "pnr: seed $(SEED) FAIL, see $(PNR)"; exit 1; fi

# pack the routed seed whether or not it met timing
bit: route
	@mkdir -p $(BUILD)/bit
	@test -f $(PNR)/levanter_top.config || { echo "bit: FAIL seed $(SEED) has no routed configuration"; exit 1; }
	@if python3 stamp.py changed $(BUILD)/bit/stamp "ecppack" $(PNR)/levanter_top.config; then \
	  echo "bit: running ecppack on seed $(SEED)"; \
	  ecppack --input $(PNR)/levanter_top.config --bit $(BUILD)/bit/levanter_top.bit \
	  && python3 stamp.py save $(BUILD)/bit/stamp "ecppack" $(PNR)/levanter_top.config; \
	else \
	  echo "bit: inputs unchanged"; \
	fi
	@ls -l $(BUILD)/bit/levanter_top.bit

# Show that this nextpnr reports hold violations when there are some. The
# canary's clock is kept off the global network, so its skew breaks hold.
CANARY := $(BUILD)/hold_canary
CANARY_GLOBALS ?= --no-promote-globals

hold-canary:
	@mkdir -p $(CANARY)
	@echo "hold-canary: synthesizing and routing a shift register with a fabric clock"
	yosys -q -p "synth_ecp5 -top hold_canary -json $(CANARY)/hold_canary.json" $(ROOT)/tests/cases/hold_canary.v
	nextpnr-ecp5 --version > $(CANARY)/version.txt 2>&1
	nextpnr-ecp5 --85k --package CABGA381 --speed 8 --placer static --router router2 --seed 1 $(CANARY_GLOBALS) \
	  --json $(CANARY)/hold_canary.json --lpf $(ROOT)/tests/cases/hold_canary.lpf \
	  -l $(CANARY)/nextpnr.log -q > /dev/null 2>&1; echo $$? > $(CANARY)/exit_code
	python3 timing_report.py --expect-hold $(CANARY)/nextpnr.log $(CANARY)/version.txt $(CANARY)/exit_code

# memory port testbench, in Icarus and in Verilator
MEMORY_TB := $(ROOT)/tests/shell/memory_tb.sv $(ROOT)/tests/models/sdram_model.sv \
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
