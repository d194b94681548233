=============================
zouk-rpn integration notes
=============================

zouk-rpn is one flat hard block with an L-shaped outline. The cluster's NoC
router sits in the notch, next to the proposal stream pins. These notes give
what chip integration must know beyond the interface document. Every figure
comes from the layout of release 1.0 (runs r11 and r12, which built it alike),
unless another run is named.

Release 1.1 was an ECO on that layout, which kept the pins, outline,
obstructions, clock tree, grid and scan chains and added four cells
(specification, section 12.4). Its abstract equalled release 1.0's, and its
timing models differed by at most 2.45 ps at SS and 1.27 ps at FF, on
``scan_out[7]``, and by 0.03 ps or less elsewhere (run r14).

Release 1.2 is a new layout of the release 1.1 function. Its pins, pin
order, outline and obstructions are those of release 1.1, so the parent
keeps its floorplan and routing and takes the new timing models. ``make
release-compare`` fails on any difference from the abstract of release 1.1
kept with the design, and lists every difference of the timing models by
port. Release 1.2 has its own placement, clock tree, routing and scan
chains (specification, section 7). Its figures are given by its run
records, and the figures below remain those of release 1.0.

1. Views
========

The hand-off views are listed in the next table. ``make handoff`` builds all
of them from the repository into ``build/layout``.

==========================  =========================================================
View                        Contents
==========================  =========================================================
GDS                         Merged layout with the kit's cell layouts
LEF abstract                L-shaped outline, pins, obstructions on M1 to M9
Liberty, SS and FF          Timing models of the block at both sign-off corners
Netlist                     Final netlist with scan, and its cell audit
SPEF                        Extracted parasitics of the final layout
SDC, func and shift         Constraints of both modes, for this layout only
Scan chains                 Order of every chain (``scan_chains.json``)
==========================  =========================================================

The abstract's obstructions cover the L on M1 to M9 and end at the
outline, so the parent's router reaches every edge pin. The layers above M9
carry none, because the block draws nothing there, and neither do the
implant, well and base layers, which the parent's placer and router do not
read. With and without those a parent that placed 324 buffers round the
block placed and routed alike. The supply straps reach 9 nm past the
outline in the layout, but their pin shapes in the abstract end at it.

The hand-off SDCs read in any timer without the sign-off installation. Their
port delays count from one register clock pin per clock, the pin nearest the
mean register clock arrival at both corners, which each file names in its
header. They are therefore valid only with the netlist and SPEF of the same
hand-off. Each timing model was written in a session of its own corner,
without input drivers. Its setup and hold values include the sign-off
derates and its delay arcs do not, so the parent derates the block's delays
by 5% like its own cells, gives the block no macro derate and times it with
propagated clocks.

``make view-check`` reads every view back in fresh sessions: the abstract and
both models in a parent netlist that instantiates the block, and the netlist
with its SPEF and hand-off SDC timed flat at each corner and mode. Every
session must read its views without a warning or an error, and it compares
the models' port timing with the flat timing (section 4).

2. Pins and outline
===================

The pins are listed by group in the next table, which ``make pin-table``
writes from the hand-off LEF with ``scripts/pin_table.py``. Positions are pin
centres along the edge, from its south or west end.

========  ====================================  =============  =====  ==================  ==============  =====
Group     Pins                                  Edge           Layer  Centres (um)        Pitch (um)      Count
========  ====================================  =============  =====  ==================  ==============  =====
Anchor    ``anc_*``                             South          M5     66.972 to 124.620   0.384           151
Clock     ``clk``                               South          M5     95.340              \-              1
Proposal  ``prop_*``                            Notch, south   M5     136.092 to 189.132  0.768           67
                                                facing
APB       ``apb_*``, ``irq``, ``pclk``,         West           M4     96.156 to 148.908   0.576           89
          ``presetn``, ``rst_n``
Test      ``scan_en``, ``test_mode``,           West           M4     149.532 to 159.708  0.576           18
          ``scan_in``, ``scan_out``
VDD       Supply                                Over the core  M9     9.680 to 204.080    10.800          19
VSS       Supply                                Over the core  M9     6.480 to 200.880    10.800          19
========  ====================================  =============  =====  ==================  ==============  =====

``clk`` sits among the anchor pins, with the handshake and sideband pins
(``anc_tvalid``, ``anc_tready``, ``anc_tkeep``, ``anc_tlast``, ``anc_tuser``)
around it in the middle third of the group. The outline's corners are given
in the next table.

===================  =======  =======
Corner               x (um)   y (um)
===================  =======  =======
Southwest            0.000    0.000
Southeast            208.224  0.000
Notch, east end      208.224  105.840
Notch, inner corner  124.848  105.840
Notch, north end     124.848  162.000
Northwest            0.000    162.000
===================  =======  =======

3. Clocks and resets
====================

``clk`` and ``pclk`` are asynchronous and need no relation at the chip level.
The insertion delay from each clock pin to the block's registers is given in
the next table, as the mean over the registers and the range over registers
and macros. The SRAM macros are clocked 50 ps ahead of the registers on
purpose, which sets the low end of the clk range. The parent balances its own
sinks against the register mean. The timing models carry the tree in their
setup, hold and output arcs, measured from the block's clock pins, so the
parent must not add it again. They also state it as minimum and maximum
clock tree paths, which the next table gives for a rising edge at an input
slew of 0.

=====  ======  ===========================
Clock  Model   Clock tree path (ps)
=====  ======  ===========================
clk    SS      155.5 to 239.3
clk    FF      92.4 to 140.2
pclk   SS      106.9 to 116.1
pclk   FF      63.8 to 69.2
=====  ======  ===========================

=====  ======  ===============  ==================
Clock  Corner  Mean (ps)        Range (ps)
=====  ======  ===============  ==================
clk    SS      234.3            173.5 to 290.2
clk    FF      132.1            97.7 to 163.9
pclk   SS      134.7            123.2 to 158.6
pclk   FF      75.8             69.2 to 85.1
=====  ======  ===============  ==================

Both resets may be asserted asynchronously, and each must be held low for its
minimum length with both clocks running (interface section 5). A reset of the
clk domain in mid-frame abandons the proposal stream without ``prop_tlast``,
so the proposal receiver in the router must be reset together with the block.
The detector head needs no reset, because the block searches for the next
frame start.

4. Port timing
==============

The block was signed off against the port budgets in the next table, which
the parent must meet on its side. Each budget is the share of the period
outside the block, counted from the mean register clock arrival.

===========================  =====  ===========================  ======
Ports                        Clock  Budget outside the block     Hold
===========================  =====  ===========================  ======
``anc_*`` in and out         clk    530 ps                       0 ps
``prop_*`` in and out        clk    470 ps                       0 ps
``irq`` out                  clk    590 ps                       0 ps
``apb_*`` in and out         pclk   5.0 ns                       0 ps
``scan_*``, ``test_mode``    clk    588 ps in func, 2.0 ns in    0 ps
                                    shift at 100 MHz
===========================  =====  ===========================  ======

The timing models agree with flat timing of the hand-off netlist, SPEF and SDC
within 2.2 ps at both corners, for setup, hold and clock to output at the
anchor, proposal and APB ports. The figures are measured from the clock edge
at the block's clock pin with the SDC's drivers and loads, and
``runs/r11_port_timing.rst`` holds the table. No port differs by more than
5 ps in this layout. Earlier layouts of the same flow showed two that did,
the hold at ``anc_tvalid`` (up to 24 ps) and at ``prop_tready`` (5.3 ps),
both larger in the model. In each case the router's timer, which writes the
models, gave the AOI221 ahead of the input register a faster output slew
than OpenSTA did, so the model's early path was faster and its hold
requirement larger. A model that differs there is pessimistic.

5. Power
========

In the release run r12 the block draws 79.1 mW at the workload, 75.2 mW of
it in the eleven macros, which is 113 mA into VDD and out of VSS at 0.7 V.
Each net has 19 supply pins on M9, 1.6 um wide at a 10.8 um pitch, VSS
offset 3.2 um west of VDD. The static drop inside the block, with ideal
supplies at those pins and every macro at 4 mW, is given in the next table
against the limit of 2% per rail.

====  ===============  ========================  ================================
Rail  Drop in block    Worst place               Left to the parent of 2% a rail
====  ===============  ========================  ================================
VDD   0.87% (6.1 mV)   Between the histogram     1.13% (7.9 mV)
                       register files
VSS   0.82% (5.8 mV)   Beside the west           1.18% (8.2 mV)
                       histogram register file
====  ===============  ========================  ================================

Drops add across the hierarchy, so if the chip holds each rail to 2%, the
parent's grid and bumps may drop at most the last column's figure at the
block's M9 pins.

6. Routing
==========

The parent may not route over the block on M1 to M9: the abstract
obstructs them over the whole L, and the block's own mesh occupies M8 and
M9. Above M9 the parent is free, for bumps over the block among others. A
connection from above onto the M9 supply pins, which the M9 obstruction
overlaps, was not tried with the parent's tools. The notch is free for the router on every layer. The
obstructions end at the outline, so the parent's wires in the notch keep
the spacing rule of their layer from the L's edges. Above each notch pin the
abstract leaves a way out 0.072 um wider than the pin on each side, the
wide-metal spacing of the pin's layer.

7. Test
=======

In scan shift ``scan_en`` and ``test_mode`` are 1, and ``clk`` and ``pclk``
are both driven from the tester at 100 MHz as one synchronous pair.
``test_mode`` also bypasses each ``reset_sync``, so the reset pins drive their
domains directly. There are eight chains from ``scan_in[i]`` to
``scan_out[i]``, stitched in the order of the clock tree's gates and leaves.
The chain order goes out with the netlist as ``scan_chains.json``. The
chains and their polarity are given in the next table. The scan flip-flops
have only an inverted output, so a chain of odd length inverts its data.

=======  ===========  ===============  ==========
Chain    Flip-flops   Lock-up latches  Data
=======  ===========  ===============  ==========
0        1,121        1                Inverted
1 to 4   1,121        0                Inverted
5 to 7   1,120        0                True
=======  ===========  ===============  ==========

Chain 0 holds every pclk flip-flop first and passes one lock-up latch where it
goes on to clk flip-flops. In shift, hold is not checked from one clock to
the D pins of the other clock's scan flip-flops, because those capture
nothing while ``scan_en`` is 1. The scan inputs and the lock-up latch keep
their hold checks.

Capture mode is not constrained. Only the functional and shift modes are
timed, and no capture pattern has been generated or simulated. The test
program must pulse ``clk`` and ``pclk`` in separate capture cycles, as for
any clocks that are asynchronous in function. No path between them then
launches and captures on one edge, so none needs a hold check in capture.

8. Estimates
============

The SRAM macros have typical Liberty only. Their timing carries a 10% derate
each way in both corners, so paths through them are estimates, and the
slow and fast behaviour of the real memories is not checked. Their power is a
flat 4 mW each, which sets both the power figure and the drop, so a memory
that draws more current, or draws it in bursts, is not covered. The DRC deck
ran on the windows that the sign-off command samples on a die of this size,
so a rule break outside them is not excluded. ASAP7 has no antenna rules and
no LVS deck: the sign-off traced the GDS's metal and vias to the cells' pins
and extracted no device.
