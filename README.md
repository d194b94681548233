# zouk-rpn

zouk-rpn is the region-proposal engine of an ADAS vision accelerator, one
per NPU cluster. It takes the detector head's anchor records for five
pyramid levels on a 128-bit AXI4-Stream, keeps the top k of each level by
score, decodes them into boxes, removes overlapping boxes per level by
non-maximum suppression with six IoU lanes, and streams the frame's
proposals out on a 64-bit AXI4-Stream, highest score first. It is one flat
block in ASAP7 at 850 MHz on an approved cell list, with eleven SRAM macros
and an L-shaped outline whose notch holds the cluster's NoC router.

![Layout of release 1.2 (runs r16 and r17): macros by function, pin groups on the west, south and notch edges](runs/zouk_rpn.png)

## Release 1.2

Release 1.2 is a new layout of the release 1.1 function. The 1.1 change,
made as an ECO, is now part of the source, and the layout mends three causes
of needless hold cells that releases 1.0 and 1.1 carried:

- The SRAM clock buffers hung on the register tree, and nine of the
  thirteen landed on one root branch, which they made 9.8 ps late. The SRAM
  clock pins now have a branch of their own off the root net, with each
  chain chosen for the 50 ps lead (specification, section 10.1).
- Clock gates whose registers spread over the die had deep trees that the
  tree builder hung straight under the root, 5 to 9 ps off the other
  branches. The gates are now copied beside their registers, and the tree
  stage stops when a root branch lies over 5 ps from the clock's mean
  (specification, section 7).
- Scan shift checked hold at D pins across clk and pclk, which capture
  nothing while `scan_en` is 1. The shift constraints no longer do, with
  the scan shift simulation's planted fault as the proof (specification,
  section 7).

The function, pins, pin order, outline, obstructions, macro placement,
power grid and scan chain count are unchanged, and `ID` still reads
0x5a520116 (interface document, section 7). The run records r15 to r17
(`runs/r15_clock_and_hold.rst`) give the trials, causes and figures.

Release 1.2 is commit 8bf318c (tag v1.2). `make signoff` from a clean
checkout of 8bf318c, beside the locked limits (run r17, 28 minutes),
rebuilt the block byte for byte as run r16 had laid it out and signed it
off:

    SIGNOFF PASS zouk_rpn: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Run r16, the full sign-off of the same layout with its figures recorded,
passed the same way. The cell audit, the scan shift through all eight
chains, the four-state simulation from five starts, `make clock-balance`
and the view check passed on r17's final netlist and database. The view
check lists two figures over 5 ps, both at `anc_tvalid`, where the models
ask for more hold than flat timing (below). `make release-compare` found
the abstract equal to release 1.1's in pins, pin order, outline and
obstructions. The timing models moved, as a new layout's do: the clk tree
is 24 ps shorter at SS, pclk's 35 ps, and every port path is placed anew
(run record, section 5). Later commits change documents and records only,
unless `runs/README.rst` lists a newer run. CI (`.ci/run`) passed on commit 5ce4e59 in a fresh clone with an empty
HOME, in 334 s.

The targets and the measured results of runs r16 and r17, which share
one layout, are given in the next table. zouk_rpn is one flat level, so
its flat timing is the sign-off's own.

| Target | Required | Release 1.2 (r17) | Release 1.1 (r14) |
|---|---|---|---|
| clk, setup at SS | 850 MHz, 35 ps uncertainty, 5% OCV, at least +40 ps | +49.8 ps | +48.4 ps |
| Hold at FF, both modes | 8 ps uncertainty | +16.1 ps | +16.3 ps |
| pclk | 100 MHz, asynchronous | met, crossings bounded at 1.176 ns | met |
| Anchor stream, proposal stream | 530 ps and 470 ps in and out | met | met |
| APB, interrupt | 5.0 ns on pclk, 590 ps | met | met |
| Scan shift | 100 MHz, 8 chains within 5% | met, chains of 1,120 and 1,121, flushed | met |
| Root branches of clk, FF, extracted | each within 5 ps of the clk mean | -1.1 to +1.1 ps (3 branches) | -8.7 to +9.8 ps (6 branches) |
| SRAM clock lead, SS, extracted | 50 ps | 46.3 to 53.9 ps | 26.1 to 56.2 ps |
| Hold cells, functional within one clock | at most 400 | 239 | 684 |
| Hold cells, clk and pclk in shift only | fixed at the cause | 0 | 131 |
| Hold cells in all | at most 1,350 | 1,193 | 1,659 |
| Clock gates, clock buffers | (recorded) | 704, 267 | 212, 642 |
| Fanout | 24 in both modes | met | met |
| SLVT share | at most 32% | 2.8% (audit of the final netlist) | 2.1% |
| Withdrawn cells, SLVT sequential cells | none | none | none |
| Static IR drop | at most 2% per rail | 0.88% VDD, 0.92% VSS | 0.87%, 0.82% |
| Pass stall cycles, NMS excess cycles | 0, at most 0 | 0, 0 | 0, 0 |
| Synthesized cells | at most 100,000 | 44,653 | 44,653 |
| Placed instances | about 50,000 | 49,603 without taps and fill | 49,533 |
| Cell area without macros | (recorded) | 6,652 um2 | 6,552 um2 |
| Outline | at most 33,733 um2 | 33,732 um2 bounding box, 29,050 um2 of L | same |
| DRC, LVS | clean | pass | pass |
| Power at the workload | (recorded) | 79.9 mW, 2.6 mW of it in the clock network | 79.1 mW |

The hold classes of both releases, with endpoints and cells, are in the
run record (section 4). Release 1.1's clock power was not recorded, and
the hold classes of release 1.1 are those of release 1.0, since its ECO
added no hold cell.

`make handoff` builds the hand-off into `build/layout`:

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
notch and test. Its figures are release 1.0's unless a run is named, and
its test section gives the capture rule that the shift constraints rest
on.

## Releases 1.1 and 1.0

| Release | Tag | Commit | Signed off by | Change |
|---|---|---|---|---|
| 1.1 | `v1.1` | 5eb41cd | run r14 | Write to a read-only register ends with an error, `ID[7:4]` holds the revision; an ECO on release 1.0's layout |
| 1.0 | `v1.0` | de8fc44 | runs r12 and r14 | First release |

Each is rebuilt from its tag by `make signoff` in a checkout of the tag
placed beside the locked limits, as for this release. At `v1.1` that
rebuilds release 1.0, signs it off, makes the ECO and signs off release
1.1 (53 minutes in run r14). The abstract and timing models of release
1.1 are kept in `releases/1.1` for the comparison.

The RTL is frozen at commit f9fe39c (see `runs/README.rst`). Release 1.1
changed the register file through its ECO, and that change is now part of
the source.

## Open and unchecked

Nothing stands open in the sign-off. These are not checked, or rest on
estimates:

- The SRAM macros have typical-only Liberty with a 10% derate, and their
  power is a flat 4 mW each, so timing through them, the power figure and
  the drop are estimates.
- The DRC deck ran on the windows that the sign-off samples on a die of this
  size. ASAP7 has no antenna rules and no LVS deck of its own.
- Capture mode under scan is not constrained, and no test pattern was made.
  The shift exception rests on the rule that capture pulses clk and pclk in
  separate cycles, which no test checks.
- The equivalence proof runs with registers free and its control rule off,
  so a pass says less than a paired proof, and the sign-off's own RTL check
  rests part of its points on random cycles.
- Scan shift was simulated without delays, so lock-up latch timing rests on
  the sign-off's shift-mode timing.
- On their own branch the SRAMs share only the root with the registers
  that drive them. A trial with the SRAMs back on the register tree took
  about 60 fewer SRAM input hold cells, and broke the root branch rule.
- Copying the clock gates cut the scan chains into more groups, and scan
  hops across gates take 172 hold cells against 88.
- The first choice of SRAM chains missed the lead once the chains were
  mixed, for a cause that was not found. The present choice, made with the
  other chains in place, meets it.
- Every port's timing moved by up to 87 ps at the first point of its
  tables, as expected of a new layout, and no parent was timed with the
  new models.
- At `anc_tvalid` the timing models ask for 23.2 ps (SS) and 12.4 ps (FF)
  more hold than flat timing of the netlist, so a parent pads that input
  more than it needs. The cause was not traced.
- The ECO scripts' own failing-input check (`make eco-plan-bad`) needs a
  pending change, so it runs with the next ECO and not in CI.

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
| `flow/` | Layout stages, the routed repair stages, the ECO stages, their settings and reports |
| `eco/` | The ECO's edit script and make rules, for a later change |
| `releases/` | Abstract and timing models of earlier releases, for the comparison |
| `tools/` | Tool commands, synthesis script and their versions |
| `signoff/` | Sign-off configuration and the locked limits |
| `runs/` | Run table, run records, recorded figures and report excerpts |

## Use

The tools are the machine's installed synthesis, layout, simulation and
equivalence tools, named in `tools/README.rst`, OpenROAD, OpenSTA and
KLayout for pictures, the view check and the GDS merge, and the installed
`signoff` command, which is the project's sign-off. Only its SIGNOFF PASS
counts as signed off.

    make ci          # function checks, unit tests, placement, equivalence, early sign-off (the CI entry)
    make handoff     # every hand-off view under build/layout
    make signoff     # hand-off, sign-off and the own checks of the final netlist and database
    make scan-shift four-state   # the own netlist simulations
    make clock-balance hold-report   # root branch balance and SRAM leads, hold cells by cause
    make release-compare             # abstract and timing models against release 1.1
    make view-check pin-table        # views read back in fresh sessions, and the pin table
    make hold-shift clock-report     # estimate losses, clock insertion
    make unit unit-bad checks-bad audit-selftest check-floorplan-bad release-compare-bad   # own checks and their planted faults
    make eco-handoff eco-checks eco-compare ECO_SYNTH=DIR   # a later change as an ECO (specification, section 12)

`.ci/run` runs `make ci`.
