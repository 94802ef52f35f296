# Implementation flow

PLANE_DIR := build/rlb_plane
TOP_DIR := build/amur_rlb
OPENROAD := openroad -no_init -exit -threads 4

# Stage stamps
# A stage's stamp holds a hash of its scripts, settings, constraints, tool version and previous checkpoint, and is
# rewritten only when one changes. The checkpoint depends on the stamp alone, so new file dates in a fresh checkout
# rerun nothing, and a setting reruns only its own stage and those after it.
STAMP := flow/stamp.sh
YOSYS_VERSION = -t "$$(yosys -V)"
OPENROAD_VERSION = -t "$$(openroad -version)"
RTL_PLANE ?= $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/plane/*.sv))
RTL_TOP ?= $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/plane/*.sv)) $(sort $(wildcard rtl/top/*.sv))
PLANE_ENV := LEVEL=rlb_plane BUILD_DIR=$(PLANE_DIR) SDC_FILE=constraints/rlb_plane.func.sdc
TOP_ENV := LEVEL=amur_rlb BUILD_DIR=$(TOP_DIR) BLOCK_DIR=$(PLANE_DIR) SDC_FILE=constraints/amur_rlb.func.sdc
FLOW_COMMON := flow/open.tcl flow/kit.tcl flow/checks.tcl
PLANE_SDC := constraints/rlb_plane.func.sdc constraints/rlb_plane.ports.sdc /opt/signoff/sdc.tcl
TOP_SDC := constraints/amur_rlb.func.sdc constraints/amur_rlb.ports.sdc /opt/signoff/sdc.tcl
PLANE_SET := flow/settings/rlb_plane
TOP_SET := flow/settings/amur_rlb
PLANE_VIEWS := $(PLANE_DIR)/rlb_plane.lef $(PLANE_DIR)/rlb_plane_ss.lib

.PHONY: synth-plane gplace-plane place-plane views-plane ci-plane synth-top place-top groute-top FORCE

synth-plane: $(PLANE_DIR)/synth.v
gplace-plane: $(PLANE_DIR)/5_1_gplace.odb
place-plane: $(PLANE_DIR)/5_place.odb $(PLANE_VIEWS)
views-plane: $(PLANE_DIR)/rlb_plane_tt.lib $(PLANE_DIR)/rlb_plane_ff.lib
synth-top: $(TOP_DIR)/synth.v
place-top: $(TOP_DIR)/5_place.odb
groute-top: $(TOP_DIR)/6_groute.odb

# Run one OpenROAD stage: level environment, script, log name
define openroad_stage
$(1) $(OPENROAD) $(2) > $(3).log 2>&1 || (tail -20 $(3).log; exit 1)
endef

# Partition
$(PLANE_DIR)/synth.stamp: FORCE
	@mkdir -p $(PLANE_DIR)
	+@$(STAMP) $@ $(YOSYS_VERSION) -t "$(RTL_PLANE)" flow/synth.tcl flow/kit.tcl $(PLANE_SET)/design.tcl $(PLANE_SET)/synth.tcl $(RTL_PLANE)

$(PLANE_DIR)/synth.v: $(PLANE_DIR)/synth.stamp
	$(PLANE_ENV) RTL_FILES="$(RTL_PLANE)" yosys -c flow/synth.tcl > $(PLANE_DIR)/synth.log 2>&1 || (tail -20 $(PLANE_DIR)/synth.log; exit 1)
	grep -A3 "cells$$" $(PLANE_DIR)/synth.stat | head -4

$(PLANE_DIR)/floorplan.stamp: $(PLANE_DIR)/synth.v FORCE
	+@$(STAMP) $@ $(OPENROAD_VERSION) $(PLANE_DIR)/synth.v flow/rlb_plane/floorplan.tcl $(FLOW_COMMON) $(PLANE_SET)/design.tcl $(PLANE_SET)/floorplan.tcl $(PLANE_SDC)

$(PLANE_DIR)/2_floorplan.odb: $(PLANE_DIR)/floorplan.stamp
	$(call openroad_stage,$(PLANE_ENV),flow/rlb_plane/floorplan.tcl,$(PLANE_DIR)/2_floorplan)
	grep "^floorplan:\|^check:" $(PLANE_DIR)/2_floorplan.log

$(PLANE_DIR)/scan.stamp: $(PLANE_DIR)/2_floorplan.odb FORCE
	+@$(STAMP) $@ $(OPENROAD_VERSION) $(PLANE_DIR)/2_floorplan.odb $(PLANE_DIR)/synth.sync.txt flow/scan_replace.tcl $(FLOW_COMMON) $(PLANE_SET)/design.tcl

$(PLANE_DIR)/3_scan.odb: $(PLANE_DIR)/scan.stamp
	$(call openroad_stage,$(PLANE_ENV),flow/scan_replace.tcl,$(PLANE_DIR)/3_scan)
	grep "^scan:" $(PLANE_DIR)/3_scan.log

$(PLANE_DIR)/pdn.stamp: $(PLANE_DIR)/3_scan.odb FORCE
	+@$(STAMP) $@ $(OPENROAD_VERSION) $(PLANE_DIR)/3_scan.odb flow/rlb_plane/pdn.tcl $(FLOW_COMMON) $(PLANE_SET)/design.tcl

$(PLANE_DIR)/4_pdn.odb: $(PLANE_DIR)/pdn.stamp
	$(call openroad_stage,$(PLANE_ENV),flow/rlb_plane/pdn.tcl,$(PLANE_DIR)/4_pdn)
	grep "^check:" $(PLANE_DIR)/4_pdn.log

$(PLANE_DIR)/gplace.stamp: $(PLANE_DIR)/4_pdn.odb FORCE
	+@$(STAMP) $@ $(OPENROAD_VERSION) $(PLANE_DIR)/4_pdn.odb $(PLANE_DIR)/synth.sync.txt flow/gplace.tcl flow/scan_stitch.tcl flow/report_timing.tcl $(FLOW_COMMON) $(PLANE_SET)/design.tcl $(PLANE_SET)/gplace.tcl $(PLANE_SDC)

$(PLANE_DIR)/5_1_gplace.odb: $(PLANE_DIR)/gplace.stamp
	$(call openroad_stage,$(PLANE_ENV),flow/gplace.tcl,$(PLANE_DIR)/5_1_gplace)
	grep "^scan:\|^check:\|^timing:" $(PLANE_DIR)/5_1_gplace.log

$(PLANE_DIR)/place.stamp: $(PLANE_DIR)/5_1_gplace.odb FORCE
	+@$(STAMP) $@ $(OPENROAD_VERSION) $(PLANE_DIR)/5_1_gplace.odb flow/place.tcl flow/report_timing.tcl $(FLOW_COMMON) $(PLANE_SET)/design.tcl $(PLANE_SET)/place.tcl $(PLANE_SDC)

$(PLANE_DIR)/5_place.odb: $(PLANE_DIR)/place.stamp
	$(call openroad_stage,$(PLANE_ENV),flow/place.tcl,$(PLANE_DIR)/5_place)
	grep "^check:\|^timing:" $(PLANE_DIR)/5_place.log

# Partition views for the top: abstract and slow corner from the placed partition, then one session per corner
$(PLANE_DIR)/views.stamp: $(PLANE_DIR)/5_place.odb FORCE
	+@$(STAMP) $@ $(OPENROAD_VERSION) $(PLANE_DIR)/5_place.odb flow/rlb_plane/abstract.tcl $(FLOW_COMMON) $(PLANE_SET)/design.tcl $(PLANE_SDC)

$(PLANE_DIR)/rlb_plane.lef $(PLANE_DIR)/rlb_plane_ss.lib &: $(PLANE_DIR)/views.stamp
	$(call openroad_stage,$(PLANE_ENV) STAGE=5_place CORNER=SS,flow/rlb_plane/abstract.tcl,$(PLANE_DIR)/abstract)
	grep "^abstract:" $(PLANE_DIR)/abstract.log

$(PLANE_DIR)/rlb_plane_tt.lib: $(PLANE_DIR)/views.stamp
	$(call openroad_stage,$(PLANE_ENV) STAGE=5_place CORNER=TT,flow/rlb_plane/abstract.tcl,$(PLANE_DIR)/view_tt)
	grep "^abstract:" $(PLANE_DIR)/view_tt.log

$(PLANE_DIR)/rlb_plane_ff.lib: $(PLANE_DIR)/views.stamp
	$(call openroad_stage,$(PLANE_ENV) STAGE=5_place CORNER=FF,flow/rlb_plane/abstract.tcl,$(PLANE_DIR)/view_ff)
	grep "^abstract:" $(PLANE_DIR)/view_ff.log

# Partition through global placement, as CI runs it, with the floorplan check on the result
ci-plane: $(PLANE_DIR)/5_1_gplace.odb
	LEVEL=rlb_plane ODB=$(PLANE_DIR)/5_1_gplace.odb $(OPENROAD) scripts/check_floorplan.tcl > $(PLANE_DIR)/check_floorplan.log 2>&1 || (cat $(PLANE_DIR)/check_floorplan.log | grep "^FAIL\|^check_floorplan\|ERROR"; exit 1)
	grep "^PASS\|^FAIL\|^INFO\|^check_floorplan" $(PLANE_DIR)/check_floorplan.log

# Top
$(TOP_DIR)/synth.stamp: FORCE
	@mkdir -p $(TOP_DIR)
	+@$(STAMP) $@ $(YOSYS_VERSION) -t "$(RTL_TOP)" flow/synth.tcl flow/kit.tcl $(TOP_SET)/design.tcl $(TOP_SET)/synth.tcl $(RTL_TOP)

$(TOP_DIR)/synth.v: $(TOP_DIR)/synth.stamp
	$(TOP_ENV) RTL_FILES="$(RTL_TOP)" yosys -c flow/synth.tcl > $(TOP_DIR)/synth.log 2>&1 || (tail -20 $(TOP_DIR)/synth.log; exit 1)
	grep -A3 "cells$$" $(TOP_DIR)/synth.stat | head -4

$(TOP_DIR)/floorplan.stamp: $(TOP_DIR)/synth.v $(PLANE_VIEWS) FORCE
	+@$(STAMP) $@ $(OPENROAD_VERSION) $(TOP_DIR)/synth.v $(PLANE_VIEWS) flow/amur_rlb/floorplan.tcl $(FLOW_COMMON) $(TOP_SET)/design.tcl $(TOP_SET)/floorplan.tcl \
	  $(TOP_SET)/groute.tcl $(TOP_SDC)

$(TOP_DIR)/2_floorplan.odb: $(TOP_DIR)/floorplan.stamp
	$(call openroad_stage,$(TOP_ENV),flow/amur_rlb/floorplan.tcl,$(TOP_DIR)/2_floorplan)
	grep "^floorplan:\|^check:" $(TOP_DIR)/2_floorplan.log

$(TOP_DIR)/scan.stamp: $(TOP_DIR)/2_floorplan.odb FORCE
	+@$(STAMP) $@ $(OPENROAD_VERSION) $(TOP_DIR)/2_floorplan.odb $(TOP_DIR)/synth.sync.txt flow/scan_replace.tcl $(FLOW_COMMON) $(TOP_SET)/design.tcl

$(TOP_DIR)/3_scan.odb: $(TOP_DIR)/scan.stamp
	$(call openroad_stage,$(TOP_ENV),flow/scan_replace.tcl,$(TOP_DIR)/3_scan)
	grep "^scan:" $(TOP_DIR)/3_scan.log

$(TOP_DIR)/pdn.stamp: $(TOP_DIR)/3_scan.odb FORCE
	+@$(STAMP) $@ $(OPENROAD_VERSION) $(TOP_DIR)/3_scan.odb flow/amur_rlb/pdn.tcl $(FLOW_COMMON) $(TOP_SET)/design.tcl

$(TOP_DIR)/4_pdn.odb: $(TOP_DIR)/pdn.stamp
	$(call openroad_stage,$(TOP_ENV),flow/amur_rlb/pdn.tcl,$(TOP_DIR)/4_pdn)
	grep "^check:" $(TOP_DIR)/4_pdn.log

$(TOP_DIR)/gplace.stamp: $(TOP_DIR)/4_pdn.odb FORCE
	+@$(STAMP) $@ $(OPENROAD_VERSION) $(TOP_DIR)/4_pdn.odb $(TOP_DIR)/synth.sync.txt flow/amur_rlb/gplace.tcl flow/scan_stitch.tcl flow/report_timing.tcl $(FLOW_COMMON) $(TOP_SET)/design.tcl $(TOP_SET)/gplace.tcl $(TOP_SDC)

$(TOP_DIR)/5_1_gplace.odb: $(TOP_DIR)/gplace.stamp
	$(call openroad_stage,$(TOP_ENV),flow/amur_rlb/gplace.tcl,$(TOP_DIR)/5_1_gplace)
	grep "^scan:\|^check:\|^timing:" $(TOP_DIR)/5_1_gplace.log

$(TOP_DIR)/place.stamp: $(TOP_DIR)/5_1_gplace.odb FORCE
	+@$(STAMP) $@ $(OPENROAD_VERSION) $(TOP_DIR)/5_1_gplace.odb flow/amur_rlb/place.tcl flow/amur_rlb/mouth.tcl flow/report_timing.tcl $(FLOW_COMMON) $(TOP_SET)/design.tcl $(TOP_SET)/place.tcl $(TOP_SDC)

$(TOP_DIR)/5_place.odb: $(TOP_DIR)/place.stamp
	$(call openroad_stage,$(TOP_ENV),flow/amur_rlb/place.tcl,$(TOP_DIR)/5_place)
	grep "^check:\|^timing:" $(TOP_DIR)/5_place.log

$(TOP_DIR)/groute.stamp: $(TOP_DIR)/5_place.odb FORCE
	+@$(STAMP) $@ $(OPENROAD_VERSION) $(TOP_DIR)/5_place.odb flow/amur_rlb/groute.tcl flow/amur_rlb/route_setup.tcl flow/report_timing.tcl $(FLOW_COMMON) $(TOP_SET)/design.tcl $(TOP_SET)/groute.tcl $(TOP_SDC)

$(TOP_DIR)/6_groute.odb: $(TOP_DIR)/groute.stamp
	$(call openroad_stage,$(TOP_ENV) QT_QPA_PLATFORM=offscreen,flow/amur_rlb/groute.tcl,$(TOP_DIR)/6_groute)
	grep "^groute:\|^timing:\|Total overflow\|GRT-0096" $(TOP_DIR)/6_groute.log
