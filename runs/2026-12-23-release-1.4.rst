Release run 1.4
===============

Release 1.4 is the power release. It rebuilds the clock architecture, gates the sample
stream's registers by their loads and keeps the macro pins still outside their accesses.
Both power ratios and the utilization over the L stay above their limits, so it is not
signed off.

Floor account
-------------

Before any change we rebuilt release 1.3 from a clean checkout of commit 4e0dd84 with
``make finish`` and ``make signoff-power-ratio``. It gave the record's figures to the last
digit (7.135, 10.981 and 18.801 mW, ratios 0.379 and 0.584), and the floor account of the
plan (Power budget) is taken from that build with ``scripts/floor_account.tcl``.

The account showed that lane 2 has no faulty branch. The power ratio report named a gate
after the first register that its walk met, and for the output root that was one of lane
2's, so the output root's own branch (0.744 mW at idle) was reported as lane 2's. The report
now names a gate by most registers on its branch (commit 51b017c). Lane 2's branch costs
0.001 mW at idle and partial load, as lanes 0 and 1 do, so the target follows from the
three totals as they stand: a common cut of at least (10.981 - 0.4 x 18.801) / 0.6 =
5.77 mW, leaving idle near 1.37 mW.

Largest rows of the account at idle, release run 1.3 and release run 1.4 (both on the
final netlist with extracted wires):

.. list-table::
   :header-rows: 1

   * - kind
     - release run 1.3 (mW)
     - release run 1.4 (mW)
   * - trunk shares (``core_clk`` and ``afe_clk``)
     - 2.551
     - 0.886
   * - own branches
     - 1.288
     - 0.703
   * - shares of the branches above
     - 0.504
     - 0.608
   * - register clock pins
     - 0.640
     - 0.619
   * - registers' data pins and output nets
     - 0.803
     - 0.811
   * - logic reached
     - 0.266
     - 0.260
   * - buffers reached (repair and macro input buffers)
     - 1.068
     - 0.993
   * - standard cells
     - 7.135
     - 4.897

.. list-table:: Largest register groups at idle (mW)
   :header-rows: 1

   * - group
     - release run 1.3
     - release run 1.4
   * - FIFO read register (``u_afe_capture.u_fifo.read_data``), buffers to both arms
     - 0.486
     - 0.423
   * - arm A packing word, four quarters
     - 0.456
     - 0.104 for the largest quarter
   * - output root's registers (``u_output_path.queued`` and 8 more)
     - 0.445
     - 0.209
   * - write-pointer synchronizer, ungated
     - 0.372
     - 0.182
   * - difference and window stages
     - 0.352
     - 0.130 (``difference_4`` group)
   * - FFT port flags, ungated
     - 0.233
     - 0.120
   * - symbol timer's low bits, ungated
     -
     - 0.181

The trunk shares fell by 1.67 mW and the own branches by 0.59 mW. The data side (data
pins, logic and buffers) hardly moved, 2.06 against 2.14 mW: the stream's registers still
change at the rate of the samples, and the buffers on the nets from the FIFO read register
to both arms' packing words alone take 0.291 mW (0.311 mW in release run 1.3).

Steps
-----

Each step was ranked on the clock-tree stage's database with estimated wires and the
three workloads' activity, with ``scripts/power_ratio.sh`` on ``cts.v`` and ``cts.odb``.

.. list-table::
   :header-rows: 1

   * - state, clock-tree stage
     - idle (mW)
     - partial (mW)
     - full (mW)
     - idle ratio
     - partial ratio
     - utilization
   * - release 1.3 (rebuild of 4e0dd84)
     - 5.534
     - 9.028
     - 16.171
     - 0.342
     - 0.558
     - 60.66%
   * - step 2, clock-tree script alone, on release 1.3's placement (4 threads)
     - 4.200
     - 7.519
     - 13.790
     - 0.305
     - 0.545
     - 59.26%
   * - steps 2 and 3, RTL of commit 124857f with release 1.3's clock-tree script
     - 4.981
     - 8.744
     - 16.025
     - 0.311
     - 0.546
     -
   * - steps 2 and 3, RTL and clock-tree script of the release (commit 29d359b)
     - 3.860
     - 7.151
     - 13.460
     - 0.287
     - 0.531
     - 59.41%
   * - step 4 on top, not released (4 threads)
     - 3.732
     - 6.954
     - 13.215
     - 0.282
     - 0.526
     - 59.31%

The release's clock-tree database in the release run is byte for byte the trial's
(``cts.v`` compared), so the fourth row is the release run's own clock-tree stage. The
routed figure of the same design is in Own checks below: the routed ratios are
0.318 and 0.551 against 0.287 and 0.531 at the clock-tree stage, the same 0.03 and 0.02 above the estimate as release 1.3 (0.379 and 0.584 against 0.342 and 0.558).

- Step 2 (the clock architecture) put root gates at the ``core_clk`` entry for the buffer
  write and read sides, the register file, BIST and each lane, each with its enable
  decoded a cycle early, and rebuilt the tree: repeated spurs to the macros, ``buf_4``
  leaves and ``buf_8`` levels in place of ``buf_16`` throughout, insertion from the macro
  lead, a double-spacing rule on Metal4 and Metal5 above the leaves. The ``core_clk``
  trunk fell from 1.732 to 0.569 mW at the clock-tree stage, and the clock network at idle
  from 3.300 to 1.671 mW.
- Step 3 (the stream's activity) gated the capture flags, the word count, the FIFO's read
  flag and the output path's stages by their loads, qualified the buffer and window macro
  pins with their accesses, and closed review P2. Its RTL was measured together with step
  2's, because both went into one merge; the third row holds both with the old tree.
- Step 4 gave each arm's packing register its own AND gate on the sample bus and opened
  the read root only where the stream register can load. It saved 0.13 to 0.25 mW at the
  clock-tree stage (0.005 in either ratio). It is not in the release: it lost two more
  mutants (23 of 30 and 19 of 20), its crossing from the FIFO entries into the read root's
  enable was not checked, its timing was not judged beyond the clock-tree stage, and it had
  no review of its own. Its commits did not land.

The account after these steps still holds the stream registers' branches (the output
root open in 0.589 of cycles and the read root in 0.740 at idle), the FIFO read side and
its synchronizers, and the macro input buffers. Reaching 0.40 at partial load needs about
3 mW more off the common part, which none of the three steps approached.

Start
-----

``make signoff THREADS=8`` in a clean clone of commit 29d359b with an empty ``build/`` (a
link to a new folder under /var/cache), from 01:09:16 to 03:04:03 (1 h 55 min), then
``make reports THREADS=8`` on the same build to 03:08:54. Nothing was stopped or
continued. Beside it ran, at lower priority, the measurement of step 4 up to its power
ratio (to 01:35) and the estimated against extracted read-out below. Detailed routing and
the ECO ran on 14 threads, the views on 4 and every other stage on 8, as each log reads.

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
     - 44,299 cells (signoff's count; release 1.3 44,080), 227 clock gates (218)
   * - global placement and scan
     - 7.5 min
     - chains of 1,105 (0 to 5), 1,104 (6) and 190 (7, ``afe_clk``) flops
   * - placement
     - 7 min
     - 1,307 macro input buffers; -0.809 ns after placement (ideal clocks)
   * - clock tree
     - 4 min
     - 610 hold buffers; after repair -0.410 ns, hold +0.089 ns; macro lead 1.702 ns
   * - global route
     - 3 min
     - no overflow; -0.183 ns before repair (release 1.3: -5.499 ns)
   * - route stage
     - 6 min
     - -0.213, -0.501 and -0.075 ns after its three rounds, hold +0.100 ns
   * - detailed routing
     - 46 min
     - no router violation; 69 antenna nets, 2 after the first round and none after the
       second (the second round took 4 min)
   * - extraction and ECO
     - 16 min
     - extracted over estimated wire capacitance 0.878 in sum; extracted -0.676 ns,
       TNS -2.244 ns, hold +0.057 ns; 43 new or resized cells (33 added), two antenna
       rounds, no router violation; ECO database +0.070 ns, hold +0.074 ns
   * - finish, GDS, views, pictures
     - 3 min
     -

Whole sign-off run
------------------

``signoff run signoff/rfc.toml -j 11`` (signoff 1.6d) inside ``make signoff``. Verdict
SIGNOFF FAIL with 25 checks passed: clocks and electrical failed, mutants and record were
open (on their pending rows), and frozen, lock (no lock folder beside a clone), rebuilt,
levels and faults were not applicable. It ended at 02:58.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - slack
     - setup +0.070 ns at the slow corner and hold +0.074 ns at the fast corner in mode
       ``func``; mode ``shift`` +4.114 ns and +0.074 ns
   * - electrical
     - fail: ``clock_entry_0/X`` drives 13 loads (limit 8) at every corner in both modes.
       The clock-tree stage puts every root gate behind one entry buffer, and this release
       has 13 root gates
   * - clocks
     - fail: clock pin slew at the typical corner 167.6 ps (limit 150 ps) on 2 of 7,924
       pins, ``u_output_path.u_window.u_sram.bist_fail`` and ``read_pending``, behind the
       ``sg13g2_buf_8`` leaf ``clkbuf_1_0__f_clock_entry_4_net_regs``; clock skew 0.727 ns,
       latency 4.038 ns at the slow corner
   * - drc, lvs, antenna, routing, grid, ir
     - pass; static drop 0.317% (3.42 mV) at 15.35 mW
   * - power
     - 15.349 mW at full load (release 1.3: 19.049 mW), clock power 3.549 mW
   * - mutants
     - open: 24 of 30 and 20 of 20, see Mutants below
   * - gatesim, coverage, equiv, rtl, crossings
     - pass; 24 of 24 netlist runs, lines 99.72% and branches 97.21%
   * - record
     - open: latency 26 (27), cell area 1.157e6 um2 (1.216e6), excepted endpoints 7,232
       (7,224) and power 15.349 mW (19.049) off the record of release run 1.3

Own checks
----------

``make signoff`` then ran the own checks on the final netlist to the end and ended FAILED
on the power ratios and the utilization.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift through the eight chains of ``final.v``
     - pass (7,924 scan flops)
   * - four-state reset check, RTL and ``final.v``
     - pass
   * - power ratios, ``final.v`` with ``final_slow.spef``
     - fail: idle 0.318 (4.897 mW), partial load 0.551 (8.488 mW), full load 15.401 mW;
       the costliest lane is lane 0, so its partial ratio is the bench's, 0.551
   * - utilization over the L
     - fail: 60.79%, limit 60% (release 1.3: 61.99%)
   * - clock report
     - pass: least macro lead 1.357 ns at the slow corner; ``core_clk`` 3.903 to 4.666 ns
       (skew 0.763 ns) slow and 1.609 to 1.923 ns fast; ``afe_clk`` 1.046 to 1.165 ns slow
   * - ``make reports``
     - setup +0.070 and hold +0.233 ns slow, +2.579 and +0.074 ns fast (mode ``func``);
       static drop at 15.33 mW 0.599% on VDD and 0.441% on VSS, at 1.25 times 0.749% and
       0.551% (limit 2%)

After the run the ECO stage was given a scripted repair of both clock misses (commit
14e5a3b): a clock buffer over 8 loads gets a copy of itself on the same input that takes
the loads of one side, and a clock buffer with a register or gate clock pin over 0.2 ns at
the slow corner takes the next size.

We ran it as a trial on a copy of this run's build, in a clean clone of commit 14e5a3b,
with ``make signoff THREADS=8``, which redid extraction, the ECO and every stage after it
(03:09:24 to about 03:50). The ECO split ``clock_entry_0`` (7 of its 13 loads to the copy),
took 9 clock buffers one size up and repaired 70 cells on extracted wires. The whole
sign-off run ended SIGNOFF OPEN with 27 checks passed, only mutants and record open (the
clone still held the record of release run 1.3): clocks and electrical passed, clock-pin
slew 128.2 ps at the typical corner, setup +0.003 ns, hold +0.056 ns, 15.374 mW. The own
checks gave idle 0.319, partial 0.552 and utilization 60.80%. This trial is not a release
run: it started from release run 1.4's routed database, not from a clean checkout.

Clock network by branch
-----------------------

From the power ratio reports of the two release runs (mW, idle / partial / full):

.. list-table::
   :header-rows: 1

   * - branch
     - release run 1.3
     - release run 1.4
   * - ``core_clk`` trunk
     - 2.424 / 2.424 / 2.424
     - 0.819 / 0.820 / 0.824
   * - ``afe_clk`` trunk
     - 0.127 / 0.127 / 0.127
     - 0.067 / 0.067 / 0.067
   * - output root
     - 0.744 / 0.767 / 0.773
     - 0.378 / 0.395 / 0.395
   * - buffer read root (new)
     -
     - 0.352 / 0.356 / 0.356
   * - buffer write root (new)
     -
     - 0.143 / 0.143 / 0.143
   * - lane 0
     - 0.001 / 0.745 / 0.745
     - 0.000 / 0.508 / 0.508
   * - lane 1
     - 0.001 / 0.001 / 0.948
     - 0.000 / 0.000 / 0.452
   * - lane 2
     - 0.001 / 0.001 / 0.811
     - 0.000 / 0.000 / 0.429
   * - clock network in all (with enable logic)
     - 4.481 / 5.143 / 7.084
     - 2.304 / 2.774 / 3.765

Each lane costs 3.722, 3.450 and 3.144 mW at full load with its branch in release run 1.4
(4.009, 3.812 and 3.588 in release run 1.3). Lane 0 is the costliest, so the partial ratio
with the costliest lane is the bench's. The release 1.3 column is the corrected report on
that run's rebuild; the record of release run 1.3 gave the output root's branch as lane
2's.

Cells added by the flow
-----------------------

``scripts/cell_report.tcl`` on the databases of release run 1.4:

.. list-table::
   :header-rows: 1

   * - origin
     - release 1.3 cells
     - release 1.3 um2
     - release 1.4 cells
     - release 1.4 um2
   * - scan (flops swapped)
     - 7,921
     - 114,975
     - 7,924
     - 115,018
   * - ties
     - 1,476
     - 10,712
     - 1,512
     - 10,973
   * - clock tree and delay
     - 3,853
     - 133,692
     - 3,143
     - 64,972
   * - clock tree stage repair
     - 257
     - 6,831
     - 252
     - 6,653
   * - placement repair
     - 11,615
     - 113,962
     - 11,583
     - 114,363
   * - route repair
     - 3,072
     - 61,316
     - 3,145
     - 62,178
   * - hold
     - 398
     - 6,499
     - 778
     - 12,704
   * - macro input buffers
     - 1,317
     - 10,509
     - 1,307
     - 10,444
   * - antenna
     - 144
     - 784
     - 268
     - 1,459
   * - ECO
     - 0
     - 0
     - 9
     - 98

The clock tree takes 68,720 um2 less. Hold buffers doubled with the wider register spread
at the fast corner (610 after the clock tree), and the route stage's repair is unchanged,
so utilization falls by 1.2 points, to 60.79%, and stays above 60%. The cells were not
traced further.

Estimated against extracted slack
---------------------------------

``scripts/rc_calibration.tcl`` on the routed database of release run 1.4 and its
extraction (``routed_slow.spef``), the worst 100 paths at the slow corner in mode ``func``::

    parasitics                       C sig  C clk C path    worst      WNS     bias mean |d|  max |d|
    extracted                        1.000  1.000  1.000   -0.676   -0.676    0.000    0.000    0.000
    placement, stock                 0.750  0.985  0.598    0.425    0.425    0.788    0.788    2.081
    placement, calibrated            1.062  0.984  0.799   -0.271   -0.271    0.078    0.388    1.301
    global route, stock              0.942  1.069  0.859   -0.168   -0.168    0.050    0.211    0.965
    global route, calibrated         1.000  1.586  1.038   -0.079   -0.079    0.119    0.172    0.948

The flow's estimates (the calibrated rows) read each path 0.08 ns (placement) and 0.12 ns
(global route) optimistic on average, and the worst path 0.60 ns optimistic at global
route, which the ECO repaired with 43 cells. The clock nets read 1.586 times their
extracted capacitance at global route: the calibration of release run 1.1 was not
repeated for the clock nets on Metal4 and Metal5 with double spacing.

Mutants
-------

The mutants check gives 24 of 30 over all modules (bar 26) and 20 of 20 in control logic,
with the locked bench. Release 1.3's four survivors are drawn again as 9, 18, 25 and 27, and
their arguments stand (run record: Report order on the status port). Two are new:

* 24, bit 1 of the lane root enables' OR stuck at 1, clocks lane 1 whenever the output
  root is open. The lane's sum is masked by its activity bit, which is clear while no
  symbol uses the lane, and its parameters load again at the first sample of a symbol that
  uses it, so no port output changes.
* 30, ``u_mbist.pending_previous`` without reset. The flop is below the BIST root, whose
  enable comes out of reset closed and opens only in the cycle after a request. Its first
  edge loads ``pending`` (0), and it is read only while ``pending`` is 1, which is from the
  second edge on, so its reset value is never read.

Each survivor was first met on a branch of this release, and each time the branch's
engineer then changed the design so that the draw moved (the lane enable without its
redundant load term, and the BIST start a cycle earlier without the flop). Both changes
were reverted (commits 124857f and 76d71b3), because a survivor is answered by a test,
not by a design change, and the bench is locked. The miss stands in ``signoff/pending``.

Not run or not checked
----------------------

- The wire RC was not calibrated again per layer and net class after the clock rebuild
  (design review W4); only the read-out above was made.
- No repair buffer was removed on the strength of calibrated estimates; the global-route
  repair round stays.
- Steps 2 and 3 were not measured apart, and step 4 only at the clock-tree stage on 4
  threads.
- The ECO's clock repair (commit 14e5a3b) came after the run, so no clean ``make signoff``
  carries it; it was tried only on a copy of this run's build.
- The record (``runs/signoff.csv``) was renewed from this run with ``--record`` after it, so
  this run's record check could only be open.
- The hold buffers by kind of path were not broken down.
