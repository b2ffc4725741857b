# jet_finder build

SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

# Level: jet_finder at 16 eta bins, or jet_finder_eta20, the derivative at 20
# eta bins, built from the same sources with the defines below
LEVELS := jet_finder jet_finder_eta20
TOP ?= jet_finder
ifeq ($(filter $(TOP),$(LEVELS)),)
$(error TOP must be one of $(LEVELS))
endif
LEVEL_DEFINES_jet_finder :=
LEVEL_DEFINES_jet_finder_eta20 := JET_FINDER_ETA20
RTL_DEFINES := $(LEVEL_DEFINES_$(TOP))
LEVEL_CASES_jet_finder := tests/cases
LEVEL_CASES_jet_finder_eta20 := tests/cases/eta20
CASES_DIR := $(LEVEL_CASES_$(TOP))
SOURCE_NAME := jet_finder
BUILD := build/$(TOP)
THREADS := 4
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
SRAM_VIEWS := views
comma := ,

# Sources and constraints
RTL_FILES := rtl/$(SOURCE_NAME)_pkg.sv $(filter-out rtl/$(SOURCE_NAME)_pkg.sv,$(sort $(wildcard rtl/*.sv)))
RTL_LIST := $(BUILD)/rtl.f
CONSTRAINTS := $(wildcard constraints/*.sdc)
FLOW_SDC := constraints/$(SOURCE_NAME)_flow.sdc

# Stage that each level hands off
# The last fix of each level is an engineering change on its finished layout,
# a hold repair timed on sign-off's own parasitics of that layout. The
# metal-only hold change of release 2.2 (stage 13_metal_hold) stays in the
# flow, outside the build.
FINAL_STAGE := 13_eco
ECO_EDITS := flow/eco_edits.tcl
ECO_SIGNOFF_DIR := build/$(TOP)/eco_signoff
ECO_SPEF := ss $(ECO_SIGNOFF_DIR)/SS.spef ff $(ECO_SIGNOFF_DIR)/FF.spef

# Hand-off parasitics
# The SPEF and the timing views take sign-off's own extraction of the final
# layout. The flow's extraction put the derivative's FF hold arcs up to 8.8 ps
# below those that sign-off's parasitics give, on the AHB inputs.
HANDOFF_SIGNOFF_DIR := build/$(TOP)/handoff_signoff
HANDOFF_SPEF_SOURCE := $(HANDOFF_SIGNOFF_DIR)/parasitics/SS.spef

.PHONY: all synth equivalence equivalence-placed views views-check clean FORCE

all: final handoff picture

include $(sort $(wildcard tools/*.mk))

# Write the file list when the set of sources changes
$(RTL_LIST): FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(RTL_FILES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "rtl: $(words $(RTL_FILES)) files in $@"; fi

# Earlier releases
# Each one is built from its own commit, with that commit's make rules, in a
# folder of its own. Release 2.0's final layout is the start of the frozen check.
# Releases 1.0 to 2.1 are jet_finder's, whatever level this make builds.
RELEASE_1_0_COMMIT := 1fcf7dc
RELEASE_1_1_COMMIT := ab159ec
RELEASE_1_2_COMMIT := d623749
RELEASE_1_3_COMMIT := c96cc25
RELEASE_2_0_COMMIT := c00b6f3
RELEASE_2_1_COMMIT := 2d7e24e
RELEASES_DIR := build/releases
RELEASE_FINAL := build/$(SOURCE_NAME)/final/$(SOURCE_NAME).def
RELEASE_1_1_DEF := $(RELEASES_DIR)/1.1/$(RELEASE_FINAL)
RELEASE_1_2_DEF := $(RELEASES_DIR)/1.2/$(RELEASE_FINAL)
RELEASE_1_3_DEF := $(RELEASES_DIR)/1.3/$(RELEASE_FINAL)
RELEASE_2_0_DEF := $(RELEASES_DIR)/2.0/$(RELEASE_FINAL)
RELEASE_2_1_DEF := $(RELEASES_DIR)/2.1/$(RELEASE_FINAL)

$(RELEASES_DIR)/%/Makefile:
	rm -rf $(@D)
	mkdir -p $(@D)
	git archive $(RELEASE_$(subst .,_,$*)_COMMIT) | tar -x -C $(@D)

# The level and build folder are given again, since make passes this make's
# command-line settings on.
$(RELEASES_DIR)/%/$(RELEASE_FINAL): $(RELEASES_DIR)/%/Makefile
	$(MAKE) -C $(RELEASES_DIR)/$* TOP=$(SOURCE_NAME) BUILD=build/$(SOURCE_NAME) final

.PRECIOUS: $(RELEASES_DIR)/%/Makefile

release-1.0: $(RELEASES_DIR)/1.0/$(RELEASE_FINAL)
release-1.1: $(RELEASE_1_1_DEF)
release-1.2: $(RELEASE_1_2_DEF)
release-1.3: $(RELEASE_1_3_DEF)
release-2.0: $(RELEASE_2_0_DEF)
release-2.1: $(RELEASE_2_1_DEF)

.PHONY: release-1.0 release-1.1 release-1.2 release-1.3 release-2.0 release-2.1

# Compare every output of the RTL with release 1.3's, cycle by cycle, over the bench runs
compare-releases:
	bash scripts/compare_releases.sh --reference $(RELEASE_1_3_COMMIT) --build build/compare_releases --jobs $(THREADS)

.PHONY: compare-releases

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

# Cells, area and flops of the synthesized netlist by unit
synth-units: $(SYNTH_NETLIST)
	python3 scripts/synth_units.py $< --top $(TOP) $(addprefix --lib ,$(CELL_LIBS) $(SRAM_LIB)) \
	  | tee $(SYNTH_DIR)/units.txt

.PHONY: synth-units

# Continuous integration
# For each level: the bench with its coverage and mutants, the flow through
# placement with its checks, the placed netlist's equivalence with the RTL, and
# the early sign-off of the placed layout.
CI_DIR := build/ci/$(TOP)
CI_JOBS := 8

ci:
	$(foreach level,$(LEVELS),$(MAKE) TOP=$(level) ci-level &&) true
	@echo "ci: every step passed at every level"

ci-level:
	@mkdir -p $(CI_DIR)
	signoff run signoff/$(TOP).toml --only lock,design,bench,coverage,mutants --out $(CI_DIR)/bench -j $(CI_JOBS)
	$(MAKE) place placed_def check_floorplan
	$(MAKE) equivalence-placed
	$(MAKE) check-fabric-pulse
	signoff run signoff/$(TOP).toml --early $(BUILD)/layout/9_place.def --out $(CI_DIR)/early -j $(CI_JOBS)
	@echo "ci: every step passed for $(TOP)"

.PHONY: ci ci-level

# Whole sign-off
# Rebuilds each level's layout to GDS and the hand-off views from the sources,
# runs the sign-off command, then the project's own checks, which run even when
# the command finds a miss so that every verdict is seen. A release runs it
# with SIGNOFF_FLAGS=--release. The levels run one after the other, each in its
# own output folder.
SIGNOFF_DIR := build/signoff/$(TOP)
SIGNOFF_JOBS := 8
SIGNOFF_FLAGS ?=

# jet_finder's frozen check starts from release 2.1's final layout, built
# from its own commit, whose ports, pins and outline every later release keeps.
LEVEL_SIGNOFF_INPUTS_jet_finder := $(RELEASE_2_1_DEF) $(RELEASE_1_3_DEF)
LEVEL_SIGNOFF_INPUTS_jet_finder_eta20 :=

signoff:
	@mkdir -p build/signoff
	rm -f build/signoff/levels.failed
	$(foreach level,$(LEVELS),$(MAKE) TOP=$(level) signoff-level || touch build/signoff/levels.failed;)
	test ! -e build/signoff/levels.failed
	@echo "signoff: every level passed"

signoff-level: final handoff picture $(BUILD)/views.stamp $(LEVEL_SIGNOFF_INPUTS_$(TOP))
	rm -f $(SIGNOFF_DIR).failed
	signoff run signoff/$(TOP).toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR) -j $(SIGNOFF_JOBS) || touch $(SIGNOFF_DIR).failed
	$(MAKE) -k checks || touch $(SIGNOFF_DIR).failed
	test ! -e $(SIGNOFF_DIR).failed

# Hold a build to a release: jet_finder's synthesized netlist and finished
# layout to release 2.1's, the base layers of release 2.2, and the
# derivative's netlist and final layout to release 3.0's. They hold at the
# commits of releases 2.2 and 3.0 (a1bd80c), outside the build; make
# release-2.1 builds release 2.1 from its commit.
RELEASE_2_1_NETLIST_MD5 := 795403a4fb0207fe3f72881296ce3b76
RELEASE_2_1_DEF_MD5 := f70754f6f3e9065bfdee523d6d858cfa
RELEASE_3_0_NETLIST_MD5 := 83eb3ad545dbca5de76b6b2d4f0aefc5
RELEASE_3_0_DEF_MD5 := 0e02a66599bbe37f45881cd77ca1e453

# Check one file against its release's md5: release, level, file, md5, what it is
define check_release_file
	@test "$(TOP)" = "$(2)" || { echo "release_$(1): FAIL: only $(2) has release $(1)"; exit 2; }
	@test -e $(3) || { echo "release_$(1): FAIL: $(3) is missing"; exit 1; }
	@echo "$(4)  $(3)" | md5sum --check --quiet \
	  || { echo "release_$(1): FAIL: $(3) is not release $(1)'s $(5)"; exit 1; }
endef

check-release-2.1: $(SYNTH_NETLIST) $(LAYOUT_DIR)/12_finish.odb
	$(call check_release_file,2.1,$(SOURCE_NAME),$(SYNTH_NETLIST),$(RELEASE_2_1_NETLIST_MD5),netlist)
	$(call check_release_file,2.1,$(SOURCE_NAME),$(LAYOUT_DIR)/12_finish.def,$(RELEASE_2_1_DEF_MD5),final layout)
	@echo "release_2.1: PASS, the netlist and the finished layout, the base of the metal-only change, are release 2.1's"

check-release-3.0: $(SYNTH_NETLIST) $(FINAL_DIR)/$(TOP).def
	$(call check_release_file,3.0,$(SOURCE_NAME)_eta20,$(SYNTH_NETLIST),$(RELEASE_3_0_NETLIST_MD5),netlist)
	$(call check_release_file,3.0,$(SOURCE_NAME)_eta20,$(FINAL_DIR)/$(TOP).def,$(RELEASE_3_0_DEF_MD5),final layout)
	@echo "release_3.0: PASS, the netlist and the final layout are release 3.0's"

.PHONY: signoff signoff-level check-release-2.1 check-release-3.0

# Sign-off's parasitics of the finished layout, for the last fix's stage.
# Sign-off reads the layout folder that the variable layout names; the run of
# the parasitics check alone ends PARTIAL, so the files are tested too. They
# are copied out of the run's folder, which sign-off leaves out of the project
# copies that its faults run in.
$(ECO_SIGNOFF_DIR)/SS.spef $(ECO_SIGNOFF_DIR)/FF.spef &: $(LAYOUT_DIR)/12_finish.odb signoff/$(TOP).toml
	rm -rf $(ECO_SIGNOFF_DIR)
	mkdir -p $(ECO_SIGNOFF_DIR)/finished
	cp $(LAYOUT_DIR)/12_finish.def $(ECO_SIGNOFF_DIR)/finished/$(TOP).def
	signoff run signoff/$(TOP).toml -D layout=$(ECO_SIGNOFF_DIR)/finished --only parasitics \
	  --out $(ECO_SIGNOFF_DIR)/run -j $(SIGNOFF_JOBS)
	test -s $(ECO_SIGNOFF_DIR)/run/parasitics/SS.spef
	test -s $(ECO_SIGNOFF_DIR)/run/parasitics/FF.spef
	cp $(ECO_SIGNOFF_DIR)/run/parasitics/SS.spef $(ECO_SIGNOFF_DIR)/run/parasitics/FF.spef $(ECO_SIGNOFF_DIR)/

# Sign-off's parasitics of the final layout, for the hand-off and the hold table
$(HANDOFF_SPEF_SOURCE) $(HANDOFF_SIGNOFF_DIR)/parasitics/FF.spef &: $(FINAL_DIR)/$(TOP).def signoff/$(TOP).toml
	signoff run signoff/$(TOP).toml --only parasitics --out $(HANDOFF_SIGNOFF_DIR) -j $(SIGNOFF_JOBS)
	test -s $(HANDOFF_SPEF_SOURCE)
	test -s $(HANDOFF_SIGNOFF_DIR)/parasitics/FF.spef

# Spare cells of the final layout
# The check holds every spare to the table that the spare stage wrote: same
# master, place and orientation, fixed, inputs tied and outputs open.
SPARE_REPORT ?= $(CHECKS_DIR)/final/spare_cells.rpt
SPARE_PICTURE ?= $(BUILD)/$(TOP)_spare_cells.png

# jet_finder's metal-only hold change uses some spares: the check holds those
# to the change's table and every other one to the unused state.
SPARE_USED := $(if $(filter 13_metal_hold,$(FINAL_STAGE)),$(METAL_HOLD_TABLE))
SPARE_USED_REPORT ?= $(CHECKS_DIR)/final/spares_used.rpt

check-spares:
	python3 scripts/spare_cells.py check --unused $(SPARE_TABLE) $(CHECKS_DEF) $(addprefix --lef ,$(CHECKS_LEFS)) \
	  $(addprefix --used ,$(SPARE_USED))

$(SPARE_REPORT): scripts/spare_cells.py $(SPARE_TABLE) $(CHECKS_DEF)
	@mkdir -p $(@D)
	python3 $< table $(SPARE_TABLE) $(CHECKS_DEF) $@ $(addprefix --lef ,$(CHECKS_LEFS))

$(SPARE_PICTURE): scripts/spare_cells.py $(SPARE_TABLE) $(CHECKS_DEF) $(SPARE_USED)
	python3 $< picture $(SPARE_TABLE) $(CHECKS_DEF) $@ $(addprefix --lef ,$(CHECKS_LEFS)) $(addprefix --used ,$(SPARE_USED))

# Each used spare with its kind, the end it serves and the wire it added, and
# the nets and layers that the change touched against the finished layout
$(SPARE_USED_REPORT): scripts/spare_cells.py $(SPARE_USED) $(CHECKS_DEF) $(LAYOUT_DIR)/12_finish.odb
	@mkdir -p $(@D)
	python3 $< used $(SPARE_USED) $(LAYOUT_DIR)/12_finish.def $(CHECKS_DEF) $@

spare-cells: $(SPARE_REPORT) $(SPARE_PICTURE) $(if $(SPARE_USED),$(SPARE_USED_REPORT))
	@sed -n '/^clusters/,$$p' $(SPARE_REPORT)
	$(if $(SPARE_USED),@sed -n '/^ends served/$(comma)$$p' $(SPARE_USED_REPORT))

picture: $(SPARE_PICTURE)

.PHONY: check-spares spare-cells

# Metal-only ECO trial
# The checks that judge a layout change run under the trial's own
# configuration. The bench, coverage, mutants and the comparison with the RTL
# test the released function, not the trial's, and stay out, as do power and
# drop, which the spares do not move.
METAL_SIGNOFF_DIR := build/signoff/$(TOP)_metal_trial
METAL_SIGNOFF_LOGIC := frozen,equiv,structure,crossings
METAL_SIGNOFF_TIMING := corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions
METAL_SIGNOFF_LAYOUT := placement,macros,grid,routing,antenna,drc,lvs

metal-eco-trial: metal-eco-layout
	signoff run signoff/$(TOP)_metal_trial.toml --only $(METAL_SIGNOFF_LOGIC),$(METAL_SIGNOFF_TIMING),$(METAL_SIGNOFF_LAYOUT) --out $(METAL_SIGNOFF_DIR) -j $(SIGNOFF_JOBS)

.PHONY: metal-eco-trial

# Clock gates of the final layout
# The report lists each gate with its unit, its registers and their distance,
# and the picture marks where the gates stand.
CLOCK_GATE_REPORT ?= $(CHECKS_DIR)/final/clock_gates.rpt
CLOCK_GATE_PICTURE ?= $(BUILD)/$(TOP)_clock_gates.png

$(CLOCK_GATE_REPORT): scripts/clock_gate_report.tcl $(CHECKS_DEF)
	@mkdir -p $(@D)
	CHECKS_LEFS="$(CHECKS_LEFS)" INPUT_DEF=$(CHECKS_DEF) GATE_REPORT=$@ \
	  timeout $(CHECKS_TIME_LIMIT) $(OPENROAD) -exit -no_init -no_splash -threads $(CHECKS_THREADS) $< \
	  | tee $(@D)/clock_gates.log

$(CLOCK_GATE_PICTURE): scripts/clock_gate_picture.py $(CLOCK_GATE_REPORT) $(CHECKS_DEF)
	python3 $< $(CLOCK_GATE_REPORT) $(CHECKS_DEF) $@ $(addprefix --lef ,$(CHECKS_LEFS))

clock-gates: $(CLOCK_GATE_PICTURE)
	@sed -n '/^Units/,$$p' $(CLOCK_GATE_REPORT)

picture: $(CLOCK_GATE_PICTURE)

.PHONY: clock-gates
