.. ---------------------------------------------------------------------------
.. resets.rst    Reset assertion paths before and after resynchronization
.. ---------------------------------------------------------------------------

=======================
Hasselt-DMAP: resets
=======================

The second review of the plan (doc/design_review.rst, S1 to S4) found that a
reset's asynchronous assertion reached the synchronous clears and the APB
bridge's core-in-reset status straight from the asynchronously set flops of
the reset synchronizers. RTL simulation clears every flop on one edge, and
static timing has no launch edge for a reset port, so neither showed it.

1 Check
=======

scripts/check_reset_paths.tcl (``make check_reset_paths``) times rst_n and
presetn through the set and clear arcs of the synchronizer flops and lists
every register data pin behind them. Only the synchronizers' own pins and the
data pin of the first resynchronizing flop may be reached. It was run on the
synthesized netlists of commit e4e9b4c and of cbedc71, and on the final
netlists of c411271.

.. table:: Table 1. Register pins reached by each reset's assertion.

   ==========  ======================  ======================  ======================
   Level       Netlist                 rst_n, outside the      presetn, outside the
                                       synchronizers           synchronizers
   ==========  ======================  ======================  ======================
   dmap_asap7  synthesis, e4e9b4c      1,400 (40 in the APB    65 (all in the APB
                                       bridge)                 bridge)
   dmap_ihp    synthesis, e4e9b4c      1,354 (40 in the APB    65
                                       bridge)
   dmap_asap7  synthesis, cbedc71      0                       0
   dmap_ihp    synthesis, cbedc71      0                       0
   dmap_asap7  final, c411271          0                       0
   dmap_ihp    final, c411271          0                       0
   ==========  ======================  ======================  ======================

The failing lines on dmap_asap7 at e4e9b4c read::

    FAIL  rst_n endpoints            1407 reached, 1400 outside the synchronizers
    FAIL  presetn endpoints          71 reached, 65 outside the synchronizers

2 Fix
=====

Each reset synchronizer now ends in two flops of its clock without
asynchronous reset (commit cbedc71), and these drive the clears and the
status. Clears take hold two edges later than before and end two edges
later, and the interface document gives the new figures and a minimum rst_n
of 5 pclk cycles.

The first layout after the change failed the crossing check on dmap_asap7.
The scan stitch had ended the pclk group of chain 3 on the APB reset's new
first output flop, which so drove a lockup latch besides its second stage::

    fail synchroniser/rst_n: presetn to u_core.u_apb_reset.u_output_sync.stage1:
    stage 1 of 2 (...) must feed one flip-flop of its own clock and nothing else,
    and feeds scan_lockup_3_1, u_core.u_apb_reset.u_output_sync.q

The stitch kept only a chain's last flop off a synchronizer's first stage,
and its pattern missed the escaped names that the database returns. Commit
98180da applies the rule to every clock group and matches the escaped names,
and the floorplan check now covers the flop before each lockup latch. The
crossing check then passed on both levels.

3 Cost
======

The six new flops and the changed clear nets cost little. Table 2 compares
the sign-off figures of the layouts before and after.

.. table:: Table 2. Sign-off figures before and after.

   ==========================  =================  =================  =================  =================
   Figure                      dmap_asap7 before  dmap_asap7 after   dmap_ihp before    dmap_ihp after
   ==========================  =================  =================  =================  =================
   Synthesized cells           45,404             45,857             63,166             63,128
   Setup WNS, slow corner      +29.3 ps           +20.1 ps           +0.047 ns          +0.035 ns
   Hold WNS, fast corner       +4.3 ps            +3.5 ps            +0.068 ns          +0.066 ns
   Die area                    11,291 um2         11,549 um2         1.4966 mm2         1.4966 mm2
   ==========================  =================  =================  =================  =================

The figures before are those of runs/signoff.rst (e1e7361 and 360c106), and
the ones after come from the whole sign-off runs of 05e56ec recorded there.
