Release run 1.4.1
=================

Release 1.4.1 is commit 425a8ab: release 1.4 with two changes to the flow and none to the
RTL. The ECO stage repairs the clock buffers over the fanout limit and the slow clock pins
that release run 1.4 failed on (commit 14e5a3b), and the route stage buffers wires for
transition and capacitance only, no longer by length (commit 28cdd2c). The utilization over
the L falls below 60%. The run ended SIGNOFF FAIL on transitions and clock-pin slew that
its ECO left, both power ratios stay above their limits, and the mutants stay below their
bar.

Route stage without buffering by length
---------------------------------------

In release run 1.4 the route stage's ``repair_design -max_wire_length 400`` (its first and
second rounds, on placement estimates) put 2,609 buffers on 2,236 nets. The route
repair's ``wire`` cells (1,696 ``sg13g2_buf_8`` and 1,279 ``sg13g2_buf_4``) took about
58,600 um2 of its 62,178 um2 (read from its ``route_global.odb`` against its
``groute.odb`` with OpenROAD). The worst setup slack at global route went from -0.183 ns
before the repair to -0.213 ns after its first round: the buffers by length did not
buffer for timing, and the estimate read the repaired design worse than before. The
utilization needed 39,000 um2 less to reach 60%.

Without the length limit, a trial on release run 1.4's global route (its ``groute.odb``,
the route stage on 7 threads, not the pinned 8) gave 59.58% of the L at the end of the
route stage, no overflow, and setup -0.194 ns after its three rounds, against -0.075 ns in
release run 1.4. The worst path was the same in both
(``u_refit_engine.u_search.power_left[14]`` to ``u_refit_engine.current_freq[22]``). The
trial stopped there; the ECO on extracted wires was left to the release run, whose route
stage on 8 threads gave the same figures.

A second trial lowered the hold margin of the clock-tree and route stages from 0.1 to
0.05 ns. It gave 293 hold buffers at the clock-tree stage in place of 610, with hold
+0.044 ns at the fast corner on estimated wires. It was stopped there and is not in the
release: the first change alone reached the utilization, and release run 1.4 lost 0.043 ns
of hold from the route stage's estimate to the extracted wires (+0.100 to +0.057 ns), so
half the margin leaves too little for that difference without a run to show it.

Start
-----

``make signoff THREADS=8`` in a clean clone of commit 425a8ab with an empty ``build/`` (a
link to a new folder under /var/cache), from 05:47:34 to 09:46:15 (3 h 59 min). Nothing was stopped or
continued. Beside it ran, on one thread each and at lower priority, the estimated against
extracted read-out (from 08:13) and the cell report by origin (from 08:58), and from 09:17
the trial of the ECO's second pass below. Detailed routing and the ECO ran on 14 threads,
the views on 4 and every other stage on 8, as each log reads.

An earlier start of this run, from the same commit, was cut off in its finish stage when
its machine was shut down; it left no build. Its logs had read the same figures up to the
ECO as this run (the same global route database, setup +0.048 ns extracted before the
ECO, 89 new or resized cells), and none of its figures is used here.

This machine ran each stage slower than the one of release run 1.4 (global placement and
scan 13.5 against 7.5 min), so the times below are this machine's.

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
     - 1 min
     - 44,299 cells (signoff's count), 227 clock gates, as in release run 1.4
   * - global placement and scan
     - 13.5 min
     - as in release run 1.4
   * - placement
     - 11 min
     - 1,307 macro input buffers; -0.809 ns after placement (ideal clocks)
   * - clock tree
     - 7 min
     - 610 hold buffers; macro lead 1.702 ns
   * - global route
     - 7 min
     - no overflow; -0.183 ns before repair; ``groute.odb`` is byte for byte release run
       1.4's
   * - route stage
     - 9.5 min
     - -0.240, -0.267 and -0.194 ns (total -0.904 ns) after its three rounds, hold +0.101
       ns; 168 buffers in place of 3,145
   * - detailed routing
     - 90.5 min
     - no router violation; 121 antenna nets, 5 after the first diode round, 1 after the
       second and none after the third (release run 1.4: 69 nets, two rounds); each round
       is a detailed routing of the whole design of 10 to 15 min
   * - extraction and ECO
     - 47 min
     - extracted over estimated wire capacitance 0.862 in sum; extracted +0.048 ns, hold
       +0.060 ns (release run 1.4: -0.676 ns and +0.057 ns); ``clock_entry_0`` split, 7 of
       its 13 loads to the copy; 9 clock buffers one size up; 89 new or resized cells (62
       added); 626 nets routed again; antenna nets 10, 2, 1 and none over three diode
       rounds; no router violation
   * - finish, GDS, views, pictures
     - 6 min
     -

Whole sign-off run
------------------

``signoff run signoff/rfc.toml -j 11`` (signoff 1.6d) inside ``make signoff``, from 09:01 to
09:34. Verdict SIGNOFF FAIL with 25 checks passed: electrical and clocks failed, mutants
and record were open (on their pending rows), and frozen, lock (no lock folder beside a
clone), rebuilt, levels and faults were not applicable.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - slack
     - setup +0.098 ns at the slow corner and hold +0.042 ns at the fast corner in mode
       ``func``; mode ``shift`` +4.122 ns and +0.042 ns
   * - electrical
     - fail: 12 pins over the 1 ns transition limit at the slow corner in both modes, up
       to 1.118 ns, all on one net: a ``sg13g2_buf_2`` (``fanout30788``) that the ECO's
       repair put on the scan-enable net of five clock gates spread over 600 um, estimated
       from placement, with three diodes that the ECO's antenna rounds added to it. The
       ECO found no transition miss on the extracted routed design before it; nothing
       after it repairs one
   * - clocks
     - fail: clock pin slew at the typical corner over 150 ps on 4 of 7,924 pins, the
       worst 156.25 ps at the BIST flop ``mbist_done``. Its clock net, which also clocks
       ``mbist_fail``, ``u_mbist.pending`` and ``pending_previous``, is driven by a
       ``sg13g2_buf_16`` (``wire29608``) that the route stage's repair put about 350 um
       from them; these pins read 0.198 ns at the slow corner, under the ECO's threshold
       of 0.2 ns. No clock buffer is over the fanout limit; clock skew 0.714 ns, latency
       4.119 ns at the slow corner
   * - drc, lvs, antenna, routing, grid, ir
     - pass; static drop 0.311% (3.36 mV) at 15.10 mW
   * - power
     - 15.097 mW at full load (release run 1.4: 15.349 mW), clock power 3.586 mW
   * - mutants
     - open: 24 of 30 and 20 of 20, the same six survivors as release run 1.4
   * - gatesim, coverage, equiv, rtl, crossings
     - pass; 24 of 24 netlist runs, lines 99.72% and branches 97.21%
   * - record
     - open: cell area 1.100e6 um2 (release run 1.4: 1.157e6) and excepted endpoints
       7,230 (7,232) off the record of release run 1.4

Own checks
----------

``make signoff`` then ran the own checks on the final netlist to the end and ended FAILED
at 09:46:15 on the sign-off run and the power ratios.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift through the eight chains of ``final.v``
     - pass (7,924 scan flops)
   * - four-state reset check, RTL and ``final.v``
     - pass
   * - power ratios, ``final.v`` with ``final_slow.spef``
     - fail: idle 0.312 (4.719 mW), partial load 0.546 (8.268 mW), full load 15.149 mW;
       the costliest lane is lane 0, so its partial ratio is the bench's, 0.546
   * - utilization over the L
     - pass: 59.63%, limit 60% (release run 1.4: 60.79%); 63,574 cells of 1,100,403 um2
       and the 14 macros of 1,816,593 um2
   * - clock report
     - pass: least macro lead 1.361 ns at the slow corner; ``core_clk`` 4.016 to 4.766 ns
       (skew 0.750 ns) slow and 1.679 to 1.966 ns fast; ``afe_clk`` 1.049 to 1.157 ns slow
   * - ``make reports`` (after the run, on 4 threads)
     - setup +0.098 and hold +0.215 ns slow, +2.597 and +0.042 ns fast (mode ``func``);
       static drop at 15.08 mW 0.596% on VDD and 0.446% on VSS, at 1.25 times 0.745% and
       0.557% (limit 2%)

Clock network by branch
-----------------------

From the power ratio reports of the two release runs (mW, idle / partial / full):

.. list-table::
   :header-rows: 1

   * - branch
     - release run 1.4
     - release run 1.4.1
   * - ``core_clk`` trunk
     - 0.819 / 0.820 / 0.824
     - 0.840 / 0.842 / 0.846
   * - ``afe_clk`` trunk
     - 0.067 / 0.067 / 0.067
     - 0.068 / 0.068 / 0.068
   * - output root
     - 0.378 / 0.395 / 0.395
     - 0.384 / 0.401 / 0.401
   * - buffer read root
     - 0.352 / 0.356 / 0.356
     - 0.353 / 0.358 / 0.358
   * - buffer write root
     - 0.143 / 0.143 / 0.143
     - 0.144 / 0.144 / 0.144
   * - lane 0
     - 0.000 / 0.508 / 0.508
     - 0.000 / 0.509 / 0.509
   * - lane 1
     - 0.000 / 0.000 / 0.452
     - 0.000 / 0.000 / 0.454
   * - lane 2
     - 0.000 / 0.000 / 0.429
     - 0.000 / 0.000 / 0.429
   * - clock network in all (with enable logic)
     - 2.304 / 2.774 / 3.765
     - 2.326 / 2.796 / 3.790

The clock network is the same tree as in release run 1.4; the ECO's split of the entry
buffer and its 9 larger clock buffers add 0.02 mW to the trunk. The power that the route
buffers took came off the data side: idle fell by 0.178 mW, partial load by 0.220 mW and
full load by 0.252 mW. Each lane costs 3.684, 3.429 and 3.137 mW at full load with its
branch (3.722, 3.450 and 3.144 in release run 1.4). Lane 0 is the costliest, so the
partial ratio with the costliest lane is the bench's.

Floor account
-------------

``scripts/floor_account.tcl`` on the final netlist of release run 1.4.1 with its extracted
wires and the three workloads' activity, after the run (one thread), against the account
of release run 1.4 (run record: Release run 1.4), at idle:

.. list-table::
   :header-rows: 1

   * - kind
     - release run 1.4 (mW)
     - release run 1.4.1 (mW)
   * - trunk shares (``core_clk`` and ``afe_clk``)
     - 0.886
     - 0.908
   * - own branches
     - 0.703
     - 0.709
   * - shares of the branches above
     - 0.608
     - 0.613
   * - register clock pins
     - 0.619
     - 0.619
   * - registers' data pins and output nets
     - 0.811
     - 0.837
   * - logic reached
     - 0.260
     - 0.267
   * - buffers reached (repair and macro input buffers)
     - 0.993
     - 0.750
   * - standard cells
     - 4.897
     - 4.719

The buffers reached by the register groups fell by 0.24 mW, which is where the route
stage's buffers by length had been; the registers' data pins and output nets rose by 0.03
mW, which was not traced further. The plan (Power budget) gives this run's account by
unit against the budget.

Cells added by the flow
-----------------------

``scripts/cell_report.tcl`` on the databases of release runs 1.4 and 1.4.1:

.. list-table::
   :header-rows: 1

   * - origin
     - release 1.4 cells
     - release 1.4 um2
     - release 1.4.1 cells
     - release 1.4.1 um2
   * - scan (flops swapped)
     - 7,924
     - 115,018
     - 7,924
     - 115,018
   * - ties
     - 1,512
     - 10,973
     - 1,512
     - 10,973
   * - clock tree and delay
     - 3,143
     - 64,972
     - 3,144
     - 65,017
   * - clock tree stage repair
     - 252
     - 6,653
     - 252
     - 6,653
   * - placement repair
     - 11,583
     - 114,363
     - 11,583
     - 114,363
   * - route repair
     - 3,145
     - 62,178
     - 168
     - 3,554
   * - hold
     - 778
     - 12,704
     - 794
     - 12,966
   * - macro input buffers
     - 1,307
     - 10,444
     - 1,307
     - 10,444
   * - antenna
     - 268
     - 1,459
     - 486
     - 2,645
   * - ECO
     - 9
     - 98
     - 36
     - 437

Up to the global route the two runs are the same design. The route stage adds 2,977
cells and 58,624 um2 less; the diodes (218 more, 1,186 um2) and the ECO (27 more, 339
um2) give back a little of it. The route stage's buffers by length had been shortening
the wires that the antenna rule measures, so without them detailed routing met 121
antenna nets in place of 69 and needed a third diode round.

Estimated against extracted slack
---------------------------------

``scripts/rc_calibration.tcl`` on the routed database of release run 1.4.1 and its
extraction (``routed_slow.spef``), the worst 100 paths at the slow corner in mode ``func``::

    parasitics                       C sig  C clk C path    worst      WNS     bias mean |d|  max |d|
    extracted                        1.000  1.000  1.000    0.048    0.048    0.000    0.000    0.000
    placement, stock                 0.765  0.969  0.729    0.394    0.394    0.560    0.560    1.821
    placement, calibrated            1.028  0.989  0.905   -0.185   -0.185   -0.011    0.178    1.239
    global route, stock              0.949  1.056  0.964   -0.332   -0.332   -0.111    0.229    0.993
    global route, calibrated         1.000  1.549  1.118   -0.138   -0.138    0.003    0.145    0.512
    global route, C of routed wires  1.122  1.535  1.206   -0.547   -0.547   -0.407    0.419    0.734

In release run 1.4 the flow's estimate at global route (the calibrated row) read the
worst path 0.60 ns optimistic (-0.079 against -0.676 ns extracted) and each of the worst
100 paths 0.12 ns optimistic on average. Without the buffers by length it reads the worst
path 0.19 ns pessimistic (-0.138 against +0.048 ns) with no bias on average (+0.003 ns),
and the largest difference of a path fell from 0.95 to 0.51 ns. The clock nets still read
1.55 times their extracted capacitance at global route: the wire RC was not calibrated
again for the clock nets on Metal4 and Metal5 with double spacing.

ECO in two passes
-----------------

Both failures were left by the flow after the ECO's own check: the transitions by its own
repair and diodes, on a net that it estimated from placement, and the BIST clock pins by a
threshold that the typical corner's 150 ps does not bear out. After the run the ECO was
changed in three steps, each tried on a copy of this run's build in a clean clone of its
commit, by running the second pass by hand on this run's ECO database (``eco.odb``, taken
as the first pass, ``eco_1.odb``), then ``make finish`` and
``signoff run signoff/rfc.toml --only electrical,clocks,slack,antenna,routing``. These are
trials, not release runs, and their first pass is this run's, with the older threshold of
0.2 ns and none of the later changes.

- Two passes, each on the extraction of its input, and clock buffers sized up from 0.18 ns
  at the slow corner, since the pins read 1.27 to 1.31 times slower there than at the
  typical corner (commit 4d3d684). Trial A, 09:17 to 10:07: the second pass split the
  scan-enable net again, sized one clock buffer up, put in 78 hold buffers (hold +0.042 to
  +0.080 ns on estimate) and 6 buffers on 12 nets, and routed 541 nets again with one
  diode round. It failed electrical on 9 pins at up to 1.168 ns behind another
  ``sg13g2_buf_2`` (``fanout30829``) that the pass itself put on a net whose fanout of 9
  counted five diodes; slack at -0.112 ns on 2 endpoints, BIST address paths into two arm
  macros through that buffer; and clocks at 156.53 ps on the same BIST flops, whose
  ``sg13g2_buf_16`` has no larger size. Antenna and routing passed.
- The repair's buffers ``sg13g2_buf_4`` or larger (commit c272b9e): OpenROAD's repair
  counts antenna diodes as fanout, which the sign-off command does not, and both
  ``sg13g2_buf_2`` buffers came from that count. A clock buffer at the largest size whose
  loads are all registers or clock gates is moved to the centre of its loads (commits
  b5dbb4d and 93698dd; the first form of the rule moved eight buffers by up to 440 um,
  seven of them driving macros or other buffers, and was stopped at once). Trial C, 10:09
  to 11:05: the second pass moved ``wire29608`` about 280 um to the centre of the six BIST
  flops, sized one clock buffer up, put in 78 hold buffers and 5 buffers on 12 nets, and
  routed 558 nets again with one diode round and no router violation (2,733 s, with a
  stray first pass of the same build running beside it for 35 min until it was stopped).
  The finish stage reported no transition, capacitance or fanout miss. The five checks
  passed: electrical, slack (setup +0.103 ns, hold +0.066 ns), clocks (clock-pin slew
  113.0 ps at the typical corner, skew 0.703 ns), antenna and routing; the own utilization
  check gave 59.66% (63,664 cells). The other checks were not run on it.

Mutants
-------

The mutants check gives 24 of 30 over all modules (bar 26) and 20 of 20 in control logic,
with the locked bench, and the same six survivors as release run 1.4 (9, 18, 24, 25, 27 and
30), whose arguments stand (run records: Report order on the status port, Release run
1.4). Neither the RTL nor the bench changed, and the draw is the same. The miss stands in
``signoff/pending``.

Not run or not checked
----------------------

- The ECO of commit 93698dd (two passes, larger repair buffers, clock buffers sized from
  0.18 ns or moved) has no clean ``make signoff``; its trials ran only the second pass, on
  this run's ECO as the first, which used the older threshold and none of the later rules,
  and only five of the sign-off command's checks. The hold buffers that a second pass adds
  (78 in trial A) were not weighed against the utilization in a whole run.
- The ECO still repairs fanout counted with antenna diodes; only the size of its buffers
  is limited.
- The wire RC was not calibrated again per layer and net class after the clock rebuild
  (design review W4); only the read-out above was made.
- The hold margin of 0.05 ns was tried only up to the clock-tree stage.
- The power ratios were not attempted again in this release: the three attempts of release
  1.4 stand, and this run only measures the design with fewer route buffers.
- The record (``runs/signoff.csv``) was renewed from this run's build after it, with
  ``signoff run signoff/rfc.toml --record -j 4`` (09:49 to 11:05), so this run's record
  check could only be open. That run read the same figures as this one and failed
  electrical and clocks as it did, and the record only on the pending row of the record,
  which is now removed.
