.. ---------------------------------------------------------------------------
.. routing.rst    Clock tree, routing and GDS of both levels
.. ---------------------------------------------------------------------------

===============================
Hasselt-DMAP: tree and routing
===============================

Both levels were taken from the placements of runs/placement.rst to GDS with
``make gds``, with eight threads and both levels side by side. Each stage
reads the database of the one before it and saves its .odb, .def and netlist.
Timing after the tree counts the port budgets from the registers' mean clock
arrival, and is read in two modes at once: the flow's own constraints, and
scan shift, whose hold checks on scan_in and test_mode the flow's constraints
leave out. Hold repair covers both.

1 Stages
========

Table 1 lists the stages and their wall times on this run.

.. table:: Table 1. Stages.

   ============  ==============================================  ==========  ========
   Target        Work                                            dmap_asap7  dmap_ihp
   ============  ==============================================  ==========  ========
   cts           port buffers, tree from the clk pin, repair     37 s        24 s
                 of setup and hold at both corners, detailed
                 placement
   global_route  global route, repair, antennas, timing gate     23 s        23 s
   route         detailed route                                  12 s        9 s
   final         filler cells, extracted timing                  11 s        8 s
   gds           KLayout merge of the cells' GDS                 6 s         8 s
   ============  ==============================================  ==========  ========

2 Clock trees
=============

The tree builder starts at the clk pin and keeps the clock gates of the RTL,
each the root of its own branch. Table 2 gives the rising-edge latency at the
registers of clk after routing, early against late with the 5% derates, which
the skew includes.

.. table:: Table 2. Clock trees of clk at the slow corner, 6_final.

   ============================  ==================  ==================
   Figure                        dmap_asap7          dmap_ihp
   ============================  ==================  ==================
   Clock buffers                 LVT, BUFx4 to x24   buf_4 to buf_16
   Leaf fanout                   up to 64            up to 8
   Insertion delay               164 to 215 ps       1.19 to 1.46 ns
   Skew                          51 ps               0.27 ns
   Target                        350 ps, 80 ps       2.7 ns, 0.5 ns
   ============================  ==================  ==================

3 Timing
========

Table 3 gives the worst slack of clk in the flow's mode, from the stage
reports (build/LEVEL/reports/STAGE_closure.txt). No stage had a negative
endpoint, so every TNS was 0. The global route stage reads its slack from the
global routes and the final stage from extracted wires.

.. table:: Table 3. Worst slack of clk.

   =====================  ===========  ==========  ===========  ==========
   Stage                  ASAP7 setup  ASAP7 hold  IHP setup    IHP hold
                          slow         fast        slow         fast
   =====================  ===========  ==========  ===========  ==========
   Tree, before repair    -16.7 ps     -28.1 ps    +0.102 ns    +0.007 ns
   4_cts                  +26.8 ps     +4.5 ps     +0.176 ns    +0.033 ns
   5_1_grt                +21.7 ps     +5.3 ps     +0.202 ns    +0.068 ns
   6_final                +27.3 ps     +5.5 ps     +0.109 ns    +0.068 ns
   =====================  ===========  ==========  ===========  ==========

Before the shift mode was timed beside the flow's, sign-off failed hold in
shift on the first flop of every chain (-0.147 ns at SS on ASAP7), because the
scan inputs are timed on pclk there and enter registers of clk, and on paths
from test_mode. Behind the tree, shift hold read -146 ps on ASAP7 and
-0.77 ns on IHP at the slow corner. The tree stage's hold repair mends these
with the rest: it added 909 hold buffers on ASAP7 and 51 on IHP, and the
global route stage 583 and 88.

4 Routing
=========

Table 4 gives the routed figures.

.. table:: Table 4. Routing.

   ================================  ================  ==================
   Figure                            dmap_asap7        dmap_ihp
   ================================  ================  ==================
   Global route overflow             0                 0
   Router violations at the end      0                 0
   drt::check_drc on 6_final         0                 0
   Antenna violations                no rules          0, 3 diodes
   Signal wire                       186,002 um        2,584,911 um
   Vias                              446,305           538,324
   Signal layers                     M2 to M6, none    Metal2 to Metal5
                                     on M7
   Cells without fill                49,144            69,880
   Cell utilization of the core      72.3%             72.8%
   ================================  ================  ==================

5 Sign-off
==========

``signoff run signoff/LEVEL.toml --only slack,electrical,clocks`` passed on
both levels. Table 5 gives its figures.

.. table:: Table 5. Sign-off of timing, electrical rules and clocks.

   ========================  ===========  ==========
   Figure                    dmap_asap7   dmap_ihp
   ========================  ===========  ==========
   slack                     36 of 36     36 of 36
   electrical                13 of 13     19 of 19
   clocks                    16 of 16     16 of 16
   Setup slack               +33 ps       +0.047 ns
   Hold slack                +4.7 ps      +0.068 ns
   ========================  ===========  ==========

The placement, grid, routing and antenna checks of sign-off passed on both
levels as well (ASAP7 has no antenna rules), with no signal wire above M6 on
ASAP7 or above Metal5 on IHP.

Two faults were found this way and mended in the flow. Ports whose only load
was logic failed port_buffers, so the tree stage runs buffer_ports, and after
the last repair every input but the clocks that shares its net with logic gets
a buffer of its own (rst_n on IHP). The shift hold misses are in section 3.

6 Checks
========

- The final netlists (6_final.v) of both levels were proved equal to the RTL
  with scan_en held at 0: EQUIVALENT on both.
- The scan_en tree is built by repair_design and repair_timing, 12 levels
  deep on ASAP7 and 28 on IHP (build/LEVEL/reports/4_scan_enable.txt). It
  meets its 5 ns and 20 ns bounds, but it is no balanced tree.
- On ASAP7, lvs passed and drc failed on one rule, M7.W.5 (440 markers).
  The markers are the M7 landing pads of the grid's vias between the M6 and
  M8 straps, which the floorplan makes 288 by 32 nm against a least width of
  44 nm. The floorplan's grid must give those pads their width.
- Not run: drc and lvs on IHP, the power and ir checks, and the full
  sign-off.
