# tka build

SHELL   := /bin/bash
TOP     := tka_top
BUILD   := build/tka
SIGNOFF := signoff
CONFIG  := signoff/tka.toml
DESIGN_JSON := design.json

# ECO level tka_result_key, revision 1.1 on the routed release 1.0
ECO_BUILD  := build/tka_result_key
ECO_CONFIG := signoff/tka_result_key.toml

# Low-leakage level tka_low_leakage, revision 1.1 with slower twins where slack allows
LL_BUILD  := build/tka_low_leakage
LL_CONFIG := signoff/tka_low_leakage.toml

# Speed grade tka_1g2, revision 1.1 laid out again for a 0.833 ns main clock
SG_BUILD  := build/tka_1g2
SG_CONFIG := signoff/tka_1g2.toml

# Deep key-buffer derivative tka_deep_buffer, revision 1.1 with 128 keys in flight
DB_BUILD  := build/tka_deep_buffer
DB_CONFIG := signoff/tka_deep_buffer.toml

# Revision 1.2 tka_read_limit, a metal-only change on the derivative's spare cells
RL_BUILD  := build/tka_read_limit
RL_CONFIG := signoff/tka_read_limit.toml

# Low-power layout tka_low_power, revision 1.2 with gated candidate-bank clocks,
# and its control, revision 1.2 by the same flow without the level's patch
LP_BUILD   := build/tka_low_power
LP_CONFIG  := signoff/tka_low_power.toml
LPC_BUILD  := build/tka_low_power_control
LPC_CONFIG := signoff/tka_low_power_control.toml

# Speed grade tka_low_power_1g2, the low-power layout's RTL at a 0.833 ns main clock
LP12_BUILD  := build/tka_low_power_1g2
LP12_CONFIG := signoff/tka_low_power_1g2.toml

.DELETE_ON_ERROR:
.PHONY: test signoff model lock-design-bench flow-place equiv check-floorplan signoff-early \
        synth check-sdc check-sdc-placed unit clean

# Tools and their options
include tools/tools.mk

# RTL sources, from design.json where it exists
ifneq ($(wildcard $(DESIGN_JSON)),)
RTL_FILES   ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
RTL_INCLUDE ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)")).get("inc") or []))')
else
RTL_FILES   ?= $(wildcard rtl/*.sv)
RTL_INCLUDE ?=
endif

# Kit views at the slow corner
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR      ?= $(PLATFORM_DIR)/lib/NLDM
SLOW_LIBS_LVT := $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
                 $(LIB_DIR)/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
                 $(LIB_DIR)/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz \
                 $(LIB_DIR)/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
                 $(LIB_DIR)/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz
SLOW_LIBS_SLVT := $(subst _LVT_,_SLVT_,$(SLOW_LIBS_LVT))
SLOW_LIBS      := $(SLOW_LIBS_LVT) $(SLOW_LIBS_SLVT)
MACRO_LIBS     := $(LIB_DIR)/fakeram7_64x256.lib $(LIB_DIR)/fakeram7_256x32.lib

# Whether synthesis times the ports from the mean clock arrival, as the
# constraints do once the clock tree is built
SYNTH_PORTS_AT_MEAN_ARRIVAL ?= 0

# Cells that synthesis must not pick
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4*

# Constraints by mode
SDC_FUNC    := constraints/tka_func.sdc
SDC_SHIFT   := constraints/tka_shift.sdc
ASYNC_INPUTS := rst_n presetn

# Ports that only scan uses
SCAN_HOLD    := scan_en=0
SCAN_OUTPUTS := scan_out

# Layout stages
-include flow/flow.mk

# The last netlist and database of the layout stages, which their rules make
PLACED_TARGET  ?= $(BUILD)/3_place.odb
PLACED_NETLIST ?= $(BUILD)/placed.v
PLACED_DEF     ?= $(BUILD)/3_place.def

# Hand-off views and the clock report for the parent level
-include flow/handoff.mk
-include flow/clock_report.mk

# Netlist simulations of the routed layout
-include tests/tests.mk

# ECO level
# Its rules stay out of the runs that make starts on its build, where the
# layout stages' rules name the same files.
ifeq ($(filter $(abspath $(ECO_BUILD)) $(abspath $(LL_BUILD)) $(abspath $(SG_BUILD)) $(abspath $(DB_BUILD)) \
  $(abspath $(RL_BUILD)) $(abspath $(LP_BUILD)) $(abspath $(LPC_BUILD)) $(abspath $(LP12_BUILD)),$(abspath $(BUILD))),)
include eco/result_key/result_key.mk
include eco/low_leakage/low_leakage.mk
include speed_grade/speed_grade.mk
include deep_buffer/deep_buffer.mk
include eco/read_limit/read_limit.mk
include low_power/low_power.mk
include low_power_1g2/low_power_1g2.mk
handoff: eco-handoff ll-handoff sg-handoff db-handoff rl-handoff lp-handoff lp12-handoff
views: eco-views ll-views sg-views db-views rl-views lp-views lp12-views
endif

# Whole sign-off from a clean checkout: the eight levels' layouts to GDS, the
# sign-off command on each, then the project's own checks on each: scan shift,
# four-state, latency, SLVT share and the floorplan targets on the final DEF
# The eight sign-off runs go at most SIGNOFF_PARALLEL side by side, each with
# its own log, while the own checks run. Each run holds about 5 GB of its own
# besides its tools, and six at once ran the 48 GB machine out of memory, so
# three go at a time. A failing run does not stop the others or the own
# checks, so that every miss shows.
SIGNOFF_JOBS     ?= 3
SIGNOFF_PARALLEL ?= 3
SIGNOFF_LOGS     := build/signoff_logs
SIGNOFF_RUNS     := tka:$(CONFIG) tka_result_key:$(ECO_CONFIG) tka_low_leakage:$(LL_CONFIG) \
                    tka_1g2:$(SG_CONFIG) tka_deep_buffer:$(DB_CONFIG) tka_read_limit:$(RL_CONFIG) \
                    tka_low_power:$(LP_CONFIG) tka_low_power_1g2:$(LP12_CONFIG)

signoff: layout eco-layout eco-views-built ll-layout ll-views-built sg-layout sg-views-built db-layout db-views-built \
         rl-layout rl-views-built lp-layout lp-views-built lp12-layout lp12-views-built
	@rm -rf $(SIGNOFF_LOGS) && mkdir -p $(SIGNOFF_LOGS)
	@echo "signoff: $(CONFIG), $(ECO_CONFIG), $(LL_CONFIG), $(SG_CONFIG), $(DB_CONFIG), $(RL_CONFIG), $(LP_CONFIG) and $(LP12_CONFIG), $(SIGNOFF_PARALLEL) at a time, logs in $(SIGNOFF_LOGS)"
	@(printf '%s\n' $(SIGNOFF_RUNS) | xargs -P $(SIGNOFF_PARALLEL) -I RUN sh -c \
	  'level=$${1%%:*}; config=$${1#*:}; $(SIGNOFF) run $$config -j $(SIGNOFF_JOBS) > $(SIGNOFF_LOGS)/$$level.log 2>&1; \
	   echo $$? > $(SIGNOFF_LOGS)/$$level.status' sh RUN) & \
	status=0; \
	echo "signoff: own checks on $(BUILD)"; \
	$(MAKE) own-checks || status=1; \
	echo "signoff: own checks on $(ECO_BUILD)"; \
	$(MAKE) eco-own-checks || status=1; \
	$(MAKE) eco-check-cones || status=1; \
	echo "signoff: own checks on $(LL_BUILD)"; \
	$(MAKE) ll-own-checks || status=1; \
	$(MAKE) ll-check-models || status=1; \
	echo "signoff: own checks on $(SG_BUILD)"; \
	$(MAKE) sg-own-checks || status=1; \
	echo "signoff: own checks on $(DB_BUILD)"; \
	$(MAKE) db-own-checks || status=1; \
	echo "signoff: own checks on $(RL_BUILD)"; \
	$(MAKE) rl-own-checks || status=1; \
	echo "signoff: own checks on $(LP_BUILD)"; \
	$(MAKE) lp-own-checks || status=1; \
	echo "signoff: own checks on $(LP12_BUILD)"; \
	$(MAKE) lp12-own-checks || status=1; \
	wait; \
	for level in tka tka_result_key tka_low_leakage tka_1g2 tka_deep_buffer tka_read_limit tka_low_power \
	  tka_low_power_1g2; do \
	  echo "signoff: $$level"; \
	  cat $(SIGNOFF_LOGS)/$$level.log; \
	  test "$$(cat $(SIGNOFF_LOGS)/$$level.status 2>/dev/null)" = 0 || status=1; \
	done; \
	if [ $$status -ne 0 ]; then echo "signoff: FAIL, see the lines above"; fi; \
	exit $$status

# CI entry
# Release 1.0's level with the levels made from it, and the derivative with
# the levels of revision 1.2, run side by side in two makes, each in this
# order and with its own log, so that CI stays near 20 minutes. They share no
# build folder.
TEST_MAIN    := lock-design-bench model unit flow-place equiv check-floorplan signoff-early \
                eco-lock-design-bench eco-signoff-early ll-signoff-early sg-lock-design-bench sg-signoff-early
TEST_DERIVED := db-lock-design-bench db-unit db-flow-place db-check-floorplan db-signoff-early \
                rl-lock-design-bench rl-unit rl-signoff-early lp-lock-design-bench lp-signoff-early \
                lp12-lock-design-bench lp12-signoff-early
TEST_LOGS    := build/test_logs

.PHONY: test-main test-derived
test-main: $(TEST_MAIN)
test-derived: $(TEST_DERIVED)

test:
	@rm -rf $(TEST_LOGS) && mkdir -p $(TEST_LOGS)
	@echo "test: $(TEST_MAIN) and, beside them, $(TEST_DERIVED); logs in $(TEST_LOGS)"
	@$(MAKE) test-main > $(TEST_LOGS)/main.log 2>&1 & main=$$!; \
	$(MAKE) test-derived > $(TEST_LOGS)/derived.log 2>&1; derived=$$?; \
	wait $$main; main=$$?; \
	cat $(TEST_LOGS)/main.log $(TEST_LOGS)/derived.log; \
	echo "test: make test-main exit $$main, make test-derived exit $$derived"; \
	if [ $$main -ne 0 ] || [ $$derived -ne 0 ]; then echo "test: FAIL"; exit 1; fi; \
	echo "test: PASS"

# Reference model tests
model:
	python3 model/test_tka_model.py

# Lock, design and testbench
lock-design-bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants

# Synthesis
synth: $(BUILD)/synth.v

$(BUILD)/synth.v: $(RTL_FILES) $(SDC_FUNC) $(SYNTH_SCRIPT) tools/tools.mk
	@mkdir -p $(BUILD)
	@echo "synth: $(words $(RTL_FILES)) files into $@"
	SYNTH_TOP='$(TOP)' SYNTH_RTL='$(RTL_FILES)' SYNTH_INCLUDE='$(RTL_INCLUDE)' \
	SYNTH_LIBS='$(SLOW_LIBS)' SYNTH_MACRO_LIBS='$(MACRO_LIBS)' SYNTH_DONT_USE='$(DONT_USE)' \
	SYNTH_SDC='$(SDC_FUNC)' SYNTH_SDC_DIR=/opt/signoff SYNTH_DIR='$(BUILD)' \
	SYNTH_OUT='$@' THREADS='$(THREADS)' SYNTH_PORTS_AT_MEAN_ARRIVAL='$(SYNTH_PORTS_AT_MEAN_ARRIVAL)' \
	$(SYNTH_RUN) 2>&1 | tee $(BUILD)/synth.log; test $${PIPESTATUS[0]} -eq 0

# Constraint check of both modes, on the synthesized netlist and the placed DEF
define check_constraints
	@for sdc in $(SDC_FUNC) $(SDC_SHIFT); do \
	  log=$(BUILD)/check_sdc_$(2)_$$(basename $$sdc .sdc).log; \
	  echo "check-sdc: $$sdc on $(1)"; \
	  CHECK_LIBS='$(SLOW_LIBS) $(MACRO_LIBS)' CHECK_LEFS='$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)' \
	  CHECK_DESIGN='$(1)' CHECK_TOP='$(TOP)' \
	  CHECK_SDC=$$sdc CHECK_REPORT=$(BUILD)/check_setup_$(2)_$$(basename $$sdc .sdc).txt \
	  CHECK_ASYNC_INPUTS='$(ASYNC_INPUTS)' $(SDC_CHECK_RUN) > $$log 2>&1; status=$$?; \
	  grep '^check_sdc:' $$log; \
	  if [ $$status -ne 0 ]; then \
	    grep -E '^\[ERROR|^Error' $$log; \
	    echo "check-sdc: FAIL ($$sdc on $(1), exit $$status)"; exit 1; \
	  fi; \
	done
endef

check-sdc: $(BUILD)/synth.v
	$(call check_constraints,$(BUILD)/synth.v,synth)

check-sdc-placed: $(PLACED_TARGET)
	$(call check_constraints,$(PLACED_DEF),placed)

# Flow through global placement, with its floorplan check, from the layout stages
ifneq ($(wildcard flow/flow.mk),)
flow-place: check-sdc check-sdc-placed check-place

check-floorplan: $(PLACED_TARGET)
	$(FLOORPLAN_CHECK)
else
flow-place check-floorplan:
	@echo "$@: FAIL, flow/flow.mk is missing"; exit 1
endif

# Equivalence of the last netlist with the RTL
EQUIV_DIR := $(BUILD)/equiv

EQUIV_NETLIST ?= $(PLACED_NETLIST)
EQUIV_TARGET  ?= $(PLACED_TARGET)
EQUIV_HINTS   ?= $(BUILD)/stages

equiv: $(EQUIV_TARGET)
	@echo "equiv: $(EQUIV_NETLIST) against the RTL"
	@rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)
	$(call EQUIV_REF,$(SLOW_LIBS) $(MACRO_LIBS),$(SCAN_OUTPUTS),$(EQUIV_DIR)/reference.v,$(RTL_FILES))
	$(EQUIV_JOB) --netlist $(EQUIV_NETLIST) --reference $(EQUIV_DIR)/reference.v --top $(TOP) \
	  --folder $(EQUIV_DIR)/run --libs $(SLOW_LIBS) $(MACRO_LIBS) --clocks clk pclk \
	  --hold $(SCAN_HOLD) --remove-ports $(SCAN_OUTPUTS) --hints $(EQUIV_HINTS) \
	  --wall $(EQUIV_WALL) --threads $(THREADS)
	$(call EQUIV_RUN,$(EQUIV_DIR)/run) > $(abspath $(EQUIV_DIR))/run/stdout.log 2>&1; status=$$?; \
	  tail -n 3 $(abspath $(EQUIV_DIR))/run/stdout.log | cut -c1-400; \
	  if [ $$status -ne 0 ]; then echo "equiv: FAIL (exit $$status)"; exit 1; fi; \
	  echo "equiv: PASS"

# Constraints and taps before routing
signoff-early: $(PLACED_TARGET)
	$(SIGNOFF) run $(CONFIG) --early $(PLACED_DEF)

# Unit testbenches, each tests/NAME/files.f with top tka_NAME_tb
# A level's copy runs its own from its folder, UNIT_ROOT.
UNIT_ROOT ?= .
UNITS := $(patsubst $(UNIT_ROOT)/tests/%/files.f,%,$(wildcard $(UNIT_ROOT)/tests/*/files.f))

unit:
	@test -n '$(UNITS)' || { echo "unit: FAIL, no tests/*/files.f"; exit 1; }
	@failed=""; \
	for name in $(UNITS); do \
	  echo "unit: tka_$${name}_tb"; \
	  mkdir -p $(BUILD)/unit; log=$(abspath $(BUILD))/unit/$$name.log; \
	  (cd $(UNIT_ROOT) && $(call SIM_RUN,tests/$$name/files.f,tka_$${name}_tb)) > $$log 2>&1; status=$$?; \
	  last=$$(grep -v '^[[:space:]]*$$' $$log | tail -n 1); \
	  if [ $$status -eq 0 ] && [ "$$last" = "TEST PASS" ]; then \
	    echo "unit: tka_$${name}_tb PASS"; \
	  else \
	    echo "unit: tka_$${name}_tb FAIL (exit $$status, last line '$$last')"; failed="$$failed $$name"; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then echo "unit: FAIL:$$failed"; exit 1; fi; \
	echo "unit: PASS, $(words $(UNITS)) testbenches"

clean:
	rm -rf $(BUILD)
