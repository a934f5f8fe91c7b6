BUILD ?= build

THREADS ?= 8

include tools/tools.mk
include flow/settings.mk
ifdef GRADE
include flow/settings_$(GRADE).mk
endif

# kit
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS = $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
corner_libs = $(foreach vt,LVT RVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE,\
	$(firstword $(sort $(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_$(1)_*)))))
SLOW_LIB_FILES = $(call corner_libs,SS)
FAST_LIB_FILES = $(call corner_libs,FF)
CORNERS = slow fast
CELL_GDS = $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
CORNER_CODE_slow = SS
CORNER_CODE_typical = TT
CORNER_CODE_fast = FF

RTL_FILES ?= rtl/sag_pkg.sv $(filter-out rtl/sag_pkg.sv,$(sort $(wildcard rtl/*.sv)))

# levels
BANK_VIEWS = $(BUILD)/sag_bank/views
BANK_MACROS = fakeram7_64x256 fakeregfile_32x46
TOP_MACROS = fakeram7_128x64

MACRO_LEFS_sag_bank = $(BANK_MACROS:%=$(PLATFORM_DIR)/lef/%.lef)
MACRO_LIBS_sag_bank = $(BANK_MACROS:%=$(LIB_DIR)/%.lib)
MACRO_LIBS_sag_bank_slow = $(MACRO_LIBS_sag_bank)
MACRO_LIBS_sag_bank_fast = $(MACRO_LIBS_sag_bank)
GDS_CELLS_sag_bank =
FLOORPLAN_SCRIPTS_sag_bank = flow/floorplan_bank.tcl flow/pdn_bank.tcl flow/pins_sag_bank.tcl flow/scan_swap.tcl
IMAGE_RESOLUTION_sag_bank = 0.1

MACRO_LEFS_sag_top = $(TOP_MACROS:%=$(PLATFORM_DIR)/lef/%.lef) $(BANK_VIEWS)/sag_bank.lef
MACRO_LIBS_sag_top = $(TOP_MACROS:%=$(LIB_DIR)/%.lib) $(BANK_VIEWS)/sag_bank_slow.lib
MACRO_LIBS_sag_top_slow = $(MACRO_LIBS_sag_top)
MACRO_LIBS_sag_top_fast = $(TOP_MACROS:%=$(LIB_DIR)/%.lib) $(BANK_VIEWS)/sag_bank_fast.lib
GDS_CELLS_sag_top = $(BUILD)/sag_bank/final/sag_bank.gds
FLOORPLAN_SCRIPTS_sag_top = flow/floorplan_top.tcl flow/pdn_top.tcl flow/pins_sag_top.tcl flow/pins_from_def.tcl \
	flow/scan_swap.tcl
IMAGE_RESOLUTION_sag_top = 0.25
BLACKBOXES_sag_top = sag_bank
UPSTREAM_sag_top = $(BANK_VIEWS)/sag_bank.lef $(BANK_VIEWS)/sag_bank_slow.lib $(BANK_VIEWS)/sag_bank_fast.lib
PIN_SOURCE_sag_top = $(TOP_PIN_SOURCE) $(MESH_PIN_ORDER)

VIEWER = openroad -no_splash -threads $(THREADS) -exit
KLAYOUT = klayout
SIGNOFF = signoff
SIGNOFF_FLAGS ?=
# The sign-off command runs alone, so it may take more threads than the layout, whose results depend on THREADS.
SIGNOFF_THREADS ?= $(THREADS)

export THREADS PLATFORM_DIR TECH_LEF CELL_LEFS DONT_USE UTILIZATION BANK_CORE BANK_M5_PITCH BANK_M5_BAND BANK_M6_STRAP TOP_M5_PITCH \
	TOP_M5_BAND TOP_M7_STRAP TOP_M7_BANK_STRAPS TOP_M7_BANK_GAP CORE_MARGIN MACRO_HALO MACRO_CHANNEL \
	CHANNEL_WIDTH HUB_STRIP_MIN PLACE_DENSITY MACRO_PIN_KEEPOUT CTS_WIRE_LAYER CTS_BUFFERS CTS_ROOT_BUFFER \
	CTS_LEAF_BUFFER CTS_TOOL_ARGS HOLD_MARGIN FILL_CELLS LAYOUT_SETUP GDS_ALLOW_EMPTY MESH_PIN_ORDER

# settings that the constraints read, which a speed grade sets
SDC_SETTINGS = $(CLK_PERIOD_PS) $(PAYLOAD_OUTSIDE_PCT)

# timing corners of the layout stages, with each level's macro views at each corner
corner_env = CORNERS="$(CORNERS)" LIB_FILES_slow="$(SLOW_LIB_FILES)" LIB_FILES_fast="$(FAST_LIB_FILES)" \
	MACRO_LIB_FILES_slow="$(MACRO_LIBS_$(1)_slow)" MACRO_LIB_FILES_fast="$(MACRO_LIBS_$(1)_fast)" \
	MACRO_LEFS="$(MACRO_LEFS_$(1))"

# A stage keeps a hash of its inputs' content and settings, and runs again only when that hash changes. Upstream
# results are order-only prerequisites, so a stage that rebuilt them unchanged starts nothing downstream.
define input_hash
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: all sag_bank sag_top check check-sag_bank check-sag_top ci-place ci-floorplan-check clean FORCE \
	$(foreach level,sag_bank sag_top,$(foreach stage,$(STAGES),$(level)-$(stage))) sag_bank-views signoff \
	signoff-sag_bank signoff-sag_top signoff-checks sag_top-macro-clock
STAGES = synth floorplan place cts grt route fix final gds
all: sag_bank sag_top eco1 b0 eco-synth g1000

# the project's own checks read the final layouts
BANK_LAYOUT_DEF = $(BUILD)/sag_bank/final/sag_bank.def
TOP_LAYOUT_DEF = $(BUILD)/sag_top/final/sag_top.def
include tests/tests.mk

sag_bank: $(BUILD)/sag_bank/place/layout.png $(BUILD)/sag_bank/place/routability.log $(BUILD)/sag_bank/final/layout.png \
	sag_bank-gds sag_bank-views
sag_top: $(BUILD)/sag_top/place/layout.png $(BUILD)/sag_top/place/routability.log $(BUILD)/sag_top/final/layout.png sag_top-gds

# stages by name
$(foreach level,sag_bank sag_top,$(eval $(level)-synth: $(BUILD)/$(level)/synth/$(level).v))
$(foreach level,sag_bank sag_top,$(eval $(level)-floorplan: $(BUILD)/$(level)/floorplan/floorplan.odb))
$(foreach level,sag_bank sag_top,$(eval $(level)-place: $(BUILD)/$(level)/place/place.odb))
$(foreach level,sag_bank sag_top,$(foreach stage,cts grt route fix final,\
	$(eval $(level)-$(stage): $(BUILD)/$(level)/$(stage)/$(stage).odb)))
$(foreach level,sag_bank sag_top,$(eval $(level)-gds: $(BUILD)/$(level)/final/$(level).gds))
sag_bank-views: $(BANK_VIEWS)/done

# $(call layout_stage,LEVEL,STAGE,PREVIOUS,SCRIPTS,SETTINGS) runs the stage's first script on the previous database
define layout_stage
$(BUILD)/$(1)/$(2)/inputs.sha256: FORCE | $(BUILD)/$(1)/$(3)/$(3).odb
	$$(call input_hash,$(BUILD)/$(1)/$(3)/$(3).def $(UPSTREAM_$(1)) constraints/$(1).sdc flow/read_libs.tcl \
		flow/constraints.tcl flow/extract.tcl flow/report.tcl $(4),$(5) $(SDC_SETTINGS) $(PNR_VERSION))

$(BUILD)/$(1)/$(2)/$(2).odb: $(BUILD)/$(1)/$(2)/inputs.sha256
	LEVEL=$(1) IN_DB=$(BUILD)/$(1)/$(3)/$(3).odb SDC_FILE=constraints/$(1).sdc OUT_DIR=$$(@D) STAGE=$(2) \
	$(call corner_env,$(1)) ROUTING_LAYERS=$($(1)_ROUTING_LAYERS) CTS_LATE_MACRO_PINS="$($(1)_CTS_LATE_MACRO_PINS)" \
	SETUP_MARGIN="$($(1)_SETUP_MARGIN)" \
	$(PNR) $(firstword $(4)) > $$(@D)/$(2).log 2>&1 || (tail -20 $$(@D)/$(2).log; false)
	@cat $$(@D)/$(2).slack
endef

define level_rules
# synthesis
$(BUILD)/$(1)/synth/inputs.sha256: FORCE | $(UPSTREAM_$(1))
	$$(call input_hash,$(RTL_FILES) $(UPSTREAM_$(1)) constraints/$(1).sdc tools/synth.tcl,\
		$(DONT_USE) $(BLACKBOXES_$(1)) $(SDC_SETTINGS) $(SYNTH_VERSION))

$(BUILD)/$(1)/synth/$(1).v: $(BUILD)/$(1)/synth/inputs.sha256
	LIB_FILES="$(SLOW_LIB_FILES)" MACRO_LIB_FILES="$(MACRO_LIBS_$(1))" MACRO_LEFS="$(MACRO_LEFS_$(1))" \
	RTL_FILES="$(RTL_FILES)" SDC_FILE=constraints/$(1).sdc BLACKBOXES="$(BLACKBOXES_$(1))" \
	$(SYNTH) $(1) $$(@D) > $$(@D)/synth.log 2>&1 || (tail -20 $$(@D)/synth.log; false)
	@$(SYNTH_SUMMARY) $$(@D)/synth.log

# floorplan, power grid and scan swap
$(BUILD)/$(1)/floorplan/inputs.sha256: FORCE | $(BUILD)/$(1)/synth/$(1).v
	$$(call input_hash,$(BUILD)/$(1)/synth/$(1).v $(UPSTREAM_$(1)) $(PIN_SOURCE_$(1)) constraints/$(1).sdc flow/read_libs.tcl \
		$(FLOORPLAN_SCRIPTS_$(1)),$(UTILIZATION) $(BANK_CORE) $(BANK_M5_PITCH) $(BANK_M5_BAND) $(BANK_M6_STRAP) $(TOP_M5_PITCH) $(TOP_M5_BAND) $(TOP_M7_STRAP) $(TOP_M7_BANK_STRAPS) $(TOP_M7_BANK_GAP) $(CORE_MARGIN) $(MACRO_HALO) $(MACRO_CHANNEL) $(MACRO_PIN_KEEPOUT) $(CHANNEL_WIDTH) \
		$(HUB_STRIP_MIN) $(SDC_SETTINGS) $(PNR_VERSION))

$(BUILD)/$(1)/floorplan/floorplan.odb: $(BUILD)/$(1)/floorplan/inputs.sha256
	NETLIST=$(BUILD)/$(1)/synth/$(1).v SDC_FILE=constraints/$(1).sdc OUT_DIR=$$(@D) LIB_FILES="$(SLOW_LIB_FILES)" \
	MACRO_LIB_FILES="$(MACRO_LIBS_$(1))" MACRO_LEFS="$(MACRO_LEFS_$(1))" \
	$(PNR) $(firstword $(FLOORPLAN_SCRIPTS_$(1))) > $$(@D)/floorplan.log 2>&1 || (tail -20 $$(@D)/floorplan.log; false)
	@grep -E "^floorplan:|^scan:" $$(@D)/floorplan.log

# global placement, scan stitching and the first repair
$(BUILD)/$(1)/place/inputs.sha256: FORCE | $(BUILD)/$(1)/floorplan/floorplan.odb
	$$(call input_hash,$(BUILD)/$(1)/floorplan/floorplan.def $(UPSTREAM_$(1)) $(PIN_SOURCE_$(1)) constraints/$(1).sdc \
		flow/read_libs.tcl flow/place.tcl flow/check_placed.tcl flow/pins_$(1).tcl flow/pins_from_def.tcl flow/scan_stitch.tcl $(LAYOUT_SETUP),$(PLACE_DENSITY) $($(1)_ROUTING_LAYERS) $(DONT_USE) \
		$($(1)_SCAN_CHAINS) $(SYNC_FIRST_STAGES) $(SDC_SETTINGS) $(PNR_VERSION))

$(BUILD)/$(1)/place/place.odb: $(BUILD)/$(1)/place/inputs.sha256
	LEVEL=$(1) IN_DB=$(BUILD)/$(1)/floorplan/floorplan.odb SDC_FILE=constraints/$(1).sdc OUT_DIR=$$(@D) \
	LIB_FILES="$(SLOW_LIB_FILES)" MACRO_LIB_FILES="$(MACRO_LIBS_$(1))" MACRO_LEFS="$(MACRO_LEFS_$(1))" \
	ROUTING_LAYERS=$($(1)_ROUTING_LAYERS) SCAN_CHAINS="$($(1)_SCAN_CHAINS)" SYNC_FIRST_STAGES="$(SYNC_FIRST_STAGES)" \
	$(PNR) flow/place.tcl > $$(@D)/place.log 2>&1 || (tail -20 $$(@D)/place.log; false)
	@grep -E "^scan:" $$(@D)/place.log; cat $$(@D)/slack.rpt $$(@D)/flavors.rpt

# trial route of the placement
$(BUILD)/$(1)/place/routability.log: $(BUILD)/$(1)/place/place.odb
	IN_DB=$(BUILD)/$(1)/place/place.odb OUT_DIR=$$(@D) LIB_FILES="$(SLOW_LIB_FILES)" MACRO_LIB_FILES="$(MACRO_LIBS_$(1))" \
	MACRO_LEFS="$(MACRO_LEFS_$(1))" ROUTING_LAYERS=$($(1)_ROUTING_LAYERS) $(ROUTABILITY) > $$@ 2>&1 || (tail $$@; false)
	@grep -E "^routability:|GRT-9041" $$@

# layout and congestion pictures, drawn from the DEF
$(BUILD)/$(1)/place/layout.png: $(BUILD)/$(1)/place/place.odb flow/image.tcl
	IN_DEF=$(BUILD)/$(1)/place/place.def OUT_DIR=$(CURDIR)/$(BUILD)/$(1)/place LIB_FILES="$(SLOW_LIB_FILES)" \
	MACRO_LEFS="$(MACRO_LEFS_$(1))" ROUTING_LAYERS=$($(1)_ROUTING_LAYERS) IMAGE_RESOLUTION=$(IMAGE_RESOLUTION_$(1)) \
	QT_QPA_PLATFORM=offscreen $(VIEWER) flow/image.tcl > $(BUILD)/$(1)/place/image.log 2>&1 || (tail $(BUILD)/$(1)/place/image.log; false)

$(BUILD)/$(1)/final/layout.png: $(BUILD)/$(1)/final/final.odb flow/image.tcl
	IN_DEF=$(BUILD)/$(1)/final/$(1).def OUT_DIR=$(CURDIR)/$(BUILD)/$(1)/final LIB_FILES="$(SLOW_LIB_FILES)" \
	MACRO_LEFS="$(MACRO_LEFS_$(1))" ROUTING_LAYERS=$($(1)_ROUTING_LAYERS) IMAGE_RESOLUTION=$(IMAGE_RESOLUTION_$(1)) \
	ROUTED=1 QT_QPA_PLATFORM=offscreen $(VIEWER) flow/image.tcl > $(BUILD)/$(1)/final/image.log 2>&1 || (tail $(BUILD)/$(1)/final/image.log; false)

# worst path of each path class at the slow corner, on the placement and on the final layout
$(BUILD)/$(1)/place/classes.rpt: $(BUILD)/$(1)/place/place.odb flow/path_classes.tcl
	IN_DB=$(BUILD)/$(1)/place/place.odb SDC_FILE=constraints/$(1).sdc OUT_FILE=$$@ LIB_FILES="$(SLOW_LIB_FILES)" \
	MACRO_LIB_FILES="$(MACRO_LIBS_$(1))" MACRO_LEFS="$(MACRO_LEFS_$(1))" \
	$(PNR) flow/path_classes.tcl > $$(@D)/classes.log 2>&1 || (tail $$(@D)/classes.log; false)
	@cat $$@

$(BUILD)/$(1)/final/classes.rpt: $(BUILD)/$(1)/final/final.odb flow/path_classes.tcl
	IN_DB=$(BUILD)/$(1)/final/final.odb SPEF_FILE=$(BUILD)/$(1)/final/final.spef SDC_FILE=constraints/$(1).sdc \
	OUT_FILE=$$@ LIB_FILES="$(SLOW_LIB_FILES)" MACRO_LIB_FILES="$(MACRO_LIBS_$(1))" MACRO_LEFS="$(MACRO_LEFS_$(1))" \
	$(PNR) flow/path_classes.tcl > $$(@D)/classes.log 2>&1 || (tail $$(@D)/classes.log; false)
	@cat $$@

# clock tree, global route, detailed route, repair on the routed wires and finishing, each from the database of
# the stage before
$(call layout_stage,$(1),cts,place,flow/cts.tcl,$(CTS_WIRE_LAYER) $(CTS_BUFFERS) $(CTS_ROOT_BUFFER) \
	$(CTS_LEAF_BUFFER) $($(1)_CTS_LATE_MACRO_PINS) $(CTS_TOOL_ARGS) $(HOLD_MARGIN) $($(1)_SETUP_MARGIN) $(DONT_USE))
$(call layout_stage,$(1),grt,cts,flow/grt.tcl,$(CTS_WIRE_LAYER) $(HOLD_MARGIN) $($(1)_SETUP_MARGIN) $(DONT_USE) \
	$($(1)_ROUTING_LAYERS))
$(call layout_stage,$(1),route,grt,flow/route.tcl,$($(1)_ROUTING_LAYERS))
$(call layout_stage,$(1),fix,route,flow/fix.tcl,$(HOLD_MARGIN) $($(1)_SETUP_MARGIN) $(DONT_USE) $($(1)_ROUTING_LAYERS))
$(call layout_stage,$(1),final,fix,flow/final.tcl,$(FILL_CELLS))

# GDS of the final layout with the cells' and blocks' layouts
$(BUILD)/$(1)/final/gds.sha256: FORCE | $(BUILD)/$(1)/final/final.odb $(GDS_CELLS_$(1))
	$$(call input_hash,$(BUILD)/$(1)/final/$(1).def flow/gds.py $(GDS_CELLS_$(1)),$(CELL_GDS) $(GDS_ALLOW_EMPTY))

$(BUILD)/$(1)/final/$(1).gds: $(BUILD)/$(1)/final/gds.sha256
	IN_DEF=$(BUILD)/$(1)/final/$(1).def OUT_GDS=$$@ LEFS="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS_$(1))" \
	GDS_FILES="$(CELL_GDS) $(GDS_CELLS_$(1))" TECH_FILE=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	$(KLAYOUT) -zz -r flow/gds.py > $(BUILD)/$(1)/final/gds.log 2>&1 || (tail $(BUILD)/$(1)/final/gds.log; false)
	@grep -E "^gds:" $(BUILD)/$(1)/final/gds.log
endef

$(foreach level,sag_bank sag_top,$(eval $(call level_rules,$(level))))

# congestion maps of each placed level for the run records, from a global route of the placed cells
PICTURE_RESOLUTION_sag_bank = 0.25
PICTURE_RESOLUTION_sag_top = 0.6

doc/%_congestion.png: $(BUILD)/%/place/place.odb flow/image.tcl
	@mkdir -p build/picture_$*
	IN_DEF=$(BUILD)/$*/place/place.def OUT_DIR=$(CURDIR)/build/picture_$* LIB_FILES="$(SLOW_LIB_FILES)" \
	MACRO_LEFS="$(MACRO_LEFS_$*)" ROUTING_LAYERS=$($*_ROUTING_LAYERS) IMAGE_RESOLUTION=$(PICTURE_RESOLUTION_$*) \
	QT_QPA_PLATFORM=offscreen $(VIEWER) flow/image.tcl > build/picture_$*/image.log 2>&1 || (tail build/picture_$*/image.log; false)
	cp build/picture_$*/congestion.png $@

# the README's picture of the routed top, at a coarse resolution to keep it small
doc/layout.png: $(BUILD)/sag_top/final/final.odb flow/image.tcl
	@mkdir -p build/picture
	IN_DEF=$(BUILD)/sag_top/final/sag_top.def OUT_DIR=$(CURDIR)/build/picture LIB_FILES="$(SLOW_LIB_FILES)" \
	MACRO_LEFS="$(MACRO_LEFS_sag_top)" ROUTING_LAYERS=$(sag_top_ROUTING_LAYERS) IMAGE_RESOLUTION=0.6 \
	ROUTED=1 QT_QPA_PLATFORM=offscreen $(VIEWER) flow/image.tcl > build/picture/image.log 2>&1 || (tail build/picture/image.log; false)
	cp build/picture/layout.png $@

# the routed top of the 1.0 GHz grade, at the same resolution, with the grade's bank abstract
doc/layout_g1000.png: $(BUILD)/g1000/sag_top/final/final.odb flow/image.tcl
	@mkdir -p build/picture_g1000
	IN_DEF=$(BUILD)/g1000/sag_top/final/sag_top.def OUT_DIR=$(CURDIR)/build/picture_g1000 LIB_FILES="$(SLOW_LIB_FILES)" \
	MACRO_LEFS="$(subst $(BUILD)/sag_bank/,$(BUILD)/g1000/sag_bank/,$(MACRO_LEFS_sag_top))" ROUTING_LAYERS=$(sag_top_ROUTING_LAYERS) IMAGE_RESOLUTION=0.6 \
	ROUTED=1 QT_QPA_PLATFORM=offscreen $(VIEWER) flow/image.tcl > build/picture_g1000/image.log 2>&1 || (tail build/picture_g1000/image.log; false)
	cp build/picture_g1000/layout.png $@

# clock arrival at the top's header macros against its registers, on the final layout at each corner
$(BUILD)/sag_top/final/macro_clock.rpt: $(BUILD)/sag_top/final/final.odb flow/macro_clock.tcl
	IN_DB=$(BUILD)/sag_top/final/final.odb SPEF=$(BUILD)/sag_top/final/final.spef SDC_FILE=constraints/sag_top.sdc \
	OUT_DIR=$(@D) $(call corner_env,sag_top) MACRO_PINS="$(sag_top_CTS_LATE_MACRO_PINS)" \
	$(PNR) flow/macro_clock.tcl > $(@D)/macro_clock.log 2>&1 || (tail $(@D)/macro_clock.log; false)
	@cat $@
sag_top-macro-clock: $(BUILD)/sag_top/final/macro_clock.rpt

# abstract and timing views of the routed bank, one corner a session
$(BANK_VIEWS)/inputs.sha256: FORCE | $(BUILD)/sag_bank/final/final.odb
	$(call input_hash,$(BUILD)/sag_bank/final/sag_bank.def constraints/sag_bank.sdc flow/read_libs.tcl \
		flow/constraints.tcl flow/extract.tcl flow/views.tcl,$(SDC_SETTINGS) $(PNR_VERSION))

$(BANK_VIEWS)/sag_bank_%.lib: $(BANK_VIEWS)/inputs.sha256
	CORNER=$* STAGE=views_$* IN_DB=$(BUILD)/sag_bank/final/final.odb SDC_FILE=constraints/sag_bank.sdc SDC_NO_DRIVER=1 OUT_DIR=$(@D) \
	LIB_FILES="$(call corner_libs,$(CORNER_CODE_$*))" MACRO_LIB_FILES="$(MACRO_LIBS_sag_bank)" \
	MACRO_LEFS="$(MACRO_LEFS_sag_bank)" $(PNR) flow/views.tcl > $(@D)/views_$*.log 2>&1 || (tail $(@D)/views_$*.log; false)

$(BANK_VIEWS)/sag_bank.lef: $(BANK_VIEWS)/sag_bank_slow.lib
$(BANK_VIEWS)/done: $(foreach corner,slow typical fast,$(BANK_VIEWS)/sag_bank_$(corner).lib)
	touch $@

# floorplan and scan targets of the placed levels
CHECK_LEFS = $(CELL_LEFS) $(MACRO_LEFS_sag_bank) $(MACRO_LEFS_sag_top)
check: check-sag_bank check-sag_top
define check_rule
check-$(1): $(BUILD)/$(1)/place/place.odb
	python3 flow/check_floorplan.py --level $(1) --floorplan $(BUILD)/$(1)/floorplan/floorplan.def \
		--placed $(BUILD)/$(1)/place/place.def --settings flow/settings.mk --lef $(CHECK_LEFS) \
		--first-stages '$(SYNC_FIRST_STAGES)'
endef
$(foreach level,sag_bank sag_top,$(eval $(call check_rule,$(level))))

# sign-off of every level, one run at a time, then the project's own checks
# Each verdict is kept, so that a miss at the bank still lets the top and the checks run. Only PASS passes.
signoff: all
	@status=0; \
	for config in $(SIGNOFF_CONFIGS); do \
		$(MAKE) --no-print-directory signoff-$$config || status=1; \
	done; \
	$(MAKE) --no-print-directory -k signoff-checks signoff-checks-b0 g1000-checks || status=1; \
	exit $$status

SIGNOFF_CONFIGS = sag_bank sag_top sag_top_eco1 sag_top_b0 sag_bank_g1000 sag_top_g1000

define signoff_rule
signoff-$(1):
	@mkdir -p build/signoff
	$(SIGNOFF) run signoff/$(1).toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) > build/signoff/$(1).log 2>&1; tail -3 build/signoff/$(1).log
	@tail -1 build/signoff/$(1).log | grep -q '^SIGNOFF PASS'
endef
$(foreach config,$(SIGNOFF_CONFIGS),$(eval $(call signoff_rule,$(config))))

signoff-checks: xprop-bank xprop-top scan-bank scan-top slvt-bank slvt-top check flat-timing equiv-eco1 equiv-b0 \
	handoff-a0 handoff-b0 pin-order-check-b0 clock-report-a0 clock-report-b0 clock-report-g1000

# The reset X check, scan shift, Vt share and flat timing again on B0, with its RTL, layout and sign-off parasitics.
signoff-checks-b0: b0-tree
	$(MAKE) --no-print-directory -k CHECKS=build/checks_b0 FLAT=build/flat_b0 \
		TOP_LAYOUT_DEF=build/eco/b0/layout/sag_top.def FLAT_TOP_OUT=build/signoff/sag_top_b0 \
		RTL_FILES="build/eco/b0/tree/rtl/sag_pkg.sv $$(ls build/eco/b0/tree/rtl/*.sv | grep -v /sag_pkg.sv$$ | tr '\n' ' ')" \
		xprop-top scan-top slvt-top flat-timing

# speed grade 1.0 GHz
# Revision B0's tree is laid out anew at both levels in build/g1000, by this Makefile with the grade's settings.
GRADE_MAKE_g1000 = $(MAKE) --no-print-directory GRADE=g1000 BUILD=build/g1000 \
	RTL_FILES="build/eco/g1000/tree/rtl/sag_pkg.sv $$(ls build/eco/g1000/tree/rtl/*.sv | grep -v /sag_pkg.sv$$ | tr '\n' ' ')"

.PHONY: g1000 g1000-place g1000-layout g1000-classes g1000-checks g1000-ci g1000-handoff
# The grade's top keeps the pins of the A0 top, and takes them from its layout.
g1000: g1000-tree $(BUILD)/sag_top/final/final.odb
	$(GRADE_MAKE_g1000) sag_bank sag_bank-views sag_top

# the layouts alone, without pictures and trial routes
g1000-layout: g1000-tree $(BUILD)/sag_top/final/final.odb
	$(GRADE_MAKE_g1000) sag_bank-gds sag_bank-views sag_top-gds

g1000-classes: g1000-tree
	$(GRADE_MAKE_g1000) $(foreach level,sag_bank sag_top,$(foreach stage,place final,build/g1000/$(level)/$(stage)/classes.rpt))

# the project's own checks on the grade's layouts and sign-off parasitics
g1000-checks: g1000-tree
	$(GRADE_MAKE_g1000) -k FLAT_TOP_OUT=build/signoff/sag_top_g1000 FLAT_BANK_OUT=build/signoff/sag_bank_g1000 \
		xprop-bank xprop-top scan-bank scan-top slvt-bank slvt-top check flat-timing equiv-bank equiv-top \
		handoff-g1000

# hand-off views of the grade in build/handoff/g1000, with their checks and the pin-order comparison
g1000-handoff: g1000-tree $(BUILD)/sag_top/final/final.odb
	$(GRADE_MAKE_g1000) handoff-g1000

# landing checks of the grade: the bank to its views with its floorplan check, and the top's netlist
g1000-ci: g1000-tree
	$(GRADE_MAKE_g1000) sag_bank-views check-sag_bank sag_top-synth

g1000-place: g1000-tree $(BUILD)/sag_top/final/final.odb
	$(GRADE_MAKE_g1000) sag_bank-views sag_top-place

# landing checks: the bank through global placement and the top's netlist
ci-place: sag_bank-place sag_top-synth
ci-floorplan-check: check-sag_bank

clean:
	rm -rf build/sag_bank build/sag_top

FORCE:

include tools/equiv.mk
include tests/flat_timing.mk
include tests/clock_report.mk
include flow/handoff.mk
include eco/eco.mk
include eco/layout.mk
