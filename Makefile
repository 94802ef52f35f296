# Amur-RLB

.DEFAULT_GOAL := test

include flow/flow.mk
include tests.mk
include checks.mk
