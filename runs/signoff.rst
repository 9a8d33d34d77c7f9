.. ---------------------------------------------------------------------------
.. signoff.rst    Whole sign-off runs of both levels
.. ---------------------------------------------------------------------------

==========================
Hasselt-DMAP: sign-off
==========================

Sections 1 to 3 record the first whole runs, and section 4 the runs after
the resets were resynchronized (runs/resets.rst). Both levels were rebuilt to
GDS with the flow of commit 14a5ac8 and judged by the whole sign-off command, ``signoff run signoff/LEVEL.toml --record``, one
level at a time with eight cores. runs/signoff.csv holds the recorded figures.

1 Verdicts
==========

dmap_asap7 gave SIGNOFF PASS on commit e1e7361 (27 checks passed; frozen,
macros, antenna, rebuilt, levels, faults and record not applicable). dmap_ihp gave SIGNOFF PASS on commit 360c106 (28 checks passed; frozen, macros,
rebuilt, levels, faults and record not applicable), whose changes since e1e7361
touch only the interface document. The lines of the ASAP7 run::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   N/A   macros       the layout holds no macro
   PASS  placement    4 of 4 items passed, 24 s
   PASS  size         2 of 2 items passed, 34 s
   PASS  design       14 of 14 items passed, 39 s
   PASS  structure    7 of 7 items passed, 40 s
   PASS  lvs          7 of 7 items passed, 132 s
   PASS  parasitics   3 of 3 items passed, 138 s
   PASS  electrical   13 of 13 items passed, 138 s
   PASS  slack        36 of 36 items passed, 140 s
   PASS  corners      11 of 11 items passed, 140 s
   PASS  grid         7 of 7 items passed, 176 s
   PASS  equiv        5 of 5 items passed, 247 s
   PASS  crossings    8 of 8 items passed, 283 s
   PASS  constrained  19 of 19 items passed, 346 s
   PASS  clocks       16 of 16 items passed, 346 s
   PASS  exceptions   3 of 3 items passed, 346 s
   PASS  sdc          21 of 21 items passed, 346 s
   PASS  routing      6 of 6 items passed, 399 s
   PASS  coverage     3 of 3 items passed, 412 s
   PASS  bench        12 of 12 items passed, 448 s
   PASS  gatesim      16 of 16 items passed, 555 s
   PASS  drc          3 of 3 items passed, 564 s
   PASS  power        4 of 4 items passed, 618 s
   PASS  mutants      2 of 2 items passed, 643 s
   PASS  ir           2 of 2 items passed, 669 s
   PASS  rtl          6 of 6 items passed, 811 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dmap_asap7: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

The lines of the IHP run::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 16 s
   N/A   macros       the layout holds no macro
   PASS  structure    7 of 7 items passed, 43 s
   PASS  equiv        5 of 5 items passed, 80 s
   PASS  placement    3 of 3 items passed, 92 s
   PASS  antenna      1 of 1 items passed, 106 s
   PASS  bench        12 of 12 items passed, 135 s
   PASS  grid         7 of 7 items passed, 142 s
   PASS  crossings    7 of 7 items passed, 161 s
   PASS  parasitics   3 of 3 items passed, 192 s
   PASS  electrical   19 of 19 items passed, 193 s
   PASS  corners      12 of 12 items passed, 193 s
   PASS  coverage     3 of 3 items passed, 193 s
   PASS  slack        36 of 36 items passed, 193 s
   PASS  constrained  19 of 19 items passed, 294 s
   PASS  clocks       16 of 16 items passed, 295 s
   PASS  sdc          21 of 21 items passed, 295 s
   PASS  exceptions   3 of 3 items passed, 295 s
   PASS  routing      6 of 6 items passed, 391 s
   PASS  power        4 of 4 items passed, 432 s
   PASS  gatesim      16 of 16 items passed, 434 s
   PASS  lvs          8 of 8 items passed, 501 s
   PASS  ir           2 of 2 items passed, 511 s
   PASS  mutants      2 of 2 items passed, 553 s
   PASS  rtl          6 of 6 items passed, 616 s
   PASS  drc          3 of 3 items passed, 1386 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dmap_ihp: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record

Table 1 gives the main figures of the passing runs, from each run's
report.json.

.. table:: Table 1. Sign-off figures.

   ==============================  ==================  ==================
   Figure                          dmap_asap7          dmap_ihp
   ==============================  ==================  ==================
   Setup slack, func, slow corner  +29.3 ps            +0.047 ns
   Hold slack, func, fast corner   +4.3 ps             +0.068 ns
   Clock latency (mean), skew      187 ps, 18 ps       1.40 ns, 0.127 ns
   Clock pin slew at typical       29.5 ps             59.6 ps 
   Static IR drop, worst rail      1.31%               0.24% 
   Power on the workload           28.7 mW             107.3 mW 
   DRC violations judged           0                   0      
   Cell area                       7,443 um2           1,027,056 um2
   Die area                        11,291 um2          1,496,592 um2
   ==============================  ==================  ==================

2 Faults found on the way
=========================

The first whole runs, on the same routed databases before the fixes below,
failed four items. Each was mended at its cause.

.. table:: Table 2. Failures of the first whole runs.

   ==============  ====================================  ======================================  ==================
   Level, check    Seen                                  Cause and fix                           After
   ==============  ====================================  ======================================  ==================
   ASAP7 drc       440 markers of M7.W.5 (minimum        The wide-power V6 rule drew the grid's  0 markers
                   vertical width of M7, 44 nm)          M7 landing pads 32 nm tall. The M6 to
                                                         M8 stacks now use the default rule
                                                         (e502fbd).
   IHP structure,  the netlist reader stopped on a net   Lockup tie nets now have names of       pass
   crossings       and a cell of one name                their own (14a5ac8).
   IHP             crossings unlisted; latches and       Crossings, lockup latches and the       pass
   structure,      unread write bits unlisted            unread PWDATA bits listed with their
   crossings                                             reasons (520bd3b).
   ASAP7           rst_n reaches flops past the          Synthesis built the test-mode reset     pass, the rest
   crossings       test-mode bypass                      bypass as an OA222 with a consensus     of rst_n listed as
                                                         term; the reset entry names the         not verified
                                                         synchronizers, the other rst_n paths
                                                         stand as one listed entry (e1e7361).
   ==============  ====================================  ======================================  ==================

The shift mode's hold on the first flop of each chain (-0.147 ns at SS on
ASAP7) was found and mended before these runs, in the clock-tree stage
(runs/routing.rst).

3 Own checks
============

The project's own checks ran on the same databases (``make own_checks
scan_shift xcheck`` on commit 14a5ac8) and passed on both levels: clock
insertion and skew at every corner and mode (ASAP7 at most 218.9 ps and
58.2 ps, IHP 1.483 ns and 0.260 ns, both at the slow corner), outline,
utilization, pins, the ASAP7 SLVT share (8.9%), the M7 and TopMetal2 rules,
the shift through all eight chains and the four-state check of m_axis_tvalid,
pready and pslverr after reset. No SDC limits clock-path slew with
set_max_transition -clock_path, so no clock-slew script of the project's own
applies; the sign-off command's clock check held the clock-pin slew at the
typical corner (29.5 ps on ASAP7).

4 Runs after the reset change
=============================

Both levels were rebuilt to GDS with the RTL and flow of commit c411271 and
judged again by ``signoff run signoff/LEVEL.toml --record`` on commit
05e56ec, whose changes since c411271 touch only the testbench, documents and
records. dmap_asap7 gave SIGNOFF PASS (27 checks passed, the same seven not
applicable as before). The lines of the ASAP7 run::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    4 of 4 items passed, 30 s
   PASS  size         2 of 2 items passed, 44 s
   PASS  structure    7 of 7 items passed, 46 s
   PASS  grid         7 of 7 items passed, 54 s
   PASS  design       14 of 14 items passed, 55 s
   PASS  crossings    8 of 8 items passed, 142 s
   PASS  lvs          7 of 7 items passed, 163 s
   PASS  parasitics   3 of 3 items passed, 183 s
   PASS  electrical   13 of 13 items passed, 183 s
   PASS  slack        36 of 36 items passed, 184 s
   PASS  corners      11 of 11 items passed, 184 s
   PASS  equiv        5 of 5 items passed, 253 s
   PASS  routing      6 of 6 items passed, 459 s
   PASS  bench        14 of 14 items passed, 459 s
   PASS  constrained  19 of 19 items passed, 586 s
   PASS  clocks       16 of 16 items passed, 586 s
   PASS  exceptions   3 of 3 items passed, 586 s
   PASS  sdc          21 of 21 items passed, 586 s
   PASS  coverage     3 of 3 items passed, 668 s
   PASS  power        4 of 4 items passed, 738 s
   PASS  drc          3 of 3 items passed, 774 s
   PASS  gatesim      20 of 20 items passed, 776 s
   PASS  ir           2 of 2 items passed, 814 s
   PASS  mutants      2 of 2 items passed, 849 s
   PASS  rtl          6 of 6 items passed, 893 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS dmap_asap7: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

dmap_ihp gave SIGNOFF PASS (28 checks passed, the same six not applicable as
before). The lines of the IHP run::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 27 s
   PASS  structure    7 of 7 items passed, 40 s
   PASS  antenna      1 of 1 items passed, 66 s
   PASS  equiv        5 of 5 items passed, 70 s
   PASS  grid         7 of 7 items passed, 104 s
   PASS  crossings    7 of 7 items passed, 161 s
   PASS  placement    3 of 3 items passed, 204 s
   PASS  bench        14 of 14 items passed, 205 s
   PASS  coverage     3 of 3 items passed, 273 s
   PASS  parasitics   3 of 3 items passed, 291 s
   PASS  corners      12 of 12 items passed, 291 s
   PASS  electrical   19 of 19 items passed, 291 s
   PASS  slack        36 of 36 items passed, 292 s
   PASS  routing      6 of 6 items passed, 402 s
   PASS  lvs          8 of 8 items passed, 603 s
   PASS  power        4 of 4 items passed, 713 s
   PASS  constrained  19 of 19 items passed, 742 s
   PASS  clocks       16 of 16 items passed, 742 s
   PASS  exceptions   3 of 3 items passed, 742 s
   PASS  sdc          21 of 21 items passed, 742 s
   PASS  ir           2 of 2 items passed, 812 s
   PASS  gatesim      20 of 20 items passed, 819 s
   PASS  mutants      2 of 2 items passed, 879 s
   PASS  rtl          6 of 6 items passed, 923 s
   PASS  drc          3 of 3 items passed, 1542 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS dmap_ihp: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record

Table 3 gives the main figures of these runs, from each run's report.json,
beside those of section 1.

.. table:: Table 3. Sign-off figures before and after the reset change.

   ==============================  ==========  ==========  ============  ============
   Figure                          ASAP7,      ASAP7,      IHP,          IHP,
                                   e1e7361     05e56ec     360c106       05e56ec
   ==============================  ==========  ==========  ============  ============
   Setup slack, func, slow corner  +29.3 ps    +20.1 ps    +0.047 ns     +0.035 ns
   Hold slack, func, fast corner   +4.3 ps     +3.5 ps     +0.068 ns     +0.066 ns
   Static IR drop, worst rail      1.31%       1.07%       0.24%         0.24%
   Power on the workload           28.7 mW     28.4 mW     107.3 mW      106.7 mW
   Synthesized cells               45,404      45,857      63,166        63,128
   Die area                        11,291 um2  11,549 um2  1.4966 mm2    1.4966 mm2
   Control mutants caught          17 of 20    18 of 20    17 of 20      17 of 20
   ==============================  ==========  ==========  ============  ============

On dmap_asap7 the new bench runs caught the mutant that lets the write-data
register load on every edge. On dmap_ihp it survives: there the core takes a
request at most three clk edges (16.4 ns) after it rises, before the next
pclk edge (20 ns), so a register that reloads on every pclk edge holds the
same word whenever the core reads it. This rests on reasoning, not on a
proof. The synthesized cell count of dmap_asap7 rose by 453 and its
die by 2.3%, since the outline is sized from the synthesized area. Where the
453 cells went was not traced.

5 Own checks after the reset change
===================================

``make scan_shift xcheck own_checks check_floorplan views model_check`` and
``make check_reset_paths`` with the final netlist passed on both levels on
the layouts of c411271: all eight chains shift (1,113 to 1,114 flops on
ASAP7, 855 to 856 on IHP), no control output is unknown after reset, clock
insertion and skew at the slow corner are 206.7 ps and 56.1 ps on ASAP7 and
1.595 ns and 0.287 ns on IHP, the ASAP7 SLVT share is 10.0%, the outline,
pins, layers and TopMetal2 rules hold, and the model check's largest
differences are 1.0, 1.2 and 1.4 ps on ASAP7 and 5.1, 3.8 and 3.5 ps on IHP
(doc/integration.rst).

6 Open and unchecked
====================

- Two control mutants of the APB bridge survive on both levels, within the
  bars, and on dmap_ihp a third (section 4). One loads the address register on a setup phase sampled while the
  bridge waits (rtl/dmap_apb.sv:61), which no APB3 master makes. The other
  refuses a transfer from the WAIT state (line 95), which needs the
  acknowledge to stay high for two pclk edges and so a pclk faster than clk.
  The interface document states that the APB timing rules hold only where
  pclk is slower than clk, as at both levels, so no bench run of the
  specified clocks can reach either.
- The scan_en net is buffered by repair as a chain of buffers that meets its
  timing, not a balanced tree.
- The IR drop is static with ideal supplies on the block's own supply pins
  (M9 on ASAP7, TopMetal2 on IHP); the chips' bumps are not modelled.
- The ASAP7 deck ran on 36 of the die's 130 windows, as the sign-off command
  draws them.
- The minimum period arc of the slow IHP view reads 15 ps over the period,
  because the views' timing keeps the common clock path's pessimism
  (doc/integration.rst, section 4.2).
- The LEF abstract and the views have not been used in a chip's layout, and
  the sign-off command's LEF check has not been run on the abstract.

7 Runs after the closure review
===============================

Both levels were rebuilt from the frozen RTL with the flow of commit fc2c6ad
(runs/closure.rst) and judged by ``signoff run signoff/LEVEL.toml --record``
on commit 3807990, whose changes since fc2c6ad touch only the testbench, the
interface document and the committed views. The runs went side by side,
dmap_asap7 with eight jobs and dmap_ihp with six. Both gave SIGNOFF PASS,
with nothing pending, the die area goal in, and the committed views equal to
the rebuilt ones. The lines of the ASAP7 run::

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   N/A   macros       the layout holds no macro
   PASS  placement    4 of 4 items passed, 22 s
   PASS  size         2 of 2 items passed, 32 s
   PASS  structure    7 of 7 items passed, 33 s
   PASS  design       14 of 14 items passed, 41 s
   PASS  grid         7 of 7 items passed, 105 s
   PASS  equiv        5 of 5 items passed, 128 s
   PASS  parasitics   3 of 3 items passed, 132 s
   PASS  electrical   13 of 13 items passed, 133 s
   PASS  slack        36 of 36 items passed, 137 s
   PASS  corners      11 of 11 items passed, 144 s
   PASS  lvs          7 of 7 items passed, 174 s
   PASS  crossings    8 of 8 items passed, 264 s
   PASS  constrained  19 of 19 items passed, 317 s
   PASS  clocks       16 of 16 items passed, 317 s
   PASS  exceptions   3 of 3 items passed, 317 s
   PASS  sdc          21 of 21 items passed, 317 s
   PASS  bench        14 of 14 items passed, 438 s
   PASS  routing      6 of 6 items passed, 472 s
   PASS  coverage     3 of 3 items passed, 475 s
   PASS  power        4 of 4 items passed, 629 s
   PASS  gatesim      20 of 20 items passed, 644 s
   PASS  rtl          6 of 6 items passed, 646 s
   PASS  drc          3 of 3 items passed, 648 s
   PASS  ir           2 of 2 items passed, 685 s
   PASS  mutants      2 of 2 items passed, 697 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dmap_asap7: 28 passed; not applicable: frozen, macros, antenna, levels, faults, record

The lines of the IHP run::

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 1 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 19 s
   N/A   macros       the layout holds no macro
   PASS  placement    3 of 3 items passed, 29 s
   PASS  structure    7 of 7 items passed, 51 s
   PASS  antenna      1 of 1 items passed, 56 s
   PASS  equiv        5 of 5 items passed, 79 s
   PASS  crossings    7 of 7 items passed, 213 s
   PASS  grid         7 of 7 items passed, 260 s
   PASS  parasitics   3 of 3 items passed, 264 s
   PASS  electrical   19 of 19 items passed, 264 s
   PASS  corners      12 of 12 items passed, 264 s
   PASS  slack        36 of 36 items passed, 265 s
   PASS  lvs          8 of 8 items passed, 426 s
   PASS  bench        14 of 14 items passed, 567 s
   PASS  constrained  19 of 19 items passed, 652 s
   PASS  clocks       16 of 16 items passed, 652 s
   PASS  sdc          21 of 21 items passed, 653 s
   PASS  exceptions   3 of 3 items passed, 653 s
   PASS  routing      6 of 6 items passed, 673 s
   PASS  coverage     3 of 3 items passed, 711 s
   PASS  power        4 of 4 items passed, 719 s
   PASS  ir           2 of 2 items passed, 958 s
   PASS  gatesim      20 of 20 items passed, 1000 s
   PASS  mutants      2 of 2 items passed, 1079 s
   PASS  rtl          6 of 6 items passed, 1165 s
   PASS  drc          3 of 3 items passed, 1538 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dmap_ihp: 29 passed; not applicable: frozen, macros, levels, faults, record

Table 4 gives the main figures, from each run's report.json, beside those of
section 4.

.. table:: Table 4. Sign-off figures before and after the closure changes.

   ==============================  ==========  ==========  ============  ============
   Figure                          ASAP7,      ASAP7,      IHP,          IHP,
                                   05e56ec     3807990     05e56ec       3807990
   ==============================  ==========  ==========  ============  ============
   Setup slack, func, slow corner  +20.1 ps    +22.0 ps    +0.035 ns     +0.088 ns
   Hold slack, func, fast corner   +3.5 ps     +4.0 ps     +0.066 ns     +0.031 ns
   Static IR drop, worst rail      1.07%       1.10%       0.24%         0.25%
   Power on the workload           28.4 mW     28.4 mW     106.7 mW      107.4 mW
   Synthesized cells               45,857      45,857      63,128        63,128
   Placed cells                    49,255      49,334      70,216        70,043
   Die area                        11,549 um2  11,549 um2  1.4966 mm2    1.4966 mm2
   Mutants, all and control        30, 18      30, 18      30, 17        30, 17
   ==============================  ==========  ==========  ============  ============

The IHP setup slack rose with the repair margin of 0.12 ns, and its hold
slack fell from +0.066 to +0.031 ns, on the input ports of the symbol stream
(runs/closure.rst, section 8). The project's own checks passed on the same
layouts: ``make own_checks lef_cases check_floorplan model_check scan_shift
xcheck`` and ``make check_reset_paths`` with the final netlist, on both
levels. The clock check found the worst clock-tree slew at 61.8 ps on ASAP7
and 0.170 ns on IHP, against 80 ps and 0.20 ns.

Of the items of section 6, the scan_en chain and the minimum period of the
slow IHP view are closed (runs/closure.rst, sections 3 and 5). The APB
mutants, the IR drop with ideal supplies, the ASAP7 deck's windows and the
abstract's use in a chip stay open.

8 Release runs
==============

The release was run from a fresh clone of commit a174654 with an empty build
folder, by ``make signoff SIGNOFF_FLAGS=--release``, under an empty
environment but for PATH. It rebuilt both levels from the RTL to GDS with
eight threads (the Makefile's THREADS), built the hand-off views, ran
``signoff run signoff/LEVEL.toml -j 8 --release`` on each, then every own
check, the LEF cases, the floorplan check, the model check and the reset path
check of the final netlists. It passed, in 2,363 s of wall time (39 min 23 s)
for both levels one after the other. The final DEF of each level was equal,
byte for byte, to that of the runs of section 7, so the layouts repeat
exactly at this thread count. The release bars left the extra rules of the
IHP deck out, as they do above 10,000 cells; the run of section 7 ran them on
the same GDS and passed. Neither run checked the IHP metal density. The lines
of the ASAP7 run::

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 1 s
   N/A   antenna      the kit has no antenna rules
   N/A   macros       the layout holds no macro
   PASS  placement    4 of 4 items passed, 25 s
   PASS  size         2 of 2 items passed, 31 s
   PASS  structure    7 of 7 items passed, 35 s
   PASS  design       14 of 14 items passed, 44 s
   PASS  grid         7 of 7 items passed, 131 s
   PASS  lvs          7 of 7 items passed, 132 s
   PASS  parasitics   3 of 3 items passed, 140 s
   PASS  electrical   13 of 13 items passed, 141 s
   PASS  slack        36 of 36 items passed, 142 s
   PASS  corners      11 of 11 items passed, 142 s
   PASS  equiv        5 of 5 items passed, 152 s
   PASS  crossings    8 of 8 items passed, 190 s
   PASS  constrained  19 of 19 items passed, 527 s
   PASS  clocks       16 of 16 items passed, 527 s
   PASS  exceptions   3 of 3 items passed, 527 s
   PASS  sdc          21 of 21 items passed, 527 s
   PASS  bench        14 of 14 items passed, 552 s
   PASS  coverage     3 of 3 items passed, 613 s
   PASS  power        4 of 4 items passed, 634 s
   PASS  drc          3 of 3 items passed, 698 s
   PASS  routing      6 of 6 items passed, 700 s
   PASS  gatesim      20 of 20 items passed, 710 s
   PASS  ir           2 of 2 items passed, 722 s
   PASS  mutants      2 of 2 items passed, 773 s
   PASS  rtl          6 of 6 items passed, 816 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS dmap_asap7: 29 passed; not applicable: frozen, macros, antenna, levels, faults

The lines of the IHP run::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      4 of 4 items passed, 1 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 18 s
   N/A   macros       the layout holds no macro
   PASS  placement    3 of 3 items passed, 27 s
   PASS  structure    7 of 7 items passed, 55 s
   PASS  antenna      1 of 1 items passed, 61 s
   PASS  equiv        5 of 5 items passed, 78 s
   PASS  grid         7 of 7 items passed, 192 s
   PASS  crossings    7 of 7 items passed, 255 s
   PASS  parasitics   3 of 3 items passed, 267 s
   PASS  electrical   19 of 19 items passed, 267 s
   PASS  corners      12 of 12 items passed, 267 s
   PASS  slack        36 of 36 items passed, 268 s
   PASS  bench        14 of 14 items passed, 295 s
   PASS  routing      6 of 6 items passed, 400 s
   PASS  coverage     3 of 3 items passed, 504 s
   PASS  clocks       16 of 16 items passed, 506 s
   PASS  constrained  19 of 19 items passed, 506 s
   PASS  exceptions   3 of 3 items passed, 506 s
   PASS  sdc          21 of 21 items passed, 507 s
   PASS  gatesim      20 of 20 items passed, 526 s
   PASS  power        4 of 4 items passed, 545 s
   PASS  ir           2 of 2 items passed, 620 s
   PASS  lvs          8 of 8 items passed, 650 s
   PASS  mutants      2 of 2 items passed, 688 s
   PASS  rtl          6 of 6 items passed, 738 s
   PASS  drc          3 of 3 items passed, 754 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS dmap_ihp: 30 passed; not applicable: frozen, macros, levels, faults

Every figure equals that of section 7: setup +22.0 ps and +0.088 ns, hold
+4.0 ps and +0.031 ns, IR drop 1.10% and 0.25%, power 28.4 mW and 107.4 mW,
the same cell counts and die areas, and the same mutants caught. The record
check passed on all 19 figures of each level. The own checks gave the same
lines as on the layouts of fc2c6ad: all eight chains shift, no control output
is unknown after reset, the clock, outline, layer and LEF checks pass, each of
the twelve edited abstracts fails the LEF check, and the model check's
largest differences are 1.1, 1.3 and 1.4 ps on ASAP7 and 6.9, 5.7 and 4.8 ps
on IHP.
