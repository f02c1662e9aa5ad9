# Deep key-buffer derivative tka_deep_buffer: revision 1.1 with 128 keys in flight

ifeq ($(strip $(DB_BUILD)),)
$(error DB_BUILD is empty)
endif

.PHONY: db-copy db-synth db-place db-flow-place db-check-floorplan db-layout db-handoff db-views-built db-views \
        db-own-checks db-spare-report db-lock-design-bench db-signoff-early db-power-typical db-unit db-clean

DB_SRC          := $(DB_BUILD)/src
DB_STAGE        := $(DB_BUILD)/src.new
DB_COPY         := $(DB_BUILD)/copy.stamp
DB_PATCHES      := eco/result_key/result_key.patch deep_buffer/deep_buffer.patch
DB_COPIED       := rtl sim model tb tests
DB_COPY_SOURCES := design.json $(shell find $(DB_COPIED) -type f ! -path '*/__pycache__/*' ! -name '*.pyc') \
                   $(shell python3 eco/result_key/copy_design.py --named design.json)
DB_SDC_FUNC     := deep_buffer/tka_deep_buffer_func.sdc
DB_SDC_SHIFT    := deep_buffer/tka_deep_buffer_shift.sdc
DB_SETTINGS     := deep_buffer/settings.tcl

# Key buffer and the other SRAMs of the level
DB_MACRO_LEFS   := $(PLATFORM_DIR)/lef/fakeram7_256x256.lef $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
DB_MACRO_LIBS   := $(LIB_DIR)/fakeram7_256x256.lib $(LIB_DIR)/fakeram7_256x32.lib
DB_SRAM_MODELS  := $(DB_SRC)/sim/fakeram7_256x256.sv $(DB_SRC)/sim/fakeram7_256x32.sv

# Patched copy of the sources
# Revision 1.1's patch goes first, then the level's own.
$(DB_COPY): $(DB_PATCHES) $(DB_COPY_SOURCES) eco/result_key/copy_design.py
	@echo "deep buffer: copy of the sources in $(DB_SRC), with $(DB_PATCHES)"
	@rm -rf $(DB_STAGE) && mkdir -p $(DB_STAGE)
	cp -r $(DB_COPIED) design.json $(DB_STAGE)/
	@for patch in $(DB_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch -s -d $(DB_STAGE) < $$patch || \
	    { echo "deep buffer: FAIL, $$patch does not apply to the sources"; exit 1; }; \
	done
	python3 eco/result_key/copy_design.py --stage $(DB_STAGE) --prefix $(DB_SRC)/ --out $(DB_SRC)
	@rm -rf $(DB_STAGE)
	@touch $@

db-copy: $(DB_COPY)

# Make on the level's build, with its sources, macros, constraints and settings
DB_MAKE = $(MAKE) BUILD=$(DB_BUILD) DESIGN_JSON=$(DB_SRC)/design.json SDC_FUNC=$(DB_SDC_FUNC) \
          SDC_SHIFT=$(DB_SDC_SHIFT) LEVEL_SETTINGS=$(DB_SETTINGS) MACRO_LEFS='$(DB_MACRO_LEFS)' \
          MACRO_LIBS='$(DB_MACRO_LIBS)' SRAM_MODELS='$(DB_SRAM_MODELS)'

db-synth: $(DB_COPY)
	+$(DB_MAKE) synth

db-place: $(DB_COPY)
	+$(DB_MAKE) place

# Constraints on the synthesized and placed design, and the floorplan targets
# on the placed design, as CI holds the main level
db-flow-place: $(DB_COPY)
	+$(DB_MAKE) flow-place

db-check-floorplan: $(DB_COPY)
	+$(DB_MAKE) check-floorplan

db-layout: $(DB_COPY)
	+$(DB_MAKE) layout

# Hand-off views and their committed copies in views/tka_deep_buffer
DB_VIEW_SETTINGS = VIEWS=views/tka_deep_buffer VIEW_SOURCES='$(VIEW_SOURCES) eco/result_key deep_buffer'

db-handoff: db-layout
	+$(DB_MAKE) handoff

db-views-built: db-layout
	+$(DB_MAKE) views-built $(DB_VIEW_SETTINGS)

db-views: db-layout
	+$(DB_MAKE) views $(DB_VIEW_SETTINGS)

# Unit testbenches of the level's copy, run in the copy
# The copy's latency file list names its files from the project's folder, so
# the latency testbench runs as the level's latency check at 200 cycles
# instead, with the level's bounds.
DB_UNITS := $(filter-out latency,$(patsubst tests/%/files.f,%,$(wildcard tests/*/files.f)))

db-unit: $(DB_COPY)
	+$(DB_MAKE) unit UNIT_ROOT=$(DB_SRC) UNITS='$(DB_UNITS)'
	+$(DB_MAKE) latency-check LATENCY_FILES=$(DB_SRC)/tests/latency/files.f GROUP_WAIT_LIMIT=0 \
	  LATENCY_FABRIC=200 HEAD_TIME_LIMIT=27000 LATENCY_DIR=$(DB_BUILD)/latency_unit

# Own checks on the final netlist and DEF, with the level's tests
# The latency testbench runs twice: at the fabric's 200 cycles, where the
# level must beat revision 1.1 by 15%, and at 500 cycles, where it must still
# meet the specification's head time. The score array may never wait for a
# run register at either.
DB_OWN_CHECKS = +$(DB_MAKE) $(1) LATENCY_FILES=$(DB_SRC)/tests/latency/files.f TESTS_DIR=$(DB_SRC)/tests \
                GROUP_WAIT_LIMIT=0

db-own-checks: $(DB_COPY)
	$(call DB_OWN_CHECKS,scan-sim xcheck slvt-check final-floorplan-check)
	+$(MAKE) db-spare-report
	$(call DB_OWN_CHECKS,latency-check) LATENCY_FABRIC=200 HEAD_TIME_LIMIT=27000 LATENCY_DIR=$(DB_BUILD)/latency_200
	$(call DB_OWN_CHECKS,latency-check) LATENCY_FABRIC=500 HEAD_TIME_LIMIT=45000 LATENCY_DIR=$(DB_BUILD)/latency_500
	@echo "db-own-checks: PASS, scan-sim xcheck slvt-check final-floorplan-check db-spare-report latency-check at 200 and 500 cycles"

# Spare flops and gates within reach of every row point of the final DEF
db-spare-report:
	@test -s $(DB_BUILD)/final.def || { echo "db-spare-report: FAIL, $(DB_BUILD)/final.def is missing or empty"; exit 1; }
	@python3 flow/spare_report.py --def $(DB_BUILD)/final.def --lef $(TECH_LEF) $(CELL_LEFS) $(DB_MACRO_LEFS) \
	  --settings flow/settings.tcl $(DB_SETTINGS) || { echo "db-spare-report: FAIL on $(DB_BUILD)/final.def"; exit 1; }
	@echo "db-spare-report: PASS"

# Power and IR drop at TT, beside the sign-off at SS
db-power-typical: db-layout
	$(SIGNOFF) run $(DB_CONFIG) -D power_corner=TT --only power,ir --out $(DB_BUILD)/typical

# Sign-off of the sources, and of the placed design, for CI
db-lock-design-bench: $(DB_COPY)
	$(SIGNOFF) run $(DB_CONFIG) --only lock,design,bench,coverage,mutants --out $(DB_BUILD)/design_bench

db-signoff-early: $(DB_COPY)
	+$(DB_MAKE) place
	$(SIGNOFF) run $(DB_CONFIG) --early $(DB_BUILD)/3_place.def --out $(DB_BUILD)/early

db-clean:
	rm -rf $(DB_BUILD)
