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
r03    c361f8c   GDS, 8 lanes              +45        0      +8 (b)     0         0            60262  \-      ``r02_lane_count.rst``
r04    f627cb4   full sign-off, 6 lanes    +41 (c)    0      +13 (c)    0         0            54582  6896    ``r03_first_signoff.rst``
r05    4ccfb38   GDS, 6 lanes              +49        0      +8         0         0            53333  \-      ``r03_first_signoff.rst``
r06    4ccfb38   GDS, grid trial           +32        0      +9         2         0            \-     \-      ``r04_power_grid.rst``
r07    ef5565b   full sign-off             +61 (c)    0      +11 (c)    0         0            54608  6895    ``r04_power_grid.rst``
r08    6eca8ef   make signoff, clean       +61 (c)    0      +11 (c)    0         0            54608  6895    ``r05_signed_off.rst``
r09    620492b   make signoff, clean       +61 (c)    0      +11 (c)    0         0            54608  6895    ``r05_signed_off.rst``
r10    4c7582e   make signoff, clean (d)   +79 (c)    0      +15 (c)    0         0            49344  6555    ``r10_closure.rst``
r11    98954a9   full sign-off, recorded   +48 (c)    0      +16 (c)    0         0            49529  6552    ``r10_closure.rst``
r12    de8fc44   make signoff, release     +48 (c)    0      +16 (c)    0         0            49529  6552    ``r12_release.rst``
r13    6275ba7   ECO sign-off, recorded    +48 (c)    0      +16 (c)    0         0            49533  6552    ``r13_eco.rst``
r14    5eb41cd   make signoff, both (e)    +48 (c)    0      +16 (c)    0         0            49533  6552    ``r13_eco.rst``
r15    ab046cf   GDS, trials t0-t11 (f)    +38        0      +17        0         0            49603  \-      ``r15_clock_and_hold.rst``
r16    ada7323   full sign-off, recorded   +50 (c)    0      +16 (c)    0         0            49603  6652    ``r15_clock_and_hold.rst``
r17    8bf318c   make signoff, release     +50 (c)    0      +16 (c)    0         0            49603  6652    ``r15_clock_and_hold.rst``
r18    abb8107   GDS, trials A-C, t1-t9    +19 (g)    0      +12        0         0            49207  \-      ``r18_950_grade.rst``
r19    43d384c   full sign-off, both (h)   +27 (c)    0      +11 (c)    0         0            49207  6636    ``r18_950_grade.rst``
r20    18f62ce   make signoff, release     +27 (c)    0      +11 (c)    0         0            49207  6636    ``r18_950_grade.rst``
r21    2879af4   full sign-off, both (i)   +56 (c)    0      +11 (c)    0         0            50739  6781    ``r21_spares.rst``
r22    66e3482   sign-off, 950 MHz (j)     +30 (c)    0      +11 (c)    0         0            50707  6781    ``r21_spares.rst``
r23    640d978   full sign-off, both       +37 (c)    0      +11 (c)    0         0            \-     6804    ``r21_spares.rst``
r24    0b9c32b   sign-off, layout (k)      +52 (c)    0      +11 (c)    0         \-           50732  6782    ``r21_spares.rst``
r25    ebab2e7   metal-only ECO trial (l)  +52 (c)    0      +11 (c)    0         0            50732  6782    ``r25_metal_trial.rst``
r26    ebab2e7   make signoff, release     +52 (c)    0      +11 (c)    0         0            50732  6782    ``r21_spares.rst``
r27    33900d3   metal-only ECO, 950 (m)   -46 (c)    \-     +11 (c)    0         0            50732  6782    ``r27_level_done.rst``
r28    9aa03d2   metal-only ECO, both (n)  -47 (c)    \-     +11 (c)    0         0            50732  6782    ``r27_level_done.rst``
r29    aab74fe   make signoff, 1.5 (o)     +52 (c)    0      +7 (c)     0         0            50732  6782    ``r29_level_done.rst``
r30    4499204   sign-off, 950 MHz (p)     +44 (c)    0      +12 (c)    0         0            \-     6819    ``r30_sram_gating.rst``
r31    4499204   sign-off, 950 MHz (q)     +43 (c)    0      +11        0         0            \-     \-      ``r30_sram_gating.rst``
r32    f1ed0df   make signoff, 1.6 (r)     +44 (c)    0      +12 (c)    0         0            50606  6798    ``r30_sram_gating.rst``
r33    acb275d   metal-only trial (s)      +44 (c)    0      +12 (c)    0         0            50606  6798    ``r30_sram_gating.rst``
r34    4ac175a   sign-off, derivative (t)  +42 (c)    0      +12 (c)    0         0            51404  6871    ``r34_compact_derivative.rst``
r35    7176944   sign-off, derivative (u)  +46 (c)    0      +13 (c)    0         0            51399  6870    ``r34_compact_derivative.rst``
r36    7176944   GDS, tree trials (v)      +28        0      +13        0         \-           \-     \-      ``r34_compact_derivative.rst``
r37    529ab9a   make signoff, 1.7 (w)     +43 (c)    0      +12 (c)    0         0            50968  6841    ``r34_compact_derivative.rst``
r38    6b93610   metal-only trial (x)      +43 (c)    0      +12 (c)    0         0            50968  6841    ``r34_compact_derivative.rst``
r39    6c69679   GDS, scan buffers (y)     +32        0      +13        0         \-           \-     \-      ``r34_compact_derivative.rst``
r40    8572ca6   testbench, 12 runs (z)    \-         \-     \-         \-        \-           \-     \-      ``r40_abort_marker.rst``
r41    890909e   sign-off, block 950 (aa)  +45 (c)    0      +9 (c)     0         0            50554  6793    ``r40_abort_marker.rst``
r42    9e47b9d   GDS, chain trials (ab)    +44        0      +13        0         \-           \-     \-      ``r40_abort_marker.rst``
r43    9e47b9d   make signoff, 1.8 (ac)    +45 (c)    0      +9 (c)     0         0            50554  6793    ``r40_abort_marker.rst``
=====  ========  ========================  =========  =====  =========  ========  ===========  =====  ======  ======================================

(a) Ideal clocks and wires by fanout, before any repair. Synthesis's own
layout estimate met the clock by 2 ps.
(b) After 6,722 hold buffers, most of them on scan paths.
(c) Sign-off, SS setup and FF hold with extracted parasitics.
(d) Every check passed but the record, whose figures had moved as intended.
(e) Release 1.0 and its ECO, release 1.1, each signed off. The row gives
release 1.1, and release 1.0 repeats r12.
(f) Trial layouts of release 1.2 from the folded RTL, on commits
77b6462 to ada7323 and working trees between them. The row gives t11, the
flow of the release, whose DEF r16 repeats byte for byte.

(g) Trial layouts at 1.052 ns on commits f960e86 to abb8107 and working
trees between them. The row gives trial C, the flow of release 1.3.
(h) Sign-off under the 950 MHz and the 850 MHz configuration, each with its
figures recorded. Slack is at 1.052 ns, and +151 ps at 1.176 ns.

(i) Both configurations passed, and ``make clock-balance`` failed at the
kept area macro's SRAM clock lead.
(j) The 950 MHz configuration passed with a static drop of 1.99%, and the
850 MHz run was stopped.
(k) Placement, size, slack, clocks, constrained, exceptions, routing, power
and drop checks of both configurations, with their figures recorded.
(l) On the release layout with the trial change, from a working tree of the
tag. The row gives the flow's timing of the base, and the record the
sign-off's.

The database of run r11, which r12 and r14 repeat byte for byte, has a
second record, ``r11_hold_functional.rst``, which traces its functional hold
cells within one clock to their cause.

Cells are synthesized cells for synthesis runs and placed instances without
taps and fill for layouts. Run r07 passed every check of the sign-off but
two rows of the open-item list under which nothing failed any more, and
wrote ``signoff.csv``. Its static drop was 1.13% (7.9 mV) and its power
79.2 mW.

RTL freeze
==========

The RTL was frozen at commit f9fe39c. Its synthesis had 44,674 cells, the
layout 54,608 placed instances without taps and fill, and the outline
derived from it at 52% utilization is a bounding box of 208.2 x 162.0 um
with 29,050 um2 of L. Release 1.1 changed the register file by ECO, and
release 1.3 opened the RTL to changes for timing, each with its reason from
a timing report. The RTL changes laid out for release 1.3 were not taken
(``r18_950_grade.rst``, section 3).

(m) Release 1.5's change on release 1.4's layout, signed off at 950 MHz
only: setup, clock slew and data slew failed. The 850 MHz run was stopped.
(n) The same change with shorter clock legs, signed off at both grades:
slew and clock slew failed at both, setup at 950 MHz.
(o) Release 1.4 and release 1.5's change, re-made at its joins, each
signed off at both grades from a clean checkout, with the change's figures
recorded.
(p) The first layout of the gated RTL, signed off at 950 MHz: crossings,
static drop and the record failed, power 54.3 mW.
(q) The working tree with the scan and drop fixes, stopped after the
fanout and port skew failures; slack is the flow's.
(r) Release 1.6 from a clean checkout, signed off at both grades with the
figures recorded.
(s) Revision 3 and ``CTRL[1]`` on release 1.6's layout in metal alone,
signed off at both grades; the base's slack is given.
(t) The derivative's first layout, signed off at both grades: the port
buffer check failed at ``scan_in[0]``.
(u) The derivative with the scan input's port buffer, signed off at both
grades with its figures recorded; its hold cells missed the plan's bounds.
(v) Trials e1 and e2 of the derivative's clock tree, laid out to the final
stage with 4 threads. The row gives e2, the flow of the release.
(w) Release 1.7 from a clean checkout: the block and the derivative, each
signed off at both grades with the figures recorded. The row gives the
derivative; the block repeats r32 byte for byte.
(x) Revision 3 and ``CTRL[1]`` on the derivative's layout in metal alone,
signed off at both grades; the base's slack is given.
(y) The derivative with kept buffers at its far scan inputs' pins, from a
working tree, laid out to the final stage with its view check at both grades;
not released.
(z) The twelve runs with the three abort and STATUS sequences, with the
decoder before and after the change, in the simulator and in Verilator.
(aa) The working tree of both layouts; the block signed off at 950 MHz
without the testbench checks, the derivative's clock balance failed.
(ab) The derivative from the tree stage on, with SRAM chain tolerances of
2.5 and 1.5 ps; the row gives 1.5 ps, the flow of the release.
(ac) Release 1.8 from a clean checkout: the block and the derivative, each
signed off at both grades with the figures recorded. The row gives the
block; the derivative had +53 ps, +13 ps, 50,964 cells and 6,820 um2.
