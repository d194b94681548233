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
alone.

![Layout of release 1.6 (run r32): macros by function, free spare cells marked, pin groups on the west, south and notch edges](runs/zouk_rpn.png)

## Release 1.6

Release 1.6 is a new set of base layers. Its sources carry release 1.5's
function, the level done interrupts, and every one of the thirteen SRAM
macro clock pins has a clock gate of its own in its SRAM wrapper, so that
the block's power at the workload falls by a third. Each gate's enable
comes from flip-flops one cycle ahead of the macro's access (the
specification's section 15 gives each enable, its source, duty and slack),
and the wrappers check in simulation that no access comes while a gate is
closed. In the layout each gate takes the last place of its SRAM clock
chain, beside the macro pin. The pins, outline, macro places and spare
clusters are those of release 1.4, and the abstract equals release 1.5's.
For later metal-only changes the four revision bits of `ID` come from tie
cells, and every register's read select and write decode is a kept net.
`ID` still reads 0x5a520126.

Release 1.6 is signed off at both grades. `make signoff RECORD=--record`
from a clean checkout of commit f1ed0df, beside the locked limits (run r32,
74 minutes), built the layout, signed it off and ran the own checks:

    SIGNOFF PASS zouk_rpn_950: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS zouk_rpn: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The own checks passed on the release's netlist and database in the same
run: the cell audit, the scan shift through all eight chains (1,122 and
1,123 flip-flops), the four-state simulation from five starts, the view
check at both grades (none of 1,140 figures over 5 ps), `make
clock-balance` (SRAM leads 45.2 to 55.9 ps at SS, root branches within
1.3 ps at FF), `make hold-report`, `make gate-enables` and `make
release-compare`, whose abstract is equal to release 1.5's. Run r32
recorded the figures in `runs/signoff.csv`, and `runs/r30_sram_gating.rst`
gives the runs that led to it, the failed ones too. The commits after
f1ed0df change the metal-only planner, the documents and the records, and
no file that the layout reads. CI (`.ci/run`) passed on commit 0c5fa31 in a
fresh clone with an empty HOME, in 678 s. The targets and measured results
are given in the next table, beside release 1.5's.

| Target | Required | 1.6, 950 MHz (r32) | 1.6, 850 MHz (r32) | 1.5, 950 MHz (r29) | 1.5, 850 MHz (r29) |
|---|---|---|---|---|---|
| Power at the workload | at most 58.0 mW (950), 55.9 mW (850) | 54.2 mW, 35.4% below | 53.4 mW, 33.2% below | 83.9 mW | 79.9 mW |
| Macro clock pins | (specification 15.1) | 3.69 mW | 3.36 mW | 33.25 mW | 29.74 mW |
| clk, setup at SS | 35 ps uncertainty, 5% OCV, aim +10 ps | +43.6 ps at 1.052 ns | +167.6 ps at 1.176 ns | +52.4 ps | +176.4 ps |
| Hold at FF, both modes | 8 ps uncertainty | +12.5 ps | +12.5 ps | +7.1 ps | +7.1 ps |
| SRAM gate enables, setup at SS | positive | +481.2 ps worst | +605.2 ps worst | \- | \- |
| SRAM clock lead, SS, extracted | 50 ps, within 10 ps | 45.2 to 55.9 ps | same layout | 42.2 to 56.6 ps | same layout |
| Root branches of clk, FF | each within 5 ps of the mean | -1.3 to +1.2 ps | same layout | -2.3 to +1.3 ps | same layout |
| Hold cells, functional within one clock | at most 400 | 143 | same layout | 387 | same layout |
| Hold cells in all | at most 1,350 | 950 (353 at SRAM inputs, 415 at port inputs) | same layout | 1,111 (438, 221) | same layout |
| Data slew at SS, clock slew at TT | 0.32 ns, 60 ps | 0.250 ns, 26.2 ps | same | 0.287 ns, 32.5 ps | same |
| Scan shift | 100 MHz, 8 chains within 5% | 1,122 and 1,123 | same layout | 1,120 to 1,125 | same layout |
| Static IR drop | at most 2% per rail | 0.88% VDD, 1.16% VSS | 0.79% VDD, 1.04% VSS | 1.02%, 1.06% | 0.91%, 0.95% |
| Pass stall cycles, NMS excess cycles | 0, at most 0 | 0, 0 | 0, 0 | 0, 0 | 0, 0 |
| Synthesized cells | at most 100,000 | 44,696 | same netlist | 44,682 | same netlist |
| Placed instances | about 50,000 | 50,606 | same layout | 50,732 | same layout |
| Cell area without macros | (recorded) | 6,798 um2 | same layout | 6,782 um2 | same layout |
| Outline | at most 33,733 um2 | 33,732 um2 bounding box, L of release 1.4 | same | same | same |
| DRC, LVS | clean | pass | pass | pass | pass |

Release 1.5's lead, branch and hold cell figures are those of release
1.4's layout (runs r24 and r26), which it kept. The power figure rests on
the kit's macro Liberty and the flat 4 mW a macro that the limits give, so
it is an estimate, as before.

### Metal-only trial

`make trial` makes `eco/revision_trial.patch` on release 1.6's routed
database with the metal-only scripts: revision 3, set by moving one
revision bit's load to the neighbouring tie-high cell 2.2 um away, and
`CTRL[1]`, a read-write bit with no effect, written through the kept
`ctrl_write` and read through `read_select_ctrl`. It uses 8 spares (one
scan flip-flop), reroutes 24 nets and changes M1 to M4 and V1 to V3 only.
At 950 MHz its changed endpoints keep +202.0 ps (read data bit 1, +248.9
ps before) and +397.1 ps (the new flip-flop). Run r33 signed it off at
both grades (`SIGNOFF PASS zouk_rpn_trial_950` and `SIGNOFF PASS zouk_rpn_trial`, 30 passed each), and the equivalence of its routed netlist with
the patched RTL, its scan shift, four-state simulation and view check
passed. It is not released.

## Hand-off

`make handoff` builds the hand-off into `build/layout`:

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
rail, routing in the notch, test and the spare cells.

## Releases

A checkout of main holds no tags, so each release is named by its commit
in the next table.

| Release | Commit | Signed off by | Change |
|---|---|---|---|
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
run. The abstracts and timing models of releases 1.1 to 1.5 are kept in
`releases/` for `make release-compare`.

## Open and unchecked

Release 1.6 is signed off at both grades, with these left as they are:
the 353 SRAM input hold cells were traced by macro, pin and launching
register (specification, section 15.4), but not repaired at their cause,
register outputs through one inverter straight into the macros' write data
against 50 ps of macro hold; the mutant that widens a candidate bank's gate
enable survives the sign-off's mutants check (within its bar), because it
changes only power, and the RTL's own check that catches it in the
testbench is left out of that check (`doc/verification.rst`, section 12);
the histogram read gate's enable comes from the decoders' and the select's
flip-flops through one gate, and opens on 0.45% of cycles without a read;
every port arc of the timing models moves against release 1.5, as with any
new layout (the integration notes' section 9). These and the rest are not
checked, or rest on estimates:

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
  common clock path to credit, so the port inputs take 415 hold cells. The
  cause stays.
- The NMS keep test's areas and the proposal head gates leave 61 to 79 ps
  at 950 MHz, enough for one spare cell only (specification, section 13.5).
  No repair setting was tried to give them more.
- No parent was timed with release 1.6's models.
- The power follows the workload's memory accesses from release 1.6 on; only
  the sign-off's workload was measured.
- The spare legs are sampled distances to a cluster's middle, not routed
  lengths.
- The ECO scripts' own failing-input checks (`make eco-plan-bad`,
  `make eco-metal-plan-bad`) need a pending change, so they run with the
  next ECO and not in CI.
- The metal-only form was tried on r25's change, on release 1.5's (runs
  r27 to r29) and on release 1.6's trial (run r33). A new flip-flop clocked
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
| `flow/` | Layout stages, the spare stage, the routed repair stages, the ECO stages, their settings and reports |
| `eco/` | The ECO's edit scripts and make rules, in its full and its metal-only form, and the trial patch of release 1.6 with its fault |
| `releases/` | Abstract and timing models of releases 1.1 to 1.5, for the comparison |
| `tools/` | Tool commands, synthesis script and their versions |
| `signoff/` | Sign-off configurations and the locked limits of both grades |
| `runs/` | Run table, run records, recorded figures and report excerpts |

## Use

The tools are the machine's installed synthesis, layout, simulation and
equivalence tools, named in `tools/README.rst`, OpenROAD, OpenSTA and
KLayout for pictures, the view check and the GDS merge, and the installed
`signoff` command, which is the project's sign-off. Only its SIGNOFF PASS
counts as signed off.

    make ci          # function checks, unit tests, placement, equivalence, early sign-off at both grades (the CI entry)
    make handoff     # every hand-off view under build/layout, laid out at GRADE (default 950)
    make signoff     # the release signed off at both grades, then the own checks (RECORD=--record renews runs/signoff.csv)
    make scan-shift four-state   # the own netlist simulations
    make clock-balance hold-report   # root branch balance and SRAM leads, hold cells by cause
    make setup-paths vt-share        # setup endpoints by unit and class (PATHS_BOUND, PATHS_STAGE), SLVT share by stage
    make release-compare             # abstract and timing models against release 1.5
    make gate-enables power-breakdown sram-duty   # SRAM gate enable slack, sign-off power by part, enable and access duty on the workload
    make control-slack check-spares-bad   # control units' endpoint slack, spare grid check on its bad case
    make view-check pin-table        # views read back in fresh sessions at both grades, and the pin table
    make hold-shift clock-report     # estimate losses, clock insertion
    make unit unit-bad sram-gate-bad checks-bad audit-selftest check-floorplan-bad release-compare-bad   # own checks and their planted faults
    make eco-handoff eco-checks eco-compare ECO_SYNTH=DIR   # a later change as an ECO (specification, section 12)
    make trial       # the metal-only trial on the spares, signed off at both grades with its own checks (ECO_PATCH for another change)
    make eco-metal-handoff eco-metal-checks eco-metal-equiv eco-metal-ends eco-metal-masks   # its steps

`.ci/run` runs `make ci`. `make eco-function` runs the trial copy's bench, coverage, mutants and unit benches, outside CI.
