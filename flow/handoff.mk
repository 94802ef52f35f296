# Hand-off views of both levels and their load check

HANDOFF_FINAL := $(foreach dir,$(PLANE_DIR) $(TOP_DIR),$(foreach file,odb spef v gds,$(dir)/final.$(file)))

.PHONY: handoff handoff-check

# Write the views from the final databases as they stand
# Each final file is passed to make with -o, so that a changed script or input upstream of it never reruns a
# stage here. Rebuild the levels with final-plane and final-top first when that is wanted.
handoff:
	@for file in $(HANDOFF_FINAL); do \
	  test -f $$file || { echo "handoff: $$file is missing, run make final-plane final-top first"; exit 1; }; \
	done
	$(MAKE) $(addprefix -o ,$(HANDOFF_FINAL)) handoff-plane handoff-top
	@echo "handoff: views of rlb_plane in $(PLANE_DIR)/views, of amur_rlb in $(TOP_DIR)/views"

# Load the views of both levels in OpenSTA, OpenROAD and KLayout, failing on any warning
handoff-check: handoff
	bash scripts/handoff_check.sh
