# ============================================================================
# Makefile    Build, test and hand-off views of Kyanite-VAF
# ============================================================================

SHELL        := /bin/bash
.DEFAULT_GOAL := help
BUILD        ?= build
THREADS      ?= 4

-include tools/tools.mk
-include mk/*.mk

help:
	@echo "make bench | cases | model | synth | place | views | check | ci | signoff"

.PHONY: help
