Review findings with their fixes removed
========================================

Each fix of the design review was taken out of a scratch copy of the RTL of
commit 985bb8f, one at a time, and the testbench run that covers it was built
against that copy with Verilator (the same flags as the bench check). Every
run failed, so these runs do catch the faults that the review found.

=======  ====================================================  ==========================  ==============================================
Finding  Change in the copy                                    Run                         Result
=======  ====================================================  ==========================  ==============================================
S4       stage clock gates not forced open in core reset       ``test=resets``             BENCH FAIL, stale data in beat 0 after reset
S3, R5   every shadow set loaded at every swath start          ``test=short_swaths``       BENCH FAIL, beat 0 rendered with the wrong set
R2, S5   rows kept by their valid flag alone, not their tag    ``test=short_swaths``,      BENCH FAIL in both, neighbouring swaths' rows
                                                               ``test=framing``            reach the output
S1       tready holds the engine even with the output FIFO     ``test=backpressure``,      BENCH FAIL in both, watchdog at 600,000 cycles
         empty                                                 seeds 1 and 2               (deadlock)
=======  ====================================================  ==========================  ==============================================

First lines of the failures::

   s4  test=resets: ERROR at 14563000 ps, cycle 16020: workload output beat 0 mismatch
   s3  test=short_swaths: ERROR at 14447000 ps, cycle 15893: short_swaths output beat 0 mismatch
   r2  test=framing: ERROR at 14812000 ps, cycle 16294: framing output beat 384 mismatch
   s1  test=backpressure +seed=1: ERROR at 545401000 ps, cycle 600001: watchdog expired

Not tried: R1, R3, R4, R6 to R11, S2, C1 and C2.
