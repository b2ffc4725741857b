# Back-end rules

# The layout rules are read after this file, so their folders are named here too.
LAYOUT_DIR ?= $(BUILD)/layout
LAYOUT_FLOW ?= flow
LAYOUT_SDC ?= constraints/jet_finder_flow.sdc
LAYOUT_VIEWS ?= views
FINAL_DIR ?= $(BUILD)/final
SPARE_TABLE ?= $(LAYOUT_DIR)/spare_cells.tsv
HANDOFF_DIR ?= $(BUILD)/handoff
PICTURE ?= $(BUILD)/$(TOP)_layout.png
KLAYOUT ?= klayout

# The stage whose layout is handed off. FINAL_STAGE = 13_eco hands off the
# engineering change stage, which applies the edit file to the finished layout.
FINAL_STAGE ?= 12_finish
ECO_EDITS ?= $(LAYOUT_FLOW)/eco_edits.tcl
ECO_SPEF ?=

BACKEND_COMMON := $(LAYOUT_FLOW)/setup.tcl $(LAYOUT_FLOW)/procs.tcl $(LAYOUT_FLOW)/backend_setup.tcl \
  $(LAYOUT_FLOW)/backend_procs.tcl $(LAYOUT_DIR)/settings/common.tcl $(LAYOUT_DIR)/settings/backend_corners.tcl \
  $(LAYOUT_SDC) $(LAYOUT_HOOKS)
CLOCK_REPORT := scripts/clock_report.tcl
CHANNEL_REPORT := scripts/channel_usage.tcl

# Split the back-end settings by section
BACKEND_SECTIONS := corners|clock tree|timing repair|routing|finishing|engineering change|metal-only hold change|power analysis
backend_section_corners := corners
backend_section_cts := clock tree|timing repair
backend_section_route := timing repair|routing
backend_section_finish := finishing
backend_section_eco := timing repair|routing|finishing|engineering change
backend_section_metal_hold := timing repair|routing|metal-only hold change
backend_section_ir := corners|power analysis

$(LAYOUT_DIR)/settings/backend_%.tcl: $(LAYOUT_FLOW)/backend_settings.tcl
	@mkdir -p $(@D)
	@awk -v sections='^# ($(BACKEND_SECTIONS))$$' -v wanted='^# ($(backend_section_$*))$$' \
	  '$$0 ~ sections { keep = ($$0 ~ wanted) } keep' $< > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Stages
$(LAYOUT_DIR)/10_cts.odb: $(LAYOUT_FLOW)/cts.tcl $(LAYOUT_DIR)/9_place.odb $(LAYOUT_DIR)/settings/backend_cts.tcl \
  $(CLOCK_REPORT) $(BACKEND_COMMON)
	$(call layout_stage,$<,$(word 2,$^),$@)

$(LAYOUT_DIR)/11_route.odb: $(LAYOUT_FLOW)/route.tcl $(LAYOUT_DIR)/10_cts.odb $(LAYOUT_DIR)/settings/backend_route.tcl \
  $(LAYOUT_DIR)/settings/place.tcl $(CLOCK_REPORT) $(CHANNEL_REPORT) $(BACKEND_COMMON)
	$(call layout_stage,$<,$(word 2,$^),$@)

$(LAYOUT_DIR)/12_finish.odb: private export OUTPUT_DEF = $(LAYOUT_DIR)/12_finish.def
$(LAYOUT_DIR)/12_finish.odb: $(LAYOUT_FLOW)/finish.tcl $(LAYOUT_DIR)/11_route.odb \
  $(LAYOUT_DIR)/settings/backend_finish.tcl $(LAYOUT_DIR)/settings/backend_route.tcl $(CLOCK_REPORT) $(BACKEND_COMMON)
	$(call layout_stage,$<,$(word 2,$^),$@)

# An engineering change on the finished layout, from an edit file of eco_size,
# eco_buffer and eco_repair calls; ECO_SPEF may give sign-off's parasitics as
# pairs of scene and file.
$(LAYOUT_DIR)/13_eco.odb: private export OUTPUT_DEF = $(LAYOUT_DIR)/13_eco.def
$(LAYOUT_DIR)/13_eco.odb: private export ECO_EDITS := $(ECO_EDITS)
$(LAYOUT_DIR)/13_eco.odb: private export ECO_SPEF := $(ECO_SPEF)
$(LAYOUT_DIR)/13_eco.odb: $(LAYOUT_FLOW)/eco.tcl $(LAYOUT_DIR)/12_finish.odb $(LAYOUT_DIR)/settings/backend_eco.tcl \
  $(CLOCK_REPORT) $(BACKEND_COMMON) $(ECO_EDITS) $(filter %.spef,$(ECO_SPEF))
	@test -n "$(ECO_EDITS)" || { echo "eco: set ECO_EDITS to the edit file"; exit 2; }
	$(call layout_stage,$<,$(word 2,$^),$@)

# Metal-only hold change on the finished layout
# The first step times the finished layout on sign-off's parasitics (ECO_SPEF)
# and writes the spare edits and their table; it fails on an end that no free
# spare can mend. METAL_HOLD_ALONE=1 runs it on the files as they stand. The
# second step makes the edits with new wires alone.
METAL_HOLD_EDITS := $(LAYOUT_DIR)/metal_hold_edits.tcl
METAL_HOLD_TABLE := $(LAYOUT_DIR)/reports/metal_hold_spares.tsv

$(METAL_HOLD_EDITS) $(METAL_HOLD_TABLE) &: $(LAYOUT_FLOW)/metal_hold.tcl $(if $(METAL_HOLD_ALONE),,$(LAYOUT_DIR)/12_finish.odb \
  $(SPARE_TABLE) $(filter %.spef,$(ECO_SPEF)) $(LAYOUT_DIR)/settings/backend_metal_hold.tcl $(BACKEND_COMMON))
	@test -n "$(ECO_SPEF)" || { echo "metal hold: set ECO_SPEF to sign-off's parasitics"; exit 2; }
	@mkdir -p $(LAYOUT_DIR)/reports $(LAYOUT_DIR)/logs
	rm -f $(METAL_HOLD_EDITS) $(METAL_HOLD_TABLE)
	$(LAYOUT_ENV) INPUT_DB=$(LAYOUT_DIR)/12_finish.odb ECO_SPEF="$(ECO_SPEF)" SPARE_TABLE=$(SPARE_TABLE) \
	  METAL_EDITS=$(METAL_HOLD_EDITS) METAL_HOLD_TABLE=$(METAL_HOLD_TABLE) \
	  $(LAYPNR) -exit -no_init -threads $(LAYPNR_THREADS) -log $(LAYOUT_DIR)/logs/metal_hold.log $<

$(LAYOUT_DIR)/13_metal_hold.odb: private export OUTPUT_DEF = $(LAYOUT_DIR)/13_metal_hold.def
$(LAYOUT_DIR)/13_metal_hold.odb: private export METAL_EDITS = $(METAL_HOLD_EDITS)
$(LAYOUT_DIR)/13_metal_hold.odb: private export METAL_STAGE = metal_hold
$(LAYOUT_DIR)/13_metal_hold.odb: $(LAYOUT_FLOW)/metal_eco.tcl $(LAYOUT_DIR)/12_finish.odb $(METAL_HOLD_EDITS) \
  $(LAYOUT_DIR)/settings/backend_metal_hold.tcl $(BACKEND_COMMON)
	$(call layout_stage,$<,$(word 2,$^),$@)

metal-hold-picks: $(METAL_HOLD_EDITS)
metal-hold: $(LAYOUT_DIR)/13_metal_hold.odb

.PHONY: metal-hold-picks metal-hold

# Netlist of the clock-tree layout
# The workload dump of this netlist, made by the checks' rules, gives the IR
# estimate its switching activity.
IR_WORK_DIR ?= $(BUILD)/ir
IR_NETLIST := $(IR_WORK_DIR)/$(TOP)_cts.v
IR_VCD := $(IR_WORK_DIR)/workload.vcd
IR_VCD_SCOPE := jet_finder_tb/dut

$(IR_NETLIST): scripts/database_netlist.tcl $(LAYOUT_DIR)/10_cts.odb
	@mkdir -p $(@D)
	INPUT_DB=$(word 2,$^) OUTPUT_NETLIST=$@ \
	  $(LAYPNR) -exit -no_init -threads $(LAYPNR_THREADS) -log $(IR_WORK_DIR)/netlist.log $<

# Static IR drop of each rail before routing; the stage fails over the budget
ir: $(LAYOUT_FLOW)/ir.tcl $(LAYOUT_DIR)/10_cts.odb $(LAYOUT_DIR)/settings/backend_ir.tcl $(LAYOUT_DIR)/settings/place.tcl \
  $(LAYOUT_DIR)/settings/pdn.tcl $(BACKEND_COMMON) $(IR_VCD)
	$(LAYOUT_ENV) INPUT_DB=$(word 2,$^) IR_VCD=$(IR_VCD) IR_VCD_SCOPE=$(IR_VCD_SCOPE) \
	  $(LAYPNR) -exit -no_init -threads $(LAYPNR_THREADS) -log $(LAYOUT_DIR)/logs/ir.log $<

# Final layout
# The stage's name is kept in a file of its own, so that the final files
# follow a change of FINAL_STAGE either way.
$(FINAL_DIR)/stage: FORCE
	@mkdir -p $(@D)
	@echo $(FINAL_STAGE) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(FINAL_DIR)/$(TOP).odb: $(LAYOUT_DIR)/$(FINAL_STAGE).odb $(FINAL_DIR)/stage
	cp $< $@

$(FINAL_DIR)/$(TOP).def: $(LAYOUT_DIR)/$(FINAL_STAGE).odb $(FINAL_DIR)/stage
	cp $(LAYOUT_DIR)/$(FINAL_STAGE).def $@

$(FINAL_DIR)/$(TOP).v: $(HANDOFF_DIR)/$(TOP).v
	cp $< $@

# Merge the cells' layouts into the routed DEF
# The SRAM has an abstract view alone and stays an empty cell.
FINAL_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(LAYOUT_VIEWS)/sram_1r1w_128x64.lef
FINAL_CELL_GDS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds

$(FINAL_DIR)/$(TOP).gds: $(LAYOUT_FLOW)/merge_gds.py $(FINAL_DIR)/$(TOP).def
	@mkdir -p $(LAYOUT_DIR)/logs
	$(KLAYOUT) -zz -r $< -rd def_file=$(word 2,$^) -rd gds_out=$@ -rd top=$(TOP) \
	  -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(FINAL_LEFS)" -rd cell_gds="$(FINAL_CELL_GDS)" \
	  -rd allow_empty=sram_1r1w_128x64 2>&1 | tee $(LAYOUT_DIR)/logs/gds.log

# Picture of the final layout
$(PICTURE): $(LAYOUT_FLOW)/final_picture.tcl $(FINAL_DIR)/$(TOP).def
	@mkdir -p $(@D)
	$(LAYOUT_ENV) INPUT_DEF=$(word 2,$^) OUTPUT_IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -exit -no_init -no_splash -threads $(LAYPNR_THREADS) $<

# Congestion picture of the global route
CONGESTION_PICTURE ?= $(BUILD)/$(TOP)_congestion.png

$(CONGESTION_PICTURE): scripts/congestion_picture.py $(LAYOUT_DIR)/11_route.odb
	python3 $< $(LAYOUT_DIR)/reports/route_gcells.txt $@

# Hand-off views
ABSTRACT_LEF := $(LAYOUT_DIR)/$(TOP)_abstract.lef

$(HANDOFF_DIR)/$(TOP).v $(ABSTRACT_LEF) &: $(LAYOUT_FLOW)/handoff.tcl \
  $(FINAL_DIR)/$(TOP).odb $(LAYOUT_DIR)/settings/backend_finish.tcl $(BACKEND_COMMON)
	$(LAYOUT_ENV) INPUT_DB=$(word 2,$^) HANDOFF_DIR=$(HANDOFF_DIR) ABSTRACT_LEF=$(ABSTRACT_LEF) \
	  $(LAYPNR) -exit -no_init -threads $(LAYPNR_THREADS) -log $(LAYOUT_DIR)/logs/handoff.log $<

# Open the abstract at the signal pins and between the M8 and M9 straps
$(HANDOFF_DIR)/$(TOP).lef: scripts/abstract_lef.py scripts/check_lef.py $(ABSTRACT_LEF) $(FINAL_DIR)/$(TOP).def
	python3 $< $(ABSTRACT_LEF) $(FINAL_DIR)/$(TOP).def $@

# The hand-off parasitics are the file that the Makefile names in
# HANDOFF_SPEF_SOURCE, sign-off's extraction of the final layout.
$(HANDOFF_DIR)/$(TOP).spef: $(HANDOFF_SPEF_SOURCE)
	@test -n "$(HANDOFF_SPEF_SOURCE)" || { echo "handoff: set HANDOFF_SPEF_SOURCE"; exit 2; }
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/$(TOP).gds: $(FINAL_DIR)/$(TOP).gds
	@mkdir -p $(@D)
	cp $< $@

# Each mode's constraints, those that sign-off reads for it, written against
# the final layout without the port drivers
HANDOFF_MODES := func shift
HANDOFF_CORNERS := ss ff

$(HANDOFF_DIR)/$(TOP)_%.sdc: $(LAYOUT_FLOW)/handoff_sdc.tcl $(FINAL_DIR)/$(TOP).odb constraints/$(SOURCE_NAME)_%.sdc \
  $(LAYOUT_CONSTRAINTS) $(BACKEND_COMMON)
	@mkdir -p $(@D)
	$(LAYOUT_ENV) INPUT_DB=$(word 2,$^) FLOW_SDC=$(word 3,$^) OUTPUT_SDC=$@ \
	  $(LAYPNR) -exit -no_init -threads $(LAYPNR_THREADS) -log $(LAYOUT_DIR)/logs/handoff_sdc_$*.log $<

# Each mode and corner's timing view is written in a session of its own, from
# that mode's hand-off constraints and the final parasitics.
define handoff_view
$(HANDOFF_DIR)/$(TOP)_$(1)_$(2).lib: $(LAYOUT_FLOW)/views.tcl $(FINAL_DIR)/$(TOP).odb $(HANDOFF_DIR)/$(TOP)_$(1).sdc \
  $(HANDOFF_DIR)/$(TOP).spef $(BACKEND_COMMON)
	$$(LAYOUT_ENV) INPUT_DB=$$(word 2,$$^) FLOW_SDC=$$(word 3,$$^) INPUT_SPEF=$$(word 4,$$^) VIEW_MODE=$(1) \
	  VIEW_CORNER=$(2) OUTPUT_LIB=$$@ \
	  $$(LAYPNR) -exit -no_init -threads $$(LAYPNR_THREADS) -log $$(LAYOUT_DIR)/logs/views_$(1)_$(2).log $$<
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_view,$(mode),$(corner)))))

# Pass-bus pin order of the final layout, and the slice reports after the
# slice placement's legalization and on the final layout
$(HANDOFF_DIR)/$(TOP)_pass_pins.csv: scripts/pass_pin_table.py scripts/check_lef.py $(FINAL_DIR)/$(TOP).def
	@mkdir -p $(@D)
	python3 $< $(FINAL_DIR)/$(TOP).def $@

$(HANDOFF_DIR)/$(TOP)_slice_placed.rpt: $(LAYOUT_DIR)/6_slice.odb
	@mkdir -p $(@D)
	cp $(LAYOUT_DIR)/reports/slice.rpt $@

$(HANDOFF_DIR)/$(TOP)_slice_final.rpt: scripts/slice_report.py $(FINAL_DIR)/$(TOP).def $(LAYOUT_DIR)/6_slice.odb
	@mkdir -p $(@D)
	python3 $< $(FINAL_DIR)/$(TOP).def $(LAYOUT_DIR)/reports/slice_registers.rpt --report $@

HANDOFF_VIEWS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(TOP)_$(mode)_$(corner).lib))
HANDOFF_FILES := $(addprefix $(HANDOFF_DIR)/,$(TOP).gds $(TOP).lef $(TOP).v $(TOP).spef \
  $(foreach mode,$(HANDOFF_MODES),$(TOP)_$(mode).sdc) $(HANDOFF_VIEWS) \
  $(TOP)_pass_pins.csv $(TOP)_slice_placed.rpt $(TOP)_slice_final.rpt)

# Setup endpoints by slack band and path class, on the flow's extraction at SS
# The second report times release 1.3's finished layout against the present
# constraints.
SLACK_BANDS := $(LAYOUT_DIR)/reports/slack_bands.rpt
RELEASE_1_3_LAYOUT ?= build/releases/1.3/build/$(TOP)/layout
SLACK_BANDS_1_3 := $(BUILD)/slack_bands_1.3/slack_bands.rpt

$(SLACK_BANDS): scripts/slack_bands.tcl $(LAYOUT_DIR)/$(FINAL_STAGE).odb $(BACKEND_COMMON)
	$(LAYOUT_ENV) INPUT_DB=$(LAYOUT_DIR)/$(FINAL_STAGE).odb BANDS_SPEF=$(LAYOUT_DIR)/$(FINAL_STAGE).spef BANDS_REPORT=$@ \
	  $(LAYPNR) -exit -no_init -threads $(LAYPNR_THREADS) -log $(LAYOUT_DIR)/logs/slack_bands.log $<

$(SLACK_BANDS_1_3): scripts/slack_bands.tcl build/releases/1.3/build/$(TOP)/final/$(TOP).def $(BACKEND_COMMON)
	@mkdir -p $(@D)
	$(LAYOUT_ENV) LAYOUT_DIR=$(@D) INPUT_DB=$(RELEASE_1_3_LAYOUT)/12_finish.odb \
	  BANDS_SPEF=$(RELEASE_1_3_LAYOUT)/12_finish.spef BANDS_REPORT=$@ \
	  $(LAYPNR) -exit -no_init -threads $(LAYPNR_THREADS) -log $(@D)/slack_bands.log $<

slack-bands: $(SLACK_BANDS) $(SLACK_BANDS_1_3)
	@for report in $^; do echo "== $$report"; sed -n '1,11p' $$report; done

.PHONY: slack-bands

# Hold ends under 8 ps by class, in each mode at SS and FF
# The ends come from sign-off's parasitics of the layout and are timed on the
# flow's extraction beside them, with the nearest free spares. hold-ends times
# the final layout, hold-ends-base the finished layout that the last fix starts
# from.
HOLD_OUT := $(BUILD)/hold_ends

define hold_ends_rule
$(1): $(2) $(3)/SS.spef $(3)/FF.spef scripts/hold_ends.tcl scripts/hold_ends.py $$(SPARE_TABLE)
	@mkdir -p $$(HOLD_OUT)/$(4)
	for mode in func shift; do \
	  $$(LAYOUT_ENV) LAYOUT_DIR=$$(HOLD_OUT)/$(4) FLOW_SDC=constraints/$$(SOURCE_NAME)_$$$$mode.sdc INPUT_DB=$(2) \
	    HOLD_MODE=$$$$mode HOLD_SPEF_SS=$(3)/SS.spef HOLD_SPEF_FF=$(3)/FF.spef HOLD_FLOW_SPEF=$$(basename $(2)).spef \
	    HOLD_LIMIT=8 SPARE_TABLE=$$(SPARE_TABLE) HOLD_TABLE=$$(HOLD_OUT)/$(4)/$$$$mode.tsv HOLD_USED=$(6) \
	    $$(LAYPNR) -exit -no_init -threads $$(LAYPNR_THREADS) -log $$(HOLD_OUT)/$(4)/$$$$mode.log scripts/hold_ends.tcl \
	    || exit 1; \
	done
	python3 scripts/hold_ends.py $$(HOLD_OUT)/$(4)/func.tsv $$(HOLD_OUT)/$(4)/shift.tsv \
	  $$(if $(6),--touched $$(HOLD_OUT)/$(4)/func_touched.tsv --touched $$(HOLD_OUT)/$(4)/shift_touched.tsv) \
	  --title "$$(TOP), $(5)" --output $$(HOLD_OUT)/$(4)/hold_ends.rpt
endef
$(eval $(call hold_ends_rule,hold-ends,$(LAYOUT_DIR)/$(FINAL_STAGE).odb,$(HANDOFF_SIGNOFF_DIR)/parasitics,final,the final layout,$$(SPARE_USED)))
$(eval $(call hold_ends_rule,hold-ends-base,$(LAYOUT_DIR)/12_finish.odb,$(ECO_SIGNOFF_DIR),base,the finished layout))

.PHONY: hold-ends hold-ends-base

# Clock trees by level and the hold at the core inputs
# TREE_LAYOUT names a layout folder, this build's by default, or a release's
# under build/releases; its finished stage is timed on its own extraction.
# TREE_VCD, a workload dump of that layout's netlist, adds the power of each
# level at TT.
TREE_LAYOUT ?= $(LAYOUT_DIR)
TREE_STAGE ?= $(FINAL_STAGE)
TREE_OUT ?= $(BUILD)/tree_reports/$(subst /,_,$(TREE_LAYOUT))
TREE_VCD ?=

clock-tree-report:
	@mkdir -p $(TREE_OUT)
	$(LAYOUT_ENV) LAYOUT_DIR=$(TREE_OUT) INPUT_DB=$(TREE_LAYOUT)/$(TREE_STAGE).odb TREE_SPEF=$(TREE_LAYOUT)/$(TREE_STAGE).spef \
	  TREE_VCD=$(TREE_VCD) TREE_VCD_SCOPE=$(IR_VCD_SCOPE) \
	  TREE_REPORT=$(TREE_OUT)/clock_tree$(if $(TREE_VCD),_power).rpt \
	  $(LAYPNR) -exit -no_init -threads 4 -log $(TREE_OUT)/clock_tree$(if $(TREE_VCD),_power).log scripts/clock_tree_report.tcl

port-hold-report:
	@mkdir -p $(TREE_OUT)
	$(LAYOUT_ENV) LAYOUT_DIR=$(TREE_OUT) INPUT_DB=$(TREE_LAYOUT)/$(TREE_STAGE).odb \
	  PORT_HOLD_SPEF=$(TREE_LAYOUT)/$(TREE_STAGE).spef PORT_HOLD_REPORT=$(TREE_OUT)/port_hold.rpt \
	  $(LAYPNR) -exit -no_init -threads 4 -log $(TREE_OUT)/port_hold.log scripts/port_hold_report.tcl

.PHONY: clock-tree-report port-hold-report

# Stage names
cts: $(LAYOUT_DIR)/10_cts.odb
route: $(LAYOUT_DIR)/11_route.odb
finish: $(LAYOUT_DIR)/12_finish.odb
eco: $(LAYOUT_DIR)/13_eco.odb
final: $(FINAL_DIR)/$(TOP).odb $(FINAL_DIR)/$(TOP).def $(FINAL_DIR)/$(TOP).gds $(FINAL_DIR)/$(TOP).v
gds: $(FINAL_DIR)/$(TOP).gds
picture: $(PICTURE) $(CONGESTION_PICTURE)
handoff: $(HANDOFF_FILES)

.PHONY: cts route finish eco ir final gds picture handoff
