.. ---------------------------------------------------------------------------
.. synthesis.rst    Synthesized size and timing of both levels
.. ---------------------------------------------------------------------------

=========================
Hasselt-DMAP: synthesis
=========================

Both levels were synthesized from the complete RTL with ``make synth`` at
N_UNITS = 8 and 11. ASAP7 was mapped at the SS corner (0.63 V, 100 C) with
LVT, RVT and SLVT cells, and IHP SG13G2 at the slow corner (1.08 V, 125 C)
with the technology LEF for the wire estimate. Both runs read the flow's
constraints, in which scan_en and test_mode are free. Registers keep their
RTL names and polarity, equal registers stay apart, and the clock gates of
the RTL stay. tools/README.rst describes the settings and the result files.

1 Cell counts
=============

Table 1 gives the cells of each netlist. Flops include the six asynchronous
ones of the reset synchronizers. Buffers and inverters are counted apart, and
clock gates are not counted as flops. Area is the sum of the library areas in
square micrometres.

.. table:: Table 1. Synthesized cells.

   ==========  ==  ======  ======  =======  ==========  ===========  =====  =========
   Level       N   Cells   Flops   Buffers  Inverters   Clock gates  SLVT   Area
   ==========  ==  ======  ======  =======  ==========  ===========  =====  =========
   dmap_asap7   8  45,404   8,910       42      11,583           74  11.0%      6,435
   dmap_asap7  11  56,925  11,402       69      14,739          100  10.8%      8,087
   dmap_ihp     8  63,166   6,840      635       8,733           53  \-       860,483
   dmap_ihp    11  78,012   8,712      857      10,508           71  \-     1,073,854
   ==========  ==  ======  ======  =======  ==========  ===========  =====  =========

On ASAP7 the mix at N = 8 is 18.9% LVT, 70.1% RVT and 11.0% SLVT, well under
the 35% allowed for SLVT. Most inverters on ASAP7 follow a flop, because
DFFHQN has only an inverted output.

2 Size against the plan
=======================

N = 8 is the nearest to the plan on both levels. On ASAP7 its 45,404 cells lie
1% under the 46,000 planned placed cells, before the clock tree and repair add
theirs, while N = 11 lies 24% over. At 62% utilization the ASAP7 cells need a
core of about 114 x 91 um, close to the first estimate of 112 x 90 um.

On IHP both sizes lie far over the 33,000 planned cells: N = 8 by a factor of
1.9 and N = 11 by 2.4. The IHP library has no complex cells like ASAP7's AO
and OA families, so the same logic takes more and smaller cells, and every
flop is a large cell with a reset pin. At 62% utilization the N = 8 cells need
a core of about 1,317 x 1,054 um, where the first estimate of 1,100 x 880 um
would be filled to 89%. The IHP floorplan must grow accordingly.

3 Timing
========

Table 2 gives the worst slack of each netlist twice. The first is the slack
by which the netlist was built, on the synthesis tool's estimate of the
layout (wires, clock tree and the buffer trees that the layout will build).
The second times the netlist as written, with ideal clocks and without those
buffer trees, so it reads worse on every level. Depth counts the cells between
the launching flop and the capturing one on the worst estimated path.

.. table:: Table 2. Worst synthesized slack.

   ==========  ==  ==========  =============  =============  =====
   Level       N   Period      Slack, layout  Slack, as      Depth
                               estimate       written
   ==========  ==  ==========  =============  =============  =====
   dmap_asap7   8  888.8 ps    +8.7 ps        -277.2 ps         22
   dmap_asap7  11  888.8 ps    +3.9 ps        -146.6 ps         22
   dmap_ihp     8  5.464 ns    +0.130 ns      -1.034 ns         28
   dmap_ihp    11  5.464 ns    +0.054 ns      -1.167 ns         31
   ==========  ==  ==========  =============  =============  =====

Table 3 lists the worst estimated register paths. On ASAP7 they lie in the
ring terms' products at N = 8, and at N = 11 also run from the CORDIC's valid
flag into the ring terms and through the root steps of the metric units. On
IHP they run through the root steps of the metric units, from the max-log fold
into the LLR products, from the fold counter of a pair into the cosine stage
of its units, and from the input register into the first CORDIC stage.

.. table:: Table 3. Worst estimated paths.

   ==========  ==  =============================================  ================================================  =====  ==========
   Level       N   Start                                          End                                               Depth  Slack
   ==========  ==  =============================================  ================================================  =====  ==========
   dmap_asap7   8  u_core/u_ring_terms/magnitude_held[3]          u_core/u_ring_terms/amplitude_product[0][12]         22  +8.7 ps
   dmap_asap7   8  u_core/u_ring_terms/amplitude_held[1][1]       u_core/u_ring_terms/rt_b[49]                         23  +10.0 ps
   dmap_asap7   8  u_core/u_ring_terms/radius_held[2][4]          u_core/u_ring_terms/energy_product[2][14]            25  +10.1 ps
   dmap_asap7  11  u_core/u_cordic/fe_valid                       u_core/u_ring_terms/gain_held[2][19]                 22  +3.9 ps
   dmap_asap7  11  u_core/g_pair[2].g_unit[0].u_unit/             u_core/g_pair[2].g_unit[0].u_unit/                   22  +4.5 ps
                   g_root[10].g_state_cut.u_cut/q[21]             g_root[12].g_root_cut.u_cut/q[19]
   dmap_ihp     8  u_core/g_pair[1].g_unit[1].u_unit/             u_core/g_pair[1].g_unit[1].u_unit/                   28  +0.130 ns
                   g_root[8].g_state_cut.u_cut/q[30]              g_root[11].g_state_cut.u_cut/q[37]
   dmap_ihp     8  u_core/u_maxlog/ml_flag                        u_core/u_llr/g_llr[3].u_product/q[16]                30  +0.139 ns
   dmap_ihp    11  u_core/g_pair[4].issue_fold[1]                 u_core/g_pair[4].g_unit[0].u_unit/                   31  +0.054 ns
                                                                  u_cosine_cut/q[70]
   dmap_ihp    11  u_core/u_input/sym_data[13]                    u_core/u_cordic/g_boundary[1].g_register.            23  +0.062 ns
                                                                  u_data/q[30]
   ==========  ==  =============================================  ================================================  =====  ==========

Written as is, the worst ASAP7 path at N = 8 runs from the LLR scale register
into the first LLR product, 22 cells deep. The scale register drives 40, 27
and 65 loads through single cells, which takes about 430 ps before the product
starts. The layout's buffer trees take such nets over.

4 Equivalence
=============

Each of the four netlists was proved equal to the RTL with ``make equiv``
and the netlist itself as the last one, with scan_en held at 0 and without the
scan outputs. Each proof took 28 to 38 s at 8 threads and 2.0 to 2.7 GB. The
synthesis self-check left five arithmetic steps simulated rather than proved,
which the equivalence proof covers. A trial placement of the same RTL, with
its scan flops, lockup latches and repair buffers, passed the same check on
both levels in 25 to 36 s.

5 Open points
=============

- On IHP the test-mode choice in front of the core-ready synchronizer is built
  of gates, since the library has no cell of three AND pairs, and can glitch
  only when test_mode and rst_n change together. Neither changes in operation.
- build/LEVEL/3_place.v was placed from a netlist of an earlier RTL and was not
  proved. It must be placed again from the present netlist first.
- The constraints pass the early sign-off check on a netlist with stitched
  chains only. On the bare synthesized netlist the bounds on the scan ports
  match no path, and the shift mode's port budgets need a [[timing.port]]
  entry for that mode, which the locked limits do not give.
