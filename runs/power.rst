.. ---------------------------------------------------------------------------
.. power.rst    Release 1.5 power recovery of dmap_ihp_lp
.. ---------------------------------------------------------------------------

==========================================
Hasselt-DMAP: release 1.5 power recovery
==========================================

Release 1.5 adds dmap_ihp_lp, a derivative of release 1.2 of dmap_ihp that
must draw at most 96.5 mW on the workload, against release 1.2's 107.3 mW
(plan, section 13). This record gives the level hooks and their rebuild,
release 1.2's power broken down, and each run that decided a lever. Router
figures are from make power_report (the bench's workload run on the stage's
netlist, then the router's report at the typical corner in the functional
mode); sign-off figures are from the power check of `signoff run`.

1 Level hooks
=============

The placement stage's repairs, the tree stage and the global route's repair
are shared by every level, so a first pair of commits gave them level hooks
with defaults that keep today's commands: placement repair options
(place_repair_design, place_repair_timing), a proc after the tree stage's
repairs (after_tree_repair), the global route's setup margin and options
(route_setup_margin, route_repair_timing), all read by level_setting in
flow/lib/stage.tcl, and a mapping goal of the synthesis script
(SYNTH_GOAL, tools/synth.tcl).

All eight released layouts were then rebuilt from a clone of faf8919 with an
empty build folder at eight threads (dmap_asap7, its ECO, the grade, the
spare base and the change; dmap_ihp, its ECO and the fill), in 9 minutes.
Table 1 gives their final DEFs: all equal the released ones.

.. table:: Table 1. Final DEFs after the hook commits, faf8919.

   ================  ==================  ========
   Level             Release             sha256
   ================  ==================  ========
   dmap_asap7        1.0                 ce1af379
   dmap_asap7_eco    1.1                 0a93553d
   dmap_asap7_fast   1.3                 fd115302
   dmap_asap7_spare  1.4, spare base     fcf28728
   dmap_asap7_metal  1.4, change         d2275bfa
   dmap_ihp          1.0                 b0a2fb5d
   dmap_ihp_eco      1.1                 d6bbf56a
   dmap_ihp_fill     1.2                 ca275b2f
   ================  ==================  ========

Two later commits touch shared files with no change of command: the
placement stamp now lists the level's route.tcl, which place.tcl sources
(7883ad2), and the timing-driven global placement takes a level's options,
place_options (cfae3a3). Both restamp the released stages. The derivative's
record run rebuilt release 1.0 to 1.2 of dmap_ihp after them to the same
final DEFs (section 9); the release run is to rebuild all eight.

2 Power of release 1.2
======================

The breakdown comes from sign-off's run of dmap_ihp_fill on the release 1.2
layout (final DEF ca275b2f; power_mw 107.315, as recorded on 197ec21), by
`make LEVEL=dmap_ihp FILL=1 power_breakdown` (scripts/power_breakdown.py).
It sums power/instances.tsv by the role of each cell, taken from the stage
of release 1.0 or the ECO that first holds it, and by unit, taken from the
module path of the cell or of the logic that drives a buffer.

2.1 By class
------------

These are the run's figures (report.json).

.. table:: Table 2. Sign-off power of release 1.2 by class, mW.

   ========  =========  =======  ======  ==========  =============
   Internal  Switching  Leakage  Clock   Sequential  Combinational
   ========  =========  =======  ======  ==========  =============
   74.948    32.355     0.013    21.544  58.123      27.648
   ========  =========  =======  ======  ==========  =============

2.2 By cell role
----------------

.. table:: Table 3. Sign-off power of release 1.2 by cell role.

   =========================================  ======  ========  =========  ======  =====
   Role                                       Cells   Internal  Switching  Total   Share
                                                      mW        mW         mW
   =========================================  ======  ========  =========  ======  =====
   Flip-flops and lockup latches              6,852   54.451    3.668      58.123  54.2%
   Clock-tree buffers                         1,230   10.548    10.433     20.982  19.6%
   Clock gates                                53      0.336     0.208      0.545   0.5%
   Logic (synthesized cells)                  53,729  8.629     14.283     22.919  21.4%
   Placement repair buffers and inverters     4,224   0.474     2.213      2.688   2.5%
   Tree-stage repair buffers and inverters    1,415   0.207     0.735      0.943   0.9%
   Global-route repair buffers and inverters  1,307   0.241     0.682      0.923   0.9%
   Port buffers                               161     0.037     0.119      0.157   0.1%
   Hold buffers                               33      0.009     0.007      0.017   0.0%
   ECO cells of release 1.1                   27      0.015     0.005      0.020   0.0%
   Scan enable tree                           1,035   0.000     0.000      0.000   0.0%
   =========================================  ======  ========  =========  ======  =====

Leakage is 13 uW in all and is left out of the table. The lines come from
the report:

.. code-block:: text

   role                                           cells  internal switching  leakage    total  share
   clock-tree buffers                              1230    10.548    10.433   0.0007   20.982  19.6%
   flip-flops and latches                          6852    54.451     3.668   0.0048   58.123  54.2%
   placement repair buffers and inverters          4224     0.474     2.213   0.0005    2.688   2.5%
   logic                                          53729     8.629    14.283   0.0067   22.919  21.4%

2.3 By unit
-----------

.. table:: Table 4. Sign-off power of release 1.2 by unit, clock network apart.

   ===========================  ======  =======  =====
   Unit                         Cells   mW       Share
   ===========================  ======  =======  =====
   Clock network                1,283   21.527   20.1%
   Metric units 0 to 7          33,915  60.663   56.5%
   (each)                       4,156   7.295    6.8%
                                to      to       to
                                4,286   7.924    7.4%
   Max-log tree                 4,559   7.628    7.1%
   Pair issue registers         2,226   5.105    4.8%
   Ring terms                   15,503  4.826    4.5%
   APB and tables               3,092   3.583    3.3%
   Front end                    3,297   2.293    2.1%
   LLR stage                    3,853   1.463    1.4%
   Core glue and ports          1,303   0.148    0.1%
   ===========================  ======  =======  =====

2.4 Flip-flops by clock rate
----------------------------

The flip-flops are half of the power, so the run's activity file gives each
one's clock rate on the workload. Table 5 groups them.

.. table:: Table 5. Flip-flops of release 1.2 by the share of cycles in which they are clocked.

   =================================================  =====  ======
   Clocked                                            Cells  mW
   =================================================  =====  ======
   in 90% of cycles or more, output moves             3,966  42.267
   in 90% of cycles or more, output never moves       1,135  9.281
   in 25% to 90% of cycles (symbol-rate registers)    1,747  6.567
   =================================================  =====  ======

Of the 1,135 whose output never moves, about 720 are table registers: the
slot tables in each metric unit (angle, label and shared high bits, 436
flops, 3.45 mW), the shadow tables and scales in the configuration (about
210 flops, 1.6 mW), the ring terms' and the LLR stage's active copies (48
flops, 0.39 mW) and the APB read data (31 flops, 0.24 mW). The others are
datapath bits that this workload does not move (the cosine, product and
root registers' upper bits). Counting every bit of those tables, moved on
the workload or not, about 1,150 table flip-flops are clocked in every
cycle, although they load only on a clear, an APB write or a table swap;
sign-off gives each about 7.9 uW.

2.5 Why placement adds about 4,500 cells
----------------------------------------

Synthesis gives 63,128 cells, and the placement stage leaves 67,647: it adds
6,527 (5,291 named rebuffer, 1,035 of the scan enable tree, 192 fanout
buffers, 8 lockups and ties) and removes 2,008 (1,149 synthesized buffers
and inverters on scan_en and 860 others). The synthesized netlist already
keeps the library's fanout limit of 8 on all but three nets, so the limit is
not the cause. The rebuffers come from the timing-driven global placement,
which drops the synthesized buffer trees and buffers and sizes twice on the
placed wires:

.. code-block:: text

   [INFO GPL-9001] 689 buffers were chosen before the cells had places ...
   [INFO GPL-0107] Timing-driven: repair_design delta area: 26528.344 um^2 (+2.78%)
   [INFO GPL-0107] Timing-driven: repair_design delta area: 9763.287 um^2 (+1.00%)
   [INFO GPL-1013] Total timing-driven delta area: 36291.63 (+3.80%)
   [INFO RSZ-0038] Inserted 290 buffers in 290 nets.
   [INFO RSZ-0059] Removed 628 buffers.
   [INFO RSZ-0040] Inserted 1031 buffers.

On the derivative's placement, the rebuffers' synthesized drivers are the
ring terms (1,238), the core's glue and pair registers (1,655) and the
metric units and tree (about 250 each): the broadcast nets and the long
nets between units, rebuilt for the placed wire lengths. Each drives one to
eight loads. Together they draw 2.7 mW, most of it the switching of wires
that the logic would drive anyway.

2.6 Order of the levers
-----------------------

The breakdown gives this order. The flip-flops' clock pins and data are
54% of the power; their data power belongs to the function, and the table
registers' clock power can be reached only by gating their clocks, which
synthesis does not do for registers that it keeps with their enables, so
that part is lever 6 (an RTL change). Of what the implementation reaches,
the clock network comes first (20%), then the logic (21%, by sizing and
mapping), then the repair buffers (4.3% in all, of which placement's 2.5%),
and last the hold buffers (0.02%).

3 The derivative as released
============================

The derivative was first laid out with dmap_ihp's clock, repair and route
settings on release 1.1's synthesized netlist (62,824 cells, 60.8% of the
core; the floorplan check passes). The router's power after the tree is
91.28 mW on the workload (release 1.2's final layout reads 90.0 mW in the
same report, extracted). Global route ended with one or two tracks over at
single gcells of the metric units' cosine tables, beside free tracks, with
dmap_ihp's Metal2 and Metal3 shares (0.65, 0.5), so the derivative's route
settings lower them to 0.6 and 0.45 (34add00). The router's report reads
the typical Liberty, the stage's netlist and a SAIF of the workload run on
that netlist; it gives a static table flip-flop at full rate 3.9 uW where
sign-off's instance table gives 7.85 uW, so its sequential power is about
19 mW under sign-off's, while its clock and combinational power lie within
about 1 mW of sign-off's. Levers are compared within one kind of report.

4 Lever 1: the clock network
============================

Table 6 gives the tree settings tried after the tree stage, on the first
placement of section 3 (dmap_ihp's route shares), with the router's power.
The builder's own estimates give the latency, skew and slew.

.. table:: Table 6. Tree settings on one placement, router power after the tree.

   ====  =======================================  =======  ==============  =====  ======  =====  =====
   Run   Settings                                 Buffers  Latency, slow   Skew   Slew    Clock  Total
                                                           ns              ps     ps      mW     mW
   ====  =======================================  =======  ==============  =====  ======  =====  =====
   base  dmap_ihp's: size 4 to 16, size 16 at     1,192    1.282-1.359     77     121.5   23.39  91.28
         every root
   E1    slew aim 0.18 ns, size 2 allowed         1,196    1.328-1.427     99     170.4   20.48  88.22
   E2    E1, size 8 at the roots                  1,200    1.345-1.436     91     173.6   20.96  88.67
   E4    E1, clusters within 60 um                1,999    1.414-1.525     111    149.1   22.33  89.58
   E5    E1, no size forced at the roots          1,142    1.267-1.412     144    178.6   18.52  85.55
   E6    E5, size 1 allowed                       1,227    1.424-1.519     95     175.3   20.52  87.59
   E7    E5, the libraries' buffers and           1,151    1.408-1.522     114    179.8   19.86  87.58
         inverters
   E9    E5, placement priced by power            1,224    1.346-1.438     93     164.9   18.65  85.82
         (area_per_power 1)
   ====  =======================================  =======  ==============  =====  ======  =====  =====

A skew bound of 0.4 ns instead of 0.25 ns changed nothing, and the
non-default rule of the upper levels cannot show before routing. On the
derivative's own placement (route shares 0.6 and 0.45), E5 gave less: the
builder put 387 of the leaves on size 8 buffers (7.89 mW), where E5 had 179.
Naming the size 2 buffer as the cluster driver fixed the leaves. Table 7
gives the three trees on that placement.

.. table:: Table 7. Trees on the derivative's placement, router power after the tree.

   ===============================  =======  ==============  =====  =====  =====
   Settings                         Buffers  Latency, slow   Skew   Clock  Total
                                             ns              ps     mW     mW
   ===============================  =======  ==============  =====  =====  =====
   dmap_ihp's                       1,222    1.358-1.450     91     22.71  90.44
   E5                               1,184    1.343-1.427     85     21.85  89.59
   E5, size 4 drives the clusters   1,251    1.339-1.460     120    20.53  87.99
   E5, size 2 drives the clusters   1,463    1.372-1.503     131    18.31  85.93
   ===============================  =======  ==============  =====  =====  =====

Routed and filled, E5 (candidate L1) gave 105.69 mW at sign-off and the
last row (candidate L1b) 102.69 mW, with clock power 20.36 and 16.97 mW
against release 1.2's 21.54 mW. L1b passed the clock check with the fill
(slew 0.173 ns at the slow corner, insertion 1.568 ns, skew 0.303 ns), but
check_timing with the fill failed setup at the slow corner by 0.013 ns, on
a pair's fold counter into the cosine stage (the router's routed slack was
+0.085 ns), and its views' insertion delay lay 22 to 82 ps under release
1.2's for clk and 208 to 268 ps under for pclk at the slow corner, whose
tree no longer starts on size 16 buffers. The tree stage and the global
route therefore repair setup to 0.17 ns instead of 0.12 ns, and pads at the
roots restore the insertion delay (section 5).

5 Levers 2 to 5
===============

Placement repair (lever 2). With the timing-driven placement told to leave
the netlist alone (place_options -keep_resize_below_overflow 0), the
placement's own repairs inserted 1,706 and 3,340 buffers, removed 2,367 and
upsized 13,649 cells, and the router's power after the tree rose from 85.55
to 87.11 mW (clock 18.52 to 19.45 mW). The rebuffering stays as it is: its
buffers carry wires that the logic would drive anyway (section 2.5).

Sizing on positive slack (lever 3). repair_timing -recover_power 100 after
the tree's repair downsized 3,274 cells (0.8% of area) and took the worst
setup slack after the tree from +0.222 to +0.106 ns, for 0.5 mW on the
router's report (85.55 to 85.04 mW). With the fill's cost (section 6) the
derivative needs its setup, so the lever is not taken, and the global
route's margin hook stays at the tree stage's margin.

Synthesis (lever 4). The area goal left the balanced netlist standing
(FLOW-047: the area build rated 0.0% worse), 62,824 cells as before. The
power goal gave 64,239 cells (61.3% of the core, inside the band) and, after
the tree, 1.1 mW less combinational power and 0.8 mW more clock power on
the router's report (85.82 against 85.93 mW in all), with 0.05 ns less
setup; it is not taken. Neither goal adds clock gates, since synthesis keeps
every register with its enable multiplexer.

Hold repair (lever 5). Release 1.2 has 33 hold buffers (0.02 mW), and the
derivative's tree stage adds about 60, so there is nothing to gain.

6 Lever 6: clock gates for the table registers
==============================================

The breakdown names about 1,150 table flip-flops clocked in every cycle
(section 2.4), which neither synthesis nor the layout can gate. The patch
eco/dmap_ihp_lp/rtl.patch puts twelve gates, behind the existing
dmap_clock_gate wrapper with the test enable at scan_en, in front of 1,173
register bits. Table 8 gives the gates.

.. table:: Table 8. Clock gates of the RTL patch.

   ================================  =================================  =====================================  ====
   Gate                              Enable                             Registers                              Bits
   ================================  =================================  =====================================  ====
   u_table_gate in each metric unit  clear or swap                      slot label, angle and high bits        694
   u_config/u_shadow_gate            clear or an accepted table write   shadow tables and scales               365
   u_ring_terms/u_active_gate        clear or the flagged symbol        noise_active, radius16_active,         72
                                                                        radius32_active
   u_llr/u_scale_gate                clear or the flagged symbol        active_scale, active_negate            9
   u_apb/u_read_gate                 cfg_access                         read_data, read_error                  33
   ================================  =================================  =====================================  ====

Up to section 10, each register behind a gate other than the shadow tables
kept its own load enable, which the gate's enable already implies, so its
hold multiplexer was never selected. Removing them gave 61,513 cells, 60.0%
of the core, under the floorplan check's 60.5%, and they were kept for that
reason until section 10 took them out. With them, the patched synthesis
gave 62,971 cells and 65 clock gates (60.9% of the core); its netlist is equivalent to the patched RTL, and the patched netlist
is also equivalent at every port to the unpatched release 1.1 RTL and,
register by register, with the gates read as enables (scan_en at 0 in both
proofs). The bench passes on the patched RTL (14 of 14), with coverage of
lines 99.56% and branches 93.91% and every mutant killed but three control
mutants (17 of 20), as for release 1.1. The router's power at placement fell
by 3.88 mW, all of it in the flip-flops.

7 Candidates
============

Each candidate was routed, filled by release 1.2's fill stage, given its
views, and checked with the clock check and check_timing with the fill's
capacitance; sign-off's power check ran on it (signoff run --only power).
Table 9 gives them.

.. table:: Table 9. Routed and filled candidates of the derivative.

   =====  ======================================  ======  ======  ========  ========  =====  =========
   Run    Levers                                  Power   Clock   Setup,    Setup     Clock  Insertion
                                                  mW      mW      routed    with      slew   of clk,
                                                                  ns        fill, ns  ns     slow, ns
   =====  ======================================  ======  ======  ========  ========  =====  =========
   L1     tree E5                                 105.69  20.36   \-        \-        \-     \-
   L1b    tree E5, size 2 cluster drivers         102.69  16.97   +0.085    -0.013    0.173  1.568
   A      L1b, margins 0.17, pads at the ports    102.90  17.01   +0.173    +0.091    0.172  1.671
   B      A with the RTL patch, pads by the       91.53   15.23   +0.140    +0.078    0.180  1.964
          roots
   D      B without pads                          91.52   15.22   +0.109    -0.002    0.178  1.841
   E      D, margins 0.22 (67e5115, 3684b61)      92.03   15.20   +0.097    +0.012    0.182  1.825
   =====  ======================================  ======  ======  ========  ========  =====  =========

Release 1.2 reads 107.32 mW (clock 21.54 mW), setup +0.088 ns at sign-off
and +0.057 ns with the fill, clock slew 0.184 ns and insertion 1.624 ns with
the fill. Candidate A's pclk pad (a delay cell at the port) broke the clock
slew limit (0.573 ns at the slow corner); B placed its pads by the trees'
first buffers. The setup misses of L1b and D lie on a pair's fold counter
into the cosine stage, which the fill slowed by about 0.11 ns. Margins of
0.22 ns after the tree and at global route did not raise the routed slack
of that path (+0.097 ns against +0.109 ns): its slack is set by the wires
from the pair's issue registers to both units' cosine stages, which repair
keeps as placed. E is the released layout; its hold with the fill is
+0.071 ns at the fast corner.

8 Insertion delay
=================

The views' clock insertion arcs (min_clock_tree_path and
max_clock_tree_path of clk and pclk) equal the earliest and the latest
arrival of the clock at a register, without the derates: at the tree stage
of three trees, the earliest early arrival divided by 0.95 and the latest
late arrival divided by 1.05 gave the arcs of the view written from the same
database within 1 ps. The check therefore compares both ends of each tree's
spread with release 1.2's, rising and falling, at every index slew of the
clock port that both tables share (0 to 2.5 ns).

Without the RTL patch the derivative's tree reached its registers up to
82 ps before release 1.2's at the slow corner (L1b). With the patch the
twelve new gates take their clocks from leaf buffers two levels below those
of the other gates, and the tree builder balances every register to the
gated branches, so the whole tree is later: latency 1.62 to 1.75 ns at the
slow corner in the builder's estimate, against 1.37 to 1.50 ns without the
patch. Table 10 gives the views of candidate E against release 1.2's at the
first index slew.

.. table:: Table 10. Insertion delay of the views, derivative (E) less release 1.2, ps.

   ======  =====  ========  ========  ========  ========
   Corner  Clock  Min rise  Min fall  Max rise  Max fall
   ======  =====  ========  ========  ========  ========
   slow    clk    +143.4    +158.7    +226.7    +215.8
   slow    pclk   -4.8      +5.5      +44.5     +43.1
   typ     clk    +70.5     +82.7     +102.0    +102.5
   typ     pclk   -7.6      -0.2      +26.3     +23.5
   fast    clk    +30.3     +44.6     +46.5     +52.1
   fast    pclk   -9.3      -3.1      +13.9     +13.1
   ======  =====  ========  ========  ========  ========

The insertion check (make insertion_check, scripts/compare_insertion.py)
failed on E on clk at every corner and on pclk at slow and typical, with
largest differences of 246, 119 and 64 ps for clk and 53, 35 and 22 ps for
pclk. It was seen failing on edited copies of a view and passing on the
copy itself (make insertion_cases).

A tree with size 4 buffers driving the register clusters (X5) was built
faster than release 1.2's, 1.354 to 1.495 ns at the slow corner in the
builder's estimate, with 1,294 tree buffers instead of 1,545. Its spread
stayed about 60 ps wider than release 1.2's at the slow corner, since its
earliest registers (the concentration table's delay line, a few leaves of
clk itself and the cosine stages behind one pair's stage gate) lie 70 ps
under the median, rising, and up to 96 ps, falling. The builder's skew
limit and -balance_levels left that tree as it was (the builder's own skew
estimate stays under 0.25 and under 0.08 ns alike), and neither dmap_ihp's
settings nor size 8 cluster drivers or clusters of six gave a tree that is
not later than release 1.2's. The pclk tree of the derivative's settings
had 68 ps of skew (release 1.2: 24 ps) and lay up to 73 ps late.

The tree stage now builds pclk's tree a second time with dmap_ihp's
settings (-clk_nets pclk, skew 20 ps), pads the early leaves of clk, and
sizes the root of clk down. A leaf buffer is padded with a size 2 buffer
ahead of it where its earliest register lies well before the median (30 ps
at the slow corner, the same share at the fast one, rising or falling), and
its latest register stays 100 ps under the tree's latest at the slow corner,
since a pad adds about 0.1 ns there. Padding the leaves that lack that room
(one pair's stage gate, whose subtree holds both the earliest falling and
the latest rising registers) made them the latest, and 155 pads overflowed
global routing by one track. The root's size sets the shift. A size 16 pad
ahead of the root adds about 94, 60 and 42 ps at slow, typical and fast, too
much at slow. Sizing the root from 16 to 8 adds 48, 26 and 14 ps, but its
delay grows faster with the port's slew than that of release 1.2's size 16
root, by about 21 ps at the 2.5 ns index slew. Table 11 gives the trees
that were routed, filled and given views (four threads, build folders
apart; F and G also in the project's build at eight threads, with the
same final DEFs).

.. table:: Table 11. Trees routed with views, largest difference from release 1.2's arcs over the index slews, ps.

   ====  ============================================  =====  =====  =====  =====  =====  =====  =======
   Run   Tree                                          clk    clk    clk    pclk   pclk   pclk   Setup,
                                                       slow   typ    fast   slow   typ    fast   routed
   ====  ============================================  =====  =====  =====  =====  =====  =====  =======
   X5    size 4 cluster drivers                        92.9   54.6   45.2   86.4   57.1   39.1   +0.127
   T2    X5, pclk rebuilt, root 8, leaves early        39.5   37.2   39.2   20.8   13.7   9.3    \-
         rising padded
   T3    T2, leaves early rising or falling padded,    25.7   33.1   35.5   22.0   14.5   9.8    \-
         room 100 ps
   T4    T3, room 75 ps                                66.0   16.3   22.2   20.6   13.6   9.3    \-
   T5    T3, 25 ps before the median, room 90 ps       75.5   24.7   13.4   20.9   13.8   9.4    \-
   T6    T3, early at the fast corner too              40.5   25.1   32.3   21.1   13.9   9.5    +0.253
   F     T6, 30 ps before the median (cf33c8e)         41.9   19.6   25.1   20.1   13.2   9.0    +0.211
   G     F, a gate's far first buffer moved onto the   54.6   24.6   15.2   21.1   13.9   9.4    +0.234
         gate (22a2c63)
   H     G, the first buffers of the gated trees with  58.5   20.6   28.0   18.7   12.3   8.4    +0.259
         the latest registers sized up
   ====  ============================================  =====  =====  =====  =====  =====  =====  =======

F pads 39 leaves and passes the check on pclk at every corner and on clk at
typical and fast. At slow, clk stays within 22 ps of release 1.2's up to a
port slew of 0.33 ns and within 26 ps up to 0.64 ns, but the latest rising
arc passes 30 ps at the two largest index slews (32 ps at 1.26 ns, 42 ps at
2.5 ns), which is the size 8 root's slope. The padded leaves include the
cosine stages' capture registers, so the routed setup slack at the slow
corner rose from +0.097 ns (E) to +0.211 ns. F's record run (6a0a1e9) gave
SIGNOFF PASS at 93.42 mW with setup +0.145 ns, but the clock check with the
fill failed: pair 2's last stage gate drove its tree's first buffer 162 um
away, and that buffer's input reached 0.200 ns of slew at the slow corner
(0.193 ns at the tree stage), over the SDC's 0.20 ns on two pins.

G moves such a first buffer (input slew over 0.15 ns after the tree) onto
its gate before the leaves are padded, and the placement after the repairs
legalizes it beside the gate. The largest clock-tree slew with the fill is
then 0.168 ns at the slow corner. Its tree pads 45 leaves and lies about
15 ps later at slow than F's, so the latest rising arc is 36 ps over release
1.2's at the first index slew and 55 ps at 2.5 ns, while typical and fast
stay within 25 and 15 ps. The latest registers at slow are the other half
of pair 3's first stage gate's subtree, whose earliest falling registers
lack the room for a pad, and the ring terms' registers. The check is kept
as it is, and the miss stands in signoff/pending. A tree whose root keeps
release 1.2's size and whose leaves are balanced by the builder, so that
no pad or resize is needed, is the next step.

H was tried after G's record: the first buffer below the gate of each
register within 16 ps of the latest at the slow corner was sized up one step
(11 gated trees). The trees it touched came earlier, the padding rule then
found room for 190 pads, and the latest rising arc at slow stayed 38 ps late
(58.5 ps at 2.5 ns), so it was not taken.

9 Sign-off
==========

`make LEVEL=dmap_ihp_lp signoff-level SIGNOFF_FLAGS=--record` on 10e9dcc
rebuilt release 1.2's layout first (final DEF ca275b2f, as released, with
b0a2fb5d and d6bbf56a beneath it) and signed off E (final DEF e7b68e76). The
same command on 6a0a1e9 signed off F, and on 2435205 signed off G (final
DEF 2ccb644c), each giving SIGNOFF PASS with 30 items; section 10 gives
the layout that replaced G. G's run gave:

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 363 s
   PASS  slack        36 of 36 items passed, 404 s
   PASS  power        4 of 4 items passed, 1047 s
   PASS  drc          3 of 3 items passed, 2198 s
   SIGNOFF PASS dmap_ihp_lp: 30 passed; not applicable: macros, levels, faults, record

Table 12 sets the figures of E and G beside release 1.2's.

.. table:: Table 12. Sign-off of release 1.2 and of the derivative.

   =============================================  =============  =============  =============
   Figure                                         Release 1.2    E (10e9dcc)    G (2435205)
   =============================================  =============  =============  =============
   Power on the workload, typical corner          107.32 mW      92.03 mW       93.55 mW
   Internal / switching / leakage                 74.95 / 32.35  61.16 / 30.85  62.56 / 30.98
                                                  / 0.01 mW      / 0.01 mW      / 0.01 mW
   Clock / sequential / combinational             21.54 / 58.12  15.20 / 48.49  16.50 / 48.80
                                                  / 27.65 mW     / 28.33 mW     / 28.25 mW
   Setup, slow corner, without / with the fill    +0.088 /       +0.026 /       +0.160 /
                                                  +0.057 ns      +0.012 ns      +0.158 ns
   Setup endpoints within 0.1 ns, with the fill   3              1              0
   Hold, fast corner                              +0.031 ns      +0.066 ns      +0.052 ns
   Synthesized cells                              62,824         62,971         62,971
   Placed cells                                   70,072         70,771         70,652
   Placed cell area, share of the core            73.4%          73.3%          73.3%
   Static IR drop                                 0.25%          0.23%          0.23%
   =============================================  =============  =============  =============

Every project check passed on G but the insertion check (section 8): scan
shift through all eight chains (0 bits wrong), the four-state check, the
reset paths, the floorplan and scan check, the clock check in both modes
with the fill (insertion 1.625 ns and skew 0.298 ns at the slow corner,
slew 0.168 ns), the layout check with the abstract held to release 1.2's
pins, size and routing-layer obstructions, lef_cases, check_timing with the
fill (setup +0.158 ns slow, hold +0.049 ns fast, both modes), equivalence of
the final netlist with the patched RTL, and the model check (8.5 / 6.4 /
5.9 ps at slow / typical / fast, within 30 ps; the slow view's least period
margin 157.9 ps). Sign-off setup before the fill is +0.160 ns, over the
plan's +0.06 ns. F's run had failed the clock check on slew (section 8).
The densities with the fill are Activ 40.9%, Metal1 46.7%, Metal2 38.9%,
Metal3 39.2%, Metal4 41.7%, Metal5 41.2%, TopMetal1 35.4% and TopMetal2
39.8%.

Table 13 gives the derivative's power by role, from the runs' instance
tables (make LEVEL=dmap_ihp_lp power_breakdown), beside release 1.2's.

.. table:: Table 13. Sign-off power by cell role, mW.

   =========================================  ======  ======  ======  ===========
   Role                                       1.2     E       G       G cells
   =========================================  ======  ======  ======  ===========
   Flip-flops and lockup latches              58.12   48.49   48.80   6,851
   Clock-tree buffers                         20.98   14.72   16.01   1,354
   Clock gates                                0.55    0.49    0.49    65
   Logic                                      22.92   22.84   22.71   53,473
   Placement repair buffers and inverters     2.69    2.70    2.60    4,004
   Tree-stage and route repair buffers        1.87    2.61    2.77    3,605
   Port, hold and ECO cells                   0.19    0.18    0.17    258
   =========================================  ======  ======  ======  ===========

The 1,173 gated table flip-flops are clocked in under 25% of cycles and draw
0.06 mW, against about 9 mW in release 1.2; APB and tables fall from 3.58 to
0.42 mW. G's tree costs 1.3 mW more than E's, for its size 4 cluster drivers,
its 45 pads and pclk's rebuilt tree.

10 Load enables behind the gates
================================

Every register behind a gate of the RTL patch but the shadow tables (Table
8: the slot tables of each metric unit, the ring terms' and the LLR stage's
active copies, and the APB read data) kept a load enable of its own,
although its gate opens only when that enable or the clear is true. Its hold
multiplexer was therefore never selected, since with scan_en at 1 the
stitched flip-flop takes its scan input, and it served only the floorplan
check's band (section 6). Commit eb96d5d takes those enables out of the
patch. The shadow tables keep their selects, which decide which register a
write loads. Table 14 gives synthesis and the floorplan check before and
after, each on its own placed layout (make LEVEL=dmap_ihp_lp ECO= place
check_floorplan).

.. table:: Table 14. Synthesis of the patched copy with and without the load enables.

   ======================================  ================  ================
   Figure                                  With (5c60265)    Without (eb96d5d)
   ======================================  ================  ================
   Synthesized cells                       62,971            61,513
   Flip-flops / clock gates                6,848 / 65        6,848 / 65
   Inverters / buffers                     8,637 / 583       7,610 / 540
   Synthesized cell area                   859,147 um2       846,091 um2
   Share of the core (floorplan check)     60.9%, passes     60.0%, fails
   Placed cells and taps at placement      71.1%             70.1%
   ======================================  ================  ================

.. code-block:: text

   5c60265  PASS  utilization      synthesized cells fill 60.9% of the core, target 62%
   eb96d5d  FAIL  utilization      synthesized cells fill 60.0% of the core, target 62%

The band (62% within 1.5 points, 60.5% at least) is missed by 0.5 points:
the die is frozen for release 1.2's netlist (62,824 cells, 60.8%), and the
derivative's gates leave fewer cells. No logic is kept or added to reach
it, and the miss stands in signoff/pending as dmap_ihp_lp_utilization with
that figure. CI passes the list of open items to the floorplan check, which
then prints the item as open; make signoff passes none, so the miss still
fails there. The check was seen to return 1 on this layout without the row,
0 with it, and 1 with the row on the earlier netlist, whose 60.9% passes.

The patched copy without the enables passes the bench (14 of 14), coverage
(lines 99.56%, branches 96.85%, up from 93.91%, since the hold branches that
were never taken are gone) and mutants (30 of 30, and 17 of 20 control
mutants, the three APB survivors of release 1.1). Its synthesis is
equivalent to the patched RTL in sign-off's equivalence check and in make
equiv on the final netlist, and, by the equivalence hook of tools/ given
release 1.1's patched sources as the reference, with registers free and
scan_en held at 0, at every port to the unpatched release 1.1 RTL.

Layout I is the derivative laid out once from that netlist by its flow as
it stands; commit 500bbf5 changed only comments of its clock.tcl, and the
rebuild after it gave the same final DEFs (routed 50c01972, filled
05df8df5). `make LEVEL=dmap_ihp_lp signoff-level SIGNOFF_FLAGS=--record` on
79c262b gave SIGNOFF PASS with 30 items:

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 221 s
   PASS  slack        36 of 36 items passed, 314 s
   PASS  power        4 of 4 items passed, 463 s
   PASS  drc          3 of 3 items passed, 1408 s
   SIGNOFF PASS dmap_ihp_lp: 30 passed; not applicable: macros, levels, faults, record

Its layout check and lef_cases stopped on an argument that the list of
open items had added to the floorplan check's verdict, and ran to their
end on 11c3425 with the same layout. Table 15 sets I beside G.

.. table:: Table 15. Sign-off and project checks of G and I.

   =============================================  =============  =============
   Figure                                         G (2435205)    I (79c262b)
   =============================================  =============  =============
   Power on the workload, typical corner          93.55 mW       93.34 mW
   Internal / switching / leakage                 62.56 / 30.98  62.67 / 30.65
                                                  / 0.01 mW      / 0.01 mW
   Clock / sequential / combinational             16.50 / 48.80  16.73 / 48.66
                                                  / 28.25 mW     / 27.95 mW
   Setup, slow corner, without / with the fill    +0.160 /       +0.123 /
                                                  +0.158 ns      +0.111 ns
   Setup endpoints within 0.1 ns, with the fill   0              0
   Hold, fast corner, without / with the fill     +0.052 /       +0.035 /
                                                  +0.049 ns      +0.033 ns
   Synthesized cells, share of the core           62,971, 60.9%  61,513, 60.0%
   Placed cells, share of the core                70,652, 73.3%  69,345, 72.9%
   Clock insertion / skew / slew, slow, fill      1.625 / 0.298  1.659 / 0.332
                                                  / 0.168 ns     / 0.174 ns
   Insertion against release 1.2's views, clk,    55 / 25 / 15   83 / 44 / 19
   slow / typical / fast, ps
   Insertion against release 1.2's views, pclk,   21 / 14 / 9    11 / 7 / 8
   slow / typical / fast, ps
   Model check, slow / typical / fast             8.5 / 6.4 /    9.1 / 7.2 /
                                                  5.9 ps         6.6 ps
   Least period margin of the slow view           157.9 ps       111.5 ps
   Static IR drop                                 0.23%          0.23%
   =============================================  =============  =============

Every project check passes on I but two: the floorplan check's utilization
(in check_floorplan and, from the same outline check, in the layout check)
and the insertion check. Scan shift through all eight chains gave 0 wrong
bits, and the four-state check, the reset paths, the clock check in both
modes with the fill, the layout check's abstract, pins and fill items,
lef_cases, insertion_cases, check_timing with the fill (worst setup from a
pair's fold counter into a cosine stage, as before) and equivalence of the
final netlist passed. The densities with the fill are Activ 40.9%, Metal1
47.0%, Metal2 39.4%, Metal3 39.5%, Metal4 41.9%, Metal5 42.0%, TopMetal1
35.7% and TopMetal2 39.8%.

The tree's rules padded 99 early leaves (45 on G) and moved one gate's
first buffer onto its gate. At the slow corner every clk arc now lies after
release 1.2's: the earliest rising by 17 ps and the earliest falling by 41
ps, the latest by 64 ps at the first index slew and 83 ps at 2.5 ns. At
typical the arcs lie 0 to 44 ps late, and at fast within 19 ps. The size 8
root adds about 48 / 26 / 14 ps at slow / typical / fast (section 8), so by
that figure a size 16 root would put I's slow arcs between about 31 ps
early and 35 ps late; it was not tried, since this round lays the
derivative out once. The row dmap_ihp_lp_insertion of signoff/pending
holds the new figures.

Table 16 gives I's power by role (make LEVEL=dmap_ihp_lp power_breakdown).

.. table:: Table 16. Sign-off power by cell role, mW.

   =========================================  ======  ======  ===========
   Role                                       G       I       I cells
   =========================================  ======  ======  ===========
   Flip-flops and lockup latches              48.80   48.66   6,851
   Clock-tree buffers                         16.01   16.25   1,425
   Clock gates                                0.49    0.48    65
   Logic                                      22.71   22.63   52,159
   Placement repair buffers and inverters     2.60    2.58    4,036
   Tree-stage and route repair buffers        2.77    2.62    3,539
   Port, hold and ECO cells                   0.17    0.13    228
   =========================================  ======  ======  ===========
