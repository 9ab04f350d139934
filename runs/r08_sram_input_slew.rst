==================================
r08: SRAM input slew on the ECO
==================================

Run r07 failed electrical on six SRAM data inputs of the sync-tip store
(worst A_DIN[3] of u_ram1, 0.875 ns against 0.595 at the slow sign-off
corner). Run r08 repeats only the stages from the ECO onwards on r07's
routed database (a copy of its build folder, content stamps unchanged up to
the route stage), with 8 threads, in a clean clone of each fix commit.

Cause
-----

The ECO stage's repair found six slow nets into the sync-tip store's write
data on the extracted parasitics and inserted four buffers of size 1. Each
new buffer drives a net of about 400 um and 82 to 97 fF to both sync-tip
macros. The flow's extracted report of r07 read::

    u_synctip_store.ram_wdata[3]$_DFFE_PP_/Q   (sg13g2_sdfrbpq_1)
    hold31724/X                                (sg13g2_dlygate4sd3_1)
    place18128/X                               (sg13g2_buf_2)
    load_slew32105/X   0.093 pF  slew 0.481    (sg13g2_buf_1)
    u_synctip_store.u_ram1.g_512x32.u_macro/A_DIN[3]   slew 0.643 (fall)

A size-1 buffer is too weak for that net, and the repair did not see it
because it read the net of its own new buffer without wire until the
incremental route ended.

Attempts
--------

The attempts are compared below. Figures are the flow's own final reports
(nominal extraction, slow corner) unless marked as sign-off's.

=======  =======  ===========================================  =================================
attempt  commit   change                                       result
=======  =======  ===========================================  =================================
r07      472b659  none                                         4 pins over 0.60 ns (flow), 6 over
                                                               0.595 ns (sign-off, worst 0.875)
r08a     6bdb01f  after the electrical repair, upsize every    57 buffers upsized, but not the
                  buffer into an SRAM input until its output   four culprits: the pins read 0.69
                  slew reads below 0.20 ns                     to 0.83 ns. The repair's estimate
                                                               gave their new nets no wire yet
r08b     a8c0857  the same, judged after the incremental       the sync-tip pins pass (flow
                  global route has routed every new net, and   report empty, sign-off typical
                  a second incremental round for the resized   corner passes); two audio FIFO
                  cells                                        pins over by 1.9% at sign-off
=======  =======  ===========================================  =================================

In r08b the ECO found five buffers into SRAM inputs above 0.20 ns once its
nets had a global route, upsized them in a second incremental round (36
cells new, resized or moved, 55 nets rerouted) and routed with no marker and
no antenna violation. The flow's final reports gave clk_dsp setup +0.575 ns
and hold at least +0.107 ns, as in r07, and no slew or load violation. The
worst SRAM output load was 11.7 fF (check-macro-outputs, 18.3% of 64 fF).

The sign-off command judged the r08b database with a subset of its checks
(run folder r08b, with -D flow)::

    PASS  structure    7 of 7
    PASS  equiv        6 of 6
    PASS  antenna      1 of 1
    FAIL  electrical   17 of 19
          fail slew/func/slow_1p08V_125C: 2 pins over; worst
          u_aud_fifo.u_ram.g_256x32.u_macro/A_MEN 0.6064 ns (at most 0.5952),
          u_aud_fifo.u_ram.g_256x32.u_macro/A_WEN 0.6064 ns (at most 0.5952)
          (the same in scan mode)
    PASS  slack        39 of 39
    PASS  corners      12 of 12
    PASS  clocks       28 of 28
    PASS  sdc          25 of 25
    PASS  routing      6 of 6
    SIGNOFF FAIL atvd (not signed off): 8 passed; failed: electrical

The two audio FIFO pins passed in r07 and are driven by a NOR gate of size 1
(the write-enable decode), which the rule does not upsize because it takes
only buffers. The next attempt extends it to any gate that drives an SRAM input,
by the next drive strength of the same function, with hold repaired after
it. DRC, LVS, rtl, gatesim, the function checks and the own checks other than
check-macro-outputs were not run on r08b, and no clean make signoff has run
at commit a8c0857.
