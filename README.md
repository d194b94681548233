# zouk-rpn

zouk-rpn is the region-proposal engine of an ADAS vision accelerator, one
per NPU cluster. It takes the detector head's anchor records for five
pyramid levels on a 128-bit AXI4-Stream, keeps the top k of each level by
score, decodes them into boxes, removes overlapping boxes per level by
non-maximum suppression with six IoU lanes, and streams the frame's
proposals out on a 64-bit AXI4-Stream, highest score first. It is one flat
block in ASAP7 on an approved cell list, with eleven SRAM macros and an
L-shaped outline whose notch holds the cluster's NoC router. One layout is
signed off at two speed grades, 950 MHz and 850 MHz.

![Layout of release 1.3 (runs r19 and r20): macros by function, pin groups on the west, south and notch edges](runs/zouk_rpn.png)

## Release 1.3

Release 1.3 is the 950 MHz speed grade of the release 1.2 function. `clk`
runs at 1.052 ns, and `pclk`, the uncertainties, every port's outside
delay and the scan shift mode stay as at 850 MHz, because the neighbours'
own paths do not speed up with the grade. The layout is closed at 950 MHz
and signed off under both grades' limits, so that the parent can bin the
block at either clock with one abstract, one netlist and one pair of timing
models. The parent takes the functional SDC of its grade (`func_950.sdc`
or `func_850.sdc`).

Timed at 1.052 ns, the release 1.2 layout missed setup by 74.2 ps on 132
endpoints, mostly in the IoU lanes and the box decoders. Its netlist and
repairs had aimed at 1.176 ns. Release 1.3 synthesizes and repairs at
1.052 ns, which met the period with 3.6% SLVT. RTL changes for the lanes
and the decoders were laid out as trials and not taken, because they cost 2
to 3% more cell area for margin that was not needed. The RTL is release
1.2's. The flow's repair margins were derived again at 950 MHz, now that the
router's timer times the inputs of one gate that share a net one by one, as
the sign-off does (specification, section 10.1). That also made the timing
models agree with flat timing at `anc_tvalid`, where release 1.2's asked
23.2 ps more hold. Run record r18 to r20 (`runs/r18_950_grade.rst`) gives
the measurement, the trials and the causes.

Release 1.3 is commit 18f62ce (tag v1.3). `make signoff` from a clean
checkout of 18f62ce, beside the locked limits (run r20, 68 minutes), laid
the block out with the DEF of run r19 and signed it off under both
configurations:

    SIGNOFF PASS zouk_rpn_950: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS zouk_rpn: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Run r19, the full sign-off of the same flow on commit 43d384c, with the
figures of both grades recorded in `runs/signoff.csv`, passed the same way.
The cell audit, the scan shift through all eight chains, the four-state
simulation from five starts, `make clock-balance`, `make hold-report`, the
view check at both grades and `make release-compare` passed on r20's final
netlist and database. The view check finds no figure over 5 ps at either
grade. The abstract equals release 1.2's in pins, pin order, outline and
obstructions, and the timing models moved, as a new layout's do. In r20 the
own checks' make laid the block out a second time, with the same DEF,
because the stage stamps held the layout folder's path as given. Commit
9ab6854 mends that, and other commits after the tag change documents and
records only, unless `runs/README.rst` lists a newer run. CI (`.ci/run`) passed on commit 9ab6854 in a fresh clone with an empty HOME, in 613 s.

The targets and the measured results of run r19 at both grades are given in
the next table, beside release 1.2's. zouk_rpn is one flat level, so its
flat timing is the sign-off's own.

| Target | Required | Release 1.3, 950 MHz (r19) | Release 1.3, 850 MHz (r19) | Release 1.2, 850 MHz (r17) |
|---|---|---|---|---|
| clk, setup at SS | 35 ps uncertainty, 5% OCV, aim +10 ps | +26.9 ps at 1.052 ns | +150.9 ps at 1.176 ns | +49.8 ps at 1.176 ns |
| Hold at FF, both modes | 8 ps uncertainty | +11.4 ps | +11.4 ps | +16.1 ps |
| pclk | 100 MHz, asynchronous | met, crossings bounded at 1.052 ns | met, bounded at 1.176 ns | met |
| Anchor stream, proposal stream | 530 ps and 470 ps in and out | met | met | met |
| APB, interrupt | 5.0 ns on pclk, 590 ps | met | met | met |
| Scan shift | 100 MHz, 8 chains within 5% | met, chains of 1,120 and 1,121, flushed | met | met |
| Root branches of clk, FF, extracted | each within 5 ps of the clk mean | -1.5 to +1.5 ps (3 branches) | same layout | -1.1 to +1.1 ps |
| SRAM clock lead, SS, extracted | 50 ps, within 10 ps routed | 44.7 to 56.6 ps | same layout | 46.3 to 53.9 ps |
| Hold cells, functional within one clock | at most 400 | 133 | same layout | 239 |
| Hold cells in all | at most 1,350 | 978 | same layout | 1,193 |
| SLVT share | at most 32%, no SLVT sequential cell | 3.58% (audit of the final netlist), none | same layout | 2.8%, none |
| Static IR drop | at most 2% per rail | 0.94% VDD, 0.90% VSS | 0.84% VDD, 0.81% VSS | 0.88%, 0.92% |
| Power at the workload | (recorded) | 83.8 mW, clock 2.8 mW, leakage 1.44 mW | 79.8 mW, clock 2.5 mW, leakage 1.44 mW | 79.9 mW, clock 2.6 mW |
| Pass stall cycles, NMS excess cycles | 0, at most 0 | 0, 0 | 0, 0 | 0, 0 |
| Synthesized cells | at most 100,000 | 44,682 | same netlist | 44,653 |
| Placed instances | about 50,000 | 49,207 without taps and fill | same layout | 49,603 |
| Cell area without macros | (recorded) | 6,636 um2 | same layout | 6,652 um2 |
| Outline | at most 33,733 um2 | 33,732 um2 bounding box, 29,050 um2 of L | same | same |
| DRC, LVS | clean | pass | pass | pass |

Timed at 1.052 ns, the release 1.2 layout drew 83.9 mW at the workload, of
which 2.9 mW in the clock network and 1.44 mW of leakage, and dropped
0.98% on VDD and 1.03% on VSS, with 6,652 um2 of cells and 2.8% SLVT (run
r18, section 1). The SLVT share after each stage is in the run record
(section 7).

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
rail, routing in the notch and test.

## Releases 1.2, 1.1 and 1.0

| Release | Tag | Commit | Signed off by | Change |
|---|---|---|---|---|
| 1.2 | `v1.2` | 8bf318c | runs r16 and r17 | New layout of the release 1.1 function: SRAM clock branch, copied clock gates, shift hold fixed at the cause |
| 1.1 | `v1.1` | 5eb41cd | run r14 | Write to a read-only register ends with an error, `ID[7:4]` holds the revision; an ECO on release 1.0's layout |
| 1.0 | `v1.0` | de8fc44 | runs r12 and r14 | First release |

A tag's layout and hand-off are rebuilt by `make handoff` in a checkout of
the tag placed beside the locked limits (at `v1.1`, `make eco-handoff` as
well, for the ECO). Its `make signoff` compares it with the locked limits
of its own time, so beside a later lock its lock item fails, while the
other checks run. The abstracts and timing models of releases 1.1 and 1.2
are kept in `releases/` for `make release-compare`.

Release 1.3 took the RTL out of the locked files, so that it may change for
timing, each change with its reason from a timing report. No RTL change was
needed for release 1.3.

## Open and unchecked

Nothing stands open in the sign-off. These are not checked, or rest on
estimates:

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
- Port inputs take 507 hold cells, against 206 in release 1.2, mostly on
  `anc_tdata` into the anchor slice, whose clock comes through a gate and
  arrives after the reference register. The cause is in the interface's
  zero minimum input delay and was not changed.
- On their own branch the SRAMs share only the root with the registers
  that drive them. In release 1.2 a trial with the SRAMs back on the
  register tree took about 60 fewer SRAM input hold cells, and broke the
  root branch rule.
- The RTL changes of trials t8 and t9 (run record, section 3) were not run
  through mutants or coverage, and their cycle equivalence with the release
  RTL was not proved. They are not in the release.
- The first choice of SRAM chains in release 1.2 missed the lead once the
  chains were mixed, for a cause that was not found. The present choice,
  made with the other chains in place, meets it.
- Every port's timing moved, as expected of a new layout, and no parent was
  timed with the new models.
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
| `constraints/` | SDC for the functional mode of both grades and the scan shift mode |
| `scripts/` | Approved library, cell audit, floorplan check, scan trace, view and pin tables |
| `flow/` | Layout stages, the routed repair stages, the ECO stages, their settings and reports |
| `eco/` | The ECO's edit script and make rules, for a later change |
| `releases/` | Abstract and timing models of releases 1.1 and 1.2, for the comparison |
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
    make signoff     # hand-off, sign-off under both grades and the own checks of the final netlist and database
    make scan-shift four-state   # the own netlist simulations
    make clock-balance hold-report   # root branch balance and SRAM leads, hold cells by cause
    make setup-paths vt-share        # setup endpoints by unit and class (PATHS_BOUND, PATHS_STAGE), SLVT share by stage
    make release-compare             # abstract and timing models against release 1.2
    make view-check pin-table        # views read back in fresh sessions at both grades, and the pin table
    make hold-shift clock-report     # estimate losses, clock insertion
    make unit unit-bad checks-bad audit-selftest check-floorplan-bad release-compare-bad   # own checks and their planted faults
    make eco-handoff eco-checks eco-compare ECO_SYNTH=DIR   # a later change as an ECO (specification, section 12)

`.ci/run` runs `make ci`.
