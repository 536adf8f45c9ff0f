# Sakata-ISO tower isolation engine: build and check targets
SHELL := /bin/bash
ROOT := $(CURDIR)
BUILD := $(ROOT)/build
export TMPDIR := /tmp

.PHONY: help
help:
	@echo "targets: test, signoff, and the per-level flow targets (tile-*, top-*)"

include flow/iso_tile/iso_tile.mk
include flow/iso_engine/iso_engine.mk
