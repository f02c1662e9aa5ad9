# Low-leakage level tka_low_leakage

ifeq ($(strip $(LL_BUILD)),)
$(error LL_BUILD is empty)
endif

.PHONY: ll-layout ll-swap ll-baseline ll-power-typical ll-handoff ll-views-built ll-views ll-check-models \
        ll-own-checks ll-signoff-early ll-clean

LL_REPORTS := $(LL_BUILD)/reports
LL_LOGS    := $(LL_BUILD)/logs

# Liberty lists of the level
# The swap, the level's timing and its hand-off read every flavour of the kit.
# The lists of releases 1.0 and 1.1 hold LVT and SLVT only and stay as they are.
LL_SLOW_LIBS := $(subst _LVT_,_RVT_,$(SLOW_LIBS_LVT)) $(SLOW_LIBS_LVT) $(SLOW_LIBS_SLVT)
LL_FAST_LIBS := $(subst _SS_,_FF_,$(LL_SLOW_LIBS))
LL_VIEWS      = FLOW_TOP='$(TOP)' FLOW_LEFS='$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)' \
                FLOW_LIBS='$(LL_SLOW_LIBS) $(MACRO_LIBS)' FLOW_FAST_LIBS='$(LL_FAST_LIBS) $(MACRO_LIBS)' \
                FLOW_SDC='$(SDC_FUNC)' FLOW_RC='$(RC_TCL)' FLOW_REPORTS=$(LL_REPORTS) FLOW_RCX=$(RCX_RULES) \
                FLOW_DONT_USE='$(LAYOUT_DONT_USE)'
LL_START     := $(ECO_BUILD)/final

# Run a layout script on the level and keep its log
define run_ll_layout
	@mkdir -p $(LL_LOGS)
	$(LL_VIEWS) $(1) $(PNR_RUN) $(2) 2>&1 | tee $(LL_LOGS)/$(3).log; test $${PIPESTATUS[0]} -eq 0
endef

# Mean leakage of every cell at SS
$(LL_BUILD)/leakage.tsv: eco/low_leakage/leakage.py
	@mkdir -p $(LL_BUILD)
	$(PYTHON) eco/low_leakage/leakage.py --libs $(LL_SLOW_LIBS) -o $@

# Swap on revision 1.1's routed database, timed on its final extraction
$(LL_BUILD)/1_swap.odb $(LL_BUILD)/1_swap.def $(LL_REPORTS)/swaps.tsv &: $(LL_START).odb $(LL_START).spef \
    $(LL_BUILD)/leakage.tsv eco/low_leakage/swap.tcl eco/low_leakage/settings.tcl $(FLOW_SETTINGS) \
    $(SDC_FUNC) $(SDC_SHIFT)
	$(call run_ll_layout,FLOW_IN=$(LL_START) FLOW_SPEF=$(LL_START).spef FLOW_SDC_FUNC=$(SDC_FUNC) \
	  FLOW_SDC_SHIFT=$(SDC_SHIFT) FLOW_SLOW_LIBS='$(LL_SLOW_LIBS) $(MACRO_LIBS)' \
	  FLOW_FAST_LIBS='$(LL_FAST_LIBS) $(MACRO_LIBS)' FLOW_LEAKAGE=$(LL_BUILD)/leakage.tsv \
	  FLOW_OUT=$(LL_BUILD)/1_swap,eco/low_leakage/swap.tcl,1_swap)

ll-swap: $(LL_BUILD)/1_swap.odb

# Checks and the final views, as for the other levels
$(LL_BUILD)/final.odb $(LL_BUILD)/final.def $(LL_BUILD)/final.v &: $(LL_BUILD)/1_swap.odb flow/finish.tcl \
    flow/corners.tcl
	$(call run_ll_layout,FLOW_IN=$(LL_BUILD)/1_swap FLOW_OUT=$(LL_BUILD)/final \
	  FLOW_NETLIST_OUT=$(LL_BUILD)/final.v,flow/finish.tcl,2_finish)

$(LL_BUILD)/final.spef: $(LL_BUILD)/final.def flow/extract.tcl
	@mkdir -p $(LL_LOGS)
	$(LL_VIEWS) FLOW_DEF=$< FLOW_SPEF=$@ \
	  $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) flow/extract.tcl 2>&1 | tee $(LL_LOGS)/final_extract.log; \
	test $${PIPESTATUS[0]} -eq 0 && test -s $@

$(LL_REPORTS)/6_final_summary.txt: $(LL_BUILD)/final.odb $(LL_BUILD)/final.spef flow/timing.tcl flow/corners.tcl
	$(call run_ll_layout,FLOW_IN=$(LL_BUILD)/final FLOW_SPEF=$(LL_BUILD)/final.spef FLOW_STAGE=6_final \
	  FLOW_CHECKS=$(LL_REPORTS)/6_final_checks.txt,flow/timing.tcl,3_final_timing)

$(LL_BUILD)/final.gds: $(LL_BUILD)/final.def flow/gds.py
	$(PYTHON_GDS) flow/gds.py --def $(LL_BUILD)/final.def --lyt $(LAYER_TECH) --lef $(TECH_LEF) $(CELL_LEFS) \
	  $(MACRO_LEFS) --gds $(CELL_GDS) --top $(TOP) --allow-empty '$(EMPTY_CELLS)' -o $@ 2>&1 \
	  | tee $(LL_LOGS)/4_gds.log; test $${PIPESTATUS[0]} -eq 0

$(LL_BUILD)/layout.png: $(LL_BUILD)/final.def flow/final_picture.tcl
	FLOW_LEFS='$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)' FLOW_DEF=$(LL_BUILD)/final.def FLOW_IMAGE=$@ \
	FLOW_IMAGE_WIDTH=900 QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -exit flow/final_picture.tcl \
	  2>&1 | tee $(LL_LOGS)/4_picture.log; test $${PIPESTATUS[0]} -eq 0 && test -s $@

# Outline, slots and scan order of revision 1.1
$(LL_BUILD)/floorplan.json: $(BUILD)/floorplan.json
	@mkdir -p $(LL_BUILD)
	cp $< $@

$(LL_BUILD)/scan_chains.txt: $(ECO_BUILD)/scan_chains.txt
	@mkdir -p $(LL_BUILD)
	cp $< $@

# Masters against revision 1.1's final DEF
# Only masters may differ, each between twins of one function and drive.
$(LL_REPORTS)/masters.txt: $(LL_BUILD)/final.def $(LL_START).def eco/low_leakage/compare_def.py
	$(PYTHON) eco/low_leakage/compare_def.py --start $(LL_START).def --final $(LL_BUILD)/final.def -o $@

ll-layout: $(LL_BUILD)/final.gds $(LL_BUILD)/final.spef $(LL_BUILD)/layout.png $(LL_BUILD)/floorplan.json \
    $(LL_BUILD)/scan_chains.txt $(LL_REPORTS)/6_final_summary.txt $(LL_REPORTS)/masters.txt

# Power and IR drop of revision 1.1, measured as this level's
# Each run has its own folder, since a run empties it.
ll-baseline: $(ECO_BUILD)/final.def $(ECO_BUILD)/final.gds
	$(SIGNOFF) run $(LL_CONFIG) -D layout=tka_result_key -D power_corner=SS --only power,ir \
	  --out $(LL_BUILD)/baseline/SS
	$(SIGNOFF) run $(LL_CONFIG) -D layout=tka_result_key -D power_corner=TT --only power,ir \
	  --out $(LL_BUILD)/baseline/TT

# Power and IR drop of this level at TT, beside its sign-off at SS
ll-power-typical: ll-layout
	$(SIGNOFF) run $(LL_CONFIG) -D power_corner=TT --only power,ir --out $(LL_BUILD)/typical

# Make on the level's build: name, target, variables
# As for revision 1.1, that run takes the final files as they stand, and the
# level's Liberty lists stand in for the flow's.
LL_FINAL := $(addprefix $(LL_BUILD)/,final.odb final.def final.v final.gds final.spef scan_chains.txt \
              floorplan.json)
LL_MADE  := $(LL_BUILD)/layout.sha256

define ll_make
	@for file in $(LL_FINAL); do \
	  test -s $$file || { echo "$(1): FAIL, $$file is missing or empty, and make ll-layout writes it"; exit 1; }; \
	done
	@sha256sum $(LL_FINAL) > $(LL_MADE).new && if cmp -s $(LL_MADE).new $(LL_MADE); then \
	  rm $(LL_MADE).new; \
	else \
	  echo "$(1): the layout in $(LL_BUILD) is new, so its cell models are made again"; \
	  rm -f $(LL_BUILD)/netlist_cells.v && mv $(LL_MADE).new $(LL_MADE); \
	fi
	@echo "$(1): make $(2) on $(LL_BUILD)"
	+$(MAKE) $(2) BUILD=$(LL_BUILD) SLOW_LIBS='$(LL_SLOW_LIBS)' $(3) $(addprefix -o ,$(LL_FINAL))
endef

# Hand-off views and their committed copies in views/tka_low_leakage
LL_VIEW_SETTINGS = VIEWS=views/tka_low_leakage VIEW_SOURCES='$(VIEW_SOURCES) eco/result_key eco/low_leakage'

LL_HANDOFF_TARGETS ?= handoff

ll-handoff: ll-layout
	$(call ll_make,ll-handoff,$(LL_HANDOFF_TARGETS))

ll-views-built: ll-layout
	$(call ll_make,ll-views-built,views-built,$(LL_VIEW_SETTINGS))

ll-views: ll-layout
	$(call ll_make,ll-views,views,$(LL_VIEW_SETTINGS))

# Port arcs of the level's timing models against revision 1.1's, within 1 ps
LL_MODELS := slow fast typical shift_slow shift_fast

ll-check-models: ll-handoff
	$(PYTHON) eco/low_leakage/compare_models.py --tolerance-ps 1.0 \
	  $(foreach view,$(LL_MODELS),--pair views/tka_result_key/$(TOP)_$(view).lib $(LL_BUILD)/handoff/$(TOP)_$(view).lib)

# Own checks on the final netlist and DEF, with revision 1.1's tests
ll-own-checks: $(ECO_COPY)
	$(call ll_make,ll-own-checks,own-checks,FINAL_NETLIST=$(LL_BUILD)/final.v \
	  SCAN_CHAINS=$(LL_BUILD)/scan_chains.txt FINAL_DEF=$(LL_BUILD)/final.def \
	  FLOORPLAN_JSON=$(BUILD)/floorplan.json LATENCY_FILES=$(ECO_SRC)/tests/latency/files.f \
	  TESTS_DIR=$(ECO_SRC)/tests)

# Constraints of the level on the netlist of record, for CI
ll-signoff-early: $(ECO_RECORD) $(ECO_COPY)
	$(SIGNOFF) run $(LL_CONFIG) --early $(ECO_RECORD) --out $(LL_BUILD)/early

ll-clean:
	rm -rf $(LL_BUILD)
