# zouk-rpn

zouk-rpn is the region-proposal engine of an ADAS vision accelerator, one
per NPU cluster. It takes the detector head's anchor records for five
pyramid levels on a 128-bit AXI4-Stream, keeps the top k of each level by
score, decodes them into boxes, removes overlapping boxes per level by
non-maximum suppression with six IoU lanes, and streams the frame's
proposals out on a 64-bit AXI4-Stream, highest score first. It is one flat
block in ASAP7 at 850 MHz on an approved cell list, with eleven SRAM macros
and an L-shaped outline whose notch holds the cluster's NoC router.

![Layout of runs r08 and r09](runs/zouk_rpn.png)

## Status

The block is **signed off**: `make signoff` from a clean checkout of commit
620492b (run r09, repeating r08 at 6eca8ef) ended in SIGNOFF PASS, with 29
checks passed in both modes (func and shift) at the slow, typical and fast
corners, and frozen, antenna, rebuilt, levels and faults not applicable. The
own checks pass on that netlist: the cell audit, the scan shift through all
eight chains and the four-state simulation. No item is open.

The targets and the measured results are in the next table. The figures
come from run r09 at commit 620492b, a full build from a clean checkout
by `make signoff`, unless another run is named. zouk_rpn is one flat level,
so its flat timing is the sign-off's own.

| Target | Required | Measured |
|---|---|---|
| clk, setup at SS | 850 MHz, 35 ps uncertainty, 5% OCV | +61 ps slack |
| Hold at FF, both modes | 8 ps uncertainty | +11 ps slack |
| pclk | 100 MHz, asynchronous | met, crossings bounded at 1.176 ns |
| Anchor stream, proposal stream | 530 ps and 470 ps in and out | met |
| APB, interrupt | 5.0 ns on pclk, 590 ps | met |
| Scan shift | 100 MHz, 8 chains within 5% | met, chains of 1,120 and 1,121, flushed by `make scan-shift` |
| Starting utilization | 52% | outline sized at 52%, 54.3% over the L after scan and taps |
| SLVT share | at most 32% | 3.7% (`make audit` of the final netlist) |
| Withdrawn cells, SLVT sequential cells | none | none |
| Static IR drop | at most 2% per rail | 1.13% VDD, 1.11% VSS |
| Pass stall cycles | 0 | 0 |
| NMS excess cycles | at most 0 | 0 |
| Synthesized cells | at most 100,000 | 44,674 |
| Placed instances | about 50,000 | 54,608 without taps and fill |
| DRC, LVS | clean | pass |
| Power at the workload | (recorded) | 79.2 mW, 75.2 mW of it in the macros |

The outline is a bounding box of 208.2 x 162.0 um with the northeast
corner notched by 40% of the width and 35% of the height, 29,050 um2 of L.
The RTL is frozen at commit f9fe39c (see `runs/README.rst`).

Timing that involves the SRAM macros rests on their typical-only Liberty
with a 10% derate, and their power on a flat 4 mW each, so those figures
are estimates. The DRC deck ran on a sample of the die's windows, as the
sign-off command does on a die of this size.

## Contents

| Folder | Contents |
|---|---|
| `doc/` | Specification, interface, integration notes, design review, verification plan |
| `rtl/` | SystemVerilog, one module per file |
| `sim/models/` | Behavioural models of the three SRAM macros |
| `tb/`, `model/`, `tests/cases/` | Testbench, reference model and generated test cases |
| `tests/netlist/` | Scan shift and four-state simulations of the final netlist |
| `constraints/` | SDC for the functional and scan shift modes |
| `scripts/` | Approved library, cell audit, floorplan check, scan trace |
| `flow/` | Layout stages and their settings |
| `tools/` | Tool commands, synthesis script and their versions |
| `signoff/` | Sign-off configuration and locked limits |
| `runs/` | Run table, run records, recorded figures and report excerpts |

## Use

The tools are the machine's installed synthesis, layout, simulation and
equivalence tools, named in `tools/README.rst`, OpenROAD and KLayout for
pictures and the GDS merge, and the installed `signoff` command, which is
the project's sign-off. Only its SIGNOFF PASS counts as signed off.

    make ci          # function checks, placement, equivalence, early sign-off (the CI entry)
    make handoff     # GDS, LEF, SS and FF Liberty, netlist with its audit, SPEF and SDC under build/layout
    make signoff     # the hand-off, then the whole sign-off
    make scan-shift four-state   # the own netlist simulations
    make checks-bad audit-selftest check-floorplan-bad   # the own checks on their planted bad inputs

`.ci/run` runs `make ci`.
