# ------------------------------------------------------------------------------
# Makefile : Pyrope-PSB build, flow and sign-off targets
# ------------------------------------------------------------------------------

BUILD   ?= build
THREADS ?= 8

.PHONY: all
all: place

-include tools/tools.mk
-include flow/flow.mk
-include model/model.mk
