====================================================
r34 to r38: compact derivative beside the block
====================================================

Runs r34 to r38 made release 1.7 (specification, section 16): a second
floorplan of release 1.6's netlist on a 194.4 x 151.2 um box, beside the
block, whose layout stayed release 1.6's. Runs r34 and r35 signed off the
first two layouts of the derivative, r36 gathers the trial layouts of its
clock tree, r37 is the release run and r38 the metal-only trial on the
derivative.

1. One set of scripts (commit 4ac175a)
======================================

``FLOORPLAN`` selects the block or the derivative. The histogram pair's
centre, the corner channel's reach and every pin span, which the block's
settings had given as figures, are derived from the outline and the macro
slots, and the floorplan check derives them again from the placed macros.
The block's plan file came out equal to release 1.6's, and its DEF equal
byte for byte (md5 6f611e19) after each change of the scripts in this
release: at 4ac175a, 7176944 and 529ab9a.

2. First layout (r34)
=====================

The first layout of the derivative (commit 4ac175a) routed globally with
no overflow after repair and met setup at every path group that the
floorplan sets (specification, section 16.6). It was signed off at both
grades: setup +42.2 ps at 950 MHz and +166.2 ps at 850 MHz, hold +11.6 ps,
``power_mw`` 54.39 and 53.53 mW, static drop 0.82% and 0.74%. Both
configurations failed one item:

.. code-block:: text

   FAIL  electrical   18 of 19 items passed
           fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[0]
   SIGNOFF FAIL zouk_rpn_compact_950 (not signed off): 27 passed; failed: electrical, record

After the tree stage the only buffer on ``scan_in[0]`` was a delay cell at
(56.9, 56.4) um, far from the port at the west edge's top, which the
restitched chain had left in front of its first flop, and setup repair
removed it as redundant, since scan inputs
are untimed in functional mode. The tree stage's repair now gives a scan
input that meets a flop's scan input a kept port buffer again (commit
7176944). On the block the step finds nothing to do.

3. Second layout (r35)
======================

Run r35 signed off the layout of commit 7176944 at both grades, with its
figures recorded:

.. code-block:: text

   SIGNOFF PASS zouk_rpn_compact_950: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS zouk_rpn_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup was +46.0 and +170.0 ps, hold +13.0 ps, ``power_mw`` 54.39 and
53.53 mW, drop 0.82% and 0.74%. The scan shift and the four-state
simulation passed, but ``make hold-report`` missed both bounds of the
plan:

=======================================  ===========  ===========
Class                                    Block, r32   r35
=======================================  ===========  ===========
Functional, within one clock             143          595
SRAM input                               353          155
Port input                               415          605
Total                                    950          1,439
=======================================  ===========  ===========

The repair at global route had inserted 800 hold cells on 131 endpoints,
against the block's 276 on 45. Their paths were mostly register to
register through one inverter, the worst group from ``u_decoder0``'s
output registers to ``u_candidate``'s write registers (111 cells). On one
of them the capture clock arrived 22.5 ps after the launch at FF, where the
block's same pair had 17 ps. The tree stage had built 174 buffers with a
mean insertion of 284 ps at SS, against the block's 227 and 255 ps: at the
block's cluster span of 50 um the derivative's denser registers filled each
cluster to its count with few buffers and long leaf nets.

4. Clock tree trials (r36)
==========================

Two layouts of commit 7176944 with the derivative's cluster settings
changed were made to the final stage with 4 threads:

=====  =========================  =======  ==========  =========  ======  ============
Trial  Change                     Buffers  Mean (ps)   Hold func  Hold    Setup (flow)
=====  =========================  =======  ==========  =========  ======  ============
r35    none (50 um, 20 sinks)     174      284.3       595        1,439   +21.0 ps
e1     cluster of 16 sinks        235      248.0       277        1,114   +27.9 ps
e2     cluster span of 35 um      213      266.9       216        1,025   +28.1 ps
=====  =========================  =======  ==========  =========  ======  ============

Both met the bounds. The span of trial e2 was taken, since it left the
fewest hold cells (commit 0757328, ``flow/settings/compact/cts.tcl``). Its
layout with 8 threads was byte for byte the trial's (md5 c12eb22d). On it
the SRAM leads were 42.8 to 54.5 ps at SS on extracted wires, the root
branches -2.4 to +0.8 ps at FF, and every gate enable had +523.5 ps of
setup or more at 950 MHz and +647.5 ps at 850 MHz. The first global route
of this layout ended 2 tracks over the adjusted capacity on 2 M6 edges
that still had free tracks, and its route after repair with none.

5. Release run (r37)
====================

``make signoff RECORD=--record`` ran from a clean checkout of commit
529ab9a beside the locked limits, from 04:54 to 06:54 (120 minutes), and
ended with rc 0. It built both layouts, signed off each at both grades and
ran the own checks of each (``r37_signoff_summary.txt`` holds every check
line):

.. code-block:: text

   SIGNOFF PASS zouk_rpn_950: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS zouk_rpn: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS zouk_rpn_compact_950: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS zouk_rpn_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The block's DEF was release 1.6's byte for byte (md5 6f611e19), its
figures those of run r32, and ``make release-compare`` found its abstract
and both models equal to release 1.6's (0 differences). The derivative's
DEF was that of the trial e2 (md5 c12eb22d). Its figures are given in the
next table, from the sign-off's report and the own checks.

================================  ==================  ==================
Figure                            950 MHz             850 MHz
================================  ==================  ==================
Setup at SS, hold at FF           +43.1 ps, +11.6 ps  +167.1 ps, +11.6 ps
``power_mw`` (goal)               54.35 (58.0)        53.49 (55.9)
Macro clock pins                  3.69 mW             3.36 mW
Static drop, VDD and VSS          0.68%, 0.63%        0.61%, 0.56%
Data slew at SS, clock slew       0.304 ns, 30.0 ps   same
Worst gate enable, setup          +523.5 ps           +647.5 ps
Placed instances, cell area       50,968, 6,841 um2   same
================================  ==================  ==================

``make derivative-compare`` found the same pins, edges and pin order as
the block's abstract, with 338 items of outline, obstructions and pin
places moved, and 1,722 and 1,725 differences in the slow and fast models
(the integration notes' section 10.3). The view check read the
derivative's views back at both grades and listed three of 1,140 figures
more than 5 ps from flat timing at each, all at ``scan_in[2]``:

.. code-block:: text

   scan_in[2]  slow    Setup   -23.39     -14.89      8.50
   scan_in[2]  slow    Hold    137.40     130.72      -6.68
   scan_in[2]  fast    Setup   -24.10     -18.67      5.43
   compare_views: 1140 figures compared, 3 differ by more than 5 ps

The check reports such figures and fails only where a view cannot be read
or disagrees with the netlist's ports, so it passed. ``scan_in[1]``, whose
buffer also stands about 127 um from the pin, differs by 3.5 ps.

6. Metal-only trial (r38)
=========================

``make trial FLOORPLAN=compact RECORD=--record`` made the trial of
release 1.6 on the derivative's routed database (commit 6b93610, whose
layout files are 529ab9a's). Its first run stopped in the metal route:

.. code-block:: text

   eco metal detailed route: 4 violations on changed nets, 81684 on held wires, 0 against the covers above M4
   Error: eco_metal_route.tcl, 250 the metal route left 4 violations on changed nets

All four were one changed net's new M4 wire beside the guard that the
route session draws around a short M4 stub of ``clknet_3_3__f_clk``, whose
non-default rule asks for more spacing. The guard reaches out by the
rule's whole spacing, so a wire at the rule's distance from the clock
wire still meets the guard. Such markers are now counted apart, and the
finish stage's check of the spliced layout, which sees the real wires,
found no violation. Both configurations then passed
(``r38_trial_signoff_summary.txt``):

.. code-block:: text

   SIGNOFF PASS zouk_rpn_compact_trial_950: 30 passed; not applicable: antenna, rebuilt, levels, record
   SIGNOFF PASS zouk_rpn_compact_trial: 30 passed; not applicable: antenna, rebuilt, levels, record

It used 10 spares, rerouted 30 nets and changed M1 to M4 and V1 to V3
only. At 950 MHz read data bit 1 keeps +230.9 ps (+274.5 ps before), the
new flip-flop +514.7 ps and its scan input +859.8 ps. The equivalence of
its routed netlist with the patched RTL, its scan shift, four-state
simulation and view check passed.

7. Scan input buffers (r39)
===========================

A working tree of commit 6c69679 gave every scan input of the derivative
whose loads all lie more than 20 um from its pin a kept buffer beside the
pin (``scan_in[1]`` to ``scan_in[3]``, 127.2, 128.7 and 42.9 um). The
layout's view check then had none of 1,140 figures over 5 ps at either
grade, and the flow's setup at the final stage was +31.5 ps (DEF md5
5c274d22). It changes the
derivative's layout, so it was not released and was not signed off; it
waits for the next release run.

8. Not checked
==============

No sign-off ran on the layout with the scan input buffers. The spare count
of 1,523 was not reached exactly (specification, section 16.3). No parent
was timed with the derivative's views.
