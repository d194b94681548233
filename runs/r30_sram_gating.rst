==================================================
r30 to r33: SRAM clock gating on new base layers
==================================================

Runs r30 to r33 made release 1.6 (specification, section 15): release
1.5's function in the sources, a clock gate on each of the thirteen SRAM
macro clock pins, revision tie cells and kept read selects and write
decodes, on a new layout with release 1.4's pins, outline, macro places and
spare clusters. Runs r30 and r31 are sign-offs at 950 MHz of working
layouts, r32 is the release run and r33 the metal-only trial.

1. Power
========

``make power-breakdown`` on release 1.4's release run (r26), whose layout
release 1.5 kept, gave 33.25 mW of 83.90 mW at 950 MHz in the thirteen macro
clock pins, 44.00 mW in the flat macro figure and 6.65 mW in everything
else. The gates cut the first part to 3.69 mW in run r32:

==========================  =============  =============  =============  =============
Part (mW)                   r26, 950 MHz   r26, 850 MHz   r32, 950 MHz   r32, 850 MHz
==========================  =============  =============  =============  =============
Flat macro figure           44.00          44.00          44.00          44.00
Macro clock pins            33.25          29.74          3.69           3.36
Macro leakage               1.42           1.42           1.42           1.42
Clock buffers               2.41           2.16           2.25           2.01
SRAM clock gates            \-             \-             0.03           0.02
Flip-flops and latches      1.81           1.63           1.82           1.64
Register clock gates        0.50           0.45           0.49           0.44
Other cells                 0.52           0.47           0.51           0.47
``power_mw``                83.90          79.87          54.20          53.37
==========================  =============  =============  =============  =============

2. First layout (r30)
=====================

Run r30 signed off the first layout of the gated RTL at 950 MHz (commit
4499204): ``power_mw`` 54.33 mW, setup +43.7 ps, hold +12.1 ps, and three
failures:

.. code-block:: text

   fail synchroniser/u_clk_reset.stage3_q: ... stage 1 of 2 (u_apb.u_clk_reset_sync.stage1_q)
        must feed one flip-flop of its own clock and nothing else, and feeds scan_lockup_0, ...
   fail drop/VDD: 2.0879 % (at most 2), 14.6 mV at u_histogram0.flight1_address[2]$_DFF_P_ (88.992, 48.87)
   fail drop/VSS: 2.1069 % (at most 2), 14.7 mV at u_histogram0.row_bin[2]$_DFF_P_ (88.965, 49.14)
   fail power_mw: 54.333, recorded as 83.903 (within 1.68)

The synchronizer of the clk domain's reset state in the APB bridge takes
its D through the reset bypass multiplexer, so the scan stitcher did not
see it as a first stage and put it ahead of the lock-up latch. First
stages are now also found by name (``*_sync.stage1_q*``) and kept off the
latch. The drop stood at the east side of histogram 0's register file,
where ten BUFx12 first stages of the SRAM chains stacked beside the branch
buffer on rows fed from one side. They now stand 8 um out toward their pins.
The record failed because power fell by design, and the release run renews
it. The mutants check passed with one survivor (number 91, a wider candidate
bank gate enable), section 6.

3. Second layout (r31)
======================

Run r31 (the working tree after 4499204, with both fixes) passed the
crossings and the drop (0.93% and 1.04%) and failed two other checks:

.. code-block:: text

   fail fanout/func/SS: 1 pins over; worst clkbuf_leaf_2_clk/Y 29 (at most 24)
   fail port_skew/func/SS/clk: 0.061157 ns (at most 0.0526), u_anchor_slice.skid_data_q[144]$_DFF_P_/CLK
        at 0.1792, mean 0.2403; 1 of 323 port registers over

Both came from the anchor slice's clock gates, which releases 1.4 and 1.5
hung one level up the tree: fifteen of them landed on one net, and the
original skid gate, with one register left after the copies, clocked it 61
ps early. The same layout also put 559 hold cells on functional paths within
one clock, 243 of them on the paths out of the slice. The run was stopped
after these results. Four layouts of trial flows then went through to
``make hold-report``:

=====================================  ==========  ==========  =====
Trial flow                             Functional  SRAM input  All
=====================================  ==========  ==========  =====
As r31                                 559         151         1,078
Tree skew bound 20 ps (also at 12)     531         80          1,081
Anchor slice gates left on leaves      259         107         994
First stages beside the branch buffer  545         380         1,289
=====================================  ==========  ==========  =====

The slice's gates now stay on their leaves. The port inputs take the cells
that the slice's outputs took, and no net exceeds the fanout limit. The
tree skew bound stays at 30 ps, since 20 ps gave as many cells.

4. Release run (r32)
====================

Run r32 was ``make signoff RECORD=--record`` from a clean checkout of
commit f1ed0df beside the lock, 74 minutes, rc 0:

.. code-block:: text

   SIGNOFF PASS zouk_rpn_950: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS zouk_rpn: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Before it, the register file kept its write decodes as named nets and the
revision tie cells got one instance path whatever their value, which the
trial needed (section 5). ``runs/r32_signoff_summary.txt`` holds the check
lines of both configurations. The figures:

=================================  ===================  ===================  ===================
Figure                             950 MHz              850 MHz              r30, 950 MHz
=================================  ===================  ===================  ===================
``power_mw`` (goal)                54.20 (58.0)         53.37 (55.9)         54.33
Setup at SS, hold at FF            +43.6 ps, +12.5 ps   +167.6 ps, +12.5 ps  +43.7 ps, +12.1 ps
Static drop, VDD and VSS           0.88%, 1.16%         0.79%, 1.04%         2.09%, 2.11%
Data slew SS, clock slew TT        0.250 ns, 26.2 ps    same layout          \-
Gate enables, worst setup at SS    +481.2 ps            +605.2 ps            \-
SRAM leads at SS, extracted        45.2 to 55.9 ps      same layout          \-
Hold cells: functional, SRAM,      143, 353, 415, 950   same layout          \-
port input, all
=================================  ===================  ===================  ===================

The own checks passed: cell audit, scan shift (eight chains of 1,122 and
1,123), the four-state simulation from five starts, the view check (none of
1,140 figures over 5 ps at either grade), ``make clock-balance``, ``make
hold-report``, ``make gate-enables``, ``make release-compare`` (abstract
equal to release 1.5's, every arc moved) and ``make power-breakdown``.

5. Trial (r33)
==============

The first plans of the trial on the layout of the working tree rebuilt the
``CTRL`` write decode from address bits, 10 to 12 cells deep, and joined
revision 3 through the read data, because synthesis had merged
``ctrl_write`` into ``run_q``'s input logic and the planner took no net that
settles after 450 ps, while the kept read select arrives at 675 ps at SS.
With the write decodes kept, the kept nets taken as join points by their
slack alone, and a changed tie cell's load moved to the nearest net tied to
the new value, the plan on release 1.6's layout (run r33, commit acb275d)
used 8 spares and rerouted 24 nets:

============================================  ===========  ==========  ==========
Changed endpoint, setup at SS (ps)            Cells        950 MHz     850 MHz
============================================  ===========  ==========  ==========
``response_read_data_q[1]`` (release 1.6)     1 + 2        +202.0      +326.0
                                                           (+248.9)    (+372.9)
``mark_q``, new flip-flop                     4            +397.1      +521.1
``mark_q`` scan input                         0            +852.5      +976.5
============================================  ===========  ==========  ==========

The revision bit's single load moved from ``u_revision0``'s TIELO to
``u_revision1``'s TIEHI, 2.2 um away, with no cell. The masks M1 to M4 and
V1 to V3 change, M5 to M9 and V4 to V8 are held by the frozen table. The
trial's equivalence with the patched RTL, scan shift, four-state simulation
and view check passed. Sign-off lines:

.. code-block:: text

   SIGNOFF PASS zouk_rpn_trial_950: 30 passed; not applicable: antenna, rebuilt, levels, record
   SIGNOFF PASS zouk_rpn_trial: 30 passed; not applicable: antenna, rebuilt, levels, record

6. Open
=======

The SRAM input hold cells were traced and not repaired at their cause
(specification, section 15.4). Mutant 91, a candidate bank gate enable
widened by a stuck slot state, survives the sign-off's mutants check in
r30 and r32, within the bar, because it changes no port; the RTL's check
that fails four testbench runs on it is outside what that check reads. The
counts of hold cells moved by up to 250 between layouts of the same RTL, so
the table of section 3 judges flows by large differences only.
