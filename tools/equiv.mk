# equivalence of the layouts' netlists with the RTL

EQUIV = $(BUILD)/equiv
EQUIV_THREADS ?= $(THREADS)

# Budgets under 600 s took seven times as long on the bank (36 s against 5 s), so the budget stays at 600.
EQUIV_BUDGET ?= 600
EQUIV_TIMEOUT ?= 660

# The chains are stitched in the layout alone, so the scan outputs leave both designs and scan_en is held low.
EQUIV_REMOVED_PORTS = scan_out
EQUIV_CONSTANTS = scan_en: 0
EQUIV_CLOCKS_sag_bank = clk
EQUIV_CLOCKS_sag_top = clk hclk

# The bank's own timing view is left out at the top, where the bank is a box compared at its pins.
EQUIV_LIBS_sag_bank = $(SLOW_LIB_FILES) $(MACRO_LIBS_sag_bank)
EQUIV_LIBS_sag_top = $(SLOW_LIB_FILES) $(filter-out $(BANK_VIEWS)/%,$(MACRO_LIBS_sag_top))

# layouts
BANK_PLACE_DEF ?= $(BUILD)/sag_bank/place/place.def
BANK_FINAL_DEF ?= $(BUILD)/sag_bank/final/sag_bank.def
TOP_FINAL_DEF ?= $(BUILD)/sag_top/final/sag_top.def
TOP_PLACE_DEF ?= $(BUILD)/sag_top/place/place.def
TOP_EQUIV_DEF ?= $(firstword $(wildcard $(TOP_FINAL_DEF)) $(TOP_PLACE_DEF))
TOP_EQUIV_STAGE = $(if $(filter $(TOP_FINAL_DEF),$(TOP_EQUIV_DEF)),final,place)

equiv_comma := ,
equiv_list = $(subst ' ','$(equiv_comma) ',$(strip $(foreach item,$(1),'$(item)')))

# $(call equiv_check,LEVEL,STAGE,DEF[,RTL]) writes the layout's netlist and the reference, and proves them equal. The
# checker refuses paths through a link and inputs in its own folder, so it runs in the real folder with its
# inputs in in/. Where the reference holds x from the RTL (undriven bits, full_case and the like), an x of the
# reference may take any value, as the reference writer asks.
define equiv_check
	@dir=$(EQUIV)/$(1)_$(2); name="equiv $(1) $(2)"; \
	fail() { echo "$$name: FAIL ($$1)"; exit 1; }; \
	rm -rf $$dir && mkdir -p $$dir/in || fail "no folder $$dir"; \
	test -f "$(3)" || fail "no layout $(3)"; \
	IN_DEF=$(3) OUT_NETLIST=$$dir/layout.v MACRO_LEFS="$(MACRO_LEFS_$(1))" \
		$(PNR) tests/scan/write_netlist.tcl > $$dir/layout.log 2>&1 || fail "no netlist, see $$dir/layout.log"; \
	python3 tests/equiv/drop_ports.py $$dir/layout.v --top $(1) --ports $(EQUIV_REMOVED_PORTS) \
		-o $$dir/in/netlist.v > $$dir/ports.log 2>&1 || fail "$$(tail -1 $$dir/ports.log)"; \
	gatesyn ref --top $(1) --threads $(EQUIV_THREADS) $(foreach lib,$(EQUIV_LIBS_$(1)),--lib $(lib)) \
		$(foreach box,$(BLACKBOXES_$(1)),--blackbox $(box)) $(foreach port,$(EQUIV_REMOVED_PORTS),--remove-port $(port)) \
		--findings $$dir/in/reference.findings -o $$dir/in/reference.v $(or $(4),$(RTL_FILES)) \
		> $$dir/reference.log 2>&1 || fail "no reference, see $$dir/reference.log"; \
	golden_x=free; \
	grep -qE '^(x|undriven|full_case|parallel_case) ' $$dir/in/reference.findings && golden_x=dont_care; \
	sed -e "s|@TOP@|$(1)|" -e "s|@GOLDEN_X@|$$golden_x|" -e "s|@LIBERTY@|$(call equiv_list,$(EQUIV_LIBS_$(1)))|" \
		-e "s|@CLOCKS@|$(call equiv_list,$(EQUIV_CLOCKS_$(1)))|" \
		-e "s|@CONTROL_RULE@|$(if $(word 2,$(EQUIV_CLOCKS_$(1))),off,on)|" -e "s|@CONSTANTS@|$(EQUIV_CONSTANTS)|" \
		-e "s|@BUDGET@|$(EQUIV_BUDGET)|" -e "s|@THREADS@|$(EQUIV_THREADS)|" tools/equiv.yaml > $$dir/job.yaml; \
	start=$$(date +%s); status=0; \
	( cd $$dir && cd "$$(pwd -P)" && exec timeout $(EQUIV_TIMEOUT) eqcheck --config job.yaml ) > $$dir/eqcheck.out 2>&1 \
		|| status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	verdict=$$(grep -o 'Verdict: .*' $$dir/eqcheck.out | tail -1 | cut -c 10-170); \
	case $$status in \
	0) echo "$$name: PASS in $$seconds s ($(3), golden_x $$golden_x, see $$dir/eqcheck.out)" ;; \
	124) fail "time-out after $(EQUIV_TIMEOUT) s, see $$dir/eqcheck.out" ;; \
	*) fail "exit $$status in $$seconds s: $${verdict:-no verdict}, see $$dir/eqcheck.out" ;; \
	esac
endef

.PHONY: ci-equiv equiv-bank equiv-top equiv-eco1 equiv-b0

# the bank's placed netlist, in CI
ci-equiv: | $(BUILD)/sag_bank/place/place.odb
	$(call equiv_check,sag_bank,place,$(BANK_PLACE_DEF))

equiv-bank:
	$(call equiv_check,sag_bank,final,$(BANK_FINAL_DEF))

equiv-top:
	$(call equiv_check,sag_top,$(TOP_EQUIV_STAGE),$(TOP_EQUIV_DEF))

# Each ECO layout is proved against the RTL of its patched tree, in the order of the tree's design.json.
equiv_tree_rtl = $$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
	$(1)/design.json)

equiv-eco1:
	$(call equiv_check,sag_top,eco1,build/eco/eco1/layout/sag_top.def,$(call equiv_tree_rtl,build/eco/eco1/tree))

equiv-b0:
	$(call equiv_check,sag_top,b0,build/eco/b0/layout/sag_top.def,$(call equiv_tree_rtl,build/eco/b0/tree))
