# Amur-RLB

include flow/flow.mk
