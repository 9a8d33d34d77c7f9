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

1 Pin plan
==========

Both levels have the same 187 pins in the same order, so one column serves both chips. The symbol
stream enters on the west edge and the LLR stream leaves on the east edge at mirrored offsets, so a
copy's outputs line up with the next block's inputs in the same order. Table 1 gives the offsets
from the die's lower left corner. Pin k of each group lies one pitch above pin k - 1.

.. table:: Table 1. West and east pins.

   ====================================  ====================  ====================
   Pin                                   dmap_asap7            dmap_ihp
   ====================================  ====================  ====================
   Layer, pitch                          M4, 0.96 um           Metal3, 8.40 um
   s_axis_tvalid, m_axis_tvalid          y = 25.02 um          y = 345.71 um
   s_axis_tdata[k], m_axis_tdata[k]      y = 25.98 + 0.96 k    y = 354.11 + 8.40 k
   s_axis_tdata[31], m_axis_tdata[31]    y = 55.74 um          y = 614.51 um
   s_axis_tdata[47], west only           y = 71.10 um          y = 748.91 um
   ====================================  ====================  ====================

The 49 west pins are centred on the edge. The east pins m_axis_tvalid and m_axis_tdata[31:0] lie at
exactly the heights of s_axis_tvalid and s_axis_tdata[31:0], which the layout check holds. Table 2
gives the south pins, from west to east.

.. table:: Table 2. South pins, west to east.

   ===========================  ===================  ===================
   Item                         dmap_asap7           dmap_ihp
   ===========================  ===================  ===================
   Layer, pitch                 M5, 0.576 um         Metal2, 4.80 um
   First pin, pclk              x = 12.252 um        x = 285.475 um
   clk                          x = 60.060 um        x = 683.875 um
   Last pin, scan_out[7]        x = 71.580 um        x = 779.875 um
   ===========================  ===================  ===================

The south pins run, from west to east, pclk, presetn, psel, penable, pwrite, paddr[11:0],
pwdata[31:0], prdata[31:0], pready, pslverr, clk, rst_n, test_mode, scan_en, and then scan_in[k]
and scan_out[k] for k = 0 to 7, each bus from bit 0 up. clk lies at the middle of the south edge,
within half a track, and the APB group lies west of it.

2 Supplies and layers
=====================

Table 3 gives the supply pins and the layers that a chip may use over the macro. The block's own
signals use M1 to M6 on ASAP7 and Metal1 to Metal5 on IHP, and the abstract closes these layers
over the whole die but for the pins (section 7).

.. table:: Table 3. Supply pins and layers over the macro.

   ==============================  ==================================  ==================================
   Item                            dmap_asap7                          dmap_ihp
   ==============================  ==================================  ==================================
   VDD, VSS pins                   straps on M8 (horizontal) and M9    straps on TopMetal2
                                   (vertical), 10.8 um pitch
   Chip routes over the macro      M7, except the grid's 756 landing   TopMetal1 between its 36 straps
                                   pads of 0.032 x 0.070 um            and TopMetal2 between the supply
                                                                       pins
   Chip's grid joins at            M8 and M9 straps                    TopMetal2 straps
   ==============================  ==================================  ==================================

The static IR drop of the macro alone is within the sign-off limits (runs/signoff.rst) with the
supplies ideal at its pins. A chip's own grid drop adds to it, so the chip must share out the
specification's limit between its grid and the macro.

3 Clocks, resets and clock ratio
================================

clk and pclk are asynchronous. A chip drives each from its own tree to the pin, and clocks the
registers that exchange data with the macro later than the macro's clock pin by the insertion delay
of Table 8. rst_n and presetn are asserted asynchronously and released synchronously by the macro
itself. rst_n must stay low for at least 5 pclk cycles and presetn for at least 2 pclk cycles
(interface document, section 5). scan_en and test_mode must be held at 0 in functional operation.

pclk must be slower than clk. Both chips run pclk slower (11 times on dmap_asap7, 3.7 times on
dmap_ihp), and the transfer times and reset lengths of the interface document hold only there.
Where pclk is faster, a presetn that cuts a transfer must also last 3 clk cycles (section 10).

4 Constraints and port budgets
==============================

The views assume the constraints of Table 4, which are the level's functional SDC without its
driving cells. A chip that times the column with the views sets the same budgets at its own
registers, or checks its own against them.

.. table:: Table 4. Budgets of the views.

   ==================================  ==================================  ==================================
   Item                                dmap_asap7                          dmap_ihp
   ==================================  ==================================  ==================================
   clk, pclk period                    888.8 ps, 10 ns                     5.464 ns, 20 ns
   Setup uncertainty                   3% of each period                   3% of each period
   Hold uncertainty                    10 ps                               50 ps
   Derates, early and late             0.95 and 1.05                       0.95 and 1.05
   s_axis input delay                  40% of the clk period               40% of the clk period
   m_axis output delay                 45% of the clk period               45% of the clk period
   APB input and output delay          50% of the pclk period              50% of the pclk period
   Output load                         10 fF                               20 fF
   Clock-path slew                     80 ps                               0.20 ns
   rst_n, presetn                      bounded by one period of clk or     bounded by one period of clk or
                                       pclk, no hold check                 pclk, no hold check
   ==================================  ==================================  ==================================

The delays count from the mean arrival of the clock at the block's registers in the level's own
sign-off, and from the clock pin in the views (section 8.1).

5 Hand-off views
================

``make views LEVEL=dmap_asap7`` (or ``dmap_ihp``) writes the hand-off set of one level into
``build/LEVEL/views/``, and ``make signoff`` writes it for both levels. Each file is written again
only when the content of what it is made from changes. The LEF abstract and the three timing views
of each level are also committed, in ``views/LEVEL/``, and the sign-off command holds them equal to
the ones built from the layout (``[[rebuilt]]`` in signoff/LEVEL.toml). ``make handoff`` copies the
built ones there. GDS, netlists and SPEF are built only. Table 5 lists the set, and the release notes
name the runs that made it.

.. table:: Table 5. Hand-off set of a level.

   ==========================================  ==================================================
   File                                        Content
   ==========================================  ==================================================
   LEVEL.gds                                   final layout with the cells merged
   LEVEL.lef                                   abstract (section 7), committed
   LEVEL_CORNER.lib                            timing view of one corner (Table 6), committed
   LEVEL_CORNER.spef                           parasitics of the final layout at that corner
   LEVEL.v                                     final netlist, flat, with the scan chains
   LEVEL.sdc, LEVEL_func.sdc, LEVEL_shift.sdc  the level's constraints as committed
   LEVEL_views.sdc                             functional constraints of the views (section 8.2)
   dmap_model.py                               reference model
   ==========================================  ==================================================

The level's SDC sources the sign-off command's procedures in ``/opt/signoff/sdc.tcl`` for its
port budgets, so a flat run of the top needs that file as well.

6 Corners
=========

The final layout is extracted once for each level, by OpenROAD from the final DEF with the extraction
rules of Table 6 and the kit's cut resistances, as sign-off extracts it. The view and the SPEF of each
corner are then written in a session of their own, with only that corner's libraries loaded. Table 6
gives the corners.

.. table:: Table 6. Corners of the views.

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

7 Abstract
==========

The abstract has the size of the die and the pins of the final layout. When it is written, every
pin shape is compared with the layout, and a pin that differs stops the build. The block's signal
layers are closed over the whole die but for the pins and a spacing of the layer around each, so
that no wire of a top enters them and every pin can be reached from outside the die. The layers
above keep the block's own shapes as drawn, so that a top can route over the macro between them and
reach the supply pins. A shape that is also a pin is given as the pin only. Table 7 gives the content
of both abstracts.

.. table:: Table 7. Abstracts.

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

8 Timing a top with the views
=============================

8.1 Clock latency
-----------------

The views time every port against the clock at the macro's clk or pclk pin. Their arcs hold the
clock tree inside the block, so a port's setup and hold count from the clock pin and not from the
mean register arrival that the level's budgets use. A top therefore clocks its registers that
exchange data with the macro later than the macro's clock pin by the insertion delay of Table 8,
which the views also carry as minimum and maximum clock tree path arcs for the top's tree builder.
Without that offset the hold of the macro's inputs reads negative by about the insertion delay, as
Table 10 shows.

.. table:: Table 8. Insertion delay of the views at zero clock slew, without derates.

   ==========  ======  ===================  ===================
   Level       Corner  clk, min to max      pclk, min to max
   ==========  ======  ===================  ===================
   dmap_asap7  SS      142.3 to 175.8 ps    46.5 to 52.5 ps
   dmap_asap7  TT      107.5 to 134.7 ps    36.0 to 40.8 ps
   dmap_asap7  FF      88.3 to 113.4 ps     30.1 to 34.3 ps
   dmap_ihp    slow    1.359 to 1.473 ns    0.357 to 0.372 ns
   dmap_ihp    typ     0.864 to 0.958 ns    0.233 to 0.241 ns
   dmap_ihp    fast    0.592 to 0.663 ns    0.165 to 0.171 ns
   ==========  ======  ===================  ===================

8.2 Drivers, loads and derates
------------------------------

The views are written from ``LEVEL_views.sdc``, which is the functional SDC with its
set_driving_cell command left out. Inside a top the macro's pins are driven by the top's own cells,
and a driving cell in the view would be counted a second time. A top sets driving cells on its own
ports only, never on the macro's pins. The output arcs are tables over load, so the top's wires and
loads are timed as they are.

The setup and hold arcs of the views hold the level's derates, while the delay arcs (clock to output
and the clock tree) are written without them. A top must therefore time the macro under the same
derates as the level, 0.95 early and 1.05 late, which sign-off also sets. Without them the input
checks of the column in section 9 read up to 25 ps apart from flat timing at ASAP7 SS.

Each view carries a minimum period arc on clk and on pclk, which is the clock's period less the
worst setup slack between the block's registers, with the pessimism of the common clock path
removed. Table 9 gives the margin of clk at every corner. At the slow corner of dmap_ihp the arc
reads 5.376 ns, which is the period less the +88 ps of setup that the views' session reads
with the same parasitics as sign-off.

8.3 Modes and exceptions
------------------------

The views are of the functional mode, with scan_en and test_mode held at 0, and carry no arcs from
those two ports. Scan shift is timed flat at the top, from the netlist and SPEF.

The level bounds rst_n, presetn, scan_in and scan_out by set_max_delay with
-ignore_clock_latency and takes no hold check on them. A Liberty arc can't carry a bound that ignores
the clock latency, so a top times these ports against clk and pclk by input and output delays, like
the other ports, and leaves them out of hold checks as the level does.

9 Model check
=============

``make model_check LEVEL=...`` builds a column of four instances, u_row0 to u_row3, and times its
boundary at each of the level's three corners, once with the views and once flat. Every data, APB,
scan and reset port of each instance has its own top port, and clk and pclk each come from one
shared port. ``make signoff`` runs it for both levels.

The column has no placement of its own. Its top wires are ideal, which stands for copies abutted
in the column at a pitch of the die's height (96.12 um on ASAP7, 1094.2 um on IHP), with each
copy's east pins joined straight to the next block's inputs. A chip that leaves a channel between
copies, or routes the streams further, adds that wire to the paths at the pins, and times it
itself.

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

9.1 Results
-----------

Table 9 gives the results for the layouts and views of the release (doc/release.rst). Each corner compares 1216
slacks, the setup of 644 ports and the hold of the 572 stream and APB ports among them. The margin
is the period of clk less the minimum period arc of its view.

.. table:: Table 9. Largest difference between the views and flat timing, and margin of clk.

   ==========  ======  ==================  =========  ==========  ======
   Level       Corner  Largest difference  Tolerance  clk margin  Result
   ==========  ======  ==================  =========  ==========  ======
   dmap_asap7  SS      1.1 ps              5 ps       21.9 ps     pass
   dmap_asap7  TT      1.3 ps              5 ps       265.8 ps    pass
   dmap_asap7  FF      1.4 ps              5 ps       392.4 ps    pass
   dmap_ihp    slow    6.9 ps              30 ps      87.5 ps     pass
   dmap_ihp    typ     5.7 ps              30 ps      2071.6 ps   pass
   dmap_ihp    fast    4.8 ps              30 ps      3196.1 ps   pass
   ==========  ======  ==================  =========  ==========  ======

On IHP the views read the clock 4 to 7 ps later than flat timing. Table 10 gives the worst slacks of
the stream and APB ports at the slow corner, in ps.

.. table:: Table 10. Worst slack at the slow corner, views against flat, in ps.

   ==========  ============  ============  ============  ============  ============
   Level       Ports         Setup, views  Setup, flat   Hold, views   Hold, flat
   ==========  ============  ============  ============  ============  ============
   dmap_asap7  s_axis_tdata  566.9         566.3         -171.5        -170.7
   dmap_asap7  m_axis_tdata  13.1          14.0          319.6         319.1
   dmap_asap7  paddr         4687.9        4687.9        -85.9         -85.8
   dmap_asap7  prdata        4416.3        4416.6        213.5         213.4
   dmap_ihp    s_axis_tdata  3787.4        3783.7        -1376.4       -1372.3
   dmap_ihp    m_axis_tdata  51.8          56.3          2126.3        2122.5
   dmap_ihp    paddr         9338.3        9333.3        -266.0        -260.4
   dmap_ihp    prdata        7828.8        7835.4        1077.0        1071.9
   ==========  ============  ============  ============  ============  ============

A view of the wrong corner is caught. With the FF view timed at SS, the check failed with a largest
difference of 182.5 ps on the layouts of c411271.

10 Known limitations
====================

Table 11 lists what a chip must allow for, with the figure and the run that shows it.

.. table:: Table 11. Known limitations.

   ==========================================  ==================================================
   Limitation                                  Figure and run
   ==========================================  ==================================================
   pclk faster than clk is not specified. A    Bench run reset_min with pclk at 0.3 ns on
   presetn of 2 pclk cycles that cuts a        dmap_asap7 fails; with presetn held 3 clk cycles
   transfer can leave the next transfer        it passes (interface document, section 7).
   answered by the cut access.
   The views carry no arcs from scan_en and    Scan shift is timed flat at the top (section 8.3).
   test_mode, and none for rst_n, presetn,
   scan_in and scan_out hold.
   The IR drop was computed with ideal         Static drop of the macro alone (runs/signoff.rst).
   supplies at the macro's pins.
   The abstract has not yet been placed and    The layout check holds it to the final layout on
   routed in a chip.                           size, pins and layers (make own_checks).
   ==========================================  ==================================================


11 Release 1.1
==============

Release 1.1 adds the register LLR_FORMAT at 0x018 (interface document, section 3.2), whose NEGATE
bit selects the sign convention of the LLRs. It is the same macro as release 1.0, changed by an ECO
on each routed layout: the die, the pins and their order, the supply pins and every release 1.0
cell are where they were, so a chip floorplanned with release 1.0 takes release 1.1 in its place.
Its views are built by ``make views ECO=1 LEVEL=...`` into ``build/LEVEL_eco/views/`` and
committed in ``views/LEVEL_eco/`` under the same file and cell names (dmap_asap7, dmap_ihp) as
release 1.0's. The layout check holds each release 1.1 abstract to the size and pins of release
1.0's and fails on any difference.

Software must not write 0x018 on a release 1.0 macro, where the write ends with PSLVERR. With
LLR_FORMAT left at its reset value, release 1.1 gives exactly the words of release 1.0.

Table 12 gives the model check of the release 1.1 views, on the ECO layouts of the release notes.

.. table:: Table 12. Model check of the release 1.1 views.

   ==============  ======  ==================  =========  ==========  ======
   Level           Corner  Largest difference  Tolerance  clk margin  Result
   ==============  ======  ==================  =========  ==========  ======
   dmap_asap7_eco  SS      1.1 ps              5 ps       21.9 ps     pass
   dmap_asap7_eco  TT      1.3 ps              5 ps       265.8 ps    pass
   dmap_asap7_eco  FF      1.4 ps              5 ps       392.4 ps    pass
   dmap_ihp_eco    slow    6.9 ps              30 ps      87.6 ps     pass
   dmap_ihp_eco    typ     5.7 ps              30 ps      2071.7 ps   pass
   dmap_ihp_eco    fast    4.8 ps              30 ps      3196.1 ps   pass
   ==============  ======  ==================  =========  ==========  ======

12 Release 1.2
==============

Release 1.2 is release 1.1 of dmap_ihp with density fill, so that the macro meets the kit's density
rules by itself (plan, section 10). Every cell, wire, pin and the die of release 1.1 are kept, so a
chip floorplanned with release 1.1 takes release 1.2 in its place. Its views are built by
``make views FILL=1 LEVEL=dmap_ihp`` into ``build/dmap_ihp_fill/views/`` and committed in
``views/dmap_ihp_fill/`` under the same file and cell names. The Liberty views are timed with the
fill's capacitance (runs/fill.rst, section 2). dmap_asap7 has no release 1.2.

The fill is floating metal on Metal1 to Metal5, TopMetal1 and TopMetal2, and Activ in the ring
between core and die. Metal1 to Metal5 stay closed in the abstract as before, and their fill keeps
0.42 um inside the die and from the pin openings, so a chip wire at minimum spacing and the fill of
an abutted copy keep the kit's fill spaces. On TopMetal1 and TopMetal2 the fill lies in bands beside
the supply strap pairs, which the abstract obstructs, grown beyond the fill by 1.36 um on TopMetal1
and 1.0 um on TopMetal2. A chip route that keeps the layer's minimum spacing from an obstruction
then keeps the kit's 3.0 um from the fill. Table 13 gives the channels left open between the bands.

.. table:: Table 13. TopMetal channels over dmap_ihp release 1.2.

   ==========  ==============  ================  ==================  ==================
   Layer       Strap pairs     Band beside each  Obstruction, each   Open channel
                               pair, each side   side of a pair      between pairs
   ==========  ==============  ================  ==================  ==================
   TopMetal1   17, vertical    19 um at 3 um     from 1.64 to        21.68 um
                               from the strap    23.36 um
   TopMetal2   14, horizontal  23 um at 3 um     from 2.0 to 27.0    14.4 um
                               from the strap    um
   ==========  ==============  ================  ==================  ==================

The chip's own fill must not be drawn over the macro on any layer. The macro's fill meets every
density rule over the die with at least 3 points to spare (runs/fill.rst, Table 2), so a density
window of the chip that overlaps the macro is judged with the macro's fill in it. Fill added over
the macro would change the parasitics that the macro was signed off with, and on Metal1 to Metal5 it
would also enter the closed layers. Chip routes may use the TopMetal channels as with release 1.1.

Table 14 gives the model check of the release 1.2 views, on the filled layout of the release notes.

.. table:: Table 14. Model check of the release 1.2 views.

   ==============  ======  ==================  =========  ==========  ======
   Level           Corner  Largest difference  Tolerance  clk margin  Result
   ==============  ======  ==================  =========  ==========  ======
   dmap_ihp_fill   slow    7.2 ps              30 ps      57.0 ps     pass
   dmap_ihp_fill   typ     5.8 ps              30 ps      2054.0 ps   pass
   dmap_ihp_fill   fast    4.8 ps              30 ps      3186.1 ps   pass
   ==============  ======  ==================  =========  ==========  ======

13 Release 1.3
==============

Release 1.3 adds a second grade of the ASAP7 macro, dmap_asap7_fast, for a clk of 1.25 GHz
(plan, section 11). It is laid out anew from the release 1.1 sources, so its cells and wires are its
own, but its top, die, pins and their order, supply pins and the abstract's obstructions on M1 to M7
equal release 1.1's, and the layout check holds them so. A chip floorplanned with dmap_asap7
release 1.1 therefore takes either grade in the same place, and chooses the grade by its views.
The implant-layer obstructions of the abstract follow each grade's cells and differ; they lie inside
the die and concern no route. Table 15 gives which views belong to which grade.

.. table:: Table 15. Views of the two ASAP7 grades.

   =================  ==========  ==============================  ======================================
   Grade              clk         Committed views                 Built by
   =================  ==========  ==============================  ======================================
   dmap_asap7,        1.125 GHz   views/dmap_asap7_eco/           ``make views ECO=1 LEVEL=dmap_asap7``
   release 1.1                    dmap_asap7.lef,
                                  dmap_asap7_CORNER.lib
   dmap_asap7_fast    1.25 GHz    views/dmap_asap7_fast/          ``make views LEVEL=dmap_asap7_fast``
                                  dmap_asap7_fast.lef,
                                  dmap_asap7_fast_CORNER.lib
   =================  ==========  ==============================  ======================================

Both grades' LEF macro and Liberty cell are named dmap_asap7, and their Liberty libraries are named
after the grade (dmap_asap7_fast_SS and so on), so a chip reads one grade's set at a time. The
grade's hand-off set is written to ``build/dmap_asap7_fast/views/`` with the file names of Table 5,
the level being dmap_asap7_fast, and its SDC files are the grade's own; ``make views
LEVEL=dmap_asap7`` still copies only the 1.125 GHz constraints.

A chip that moves to the faster grade changes its own timing as follows. clk becomes 0.8 ns with a
setup uncertainty of 24 ps (3%), and the hold uncertainty, derates, loads and pclk stay. The budgets
of Table 4 scale with the period: the input delay of s_axis becomes 320 ps and the output delay of
m_axis 360 ps, from the mean register arrival in the grade's sign-off. The equalizer's path into the
column must therefore arrive within 320 ps of the clock, and the decoder's path out of it may take at
most 360 ps before its capture edge, 36 and 40 ps less than with release 1.1. The insertion delay
of the views changes little (Table 16), and the registers that exchange data with the macro keep the
offset of section 8.1. The grade's ECO stage keeps hold inside it at +7.2 ps at FF (sign-off), for
the 4 to 6 ps that flat timing across a hierarchy can lose; release 1.1 has +4.0 ps.

.. table:: Table 16. Insertion delay of the grade's views at zero clock slew, without derates.

   ================  ======  ===================  ===================
   Level             Corner  clk, min to max      pclk, min to max
   ================  ======  ===================  ===================
   dmap_asap7_fast   SS      138.6 to 177.3 ps    50.4 to 57.0 ps
   dmap_asap7_fast   TT      102.6 to 136.7 ps    38.9 to 43.8 ps
   dmap_asap7_fast   FF      82.8 to 114.1 ps     32.6 to 36.5 ps
   ================  ======  ===================  ===================

Table 17 gives the model check of the grade's views, on the layout of the release notes.

.. table:: Table 17. Model check of the release 1.3 views.

   ================  ======  ==================  =========  ==========  ======
   Level             Corner  Largest difference  Tolerance  clk margin  Result
   ================  ======  ==================  =========  ==========  ======
   dmap_asap7_fast   SS      1.1 ps              5 ps       24.9 ps     pass
   dmap_asap7_fast   TT      1.0 ps              5 ps       239.7 ps    pass
   dmap_asap7_fast   FF      1.0 ps              5 ps       351.0 ps    pass
   ================  ======  ==================  =========  ==========  ======

14 Release 1.4
==============

Release 1.4 gives the backhaul die a base of the 1.125 GHz macro with spare cells, dmap_asap7_spare,
and a change of function made on it in metal alone, dmap_asap7_metal, which saturates every LLR at
magnitude 30 (plan, section 12). The chip takes the spare base at its base freeze, in place of
release 1.1: its function, timing, pins, die and the abstract's routing obstructions equal release
1.1's, and its 880 spare cells lie in release 1.1's free sites under the macro's own wiring. Once
the base is frozen, the change's layout replaces the spare base's in the chip's metal masks only.
Table 19 gives the views of both.

.. table:: Table 19. Views of release 1.4.

   ================  ============  ==============================  ==========================================
   Level             LLR range     Committed views                 Built by
   ================  ============  ==============================  ==========================================
   dmap_asap7_spare  -31 to +31    views/dmap_asap7_spare/         ``make views LEVEL=dmap_asap7_spare``
                                   dmap_asap7_spare.lef,
                                   dmap_asap7_spare_CORNER.lib
   dmap_asap7_metal  -30 to +30    views/dmap_asap7_metal/         ``make views LEVEL=dmap_asap7_metal``
                                   dmap_asap7_metal.lef,
                                   dmap_asap7_metal_CORNER.lib
   ================  ============  ==============================  ==========================================

The LEF macro and Liberty cell of both are named dmap_asap7, as in release 1.1 and the grade, and
their libraries after the level. The clocks, budgets, loads and offsets of sections 3 to 8 hold
unchanged. The abstracts differ from release 1.1's only on the implant layers, which follow the
spare cells inside the die.

The GDS comparison of the change against the spare base (scripts/compare_gds.py, on the layouts of
the release notes) finds 44 layers under dmap_asap7, of which these differ: M1, V1, M2, V2, M3, V3,
M4, V4 and M5. M1 differs only in its count of shapes: the 77 shapes that the change adds (56 go) are
the 18 x 22 nm lower enclosures of its moved and added V1 cuts, each inside the M1 pin shape of its
cell, so that M1's merged geometry, and with it the M1 mask, is the spare base's. The masks that
the change alters are therefore V1, M2 to M5 and V2 to V4. M6, V5 and
every layer from V6 up (the grid's via stacks, M7 landing pads and M8 and M9 straps) are equal, as
are all base layers (wells, fins, gates, diffusion, implants, local interconnect and V0) and the
cells' pin layers. A later change may alter M1 to M6 and V1 to V5, which the comparison allows.

Table 20 gives the model check of both levels' views, on the layouts of the release notes.

.. table:: Table 20. Model check of the release 1.4 views.

   ================  ======  ==================  =========  ==========  ======
   Level             Corner  Largest difference  Tolerance  clk margin  Result
   ================  ======  ==================  =========  ==========  ======
   dmap_asap7_spare  SS      1.1 ps              5 ps       21.9 ps     pass
   dmap_asap7_spare  TT      1.3 ps              5 ps       265.9 ps    pass
   dmap_asap7_spare  FF      1.4 ps              5 ps       392.4 ps    pass
   dmap_asap7_metal  SS      1.1 ps              5 ps       21.9 ps     pass
   dmap_asap7_metal  TT      1.3 ps              5 ps       265.9 ps    pass
   dmap_asap7_metal  FF      1.4 ps              5 ps       392.4 ps    pass
   ================  ======  ==================  =========  ==========  ======

15 Release 1.5
==============

Release 1.5 adds dmap_ihp_lp, a low-power derivative of release 1.2 for the same slot of the
satellite demodulator (plan, section 13). Its function, ports, pin order, die and fill rules are
release 1.2's, and its clock constraints, port budgets, loads and the offsets of sections 3 to 8
hold unchanged. Table 21 gives its views.

.. table:: Table 21. Views of release 1.5.

   ===========  ==============================  ==========================================
   Level        Committed views                 Built by
   ===========  ==============================  ==========================================
   dmap_ihp_lp  views/dmap_ihp_lp/              ``make views LEVEL=dmap_ihp_lp`` (GDS,
                dmap_ihp_lp.lef,                netlist, SPEF and SDC too, in
                dmap_ihp_lp_CORNER.lib          build/dmap_ihp_lp/views)
   ===========  ==============================  ==========================================

The LEF macro and the Liberty cell are named dmap_ihp, as in release 1.2, and the libraries after
the level. The abstract equals release 1.2's in its size, its 187 pins (layers, sides and offsets
to one database unit) and its routing-layer obstructions, which close Metal1 to Metal5 over the
die and leave the pin openings and the TopMetal fill bands as before (make own_checks, layout
check against views/dmap_ihp_fill/dmap_ihp.lef). The GDS holds its own density fill, made by
release 1.2's fill stage and settings.

The derivative draws 93.5 mW on the workload (sign-off power, typical corner, functional mode,
183 MHz), against release 1.2's 107.3 mW, so a pair of macros takes 187.0 mW of the payload's
budget instead of 214.6 mW. Its RTL differs from release 1.1's by clock gates in front of the table
registers, which change no port's behaviour, latency or register value (plan, section 13.3).

Over the index slews of the clock ports, the views' insertion arcs of pclk lie within 11 ps of
release 1.2's at every corner, and those of clk within 25 ps at typical and 26 ps at fast. At the
slow corner the earliest rising clk arc lies up to 36.7 ps before release 1.2's and the latest up to
25 ps after it, so the project's 30 ps bound for a drop-in is not met at slow (runs/power.rst,
section 11). A chip whose tree was balanced to release 1.2's views must take the derivative's at the
slow corner. Section 8.1's rule stands with the derivative's own figures: its registers are clocked
later than its clk pin by the insertion delay of its views.
