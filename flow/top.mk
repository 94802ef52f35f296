# Top clock trees
# The top reads the partition's routed views, whose clock pins carry the partition's own insertion.
TOP_VIEWS := $(PLANE_DIR)/views/rlb_plane.lef $(PLANE_DIR)/views/rlb_plane_ss.lib $(PLANE_DIR)/views/rlb_plane_tt.lib \
  $(PLANE_DIR)/views/rlb_plane_ff.lib
TOP_LATE := flow/open_corners.tcl flow/kit.tcl flow/checks.tcl flow/report_clocks.tcl flow/amur_rlb/report_sram.tcl flow/amur_rlb/mouth.tcl $(TOP_SET)/design.tcl \
  $(TOP_SET)/place.tcl $(TOP_VIEWS)
TOP_LATE_ENV := LEVEL=amur_rlb BUILD_DIR=$(TOP_DIR) BLOCK_DIR=$(PLANE_DIR)/views SDC_FILE=constraints/amur_rlb.func.sdc \
  SHIFT_SDC_FILE=constraints/amur_rlb.shift.sdc
TOP_BOTH_SDC := $(TOP_SDC) constraints/amur_rlb.shift.sdc

.PHONY: cts-top

cts-top: $(TOP_DIR)/6_cts.odb

# Stock trees with the partitions as macro sinks, then the SRAM clock pins hung on the register tree
$(TOP_DIR)/cts.stamp: $(TOP_DIR)/5_place.odb $(TOP_VIEWS) FORCE
	+@$(STAMP) $@ $(OPENROAD_VERSION) $(TOP_DIR)/5_place.odb flow/amur_rlb/cts.tcl flow/amur_rlb/clock_balance.tcl flow/amur_rlb/scan_restitch.tcl \
	  flow/scan_stitch.tcl $(TOP_SET)/gplace.tcl $(TOP_LATE) $(TOP_SET)/cts.tcl $(TOP_SDC)

$(TOP_DIR)/6_1_cts.odb: $(TOP_DIR)/cts.stamp
	$(call openroad_stage,$(TOP_LATE_ENV),flow/amur_rlb/cts.tcl,$(TOP_DIR)/6_1_cts)
	grep "^clock:\|^timing:\|^cells:" $(TOP_DIR)/6_1_cts.log

# Repair in both modes against the port budgets that the trees set
$(TOP_DIR)/cts_repair.stamp: $(TOP_DIR)/6_1_cts.odb FORCE
	+@$(STAMP) $@ $(OPENROAD_VERSION) $(TOP_DIR)/6_1_cts.odb flow/amur_rlb/cts_repair.tcl flow/report_timing.tcl $(TOP_LATE) $(TOP_SET)/cts.tcl $(TOP_BOTH_SDC)

$(TOP_DIR)/6_cts.odb: $(TOP_DIR)/cts_repair.stamp
	$(call openroad_stage,$(TOP_LATE_ENV),flow/amur_rlb/cts_repair.tcl,$(TOP_DIR)/6_cts)
	grep "^check:\|^clock:\|^timing:\|^cells:" $(TOP_DIR)/6_cts.log

# Top routing
# The stages after placement read the partition's routed views. The floorplan and placement were made with the
# placed ones, so global route stops unless the two abstracts have the same shapes.
PLANE_ROUTED := $(PLANE_DIR)/views/rlb_plane.lef $(PLANE_DIR)/views/rlb_plane_ss.lib $(PLANE_DIR)/views/rlb_plane_tt.lib \
  $(PLANE_DIR)/views/rlb_plane_ff.lib
TOP_ROUTE_ENV := LEVEL=amur_rlb BUILD_DIR=$(TOP_DIR) BLOCK_DIR=$(PLANE_DIR)/views SDC_FILE=constraints/amur_rlb.func.sdc
TOP_ROUTE_COMMON := flow/amur_rlb/route_setup.tcl flow/amur_rlb/report_sram.tcl flow/amur_rlb/mouth.tcl flow/open_corners.tcl flow/kit.tcl flow/checks.tcl flow/report_clocks.tcl $(TOP_SET)/design.tcl \
  $(TOP_SET)/floorplan.tcl $(TOP_SET)/place.tcl $(TOP_SET)/groute.tcl $(wildcard $(TOP_SET)/cts.tcl)
TOP_HANDOFF := $(foreach view,gds lef v spef func.sdc shift.sdc,$(TOP_DIR)/views/amur_rlb.$(view)) \
  $(foreach corner,ss tt ff,$(TOP_DIR)/views/amur_rlb_$(corner).lib)

.PHONY: route-top final-top report-top handoff-top

route-top: $(TOP_DIR)/9_antenna.odb
final-top: $(TOP_DIR)/final.odb $(TOP_DIR)/final.gds
handoff-top: $(TOP_HANDOFF)

$(TOP_DIR)/global_route.stamp: $(TOP_DIR)/6_cts.odb $(PLANE_ROUTED) FORCE
	+@$(STAMP) $@ $(OPENROAD_VERSION) $(TOP_DIR)/6_cts.odb $(PLANE_ROUTED) flow/amur_rlb/global_route.tcl flow/report_timing.tcl $(TOP_ROUTE_COMMON) $(TOP_SET)/route.tcl $(TOP_SDC)

$(TOP_DIR)/7_groute.odb: $(TOP_DIR)/global_route.stamp
	$(call openroad_stage,$(TOP_ROUTE_ENV) QT_QPA_PLATFORM=offscreen,flow/amur_rlb/global_route.tcl,$(TOP_DIR)/7_groute)
	grep "^check:\|^groute:\|^timing:\|^cells:" $(TOP_DIR)/7_groute.log

$(TOP_DIR)/droute.stamp: $(TOP_DIR)/7_groute.odb FORCE
	+@$(STAMP) $@ $(OPENROAD_VERSION) $(TOP_DIR)/7_groute.odb flow/amur_rlb/droute.tcl $(TOP_ROUTE_COMMON) $(TOP_SET)/route.tcl $(TOP_SET)/droute.tcl

$(TOP_DIR)/8_droute.odb: $(TOP_DIR)/droute.stamp
	$(call openroad_stage,$(TOP_ROUTE_ENV),flow/amur_rlb/droute.tcl,$(TOP_DIR)/8_droute)
	grep "^droute:" $(TOP_DIR)/8_droute.log

$(TOP_DIR)/antenna.stamp: $(TOP_DIR)/8_droute.odb FORCE
	+@$(STAMP) $@ $(OPENROAD_VERSION) $(TOP_DIR)/8_droute.odb flow/amur_rlb/antenna.tcl $(TOP_ROUTE_COMMON) $(TOP_SET)/route.tcl

$(TOP_DIR)/9_antenna.odb: $(TOP_DIR)/antenna.stamp
	$(call openroad_stage,$(TOP_ROUTE_ENV),flow/amur_rlb/antenna.tcl,$(TOP_DIR)/9_antenna)
	grep "^antenna:" $(TOP_DIR)/9_antenna.log

# Top filler, then the ECO on the extracted wires
$(TOP_DIR)/fill.stamp: $(TOP_DIR)/9_antenna.odb FORCE
	+@$(STAMP) $@ $(OPENROAD_VERSION) $(TOP_DIR)/9_antenna.odb flow/amur_rlb/fill.tcl $(TOP_ROUTE_COMMON) $(TOP_SET)/route.tcl $(TOP_SET)/finish.tcl

$(TOP_DIR)/10_fill.odb: $(TOP_DIR)/fill.stamp
	$(call openroad_stage,$(TOP_ROUTE_ENV),flow/amur_rlb/fill.tcl,$(TOP_DIR)/10_fill)
	grep "^check:" $(TOP_DIR)/10_fill.log

$(TOP_DIR)/eco.stamp: $(TOP_DIR)/10_fill.odb FORCE
	+@$(STAMP) $@ $(OPENROAD_VERSION) $(TOP_DIR)/10_fill.odb flow/amur_rlb/extract.tcl flow/amur_rlb/eco.tcl $(TOP_ROUTE_COMMON) $(TOP_SET)/route.tcl $(TOP_SET)/finish.tcl $(TOP_SDC)

$(TOP_DIR)/11_eco.odb: $(TOP_DIR)/eco.stamp
	$(call openroad_stage,$(TOP_ROUTE_ENV) STAGE=10_fill,flow/amur_rlb/extract.tcl,$(TOP_DIR)/10_fill_extract)
	$(call openroad_stage,$(TOP_ROUTE_ENV),flow/amur_rlb/eco.tcl,$(TOP_DIR)/11_eco)
	grep "^eco:\|^check:\|^timing:\|^cells:" $(TOP_DIR)/11_eco.log

# Top final database, netlist, parasitics and picture
$(TOP_DIR)/final.stamp: $(TOP_DIR)/11_eco.odb FORCE
	+@$(STAMP) $@ $(OPENROAD_VERSION) $(TOP_DIR)/11_eco.odb flow/amur_rlb/final.tcl flow/amur_rlb/extract.tcl $(TOP_ROUTE_COMMON) $(TOP_SET)/route.tcl $(TOP_SET)/finish.tcl

$(TOP_DIR)/final.odb $(TOP_DIR)/final.def $(TOP_DIR)/final.v $(TOP_DIR)/final.spef &: $(TOP_DIR)/final.stamp
	$(call openroad_stage,$(TOP_ROUTE_ENV) QT_QPA_PLATFORM=offscreen,flow/amur_rlb/final.tcl,$(TOP_DIR)/final)
	$(call openroad_stage,$(TOP_ROUTE_ENV) STAGE=final,flow/amur_rlb/extract.tcl,$(TOP_DIR)/final_extract)
	grep "^final:\|^extract:" $(TOP_DIR)/final.log $(TOP_DIR)/final_extract.log

# Top GDS: the routed DEF merged by KLayout with the kit's cells and the partition's GDS
# The kit has no layout for fakeram7_256x256 or fakeram7_256x34, only LEF and Liberty, so their cells are allowed
# to stay empty. Sign-off then takes them as their LEF abstracts.
TOP_LEFS := $(KIT_LEFS) $(KIT_DIR)/lef/fakeram7_256x256.lef $(KIT_DIR)/lef/fakeram7_256x34.lef $(PLANE_DIR)/views/rlb_plane.lef
TOP_GDS_IN := $(KIT_GDS) $(PLANE_DIR)/final.gds
TOP_EMPTY_CELLS := fakeram7_256x(256|34)

$(TOP_DIR)/gds.stamp: $(TOP_DIR)/final.def $(PLANE_DIR)/final.gds $(PLANE_DIR)/views/rlb_plane.lef FORCE
	+@$(STAMP) $@ $(KLAYOUT_VERSION) -t "$(TOP_EMPTY_CELLS)" $(TOP_DIR)/final.def $(KIT_DIR)/KLayout/asap7.lyt $(FLOW_HOME)/util/def2stream.py $(TOP_LEFS) $(TOP_GDS_IN)

$(TOP_DIR)/final.gds: $(TOP_DIR)/gds.stamp
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KIT_DIR)/KLayout/asap7.lyt \
	  --output $(TOP_DIR)/klayout.lyt --lef-files $(TOP_LEFS) --reference-dir $(TOP_DIR)
	GDS_ALLOW_EMPTY='$(TOP_EMPTY_CELLS)' klayout -zz -rd design_name=amur_rlb -rd in_def=$(TOP_DIR)/final.def \
	  -rd in_files="$(TOP_GDS_IN)" -rd seal_file="" -rd out_file=$(TOP_DIR)/final.tmp.gds -rd tech_file=$(TOP_DIR)/klayout.lyt \
	  -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py > $(TOP_DIR)/gds.log 2>&1 || (tail -20 $(TOP_DIR)/gds.log; exit 1)
	mv -f $(TOP_DIR)/final.tmp.gds $@
	grep "ERROR\|WARNING\|All LEF cells\|No orphan" $(TOP_DIR)/gds.log

# Top routed timing in both modes, at every corner
report-top: $(TOP_DIR)/final.odb $(TOP_DIR)/final.spef
	$(call openroad_stage,$(TOP_ROUTE_ENV) CORNERS="SS TT FF",flow/amur_rlb/final_report.tcl,$(TOP_DIR)/final_func)
	$(call openroad_stage,$(TOP_ROUTE_ENV) CORNERS="SS TT FF" SDC_FILE=constraints/amur_rlb.shift.sdc,flow/amur_rlb/final_report.tcl,$(TOP_DIR)/final_shift)
	grep "^report:\|^clock:\|^timing:\|^cells:" $(TOP_DIR)/final_func.log $(TOP_DIR)/final_shift.log

# Top hand-off views: abstract and Liberty one session a corner
$(TOP_DIR)/handoff.stamp: $(TOP_DIR)/final.odb $(PLANE_ROUTED) FORCE
	+@$(STAMP) $@ $(OPENROAD_VERSION) $(TOP_DIR)/final.odb $(TOP_DIR)/final.spef $(PLANE_ROUTED) flow/amur_rlb/views.tcl \
	  $(FLOW_COMMON) $(TOP_SET)/design.tcl $(TOP_SDC) constraints/amur_rlb.shift.sdc

$(TOP_DIR)/views/amur_rlb.lef $(TOP_DIR)/views/amur_rlb_ss.lib &: $(TOP_DIR)/handoff.stamp
	$(call openroad_stage,$(TOP_ROUTE_ENV) CORNER=SS,flow/amur_rlb/views.tcl,$(TOP_DIR)/handoff_ss)
	grep "^views:" $(TOP_DIR)/handoff_ss.log
	@for view in $(TOP_DIR)/views/amur_rlb.lef $(TOP_DIR)/views/amur_rlb_ss.lib; do test -s $$view || { echo "views: $$view was not written"; exit 1; }; done

$(TOP_DIR)/views/amur_rlb_tt.lib: $(TOP_DIR)/handoff.stamp
	$(call openroad_stage,$(TOP_ROUTE_ENV) CORNER=TT,flow/amur_rlb/views.tcl,$(TOP_DIR)/handoff_tt)
	grep "^views:" $(TOP_DIR)/handoff_tt.log
	@for view in $(TOP_DIR)/views/amur_rlb_tt.lib; do test -s $$view || { echo "views: $$view was not written"; exit 1; }; done

$(TOP_DIR)/views/amur_rlb_ff.lib: $(TOP_DIR)/handoff.stamp
	$(call openroad_stage,$(TOP_ROUTE_ENV) CORNER=FF,flow/amur_rlb/views.tcl,$(TOP_DIR)/handoff_ff)
	grep "^views:" $(TOP_DIR)/handoff_ff.log
	@for view in $(TOP_DIR)/views/amur_rlb_ff.lib; do test -s $$view || { echo "views: $$view was not written"; exit 1; }; done

# Top stand-alone SDC of each mode, resolved against the routed trees at every corner
$(TOP_DIR)/handoff_sdc.stamp: $(TOP_DIR)/final.odb $(PLANE_ROUTED) FORCE
	+@$(STAMP) $@ $(OPENROAD_VERSION) $(TOP_DIR)/final.odb $(TOP_DIR)/final.spef $(PLANE_ROUTED) flow/handoff_sdc.tcl \
	  $(TOP_ROUTE_COMMON) $(TOP_SET)/route.tcl $(TOP_SET)/finish.tcl $(TOP_BOTH_SDC)

$(TOP_DIR)/views/amur_rlb.func.sdc $(TOP_DIR)/views/amur_rlb.shift.sdc &: $(TOP_DIR)/handoff_sdc.stamp
	$(call openroad_stage,$(TOP_ROUTE_ENV) CORNERS="SS TT FF",flow/handoff_sdc.tcl,$(TOP_DIR)/handoff_func_sdc)
	$(call openroad_stage,$(TOP_ROUTE_ENV) CORNERS="SS TT FF" SDC_FILE=constraints/amur_rlb.shift.sdc,flow/handoff_sdc.tcl,$(TOP_DIR)/handoff_shift_sdc)
	grep "^handoff_sdc:" $(TOP_DIR)/handoff_func_sdc.log $(TOP_DIR)/handoff_shift_sdc.log

# Copies of the top's routed netlist, parasitics and GDS
$(TOP_DIR)/handoff_copy.stamp: $(TOP_DIR)/final.v $(TOP_DIR)/final.spef $(TOP_DIR)/final.gds FORCE
	+@$(STAMP) $@ $(TOP_DIR)/final.v $(TOP_DIR)/final.spef $(TOP_DIR)/final.gds

$(TOP_DIR)/views/amur_rlb.v $(TOP_DIR)/views/amur_rlb.spef $(TOP_DIR)/views/amur_rlb.gds &: $(TOP_DIR)/handoff_copy.stamp
	@mkdir -p $(TOP_DIR)/views
	cp $(TOP_DIR)/final.v $(TOP_DIR)/views/amur_rlb.v
	cp $(TOP_DIR)/final.spef $(TOP_DIR)/views/amur_rlb.spef
	cp $(TOP_DIR)/final.gds $(TOP_DIR)/views/amur_rlb.gds

# Supply feed points for the top's sign-off configuration, from its power grid
.PHONY: feed-points
feed-points: $(TOP_DIR)/4_pdn.odb
	ODB=$(TOP_DIR)/4_pdn.odb $(OPENROAD) scripts/feed_points.tcl | sed -n '/^\[power\]/,$$p'
