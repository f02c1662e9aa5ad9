# Layout stages

.PHONY: floorplan place check-place picture cts route eco finish gds layout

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

# A level's own settings, read after the flow's
LEVEL_SETTINGS ?=
FLOW_SETTINGS  := flow/settings.tcl $(LEVEL_SETTINGS)
export FLOW_LEVEL_SETTINGS := $(LEVEL_SETTINGS)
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

# Spare cells, between global placement and the stitch, where the level's
# settings ask for them. Other levels stitch the global placement as before.
SPARE_CELLS := $(shell printf 'source flow/settings.tcl\nputs $$spare_cells\n' | \
                 FLOW_LEVEL_SETTINGS='$(LEVEL_SETTINGS)' tclsh 2>&1)
ifeq ($(SPARE_CELLS),1)
STITCH_IN := $(BUILD)/3_1_spare_cells

$(STITCH_IN).odb $(STITCH_IN).def &: $(BUILD)/3_1_global_place.odb flow/spare_cells.tcl $(FLOW_SETTINGS)
	$(call run_layout,FLOW_IN=$(BUILD)/3_1_global_place FLOW_OUT=$(STITCH_IN),flow/spare_cells.tcl,3_1_spare_cells)
else ifeq ($(SPARE_CELLS),0)
STITCH_IN := $(BUILD)/3_1_global_place
else
$(error spare_cells must be 0 or 1 in $(FLOW_SETTINGS), read as '$(SPARE_CELLS)')
endif

$(BUILD)/3_2_scan_stitch.odb $(BUILD)/scan_chains.txt &: $(STITCH_IN).odb flow/scan_stitch.tcl
	$(call run_layout,FLOW_IN=$(STITCH_IN) FLOW_OUT=$(BUILD)/3_2_scan_stitch \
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
picture: $(BUILD)/place.png

$(BUILD)/place.png: $(BUILD)/3_place.odb flow/picture.tcl
	FLOW_LEFS='$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)' FLOW_DEF=$(BUILD)/3_place.def FLOW_IMAGE=$@ \
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -exit flow/picture.tcl 2>&1 | tee $(FLOW_LOGS)/picture.log; \
	test $${PIPESTATUS[0]} -eq 0 && test -s $@

# Views at the fast corner, and what the stages after placement need
FAST_LIBS       ?= $(subst _SS_,_FF_,$(SLOW_LIBS))
LAYOUT_DONT_USE ?= *x1p*_ASAP7* *xp*_ASAP7* *DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_SL DHL*_ASAP7_75t_SL \
                   DLL*_ASAP7_75t_SL ICG*_ASAP7_75t_SL
RCX_RULES       ?= $(PLATFORM_DIR)/rcx_patterns.rules
LAYER_TECH      ?= $(PLATFORM_DIR)/KLayout/asap7.lyt
CELL_GDS        ?= $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds \
                   $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds \
                   $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
# The SRAMs ship no layout and stay black boxes, drawn as their LEF pins.
EMPTY_CELLS     ?= fakeram7_.*
PYTHON_GDS      ?= $(or $(PYTHON_EXE),python3)
FLOW_REPORTS    := $(BUILD)/reports
FLOW_AFTER_TREE  = FLOW_FAST_LIBS='$(FAST_LIBS) $(MACRO_LIBS)' FLOW_DONT_USE='$(LAYOUT_DONT_USE)' \
                   FLOW_REPORTS=$(FLOW_REPORTS) FLOW_RCX=$(RCX_RULES)

# Clock tree at the slow corner, then repair at both corners
$(BUILD)/4_1_cts.odb: $(BUILD)/3_place.odb flow/cts.tcl $(FLOW_SETTINGS)
	$(call run_layout,FLOW_IN=$(BUILD)/3_place FLOW_OUT=$(BUILD)/4_1_cts $(FLOW_AFTER_TREE),flow/cts.tcl,4_1_cts)

$(BUILD)/4_cts.odb $(BUILD)/4_cts.def &: $(BUILD)/4_1_cts.odb flow/cts_repair.tcl flow/corners.tcl
	$(call run_layout,FLOW_IN=$(BUILD)/4_1_cts FLOW_OUT=$(BUILD)/4_cts $(FLOW_AFTER_TREE),flow/cts_repair.tcl,4_2_cts_repair)

cts: $(BUILD)/4_cts.odb

# Global routing, repair on its routes, decaps and detailed routing
# The global routes are kept in 5_1_grt.odb also where the stage stops before
# detailed routing, so that file is no target of its own.
ROUTE_HOLD_REPAIR ?= 1

$(BUILD)/5_route.odb $(BUILD)/5_route.def &: $(BUILD)/4_cts.odb flow/route.tcl flow/corners.tcl
	$(call run_layout,FLOW_IN=$(BUILD)/4_cts FLOW_GRT=$(BUILD)/5_1_grt FLOW_OUT=$(BUILD)/5_route \
	  FLOW_ROUTE_HOLD_REPAIR=$(ROUTE_HOLD_REPAIR) $(FLOW_AFTER_TREE),flow/route.tcl,5_route)

route: $(BUILD)/5_route.odb $(FLOW_REPORTS)/5_route_summary.txt

# Extraction of a routed layout
# The router's own extraction gave 14 to 16% more net capacitance than the
# sign-off command's OpenROAD extraction of the same DEF, so the flow read
# setup 8 to 19 ps worse at the slow corner and hold up to 1.4 ps better at
# the fast one. OpenROAD therefore extracts here exactly as sign-off does, and
# the router times its SPEF, which then agrees with sign-off within 5 ps.
$(BUILD)/%.spef: $(BUILD)/%.def flow/extract.tcl
	@mkdir -p $(FLOW_LOGS)
	$(FLOW_VIEWS) FLOW_DEF=$< FLOW_SPEF=$@ FLOW_RCX=$(RCX_RULES) \
	  $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) flow/extract.tcl 2>&1 | tee $(FLOW_LOGS)/$*_extract.log; \
	test $${PIPESTATUS[0]} -eq 0 && test -s $@

# Timing of a routed layout on its extraction
define time_layout
	$(call run_layout,FLOW_IN=$(BUILD)/$(1) FLOW_SPEF=$(BUILD)/$(1).spef FLOW_STAGE=$(2) $(3) \
	  $(FLOW_AFTER_TREE),flow/timing.tcl,$(2)_timing)
endef

$(FLOW_REPORTS)/5_route_summary.txt: $(BUILD)/5_route.odb $(BUILD)/5_route.spef flow/timing.tcl flow/corners.tcl
	$(call time_layout,5_route,5_route)

# ECO on the routed layout
# Both modes are timed on the extraction. The script plans the changes from
# the reports, the router times each choice before it keeps it, then places
# and routes the kept ones, and the layout is extracted and timed again for
# the report of every change.
SDC_SHIFT ?= constraints/tka_shift.sdc
ECO_DIR   := $(BUILD)/eco

define time_eco
	$(call run_layout,FLOW_IN=$(BUILD)/$(1) FLOW_SPEF=$(BUILD)/$(1).spef FLOW_SDC=$(SDC_FUNC) \
	  FLOW_STAGE=5_eco_$(2)_func FLOW_ECO_OUT=$(ECO_DIR)/$(2)_func $(3) $(FLOW_AFTER_TREE),flow/eco_time.tcl,5_eco_$(2)_func)
	$(call run_layout,FLOW_IN=$(BUILD)/$(1) FLOW_SPEF=$(BUILD)/$(1).spef FLOW_SDC=$(SDC_SHIFT) \
	  FLOW_STAGE=5_eco_$(2)_shift FLOW_ECO_OUT=$(ECO_DIR)/$(2)_shift $(3) $(FLOW_AFTER_TREE),flow/eco_time.tcl,5_eco_$(2)_shift)
endef

ECO_SCRIPT = $(PYTHON) flow/eco.py --settings $(FLOW_SETTINGS) --folder $(ECO_DIR) --reports $(FLOW_REPORTS)

$(ECO_DIR)/changes.tsv $(ECO_DIR)/watch.txt &: $(BUILD)/5_route.odb $(BUILD)/5_route.spef flow/eco_time.tcl \
    flow/eco.py flow/corners.tcl $(FLOW_SETTINGS) $(SDC_FUNC) $(SDC_SHIFT)
	@rm -rf $(ECO_DIR) && mkdir -p $(ECO_DIR)
	$(call time_eco,5_route,before)
	$(ECO_SCRIPT) plan --lef $(CELL_LEFS) --dont-use '$(LAYOUT_DONT_USE)'

$(BUILD)/5_eco.odb $(BUILD)/5_eco.def &: $(BUILD)/5_route.odb $(ECO_DIR)/changes.tsv flow/eco.tcl
	$(call run_layout,FLOW_IN=$(BUILD)/5_route FLOW_OUT=$(BUILD)/5_eco FLOW_CHANGES=$(ECO_DIR)/changes.tsv \
	  FLOW_APPLIED=$(ECO_DIR)/applied.tsv $(FLOW_AFTER_TREE),flow/eco.tcl,5_eco)

$(FLOW_REPORTS)/5_eco_summary.txt: $(BUILD)/5_eco.odb $(BUILD)/5_eco.spef $(ECO_DIR)/watch.txt
	$(call time_eco,5_eco,after,FLOW_ECO_WATCH=$(ECO_DIR)/watch.txt)
	$(ECO_SCRIPT) report

eco: $(FLOW_REPORTS)/5_eco_summary.txt

# Fillers, checks and the final views
$(BUILD)/final.odb $(BUILD)/final.def $(BUILD)/final.v &: $(BUILD)/5_eco.odb $(FLOW_REPORTS)/5_eco_summary.txt \
    flow/finish.tcl flow/corners.tcl
	$(call run_layout,FLOW_IN=$(BUILD)/5_eco FLOW_OUT=$(BUILD)/final FLOW_NETLIST_OUT=$(BUILD)/final.v \
	  $(FLOW_AFTER_TREE),flow/finish.tcl,6_finish)

$(FLOW_REPORTS)/6_final_summary.txt: $(BUILD)/final.odb $(BUILD)/final.spef flow/timing.tcl flow/corners.tcl
	$(call time_layout,final,6_final,FLOW_CHECKS=$(FLOW_REPORTS)/6_final_checks.txt)

finish: $(BUILD)/final.def $(FLOW_REPORTS)/6_final_summary.txt

# GDS from the final DEF and the kit's cell layouts
$(BUILD)/final.gds: $(BUILD)/final.def flow/gds.py
	$(PYTHON_GDS) flow/gds.py --def $(BUILD)/final.def --lyt $(LAYER_TECH) --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) \
	  --gds $(CELL_GDS) --top $(TOP) --allow-empty '$(EMPTY_CELLS)' -o $@ 2>&1 | tee $(FLOW_LOGS)/7_gds.log; \
	test $${PIPESTATUS[0]} -eq 0

gds: $(BUILD)/final.gds

# Picture of the final layout
$(BUILD)/layout.png: $(BUILD)/final.def flow/final_picture.tcl
	FLOW_LEFS='$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)' FLOW_DEF=$(BUILD)/final.def FLOW_IMAGE=$@ FLOW_IMAGE_WIDTH=900 \
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -exit flow/final_picture.tcl 2>&1 | tee $(FLOW_LOGS)/7_picture.log; \
	test $${PIPESTATUS[0]} -eq 0 && test -s $@

# Every stage through the GDS and the picture
layout: $(BUILD)/final.gds $(BUILD)/layout.png $(FLOW_REPORTS)/5_route_summary.txt \
    $(FLOW_REPORTS)/6_final_summary.txt
