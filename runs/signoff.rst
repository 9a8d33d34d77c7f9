.. ---------------------------------------------------------------------------
.. signoff.rst    First whole sign-off runs of both levels
.. ---------------------------------------------------------------------------

==========================
Hasselt-DMAP: sign-off
==========================

Both levels were rebuilt to GDS with the flow of commit 14a5ac8 and judged by
the whole sign-off command, ``signoff run signoff/LEVEL.toml --record``, one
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

4 Open and unchecked
====================

- Three control mutants of the APB bridge survive on both levels, within the
  bars: a setup phase sampled while the bridge waits (rtl/dmap_apb.sv:61,
  the IDLE condition of the address register), which no APB3 master makes;
  the write-data register loading on every edge (same line), which shows
  only if the core takes a request after the bus changed; and a refusal from
  the WAIT state (line 95), which needs the acknowledge to stay high for two
  pclk edges. The last two need pclk faster than clk. A bench run at such a
  clock ratio was started and is not finished: one of four seeds failed on
  ASAP7, with the cause not yet found, and the interface now states that the
  APB timing rules hold only where pclk is slower than clk.
- The scan_en net is buffered by repair as a chain of buffers (12 levels on
  ASAP7, 28 on IHP) that meets its timing, not a balanced tree.
- The IR drop is static with ideal supplies on the block's own supply pins
  (M9 on ASAP7, TopMetal2 on IHP); the chips' bumps are not modelled.
- The ASAP7 deck ran on 36 of the die's 120 windows, as the sign-off command
  draws them.
- Not built yet: the Liberty models, the LEF abstract, the four-instance
  column model check and the hand-off views.
