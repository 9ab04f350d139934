==========================
b01: top-level testbench
==========================

The nine runs of the top-level testbench were built with Verilator and run
by ``make bench-local`` on commit f6d7e4d (NYQ_TAPS 24, cases generated
at 24 taps). All nine passed in 24 s.

::

    +test=workload +seed=1                   pass     2.5 s
        FIGURE cycles 242540
        FIGURE adc_msps 54.0015
        FIGURE cvbs_msps 27.0000
    +test=restart +seed=2                    pass     0.4 s
        FIGURE restart_cycles 33728
        FIGURE restart_adc_latency 3
        FIGURE restart_vid_latency 80
        FIGURE restart_aud_latency 367
        FIGURE restart_lost_samples 0
        FIGURE restart_repeated_samples 0
    +test=standards +seed=7                  pass    15.1 s
    bench-local: 9 passed, 0 failed

Two design faults were found on the way and fixed at their cause. The
half-band decimators read history from before a reset for their first 11
outputs, so every case after a mid-run rst_n differed from the model by a
few LSB (fixed in commit c6f262e). vid_out dropped up to two words already
read when its output ran empty, which the restart run counted as lost
samples (fixed in commit f52a7c6). The other first failures were checks
that disagreed with the specification and were corrected in the bench.

=========================  ===========  ===========
figure                     before       b01
=========================  ===========  ===========
runs passing               0 of 9       9 of 9
restart_lost_samples       2            0
=========================  ===========  ===========

Not covered at the top level: a carrier starting one or more line
frequencies off (covered in the model only), audio FIFO overflow, and the
ppm offset held long enough for the audio trim to act.
