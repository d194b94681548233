=====================
zouk-rpn interface
=====================

zouk-rpn takes anchor records for five pyramid levels on one AXI4-Stream,
keeps the top k of each level by score, decodes them into boxes, removes
overlapping boxes per level by non-maximum suppression (NMS) and sends the
surviving proposals of a frame on a second AXI4-Stream, highest score first.
This document gives everything that can be seen at the ports and registers.
The arithmetic behind each field is in the specification, section 3. The
compact derivative of release 1.7 is the same netlist on a smaller outline,
so everything here holds for it too. Its pin places and port timing are
given in the integration notes, section 10.

1. Ports
========

All ports are listed in the next table. Every output is driven by a register
and every input goes straight into a register.

================  =====  =====  =======  ===================================================
Port              Dir    Width  Clock    Function
================  =====  =====  =======  ===================================================
``clk``           in     1      \-       Main clock, 950 or 850 MHz by speed grade
``rst_n``         in     1      clk      Reset of the clk domain, active low
``pclk``          in     1      \-       APB clock, 100 MHz, asynchronous to clk
``presetn``       in     1      pclk     Reset of the pclk domain, active low
``anc_tvalid``    in     1      clk      Anchor stream valid
``anc_tready``    out    1      clk      Anchor stream ready
``anc_tdata``     in     128    clk      Two anchor records, lane 0 in bits 63:0
``anc_tkeep``     in     16     clk      Byte enables, ``16'hffff`` or ``16'h00ff``
``anc_tlast``     in     1      clk      Last beat of a pass
``anc_tuser``     in     4      clk      Pass and level of the beat
``prop_tvalid``   out    1      clk      Proposal stream valid
``prop_tready``   in     1      clk      Proposal stream ready
``prop_tdata``    out    64     clk      One proposal record
``prop_tlast``    out    1      clk      Last beat of a frame
``apb_psel``      in     1      pclk     APB select
``apb_penable``   in     1      pclk     APB enable
``apb_pwrite``    in     1      pclk     APB write
``apb_paddr``     in     12     pclk     APB byte address
``apb_pwdata``    in     32     pclk     APB write data
``apb_pstrb``     in     4      pclk     APB write byte strobes
``apb_prdata``    out    32     pclk     APB read data
``apb_pready``    out    1      pclk     APB ready
``apb_pslverr``   out    1      pclk     APB error
``irq``           out    1      clk      Interrupt, active high, level
``scan_en``       in     1      clk      Scan shift enable, 0 in functional mode
``test_mode``     in     1      clk      Test mode, bypasses the reset synchronizers
``scan_in``       in     8      clk      Scan chain inputs
``scan_out``      out    8      clk      Scan chain outputs
================  =====  =====  =======  ===================================================

2. Anchor stream
================

2.1 Frame and pass order
------------------------

A frame is ten passes in this order: level 0 pass 1, level 0 pass 2, level 1
pass 1, and so on to level 4 pass 2. Both passes of a level carry the same
records in the same order, which is ascending anchor index. A pass holds
exactly ``LEVEL_SIZE`` records of its level. Records are taken in beat order
and, within a beat, lane 0 before lane 1. The last beat of a pass has
``anc_tlast`` set. A pass with an odd number of records ends with a beat whose
``anc_tkeep`` is ``16'h00ff``, which carries lane 0 only.

``anc_tuser`` gives the pass and level of every beat.

=====  ====================================
Bits   Field
=====  ====================================
2:0    Level, 0 to 4
3      Pass, 0 for pass 1 and 1 for pass 2
=====  ====================================

2.2 Anchor record
-----------------

Each lane carries one 64-bit anchor record. The deltas are signed fractions of
the anchor's size, as section 3.4 of the specification defines.

======  ============  ===================================================
Bits    Field         Meaning
======  ============  ===================================================
7:0     ``score``     Objectness score, signed INT8
15:8    ``dx``        Center offset in x, signed INT8
23:16   ``dy``        Center offset in y, signed INT8
31:24   ``dw``        Log width scale, signed INT8
39:32   ``dh``        Log height scale, signed INT8
55:40   ``index``     Anchor index, 3 x position + anchor number
63:56   \-            Reserved, ignored
======  ============  ===================================================

2.3 Flow control
----------------

``anc_tready`` is driven from a register and the block holds it high
through every pass once the pass has started. After the last beat of a pass
``anc_tready`` falls, and it rises again only when the block can take the
next pass at two records per cycle, so every pause falls before the first
beat of a pass. The pauses are the histogram zeroing after a reset or an
abort (128 cycles), the top-k select after pass 1 (144 cycles when a
candidate side is free), and the wait for a free candidate side before
pass 2. After the last beat of any other pass ``anc_tready`` is low for two
cycles.

Two cases pause a frame after its first beats. While ``CTRL.RUN`` is 0 a
frame start is held in the input register slice, with at most one beat
behind it, so a frame that arrives before software has set ``RUN`` pauses
until ``RUN`` is set. The beats held in the slice behind an erroneous beat
wait for the zeroing that follows the abort (section 2.4).

2.4 Stream errors and frame abort
---------------------------------

The block checks every beat of a frame and aborts the frame on the first beat
that breaks a check. Each check is made against the pass that the block
expects next in frame order, whatever ``anc_tuser`` says. The checks are listed
in the next table, with the interrupt status bit that each sets.

========  ====================================================================================================================  ==========
Error     Condition                                                                                                             Status bit
========  ====================================================================================================================  ==========
Sequence  ``anc_tuser`` differs from the next pass in frame order                                                               1
Count     ``anc_tlast`` with a record count other than ``LEVEL_SIZE``, or a beat that would take the count past ``LEVEL_SIZE``  2
Keep      ``anc_tkeep`` other than ``16'hffff``, or ``16'h00ff`` without ``anc_tlast``                                          3
========  ====================================================================================================================  ==========

For the count check a beat holds two records when bit 8 of ``anc_tkeep`` is
set and one record otherwise, also when the beat fails the keep check. A beat
that breaks several checks sets the bit of each in the same cycle, and no check
takes priority over another. It is still one error, so the frame is aborted
once, one end beat is sent and ``DISCARD_COUNT`` rises by one.

On an error the block discards the erroneous beat and every later beat until a
frame start, counting them in ``DISCARD_COUNT``. A frame start is a beat whose
``anc_tuser`` is level 0 pass 1 and whose lane 0 ``index`` is 0. The other
beats discarded in the search are not checked and set no status bit. Inside
level 0 pass 1 a frame start breaks no check by itself and is taken as a
record of the pass, because ``index`` is not checked.

The input register slice holds up to two beats accepted after the erroneous
beat. They are checked or discarded only after the histogram zeroing that
follows the abort. A frame start among them waits in the slice, and
``DISCARD_COUNT`` counts the others after the zeroing.

A frame start that breaks a check inside a frame aborts that frame. The beat
is held in the input register slice until the abort has ended and is then
checked again as the first beat of the next frame. If it passes, it begins
that frame and is not discarded. If it breaks the keep check, or the count
check of level 0 pass 1, the new frame is aborted as well, with its own status
bits and end beat, and the beat is discarded. A frame start that breaks a
check while the block seeks one likewise begins a frame that is aborted at
once, and the beat is discarded.

Levels of the aborted frame that were complete keep running through NMS,
write their ``NMS_CYCLES`` and ``RESULT`` and set their level done bits, but
none of their proposals are sent. This holds for an error on the last beat
of the frame as well. The level in progress at the abort and the later
levels do not run NMS and set no level done bit. The aborted frame ends on
the proposal stream with one end beat whose ``empty`` and ``aborted`` bits
are set (section 3.2). Like any other last beat, it sets the
frame done bit and counts in ``FRAME_COUNT`` (section 4.2). After an abort the
histogram is zeroed again before the next frame's first beat is taken.

The same search for a frame start runs after every release of ``rst_n``, so a
detector head that resumes a frame in mid-pass is resynchronized at its next
frame. No end beat is sent for a frame cut short by ``rst_n``, because the
proposal receiver is reset with the block.

3. Proposal stream
==================

3.1 Order
---------

After the NMS of level 4 has ended, the kept boxes of the frame are sent on
the proposal stream, one per beat. The order is by score, highest first. On
equal scores a lower level goes first, and within a level the boxes keep
their NMS order. ``prop_tlast`` is set on the last beat of the frame. A frame
with no kept box sends exactly one end beat with ``empty`` set. The stream
obeys AXI4-Stream: once ``prop_tvalid`` is high it stays high with stable
data until ``prop_tready`` is sampled high.

3.2 Proposal record
-------------------

Corners are in pixels, with x1 <= x2 and y1 <= y2, as section 3.4 of the
specification defines.

======  ============  ===================================================
Bits    Field         Meaning
======  ============  ===================================================
10:0    ``x1``        Left edge
21:11   ``y1``        Top edge
32:22   ``x2``        Right edge
43:33   ``y2``        Bottom edge
51:44   ``score``     Score of the anchor, signed INT8
54:52   ``level``     Pyramid level, 0 to 4
55      ``empty``     End beat that carries no box
56      ``aborted``   End beat of an aborted frame
63:57   \-            Zero
======  ============  ===================================================

An end beat has every other field at zero and ``prop_tlast`` set.

4. Registers
============

4.1 APB access
--------------

The registers are 32 bits wide at word addresses. ``apb_paddr[1:0]`` is
ignored. Writes honour ``apb_pstrb`` byte by byte, and reads return the whole
word. The register file lives in the clk domain, so every access crosses to
clk and back and takes at least two wait states. ``apb_pready`` is high for
exactly one pclk cycle per access, in its access phase. An access to an address that
is not in the map completes with ``apb_pslverr`` and has no effect, and reads
there return 0. A write to a read-only register (access RO in section 4.2)
has no effect and completes with ``apb_pslverr`` from release 1.1. In release
1.0 it completes without an error. A write to ``NMS_MAX_EXCESS`` keeps its
action and completes without an error in both releases.

While the clk domain is in reset, every access completes with
``apb_pslverr``, read data 0 and no effect. The pclk side learns of that
reset through a synchronizer, so an access that the clk side finished within
two pclk cycles before ``rst_n`` fell may still end without an error. Its
write is then cleared by the reset.

``apb_pready`` is low from the third pclk edge after ``presetn`` falls until
``presetn`` is released, so no access completes after that edge. An access
in progress when ``presetn`` falls takes effect if the clk side takes it
before its synchronizer passes the fall of ``presetn``, and is dropped
without effect otherwise. When the answer of an access has reached the pclk
side by the second edge, ``apb_pready`` is high after that edge, also when
the master has already dropped ``apb_psel``, and the access completes at the
third edge with its read data and effect.

4.2 Register map
----------------

The global registers are in the next table. Reset values apply after
``rst_n``.

=======  ==================  ======  ==========  =========================================================
Offset   Name                Access  Reset       Fields
=======  ==================  ======  ==========  =========================================================
0x000    ``ID``              RO      0x5a52012N  [31:16] 0x5a52, [15:8] version 1, [7:4] revision 2,
                                                 [3:0] ``NMS_LANES``
0x004    ``CTRL``            RW      0           [0] ``RUN``
0x008    ``STATUS``          RO      \-          [0] ``IDLE``, [1] ``ZEROING``, [2] ``SEEKING``
0x00c    ``IRQ_STATUS``      RW1C    0           [0] frame done, [1] sequence, [2] count, [3] keep,
                                                 [4] cap reached, [9:5] level 0 to 4 done
0x010    ``IRQ_ENABLE``      RW      0           [4:0] same bits as ``IRQ_STATUS[4:0]``,
                                                 [5] all five level done bits
0x014    ``IMAGE``           RW      0           [10:0] ``XMAX``, [26:16] ``YMAX``
0x018    ``FRAME_COUNT``     RO      0           [31:0] frames ended on the proposal stream, end beats included
0x01c    ``DISCARD_COUNT``   RO      0           [15:0] beats discarded, saturating
0x020    ``NMS_MAX_EXCESS``  RO, W   0x00008000  [15:0] signed, largest per-candidate excess; any write,
                                                 whatever its strobes, sets it back to 0x8000
=======  ==================  ======  ==========  =========================================================

With six lanes ``ID`` reads 0x5a520126. The revision of earlier releases
is given in section 7. Reads return 0 in bits that no field names.

Each level l (0 to 4) has eight registers at 0x100 + 0x20 x l, in the next
table. The writable ones reset to 0.

=======  ================  ======  =============================================================
Offset   Name              Access  Fields
=======  ================  ======  =============================================================
+0x00    ``LEVEL_SIZE``    RW      [15:0] records per pass, 1 to 65535
+0x04    ``GRID``          RW      [7:0] ``GRID_WIDTH`` positions per row (0 stands for 256),
                                   [15:8] ``STRIDE``
+0x08    ``ANCHOR0``       RW      [9:0] width, [25:16] height of anchor 0
+0x0c    ``ANCHOR1``       RW      Anchor 1, as ``ANCHOR0``
+0x10    ``ANCHOR2``       RW      Anchor 2, as ``ANCHOR0``
+0x14    ``SELECT``        RW      [9:0] ``TOPK``, [23:16] ``MIN_SIDE``, [31:24] ``IOU_THRESHOLD``
+0x18    ``NMS_CYCLES``    RO      [31:0] cycles of the level's last NMS
+0x1c    ``RESULT``        RO      [7:0] kept boxes, [17:8] candidates dropped by a cap, without
                                   the slots that ``MIN_SIDE`` dropped before
=======  ================  ======  =============================================================

``STATUS.IDLE`` is 1 when no frame is in progress: the block is looking for
a frame start, and every earlier frame has ended on the proposal stream.
``IDLE`` falls three cycles after a frame start is taken on the anchor
port, while the beat passes the input slice. A frame start held while
``RUN`` is 0 begins no frame, so ``IDLE`` can be 1 while it waits. ``IDLE``
is 0 while ``ZEROING`` is 1. ``ZEROING`` is 1 while the histogram is being
zeroed. ``SEEKING`` is 1 whenever the block looks for a frame start (after
the zeroing, between frames and while a frame start waits for ``RUN``),
whether or not beats arrive.

``TOPK`` values above 512 act as 512, and 0 keeps no candidate.
``NMS_CYCLES`` and ``RESULT`` are written when the level's NMS ends. A level
without candidates (``TOPK`` 0, or every box under ``MIN_SIDE``) ends its NMS
at once, writes ``NMS_CYCLES`` 0 and its ``RESULT``, and sets its done bit.

The frame done bit is set by every beat that leaves with ``prop_tlast``, the
end beat of an empty or aborted frame included, in the cycle after that beat
is taken, so ``irq`` rises two cycles after the handshake. The cap bit is set
whenever a cap drops a candidate. The error bits are set as section 2.4
describes.

The done bit of level l, ``IRQ_STATUS[5 + l]``, is set in the cycle in
which the level's NMS ends, the cycle that writes its ``NMS_CYCLES`` and
``RESULT``, so that software can read both before the next frame's same
level writes them again. It is set once in every frame in which that
level's NMS ends. Level 4's NMS can end a few cycles after level 3's, so
both bits can be set before software reads either, and each bit tells which
``RESULT`` is new. A clear honours the byte strobes as every write does, so
bits 8 and 9 are cleared only with ``apb_pstrb[1]`` set and bits 5 to 7
only with ``apb_pstrb[0]``.

``irq`` is the registered OR of the bits of ``IRQ_STATUS[4:0]`` that are
set in ``IRQ_ENABLE[4:0]`` and, while ``IRQ_ENABLE[5]`` is 1, of the bits of
``IRQ_STATUS[9:5]``, so it rises one cycle after the status bit.

4.3 Configuration changes
-------------------------

The level registers and ``IMAGE`` are copied into a shadow when the block
takes the first beat of each level's pass 1, and that copy serves the level
through pass 2 and NMS. A write therefore takes effect from the next level
that starts, and one level never mixes two settings. A frame start held
while ``RUN`` is 0 takes the settings in force when ``RUN`` is set. Software
that changes more than one register must first clear ``CTRL.RUN`` and wait
for ``STATUS.IDLE``. With ``RUN`` at 0 the block finishes the frame in
progress and takes no new frame start. Beats that are not a frame start are
still discarded while the block seeks one.

4.4 Per-candidate excess
------------------------

Each NMS candidate has a budget of ceil(kept / ``NMS_LANES``) + 6 cycles,
where kept is the level's kept count when the candidate starts. A candidate's
cycles run from the cycle in which the engine takes it to the cycle in which
it takes the next candidate of the level, or to the end of the level's NMS
for the last one. ``NMS_MAX_EXCESS`` holds the largest value of cycles minus
budget over every candidate since reset or since it was last written.
``NMS_CYCLES`` of a level is the sum of its candidates' cycles.

5. Resets
=========

Each reset pin is sampled by a three-stage synchronizer in its own domain,
which synchronizes its fall as well as its release. The port handshake
registers (``anc_tready``, ``prop_tvalid`` and ``apb_pready``) take the
second stage, so they are low from the third edge of their clock after the
pin falls, and a transfer can still complete at the first three edges. The
rest of the domain is cleared one edge later, so no port accepts a transfer
while the logic behind it is in reset.

The next table gives the minimum length of each reset and what it does alone.

===========  ===========================  ===============================================================
Reset        Minimum low time             Effect alone
===========  ===========================  ===============================================================
``rst_n``    8 pclk cycles and 8 clk      Clears every clk-domain register, configuration included.
             cycles (80 ns at 100 MHz)    Abandons the frame in progress with no end beat.
                                          ``anc_tready`` stays low until the histogram zeroing has
                                          ended, 128 cycles after the synchronizer releases.
                                          ``prop_tvalid`` stays low until two cycles after release.
                                          APB accesses meanwhile end with ``apb_pslverr``.
``presetn``  8 pclk cycles and 8 clk      Clears the APB bridge. An access in progress ends as
             cycles (80 ns at 100 MHz)    section 4.1 says. Streaming, the configuration and
                                          ``irq`` are not affected.
===========  ===========================  ===============================================================

Both resets together act as each alone. The first APB access after either
reset ends, and the first beat after ``anc_tready`` rises, are handled
normally.

6. Shared resources
===================

Requests that meet on one resource have the outcomes listed in the next
table.

===================================  =================================================================
Case                                 Outcome
===================================  =================================================================
One histogram bin, or two bins of    Every update is counted. Updates of any bins in the same
one memory row, updated in           memory row in consecutive or alternate cycles are forwarded
consecutive or alternate cycles      from the youngest write in flight, whole row at once.
Both lanes of a beat in one bin      Lane 0 is counted, or takes its write position, before lane 1.
Two records in bin T in one beat     The quota is handed out in arrival order, lane 0 first.
Pass 2 and NMS on the candidate      Never shared. A level writes one side of the banks, or both
banks                                for a wide level, and pass 2 waits before its first beat
                                     until NMS has released the side.
Candidate write and kept-box read    Separate memories, never shared.
Keep of one candidate and the        The next candidate compares against the new box in its
next candidate's first compare       first compare.
Proposal merge and the next          The next frame's first keep waits until the merge has read
frame's first keep                   every entry of the frame.
Configuration write during a level   Takes effect from the next level (section 4.3).
APB access and clk-domain reset      Completes with ``apb_pslverr`` and no effect.
Read-only write and clk-domain       Completes with ``apb_pslverr`` and no effect (release 1.1). An
reset                                access that the clk side finished just before ``rst_n`` fell
                                     (section 4.1) ends with the register file's error, so the
                                     write never ends without ``apb_pslverr``.
Read-only write as the first access  Completes with ``apb_pslverr`` and no effect (release 1.1), as
after either reset                   at any other time.
APB access and pclk-domain reset     As section 4.1 says.
``NMS_MAX_EXCESS`` write and an      The write wins, and the update of that cycle is lost.
update in the same cycle
``IRQ_STATUS`` clear and a new       The new event wins, and the bit stays set.
event in the same cycle
Several interrupt events in the      Every event sets its own bit.
same cycle
Several checks broken by one beat    Every broken check sets its bit, with no priority. One abort, one
                                     end beat and one discarded beat (section 2.4).
Error on a frame start inside a      The frame in progress is aborted, and the beat is checked again as
frame                                the first beat of the next frame (section 2.4).
Error on the last beat of a frame    The frame is aborted. Its complete levels run through NMS, and
                                     only the end beat is sent.
===================================  =================================================================

7. Releases
===========

The next table lists what changed at the ports and registers in each
release.

=======  ==========  ===========================================================
Release  ``ID``      Change
=======  ==========  ===========================================================
1.0      0x5a52010N  First release.
1.1      0x5a52011N  A write to a read-only register completes with
                     ``apb_pslverr``. ``ID[7:4]`` holds the revision. Made as
                     an ECO on the layout of release 1.0.
1.2      0x5a52011N  New layout of the release 1.1 function, with the same
                     pins, pin order, outline and obstructions. ``ID`` is
                     unchanged.
1.3      0x5a52011N  950 MHz grade of the same function, in a new layout
                     that is also signed off at 850 MHz. Pins, pin order,
                     outline, obstructions and ``ID`` are those of release
                     1.2.
1.4      0x5a52011N  New layout of the release 1.3 function with spare cells
                     for metal-only changes, signed off at 950 and 850 MHz.
                     Pins, pin order, outline, obstructions and ``ID`` are
                     those of release 1.3.
1.5      0x5a52012N  Level done interrupts (section 4.2), signed off at 950
                     and 850 MHz. A metal-only change of release 1.4 that
                     keeps its base layers, pins, pin order, outline,
                     obstructions and abstract.
1.6      0x5a52012N  New base layers of the release 1.5 function with every
                     SRAM clock gated, signed off at 950 and 850 MHz. Ports,
                     registers, pins, outline, abstract and ``ID`` are those
                     of release 1.5.
1.7      0x5a52012N  Release 1.6's block, and a compact derivative of it with
                     the same ports, registers and pin order on a smaller
                     outline.
1.8      0x5a52012N  Complete levels of an aborted frame reach NMS ahead of
                     the abort, and ``STATUS.IDLE`` stays 0 until a frame's
                     proposals have left (section 7.2). New layouts of the
                     block and the derivative. Ports, registers, pins,
                     outlines, abstracts and ``ID`` are those of release 1.7.
=======  ==========  ===========================================================

The rest of this document gives release 1.8. Releases 1.5 to 1.7 differ
from it only as section 7.2 says, and release 1.4 also as section 7.1 says.
``ID`` does not tell releases 1.5 to 1.8 apart.

7.1 Differences of release 1.4
------------------------------

Release 1.4 is still in the field. It has no level done interrupts and
differs from release 1.5 only as the next table shows. Software can tell
the two apart by ``ID[7:4]``.

=========================  ===============================================================
Register, field or port    Release 1.4
=========================  ===============================================================
``ID``                     Revision 1 in ``ID[7:4]``, so ``ID`` reads 0x5a520116 with six lanes
``IRQ_STATUS[9:5]``        Reserved, read 0
``IRQ_ENABLE[5]``          Reserved, read 0
``irq``                    Registered OR of ``IRQ_STATUS[4:0] & IRQ_ENABLE[4:0]`` only
=========================  ===============================================================

7.2 Differences of releases 1.0 to 1.7
--------------------------------------

In releases 1.0 to 1.7 a level whose pass 2 ends in records that are not
survivors is reported as done to the ingress up to four cycles before its
end reaches NMS. Two outcomes follow, which release 1.8 does not have:

- An error in those cycles, or a frame start that is aborted at once, can
  queue the abort ahead of the complete level. The level's kept boxes are
  then sent with the next frame, or a complete frame is replaced by an end
  beat with ``empty`` and ``aborted`` and a frame of its last level alone.
- ``STATUS.IDLE`` can read 1 for up to four cycles after the last beat of a
  frame whose level 4 ends so, while its proposals are still to come.
