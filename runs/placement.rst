.. ---------------------------------------------------------------------------
.. placement.rst    First placement of both levels
.. ---------------------------------------------------------------------------

==========================
Hasselt-DMAP: placement
==========================

Both levels were placed at full size with ``make place`` from the N = 8
netlists of runs/synthesis.rst, on the flow of commit 9329657, with eight
threads. Scan flops were swapped in after the floorplan and eight chains were
stitched by location after a first global placement. Timing was read at the
slow corner on the functional constraints, with ideal clocks, 5% derates early
and late, the locked uncertainty, scan flops and the clock gates.

1 Results
=========

Table 1 gives the placed figures, read from build/LEVEL/reports/3_place_summary.txt.

.. table:: Table 1. Placed figures.

   =====================================  ======================  ======================
   Figure                                 dmap_asap7              dmap_ihp
   =====================================  ======================  ======================
   Die                                    118.800 x 95.040 um     1,367.750 x 1,094.200 um
   Core                                   113.400 x 90.720 um     1,327.680 x 1,062.180 um
   Utilization at floorplan / placed      61% / 70%               63% / 71%
   Placed cells                           46,933                  67,653
   Flops, all in chains but 6             8,987                   6,896
   Chains, length, lockup latches         8 x 1,113, 3            8 x 855 to 856, 4
   WNS clk, slow corner                   +10.9 ps                +0.194 ns
   TNS clk                                0                       0
   WNS pclk                               +160 ps (registers)     +0.601 ns (registers)
   SLVT share                             10.3%                   not applicable
   =====================================  ======================  ======================

The worst ASAP7 paths run from the cosine register of a metric unit into its
product register (23 stages, +10.9 ps), from the active noise scale into the
ring terms' gain (19 stages, +11.7 ps) and from the active LLR scale into the
LLR products (22 stages, +12.6 ps). On IHP they run from a pair's fold counter
into the cosine stage of its units (33 stages, +0.194 ns) and through the root
steps of the metric units (28 stages, +0.216 ns).

2 Repair
========

Without repair_timing after repair_design, the same placements read -255 ps on
ASAP7 and -0.35 ns on IHP. The failing paths were the long arithmetic stages
above, through the high-fanout nets of the scale registers and the fold
counters, which repair_design buffers for slew but not for delay. The
placement stage therefore runs repair_timing -setup after repair_design.

3 Regions
=========

The plan's regions were built from the module instance names and judged at
this placement, as the plan asks. Table 2 gives the worst slack of each trial
(scratch runs of the same netlist, before the repair step above).

.. table:: Table 2. Regions at the first placement.

   ====================================  ============  ============
   Trial                                 dmap_asap7    dmap_ihp
   ====================================  ============  ============
   No regions                            -249 ps       -0.99 ns
   All regions of the plan               -266 ps       -2.71 ns
   Metric array rows only                -249 ps       not run
   One row per unit only                 -238 ps,      not run
                                         TNS doubled
   ====================================  ============  ============

No trial shortened the critical paths, which lie inside one stage group, and
the plan's shares cannot hold every region at or below the core's utilization
with 10% of the core left free: the front end alone holds about 23% of the
cell area. The regions stay in flow/lib/regions.tcl, switched off, and
``make place REGIONS="..."`` builds any of them. The unconstrained placement
still follows the data flow, as the picture shows: the front end lies at the
west edge, the metric array in the middle, the max-log tree and the LLR stage
at the east edge, and the APB slave and registers by the south pins.

4 Checks
========

- The placed netlists of both levels were proved equal to the RTL with
  scan_en held at 0 (``make equiv``): EQUIVALENT on both.
- scripts/check_floorplan.py passed on both levels: outline ratio, utilization,
  pin sides and order, layers, chain count, balance and ends.
- ``signoff run --early`` on each placed DEF: lock, placement (taps), sdc,
  constrained and exceptions passed, SIGNOFF PARTIAL.
- Not run: clock tree, routing, parasitics, hold at the fast corners.
