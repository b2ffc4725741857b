# Tool commands and their rules

GATESYN ?= gatesyn
EQCHECK ?= eqcheck
POPPY ?= poppy

# Libraries at the slow corner
LIBRARY_DIR := $(PLATFORM_DIR)/lib/NLDM
CELL_LIBS := $(foreach flavour,LVT SLVT,$(foreach group,SIMPLE AO OA INVBUF SEQ,\
  $(firstword $(wildcard $(LIBRARY_DIR)/asap7sc7p5t_$(group)_$(flavour)_SS_nldm_2*.lib*))))
SRAM_LIB := $(SRAM_VIEWS)/sram_1r1w_128x64_ss.lib

# Synthesis
SYNTH_DIR := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v

synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): tools/synth.tcl $(RTL_LIST) $(RTL_FILES) $(CONSTRAINTS) $(SRAM_LIB)
	@mkdir -p $(SYNTH_DIR)
	@echo "synth: $(TOP) at the slow corner with $(THREADS) threads"
	rm -rf $(SYNTH_DIR)/stages
	PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_LIBS="$(CELL_LIBS)" SYNTH_SRAM_LIB=$(SRAM_LIB) SYNTH_FILE_LIST=$(RTL_LIST) \
	  SYNTH_SDC=$(FLOW_SDC) SYNTH_OUT=$(SYNTH_DIR) SYNTH_THREADS=$(THREADS) \
	  $(GATESYN) --run-record $(SYNTH_DIR)/run.json tools/synth.tcl 2>&1 | tee $(SYNTH_DIR)/synth.log

# Equivalence of the netlist with the RTL. The checker refuses paths through links and inputs in its
# own folder, so it runs in the real folder with its inputs one level below.
EQCHECK_DIR := $(BUILD)/eqcheck
EQCHECK_WALL_S ?= 3600

eqcheck: $(EQCHECK_DIR)/passed

$(EQCHECK_DIR)/passed: $(SYNTH_NETLIST) tools/drop_output.py
	@echo "eqcheck: $(SYNTH_NETLIST) against the RTL"
	rm -rf $(EQCHECK_DIR)
	mkdir -p $(EQCHECK_DIR)/reference $(EQCHECK_DIR)/netlist
	$(GATESYN) ref --top $(TOP) $(addprefix --lib ,$(CELL_LIBS) $(SRAM_LIB)) --blackbox sram_1r1w_128x64 \
	  --remove-port scan_out --threads $(THREADS) --findings $(EQCHECK_DIR)/reference/findings.txt \
	  -o $(EQCHECK_DIR)/reference/$(TOP).v -f $(RTL_LIST)
	python3 tools/drop_output.py --top $(TOP) --port scan_out $(SYNTH_NETLIST) $(EQCHECK_DIR)/netlist/$(TOP).v
	cp -r $(SYNTH_DIR)/stages $(EQCHECK_DIR)/stages
	{ echo "input_paths:"; \
	  echo "  - ['reference/$(TOP).v', 'reference/$(TOP).v.boxes']"; \
	  echo "  - ['netlist/$(TOP).v', 'reference/$(TOP).v.boxes']"; \
	  echo "verilog_design1_top: '$(TOP)'"; \
	  echo "verilog_design2_top: '$(TOP)'"; \
	  echo "liberty_files: [$(subst $(eval) ,$(comma) ,$(foreach lib,$(CELL_LIBS) $(SRAM_LIB),'$(abspath $(lib))'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk_core', 'clk_fab']"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['stages']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: $(EQCHECK_WALL_S)"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; } > $(EQCHECK_DIR)/job.yaml
	cd "$$(realpath $(EQCHECK_DIR))" && $(EQCHECK) --config job.yaml
	touch $@

# Simulation
SIM_LIST ?=
SIM_TOP ?= tb
SIM_SEED ?= 1

sim:
	@test -n "$(SIM_LIST)" || { echo "sim: set SIM_LIST to the bench's file list"; exit 2; }
	$(POPPY) sim -f $(SIM_LIST) --top $(SIM_TOP) --seed $(SIM_SEED)
