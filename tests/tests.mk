# reset X, scan shift and Vt share checks

CHECKS = $(BUILD)/checks
CHECK_THREADS ?= 2
CHECK_SEED ?= 1
CHECK_TIMEOUT ?= 600

include tools/sim.mk

.PHONY: xprop-bank xprop-bank-rtl xprop-bank-netlist xprop-top xprop-top-rtl xprop-top-netlist \
	scan-bank scan-top slvt-bank slvt-top

# $(call run_check,NAME,COMMAND,LOG) passes only on exit 0 with a PASS line in the log
define run_check
	@mkdir -p $(dir $(3))
	@status=0; timeout $(CHECK_TIMEOUT) $(2) > $(3) 2>&1 || status=$$?; \
	line=$$(grep -E '^$(1): (PASS|FAIL)' $(3) | tail -1); \
	case "$$status:$$line" in \
	0:*": PASS"*) echo "$$line" ;; \
	124:*) echo "$(1): FAIL (time-out after $(CHECK_TIMEOUT) s, see $(3))"; exit 1 ;; \
	*": FAIL"*) echo "$$line"; exit 1 ;; \
	*) echo "$(1): FAIL (exit $$status, see $(3))"; exit 1 ;; \
	esac
endef

# netlists of the layouts
BANK_LAYOUT_DEF ?= $(BUILD)/sag_bank/place/place.def
TOP_LAYOUT_DEF ?= $(BUILD)/sag_top/place/place.def
LAYOUT_DEF_sag_bank = $(BANK_LAYOUT_DEF)
LAYOUT_DEF_sag_top = $(TOP_LAYOUT_DEF)

$(CHECKS)/%/layout.v: THREADS = $(CHECK_THREADS)
$(CHECKS)/%/layout.v: FORCE
	@mkdir -p $(@D)
	@test -f "$(LAYOUT_DEF_$*)" || { echo "$*: FAIL (no layout $(LAYOUT_DEF_$*))"; exit 1; }
	IN_DEF=$(LAYOUT_DEF_$*) OUT_NETLIST=$@ MACRO_LEFS="$(MACRO_LEFS_$*)" \
	$(PNR) tests/scan/write_netlist.tcl > $(@D)/layout.log 2>&1 || (tail $(@D)/layout.log; false)

# The kit has cell models for RVT only. The other flavors hold the same logic, so they are renamed onto them.
$(CHECKS)/%/models.v: $(CHECKS)/%/layout.v
	sed -E 's/_ASAP7_75t_(SL|L)\b/_ASAP7_75t_R/g' $< > $@

# control outputs known after reset
CELL_MODELS = $(sort $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v)) $(PLATFORM_DIR)/verilog/stdcell/empty.v
MACRO_MODELS = $(sort $(wildcard rtl/macro_models/*.sv))
RTL_CHECK_FILES = $(RTL_FILES) $(MACRO_MODELS) $(sort $(wildcard tb/cells/*.sv))
NETLIST_CHECK_FILES = $(CELL_MODELS) rtl/sag_pkg.sv $(MACRO_MODELS)

xprop-bank: xprop-bank-rtl xprop-bank-netlist
xprop-top: xprop-top-rtl xprop-top-netlist

xprop-bank-rtl:
	@mkdir -p $(CHECKS)
	@printf '%s\n' $(RTL_CHECK_FILES) tests/xprop/xprop_bank_tb.sv +view=rtl > $(CHECKS)/xprop_bank_rtl.f
	$(call run_check,xprop sag_bank rtl,$(call simulate,$(CHECKS)/xprop_bank_rtl.f,xprop_bank_tb),$(CHECKS)/xprop_bank_rtl.log)

xprop-bank-netlist: $(CHECKS)/sag_bank/models.v
	@printf '%s\n' $(NETLIST_CHECK_FILES) $^ tests/xprop/xprop_bank_tb.sv +view=netlist > $(CHECKS)/xprop_bank_netlist.f
	$(call run_check,xprop sag_bank netlist,$(call simulate_netlist,$(CHECKS)/xprop_bank_netlist.f,xprop_bank_tb),$(CHECKS)/xprop_bank_netlist.log)

xprop-top-rtl:
	@mkdir -p $(CHECKS)
	@printf '%s\n' $(RTL_CHECK_FILES) tests/xprop/xprop_top_tb.sv +view=rtl > $(CHECKS)/xprop_top_rtl.f
	$(call run_check,xprop sag_top rtl,$(call simulate,$(CHECKS)/xprop_top_rtl.f,xprop_top_tb),$(CHECKS)/xprop_top_rtl.log)

xprop-top-netlist: $(CHECKS)/sag_top/models.v $(CHECKS)/sag_bank/models.v
	@printf '%s\n' $(NETLIST_CHECK_FILES) $^ tests/xprop/xprop_top_tb.sv +view=netlist > $(CHECKS)/xprop_top_netlist.f
	$(call run_check,xprop sag_top netlist,$(call simulate_netlist,$(CHECKS)/xprop_top_netlist.f,xprop_top_tb),$(CHECKS)/xprop_top_netlist.log)

# every chain flushed, with its length and inversion traced from the netlist
SCAN_LEFS = $(CELL_LEFS) $(foreach macro,$(BANK_MACROS) $(TOP_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
CHAIN_TRACE = python3 tests/scan/chains.py $(foreach lef,$(SCAN_LEFS),--lef $(lef))

scan-bank: $(CHECKS)/sag_bank/layout.v $(CHECKS)/sag_bank/models.v
	$(call run_check,scan chains,$(CHAIN_TRACE) --top sag_bank --chains 4 --plusargs $(CHECKS)/scan_bank_chains.f $<,$(CHECKS)/scan_bank_chains.log)
	@printf '%s\n' $(NETLIST_CHECK_FILES) $(word 2,$^) tests/scan/scan_shift.sv tests/scan/scan_bank_tb.sv > $(CHECKS)/scan_bank.f
	$(call run_check,scan shift,$(call simulate_netlist,$(CHECKS)/scan_bank.f $(CHECKS)/scan_bank_chains.f,scan_bank_tb),$(CHECKS)/scan_bank.log)

# The reset synchronizers reset asynchronously, and the kit has no scan flop with such a reset.
scan-top: $(CHECKS)/sag_top/layout.v $(CHECKS)/sag_bank/layout.v $(CHECKS)/sag_top/models.v $(CHECKS)/sag_bank/models.v
	$(call run_check,scan chains,$(CHAIN_TRACE) --top sag_top --chains 20 --exempt 'u_*reset_sync*' --plusargs $(CHECKS)/scan_top_chains.f $(wordlist 1,2,$^),$(CHECKS)/scan_top_chains.log)
	@printf '%s\n' $(NETLIST_CHECK_FILES) $(wordlist 3,4,$^) tests/scan/scan_shift.sv tests/scan/scan_top_tb.sv > $(CHECKS)/scan_top.f
	$(call run_check,scan shift,$(call simulate_netlist,$(CHECKS)/scan_top.f $(CHECKS)/scan_top_chains.f,scan_top_tb),$(CHECKS)/scan_top.log)

# SLVT share of the layout's cells
slvt-bank:
	$(call run_check,slvt share,python3 tests/slvt/slvt_share.py $(BANK_LAYOUT_DEF),$(CHECKS)/slvt_bank.log)

slvt-top:
	$(call run_check,slvt share,python3 tests/slvt/slvt_share.py $(TOP_LAYOUT_DEF) --block sag_bank=$(BANK_LAYOUT_DEF),$(CHECKS)/slvt_top.log)
