==========================================================
r40 to r43: a pass's end marker counts as decoder work
==========================================================

Runs r40 to r43 made release 1.8: the decoders report a pass's end marker
as work in flight, and both floorplans are laid out again. Run r40 is the
testbench before and after the change, r41 the first layouts of both
floorplans, r42 two trials of the derivative's SRAM clock chains and r43
the release run.

1. Fault and testbench (r40)
============================

In ``box_decoder`` a pass's last record sets ``stage1_last`` whether or
not it survives, while ``stage1_valid`` is set only for a survivor. When
the last records of a level's pass 2 are not survivors, the end marker
moves down the four stages with no valid record, and ``busy`` was low for
those four cycles. The ingress reads the decoders' ``busy`` in its
``pipeline_empty``, so an abort in those cycles queued the aborted frame's
descriptor ahead of the complete level's, and ``front_idle`` read 1. The
decoder's ``busy`` now also ORs ``stage1_last`` to ``stage4_last``
(commit 890909e).

The other units that the ingress reads for work in flight were read for
the same fault. The histograms report ``access_valid`` and ``row_valid``,
which a decoder's ``update_valid`` feeds, and carry no marker of their
own. The select reports its end by ``select_done``, which the ingress
waits for. ``front_idle`` and the NMS engine's ``back_idle`` are
registered from the same cycle, so the descriptor's hand-over leaves no
cycle in which both read idle.

Three sequences were added to the testbench from the interface document
(commit ed7e3ed) as runs of their own, and were then moved behind the
existing stimulus of three runs (commit 8572ca6), because the sign-off
takes at most twelve runs and its design check failed on fifteen:

.. code-block:: text

   FAIL  design       13 of 14 items passed, 19 s
           fail bench/runs: 15 runs (at most 12)

Each was run with the decoder as before the change and as after it, in the
simulator and in Verilator. The next table gives the runs as committed.

==========  ======================================  =============================================================
Run         Sequence                                Before the change (first error)
==========  ======================================  =============================================================
errors      Sequence error 3, 4 or 6 cycles after   ``proposal beat 699``: the clean frame's own level 1 box is
            the last beat of a level, which holds   missing, and a level 1 box that it does not hold (score 126)
            no survivor                             follows at beat 700
multierror  Frame start with a broken keep three    ``proposal beat 280``: the aborted end beat where the complete
            cycles after a complete frame           frame's first proposal was due
backtoback  ``STATUS`` read back to back around     ``STATUS 00000005 read from cycle 72430, frame 43 still to
            the last beat of 76 short frames        leave``
==========  ======================================  =============================================================

After the change all twelve runs pass in both simulators, in 13 s
together in Verilator. Before it, multierror took 11.0 s in Verilator,
because the testbench waits out its output limit once the stream stops
short. The STATUS sequence needs ``TOPK`` 0 on level 4: with ``TOPK`` 1
one of the two records of the level's only beat survives and the decoder
stays busy. It holds ``prop_tready`` low for 160 cycles after each last
beat, because a short frame's proposals otherwise leave before a read
that sampled in the four faulty cycles has completed. The STATUS check's
own faults were planted on scratch copies: ``IDLE`` tied to 0, a case
with 30 frames and a wrong frame count each made it fail.

A probe of the design's internal signals found that ``IDLE`` stays 1 for
three cycles after a frame start is taken on the anchor port, before and
after the change, while the beat passes the input slice. No APB read can
see it, since a read samples about 25 cycles after its setup. The
interface document now states it (section 4.2).

2. First layouts (r41)
======================

A working tree with the change and the corrected constraint texts, whose
layout inputs equal commit 890909e's, laid out both floorplans with 8
threads (block in about 4 minutes, derivative in 1).

=================================  ===================  ===================
Figure                             Block                Derivative
=================================  ===================  ===================
Synthesized cells                  44,745               same netlist
Utilization over the L, placed     54.7%                62.7%
Spare cells                        1,522 in 87          1,524 in 87
First global route                 4 tracks over on 4   0
                                   M6 edges with free
                                   tracks, 0 after
                                   repair
Setup, hold at the final stage     +32.3 ps, +13.0 ps   +42.1 ps, +12.9 ps
=================================  ===================  ===================

A sign-off of the block at 950 MHz without the testbench checks passed
every check that it ran, with setup +44.5 ps, hold +9.4 ps and
``power_mw`` 54.2 mW, and failed only ``goals``, whose bench figures no
check had measured. ``make clock-balance`` failed on the derivative:

.. code-block:: text

   root branches of clk at slow: worst -2.9 ps from the mean
   Error: clock_branches.tcl, 63 2 SRAM clock pins lie over 10.0 ps from the 50.0 ps lead at slow

Candidate side 1, lanes 0 and 1, were clocked 61.1 and 60.5 ps ahead of
the registers' mean at SS on extracted wires. The tree stage had chosen
both chains (one BUFx4 and an ICGx5) 3.4 and 3.2 ps from the lead on
placement estimates, and of the chains within its tolerance of 5 ps it
takes the one with the largest lead at FF, which leans to the high side.
The derivative's chains moved by up to 8 ps between the estimate and the
routed layout. Release runs of commits 890909e and 8572ca6 were stopped
in their first minutes, on the design check and on this failure.

3. SRAM chain trials (r42)
==========================

Two layouts of the derivative from the tree stage on, with 8 threads,
changed only the tree stage's tolerance for the derivative:

=========  ======================  ================  ===========  ============
Tolerance  SRAM leads, SS (ps)     Root branches FF  Hold cells   Setup (flow)
=========  ======================  ================  ===========  ============
5.0 (r41)  46.4 to 61.1            \-                \-           +42.1 ps
2.5        47.2 to 58.7            -2.7 to +2.4      \-           \-
1.5        44.7 to 53.9            -2.4 to +2.4      1,047 (229)  +43.6 ps
=========  ======================  ================  ===========  ============

A tolerance of 1.5 ps was taken for the derivative (commit 9e47b9d). The
block keeps 5 ps and its layout. Its hold cells are within the bounds of
400 functional and 1,350 in all.

4. Release run (r43)
====================

``make signoff RECORD=--record`` ran from a clean checkout of commit
9e47b9d beside the locked limits, from 13:25 to 14:41 (76 minutes), and
ended with rc 0. It built both layouts, signed off each at both grades and
ran the own checks of each (``r43_signoff_summary.txt`` holds every check
line):

.. code-block:: text

   SIGNOFF PASS zouk_rpn_950: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS zouk_rpn: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS zouk_rpn_compact_950: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS zouk_rpn_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The block's DEF equalled r41's (md5 3d2a7584) and the derivative's that of
the 1.5 ps trial (md5 117ec86f). The next table sets the release's figures
beside release 1.6's block (r32) and release 1.7's derivative (r37).

=====================================  ===============  ===============  ===============  ===============
Figure                                 Block, r32       Block, r43       Derivative, r37  Derivative, r43
=====================================  ===============  ===============  ===============  ===============
Setup at SS, 950 and 850 MHz (ps)      +43.6, +167.6    +44.5, +168.5    +43.1, +167.1    +53.4, +177.4
Hold at FF (ps)                        +12.5            +9.4             +11.6            +13.0
``power_mw``, 950 and 850 MHz          54.20, 53.37     54.20, 53.36     54.35, 53.49     54.16, 53.32
Static drop at 950 MHz, VDD and VSS    0.88%, 1.16%     0.92%, 0.96%     0.68%, 0.63%     0.76%, 0.74%
SRAM clock lead, SS (ps)               45.2 to 55.9     47.6 to 53.2     42.8 to 54.5     44.7 to 53.9
Root branches, FF (ps)                 -1.3 to +1.2     -1.3 to +1.2     -2.4 to +0.8     -2.4 to +2.4
Worst gate enable, 950 MHz (ps)        +481.2           +505.1           +523.5           +497.6
Hold cells: functional, SRAM, port     143, 353, 415    207, 277, 232    216, 246, 503    229, 475, 272
Hold cells in all                      950              775              1,025            1,047
Placed instances                       50,606           50,554           50,968           50,964
Cell area (um2)                        6,798            6,793            6,841            6,820
Spare cells                            1,470 in 84      1,522 in 87      1,559 in 89      1,524 in 87
View check, figures over 5 ps          0                0                3                0
=====================================  ===============  ===============  ===============  ===============

``make release-compare`` found the block's abstract equal to release 1.6's
in pins, pin order, outline and obstructions, and listed 1,699 differences
in each model (the integration notes' section 9). The derivative's abstract
is release 1.7's byte for byte, compared by ``diff`` of the kept views
without their version line. ``make
derivative-compare`` found the same pins, edges and pin order as the
block's abstract, with 338 items moved, and 1,727 and 1,730 differences in
the slow and fast models. The scan shift passed through all eight chains
on both layouts, and the four-state simulation from five starts.

5. Not run or left open
=======================

The metal-only trial was not run on either new layout. On the block the
NMS keep test's areas now leave 37.6 to 56.6 ps at 950 MHz, so three of
their endpoints take no spare cell (``make control-slack``, specification,
section 13.5). The derivative's SRAM input hold cells rose from 246 (r37)
to 475, within the bound of 1,350 in all, and were not traced to their
cause. The tolerance of 1.5 ps rests on the
estimate-to-route spread of two layouts.
