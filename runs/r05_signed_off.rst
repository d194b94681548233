============================================
r08 and r09: sign-off from a clean checkout
============================================

``make signoff`` was run in a fresh clone of commit 6eca8ef. It derived the
approved library, synthesized, laid the block out to GDS and the hand-off
views, and ran the whole sign-off in 22 minutes on 8 threads. The netlist
and DEF were byte for byte those of r07, and every figure matched the
recorded ones.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS zouk_rpn: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

=======================================  ===================
Figure                                   r08
=======================================  ===================
Setup slack, SS, func                    +61 ps
Hold slack, FF, shift                    +11 ps
Clock skew, insertion delay of clk       30 ps, 230 ps
Static drop, VDD and VSS                 1.13%, 1.11%
Power at the workload                    79.2 mW
Placed instances without taps and fill   54,608
SLVT share                               3.7%
=======================================  ===================

The own checks ran on the same netlist: the cell audit passed, all eight
chains flushed with their traced lengths (1,120 and 1,121) and polarities,
and no control output was unknown after reset in the four-state runs.
``make clock-report`` measured both clocks on the routed database, at every
register and macro clock pin, with the 5% derates applied apart to the
earliest and latest pin and no common-path credit, so its spread is wider
than the sign-off's register skew.

=========  ======  ==================  ==========
Clock      Corner  Insertion (ps)      Spread (ps)
=========  ======  ==================  ==========
clk        SS      167.7 to 268.6      100.9
clk        FF      90.6 to 152.9       62.2
pclk       SS      89.8 to 132.6       42.8
pclk       FF      53.5 to 78.0        24.5
=========  ======  ==================  ==========

``runs/r08_signoff_summary.txt`` holds the check lines of the run. Run r09
repeated ``make signoff`` in a fresh clone of 620492b, after changes to the
hand-off target, the documents and the netlist checks only. It gave the
same netlist, the same figures and SIGNOFF PASS again
(``runs/r09_signoff_summary.txt``).

Not judged here: antenna rules (ASAP7 has none), the SRAMs' own timing and
power beyond their typical Liberty and the flat 4 mW, and DRC outside the
windows that the sign-off command samples on a die of this size.
