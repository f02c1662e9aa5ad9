# Speed grade of the low-power layout tka_low_power_1g2: revision 1.2 with gated candidate banks at 0.833 ns

ifeq ($(strip $(LP12_BUILD)),)
$(error LP12_BUILD is empty)
endif

.PHONY: lp12-copy lp12-synth lp12-place lp12-check-floorplan lp12-eco lp12-layout lp12-layout-stages lp12-handoff \
        lp12-views-built lp12-views lp12-own-checks lp12-spare-report lp12-spare-report-placed lp12-unit \
        lp12-lock-design-bench lp12-signoff-early lp12-power-typical lp12-breakdown lp12-equiv lp12-budgets \
        lp12-budgets-low-power lp12-clean

# The low-power level's list of patches, then the level's own
LP12_PATCHES  := $(LP_PATCHES) low_power_1g2/low_power_1g2.patch
LP12_SDC_FUNC  := low_power_1g2/tka_low_power_1g2_func.sdc
LP12_SDC_SHIFT := low_power_1g2/tka_low_power_1g2_shift.sdc
LP12_SETTINGS  := $(DB_SETTINGS) low_power_1g2/settings.tcl

$(LP12_BUILD)/copy.stamp: $(LP12_PATCHES) $(DB_COPY_SOURCES) eco/result_key/copy_design.py
	$(call lp_copy,$(LP12_BUILD),$(LP12_PATCHES))

lp12-copy: $(LP12_BUILD)/copy.stamp

# Make on the level's build, with its sources, constraints and settings and
# the derivative's macros
# Synthesis times the ports from the registers' mean clock arrival, as the
# constraints do once the tree is built.
LP12_MAKE = $(MAKE) BUILD=$(LP12_BUILD) DESIGN_JSON=$(LP12_BUILD)/src/design.json SDC_FUNC=$(LP12_SDC_FUNC) \
            SDC_SHIFT=$(LP12_SDC_SHIFT) LEVEL_SETTINGS='$(LP12_SETTINGS)' MACRO_LEFS='$(DB_MACRO_LEFS)' \
            MACRO_LIBS='$(DB_MACRO_LIBS)' SYNTH_PORTS_AT_MEAN_ARRIVAL=1 \
            SRAM_MODELS='$(LP12_BUILD)/src/sim/fakeram7_256x256.sv $(LP12_BUILD)/src/sim/fakeram7_256x32.sv'

lp12-synth: $(LP12_BUILD)/copy.stamp
	+$(LP12_MAKE) synth

lp12-place: $(LP12_BUILD)/copy.stamp
	+$(LP12_MAKE) place

lp12-check-floorplan: $(LP12_BUILD)/copy.stamp
	+$(LP12_MAKE) check-floorplan

# Equivalence of the level's synthesized netlist with its RTL
lp12-equiv: $(LP12_BUILD)/copy.stamp
	+$(LP12_MAKE) synth
	+$(LP12_MAKE) equiv EQUIV_NETLIST=$(LP12_BUILD)/synth.v EQUIV_TARGET=$(LP12_BUILD)/synth.v \
	  EQUIV_DIR=$(LP12_BUILD)/equiv_synth

# Layout of the level
# As for the low-power level: the flow runs through its ECO stage, cells off
# the critical paths go from SLVT back to LVT on the routed layout, and the
# layout is finished from there.
LP12_REPORTS := $(LP12_BUILD)/reports
LP12_LOGS    := $(LP12_BUILD)/logs
LP12_VIEWS    = FLOW_TOP='$(TOP)' FLOW_LEFS='$(TECH_LEF) $(CELL_LEFS) $(DB_MACRO_LEFS)' \
                FLOW_LIBS='$(SLOW_LIBS) $(DB_MACRO_LIBS)' FLOW_FAST_LIBS='$(FAST_LIBS) $(DB_MACRO_LIBS)' \
                FLOW_SDC='$(LP12_SDC_FUNC)' FLOW_RC='$(RC_TCL)' FLOW_REPORTS=$(LP12_REPORTS) FLOW_RCX=$(RCX_RULES) \
                FLOW_DONT_USE='$(LAYOUT_DONT_USE)' FLOW_LEVEL_SETTINGS='$(LP12_SETTINGS)'

define run_lp12_layout
	@mkdir -p $(LP12_LOGS)
	$(LP12_VIEWS) $(1) $(PNR_RUN) $(2) 2>&1 | tee $(LP12_LOGS)/$(3).log; test $${PIPESTATUS[0]} -eq 0
endef

lp12-eco: $(LP12_BUILD)/copy.stamp
	+$(LP12_MAKE) eco $(LP12_REPORTS)/5_route_summary.txt

$(LP12_BUILD)/leakage.tsv: eco/low_leakage/leakage.py
	@mkdir -p $(LP12_BUILD)
	$(PYTHON) eco/low_leakage/leakage.py --libs $(SLOW_LIBS) -o $@

# Swap on the routed layout, timed on its extraction in both modes
$(LP12_BUILD)/6_swap.odb $(LP12_BUILD)/6_swap.def $(LP12_REPORTS)/swaps.tsv &: $(LP12_BUILD)/5_eco.odb \
    $(LP12_BUILD)/5_eco.spef $(LP12_BUILD)/leakage.tsv eco/low_leakage/swap.tcl eco/low_leakage/settings.tcl \
    $(LP12_SDC_FUNC) $(LP12_SDC_SHIFT)
	$(call run_lp12_layout,FLOW_IN=$(LP12_BUILD)/5_eco FLOW_SPEF=$(LP12_BUILD)/5_eco.spef FLOW_SDC_FUNC=$(LP12_SDC_FUNC) \
	  FLOW_SDC_SHIFT=$(LP12_SDC_SHIFT) FLOW_SLOW_LIBS='$(SLOW_LIBS) $(DB_MACRO_LIBS)' \
	  FLOW_FAST_LIBS='$(FAST_LIBS) $(DB_MACRO_LIBS)' FLOW_LEAKAGE=$(LP12_BUILD)/leakage.tsv \
	  FLOW_OUT=$(LP12_BUILD)/6_swap,eco/low_leakage/swap.tcl,6_swap)

$(LP12_BUILD)/final.odb $(LP12_BUILD)/final.def $(LP12_BUILD)/final.v &: $(LP12_BUILD)/6_swap.odb flow/finish.tcl \
    flow/corners.tcl
	$(call run_lp12_layout,FLOW_IN=$(LP12_BUILD)/6_swap FLOW_OUT=$(LP12_BUILD)/final \
	  FLOW_NETLIST_OUT=$(LP12_BUILD)/final.v,flow/finish.tcl,6_finish)

$(LP12_BUILD)/final.spef: $(LP12_BUILD)/final.def flow/extract.tcl
	$(LP12_VIEWS) FLOW_DEF=$< FLOW_SPEF=$@ \
	  $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) flow/extract.tcl 2>&1 | tee $(LP12_LOGS)/final_extract.log; \
	test $${PIPESTATUS[0]} -eq 0 && test -s $@

$(LP12_REPORTS)/6_final_summary.txt: $(LP12_BUILD)/final.odb $(LP12_BUILD)/final.spef flow/timing.tcl flow/corners.tcl
	$(call run_lp12_layout,FLOW_IN=$(LP12_BUILD)/final FLOW_SPEF=$(LP12_BUILD)/final.spef FLOW_STAGE=6_final \
	  FLOW_CHECKS=$(LP12_REPORTS)/6_final_checks.txt,flow/timing.tcl,6_final_timing)

$(LP12_BUILD)/final.gds: $(LP12_BUILD)/final.def flow/gds.py
	$(PYTHON_GDS) flow/gds.py --def $(LP12_BUILD)/final.def --lyt $(LAYER_TECH) --lef $(TECH_LEF) $(CELL_LEFS) \
	  $(DB_MACRO_LEFS) --gds $(CELL_GDS) --top $(TOP) --allow-empty '$(EMPTY_CELLS)' -o $@ 2>&1 \
	  | tee $(LP12_LOGS)/7_gds.log; test $${PIPESTATUS[0]} -eq 0

$(LP12_BUILD)/layout.png: $(LP12_BUILD)/final.def flow/final_picture.tcl
	FLOW_LEFS='$(TECH_LEF) $(CELL_LEFS) $(DB_MACRO_LEFS)' FLOW_DEF=$(LP12_BUILD)/final.def FLOW_IMAGE=$@ \
	FLOW_IMAGE_WIDTH=900 QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -exit flow/final_picture.tcl \
	  2>&1 | tee $(LP12_LOGS)/7_picture.log; test $${PIPESTATUS[0]} -eq 0 && test -s $@

# Port and gate-enable budgets after the clock tree and on the final layout
# Every path is read with the tree's own arrival, since a gate's clock pin
# sees the edge ahead of the registers.
$(LP12_REPORTS)/budgets_cts.tsv: $(LP12_BUILD)/4_cts.odb low_power_1g2/budgets.tcl low_power_1g2/check_budgets.py
	$(call run_lp12_layout,FLOW_IN=$(LP12_BUILD)/4_cts FLOW_SPEF= FLOW_BUDGETS=$@.new,low_power_1g2/budgets.tcl,budgets_cts)
	$(PYTHON) low_power_1g2/check_budgets.py $@.new --stage "after the clock tree"
	mv $@.new $@

$(LP12_REPORTS)/budgets_final.tsv: $(LP12_BUILD)/final.odb $(LP12_BUILD)/final.spef low_power_1g2/budgets.tcl \
    low_power_1g2/check_budgets.py
	$(call run_lp12_layout,FLOW_IN=$(LP12_BUILD)/final FLOW_SPEF=$(LP12_BUILD)/final.spef FLOW_BUDGETS=$@.new,low_power_1g2/budgets.tcl,budgets_final)
	$(PYTHON) low_power_1g2/check_budgets.py $@.new --stage "on the final layout" --slack
	mv $@.new $@

lp12-budgets: $(LP12_REPORTS)/budgets_cts.tsv $(LP12_REPORTS)/budgets_final.tsv

# The same budgets on the low-power layout, which the plan's table starts from
lp12-budgets-low-power: $(LP_BUILD)/final.odb $(LP_BUILD)/final.spef
	@mkdir -p $(LP12_REPORTS)
	$(call run_lp12_layout,FLOW_IN=$(LP_BUILD)/final FLOW_SPEF=$(LP_BUILD)/final.spef \
	  FLOW_BUDGETS=$(LP12_REPORTS)/budgets_low_power.tsv,low_power_1g2/budgets.tcl,budgets_low_power)

lp12-layout-stages: $(LP12_BUILD)/final.gds $(LP12_BUILD)/final.spef $(LP12_BUILD)/layout.png \
    $(LP12_REPORTS)/6_final_summary.txt $(LP12_REPORTS)/budgets_cts.tsv $(LP12_REPORTS)/budgets_final.tsv

lp12-layout: lp12-eco
	+$(MAKE) lp12-layout-stages

# Make on the level's build: name, target, variables
# That run takes the final files as they stand, since its own rules would
# finish the layout from the ECO stage.
LP12_FINAL := $(addprefix $(LP12_BUILD)/,final.odb final.def final.v final.gds final.spef scan_chains.txt \
                floorplan.json)
LP12_MADE  := $(LP12_BUILD)/layout.sha256

define lp12_make
	@for file in $(LP12_FINAL); do \
	  test -s $$file || { echo "$(1): FAIL, $$file is missing or empty, and make lp12-layout writes it"; exit 1; }; \
	done
	@sha256sum $(LP12_FINAL) > $(LP12_MADE).new && if cmp -s $(LP12_MADE).new $(LP12_MADE); then \
	  rm $(LP12_MADE).new; \
	else \
	  echo "$(1): the layout in $(LP12_BUILD) is new, so its cell models are made again"; \
	  rm -f $(LP12_BUILD)/netlist_cells.v && mv $(LP12_MADE).new $(LP12_MADE); \
	fi
	@echo "$(1): make $(2) on $(LP12_BUILD)"
	+$(LP12_MAKE) $(2) $(3) $(addprefix -o ,$(LP12_FINAL))
endef

# Hand-off views and their committed copies in views/tka_low_power_1g2
LP12_VIEW_SETTINGS = VIEWS=views/tka_low_power_1g2 \
                     VIEW_SOURCES='$(VIEW_SOURCES) eco/result_key deep_buffer eco/read_limit eco/low_leakage low_power \
                     low_power_1g2'

lp12-handoff: lp12-layout $(LP12_BUILD)/copy.stamp
	$(call lp12_make,lp12-handoff,handoff)

lp12-views-built: lp12-layout $(LP12_BUILD)/copy.stamp
	$(call lp12_make,lp12-views-built,views-built,$(LP12_VIEW_SETTINGS))

lp12-views: lp12-layout $(LP12_BUILD)/copy.stamp
	$(call lp12_make,lp12-views,views,$(LP12_VIEW_SETTINGS))

# Unit testbenches of the level's copy, run in the copy, and its latency check
lp12-unit: $(LP12_BUILD)/copy.stamp
	+$(LP12_MAKE) unit UNIT_ROOT=$(LP12_BUILD)/src UNITS='$(DB_UNITS)'
	+$(LP12_MAKE) latency-check LATENCY_FILES=$(LP12_BUILD)/src/tests/latency/files.f \
	  GROUP_WAIT_LIMIT=0 LATENCY_FABRIC=240 LATENCY_PERIOD_NS=0.833 HEAD_TIME_LIMIT=27000 \
	  LATENCY_DIR=$(LP12_BUILD)/latency_unit

# Own checks on the final netlist and DEF, with the level's tests
# The fabric's 200 ns and 500 ns are 240 and 600 cycles of the 0.833 ns
# clock. LIMIT 0 is held to the derivative's head times with no wait on a
# group grant, and LIMIT 1 and 2 to the specification's head time.
LP12_OWN_CHECKS = $(call lp12_make,lp12-own-checks,$(1),LATENCY_FILES=$(LP12_BUILD)/src/tests/latency/files.f \
                  TESTS_DIR=$(LP12_BUILD)/src/tests GROUP_WAIT_LIMIT=0 LATENCY_PERIOD_NS=0.833 $(2))

lp12-own-checks: $(LP12_BUILD)/copy.stamp
	$(call LP12_OWN_CHECKS,scan-sim xcheck slvt-check final-floorplan-check)
	+$(MAKE) lp12-spare-report
	$(call LP12_OWN_CHECKS,latency-check,LATENCY_FABRIC=240 HEAD_TIME_LIMIT=27000 LATENCY_DIR=$(LP12_BUILD)/latency_240)
	$(call LP12_OWN_CHECKS,latency-check,LATENCY_FABRIC=600 HEAD_TIME_LIMIT=45000 LATENCY_DIR=$(LP12_BUILD)/latency_600)
	$(call LP12_OWN_CHECKS,latency-check,LATENCY_FABRIC=240 HEAD_TIME_LIMIT=45000 LATENCY_LIMIT=1 \
	  GROUP_WAIT_LIMIT= LATENCY_DIR=$(LP12_BUILD)/latency_240_limit1)
	$(call LP12_OWN_CHECKS,latency-check,LATENCY_FABRIC=240 HEAD_TIME_LIMIT=45000 LATENCY_LIMIT=2 \
	  GROUP_WAIT_LIMIT= LATENCY_DIR=$(LP12_BUILD)/latency_240_limit2)
	+$(MAKE) lp12-budgets
	@echo "lp12-own-checks: PASS, scan-sim xcheck slvt-check final-floorplan-check lp12-spare-report latency-check at 240 and 600 cycles and at LIMIT 1 and 2, lp12-budgets"

# Spare flops and gates within reach of every row point, on the placed and
# the final DEF, since the macros may stand elsewhere than the derivative's
define lp12_spare_report
	@test -s $(1) || { echo "$(2): FAIL, $(1) is missing or empty"; exit 1; }
	@python3 flow/spare_report.py --def $(1) --lef $(TECH_LEF) $(CELL_LEFS) $(DB_MACRO_LEFS) \
	  --settings flow/settings.tcl $(LP12_SETTINGS) || { echo "$(2): FAIL on $(1)"; exit 1; }
	@echo "$(2): PASS on $(1)"
endef

lp12-spare-report-placed:
	$(call lp12_spare_report,$(LP12_BUILD)/3_place.def,lp12-spare-report-placed)

lp12-spare-report: lp12-spare-report-placed
	$(call lp12_spare_report,$(LP12_BUILD)/final.def,lp12-spare-report)

# Power and IR drop at TT, beside the sign-off at SS
lp12-power-typical: lp12-layout
	$(SIGNOFF) run $(LP12_CONFIG) -D power_corner=TT --only power,ir --out $(LP12_BUILD)/typical

# Power by SRAM, clock gate and unit, from a sign-off power run at SS
LP12_POWER_RUN ?= build/signoff/tka_low_power_1g2

lp12-breakdown:
	$(call lp_breakdown,$(LP12_POWER_RUN),$(LP12_BUILD)/breakdown)

# Sign-off of the sources, and of the synthesized netlist, for CI
lp12-lock-design-bench: $(LP12_BUILD)/copy.stamp
	$(SIGNOFF) run $(LP12_CONFIG) --only lock,design,bench --out $(LP12_BUILD)/design_bench

lp12-signoff-early: $(LP12_BUILD)/copy.stamp
	+$(LP12_MAKE) synth
	$(SIGNOFF) run $(LP12_CONFIG) --early $(LP12_BUILD)/synth.v --out $(LP12_BUILD)/early

lp12-clean:
	rm -rf $(LP12_BUILD)
