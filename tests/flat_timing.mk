# flat timing of the top with its banks, from the sign-off layouts and parasitics

FLAT = $(BUILD)/flat
FLAT_MODES = func shift
FLAT_CORNERS = slow fast
FLAT_BANKS = u_bank0 u_bank1 u_bank2 u_bank3
FLAT_TIMEOUT ?= 900

# sign-off's layouts and parasitics of each level
FLAT_TOP_OUT ?= build/signoff/sag_top
FLAT_BANK_OUT ?= build/signoff/sag_bank

# ideal for layouts without a clock tree
FLAT_CLOCKS ?= propagated

FLAT_MACRO_LEFS = $(filter-out $(BANK_VIEWS)/%,$(MACRO_LEFS_sag_bank) $(MACRO_LEFS_sag_top))
FLAT_MACRO_LIBS = $(filter-out $(BANK_VIEWS)/%,$(MACRO_LIBS_sag_bank) $(MACRO_LIBS_sag_top))

.PHONY: flat-timing $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),flat-timing-$(mode)-$(corner)))

flat-timing: $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),flat-timing-$(mode)-$(corner)))

# one mode and corner a session, with the sign-off command's names for them
define flat_rule
flat-timing-$(1)-$(2):
	@mkdir -p $(FLAT)/$(1)_$(2)
	@status=0; SIGNOFF_MODE=$(1) SIGNOFF_ROLE=$(2) SIGNOFF_CORNER=$(CORNER_CODE_$(2)) CORNERS=$(2) \
	OUT_DIR=$(FLAT)/$(1)_$(2) CLOCKS=$(FLAT_CLOCKS) BANK_INSTANCES="$(FLAT_BANKS)" SDC_FILE=constraints/sag_top.sdc \
	TOP_NETLIST=$(FLAT_TOP_OUT)/layout/final.v BANK_NETLIST=$(FLAT_BANK_OUT)/layout/final.v \
	TOP_SPEF=$(FLAT_TOP_OUT)/parasitics/$(CORNER_CODE_$(2)).spef BANK_SPEF=$(FLAT_BANK_OUT)/parasitics/$(CORNER_CODE_$(2)).spef \
	LIB_FILES="$(call corner_libs,$(CORNER_CODE_$(2)))" MACRO_LIB_FILES="$(FLAT_MACRO_LIBS)" MACRO_LEFS="$(FLAT_MACRO_LEFS)" \
	timeout $(FLAT_TIMEOUT) $(PNR) tests/flat_timing/flat_timing.tcl > $(FLAT)/$(1)_$(2)/flat.log 2>&1 || status=$$$$?; \
	line=$$$$(grep -E '^flat timing $(1) $(2): (PASS|FAIL)' $(FLAT)/$(1)_$(2)/flat.log | tail -1); \
	case "$$$$status:$$$$line" in \
	0:*": PASS"*) echo "$$$$line" ;; \
	124:*) echo "flat timing $(1) $(2): FAIL (time-out after $(FLAT_TIMEOUT) s, see $(FLAT)/$(1)_$(2)/flat.log)"; exit 1 ;; \
	*": FAIL"*) echo "$$$$line"; exit 1 ;; \
	*) echo "flat timing $(1) $(2): FAIL (exit $$$$status, see $(FLAT)/$(1)_$(2)/flat.log)"; exit 1 ;; \
	esac
endef
$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(eval $(call flat_rule,$(mode),$(corner)))))
