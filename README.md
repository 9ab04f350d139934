# atvd: zero-IF analog TV demodulator

`atvd` demodulates one analog TV channel (B/G, D/K, I, L, M/N) from the zero-IF
I/Q samples of a tuner's ADC and delivers composite video at 27 Msps and two
audio channels at 48 kHz. It is one flat block in IHP SG13G2 with seven SRAM
macros and four asynchronous clocks: clk_dsp (115 MHz, never stopped), clk_adc
(54 MHz), clk_vid (27 MHz) and clk_aud (12.288 MHz), the last three of which
stop and restart. Reset distribution and the clock stop and restart without a
lost or repeated sample are the block's main job. The specification is
`doc/specification.rst`, the ports and registers are in `doc/interface.rst`,
and chip integration is in `doc/integration.rst`.

![Placement of run r16 (release 1.3 sources, not signed off), cells coloured by unit](runs/atvd_units.png)

Release 1.3 is in the checkout's sources. The sync detector places the L
threshold halfway between the floor and the blanking level that it measures
after each line sync, so the lock holds across the blank lines of every
field whatever the picture. The carrier loop's frequency detector passes its
samples through three complex zeros of the standard, on the sound images
that an uncorrected I/Q imbalance puts near the picture carrier, reads the
whole normalized range, and adds the proportional term's pull-back to its
lock-loss test. Release 1.2's mends stand: the sync detector keeps the L
sound carrier out of its envelope and places the estimator's capture ranges
on the flat tip and the back porch, the carrier loop takes its level from the
picture carrier alone and acts on full windows only, its phase error is a
two-sample sum that keeps the sound carriers out, and the estimator keeps the
level difference on quiet lines. The hand-off abstract leaves the PLL
keep-out open below TopMetal2, and each corner's SPEF and timing model carry
the sign-off's RC of that corner. The layout is built from the checkout's
sources on the 1.0 floorplan with the 1.0 pin shapes, beside a rebuild of
release 1.0 that the frozen check compares it with.

Release 1.3 is not signed off. Run r17 (`make signoff` in a clean clone
moved forward to commit 25b5592, `runs/r17_release_1_3.rst`) printed
`SIGNOFF OPEN atvd (not signed off): 28 passed; open: slack`: setup misses
by 0.196 ns at the slow corner at 4 endpoints, from the STANDARD field
through fan-out buffers that the ECO's second round had timed without wire
into the AGC's step table. The zero multipliers, which missed by 1.0105 ns
in run r16 (`runs/r16_release_1_3.rst`), meet setup since the first stage
of their product pairs registers the partial products. Every other check
passed, frozen, rtl, gatesim, ir, drc and lvs included. Run r18
(`runs/r18_release_1_3.rst`) added a third ECO round on an extraction of
the fanout stage's database (commit d0b9dbd). That round read the same
-0.196 ns before its repair and +0.152 ns after it, and the sign-off, run
with no slack row in `signoff/pending`, failed slack with -0.089 ns at one
endpoint: the STANDARD field's decode gate drives 249 fF, and the repair
fails to buffer its net (RSZ-0075). The row stands in `signoff/pending`
again with r18's figure. The sources are release 1.3's; the signed-off
layout is still release 1.2's.

Release 1.2 is signed off. Run r15 (`make signoff` in a clean clone, moved
forward in two steps to commit a733f8a, `runs/r15_release_1_2.rst`) printed
`SIGNOFF PASS atvd: 30 passed` and `own checks: 9 passed, 0 open, 0
failed`. Its first pass, at commit b08a01f, met setup with +0.3195 ns and
failed on two clk_aud clock buffers over the fanout limit, which the fanout
stage now splits, and on the pending slack row, which the met setup had
made stale.

## Targets and results

Run r17 on the release 1.3 sources gave the figures below where they differ
from release 1.2's.

| target | run r17 (commit 25b5592) |
|---|---|
| size | 103,364 cells (Yosys), 103,280 (sign-off); planned 103,400 (103,371 in the flow's synthesis) |
| setup | -0.1960 ns at slow (STANDARD field to the AGC step table); +3.2745 typical, +3.5951 fast; scan mode +3.0394 slow |
| hold | +0.0468 ns fast, +0.0592 typical and slow |
| static IR drop | 4.026 mV |
| power | 118.1 mW on the workload run, typical corner |
| utilization | 56.02% (floorplan check 56% +- 3 on the frozen outline) |
| coverage | 98.55% lines, 98.39% branches |
| mutants | 28 of 30, 18 of 20 (survivors 4, 23, 92, 108) |
| bench time | 49.1 s |

The table below compares the specification's targets with the measured figures of
release 1.2 and release 1.1. Run names refer to `runs/README.rst`. r15 is
`make signoff` for release 1.2 in a clean clone (second pass, commit
a733f8a), judged by the sign-off command on extracted parasitics at its RC
corners, and r12 is the same for release 1.1 (commit b3dfba4).

| target | specification | release 1.2 | run | release 1.1 (r12) |
|---|---|---|---|---|
| size | ceiling 172,000 cells; planned 90,000 for 1.2 | 90,217 cells (Yosys), 90,128 (sign-off, buffers and ties aside) at NYQ_TAPS 24 | r15 | 89,239 cells (Yosys), 89,232 (sign-off) |
| outline, pins | 2,642.88 x 1,651.86 um, fixed at RTL freeze; ports, pins and pin order of 1.0 | as specified, ports, pins, pin order and outline frozen against 1.0; 56.14% routed | r15 | 55.79% routed |
| setup, all corners and modes | slack >= 0 | +0.3195 ns (functional, slow: the NCO's cosine[1] to the mixer); scan-mode recovery of rst_n +3.345 ns | r15 | +0.296 ns; scan-mode recovery +2.581 ns |
| hold, all corners and modes | slack >= 0 | +0.0174 ns (fast, audio FIFO read pointer to B_ADDR[1]); +0.047 typical, +0.086 slow | r15 | +0.047 ns fast, +0.068 typical, +0.073 slow |
| skew within each domain | <= 0.6 ns | clk_dsp 0.273, clk_adc 0.047, clk_vid 0.148, clk_aud 0.213 ns, slow corner with its RC, macro pins included | r15, `make check-clocks` | 0.372, 0.045, 0.215, 0.200 ns |
| insertion delay | <= 2.7 ns | clk_dsp 2.558, clk_adc 1.061, clk_vid 1.392, clk_aud 1.232 ns, slow corner with its RC | r15, `make check-clocks` | 2.506, 1.083, 1.653, 1.548 ns |
| recovery and removal, per domain | >= 0 at both corners | worst recovery +4.195 / +14.677 / +31.672 / +75.307 ns slow, removal +0.610 / +1.549 / +1.341 / +1.179 ns slow and +0.218 / +0.522 / +0.478 / +0.429 ns fast (dsp, adc, vid, aud), equal to the sign-off's | r15, `make check-resets` | recovery +3.789 ns, removal +0.939 slow, +0.324 fast (dsp) |
| slew, load and fanout | Liberty's limits | met at every corner and mode; worst SRAM input slew 0.5155 ns against 0.5952 (slow); clock fanout at most 8 | r15 | met; worst SRAM input slew 0.4964 ns |
| SRAM output loads | <= 64 fF | worst 16.1% of the limit with the wire scaled by 1.12; slew at most 2.9% of its limit | r15, `make check-macro-outputs` | worst 16.0% of the limit |
| ADC throughput | 54.0 Msps | 54.0015 Msps | r15 | 54.0015 Msps |
| CVBS throughput | 27.0 Msps | 27.0000 Msps | r15 | 27.0000 Msps |
| stop and restart run | < 50,000 clk_dsp cycles; 20, 20, 5 stops | 33,728 cycles; 20, 20, 5 stops | r15 | the same |
| first valid output after valid returns | <= 512 own cycles | adc 3, vid 80, aud 367 | r15 | the same |
| samples lost or repeated on the clk_dsp side | 0 | 0 lost, 0 repeated | r15 | the same |
| carrier-loop round trip | <= 9 clk_dsp cycles | 8 cycles, asserted in the video unit testbench | `make unit_video` | the same |
| I/Q image after convergence | -40 dB in the estimator model | 43 of 46 cases pass; bg_a2_50k -40.3 dB and bg_half_line -41.4 dB meet -40 dB but not the run's own -44.4 dB; A2 FM at -100 kHz offset -34.7 dB | lms-e4 | nine 1.0 cases -45.8 to -70.6 dB; A2 FM at -100 kHz offset -36.5 dB (lms-e1) |
| training window inside the flat sync tip | every standard and line type | every normal line; the first equalizing line after lock runs 4 to 7 samples over | flat-e1 | the same |
| static IR drop | <= 3% per rail, 32.4 mV at 1.08 V | 4.00 mV VDD, 3.95 mV VSS (0.37% of 1.08 V), fed only at the TopMetal2 strap ends | r15 | 4.08 mV (0.38%) |
| grid current density | within the LEF's DC limits | largest ratio 0.24 of the limit (Metal1 rail) | r15, `make check-current-density` | 0.32 of the limit |
| power | recorded | 111.3 mW on the workload run, typical corner | r15 | 110.7 mW |
| DRC | no marker | 0 markers on the kit's main rules; the extra rules left out, as at a release | r15 | 0 markers on the main rules |
| coverage | 90% of lines and branches | 98.7% lines, 98.5% branches with the unit benches; 98.2% and 97.6% by the testbench alone | r15 | 98.9%, 98.7%; 98.3%, 97.5% alone |
| mutants | 85% of 30, 70% of 20 in control | 28 of 30 (93.3%), 18 of 20 (90.0%) | r15 | 29 of 30, 18 of 20 |
| bench time | under 40 s (command's guideline) | 37.3 s in r15's sign-off; 42 s in the release run beside the own checks | r15, rel-r15 | 22.3 s in r12's sign-off |

## Releases

Release 1.0 is commit 45e7de3. Its layout is the database of run r09, which
r10 repeated byte for byte. The release run rel-r09 on that database printed
`SIGNOFF PASS atvd: 30 passed; not applicable: frozen, rebuilt, levels,
faults`. `make signoff` at that commit still rebuilds it, and release 1.1
rebuilds its layout from that commit as the start of its frozen check (r12's
rebuild equals r11's byte for byte).

Release 1.2 is the commit tagged v1.2, which records runs r15 and rel-r15
and whose runs/signoff.csv holds their figures. Its layout is the database
of r15's second pass (commit a733f8a). The release run rel-r15 (`signoff run
signoff/atvd.toml --release -j 10` on that database, beside the own checks
of r15) printed `SIGNOFF PASS atvd: 31 passed; not applicable: rebuilt,
levels, faults`, with record 27 of 27, in 40 min. It builds from the
checkout's sources, beside the 1.0 rebuild that its frozen check compares
with.

Release 1.1 is commit 7c9792f, tagged v1.1, which records runs r12 and
rel-r12 and whose runs/signoff.csv holds their figures. Its layout is the database of r12's
second pass (flow of commit e73642d), which the third pass (commit b3dfba4)
signed off. The release run rel-r12 (`signoff run signoff/atvd_eco.toml
--release -j 12` on that database, nothing else running) printed
`SIGNOFF PASS atvd: 31 passed; not applicable: rebuilt, levels, faults`,
with record 27 of 27, in 25 min. Its sources are the 1.0 sources with the
patches in `eco/`, which `make signoff` at that commit applies to a copy;
the checkout's sources have included them since.

## Status

Closed:
- Trial netlist: specification, Murphi models, bit-exact model and cases,
  full RTL, testbench, constraints for func and scan, and the flow through
  global placement on the designed floorplan.
- Cases of the second review of the plan, entered in
  `doc/design_review.rst`.
- First full pass (r06), closure (r07 to r09), tests, views and release 1.0,
  and a clean `make signoff` of release 1.0 (r10).
- Release 1.1 function: the estimator of section 3.2 of the specification
  meets -40 dB in the nine 1.0 cases and in 13 of 14 new ones, the training
  window ends inside the flat tip on every normal line, the vertical case
  steps the level 24 dB before lock and catches mutant 14, and the bench runs
  in 27 to 33 s (`runs/e01_estimator_window.rst`).
- Recovery figures: the own reset, clock and path reports read the sign-off's
  RC corners, and the reset report's +3.885 ns against the sign-off's
  +3.625 ns on the same pin is traced to the nominal SPEF (run trace-r10).
- Release 1.1 layout and sign-off: 1.0 is rebuilt from commit 45e7de3, and
  1.1 is built again on the 1.0 floorplan with the 1.0 pin shapes (frozen
  passes on ports, pins, pin order and outline). Synthesis keeps the phase
  detector's level register binary and the resampler's address bit 7 as a
  flop, so rtl passes, and the ECO repairs setup on the sign-off's RC
  corners. `make signoff` passed with 9 own checks (r12), and the release
  run passed (rel-r12). The integration notes give 1.1's figures.

- Interface and specification: the open-loop CVBS levels, the sync flag's
  threshold, rounding and span, the timing of a further dsp soft-reset
  sequence and of agc_strobe in it, the STATUS run bits, LINE_COUNT, the ADC
  sample refused after a stop, and the IR-drop share of the chip grid at
  1.08 V are stated.

- Issue 28: the specification bounds what an ADC offset does before the DC
  estimate has settled (section 2.4), and interface 2.1 says when a
  refusal at the last clk_adc edge before a stop is counted.

- Release 1.2: the sync detector's L sound zero and capture ranges, the
  carrier loop's level, full-window and two-sample error rules, the
  estimator's quiet-line rule, the open keep-out of the abstract and the
  corner-RC views, each with bench cases or model cases that fail on release
  1.1. The ECO runs in two rounds and takes out rebuffer chains, and the
  fanout stage splits clock buffers over the fanout limit. `make signoff`
  passed with 9 own checks (r15), and the release run passed (rel-r15). The
  integration notes give 1.2's figures.

Open:
- Issue 27 (release 1.3): the two mends, their bench and model cases and
  the specification are in. Run r16 missed setup by 1.0105 ns in the zero
  multipliers; with their partial products registered, run r17 misses by
  0.196 ns behind the ECO's round-2 fan-out buffers. With a third ECO
  round after the fanout stage, run r18 misses by 0.089 ns at one endpoint
  behind the STANDARD decode gate _090689_ (8 loads, 249 fF, 1.34 ns),
  whose net the repair fails to buffer (pending row). Next: a scripted ECO
  that splits that gate's loads, or a registered copy of the decoded
  standard in the estimator with a test of its one-cycle delay. The
  route stage repairs without the incremental global router, which stopped
  with GRT-0228 on this netlist.
  The floorplan check holds the utilization to 56% +- 3, the figure of the
  planned size on the frozen outline (52% was the RTL-freeze figure).
- Noticed and left: in B/G with the image left in, up to
  17 of the windows in the 40 lines after SYNC_LOCK are cut short by the
  level gate (model run image-e2); they end without effect, and every case
  still locks within 12 lines of SYNC_LOCK.

Listed misses of the current sources:
- The estimator misses -40 dB with A2 FM at 50 kHz deviation and a -100 kHz
  tuner offset (-34.7 dB), and two B/G cases meet -40 dB but not the
  convergence run's own -44.4 dB limit: bg_a2_50k at -40.3 dB and
  bg_half_line at -41.4 dB (specification, section 3.2.5).
- The M/N carrier steps at some positions in the line that release 1.2
  dropped after 13 windows were not run again since the pull-back (the L step
  case of `make unit_video_model` now drops its false lock after 8 windows).
  The sixteen-case L experiment of release 1.2 that lost a true lock in four
  cases was not repeated either; the committed model runs hold every true
  lock (image-e2, scan-e1).
- standard_bg with LMS_ENABLE low leaves the sync-tip band by one code once
  after line 60 in the 96-line settling test (run tip-e4), as the release 1.2
  model does at lines 82 and 107 over 120 lines.
- The first equalizing line after each lock is trained on, and its window
  runs 4 to 7 samples onto the pulse's trailing edge (16 windows in
  unit_frontend_flat, 5 window-flat assertions of unit_frontend_rtl fail).
- B/G and M/N with LMS_ENABLE high do not settle their sync-tip code within
  96 lines (12 to 20 and 16 to 19 after line 60). FM sound makes each
  estimator update noisy, and the weight folds the main sound carrier onto
  the picture carrier (run trace-bg, specification section 2.6.2). Without
  sound the weight drifts from zero, and the 96-line test never reaches the
  second step size.
- The quiet-line rule costs the estimator up to 25 dB on strong FM cases
  (mn_fm -47.1 dB, 2.7 dB above the run's own limit).
- The 525-line porch range leaves 1 sample after the nominal end of the
  burst, and the L porch check has no upper level.
- Mutants 4 and 23 of the general draw and 92 and 108 of the control draw
  survive (run r17; mutant 99 survived in r16 and CI run ci-e7).
- The bench takes 49.1 s in r17's sign-off with the three cases of release
  1.3 (37.3 s in r15's), over the command's 40 s guideline.
- The hand-off timing models leave out the 5% OCV derates.
- The kit's extra DRC decks were left out, as at a release; they found no
  marker on the r06 layout (drc-r06).

CI: `make ci` runs the function checks beside the flow through placement.
`.ci/run` passed in a fresh clone of commit 25b5592 with an unset HOME, in
20 min beside the layout run (run ci-e8, `ci: 2 passed, 0 failed`); at commit
1e16f30 (run ci-e7) design, bench 18 of 18, coverage, mutants, the early
check and the floorplan check passed (utilization 55.9%).

## Use

The project needs the `signoff` command (its sign-off: only SIGNOFF PASS
signs the block off), OpenROAD, Yosys with read_slang, Verilator 5, Icarus
Verilog, KLayout, Python 3 with NumPy, the IHP SG13G2 PDK under `$PDK_ROOT`,
the IHP SG13G2 platform files of OpenROAD-flow-scripts under `$FLOW_HOME`, and
for `make model` the Debian package rumur.

The main commands are listed below.

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench, coverage and mutant checks beside the flow through placement, the early constraint check and the floorplan check |
| `make signoff` | rebuilds release 1.0 from commit 45e7de3 in `build/v1.0` for the frozen check and the layout from the checkout's sources, every stage whose inputs changed, then runs every sign-off check and the project's own checks (outside CI, hours) |
| `make check-function` | sign-off's function checks |
| `make base` | the 1.0 layout in `build/v1.0` |
| `make base-pins` | writes `flow/atvd/pins_1_0.tcl`, the pin shapes that the layout takes, from the rebuilt 1.0 database |
| `make synth floorplan place scan clock route eco fanout final gds views` | the flow by stage under `build/flow`, and the hand-off views under `build/views` |
| `make bench-local`, `make unit_frontend unit_video unit_sound unit_fifo unit_regs unit_trim` | the testbenches |
| `make model` | the Murphi models of the FIFO restart protocol (outside CI) |
| `make check-floorplan check-clocks check-resets check-macro-outputs check-utilization check-current-density check-scan-shift check-xprop check-views` | the project's own checks, which `make signoff` runs |
| `make worst-paths` | the five worst clk_dsp setup paths and the worst hold paths, one corner a session |

## Layout of the repository

| path | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; top `atvd` |
| `eco/` | release 1.1's patches against the 1.0 RTL, model and tests, which `make signoff` applies at commit 7c9792f; the checkout's sources include them |
| `tb/` | top-level testbench |
| `model/` | bit-exact Python model, case generator, Murphi models |
| `tests/` | unit testbenches, generated cases, scan shift and four-state testbenches |
| `constraints/` | SDC of the func and scan modes, and the scan ports' functional budgets |
| `flow/` | Tcl flow for Yosys and OpenROAD |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration (`atvd.toml`), its shared part and the specification's locked limits |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table, run records and the layout picture |
