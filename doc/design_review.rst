=========================
zouk-rpn design review
=========================

The plan was read against the requirements by reviewers who had no part in
it, once for ordinary operation, once for limits, errors and mode changes,
once for budgets, and once without a set focus. A second reading later added
cases R2-1 to R2-5. Each row gives the failing case as found, its severity,
the fix now in the specification, and the bench run or flow run that covers
it. Bench runs are named by their ``+test`` value in the verification plan.

1. Findings
===========

The findings and their fixes are listed in the next table.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 34 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Histogram bins keep stale counts. A tag equal to the level parity makes L4 and the next L0 share a tag, and a bin that one level never writes keeps its count two levels later. After power-up or a reset in mid-level the tags are random.
     - high
     - The tag toggles every level across frames, the select rewrites all 128 rows each level, both macros are zeroed after every ``rst_n`` release and after an abort, and the forwarding compare includes the tag.
     - ``backtoback`` (two frames back to back), ``clkreset``, ``errors``, gate-level runs from random starts
   * - DR-2
     - The candidate entry has no room for the tie key. A 13-bit anchor index does not fit, so anchor 2,050 stored as 2 overtakes 2,047 at equal score.
     - high
     - A 9-bit survivor sequence number, counted over both lanes in arrival order, breaks ties (62 of 64 bits).
     - ``ties``
   * - DR-3
     - A registered ``prop_tready`` cannot follow AXI4-Stream, so a proposal is lost or repeated under back-pressure.
     - high
     - Two-entry register slice on each stream. The incoming ``prop_tready`` and ``anc_tvalid`` drive only load enables.
     - ``backtoback``
   * - DR-4
     - Pass 2 stalls when one lane holds more than 256 candidates, because the lane's last slots shared a single-port bank with the other lane.
     - high
     - Each bank has one lane as its only writer. A level whose larger lane list exceeds 256 is wide and continues on the other side, and pass 2 waits for both sides before its first beat.
     - ``wide``
   * - DR-5
     - Kept rows of eight boxes do not fit 6 or 7 lanes. At 6 lanes kept = 128 costs 38 cycles against 28.
     - medium
     - A row holds exactly ``NMS_LANES`` boxes and areas.
     - ``caps``, at six lanes
   * - DR-6
     - Forwarding covered one write in flight, but the registered read leaves two. Bins 50, 70, 50 in three consecutive beats lose one count.
     - high
     - The read is compared with every write in flight and the youngest wins. The memory models return unknown data on a same-address read and write.
     - ``ties``
   * - DR-7
     - A beat is accepted on the edge where the reset takes effect, into registers that clear on that edge, and ``prop_tvalid`` drops with no handshake.
     - high
     - Three-stage ``reset_sync``. Port handshake registers reset one stage before the rest. The integration notes say that the proposal receiver is reset with the block.
     - ``clkreset``, ``minreset``
   * - DR-8
     - A configuration write inside a level mixes thresholds, and the test suppresses at an IoU of 0.43, neither threshold.
     - medium
     - The level's configuration is shadowed at its first pass-1 beat and carried with the level.
     - ``config``
   * - DR-9
     - A notch made of blockages leaves a rectangular abstract and GDS, and utilization is reported over the box (43.5% instead of 50.6%).
     - high
     - Die and core are the L polygon. The floorplan check measures utilization over the L.
     - floorplan check in CI
   * - DR-10
     - Three kept macros stacked on the west edge leave 4.6 um and no rows between them.
     - medium
     - The area macro moves to the north edge of the west arm, facing the lanes.
     - placement runs, macro and tap checks
   * - DR-11
     - Dropped slots cost NMS cycles. Twenty dropped boxes at the top of a list take 22 cycles before the first real candidate, against a budget of 6.
     - medium
     - A valid map of one bit per slot lets the merge jump to the next live slot.
     - ``minside``
   * - DR-12
     - The proposal stream's pin-to-register budget was overstated at 660 ps.
     - low
     - Figure corrected to about 640 ps.
     - signed-off timing of the ``prop_*`` inputs
   * - R2-1
     - Two bins share a histogram row. Bin 10 in cycle 0 and bin 11 in cycle 2 differ, so nothing was forwarded and the read-during-write word was used.
     - high
     - Forwarding compares row addresses and forwards the whole row of the youngest write. The tag is checked after forwarding. The models return unknown data on a same-address read and write.
     - ``ties``
   * - R2-2
     - A frame without proposals sends no beat, so the receiver never sees ``prop_tlast`` and attaches later proposals to the wrong image.
     - high
     - An empty frame ends with one beat that has ``empty`` and ``prop_tlast`` set.
     - ``minside``
   * - R2-3
     - After ``rst_n`` alone or a failed check the anchor stream cannot resynchronize, and a short pass 1 lets pass 2 overrun its slots.
     - high
     - The block discards beats until a frame start (level 0 pass 1, lane 0 index 0). An aborted frame ends with one beat that has ``empty`` and ``aborted`` set. The histogram is zeroed after an abort.
     - ``errors``, ``clkreset``
   * - R2-4
     - Streaming can start with reset values, or with a level's size changed but not yet its stride.
     - medium
     - ``CTRL.RUN`` resets to 0, and while it is 0 no frame start is taken. Software changes settings only while ``STATUS.IDLE``.
     - ``config``
   * - R2-5
     - The NMS figure sums a level, so early stops on suppressed candidates hide slow candidates.
     - medium
     - ``NMS_MAX_EXCESS`` holds the largest excess of one candidate. The bench reports the larger of that and the level figure as ``nms_excess_cycles``.
     - ``workload``, ``caps``

2. Found during implementation
==============================

Runs of the bench, the sign-off and the equivalence proof found the faults
in the next table after the plan was fixed. None changed the architecture.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 34 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L-1
     - After an ``rst_n`` release ``anc_tready`` rose within four cycles and the input slice took two beats during the 128-cycle zeroing, and a pause before a pass fell after that pass's first two beats.
     - high
     - The anchor slice closes after each pass's last beat and opens only when the block can take the next pass at full rate, so every pause falls before a pass's first beat.
     - ``clkreset``, ``minreset``, ``workload`` (pass_stall_cycles counted from each pass's first beat)
   * - L-2
     - Synthesis merged the test bypass of ``reset_sync`` into the clock-gate enables, so the raw ``rst_n`` reached 2,700 gate pins and case analysis could not cut it.
     - medium
     - The bypass select is built from kit cells that synthesis keeps.
     - sign-off crossings check (run r05 on)
   * - L-3
     - Static drop reached 8.3% at the histogram register files, which draw about 12 mA each through narrow M5 straps into a 43.2 um mesh.
     - high
     - Denser M7 to M9 mesh with 19 supply pins a net, and an M5 to M7 stack over each register file.
     - sign-off ir check (run r07 on)
   * - L-4
     - From an all-unknown start ``prop_tlast`` stayed unknown after reset, because the slice's data had no reset.
     - low
     - The slice's top bit, which carries tlast, is cleared with the port.
     - four-state simulation of the final netlist
   * - L-5
     - Reads of the level configuration and anchor sizes could pass the end of their arrays, where simulation gives x and the netlist any value, and the equivalence proof had no answer.
     - medium
     - Each select is a case with a default inside the array.
     - equivalence proof in CI

3. Found at closure
===================

A reading of the signed-off layout for what a chip team would accept found
the cases in the next table. None changed the RTL.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 34 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C-1
     - Hold was repaired by bulk buffering: 5,947 hold cells, 3,773 of them on scan hops between flip-flops behind different clock gates, because the chains were ordered before the tree existed, and 1,105 at SRAM inputs, which need 50 ps of hold. The flat 20 ps margin had no derivation, and the flow had no repair on extracted wires.
     - high
     - Chains are stitched again in clock gate and leaf order after the tree, the SRAMs are clocked 50 ps ahead of the registers, each repair margin follows from the measured loss of its wire estimate (specification section 10.1), and an ECO stage repairs both modes on the routed, extracted layout. 1,659 hold cells remain (run r11).
     - run r11 (``make hold-report``, ``make hold-shift``), sign-off slack check
   * - C-2
     - The 151 anchor pins were spread from x = 35.7 to 206 um, past both candidate-bank columns, with every handshake pin 100 um from the input register slice.
     - medium
     - The anchor group lies within 66.8 to 124.8 um, centred on the histogram pair, with its handshake pins and ``clk`` in the middle third.
     - floorplan check and its bad case
   * - C-3
     - Neither SDC limited fanout. Setup repair merged levels of the scan enable tree into nets of 64 loads, and other nets reached 51.
     - medium
     - Both SDCs limit fanout to 24 (specification section 10.2), and the scan enable tree is kept as built.
     - sign-off electrical check
   * - C-4
     - The port buffers were SLVT hold cells (HB1xp67), chosen as the smallest buffer.
     - low
     - A BUFx2 in RVT is named in the settings, and every port buffer is kept once placed.
     - cell audit, sign-off electrical check (a buffer at each port)
   * - C-5
     - With scan untimed in functional mode, setup repair took the buffer of ``scan_in[0]`` for redundant and removed it.
     - low
     - As C-4, port buffers are kept.
     - sign-off electrical check
   * - C-6
     - The interface left open the outcome of several errors in one beat and the frame done bit of an aborted frame, and the bench masked that bit.
     - medium
     - Both are specified (interface section 2.4) and checked in every run.
     - ``multierror``, ``errors``
   * - C-7
     - The same-cycle register races, histogram forwarding and NMS at 7 and 8 lanes were claimed as tested at unit level without a committed testbench.
     - medium
     - Unit testbenches with the model's expected results and planted faults run in CI.
     - ``make unit``, ``make unit-bad``
   * - C-8
     - The static drop of VSS rose to 1.64% (run r10), at an SRAM clock buffer at the end of a row beside a histogram register file, and then to 1.43% on the first row under the anchor pins, whose new pitch had cut the M5 strap pairs back from the south edge.
     - medium
     - SRAM clock buffers stand 6 um off the macro edge, and pins on the M5 edges keep clear of every strap pair.
     - sign-off ir check (run r11: 0.87% VDD, 0.82% VSS)

4. Spare cells and metal-only changes
=====================================

The spare cells and the metal-only form of the ECO (specification, sections
12.5 and 13) were read in the same way against the requirements and the
rest of the plan, for faults between the spares and the clocks, scan,
timing and the patch method. The findings are listed in the next table.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 34 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S-1
     - A new register bit joined to the nearest clock net lands on another register's gated clock, so it loads only when that register is written and may miss its own reset. Scan shift hides the fault, because every gate's test enable is on. Without a spare clock gate a new register needs a hold multiplexer on a free-running clock.
     - high
     - A new flip-flop takes the gated clock whose enable equals its load condition, or a spare ICGx1 on the leaf net of its domain. Every second cluster holds one.
     - equivalence of the trial ECO's netlist with its patched RTL, the trial's four-state run after reset (run r25)
   * - S-2
     - The cost of a spare was put at a few picoseconds. A routed leg in an 18 um square is up to 18 um, about 4 fF, which slows a small NAND2 by about 27 ps and an AOI22 by 35 ps, and the reused net's driver by as much. A change of one to three cells costs 50 to 150 ps and cannot upsize, so it fails at 950 MHz on any endpoint with less slack.
     - high
     - LVT spares of x1 drive, a 9 um pitch where the control units lie, the cost stated, and the slack of each control unit's endpoints at 950 MHz given with where a metal-only change can be made.
     - ``make control-slack`` (specification, section 13.5), the trial ECO's sign-off at both grades (run r25)
   * - S-3
     - Matching every new cell of a fresh synthesis brings the whole input cone of each changed register, because gate and net names do not survive. The cone of the read data register is the full read multiplexer, tens of AOI22 cells against about 50 in all the spares. A uniform grid puts most spares among the lanes and decoders, where no metal-only change is allowed.
     - medium
     - The patch is a netlist difference at cut points that reuses routed nets, proved equal to the patched RTL. The grid is finer over the control units, and the cluster contents come from a list of expected changes.
     - the trial ECO's cell count against the spares near its logic (run r25)
   * - S-4
     - No spare can mend hold. A new flip-flop at a chain's end on a clock net 30 ps later than the old last flip-flop fails the shift hop at FF, and a metal-only change can insert no buffer.
     - medium
     - HB1xp67 and HB4xp67 in every cluster, and the new flip-flop is linked next to one on the same clock net.
     - the trial ECO's hold at FF in both modes (run r25)
   * - S-5
     - Rerouting only the touched nets does not hold with this router, which also moves neighbouring wires and clock trunks, so a frozen table that holds M6 to M9 fails.
     - low
     - The changed nets are routed in a session in which the held nets are fixed as special wires, and M6 to M9 are held only where a trial shows them unchanged.
     - the trial ECO's frozen item (run r25)

The plan's count of about 52 clusters on the coarse grid came to 51 in the
layout. The chain lengths, the SLVT share (LVT spares can only lower it),
the spares' leakage and the abstract are given with run r24, against
release 1.3.

5. Level done interrupts as a metal-only change
===============================================

The level done interrupts of release 1.5 (specification, section 14) were
read against the requirements and the rest of the plan for faults between
the change and the registers, clocks, scan and timing budgets. The findings
are listed in the next table.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 34 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L-1
     - A new status bit given its neighbours' clock lands on a gated net if the netlist gates the status bits with an enable made of their own set terms, the write and reset. A level's NMS ends in a cycle with no other event and no write, the gate stays closed, the bit stays 0 and ``irq`` never rises.
     - high
     - A new flip-flop takes its neighbours' clock only where that clock is free-running or its gate's enable contains the new bit's load condition, and otherwise a spare clock gate on the leaf net. The status and enable bits of release 1.4 are on free-running leaf nets, so the six new flip-flops are too.
     - the patched testbench, in which each level's event comes in a cycle of its own (run ``caps``), and the equivalence of the patched netlist with the patched RTL in the sign-off of release 1.5
   * - L-2
     - One sticky level done bit merges level ends that come close together, so the host sees four events for a five-level frame and cannot tell which ``RESULT`` is new.
     - medium
     - One status bit per level, ``IRQ_STATUS[9:5]``, set with each level's ``RESULT`` write and enabled onto ``irq`` together by ``IRQ_ENABLE[5]``.
     - the patched testbench on frames whose last two levels end within a few cycles (run ``caps``)
   * - L-3
     - Three cells were allowed at 152 ps. Priced with each added cell's own delay and the 5% derate, three cells cost about 165 to 195 ps and fail setup at the APB bridge's endpoints at 950 MHz.
     - medium
     - Each added cell is priced at about 55 ps. A join puts at most two cells on an existing path at a bridge endpoint and three at a register's, counted between the old path's last gate and the register, and the patched database's timing at SS confirms it. Side paths from registers are bounded by their own slack.
     - the join cells of each changed input in the edit's report, the slack of the changed endpoints and of each join's old and side path before and after (``make eco-metal-ends``) and the sign-off of release 1.5 at both grades
   * - L-4
     - Were the specification to describe release 1.5 alone, release 1.4, still built and signed off from the sources, would contradict it, and a testbench written from it would fail release 1.4.
     - low
     - The specification and interface keep release 1.4's values and give release 1.5's differences in sections of their own. The patch gives the copy's testbench and model the release 1.5 behaviour.
     - the sign-off of release 1.4 with the sources' testbench and of release 1.5 with the patched testbench

Found in the first layouts of the change
----------------------------------------

The first two layouts of the change (runs r27 and r28) and a release run
of them showed the faults in the next table, which change how L-3 is read.
Run r29 is the release run of the layout that fixes them.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 34 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L-3a
     - Two-cell patches met the count and failed worst. Joined at an input of the AOI21 ahead of the register, they hung legs on the read multiplexer's NOR4xp25 drivers, and read data bit 4 went from +338.9 to -86.1 ps at 950 MHz, while a 29-cell cone lost only 210 ps.
     - high
     - Each changed input joins its old path at the register, behind the last gate, with one or two spares nearest the register. The count bounds the cells of the join, and the side paths from registers, which take only nets with slack and drive to spare, are bounded by their slack at SS.
     - the join and side path of each input in ``make eco-metal-ends``, and setup at SS in the sign-off of release 1.5 at both grades (run r29)
   * - L-5
     - x1 spares and a reused scan flip-flop's output drove legs up to 139.6 um, so 13 data pins passed 0.32 ns at SS and 16 clock pins passed 60 ps at TT.
     - high
     - A net whose legs would take its driver past 75% of the slew limit at SS takes a spare BUFx4 beside the driver. A new flip-flop stands within 20 um of the chain flip-flop whose leaf clock it takes, and its scan input comes through a spare hold buffer where the chain's net also drives logic.
     - the data and clock slew limits in the sign-off of release 1.5 at both grades, and the leaf nets at TT in ``make eco-metal-leaves`` (run r29)
   * - L-6
     - Dead wires taken off whole changed M5 to M7 and V4 to V6, and a cut at M4 left a landing under the minimum area.
     - medium
     - A dead branch that climbs above M4 is cut at its pin end, or at its lowest via where more would shrink a landing, and the rest stays on the driver as a stub.
     - the frozen table of release 1.5, which holds M5 to M9 and V4 to V8, and DRC in its sign-off (run r29)

SRAM clock gating on new base layers
------------------------------------

Section 13 of the plan, added for release 1.6, was read once against the
requirements and the rest of the plan, in ordinary operation, at limits
and mode changes, and against the budgets. Each finding is fixed in the
plan, and the next table gives the run or test that covers it. The power
arithmetic, the enable hold at FF, the unchanged drop and every macro
access of the histogram, the candidate sides, the keep loop and the merge
were recomputed or worked through and found sound.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 34 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G-1
     - The gate's delay was put at 25 ps with about 30 ps of enable setup. Into a macro clock pin (25 fF) at SS an ICGx4 takes 54 to 59 ps and an ICGx1 about 140 ps, each with 45 to 54 ps of enable setup, so the gate's clock leads the registers by about 105 ps, its enable is due about 862 ps after the launching edge at 950 MHz, and an enable made in logic loses about 50 ps while the SRAM lead is set with the wrong gate delay.
     - high
     - Each gate is an ICGx4 or ICGx5 at the end of its SRAM clock chain, chosen with the chain on the kit's figures. Every gate enable comes from flip-flops, at most one gate away, and the specification gives each enable's source and slack.
     - the enable slack at both grades (``make gate-enables``, worst +481.2 ps at 950 MHz and +605.2 ps at 850 MHz on the layout of run r32), setup in the sign-off at both grades, and ``make clock-balance`` on the SRAM leads with the gates in the chains (run r32)
   * - G-2
     - 30% below 79.9 mW is 55.93 mW, so a goal of 56.0 mW passes a 29.9% cut. The 3.7 mW estimate assumed enables equal to the accesses, while gating the kept memories on the NMS phase adds about 2 mW and leaves 0.7 mW at 850 MHz.
     - medium
     - The goal at 850 MHz is 55.9 mW. The specification computes the estimate from the chosen enables, and the kept-memory reads take the registered enable ``memory_enable_q``.
     - ``power_mw`` against both goals in the sign-off at both grades (run r32), the duty of each enable (``make sram-duty``), and the testbench's checks that no access comes with its gate closed and that the exact gates open only with an access
   * - G-3
     - A metal-only trial that only moves the revision from 2 to 3 changes a constant. Timing launches nothing from a tie cell, so the trial could not fail on the read path's room, the risk that release 1.5 met.
     - medium
     - The trial also adds ``CTRL[1]``, a read-write bit, joined at the kept ``read_select_ctrl`` and written through the ``CTRL`` write decode, and is signed off at both grades.
     - the trial's sign-off at both grades and its changed endpoints' slack at 950 MHz (``make trial``, run r33)

Compact outline derivative
--------------------------

Section 14 of the plan, added for release 1.7, was read once against the
requirements and the rest of the plan, for the derivative's geometry and
budgets. Its first version sized the derivative at 62% utilization and
W = 1.3 H (191.8 x 147.5 um, 28,292 um2) and moved the block itself onto
that outline. Each finding is fixed in the plan, and the next table gives
the run or test that covers it. The macro sizes and area, the anchor and
proposal pin spans, the spare count and the utilization figures were
recomputed and found sound.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 34 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C-1
     - The arm under the notch was 95.9 um tall. All six 42 um banks under the notch stand in stacks of two (84.24 um), so every stack left 11.7 um of rows, under the 14.04 um strip that tap insertion needs. The block's corner channel also ends exactly on the candidate stacks' tops (105.84 - 21.6 = 84.24 um).
     - high
     - The arm is at least 84.24 + 14.04 = 98.28 um, so H is at least 151.2 um and the box 194.4 x 151.2 um (29,393 um2). The corner channel keeps one row strip, 14.04 um from the corner.
     - the derivative's floorplan check, which derives strips and channel from the placed macros, and its bad case (``make check-floorplan-bad FLOORPLAN=compact``: an 11.7 um strip, a bank in the channel, a 21.6 um channel, all rejected); global route of the derivative with no overflow after repair and its sign-off at both grades (run r37)
   * - C-2
     - The west edge of 147.5 um had to hold the kept-box stack (93.84 um) and the APB and test pins over the block's 65 um span, 11.1 um too long before halos, so the test group would end past the corner.
     - medium
     - The west spans are derived from the top of the stack to the end of the edge, shared by pin count, at about 0.5 um pitch for the 107 pins.
     - the derivative's pin table (APB 96.1 to 140.0 um, test 140.5 to 149.0 um, pitch 0.48 to 0.53 um), the floorplan check's pin sides and spans, and its bad case with the test group at the block's pitch past its span
   * - C-3
     - W = 1.3 H gave a box 1.0 um wider than the block's scaled to the same area (the frozen box is 1.285 times as wide as tall), so it would not fit a slot scaled from the block, and its west arm would reach into the scaled notch.
     - medium
     - The derivative keeps the frozen box's proportions, W = 1.285 H, and the notch fractions.
     - the derivative's outline, written by ``make outline FLOORPLAN=compact``, in its abstract, and ``die_area_um2`` of 29,393 um2 in its sign-off at both grades (run r37)
   * - C-4
     - Moving the block onto the smaller outline contradicts the requirement of a 52% starting utilization, the CI check that holds the placed block at 52% within 8% fails at 62%, and release 1.6 could not be rebuilt beside the lock.
     - medium
     - The derivative is a second floorplan with its own settings, build folders, sign-off configurations and locked limits. The block keeps its outline and 52%, and its layout stays release 1.6's.
     - the block's floorplan check at 52% in CI, its DEF equal to release 1.6's (md5 6f611e19), ``make release-compare`` against release 1.6, and both floorplans signed off by ``make signoff`` (run r37)
   * - C-5
     - "At least 30% below release 1.5" gives 58.7 mW at 950 MHz, not the locked 58.0 mW.
     - low
     - 58.0 mW is a goal in its own right, about 31% below release 1.5. The 850 MHz goal of 55.9 mW is 30% below.
     - ``power_mw`` against both goals in every sign-off of both floorplans (run r37: 54.35 mW and 53.49 mW on the derivative)
