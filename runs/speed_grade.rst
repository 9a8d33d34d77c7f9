.. ---------------------------------------------------------------------------
.. speed_grade.rst    Release 1.3 closure of the 1.25 GHz grade
.. ---------------------------------------------------------------------------

=====================================
Hasselt-DMAP: release 1.3 speed grade
=====================================

Release 1.3 adds dmap_asap7_fast, a grade of the ASAP7 hardening at
0.8 ns (plan, section 11). It is built from the release 1.1 sources by its
own constraints and level files, which source dmap_asap7's floorplan, pin
plan, power grid and settings, and closed by an ECO stage on its routed
layout (flow/closure_eco.tcl). The released levels keep their files, and
their five final DEFs rebuild unchanged with the grade's make files in place
(sha256 ce1af379, 0a93553d, b0a2fb5d, d6bbf56a and ca275b2f, rebuilt on
commit 6565cb6 with the grade's files present). Unless a section says
otherwise, the figures are from the layout that commit be0801e builds and
from its sign-off run (section 5).

1 Starting point
================

The release 1.0 layout was timed at 0.8 ns at SS from its own views'
parasitics (sign-off's extraction), with the grade's functional constraints
and the specification's 5% derates: worst slack -64.2 ps, total negative
slack -18.51 ns, 781 failing endpoints, 271 of them below -30 ps and 29
below -50 ps. The worst path runs from the ring terms' clamped
concentration to the product C = 2 kappa A, 28 cells, most of them full
adders and majority gates in LVT::

   u_core/u_ring_terms/kappa_clamp[2]$_DFF_P_/QN (SDFHx2_ASAP7_75t_SL)   63.5  269.3
   u_core/u_ring_terms/_13527_/CON (FAx1_ASAP7_75t_L)                    36.6  478.4
   u_core/u_ring_terms/_15695_/Y (MAJx2_ASAP7_75t_L)                     41.3  681.5
   u_core/u_ring_terms/half_c[1][23]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)            992.1
   slack (VIOLATED)                                                            -64.2

The failing endpoints lie in the cones that the plan names: the ring terms'
products, the metric units' multiply (u_product_cut), the last square-root
step (g_root[12]) and CORDIC stage 7 (Table 4, section 4). The cells on
these paths were chosen by a synthesis for 0.8888 ns, with SLVT at 10.6% of
the cells, so the first lever is synthesis for the new clock.

2 Run 1: synthesis for 0.8 ns
=============================

The grade's synthesis is release 1.1's script on the same sources with the
grade's constraints, so only the clock changed. Table 1 compares it with
release 1.1. Synthesis opened the Vt mix on its own (SLVT from 10.6 to
15.0% of the cells) and took 2.8% more area, inside the band of the
floorplan check. No adder or multiplier structure was chosen by hand.

.. table:: Table 1. Synthesis of release 1.1 and of the grade.

   ============================  ==============  ==============
   Figure                        Release 1.1     Grade
   ============================  ==============  ==============
   Cells                         45,769          47,712
   Cell area                     6,458 um2       6,639 um2
   Share of the core             61.3%           63.0%
   Band of the floorplan check   63.5% at most   63.5% at most
   LVT / RVT / SLVT              17.5 / 71.9 /   21.3 / 63.7 /
                                 10.6%           15.0%
   ============================  ==============  ==============

The layout then ran through the release's placement, tree and repair
settings unchanged (Table 2). Placement met the clock after its repair
with 4.5 ps to spare, the worst path again in the ring terms (magnitude to
amplitude_product, 17 stages). The tree's repair and global routing kept
it, and detailed routing needed no change of settings: no overflow, no
router violation.

.. table:: Table 2. Run 1 by stage, slow-corner setup and fast-corner hold of clk, in ps.

   ===========================  ========  ========  ==========  =========  ==========
   Stage                        Setup     Hold      Placed      SLVT       Hold
                                                    fill                   buffers
   ===========================  ========  ========  ==========  =========  ==========
   Placement, after repair      +4.5      \-        71.0%       10.2%      \-
   Clock tree, before repair    -16.9     -29.5     \-          \-         \-
   Clock tree, after repair     +22.5     +5.0      \-          \-         1,335
   Global route, after repair   +17.5     +5.5      \-          \-         570
   Routed, router's extraction  +21.8     +5.1      73.4%       12.2%      \-
   ===========================  ========  ========  ==========  =========  ==========

The release 1.0 flow at 0.8888 ns added 1,368 hold buffers in the same
stages; the grade's faster cells and tree took 1,905, and its ECO stage 84
more (section 3). The placed cells, taps, tree and hold buffers fill 73.4%
of the core after routing and 73.5% after the ECO stage, against 71.2% for
release 1.1 and the check's 80%.

3 ECO stage
===========

The ECO stage times the routed layout from the router's extraction, which
reads more capacitance than sign-off's, and mends what misses its margins:
setup by threshold swaps, which keep every cell's footprint and wires, and
hold by buffers in the fill's place. Only new cells may move, and the stage
stops if any cell of the routed layout moved or went.

Its first version asked for hold repair without limiting it to the ends
that miss. The router's hold repair then padded 1,177 ends that met the
margin narrowly, with 606 buffers and 81 resized cells, for no failing
end::

   [INFO RSZ-0033] No hold violations found.
   [INFO RSZ-9495] 1177 endpoints meet hold too narrowly for coupling and variation. ...
   [INFO RSZ-0032] Inserted 606 hold buffers.

It now repairs only ends under its margins (-hold_missed_only). To see it
mend something, it was run on the routed layout with margins of 35 ps for
setup and 8 ps for hold. The first three tries stopped on the stage's own
check. Setup repair with sizes allowed changed the size of 36 cells and
moved 9, and hold repair, with -skip_cell_moves and -match_cell_footprint
too, upsized the hold buffer hold4406 from BUFx2 to BUFx4 and moved it::

   Error: closure_eco.tcl, 84 eco: 1 cells of the routed layout moved or went, such as {hold4406 moved}

Setup is therefore mended by threshold swaps alone, and the routed cells are
held as they are during hold repair. The fourth try swapped 200 cells to a
faster threshold and added 83 buffers: setup +21.8 to +34.2 ps, hold +5.1 to
+8.0 ps, 1,010 nets routed again, no router violation.

The grade's stage keeps 5 ps of setup and 8 ps of hold. The sign-off
command's notes on closing (ASAP7) give hold inside a block 4 to 6 ps worse
when a top times it flat than when the block is timed alone, and the routed
layout had +4.9 ps at sign-off. Table 3 gives the stage on run 1's routed
layout.

.. table:: Table 3. ECO stage of the grade, router's extraction, in ps.

   ==========================  ============  ============
   Figure                      Routed        After the
                                             ECO stage
   ==========================  ============  ============
   Setup, SS, clk              +21.8         +21.8
   Hold, FF, clk               +5.1          +8.1
   Cells swapped or resized    \-            0
   Hold buffers added          \-            84
   Nets routed again           \-            168
   Router violations           0             0
   ==========================  ============  ============

4 Cones before and after
========================

Table 4 gives the cones of section 1 on the release 1.0 layout and on the
grade's final layout, both at 0.8 ns at SS from sign-off's extraction with
the 5% derates.

.. table:: Table 4. Worst slack and failing endpoints of the named cones at 0.8 ns, in ps.

   ====================================  ======  ===========  ===========  ===========  ===========
   Cone                                  Ends    Release 1.0  Failing      Grade        Failing
   ====================================  ======  ===========  ===========  ===========  ===========
   Ring terms, half_c (C = 2 kappa A)    72      -64.2        30           +26.7        0
   Ring terms, amplitude_product         51      -56.1        51           +29.8        0
   Ring terms, energy_product            45      -50.2        41           +26.6        0
   Metric units, u_product_cut           840     -62.4        169          +31.9        0
   Metric units, last root step          256     -62.5        8            +25.8        0
   CORDIC stage 7                        42      -58.0        8            +38.9        0
   ====================================  ======  ===========  ===========  ===========  ===========

The grade's worst register path at sign-off (+25.0 ps) is no longer in
these cones: it runs from a metric unit's correction register to its
output register (u_correction_cut to u_output, 15 cells, mostly RVT),
launched and captured behind the stage gates of pair 1.

5 Sign-off
==========

The first sign-off run, of commit 3921184 (``signoff run
signoff/dmap_asap7_fast.toml --record`` in make signoff-level), judged the
routed layout before the ECO stage kept its hold margin: SIGNOFF PASS with
29 checks passed, setup +25.0 ps, hold +4.9 ps. The record run of commit
be0801e judged the final layout, with the ECO's 84 hold buffers, and gave
SIGNOFF PASS with 29 checks passed. Table 5 sets its figures beside release
1.1's record run (commit 2f18c4e).

.. table:: Table 5. Sign-off of the grade and of release 1.1.

   ===============================  ==============  ==============
   Figure                           Release 1.1     Grade
   ===============================  ==============  ==============
   Period of clk                    0.8888 ns       0.8 ns
   Setup, worst, all corners        +22.0 ps        +25.0 ps
   Hold, worst, all corners         +4.0 ps         +7.2 ps
   Total negative slack             0               0
   Cell area                        7,459 um2       7,698 um2
   Synthesized cells                45,769          47,712
   Wire length                      191,850 um      196,560 um
   Power, workload at TT            28.3 mW         31.5 mW
   Static IR drop, VSS              1.09%           1.30%
   Frozen against release 1.1       \-              ports, pins,
                                                    pin order and
                                                    outline, 0
                                                    changes
   ===============================  ==============  ==============

The worst hold end is in the shift mode at FF (+7.2 ps); the functional
mode's is +9.7 ps. The drc check ran the deck on 36 of the die's 130
windows, with no marker outside the 15 rules that stock blocks break. The
power check ran the workload at 0.8 ns, as the grade's design description
gives it.

The project's checks of the same layout all passed: scan shift through
all eight chains (1,114 flops each), the four-state check at 0.8 ns, the
reset paths, the floorplan check (synthesized cells 63.0%, placed 73.5%),
the clock check at both modes and all three corners (insertion 218.8 ps
and skew 70.2 ps at SS, worst clock-path slew 68.0 ps of 80), the layout
check (SLVT 12.2% of 51,963 cells; pins, size and routing-layer
obstructions equal to release 1.1's abstract), lef_cases, the equivalence
of the final netlist with the grade's RTL, and the model check of a
four-instance column (1.1, 1.0 and 1.0 ps at SS, TT and FF, clk margin
24.9 ps at SS).

The release run of commit 26f3ae0 (``make signoff SIGNOFF_FLAGS=--release``
from a fresh clone, 122 min 12 s) gave SIGNOFF PASS on all six
configurations with the lock and record compared, every own check passing,
and the grade's final DEF equal to the record run's (sha256 fd115302), as
were the five released ones.

6 Not checked
=============

The grade was closed by the first lever alone, so the plan's later levers
(the tree's skew bound, a structure change in the named cones, a retiming
patch) were not tried, and eco/dmap_asap7_fast holds no patch. The
router's extraction and sign-off's differ, and the ECO stage judges by the
router's: its 8 ps of hold read +7.2 ps at sign-off. The implant-layer obstructions of the grade's
abstract differ from release 1.1's, since they follow the cells' places;
the layout check compares the routing layers' obstructions only.
