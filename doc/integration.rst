=============================
zouk-rpn integration notes
=============================

zouk-rpn is one flat hard block with an L-shaped outline. The cluster's NoC
router sits in the notch, next to the proposal stream pins. These notes give
what chip integration must know beyond the interface document. Every figure
comes from the layouts of release 1.8 (run r43), unless another run is
named. Release 1.8 lays out the block and its compact derivative on a
smaller outline, which section 10 describes, on new base layers.

Release 1.8 carries release 1.6's function with the decoders' fix of
interface section 7.2, and gates the clock of every SRAM macro
(specification, section 15). It is signed off at both 950 and 850 MHz.
The parent bins the block at either clock with one abstract, one netlist,
one SPEF and one pair of timing models, and takes the functional SDC of its
grade. The pins, pin order, outline and obstructions are those of releases
1.0 to 1.7, so the parent keeps its floorplan and routing. ``make
release-compare`` fails on any difference from the abstract of release 1.6,
which release 1.7's block kept, and lists every difference of the timing
models by port (section 9). Release 1.5 was a metal-only change of release
1.4, and release 1.1 an ECO on the layout of release 1.0 (specification,
sections 14 and 12.4).

The two grades differ only in the ``clk`` period and the crossing bound,
as the next table shows. The port budgets stay in absolute terms, because
the neighbours' own paths do not speed up with the grade. Power is given at
the workload of each grade.

===============================  ========================  ========================
Item                             950 MHz grade             850 MHz grade
===============================  ========================  ========================
``clk`` period                   1.052 ns                  1.176 ns
Crossings and reset inputs       1.052 ns                  1.176 ns
Functional SDC                   ``func_950.sdc``          ``func_850.sdc``
Anchor, proposal, interrupt      530, 470 and 590 ps       530, 470 and 590 ps
APB                              5.0 ns on ``pclk``        5.0 ns on ``pclk``
Test pins in functional mode     526 ps                    588 ps
Setup at SS, hold at FF          +44.5 ps, +9.4 ps         +168.5 ps, +9.4 ps
``clk`` insertion, SS and FF     166.9 to 264.1 ps,        166.9 to 264.1 ps,
                                 91.3 to 153.6 ps          91.3 to 153.6 ps
Power at the workload            54.2 mW                   53.4 mW
Static drop, VDD and VSS         0.92%, 0.96%              0.83%, 0.86%
===============================  ========================  ========================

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
SDC                         Functional constraints of each grade and the shift
                            constraints, for this layout only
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
clk    SS      151.2 to 216.1
clk    FF      86.6 to 130.8
pclk   SS      72.4 to 84.8
pclk   FF      41.1 to 54.3
=====  ======  ===========================

The insertion delay over registers and macros is given in the next table.
The mean early arrival of the clk registers is 205.5 ps at SS and 118.2 ps
at FF.

=====  ======  ==================
Clock  Corner  Range (ps)
=====  ======  ==================
clk    SS      166.9 to 264.1
clk    FF      91.3 to 153.6
pclk   SS      87.7 to 115.6
pclk   FF      46.6 to 68.6
=====  ======  ==================

Both resets may be asserted asynchronously, and each must be held low for its
minimum length with both clocks running (interface section 5). A reset of the
clk domain in mid-frame abandons the proposal stream without ``prop_tlast``,
so the proposal receiver in the router must be reset together with the block.
The detector head needs no reset, because the block searches for the next
frame start.

4. Port timing
==============

The block was signed off against the port budgets in the next table at both
grades, and the parent must meet them on its side. Each budget is the time
outside the block, counted from the mean register clock arrival.

===========================  =====  ===========================  ======
Ports                        Clock  Budget outside the block     Hold
===========================  =====  ===========================  ======
``anc_*`` in and out         clk    530 ps                       0 ps
``prop_*`` in and out        clk    470 ps                       0 ps
``irq`` out                  clk    590 ps                       0 ps
``apb_*`` in and out         pclk   5.0 ns                       0 ps
``scan_*``, ``test_mode``    clk    half the period in func,     0 ps
                                    2.0 ns in shift at 100 MHz
===========================  =====  ===========================  ======

``make view-check`` compares the timing models with flat timing of the
hand-off netlist, SPEF and SDC for setup, hold and clock to output at the
anchor, proposal and APB ports, measured from the clock edge at the block's
clock pin with the SDC's drivers and loads. In release 1.3 they agreed
within 2.6 ps at both corners and both grades (``runs/r19_port_timing.rst``),
and in releases 1.4, 1.6 and 1.8 none of the 1,140 figures differs by more
than 5 ps at either grade (runs r26, r32 and r43).

Release 1.2's models asked 23.2 ps (SS) and 12.4 ps (FF) more hold at
``anc_tvalid`` than flat timing. The path into ``u_anchor_slice.head_valid_q``
passes an AOI221 whose A1 and B1 pins share one net. The router's timer,
which writes the models, timed those two inputs as switching together and
so gave the gate 16.2 ps where OpenSTA and the sign-off give 33.2 ps at the
slow corner, and the faster early path raised the hold requirement. The same
cause lowered the hold tables of ``prop_tready`` by up to 11 ps, behind its
rising arc. From release 1.3 on, the models are written with such inputs
timed one by one, as the sign-off times them.

5. Power
========

In run r43 the block draws 54.2 mW at the workload of the 950 MHz grade,
44 mW of it in the flat 4 mW of each macro, which is about 77 mA into VDD
and out of VSS at 0.7 V. At 850 MHz it draws 53.4 mW. From release 1.6 the
macro clocks are gated, so the power follows the workload more closely
than before: a workload that accesses the memories more often draws up to
2.56 mW more a macro clock pin at 950 MHz (specification, section 15).
Each net has 19 supply pins on M9, 1.6 um wide at a 10.8 um pitch, VSS
offset 3.2 um west of VDD. The static drop inside the block at 950 MHz,
with ideal supplies at those pins and every macro at 4 mW, is given in the
next table against the limit of 2% per rail.

====  ===============  ==========================  ================================
Rail  Drop in block    Worst place                 Left to the parent of 2% a rail
====  ===============  ==========================  ================================
VDD   0.92% (6.5 mV)   First SRAM clock buffer of  1.08% (7.5 mV)
                       kept box memory 1, at
                       x 92.2, y 49.4 um
VSS   0.96% (6.7 mV)   The same buffer, at         1.04% (7.3 mV)
                       x 92.2, y 49.1 um
====  ===============  ==========================  ================================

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
0        1,123        1                Inverted
1 to 4   1,123        0                Inverted
5 to 7   1,122        0                True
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

8. Spare cells
==============

The block carries 1,522 spare cells in 87 clusters (release 1.8, run r43),
on a grid of 18 um and of 9 um over the control units (specification,
section 13). They are LVT logic cells, one scan flip-flop a cluster and a clock
gate in every second one, each with its inputs tied and its outputs open.
The spares are in the netlist, the GDS and the SPEF, off every clock net
and scan chain, and the cell audit lists them apart from the logic.

A later change of the control logic can be made in metal and vias alone,
on wafers whose base layers are already made (specification, section
12.5). Such a change keeps the abstract, so pins, pin order, outline and
obstructions stay, and the parent keeps its floorplan and routing. It
changes the netlist, the SPEF, the GDS's metal layers and the timing
models, which the parent takes again with the change. A change that links a
spare flip-flop into a scan chain also changes ``scan_chains.json`` and the
chain's length and polarity.

Release 1.5, the level done interrupts (interface, section 7.1), is such a
change, signed off at both grades (run r29). It adds ``IRQ_STATUS[9:5]``
and ``IRQ_ENABLE[5]`` and moves ``ID`` to revision 2, with no new port. Its
abstract equals release 1.4's in pins, pin order, outline and obstructions,
so the parent's floorplan and routing stay. Masks M1 to M4 and V1 to V3
change, and M5 to M9 and V4 to V8 do not. Six spare flip-flops join scan
chains 1 and 2 (counted from 0), which then hold 1,125 and 1,123
flip-flops, so ``scan_chains.json`` changes. The fast timing model is
within 5 ps of release 1.4's on every arc. The slow model differs by more
on the arcs in the next table, which the parent takes with the change.

=====================================  ============  ========================================================
Arc of the slow model                  Release 1.5   Cause
=====================================  ============  ========================================================
``clk`` ``minimum_period``             +16.9 ps      The block's worst register path in the flow's timing
                                                     is now read data bit 5, which the change slows
``prop_tdata[1]`` from ``clk``,        +10.9 ps      Coupling of its output net to new wires of the
rising edge                                          change that run beside it
=====================================  ============  ========================================================

The ``apb_prdata`` and ``irq`` arcs move by 3.3 ps at most, because the
change lies behind their output registers.

Release 1.6 kept the grid's pitches and the cluster contents of release
1.4 on its new base layers, with 1,470 spare cells in 84 clusters. It also
kept the four revision bits of ``ID`` as tie cells, and every readable
register's read select and every write decode as named nets, so that a
later metal-only change can set the revision and add a register field at a
kept net. A
trial on release 1.6's layout (run r33, not released) set revision 3 and
added a read-write bit in ``CTRL[1]`` with 8 spares, and changed M1 to M4
and V1 to V3 only.

9. Models against release 1.7
=============================

Release 1.8 is a new layout, so every port arc of the block's timing models
moves against those of release 1.7, whose block kept release 1.6's views.
``make release-compare`` lists them all by port. The ranges of the arcs
that move by more than 5 ps are given in the next table by port group,
with their cause.

=======================================  ==============  ==============  =========================================================
Ports and arcs                           Slow (ps)       Fast (ps)       Cause
=======================================  ==============  ==============  =========================================================
``anc_*`` setup and hold                 5.1 to 102.5    5.1 to 64.2     The anchor slice and its hold cells are placed anew, with
                                                                         232 hold cells at the port inputs against 415
``prop_tready`` setup and hold,          5.6 to 61.2     5.0 to 21.2     New placement of the merge and its slice
``prop_*`` clock to output
``apb_*`` setup, hold, clock to output   5.0 to 31.8     5.1 to 15.1     New placement and pclk tree of the APB bridge
``irq``, ``anc_tready`` clock to output  6.2 to 12.6     under 5         New placement of their registers
``rst_n``, ``presetn`` setup,            8.7 to 23.9     7.2 to 14.0     New reset synchronizer placement
transition
``scan_in`` setup and hold,              8.8 to 186.2    6.0 to 95.7     New chain ends and their hold cells; shift mode only
``scan_out`` clock to output,
``scan_en`` transition
``clk``, ``pclk`` period, pulse width,   8.3 to 64.0     5.1 to 19.9     New clock trees
insertion
=======================================  ==============  ==============  =========================================================

A parent that timed release 1.7 must time release 1.8 again with its own
models. The abstract is equal to release 1.6's, so nothing else changes
(run r43).

10. Compact derivative
======================

Release 1.7 adds a derivative of the block on a smaller L, for a cluster
floorplan with less room for the engine (specification, section 16). It is
the same netlist with the same function, ports and registers, so the
interface document holds for it unchanged. ``make handoff FLOORPLAN=compact``
builds its views into ``build/layout_compact``: GDS, an L-shaped abstract,
SS and FF timing models for both grades, the netlist with its audit, SPEF,
the SDC of both grades and the scan order. Every figure of this section
comes from the derivative's release 1.8 layout in run r43 unless another
run is named.

10.1 Outline and pins
---------------------

The derivative's outline is given by its corners in the next table. The
bounding box is 194.4 x 151.2 um (29,393 um2), the L 25,362 um2, and the
notch 77.76 x 51.84 um.

===================  ========  ========
Corner               x (um)    y (um)
===================  ========  ========
Southwest            0.000     0.000
Southeast            194.400   0.000
Notch, east end      194.400   99.360
Notch, inner corner  116.640   99.360
Notch, north end     116.640   151.200
Northwest            0.000     151.200
===================  ========  ========

Every pin keeps its edge, its layer and its order along the edge, so a
parent's pin assignment carries over, while the places move. The
derivative's abstract in release 1.8 equals release 1.7's. ``make
derivative-compare`` checks the edges and the order against the block's
abstract and fails on any change there. The pin groups are given in the
next table (``make pin-table FLOORPLAN=compact``).

========  ====================================  ======  =====  ==================  ==============  =====
Group     Pins                                  Edge    Layer  Centres (um)        Pitch (um)      Count
========  ====================================  ======  =====  ==================  ==============  =====
anchor    ``anc_*``                             south   M5     53.388 to 111.036   0.336 to 0.912  151
clock     ``clk``                               south   M5     82.044              \-              1
proposal  ``prop_*``                            notch   M5     124.092 to 175.260  0.720 to 1.296  67
APB       ``apb_*``, ``irq``, ``pclk``,         west    M4     96.108 to 139.980   0.480 to 0.528  89
          ``presetn``, ``rst_n``
test      ``scan_en``, ``test_mode``,           west    M4     140.460 to 148.956  0.480 to 0.528  18
          ``scan_in*``, ``scan_out*``
supply    ``VDD``, ``VSS``                      core    M9     10.8 um pitch       \-              18 each
========  ====================================  ======  =====  ==================  ==============  =====

The west pins stand at about 0.5 um pitch, ten or eleven M4 tracks, where
the block's stand at about 0.61 um. The routing rules of section 6 hold
for the derivative: the abstract obstructs M1 to M9 over its L and leaves
the notch free on every layer, with a way out above each notch pin.

10.2 Clocks, power and drop
---------------------------

The derivative's clock insertion over registers and macros is given in the
next table, beside the block's. The SRAM clock pins keep their 50 ps lead
(44.7 to 53.9 ps at SS on extracted wires), and the root branches lie
within 2.4 ps of the clock's mean at FF (``make clock-balance``).

=====  ======  ====================  ====================
Clock  Corner  Block (ps)            Derivative (ps)
=====  ======  ====================  ====================
clk    SS      166.9 to 264.1        151.3 to 257.1
clk    FF      91.3 to 153.6         87.2 to 150.5
pclk   SS      87.7 to 115.6         82.3 to 108.4
pclk   FF      46.6 to 68.6          44.9 to 64.2
=====  ======  ====================  ====================

Power and static drop of the derivative are given in the next table. The
drop counts each SRAM macro at 4 mW, as for the block.

===============================  ==================  ==================
Item                             950 MHz grade       850 MHz grade
===============================  ==================  ==================
Setup at SS, hold at FF          +53.4 ps, +13.0 ps  +177.4 ps, +13.0 ps
Power at the workload            54.16 mW            53.32 mW
Static drop, VDD and VSS         0.76%, 0.74%        0.69%, 0.66%
===============================  ==================  ==================

10.3 Models against the block
-----------------------------

The derivative is a new layout, so its port arcs move against the block's.
``make derivative-compare`` lists every arc by port. The ranges of the
arcs that move by more than 5 ps are given in the next table by port group,
with their cause.

=======================================  ==============  ==============  =========================================================
Ports and arcs                           Slow (ps)       Fast (ps)       Cause
=======================================  ==============  ==============  =========================================================
``anc_*`` setup and hold                 5.1 to 87.4     5.1 to 56.4     The anchor pins are centred 13.6 um further west, the
                                                                         anchor slice is placed anew, and the inputs take 272
                                                                         hold cells against the block's 232
``prop_tready`` setup and hold,          5.5 to 118.5    5.1 to 66.3     New placement of the merge and its slice under the
``prop_*`` clock to output                                               shorter notch edge
``apb_*`` setup, hold, clock to output   5.1 to 60.3     5.0 to 27.3     The west pins' shorter span and the bridge's new
                                                                         placement and pclk tree
``irq``, ``anc_tready`` clock to output  5.7 to 36.6     11.6            New placement of their registers
``rst_n``, ``presetn`` setup,            11.1 to 35.2    15.2 to 35.3    New reset synchronizer placement
transition
``scan_in`` setup and hold,              5.4 to 126.8    5.4 to 64.7     New chain ends and their hold cells, and a new
``scan_out`` clock to output,                                            ``scan_en`` tree; shift mode only
``scan_en`` transition
``clk``, ``pclk`` period, pulse width,   6.7 to 58.5     5.3 to 22.8     New clock trees; the derivative clusters its clk sinks
insertion, transition                                                    over 35 um
=======================================  ==============  ==============  =========================================================

A parent that places the derivative times it with the derivative's own
models and abstract. No parent was timed with them. The view check read
them back against flat timing, and none of the 1,140 figures differs by
more than 5 ps at either grade.

11. Estimates
=============

The SRAM macros have typical Liberty only. Their timing carries a 10% derate
each way in both corners, so paths through them are estimates, and the
slow and fast behaviour of the real memories is not checked. Their power is a
flat 4 mW each, which sets both the power figure and the drop, so a memory
that draws more current, or draws it in bursts, is not covered. The DRC deck
ran on the windows that the sign-off command samples on a die of this size,
so a rule break outside them is not excluded. ASAP7 has no antenna rules and
no LVS deck: the sign-off traced the GDS's metal and vias to the cells' pins
and extracted no device.
