.. ---------------------------------------------------------------------------
.. integration.rst    Hand-off views of Hasselt-DMAP and their model check
.. ---------------------------------------------------------------------------

===============================
Hasselt-DMAP: integration
===============================

Hasselt-DMAP is delivered as a hardened macro at two levels, dmap_asap7 on ASAP7 and dmap_ihp on
IHP SG13G2, which have the same ports and one pin plan. Both chips stack copies of the macro in a
column between the equalizer on the west and the LDPC decoder on the east. The symbol stream enters
every copy on its west edge and the LLR stream leaves on its east edge, while APB, resets, scan and
the clocks reach it from the south, with clk at the centre of that edge. A top is built and timed
with the views described here and signed off flat from the same netlists and parasitics.

1 Hand-off views
================

``make views LEVEL=dmap_asap7`` (or ``dmap_ihp``) writes the hand-off set of one level into
``build/LEVEL/views/``, and ``make signoff`` writes it for both levels. Each file is written again
only when the content of what it is made from changes. Table 1 lists the set.

.. table:: Table 1. Hand-off set of a level.

   ==========================================  ==================================================
   File                                        Content
   ==========================================  ==================================================
   LEVEL.gds                                   final layout with the cells merged
   LEVEL.lef                                   abstract (section 3)
   LEVEL_CORNER.lib                            timing view of one corner (Table 2)
   LEVEL_CORNER.spef                           parasitics of the final layout at that corner
   LEVEL.v                                     final netlist, flat, with the scan chains
   LEVEL.sdc, LEVEL_func.sdc, LEVEL_shift.sdc  the level's constraints as committed
   LEVEL_views.sdc                             functional constraints of the views (section 4.2)
   dmap_model.py                               reference model
   ==========================================  ==================================================

The level's SDC sources the sign-off command's procedures in ``/opt/signoff/sdc.tcl`` for its
port budgets, so a flat run of the top needs that file as well.

2 Corners
=========

The final layout is extracted once for each level, by OpenROAD from the final DEF with the extraction
rules of Table 2 and the kit's cut resistances, as sign-off extracts it. The view and the SPEF of each
corner are then written in a session of their own, with only that corner's libraries loaded. Table 2
gives the corners.

.. table:: Table 2. Corners of the views.

   ==========  ======  ====================================  ==============  =========================
   Level       Corner  Libraries                             Supply, temp.   Extraction rules
   ==========  ======  ====================================  ==============  =========================
   dmap_asap7  SS      asap7sc7p5t LVT, RVT and SLVT, SS     0.63 V, 100 C   rcx_patterns.rules
   dmap_asap7  TT      asap7sc7p5t LVT, RVT and SLVT, TT     0.70 V, 25 C    rcx_patterns.rules
   dmap_asap7  FF      asap7sc7p5t LVT, RVT and SLVT, FF     0.77 V, 0 C     rcx_patterns.rules
   dmap_ihp    slow    sg13g2_stdcell_slow_1p08V_125C        1.08 V, 125 C   IHP_rcx_patterns.rules,
                                                                             capacitance x 1.12
   dmap_ihp    typ     sg13g2_stdcell_typ_1p20V_25C          1.20 V, 25 C    IHP_rcx_patterns.rules
   dmap_ihp    fast    sg13g2_stdcell_fast_1p32V_m40C        1.32 V, -40 C   IHP_rcx_patterns.rules,
                                                                             capacitance x 0.88
   ==========  ======  ====================================  ==============  =========================

The IHP rules are nominal. The slow and fast SPEF files carry the spread of the kit's other rule
sets in their capacitance unit (``*C_UNIT 1.12 PF`` and ``0.88 PF``), as sign-off does, and every
SPEF reader applies it. ASAP7 has one rule set for all corners.

The cut resistances are 17.2 ohm (V1 to V3), 11.8 ohm (V4, V5), 8.2 ohm (V6, V7) and 6.3 ohm (V8) on
ASAP7, whose technology LEF gives none, and those of the IHP technology LEF (20 ohm on Via1 to Via4).
The layout database of dmap_ihp carries a tenth of the latter from the platform's RC settings, so it
is not used for extraction. The router's own extraction read 8 to 11% more capacitance than sign-off
from the same rules on both levels, and its slow IHP view showed a minimum period of 5.479 ns where
sign-off met 5.464 ns.

3 Abstract
==========

The abstract has the size of the die and the pins of the final layout. When it is written, every
pin shape is compared with the layout, and a pin that differs stops the build. The block's signal
layers are closed over the whole die but for the pins and a spacing of the layer around each, so
that no wire of a top enters them and every pin can be reached from outside the die. The layers
above keep the block's own shapes as drawn, so that a top can route over the macro between them and
reach the supply pins. A shape that is also a pin is given as the pin only. Table 3 gives the content
of both abstracts.

.. table:: Table 3. Abstracts.

   ========================  ==================================  ==================================
   Item                      dmap_asap7                          dmap_ihp
   ========================  ==================================  ==================================
   Size                      120.15 x 96.12 um                   1367.75 x 1094.2 um
   West and east pins        49 and 33 on M4                     49 and 33 on Metal3
   South pins                103 on M5                           103 on Metal2
   Supply pins               VDD and VSS straps on M8 and M9     VDD and VSS straps on TopMetal2
   Closed over the die       M1 to M6                            Metal1 to Metal5
   Obstructions above        756 M7 via landing pads of 0.032 x  36 TopMetal1 straps (5.6% of the
                             0.070 um (0.015% of the die)        die)
   Open over the die         M7 but for the pads, M8 and M9      TopMetal1 between the straps,
                             but for the supply pins             TopMetal2 but for the supply pins
   ========================  ==================================  ==================================

The die of dmap_ihp starts at (0.125, 2.89) um in its own layout. The abstract counts from the die's
lower left corner, and its FOREIGN offset of (-0.125, -2.89) um places the GDS cell so that the two
coincide.

4 Timing a top with the views
=============================

4.1 Clock latency
-----------------

The views time every port against the clock at the macro's clk or pclk pin. Their arcs hold the
clock tree inside the block, so a port's setup and hold count from the clock pin and not from the
mean register arrival that the level's budgets use. A top therefore clocks its registers that
exchange data with the macro later than the macro's clock pin by the insertion delay of Table 4,
which the views also carry as minimum and maximum clock tree path arcs for the top's tree builder.
Without that offset the hold of the macro's inputs reads negative by about the insertion delay, as
Table 6 shows.

.. table:: Table 4. Insertion delay of the views at zero clock slew, without derates.

   ==========  ======  ===================  ===================
   Level       Corner  clk, min to max      pclk, min to max
   ==========  ======  ===================  ===================
   dmap_asap7  SS      142.0 to 171.9 ps    46.5 to 53.0 ps
   dmap_asap7  TT      106.5 to 131.1 ps    36.3 to 41.2 ps
   dmap_asap7  FF      86.2 to 109.1 ps     30.6 to 34.8 ps
   dmap_ihp    slow    1.357 to 1.492 ns    0.364 to 0.397 ns
   dmap_ihp    typ     0.868 to 0.967 ns    0.240 to 0.259 ns
   dmap_ihp    fast    0.576 to 0.666 ns    0.173 to 0.185 ns
   ==========  ======  ===================  ===================

4.2 Drivers, loads and derates
------------------------------

The views are written from ``LEVEL_views.sdc``, which is the functional SDC with its
set_driving_cell command left out. Inside a top the macro's pins are driven by the top's own cells,
and a driving cell in the view would be counted a second time. A top sets driving cells on its own
ports only, never on the macro's pins. The output arcs are tables over load, so the top's wires and
loads are timed as they are.

The setup and hold arcs of the views hold the level's derates, while the delay arcs (clock to output
and the clock tree) are written without them. A top must therefore time the macro under the same
derates as the level, 0.95 early and 1.05 late, which sign-off also sets. Without them the input
checks of the column in section 5 read up to 25 ps apart from flat timing at ASAP7 SS.

Each view carries a minimum period arc on clk and on pclk, which is the clock's period less the
worst setup slack between the block's registers, with the pessimism of the common clock path
removed. Table 5 gives the margin of clk at every corner. At the slow corner of dmap_ihp the arc
reads 5.429 ns, which is the +35 ps of setup that sign-off reads on the same layout.

4.3 Modes and exceptions
------------------------

The views are of the functional mode, with scan_en and test_mode held at 0, and carry no arcs from
those two ports. Scan shift is timed flat at the top, from the netlist and SPEF.

The level bounds rst_n, presetn, scan_in and scan_out by set_max_delay with
-ignore_clock_latency and takes no hold check on them. A Liberty arc can't carry a bound that ignores
the clock latency, so a top times these ports against clk and pclk by input and output delays, like
the other ports, and leaves them out of hold checks as the level does.

5 Model check
=============

``make model_check LEVEL=...`` builds a column of four instances, u_row0 to u_row3, and times its
boundary at each of the level's three corners, once with the views and once flat. Every data, APB,
scan and reset port of each instance has its own top port, and clk and pclk each come from one
shared port. ``make signoff`` runs it for both levels.

The column's SDC is made from the level's functional SDC. Its clocks, uncertainties, derates, case
analysis, drivers, loads and port budgets apply at the top ports, and the top wires are ideal. The
budgets count from the clock at the top port, since a view has no registers to take a mean arrival
from. rst_n and presetn, which the level bounds only by exceptions, get a zero delay against both
clocks. The flat run reads the final netlist of each instance and the corner's SPEF for each
instance (``read_spef -path u_rowK``), with the clocks propagated.

A block's SPEF names its port nets from the block's pins. Read for an instance, such a net stays
apart from the top port that drives or reads it, and would lose its resistance. The check therefore
writes the port nets again as nets of the column, with the four networks of each shared clock net
joined at its port, and reads them after the instances. Without this the flat run clocked the
instances about 3 ps early, and the check read 5.6 ps at ASAP7 SS.

For every top port the worst setup and the worst hold slack of the paths that start or end there are
taken from both runs. A corner fails if any difference exceeds 5 ps on ASAP7 or 30 ps on IHP, if a
slack is found in one run only, or if an expected figure is missing. It also fails if a minimum
period arc of the corner's view exceeds the period of its clock, or if the view has no such arc for
clk or pclk, or one that can't be read. The unread inputs pwdata[31:12]
and the held ports scan_en and test_mode have no figures in either run. The tables of each corner
and a summary are written to ``build/LEVEL/model_check/``.

5.1 Results
-----------

Table 5 gives the results for the layouts built from commit c411271. Each corner compares 1216
slacks, the setup of 644 ports and the hold of the 572 stream and APB ports among them. The margin
is the period of clk less the minimum period arc of its view.

.. table:: Table 5. Largest difference between the views and flat timing, and margin of clk.

   ==========  ======  ==================  =========  ==========  ======
   Level       Corner  Largest difference  Tolerance  clk margin  Result
   ==========  ======  ==================  =========  ==========  ======
   dmap_asap7  SS      1.0 ps              5 ps       20.0 ps     pass
   dmap_asap7  TT      1.3 ps              5 ps       264.7 ps    pass
   dmap_asap7  FF      1.4 ps              5 ps       391.0 ps    pass
   dmap_ihp    slow    7.5 ps              30 ps      34.8 ps     pass
   dmap_ihp    typ     6.1 ps              30 ps      2023.8 ps   pass
   dmap_ihp    fast    5.7 ps              30 ps      3111.4 ps   pass
   ==========  ======  ==================  =========  ==========  ======

On IHP the views read the clock 4 to 7 ps later than flat timing. Table 6 gives the worst slacks of
the stream and APB ports at the sign-off corners, in ps.

.. table:: Table 6. Worst slack at the sign-off corners, views against flat, in ps.

   ==========  ============  ============  ============  ============  ============
   Level       Ports         Setup, views  Setup, flat   Hold, views   Hold, flat
   ==========  ============  ============  ============  ============  ============
   dmap_asap7  s_axis_tdata  581.3         580.7         -175.3        -174.6
   dmap_asap7  m_axis_tdata  2.5           3.3           321.7         321.2
   dmap_asap7  paddr         4695.5        4695.4        -92.8         -92.6
   dmap_asap7  prdata        4402.6        4403.0        221.1         220.9
   dmap_ihp    s_axis_tdata  3755.8        3751.9        -1260.8       -1256.4
   dmap_ihp    m_axis_tdata  5.5           10.4          2105.6        2101.5
   dmap_ihp    paddr         9410.1        9404.5        -338.2        -332.0
   dmap_ihp    prdata        7793.7        7801.1        1138.9        1133.2
   ==========  ============  ============  ============  ============  ============

A view of the wrong corner is caught. With the FF view timed at SS, the check failed with a largest
difference of 182.5 ps.
