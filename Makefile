# ----------------------------------------------------------------
# Makefile
# Front end, layout stages and hand-off views of zouk_rpn
# ----------------------------------------------------------------

TOP          := zouk_rpn
TOOLS_MK     ?= tools/tools.mk

# ----------------------------------------------------------------
# Speed grade
# ----------------------------------------------------------------
# One layout is closed at the faster grade and signed off at both. The
# constraints read the clk period and the crossing bound from the
# environment, in ps.
GRADE        ?= 950
GRADES       := 950 850
PERIOD_950   := 1052
PERIOD_850   := 1176

ifeq ($(PERIOD_$(GRADE)),)
$(error GRADE must be one of $(GRADES))
endif
export CLK_PERIOD_PS := $(PERIOD_$(GRADE))
export CROSSING_PS   := $(PERIOD_$(GRADE))
GRADE_LINE   := CLK_PERIOD_PS=$(CLK_PERIOD_PS) CROSSING_PS=$(CROSSING_PS)

# ----------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------
# The block and its compact derivative are two floorplans of one netlist.
# Each has its own settings folder, build folders and sign-off
# configurations.
FLOORPLAN    ?= block
FLOORPLANS   := block compact
SUFFIX_block   :=
SUFFIX_compact := _compact

ifeq ($(filter $(FLOORPLAN),$(FLOORPLANS)),)
$(error FLOORPLAN must be one of $(FLOORPLANS))
endif
export FLOORPLAN
FP           := $(SUFFIX_$(FLOORPLAN))

FRONTEND_MK  ?= scripts/frontend.mk

ifeq ($(wildcard $(TOOLS_MK)),)
$(error $(TOOLS_MK) is missing: it names the tools' commands, see tools/README.rst)
endif
ifeq ($(wildcard $(FRONTEND_MK)),)
$(error $(FRONTEND_MK) is missing: it holds the lib, synth, audit and equiv targets)
endif
include $(TOOLS_MK)
include $(FRONTEND_MK)

ifeq ($(strip $(PNR_CMD)),)
$(error $(TOOLS_MK) does not name the layout command (PNR_CMD))
endif

# ----------------------------------------------------------------
# Paths
# ----------------------------------------------------------------
PYTHON       ?= python3
KIT_PYTHON   ?= $(or $(PYTHON_EXE),python3)
DRAW         ?= openroad
SIGNOFF      ?= signoff
# Jobs of a sign-off run, so that two runs can share the machine
SIGNOFF_JOBS ?= 8
THREADS      := 8
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

LIB_DIR      ?= build/lib
HANDOFF      ?= build/layout$(FP)
VIEW_SDC     ?= constraints/func.sdc
SHIFT_SDC    ?= constraints/shift.sdc
CONFIG_NAME  := $(TOP)$(FP)
SIGNOFF_CONFIG ?= signoff/$(CONFIG_NAME)_950.toml
SIGNOFF_CONFIGS := $(GRADES:%=signoff/$(CONFIG_NAME)_%.toml)
SIGNOFF_CONFIGS := $(subst _850.toml,.toml,$(SIGNOFF_CONFIGS))
SIGNOFF_OUT  ?= build/signoff
SPARE_PREFIX := $(shell sed -n "s/^set spare_prefix *//p" flow/settings/spares.tcl)
NETLIST      ?= build/synth/$(TOP).v
SDC_FILE     ?= constraints/func.sdc
# PNR_DIR is exported to the layout sessions, so a make for the other
# floorplan takes it only from its own command line.
ifneq ($(origin PNR_DIR),command line)
PNR_DIR      := build/pnr$(FP)
endif
FRONTEND     ?= lib synth

LIB_LISTS     = $(addprefix $(LIB_DIR)/,lef.txt liberty_ss.txt liberty_ff.txt macro_liberty.txt)
FLOW         := flow
SETTINGS     := $(sort $(wildcard $(FLOW)/settings/*.tcl)) $(sort $(wildcard $(FLOW)/settings/$(FLOORPLAN)/*.tcl))
COMMON       := $(FLOW)/common.tcl $(FLOW)/layer_rc.tcl $(FLOW)/checks.tcl $(SETTINGS) $(PNR_TIMER_TCL)
P            := $(PNR_DIR)

export FLOW_DIR     = $(abspath $(FLOW))
export LIB_DIR     := $(abspath $(LIB_DIR))
export PNR_DIR     := $(abspath $(P))
export NETLIST     := $(abspath $(NETLIST))
export SDC_FILE    := $(abspath $(SDC_FILE))
export VIEW_SDC    := $(abspath $(VIEW_SDC))
export SHIFT_SDC   := $(abspath $(SHIFT_SDC))
export PLATFORM_DIR
export QT_QPA_PLATFORM = offscreen

.PHONY: floorplan grid place cts route finish views gds image handoff early hold-report hold-shift view-check pin-table \
        signoff-layout check-floorplan check-floorplan-bad check-spares-bad outline clean-pnr FORCE \
        signoff-floorplan derivative-compare congestion floorplan-paths floorplan-paths-bad ci-compact \
        gate-enables power-breakdown ci ci-function ci-equiv signoff clock-report clock-balance release-compare release-compare-bad setup-paths control-slack vt-share

# ----------------------------------------------------------------
# Stage runner
# ----------------------------------------------------------------
# Each stage reruns only when the hash of its inputs changes, so an
# edited comment in a script reruns it and a touched file does not.
define run_stage
	@mkdir -p $(P)/logs
	@echo "== $(1)"
	@/usr/bin/time -f "$(1): %e s wall, %M kB" -o $(P)/logs/$(1).time \
	  $(PNR_CMD) -exit -no_init -threads $(THREADS) -log $(P)/logs/$(1).log $(FLOW)/$(1).tcl \
	  > /dev/null || { tail -20 $(P)/logs/$(1).log; exit 1; }
	@$(PYTHON) $(FLOW)/check_log.py $(P)/logs/$(1).log
	@cat $(P)/logs/$(1).time
endef

$(P) $(P)/logs:
	@mkdir -p $@

# The grade is stamped like a file, so a change of grade reruns the stages.
ifneq ($(GRADE_LINE),$(strip $(file < $(P)/grade.txt)))
$(shell mkdir -p $(P) && echo '$(GRADE_LINE)' > $(P)/grade.txt)
endif

# A run that only writes the views of a finished database elsewhere, such
# as the ECO's, sets VIEWS_ONLY and sees no stage rules, so that it cannot
# restamp or rebuild a stage in that folder.
ifndef VIEWS_ONLY

$(P)/lib.hash: FORCE | $(P)
	@test -f $(LIB_DIR)/lef.txt || { echo "$(LIB_DIR)/lef.txt is missing: run make lib"; exit 1; }
	@$(PYTHON) $(FLOW)/stamp.py $@ $(LIB_LISTS) $(shell cat $(LIB_LISTS) 2>/dev/null)

$(P)/design.hash: FORCE | $(P)
	@test -f $(NETLIST) || { echo "$(NETLIST) is missing: run make synth"; exit 1; }
	@$(PYTHON) $(FLOW)/stamp.py $@ $(NETLIST) $(SDC_FILE) $(P)/grade.txt

# ----------------------------------------------------------------
# Floorplan plan, die, macros and pins
# ----------------------------------------------------------------
$(P)/plan.hash: $(P)/design.hash FORCE
	@$(PYTHON) $(FLOW)/stamp.py $@ $< $(FLOW)/floorplan.py $(FLOW)/settings.py $(SETTINGS)

$(P)/plan.tcl: $(P)/plan.hash
	$(PYTHON) $(FLOW)/floorplan.py --netlist $(NETLIST) --tcl $@ --json $(P)/plan.json

$(P)/1_floorplan.hash: $(P)/plan.hash $(P)/lib.hash FORCE
	@$(PYTHON) $(FLOW)/stamp.py $@ $(P)/plan.hash $(P)/lib.hash $(FLOW)/1_floorplan.tcl $(COMMON)

$(P)/1_floorplan.odb: $(P)/1_floorplan.hash $(P)/plan.tcl
	$(call run_stage,1_floorplan)

# ----------------------------------------------------------------
# Stages after the floorplan
# ----------------------------------------------------------------
# stage_rule(name, previous stage, extra inputs)
define stage_rule
$(P)/$(1).hash: $(P)/$(2).hash $(3) FORCE
	@$(PYTHON) $(FLOW)/stamp.py $$@ $(P)/$(2).hash $(FLOW)/$(1).tcl $(COMMON) $(3)

$(P)/$(1).odb: $(P)/$(1).hash $(P)/$(2).odb $(4)
	$$(call run_stage,$(1))
endef

$(eval $(call stage_rule,2_grid,1_floorplan))
$(eval $(call stage_rule,3_scan_swap,2_grid))
$(eval $(call stage_rule,4_global_place,3_scan_swap))

$(P)/scan_chains.hash: $(P)/4_global_place.hash FORCE
	@$(PYTHON) $(FLOW)/stamp.py $@ $< $(FLOW)/scan.py $(FLOW)/settings.py $(SETTINGS)

$(P)/scan_chains.tcl: $(P)/scan_chains.hash $(P)/4_global_place.odb
	$(PYTHON) $(FLOW)/scan.py --flops $(P)/scan_flops.tsv --tcl $@ --report $(P)/scan_chains.json

$(eval $(call stage_rule,5_scan_stitch,4_global_place,$(P)/scan_chains.hash,$(P)/scan_chains.tcl))
$(eval $(call stage_rule,6_detail_place,5_scan_stitch))
$(eval $(call stage_rule,6_spares,6_detail_place))
$(eval $(call stage_rule,7_cts,6_spares,$(FLOW)/clock_balance.tcl $(TOOLS_MK)))

# The chains are stitched again once the tree stands, in the order of
# its clock gates and leaf nets.
$(P)/scan_order.hash: $(P)/7_cts.hash FORCE
	@$(PYTHON) $(FLOW)/stamp.py $@ $< $(FLOW)/scan.py $(FLOW)/settings.py $(SETTINGS)

$(P)/scan_order.tcl: $(P)/scan_order.hash $(P)/7_cts.odb
	$(PYTHON) $(FLOW)/scan.py --flops $(P)/scan_flops.tsv --clocks $(P)/scan_clocks.tsv \
	  --tcl $@ --report $(P)/scan_order.json

$(eval $(call stage_rule,7_restitch,7_cts,$(P)/scan_order.hash,$(P)/scan_order.tcl))
$(eval $(call stage_rule,7_repair,7_restitch))
$(eval $(call stage_rule,7_shift_hold,7_repair,$(SHIFT_SDC)))
$(eval $(call stage_rule,8_global_route,7_shift_hold))
$(eval $(call stage_rule,9_detail_route,8_global_route))
$(eval $(call stage_rule,9_eco_func,9_detail_route,$(FLOW)/eco.tcl))
$(eval $(call stage_rule,9_eco_shift,9_eco_func,$(FLOW)/eco.tcl $(SHIFT_SDC)))
$(eval $(call stage_rule,10_finish,9_eco_shift))

endif

# ----------------------------------------------------------------
# Stage targets
# ----------------------------------------------------------------
floorplan: $(FRONTEND) $(P)/1_floorplan.odb
grid:      $(FRONTEND) $(P)/2_grid.odb
cts:       place $(P)/7_shift_hold.odb
route:     cts $(P)/9_eco_shift.odb
finish:    route $(P)/10_finish.odb

place: $(FRONTEND) $(P)/6_spares.odb
	$(PYTHON) scripts/check_floorplan.py --def $(P)/6_spares.def \
	  --plan $(P)/plan.json --chains $(P)/scan_chains.json

check-floorplan:
	$(PYTHON) scripts/check_floorplan.py --def $(P)/6_spares.def \
	  --plan $(P)/plan.json --chains $(P)/scan_chains.json

# ----------------------------------------------------------------
# Outline from the synthesized netlist
# ----------------------------------------------------------------
# Run by hand at the first synthesis only. The result is committed and
# the layout never recomputes it. The derivative is sized from the block's
# frozen outline.
OUTLINE_FROM_block   = --netlist $(NETLIST)
OUTLINE_FROM_compact = --derive-from $(FLOW)/settings/block/outline.tcl

outline: $(FRONTEND)
	$(PYTHON) $(FLOW)/outline.py $(OUTLINE_FROM_$(FLOORPLAN)) --lib-dir $(LIB_DIR) \
	  --write $(FLOW)/settings/$(FLOORPLAN)/outline.tcl

# ----------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------
$(P)/$(TOP).gds: $(P)/10_finish.odb $(FLOW)/merge_gds.py
	$(KIT_PYTHON) $(FLOW)/merge_gds.py --def $(P)/10_finish.def --lib-dir $(LIB_DIR) \
	  --platform $(PLATFORM_DIR) --top $(TOP) --out $@ > $(P)/logs/merge_gds.log
	@tail -1 $(P)/logs/merge_gds.log

$(P)/$(TOP).png $(P)/$(TOP)_density.png &: $(P)/10_finish.odb $(FLOW)/draw.tcl $(FLOW)/draw_view.tcl \
    $(SETTINGS)
	$(DRAW) -exit -no_init -threads $(THREADS) $(FLOW)/draw.tcl > $(P)/logs/draw.log 2>&1 \
	  || { tail -5 $(P)/logs/draw.log; exit 1; }

# The sign-off procs that the SDCs source are resolved on the routed
# layout, so the hand-off copies read without the sign-off installation.
$(P)/%.sdc: $(P)/10_finish.odb $(FLOW)/handoff_sdc.tcl constraints/%.sdc
	SDC_IN=$(abspath constraints/$*.sdc) SDC_OUT=$(abspath $@) \
	  $(PNR_CMD) -exit -no_init -threads $(THREADS) -log $(P)/logs/handoff_$*.log \
	  $(FLOW)/handoff_sdc.tcl > /dev/null || { tail -20 $(P)/logs/handoff_$*.log; exit 1; }
	@$(PYTHON) $(FLOW)/check_log.py $(P)/logs/handoff_$*.log

# Each grade's functional copy from the one functional SDC
$(P)/func_%.sdc: $(P)/10_finish.odb $(FLOW)/handoff_sdc.tcl constraints/func.sdc
	CLK_PERIOD_PS=$(PERIOD_$*) CROSSING_PS=$(PERIOD_$*) \
	SDC_IN=$(abspath constraints/func.sdc) SDC_OUT=$(abspath $@) \
	  $(PNR_CMD) -exit -no_init -threads $(THREADS) -log $(P)/logs/handoff_func_$*.log \
	  $(FLOW)/handoff_sdc.tcl > /dev/null || { tail -20 $(P)/logs/handoff_func_$*.log; exit 1; }
	@$(PYTHON) $(FLOW)/check_log.py $(P)/logs/handoff_func_$*.log

# One corner a session, from the SDC without its input drivers
$(P)/$(TOP)_%.lib: $(P)/10_finish.odb $(FLOW)/views.tcl $(VIEW_SDC) $(PNR_TIMER_TCL)
	VIEW_CORNER=$* $(PNR_CMD) -exit -no_init -threads $(THREADS) \
	  -log $(P)/logs/views_$*.log $(FLOW)/views.tcl > /dev/null
	@$(PYTHON) $(FLOW)/check_log.py $(P)/logs/views_$*.log

# Insertion delay and skew of both clocks on the routed database
$(P)/clocks.rpt: $(P)/10_finish.odb $(FLOW)/report_clocks.tcl
	$(PNR_CMD) -exit -no_init -threads $(THREADS) -log $(P)/logs/clocks.log \
	  $(FLOW)/report_clocks.tcl > /dev/null
	@sed -n '/^corner/,$$p' $(P)/logs/clocks.log > $@
	@cat $@

clock-report: $(P)/clocks.rpt

# Mean clock arrival of each root branch against the clock's mean, and
# the lead of every SRAM clock pin, on extracted wires at each corner.
# The fast corner's branches must lie within the tree stage's limit.
$(P)/clock_branches_%.rpt: $(P)/10_finish.odb $(FLOW)/clock_branches.tcl $(FLOW)/clock_balance.tcl
	@mkdir -p $(P)/logs
	BRANCH_CORNER=$* $(PNR_CMD) -exit -no_init -threads $(THREADS) -log $(P)/logs/clock_branches_$*.log \
	  $(FLOW)/clock_branches.tcl > /dev/null || { tail -5 $(P)/logs/clock_branches_$*.log; mv -f $@ $@.failed; exit 1; }
	@$(PYTHON) $(FLOW)/check_log.py $(P)/logs/clock_branches_$*.log
	@cat $@

clock-balance: $(P)/clock_branches_slow.rpt $(P)/clock_branches_fast.rpt

# Worst hold path through every hold cell of the final layout, in both
# modes, and the classes of the endpoints that they repair
$(P)/hold_paths_%.tsv: $(P)/10_finish.odb $(FLOW)/hold_paths.tcl
	HOLD_STAGE=10_finish HOLD_SDC=$(abspath constraints/$*.sdc) HOLD_SPEF=$(abspath $(P)/$(TOP).spef) \
	HOLD_OUT=$(abspath $@) $(PNR_CMD) -exit -no_init -threads $(THREADS) \
	  -log $(P)/logs/hold_paths_$*.log $(FLOW)/hold_paths.tcl > /dev/null
	@$(PYTHON) $(FLOW)/check_log.py $(P)/logs/hold_paths_$*.log

$(P)/hold_classes.rpt: $(P)/hold_paths_func.tsv $(P)/hold_paths_shift.tsv $(FLOW)/hold_classes.py
	$(PYTHON) $(FLOW)/hold_classes.py --netlist $(P)/$(TOP).v --lef $$(cat $(LIB_DIR)/lef.txt) \
	  --paths $(P)/hold_paths_func.tsv $(P)/hold_paths_shift.tsv --out $@

hold-report: $(P)/hold_classes.rpt

# Slack that the placement and global-route estimates lose once the same
# layout is extracted, the ground of the repair margins
$(P)/slack_%.tsv: $(P)/10_finish.odb $(FLOW)/slack_dump.tcl
	mode=$$(echo $* | cut -d_ -f1); wires=$$(echo $* | cut -d_ -f2); \
	DUMP_STAGE=10_finish DUMP_SDC=$(abspath constraints)/$$mode.sdc DUMP_PARASITICS=$$wires \
	DUMP_SPEF=$(abspath $(P)/$(TOP).spef) DUMP_OUT=$(abspath $@) $(PNR_CMD) -exit -no_init -threads 4 \
	  -log $(P)/logs/slack_$*.log $(FLOW)/slack_dump.tcl > /dev/null
	@$(PYTHON) $(FLOW)/check_log.py $(P)/logs/slack_$*.log

$(P)/hold_shift_%.rpt: $(P)/slack_%_spef.tsv $(P)/slack_%_placement.tsv $(P)/slack_%_global.tsv $(FLOW)/hold_shift.py
	$(PYTHON) $(FLOW)/hold_shift.py --routed $< --estimate placement=$(P)/slack_$*_placement.tsv \
	  global=$(P)/slack_$*_global.tsv --out $@

hold-shift: $(P)/hold_shift_func.rpt $(P)/hold_shift_shift.rpt

# Worst setup path of every endpoint below the bound, by unit and path
# class, on extracted wires once routed and on placement estimates before
PATHS_BOUND ?= 0
PATHS_STAGE ?= 10_finish

$(P)/setup_paths_%.tsv: $(P)/%.odb $(FLOW)/setup_paths.tcl
	wires=$$(case $* in 10_finish) echo spef;; 8_global_route|9_*) echo global;; *) echo placement;; esac); \
	PATHS_STAGE=$* PATHS_SDC=$(SDC_FILE) PATHS_PARASITICS=$$wires PATHS_SPEF=$(abspath $(P)/$(TOP).spef) \
	PATHS_SLACK_MAX=$(PATHS_BOUND) PATHS_OUT=$(abspath $@) $(PNR_CMD) -exit -no_init -threads $(THREADS) \
	  -log $(P)/logs/setup_paths_$*.log $(FLOW)/setup_paths.tcl > /dev/null
	@$(PYTHON) $(FLOW)/check_log.py $(P)/logs/setup_paths_$*.log

$(P)/setup_paths_%.rst: $(P)/setup_paths_%.tsv scripts/endpoint_table.py
	$(PYTHON) scripts/endpoint_table.py --paths $< --bound $(PATHS_BOUND) \
	  --title "Setup endpoints at $*, $(GRADE) MHz grade" --rst $@

setup-paths: $(P)/setup_paths_$(PATHS_STAGE).rst

# Setup slack of every endpoint of the control units, the room that a
# metal-only change has at this grade
$(P)/control_slack.tsv: $(P)/10_finish.odb $(FLOW)/setup_paths.tcl
	PATHS_STAGE=10_finish PATHS_SDC=$(SDC_FILE) PATHS_PARASITICS=spef PATHS_SPEF=$(abspath $(P)/$(TOP).spef) \
	PATHS_SLACK_MAX=100000 PATHS_OUT=$(abspath $@) $(PNR_CMD) -exit -no_init -threads $(THREADS) \
	  -log $(P)/logs/control_slack.log $(FLOW)/setup_paths.tcl > /dev/null
	@$(PYTHON) $(FLOW)/check_log.py $(P)/logs/control_slack.log

$(P)/control_slack.rst: $(P)/control_slack.tsv scripts/control_slack.py
	$(PYTHON) scripts/control_slack.py --paths $< --title "Control unit endpoints, $(GRADE) MHz grade" --rst $@

control-slack: $(P)/control_slack.rst

# SLVT share of the logic cells after each stage that sizes or adds cells
VT_STAGES := 3_scan_swap 6_detail_place 6_spares 7_cts 7_repair 7_shift_hold 8_global_route 9_detail_route \
             9_eco_func 9_eco_shift 10_finish

$(P)/vt_share.tsv: $(P)/10_finish.odb scripts/vt_share.py
	$(PYTHON) scripts/vt_share.py --cells $(LIB_DIR)/cells.tsv --out $@ $(VT_STAGES:%=$(P)/%.def)

vt-share: $(P)/vt_share.tsv

.SECONDARY:

views: $(P)/$(TOP)_slow.lib $(P)/$(TOP)_fast.lib
gds:   $(P)/$(TOP).gds
image: $(P)/$(TOP).png $(P)/$(TOP)_density.png

HANDOFF_FILES := $(TOP).def $(TOP).v $(TOP).lef $(TOP).spef $(TOP).gds \
                 $(TOP)_slow.lib $(TOP)_fast.lib $(TOP).png scan_chains.json

$(P)/$(TOP).v $(P)/$(TOP).box.lef $(P)/$(TOP).spef: $(P)/10_finish.odb ;

# The abstract's obstructions cover the bounding box, so they are cut
# back to the L and the notch stays free for the parent's router.
$(P)/$(TOP).lef: $(P)/$(TOP).box.lef $(FLOW)/abstract_outline.py
	$(PYTHON) $(FLOW)/abstract_outline.py --lef $< --plan $(P)/plan.json --out $@

$(HANDOFF)/$(TOP).def: $(P)/10_finish.odb
	@mkdir -p $(HANDOFF)
	cp $(P)/10_finish.def $@

$(HANDOFF)/scan_chains.json: $(P)/scan_order.json
	@mkdir -p $(HANDOFF)
	cp $< $@

$(HANDOFF)/%: $(P)/%
	@mkdir -p $(HANDOFF)
	cp $< $@

# The final netlist goes out with its cell audit beside it.
handoff: finish $(addprefix $(HANDOFF)/,$(HANDOFF_FILES)) $(HANDOFF)/shift.sdc $(GRADES:%=$(HANDOFF)/func_%.sdc)
	$(MAKE) audit AUDIT_NETLIST=$(HANDOFF)/$(TOP).v FRONTEND=

# ----------------------------------------------------------------
# Views read back in fresh sessions
# ----------------------------------------------------------------
# The abstract and both timing models in a parent that instantiates the
# block, the netlist with SPEF and the hand-off SDC timed flat at each
# corner and mode, and the models' port timing against the flat timing.
STA        ?= sta
VIEW_CHECK := $(P)/view_check
view_env    = SDC_DIR=$(PNR_DIR) CHECK_DIR=$(abspath $(VIEW_CHECK))_$(1)
VIEW_INPUTS = $(addprefix $(P)/,$(TOP).v $(TOP).spef $(TOP).lef $(TOP)_slow.lib $(TOP)_fast.lib shift.sdc \
              $(GRADES:%=func_%.sdc))

$(VIEW_CHECK)_%/port_timing.rst: $(VIEW_INPUTS) scripts/compare_views.py $(wildcard $(FLOW)/view_check_*.tcl)
	@mkdir -p $(VIEW_CHECK)_$*
	$(PYTHON) scripts/compare_views.py parent --netlist $(P)/$(TOP).v --top $(TOP) \
	  --lef $(P)/$(TOP).lef --liberty $(P)/$(TOP)_slow.lib --liberty $(P)/$(TOP)_fast.lib \
	  --out $(VIEW_CHECK)_$*/parent.v
	$(call view_env,$*) $(PNR_CMD) -exit -no_init -threads $(THREADS) -log $(VIEW_CHECK)_$*/abstract.log \
	  $(FLOW)/view_check_abstract.tcl > /dev/null || { tail -20 $(VIEW_CHECK)_$*/abstract.log; exit 1; }
	@for corner in slow fast; do \
	  for mode in func_$* shift; do \
	    log=$(VIEW_CHECK)_$*/flat_$${mode}_$$corner.log; echo "== flat timing, $$mode, $$corner"; \
	    VIEW_CORNER=$$corner VIEW_MODE=$$mode $(call view_env,$*) $(STA) -no_init -no_splash \
	      -threads $(THREADS) -exit $(FLOW)/view_check_flat.tcl > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	  done; \
	  log=$(VIEW_CHECK)_$*/model_$$corner.log; echo "== timing model, $$corner"; \
	  VIEW_CORNER=$$corner VIEW_MODE=func_$* $(call view_env,$*) $(STA) -no_init -no_splash \
	    -threads $(THREADS) -exit $(FLOW)/view_check_model.tcl > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	done
	$(PYTHON) scripts/compare_views.py compare --tolerance 5 \
	  --flat slow=$(VIEW_CHECK)_$*/flat_slow.csv --flat fast=$(VIEW_CHECK)_$*/flat_fast.csv \
	  --model slow=$(VIEW_CHECK)_$*/model_slow.csv --model fast=$(VIEW_CHECK)_$*/model_fast.csv \
	  --logs $(VIEW_CHECK)_$*/abstract.log $(VIEW_CHECK)_$*/flat_*.log $(VIEW_CHECK)_$*/model_*.log \
	  --csv $(VIEW_CHECK)_$*/port_timing.csv --rst $@

view-check: $(GRADES:%=$(VIEW_CHECK)_%/port_timing.rst)

$(P)/pins.rst: $(P)/$(TOP).lef $(P)/plan.json scripts/pin_table.py $(FLOW)/settings/floorplan.tcl
	$(PYTHON) scripts/pin_table.py --lef $(P)/$(TOP).lef --plan $(P)/plan.json > $@

pin-table: $(P)/pins.rst

# ----------------------------------------------------------------
# Sign-off on the layout
# ----------------------------------------------------------------
early: place
	@for config in $(SIGNOFF_CONFIGS); do \
	  name=$$(basename $$config .toml); \
	  $(SIGNOFF) run $$config --early $(P)/6_spares.def --out $(SIGNOFF_OUT)/$$name.early || exit 1; \
	done

# The layout checks alone, to shake out the flow between full runs
LAYOUT_CHECKS := slack,electrical,placement,macros,grid,routing,antenna

signoff-layout: handoff
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only $(LAYOUT_CHECKS) -j $(THREADS) --out $(SIGNOFF_OUT)/$(CONFIG_NAME).layout

clean-pnr:
	rm -rf $(P)

# ----------------------------------------------------------------
# Floorplan check on its bad case
# ----------------------------------------------------------------
# The block's case breaks orientation, the corner channel, halos, a pin
# side, a pin span, the grid layers and chain balance. The derivative's
# case has its outline and breaks the row strips under the notch, the
# channel's reach, a pin side, the test group's span, the grid layers,
# chain balance and its utilization. The check must fail on each.
BAD_FLOORPLAN_block   := tests/cases/bad_floorplan
BAD_FLOORPLAN_compact := tests/cases/bad_floorplan_compact
BAD_FAULTS_block      := "is MX" "corner channel" "not on the notch edge" "lacks M8 or M9" "differ by" \
                         "anchor leaves its span" "group anchor are not in the middle third"
BAD_FAULTS_compact    := "leaves a 11.70 um strip" "lies in the corner channel" "not the 14.04 um channel" \
                         "not on the notch edge" "test leaves its span" "lacks M8 or M9" "differ by" \
                         "utilization 37.3% outside"
BAD_FLOORPLAN         := $(BAD_FLOORPLAN_$(FLOORPLAN))

check-floorplan-bad: | $(P)
	@$(PYTHON) scripts/check_floorplan.py --def $(BAD_FLOORPLAN)/placed.def \
	  --plan $(BAD_FLOORPLAN)/plan.json --chains $(BAD_FLOORPLAN)/chains.json \
	  > $(P)/check_floorplan_bad.log 2>&1 && { echo "check_floorplan passed a bad floorplan"; exit 1; } ; \
	for fault in $(BAD_FAULTS_$(FLOORPLAN)); do \
	  grep -q "FAIL.*$$fault" $(P)/check_floorplan_bad.log || { echo "missed: $$fault"; exit 1; }; \
	done; echo "check_floorplan rejects the bad case of the $(FLOORPLAN) floorplan"

# The group table stops on a floorplan that has no endpoint in a group.
floorplan-paths-bad: | $(P)
	@$(PYTHON) scripts/floorplan_paths.py --paths case=tests/cases/floorplan_paths/lanes_only.tsv \
	  --title "Bad case" --rst $(P)/floorplan_paths_bad.rst > $(P)/floorplan_paths_bad.log 2>&1 \
	  && { echo "floorplan_paths passed paths without an NMS group"; exit 1; }; \
	grep -q "no endpoint in group NMS loop" $(P)/floorplan_paths_bad.log || { echo "missed: the empty NMS group"; exit 1; }; \
	echo "floorplan_paths rejects the bad case"

# ----------------------------------------------------------------
# Spare grid check on its bad case
# ----------------------------------------------------------------
# The placed database loses its first coarse cluster, so the check must
# fail on that square.
check-spares-bad: place
	@cluster=$$(grep -o '"name": "g[0-9_]*"' $(P)/spares.json | head -1 | cut -d'"' -f4); \
	test -n "$$cluster" || { echo "no coarse spare cluster in $(P)/spares.json"; exit 1; }; \
	grep -v -E "^ +- $(SPARE_PREFIX)_$${cluster}_[^ ]+ [^ (]+ \+ (FIXED|PLACED)" $(P)/6_spares.def > $(P)/spares_bad.def; \
	$(PYTHON) scripts/check_floorplan.py --def $(P)/spares_bad.def --plan $(P)/plan.json \
	  --chains $(P)/scan_chains.json > $(P)/check_spares_bad.log 2>&1 \
	  && { echo "check_floorplan passed a grid without cluster $$cluster"; exit 1; }; \
	grep -q "FAIL 1 squares of the spare grid have no complete cluster" $(P)/check_spares_bad.log \
	  || { echo "check_floorplan failed without the missing square, see $(P)/check_spares_bad.log"; exit 1; }; \
	echo "check_floorplan rejects the grid without cluster $$cluster"

# ----------------------------------------------------------------
# Release comparison on its bad case
# ----------------------------------------------------------------
# The committed case moves a pin, swaps two pins along the south edge,
# cuts an obstruction and delays one arc, so the comparison must fail
# on the abstract and still list the arc.
RELEASE_CASE := tests/cases/release_compare

release-compare-bad: | $(P)
	@$(PYTHON) scripts/compare_releases.py --base-lef $(RELEASE_CASE)/base.lef --new-lef $(RELEASE_CASE)/new.lef \
	  --base-liberty slow=$(RELEASE_CASE)/base_slow.lib --base-liberty fast=$(RELEASE_CASE)/base_fast.lib \
	  --new-liberty slow=$(RELEASE_CASE)/new_slow.lib --new-liberty fast=$(RELEASE_CASE)/new_fast.lib \
	  --rst $(P)/release_compare_bad.rst --csv $(P)/release_compare_bad.csv \
	  > $(P)/release_compare_bad.log 2>&1 && { echo "compare_releases passed a bad release"; exit 1; } ; \
	for fault in "pin c: M5 shapes changed" "obstruction on M3 changed" "pin order on south edge changed"; do \
	  grep -q "FAIL $$fault" $(P)/release_compare_bad.log || { echo "missed: $$fault"; exit 1; }; \
	done; \
	grep -q "^abstract: 5 differences" $(P)/release_compare_bad.log || { echo "missed: the summary line"; exit 1; }; \
	$(PYTHON) scripts/compare_releases.py --derivative --base-lef $(RELEASE_CASE)/base.lef --new-lef $(RELEASE_CASE)/new.lef \
	  --base-liberty slow=$(RELEASE_CASE)/base_slow.lib --base-liberty fast=$(RELEASE_CASE)/base_fast.lib \
	  --new-liberty slow=$(RELEASE_CASE)/new_slow.lib --new-liberty fast=$(RELEASE_CASE)/new_fast.lib \
	  > $(P)/derivative_compare_bad.log 2>&1 && { echo "compare_releases passed a derivative with swapped pins"; exit 1; } ; \
	grep -q "FAIL pin order on south edge changed" $(P)/derivative_compare_bad.log \
	  || { echo "missed: the pin order in derivative mode"; exit 1; }; \
	grep -q "slow: y clk rising_edge non_unate differs by 12 ps" $(P)/release_compare_bad.log \
	  && grep -q "^slow,y,clk rising_edge non_unate,.*,12,ps,differs," $(P)/release_compare_bad.csv \
	  || { echo "missed: the slow clk to y arc"; exit 1; }; \
	echo "compare_releases rejects the bad case"

# ----------------------------------------------------------------
# Comparison with the last release
# ----------------------------------------------------------------
# The abstract must equal the last release's, and every difference of
# the timing models is listed by port.
LAST_RELEASE  := 1.6
RELEASE_VIEWS := $(addprefix build/releases/$(LAST_RELEASE)/,$(TOP).lef $(TOP)_slow.lib $(TOP)_fast.lib)
RELEASE_OUT   := $(HANDOFF)/release_compare

build/releases/%: releases/%.gz
	@mkdir -p $(dir $@)
	gunzip -c $< > $@

$(RELEASE_OUT).rst: $(RELEASE_VIEWS) $(addprefix $(HANDOFF)/,$(TOP).lef $(TOP)_slow.lib $(TOP)_fast.lib) \
    scripts/compare_releases.py
	$(PYTHON) scripts/compare_releases.py --base-lef $(word 1,$(RELEASE_VIEWS)) --new-lef $(HANDOFF)/$(TOP).lef \
	  --base-liberty slow=$(word 2,$(RELEASE_VIEWS)) --base-liberty fast=$(word 3,$(RELEASE_VIEWS)) \
	  --new-liberty slow=$(HANDOFF)/$(TOP)_slow.lib --new-liberty fast=$(HANDOFF)/$(TOP)_fast.lib \
	  --rst $@ --csv $(RELEASE_OUT).csv

release-compare: $(RELEASE_OUT).rst

# ----------------------------------------------------------------
# Derivative against the block
# ----------------------------------------------------------------
# Pins keep their edges and order, while the outline, obstructions and
# pin places move. Every arc of the timing models is listed by port.
BLOCK_VIEWS    := $(addprefix build/layout/,$(TOP).lef $(TOP)_slow.lib $(TOP)_fast.lib)
DERIVATIVE_OUT := build/layout_compact/derivative_compare

ifneq ($(FLOORPLAN),block)
$(BLOCK_VIEWS):
	$(MAKE) --no-print-directory FLOORPLAN=block handoff
endif

$(DERIVATIVE_OUT).rst: $(BLOCK_VIEWS) $(addprefix build/layout_compact/,$(TOP).lef $(TOP)_slow.lib $(TOP)_fast.lib) \
    scripts/compare_releases.py
	$(PYTHON) scripts/compare_releases.py --derivative --base-lef $(word 1,$(BLOCK_VIEWS)) \
	  --new-lef build/layout_compact/$(TOP).lef \
	  --base-liberty slow=$(word 2,$(BLOCK_VIEWS)) --base-liberty fast=$(word 3,$(BLOCK_VIEWS)) \
	  --new-liberty slow=build/layout_compact/$(TOP)_slow.lib --new-liberty fast=build/layout_compact/$(TOP)_fast.lib \
	  --rst $@ --csv $(DERIVATIVE_OUT).csv

derivative-compare: $(DERIVATIVE_OUT).rst

# ----------------------------------------------------------------
# Floorplan judged at global route
# ----------------------------------------------------------------
# Routing demand of every gcell, drawn over the macros, and the setup
# slack of the path groups that the floorplan sets, for both floorplans.
$(P)/congestion.tsv: $(P)/8_global_route.odb $(FLOW)/congestion.tcl
	$(PNR_CMD) -exit -no_init -threads $(THREADS) -log $(P)/logs/congestion.log $(FLOW)/congestion.tcl > /dev/null \
	  || { tail -5 $(P)/logs/congestion.log; exit 1; }
	@$(PYTHON) $(FLOW)/check_log.py $(P)/logs/congestion.log

$(P)/congestion.png $(P)/congestion.txt &: $(P)/congestion.tsv $(P)/plan.json scripts/congestion_map.py
	$(PYTHON) scripts/congestion_map.py --gcells $< --plan $(P)/plan.json --png $(P)/congestion.png \
	  --report $(P)/congestion.txt

congestion: $(P)/congestion.png

FLOORPLAN_PATHS := build/floorplan_paths.rst

floorplan-paths:
	@for floorplan in $(FLOORPLANS); do \
	  dir=build/pnr$$(test $$floorplan = block || echo _$$floorplan); \
	  $(MAKE) --no-print-directory FLOORPLAN=$$floorplan PATHS_BOUND=100000 $$dir/setup_paths_8_global_route.tsv \
	    || exit 1; \
	done
	$(PYTHON) scripts/floorplan_paths.py --paths block=build/pnr/setup_paths_8_global_route.tsv \
	  --paths derivative=build/pnr_compact/setup_paths_8_global_route.tsv \
	  --title "Setup at global route, SS, $(GRADE) MHz" --rst $(FLOORPLAN_PATHS)

# ----------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------
CI_CHECKS := lock,design,bench,coverage,mutants

ci-function:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only $(CI_CHECKS) -j 8 --out $(SIGNOFF_OUT)/$(CONFIG_NAME).ci

ci-equiv: place
	$(MAKE) equiv EQUIV_NETLIST=$(P)/6_spares.v EQUIV_NAME=placed FRONTEND=

# The derivative's floorplan through placement, its checks and the early
# sign-off of both its configurations
ci-compact:
	$(MAKE) --no-print-directory FLOORPLAN=compact check-floorplan-bad place check-spares-bad early

ci: ci-function unit unit-bad audit-selftest check-floorplan-bad release-compare-bad floorplan-paths-bad place check-spares-bad audit \
    ci-equiv early ci-compact

# ----------------------------------------------------------------
# Full sign-off from a clean build
# ----------------------------------------------------------------
# Both grades of the release from the sources, then the own checks on its
# netlist and database. Every configuration and check runs, and the
# target fails at the end if any of them failed.
# RECORD=--record renews the release's rows of runs/signoff.csv.
RECORD ?=

# The block is compared with the last release, the derivative with the
# block.
LAYOUT_COMPARE_block   := release-compare
LAYOUT_COMPARE_compact := derivative-compare

signoff:
	@failed=""; \
	for floorplan in $(FLOORPLANS); do \
	  $(MAKE) --no-print-directory FLOORPLAN=$$floorplan signoff-floorplan || failed="$$failed $$floorplan"; \
	done; \
	test -z "$$failed" || { echo "signoff: failed:$$failed"; exit 1; }

signoff-floorplan: handoff
	@failed=""; \
	for config in $(SIGNOFF_CONFIGS); do \
	  name=$$(basename $$config .toml); \
	  $(SIGNOFF) run $$config -j $(SIGNOFF_JOBS) $(RECORD) --out $(SIGNOFF_OUT)/$$name || failed="$$failed $$name"; \
	done; \
	$(MAKE) --no-print-directory scan-shift four-state || failed="$$failed netlist-checks"; \
	$(MAKE) --no-print-directory view-check clock-balance hold-report gate-enables $(LAYOUT_COMPARE_$(FLOORPLAN)) \
	  || failed="$$failed layout-checks"; \
	$(MAKE) --no-print-directory power-breakdown || failed="$$failed power-breakdown"; \
	test -z "$$failed" || { echo "signoff: $(FLOORPLAN) failed:$$failed"; exit 1; }

# ----------------------------------------------------------------
# SRAM clock gate enables
# ----------------------------------------------------------------
# Setup at SS and hold at FF of each SRAM clock gate's enable, at each
# grade, on extracted wires
$(P)/gate_enables_%.rpt: $(P)/10_finish.odb $(FLOW)/gate_enables.tcl
	CLK_PERIOD_PS=$(PERIOD_$*) CROSSING_PS=$(PERIOD_$*) GATE_SDC=$(SDC_FILE) GATE_SPEF=$(TOP).spef \
	GATE_OUT=$(abspath $@) $(PNR_CMD) -exit -no_init -threads $(THREADS) -log $(P)/logs/gate_enables_$*.log \
	  $(FLOW)/gate_enables.tcl > /dev/null || { tail -5 $(P)/logs/gate_enables_$*.log; exit 1; }
	@$(PYTHON) $(FLOW)/check_log.py $(P)/logs/gate_enables_$*.log
	@cat $@

gate-enables: $(GRADES:%=$(P)/gate_enables_%.rpt)

# ----------------------------------------------------------------
# Power by part
# ----------------------------------------------------------------
# The sign-off's per-instance power of each grade divided into the parts
# that the specification's power table gives.
MACRO_MW := $(shell sed -n 's/^"*fake[^ =]*"* *= *\([0-9.]*\).*/\1/p' signoff/$(CONFIG_NAME).limits.toml | sort -u)

$(SIGNOFF_OUT)/power$(FP)_%.rst: scripts/power_breakdown.py FORCE
	@test "$(words $(MACRO_MW))" = 1 || { echo "power: the limits give macro figures '$(MACRO_MW)', one value expected"; exit 1; }
	name=$(CONFIG_NAME)$(subst _850,,_$*); \
	$(PYTHON) scripts/power_breakdown.py --instances $(SIGNOFF_OUT)/$$name/power/instances.tsv \
	  --report $(SIGNOFF_OUT)/$$name/report.json --macro-mw $(MACRO_MW) \
	  --title "Power at the workload, $* MHz grade" --rst $@

power-breakdown: $(GRADES:%=$(SIGNOFF_OUT)/power$(FP)_%.rst)

# Each floorplan's netlist checks run in a folder of its own.
CHECK_DIR ?= build/checks$(FP)

include tools/checks.mk
include tools/unit.mk
include eco/eco.mk
