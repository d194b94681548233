# zouk-rpn

zouk-rpn is the region-proposal engine of an ADAS vision accelerator, one
per NPU cluster. It takes the detector head's anchor records for five
pyramid levels on a 128-bit AXI4-Stream, keeps the top k of each level by
score, decodes them into boxes, removes overlapping boxes per level by
non-maximum suppression with six IoU lanes, and streams the frame's
proposals out on a 64-bit AXI4-Stream, highest score first. It is one flat
block in ASAP7 at 850 MHz on an approved cell list, with eleven SRAM macros
and an L-shaped outline whose notch holds the cluster's NoC router.

![Layout of run r05](runs/zouk_rpn.png)

## Status

The block is **not signed off**. The last full sign-off (run r04, commit
f627cb4) passed 25 checks and failed four. Structure and crossings were
fixed in 4ccfb38 and pass on the rebuilt layout (r05). Static IR drop is
open, and so is the record of a passing run. The open items are listed in
`signoff/pending`.

The targets and the measured results are in the next table. Sign-off
figures come from run r04 at commit f627cb4 unless another run is named.

| Target | Required | Measured | Run |
|---|---|---|---|
| clk, setup at SS | 850 MHz, 35 ps uncertainty | +41 ps slack | r04 |
| Hold at FF | 8 ps uncertainty | +13 ps slack | r04 |
| pclk | 100 MHz, asynchronous | met, crossings bounded at 1.176 ns | r04 |
| Anchor stream | 530 ps in and out | met | r04 |
| Proposal stream | 470 ps in and out | met | r04 |
| APB, interrupt | 5.0 ns on pclk, 590 ps | met | r04 |
| Scan shift | 100 MHz, 8 chains within 5% | chains of 1,120 and 1,121 flip-flops | r05 |
| Starting utilization | 52% | outline sized at 52%, 54.1% over the L after scan and taps | r05 |
| SLVT share | at most 32% | 2.7% | r04 |
| Withdrawn cells, SLVT flip-flops | none | none | r04 |
| Static IR drop | at most 2% per rail | 8.29% VDD, 7.60% VSS (open) | r04 |
| Pass stall cycles | 0 | 0 | r04 bench |
| NMS excess cycles | at most 0 | 0 | r04 bench |
| Synthesized cells | at most 100,000 | 44,301 | r04 |
| Placed instances | about 50,000 | 54,582 | r04 |
| DRC, LVS | clean | pass | r04 |

The outline is 208.2 x 162.0 um with the northeast corner notched by 40% of
the width and 35% of the height, 29,050 um2 of L.

## Contents

| Folder | Contents |
|---|---|
| `doc/` | Specification, interface, integration notes, design review, verification plan |
| `rtl/` | SystemVerilog, one module per file |
| `sim/models/` | Behavioural models of the three SRAM macros |
| `tb/`, `model/`, `tests/cases/` | Testbench, reference model and generated test cases |
| `constraints/` | SDC for the functional and scan shift modes |
| `scripts/` | Approved library, cell audit, floorplan check |
| `flow/` | Layout stages and their settings |
| `tools/` | Tool commands, synthesis script and their versions |
| `signoff/` | Sign-off configuration, locked limits and open items |
| `runs/` | Run table, run records and report excerpts |

## Use

The tools are the machine's installed synthesis, layout, simulation and
equivalence tools, named in `tools/README.rst`, OpenROAD and KLayout for
pictures and the GDS merge, and the installed `signoff` command, which is
the project's sign-off. Only its SIGNOFF PASS counts as signed off.

    make ci          # function checks, placement, equivalence, early sign-off (the CI entry)
    make handoff     # everything to GDS, LEF, Liberty, netlist and SPEF under build/layout
    make signoff     # the whole sign-off on the hand-off views

`.ci/run` runs `make ci`.
