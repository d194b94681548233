=====================================================
r13 and r14: release 1.1 as an ECO on release 1.0
=====================================================

Release 1.1 makes a write to a read-only register end with
``apb_pslverr`` and sets the revision in ``ID[7:4]`` (interface document,
sections 4.1 and 7). It was made as an ECO on the routed database of
release 1.0, as the specification describes in section 12. Run r13 signed
off the ECO on the working tree of commit 6275ba7 and recorded its figures.
Run r14 is ``make signoff`` from a clean checkout of commit 5eb41cd, which
rebuilt release 1.0, signed it off, made the ECO again and signed it off.

1. Edit
=======

The comparison of the patched synthesis with the routed netlist found two
changed register inputs, and the edit stage placed four cells within
0.42 um of their targets.

.. code-block:: text

   eco: 2 changed inputs, 4 cells added, 0 removed, 17 nets rerouted
   eco: changed u_registers.response_error_q$_DFF_P_/D
   eco: changed u_registers.response_read_data_q\[4\]$_DFF_P_/D
   eco: eco_1_1_081180  NAND4xp25_ASAP7_75t_R  at (67.446, 89.910) um, 0.346 um from its target
   eco: eco_1_1_081181  AO32x1_ASAP7_75t_R     at (65.124, 95.310) um, 0.417 um from its target
   eco: eco_1_1_081182  AO21x1_ASAP7_75t_R     at (58.968, 97.200) um, 0.395 um from its target
   eco: eco_1_1_or_1    OR2x2_ASAP7_75t_R      at (65.502, 92.340) um, 0.216 um from its target
   eco edit detailed route: 0 violations
   eco eco_func: 0 cells added, 0 nets changed
   eco eco_shift: 0 cells added, 0 nets changed

The sign-off's frozen check measured the figures in the next table, each
equal to the count that the edit derives from the patch (specification,
section 12.3).

==============  =====  ====
Figure          Goal   r13
==============  =====  ====
cells_added     4      4
cells_removed   0      0
cells_resized   \-     0
cells_moved     0      0
nets_rerouted   17     17
==============  =====  ====

Ports, pins, pin order, outline, clock tree and placement showed no change.

2. Timing
=========

The worst slacks of the sign-off are given in the next table, for release
1.0 and for the ECO, both from run r14. The worst paths are those of
release 1.0, which the edit does not touch.

=============  ======  ============  ============
Check          Mode    Release 1.0   Release 1.1
=============  ======  ============  ============
Setup at SS    func    +48.37 ps     +48.39 ps
Hold at FF     func    +16.29 ps     +16.29 ps
Setup at SS    shift   +4,904 ps     +4,904 ps
Hold at FF     shift   +16.29 ps     +16.29 ps
=============  ======  ============  ============

The two changed inputs keep a wide margin. The flow's own timer on
extracted wires gives the slacks in the next table.

====================================  ==========  ===========  ==========  ===========
Input                                 Setup 1.0   Setup 1.1    Hold 1.0    Hold 1.1
====================================  ==========  ===========  ==========  ===========
``response_error_q`` data             +614.5 ps   +435.8 ps    +93.2 ps    +107.6 ps
``response_read_data_q[4]`` data      +188.9 ps   +142.8 ps    +92.8 ps    +102.0 ps
====================================  ==========  ===========  ==========  ===========

The hand-off comparison (``make eco-compare``) found the abstracts equal in
pins, pin order, outline and obstructions. The timing models differ in 23
arcs at SS and 21 at FF. The largest difference is 2.45 ps at SS and 1.27
ps at FF, both on ``scan_out[7]``, and the rest are 0.03 ps or less. The
frozen check saw no wire change beyond the 17 nets, so the difference on
``scan_out[7]`` is taken to come from the extracted coupling to the new
wires, which was not traced. The comparison is committed as
``runs/r14_release_compare.rst``.

3. What failed on the way
=========================

- A structural comparison of the two syntheses, by each net's driving cell
  and inputs, marked 6,099 register inputs as changed, because synthesis
  restructures logic far from an edit. The comparison was made by
  simulation instead, and it marks two.
- The first edit copied the full cone of ``response_read_data_q[4]``, 46
  cells, because synthesis had rebuilt the bit's whole read multiplexer.
  The edit now also tries one gate that joins the present value with a
  routed net, and bit 4 takes one OR gate.
- The patched testbench first read release 1.0's cases, because it opened
  them relative to the folder that the sign-off runs in. It now finds them
  beside its own source.
- The four-state netlist test still expected the release 1.0 ``ID`` and
  failed on the ECO netlist. The patch now carries its release 1.1 copy,
  which also checks that a write to ``ID`` ends with an error.
- The first full sign-off of the ECO failed only its record check, because
  ``runs/signoff.csv`` had no figures of the ECO. Run r13 recorded them.
- The views of the ECO are written by a second make run on the ECO folder.
  That run saw the release 1.0 stage rules, stamped their hashes into the
  ECO folder and so made the ECO's finish stage run again at every call,
  once while r13 was reading its files. The files were byte-identical and
  r13 passed, and the views run now sees no stage rules.

4. Release run
==============

Run r14 ran ``make signoff`` in a clean clone of commit 5eb41cd beside the
lock, in 53 minutes. The netlist and DEF of release 1.0 were byte for byte
those of runs r11 and r12, and the ECO gave the same edit, figures and
slacks as in r13. Both sign-offs passed, the ECO's record check included.

.. code-block:: text

   SIGNOFF PASS zouk_rpn: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS zouk_rpn_eco: 31 passed; not applicable: antenna, rebuilt, levels

The own checks passed on both netlists: the cell audit, the scan shift
through all eight chains, the four-state simulation from five start states
and the view check (1,140 figures, none more than 5 ps apart). The edit's
own check failed on an edit chosen on two patterns, as it must. The ECO's
fault check saw the bench fail on the release 1.0 register file. The
summaries are ``r14_signoff_summary.txt`` and
``r14_eco_signoff_summary.txt``.

5. Not checked
==============

- The mutants that the sign-off drew in the patched RTL missed the new
  lines, so they were edited by hand (verification plan, section 9.2).
- The choice of routed nets in the edit rests on random simulation, and its
  correctness on the sign-off's equivalence proof.
- The timing models' differences were not traced net by net, the 2.45 ps
  on ``scan_out[7]`` included.
