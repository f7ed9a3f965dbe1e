# Project checks that sign-off does not make, included by the main Makefile

CHECK_RESULTS ?= $(or $(RESULTS),build/flow/results/ihp-sg13g2/e5_acq/base)
CHECK_THREADS ?= $(or $(THREADS),4)

.PHONY: xcheck stage-slack scan-shift

# Four-state reset check of the RTL
xcheck:
	scripts/xcheck

# Stage slack spread at the slow corner
# The final database takes the flow's extracted SPEF when there is one.
DB ?= $(CHECK_RESULTS)/6_final.odb
SPEF ?= $(if $(filter %/6_final.odb,$(DB)),$(wildcard $(DB:.odb=.spef)))
stage-slack:
	DB=$(DB) $(if $(SPEF),SPEF=$(SPEF)) \
		openroad -exit -no_init -threads $(CHECK_THREADS) scripts/stage_slack.tcl

# Scan shift through every chain of a scan-inserted netlist
NETLIST ?= $(CHECK_RESULTS)/6_final.v
scan-shift:
	NETLIST=$(NETLIST) scripts/scan_shift
