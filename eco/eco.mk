# ----------------------------------------------------------------
# eco.mk
# Functional ECO on the routed database of the current release
# ----------------------------------------------------------------

# A change is made as an ECO by synthesizing the changed RTL into a
# folder of its own and naming it on the command line:
#   make eco-handoff eco-checks eco-compare ECO_SYNTH=build/next/synth
# With no change pending, ECO_SYNTH is empty and these targets stop.
ECO_DIR     := build/eco$(FP)
ECO_SYNTH   ?=
ECO_PNR     := $(ECO_DIR)/pnr
ECO_HANDOFF := $(ECO_DIR)/layout
BASE_PNR    ?= build/pnr$(FP)

.PHONY: eco-plan eco-plan-bad eco eco-handoff eco-compare eco-checks eco-pending

eco-pending:
	@test -n "$(ECO_SYNTH)" || { echo "eco: no change is pending, name its synthesis folder in ECO_SYNTH"; exit 1; }
	@test -f $(ECO_SYNTH)/$(TOP).v || { echo "eco: $(ECO_SYNTH)/$(TOP).v is missing"; exit 1; }

# ----------------------------------------------------------------
# Edit from the patched synthesis and the routed netlist
# ----------------------------------------------------------------
ECO_ABS := $(abspath $(ECO_PNR))

$(ECO_PNR) $(ECO_PNR)/logs:
	@mkdir -p $@

$(ECO_PNR)/eco_plan.hash: eco-pending finish FORCE | $(ECO_PNR)
	@$(PYTHON) $(FLOW)/stamp.py $@ $(BASE_PNR)/10_finish.hash $(ECO_SYNTH)/$(TOP).v eco/eco_netlist.py $(LIB_LISTS)

$(ECO_PNR)/eco_plan.tcl: $(ECO_PNR)/eco_plan.hash
	$(PYTHON) eco/eco_netlist.py --patched $(ECO_SYNTH)/$(TOP).v --routed $(BASE_PNR)/$(TOP).v \
	  --def $(BASE_PNR)/10_finish.def --liberty $(LIB_DIR)/liberty_ss.txt --liberty $(LIB_DIR)/macro_liberty.txt \
	  --cells $(LIB_DIR)/cells.tsv --inserted 'scan_out*' --tcl $@ --report $(ECO_PNR)/eco_plan.json

eco-plan: $(ECO_PNR)/eco_plan.tcl

# The plan must fail where too few patterns tell nets apart.
eco-plan-bad: $(ECO_PNR)/eco_plan.tcl
	@if $(PYTHON) eco/eco_netlist.py --patched $(ECO_SYNTH)/$(TOP).v --routed $(BASE_PNR)/$(TOP).v \
	  --def $(BASE_PNR)/10_finish.def --liberty $(LIB_DIR)/liberty_ss.txt --liberty $(LIB_DIR)/macro_liberty.txt \
	  --cells $(LIB_DIR)/cells.tsv --inserted 'scan_out*' --patterns 2 --tcl $(ECO_PNR)/eco_plan_bad.tcl \
	  --report $(ECO_PNR)/eco_plan_bad.json > $(ECO_PNR)/eco_plan_bad.log 2>&1; then \
	  echo "eco_netlist passed an edit chosen on two patterns"; exit 1; fi; \
	grep -q "differs from the patched synthesis" $(ECO_PNR)/eco_plan_bad.log \
	  || { echo "eco_netlist failed without its check's message, see $(ECO_PNR)/eco_plan_bad.log"; exit 1; }; \
	echo "eco_netlist rejects an edit chosen on two patterns"

# ----------------------------------------------------------------
# Layout stages of the ECO
# ----------------------------------------------------------------
# eco_stage(name, environment)
define eco_stage
	@mkdir -p $(ECO_PNR)/logs
	@echo "== eco $(1)"
	@/usr/bin/time -f "$(1): %e s wall, %M kB" -o $(ECO_PNR)/logs/$(1).time \
	  env PNR_DIR=$(ECO_ABS) $(2) $(PNR_CMD) -exit -no_init -threads $(THREADS) \
	  -log $(ECO_PNR)/logs/$(1).log $(FLOW)/$(1).tcl > /dev/null || { tail -20 $(ECO_PNR)/logs/$(1).log; exit 1; }
	@$(PYTHON) $(FLOW)/check_log.py $(ECO_PNR)/logs/$(1).log
	@cat $(ECO_PNR)/logs/$(1).time
endef

$(ECO_PNR)/plan.tcl $(ECO_PNR)/plan.json $(ECO_PNR)/scan_order.json: $(ECO_PNR)/%: $(BASE_PNR)/% | $(ECO_PNR)
	cp $< $@

$(ECO_PNR)/eco_edit.hash: $(ECO_PNR)/eco_plan.hash $(ECO_PNR)/eco_plan.tcl FORCE
	@$(PYTHON) $(FLOW)/stamp.py $@ $(ECO_PNR)/eco_plan.hash $(ECO_PNR)/eco_plan.tcl $(FLOW)/eco_edit.tcl $(COMMON)

$(ECO_PNR)/eco_edit.odb: $(ECO_PNR)/eco_edit.hash
	$(call eco_stage,eco_edit,ECO_BASE_DB=$(abspath $(BASE_PNR))/10_finish.odb ECO_EDIT=$(ECO_ABS)/eco_plan.tcl)

$(ECO_PNR)/eco_func.hash: $(ECO_PNR)/eco_edit.hash FORCE
	@$(PYTHON) $(FLOW)/stamp.py $@ $< $(FLOW)/eco_func.tcl $(FLOW)/eco.tcl $(COMMON)

$(ECO_PNR)/eco_func.odb: $(ECO_PNR)/eco_func.hash $(ECO_PNR)/eco_edit.odb
	$(call eco_stage,eco_func,)

$(ECO_PNR)/eco_shift.hash: $(ECO_PNR)/eco_func.hash FORCE
	@$(PYTHON) $(FLOW)/stamp.py $@ $< $(FLOW)/eco_shift.tcl $(FLOW)/eco.tcl $(COMMON) $(SHIFT_SDC)

$(ECO_PNR)/eco_shift.odb: $(ECO_PNR)/eco_shift.hash $(ECO_PNR)/eco_func.odb
	$(call eco_stage,eco_shift,)

$(ECO_PNR)/10_finish.hash: $(ECO_PNR)/eco_shift.hash $(ECO_PNR)/plan.tcl FORCE
	@$(PYTHON) $(FLOW)/stamp.py $@ $< $(FLOW)/eco_finish.tcl $(COMMON) $(ECO_PNR)/plan.tcl

$(ECO_PNR)/10_finish.odb: $(ECO_PNR)/10_finish.hash $(ECO_PNR)/eco_shift.odb
	$(call eco_stage,eco_finish,)

eco: $(ECO_PNR)/10_finish.odb

# ----------------------------------------------------------------
# Hand-off of the ECO
# ----------------------------------------------------------------
# The hand-off rules run again on the ECO folder, without the stage rules,
# so that nothing rebuilds or restamps its finished database.
ECO_VIEWS := $(addprefix $(ECO_HANDOFF)/,$(HANDOFF_FILES)) $(ECO_HANDOFF)/shift.sdc $(GRADES:%=$(ECO_HANDOFF)/func_%.sdc)

eco-handoff: eco $(ECO_PNR)/plan.json $(ECO_PNR)/scan_order.json
	$(MAKE) --no-print-directory VIEWS_ONLY=1 PNR_DIR=$(ECO_ABS) HANDOFF=$(ECO_HANDOFF) $(ECO_VIEWS)
	$(MAKE) --no-print-directory audit AUDIT_NETLIST=$(ECO_HANDOFF)/$(TOP).v FRONTEND=

# ----------------------------------------------------------------
# Comparison with the hand-off of the base release
# ----------------------------------------------------------------
# The abstracts must be equal, and every difference of the timing
# models is listed by port.
ECO_COMPARE := $(ECO_HANDOFF)/release_compare

$(ECO_COMPARE).rst: $(HANDOFF)/$(TOP).lef $(HANDOFF)/$(TOP)_slow.lib $(HANDOFF)/$(TOP)_fast.lib \
    $(ECO_HANDOFF)/$(TOP).lef $(ECO_HANDOFF)/$(TOP)_slow.lib $(ECO_HANDOFF)/$(TOP)_fast.lib scripts/compare_releases.py
	$(PYTHON) scripts/compare_releases.py --base-lef $(HANDOFF)/$(TOP).lef --new-lef $(ECO_HANDOFF)/$(TOP).lef \
	  --base-liberty slow=$(HANDOFF)/$(TOP)_slow.lib --base-liberty fast=$(HANDOFF)/$(TOP)_fast.lib \
	  --new-liberty slow=$(ECO_HANDOFF)/$(TOP)_slow.lib --new-liberty fast=$(ECO_HANDOFF)/$(TOP)_fast.lib \
	  --rst $@ --csv $(ECO_COMPARE).csv

eco-compare: $(ECO_COMPARE).rst

# ----------------------------------------------------------------
# Checks of the ECO netlist
# ----------------------------------------------------------------
ECO_NETLIST_CHECKS := NETLIST=$(ECO_HANDOFF)/$(TOP).v CHAINS=$(ECO_PNR)/scan_order.json CHECK_DIR=build/checks/eco \
                      NETLIST_TESTS=tests/netlist

eco-checks: eco-handoff
	$(MAKE) --no-print-directory scan-shift four-state $(ECO_NETLIST_CHECKS)
	$(MAKE) --no-print-directory VIEWS_ONLY=1 PNR_DIR=$(ECO_ABS) HANDOFF=$(ECO_HANDOFF) view-check

# ----------------------------------------------------------------
# Metal-only change
# ----------------------------------------------------------------
# A change that the spares can carry is made on the released layout in
# metal and vias alone, every cell, tap and filler staying in place:
#   make eco-metal-handoff eco-metal-checks eco-metal-equiv ECO_PATCH=change.patch
# The patch is applied to a copy of the sources, and the copy is
# synthesized with only the spare kinds allowed, so that each new term
# comes out in cells that a cluster holds.
# The trial change of release 1.6: revision 3 and one new register bit
ECO_PATCH     ?= eco/revision_trial.patch
# The patched sources serve both floorplans.
ECO_SRC       ?= build/eco/src
ECO_TREES     := rtl tb model tests sim
ECO_RTL       := $(addprefix $(ECO_SRC)/,$(sort $(wildcard rtl/*.sv)))
METAL_DIR     ?= $(ECO_DIR)/metal
METAL_LIB     := $(METAL_DIR)/lib
METAL_SYNTH   := $(METAL_DIR)/synth
METAL_PNR     := $(METAL_DIR)/pnr
METAL_HANDOFF := $(METAL_DIR)/layout
METAL_ABS      = $(abspath $(METAL_PNR))

SPARE_SETTING  = $(shell sed -n "s/^set $(1)  *//p" flow/settings/spares.tcl | tr -d '{}')
SPARE_FLAVOUR := $(call SPARE_SETTING,spare_flavour)
SPARE_KINDS   := $(call SPARE_SETTING,spare_kinds) $(call SPARE_SETTING,spare_clock_gate)

# Synthesis maps registers to this flop, which the spare scan flop takes.
METAL_FLOP    := DFFHQNx1
METAL_CELLS   := $(addsuffix $(SPARE_FLAVOUR),$(SPARE_KINDS) $(METAL_FLOP))

.PHONY: eco-metal-masks eco-metal-leaves eco-metal-ends eco-function eco-patch-pending eco-metal-pending eco-source eco-fault-patch eco-metal-own eco-metal-synth eco-metal-reference eco-metal-plan eco-metal-plan-bad eco-metal \
        eco-metal-handoff eco-metal-checks eco-metal-equiv

eco-patch-pending:
	@test -n "$(ECO_PATCH)" || { echo "eco: no change is pending, name its patch in ECO_PATCH"; exit 1; }
	@test -f $(ECO_PATCH) || { echo "eco: $(ECO_PATCH) is missing"; exit 1; }

eco-metal-pending: eco-patch-pending
	@test -f $(BASE_PNR)/10_finish.def || { echo "eco: $(BASE_PNR) holds no finished layout"; exit 1; }

# ----------------------------------------------------------------
# Patched copy of the sources
# ----------------------------------------------------------------
ECO_SOURCES = $(ECO_PATCH) $(shell find $(ECO_TREES) -type f 2>/dev/null | sort)

$(ECO_SRC)/applied: $(ECO_SOURCES) | eco-patch-pending
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r $(ECO_TREES) $(ECO_SRC)/
	patch -p1 -s -d $(ECO_SRC) --no-backup-if-mismatch < $(ECO_PATCH)
	$(PYTHON) $(ECO_SRC)/model/generate_cases.py > $(ECO_SRC)/generate_cases.log
	$(PYTHON) $(ECO_SRC)/model/generate_unit_cases.py > $(ECO_SRC)/generate_unit_cases.log
	sed -e 's|"rtl/|"$(ECO_SRC)/rtl/|g; s|"tb/|"$(ECO_SRC)/tb/|g; s|"tests/|"$(ECO_SRC)/tests/|g; s|"model/|"$(ECO_SRC)/model/|g' \
	  design.json > $(ECO_SRC)/design.json
	touch $@

eco-source: $(ECO_SRC)/applied

# The sign-off's fault of a change: the patched copy with the present
# register file, which the patched testbench must fail. The file is
# committed beside the patch and written again whenever the patch changes.
ECO_FAULT := eco/faults/unpatched_registers.patch

eco-fault-patch: $(ECO_SRC)/applied
	@mkdir -p $(dir $(ECO_FAULT))
	@{ echo "deliberate test bug: the patched copy with the register file of the sources,"; \
	   echo "written by make eco-fault-patch"; \
	   diff -u $(ECO_SRC)/rtl/config_registers.sv rtl/config_registers.sv \
	     | sed -e '1s|^--- .*|--- a/$(ECO_SRC)/rtl/config_registers.sv|' \
	           -e '2s|^+++ .*|+++ b/$(ECO_SRC)/rtl/config_registers.sv|'; } > $(ECO_FAULT)
	@grep -q '^@@' $(ECO_FAULT) || { echo "eco: the patch leaves the register file unchanged"; exit 1; }
	@echo "eco: $(ECO_FAULT) written"

# ----------------------------------------------------------------
# Synthesis in the spare kinds
# ----------------------------------------------------------------
# Every cell of the library but the spare kinds is barred.
$(METAL_LIB)/synthesis_dont_use.txt: $(LIB_DIR)/approved.mk flow/settings/spares.tcl
	@mkdir -p $(METAL_LIB)
	cp $(addprefix $(LIB_DIR)/,lef.txt liberty_ss.txt macro_liberty.txt cells.tsv) $(METAL_LIB)/
	awk -F'\t' -v keep="$(METAL_CELLS)" 'BEGIN {n = split(keep, cells, " "); for (i = 1; i <= n; i++) allowed[cells[i]] = 1} \
	  NR > 1 && $$3 != "macro" && $$3 != "physical" && !($$1 in allowed) {print $$1}' $(LIB_DIR)/cells.tsv > $@
	@echo "eco: synthesis barred from $$(wc -l < $@) cells, allowed $(METAL_CELLS)"

$(METAL_SYNTH)/rtl.f: $(ECO_SRC)/applied
	@mkdir -p $(METAL_SYNTH)
	printf '%s\n' $(abspath $(ECO_RTL)) > $@

$(METAL_SYNTH)/$(TOP).v: $(METAL_LIB)/synthesis_dont_use.txt $(METAL_SYNTH)/rtl.f $(FRONTEND_SDC) $(SYNTH_SCRIPT)
	$(call synth_run,$(TOP),$(METAL_SYNTH)/rtl.f,$(FRONTEND_SDC),$(METAL_LIB),$(METAL_SYNTH),$@)
	@grep -E "cells|registers|area|slack" $(METAL_SYNTH)/results.rpt || true

eco-metal-synth: $(METAL_SYNTH)/$(TOP).v

# The patched RTL synthesized as the release is, the reference of the
# sign-off's equivalence check. Proved against the spare-kind synthesis,
# whose arithmetic is built from other cells, 105 register inputs of the
# NMS stayed undecided.
METAL_REFERENCE := $(METAL_DIR)/reference

$(METAL_REFERENCE)/rtl.f: $(METAL_SYNTH)/rtl.f
	@mkdir -p $(METAL_REFERENCE)
	cp $< $@

$(METAL_REFERENCE)/$(TOP).v: $(LIB_DIR)/approved.mk $(METAL_REFERENCE)/rtl.f $(FRONTEND_SDC) $(SYNTH_SCRIPT)
	$(call synth_run,$(TOP),$(METAL_REFERENCE)/rtl.f,$(FRONTEND_SDC),$(LIB_DIR),$(METAL_REFERENCE),$@)

eco-metal-reference: $(METAL_REFERENCE)/$(TOP).v

# ----------------------------------------------------------------
# Spares joined to the patch
# ----------------------------------------------------------------
# New wires of the changed nets keep to these layers and every other net
# is held, so that the layers above, with their vias, stay as released.
METAL_NEW_LAYERS ?= M2-M4
METAL_KEEP_ABOVE  = $(lastword $(subst -, ,$(METAL_NEW_LAYERS)))
METAL_MAX_FANOUT := $(shell sed -n 's/^set_max_fanout  *\([0-9]*\).*/\1/p' $(SDC_FILE))
# Nets that the register file keeps for metal-only changes: read selects
# and write decodes
METAL_JOIN_NETS := u_registers.read_select_* u_registers.g_level*.read_select_* u_registers.*_write \
                   u_registers.*_write_high u_registers.g_level*.level_write
METAL_BASE_FILES = $(addprefix $(BASE_PNR)/,10_finish.def $(TOP).v spares.json scan_order.json scan_order.tcl)

ifneq ($(abspath $(P)),$(abspath $(METAL_PNR)))
$(METAL_PNR) $(METAL_PNR)/logs:
	@mkdir -p $@
endif

# Arrival, slack and slew of every net of the base at SS and 950 MHz,
# which decide the nets that a side path may start from and the load that
# their drivers take.
$(METAL_PNR)/net_timing.tsv: $(BASE_PNR)/10_finish.odb $(BASE_PNR)/$(TOP).spef $(FLOW)/net_timing.tcl | $(METAL_PNR)
	env PNR_DIR=$(abspath $(BASE_PNR)) NET_SDC=$(SDC_FILE) NET_OUT=$(abspath $@) \
	  CLK_PERIOD_PS=$(PERIOD_950) CROSSING_PS=$(PERIOD_950) \
	  $(PNR_CMD) -exit -no_init -threads $(THREADS) -log $(METAL_PNR)/net_timing.log $(FLOW)/net_timing.tcl > /dev/null \
	  || { tail -20 $(METAL_PNR)/net_timing.log; exit 1; }

$(METAL_PNR)/eco_plan.hash: $(METAL_SYNTH)/$(TOP).v $(METAL_PNR)/net_timing.tsv FORCE | $(METAL_PNR) eco-metal-pending
	@$(PYTHON) $(FLOW)/stamp.py $@ $(METAL_BASE_FILES) $(METAL_SYNTH)/$(TOP).v eco/eco_metal.py eco/eco_netlist.py \
	  $(LIB_LISTS) $(METAL_PNR)/net_timing.tsv

$(METAL_PNR)/eco_plan.tcl: $(METAL_PNR)/eco_plan.hash
	$(PYTHON) eco/eco_metal.py --patched $(METAL_SYNTH)/$(TOP).v --routed $(BASE_PNR)/$(TOP).v \
	  --def $(BASE_PNR)/10_finish.def --spares $(BASE_PNR)/spares.json --chains $(BASE_PNR)/scan_order.json \
	  --chains-out $(METAL_PNR)/scan_order.json --liberty $(LIB_DIR)/liberty_ss.txt \
	  --liberty $(LIB_DIR)/macro_liberty.txt --cells $(LIB_DIR)/cells.tsv --inserted 'scan_out*' \
	  --spare-prefix $(SPARE_PREFIX) --flavour $(SPARE_FLAVOUR) --flop-kind $(METAL_FLOP):SDFHx1 \
	  --net-timing $(METAL_PNR)/net_timing.tsv --max-fanout $(METAL_MAX_FANOUT) $(METAL_JOIN_NETS:%=--join-net '%') \
  --tcl $@ --report $(METAL_PNR)/eco_plan.json

eco-metal-plan: $(METAL_PNR)/eco_plan.tcl

# The plan must fail where too few patterns tell nets apart.
eco-metal-plan-bad: $(METAL_PNR)/eco_plan.tcl
	@if $(PYTHON) eco/eco_metal.py --patched $(METAL_SYNTH)/$(TOP).v --routed $(BASE_PNR)/$(TOP).v \
	  --def $(BASE_PNR)/10_finish.def --spares $(BASE_PNR)/spares.json --chains $(BASE_PNR)/scan_order.json \
	  --chains-out $(METAL_PNR)/bad/scan_order.json --liberty $(LIB_DIR)/liberty_ss.txt \
	  --liberty $(LIB_DIR)/macro_liberty.txt --cells $(LIB_DIR)/cells.tsv --inserted 'scan_out*' \
	  --spare-prefix $(SPARE_PREFIX) --flavour $(SPARE_FLAVOUR) --flop-kind $(METAL_FLOP):SDFHx1 \
	  --net-timing $(METAL_PNR)/net_timing.tsv --max-fanout $(METAL_MAX_FANOUT) $(METAL_JOIN_NETS:%=--join-net '%') --patterns 2 \
	  --tcl $(METAL_PNR)/bad/eco_plan.tcl --report $(METAL_PNR)/bad/eco_plan.json > $(METAL_PNR)/eco_plan_bad.log 2>&1; then \
	  echo "eco_metal passed an edit chosen on two patterns"; exit 1; fi; \
	grep -q "differs from the patched synthesis" $(METAL_PNR)/eco_plan_bad.log \
	  || { echo "eco_metal failed without its check's message, see $(METAL_PNR)/eco_plan_bad.log"; exit 1; }; \
	echo "eco_metal rejects an edit chosen on two patterns"

# metal_stage(name)
define metal_stage
	@mkdir -p $(METAL_PNR)/logs
	@echo "== eco $(1)"
	@/usr/bin/time -f "$(1): %e s wall, %M kB" -o $(METAL_PNR)/logs/$(1).time \
	  env PNR_DIR=$(METAL_ABS) ECO_BASE_DB=$(abspath $(BASE_PNR))/10_finish.odb ECO_EDIT=$(METAL_ABS)/eco_plan.tcl \
	  METAL_NEW_LAYERS=$(METAL_NEW_LAYERS) \
	  $(PNR_CMD) -exit -no_init -threads $(THREADS) -log $(METAL_PNR)/logs/$(1).log $(FLOW)/$(1).tcl > /dev/null \
	  || { tail -20 $(METAL_PNR)/logs/$(1).log; exit 1; }
	@$(PYTHON) $(FLOW)/check_log.py $(METAL_PNR)/logs/$(1).log
	@cat $(METAL_PNR)/logs/$(1).time
endef

$(METAL_PNR)/plan.tcl $(METAL_PNR)/plan.json: $(METAL_PNR)/%: $(BASE_PNR)/% | $(METAL_PNR)
	cp $< $@

$(METAL_PNR)/eco_metal_edit.def: $(METAL_PNR)/eco_plan.tcl $(FLOW)/eco_metal_edit.tcl $(COMMON)
	$(call metal_stage,eco_metal_edit)

# A net that loses a pin keeps its wires less the dead branch of that
# pin, and the changed nets' wiring above METAL_NEW_LAYERS is held for
# the route. A branch that reaches the held layers loses only its access
# at the pin, and the rest stays on the driver as a dead stub, so that
# the held masks stay as released and no landing shrinks under the
# minimum area, which the LEF gives.
$(METAL_PNR)/eco_metal_pruned.def: $(METAL_PNR)/eco_metal_edit.def $(FLOW)/prune_def.py
	$(PYTHON) $(FLOW)/prune_def.py --edited $< --lost $(METAL_PNR)/eco_metal_lost.json \
	  --edit $(METAL_PNR)/eco_plan.tcl --keep-above $(METAL_KEEP_ABOVE) --cut-at-pin \
	  --lef $$(cat $(LIB_DIR)/lef.txt) --out $@ --report $(METAL_PNR)/eco_metal_pruned.rpt

$(METAL_PNR)/eco_metal_route.def: $(METAL_PNR)/eco_metal_pruned.def $(FLOW)/eco_metal_route.tcl
	$(call metal_stage,eco_metal_route)

$(METAL_PNR)/eco_metal_spliced.def: $(METAL_PNR)/eco_metal_route.def $(METAL_PNR)/eco_metal_pruned.def $(FLOW)/splice_def.py
	$(PYTHON) $(FLOW)/splice_def.py --edited $(METAL_PNR)/eco_metal_pruned.def --routed $< \
	  --edit $(METAL_PNR)/eco_plan.tcl --out $@

$(METAL_PNR)/10_finish.odb: $(METAL_PNR)/eco_metal_spliced.def $(METAL_PNR)/plan.tcl $(FLOW)/eco_metal_finish.tcl
	$(call metal_stage,eco_metal_finish)

eco-metal: $(METAL_PNR)/10_finish.odb

# ----------------------------------------------------------------
# Hand-off, checks and equivalence of the metal-only change
# ----------------------------------------------------------------
METAL_VIEWS := $(addprefix $(METAL_HANDOFF)/,$(HANDOFF_FILES)) $(METAL_HANDOFF)/shift.sdc \
               $(GRADES:%=$(METAL_HANDOFF)/func_%.sdc)

eco-metal-handoff: eco-metal $(METAL_PNR)/plan.json
	$(MAKE) --no-print-directory VIEWS_ONLY=1 PNR_DIR=$(METAL_ABS) HANDOFF=$(METAL_HANDOFF) $(METAL_VIEWS)
	$(MAKE) --no-print-directory audit AUDIT_NETLIST=$(METAL_HANDOFF)/$(TOP).v FRONTEND=

# Spare flops that the change linked in stand on the chains.
eco-metal-checks: eco-metal-handoff
	$(MAKE) --no-print-directory scan-shift four-state NETLIST=$(METAL_HANDOFF)/$(TOP).v \
	  CHAINS=$(METAL_PNR)/scan_order.json CHECK_DIR=$(METAL_DIR)/checks NETLIST_TESTS=$(ECO_SRC)/tests/netlist \
	  SCAN_TRACE_OPTIONS=--spares-on-chains
	$(MAKE) --no-print-directory VIEWS_ONLY=1 PNR_DIR=$(METAL_ABS) HANDOFF=$(METAL_HANDOFF) view-check

# The routed netlist of the change against the patched RTL, with the
# reference synthesis as the checker's guide and the edit report naming the
# spares that carry new registers and clock gates.
eco-metal-equiv: eco-metal-handoff $(METAL_REFERENCE)/$(TOP).v
	$(call equiv_layout_run,$(TOP),$(METAL_REFERENCE)/rtl.f,$(LIB_DIR),$(METAL_HANDOFF)/$(TOP).v,$(METAL_REFERENCE)/stages,$(METAL_DIR)/equiv/metal,$(METAL_PNR)/eco_plan.json)

# Clock balance, hold classes and the comparison with the last release's
# views, on the change's database
eco-metal-own: eco-metal-handoff
	$(MAKE) --no-print-directory VIEWS_ONLY=1 PNR_DIR=$(METAL_ABS) HANDOFF=$(METAL_HANDOFF) \
	  clock-balance hold-report release-compare

# ----------------------------------------------------------------
# Function of the change in CI
# ----------------------------------------------------------------
# The patched copy's bench, coverage and mutants through the sign-off
# command, and its unit benches, with no layout.
ECO_UNIT_DIR := $(ECO_DIR)/unit

eco-function: $(ECO_SRC)/applied
	$(SIGNOFF) run signoff/$(CONFIG_NAME)_trial_950.toml --only $(CI_CHECKS) -j 8 --out $(SIGNOFF_OUT)/$(CONFIG_NAME)_trial.ci
	$(MAKE) --no-print-directory -C $(ECO_SRC) -f $(abspath tools/unit.mk) unit UNIT_DIR=$(abspath $(ECO_UNIT_DIR))

# ----------------------------------------------------------------
# Slack of the changed endpoints
# ----------------------------------------------------------------
# Setup at SS and hold at FF of every changed input, on the base and on
# the change, at both grades, by the flow's timer on extracted wires.
METAL_ENDS := $(METAL_DIR)/ends

$(METAL_ENDS)/pins.txt: $(METAL_PNR)/eco_plan.tcl scripts/eco_ends.py
	@mkdir -p $(METAL_ENDS)
	$(PYTHON) scripts/eco_ends.py --plan $(METAL_PNR)/eco_plan.json --pins $@

# metal_ends(label, pnr dir, sdc, period)
define metal_ends
	env PNR_DIR=$(abspath $(2)) END_SDC=$(abspath $(3)) END_SPEF=$(TOP).spef END_PINS=$(abspath $(METAL_ENDS)/pins.txt) \
	  END_OUT=$(abspath $(METAL_ENDS)/$(1).tsv) CLK_PERIOD_PS=$(4) CROSSING_PS=$(4) \
	  $(PNR_CMD) -exit -no_init -threads $(THREADS) -log $(METAL_ENDS)/$(1).log $(FLOW)/eco_metal_ends.tcl > /dev/null \
	  || { tail -20 $(METAL_ENDS)/$(1).log; exit 1; }
endef

eco-metal-ends: $(METAL_ENDS)/pins.txt $(METAL_PNR)/10_finish.odb
	$(call metal_ends,func_950_base,$(BASE_PNR),$(SDC_FILE),$(PERIOD_950))
	$(call metal_ends,func_950_change,$(METAL_PNR),$(SDC_FILE),$(PERIOD_950))
	$(call metal_ends,func_850_base,$(BASE_PNR),$(SDC_FILE),$(PERIOD_850))
	$(call metal_ends,func_850_change,$(METAL_PNR),$(SDC_FILE),$(PERIOD_850))
	$(call metal_ends,shift_base,$(BASE_PNR),$(SHIFT_SDC),$(PERIOD_950))
	$(call metal_ends,shift_change,$(METAL_PNR),$(SHIFT_SDC),$(PERIOD_950))
	$(PYTHON) scripts/eco_ends.py --plan $(METAL_PNR)/eco_plan.json --rst $(METAL_ENDS)/ends.rst \
	  $(foreach label,func_950 func_850 shift,--slack $(label):base=$(METAL_ENDS)/$(label)_base.tsv \
	    --slack $(label):change=$(METAL_ENDS)/$(label)_change.tsv)

# ----------------------------------------------------------------
# Clock leaf nets of the change at TT
# ----------------------------------------------------------------
# The slew at each leaf net's sinks on the base and on the change, at the
# corner where the sign-off bounds clock slew, and the leaves that the
# change loads.
METAL_LEAVES := $(METAL_DIR)/leaves

# metal_leaves(label, pnr dir)
define metal_leaves
	env PNR_DIR=$(abspath $(2)) LEAF_LIB_LIST=liberty_tt.txt LEAF_SDC=$(SDC_FILE) \
	  LEAF_OUT=$(abspath $(METAL_LEAVES)/$(1).tsv) CLK_PERIOD_PS=$(PERIOD_950) CROSSING_PS=$(PERIOD_950) \
	  $(PNR_CMD) -exit -no_init -threads $(THREADS) -log $(METAL_LEAVES)/$(1).log $(FLOW)/clock_leaves.tcl > /dev/null \
	  || { tail -20 $(METAL_LEAVES)/$(1).log; exit 1; }
endef

eco-metal-leaves: $(METAL_PNR)/10_finish.odb
	@mkdir -p $(METAL_LEAVES)
	$(call metal_leaves,base,$(BASE_PNR))
	$(call metal_leaves,change,$(METAL_PNR))
	$(PYTHON) scripts/leaf_slew.py --base $(METAL_LEAVES)/base.tsv --change $(METAL_LEAVES)/change.tsv \
	  --rst $(METAL_LEAVES)/leaves.rst

# ----------------------------------------------------------------
# Masks of the change
# ----------------------------------------------------------------
# Shapes of the signal nets removed and added on each layer against the
# base, which name the masks that the change needs.
eco-metal-masks: $(METAL_PNR)/10_finish.odb
	$(PYTHON) scripts/mask_compare.py --technology $(METAL_PNR)/eco_metal_lost.json \
	  --base $(BASE_PNR)/10_finish.def --change $(METAL_PNR)/10_finish.def --rst $(METAL_DIR)/masks.rst

# ----------------------------------------------------------------
# Metal-only trial
# ----------------------------------------------------------------
# The trial patch on the release's routed database, signed off at both
# grades with the change's own checks. It is not released, so make
# signoff leaves it out. RECORD=--record renews its rows of runs/signoff.csv.
TRIAL_CONFIGS := signoff/$(CONFIG_NAME)_trial_950.toml signoff/$(CONFIG_NAME)_trial.toml

.PHONY: trial
trial: eco-metal-handoff eco-metal-reference
	@failed=""; \
	for config in $(TRIAL_CONFIGS); do \
	  name=$$(basename $$config .toml); \
	  $(SIGNOFF) run $$config -j $(SIGNOFF_JOBS) $(RECORD) --out $(SIGNOFF_OUT)/$$name || failed="$$failed $$name"; \
	done; \
	$(MAKE) --no-print-directory eco-metal-checks eco-metal-equiv eco-metal-ends eco-metal-masks eco-metal-leaves \
	  || failed="$$failed own-checks"; \
	test -z "$$failed" || { echo "trial: failed:$$failed"; exit 1; }
