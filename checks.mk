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
$(CHECK_DIR)/rlb_plane.sim.v: $(FINAL_PLANE).odb
$(CHECK_DIR)/amur_rlb.sim.v: $(FINAL_TOP).odb
$(CHECK_DIR)/rlb_plane.sim.v $(CHECK_DIR)/amur_rlb.sim.v:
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
# A session takes three to six minutes and about 2.5 GB, so make -j3 check-flat runs three side by side. Each run keeps
# its log, and check-flat fails on a FAIL verdict or a run that gave none. Each run unpacks the kit's Liberty into a
# folder of its own, because two runs of one corner side by side renamed each other's files.
FLAT_RUNS := $(foreach corner,$(CORNERS),$(foreach mode,$(MODES),flat-$(corner)-$(mode)))
PLANE_VIEWS_DIR := build/rlb_plane/views
.PHONY: $(FLAT_RUNS)

check-flat: $(FLAT_RUNS)
	@failed=0; for run in $(FLAT_RUNS); do \
	  log=$(CHECK_DIR)/$$(echo $$run | tr - .).log; \
	  verdict=$$(grep -E "^flat_timing: (PASS|FAIL) [A-Z]+ [a-z]+," $$log 2>/dev/null | tail -1); \
	  if [ -z "$$verdict" ]; then echo "flat_timing: FAIL $$run gave no verdict, see $$log"; failed=1; continue; fi; \
	  echo "$$verdict"; \
	  case "$$verdict" in "flat_timing: PASS"*) ;; *) failed=1 ;; esac; \
	done; exit $$failed

$(FLAT_RUNS): flat-%: $(CHECK_DIR)/amur_rlb.sim.v $(CHECK_DIR)/rlb_plane.sim.v
	@echo "flat_timing: $(subst -, ,$*)"
	@CORNER=$(word 1,$(subst -, ,$*)) MODE=$(word 2,$(subst -, ,$*)) \
	  TOP_NETLIST=$(CHECK_DIR)/amur_rlb.sim.v TOP_SPEF=$(FINAL_TOP).spef \
	  PLANE_NETLIST=$(CHECK_DIR)/rlb_plane.sim.v PLANE_SPEF=$(FINAL_PLANE).spef \
	  PLANE_LIB=$(PLANE_VIEWS_DIR)/rlb_plane_$$(echo $(word 1,$(subst -, ,$*)) | tr A-Z a-z).lib \
	  PLANE_SDC=constraints/rlb_plane.$(word 2,$(subst -, ,$*)).sdc \
	  KIT_DIR=build/flat/$* REPORT=$(CHECK_DIR)/flat.$(subst -,.,$*).txt sta -no_init -exit scripts/flat_timing.tcl \
	  > $(CHECK_DIR)/flat.$(subst -,.,$*).log 2>&1 || true

# Partition utilization and shape, the top's channels, pins, layers and chains on the final databases
check-outline:
	@mkdir -p $(CHECK_DIR)
	LEVEL=rlb_plane ODB=$(FINAL_PLANE).odb $(OPENROAD) scripts/check_floorplan.tcl > $(CHECK_DIR)/rlb_plane.outline.log 2>&1 || (grep "^FAIL\|ERROR" $(CHECK_DIR)/rlb_plane.outline.log; exit 1)
	LEVEL=amur_rlb ODB=$(FINAL_TOP).odb $(OPENROAD) scripts/check_floorplan.tcl > $(CHECK_DIR)/amur_rlb.outline.log 2>&1 || (grep "^FAIL\|ERROR" $(CHECK_DIR)/amur_rlb.outline.log; exit 1)
	grep -h "^PASS\|^FAIL\|^INFO" $(CHECK_DIR)/rlb_plane.outline.log $(CHECK_DIR)/amur_rlb.outline.log

# Per-level reports of hold buffers, clock insertion and skew at every corner, from the final views of run RUN
# The views are read as they stand. Nothing is rebuilt, so that the reports describe the run that is named.
REPORT_DIR := build/reports
PLANE_BLOCK_DIR ?= build/rlb_plane/views

.PHONY: level-reports
level-reports:
	@test -n "$(RUN)" || { echo "level-reports: FAIL, name the run whose views are read (RUN=...)"; exit 1; }
	@mkdir -p $(REPORT_DIR)
	@rm -f $(REPORT_DIR)/*.txt $(REPORT_DIR)/*.rst $(REPORT_DIR)/*.sim.v
	@echo "level-reports: netlists of both levels"
	ODB=$(FINAL_PLANE).odb OUT=$(REPORT_DIR)/rlb_plane.sim.v $(OPENROAD) scripts/write_sim_netlist.tcl \
	  > $(REPORT_DIR)/rlb_plane.sim.log 2>&1 || (tail -5 $(REPORT_DIR)/rlb_plane.sim.log; exit 1)
	ODB=$(FINAL_TOP).odb OUT=$(REPORT_DIR)/amur_rlb.sim.v $(OPENROAD) scripts/write_sim_netlist.tcl \
	  > $(REPORT_DIR)/amur_rlb.sim.log 2>&1 || (tail -5 $(REPORT_DIR)/amur_rlb.sim.log; exit 1)
	@for corner in $(CORNERS); do \
	  echo "level-reports: rlb_plane at $$corner"; \
	  LEVEL=rlb_plane ODB=$(FINAL_PLANE).odb SPEF=$(FINAL_PLANE).spef CORNER=$$corner OUT=$(REPORT_DIR)/rlb_plane.$$corner.txt \
	    $(OPENROAD) scripts/level_clocks.tcl > $(REPORT_DIR)/rlb_plane.$$corner.log 2>&1 \
	    || { tail -5 $(REPORT_DIR)/rlb_plane.$$corner.log; exit 1; }; \
	  echo "level-reports: amur_rlb at $$corner"; \
	  LEVEL=amur_rlb ODB=$(FINAL_TOP).odb SPEF=$(FINAL_TOP).spef BLOCK_DIR=$(PLANE_BLOCK_DIR) CORNER=$$corner \
	    OUT=$(REPORT_DIR)/amur_rlb.$$corner.txt \
	    $(OPENROAD) scripts/level_clocks.tcl > $(REPORT_DIR)/amur_rlb.$$corner.log 2>&1 \
	    || { tail -5 $(REPORT_DIR)/amur_rlb.$$corner.log; exit 1; }; \
	  echo "level-reports: both levels flat at $$corner"; \
	  CORNER=$$corner TOP_NETLIST=$(REPORT_DIR)/amur_rlb.sim.v TOP_SPEF=$(FINAL_TOP).spef \
	    PLANE_NETLIST=$(REPORT_DIR)/rlb_plane.sim.v PLANE_SPEF=$(FINAL_PLANE).spef OUT=$(REPORT_DIR)/flat.$$corner.txt \
	    sta -no_init -exit scripts/flat_clocks.tcl > $(REPORT_DIR)/flat.$$corner.log 2>&1 \
	    || { tail -5 $(REPORT_DIR)/flat.$$corner.log; exit 1; }; \
	done
	$(PYTHON) scripts/level_reports.py --run "$(RUN)" --dir $(REPORT_DIR)
