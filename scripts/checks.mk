# Project checks that sign-off does not make, included by the main Makefile

CHECK_RESULTS ?= $(or $(RESULTS),build/flow/results/ihp-sg13g2/e5_acq/base)
CHECK_THREADS ?= $(or $(THREADS),4)

.PHONY: xcheck reset-rule whitebox stage-slack scan-shift clock-channels views-check

# Four-state reset check of the RTL
xcheck:
	scripts/xcheck

# Asynchronous reset of every flop of the RTL
reset-rule:
	scripts/reset_rule

# Reset-domain crossings of the RTL against the list in scripts/reset_crossings.tsv
.PHONY: reset-crossings
reset-crossings:
	scripts/reset_crossings

# Top-level testbench with the SRAM wrapper checks inside the design
whitebox:
	JOBS=$(CHECK_THREADS) tests/whitebox/run

# Stage slack spread at the slow corner
# The final database is timed on sign-off's slow extraction, whose capacitance carries the
# corner's scale, so the run needs a sign-off output in SIGNOFF_OUT. Another database gets
# the flow's wire estimate.
SIGNOFF_OUT ?= build/signoff/e5_acq
DB ?= $(CHECK_RESULTS)/6_final.odb
SPEF ?= $(if $(filter %/6_final.odb,$(DB)),$(wildcard $(DB:.odb=.spef)))
STAGE_SPEF ?= $(if $(filter %/6_final.odb,$(DB)),$(SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef)
stage-slack:
	DB=$(DB) $(if $(STAGE_SPEF),SPEF=$(STAGE_SPEF)) \
		openroad -exit -no_init -threads $(CHECK_THREADS) scripts/stage_slack.tcl

# Scan shift through every chain of a scan-inserted netlist
NETLIST ?= $(CHECK_RESULTS)/6_final.v
scan-shift:
	NETLIST=$(NETLIST) scripts/scan_shift

# Fan-out trees of the control registers, at placement and after the clock tree
# Each database is read with the SDC that the flow wrote beside it.
CONTROL_DBS ?= $(CHECK_RESULTS)/3_place.odb $(CHECK_RESULTS)/4_cts.odb
.PHONY: control-fanout
control-fanout:
	for db in $(CONTROL_DBS); do \
		env -u SPEF -u SDC -u REGISTERS DB=$$db \
			openroad -exit -no_init -threads $(CHECK_THREADS) scripts/control_fanout.tcl || exit 1; \
	done

# Clock pin slew per macro channel and tree nets across a macro, at typical on the flow's SPEF
clock-channels:
	DB=$(DB) $(if $(SPEF),SPEF=$(SPEF)) CORNER=$(or $(CORNER),typ) \
		openroad -exit -no_init -threads $(CHECK_THREADS) scripts/clock_channels.tcl

# Picture of a database: outline, macros, cells and pins
.PHONY: layout-picture
layout-picture:
	mkdir -p build $(dir $(PNG))
	CHECK_ODB=$(DB) SHAPES=build/$(notdir $(PNG:.png=.layout)) \
		openroad -exit -no_init -no_splash -threads $(CHECK_THREADS) scripts/layout_shapes.tcl
	klayout -zz -r scripts/draw_layout.py -rd shapes=build/$(notdir $(PNG:.png=.layout)) -rd png_file=$(PNG)

# Clock arrival of the port registers against the mean (report, slow corner)
.PHONY: port-registers
port-registers:
	DB=$(DB) $(if $(SPEF),SPEF=$(SPEF)) $(if $(CLOCK),CLOCK=$(CLOCK)) \
		openroad -exit -no_init -threads $(CHECK_THREADS) scripts/port_registers.tcl

# Clock tree flylines over the west macro column, or over REGION (x0 y0 x1 y1 in um)
PNG ?= build/clock_west.png
CLOCK_SHAPES = build/$(notdir $(PNG:.png=.shapes))
.PHONY: clock-picture
clock-picture:
	mkdir -p build $(dir $(PNG))
	DB=$(DB) OUT=$(CLOCK_SHAPES) TITLE="$(or $(TITLE),$(DB))" $(if $(REGION),REGION="$(REGION)") \
		openroad -exit -no_init -no_splash -threads $(CHECK_THREADS) scripts/clock_shapes.tcl
	klayout -zz -r scripts/draw_clock.py -rd shapes=$(CLOCK_SHAPES) -rd png_file=$(PNG)

# Hand-off views read back: the block in a small top, flat timing of each corner, and the
# views against the GDS, the pin plan and the port budgets. Every step runs, and any
# failure fails the target.
VIEWS_DIR ?= build/views
VIEWS_CHECK ?= build/views_check
views-check:
	rm -rf $(VIEWS_CHECK)
	mkdir -p $(VIEWS_CHECK)
	status=0; \
	VIEWS=$(VIEWS_DIR) CHECK_OUT=$(VIEWS_CHECK) $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_views.tcl \
		RUN_LOG_NAME_STEM=views_check_top || status=1; \
	for corner in slow fast; do \
		VIEWS=$(VIEWS_DIR) CHECK_OUT=$(VIEWS_CHECK) CHECK_CORNER=$$corner $(ORFS) run \
			RUN_SCRIPT=$(CURDIR)/scripts/check_views.tcl RUN_LOG_NAME_STEM=views_check_$$corner || status=1; \
	done; \
	$(PYTHON_EXE) scripts/check_views.py $(VIEWS_DIR) $(VIEWS_CHECK) 2>&1 | tee $(VIEWS_CHECK)/check_views.log \
		|| status=1; \
	exit $$status

# Distance from every logic cell to the nearest complete spare cluster (limit SPARE_DISTANCE_UM)
.PHONY: spare-distance spare-picture
spare-distance:
	DB=$(DB) $(if $(SPARE_DISTANCE_UM),SPARE_DISTANCE_UM=$(SPARE_DISTANCE_UM)) \
		openroad -exit -no_init -threads $(CHECK_THREADS) scripts/spare_distance.tcl

# Picture of the spare clusters over the core
# The picture is drawn whatever the distance check decides, so a failing database can be seen.
SPARE_SHAPES = build/$(notdir $(SPARE_PNG:.png=.spares))
spare-picture: SPARE_PNG = $(if $(filter command line environment,$(origin PNG)),$(PNG),build/spares.png)
spare-picture:
	mkdir -p build $(dir $(SPARE_PNG))
	rm -f $(SPARE_SHAPES)
	-DB=$(DB) SHAPES=$(SPARE_SHAPES) $(if $(SPARE_DISTANCE_UM),SPARE_DISTANCE_UM=$(SPARE_DISTANCE_UM)) \
		openroad -exit -no_init -no_splash -threads $(CHECK_THREADS) scripts/spare_distance.tcl
	klayout -zz -r scripts/spare_picture.py -rd shapes=$(SPARE_SHAPES) -rd png_file=$(SPARE_PNG)

# Register bank clock gates: every bank held at its gate's closed edges in all testbench runs,
# with every gate real and again with the coarse gates open (build/gates/check)
GATE_JOBS ?= 3
.PHONY: gate-check gate-proof
gate-check:
	JOBS=$(GATE_JOBS) scripts/gates/gate_check

# Proof on the module of each coarse gate that its bank holds at closed edges with the gate open
# (build/gates/proof)
gate-proof:
	scripts/gates/gate_proof

# Clock gates and their sub-trees over the whole die, each gate in its own colour
GATE_TREE_SHAPES = build/$(notdir $(GATE_TREE_PNG:.png=.gates))
.PHONY: gate-tree-picture
gate-tree-picture: GATE_TREE_PNG = $(if $(filter command line environment,$(origin PNG)),$(PNG),build/gate_tree.png)
gate-tree-picture:
	mkdir -p build $(dir $(GATE_TREE_PNG))
	rm -f $(GATE_TREE_SHAPES)
	DB=$(DB) OUT=$(GATE_TREE_SHAPES) TITLE="$(or $(TITLE),$(DB))" \
		openroad -exit -no_init -no_splash -threads $(CHECK_THREADS) scripts/gate_tree_shapes.tcl
	klayout -zz -r scripts/draw_gate_tree.py -rd shapes=$(GATE_TREE_SHAPES) -rd png_file=$(GATE_TREE_PNG)
