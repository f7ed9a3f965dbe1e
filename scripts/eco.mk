# Metal-only ECOs on a routed base, included by the main Makefile
#
#   make eco CHANGES=eco/NAME.tcl [BASE=folder of the routed base]
#   make eco-metal CHANGES=eco/NAME.tcl [BASE=...]
#   make eco-synth CHANGES=eco/NAME.tcl
#   make eco-signoff CHANGES=eco/NAME.tcl [BASE=...]
#   make base-layers BASE_GDS=... NEW_GDS=...

CHANGES ?=
BASE ?= build/flow/results/ihp-sg13g2/$(DESIGN)/base
ECO = $(basename $(notdir $(CHANGES)))
ECO_PATCH = $(CHANGES:.tcl=.patch)
ECO_VARIANT = eco_$(ECO)
ECO_RESULTS = build/flow/results/ihp-sg13g2/$(DESIGN)/$(ECO_VARIANT)
ECO_SOURCE = build/eco/$(ECO)/src
ECO_SYNTH = build/eco/$(ECO)/flow/results/ihp-sg13g2/$(DESIGN)/synth

# The layout variant stays at the depth of the flow's own results, because the klayout.lyt
# that streams the GDS names its LEF files relative to the DEF's folder.
ECO_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=build/flow \
	FLOW_VARIANT=$(ECO_VARIANT) NUM_CORES=$(THREADS)

.PHONY: eco eco-changes eco-base eco-metal eco-rtl eco-synth eco-signoff base-layers

# Layout, synthesis of the patched RTL and sign-off, in that order
eco:
	$(MAKE) --no-print-directory eco-metal
	$(MAKE) --no-print-directory eco-synth
	$(MAKE) --no-print-directory eco-signoff

eco-changes:
	@test -n "$(CHANGES)" || { echo "eco: give CHANGES=eco/NAME.tcl"; exit 1; }
	@test -f "$(CHANGES)" || { echo "eco: $(CHANGES) does not exist"; exit 1; }

eco-base: eco-changes
	@for file in 6_final.odb 6_final.sdc 6_final.gds; do \
		test -f $(BASE)/$$file || { echo "eco: $(BASE)/$$file does not exist"; exit 1; }; \
	done

# Layout: change list, reroute, final report and GDS as the flow makes them, base layers
# The base database is copied in, so the change starts from the routed base every time.
eco-metal: eco-base
	rm -rf build/flow/*/ihp-sg13g2/$(DESIGN)/$(ECO_VARIANT)
	mkdir -p $(ECO_RESULTS)
	cp $(BASE)/6_final.odb $(ECO_RESULTS)/eco_base.odb
	cp $(BASE)/6_final.sdc $(ECO_RESULTS)/eco_base.sdc
	ECO_CHANGES=$(abspath $(CHANGES)) $(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_metal.tcl \
		RUN_LOG_NAME_STEM=6_0_eco_metal
	cp $(ECO_RESULTS)/eco_base.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(ECO_RESULTS)/eco_base.sdc $(ECO_RESULTS)/6_final.sdc
	$(ECO_ORFS) do-6_report
	$(ECO_ORFS) do-gds
	rm $(ECO_RESULTS)/eco_base.odb
	$(MAKE) --no-print-directory base-layers BASE_GDS=$(BASE)/6_final.gds NEW_GDS=$(ECO_RESULTS)/6_final.gds

# RTL: the frozen sources copied, the ECO's patch applied to the copy, and the copy
# synthesised by the flow in a folder of its own. The copy's design.json for sign-off names
# its RTL and bench from the project's root.
eco-rtl: eco-changes
	@test -f "$(ECO_PATCH)" || { echo "eco: $(ECO_PATCH) does not exist"; exit 1; }
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r design.json rtl tb constraints flow scripts $(ECO_SOURCE)/
	patch -p1 --batch --forward --no-backup-if-mismatch -d $(ECO_SOURCE) < $(ECO_PATCH)
	sed -e 's|"rtl/|"$(ECO_SOURCE)/rtl/|' -e 's|"tb/|"$(ECO_SOURCE)/tb/|' \
		$(ECO_SOURCE)/design.json > build/eco/$(ECO)/design.json

eco-synth: eco-rtl
	rm -rf build/eco/$(ECO)/flow
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
		DESIGN_CONFIG=$(CURDIR)/$(ECO_SOURCE)/flow/config.mk WORK_HOME=build/eco/$(ECO)/flow \
		FLOW_VARIANT=synth NUM_CORES=$(THREADS) synth
	test -f $(ECO_SYNTH)/1_2_yosys.v

# Sign-off of the changed layout against its own configuration
ECO_SIGNOFF_FLAGS ?=
eco-signoff: eco-base
	signoff run signoff/$(DESIGN)_eco.toml -D eco=$(ECO) -D base=$(BASE) $(ECO_SIGNOFF_FLAGS) \
		--out build/signoff/$(DESIGN)_eco.$(ECO) -j $(THREADS)

# Base layers of two GDS files, flat
BASE_GDS ?=
NEW_GDS ?=
base-layers:
	@test -n "$(BASE_GDS)" -a -n "$(NEW_GDS)" || { echo "base-layers: give BASE_GDS and NEW_GDS"; exit 1; }
	$(PYTHON_EXE) scripts/base_layers.py --threads $(or $(CHECK_THREADS),4) $(BASE_GDS) $(NEW_GDS) \
		2>&1 | tee $(dir $(NEW_GDS))base_layers.log
