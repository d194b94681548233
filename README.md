# zouk-rpn

zouk-rpn is the region-proposal engine of an ADAS vision accelerator, one
per NPU cluster. It takes the detector head's anchor records for five
pyramid levels on a 128-bit AXI4-Stream, keeps the top k of each level by
score, decodes them into boxes, removes overlapping boxes per level by
non-maximum suppression with six IoU lanes, and streams the frame's
proposals out on a 64-bit AXI4-Stream, highest score first. It is one flat
block in ASAP7 at 850 MHz on an approved cell list, with eleven SRAM macros
and an L-shaped outline whose notch holds the cluster's NoC router.

![Layout of release 1.1 (run r14): macros by function, pin groups on the west, south and notch edges](runs/zouk_rpn.png)

## Release 1.1

Release 1.1 is commit 5eb41cd (tag v1.1). It changes one behaviour of release 1.0: a
write to a read-only register (`ID`, `STATUS`, `FRAME_COUNT`,
`DISCARD_COUNT`, and each level's `NMS_CYCLES` and `RESULT`) ends with
`apb_pslverr` and has no effect, and `ID[7:4]` holds the revision, so `ID`
reads 0x5a520116 with six NMS lanes (interface document, sections 4.1 and
7). The change is an ECO on the routed database of release 1.0
(specification, section 12). The RTL, testbench and model changes are the
patch `eco/release_1_1.patch`, applied to a copy, and the layout edit adds
four cells, removes, resizes and moves none, and reroutes 17 nets. Pins,
pin order, outline, clock tree, placement and scan chains are those of
release 1.0.

`make signoff` from a clean checkout of 5eb41cd (run r14, 53 minutes)
rebuilt release 1.0 and signed it off, made the ECO and signed it off:

    SIGNOFF PASS zouk_rpn: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS zouk_rpn_eco: 31 passed; not applicable: antenna, rebuilt, levels

The own checks passed on both final netlists: the cell audit, the scan
shift through all eight chains, the four-state simulation and the view
check. The edit's own check failed, as it must, on an edit chosen on two
patterns. Later commits add the unit testbenches of the ECO's patched copy
to CI, let `make eco-signoff` alone build release 1.0's DEF first, and
otherwise change documents and records only, unless `runs/README.rst` lists
a newer run. CI (`.ci/run`) passed on commit bb21e39 in a fresh clone with
an empty HOME, in 389 s.

The hand-off of release 1.1 goes to `build/eco/layout` with `make
eco-handoff`, in the same files as release 1.0's (below). Its abstract
equals release 1.0's in pins, pin order, outline and obstructions, and its
timing models differ by at most 2.45 ps, on `scan_out[7]`
(`runs/r14_release_compare.rst`).

The targets and the measured results of release 1.1 in run r14 are given
in the next table. zouk_rpn is one flat level, so its flat timing is the
sign-off's own.

| Target | Required | Measured |
|---|---|---|
| clk, setup at SS | 850 MHz, 35 ps uncertainty, 5% OCV | +48 ps slack |
| Hold at FF, both modes | 8 ps uncertainty | +16 ps slack |
| pclk | 100 MHz, asynchronous | met, crossings bounded at 1.176 ns |
| Anchor stream, proposal stream | 530 ps and 470 ps in and out | met |
| APB, interrupt | 5.0 ns on pclk, 590 ps | met |
| Scan shift | 100 MHz, 8 chains within 5% | met, chains of 1,120 and 1,121, flushed by `make eco-checks` |
| Fanout | 24 in both modes | met, no net above 24 |
| Starting utilization | 52% | outline sized at 52%, 54.1% over the L after scan and taps |
| SLVT share | at most 32% | 2.1% (audit of the final netlist) |
| Withdrawn cells, SLVT sequential cells | none | none |
| Static IR drop | at most 2% per rail | 0.87% VDD, 0.82% VSS |
| Pass stall cycles | 0 | 0 |
| NMS excess cycles | at most 0 | 0 |
| Synthesized cells | at most 100,000 | 44,653 (patched RTL) |
| Placed instances | about 50,000 | 49,533 without taps and fill, 1,659 of them hold cells |
| Outline | at most 33,733 um2 | 33,732 um2 bounding box, 29,050 um2 of L |
| ECO: cells moved, added, removed | 0, at most 4, 0 | 0, 4, 0 |
| ECO: nets rerouted | at most 17 | 17 |
| DRC, LVS | clean | pass |
| Power at the workload | (recorded) | 79.1 mW, 75.2 mW of it in the macros |

## Release 1.0, the frozen base

Release 1.0 is commit de8fc44, signed off by run r12, and it is the base
that the ECO starts from. `make` still rebuilds its database from the
unchanged RTL, testbench and layout scripts, and run r14 rebuilt it byte
for byte and signed it off again. Its `ID` reads 0x5a520106. Its hand-off
goes to `build/layout` with `make handoff`:

| File | Contents |
|---|---|
| `zouk_rpn.gds` | Merged layout with the kit's cell layouts |
| `zouk_rpn.lef` | L-shaped abstract, pins, obstructions on M1 to M9 |
| `zouk_rpn_slow.lib`, `zouk_rpn_fast.lib` | Timing models at SS and FF |
| `zouk_rpn.v`, `zouk_rpn.audit.txt` | Final netlist with scan, and its cell audit |
| `zouk_rpn.spef` | Extracted parasitics |
| `func.sdc`, `shift.sdc` | Constraints of both modes, readable without the sign-off installation |
| `scan_chains.json` | Order of the eight scan chains |
| `zouk_rpn.def`, `zouk_rpn.png` | Placed and routed design, and its picture |

`doc/integration.rst` tells chip integration what the views do not: pins,
clock insertion, port budgets, power and drop per rail, routing in the
notch and test. It holds for both releases, since they share pins, tree
and grid.

The RTL is frozen at commit f9fe39c (see `runs/README.rst`), and release
1.1 changes it only through the ECO's patch.

## Open and unchecked

Nothing stands open in the sign-off of either release. These are not
checked, or rest on estimates:

- The SRAM macros have typical-only Liberty with a 10% derate, and their
  power is a flat 4 mW each, so timing through them, the power figure and
  the drop are estimates.
- The DRC deck ran on the windows that the sign-off samples on a die of this
  size. ASAP7 has no antenna rules and no LVS deck of its own.
- Capture mode under scan is not constrained, and no test pattern was made.
- The equivalence proof runs with registers free and its control rule off,
  so a pass says less than a paired proof, and the sign-off's own RTL check
  rests part of its points on random cycles.
- Scan shift was simulated without delays, so lock-up latch timing rests on
  the sign-off's shift-mode timing.
- 48 endpoints between clk and pclk, timed only in shift mode, take 131 hold
  cells, because the two trees are not balanced for shift.
- 684 hold cells sit on functional paths within clk, against 292 in run
  r09. 299 of them, against 21, repair paths into one root branch of the
  register tree that the SRAM clock buffers load and make late
  (`runs/r11_hold_functional.rst`). The fix is left to a later release,
  since release 1.1 keeps the tree.
- The ECO's choice of routed nets rests on random simulation, and its
  correctness on the equivalence proof. The sign-off's mutants missed the
  new RTL lines, which were edited by hand instead (verification plan,
  section 9), and one such edit cannot change behaviour.

## Contents

| Folder | Contents |
|---|---|
| `doc/` | Specification, interface, integration notes, design review, verification plan |
| `rtl/` | SystemVerilog, one module per file |
| `sim/models/` | Behavioural models of the three SRAM macros and the clock gate |
| `tb/`, `model/`, `tests/cases/` | Testbench, reference model and generated test cases |
| `tb/unit/`, `tests/unit/` | Unit testbenches and their generated tables |
| `tests/netlist/` | Scan shift and four-state simulations of the final netlist |
| `constraints/` | SDC for the functional and scan shift modes |
| `scripts/` | Approved library, cell audit, floorplan check, scan trace, view and pin tables |
| `flow/` | Layout stages, the routed repair stages, the release 1.1 ECO stages, their settings and reports |
| `eco/` | Release 1.1: the patch of RTL, model and testbenches, the edit script, its make rules and design file |
| `tools/` | Tool commands, synthesis script and their versions |
| `signoff/` | Sign-off configurations of release 1.0 and of the ECO, and the locked limits |
| `runs/` | Run table, run records, recorded figures and report excerpts |

## Use

The tools are the machine's installed synthesis, layout, simulation and
equivalence tools, named in `tools/README.rst`, OpenROAD, OpenSTA and
KLayout for pictures, the view check and the GDS merge, and the installed
`signoff` command, which is the project's sign-off. Only its SIGNOFF PASS
counts as signed off.

    make ci          # function checks, unit tests, placement, equivalence, early sign-off (the CI entry)
    make handoff     # every hand-off view of release 1.0 under build/layout
    make eco-handoff # the ECO on release 1.0's database, and release 1.1's views under build/eco/layout
    make signoff     # both hand-offs, both sign-offs and the own checks of both netlists
    make eco-checks eco-compare   # the own netlist checks of release 1.1, and the comparison of the two hand-offs
    make scan-shift four-state   # the own netlist simulations
    make view-check pin-table    # views read back in fresh sessions, and the pin table
    make hold-report hold-shift clock-report   # hold cells by cause, estimate losses, clock insertion
    make unit unit-bad checks-bad audit-selftest check-floorplan-bad release-compare-bad eco-plan-bad   # own checks and their planted faults

`.ci/run` runs `make ci`.
