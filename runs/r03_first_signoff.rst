============================
r04 and r05: first sign-off
============================

The six-lane design was laid out from a clean build and the whole sign-off
was run on it (r04). It passed 25 checks, among them slack in both modes at
all corners, equivalence, the RTL match, gate-level simulation, coverage,
mutants, DRC and LVS. It failed four.

.. code-block:: text

   FAIL  structure  fail latch: 2 latches not listed: scan_lockup_5, scan_lockup_6
                    fail unread_input: 32 unread inputs not listed: anc_tdata[104] ...
                    fail drivers: 8 nets with drivers that can fight: scan_out[0] ...
   FAIL  crossings  fail reset/rst_n: rst_n reaches u_candidate...u_word_gate.u_cell.ENA,
                    which is no flip-flop ... and 2698 more
   FAIL  ir         fail drop/VDD: 8.294 % (at most 2), 58.1 mV at u_histogram0.u_memory.u_macro
                    fail drop/VSS: 7.5974 % (at most 2), 53.2 mV at u_histogram0.u_memory.u_macro
   ERROR record     runs/signoff.csv has no row for zouk_rpn

Synthesis had merged the test bypass of ``reset_sync`` into the clock-gate
enables, so the raw ``rst_n`` reached 2,700 gate pins and case analysis on
``test_mode`` could no longer cut it. The bypass select is now built from
kit cells that synthesis keeps. The scan stitch had left each scan output's
old tie and port buffer on a net that kept the port's name, and it now
removes them. The two lock-up latches and the record bits that the block
ignores (each lane's reserved byte and lane 1's anchor index) are listed
with their reasons. r05 is the rebuilt layout, on which structure and
crossings pass.

The drop is the grid's. The worst point is the histogram macro at 4 mW,
fed through narrow M5 straps, and cells near it see about 38 mV. The record
row is written once a run passes.

==========================  =======  =======
Figure                      r04      r05
==========================  =======  =======
Setup slack, SS             +41 ps   +49 (a)
Hold slack, FF              +13 ps   +8 (a)
Clock skew                  40 ps    \-
Power at the workload       79.1 mW  \-
Static drop, VDD            8.29%    \-
Structure, crossings        fail     pass
==========================  =======  =======

(a) The flow's own figure at its last stage.
