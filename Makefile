# ============================================================================
# Makefile - build, test and sign-off entry points
# ============================================================================

SHELL := /bin/bash
BUILD ?= build

.PHONY: all help
all: help

help:
	@echo "make model     reference model and queue sizing"
	@echo "make bench     testbench runs on the RTL"
	@echo "make synth     synthesis of rbu_slice and rbu_top"
	@echo "make place     flow through global placement"
	@echo "make final     both levels to GDS, with the slice's abstract"
	@echo "make views     hand-off views of both levels from their final results"
	@echo "make xprop     four-state reset check in Icarus"
	@echo "make port-paths  what each port reaches before a flop, at both levels"
	@echo "make equiv-fifo  proof of the port FIFO head change"
	@echo "make targets   project checks of the targets signoff does not measure"
	@echo "make flat-sta  flat timing of the top with its slices"
	@echo "make scan-shift  scan shift simulation through every chain"
	@echo "make signoff   both levels to GDS, signoff runs and the project's checks"
	@echo "make ci        landing checks"

include $(sort $(wildcard mk/*.mk))
