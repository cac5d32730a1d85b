# ============================================================================
# Makefile : build, test and sign-off entry points
# ============================================================================

SHELL        := /bin/bash
BUILD        ?= build
THREADS      ?= 8
PYTHON       ?= python3
export BUILD THREADS PYTHON

.PHONY: all test model signoff clean

all: handoff

include model/model.mk
include tb/tb.mk
include flow/flow.mk

clean:
	rm -rf $(BUILD)/*
