.. ---------------------------------------------------------------------------
.. index.rst    Table of runs
.. ---------------------------------------------------------------------------

======================
Hasselt-DMAP: runs
======================

Table 1 lists every run that decided something. Slack is at the slow corner on
the functional constraints, hold at the fast corner. A dash marks a figure that
the stage does not give yet.

.. table:: Table 1. Runs.

   ==========  =======  ==============  ===========  =========  =========  =========  ========  ======  ===============  ====================
   Date        Commit   Level           Stage        WNS        TNS        Hold       Overflow  DRC     Cell area        Record
   ==========  =======  ==============  ===========  =========  =========  =========  ========  ======  ===============  ====================
   2026-12-25  732a954  dmap_asap7 N8   synthesis    +8.7 ps    0          \-         \-        \-      6,435 um2        synthesis.rst
   2026-12-25  732a954  dmap_asap7 N11  synthesis    +3.9 ps    0          \-         \-        \-      8,087 um2        synthesis.rst
   2026-12-25  732a954  dmap_ihp N8     synthesis    +0.130 ns  0          \-         \-        \-      860,483 um2      synthesis.rst
   2026-12-25  732a954  dmap_ihp N11    synthesis    +0.054 ns  0          \-         \-        \-      1,073,854 um2    synthesis.rst
   2026-12-25  9329657  dmap_asap7      placement    -255 ps    \-         \-         \-        \-      \-               placement.rst
                                        no repair
   2026-12-25  9329657  dmap_ihp        placement    -0.35 ns   \-         \-         \-        \-      \-               placement.rst
                                        no repair
   2026-12-25  9329657  dmap_asap7      placement    +10.9 ps   0          \-         \-        \-      7,248 um2        placement.rst
   2026-12-25  9329657  dmap_ihp        placement    +0.194 ns  0          \-         \-        \-      996,606 um2      placement.rst
   2026-12-25  991ab56  dmap_asap7      routed       +27.3 ps   0          +5.5 ps    0         0       7,442 um2        routing.rst
   2026-12-25  991ab56  dmap_ihp        routed       +0.109 ns  0          +0.068 ns  0         0       1,027,047 um2    routing.rst
   2026-12-25  e1e7361  dmap_asap7      sign-off     +29.3 ps   0          +4.3 ps    0         0       7,443 um2        signoff.rst
   2026-12-25  360c106  dmap_ihp        sign-off     +0.047 ns  0          +0.068 ns  0         0       1,027,056 um2    signoff.rst
   2026-12-25  cbedc71  dmap_asap7      synthesis    +3.1 ps    0          \-         \-        \-      6,465 um2        resets.rst
   2026-12-25  cbedc71  dmap_ihp        synthesis    +0.113 ns  0          \-         \-        \-      861,193 um2      resets.rst
   2026-12-25  c411271  dmap_asap7      routed       +15.8 ps   0          +3.9 ps    1 track   0       \-               resets.rst
   2026-12-25  c411271  dmap_ihp        routed       +0.052 ns  0          +0.068 ns  1 track   0       \-               resets.rst
   2026-12-25  05e56ec  dmap_asap7      sign-off     +20.1 ps   0          +3.5 ps    \-        0       7,437 um2        signoff.rst
   2026-12-25  05e56ec  dmap_ihp        sign-off     +0.035 ns  0          +0.066 ns  \-        0       1,033,700 um2    signoff.rst
   2026-12-25  eaf8e7b  dmap_ihp        grt trial    \-         \-         \-         3 tracks  \-      \-               closure.rst
                                        stopped
   2026-12-25  cf61297  dmap_ihp        grt trial    \-         \-         \-         1 track   \-      \-               closure.rst
                                        stopped
   2026-12-25  fc2c6ad  dmap_asap7      routed       +17.1 ps   0          +5.2 ps    0         0       \-               closure.rst
   2026-12-25  fc2c6ad  dmap_ihp        routed       +0.177 ns  0          +0.066 ns  0         0       \-               closure.rst
   2026-12-25  3807990  dmap_asap7      sign-off     +22.0 ps   0          +4.0 ps    \-        0       7,456 um2        signoff.rst
   2026-12-25  3807990  dmap_ihp        sign-off     +0.088 ns  0          +0.031 ns  \-        0       1,034,235 um2    signoff.rst
   2026-12-25  \-       dmap_asap7 ECO  trial        -181.9 ps  -6,651 ps  -3.9 ps    \-        0       \-               eco.rst
                                        stopped
   2026-12-25  \-       dmap_asap7 ECO  equiv trial  \-         \-         \-         \-        \-      \-               eco.rst
                                        failed
   2026-12-25  9c98ce5  dmap_asap7 ECO  sign-off     +22.0 ps   0          +4.0 ps    \-        0       \-               eco.rst
                                        slew failed
   2026-12-25  2f18c4e  dmap_asap7 ECO  sign-off     +22.0 ps   0          +4.0 ps    \-        0       7,459 um2        eco.rst
   2026-12-25  2f18c4e  dmap_ihp ECO    sign-off     +0.088 ns  0          +0.031 ns  \-        0       1,034,690 um2    eco.rst
   2026-12-25  6a3eef5  all four        release      as above   0          as above   \-        0       as above         eco.rst
   2026-12-26  401467a  dmap_ihp fill   fill stage   +0.141 ns  0          +0.064 ns  \-        \-      \-               fill.rst
   2026-12-26  401467a  dmap_ihp fill   sign-off     +0.088 ns  0          +0.031 ns  \-        12,522  1,034,690 um2    fill.rst
   2026-12-26  197ec21  dmap_ihp fill   sign-off     +0.088 ns  0          +0.031 ns  \-        0       1,034,690 um2    fill.rst
   2026-12-26  197ec21  all five        release      as above   0          as above   \-        0       as above         fill.rst
   2026-12-26  fc2c6ad  dmap_asap7      timed at     -64.2 ps   -18,510    \-         \-        \-      \-               speed_grade.rst
                        release 1.0     0.8 ns                  ps
   2026-12-26  6565cb6  dmap_asap7      placement    +4.5 ps    0          \-         \-        \-      7,479 um2        speed_grade.rst
                        fast
   2026-12-26  6565cb6  dmap_asap7      routed       +21.8 ps   0          +5.1 ps    0         0       7,692 um2        speed_grade.rst
                        fast
   2026-12-26  \-       dmap_asap7      ECO trial    +21.8 ps   0          +6.3 ps    \-        \-      \-               speed_grade.rst
                        fast            reverted
   2026-12-26  3921184  dmap_asap7      sign-off     +25.0 ps   0          +4.9 ps    \-        0       7,692 um2        speed_grade.rst
                        fast
   2026-12-26  023e893  dmap_asap7      ECO stage    +21.8 ps   0          +8.1 ps    \-        0       \-               speed_grade.rst
                        fast
   2026-12-26  be0801e  dmap_asap7      sign-off     +25.0 ps   0          +7.2 ps    \-        0       7,698 um2        speed_grade.rst
                        fast
   2026-12-26  26f3ae0  all six         release      as above   0          as above   \-        0       as above         speed_grade.rst
   2026-12-26  \-       dmap_asap7      spare stage  \-         \-         \-         0         8 pins  \-               spares.rst
                        spare           1, stopped
   2026-12-26  \-       dmap_asap7      spare stage  \-         \-         \-         0         78      \-               spares.rst
                        spare           3
   2026-12-26  f1da745  dmap_asap7      spare stage  +17.1 ps   0          +3.9 ps    0         0       \-               spares.rst
                        spare           4
   2026-12-26  fff86c7  dmap_asap7      metal stage  +17.1 ps   0          +3.9 ps    0         0       \-               spares.rst
                        metal
   2026-12-26  cda711b  dmap_asap7      sign-off     +22.0 ps   0          +4.0 ps    \-        0       7,559 um2        spares.rst
                        spare
   2026-12-26  cda711b  dmap_asap7      sign-off     +22.0 ps   0          +4.0 ps    \-        0       7,559 um2        spares.rst
                        metal
   2026-12-26  cb6694d  all eight       release      as above   0          as above   \-        0       as above         spares.rst
   2026-12-26  faf8919  all eight       rebuild      as above   0          as above   \-        \-      as above         power.rst
   2026-12-26  34add00  dmap_ihp_lp     grt          \-         \-         \-         1 track   \-      \-               power.rst
                        released
                        settings
   2026-12-26  \-       dmap_ihp_lp     routed,      +0.085 ns  0          \-         0         0       \-               power.rst
                        L1b             filled
   2026-12-26  \-       dmap_ihp_lp A   routed,      +0.173 ns  0          +0.067 ns  0         0       \-               power.rst
                                        filled
   2026-12-26  \-       dmap_ihp_lp B   routed,      +0.140 ns  0          +0.081 ns  0         0       \-               power.rst
                                        filled
   2026-12-26  \-       dmap_ihp_lp D   routed,      +0.109 ns  0          \-         0         0       \-               power.rst
                                        filled
   2026-12-26  3684b61  dmap_ihp_lp E   routed,      +0.097 ns  0          +0.081 ns  0         0       \-               power.rst
                                        filled
   2026-12-26  10e9dcc  dmap_ihp_lp     sign-off     +0.026 ns  0          +0.066 ns  \-        0       1,034,192 um2    power.rst
   2026-12-27  \-       dmap_ihp_lp X5  routed,      +0.127 ns  0          \-         0         0       \-               power.rst
                                        filled
   2026-12-27  \-       dmap_ihp_lp     grt          \-         \-         \-         1 track   \-      \-               power.rst
                        155 pads
   2026-12-27  cf33c8e  dmap_ihp_lp F   routed,      +0.211 ns  0          \-         0         0       \-               power.rst
                                        filled
   2026-12-27  6a0a1e9  dmap_ihp_lp F   sign-off     +0.145 ns  0          +0.068 ns  \-        0       1,031,728 um2    power.rst
   2026-12-27  22a2c63  dmap_ihp_lp G   routed,      +0.234 ns  0          +0.073 ns  0         0       \-               power.rst
                                        filled
   2026-12-27  2435205  dmap_ihp_lp G   sign-off     +0.160 ns  0          +0.052 ns  \-        0       1,034,085 um2    power.rst
   2026-12-27  6a0a1e9  seven of nine   release,     as above   0          as above   \-        0       as above         release.rst
                                        cut off
   2026-12-27  5c60265  dmap_ihp_lp     synthesis    +0.040 ns  0          \-         \-        \-      859,147 um2      power.rst
   2026-12-27  eb96d5d  dmap_ihp_lp     synthesis    +0.050 ns  0          \-         \-        \-      846,091 um2      power.rst
   2026-12-27  79c262b  dmap_ihp_lp I   routed,      +0.207 ns  0          +0.047 ns  0         0       \-               power.rst
                                        filled
   2026-12-27  79c262b  dmap_ihp_lp I   sign-off     +0.123 ns  0          +0.035 ns  \-        0       1,027,565 um2    power.rst
   2026-12-27  35cb5c5  all nine        release      as above   0          as above   \-        0       as above         release.rst
   2026-12-27  \-       dmap_ihp_lp K0  routed,      +0.218 ns  0          +0.059 ns  0         0       \-               power.rst
                                        filled
   2026-12-27  \-       dmap_ihp_lp K1  routed,      +0.212 ns  0          +0.071 ns  0         0       \-               power.rst
                                        filled
   2026-12-27  \-       dmap_ihp_lp K2  routed,      +0.226 ns  0          +0.053 ns  0         0       \-               power.rst
                                        filled
   2026-12-27  \-       dmap_ihp_lp K3  routed,      +0.246 ns  0          +0.052 ns  0         0       \-               power.rst
                                        filled
   2026-12-27  \-       dmap_ihp_lp K4  routed,      +0.241 ns  0          +0.039 ns  0         0       \-               power.rst
                                        filled
   2026-12-27  \-       dmap_ihp_lp K5  routed,      +0.235 ns  0          +0.067 ns  0         0       \-               power.rst
                                        filled
   2026-12-27  \-       dmap_ihp_lp K6  routed,      +0.243 ns  0          +0.067 ns  0         0       \-               power.rst
                                        filled
   2026-12-27  \-       dmap_ihp_lp K7  routed,      +0.228 ns  0          +0.068 ns  0         0       \-               power.rst
                                        filled
   2026-12-27  \-       dmap_ihp_lp K8  routed,      +0.251 ns  0          +0.068 ns  0         0       \-               power.rst
                                        filled
   2026-12-27  \-       dmap_ihp_lp K9  routed,      +0.220 ns  0          +0.067 ns  0         0       \-               power.rst
                                        filled
   2026-12-27  94438f6  dmap_ihp_lp J   routed,      +0.224 ns  0          +0.048 ns  0         0       \-               power.rst
                                        filled
   2026-12-27  2fcd38a  dmap_ihp_lp J   sign-off     +0.187 ns  0          +0.040 ns  \-        0       1,031,599 um2    power.rst
   ==========  =======  ==============  ===========  =========  =========  =========  ========  ======  ===============  ====================

Synthesis slack is the synthesis tool's estimate with the layout's buffers;
runs/synthesis.rst gives the slack of the netlists as written too. Routed
figures are the flow's own, after the final stage. The overflow is the
global router's last figure, and detailed routing ended with no violation.
From fc2c6ad on it is the total of the final congestion report of the full
route after repair; the rows before read the last intermediate line of the
first route (runs/closure.rst, section 6). The ECO rows are release 1.1;
the first two ran before the stage was first committed. The fill rows are
release 1.2: the fill stage's slack is from the router's extraction with the
fill, and sign-off's does not read the fill (runs/fill.rst, section 2). The
dmap_asap7_fast rows are the 1.25 GHz grade of release 1.3 at 0.8 ns; its
first row times the release 1.0 layout at that clock, and the ECO trial ran
before the ECO stage was first committed (runs/speed_grade.rst, section 3).
The dmap_asap7_spare and dmap_asap7_metal rows are release 1.4. Their
stage figures are from the router's extraction, hold at the fast corner
being pclk's; the DRC column of the first spare run gives the pins that the
router could not reach (runs/spares.rst, section 3). The dmap_ihp_lp rows are
release 1.5; its candidates' figures are the router's after the final stage
of the routed layout, each then filled and judged by sign-off's power check
(runs/power.rst, section 7), and the rebuild row is that of the level hooks.
The K rows are the trees of runs/power.rst, section 11, laid out from I's
placement with the flow's clock file edited in a scratch folder (hence no
commit) and judged by the insertion check on their views instead.
