==================================================
r21 to r26: spare cells for metal-only changes
==================================================

Release 1.4 lays the release 1.3 function out again with 87 clusters of
spare cells, so that a later change of the control logic can be made in
metal alone (specification, sections 12.5 and 13). It also hangs the anchor
slice's clock gates one level up the tree, splits the SRAM clock branch and
keeps the clock buffers off the macros' sides. The RTL, the bench and the
constraints are those of release 1.3. The runs are listed in the next
table.

=====  ========  ==============================================================
Run    Commit    What it decided
=====  ========  ==============================================================
r21    2879af4   Full sign-off of the spare layout passed at both grades, and
                 ``make clock-balance`` failed on the kept area macro's lead
r22    66e3482   Every SRAM chain on the clock pin's net: 950 MHz sign-off
                 passed with a static drop of 1.99%, 850 MHz stopped
r23    640d978   Second SRAM branch only where needed: full sign-off and own
                 checks passed at both grades, with a drop of 1.97%
r24    0b9c32b   Clock buffers off the macros' sides: timing, power, drop,
                 routing and placement of the release layout, recorded
r25    \-        Metal-only ECO trial on the release layout (section 6)
r26    v1.4      ``make signoff`` from a clean checkout of the release
=====  ========  ==============================================================

1. Spares
=========

The spare stage (``6_spares``) runs after detailed placement. On the
layout of runs r21 to r24 it reported the same clusters:

.. code-block:: text

   spares: pass 0 added 87 clusters
   spares: pass 1 added 0 clusters
   spares: 87 clusters (36 fine, 51 coarse), 1523 cells, 172.6 um2
   check_spares: 1523 spares in place and unused

The floorplan check on the placed DEF reported:

.. code-block:: text

   check_floorplan: spares: 87 clusters for 87 squares, 44 clock gates
   check_floorplan: spares: legs to the nearest cluster in squares of 9 um: median 4.6 um, 99th percentile 8.6 um, longest 9.4 um, 0.3% over 9 um
   check_floorplan: spares: legs to the nearest cluster in squares of 18 um: median 8.4 um, 99th percentile 16.7 um, longest 19.9 um, 0.1% over 18 um
   check_floorplan: chains [1121, 1121, 1121, 1121, 1121, 1120, 1120, 1120], spread 0.1%

The first stage put each cluster 1.5 um inside its square and every
keep-out. One fine square at (189, 18) holds free rows only in a strip of
1.4 um below the halo of a proposal bank, so it got no cluster and the
floorplan check failed on it. The stage now tries the margins 1.5, 0.75
and 0 um in turn, and that square holds a cluster. The checks were seen to
fail on bad inputs. ``make check-spares-bad`` removes cluster ``g00_05``
from the placed DEF, and the floorplan check fails with ``1 squares of the
spare grid have no complete cluster, first at 0,90 (18 um)``. The finish
stage's spare check was run once on the routed database with one spare
moved by a site and one input taken off its tie, and it failed with
``spares changed: 2``. The database itself refuses such edits while the
spares are fixed and dont_touch (ODB-0359, ODB-0370, ODB-0372).

2. Anchor slice gates
=====================

The anchor slice's registers take ``anc_tdata`` from the pins, and their
minimum input delay counts from the registers' mean clock arrival. The
worst hold path of ``anc_tdata[10]`` on the spares-only layout shows the
cause. The reference register is clocked at 115.4 ps early, the skid
register at 131.7 ps late, and no common path is credited.

.. code-block:: text

   115.4 ^ u_registers.g_level[2].nms_cycles_q[7]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_R)
     0.0 v input external delay
   172.8 v u_anchor_slice.skid_data_q[10]$_DFF_P_/D
   131.7 ^ u_anchor_slice.skid_data_q[10]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     0.0   clock reconvergence pessimism
   145.9   data required time

The slice's 15 clock gates, copies included, were moved from their leaf
nets to the net that drives their leaf buffers. At the tree stage that took
the slice's registers 6.4 ps earlier than the clock's mean at FF and 14.1
ps at SS, and halved the hold that the slice's data pins lacked before
repair (228 pins and 3.98 ns below zero, against 191 and 2.01 ns). A second
trial also moved the slice's five registers on leaf nets and gave no gain
(233 port input hold cells, 1,125 in all), so it was not taken. The hold
cells of the final layouts by class are given in the next table.

=================================  ===========  ============  ==========  ============
Class                              Release 1.3  Spares only   r21         Release 1.4
=================================  ===========  ============  ==========  ============
Scan hops and scan input port      59           56            67          65
Functional, one clock              133          142           371         387
SRAM input                         279          454           466         438
Port input                         507          412           198         221
Total                              978          1,064         1,102       1,111
=================================  ===========  ============  ==========  ============

The port input cells fell from 412 to about 200 and meet the aim of 300.
The cells did not go away. In r21, 134 more stood on the paths from the
slice to the ingress and 71 more inside the slice, whose registers now
launch early, and 49 more inside ``u_histogram0``, whose leaf nets share
the driver that the gates moved to. Every class stays within its target
(400 functional within one clock, 1,350 in all), the functional class with
13 cells to spare. The SRAM input class grew with the spares alone, from
279 to 454, partly because the kept area macro's lead fell short
(section 3).

3. SRAM clock branch and drop
=============================

With the spares the tree builder placed the clock root at (92.4, 31.9) um,
in the channel between the two histogram register files, and the register
tree came out about 19 ps shorter (mean late arrival 248 ps at the tree
stage against 267 ps). Behind the root buffer the chains to the kept area
macro and the far proposal bank stayed 13 to 17 ps late, and in r21 the
routed lead of the area macro was 39.9 ps:

.. code-block:: text

   u_nms.u_area_memory.u_macro/clk      197.6       39.9
   Error: clock_branches.tcl, 63 1 SRAM clock pins lie over 10.0 ps from the 50.0 ps lead at slow

A first chain buffer of the chain's own cell, and BUFx24 cells, gained
about 2 ps (trials C and D). With the branch buffer on the clock pin's net
every chain fitted, but the near chains grew to five BUFx12 (r22), and the
static drop at 950 MHz reached 1.99% on VDD at ``clkbuf_leaf_44_clk``.
With a second branch on the clock pin's net, taken only by chains that
cannot fit behind the root buffer (r23), the drop stayed at 1.97% at the
same buffer. That buffer stood at the first site beside the halo of
histogram 0, at the end of a row fed from one side, the case that had put
the SRAM clock buffers 6 um off the macros in release 1.0. Every clock
tree buffer now keeps that distance (59 moved), and the clock pin's branch
starts 6 um inside the pin (r24):

.. code-block:: text

   r23  drop/VDD  1.9704 % (at most 2), 13.8 mV at clkbuf_leaf_44_clk (88.398, 42.39)
   r24  drop/VDD  1.0154 % (at most 2), 7.11 mV at u_histogram0.read_row[52]$_DFF_P_ (88.641, 32.13)
   r24  drop/VSS  1.0616 % (at most 2), 7.43 mV at u_histogram0.read_row[55]$_DFF_P_ (88.641, 32.4)

In release 1.4 four chains take the clock pin's branch, the routed leads
lie within 42.2 and 56.6 ps, and the root branches within -2.3 and +1.3 ps
at FF.

4. Sign-off
===========

The next table compares release 1.3 (run r19) with the release 1.4 layout
(run r24) and with run r23, the last full sign-off before the clock
buffers moved.

==================================  ================  ================  ==================
Figure                              1.3 (r19)         r23               1.4 (r24)
==================================  ================  ================  ==================
Placed instances                    49,207            \-                50,732, 1,523 spares
Cell area                           6,636 um2         6,804 um2         6,782 um2
Utilization over the L              55.35%            \-                55.85%
SLVT share                          3.58%             \-                3.98%
Setup at SS, 950 MHz                +26.9 ps          +37.0 ps          +52.5 ps
Setup at SS, 850 MHz                +150.9 ps         +161.0 ps         +176.5 ps
Hold at FF                          +11.4 ps          +11.0 ps          +11.1 ps
Power at 950 MHz                    83.8 mW           83.9 mW           83.9 mW
Clock power at 950 MHz              2.81 mW           \-                2.91 mW
Leakage                             1.44 mW           \-                1.44 mW
Power at 850 MHz                    79.8 mW           79.9 mW           79.9 mW
Static drop at 950 MHz, VDD, VSS    0.94%, 0.90%      1.97%, \-         1.02%, 1.06%
Wire length                         288,466 um        289,536 um        289,716 um
==================================  ================  ================  ==================

Run r23 passed every check of both configurations and the own checks. Run
r24 ran the placement, size, slack, clocks, constrained, exceptions,
routing, power and drop checks of both configurations on the release
layout and recorded their figures in ``runs/signoff.csv``. The other checks
are those of run r26.

5. Control unit slack
=====================

``make control-slack`` on the release layout gives the table of the
specification's section 13.5. The registers, interrupt and APB bridge have
at least 152.4 ps at every endpoint. The NMS control's worst endpoints are
the scaled areas of the keep test, at 54.2 ps, and the merge control's are
its pointers, remaining counts and in-flight flags, at 62.0 to 65.3 ps. No
repair setting was changed for them, for lack of time.

6. Metal-only trial
===================

Run r25, the metal-only trial on the release layout, signed off at both
grades and is recorded in ``r25_metal_trial.rst``.

7. Release run
==============

Run r26 ran ``make signoff`` in a clean clone of commit ebab2e7 (tag
``v1.4``) beside the lock, in 62 minutes. The layout's DEF was that of run
r24 byte for byte (md5 c3819f06), and both configurations passed, the
record check included.

.. code-block:: text

   SIGNOFF PASS zouk_rpn_950: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS zouk_rpn: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The own checks passed: the cell audit, the scan shift through all eight
chains, the four-state simulation from five starts, the root branches
(-2.3 ps worst at FF), the hold classes (1,111 cells, 387 functional
within one clock, 221 at port inputs), the view check at both grades (none
of 1,140 figures over 5 ps, ``r26_port_timing.rst``) and the comparison
with release 1.3 (abstract equal, ``r26_release_compare.rst``). The
summary is ``r26_signoff_summary.txt``.

8. Not checked
==============

- The SRAM input hold class grew with the spares by 159 cells, and the
  cause was traced only as far as the kept area macro's lead.
- The rise of the SLVT share from 3.58% in release 1.3 to 3.98% was not
  traced by stage.
- The legs are sampled distances to a cluster's middle, not routed lengths.
