# Tests and sign-off runs

PYTHON ?= python3
SIGNOFF_CORES ?= 8
CI_DIR := build/ci

.PHONY: test test-function test-model test-plane-flow test-early model unit release-sweep

# The test command of the README and of CI
test: test-function test-model test-plane-flow test-early
	@echo "test: every step passed"

# Sign-off lock, design, bench, mutants and coverage on the top, which also tests the partition where it stands
test-function:
	signoff lock
	signoff run signoff/amur_rlb.toml --only lock,design,bench,mutants,coverage --out $(CI_DIR)/amur_rlb.function -j $(SIGNOFF_CORES)

# The reference model and its trace checker
test-model:
	$(PYTHON) -m pytest -q -p no:cacheprovider tests/model

# The partition from synthesis through global placement, with the flow's own stops and the floorplan check
test-plane-flow: ci-plane

# Constraints and taps of both levels, before routing
test-early: ci-plane $(TOP_DIR)/synth.v
	signoff run signoff/rlb_plane.toml --early $(PLANE_DIR)/5_1_gplace.odb --out $(CI_DIR)/rlb_plane.early -j $(SIGNOFF_CORES)
	signoff run signoff/amur_rlb.toml --early $(TOP_DIR)/synth.v --out $(CI_DIR)/amur_rlb.early -j $(SIGNOFF_CORES)

# Murphi models of the release head, outside CI
model:
	bash model/murphi/run.sh

# Release rate of the workload over plane-latency arrangements, outside CI (about five minutes on three cores)
release-sweep:
	$(PYTHON) scripts/release_sweep.py --random 90 --seeds 1,2 --jobs 3 --out build/release_sweep --csv runs/release_arrangements.csv
