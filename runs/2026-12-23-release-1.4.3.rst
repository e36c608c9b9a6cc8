Release run 1.4.3
=================

Release 1.4.3 is commit 4221a62: release 1.4.2 with the wire RC fitted again on release
run 1.4.2's extraction (run record: Wire RC calibration after the clock rebuild) and the
sign-off command's time-outs three times over (``patience = 3`` in
``signoff/rfc.toml``). The RTL, the constraints and the stage scripts are release 1.4.2's;
every stage from global placement on estimates its wires with the new values. The run is
the first layout with them.

Start
-----

``make signoff THREADS=8`` in a clean clone of commit 4221a62 with an empty ``build/`` (a
link to a new folder under /var/cache), from 19:01:11 to 00:18:22 (5 h 17 min). Nothing was
stopped or continued. Detailed routing and the ECO ran on 14 threads, the views on 4 and
every other stage on 8, as each log reads.

Beside it ran, at lower priority: ``.ci/run`` on a clean clone of commit 7be2e86 (19:14 to
19:34, during global placement and placement); the power ratio script on this run's
clock-tree database with estimated wires (19:46 to 19:54, 4 threads); and, beside the
run's own sign-off run, a sign-off run with ``--record`` of the checks that give the
record's figures, on this build from another clone (4 threads), and ``make reports`` on this build (4 threads, 23:28 to 23:42).

Stages
------

Setup at the slow corner, hold at the fast corner, mode ``func`` with the scan controls
free, as each stage reports it; release run 1.4.2's figure in brackets.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis, floorplan, grid
     - 1.7 min
     - as in release run 1.4.2 (synthesis does not read the wire RC)
   * - global placement and scan
     - 17 min
     - timing-driven inflation +17.12% (+17.43%); 127 cells moved out of the notch (93)
   * - placement
     - 17.5 min
     - +0.038 ns, total 0 (-0.809 ns, total -6.355 ns); 2,271 buffers on 715 nets by
       ``repair_design`` (2,478 on 811), 4 by ``repair_timing`` (91); 1,303 macro input
       buffers (1,307); cells and macros 2,808,689 um2 (2,824,213 um2)
   * - clock tree
     - 7.7 min
     - registers 3.843 to 4.319 ns (4.255 to 5.016 ns) at the slow corner; macro lead
       1.644 ns (1.702 ns); 319 hold buffers (610); after repair -0.155 ns, total -0.233
       ns (-0.410 ns, total -1.889 ns), hold +0.086 ns (+0.089 ns)
   * - global route
     - 8 min
     - no overflow; -1.124 ns, total -23.964 ns (-0.183 ns, total -0.629 ns), hold
       +0.044 ns
   * - route stage
     - 10.5 min
     - +0.033 ns, total 0 (-0.194 ns, total -0.904 ns) after its third round, hold
       +0.100 ns (+0.101 ns)
   * - detailed routing
     - 100 min
     - no router violation; 127 antenna nets, then 13, 1 and 1 after three diode rounds
       (121, 5, 1, none)
   * - extraction and ECO, first pass
     - 62.5 min
     - extracted -0.076 ns (one endpoint), hold +0.067 ns (+0.048 and +0.060 ns);
       ``clock_entry_0`` split, 7 of its 13 loads to the copy; 10 clock buffers one size
       up; 78 new or resized cells (39 added); 21 antenna nets after the ECO's route,
       then 5, 1 and none over three diode rounds; no router violation
   * - extraction and ECO, second pass
     - 32.5 min
     - extracted -0.026 ns (one endpoint), hold +0.088 ns; no clock buffer to size; 23 new or resized cells (12 added); 2 antenna nets after its route, none after one diode round; no router violation
   * - finish, GDS, views, pictures
     - 6.5 min
     - final extraction +0.199 ns, hold +0.091 ns (+0.109 and +0.063 ns)

Whole sign-off run
------------------

``signoff run signoff/rfc.toml -j 11`` (signoff 1.6d) inside ``make signoff``, from
23:25 to about 00:07. Verdict SIGNOFF FAIL with 27 checks passed: record failed on cell area alone (1.0753e6 um2 against the recorded 1.1008e6, outside 2%, since the recalibrated estimates buffered less; the release commit had no pending row for it), and mutants were open on their pending row.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - slack
     - pass; setup +0.199 ns at the slow corner and hold +0.091 ns at the fast corner in
       mode ``func`` (release run 1.4.2: +0.109 and +0.063 ns)
   * - electrical, clocks
     - pass; clock-pin slew 115.8 ps at the typical corner, skew 0.422 ns
   * - drc, lvs, antenna, routing, grid, ir, power, equiv, rtl, gatesim, coverage, crossings
     - pass; no DRC violation with the kit's deck; static drop 0.342% (3.69 mV); 14.842 mW; 24 of 24 netlist runs
   * - mutants
     - open: 24 of 30 and 20 of 20, the same six survivors as release run 1.4.2
   * - record
     - fail: cell_area_um2 1.0753e6 against the recorded 1.1008e6 (outside 2%); 18 of 19 figures within

Own checks
----------

``make signoff`` then ran the own checks to the end and ended FAILED at 00:18:22 on the sign-off run and the two power ratios: scan shift (7,924 flops, 8 chains) and the four-state checks on RTL and ``final.v`` passed; power ratios failed at idle 0.307 and partial 0.543; utilization passed at 59.12%; the clock report passed with a least macro lead of 1.643 ns, ``core_clk`` 3.966 to 4.409 ns slow and 1.659 to 1.961 ns fast.

``make reports`` on the release build, at lower priority beside the sign-off run (4
threads, 23:28 to 23:42): setup +0.199 and hold +0.228 ns slow, +2.597 and +0.091 ns fast
in mode ``func``; static drop at 14.825 mW 0.853% on VDD (9.21 mV) and 0.489% on VSS,
at 1.25 times 1.066% and 0.611% (limit 2%), the worst pin a buffer at the inner corner of
the L (1,267, 1,293 um). Its power ratio run read idle 4.572 mW, partial load 8.082 mW and
full load 14.895 mW, 0.307 and 0.543.

Clock network by branch
-----------------------

From the power ratio report of ``make reports`` (mW, idle / partial / full), against
release run 1.4.2:

.. list-table::
   :header-rows: 1

   * - branch
     - release run 1.4.2
     - release run 1.4.3
   * - ``core_clk`` trunk
     - 0.839 / 0.840 / 0.844
     - 0.811 / 0.812 / 0.816
   * - ``afe_clk`` trunk
     - 0.068 / 0.068 / 0.068
     - 0.065 / 0.065 / 0.065
   * - output root
     - 0.382 / 0.399 / 0.399
     - 0.389 / 0.400 / 0.400
   * - buffer read root
     - 0.353 / 0.358 / 0.358
     - 0.329 / 0.328 / 0.328
   * - buffer write root
     - 0.144 / 0.144 / 0.144
     - 0.140 / 0.140 / 0.140
   * - lanes 0, 1 and 2 at full load
     - 0.508, 0.454, 0.429
     - 0.500, 0.433, 0.412
   * - clock network in all (with enable logic)
     - 2.322 / 2.790 / 3.784
     - 2.245 / 2.700 / 3.649

Each lane costs 3.659, 3.394 and 3.122 mW at full load with its branch. Lane 0 is the
costliest, so the partial ratio with the costliest lane is the bench's.

At the clock-tree stage, with estimated wires, the power ratio script read idle 0.280 and
partial load 0.527 on this run's database.

Record
------

The record's figures moved: a sign-off run with ``--record`` of the checks that give them
(bench, size, placement, routing, power, slack, constrained, exceptions), run on this
build from a clone of commit 7be2e86 (same flow, configuration and pending rows as 4221a62)
beside the release run's own sign-off run, 23:25 to 23:40, wrote ``runs/signoff.csv``:
cell area 1.0753e6 um2 (1.1008e6, -2.3%), power 14.842 mW (15.096), wire 5.381 m (5.434),
setup +0.199 ns and hold +0.091 ns. The release commit carries release run 1.4.2's record,
and had no pending row for it.

Not run or not checked
----------------------

- The power ratios were not attempted again: the three attempts of release 1.4 stand.
- The floor account and the cell report were not run on this build.
- The estimated against extracted slack of the worst 100 paths was not read out on this
  run's database; the calibration's read-out is on release run 1.4.2's.
- The rise of the IR drop in ``make reports`` (0.746% to 1.066% at 1.25 times on VDD) was
  not looked into.
- The ECO still counts antenna diodes as fanout in its repair; only its buffer size is
  limited.
