include tools/tools.mk
include flow/flow.mk
