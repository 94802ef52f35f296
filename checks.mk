# The project's own checks on the final views, beside the sign-off command

CHECK_DIR := build/checks
FINAL_PLANE := build/rlb_plane/final
FINAL_TOP := build/amur_rlb/final
CORNERS := SS TT FF
MODES := func shift

.PHONY: own-checks check-gate check-figures check-flat check-outline

own-checks: check-gate check-figures check-flat check-outline
	@echo "own-checks: every check passed"

# Netlists for simulation, physical-only cells left out
$(CHECK_DIR)/%.sim.v: build/%/final.odb
	@mkdir -p $(CHECK_DIR)
	ODB=$< OUT=$@ $(OPENROAD) scripts/write_sim_netlist.tcl > $@.log 2>&1 || (tail -5 $@.log; exit 1)

# Four-state reset and scan shift through every chain, at both levels
check-gate: $(CHECK_DIR)/rlb_plane.sim.v $(CHECK_DIR)/amur_rlb.sim.v
	bash scripts/gate_sim.sh rlb_plane reset $(CHECK_DIR)/gate $(CHECK_DIR)/rlb_plane.sim.v
	bash scripts/gate_sim.sh rlb_plane scan $(CHECK_DIR)/gate $(CHECK_DIR)/rlb_plane.sim.v -- $$(bash scripts/chain_lengths.sh rlb_plane)
	bash scripts/gate_sim.sh amur_rlb reset $(CHECK_DIR)/gate $(CHECK_DIR)/amur_rlb.sim.v $(CHECK_DIR)/rlb_plane.sim.v
	bash scripts/gate_sim.sh amur_rlb scan $(CHECK_DIR)/gate $(CHECK_DIR)/amur_rlb.sim.v $(CHECK_DIR)/rlb_plane.sim.v -- $$(bash scripts/chain_lengths.sh amur_rlb)

# Clock insertion and skew, hold-buffer share and SLVT share of each level, at SS with its own parasitics
check-figures:
	@mkdir -p $(CHECK_DIR)
	LEVEL=rlb_plane ODB=$(FINAL_PLANE).odb SPEF=$(FINAL_PLANE).spef REPORT=$(CHECK_DIR)/rlb_plane.figures.txt \
	  $(OPENROAD) scripts/level_figures.tcl > $(CHECK_DIR)/rlb_plane.figures.log 2>&1 || (grep "level_figures" $(CHECK_DIR)/rlb_plane.figures.log; exit 1)
	LEVEL=amur_rlb ODB=$(FINAL_TOP).odb SPEF=$(FINAL_TOP).spef BLOCK_DIR=build/rlb_plane/views REPORT=$(CHECK_DIR)/amur_rlb.figures.txt \
	  $(OPENROAD) scripts/level_figures.tcl > $(CHECK_DIR)/amur_rlb.figures.log 2>&1 || (grep "level_figures" $(CHECK_DIR)/amur_rlb.figures.log; exit 1)
	cat $(CHECK_DIR)/rlb_plane.figures.txt $(CHECK_DIR)/amur_rlb.figures.txt

# Flat timing of both levels' final netlists and parasitics, each corner and mode in a session of its own
check-flat: $(CHECK_DIR)/amur_rlb.sim.v $(CHECK_DIR)/rlb_plane.sim.v
	@failed=0; for corner in $(CORNERS); do for mode in $(MODES); do \
	  CORNER=$$corner MODE=$$mode TOP_NETLIST=$(CHECK_DIR)/amur_rlb.sim.v TOP_SPEF=$(FINAL_TOP).spef \
	    PLANE_NETLIST=$(CHECK_DIR)/rlb_plane.sim.v PLANE_SPEF=$(FINAL_PLANE).spef \
	    REPORT=$(CHECK_DIR)/flat.$$corner.$$mode.txt sta -no_init -exit scripts/flat_timing.tcl \
	    > $(CHECK_DIR)/flat.$$corner.$$mode.log 2>&1 || failed=1; \
	  grep "flat_timing: " $(CHECK_DIR)/flat.$$corner.$$mode.log | tail -1 || { echo "flat_timing: $$corner $$mode gave no verdict"; failed=1; }; \
	done; done; exit $$failed

# Partition utilization and shape, the top's channels, pins, layers and chains on the final databases
check-outline:
	@mkdir -p $(CHECK_DIR)
	LEVEL=rlb_plane ODB=$(FINAL_PLANE).odb $(OPENROAD) scripts/check_floorplan.tcl > $(CHECK_DIR)/rlb_plane.outline.log 2>&1 || (grep "^FAIL\|ERROR" $(CHECK_DIR)/rlb_plane.outline.log; exit 1)
	LEVEL=amur_rlb ODB=$(FINAL_TOP).odb $(OPENROAD) scripts/check_floorplan.tcl > $(CHECK_DIR)/amur_rlb.outline.log 2>&1 || (grep "^FAIL\|ERROR" $(CHECK_DIR)/amur_rlb.outline.log; exit 1)
	grep -h "^PASS\|^FAIL\|^INFO" $(CHECK_DIR)/rlb_plane.outline.log $(CHECK_DIR)/amur_rlb.outline.log
