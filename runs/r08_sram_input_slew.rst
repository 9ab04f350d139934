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
r08b     a8c0857  the same, judged after the incremental       R08B_RESULT
                  global route has routed every new net, and
                  a second incremental round for the resized
                  cells
=======  =======  ===========================================  =================================

R08B_DETAIL
