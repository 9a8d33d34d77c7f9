.. ---------------------------------------------------------------------------
.. interface.rst    Ports, registers and ordering rules of Hasselt-DMAP
.. ---------------------------------------------------------------------------

==========================
Hasselt-DMAP: interface
==========================

Hasselt-DMAP takes one equalized symbol at a time on a 48-bit AXI4-Stream, computes the max-log
soft decision for every bit of its 16APSK or 32APSK label under a Tikhonov phase-noise model, and
emits five 6-bit LLRs on a 32-bit AXI4-Stream. Its tables are written over APB. This document
specifies what is seen at the ports and registers of both levels, dmap_asap7 and dmap_ihp, which
have the same ports and registers. The arithmetic itself is fixed by the reference model
(model/dmap_model.py) and summarized in the plan.

1 Ports
=======

Table 1 lists the ports. Both streams are valid-only, with no TREADY.

.. table:: Table 1. Ports.

   ==================  ====  =====  =================  =========================================
   Port                Dir   Width  Clock              Description
   ==================  ====  =====  =================  =========================================
   clk                 in    1                         core clock
   rst_n               in    1      async              core reset, active low
   s_axis_tvalid       in    1      clk                input symbol valid
   s_axis_tdata        in    48     clk                input symbol (Table 2)
   m_axis_tvalid       out   1      clk                LLR word valid
   m_axis_tdata        out   32     clk                LLR word (Table 3)
   pclk                in    1                         APB clock, asynchronous to clk
   presetn             in    1      async              APB reset, active low
   psel                in    1      pclk               APB select
   penable             in    1      pclk               APB enable
   pwrite              in    1      pclk               APB direction, 1 for a write
   paddr               in    12     pclk               APB byte address
   pwdata              in    32     pclk               APB write data
   prdata              out   32     pclk               APB read data
   pready              out   1      pclk               APB ready
   pslverr             out   1      pclk               APB error
   scan_en             in    1      clk, pclk          scan shift enable
   test_mode           in    1      static             test mode, bypasses the reset capture
   scan_in             in    8      clk, pclk          scan chain inputs
   scan_out            out   8      clk, pclk          scan chain outputs
   ==================  ====  =====  =================  =========================================

In functional operation scan_en and test_mode are held at 0. The RTL drives scan_out with 0. The
chains are stitched in the layout.

The input word is laid out as Table 2 shows.

.. table:: Table 2. Input word.

   =======  =============  ===============================================================
   Bits     Field          Format
   =======  =============  ===============================================================
   11:0     I              two's complement
   23:12    Q              two's complement
   35:24    phase          unsigned fraction of a turn, LSB 1/4096 turn
   45:36    variance       unsigned phase variance, LSB 2^-12 rad^2
   46       frame start    first symbol of a frame
   47       modulation     0 for 16APSK, 1 for 32APSK
   =======  =============  ===============================================================

The output word is laid out as Table 3 shows. LLR 0 belongs to the first transmitted bit of the
label, which is its most significant bit. A positive LLR favours a 0. For 16APSK, LLR 4 is 0.

From release 1.1, LLR_FORMAT.NEGATE (section 3.2) selects the sign convention. With NEGATE at 1,
each of the five LLR fields is the two's complement negation of its value with NEGATE at 0, so a
positive LLR favours a 1. The negation is exact, since every LLR lies in -31 to +31. LLR 4 of a
16APSK word stays 0, and frame start and modulation are unchanged. With NEGATE at 0 every word
is that of release 1.0.

The metal-only change of release 1.4 (level dmap_asap7_metal) saturates every LLR at magnitude 30,
because the modem's LDPC decoder marks the bits that it knows with magnitude 31. A rounded
magnitude of 30, 31 or more gives 30, and smaller ones are kept, so each field lies in -30 to +30
and never reads +31 or -31. NEGATE still gives the exact negation, and LLR 4 of a 16APSK word stays
0. The spare base (dmap_asap7_spare) keeps release 1.1's word.

.. table:: Table 3. Output word.

   =======  =============  ==================================================  ==================
   Bits     Field          Format, releases 1.0 to 1.3 and dmap_asap7_spare    dmap_asap7_metal
   =======  =============  ==================================================  ==================
   6k+5:6k  LLR k          two's complement, -31 to +31, for k = 0 to 4        -30 to +30
   30       frame start    copied from the symbol                              as release 1.1
   31       modulation     copied from the symbol                              as release 1.1
   =======  =============  ==================================================  ==================

2 Symbol stream
===============

2.1 Acceptance and spacing
--------------------------

The input port register loads s_axis_tvalid and s_axis_tdata at every rising edge of clk. A
symbol in the port register is accepted unless it is too early. It is accepted on the next edge,
which moves it from the port register into the pipeline. With N metric units, a symbol of
P points is folded over F = ceil(P / N) cycles, so F is 2 for 16APSK and 4 for 32APSK at N = 8.
After a symbol of modulation m is accepted, the next symbol is accepted no sooner than F(m)
cycles later. A symbol that comes earlier is dropped: it produces no output, the sticky
STATUS.OVERRUN flag is set and OVERRUN_COUNT advances. A dropped symbol never restarts the
spacing count and never takes a pending commit.

2.2 Output
----------

Every accepted symbol produces exactly one output word, in input order. m_axis_tvalid is high for
exactly one cycle per word. While m_axis_tvalid is low, m_axis_tdata holds the last word sent, and
it is 0 after a core reset until the first word.

2.3 Latency
-----------

Latency counts the clock edges from the edge that loads a symbol into the input port register to
the edge that loads its word into the LLR output register, after which m_axis_tvalid is high.
Table 4 gives the latency of each level, which is exact.

.. table:: Table 4. Latency in clk cycles.

   ==========  ========  ========
   Level       16APSK    32APSK
   ==========  ========  ========
   dmap_asap7  30        32
   dmap_ihp    22        24
   ==========  ========  ========

The specification's bounds are 40 cycles on dmap_asap7 and 28 on dmap_ihp.

3 APB registers
===============

3.1 Transfers
-------------

The slave follows APB3 with wait states. Each transfer passes to the clk domain by a four-phase
request and acknowledge handshake. PREADY is sampled high at the 4th to 9th rising edge of pclk
after the edge that samples the setup phase. PRDATA is valid only in the cycle in which PREADY is
high. A transfer ends with PSLVERR and changes nothing when its address is unmapped or not word
aligned, when it writes a read-only register, when it writes a table, scale or format register or
sets CTRL.COMMIT while a commit is pending, or when the core is in reset (section 5). Bits that a
register does not hold read as 0, and writes to them are ignored. In release 1.0, address 0x018 is
unmapped, so every transfer to it ends with PSLVERR. Release 1.1 maps LLR_FORMAT there, and changes
nothing else in the map.

3.2 Register map
----------------

Table 5 lists the registers. The table, scale and format registers are shadow copies: the
datapath reads an active copy of each, which is loaded from the shadow copy by a commit
(section 4). A read of one of them returns its shadow copy. LLR_FORMAT exists from release 1.1.

.. table:: Table 5. Registers.

   ==============  ================  =====  ======  ==========================================
   Address         Name              Bits   Access  Reset value and meaning
   ==============  ================  =====  ======  ==========================================
   0x000           ID                31:0   RO      0x444D4150
   0x004           CTRL              0      W       COMMIT: writing 1 arms a commit; reads 0
   0x008           STATUS            0      RO      COMMIT_PENDING, 0
   0x008           STATUS            1      RW1C    OVERRUN, sticky, 0; writing 1 clears it and
                                                    OVERRUN_COUNT
   0x00C           OVERRUN_COUNT     15:0   RO      dropped symbols, saturating at 65535, 0
   0x010           NOISE_SCALE       11:0   RW      256
   0x014           LLR_SCALE         7:0    RW      16
   0x018           LLR_FORMAT        0      RW      NEGATE, 0; release 1.1 only (section 1)
   0x040, 0x044    RADIUS16[0..1]    11:0   RW      578, 1647
   0x048, 0x04C    OFFSET16[0..1]    11:0   RW      512, 171
   0x050 to 0x058  RADIUS32[0..2]    11:0   RW      313, 888, 1647
   0x060 to 0x068  OFFSET32[0..2]    11:0   RW      512, 171, 0
   0x100 to 0x13C  LABEL16[0..15]    3:0    RW      12, 14, 15, 13, 0, 1, 3, 2, 6, 7, 5, 4, 10,
                                                    11, 9, 8
   0x180 to 0x1FC  LABEL32[0..31]    4:0    RW      the default labels of the reference model
   ==============  ================  =====  ======  ==========================================

Register k of a table lies at the table's base address plus 4k. Radii are in units of the CORDIC
magnitude (the input LSB times the CORDIC gain of about 1.6468), offsets in 1/4096 turn. Point p
of a ring with p_r points and offset o lies at o plus round(p * 4096 / p_r). Points are numbered
ring by ring from the inner ring: 4 and 12 for 16APSK, 4, 12 and 16 for 32APSK.

4 Commit
========

Writing CTRL with bit 0 set arms a commit and sets STATUS.COMMIT_PENDING. The first symbol with
frame start that is accepted on a later clk edge takes a swap flag down the pipeline. Each stage
that reads a table loads its active copy from the shadow copy as the flagged symbol passes it, so
the flagged symbol and every symbol after it use the new tables, and every symbol before it uses
the old ones. COMMIT_PENDING reads 1 up to and including the cycle in which the flagged symbol's
word has m_axis_tvalid high, and clears on the edge that ends that cycle. Until then, writes to
table, scale and format registers and a second COMMIT end with PSLVERR and change nothing. A
dropped symbol never takes the flag. The active NEGATE is loaded with the active LLR scale, so the
flagged symbol's word is the first in the new sign convention.

5 Resets
========

Each domain has its own active-low reset. A reset synchronizer captures it asynchronously, however
short it is, and releases it after two rising edges of the domain's clock. Two more flops of the
same clock follow, so every clear and status that a reset drives changes only on a rising edge.
A clear takes hold at the third rising edge of its clock after the reset falls, or at the fourth
when the reset falls within a setup time of the first. It ends four rising edges after the reset
rises. Table 6 gives what each reset alone does.

.. table:: Table 6. Resets.

   ========  ==================================================================================
   Reset     Effect
   ========  ==================================================================================
   rst_n     Clears the pipeline (symbols in flight are lost and give no output), the spacing
             count, STATUS, OVERRUN_COUNT and a pending commit, and returns every shadow and
             active table, scale and format to its reset value. m_axis_tvalid and m_axis_tdata are 0
             from the edge at which the clear takes hold. The APB slave sees the core in reset
             from the third rising edge of pclk after rst_n falls (the fourth within a setup
             time). A transfer whose PREADY is sampled low at that edge, and every new one
             until the core leaves reset, ends with PSLVERR. PREADY is then sampled high at
             the second pclk edge after that edge, or at the fourth after the setup phase
             where that is later, which can exceed the transfer time of section 3.1. A
             transfer that ends at that edge or earlier may have ended normally, and whatever
             it wrote is then returned to its reset value by the clear.
   presetn   Clears the APB slave's control state. A transfer in progress is abandoned with no
             response. A write that has already passed to the core lands whole, or not at all,
             never in part, and nothing else in the core changes (LLR_FORMAT included).
   ========  ==================================================================================

The minimum length of rst_n is 5 pclk cycles, which is more than 2 clk cycles at both levels. The
APB slave may raise a request to the core up to its third pclk edge after rst_n falls, before it
sees the reset. The minimum length makes that request reach the core's request synchronizer
before the core's clear ends, so the core never takes it. The request synchronizer itself has no
reset, and the core takes a request only after it has seen it low once since its clear ended.
The minimum length of presetn is 2 pclk cycles. These lengths, and the transfer time of section
3.1, hold where pclk is slower than clk, as it is at both levels (by 11 times on dmap_asap7 and
3.7 times on dmap_ihp). With a faster pclk, a transfer takes longer, and a presetn of 2 pclk cycles
that cuts a transfer is too short. The core can then make the cut access after the APB slave's
clear has ended, and the next transfer takes its acknowledge: it ends with the PRDATA and PSLVERR
of the cut access, and its own access is never made. This was seen on dmap_asap7 with pclk periods
of 0.3 to 0.85 ns against the 0.8888 ns clk, where a write answered without error was lost, and a
presetn also held for 3 clk cycles avoided it in every run. Those clock ratios are not specified.
Asserted together, each reset must still meet its own minimum.

The input port register loads its first symbol on the fifth rising edge of clk after rst_n
rises, when rst_n rises at least a setup time before the first. The first APB transfer that
completes normally is one whose setup phase is sampled at or after the fifth rising edge of pclk
after presetn rises, and at or after the fifth rising edge of pclk after the core's clear ends
(4 clk edges after rst_n rises). An earlier one ends with PSLVERR, or after presetn is not
answered.

6 Order where requests meet
===========================

Table 7 gives the outcome wherever two requests can meet on one register or resource.

.. table:: Table 7. Outcomes of simultaneous requests.

   ===========================================  ===============================================
   Requests                                     Outcome
   ===========================================  ===============================================
   APB write of a shadow copy and a datapath    No conflict. The datapath reads only the active
   read of that table                           copy.
   COMMIT and a frame-start symbol accepted     The symbol does not take the flag. The next
   on the edge that executes the write          accepted frame-start symbol does.
   Flagged word on m_axis and a shadow write    The write or COMMIT is refused with PSLVERR,
   or COMMIT on the edge that ends the flagged  since the commit is still pending on that edge.
   word's m_axis_tvalid cycle
   Dropped symbol and a STATUS write that       The drop is kept: OVERRUN is 1 and
   clears OVERRUN on the same edge              OVERRUN_COUNT is 1 after the edge.
   Two APB transfers                            Never meet. APB is one transfer at a time.
   rst_n during a transfer                      Section 5.
   presetn during a transfer                    Section 5.
   Overrun                                      Section 2.1.
   ===========================================  ===============================================

7 Known limitations
===================

Table 8 lists the behaviour that is seen outside what this document specifies, with the bench run
that shows it. Neither run is one of the levels' sign-off runs.

.. table:: Table 8. Known limitations.

   ===========================================  ===============================================
   Limitation                                   Bench run
   ===========================================  ===============================================
   With pclk faster than clk, presetn at its    ``+test=reset_min +pclk_ns=0.3`` on dmap_asap7
   2-pclk minimum that cuts a transfer can      fails at seed 1: the next read is answered 2
   leave the next transfer answered by the cut  pclk edges after its setup phase, by the cut
   access (section 5).                          access. With ``+presetn_clk=3``, which holds
                                                presetn for 3 clk cycles as well, it passes.
   ===========================================  ===============================================
