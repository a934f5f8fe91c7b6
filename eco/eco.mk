# revision B0: copies of the frozen RTL and testbench with the ECO patches applied

ECO = build/eco
ECO_TREES = eco1 b0
ECO_FROZEN_FILES := design.json $(shell find designs rtl tb -type f | LC_ALL=C sort)

# Each ECO's testbench patch follows its RTL patch once it exists, and B0 takes both ECOs in order.
ECO_PATCHES_eco1 = eco/eco1_rtl.patch $(wildcard eco/eco1_tb.patch)
ECO_PATCHES_b0 = $(ECO_PATCHES_eco1) eco/eco2_rtl.patch $(wildcard eco/eco2_tb.patch)

# The speed grade 1.0 GHz takes B0's tree with a patch of its own. It is laid out anew, not changed by an ECO.
ECO_PATCHES_g1000 = $(ECO_PATCHES_b0) $(wildcard eco/g1000_rtl.patch)

# new modules, synthesized alone for their cell count
ECO_MODULE_eco1 = sag_retry_escalation
ECO_MODULE_b0 = sag_cpl_reserve

ECO_BENCH_PERIOD_NS = 1.176

# the bench's sources and runs from a tree's design.json
ECO_BENCH_LISTS = import json, sys; design = json.load(open(sys.argv[1])); \
	open(sys.argv[2] + "/files.f", "w").write("\n".join(design["files"] + design["bench"]["files"]) + "\n"); \
	open(sys.argv[2] + "/runs.txt", "w").write("\n".join(design["bench"]["plusargs"]) + "\n")

.PHONY: eco-trees eco-synth eco-modules eco-bench sag_top-headroom \
	$(foreach tree,$(ECO_TREES),$(tree)-tree $(tree)-synth $(tree)-module $(tree)-bench)

eco-trees: $(foreach tree,$(ECO_TREES),$(tree)-tree)
eco-synth: $(foreach tree,$(ECO_TREES),$(tree)-synth)
eco-modules: $(foreach tree,$(ECO_TREES),$(tree)-module)
eco-bench: $(foreach tree,$(ECO_TREES),$(tree)-bench)

# the tree's RTL in the order of the frozen synthesis, package first
eco_rtl_files = $(ECO)/$(1)/tree/rtl/sag_pkg.sv $$$$(ls $(ECO)/$(1)/tree/rtl/*.sv | grep -v '/sag_pkg\.sv$$$$')

define eco_rules
$(1)-tree: $(ECO)/$(1)/tree/design.json
$(1)-synth: $(ECO)/$(1)/synth/sag_top.v
$(1)-module: $(ECO)/$(1)/module/$(ECO_MODULE_$(1)).v

# The tree is built beside its final place and moved there only once every patch has applied, so a failed patch
# leaves no tree behind. Paths in the tree's design.json are taken from the project root.
$(ECO)/$(1)/tree.sha256: FORCE
	$$(call input_hash,$(ECO_FROZEN_FILES) $(ECO_PATCHES_$(1)),$(ECO_PATCHES_$(1)))

$(ECO)/$(1)/tree/design.json: $(ECO)/$(1)/tree.sha256
	rm -rf $(ECO)/$(1)/tree $(ECO)/$(1)/tree.new
	mkdir -p $(ECO)/$(1)/tree.new
	cp -r rtl tb design.json designs $(ECO)/$(1)/tree.new/
	for patch in $(ECO_PATCHES_$(1)); do \
		echo "$(1): $$$$patch"; \
		patch -d $(ECO)/$(1)/tree.new -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch < $$$$patch || exit 1; \
	done
	sed -i -E 's#"(rtl|tb)/#"$(ECO)/$(1)/tree/\1/#g' $(ECO)/$(1)/tree.new/design.json $(ECO)/$(1)/tree.new/designs/*.json
	mv $(ECO)/$(1)/tree.new $(ECO)/$(1)/tree

# synthesis of the whole top, as the frozen top's
$(ECO)/$(1)/synth/inputs.sha256: FORCE | $(ECO)/$(1)/tree/design.json $(UPSTREAM_sag_top)
	$$(call input_hash,$(ECO)/$(1)/tree.sha256 $(UPSTREAM_sag_top) constraints/sag_top.sdc tools/synth.tcl,\
		$(DONT_USE) $(BLACKBOXES_sag_top) $(SYNTH_VERSION))

$(ECO)/$(1)/synth/sag_top.v: $(ECO)/$(1)/synth/inputs.sha256
	LIB_FILES="$(SLOW_LIB_FILES)" MACRO_LIB_FILES="$(MACRO_LIBS_sag_top)" MACRO_LEFS="$(MACRO_LEFS_sag_top)" \
	RTL_FILES="$(call eco_rtl_files,$(1))" SDC_FILE=constraints/sag_top.sdc BLACKBOXES="$(BLACKBOXES_sag_top)" \
	$(SYNTH) sag_top $$(@D) > $$(@D)/synth.log 2>&1 || (tail -20 $$(@D)/synth.log; false)
	@$(SYNTH_SUMMARY) $$(@D)/synth.log

# The new module alone has no clock, so it is synthesized without constraints, for its cells.
$(ECO)/$(1)/module/$(ECO_MODULE_$(1)).v: $(ECO)/$(1)/tree/design.json
	@mkdir -p $$(@D)
	: > $$(@D)/none.sdc
	LIB_FILES="$(SLOW_LIB_FILES)" MACRO_LIB_FILES= MACRO_LEFS= BLACKBOXES= SDC_FILE=$$(@D)/none.sdc \
	RTL_FILES="$(ECO)/$(1)/tree/rtl/sag_pkg.sv $(ECO)/$(1)/tree/rtl/$(ECO_MODULE_$(1)).sv" \
	$(SYNTH) $(ECO_MODULE_$(1)) $$(@D) > $$(@D)/synth.log 2>&1 || (tail -20 $$(@D)/synth.log; false)
	@grep -E "^cells|^registers|^area" $$(@D)/synth.log

# Every run of the tree's testbench, as the sign-off bench runs it: the run passes on exit 0 with BENCH PASS last.
$(1)-bench: $(ECO)/$(1)/tree/design.json
	@mkdir -p $(ECO)/$(1)/bench
	@python3 -c '$$(ECO_BENCH_LISTS)' $(ECO)/$(1)/tree/design.json $(ECO)/$(1)/bench
	@ls $(ECO)/$(1)/tree/rtl/macro_models/*.sv $(ECO)/$(1)/tree/tb/cells/*.sv >> $(ECO)/$(1)/bench/files.f
	@status=0; run=0; while read -r plusargs; do \
		run=$$$$((run + 1)); \
		list=$(ECO)/$(1)/bench/run$$$$run.f; \
		log=$(ECO)/$(1)/bench/run$$$$run.log; \
		{ cat $(ECO)/$(1)/bench/files.f; printf '%s\n' $$$$plusargs +period_ns=$(ECO_BENCH_PERIOD_NS); } > $$$$list; \
		code=0; timeout $(CHECK_TIMEOUT) $(call simulate,$$$$list,sag_tb) > $$$$log 2>&1 < /dev/null || code=$$$$?; \
		if [ $$$$code -eq 0 ] && [ "$$$$(tail -1 $$$$log)" = "BENCH PASS" ]; then \
			echo "$(1) bench $$$$plusargs: PASS"; \
		else \
			echo "$(1) bench $$$$plusargs: FAIL (exit $$$$code, see $$$$log)"; status=1; \
		fi; \
	done < $(ECO)/$(1)/bench/runs.txt; exit $$$$status
endef

$(foreach tree,$(ECO_TREES) g1000,$(eval $(call eco_rules,$(tree))))

# Slack and depth of the pick loop and the completion merge at SS: the routed A0 top with its parasitics, the same
# with each ECO's logic spliced in for timing (new cells RVT, LVT or SLVT), and the synthesized netlists of A0 and
# of each patched tree with ideal clocks.
HEADROOM = build/headroom
HEADROOM_NETLIST_a0 = build/sag_top/synth/sag_top.v
HEADROOM_NETLIST_eco1 = $(ECO)/eco1/synth/sag_top.v
HEADROOM_NETLIST_b0 = $(ECO)/b0/synth/sag_top.v
HEADROOM_ROUTED = a0_routed $(foreach tree,$(ECO_TREES),$(foreach vt,R L SL,$(tree)_splice_$(vt)))
HEADROOM_SYNTH = $(foreach tree,a0 $(ECO_TREES),$(tree)_synth)

sag_top-headroom: $(foreach run,$(HEADROOM_ROUTED) $(HEADROOM_SYNTH),$(HEADROOM)/$(run)/path_groups.rpt)
	@for run in $(HEADROOM_ROUTED) $(HEADROOM_SYNTH); do \
		echo "$$run"; sed -n '1,5p' $(HEADROOM)/$$run/path_groups.rpt; \
	done

# $(call headroom_routed,RUN,SPLICE,VT)
define headroom_routed
$(HEADROOM)/$(1)/path_groups.rpt: build/sag_top/final/final.odb flow/path_groups.tcl flow/read_libs.tcl \
	flow/constraints.tcl constraints/sag_top.sdc
	@mkdir -p $$(@D)
	IN_DB=build/sag_top/final/final.odb SPEF_FILE=build/sag_top/final/final.spef SDC_FILE=constraints/sag_top.sdc \
	SPLICE=$(2) SPLICE_VT=$(3) OUT_DIR=$$(@D) LIB_FILES="$(SLOW_LIB_FILES)" MACRO_LIB_FILES="$(MACRO_LIBS_sag_top_slow)" \
	MACRO_LEFS="$(MACRO_LEFS_sag_top)" $(PNR) flow/path_groups.tcl > $$(@D)/path_groups.log 2>&1 \
		|| (tail -20 $$(@D)/path_groups.log; false)
endef

define headroom_synth
$(HEADROOM)/$(1)_synth/path_groups.rpt: $(HEADROOM_NETLIST_$(1)) flow/path_groups.tcl flow/read_libs.tcl \
	constraints/sag_top.sdc
	@mkdir -p $$(@D)
	NETLIST=$(HEADROOM_NETLIST_$(1)) SDC_FILE=constraints/sag_top.sdc OUT_DIR=$$(@D) LIB_FILES="$(SLOW_LIB_FILES)" \
	MACRO_LIB_FILES="$(MACRO_LIBS_sag_top_slow)" MACRO_LEFS="$(MACRO_LEFS_sag_top)" \
	$(PNR) flow/path_groups.tcl > $$(@D)/path_groups.log 2>&1 || (tail -20 $$(@D)/path_groups.log; false)
endef

$(eval $(call headroom_routed,a0_routed,,R))
$(foreach tree,$(ECO_TREES),$(foreach vt,R L SL,$(eval $(call headroom_routed,$(tree)_splice_$(vt),$(tree),$(vt)))))
$(foreach tree,a0 $(ECO_TREES),$(eval $(call headroom_synth,$(tree))))
