# Levanter prototype

BUILD_DIR ?= $(CURDIR)/build
export BUILD_DIR

.PHONY: test lint host-program-test model-check lane-test host-test link-test eth-reset-test eject-test reset-test top-test reset-rule synth-pack mutants model full-load pnr pnr-seeds release clean
.PHONY: asic-build four-state netlist-smoke coverage block-ram

# everything that CI runs, in parallel groups
test:
	scripts/run_tests.sh

lint:
	scripts/lint.sh

host-program-test:
	python3 -m unittest discover -s host/tests -v; tests=$$?; \
	python3 host/tests/plant_faults.py && exit $$tests

model-check:
	$(MAKE) -C model check

lane-test:
	tests/tb_lane/run.sh

host-test:
	tests/tb_host/run.sh

link-test:
	tests/tb_link/run.sh

# host port resets
eth-reset-test:
	tests/tb_eth_reset/run.sh

# eject line, both wrapper sets and planted faults
eject-test:
	tests/tb_eject/run.sh

reset-test:
	tests/shell/reset_test.sh

top-test:
	tests/scripts/selftest.sh
	PARALLEL=9 tests/tb_top/run.sh ci_set

mutants:
	tests/mutants/run.sh

reset-rule:
	tests/scripts/reset_rule.sh

synth-pack:
	$(MAKE) -C syn/top synth pack resets

# Murphi models, outside CI
model:
	$(MAKE) -C murphi

# full-load, overload, flood and relock runs of the whole design, outside CI
full-load:
	tests/full_load/run.sh

# full-size place and route, outside CI
pnr:
	$(MAKE) -C syn/top pnr

# the committed seed and three others, side by side on one core each
pnr-seeds:
	$(MAKE) -C syn/top synth pins
	$(MAKE) -k -j4 pnr-seed-1 pnr-seed-2 pnr-seed-3 pnr-seed-4

pnr-seed-%:
	$(MAKE) -C syn/top pnr SEED=$* THREADS=1

# release verification runs, outside CI
asic-build:
	tests/signoff/asic_build.sh

four-state:
	tests/signoff/four_state.sh

netlist-smoke:
	tests/signoff/netlist_smoke.sh

coverage:
	tests/signoff/coverage.sh

block-ram:
	tests/signoff/block_ram_check.sh

# every release result from a clean checkout, summary in build/release/summary.md
release:
	syn/top/release.sh

clean:
	rm -rf $(BUILD_DIR)/model $(BUILD_DIR)/tb $(BUILD_DIR)/top $(BUILD_DIR)/lane
