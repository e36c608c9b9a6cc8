# Weisshorn-RFC

Weisshorn-RFC is the receive RFI canceller of a VDSL2 customer modem chip. It sits
between the AFE interface and the DMT FFT, fits the amateur-radio ingress inside the
notched ham bands as a few slowly varying sinusoids from the unused tones that the FFT
feeds back, and subtracts their reconstruction from each buffered extended symbol
before the FFT. The block is implemented flat in IHP SG13G2 at 120 MHz, with 14 SRAM
macros in an L-shaped outline, full scan, memory BIST and clock gating.

![Routed block](doc/images/layout.png)

The routed block from release run 1.5 (`make signoff` on commit 0993267; run record:
Release run 1.5): the two buffer arms of five 512x64 macros against the left and right
edges, the two tone macros and the kernel macro down the left edge of the lower-left
quarter with their pins down, each facing a channel of its own, the window macro above
the bottom pins, the logic between them, and the AFE interface's quarter (upper right)
left empty.

![Cells by unit](doc/images/units.png)

The same run without the supply grid (`flow/unit_image.py`): macros, standard cells
coloured by unit, and the `core_clk` trunk with the clock gates on it: the root gates in the
rows above the clock pin, the port registers' gates and the AFE capture's read side.

**Release 1.5 is commit 0993267.** Its layout, hand-off views and figures come from
release run 1.5 (run record: Release run 1.5). Release 1.4.4 is commit 7d7bdf0, release
1.4.3 commit 4221a62, release 1.4.2 commit db2ca89, release 1.4.1 commit 425a8ab, release
1.4 commit 29d359b and release 1.3 commit 2e4c2d8, each with a run record of its name.

**Status: signed off by the sign-off command; two own targets missed.** Release run 1.5's
whole sign-off run ended SIGNOFF PASS with 29 checks passed (lock not applicable in a clone
outside the project's folder; it passed in the project's own checkout): setup +0.154 ns,
hold +0.071 ns, clock-pin slew 130.2 ps, DRC, LVS, IR (0.320%), equivalence, gate
simulation, mutants (26 of 30 and 20 of 20) and the record (19 of 19). `make signoff`
failed on the own power ratios alone (idle 0.317 and partial 0.551, against 0.307 and
0.543 in release 1.4.4; in `signoff/pending`); utilization over the L passed at 59.19%, and scan shift,
the four-state checks, the mutant trace check, the reset reach check and the clock report
passed.

Release 1.5 mends five faults of the RTL, each with a test in the bench that failed before
its mend: a refit cut by the boundary left a copy or a peak search running under closed
root gates; a counter event in the cycle of the counter clear was lost; a TONES header
parsed at the edge at which memory BIST started hung the tone-feedback port; an AFE reset
after an odd number of realignments made a second boundary; and the AFE reset cleared the
FIFO read side asynchronously in the running core domain. The FIFO and the realignment
flops now follow the core reset alone, which the new reset reach check shows
(`make reset-reach`). Every RTL change went into one new layout run from synthesis; no ECO
script, patch or metal change was written for an earlier layout. A check of the release
latency of the core reset, added to the bench, catches mutant 28, so the sign-off
command's mutant check passes (26 of 30 and 20 of 20) and its pending row is gone.

The ECO runs in two passes, each on the extraction of its input; it sizes clock buffers up
from 0.18 ns at the slow corner, repairs with `sg13g2_buf_4` or larger, and moves a clock
buffer at the largest size whose loads are all registers or clock gates to their centre.
In release run 1.5 its first pass split the clock entry buffer and repaired 107 cells; the
second repaired 22. Its design repair may not use `sg13g2_buf_1`, `sg13g2_buf_2` or a delay
cell: in the first build of release run 1.5 it took delay cells as fanout buffers on
`scan_en`, and the clock gates' test enables saw 1.6 ns of slew.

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
| 4e2d728 | a counter event in the cycle of the counter clear counts after it | bench test, malformed run: `PKT_ERRORS` read 0 after a clear and a tag-6 header in the next word |
| 8e16d89 | a live-to-held copy cut by the boundary keeps the refit root open until its done pulse, and the peak search stops when the refit is abandoned | bench tests, impulse and stall runs: the root checks stopped both runs after a boundary cut a copy or a search; with the checks off the next refit ran on the same feedback (report 40014aa0) |
| 8f8af32 | the parser, the tone-feedback port and the status port are held from the cycle in which the BIST start condition holds | bench test, bist run: a TONES header parsed at the edge at which BIST started left `tone_ready` low for good |
| bf9e9c6 | the FIFO pointers and the realignment flops follow the core reset alone; `afe_rst_n` resets no core register | bench tests, realign and afe_reset runs: an AFE reset after an odd number of realignments made a second boundary; the own reset reach check found `afe_rst_n` at the asynchronous reset of 7 `core_clk` registers of the FIFO read side |

The outline is fixed from the synthesized area at 53% over the L
(plan, Floorplan): a bounding box of 2,552.64 x 2,555.28 um less its upper-right quarter
from (1,276.32, 1,277.64) um, an L of 4,892,032 um2. The five TopMetal2 tap points per
rail are listed in the plan (Power grid).

## Targets and results

Figures come from the runs named in the last column; `runs/` has their records. The rows
marked pending stand in `signoff/pending`.

| target (specification) | limit | measured | run |
|---|---|---|---|
| core clock at the slow corner, 5% OCV, 250 ps uncertainty | 8.333 ns, slack >= 0 | setup +0.154 ns; hold +0.071 ns at the fast corner | whole `signoff run` of release run 1.5 |
| output rate | 17,664 cycles a symbol | 17,664 | bench run `full`, whole `signoff run` of release run 1.5 |
| latency over one extended symbol | 64 core cycles | 26 | bench run `full`, whole `signoff run` of release run 1.5 |
| residual update, model read to write-back | 6 cycles | 4 (RTL assertion in the refit engine) | bench, all runs |
| worst refit at full load | 11,000 cycles | 2,569 at full load; 3,559 for a constructed worst case (6 components updated, released and found again, K = 31); each asserted at the limit | bench runs `full` and `backpressure`, whole `signoff run` of release run 1.5 |
| cells | 62,000 ceiling (planned 31,000) | 44,361 logic cells and 62,302 placed cells (signoff's counts) | whole `signoff run` of release run 1.5 |
| macro clock pins ahead of their registers (review R12) | 1.1 ns at the slow corner | 1.596 ns at the least, extracted | release run 1.5: `make report-clock` |
| idle standard-cell power | 16% of full load | 0.317 on the routed netlist, 4.858 of 15.320 mW (pending; 0.307 in release run 1.4.4) | release run 1.5: `make power-ratio` on `final.v` with extracted wires |
| partial-load standard-cell power | 40% of full load | 0.551 on the routed netlist, 8.436 mW; lane 0 is the costliest lane, so its ratio is the same (pending; 0.543 in release run 1.4.4) | release run 1.5: `make power-ratio` on `final.v` with extracted wires |
| static IR drop at 1.25 times full load, five taps a rail | 2% | 0.814% on VDD and 0.656% on VSS (0.651% and 0.525% at full load); the sign-off command's ir check passed at 0.320% | release run 1.5: the reports' script and the whole `signoff run` |
| coverage, lines and branches | 90% | 99.72% and 97.37% | whole `signoff run` of release run 1.5 |
| mutants caught, all and control | 26 of 30, 14 of 20 | 26 of 30 and 20 of 20; the four survivors and mutant 25, which the command proves equivalent, change no output port in the bench's runs (`make mutant-trace`) | whole `signoff run` of release run 1.5 |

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
database, the scan shift check on its netlist, the mutant trace check and the reset reach
check. `make place` and
the stages after it are left out of CI.

Sign-off is `make signoff`: from a clean checkout it builds synthesis through GDS, the
hand-off views and the layout picture, runs the whole `signoff run`, and then the own
checks below on the final netlist (scan shift, the four-state reset check on the RTL and
on the netlist, the mutant trace and reset reach checks on the RTL, both power ratios with extracted wires, utilization over the L at 60%,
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
| `make mutant-trace` (`MUTANT_PATCHES=...` for other patches) | the bench's twelve runs, from an all-zeros and an all-ones start, on the RTL with and without each mutant that the sign-off command leaves surviving or proves equivalent (`tests/cases/mutants/survivor_*.patch`: 9, 18, 24, 25 and 30), and every output port compared in every `core_clk` cycle; it fails on the caught mutants in `tests/cases/mutants/caught_00.patch` and `caught_28.patch` |
| `make reset-reach` (`RESET_PATCH=...` for a patched copy of the RTL) | from the RTL as Yosys reads it, the reset ports that reach each register's asynchronous reset, through logic or through registers so reached, with `test_mode` low; fails when `afe_rst_n` reaches a `core_clk` register, as it does with `tests/cases/reset_reach/afe_reset_into_core.patch` |
| `make reports` | setup and hold in both modes at both corners, power at idle, partial and full load with the activity file and window of each, and static IR drop per rail from the five taps at full load and at 1.25 times it, all from the final netlist with extracted wires |
| `DATABASE=... PARASITICS=... ACTIVITY_DIR=... openroad -exit -no_init scripts/floor_account.tcl` | a report, not a check: the floor account of the plan (Power budget), register groups with their clock and data shares and the power of their pins, branches, trunk shares, data logic and buffers, and the sample stream's least from the Liberty; it stops when an input is missing |

From a clean clone with an empty HOME, `.ci/run` took 17 min 2 s on the 15-core build
machine on commit 24e6f5a (the code of release 1.5 without its record, beside the ECO of
release run 1.5, at lower priority; passed). It took 11 min 33 s on commit 21609ff, which adds the run record of
release run 1.5 and this README, with nothing else running (passed).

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

Each miss of a limit stands in `signoff/pending` with its figure and cause. By class, with
the figures of release run 1.5 (run record: Release run 1.5) against those of release run
1.4.4:

- Power: idle 0.317 and partial load 0.551 (0.307 and 0.543; limits 0.16 and 0.40). Three
  attempts were made in release 1.4 (run record: Release run 1.4): the clock architecture,
  the stream's gating by loads and the macro pins kept still, and a sample bus gated per
  arm (not released). What remains is the sample stream's data activity and the branches
  of the output root and the buffer's read root (0.397 and 0.352 mW at idle). Partial load
  at 0.40 needs 3.85 mW more off the power common to all three workloads. In release run
  1.5 the `core_clk` trunk takes 1.030 mW at idle against 0.811 mW, with 33 trunk nets
  against 29; the cause of the new placement was not found. No fourth attempt was made.
- Utilization over the L: 59.19% (59.12%; own limit 60%).
- Transitions and clocks: pass; clock-pin slew 130.2 ps (115.8 ps), skew 0.490 ns (0.422
  ns), least macro lead 1.596 ns (1.643 ns).
- Mutants: pass, 26 of 30 and 20 of 20. The survivors 9, 18, 24 and 30 are within the bar;
  `make mutant-trace` finds every output port unchanged with each of them in the bench's
  runs, which is simulation, not proof.
- Equivalence: passed with `patience = 3`; the rtl check still rests 10 of 27,888 compare
  points on 20,000 random cycles rather than a proof.
- Estimates: the wire RC was fitted again after the clock rebuild (design review W4). The
  placement estimate now reads the clock nets at 0.989 and the signal nets at 1.028 of
  their extracted capacitance. The global-route estimate still puts the clock nets at 1.55
  times, because OpenROAD's estimate from the global route has one value per layer for
  every net. On release run 1.4.4's routed database the worst 100 paths read 0.069 ns
  optimistic on average at placement and 0.047 ns pessimistic at global route, with the
  clock nets at 1.569 times. Release runs 1.4.3 and 1.4.4 read -1.124 ns at global route (release run 1.4.2: -0.183
  ns), since placement buffered less; the route stage's repair on the global routes took
  it to +0.033 ns (-0.194 ns), and extraction to -0.076 ns before the ECO (+0.048 ns).
  Release run 1.5 read -0.887 ns at global route, +0.131 ns after the route stage and
  +0.174 ns at extraction before the ECO; the read-out of the worst 100 paths was not
  repeated on it.
- Setup and hold: met, +0.154 ns and +0.071 ns (+0.199 and +0.091 ns).
- IR drop: the reports read 0.651% on VDD at full load and 0.814% at 1.25 times (1.066% in
  release run 1.4.4), within the block's 2.0%. In release run 1.4.4 the worst pin was a
  row's Metal1 rail above the notch's inner corner, 73.5 um beyond the last TopMetal1 VDD
  strap (run record: Release run 1.4.4); the grid is unchanged, and the worst pin of
  release run 1.5 was not read. A trial with the straps 4.2 um to the left was not merged
  (run record: Trial: TopMetal1 straps off the notch's edge).
- Resets: `afe_rst_n` reaches no `core_clk` register. The mirror stands: `core_rst_n`
  resets the realignment request's synchronizer and acknowledge in the AFE domain
  asynchronously, and a core reset in the capture window of an `afe_clk` edge while a
  request crosses could split the symbol counter's next value (run record: Release run 1.5,
  Reset reach).
- The ECO still counts antenna diodes as fanout; the sign-off command counts them as
  capacitance.
- DRC: no violation with the kit's deck; the cause of release run 1.1's M2.b was not
  found, so it is not shown that it cannot return.
- Review P2 and the review of the clock roots (G1) are fixed.
- The model shows these weaknesses of the method: with feedback three symbols old,
  strong carriers off the eighth-tone grid can leave short-lived spurious components
  beside them; at one refit in four symbols an off-grid carrier is tracked slowly
  (-10 to -27 dB after 96 symbols); a component's tone entry never moves, so a carrier
  drifting more than half a tone is found again at the next entry.
