# Hand-off views for the parent level

# The timing models are written one mode and corner a session, from the
# mode's constraints without their input drivers, since a model counts the
# driver of its clock port into every arc. They read the final layout's
# extraction, which is the one that sign-off makes.
# The constraints are handed off once for each mode and corner, because their
# port delays hold that corner's clock arrival.
HANDOFF       := $(BUILD)/handoff
HANDOFF_WORK  := $(HANDOFF)/work
HANDOFF_SUMS  := $(HANDOFF_WORK)/inputs
SDC_SHIFT     ?= constraints/tka_shift.sdc
SDC_MODES     := $(basename $(notdir $(SDC_FUNC) $(SDC_SHIFT)))
TYPICAL_LIBS  ?= $(subst _SS_,_TT_,$(SLOW_LIBS))
POWER_INTENT  ?= flow/tka_top.upf
VIEW_SDC_FUNC := $(HANDOFF_WORK)/$(basename $(notdir $(SDC_FUNC)))_views.sdc
VIEW_SDC_SHIFT := $(HANDOFF_WORK)/$(basename $(notdir $(SDC_SHIFT)))_views.sdc
MODEL_VIEWS   := slow fast shift_slow shift_fast typical
HANDOFF_SDC   := $(foreach mode,$(SDC_MODES),$(HANDOFF)/$(mode)_slow.sdc $(HANDOFF)/$(mode)_fast.sdc)
HANDOFF_VIEWS := $(HANDOFF)/$(TOP).gds $(HANDOFF)/$(TOP).lef $(HANDOFF)/$(TOP).v \
                 $(foreach view,$(MODEL_VIEWS),$(HANDOFF)/$(TOP)_$(view).lib) \
                 $(HANDOFF)/$(TOP)_slow.spef $(HANDOFF)/$(TOP)_fast.spef $(HANDOFF_SDC) \
                 $(HANDOFF)/$(TOP).upf $(HANDOFF)/scan_chains.txt

.PHONY: handoff check-handoff-sdc views views-built

# Checksums of the inputs
# Each step depends on a list of its inputs' checksums and settings, which is
# rewritten only when one of them changes. A step therefore reruns for new
# content and not for a new date, and it also sees a layout that the ECO
# level's make takes as it stands (-o).
define note_inputs
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^) && echo '$(strip $(1))'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@ && echo "handoff: new inputs in $@"; fi
endef

FORCE:

$(HANDOFF_SUMS)/%.sum: $(BUILD)/% FORCE
	$(call note_inputs)

LAYOUT_SUMS := $(addprefix $(HANDOFF_SUMS)/,final.odb.sum final.spef.sum)

# Copies of the layout's files
$(HANDOFF)/$(TOP).gds: $(HANDOFF_SUMS)/final.gds.sum
	@mkdir -p $(HANDOFF)
	cp $(BUILD)/final.gds $@

$(HANDOFF)/$(TOP).v: $(HANDOFF_SUMS)/final.v.sum
	@mkdir -p $(HANDOFF)
	cp $(BUILD)/final.v $@

$(HANDOFF)/scan_chains.txt: $(HANDOFF_SUMS)/scan_chains.txt.sum
	@mkdir -p $(HANDOFF)
	cp $(BUILD)/scan_chains.txt $@

# Both SPEF files are the final extraction, which serves every corner
$(HANDOFF)/$(TOP)_slow.spef $(HANDOFF)/$(TOP)_fast.spef: $(HANDOFF_SUMS)/final.spef.sum
	@mkdir -p $(HANDOFF)
	cp $(BUILD)/final.spef $@

# Constraints of one mode and corner in plain SDC: corner, Liberty files, project's file
define run_handoff_sdc
	@mkdir -p $(HANDOFF_WORK)
	FLOW_CORNER=$(1) FLOW_LIBS='$(2)' FLOW_IN=$(BUILD)/final FLOW_SPEF=$(HANDOFF)/$(TOP)_$(1).spef \
	FLOW_SDC=$(3) FLOW_OUT=$@ $(PNR_RUN) flow/handoff_sdc.tcl 2>&1 \
	  | tee $(HANDOFF_WORK)/$(notdir $(basename $@)).log; test $${PIPESTATUS[0]} -eq 0
endef

# Rules of one hand-off constraints file: project's file, corner, Liberty files
define handoff_sdc
$(HANDOFF_SUMS)/$(basename $(notdir $(1)))_$(2).sdc.inputs: $(1) $(LAYOUT_SUMS) flow/handoff_sdc.tcl FORCE
	$$(call note_inputs,$(3))

$(HANDOFF)/$(basename $(notdir $(1)))_$(2).sdc: $(HANDOFF_SUMS)/$(basename $(notdir $(1)))_$(2).sdc.inputs \
    $(HANDOFF)/$(TOP)_$(2).spef
	$$(call run_handoff_sdc,$(2),$(3),$(1))
endef

$(foreach sdc,$(SDC_FUNC) $(SDC_SHIFT),\
  $(eval $(call handoff_sdc,$(sdc),slow,$(SLOW_LIBS) $(MACRO_LIBS)))\
  $(eval $(call handoff_sdc,$(sdc),fast,$(FAST_LIBS) $(MACRO_LIBS))))

# Abstract, with its obstructions fitted to the L and checked
$(HANDOFF_SUMS)/$(TOP).lef.inputs: $(HANDOFF_SUMS)/final.odb.sum $(HANDOFF_SUMS)/final.def.sum \
    $(HANDOFF_SUMS)/floorplan.json.sum flow/abstract.tcl flow/abstract.py flow/check_abstract.py \
    $(FLOW_SETTINGS) FORCE
	$(call note_inputs,$(TECH_LEF))

$(HANDOFF)/$(TOP).lef: $(HANDOFF_SUMS)/$(TOP).lef.inputs
	@mkdir -p $(HANDOFF_WORK)
	FLOW_IN=$(BUILD)/final FLOW_OUT=$(HANDOFF_WORK)/$(TOP)_raw.lef $(PNR_RUN) flow/abstract.tcl 2>&1 \
	  | tee $(HANDOFF_WORK)/abstract.log; test $${PIPESTATUS[0]} -eq 0
	$(PYTHON) flow/abstract.py --lef $(HANDOFF_WORK)/$(TOP)_raw.lef --floorplan $(BUILD)/floorplan.json \
	  --settings $(FLOW_SETTINGS) --tech-lef $(TECH_LEF) -o $@
	$(PYTHON) flow/check_abstract.py --lef $@ --def $(BUILD)/final.def --floorplan $(BUILD)/floorplan.json \
	  --settings $(FLOW_SETTINGS) --tech-lef $(TECH_LEF) --top $(TOP)

# Constraints of each mode for the timing models, without input drivers
define strip_drivers
	@mkdir -p $(HANDOFF_WORK)
	grep -v '^ *set_driving_cell' $< > $@
	test -s $@ && ! grep -q set_driving_cell $@
endef

$(VIEW_SDC_FUNC): $(SDC_FUNC)
	$(call strip_drivers)

$(VIEW_SDC_SHIFT): $(SDC_SHIFT)
	$(call strip_drivers)

# Timing model of one mode and corner: view, constraints, Liberty files
define run_handoff
	@mkdir -p $(HANDOFF_WORK)
	FLOW_VIEW=$(1) FLOW_TOP='$(TOP)' FLOW_LIBS='$(3)' FLOW_IN=$(BUILD)/final FLOW_SDC=$(2) \
	FLOW_SPEF=$(BUILD)/final.spef FLOW_OUT=$@ $(PNR_RUN) flow/handoff.tcl 2>&1 \
	  | tee $(HANDOFF_WORK)/handoff_$(1).log; test $${PIPESTATUS[0]} -eq 0
endef

# Rules of one timing model: view, constraints, Liberty files
define timing_model
$(HANDOFF_SUMS)/$(TOP)_$(1).lib.inputs: $(2) $(LAYOUT_SUMS) flow/handoff.tcl FORCE
	$$(call note_inputs,$(3))

$(HANDOFF)/$(TOP)_$(1).lib: $(HANDOFF_SUMS)/$(TOP)_$(1).lib.inputs
	$$(call run_handoff,$(1),$(2),$(3))
endef

# The SRAMs have typical views only, which serve every corner
$(eval $(call timing_model,slow,$(VIEW_SDC_FUNC),$(SLOW_LIBS) $(MACRO_LIBS)))
$(eval $(call timing_model,fast,$(VIEW_SDC_FUNC),$(FAST_LIBS) $(MACRO_LIBS)))
$(eval $(call timing_model,typical,$(VIEW_SDC_FUNC),$(TYPICAL_LIBS) $(MACRO_LIBS)))
$(eval $(call timing_model,shift_slow,$(VIEW_SDC_SHIFT),$(SLOW_LIBS) $(MACRO_LIBS)))
$(eval $(call timing_model,shift_fast,$(VIEW_SDC_SHIFT),$(FAST_LIBS) $(MACRO_LIBS)))

# Power intent, handed off once the router has read it on the final layout
$(HANDOFF_SUMS)/$(TOP).upf.inputs: $(POWER_INTENT) $(HANDOFF_SUMS)/final.odb.sum flow/check_upf.tcl FORCE
	$(call note_inputs)

$(HANDOFF)/$(TOP).upf: $(HANDOFF_SUMS)/$(TOP).upf.inputs
	@mkdir -p $(HANDOFF_WORK)
	FLOW_IN=$(BUILD)/final FLOW_UPF=$(POWER_INTENT) FLOW_READBACK=$(HANDOFF_WORK)/$(TOP)_read.upf \
	  $(PNR_RUN) flow/check_upf.tcl 2>&1 | tee $(HANDOFF_WORK)/check_upf.log; test $${PIPESTATUS[0]} -eq 0
	@if grep -E '^\[(WARNING|ERROR)' $(HANDOFF_WORK)/check_upf.log; then \
	  echo "handoff: FAIL, the router warned on $(POWER_INTENT)"; exit 1; \
	fi
	cp $(POWER_INTENT) $@

# Every view, each present and of its kind
# Copies of the project's own constraints, which earlier hand-offs held, are
# removed, since they read only where the sign-off command is installed.
handoff: $(HANDOFF_VIEWS)
	@rm -f $(addprefix $(HANDOFF)/,$(notdir $(SDC_FUNC) $(SDC_SHIFT)))
	@failed=0; \
	for view in $(HANDOFF_VIEWS); do \
	  case $$view in \
	    *.lef)  pattern='^MACRO $(TOP)$$' ;; \
	    *.lib)  pattern='cell *\( *"?$(TOP)"? *\)' ;; \
	    *.spef) pattern='^\*D_NET ' ;; \
	    *.v)    pattern='^module $(TOP) ' ;; \
	    *.sdc)  pattern='create_clock' ;; \
	    *.txt)  pattern='^[0-9]+ [0-9]+ flop ' ;; \
	    *.upf)  pattern='^set_domain_supply_net ' ;; \
	    *)      pattern='' ;; \
	  esac; \
	  if [ ! -s $$view ]; then \
	    echo "handoff: FAIL $$view is missing or empty"; failed=1; \
	  elif [ -n "$$pattern" ] && ! grep -Eq "$$pattern" $$view; then \
	    echo "handoff: FAIL $$view holds no '$$pattern'"; failed=1; \
	  elif [ $${view##*.} = lib ] && ! grep -Eq "^library *\( *\"?$$(basename $$view .lib)\"? *\)" $$view; then \
	    echo "handoff: FAIL $$view is not the library $$(basename $$view .lib)"; failed=1; \
	  else \
	    echo "handoff: $$view $$(stat -c %s $$view) bytes"; \
	  fi; \
	done; \
	if [ $$failed -ne 0 ]; then exit 1; fi; \
	echo "handoff: PASS, $(words $(HANDOFF_VIEWS)) views in $(HANDOFF)"

# Hand-off constraints against the project's own, as the parent level reads them
# Each mode and corner is timed twice, in fresh sessions on the hand-off
# netlist, Liberty and parasitics: with the project's file, then with the
# hand-off file. Worst slack and the slack at every port and every end of a
# path must agree within 1 ps, and the hand-off file must read without a
# warning.
HANDOFF_CHECK := $(HANDOFF_WORK)/sdc_check

check-handoff-sdc: $(HANDOFF_SDC) $(HANDOFF)/$(TOP).v $(HANDOFF)/$(TOP)_slow.spef $(HANDOFF)/$(TOP)_fast.spef \
    flow/check_handoff_sdc.tcl
	@rm -rf $(HANDOFF_CHECK) && mkdir -p $(HANDOFF_CHECK)
	@table=$(HANDOFF_CHECK)/table.md; \
	echo "| mode | corner | setup, own (ps) | setup, hand-off (ps) | hold, own (ps) | hold, hand-off (ps) | ports and ends | largest gap (ps) | result |" > $$table; \
	echo "|---|---|---|---|---|---|---|---|---|" >> $$table; \
	failed=0; \
	for mode in $(SDC_MODES); do \
	  for corner in slow fast; do \
	    if [ $$corner = slow ]; then libs='$(SLOW_LIBS) $(MACRO_LIBS)'; else libs='$(FAST_LIBS) $(MACRO_LIBS)'; fi; \
	    stem=$(HANDOFF_CHECK)/$${mode}_$$corner; \
	    echo "check-handoff-sdc: $$mode at $$corner"; \
	    CHECK_LIBS="$$libs" CHECK_NETLIST=$(HANDOFF)/$(TOP).v CHECK_TOP=$(TOP) CHECK_SPEF=$(HANDOFF)/$(TOP)_$$corner.spef \
	    CHECK_LABEL="$$mode | $$corner" CHECK_SDC=constraints/$$mode.sdc CHECK_FIGURES=$${stem}_project.txt \
	      $(PNR_RUN) flow/check_handoff_sdc.tcl > $${stem}_project.log 2>&1; \
	    if [ $$? -ne 0 ]; then grep '^check_handoff_sdc' $${stem}_project.log; failed=1; continue; fi; \
	    CHECK_LIBS="$$libs" CHECK_NETLIST=$(HANDOFF)/$(TOP).v CHECK_TOP=$(TOP) CHECK_SPEF=$(HANDOFF)/$(TOP)_$$corner.spef \
	    CHECK_LABEL="$$mode | $$corner" CHECK_SDC=$(HANDOFF)/$${mode}_$$corner.sdc CHECK_FIGURES=$${stem}_handoff.txt \
	    CHECK_AGAINST=$${stem}_project.txt CHECK_ROW=$${stem}.row \
	      $(PNR_RUN) flow/check_handoff_sdc.tcl > $${stem}_handoff.log 2>&1 || failed=1; \
	    grep '^check_handoff_sdc' $${stem}_handoff.log; \
	    if [ -s $${stem}.row ]; then cat $${stem}.row >> $$table; else failed=1; fi; \
	  done; \
	done; \
	cat $$table; \
	if [ $$failed -ne 0 ]; then echo "check-handoff-sdc: FAIL"; exit 1; fi; \
	echo "check-handoff-sdc: PASS, $(words $(HANDOFF_SDC)) files"

# Committed copies of the abstract and the timing models
# Each copy starts with a line naming the make target and the last commit to
# the layout's sources rather than the head, so that committing the copies
# changes neither that line nor the copy that sign-off rebuilds. Sign-off
# compares the abstract as text, comments included, and the timing models
# figure by figure. The tool's own first line is dropped.
VIEWS         := views
VIEWS_BUILT   := $(BUILD)/views
VIEW_FILES    := $(TOP).lef $(foreach view,$(MODEL_VIEWS),$(TOP)_$(view).lib)
VIEW_SOURCES  ?= Makefile design.json rtl constraints flow tools/tools.mk $(SYNTH_SCRIPT)

views-built: $(addprefix $(HANDOFF)/,$(VIEW_FILES))
	@mkdir -p $(VIEWS_BUILT)
	@commit=$$(git log -1 --format=%H -- $(VIEW_SOURCES)) && [ -n "$$commit" ] || \
	  { echo "views: FAIL, no commit of the layout's sources"; exit 1; }; \
	origin="commit $${commit:0:12} of the layout's sources"; \
	git diff --quiet HEAD -- $(VIEW_SOURCES) || origin="$$origin with uncommitted changes"; \
	line="Generated by make views, from $$origin. Do not edit."; \
	for view in $(VIEW_FILES); do \
	  case $$view in \
	    *.lef) header="# $$line" ;; \
	    *.lib) header="/* $$line */" ;; \
	  esac; \
	  { echo "$$header"; awk 'NR == 1 && /generated-by: / {next} {print}' $(HANDOFF)/$$view; } \
	    > $(VIEWS_BUILT)/$$view.new || exit 1; \
	  if grep -Eq '$(SYNTH)|$(PNR)' $(VIEWS_BUILT)/$$view.new; then \
	    echo "views: FAIL, $(VIEWS_BUILT)/$$view names a tool"; exit 1; \
	  fi; \
	  mv $(VIEWS_BUILT)/$$view.new $(VIEWS_BUILT)/$$view; \
	  echo "views: $(VIEWS_BUILT)/$$view from $$origin"; \
	done

# Copy the views for a commit of their own
# Copies made with uncommitted sources name the last commit with that remark,
# so a rebuild after those sources are committed differs from them.
views: views-built
	@mkdir -p $(VIEWS)
	@for view in $(VIEW_FILES); do \
	  cp $(VIEWS_BUILT)/$$view $(VIEWS)/$$view && echo "views: $(VIEWS)/$$view"; \
	done
	@if ! git diff --quiet HEAD -- $(VIEW_SOURCES); then \
	  echo "views: note, the layout's sources have uncommitted changes, so commit them and run make views again"; \
	fi

# Sign-off compares the committed copies with freshly built ones
signoff: views-built
