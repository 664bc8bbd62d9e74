.DEFAULT_GOAL := place

include flow/flow.mk
include flow/eco.mk
-include model/model.mk tb/tb.mk
include tests/checks.mk
include tests/ci.mk
