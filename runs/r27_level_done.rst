=========================================================
r27 and r28: level done interrupts as a metal-only change
=========================================================

Runs r27 and r28 made the release 1.5 change (specification, section 14)
in metal and vias alone on the routed database of release 1.4 (DEF md5
c3819f06), with the patch ``eco/level_done.patch``, and signed off the
change's configurations. Neither passes at 950 MHz, so release 1.5 is not
released. Both runs come from working trees on the release 1.5 scripts
(r27 from commit 33900d3 with the netlist bench's ``ID`` patched by hand,
r28 from commit 9aa03d2) and the layout of release 1.4 built by ``make``.
Neither is a ``make signoff`` from a clean checkout.

1. Change
=========

The patch adds ``IRQ_STATUS[9:5]``, one level done bit per level set by
the cycle that writes that level's ``RESULT``, ``IRQ_ENABLE[5]``, the new
term of ``irq`` and revision 2 in ``ID``. The clear of bits 8 and 9 takes
``apb_pstrb[1]``, found by the patched testbench on the first form of the
patch, which took every clear from ``apb_pstrb[0]``:

.. code-block:: text

   register 0x00c: expected 000003f1 under mask ffffffff, got 000000f1

The patched testbench passed 16 of 16 items on the patched copy and failed
every run on the register file of release 1.4 (``first APB read of ID after
power-on reset: data 5a520116``). Planted faults of the level bits (a new
flip-flop that loads only on another event, a clear that wins over an
event, the old enables, a combinational ``irq``) were each caught by the
bench or the unit bench.

2. Edit
=======

The first plans copied the synthesis's cones, 8 to 51 cells for each read
data bit, and a join test accepted joins that did not hold (it checked
containment on one side only). The search of section 12.5 then rebuilt the
read data bits from routed decodes, but some of its circuits held on the
search's patterns alone and failed the final check at 1 to 4 of 16,384
patterns (a read of ``IRQ_STATUS`` with ``request_valid`` low, among
others). Counting narrow buses through their values, a second and a wide
third pattern set, and nets taken as carried only where they agree on the
second set removed these. The last plan (r28) passed its check on a fourth
set with no input differing and no net undriven.

========================  =====  ========================================
Edit of r28               Count  Note
========================  =====  ========================================
Changed inputs            13     6 new flip-flops, 6 read data bits, irq
Spares used               92     39 NOR2x1, 20 NAND2x1, 14 INVx2,
                                 8 AOI22x1, 5 OAI22x1, 6 SDFHx1
Nets rerouted             214    of them 46 lose a pin
Legs, median and 90%      13.6,  from each spare pin to the nearest pin
                          35.7   of its net, 1,050 legs
Longest leg               139.6  um
Cells added, removed,     0      
moved, resized
========================  =====  ========================================

The new flip-flops take free-running leaf nets (``clknet_leaf_82``,
``_92``, ``_106`` and ``_139``), as the status bits of release 1.4 do.
In r27 each chain took three, and their clock, scan enable and scan input
legs ran up to 143 um to chain flip-flops on other leaf nets. In r28 a chain
costs 20 um of leg for each new flip-flop that it already has, so chain 1
takes five and chain 2 one. The scan shift passed through all eight chains
in both runs (1,120 to 1,124 flip-flops in r27).

3. Masks
========

Against release 1.4, the finished DEF of r27 differs as the next table
gives. COMPONENTS, PINS and SPECIALNETS are equal. Above M4 wires and vias
are only taken off: the dead wires of four nets that lose their only load
(the old ``irq`` input ``_045814_`` and the scan nets ``_006645_``,
``_007243_`` and ``_008799_``). A stub cut at M4 instead left a landing of
0.0018 um2 on M4 under the minimum area, which the router marked.

=====  ========  =====  ====
Layer  Removed   Added  Nets
=====  ========  =====  ====
M1     221       312    205
V1     221       312    205
M2     486       1419   211
V2     121       596    203
M3     223       3180   203
V3     17        1496   174
M4     53        2259   174
V4     10        0      4
M5     35        0      4
V5     8         0      2
M6     18        0      2
V6     4         0      1
M7     6         0      1
=====  ========  =====  ====

The frozen check passed in r27 with base layers, pins, outline, M8, M9, V7
and V8 held.

4. Timing
=========

The flow's timer on extracted wires gives the changed endpoints of r28 in
the specification's section 14.4. The read data bits 4, 5, 6, 8 and 9 miss
setup at 950 MHz by 10 to 86 ps and pass at 850 MHz by 38 ps or more. Run
r27 was within a few picoseconds of these.

5. Checks
=========

On r27's netlist and database ``make eco-metal-checks eco-metal-own``
passed: the scan shift through all eight chains, the four-state simulation
from five starts (after the netlist bench took ``ID`` 0x5a520126, which its
first run missed), the view check at both grades, ``make clock-balance``,
``make hold-report`` and ``make release-compare`` against release 1.4, whose
abstract is equal in pins, pin order, outline and obstructions. The timing
models differ by up to 123.5 ps on ``clk`` arcs, from the far clock legs,
6.6 ps on ``rst_n`` and under 1 ps elsewhere. ``make eco-metal-equiv``
proved r27's netlist equal to the patched RTL in its three chained proofs.

6. Sign-off
===========

.. code-block:: text

   SIGNOFF FAIL zouk_rpn_metal_950 (not signed off): 27 passed; failed: slack, clocks, electrical; not applicable: antenna, rebuilt, levels, record

The r27 run at 950 MHz failed setup (-45.9 ps at ``response_read_data_q[8]``,
3 of 19,627 endpoints), the clock slew at TT (159 ps at the far spare
flip-flop's clock pin, 18 pins over 60 ps) and the data slew at SS (43
pins, worst 0.483 ns at a spare AOI22's input against 0.32 ns). Frozen,
equivalence, RTL, bench, coverage, mutants (no survivor), the fault of the
release 1.4 register file, gate simulation, LVS, DRC, power and drop
passed. Its 850 MHz run was stopped for r28.

Run r28 signed off the change with the short clock legs at both grades:

.. code-block:: text

   SIGNOFF FAIL zouk_rpn_metal_950 (not signed off): 27 passed; failed: slack, clocks, electrical; not applicable: antenna, rebuilt, levels, record
   SIGNOFF FAIL zouk_rpn_metal (not signed off): 28 passed; failed: clocks, electrical; not applicable: antenna, rebuilt, levels, record

At 950 MHz setup misses by 46.9 ps at ``response_read_data_q[8]`` (3 of
19,627 endpoints, 90.4 ps in all). The worst path (specification, section
14.4) spends 107 ps in a spare OAI22 and NAND2 and about 90 ps more in the
read multiplexer's NOR4xp25, whose net now also runs to the spare. At 850
MHz setup passes. At both grades 13 pins break the data slew limit (worst
0.486 ns at ``spare_g03_05_AOI22x1_0/A1`` against 0.32 ns), and 16 clock
pins the clock slew limit at TT (104 ps at ``spare_f08_08_SDFHx1_0/CLK``
against 60 ps), the new flip-flops' leaf nets taking legs of up to 25 um.
Every other check passed, frozen (no cell added, removed, moved or
resized, 214 nets rerouted), equivalence, RTL, mutants, the fault, bench,
coverage, gate simulation, DRC, LVS, power (83.9 mW at 950 MHz, as release
1.4) and drop (1.06% at 950 MHz) among them. Hold is +11.1 ps at FF in
both modes, as in release 1.4, and both runs wrote their figures to
``runs/signoff.csv`` with ``--record``.

On r28's netlist and database the scan shift passed through all eight
chains (1,120 to 1,126 flip-flops), the four-state simulation from five
starts, the view check at both grades (none of 1,140 figures over 5 ps),
``make clock-balance``, ``make hold-report``, ``make release-compare``
(abstract equal; models up to 128.0 ps apart on ``clk`` arcs, 6.6 ps on
``rst_n``, under 1 ps elsewhere) and ``make eco-metal-equiv``, equivalent
in its three proofs. The layout picture of r28 is
``zouk_rpn_level_done.png``.

7. What failed and what was not done
====================================

- Setup at 950 MHz on five read data bits, from reused weak drivers that
  now also drive the legs to their spares. No spare buffer ahead of a leg,
  nor a patch away from such a driver, was tried.
- Data slew on 13 pins and clock slew on 16 pins at both grades, from long
  legs of x1 spares and of the new flip-flops' clock pins.
- The timing models differ from release 1.4's by up to 128 ps on ``clk``
  arcs, where the change should leave them.
- Read data bit 5 took a cone of 29 cells, 10 deep, and ``irq_q``,
  ``level_done_enable_q`` and ``level_done_q[4]`` went past the allowed
  depth (section 14.3).
- The dead wires on M5 to M7 were taken off, so those masks change.
- The plan takes 10 to 12 minutes, most of it in the search.
- Neither run is a ``make signoff`` from a clean checkout, and the base
  configurations were not run again with them (run r26 signed them off on
  the same layout).
