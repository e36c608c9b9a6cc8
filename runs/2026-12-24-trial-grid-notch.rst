Trial: TopMetal1 straps off the notch's edge
============================================

Release run 1.4.4 found the worst VDD drop of the reports in the rows above the notch's
inner corner, whose Metal1 rails end 73.5 um beyond their last TopMetal1 VDD strap, because
the strap at x = 1,274.4 to 1,278.4 um straddles the notch's edge and stops at the notch
(run record: Release run 1.4.4, The IR drop's worst pin). This trial moved every TopMetal1
strap 4.2 um to the left, so that the strap nearest that edge runs the column's full
height. It is a trial, not a release: it ended SIGNOFF FAIL, and the change was not merged.

The change
----------

One line of ``flow/pdn.tcl``, on commit 3543caf, a branch off commit 86728b3 that did not
land::

    add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 75.6 -offset 14.7

in place of ``-offset 18.9``. The grid stage then put the VDD strap at x = 1,270.18 to
1,274.18 um from y = 11.12 to 2,544.16 um (read from ``pdn.odb``), and the taps 4.2 um to
the left: VDD at x = 62.580, 1,045.380 and 2,028.180 um, VSS at 24.780, 1,007.580 and
2,065.980 um (``taps.txt``). The sign-off configuration's ``sources.VDD`` and
``sources.VSS`` in ``signoff/rfc.toml`` were not moved with them.

Run
---

``make signoff THREADS=8`` in a clean clone of commit 3543caf, from 05:21:30 to 07:33:14
(2 h 12 min), beside ``.ci/run`` on commit 86728b3 (05:21 to 05:31) and, from 07:12, the
reports' script on this build (4 threads). Against release run 1.4.4, whose flow differs
only in that line:

.. list-table::
   :header-rows: 1

   * - stage
     - release run 1.4.4
     - trial
   * - global placement
     - inflation +10.85% routability, +6.27% timing; 127 cells out of the notch
     - +9.62% and +6.32%; 109 cells out of the notch
   * - placement
     - +0.038 ns; 2,271 and 4 buffers
     - -0.011 ns; 2,263 and 43 buffers
   * - clock tree
     - 319 hold buffers; macro lead 1.644 ns
     - 602 hold buffers; macro lead 1.840 ns; -0.084 ns after repair
   * - global route
     - -1.124 ns, total -23.964 ns
     - -1.365 ns, total -34.488 ns
   * - route stage
     - +0.033 ns
     - +0.004 ns
   * - detailed routing
     - 36 min; one antenna net left after three diode rounds
     - 41 min; the same
   * - ECO
     - -0.076 ns extracted; 78 and 23 cells
     - -0.024 ns extracted; 155 and 39 cells
   * - final extraction (the flow's check)
     - +0.199 ns, hold +0.091 ns
     - +0.095 ns, hold +0.056 ns

Whole sign-off run: SIGNOFF FAIL with 26 checks passed:

- ir: error on both rails, "power.sources: ['TopMetal1', 66.78, 2044.488] lies on no wire of
  VDD" (and the VSS point at x = 28.98 um), because the configuration still names the old
  tap points;
- record: fail on ``excepted_endpoints``, 7,228 against the recorded 7,230 (band 0.02); the
  other 18 figures within their bands, setup +0.036 ns against 0.199 (band 0.167), cell
  area 1.0849e6 um2 (+0.9%), power 14.954 mW (+0.8%), wire 5.4375 m (+1.0%);
- slack passed at setup +0.036 ns in mode ``func`` at the slow corner and hold +0.056 ns at
  the fast corner; clock-pin slew 134.4 ps and skew 0.471 ns passed; DRC, LVS, antennas,
  equivalence and gate simulation passed; mutants open on their 'tool:' row.

The sign-off command read the slow-corner setup 59 ps worse than the flow's final
extraction and the reports' timing on the same SPEF (+0.095 ns), where release run 1.4.4's
three readings agreed (+0.199 ns). The two paths were not compared.

Own checks: scan shift, the four-state checks and the mutant trace check passed;
utilization 59.31%; least macro lead 1.792 ns. The power ratio could not run: OpenSTA
rejected the idle activity file (STA-0169) at an empty instance ``$unnamedudp1`` that
Verilator wrote inside the clock gate ``_71314_``. Commit fbedd0e on main makes the script
leave such an empty instance out and stop on one that carries signals; the filter was run on
this trial's idle file (two lines removed) and on a made-up instance with a net inside (it
failed, as it must).

With that fix, the reports' script on this build (run from commit fbedd0e's scripts):
idle 4.677, partial 8.204 and full 15.007 mW, 0.312 and 0.547 (release run 1.4.4: 0.307 and
0.543); static drop at 14.937 mW 0.484% on VDD and 0.463% on VSS, at 1.25 times 0.605% and
0.579% (release run 1.4.4: 1.066% and 0.611%), the worst VDD pin now a filler at (1,236.2,
1,481.8) um. ``scripts/cell_report.tcl``: hold buffers 810 cells and 13,227 um2 (482 and
7,871), clock tree and delay 3,098 and 64,164 um2 (2,897 and 60,931), antenna diodes 712
(590), route repair 218 (151), ECO 64 (49).

What it shows
-------------

The strap at the notch's edge was the cause of the VDD hot spot: with it running the full
height, the VDD drop at 1.25 times falls from 1.066% to 0.605% and no longer stands out from
the rest of the grid. The layout that came with the moved straps is a different one: it
needed 283 more hold buffers at the clock tree stage, ends with 163 ps less setup margin at
sign-off, and raises idle by 0.005 and partial load by 0.004 of full load. Both drops were inside the block's 2%.

To release the change, the configuration's tap points and the tap tables of the plan (Power
grid) and the integration notes move with it, and the record is renewed, since
``excepted_endpoints`` moves with the layout. Whether the IR margin is worth the setup and
power margin was not decided; the change stays out of the design until a release that
changes the layout for another reason.
