# clock insertion delay and skew of each level, from the sign-off layouts and parasitics: build/clock_report/REV

CLOCK_REPORT = $(BUILD)/clock_report
CLOCK_REPORT_CORNERS = slow fast
CLOCK_REPORT_CLOCKS_sag_bank = clk
CLOCK_REPORT_CLOCKS_sag_top = clk hclk

# Each revision names the sign-off configuration of each level, as LEVEL:CONFIGURATION. A revision laid out
# anew also names the folder of its bank's timing views (CLOCK_REPORT_VIEWS_REV) and the settings that its
# constraints read (CLOCK_REPORT_SETTINGS_REV).
CLOCK_REPORT_LEVELS_a0 = sag_bank:sag_bank sag_top:sag_top
CLOCK_REPORT_LEVELS_b0 = sag_bank:sag_bank sag_top:sag_top_b0
CLOCK_REPORT_LEVELS_g1000 = sag_bank:sag_bank_g1000 sag_top:sag_top_g1000
CLOCK_REPORT_VIEWS_g1000 = build/g1000/sag_bank/views
CLOCK_REPORT_SETTINGS_g1000 = CLK_PERIOD_PS=1000 PAYLOAD_OUTSIDE_PCT=50

# a level's macro views with the revision's bank views in place of $(BANK_VIEWS)
clock_report_views = $(patsubst $(BANK_VIEWS)/%,$(or $(CLOCK_REPORT_VIEWS_$(1)),$(BANK_VIEWS))/%,$(2))

# $(call clock_report_run,REV,LEVEL,CONFIGURATION,CORNER) reports one level at one corner, and sets status on a miss
clock_report_run = \
	log=$(CLOCK_REPORT)/$(1)/$(2)_$(4).log; run=0; \
	$(CLOCK_REPORT_SETTINGS_$(1)) REVISION=$(1) LEVEL=$(2) CORNER=$(4) CORNERS=$(4) CLOCKS="$(CLOCK_REPORT_CLOCKS_$(2))" \
	IN_DEF=build/signoff/$(3)/layout/final.def SPEF=build/signoff/$(3)/parasitics/$(CORNER_CODE_$(4)).spef \
	SDC_FILE=constraints/$(2).sdc OUT_DIR=$(CLOCK_REPORT)/$(1) LIB_FILES="$(call corner_libs,$(CORNER_CODE_$(4)))" \
	MACRO_LEFS="$(call clock_report_views,$(1),$(MACRO_LEFS_$(2)))" \
	MACRO_LIB_FILES="$(call clock_report_views,$(1),$(MACRO_LIBS_$(2)_$(4)))" \
	$(PNR) flow/clock_report.tcl > $$log 2>&1 || run=$$?; \
	line=$$(grep -E '^clock report $(1) $(2) $(4): (PASS|FAIL)' $$log | tail -1); \
	case "$$run:$$line" in \
	0:*": PASS"*) echo "$$line" ;; \
	*": FAIL"*) echo "$$line"; status=1 ;; \
	*) echo "clock report $(1) $(2) $(4): FAIL (exit $$run, see $$log)"; status=1 ;; \
	esac;

clock_report_pair = $(call clock_report_run,$(1),$(firstword $(subst :, ,$(2))),$(lastword $(subst :, ,$(2))),$(3))

# clock-report-REV, for every revision with its levels named above
clock-report-%:
	@test -n "$(CLOCK_REPORT_LEVELS_$*)" || { echo "clock report $*: FAIL (no levels named for $*)"; exit 1; }
	@mkdir -p $(CLOCK_REPORT)/$*
	@status=0; $(foreach pair,$(CLOCK_REPORT_LEVELS_$*),$(foreach corner,$(CLOCK_REPORT_CORNERS),\
		$(call clock_report_pair,$*,$(pair),$(corner)))) exit $$status
