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
r08c     a968c5f  any cell whose SRAM pin reads over 0.40 ns   electrical passes at sign-off, 19
                  on extracted parasitics takes its next       of 19 (third attempt, below)
                  size ahead of the repair; new drivers as
                  in r08b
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

The two audio FIFO pins had already failed in r07, at the same 0.6064 ns:
r07's sign-off slew report lists six pins, the four sync-tip inputs and
these two, and its summary named only the worst. They are driven by a NOR
gate of size 1 (the write-enable decode), which the rule does not upsize
because it takes only buffers. DRC, LVS, rtl, gatesim, the function checks
and the own checks other than check-macro-outputs were not run on r08b, and
no clean make signoff has run at commit a8c0857.

Third attempt
-------------

The NOR gate's net is one the ECO never touches. In r08b's session its
driver read an output slew of 0.11 ns after the incremental global route,
against 0.37 ns on the extracted parasitics, so a rule judged there cannot
see it. Attempt r08c (commit a968c5f) therefore upsizes in two places. Ahead
of the repair, any cell whose SRAM pin reads over 0.40 ns on the extracted
parasitics takes the next drive strength of its own function, so the hold
repair that follows covers it. After the incremental global route, a new or
changed driver over 0.20 ns at its output is upsized as in r08b, without a
second hold repair (a hold repair on a resized net there stopped the session
with EST-0104, in a trial of commit f3ee056). The ECO also reads the scan
ports' functional budgets, so the scan_in paths get hold repair.

On r07's routed database the ECO upsized three NOR gates and ten buffers
ahead of the repair (13 drivers) and two buffers after the global route,
inserted 20 hold buffers for 21 endpoints and rerouted 617 and 30 nets. The
flow's final report gave clk_dsp setup +0.580 ns and hold at least
+0.107 ns. The sign-off subset (run folder r09t, with -D flow) printed::

    PASS  structure    7 of 7
    PASS  antenna      1 of 1
    PASS  equiv        6 of 6
    PASS  electrical   19 of 19
    PASS  slack        39 of 39
    PASS  corners      12 of 12
    PASS  clocks       28 of 28
    PASS  sdc          25 of 25
    PASS  routing      6 of 6
    figures: wire_length_um=3.6268e+06 period_ns=8.695 setup_slack_ns=0.045782 hold_slack_ns=0.036585

Worst setup is now +0.046 ns in scan mode at the slow corner (rst_n to the
audio FIFO's restart arming synchronizer, which test_mode bypasses), against
+0.070 ns in r07, and worst hold +0.037 ns against +0.002 ns. The clean make
signoff at this commit is run r09.
