.. ---------------------------------------------------------------------------
.. closure.rst    Closure under the frozen outline, both levels
.. ---------------------------------------------------------------------------

====================================
Hasselt-DMAP: closure under the lock
====================================

The RTL was frozen at commit cbedc71. This record covers the changes to the
flow, the constraints and the views that followed a review of what had been
signed off on 05e56ec, and the rebuild of both levels from the frozen RTL.
No RTL file changed. Each section gives the finding, what was run, the fix
and the figures before and after. The sign-off runs of the rebuilt layouts
are in section 10.

1 Outline
=========

The lock now bounds die_area_um2 at 11,550 um2 (dmap_asap7) and
1,496,600 um2 (dmap_ihp), the outlines of the c411271 layouts. The floorplan
scripts derived the die and core from the cell area of each new netlist, so
a resynthesis could have moved the abstract. The boxes are now fixed in
flow/LEVEL/floorplan.tcl, and the derivation stands in the plan (section
5.1, Table 6). A floorplan from the fixed boxes has the same die, rows and
tracks as c411271 (compared line by line on dmap_ihp), and the floorplan
check passes on both levels::

   PASS  die ratio        120.150 x 96.120 um, 1.25000
   PASS  core ratio       114.750 x 91.800 um, off by 0.000 um
   PASS  utilization      synthesized cells fill 61.4% of the core, target 62%
   PASS  die ratio        1367.750 x 1094.200 um, 1.25000
   PASS  core ratio       1327.680 x 1062.180 um, off by 0.045 um
   PASS  utilization      synthesized cells fill 61.1% of the core, target 62%

2 Pending size row
==================

signoff/pending listed the locked cells setting of dmap_asap7 (92,000) as a
miss. It is a ceiling at twice the planned count by design, and the README
reports the placed count against the specification's estimate, so the row
named no miss and was removed. signoff/pending is empty.

3 Minimum period of the views
=============================

The slow IHP view's minimum period arc read 5.479 ns against the period of
5.464 ns. The review took the cause to be common clock path pessimism. That
was not the cause. The timer of the views removes it, and at all six corners
the view's figure equals the period minus the worst setup slack between
registers with CRPR removed. The cause was the views' parasitics. The
router's extraction read 8% (IHP) to 12% (ASAP7) more capacitance than
sign-off's extraction from the same rules, net by net, and the IHP layout
database holds a tenth of the technology LEF's cut resistances. Timed by the
same timer at IHP slow, the worst setup slack was -0.015 ns with the views'
own SPEF and +0.035 ns with sign-off's.

The final DEF is now extracted once a level by OpenROAD with the kit's cut
resistances (flow/views_spef.tcl), and each corner scales the capacitance.
The nominal SPEF equals sign-off's net by net (ratio 1.000 for capacitance
and resistance on both levels). Table 1 gives the minimum period of clk in
each view, on the layouts of c411271.

.. table:: Table 1. Minimum period of clk in the views, c411271 layouts.

   ==========  ======  ========  ===========  ==========
   Level       Corner  Period    Before       After
   ==========  ======  ========  ===========  ==========
   dmap_asap7  SS      888.8 ps  872.98 ps    868.76 ps
   dmap_asap7  TT      888.8 ps  627.39 ps    624.15 ps
   dmap_asap7  FF      888.8 ps  499.74 ps    497.84 ps
   dmap_ihp    slow    5.464 ns  5.479 ns     5.429 ns
   dmap_ihp    typ     5.464 ns  3.441 ns     3.440 ns
   dmap_ihp    fast    5.464 ns  2.316 ns     2.353 ns
   ==========  ======  ========  ===========  ==========

The model check now also fails a corner where a view's minimum period
exceeds the clock's period, or where the figure is missing or can't be read.
On the old slow IHP view it failed::

   clk                    5464.0           5478.9      -14.9
   FAIL dmap_ihp slow: largest difference 5.1 ps over 1216 slacks, at most 30 ps, least period margin -14.9 ps (clk)
     clk: minimum period 5478.9 ps in the view exceeds the period 5464.0 ps

Edited copies of the ASAP7 views (arc removed, value unreadable, file
deleted) failed too. The figures on the rebuilt layouts are in section 10.

4 Clock-path slew
=================

Neither SDC limited the slew on clock paths. Both now set
set_max_transition -clock_path on clk and pclk, 80 ps on dmap_asap7 and
0.20 ns on dmap_ihp, derived in the plan (section 6, Table 8). The tree
builder takes its slew aim from them. The clock check reads the rise and fall
slew at every pin of both clock networks at each corner and mode, 9,788 pins
of clk and 93 of pclk on dmap_asap7, and fails where one is over the SDC's
limit. The timer's own slew report applies the data-path limit to a
propagated tree, so the check reads the slews itself.

Table 2 gives the worst slew at the slow corner, before (layouts of
c411271) and after the rebuild.

.. table:: Table 2. Worst clock-network slew at the slow corner.

   ==========  =====  ========  ========  ========
   Level       Clock  Limit     Before    After
   ==========  =====  ========  ========  ========
   dmap_asap7  clk    80 ps     57.1 ps   61.8 ps
   dmap_asap7  pclk   80 ps     35.6 ps   32.6 ps
   dmap_ihp    clk    0.20 ns   0.160 ns  0.170 ns
   dmap_ihp    pclk   0.20 ns   0.088 ns  0.078 ns
   ==========  =====  ========  ========  ========

With each limit set to half the worst slew, the check failed at every corner
of both levels, and with the limit removed it failed on the missing limit.
Lines of the ASAP7 run::

   FAIL  func SS clk slew           57.068 ps rise at clkbuf_leaf_5_u_core_u_maxlog__0435_/A, at most 28.5, 5670 pins over
   FAIL  func FF pclk slew          18.398 ps rise at clkbuf_0_pclk/A, at most 17.8, 1 pins over
   FAIL  func clk slew limit        no clock-path limit in constraints/dmap_asap7_func.sdc

5 scan_en tree
==============

The placement's repair had buffered scan_en as a chain, 1 to 11 buffers deep
on dmap_asap7 and up to 24 on dmap_ihp. flow/lib/enable_tree.tcl now builds
it at placement as a balanced tree from the south pin on both levels. It
removes the buffers on the net, splits the loads by recursive bisection into
groups of at most 24 (ASAP7) or 8 (IHP, its fanout limit), places a buffer at
the centre of each group and the root at the pin, and picks each cell by
query from its load. The tree's nets are kept from the repairs. Table 3 gives
the tree in shift mode after the final stage. Arrivals count from the pin.

.. table:: Table 3. scan_en in shift mode, final stage.

   ==========  ======  ============  =============  =============  =============
   Level       Corner  Depth         Buffers        Latest         Spread
   ==========  ======  ============  =============  =============  =============
   dmap_asap7  slow    3-11 to 3     505 to 395     910 to 303 ps  733 to 125 ps
   dmap_asap7  fast    3-11 to 3     505 to 395     446 to 209 ps  362 to 104 ps
   dmap_ihp    slow    3-24 to 5     1447 to 1035   8.06 to 2.99   7.34 to 0.78
                                                    ns             ns
   dmap_ihp    fast    3-24 to 5     1447 to 1035   3.39 to 1.26   3.09 to 0.34
                                                    ns             ns
   ==========  ======  ============  =============  =============  =============

The before figures were measured with the same report on the c411271
databases, the after figures are from the rebuilt layouts
(build/LEVEL/reports/6_scan_enable.txt). On ASAP7, 324 of the 395 tree
buffers are SLVT, because the query takes the smallest buffer that drives
its load and the libraries give it no leakage to weigh.

6 Global-route overflow
=======================

Both levels were recorded with one track of global-route overflow. The log
showed that this was the last intermediate line of the first route, whose
final congestion report already showed none on both levels::

   [INFO GRT-9038] Overflow: 1 tracks on 1 gcell edges, 0 edges short of tracks.
   [INFO GRT-0102] Start extra iteration 5/50
   Total          1080361        340287           31.50%             0 /  0 /  0

The routes then passed through an incremental update after repair, which on
dmap_ihp began from 21 tracks of overflow and printed no final figure. The
stage now routes again in full after repair and reads the total of the final
congestion report, and stops on any overflow. The router itself does not
stop without -allow_congestion, and its report file can hold edges that later
rounds cleared.

With that check in, the first trial of the new flow stopped on dmap_ihp with
1 to 3 tracks of overflow, in single gcells of the metric units' cosine
tables (u_cosine_cut of units [2][0] and [2][1]) and of the front end, where
demand reached 98 to 109% of what detailed routing can fill. The placer
judged routes against the full capacity of each layer, while the global
router keeps 65% of Metal2 and 50% of Metal3 back. Padding the cosine tables'
cells made it worse (2 tracks, 358,000 of demand against 342,000). Placement
now reads the level's layer adjustments and is routability-driven with an
aim of 90% of the capacity. Table 4 gives the final global route.

.. table:: Table 4. Final global route.

   ==========================================  ===========  ==========
   Run                                         dmap_asap7   dmap_ihp
   ==========================================  ===========  ==========
   c411271, final report of the first route    0            0
   Trial, placement aimed at full capacity     0            1 to 3
   Rebuilt, aimed at 90%                       0            0
   Tightest gcell after the rebuild            95%          95%
   ==========================================  ===========  ==========

7 pclk faster than clk
======================

A bench run with pclk faster than clk had failed one seed of four on
dmap_asap7, with a word checked under the wrong table set. The bench was
given +pclk_ns, which sets pclk's period, and swept over pclk periods of
0.2 to 0.88 ns against the 0.8888 ns clk. Table 5 gives the sweeps in
Verilator.

.. table:: Table 5. Bench runs with pclk faster than clk, dmap_asap7.

   ===================================================  =====  =======
   Bench and runs                                       Runs   Failed
   ===================================================  =====  =======
   Runs without a presetn cut (workload, commit,        1,080  0
   registers, spacing, extreme, reset_core)
   reset_apb, reset_min, apb_fast, presetn at 2 pclk    540    118
   Fixed bench, reset_apb and reset_min, presetn at     192    34
   2 pclk
   Fixed bench, all 9 runs, presetn also held 3 clk     864    0
   cycles
   ===================================================  =====  =======

The cause is a presetn cut while pclk is faster than clk. A write cut in its
first pclk cycle reaches the core after the APB slave's clear has ended,
and the next transfer takes its acknowledge. A trace of reset_apb at pclk
0.3 ns::

   6.561 ns  pclk  write setup sampled, request rises
   7.461 ns  pclk  APB clear takes hold, request dropped
   7.761 ns  pclk  presetn released (3.5 pclk, 1.2 clk cycles)
   8.446 ns  clk   core makes the cut write and raises acknowledge
   8.961 ns  pclk  read of the same register sampled, new request
   9.261 ns  pclk  the write's acknowledge taken as the read's
   9.561 ns  pclk  PREADY after 2 pclk edges with the old value

The read's own request is never seen, and a write answered without error can
be lost. The table set then differs from the bench's, which is the failure
that was seen. The interface document says that the transfer times and reset
lengths hold where pclk is slower than clk, and leaves faster ratios
unspecified, so this lies outside the specification and the RTL is
unchanged. It is stated in the interface document (section 5) and listed
among its known limitations (section 7) with its run: ``+test=reset_min
+pclk_ns=0.3`` fails at seed 1 on the committed bench, and passes with
``+presetn_clk=3``, which holds presetn for 3 clk cycles as well (both
re-run here). The 3-cycle figure rests on the sweeps, not on analysis.

Two bench faults that the sweeps showed are fixed. The traffic chose a
symbol's frame bit before it waited for its slot, so a frame start could
take a COMMIT unseen while the table sets were unknown. And a transfer at a
faster pclk may take two round trips of the handshake. With the fixed bench
all 10 runs of each level pass at the level's own clocks (section 10).
dmap_ihp was not swept.


8 Worst paths
=============

The paths below were reported by OpenSTA from the final DEF, the parasitics
that the recorded sign-off runs extracted (build/signoff/LEVEL/parasitics)
and the functional SDC, with the clocks propagated. Their worst slacks equal
the sign-off figures (ASAP7 +22.0 ps setup and +4.0 ps hold, IHP
+0.088 ns and +0.031 ns). Depth counts the cells between the launching
register and the capturing one. Skew is the launch clock's arrival less the
capture clock's, which a positive figure adds to the path. Table 6 gives the
three worst setup paths of each level.

.. table:: Table 6. Worst setup paths of clk, func mode, slow corner.

   ==========  ==========================================  ====================================  =====  =====  =========
   Level       Start                                       End                                   Depth  Skew   Slack
   ==========  ==========================================  ====================================  =====  =====  =========
   dmap_asap7  u_ring_terms/kappa_clamp[2]                 u_ring_terms/half_c[1][23]            24     36 ps  +22.0 ps
   dmap_asap7  g_pair[1].g_unit[1] u_cosine_cut/q[77]      same unit, u_product_cut/q[63]        21     36 ps  +23.8 ps
   dmap_asap7  g_pair[3].g_unit[0] u_cosine_cut/q[77]      same unit, u_product_cut/q[72]        23     35 ps  +24.2 ps
   dmap_ihp    g_pair[1].issue_modulation                  g_pair[1].g_unit[1] u_cosine_cut      30     0.150  +0.088 ns
                                                           q[72]                                        ns
   dmap_ihp    g_pair[1].issue_modulation                  same unit, u_cosine_cut q[73]         29     0.150  +0.108 ns
                                                                                                        ns
   dmap_ihp    g_pair[2].issue_fold[1]                     g_pair[2].g_unit[1] u_cosine_cut      31     0.141  +0.116 ns
                                                           q[72]                                        ns
   ==========  ==========================================  ====================================  =====  =====  =========

The ASAP7 path in the ring terms forms C = 2 kappa A. Its clock arrives 206 ps
at the launching flop and 170 ps at the capturing one::

   205.8006  205.8006   clock network delay (propagated)
    63.4759  269.2765 v u_core/u_ring_terms/kappa_clamp[2]$_DFF_P_/QN (SDFHx2_ASAP7_75t_SL)
    21.4296  290.7061 ^ rebuffer377/Y (INVx4_ASAP7_75t_SL)
    36.6125  478.4083 ^ u_core/u_ring_terms/_13527_/CON (FAx1_ASAP7_75t_L)
    ...
    24.7653  992.0449 ^ u_core/u_ring_terms/_16016_/Y (XNOR2x1_ASAP7_75t_L)
   169.9798 1058.7798   clock network delay (propagated)
    14.3366 1046.4164   clock reconvergence pessimism
    22.0413   slack (MET)

The next two are the multiply of the metric unit, from the cosine register to
the product register, through a chain of full adders in LVT. On IHP the worst
paths run from the fold issue registers of a pair of rows, which lie at the
west end of the rows, into the cosine tables of the units, 30 cells deep.
Their launch clock arrives 1.557 ns and the capture clock 1.407 ns::

     1.5565    1.5565   clock network delay (propagated)
     0.3794    1.9359 v u_core/g_pair[1].issue_modulation$_SDFFE_PP0P_/Q (sg13g2_sdfrbpq_1)
     0.1736    2.2343 v u_core/_3534_/X (sg13g2_and2_2)
     0.4711    5.4086 ^ u_core/g_pair[1].g_unit[1].u_unit/u_cosine_cut/_1797_/Y (sg13g2_nor2_1)
     0.1261    6.3169 ^ u_core/g_pair[1].g_unit[1].u_unit/u_cosine_cut/_2101_/Y (sg13g2_a21oi_1)
     1.4068    6.8708   clock network delay (propagated)
     0.0882   slack (MET)

Every one of the six is limited by logic depth, and by a skew of 35 ps on
ASAP7 and 0.14 to 0.15 ns on IHP that works against it, because the
capturing registers sit on shorter branches of the tree than the launching
ones. Table 7 gives the two worst hold paths of each level.

.. table:: Table 7. Worst hold paths, fast corner.

   ==========  ====================================  ====================================  =====  =========
   Level       Start                                 End                                   Depth  Slack
   ==========  ====================================  ====================================  =====  =========
   dmap_asap7  pwdata[10] (port)                     u_apb/hold_wdata[10]                  2      +4.0 ps
   dmap_asap7  pwdata[6] (port)                      u_apb/hold_wdata[6]                   2      +4.2 ps
   dmap_ihp    s_axis_tdata[30] (port)               u_input/sym_data[30]                  1      +0.031 ns
   dmap_ihp    s_axis_tdata[23] (port)               u_input/sym_data[23]                  1      +0.031 ns
   ==========  ====================================  ====================================  =====  =========

Both levels' worst hold paths start at ports, whose minimum input delay of 0
counts from the mean clock arrival at the registers, while the port
registers of the APB slave (ASAP7) and of the input stage (IHP) are clocked
7 ps and 86 ps later than that. The path is the port buffer and at most one
gate. Between registers the worst hold slack is +9.4 ps on ASAP7
(u_ring_terms/energy_held to rt_e) and +0.068 ns on IHP (a reset
synchronizer's two stages).

For more setup margin, the next step would be useful skew on these paths:
the capture clocks of the ring terms' C registers (ASAP7) and of the cosine
tables (IHP) arrive early, and delaying those leaf nets by the 35 ps and
0.15 ns that the tree gives away would more than double the worst slack, if
the paths behind those registers have the room. The second step would be
moving the fold issue registers of each pair nearer its units on IHP. For
hold, a few ps of delay on the APB input buffers would lift the ASAP7 figure
without touching setup, which has 4.7 ns of slack on those paths.


9 Cut resistance units
======================

ASAP7's technology LEF gives its cuts no resistance. The platform's RC script
sets 0.0172 on V1 in the timer's unit, which is the libraries' kilo-ohm, so
the database holds 17.2 ohm once a library is loaded. The 0.0172 ohm seen
earlier came from sourcing the script before any library was read. It is
only a unit, and the open item is dropped.

IHP's RC script sets 2 ohm on Via1 to Via4, a tenth of the technology LEF's
20 ohm. Setting the LEF's values in the flow made its estimates more
pessimistic than sign-off's, and repair at global route then inserted about
2,000 buffers and the final route overflowed, so the platform's correlated
values stay for the flow's estimates. Sign-off, the views' extraction and the
clock check set the kit's cut resistances themselves.

10 Sign-off of the rebuilt layouts
==================================

Both levels were rebuilt from the frozen RTL with the flow of commit fc2c6ad,
and ``signoff run signoff/LEVEL.toml --record`` gave SIGNOFF PASS on each,
on commit 3807990 (runs/signoff.rst, section 7, with the lines). Table 8
gives the figures that these changes moved.

.. table:: Table 8. Rebuilt layouts.

   ======================================  ==============  ==============
   Figure                                  dmap_asap7      dmap_ihp
   ======================================  ==============  ==============
   Setup slack, sign-off, slow corner      +22.0 ps        +0.088 ns
   Hold slack, sign-off, fast corner       +4.0 ps         +0.031 ns
   Die area, goal                          11,549 um2,     1,496,592 um2,
                                           at most 11,550  at most
                                                           1,496,600
   Minimum period of clk, slow view        866.9 ps        5.376 ns
   Model check, largest difference         1.1/1.3/1.4 ps  6.9/5.7/4.8 ps
   Worst clock-tree slew, slow corner      61.8 ps         0.170 ns
   scan_en spread, shift, slow corner      125 ps          0.78 ns
   Final global route overflow             0               0
   Clock insertion and skew, slow corner   217 ps, 62 ps   1.567 ns,
                                                           0.288 ns
   ======================================  ==============  ==============

A first whole ASAP7 run on these layouts stopped in gatesim: the final
netlist declared a wire and an instance of one name, scan_en_tree_1_0,
because the scan_en tree named each buffer after its net. The buffers are
now named apart (fc2c6ad), and the run was started again. Every own check of
make signoff passed on the same layouts, the new clock-slew lines and the
LEF check with its twelve failing cases among them.
