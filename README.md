# zouk-rpn

zouk-rpn is the region-proposal engine of an ADAS vision accelerator, one
per NPU cluster. It takes the detector head's anchor records for five
pyramid levels on a 128-bit AXI4-Stream, keeps the top k of each level by
score, decodes them into boxes, removes overlapping boxes per level by
non-maximum suppression with six IoU lanes, and streams the frame's
proposals out on a 64-bit AXI4-Stream, highest score first. It is one flat
block in ASAP7 on an approved cell list, with eleven SRAM macros and an
L-shaped outline whose notch holds the cluster's NoC router. One layout is
signed off at two speed grades, 950 MHz and 850 MHz, and carries spare
cells, so that a small change of the control logic can be made in metal
alone. A compact derivative of the block, the same netlist on an L with a
12.9% smaller bounding box, is laid out and signed off beside it.

![Layout of the block, release 1.8 (run r43): macros by function, free spare cells marked, pin groups on the west, south and notch edges](runs/zouk_rpn.png)

The derivative's layout is in [runs/zouk_rpn_compact.png](runs/zouk_rpn_compact.png),
and the demand of its global route in
[runs/zouk_rpn_compact_congestion.png](runs/zouk_rpn_compact_congestion.png).

## Release 1.8

In releases 1.0 to 1.7 a decoder did not count the end marker of a pass as
work in flight when the pass's last records were not survivors, so an abort
in the next few cycles could overtake a complete level, and `STATUS.IDLE`
could read 1 before a frame's proposals had left (interface, section 7.2).
Release 1.8 counts the marker (specification, section 5.4). Three sequences
of the testbench, in the errors, multierror and backtoback runs, fail
without the change and pass with it (`runs/r40_abort_marker.rst`). Both
floorplans are laid out again from the same scripts, and the derivative's
tree stage takes its SRAM clock chains within 1.5 ps of their lead, where
the block keeps 5 ps (specification, section 17).

Release 1.8 is signed off. `make signoff RECORD=--record` from a clean
checkout of commit 9e47b9d, beside the locked limits (run r43, 76
minutes), built both layouts, signed off both at both grades and ran the
own checks on each:

    SIGNOFF PASS zouk_rpn_950: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS zouk_rpn: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS zouk_rpn_compact_950: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS zouk_rpn_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The own checks passed on both netlists and databases in the same run: the
cell audit, the scan shift through all eight chains (1,122 and 1,123
flip-flops on both), the four-state simulation from five starts, the view
check at both grades (none of 1,140 figures over 5 ps on either floorplan),
`make clock-balance`, `make hold-report`, `make gate-enables`, `make
power-breakdown`, `make release-compare` on the block (abstract equal to
release 1.6's, every model difference listed) and `make derivative-compare`
on the derivative (same pins, edges and pin order as the block). Run r43
recorded the figures in `runs/signoff.csv`, and `runs/r40_abort_marker.rst`
gives the runs that led to it, the failed ones too. The commits after
9e47b9d change only documents, records and the released views. CI
(`.ci/run`) passed on commit 5e82a5b in a fresh clone with an empty HOME,
in 612 s. The targets and measured results of both floorplans are given
in the next table.

| Target | Required | Block, 950 MHz | Block, 850 MHz | Derivative, 950 MHz | Derivative, 850 MHz |
|---|---|---|---|---|---|
| Power at the workload | at most 58.0 mW (950), 55.9 mW (850) | 54.20 mW | 53.36 mW | 54.16 mW | 53.32 mW |
| clk, setup at SS | 35 ps uncertainty, 5% OCV | +44.5 ps at 1.052 ns | +168.5 ps at 1.176 ns | +53.4 ps | +177.4 ps |
| Hold at FF, both modes | 8 ps uncertainty | +9.4 ps | +9.4 ps | +13.0 ps | +13.0 ps |
| SRAM gate enables, setup at SS | positive | +505.1 ps worst | +629.1 ps worst | +497.6 ps worst | +621.6 ps worst |
| SRAM clock lead, SS, extracted | 50 ps, within 10 ps | 47.6 to 53.2 ps | same layout | 44.7 to 53.9 ps | same layout |
| Root branches of clk, FF | each within 5 ps of the mean | -1.3 to +1.2 ps | same layout | -2.4 to +2.4 ps | same layout |
| Hold cells, functional within one clock | at most 400 | 207 | same layout | 229 | same layout |
| Hold cells in all | at most 1,350 | 775 (277 at SRAM inputs, 232 at port inputs) | same layout | 1,047 (475, 272) | same layout |
| Data slew at SS, clock slew at TT | 0.32 ns, 60 ps | 0.279 ns, 30.6 ps | same | 0.284 ns, 26.9 ps | same |
| Scan shift | 100 MHz, 8 chains within 5% | 1,122 and 1,123 | same layout | 1,122 and 1,123 | same layout |
| Static IR drop | at most 2% per rail | 0.92% VDD, 0.96% VSS | 0.83%, 0.86% | 0.76%, 0.74% | 0.69%, 0.66% |
| Pass stall cycles, NMS excess cycles | 0, at most 0 | 0, 0 | 0, 0 | 0, 0 | 0, 0 |
| Synthesized cells | at most 100,000 | 44,745 | same netlist | 44,745 | same netlist |
| Placed instances | about 50,000 | 50,554 | same layout | 50,964 | same layout |
| Cell area without macros | (recorded) | 6,793 um2 | same layout | 6,820 um2 | same layout |
| Outline | at most 33,733 um2 (block), 29,400 um2 (derivative) | 33,732 um2 box, 29,050 um2 L | same | 29,393 um2 box, 25,362 um2 L | same |
| Utilization over the L | 52% at RTL freeze (block), 58.8% (derivative) | 55.9% | same | 64.1% | same |
| Spare cells | release 1.4's kinds | 1,522 in 87 clusters | same | 1,524 in 87 clusters | same |
| DRC, LVS | clean | pass | pass | pass | pass |

All figures come from run r43, its sign-off and own checks. The power
figure rests on the kit's macro Liberty and the flat 4 mW a macro that the
limits give, so it is an estimate.

## Release 1.7

Release 1.7 added the compact derivative (specification, section 16) for a
cluster floorplan with less room for the engine, on a 194.4 x 151.2 um box
with the block's proportions and notch fractions, and kept release 1.6's
layout for the block. One set of scripts lays out both floorplans
(`FLOORPLAN=block` or `FLOORPLAN=compact`), and derives macro places, pin
spans and the channel from the outline. Release 1.7 was signed off at both
grades by `make signoff` from a clean checkout of commit 529ab9a (run r37).

## Release 1.6

Release 1.6 is a new set of base layers. Its sources carry release 1.5's
function, the level done interrupts, and every one of the thirteen SRAM
macro clock pins has a clock gate of its own in its SRAM wrapper, so that
the block's power at the workload falls by a third (83.9 to 54.2 mW at 950
MHz). Each gate's enable comes from flip-flops one cycle ahead of the
macro's access (the specification's section 15 gives each enable, its
source, duty and slack), and the wrappers check in simulation that no
access comes while a gate is closed. In the layout each gate takes the
last place of its SRAM clock chain, beside the macro pin. For later
metal-only changes the four revision bits of `ID` come from tie cells, and
every register's read select and write decode is a kept net. `ID` still
reads 0x5a520126. Release 1.6 was signed off at both grades by `make
signoff` from a clean checkout of commit f1ed0df (run r32).

### Metal-only trials

`make trial` makes `eco/revision_trial.patch` on a routed database with the
metal-only scripts: revision 3, set by moving one revision bit's load to
the neighbouring tie-high cell, and `CTRL[1]`, a read-write bit with no
effect, written through the kept `ctrl_write` and read through
`read_select_ctrl`. On release 1.6's block (run r33) it used 8 spares,
rerouted 24 nets, changed M1 to M4 and V1 to V3 only, and kept +202.0 ps
at read data bit 1 and +397.1 ps at the new flip-flop at 950 MHz; `SIGNOFF
PASS zouk_rpn_trial_950` and `SIGNOFF PASS zouk_rpn_trial`. On the
derivative (`make trial FLOORPLAN=compact`, run r38) it took 10 spares (one scan flip-flop) and rerouted 30 nets, again in M1
to M4 and V1 to V3 alone, and kept +230.9 ps at read data bit 1 (+274.5
ps before) and +514.7 ps at the new flip-flop at 950 MHz; `SIGNOFF PASS
zouk_rpn_compact_trial_950` and `SIGNOFF PASS zouk_rpn_compact_trial`
(30 passed each), with the equivalence of its routed netlist with the
patched RTL, its scan shift, four-state simulation and view check. Neither trial
is released. The trial ran at commits acb275d (run r33) and 6b93610 (run
r38), on those releases' layouts, and was not run on release 1.8's.

## Hand-off

`make handoff` builds the block's hand-off into `build/layout`, and `make
handoff FLOORPLAN=compact` the derivative's into `build/layout_compact`:

| File | Contents |
|---|---|
| `zouk_rpn.gds` | Merged layout with the kit's cell layouts |
| `zouk_rpn.lef` | L-shaped abstract, pins, obstructions on M1 to M9 |
| `zouk_rpn_slow.lib`, `zouk_rpn_fast.lib` | Timing models at SS and FF, for both grades |
| `zouk_rpn.v`, `zouk_rpn.audit.txt` | Final netlist with scan, and its cell audit |
| `zouk_rpn.spef` | Extracted parasitics |
| `func_950.sdc`, `func_850.sdc`, `shift.sdc` | Functional constraints of each grade and the shift constraints, readable without the sign-off installation |
| `scan_chains.json` | Order of the eight scan chains |
| `zouk_rpn.def`, `zouk_rpn.png` | Placed and routed design, and its picture |

`doc/integration.rst` tells chip integration what the views do not: the two
grades side by side, pins, clock insertion, port budgets, power and drop per
rail, routing in the notch, test and the spare cells, and in its section 10
the derivative's outline, pin table, clocks, drop and arcs against the
block's.

## Releases

A checkout of main holds no tags, so each release is named by its commit
in the next table.

| Release | Commit | Signed off by | Change |
|---|---|---|---|
| 1.8 | 9e47b9d | run r43 | A pass's end marker counts as decoder work, so an abort no longer overtakes a complete level and `STATUS.IDLE` waits for the frame's proposals; both floorplans laid out again |
| 1.7 | 529ab9a | run r37 | Compact derivative on a 194.4 x 151.2 um box beside the block, whose layout stays release 1.6's |
| 1.6 | f1ed0df | run r32 | New base layers: release 1.5's function in the sources, every SRAM clock gated (54.2 mW at 950 MHz), revision ties and kept read selects and write decodes |
| 1.5 | layout of aab74fe, documents of f4681e3 | run r29 | Level done interrupts, made in metal alone on release 1.4's layout with 119 spares (`runs/r29_level_done.rst`) |
| 1.4 | ebab2e7 | runs r24 and r26 | Release 1.3's function laid out again with 1,523 spare cells in 87 clusters (`runs/r21_spares.rst`) |
| 1.3 | 18f62ce | runs r19 and r20 | 950 MHz grade of the release 1.2 function, signed off at 950 and 850 MHz |
| 1.2 | 8bf318c | runs r16 and r17 | New layout of the release 1.1 function: SRAM clock branch, copied clock gates, shift hold fixed at the cause |
| 1.1 | 5eb41cd | run r14 | Write to a read-only register ends with an error, `ID[7:4]` holds the revision; an ECO on release 1.0's layout |
| 1.0 | de8fc44 | runs r12 and r14 | First release |

A release's layout and hand-off are rebuilt by `make handoff` in a checkout
of its commit placed beside the locked limits (release 1.5 by `make
eco-metal-handoff` in a checkout of aab74fe, and release 1.1 by `make
eco-handoff`). Its `make signoff` compares it with the locked limits of its
own time, so beside a later lock its lock item fails, while the other checks
run. The abstracts and timing models of releases 1.1 to 1.6, of release
1.7's derivative and of both floorplans of release 1.8 are kept in
`releases/` for `make release-compare`.

## Open and unchecked

Both floorplans are signed off at both grades, with these left as they are.
On the block, the 277 SRAM input hold cells of release 1.8 were not traced
again, and those of release 1.6 were traced by macro, pin and launching
register (specification, section 15.4) but not repaired at their cause,
register outputs through one inverter straight into the macros' write data
against 50 ps of macro hold. The mutant that widens a candidate bank's gate
enable survives the sign-off's mutants check (within its bar), because it
changes only power, and the RTL's own check that catches it in the
testbench is left out of that check (`doc/verification.rst`, section 12).
The histogram read gate's enable comes from the decoders' and the select's
flip-flops through one gate, and opens on 0.45% of cycles without a read.
`STATUS.IDLE` stays 1 for three cycles after a frame start is taken on the
anchor port, while the beat passes the input slice (interface, section
4.2); no APB read can see it, and no check holds it. The block's first
global route ended 4 tracks over the adjusted capacity on 4 M6 edges with
free tracks, which the route after repair cleared. On the derivative, the
port inputs take 272 hold cells (the block 232), from the same zero minimum
input delay at the anchor slice. Its spare grid holds 1,524 in 87 clusters,
not exactly release 1.4's 1,523, because the count follows the squares and
the control units' density; the check holds 1,523 as a floor. Its SRAM
chains are chosen within 1.5 ps of their lead on placement estimates
because they move by up to 8 ps once routed, so the routed lead rests on
that spread, measured on two layouts only. Every port arc of the block's
models moves against release 1.7's, and the derivative's against the
block's (the integration notes' sections 9 and 10.3), and no parent was
timed with either floorplan's models. These and the rest are not checked,
or rest on estimates:

- The SRAM macros have typical-only Liberty with a 10% derate, and their
  power is a flat 4 mW each, so timing through them, the power figure and
  the drop are estimates.
- The DRC deck ran on the windows that the sign-off samples on a die of this
  size. ASAP7 has no antenna rules and no LVS deck of its own.
- The testbench and the netlist simulations run without delays at the
  design's period of 1.176 ns, under both grades. Only the power workload
  runs at 1.052 ns.
- Capture mode under scan is not constrained, and no test pattern was made.
  The shift exception rests on the rule that capture pulses clk and pclk in
  separate cycles, which no test checks.
- The equivalence proof runs with registers free and its control rule off,
  so a pass says less than a paired proof, and the sign-off's own RTL check
  rests part of its points on random cycles.
- Scan shift was simulated without delays, so lock-up latch timing rests on
  the sign-off's shift-mode timing.
- The flow times the final layout with the router's extraction, which reads
  setup 7.3 to 26.0 ps below the sign-off's. Its margins take the smallest
  of these, measured on release 1.2's layout only.
- The anchor slice takes `anc_tdata` straight from the pins, whose minimum
  input delay of 0 counts from the registers' mean clock arrival with no
  common clock path to credit, so the block's port inputs take 232 hold
  cells. The cause stays.
- On the block of release 1.8 the NMS keep test's areas leave 37.6 to 56.6
  ps at 950 MHz, so three of their endpoints take no spare cell and the rest
  one (specification, section 13.5). No repair setting was tried to give
  them more.
- No parent was timed with release 1.8's models of either floorplan.
- The power follows the workload's memory accesses from release 1.6 on; only
  the sign-off's workload was measured.
- The spare legs are sampled distances to a cluster's middle, not routed
  lengths.
- The ECO scripts' own failing-input checks (`make eco-plan-bad`,
  `make eco-metal-plan-bad`) need a pending change, so they run with the
  next ECO and not in CI.
- The metal-only form was tried on r25's change, on release 1.5's (runs
  r27 to r29), on release 1.6's trial (run r33) and on release 1.7's
  derivative (run r38), not on release 1.8's layouts. Its route counts a marker against a clock wire's guard alone
  apart and leaves that spacing to the finish stage's check of the spliced
  layout. A new flip-flop clocked
  by a spare clock gate in the same change as others was not tried. The
  plan takes about 15 minutes. Release 1.5's change left its scan path at
  +7.1 ps of hold, and its old paths lost 87 to 175 ps for one or two
  cells.
- The equivalence of a routed netlist now runs as three chained proofs, the
  last of which takes the tree's copies of a clock gate to power up like
  the gate.

## Contents

| Folder | Contents |
|---|---|
| `doc/` | Specification, interface, integration notes, design review, verification plan |
| `rtl/` | SystemVerilog, one module per file |
| `sim/`, `sim/models/` | Behavioural models of the three SRAM macros, the clock gate and the tie cells, and the SRAM duty monitor |
| `tb/`, `model/`, `tests/cases/` | Testbench, reference model and generated test cases |
| `tb/unit/`, `tests/unit/` | Unit testbenches and their generated tables |
| `tests/netlist/` | Scan shift and four-state simulations of the final netlist |
| `constraints/` | SDC for the functional mode of both grades and the scan shift mode |
| `scripts/` | Approved library, cell audit, floorplan and spare grid check, scan trace, view, pin and control slack tables |
| `flow/` | Layout stages, the spare stage, the routed repair stages, the ECO stages, their settings (shared, and each floorplan's own in `flow/settings/block` and `flow/settings/compact`) and reports |
| `eco/` | The ECO's edit scripts and make rules, in its full and its metal-only form, and the trial patch of release 1.6 with its fault |
| `releases/` | Abstract and timing models of releases 1.1 to 1.6, of release 1.7's derivative and of both floorplans of release 1.8, for the comparisons |
| `tools/` | Tool commands, synthesis script and their versions |
| `signoff/` | Sign-off configurations and the locked limits of both grades and both floorplans |
| `runs/` | Run table, run records, recorded figures and report excerpts |

## Use

The tools are the machine's installed synthesis, layout, simulation and
equivalence tools, named in `tools/README.rst`, OpenROAD, OpenSTA and
KLayout for pictures, the view check and the GDS merge, and the installed
`signoff` command, which is the project's sign-off. Only its SIGNOFF PASS
counts as signed off.

    make ci          # function checks, unit tests, placement of both floorplans, equivalence, early sign-off of all four configurations (the CI entry)
    make handoff     # every hand-off view under build/layout, laid out at GRADE (default 950); FLOORPLAN=compact for the derivative under build/layout_compact
    make signoff     # both floorplans signed off at both grades, then the own checks of each (RECORD=--record renews runs/signoff.csv)
    make scan-shift four-state   # the own netlist simulations
    make clock-balance hold-report   # root branch balance and SRAM leads, hold cells by cause
    make setup-paths vt-share        # setup endpoints by unit and class (PATHS_BOUND, PATHS_STAGE), SLVT share by stage
    make release-compare             # the block's abstract and timing models against release 1.6
    make derivative-compare          # the derivative's abstract and models against the block's
    make congestion floorplan-paths  # demand map at global route, and setup of the floorplan's path groups in both floorplans
    make gate-enables power-breakdown sram-duty   # SRAM gate enable slack, sign-off power by part, enable and access duty on the workload
    make control-slack check-spares-bad   # control units' endpoint slack, spare grid check on its bad case
    make view-check pin-table        # views read back in fresh sessions at both grades, and the pin table
    make hold-shift clock-report     # estimate losses, clock insertion
    make unit unit-bad sram-gate-bad checks-bad audit-selftest check-floorplan-bad release-compare-bad floorplan-paths-bad   # own checks and their planted faults
    make outline FLOORPLAN=compact   # the derivative's outline from the block's frozen box, run once
    make eco-handoff eco-checks eco-compare ECO_SYNTH=DIR   # a later change as an ECO (specification, section 12)
    make trial       # the metal-only trial on the spares, signed off at both grades with its own checks (ECO_PATCH for another change, FLOORPLAN=compact on the derivative)
    make eco-metal-handoff eco-metal-checks eco-metal-equiv eco-metal-ends eco-metal-masks   # its steps

Every target takes `FLOORPLAN=compact` for the derivative, and
`SIGNOFF_JOBS` sets the sign-off's job count (8).

`.ci/run` runs `make ci`. `make eco-function` runs the trial copy's bench, coverage, mutants and unit benches, outside CI.
