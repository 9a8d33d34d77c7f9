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
place_options (cfae3a3). Both restamp the released stages, and the release
run rebuilds them (section 9).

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
