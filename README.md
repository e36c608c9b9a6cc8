# Weisshorn-RFC

Weisshorn-RFC is the receive RFI canceller of a VDSL2 customer modem chip. It sits
between the AFE interface and the DMT FFT, fits the amateur-radio ingress inside the
notched ham bands as a few slowly varying sinusoids from the unused tones that the FFT
feeds back, and subtracts their reconstruction from each buffered extended symbol
before the FFT. The block is implemented flat in IHP SG13G2 at 120 MHz, with 14 SRAM
macros in an L-shaped outline, full scan, memory BIST and clock gating.

![Routed block](doc/images/layout.png)

The routed block from release run 1.6 (`make signoff` on commit 580f646; run record:
Release run 1.6): the two buffer arms of five 512x64 macros against the left and right
edges, the two tone macros and the kernel macro down the left edge of the lower-left
quarter with their pins down, each facing a channel of its own, the window macro above
the bottom pins, the logic between them, and the AFE interface's quarter (upper right)
left empty.

![Cells by unit](doc/images/units.png)

The same run without the supply grid (`flow/unit_image.py`): macros, standard cells
coloured by unit, and the `core_clk` trunk with the clock gates on it: the root gates in the
rows above the clock pin, the port registers' gates and the AFE capture's read side.

**Release 1.6 is commit 580f646.** Its layout, hand-off views and figures come from
release run 1.6 (run record: Release run 1.6). Release 1.5 is commit 0993267, release 1.4.4
commit 7d7bdf0, release 1.4.3 commit 4221a62, release 1.4.2 commit db2ca89, release 1.4.1
commit 425a8ab, release 1.4 commit 29d359b and release 1.3 commit 2e4c2d8, each with a run
record of its name.

**Status: signed off by the sign-off command; two own targets missed.** Release run 1.6's
whole sign-off run ended SIGNOFF PASS with 29 checks passed (lock not applicable in a clone
outside the project's folder; it passed in the project's own checkout): setup +0.066 ns,
hold +0.079 ns, clock-pin slew 100.7 ps, DRC, LVS, IR (0.304%), equivalence, gate
simulation, mutants (26 of 30 and 20 of 20) and the record (19 of 19). `make signoff`
failed on the own power ratios alone (idle 0.300 and partial 0.530, against 0.317 and 0.551
in release 1.5 and 0.307 and 0.543 in release 1.4.4; in `signoff/pending`); utilization over
the L passed at 59.09%, and scan shift, the four-state checks, the mutant trace check, the
reset reach check and the clock report passed.

Memory BIST starts only once no read response or report is waiting anywhere on its way to
the status port, and `core_rst_n` clears no register of the AFE domain: the AFE side clears
its FIFO pointers and realignment flag synchronously from a synchronized core-reset
indication (plan, Clock domains). The `core_clk` trunk is built as one tree for each group
of its sinks by place, so its length no longer follows where placement puts the farthest
of them (plan, Clock tree). The ECO runs in three passes, each on the extraction of its input.
Its design repair uses `sg13g2_buf_4` or larger and no delay cell, because it counts
antenna diodes as fanout; in the last pass a buffer that drives a pin over 0.95 ns on the
extracted wires takes the next size, since the repair works on the placement estimate; and
every clock net that it routes again routes without the clock wiring rule, on which global
routing stopped at GRT-0183.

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
| 7cdc3d6 | BIST waits for a read response at the status port's input and for a report from its boundary on; a sample in the start cycle is dropped with the run | bench test, bist run: the fourth of four responses waiting at `mbist_start` was taken 1 cycle after `mbist_done` rose |
| cb4f43b | `core_rst_n` clears no AFE register: the AFE side clears its FIFO pointers and realignment flag synchronously from a synchronized core-reset indication | own reset reach check, its new rule: `core_rst_n` cleared 5 `afe_clk` registers asynchronously that feed registers it does not clear, `symbol_count` among them |

The outline is fixed from the synthesized area at 53% over the L
(plan, Floorplan): a bounding box of 2,552.64 x 2,555.28 um less its upper-right quarter
from (1,276.32, 1,277.64) um, an L of 4,892,032 um2. The five TopMetal2 tap points per
rail are listed in the plan (Power grid).

## Targets and results

Figures come from the runs named in the last column; `runs/` has their records. The rows
marked pending stand in `signoff/pending`.

| target (specification) | limit | measured | run |
|---|---|---|---|
| core clock at the slow corner, 5% OCV, 250 ps uncertainty | 8.333 ns, slack >= 0 | setup +0.066 ns; hold +0.079 ns at the fast corner | whole `signoff run` of release run 1.6 |
| output rate | 17,664 cycles a symbol | 17,664 | bench run `full`, whole `signoff run` of release run 1.6 |
| latency over one extended symbol | 64 core cycles | 26 | bench run `full`, whole `signoff run` of release run 1.6 |
| residual update, model read to write-back | 6 cycles | 4 (RTL assertion in the refit engine) | bench, all runs |
| worst refit at full load | 11,000 cycles | 2,569 at full load; 3,559 for a constructed worst case (6 components updated, released and found again, K = 31); each asserted at the limit | bench runs `full` and `backpressure`, whole `signoff run` of release run 1.6 |
| cells | 62,000 ceiling (planned 31,000) | 44,327 logic cells and 61,907 placed cells (signoff's counts) | whole `signoff run` of release run 1.6 |
| macro clock pins ahead of their registers (review R12) | 1.1 ns at the slow corner | 1.711 ns at the least, extracted | release run 1.6: `make report-clock` |
| idle standard-cell power | 16% of full load | 0.300 on the routed netlist, 4.475 of 14.891 mW (pending; 0.317 in release run 1.5) | release run 1.6: `make power-ratio` on `final.v` with extracted wires |
| partial-load standard-cell power | 40% of full load | 0.530 on the routed netlist, 7.897 mW; lane 0 is the costliest lane, so its ratio is the same (pending; 0.551 in release run 1.5) | release run 1.6: `make power-ratio` on `final.v` with extracted wires |
| static IR drop at 1.25 times full load, five taps a rail | 2% | the sign-off command's ir check passed at 0.304% at full load; the reports' drop at 1.25 times was not run on this layout (release run 1.5: 0.814% on VDD) | whole `signoff run` of release run 1.6 |
| coverage, lines and branches | 90% | 99.73% and 97.38% | whole `signoff run` of release run 1.6 |
| mutants caught, all and control | 26 of 30, 14 of 20 | 26 of 30 and 20 of 20; the four survivors and mutant 25, which the command proves equivalent, change no output port in the bench's runs (`make mutant-trace`) | whole `signoff run` of release run 1.6 |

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
| `make reset-reach` (`RESET_PATCH=...` for a patched copy of the RTL) | from the RTL as Yosys reads it, with memories as registers, the reset ports that reach each register's asynchronous reset, through logic or through registers so reached, with `test_mode` low; fails when `afe_rst_n` reaches a `core_clk` register, as it does with `tests/cases/reset_reach/afe_reset_into_core.patch`, and when a reset port clears a register of the other clock that feeds a register of that clock which the port does not clear, as with both that patch and `core_reset_into_afe.patch` (release 1.5's resets) |
| `make reports` | setup and hold in both modes at both corners, power at idle, partial and full load with the activity file and window of each, and static IR drop per rail from the five taps at full load and at 1.25 times it, all from the final netlist with extracted wires |
| `DATABASE=... PARASITICS=... ACTIVITY_DIR=... openroad -exit -no_init scripts/floor_account.tcl` | a report, not a check: the floor account of the plan (Power budget), register groups with their clock and data shares and the power of their pins, branches, trunk shares, data logic and buffers, and the sample stream's least from the Liberty; it stops when an input is missing |

From a clean clone with an empty HOME, `.ci/run` took 8 min 34 s on the 15-core build
machine on commit 18ab257, the run record of release run 1.6, with nothing else running
(passed), and 13 min 15 s on commit 8f7b360, at low priority beside the release run's ECO
(passed).

Stages: `make synth`, `make floorplan`, `make pdn`, `make gplace` (global placement and
scan stitching), `make place` (repair and legal placement), `make cts`,
`make groute`, `make route` (repair on placement estimates in two rounds, a third round on
the global routes rerouted incrementally, antennas, fill, then detailed routing with
antenna rounds), `make eco` (extraction of the routed
database, then repair of what it still misses and routing of the changed nets, in three
passes, each on the extraction of the one before),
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
the figures of release run 1.6 (run record: Release run 1.6) against those of release run
1.5:

- Power: idle 0.300 and partial load 0.530 (0.317 and 0.551; the best before, release run
  1.4.4, 0.307 and 0.543; limits 0.16 and 0.40). Three attempts were made in release 1.4
  (run record: Release run 1.4): the clock architecture, the stream's gating by loads and
  the macro pins kept still, and a sample bus gated per arm (not released). Release 1.6
  builds the `core_clk` trunk per place group, which took it from 1.030 to 0.671 mW. What
  remains is the sample stream's data activity and the branches of the output root and the
  buffer's read root (0.425 and 0.281 mW at idle). Partial load at 0.40 needs 3.23 mW more
  off the power common to all three workloads.
- Utilization over the L: 59.09% (59.19%; own limit 60%).
- Transitions and clocks: pass; clock-pin slew 100.7 ps (130.2 ps), skew 0.589 ns (0.490
  ns), least macro lead 1.711 ns (1.596 ns).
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
  +0.174 ns at extraction before the ECO, and release run 1.6 -0.696 ns, -0.122 ns and
  -0.482 ns; the read-out of the worst 100 paths was not repeated on either.
- Setup and hold: met, +0.066 ns and +0.079 ns (+0.154 and +0.071 ns). Setup read -0.482
  ns at extraction before the ECO, on the output window's product (`u_output_path.u_window.
  distance[6]` to `product_low[26]`, with its capture register clocked 0.3 ns before its
  launch register), against +0.174 ns in release run 1.5; the ECO's passes closed it.
- IR drop: the sign-off command's ir check passed at 0.304% (0.320%). The reports' drop per
  rail at full load and at 1.25 times was not run on this layout (release run 1.5: 0.651%
  and 0.814% on VDD, within the block's 2.0%). In release run 1.4.4 the worst pin was a
  row's Metal1 rail above the notch's inner corner, 73.5 um beyond the last TopMetal1 VDD
  strap (run record: Release run 1.4.4); the grid is unchanged. A trial with the straps
  4.2 um to the left was not merged (run record: Trial: TopMetal1 straps off the notch's
  edge).
- Resets: no reset port clears a register of the other clock asynchronously (`make
  reset-reach`). A realignment request in flight when a core reset comes may take effect
  or not (plan, Clock domains).
- The ECO takes the clock wiring rule off every clock net that it routes again (45 nets in
  release run 1.6's first pass), so those route with the default spacing.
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
