# Metal-only ECO trial
# A logic change, given as an RTL patch, is made in the finished layout with
# spare cells alone. The trial does not ship: it is judged under its own
# sign-off configuration, with its own output folder.
METAL_PATCH ?= eco/metal_trial.patch
METAL_DIR ?= $(BUILD)/metal_trial
METAL_RTL_LIST := $(METAL_DIR)/rtl.f
METAL_SYNTH_DIR := $(METAL_DIR)/synth
METAL_SYNTH_NETLIST := $(METAL_SYNTH_DIR)/$(TOP).v
METAL_START_DB := $(FINAL_DIR)/$(TOP).odb
METAL_START_DEF := $(FINAL_DIR)/$(TOP).def
METAL_LAYOUT_DIR := $(METAL_DIR)/layout
METAL_DB := $(METAL_LAYOUT_DIR)/$(TOP).odb
METAL_DEF := $(METAL_LAYOUT_DIR)/$(TOP).def
METAL_GDS := $(METAL_LAYOUT_DIR)/$(TOP).gds

# Patched copy of the RTL
$(METAL_RTL_LIST): $(RTL_FILES) $(METAL_PATCH)
	rm -rf $(METAL_DIR)/patched
	mkdir -p $(METAL_DIR)/patched
	cp -r rtl $(METAL_DIR)/patched/
	@echo "metal eco: applying $(METAL_PATCH)"
	patch -p1 --batch --forward --no-backup-if-mismatch -d $(METAL_DIR)/patched < $(METAL_PATCH)
	printf '%s\n' $(patsubst rtl/%,$(METAL_DIR)/patched/rtl/%,$(RTL_FILES)) > $@

# Synthesis of the patched RTL, as the released RTL's
$(METAL_SYNTH_NETLIST): tools/synth.tcl $(METAL_RTL_LIST) $(CONSTRAINTS) $(SRAM_LIB)
	$(call synthesize,$(METAL_RTL_LIST),$(METAL_SYNTH_DIR))

# Compare the two syntheses register by register
# The registers that only the patched RTL has are cut out first, and the points
# that differ name the cells whose inputs the patch changes. Exit
# code 1 (not equivalent) is the expected end, and eco_points.py fails on any
# other, on an undecided point and on a cut list.
METAL_COMPARE_DIR := $(METAL_DIR)/compare

$(METAL_DIR)/changed_cells.txt: $(SYNTH_NETLIST) $(METAL_SYNTH_NETLIST) tools/eco_points.py scripts/metal_eco.py
	rm -rf $(METAL_COMPARE_DIR)
	mkdir -p $(METAL_COMPARE_DIR)/netlists
	python3 scripts/metal_eco.py cut --old $(SYNTH_NETLIST) --new $(METAL_SYNTH_NETLIST) \
	  $(addprefix --lib ,$(CELL_LIBS) $(SRAM_LIB)) --out-old $(METAL_COMPARE_DIR)/netlists/released.v \
	  --out-new $(METAL_COMPARE_DIR)/netlists/patched.v --out-registers $(METAL_DIR)/new_registers.txt
	{ echo "input_paths: ['netlists/released.v', 'netlists/patched.v']"; \
	  echo "verilog_design1_top: '$(TOP)'"; \
	  echo "verilog_design2_top: '$(TOP)'"; \
	  echo "liberty_files: [$(subst $(eval) ,$(comma) ,$(foreach lib,$(CELL_LIBS) $(SRAM_LIB),'$(abspath $(lib))'))]"; \
	  echo "registers: paired"; \
	  echo "clock: ['clk_core', 'clk_fab']"; \
	  echo "control_rule: off"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: $(EQCHECK_WALL_S)"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; } > $(METAL_COMPARE_DIR)/job.yaml
	cd "$$(realpath $(METAL_COMPARE_DIR))" && { $(EQCHECK) --config job.yaml > run.log 2>&1 && status=0 || status=$$?; echo $$status > exit_code; }
	python3 tools/eco_points.py $(METAL_COMPARE_DIR)/report.json $(METAL_COMPARE_DIR)/exit_code > $@.new
	mv $@.new $@
	@cat $@

# The gates of the change, as one module
# METAL_CONE_ALONE=1 reads the release layout as it stands, without making it,
# so that the cone can be written on a copy of the build.
$(METAL_DIR)/cone.v: scripts/metal_eco.py $(METAL_DIR)/changed_cells.txt $(SYNTH_NETLIST) $(METAL_SYNTH_NETLIST) \
  $(if $(METAL_CONE_ALONE),,$(METAL_START_DEF) $(SPARE_TABLE))
	python3 scripts/metal_eco.py cone --old $(SYNTH_NETLIST) --new $(METAL_SYNTH_NETLIST) --layout $(METAL_START_DEF) \
	  --changed $(METAL_DIR)/changed_cells.txt --spares $(SPARE_TABLE) $(addprefix --lib ,$(CELL_LIBS) $(SRAM_LIB)) \
	  --out-rtl $@ --out-json $(METAL_DIR)/cone.json --out-kinds $(METAL_DIR)/kinds_all.txt \
	  --out-inverting-kinds $(METAL_DIR)/kinds_inverting.txt

# Synthesis of the cone onto the kinds that the spares offer
# One mapping takes every logic kind, the other the inverting kinds and the
# buffer alone, which four NAND2 and four NOR2 a cluster keep close together.
$(METAL_DIR)/cone_%.v: tools/spare_map.tcl $(METAL_DIR)/cone.v
	SYNTH_LIBS="$(CELL_LIBS)" SPARE_KINDS=$(METAL_DIR)/kinds_$*.txt CONE_RTL=$(METAL_DIR)/cone.v \
	  CONE_TOP=metal_patch CONE_OUT=$@ $(GATESYN) tools/spare_map.tcl 2>&1 | tee $(METAL_DIR)/spare_map_$*.log

# Spares for the mapped cells and new registers, and the edits
# The mapping whose spares lie closest to what they connect is kept.
METAL_MAPPINGS := $(METAL_DIR)/cone_all.v $(METAL_DIR)/cone_inverting.v

$(METAL_DIR)/edits.tcl: scripts/metal_eco.py $(METAL_MAPPINGS) $(METAL_START_DEF) $(SPARE_TABLE)
	python3 scripts/metal_eco.py assign --cone-json $(METAL_DIR)/cone.json $(addprefix --mapped ,$(METAL_MAPPINGS)) \
	  --layout $(METAL_START_DEF) --spares $(SPARE_TABLE) $(addprefix --lib ,$(CELL_LIBS) $(SRAM_LIB)) \
	  --edits $@ --report $(METAL_DIR)/spares_used.rpt
	@cat $(METAL_DIR)/spares_used.rpt

# The change in the finished layout: new wires, no new, moved or resized cell
$(METAL_DB): private export OUTPUT_DEF = $(METAL_DEF)
$(METAL_DB): flow/metal_eco.tcl $(METAL_START_DB) $(METAL_DIR)/edits.tcl $(BACKEND_COMMON)
	@mkdir -p $(METAL_LAYOUT_DIR)
	rm -f $@
	$(LAYOUT_ENV) LAYOUT_DIR=$(METAL_LAYOUT_DIR) INPUT_DB=$(METAL_START_DB) OUTPUT_DB=$@ METAL_EDITS=$(METAL_DIR)/edits.tcl \
	  $(LAYPNR) -exit -no_init -threads $(LAYPNR_THREADS) -log $(METAL_LAYOUT_DIR)/metal_eco.log $<

$(METAL_GDS): $(LAYOUT_FLOW)/merge_gds.py $(METAL_DB)
	$(KLAYOUT) -zz -r $< -rd def_file=$(METAL_DEF) -rd gds_out=$@ -rd top=$(TOP) \
	  -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(FINAL_LEFS)" -rd cell_gds="$(FINAL_CELL_GDS)" \
	  -rd allow_empty=sram_1r1w_128x64 2>&1 | tee $(METAL_LAYOUT_DIR)/gds.log

metal-eco-cone: $(METAL_DIR)/cone.v
metal-eco-edits: $(METAL_DIR)/edits.tcl
metal-eco-layout: $(METAL_GDS)

.PHONY: metal-eco-cone metal-eco-edits metal-eco-layout
