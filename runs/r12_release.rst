=========================
r12: release 1.0
=========================

``make signoff`` was run in a fresh clone of commit de8fc44, the release
commit, beside the folder that holds the locked limits, so the lock check
compared them. It derived the approved library, synthesized, laid the block
out to GDS and the hand-off views, and ran the whole sign-off in 26 minutes on 8
threads. The netlist and DEF were byte for byte those of r11.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS zouk_rpn: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

==========================================  ===============================
Figure                                      r12
==========================================  ===============================
Setup slack, SS, func                       +48.4 ps
Hold slack, FF, func and shift              +16.3 ps
Register clock skew, mean latency of clk    47.5 ps, 234.9 ps
Static drop, VDD and VSS                    0.87%, 0.82%
Power at the workload                       79.1 mW, 75.2 mW in the macros
Synthesized cells                           44,487
Placed instances without taps and fill      49,529
Cell area without macros                    6,552.0 um2
Outline, bounding box                       33,732 um2 (goal at most 33,733)
==========================================  ===============================

The own checks then ran in the same clone, on the same netlist: the cell
audit of the hand-off netlist passed (2.1% SLVT, nothing withdrawn, no SLVT
sequential cell), all eight chains flushed with their traced lengths (1,120
and 1,121) and polarities, no control output was unknown after reset in the
five four-state runs, and ``make view-check`` read every view back in seven
fresh sessions without a warning or an error, with the models within 5 ps of
flat timing at every port.

``runs/r12_signoff_summary.txt`` holds the check lines of the run.
