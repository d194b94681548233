# ----------------------------------------------------------------
# checks.mk
# Scan shift and four-state simulations of the final netlist
# ----------------------------------------------------------------

include $(dir $(lastword $(MAKEFILE_LIST)))tools.mk

.PHONY: scan-shift four-state scan-shift-bad four-state-bad checks-bad

# ----------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------

# NETLIST names the synthesized netlist for the layout flow, so these
# checks take it only from the command line and default to the hand-off.
CHECK_NETLIST = $(if $(filter command line,$(origin NETLIST)),$(NETLIST),$(HANDOFF)/$(TOP).v)
CHAINS       ?= $(PNR_DIR)/scan_order.json
CHECKS_DIR   ?= build/checks
NETLIST_TESTS ?= tests/netlist
CHECK_DIR    ?= $(CHECKS_DIR)

# A metal-only change may link spare flops into the chains.
SCAN_TRACE_OPTIONS ?=

PYTHON       ?= python3
CELL_MODELS  := $(CHECKS_DIR)/cells/asap7_cells.v
SRAM_MODELS  := $(sort $(wildcard sim/models/*.v))

# ----------------------------------------------------------------
# Simulator
# ----------------------------------------------------------------

CHECK_TIMEOUT_S ?= 600
SIM_OPTIONS     := -nospecify --threads 1 --build-threads $(TOOL_THREADS) --seed 1

# Registers start at random values, with all nets still in four states.
# The two-state module option also starts them at random but turns the
# open and contended nets of the netlist into 0, which hides what the
# check is for. All zeros and all ones complete the set.
FOUR_STATE_STARTS ?= random:1 random:2 random:3 0 1

define newline


endef

# $(call sim_run,top,file list,options,log,pass line)
define sim_run
	@start=$$(date +%s); \
	timeout $(CHECK_TIMEOUT_S) $(SIM_CMD) sim $(SIM_OPTIONS) $(3) -f $(2) --top $(1) > $(4) 2>&1; \
	status=$$?; \
	grep -E "^(chain|scan shift|ERROR|[0-9.]+ ns|[0-9]+ clk|read|write|FOUR|SCAN)" $(4) | head -n 40; \
	echo "$(4): exit $$status after $$(( $$(date +%s) - start )) s"; \
	if [ $$status -eq 124 ]; then echo "$(1): FAIL, timed out after $(CHECK_TIMEOUT_S) s"; exit 1; fi; \
	if [ $$status -ne 0 ] || [ "$$(grep -v '^\s*$$' $(4) | tail -n 1)" != "$(5)" ]; then \
	  echo "$(1): FAIL, see $(4)"; exit 1; fi
endef

$(CELL_MODELS): scripts/cell_models.py
	$(PYTHON) scripts/cell_models.py --out $@

# ----------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------

scan-shift: $(CELL_MODELS)
	@mkdir -p $(CHECK_DIR)
	@test -f $(CHECK_NETLIST) || { echo "scan-shift: FAIL, $(CHECK_NETLIST) is missing"; exit 1; }
	@test -f $(CHAINS) || { echo "scan-shift: FAIL, $(CHAINS) is missing"; exit 1; }
	@echo "scan-shift: $(CHECK_NETLIST) with $(CHAINS)"
	@$(PYTHON) scripts/scan_trace.py --netlist $(CHECK_NETLIST) --chains $(CHAINS) $(SCAN_TRACE_OPTIONS) \
	  --plusargs $(CHECK_DIR)/scan_expect.f > $(CHECK_DIR)/scan_trace.log 2>&1; \
	  status=$$?; cat $(CHECK_DIR)/scan_trace.log; \
	  [ $$status -eq 0 ] || { echo "scan-shift: FAIL, chains do not trace as planned"; exit 1; }
	@printf '%s\n' $(CELL_MODELS) $(SRAM_MODELS) $(CHECK_NETLIST) $(NETLIST_TESTS)/scan_shift_tb.sv \
	  > $(CHECK_DIR)/scan_shift.f
	$(call sim_run,scan_shift_tb,$(CHECK_DIR)/scan_shift.f,-f $(CHECK_DIR)/scan_expect.f,$(CHECK_DIR)/scan_shift.log,SCAN SHIFT PASS)

# ----------------------------------------------------------------
# Four-state reset and APB
# ----------------------------------------------------------------

four-state: $(CELL_MODELS)
	@mkdir -p $(CHECK_DIR)
	@test -f $(CHECK_NETLIST) || { echo "four-state: FAIL, $(CHECK_NETLIST) is missing"; exit 1; }
	@echo "four-state: $(CHECK_NETLIST), starts $(FOUR_STATE_STARTS)"
	@printf '%s\n' $(CELL_MODELS) $(SRAM_MODELS) $(CHECK_NETLIST) $(NETLIST_TESTS)/four_state_tb.sv \
	  > $(CHECK_DIR)/four_state.f
	$(foreach start,$(FOUR_STATE_STARTS),$(call sim_run,four_state_tb,$(CHECK_DIR)/four_state.f,-initreg $(start),$(CHECK_DIR)/four_state_$(subst :,,$(start)).log,FOUR STATE PASS)$(newline))

# ----------------------------------------------------------------
# Planted faults
# ----------------------------------------------------------------

# Each fault gets a broken copy of the netlist, and the check must fail
# on it with the message given for the fault.
SCAN_FAULTS       := swap short gate enable
FOUR_STATE_FAULTS := float

FAULT_MESSAGE_swap   := traces back to
FAULT_MESSAGE_short  := flops, the chain file
FAULT_MESSAGE_gate   := SCAN SHIFT FAIL
FAULT_MESSAGE_enable := chain 4: [0-9]* of [0-9]* samples wrong
FAULT_MESSAGE_float  := irq is x

# $(call fault_run,target,fault)
define fault_run
	@dir=$(CHECKS_DIR)/bad/$(2); mkdir -p $$dir; \
	$(PYTHON) tests/netlist/break_netlist.py --netlist $(CHECK_NETLIST) --chains $(CHAINS) \
	  --fault $(2) --out $$dir/$(TOP).v || exit 1; \
	if $(MAKE) --no-print-directory $(1) NETLIST=$$dir/$(TOP).v CHAINS=$(CHAINS) CHECK_DIR=$$dir \
	  FOUR_STATE_STARTS=random:1 > $$dir/$(1).log 2>&1; then \
	  echo "$(1) passed the $(2) fault, see $$dir/$(1).log"; exit 1; \
	elif grep -q "$(FAULT_MESSAGE_$(2))" $$dir/$(1).log; then \
	  echo "$(1) fails on the $(2) fault: $$(grep -m1 "$(FAULT_MESSAGE_$(2))" $$dir/$(1).log)"; \
	else echo "$(1) failed on the $(2) fault without '$(FAULT_MESSAGE_$(2))', see $$dir/$(1).log"; exit 1; fi
endef

scan-shift-bad: $(CELL_MODELS)
	$(foreach fault,$(SCAN_FAULTS),$(call fault_run,scan-shift,$(fault))$(newline))

four-state-bad: $(CELL_MODELS)
	$(foreach fault,$(FOUR_STATE_FAULTS),$(call fault_run,four-state,$(fault))$(newline))

checks-bad: scan-shift-bad four-state-bad
