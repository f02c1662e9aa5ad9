# Revision 1.2 tka_read_limit: the KEYREADS limit as a metal-only change on the derivative's spare cells

ifeq ($(strip $(RL_BUILD)),)
$(error RL_BUILD is empty)
endif

.PHONY: rl-copy rl-synth rl-plan rl-edit rl-layout rl-layout-stages rl-masks rl-handoff rl-views-built rl-views \
        rl-own-checks rl-unit rl-equiv-record rl-lock-design-bench rl-signoff-early rl-power-typical rl-paths rl-clean

RL_SRC          := $(RL_BUILD)/src
RL_STAGE        := $(RL_BUILD)/src.new
RL_COPY         := $(RL_BUILD)/copy.stamp
RL_PATCHES      := $(DB_PATCHES) eco/read_limit/read_limit.patch eco/read_limit/read_limit_tb.patch
RL_REPORTS      := $(RL_BUILD)/reports
RL_LOGS         := $(RL_BUILD)/logs
RL_SETTINGS     := eco/read_limit/settings.tcl
RL_SDC_SHIFT    := eco/read_limit/tka_read_limit_shift.sdc
RL_SRAM_MODELS  := $(RL_SRC)/sim/fakeram7_256x256.sv $(RL_SRC)/sim/fakeram7_256x32.sv
RL_START        := $(DB_BUILD)/final
RL_RECORD       := $(RL_BUILD)/record.v
RL_PLAN         := $(addprefix $(RL_BUILD)/,edits.tsv scan_chains.txt mapping.tsv record.v ends.txt)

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

# Make on the level's sources, with the derivative's macros, constraints and settings
RL_MAKE = $(MAKE) BUILD=$(RL_BUILD) DESIGN_JSON=$(RL_SRC)/design.json SDC_FUNC=$(DB_SDC_FUNC) \
          SDC_SHIFT=$(RL_SDC_SHIFT) LEVEL_SETTINGS=$(DB_SETTINGS) MACRO_LEFS='$(DB_MACRO_LEFS)' \
          MACRO_LIBS='$(DB_MACRO_LIBS)' SRAM_MODELS='$(RL_SRAM_MODELS)'

# Synthesis of revision 1.2 from its RTL, to compare with the netlist of record
# The layout never takes this netlist: its netlist of record is the
# derivative's synthesized netlist with the spare-cell edit.
rl-synth: $(RL_COPY)
	+$(RL_MAKE) synth

# Views of the layout scripts on the level
RL_VIEWS = FLOW_TOP='$(TOP)' FLOW_LEFS='$(TECH_LEF) $(CELL_LEFS) $(DB_MACRO_LEFS)' \
           FLOW_LIBS='$(SLOW_LIBS) $(DB_MACRO_LIBS)' FLOW_FAST_LIBS='$(FAST_LIBS) $(DB_MACRO_LIBS)' \
           FLOW_SDC='$(DB_SDC_FUNC)' FLOW_RC='$(RC_TCL)' FLOW_REPORTS=$(RL_REPORTS) FLOW_RCX=$(RCX_RULES) \
           FLOW_DONT_USE='$(LAYOUT_DONT_USE)' FLOW_LEVEL_SETTINGS=$(DB_SETTINGS)

define run_rl_layout
	@mkdir -p $(RL_LOGS)
	$(RL_VIEWS) $(1) $(PNR_RUN) $(2) 2>&1 | tee $(RL_LOGS)/$(3).log; test $${PIPESTATUS[0]} -eq 0
endef

# Spare cells for each gate and flop of the change, the scan order, and the
# netlist of record
# The derivative's layout is made by its own make run, so the entries of
# this level run that first and then make their files in a run of their own,
# which sees the derivative's final files as they then are.
$(RL_PLAN) &: $(DB_BUILD)/synth.v $(RL_START).v $(RL_START).def $(DB_BUILD)/scan_chains.txt \
    eco/read_limit/change.txt eco/read_limit/plan.py eco/result_key/netlist.py
	@mkdir -p $(RL_BUILD)
	$(PYTHON) eco/read_limit/plan.py --change eco/read_limit/change.txt --synth $(DB_BUILD)/synth.v \
	  --netlist $(RL_START).v --def $(RL_START).def --chains $(DB_BUILD)/scan_chains.txt \
	  --lef $(CELL_LEFS) $(DB_MACRO_LEFS) --edits $(RL_BUILD)/edits.tsv --chains-out $(RL_BUILD)/scan_chains.txt \
	  --mapping $(RL_BUILD)/mapping.tsv --record $(RL_RECORD) --ends $(RL_BUILD)/ends.txt

rl-plan: db-layout
	+$(MAKE) $(RL_PLAN)

# The edit on the derivative's routed database: wires and vias only
$(RL_BUILD)/1_edit.odb $(RL_BUILD)/1_edit.def &: $(RL_START).odb $(RL_BUILD)/edits.tsv eco/read_limit/apply.tcl \
    $(RL_SETTINGS) $(FLOW_SETTINGS) $(DB_SETTINGS)
	$(call run_rl_layout,FLOW_IN=$(RL_START) FLOW_OUT=$(RL_BUILD)/1_edit FLOW_EDITS=$(RL_BUILD)/edits.tsv,\
	  eco/read_limit/apply.tcl,1_edit)

rl-edit: db-layout
	+$(MAKE) $(RL_BUILD)/1_edit.odb

# Extraction, as for the derivative
$(RL_BUILD)/%.spef: $(RL_BUILD)/%.def flow/extract.tcl
	@mkdir -p $(RL_LOGS)
	$(RL_VIEWS) FLOW_DEF=$< FLOW_SPEF=$@ \
	  $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) flow/extract.tcl 2>&1 | tee $(RL_LOGS)/$*_extract.log; \
	test $${PIPESTATUS[0]} -eq 0 && test -s $@

# The flow's ECO stage after routing, allowed no change
# Both modes are timed on the extraction. The level's settings allow the
# stage no change at all, so it fails on any repair that the edit would need
# instead of resizing or adding a cell, and the router only checks the wires.
RL_REPAIR := $(RL_BUILD)/repair

define time_rl
	$(call run_rl_layout,FLOW_IN=$(RL_BUILD)/$(1) FLOW_SPEF=$(RL_BUILD)/$(1).spef FLOW_SDC=$(DB_SDC_FUNC) \
	  FLOW_STAGE=5_eco_$(2)_func FLOW_ECO_OUT=$(RL_REPAIR)/$(2)_func $(3),flow/eco_time.tcl,2_repair_$(2)_func)
	$(call run_rl_layout,FLOW_IN=$(RL_BUILD)/$(1) FLOW_SPEF=$(RL_BUILD)/$(1).spef FLOW_SDC=$(RL_SDC_SHIFT) \
	  FLOW_STAGE=5_eco_$(2)_shift FLOW_ECO_OUT=$(RL_REPAIR)/$(2)_shift $(3),flow/eco_time.tcl,2_repair_$(2)_shift)
endef

RL_REPAIR_SCRIPT = $(PYTHON) flow/eco.py --settings $(FLOW_SETTINGS) $(DB_SETTINGS) $(RL_SETTINGS) \
                   --folder $(RL_REPAIR) --reports $(RL_REPORTS)

$(RL_REPAIR)/changes.tsv $(RL_REPAIR)/watch.txt &: $(RL_BUILD)/1_edit.odb $(RL_BUILD)/1_edit.spef flow/eco_time.tcl \
    flow/eco.py flow/corners.tcl $(RL_SETTINGS) $(FLOW_SETTINGS) $(DB_SDC_FUNC) $(RL_SDC_SHIFT)
	@rm -rf $(RL_REPAIR) && mkdir -p $(RL_REPAIR)
	$(call time_rl,1_edit,before)
	$(RL_REPAIR_SCRIPT) plan --lef $(CELL_LEFS) --dont-use '$(LAYOUT_DONT_USE)'

$(RL_BUILD)/2_repair.odb $(RL_BUILD)/2_repair.def &: $(RL_BUILD)/1_edit.odb $(RL_REPAIR)/changes.tsv flow/eco.tcl
	$(call run_rl_layout,FLOW_IN=$(RL_BUILD)/1_edit FLOW_OUT=$(RL_BUILD)/2_repair \
	  FLOW_CHANGES=$(RL_REPAIR)/changes.tsv FLOW_APPLIED=$(RL_REPAIR)/applied.tsv,flow/eco.tcl,2_repair)

$(RL_REPORTS)/5_eco_summary.txt: $(RL_BUILD)/2_repair.odb $(RL_BUILD)/2_repair.spef $(RL_REPAIR)/watch.txt
	$(call time_rl,2_repair,after,FLOW_ECO_WATCH=$(RL_REPAIR)/watch.txt)
	$(RL_REPAIR_SCRIPT) report

# Checks and the final views, as for the derivative
$(RL_BUILD)/final.odb $(RL_BUILD)/final.def $(RL_BUILD)/final.v &: $(RL_BUILD)/2_repair.odb \
    $(RL_REPORTS)/5_eco_summary.txt flow/finish.tcl flow/corners.tcl
	$(call run_rl_layout,FLOW_IN=$(RL_BUILD)/2_repair FLOW_OUT=$(RL_BUILD)/final \
	  FLOW_NETLIST_OUT=$(RL_BUILD)/final.v,flow/finish.tcl,3_finish)

$(RL_REPORTS)/6_final_summary.txt: $(RL_BUILD)/final.odb $(RL_BUILD)/final.spef flow/timing.tcl flow/corners.tcl
	$(call run_rl_layout,FLOW_IN=$(RL_BUILD)/final FLOW_SPEF=$(RL_BUILD)/final.spef FLOW_STAGE=6_final \
	  FLOW_CHECKS=$(RL_REPORTS)/6_final_checks.txt,flow/timing.tcl,3_final_timing)

$(RL_BUILD)/final.gds: $(RL_BUILD)/final.def flow/gds.py
	$(PYTHON_GDS) flow/gds.py --def $(RL_BUILD)/final.def --lyt $(LAYER_TECH) --lef $(TECH_LEF) $(CELL_LEFS) \
	  $(DB_MACRO_LEFS) --gds $(CELL_GDS) --top $(TOP) --allow-empty '$(EMPTY_CELLS)' -o $@ 2>&1 \
	  | tee $(RL_LOGS)/4_gds.log; test $${PIPESTATUS[0]} -eq 0

# Picture with the spare cells that the change uses marked
$(RL_BUILD)/layout.png: $(RL_BUILD)/final.def $(RL_BUILD)/mapping.tsv eco/read_limit/picture.tcl eco/read_limit/mark.py
	FLOW_LEFS='$(TECH_LEF) $(CELL_LEFS) $(DB_MACRO_LEFS)' FLOW_DEF=$(RL_BUILD)/final.def FLOW_IMAGE=$@ \
	FLOW_IMAGE_WIDTH=900 QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -no_splash -exit eco/read_limit/picture.tcl 2>&1 | tee $(RL_LOGS)/4_picture.log; \
	test $${PIPESTATUS[0]} -eq 0 && test -s $@
	$(PYTHON_GDS) eco/read_limit/mark.py --image $@ --def $(RL_BUILD)/final.def --mapping $(RL_BUILD)/mapping.tsv

# The outline and slots are the derivative's
$(RL_BUILD)/floorplan.json: $(DB_BUILD)/floorplan.json
	@mkdir -p $(RL_BUILD)
	cp $< $@

# Timing of the changed paths on the derivative and on the final layout, each
# with its own shift constraints
define time_rl_paths
	$(call run_rl_layout,FLOW_IN=$(1) FLOW_SPEF=$(1).spef FLOW_SDC=$(DB_SDC_FUNC) FLOW_MODE=func \
	  FLOW_ENDS=$(RL_BUILD)/ends.txt FLOW_PATHS=$@.func,eco/read_limit/paths.tcl,paths_$(2)_func)
	$(call run_rl_layout,FLOW_IN=$(1) FLOW_SPEF=$(1).spef FLOW_SDC=$(3) FLOW_MODE=shift \
	  FLOW_ENDS=$(RL_BUILD)/ends.txt FLOW_PATHS=$@.shift,eco/read_limit/paths.tcl,paths_$(2)_shift)
	cat $@.func > $@ && tail -n +2 $@.shift >> $@ && rm $@.func $@.shift
endef

$(RL_REPORTS)/paths_before.tsv: $(RL_START).odb $(RL_START).spef $(RL_BUILD)/ends.txt eco/read_limit/paths.tcl
	@mkdir -p $(RL_REPORTS)
	$(call time_rl_paths,$(RL_START),before,$(DB_SDC_SHIFT))

$(RL_REPORTS)/paths_after.tsv: $(RL_BUILD)/final.odb $(RL_BUILD)/final.spef $(RL_BUILD)/ends.txt \
    eco/read_limit/paths.tcl
	$(call time_rl_paths,$(RL_BUILD)/final,after,$(RL_SDC_SHIFT))

rl-paths: db-layout
	+$(MAKE) $(RL_REPORTS)/paths_before.tsv $(RL_REPORTS)/paths_after.tsv

# Masks that the change costs: the layers in which the two GDS files differ
$(RL_REPORTS)/masks.txt: $(RL_BUILD)/final.gds $(DB_BUILD)/final.gds eco/read_limit/masks.py
	@mkdir -p $(RL_REPORTS)
	$(PYTHON_GDS) eco/read_limit/masks.py --start $(DB_BUILD)/final.gds --final $(RL_BUILD)/final.gds \
	  --lyt $(LAYER_TECH) -o $@

rl-masks: db-layout
	+$(MAKE) $(RL_REPORTS)/masks.txt

rl-layout-stages: $(RL_PLAN) $(RL_BUILD)/final.gds $(RL_BUILD)/final.spef $(RL_BUILD)/layout.png \
    $(RL_BUILD)/floorplan.json $(RL_REPORTS)/6_final_summary.txt $(RL_REPORTS)/paths_before.tsv \
    $(RL_REPORTS)/paths_after.tsv $(RL_REPORTS)/masks.txt

rl-layout: db-layout
	+$(MAKE) rl-layout-stages

# Make on the level's build: name, target, variables
# As for revision 1.1, that run takes the final files as they stand.
RL_FINAL := $(addprefix $(RL_BUILD)/,final.odb final.def final.v final.gds final.spef scan_chains.txt \
              floorplan.json)
RL_MADE  := $(RL_BUILD)/layout.sha256

define rl_make
	@for file in $(RL_FINAL); do \
	  test -s $$file || { echo "$(1): FAIL, $$file is missing or empty, and make rl-layout writes it"; exit 1; }; \
	done
	@sha256sum $(RL_FINAL) > $(RL_MADE).new && if cmp -s $(RL_MADE).new $(RL_MADE); then \
	  rm $(RL_MADE).new; \
	else \
	  echo "$(1): the layout in $(RL_BUILD) is new, so its cell models are made again"; \
	  rm -f $(RL_BUILD)/netlist_cells.v && mv $(RL_MADE).new $(RL_MADE); \
	fi
	@echo "$(1): make $(2) on $(RL_BUILD)"
	+$(RL_MAKE) $(2) $(3) $(addprefix -o ,$(RL_FINAL))
endef

# Hand-off views and their committed copies in views/tka_read_limit
RL_VIEW_SETTINGS = VIEWS=views/tka_read_limit VIEW_SOURCES='$(VIEW_SOURCES) eco/result_key deep_buffer eco/read_limit'

rl-handoff: rl-layout $(RL_COPY)
	$(call rl_make,rl-handoff,handoff)

rl-views-built: rl-layout $(RL_COPY)
	$(call rl_make,rl-views-built,views-built,$(RL_VIEW_SETTINGS))

rl-views: rl-layout $(RL_COPY)
	$(call rl_make,rl-views,views,$(RL_VIEW_SETTINGS))

# Own checks on the final netlist and DEF, with the level's tests
# The latency testbench runs with LIMIT 0 at 200 and 500 cycles of fabric
# latency against the derivative's bounds, and with LIMIT 1 and 2 at 200
# cycles against the specification's head time.
RL_OWN_CHECKS = $(call rl_make,rl-own-checks,$(1),LATENCY_FILES=$(RL_SRC)/tests/latency/files.f \
                TESTS_DIR=$(RL_SRC)/tests GROUP_WAIT_LIMIT=0 $(2))

rl-own-checks: $(RL_COPY)
	$(call RL_OWN_CHECKS,scan-sim xcheck slvt-check final-floorplan-check)
	$(call RL_OWN_CHECKS,latency-check,LATENCY_FABRIC=200 HEAD_TIME_LIMIT=27000 LATENCY_DIR=$(RL_BUILD)/latency_200)
	$(call RL_OWN_CHECKS,latency-check,LATENCY_FABRIC=500 HEAD_TIME_LIMIT=45000 LATENCY_DIR=$(RL_BUILD)/latency_500)
	$(call RL_OWN_CHECKS,latency-check,LATENCY_FABRIC=200 HEAD_TIME_LIMIT=45000 LATENCY_LIMIT=1 \
	  GROUP_WAIT_LIMIT= LATENCY_DIR=$(RL_BUILD)/latency_200_limit1)
	$(call RL_OWN_CHECKS,latency-check,LATENCY_FABRIC=200 HEAD_TIME_LIMIT=45000 LATENCY_LIMIT=2 \
	  GROUP_WAIT_LIMIT= LATENCY_DIR=$(RL_BUILD)/latency_200_limit2)
	@echo "rl-own-checks: PASS, scan-sim xcheck slvt-check final-floorplan-check latency-check at 200 and 500 cycles and at LIMIT 1 and 2"

# Unit testbenches of the level's copy, run in the copy, and its latency check
RL_UNITS := $(DB_UNITS)

rl-unit: $(RL_COPY)
	+$(RL_MAKE) unit UNIT_ROOT=$(RL_SRC) UNITS='$(RL_UNITS)'
	+$(RL_MAKE) latency-check LATENCY_FILES=$(RL_SRC)/tests/latency/files.f GROUP_WAIT_LIMIT=0 \
	  LATENCY_FABRIC=200 HEAD_TIME_LIMIT=27000 LATENCY_DIR=$(RL_BUILD)/latency_unit

# Equivalence of the netlist of record with revision 1.2's RTL
# The record keeps the derivative's synthesized cells, so the derivative's
# synthesis stages serve as hints.
RL_EQUIV_HINTS ?= $(DB_BUILD)/stages

rl-equiv-record: db-layout $(RL_COPY)
	+$(MAKE) $(RL_RECORD)
	+$(RL_MAKE) equiv EQUIV_NETLIST=$(RL_RECORD) EQUIV_TARGET=$(RL_RECORD) EQUIV_DIR=$(RL_BUILD)/equiv_record \
	  EQUIV_HINTS=$(RL_EQUIV_HINTS)

# Power and IR drop at TT, beside the sign-off at SS
rl-power-typical: rl-layout
	$(SIGNOFF) run $(RL_CONFIG) -D power_corner=TT --only power,ir --out $(RL_BUILD)/typical

# Sign-off of the sources, and of the netlist of record, for CI
# The netlist of record needs the derivative's final layout, for its spare
# cells, and the level's shift constraints name nets that only it has.
rl-lock-design-bench: $(RL_COPY)
	$(SIGNOFF) run $(RL_CONFIG) --only lock,design,bench,coverage,mutants --out $(RL_BUILD)/design_bench

rl-signoff-early: db-layout $(RL_COPY)
	+$(MAKE) $(RL_RECORD)
	$(SIGNOFF) run $(RL_CONFIG) --early $(RL_RECORD) --out $(RL_BUILD)/early

rl-clean:
	rm -rf $(RL_BUILD)
