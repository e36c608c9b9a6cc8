# Weisshorn-RFC

Weisshorn-RFC is the receive RFI canceller of a VDSL2 customer modem chip. It sits
between the AFE interface and the DMT FFT, fits the amateur-radio ingress inside the
notched ham bands as a few slowly varying sinusoids from the unused tones that the FFT
feeds back, and subtracts their reconstruction from each buffered extended symbol
before the FFT. The block is implemented flat in IHP SG13G2 at 120 MHz, with 14 SRAM
macros in an L-shaped outline, full scan, memory BIST and clock gating.

![Routed block](doc/images/layout.png)

The routed block from release run 1.3 (`make signoff` from a clean checkout of commit
2e4c2d8; run record: Release run 1.3): the two buffer arms of five 512x64 macros against the left and right
edges, the two tone macros and the kernel macro down the left edge of the lower-left
quarter with their pins down, each facing a channel of its own, the window macro above
the bottom pins, the logic between them, and the AFE interface's quarter (upper right)
left empty.

![Cells by unit](doc/images/units.png)

The same run without the supply grid (`flow/unit_image.py`): macros, standard cells
coloured by unit, and the `core_clk` trunk with its clock gates.

**Release 1.3 is commit 2e4c2d8.** Its layout, hand-off views and figures come from
release run 1.3, one uninterrupted `make signoff` from a clean checkout of that commit
(1 h 12 min). Release 1.2 is commit df679e2 (run record: Release run 1.2).

**Status: SIGNOFF PASS; the project's own power and utilization checks fail.** Release
run 1.3 ended SIGNOFF PASS with 30 checks passed. Setup is met at +0.053 ns
(release run 1.2: -1.299 ns) and hold at +0.065 ns, no pin is over its transition
limit at any corner (19 before), and DRC, LVS, IR drop, equivalence, gate simulation
(24 of 24) and mutants (26 of 30) pass. The project's own checks that failed are open in
`signoff/pending`: idle 0.379 and partial load 0.584 of full load, and utilization
61.99% over the L.

## RTL freeze

The RTL is frozen as it stands since commit 19f42fe (the last change to `rtl/` and
`design.json`), which is the RTL of the first layout run. From here on an RTL change
needs a reason from a report, a review or a failing test, and its commit names it.

Changes since the freeze, each with the report that asked for it:

| commit | change | reason |
|---|---|---|
| 7d5d0d2 | registers load only when their data changes (23 load enables and gated groups) | own power report on the first layout: idle 0.470 and partial load 0.635 of full load, against 0.16 and 0.40 |
| eef1115 | the refit's complex multiply and the tone model's square keep their products in carry-save form for a cycle (new unit `rfc_carry_save_multiply`) | sign-off slack on the first layout: setup -2.322 ns into the refit multiply; placement -0.104 ns inside it |
| 34e3343 | each buffer arm selects the wrapper register that loaded into an arm read register, and the two arm registers join at the output register; arm states, sequence flags and output-path stage flags load only on their events; wrapper read-enable flops are reset | sign-off slack on the second layout: setup -0.525 ns on 5 endpoints, `u_sample_buffer.current_macro[2]` to `u_sample_buffer.out_data[3]` through the read multiplexer of all ten buffer macros; own power report on the second layout: idle 0.330 and partial load 0.545 of full load |
| 1ca3266 | each buffer arm has a packing register of its own beside its stack, loaded only while its arm is filled, in place of one packing register whose output was gated to both arms | sign-off slack in the release run: setup -0.508 ns on 32 endpoints, `u_sample_buffer.fill_arm` through the gating of both arms' write data into `u_sample_buffer.g_macro[0].u_arm_b.u_macro/A_DIN[56]`; sign-off transitions in the same run: 18 arm macro pins over their 0.595 ns limit, 5 of them write data (the row first said 18 write-data pins; corrected after the review of this change in the design review, Packing register per arm) |
| ac6257d | the tone model registers the noise floor's clipped tone power in the merge write cycle and adds it into the floor's sum in the next, so the live floor loads one cycle later | sign-off slack in release run 1.2: setup -1.299 ns on 21 endpoints, `u_tone_model.merge_clip[3]` to `u_tone_model.clipped_sum[12]`; the path read -1.2 ns at placement with ideal clocks (a 32-bit compare selecting the addend of a 40-bit sum) |

The outline is fixed from the synthesized area at 53% over the L
(plan, Floorplan): a bounding box of 2,552.64 x 2,555.28 um less its upper-right quarter
from (1,276.32, 1,277.64) um, an L of 4,892,032 um2. The five TopMetal2 tap points per
rail are listed in the plan (Power grid).

## Targets and results

Figures come from the runs named in the last column; `runs/` has their records.
The sign-off command passed release run 1.3; the rows marked pending are the project's own
limits that it still misses.

| target (specification) | limit | measured | run |
|---|---|---|---|
| core clock at the slow corner, 5% OCV, 250 ps uncertainty | 8.333 ns, slack >= 0 | setup +0.053 ns, `u_sample_buffer.loaded_a[3]` to `u_sample_buffer.arm_read_a[4]`; hold +0.065 ns at the fast corner | whole `signoff run` of release run 1.3 (record: Release run 1.3) |
| output rate | 17,664 cycles a symbol | 17,664 | bench run `full`, `make bench` |
| latency over one extended symbol | 64 core cycles | 27 | bench run `full`, `make bench` |
| residual update, model read to write-back | 6 cycles | 4 (RTL assertion in the refit engine) | bench, all runs |
| worst refit at full load | 11,000 cycles | 2,571 at full load; 3,560 for a constructed worst case (6 components updated, released and found again, K = 31); each asserted at the limit | bench runs `full` and `backpressure`, `make bench` |
| cells | 62,000 ceiling (planned 31,000) | 44,080 synthesized (signoff's count), 66,205 placed and routed without fill | release run 1.3: whole `signoff run` |
| macro clock pins ahead of their registers (review R12) | 1.1 ns at the slow corner | 1.360 ns at the least, extracted | release run 1.3: `make report-clock` |
| idle standard-cell power | 16% of full load | 0.379 on the routed netlist (pending) | release run 1.3: `make power-ratio` on `final.v` with extracted wires |
| partial-load standard-cell power | 40% of full load | 0.584 on the routed netlist (pending) | release run 1.3: `make power-ratio` on `final.v` with extracted wires |
| static IR drop at full load, five taps a rail | 1.6% | the sign-off command's ir check passed; 0.551% on VDD and 0.528% on VSS at 18.4 mW (0.689% and 0.660% at 1.25 times) from `make reports`, which was not run on release runs 1.2 and 1.3 | whole `signoff run` of release run 1.3; `make reports` of release run 1.1 |
| coverage, lines and branches | 90% | 99.72% and 97.20% | whole `signoff run` of release run 1.3 |
| mutants caught, all and control | 26 of 30, 14 of 20 | 26 of 30, 20 of 20 | whole `signoff run` of release run 1.3 (survivors argued in the record Report order on the status port) |

## Layout of the repository

| path | contents |
|---|---|
| `doc/` | the plan (specification, floorplan, clocking), the interface note, the integration notes for the chip team, the design review |
| `rtl/` | Verilog, one module per file; top `rfc` |
| `model/` | bit-exact reference model and the generator of the bench cases |
| `tb/` | self-checking testbench (Verilator) |
| `tests/cases/` | generated stimulus and expected outputs of the twelve bench runs |
| `tests/model/` | tests of the reference model's loop |
| `tests/scan/`, `tests/xcheck/`, `tests/power/` | harnesses of the scan shift, four-state reset and power ratio checks |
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

It runs `signoff run signoff/rfc.toml --only lock,design,bench,mutants,coverage`, and the
flow through global placement and scan stitching (`build/rfc/gplaced.odb`) with its gate
checks (unconstrained endpoints, constraints that match nothing, illegal macros,
unconnected supplies), the floorplan check, `signoff run signoff/rfc.toml --early` on that
database and the scan shift check on its netlist. `make place` and the stages after it
are left out of CI.

Sign-off is `make signoff`: from a clean checkout it builds synthesis through GDS, the
hand-off views and the layout picture, runs the whole `signoff run`, and then the own
checks below on the final netlist (scan shift, the four-state reset check on the RTL and
on the netlist, both power ratios with extracted wires, utilization over the L at 60%,
and the clock report with the macro clock lead). It runs each to the end and fails if
any of them fails or cannot run.

The reference model's own tests run with `python3 tests/model/test_model.py` (about 20 s),
and `python3 model/make_cases.py` regenerates the bench cases and replays them.

The project's own checks, for what the sign-off command does not measure (each was shown to fail on a bad input, except `make reports`, which is a report):

| target | what it checks |
|---|---|
| `make scan-shift SCAN_NETLIST=...` | traces the eight chains in a netlist and shifts zeros, ones and a random pattern through them (Verilator; `SCAN_SIMULATOR=icarus` for four states) |
| `make xcheck` (`XCHECK_NETLIST=...` for a netlist) | four-state Icarus run: no control output unknown after power-on, core reset, AFE reset and both |
| `make power-ratio POWER_NETLIST=... POWER_PARASITICS=...` | idle and partial-load standard-cell power as shares of full load, from the bench's three workloads |
| `make utilization UTILIZATION_DB=... UTILIZATION_LIMIT=...` | cells and macros over the L |
| `make report-clock` | clock latency and skew at the registers, and each macro clock pin's lead over the registers around it; fails below 1.1 ns of lead |
| `make check-views` (`VIEWS_DAMAGE=NAME` puts one fault into copies first) | reads the hand-off views back as the chip team would: the abstract in OpenROAD (L outline, notch, pins by edge and layer, obstructions, supply pins under the ten taps), each corner's Liberty in OpenSTA (ports, directions, related clocks), each mode's SDC alone with the netlist, and a top that holds only the block, timed in both modes at both corners |
| `make reports` | setup and hold in both modes at both corners, power at idle, partial and full load with the activity file and window of each, and static IR drop per rail from the five taps at full load and at 1.25 times it, all from the final netlist with extracted wires |

From a clean clone with an empty HOME, `.ci/run` took 9 min 10 s on the 15-core build
machine (commit 2e4c2d8, at low priority beside the own checks of release run 1.3), most
of it in global placement and the mutants.

Stages: `make synth`, `make floorplan`, `make pdn`, `make gplace` (global placement and
scan stitching), `make place` (repair and legal placement), `make cts`,
`make groute`, `make route` (repair on placement estimates in two rounds, a third round on
the global routes rerouted incrementally, antennas, fill, then detailed routing with
antenna rounds), `make eco` (extraction of the routed
database, then repair of what it still misses and routing of the changed nets),
`make finish` (database, DEF, netlist and SPEF per corner), each saving
a database under `build/rfc/` and rerun when the content of its inputs changes. Then
`make gds` streams the GDS with KLayout, `make views` writes the hand-off views (LEF with
the L outline, Liberty per corner each in its own session, SDC by mode) and
`make picture` the layout picture. A stage's result depends on its thread count, so each
stage runs on a fixed count that the Makefile pins and no value on make's command line can
move (detailed routing and the ECO on 14, the other stages on 8, the views on 4). THREADS
sets only the checks and reports. Each stage prints its count when it starts.

## Open items

Each miss of a limit stands in `signoff/pending` with its figure and cause. By class,
with the figures of release run 1.3 (run record: Release run 1.3) against those of
release run 1.2:

- Setup and hold: met, +0.053 ns and +0.065 ns (-1.299 ns and +0.081 ns before). The
  tone model's clip sum now takes two cycles (commit ac6257d), and the route stage
  repairs a third time on the global routes, which see the detours around macros that
  placement estimates miss. The ECO found nothing to repair.
- Transitions: none over the limit (19 before). Each macro's clock pins have a buffer of
  their own beside them.
- Scan: the clock tree stage adds 244 hold buffers (153 before), 30 of them on shift
  paths; `final.odb` has 398 (232).
- DRC: no violation with the kit's deck, as in release run 1.2; the cause of release
  run 1.1's M2.b was not found, so it is not shown that it cannot return.
- Power: idle 0.379 and partial load 0.584 (0.375 and 0.585 before; limits 0.16 and
  0.40). The audit of the clock power and the proposal for the idle-power release are in
  the plan (Power budget); on paper they reach idle 0.302 and partial 0.534, short of the
  limits through the sample buffer's and the output path's data activity at idle.
- Utilization over the L is 61.99% (own limit 60%; 61.88% before).
- Review of the packing register per arm (design review, Packing register per arm): P2,
  a dropped symbol loading arm A's packing register, is open with its fix proposed.
- The model shows these weaknesses of the method: with feedback three symbols old,
  strong carriers off the eighth-tone grid can leave short-lived spurious components
  beside them; at one refit in four symbols an off-grid carrier is tracked slowly
  (-10 to -27 dB after 96 symbols); a component's tone entry never moves, so a carrier
  drifting more than half a tone is found again at the next entry.
