=========================================
r10 and r11: hold at its cause, pins, ECO
=========================================

The signed-off layout of r09 held 5,947 hold cells. ``make hold-report``
traces the worst hold path through each of them in both modes and sorts the
endpoints that it repairs. On the r09 database it gave the next table.

.. code-block:: text

   class                                     endpoints  hold cells
   scan hop, same leaf                             160         160
   scan hop, across leaf buffers                   191         191
   scan hop, across clock gates                   3544        3773
   scan input port                                   2           2
   functional, one clock                           289         292
   functional, clk and pclk (shift only)            48          89
   SRAM input                                      772        1105
   port input                                      163         335
   total                                          5169        5947

Two causes made up 82% of the cells. The chains were ordered by location
before the clock tree existed, so most hops joined flip-flops behind
different clock gates, which the tree balances only coarsely. And the SRAMs
need 50 ps of hold at their inputs, against a few ps for a register. A
direct hop between two flip-flops on one leaf had 21 to 28 ps of hold slack
at FF on placement estimates, so with the tree in view a hop needs no
buffer.

The fixes, in commits 4c7582e to 98954a9:

- The chains are stitched again after the tree, clock gate by clock gate and
  leaf by leaf. Of 8,957 hops in r11, 8,331 join two flip-flops on one leaf and
  211 cross clock gates. Chain 0 carries the one lock-up latch, on the leaf
  of the pclk flip-flop before it.
- Each SRAM is clocked 50 ps ahead of the register mean, by picking the tree
  level and buffer size of its own clock buffer. Its input paths had over
  100 ps of setup to spare.
- The repair margins follow from the hold that each wire estimate loses once
  the same layout is extracted, plus 5 ps for the parent's flat timing
  (specification section 10.1). ``make hold-shift`` measures the loss.
- A routed ECO stage repairs setup and hold on extracted wires, first in
  functional mode and then in shift mode, and routes only the nets that
  changed. It stays in the flow when it has nothing to do.
- The flow times the two sign-off modes with their own SDCs. With
  ``scan_en`` free in the functional mode, the scan enable paths were timed at
  the functional period, and setup repair merged the scan enable tree into
  nets of 64 loads. Both SDCs now limit fanout to 24, and the tree is kept as
  built.
- Port buffers are a named BUFx2 in RVT, kept once placed. They were
  HB1xp67 hold cells in SLVT and RVT, and setup repair had removed the one on
  ``scan_in[0]`` once the scan paths were untimed in functional mode (the
  sign-off's electrical check failed on it).
- The anchor pins lie in one 58 um span centred on the histogram pair, with
  their handshake pins and ``clk`` in the middle third. They had spread from
  x = 35.7 to 206 um.

The closure run r10 was ``make signoff`` from a clean clone of 4c7582e,
outside the folder that holds the locked limits, so its lock check had
nothing to compare. Every other check passed except the record, because the
cell area, wire length and excepted endpoints had moved from the recorded
figures as intended. It also showed the static drop of VSS up from 1.11% to
1.64%, at one SRAM clock buffer at the end of a row beside a histogram
register file. The buffers now stand 6 um off the macro edge. That moved the
worst VSS drop to 1.43%, on the first row under the anchor pins: at their
new pitch the pins had cut the M5 strap pairs back from the south edge, and
the row's rail lost its vias across the group's span. Pins on the M5 edges
now keep clear of every strap pair (98954a9).

Run r11 is the whole sign-off of that layout with ``--record``, in the
working tree at 98954a9. It ended in SIGNOFF PASS with 28 checks passed and
the record check not applicable, since it wrote ``runs/signoff.csv``. The
next table compares it with r09.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 223 s
   PASS  electrical   19 of 19 items passed, 219 s
   PASS  ir           2 of 2 items passed
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS zouk_rpn: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

===========================================  ============  ============
Figure                                       r09           r11
===========================================  ============  ============
Hold cells (inserted by repair)              5,947         1,659
Placed instances without taps and fill       54,608        49,529
Synthesized cells                            44,674        44,487
Cell area without macros (um2)               6,895.2       6,552.0
Power at the workload (mW)                   79.2          79.1
Hold slack at FF, func (ps)                  +13.0         +16.3
Hold slack at FF, shift (ps)                 +11.0         +16.3
Setup slack at SS, func (ps)                 +61.3         +48.4
Static drop, VDD and VSS                     1.13%, 1.11%  0.87%, 0.82%
Largest fanout of a data, clock and scan     64, 20, 64    24, 20, 16
enable net
Port buffers                                 HB1xp67 and   283 BUFx2 RVT
                                             others
Anchor pins, span (um)                       35.7 to 206   67.0 to 124.6
===========================================  ============  ============

The hold cells of r11 by class are given below. The SRAMs were clocked 44 to
57 ps ahead at the tree, except one candidate bank at 24 ps, and after
routing their inputs still took 270 cells. 220 of the hops on one leaf
still took a cell, where the hop had less than the 20 ps margin at
placement.

.. code-block:: text

   class                                     endpoints  hold cells
   scan hop, same leaf                             220         220
   scan hop, across leaf buffers                    65          65
   scan hop, across clock gates                     78          88
   scan input port                                   4           5
   functional, one clock                           580         684
   functional, clk and pclk (shift only)            48         131
   SRAM input                                      257         270
   port input                                      186         196
   total                                          1438        1659

The loss that sets the margins, from ``make hold-shift`` on the r11 layout
in functional mode (shift mode within 0.3 ps):

.. code-block:: text

   estimate   check  endpoints     p50     p90     p99   p99.9    p100
   placement  hold       16150    -0.1     1.8     7.2    13.5    23.9
   placement  setup        398    -3.9     2.9     7.3    29.3    29.3
   global     hold       16243    -0.0     1.6     4.6     8.4    14.9
   global     setup        418   -10.0    -3.2     5.2    12.5    12.5

Forty-eight endpoints between clk and pclk, timed only in shift mode, take
131 cells, because in shift mode the two trees are one synchronous pair and
pclk's is 56 ps (FF) to 100 ps (SS) shorter. Balancing the two trees in
shift mode was not tried.

``make view-check`` read the hand-off of r11 back in fresh sessions. The
abstract and both timing models went into a parent netlist that instantiates
the block, in a session of the router, and the netlist with its SPEF and
each hand-off SDC was timed flat in OpenSTA, one session for each corner and
mode. The hand-off SDCs source nothing, so these sessions had no sign-off
installation loaded.

.. code-block:: text

   ok   7 sessions read their views without a warning or an error
   compare_views: 1140 figures compared, 0 differ by more than 5 ps

``runs/r11_density.png`` shows the placement density of r11. The check lines
of the run are in ``runs/r11_signoff_summary.txt``, and the view check of
its hand-off in ``runs/r11_port_timing.rst``.
