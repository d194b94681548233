================
zouk-rpn runs
================

Each run that decided something has a record in this folder. The table
lists every run by the commit that it was made from. Slack figures are the
flow's own at its last stage unless the sign-off is named. Areas are cell
area without macros, in um2.

=====  ========  ========================  =========  =====  =========  ========  ===========  =====  ======  ======================================
Run    Commit    Stage reached             WNS (ps)   TNS    Hold (ps)  Overflow  DRC          Cells  Area    Record
=====  ========  ========================  =========  =====  =========  ========  ===========  =====  ======  ======================================
r01    e35b030   synthesis, 8 lanes        -266       \-     \-         \-        \-           45828  \-      ``r01_first_synthesis.rst``
r02    c361f8c   synthesis, 8 lanes        -187 (a)   \-     \-         \-        \-           49352  \-      ``r01_first_synthesis.rst``
r03    c361f8c   GDS, 8 lanes              +45        0      +8 (b)     0         0            64683  \-      ``r02_lane_count.rst``
r04    f627cb4   full sign-off, 6 lanes    +41 (c)    0      +13 (c)    0         0            54582  6896    ``r03_first_signoff.rst``
r05    4ccfb38   GDS, 6 lanes              +49        0      +8         0         0            53333  \-      ``r03_first_signoff.rst``
=====  ========  ========================  =========  =====  =========  ========  ===========  =====  ======  ======================================

(a) Ideal clocks and wires by fanout, before any repair. Synthesis's own
layout estimate met the clock by 2 ps.
(b) After 6,722 hold buffers, most of them on scan paths.
(c) Sign-off, SS setup and FF hold with extracted parasitics.

Cells are synthesized cells for synthesis runs and placed instances without
taps and fill for layouts.
