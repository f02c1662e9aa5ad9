# Netlist simulations

.PHONY: scan-sim xcheck latency-check slvt-check final-floorplan-check own-checks

BUILD ?= build/tka

# Routed netlist, its chain order and the models it runs with
FINAL_NETLIST ?= $(BUILD)/final.v
SCAN_CHAINS   ?= $(BUILD)/scan_chains.txt
KIT_MODELS    ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
OWN_CELLS     := $(wildcard sim/cells/*.v)
NETLIST_CELLS := $(BUILD)/netlist_cells.v
SRAM_MODELS   := sim/fakeram7_64x256.sv sim/fakeram7_256x32.sv
TESTS_DIR     ?= tests

SCAN_SIM_DIR := $(BUILD)/scan_sim
XCHECK_DIR   := $(BUILD)/xcheck

# Run a netlist testbench and judge it by its exit code and last line
# Arguments: target, testbench top, file list, log, prefix of its progress lines
define run_netlist_test
	@if [ -z '$(call SIM_NETLIST_RUN,-,-)' ]; then \
	  echo "$(1): FAIL, SIM_NETLIST_RUN is not defined in tools/tools.mk"; exit 1; \
	fi
	@echo "$(1): $(2) on $(FINAL_NETLIST)"
	@start=$$(date +%s); \
	$(call SIM_NETLIST_RUN,$(3),$(2)) > $(4) 2>&1; status=$$?; \
	grep '^$(5):' $(4); \
	last=$$(grep -v '^[[:space:]]*$$' $(4) | tail -n 1); \
	seconds=$$(( $$(date +%s) - start )); \
	if [ $$status -eq 0 ] && [ "$$last" = "TEST PASS" ]; then \
	  echo "$(1): PASS in $$seconds s, log $(4)"; \
	else \
	  echo "$(1): FAIL (exit $$status, last line '$$last'), log $(4)"; exit 1; \
	fi
endef

# Name the kit's models after the netlist's cells
$(NETLIST_CELLS): $(FINAL_NETLIST) sim/cells/kit_cells.py $(OWN_CELLS)
	@mkdir -p $(@D)
	python3 sim/cells/kit_cells.py --netlist $(FINAL_NETLIST) --kit $(KIT_MODELS) \
	  $(if $(OWN_CELLS),--own $(OWN_CELLS)) -o $@

# Scan shift through every chain
scan-sim: $(FINAL_NETLIST) $(SCAN_CHAINS) $(NETLIST_CELLS) $(TESTS_DIR)/scan/chains.py $(TESTS_DIR)/scan/tka_scan_tb.sv
	@mkdir -p $(SCAN_SIM_DIR)
	python3 $(TESTS_DIR)/scan/chains.py --chains $(SCAN_CHAINS) --package $(SCAN_SIM_DIR)/tka_scan_chains.sv \
	  --state $(SCAN_SIM_DIR)/tka_scan_state.sv
	@printf '%s\n' $(NETLIST_CELLS) $(FINAL_NETLIST) $(SRAM_MODELS) $(SCAN_SIM_DIR)/tka_scan_chains.sv \
	  $(SCAN_SIM_DIR)/tka_scan_state.sv $(TESTS_DIR)/scan/tka_scan_tb.sv > $(SCAN_SIM_DIR)/sources.f
	$(call run_netlist_test,scan-sim,tka_scan_tb,$(SCAN_SIM_DIR)/sources.f,$(SCAN_SIM_DIR)/run.log,scan)

# Four-state run through both resets from an unknown start
xcheck: $(FINAL_NETLIST) $(NETLIST_CELLS) $(TESTS_DIR)/xcheck/tka_xcheck_tb.sv
	@mkdir -p $(XCHECK_DIR)
	@printf '%s\n' $(NETLIST_CELLS) $(FINAL_NETLIST) $(SRAM_MODELS) $(TESTS_DIR)/xcheck/tka_xcheck_tb.sv \
	  > $(XCHECK_DIR)/sources.f
	$(call run_netlist_test,xcheck,tka_xcheck_tb,$(XCHECK_DIR)/sources.f,$(XCHECK_DIR)/run.log,xcheck)

# Checks of targets that the sign-off command does not measure
# The latency, SLVT and final floorplan checks read the build as it stands and
# never remake it, so that they can also run on a copy of the build. A missing
# input fails the check.
own-checks: scan-sim xcheck latency-check slvt-check final-floorplan-check
	@echo "own-checks: PASS, scan-sim xcheck latency-check slvt-check final-floorplan-check"

# Sort and respawn latency and head time, from the latency testbench over two
# heads. The limits are the specification's targets, in cycles of clk. The
# testbench runs at a fabric latency of LATENCY_FABRIC cycles of clk and a main
# clock of LATENCY_PERIOD_NS ns (pclk stays 10 ns): 200 cycles and 1.0 ns by
# default, and 240 cycles (the fabric's 200 ns) and 0.833 ns for the 1.2 GHz
# speed grade. The head time runs from the descriptor's handshake to the last
# result's, as in the top-level testbench's FIGURE head_cycles.
# GROUP_WAIT_LIMIT bounds the cycles in which a group's first key beat waited
# on group_grant over the run. It is empty by default, and then the figure is
# printed but not judged. Once it is set, exactly one readable figure line at
# or under the limit is needed.
# LATENCY_LIMIT, where a level has the KEYREADS register, is the LIMIT field
# that the testbench writes before the first head. It is empty by default,
# and then the testbench writes no KEYREADS.
SORT_LATENCY_LIMIT    ?= 20
RESPAWN_LATENCY_LIMIT ?= 6
HEAD_TIME_LIMIT       ?= 45000
GROUP_WAIT_LIMIT      ?=
LATENCY_FABRIC        ?= 200
LATENCY_PERIOD_NS     ?= 1.0
LATENCY_FILES         ?= tests/latency/files.f
LATENCY_DIR           ?= $(BUILD)/latency
LATENCY_LIMIT         ?=

latency-check:
	@case '$(strip $(GROUP_WAIT_LIMIT))' in \
	  '') ;; \
	  *[!0-9]*) echo "latency-check: FAIL, GROUP_WAIT_LIMIT '$(GROUP_WAIT_LIMIT)' is not a whole number of cycles"; exit 1;; \
	esac
	@mkdir -p $(LATENCY_DIR)
	@echo "latency-check: tka_latency_tb from $(LATENCY_FILES), fabric latency $(LATENCY_FABRIC) cycles, clk period $(LATENCY_PERIOD_NS) ns$(if $(strip $(LATENCY_LIMIT)), and LIMIT $(strip $(LATENCY_LIMIT)))"
	@log=$(LATENCY_DIR)/run.log; \
	$(call SIM_RUN,$(LATENCY_FILES),tka_latency_tb) +sort_bound=$(SORT_LATENCY_LIMIT) \
	  +respawn_bound=$(RESPAWN_LATENCY_LIMIT) +head_bound=$(HEAD_TIME_LIMIT) \
	  +lat=$(LATENCY_FABRIC) +period_ns=$(LATENCY_PERIOD_NS) $(if $(strip $(LATENCY_LIMIT)),+limit=$(strip $(LATENCY_LIMIT))) \
	  $(if $(strip $(GROUP_WAIT_LIMIT)),+group_wait_bound=$(strip $(GROUP_WAIT_LIMIT))) > $$log 2>&1; status=$$?; \
	grep -E '^((sort|respawn) latency|head time|group wait):' $$log; \
	misses=0; \
	for pair in sort_latency:$(SORT_LATENCY_LIMIT) respawn_latency:$(RESPAWN_LATENCY_LIMIT) head_time:$(HEAD_TIME_LIMIT); do \
	  name=$${pair%%:*}; limit=$${pair#*:}; label=$${name/_/ }; at=; \
	  if [ "$$name" = head_time ]; then \
	    at=" at a fabric latency of $(LATENCY_FABRIC) cycles and a $(LATENCY_PERIOD_NS) ns clock"; \
	  fi; \
	  lines=$$(grep -cE "^FIGURE $${name}_cycles([[:space:]]|$$)" $$log); \
	  values=$$(grep -E "^FIGURE $${name}_cycles [0-9]+[[:space:]]*$$" $$log | awk '{print $$3}' | sort -n); \
	  if [ "$$lines" -eq 0 ] || [ "$$(echo "$$values" | grep -c .)" -ne "$$lines" ]; then \
	    echo "latency-check: FAIL, no readable FIGURE $${name}_cycles line in $$log"; misses=$$((misses + 1)); \
	    continue; \
	  fi; \
	  worst=$$(echo "$$values" | tail -n 1); \
	  if [ "$$worst" -gt "$$limit" ]; then \
	    echo "latency-check: FAIL, $$label $$worst cycles$$at, over the limit of $$limit"; misses=$$((misses + 1)); \
	  else \
	    echo "latency-check: $$label $$worst cycles$$at, limit $$limit"; \
	  fi; \
	done; \
	limit='$(strip $(GROUP_WAIT_LIMIT))'; \
	at=" at a fabric latency of $(LATENCY_FABRIC) cycles"; \
	lines=$$(grep -cE "^FIGURE group_wait_cycles([[:space:]]|$$)" $$log); \
	value=$$(grep -E "^FIGURE group_wait_cycles [0-9]+[[:space:]]*$$" $$log | awk '{print $$3}'); \
	readable=$$(echo "$$value" | grep -c .); \
	if [ "$$lines" -ne 1 ] || [ "$$readable" -ne 1 ]; then \
	  if [ -n "$$limit" ]; then \
	    echo "latency-check: FAIL, $$lines FIGURE group_wait_cycles lines in $$log, $$readable readable, expected exactly one"; \
	    misses=$$((misses + 1)); \
	  else \
	    echo "latency-check: group wait not judged, $$lines FIGURE group_wait_cycles lines in $$log, $$readable readable"; \
	  fi; \
	elif [ -z "$$limit" ]; then \
	  echo "latency-check: group wait $$value cycles$$at, not judged"; \
	elif [ "$$value" -le "$$limit" ]; then \
	  echo "latency-check: group wait $$value cycles$$at, limit $$limit"; \
	else \
	  echo "latency-check: FAIL, group wait $$value cycles$$at, over the limit of $$limit"; misses=$$((misses + 1)); \
	fi; \
	last=$$(grep -v '^[[:space:]]*$$' $$log | tail -n 1); \
	if [ $$status -ne 0 ] || [ "$$last" != "TEST PASS" ]; then \
	  echo "latency-check: FAIL, testbench exit $$status, last line '$$last'"; misses=$$((misses + 1)); \
	fi; \
	if [ $$misses -ne 0 ]; then echo "latency-check: FAIL, $$misses misses, log $$log"; exit 1; fi; \
	echo "latency-check: PASS, log $$log"

# Cells by threshold voltage on the final DEF, and the SLVT share, counted as
# the layout stages count them
FINAL_DEF      ?= $(BUILD)/final.def

slvt-check:
	@test -s $(FINAL_DEF) || { echo "slvt-check: FAIL, $(FINAL_DEF) is missing or empty"; exit 1; }
	@python3 flow/count_slvt.py --def $(FINAL_DEF) --settings $(FLOW_SETTINGS) || \
	  { echo "slvt-check: FAIL on $(FINAL_DEF)"; exit 1; }
	@echo "slvt-check: PASS"

# Floorplan, pin, layer and scan targets on the routed DEF
FLOORPLAN_JSON ?= $(BUILD)/floorplan.json

final-floorplan-check:
	@test -n '$(TECH_LEF)' || { echo "final-floorplan-check: FAIL, no LEFs, flow/flow.mk is missing"; exit 1; }
	@for file in $(FINAL_DEF) $(FLOORPLAN_JSON) $(SCAN_CHAINS); do \
	  test -s $$file || { echo "final-floorplan-check: FAIL, $$file is missing or empty"; exit 1; }; \
	done
	@python3 flow/check_floorplan.py --final --def $(FINAL_DEF) --floorplan $(FLOORPLAN_JSON) \
	  --settings $(FLOW_SETTINGS) --chains $(SCAN_CHAINS) --result-order flow/result_pins.txt \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) || { echo "final-floorplan-check: FAIL on $(FINAL_DEF)"; exit 1; }
	@echo "final-floorplan-check: PASS"
