# Layout stages through placement

.PHONY: floorplan place check-place picture

BUILD    ?= build/tka
TOP      ?= tka_top
NETLIST  ?= $(BUILD)/synth.v
SDC_FUNC ?= constraints/tka_func.sdc
PYTHON   ?= python3
OPENROAD ?= openroad

# Kit views
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
TECH_LEF     ?= $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS    ?= $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
                $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
MACRO_LEFS   ?= $(PLATFORM_DIR)/lef/fakeram7_64x256.lef $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
TRACKS_TCL   ?= $(PLATFORM_DIR)/openRoad/make_tracks.tcl
RC_TCL       ?= $(PLATFORM_DIR)/setRC.tcl

FLOW_SETTINGS := flow/settings.tcl
FLOW_LOGS     := $(BUILD)/logs
FLOW_VIEWS     = FLOW_TOP='$(TOP)' FLOW_LEFS='$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)' \
                 FLOW_LIBS='$(SLOW_LIBS) $(MACRO_LIBS)' FLOW_SDC='$(SDC_FUNC)' FLOW_RC='$(RC_TCL)'

# Run a layout script and keep its log
define run_layout
	@mkdir -p $(FLOW_LOGS)
	$(FLOW_VIEWS) $(1) $(PNR_RUN) $(2) 2>&1 | tee $(FLOW_LOGS)/$(3).log; test $${PIPESTATUS[0]} -eq 0
endef

# Outline and macro slots from the netlist
$(BUILD)/floorplan.json $(BUILD)/floorplan_values.tcl &: $(NETLIST) flow/floorplan.py $(FLOW_SETTINGS)
	@mkdir -p $(BUILD)
	$(PYTHON) flow/floorplan.py --netlist $(NETLIST) --settings $(FLOW_SETTINGS) \
	  --lef $(CELL_LEFS) $(MACRO_LEFS) --json $@ --tcl $(BUILD)/floorplan_values.tcl

$(BUILD)/pins.tcl: $(BUILD)/floorplan.json flow/pins.py flow/result_pins.txt
	$(PYTHON) flow/pins.py --netlist $(NETLIST) --top $(TOP) --settings $(FLOW_SETTINGS) \
	  --floorplan $(BUILD)/floorplan.json --result-order flow/result_pins.txt --tcl $@

# Floorplan, power grid and scan flops
$(BUILD)/2_1_floorplan.odb: $(BUILD)/pins.tcl flow/floorplan.tcl
	$(call run_layout,FLOW_NETLIST=$(NETLIST) FLOW_VALUES=$(BUILD)/floorplan_values.tcl \
	  FLOW_PINS=$(BUILD)/pins.tcl FLOW_TRACKS=$(TRACKS_TCL) FLOW_OUT=$(BUILD)/2_1_floorplan,flow/floorplan.tcl,2_1_floorplan)

$(BUILD)/2_2_pdn.odb: $(BUILD)/2_1_floorplan.odb flow/pdn.tcl
	$(call run_layout,FLOW_IN=$(BUILD)/2_1_floorplan FLOW_OUT=$(BUILD)/2_2_pdn \
	  FLOW_VALUES=$(BUILD)/floorplan_values.tcl FLOW_FEEDS=$(BUILD)/power_sources.toml,flow/pdn.tcl,2_2_pdn)

$(BUILD)/2_floorplan.odb $(BUILD)/2_floorplan.def &: $(BUILD)/2_2_pdn.odb flow/scan_swap.tcl
	$(call run_layout,FLOW_IN=$(BUILD)/2_2_pdn FLOW_OUT=$(BUILD)/2_floorplan,flow/scan_swap.tcl,2_3_scan_swap)

floorplan: $(BUILD)/2_floorplan.odb

# Placement, with the scan chains stitched between its steps
$(BUILD)/3_1_global_place.odb: $(BUILD)/2_floorplan.odb flow/global_place.tcl
	$(call run_layout,FLOW_IN=$(BUILD)/2_floorplan FLOW_OUT=$(BUILD)/3_1_global_place,flow/global_place.tcl,3_1_global_place)

$(BUILD)/3_2_scan_stitch.odb $(BUILD)/scan_chains.txt &: $(BUILD)/3_1_global_place.odb flow/scan_stitch.tcl
	$(call run_layout,FLOW_IN=$(BUILD)/3_1_global_place FLOW_OUT=$(BUILD)/3_2_scan_stitch \
	  FLOW_CHAINS=$(BUILD)/scan_chains.txt,flow/scan_stitch.tcl,3_2_scan_stitch)

$(BUILD)/3_place.odb $(BUILD)/3_place.def $(BUILD)/placed.v &: $(BUILD)/3_2_scan_stitch.odb flow/place.tcl \
    flow/check_place.tcl
	$(call run_layout,FLOW_IN=$(BUILD)/3_2_scan_stitch FLOW_OUT=$(BUILD)/3_place FLOW_VALUES=$(BUILD)/floorplan_values.tcl \
	  FLOW_NETLIST_OUT=$(BUILD)/placed.v FLOW_REPORTS=$(BUILD)/reports,flow/place.tcl,3_place)
	$(call run_layout,FLOW_IN=$(BUILD)/3_place FLOW_VALUES=$(BUILD)/floorplan_values.tcl,flow/check_place.tcl,3_check_place)

place: $(BUILD)/3_place.odb

# Macros, placement and supplies of the placed design, again
check-place:
	$(call run_layout,FLOW_IN=$(BUILD)/3_place FLOW_VALUES=$(BUILD)/floorplan_values.tcl,flow/check_place.tcl,3_check_place)

# What the top level runs after placement
PLACED_DEF      := $(BUILD)/3_place.def
PLACED_NETLIST  := $(BUILD)/placed.v
FLOORPLAN_CHECK  = $(PYTHON) flow/check_floorplan.py --def $(BUILD)/3_place.def --floorplan $(BUILD)/floorplan.json \
                   --settings $(FLOW_SETTINGS) --chains $(BUILD)/scan_chains.txt \
                   --result-order flow/result_pins.txt --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)

# Picture of the placed design
picture: $(BUILD)/layout.png

$(BUILD)/layout.png: $(BUILD)/3_place.odb flow/picture.tcl
	FLOW_LEFS='$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)' FLOW_DEF=$(BUILD)/3_place.def FLOW_IMAGE=$@ \
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -exit flow/picture.tcl 2>&1 | tee $(FLOW_LOGS)/picture.log; \
	test $${PIPESTATUS[0]} -eq 0 && test -s $@
