..
   ----------------------------------------------------------------
   r18_950_grade.rst
   Runs r18 to r20, the 950 MHz speed grade
   ----------------------------------------------------------------

=======================================
r18 to r20: the 950 MHz speed grade
=======================================

Release 1.3 runs ``clk`` at 1.052 ns (950 MHz) with every other limit as
at 850 MHz, and one layout is signed off at both periods. Run r18 measured
the release 1.2 layout at the new period and laid the block out again in
trials A to C and t1 to t9. Run r19 is the full sign-off of trial C's flow
under both configurations, with the figures recorded, and run r20 is ``make
signoff`` from a clean checkout of the release commit. Slacks are at the
slow corner for setup and the fast corner for hold. "Own" figures come from
the flow's scripts on the router's extraction, and sign-off figures from the
sign-off command.

1. Where the time went at 950 MHz
=================================

The release 1.2 database (run r17) was timed at 1.052 ns with the flow's
own extraction by ``flow/setup_paths.tcl`` and tabulated by
``scripts/endpoint_table.py`` (``make setup-paths``). The sign-off, run with
the 950 MHz limits on the same layout (``--only sdc,slack,clocks,constrained``),
passed all but slack:

::

    fail setup/func/SS: -0.074182 ns (at least 0), u_nms.lane_tail_q[1]$_DFF_P_/QN to
    u_nms.u_lane[1].u_iou_lane.height_q[0]$_DFF_P_/D; 132 of 19674 endpoints miss, by 4.36 ns in all

The flow's own timing of that layout gives 173 endpoints below 0 ps, worst
-85.8 ps and -6.61 ns in all, since its extraction reads low (section 4).
They are listed by path class in the next table. No macro read or port path
failed.

====================  =========  ==========  ==========
Class                 Endpoints  Worst (ps)  Total (ns)
====================  =========  ==========  ==========
Register to register  166        -85.8       -6.38
Macro read            0          \-          0.00
Macro write           7          -63.6       -0.24
Port                  0          \-          0.00
====================  =========  ==========  ==========

By unit, the failing endpoints are distributed as the next table shows.

====================  ==============================  =========  ==========  ====================================================
Class                 Unit                            Endpoints  Worst (ps)  Registers
====================  ==============================  =========  ==========  ====================================================
Register to register  ``u_nms.u_lane[*].u_iou_lane``  98         -85.8       width_q 23, product_high_q 22, height_q 18, more
Register to register  ``u_decoder0``, ``u_decoder1``  29         -70.2       stage2_center_x and _y, stage2_half_width and _height
Register to register  ``u_select``                    12         -44.3       sum_even 10, running1 2
Register to register  ``u_candidate``                 14         -62.5       lane_last_q 6, read_address_q 5, current_q 3
Register to register  ``u_nms``                       10         -61.1       scaled_low_q 4, candidate_area_q 3, scaled_high_q 3
Register to register  ``u_ingress``                   3          -54.1       remaining 3
Macro write           ``u_histogram1.u_memory``       7          -63.6       write data of the macro
====================  ==============================  =========  ==========  ====================================================

The worst path of each failing class is given in the next table.

============  ==========  ================================  ======================================  =====  ============
Class         Slack (ps)  Startpoint                        Endpoint                                Cells  LVT/RVT/SLVT
============  ==========  ================================  ======================================  =====  ============
Reg to reg    -85.8       ``u_nms.lane_tail_q[1]``          ``u_nms.u_lane[1].u_iou_lane.height_q``  26     8/17/1
Macro write   -63.6       ``u_histogram1.row_bin[1]``       ``u_histogram1.u_memory`` ``wdata_in``  21     6/8/7
============  ==========  ================================  ======================================  =====  ============

The cause common to every class is that the netlist was synthesized, and
every repair aimed, at 1.176 ns: the worst path carries one SLVT cell in 26.
Within that, the IoU lane path has a 74-bit select of the kept box (tail row
or read row) in series with the overlap arithmetic, the decoders end stage 2
with a whole multiply-add, and the histogram's write data waits for the
same-bin compare of ``row_bin``.

2. Fix by class
===============

The fix was first made where the common cause lies: synthesis and every
repair at 1.052 ns (trial A). That met the period with no endpoint below
0 ps, so each RTL change was then judged against it (trials t8 and t9,
section 3) and none was taken. The decision for each class is given in the
next table.

====================  =========================================  ==============================================
Class                 Fix                                        After (trial C, own, ps)
====================  =========================================  ==============================================
IoU lanes             synthesis and repair at the grade; the      worst +26.5 (``product_high_q``)
                      RTL change of trial t8 not taken
Decoders              synthesis and repair at the grade; the      worst +18.4 (``u_decoder0.stage2_center_x``),
                      RTL change of trial t9 not taken            the block's worst, 27 cells, 10 of them SLVT
Select, candidate,    synthesis and repair at the grade; the      none below +30
ingress               RTL changes of trial t9 not taken
NMS control           synthesis and repair at the grade; the      none below +30
                      RTL change of trial t8 not taken
Histogram write       SRAM clock lead derived again (kept at      none below +30
                      50 ps), repair at the grade
====================  =========================================  ==============================================

Placement and floorplan were not changed, since no class failed for wire:
the failing paths were deep, not long.

3. Trials
=========

Every trial was laid out to the final stage with the flow of its commit,
all but A and B with 4 threads (B repeated with 4 threads gave the same
hold figures as with 8). The next table gives them in order.

=====  ===========================================  ==========  =========  ======  ======  =====
Trial  Change against the one before                Setup own   Hold       Hold    Cells   SLVT
                                                    (ps)        cells      func.
=====  ===========================================  ==========  =========  ======  ======  =====
r17    release 1.2 at 1.052 ns                      -85.8       1,193      239     49,603  2.8%
A      synthesis and repair at 1.052 ns             +20.5       \-         \-      49,521  4.5%
B      timer one input at a time, setup margins     +43.9       1,468      354     49,735  4.3%
       12/4/3, hold margins 20/16/6
t1     B, hold margins 20/15/5 as in release 1.2    \-          1,464      348     \-      \-
t2     B, inputs on one net timed together again    \-          1,514      374     \-      \-
t3     B with release 1.2's netlist                 stopped at the tree stage, root branch +6.1 ps
t5     B at 1.176 ns (setup at that period)         +32.8       1,701      516     \-      \-
t6     B, hold margins 12/13/6 (trial C)            +18.7       978        133     49,207  3.6%
t7     B, hold margins 6/13/6                       +24.4       988        147     \-      \-
t8     C with the NMS and IoU lane RTL change       +29.8       1,111      192     51,045  3.5%
t9     C with the decoder, select, histogram,       +37.3       1,003      125     50,258  4.0%
       candidate and ingress RTL change
=====  ===========================================  ==========  =========  ======  ======  =====

Cells are logic cells placed at the final stage without taps and fill. The
sign-off timed trial A at +31.2 ps setup and +16.5 ps hold at 1.052 ns, and
trial C at +26.9 ps and +11.4 ps (+150.9 ps setup at 1.176 ns). Trial C is
the flow of release 1.3.

Trial B's hold cells rose from release 1.2's 1,193 to 1,468, against the
target of 1,350. The margins of release 1.2 (t1) and the period itself
(t5) were not the cause, and the joint timing of inputs on one net (t2)
added 46 cells. The cause was the 99.9th-percentile hold margins on
estimates: they placed 326 cells on scan hops within one leaf that the
extracted wires did not need. With the 99th percentile (C), those hops need
none, and the repair on extracted wires mends the rest (specification,
section 10.1). Trial t7 took the placement margin down to the parent's
5 ps and gained nothing.

The RTL changes of trials t8 and t9 were made in the project's RTL and
passed the unit testbenches, the system testbench (16 of 16, no pass stall
and no NMS excess cycle) and equivalence of their own netlists, but were
not checked for mutants, coverage or equivalence with the release RTL.

- t8 moved the tail or read row choice ahead of the row register, clamped
  each overlap difference before the select, split the lane products by
  halves of the intersection and split the candidate area. It gained
  11 ps at the flow's last stage for 1,838 more cells and 3.1% more cell
  area (6,840 against 6,636 um2), with 133 more hold cells.
- t9 ended the decoders' stage 2 on carry-save rows and finished the
  additions in stage 3, formed the select sums for every outcome of the tag
  compares, counted the histogram bins of every source row in parallel,
  searched both candidate sides side by side and computed ingress counts for
  every source. It gained 19 ps for 1,051 more cells and 2.0% more cell
  area (6,766 um2), 25 more hold cells and more SLVT cells (2,011 against
  1,760). Its decoder change would also make two statements of the
  specification untrue (sections 3.3 and 10).

The period was met at sign-off with 16.9 ps above the 10 ps aim and 3.6%
SLVT without them, so neither was taken. The RTL is that of release 1.2.

4. The flow against the sign-off
================================

On the release 1.2 layout the flow read setup 11.6 ps below the sign-off on
the worst endpoint (+38.2 against +49.8 ps at 1.176 ns, -85.8 against
-74.2 ps at 1.052 ns). Each factor was changed alone in an OpenSTA session
on the same layout, as the next table shows.

===========================================  ==========  ==================
Factor                                       Worst (ps)  Share of the gap
===========================================  ==========  ==================
Flow as built                                +38.2       reference
One corner loaded instead of two             +38.2       0.0
Sign-off's libraries                         +38.2       0.0
Macro derate off                             +38.2       0.0
Clock reconvergence pessimism off, both      \-          0.0
extractions
Sign-off's parasitics                        +49.8       +11.6
===========================================  ==========  ==================

The router's extraction puts 49.75 pF on the wires against the sign-off's
45.15 pF, with grounded capacitance 1.55 times and coupling 0.55 times the
sign-off's. Over the 80 endpoints with less than 100 ps of slack the flow
reads 7.3 to 26.0 ps low (mean 12.4 ps), and its hold at the fast corner
reads 0.6 ps high (+16.7 against +16.1 ps). The router's timer also times
the inputs of one gate that share a net as switching together, which gave
up to 24.5 ps more delay on some setup paths than OpenSTA, with the same
parasitics. The flow keeps its extraction, times such inputs one by one
from trial B on, and derives its margins from the difference
(specification, section 10.1).

5. Timing models at anc_tvalid
==============================

Release 1.2's view check listed two figures over 5 ps, the hold at
``anc_tvalid``, 23.2 ps (SS) and 12.4 ps (FF) larger in the models than in
flat timing. The worst hold endpoint is ``u_anchor_slice.head_valid_q`` in
both, through an AOI221 (``_081033_``) whose A1 and B1 pins share one net.
The router's timer, which writes the models, gave that gate 16.2 ps at SS
against 33.2 ps in flat timing, because it times the two inputs as
switching together. With them timed one by one, release 1.2's models came
within 1.33 ps of flat timing at ``anc_tvalid``. On trial C's layout the
view check finds no figure over 5 ps at either grade, and the widest
difference is 2.6 ps.

6. Clock targets
================

The clock targets of release 1.2 hold on trial C's layout, as the next
table shows.

==========================================  ==============  ================  ===============
Target                                      Required        Release 1.2 (r17)  Trial C
==========================================  ==============  ================  ===============
Root branches of clk, FF, extracted         within 5 ps     -1.1 to +1.1 ps   -1.5 to +1.5 ps
SRAM clock lead, SS, extracted              50 +/- 10 ps    46.3 to 53.9 ps   44.7 to 56.6 ps
Hold cells, functional within one clock     at most 400     239               133
Hold cells in all                           at most 1,350   1,193             978
==========================================  ==============  ================  ===============

On trial A's layout the SRAM leads came to 43.1 to 53.4 ps, and two pins lay
more than 5 ps from the lead, which is why ``make clock-balance`` holds a
window of 10 ps on extracted wires (specification, section 10.1). On
release 1.0's database the check fails, with one SRAM clock pin at 26.1 ps.
The hold
cells of trial C by class are given in the next table.

=================================  =========  ==========
Class                              Endpoints  Hold cells
=================================  =========  ==========
Scan hop, same leaf                0          0
Scan hop, across leaf buffers      13         16
Scan hop, across clock gates       39         39
Scan input port                    3          4
Functional, one clock              133        133
Functional, clk and pclk (shift)   0          0
SRAM input                         267        279
Port input                         270        507
Total                              725        978
=================================  =========  ==========

Port inputs take more cells than in release 1.2 (507 against 206). Most lie
on ``anc_tdata`` into the anchor slice's skid and head registers, whose
clock comes from a gate and arrives about 20 ps after the reference
register at the fast corner once derated. With smaller margins the cells at
the head registers' D pins are counted here by their worst path, which in
release 1.2 were counted as functional.

7. SLVT after each stage
========================

``make vt-share`` counts the SLVT share of the logic cells after each
stage. The figures of trial C are given in the next table.

================  ===========  ==========  =========
Stage             Logic cells  SLVT cells  Share
================  ===========  ==========  =========
Synthesis, scan   44,682       2,891       6.47%
Placement         46,887       2,766       5.90%
Clock tree        48,090       2,766       5.75%
Repair            48,741       1,956       4.01%
Shift hold        48,774       1,956       4.01%
Global route      49,151       1,760       3.58%
Detailed route    49,151       1,760       3.58%
ECO, both modes   49,207       1,760       3.58%
================  ===========  ==========  =========

No sequential cell is SLVT at any stage. The repairs trade SLVT for size:
synthesis at 1.052 ns maps its own SLVT cells, and each repair returns some
of them to LVT or RVT where the path has room.

8. Sign-off
===========

Run r19 signed off trial C's flow on commit 43d384c under both
configurations with ``--record``, and run r20 repeated it with ``make
signoff`` from a clean checkout of the release commit 18f62ce (68 minutes).
Both laid out the same DEF (md5 c681c80a...). The verdicts of r20 were:

::

    SIGNOFF PASS zouk_rpn_950: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS zouk_rpn: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The main sign-off figures of both grades are given in the next table.

=======================  ==============  ==============
Figure                   950 MHz grade   850 MHz grade
=======================  ==============  ==============
Setup at SS              +26.9 ps        +150.9 ps
Hold at FF               +11.4 ps        +11.4 ps
Power at the workload    83.8 mW         79.8 mW
Clock network power      2.81 mW         2.52 mW
Leakage                  1.44 mW         1.44 mW
Static drop, VDD         0.94%           0.84%
Static drop, VSS         0.90%           0.81%
Cell area                6,636 um2       6,636 um2
=======================  ==============  ==============

Timed with the 950 MHz limits, the release 1.2 layout drew 83.9 mW, 2.94 mW
of it in the clock network and 1.44 mW of leakage, and dropped 0.98% on VDD
and 1.03% on VSS.

In r20 the own checks that ``make signoff`` calls after the sign-off laid
the block out a second time. The stage stamps held their input paths as
make gave them, and the second make got the layout folder as an absolute
path. The second layout's DEF was the same as the first's, and the scan
shift and four-state simulations had run on the first. Commit 9ab6854
stamps paths relative to the working folder, and a make with the absolute
folder then rebuilds nothing.

The verdict lines of both runs are in ``r19_signoff_summary.txt`` and
``r20_signoff_summary.txt``, the view check in ``r19_port_timing.rst`` and
the release comparison in ``r19_release_compare.rst``.

9. Not checked, and failed
==========================

- Trial A's hold cells were not counted before its layout was overwritten.
- Trial t3 stopped at the tree stage and was not repeated.
- The RTL changes of trials t8 and t9 were not run through mutants or
  coverage, and their cycle equivalence with the release RTL was not
  proved (a trial proof of one against the other ended without an answer
  after 719 s).
- The extraction comparison of section 4 was made on the release 1.2
  layout only, and covers setup at the slow corner and hold at the fast
  corner, not the typical corner or shift mode.
