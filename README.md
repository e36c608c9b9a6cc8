# Weisshorn-RFC

Weisshorn-RFC is the receive RFI canceller of a VDSL2 customer modem chip. It sits
between the AFE interface and the DMT FFT, fits the amateur-radio ingress inside the
notched ham bands as a few slowly varying sinusoids from the unused tones that the FFT
feeds back, and subtracts their reconstruction from each buffered extended symbol
before the FFT. The block is implemented flat in IHP SG13G2 at 120 MHz, with 14 SRAM
macros in an L-shaped outline, full scan, memory BIST and clock gating.

![Routed block](doc/images/layout.png)

The routed block from the release run (`make signoff`; run record: Release run of the
closure flow): the two buffer arms of five 512x64 macros against the left and right
edges, the two tone macros and the kernel macro down the left edge of the lower-left
quarter with their pins down, each facing a channel of its own, the window macro above
the bottom pins, the logic between them, and the AFE interface's quarter (upper right)
left empty.

**Release 1.0 is commit 6ea1feb, not signed off.** Its layout and views come from the
release run below; later commits carry fixes that have not been through a
layout run.

**Status: not signed off.** The release run of the closure flow (`make signoff` in a
clean clone of commit c976c07, continued from commits 62b8b43, cfebc6c and 6ea1feb after
three stops in its ECO stage; run record: Release run of the closure flow) ended
SIGNOFF FAIL with 20 checks passed, DRC (without the kit's extra rules), routing,
equivalence and power among them. Grid, LVS and the VDD IR drop failed on the
lower-right quarter's top row, whose VDD rail on the notch's edge reaches no strap; gate
simulation failed in the bench's SRAM model, and clocks on 8 register clock pins; each
has a fix committed after the run and not yet through a layout run. Setup (-0.508 ns),
hold (-0.007 ns on one endpoint), transitions (88 pins), antennas (27 nets) and mutants
(25 of 30) are open in `signoff/pending`, as are the own checks that failed: idle 0.342
and partial load 0.558 of full load, and utilization 61.10%.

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
| 1ca3266 | each buffer arm has a packing register of its own beside its stack, loaded only while its arm is filled, in place of one packing register whose output was gated to both arms | sign-off slack in the release run: setup -0.508 ns on 32 endpoints, `u_sample_buffer.fill_arm` through the gating of both arms' write data into `u_sample_buffer.g_macro[0].u_arm_b.u_macro/A_DIN[56]`; sign-off transitions in the same run: 18 arm macro write-data pins over their 0.595 ns limit |

The outline is fixed from the synthesized area at 53% over the L
(plan, Floorplan): a bounding box of 2,552.64 x 2,555.28 um less its upper-right quarter
from (1,276.32, 1,277.64) um, an L of 4,892,032 um2. The five TopMetal2 tap points per
rail are listed in the plan (Power grid).

## Targets and results

Figures come from the runs named in the last column; `runs/` has their records.
Nothing here is signed off.

| target (specification) | limit | measured | run |
|---|---|---|---|
| core clock at the slow corner, 5% OCV, 250 ps uncertainty | 8.333 ns, slack >= 0 | setup -0.508 ns on 32 of 17,951 endpoints (-5.219 ns in all); hold -0.007 ns on one endpoint at the fast corner | whole `signoff run` of the release run (record: Release run of the closure flow) |
| output rate | 17,664 cycles a symbol | 17,664 | bench run `full`, `make bench` |
| latency over one extended symbol | 64 core cycles | 27 | bench run `full`, `make bench` |
| residual update, model read to write-back | 6 cycles | 4 (RTL assertion in the refit engine) | bench, all runs |
| worst refit at full load | 11,000 cycles | 2,571 at full load; 3,560 for a constructed worst case (6 components updated, released and found again, K = 31); each asserted at the limit | bench runs `full` and `backpressure`, `make bench` |
| cells | 62,000 ceiling (planned 31,000) | 43,738 synthesized (signoff's count), 63,212 placed and routed without fill | release run: whole `signoff run` and `make utilization` |
| macro clock pins ahead of their registers (review R12) | 1.1 ns at the slow corner | 1.739 ns at the least, extracted | release run: `make report-clock` |
| idle standard-cell power | 16% of full load | 0.342 on the routed netlist (pending) | release run: `make power-ratio` on `final.v` with extracted wires |
| partial-load standard-cell power | 40% of full load | 0.558 on the routed netlist (pending) | release run: `make power-ratio` on `final.v` with extracted wires |
| static IR drop at full load, five taps a rail | 1.6% | release run: VSS 0.39% at 17.9 mW, VDD not computed (rail in pieces); second layout: 0.51% on VDD and 0.36% on VSS | whole `signoff run` of each (records: Release run of the closure flow; Second layout of the full design) |
| coverage, lines and branches | 90% | 99.62% and 97.09% | `make bench` |
| mutants caught, all and control | 26 of 30, 14 of 20 | 25 of 30, 20 of 20 (pending) | `make bench` (record: Mutants after the first passing bench, section on stuck bits) |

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

From a clean clone with an empty HOME, `.ci/run` took 15 minutes on the 15-core build
machine (commit 0e21231, at low priority beside a layout run), most of them in global
placement and the mutants.

Stages: `make synth`, `make floorplan`, `make pdn`, `make gplace` (global placement and
scan stitching), `make place` (repair and legal placement), `make cts`,
`make groute`, `make route` (repair on global-route parasitics in two rounds, antennas,
fill, then detailed routing with antenna rounds), `make eco` (extraction of the routed
database, then repair of what it still misses and routing of the changed nets),
`make finish` (database, DEF, netlist and SPEF per corner), each saving
a database under `build/rfc/` and rerun when the content of its inputs changes. Then
`make gds` streams the GDS with KLayout, `make views` writes the hand-off views (LEF with
the L outline, Liberty per corner each in its own session, SDC by mode) and
`make picture` the layout picture. The routing stages run on 8 threads and detailed
routing and the ECO on 14, whatever THREADS says, so that their results repeat.

## Open items

Each miss of a limit stands in `signoff/pending` with its figure and cause. The closure
work since the second layout, by class:

- Setup: the read multiplexer across the L is gone (arm read registers, commit
  34e3343). The release run misses by 0.508 ns after its ECO (1.293 ns on the routed
  database; placement +0.005 ns, global route -0.908 ns) on a new class of path: `fill_arm` gates
  the 64 bits of write data to both arms through a buffer tree across the L, and the arm
  macros' clock pins lead the late registers by up to 2.8 ns, which the path into a
  macro loses. The ECO's repair could not close it. Hold misses by 0.007 ns on one endpoint at the
  fast corner. Registering each arm's gated write
  data beside its stack is the next RTL step. Extraction reads 1.374 times the placement
  estimate of wire capacitance (median 1.226 over 59,492 nets), and the ECO now scales
  its estimates by that ratio.
- Transitions: the tone macros now face channels of their own (plan, Floorplan), and
  route-stage repair keeps 20% slew and capacitance margins. At global route the worst
  pins were still the live tone macro's write-mask pins (limit 0.38 ns). The release
  run's sign-off counts 88 pins over at the slow corner (second layout: 241), worst the
  held tone macro's A_DIN[35] at 1.113 ns against 0.595 ns, and one clock buffer with a
  fanout of 16.
- Antennas: none after detailed routing; the ECO's own route left 27 nets (worst ratio
  257 against 200), which the stage now reports instead of repairing, since a diode
  round on its congested guides stopped detailed routing (DRT-0352).
- Grid, LVS and IR drop on VDD (release run): the lower-right quarter's top row has its
  VDD rail on the notch's edge, where the grid has no via, so 1,336 supply pins were cut
  off. The floorplan now keeps that row empty (commit b03172b), not yet through a layout.
- Clock slew (release run): 8 register clock pins over 150 ps at the typical corner, the
  root gates' enable flops behind a leaf buffer left 280 um away; leaf buffers now go to
  the centre of their registers, but a clock-tree trial put those flops on a tree buffer
  260 um away instead, so the cause is not closed.
- Gate simulation (release run): the bist run failed on the netlists because the bench's
  SRAM model did not find the flattened macro names; fixed in the bench (commit 3ddb22a).
- Port pins over the rows: closed; placement blockages under the notch-edge pins from
  the floorplan on, and the ECO's fill workaround is gone.
- Power: idle 0.342 and partial load 0.558 of full load on the release run's routed
  netlist (limits 0.16 and 0.40; second layout 0.330 and 0.545). Three attempts (run record: Clock tree and floorplan
  trials for closure): four clock trees (balanced levels kept: a quarter fewer delay
  cells, 0.53 mW less at full load, idle unchanged), RTL gating of the arm states and the
  sequence and stage flags (no change on the synthesized estimate, since the arm
  registers cost what the gating saved), and shared tie cells. The clock network takes
  3.68 of the 6.02 mW at idle in the release run, its ungated trunk 1.8 mW of that,
  against the plan's 0.6 mW for all flow cells.
- Utilization over the L is 61.10% in the release run (own limit 60%; second layout
  61.47%), with about 4,600 fewer tie cells.
- Mutants: 25 of 30 caught (bar 26); the five survivors change no port output that the
  specification allows (run record: Mutants after the first passing bench).
- Cells added by the flow (release run, `scripts/cell_report.tcl`): placement 9,147
  buffers, about 7,000 of them kept by timing-driven global placement; the clock tree
  3,849 buffers and 1,255 delay cells with its repair; the route stage 3,211 buffers,
  460 hold delay cells and 135 diodes. Global placement's kept buffers were not changed.
- The model shows these weaknesses of the method: with feedback three symbols old,
  strong carriers off the eighth-tone grid can leave short-lived spurious components
  beside them; at one refit in four symbols an off-grid carrier is tracked slowly
  (-10 to -27 dB after 96 symbols); a component's tone entry never moves, so a carrier
  drifting more than half a tone is found again at the next entry.
