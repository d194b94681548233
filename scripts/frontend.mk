# ----------------------------------------------------------------
# frontend.mk
# Approved library, synthesis, cell audit and equivalence
# ----------------------------------------------------------------

include tools/tools.mk

FRONTEND_TOP ?= zouk_rpn
FRONTEND_RTL ?= $(sort $(wildcard rtl/*.sv))
FRONTEND_SDC ?= constraints/func.sdc

LIB_DIR   ?= build/lib
SYNTH_DIR ?= build/synth
EQUIV_DIR ?= build/equiv

APPROVED_FLAVOURS_WANTED ?= LVT RVT SLVT

SYNTH_NETLIST ?= $(SYNTH_DIR)/$(FRONTEND_TOP).v
AUDIT_NETLIST ?= $(SYNTH_NETLIST)
EQUIV_NETLIST ?= $(SYNTH_NETLIST)
EQUIV_NAME    ?= $(basename $(notdir $(EQUIV_NETLIST)))

AUDIT_CASES := tests/cases/audit
AUDIT_LOG   := build/audit_selftest.log

.PHONY: lib synth audit audit-selftest equiv

# ----------------------------------------------------------------
# Approved library
# ----------------------------------------------------------------

lib: $(LIB_DIR)/approved.mk

$(LIB_DIR)/approved.mk: scripts/approved_library.py
	python3 scripts/approved_library.py --out $(LIB_DIR) --flavours "$(APPROVED_FLAVOURS_WANTED)"

-include $(LIB_DIR)/approved.mk

# ----------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------

synth: $(SYNTH_NETLIST)

# The file list is rewritten only when the list of sources changes.
RTL_LIST := $(abspath $(FRONTEND_RTL))
ifneq ($(RTL_LIST),$(strip $(file < $(SYNTH_DIR)/rtl.f)))
$(shell mkdir -p $(SYNTH_DIR) && printf '%s\n' $(RTL_LIST) > $(SYNTH_DIR)/rtl.f)
endif

# The grade's clk period reaches the constraints through the environment.
ifeq ($(CLK_PERIOD_PS),)
$(error CLK_PERIOD_PS is not set: the Makefile sets it from GRADE)
endif
ifneq ($(GRADE_LINE),$(strip $(file < $(SYNTH_DIR)/grade.txt)))
$(shell mkdir -p $(SYNTH_DIR) && echo '$(GRADE_LINE)' > $(SYNTH_DIR)/grade.txt)
endif

$(SYNTH_NETLIST): $(LIB_DIR)/approved.mk $(SYNTH_DIR)/rtl.f $(SYNTH_DIR)/grade.txt $(FRONTEND_RTL) $(FRONTEND_SDC) \
    $(SYNTH_SCRIPT)
	$(call synth_run,$(FRONTEND_TOP),$(SYNTH_DIR)/rtl.f,$(FRONTEND_SDC),$(LIB_DIR),$(SYNTH_DIR),$@)
	@grep -E "cells|registers|area|slack" $(SYNTH_DIR)/results.rpt || true

# ----------------------------------------------------------------
# Cell audit
# ----------------------------------------------------------------

audit: $(LIB_DIR)/approved.mk
	python3 scripts/cell_audit.py --cells $(LIB_DIR)/cells.tsv --report $(AUDIT_NETLIST:.v=.audit.txt) $(AUDIT_NETLIST)

# Each bad netlist must fail the audit with the message its expect line names,
# and the clean one must pass.
audit-selftest: $(LIB_DIR)/approved.mk
	@for netlist in $(AUDIT_CASES)/bad_*.v; do \
	  expected=$$(sed -n 's|^// expect: ||p' $$netlist); \
	  if python3 scripts/cell_audit.py --cells $(LIB_DIR)/cells.tsv $$netlist > $(AUDIT_LOG) 2>&1; then \
	    echo "audit-selftest: $$netlist passed, expected a failure"; exit 1; \
	  elif [ -z "$$expected" ] || ! grep -E '^(AUDIT FAIL|cell_audit: ERROR)' $(AUDIT_LOG) | grep -qF "$$expected"; then \
	    echo "audit-selftest: $$netlist failed without '$$expected'"; exit 1; \
	  else echo "audit-selftest: $$netlist fails with '$$expected'"; fi; \
	done
	python3 scripts/cell_audit.py --cells $(LIB_DIR)/cells.tsv $(AUDIT_CASES)/clean.v

# ----------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------

equiv: $(EQUIV_NETLIST) $(LIB_DIR)/approved.mk $(SYNTH_DIR)/rtl.f
	$(call equiv_run,$(FRONTEND_TOP),$(SYNTH_DIR)/rtl.f,$(LIB_DIR),$(EQUIV_NETLIST),$(SYNTH_DIR)/stages,$(EQUIV_DIR)/$(EQUIV_NAME))
