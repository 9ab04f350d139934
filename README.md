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

![Placement of run r09, cells coloured by unit](runs/atvd_units.png)

The block is **signed off**. Run r10, `make signoff` from a clean clone of
commit 8b41c19, rebuilt every stage from synthesis to GDS and the hand-off
views and ended in SIGNOFF PASS with 29 checks passed and all 9 own checks
passing (`runs/r10_clean_signoff.rst`). Its databases are byte for byte
those of run r09, so release 1.0 (commit 45e7de3, tag v1.0), whose release
run rel-r09 passed on r09's database, has the same layout. The release run
rel-r10 on r10's database also gave SIGNOFF PASS. The figures below
are r10's unless a row names another run. Run records are in `runs/`.

The RTL is frozen at commit 9f258b1. After the freeze an RTL change needs a
reason from a report, a review or a failing test.

## Targets and results

The table compares the specification's targets with the measured figures.
Run names refer to `runs/README.rst`. r10 is `make signoff` on the frozen
RTL from synthesis to GDS and views in a clean clone (commit 8b41c19),
judged by the sign-off command on extracted parasitics, and rel-r09 is the
release run on the same layout (commit 45e7de3).

| target | specification | measured | run |
|---|---|---|---|
| size | planned 86,000 cells, ceiling 172,000 | 85,950 cells at NYQ_TAPS 24 | r10 |
| outline | 2,642.88 x 1,651.86 um, fixed at RTL freeze | as specified; 51.94% after scan, 54.56% routed outside the keep-out | r10 |
| setup, all corners and modes | slack >= 0 | +0.046 ns (recovery of rst_n in scan mode, slow); functional slow +0.297 ns (sign-off, with derates); flow's clk_dsp +0.580 ns | r10 |
| hold, all corners and modes | slack >= 0 | +0.037 ns (fast, sound path into the audio FIFO's A_DIN[31]); +0.094 typical, +0.150 slow | r10 |
| skew within each domain | <= 0.6 ns | clk_dsp 0.397, clk_adc 0.032, clk_vid 0.270, clk_aud 0.121 ns, slow corner, macro pins included | r10, `make check-clocks` |
| insertion delay | <= 2.7 ns | clk_dsp 2.434, clk_adc 1.010, clk_vid 1.518, clk_aud 1.121 ns, slow corner | r10, `make check-clocks` |
| recovery and removal, per domain | >= 0 at both corners | worst removal +0.916 / +1.360 / +1.812 / +1.431 ns slow and +0.352 / +0.519 / +0.728 / +0.544 ns fast (dsp, adc, vid, aud); recovery at least +3.885 ns, where the sign-off's slack check reads +3.625 ns on the same pin (audio FIFO restart grant, slow) | r10, `make check-resets` |
| slew, load and fanout | Liberty's limits | met at every corner and mode; worst SRAM input slew 0.4355 ns against 0.5952 (slow), after 6 pins over in r07 | r10 |
| SRAM output loads | <= 64 fF | worst 18.7% of the limit with the wire scaled by 1.12; slew at most 8.1% of its limit | r10, `make check-macro-outputs` |
| ADC throughput | 54.0 Msps | 54.0015 Msps | r10 |
| CVBS throughput | 27.0 Msps | 27.0000 Msps | r10 |
| stop and restart run | < 50,000 clk_dsp cycles; 20, 20, 5 stops | 33,728 cycles; 20, 20, 5 stops | r10 |
| first valid output after valid returns | <= 512 own cycles | adc 3, vid 80, aud 367 | r10 |
| samples lost or repeated on the clk_dsp side | 0 | 0 lost, 0 repeated | r10 |
| carrier-loop round trip | <= 9 clk_dsp cycles | 8 cycles, asserted in the video unit testbench | `make unit_video` |
| static IR drop | <= 3% per rail | 0.34% (4.06 mV), fed only at the TopMetal2 strap ends | r10 |
| grid current density | within the LEF's DC limits | at most 0.20 of the limit on the grid (Metal1 rail) | r10, `make check-current-density` |
| DRC | no marker | 0 markers on the kit's main rules; the extra rules were left out, as at a release (0 markers on r06) | r10, drc-r06 |
| coverage | 90% of lines and branches | 98.4% lines, 98.1% branches with the unit benches; 97.7% branches by the testbench alone | r10, rel-r09 |
| mutants | 85% of 30, 70% of 20 in control | 28 of 30 (93.3%), 16 of 20 (80.0%) | r10 |

## Release 1.0

Release 1.0 is commit 45e7de3, tagged v1.0. Its layout is the database of
run r09, built by `make signoff` from a clean clone at commit a968c5f.
Between the two commits only records, documents and a unit testbench outside
the sign-off bench changed. The release run rel-r09 on that database printed
`SIGNOFF PASS atvd: 30 passed; not applicable: frozen, rebuilt, levels,
faults`, with the record check comparing its figures against r09's in
`runs/signoff.csv`. It named nothing open, and `signoff/pending` is empty.
The release carries the listed misses below.

## Status

Closed:
- Trial netlist: specification, Murphi models, bit-exact model and cases,
  full RTL, testbench, constraints for func and scan, and the flow through
  global placement on the designed floorplan.
- Cases of the second review of the plan, entered in
  `doc/design_review.rst`.
- First full pass (r06): scan, clock trees, routing, an ECO stage on
  extracted parasitics, GDS, hand-off views, `make signoff` and the
  project's own checks.
- Closure: flops keep the RTL's element names, every SRAM output is buffered
  at its pin, the outline is fixed in the flow's settings, and the ECO stage
  upsizes slow SRAM input drivers (third attempt, r08c) and repairs hold on
  the scan inputs. Electrical passes in r09 and r10 (worst SRAM input slew
  0.436 ns against 0.595).
- Tests, views and release: the FIFO limits are specified and tested at the
  top level, mutants 2 and 11 are caught, a phase detector unit testbench
  checks every saturation limit, the hand-off SDCs stand alone, `make
  check-views` reads every view back, and release 1.0 passed the release
  run.
- Clean sign-off: `make signoff` from a clean clone passed end to end in
  r10 (SIGNOFF PASS, own checks 9 of 9).

Open: no item. The rtl failure of r09 (11,194 RTL registers read instead
of 11,208) is not understood, and it did not recur in r10 or in any other
run of that check on the same files.

Listed misses that release 1.0 carries:
- The I/Q estimator converges with a sound carrier exactly on the picture
  carrier's mirror (-44.6 to -45.0 dB image), but not with a carrier 3 kHz
  off the mirror (-33.5 dB) or an FM carrier with a tuner offset (-18.9 dB),
  in the estimator model.
- The carrier training window can run past the flat sync tip: in the front
  end model the tip ends near slot position 54 and the level gate lets the
  window run to 63 (design review R8).
- Mutants 14 (phase detector's saturation constant, not equivalent, reaches
  the outputs only on a 12 dB level step before lock) and 23 (ADC FIFO RAM
  read enable stuck on, without output effect while test_mode is low) of the
  general draw survive, as do 92, 106, 110 and 111 of the control draw
  (`doc/specification.rst`, section 10.6). The unit testbench
  tb_phase_detect fails on mutant 14's effect, but the sign-off command's
  mutants reach only benches of the whole block.
- The hand-off timing models leave out the 5% OCV derates (run v01).
- The kit's extra DRC decks were left out, as at a release; they found no
  marker on the r06 layout (drc-r06).

CI: `.ci/run` passed from a clean clone with an empty HOME in 20 min 15 s
on an otherwise idle machine (run ci-r09, commit 8eb3d7b). The bench runs
take 49 s against the sign-off command's guideline of 40 s, and the flow
to placement is the longer of the two halves.

## Use

The project needs the `signoff` command (its sign-off: only SIGNOFF PASS
signs the block off), OpenROAD, Yosys with read_slang, Verilator 5, Icarus
Verilog, KLayout, Python 3 with NumPy, the IHP SG13G2 PDK under `$PDK_ROOT`,
the IHP SG13G2 platform files of OpenROAD-flow-scripts under `$FLOW_HOME`, and
for `make model` the Debian package rumur.

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench, coverage and mutant checks beside the flow through placement, the early constraint check and the floorplan check |
| `make signoff` | rebuilds every stage whose inputs changed, to GDS and the views, runs every sign-off check and then the project's own checks (outside CI, hours) |
| `make bench-local` | builds the top-level testbench with Verilator and runs its runs |
| `make unit_frontend unit_video unit_sound unit_fifo unit_regs unit_trim` | unit testbenches against the model or the rule (unit_video includes the phase detector's saturation) |
| `make model` | the Murphi models of the FIFO restart protocol (outside CI) |
| `make cases` | regenerates `tests/cases/` from the Python model |
| `make synth floorplan place scan clock route eco final gds views` | the flow stages, one database each under `build/flow/`, and the hand-off views under `build/views/` |
| `make check-floorplan check-clocks check-resets check-macro-outputs check-utilization check-current-density check-scan-shift check-xprop check-views` | the project's own checks |
| `make worst-paths` | the five worst clk_dsp setup paths and the worst hold paths, one corner a session |
| `make build/flow/6_final_units.png` | the unit-coloured placement picture |

## Layout of the repository

| path | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; top `atvd` |
| `tb/` | top-level testbench |
| `model/` | bit-exact Python model, case generator, Murphi models |
| `tests/` | unit testbenches, generated cases, scan shift and four-state testbenches |
| `constraints/` | SDC of the func and scan modes, and the scan ports' functional budgets |
| `flow/` | Tcl flow for Yosys and OpenROAD |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration and the specification's locked limits |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table, run records and the layout picture |
