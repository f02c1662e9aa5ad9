# Clock insertion delay and skew for the parent level

# Each corner is timed in a session of its own.
CLOCK_REPORT_DIR  := $(BUILD)/handoff
CLOCK_REPORT_WORK := $(CLOCK_REPORT_DIR)/work
CLOCK_REPORTS     := $(CLOCK_REPORT_DIR)/clock_report_slow.txt $(CLOCK_REPORT_DIR)/clock_report_fast.txt

.PHONY: clock-report

# Report of one corner: name, Liberty files
define run_clock_report
	@mkdir -p $(CLOCK_REPORT_WORK)
	@rm -f $@
	FLOW_CORNER=$(1) FLOW_LIBS='$(2)' FLOW_IN=$(BUILD)/final FLOW_SDC=$(SDC_FUNC) FLOW_SPEF=$(BUILD)/final.spef \
	FLOW_WORK=$(CLOCK_REPORT_WORK) FLOW_OUT=$@ $(PNR_RUN) flow/clock_report.tcl 2>&1 \
	  | tee $(CLOCK_REPORT_WORK)/clock_report_$(1).log; test $${PIPESTATUS[0]} -eq 0
	@if [ ! -s $@ ] || ! grep -q '^clk  *registers ' $@ || ! grep -q '^pclk  *registers ' $@; then \
	  echo "clock-report: FAIL, $@ is missing or lacks a clock"; rm -f $@; exit 1; \
	fi
endef

$(CLOCK_REPORT_DIR)/clock_report_slow.txt: $(BUILD)/final.odb $(BUILD)/final.spef flow/clock_report.tcl $(SDC_FUNC)
	$(call run_clock_report,slow,$(SLOW_LIBS) $(MACRO_LIBS))

$(CLOCK_REPORT_DIR)/clock_report_fast.txt: $(BUILD)/final.odb $(BUILD)/final.spef flow/clock_report.tcl $(SDC_FUNC)
	$(call run_clock_report,fast,$(FAST_LIBS) $(MACRO_LIBS))

clock-report: $(CLOCK_REPORTS)
	@for report in $(CLOCK_REPORTS); do echo "clock-report: $$report"; cat $$report; done
