=========================
zouk-rpn specification
=========================

zouk-rpn is the region-proposal engine of an ADAS vision accelerator, one per
NPU cluster. It receives the detector head's anchor records for five pyramid
levels, keeps the top k of each level by score, decodes the survivors into
boxes, removes overlapping boxes per level by non-maximum suppression and
streams the surviving proposals out, highest score first. It is one flat block
in ASAP7, closed at 950 MHz at the slow corner on the approved cell list and
signed off at 950 and 850 MHz. The ports, records and registers are in the
interface document. This document gives the function, the arithmetic, the
units and the physical plan.

1. Overview
===========

1.1 Main figures
----------------

The main figures are given in the next table.

===================================  ====================================================
Item                                 Value
===================================  ====================================================
Clocks                               ``clk`` 950 MHz (1.052 ns) or 850 MHz (1.176 ns), ``pclk`` 100 MHz
Levels per frame                     5, three anchors per position
Records per level                    1 to 65,535 per pass
Throughput, both passes              Two records per cycle, no stall inside a pass
Top k per level                      Up to 512, ties in arrival order
Kept boxes                           128 per level, 512 per frame
NMS lanes (``NMS_LANES``)            6, from the 6 to 8 accepted (section 11)
NMS time per candidate               At most ceil(kept / ``NMS_LANES``) + 6 cycles
Keep to next compare                 At most six cycles
Memories                             Eleven single- and two-port SRAM macros, each clock pin gated
Power at the workload                54.2 mW at 950 MHz, 53.4 mW at 850 MHz (run r32, section 15)
Cell library                         ASAP7 approved list, SLVT at most 32% of instances
===================================  ====================================================

1.2 Data flow
-------------

Each level arrives twice. Pass 1 counts the scores of both record lanes into a
256-bin histogram per lane. The top-k select then scans the two histograms
from the highest bin down, finds the threshold bin T and the quota q of
records in T that survive, and turns the counts into write positions. Pass 2
hands every survivor its position in its lane's candidate list, decodes its
box and writes it to a candidate bank. NMS merges the two lane lists into one
score-ordered stream, compares each candidate with the level's kept boxes and
keeps it or drops it. Kept boxes are also written to the proposal banks, and
after level 4 a five-way merge sends the frame's proposals out.

2. Selection
============

2.1 Histogram
-------------

The bin of a record is its score plus 128, so bin 255 holds the highest score.
During pass 1 each lane adds one to its record's bin. Bins hold 16-bit counts.

2.2 Threshold and quota
-----------------------

Let c0(b) and c1(b) be the two lanes' counts and c(b) their sum. With the
level's k (``TOPK``, at most 512), the select finds T, the highest bin at
which the sum of c(b) over b >= T reaches k, and the quota
q = k - (sum of c(b) over b > T). When the level holds fewer than k records,
T = 0 and q = c(0), so every record survives. With k = 0 no record survives.

A record in a bin above T survives. A record in bin T survives while a single
counter of bin-T records, counted over both lanes in arrival order, is below
q. The survivors are therefore exactly the first k records of the level in
order of score, highest first, with ties in arrival order.

2.3 Write positions
-------------------

Lane i's base pointer for bin b is the sum of ci(b') over b' > b. A survivor
of lane i in bin b is written at its lane list's position base + r, where r
counts the earlier survivors of lane i in bin b. Each lane list is therefore
in score order with ties in arrival order. Lane i's list length is at most
Li = (sum of ci(b) over b > T) + min(ci(T), q). When max(L0, L1) exceeds 256,
the level is wide.

2.4 Survivor sequence number
----------------------------

Every survivor gets a 9-bit sequence number, which counts the survivors of the
level over both lanes in arrival order from 0. It breaks ties in the NMS
merge.

3. Decode
=========

3.1 Anchor generation
---------------------

The records of a level follow the anchor order. Position p = index / 3 and
anchor number a = index mod 3, and position p is at column p mod
``GRID_WIDTH`` and row p / ``GRID_WIDTH``, where ``GRID_WIDTH`` 0 stands for
256. The generator counts these from the record order rather than reading
``index``. With stride s the anchor's center
is cx = column x s + (s >> 1) and cy = row x s + (s >> 1). Its size (wa, ha)
is the level's ``ANCHORa`` register.

3.2 Exponential table
---------------------

E(d) = floor(256 x exp(d / 64) + 0.5) for every signed delta d from -128 to
127. E(-128) = 35, E(0) = 256 and E(127) = 1862, so the table holds 11-bit
values.

3.3 Box
-------

All arithmetic is on signed integers, and >> is an arithmetic shift, which
rounds toward minus infinity. The level's ``XMAX`` and ``YMAX`` come from
``IMAGE``.

=========================================  =================================
Quantity                                   Formula
=========================================  =================================
Center x, y                                px = (128 cx + dx wa) >> 7,
                                           py = (128 cy + dy ha) >> 7
Width, height                              pw = (wa E(dw)) >> 8,
                                           ph = (ha E(dh)) >> 8
Corners before clipping                    x1 = px - (pw >> 1), x2 = px + (pw >> 1),
                                           y1 = py - (ph >> 1), y2 = py + (ph >> 1)
Clipped corners                            each x clamped to 0 .. XMAX,
                                           each y to 0 .. YMAX
Drop                                       x2 - x1 < ``MIN_SIDE`` or
                                           y2 - y1 < ``MIN_SIDE``, on clipped corners
=========================================  =================================

The center is a multiply-add. The addend 128 cx is folded into the partial
products of dx x wa as one more row, and the signed multiplicand is handled
with Baugh-Wooley terms, so one carry-propagate addition ends the operation.
Without adder or majority cells, the rows reduce through XOR, AND-OR and
NAND trees.

3.4 Area and overlap
--------------------

A box's area is (x2 - x1)(y2 - y1). The intersection of boxes A and B is
iw x ih, where iw = min(x2A, x2B) - max(x1A, x1B) and ih likewise in y, each
taken as 0 when negative. With the level's threshold t (``IOU_THRESHOLD``, an
8-bit fraction of 256), candidate C is suppressed by kept box K when

    inter x (256 + t) > t x area(C) + t x area(K)

which is IoU > t / 256 without a division. The products are at most 31 bits.

4. NMS
======

4.1 Candidate order
-------------------

A candidate entry holds the four 11-bit clipped corners, the score, the
sequence number and the drop flag. NMS takes the level's candidates from the
two lane lists in merged order: the higher score first, and on equal scores
the lower sequence number. Dropped slots are skipped and cost no cycle.

4.2 Keep decision
-----------------

Each candidate is compared with every box kept so far in the same level.
When no kept box suppresses it, it is kept: it joins the level's kept list
and the frame's proposal list. The caps apply in this order: at most k
candidates per level (the select), at most 128 kept per level and at most 512
kept per frame. Once a cap is reached the remaining candidates of the level
are dropped without compare and counted in the level's ``RESULT``.

4.3 Compare schedule
--------------------

The kept list is stored in rows of exactly ``NMS_LANES`` boxes. Full rows sit
in the two kept-box macros, with ceil(``NMS_LANES``/2) boxes of a row in the
first macro and the rest in the second, and their scaled areas t x area in
the area macro. The row still being filled is the tail row, held in
registers, so a box is compared from the cycle after it is kept. A candidate
issues one row per cycle, the tail row first, and each of the ``NMS_LANES``
IoU lanes compares it with one box of the row. The compare pipeline has five
stages from the kept macro read to the keep decision, and a candidate stops
issuing rows once a lane has suppressed it. The next candidate's first row
is issued after the decision, so it sees the kept box.

5. Units
========

5.1 Unit list
-------------

Each unit is a module in its own file. The units are listed in the next
table in data-flow order.

=====================  ====  ================================================================
Module                 Qty   Function
=====================  ====  ================================================================
``axis_slice``         2     Two-entry register slice on each stream
``anchor_ingress``     1     Record unpacking, sequence, count and keep checks, frame abort,
                             search for a frame start, level configuration shadow
``score_histogram``    2     One per lane. Pass 1 counts, pass 2 hands out write positions,
                             zeroing after reset and abort
``topk_select``        1     Scan from bin 255 down, T and q, base pointers, lane lengths
``anchor_generator``   2     One per lane, center and size of each record's anchor
``box_decoder``        2     One per lane, box arithmetic, clipping and minimum side
``exp_table``          2     E(d) of section 3.2, a generated table
``multiply_add``       \-    Baugh-Wooley multiply-add with a folded addend
``candidate_store``    1     Four banks, valid map, side bookkeeping, merge into one stream
``nms_engine``         1     Candidate sequencing, kept rows, tail row, caps, counters
``iou_lane``           N     Compare with one kept box per cycle
``proposal_store``     1     Two banks, frame list, five-way merge onto the stream
``apb_bridge``         1     APB slave in pclk, request and acknowledge crossing
``config_registers``   1     Register file, status, counters and interrupt
``sram_*``             3     One wrapper per macro type
``clock_gate``         \-    Integrated clock gate, test enable on ``scan_en``
``tie_cell``           4     Library tie cell of a given value, one per revision bit
``sync_cell``          \-    Two-stage synchronizer
``reset_sync``         2     Three-stage reset synchronizer with test bypass
=====================  ====  ================================================================

5.2 Candidate sides
-------------------

The four candidate banks form two sides of two, and each bank has one lane as
its only writer. Levels alternate between sides, across frame boundaries too.
A wide level continues each lane's list at address 0 of the same lane's bank
on the other side, and pass 2 of a wide level waits until NMS has released
both sides. The level after a wide level starts on the side after the one
that the wide level began on.

5.3 Histogram tags and zeroing
------------------------------

Each bin carries a tag bit that toggles with every level, across frames too.
A bin whose tag differs from the level's reads as zero, and the select
rewrites every row each level, so no sweep is needed between levels. Two
bins share a 64-bit memory row. A read is compared by row address with every
write still in flight (two, with the read data registered), the whole row of
the youngest write is forwarded, and the tag is checked after forwarding.
After every release of ``rst_n`` and after an abort, both macros are written
to zero (128 cycles) before the next beat is taken.

5.4 Level descriptors and abort
-------------------------------

The ingress hands NMS one descriptor for each level, in order. A complete
level's descriptor is queued when the end marker of its pass 2 leaves the
decoders, and an aborted frame's when the ingress sees no work in flight.
Work in flight is a record in the input stage, a pending descriptor, and the
busy flag of each histogram and decoder. A decoder is busy while any of its
stages holds a record or the end marker of a pass, because the marker moves
down the stages alone when the pass's last records are not survivors. The
complete levels of an aborted frame therefore always reach NMS ahead of its
abort, and ``STATUS.IDLE`` stays 0 until the last level's descriptor has
been queued and its proposals have left.

6. Memories
===========

Every macro is behind a wrapper, and its read data go straight into a
register. The macros ship with typical-corner Liberty only, so timing that
depends on them is an estimate and carries a 10% derate. The project's own
behavioural models return unknown data on a read of an address that is
written in the same cycle, and the RTL never does that. The macros are
listed in the next table.

======================  ======================  =====  ============  ===============================
Use                     Macro                   Qty    Size (um)     Word
======================  ======================  =====  ============  ===============================
Histogram, per lane     ``fakeregfile_128x64``  2      8.36 x 33.60  Two bins of {tag, 15 zero, 16}
Candidate banks         ``fakeram_256x64``      4      16.72 x 42.0  One candidate entry
Kept boxes              ``fakeram7_64x256``     2      33.25 x 46.8  Up to four 64-bit boxes
Kept scaled areas       ``fakeram7_64x256``     1      33.25 x 46.8  ``NMS_LANES`` of 32 bits
Proposal banks          ``fakeram_256x64``      2      16.72 x 42.0  One proposal record
======================  ======================  =====  ============  ===============================

7. Clocks, resets and test
==========================

``clk`` and ``pclk`` are asynchronous in functional mode. The crossings are
the APB request and its acknowledge (one synchronizer each, with held data),
the clk domain's reset state into pclk, ``presetn`` into the clk side of the
APB bridge, and the two resets into their own synchronizers. Read data is
held and taken only after the acknowledge, so no status or interrupt path
crosses. Each crossing is bounded by a maximum delay of one clk period with
its hold check removed.

Every register has a synchronous reset or none. Each raw reset passes a
three-stage ``reset_sync``. The port handshake registers take the second
stage and the rest of the domain the third. In ``test_mode`` each
``reset_sync`` passes its pin straight through. Registers with an enable are
gated by ``clock_gate`` cells whose test enable is ``scan_en``.

The tree builder copies clock gates and places each copy beside its share
of the gate's registers. A gate whose registers spread over the die
would otherwise get a deep tree of its own, which the builder can only hang
straight under the root, 5 to 9 ps off the other branches. The NMS
candidate gate is one such gate, with 90 registers from x = 51 to 180 um.
With the copies the root drives three register branches. A copy has the
function of its original, and equivalence was proved on a layout with
copied gates. The SRAM clock pins have branches of their own (section
10.1).

The anchor slice takes ``anc_tdata`` straight from the pins, and the
minimum input delay of 0 counts from the registers' mean clock arrival. At
the fast corner the whole derated tree below the root stands against each
slice register, with no common path to credit, so most data bits take two
hold cells. Releases 1.4 and 1.5 therefore hung the slice's clock gates one
level up the tree, which moved about 200 hold cells from the port inputs to
the paths out of the slice (run record r21 to r26, section 2). Release 1.6
leaves the gates on their leaves. On its first layouts the lifted gates and
their copies put 29 loads on one clock net, over the fanout limit of 24,
an uncopied gate clocked one slice register 61 ps ahead of the port
registers' mean, over the port skew limit, and the paths out of the slice
took about 240 of the 400 to 560 functional hold cells (runs r30 and r31). The port
inputs take the cells instead (section 15.4).

A row that stops at a macro's halo takes its supply from one side only.
Every buffer of the clock tree therefore stands at least 6 um off a
macro's side, as the SRAM clock buffers do (section 10.1). A leaf buffer
at such a row end beside a histogram register file held the static drop
at 1.95% (run r23).

The mean early clock arrival of every root branch, which stands for the
fast corner, must lie within 5 ps of the mean over all clk registers. A
branch that is early or late on average needs hold cells on every path
into or out of it. The tree stage stops when a branch misses the rule on
placement estimates, and ``make clock-balance`` checks it again on the
routed database at the fast corner on extracted wires, where it also lists
the lead of every SRAM clock pin. On the routed database of release 1.0
the check fails, with ``clkbuf_1_0__f_clk`` at +9.8 ps. The run records
give the figures of later layouts.

Scan replaces every flip-flop with a scan flip-flop and stitches eight
chains whose lengths differ by at most 5%, with a lock-up latch where a
chain passes from pclk to clk registers. The chains are first ordered by
placement and stitched again once the clock tree stands, clock gate by
clock gate and leaf net by leaf net, with the gates fed by one clock net
next to each other, so that most hops join two flip-flops on one leaf and
need no hold buffer. The lock-up latch hangs on the leaf
net of the pclk flip-flop before it.

In scan shift both clocks run at 100 MHz from the tester as one synchronous
pair, and the paths between them are timed. Hold is not checked, however,
from pclk to the D pins of clk scan flip-flops or from clk to the D pins of
pclk scan flip-flops. While ``scan_en`` is 1 every scan flip-flop takes its
scan input, so its D pin captures nothing, and in functional mode these
paths are asynchronous crossings. Setup stays timed on them, and every scan
input and the lock-up latch keep their hold checks. On the layout of
release 1.0 the exception takes the hold check off 51 D pins and leaves all
8,965 scan inputs checked. The 51 pins are the first stage of the
``presetn`` synchronizer, the first stages of two pclk synchronizers and
the 48 endpoints of the hold class "functional, clk and pclk (shift only)",
whose 131 hold cells then lie on no checked path.

The exception holds only while every scan flip-flop takes its scan input
in shift. The scan shift simulation of the final netlist shows this,
because it must fail when the scan enable of one scan flip-flop is tied low
(every sample of chain 4 is then wrong).

Capture mode is not constrained. Capture pulses ``clk`` and ``pclk`` in
separate cycles, as is usual for clocks that are asynchronous in function.
No path between them therefore launches and captures on one edge, and none
needs a hold check in capture. The test program must keep to this rule.

8. Floorplan
============

8.1 Outline
-----------

The outline is an L. The bounding box is W x H with W = 1.3 H, and its
northeast corner, 0.4 W by 0.35 H, is cut out for the cluster's NoC router.
The L's area is 0.86 W H. It is sized for 52% utilization of cells and macros
within the L, so H = sqrt((cells + macros) / (0.52 x 0.86 x 1.3)). Die and
core are the L polygon itself, so the GDS boundary and the LEF abstract are
L-shaped. The first synthesis sets the outline and RTL freeze fixes it, after
which it never grows. The figures are in the run records.

8.2 Macro and pin placement
---------------------------

The macros sit along the core's edges in R0 or MY only, because their M4 pins
must keep their direction, with their pin edges facing the logic that uses
them. Rows between or beside macros are at least 14 um tall, so they get
taps. The groups are placed as in the next table.

==========================================  =====================================  ===============================================
Group                                       Place                                  Reason
==========================================  =====================================  ===============================================
Anchor pins, ingress, histograms,           South centre                           Two records per cycle flow from the pins
select, decoders                                                                   through the histogram macros and decoders
Candidate banks                             South edge east of the decoders,       Short write path from the decoders, one read
                                            in facing pairs                        per NMS candidate
Kept-box macros, IoU lanes, NMS engine      West edge, box macros stacked with     512 bits a cycle go from the macros to the
                                            pins east, lanes beside them           lanes
Kept-area macro                             North edge of the west arm, pins       A third macro on the west stack would leave
                                            facing the lanes                       almost no room for rows and pins
Proposal banks, five-way merge,             East edge below the notch and the      The output leaves toward the router
proposal pins                               notch's south-facing edge
APB bridge, registers, test pins            Northwest                              APB and interrupt pins are on the west edge
==========================================  =====================================  ===============================================

The pins of each group lie within a span of their edge, given in the next
table in um from the edge's south or west end. The anchor group is centred on
the histogram pair, near the input register slice, and ends 3.5 um short of
the first candidate bank. At 151 pins over 58 um its pitch is 0.384 um, eight
M5 tracks. Pins on the M5 edges keep 0.12 um clear of every M5 strap pair,
because a pin beside a pair cuts the pair back from the edge, and the edge
row's rail then loses its vias. Its handshake and sideband pins (``anc_tvalid``, ``anc_tready``,
``anc_tkeep``, ``anc_tlast`` and ``anc_tuser``) sit in the middle third of
the group, with ``clk`` among them.

==========  ==============  ==============  ====================================
Group       Edge            Span (um)       Pins
==========  ==============  ==============  ====================================
Anchor      South, M5       66.8 to 124.8   ``anc_*`` and ``clk``
Proposal    Notch, M5       135.7 to 189.5  ``prop_*``
APB         West, M4        95.0 to 149.2   ``apb_*``, ``irq``, ``pclk``,
                                            ``presetn``, ``rst_n``
Test        West, M4        149.2 to 160.0  ``scan_en``, ``test_mode``,
                                            ``scan_in``, ``scan_out``
==========  ==============  ==============  ====================================

The inner corner of the L stays free of macros as a routing channel, because
the candidate-to-NMS and NMS-to-proposal paths pass it. Both carry one record
per NMS candidate, so they are pipelined rather than placed short.

9. Power grid
=============

Signals route on M1 to M7. M1 carries the cell rails, M5 to M7 carry straps,
and M8 and M9 carry the main mesh, with the supply pins on M9. Over the
macros, M5 straps join their M4 supply pins. The static drop limit is 2% per
rail at the workload's power, with every macro counted at 4 mW. The block's
share of a chip-level drop budget is stated in the integration notes.

10. Timing budget
=================

The block has two speed grades of one layout. The layout is closed with
``clk`` at 1.052 ns (950 MHz) and signed off at that period and at 1.176 ns
(850 MHz). Both grades keep 35 ps of setup and 8 ps of hold uncertainty,
``pclk`` at 10 ns and every port's outside delay in absolute terms, because
the neighbours' own paths do not speed up with the grade. Only the period
and the crossing bound, which is one ``clk`` period, differ. Sign-off
derates cells and nets by 5% and the typical-only macros by 10%. The budget
of each path class at the slow corner of the 950 MHz grade is derived in
the next table.

==============================  ============  ==========================================================
Path                            Logic (ps)    Derivation
==============================  ============  ==========================================================
Register to register            about 880     1,052 - 35 uncertainty - about 60 clock-to-output
                                              - about 30 setup - 5% derate
Macro to register               about 800     1,052 - 35 - 240 derated read - about 30 setup
                                              + 50 SRAM clock lead
Register to macro               about 850     1,052 - 35 - about 60 - 55 derated macro setup
                                              - 50 SRAM clock lead
Anchor input to register        about 460     1,052 - 530 input delay - 35 - about 30 setup
Proposal input to register      about 520     1,052 - 470 input delay - 35 - about 30 setup
Register to anchor output       about 430     1,052 - 530 output delay - 35 - about 60
Register to interrupt           about 370     1,052 - 590 output delay - 35 - about 60
==============================  ============  ==========================================================

Every multiplier is one pipeline stage, and the NMS compare from kept macro
read to keep decision is five stages, so the keep decision is visible to the
next candidate within six cycles.

10.1 Repair margins
-------------------

The layout repairs timing three times: on placement estimates after the
clock tree, on global routes, and on extracted wires after detailed routing
(the ECO stage, in both modes). Each repair aims at a margin that covers
what its wire estimate loses once the same layout is extracted, what the
router's extraction reads apart from the sign-off's, and the aim at sign-off.
Setup aims at 10 ps at sign-off, because the SRAM paths rest on typical-only
views. Hold aims at 5 ps, which the block keeps for being timed flat inside
its parent.

The router times the final layout with its own extraction, which puts about
10% more capacitance on the wires than the sign-off's. On the release 1.2
layout the router therefore read setup 7.3 to 26.0 ps (mean 12.4 ps) below
the sign-off over the 80 endpoints with less than 100 ps of slack, and hold
0.6 ps above it at the fast corner. Derates, clock reconvergence, the macro
derate and the number of corners loaded made no difference. The router's
timer also timed the inputs of one gate that share a net as switching
together, which the sign-off's does not. That made some setup paths up to
24 ps later than at sign-off, and the timing models ask 23 ps more hold at
``anc_tvalid`` than flat timing. Every layout session now times such inputs
one by one (tool notes, section 3).

The estimate losses were measured at 950 MHz on trial layout A of run r18,
over the 16,168 endpoints whose estimated hold slack is under 60 ps and the
719 whose estimated setup slack is under 150 ps. The margins follow from
them as the next table shows.

===============  ===============  ===========  ===============  ==========
Repair on        Setup loss, p99  Setup        Hold loss, p99   Hold
                 (ps)             margin (ps)  (ps)             margin (ps)
===============  ===============  ===========  ===============  ==========
Placement        8.4              12           6.3              12
Global routes    0.3              4            7.2              13
Extracted wires  0                3            0                6
===============  ===============  ===========  ===============  ==========

The setup margin on extracted wires is the 10 ps aim less the 7.3 ps by
which the router reads low, rounded up to 3 ps, and the earlier margins add
their loss. The hold margin on extracted wires is 5 ps plus the 0.6 ps by
which the router reads high, and the earlier ones add their loss. Release
1.2 took the 99.9th percentile of the hold losses. The repair on extracted
wires mends the few endpoints beyond the 99th, and with the larger margins
trial B of run r18 placed 1,468 hold cells against 978 in trial C, most of
them on scan hops that needed none.

The SRAMs need 50 ps of hold at their inputs, against a few ps for a
register. Each SRAM is therefore clocked 50 ps ahead of the registers' mean
latency, which moves its read data 50 ps earlier and takes 50 ps from the
paths into it (section 10). At 950 MHz the paths into the SRAMs keep about
850 ps of logic, enough for their longest, the histogram's read-modify-write
data, which missed by 63.6 ps on the release 1.2 layout timed at 1.052 ns
and met after repair at the grade. On trial layout A of run r18 the worst
path into an SRAM had 49.4 ps of slack and the worst path out of one over
250 ps. A larger lead would save SRAM input hold cells but take from the
paths into the SRAMs, and a smaller one would add hold cells for read paths
that need no time. The lead therefore stays at 50 ps at 950 MHz.

Hung on the register tree, the SRAM clock buffers load it unevenly. In
release 1.0 nine of the thirteen landed on one root branch and made it
9.8 ps late (run record "r11: functional hold cells within one clock",
section 2). The SRAM clock pins therefore get a branch of their own. One
buffer is placed beside the root buffer, and from it a chain
of two to five buffers runs to each SRAM clock pin. The first buffer of a
chain is of the root buffer's cell and stands beside the branch buffer, and
the last stands beside the pin. Each chain takes the length and cell (LVT
BUFx4, BUFx8, BUFx12 or BUFx16f) whose late arrival at the slow corner
comes within 5 ps of the 50 ps lead. Among those it takes the one with the
largest lead on early arrivals, because long wires keep their delay at the
fast corner while the cells speed up, and SRAM input hold is decided there.
A chain that no choice brings within 5 ps takes the one nearest the lead.

With the spare cells the register tree came out about 19 ps shorter (mean
late arrival 248 ps at the tree stage against 267 ps in release 1.3), and
the chains to the kept area macro and to the far proposal bank, 130 to 140
um from the root, stayed 13 to 17 ps late with any choice. Routed, the area
macro's lead was 39.9 ps and ``make clock-balance`` failed (run r21). A
second branch buffer therefore hangs on the clock pin's net, 6 um inside
the pin, and skips the root buffer's delay. A chain takes it only where no
choice behind the root buffer comes within 5 ps. With every chain on it
the near chains grew to five BUFx12 above the histogram macro (run r22).
In release 1.4 four chains take the clock pin's branch, every chain comes
within 5 ps, and the routed leads lie within 42.2 and 56.6 ps.

From release 1.6 each chain ends in the SRAM's clock gate in place of its
last buffer, and its first stage stands 8 um out from the branch buffer
toward the pin (section 15.3).

The chains are chosen on placement estimates, and routing moves their
arrivals by up to 7 ps (histogram 0's read clock came to 43.1 ps on trial
layout A). ``make clock-balance`` therefore holds every SRAM clock pin
within 10 ps of the lead at the slow corner on extracted wires. At 60 ps
the paths into the SRAMs would keep 39 ps of their 49.4 ps, and at 40 ps
the SRAM inputs need 10 ps more hold, which the repair adds.

10.2 Fanout
-----------

Both modes limit every net to a fanout of 24. With the scan enable pin of
SDFHx1 at 1.02 fF, 24 loads and the wire of a 50 um cluster come to about
35 fF, which a BUFx4 drives at the slow corner with a transition of about
130 ps, against the library's limit of 320 ps. The clock tree's leaves hold
at most 20 registers and the scan enable tree at most 24 loads a buffer.

11. Size
========

The plan was about 50,000 placed instances, of which roughly 40,000 from
synthesis, with ``NMS_LANES`` chosen within 6 to 8 after the first synthesis
to bring the placed count nearest to 50,000. The IoU lanes are the largest
single share, at about 2,500 synthesized cells each. The first full layouts
gave the counts in the next table.

=============  ==================  ==================================================
``NMS_LANES``  Synthesized cells   Placed instances without taps and fill
=============  ==================  ==================================================
8              49,352              60,262, of them 6,722 hold buffers (run r03)
6              44,674              54,608, of them 5,947 hold buffers (run r07)
=============  ==================  ==================================================

Six lanes come nearest to 50,000, so ``NMS_LANES`` is 6. A row of the kept
macros then holds three boxes in each box macro and six scaled areas in the
area macro. Once hold was repaired at its causes (section 10.1), the layout
of run r11 held 49,529 placed instances from 44,487 synthesized cells, of
them 1,659 hold cells. The rest of the difference is taps, the clock tree,
the scan enable tree and the port buffers. The sign-off ceiling on
synthesized cells is 100,000. From release 1.4 the layout also holds spare
cells (section 13), 1,522 of them in release 1.8.

12. Functional ECO
==================

A change of function that keeps the pins can be made as an ECO on the
routed database of the current release instead of a new layout. That
database is the one that ``make`` builds from the repository, so the
sources stay at the current release until the ECO is signed off. The
changed RTL is synthesized into a folder of its own with the approved
library and the release's settings (``make synth`` takes the folder in
``SYNTH_DIR`` and the RTL files in ``FRONTEND_RTL``). The ECO targets take
that folder from ``ECO_SYNTH``.

.. code-block:: sh

   make eco-handoff eco-checks eco-compare ECO_SYNTH=build/next/synth

With no change pending, ``ECO_SYNTH`` is empty and the ECO targets stop
with a message.

12.1 Edit
---------

``eco/eco_netlist.py`` compares the changed synthesis with the netlist of
the routed database. Synthesis restructures logic far from an edit, so a
structural comparison marks thousands of register inputs as changed, and
the comparison is made by function instead. Both netlists are simulated on
16,384 random patterns with every register, macro output and input port as
a named source, since the layout keeps those names. An input of a
register or macro, or an output port, whose value differs has changed, and
it gets the smaller of two patches. One is the new cone, copied from the synthesis until a value is
met that a routed net already carries. The other is one gate that joins the
present value with such a net. Routed cells that no longer reach a
register, macro or port are removed.

The edited netlist is simulated again on 16,384 other patterns and must
match the changed synthesis at every input, and the sign-off equivalence
check proves it. The script must fail when the edit is chosen on two
patterns (``make eco-plan-bad``). That check needs a pending change, so it
runs with each ECO and not in CI.

12.2 Layout stages
------------------

The ECO starts from the routed database of the current release and runs
the stages of the next table into ``build/eco/pnr``. Each stage is a
script of the same name in ``flow``, and ``eco/eco.mk`` drives them.

==========================  ================================================================
Stage                       Work
==========================  ================================================================
``eco_edit``                Takes the fill out, creates the new cells at the middle of the
                            cells on their nets, connects them and removes the cells that no
                            longer reach a register, macro or port. Legalizes the new cells
                            with every old cell locked, routes the changed nets
                            incrementally and extracts
``eco_func``                Routed repair of setup and hold under the functional constraints
``eco_shift``               Routed hold repair under the scan shift constraints
``eco_finish``              Fills the gaps again, under the names of the base wherever no
                            new cell lies, checks the layout and writes the database,
                            netlist and abstract
==========================  ================================================================

The finished database takes the final stage's name, so that the hand-off
rules build its views into ``build/eco/layout`` (``make eco-handoff``).
``make eco-checks`` runs the scan shift and four-state simulations and the
view check on them. ``make eco-compare`` compares them with the hand-off of
the base, and the abstract must be equal in pins, pin order, outline and
obstructions, while the differences of the timing models are listed by
port.

12.3 Frozen figures
-------------------

Each ECO is signed off with a configuration of its own, whose frozen check
compares the edited database with the base. Its goals are derived for each
change from the edit. The cells added are those of the patches, and the
cells removed are those that no longer reach a register, macro or port. No
old cell moves, because every old cell is locked while the new ones are
legalized. The nets rerouted are the outputs of the new cells, the routed
nets that gain an input of a new cell and the nets that lose a pin, each
counted once. The goals leave no room for the routed repair stages, so a
cell that they add or resize fails the goals and needs its own reason.

12.4 Release 1.1
----------------

Release 1.1 was made this way on the routed database of release 1.0, and
run r14 signed off both from a clean checkout. It makes a write to a
read-only register end with an error and sets the revision in ``ID[7:4]``
(interface document, sections 4.1 and 7). The comparison found two changed
inputs, patched as the next table shows.

==================================  ========================================  =====
Changed input                       Patch                                     Cells
==================================  ========================================  =====
``response_error_q`` data           Cone of the changed synthesis (NAND4,     3
                                    AO32, AO21), from ten routed nets
``response_read_data_q[4]`` data    OR of the present value and the routed    1
                                    net that decodes a read of ``ID``
==================================  ========================================  =====

The full cone of bit 4 would have taken 46 cells, because synthesis rebuilt
the whole read multiplexer of that bit. The edit added these four cells and
removed, resized or moved none. No routed cell fell out, because the
present value of the error register also feeds other logic and the OR gate
reads the old value of bit 4. The edit rerouted 17 nets, which were the
outputs of the four new cells, 12 routed nets that gained an input of a new
cell and the old data net of the error register. The patch and the ECO's sign-off configuration are kept at
tag ``v1.1``. The function of release 1.1 is now part of the sources, and
release 1.2 is a new layout of it.

12.5 Metal-only form
--------------------

From release 1.4 a change of the control logic can also be made in metal
and vias alone, on the spare cells of section 13, so that wafers whose base
layers are made can take it. Every cell, tap and filler keeps its place.

.. code-block:: sh

   make eco-metal-handoff eco-metal-checks eco-metal-equiv ECO_PATCH=change.patch

The patch is applied to a copy of the sources, and the copy is synthesized
with every cell barred but the spare kinds and the flip-flop that the spare
scan flip-flop takes, so that each new term comes out in cells that a
cluster holds. A second synthesis of the copy with the release's library is
the reference of the equivalence proof. ``eco/eco_metal.py`` compares the
spare-kind synthesis with the routed netlist by function, as in section
12.1, and keeps only the new terms at cut points that reuse routed nets (a
write enable, the read multiplexer's output ahead of the read data register,
a state decode). Each new cell is matched to the nearest free spare of its
kind, its ties are removed and its new connections made. No routed cell is
removed or moved. A cell that falls out stays in place with its inputs
connected.

A changed input of a routed register keeps its old path up to the last
gate in front of the register, and joins it there with one side net: an
XOR2 of the old net and the side net where the change flips the bit on
patterns of its own, or else an OR or AND of both, built from an INV and a
NAND2 or a NOR2 and an INV. The join takes the spares nearest the register,
so that the old path gains one or two cells and a short leg. The side net
comes from registers. A search builds it from the routed nets whose leaves
lie in the input's support, the outputs of the new flip-flops and the small
cones of the synthesis that the layout lacks. It tries chains of NAND2,
NOR2 and INV with an AOI22 or OAI22 (one input tied where a three-input
gate serves), up to seven cells and four deep. A routed net joins the
search only where a leg may hang on it: a register's or a port's net, or a
gate's net whose paths keep 150 ps of setup slack at SS and 950 MHz, whose
value is settled by 450 ps and whose driver can take a spare buffer's
input (``flow/net_timing.tcl`` on the base, section 14.4). The side nets of
the other joins then count as known nets, and an input that still finds no
side net takes an OR of one term for each new flip-flop in its support,
each term searched where the other new flip-flops are low. A circuit found
on two sets of 16,384 patterns is tried on 262,144 more, simulated on the
cones of the nets it uses, and the patterns on which it fails join the
search until it holds. Buses of up to 12 bits count through every value in
half of the patterns, so that each address decode is met. The input of a
new flip-flop is a new path, built the same way or copied from the cone of
the synthesis, and is bounded by its own slack. The edited netlist is then
compared with the patched synthesis on a fourth set of 16,384 patterns.

A leg loads its net's driver. The driver of every net that gains legs must
keep its output transition at SS under 75% of the slew limit (240 ps of
320), from its transition on the base and its Liberty tables, with M4's
0.19 fF/um for the legs and the new pins. A net whose legs pass that load
takes a spare BUFx4 beside its driver, and its legs hang on the buffer.
At an input transition of 80 ps an x1 spare reaches 240 ps at about 20 fF,
about 100 um of leg on M2 to M4 less its loads' pins, and a reused xp25
driver (NOR4xp25, NAND4xp25) at 3.8 to 6.3 fF, which its own load leaves
little of, so that every leg on such a net takes the buffer. The xp33
cells are off the approved list.

A new flip-flop takes the gated clock net whose enable equals its load
condition, or a spare clock gate on the leaf net of its domain, and it is
linked into a scan chain next to a flip-flop on the same clock net
(section 13.4). On a free-running leaf net the spare flip-flop and its
chain neighbour are chosen together: the spare stands within 20 um of the
chain flip-flop whose leaf clock, scan enable and scan path it takes, so
its clock leg is short. A scan net that also drives logic reaches the new
flip-flop's scan input through a spare HB1xp67, so that the new leg leaves
that net's functional loads alone. The chain order written with the
hand-off follows it.

Only the changed nets are routed. The router moves neighbouring wires and
clock trunks when it reroutes a net, so the routing runs in a scratch
session read from the DEF, in which every held net is made special with its
shapes as special wires. A net that loses a pin keeps its wires less the
dead branch of that pin (``flow/prune_def.py``), cut back to the first
point that still reaches another pin or branches, and a net that gains a
pin keeps its wires and gets a new branch. A dead branch that climbs above
M4 is cut at its pin end instead: the via at the pin and the lowest wire
up to a junction or a via go, or only the pin's lowest via where more would
leave a landing under the minimum area, and the rest stays on the driver as
a dead stub, whose shapes keep their area. The changed nets' wiring above
M4 is held as it is, and the new wires keep to M2 to M4, so that M5 to M9
and V4 to V8 stay unchanged. The wiring of the changed nets is spliced into
the patched DEF, from which the finished database and the hand-off views
are built. The change is signed off with a configuration of
its own whose frozen table keeps the base layers, pins and outline, and the
layers above M6 where a trial shows them unchanged. No repair can run,
because a metal-only change cannot add or size a cell, so each changed
endpoint needs the room that section 13.5 gives.

13. Spare cells
===============

The layout carries spare cells, so that a later change of the control logic
can be made in metal and vias alone, on wafers whose base layers are already
made (section 12.5). A metal-only change may touch the configuration and
status registers, the interrupt, the APB bridge, and the NMS and merge
control. A change in the arithmetic of the IoU lanes, the box decoders or
the histogram, in a macro or in the structure of the clock tree needs new
base layers, because such logic is wide and its timing leaves no room for
the slow legs of spare cells.

13.1 Expected changes
---------------------

The cluster contents follow from the changes that the control units are
expected to need, listed in the next table with the cells that each takes.

==========================================  ================================================
Change                                      Cells
==========================================  ================================================
New status or interrupt cause bit           SDFHx1, ICGx1 for its load enable, NAND2 and
                                            NOR2 for the set and clear terms, INV, one AOI22
                                            or NAND2 with INV as the read multiplexer's term
Changed condition in a state machine        One or two of NAND2, NOR2, AOI22, OAI22
Write enable that gains or loses a term     NAND2 with INV, or OAI22 as a hold multiplexer
Changed compare or parity                   XOR2 with NOR2
Changed reset value or polarity             INV
New net across a unit                       BUFx4
New short path at the fast corner           HB1xp67 or HB4xp67
==========================================  ================================================

A cluster holds one change of the first kind and one or two small ones. It
contains the cells of the next table, all LVT, because the block's
sequential cells are LVT and a metal-only change cannot upsize. Every cell
is on the approved list.

=========  =====================  ====================================
Cell       Count                  Input tie
=========  =====================  ====================================
INVx2      3                      high
NAND2x1    2                      high
NOR2x1     2                      low
AOI22x1    2                      high
OAI22x1    1                      low
XOR2x1     1                      low
BUFx4      1                      low
HB1xp67    1                      low
HB4xp67    1                      low
SDFHx1     1                      low, clock included
ICGx1      1 in every second      low, clock included
TIEHIx1    1                      (drives the high ties)
TIELOx1    1                      (drives the low ties)
=========  =====================  ====================================

Each cluster has its own tie cells, so that a change frees the inputs it
needs without touching another cluster. The low tie drives 17 inputs, 20 where
the cluster has a clock gate, and the high tie 15, under the fanout limit
of 24 (section 10.2). The spare
flip-flop and clock gate have every input tied low, the clock too, so that
neither is on a clock net, a scan chain or a timed path.

13.2 Grid
---------

The cost of a spare is its wire. A cluster stands near the middle of a
square of side p, so no point of the square lies more than p away along
the wires. At 18 um a leg adds about 4 fF, which makes a NAND2 about 25 ps
and an AOI22 about 35 ps slower than with a local load, and the gate that
drives a reused net loses about as much. The coarse pitch is 18 um, and it
is 9 um where the control units fill a square, so that a change there
costs half as much wire. A square of 18 um takes the fine pitch when the
control units hold at least 30 of its placed cells and at least a quarter
of them, counted after placement (the IoU lanes are not control). A square
holds rows when at least 10% of it is row outside the macros' tap halos and
the corner channel. Each such square of its pitch holds one complete
cluster, and a coarse square that holds rows but none of whose fine squares
does keeps one coarse cluster.

The next table gives the grid of the block in release 1.8 (run r43). The
legs are Manhattan distances from points of free row to the middle of the
nearest cluster, sampled about every micron.

========================================  ============  ============
Figure                                    9 um squares  18 um squares
========================================  ============  ============
Clusters                                  35            52
Median leg                                4.6 um        8.4 um
99th percentile of the legs               8.8 um        16.7 um
Longest leg                               9.7 um        19.9 um
========================================  ============  ============

A few legs pass the pitch where a macro's halo or the corner channel holds
the cluster off its square's middle.

13.3 Count, area and placement
------------------------------

The count follows the squares that hold rows and the control units'
placed density, so it moves with every new layout of the same grid and
contents. The block holds 1,522 spare cells in 87 clusters, 43 of them
with a clock gate, in release 1.8 (run r43). Release 1.4 held 1,523 in 87
clusters (172.6 um2, 3.0% of the placed instances and 2.5% of the cell
area), which took utilization over the L, of cells and macros in the final
layout, from 55.35% in release 1.3 to 55.85% within the fixed outline, and
release 1.6 held 1,470 in 84. The floorplan check holds release 1.6's count
as a floor. The spare stage
(``6_spares``) runs after detailed placement. It finds the free rows by
query of the rows, macros and corner channel, counts the control units'
placed cells in each square, places each cluster at the free row nearest
its square's middle, legalizes, and fixes the spares. Logic spares, tie
cells and tie nets are dont_touch. The spare flip-flops and clock gates
are not, because the tree builder stops on a dont_touch flip-flop, and they
are fixed in place instead. Repair, hold insertion and the tree stage
neither use, move, resize nor remove a spare. The finish stage checks
that every spare stands where the spare stage placed it, as the same cell,
with its inputs on its ties and no load.

The floorplan check holds the grid: every square of its pitch that holds
rows has a complete cluster, no spare lies in a macro halo or the corner
channel, and no spare flip-flop is on a chain. ``make check-spares-bad``
removes one cluster from the placed DEF, and the check must fail.
The cell audit lists the spares by cell and count, apart from the logic.
They count in the instance total and in the SLVT share.

13.4 New flip-flops
-------------------

A new flip-flop takes the gated clock net whose enable equals its load
condition. Where no such net exists, a spare clock gate on the leaf clock
net of its domain supplies one, with the load condition built from spares
at its enable, so that clock gating holds throughout. A flip-flop joined to
the nearest clock net instead would load only when that net's register is
written. The new flip-flop is linked into a scan chain next to a flip-flop
on the same clock net, or on the leaf net of its spare gate, which adds one
flip-flop to that chain. The chains hold 1,120 and 1,121 flip-flops, so
they stay within 5% of each other for up to 56 added flip-flops, and new
flip-flops are spread over the chains. The chain order written with the
hand-off follows every flip-flop that joins a chain.

13.5 Room at 950 MHz
--------------------

A change of one to three cells needs about 50 to 150 ps of setup slack at
its endpoint at 950 MHz, and a new short path may need a spare hold cell at
FF. ``make control-slack`` gives the slack of every endpoint of the control
units on the routed layout, at SS on extracted wires. The next table gives
it for the block of release 1.8 (the layout of run r43), with the worst
figure of release 1.6 (run r32) in brackets.

=============================================  =========  ===============  ===========  ============  ============
Unit                                           Endpoints  Worst (ps)       Below 50 ps  Below 100 ps  Below 150 ps
=============================================  =========  ===============  ===========  ============  ============
Configuration and status registers, interrupt  1994       246.8 (180.5)    0            0             0
APB bridge                                     326        155.5 (135.2)    0            0             0
NMS control                                    3300       37.6 (61.4)      3            21            56
Merge control and proposal store               2574       112.8 (72.0)     0            0             45
=============================================  =========  ===============  ===========  ============  ============

A change of up to three cells can be made at every endpoint of the
registers, the interrupt and the APB bridge. In the NMS control the
endpoints under 100 ps are the scaled areas and the candidate area of the
keep test (``candidate_scaled_area_q``, ``candidate_area_q``,
``scaled_high_q``, ``scaled_low_q``), the budget (``budget_q``) and the
issue count and last token (``issue_left_q``, ``token_last_q``), which take
one cell at most, and three endpoints of ``candidate_scaled_area_q`` lie at
37.6 to 50 ps and take none. In the merge control the record data
(``proposal_data``) lie at 113 ps and take two. Every other control
endpoint takes up to three. No repair setting was changed to give these
endpoints more slack.

14. Release 1.5: level done interrupts
======================================

Release 1.5 adds an interrupt as each level's NMS ends, so that software
can read that level's ``NMS_CYCLES`` and ``RESULT`` before the next frame's
same level writes them again. Frames follow each other without a gap, so
the frame done bit alone comes too late for level 0 when the host is slow.
The change was made in metal and vias alone on the routed database of
release 1.4 (section 12.5), so the base layers, pins, outline and abstract
are those of release 1.4. This section records how release 1.5 was made.
While release 1.4 was still built and signed off from the sources, the
change was a patch that make applied to a copy of them (section 14.2).
Release 1.5's function is in the sources from release 1.6 on, and the
interface document gives its registers as part of the design.

14.1 Register changes
---------------------

The next table gives the registers of release 1.5 that differ from release
1.4. Every other register, field and reset value is unchanged, and bits 0 to
4 of ``IRQ_STATUS`` and ``IRQ_ENABLE`` keep their meaning.

=========================  ======  =====  ==================================================================
Register and field         Access  Reset  Release 1.5
=========================  ======  =====  ==================================================================
``IRQ_STATUS[9:5]``        RW1C    0      Level 0 to 4 done. Bit 5 + l is set in the cycle in which level
                                          l's NMS ends, the cycle that writes its ``NMS_CYCLES`` and
                                          ``RESULT``. A write of one clears it, and an event in the cycle
                                          of a clear wins.
``IRQ_ENABLE[5]``          RW      0      Enables all five level done bits onto ``irq``
``IRQ_ENABLE[9:6]``        RO      0      Reserved, read 0, writes ignored
``ID[7:4]``                RO      2      Revision 2, so ``ID`` reads 0x5a520126 with six lanes
``irq``                    \-      0      Registered OR of ``IRQ_STATUS[4:0] & IRQ_ENABLE[4:0]`` and of
                                          ``IRQ_STATUS[9:5]`` (any bit) with ``IRQ_ENABLE[5]``, one cycle
                                          after the status bit
=========================  ======  =====  ==================================================================

Bits 8 and 9 lie in the second byte of ``IRQ_STATUS``, so a write clears
them only with ``apb_pstrb[1]`` set, and bits 5 to 7 only with
``apb_pstrb[0]``, as for every byte-wise write. A level's bit is set once in
every frame in which that level's NMS ends. Level 4's NMS can end a few
cycles after level 3's, so both bits can be set before software reads
either, and each bit says which ``RESULT`` is new. In an aborted frame the
levels that were complete before the erroneous beat keep running through
NMS, write their ``NMS_CYCLES`` and ``RESULT`` and set their bits. The
level in progress at the abort and the later levels do not run NMS and set
no bit.

``rst_n`` clears the level done bits and ``IRQ_ENABLE[5]``, as it clears
bits 0 to 4. ``presetn`` alone leaves them and ``irq`` as they are. An
access in the first cycle after either reset ends is handled normally.
Reads return the bits as for bits 0 to 4, and scan treats the new flip-flops
as every other one.

14.2 Patch and testbench
------------------------

The patch ``eco/level_done.patch`` changed the register file, the
testbench, the unit testbench of the register file, the model and the
case generators. ``make eco-source`` applied it to a copy of the sources in
``build/eco/src`` and wrote the copy's cases and unit vectors with its
own generators, while the sources and their testbench stayed those of
release 1.4. The patched testbench checked, besides all that the
testbench of release 1.4 checks, each level's bit once per frame in a cycle
with no other event, two level ends a few cycles apart, a clear in the
cycle of an event, ``irq`` with and without ``IRQ_ENABLE[5]``, the reserved
bits, ``ID``, the byte strobes of a clear, each reset alone in mid-traffic with the new bits
set followed by an access to both registers in the first cycle after it,
and the bits of aborted frames. The sign-off of release 1.5 planted the
register file of release 1.4 in the copy (``eco/faults/unpatched_registers.patch``,
written by ``make eco-fault-patch``), and the patched testbench had to fail
on it. The patch, its fault and the change's sign-off configurations stand in
commit f4681e3 (release 1.5's documents) and were removed after it. From release 1.6 on the change is part of the
sources, with their testbench, model and cases.

14.3 Layout change
------------------

Release 1.5 was made by the metal-only ECO of section 12.5
(``make eco-metal-handoff``), with the patch on the routed database of
release 1.4, into ``build/eco/metal``. Each changed input of a routed register (read data bits 4 to 9 and
``irq_q``) is joined at the register, behind the last gate of its old
path: the read multiplexer's output ahead of each read data bit and the OR
ahead of ``irq_q`` stay as they are, and one side net from registers (a
new flip-flop or an old status bit, with a read or write decode) enters
there. The new flip-flops' inputs are new paths from each level's
``RESULT`` write enable, the write decodes of ``IRQ_STATUS`` and
``IRQ_ENABLE`` and the write data.

The status and enable bits of release 1.4 are clocked by free-running leaf
nets, with their load condition in the data path, so the six new
flip-flops are too (design review, L-1). Each stands within 20 um of the
chain flip-flop whose leaf net, scan enable and scan path it takes, with
clock legs of 0.3 to 4.4 um. Five of them take their scan input through a
spare HB1xp67, because their chain neighbour's output also drives logic,
and the sixth from a scan net that drives the scan path alone. Chain 1
takes four and chain 2 two (counted from 0), so the chains hold 1,120 to
1,125 flip-flops, within 5% of each other.

The edit uses 119 spares: 32 NAND2x1, 27 NOR2x1, 25 INVx2, 11 AOI22x1,
2 OAI22x1, 1 XOR2x1, 10 BUFx4, 5 HB1xp67 and the 6 SDFHx1. It adds,
removes, moves and resizes no cell, and reroutes 217 nets. The next table
gives each changed input's join, with the cells on its old path and on its
side path.

===============================  ================================  ========  ==========
Changed input                    Join                              Old path  Side path
===============================  ================================  ========  ==========
``irq_q``                        INV and NAND2 (OR)                2         5
``response_read_data_q[4]``      XOR2 (``ID`` bit 4 cleared)       1         3
``response_read_data_q[5]``      INV and NAND2 (OR)                2         12
``response_read_data_q[6..9]``   INV and NAND2 (OR)                2         5 each
``level_done_q[0..4]``           new path, cone of the synthesis   \-        12 or 13
``level_done_enable_q``          new path, cone of the synthesis   \-        11
===============================  ================================  ========  ==========

Read data bit 5 takes bit 5 of ``ID``, the new bit of ``IRQ_STATUS`` and
that of ``IRQ_ENABLE``, whose decodes the layout does not carry. Its side
net is the NOR of bit 4's side net (the read of ``ID``) and an OR of one
term for each of ``level_done_q[0]`` and ``level_done_enable_q``. Nine
nets take a spare BUFx4 beside their driver (section 12.5): two xp25
gates of the read decode, another gate of the decode and a register whose
legs pass their load, three new flip-flops whose legs to the read data
joins run up to 143 um, and two spare gates. A tenth BUFx4 comes with a
cone of the synthesis.

A net that loses a pin keeps its wires less the dead branch (section
12.5). Six nets lose a pin on a branch that climbs above M4, the old
``irq`` input and the old inputs of three read data bits among them. Each
is cut at its pin end, and the rest of its wire stays on its driver as a
dead stub, so M1 to M4 and V1 to V3 change and M5 to M9 and V4 to V8 are
unchanged and held by the frozen table.

14.4 Timing
-----------

An added cell on an existing path costs about 55 ps at SS with its leg and
the 5% derate, so the join may put at most three cells on the old path at
an endpoint of the registers and interrupt (200 ps of slack at 950 MHz)
and two at the APB bridge's (152 ps). The count covers the cells between
the old path's last gate and the register. A side path from registers is
bounded by its own slack at SS, as the timer gives it, and so is the input
of a new flip-flop. A leg on a weak driver costs more than a cell: in the
first layouts of the change (runs r27 and r28), joined at an input of the
AOI21 ahead of the register, a NOR4xp25 of the read multiplexer that drove
a leg to a spare took about 90 ps more than with its old load, and read
data bits 4 to 9 lost 220 to 420 ps. ``make eco-metal-ends`` times every
changed endpoint on the base and on the change at both grades, and for
each join the worst path through its old input and through its side input.
The next table gives setup at SS for run r29, with release 1.4 in brackets.

=================================  ================  ================  ============
Endpoint                           950 MHz (ps)      850 MHz (ps)      Side, 950
=================================  ================  ================  ============
``irq_q``                          +460.6 (+548.0)   +584.6 (+672.0)   +460.6
New flip-flops, worst              +192.8            +316.8            \-
``response_read_data_q[4]``        +166.3 (+338.9)   +290.3 (+462.9)   +394.0
``response_read_data_q[5]``        +25.1 (+200.0)    +149.1 (+324.0)   +275.8
``response_read_data_q[6]``        +67.5 (+228.5)    +191.5 (+352.5)   +446.6
``response_read_data_q[7]``        +148.9 (+271.7)   +272.9 (+395.7)   +344.9
``response_read_data_q[8]``        +47.9 (+221.0)    +171.9 (+345.0)   +401.6
``response_read_data_q[9]``        +72.9 (+210.8)    +196.9 (+334.8)   +398.4
=================================  ================  ================  ============

Every changed endpoint meets setup at both grades, and each side path
leaves 275 ps or more. The old paths lose 87 to 175 ps, more than their one
or two cells' 55 ps each. The worst, read data bit 5, shows why: its old
path's last gate, an AOI21xp5, now drives 7.6 fF through the leg to the
join's INV about 10 um away and takes 85 ps, the INV and NAND2 take 83 ps,
and the hold buffer ahead of the register's input and the register's setup
grow with the slower slew. Hold at FF holds on every changed endpoint in
both modes (+20.4 ps worst, a new flip-flop's input), and on the scan path
from ``level_done_q[3]``, which takes a scan net alone and no hold cell,
to its chain neighbour (+7.6 ps, the block's worst hold in the flow's
timing).

15. Release 1.6: SRAM clock gating
==================================

Release 1.6 is a new set of base layers. Its sources carry release 1.5's
function, and every SRAM macro clock pin is gated, so that the block's
power at the workload falls by at least 30% at both grades (goals of
58.0 mW at 950 MHz and 55.9 mW at 850 MHz). The pins, the outline, the
macro places and the spare grid's pitches and cluster contents are those of
release 1.4, and the new placement gives 1,470 spare cells in 84 clusters.
``ID`` still reads 0x5a520126 with six lanes.

15.1 Power of release 1.5
-------------------------

The kit's macro Liberty charges 1.345 pJ on each edge of a macro clock pin
whatever the enables, and the thirteen clock pins (one on each single-port
macro, a read and a write clock on each histogram register file) ran on
every cycle. The sign-off adds a flat 4 mW for each of the eleven macros.
``make power-breakdown`` divides the sign-off's per-instance power by part.
The next table gives it for release 1.4's layout, the base layers of
release 1.5, in its release run r26 (``power_mw`` 83.90 and 79.87 mW;
release 1.5's own figures in run r29 are 83.92 and 79.89 mW).

==========================  ==========  ==============  ==============
Part                        Instances   950 MHz (mW)    850 MHz (mW)
==========================  ==========  ==============  ==============
Flat macro figure           11          44.00           44.00
Macro clock pins            13 pins     33.25           29.74
Macro leakage               11          1.42            1.42
Clock buffers               265         2.41            2.16
Flip-flops and latches      9,053       1.81            1.63
Register clock gates        689         0.50            0.45
Other standard cells                    0.52            0.47
Total (``power_mw``)                    83.90           79.87
==========================  ==========  ==============  ==============

A clock pin costs 2.56 mW at 950 MHz and 2.29 mW at 850 MHz on every
cycle. The workload enables the candidate banks on 1.7% to 2.6% of its
cycles, the histogram reads and writes on about 23% and 24%, the kept-box
and kept-area macros on 13.9% and the proposal banks on 0.3% and 2.1%, so
nearly all of the 33.25 mW is spent in cycles without an access. The
figures rest on the kit's macro Liberty and the flat 4 mW, so they are
estimates, as the power figure was before.

15.2 Gates and enables
----------------------

Each macro clock pin has a ``clock_gate`` of its own in the SRAM wrapper
(``u_clock_gate`` of a single-port wrapper, ``u_read_clock_gate`` and
``u_write_clock_gate`` of the two-port one), with its test enable on
``scan_en``. The macro's own enable pins stay connected as before, so a
gate that opens in a cycle without an access changes nothing, and a gate
may open wider than its accesses but never narrower. Each wrapper checks
in simulation that no access comes in a cycle whose gate is closed.

The gate's clock pin arrives about 105 ps ahead of the registers at SS (the
50 ps lead of section 10.1 and the gate's own delay into the 25 fF pin),
and an ICG wants about 50 ps of enable setup. At 950 MHz the enable is
therefore due about 862 ps after the launching edge, 50 ps ahead of the
macro's own enable. Every gate enable comes from flip-flops, with at most
one gate between them, in the form that the next table gives. The duties
were measured with ``make sram-duty`` on the workload (24,159 cycles).

=============================  =====  ==================================================  =======  =======  =========  =========
Macro and clock pin            Pins   Gate enable                                         Access   Enable   Setup 950  Setup 850
=============================  =====  ==================================================  =======  =======  =========  =========
Candidate banks, ``clk``       4      ``clock_enable_q`` of the bank: the next cycle's    1.7 to   1.7 to   +652.0     +776.0
                                      write or read, from the write slice and the lane's  2.6%     2.6%
                                      next state
Histogram, ``rclk``            2      ``update_valid`` of the lane's decoder or           22.5%    23.0%    +547.3     +671.3
                                      ``reading`` of the select, one gate
Histogram, ``wclk``            2      ``own_write_q`` (next cycle's zeroing or update     24.0%    24.0%    +660.6     +784.6
                                      write) or the select's ``rewrite_valid``, one gate
Kept boxes and areas, ``clk``  3      ``memory_enable_q``, the registered read or write   13.9%    13.9%    +571.7     +695.7
                                      of the keep loop
Proposal banks, ``clk``        2      ``keep_valid`` and ``write_bank_q`` or              0.3%,    0.3%,    +481.2     +605.2
                                      ``read_enable_q``, one gate                         2.1%     2.1%
=============================  =====  ==================================================  =======  =======  =========  =========

The setup columns give the worst enable of each group at SS on extracted
wires (``make gate-enables`` on the layout of run r32, in ps). Hold at FF is
+92.1 ps or more on every enable, because the gate's clock arrives early.

The histogram read gate is the one enable that is wider than its accesses:
a read of the row written in the same cycle is left out (section 5.3), but
the gate opens for it, on 0.45% of cycles. Its enable comes from the
decoder's and the select's flip-flops, because those hold the read a
cycle ahead. The kept-memory reads of the NMS loop take the registered form,
since gating them on the NMS phase (about 40% of cycles) would cost about
2 mW. The candidate and proposal bank gates and the histogram write gates
are exact, and the testbench checks that too.

From the enables the macro clock pins take 3.75 mW at 950 MHz (2.56 mW a pin
times 146.6% of summed duty) and 3.36 mW at 850 MHz, so the estimate is
83.90 - 33.25 + 3.75 = 54.4 mW at 950 MHz and 79.87 - 29.74 + 3.36 =
53.5 mW at 850 MHz, before the gates' own power.

The sign-off of release 1.6 (run r32) measured the power in the next
table, against the goals of 58.0 and 55.9 mW, 35.4% and 33.2% below
release 1.5's layout.

==========================  ==========  ==============  ==============
Part                        Instances   950 MHz (mW)    850 MHz (mW)
==========================  ==========  ==============  ==============
Flat macro figure           11          44.00           44.00
Macro clock pins            13 pins     3.69            3.36
Macro leakage               11          1.42            1.42
Clock buffers               259         2.25            2.01
SRAM clock gates            13          0.03            0.02
Flip-flops and latches      9,066       1.82            1.64
Register clock gates        710         0.49            0.44
Other standard cells                    0.51            0.47
Total (``power_mw``)                    54.20           53.37
==========================  ==========  ==============  ==============

The macro clock pins take 3.69 mW against the estimate's 3.75 mW. The
registers, register clock gates and other cells stay within 0.02 mW of
release 1.5's, and the clock buffers (259 against 265) take 0.16 mW less. The figure rests on the kit's macro
Liberty and the flat 4 mW a macro, so it is an estimate.

15.3 Clock chains
-----------------

Each gate takes the last place of its SRAM clock chain (section 10.1),
beside the macro pin, in place of the chain's last buffer. Its clock pin
comes off the clock before the tree is built, so that the tree builder
neither copies nor moves it, and the chain is chosen with the gate's
drive as a third choice besides the length and the buffer cell. An ICGx4
or ICGx5 takes about 55 ps into a macro clock pin at SS and an ICGx1 about
140 ps, so the chain tries ICGx4 and ICGx5 only. The gate is kept as
chosen through repair. ``make clock-balance`` holds every SRAM clock pin at
the 50 ps lead within 10 ps at SS on extracted wires, and every root branch
within 5 ps of the mean at FF.

In run r32 every chain ends in an ICGx5 but one kept-box and one proposal
chain, which end in an ICGx4. The SRAM leads lie within 45.2 and 55.9 ps at
SS on extracted wires, and the root branches within -1.3 and +1.2 ps of the
mean at FF.

The first stages of the chains stand 8 um out from the branch buffer
toward their pins. Stacked beside it, ten BUFx12 first stages east of
histogram 0's register file took the static drop to 2.09% and 2.11% (run
r30).

15.4 Hold
---------

``make hold-report`` classes every hold cell by its worst path and lists
the SRAM input hold cells by macro, pin and launching register. The next
table gives the classes in run r32 against release 1.4 (run r26), whose
layout release 1.5 kept.

=====================================  =====  =====
Class                                  1.6    1.4
=====================================  =====  =====
Functional, within one clock           143    387
SRAM input                             353    438
Port input                             415    221
Scan hops and scan inputs              39     65
Total                                  950    1,111
=====================================  =====  =====

The functional cells fell because the anchor slice's gates stay on their
leaves (section 7), and the port inputs took cells in their place. Of the
353 SRAM input cells, 338 stand on write data: 148 from the candidate
write registers (``g_write[].entry_q``) into three candidate banks, 94
from the tail boxes (``g_tail[].box_q``) into kept-box macro 1, 84 from
the tail areas (``g_tail[].area_q``) into the kept-area macro and 12 into
the proposal banks and a histogram. The other 15 stand at address and
enable pins, 1 to 5 a macro. Each is a register's
output through one inverter straight to the macro pin, about 75 ps at FF,
against the macro's 50 ps hold and 8 ps of uncertainty, while the gate at
the chain's end gives the macro a lead of only about 27 to 35 ps at FF.
The clock change therefore left these cells, and they were not repaired at
their cause: the write data would need a later launch, such as a clock
gate of their own one level down the tree, or a lead that holds at FF.
They stay listed. On the first layouts of the gated block the same class
held 107 to 192 cells (runs r30 and r31), so the count also follows the
tree's placement.

15.5 Room for metal changes
---------------------------

The four revision bits of ``ID`` come from four tie cells behind the
``tie_cell`` wrapper (``u_registers.u_revision0`` to ``u_revision3``,
TIELO, TIEHI, TIELO, TIELO for revision 2). Synthesis keeps them and their
nets, and the layout keeps them through tie repair, so a metal-only
change sets another revision by moving a bit's loads to a tie cell of the
other value. Every readable register has a read select of its own kept as
a named net (``u_registers.read_select_<name>`` for the global registers
and ``u_registers.g_level[l].read_select_<name>`` for each level's), and
the read data are an AND-OR of selects and values, so a new field joins
at its register's select.

15.6 Metal-only trial
---------------------

The trial (``make trial``, patch ``eco/revision_trial.patch``) sets the
revision to 3 and adds ``CTRL[1]``, a read-write bit with no effect,
reset 0, written through the ``CTRL`` write decode and joined at
``read_select_ctrl``. It is made on release 1.6's routed database with the
metal-only scripts of section 12.5 and signed off at both grades with
configurations of its own. It is not released.

The planner moves a tie cell's loads to the nearest net tied to the new
value when the patch changes the cell, and takes the kept read selects and
write decodes as join points, bounded by their slack at SS alone. In run
r33 the revision bit's one load moved to ``u_revision1``'s TIEHI, 2.2 um
away, with no cell. ``CTRL[1]`` took 8 spares: its new flip-flop's input
is four cells from ``ctrl_write``, and read data bit 1 joins its old path
behind the last gate with one XOR2 and a side path of two cells from
``read_select_ctrl``. The changed endpoints keep the setup at SS in the
next table, with release 1.6 in brackets. The masks M1 to M4 and V1 to V3
change, and the frozen table holds M5 to M9 and V4 to V8.

====================================  ================  ================
Endpoint                              950 MHz (ps)      850 MHz (ps)
====================================  ================  ================
``response_read_data_q[1]``           +202.0 (+248.9)   +326.0 (+372.9)
``mark_q``, the new flip-flop         +397.1            +521.1
``mark_q``'s scan input               +852.5            +976.5
====================================  ================  ================

16. Release 1.7: compact derivative
===================================

Release 1.7 adds a second floorplan of release 1.6's netlist, on a smaller
L for a cluster floorplan with less room for the engine. The RTL, the
function and the synthesized netlist are release 1.6's. The block keeps its
outline, its 52% starting utilization and its layout: the flow of release
1.7 lays it out to the same DEF as release 1.6 (md5 6f611e19, before and
after the change of the scripts). The derivative has its own sign-off
configurations, ``zouk_rpn_compact_950`` and ``zouk_rpn_compact``, whose
limits equal the block's but for the outline goal, ``die_area_um2`` at most
29,400. ``FLOORPLAN=compact`` selects it in every make target. It has its
own settings folder (``flow/settings/compact``) and its own build folders
(``build/pnr_compact``, ``build/layout_compact``), and every script is
shared.

16.1 Outline
------------

Three places of release 1.6's floorplan are at their geometric limit and
size the derivative. Under the notch the south arm holds two stacked
candidate banks (2 x 42 + 0.24 = 84.24 um) and a full row strip of
14.04 um above them, so the arm is at least 98.28 um, which is 65% of the
height. The corner channel of 21.6 um ends on the candidate stacks' tops in
the block and must shrink. East of the first candidate bank the two facing
candidate columns, a strip and the proposal column take 79.46 um, so the
histogram pair moves west. ``make outline FLOORPLAN=compact``
(``flow/outline.py``) writes the frozen outline from these bounds and the
block's frozen box.

============================  =====================================================
Figure                        Derivation
============================  =====================================================
Height                        98.28 / 0.65 = 151.2 um, 70 rows of 2.16 um
Width                         151.2 x 208.224 / 162.0 = 194.34, on the 0.432 um grid 194.4 um
Notch                         0.40 W and 0.35 H on the grids: 77.76 x 51.84 um
Arm under the notch           151.2 - 51.84 = 99.36 um, 15.12 um above a bank stack
L                             29,393 - 4,031 = 25,362 um2
Utilization at RTL freeze     (5,457.3 + 9,443.5) / 25,362 = 58.8%
============================  =====================================================

The floorplan check holds the placed derivative within 8 points of its own
58.8% over the L, and the block within 8 points of 52%. The next table sets
the two outlines side by side.

==================================  ====================  ====================
Figure                              Block                 Derivative
==================================  ====================  ====================
Bounding box (um)                   208.224 x 162.0       194.4 x 151.2
Bounding box (um2)                  33,732                29,393
L (um2)                             29,050                25,362
Notch (um)                          83.376 x 56.16        77.76 x 51.84
South arm under the notch (um)      105.84                99.36
West arm width (um)                 124.848               116.64
Corner channel from the corner      21.6 um               14.04 um
Histogram pair centre               95.76 um (0.460 W)    82.16 um (0.423 W)
==================================  ====================  ====================

16.2 Floorplan
--------------

``flow/floorplan.py`` places the macros of both floorplans by the same
rules, from the outline and the macro sizes. The histogram pair starts at
its preferred centre of 0.46 W and moves west by one placement step of
0.432 um until both candidate columns and a full strip fit west of the
proposal column. The corner channel keeps its preferred reach of 21.6 um
where the arm allows it, and one row strip of 14.04 um otherwise. Every
gap between a macro and an edge or another macro is a stack gap of
0.24 um or at least 14.04 um. The derivative's macro places are given in
the next table, all in R0 or MY with their pins facing their logic.

==============  =======  ==========================  ===========================================
Group           Place    Lower left corners (um)     Note
==============  =======  ==========================  ===========================================
Kept boxes      MY       (0, 0), (0, 47.04)          stack of 93.84 um on the west edge
Kept areas      R0       (63.52, 104.4)              north edge, east of the lane column
Histogram       MY, R0   (63.504, 20.016),           19.98 um apart, 13.6 um west of the block's
                         (92.464, 20.016)
Candidates      MY, R0   x 114.912 and 146.896,      two facing stacks of 84.24 um
                         y 0 and 42.24
Proposals       R0       (177.68, 15.12),            east edge under the notch, 14.06 um strip
                         (177.68, 57.36)             west of them
Corner channel  \-       (102.6, 85.32) to           1.08 um above the candidate stacks
                         (130.68, 113.4)
==============  =======  ==========================  ===========================================

The pin spans are derived from the same slots. The anchor group's 58 um
is centred on the histogram pair (53.2 to 111.2 um), with the clock and
the handshake pins in its middle, so it now reaches in front of the lane
column, which holds no macro. The proposal group runs from the middle of
the corner channel to 2 um short of the proposal column (123.7 to
175.6 um). The west edge from the kept-box stack (93.84 um, plus 2 um) to
2 um short of the corner is shared by the APB and test groups by pin count,
89 and 18 pins to 140.2 and 149.2 um, at a pitch of 0.48 to 0.53 um in
place of about 0.61 um. Every pin keeps its edge and its order.

16.3 Power grid and spares
--------------------------

The grid keeps its layers, strap widths and pitches (M5 to M7 at
10.8 um, M8 at 5.4 um, M9 at 10.8 um), which the grid stage lays over the
derivative's core, so each rail has 18 supply pins on M9 in place of 19.
The spare grid keeps its 18 um squares from the origin over the
derivative's rows, with fine squares where the control units fill a
square. In release 1.7 it held 89 clusters (36 fine, 53 coarse) of
release 1.4's contents, 1,559 cells with 46 clock gates, and in release
1.8 it holds 87 clusters, 1,524 cells with 45 clock gates. The count follows the squares
that hold rows and the control units' density, so the floorplan check
holds it as a floor, release 1.4's 1,523 cells on the derivative and
release 1.6's 1,470 on the block. No coarse pitch from 14.76 to 21.24 um
gave exactly 1,523 cells (17.946 um gave 1,577, 18.0 um 1,559 and
18.108 um 1,506), so the pitch was kept.

16.4 Clock tree
---------------

The tree keeps release 1.6's structure: a branch of its own for the SRAM
clock chains, each of the thirteen SRAM clock gates at the macro end of
its chain, and the root branches balanced within 5 ps at FF. At the
block's cluster span of 50 um the derivative's denser registers filled
each cluster to its count with few buffers: the tree had 174 buffers and
284 ps of mean insertion at SS against the block's 227 and 255 ps, and the
repair at global route took 800 hold cells. The derivative clusters sinks
over 35 um, which gives 213 buffers and 267 ps.

16.5 Hold
---------

The hold cells of the derivative's release layout are given by class in
the next table, beside release 1.6's block (run r32).

=======================================  ===========  ===========
Class                                    Block        Derivative
=======================================  ===========  ===========
Functional, within one clock             143          216
SRAM input                               353          246
Port input                               415          503
Scan hops and scan inputs                39           60
Total                                    950          1,025
=======================================  ===========  ===========

The bounds of 400 functional and 1,350 cells in all are met. The port
inputs take 88 cells more than the block's. The anchor slice's registers
take ``anc_tdata`` straight from the pins with a minimum input delay of 0,
which counts from the registers' clock arrival, and the derivative's mean
clk insertion is 12 ps longer than the block's (267 against 255 ps at SS
in the tree stage).

16.6 Judged at global route
---------------------------

The floorplan was judged at global route, before any detailed route, by
the overflow, the demand map and setup at SS at 950 MHz in the path groups
that the floorplan sets (``make congestion`` and ``make floorplan-paths``).
The derivative's first global route ended 2 tracks over the adjusted
capacity on 2 M6 edges, which still have free tracks, and its route after
the repair at global route with none. The block's ends with none. Outside
the macros, 17.5%
of the derivative's horizontal gcell edges carry at least 70% of their
tracks, against 12.9% in the block, and 0.3% and 0.2% are full. The fullest
part is the 15.12 um channel between the facing candidate columns, whose
pins all face into it (104% of what the detailed router can fill at its
tightest). The next table gives the worst setup slack of each
group on global-route wires, one path an endpoint, for the block's release
layout and the derivative's.

================  ========================  ========================
Group             Block (ps)                Derivative (ps)
================  ========================  ========================
IoU lanes         +24.1                     +23.4
NMS loop          +45.1                     +22.7
Candidate to NMS  +217.8                    +245.5
NMS to proposal   +275.1                    +257.6
Anchor inputs     +180.3                    +113.3
All endpoints     +24.1 (95 under 50 ps)    +21.5 (85 under 50 ps)
================  ========================  ========================

The paths through the narrower corner channel keep more than 240 ps, and
the anchor inputs, which now reach in front of the lane column, keep
113 ps. The NMS loop loses 22 ps to the shorter arm but stays above the
lanes, which set the worst slack in both floorplans.

16.7 Sign-off
-------------

Run r37 (``make signoff`` from a clean checkout of commit 529ab9a) signed
off the block and the derivative at both grades. The derivative's figures
are given in the next table, beside the block's, which repeat run r32.

==============================  ==================  ==================  ==================  ==================
Figure                          Block, 950 MHz      Block, 850 MHz      Derivative, 950     Derivative, 850
==============================  ==================  ==================  ==================  ==================
Setup at SS                     +43.6 ps            +167.6 ps           +43.1 ps            +167.1 ps
Hold at FF                      +12.5 ps            +12.5 ps            +11.6 ps            +11.6 ps
``power_mw`` (goal)             54.20 (58.0)        53.37 (55.9)        54.35 (58.0)        53.49 (55.9)
Static drop, VDD and VSS        0.88%, 1.16%        0.79%, 1.04%        0.68%, 0.63%        0.61%, 0.56%
Data slew at SS, clock slew     0.250 ns, 26.2 ps   same                0.304 ns, 30.0 ps   same
Placed instances                50,606              same                50,968              same
Cell area without macros        6,798 um2           same                6,841 um2           same
Utilization over the L          55.9%               same                64.2%               same
==============================  ==================  ==================  ==================  ==================

The own checks of the same run passed on the derivative. Its view check
lists three of 1,140 figures more than 5 ps from flat timing at each
grade, all at ``scan_in[2]`` (setup 8.5 ps and hold 6.7 ps at SS, setup
5.4 ps at FF). That input's first buffer stands 129 um (along the axes) from its pin, and
the timing model lumps the wire into the port. A kept buffer beside the
pin of each scan input whose loads lie more than 20 um away removed them
in run r39, which is not released.

The derivative's data slew stands 16 ps under the limit of 0.32 ns, at a
buffer of the ``scan_en`` tree. Its worst drop lies at clock buffers
(VDD at ``clkbuf_leaf_79_clk``, VSS at ``clkbuf_3_3__f_clk``), where the
block's lies at histogram 0's flight registers.

16.8 Metal-only trial
---------------------

The trial of section 15.6 was made once on the derivative's routed
database (``make trial FLOORPLAN=compact``, run r38) and signed off at both
grades under configurations of its own, ``zouk_rpn_compact_trial_950`` and
``zouk_rpn_compact_trial``. The revision bit's one load moved to
``u_revision1``'s TIEHI, 1.0 um away, with no cell. ``CTRL[1]`` took 10
spares, two more than on the block: the new flip-flop's input is five
cells from the routed nets, and read data bit 1 joins its old path with
one XOR2 and a side path of two cells. 30 nets were rerouted. The masks M1
to M4 and V1 to V3 change, and M5 to M9 and V4 to V8 are held. The changed
endpoints keep the setup at SS in the next table, with the derivative's
release layout in brackets.

====================================  ================  ================
Endpoint                              950 MHz (ps)      850 MHz (ps)
====================================  ================  ================
``response_read_data_q[1]``           +230.9 (+274.5)   +354.9 (+398.5)
``mark_q``, the new flip-flop         +514.7            +638.7
``mark_q``'s scan input               +859.8            +983.8
====================================  ================  ================

The route of the trial left four markers of one changed net against the
guard that the route session draws around a clock wire's non-default
spacing. The guard reaches out by the rule's whole spacing, more than the
rule asks, so those markers are counted apart, and the finish stage's
check of the spliced layout found no violation.

17. Release 1.8: end marker of a pass
=====================================

Release 1.8 counts a pass's end marker as work in the decoders (section
5.4), and lays out the block and the derivative again from the same
scripts. Its RTL differs from release 1.7's in the decoders' ``busy``
alone, and synthesis gives 44,745 cells, 49 more. The outlines,
pins, macro places, power grid, spare grid and tree settings are those of
release 1.7, and ``ID`` still reads 0x5a520126. Both layouts are new base
layers, so every port arc of both floorplans' models moves (integration
notes, sections 9 and 10.3).

The tree stage chooses each SRAM clock chain on placement estimates, and
the clock balance check holds the routed lead within 10 ps of 50 ps. On the
derivative the chains move by up to 8 ps between the two, and two
candidate bank chains chosen 3.4 ps from the lead ended 11.1 ps over it
once routed (run r41). The derivative's tree stage therefore takes a chain
only within 1.5 ps of the lead, where the block keeps 5 ps. Its routed
leads then lie from 44.7 to 53.9 ps (run r42).
