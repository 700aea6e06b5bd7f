# TMC core: implementation flow, views and checks
#
#   make slice        tmc_slice from RTL through detailed placement
#   make ci           what CI runs on every landing
#
# A stage reruns when the content of its inputs or its settings change. Each
# stage keeps the hash of its inputs in build/LEVEL/stamps/.

SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:
MAKEFLAGS += --no-builtin-rules

BUILD := build
FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= python3

# Runs repeat only with a fixed thread count
THREADS ?= 8

OPENROAD := openroad -exit -no_splash -no_init -threads $(THREADS)
OPENROAD_PYTHON := openroad -python -exit -no_splash
HASH := flow/common/hash_inputs.sh

include flow/common/platform.mk

# Each level appends its targets, sign-off configurations and build folders to
# these lists. The top level reads the slice's variables (SLICE_BUILD and the
# stage outputs) from its own flow/top/top.mk.
ALL_TARGETS :=
CI_TARGETS :=
SIGNOFF_CONFIGS :=
CLEAN_DIRS :=

include flow/slice/slice.mk
-include flow/top/top.mk

.PHONY: all ci signoff-quick clean FORCE
.DEFAULT_GOAL := all

all: $(ALL_TARGETS)

ci: signoff-quick $(CI_TARGETS)

# Lock, design and bench of every level (the full sign-off comes later)
signoff-quick:
	for config in $(SIGNOFF_CONFIGS); do signoff run $$config --only lock,design,bench; done

clean:
	rm -rf $(CLEAN_DIRS)

FORCE:
