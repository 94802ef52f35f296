# Implementation flow

PLANE_DIR := build/rlb_plane
TOP_DIR := build/amur_rlb
OPENROAD := openroad -no_init -exit -threads 4
RTL_PLANE ?= $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/plane/*.sv))
RTL_TOP ?= $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/plane/*.sv)) $(sort $(wildcard rtl/top/*.sv))
PLANE_ENV := LEVEL=rlb_plane BUILD_DIR=$(PLANE_DIR) SDC_FILE=constraints/rlb_plane.func.sdc
TOP_ENV := LEVEL=amur_rlb BUILD_DIR=$(TOP_DIR) BLOCK_DIR=$(PLANE_DIR) SDC_FILE=constraints/amur_rlb.func.sdc
FLOW_COMMON := flow/open.tcl flow/kit.tcl flow/checks.tcl

.PHONY: synth-plane place-plane ci-plane synth-top place-top groute-top

synth-plane: $(PLANE_DIR)/synth.v
place-plane: $(PLANE_DIR)/5_place.odb $(PLANE_DIR)/rlb_plane.lef
synth-top: $(TOP_DIR)/synth.v
place-top: $(TOP_DIR)/5_place.odb
groute-top: $(TOP_DIR)/6_groute.odb

# Partition
$(PLANE_DIR)/synth.v: flow/synth.tcl flow/kit.tcl flow/settings/rlb_plane.tcl $(RTL_PLANE)
	mkdir -p $(PLANE_DIR)
	$(PLANE_ENV) RTL_FILES="$(RTL_PLANE)" yosys -c flow/synth.tcl > $(PLANE_DIR)/synth.log 2>&1 || (tail -20 $(PLANE_DIR)/synth.log; exit 1)
	grep -A3 "cells$$" $(PLANE_DIR)/synth.stat | head -4

$(PLANE_DIR)/2_floorplan.odb: $(PLANE_DIR)/synth.v flow/rlb_plane/floorplan.tcl flow/settings/rlb_plane.tcl $(FLOW_COMMON) constraints/rlb_plane.func.sdc constraints/rlb_plane.ports.sdc
	$(PLANE_ENV) $(OPENROAD) flow/rlb_plane/floorplan.tcl > $(PLANE_DIR)/2_floorplan.log 2>&1 || (tail -20 $(PLANE_DIR)/2_floorplan.log; exit 1)
	grep "^floorplan:\|^check:" $(PLANE_DIR)/2_floorplan.log

$(PLANE_DIR)/3_scan.odb: $(PLANE_DIR)/2_floorplan.odb flow/scan_replace.tcl
	$(PLANE_ENV) $(OPENROAD) flow/scan_replace.tcl > $(PLANE_DIR)/3_scan.log 2>&1 || (tail -20 $(PLANE_DIR)/3_scan.log; exit 1)
	grep "^scan:" $(PLANE_DIR)/3_scan.log

$(PLANE_DIR)/4_pdn.odb: $(PLANE_DIR)/3_scan.odb flow/rlb_plane/pdn.tcl
	$(PLANE_ENV) $(OPENROAD) flow/rlb_plane/pdn.tcl > $(PLANE_DIR)/4_pdn.log 2>&1 || (tail -20 $(PLANE_DIR)/4_pdn.log; exit 1)
	grep "^check:" $(PLANE_DIR)/4_pdn.log

$(PLANE_DIR)/5_place.odb: $(PLANE_DIR)/4_pdn.odb flow/place.tcl flow/scan_stitch.tcl flow/report_timing.tcl
	$(PLANE_ENV) $(OPENROAD) flow/place.tcl > $(PLANE_DIR)/5_place.log 2>&1 || (tail -20 $(PLANE_DIR)/5_place.log; exit 1)
	grep "^scan:\|^check:\|^timing:" $(PLANE_DIR)/5_place.log

$(PLANE_DIR)/rlb_plane.lef: $(PLANE_DIR)/5_place.odb flow/rlb_plane/abstract.tcl
	$(PLANE_ENV) STAGE=5_place $(OPENROAD) flow/rlb_plane/abstract.tcl > $(PLANE_DIR)/abstract.log 2>&1 || (tail -20 $(PLANE_DIR)/abstract.log; exit 1)
	grep "^abstract:" $(PLANE_DIR)/abstract.log

# Partition through global placement, as CI runs it
ci-plane: $(PLANE_DIR)/4_pdn.odb
	$(PLANE_ENV) STOP_AFTER=global_place $(OPENROAD) flow/place.tcl > $(PLANE_DIR)/ci_place.log 2>&1 || (tail -20 $(PLANE_DIR)/ci_place.log; exit 1)
	grep "^check:\|^stage:" $(PLANE_DIR)/ci_place.log

# Top
$(TOP_DIR)/synth.v: flow/synth.tcl flow/kit.tcl flow/settings/amur_rlb.tcl $(RTL_TOP)
	mkdir -p $(TOP_DIR)
	$(TOP_ENV) RTL_FILES="$(RTL_TOP)" yosys -c flow/synth.tcl > $(TOP_DIR)/synth.log 2>&1 || (tail -20 $(TOP_DIR)/synth.log; exit 1)
	grep -A3 "cells$$" $(TOP_DIR)/synth.stat | head -4

$(TOP_DIR)/2_floorplan.odb: $(TOP_DIR)/synth.v $(PLANE_DIR)/rlb_plane.lef flow/amur_rlb/floorplan.tcl flow/settings/amur_rlb.tcl $(FLOW_COMMON) constraints/amur_rlb.func.sdc constraints/amur_rlb.ports.sdc
	$(TOP_ENV) $(OPENROAD) flow/amur_rlb/floorplan.tcl > $(TOP_DIR)/2_floorplan.log 2>&1 || (tail -20 $(TOP_DIR)/2_floorplan.log; exit 1)
	grep "^floorplan:\|^check:" $(TOP_DIR)/2_floorplan.log

$(TOP_DIR)/3_scan.odb: $(TOP_DIR)/2_floorplan.odb flow/scan_replace.tcl
	$(TOP_ENV) $(OPENROAD) flow/scan_replace.tcl > $(TOP_DIR)/3_scan.log 2>&1 || (tail -20 $(TOP_DIR)/3_scan.log; exit 1)
	grep "^scan:" $(TOP_DIR)/3_scan.log

$(TOP_DIR)/4_pdn.odb: $(TOP_DIR)/3_scan.odb flow/amur_rlb/pdn.tcl
	$(TOP_ENV) $(OPENROAD) flow/amur_rlb/pdn.tcl > $(TOP_DIR)/4_pdn.log 2>&1 || (tail -20 $(TOP_DIR)/4_pdn.log; exit 1)
	grep "^check:" $(TOP_DIR)/4_pdn.log

$(TOP_DIR)/5_place.odb: $(TOP_DIR)/4_pdn.odb flow/place.tcl flow/scan_stitch.tcl flow/report_timing.tcl
	$(TOP_ENV) $(OPENROAD) flow/place.tcl > $(TOP_DIR)/5_place.log 2>&1 || (tail -20 $(TOP_DIR)/5_place.log; exit 1)
	grep "^scan:\|^check:\|^timing:" $(TOP_DIR)/5_place.log

$(TOP_DIR)/6_groute.odb: $(TOP_DIR)/5_place.odb flow/amur_rlb/groute.tcl
	$(TOP_ENV) QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/amur_rlb/groute.tcl > $(TOP_DIR)/6_groute.log 2>&1 || (tail -20 $(TOP_DIR)/6_groute.log; exit 1)
	grep "^groute:\|^timing:\|Total overflow\|GRT-0096" $(TOP_DIR)/6_groute.log
