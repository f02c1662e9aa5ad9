# Result score change on the routed layout of release 1.0

.PHONY: eco-layout eco-record eco-edit eco-repair eco-paths

ECO_BUILD   ?= build/tka_result_key
ECO_SYNTH   ?= $(ECO_BUILD)/synth.v
ECO_RECORD  := $(ECO_BUILD)/record.v
ECO_REPORTS := $(ECO_BUILD)/reports
ECO_LOGS    := $(ECO_BUILD)/logs
ECO_REPAIR  := $(ECO_BUILD)/repair
ECO_SOURCES := eco/result_key/plan.py eco/result_key/netlist.py
ECO_VIEWS    = $(FLOW_VIEWS) FLOW_REPORTS=$(ECO_REPORTS) FLOW_FAST_LIBS='$(FAST_LIBS) $(MACRO_LIBS)' \
               FLOW_DONT_USE='$(LAYOUT_DONT_USE)' FLOW_RCX=$(RCX_RULES)

# Run a layout script on the ECO level and keep its log
define run_eco_layout
	@mkdir -p $(ECO_LOGS)
	$(ECO_VIEWS) $(1) $(PNR_RUN) $(2) 2>&1 | tee $(ECO_LOGS)/$(3).log; test $${PIPESTATUS[0]} -eq 0
endef

# Netlist of record: release 1.0's synthesized netlist with the edit below
# The synthesis of the patched copy only lends its cones. It built the score
# array's sums anew, which the layout keeps, so it is not the reference of the
# layout.
$(ECO_RECORD): $(BUILD)/synth.v $(ECO_SYNTH) $(ECO_SOURCES)
	@mkdir -p $(ECO_BUILD)
	$(PYTHON) eco/result_key/plan.py --netlist $(BUILD)/synth.v --synth $(ECO_SYNTH) \
	  --lef $(CELL_LEFS) $(MACRO_LEFS) --record $@

eco-record: $(ECO_RECORD)

# Netlist edit, scan order and cell places, from release 1.0's routed netlist
$(ECO_BUILD)/edits.tsv $(ECO_BUILD)/scan_chains.txt $(ECO_BUILD)/changes.tsv $(ECO_BUILD)/removed.txt &: \
    $(BUILD)/final.v $(BUILD)/final.def $(BUILD)/scan_chains.txt $(ECO_SYNTH) $(ECO_SOURCES) | $(ECO_RECORD)
	@mkdir -p $(ECO_BUILD)
	$(PYTHON) eco/result_key/plan.py --netlist $(BUILD)/final.v --def $(BUILD)/final.def \
	  --chains $(BUILD)/scan_chains.txt --synth $(ECO_SYNTH) --lef $(CELL_LEFS) $(MACRO_LEFS) \
	  --edits $(ECO_BUILD)/edits.tsv --chains-out $(ECO_BUILD)/scan_chains.txt \
	  --report $(ECO_BUILD)/changes.tsv --removed $(ECO_BUILD)/removed.txt

# The edit on the database, placed and routed
$(ECO_BUILD)/1_edit.odb $(ECO_BUILD)/1_edit.def &: $(BUILD)/final.odb $(ECO_BUILD)/edits.tsv \
    eco/result_key/apply.tcl eco/result_key/settings.tcl $(FLOW_SETTINGS)
	$(call run_eco_layout,FLOW_IN=$(BUILD)/final FLOW_OUT=$(ECO_BUILD)/1_edit \
	  FLOW_EDITS=$(ECO_BUILD)/edits.tsv,eco/result_key/apply.tcl,1_edit)

eco-edit: $(ECO_BUILD)/1_edit.odb

# Extraction, as for release 1.0
$(ECO_BUILD)/%.spef: $(ECO_BUILD)/%.def flow/extract.tcl
	@mkdir -p $(ECO_LOGS)
	$(FLOW_VIEWS) FLOW_DEF=$< FLOW_SPEF=$@ FLOW_RCX=$(RCX_RULES) \
	  $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) flow/extract.tcl 2>&1 | tee $(ECO_LOGS)/$*_extract.log; \
	test $${PIPESTATUS[0]} -eq 0 && test -s $@

# Repair of setup, hold, slew and load after the edit
# The ECO stage of the flow plans and judges the repairs. Resizing a cell of
# release 1.0 could move it, so only new cells are resized and every other
# repair is a new buffer.
define time_eco_level
	$(call run_eco_layout,FLOW_IN=$(ECO_BUILD)/$(1) FLOW_SPEF=$(ECO_BUILD)/$(1).spef FLOW_SDC=$(SDC_FUNC) \
	  FLOW_STAGE=5_eco_$(2)_func FLOW_ECO_OUT=$(ECO_REPAIR)/$(2)_func $(3),flow/eco_time.tcl,2_repair_$(2)_func)
	$(call run_eco_layout,FLOW_IN=$(ECO_BUILD)/$(1) FLOW_SPEF=$(ECO_BUILD)/$(1).spef FLOW_SDC=$(SDC_SHIFT) \
	  FLOW_STAGE=5_eco_$(2)_shift FLOW_ECO_OUT=$(ECO_REPAIR)/$(2)_shift $(3),flow/eco_time.tcl,2_repair_$(2)_shift)
endef

ECO_REPAIR_SCRIPT = $(PYTHON) flow/eco.py --settings $(FLOW_SETTINGS) --folder $(ECO_REPAIR) --reports $(ECO_REPORTS)

$(ECO_REPAIR)/changes.tsv $(ECO_REPAIR)/watch.txt &: $(ECO_BUILD)/1_edit.odb $(ECO_BUILD)/1_edit.spef \
    flow/eco_time.tcl flow/eco.py flow/corners.tcl eco/result_key/repairs.py $(FLOW_SETTINGS) $(SDC_FUNC) $(SDC_SHIFT)
	@rm -rf $(ECO_REPAIR) && mkdir -p $(ECO_REPAIR)
	$(call time_eco_level,1_edit,before)
	$(ECO_REPAIR_SCRIPT) plan --lef $(CELL_LEFS) --dont-use '$(LAYOUT_DONT_USE)'
	$(PYTHON) eco/result_key/repairs.py --changes $(ECO_REPAIR)/changes.tsv --frozen $(BUILD)/final.def

$(ECO_BUILD)/2_repair.odb $(ECO_BUILD)/2_repair.def &: $(ECO_BUILD)/1_edit.odb $(ECO_REPAIR)/changes.tsv flow/eco.tcl
	$(call run_eco_layout,FLOW_IN=$(ECO_BUILD)/1_edit FLOW_OUT=$(ECO_BUILD)/2_repair \
	  FLOW_CHANGES=$(ECO_REPAIR)/changes.tsv FLOW_APPLIED=$(ECO_REPAIR)/applied.tsv,flow/eco.tcl,2_repair)

$(ECO_REPORTS)/5_eco_summary.txt: $(ECO_BUILD)/2_repair.odb $(ECO_BUILD)/2_repair.spef $(ECO_REPAIR)/watch.txt
	$(call time_eco_level,2_repair,after,FLOW_ECO_WATCH=$(ECO_REPAIR)/watch.txt)
	$(ECO_REPAIR_SCRIPT) report

eco-repair: $(ECO_REPORTS)/5_eco_summary.txt

# Fill, checks and the final views
$(ECO_BUILD)/final.odb $(ECO_BUILD)/final.def $(ECO_BUILD)/final.v &: $(ECO_BUILD)/2_repair.odb \
    $(ECO_REPORTS)/5_eco_summary.txt flow/finish.tcl flow/corners.tcl
	$(call run_eco_layout,FLOW_IN=$(ECO_BUILD)/2_repair FLOW_OUT=$(ECO_BUILD)/final \
	  FLOW_NETLIST_OUT=$(ECO_BUILD)/final.v,flow/finish.tcl,3_finish)

$(ECO_REPORTS)/6_final_summary.txt: $(ECO_BUILD)/final.odb $(ECO_BUILD)/final.spef flow/timing.tcl flow/corners.tcl
	$(call run_eco_layout,FLOW_IN=$(ECO_BUILD)/final FLOW_SPEF=$(ECO_BUILD)/final.spef FLOW_STAGE=6_final \
	  FLOW_CHECKS=$(ECO_REPORTS)/6_final_checks.txt,flow/timing.tcl,3_final_timing)

$(ECO_BUILD)/final.gds: $(ECO_BUILD)/final.def flow/gds.py
	$(PYTHON_GDS) flow/gds.py --def $(ECO_BUILD)/final.def --lyt $(LAYER_TECH) --lef $(TECH_LEF) $(CELL_LEFS) \
	  $(MACRO_LEFS) --gds $(CELL_GDS) --top $(TOP) --allow-empty '$(EMPTY_CELLS)' -o $@ 2>&1 \
	  | tee $(ECO_LOGS)/4_gds.log; test $${PIPESTATUS[0]} -eq 0

$(ECO_BUILD)/layout.png: $(ECO_BUILD)/final.def flow/final_picture.tcl
	FLOW_LEFS='$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)' FLOW_DEF=$(ECO_BUILD)/final.def FLOW_IMAGE=$@ \
	FLOW_IMAGE_WIDTH=900 QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -exit flow/final_picture.tcl \
	  2>&1 | tee $(ECO_LOGS)/4_picture.log; test $${PIPESTATUS[0]} -eq 0 && test -s $@

# The outline and slots are release 1.0's
$(ECO_BUILD)/floorplan.json: $(BUILD)/floorplan.json
	@mkdir -p $(ECO_BUILD)
	cp $< $@

eco-layout: $(ECO_RECORD) $(ECO_BUILD)/final.gds $(ECO_BUILD)/final.spef $(ECO_BUILD)/layout.png $(ECO_BUILD)/floorplan.json \
    $(ECO_REPORTS)/changes.tsv $(ECO_REPORTS)/paths_before.tsv $(ECO_REPORTS)/paths_after.tsv \
    $(ECO_REPORTS)/6_final_summary.txt

# Timing of the changed paths before the repair and on the final layout
define time_changed_paths
	$(call run_eco_layout,FLOW_IN=$(ECO_BUILD)/$(1) FLOW_SPEF=$(ECO_BUILD)/$(1).spef FLOW_SDC=$(SDC_FUNC) FLOW_MODE=func \
	  FLOW_CHANGES=$(ECO_BUILD)/changes.tsv FLOW_PATHS=$@.func,eco/result_key/paths.tcl,paths_$(1)_func)
	$(call run_eco_layout,FLOW_IN=$(ECO_BUILD)/$(1) FLOW_SPEF=$(ECO_BUILD)/$(1).spef FLOW_SDC=$(SDC_SHIFT) FLOW_MODE=shift \
	  FLOW_CHANGES=$(ECO_BUILD)/changes.tsv FLOW_PATHS=$@.shift,eco/result_key/paths.tcl,paths_$(1)_shift)
	cat $@.func > $@ && tail -n +2 $@.shift >> $@ && rm $@.func $@.shift
endef

$(ECO_REPORTS)/paths_before.tsv: $(ECO_BUILD)/1_edit.odb $(ECO_BUILD)/1_edit.spef $(ECO_BUILD)/changes.tsv \
    eco/result_key/paths.tcl
	$(call time_changed_paths,1_edit)

$(ECO_REPORTS)/paths_after.tsv: $(ECO_BUILD)/final.odb $(ECO_BUILD)/final.spef $(ECO_BUILD)/changes.tsv \
    eco/result_key/paths.tcl
	$(call time_changed_paths,final)

eco-paths: $(ECO_REPORTS)/paths_before.tsv $(ECO_REPORTS)/paths_after.tsv

# Every cell added, removed, resized or rewired, by the edit and the repair
$(ECO_REPORTS)/changes.tsv: $(ECO_BUILD)/changes.tsv $(ECO_REPORTS)/5_eco_summary.txt eco/result_key/repairs.py
	$(PYTHON) eco/result_key/repairs.py --edit $(ECO_BUILD)/changes.tsv --applied $(ECO_REPAIR)/applied.tsv --out $@
