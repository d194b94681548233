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

![Layout of release 1.4 (run r24): macros by function, spare cells marked, pin groups on the west, south and notch edges](runs/zouk_rpn.png)

## Release 1.5

Release 1.5 adds an interrupt as each level's NMS ends, so that software
can read that level's `NMS_CYCLES` and `RESULT` before the next frame's
same level writes them again: `IRQ_STATUS[9:5]`, one level done bit per
level, `IRQ_ENABLE[5]`, which enables all five onto `irq`, and revision 2
in `ID` (0x5a520126). The interface's section 7.1 and the specification's
section 14 give the differences from release 1.4. The change is made in
metal and vias alone on release 1.4's routed database, on its spare cells:
the patch `eco/level_done.patch` is applied to a copy of the sources, and
`make eco-metal-handoff` joins 119 spares to the layout. Each changed
register input keeps its old path and joins it at the register with one or
two spares and a side path from registers. Legs that would load a driver
past its share of the slew limit hang on a spare buffer, and the six new
scan flip-flops stand within 4.4 um of the chain flip-flop whose leaf clock
they take. No cell is added, removed, moved or resized, and the abstract
equals release 1.4's. Masks M1 to M4 and V1 to V3 change, and M5 to M9 and
V4 to V8 are held unchanged by the frozen table.

Release 1.5 is tag `v1.5`. `make signoff` from a clean checkout of commit
aab74fe, beside the locked limits (run r29, 135 minutes), built release
1.4, signed it off, applied the change and signed it off at both grades:

    SIGNOFF PASS zouk_rpn_950: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS zouk_rpn: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS zouk_rpn_metal_950: 30 passed; not applicable: antenna, rebuilt, levels, record
    SIGNOFF PASS zouk_rpn_metal: 30 passed; not applicable: antenna, rebuilt, levels, record

The own checks passed on release 1.5's netlist and database in the same
run: the cell audit, the scan shift through all eight chains (1,120 to
1,125 flip-flops), the four-state simulation from five starts, the view
check at both grades (none of 1,140 figures over 5 ps), `make
clock-balance`, `make hold-report`, the changed endpoints' slack (`make
eco-metal-ends`), the leaf nets at TT (`make eco-metal-leaves`) and `make
release-compare`, whose abstract is equal. `make eco-metal-equiv` proved
the routed netlist equal to the patched RTL. The fast timing model is within
5 ps of release 1.4's on every arc, and the slow model differs by 16.9 ps on
`clk`'s minimum period and by 10.9 ps on `prop_tdata[1]` (the integration
notes' section 8 gives the causes). Run r29 recorded the change's figures in
`runs/signoff.csv`, and `runs/r29_level_done.rst` gives the edit, the
masks and the timing, with the first two layouts (runs r27 and r28), which
failed. The commits after aab74fe add documents and `make eco-metal-masks`
only, and change no file that the layout reads. CI (`.ci/run`) passed on
commit 41ddddd in a fresh clone with an empty HOME, in 1,041 s. The targets
and the measured results of the change are given in the next table, beside
release 1.4's.

| Target | Required | 1.5, 950 MHz (r29) | 1.5, 850 MHz (r29) | 1.4, 950 MHz (r24) | 1.4, 850 MHz (r24) |
|---|---|---|---|---|---|
| clk, setup at SS | 35 ps uncertainty, 5% OCV, aim +10 ps | +52.4 ps at 1.052 ns | +176.4 ps at 1.176 ns | +52.5 ps | +176.5 ps |
| Changed endpoints, setup at SS, flow | positive | +25.1 ps, read data bit 5 | +149.1 ps | \- | \- |
| Hold at FF, both modes | 8 ps uncertainty | +7.1 ps, a new flip-flop's scan path | +7.1 ps | +11.1 ps | +11.1 ps |
| Data slew at SS | at most 0.32 ns | 0.287 ns, 0 pins over | 0.287 ns, 0 pins over | met | met |
| Clock slew at TT | at most 60 ps | 32.5 ps, 0 pins over | 32.5 ps, 0 pins over | met | met |
| Scan shift | 100 MHz, 8 chains within 5% | chains of 1,120 to 1,125, 6 spares on them | same layout | 1,120 and 1,121 | same layout |
| Static IR drop | at most 2% per rail | 1.02% VDD, 1.06% VSS | 0.91% VDD, 0.95% VSS | 1.02%, 1.06% | 0.91%, 0.95% |
| Power at the workload | (recorded) | 83.9 mW, clock 2.9 mW, leakage 1.44 mW | 79.9 mW, clock 2.6 mW | 83.9 mW | 79.9 mW |
| Cells added, removed, moved, resized | none | none, 217 nets rerouted | same layout | \- | \- |
| Masks changed | M5 to M9, V4 to V8 held | M1 to M4, V1 to V3 | same layout | \- | \- |
| Placed instances | about 50,000 | 50,732, of them 119 spares in use | same layout | 50,732 | same layout |
| DRC, LVS | clean | pass | pass | pass | pass |

The hand-off of release 1.5 is built into `build/eco/metal/layout` with the
files of release 1.4's hand-off below. Its netlist, SPEF, GDS, timing models
and `scan_chains.json` change, and its abstract does not.

![Layout of release 1.5 (run r29): the spares that the change uses marked apart from the free ones](runs/zouk_rpn_level_done.png)

## Release 1.4

Release 1.4 lays the release 1.3 function out again with 87 clusters of
spare cells, so that a fix of the configuration and status registers, the
interrupt, the APB bridge or the NMS and merge control can be made on
wafers whose base layers are already made. Each cluster holds 17 or 18
LVT cells (inverters, NAND2, NOR2, AOI22, OAI22, XOR2, a BUFx4, two hold
cells, a scan flip-flop, a clock gate in every second cluster, and its own
ties), on a grid of 18 um and of 9 um over the control units. The spares
cost 1,523 cells and 172.6 um2, 3.0% of the placed instances and 2.5% of
the cell area, and half a point of utilization within the fixed outline.
The specification's section 13 derives the contents, the grid and the room
that each control unit's endpoints leave at 950 MHz, and section 12.5
specifies the metal-only form of the ECO, whose scripts follow the tag.
Run r25 tried it once on the release layout, with a new sticky status bit
that took 16 spares, a spare flip-flop and a spare clock gate among them.
It signed off at both grades (`SIGNOFF PASS zouk_rpn_metal_950` and
`zouk_rpn_metal_850`, 30 passed each), with no base layer, pin, outline or
layer from M7 up changed, and 42 nets rerouted on M2 to M6
(`runs/r25_metal_trial.rst`). The trial is not released. The RTL, the pins and the abstract are
those of release 1.3.

The release also hangs the anchor slice's clock gates one level up the
tree, which takes the port input hold cells from 507 to 221, while about as
many now stand on the slice's outputs. With the spares the register tree
came out shorter, so the SRAM clock chains that could not reach their lead
take a second branch on the clock pin's net, and every clock buffer keeps
6 um off the macros' sides, where a leaf buffer at a one-sided row end had
held the static drop at 1.97%. Run record r21 to r26
(`runs/r21_spares.rst`) gives the runs, the failed ones included.

Release 1.4 is commit ebab2e7 (tag `v1.4`). `make signoff` from a clean
checkout of ebab2e7, beside the locked limits (run r26, 62 minutes), laid
the block out with the DEF of run r24 and signed it off under both
configurations:

    SIGNOFF PASS zouk_rpn_950: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS zouk_rpn: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The cell audit, the scan shift through all eight chains, the four-state
simulation from five starts, `make clock-balance`, `make hold-report`, the
view check at both grades (none of 1,140 figures over 5 ps) and
`make release-compare` passed on r26's final netlist and database. The
abstract equals release 1.3's in pins, pin order, outline and obstructions.
Run r24 recorded the figures of the same layout in `runs/signoff.csv`.
Commits after the tag add the scripts of the metal-only form, the trial
and documents, and change no file that the layout reads. CI (`.ci/run`)
passed on the tag in a fresh clone with an empty HOME, in 666 s. The targets and the measured results are given in the next
table, beside release 1.3's. zouk_rpn is one flat level, so its flat timing
is the sign-off's own.

| Target | Required | 1.4, 950 MHz (r24) | 1.4, 850 MHz (r24) | 1.3, 950 MHz (r19) | 1.3, 850 MHz (r19) |
|---|---|---|---|---|---|
| clk, setup at SS | 35 ps uncertainty, 5% OCV, aim +10 ps | +52.5 ps at 1.052 ns | +176.5 ps at 1.176 ns | +26.9 ps | +150.9 ps |
| Hold at FF, both modes | 8 ps uncertainty | +11.1 ps | +11.1 ps | +11.4 ps | +11.4 ps |
| pclk | 100 MHz, asynchronous | met, crossings bounded at 1.052 ns | met, bounded at 1.176 ns | met | met |
| Anchor, proposal, APB, interrupt | 530 ps, 470 ps, 5.0 ns, 590 ps | met | met | met | met |
| Scan shift | 100 MHz, 8 chains within 5% | chains of 1,120 and 1,121, spares on none | same layout | 1,120 and 1,121 | same layout |
| Root branches of clk, FF, extracted | each within 5 ps of the clk mean | -2.3 to +1.3 ps | same layout | -1.5 to +1.5 ps | same layout |
| SRAM clock lead, SS, extracted | 50 ps, within 10 ps routed | 42.2 to 56.6 ps | same layout | 44.7 to 56.6 ps | same layout |
| Hold cells, functional within one clock | at most 400 | 387 | same layout | 133 | same layout |
| Hold cells in all | at most 1,350 | 1,111 (221 at port inputs) | same layout | 978 (507 at port inputs) | same layout |
| SLVT share | at most 32%, no SLVT sequential cell | 3.98%, none | same layout | 3.58%, none | same layout |
| Static IR drop | at most 2% per rail | 1.02% VDD, 1.06% VSS | 0.91% VDD, 0.95% VSS | 0.94%, 0.90% | 0.84%, 0.81% |
| Power at the workload | (recorded) | 83.9 mW, clock 2.9 mW, leakage 1.44 mW | 79.9 mW, clock 2.6 mW | 83.8 mW, clock 2.8 mW, leakage 1.44 mW | 79.8 mW |
| Pass stall cycles, NMS excess cycles | 0, at most 0 | 0, 0 | 0, 0 | 0, 0 | 0, 0 |
| Synthesized cells | at most 100,000 | 44,682 | same netlist | 44,682 | same netlist |
| Placed instances | about 50,000 | 50,732, of them 1,523 spares | same layout | 49,207 | same layout |
| Cell area without macros | (recorded) | 6,782 um2, of it 172.6 um2 spares | same layout | 6,636 um2 | same layout |
| Utilization over the L | 52% at the start | 55.85% | same layout | 55.35% | same layout |
| Outline | at most 33,733 um2 | 33,732 um2 bounding box, 29,050 um2 of L | same | same | same |
| DRC, LVS | clean | pass (r26) | pass (r26) | pass | pass |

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

## Releases 1.3, 1.2, 1.1 and 1.0

| Release | Tag | Commit | Signed off by | Change |
|---|---|---|---|---|
| 1.3 | `v1.3` | 18f62ce | runs r19 and r20 | 950 MHz grade of the release 1.2 function, signed off at 950 and 850 MHz |
| 1.2 | `v1.2` | 8bf318c | runs r16 and r17 | New layout of the release 1.1 function: SRAM clock branch, copied clock gates, shift hold fixed at the cause |
| 1.1 | `v1.1` | 5eb41cd | run r14 | Write to a read-only register ends with an error, `ID[7:4]` holds the revision; an ECO on release 1.0's layout |
| 1.0 | `v1.0` | de8fc44 | runs r12 and r14 | First release |

A tag's layout and hand-off are rebuilt by `make handoff` in a checkout of
the tag placed beside the locked limits (at `v1.1`, `make eco-handoff` as
well, for the ECO). Its `make signoff` compares it with the locked limits
of its own time, so beside a later lock its lock item fails, while the
other checks run. The abstracts and timing models of releases 1.1 to 1.3
are kept in `releases/` for `make release-compare`.

## Open and unchecked

Release 1.5 is signed off at both grades, with these left as they are
(`runs/r29_level_done.rst`, section 6): hold at FF is +7.1 ps, against
+11.1 ps in release 1.4, on the scan path from a new flip-flop to its chain
neighbour, which takes no hold cell; the old paths of the changed endpoints
lose 87 to 175 ps for one or two cells; spares are chosen nearest the middle
of their pins, not by each cell's worst leg; two arcs of the slow model move
by more than 5 ps; and the metal-only plan takes about 15 minutes. These and
the rest are not checked, or rest on estimates:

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
- The anchor slice's gates moved up the tree take the port input hold cells
  from 507 to 221, but about as many cells now stand on the paths out of
  the slice. The cause, a zero minimum input delay counted from the mean
  clock arrival with no common clock path to credit, stays. Functional hold
  cells within one clock are 387 against a target of 400.
- The SRAM input hold cells rose from 279 to 438 with the new layout, and
  that was not traced beyond the SRAM chains.
- The merge control's pointers and counters and the NMS keep test's areas
  leave 54 to 66 ps at 950 MHz, enough for one spare cell only. No repair
  setting was tried to give them more.
- The spare legs are sampled distances to a cluster's middle, not routed
  lengths.
- Every port's timing moved, as expected of a new layout, and no parent was
  timed with the new models.
- The ECO scripts' own failing-input checks (`make eco-plan-bad`,
  `make eco-metal-plan-bad`) need a pending change, so they run with the
  next ECO and not in CI.
- The metal-only form was tried on r25's change and on release 1.5's (runs
  r27, r28). A new flip-flop clocked by an existing gate or by a spare
  clock gate in the same change as others was not tried. Legs reach 139.6
  um in r28, against a pitch of 18 um.
- The equivalence of a routed netlist now runs as three chained proofs, the
  last of which takes the tree's copies of a clock gate to power up like
  the gate.

## Contents

| Folder | Contents |
|---|---|
| `doc/` | Specification, interface, integration notes, design review, verification plan |
| `rtl/` | SystemVerilog, one module per file |
| `sim/models/` | Behavioural models of the three SRAM macros, the clock gate and the tie cells |
| `tb/`, `model/`, `tests/cases/` | Testbench, reference model and generated test cases |
| `tb/unit/`, `tests/unit/` | Unit testbenches and their generated tables |
| `tests/netlist/` | Scan shift and four-state simulations of the final netlist |
| `constraints/` | SDC for the functional mode of both grades and the scan shift mode |
| `scripts/` | Approved library, cell audit, floorplan and spare grid check, scan trace, view, pin and control slack tables |
| `flow/` | Layout stages, the spare stage, the routed repair stages, the ECO stages, their settings and reports |
| `eco/` | The ECO's edit scripts and make rules, in its full and its metal-only form, and the release 1.5 patch |
| `releases/` | Abstract and timing models of releases 1.1 to 1.4, for the comparison |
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
    make signoff     # release 1.4 signed off at both grades, then the release 1.5 change, its sign-off at both grades and the own checks
    make scan-shift four-state   # the own netlist simulations
    make clock-balance hold-report   # root branch balance and SRAM leads, hold cells by cause
    make setup-paths vt-share        # setup endpoints by unit and class (PATHS_BOUND, PATHS_STAGE), SLVT share by stage
    make release-compare             # abstract and timing models against release 1.4
    make control-slack check-spares-bad   # control units' endpoint slack, spare grid check on its bad case
    make view-check pin-table        # views read back in fresh sessions at both grades, and the pin table
    make hold-shift clock-report     # estimate losses, clock insertion
    make unit unit-bad checks-bad audit-selftest check-floorplan-bad release-compare-bad   # own checks and their planted faults
    make eco-handoff eco-checks eco-compare ECO_SYNTH=DIR   # a later change as an ECO (specification, section 12)
    make eco-metal-handoff eco-metal-checks eco-metal-own eco-metal-equiv eco-metal-ends   # the release 1.5 change on the spares, in metal alone (ECO_PATCH for another)

`.ci/run` runs `make ci`, which also runs the release 1.5 copy's bench, coverage, mutants and unit benches (`make eco-function`).
