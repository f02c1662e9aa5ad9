# Revision 1.2 tka_read_limit: the KEYREADS limit, laid out by the derivative's flow

ifeq ($(strip $(RL_BUILD)),)
$(error RL_BUILD is empty)
endif

.PHONY: rl-copy rl-synth rl-layout rl-handoff rl-views-built rl-views rl-own-checks rl-spare-report rl-unit \
        rl-lock-design-bench rl-signoff-early rl-power-typical rl-clean

RL_SRC          := $(RL_BUILD)/src
RL_STAGE        := $(RL_BUILD)/src.new
RL_COPY         := $(RL_BUILD)/copy.stamp
RL_PATCHES      := $(DB_PATCHES) eco/read_limit/read_limit.patch eco/read_limit/read_limit_tb.patch
RL_SRAM_MODELS  := $(RL_SRC)/sim/fakeram7_256x256.sv $(RL_SRC)/sim/fakeram7_256x32.sv

# Patched copy of the sources
# Revision 1.1's patch goes first, then the derivative's, then revision 1.2's
# RTL and the testbench's copy.
$(RL_COPY): $(RL_PATCHES) $(DB_COPY_SOURCES) eco/result_key/copy_design.py
	@echo "read limit: copy of the sources in $(RL_SRC), with $(RL_PATCHES)"
	@rm -rf $(RL_STAGE) && mkdir -p $(RL_STAGE)
	cp -r $(DB_COPIED) design.json $(RL_STAGE)/
	@for patch in $(RL_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch -s -d $(RL_STAGE) < $$patch || \
	    { echo "read limit: FAIL, $$patch does not apply to the sources"; exit 1; }; \
	done
	python3 eco/result_key/copy_design.py --stage $(RL_STAGE) --prefix $(RL_SRC)/ --out $(RL_SRC)
	@rm -rf $(RL_STAGE)
	@touch $@

rl-copy: $(RL_COPY)

# Make on the level's sources, with the derivative's macros, constraints and
# settings, spare cells included
RL_MAKE = $(MAKE) BUILD=$(RL_BUILD) DESIGN_JSON=$(RL_SRC)/design.json SDC_FUNC=$(DB_SDC_FUNC) \
          SDC_SHIFT=$(DB_SDC_SHIFT) LEVEL_SETTINGS=$(DB_SETTINGS) MACRO_LEFS='$(DB_MACRO_LEFS)' \
          MACRO_LIBS='$(DB_MACRO_LIBS)' SRAM_MODELS='$(RL_SRAM_MODELS)'

rl-synth: $(RL_COPY)
	+$(RL_MAKE) synth

rl-layout: $(RL_COPY)
	+$(RL_MAKE) layout

# Hand-off views and their committed copies in views/tka_read_limit
RL_VIEW_SETTINGS = VIEWS=views/tka_read_limit VIEW_SOURCES='$(VIEW_SOURCES) eco/result_key deep_buffer eco/read_limit'

rl-handoff: rl-layout
	+$(RL_MAKE) handoff

rl-views-built: rl-layout
	+$(RL_MAKE) views-built $(RL_VIEW_SETTINGS)

rl-views: rl-layout
	+$(RL_MAKE) views $(RL_VIEW_SETTINGS)

# Own checks on the final netlist and DEF, with the level's tests
# The latency testbench runs with LIMIT 0 at 200 and 500 cycles of fabric
# latency against the derivative's bounds, and with LIMIT 1 and 2 at 200
# cycles against the specification's head time.
RL_OWN_CHECKS = +$(RL_MAKE) $(1) LATENCY_FILES=$(RL_SRC)/tests/latency/files.f TESTS_DIR=$(RL_SRC)/tests \
                GROUP_WAIT_LIMIT=0

rl-own-checks: $(RL_COPY)
	$(call RL_OWN_CHECKS,scan-sim xcheck slvt-check final-floorplan-check)
	+$(MAKE) rl-spare-report
	$(call RL_OWN_CHECKS,latency-check) LATENCY_FABRIC=200 HEAD_TIME_LIMIT=27000 LATENCY_DIR=$(RL_BUILD)/latency_200
	$(call RL_OWN_CHECKS,latency-check) LATENCY_FABRIC=500 HEAD_TIME_LIMIT=45000 LATENCY_DIR=$(RL_BUILD)/latency_500
	$(call RL_OWN_CHECKS,latency-check) LATENCY_FABRIC=200 HEAD_TIME_LIMIT=45000 LATENCY_LIMIT=1 \
	  GROUP_WAIT_LIMIT= LATENCY_DIR=$(RL_BUILD)/latency_200_limit1
	$(call RL_OWN_CHECKS,latency-check) LATENCY_FABRIC=200 HEAD_TIME_LIMIT=45000 LATENCY_LIMIT=2 \
	  GROUP_WAIT_LIMIT= LATENCY_DIR=$(RL_BUILD)/latency_200_limit2
	@echo "rl-own-checks: PASS, scan-sim xcheck slvt-check final-floorplan-check rl-spare-report latency-check at 200 and 500 cycles and at LIMIT 1 and 2"

# Spare flops and gates within reach of every row point of the final DEF
rl-spare-report:
	@test -s $(RL_BUILD)/final.def || { echo "rl-spare-report: FAIL, $(RL_BUILD)/final.def is missing or empty"; exit 1; }
	@python3 flow/spare_report.py --def $(RL_BUILD)/final.def --lef $(TECH_LEF) $(CELL_LEFS) $(DB_MACRO_LEFS) \
	  --settings flow/settings.tcl $(DB_SETTINGS) || { echo "rl-spare-report: FAIL on $(RL_BUILD)/final.def"; exit 1; }
	@echo "rl-spare-report: PASS"

# Unit testbenches of the level's copy, run in the copy, and its latency check
RL_UNITS := $(DB_UNITS)

rl-unit: $(RL_COPY)
	+$(RL_MAKE) unit UNIT_ROOT=$(RL_SRC) UNITS='$(RL_UNITS)'
	+$(RL_MAKE) latency-check LATENCY_FILES=$(RL_SRC)/tests/latency/files.f GROUP_WAIT_LIMIT=0 \
	  LATENCY_FABRIC=200 HEAD_TIME_LIMIT=27000 LATENCY_DIR=$(RL_BUILD)/latency_unit

# Power and IR drop at TT, beside the sign-off at SS
rl-power-typical: rl-layout
	$(SIGNOFF) run $(RL_CONFIG) -D power_corner=TT --only power,ir --out $(RL_BUILD)/typical

# Sign-off of the sources, and of the synthesized netlist, for CI
rl-lock-design-bench: $(RL_COPY)
	$(SIGNOFF) run $(RL_CONFIG) --only lock,design,bench,coverage,mutants --out $(RL_BUILD)/design_bench

rl-signoff-early: $(RL_COPY)
	+$(RL_MAKE) synth
	$(SIGNOFF) run $(RL_CONFIG) --early $(RL_BUILD)/synth.v --out $(RL_BUILD)/early

rl-clean:
	rm -rf $(RL_BUILD)
