# ----------------------------------------------------------------
# tools.mk
# Tool commands and options of the flow
# ----------------------------------------------------------------

ifndef TOOLS_MK_INCLUDED
TOOLS_MK_INCLUDED := 1

TOOLS_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))

# ----------------------------------------------------------------
# Commands
# ----------------------------------------------------------------

SYNTH_CMD := gatesyn
PNR_CMD   := laypnr
SIM_CMD   := poppy
EQUIV_CMD := eqcheck

# The layout flow runs OpenROAD's scripts on the router's binary.
OPENROAD_EXE := $(shell command -v $(PNR_CMD))

TOOL_THREADS := 4

# ----------------------------------------------------------------
# Layout
# ----------------------------------------------------------------

# The tree builder copies clock gates beside their registers.
export CTS_TOOL_ARGS := -clone_clock_gates

# Timer settings that every layout session sources once the layout is read
export PNR_TIMER_TCL := $(abspath $(TOOLS_DIR)/timer.tcl)

# ----------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------

SYNTH_SCRIPT       := $(TOOLS_DIR)/synth.tcl
SYNTH_EFFORT       ?= medium
SYNTH_SDC_DIR      := /opt/signoff

# Inferred clock gates get their test enable tied low, so the registers behind
# them would not shift in scan. Enables are gated in the RTL through clock_gate.
SYNTH_CLOCK_GATING ?= 0

# $(call synth_run,top,rtl list,sdc,lib dir,out dir,netlist)
define synth_run
	mkdir -p $(5)
	SYNTH_TOP=$(1) SYNTH_RTL_LIST=$(2) SYNTH_SDC=$(3) SYNTH_SDC_DIR=$(SYNTH_SDC_DIR) \
	SYNTH_LIB_LIST=$(4)/liberty_ss.txt SYNTH_MACRO_LIB_LIST=$(4)/macro_liberty.txt \
	SYNTH_LEF_LIST=$(4)/lef.txt SYNTH_DONT_USE_LIST=$(4)/synthesis_dont_use.txt \
	SYNTH_PRIMARY_TAG=$(APPROVED_PRIMARY_TAG) SYNTH_CLOCK_GATING=$(SYNTH_CLOCK_GATING) \
	SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_THREADS=$(TOOL_THREADS) \
	SYNTH_OUT=$(5) SYNTH_NETLIST=$(6) \
	$(SYNTH_CMD) --run-record $(5)/run.json $(SYNTH_SCRIPT) > $(5)/synth.log 2>&1 \
	  || { tail -n 30 $(5)/synth.log; exit 1; }
	! grep "SDC-002" $(5)/synth.log || { echo "synthesis: a constraint could not be applied"; exit 1; }
	$(SYNTH_CMD) counts --lib $$(cat $(4)/liberty_ss.txt | tr '\n' ' ' | sed 's/ *$$//; s/ / --lib /g') \
	  $$(cat $(4)/macro_liberty.txt | sed 's/^/--lib /' | tr '\n' ' ') \
	  --top $(1) -o $(5)/cell_count.rpt $(6)
endef

# ----------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------

EQUIV_TEMPLATE        := $(TOOLS_DIR)/eqcheck_job.yaml.in
EQUIV_NAMES_TEMPLATE  := $(TOOLS_DIR)/eqcheck_names_job.yaml.in
EQUIV_COPIES_TEMPLATE := $(TOOLS_DIR)/eqcheck_copies_job.yaml.in
EQUIV_WALL_S          ?= 3600
EQUIV_CLOCKS          := clk, pclk
EQUIV_REMOVED         := scan_out

# $(call equiv_check,top,lib dir,template,work dir)
# The checker refuses paths through links and inputs in its own folder, so it
# runs in the real work folder with its inputs copied one level below.
define equiv_check
	sed -e 's|@TOP@|$(1)|g' \
	    -e "s|@LIBS@|$$(cat $(2)/liberty_ss.txt $(2)/macro_liberty.txt | xargs realpath | sed "s/.*/'&'/" | paste -sd, -)|" \
	    -e "s|@CLOCKS@|$(EQUIV_CLOCKS)|" \
	    -e "s|@PHYSICAL@|$$(awk -F'\t' '$$3 == "physical" {print $$1}' $(2)/cells.tsv | paste -sd, - | sed 's/,/, /g')|" \
	    -e 's|@THREADS@|$(TOOL_THREADS)|' -e 's|@WALL@|$(EQUIV_WALL_S)|' \
	    $(3) > $(4)/job.yaml
	work=$$(realpath $(4)); cd $$work && $(EQUIV_CMD) --config job.yaml > eqcheck.log 2>&1; \
	  status=$$?; tail -n 15 $$work/eqcheck.log; \
	  if [ $$status -ne 0 ]; then echo "equivalence: exit $$status, not proved"; exit 1; fi
endef

# $(call equiv_run,top,rtl list,lib dir,netlist,stages dir,work dir)
define equiv_run
	rm -rf $(6) && mkdir -p $(6)/in
	$(SYNTH_CMD) ref --threads $(TOOL_THREADS) --top $(1) \
	  $$(sed 's/^/--lib /' $(3)/liberty_ss.txt $(3)/macro_liberty.txt | tr '\n' ' ') \
	  $(foreach port,$(EQUIV_REMOVED),--remove-port $(port)) \
	  --findings $(6)/in/ref.findings -o $(6)/in/ref.v $$(cat $(2)) > $(6)/ref.log 2>&1 \
	  || { tail -n 20 $(6)/ref.log; exit 1; }
	python3 scripts/netlist_drop_ports.py --top $(1) $(foreach port,$(EQUIV_REMOVED),--port $(port)) \
	  $(4) $(6)/in/net.v
	cp -r $(5) $(6)/in/stages
	$(call equiv_check,$(1),$(3),$(EQUIV_TEMPLATE),$(6))
endef

# $(call equiv_netlists,top,lib dir,golden netlist,netlist,template,work dir)
define equiv_netlists
	rm -rf $(6) && mkdir -p $(6)/in
	python3 scripts/netlist_drop_ports.py --top $(1) $(foreach port,$(EQUIV_REMOVED),--port $(port)) \
	  $(3) $(6)/in/golden.v
	python3 scripts/netlist_drop_ports.py --top $(1) $(foreach port,$(EQUIV_REMOVED),--port $(port)) \
	  $(4) $(6)/in/net.v
	$(call equiv_check,$(1),$(2),$(5),$(6))
endef

# $(call equiv_layout_run,top,rtl list,lib dir,netlist,stages dir,work dir,edit report)
# Registers behind the tree builder's copies of a clock gate find no partner
# in the RTL, and neither do spares that a metal-only change took. The RTL is
# therefore proved against a view of the netlist, with the copies joined and
# those spares named after the cells of the edit report. The view is proved
# against the copies joined, and that against the netlist register by register.
define equiv_layout_run
	rm -rf $(6) && mkdir -p $(6)
	python3 scripts/netlist_view.py --top $(1) $(if $(7),--plan $(7)) \
	  --joined $(6)/joined.v --view $(6)/view.v $(4)
	$(call equiv_run,$(1),$(2),$(3),$(6)/view.v,$(5),$(6)/rtl)
	$(call equiv_netlists,$(1),$(3),$(6)/view.v,$(6)/joined.v,$(EQUIV_NAMES_TEMPLATE),$(6)/names)
	$(call equiv_netlists,$(1),$(3),$(6)/joined.v,$(4),$(EQUIV_COPIES_TEMPLATE),$(6)/copies)
endef

endif
