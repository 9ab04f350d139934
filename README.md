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

![Placement of release 1.1 (run r12), cells coloured by unit](runs/atvd_units.png)

The checkout's sources are release 1.1 with the mends of release 1.2, which
is in progress: the sync detector keeps the L sound carrier out of its
envelope and places the estimator's capture ranges on the flat tip and the
back porch, the carrier loop takes its level from the picture carrier alone
and acts on full windows only, its phase error is a two-sample sum that keeps
the sound carriers out, and the estimator keeps the level difference on quiet
lines. The hand-off abstract leaves the PLL keep-out open below TopMetal2,
and each corner's SPEF and timing model carry the sign-off's RC of that
corner. The layout is built from the checkout's sources on the 1.0 floorplan
with the 1.0 pin shapes, beside a rebuild of release 1.0 that the frozen
check compares it with.

Release 1.2 is not signed off. Run r13 (`make signoff` in a clean clone,
moved forward to commit fdba407 after its 1.0 rebuild,
`runs/r13_release_1_2.rst`) built the mends of commit fdba407, all but the
estimator's quiet-line rule, and printed `SIGNOFF FAIL atvd (not signed off):
29 passed; failed: slack`. One functional setup endpoint misses by 0.009 ns at
the slow corner, on a path that repair had strung with 21 rebuffer cells, and
`signoff/pending` lists it. The 9 own checks passed on r13's database
(`own checks: 9 passed, 0 open, 0 failed`). The targets table below gives release
1.1's figures, and r13's main figures follow it.

Release 1.1 is signed off. Run r12 (`make signoff` of commit b3dfba4 in a
clean clone, `runs/r12_release_1_1.rst`) printed `SIGNOFF PASS atvd: 30
passed` and passed all 9 own checks, and the release run rel-r12 on the same
database passed as well.

## Targets and results

The table compares the specification's targets with the measured figures of
release 1.1 and, where they moved, of release 1.0. Run names refer to
`runs/README.rst`. r12 is `make signoff` for release 1.1 in a clean clone
(third pass, commit b3dfba4), judged by the sign-off command on extracted
parasitics, and r10 is the same for release 1.0 (commit 8b41c19).

| target | specification | release 1.1 | run | release 1.0 (r10) |
|---|---|---|---|---|
| size | ceiling 172,000 cells; planned 89,200 for 1.1 | 89,239 cells (Yosys), 89,232 (sign-off) at NYQ_TAPS 24 | r12 | 85,957 cells (Yosys), 85,950 (sign-off) |
| outline, pins | 2,642.88 x 1,651.86 um, fixed at RTL freeze; ports, pins and pin order of 1.0 | as specified, pins frozen against 1.0; 53.10% after scan, 55.79% routed | r12 | 51.94% after scan, 54.56% routed |
| setup, all corners and modes | slack >= 0 | +0.296 ns (functional, slow: the estimator's operand select); scan-mode recovery of rst_n +2.581 ns | r12 | +0.046 ns (scan-mode recovery of rst_n); functional +0.297 ns |
| hold, all corners and modes | slack >= 0 | +0.047 ns (fast, CVBS FIFO read pointer to B_ADDR[7]); +0.068 typical, +0.073 slow | r12 | +0.037 ns fast, +0.150 slow |
| skew within each domain | <= 0.6 ns | clk_dsp 0.372, clk_adc 0.045, clk_vid 0.215, clk_aud 0.200 ns, slow corner with its RC, macro pins included | r12, `make check-clocks` | 0.397, 0.032, 0.270, 0.121 ns |
| insertion delay | <= 2.7 ns | clk_dsp 2.506, clk_adc 1.083, clk_vid 1.653, clk_aud 1.548 ns, slow corner with its RC | r12, `make check-clocks` | 2.434, 1.010, 1.518, 1.121 ns |
| recovery and removal, per domain | >= 0 at both corners | worst recovery +3.789 / +14.703 / +32.156 / +75.645 ns slow, removal +0.939 / +1.413 / +1.369 / +1.300 ns slow and +0.324 / +0.491 / +0.466 / +0.439 ns fast (dsp, adc, vid, aud), equal to the sign-off's | r12, `make check-resets` | recovery +3.625 ns, removal +0.942 slow, +0.339 fast on the corner RC (trace-r10); r10's own check read +3.885, +0.916 and +0.352 on the nominal RC |
| slew, load and fanout | Liberty's limits | met at every corner and mode; worst SRAM input slew 0.4964 ns against 0.5952 (slow) | r12 | met; worst SRAM input slew 0.4355 ns |
| SRAM output loads | <= 64 fF | worst 16.0% of the limit with the wire scaled by 1.12; slew at most 7.3% of its limit | r12, `make check-macro-outputs` | worst 18.7% of the limit |
| ADC throughput | 54.0 Msps | 54.0015 Msps | func-e2, r12 | 54.0015 Msps |
| CVBS throughput | 27.0 Msps | 27.0000 Msps | func-e2, r12 | 27.0000 Msps |
| stop and restart run | < 50,000 clk_dsp cycles; 20, 20, 5 stops | 33,728 cycles; 20, 20, 5 stops | func-e2, r12 | the same |
| first valid output after valid returns | <= 512 own cycles | adc 3, vid 80, aud 367 | func-e2, r12 | the same |
| samples lost or repeated on the clk_dsp side | 0 | 0 lost, 0 repeated | func-e2, r12 | the same |
| carrier-loop round trip | <= 9 clk_dsp cycles | 8 cycles, asserted in the video unit testbench | `make unit_video` | the same |
| I/Q image after convergence | -40 dB in the estimator model | nine 1.0 cases -45.8 to -70.6 dB; 13 of 14 new cases -43.3 to -78.7 dB; A2 FM at -100 kHz offset -36.5 dB | lms-e1 | -18.9 dB (FM with offset), -33.5 dB (3 kHz off the mirror) |
| training window inside the flat sync tip | every standard and line type | every normal line; the first equalizing line after lock runs 4 to 7 samples over | flat-e1 | window to slot 63 against a tip to 54 |
| static IR drop | <= 3% per rail, 32.4 mV at 1.08 V | 4.08 mV (0.38% of 1.08 V), fed only at the TopMetal2 strap ends | r12 | 4.06 mV (0.38%) |
| grid current density | within the LEF's DC limits | largest ratio 0.32 of the limit (Metal1 rail) | r12, `make check-current-density` | at most 0.20 of the limit |
| power | recorded | 110.7 mW on the workload run, typical corner | r12 | 107.8 mW |
| DRC | no marker | 0 markers on the kit's main rules; the extra rules left out, as at a release | r12 | 0 markers on the main rules |
| coverage | 90% of lines and branches | 98.9% lines, 98.7% branches with the unit benches; 98.3% and 97.5% by the testbench alone | func-e2, r12 | 98.4%, 98.1%; 98.4%, 97.7% alone |
| mutants | 85% of 30, 70% of 20 in control | 29 of 30 (96.7%), 18 of 20 (90.0%) | func-e2, r12 | 28 of 30, 16 of 20 |
| bench time | under 40 s (command's guideline) | 27.4 s, run beside the 1.0 bench; 22.3 s in r12's sign-off | bench-e2, r12 | 32.9 s beside it (bench-r10b); 49 s in r10 |

Run r13 (commit fdba407) gave these figures, judged by the sign-off command
on extracted parasitics at its RC corners.

| figure | r13 | release 1.1 (r12) |
|---|---|---|
| cells | 90,031 (Yosys), 89,942 (sign-off, buffers and ties aside) | 89,239, 89,232 |
| utilization | 56.16% routed, frozen ports, pins, pin order and outline against 1.0: pass | 55.79% |
| setup, functional, slow | -0.009 ns (u_nco.cosine[3] to u_cmixer.u_imag.low_sum[21]), pending | +0.296 ns |
| scan-mode recovery of rst_n, slow | +2.977 ns | +2.581 ns |
| hold | +0.047 fast, +0.053 typical, +0.056 slow (ADC FIFO read pointer to B_ADDR[0]) | +0.047, +0.068, +0.073 |
| recovery, removal | recovery +4.528 ns slow; removal +0.928 slow, +0.325 fast | +3.789; +0.939, +0.324 |
| worst SRAM input slew, slow | 0.417 ns against 0.5952 | 0.4964 ns |
| static IR drop | 4.13 mV (VSS), 4.12 mV (VDD) | 4.08 mV |
| power, workload run, typical | 111.4 mW | 110.7 mW |
| bench, coverage, mutants | 18 of 18; 98.2% / 97.6% by the bench alone; 28 of 30, 17 of 20 | 18 of 18; 98.3% / 97.5%; 29 of 30, 18 of 20 |
| rtl, equiv, gatesim, drc, lvs, frozen | pass | pass |

## Releases

Release 1.0 is commit 45e7de3. Its layout is the database of run r09, which
r10 repeated byte for byte. The release run rel-r09 on that database printed
`SIGNOFF PASS atvd: 30 passed; not applicable: frozen, rebuilt, levels,
faults`. `make signoff` at that commit still rebuilds it, and release 1.1
rebuilds its layout from that commit as the start of its frozen check (r12's
rebuild equals r11's byte for byte).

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

Open:
- Release 1.2: the mends are in the sources, with bench cases and model
  acquisition and convergence cases that fail on release 1.1. Open are a
  layout that meets setup (r13 missed by 0.009 ns), a layout that holds the
  estimator's quiet-line rule of commit 788ffa9, which r13 lacks, and
  `make signoff` from a clean clone with SIGNOFF PASS and every own check.
  The integration notes give release 1.1's figures apart from the views'
  derate margins, which are r13's.

Listed misses of the current sources:
- The estimator misses -40 dB with A2 FM at 50 kHz deviation and a -100 kHz
  tuner offset (-34.7 dB), and two B/G cases meet -40 dB but not the
  convergence run's own -44.4 dB limit: bg_a2_50k at -40.3 dB and
  bg_half_line at -41.4 dB (specification, section 3.2.5).
- The carrier loop drops a false lock made by a carrier step of one line
  frequency 12 to 13 windows after the step, 8 after the loop has settled
  onto it, because the frequency detector reads the true slope only at the
  integral path's equilibrium (specification, section 3.1.3). The L step case
  of `make unit_video_model` fails on this, and M/N steps at some positions
  in the line give the same count.
- In model runs of L with 80% AM sound, a true carrier lock is dropped once
  in four of sixteen cases, when tracking starts with the window phase 100 to
  180 degrees off and the integrator swings by about 2 kHz during pull-in.
- After the vertical interval of L with a bar picture SYNC_LOCK falls for 9
  lines, with or without sound (untraced).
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
- Mutants 4 and 23 of the general draw and 92, 99 and 108 of the control
  draw survive (run function-e4).
- The bench takes 53 s on a loaded machine, over the command's 40 s
  guideline.
- The hand-off timing models leave out the 5% OCV derates.
- The kit's extra DRC decks were left out, as at a release; they found no
  marker on the r06 layout (drc-r06).

CI: `make ci` runs the function checks beside the flow through placement.
Its function part passed on commit 788ffa9 (run function-e4: bench 18 of 18,
coverage 98.2% of lines and 97.6% of branches by the testbench alone,
mutants 28 of 30 and 18 of 20) and its flow part on the placement of the
same RTL less the quiet-line rule (run ciflow-e3: early check 4 passed,
floorplan check 40 passed).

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
| `make synth floorplan place scan clock route eco final gds views` | the flow by stage under `build/flow`, and the hand-off views under `build/views` |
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
