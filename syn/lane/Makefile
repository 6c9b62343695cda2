# Out-of-context build of one alignment lane

WIDTH ?= 70
ROOT  := $(abspath ../..)
BUILD_DIR ?= $(ROOT)/build
BUILD := $(BUILD_DIR)/lane/w$(WIDTH)
SEEDS ?= 1 2 3 4

# same mapping as the full build in syn/top
SYNTH_OPTIONS ?= -abc9 -nowidelut

# core clock, one third above its 50 MHz
FREQUENCY ?= 67

RTL := $(addprefix $(ROOT)/rtl/, \
  read_filter/rf_pkg.sv \
  wrappers/ecp5/clock_gate.sv \
  wrappers/ecp5/ram_1r1w.sv \
  read_filter/align_array.sv \
  read_filter/align_lane.sv)

ROUTES := $(foreach seed,$(SEEDS),$(BUILD)/seed$(seed).json)

all: $(ROUTES)
	python3 copies.py $(BUILD)/lane.json $(WIDTH)
	python3 report.py $(BUILD) $(SEEDS)

synth: $(BUILD)/lane.json

# Keep TMPDIR short, because abc hangs on a long temporary path.
$(BUILD)/lane.json: $(RTL) Makefile
	mkdir -p $(BUILD)
	echo "$(SYNTH_OPTIONS)" > $(BUILD)/synth_options.txt
	TMPDIR=/tmp yosys -q -l $(BUILD)/yosys.log -p "read_slang -G BAND_WIDTH=$(WIDTH) $(RTL) --top align_lane; \
	  synth_ecp5 -top align_lane $(SYNTH_OPTIONS) -json $@; tee -o $(BUILD)/utilization.txt stat"

copies: $(BUILD)/lane.json
	python3 copies.py $< $(WIDTH)

area: $(BUILD)/lane.json
	python3 area.py $< > $(BUILD)/area.txt; status=$$?; cat $(BUILD)/area.txt; exit $$status

# Route every seed and keep its log even when timing fails, so that the
# report step can judge and list each one.
$(BUILD)/seed%.json: $(BUILD)/lane.json
	-nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context \
	  --json $< --freq $(FREQUENCY) --seed $* \
	  --report $@ --log $(BUILD)/seed$*.log --quiet

report:
	python3 report.py $(BUILD) $(SEEDS)

clean:
	rm -rf $(BUILD)

.PHONY: all synth copies area report clean
