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

# Synthesize one file list into one folder
define synthesize
	@mkdir -p $(2)
	@echo "synth: $(TOP) from $(1) at the slow corner with $(THREADS) threads"
	rm -rf $(2)/stages $(2)/hints
	PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_LIBS="$(CELL_LIBS)" SYNTH_SRAM_LIB=$(SRAM_LIB) SYNTH_FILE_LIST=$(1) \
	  SYNTH_TOP=$(TOP) SYNTH_DEFINES="$(RTL_DEFINES)" SYNTH_SDC=$(FLOW_SDC) SYNTH_OUT=$(2) SYNTH_THREADS=$(THREADS) \
	  $(GATESYN) --run-record $(2)/run.json tools/synth.tcl 2>&1 | tee $(2)/synth.log
endef

$(SYNTH_NETLIST): tools/synth.tcl $(RTL_LIST) $(RTL_FILES) $(CONSTRAINTS) $(SRAM_LIB)
	$(call synthesize,$(RTL_LIST),$(SYNTH_DIR))

# Equivalence of the netlist with the RTL. The checker refuses paths through links and inputs in its
# own folder, so it runs in the real folder with its inputs one level below.
EQCHECK_NETLIST ?= $(SYNTH_NETLIST)
EQCHECK_DIR ?= $(BUILD)/eqcheck
EQCHECK_WALL_S ?= 3600
EQCHECK_PHYSICAL_CELLS := TAPCELL_ASAP7_75t_L
EQCHECK_SPARE_PREFIX := spare_
EQCHECK_SPARE_OUTPUTS := Y QN H L

equivalence: $(EQCHECK_DIR)/passed

# Check the final netlist, whose spares used by a metal-only change are logic
EQCHECK_SPARE_USED ?=

equivalence-final: $(FINAL_DIR)/$(TOP).v
	$(MAKE) equivalence EQCHECK_NETLIST=$(FINAL_DIR)/$(TOP).v EQCHECK_DIR=$(BUILD)/eqcheck_final \
	  EQCHECK_SPARE_USED=$(SPARE_USED)

.PHONY: equivalence-final

# Check the placed netlist
# The placed DEF is a prerequisite, so make first brings synthesis and the layout up to date with
# the RTL. The netlist of a layout from an older synthesis holds other registers, and the checker
# then gives no answer after minutes.
equivalence-placed: $(CHECKS_PLACED_DEF)
	$(MAKE) check-placed-netlist
	$(MAKE) equivalence EQCHECK_NETLIST=$(CHECKS_PLACED_NETLIST) EQCHECK_DIR=$(BUILD)/eqcheck_placed

# Prove the netlist
# match_registers.py first refuses, in seconds, a netlist whose registers are not those that this
# synthesis kept. The hints (the stages and the clock gates' enables) come from the same synthesis.
# A pass lets off the following. The checker's pass line names the first four, and the log of
# drop_output.py the last three.
# - Registers are free, under mode replace, because synthesis removes registers that nothing reads.
#   Each power-up of the netlist has to act as some power-up of the RTL.
# - scan_en is held at 0, so only the functional mode is proved. test_mode and scan_in stay free.
# - control_rule is off, which two clocks require. Glitches on clocks and resets, and the crossings
#   between clk_core and clk_fab, go unchecked.
# - The SRAMs are black boxes, compared at their pins.
# - scan_out is taken off both designs. The scan shift simulation (check-placed-scan) tests the chains.
# - The tap cells, which have no pins, are left out of the netlist copy. no_guess then stops the
#   check at any other cell that the libraries lack, which the checker would otherwise drop.
# - The spare cells are left out too, and their registers out of the match. drop_output.py refuses
#   a spare whose output reaches another cell, and check-spares holds them tied and unloaded. The
#   spares that a metal-only change used (EQCHECK_SPARE_USED, its table) stay in as logic.
$(EQCHECK_DIR)/passed: $(EQCHECK_NETLIST) $(SYNTH_NETLIST) tools/drop_output.py tools/match_registers.py
	@echo "eqcheck: $(EQCHECK_NETLIST) against the RTL"
	rm -rf $(EQCHECK_DIR)
	mkdir -p $(EQCHECK_DIR)/reference $(EQCHECK_DIR)/netlist
	python3 tools/match_registers.py $(EQCHECK_NETLIST) --record $(SYNTH_DIR)/$(TOP).registers.tsv \
	  $(addprefix --lib ,$(CELL_LIBS)) --spare-prefix $(EQCHECK_SPARE_PREFIX)
	$(GATESYN) ref --top $(TOP) $(addprefix -D ,$(RTL_DEFINES)) $(addprefix --lib ,$(CELL_LIBS) $(SRAM_LIB)) --blackbox sram_1r1w_128x64 \
	  --remove-port scan_out --threads $(THREADS) --findings $(EQCHECK_DIR)/reference/findings.txt \
	  -o $(EQCHECK_DIR)/reference/$(TOP).v -f $(RTL_LIST)
	python3 tools/drop_output.py --top $(TOP) --port scan_out $(addprefix --physical ,$(EQCHECK_PHYSICAL_CELLS)) \
	  --spare-prefix $(EQCHECK_SPARE_PREFIX) $(addprefix --spare-output ,$(EQCHECK_SPARE_OUTPUTS)) \
	  $(addprefix --spare-used ,$(EQCHECK_SPARE_USED)) \
	  $(EQCHECK_NETLIST) $(EQCHECK_DIR)/netlist/$(TOP).v
	cp -r $(SYNTH_DIR)/hints $(EQCHECK_DIR)/hints
	{ echo "input_paths:"; \
	  echo "  - ['reference/$(TOP).v', 'reference/$(TOP).v.boxes']"; \
	  echo "  - ['netlist/$(TOP).v', 'reference/$(TOP).v.boxes']"; \
	  echo "verilog_design1_top: '$(TOP)'"; \
	  echo "verilog_design2_top: '$(TOP)'"; \
	  echo "liberty_files: [$(subst $(eval) ,$(comma) ,$(foreach lib,$(CELL_LIBS) $(SRAM_LIB),'$(abspath $(lib))'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "no_guess: true"; \
	  echo "clock: ['clk_core', 'clk_fab']"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['hints']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: $(EQCHECK_WALL_S)"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; } > $(EQCHECK_DIR)/job.yaml
	cd "$$(realpath $(EQCHECK_DIR))" && $(EQCHECK) --config job.yaml
	touch $@

# Simulation of the bench
# The clock gate that the RTL instantiates takes its model from the kit's cell models, renamed to the flavour.
BENCH_TEST ?= workload
BENCH_SEED ?= 1
BENCH_LIST := $(BUILD)/bench_sim.f

bench-sim: $(CHECKS_CELL_MODELS) $(RTL_FILES)
	@mkdir -p $(BUILD)
	printf '%s\n' $(CHECKS_CELL_MODELS) $(RTL_FILES) tb/$(SOURCE_NAME)_tb.sv > $(BENCH_LIST)
	$(POPPY) sim $(addprefix -D ,$(RTL_DEFINES)) -f $(BENCH_LIST) --top $(SOURCE_NAME)_tb --seed $(BENCH_SEED) --threads $(THREADS) +test=$(BENCH_TEST) +period_ns=0.833 \
	  | tee $(BUILD)/bench_sim_$(BENCH_TEST).log
	tail -n 1 $(BUILD)/bench_sim_$(BENCH_TEST).log | grep -qx 'BENCH PASS'

.PHONY: bench-sim

# Every bench run, and every run over a range of core periods, built by the simulator's Verilator front
BENCH_RUNS_DIR := $(BUILD)/tb/runs

bench-runs:
	BENCH_VERILATOR="$(POPPY) verilate" BENCH_BUILD=$(BENCH_RUNS_DIR) bash tests/run_bench.sh $(TOP)

period-sweep:
	BENCH_VERILATOR="$(POPPY) verilate" BENCH_BUILD=$(BENCH_RUNS_DIR) SWEEP_JOBS=4 bash tests/period_sweep.sh $(TOP)

.PHONY: bench-runs period-sweep
