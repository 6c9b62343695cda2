# Levanter prototype

BUILD_DIR ?= $(CURDIR)/build
export BUILD_DIR

.PHONY: test lint model-check lane-test top-test synth-pack model pnr release clean

# everything that CI runs
test: lint model-check lane-test top-test synth-pack

lint:
	scripts/lint.sh

model-check:
	$(MAKE) -C model check

lane-test:
	tests/tb_lane/run.sh

top-test:
	tests/tb_top/run.sh ci

synth-pack:
	$(MAKE) -C syn/top synth pack

# Murphi models, outside CI
model:
	$(MAKE) -C murphi

# full-size place and route, outside CI
pnr:
	$(MAKE) -C syn/top pnr

clean:
	rm -rf $(BUILD_DIR)/model $(BUILD_DIR)/tb $(BUILD_DIR)/top $(BUILD_DIR)/lane
