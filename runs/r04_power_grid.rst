===========================
r06 and r07: power grid
===========================

Run r04 failed static drop on both rails, worst at the histogram register
files. The macros draw 75 of the block's 79 mW, and each register file about
12 mA. That current climbed through four 0.12 um M5 straps and two-cut V5
vias into three core M6 straps, which carried it several micrometres
sideways to one M7 strap (21.6 um pitch) and on to M8 and M9 at 43.2 um.
The cells near the macros hung on the same sparse mesh and saw about 40 mV.

.. code-block:: text

   fail drop/VDD: 8.294 % (at most 2), 58.1 mV at u_histogram0.u_memory.u_macro (81.508, 36.96)
   fail drop/VSS: 7.5974 % (at most 2), 53.2 mV at u_histogram0.u_memory.u_macro (81.508, 36.576)

The core M7 went to 10.8 um, M8 to a 5.4 um collector that every M7 and M9
crossing joins with a full via array, and M9 to 10.8 um, which gives each
net 19 supply pins instead of 5. Every macro got M5 straps at 1.08 um and
its own M6 and M7 straps joined to M8 (r06).

==================  ==========  ===========
Figure              r04         r06
==================  ==========  ===========
Drop, VDD           58.1 mV     7.2 mV
Drop, VSS           53.2 mV     6.65 mV
Histogram macro     58 mV       2.9 mV
Global route        0 overflow  2 M6 edges
Setup, flow         +41 ps      +32.5 ps
==================  ==========  ===========

The macro M6 straps crowded the pin edge of one candidate bank, and global
routing ended with two overflowed M6 edges there, although detailed routing
was clean. Two other offsets of those straps only moved the overflow. The
larger SRAMs draw far less current per area (13 and 6 uA/um2 against the
register files' 44), so only the register files keep the M6 and M7 stack,
and the other macros keep M5 straps into the core's M6 (r07). Global routing
then ended without overflow, detailed routing without violation, setup at
+52 ps and hold at +14.5 ps. The drop of r07 is the sign-off's in the run
table.
