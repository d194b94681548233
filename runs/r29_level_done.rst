=================================================
r29: level done interrupts, re-made at the joins
=================================================

Run r29 is ``make signoff`` from a clean checkout of commit aab74fe beside
the locked limits. It built release 1.4 from the sources, signed it off,
applied the level done change (specification, section 14) in metal and
vias alone on its routed database, and signed the change off at both
grades. The layout of the change is the third one made (runs r27 and r28,
``r27_level_done.rst``, were the first two) and differs from them in where
the new terms join the old paths, how legs are driven and how dead wires
are cut.

1. Causes and fixes
===================

The first layouts joined each read data bit at an input of the AOI21 ahead
of its register and hung legs on the read multiplexer's NOR4xp25 drivers,
which took about 90 ps more each. Read data bit 4 went from +338.9 to
-86.1 ps at 950 MHz. Each changed register input now keeps its old path to
the last gate and joins it at the register with an XOR2, or an INV and a
NAND2, from the spares nearest the register. The other input of the join,
the side net, is built from registers and from gates' nets that leave 150
ps of slack and settle by 450 ps at SS on the base, so that no weak driver
of the old path takes a leg (``flow/net_timing.tcl``).

Legs up to 139.6 um on x1 spares and on a scan flip-flop's output broke the
data slew limit on 13 pins, and a new flip-flop 111 um from its leaf net's
sinks took ``clknet_leaf_139_clk`` from 24.5 to 107.2 ps at TT, so all 16 of
its sinks broke the clock slew limit. A net whose legs would take its
driver past 240 ps at SS (75% of the limit) now gets a spare BUFx4 beside
its driver, a new flip-flop stands within 20 um of the chain flip-flop
whose leaf clock it takes, and a scan net that also drives logic reaches a
new scan input through a spare HB1xp67.

Dead wires that climbed above M4 were taken off whole, so M5 to M7 and V4
to V6 changed. They are now cut at the pin end, at the lowest via of a
stack where a longer cut would leave a landing under the minimum area, and
the rest stays on its driver as a stub.

2. Edit
=======

The next table gives the edit of r29 beside r28's.

=============================  ===========================  ===========================
Item                           r28                          r29
=============================  ===========================  ===========================
Spares used                    92                           119: 32 NAND2x1, 27 NOR2x1,
                                                            25 INVx2, 11 AOI22x1,
                                                            2 OAI22x1, 1 XOR2x1,
                                                            10 BUFx4, 5 HB1xp67, 6 SDFHx1
Cells on an old path           2 (at the AOI21's input)     1 or 2, at the register
Nets rerouted                  214                          217
Legs, median, 90%, longest     13.6, 35.7, 139.6 um         14.6, 36.8, 142.8 um (the
                                                            longest on a BUFx4)
New flip-flops' clock legs     up to 111 um                 0.3 to 4.4 um
Chains                         1,120 to 1,126               1,120 to 1,125
Layers changed                 M1 to M7, V1 to V6           M1 to M4, V1 to V3
Cells added, removed,          0                            0
moved, resized
=============================  ===========================  ===========================

Legs are taken from each spare pin to the nearest pin of its net, or from a
new net's driver, as the plan estimates them. Nine nets take a buffer: two
xp25 gates of the read decode, another gate of the decode and a register,
three new flip-flops whose legs to the read data joins run up to 143 um,
and two spare gates. Read data bit 5, whose decodes the layout lacks, found
no side net on the first search; its side net is the NOR of bit 4's side
net (the read of ``ID``) and one term for each new flip-flop in its
support, 12 cells in all. The plan took about 15 minutes.

``make eco-metal-masks`` compared the finished DEF with release 1.4's:

=====  =======  =====  ====
Layer  Removed  Added  Nets
=====  =======  =====  ====
M1     235      354    215
V1     235      354    215
M2     599      1459   217
V2     131      567    204
M3     253      2859   204
V3     15       1281   166
M4     34       1969   166
=====  =======  =====  ====

No shape of a signal net changes on V4 to V8 or M5 to M9, and the frozen
check held them.

3. Timing
=========

``make eco-metal-ends`` gave the changed endpoints at SS with the flow's
timer (specification, section 14.4). At 950 MHz the worst is read data bit
5 at +25.1 ps (release 1.4: +200.0 ps), and every side path leaves 275 ps
or more. The old paths lose 87 to 175 ps, up to three cells' worth for one
or two cells: the old path's last gate drives the leg to a join 1 to 17 um
away, and the slower slew at the register's input raises its setup time.

.. code-block:: text

   u_registers.response_read_data_q[5]$_DFF_P_/D  ...  950 setup 25.1 (200.0)
     old path through spare_g02_05_INVx2_1/A            25.1
     side path through spare_g03_05_NAND2x1_1/B         275.8

``make eco-metal-leaves`` gave the leaf nets at TT: the six that take a new
flip-flop rise by 0.9 to 2.5 ps, the worst of them to 28.0 ps, and some
gated leaves of the register file rise by up to 4.2 ps from coupling to
the new wires. No leaf passes release 1.4's worst, 50.2 ps.

4. Sign-off
===========

.. code-block:: text

   SIGNOFF PASS zouk_rpn_950: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS zouk_rpn: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS zouk_rpn_metal_950: 30 passed; not applicable: antenna, rebuilt, levels, record
   SIGNOFF PASS zouk_rpn_metal: 30 passed; not applicable: antenna, rebuilt, levels, record

``make signoff`` from a clean clone of aab74fe took 135 minutes. At 950 MHz
setup at SS is +52.4 ps, at a decoder path that the change leaves alone, as
in release 1.4, and +176.4 ps at 850 MHz. Hold at FF is +7.1 ps in both
modes. No data pin passes 0.32 ns at SS (worst 0.287 ns, at a register's
scan enable that the change does not touch), and no clock pin passes 60 ps
at TT (worst 32.5 ps, on a gated leaf of the register file). Frozen passed
on base layers, pins, outline, M5 to M9 and V4 to V8, with no cell added,
removed, moved or resized and 217 nets rerouted. Equivalence, RTL, mutants
(30 of 30 and 20 of 20 caught), the fault of the release 1.4 register file,
bench, coverage (98.97% of lines), gate simulation, DRC, LVS, power (83.9 mW
at 950 MHz, 79.9 mW at 850 MHz) and drop (1.06% at 950 MHz) passed, and the
run wrote the change's figures to ``runs/signoff.csv``. The own checks that
``make signoff`` runs on the change passed: the cell audit, the scan shift
through all eight chains, the four-state simulation from five starts, the
view check at both grades (none of 1,140 figures over 5 ps), the clock
balance, the hold classes, the release comparison, the endpoints and leaves
of section 3, and ``make eco-metal-equiv``, equivalent in its three proofs.
``r29_signoff_summary.txt`` holds the checks' lines. The layout picture of
the change, with the spares that it uses marked, is
``zouk_rpn_level_done.png``.

5. Models
=========

``make release-compare`` found the abstract equal to release 1.4's and
three model arcs more than 5 ps apart, all at SS. The fast model is within
5 ps of release 1.4's on every arc.

=====================================  ========  ========================================================
Arc                                    Change    Cause
=====================================  ========  ========================================================
``clk`` ``minimum_period``             +16.9 ps  The flow's worst register path is now read data bit 5
                                                 (+25.1 ps at 950 MHz, release 1.4: +42.0 ps)
``prop_tdata[1]`` from ``clk``,        +10.9 ps  The output net of ``_045886_`` gains 1.2 fF of
both arcs                                        coupling to a buffered leg of a new flip-flop and to
                                                 a side net that run beside it
=====================================  ========  ========================================================

6. What failed and what was not done
====================================

- Hold at FF is +7.1 ps in both modes, against +11.1 ps in release 1.4, on
  the scan path from ``level_done_q[3]`` to its chain neighbour
  ``u_ingress.level[1]``, which takes a scan net that drives the scan path
  alone and so no hold cell.
- Spares are chosen nearest the middle of their pins, not by each cell's
  worst leg. The legs pass the slew limit only where a buffer carries them.
- Three arcs of the slow model move by more than 5 ps (section 5).
- Section 14.4's 55 ps a cell holds for the join's cells but not for the
  old path as a whole, which loses up to 175 ps for two cells.
