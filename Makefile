# jet_finder build

SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

TOP := jet_finder
BUILD := build/$(TOP)
THREADS := 4
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
SRAM_VIEWS := views
comma := ,

# Sources and constraints
RTL_FILES := rtl/$(TOP)_pkg.sv $(filter-out rtl/$(TOP)_pkg.sv,$(sort $(wildcard rtl/*.sv)))
RTL_LIST := $(BUILD)/rtl.f
CONSTRAINTS := $(wildcard constraints/*.sdc)
FLOW_SDC := constraints/$(TOP)_flow.sdc

.PHONY: all synth equivalence equivalence-placed views views-check clean FORCE

# Release 1.1
# The RTL of release 1.0 stays as it was frozen, so that make rebuilds its
# layout. The changes since are patches in eco/, which make applies in order to
# a copy; a file of the copy is written again only when its content changes.
# The copy is synthesized, and an edit file of the changed logic is applied to
# the released layout as the stage 13_eco.
ECO_DIR := $(BUILD)/eco
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_RTL_DIR := $(ECO_DIR)/rtl
ECO_RTL_FILES := $(patsubst rtl/%,$(ECO_RTL_DIR)/%,$(RTL_FILES))
ECO_RTL_LIST := $(ECO_DIR)/rtl.f
ECO_PATCH := $(ECO_DIR)/patch.tcl
RELEASED_DEF := $(BUILD)/layout/12_finish.def

all: final handoff picture

include $(sort $(wildcard tools/*.mk))

# Write the file list when the set of sources changes
$(RTL_LIST): FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(RTL_FILES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "rtl: $(words $(RTL_FILES)) files in $@"; fi

# Patch the RTL
eco-rtl: $(ECO_RTL_FILES) $(ECO_RTL_LIST)

$(ECO_RTL_FILES) &: $(RTL_FILES) $(ECO_PATCHES) FORCE
	@rm -rf $(ECO_DIR)/patched
	@mkdir -p $(ECO_DIR)/patched $(ECO_RTL_DIR)
	@cp -r rtl $(ECO_DIR)/patched/
	@for patch in $(ECO_PATCHES); do \
	  echo "eco: applying $$patch"; \
	  patch -p1 --batch --forward --no-backup-if-mismatch --quiet -d $(ECO_DIR)/patched < $$patch; \
	done
	@for file in $(ECO_DIR)/patched/rtl/*.sv; do \
	  cmp -s $$file $(ECO_RTL_DIR)/$${file##*/} || { cp $$file $(ECO_RTL_DIR)/; echo "eco: $(ECO_RTL_DIR)/$${file##*/} written"; }; \
	done

$(ECO_RTL_LIST): FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(ECO_RTL_FILES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Write the edit file of the changed logic
# The comparison of the two syntheses names the cells whose inputs changed.
eco-patch: $(ECO_PATCH)

$(ECO_PATCH): scripts/eco_patch.py $(SYNTH_NETLIST) $(ECO_SYNTH_NETLIST) $(ECO_DIR)/changed_cells.txt \
  $(BUILD)/layout/12_finish.odb $(SRAM_LIB)
	python3 $< --old $(SYNTH_NETLIST) --new $(ECO_SYNTH_NETLIST) --layout $(RELEASED_DEF) \
	  --changed $(ECO_DIR)/changed_cells.txt $(addprefix --lib ,$(CELL_LIBS) $(SRAM_LIB)) \
	  --edits $@ --report $(ECO_DIR)/patch.rpt

# Draw the cells that the change added, removed or moved
PATCH_PICTURE := $(BUILD)/$(TOP)_patch.png

$(PATCH_PICTURE): scripts/patch_picture.py $(BUILD)/layout/12_finish.odb $(FINAL_DIR)/$(TOP).def
	python3 $< $(RELEASED_DEF) $(FINAL_DIR)/$(TOP).def $@ $(addprefix --lef ,$(CHECKS_LEFS))

picture: $(PATCH_PICTURE)

.PHONY: eco-rtl eco-patch

# SRAM views
views:
	python3 scripts/sram_views.py --out $(SRAM_VIEWS)

views-check: $(BUILD)/views.stamp
	diff -r -q $(SRAM_VIEWS) $(BUILD)/views
	@echo "views: the committed views match their generator"

# Write the views again for sign-off's comparison with the committed ones
$(BUILD)/views.stamp: scripts/sram_views.py
	rm -rf $(BUILD)/views
	python3 scripts/sram_views.py --out $(BUILD)/views
	touch $@

clean:
	rm -rf $(BUILD)

# Continuous integration
# The bench with its coverage (from the RTL freeze on) and mutants, the flow through placement with its checks, the
# placed netlist's equivalence with the RTL, and the early sign-off of the
# placed layout.
CI_DIR := build/ci
CI_JOBS := 8

ci:
	@mkdir -p $(CI_DIR)
	$(MAKE) eco-rtl
	signoff run signoff/$(TOP).toml --only lock,design,bench,coverage,mutants --out $(CI_DIR)/bench -j $(CI_JOBS)
	$(MAKE) place placed_def check_floorplan
	$(MAKE) equivalence-placed
	signoff run signoff/$(TOP).toml --early $(BUILD)/layout/9_place.def --out $(CI_DIR)/early -j $(CI_JOBS)
	@echo "ci: every step passed"

.PHONY: ci

# Whole sign-off
# Rebuilds the layout to GDS and the hand-off views from the sources, runs the
# sign-off command, then the project's own checks, which run even when the
# command finds a miss so that every verdict is seen. A release runs it with
# SIGNOFF_FLAGS=--release.
SIGNOFF_DIR := build/signoff/$(TOP)
SIGNOFF_JOBS := 8
SIGNOFF_FLAGS ?=

signoff: final handoff picture $(BUILD)/views.stamp
	rm -f $(SIGNOFF_DIR).failed
	signoff run signoff/$(TOP).toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR) -j $(SIGNOFF_JOBS) || touch $(SIGNOFF_DIR).failed
	$(MAKE) -k checks || touch $(SIGNOFF_DIR).failed
	test ! -e $(SIGNOFF_DIR).failed

.PHONY: signoff
