.. ---------------------------------------------------------------------------
.. plan.rst    Specification, floorplan and clocking of Hasselt-DMAP
.. ---------------------------------------------------------------------------

=====================================
Hasselt-DMAP: specification and plan
=====================================

1 Design
========

Hasselt-DMAP is a soft-phase demapper for 16APSK and 32APSK. For every equalized symbol it
computes a max-log metric for each constellation point under a Tikhonov model of the residual
phase noise that the pilot tracker reports, and emits five 6-bit LLRs. It is hardened as an
arrayable macro from one logic-only SystemVerilog RTL, with no memory macros, at the two levels of
Table 1. Each level is one flat block and its own sign-off level.

.. table:: Table 1. Levels.

   ==========  ==========  ========================  ===========  =========  ===========  ========
   Level       Kit         Sign-off corner           clk          pclk       Shift clock  Latency
                                                                                          bound
   ==========  ==========  ========================  ===========  =========  ===========  ========
   dmap_asap7  ASAP7       SS, 0.63 V, 100 C         1.125 GHz    100 MHz    100 MHz      40
   dmap_ihp    IHP SG13G2  slow, 1.08 V, 125 C       183 MHz      50 MHz     25 MHz       28
   ==========  ==========  ========================  ===========  =========  ===========  ========

Hold is also met at the fast corners (ASAP7 FF, IHP fast 1.32 V -40 C). The ports, registers and
the rules for commits and resets are specified in the interface document (doc/interface.rst). The
reference model (model/dmap_model.py) fixes every width, truncation and table, generates the
constant tables of the RTL and the expected words of the testbench, and the netlists match it bit
for bit.

Both top modules are thin wrappers around dmap_core. They set the pipeline profile (section 4),
the number of metric units N and the clock-gate cell. Every other module is shared.

2 Datapath
==========

2.1 Metric
----------

A received symbol z = r exp(j alpha), with the pilot tracker's phase estimate theta and phase
variance sigma_p^2, is scored against point k of ring j (radius R_j, angle psi_k) by::

   metric_k = E_j + |w_k| + L(|w_k|)
   |w_k|^2  = B_j + C_j cos(alpha - theta - psi_k)

with the concentration kappa = 1 / sigma_p^2, the scaled radius A_j = 2 r R_j / sigma^2,
B_j = kappa^2 + A_j^2, C_j = 2 kappa A_j, E_j = -R_j^2 / sigma^2, and the log-Bessel correction
L(x) = ln I0(x) - x. The terms that do not depend on the point are dropped. All metrics are in
units of 1/4 nat.

2.2 Units
---------

Table 2 lists the units in data-flow order with their formats. s and u denote signed and
unsigned widths in bits.

.. table:: Table 2. Units and formats.

   ================  =========================================================================
   Unit              Function and format
   ================  =========================================================================
   dmap_input        Port register loaded every cycle. Spacing check and overrun pulse.
                     Takes an armed commit on the first accepted frame-start symbol.
   dmap_cordic       Pre-rotation into the right half plane (x0 = -I, y0 = -Q, angle 1/2 turn
                     when I < 0), x and y scaled by 4 into s17, twelve vectoring steps with
                     arithmetic shifts and a u16 angle accumulator (atan table rounded to
                     1/65536 turn). Magnitude = x >> 2 (u13, includes the CORDIC gain of about
                     1.6468). Phase = angle minus theta * 16, rounded to u12 turns.
   dmap_kappa        kappa = min(4095, round(16384 / variance)), 4095 at variance 0 (u12, LSB
                     1/4). A 1024-entry constant table beside the CORDIC.
   dmap_ring_terms   For each of three rings: g = radius * noise scale (u24),
                     A = min(4095, (magnitude * g) >> 20) (u12), e = min(8191, (g * radius) >> 21)
                     (u13, E = -e), B = kappa^2 + A^2 (u25), C = 2 kappa A (u25). Holds the
                     active radii and noise scale.
   dmap_metric_unit  d = phase - point angle (u12); cosine from a 1025-entry quarter-wave table
                     (s12, 1024 = 1.0); C * cos (s38) arithmetic shift right by 10, plus B,
                     clamped at 0 (u26); floor square root by 13 restoring steps (u13); correction
                     from a 128-entry table indexed by root >> 1 below 256, else a 64-entry table
                     indexed by root >> 7 (u5, in 1/4 nat); metric = -e + root - correction,
                     saturated to s14. Holds the active point angles and labels of its slots.
   dmap_maxlog       Ten masked maxima, one per LLR position k and bit value v, over the slots of
                     one symbol. Non-members count as -8192. Fold accumulator.
   dmap_llr          (best0 - best1) * LLR scale (u8), rounded half away from zero after a right
                     shift by 6, saturated to -31 to +31 (-30 to +30 in dmap_asap7_metal,
                     section 12). Holds the active LLR scale. Output register.
   dmap_config       Shadow tables, registers, commit and status.
   dmap_apb          APB slave, four-phase handshake to the clk domain.
   ================  =========================================================================

2.3 Fold and max-log tree
-------------------------

With N metric units a symbol of P points is folded over F = ceil(P / N) cycles. In fold cycle f,
unit u takes point u + N f, and a slot with u + N f >= P is masked. At N = 8, 16APSK takes 2
cycles and 32APSK 4. At N = 11 they take 2 and 3. A point p of modulation m belongs to maximum
(k, v) when k is less than the label width b(m) (4 for 16APSK, 5 for 32APSK) and bit b(m) - 1 - k
of its label is v. The first level of the tree compares the two metrics of each pair of units
once, and all ten maxima share that compare, because a pair either both belongs to a maximum, or
splits between the two values of one position. An empty bit set, which only a bad label table
can cause, keeps -8192, so its LLR saturates. For 16APSK, position 4 is empty for both values,
which gives LLR 4 = 0.

2.4 Choice of N
---------------

N is 8 or 11. Nine or ten units leave F unchanged, twelve gain nothing over eleven, and fewer than
eight miss the throughput of one 16APSK symbol every two cycles and one 32APSK symbol every four.
Each level takes whichever of 8 and 11 brings its first synthesis nearest its planned size of
46,000 (dmap_asap7) or 33,000 (dmap_ihp) placed cells. Both levels take N = 8. On dmap_asap7 it
gives 45,404 synthesized cells. On dmap_ihp it gives 63,166, because the IHP library has no complex
cells like ASAP7's AO and OA families and its flops are large, so the planned size of dmap_ihp is
corrected to about 63,000 synthesized and 68,000 placed cells. The synthesis record in runs/ gives
the counts at both sizes.

3 Tables
========

Every table and scale has a shadow copy, written over APB, and an active copy, held by the stage
that reads it: the radii and noise scale by dmap_ring_terms, each unit's point angles and labels by
that unit, and the LLR scale by dmap_llr. A unit's active point angle is computed as the ring
offset plus the point's step, round(p * 4096 / p_r), when the slice is loaded, so no adder for it
lies in the datapath. The commit that copies the shadow copies is specified in the interface
document, section 4. The reset defaults are a usable constellation of each kind (Table 3), with
outer rings at a CORDIC magnitude of 1647, that is an input amplitude of about 1000.

.. table:: Table 3. Reset defaults.

   =================  =============================  ========================================
   Table              16APSK                         32APSK
   =================  =============================  ========================================
   Ring populations   4, 12                          4, 12, 16
   Ring ratios        2.85                           2.84, 5.27
   Radii              578, 1647                      313, 888, 1647
   Offsets (1/4096)   512, 171                       512, 171, 0
   Labels             inner ring 12, 14, 15, 13;     inner ring 24, 26, 30, 28; then the
                      then the remaining Gray codes  remaining Gray codes in order
                      in order
   Noise scale        256 (both)
   LLR scale          16 (both), one LLR step a nat
   =================  =============================  ========================================

4 Pipeline
==========

4.1 Stage budget
----------------

One estimate of logic depth sets both profiles. Table 4 derives the logic that one stage can hold
at the slow corner. The cell delays in it are estimates made before synthesis.

.. table:: Table 4. Logic per stage at the slow corner.

   ===========================================  ============  ============
   Item                                         dmap_asap7    dmap_ihp
   ===========================================  ============  ============
   Period                                       888.8 ps      5,464 ps
   Setup uncertainty (3%)                       26.7 ps       164 ps
   Clock to output of a scan flop               65 ps         400 ps
   Scan multiplexer and setup                   50 ps         300 ps
   Skew allowance                               40 ps         200 ps
   Left for logic, after the 5% derate          673 ps        4,190 ps
   15-bit add-and-select step                   about 280 ps  about 1.7 ns
   Steps a stage                                2.4           2.5
   ===========================================  ============  ============

The CORDIC has twelve steps and the square root thirteen, and the multipliers of the ring terms
and the metric unit take about one stage each on ASAP7.

4.2 Profiles and latency
------------------------

Table 5 gives both profiles in cycles after the input port register. Each optional register is a
dmap_pipe instance that the profile enables.

.. table:: Table 5. Pipeline profiles.

   =============================================  ==========  ========
   Stage group                                    dmap_asap7  dmap_ihp
   =============================================  ==========  ========
   CORDIC, concentration table alongside          6           5
   Per-ring terms                                 4           3
   Broadcast register and fold issue              1           1
   Metric unit                                    12          8
   Max-log tree and fold                          3           2
   LLR stage and output register                  3           2
   Latency at N = 8, 16APSK / 32APSK              30 / 32     22 / 24
   Bound                                          40          28
   =============================================  ==========  ========

Latency counts the clock edges from the edge that loads the input port register to the edge that
loads the LLR register, and adds F - 1 for the fold.

5 Floorplan
===========

5.1 Outline
-----------

The die is exactly 1.25 times as wide as it is tall, and the core margins keep the same ratio, so
that eight copies tile the backhaul die. The outline was sized once, from the cell area of the
netlists synthesized at RTL freeze (commit cbedc71), and is now fixed in each level's floorplan
script, so that a new netlist can't move the abstract under a chip that has placed it.

The core is the whole number of rows nearest to the height at which those cells fill 62% of a core
1.25 times as wide as it is tall, with a whole number of sites across. On IHP no row count gives
exactly 1.25, so the core misses the ratio by less than an eighth of a site and the x margin takes
up the difference. The margins are the smallest that keep the ratio, put the die on the
manufacturing grid and leave room for the pins, and on IHP for the TopMetal rings. Table 6 gives
the result, which the lock holds as the die area goal of each level.

.. table:: Table 6. Frozen outline.

   ==========================  ====================  =======================
   Figure                      dmap_asap7            dmap_ihp
   ==========================  ====================  =======================
   Frozen cell area            6,465 um2             861,193 um2
   Row height, site width      0.270, 0.054 um       3.78, 0.48 um
   Core                        114.75 x 91.80 um     1327.68 x 1062.18 um
   Rows x sites                340 x 2125            281 x 2766
   Utilization of the core     61.4%                 61.1%
   Margins, x and y            2.70 and 2.16 um      20.035 and 16.01 um
   Die                         120.15 x 96.12 um     1367.75 x 1094.20 um
   Die area                    11,548.8 um2          1,496,592 um2
   Die area goal               at most 11,550 um2    at most 1,496,600 um2
   ==========================  ====================  =======================

The IHP die lies 0.125 um right of and 2.89 um above the origin, because its rows start on the
site grid from the origin. The floorplan check holds the ratio and margins and measures the
utilization of each new netlist in this outline.

5.2 Regions
-----------

The layout follows the data flow from west to east. Table 7 gives the first regions as shares of
the core. They are created by script from the module instance names, do not overlap and leave at
least 10% of the core outside every region for clock and repair buffers. Each region is sized
from its synthesized area at no more than the core utilization, and is kept only where the first
placement shows that it shortens the critical paths.

.. table:: Table 7. First regions.

   =========================================================  ===========  ======================
   Region                                                     x            y
   =========================================================  ===========  ======================
   APB bridge, handshake, registers                           0 to 20%     0 to 20%
   Front end: port register, CORDIC, concentration, terms     0 to 20%     20 to 100%
   Metric array, one row per unit, broadcast copies at the    22 to 80%    full height, N rows
   west end of each pair of rows
   Max-log tree and fold                                      82 to 92%    full height
   LLR stage and output register                              92 to 100%   beside the east pins
   =========================================================  ===========  ======================

5.3 Pins and layers
-------------------

The 49 input pins are centred on the west edge at a fixed pitch, from s_axis_tvalid at the bottom
through s_axis_tdata[47]. The 33 output pins start at the same height on the east edge and run in
the same order and pitch, so east pin k mirrors west pin k. APB, reset and scan pins lie on the
south edge with clk at its centre.

On ASAP7, signals route on M1 to M6 and M7 carries no wire of the block. The grid has followpin
rails on M1 and M2, straps on M5 and M6, and top straps on M8 and M9, which carry the supply
pins. The M8 straps lie above M6 straps, and the via stacks between them use only small M7
landing pads. On IHP, signals route on Metal1 to Metal5. The grid has Metal1 rails and straps on
TopMetal1 and TopMetal2, with the supply pins on TopMetal2. Parallel TopMetal2 lines wider than
5 um keep 5 um apart, rings included.

6 Clocking
==========

clk and pclk are asynchronous. The tree builder builds the clk tree from the clk pin at the south
centre, so that gated and free branches are balanced together. One clock gate serves each stage
of each pair of metric units, and one each stage of the front and back ends, enabled by the valid
bit of the symbol entering that stage. Each gate is sized to its bank (ICGx1 to ICGx5 on ASAP7;
sg13g2_slgcp_1 with buffers below it on IHP, whose fanout limit is 8). scan_en holds every gate
open in shift. The limits are 350 ps of insertion delay and 80 ps of skew on ASAP7, and 2.7 ns and
0.5 ns on IHP. The ASAP7 tree uses LVT buffers and is estimated with M5 wire resistance.

Each SDC limits the slew on the clock paths of clk and pclk with set_max_transition -clock_path,
at every corner, and the tree builder aims at that limit. The limit comes from two bounds. The
sign-off limit on the slew at register clock pins at the typical corner (60 ps on ASAP7, 150 ps on
IHP) is scaled to the slow corner by the ratio of the tree's own slews at the two corners, 1.4 on
both kits. And half the slew, about what a difference in slew between two leaves adds to their
skew, must stay within half the skew limit. Both limits lie well inside the ranges over which the
libraries are characterized (320 ps on ASAP7, 2.5 ns on IHP). Table 8 gives the figures.

.. table:: Table 8. Clock-path slew limits.

   ======================================  ===========  ==========
   Figure                                  dmap_asap7   dmap_ihp
   ======================================  ===========  ==========
   Sign-off limit at typical                60 ps        150 ps
   Scaled to the slow corner (x 1.4)        84 ps        210 ps
   Bound from the skew limit                80 ps        500 ps
   Limit in the SDC, clk and pclk           80 ps        200 ps
   ======================================  ===========  ==========

7 Resets
========

Each domain has an active-low reset, captured asynchronously by a reset synchronizer
(dmap_reset_sync) and released after two edges of that domain's clock. Two flops without
asynchronous reset follow the synchronizer, and every other flop takes a synchronous clear from
the second of them, because no ASAP7 scan flop has an asynchronous reset. A clear driven straight
from the asynchronously set flop would reach some flops before a clock edge and others after it,
and could for one cycle send an LLR word with some bits cleared and m_axis_tvalid still high. A
third synchronizer in the pclk domain, set by either reset and released two pclk edges after the
core's clear ends, gives the APB slave the core-in-reset status through two more pclk flops, so
every flop of the slave sees the status change on the same edge. The asynchronous stages of the
three synchronizers are the only flops outside the scan chains. test_mode bypasses those stages,
so that the reset ports drive the clears through the two output flops. The holding registers of
the APB bridge and the core's read-data register have no reset, because the handshake qualifies
them, and neither has the request synchronizer, so that the core never mistakes a request raised
before its reset for a new one. What each reset alone does and its minimum length are given in
the interface document, section 5.

8 Scan
======

Full scan uses eight chains, balanced to within 10% of one length and stitched by location after
the first global placement. A chain that changes clock has a lockup latch. scan_en drives a buffer
tree and the test enables of the clock gates.

9 Release 1.1: LLR sign convention
==================================

9.1 Change
----------

Release 1.1 adds one register, LLR_FORMAT at 0x018, whose bit NEGATE selects the sign convention
of the LLRs, so that one macro serves LDPC decoders of either convention. The interface document
gives the register (sections 1 and 3.2). NEGATE is a shadow register committed with the tables and
scales, cleared by rst_n and left alone by presetn. No port, clock, latency or throughput changes.

9.2 Logic
---------

The LLR stage carries sign and magnitude apart up to the output register, so NEGATE is an
exclusive-or on each of the five sign bits at the input of the product register, where the active
scale is read. The active copy of NEGATE loads on the edge that loads the active scale, as the
flagged symbol enters the magnitude stage. Where the magnitude stage is not registered (the IHP
profile), the flagged symbol already sits in the multiply at that edge and takes the shadow copy
through the same bypass as the scale. In the register block the shadow copy joins the shadow set:
its word decode, write enable, read data and the refusal while a commit is pending.

9.3 Estimate
------------

Table 9 gives the logic that the change adds at each level, before synthesis.

.. table:: Table 9. Added cells per level.

   ==================================================  =========
   Item                                                Cells
   ==================================================  =========
   Shadow and active flip-flops, scan type             2
   Word decode of 0x018, write enable, refusal term    6 to 12
   Read data bit 0                                     1 to 3
   Sign exclusive-or, five LLRs                        5
   Load enable and bypass select of the active copy    1 to 3
   Buffers where a tapped net is full (IHP, 8 loads)   0 to 8
   Total                                               15 to 35
   ==================================================  =========

9.4 Implementation as an ECO
----------------------------

Release 1.0 stays as built, and make still rebuilds and signs off both of its layouts. The RTL,
model, testbench and case change is a patch in eco/, which make applies to a copy of the sources
for each level. The patched copy is synthesized by the release 1.0 script and is the reference for
equivalence. The layout change is a stage of its own (flow/LEVEL/eco.tcl, with shared procedures
in flow/lib/eco.tcl), which starts from the level's routed release 1.0 database and does what
follows.

1. It finds each register by its RTL name and each net to cut at the pin that the change drives.
   It adds the new cells and reconnects the changed pins, so that the netlist equals the patched
   RTL. A signal is tapped where a copy of it (behind buffers or inverters) has room for a load.
2. It places the new cells at the free sites nearest to the logic that they join, where the fill
   was. No release 1.0 cell moves, changes size or goes.
3. It clocks each new flip-flop from the leaf of an ungated register of the same role: the active
   copy from the active scale's leaf and the shadow copy from the LLR_SCALE shadow register's.
   A leaf below a clock gate would miss the load edge of the flagged symbol and the clear. On IHP
   the leaves hold 8 loads, the library's fanout limit, so a twin of the leaf's buffer on the same
   parent net clocks the new flip-flop.
4. It splices each new flip-flop into a scan chain next to a flip-flop of clk, after a scale
   register of its role where that register's chain is among the shortest, else after the nearest
   clk flip-flop of a shortest chain, so that the chains stay balanced within one flip-flop. It
   stops if either neighbour is on pclk, since a hop between the clocks has no lockup latch.
5. On IHP every tapped net keeps the fanout limit of 8. Where no copy of a signal has room, a
   buffer beside the new cell takes over one load of the full net (a scan input first) and drives
   it and the new load. A scan enable leaf with room is chosen, and the enable tree is not
   repaired.
6. It routes the touched nets again (global, then detailed), puts the fill back, and writes the
   database, DEF, netlist and GDS.

The ECO has its own sign-off configuration for each level (dmap_asap7_eco, dmap_ihp_eco), with the
release 1.0 limits, the patched copy as its design, and a frozen comparison with the release 1.0
final DEF that keeps ports, pins, pin order, outline and placement. Its goals bound the cells
added, removed, moved and resized and the nets rerouted, from Table 9.

10 Release 1.2: density fill of dmap_ihp
========================================

10.1 Change
-----------

The satellite demodulator's DRC allows no waiver, and the kit's density rules judge the macro's
area with the rest of the chip. The abstract closes Metal1 to Metal5 over the die, so the chip's
fill cannot reach it there, and fill added by the chip after sign-off would change the parasitics
that the timing was signed off with. Release 1.2 therefore gives dmap_ihp its own fill and signs
off its timing with the fill in place. The logic, netlist, clock tree, placement, pins and
outline of release 1.1 stay as they are. dmap_asap7 is not changed, since the ASAP7 kit has no
density rules.

Table 10 gives the density of the unfilled layout, as merged shape area over the die area
(1367.75 x 1094.2 um, 1,496,592 um2) of the release 1.1 GDS, against the kit's rules. The target
of each layer is its minimum plus 3 points, over the whole die and in every 800 um window.

.. table:: Table 10. Density of the unfilled dmap_ihp and the targets.

   ==========  ========  ==============  =================  ========================
   Layer       Unfilled  Kit, whole die  Kit, any window    Target, die / window
   ==========  ========  ==============  =================  ========================
   Activ       36.6%     35 to 55%       25 to 65%          38% / 28%
   GatPoly     18.9%     15% at least    \-                 no fill needed
   Metal1      31.4%     35 to 60%       25 to 75%          38% / 28%
   Metal2      9.5%      35 to 60%       25 to 75%          38% / 28%
   Metal3      11.9%     35 to 60%       25 to 75%          38% / 28%
   Metal4      9.0%      35 to 60%       25 to 75%          38% / 28%
   Metal5      7.3%      35 to 60%       25 to 75%          38% / 28%
   TopMetal1   5.6%      25 to 70%       \-                 28%
   TopMetal2   5.5%      25 to 70%       \-                 28%
   ==========  ========  ==============  =================  ========================

10.2 Fill pattern
-----------------

Fill is floating metal drawn to the kit's filler rules: pieces 1 to 5 um wide on Metal1 to Metal5,
0.42 um apart and at least 0.42 um from drawn metal, and 5 to 10 um wide on TopMetal1 and
TopMetal2, 3 um apart and 3 um from drawn metal. Each layer is cut into tiles of the largest piece
with the piece spacing between them, and a piece is the free area of its tile, less any part
narrower than the smallest width. That filter works along x and y, so it can leave a diagonal neck
under the minimum width, or two parts of a tile closer than the piece spacing. The smaller half of
such pieces is dropped, then any that still break either rule. Pieces of Metal1 to Metal5 keep 0.42 um inside the die edge, so
that a chip wire at minimum spacing outside the die and the fill of an abutted copy keep the fill
spaces, and 0.42 um from the openings that the abstract leaves around each pin.

- Metal1. Between the rails of a row there are 3.34 um, so the tiles are a row high less the
  0.42 um gap (5 x 3.36 um) and sit on the rows, and a piece is at most 2.5 um tall at 0.42 um
  from the rails. Pieces lie only in filler cells, at least 1 um from every transistor (Activ
  under GatPoly) of the neighbouring cells, and packed in the ring between core and die.
- Metal2 to Metal5. Fill keeps the default 1 um from signal and clock wires where the density
  allows it. Metal2 and Metal3 need the kit's 0.42 um and Metal4 0.6 um to reach the target
  (section 10.3); Metal5 keeps 1 um.
- Nets of the worst setup paths (the 200 worst endpoints of each path group at the slow corner,
  ranked on the release 1.1 extraction) keep 1 um from fill on their own layer and on the layers
  above and below.
- TopMetal1 and TopMetal2. The chip may route over the macro on these layers, so fill lies only in
  bands beside the supply strap pairs, 3 um from them, and the channels between the bands stay
  open. A TopMetal1 band holds a 10 um and a 6 um column of pieces; TopMetal2, whose horizontal
  straps are fewer (14 pairs against 17), two 10 um columns. No two TopMetal2 shapes wider than
  5 um run side by side for 50 um, so the spacing rule for wide TopMetal2 holds.
- Activ. Activ fill is drawn in the GDS alone, in the top cell, in the ring between core and die,
  outside every cell outline, 1.1 um from the rows' gates and contacts and 1 um from their wells,
  which reach up to 0.24 um past the core's edge. GatPoly needs none.

10.3 Density
------------

Before the first fill run the free area of each metal layer was measured on the release 1.1 GDS:
the die less the drawn metal grown by the spacing, less every part narrower than 1 um. The tiles
lose their 0.42 um gaps, about 15% of open area, so the expected density is the unfilled density
plus 0.85 times the free area. Table 11 gives the figures at the kit's spacing and at 1 um, and
the density that the shape step computes from its own pieces with the keep-outs of section 10.2.

.. table:: Table 11. Free area and expected density of the metal layers.

   =========  ==============  ==============  ==============  ==============  =====================
   Layer      Free at 0.42    Expected at     Free at 1 um    Expected at     Shape step, spacing
              um              0.42 um                         1 um            used
   =========  ==============  ==============  ==============  ==============  =====================
   Metal1     \-              \-              \-              \-              46.8%, 0.42 um
   Metal2     41.0%           44.4%           18.7%           25.4%           39.0%, 0.42 um
   Metal3     38.4%           44.6%           17.7%           27.0%           39.6%, 0.42 um
   Metal4     50.0%           51.5%           32.6%           36.7%           41.2%, 0.6 um
   Metal5     62.7%           60.6%           46.2%           46.6%           44.5%, 1 um
   =========  ==============  ==============  ==============  ==============  =====================

At 1 um only Metal5 reaches 38%, and Metal4 falls short by 1.3 points, so Metal4 takes 0.6 um.
The keep-outs of the worst paths cost Metal2 and Metal3 1.3 and 1.5 points. Keeping the clock nets
out as well cost them 3.3 and 5.5 more and left both under 38% (36.5% and 34.6%), so the clock
trees take no keep-out and their capacitance is budgeted in section 10.4.

Dropping the pieces that break the width or spacing rule (section 10.2) costs Metal2 0.8 and
Metal3 0.5 points. Metal1 reaches 38% only with the pieces in the rows, since the ring alone adds
3 to 5 points. The TopMetal bands add about 20 points on TopMetal1 and 17 on TopMetal2 for each
10 um column on both sides of every strap pair, and Activ gains 4.3 points from 3,129 pieces in the
ring (about 64,000 um2 of its 86,354 um2).

10.4 Timing
-----------

Fill adds coupling capacitance to the wires beside, above and below it. The setup slack at the
slow corner was +0.088 ns in release 1.1, and the router's extraction reads 8 to 11% more
capacitance than sign-off's, so the fill was planned by class of net before it was drawn and timed
first with the router's extraction as an upper bound. The paths outside the kept set had at least
0.376 ns of slack on the release 1.1 extraction (nominal), about 0.27 ns at sign-off's slow corner.
With wires at about 40% of a 5.2 ns path, a 10% rise in capacitance costs such a path at most about
0.2 ns. Table 12 gives the budget of each class against the router's extraction.

.. table:: Table 12. Capacitance budget of the fill by class of net.

   ======================================  ======  =============  ================================
   Class                                   Nets    Budget         Router's extraction
   ======================================  ======  =============  ================================
   Nets of the worst paths (kept)          3,089   +1%            +0.48%
   Clock nets                              1,287   +10%           +8.0%
   Other signal nets                       65,806  +10% in total  +3.9% in total, median +2.0%,
                                                                  99th percentile +16.0%
   ======================================  ======  =============  ================================

Setup at the slow corner and hold at the fast corner are then signed off again on the filled
layout, in both modes, with the limits of dmap_ihp.

10.5 Implementation
-------------------

Release 1.1 stays as built, and make still rebuilds and signs off releases 1.0 and 1.1. The fill is
a stage of its own (flow/dmap_ihp/fill.tcl, with shared procedures in flow/lib/fill.tcl and the
shape step in flow/lib/fill_shapes.py) on the routed release 1.1 database. It ranks the worst
paths, writes their wires and the pin openings as keep-outs, draws the pieces from the release 1.1
GDS, adds them to the database as fill, checks that every net's wires and vias, every special wire,
every cell and every pin of release 1.1 is unchanged, and writes the database, DEF, netlist and
GDS, with the Activ fill in the GDS alone.

The filled layout has its own sign-off configuration, dmap_ihp_fill, with the limits of dmap_ihp
and the kit's density rules, the patched sources of release 1.1 as its design and their synthesis
as its netlist. Its frozen comparison with the release 1.1 final DEF keeps the ports, netlist,
clock tree, placement, pins, pin order and outline. No cell may be added, removed, moved or
resized, and one net may count as rerouted: the comparison reads the fill as a net named fill,
which release 1.1 does not have.

11 Release 1.3: 1.25 GHz grade of dmap_asap7
==============================================

11.1 Targets
------------

A faster variant of the backhaul modem clocks the demapper at 1.25 GHz. Release 1.3 adds a second
speed grade of the ASAP7 hardening, dmap_asap7_fast, which takes the place of dmap_asap7 in the
same column slot. It hardens the same top (dmap_asap7) with the release 1.1 function, the same
pipeline profile, die, pins and abstract, and a core clock of 0.8 ns. dmap_asap7 at 1.125 GHz and
dmap_ihp stay as released. Table 13 gives the targets that change, beside those of release 1.1.

.. table:: Table 13. Targets of the 1.25 GHz grade.

   ====================================  =======================  =======================
   Target                                dmap_asap7, release 1.1  dmap_asap7_fast
   ====================================  =======================  =======================
   clk, functional mode                  0.8888 ns                0.8 ns
   Setup uncertainty of clk (3%)         26.7 ps                  24.0 ps
   s_axis input budget (40%)             355.5 ps                 320 ps
   m_axis output budget (45%)            400.0 ps                 360 ps
   Latency, 16APSK / 32APSK              30 / 32 cycles           30 / 32 cycles
   Die, pins and abstract                120.15 x 96.12 um        equal to release 1.1
   ====================================  =======================  =======================

Every other target holds as section 1 and the specification give it for dmap_asap7: hold at FF
with 10 ps of uncertainty, pclk and scan shift at 100 MHz, signals on M1 to M6 with M7 free and the
grid on M8 and M9, SLVT at most 35% of the cells, clock insertion at most 350 ps and skew at most
80 ps at SS, the clock-path slew limit of the constraints (80 ps), static IR drop at most 3%, and
the model check of a four-instance column within 5 ps at SS, TT and FF. The latency stays at
exactly 30 and 32 cycles, since the modem's frame timing and the testbench are built for the
released profile.

11.2 Stage budget
-----------------

Table 14 derives the logic that one stage can hold at 0.8 ns, as Table 4 does at 0.8888 ns, with
the same estimates of the register and skew overheads.

.. table:: Table 14. Logic per stage of dmap_asap7 at the slow corner, both grades.

   ===========================================  ============  ===============
   Item                                         dmap_asap7    dmap_asap7_fast
   ===========================================  ============  ===============
   Period                                       888.8 ps      800.0 ps
   Setup uncertainty (3%)                       26.7 ps       24.0 ps
   Clock to output of a scan flop               65 ps         65 ps
   Scan multiplexer and setup                   50 ps         50 ps
   Skew allowance                               40 ps         40 ps
   Left for logic, after the 5% derate          673 ps        591 ps
   15-bit add-and-select step                   about 280 ps  about 280 ps
   Steps a stage                                2.4           2.1
   ===========================================  ============  ===============

The CORDIC and the square root take two steps a stage in the released profile, so the profile
still fits at 2.1 steps a stage, with little to spare. The release 1.0 layout, timed at 0.8 ns
from its own extraction, missed by 64.2 ps (runs/speed_grade.rst, section 1). Its worst endpoints
lie in the ring terms' products, the metric units' multiply, the last square-root step and CORDIC
stage 7, all carry chains built for 0.8888 ns.

11.3 Area band
--------------

The die is fixed, and the floorplan check holds the synthesized cells to 62% of the 10,534 um2
core within 1.5 points. The grade's synthesis may therefore take at most 6,689 um2 (63.5%),
against 6,458 um2 (61.3%) for release 1.1, or 3.6% more. The placed cells, taps, tree and repair
buffers, hold buffers included, stay under the check's 80% (release 1.1: 71.2% routed). Faster
adder and multiplier structures across the whole datapath would not fit. The sign-off command's
notes on closing (ASAP7 at 20,000 cells and more) give 23% more area for multipliers that met
800 ps on ASAP7, which on this netlist is about 7,950 um2, 75%. The levers that keep the footprint
come first.

11.4 Closure plan
-----------------

The grade is a level of its own in the flow. It is built from the release 1.1 sources as make
patches them, by the same synthesis script and flow library, with its own constraints and level
files (flow/dmap_asap7_fast), which source the floorplan, pin plan, power grid and settings of
dmap_asap7. The levers are taken in this order, each judged at placement or global route from the
worst paths before the next run.

1. Synthesis for 0.8 ns within the area band: the Vt mix opened on the critical cones within the
   35% SLVT limit, and faster adder or multiplier structures only in the named worst cones, with
   their area counted against the band.
2. Placement as in release 1.0 (front end by the west pins, metric array in the centre, tree and
   LLR stage by the east pins), timing-driven, at the density that the die allows.
3. The release's clock tree (one gate for each stage of each pair of metric units), with a skew
   bound that keeps the 80 ps limit and the port registers' skew.
4. Repair after the tree and at global route, then an ECO stage on the routed database that mends
   setup by threshold swaps, which keep every cell's footprint, and hold by buffers, with 8 ps of
   hold kept at FF for the 4 to 6 ps that flat timing at the top can lose.
5. Only where a path still misses, logic moved between existing registers of one unit, with the
   same latency, ports and model bits, as a patch of its own in eco/dmap_asap7_fast/, applied after
   the release 1.1 patches to the grade's copy of the sources.

Hold is met at FF with the same 10 ps of uncertainty. SLVT cells and a faster tree shorten the hold
paths, so hold repair is planned for, and its buffers count in the utilization.

11.5 Implementation
-------------------

The grade selects its closed layout by default. `make LEVEL=dmap_asap7_fast ECO= place` (and the
other stages to final) builds the routed layout in build/dmap_asap7_fast_routed, and the ECO stage
(flow/closure_eco.tcl with flow/dmap_asap7_fast/eco.tcl) writes the final layout to
build/dmap_asap7_fast. The ECO stage times the routed layout from the router's extraction, mends
setup with threshold swaps and hold with buffers, holds the routed cells as they are while hold is
repaired, places only new cells, routes the touched nets again, puts the fill back and checks that
no cell of the routed layout moved.

The constraint files of the released levels are named in full wherever a level's files were taken
by prefix, so that the 1.125 GHz views carry no 0.8 ns SDC and no edit of the grade restamps a
released stage. The project's own checks take their libraries and limits from the kit. The grade
has its own sign-off configuration, dmap_asap7_fast, with its locked limits (dmap_asap7's at
0.8 ns and 24 ps), its own design description (the grade's copy of the sources, clk at 0.8 ns, so
that the testbench and the power check run at the grade's clock), and a frozen comparison with the
release 1.1 final DEF that keeps its ports, pin shapes, pin order and outline.

12 Release 1.4: spare cells and a metal-only change
====================================================

12.1 Levels
-----------

The backhaul modem freezes the base layers of its die (wells, fins, gates, diffusion, implants,
local interconnect and V0) before its metal masks. Release 1.4 gives the chip a base of the
1.125 GHz macro with spare cells, and proves the spares by one change of function made in metal
alone. The change is asked for by the modem's LDPC decoder, which marks the bits that it knows with
LLR magnitude 31: every LLR now saturates at magnitude 30. LLR_FORMAT stays as in release 1.1.
Table 15 gives the two new levels. Both hold every target of dmap_asap7 through its locked limits.
Releases 1.0 to 1.3 stay as released and carry no spares.

.. table:: Table 15. Levels of release 1.4.

   ================  ==============================  ================  =====================================
   Level             Start                           Function          What may change
   ================  ==============================  ================  =====================================
   dmap_asap7_spare  final layout of release 1.1     release 1.1       spare cells and tie cells in free
                     (dmap_asap7_eco)                                  sites; fill gives way; every release
                                                                       1.1 cell and wire stays
   dmap_asap7_metal  final layout of                 LLRs within       wires and vias on M1 to M6 and V1 to
                     dmap_asap7_spare                -30 to +30        V5; no cell added, removed, moved or
                                                                       resized, fill included
   ================  ==============================  ================  =====================================

12.2 Slack of release 1.1
-------------------------

A metal-only change cannot swap a threshold, so the spares take the Vt that the paths they serve
need. Table 16 gives the worst setup slack at SS and hold slack at FF of the register groups where
changes are likely, timed on the release 1.1 layout with sign-off's parasitics, its functional
constraints and the 5% derates (runs/spares.rst, section 1).

.. table:: Table 16. Worst slack of release 1.1 by endpoint group.

   =====================================  ==========  ==========
   Endpoints                              Setup, SS   Hold, FF
   =====================================  ==========  ==========
   LLR output register (m_axis_tdata)     +206.6 ps   +13.8 ps
   LLR product register                   +38.7 ps    +28.7 ps
   LLR magnitude register                 +56.2 ps    +32.5 ps
   Metric units                           +23.8 ps    +9.6 ps
   Max-log tree                           +59.8 ps    +14.1 ps
   APB bridge                             +148.1 ps   +4.0 ps
   Registers (dmap_config)                +186.7 ps   +35.7 ps
   =====================================  ==========  ==========

The metric units stay under 30 ps, so their groups take LVT. The LLR stage keeps at least 38.7 ps
and the APB region far more, so their groups and the grid take RVT, the design's main flavour.

12.3 Spare groups
-----------------

A group holds the cells that likely changes need, each at the smallest drive that the design's
don't-use list allows. Table 17 gives the three kinds. The delay cell is the hold repair's own
buffer (BUFx2, RVT in every group). Release 1.1's SDFHx1 for active_negate failed the slew limit
with five sign gates and a scan hop, so the LLR and APB groups take SDFHx4, which can drive a
format bit to five LLRs. Each group has one TIELOx1 whose output holds every spare input of the
group low, the flip-flop's clock, scan enable and scan input included, so that using a spare
changes only metal. Spare flip-flops stay out of the clock tree and the scan chains. If one is ever
used, the change wires it to an ungated clock leaf and into a chain, both in metal.

.. table:: Table 17. Kinds of spare group.

   ==========================  ============  ============  ============
   Cell                        Standard      LLR           Register
   ==========================  ============  ============  ============
   NAND2x1                     2             3             2
   NOR2x1                      1             3             1
   INVx1                       2             2             2
   AOI21x1                     1             1             1
   OAI21x1                     1             1             1
   XOR2x1                      1             5             1
   BUFx4 (long ECO net)        1             1             1
   BUFx2, RVT (delay)          1             1             1
   Scan flip-flop              SDFHx1        SDFHx4        SDFHx4
   TIELOx1                     1             1             1
   Cells of a group            12            19            12
   Groups                      64            4             3
   ==========================  ============  ============  ============

The groups are placed from the data flow by flow/dmap_asap7_spare/spares.tcl, which finds its
regions by query:

- a grid of 8 by 7 standard groups over the core, at 14.3 by 13.1 um, so that no point of the core
  is more than about 11 um from a group (RVT);
- one standard group at the centre of each metric unit's cells (LVT), since a change of the unit
  must be made in all eight;
- four LLR groups up the column of output registers beside the east pins, for the larger form of
  a change to the output word (60 cells with 20 XOR2, section 12.5);
- three register groups along the APB bridge and its registers, which the layout puts along the
  south edge between x = 36 and 81 um.

That gives 71 groups of 880 cells (809 spares and 71 tie cells), 1.8% of release 1.1's 49,362
cells and 99.7 um2, 0.95% of the core. Placed cells and taps go from 71.2% to 72.1% of the core,
under the floorplan check's 80%. Spares are named by group and type, spare_g<group>_<type>_<index>
(for example spare_g12_nand2_0), the tie cell spare_g<group>_tielo_0 and its net
spare_g<group>_tie. The project's checks treat them as follows: the floorplan and scan check and
the scan shift leave spare flip-flops out of the chains and say so; the four-state check and the
reset path check see only open outputs; the layout check counts them and gives, for each type, the
largest distance from any point of the core to the nearest spare of that type (at most 15 um).

12.4 Placement and routing of the spares
----------------------------------------

The spare stage (flow/spare.tcl) starts from release 1.1's final database, removes the fill,
LOCKs every release cell, creates each group at its point and legalizes the spares into the free
sites nearest it. The tie nets are then routed with every other net held, as the sign-off
command's notes on ECOs describe. The router moves neighbouring wires and clock trunks when it
routes new nets into a routed block, and release 1.1 holds at only +3.96 ps at FF. A scratch
session (flow/held_route.tcl) reads the stage's DEF, turns every routed net into a special net
with its wires as fixed special wires, routes the listed nets on M2 to M6, and writes a DEF whose
wiring of those nets flow/splice_nets.py copies into the stage's DEF. That DEF, with every other
line as it was, becomes the final database (flow/metal_final.tcl), which is checked for routing
violations as a whole.

Two hazards of held wires are handled in the stage. A spare legalized under another net's M2 wire
can have no way into a pin, and an SDFH or XOR2 under such a wire shorts its own M2 shapes to it.
The stage keeps the M2 extent of every release wire by track and moves any spare whose M2 shapes
come within spacing of one, or whose signal pins have fewer than two free VIA12 landings, by a
placement blockage over its site, until none is left (ten rounds in the final run). Special nets
also lose their non-default rules, so the clock trunks' double spacing is kept by obstructions
grown by the rule's extra spacing around their wires.

12.5 The change
---------------

In the RTL the change is the limit of the rounded magnitude: 30 where it is 30 or more (30, 31 or
over 31), else the rounded value. Negation follows, as in release 1.1, so with NEGATE at 1 every
field is still the exact negation of its value with NEGATE at 0, and LLR 4 of a 16APSK word stays 0.
Per LLR, only the limited magnitude's lowest bit l0 changes: it is cleared when the four upper bits
l4 to l1 are all 1, that is new l0 = l0 and not (l4 and l3 and l2 and l1). The upper bits are
unchanged, since 30 and 31 share them.

After the product register, release 1.1's netlist rounds, limits and negates into the output
register. The netlist was searched, LLR by LLR, for a net whose function of the product register
equals l0, by evaluating every net of the output register's input cone over all 2^18 values of the
register (runs/spares.rst, section 2). Each LLR keeps such a net, read by two cells only: the AND2
of the negation's carry and the AO32 of bit 0 of the output register. Driving both from a new l0
gives the changed word on all six bits, both signs included, so the cut falls on that net and not
at the output register's D pins. Nets of l1, l3 and l4 and of l2 inverted (l2_n) exist in every
LLR as well. The change is then, for each LLR:

.. code-block:: text

   upper  = NAND2(l4, l3)
   middle = NOR2(upper, l2_n)           l4 and l3 and l2
   l0_n   = INV(l0)
   l0_new = AOI21(middle, l1, l0_n)     l0 and not (l4 and l3 and l2 and l1)

with both loads of l0 moved to l0_new: four spares an LLR, 20 in all, from five groups near the
LLRs' l0 drivers (Table 18). No cell is left without load. Had the synthesis folded l0 into the
negation, the cut would have moved to the D pins, where +31 (011111) becomes +30 (011110) in bit 0
but -31 (100001) becomes -30 (100010) in bits 0 and 1. That larger form needs about 12 spares an
LLR, 60 in all with 20 XOR2, which the four LLR groups hold within 6.4 um of the output registers.

.. table:: Table 18. Spares and nets of the change.

   =====  ============  ================  ================  ================
   LLR    Group         l0 net            Loads moved       Group centre to
                                                            l0's driver,
                                                            Manhattan
   =====  ============  ================  ================  ================
   0      spare_g65     u_llr/_0232_      _0523_, _0694_    9.2 um
   1      spare_g67     u_llr/_0263_      _0554_, _0706_    12.4 um
   2      spare_g07     u_llr/_0298_      _0589_, _0717_    11.0 um
   3      spare_g15     u_llr/_0331_      _0622_, _0729_    9.8 um
   4      spare_g64     u_llr/_0363_      _0654_, _0740_    6.2 um
   =====  ============  ================  ================  ================

The change is given as patches of the RTL, model, testbench and cases in eco/dmap_asap7_metal/,
applied by make after the release 1.1 patches to a copy of the sources, and as the readable stage
script flow/dmap_asap7_metal/eco.tcl, which names each spare that it takes and each net that it
cuts or joins. The stage (flow/metal.tcl) starts from the spare base's final database, moves,
adds, removes and resizes nothing, fill included, and checks so. Only the nets whose pins changed
lose their wires, the groups' tie nets among them, and they are routed again on M2 to M6 with every
other net held, as in the spare stage. No buffer or diode may be added, so a setup or hold miss can
only be mended by other spares or other routes. The change's setup path runs from the product
register through rounding, limit, the new gates and the negation to the output register, which
has 206.6 ps of setup slack in release 1.1.

12.6 Sign-off
-------------

dmap_asap7_spare has its own design description (release 1.1's copy of the sources) and a frozen
comparison with release 1.1's final DEF that keeps ports, pins, pin order, outline, placement,
clock tree and logic, with spare_* as the only exception and the reason beside it. Its goals are
at most 880 cells added, none removed, moved or resized, and hold at FF no worse than release
1.1's +3.96 ps. dmap_asap7_metal has a design description of the patched copy and a frozen
comparison with the spare base's final DEF that keeps base layers, ports, pins, pin order, outline
and clock tree, and V6, M7, V7, M8, V8 and M9 under layers. Its goals are no cell added, removed,
moved or resized, and at most 50 nets rerouted (four new nets, five tapped or cut nets and one tie
net an LLR). The project's GDS comparison (scripts/compare_gds.py) fails the change where any layer
other than M1 to M6 and V1 to V5 differs from the spare base's.

13 Release 1.5: low-power derivative of dmap_ihp
=================================================

13.1 Targets
------------

The regenerative satellite demodulator places two IHP macros, and its power budget is kept to the
milliwatt. Release 1.2 draws 107.3 mW on the workload (sign-off power at the typical corner in
the functional mode at 183 MHz). Release 1.5 adds dmap_ihp_lp, a derivative that replaces release
1.2 in the same slot: the release 1.1 function from the same RTL, exactly 22 and 24 cycles of
latency, the same die, pins, pin order and abstract, the same fill and density rules, and at most
96.5 mW on the same workload, 10% under release 1.2. dmap_ihp (releases 1.0 to 1.2) and every
ASAP7 level stay as released. Table 19 gives the targets that the derivative adds or tightens.
Every other target of dmap_ihp holds as section 1 and the specification give it.

.. table:: Table 19. Targets of the low-power derivative.

   ==========================================  =========================  =========================
   Target                                      Release 1.2                dmap_ihp_lp
   ==========================================  =========================  =========================
   Power on the workload, sign-off, typical    107.3 mW                   at most 96.5 mW
   corner, functional mode
   Setup at the slow corner, sign-off,         +0.088 ns                  at least +0.06 ns
   before the fill
   Clock-tree slew at the slow corner, built   0.170 ns                   at most 0.18 ns
   before the fill
   Insertion delay of clk and pclk in the      section 8 of the           within 30 ps of release
   views, slow, typical and fast               integration notes          1.2's at each corner
   Synthesized cell area, share of the core    61.1%                      62% within 1.5 points
   Activ density with the fill                 40.9%                      at least 38%
   ==========================================  =========================  =========================

The insertion delay is a target of the drop-in: the chip delays the registers that exchange data
with the macro by the insertion delay of release 1.2's views, so a derivative whose tree is one
level shorter would cost the equalizer's input budget about 0.2 ns at the slow corner and the
decoder's hold about 0.09 ns at the fast one. The die is frozen and the outline's 62% is a
target, so synthesis may change the mapping only within the band, while the steps after
placement change placed area freely down to the Activ limit: each point of placed cell area
removed costs about 0.37 points of Activ, and the ring fill is nearly full. The fill costs about
0.03 ns of setup and 8% of clock-tree slew (release 1.2), hence the margins before it. The power
check's inputs are those of release 1.2 (bench, workload, cases, period, mode and corner), its
power counts no glitches, and its extraction reads no fill in either release.

13.2 Power of release 1.2
-------------------------

Table 20 breaks release 1.2's sign-off power down by cell role, from the run's instance table
(runs/power.rst, section 2). Leakage is 13 uW.

.. table:: Table 20. Sign-off power of release 1.2 by cell role.

   ==============================================  ======  =======  =====
   Role                                            Cells   mW       Share
   ==============================================  ======  =======  =====
   Flip-flops and lockup latches                   6,852   58.12    54.2%
   Clock-tree buffers and gates                    1,283   21.53    20.1%
   Logic                                           53,729  22.92    21.4%
   Repair buffers and inverters, placement         4,224   2.69     2.5%
   Repair buffers and inverters, tree and route    2,722   1.87     1.7%
   Port, hold and ECO cells                        221     0.19     0.2%
   ==============================================  ======  =======  =====

By unit, the eight metric units draw 60.7 mW (7.3 to 7.9 mW each), the max-log tree 7.6 mW, the
pair issue registers 5.1 mW, the ring terms 4.8 mW, the APB and tables 3.6 mW, the front end
2.3 mW and the LLR stage 1.5 mW, beside the clock network's 21.5 mW. Of the flip-flops, 3,966 are
clocked in 90% of cycles or more and move (42.3 mW), 1,747 run at the symbol rate (6.6 mW), and
1,135 are clocked in 90% of cycles or more with an output that never moves (9.3 mW). About 1,150
flip-flops hold tables (the metric units' slot tables, the shadow tables, the active copies of the
ring terms and the LLR stage, the APB read data): they load only on a clear, an APB write or a
table swap, yet are clocked in every cycle at about 7.9 uW each, 9 mW in all.

Placement adds about 4,500 cells. The synthesized netlist already keeps the library's fanout limit
of 8, and the cells come from the timing-driven placement, which drops the synthesized buffer
trees of the broadcast and long nets and buffers them again for the placed wires (3.8% of area).
They draw 2.7 mW, most of it the switching of wires that the logic drives anyway.

13.3 Levers
-----------

The levers are taken in the order that the breakdown gives. Each is judged at placement or after
the clock tree with the router's power report on the workload's activity (make power_report), and
accepted only on a candidate that is routed and filled and passes the clock check and check_timing
with the fill, then confirmed by sign-off. Table 21 gives the expected gain of each.

.. table:: Table 21. Levers of the derivative and their expected gain on sign-off power.

   =====  ==========================================  ============  ===============================
   Order  Lever                                       Expected      Basis
   =====  ==========================================  ============  ===============================
   1      Clock network: the tree built to 0.18 ns    4 to 5 mW     router, after the tree: clock
          at the slow corner from buffers of size 2                 power 23.4 to 18.5 mW
          up, no forced size at the roots of the
          gated trees; the root padded back to
          release 1.2's insertion delay
   2      Placement repair: the timing-driven         under 1 mW    the rebuffers' internal power
          placement's rebuffering bounded                           and input pins (0.5 mW internal)
   3      Sizing on positive slack after the tree's   about 0.5 mW  router, after the tree
          repair, with the route's repair margin
          kept from undoing it
   4      Synthesis within the band: an area goal     under 0.5 mW  the band allows about 1% of
                                                                    area (61.1% against 60.5%)
   5      Hold repair                                 none          33 buffers, 0.02 mW
   6      RTL: clock gates for the table registers,   about 9 mW    1,150 flip-flops at 7.9 uW,
          behind the existing gate wrappers, with                   and their leaf buffers
          the test enable at scan_en
   =====  ==========================================  ============  ===============================

Levers 1 to 5 reach about 6 mW together, short of the 10.8 mW needed, and the breakdown names a
part that the implementation cannot reach: synthesis keeps every register with its enable
multiplexer, and the layout has no clock gating, so the table registers' clock power is lever 6.
The change keeps the latency, every port behaviour, the model's bits, the register names, the
clock-gate wrappers and full scan (each gate opens when scan_en is high). The registers behind a
gate take no load enable of their own, since the gate opens only for their load or their clear,
except the shadow tables, whose selects decide which register a write loads. Synthesis then fills
60.0% of the frozen core, under the utilization band of section 13.1, which is missed rather than
met with logic that serves no function. It is a patch of its own, eco/dmap_ihp_lp/rtl.patch,
applied by make after the release 1.1 patches to the derivative's copy of the sources, and the
derivative's design description names that copy, so that the bench, mutants, coverage and
equivalence judge the RTL that is shipped. Glitches are not a lever, since sign-off's power counts
none.

The views' insertion arcs are the earliest and the latest register of each clock, so the tree is
brought toward release 1.2's in steps after the builder. pclk's tree is built again with
dmap_ihp's settings. A clock gate whose first buffer the builder places far from it has that
buffer moved onto it, so that the gate's output keeps the fill's share of the slew limit. Each leaf
of clk whose registers the tree reaches well before the median gets one buffer ahead of it, where
its latest register keeps room for that buffer's 0.1 ns at the slow corner. The root of clk keeps
the builder's size 16, release 1.2's, since a smaller root delays every arc and makes it grow
faster with the clock port's slew. On the current netlist the clk arcs lie within 30 ps of release
1.2's at typical and fast and within 36.7 ps at slow, where the tree's rising arrivals spread 61 ps
wider than release 1.2's (runs/power.rst, section 11).

13.4 Margins
------------

Setup, hold, slew and the clock limits are targets, not a budget for power. Before the fill, the
tree is built to 0.18 ns of slew at the slow corner and sign-off setup is kept at least +0.06 ns,
so that the fill's 0.03 ns and 8% leave both within their limits. The ring terms' gain, which the
fill slowed by 0.022 ns in release 1.2, is held with the named critical cones (a pair's fold
counter into the cosine stage and the root steps) wherever sizing or mapping may slow logic. Hold
keeps release 1.2's margin of 0.03 ns at the fast corner. The record gives release 1.2's and the
derivative's setup and hold slack and the number of endpoints within 0.1 ns of the period side by
side.

13.5 Implementation
-------------------

The derivative is a level of its own, dmap_ihp_lp (flow/lowpower.mk), built from the release 1.1
sources as make patches them, by the same synthesis script and flow library. Its level files
(flow/dmap_ihp_lp) source dmap_ihp's settings, floorplan, pin plan, power grid and fill, and hold
its own clock, repair and route settings. Its constraints are dmap_ihp's files for the functional
and shift modes; flow aims such as the tree's slew are flow settings. `make LEVEL=dmap_ihp_lp ECO=`
builds the routed layout in build/dmap_ihp_lp_routed, and the default selects the filled layout in
build/dmap_ihp_lp, made by release 1.2's fill stage and settings. The shared scripts took level
hooks first (placement repair and placement options, a step after the tree's repair, the global
route's repair margin, a synthesis mapping goal), whose defaults keep every released command, and
the released layouts were rebuilt to the same final DEFs (runs/power.rst, section 1). The
derivative's sign-off configuration holds its ports, pin shapes, pin order and outline to release
1.2's final DEF, so make signoff signs it off after release 1.2's layout is built.
