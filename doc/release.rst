.. ---------------------------------------------------------------------------
.. release.rst    Release notes of Hasselt-DMAP
.. ---------------------------------------------------------------------------

=============================
Hasselt-DMAP: release notes
=============================

Hasselt-DMAP is handed over as a hardened macro at two levels, dmap_asap7 on ASAP7 at 1.125 GHz and
dmap_ihp on IHP SG13G2 at 183 MHz. Release 1.0 was built from the RTL frozen at commit cbedc71.
Release 1.1 adds the register LLR_FORMAT by an ECO on both routed release 1.0 layouts, and leaves
the release 1.0 sources, flow results and views as they were. Release 1.2 adds density fill to the
routed release 1.1 layout of dmap_ihp, and leaves releases 1.0 and 1.1 as they were. Release 1.3
adds dmap_asap7_fast, a second speed grade of the ASAP7 macro at 1.25 GHz that takes release 1.1's
place in the column, and leaves releases 1.0 to 1.2 as they were. Release 1.4 adds
dmap_asap7_spare, release 1.1 of the ASAP7 macro with spare cells for the chip's base freeze, and
dmap_asap7_metal, a change of the LLR limit made on it in metal alone, and leaves releases 1.0 to
1.3 as they were. Release 1.5 adds dmap_ihp_lp, a low-power derivative of release 1.2 for the same
slot, and leaves releases 1.0 to 1.4 as they were.

1 Release 1.5
=============

1.1 Change
----------

The satellite demodulator's power budget asks for at most 96.5 mW for each IHP macro on the
workload, 10% under release 1.2's 107.3 mW. dmap_ihp_lp is the release 1.1 function from the same
RTL with clock gates in front of its table registers (eco/dmap_ihp_lp/rtl.patch), laid out anew in
release 1.2's die with release 1.2's pins, pin order, abstract and fill rules, a clock tree built
for power to 0.18 ns of slew at the slow corner, and release 1.2's fill stage and settings (plan,
section 13). The registers behind those gates take no load enable of their own, since each gate
opens only for their load or clear. Latency, throughput and every port's behaviour are release
1.1's. It draws 93.5 mW at sign-off. Its synthesized cells fill 60.0% of the frozen core, under the
floorplan check's band of 62% within 1.5 points, so that target is not met (Table 3). dmap_ihp
(releases 1.0 to 1.2) and every ASAP7 level stay as released, and their final DEFs are rebuilt
unchanged.

Table 1 gives both IHP releases side by side, from the sign-off run of release 1.2 (its layout
rebuilt to ca275b2f; power as recorded on 197ec21) and the record run of the derivative on commit
2fcd38a, with the project's checks of the same layouts (runs/power.rst, section 11).

.. table:: Table 1. Release 1.2 and the low-power derivative.

   =============================================  ===================  ===================
   Figure                                         Release 1.2          dmap_ihp_lp
   =============================================  ===================  ===================
   Power on the workload, typical corner, func    107.32 mW            93.52 mW
   Internal / switching / leakage                 74.95 / 32.35 /      62.80 / 30.70 /
                                                  0.01 mW              0.01 mW
   Clock / sequential / combinational             21.54 / 58.12 /      16.74 / 48.63 /
                                                  27.65 mW             28.15 mW
   Setup, slow corner, sign-off                   +0.088 ns            +0.187 ns
   Setup with the fill (check_timing)             +0.057 ns            +0.165 ns
   Hold, fast corner                              +0.031 ns            +0.040 ns
   Synthesized cells, share of the core           62,824, 60.8%        61,513, 60.0%
   Placed cells, share of the core                70,072, 73.4%        69,922, 73.2%
   Clock gates                                    53                   65
   Clock insertion / skew, slow, with the fill    1.624 / 0.291 ns     1.638 / 0.319 ns
   Clock-tree slew, slow, with the fill           0.184 ns             0.177 ns
   Views' clk insertion less release 1.2's,       \-                   36.7 / 24.7 /
   largest, slow / typical / fast                                      25.9 ps
   Views' pclk insertion less release 1.2's,      \-                   10.8 / 6.4 /
   largest, slow / typical / fast                                      7.7 ps
   Static IR drop                                 0.25%                0.23%
   Density, whole die: Activ, Metal1 to Metal5    40.9, 46.8, 39.0,    40.9, 47.0, 39.4,
                                                  39.6, 41.2, 44.5%    39.5, 42.2, 42.0%
   Density, TopMetal1 / TopMetal2                 35.5 / 39.8%         35.9 / 39.8%
   Model check, slow / typical / fast             7.2 / 5.8 / 4.8 ps   9.0 / 7.2 / 6.5 ps
   =============================================  ===================  ===================

Table 2 gives the power by cell role from the two runs' instance tables (make power_breakdown).

.. table:: Table 2. Sign-off power by cell role, mW.

   =========================================  ===========  ===========
   Role                                       Release 1.2  dmap_ihp_lp
   =========================================  ===========  ===========
   Flip-flops and lockup latches              58.12        48.63
   Clock-tree buffers and gates               21.53        16.74
   Logic                                      22.92        22.68
   Repair buffers and inverters               4.55         5.34
   Port, hold and ECO cells                   0.19         0.13
   =========================================  ===========  ===========

1.2 Content
-----------

The derivative's committed views are views/dmap_ihp_lp/dmap_ihp_lp.lef and dmap_ihp_lp_slow.lib,
_typ.lib and _fast.lib (macro and cell dmap_ihp), and ``make views LEVEL=dmap_ihp_lp`` builds them
with its GDS, netlist, SPEF and SDC. Its abstract equals release 1.2's in size, pins and
routing-layer obstructions (integration notes, section 15). Its level files are in
flow/dmap_ihp_lp, its sign-off configuration is signoff/dmap_ihp_lp.toml with the locked limits
(release 1.2's and a goal of at most 96.5 mW), and its design description designs/dmap_ihp_lp.json
names its patched copy of the sources, on which its bench, mutants and coverage run.

1.3 Sign-off
------------

The record run on 2fcd38a gave SIGNOFF PASS, 30 items, the frozen ports, pins, pin order and
outline against release 1.2's final DEF among them, and every own check passed but two: the
floorplan check's utilization, which the layout check repeats, and the insertion check at the slow
corner (runs/power.rst, section 11). Its layout (final DEF 5d3f6783) comes from the same synthesis
and placement as that of the record run on 79c262b (05df8df5), with the clk tree's root kept at the
builder's size. The earlier record runs on 10e9dcc, 6a0a1e9 and 2435205 signed off layouts of the
netlist that kept the load enables behind the gates (runs/power.rst, sections 8 and 9). CI with the
derivative's job took 19 min 24 s on an idle machine before the first lever (34add00), and 17 min
27 s on a fresh clone of 11c3425 with no other run on the machine.

The release run, ``make signoff SIGNOFF_FLAGS=--release`` from a fresh clone of commit 35cb5c5 with
an empty build folder and an empty HOME, took 3 h 10 min (189 min 58 s). It rebuilt all nine layouts,
and each final DEF equals its released or recorded one (ce1af379, 0a93553d, fd115302, fcf28728,
d2275bfa, b0a2fb5d, d6bbf56a, ca275b2f and the derivative's 05df8df5). All nine configurations gave
SIGNOFF PASS with the release bars (the derivative's with 31 items), and every own check and model
check passed on the eight released layouts. make signoff ended with exit status 2 on the derivative's
two listed misses alone: the floorplan check's utilization (60.0%, in check_floorplan and in the
layout check) and the insertion check (clk 83 / 44 ps at slow / typical). The derivative was laid
out again after that run (above), and the release run has not been repeated for its new
layout. Release 1.5 is therefore not signed off.

.. code-block:: text

   SIGNOFF PASS dmap_asap7: 29 passed; not applicable: frozen, macros, antenna, levels, faults
   SIGNOFF PASS dmap_asap7_eco: 30 passed; not applicable: macros, antenna, levels, faults
   SIGNOFF PASS dmap_asap7_fast: 30 passed; not applicable: macros, antenna, levels, faults
   SIGNOFF PASS dmap_asap7_spare: 30 passed; not applicable: macros, antenna, levels, faults
   SIGNOFF PASS dmap_asap7_metal: 30 passed; not applicable: macros, antenna, levels, faults
   SIGNOFF PASS dmap_ihp: 30 passed; not applicable: frozen, macros, levels, faults
   SIGNOFF PASS dmap_ihp_eco: 31 passed; not applicable: macros, levels, faults
   SIGNOFF PASS dmap_ihp_fill: 31 passed; not applicable: macros, levels, faults
   SIGNOFF PASS dmap_ihp_lp: 31 passed; not applicable: macros, levels, faults
   FAIL  utilization      synthesized cells fill 60.0% of the core, target 62%
   FAIL slow clk: largest difference 83.0 ps, at most 30 ps
   FAIL typ clk: largest difference 44.0 ps, at most 30 ps

1.4 Open items
--------------

Table 3 lists what stays open for release 1.5, besides the open items of releases 1.0 to 1.4,
which stand.

.. table:: Table 3. Open items of release 1.5.

   ===============================  =====================================================================
   Item                             State
   ===============================  =====================================================================
   Synthesized cells, share of the  60.0% (61,513 cells) against the floorplan check's band of 62% within
   core                             1.5 points: the die is frozen for release 1.2's larger netlist, and
                                    no logic is kept or added to fill it (signoff/pending, runs/power.rst,
                                    section 10)
   Insertion delay of the views     clk within 36.7 / 24.7 / 25.9 ps of release 1.2's at slow / typical /
                                    fast and pclk within 10.8 / 6.4 / 7.7 ps, against 30 ps, so slow is
                                    missed: the rising arrivals at slow spread 61 ps wider than release
                                    1.2's (signoff/pending, runs/power.rst, section 11). A chip balanced
                                    to release 1.2's views must take the derivative's at slow.
   Timing with the fill             sign-off's extraction reads no fill, so make check_timing stands in,
                                    as for release 1.2 (signoff/pending)
   Release run                      make signoff of 35cb5c5 from a fresh clone: SIGNOFF PASS with the
                                    release bars on all nine configurations, failing on the two items
                                    above alone (section 1.3); not repeated for the derivative's layout
                                    of 94438f6 (final DEF 5d3f6783)
   ===============================  =====================================================================

2 Release 1.4
=============

2.1 Change
----------

The backhaul modem freezes its base layers before its metal masks. dmap_asap7_spare is release
1.1's routed layout with 71 groups of spare cells (809 spares and 71 tie cells, 880 cells, 0.95% of
the core) in its free sites, placed from the data flow, with every release 1.1 cell and wire kept
and the tie nets routed with every other net held (plan, section 12). dmap_asap7_metal saturates
every LLR at magnitude 30 instead of 31, for the LDPC decoder, which keeps magnitude 31 for the
bits that it knows. It takes 20 spares of the base (four an LLR), moves 10 loads and routes 50
nets on M2 to M6, again with every other net held, and moves, adds, removes or resizes no cell, fill
included. LLR_FORMAT stays as in release 1.1. dmap_asap7 (releases 1.0 and 1.1), the 1.25 GHz grade
and dmap_ihp stay as released and carry no spares.

Table 3 gives both new levels beside release 1.1, from the record runs of release 1.1 (commit
2f18c4e) and of release 1.4 (commit cda711b) and the project's checks of the same layouts.

.. table:: Table 3. Release 1.1, the spare base and the change.

   ========================================  ==============  ================  ================
   Figure                                    Release 1.1     dmap_asap7_spare  dmap_asap7_metal
   ========================================  ==============  ================  ================
   LLR range                                 -31 to +31      -31 to +31        -30 to +30
   Setup, worst, SS                          +22.0 ps        +22.0 ps          +22.0 ps
   Setup through the change, SS              \-              \-                +93.5 ps
   Hold, worst, FF                           +3.96 ps        +3.96 ps          +3.96 ps
   Hold through the change, FF               \-              \-                +65.0 ps
   Cells added, removed, moved, resized      \-              880, 0, 0, 0      0, 0, 0, 0
   Nets rerouted                             \-              71                50
   Placed cells and taps, share of the core  71.2%           72.1%             72.1%
   Power, workload at TT                     28.3 mW         28.3 mW           28.3 mW
   Static IR drop                            1.09%           1.09%             1.09%
   Clock insertion / skew, SS                217.5 / 61.9    217.5 / 61.9 ps   217.5 / 61.9 ps
                                             ps
   Model check, largest difference,          1.1 / 1.3 /     1.1 / 1.3 /       1.1 / 1.3 /
   SS / TT / FF                              1.4 ps          1.4 ps            1.4 ps
   ========================================  ==============  ================  ================

2.2 Content
-----------

The new levels' views are committed in views/dmap_asap7_spare/ and views/dmap_asap7_metal/ (LEF and
Liberty at SS, TT and FF), whose macro and Liberty cell are dmap_asap7. Their abstracts equal release
1.1's in size, pins and routing-layer obstructions (integration notes, section 14). The spare base is
built by flow/spare.tcl with the group table flow/dmap_asap7_spare/spares.tcl, the change by
flow/metal.tcl with the change script flow/dmap_asap7_metal/eco.tcl and the patches of
eco/dmap_asap7_metal/, and both route through flow/held_route.tcl, flow/splice_nets.py and
flow/metal_final.tcl. Each has its design description and sign-off configuration
(signoff/dmap_asap7_spare.toml, signoff/dmap_asap7_metal.toml) with dmap_asap7's locked limits.
The patched bench adds the limit test, which checks rounded magnitudes of 29, 30, 31 and over 31
in both signs, under both NEGATE settings and both modulations, and fails on any field of +31 or
-31. The project's checks gain the spares' count and distances in the layout check, spare
flip-flops left out of the scan checks, and scripts/compare_gds.py, which fails the change where a
layer other than M1 to M6 and V1 to V5 differs from the spare base's.

The released levels' files are unchanged, and no shared make file that their stages hash changed,
so their stages are not restamped.

2.3 Sign-off
------------

Table 4 gives the record runs of both levels and the release run.

.. table:: Table 4. Sign-off runs of release 1.4 and its release run.

   ================  ===============  ==================  ===============  =============  ===============
   Configuration     Run              Commit              Verdict          Setup, slow    Hold, fast
   ================  ===============  ==================  ===============  =============  ===============
   dmap_asap7_spare  --record         cda711b             SIGNOFF PASS     +22.0 ps       +3.96 ps
   dmap_asap7_metal  --record         cda711b             SIGNOFF PASS     +22.0 ps       +3.96 ps
   dmap_asap7        --release        cb6694d             SIGNOFF PASS     +22.0 ps       +4.0 ps
   dmap_asap7_eco    --release        cb6694d             SIGNOFF PASS     +22.0 ps       +4.0 ps
   dmap_asap7_fast   --release        cb6694d             SIGNOFF PASS     +25.0 ps       +7.2 ps
   dmap_asap7_spare  --release        cb6694d             SIGNOFF PASS     +22.0 ps       +3.96 ps
   dmap_asap7_metal  --release        cb6694d             SIGNOFF PASS     +22.0 ps       +3.96 ps
   dmap_ihp          --release        cb6694d             SIGNOFF PASS     +0.088 ns      +0.031 ns
   dmap_ihp_eco      --release        cb6694d             SIGNOFF PASS     +0.088 ns      +0.031 ns
   dmap_ihp_fill     --release        cb6694d             SIGNOFF PASS     +0.088 ns      +0.031 ns
   ================  ===============  ==================  ===============  =============  ===============

The release run, ``make signoff SIGNOFF_FLAGS=--release`` from a fresh clone of commit cb6694d with
an empty build folder and eight threads, rebuilt releases 1.0 to 1.4 to GDS, built the views, ran
the eight configurations, every own check (the spare base's GDS cases, the change's GDS comparison
and both equivalence proofs among them) and the model checks, and passed in 164 min 4 s of wall
time. Each configuration passed with the lock and the record compared. Its eight final DEF files
were equal byte for byte to those of the record runs (sha256 ce1af379, 0a93553d, fd115302, b0a2fb5d,
d6bbf56a, ca275b2f and, for release 1.4, fcf28728 for the spare base and d2275bfa for the change).
The commits after cb6694d change documents, the CI targets, the picture target and the floorplan
and scan check, whose spare rule was tightened and passes on both release 1.4 layouts of the
release run. CI (``.ci/run`` on a fresh clone with an empty HOME), with the change's bench and
mutants, the spare base's design check and the proof of the change's synthesis as a fourth job
beside the grade's, passed on commit cda711b in 17 min 39 s, and that job ended 6 min after the
start. With the spare base's early check added to dmap_asap7's job, on the release 1.1 layout that
the job builds, CI passed on commit 971cffd in 20 min 5 s while the release run shared the machine,
and on commit 640df84 in 18 min 55 s on an idle machine.

2.4 Open items
--------------

Table 5 lists what stays open for release 1.4, besides the open items of releases 1.3, 1.2, 1.1
and 1.0 (sections 3.4, 4.4, 5.4 and 6.3), which stand.

.. table:: Table 5. Open items of release 1.4.

   ============================================  ======================================================
   Item                                          Figure and cause
   ============================================  ======================================================
   Spare flip-flops unused and untested          No change of this release uses a flip-flop, so no
                                                 spare flip-flop has been wired to a clock leaf and a
                                                 chain; the plan gives the method.
   Spare distances                               The dff spares lie within 12.2 um of every point of
                                                 the core, the other types within 11.2 um, as the
                                                 moves past release wires spread some groups.
   Held routing takes M2 only                    The stage's pin-access test looks at M2 wires and
                                                 VIA12 landings alone; the router is the judge of
                                                 the rest, and the final layout is checked whole.
   GDS comparison                                A layer counts as changed by its merged area and its
                                                 shape count, so shapes recut with the same count and
                                                 union would pass; texts are compared by string and
                                                 place only.
   Mutants of the APB control                    dmap_apb.sv lines 95 and 61 survive in the change's
                                                 bench as in release 1.1's, within the sign-off bars.
   ============================================  ======================================================


3 Release 1.3
=============

3.1 Change
----------

The faster variant of the backhaul modem clocks the demapper at 1.25 GHz. dmap_asap7_fast hardens
the same top (dmap_asap7) with the release 1.1 function and pipeline profile (30 and 32 cycles of
latency), the same die, pins and abstract, and clk at 0.8 ns at SS, 0.63 V, 100 C, with every other
target of dmap_asap7 (plan, section 11). It is a level of its own in the flow, built from the release
1.1 sources by the grade's constraints and level files, which source dmap_asap7's floorplan, pin
plan, power grid and settings, and closed by an ECO stage on its routed layout. Synthesis for the new
clock closed it, within the area band and without any change of structure by hand or of the RTL,
and the ECO stage added 84 hold buffers to keep 8 ps of hold at FF (runs/speed_grade.rst). dmap_asap7 at 1.125 GHz and dmap_ihp stay
as released, and their final DEFs rebuild unchanged.

Table 6 gives both grades side by side, from the record runs of release 1.1 (commit 2f18c4e) and of
the grade (commit be0801e) and the project's checks of the same layouts.

.. table:: Table 6. Both grades of the ASAP7 macro.

   ========================================  ==================  ==================
   Figure                                    dmap_asap7,         dmap_asap7_fast
                                             release 1.1
   ========================================  ==================  ==================
   clk period                                0.8888 ns           0.8 ns
   Setup, worst, SS                          +22.0 ps            +25.0 ps
   Hold, worst, FF                           +4.0 ps             +7.2 ps
   Total negative slack                      0                   0
   Synthesized cells, share of the core      45,769, 61.3%       47,712, 63.0%
   Placed and routed cells, taps and hold    71.2%               73.5%
   buffers, share of the core
   SLVT share of the cells                   10.6%               12.2%
   Power, workload at TT                     28.3 mW             31.5 mW
   Static IR drop                            1.09%               1.30%
   Clock insertion / skew, SS                217.5 / 61.9 ps     218.8 / 70.2 ps
   Model check, largest difference,          1.1 / 1.3 / 1.4 ps  1.1 / 1.0 / 1.0 ps
   SS / TT / FF
   ========================================  ==================  ==================

3.2 Content
-----------

The grade's views are committed in views/dmap_asap7_fast/ (dmap_asap7_fast.lef and
dmap_asap7_fast_SS.lib, _TT.lib and _FF.lib), whose macro and Liberty cell are dmap_asap7 as in
release 1.1. Its abstract's size, pins and routing-layer obstructions equal release 1.1's
(integration notes, section 13). Its constraints are constraints/dmap_asap7_fast.sdc with its func and
shift files, its level files flow/dmap_asap7_fast/, its ECO stage flow/closure_eco.tcl, its design
description designs/dmap_asap7_fast.json and its sign-off configuration signoff/dmap_asap7_fast.toml,
with the locked limits of the grade and a frozen comparison that holds its ports, pin shapes, pin
order and outline to the release 1.1 final DEF. ``make LEVEL=dmap_asap7_fast`` selects the closed
layout for every target, and ``ECO=`` the routed one that the ECO stage starts from.

The released levels' constraint and level files are unchanged. The shared make files, the views'
scripts and the own checks changed: the released levels' constraint files are named in full, the
views' tables and the checks' libraries and limits are chosen by kit, and the views, GDS, synthesis
and checks take the top module beside the level's name. The layout check also compares an ECO's or
grade's routing-layer obstructions with the release abstract's. These changes restamp the released
stages, which rebuild to the same final DEFs and views.

The release also mends make check_timing, which stands in for sign-off's timing of release 1.2's
fill: it now times the port paths as sign-off does, and gives sign-off's +0.031 ns hold on release
1.1 and +0.031 ns with the fill (runs/fill.rst, section 7).

3.3 Sign-off
------------

Table 7 gives the record runs of the grade and the release run. The first record run judged the
routed layout before the ECO stage kept 8 ps of hold; the second judged the final layout.

.. table:: Table 7. Sign-off runs of release 1.3 and its release run.

   ================  ===============  ==================  ===============  =============  ===============
   Configuration     Run              Commit              Verdict          Setup, slow    Hold, fast
   ================  ===============  ==================  ===============  =============  ===============
   dmap_asap7_fast   --record         3921184             SIGNOFF PASS     +25.0 ps       +4.9 ps
   dmap_asap7_fast   --record         be0801e             SIGNOFF PASS     +25.0 ps       +7.2 ps
   dmap_asap7        --release        26f3ae0             SIGNOFF PASS     +22.0 ps       +4.0 ps
   dmap_asap7_eco    --release        26f3ae0             SIGNOFF PASS     +22.0 ps       +4.0 ps
   dmap_asap7_fast   --release        26f3ae0             SIGNOFF PASS     +25.0 ps       +7.2 ps
   dmap_ihp          --release        26f3ae0             SIGNOFF PASS     +0.088 ns      +0.031 ns
   dmap_ihp_eco      --release        26f3ae0             SIGNOFF PASS     +0.088 ns      +0.031 ns
   dmap_ihp_fill     --release        26f3ae0             SIGNOFF PASS     +0.088 ns      +0.031 ns
   ================  ===============  ==================  ===============  =============  ===============

The release run, ``make signoff SIGNOFF_FLAGS=--release`` from a fresh clone of commit 26f3ae0 with
an empty build folder and eight threads, rebuilt releases 1.0 to 1.3 to GDS, built the views, ran the
six configurations, every own check (the grade's equivalence, the filled layout's check_timing and
the ECO guards among them) and the model checks, and passed in 122 min 12 s of wall time. Each
configuration passed with the lock and the record compared. Its six final DEF files were equal byte
for byte to those of the record runs (sha256 ce1af379, 0a93553d, b0a2fb5d, d6bbf56a, ca275b2f and,
for the grade, fd115302). The grade's mutant run left the two APB control survivors of release 1.1
(dmap_apb.sv lines 95 and 61), within the sign-off bars, and its rtl check rests 805 of 28,483
compare points (multiplier products) on random cycles, as sign-off notes. The commits after 26f3ae0
change documents only. CI (``.ci/run`` on a fresh clone with an empty HOME), with the grade's jobs
beside the two levels, passed on commit e53b348 in 17 min 43 s, and on 4287cec in 18 min 26 s while
a sign-off run shared the machine; the grade's own jobs ended within 5 minutes of the start.

3.4 Open items
--------------

Table 8 lists what stays open for release 1.3, besides the open items of releases 1.2, 1.1 and 1.0
(sections 4.4, 5.4 and 6.3), which stand. The release 1.2 item on check_timing's hold is closed by
section 3.2.

.. table:: Table 8. Open items of release 1.3.

   ============================================  ======================================================
   Item                                          Figure and cause
   ============================================  ======================================================
   Hold margin of the grade                      +7.2 ps at FF in the shift mode, +9.7 ps in the
                                                 functional mode, at the 10 ps uncertainty, which
                                                 the ECO stage keeps for the 4 to 6 ps that a top
                                                 timing the block flat can lose (the sign-off
                                                 command's notes on closing, ASAP7). Release 1.1
                                                 keeps +4.0 ps.
   Clock skew of the grade                       70.2 ps at SS against the 80 ps limit, 8 ps more than
                                                 release 1.1, as the tree's repair spent skew on setup.
   Implant obstructions                          The grade's abstract obstructs the implant layers
                                                 where its own cells lie, which differ from release
                                                 1.1's; the routing layers are equal.
   check_timing on output ports                  51 to 114 ps more pessimistic than sign-off on output
                                                 ports, from the router's timer (runs/fill.rst,
                                                 section 7).
   Later levers untried                          The grade closed at the first lever, so the tree's
                                                 skew bound, structure changes in the named cones and
                                                 a retiming patch were not needed or tried.
   ============================================  ======================================================

4 Release 1.2
=============

4.1 Change
----------

The IHP macro meets the kit's density rules by itself, with fill on Metal1 to Metal5, TopMetal1 and
TopMetal2 in the database and Activ fill in the GDS alone (plan, section 10). No cell, wire, via or
pin of release 1.1 changes, and the logic, ports, latency and throughput are those of release 1.1.
The fill stage is flow/dmap_ihp/fill.tcl; runs/fill.rst records the runs. dmap_asap7 has no release
1.2, since the ASAP7 kit has no density rules.

Table 9 gives the density of each layer over the die before and after the fill, the release 1.1
figures measured on its GDS and the release 1.2 ones from the sign-off density check, which marks no
800 um window. Table 10 gives the size of the change, from the frozen comparison against the release
1.1 final DEF, and the timing before and after.

.. table:: Table 9. Density of dmap_ihp over the die.

   ==========  ==========  ==========  ==========
   Layer       Release     Release     Kit's
               1.1         1.2         minimum
   ==========  ==========  ==========  ==========
   Activ       36.6%       40.92%      35%
   GatPoly     18.9%       18.91%      15%
   Metal1      31.4%       46.79%      35%
   Metal2      9.5%        38.99%      35%
   Metal3      11.9%       39.61%      35%
   Metal4      9.0%        41.16%      35%
   Metal5      7.3%        44.53%      35%
   TopMetal1   5.6%        35.50%      25%
   TopMetal2   5.5%        39.81%      25%
   ==========  ==========  ==========  ==========

.. table:: Table 10. Size and timing of the change.

   ==========================================  ======================
   Figure                                      dmap_ihp
   ==========================================  ======================
   Cells added, removed, moved, resized        0, 0, 0, 0
   Nets rerouted (goal: 1 at most, the fill)   1
   Setup, slow corner, sign-off, 1.1 / 1.2     +0.088 / +0.088 ns
   Hold, fast corner, sign-off, 1.1 / 1.2      +0.031 / +0.031 ns
   Setup, slow corner, with the fill's         +0.088 / +0.057 ns
   capacitance (check_timing), 1.1 / 1.2
   Hold, fast corner, with the fill's          +0.059 / +0.058 ns
   capacitance (check_timing), 1.1 / 1.2
   ==========================================  ======================

Sign-off's extraction reads no fill, so its timing of release 1.2 is that of release 1.1. The
project's check_timing, on the views' parasitics with the fill's capacitance added from the router's
extraction, stands in for it, and the item stands in signoff/pending (runs/fill.rst, section 2).

4.2 Content
-----------

The release 1.2 views are committed in views/dmap_ihp_fill/, beside those of releases 1.0 and 1.1,
under the same file and cell names. Their pins and size equal release 1.1's, and the abstract adds
the TopMetal fill bands as obstructions (integration notes, section 12). The sign-off configuration
is signoff/dmap_ihp_fill.toml, on the patched sources of release 1.1.

4.3 Sign-off
------------

Table 11 gives the sign-off runs of release 1.2, each one whole ``signoff run`` recorded in
runs/fill.rst (section 6).

.. table:: Table 11. Sign-off runs of release 1.2 and its release run.

   ==============  ===============  ==================  ===============  =============  ===============
   Configuration   Run              Commit              Verdict          Setup, slow    Hold, fast
   ==============  ===============  ==================  ===============  =============  ===============
   dmap_ihp_fill   --record         197ec21             SIGNOFF PASS     +0.088 ns      +0.031 ns
   dmap_asap7      --release        197ec21             SIGNOFF PASS     +22.0 ps       +4.0 ps
   dmap_asap7_eco  --release        197ec21             SIGNOFF PASS     +22.0 ps       +4.0 ps
   dmap_ihp        --release        197ec21             SIGNOFF PASS     +0.088 ns      +0.031 ns
   dmap_ihp_eco    --release        197ec21             SIGNOFF PASS     +0.088 ns      +0.031 ns
   dmap_ihp_fill   --release        197ec21             SIGNOFF PASS     +0.088 ns      +0.031 ns
   ==============  ===============  ==================  ===============  =============  ===============

The release run, ``make signoff SIGNOFF_FLAGS=--release`` from a fresh clone of commit 197ec21 with
an empty build folder and eight threads, rebuilt releases 1.0, 1.1 and 1.2 to GDS, built the views,
ran the five configurations, every own check (check_timing of the filled layout among them), the
ECO guards and the model checks, and passed in 96 min 7 s of wall time. Each configuration passed
with the lock and the record compared; the only pending row is the project's own extraction item,
which the sign-off command does not judge. Its five final DEF files were equal byte for byte to
those of the record runs (sha256 ce1af379, 0a93553d, b0a2fb5d, d6bbf56a and, for the filled layout,
ca275b2f), and check_timing and the model check gave the figures of Table 10 and the integration
notes. The commits after 197ec21 change documents, the CI recipe, which had split the release
1.2 CI checks at their comma (CI passed on the mended recipe, a04bac6, in 16 min 53 s), and two
refactors of the fill procedures and the shape step that keep behaviour: the fill stage rebuilds
to the same database, DEF and keep-outs, and its views to the committed ones.

4.4 Open items
--------------

Table 12 lists what stays open for release 1.2, besides the open items of releases 1.1 and 1.0
(sections 5.4 and 6.3), which stand.

.. table:: Table 12. Open items of release 1.2.

   ============================================  ======================================================
   Item                                          Figure and cause
   ============================================  ======================================================
   Sign-off's timing of the fill                 Sign-off's extraction reads no fill, so its +0.088 ns
                                                 setup and +0.031 ns hold are release 1.1's. The
                                                 project's check_timing with the fill's capacitance
                                                 stands in (+0.057 ns, +0.058 ns), and the item is in
                                                 signoff/pending as dmap_ihp_fill_extraction.
   Fill capacitance, router's extraction         The router's extraction reads 8 to 11% more than
                                                 sign-off's; the fill's share is taken from it as a
                                                 difference and added to the open extraction.
   Clock nets beside fill                        The clock tree takes no keep-out and gains 8.0%;
                                                 its slow-corner slew rises to 0.184 ns against the
                                                 0.2 ns limit.
   check_timing against sign-off                 It matches sign-off's setup on release 1.1; its hold
                                                 leaves out the port budgets (0.059 ns against
                                                 sign-off's 0.031 ns on release 1.1).
   Metal2 margin                                 38.99%, 0.99 points over the plan's 38% target.
   TopMetal1 obstruction                         The band obstructions cover 61% of TopMetal1 and 57%
                                                 of TopMetal2, leaving 21.68 and 14.4 um channels.
   ============================================  ======================================================

5 Release 1.1
=============

5.1 Change
----------

LLR_FORMAT at 0x018 holds NEGATE, which negates each of the five LLRs of every output word when
set (interface document, sections 1 and 3.2). It is a shadow register committed with the tables
and scales, cleared by rst_n and kept by presetn. With NEGATE at 0 every word is that of release
1.0, and no port, clock, latency or throughput changes. The die, pins and placement of release
1.0 are kept. The plan gives the logic and the ECO method (section 9). The change is made from the
patches in eco/ and the ECO stage, flow/LEVEL/eco.tcl; runs/eco.rst records the runs.

Table 13 gives what the ECO touched at each level, from the frozen comparison of the sign-off
command against the release 1.0 final DEF, and the timing before and after.

.. table:: Table 13. Size and timing of the change.

   ==================================  ===============  ===============
   Figure                              dmap_asap7       dmap_ihp
   ==================================  ===============  ===============
   Cells added (goal: 35 at most)      28               29
   Cells removed, moved, resized       0, 0, 0          0, 0, 0
   Nets rerouted (goal: 80 at most)    67               74
   Setup, slow corner, 1.0 / 1.1       +22.0 / +22.0    +0.088 /
                                       ps               +0.088 ns
   Hold, fast corner, 1.0 / 1.1        +4.0 / +4.0 ps   +0.031 /
                                                        +0.031 ns
   ==================================  ===============  ===============

5.2 Content
-----------

The release 1.1 views are committed in views/dmap_asap7_eco/ and views/dmap_ihp_eco/, beside those
of release 1.0, under the same file and cell names. Their pins and size equal release 1.0's. The
patched RTL, model, bench and cases are made by make from eco/ in build/LEVEL_eco/src/, and the
sign-off configurations are signoff/dmap_asap7_eco.toml and signoff/dmap_ihp_eco.toml.

5.3 Sign-off
------------

Table 14 gives the sign-off runs of release 1.1, each one whole ``signoff run``, recorded in
runs/eco.rst (sections 8 and 10). The release run signed release 1.0 off again beside release 1.1.

.. table:: Table 14. Sign-off runs of release 1.1 and its release run.

   ==============  ===============  ==================  ===============  =============  ===============
   Configuration   Run              Commit              Verdict          Setup, slow    Hold, fast
   ==============  ===============  ==================  ===============  =============  ===============
   dmap_asap7_eco  --record         2f18c4e             SIGNOFF PASS     +22.0 ps       +4.0 ps
   dmap_ihp_eco    --record         2f18c4e             SIGNOFF PASS     +0.088 ns      +0.031 ns
   dmap_asap7      --release        6a3eef5             SIGNOFF PASS     +22.0 ps       +4.0 ps
   dmap_asap7_eco  --release        6a3eef5             SIGNOFF PASS     +22.0 ps       +4.0 ps
   dmap_ihp        --release        6a3eef5             SIGNOFF PASS     +0.088 ns      +0.031 ns
   dmap_ihp_eco    --release        6a3eef5             SIGNOFF PASS     +0.088 ns      +0.031 ns
   ==============  ===============  ==================  ===============  =============  ===============

The release run, ``make signoff SIGNOFF_FLAGS=--release`` from a fresh clone of commit 6a3eef5 with
an empty build folder and eight threads, rebuilt release 1.0 and the ECO of both levels to GDS,
built the views, ran the four configurations, every own check, the ECO guards and the model checks,
and passed in 67 min 30 s of wall time, all four with the lock and the record compared and nothing
pending. Its four final DEF files were equal byte for byte to those of the record runs. The commits
after 6a3eef5 change documents and three refactors that keep behaviour: the ECO procedures share
one nearest-candidate search and the change's register lookups (both ECO stages rebuild to the same
final DEFs), the layout check compares release pins on the abstract it has already read (same lines
on all four layouts), and CI proves the patched synthesis once a level instead of twice.

5.4 Open items
--------------

Nothing was pending in signoff/pending at release 1.1. The open items of release 1.0 (section 6.3)
stand for release 1.1 too; the same APB control mutants survive on the patched RTL. On dmap_asap7
the two new flops join the two shortest chains next to the nearest clk flops, not next to the scale
registers of their role, because those lie in the longer chains (runs/eco.rst, section 3).

6 Release 1.0
=============

Release 1.0 hands over both levels signed off at the specification's targets, with the model check
of a four-instance column passing at all six corners.

6.1 Content
-----------


Table 15 lists what release 1.0 holds and where it comes from. The committed views were generated by
``make views`` from the layouts of fc2c6ad, which the sign-off runs of section 6.2 judged, and copied by
``make handoff`` (commits b73c33e and 847e63e). The sign-off command holds them equal to the views
rebuilt from each layout (``[[rebuilt]]``), and did so in the release runs.

.. table:: Table 15. Release 1.0 content.

   ==================================  ==================================  ==========================
   Item                                Files                               Source
   ==================================  ==================================  ==========================
   RTL, one module per file            rtl/                                committed
   Testbench and its cases             tb/, tests/cases/                   committed
   Reference model                     model/dmap_model.py                 committed
   Constraints by mode                 constraints/                        committed
   LEF abstracts                       views/LEVEL/LEVEL.lef               make views, make handoff
   Liberty views, three corners        views/LEVEL/LEVEL_CORNER.lib        make views, make handoff
   GDS, netlists, SPEF at three        build/LEVEL/views/                  make views, not committed
   corners, SDC copies
   Integration notes                   doc/integration.rst                 committed
   ==================================  ==================================  ==========================

6.2 Sign-off
------------

Table 16 gives the sign-off runs of release 1.0. Each is one whole ``signoff run`` of a level,
recorded in runs/signoff.rst (sections 7 and 8) with its lines. The record runs judged the layouts
of fc2c6ad on commit 3807990. The release runs rebuilt both levels from a fresh clone of commit
a174654 and judged them with the release bars, under which nothing may be open.

.. table:: Table 16. Sign-off runs of release 1.0.

   ==========  ===============  ==================  ===============  =============  ===============
   Level       Run              Commit              Verdict          Setup, slow    Hold, fast
   ==========  ===============  ==================  ===============  =============  ===============
   dmap_asap7  --record         3807990             SIGNOFF PASS     +22.0 ps       +4.0 ps
   dmap_ihp    --record         3807990             SIGNOFF PASS     +0.088 ns      +0.031 ns 
   dmap_asap7  --release        a174654             SIGNOFF PASS     +22.0 ps       +4.0 ps
   dmap_ihp    --release        a174654             SIGNOFF PASS     +0.088 ns      +0.031 ns
   ==========  ===============  ==================  ===============  =============  ===============

The release run, ``make signoff SIGNOFF_FLAGS=--release`` from a fresh clone with an empty build
folder and eight threads, rebuilt both levels to GDS, built the views, ran the sign-off command, every
own check and the model check, and passed in 39 min 23 s of wall time. Its final DEF files were equal
to those of the record runs byte for byte, and every figure of Table 3 of the README was the same.
The commits after a174654 change documents and records, and two refactors that keep behaviour: the
bench's register walk and presetn cut became shared tasks (the bench check passed again on both
levels), and the layout checks share one placement of the grid's via pads (same lines on both
levels).

6.3 Open items
--------------

Nothing was pending in signoff/pending at release 1.0. Table 17 lists what stays open, each with its
figure and cause. None of them fails a sign-off bar.

.. table:: Table 17. Open items.

   ============================================  ======================================================
   Item                                          Figure and cause
   ============================================  ======================================================
   APB control mutants that survive              dmap_apb.sv:95 (wait to refuse) needs pclk faster than
                                                 clk; dmap_apb.sv:61 (hold_address in IDLE) needs a
                                                 setup phase while the bridge waits, which no APB3
                                                 master makes. On dmap_ihp the hold_wdata condition
                                                 (line 61) survives too, because the core takes a
                                                 request before the next pclk edge. ASAP7 catches 30
                                                 of 30 mutants and 18 of 20 control mutants, IHP 30
                                                 and 17 (bars 85% and 70%).
   pclk faster than clk                          Not specified. A presetn cut can be answered by the
                                                 next transfer (interface document, section 7).
   Static IR drop                                Computed with ideal supplies at the macro's pins; a
                                                 chip's grid adds its own drop.
   ASAP7 DRC                                     The kit's deck runs on 36 of the die's 130 windows,
                                                 as the sign-off command draws them.
   IHP DRC                                       Metal density was not checked. The extra rules ran
                                                 in the record run and are left out at a release.
   Abstract in a chip                            The LEF and views have not been placed and routed in a
                                                 chip; the layout check and the model check stand in.
   ============================================  ======================================================
