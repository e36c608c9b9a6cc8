Release run 1.3
===============

Trials before the run
---------------------

Each in a clean clone, or on a trial's databases where named.

.. list-table::
   :header-rows: 1

   * - trial
     - result
   * - commit 305f0f4 (rebuffer chains removed after every setup repair of the route stage
       and the ECO), ``make signoff``
     - stopped by hand in the route stage once its cause was read: placement -1.560 ns,
       clock tree after repair -1.155 ns and global route -1.100 ns, the same figures as
       release run 1.2, all in the tone model's clip sum, whose logic missed by 1.2 ns
       already at placement with ideal clocks (``-from merge_clip*`` and
       ``-from stage_d_power*`` to ``clipped_sum*``: -1.15 and -0.92 ns on the clock
       tree's database). The chains were not the only cause, so the RTL change of
       commit ac6257d followed.
   * - the RTL change, the placement's second setup repair after chain removal and the
       macro clock pin buffers (later commits ac6257d and f0df456), ``make signoff``
     - placement -0.178 ns, clock tree after repair -0.327 ns; global route -5.499 ns
       before repair and -0.950 ns after the route stage's two rounds, with 91 pins over
       their transition limit at global route; extracted -0.745 ns, and the ECO ended at
       -0.031 ns on one endpoint (``u_sample_buffer.g_macro[0].u_arm_a.bist_fail``). The
       whole sign-off run: SIGNOFF FAIL with 27 checks passed, open slack and
       electrical (46 pins at the slow corner, worst ``_70026_/C`` at 3.112 ns; no macro
       clock pin), mutants 26 of 30 and 20 of 20, gate simulation 24 of 24, DRC and LVS
       passed; own checks: idle 0.379, partial 0.584, utilization 61.96%.
   * - repair on global-route parasitics, on that trial's ``route_global.odb`` with its
       global route redone
     - the placement estimate put ``_70024_`` (nor2) 170 um from its only load, and the
       global route took the net around a macro (0.341 pF, 2.19 ns); the same class gave
       the held tone macro's read-data scan links and the long-wire buffers of release
       run 1.2. ``repair_design`` on global-route parasitics mended all 91 pins with 87
       buffers in 40 s, and setup repair took -0.536 to +0.002 ns. A full global route
       after legalization then undid it (-0.562 ns, 25 pins over); an incremental one
       kept it (+0.002 ns), with 11 pins over that setup repair had made by removing
       buffers; with ``-skip_buffer_removal`` and a second ``repair_design``, 0.
   * - the route stage with that round (commit a8bce8b) on the trial's ``groute.odb``
     - +0.108 ns setup and +0.101 ns hold at global route, no pin over its limit, 107
       cells more than before the round.
   * - ``make signoff`` of commit a8bce8b, the candidate, in a clean clone from 16:12:39,
       beside the end of the second trial and ``.ci/run`` at low priority
     - SIGNOFF FAIL with 27 checks passed. Setup +0.053 ns, hold +0.065 ns and no pin
       over its transition limit: slack and electrical failed only because their pending
       rows had nothing under them, and record on the changed figures. The ECO found
       nothing to repair, and its pass-through copy of ``routed.odb`` kept an older date
       than the stage's stamp, so each own check ran extraction and the ECO again (commit
       8ea7270 dates the copy). The two rows were removed and ``runs/signoff.csv``
       renewed with ``--record`` on this build (commit 2e4c2d8).

The RTL change of commit ac6257d was read against the plan, the interface note and the
bench apart from its writing (design review, Noise floor add a cycle later), and commit
18133c2 carries what that reading asked for. The synthesized netlist of 18133c2 is byte
for byte that of ac6257d.

Start
-----

``make signoff THREADS=8`` in a clean clone of commit 2e4c2d8 with an empty ``build/`` (a
link to a new folder under /var/cache), from 17:54:11 to 19:05:51 (1 h 12 min), alone on the
15-core machine except for the cell and hold reports on the candidate's databases near
its start and ``.ci/run`` during its own checks, both at low priority. Nothing was stopped
or continued. Detailed routing and the ECO ran on 14 threads, the views on 4 and every
other stage on 8, as each log reads ("Using N thread(s)").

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
     - under 1 min
     - 44,080 cells (signoff's count), 34 registers more than release run 1.2
   * - global placement and scan
     - 7 min
     - chains of 1,105 (0 to 5), 1,101 (6) and 190 (7, ``afe_clk``) flops
   * - placement
     - 7 min
     - 1,317 macro input buffers; repair from -1.333 ns reached -0.017 ns, removing 24
       chained rebuffer cells left -0.510 ns, and the second repair without buffering
       -0.207 ns; after slew repair -0.178 ns
   * - clock tree
     - 4 min
     - 14 macro clock pin buffers; 244 hold buffers; after repair -0.327 ns, hold
       +0.094 ns
   * - global route
     - 3.5 min
     - no overflow; -5.499 ns (TNS -7.48 ns) before repair
   * - route stage
     - 4.5 min
     - first round -0.949 ns, second round -0.950 ns, round on the global routes
       +0.108 ns and hold +0.101 ns with 107 cells more and no pin over its limit
   * - detailed routing
     - 18.5 min
     - no router violation; no antenna violation after one round
   * - extraction and ECO
     - 1.5 min
     - extracted over estimated wire capacitance 0.905 in sum; extracted +0.053 ns,
       hold +0.065 ns at the fast corner; nothing to repair, so ``routed.odb`` passed
       through
   * - finish, GDS, views, pictures
     - 3.5 min
     -

Whole sign-off run
------------------

``signoff run signoff/rfc.toml -j 11`` (signoff 1.6d) inside ``make signoff``.
Verdict SIGNOFF PASS with 30 checks passed (not applicable: frozen, rebuilt,
levels, faults), from 18:43:56 to 19:00:30.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - slack
     - setup +0.053 ns at the slow corner in mode ``func``, from
       ``u_sample_buffer.loaded_a[3]`` to ``u_sample_buffer.arm_read_a[4]``; hold
       +0.065 ns at the fast corner; mode ``shift`` +3.705 ns and +0.193 ns
   * - electrical
     - no pin over its slew, capacitance or fanout limit at any corner in either mode,
       the macro clock pins included (release run 1.2: 19 at the slow corner)
   * - drc and lvs
     - pass; no violation with the kit's deck (its extra rules not run, as the command
       says for a design of this size)
   * - mutants, gatesim, coverage
     - 26 of 30 and 20 of 20 (survivors 9, 18, 24 and 28, as argued in the mutants
       record); 24 of 24; 99.72% of lines and 97.20% of branches
   * - power and ir
     - 19.049 mW at full load; static drop 0.367% (3.96 mV)
   * - record
     - pass, 19 of 19 figures within their bounds of the record renewed from the
       candidate run

Own checks
----------

``make signoff`` then ran the own checks on the final netlist to the end and ended
FAILED on the power ratios and utilization; extraction ran once.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift through the eight chains of ``final.v``
     - pass (7,921 scan flops)
   * - four-state reset check, RTL and ``final.v``
     - pass
   * - power ratios, ``final.v`` with ``final_slow.spef``
     - fail: idle 0.379 (7.135 mW), partial load 0.584 (10.981 mW), full load
       18.801 mW
   * - utilization over the L
     - fail: 61.99%, limit 60%
   * - clock report
     - pass: least macro lead 1.360 ns at the slow corner; ``core_clk`` 4.254 to
       4.873 ns (skew 0.619 ns) slow and 1.810 to 2.091 ns fast; ``afe_clk`` 1.107 to
       1.245 ns slow

The idle ratio is above release run 1.2's (0.375) and the partial ratio below it
(0.585). At idle the ``core_clk`` trunk buffers take 2.225 mW (2.356 in release run
1.2) and the clock network 4.481 mW (4.560). The standard-cell total fell from 7.241 to
7.135 mW at idle and from 19.328 to 18.801 mW at full load, so the ratio rose by the
full-load side; the 34 registers of the noise-floor change and the 14 macro clock pin
buffers were not measured on their own.

Cells added by the flow
-----------------------

``scripts/cell_report.tcl`` and ``scripts/hold_report.tcl`` on the databases of the
candidate run (the release run's ``final.v`` is byte for byte the candidate's):

.. list-table::
   :header-rows: 1

   * - origin
     - release 1.2 cells
     - release 1.2 um2
     - release 1.3 cells
     - release 1.3 um2
   * - scan (flops swapped)
     - 7,887
     - 114,481
     - 7,921
     - 114,975
   * - ties
     - 1,478
     - 10,727
     - 1,476
     - 10,712
   * - clock tree and delay
     - 3,929
     - 135,367
     - 3,853
     - 133,692
   * - clock tree stage repair
     - 263
     - 6,624
     - 257
     - 6,831
   * - placement repair
     - 11,729
     - 114,563
     - 11,615
     - 113,962
   * - route repair
     - 3,158
     - 61,984
     - 3,072
     - 61,316
   * - hold
     - 232
     - 3,788
     - 398
     - 6,499
   * - macro input buffers
     - 1,314
     - 10,487
     - 1,317
     - 10,509
   * - antenna
     - 228
     - 1,241
     - 144
     - 784
   * - ECO
     - 56
     - 532
     - 0
     - 0

Hold buffers by kind of path: after the clock tree 244 (shift 30, functional 172, port
41, mixed 1); in ``final.odb`` 398 (shift 66, functional 288, port 41, mixed 3). The
route stage's hold repair on global-route parasitics adds most of the difference to
release run 1.2; it was not broken down further.

Not checked
-----------

- The estimated against extracted slack of the worst 100 paths was not read out.
- Which four endpoints the exceptions now cover beyond release run 1.2's 7,220 was not
  traced; the design has 34 more registers.
- The power effect of each change of this release on its own was not measured.
