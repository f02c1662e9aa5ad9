# ECO level tka_result_key

ifeq ($(strip $(ECO_BUILD)),)
$(error ECO_BUILD is empty)
endif

.PHONY: eco-copy eco-synth eco-layout eco-handoff eco-views-built eco-views eco-own-checks eco-check-cones \
        eco-lock-design-bench eco-signoff-early eco-clean FORCE

ECO_SRC          := $(ECO_BUILD)/src
ECO_STAGE        := $(ECO_BUILD)/src.new
ECO_COPY         := $(ECO_BUILD)/copy.stamp
ECO_PATCH        := eco/result_key/result_key.patch
ECO_COPIED       := rtl sim model tb tests
ECO_COPY_SOURCES := design.json $(shell find $(ECO_COPIED) -type f ! -path '*/__pycache__/*' ! -name '*.pyc') \
                    $(shell python3 eco/result_key/copy_design.py --named design.json)

# Patched copy of the sources
# The sign-off command reads design.json's paths from the project root, so the
# copy's design.json and latency file list name every file by its path in the
# copy. Files whose text did not change keep their times.
$(ECO_PATCH):
	@echo "eco: FAIL, $@ is missing"; exit 1

$(ECO_COPY): $(ECO_PATCH) $(ECO_COPY_SOURCES) eco/result_key/copy_design.py
	@echo "eco: copy of the sources in $(ECO_SRC), with $(ECO_PATCH)"
	@rm -rf $(ECO_STAGE) && mkdir -p $(ECO_STAGE)
	cp -r $(ECO_COPIED) design.json $(ECO_STAGE)/
	patch -p1 --no-backup-if-mismatch -s -d $(ECO_STAGE) < $(ECO_PATCH) || \
	  { echo "eco: FAIL, $(ECO_PATCH) does not apply to the sources"; exit 1; }
	python3 eco/result_key/copy_design.py --stage $(ECO_STAGE) --prefix $(ECO_SRC)/ --out $(ECO_SRC)
	@rm -rf $(ECO_STAGE)
	@touch $@

eco-copy: $(ECO_COPY)

# Synthesis of the copy, with the rule and settings of release 1.0
# Make is always started on the level's build, and synthesizes again only
# when the copy's RTL, the constraints or the script changed.
$(ECO_BUILD)/synth.v: $(ECO_COPY) FORCE
	@echo "eco: $@ from the RTL in $(ECO_SRC)"
	$(MAKE) $@ BUILD=$(ECO_BUILD) DESIGN_JSON=$(ECO_SRC)/design.json

eco-synth: $(ECO_BUILD)/synth.v

FORCE:

# Layout of the ECO, from release 1.0's final layout and the copy's netlist
-include eco/result_key/layout.mk

ifeq ($(wildcard eco/result_key/layout.mk),)
eco-layout:
	@echo "eco-layout: FAIL, eco/result_key/layout.mk is missing"; exit 1
endif

# Make on the level's build: name, target, variables
# That run takes the final files as they stand (-o), so it never starts the
# layout stages on them, and it never sees their dates either. The hand-off
# follows their contents by itself. The cell models made from an older layout
# are removed first, when a checksum of the final files has changed.
ECO_FINAL := $(addprefix $(ECO_BUILD)/,final.odb final.def final.v final.gds final.spef scan_chains.txt \
               floorplan.json)
ECO_MADE  := $(ECO_BUILD)/layout.sha256

define eco_make
	@for file in $(ECO_FINAL); do \
	  test -s $$file || { echo "$(1): FAIL, $$file is missing or empty, and make eco-layout writes it"; exit 1; }; \
	done
	@sha256sum $(ECO_FINAL) > $(ECO_MADE).new && if cmp -s $(ECO_MADE).new $(ECO_MADE); then \
	  rm $(ECO_MADE).new; \
	else \
	  echo "$(1): the layout in $(ECO_BUILD) is new, so its cell models are made again"; \
	  rm -f $(ECO_BUILD)/netlist_cells.v && mv $(ECO_MADE).new $(ECO_MADE); \
	fi
	@echo "$(1): make $(2) on $(ECO_BUILD)"
	+$(MAKE) $(2) BUILD=$(ECO_BUILD) $(3) $(addprefix -o ,$(ECO_FINAL))
endef

# Hand-off views and their committed copies in views/tka_result_key
ECO_VIEW_SETTINGS = VIEWS=views/tka_result_key VIEW_SOURCES='$(VIEW_SOURCES) eco/result_key'

# The hand-off's constraint check runs with ECO_HANDOFF_TARGETS='handoff check-handoff-sdc'.
ECO_HANDOFF_TARGETS ?= handoff

eco-handoff: eco-layout
	$(call eco_make,eco-handoff,$(ECO_HANDOFF_TARGETS))

eco-views-built: eco-layout
	$(call eco_make,eco-views-built,views-built,$(ECO_VIEW_SETTINGS))

eco-views: eco-layout
	$(call eco_make,eco-views,views,$(ECO_VIEW_SETTINGS))

# Own checks on the final netlist and DEF, against release 1.0's floorplan
eco-own-checks: $(ECO_COPY)
	$(call eco_make,eco-own-checks,own-checks,FINAL_NETLIST=$(ECO_BUILD)/final.v \
	  SCAN_CHAINS=$(ECO_BUILD)/scan_chains.txt FINAL_DEF=$(ECO_BUILD)/final.def \
	  FLOORPLAN_JSON=$(BUILD)/floorplan.json LATENCY_FILES=$(ECO_SRC)/tests/latency/files.f \
	  TESTS_DIR=$(ECO_SRC)/tests)

# Score array as release 1.0 built it
# The change leaves every register of the score array with release 1.0's
# routed cone, cell for cell, and this shows it.
eco-check-cones: $(BUILD)/final.v $(ECO_BUILD)/final.v eco/result_key/check_cones.py
	@echo "eco-check-cones: cones of u_score.* in $(ECO_BUILD)/final.v against $(BUILD)/final.v"
	@$(PYTHON) eco/result_key/check_cones.py --start $(BUILD)/final.v --final $(ECO_BUILD)/final.v \
	  --registers 'u_score.*' --lef $(CELL_LEFS) $(MACRO_LEFS)

# Sign-off of the sources and of the netlist of record, for CI
eco-lock-design-bench: $(ECO_COPY)
	$(SIGNOFF) run $(ECO_CONFIG) --only lock,design,bench,coverage,mutants

eco-signoff-early: $(ECO_RECORD)
	$(SIGNOFF) run $(ECO_CONFIG) --early $(ECO_RECORD)

eco-clean:
	rm -rf $(ECO_BUILD)
