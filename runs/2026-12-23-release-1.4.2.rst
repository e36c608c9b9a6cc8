Release run 1.4.2
=================

Release 1.4.2 is commit db2ca89: release 1.4.1 with the ECO changes that followed its run
(commits 4d3d684, c272b9e, b5dbb4d and 93698dd) and none to the RTL or to the stages
before the ECO. The ECO runs in two passes, each on the extraction of its input; it sizes
clock buffers up from 0.18 ns at the slow corner, moves a clock buffer at the largest size
whose loads are all registers or clock gates to their centre, and repairs with
``sg13g2_buf_4`` or larger. The run is the first clean ``make signoff`` with these
changes.

Start
-----

``make signoff THREADS=8`` in a clean clone of commit db2ca89 with an empty ``build/`` (a
link to a new folder under /var/cache), from 12:30:50 to 18:04:02 (5 h 33 min). Nothing was stopped or
continued. Detailed routing and the ECO ran on 14 threads, the views on 4 and every other
stage on 8, as each log reads.

Beside it ran, at lower priority, trial D below (12:31 to 14:25: the ECO of this commit on
release run 1.4.1's routed database, finish and five of the sign-off command's checks) and
from 15:20 the GDS, views and a whole sign-off run with ``--record`` on that trial's build
(to 17:20). From 17:10, beside the run's own sign-off run, ``make reports``, the cell
report and the floor account ran on this run's build.
These took cores from the release run: global placement and scan took 19 min (13.5 min in
release run 1.4.1) and detailed routing 132.5 min (90.5 min), with the same results.

Stages
------

Setup at the slow corner, hold at the fast corner, mode ``func`` with the scan controls
free, as each stage reports it.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis, floorplan, grid
     - 1.5 min
     - as in release run 1.4.1
   * - global placement and scan
     - 19 min
     - as in release run 1.4.1
   * - placement
     - 15 min
     - as in release run 1.4.1
   * - clock tree
     - 9 min
     - 610 hold buffers; macro lead 1.702 ns
   * - global route
     - 8 min
     - no overflow; ``groute.odb`` is byte for byte release run 1.4.1's
   * - route stage
     - 13 min
     - -0.194 ns (total -0.904 ns) after its third round, hold +0.101 ns, as in release
       run 1.4.1
   * - detailed routing
     - 132.5 min
     - no router violation; 121 antenna nets, 5, 1 and none after three diode rounds;
       ``routed.odb`` is byte for byte release run 1.4.1's
   * - extraction and ECO, first pass
     - 68 min
     - extracted +0.048 ns, hold +0.060 ns; ``clock_entry_0`` split, 7 of its 13 loads to
       the copy; 9 clock buffers one size up; ``wire29608``, the ``sg13g2_buf_16`` on the
       BIST flops' clock net, moved to the centre of its 6 loads (164 um in x and 118 um
       in y); 92 new or resized cells (63 added, one of them a hold buffer); 15 antenna
       nets, then 2, 1 and none over three diode rounds (52 diodes); no router violation
   * - extraction and ECO, second pass
     - 3 min
     - extracted +0.109 ns, hold +0.063 ns; nothing to repair, so ``eco_1.odb`` passes
       through
   * - finish, GDS, views, pictures
     - 7 min
     -

Whole sign-off run
------------------

``signoff run signoff/rfc.toml -j 11`` (signoff 1.6d) inside ``make signoff``, from
17:07 to 17:51. Verdict SIGNOFF OPEN with 28 checks passed: mutants were open on their pending row, and
frozen, lock (no lock folder beside a clone), rebuilt, levels, faults were not applicable.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - slack
     - setup +0.109 ns at the slow corner and hold +0.063 ns at the fast corner in mode
       ``func`` (release run 1.4.1: +0.098 and +0.042 ns)
   * - electrical
     - pass; no pin over a transition, capacitance or fanout limit (release run 1.4.1:
       12 pins at up to 1.118 ns behind an ECO-made ``sg13g2_buf_2``)
   * - clocks
     - pass; clock-pin slew 102.4 ps at the typical corner, skew 0.710 ns, latency
       4.118 ns at the slow corner (release run 1.4.1: 4 BIST clock pins at up to 156.25
       ps at the typical corner)
   * - drc, lvs, antenna, routing, grid, ir
     - pass; no DRC violation with the kit's deck; static drop 0.311% (3.36 mV)
   * - power
     - pass; 15.096 mW at full load (release run 1.4.1: 15.097 mW)
   * - mutants
     - open: 24 of 30 and 20 of 20, the same six survivors as release runs 1.4 and 1.4.1
   * - gatesim, coverage, equiv, rtl, crossings
     - pass; 24 of 24 netlist runs
   * - record
     - pass: 19 of 19 figures against the record of release run 1.4.1

Own checks
----------

``make signoff`` then ran the own checks on the final netlist to the end and ended FAILED
at 18:04:02 on the two power ratios only.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift through the eight chains of ``final.v``
     - pass (7,924 scan flops)
   * - four-state reset check, RTL and ``final.v``
     - pass
   * - power ratios, ``final.v`` with ``final_slow.spef``
     - fail: idle 0.312 (4.719 mW), partial load 0.546 (8.266 mW), full load 15.147 mW;
       the costliest lane is lane 0, so its partial ratio is the bench's, 0.546
   * - utilization over the L
     - pass: 59.64%, limit 60% (release run 1.4.1: 59.63%); 63,586 cells of 1,100,818 um2
       and the 14 macros of 1,816,593 um2
   * - clock report
     - pass: least macro lead 1.391 ns at the slow corner (release run 1.4.1: 1.361 ns);
       ``core_clk`` 4.019 to 4.764 ns (skew 0.745 ns) slow and 1.680 to 1.965 ns fast;
       ``afe_clk`` 1.050 to 1.157 ns slow and 0.443 to 0.480 ns fast

``make reports`` on the release build, after the run's finish stage and beside its
sign-off run, on 4 threads, at lower priority (17:10 to 17:24): setup +0.109 and hold
+0.217 ns slow, +2.604 and +0.063 ns fast in mode ``func``; mode ``shift`` +4.133 and
+0.217 ns slow, +6.707 and +0.063 ns fast; static drop at 15.079 mW 0.596% on VDD and
0.446% on VSS, at 1.25 times 0.746% and 0.557% (limit 2%). Its own power ratio run read
idle 4.719 mW, partial load 8.266 mW and full load 15.147 mW, 0.312 and 0.546.

Clock network by branch
-----------------------

From the power ratio report of ``make reports`` (mW, idle / partial / full), against
release run 1.4.1:

.. list-table::
   :header-rows: 1

   * - branch
     - release run 1.4.1
     - release run 1.4.2
   * - ``core_clk`` trunk
     - 0.840 / 0.842 / 0.846
     - 0.839 / 0.840 / 0.844
   * - ``afe_clk`` trunk
     - 0.068 / 0.068 / 0.068
     - 0.068 / 0.068 / 0.068
   * - output root
     - 0.384 / 0.401 / 0.401
     - 0.382 / 0.399 / 0.399
   * - buffer read root
     - 0.353 / 0.358 / 0.358
     - 0.353 / 0.358 / 0.358
   * - buffer write root
     - 0.144 / 0.144 / 0.144
     - 0.144 / 0.144 / 0.144
   * - lanes 0, 1 and 2 at full load
     - 0.509, 0.454, 0.429
     - 0.508, 0.454, 0.429
   * - clock network in all (with enable logic)
     - 2.326 / 2.796 / 3.790
     - 2.322 / 2.790 / 3.784

Each lane costs 3.684, 3.429 and 3.137 mW at full load with its branch, as in release run
1.4.1. Lane 0 is the costliest, so the partial ratio with the costliest lane is the
bench's, 0.546.

Floor account
-------------

``scripts/floor_account.tcl`` on the final netlist of this run with its extracted wires
and the activity of ``make reports``, after the run's finish stage (one thread), at idle
(mW):

.. list-table::
   :header-rows: 1

   * - kind
     - release run 1.4.1
     - release run 1.4.2
   * - trunk shares (``core_clk`` and ``afe_clk``)
     - 0.908
     - 0.907
   * - own branches
     - 0.709
     - 0.706
   * - shares of the branches above
     - 0.613
     - 0.613
   * - register clock pins
     - 0.619
     - 0.619
   * - registers' data pins and output nets
     - 0.837
     - 0.835
   * - logic reached
     - 0.267
     - 0.267
   * - buffers reached (repair and macro input buffers)
     - 0.750
     - 0.757
   * - standard cells
     - 4.719
     - 4.719

The ECO moves no row by more than 0.01 mW. The largest rows by unit at idle stay the
buffer control (1.093 mW), the AFE capture (0.993 mW) and the output path without the
lanes (0.941 mW).

Cells added by the flow
-----------------------

``scripts/cell_report.tcl`` on this run's databases: every origin as in release run 1.4.1
except the ECO, 37 cells of 780 um2 (36 of 437 um2), and the diodes, 497 of 2,705 um2
(486 of 2,645 um2). The ECO's row counts both passes; the second added nothing.

Estimated against extracted slack
---------------------------------

Not read out again: this run's ``routed.odb`` is byte for byte release run 1.4.1's, so the
read-out of that run (run record: Release run 1.4.1) is this run's.

Trial D: this ECO on release run 1.4.1's routed database
--------------------------------------------------------

Beside the run, from 12:31, the ECO of commit db2ca89 (both passes) ran by hand on a copy
of release run 1.4.1's build, from its ``routed.odb``, then the finish stage and
``signoff run signoff/rfc.toml --only electrical,clocks,slack,antenna,routing`` (14:25:
all five passed, setup +0.109 ns, hold +0.063 ns). Its first pass took 3,818 s at lower
priority beside the release run. From 15:20 the same build got its GDS, views and
pictures and a whole sign-off run with ``--record`` (-j 3, at lower priority, to 17:20),
which wrote the figures now in ``runs/signoff.csv``.

The release run then showed the trial to be the same design: its ``routed.odb``,
``eco_1.odb``, ``eco.odb``, ``final.odb``, ``final.v``, ``final.def``, hand-off views and
pictures are byte for byte the trial's, its parasitics differ only in the date line, and
its GDS only in the dates of the library and structure records (read record by record).
The record's figures are the release run's own: setup +0.109 and hold +0.063 ns, 15.096 mW
and 1.1008e6 um2 of cells in both.

That record run was not a pass: it ended SIGNOFF FAIL with 26 checks passed, on equiv
(ERROR: the next states of 10 of 8,119 registers, ``u_refit_engine.phase_offset[0]`` to
``[6]`` and bits of ``u_tone_model.square_i``, ``square_q`` and ``square_sum``, were left
undecided), with mutants open. The release run's own equiv, on the same netlist, passed
(6 of 6 items). The proof's outcome thus depended on the run: the trial's ran at lower
priority beside the release run's detailed routing and ECO (6,046 s to the equiv verdict
against 1,901 s). The rtl check reads the same ten points as resting on 20,000 random
cycles rather than a proof in both runs. This is listed as a weakness; no setting of the
command was changed for it.

Mutants
-------

24 of 30 over all modules (bar 26) and 20 of 20 in control logic, with the locked bench and
the same draw; the six survivors (9, 18, 24, 25, 27 and 30) and their arguments stand (run
records: Report order on the status port, Release run 1.4). The miss stands in
``signoff/pending``.

Not run or not checked
----------------------

- The power ratios were not attempted again: the three attempts of release 1.4 stand.
- The wire RC was not calibrated again per layer and net class after the clock rebuild
  (design review W4).
- The ECO still counts antenna diodes as fanout in its repair; only its buffer size is
  limited. Here it repaired 92 cells in its first pass and none in its second.
- ``.ci/run`` ran after the release run on a clean clone of commit db2ca89 with this run's
  ``signoff/pending`` and ``runs/signoff.csv``, with an empty HOME, 17:59:48 to 18:18:48
  (19 min 0 s): passed.
