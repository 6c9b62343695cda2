# Out-of-context timing of the Ethernet host port
#
# make -f syn/units/eth.mk -j2 BUILD_DIR=...

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
UNITS := $(ROOT)/syn/units
BUILD_DIR ?= $(ROOT)/build
BUILD := $(BUILD_DIR)/units/eth
SEEDS ?= 1 2 3 4

# the options of the full build
SYNTH_OPTIONS ?= -abc9 -nowidelut

# ram_2rw.sv carries the block RAM interface for read_slang
RTL := $(addprefix $(ROOT)/rtl/, \
  wrappers/ecp5/ram_1r1w.sv \
  wrappers/ecp5/ram_2rw.sv \
  shell/reset_sync.sv \
  shell/eth/eth_pkg.sv \
  shell/eth/eth_sync.sv \
  shell/async_fifo.sv \
  shell/fifo_ram.sv \
  shell/eth/eth_rgmii_rx.sv \
  shell/eth/eth_rgmii_tx.sv \
  shell/eth/eth_rx_mac.sv \
  shell/eth/eth_tx_mac.sv \
  shell/eth/eth_mdio.sv \
  shell/eth/eth_reg_bridge.sv \
  shell/eth/eth_command.sv \
  shell/eth/eth_framer.sv \
  shell/eth/host_port.sv)

ROUTES := $(foreach seed,$(SEEDS),$(BUILD)/seed$(seed).json)

all: $(ROUTES)
	python3 $(UNITS)/eth_report.py $(BUILD) $(SEEDS)

synth: $(BUILD)/host_port.json

# Flatten the stand-in DDR cells into the host port and drop their modules,
# so that synth_ecp5 can load the cell library without a name clash. The
# input delay's simulation model passes its input through, so it serves as
# the delay's stand-in.
$(BUILD)/host_port.json: $(RTL) $(UNITS)/eth_ddr_standin.v $(ROOT)/tests/sim_primitives/DELAYG.v \
  $(lastword $(MAKEFILE_LIST))
	mkdir -p $(BUILD)
	@echo "eth: synthesis, log in $(BUILD)/yosys.log"
	TMPDIR=/tmp yosys -q -l $(BUILD)/yosys.log -p "read_slang --top host_port $(UNITS)/eth_ddr_standin.v $(ROOT)/tests/sim_primitives/DELAYG.v $(RTL); \
	  hierarchy -check -top host_port; \
	  flatten; hierarchy -top host_port; \
	  synth_ecp5 -top host_port $(SYNTH_OPTIONS) -json $@; tee -o $(BUILD)/utilization.txt stat"

# one core per seed, so that seeds can run side by side
THREADS ?= 1

# Route every seed and keep its log even when timing fails, so that the
# report step can judge each one. The clock targets come from eth_clocks.py,
# because --freq sets one target for every clock.
$(BUILD)/seed%.json: $(BUILD)/host_port.json $(UNITS)/eth_clocks.py
	@echo "eth: seed $*, log in $(BUILD)/seed$*.log"
	-nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context \
	  --json $< --pre-pack $(UNITS)/eth_clocks.py --seed $* --threads $(THREADS) \
	  --report $@ --detailed-timing-report --log $(BUILD)/seed$*.log --quiet

report:
	python3 $(UNITS)/eth_report.py $(BUILD) $(SEEDS)

clean:
	rm -rf $(BUILD)

.PHONY: all synth report clean
