=======================================
r03: layout at eight lanes, lane count
=======================================

The eight-lane netlist of r02 went through the whole flow to GDS on the L
outline. Placement met the clock by 25 ps and the finished layout by 45 ps
at the slow corner. Global routing ended without overflow and detailed
routing with no violation.

The placed count was far above the planned 50,000.

==========================  =========
Instances (no fill)         r03
==========================  =========
Logic, clock tree, repair   53,540
Hold buffers                6,722
Taps                        4,410
Macros                      11
Total                       64,683
==========================  =========

Most hold buffers sit on the scan paths, where each chain hop from one flip-
flop's output to the next scan input is short against a clock skew of about
26 ps and the hold uncertainty. The IoU lanes are about 2,500 synthesized
cells each, so six lanes (44,312 cells) come nearest to 50,000, and the
bench passes at six lanes with both throughput figures at 0. ``NMS_LANES``
was set to 6 in f627cb4.
