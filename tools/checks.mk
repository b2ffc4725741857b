# Own checks of scan, reset and layout

POPPY ?= poppy
OPENROAD ?= openroad
CHECKS_DIR := build/checks$(if $(filter-out jet_finder,$(TOP)),/$(TOP))
CHECKS_THREADS := 2
CHECKS_TIME_LIMIT := 1800

# Layouts and netlists
CHECKS_FINAL_DIR ?= $(BUILD)/final
CHECKS_DEF ?= $(CHECKS_FINAL_DIR)/$(TOP).def
CHECKS_NETLIST ?= $(CHECKS_FINAL_DIR)/$(TOP).v
CHECKS_PLACED_DEF ?= $(BUILD)/layout/9_place.def
CHECKS_SYNTH_NETLIST ?= $(SYNTH_NETLIST)
CHECKS_PLACED_NETLIST := $(CHECKS_DIR)/placed/$(TOP).v
CHECKS_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach flavour,L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
  $(SRAM_VIEWS)/sram_1r1w_128x64.lef

# Cell models for the simulator
# The kit models only its RVT cells, so each flavour gets a renamed copy. The
# physical-only cells come from the kit's empty modules.
CELL_MODEL_FILES := $(sort $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v)) \
  $(wildcard $(PLATFORM_DIR)/verilog/stdcell/empty.v)
CHECKS_CELL_MODELS := $(foreach flavour,L SL,$(CHECKS_DIR)/cells/asap7_$(flavour).v)

$(CHECKS_DIR)/cells/asap7_%.v: $(CELL_MODEL_FILES)
	@test "$(words $(CELL_MODEL_FILES))" -eq 6 || { echo "checks: the kit's cell models are not all in $(PLATFORM_DIR)/verilog/stdcell"; exit 1; }
	@mkdir -p $(@D)
	cat $^ | sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' > $@.new
	mv $@.new $@

# Gate-level simulation
# Netlists run in four states from X, with zero-delay cells and the SRAM's model.
GATE_SIMULATOR = $(POPPY) sim -nospecify --threads $(CHECKS_THREADS) --build-threads $(CHECKS_THREADS) --seed 1
CHECKS_SIM_ENV = GATE_SIMULATOR="$(GATE_SIMULATOR)" CELL_MODELS="$(CHECKS_CELL_MODELS)" \
  MACRO_MODELS=rtl/sram_1r1w_128x64.sv SIM_TIME_LIMIT=$(CHECKS_TIME_LIMIT) $(CHECKS_LEVEL_ENV)

# The level's top, defines and bench cases
CHECKS_LEVEL_ENV = SIM_TOP=$(TOP) SIM_DEFINES="$(addprefix -D,$(RTL_DEFINES))" SIM_CASES=$(CASES_DIR)

# Checks of one layout
# The checks read what the flow has written and build nothing of it, so a
# missing layout or netlist fails the check. Run make with -k to see every verdict.
define layout_checks
check-$(1)-layout: $(if $(filter placed,$(1)),check-placed-pin-table)
	@mkdir -p $(CHECKS_DIR)/$(1)
	timeout $(CHECKS_TIME_LIMIT) python3 scripts/check_layout.py $(2) $(addprefix --lef ,$(CHECKS_LEFS)) \
	  --pin-table $(4) | tee $(CHECKS_DIR)/$(1)/layout.log

check-$(1)-scan: $(CHECKS_CELL_MODELS) $(if $(filter placed,$(1)),check-placed-netlist)
	$(CHECKS_SIM_ENV) scripts/scan_shift.sh $(3) $(CHECKS_DIR)/$(1)/scan_shift

check-$(1)-reset: $(CHECKS_CELL_MODELS) $(if $(filter placed,$(1)),check-placed-netlist)
	$(CHECKS_SIM_ENV) scripts/reset_sim.sh $(3) $(CHECKS_DIR)/$(1)/reset

.PHONY: check-$(1)-layout check-$(1)-scan check-$(1)-reset
endef

# The final layout's pass-bus pin order is the table of the hand-off; the
# placed layout's is written here.
CHECKS_PIN_TABLE ?= $(BUILD)/handoff/$(TOP)_pass_pins.csv
CHECKS_PLACED_PIN_TABLE := $(CHECKS_DIR)/placed/pass_pins.csv
$(eval $(call layout_checks,final,$(CHECKS_DEF),$(CHECKS_NETLIST),$(CHECKS_PIN_TABLE)))
$(eval $(call layout_checks,placed,$(CHECKS_PLACED_DEF),$(CHECKS_PLACED_NETLIST),$(CHECKS_PLACED_PIN_TABLE)))

check-placed-pin-table:
	@mkdir -p $(CHECKS_DIR)/placed
	python3 scripts/pass_pin_table.py $(CHECKS_PLACED_DEF) $(CHECKS_PLACED_PIN_TABLE)

# Check the hand-off abstract against the final layout
# The abstract leaves one M4 or M5 track pitch open around each signal pin.
CHECKS_LEF ?= $(BUILD)/handoff/$(TOP).lef
check-lef:
	@mkdir -p $(CHECKS_DIR)/final
	timeout $(CHECKS_TIME_LIMIT) python3 scripts/check_lef.py $(CHECKS_LEF) $(CHECKS_DEF) --macro $(TOP) --pin-margin 0.048 \
	  | tee $(CHECKS_DIR)/final/lef.log

# Write the stitched netlist of the placed layout
check-placed-netlist:
	CHECKS_LEFS="$(CHECKS_LEFS)" INPUT_DEF=$(CHECKS_PLACED_DEF) OUTPUT_NETLIST=$(CHECKS_PLACED_NETLIST) \
	  timeout $(CHECKS_TIME_LIMIT) $(OPENROAD) -exit -no_init -no_splash -threads $(CHECKS_THREADS) \
	  scripts/write_netlist.tcl

# Reset the synthesized netlist
check-synth-reset: $(CHECKS_CELL_MODELS)
	$(CHECKS_SIM_ENV) scripts/reset_sim.sh $(CHECKS_SYNTH_NETLIST) $(CHECKS_DIR)/synth/reset

# Simulate the workload on the clock-tree netlist
# The dump of the design from the first event on is the switching activity
# of the pre-route IR estimate.
$(IR_VCD): scripts/workload_vcd.sh tests/power/workload_vcd.sv $(IR_NETLIST) $(CHECKS_CELL_MODELS) tb/jet_finder_tb.sv \
  $(CASES_DIR)/workload/stimulus.hex $(CASES_DIR)/workload/results.hex
	$(CHECKS_SIM_ENV) $< $(IR_NETLIST) $@

# Static IR drop of the final layout at each feed
# The workload dump of the final netlist gives the activity. A feed over the
# limit is marked in its report and the summary, and does not stop the rule.
IR_FEED_DIR ?= $(BUILD)/ir_feed
IR_FEED_NETLIST := $(FINAL_DIR)/$(TOP).v
IR_FEED_VCD := $(IR_FEED_DIR)/workload.vcd
IR_FEEDS := pads_43.2 pads_64.8 pads_86.4 edge

$(IR_FEED_VCD): scripts/workload_vcd.sh tests/power/workload_vcd.sv $(IR_FEED_NETLIST) $(CHECKS_CELL_MODELS) \
  tb/jet_finder_tb.sv $(CASES_DIR)/workload/stimulus.hex $(CASES_DIR)/workload/results.hex
	$(CHECKS_SIM_ENV) $< $(IR_FEED_NETLIST) $@

$(IR_FEED_DIR)/reports/ir_feed_%.rpt: $(LAYOUT_FLOW)/ir_feed.tcl $(FINAL_DIR)/$(TOP).odb $(IR_FEED_VCD) signoff/$(TOP).toml \
  $(LAYOUT_DIR)/settings/backend_ir.tcl $(BACKEND_COMMON)
	@mkdir -p $(IR_FEED_DIR)/logs
	$(LAYOUT_ENV) LAYOUT_DIR=$(IR_FEED_DIR) INPUT_DB=$(word 2,$^) IR_VCD=$(IR_FEED_VCD) IR_VCD_SCOPE=$(IR_VCD_SCOPE) \
	  IR_FEED=$(word 1,$(subst _, ,$*)) IR_PAD_PITCH=$(word 2,$(subst _, ,$*)) \
	  $(LAYPNR) -exit -no_init -threads $(LAYPNR_THREADS) -log $(IR_FEED_DIR)/logs/ir_feed_$*.log $<

$(IR_FEED_DIR)/summary.txt: $(foreach feed,$(IR_FEEDS),$(IR_FEED_DIR)/reports/ir_feed_$(feed).rpt)
	for report in $^; do cat $$report; echo; done > $@
	@cat $@

ir-feed: $(IR_FEED_DIR)/summary.txt

.PHONY: ir-feed

# Measure the sliced registers on the final layout
# The slots are the ones that the slice placement planned and wrote.
CHECKS_SLOTS ?= $(BUILD)/layout/reports/slice_registers.rpt

check-final-slice:
	@mkdir -p $(CHECKS_DIR)/final
	python3 scripts/slice_report.py $(CHECKS_DEF) $(CHECKS_SLOTS) --report $(CHECKS_DIR)/final/slice.rpt

# Compare the hand-off timing models with flat timing, mode by mode and corner by corner
MODEL_CHECK_DIR := $(CHECKS_DIR)/models
MODEL_CHECKS := $(foreach mode,func shift,$(foreach corner,ss ff,check-model-$(mode)-$(corner)))

define model_check
check-model-$(1)-$(2):
	@mkdir -p $(MODEL_CHECK_DIR)
	MODEL_DESIGN=$(TOP) MODEL_MODE=$(1) MODEL_CORNER=$(2) HANDOFF_DIR=$(BUILD)/handoff MODEL_CHECK_DIR=$(MODEL_CHECK_DIR) \
	  PLATFORM_DIR=$(PLATFORM_DIR) SRAM_VIEWS=$(SRAM_VIEWS) timeout $(CHECKS_TIME_LIMIT) \
	  $$(LAYPNR) -exit -no_init -threads 4 -log $(MODEL_CHECK_DIR)/$(1)_$(2).log scripts/compare_models.tcl
endef
$(foreach mode,func shift,$(foreach corner,ss ff,$(eval $(call model_check,$(mode),$(corner)))))

check-models: $(MODEL_CHECKS)

checks: check-synth-reset check-final-reset check-final-scan check-final-layout check-final-slice check-spares check-lef check-models \
  check-fabric-pulse
	@echo "checks: every check passed on $(CHECKS_DEF) and $(CHECKS_NETLIST)"

checks-placed: check-synth-reset check-placed-reset check-placed-scan check-placed-layout
	@echo "checks: every check passed on $(CHECKS_PLACED_DEF)"

# Fabric reset pulses between two fabric edges in a commit's wait state, on the RTL, which the locked bench
# cannot give
check-fabric-pulse: $(CHECKS_CELL_MODELS)
	RTL_SIMULATOR="$(RTL_SIMULATOR)" CELL_MODELS="$(CHECKS_CELL_MODELS)" SIM_TIME_LIMIT=$(CHECKS_TIME_LIMIT) \
	  $(CHECKS_LEVEL_ENV) bash scripts/pulse_sim.sh rtl $(CHECKS_DIR)/pulse

.PHONY: checks checks-placed check-placed-netlist check-fabric-pulse check-placed-pin-table check-synth-reset check-final-slice check-lef \
  check-models $(MODEL_CHECKS)

# Power of the final layout by unit and class
# The analysis is sign-off's: the typical corner, the extracted layout and the
# workload dump of the final netlist. The total must lie within 2% of the
# figure given as POWER_REFERENCE_MW, sign-off's power_mw of the same layout.
POWER_DIR ?= $(BUILD)/power
POWER_REFERENCE_MW ?=

$(POWER_DIR)/power_by_unit.rpt: scripts/power_by_unit.tcl $(CHECKS_DEF) $(IR_FEED_VCD) constraints/jet_finder_func.sdc \
  $(SRAM_VIEWS)/sram_1r1w_128x64_tt.lib
	@test -n "$(POWER_REFERENCE_MW)" || { echo "power: set POWER_REFERENCE_MW to the sign-off's power_mw"; exit 1; }
	@mkdir -p $(POWER_DIR)
	PLATFORM_DIR=$(PLATFORM_DIR) SRAM_VIEWS=$(SRAM_VIEWS) POWER_LAYOUT=$(CHECKS_DEF) POWER_LEFS="$(CHECKS_LEFS)" \
	  POWER_VCD=$(IR_FEED_VCD) POWER_VCD_SCOPE=$(IR_VCD_SCOPE) POWER_REFERENCE_MW=$(POWER_REFERENCE_MW) \
	  POWER_OUT_DIR=$(POWER_DIR) timeout $(CHECKS_TIME_LIMIT) $(OPENROAD) -exit -no_init -no_splash -threads 4 $< \
	  | tee $(POWER_DIR)/power_by_unit.log

power-by-unit: $(POWER_DIR)/power_by_unit.rpt

# Register load rates of an RTL folder on the workload
# RATES_RTL names the RTL, rtl/ by default; a release's RTL can be measured from
# its folder under build/releases.
RATES_RTL ?= rtl
RATES_DIR ?= $(BUILD)/rates/$(subst /,_,$(RATES_RTL))
RTL_SIMULATOR = $(POPPY) sim --threads $(CHECKS_THREADS) --build-threads $(CHECKS_THREADS) --seed 1

$(RATES_DIR)/workload_rtl.vcd: scripts/rtl_workload_vcd.sh tests/power/workload_vcd.sv $(wildcard $(RATES_RTL)/*.sv) \
  $(CHECKS_CELL_MODELS) tb/jet_finder_tb.sv $(CASES_DIR)/workload/stimulus.hex $(CASES_DIR)/workload/results.hex
	RTL_SIMULATOR="$(RTL_SIMULATOR)" CELL_MODELS="$(CHECKS_CELL_MODELS)" SIM_TIME_LIMIT=$(CHECKS_TIME_LIMIT) $(CHECKS_LEVEL_ENV) \
	  $< $(RATES_RTL) $@

$(RATES_DIR)/load_rates.txt: scripts/load_rates.py $(RATES_DIR)/workload_rtl.vcd
	python3 $< $(RATES_RTL) $(RATES_DIR)/workload_rtl.vcd --out $(RATES_DIR) | tee $(RATES_DIR)/load_rates.log

load-rates: $(RATES_DIR)/load_rates.txt

.PHONY: power-by-unit load-rates

# Compare every output with release 1.3 in four states
# The RTL starts from X, so an output that stays unknown after release 1.3's
# is known shows as a difference.
COMPARE_4STATE_DIR ?= build/compare_releases_4state

compare-releases-4state:
	COMPARE_SIMULATOR="$(GATE_SIMULATOR)" bash scripts/compare_releases.sh --reference $(RELEASE_1_3_COMMIT) \
	  --build $(COMPARE_4STATE_DIR) --jobs $(THREADS)

.PHONY: compare-releases-4state
