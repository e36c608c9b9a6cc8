# Weisshorn-RFC

Weisshorn-RFC is the receive RFI canceller of a VDSL2 customer modem chip. It sits
between the AFE interface and the DMT FFT, fits the amateur-radio ingress inside the
notched ham bands as a few slowly varying sinusoids from the unused tones that the FFT
feeds back, and subtracts their reconstruction from each buffered extended symbol
before the FFT. The block is implemented flat in IHP SG13G2 at 120 MHz, with 14 SRAM
macros in an L-shaped outline, full scan, memory BIST and clock gating.

![Routed block](doc/images/layout.png)

The routed block from release run 1.4.4 (`make signoff` from a clean checkout of commit
7d7bdf0; run record: Release run 1.4.4; the picture is byte for byte release run 1.4.3's): the two buffer arms of five 512x64 macros against the left and right
edges, the two tone macros and the kernel macro down the left edge of the lower-left
quarter with their pins down, each facing a channel of its own, the window macro above
the bottom pins, the logic between them, and the AFE interface's quarter (upper right)
left empty.

![Cells by unit](doc/images/units.png)

The same run without the supply grid (`flow/unit_image.py`): macros, standard cells
coloured by unit, and the `core_clk` trunk with the clock gates on it: the root gates in the
rows above the clock pin, the port registers' gates and the AFE capture's read side.

**Release 1.4.4 is commit 7d7bdf0.** Its layout, hand-off views and figures come from
release run 1.4.4, one uninterrupted `make signoff` from a clean checkout of that commit
(2 h 5 min on this build machine; run record: Release run 1.4.4). Release 1.4.3 is commit
4221a62 (run record: Release run 1.4.3), release 1.4.2 commit db2ca89, release 1.4.1 commit
425a8ab, release 1.4 commit 29d359b and release 1.3 commit 2e4c2d8, each with a run record
of its name.

**Status: not signed off.** Release run 1.4.4 ended SIGNOFF OPEN with 28 checks passed and
only mutants open, on its 'tool:' row in `signoff/pending` (see Open items); lock is not
applicable in a clone outside the project's folder and passed in the project's own
checkout. Every other check passed: setup +0.199 ns, hold +0.091 ns, clock-pin slew 115.8
ps, DRC, LVS, IR (0.342%), equivalence, gate simulation and the record (19 of 19 figures).
`make signoff` failed on the own power ratios alone (idle 0.307, partial 0.543, in
`signoff/pending`); utilization over the L passed at 59.12%, and the mutant trace check,
scan shift, the four-state checks and the clock report passed.

Release 1.4.4 changes nothing that a stage reads: it carries the record of release run
1.4.3's build, the mutants row as a 'tool:' row and the mutant trace check. Its run gave
release run 1.4.3's layout, figure for figure, in 1 h 41 min to the pictures against 4 h
24 min (run record: Release run 1.4.4). Release 1.4.3 had fitted the wire RC again on
release run 1.4.2's extraction, after the clock rebuild (run record: Wire RC calibration
after the clock rebuild): the placement estimate had put the clock wires at 1.54 times and
the signal wires at 1.15 times their extracted capacitance. With the new values placement
ends at +0.038 ns with 2,271 buffers from its design repair and 4 from its timing repair
(release run 1.4.2: -0.809 ns, 2,478 and 91), and the clock tree stage puts in 319 hold
buffers (610). The sign-off command's time-outs are three times over (`patience = 3`),
because a whole sign-off run beside another build had left 10 points of equiv undecided.

The ECO runs in two passes, each on the extraction of its input; it sizes clock buffers up
from 0.18 ns at the slow corner, repairs with `sg13g2_buf_4` or larger, and moves a clock
buffer at the largest size whose loads are all registers or clock gates to their centre.
In release runs 1.4.3 and 1.4.4 its first pass split the clock entry buffer, sized 10 clock buffers
up and repaired 78 cells; the second repaired 23.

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
| cbbd6fc to 39488a0 | root gates at the `core_clk` entry for the buffer's write and read sides, the register file, BIST and each lane, each enable decoded a cycle early with its clearing cycles and checked in simulation; more register groups gated by their loads; buffer and window macro pins qualified with their accesses; test enable from `scan_en` alone; the symbol timer's always-open gate removed; review P2 and G1 | floor account of release run 1.3 (plan, Power budget): trunk shares 2.551 mW, branches open beyond their loads 1.792 mW and buffers on nets with no access 1.068 mW at idle; idle 0.379 and partial 0.584 of full load |

The outline is fixed from the synthesized area at 53% over the L
(plan, Floorplan): a bounding box of 2,552.64 x 2,555.28 um less its upper-right quarter
from (1,276.32, 1,277.64) um, an L of 4,892,032 um2. The five TopMetal2 tap points per
rail are listed in the plan (Power grid).

## Targets and results

Figures come from the runs named in the last column; `runs/` has their records.
Release run 1.4.4 is not signed off; the rows marked pending stand in `signoff/pending`.

| target (specification) | limit | measured | run |
|---|---|---|---|
| core clock at the slow corner, 5% OCV, 250 ps uncertainty | 8.333 ns, slack >= 0 | setup +0.199 ns; hold +0.091 ns at the fast corner | whole `signoff run` of release run 1.4.4 |
| output rate | 17,664 cycles a symbol | 17,664 | bench run `full`, whole `signoff run` of release run 1.4.4 |
| latency over one extended symbol | 64 core cycles | 26 | bench run `full`, whole `signoff run` of release run 1.4.4 |
| residual update, model read to write-back | 6 cycles | 4 (RTL assertion in the refit engine) | bench, all runs |
| worst refit at full load | 11,000 cycles | 2,569 at full load; 3,559 for a constructed worst case (6 components updated, released and found again, K = 31); each asserted at the limit | bench runs `full` and `backpressure`, whole `signoff run` of release run 1.4.4 |
| cells | 62,000 ceiling (planned 31,000) | 44,297 logic cells and 61,864 placed cells (signoff's counts) | whole `signoff run` of release run 1.4.4 |
| macro clock pins ahead of their registers (review R12) | 1.1 ns at the slow corner | 1.643 ns at the least, extracted | release run 1.4.4: `make report-clock` |
| idle standard-cell power | 16% of full load | 0.307 on the routed netlist, 4.572 of 14.895 mW (pending) | release run 1.4.4: `make power-ratio` on `final.v` with extracted wires |
| partial-load standard-cell power | 40% of full load | 0.543 on the routed netlist, 8.082 mW; lane 0 is the costliest lane, so its ratio is the same (pending) | release run 1.4.4: `make power-ratio` on `final.v` with extracted wires |
| static IR drop at 1.25 times full load, five taps a rail | 2% | 1.066% on VDD and 0.611% on VSS (0.853% and 0.489% at 14.83 mW); the sign-off command's ir check passed at 0.342% | release run 1.4.4: the reports' script and the whole `signoff run` |
| coverage, lines and branches | 90% | 99.72% and 97.21% | whole `signoff run` of release run 1.4.4 |
| mutants caught, all and control | 26 of 30, 14 of 20 | 24 of 30 (pending, 'tool:'), 20 of 20; the six survivors change no output port in the bench's runs (`make mutant-trace`) | whole `signoff run` of release run 1.4.4 |

## Layout of the repository

| path | contents |
|---|---|
| `doc/` | the plan (specification, floorplan, clocking), the interface note, the integration notes for the chip team, the design review |
| `rtl/` | Verilog, one module per file; top `rfc` |
| `model/` | bit-exact reference model and the generator of the bench cases |
| `tb/` | self-checking testbench (Verilator) |
| `tests/cases/` | generated stimulus and expected outputs of the twelve bench runs |
| `tests/model/` | tests of the reference model's loop |
| `tests/scan/`, `tests/xcheck/`, `tests/power/`, `tests/mutants/` | harnesses of the scan shift, four-state reset, power ratio and mutant trace checks |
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
database, the scan shift check on its netlist, and the mutant trace check. `make place` and
the stages after it are left out of CI.

Sign-off is `make signoff`: from a clean checkout it builds synthesis through GDS, the
hand-off views and the layout picture, runs the whole `signoff run`, and then the own
checks below on the final netlist (scan shift, the four-state reset check on the RTL and
on the netlist, the mutant trace check on the RTL, both power ratios with extracted wires, utilization over the L at 60%,
and the clock report with the macro clock lead). It runs each to the end and fails if
any of them fails or cannot run.

The reference model's own tests run with `python3 tests/model/test_model.py` (about 20 s),
and `python3 model/make_cases.py` regenerates the bench cases and replays them.

The project's own checks, for what the sign-off command does not measure (each was shown to fail on a bad input, except `make reports`, which is a report):

| target | what it checks |
|---|---|
| `make scan-shift SCAN_NETLIST=...` | traces the eight chains in a netlist and shifts zeros, ones and a random pattern through them (Verilator; `SCAN_SIMULATOR=icarus` for four states) |
| `make xcheck` (`XCHECK_NETLIST=...` for a netlist) | four-state Icarus run: no control output unknown after power-on, core reset, AFE reset and both |
| `make power-ratio POWER_NETLIST=... POWER_PARASITICS=...` | idle and partial-load standard-cell power as shares of full load, from the bench's three workloads, with the clock network by branch, each lane's cost at full load and the partial ratio with the costliest lane |
| `make utilization UTILIZATION_DB=... UTILIZATION_LIMIT=...` | cells and macros over the L |
| `make report-clock` | clock latency and skew at the registers, and each macro clock pin's lead over the registers around it; fails below 1.1 ns of lead |
| `make check-views` (`VIEWS_DAMAGE=NAME` puts one fault into copies first) | reads the hand-off views back as the chip team would: the abstract in OpenROAD (L outline, notch, pins by edge and layer, obstructions, supply pins under the ten taps), each corner's Liberty in OpenSTA (ports, directions, related clocks), each mode's SDC alone with the netlist, and a top that holds only the block, timed in both modes at both corners |
| `make mutant-trace` (`MUTANT_PATCHES=...` for other patches) | the stand-in for the sign-off command's proofs of the six surviving mutants: the bench's twelve runs, from an all-zeros and an all-ones start, on the RTL with and without each survivor (`tests/cases/mutants/`), and every output port compared in every `core_clk` cycle; it fails on the caught mutant in `tests/cases/mutants/caught_00.patch` |
| `make reports` | setup and hold in both modes at both corners, power at idle, partial and full load with the activity file and window of each, and static IR drop per rail from the five taps at full load and at 1.25 times it, all from the final netlist with extracted wires |
| `DATABASE=... PARASITICS=... ACTIVITY_DIR=... openroad -exit -no_init scripts/floor_account.tcl` | a report, not a check: the floor account of the plan (Power budget), register groups with their clock and data shares and the power of their pins, branches, trunk shares, data logic and buffers, and the sample stream's least from the Liberty; it stops when an input is missing |

From a clean clone with an empty HOME, `.ci/run` took 8 min 38 s on the 15-core build
machine (commit 7d7bdf0, the release commit, beside the start of release run 1.4.4,
passed), 9 min 30 s on commit 86728b3, which adds the release run's record and documents
(passed), and 9 min 43 s on commit f6bf783, which adds the power ratio script's fix and the
trial's record (passed); on commit 7be2e86, beside release run 1.4.3, it had taken 19 min 44 s.

Stages: `make synth`, `make floorplan`, `make pdn`, `make gplace` (global placement and
scan stitching), `make place` (repair and legal placement), `make cts`,
`make groute`, `make route` (repair on placement estimates in two rounds, a third round on
the global routes rerouted incrementally, antennas, fill, then detailed routing with
antenna rounds), `make eco` (extraction of the routed
database, then repair of what it still misses and routing of the changed nets, in two
passes, the second on the extraction of the first),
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
with the figures of release run 1.4.4 (run record: Release run 1.4.4), which are release
run 1.4.3's, against those of release run 1.4.2:

- Power: idle 0.307 and partial load 0.543 (0.312 and 0.546; limits 0.16 and 0.40), from
  `make reports` on the release build. Three attempts were made in release 1.4 (run
  record: Release run 1.4). The clock architecture (root gates at the entry, a rebuilt
  tree) took the `core_clk` trunk from 2.424 to 0.84 mW. The stream's gating by loads and
  the macro pins kept still took little, and the third attempt (a sample bus gated per
  arm, a read root open only where it loads) saved 0.13 to 0.25 mW at the clock-tree stage
  and was not released. What remains is the sample stream's data activity and the
  branches of the output root and the buffer's read root (0.389 and 0.329 mW at idle).
  Partial load at 0.40 needs 3.54 mW more off the power common to all three workloads.
  The recalibrated wire RC took 0.15 mW off idle and 0.25 mW off full load; no fourth
  attempt was made.
- Lane 2's branch had no fault: the power ratio report named the output root's branch
  after one of lane 2's registers. The report now names a gate by most registers below it.
- Utilization over the L: 59.12% (59.64%; own limit 60%). Against release run 1.3 the clock
  tree and its delay cells hold 72,761 um2 less, the placement repair 14,310 um2 less and
  the route repair 58,467 um2 less (run record: Release run 1.4.4, Cells added by the flow).
- Transitions and clocks: pass in release run 1.4.4; clock-pin slew 115.8 ps at the typical corner (102.4 ps), skew 0.422 ns (0.710 ns), least macro lead 1.643 ns (1.391 ns).
- Mutants (a 'tool:' row): 24 of 30 (bar 26) and 20 of 20, the same six survivors. The
  sign-off command replaces a mutant that its proof shows to change no output, but its
  proofs run under a CPU limit of 20 s that `patience = 3` does not raise, though its help
  says that patience multiplies every tool's time-out, and on this design they show none of
  the six equivalent. The project's own `make mutant-trace` stands in: it runs the
  bench's twelve runs with each survivor patched into a copy of the RTL, from zeros and
  from ones, and finds every output port equal to the unchanged RTL's in every `core_clk`
  cycle (run record: Mutant trace check). That is simulation of the bench's runs, not a
  proof. The arguments stand in the run records of release 1.4 and of the report order on
  the status port.
- Equivalence: passed in release runs 1.4.3 and 1.4.4 with `patience = 3`, the latter
  beside the reports, the floor account and the cell report on the same build. The rtl
  check still rests 10 of 27,894 compare points on 20,000 random cycles rather than a proof.
- Estimates: the wire RC was fitted again after the clock rebuild (design review W4). The
  placement estimate now reads the clock nets at 0.989 and the signal nets at 1.028 of
  their extracted capacitance. The global-route estimate still puts the clock nets at 1.55
  times, because OpenROAD's estimate from the global route has one value per layer for
  every net. On release run 1.4.4's routed database the worst 100 paths read 0.069 ns
  optimistic on average at placement and 0.047 ns pessimistic at global route, with the
  clock nets at 1.569 times. Release runs 1.4.3 and 1.4.4 read -1.124 ns at global route (release run 1.4.2: -0.183
  ns), since placement buffered less; the route stage's repair on the global routes took
  it to +0.033 ns (-0.194 ns), and extraction to -0.076 ns before the ECO (+0.048 ns).
- Setup and hold: met, +0.199 ns and +0.091 ns (+0.109 and +0.063 ns).
- IR drop: the reports read 0.853% on VDD at full load and 1.066% at 1.25 times (release
  run 1.4.2: 0.596% and 0.746%), within the block's 2.0%. The worst drop is one row's Metal1
  rail above the notch's inner corner, which ends 73.5 um beyond the last TopMetal1 VDD
  strap and is fed from one side only, because the strap at the notch's edge stops there;
  two `sg13g2_buf_8` and a clock leaf buffer sit at its far end. Elsewhere the drop stays
  below 5.1 mV at the 99.9th percentile (run record: Release run 1.4.4, The IR drop's worst
  pin). A trial with every TopMetal1 strap 4.2 um to the left took the VDD drop at 1.25
  times to 0.605%, but its layout needed 283 more hold buffers and ended 163 ps closer to
  the setup limit, and its sign-off run failed on the configuration's old tap points and
  on the record; the grid was not changed (run record: Trial: TopMetal1 straps off the
  notch's edge).
- The power ratio script now leaves out an empty SAIF instance that Verilator wrote for the
  unnamed primitive of a clock gate model on the trial's netlist (commit fbedd0e); no
  release run has used it yet. On release run 1.4.4's netlist and extraction it gives the
  same figures as before, idle 0.307 and partial 0.543.
- DRC: no violation with the kit's deck; the cause of release run 1.1's M2.b was not
  found, so it is not shown that it cannot return.
- Review P2 and the review of the clock roots (G1) are fixed.
- The model shows these weaknesses of the method: with feedback three symbols old,
  strong carriers off the eighth-tone grid can leave short-lived spurious components
  beside them; at one refit in four symbols an off-grid carrier is tracked slowly
  (-10 to -27 dB after 96 symbols); a component's tone entry never moves, so a carrier
  drifting more than half a tone is found again at the next entry.
