# atvd: zero-IF analog TV demodulator

`atvd` demodulates one analog TV channel (B/G, D/K, I, L, M/N) from the zero-IF
I/Q samples of a tuner's ADC and delivers composite video at 27 Msps and two
audio channels at 48 kHz. It is one flat block in IHP SG13G2 with seven SRAM
macros and four asynchronous clocks: clk_dsp (115 MHz, never stopped), clk_adc
(54 MHz), clk_vid (27 MHz) and clk_aud (12.288 MHz), the last three of which
stop and restart. Reset distribution and the clock stop and restart without a
lost or repeated sample are the block's main job. The specification is
`doc/specification.rst`, the ports and registers are in `doc/interface.rst`.

![Routed atvd, run r06](runs/atvd_final.png)

The block is **not signed off** yet. Run r06 took the frozen RTL from
synthesis to a GDS and the hand-off views with `make` (commit 916b50d);
its sign-off run and the project's own checks are recorded in
`runs/r06_release_candidate.rst`, and the items still open are listed
below and in `signoff/pending`.

The RTL is frozen at commit 9f258b1. After the freeze an RTL change needs a
reason from a report, a review or a failing test.

## Targets and results

The table compares the specification's targets with the latest measured
figures. Run names refer to `runs/README.rst`. r06 is the frozen RTL from
synthesis to GDS (commit 916b50d), judged on extracted parasitics;
cov-r06 and mutants-h1c are the bench, coverage and mutant runs at the same
RTL.

| target | specification | measured | run |
|---|---|---|---|
| size | about 32,000 cells, NYQ_TAPS 24 to 48 | 86,105 cells at NYQ_TAPS 24 (nearest value); planned size corrected | r06 |
| outline | 1.6:1, 52% utilization of the scan-inserted netlist outside the keep-out | 2,642.88 x 1,651.86 um, 51.92% after scan, 54.58% routed | r06 |
| setup, slow corner, all clocks | slack >= 0 | clk_dsp +0.529 ns, clk_adc +8.439, clk_vid +20.433, clk_aud +37.456 (flow's extracted report) | r06 |
| hold, slow and fast corners | slack >= 0 | met at both corners after the ECO stage (flow's worst +0.021 ns, clk_adc); sign-off slack check passes in both modes | r06 |
| skew within each domain | <= 0.6 ns | clk_dsp 0.358, clk_adc 0.026, clk_vid 0.153, clk_aud 0.112 ns, slow corner, macro pins included | r06, `make check-clocks` |
| insertion delay | <= 2.7 ns | clk_dsp 2.469, clk_adc 1.012, clk_vid 1.297, clk_aud 1.255 ns, slow corner | r06, `make check-clocks` |
| recovery and removal, per domain | >= 0 at both corners | worst removal +0.819 / +1.210 / +1.167 / +1.226 ns slow and +0.322 / +0.459 / +0.427 / +0.456 ns fast (dsp, adc, vid, aud); recovery at least +4.1 ns | r06, `make check-resets` |
| ADC throughput | 54.0 Msps | 54.0015 Msps | cov-r06 |
| CVBS throughput | 27.0 Msps | 27.0000 Msps | cov-r06 |
| stop and restart run | < 50,000 clk_dsp cycles; 20, 20, 5 stops | 33,728 cycles; 20, 20, 5 stops | cov-r06 |
| first valid output after valid returns | <= 512 own cycles | adc 3, vid 80, aud 367 | cov-r06 |
| samples lost or repeated on the clk_dsp side | 0 | 0 lost, 0 repeated | cov-r06 |
| carrier-loop round trip | <= 9 clk_dsp cycles | 8 cycles, asserted in the video unit testbench | `make unit_video` |
| static IR drop | <= 3% per rail | 0.33% on VDD and on VSS, fed only at the TopMetal2 strap ends | r06 |
| grid current density | within the LEF's DC limits | at most 0.18 of the limit on the grid | r06, `make check-current-density` |
| coverage | 90% of lines and branches | 98.32% lines, 98.06% branches | cov-r06 |
| slew, load and fanout | Liberty's limits | one SRAM read output at 66.51 fF against 64, slow corner; the rest met | r06 |
| mutants | 26 of 30, 14 of 20 in control | 26 of 30, 16 of 20 | mutants-h1c, r06 |

## Status

Closed:
- Trial netlist: specification, Murphi models, bit-exact model and cases,
  full RTL, testbench, constraints for func and scan, and the flow through
  global placement on the designed floorplan.
- Cases of the second review of the plan, entered in
  `doc/design_review.rst`. The I/Q estimator converges with a sound carrier
  exactly on the picture carrier's mirror, but still not when that carrier
  is a few kHz off the mirror or FM-modulated; both stay listed as misses.
- First full pass: scan, clock trees, routing, an ECO stage for hold, slew,
  load and port buffers on extracted parasitics, GDS, hand-off views,
  `make signoff`, the project's own checks, coverage in CI and the RTL
  freeze. The audio rate trim, which never measured a frame in the block,
  was fixed before the freeze.

Open:
- Sign-off of r06 (`runs/r06_release_candidate.rst`, `signoff/pending`):
  electrical misses by one SRAM read output (66.51 fF against 64); the rtl
  check finds 1,924 registers and 108 macro inputs of the final netlist
  differing from the RTL as it reads it, while equivalence of synthesis and
  final netlist and the bench on both netlists pass, and the cause is not
  found yet; the sdc miss was answered by port entries and then passed alone.
  DRC had not finished when the record was written.
- `make signoff` has not yet run end to end from a clean checkout: r06 was
  built stage by stage in one build tree and judged with `-D flow=`.
- The cell count is 2.7 times the plan's estimate at every allowed tap count.
- Four general mutants survive (two judged equivalent by reasoning, not by
  proof); the workload seed that catches the LMS multiplier mutant is
  fragile. There is no audio FIFO overflow test.
- The end of the carrier training window passes the flat sync tip in the
  model (design review R8).
- CI time: the function checks and the flow to placement now run side by
  side; a clean-checkout timing has not been taken yet.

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
| `make unit_frontend unit_video unit_sound unit_fifo unit_regs unit_trim` | unit testbenches against the model or the rule |
| `make model` | the Murphi models of the FIFO restart protocol (outside CI) |
| `make cases` | regenerates `tests/cases/` from the Python model |
| `make synth floorplan place scan clock route eco final gds views` | the flow stages, one database each under `build/flow/`, and the hand-off views under `build/views/` |
| `make check-floorplan check-clocks check-resets check-utilization check-current-density check-scan-shift check-xprop` | the project's own checks |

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
