.. ---------------------------------------------------------------------------
.. eco.rst    Release 1.1 ECO on both released layouts
.. ---------------------------------------------------------------------------

=====================================
Hasselt-DMAP: release 1.1 ECO
=====================================

Release 1.1 adds LLR_FORMAT (plan, section 9) to both release 1.0 layouts by
a functional ECO. The RTL, model, bench and cases of release 1.0 are not
touched: eco/ holds the change as patches, which make applies to a copy of
the sources for each level. The ECO stage (flow/LEVEL/eco.tcl with
flow/lib/eco.tcl) starts from the routed release 1.0 database of the frozen
flow, whose final DEFs are unchanged by this work (sha256 ce1af379 and
b0a2fb5d, as in the release run of release 1.0). Figures in sections 3 to 5
are from the ECO layouts of commit 05ce956's flow; the sign-off runs are in
section 8.

1 Failed runs
=============

The first ECO layout of dmap_asap7 lost 199 ps of setup on paths of the
ring terms (WNS -181.9 ps at SS against +17.1 ps for release 1.0, from the
flow's own extraction). The splice had moved the first pin of the scan path
after the neighbour flop onto the new flop's output, and on that path the
pin was the input of an inverter that also drives logic of the ring terms::

   u_core/u_llr/active_negate$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_R)   229.7  426.4
   u_core/u_ring_terms/_09063_/Y (INVx3_ASAP7_75t_SL)                 16.0  442.5

The splice now cuts the chain at the scan input of the next element, so
that buffers and inverters shared with logic stay where they are. Timing
then equalled release 1.0's.

The next dmap_asap7 netlist failed equivalence on three registers::

   fail registers: 3 of 8918 registers' next states differ from the synthesised netlist:
        u_core.u_apb.read_data[0], u_core.u_apb.read_error, u_core.u_config.shadow_llr_negate

The word decode took address bits 3 and 2 for 0x018, whose bits are 4 and
3, so it decoded 0x00C. With the decode mended, sign-off's equiv and rtl
checks pass on both levels.

The first complete dmap_asap7 layout failed the electrical check on the
active copy's output, which crosses the LLR stage to the five sign gates and
a 63 um scan hop::

   fail slew/func/SS: 8 pins over; worst u_core/g_pair[1].g_unit[1].u_unit/u_select_cut/q[7]$_DFF_P_/SI
        0.4313 ns (at most 0.32), eco_format_sign_gate_1/B 0.4264 ns (at most 0.32)

The new flops of dmap_asap7 are now SDFHx4, and the check passes.

2 Change
========

Table 1 gives the cells that the ECO added at each level. Every signal is
tapped at a copy with room for a load. On dmap_ihp, commit_pending had no
inverted copy, so an inverter beside the write enable gives one, and the
clock leaves of the active scale and the LLR_SCALE shadow register hold 8
loads each, so a twin of each leaf's buffer on the same parent net clocks
the new flop. No net was full where a tap was needed, so no buffer took
over a load.

.. table:: Table 1. Cells added.

   ============================================  ============  ============
   Function                                      dmap_asap7    dmap_ihp
   ============================================  ============  ============
   Shadow and active flip-flops                  2             2
   Word decode of 0x018                          5             6
   Access, write enable and its complement       5             2
   Shadow and active copy logic                  6             6
   Sign gates                                    5             5
   Read data bit 0                               2             2
   Refusal term                                  3             3
   Inverter for a missing polarity               \-            1
   Clock leaf buffers                            \-            2
   Total                                         28            29
   ============================================  ============  ============

The frozen comparison of sign-off against the release 1.0 final DEF::

   PASS  frozen       5 of 5 items passed
        pass ports: 0 changes
        pass pins: 0 changes
        pass pin_order: 0 changes
        pass outline: 0 changes
        pass placement: 0 changes
   figures: cells_added=28 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=67

These are dmap_asap7's figures in its record run of section 8; dmap_ihp
gives cells_added=29 and nets_rerouted=74, with the rest 0. Fill
was removed only where the new cells went and placed again after routing.

3 Scan and clocks
=================

Each new flop is clocked from its role's leaf, never from one below a clock
gate (finding E1). On dmap_ihp both join the chain right after a scale
register of their role: the shadow copy after
u_core/u_config/shadow_llr_scale[0] and the active copy after
u_core/u_llr/active_scale[0], in chains 1 and 4, which then hold 856
flops against 855. On dmap_asap7 the LLR_SCALE shadow and active registers
lie in chains of 1114 flops and two chains hold 1113, so a splice there
would have left the chains two flops apart. The new flops join the two
shorter chains at the nearest clk flop instead, after
u_core/u_config/shadow_label16[6] (10.5 um away) and
u_core/u_cordic/fe_valid (63.0 um away), and every chain then holds 1114.
All four neighbours are on clk (finding E2). make eco_guards shows that the
procedures stop on a gated leaf and on a pclk neighbour, on both levels::

   PASS  gated_leaf   eco: guard_gated_leaf is not clocked straight from a port
   PASS  pclk_hop     eco: scan neighbour u_core/u_apb/hold_wdata[0]$_DFFE_PP_ of guard_pclk_hop is on pclk, not clk

4 Timing before and after
=========================

Table 2 gives sign-off's worst slacks of release 1.0 (record runs on
3807990) and of the ECO layouts (record runs on 2f18c4e, section 8).

.. table:: Table 2. Worst slack before and after the ECO.

   ==========  =============  ===========  ===========
   Level       Check          Release 1.0  ECO
   ==========  =============  ===========  ===========
   dmap_asap7  setup, SS      +22.0 ps     +22.0 ps
   dmap_asap7  hold, FF       +4.0 ps      +4.0 ps
   dmap_ihp    setup, slow    +0.088 ns    +0.088 ns
   dmap_ihp    hold, fast     +0.031 ns    +0.031 ns
   ==========  =============  ===========  ===========

5 Paths through the changed logic
=================================

The ECO stage reports the worst paths through the new gates in each mode
and corner (reports/6_eco_paths.txt, from OpenROAD's extraction with the
same rules as sign-off). Table 3 gives the worst of each kind.

.. table:: Table 3. Worst paths through the new gates.

   ==========  ==================  ============================================  ===========
   Level       Check               Endpoint                                      Slack
   ==========  ==================  ============================================  ===========
   dmap_asap7  setup, SS, clk      u_core/u_apb/read_data[0] D                   +252.6 ps
   dmap_asap7  setup, SS,          u_core/u_apb/read_data[0] D, from             +140.9 ps
               crossing            hold_address[5]
   dmap_asap7  hold, FF            u_core/u_llr/g_llr[3].u_product/q[17] D       +29.8 ps
   dmap_ihp    setup, slow, clk    u_core/u_llr/active_negate D                  +2.290 ns
   dmap_ihp    setup, slow,        u_core/u_apb/read_data[0] D                   +1.406 ns
               crossing
   dmap_ihp    hold, fast          u_core/u_apb/read_data[0] D                   +0.345 ns
   ==========  ==================  ============================================  ===========

The crossing paths run from the pclk holding registers under their
set_max_delay. No path through the change comes near the worst of its
level.

6 Verification
==============

The patched bench keeps the ten runs of release 1.0 and extends six of
them: registers (LLR_FORMAT's reset value, read-back and refusal while a
commit is pending), commit (NEGATE switched on and off at a flagged symbol
of each modulation in a full-rate stream), extreme (every case symbol of
every table set again with NEGATE set, 9,758 saturated and 875 zero LLRs
among the words), reset_core (rst_n in mid-traffic with NEGATE set in both
copies), reset_apb (presetn trials with NEGATE set, which stays set) and
workload (a second pass with NEGATE set). The expected words with NEGATE set
come from the patched model for the default and saturate sets, and the
bench negates the others itself. The patched bench was run on copies of the
patched RTL with one fault each (NEGATE never applied, one LLR left alone,
ones' complement, no refusal while pending, the active copy under either
clock gate, no clear of either copy, presetn clearing either copy, the IHP
bypass removed, a late load), in the simulator and, for 15 of them, in the
sign-off command's Verilator build; each fault failed at least one run, the
active copy under the first clock gate only in reset_core. The release 1.0
bench on the patched RTL fails registers, as finding E4 predicts.

Table 4 gives the bench, mutant and coverage figures of the sign-off runs
of section 8.

.. table:: Table 4. Bench, mutants and coverage of the patched RTL.

   ==============  ============  ============  ============  ============
   Configuration   Bench runs    Mutants       Control       Lines /
                                                             branches
   ==============  ============  ============  ============  ============
   dmap_asap7_eco  10 of 10      30 of 30      18 of 20      99.6% /
                                                             96.9%
   dmap_ihp_eco    10 of 10      30 of 30      17 of 20      99.6% /
                                                             97.0%
   ==============  ============  ============  ============  ============

The surviving control mutants are those of release 1.0 (dmap_apb.sv:95 and
:61 on both levels, the hold_wdata condition on dmap_ihp).

7 Views and own checks
======================

``make views handoff ECO=1`` built the views of both ECO layouts, and every
own check passed on them: the scan shift through all eight chains (1,179
bits a chain on dmap_asap7, with the chain lengths of the ECO's own chain
report), the four-state check, the reset paths of the final netlists, the
clock check (insertion 217.5 ps and skew 61.9 ps at SS on dmap_asap7,
1.568 ns and 0.289 ns at slow on dmap_ihp, clock slew 61.9 ps and
0.170 ns), the floorplan check on the final DEF, the layout check with the
release 1.0 abstract's pins and size, the thirteen edited abstracts (the
new one with a release pin moved fails the release comparison), and the
model check of a four-instance column::

   PASS  release pins     187 pins and the size of dmap_asap7.lef, all equal
   PASS  case release_moved FAIL  release pins     187 pins and the size of release_moved.lef, 1 differ: ['s_axis_tdata[0] drawn otherwise']
   PASS dmap_asap7 SS: largest difference 1.1 ps over 1216 slacks, at most 5 ps, least period margin 21.9 ps (clk)
   PASS dmap_ihp slow: largest difference 6.9 ps over 1216 slacks, at most 30 ps, least period margin 87.6 ps (clk)

8 Sign-off runs
===============

``signoff run --record`` of both ECO configurations on commit 2f18c4e,
with the ECO layouts of that commit, gave SIGNOFF PASS with nothing
pending, and wrote their figures to runs/signoff.csv. The lines of
dmap_asap7_eco::

   PASS  rebuilt      4 of 4 items passed, 0 s
   PASS  lock         2 of 2 items passed, 1 s
   PASS  frozen       5 of 5 items passed, 110 s
   PASS  equiv        5 of 5 items passed, 211 s
   PASS  electrical   13 of 13 items passed, 279 s
   PASS  slack        36 of 36 items passed, 280 s
   PASS  bench        14 of 14 items passed, 794 s
   PASS  rtl          6 of 6 items passed, 820 s
   PASS  gatesim      20 of 20 items passed, 825 s
   PASS  drc          3 of 3 items passed, 847 s
   PASS  mutants      2 of 2 items passed, 898 s
   PASS  goals        10 of 10 items passed, 0 s
   SIGNOFF PASS dmap_asap7_eco: 29 passed; not applicable: macros, antenna, levels, faults, record

and of dmap_ihp_eco::

   PASS  frozen       5 of 5 items passed, 197 s
   PASS  electrical   19 of 19 items passed, 176 s
   PASS  slack        36 of 36 items passed, 177 s
   PASS  gatesim      20 of 20 items passed, 981 s
   PASS  mutants      2 of 2 items passed, 1048 s
   PASS  drc          3 of 3 items passed, 1416 s
   SIGNOFF PASS dmap_ihp_eco: 30 passed; not applicable: macros, levels, faults, record

Table 5 gives the main figures beside those of release 1.0 (record runs on
3807990).

.. table:: Table 5. Main figures, release 1.0 and 1.1.

   ====================  ==============  ==============  ==============  ==============
   Figure                dmap_asap7      dmap_asap7_eco  dmap_ihp        dmap_ihp_eco
   ====================  ==============  ==============  ==============  ==============
   Setup, slow corner    +22.0 ps        +22.0 ps        +0.088 ns       +0.088 ns
   Hold, fast corner     +4.0 ps         +4.0 ps         +0.031 ns       +0.031 ns
   Cell area             7,455.6 um2     7,459.4 um2     1,034,235 um2   1,034,690 um2
   Power, workload       28.4 mW         28.3 mW         107.4 mW        107.3 mW
   Static IR drop        1.10%           1.09%           0.25%           0.25%
   Latency 16 / 32APSK   30 / 32         30 / 32         22 / 24         22 / 24
   ====================  ==============  ==============  ==============  ==============

The workload of release 1.1 runs a second pass with NEGATE set, so its
activity, and the power from it, differ a little from release 1.0's.

9 Not checked
=============

The extra DRC rules of IHP ran in the record run (as in release 1.0), and
metal density was not checked. The ECO adds no new kind of cell, wire or
via, so the release 1.0 DRC coverage (36 of 130 windows on ASAP7) applies
as it did. Hold of the scan hops into and out of the new flops is judged
by sign-off's shift mode; the ECO stage's own path report does not list
them, since it follows only the new gates.

10 Release run
==============

``make signoff SIGNOFF_FLAGS=--release`` ran from a fresh clone of commit
6a3eef5 with an empty build folder and eight threads. It rebuilt both
release 1.0 layouts and both ECOs to GDS, built the views, ran the four
sign-off configurations with the release bars and every own check, and
passed in 67 min 30 s of wall time (make ci ran beside it for its first
16 minutes)::

   SIGNOFF PASS dmap_asap7: 29 passed; not applicable: frozen, macros, antenna, levels, faults
   SIGNOFF PASS dmap_asap7_eco: 30 passed; not applicable: macros, antenna, levels, faults
   SIGNOFF PASS dmap_ihp: 30 passed; not applicable: frozen, macros, levels, faults
   SIGNOFF PASS dmap_ihp_eco: 31 passed; not applicable: macros, levels, faults
   dmap_asap7: 0 guard cases failed
   dmap_ihp: 0 guard cases failed

The lock and the record (19 of 19 figures) passed in each. The four final
DEF files were equal byte for byte to those of the record runs
(ce1af379, 0a93553d, b0a2fb5d and d6bbf56a by sha256), and no own check
failed.
