==============================================
r11: functional hold cells within one clock
==============================================

The release 1.0 layout (run r11, whose netlist and DEF run r12 repeats)
holds 684 hold cells whose worst path is functional and within one clock,
against 292 in run r09. The record "r10 and r11: hold at its cause, pins,
ECO" gives both figures but no cause. The class of a cell comes from ``make
hold-report``, which traces the worst hold path through every hold cell at
the fast corner on extracted wires and sorts its endpoint. Both runs were
traced the same way with the same constraints. The sorting has not changed
since it was written, and it gives both class tables again from the two
runs' path lists, line for line.

.. code-block:: text

   r09  functional, one clock                           289         292
   r11  functional, one clock                           580         684

1. What the cells are
=====================

Every one of these cells in r09 and in r11 lies on a path from a flip-flop
output to the D pin of a flip-flop of the same clock. None starts at an
SRAM, so the SRAM read data leaving 50 ps earlier adds nothing to this
class. None ends at a scan input, and the restitch rewires only scan inputs,
so it adds nothing either. 680 of the r11 cells and 290 of the r09 cells
cross clock gates, the same share in both runs. In r11, 466 cells came from
the repair on placement estimates (7_repair), 215 from global routes and 3
from the functional ECO stage. In r09, 190 came from the tree stage and 102
from global routes. The routed ECO therefore adds almost nothing. The
margins do not explain the rise either, because r11 repairs against 20, 15
and 5 ps where r09 used 20 ps at every stage (zouk-rpn specification,
section 10.1).

The capture clock of these paths arrives a median of 30.6 ps after launch in
r11, against 24.0 ps in r09, counting clock reconvergence pessimism. With
the delay of its own hold cells taken off, the median r11 path would keep
14.1 ps of hold slack at FF on extracted wires, and 9 paths would fall below
zero. In r09 the median was 18.0 ps and no path fell below zero. Most of the
cells therefore buy the repair margin and few of them mend a real violation.

2. Cause
========

The 50 ps SRAM lead loads the top of the register tree. For each SRAM clock
buffer, the tree stage picks the tree level and cell whose clock arrival
comes nearest 50 ps ahead of the register mean. In r11 that put all 13 SRAM
clock buffers on the six nets just below the root buffer. Nine of them hang
on the output net of ``clkbuf_1_0__f_clk``, with 22 to 116 um of wire each
and 511 um in all. The tree had been balanced before they were added, and
nothing balances it again. That net's slew at FF is 36.6 ps, against 16.3 ps
on its sibling. In r09 each SRAM buffer hung on the parent net of its
nearest register's leaf. Four of these happened to be top nets, two on each
branch with 19 to 39 um of wire.

The next table gives the mean clock arrival of each root branch at FF on
extracted wires, against the mean of all 8,872 clk registers.

=====================  ==========  =============  ==========  =============
Root branch            r09 regs    r09 vs mean    r11 regs    r11 vs mean
=====================  ==========  =============  ==========  =============
``clkbuf_1_0__f_clk``  1,824       +0.1 ps        1,517       +9.8 ps
``clkbuf_1_1__f_clk``  2,452       -0.2 ps        1,606       -1.0 ps
``clkbuf_leaf_0_clk``  2,632       +1.9 ps        2,163       -1.3 ps
``clkbuf_leaf_1_clk``  1,964       -2.3 ps        1,887       +2.0 ps
``clkbuf_leaf_2_clk``  \-          \-             1,184       -8.7 ps
``clkbuf_leaf_3_clk``  \-          \-             515         -7.4 ps
=====================  ==========  =============  ==========  =============

In r11, ``clkbuf_leaf_1_clk`` carries one SRAM buffer with 108 um of wire.
The two branches without any, ``clkbuf_leaf_2_clk`` and
``clkbuf_leaf_3_clk``, are the earliest. Paths from the other branches into
``clkbuf_1_0__f_clk`` take 299 cells on 226 endpoints in r11 (r09: 21), with
the capture clock a median 37.5 ps after launch, and they hold all 9 paths
that would fail without their cells. 160 of the 299 came from the repair on
placement estimates, 136 from global routes and 3 from the ECO stage.

The load was tested on the r11 database of the tree stage, before any hold
cell, with placement estimates as 7_repair sees them. With the 13 SRAM
buffers detached, ``clkbuf_1_0__f_clk`` falls from 140.4 to 126.0 ps of mean
clock arrival, and the six root branches lie within 7.5 ps instead of 21.3
ps. The functional endpoints within one clock under the 20 ps placement
margin fall from 413 to 293, and those across into ``clkbuf_1_0__f_clk``
from 168 to 42.

The rest of the rise is smaller and was not traced to one cause. Of the 162
r11 cells on other paths between root branches, 145 are launched from
``clkbuf_leaf_2_clk`` or ``clkbuf_leaf_3_clk``. The tree builder left these
two branches 5 to 7 ps early even with the SRAM buffers detached, while the
four root branches of r09 lay within 4.2 ps. Within one branch the count
rose by 43 net, and the skid to head gate pair of ``u_anchor_slice`` alone
went from 2 cells in r09 to 64 in r11.

3. Before and after
===================

The next table breaks the class down by the root branches that launch and
capture each cell's path.

=================================================  ==========  ======  ==========  ======
Sub-class                                          r09         r09     r11         r11
                                                   endpoints   cells   endpoints   cells
=================================================  ==========  ======  ==========  ======
Within one root branch                             180         180     223         223
Across root branches, into ``clkbuf_1_0__f_clk``   21          21      226         299
Across root branches, other                        88          91      131         162
Total                                              289         292     580         684
=================================================  ==========  ======  ==========  ======

The rise of 392 cells from r09 to r11 is therefore 278 cells into the branch
that carries nine SRAM buffers, 71 on other paths between root branches and
43 within one branch.

4. Fix for a later release
==========================

The data supports taking the SRAM clock buffers off the register branches.
They can be driven from a branch of their own off the root net
(``clknet_0_clk``), where their level and cell are chosen for the 50 ps lead
as now, so that the register branches keep the balance that the tree builder
gave them. The detach test bounds what this gains at about 120 endpoints
under the placement margin, and nearly all of it is on paths into
``clkbuf_1_0__f_clk`` (168 to 42). The lead itself should stay, since the
SRAM input class fell from 1,105 cells in r09 to 270 in r11. The clock gate
balance report of the tree stage already shows the load in r11. All 53 clock
gates under ``clkbuf_1_0__f_clk`` stand 10.5 to 31.2 ps after the register
mean, and no other gate more than 11.2 ps, so a limit on that report would
catch this at the tree stage.

5. Not checked
==============

- No layout was run with the fix. Detached SRAM buffers leave the SRAMs
  unclocked, so the test gives an upper bound, and a real branch adds a
  little load back at the root.
- The slack without a path's hold cells is its slack less their delay, with
  the change of load and wire left out.
- r09 kept no database between the tree and its hold repair, which ran in
  the same stage, so the detach test was made on r11 only. The r09 and r11
  comparison is on the final databases of both.
- Why the tree builder made six root branches in r11 and four in r09, and
  why two of them are early, was not traced.
- The rise within one branch (43 cells net), with the ``u_anchor_slice``
  skid to head gate pair, was not traced.
- Like the report, each cell is counted by its worst path alone. The shift
  mode classes were not examined.
- The trace read the path lists that ``make hold-report`` wrote for r11.
  The report was run again on the release 1.0 database of run r14, which
  equals r11's byte for byte, and gave the same class table (580 endpoints
  and 684 cells in this class, 1,659 hold cells in all).
