Release run 1.4.4
=================

Release 1.4.4 is commit 7d7bdf0: release 1.4.3's RTL, constraints, flow and sign-off
configuration, with the record that release run 1.4.3's build gave (``runs/signoff.csv``,
renewed with ``--record``), the mutants row of ``signoff/pending`` as a 'tool:' row, and the
mutant trace check (run record: Mutant trace check) among the test command's and
``make signoff``'s own checks. Nothing that a stage reads changed, so the run also shows
whether a release run repeats.

Start
-----

``make signoff THREADS=8`` in a clean clone of commit 7d7bdf0 with an empty ``build/`` (a
link to a new folder under /var/cache), from 03:15:25 to 05:19:59 (2 h 4 min 34 s). Nothing was
stopped or continued. Detailed routing and the ECO ran on 14 threads, the views on 4 and
every other stage on 8, as each log reads.

A first run of commit c499141 (the same flow, pending rows without the 'tool:' row and no
mutant trace check) had started at 02:53:31 and was stopped at 03:15 in its global route
stage, so that the release would carry the check; it is not a release run. Its
``synth.v``, ``gplaced.odb``, ``placed.odb`` and ``cts.odb`` are byte for byte this run's.

Beside it ran, at lower priority: ``.ci/run`` on a clean clone of commit 7d7bdf0 (03:15:00
to 03:23:38, during synthesis and global placement); the estimated against extracted read-out
below (04:19 to 04:25, 2 threads, during the ECO); and, beside the run's own sign-off run,
``make reports``, the floor account and the cell report on this build (04:56 to 05:04, 4
threads and then one).

Stages
------

Setup at the slow corner, hold at the fast corner, mode ``func`` with the scan controls
free, as each stage reports it. Every figure is release run 1.4.3's to the last digit read.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis, floorplan, grid
     - 0.7 min
     - 44,299 cells synthesized (the sign-off command's count)
   * - global placement and scan
     - 6.5 min
     - timing-driven inflation +10.85% for routability and +6.27% for timing; 127 cells
       moved out of the notch; 128 write-data flops beside their stacks
   * - placement
     - 7.4 min
     - 2,271 buffers on 715 nets by ``repair_design``, 4 by ``repair_timing``
   * - clock tree
     - 3.5 min
     - registers 3.843 to 4.319 ns at the slow corner; macro lead 1.644 ns; 319 hold buffers
   * - global route
     - 3.2 min
     - no overflow; -1.124 ns, total -23.964 ns, hold +0.044 ns
   * - route stage
     - 4.8 min
     - +0.033 ns after its third round
   * - detailed routing
     - 36 min
     - no router violation; one antenna net after the third diode round, none after the
       ECO's
   * - extraction and ECO, first pass
     - 23.2 min
     - extracted -0.076 ns (one endpoint), hold +0.067 ns; 78 new or resized cells (39
       added); 21 antenna nets after its route, then 5, 1 and none
   * - extraction and ECO, second pass
     - 11.9 min
     - extracted -0.026 ns, hold +0.088 ns; 23 new or resized cells (12 added)
   * - finish, GDS, views, pictures
     - 3.6 min
     - final extraction +0.199 ns, hold +0.091 ns

The flow took 1 h 41 min to the pictures, against 4 h 24 min for the same stages of release
run 1.4.3 (detailed routing 36 against 100 min, the ECO 35 against 95 min), with the same
thread counts on a 15-core build machine of the same kind. Release run 1.4.3 had CI, a
power ratio run and a record run beside it at times, which does not explain a factor of
2.6, so a run's time here is one machine's figure, not a fixed one.

Whole sign-off run
------------------

``signoff run signoff/rfc.toml -j 11`` (signoff 1.6d) inside ``make signoff``, from
04:56 to 05:12:59. Verdict SIGNOFF OPEN with 28 checks passed: mutants open on their
'tool:' row in ``signoff/pending``; lock, frozen, rebuilt, levels and faults not applicable
(lock because the clone lies outside the project's folder; ``signoff run
signoff/rfc.toml --only lock`` in the project's own checkout passed, 3 of 3 items).

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - slack
     - pass; setup +0.199 ns at the slow corner and hold +0.091 ns at the fast corner in
       mode ``func``
   * - electrical, clocks
     - pass; clock-pin slew 115.8 ps at the typical corner, skew 0.422 ns
   * - drc, lvs, antenna, routing, grid, ir, power, equiv, rtl, gatesim, coverage, crossings
     - pass; no DRC violation with the kit's deck; static drop 0.342% (3.69 mV); 14.842 mW;
       24 of 24 netlist runs; lines 99.72% and branches 97.21%; equiv 6 of 6 items, with
       the reports, the floor account and the cell report running beside it
   * - record
     - pass, 19 of 19 figures within their bands (cell area 1.0753e6 um2, power 14.842 mW)
   * - mutants
     - open: 24 of 30 and 20 of 20, the same six survivors as release run 1.4.3

The rtl check notes 10 of 27,894 compare points resting on 20,000 random cycles rather than
a proof, as in release run 1.4.2.

Own checks
----------

``make signoff`` then ran the own checks to the end and ended FAILED at 05:19:59 on the
two power ratios alone: scan shift (7,924 flops, 8 chains, no mismatch), the four-state
checks on the RTL and on ``final.v`` and the mutant trace check (six survivors, 24 runs
each, every output port equal) passed; power ratios failed at idle 0.307 and partial
0.543; utilization passed at 59.12%; the clock report passed with a least macro lead of
1.643 ns, ``core_clk`` 3.966 to 4.409 ns slow and 1.659 to 1.961 ns fast.

Reports on the release build
----------------------------

``make reports``' script on this build, run from the release commit's scripts in another
clone (4 threads, 04:56 to 05:03): setup +0.199 and hold +0.228 ns slow, +2.597 and +0.091
ns fast in mode ``func``; mode ``shift`` +3.573 and +0.229 ns slow, +6.531 and +0.091 ns
fast. Power 4.572, 8.082 and 14.895 mW at idle, partial and full load, 0.307 and 0.543; the
clock network by branch and each lane's cost are release run 1.4.3's (lanes 3.659, 3.394
and 3.122 mW at full load; lane 0 the costliest, so the partial ratio with the costliest
lane is the bench's). Static drop at 14.825 mW: 0.853% on VDD (9.21 mV) and 0.489% on VSS,
at 1.25 times 1.066% and 0.611% (limit 2%).

The IR drop's worst pin
~~~~~~~~~~~~~~~~~~~~~~~

Read from the per-pin voltages of that report (``ir_VDD.voltages.csv``) and the grid in
``final.odb``: the VDD drop is 2.2 mV at the median pin, 4.25 mV at the 99th percentile and
5.08 mV at the 99.9th, and 9.21 mV only in one row's Metal1 rail at y = 1,292.8 um, from
x = 1,210 um to the notch's inner edge at 1,276.3 um, where it climbs from 4.5 to 9.2 mV.
Rows just above and below reach 5.35 and 4.62 mV there.

The TopMetal1 VDD strap at x = 1,274.4 to 1,278.4 um straddles the notch's edge, so it stops
at y = 1,276.0 um, and above the notch the last VDD strap is at x = 1,198.8 to 1,202.8 um.
The VDD rails of the rows above the notch therefore end 73.5 um beyond their last strap,
fed from one side. (The VSS strap at x = 1,236.6 um runs the full height, and the VSS rails
end 35.7 um beyond it.) In the row with the worst drop, the far end of that rail holds two
``sg13g2_buf_8`` (the repair buffer ``wire26623`` and the clock delay buffer
``clock_delay_126``) and the clock leaf buffer ``clkbuf_leaf_15_clock_entry_6_net_regs``,
which switch in every cycle.

So the drop of 1.066% at 1.25 times is the placement of strong clock buffers at a rail end
that the grid feeds from one side only. The grid does not change between release runs, so
the rise from release run 1.4.2 (0.746%) is a change of what sits there; release run 1.4.2's
per-pin voltages were not kept, so that was not read. A strap inside the notch's vertical
edge, or a TopMetal1 offset that keeps every strap off that edge, would feed those rails
from both sides. Neither was tried; the drop is inside the block's 2%, and the sign-off
command's ir check reads 0.342% (3.69 mV) with a point source at each tap.

Floor account
-------------

``scripts/floor_account.tcl`` on the final netlist of this run with its extracted wires and
the activity of the reports' power ratio run (one thread, after the reports), at idle
(mW), against the account of release run 1.3 (plan, Power budget), the first account,
and release run 1.4.2's (run record: Release run 1.4.2):

.. list-table::
   :header-rows: 1

   * - kind
     - release run 1.3
     - release run 1.4.2
     - release run 1.4.4
   * - trunk shares (``core_clk`` and ``afe_clk``)
     - 2.551
     - 0.907
     - 0.875
   * - own branches
     - 1.288
     - 0.706
     - 0.704
   * - shares of the branches above
     - 0.504
     - 0.613
     - 0.575
   * - register clock pins
     - 0.640
     - 0.619
     - 0.619
   * - registers' data pins and output nets
     - 0.803
     - 0.835
     - 0.833
   * - logic reached
     - 0.266
     - 0.267
     - 0.267
   * - buffers reached (repair and macro input buffers)
     - 1.068
     - 0.757
     - 0.683
   * - standard cells
     - 7.135
     - 4.719
     - 4.572

Largest rows by unit at idle: the buffer control 1.052 mW (release run 1.4.2: 1.093), the
output path without the lanes 0.950 mW (0.941) and the AFE capture 0.913 mW (0.993). The
largest register groups at idle are the FIFO read register of the AFE capture (17
registers, 0.287 mW; release run 1.3: 24 registers, 0.486 mW), the output path's queue
state on the output root (13 registers, 0.199 mW), and the write-pointer synchronizer and
the symbol timer's low count on the trunk (0.171 mW each). The least that the sample stream
needs stays 0.289 mW of standard cells per the Liberty, against 4.572 mW at idle.

Cells added by the flow
-----------------------

``scripts/cell_report.tcl`` on this run's databases, against release run 1.3 (run record:
Release run 1.3):

.. list-table::
   :header-rows: 1

   * - origin
     - release 1.3 cells
     - release 1.3 um2
     - release 1.4.4 cells
     - release 1.4.4 um2
   * - scan (flops swapped)
     - 7,921
     - 114,975
     - 7,924
     - 115,018
   * - ties
     - 1,476
     - 10,712
     - 1,484
     - 10,770
   * - clock tree and delay
     - 3,853
     - 133,692
     - 2,897
     - 60,931
   * - clock tree stage repair
     - 257
     - 6,831
     - 221
     - 5,960
   * - placement repair
     - 11,615
     - 113,962
     - 10,389
     - 99,652
   * - route repair
     - 3,072
     - 61,316
     - 151
     - 2,849
   * - hold
     - 398
     - 6,499
     - 482
     - 7,871
   * - macro input buffers
     - 1,317
     - 10,509
     - 1,303
     - 10,424
   * - antenna
     - 144
     - 784
     - 590
     - 3,211
   * - ECO
     - 0
     - 0
     - 49
     - 900

The clock tree and its delay cells hold 72,761 um2 less than in release run 1.3, the
placement repair 14,310 um2 less and the route repair 58,467 um2 less; the diodes (2,427
um2) and the hold buffers (1,372 um2) give a little back.

Estimated against extracted slack
---------------------------------

``scripts/rc_calibration.tcl`` on this run's ``routed.odb`` and its extraction
(``routed_slow.spef``, ``routed_fast.spef``), the worst 100 paths at the slow corner in mode
``func`` (2 threads, 04:19 to 04:25)::

    parasitics                       C sig  C clk C path    worst      WNS     bias mean |d|  max |d|
    extracted                        1.000  1.000  1.000   -0.076   -0.076    0.000    0.000    0.000
    placement, stock                 0.768  0.981  0.763    0.713    0.713    0.614    0.614    1.670
    placement, calibrated            1.042  0.992  0.968    0.005    0.005   -0.069    0.184    0.769
    global route, stock              0.941  1.052  0.951   -0.101   -0.101   -0.058    0.202    0.927
    global route, calibrated         1.000  1.569  1.063   -0.027   -0.027    0.047    0.131    0.467
    global route, C of routed wires  1.119  1.561  1.165   -0.464   -0.464   -0.410    0.417    0.792

With the values in ``flow/wire_rc.tcl`` the placement estimate reads the worst 100 paths
0.069 ns optimistic on average (mean error 0.184 ns), and the global-route estimate 0.047
ns pessimistic (0.131 ns), with the clock nets at 1.569 times their extracted capacitance
(design review W4). The values that the script fits on this extraction lie within 1.1% of
the committed ones for the signal and clock wire C, and within 7% per layer (Metal5 +7.0%,
Metal4 -3.4%); they were not committed.

Mutants
-------

24 of 30 over all modules (bar 26) and 20 of 20 in control logic, with the locked bench and
the same draw. The six survivors (9, 18, 24, 25, 27 and 30) change no output port in the
bench's runs by the mutant trace check, which ran in this ``make signoff`` (run record:
Mutant trace check). The row in ``signoff/pending`` is a 'tool:' row.

Not run or not checked
----------------------

- The power ratios were not attempted again: the three attempts of release 1.4 stand.
- The global-route estimate of clock nets (design review W4) was not changed: OpenROAD's
  ``set_layer_rc`` has one value per layer for every net, and no other way was tried.
- The grid at the notch's inner corner was not changed (see The IR drop's worst pin).
- The ECO still counts antenna diodes as fanout in its repair; only its buffer size is
  limited.
