==========================
zouk-rpn verification plan
==========================

zouk-rpn is verified at its ports by one self-checking testbench,
``tb/zouk_rpn_tb.sv``, written from the specification and the interface
document, and three of its units by testbenches of their own (section 8). A reference model in Python gives every expected proposal beat and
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
mid-traffic or ``STATUS`` reads aimed at the cycles around a frame's last
beat. Where a hook makes a count depend on timing, the testbench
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
                ``prop_tready`` (60% high). Stale histogram counts change T and q.
                Then 76 frames of one beat per pass, ``TOPK`` 1, 0 on level 4, with
                ``prop_tready`` low for 160 cycles after each last beat. ``STATUS``
                is read back to back, aimed so that a read sets up in every cycle from
                64 before to 63 after a last beat. ``IDLE`` is 0 in every read while a
                frame is still to leave and 1 in the first read after it has left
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
                ``DISCARD_COUNT``, ``STATUS``, interrupt bits and ``irq``. Then levels
                of 30 records, level 1 with ``TOPK`` 1 to 4 and no survivor in its last
                beat, and the first beat of level 2 with ``anc_tuser`` 7 in the first
                cycle that ``anc_tready`` allows, or 3 or 5 idle cycles later. The
                aborted frame sends its end beat alone, levels 0 and 1 write
                ``RESULT`` and ``NMS_CYCLES`` and set their done bits, and the clean
                frame after each abort is compared beat by beat
clkreset        ``rst_n`` in mid-frame with an APB read while low, the first access
                and first beat after release, then ``rst_n`` falling in each cycle of
                an APB read and write
apbreset        ``presetn`` falling in each cycle of an APB write while two frames
                stream. The first read after each release, then both frames checked
minreset        Random initial state, both resets at 80 ns from time zero, then
                ``rst_n`` alone, ``presetn`` alone and both together at 80 ns in
                mid-traffic, each followed by a full frame
multierror      Sequence and keep, sequence and count, keep and count and all three in
                one beat, keep alone on a half beat (bit 8 of ``anc_tkeep`` sets the
                record count), errors on the frame's last beat, frame starts that break
                a check inside a frame and while seeking, and a frame start inside
                level 0 pass 1. End beats, ``IRQ_STATUS`` unmasked, ``irq`` from the
                frame done bit alone, ``STATUS``, ``DISCARD_COUNT``, ``RESULT`` and
                ``FRAME_COUNT``. Then levels of 156, 129, 23, 193 and 151 records with
                no survivor in level 4's last beat, and three cycles after the frame's
                last beat a frame start with ``anc_tkeep`` 16'h0000 or 16'hf0ff,
                aborted at once. The frame's proposals in full, then one aborted end
                beat, ``DISCARD_COUNT``, ``RESULT`` and a clean frame, with and without
                a pause before it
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
Frame done bit for an aborted frame    Set by the end beat and checked after every abort,
                                       with ``irq`` when only that bit is enabled (errors,
                                       multierror)
Cap reached bit                        Set when a candidate is dropped by the 128 or 512 cap
Several errors in one beat             Every broken check sets its bit, as the interface
                                       document states. Stimulated in multierror
Frame start that breaks a check        Checked again as the next frame's first beat. It
inside a frame                         begins that frame, or that frame ends aborted too
``presetn`` in an APB write            No effect when it falls before the access phase is
                                       sampled. Once the request has crossed, the register
                                       holds either the old or the new value
``rst_n`` in an APB access             The access ends. With ``apb_pslverr`` a read returns 0
                                       and a write leaves ``IMAGE`` at its reset value
``anc_tready`` after ``rst_n``         Low for 128 cycles after the release, as the reset
                                       table of the interface document states, with no beat
                                       taken into the input slice meanwhile
``STATUS.IDLE`` around a frame         The testbench cannot see the cycle in which a read
                                       samples ``STATUS``. A read that sets up after the
                                       frame's first beat is taken and completes before its
                                       last proposal beat must read ``IDLE`` 0, and one that
                                       sets up after that beat and completes before the next
                                       frame start must read 1 (backtoback)
=====================================  ========================================================

7. Running
==========

The sign-off command builds the testbench with the simulator and runs every
plusargs entry of ``design.json``. The case files are rebuilt by
``python3 model/generate_cases.py``, which prints the kept counts of every
level.

8. Unit testbenches
===================

Three units are also verified alone, for cases whose timing the port-level
testbench cannot set to the cycle: the same-cycle races of the register
file, histogram forwarding at each distance, and the NMS cycle budget at
every accepted lane count. Each testbench in ``tb/unit`` drives its unit
from a table of cycles that ``model/generate_unit_cases.py`` writes from the
reference model, and compares every output that the table marks. The tables
are in ``tests/unit``, one folder per unit, and their first line states that
they are generated.

8.1 Testbenches
---------------

The testbenches and what each one checks are given in the next table. The
units run with the memory and clock gate models of ``sim/models``, so a read
of unknown data reaches the compared outputs.

=========================  ===========================  ===============================================
Testbench                  Unit                         Checks
=========================  ===========================  ===============================================
``config_registers_tb``    ``config_registers``         ``irq`` in every cycle, read data and
                                                        error of ``ID``, ``IRQ_STATUS``,
                                                        ``IRQ_ENABLE`` and ``NMS_MAX_EXCESS``
``score_histogram_tb``     ``score_histogram``, one     Position of every update, every row read by
                           lane                         the select sweep, ``zeroing`` and ``busy``
``nms_engine_tb``          ``nms_engine`` with its      Kept boxes in order, kept and capped counts
                           ``iou_lane`` instances       and ``NMS_CYCLES`` of each level, the
                                                        excess of each candidate, cycles of each
                                                        candidate against its budget
=========================  ===========================  ===============================================

The register and histogram testbenches compare the outputs at each falling
edge and then change the inputs. Their tables rely on the latencies in the
next table, given in clk cycles from the request.

=============================  =======
Output                         Cycles
=============================  =======
Register read data             1
Histogram select row           2
Histogram update position      3
=============================  =======

8.2 Expected results
--------------------

The expected result of each case comes from the reference model, with the
same-cycle outcomes of the interface document (section 6) and the
per-candidate budget of its section 4.4 added in the generator. The cases are
listed in the next table.

=====================================  ===================================================================
Case                                   Expected result
=====================================  ===================================================================
``IRQ_STATUS`` clear and a new event   The bit stays set and ``irq`` stays high. The clear is also applied
in the same cycle                      two and one cycles before and after the event, for every bit, with
                                       the bit set and clear beforehand. A clear without strobe 0 has no
                                       effect
``NMS_MAX_EXCESS`` write and an        The register reads 0x8000, and the update of that cycle is lost.
update in the same cycle               An update one cycle later is taken. Every write sets 0x8000,
                                       including one without strobes
``NMS_MAX_EXCESS`` updates             The largest signed value since the last write
Random traffic                         Register values and ``irq`` as the model gives them, over 3,000
                                       cycles of random events, updates, clears, enables and reads
Same-row updates                       Bins 10 and 11, 0 and 1, 254 and 255 in pairs at distances 1, 2
                                       and 3, with idle cycles or other rows between, in runs and
                                       alternately, at both tags. Every position is the count of the
                                       earlier updates of its bin in the level
Select sweep and pass 2                Rows 127 down to 0 read as written, base pointers written back two
                                       cycles after each read, then pass 2 positions are base plus rank.
                                       Updates of rows 0 and 1 follow the last base pointer write at
                                       distances 1 to 3
Tags                                   A bin written at the other tag counts from 0, also when the tag
                                       changes one to three cycles after the last update of a row
Zeroing                                ``zeroing`` is high for exactly 128 cycles after the release of
                                       ``reset_n`` and after ``zero_start``, then every row reads 0
NMS kept boxes                         The model's kept boxes, in NMS order, at 6, 7 and 8 lanes
NMS caps                               Each level's kept and capped counts, ``cap_reached`` with the level
                                       end. The 128 cap is reached inside levels, and the 512 cap inside a
                                       level and at a level's start
NMS budget                             Each candidate within ceil(kept / ``NMS_LANES``) + 6 cycles, from
                                       the cycle it is taken to the next take or the level end, and each
                                       level within the model's budget sum. ``candidate_excess`` equals
                                       the measured excess, and ``NMS_CYCLES`` the measured sum
=====================================  ===================================================================

The NMS cases are eight frames of five levels, made by the model from
anchor records, as listed in the next table.

=======  ==========================================================================
Frames   Levels
=======  ==========================================================================
1        300 spread boxes per level, so kept runs from 0 to 128 in every level and
         the frame cap stops level 4 at its start
2        The frame cap is reached inside level 4
3        Clustered boxes at thresholds 128 and 0, mixed boxes at threshold 255,
         a level with ``TOPK`` 0 and one where every box is under ``MIN_SIDE``
4        Equal scores, boxes clipped at the image edge, levels of one and two
         candidates
5 to 8   Random shapes, sizes, ``TOPK``, thresholds and minimum sides
=======  ==========================================================================

A candidate whose compares run to its last row uses its whole budget, so
the largest excess is 0 at every lane count and one more cycle per
candidate fails the run.

8.3 Running
-----------

The unit runs are make targets of ``tools/unit.mk``, run from the
repository root.

.. code-block:: sh

   make unit                # every unit run, one result line each
   make unit-bad            # every planted fault must fail its run
   python3 model/generate_unit_cases.py   # rebuild tests/unit

``make unit`` first regenerates the tables into ``build/unit`` and fails if
they differ from ``tests/unit``. It then runs ``config_registers_tb``,
``score_histogram_tb`` and ``nms_engine_tb`` at 6, 7 and 8 lanes. A run
passes only when the simulator exits without error within 300 s and the
log ends with ``UNIT PASS`` and the unit's name. Each run leaves its file
list and log in its own folder of ``build/unit``. Runs that fail against
the specification would be listed as known misses in ``tools/unit.mk`` and
still fail the target. There are none.

``make unit-bad`` copies one source into ``build/unit/bad``, edits it, and
passes only if the run on that copy fails with the expected message. The
faults are listed in the next table.

=======================  ========================  =================================================
Fault                    Run                       Edit
=======================  ========================  =================================================
``irq_clear_wins``       ``config_registers``      A clear wins over a new event
``excess_update_wins``   ``config_registers``      An update wins over a write of ``NMS_MAX_EXCESS``
``no_young_forward``     ``score_histogram``       No forwarding from the younger write in flight
``no_old_forward``       ``score_histogram``       No forwarding from the older write in flight
``unknown_row``          ``score_histogram``       As ``no_old_forward``, with the read of the row
                                                   being written no longer held back
``short_zeroing``        ``score_histogram``       Zeroing stops after 127 rows
``late_take``            ``nms_engine``, 6 lanes   The next candidate is taken one cycle after the
                                                   decision
``loose_compare``        ``nms_engine``, 7 lanes   The IoU compare drops its carry bit
``early_level_cap``      ``nms_engine``, 8 lanes   The level cap stops at 127
=======================  ========================  =================================================

8.4 Not covered
---------------

The unit runs leave the following to the port-level runs or leave them
open.

* The APB side of the register races. The requests enter at the register
  file's clk-domain port. The crossing is covered by the port-level runs,
  which do not align a clear with an event.
* Select port accesses while an update is in flight. The select starts only
  once ``busy`` is low and ends before the next pass, and the tables keep to
  that.
* The candidate store's timing. The testbench presents the next candidate in
  the cycle after ``candidate_take``, the store's fastest, so the budget is
  measured on the engine alone.
* Aborted levels, ``scan_en``, resets in mid-level, the level registers and
  the counters.
* Other seeds. The tables are fixed, and the seed only changes the NMS
  testbench's ``keep_ready`` and the gaps between levels.

9. Release 1.1 checks
=====================

Release 1.1 changes the register file as interface sections 4.1 and 7
state. The testbench, the reference model, the case generators, the unit
testbench of the register file and the four-state netlist test check the
change, and they run with the rest in CI and at sign-off. The run list
stays at twelve runs. The testbench reads the cases beside its own source
unless ``+cases=DIR`` names another folder.

9.1 Added checks
----------------

A script operation reads a register, writes the complement of that value
with a given byte strobe, expects ``apb_pslverr`` and reads the register
again, which must be unchanged. The runs use it as the next table shows.

=============  ==========================================================================
Run            Added stimulus and checks
=============  ==========================================================================
every run      ``ID[31:4]`` is 0x5a52011 in the scripts and at every first access
config         The operation on all 14 read-only registers (``ID``, ``STATUS``,
               ``FRAME_COUNT``, ``DISCARD_COUNT`` and each level's ``NMS_CYCLES`` and
               ``RESULT``) with strobes 0xf, 0, 1, 2, 4, 8 and 0xe, then the model's values
               of the registers that it knows. A write to ``NMS_MAX_EXCESS`` with no strobe
               ends without an error and sets it back to 0x8000
errors         The operation on ``STATUS`` and ``DISCARD_COUNT`` after every abort, and on
               ``FRAME_COUNT`` and level 0 ``RESULT`` at the end
clkreset       A read-only write to ``DISCARD_COUNT`` while ``rst_n`` is low ends with
               ``apb_pslverr`` and leaves the count as the discard check expects. The first
               access after the release is a read-only write to ``ID``. The loop of
               ``rst_n`` falling in each cycle of a transfer gets a read-only write, which
               never ends without ``apb_pslverr``, through ``ID``, ``STATUS``,
               ``FRAME_COUNT``, ``DISCARD_COUNT`` and level 0 ``NMS_CYCLES`` and ``RESULT``
apbreset       At every odd transfer edge the first access after ``presetn`` is a
               read-only write to ``ID``, which ends with ``apb_pslverr``
=============  ==========================================================================

The unit testbench of the register file checks the error of every request
one cycle later. Its table adds read-only writes with strobes 0xf, 1 and 0,
read-only writes back to back with reads, and a write to ``FRAME_COUNT`` in
the cycle of a frame done event, after which the count still rises.
Writable registers and ``NMS_MAX_EXCESS`` are written without an error,
unmapped addresses end with one and read 0, and ``ID`` reads 0x5a520116.
The four-state netlist test expects that ``ID`` and an error on a write to
it.

9.2 Results
-----------

Before release 1.1 was signed off, the testbench passed all twelve runs on
its RTL, in the simulator and in Verilator, and the unit testbenches passed
with their nine planted faults caught. On the release 1.0 register file the
testbench failed all twelve runs, the first error of the config run being
``write of read-only 0x000, strobe f: pslverr 0``. With only the revision
set on that file, config, errors, clkreset and apbreset still failed, so
the read-only checks catch the change on their own. The sign-off of
release 1.1 (runs r13 and r14) passed its bench check and planted the
release 1.0 register file as a fault, which the bench caught. That fault
belonged to the ECO's sign-off configuration, which is kept at tag
``v1.1``.

The mutants that the sign-off drew in the release 1.1 RTL were all caught
(30 of 30, and 20 of 20 with one proved equivalent), but none fell on the
new lines. Twelve edits of those lines were therefore run by hand on the
testbenches of both releases, and eleven failed. The one that passed drops
the level-region term from the read-only decode, which cannot change
behaviour, because the only other mapped addresses with offset 6 or 7 are
``FRAME_COUNT`` and ``DISCARD_COUNT``, both read-only, and unmapped
addresses end with an error anyway.

9.3 Not covered
---------------

* No effect of a read-only write while ``rst_n`` is low is seen only through
  ``DISCARD_COUNT``, because every register is held in reset.
* The first access after ``presetn`` writes ``ID``, whose value cannot
  change, so its lack of effect is not observable there.
* ``STATUS`` and ``NMS_CYCLES`` are compared only before and after the
  write, because the model does not predict them.
* The ``rst_n`` loop reaches level 0's ``NMS_CYCLES`` and ``RESULT`` only.
  The config run covers all five levels.
* ``presetn`` falling during a read-only write is not run apart from other
  accesses.
* The testbench exits with 0 on ``BENCH FAIL``, as in release 1.0, so the
  verdict rests on the printed line.

10. Speed grades
================

Release 1.3 is signed off at 950 and 850 MHz. The testbench and the
simulations of the netlists run without delays and count in cycles, so the
function is checked once, at the period that the design description gives
(1.176 ns), under both configurations. The workload that gives the power
of the 950 MHz grade runs ``clk`` at 1.052 ns, because the sign-off takes
power at the period that it times. The RTL, the testbench and the test
cases are those of release 1.2.

11. Release 1.5 checks
======================

Release 1.5's function (specification, section 14) was checked on the
patched copy of the sources that ``make eco-source`` wrote into
``build/eco/src``. From release 1.6 the sources carry it, and the runs of
section 4 check it with the testbench of release 1.5. The patch gives the copy's testbench, unit testbench,
model and case generators the release 1.5 behaviour, and the copy's cases
and unit vectors are written by its own generators. The twelve runs of
section 4 keep their names. The next table gives where each new check
stands.

=====================================================  =======================================
Check                                                  Run
=====================================================  =======================================
Each level's bit once per frame, in a quiet cycle      ``caps``, read and cleared on each
                                                       ``irq`` with only ``IRQ_ENABLE[5]`` set
Two level ends a few cycles apart, both bits seen      ``caps``, level 3 keeps 128 boxes and
                                                       level 4 has one record
Clear in the cycle of a level done event               ``caps``, ten frames stepped across
                                                       the pclk phase; unit bench, offsets
                                                       -2 to +2 on every level
``irq`` with and without ``IRQ_ENABLE[5]``             ``caps``, ``errors``, ``multierror``
Reserved bits, byte strobes of a clear                 ``config``; unit bench
``ID`` 0x5a520126                                      first access after every reset
``rst_n`` alone, ``presetn`` alone, with bits set      ``minreset``, ``apbreset``
Levels of aborted frames                               ``errors``, ``multierror``
=====================================================  =======================================

On the copy all twelve runs pass, with 98.97% of lines and 97.88% of
branches covered and no line of ``config_registers.sv`` left out; the new
continuous assignments are not counted as lines, and the unit bench toggles
every new register and event bit. On the register file of release 1.4 every
run fails at its first read of ``ID``. A bit set twice before a read counts
once, the same-cycle race at port level is aimed at level 4 only, and a
reset in the cycle of a level's end or of a clear is not run. The sign-off
of the change at 950 MHz (run r27) passed its mutants check on the copy, 2
of 2 items with no survivor, and its fault check, on which the patched
testbench fails on the register file of release 1.4.

On release 1.5's netlist and database (run r29) the scan shift passed
through all eight chains, 1,120 to 1,125 flip-flops with the six new ones
linked in, and the four-state simulation passed from five starts. The view
check compared 1,140 figures at each grade, none more than 5 ps apart, and
``make eco-metal-equiv`` proved the routed netlist equal to the patched RTL
in its three chained proofs. The edit's own check compared the edited
netlist with the patched synthesis on 16,384 patterns that the plan did not
use, with no input differing. The timing of the changed endpoints and the
leaf nets that the change loads are reports, not checks: the sign-off's
timing, slew and clock checks judge them.

12. Release 1.6 checks
======================

Release 1.6 gates every SRAM macro clock pin (specification, section 15).
The gating changes no data at the ports, so the twelve runs of section 4
and their expected results stand. The checks that it adds are given in the
next table, each with the bad input that it was seen to fail on.

=====================================  ======================================  ======================================
Check                                  What it holds                           Seen to fail on
=====================================  ======================================  ======================================
Wrapper assertion, in every run        No access in a cycle whose gate is      ``make sram-gate-bad``: the wrapper
                                       closed                                  bench with the enable one cycle late
Exact gates, in every run              Candidate and proposal bank gates and   The mutant that survived run r30
                                       histogram write gates open only with    (``read_next`` with the slot state
                                       an access                               stuck at 1): four runs fail
``make sram-duty``                     Duty of each enable and access on the   An edited log with an enable count
                                       workload, no enable below its access,   below its access count
                                       under 1.0 mW of extra power
``make gate-enables``                  Setup at SS and hold at FF of the 13    Release 1.5's database: a macro clock
                                       gate enables at both grades             pin with no gate stops it
``make power-breakdown``               Sign-off power by part, the parts       A truncated instance table: the parts
                                       summing to ``power_mw``                 miss the figure
Revision tie cells in synthesis        Four kept cells and nets                The unchanged sources: none found
=====================================  ======================================  ======================================

Equivalence fails, as it must, on a synthesized netlist whose revision 1 tie
cell was swapped from TIEHI to TIELO by hand (``apb_prdata[5]`` differs).
The gates' test enable is on ``scan_en``, so the scan shift simulation
clocks the macros as before. The read data of a macro are used only in the
cycle after a read, which was checked by reading the register that takes
each macro's output (histogram ``read_row``, candidate ``data_q``, NMS
``row_box_q`` and ``row_area_q``, proposal ``data_q``). The power figure is
not a check of the testbench: the sign-off's power check judges it against
the goals.

The exact-gate checks stand in the RTL, behind ``ifndef SYNTHESIS``, since
the testbench may not reach inside the design. The sign-off's mutants check
reads the RTL without them, so the mutant above still counts there as a
survivor (run r32, within the bar: 2 of 2 items passed). It widens a
candidate bank's gate enable, which changes no port value, only power, and
no test at the ports can see it. It stays listed.

13. Release 1.7 checks
======================

Release 1.7 lays out release 1.6's netlist a second time, on the compact
derivative's outline (specification, section 16). The RTL, the testbench
and their expected results are release 1.6's, and the sign-off runs them
again under each of the derivative's configurations. The layout checks
that it adds or widens are given in the next table, each with the bad
input that it was seen to fail on.

=====================================  ======================================  ======================================
Check                                  What it holds                           Seen to fail on
=====================================  ======================================  ======================================
Floorplan check, derivative            Outline, strips of 14.04 um or none,    ``make check-floorplan-bad
                                       the channel's reach, macros inside the  FLOORPLAN=compact``: an 11.7 um strip
                                       L, pin sides and derived spans, grid    under the notch, a bank in the
                                       layers, chains, utilization within 8    channel, a 21.6 um channel, a pin off
                                       points of 58.8%, spare floor            its edge, the test group past its
                                                                               span, a grid ending on M5, chains
                                                                               50% apart, 37.3% utilization
Spare grid check, derivative           A complete cluster in every square      ``make check-spares-bad
                                                                               FLOORPLAN=compact``: the first coarse
                                                                               cluster removed
``make derivative-compare``            Same pins, edges and pin order as the   The release comparison's bad case with
                                       block's abstract; every arc listed      two south pins swapped
``make floorplan-paths``               Setup of the floorplan's path groups    ``make floorplan-paths-bad``: paths of
                                       at global route, both floorplans        the IoU lanes alone
=====================================  ======================================  ======================================

The block's own checks hold it to release 1.6: its floorplan check at 52%,
and ``make release-compare`` against release 1.6's abstract and models,
which found both equal in run r37.

14. Release 1.8 checks
======================

Release 1.8 changes the decoders' ``busy`` (specification, section 5.4).
Three sequences check it: aborts three to six cycles after a level without a
survivor in its last beat (errors), a frame start aborted at once behind a
complete frame (multierror), and ``STATUS`` read in every cycle from 64
before to 63 after the last beat of short frames (backtoback, section 6).
With the decoders' ``busy`` as in release 1.7 each of the three runs fails,
in the simulator and in Verilator, and with the change every run passes
(run record r40). The checks that the STATUS sequence adds to the
testbench were seen to fail on planted faults: ``IDLE`` tied to 0, too few
frames to reach every cycle, and a wrong frame count. Because the
sign-off takes at most twelve runs, the sequences follow the existing
stimulus of those runs after a reconfiguration, and every earlier check
of the three runs stays.

The clock balance check on the derivative's first layout found two SRAM
clock pins 11.1 and 10.5 ps beyond the lead's 10 ps (run r41), which the
derivative's tighter chain tolerance mended (specification, section 17).
