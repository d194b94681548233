==========================
zouk-rpn verification plan
==========================

zouk-rpn is verified at its ports by one self-checking testbench,
``tb/zouk_rpn_tb.sv``, written from the specification and the interface
document. A reference model in Python gives every expected proposal beat and
register value, and the testbench compares the block against them cycle by
cycle. The testbench never looks inside the design and overrides no
parameter, so the same runs serve on RTL and on netlists.

1. Reference model
==================

``model/zouk_rpn_model.py`` follows the arithmetic of the specification
(sections 2 to 4) and the stream and register rules of the interface document
(sections 2 to 4). It uses the standard library only. Its parts are listed
in the next table.

=====================  ==========================================================
Part                   Behaviour
=====================  ==========================================================
Select                 T and q from the pass-1 histogram, survivors chosen in
                       pass 2 with one counter of bin-T records in arrival order
Decode                 Anchor from the record order, E(d) from its formula,
                       arithmetic shifts, clipping and the minimum side
NMS                    Score order with ties by sequence number, the IoU rule
                       without division, caps of k, 128 per level and 512 per
                       frame
Budget                 Sum over compared candidates of ceil(kept / lanes) + 6,
                       kept taken when the candidate starts, for 6, 7 and 8 lanes
Output                 Frame order by score, then level, then NMS order, end
                       beats for empty and aborted frames
Ingress                Sequence, count and keep checks, abort, discard count,
                       search for a frame start, configuration shadow per level
Registers              Strobes, RW1C interrupt status, counters, ``RESULT``
=====================  ==========================================================

The formula of E(d) gives E(127) = 1862, and the model uses the formula.

2. Test cases
=============

``model/generate_cases.py`` writes one folder per run under ``tests/cases``
with fixed seeds. Each folder holds two ``$readmemh`` files.

================  ==========================================================
File              Contents
================  ==========================================================
``script.hex``    160-bit operations in order: anchor beats (tdata, tkeep,
                  tlast, tuser), APB writes, register checks with a mask,
                  waits for proposal beats, NMS budget checks and hooks
``expect.hex``    Expected proposal beats as {kind, tlast, tdata}
================  ==========================================================

A hook starts testbench code that the model cannot time, such as a reset in
mid-traffic. Where a hook makes a count depend on timing, the testbench
measures it itself (the discard count after ``rst_n`` is the number of beats
taken after the release).

3. Testbench
============

``clk`` runs at ``+period_ns`` and ``pclk`` at 10 ns with a random phase.
Beats and APB signals change on falling edges and are sampled on rising
ones. The checks made in every run are given in the next table.

=============================  ====================================================
Check                          Rule
=============================  ====================================================
Proposal scoreboard            Every beat equals the next expected beat, tlast
                               included, and no beat is left over or extra
Stream protocol                On both streams tvalid stays high and the payload
                               stable until tready (``tb/axis_checker.sv``)
``rst_n`` low                  From the fourth clk edge, ``anc_tready`` and
                               ``prop_tvalid`` are low
``rst_n`` release              ``anc_tready`` low for 128 cycles, ``prop_tvalid``
                               low for 2 cycles
``presetn`` low                From the fourth pclk edge, ``apb_pready`` is low
APB                            No ``apb_pslverr`` on a valid access, no transfer
                               longer than 4,000 pclk cycles
Watchdog                       No stream stalled for 300,000 cycles, no wait for
                               output longer than 600,000 cycles, 20 ms in all
=============================  ====================================================

Every run ends with ``BENCH PASS`` or with ``BENCH FAIL`` and the first
reason. Mismatches print the run time, the clk cycle and both values.

4. Runs
=======

The runs are listed in the next table. All of them use the plusarg
``+test=NAME``.

==============  ==========================================================================
Run             Stimulus and checks
==============  ==========================================================================
workload        One frame of 8,661 anchors over five levels (480 x 288 image, strides 8
                to 128), k = 512 on level 0, scores clustered around 16 objects,
                ``prop_tready`` high. Prints both figures. Serves as the power activity
                run
backtoback      Two frames with no gap, random ``anc_tvalid`` gaps (35%) and random
                ``prop_tready`` (60% high). Stale histogram counts change T and q
ties            Level 0 of 3,000 records with every fifth at one score, so the 512
                survivors reach index 2,555 and tie on both lanes. Level 1 repeats
                bins 10 and 11 at distances 1, 2 and 3 on both lanes, with T in that
                row. Level 3 uses d = 127 and -128
wide            Levels of 1,024 and 700 records with 300/212 and 232/280 lane splits at
                k = 512, twice. Stall cycles inside every pass must be 0
caps            Four levels keep 128 each, level 4 loses every candidate to the frame
                cap. ``RESULT`` drop counts, cap interrupt and ``irq``,
                ``NMS_MAX_EXCESS`` and every level's cycles within budget, and a
                write that sets ``NMS_MAX_EXCESS`` back to 0x8000
minside         Runs of boxes under ``MIN_SIDE`` at the top of two levels (budget
                checked), then a frame where every box is dropped (one empty end beat),
                then a normal frame
config          A frame start waits from reset on while the configuration is written,
                until ``CTRL.RUN`` (at most two beats taken, ``STATUS.IDLE`` read).
                Writes to ``IMAGE`` and the level registers in mid-level, ``RUN``
                cleared in mid-frame, unmapped addresses (``apb_pslverr``, read data
                0), writes to read-only registers and byte strobes
errors          Sequence, count (early last, beat past size), keep (partial and half
                beat without last) and a frame start inside a frame. End beats,
                ``DISCARD_COUNT``, ``STATUS``, interrupt bits and ``irq``
clkreset        ``rst_n`` in mid-frame with an APB read while low, the first access
                and first beat after release, then ``rst_n`` falling in each cycle of
                an APB read and write
apbreset        ``presetn`` falling in each cycle of an APB write while two frames
                stream. The first read after each release, then both frames checked
minreset        Random initial state, both resets at 80 ns from time zero, then
                ``rst_n`` alone, ``presetn`` alone and both together at 80 ns in
                mid-traffic, each followed by a full frame
==============  ==========================================================================

5. Figures
==========

The workload run prints two figures last, before ``BENCH PASS``.

===========================  ================================================================
Figure                       Meaning
===========================  ================================================================
``pass_stall_cycles``        Cycles with ``anc_tvalid`` high and ``anc_tready`` low between a
                             pass's first and last beat, over every pass
``nms_excess_cycles``        The larger of ``NMS_MAX_EXCESS`` and, for the worst level,
                             ``NMS_CYCLES`` minus the model's budget sum
===========================  ================================================================

The anchor slice closes after each pass's last beat and opens only when
the block can take the next pass at full rate (interface document, section
2.3), so stall cycles count from the first beat of each pass. The workload
reports the figures only. The wide run fails on a stall, and the runs that
check NMS cycles fail on an excess above 0.

6. Interpretations
==================

The testbench reads a few outcomes of the interface as listed in the next
table.

=====================================  ========================================================
Case                                   Taken as
=====================================  ========================================================
Frame done bit for an aborted frame    Not checked (masked after aborts)
Cap reached bit                        Set when a candidate is dropped by the 128 or 512 cap
Several errors in one beat             Not stimulated, because the interface names no
                                       priority
``presetn`` in an APB write            No effect when it falls before the access phase is
                                       sampled. Once the request has crossed, the register
                                       holds either the old or the new value
``rst_n`` in an APB access             The access ends. With ``apb_pslverr`` a read returns 0
                                       and a write leaves ``IMAGE`` at its reset value
``anc_tready`` after ``rst_n``         Low for 128 cycles after the release, as the reset
                                       table of the interface document states, with no beat
                                       taken into the input slice meanwhile
=====================================  ========================================================

7. Running
==========

The sign-off command builds the testbench with the simulator and runs every
plusargs entry of ``design.json``. The case files are rebuilt by
``python3 model/generate_cases.py``, which prints the kept counts of every
level.
