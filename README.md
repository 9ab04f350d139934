# atvd: zero-IF analog TV demodulator

`atvd` demodulates one analog TV channel (B/G, D/K, I, L, M/N) from the zero-IF
I/Q samples of a tuner's ADC and delivers composite video at 27 Msps and two
audio channels at 48 kHz. It is one flat block in IHP SG13G2 with seven SRAM
macros and four asynchronous clocks: clk_dsp (115 MHz, never stopped), clk_adc
(54 MHz), clk_vid (27 MHz) and clk_aud (12.288 MHz), the last three of which
stop and restart. Reset distribution and the clock stop and restart without a
lost or repeated sample are the block's main job. The specification is
`doc/specification.rst`, the ports and registers are in `doc/interface.rst`.

![Placed atvd, run r02](runs/atvd_place.png)

The block is **not signed off**. The design is placed at its final tap
count. A trial of the back-end stages on an earlier 32-tap placement (r03)
reached a routed database, a GDS and the hand-off views, with hold misses
left at SRAM inputs; the full sign-off run is the open work.

## Targets and results

The table compares the specification's targets with the latest measured
figures. Run names refer to `runs/README.rst`. r04 is the current RTL from
a clean checkout (commit f184f06); r02 and b01 are at commit f6d7e4d, which
differs from it only in the soft-reset sequencer's reset and the bench's
checks; r03 is a trial of the back-end stages (commit 3d0c775) on an
earlier 32-tap placement, so its figures are not the final block's.

| target | specification | measured | run |
|---|---|---|---|
| size | about 32,000 cells, NYQ_TAPS 24 to 48 | 86,192 cells at NYQ_TAPS 24 (nearest value); planned size corrected | r02 |
| outline | 1.6:1, 52% utilization outside the keep-out | 2,564.16 x 1,602.72 um, 51.87% (52.9% with estimated scan growth) | r04 |
| clk_dsp setup, slow corner | slack >= 0 | -0.027 ns placed, ideal clocks, before repair (estimate; +0.392 in r02) | r04 |
| clk_adc, clk_vid, clk_aud setup | slack >= 0 | +8.888, +20.531, +37.792 ns placed (estimate) | r04 |
| hold, slow and fast corners | slack >= 0 | not met: -0.228 ns slow, -0.061 ns fast, at SRAM inputs (trial) | r03 |
| skew within each domain | <= 0.6 ns | clk_dsp 0.56, clk_adc 0.14, clk_vid 0.17, clk_aud 0.11 ns, slow corner, macro pins included (trial) | r03 |
| insertion delay | <= 2.7 ns | clk_dsp 2.46 ns at most, slow corner (trial) | r03 |
| recovery and removal, per domain | >= 0 at both corners | +3.917 / +0.821 ns at the slow corner, all domains together, ideal clocks (estimate) | r04 |
| ADC throughput | 54.0 Msps | 54.0015 Msps | b01, b02 |
| CVBS throughput | 27.0 Msps | 27.0000 Msps | b01, b02 |
| stop and restart run | < 50,000 clk_dsp cycles; 20, 20, 5 stops | 33,728 cycles; 20, 20, 5 stops | b01 |
| first valid output after valid returns | <= 512 own cycles | adc 3, vid 80, aud 367 | b01 |
| samples lost or repeated on the clk_dsp side | 0 | 0 lost, 0 repeated | b01 |
| carrier-loop round trip | <= 9 clk_dsp cycles | 8 cycles, asserted in the video unit testbench | `make unit_video` |
| static IR drop | <= 3% per rail | not run | |
| grid current density | within the LEF's DC limits | not run | |

## Status

Closed:
- Trial netlist: specification, Murphi models, bit-exact model and cases,
  full RTL, testbench (9 runs pass), constraints for func and scan, and the
  flow through global placement on the designed floorplan.
- Cases of the second review of the plan, entered in
  `doc/design_review.rst`. The I/Q estimator converges with a sound carrier
  exactly on the picture carrier's mirror, but still not when that carrier
  is a few kHz off the mirror or FM-modulated; both stay listed as misses.

Open:
- First full pass: scan insertion, clock trees, routing, GDS, hand-off views,
  `make signoff`, the project's own sign-off scripts (scan shift, four-state
  simulation, clock and reset reports, current density), coverage in CI and
  RTL freeze.
- The cell count is 2.7 times the plan's estimate at every allowed tap count.
- Mutants: 21 of 30 caught in the last sign-off run (85% needed); the
  bench's later checks catch four more when applied by hand. The rest need
  cases the generator does not make yet (a carrier starting off frequency,
  a start inside a sync pulse, clk_aud off nominal long enough for the trim).
- The audio rate trim read 0 for 1 ms at +8,000 ppm and -347 at -50,000 ppm
  after the FIFO limit steps in a trial check; the cause is not resolved.
- The end of the carrier training window passes the flat sync tip in the
  model (design review R8).
- clk_dsp misses by 0.027 ns at placement on the audio trim's block sum,
  left for repair after the clock tree.

## Use

The project needs the `signoff` command (its sign-off: only SIGNOFF PASS
signs the block off), OpenROAD, Yosys with read_slang, Verilator 5, Icarus
Verilog, KLayout, Python 3 with NumPy, the IHP SG13G2 PDK under `$PDK_ROOT`,
the IHP SG13G2 platform files of OpenROAD-flow-scripts under `$FLOW_HOME`, and
for `make model` the Debian package rumur.

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench and mutant checks, the flow through placement, the early constraint check and the floorplan check |
| `make bench-local` | builds the top-level testbench with Verilator and runs its nine runs |
| `make unit_frontend unit_video unit_sound unit_fifo unit_regs` | unit testbenches against the model |
| `make model` | the Murphi models of the FIFO restart protocol (outside CI) |
| `make cases` | regenerates `tests/cases/` from the Python model |
| `make synth floorplan place check-floorplan` | the flow stages, one database each under `build/flow/` |

## Layout of the repository

| path | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; top `atvd` |
| `tb/` | top-level testbench |
| `model/` | bit-exact Python model, case generator, Murphi models |
| `tests/` | unit testbenches and generated cases |
| `constraints/` | SDC of the func and scan modes |
| `flow/` | Tcl flow for Yosys and OpenROAD |
| `signoff/` | sign-off configuration and the specification's locked limits |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table, run records and the layout picture |
