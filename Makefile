# Amur-RLB

.DEFAULT_GOAL := test

include flow/flow.mk
include flow/finish.mk
include tests.mk
include checks.mk
