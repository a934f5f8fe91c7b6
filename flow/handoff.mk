# hand-off views of both levels, one folder a revision: build/handoff/REV/LEVEL

HANDOFF = build/handoff
HANDOFF_CORNERS = slow typical fast
HANDOFF_MODES = func shift
HANDOFF_REVISIONS = a0 b0 $(GRADE)

# Each revision has its own top. A0 and B0 take the bank of revision A0, since the ECOs leave the partitions frozen.
HANDOFF_TOP_a0 = $(BUILD)/sag_top/final
HANDOFF_TOP_b0 = build/eco/b0/layout
HANDOFF_BANK = $(BUILD)/sag_bank/final

# A speed grade is built in a folder of its own, with its own bank.
HANDOFF_TOP_$(GRADE) = $(BUILD)/sag_top/final

# the views read back as the chip flow will read them
HANDOFF_READER = $(PNR)

# outputs tied to a constant, so without a timing arc
CONSTANT_OUTPUTS_sag_top = hreadyout hresp
CONSTANT_OUTPUTS_sag_bank =

top_layer = $(lastword $(subst -, ,$($(1)_ROUTING_LAYERS)))
copy_changed = cmp -s $(1) $(2) || cp $(1) $(2)
handoff_def = $(if $(filter sag_top,$(2)),$(HANDOFF_TOP_$(1))/sag_top.def,$(HANDOFF_BANK)/sag_bank.def)
handoff_views = $(foreach suffix,.gds .lef .v $(HANDOFF_CORNERS:%=_%.lib) $(HANDOFF_CORNERS:%=_%.spef) \
	$(HANDOFF_MODES:%=_%.sdc),$(1)/$(2)$(suffix))

.PHONY: pin-order $(foreach rev,$(HANDOFF_REVISIONS),handoff-$(rev) pin-order-check-$(rev) parallel-runs-$(rev))

# pin orders of revision A0, kept in doc/ for the directory and mesh owners
pin-order:
	python3 flow/pin_order.py $(HANDOFF_TOP_a0)/sag_top.def --directory doc/pin_order_directory.csv \
		--mesh doc/pin_order_mesh.csv

# $(call handoff_check,REV,LEVEL,LEFS,LIBS) checks every view of a level and reads it back with the netlist, where
# LIBS names a function of the corner and the revision
define handoff_check
$(HANDOFF)/$(1)/$(2)/check.log: $(call handoff_views,$(HANDOFF)/$(1)/$(2),$(2)) flow/check_handoff.py flow/readback_views.tcl
	@python3 flow/check_handoff.py --level $(2) --folder $$(@D) --def $(call handoff_def,$(1),$(2)) --tech-lef $(TECH_LEF) \
		--lefs "$(3)" $(foreach corner,$(HANDOFF_CORNERS),--libs $(corner) "$(call $(4),$(corner),$(1))") \
		--modes "$(HANDOFF_MODES)" --top-layer $(call top_layer,$(2)) --empty-cells '$(GDS_ALLOW_EMPTY)' \
		--constant-outputs "$(CONSTANT_OUTPUTS_$(2))" --reader "$(HANDOFF_READER)" > $$@.new 2>&1; status=$$$$?; cat $$@.new; test $$$$status = 0 && mv $$@.new $$@
endef

top_check_libs = $(call corner_libs,$(CORNER_CODE_$(1))) $(TOP_MACROS:%=$(LIB_DIR)/%.lib) \
	$(HANDOFF)/$(2)/sag_bank/sag_bank_$(1).lib
bank_check_libs = $(call corner_libs,$(CORNER_CODE_$(1))) $(MACRO_LIBS_sag_bank)

define handoff_rules
handoff-$(1): $(HANDOFF)/$(1)/sag_top/check.log $(HANDOFF)/$(1)/sag_bank/check.log pin-order-check-$(1)

# top: timing views and parasitics one corner a session, then the abstract cut to the L and the SDC of each mode
$(HANDOFF)/$(1)/sag_top/work/inputs.sha256: FORCE | $(HANDOFF_TOP_$(1))/final.odb $(BANK_VIEWS)/done
	$$(call input_hash,$(HANDOFF_TOP_$(1))/sag_top.def $(BANK_VIEWS)/sag_bank.lef \
		$(HANDOFF_CORNERS:%=$(BANK_VIEWS)/sag_bank_%.lib) constraints/sag_top.sdc flow/read_libs.tcl \
		flow/constraints.tcl flow/extract.tcl flow/views.tcl flow/handoff_sdc.tcl flow/abstract_outline.py,\
		$(TOP_MACROS) $(sag_top_ROUTING_LAYERS) $(PNR_VERSION))

$(HANDOFF)/$(1)/sag_top/sag_top_%.lib: $(HANDOFF)/$(1)/sag_top/work/inputs.sha256
	CORNER=$$* STAGE=sag_top_$$* IN_DB=$(HANDOFF_TOP_$(1))/final.odb SDC_FILE=constraints/sag_top.sdc SDC_NO_DRIVER=1 \
	OUT_DIR=$$(@D)/work LIB_FILES="$$(call corner_libs,$$(CORNER_CODE_$$*))" \
	MACRO_LIB_FILES="$(TOP_MACROS:%=$(LIB_DIR)/%.lib) $(BANK_VIEWS)/sag_bank_$$*.lib" MACRO_LEFS="$(MACRO_LEFS_sag_top)" \
	$(PNR) flow/views.tcl > $$(@D)/work/views_$$*.log 2>&1 || (tail $$(@D)/work/views_$$*.log; false)
	mv $$(@D)/work/sag_top_$$*.lib $$(@D)/work/sag_top_$$*.spef $$(@D)/

$(HANDOFF)/$(1)/sag_top/sag_top_%.spef: $(HANDOFF)/$(1)/sag_top/sag_top_%.lib ;

$(HANDOFF)/$(1)/sag_top/sag_top.lef: $(HANDOFF)/$(1)/sag_top/sag_top_slow.lib
	python3 flow/abstract_outline.py $$(@D)/work/sag_top.lef $(HANDOFF_TOP_$(1))/sag_top.def --tech-lef $(TECH_LEF) \
		--top-layer $(call top_layer,sag_top) --output $$@

$(HANDOFF)/$(1)/sag_top/sag_top_%.sdc: $(HANDOFF)/$(1)/sag_top/sag_top_slow.lib
	SIGNOFF_MODE=$$* IN_DB=$(HANDOFF_TOP_$(1))/final.odb SDC_FILE=constraints/sag_top.sdc \
	SPEF_FILE=$$(@D)/sag_top_slow.spef OUT_SDC=$$@ LIB_FILES="$(SLOW_LIB_FILES)" \
	MACRO_LIB_FILES="$(TOP_MACROS:%=$(LIB_DIR)/%.lib) $(BANK_VIEWS)/sag_bank_slow.lib" MACRO_LEFS="$(MACRO_LEFS_sag_top)" \
	$(PNR) flow/handoff_sdc.tcl > $$(@D)/work/sdc_$$*.log 2>&1 || (tail $$(@D)/work/sdc_$$*.log; false)

$(HANDOFF)/$(1)/sag_top/sag_top.gds: $(HANDOFF_TOP_$(1))/sag_top.gds
	@mkdir -p $$(@D)
	$$(call copy_changed,$$<,$$@)

$(HANDOFF)/$(1)/sag_top/sag_top.v: $(HANDOFF_TOP_$(1))/sag_top.v | $(HANDOFF_TOP_$(1))/final.odb
	@mkdir -p $$(@D)
	$$(call copy_changed,$$<,$$@)

# bank: the views that the top was built with, and the SDC of each mode
$(HANDOFF)/$(1)/sag_bank/sag_bank_%.lib: $(BANK_VIEWS)/sag_bank_%.lib
	@mkdir -p $$(@D)
	$$(call copy_changed,$$<,$$@)

$(HANDOFF)/$(1)/sag_bank/sag_bank_%.spef: $(BANK_VIEWS)/sag_bank_%.lib
	@mkdir -p $$(@D)
	$$(call copy_changed,$(BANK_VIEWS)/views_$$*.spef,$$@)

$(HANDOFF)/$(1)/sag_bank/sag_bank.lef: $(BANK_VIEWS)/sag_bank.lef
	@mkdir -p $$(@D)
	$$(call copy_changed,$$<,$$@)

$(HANDOFF)/$(1)/sag_bank/sag_bank.gds: $(HANDOFF_BANK)/sag_bank.gds
	@mkdir -p $$(@D)
	$$(call copy_changed,$$<,$$@)

$(HANDOFF)/$(1)/sag_bank/sag_bank.v: $(HANDOFF_BANK)/sag_bank.v | $(HANDOFF_BANK)/final.odb
	@mkdir -p $$(@D)
	$$(call copy_changed,$$<,$$@)

$(HANDOFF)/$(1)/sag_bank/work/inputs.sha256: FORCE | $(BANK_VIEWS)/done
	$$(call input_hash,$(HANDOFF_BANK)/sag_bank.def $(BANK_VIEWS)/views_slow.spef constraints/sag_bank.sdc \
		flow/read_libs.tcl flow/constraints.tcl flow/handoff_sdc.tcl,$(BANK_MACROS) $(PNR_VERSION))

$(HANDOFF)/$(1)/sag_bank/sag_bank_%.sdc: $(HANDOFF)/$(1)/sag_bank/work/inputs.sha256
	SIGNOFF_MODE=$$* IN_DB=$(HANDOFF_BANK)/final.odb SDC_FILE=constraints/sag_bank.sdc \
	SPEF_FILE=$(BANK_VIEWS)/views_slow.spef OUT_SDC=$$@ LIB_FILES="$(SLOW_LIB_FILES)" \
	MACRO_LIB_FILES="$(MACRO_LIBS_sag_bank)" MACRO_LEFS="$(MACRO_LEFS_sag_bank)" \
	$(PNR) flow/handoff_sdc.tcl > $$(@D)/work/sdc_$$*.log 2>&1 || (tail $$(@D)/work/sdc_$$*.log; false)

# checks of every view
$(call handoff_check,$(1),sag_top,$(TECH_LEF) $(CELL_LEFS) $(TOP_MACROS:%=$(PLATFORM_DIR)/lef/%.lef) \
	$(HANDOFF)/$(1)/sag_bank/sag_bank.lef,top_check_libs)
$(call handoff_check,$(1),sag_bank,$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS_sag_bank),bank_check_libs)
$(HANDOFF)/$(1)/sag_top/check.log: $(HANDOFF)/$(1)/sag_bank/sag_bank.lef \
	$(HANDOFF_CORNERS:%=$(HANDOFF)/$(1)/sag_bank/sag_bank_%.lib)

# pin orders of the revision, which must equal those of A0 in doc/
$(HANDOFF)/$(1)/sag_top/pin_order_directory.csv $(HANDOFF)/$(1)/sag_top/pin_order_mesh.csv &: \
		$(HANDOFF_TOP_$(1))/sag_top.def flow/pin_order.py | $(HANDOFF_TOP_$(1))/final.odb
	@mkdir -p $$(@D)
	python3 flow/pin_order.py $$< --directory $$(@D)/pin_order_directory.csv --mesh $$(@D)/pin_order_mesh.csv

pin-order-check-$(1): $(HANDOFF)/$(1)/sag_top/pin_order_directory.csv $(HANDOFF)/$(1)/sag_top/pin_order_mesh.csv
	python3 flow/compare_pin_order.py doc/pin_order_directory.csv $(HANDOFF)/$(1)/sag_top/pin_order_directory.csv
	python3 flow/compare_pin_order.py doc/pin_order_mesh.csv $(HANDOFF)/$(1)/sag_top/pin_order_mesh.csv

# longest parallel runs of the DAT and completion buses
parallel-runs-$(1): $(HANDOFF_TOP_$(1))/sag_top.def flow/parallel_runs.py | $(HANDOFF_TOP_$(1))/final.odb
	@mkdir -p $(HANDOFF)/$(1)/sag_top
	python3 flow/parallel_runs.py $$< --report $(HANDOFF)/$(1)/sag_top/parallel_runs.rpt
endef

$(foreach rev,$(HANDOFF_REVISIONS),$(eval $(call handoff_rules,$(rev))))
