# Tests and sign-off runs

PYTHON ?= python3
SIGNOFF_CORES ?= 8
CI_DIR := build/ci

.PHONY: test-plane-params test test-function test-unit test-unit-admit test-unit-spill test-unit-cell-pack test-unit-cell-queue test-unit-crc32 \
  test-unit-config test-unit-crossbar test-unit-desc-queue test-unit-page-alloc test-unit-release-out \
  test-unit-release-head test-unit-skew-est test-unit-plane test-unit-smoke test-unit-read-sched test-model test-trace test-banks \
  test-plane-flow test-early model unit release-sweep

# The test command of the README and of CI
test: test-function test-unit test-model test-trace test-banks test-plane-flow test-early test-plane-params
	@echo "test: every step passed"

# Sign-off lock, design, bench, mutants and coverage on the top, which also tests the partition where it stands
test-function:
	signoff lock
	signoff run signoff/amur_rlb.toml --only lock,design,bench,mutants,coverage --out $(CI_DIR)/amur_rlb.function -j $(SIGNOFF_CORES)

# Unit benches, each built once and run from several seeds
# Most benches take Verilator's seed, the spill, configuration, skew estimator and read scheduler benches their own
# +seed. All are built with --assert, so that the RTL's own assertions stop a run.
UNIT_DIR := $(CI_DIR)/unit
ADMIT_SOURCES := tests/unit/rlb_admit_tb.sv rtl/plane/rlb_admit.sv rtl/plane/rlb_cell_pack.sv rtl/plane/rlb_cell_queue.sv
ADMIT_SEEDS ?= 1 2 3 4 5 6 7 8
SPILL_SOURCES := tests/unit/rlb_spill_tb.sv rtl/top/rlb_spill.sv rtl/lib/rlb_icg.sv tests/unit/ICGx1_ASAP7_75t_R.sv
SPILL_SEEDS ?= 1 2 3 4
UNIT_SEEDS ?= 1 2 3 4
CELL_PACK_SOURCES := tests/unit/rlb_cell_pack_tb.sv rtl/plane/rlb_cell_pack.sv
CELL_QUEUE_SOURCES := tests/unit/rlb_cell_queue_tb.sv rtl/plane/rlb_cell_queue.sv
CRC32_SOURCES := tests/unit/rlb_crc32_tb.sv rtl/plane/rlb_crc32.sv
CONFIG_SOURCES := tests/unit/rlb_config_tb.sv rtl/top/rlb_config.sv rtl/lib/rlb_icg.sv tests/unit/ICGx1_ASAP7_75t_R.sv
CROSSBAR_SOURCES := tests/unit/rlb_crossbar_tb.sv rtl/top/rlb_crossbar.sv
DESC_QUEUE_SOURCES := tests/unit/rlb_desc_queue_tb.sv rtl/top/rlb_desc_queue.sv tests/unit/fakeram7_256x34.sv
PAGE_ALLOC_SOURCES := tests/unit/rlb_page_alloc_tb.sv rtl/top/rlb_page_alloc.sv
RELEASE_OUT_SOURCES := tests/unit/rlb_release_out_tb.sv rtl/top/rlb_release_out.sv rtl/lib/rlb_icg.sv \
  tests/unit/ICGx1_ASAP7_75t_R.sv
RELEASE_HEAD_SOURCES := tests/unit/rlb_release_head_tb.sv rtl/top/rlb_release_head.sv
SKEW_EST_SOURCES := tests/unit/rlb_skew_est_tb.sv rtl/top/rlb_skew_est.sv rtl/lib/rlb_icg.sv tests/unit/ICGx1_ASAP7_75t_R.sv
PLANE_SOURCES := tests/unit/rlb_plane_tb.sv rtl/plane/rlb_plane.sv rtl/plane/rlb_rx_input.sv rtl/plane/rlb_crc32.sv \
  rtl/plane/rlb_parse.sv rtl/plane/rlb_cdc_fifo.sv rtl/plane/rlb_cell_pack.sv rtl/plane/rlb_admit.sv \
  rtl/plane/rlb_cell_queue.sv rtl/lib/rlb_reset_sync.sv rtl/lib/rlb_sync2.sv
READ_SCHED_SOURCES := tests/unit/rlb_read_sched_tb.sv rtl/top/rlb_read_sched.sv
READ_SCHED_SEEDS ?= 1 2 3 4
SMOKE_SOURCES := tests/unit/amur_rlb_smoke_tb.sv $(wildcard rtl/plane/*.sv rtl/top/*.sv rtl/lib/*.sv) \
  tests/unit/fakeram7_256x256.sv tests/unit/fakeram7_256x34.sv tests/unit/ICGx1_ASAP7_75t_R.sv

# Build bench $(1) from sources $(2), then run it with plusarg $(3) and each seed of $(4)
define unit_bench
	@mkdir -p $(UNIT_DIR)
	@echo "test-unit: building $(1)"
	verilator --binary --timing --assert -j 2 --top-module $(1) -Mdir $(UNIT_DIR)/$(1) $(2) \
	  > $(UNIT_DIR)/$(1).build.log 2>&1 || { tail -20 $(UNIT_DIR)/$(1).build.log; exit 1; }
	@failed=0; for seed in $(4); do \
	  log=$(UNIT_DIR)/$(1).seed$$seed.log; \
	  $(UNIT_DIR)/$(1)/V$(1) $(3)$$seed > $$log 2>&1; status=$$?; \
	  if [ $$status -eq 0 ] && grep -q "^PASS $(1)$$" $$log && ! grep -q "^FAIL\|^ERROR\|%Error" $$log; then \
	    echo "test-unit: $(1) seed $$seed passed"; \
	  else \
	    grep "^ERROR\|^FAIL\|%Error" $$log | head -5; \
	    echo "test-unit: $(1) seed $$seed FAIL (exit $$status, $$log)"; failed=1; \
	  fi; \
	done; exit $$failed
endef

test-unit: test-unit-admit test-unit-spill test-unit-cell-pack test-unit-cell-queue test-unit-crc32 test-unit-config \
  test-unit-crossbar test-unit-desc-queue test-unit-page-alloc test-unit-release-out test-unit-release-head \
  test-unit-skew-est test-unit-plane test-unit-read-sched test-unit-smoke

# The partition's admission with its packer and cell queue
test-unit-admit:
	$(call unit_bench,rlb_admit_tb,$(ADMIT_SOURCES),+verilator+seed+,$(ADMIT_SEEDS))

# The top's spill unit, whose assertions check the copies of its data selects
test-unit-spill:
	$(call unit_bench,rlb_spill_tb,$(SPILL_SOURCES),+seed=,$(SPILL_SEEDS))

# The partition's cell packer, with plane resets in mid-packet
test-unit-cell-pack:
	$(call unit_bench,rlb_cell_pack_tb,$(CELL_PACK_SOURCES),+verilator+seed+,$(UNIT_SEEDS))

# The partition's cell queue against its bank slots
test-unit-cell-queue:
	$(call unit_bench,rlb_cell_queue_tb,$(CELL_QUEUE_SOURCES),+verilator+seed+,$(UNIT_SEEDS))

# The transport CRC-32 over random packets and tkeep
test-unit-crc32:
	$(call unit_bench,rlb_crc32_tb,$(CRC32_SOURCES),+verilator+seed+,$(UNIT_SEEDS))

# The configuration unit's registers, counters and responses
test-unit-config:
	$(call unit_bench,rlb_config_tb,$(CONFIG_SOURCES),+seed=,$(UNIT_SEEDS))

# The bank crossbar's write rotation and read lanes
test-unit-crossbar:
	$(call unit_bench,rlb_crossbar_tb,$(CROSSBAR_SOURCES),+verilator+seed+,$(UNIT_SEEDS))

# The descriptor queue with its prefetch and bypass
test-unit-desc-queue:
	$(call unit_bench,rlb_desc_queue_tb,$(DESC_QUEUE_SOURCES),+verilator+seed+,$(UNIT_SEEDS))

# The page allocator's grants, chains and booking
test-unit-page-alloc:
	$(call unit_bench,rlb_page_alloc_tb,$(PAGE_ALLOC_SOURCES),+verilator+seed+,$(UNIT_SEEDS))

# The release output's reorder buffer, beats and responses
test-unit-release-out:
	$(call unit_bench,rlb_release_out_tb,$(RELEASE_OUT_SOURCES),+verilator+seed+,$(UNIT_SEEDS))

# The release head's rules, drains and jumps, which the bench drives as fixed cases, so one seed
test-unit-release-head:
	$(call unit_bench,rlb_release_head_tb,$(RELEASE_HEAD_SOURCES),+verilator+seed+,1)

# The skew estimator's marker rounds and reservation sizes
test-unit-skew-est:
	$(call unit_bench,rlb_skew_est_tb,$(SKEW_EST_SOURCES),+seed=,$(UNIT_SEEDS))

# The partition's input side, with resets released at every clock phase
test-unit-plane:
	$(call unit_bench,rlb_plane_tb,$(PLANE_SOURCES),+verilator+seed+,$(UNIT_SEEDS))

# The top's read scheduler: release order, reorder room, free banks, the late queue of four and the spill credit
test-unit-read-sched:
	$(call unit_bench,rlb_read_sched_tb,$(READ_SCHED_SOURCES),+seed=,$(READ_SCHED_SEEDS))

# The whole top on short traffic, in each of the bench's tests
# Every call runs Verilator again, which finds its output unchanged, so the model is compiled once.
test-unit-smoke:
	@echo "test-unit: amur_rlb_smoke_tb, plain traffic"
	$(call unit_bench,amur_rlb_smoke_tb,$(SMOKE_SOURCES),+verilator+seed+,$(UNIT_SEEDS))
	@echo "test-unit: amur_rlb_smoke_tb, test=expect"
	$(call unit_bench,amur_rlb_smoke_tb,$(SMOKE_SOURCES),+test=expect +verilator+seed+,$(UNIT_SEEDS))
	@echo "test-unit: amur_rlb_smoke_tb, test=late"
	$(call unit_bench,amur_rlb_smoke_tb,$(SMOKE_SOURCES),+test=late +verilator+seed+,$(UNIT_SEEDS))
	@echo "test-unit: amur_rlb_smoke_tb, test=cut"
	$(call unit_bench,amur_rlb_smoke_tb,$(SMOKE_SOURCES),+test=cut +verilator+seed+,$(UNIT_SEEDS))
	@echo "test-unit: amur_rlb_smoke_tb, test=rate"
	$(call unit_bench,amur_rlb_smoke_tb,$(SMOKE_SOURCES),+test=rate +verilator+seed+,$(UNIT_SEEDS))

# The reference model and its trace checker
test-model:
	$(PYTHON) -m pytest -q -p no:cacheprovider tests/model

# Every bench run with its trace, each checked against the reference model
# Compile the bench without optimisation: the build then takes under a minute instead of about four, and the slower
# runs still finish in about half a minute on three cores. The SRAM and clock gate models are the unit benches' own.
# The bench is built with --assert, so that the RTL's own assertions stop a run.
TRACE_DIR := build/trace
TRACE_JOBS ?= 3
TRACE_MODELS := tests/unit/fakeram7_256x256.sv tests/unit/fakeram7_256x34.sv tests/unit/ICGx1_ASAP7_75t_R.sv
TRACE_SOURCES := $(shell $(PYTHON) scripts/bench_traces.py --sources)

$(TRACE_DIR)/obj/amur_rlb_tb: design.json $(TRACE_MODELS) $(TRACE_SOURCES)
	@mkdir -p $(TRACE_DIR)
	@echo "test-trace: building the bench"
	verilator --binary --timing --assert --timescale 1ns/1ps --top-module amur_rlb_tb --x-initial unique --x-assign unique \
	  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MULTIDRIVEN -Wno-SIDEEFFECT \
	  --Mdir $(TRACE_DIR)/obj -o amur_rlb_tb -j $(TRACE_JOBS) -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
	  $(TRACE_MODELS) $(TRACE_SOURCES) > $(TRACE_DIR)/build.log 2>&1 || (tail -20 $(TRACE_DIR)/build.log; exit 1)

test-trace: $(TRACE_DIR)/obj/amur_rlb_tb
	$(PYTHON) scripts/bench_traces.py --bench $< --out $(TRACE_DIR) -j $(TRACE_JOBS)

# The top at 6 and 7 banks, through the bank test and a few short tests of the bench
# The sign-off builds the bench at the default of 8 banks, which it may not override, so this step builds it with
# RLB_BENCH_BANKS defined and the count set by -GN_BANKS. It uses the unit benches' SRAM and clock gate models, as
# test-trace does, and --assert, so that the RTL's own assertions stop a run.
BANKS_DIR := $(CI_DIR)/banks
BANKS_COUNTS ?= 6 7
BANKS_RUNS ?= banks short plane_reset reset_tail spill random rewinds
BANKS_PERIOD_NS := $(shell $(PYTHON) -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

$(BANKS_DIR)/%/obj/amur_rlb_tb: design.json $(TRACE_MODELS) $(TRACE_SOURCES)
	@mkdir -p $(BANKS_DIR)/$*
	@echo "test-banks: building the bench at N_BANKS = $*"
	verilator --binary --timing --assert --timescale 1ns/1ps --top-module amur_rlb_tb --x-initial unique --x-assign unique \
	  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MULTIDRIVEN -Wno-SIDEEFFECT -GN_BANKS=$* +define+RLB_BENCH_BANKS \
	  --Mdir $(BANKS_DIR)/$*/obj -o amur_rlb_tb -j $(TRACE_JOBS) -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
	  $(TRACE_MODELS) $(TRACE_SOURCES) > $(BANKS_DIR)/$*/build.log 2>&1 || (tail -20 $(BANKS_DIR)/$*/build.log; exit 1)

test-banks: $(foreach count,$(BANKS_COUNTS),$(BANKS_DIR)/$(count)/obj/amur_rlb_tb)
	@failed=0; for count in $(BANKS_COUNTS); do for run in $(BANKS_RUNS); do \
	  log=$(BANKS_DIR)/$$count/$$run.log; \
	  $(BANKS_DIR)/$$count/obj/amur_rlb_tb +test=$$run +period_ns=$(BANKS_PERIOD_NS) > $$log 2>&1; status=$$?; \
	  if [ $$status -eq 0 ] && grep -q "^BENCH PASS$$" $$log && ! grep -q "BENCH FAIL\|%Error" $$log; then \
	    echo "test-banks: N_BANKS $$count test=$$run passed"; \
	  else \
	    grep "BENCH FAIL\|%Error" $$log | head -3; \
	    echo "test-banks: N_BANKS $$count test=$$run FAIL (exit $$status, $$log)"; failed=1; \
	  fi; \
	done; done; exit $$failed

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

# The partition is tested in its place with the top at its default bank count, from a copy of the top's RTL whose
# partitions take no parameter, as their netlist takes none. This step checks that the copy is current and that the
# top's N_BANKS default is the partition's.
test-plane-params:
	$(PYTHON) scripts/check_plane_params.py
	$(PYTHON) scripts/plane_bench_top.py --check

