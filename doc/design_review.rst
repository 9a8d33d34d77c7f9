.. ---------------------------------------------------------------------------
.. design_review.rst    Review findings on the plan and their cover
.. ---------------------------------------------------------------------------

==============================
Hasselt-DMAP: design review
==============================

The plan was reviewed before design work against the specification's requirements, in three
passes: ordinary operation, limits and errors, and budgets. Table 1 lists each finding with its
failing case, its severity, the fix now in the plan, and the test or run that covers it. The
status column says whether that test or run exists and passes at the commit that last changed
this file.

.. table:: Table 1. Findings.

   ====  ==========================================  ========  ===================================  ==========================================  ==============
   Item  Failing case                                Severity  Fix                                  Covered by                                  Status
   ====  ==========================================  ========  ===================================  ==========================================  ==============
   R1    presetn clears the held address and data    high      Holding registers and the read-data  Bench run reset_min: each reset alone in   see runs/
         after the core saw the request, so the                register have no reset, since the    every pclk and clk cycle of a write and a
         core writes 0 to address 0. A core reset             handshake qualifies them.            read.
         clears read data after ack, and the read
         ends with PRDATA 0 and no error.
   R2    No ASAP7 scan flop has an asynchronous      high      Synchronous clears from each         Scan shift simulation through every chain,  open
         reset, so about 1,000 flops fall out of              domain's reset synchronizer; only    the chain check in CI, the flop count
         the chains.                                          the synchronizers are asynchronous.  outside the chains.
   R3    Nine or ten units add only masked slots.    high      N is 8 or 11, whichever brings the   First-synthesis cell counts at N = 8 and    see runs/
                                                              first synthesis nearest the          11 on both levels (runs/synthesis.rst).
                                                              planned size.
   R4    The IHP profile could not hold the          high      Both profiles come from one depth    Placed timing at the slow corner within     see runs/
         CORDIC or the square root.                           estimate (plan, section 4).          5% of the period, and the bench's latency
                                                                                                   figures.
   R5    A short core reset between pclk edges       medium    The core-in-reset status is a pclk   Bench run reset_min: rst_n at its minimum   see runs/
         leaves the bridge waiting forever.                   synchronizer reset at once by        length during a waiting write and read.
                                                              either reset.
   R6    Shadow writes reopen before the last        medium    The commit stays pending until the   Bench run commit: shadow writes retried at  see runs/
         stage has copied.                                    flagged symbol leaves the LLR        once after COMMIT, every symbol checked
                                                              register.                            against one table set.
   R7    A dropped frame-start symbol takes the      medium    Only an accepted frame-start symbol  Bench run spacing: an overrun on a          see runs/
         swap.                                                takes the flag.                      frame-start symbol with a commit armed.
   R8    Regions overlap and the front end is        medium    Regions do not overlap, are sized    The first placement's picture and the       see runs/
         undersized.                                          from synthesized area and leave      floorplan check's region utilization.
                                                              10% of the core free.
   R9    A hand trunk with fine-grained gates        medium    The tree builder builds from the     Insertion, skew and clock-slew scripts on   open
         breaks skew and insertion on ASAP7.                  clk pin; one gate a stage of each    the first clock tree of each level.
                                                              pair of rows; gates sized to their
                                                              banks; LVT clock buffers.
   R10   One latency figure cannot check two         low       Two figures, each the worst over     Workload run and its two locked latency     see runs/
         latencies.                                           the run, counted from the port       goals.
                                                              register's edge.
   R11   The outline ratio was given for the core.   low       The die is exactly 1.25:1 and the    Floorplan check in CI; die_area_um2 goal    open for the
                                                              core margins keep that ratio.        at RTL freeze.                              goal
   ====  ==========================================  ========  ===================================  ==========================================  ==============
