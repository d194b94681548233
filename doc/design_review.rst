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

=====  ==================================================  ========  ====================================================  =============================
Id     Failing case                                        Severity  Fix                                                   Covered by
=====  ==================================================  ========  ====================================================  =============================
DR-1   Histogram bins keep stale counts. A tag equal to    high      The tag toggles every level across frames, the        ``backpressure`` (two frames
       the level parity makes L4 and the next L0 share              select rewrites all 128 rows each level, both         back to back), ``reset_clk``,
       a tag, and a bin that one level never writes                  macros are zeroed after every ``rst_n`` release and   ``errors``; gate-level runs
       keeps its count two levels later. After power-up              after an abort, and the forwarding compare             from random starts
       or a reset in mid-level the tags are random.                  includes the tag.
DR-2   The candidate entry has no room for the tie key.    high      A 9-bit survivor sequence number, counted over both   ``ties``
       A 13-bit anchor index does not fit, so anchor                 lanes in arrival order, breaks ties (62 of 64 bits).
       2,050 stored as 2 overtakes 2,047 at equal score.
DR-3   A registered ``prop_tready`` cannot follow          high      Two-entry register slice on each stream. The          ``backpressure``
       AXI4-Stream, so a proposal is lost or repeated               incoming ``prop_tready`` and ``anc_tvalid`` drive
       under back-pressure.                                          only load enables.
DR-4   Pass 2 stalls when one lane holds more than 256     high      Each bank has one lane as its only writer. A level    ``wide``
       candidates, because the lane's last slots shared             whose larger lane list exceeds 256 is wide and
       a single-port bank with the other lane.                       continues on the other side, and pass 2 waits for
                                                                     both sides before its first beat.
DR-5   Kept rows of eight boxes do not fit 6 or 7 lanes.   medium    A row holds exactly ``NMS_LANES`` boxes and areas.    ``keep128``
       At 6 lanes kept = 128 costs 38 cycles against 28.
DR-6   Forwarding covered one write in flight, but the     high      The read is compared with every write in flight and   ``ties``
       registered read leaves two. Bins 50, 70, 50 in                the youngest wins. The memory models return unknown
       three consecutive beats lose one count.                       data on a same-address read and write.
DR-7   A beat is accepted on the edge where the reset      high      Three-stage ``reset_sync``. Port handshake registers  ``reset_clk``, ``reset_both``
       takes effect, into registers that clear on that              reset one stage before the rest. The integration
       edge, and ``prop_tvalid`` drops with no handshake.           notes say the proposal receiver is reset with the
                                                                     block.
DR-8   A configuration write inside a level mixes          medium    The level's configuration is shadowed at its first    ``config``
       thresholds, and the test suppresses at an IoU of             pass-1 beat and carried with the level.
       0.43, neither threshold.
DR-9   A notch made of blockages leaves a rectangular      high      Die and core are the L polygon. The floorplan check   floorplan check in CI
       abstract and GDS, and utilization is reported over           measures utilization over the L.
       the box (43.5% instead of 50.6%).
DR-10  Three kept macros stacked on the west edge leave    medium    The area macro moves to the north edge of the west    placement run, macro and tap
       4.6 um and no rows between them.                              arm, facing the lanes.                                checks
DR-11  Dropped slots cost NMS cycles. Twenty dropped       medium    A valid map of one bit per slot lets the merge jump   ``dropped``
       boxes at the top of a list take 22 cycles before             to the next live slot.
       the first real candidate, against a budget of 6.
DR-12  The proposal stream's pin-to-register budget was    low       Figure corrected to about 640 ps.                     placed and signed-off timing of
       overstated at 660 ps.                                                                                               the ``prop_*`` inputs
R2-1   Two bins share a histogram row. Bin 10 in cycle 0   high      Forwarding compares row addresses and forwards the    ``ties``
       and bin 11 in cycle 2 differ, so nothing was                 whole row of the youngest write. The tag is checked
       forwarded and the read-during-write word was used.           after forwarding. The models return unknown data on
                                                                     a same-address read and write.
R2-2   A frame without proposals sends no beat, so the     high      An empty frame ends with one beat that has ``empty``  ``dropped``
       receiver never sees ``prop_tlast`` and attaches              and ``prop_tlast`` set.
       later proposals to the wrong image.
R2-3   After ``rst_n`` alone or a failed check the         high      The block discards beats until a frame start (level   ``errors``, ``reset_clk``
       anchor stream cannot resynchronize, and a short              0 pass 1, lane 0 index 0). An aborted frame ends
       pass 1 lets pass 2 overrun its slots.                         with one beat that has ``empty`` and ``aborted``
                                                                     set. The histogram is zeroed after an abort.
R2-4   Streaming can start with reset values, or with a    medium    ``CTRL.RUN`` resets to 0. While it is 0 no frame      ``config``
       level's size changed but not yet its stride.                  start is taken. Software changes settings only
                                                                     while ``STATUS.IDLE``.
R2-5   The NMS figure sums a level, so early stops on      medium    ``NMS_MAX_EXCESS`` holds the largest excess of one    ``workload``, ``keep128``
       suppressed candidates hide slow candidates.                   candidate. The bench reports the larger of that and
                                                                     the level figure as ``nms_excess_cycles``.
=====  ==================================================  ========  ====================================================  =============================
