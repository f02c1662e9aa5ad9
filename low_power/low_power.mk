# Low-power layout tka_low_power: revision 1.2 with gated candidate-bank clocks and grouped tag FIFO gates

ifeq ($(strip $(LP_BUILD)),)
$(error LP_BUILD is empty)
endif
ifeq ($(strip $(LPC_BUILD)),)
$(error LPC_BUILD is empty)
endif

.PHONY: lp-copy lp-synth lp-place lp-flow-place lp-check-floorplan lp-eco lp-layout lp-layout-stages lp-handoff lp-views-built lp-views \
        lp-own-checks lp-spare-report lp-unit lp-lock-design-bench lp-signoff-early lp-power-typical \
        lp-breakdown lp-equiv lp-gate-slack lp-clean lpc-copy lpc-layout lpc-power lpc-breakdown lpc-clean

# Revision 1.2's list of patches, then the level's own
LP_BASE_PATCHES := $(RL_PATCHES)
LP_PATCHES      := $(LP_BASE_PATCHES) low_power/low_power.patch

# Patched copy of the sources into $(1)/src, with the patches $(2)
define lp_copy
	@echo "low power: copy of the sources in $(1)/src, with $(2)"
	@rm -rf $(1)/src.new && mkdir -p $(1)/src.new
	cp -r $(DB_COPIED) design.json $(1)/src.new/
	@for patch in $(2); do \
	  patch -p1 --no-backup-if-mismatch -s -d $(1)/src.new < $$patch || \
	    { echo "low power: FAIL, $$patch does not apply to the sources"; exit 1; }; \
	done
	python3 eco/result_key/copy_design.py --stage $(1)/src.new --prefix $(1)/src/ --out $(1)/src
	@rm -rf $(1)/src.new
	@touch $(1)/copy.stamp
endef

$(LP_BUILD)/copy.stamp: $(LP_PATCHES) $(DB_COPY_SOURCES) eco/result_key/copy_design.py
	$(call lp_copy,$(LP_BUILD),$(LP_PATCHES))

$(LPC_BUILD)/copy.stamp: $(LP_BASE_PATCHES) $(DB_COPY_SOURCES) eco/result_key/copy_design.py
	$(call lp_copy,$(LPC_BUILD),$(LP_BASE_PATCHES))

lp-copy: $(LP_BUILD)/copy.stamp

lpc-copy: $(LPC_BUILD)/copy.stamp

# Make on a build, with its sources and the derivative's macros, constraints
# and settings
LP_MAKE = $(MAKE) BUILD=$(1) DESIGN_JSON=$(1)/src/design.json SDC_FUNC=$(DB_SDC_FUNC) \
          SDC_SHIFT=$(DB_SDC_SHIFT) LEVEL_SETTINGS=$(DB_SETTINGS) MACRO_LEFS='$(DB_MACRO_LEFS)' \
          MACRO_LIBS='$(DB_MACRO_LIBS)' \
          SRAM_MODELS='$(1)/src/sim/fakeram7_256x256.sv $(1)/src/sim/fakeram7_256x32.sv'

lp-synth: $(LP_BUILD)/copy.stamp
	+$(call LP_MAKE,$(LP_BUILD)) synth

lp-place: $(LP_BUILD)/copy.stamp
	+$(call LP_MAKE,$(LP_BUILD)) place

lp-flow-place: $(LP_BUILD)/copy.stamp
	+$(call LP_MAKE,$(LP_BUILD)) flow-place

lp-check-floorplan: $(LP_BUILD)/copy.stamp
	+$(call LP_MAKE,$(LP_BUILD)) check-floorplan


# Equivalence of the level's synthesized netlist with its RTL
lp-equiv: $(LP_BUILD)/copy.stamp
	+$(call LP_MAKE,$(LP_BUILD)) synth
	+$(call LP_MAKE,$(LP_BUILD)) equiv EQUIV_NETLIST=$(LP_BUILD)/synth.v EQUIV_TARGET=$(LP_BUILD)/synth.v \
	  EQUIV_DIR=$(LP_BUILD)/equiv_synth

# Control: revision 1.2 without the level's patch, by the same flow
lpc-layout: $(LPC_BUILD)/copy.stamp
	+$(call LP_MAKE,$(LPC_BUILD)) layout

# Power of the control at SS with the locked workload
# Only the power check runs, in a folder of its own. The control is a
# yardstick for the level's power goals and is never released.
lpc-power: lpc-layout
	$(SIGNOFF) run $(LPC_CONFIG) --only power --out $(LPC_BUILD)/power_ss

# Power by SRAM, clock gate and unit, from a sign-off power run at SS
# The clock-pin table holds each register's and clock gate's power with
# every pin but its clock held still, from the run's database, parasitics
# and activity.
define lp_breakdown
	@test -s $(1)/report.json || { echo "breakdown: FAIL, no power run in $(1)"; exit 1; }
	@mkdir -p $(2)
	POWER_LIBS='$(SLOW_LIBS) $(DB_MACRO_LIBS)' POWER_ODB=$(1)/layout/final.odb POWER_SPEF=$(1)/parasitics/SS.spef \
	POWER_ACTIVITY=$(1)/activity/activity.tcl POWER_OUT=$(2)/clock_pins.tsv \
	  $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) low_power/clock_pins.tcl > $(2)/clock_pins.log 2>&1 \
	  || { tail -n 5 $(2)/clock_pins.log; echo "breakdown: FAIL, clock_pins.tcl on $(1)"; exit 1; }
	$(PYTHON) low_power/breakdown.py --run $(1) --clock-pins $(2)/clock_pins.tsv --lib $(DB_MACRO_LIBS) --out $(2) $(3)
endef

lpc-breakdown:
	$(call lp_breakdown,$(LPC_BUILD)/power_ss,$(LPC_BUILD)/breakdown,--goals)

LP_POWER_RUN ?= build/signoff/tka_low_power

lp-breakdown:
	$(call lp_breakdown,$(LP_POWER_RUN),$(LP_BUILD)/breakdown)

lpc-clean:
	rm -rf $(LPC_BUILD)

# Layout of the level
# The flow runs through its ECO stage, then cells off the critical paths go
# from SLVT to their LVT twins on the routed layout, with the swap of the
# low-leakage level, and the layout is finished from there. The twins share
# their footprints and pins, so no wire moves.
LP_REPORTS := $(LP_BUILD)/reports
LP_LOGS    := $(LP_BUILD)/logs
LP_VIEWS    = FLOW_TOP='$(TOP)' FLOW_LEFS='$(TECH_LEF) $(CELL_LEFS) $(DB_MACRO_LEFS)' \
              FLOW_LIBS='$(SLOW_LIBS) $(DB_MACRO_LIBS)' FLOW_FAST_LIBS='$(FAST_LIBS) $(DB_MACRO_LIBS)' \
              FLOW_SDC='$(DB_SDC_FUNC)' FLOW_RC='$(RC_TCL)' FLOW_REPORTS=$(LP_REPORTS) FLOW_RCX=$(RCX_RULES) \
              FLOW_DONT_USE='$(LAYOUT_DONT_USE)' FLOW_LEVEL_SETTINGS=$(DB_SETTINGS)

define run_lp_layout
	@mkdir -p $(LP_LOGS)
	$(LP_VIEWS) $(1) $(PNR_RUN) $(2) 2>&1 | tee $(LP_LOGS)/$(3).log; test $${PIPESTATUS[0]} -eq 0
endef

lp-eco: $(LP_BUILD)/copy.stamp
	+$(call LP_MAKE,$(LP_BUILD)) eco $(LP_REPORTS)/5_route_summary.txt

# Mean leakage of every LVT and SLVT cell at SS
$(LP_BUILD)/leakage.tsv: eco/low_leakage/leakage.py
	@mkdir -p $(LP_BUILD)
	$(PYTHON) eco/low_leakage/leakage.py --libs $(SLOW_LIBS) -o $@

# Swap on the routed layout, timed on its extraction in both modes
# Only LVT and SLVT views are read, so an SLVT cell's one slower twin is LVT.
$(LP_BUILD)/6_swap.odb $(LP_BUILD)/6_swap.def $(LP_REPORTS)/swaps.tsv &: $(LP_BUILD)/5_eco.odb \
    $(LP_BUILD)/5_eco.spef $(LP_BUILD)/leakage.tsv eco/low_leakage/swap.tcl eco/low_leakage/settings.tcl \
    $(DB_SDC_FUNC) $(DB_SDC_SHIFT)
	$(call run_lp_layout,FLOW_IN=$(LP_BUILD)/5_eco FLOW_SPEF=$(LP_BUILD)/5_eco.spef FLOW_SDC_FUNC=$(DB_SDC_FUNC) \
	  FLOW_SDC_SHIFT=$(DB_SDC_SHIFT) FLOW_SLOW_LIBS='$(SLOW_LIBS) $(DB_MACRO_LIBS)' \
	  FLOW_FAST_LIBS='$(FAST_LIBS) $(DB_MACRO_LIBS)' FLOW_LEAKAGE=$(LP_BUILD)/leakage.tsv \
	  FLOW_OUT=$(LP_BUILD)/6_swap,eco/low_leakage/swap.tcl,6_swap)

# Checks and the final views, as for the other levels
$(LP_BUILD)/final.odb $(LP_BUILD)/final.def $(LP_BUILD)/final.v &: $(LP_BUILD)/6_swap.odb flow/finish.tcl \
    flow/corners.tcl
	$(call run_lp_layout,FLOW_IN=$(LP_BUILD)/6_swap FLOW_OUT=$(LP_BUILD)/final \
	  FLOW_NETLIST_OUT=$(LP_BUILD)/final.v,flow/finish.tcl,6_finish)

$(LP_BUILD)/final.spef: $(LP_BUILD)/final.def flow/extract.tcl
	$(LP_VIEWS) FLOW_DEF=$< FLOW_SPEF=$@ \
	  $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) flow/extract.tcl 2>&1 | tee $(LP_LOGS)/final_extract.log; \
	test $${PIPESTATUS[0]} -eq 0 && test -s $@

$(LP_REPORTS)/6_final_summary.txt: $(LP_BUILD)/final.odb $(LP_BUILD)/final.spef flow/timing.tcl flow/corners.tcl
	$(call run_lp_layout,FLOW_IN=$(LP_BUILD)/final FLOW_SPEF=$(LP_BUILD)/final.spef FLOW_STAGE=6_final \
	  FLOW_CHECKS=$(LP_REPORTS)/6_final_checks.txt,flow/timing.tcl,6_final_timing)

$(LP_BUILD)/final.gds: $(LP_BUILD)/final.def flow/gds.py
	$(PYTHON_GDS) flow/gds.py --def $(LP_BUILD)/final.def --lyt $(LAYER_TECH) --lef $(TECH_LEF) $(CELL_LEFS) \
	  $(DB_MACRO_LEFS) --gds $(CELL_GDS) --top $(TOP) --allow-empty '$(EMPTY_CELLS)' -o $@ 2>&1 \
	  | tee $(LP_LOGS)/7_gds.log; test $${PIPESTATUS[0]} -eq 0

$(LP_BUILD)/layout.png: $(LP_BUILD)/final.def flow/final_picture.tcl
	FLOW_LEFS='$(TECH_LEF) $(CELL_LEFS) $(DB_MACRO_LEFS)' FLOW_DEF=$(LP_BUILD)/final.def FLOW_IMAGE=$@ \
	FLOW_IMAGE_WIDTH=900 QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -exit flow/final_picture.tcl \
	  2>&1 | tee $(LP_LOGS)/7_picture.log; test $${PIPESTATUS[0]} -eq 0 && test -s $@

lp-layout-stages: $(LP_BUILD)/final.gds $(LP_BUILD)/final.spef $(LP_BUILD)/layout.png \
    $(LP_REPORTS)/6_final_summary.txt

lp-layout: lp-eco
	+$(MAKE) lp-layout-stages

# Make on the level's build: name, target, variables
# That run takes the final files as they stand, since its own rules would
# finish the layout from the ECO stage.
LP_FINAL := $(addprefix $(LP_BUILD)/,final.odb final.def final.v final.gds final.spef scan_chains.txt \
              floorplan.json)
LP_MADE  := $(LP_BUILD)/layout.sha256

define lp_make
	@for file in $(LP_FINAL); do \
	  test -s $$file || { echo "$(1): FAIL, $$file is missing or empty, and make lp-layout writes it"; exit 1; }; \
	done
	@sha256sum $(LP_FINAL) > $(LP_MADE).new && if cmp -s $(LP_MADE).new $(LP_MADE); then \
	  rm $(LP_MADE).new; \
	else \
	  echo "$(1): the layout in $(LP_BUILD) is new, so its cell models are made again"; \
	  rm -f $(LP_BUILD)/netlist_cells.v && mv $(LP_MADE).new $(LP_MADE); \
	fi
	@echo "$(1): make $(2) on $(LP_BUILD)"
	+$(call LP_MAKE,$(LP_BUILD)) $(2) $(3) $(addprefix -o ,$(LP_FINAL))
endef

# Hand-off views and their committed copies in views/tka_low_power
LP_VIEW_SETTINGS = VIEWS=views/tka_low_power \
                   VIEW_SOURCES='$(VIEW_SOURCES) eco/result_key deep_buffer eco/read_limit eco/low_leakage low_power'

lp-handoff: lp-layout $(LP_BUILD)/copy.stamp
	$(call lp_make,lp-handoff,handoff)

lp-views-built: lp-layout $(LP_BUILD)/copy.stamp
	$(call lp_make,lp-views-built,views-built,$(LP_VIEW_SETTINGS))

lp-views: lp-layout $(LP_BUILD)/copy.stamp
	$(call lp_make,lp-views,views,$(LP_VIEW_SETTINGS))

# Unit testbenches of the level's copy, run in the copy, and its latency check
lp-unit: $(LP_BUILD)/copy.stamp
	+$(call LP_MAKE,$(LP_BUILD)) unit UNIT_ROOT=$(LP_BUILD)/src UNITS='$(DB_UNITS)'
	+$(call LP_MAKE,$(LP_BUILD)) latency-check LATENCY_FILES=$(LP_BUILD)/src/tests/latency/files.f \
	  GROUP_WAIT_LIMIT=0 LATENCY_FABRIC=200 HEAD_TIME_LIMIT=27000 LATENCY_DIR=$(LP_BUILD)/latency_unit

# Own checks on the final netlist and DEF, with the level's tests
# The latency testbench runs with LIMIT 0 at 200 and 500 cycles of fabric
# latency against the derivative's bounds, and with LIMIT 1 and 2 at 200
# cycles against the specification's head time, as on revision 1.2.
LP_OWN_CHECKS = $(call lp_make,lp-own-checks,$(1),LATENCY_FILES=$(LP_BUILD)/src/tests/latency/files.f \
                TESTS_DIR=$(LP_BUILD)/src/tests GROUP_WAIT_LIMIT=0 $(2))

lp-own-checks: $(LP_BUILD)/copy.stamp
	$(call LP_OWN_CHECKS,scan-sim xcheck slvt-check final-floorplan-check)
	+$(MAKE) lp-spare-report
	$(call LP_OWN_CHECKS,latency-check,LATENCY_FABRIC=200 HEAD_TIME_LIMIT=27000 LATENCY_DIR=$(LP_BUILD)/latency_200)
	$(call LP_OWN_CHECKS,latency-check,LATENCY_FABRIC=500 HEAD_TIME_LIMIT=45000 LATENCY_DIR=$(LP_BUILD)/latency_500)
	$(call LP_OWN_CHECKS,latency-check,LATENCY_FABRIC=200 HEAD_TIME_LIMIT=45000 LATENCY_LIMIT=1 \
	  GROUP_WAIT_LIMIT= LATENCY_DIR=$(LP_BUILD)/latency_200_limit1)
	$(call LP_OWN_CHECKS,latency-check,LATENCY_FABRIC=200 HEAD_TIME_LIMIT=45000 LATENCY_LIMIT=2 \
	  GROUP_WAIT_LIMIT= LATENCY_DIR=$(LP_BUILD)/latency_200_limit2)
	@echo "lp-own-checks: PASS, scan-sim xcheck slvt-check final-floorplan-check lp-spare-report latency-check at 200 and 500 cycles and at LIMIT 1 and 2"

# Spare flops and gates within reach of every row point of the final DEF
lp-spare-report:
	@test -s $(LP_BUILD)/final.def || { echo "lp-spare-report: FAIL, $(LP_BUILD)/final.def is missing or empty"; exit 1; }
	@python3 flow/spare_report.py --def $(LP_BUILD)/final.def --lef $(TECH_LEF) $(CELL_LEFS) $(DB_MACRO_LEFS) \
	  --settings flow/settings.tcl $(DB_SETTINGS) || { echo "lp-spare-report: FAIL on $(LP_BUILD)/final.def"; exit 1; }
	@echo "lp-spare-report: PASS"

# Power and IR drop at TT, beside the sign-off at SS
lp-power-typical: lp-layout
	$(SIGNOFF) run $(LP_CONFIG) -D power_corner=TT --only power,ir --out $(LP_BUILD)/typical

# Sign-off of the sources, and of the placed design, for CI
lp-lock-design-bench: $(LP_BUILD)/copy.stamp
	$(SIGNOFF) run $(LP_CONFIG) --only lock,design,bench,coverage,mutants --out $(LP_BUILD)/design_bench

lp-signoff-early: $(LP_BUILD)/copy.stamp
	+$(call LP_MAKE,$(LP_BUILD)) place
	$(SIGNOFF) run $(LP_CONFIG) --early $(LP_BUILD)/3_place.def --out $(LP_BUILD)/early

lp-clean:
	rm -rf $(LP_BUILD)

# Slack at the new gates' enables after the clock tree and on the final layout
# The enables are read with propagated clocks, since a gate's clock pin sees
# the edge ahead of the registers.
$(LP_BUILD)/reports/gate_slack_cts.tsv: $(LP_BUILD)/4_cts.odb low_power/gate_slack.tcl
	$(call run_lp_layout,FLOW_IN=$(LP_BUILD)/4_cts FLOW_PATHS=$@,low_power/gate_slack.tcl,gate_slack_cts)

$(LP_BUILD)/reports/gate_slack_final.tsv: $(LP_BUILD)/final.odb $(LP_BUILD)/final.spef low_power/gate_slack.tcl
	$(call run_lp_layout,FLOW_IN=$(LP_BUILD)/final FLOW_SPEF=$(LP_BUILD)/final.spef FLOW_PATHS=$@,low_power/gate_slack.tcl,gate_slack_final)

lp-gate-slack: $(LP_BUILD)/reports/gate_slack_cts.tsv $(LP_BUILD)/reports/gate_slack_final.tsv
