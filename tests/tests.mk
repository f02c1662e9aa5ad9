# Netlist simulations

.PHONY: scan-sim xcheck

BUILD ?= build/tka

# Routed netlist, its chain order and the models it runs with
FINAL_NETLIST ?= $(BUILD)/final.v
SCAN_CHAINS   ?= $(BUILD)/scan_chains.txt
KIT_MODELS    ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
OWN_CELLS     := $(wildcard sim/cells/*.v)
NETLIST_CELLS := $(BUILD)/netlist_cells.v
SRAM_MODELS   := sim/fakeram7_64x256.sv sim/fakeram7_256x32.sv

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
scan-sim: $(FINAL_NETLIST) $(SCAN_CHAINS) $(NETLIST_CELLS) tests/scan/chains.py tests/scan/tka_scan_tb.sv
	@mkdir -p $(SCAN_SIM_DIR)
	python3 tests/scan/chains.py --chains $(SCAN_CHAINS) --package $(SCAN_SIM_DIR)/tka_scan_chains.sv \
	  --state $(SCAN_SIM_DIR)/tka_scan_state.sv
	@printf '%s\n' $(NETLIST_CELLS) $(FINAL_NETLIST) $(SRAM_MODELS) $(SCAN_SIM_DIR)/tka_scan_chains.sv \
	  $(SCAN_SIM_DIR)/tka_scan_state.sv tests/scan/tka_scan_tb.sv > $(SCAN_SIM_DIR)/sources.f
	$(call run_netlist_test,scan-sim,tka_scan_tb,$(SCAN_SIM_DIR)/sources.f,$(SCAN_SIM_DIR)/run.log,scan)

# Four-state run through both resets from an unknown start
xcheck: $(FINAL_NETLIST) $(NETLIST_CELLS) tests/xcheck/tka_xcheck_tb.sv
	@mkdir -p $(XCHECK_DIR)
	@printf '%s\n' $(NETLIST_CELLS) $(FINAL_NETLIST) $(SRAM_MODELS) tests/xcheck/tka_xcheck_tb.sv \
	  > $(XCHECK_DIR)/sources.f
	$(call run_netlist_test,xcheck,tka_xcheck_tb,$(XCHECK_DIR)/sources.f,$(XCHECK_DIR)/run.log,xcheck)
