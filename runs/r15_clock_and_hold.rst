===========================================================
r15 to r17: clock tree and hold cells of release 1.2
===========================================================

Release 1.2 is a new layout of the release 1.1 function. Run r15 is a
series of trial layouts (t0 to t11) that mended the clock tree and the hold
repair at their causes, run r16 is the full sign-off of the chosen flow
with its figures recorded, and run r17 is ``make signoff`` from a clean
checkout of the release commit. Every trial starts from the same
synthesis of the folded RTL and the same placement, since the stages up to
detailed placement are deterministic and did not change. The release 1.0
figures come from the database of run r14, which equals r11's.

1. Trials
=========

Each trial ran the whole flow to the finished database and ``make
hold-report``. The next table gives the trials in order, with the change
that each one made on top of the trial named in the second column.

=====  =====  ==================================================  ======  ======  ======  ======  =====  ======  ========
Trial  Base   Change                                              Func.   Shift   SRAM    Scan    Total  Setup   Branches
                                                                  1 clk   only    input   gates          (ps)    (ps)
=====  =====  ==================================================  ======  ======  ======  ======  =====  ======  ========
t0     \-     Release 1.0 flow on the folded RTL                  725     150     112     104     1635   +32.3   +6.0
t1     t0     SRAM branch off the root net, chosen all alike      735     158     829     99      2365   +48.5   +9.0
t2     t1     and the builder's own tree balancing pass           664     147     792     103     2315   +37.5   +9.0
t3     t1     chains start beside the root                        630     159     679     95      2097   +41.7   +9.2
t4     t3     clock gates copied                                  253     176     581     253     1797   +32.4   -1.4
t5     t3     chain head of one cell                              767     157     483     102     2051   +32.4   +9.4
t6     t5     clock gates copied                                  237     169     511     249     1697   +47.8   -1.4
t7     t6     choice by early lead, shift exception               244     0       394     251     1411   +45.8   -1.4
t8     t7     SRAMs back on the register tree, with gate copies   311     0       189     256     1257   +18.0   (a)
t9     t7     spacing rule on the SRAM chains                     246     0       561     251     1580   +46.4   -1.4
t10    t9     chains stitched with sibling gates together         250     0       561     181     1524   +41.6   -1.4
t11    t7     t10's stitch, no spacing rule, chains chosen        239     0       248     172     1193   +38.2   -1.4
              in place
=====  =====  ==================================================  ======  ======  ======  ======  =====  ======  ========

Hold columns count hold cells. Setup is the flow's own at its last stage,
which read +36.2 ps for the release 1.0 layout that sign-off put at +48.4.
Branches is the worst root branch at the tree stage on placement estimates.
(a) t8 ran the release 1.0 tree stage, which has no branch check. On
extracted wires at the fast corner its worst branch lay at -5.3 ps, over
the limit.

Trial t11 is the flow of the release. Run r16 rebuilt it from the
committed scripts and gave the same DEF byte for byte.

2. Root branches
================

The tree builder hangs a clock gate by the depth of the tree behind it.
A gate whose registers spread over the die gets a deep tree, which the
builder can only hang straight under the root, through a tap buffer of its
own. In t0 the gate ``u_nms.u_candidate_gate`` drove 90 registers from x =
51 to 180 um and sat on such a tap, 9.0 ps late. In release 1.0 two taps of
16 and 9 gates (1,184 and 515 registers) came out 8.7 and 7.4 ps early. The
number of root branches therefore follows from how many gates have spread
registers, and whether a tap lands early or late depends on how one level
of buffers falls against the rest. The builder's skew limit of 30 ps does
not stop it, because the tree's skew stays near 20 ps. Nothing changed in
the tree settings between r09 and r11, so the two extra taps of r11 come
from the placement of the gates' registers. r09's database was not kept,
so this was not compared gate by gate.

With the gates copied by the tree builder (its option stands in the tool
include), each copy sits beside its share of the registers. The root then
drives three register branches of the H-tree and the SRAM branch, and no
tap. The number of clock gates rose
from 212 to 704, and the clock buffers fell from 642 to 267. Sign-off's
equivalence check passed on t4, and on r16.

The next table gives the mean clock arrival of each root branch at the
fast corner on extracted wires, against the mean of all 8,872 clk
registers (``make clock-balance``).

=====================  ==========  =========  =====================  ==========  =========
Release 1.0 branch     Registers   vs mean    Release 1.2 branch     Registers   vs mean
=====================  ==========  =========  =====================  ==========  =========
``clkbuf_leaf_0_clk``  2,163       -1.3 ps    ``clkbuf_2_0__f_clk``  2,421       +1.1 ps
``clkbuf_leaf_1_clk``  1,887       +2.0 ps    ``clkbuf_2_1__f_clk``  3,440       -1.1 ps
``clkbuf_leaf_2_clk``  1,184       -8.7 ps    ``clkbuf_2_2__f_clk``  3,011       +0.3 ps
``clkbuf_leaf_3_clk``  515         -7.4 ps
``clkbuf_1_0__f_clk``  1,517       +9.8 ps
``clkbuf_1_1__f_clk``  1,606       -1.0 ps
=====================  ==========  =========  =====================  ==========  =========

The spread over the branches fell from 18.5 ps to 2.2 ps. At the tree
stage, on placement estimates, the release 1.2 branches lie within 1.4 ps
of the mean. The same check failed on release 1.0 at both places. The
tree stage's check, run on release 1.0's tree-stage database with the
procedure and limit of the stage, stopped at ``clkbuf_1_0__f_clk``, and
``make clock-balance`` stopped on its routed database.

.. code-block:: text

   a root branch of clk lies +11.9 ps from the mean, over 5.0 ps
   a root branch of clk lies +9.8 ps from the mean at fast, over 5.0 ps

3. SRAM branch
==============

The SRAM clock pins hang on a branch of their own off the root net
(specification, section 10.1). The first choice of chains (t1 to t7) set
every chain to the same length and cell and kept, for each SRAM, the
setting nearest to the lead. Mixed, the chains came out up to 17 ps short
of the 50 ps lead at the same tree stage, and the SRAM inputs took 394 to
829 hold cells, against 112 in t0. The cause was not found. The same chain
rebuilt by hand in the finished tree gave the same arrival as in the
tree, so the evaluation with every chain alike is what differed. Since
t11 each chain is chosen with all the others in place, in two passes. The
next table gives the lead on late arrivals at the slow corner on extracted
wires, which the specification sets at 50 ps.

========================================  ===========  ===========
SRAM clock pin                            Release 1.0  Release 1.2
========================================  ===========  ===========
Candidate bank, side 0, lanes 0 and 1     51.6, 51.9   52.4, 50.5
Candidate bank, side 1, lanes 0 and 1     26.1, 52.2   53.0, 52.1
Histogram 0, write and read               48.9, 49.4   46.3, 46.8
Histogram 1, write and read               51.2, 51.3   49.6, 48.0
NMS area                                  56.2         49.1
NMS box 0 and 1                           51.4, 49.9   53.6, 53.9
Proposal bank 0 and 1                     48.8, 46.4   51.5, 52.0
========================================  ===========  ===========

On its own branch an SRAM shares only the root with the registers that
drive its inputs, so a hold check there gets less credit for the common
clock path than on the register tree. t8 put the SRAMs back on the
register tree with the gates copied. Its SRAM inputs took 189 cells, but a
root branch then lay at -5.3 ps, over the limit, so the SRAMs keep their
branch. The spacing rule of the tree's top nets on the SRAM chains (t9)
made the SRAM inputs worse, 561 cells, and was taken out again.

4. Hold cells
=============

The next table gives the hold classes of ``make hold-report`` for the
release 1.0 database and for run r16.

=======================================  ==========  ======  ==========  ======
Class                                    1.0         1.0     1.2         1.2
                                         endpoints   cells   endpoints   cells
=======================================  ==========  ======  ==========  ======
Scan hop, same leaf                      220         220     299         299
Scan hop, across leaf buffers            65          65      26          27
Scan hop, across clock gates             78          88      171         172
Scan input port                          4           5       2           2
Functional, one clock                    580         684     235         239
Functional, clk and pclk (shift only)    48          131     0           0
SRAM input                               257         270     248         248
Port input                               186         196     198         206
Total                                    1,438       1,659   1,179       1,193
=======================================  ==========  ======  ==========  ======

Functional, one clock. Of release 1.0's 684 cells, 461 lay on paths
between root branches and 223 within one. In release 1.2, 123 lie between
branches and 116 within one. The skid to head pair of ``u_anchor_slice``
holds 34 cells, against 64 in release 1.0. Its registers sit behind two
different gates, and the head's clock arrives a median 20.1 ps after the
skid's at the fast corner with derates (19.1 ps in release 1.0), so most of
its short paths stay under the 20 ps placement margin.

Shift only. All 131 cells of release 1.0 lay on paths from pclk registers
to D pins of clk scan flops, which scan shift timed because the library's
hold arc at D has no condition on the scan enable. The shift constraints
now take hold off the D pins across the two clocks (specification,
section 7), and the class is empty. No cell was kept for capture, since
capture pulses the two clocks in separate cycles.

Scan hops across clock gates rose from 88 to 172, because 704 gates cut
the chains into more groups. Stitching the gates fed by one clock net next
to each other took this class from 251 to 172 cells (t9 to t10).

The repair margins of specification section 10.1 were not changed.

5. The block in its parent
==========================

``make release-compare`` found the abstract equal to release 1.1's in
pins, pin order, outline and obstructions. The timing models differ, as a
new layout's do. Read at the first point of each table, 278 of the 290
ports move by more than 5 ps at the slow corner. The causes are these.

- The clock tree is shorter. The largest clk insertion delay at the slow
  corner fell from 239.3 to 215.7 ps and pclk's from 116.1 to 80.6 ps. Every
  input's setup and hold and every output's clock to output move by about
  that much, in opposite directions.
- Every port path is placed, buffered and repaired anew, which moves the
  inputs' setup by up to 87 ps (``anc_tdata[26]``) and the outputs by up to
  55 ps (``prop_tdata[7]``).
- ``presetn`` to clk moves by 291 ps, because its path into the clk
  domain's synchronizer lost the 4 hold cells that scan shift had asked for.
- ``scan_out[3]``, ``[6]`` and ``[7]`` move by 159 to 194 ps, because the
  chains were stitched again and end on other flip-flops.

The full list, by port and table, is written by the comparison beside the
hand-off. The next table gives the other figures of the block, from the
sign-off of run r16 and of run r14.

===============================  ===============  ===============
Figure                           Release 1.1      Release 1.2
===============================  ===============  ===============
Setup at SS                      +48.4 ps         +49.8 ps
Hold at FF                       +16.3 ps         +16.1 ps
Cell area without macros         6,552 um2        6,652 um2
Placed instances                 49,533           49,603
Clock gates                      212              704
Clock buffers                    642              267
Hold cells                       1,659            1,193
Power at the workload            79.1 mW          79.9 mW
Clock network power              not recorded     2.6 mW
Static drop, VDD and VSS         0.87%, 0.82%     0.88%, 0.92%
===============================  ===============  ===============

Release 1.1's figures are those of its ECO sign-off in run r14, whose
clock network is release 1.0's. Its clock power was not in the record. The
sign-off's power check, run alone on release 1.0's layout, failed to run,
because the present workload test reads the release 1.1 ``ID``, so no
figure stands in for it.

6. Release run
==============

Run r17 was ``make signoff`` in a fresh clone of commit 8bf318c (tag
``v1.2``), beside the folder that holds the locked limits. It derived the
approved library, synthesized, laid the block out to GDS and the hand-off,
signed it off and ran the own checks, in 28 minutes on 8 threads. Its DEF
and netlist were byte for byte those of r16.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        36 of 36 items passed
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS zouk_rpn: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The own checks passed on its final netlist and database: the cell audit,
the scan shift through all eight chains, the four-state simulation from
five starts, ``make clock-balance`` (worst branch +1.1 ps at the fast
corner) and ``make release-compare`` (abstract equal to release 1.1's,
``r17_release_compare.rst``). ``make hold-report`` gave the table of
section 4 again.

The view check compared 1,140 figures of the timing models with flat
timing of the netlist and SPEF, and two differ by more than 5 ps
(``r17_port_timing.rst``). At ``anc_tvalid`` the models ask for 23.2 ps
more hold than flat timing at SS and 12.4 ps more at FF. The models are
the pessimistic side there, so a parent pads that input more than it
needs. The cause was not traced. In release 1.0 no figure differed by more
than 5 ps.

7. Failed and not checked
=========================

- The first SRAM chain choice missed the lead once the chains were mixed,
  and the cause was not found (section 3).
- The spacing rule on the SRAM chains made their hold worse (t9), and why
  was not traced.
- The SRAM inputs would take about 60 fewer cells on the register tree
  (t8), which the branch rule does not allow.
- The rise of scan hops across gates that the gate copies cause was only
  partly won back.
- Capture mode is still not timed. The rule that capture pulses the two
  clocks apart is written in the integration notes and not checked by any
  test.
- The port timing was compared at the first point of each table and as the
  largest difference over the table. No parent was timed with the new
  models.
- The hold models at ``anc_tvalid`` lie 23.2 ps (SS) and 12.4 ps (FF) above
  flat timing, for a cause that was not traced (section 6).
