# layouts of revision B0: ECO 1 on the routed A0 top, and ECO 2 on the result of ECO 1

ECO_THREADS ?= 4

# Synthesis of a patch knows neither its wires nor the slew of its drivers, so it aims this far inside the time that
# the start layout leaves at each replaced signal.
ECO_MARGIN_PS = 100

# Where a patch needs repair, setup is repaired to this margin, because sign-off extracts and times the layout on
# its own.
ECO_SETUP_MARGIN_PS = 10

ECO_LAYOUTS = eco1 b0

ECO_START_eco1 = build/sag_top/final
ECO_START_b0 = build/eco/eco1/layout
ECO_TABLE_eco1 = eco/eco1_connections.toml
ECO_TABLE_b0 = eco/eco2_connections.toml

ECO_SCRIPTS = flow/eco.tcl flow/eco_patch.py flow/eco_budget.tcl flow/read_libs.tcl flow/constraints.tcl \
	flow/extract.tcl flow/report.tcl constraints/sag_top.sdc tools/synth.tcl

.PHONY: eco1 b0
eco1: build/eco/eco1/layout/sag_top.gds
b0: build/eco/b0/layout/sag_top.gds

# $(call eco_layout,REVISION) takes the start layout, synthesizes the new module of the revision's patched tree
# with its connection table, and makes the change, fill, extraction and reports in one layout session.
define eco_layout
build/eco/$(1)/layout/final.odb build/eco/$(1)/layout/inputs.sha256: private THREADS = $(ECO_THREADS)

build/eco/$(1)/layout/inputs.sha256: FORCE | $(ECO_START_$(1))/final.odb build/eco/$(1)/tree/design.json
	$$(call input_hash,$(ECO_START_$(1))/sag_top.def $(ECO_START_$(1))/final.spef $(ECO_START_$(1))/sag_top.v \
		build/eco/$(1)/tree/design.json build/eco/$(1)/tree/rtl/*.sv $(ECO_TABLE_$(1)) $(ECO_SCRIPTS) \
		$(UPSTREAM_sag_top),$(DONT_USE) $(FILL_CELLS) $(HOLD_MARGIN) $(sag_top_ROUTING_LAYERS) \
		$(sag_top_SCAN_CHAINS) $(ECO_MARGIN_PS) $(ECO_SETUP_MARGIN_PS) $(SYNTH_VERSION) $(PNR_VERSION))

build/eco/$(1)/layout/final.odb: build/eco/$(1)/layout/inputs.sha256
	LIB_FILES="$(SLOW_LIB_FILES)" IN_DB=$(ECO_START_$(1))/final.odb START_SPEF=$(ECO_START_$(1))/final.spef \
	SDC_FILE=constraints/sag_top.sdc $(call corner_env,sag_top) \
	python3 flow/eco_patch.py --table $(ECO_TABLE_$(1)) --design build/eco/$(1)/tree/design.json \
		--start-netlist $(ECO_START_$(1))/sag_top.v --synth "$(SYNTH)" --pnr "$$(PNR)" --margin $(ECO_MARGIN_PS) \
		--out $$(@D)/patch \
		> $$(@D)/patch.log 2>&1 || (tail -20 $$(@D)/patch.log; rm -f $$@; false)
	@cat $$(@D)/patch.log
	LEVEL=sag_top IN_DB=$(ECO_START_$(1))/final.odb START_SPEF=$(ECO_START_$(1))/final.spef \
	PATCH_TCL=$$(@D)/patch/patch.tcl START_SLACK=$$(@D)/patch/budget.txt SETUP_MARGIN=$(ECO_SETUP_MARGIN_PS) \
	SDC_FILE=constraints/sag_top.sdc OUT_DIR=$$(@D) STAGE=final \
	$(call corner_env,sag_top) ROUTING_LAYERS=$(sag_top_ROUTING_LAYERS) SCAN_CHAINS="$(sag_top_SCAN_CHAINS)" \
	$$(PNR) flow/eco.tcl > $$(@D)/eco.log 2>&1 || (tail -20 $$(@D)/eco.log; rm -f $$@; false)
	@grep -E "^eco:" $$(@D)/eco.log

build/eco/$(1)/layout/gds.sha256: FORCE | build/eco/$(1)/layout/final.odb $(GDS_CELLS_sag_top)
	$$(call input_hash,build/eco/$(1)/layout/sag_top.def flow/gds.py $(GDS_CELLS_sag_top),$(CELL_GDS) $(GDS_ALLOW_EMPTY))

build/eco/$(1)/layout/sag_top.gds: build/eco/$(1)/layout/gds.sha256
	IN_DEF=build/eco/$(1)/layout/sag_top.def OUT_GDS=$$@ LEFS="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS_sag_top)" \
	GDS_FILES="$(CELL_GDS) $(GDS_CELLS_sag_top)" TECH_FILE=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	$(KLAYOUT) -zz -r flow/gds.py > build/eco/$(1)/layout/gds.log 2>&1 || (tail build/eco/$(1)/layout/gds.log; false)
	@grep -E "^gds:" build/eco/$(1)/layout/gds.log
endef

$(foreach revision,$(ECO_LAYOUTS),$(eval $(call eco_layout,$(revision))))
