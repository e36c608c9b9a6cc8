# Weisshorn-RFC

Weisshorn-RFC is the receive RFI canceller of a VDSL2 customer modem chip. It sits
between the AFE interface and the DMT FFT, fits the amateur-radio ingress inside the
notched ham bands as a few slowly varying sinusoids from the unused tones that the FFT
feeds back, and subtracts their reconstruction from each buffered extended symbol
before the FFT. The block is implemented flat in IHP SG13G2 at 120 MHz, with 14 SRAM
macros in an L-shaped outline, full scan, memory BIST and clock gating.

![Placed block](doc/images/placement.png)

The placed block from `make place` (picture by `make picture-placed`): the two buffer
arms of five 512x64 macros against the left and right edges, the tone, kernel and
window macros in the lower-left quarter, the logic between them, and the AFE
interface's quarter (upper right) blocked on every layer. No routed layout exists yet.

**Status: not signed off.** The RTL passes its bench and the flow reaches
placement; clock tree, routing and the whole sign-off run are open (see Open items).

## Targets and results

Figures come from the runs named in the last column; `runs/` has their records.
Nothing here is signed off: the whole `signoff run` has not been made, because the
design has not been routed yet.

| target (specification) | limit | measured | run |
|---|---|---|---|
| core clock at the slow corner, 5% OCV, 250 ps uncertainty | 8.333 ns, slack >= 0; at placement -0.42 ns | placed: worst setup slack -0.009 ns (run J); routed: not yet | `make place` (record: First placements of the full design) |
| output rate | 17,664 cycles a symbol | 17,664 | bench run `full`, `make bench` |
| latency over one extended symbol | 64 core cycles | 25 | bench run `full`, `make bench` |
| residual update, model read to write-back | 6 cycles | 4 (RTL assertion in the refit engine) | bench, all runs |
| worst refit at full load | 11,000 cycles | about 3,700 (6 components, K = 31, estimated from the schedule) | not measured in simulation |
| cells | 62,000 ceiling (planned 31,000) | 42,973 at `LANES` = 3 | `make synth` (record: Lane count from the first synthesis) |
| idle standard-cell power | 16% of full load | 0.280 (placed netlist, no clock tree; pending) | `make power-ratio` (record: First power estimate) |
| partial-load standard-cell power | 40% of full load | 0.518 (placed netlist, no clock tree; pending) | `make power-ratio` (record: First power estimate) |
| static IR drop at full load, five taps a rail | 1.6% | not yet (needs a routed design) | |
| coverage, lines and branches | 90% | 99.1% and 95.7% | `make bench` |
| mutants caught, all and control | 26 of 30, 14 of 20 | 23 of 30, 17 of 20 (pending) | `make bench` (record: Mutants after the first passing bench) |

## Layout of the repository

| path | contents |
|---|---|
| `doc/` | the plan (specification, floorplan, clocking), the interface note, the design review |
| `rtl/` | Verilog, one module per file; top `rfc` |
| `model/` | bit-exact reference model and the generator of the bench cases |
| `tb/` | self-checking testbench (Verilator) |
| `tests/cases/` | generated stimulus and expected outputs of the twelve bench runs |
| `tests/model/` | tests of the reference model's loop |
| `flow/` | Yosys and OpenROAD scripts, one per stage; `flow/constraints/` holds the SDC by mode |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration; `rfc.limits.toml` holds the specification's limits |
| `runs/` | table of runs and a record of each run that decided something |

## Building and testing

The tools needed are the ones installed on the build machine: Yosys with read_slang,
OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, the IHP SG13G2 kit
under `$PDK_ROOT`, and `signoff`, the sign-off command, which judges the design and is
the only sign-off. Only its verdict SIGNOFF PASS counts as signed off.

The test command, which CI runs through `.ci/run`, is

    make -k -j 3 test

It runs `signoff run signoff/rfc.toml --only lock,design,bench,mutants`, the flow
through global placement with its gate checks (unconstrained endpoints, constraints
that match nothing, illegal macros, unconnected supplies), the floorplan check, and
`signoff run signoff/rfc.toml --early build/rfc/placed.odb`.

The reference model's own tests run with `python3 tests/model/test_model.py` (about 20 s),
and `python3 model/make_cases.py` regenerates the bench cases and replays them.
`make xcheck` (four-state reset check in Icarus), `make power-ratio` and
`make utilization UTILIZATION_LIMIT=60` are the project's own checks.

From a clean checkout the test command took 38 minutes on the 15-core build machine,
about 30 of them in the place stage, whose slew and timing repair is the part to
shorten.

Stages: `make synth`, `make floorplan`, `make pdn`, `make place`, each saving a
database under `build/rfc/` and rerun when the content of its inputs changes.

## Open items

Each miss of a limit stands in `signoff/pending` with its figure.

- The design is not routed, so the whole `signoff run` (timing with parasitics at both
  corners, power, IR drop, DRC, LVS, equivalence, gate simulation) has not been made.
  Clock-tree and routing scripts are being brought up; global routing of the placed
  design still overflows (209 at the mouths of arm B's channels).
- Power: idle is 0.280 and partial load 0.518 of full-load standard-cell power on the
  placed netlist (limits 0.16 and 0.40). The sample stream's own logic (buffer control,
  window and subtract pipeline, AFE capture) is a floor of about 3.1 mW against 2.7 mW
  a lane; it needs finer gating.
- Mutants: 23 of 30 caught (bar 26); the ten survivors change no port output in any run
  that the specification allows.
- Placement is within its target (-0.009 ns against -0.42 ns) but not yet positive:
  the refit's complex-multiply first stage is logic-bound, and placement results move
  by half a nanosecond between netlists a few cells apart (runs H to J). The place
  stage takes about 30 minutes.
- The refit's worst-case cycle count is estimated from its schedule, not measured.
- The model shows these weaknesses of the method: with feedback three symbols old,
  strong carriers off the eighth-tone grid can leave short-lived spurious components
  beside them; at one refit in four symbols an off-grid carrier is tracked slowly
  (-10 to -27 dB after 96 symbols); a component's tone entry never moves, so a carrier
  drifting more than half a tone is found again at the next entry.
