# ----------------------------------------------------------------
# unit.mk
# Unit testbenches and their planted faults
# ----------------------------------------------------------------

include $(dir $(lastword $(MAKEFILE_LIST)))tools.mk

.PHONY: unit unit-bad unit-force sram-gate-bad sram-duty

# ----------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------

PYTHON         ?= python3
UNIT_DIR       ?= build/unit
UNIT_CASES     := tests/unit
UNIT_GENERATOR := model/generate_unit_cases.py
UNIT_TIMEOUT_S ?= 300
UNIT_SEED      ?= 1

# One simulation thread and two build threads, below TOOL_THREADS
UNIT_OPTIONS := --timescale 1ns/1ps --threads 1 --build-threads 2 --seed $(UNIT_SEED)

UNIT_SOURCES_config_registers := rtl/zouk_rpn_pkg.sv sim/models/ICGx1_ASAP7_75t_L.sv rtl/clock_gate.sv \
                                 sim/models/TIEHIx1_ASAP7_75t_L.sv sim/models/TIELOx1_ASAP7_75t_L.sv \
                                 rtl/tie_cell.sv rtl/config_registers.sv
UNIT_SOURCES_score_histogram  := sim/models/ICGx1_ASAP7_75t_L.sv rtl/clock_gate.sv \
                                 sim/models/fakeregfile_128x64.v rtl/sram_2p_128x64.sv rtl/score_histogram.sv
UNIT_SOURCES_nms_engine       := rtl/zouk_rpn_pkg.sv sim/models/ICGx1_ASAP7_75t_L.sv rtl/clock_gate.sv \
                                 sim/models/fakeram7_64x256.v rtl/sram_1p_64x256.sv rtl/iou_lane.sv \
                                 rtl/nms_engine.sv

# ----------------------------------------------------------------
# Runs
# ----------------------------------------------------------------

UNIT_RUNS := config_registers score_histogram nms_engine_6 nms_engine_7 nms_engine_8

UNIT_BENCH_config_registers := config_registers
UNIT_BENCH_score_histogram  := score_histogram
UNIT_BENCH_nms_engine_6     := nms_engine
UNIT_BENCH_nms_engine_7     := nms_engine
UNIT_BENCH_nms_engine_8     := nms_engine

UNIT_PARAMS_nms_engine_6    := -G NMS_LANES=6
UNIT_PARAMS_nms_engine_7    := -G NMS_LANES=7
UNIT_PARAMS_nms_engine_8    := -G NMS_LANES=8

# Runs that fail against the specification stay in, still fail, and are
# marked as known misses in the summary.
UNIT_KNOWN_MISSES :=

UNIT_RESULTS := $(UNIT_DIR)/cases/result $(UNIT_RUNS:%=$(UNIT_DIR)/%/result)

# $(call unit_sim,bench,file list,options,folder)
# Leaves the outcome in the shell variables status and verdict.
define unit_sim
start=$$(date +%s%N); \
timeout $(UNIT_TIMEOUT_S) $(SIM_CMD) sim $(UNIT_OPTIONS) $(3) -f $(2) --top $(1)_tb \
  +cases=$(UNIT_CASES)/$(1) +seed=$(UNIT_SEED) > $(4)/sim.log 2>&1; \
status=$$?; \
tenths=$$(( ($$(date +%s%N) - start) / 100000000 )); \
took="$$((tenths / 10)).$$((tenths % 10)) s"; \
last=$$(grep -v '^\s*$$' $(4)/sim.log | tail -n 1); \
first=$$(grep -m1 -E '^(first error|UNIT FAIL|ERROR)' $(4)/sim.log); \
figure=$$(grep -m1 -o 'largest candidate excess [-0-9]*, largest level excess [-0-9]*' $(4)/sim.log); \
if [ $$status -eq 124 ]; then verdict="FAIL, timed out after $(UNIT_TIMEOUT_S) s"; \
elif [ $$status -ne 0 ]; then verdict="FAIL after $$took, exit $$status, $${first:-see $(4)/sim.log}"; \
elif [ "$$last" != "UNIT PASS $(1)" ]; then verdict="FAIL after $$took, no pass line, see $(4)/sim.log"; \
else verdict="PASS in $$took$${figure:+, $$figure}"; fi
endef

unit-force:

# The committed cases must be what the generator writes now.
$(UNIT_DIR)/cases/result: unit-force
	@rm -rf $(@D) && mkdir -p $(@D)
	@if $(PYTHON) $(UNIT_GENERATOR) --out $(@D)/fresh > $(@D)/generate.log 2>&1 \
	  && diff -r $(UNIT_CASES) $(@D)/fresh > $(@D)/diff.log 2>&1; then \
	  echo "cases: PASS, $(UNIT_CASES) is what $(UNIT_GENERATOR) writes"; \
	else echo "cases: FAIL, $(UNIT_CASES) differs from $(UNIT_GENERATOR), see $(@D)"; fi > $@; cat $@

$(UNIT_RUNS:%=$(UNIT_DIR)/%/result): $(UNIT_DIR)/%/result: unit-force
	@mkdir -p $(@D)
	@printf '%s\n' $(UNIT_SOURCES_$(UNIT_BENCH_$*)) tb/unit/$(UNIT_BENCH_$*)_tb.sv > $(@D)/files.f
	@$(call unit_sim,$(UNIT_BENCH_$*),$(@D)/files.f,$(UNIT_PARAMS_$*),$(@D)); \
	case " $(UNIT_KNOWN_MISSES) " in *" $* "*) verdict="$$verdict (known miss)";; esac; \
	echo "$*: $$verdict" > $@; cat $@

unit: $(UNIT_RESULTS)
	@if grep -q '^[^ ]*: FAIL' $^; then \
	  echo "unit: FAIL, $$(grep -c '^[^ ]*: FAIL' $^ | awk -F: '{s += $$2} END {print s}') of $(words $^) failed"; \
	  [ -z "$(strip $(UNIT_KNOWN_MISSES))" ] || echo "unit: known misses $(strip $(UNIT_KNOWN_MISSES))"; \
	  exit 1; fi
	@echo "unit: PASS, $(words $^) of $(words $^)"

# ----------------------------------------------------------------
# Planted faults
# ----------------------------------------------------------------

# Each fault is a sed edit of one source, copied into the build folder.
# The run must fail, and its log must hold the message given for it.
UNIT_FAULTS := irq_clear_wins excess_update_wins no_young_forward no_old_forward unknown_row \
               short_zeroing late_take loose_compare early_level_cap

UNIT_FAULT_RUN_irq_clear_wins         := config_registers
UNIT_FAULT_FILE_irq_clear_wins        := rtl/config_registers.sv
UNIT_FAULT_EDIT_irq_clear_wins        := s/(irq_status_q & ~irq_clear) | irq_events;/(irq_status_q | irq_events) \& ~irq_clear;/
UNIT_FAULT_MESSAGE_irq_clear_wins     := read of IRQ_STATUS

UNIT_FAULT_RUN_excess_update_wins     := config_registers
UNIT_FAULT_FILE_excess_update_wins    := rtl/config_registers.sv
UNIT_FAULT_EDIT_excess_update_wins    := s/if (!reset_n || max_excess_write)/if (!reset_n || (max_excess_write \&\& !excess_step))/
UNIT_FAULT_MESSAGE_excess_update_wins := read of NMS_MAX_EXCESS

UNIT_FAULT_RUN_no_young_forward       := score_histogram
UNIT_FAULT_FILE_no_young_forward      := rtl/score_histogram.sv
UNIT_FAULT_EDIT_no_young_forward      := s/if (flight1_valid && flight1_address == row_address)/if (flight1_valid \&\& 0)/
UNIT_FAULT_MESSAGE_no_young_forward   := position

UNIT_FAULT_RUN_no_old_forward         := score_histogram
UNIT_FAULT_FILE_no_old_forward        := rtl/score_histogram.sv
UNIT_FAULT_EDIT_no_old_forward        := s/if (flight2_valid && flight2_address == row_address)/if (flight2_valid \&\& 0)/
UNIT_FAULT_MESSAGE_no_old_forward     := position

# The macro model's unknown data on a read of the row being written
# reaches a position once the read is no longer held back.
UNIT_FAULT_RUN_unknown_row            := score_histogram
UNIT_FAULT_FILE_unknown_row           := rtl/score_histogram.sv
UNIT_FAULT_EDIT_unknown_row           := s/= read_wanted & ~(memory_write_enable.*/= read_wanted;/;s/if (flight2_valid && flight2_address == row_address)/if (flight2_valid \&\& 0)/
UNIT_FAULT_MESSAGE_unknown_row        := position x

UNIT_FAULT_RUN_short_zeroing          := score_histogram
UNIT_FAULT_FILE_short_zeroing         := rtl/score_histogram.sv
UNIT_FAULT_EDIT_short_zeroing         := s/(zero_row != 7.d127)/(zero_row != 126)/
UNIT_FAULT_MESSAGE_short_zeroing      := zeroing 0, 1 expected

UNIT_FAULT_RUN_late_take              := nms_engine_6
UNIT_FAULT_FILE_late_take             := rtl/nms_engine.sv
UNIT_FAULT_EDIT_late_take             := s/assign may_advance = (waiting | decide) & ~cap_hit;/assign may_advance = waiting \& ~cap_hit;/
UNIT_FAULT_MESSAGE_late_take          := cycles, budget

UNIT_FAULT_RUN_loose_compare          := nms_engine_7
UNIT_FAULT_FILE_loose_compare         := rtl/iou_lane.sv
UNIT_FAULT_EDIT_loose_compare         := s/suppress_q <= |difference\[32:31\];/suppress_q <= difference[32];/
UNIT_FAULT_MESSAGE_loose_compare      := keep

UNIT_FAULT_RUN_early_level_cap        := nms_engine_8
UNIT_FAULT_FILE_early_level_cap       := rtl/nms_engine.sv
UNIT_FAULT_EDIT_early_level_cap       := s/(MAX_KEPT_LEVEL - 1)/(MAX_KEPT_LEVEL - 2)/
UNIT_FAULT_MESSAGE_early_level_cap    := capped

UNIT_FAULT_RESULTS := $(UNIT_FAULTS:%=$(UNIT_DIR)/bad/%/result)

# Bench, edited copy and file list of the fault being run
unit_fault_run     = $(UNIT_FAULT_RUN_$*)
unit_fault_bench   = $(UNIT_BENCH_$(unit_fault_run))
unit_fault_copy    = $(@D)/$(notdir $(UNIT_FAULT_FILE_$*))
unit_fault_sources = $(patsubst $(UNIT_FAULT_FILE_$*),$(unit_fault_copy),$(UNIT_SOURCES_$(unit_fault_bench)))

$(UNIT_FAULT_RESULTS): $(UNIT_DIR)/bad/%/result: unit-force
	@rm -rf $(@D) && mkdir -p $(@D)
	@cp $(UNIT_FAULT_FILE_$*) $(unit_fault_copy)
	@sed -i -e '$(UNIT_FAULT_EDIT_$*)' $(unit_fault_copy)
	@printf '%s\n' $(unit_fault_sources) tb/unit/$(unit_fault_bench)_tb.sv > $(@D)/files.f
	@if cmp -s $(UNIT_FAULT_FILE_$*) $(unit_fault_copy); then \
	  echo "$*: FAIL, the edit did not apply to $(UNIT_FAULT_FILE_$*)"; \
	else \
	  $(call unit_sim,$(unit_fault_bench),$(@D)/files.f,$(UNIT_PARAMS_$(unit_fault_run)),$(@D)); \
	  if [ $$status -eq 0 ] || [ $$status -eq 124 ] || [ "$$last" = "UNIT PASS $(unit_fault_bench)" ]; then \
	    echo "$*: FAIL, $(unit_fault_run) did not fail on it ($$verdict)"; \
	  elif ! grep -q "$(UNIT_FAULT_MESSAGE_$*)" $(@D)/sim.log; then \
	    echo "$*: FAIL, $(unit_fault_run) failed without '$(UNIT_FAULT_MESSAGE_$*)', see $(@D)/sim.log"; \
	  else \
	    echo "$*: caught by $(unit_fault_run) in $$took, $$(grep -m1 -F '$(UNIT_FAULT_MESSAGE_$*)' $(@D)/sim.log)"; \
	  fi; \
	fi > $@; cat $@

# ----------------------------------------------------------------
# SRAM clock gate check
# ----------------------------------------------------------------

# The wrapper bench runs twice. With the gate enabled in the access's
# cycle it must pass, and with the enable one cycle late (+late) the
# wrapper's access check must stop it with its message.
SRAM_GATE_DIR     := $(UNIT_DIR)/sram_gate
SRAM_GATE_SOURCES := sim/models/ICGx1_ASAP7_75t_L.sv rtl/clock_gate.sv sim/models/fakeram_256x64.v \
                     rtl/sram_1p_256x64.sv tb/unit/sram_gate_tb.sv
SRAM_GATE_MESSAGE := chip_enable high while clock_enable is low

$(SRAM_GATE_DIR)/result: unit-force
	@rm -rf $(@D) && mkdir -p $(@D)/on_time $(@D)/late
	@printf '%s\n' $(SRAM_GATE_SOURCES) > $(@D)/files.f
	@{ $(call unit_sim,sram_gate,$(@D)/files.f,,$(@D)/on_time); \
	  if grep -q "$(SRAM_GATE_MESSAGE)" $(@D)/on_time/sim.log; then \
	    verdict="FAIL, access check fired, see $(@D)/on_time/sim.log"; fi; \
	  echo "sram_gate_on_time: $$verdict"; \
	  $(call unit_sim,sram_gate,$(@D)/files.f,+late,$(@D)/late); \
	  if [ $$status -eq 0 ] || [ $$status -eq 124 ] || [ "$$last" = "UNIT PASS sram_gate" ]; then \
	    echo "sram_gate_late: FAIL, the late enable was not caught ($$verdict)"; \
	  elif ! grep -q "$(SRAM_GATE_MESSAGE)" $(@D)/late/sim.log; then \
	    echo "sram_gate_late: FAIL, failed without '$(SRAM_GATE_MESSAGE)', see $(@D)/late/sim.log"; \
	  else \
	    echo "sram_gate_late: caught in $$took, $$(grep -m1 -F '$(SRAM_GATE_MESSAGE)' $(@D)/late/sim.log)"; \
	  fi; } > $@; cat $@

sram-gate-bad: $(SRAM_GATE_DIR)/result
	@if grep -q '^[^ ]*: FAIL' $^; then echo "sram-gate-bad: FAIL"; exit 1; fi
	@echo "sram-gate-bad: PASS, on-time enable passes and late enable is caught"

unit-bad: $(UNIT_FAULT_RESULTS) $(SRAM_GATE_DIR)/result
	@if grep -q '^[^ ]*: FAIL' $^; then echo "unit-bad: FAIL, a planted fault was not caught"; exit 1; fi
	@echo "unit-bad: PASS, all $(words $^) planted faults caught"

# ----------------------------------------------------------------
# SRAM clock duty
# ----------------------------------------------------------------

# The top testbench runs one test with a monitor bound into every SRAM
# wrapper, and the script tables the duty of each gate enable and access.
SRAM_DUTY_DIR   ?= build/sram_duty
SRAM_DUTY_TEST  ?= +test=workload +seed=1
SRAM_DUTY_CELLS := $(SRAM_DUTY_DIR)/cells/asap7_cells.v

$(SRAM_DUTY_CELLS): scripts/cell_models.py
	@mkdir -p $(@D)
	@$(PYTHON) scripts/cell_models.py --out $@

sram-duty: $(SRAM_DUTY_CELLS)
	@$(PYTHON) -c 'import json; design = json.load(open("design.json")); \
	  print("\n".join(design["files"] + design["bench"]["files"]))' > $(SRAM_DUTY_DIR)/design.f
	@printf '%s\n' $(SRAM_DUTY_CELLS) $(sort $(wildcard sim/models/*.v)) sim/sram_duty.sv \
	  > $(SRAM_DUTY_DIR)/files.f
	@cat $(SRAM_DUTY_DIR)/design.f >> $(SRAM_DUTY_DIR)/files.f
	@timeout $(UNIT_TIMEOUT_S) $(SIM_CMD) sim --timescale 1ns/1ps --threads 1 --build-threads 2 -nospecify \
	  -f $(SRAM_DUTY_DIR)/files.f --top zouk_rpn_tb $(SRAM_DUTY_TEST) +period_ns=1.176 \
	  > $(SRAM_DUTY_DIR)/sim.log 2>&1 \
	  || { tail -n 20 $(SRAM_DUTY_DIR)/sim.log; echo "sram-duty: FAIL, the run failed"; exit 1; }
	@grep -q '^BENCH PASS' $(SRAM_DUTY_DIR)/sim.log || { echo "sram-duty: FAIL, no BENCH PASS"; exit 1; }
	@$(PYTHON) scripts/sram_duty.py $(SRAM_DUTY_DIR)/sim.log --rst $(SRAM_DUTY_DIR)/duty.rst
