.. ---------------------------------------------------------------------------
.. fill.rst    Release 1.2 density fill of dmap_ihp
.. ---------------------------------------------------------------------------

=====================================
Hasselt-DMAP: release 1.2 fill
=====================================

Release 1.2 adds density fill to the routed release 1.1 layout of dmap_ihp
(plan, section 10). The fill stage (flow/dmap_ihp/fill.tcl, with
flow/lib/fill.tcl and flow/lib/fill_shapes.py) starts from the release 1.1
database, whose final DEF the flow still rebuilds byte for byte (sha256
d6bbf56a, as in the release 1.1 release run), and so does release 1.0's
(b0a2fb5d). Unless a section says otherwise, the figures are from the fill
stage, views and checks of the layout that commit 197ec21 builds, and from
the sign-off runs of section 6.

1 Failed runs
=============

The flow's own fill command, run on the release 1.1 database with the
platform's fill rules (2 x 5 um pieces, 1 um from other metal), added 0.7
points on Metal2, 2.3 on Metal3, 7.7 on Metal4 and 15.7 on Metal5, and
nothing on Metal1, whose piece fits in no row. At the kit's 0.42 um and with
pieces down to 1 um it reached 27.5% on Metal2, against 38%. It also ignores
obstructions, so it cannot keep the worst paths clear on the layers beside
them. The shape step is therefore the project's own: it measures the free
area of each tile in KLayout and writes the pieces, which the stage adds to
the database as fill. Its first version, which placed pieces of falling
size with KLayout's fill_region, packed poorly (Metal2 16.4%); pieces cut
tile by tile from the free area reach 41.1% without keep-outs.

The keep-outs first held the clock nets at 1 um as well. That left Metal2
at 36.5% and Metal3 at 34.6%, under the 38% target, and the clock nets take
no keep-out since (plan, section 10.3).

The first TopMetal bands were 18 um wide, for a 10 um and a 5 um column.
The 5 um pieces sit exactly at the minimum width and did not pass the width
filter, so the layers reached only 24.3% and 22.6%. The bands are now 19 um
on TopMetal1 (a 6 um column) and 23 um on TopMetal2 (two 10 um columns).

The first complete sign-off of dmap_ihp_fill, on the layout of commit
401467a, passed 29 checks and the density rules, but failed drc::

   fail rule/AFil.c: 6916 of 'Min. Activ:filler space to Cont, GatPoly is 1.1 um' at (683.96, 18.31) ...
   fail rule/AFil.d: 541 of 'Min. Activ:filler space to NWell, nBuLay is 1.0 um' at (19.48, 551.61) ...
   fail rule/M2Fil.a1: 1389 of 'Min. Metal2:filler width = 1.00' at (1250.03, 824.88) ...
   fail rule/M2Fil.b: 1557 of 'Min. Metal2:filler space = 0.42' at (1016.52, 966.00) ...
   fail rule/M3Fil.a1: 1064 ...  M3Fil.b: 725 ...  M4Fil.a1: 192 ...  M4Fil.b: 60 ...
   fail rule/M5Fil.a1: 48 ...  M5Fil.b: 29 ...  M1Fil.b: 1

The width filter of the shape step (an opening along x and y) left
diagonal necks under 1 um and split some tiles into parts closer than
0.42 um. The smaller half of such pieces is now dropped, then any piece
that still breaks either rule, which costs Metal2 0.8 and Metal3 0.5
points. The Activ fill was kept 1.1 um from the core's edge, but the rows'
gate poly reaches 0.08 um and their n-wells 0.24 um past it; it now keeps
1.1 um from GatPoly and Cont and 1 um from NWell and nBuLay as drawn.

2 Extraction of the fill
========================

Sign-off's extraction does not read the fill. Its slow-corner SPEF of
dmap_ihp_fill equals that of dmap_ihp_eco but for the date line, and so
does the open extraction that the views start from. The router's
extraction does read it. Table 1 shows one net beside fill, the first
branch of the scan enable tree.

.. table:: Table 1. Capacitance of scan_en_tree_1_0 before and after the fill.

   ==========================================  =========  =========
   Extraction                                  Release    Release
                                               1.1        1.2
   ==========================================  =========  =========
   Sign-off, slow corner SPEF                  239.4 fF   239.4 fF
   Router's, nominal, pins included            251.0 fF   290.4 fF
   ==========================================  =========  =========

The timing that sign-off signs off for dmap_ihp_fill is therefore that of
release 1.1, and the item stands in signoff/pending (dmap_ihp_fill_extraction). The
project's own timing with the fill stands in: the views of the filled
layout take the open extraction with each net's ground capacitance raised
by what the fill adds in the router's extraction (flow/views_fill.py,
38,390 fF over 66,665 nets), and make check_timing times the final netlist
from those parasitics at the slow, typical and fast corners in both modes,
with the specification's 5% derates, each mode and corner in a session of
its own. The clock check reads the same parasitics. Section 7 gives how
check_timing was made to time the port paths as sign-off does; on release
1.1 it now gives sign-off's worst setup (+0.088 ns) and worst hold
(+0.031 ns) at the same endpoints.

3 Density
=========

Table 2 gives the density of each layer over the whole die. The unfilled
figures are measured on the release 1.1 GDS, the expected ones are the
shape step's own, and the sign-off figures come from the density check of
the record run (section 6).

.. table:: Table 2. Density of dmap_ihp before and after the fill.

   ==========  ========  ========  ===========  ==========  ===============
   Layer       Release   Expected  Expected,    Sign-off    Target, die /
               1.1                 lowest                   window
                                   window
   ==========  ========  ========  ===========  ==========  ===============
   Activ       36.6%     40.9%     39.4%        40.92%      38% / 28%
   GatPoly     18.9%     18.9%     \-           18.91%      15%, no fill
   Metal1      31.4%     46.8%     45.9%        46.79%      38% / 28%
   Metal2      9.5%      39.0%     35.6%        38.99%      38% / 28%
   Metal3      11.9%     39.6%     35.6%        39.61%      38% / 28%
   Metal4      9.0%      41.2%     33.8%        41.16%      38% / 28%
   Metal5      7.3%      44.5%     37.9%        44.53%      38% / 28%
   TopMetal1   5.6%      35.5%     34.8%        35.50%      28%
   TopMetal2   5.5%      39.8%     39.0%        39.81%      28%
   ==========  ========  ========  ===========  ==========  ===============

The sign-off density check gives the whole-die figures below and marks no
window of 800 um under its minimum or over its maximum::

   Activ      Density % = 40.92%  [Min = 35.00%,  Max = 55.00%]
   Metal2     Density % = 38.99%  [Min = 35.00%,  Max = 60.00%]
   TopMetal1  Density % = 35.50%  [Min = 25.00%,  Max = 70.00%]

Metal2 is the layer with the least margin, 3.99 points over its minimum
and 0.99 over the target.

4 Timing
========

Table 3 gives setup at the slow corner and hold at the fast corner before
and after the fill, from the three sources: the fill stage's router
extraction (6_nofill and 6_fill closure reports), make check_timing on the
views' parasitics as section 7 corrected it (commit a4ce984), and sign-off.

.. table:: Table 3. Worst slack before and after the fill, in ns.

   ===================================  ============  ============  ============  ============
   Source                               Setup, slow   Setup, slow   Hold, fast    Hold, fast
                                        before        after         before        after
   ===================================  ============  ============  ============  ============
   Router's extraction, func, clk       +0.177        +0.141        +0.066        +0.064
   Router's extraction, shift, clk      +16.103       +16.083       +0.066        +0.064
   check_timing, func                   +0.088        +0.057        +0.031        +0.031
   check_timing, shift                  +16.098       +16.067       +0.031        +0.031
   Sign-off, both modes                 +0.088        +0.088        +0.031        +0.031
   ===================================  ============  ============  ============  ============

The worst path after the fill is still the one of release 1.1, from
g_pair[1].issue_modulation into u_cosine_cut of unit 1 (31 cells). Its
data nets are all among the kept ones but seven, and together they gain
2.9 fF of 488.9 fF (0.6%), which adds 14 ps to the data path. The
clock tree takes no keep-out and gains 8.0%: the launch flop's clock
arrives 74 ps later and the capture flop's 56 ps later, which costs the
other 18 ps. Table 4 gives the five worst setup endpoints.

.. table:: Table 4. Worst setup endpoints at the slow corner, check_timing, func.

   ==============================================================  ========  ========
   Endpoint                                                        Before    After
   ==============================================================  ========  ========
   g_pair[1].g_unit[1].u_unit/u_cosine_cut/q[72], from             +0.088    +0.057
   g_pair[1].issue_modulation
   g_pair[1].g_unit[1].u_unit/u_cosine_cut/q[73], same start       +0.107    +0.066
   g_pair[2].g_unit[1].u_unit/u_cosine_cut/q[72], from             +0.115    +0.098
   g_pair[2].issue_fold
   g_pair[1].g_unit[1].u_unit/u_cosine_cut/q[71]                   +0.143    +0.120
   u_ring_terms/gain_held[0][23], from u_cordic/fe_flag            \-        +0.121
   ==============================================================  ========  ========

Table 5 gives the capacitance added by the fill to each class of net in
the router's extraction, against the plan's budget (plan, Table 12).

.. table:: Table 5. Capacitance added by class of net.

   ======================================  ======  =========  =========  ==========  ========
   Class                                   Nets    Unfilled   Filled     Change      Budget
   ======================================  ======  =========  =========  ==========  ========
   Nets of the worst paths (kept)          3,089   35,946 fF  36,120 fF  +0.48%      +1%
   Clock nets                              1,287   49,321 fF  53,273 fF  +8.0%       +10%
   Other signal nets                       65,806  871 pF     905 pF     +3.9%       +10%
   ======================================  ======  =========  =========  ==========  ========

With the fill's capacitance the clock tree's insertion at the slow corner
rose from 1.568 to 1.624 ns, its skew from 0.289 to 0.291 ns and its worst
slew from 0.170 to 0.184 ns (limit 0.2 ns), from the clock check.

5 Stage checks
==============

The fill stage compares every net's wires and vias, every special wire,
every cell with its place and every pin of release 1.1 after the fill is
added, and found all 194,081 unchanged. The layout check holds the fill
0.42 um inside the die and 0.42 um clear of the abstract's pin openings
on Metal1 to Metal5, and the TopMetal fill under the band obstructions
grown by 1.36 and 1.0 um. Its lef_cases fail on an abstract whose
TopMetal1 obstructions are shrunk by 1 um and on one with a widened Metal2
opening at clk.

6 Sign-off
==========

Table 6 gives the sign-off run of the filled layout. The first one, on the
layout of commit 401467a, is in section 1.

.. table:: Table 6. Sign-off runs of dmap_ihp_fill.

   ===========  =======  ==============  ===========  ==========  ==========  ======  ==========
   Run          Commit   Verdict         Setup, slow  Hold, fast  Density     DRC     Frozen
   ===========  =======  ==============  ===========  ==========  ==========  ======  ==========
   whole run    401467a  SIGNOFF FAIL    +0.088 ns    +0.031 ns   passed      12,522  0 cells, 1
                         (drc)                                                        net
   --record     197ec21  SIGNOFF PASS    +0.088 ns    +0.031 ns   passed      0       0 cells, 1
                                                                                      net
   ===========  =======  ==============  ===========  ==========  ==========  ======  ==========

The record run passed 30 checks, lvs with the fill, static IR drop 0.25%
and power 107.3 mW as release 1.1, with nothing pending but the
extraction item of section 2, which is the project's own. The project's
checks of the filled layout all passed: scan shift through all eight
chains, the four-state check, the reset paths, the floorplan check, the
clock check, the layout check with its fill lines and lef_cases,
check_timing, and the model check at the three IHP corners (7.2, 5.8 and
4.8 ps, clk margin 57.0 ps at slow).

The release run of commit 197ec21 (``make signoff SIGNOFF_FLAGS=--release``
from a fresh clone, 96 min 7 s) gave SIGNOFF PASS on all five
configurations with the lock and record compared, every own check passing,
and the filled layout's final DEF equal to the record run's (sha256
ca275b2f).

7 Port paths of check_timing
============================

The first check_timing gave a worst hold of +0.059 ns on release 1.1,
against sign-off's +0.031 ns at the s_axis input registers, so the fill's
effect on hold at the port registers was not measured. The SDC counts
every port budget from the register nearest the mean clock arrival, which
its budget procedure picks when the SDC is read. check_timing read the SDC
before the parasitics and with both corners loaded, so the register was
picked on unannotated timing and one register served both corners. At the fast
corner it arrived at 0.6501 ns against 0.6221 ns for sign-off's, and every
s_axis hold path gained 28 ps::

   old check   0.6501 v input external delay ...   0.0592 slack (MET)
   sign-off    0.6221 v input external delay ...   0.0311 slack (MET)

The driving cell, the 20 fF load, the parasitic corners, the derates and
the case analysis were already sign-off's, and the views' SPEFs equal
sign-off's parasitics but for their date and version lines. Since commit
a4ce984 each mode and corner runs in a session of its own, with the
corner's SPEF read before the SDC, the typical corner is timed too, and
recovery, removal and gating checks are on. The log names the register
that each clock's budgets count from, and a clock whose budgets have none
fails the check. Table 7 compares it with sign-off on release 1.1.

.. table:: Table 7. check_timing against sign-off on release 1.1 (dmap_ihp_eco), in ns.

   =====  ======  =====  ============  ==========  =================================
   Mode   Corner  Check  check_timing  Sign-off    Worst endpoint, from
   =====  ======  =====  ============  ==========  =================================
   func   slow    setup  +0.0876       +0.0883     u_cosine_cut/q[72] of unit 1 of
                                                   pair 1, from issue_modulation
   func   slow    hold   +0.1807       +0.1812     u_input/sym_data[40], from
                                                   s_axis_tdata[40]
   func   fast    setup  +2.4098       +2.4607     m_axis_tdata[26]
   func   fast    hold   +0.0312       +0.0311     u_input/sym_data[30], from
                                                   s_axis_tdata[30]
   shift  slow    setup  +16.0980      +16.0980    u_output_sync/stage1, from
                                                   test_mode
   shift  fast    hold   +0.0312       +0.0311     as func
   =====  ======  =====  ============  ==========  =================================

The typical corner and the other shift figures agree within 0.7 ps at the
same endpoints. One setting still differs, on output ports only: the
router's timer times an output against the opposite edge of the reference
register's clock and credits the shared clock path, where sign-off's timer
takes the same edge with no credit. check_timing is therefore 51 ps more
pessimistic on outputs at the fast corner, 74 ps at typical and 114 ps at
slow, at setup and hold alike. It is left as it is, since it errs on the
safe side. Input-port paths come within -4.7 to +1.5 ps of sign-off.

On the filled layout check_timing gives +0.057 ns setup at the slow corner
(u_cosine_cut/q[72], as before) and +0.031 ns hold at the fast corner
(u_input/sym_data[22], from s_axis_tdata[22]), in both modes; release 1.1
gave +0.088 and +0.031 ns. The fill leaves the port registers' hold where
it was, since it delays the clock of the register that the budgets count
from about as much as that of the capturing register. The checks were
seen to fail on a missing fast SPEF, on an s_axis budget raised to 99% of
the period (setup -1.558 ns) and on budgets counted without a clock tree.

