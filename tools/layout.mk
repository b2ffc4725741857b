# Layout rules

LAYPNR ?= laypnr
LAYPNR_THREADS := 8
OPENROAD ?= openroad
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LAYOUT_DIR ?= $(BUILD)/layout
LAYOUT_FLOW ?= flow
LAYOUT_NETLIST ?= $(BUILD)/synth/$(TOP).v
LAYOUT_SDC ?= constraints/jet_finder_flow.sdc
LAYOUT_VIEWS ?= views

LAYOUT_CONSTRAINTS := $(wildcard $(dir $(LAYOUT_SDC))*.sdc)
LAYOUT_INPUTS := $(LAYOUT_NETLIST) $(LAYOUT_VIEWS)/sram_1r1w_128x64.lef $(LAYOUT_VIEWS)/sram_1r1w_128x64_ss.lib
# The hooks hold the repairs that use this tool's own options.
LAYOUT_HOOKS ?= tools/layout_hooks.tcl
LAYOUT_COMMON := $(LAYOUT_FLOW)/setup.tcl $(LAYOUT_FLOW)/procs.tcl $(LAYOUT_DIR)/settings/common.tcl $(LAYOUT_CONSTRAINTS) \
  $(LAYOUT_HOOKS)
LAYOUT_ENV := TOP=$(TOP) PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_NETLIST=$(LAYOUT_NETLIST) FLOW_SDC=$(LAYOUT_SDC) \
  SRAM_VIEWS=$(LAYOUT_VIEWS) LAYOUT_DIR=$(LAYOUT_DIR) LAYOUT_HOOKS=$(LAYOUT_HOOKS)

# Run one stage: script, input database, output database
define layout_stage
	@mkdir -p $(LAYOUT_DIR)/logs
	rm -f $(3)
	$(LAYOUT_ENV) $(if $(2),INPUT_DB=$(2)) OUTPUT_DB=$(3) \
	  $(LAYPNR) -exit -no_init -threads $(LAYPNR_THREADS) -log $(LAYOUT_DIR)/logs/$(notdir $(basename $(3))).log $(1)
endef

# Split the settings by section
# A stage reruns only when its own section, or a common one, changes.
LAYOUT_SECTIONS := inputs|setup|floorplan|pins|macros|power grid|scan|slice placement|spare cells|global placement|placement and repair
layout_section_common := inputs|setup
layout_section_floorplan := floorplan|scan|macros
layout_section_pins := pins
layout_section_macros := macros|slice placement
layout_section_pdn := power grid
layout_section_scan := scan
layout_section_slice := slice placement
layout_section_spares := spare cells
layout_section_global_place := global placement
layout_section_place := placement and repair

$(LAYOUT_DIR)/settings/%.tcl: $(LAYOUT_FLOW)/settings.tcl
	@mkdir -p $(@D)
	@awk -v sections='^# ($(LAYOUT_SECTIONS))' -v wanted='^# ($(layout_section_$*))' \
	  '$$0 ~ sections { keep = ($$0 ~ wanted) } keep' $< > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PRECIOUS: $(LAYOUT_DIR)/settings/%.tcl
.DELETE_ON_ERROR:

# Stages
$(LAYOUT_DIR)/1_floorplan.odb: $(LAYOUT_FLOW)/floorplan.tcl $(LAYOUT_COMMON) $(LAYOUT_DIR)/settings/floorplan.tcl $(LAYOUT_INPUTS)
	$(call layout_stage,$<,,$@)

$(LAYOUT_DIR)/2_pins.odb: $(LAYOUT_FLOW)/pins.tcl $(LAYOUT_DIR)/1_floorplan.odb $(LAYOUT_DIR)/settings/pins.tcl
	$(call layout_stage,$<,$(word 2,$^),$@)

$(LAYOUT_DIR)/3_macros.odb: $(LAYOUT_FLOW)/macros.tcl $(LAYOUT_DIR)/2_pins.odb $(LAYOUT_DIR)/settings/macros.tcl
	$(call layout_stage,$<,$(word 2,$^),$@)

$(LAYOUT_DIR)/4_pdn.odb: $(LAYOUT_FLOW)/pdn.tcl $(LAYOUT_DIR)/3_macros.odb $(LAYOUT_DIR)/settings/pdn.tcl
	$(call layout_stage,$<,$(word 2,$^),$@)

$(LAYOUT_DIR)/5_scan_swap.odb: $(LAYOUT_FLOW)/scan_swap.tcl $(LAYOUT_DIR)/4_pdn.odb $(LAYOUT_DIR)/settings/scan.tcl
	$(call layout_stage,$<,$(word 2,$^),$@)

$(LAYOUT_DIR)/6_slice.odb: $(LAYOUT_FLOW)/slice_place.tcl $(LAYOUT_DIR)/5_scan_swap.odb $(LAYOUT_DIR)/settings/slice.tcl
	$(call layout_stage,$<,$(word 2,$^),$@)

# The spare table beside the database is the reference of the spare check.
SPARE_TABLE := $(LAYOUT_DIR)/spare_cells.tsv

$(SPARE_TABLE): $(LAYOUT_DIR)/6_spares.odb

$(LAYOUT_DIR)/6_spares.odb: $(LAYOUT_FLOW)/spare_cells.tcl $(LAYOUT_DIR)/6_slice.odb $(LAYOUT_DIR)/settings/spares.tcl
	$(call layout_stage,$<,$(word 2,$^),$@)

$(LAYOUT_DIR)/7_global_place.odb: $(LAYOUT_FLOW)/global_place.tcl $(LAYOUT_DIR)/6_spares.odb $(LAYOUT_DIR)/settings/global_place.tcl
	$(call layout_stage,$<,$(word 2,$^),$@)

$(LAYOUT_DIR)/8_scan_stitch.odb: $(LAYOUT_FLOW)/scan_stitch.tcl $(LAYOUT_DIR)/7_global_place.odb $(LAYOUT_DIR)/settings/scan.tcl
	$(call layout_stage,$<,$(word 2,$^),$@)

$(LAYOUT_DIR)/9_place.odb: $(LAYOUT_FLOW)/place.tcl $(LAYOUT_DIR)/8_scan_stitch.odb $(LAYOUT_DIR)/settings/place.tcl
	$(call layout_stage,$<,$(word 2,$^),$@)

# Every stage also reads the common settings, scripts and constraints
$(addprefix $(LAYOUT_DIR)/,2_pins.odb 3_macros.odb 4_pdn.odb 5_scan_swap.odb 6_slice.odb 6_spares.odb 7_global_place.odb \
  8_scan_stitch.odb 9_place.odb): $(LAYOUT_COMMON)

# Placed layout as DEF and picture
$(LAYOUT_DIR)/%.def: $(LAYOUT_FLOW)/write_def.tcl $(LAYOUT_DIR)/%.odb
	$(LAYOUT_ENV) INPUT_DB=$(word 2,$^) OUTPUT_DEF=$@ \
	  $(LAYPNR) -exit -no_init -threads $(LAYPNR_THREADS) -log $(LAYOUT_DIR)/logs/$*_def.log $<

$(LAYOUT_DIR)/9_place.png: $(LAYOUT_FLOW)/picture.tcl $(LAYOUT_DIR)/9_place.def
	$(LAYOUT_ENV) INPUT_DEF=$(word 2,$^) OUTPUT_IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -exit -no_init -no_splash -threads $(LAYPNR_THREADS) $<

# Sign-off feed points on the supply straps, for the [power] table of the level
FEED_POINTS := $(LAYOUT_DIR)/reports/feed_points.toml

$(FEED_POINTS): $(LAYOUT_FLOW)/feed_points.tcl $(LAYOUT_DIR)/4_pdn.odb $(LAYOUT_FLOW)/procs.tcl \
  $(LAYOUT_FLOW)/backend_settings.tcl $(LAYOUT_DIR)/settings/common.tcl $(LAYOUT_DIR)/settings/pdn.tcl
	$(LAYOUT_ENV) INPUT_DB=$(word 2,$^) OUTPUT_FEED=$@ \
	  $(LAYPNR) -exit -no_init -threads 1 -log $(LAYOUT_DIR)/logs/feed_points.log $<

# Floorplan and scan targets
check_floorplan: scripts/check_floorplan.tcl $(LAYOUT_DIR)/9_place.def $(LAYOUT_DIR)/5_scan_swap.def $(LAYOUT_FLOW)/settings.tcl
	$(LAYOUT_ENV) PLACED_DEF=$(LAYOUT_DIR)/9_place.def START_DEF=$(LAYOUT_DIR)/5_scan_swap.def \
	  $(OPENROAD) -exit -no_init -no_splash $<

# Stage names
floorplan: $(LAYOUT_DIR)/1_floorplan.odb
pins: $(LAYOUT_DIR)/2_pins.odb
macros: $(LAYOUT_DIR)/3_macros.odb
pdn: $(LAYOUT_DIR)/4_pdn.odb
scan_swap: $(LAYOUT_DIR)/5_scan_swap.odb
slice: $(LAYOUT_DIR)/6_slice.odb
spares: $(LAYOUT_DIR)/6_spares.odb
global_place: $(LAYOUT_DIR)/7_global_place.odb
scan_stitch: $(LAYOUT_DIR)/8_scan_stitch.odb
place: $(LAYOUT_DIR)/9_place.odb
placed_def: $(LAYOUT_DIR)/9_place.def
placed_picture: $(LAYOUT_DIR)/9_place.png
feed_points: $(FEED_POINTS)

.PHONY: floorplan pins macros pdn scan_swap slice spares global_place scan_stitch place placed_def placed_picture feed_points \
  check_floorplan
