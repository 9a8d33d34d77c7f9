.. ---------------------------------------------------------------------------
.. design_review.rst    Review findings on the plan and their cover
.. ---------------------------------------------------------------------------

==============================
Hasselt-DMAP: design review
==============================

The plan was reviewed before design work against the specification's requirements, in three
passes: ordinary operation, limits and errors, and budgets. Table 1 lists each finding with its
failing case, its severity, the fix now in the plan, and the test or run that covers it. Table 2 gives the result of each test or run, with the run that produced it.

.. table:: Table 1. Findings.

   =====  ============================================  =========  ======================================  ============================================
   Item   Failing case                                  Severity   Fix                                     Covered by
   =====  ============================================  =========  ======================================  ============================================
   R1     presetn clears the held address and data      high       Holding registers and the read-data     Bench run reset_min: each reset alone in
          after the core saw the request, so the core              register have no reset, since the       every pclk and clk cycle of a write and a
          writes 0 to address 0. A core reset clears               handshake qualifies them.               read.
          read data after ack, and the read ends with
          PRDATA 0 and no error.
   R2     No ASAP7 scan flop has an asynchronous        high       Synchronous clears from each domain's   Scan shift simulation through every chain,
          reset, so about 1,000 flops fall out of the              reset synchronizer; only the            the chain check in CI, the flop count
          chains.                                                  synchronizers are asynchronous.         outside the chains.
   R3     Nine or ten units add only masked slots.      high       N is 8 or 11, whichever brings the      First-synthesis cell counts at N = 8 and 11
                                                                   first synthesis nearest the planned     on both levels.
                                                                   size.
   R4     The IHP profile could not hold the CORDIC or  high       Both profiles come from one depth       Placed timing at the slow corner within 5%
          the square root.                                         estimate (plan, section 4).             of the period, and the bench's latency
                                                                                                           figures.
   R5     A short core reset between pclk edges leaves  medium     The core-in-reset status is a pclk      Bench run reset_min: rst_n at its minimum
          the bridge waiting forever.                              synchronizer reset at once by either    length during a waiting write and read.
                                                                   reset.
   R6     Shadow writes reopen before the last stage    medium     The commit stays pending until the      Bench run commit: shadow writes retried at
          has copied.                                              flagged symbol leaves the LLR           once after COMMIT, every symbol checked
                                                                   register.                               against one table set.
   R7     A dropped frame-start symbol takes the swap.  medium     Only an accepted frame-start symbol     Bench run spacing: an overrun on a frame-
                                                                   takes the flag.                         start symbol with a commit armed.
   R8     Regions overlap and the front end is          medium     Regions do not overlap, are sized from  The first placement's picture and the
          undersized.                                              synthesized area and leave 10% of the   regions judged at it.
                                                                   core free.
   R9     A hand trunk with fine-grained gates breaks   medium     The tree builder builds from the clk    Insertion and skew check on the first clock
          skew and insertion on ASAP7.                             pin; one gate a stage of each pair of   tree of each level.
                                                                   rows; gates sized to their banks; LVT
                                                                   clock buffers.
   R10    One latency figure cannot check two           low        Two figures, each the worst over the    Workload run and its two locked latency
          latencies.                                               run, counted from the port register's   goals.
                                                                   edge.
   R11    The outline ratio was given for the core.     low        The die is exactly 1.25:1 and the core  Floorplan check in CI; die_area_um2 goal at
                                                                   margins keep that ratio.                RTL freeze.
   =====  ============================================  =========  ======================================  ============================================

.. table:: Table 2. Results.

   =====  ======================================================================  ========================================
   Item   Result                                                                  Run
   =====  ======================================================================  ========================================
   R1     Passes on both levels                                                   bench reset_min, d55c2e8
   R2     All 8 chains shift on both final netlists; only the 6 reset-            scan_shift, e9b063c
          synchronizer flops lie outside the chains
   R3     N = 8 on both levels: 45,404 cells on ASAP7 (plan 46,000), 63,166 on    synthesis, 732a954
          IHP (plan corrected)
   R4     Placed WNS +10.9 ps on ASAP7 and +0.194 ns on IHP; latencies 30/32 and  placement 9329657; bench d55c2e8
          22/24
   R5     Passes on both levels                                                   bench reset_min, d55c2e8
   R6     Passes on both levels                                                   bench commit, d55c2e8
   R7     Passes on both levels                                                   bench spacing, d55c2e8
   R8     No region shortened a critical path; regions are kept off and the       placement, 9329657
          placement follows the data flow
   R9     Insertion 219 ps and skew 58 ps on ASAP7; 1.48 ns and 0.26 ns on IHP,   check_clock on routed runs of 991ab56
          at the slow corner
   R10    30/32 and 22/24 against goals of 40 and 28                              bench workload, d55c2e8
   R11    Die 1.25:1 on both levels; the die_area_um2 goal waits for the RTL      check_floorplan in CI
          freeze
   =====  ======================================================================  ========================================

Second review
=============

A second reading of the plan against the specification worked reset cases through the design
at the level of single clock edges. Table 3 lists its findings, in the same form as Table 1. S4
was not among them, and was found while fixing S3, because it has the same cause in the pclk
domain.

.. table:: Table 3. Findings of the second review.

   =====  ============================================  =========  ======================================  ============================================
   Item   Failing case                                  Severity   Fix                                     Covered by
   =====  ============================================  =========  ======================================  ============================================
   S1     rst_n falls just before a pclk edge. The      high       The status passes two pclk flops        Reset path check on both netlists of each
          core-in-reset status flop is set at once,                without asynchronous reset before the   level. Bench run reset_wait: rst_n
          and the bridge flops that read it sample it              bridge reads it. rst_n lasts at least   edges within 50 ps of pclk edges during a
          on either side of the edge. PREADY can rise              5 pclk cycles, so a request raised      waiting write and read.
          without PSLVERR for a write that the reset               before the bridge sees the reset
          discards, or the bridge can return to idle               reaches the core before its clear
          with its request high and stall every later              ends.
          transfer.
   S2     A table write raises its request and rst_n    high       None needed. The request synchronizer   Bench run reset_request: a table write and
          cuts in before the core acts. If the reset               has no reset, so the core still sees    a COMMIT met by rst_n at its minimum length
          cleared the request synchronizer, the core               the request high when its clear ends,   in every clk cycle of the request.
          would take the request, which never fell, as             and waits to see it low.
          a new one after its clear, and the refused
          write would change a table.
   S3     rst_n falls shortly before a clk edge at      high       Two clk flops without asynchronous      Reset path check on both netlists of each
          which the LLR register loads a word. The                 reset follow the synchronizer and       level. RTL simulation clears every flop on
          clear reaches some tdata flops before the                drive every clear. Clears take hold at  one edge and cannot show it.
          edge and m_axis_tvalid after it, so a word               the third clk edge after rst_n falls.
          with cleared bits is sent as valid.
   S4     presetn falls shortly before a pclk edge at   high       The same two flops in the APB reset     Reset path check on both netlists of each
          which a setup phase is taken. The bridge can             synchronizer.                           level.
          raise its request for one cycle while the
          holding registers load only in part, and the
          core can write a mix of old and new address
          and data.
   =====  ============================================  =========  ======================================  ============================================

Table 4 gives the result of each test or run of Table 3.

.. table:: Table 4. Results of the second review.

   =====  ======================================================================  ========================================
   Item   Result                                                                  Run
   =====  ======================================================================  ========================================
   S1     Before the fix rst_n's assertion reached 40 bridge flops on each        check_reset_paths, e4e9b4c and c411271;
          level, after it none. Every transfer met by rst_n near a pclk edge      bench reset_wait, 05e56ec
          is answered by the rule of the interface document, and the next one
          completes in the first legal slot
   S2     A write or COMMIT cut by rst_n at its minimum length leaves the         bench reset_request, 05e56ec
          register at its reset value and no commit pending, on both levels
   S3     Before the fix rst_n's assertion reached 1,400 flops on dmap_asap7      check_reset_paths, e4e9b4c and c411271
          and 1,354 on dmap_ihp, after it none
   S4     Before the fix presetn's assertion reached 65 bridge flops, holding     check_reset_paths, e4e9b4c and c411271
          registers among them, after it none
   =====  ======================================================================  ========================================

Closure review
==============

A review of what had been signed off on commit 05e56ec read the constraints, floorplan, flow
scripts, run records, views and pictures against the specification, without running a flow. Table
5 lists its findings and those that the closure work found on the way (C10 to C12), in the same
form as Table 1. C6 and C9 were partly wrong, as the fix column says.

.. table:: Table 5. Findings of the closure review.

   =====  ============================================  =========  ======================================  ============================================
   Item   Failing case                                  Severity   Fix                                     Covered by
   =====  ============================================  =========  ======================================  ============================================
   C1     The outline is derived from each new          medium     Die and core boxes fixed in each        Floorplan check in CI; the die_area_um2
          netlist, so a resynthesis moves the LEF                  level's floorplan script at the         goal of the sign-off.
          abstract under a chip that has placed it.                frozen outline; the derivation stays
                                                                   in the plan (section 5.1).
   C2     A pending row names no miss: the locked       low        Row and README paragraph removed.       Sign-off with --release, which allows
          cell ceiling is twice the plan by design.                                                        nothing pending.
   C3     The slow IHP view's minimum period is         high       The cause was the views' extraction,    Model check at six corners, which now
          5.479 ns against 5.464 ns, so a chip can't               not CRPR. OpenROAD extracts the         also fails on a minimum period over the
          close 183 MHz with it.                                   final DEF with the kit's cut            period; IHP setup repaired to 0.12 ns.
                                                                   resistances, as sign-off does.
   C4     Neither SDC limits the slew on clock paths.   medium     set_max_transition -clock_path of       The clock check reads every clock-tree
                                                                   80 ps and 0.20 ns on both clocks,       pin at each corner and mode and fails
                                                                   derived in the plan (section 6).        make signoff on a slew over the limit.
   C5     scan_en is a buffer chain, 12 and 28 levels   medium     Balanced tree from the south pin by     The scan_en report of each stage (depth,
          deep, with 0.73 ns and 7.3 ns of spread.                 one script on both levels.              arrival, spread); scan shift simulation.
   C6     One track of global-route overflow on both    low        The track was an intermediate line;     The global route stage, which stops on
          levels.                                                  the final route had none. With the new  any overflow in its final report.
                                                                   flow IHP overflowed by 1 to 3 tracks:
                                                                   placement now aims at 90% of the
                                                                   router's capacity, and the stage
                                                                   routes again after repair and reads
                                                                   the total.
   C7     With pclk faster than clk, one seed of four   medium     Outside the specified ratios: a         Bench run reset_min with +pclk_ns=0.3
          checks a word under the wrong table set.                 presetn cut can be answered by the      fails; with +presetn_clk=3 it passes.
                                                                   next transfer. Stated in the interface  Two bench faults at that ratio fixed.
                                                                   document (section 5).
   C8     The run records give slacks but no paths.     low        Worst three setup and two hold paths    runs/closure.rst, section 8.
                                                                   of each level are recorded.
   C9     The RC script's V1 resistance of 0.0172 may   low        Only a unit on ASAP7 (kilo-ohm). IHP's  runs/closure.rst, section 9.
          not be the LEF's 17.2 ohm.                               script sets a tenth of the LEF's, kept
                                                                   for the flow's estimates only.
   C10    The LEF abstract covers the signal pins, and  high       Closed layers leave each pin open by    LEF check of the layout check, and its
          on IHP one TopMetal2 obstruction covers 88%              one spacing; shapes written as drawn.   twelve edited abstracts (make
          of the die.                                                                                      lef_cases).
   C11    The scan_en tree named each buffer after its  medium     Buffers and nets are named apart.       Sign-off gate-level simulation.
          net, so the final netlist could not be read.
   C12    The router does not stop on a final           medium     The stage reads the total of the final  The global route stage.
          overflow without -allow_congestion.                      congestion report.
   =====  ============================================  =========  ======================================  ============================================

Table 6 gives the result of each test or run of Table 5.

.. table:: Table 6. Results of the closure review.

   =====  ======================================================================  ========================================
   Item   Result                                                                  Run
   =====  ======================================================================  ========================================
   C1     Same die, rows and tracks as c411271; die area goal met on both         check_floorplan; sign-off, 3807990
          levels
   C2     Nothing pending                                                         sign-off --release
   C3     Slow IHP view 5.479 ns before, 5.376 ns after; the model check failed   model_check on c411271 and fc2c6ad
          the old view and passes at all six corners
   C4     Worst clock-tree slew 61.8 ps (ASAP7) and 0.170 ns (IHP) at the slow    own_checks, fc2c6ad
          corner; the check failed at half the slew and without a limit
   C5     Depth 3 and 5, spread in shift at the slow corner 125 ps and 0.78 ns    6_scan_enable reports, fc2c6ad
   C6     Final global route without overflow on both levels; the trial of        global route, cf61297 and fc2c6ad
          cf61297 stopped on 1 track
   C7     reset_min at pclk 0.3 ns fails at seed 1, passes with presetn held 3    bench, 3807990
          clk cycles; all 10 runs pass at the levels' clocks
   C8     Worst setup +22.0 ps and +0.088 ns, hold +4.0 ps and +0.031 ns          runs/closure.rst, section 8
   C9     ASAP7 only a unit; IHP a tenth, kept for the flow's estimates           runs/closure.rst, section 9
   C10    Both abstracts pass the LEF check; each of twelve edited abstracts      own_checks and lef_cases, fc2c6ad
          fails it
   C11    gatesim passes on both levels                                           sign-off, 3807990
   C12    A trial stopped on 1 track of final overflow                            global route, cf61297
   =====  ======================================================================  ========================================

Release 1.1 review
==================

The plan of the release 1.1 ECO (plan, section 9) was reviewed against the specification, the
released design and the plan, across ordinary operation, limits, errors and mode changes, and
budgets. The commit timing of the active copy in both pipeline profiles, the exact negation (zero,
saturated, LLR 4 of 16APSK), the lock of an ECO configuration and the frozen comparison's treatment
of fill were worked through and found sound. Table 7 lists the findings in the same form as
Table 1.

.. table:: Table 7. Findings of the release 1.1 review.

   =====  ============================================  =========  ======================================  ============================================
   Item   Failing case                                  Severity   Fix                                     Covered by
   =====  ============================================  =========  ======================================  ============================================
   E1     On ASAP7 the active copy hooked to the        high       Each new flop is clocked from the leaf  Sign-off equiv and rtl of the ECO netlists;
          nearest clock leaf lies under the LLR                    of an ungated register of its role      gate-level runs commit (NEGATE set at a
          stage's second clock gate, which ticks one               (active scale, LLR_SCALE shadow); the   flagged symbol) and reset_core (rst_n with
          cycle after the flagged symbol's load term,              ECO stops on a gated leaf.              NEGATE set) on the ECO netlists; make
          so a commit with NEGATE set never loads it;                                                      eco_guards.
          under the first gate, rst_n without a valid
          symbol never clears it.
   E2     The shadow copy spliced next to               high       Each new flop joins a chain next to a   Scan shift simulation of every chain of the
          hold_wdata[0] gives pclk, clk, pclk with no              clk flop; the ECO stops where a         ECO netlists; shift-mode hold in the ECO
          lockup latch, and the SDC false-paths that               neighbour is on another clock.          sign-off; make eco_guards.
          hold, so a shift edge can take the
          neighbour's new value unseen.
   E3     On IHP a ninth load on a clock leaf, a scan   medium     Taps only where a copy has room, a      Electrical check of dmap_ihp_eco; its
          enable leaf or a tapped net at 8 breaks the              buffer beside the new cell where none   cells_added goal.
          fanout limit, and the buffers it needs are               has, twins of the full clock leaves'
          not in the estimate.                                     buffers, a scan enable leaf with room;
                                                                   all counted in cells_added.
   E4     The release 1.0 bench expects 0x018 to be     low        The bench patch maps LLR_FORMAT, takes  Bench runs registers, commit and workload on
          refused, and its random register writes                  0x018 out of the refused list and       the patched RTL and on the ECO netlists.
          under traffic would now set NEGATE.                      keeps random writes from setting
                                                                   NEGATE unless a check expects it.
   =====  ============================================  =========  ======================================  ============================================

Table 8 gives the result of each test or run of Table 7.

.. table:: Table 8. Results of the release 1.1 review.

   =====  ======================================================================  ========================================
   Item   Result                                                                  Run
   =====  ======================================================================  ========================================
   E1     Both ECO netlists prove equal to the patched RTL (equiv, rtl); the      sign-off --record, 2f18c4e; eco_guards
          commit and reset_core runs pass on them; the ECO stops on a gated
          leaf on both levels
   E2     Every chain shifts on both ECO netlists; shift hold passes; the ECO     scan_shift and sign-off, 2f18c4e;
          stops on a pclk neighbour on both levels                                eco_guards
   E3     dmap_ihp_eco passes the electrical check with 29 cells added, two of    sign-off --record, 2f18c4e
          them clock leaf buffers and one an inverter
   E4     All ten runs pass on the patched RTL and on both ECO netlists; the      sign-off --record, 2f18c4e
          release 1.0 bench fails registers on the patched RTL. Its random
          register writes never drew 0x018; only registers and apb_fast wrote
          there
   =====  ======================================================================  ========================================

Release 1.2 review
==================

The plan of the release 1.2 fill (plan, section 10) was reviewed against the specification, the
released design and the plan, across ordinary operation, limits and mode changes, and budgets. The
TopMetal density was found reachable with about two columns of 10 um pieces beside each strap pair,
and 10 um pieces never run side by side for 50 um, so the spacing rule for wide TopMetal2 holds for
them. Table 9 lists the findings in the same form as Table 1.

.. table:: Table 9. Findings of the release 1.2 review.

   =====  ============================================  =========  ======================================  ============================================
   Item   Failing case                                  Severity   Fix                                     Covered by
   =====  ============================================  =========  ======================================  ============================================
   F1     The frozen comparison reads the DEF's fill    medium     The goal is one rerouted net at most,   The frozen check and goals of the
          as one net named fill, which release 1.1                 with that reason; the fill stage        dmap_ihp_fill sign-off; the fill stage's
          lacks, so a goal of no rerouted net can                  compares every net's wires and vias     comparison of every net, cell and pin.
          never pass.                                              with release 1.1's.
   F2     The flow's Metal1 piece (2 x 5 um, 1 um from  high       A Metal1 pattern of the project's own:  The density check of the dmap_ihp_fill
          other metal) fits in no row, whose rails                 pieces up to 2.5 um tall, 0.42 um from  sign-off; the expected figure in the plan
          leave 3.34 um; the ring alone takes Metal1               the rails, in filler cells 1 um from    against the measured one in runs/fill.rst.
          from 31.4% to about 34.3%, under 35%.                    every transistor, and packed pieces in
                                                                   the ring.
   F3     The setup slack (+0.088 ns) absorbs about 8%  medium     A capacitance budget per class of net;  Setup and hold in both modes at the slow
          more capacitance, and fill above and below               the nets of the worst paths keep 1 um   and fast corners of the dmap_ihp_fill
          a wire adds capacitance that a keep-out on               on their own layer and those beside     sign-off and of make check_timing; the
          its own layer does not limit.                            it; the first fill run timed with the   before-and-after tables of runs/fill.rst.
                                                                   router's extraction.
   F4     A chip route at minimum spacing from an       medium     The abstract obstructs the TopMetal     The layout check of the filled layout and
          obstruction drawn at the fill's edge breaks              bands grown by 1.36 and 1.0 um; Metal1  its two lef_cases.
          TM1Fil.c or TM2Fil.c, and fill at the die                to Metal5 fill keeps 0.42 um inside
          edge is under the fill spaces of a chip                  the die and from the pin openings.
          wire or an abutted copy.
   F5     Activ at 36.6% is 1.6 points over its         low        Activ fill in the ring, in the GDS      The density check of the dmap_ihp_fill
          minimum, under the plan's 3-point margin.                alone, in the top cell, outside every   sign-off (AFil.g, AFil.g2).
                                                                   cell outline.
   =====  ============================================  =========  ======================================  ============================================

Table 10 gives the result of each test or run of Table 9.

.. table:: Table 10. Results of the release 1.2 review.

   =====  ======================================================================  ========================================
   Item   Result                                                                  Run
   =====  ======================================================================  ========================================
   F1     Frozen check passes with 0 cells added, removed, moved or resized and   sign-off --record, 197ec21; fill stage
          1 net rerouted (the fill); the fill stage found all 194,081 nets,
          cells and pins of release 1.1 unchanged
   F2     Metal1 46.79% at sign-off (expected 46.8%), from 27,966 pieces in the   sign-off --record, 197ec21
          rows and the ring; no Metal1 window under its minimum
   F3     Sign-off reads no fill and gives release 1.1's +0.088 ns and +0.031     sign-off --record and check_timing,
          ns; with the fill's capacitance check_timing gives +0.057 ns setup at   197ec21; runs/fill.rst, section 4
          slow and +0.058 ns hold at fast in both modes; kept nets +0.48%, clock
          nets +8.0%, other nets +3.9%. The extraction item stands in
          signoff/pending
   F4     The layout check passes its fill lines (no piece closer than 0.42 um    own_checks and lef_cases, 197ec21
          to the die edge or an opening, no TopMetal piece outside the grown
          bands) and fails on the shrunk band and on the widened opening
   F5     Activ 40.92% at sign-off from 3,129 pieces in the ring; drc 0 once the  sign-off --record, 197ec21;
          first run's AFil.c and AFil.d markers were cleared                      runs/fill.rst, section 1
   =====  ======================================================================  ========================================

Release 1.3 review
==================

The plan of the 1.25 GHz grade (plan, section 11) was reviewed against the specification, the
released design and the plan, across ordinary operation, limits and mode changes, and budgets. The
port budgets at 0.8 ns (320 ps in, 360 ps out), the crossing and reset bounds, the port registers'
skew bound (40 ps against 18 ps measured in release 1.1), the bench's clock period and fixed
latency, and the IR drop at the higher clock (about 1.2% against 3%) were found sound. Table 11
lists the findings in the same form as Table 1.

.. table:: Table 11. Findings of the release 1.3 review.

   =====  ============================================  ==========  ======================================  ============================================
   Item   Failing case                                  Severity    Fix                                     Covered by
   =====  ============================================  ==========  ======================================  ============================================
   S1     Faster adders and multipliers across the      high        The area band is a target of the        make check_floorplan on the grade
          datapath (23% more area for 8x8 multipliers               grade. Vt choices and the tree's skew,  (utilization and placed-fill lines), in
          at 800 ps) take the synthesis from 6,458 um2              which keep the footprint, come before   CI too, and the utilization rows of
          to about 7,950 um2 (75%), over the floorplan              any change of structure, which is       runs/speed_grade.rst.
          check's 63.5%, and the placed cells to about              limited to the named worst cones; hold
          87%, over its 80%.                                        buffers count within the 80%.
   S2     If the locked limits kept 26.7 ps of setup    not a       The grade's locked limits set 24 ps,    The sdc and slack checks of the
          uncertainty, an SDC with 24.0 ps would fail   fault       3% of 0.8 ns; no change to the          dmap_asap7_fast sign-off.
          the sdc check.                                            design.
   S3     constraints/LEVEL*.sdc takes the grade's      medium      The released levels' constraint files   make views LEVEL=dmap_asap7 with the
          files into dmap_asap7's list, so the 1.125                are named in full; the own checks take  grade's files present; the grade's clock
          GHz views carry the 0.8 ns SDC and each edit              their libraries and limits from the     check at its own limits; releases 1.0 to
          of the grade restamps release 1.0; the clock              kit.                                    1.2 rebuilding to the same final DEFs.
          check sends any other ASAP7 name down the
          IHP branch (IHP libraries, 2.7 ns).
   S4     On release 1.1's design description the       medium      The grade has its own design            The power, rtl, bench and equivalence
          bench runs clk at 0.8888 ns against the                   description, clk at 0.8 ns, naming its  checks of the dmap_asap7_fast sign-off.
          SDC's 0.8 ns, and the power check fails;                  own patched copy of the sources.
          with a retiming patch the rtl check, bench,
          mutants and coverage would judge RTL that is
          not shipped.
   =====  ============================================  ==========  ======================================  ============================================

Table 12 gives the result of each test or run of Table 11.

.. table:: Table 12. Results of the release 1.3 review.

   =====  ======================================================================  ========================================
   Item   Result                                                                  Run
   =====  ======================================================================  ========================================
   S1     Synthesis for 0.8 ns took 6,639 um2 (63.0% of the core, band 63.5%)     check_floorplan and sign-off --record,
          with SLVT at 15.0%, and no structure was chosen by hand; the placed     be0801e; runs/speed_grade.rst,
          cells, taps, tree and 1,989 hold buffers fill 73.5% after the ECO       sections 2 and 5
          stage (at most 80%)
   S2     The sdc and slack checks pass with 24 ps of setup uncertainty; setup    sign-off --record, be0801e
          +25.0 ps, hold +7.2 ps
   S3     make views LEVEL=dmap_asap7 copies only dmap_asap7.sdc,                 make -n views; check_clock, be0801e;
          dmap_asap7_func.sdc and dmap_asap7_shift.sdc with the grade's files     release run, 26f3ae0
          present; the grade's clock check takes the ASAP7 libraries and limits
          (350 ps, 80 ps, slew 80 ps) and passes; the five released final DEFs
          rebuild unchanged with the grade's make files in place
   S4     The power check runs the workload at 0.8 ns and passes (31.5 mW); the   sign-off --record, be0801e
          bench, rtl and equiv checks pass on the grade's copy of the sources
   =====  ======================================================================  ========================================

Release 1.4 review
==================

The plan of the spare base and the metal-only change (plan, section 12) was reviewed against the
specification, the released design and the plan, across ordinary operation, limits and mode
changes, and budgets. The function of the change (rounded magnitudes of 30, 31 and more all give
30, exact negation under either NEGATE setting, LLR 4 of a 16APSK word still 0), the spare area
(about 1% of the core, placed cells about 72% against 80%), the grid's largest distance (about
11 um), the free area after routing (28.8% of the core), the frozen keep lists and the count of
configurations were found sound. ASAP7's technology LEF has no antenna rules. Table 13 lists the
findings in the same form as Table 1.

.. table:: Table 13. Findings of the release 1.4 review.

   =====  ============================================  ==========  ======================================  ============================================
   Item   Failing case                                  Severity    Fix                                     Covered by
   =====  ============================================  ==========  ======================================  ============================================
   M1     The negation reads the limited magnitude's    high        Search release 1.1's netlist for the    The plan's table of the LLR groups
          lowest bit for every higher output bit, so                bit's net before the base is fixed;     against the larger form, and the metal
          synthesis can fold that bit away. At the                  size the LLR groups for the larger      stage's setup and equivalence on the
          output register +31 becomes +30 in bit 0,                 form (about 60 cells, 20 XOR2, within   final layout.
          but -31 becomes -30 in bits 0 and 1: about                about 10 um of the output registers).
          12 spares an LLR, 60 in all, 20 of them
          XOR2, where a 15 um grid gives 4 or 5 XOR2
          near the east pins.
   M2     The router moves neighbouring wires and       high        Route the tie nets and the changed      The hold goal and slack check of the
          clock trunks when it routes new nets into a               nets with every other net held, or      dmap_asap7_spare sign-off, and the
          routed block, and slack moved by up to 7 ps               repair hold in the spare stage back to  change's hold at FF against the spare
          there. Release 1.1 holds at +3.96 ps at FF,               release 1.1's margin; a goal holds the  base's.
          and the metal change can add no buffer.                   spare base's hold; the groups carry a
                                                                    delay cell.
   M3     V6 carries only the grid's via stacks from    medium      M1 to M6 and V1 to V5 may differ; V6,   The GDS comparison of the change against
          the M6 straps to M8, yet the plan let V1 to               M7, V7, M8, V8 and M9 are held by the   the spare base (seen failing on the spare
          V6 change, so a dropped V6 cut under an M8                frozen layers and the GDS comparison;   base against release 1.1), and the frozen
          strap would pass. The flow routes signals on              the change routes on M2 to M6.          check.
          M2 to M6.
   M4     Release 1.1's SDFHx1 for active_negate        medium      The LLR and APB groups take SDFHx4.     The plan's group table; no change of this
          drove five sign gates and a 63 um scan hop                                                        release uses a flip-flop.
          and failed the slew limit; a metal change
          cannot resize a spare, so a spare SDFHx1
          for a new format bit would fail the same
          way.
   M5     A third bench and mutant run, a third         low         Run them beside the grade's jobs and    .ci/run on a fresh clone, timed.
          patched synthesis with its proof and a                    give the CI time in the release notes.
          design run of the spare base added to
          dmap_asap7's CI job would push CI past 20
          minutes.
   =====  ============================================  ==========  ======================================  ============================================

Table 14 gives the result of each test or run of Table 13.

.. table:: Table 14. Results of the release 1.4 review.

   =====  ======================================================================  ========================================
   Item   Result                                                                  Run
   =====  ======================================================================  ========================================
   M1     Release 1.1's netlist keeps a net for the lowest bit of the limit in    runs/spares.rst, section 2; sign-off
          every LLR, read only by the negation's carry and bit 0, so the change   --record, cda711b
          cuts there with four spares an LLR (20 in all). The four LLR groups
          hold 72 spares within 6.4 um of the output registers, 20 of them
          XOR2 within 5.1 um, for the larger form. The change's final netlist
          is equivalent to the patched RTL, and its paths have +93.5 ps of
          setup at SS
   M2     The tie nets and the change's nets were routed with every other net     sign-off --record, cda711b;
          held: hold at FF stays +3.96 ps on both levels (goal of the spare       runs/spares.rst, sections 3 and 4
          base met), setup +22.0 ps, and the change's own paths have +65.0 ps
          of hold
   M3     The change's GDS differs from the spare base's on M1 to M5 and V1 to    compare_gds and gds_cases, cda711b;
          V4 alone; the comparison fails on the spare base against release 1.1    sign-off frozen, cda711b
          (18 base layers) and on edited copies with a shape on the fin layer,
          M7 or V6; the frozen check holds base layers and V6 to M9
   M4     The LLR and register groups hold SDFHx4, the others SDFHx1              plan, Table 17; check_layout, cda711b
   M5     CI with the change's bench and mutants, the spare base's design check   .ci/run, cda711b and 971cffd
          and the proof of the change's synthesis as a fourth job passed in
          17 min 39 s; that job ended 6 min after the start. With the spare
          base's early check in dmap_asap7's job, 20 min 5 s beside a release
          run and 18 min 55 s on an idle machine (640df84)
   =====  ======================================================================  ========================================

Release 1.5 review
==================

The plan of the low-power derivative (plan, section 13) was reviewed against the specification,
the released design and the plan, across ordinary operation, limits and mode changes, and
budgets. The like-for-like power comparison (the same bench, workload, cases, period, mode and
corner; sign-off's power counts no glitches and no fill in either release) was found sound.
Table 15 lists the findings in the same form as Table 1.

.. table:: Table 15. Findings of the release 1.5 review.

   =====  ============================================  ==========  ======================================  ============================================
   Item   Failing case                                  Severity    Fix                                     Covered by
   =====  ============================================  ==========  ======================================  ============================================
   P1     Release 1.2's fill took slow setup from       high        Accept a lever only on a routed,        The clock check and check_timing with the
          +0.088 to +0.057 ns and clock-tree slew                   filled candidate that passes the        fill on every accepted candidate and on
          from 0.170 to 0.184 ns. A tree built to                   clock check and check_timing with the   the final layout; the slow view's
          0.19 ns passes before the fill and reads                  fill; build the tree to 0.18 ns and     minimum period in the model check.
          about 0.206 ns after it, against 0.20 ns;                 keep sign-off setup at +0.06 ns or
          downsizing to +0.020 ns at sign-off gives                 more before the fill; the ring terms'
          about -0.011 ns with the fill. The ring                   gain joins the speed-mapped cones.
          terms' gain lost 0.022 ns to the fill.
   P2     The chip delays its registers that exchange   high        clk and pclk insertion in the views     A comparison of the derivative's view
          data with the macro by the views' insertion               within 30 ps of release 1.2's at        arcs with release 1.2's at the three
          delay. A tree one level shorter moves it by               slow, typical and fast; a faster tree   corners, seen failing on an edited view;
          about 0.2 ns at slow and 0.09 ns at fast,                 is padded at the root.                  the release and integration notes.
          which block sign-off and the model check,
          judging the macro alone, miss.
   P3     The floorplan check holds synthesized cells   medium      Synthesis levers stay within the        The floorplan check at synthesis and
          to 62% within 1.5 points, and release 1.2                 band, checked at synthesis before       placement of the derivative; the
          stands at 61.1%, so a 3% cut of synthesized               layout; the levers after placement      density lines of its filled layout.
          area gives about 59.3% and fails. Each 1%                 change placed area freely; under 38%
          of placed area removed costs about 0.37                   Activ the fill adds Activ in the core.
          points of Activ, and about 8% takes it
          under 38%.
   P4     The placement repair, the tree stage and      medium      A first commit adds level hooks whose   The rebuild of the released layouts with
          the global route's repair are shared                      defaults keep today's commands, and     their hashes after the hook commits; the
          scripts, the route's repair upsizes what                  the released layouts are rebuilt to     release run from a fresh clone.
          sizing gave back, and synthesis has no                    the same final DEFs before any lever;
          mapping option; editing them changes                      the derivative is signed off after
          released DEFs. make signoff signed derived                release 1.2's layout is built.
          levels before the fill, so a derivative
          whose frozen table reads release 1.2's DEF
          would fail on a clean checkout.
   P5     CI had about a minute to spare (17 min 39 s   medium      The derivative's jobs run in the        .ci/run on a fresh clone, timed, in the
          to 18 min 55 s idle); the derivative's                    threads that the grade's and the        release notes.
          synthesis, equivalence, placement and early               change's jobs free after 5 to 6
          check added to the IHP job pass 20 minutes.               minutes; dmap_ihp_eco's bench, mutants
                                                                    and coverage stand for it while its
                                                                    sources are release 1.1's; CI is
                                                                    timed idle before the first lever
                                                                    and at the release.
   P6     The RTL change (plan, section 13.3, lever     medium      Re-tune the tree with the gates in      The insertion check on the filled views;
          6) puts 1,173 table bits behind twelve new                place: the new gates' clock pins at     the review's lockstep and proofs below.
          gates. Built with the derivative's tree                   the level of the other gates, then
          settings, the tree is a level deeper and                  pads at the roots; else the chip's
          about 0.25 ns later at the slow corner, so                insertion figure has to change.
          the views' clk insertion lies 269, 145
          and 82 ps over release 1.2's at slow,
          typical and fast.
   =====  ============================================  ==========  ======================================  ============================================

The RTL change was reviewed before its layout run by the same method: its
gates' enables against every load condition of their registers (clears,
writes, swaps, either reset, the first cycle after each), a side-by-side
simulation of release 1.1 and the patched RTL comparing every port and every
gated register at every edge of both clocks (72 seeded runs with random
resets, scan windows and clock ratios: no difference), a register-by-register
proof of the patched synthesis against release 1.1's RTL with scan_en held
at 0 and left free, twelve mutants that narrow an enable (all killed by the
bench), the crossings into the shadow gate's enable, and the gates' enable
timing at the slow and fast corners. P6 is the only finding.

The load enables that the gates imply were later taken out of the patch
(runs/power.rst, section 10). That change was checked by the bench,
coverage and mutants on the patched copy, by the equivalence of its
synthesis with the patched RTL, and by a proof at every port against
release 1.1's RTL with scan_en held at 0. The register-by-register proof
with scan_en left free no longer holds for those registers: with scan_en at
1 their gate opens and the RTL loads them, where release 1.1 holds them, and
in the layout their scan flip-flops take the scan input instead, which the
scan shift simulation covers.

Table 16 gives the result of each test or run of Table 15.

.. table:: Table 16. Results of the release 1.5 review.

   =====  ======================================================================  ========================================
   Item   Result                                                                  Run
   =====  ======================================================================  ========================================
   P1     Every candidate was routed, filled and checked. The current layout (J)  runs/power.rst, sections 7 to 11;
          passes the clock check with the fill (slew 0.177 ns at the slow         check_timing and own_checks, 2fcd38a
          corner, 0.18 ns aim before it) and check_timing with the fill (setup
          +0.165 ns slow, hold +0.036 ns fast, both modes), and sign-off setup
          before the fill is +0.187 ns, over the +0.06 ns margin. Candidates
          that missed setup with the fill (by 0.013 and 0.002 ns) or the clock
          slew with it (F, 0.200 ns on two pins) were not taken
   P2     The insertion check fails at slow. The current layout (J) keeps clk     runs/power.rst, section 11;
          within 36.7 / 24.7 / 25.9 ps of release 1.2's at slow / typical /       pending row dmap_ihp_lp_insertion;
          fast and pclk within 10.8 / 6.4 / 7.7 ps; at slow its rising            2fcd38a
          arrivals spread 61 ps wider than release 1.2's. The check fails on
          edited views and passes on the view itself
   P3     The RTL patch's synthesis fills 60.0% of the core once the load         check_floorplan, 79c262b;
          enables that its gates imply are gone (60.9% with them, 60.8% for       runs/power.rst, sections 5, 6 and 10;
          release 1.2), under the band's 60.5%: missed, and no logic is kept to   pending row dmap_ihp_lp_utilization
          meet it. The synthesis levers were not taken; Activ with the fill is
          40.9%
   P4     The hook commits left all eight released final DEFs unchanged; the      runs/power.rst, section 1; release
          derivative is signed off after release 1.2 in make signoff, and the     run of 35cb5c5
          release run from a fresh clone rebuilt all nine layouts in that order
   P5     CI with the derivative's job took 19 min 24 s on an idle machine        .ci/run, 34add00 and 11c3425
          before the first lever (its job ended 13.5 min after the start), and
          17 min 27 s on 11c3425 with no other run on the machine
   P6     The new gates' later tree is answered by size 4 cluster drivers and     runs/power.rst, sections 8 and 11
          padded early leaves under the builder's size 16 root (clk 36.7 ps off
          release 1.2's at slow on J); the rest stands under P2
   =====  ======================================================================  ========================================
