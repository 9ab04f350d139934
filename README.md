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

![Routed layout of run r19 (release 1.3), cells coloured by unit](runs/atvd_units.png)

Release 1.3 is in the checkout's sources. The sync detector places the L
threshold halfway between the floor and the blanking level that it measures
after each line sync, so the lock holds across the blank lines of every
field whatever the picture. The carrier loop's frequency detector passes its
samples through three complex zeros of the standard, one on the ADC offset
and the others on the far sound images and the sound carriers, none of them
near the picture carrier, so that an ADC offset, an uncorrected I/Q image
and a tuner offset anywhere in the pull-in range leave the acquisition
alone. It reads the whole normalized range, takes the lock on the mean of
four windows, and adds the proportional term's pull-back to its lock-loss
test. Release 1.2's mends stand: the sync detector keeps the L
sound carrier out of its envelope and places the estimator's capture ranges
on the flat tip and the back porch, the carrier loop takes its level from the
picture carrier alone and acts on full windows only, its phase error is a
two-sample sum that keeps the sound carriers out, and the estimator keeps the
level difference on quiet lines. The hand-off abstract leaves the PLL
keep-out open below TopMetal2, and each corner's SPEF and timing model carry
the sign-off's RC of that corner. The layout is built from the checkout's
sources on the 1.0 floorplan with the 1.0 pin shapes, beside a rebuild of
release 1.0 that the frozen check compares it with.

Release 1.3 is signed off. Run r19 (`make signoff` in a clean clone,
moved forward to commit e4f61b2, `runs/r19_release_1_3.rst`) printed
`SIGNOFF PASS atvd: 29 passed; not applicable: lock, rebuilt, levels,
faults, record` and `own checks: 9 passed, 0 open, 0 failed`. Its first
sign-off failed drc on one Metal2 notch at a same-net jog that the router's
rules accept, which the final stage now fills (commit e4f61b2). The lock
check has nothing to compare in a clone outside the project's folder.

Release 1.2 is signed off. Run r15 (`make signoff` in a clean clone, moved
forward in two steps to commit a733f8a, `runs/r15_release_1_2.rst`) printed
`SIGNOFF PASS atvd: 30 passed` and `own checks: 9 passed, 0 open, 0
failed`. Its first pass, at commit b08a01f, met setup with +0.3195 ns and
failed on two clk_aud clock buffers over the fanout limit, which the fanout
stage now splits, and on the pending slack row, which the met setup had
made stale.

## Targets and results

The table below compares the specification's targets with the measured figures of
release 1.3 and release 1.2. Run names refer to `runs/README.rst`. r19 is
`make signoff` for release 1.3 in a clean clone (commit e4f61b2), judged by
the sign-off command on extracted parasitics at its RC corners, and r15 is
the same for release 1.2 (commit a733f8a).

| target | specification | release 1.3 | run | release 1.2 (r15) |
|---|---|---|---|---|
| size | ceiling 172,000 cells; planned 104,800 for 1.3 | 104,743 cells (Yosys), 104,659 (sign-off, buffers and ties aside) at NYQ_TAPS 24 | r19 | 90,217 cells (Yosys), 90,128 (sign-off) |
| outline, pins | 2,642.88 x 1,651.86 um, fixed at RTL freeze; ports, pins and pin order of 1.0 | as specified, ports, pins, pin order and outline frozen against 1.0; 61.42% with the repair and clock cells routed, 58.6% on the scan-inserted placement (floorplan check 56% +- 3) | r19 | 56.14% routed |
| setup, all corners and modes | slack >= 0 | +0.2156 ns (functional, slow: the NCO's cosine[5] to the mixer); +3.4677 typical, +5.2989 fast; scan mode +4.4525 slow | r19 | +0.3195 ns |
| hold, all corners and modes | slack >= 0 | +0.0483 ns (fast, scan_in_vid); +0.0652 typical, +0.0616 slow (ADC FIFO read pointer to B_ADDR[3]) | r19 | +0.0174 ns fast, +0.047 typical, +0.086 slow |
| skew within each domain | <= 0.6 ns | clk_dsp 0.309, clk_adc 0.036, clk_vid 0.180, clk_aud 0.024 ns, slow corner with its RC, macro pins included | r19, `make check-clocks` | 0.273, 0.047, 0.148, 0.213 ns |
| insertion delay | <= 2.7 ns | clk_dsp 2.585, clk_adc 1.048, clk_vid 1.255, clk_aud 0.990 ns, slow corner with its RC | r19, `make check-clocks` | 2.558, 1.061, 1.392, 1.232 ns |
| recovery and removal, per domain | >= 0 at both corners | worst recovery +4.398 / +14.645 / +32.591 / +75.159 ns slow, removal +0.686 / +1.417 / +1.437 / +1.240 ns slow and +0.246 / +0.475 / +0.495 / +0.437 ns fast (dsp, adc, vid, aud) | r19, `make check-resets` | recovery +4.195 ns, removal +0.610 slow, +0.218 fast (dsp) |
| slew, load and fanout | Liberty's limits | met at every corner and mode | r19 | met; worst SRAM input slew 0.5155 ns |
| SRAM output loads | <= 64 fF | worst 19.6% of the limit; slew at most 3.0% of its limit | r19, `make check-macro-outputs` | worst 16.1% of the limit |
| ADC throughput | 54.0 Msps | 54.002 Msps | r19 | 54.0015 Msps |
| CVBS throughput | 27.0 Msps | 27.0000 Msps | r19 | the same |
| stop and restart run | < 50,000 clk_dsp cycles; 20, 20, 5 stops | 33,728 cycles; 20, 20, 5 stops | r19 | the same |
| first valid output after valid returns | <= 512 own cycles | adc 3, vid 80, aud 367 | r19 | the same |
| samples lost or repeated on the clk_dsp side | 0 | 0 lost, 0 repeated | r19 | the same |
| carrier-loop round trip | <= 9 clk_dsp cycles | 8 cycles, asserted in the video unit testbench | `make unit_video` (unit-e4) | the same |
| carrier acquisition | lock within 40 lines of SYNC_LOCK, held, within 100 Hz, across the pull-in range, with an ADC offset up to a fifth of the peak carrier and with the image of section 3.2.5 | every model case locks within 22.1 lines (offset, pull-in and image runs of `make unit_video_model`); the bench's image, offset and pull-in cases pass | model-e3, model-e4, r19 | B/G with the image missed beyond -30 kHz, offsets missed |
| I/Q image after convergence | -40 dB in the estimator model | 43 of 46 cases pass; bg_a2_50k -40.3 dB and bg_half_line -41.4 dB meet -40 dB but not the run's own -44.4 dB; A2 FM at -100 kHz offset -34.7 dB | lms-e4 | the same |
| training window inside the flat sync tip | every standard and line type | every normal line; the first equalizing line after lock runs 4 to 7 samples over | flat-e1 | the same |
| static IR drop | <= 3% per rail, 32.4 mV at 1.08 V | 3.96 mV VDD, 4.00 mV VSS (0.37% of 1.08 V), fed only at the TopMetal2 strap ends | r19 | 4.00 mV (0.37%) |
| grid current density | within the LEF's DC limits | largest ratio 0.23 of the limit (Metal1 rail) | r19, `make check-current-density` | 0.24 of the limit |
| power | recorded | 118.2 mW on the workload run, typical corner | r19 | 111.3 mW |
| DRC | no marker | 0 markers on the kit's main rules after the final stage's Metal2 patch; the extra rules left out, as at a release | r19 | 0 markers on the main rules |
| coverage | 90% of lines and branches | 98.5% lines, 98.3% branches with the unit benches; 98.0% and 97.4% by the testbench alone | r19 | 98.7%, 98.5%; 98.2%, 97.6% alone |
| mutants | 85% of 30, 70% of 20 in control | 28 of 30 (93.3%), 18 of 20 (90.0%) | r19 | the same |
| bench time | under 40 s (command's guideline) | 47 s in r19's sign-off, 12 runs | r19 | 37.3 s |

## Releases

Release 1.0 is commit 45e7de3. Its layout is the database of run r09, which
r10 repeated byte for byte. The release run rel-r09 on that database printed
`SIGNOFF PASS atvd: 30 passed; not applicable: frozen, rebuilt, levels,
faults`. `make signoff` at that commit still rebuilds it, and release 1.1
rebuilds its layout from that commit as the start of its frozen check (r12's
rebuild equals r11's byte for byte).

Release 1.3 is the commit tagged v1.3, which records runs r19 and rel-r19
and whose runs/signoff.csv holds r19's figures. Its layout is the database
of r19's second sign-off (commit e4f61b2), with the final stage's Metal2
patch. The release run rel-r19 (`signoff run signoff/atvd.toml --release -j
8` on that database, beside CI run ci-r19) printed `SIGNOFF PASS atvd: 30
passed; not applicable: lock, rebuilt, levels, faults`, with record 27 of
27, in 34 min. It builds from the checkout's sources, beside the 1.0
rebuild that its frozen check compares with.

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

- Release 1.3: the L threshold between floor and blanking level, and the
  frequency detector's zeros and lock test, each with bench cases and model
  cases that fail on the sources before them (bench-e2, model-e3, model-e4).
  The zeros lie on the ADC offset and on the far sound images, none near
  the picture carrier, and the lock takes the mean of four windows, so that
  acquisition meets its 40 lines with an ADC offset, after an offset step,
  with the image and across the pull-in range. `make signoff` passed with 9
  own checks (r19). The integration notes give 1.3's figures.
- The specification bounds how late the first SYNC_LOCK comes with the
  sound carriers and an I/Q image (section 2.5).

Open:
- Noticed and left: in B/G with the image left in, up to
  17 of the windows in the 40 lines after SYNC_LOCK are cut short by the
  level gate (model run image-e2, 15 to 17 in the image run of model-e3);
  they end without effect, and every case still locks within 9.1 lines of
  SYNC_LOCK.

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
- The first equalizing line after each lock is trained on, and its window
  runs 4 to 7 samples onto the pulse's trailing edge (16 windows in
  unit_frontend_flat, 5 window-flat assertions of unit_frontend_rtl fail).
- B/G and M/N with LMS_ENABLE high do not settle their sync-tip code within
  96 lines (12 to 19 and 15 to 19 after line 60, run tip-e5). FM sound makes each
  estimator update noisy, and the weight folds the main sound carrier onto
  the picture carrier (run trace-bg, specification section 2.6.2). Without
  sound the weight drifts from zero, and the 96-line test never reaches the
  second step size.
- The quiet-line rule costs the estimator up to 25 dB on strong FM cases
  (mn_fm -47.1 dB, 2.7 dB above the run's own limit).
- The 525-line porch range leaves 1 sample after the nominal end of the
  burst, and the L porch check has no upper level.
- Mutants 4 and 23 of the general draw and 92 and 108 of the control draw
  survive (run r19; mutant 99 survived in r16 and CI run ci-e7).
- The bench takes 47 s in r19's sign-off with the ten acquisition cases of
  release 1.3 (37.3 s in r15's), over the command's 40 s guideline.
- Without imbalance, B/G 90 kHz below nominal with LMS_ENABLE high locked in
  13 to 28 lines on the bench's stimulus before the zero change, so the
  bench's case of that kind runs at -95 kHz, and image_bg_high (+90 kHz)
  fails before the change for only some noise seeds. The model's pull-in
  run holds both ranges (model-e4).
- The hand-off timing models leave out the 5% OCV derates.
- The kit's extra DRC decks were left out, as at a release; they found no
  marker on the r06 layout (drc-r06).

CI: `make ci` runs the function checks beside the flow through placement.
`.ci/run` passed in a fresh clone of commit c4e70f4 with an unset HOME, in
16 min beside the release run (run ci-r19, `ci: 2 passed, 0 failed`):
design, bench 18 of 18, coverage, mutants, the early check and the floorplan
check (utilization 56.3% with the scan growth estimated).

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
