# Speed grade tka_1g2: revision 1.1 laid out again for a 0.833 ns main clock

ifeq ($(strip $(SG_BUILD)),)
$(error SG_BUILD is empty)
endif

.PHONY: sg-copy sg-synth sg-place sg-layout sg-handoff sg-views-built sg-views sg-own-checks \
        sg-lock-design-bench sg-signoff-early sg-power-typical sg-clean

SG_SRC          := $(SG_BUILD)/src
SG_STAGE        := $(SG_BUILD)/src.new
SG_COPY         := $(SG_BUILD)/copy.stamp
SG_PATCHES      := eco/result_key/result_key.patch speed_grade/speed_grade.patch
SG_COPIED       := rtl sim model tb tests
SG_COPY_SOURCES := design.json $(shell find $(SG_COPIED) -type f ! -path '*/__pycache__/*' ! -name '*.pyc') \
                   $(shell python3 eco/result_key/copy_design.py --named design.json)
SG_SDC_FUNC     := speed_grade/tka_1g2_func.sdc
SG_SDC_SHIFT    := speed_grade/tka_1g2_shift.sdc
SG_SETTINGS     := speed_grade/settings.tcl

# Patched copy of the sources
# Revision 1.1's patch goes first, then the level's own.
$(SG_COPY): $(SG_PATCHES) $(SG_COPY_SOURCES) eco/result_key/copy_design.py
	@echo "speed grade: copy of the sources in $(SG_SRC), with $(SG_PATCHES)"
	@rm -rf $(SG_STAGE) && mkdir -p $(SG_STAGE)
	cp -r $(SG_COPIED) design.json $(SG_STAGE)/
	@for patch in $(SG_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch -s -d $(SG_STAGE) < $$patch || \
	    { echo "speed grade: FAIL, $$patch does not apply to the sources"; exit 1; }; \
	done
	python3 eco/result_key/copy_design.py --stage $(SG_STAGE) --prefix $(SG_SRC)/ --out $(SG_SRC)
	@rm -rf $(SG_STAGE)
	@touch $@

sg-copy: $(SG_COPY)

# Make on the level's build, with its sources, constraints and settings
SG_MAKE = $(MAKE) BUILD=$(SG_BUILD) DESIGN_JSON=$(SG_SRC)/design.json SDC_FUNC=$(SG_SDC_FUNC) \
          SDC_SHIFT=$(SG_SDC_SHIFT) LEVEL_SETTINGS=$(SG_SETTINGS) SYNTH_PORTS_AT_MEAN_ARRIVAL=1

sg-synth: $(SG_COPY)
	+$(SG_MAKE) synth

sg-place: $(SG_COPY)
	+$(SG_MAKE) place

sg-layout: $(SG_COPY)
	+$(SG_MAKE) layout

# Hand-off views and their committed copies in views/tka_1g2
SG_VIEW_SETTINGS = VIEWS=views/tka_1g2 VIEW_SOURCES='$(VIEW_SOURCES) eco/result_key speed_grade'

sg-handoff: sg-layout
	+$(SG_MAKE) handoff

sg-views-built: sg-layout
	+$(SG_MAKE) views-built $(SG_VIEW_SETTINGS)

sg-views: sg-layout
	+$(SG_MAKE) views $(SG_VIEW_SETTINGS)

# Own checks on the final netlist and DEF, with the level's tests
# The latency testbench runs at the fabric's 200 ns, which is 240 cycles of
# the 0.833 ns clock.
sg-own-checks: $(SG_COPY)
	+$(SG_MAKE) own-checks LATENCY_FILES=$(SG_SRC)/tests/latency/files.f TESTS_DIR=$(SG_SRC)/tests \
	  LATENCY_FABRIC=240 LATENCY_PERIOD_NS=0.833

# Power and IR drop at TT, beside the sign-off at SS
sg-power-typical: sg-layout
	$(SIGNOFF) run $(SG_CONFIG) -D power_corner=TT --only power,ir --out $(SG_BUILD)/typical

# Sign-off of the sources and of the synthesized netlist, for CI
sg-lock-design-bench: $(SG_COPY)
	$(SIGNOFF) run $(SG_CONFIG) --only lock,design,bench --out $(SG_BUILD)/design_bench

sg-signoff-early: $(SG_COPY)
	+$(SG_MAKE) synth
	$(SIGNOFF) run $(SG_CONFIG) --early $(SG_BUILD)/synth.v --out $(SG_BUILD)/early

sg-clean:
	rm -rf $(SG_BUILD)
