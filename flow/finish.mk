# Partition from the clock tree to GDS, with its hand-off views

PLANE_LATE := flow/open_corners.tcl flow/kit.tcl flow/checks.tcl flow/report_clocks.tcl $(PLANE_SET)/design.tcl
PLANE_HANDOFF := $(foreach view,gds lef v spef func.sdc shift.sdc,$(PLANE_DIR)/views/rlb_plane.$(view)) \
  $(foreach corner,ss tt ff,$(PLANE_DIR)/views/rlb_plane_$(corner).lib)
KIT_DIR := $(FLOW_HOME)/platforms/asap7
KIT_LEFS := $(KIT_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(KIT_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
KIT_GDS := $(foreach vt,R L SL,$(KIT_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
KLAYOUT_VERSION = -t "$$(klayout -v)"

.PHONY: cts-plane route-plane final-plane report-plane handoff-plane signoff-plane

cts-plane: $(PLANE_DIR)/6_cts.odb
route-plane: $(PLANE_DIR)/9_antenna.odb
final-plane: $(PLANE_DIR)/final.odb $(PLANE_DIR)/final.gds
handoff-plane: $(PLANE_HANDOFF)

# Clock trees, then repair against the port budgets that the trees set
$(PLANE_DIR)/cts.stamp: $(PLANE_DIR)/5_place.odb FORCE
	+@$(STAMP) $@ $(OPENROAD_VERSION) $(PLANE_DIR)/5_place.odb flow/rlb_plane/cts.tcl $(PLANE_LATE) $(PLANE_SET)/cts.tcl $(PLANE_SDC)

$(PLANE_DIR)/6_1_cts.odb: $(PLANE_DIR)/cts.stamp
	$(call openroad_stage,$(PLANE_ENV),flow/rlb_plane/cts.tcl,$(PLANE_DIR)/6_1_cts)
	grep "^clock:\|^timing:\|^cells:" $(PLANE_DIR)/6_1_cts.log

$(PLANE_DIR)/cts_repair.stamp: $(PLANE_DIR)/6_1_cts.odb FORCE
	+@$(STAMP) $@ $(OPENROAD_VERSION) $(PLANE_DIR)/6_1_cts.odb flow/rlb_plane/cts_repair.tcl flow/report_timing.tcl $(PLANE_LATE) $(PLANE_SET)/cts.tcl $(PLANE_SDC)

$(PLANE_DIR)/6_cts.odb: $(PLANE_DIR)/cts_repair.stamp
	$(call openroad_stage,$(PLANE_ENV),flow/rlb_plane/cts_repair.tcl,$(PLANE_DIR)/6_cts)
	grep "^check:\|^clock:\|^timing:\|^cells:" $(PLANE_DIR)/6_cts.log

# Routing
$(PLANE_DIR)/groute.stamp: $(PLANE_DIR)/6_cts.odb FORCE
	+@$(STAMP) $@ $(OPENROAD_VERSION) $(PLANE_DIR)/6_cts.odb flow/rlb_plane/groute.tcl flow/report_timing.tcl $(PLANE_LATE) $(PLANE_SET)/route.tcl $(PLANE_SDC)

$(PLANE_DIR)/7_groute.odb: $(PLANE_DIR)/groute.stamp
	$(call openroad_stage,$(PLANE_ENV),flow/rlb_plane/groute.tcl,$(PLANE_DIR)/7_groute)
	grep "^check:\|^clock:\|^timing:\|^cells:\|Total overflow" $(PLANE_DIR)/7_groute.log

$(PLANE_DIR)/droute.stamp: $(PLANE_DIR)/7_groute.odb FORCE
	+@$(STAMP) $@ $(OPENROAD_VERSION) $(PLANE_DIR)/7_groute.odb flow/rlb_plane/droute.tcl $(PLANE_LATE) $(PLANE_SET)/route.tcl

$(PLANE_DIR)/8_droute.odb: $(PLANE_DIR)/droute.stamp
	$(call openroad_stage,$(PLANE_ENV),flow/rlb_plane/droute.tcl,$(PLANE_DIR)/8_droute)
	grep "^droute:" $(PLANE_DIR)/8_droute.log

$(PLANE_DIR)/antenna.stamp: $(PLANE_DIR)/8_droute.odb FORCE
	+@$(STAMP) $@ $(OPENROAD_VERSION) $(PLANE_DIR)/8_droute.odb flow/rlb_plane/antenna.tcl $(PLANE_LATE) $(PLANE_SET)/route.tcl

$(PLANE_DIR)/9_antenna.odb: $(PLANE_DIR)/antenna.stamp
	$(call openroad_stage,$(PLANE_ENV),flow/rlb_plane/antenna.tcl,$(PLANE_DIR)/9_antenna)
	grep "^antenna:" $(PLANE_DIR)/9_antenna.log

# Filler, then the ECO on the extracted wires
$(PLANE_DIR)/fill.stamp: $(PLANE_DIR)/9_antenna.odb FORCE
	+@$(STAMP) $@ $(OPENROAD_VERSION) $(PLANE_DIR)/9_antenna.odb flow/rlb_plane/fill.tcl $(PLANE_LATE) $(PLANE_SET)/finish.tcl

$(PLANE_DIR)/10_fill.odb: $(PLANE_DIR)/fill.stamp
	$(call openroad_stage,$(PLANE_ENV),flow/rlb_plane/fill.tcl,$(PLANE_DIR)/10_fill)
	grep "^check:" $(PLANE_DIR)/10_fill.log

$(PLANE_DIR)/eco.stamp: $(PLANE_DIR)/10_fill.odb FORCE
	+@$(STAMP) $@ $(OPENROAD_VERSION) $(PLANE_DIR)/10_fill.odb flow/rlb_plane/extract.tcl flow/rlb_plane/eco.tcl $(PLANE_LATE) $(PLANE_SET)/finish.tcl $(PLANE_SDC)

$(PLANE_DIR)/11_eco.odb: $(PLANE_DIR)/eco.stamp
	$(call openroad_stage,$(PLANE_ENV) STAGE=10_fill,flow/rlb_plane/extract.tcl,$(PLANE_DIR)/10_fill_extract)
	$(call openroad_stage,$(PLANE_ENV),flow/rlb_plane/eco.tcl,$(PLANE_DIR)/11_eco)
	grep "^eco:\|^check:\|^timing:" $(PLANE_DIR)/11_eco.log

# Final database, netlist, parasitics and picture
$(PLANE_DIR)/final.stamp: $(PLANE_DIR)/11_eco.odb FORCE
	+@$(STAMP) $@ $(OPENROAD_VERSION) $(PLANE_DIR)/11_eco.odb flow/rlb_plane/final.tcl flow/rlb_plane/extract.tcl $(PLANE_LATE) $(PLANE_SET)/finish.tcl

$(PLANE_DIR)/final.odb $(PLANE_DIR)/final.def $(PLANE_DIR)/final.v $(PLANE_DIR)/final.spef &: $(PLANE_DIR)/final.stamp
	$(call openroad_stage,$(PLANE_ENV) QT_QPA_PLATFORM=offscreen,flow/rlb_plane/final.tcl,$(PLANE_DIR)/final)
	$(call openroad_stage,$(PLANE_ENV) STAGE=final,flow/rlb_plane/extract.tcl,$(PLANE_DIR)/final_extract)
	grep "^final:\|^extract:" $(PLANE_DIR)/final.log $(PLANE_DIR)/final_extract.log

# GDS: the routed DEF merged with the kit's cell layouts by KLayout
$(PLANE_DIR)/gds.stamp: $(PLANE_DIR)/final.def FORCE
	+@$(STAMP) $@ $(KLAYOUT_VERSION) $(PLANE_DIR)/final.def $(KIT_DIR)/KLayout/asap7.lyt $(FLOW_HOME)/util/def2stream.py $(KIT_LEFS) $(KIT_GDS)

$(PLANE_DIR)/final.gds: $(PLANE_DIR)/gds.stamp
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KIT_DIR)/KLayout/asap7.lyt \
	  --output $(PLANE_DIR)/klayout.lyt --lef-files $(KIT_LEFS) --reference-dir $(PLANE_DIR)
	klayout -zz -rd design_name=rlb_plane -rd in_def=$(PLANE_DIR)/final.def -rd in_files="$(KIT_GDS)" \
	  -rd seal_file="" -rd out_file=$(PLANE_DIR)/final.tmp.gds -rd tech_file=$(PLANE_DIR)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(PLANE_DIR)/gds.log 2>&1 || (tail -20 $(PLANE_DIR)/gds.log; exit 1)
	mv -f $(PLANE_DIR)/final.tmp.gds $@
	grep "ERROR\|All LEF cells\|No orphan" $(PLANE_DIR)/gds.log

# Routed timing in both modes
report-plane: $(PLANE_DIR)/final.odb
	$(call openroad_stage,$(PLANE_ENV) CORNERS="SS TT FF",flow/rlb_plane/final_report.tcl,$(PLANE_DIR)/final_func)
	$(call openroad_stage,$(PLANE_ENV) CORNERS="SS TT FF" SDC_FILE=constraints/rlb_plane.shift.sdc,flow/rlb_plane/final_report.tcl,$(PLANE_DIR)/final_shift)
	grep "^report:\|^clock:\|^timing:\|^cells:" $(PLANE_DIR)/final_func.log $(PLANE_DIR)/final_shift.log

# Hand-off views from the routed design, one session a corner
$(PLANE_DIR)/handoff.stamp: $(PLANE_DIR)/final.odb FORCE
	+@$(STAMP) $@ $(OPENROAD_VERSION) $(PLANE_DIR)/final.odb $(PLANE_DIR)/final.spef flow/rlb_plane/views.tcl $(FLOW_COMMON) $(PLANE_SET)/design.tcl $(PLANE_SDC)

$(PLANE_DIR)/views/rlb_plane.lef $(PLANE_DIR)/views/rlb_plane_ss.lib &: $(PLANE_DIR)/handoff.stamp
	$(call openroad_stage,$(PLANE_ENV) CORNER=SS,flow/rlb_plane/views.tcl,$(PLANE_DIR)/handoff_ss)
	grep "^views:" $(PLANE_DIR)/handoff_ss.log
	@for view in $(PLANE_DIR)/views/rlb_plane.lef $(PLANE_DIR)/views/rlb_plane_ss.lib; do test -s $$view || { echo "views: $$view was not written"; exit 1; }; done

$(PLANE_DIR)/views/rlb_plane_tt.lib: $(PLANE_DIR)/handoff.stamp
	$(call openroad_stage,$(PLANE_ENV) CORNER=TT,flow/rlb_plane/views.tcl,$(PLANE_DIR)/handoff_tt)
	grep "^views:" $(PLANE_DIR)/handoff_tt.log
	@for view in $(PLANE_DIR)/views/rlb_plane_tt.lib; do test -s $$view || { echo "views: $$view was not written"; exit 1; }; done

$(PLANE_DIR)/views/rlb_plane_ff.lib: $(PLANE_DIR)/handoff.stamp
	$(call openroad_stage,$(PLANE_ENV) CORNER=FF,flow/rlb_plane/views.tcl,$(PLANE_DIR)/handoff_ff)
	grep "^views:" $(PLANE_DIR)/handoff_ff.log
	@for view in $(PLANE_DIR)/views/rlb_plane_ff.lib; do test -s $$view || { echo "views: $$view was not written"; exit 1; }; done

# Stand-alone SDC of each mode, resolved against the routed trees at every corner
$(PLANE_DIR)/handoff_sdc.stamp: $(PLANE_DIR)/final.odb FORCE
	+@$(STAMP) $@ $(OPENROAD_VERSION) $(PLANE_DIR)/final.odb $(PLANE_DIR)/final.spef flow/handoff_sdc.tcl $(PLANE_LATE) \
	  $(PLANE_SET)/cts.tcl $(PLANE_SET)/route.tcl $(PLANE_SET)/finish.tcl $(PLANE_SDC) constraints/rlb_plane.shift.sdc

$(PLANE_DIR)/views/rlb_plane.func.sdc $(PLANE_DIR)/views/rlb_plane.shift.sdc &: $(PLANE_DIR)/handoff_sdc.stamp
	$(call openroad_stage,$(PLANE_ENV) CORNERS="SS TT FF",flow/handoff_sdc.tcl,$(PLANE_DIR)/handoff_func_sdc)
	$(call openroad_stage,$(PLANE_ENV) CORNERS="SS TT FF" SDC_FILE=constraints/rlb_plane.shift.sdc,flow/handoff_sdc.tcl,$(PLANE_DIR)/handoff_shift_sdc)
	grep "^handoff_sdc:" $(PLANE_DIR)/handoff_func_sdc.log $(PLANE_DIR)/handoff_shift_sdc.log

# Copies of the routed netlist, parasitics and GDS
$(PLANE_DIR)/handoff_copy.stamp: $(PLANE_DIR)/final.v $(PLANE_DIR)/final.spef $(PLANE_DIR)/final.gds FORCE
	+@$(STAMP) $@ $(PLANE_DIR)/final.v $(PLANE_DIR)/final.spef $(PLANE_DIR)/final.gds

$(PLANE_DIR)/views/rlb_plane.v $(PLANE_DIR)/views/rlb_plane.spef $(PLANE_DIR)/views/rlb_plane.gds &: $(PLANE_DIR)/handoff_copy.stamp
	@mkdir -p $(PLANE_DIR)/views
	cp $(PLANE_DIR)/final.v $(PLANE_DIR)/views/rlb_plane.v
	cp $(PLANE_DIR)/final.spef $(PLANE_DIR)/views/rlb_plane.spef
	cp $(PLANE_DIR)/final.gds $(PLANE_DIR)/views/rlb_plane.gds

# Sign-off of the partition, both modes and every corner
signoff-plane: $(PLANE_DIR)/final.odb $(PLANE_DIR)/final.gds
	signoff run signoff/rlb_plane.toml --out build/so_plane -j 4
