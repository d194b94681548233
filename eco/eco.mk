# ----------------------------------------------------------------
# eco.mk
# Functional ECO on the routed database of the current release
# ----------------------------------------------------------------

# A change is made as an ECO by synthesizing the changed RTL into a
# folder of its own and naming it on the command line:
#   make eco-handoff eco-checks eco-compare ECO_SYNTH=build/next/synth
# With no change pending, ECO_SYNTH is empty and these targets stop.
ECO_DIR     := build/eco
ECO_SYNTH   ?=
ECO_PNR     := $(ECO_DIR)/pnr
ECO_HANDOFF := $(ECO_DIR)/layout
BASE_PNR    := build/pnr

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
