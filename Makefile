# Amur-RLB

.DEFAULT_GOAL := test

include flow/flow.mk
include flow/finish.mk
include flow/top.mk
include tests.mk
include checks.mk
include flow/handoff.mk

.PHONY: signoff

# Every level from its sources to GDS and views, then sign-off of both levels and the own checks
# A failed build stops the run. A failed sign-off does not, so that the other level and the own checks still run,
# and the run fails at the end. The partition's run records its figures in runs/signoff.csv, and the top merges
# exactly the partition GDS and views that this run judged.
signoff:
	$(MAKE) final-plane handoff-plane
	$(MAKE) final-top handoff-top report-top
	@failed=""; \
	echo "signoff: rlb_plane"; \
	signoff run signoff/rlb_plane.toml --out build/signoff/rlb_plane -j 4 --record || failed="$$failed rlb_plane"; \
	echo "signoff: amur_rlb"; \
	signoff run signoff/amur_rlb.toml --out build/signoff/amur_rlb -j 4 || failed="$$failed amur_rlb"; \
	echo "signoff: own checks"; \
	$(MAKE) own-checks || failed="$$failed own-checks"; \
	if [ -n "$$failed" ]; then echo "signoff: FAIL in$$failed"; exit 1; fi; \
	echo "signoff: both levels and the own checks passed"
