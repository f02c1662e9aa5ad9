# Hand-off views for the parent level

# The timing views are written one corner a session, from the functional
# constraints without their input drivers, since a view counts the driver of
# its clock port into every arc. Both come from the same extraction rules.
HANDOFF       := $(BUILD)/handoff
HANDOFF_WORK  := $(HANDOFF)/work
SDC_SHIFT     ?= constraints/tka_shift.sdc
VIEW_SDC      := $(HANDOFF_WORK)/$(basename $(notdir $(SDC_FUNC)))_views.sdc
HANDOFF_SDC   := $(addprefix $(HANDOFF)/,$(notdir $(SDC_FUNC) $(SDC_SHIFT)))
HANDOFF_VIEWS := $(HANDOFF)/$(TOP).gds $(HANDOFF)/$(TOP).lef $(HANDOFF)/$(TOP).v \
                 $(HANDOFF)/$(TOP)_slow.lib $(HANDOFF)/$(TOP)_fast.lib \
                 $(HANDOFF)/$(TOP)_slow.spef $(HANDOFF)/$(TOP)_fast.spef $(HANDOFF_SDC) \
                 $(HANDOFF)/scan_chains.txt

.PHONY: handoff

$(HANDOFF)/$(TOP).gds: $(BUILD)/final.gds
	@mkdir -p $(HANDOFF)
	cp $< $@

$(HANDOFF)/$(TOP).v: $(BUILD)/final.v
	@mkdir -p $(HANDOFF)
	cp $< $@

$(HANDOFF)/scan_chains.txt: $(BUILD)/scan_chains.txt
	@mkdir -p $(HANDOFF)
	cp $< $@

$(HANDOFF_SDC): $(HANDOFF)/%: constraints/%
	@mkdir -p $(HANDOFF)
	cp $< $@

$(VIEW_SDC): $(SDC_FUNC)
	@mkdir -p $(HANDOFF_WORK)
	grep -v '^ *set_driving_cell' $< > $@
	test -s $@ && ! grep -q set_driving_cell $@

# Abstract, with its obstructions fitted to the L and checked
$(HANDOFF)/$(TOP).lef: $(BUILD)/final.odb $(BUILD)/final.def $(BUILD)/floorplan.json flow/abstract.tcl \
    flow/abstract.py flow/check_abstract.py $(FLOW_SETTINGS)
	@mkdir -p $(HANDOFF_WORK)
	FLOW_IN=$(BUILD)/final FLOW_OUT=$(HANDOFF_WORK)/$(TOP)_raw.lef $(PNR_RUN) flow/abstract.tcl 2>&1 \
	  | tee $(HANDOFF_WORK)/abstract.log; test $${PIPESTATUS[0]} -eq 0
	$(PYTHON) flow/abstract.py --lef $(HANDOFF_WORK)/$(TOP)_raw.lef --floorplan $(BUILD)/floorplan.json \
	  --settings $(FLOW_SETTINGS) --tech-lef $(TECH_LEF) -o $@
	$(PYTHON) flow/check_abstract.py --lef $@ --def $(BUILD)/final.def --floorplan $(BUILD)/floorplan.json \
	  --settings $(FLOW_SETTINGS) --tech-lef $(TECH_LEF) --top $(TOP)

# Timing model and parasitics of one corner: name, Liberty files
define run_handoff
	@mkdir -p $(HANDOFF_WORK)
	FLOW_CORNER=$(1) FLOW_TOP='$(TOP)' FLOW_LIBS='$(2)' FLOW_IN=$(BUILD)/final FLOW_SDC=$(VIEW_SDC) \
	FLOW_RCX=$(RCX_RULES) FLOW_OUT=$(HANDOFF) $(PNR_RUN) flow/handoff.tcl 2>&1 \
	  | tee $(HANDOFF_WORK)/handoff_$(1).log; test $${PIPESTATUS[0]} -eq 0
endef

$(HANDOFF)/$(TOP)_slow.lib $(HANDOFF)/$(TOP)_slow.spef &: $(BUILD)/final.odb flow/handoff.tcl $(VIEW_SDC)
	$(call run_handoff,slow,$(SLOW_LIBS) $(MACRO_LIBS))

$(HANDOFF)/$(TOP)_fast.lib $(HANDOFF)/$(TOP)_fast.spef &: $(BUILD)/final.odb flow/handoff.tcl $(VIEW_SDC)
	$(call run_handoff,fast,$(FAST_LIBS) $(MACRO_LIBS))

# Every view, each present and of its kind
handoff: $(HANDOFF_VIEWS)
	@failed=0; \
	for view in $(HANDOFF_VIEWS); do \
	  case $$view in \
	    *.lef)  pattern='^MACRO $(TOP)$$' ;; \
	    *.lib)  pattern='cell *\( *"?$(TOP)"? *\)' ;; \
	    *.spef) pattern='^\*D_NET ' ;; \
	    *.v)    pattern='^module $(TOP) ' ;; \
	    *.sdc)  pattern='create_clock' ;; \
	    *.txt)  pattern='^[0-9]+ [0-9]+ flop ' ;; \
	    *)      pattern='' ;; \
	  esac; \
	  if [ ! -s $$view ]; then \
	    echo "handoff: FAIL $$view is missing or empty"; failed=1; \
	  elif [ -n "$$pattern" ] && ! grep -Eq "$$pattern" $$view; then \
	    echo "handoff: FAIL $$view holds no '$$pattern'"; failed=1; \
	  else \
	    echo "handoff: $$view $$(stat -c %s $$view) bytes"; \
	  fi; \
	done; \
	if [ $$failed -ne 0 ]; then exit 1; fi; \
	echo "handoff: PASS, $(words $(HANDOFF_VIEWS)) views in $(HANDOFF)"
