# e5_acq build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
DESIGN := e5_acq
VARIANT ?= base
THREADS ?= 8
PYTHON_EXE ?= python3

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=build/flow \
	FLOW_VARIANT=$(VARIANT) NUM_CORES=$(THREADS)
RESULTS = build/flow/results/ihp-sg13g2/$(DESIGN)/$(VARIANT)
REPORTS = build/flow/reports/ihp-sg13g2/$(DESIGN)/$(VARIANT)
LOGS = build/flow/logs/ihp-sg13g2/$(DESIGN)/$(VARIANT)
RTL = $(shell $(PYTHON_EXE) scripts/design_files.py design.json)
SRAM_LIBS = $(foreach macro,$(shell $(PYTHON_EXE) scripts/design_files.py design.json macros),\
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(macro)_typ_1p20V_25C.lib)
CELL_LIB = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib

.PHONY: all rtl-lint ci-flow-run synth floorplan place cts route final views signoff ci-flow outline clean-flow

all: final

# RTL
rtl-lint:
	mkdir -p build/lint
	yosys -q -l build/lint/rtl-lint.log -p "read_liberty -lib $(CELL_LIB) $(SRAM_LIBS); \
		read_slang --top $(DESIGN) $(RTL); hierarchy -check -top $(DESIGN)"

# Physical flow, one saved database per stage
synth:
	$(ORFS) synth

outline: synth
	CHECK_ODB=$(RESULTS)/1_synth.odb openroad -exit -no_init -threads $(THREADS) \
		scripts/derive_outline.tcl | tee build/flow/outline.log

floorplan:
	$(ORFS) floorplan

place:
	$(ORFS) place

cts:
	$(ORFS) cts

# Hold is repaired once more on the routed database with extracted wires (log 5_4_eco.log),
# and the result replaces the flow's 5_route database and SDC.
route:
	$(ORFS) route
	$(MAKE) --no-print-directory $(RESULTS)/5_4_eco.odb

$(RESULTS)/5_4_eco.odb: $(RESULTS)/5_3_fillcell.odb flow/eco.tcl flow/stages.tcl
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	cp $(RESULTS)/5_4_eco.odb $(RESULTS)/5_route.odb
	cp $(RESULTS)/5_4_eco.sdc $(RESULTS)/5_route.sdc

final: route
	$(ORFS) finish

# Hand-off views
# flow/views.tcl writes each corner in a session of its own, since with both loaded the fast
# Liberty takes the slow clock-to-output. Each SPEF is the final report's extraction with the
# capacitance of that corner.
VIEWS = build/views
VIEW_CORNERS = slow_1p08V_125C fast_1p32V_m40C
views: final
	rm -rf $(VIEWS)
	mkdir -p $(VIEWS)
	for corner in slow fast; do \
		$(ORFS) CORNERS=$$corner run RUN_SCRIPT=$(CURDIR)/flow/views.tcl \
			RUN_LOG_NAME_STEM=6_views_$$corner || exit 1; \
	done
	cp $(RESULTS)/6_final.gds $(VIEWS)/$(DESIGN).gds
	cp $(RESULTS)/$(DESIGN).lef $(RESULTS)/$(DESIGN).v $(VIEWS)/
	cp $(RESULTS)/6_final.spef $(VIEWS)/$(DESIGN).spef
	for corner in $(VIEW_CORNERS); do \
		cp $(RESULTS)/$(DESIGN)_$$corner.lib $(RESULTS)/$(DESIGN)_$$corner.spef $(VIEWS)/ || exit 1; \
	done
	cp constraints/func.sdc constraints/shift.sdc $(VIEWS)/

# Sign-off
# The project's own checks run even when the command fails, and either failure fails the target.
# SIGNOFF_FLAGS=--release holds the run to the release bars as well (nothing may be open).
SIGNOFF_FLAGS ?=
signoff: final
	signoff run signoff/$(DESIGN).toml $(SIGNOFF_FLAGS) -j $(THREADS); status=$$?; \
	$(MAKE) --no-print-directory -k xcheck reset-rule reset-crossings whitebox gate-check gate-proof stage-slack scan-shift clock-channels control-fanout spare-distance \
		|| status=1; \
	exit $$status

# CI: synthesis to global placement, constraint and layout checks, early sign-off
ci-flow:
	$(MAKE) --no-print-directory VARIANT=ci ci-flow-run

ci-flow-run:
	$(ORFS) 3_3_place_gp
	for mode in func shift; do \
		CHECK_ODB=$(RESULTS)/3_3_place_gp.odb CHECK_MODE=$$mode openroad -exit -no_init \
		-threads $(THREADS) scripts/check_constraints.tcl 2>&1 \
		| tee $(REPORTS)/check_constraints_$$mode.log || exit 1; \
	done
	CHECK_ODB=$(RESULTS)/3_3_place_gp.odb E5_FLOW_DIR=flow openroad -exit -no_init -threads $(THREADS) \
		scripts/check_floorplan.tcl 2>&1 | tee $(REPORTS)/check_floorplan.log
	signoff run signoff/$(DESIGN).toml --early $(RESULTS)/3_3_place_gp.odb \
		--out build/signoff/$(DESIGN).ci-early -j $(THREADS)

clean-flow:
	rm -rf build/flow/*/ihp-sg13g2/$(DESIGN)/$(VARIANT)

# Power of the signed-off layout by unit, clock tree kind and phase of the workload run
# (doc/power.rst). POWER_SIGNOFF names a sign-off output folder; POWER_ODB alone, without a
# SPEF, gives the placement estimate of a scratch database.
.PHONY: power
POWER_SIGNOFF ?= build/signoff/$(DESIGN)
POWER_ODB ?= $(POWER_SIGNOFF)/layout/final.odb
POWER_NAME ?= $(DESIGN)
power:
	POWER_ODB=$(POWER_ODB) POWER_OUT=build/power/$(POWER_NAME) THREADS=$(THREADS) \
	$(if $(filter $(POWER_SIGNOFF)/%,$(POWER_ODB)),POWER_SPEF=$(POWER_SIGNOFF)/parasitics/typ_1p20V_25C.spef \
	POWER_REFERENCE=$(POWER_SIGNOFF)/report.json POWER_TABLE=$(POWER_SIGNOFF)/power/instances.tsv) \
	scripts/power/run

# Register-bank and clock-gate activity of the RTL on the workload run (runs/power_gating.rst)
.PHONY: power-gating
power-gating:
	JOBS=$(THREADS) scripts/power/gating

# Project checks
include scripts/checks.mk
include scripts/eco.mk

# CI: model self-check, bench with coverage and mutants, four-state reset check, reset rule,
# white-box bench, bank gate check and proof, flow to global placement
.PHONY: ci model-check
model-check:
	python3 model/test_model.py

ci: model-check
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants \
		--out build/signoff/$(DESIGN).ci -j $(THREADS)
	$(MAKE) --no-print-directory xcheck
	$(MAKE) --no-print-directory reset-rule
	$(MAKE) --no-print-directory reset-crossings
	$(MAKE) --no-print-directory whitebox
	$(MAKE) --no-print-directory gate-check
	$(MAKE) --no-print-directory gate-proof
	$(MAKE) --no-print-directory ci-flow
