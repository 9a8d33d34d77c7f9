.. ---------------------------------------------------------------------------
.. spares.rst    Release 1.4 spare base and metal-only change
.. ---------------------------------------------------------------------------

==========================================================
Hasselt-DMAP: release 1.4 spare base and metal-only change
==========================================================

Release 1.4 adds dmap_asap7_spare, release 1.1 of the ASAP7 macro with 880
spare cells in its free sites, and dmap_asap7_metal, a change of the LLR
limit from 31 to 30 made on it in metal alone (plan, section 12). Both are
stages on final layouts: the spare stage on release 1.1's, the change on
the spare base's. Unless a section says otherwise, the figures are from the
layouts that commit cda711b builds and from their sign-off runs
(section 6).

1 Slack of release 1.1
======================

Release 1.1's final netlist was timed with sign-off's SS and FF parasitics
of that layout, its functional constraints and the 5% derates, and the
worst slack of each group of register endpoints was taken (plan, Table 16).
The worst setup path into the LLR output register has 206.6 ps, so the
change's path, which gains four gates, has room. The metric units' worst
path has 23.8 ps, under the plan's 30 ps, so the unit groups take LVT::

   llr_out  max worst 206.6 ps  g_llr[2].u_product/q[1] -> m_axis_tdata[15]
   llr_prod max worst  38.7 ps  active_scale[4] -> g_llr[0].u_product/q[11]
   units    max worst  23.8 ps  g_unit[1].u_unit/u_cosine_cut/q[77] -> u_product_cut/q[63]
   apb      min worst   4.0 ps  pwdata[10] -> u_apb/hold_wdata[10]

2 The lowest bit of the limit in release 1.1's netlist
======================================================

For each LLR, the input cone of the six output register bits was traced in
release 1.1's final netlist back to registers (59 or 60 nets, with the
product register's 18 bits, the output register's own bits, the valid bit
and the clear as leaves). Every net of the cone was evaluated from the
cells' Liberty functions for all 2^18 values of the product register, with
the clear low and the valid high, and the cone's output was first checked
against the RTL's word for all of them. Each LLR keeps a net equal to the
limited magnitude's lowest bit, a NAND2 output read only by the negation's
carry (AND2) and by bit 0's input (AO32). With that net forced to the new
bit, all six bits of the cone gave the changed word for every product value,
both signs included, so the small form of the change serves. Nets equal to
l1, l3 and l4 and to the inverse of l2 exist in every LLR too.

   =====  =============  ==============  ==============  ==============  ==============
   LLR    l0             l1              l2, inverted    l3              l4
   =====  =============  ==============  ==============  ==============  ==============
   0      _0232_         _0234_          _0237_          _0240_          _0244_
   1      _0263_         _0265_          _0269_          _0274_          _0277_
   2      _0298_         _0300_          _0304_          _0307_          _0310_
   3      _0331_         _0333_          _0336_          _0340_          _0344_
   4      _0363_         _0365_          _0369_          _0372_          _0399_
   =====  =============  ==============  ==============  ==============  ==============

All nets are in u_core/u_llr. The search was a one-off script outside the
project; the equivalence proofs of the change's final netlist against the
patched RTL (section 6) stand for its result.

3 Spare stage
=============

Four runs of the spare stage decided its method. Each placed the same 71
groups, 880 cells and 99.7 um2, with every release cell LOCKED (largest
move of a spare 4.3 um in the first legalization).

Run 1 legalized the spares into the nearest free sites and routed the tie
nets in the held session. The router stopped before routing with no access
to 8 spare pins, all of them AOI21 and OAI21 A2, NAND2 B and BUFx2 A::

   [ERROR DRT-0073] No access point for spare_g03_nand2_0/B (NAND2x1_ASAP7_75t_R).
   8 pins have none (...). Fixed metal, fill, blockages, neighbours or the die's
   edge shut them in.

The held M2 wires of release nets ran over those pins. The stage now keeps
the M2 extent of every release wire and via by track and moves a spare
whose signal pins have fewer than two free VIA12 landings, by a placement
blockage over its site and another legalization. Run 2 placed the pins in
the wrong row for mirrored cells (the instance's location is the corner of
its box, not its origin) and 2 pins still had no access; the cells'
transform mended that.

Run 3 routed every tie net but left 78 violations, 55 of them shorts on
M2 between release nets and spare SDFH cells, and spacing violations beside
them. SDFH and XOR2 carry M2 shapes of their own, so a flip-flop under a
held M2 wire shorts to it. The stage now also moves a spare whose own M2
shapes come within spacing of a release wire. Run 4 then took ten rounds
(252, 105, 54, 30, 15, 8, 4, 3, 2 and 0 spares shut in) and routed the 71
tie nets in four passes (35, 3, 2 and 0 violations), and the whole final
layout checked clean. It warned once of metal inside a non-default rule's
spacing: spare_g22_tie ran on M5 24 nm from the clock root clknet_0_clk,
whose rule doubles the spacing, because a special net loses its rule in
the router's eyes. The held session now puts obstructions grown by the
rule's extra spacing around the wires of every net with a rule (565 of
them), and the final run has no such warning.

The picture shows the spare base with its wires hidden: the spares in dark
green over the 8 by 7 grid, with the unit groups inside the metric array
(cyan), the LLR groups by the east output registers (red) and the register
groups along the APB region (green). It is drawn by ``make
LEVEL=dmap_asap7_spare spare_picture``.

.. image:: ../doc/images/dmap_asap7_spare.png
   :width: 480

Table 1 compares the spare base with release 1.1 as the stage's own reports
give them, with the router's extraction.

.. table:: Table 1. Release 1.1 and the spare base, final reports.

   ==========================  ============  ============
   Figure                      Release 1.1   Spare base
   ==========================  ============  ============
   clk setup, slow             +17.136 ps    +17.134 ps
   clk hold, fast              +5.121 ps     +5.124 ps
   pclk hold, fast             +3.893 ps     +3.893 ps
   clk insertion, slow         209.740 ps    209.766 ps
   clk skew, slow              52.553 ps     52.514 ps
   Placed cells and taps       71.2%         72.1%
   ==========================  ============  ============

4 Metal-only change
===================

The change stage took 20 spares from five groups (Table 18 of the plan),
made 20 nets, moved 10 loads and routed 50 nets on M2 to M6 with the other
53,007 nets held: the 20 new nets, the five l0 nets, 20 tapped bits and
the five groups' tie nets, which lose the used spares' inputs. No cell was
left without load. The held session routed them with no violation, and
the final layout checked clean.

5 Own checks
============

Every check of the project's own passed on both layouts of commit cda711b.
Table 2 gives their main lines.

.. table:: Table 2. Own checks of the spare base and the change.

   ==========================  ============================  ============================
   Check                       dmap_asap7_spare              dmap_asap7_metal
   ==========================  ============================  ============================
   Scan shift                  8 chains of 1,114 flops, 0    as the spare base
                               bits wrong; 71 spare
                               flip-flops left out
   Four-state check            no control output unknown     as the spare base
                               after reset
   Reset paths                 8 endpoints a reset, all in   as the spare base
                               the synchronizers
   Floorplan and scan          72.1% placed; 8,912 of 8,912  as the spare base
                               scan flops chained, 71 spare
                               flip-flops left out
   Clock, SS                   insertion 217.5 ps, skew      as the spare base; slew
                               61.9 ps, slew 61.9 ps         62.1 ps
   Layout                      880 spares in 71 groups;      as the spare base (20
                               largest distance 10.1 (inv)   spares in use); abstract
                               to 12.2 um (dff); abstract    equal to release 1.1's
                               equal to release 1.1's
   lef_cases                   every case fails on its own   as the spare base
                               line
   Equivalence, final netlist  EQUIVALENT to release 1.1's   EQUIVALENT to the patched
   against the RTL             RTL                           RTL
   Model check, SS / TT / FF   1.1 / 1.3 / 1.4 ps            1.1 / 1.3 / 1.4 ps
   GDS comparison              fails against release 1.1 on  passes against the spare
                               18 base layers (wells, fins,  base: M1, V1, M2, V2, M3,
                               gates, diffusion, implants,   V3, M4, V4 and M5 differ,
                               LIG, LISD, V0, pin layers,    the other 35 layers equal
                               boundary); gds_cases pass
   ==========================  ============================  ============================

The floorplan and scan check leaves out only spare flip-flops whose every
connected pin, the scan input among them, lies on their group's tie net. It
was seen to fail on a copy of the spare base's DEF with spare_g00_dff_0's
scan input taken off the tie net (8,912 of 8,913 scan flops chained, 70
spares left out). The layout check's spare lines were seen to fail with an
expected count of 879 and a distance bound of 10.6 um, and to print
nothing new on release 1.1's DEF.

The GDS comparison was seen to fail on the spare base against release
1.1's GDS, as the plan asks, and that run is kept among the spare base's
own checks (make gds_cases), together with edited copies of the spare
base's GDS: a square added on M3 passes, and squares added on the fin
layer, on M7 and on V6 each fail, naming their layer. The comparison reads
44 layers in about 30 s.

6 Sign-off
==========

Both levels were signed off with ``signoff run ... --record`` on commit
cda711b, seven threads each, side by side. Each gave SIGNOFF PASS with 29
checks passed (dmap_asap7_spare in 16 min 41 s, dmap_asap7_metal in 18 min
5 s). Table 3 gives their main figures beside release 1.1's record run.

.. table:: Table 3. Sign-off figures of release 1.1 and release 1.4.

   ==========================  ============  ================  ================
   Figure                      Release 1.1   dmap_asap7_spare  dmap_asap7_metal
   ==========================  ============  ================  ================
   Setup, worst, SS            +22.041 ps    +22.041 ps        +22.041 ps
   Hold, worst, FF             +3.964 ps     +3.964 ps         +3.964 ps
   Cells added                 28            880               0
   Cells removed, moved,       0             0                 0
   resized
   Nets rerouted               67            71                50
   Placed cells                49,362        50,242            50,242
   Cell area                   7,459 um2     7,559 um2         7,559 um2
   Power, workload at TT       28.3 mW       28.26 mW          28.26 mW
   Static IR drop              1.09%         1.09%             1.09%
   Wire length                 191,850 um    192,643 um        192,806 um
   ==========================  ============  ================  ================

The spare base's frozen check held ports, pins, pin order, outline,
placement, clock tree and logic against release 1.1's final DEF with the
spares excepted, and its hold goal (at least +3.96 ps) passed at +3.964 ps.
The change's frozen check held base layers, ports, pins, pin order, outline
and clock tree against the spare base's final DEF and found V6, M7, V7, M8,
V8 and M9 unchanged. The change's worst setup path runs from LLR 1's
product register through the rounding and limit cells, the spares
spare_g67_nor2_0 and spare_g67_aoi21_0 and the negation's AND2 and OA332
into bit 7 of the output register, with +93.5 ps at SS (timed from the
sign-off SPEF with its constraints and derates); its worst hold path has
+65.0 ps at FF. Both lie far from the design's worst, which the change
leaves where it was::

   u_core/u_llr/_0557_/Y (AO32x1_ASAP7_75t_R)                 81.4  733.8
   spare_g67_nor2_0/Y (NOR2x1_ASAP7_75t_R)                    32.4  766.2
   spare_g67_aoi21_0/Y (AOI21x1_ASAP7_75t_R)                  32.4  798.6
   u_core/u_llr/_0554_/Y (AND2x2_ASAP7_75t_R)                 42.3  841.0
   u_core/u_llr/_0708_/Y (OA332x1_ASAP7_75t_R)                61.0  902.0
   u_core/u_llr/m_axis_tdata[7]$_SDFFE_PP0P_/D                      918.2
   slack (MET)                                                       93.5

The release run (``make signoff SIGNOFF_FLAGS=--release`` from a fresh
clone of cb6694d with an empty build folder, 164 min 4 s) rebuilt both
layouts to the same final DEFs (sha256 fcf28728 and d2275bfa), gave SIGNOFF
PASS on all eight configurations with the lock and the record compared, and
every own check passed.

The change's bench, with the limit test, passed on the RTL and on the
final netlist (gatesim); its mutant run left the two APB control survivors
of release 1.1 (dmap_apb.sv lines 95 and 61), within the sign-off bars.
The limit test and the check that no field reads +31 or -31 were seen to
fail on release 1.1's RTL with the change's cases: LLR 0 of the first
symbol read -31.
