Release run 1.2
===============

Trials before the run
---------------------

Each in a scratch folder, from release run 1.1's databases unless named otherwise, on 8
threads.

.. list-table::
   :header-rows: 1

   * - trial
     - result
   * - global placement's timing buffers made virtual (``-keep_resize_below_overflow 0``),
       from release run 1.1's ``pdn.odb``
     - global placement 1,031 s (716 s kept), design area 2,773,838 um2 against
       2,778,418 (-4,580 um2); placement setup -0.217 ns (TNS -1.427 ns) against
       -0.013 ns; after the clock tree -0.194 ns and 1,518 hold buffers against
       -0.015 ns and 1,235. The buffers stay kept.
   * - ``repair_timing -recover_power 100`` on release run 1.1's ``cts.odb``
     - 6,685 um2 less (1,708 cells resized): not enough for 60% utilization, which
       needs about 68,500 um2 less
   * - T1: scan chains ordered by clock gate (no regions), write-data flops at the centre
       of their pins, a buffer at every macro input, from release run 1.1's ``pdn.odb``
     - placement setup -0.014 ns with 1,316 macro input buffers; the clock tree added 290
       hold buffers (shift 32, functional 215, port 41, mixed 2) against 1,235; global
       route failed with 570 overflow (GRT-0116) at arm B's channel mouths
   * - T1 with the write-data flops moved to a column outside their stack
     - overflow 576: the flops were not the cause
   * - T1 with the 402 macro input buffers whose driver is under 200 um away removed
     - started; its result was lost when the machine was restarted, and it is not
       counted
   * - fallback start from a local branch that was not kept (df679e2 with chain bodies
       in 100 um bands and buffers only at far macro inputs, as in release run 1.1),
       beside the run's start
     - stopped by hand in detailed routing once the run's own global route had passed:
       placement -1.273 ns (937 macro input buffers), clock tree after repair -1.143 ns,
       global route no overflow and -1.017 ns, route stage -1.076 ns. Its placement and
       route-stage slack were as poor as the run's, so the scan order and the macro
       input buffers are not what made the run's setup worse; the fitted wire RC is the
       change common to both.

The region grouping of the scan chains (flops within 60 um of a macro form a group of
their own) brought the nets that cross arm B's stack edge at global placement to 243 scan
and 57 other, against 244 and 57 in release run 1.1 and 278 and 84 in T1, and went into
the run with the write-data column and the buffer at every macro input (commit df679e2).

Start
-----

``make signoff THREADS=8`` in a clean clone of commit df679e2 with an empty ``build/`` (a
link to a new folder under /var/cache), from 08:30:37 to 10:12:17 (1 h 42 min), alone
on the 15-core machine except for the fallback start until 09:12 and ``.ci/run`` at low
priority. Nothing was stopped or continued. Each stage printed its count and its log
reads the same ("Using N thread(s)"): detailed routing and the ECO 14, the views 4, every
other stage 8.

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
     - 43,678 cells (signoff's count)
   * - global placement and scan
     - 8.5 min
     - 141 cells moved out of the notch; 128 write-data flops in columns beside their
       stacks; chains of 1,100 (0 to 5), 1,097 (6) and 190 (7, ``afe_clk``) flops
   * - placement
     - 7 min
     - 1,314 macro input buffers; repair from -1.906 ns reached -1.053 ns (RSZ-0062,
       20% of the endpoints), and removing 223 chained rebuffer cells left -1.560 ns
       (TNS -22.5 ns), worst in the tone model's clip sum
   * - clock tree
     - 4.5 min
     - 153 hold buffers (shift 22, functional 87, port 44); after repair -1.155 ns,
       hold +0.091 ns
   * - global route
     - 3.5 min
     - no overflow; -1.100 ns (TNS -5.75 ns)
   * - route stage
     - 5 min
     - first round -0.701 ns (TNS -6.55 ns), second round -1.141 ns (TNS -8.97 ns),
       which left 78 chained rebuffer cells
   * - detailed routing
     - 36 min
     - no router violation; antennas none after three rounds
   * - extraction and ECO
     - 11 min
     - extracted over estimated wire capacitance 0.907 in sum (release run 1.1: 1.3575);
       extracted -1.067 ns (TNS -6.95 ns), hold -0.012 ns at the fast corner; the
       ECO's setup repair went to an estimated -1.265 ns (RSZ-0062) and added 115
       chained rebuffer cells in all
   * - finish, GDS, views, pictures
     - 3 min
     -

Whole sign-off run
------------------

``signoff run signoff/rfc.toml -j 11`` (signoff 1.6d) inside ``make signoff``, from
09:49:56. Verdict SIGNOFF FAIL with 26 checks passed, among them antenna, grid, lvs, ir,
routing, equiv, rtl, crossings, clocks, gatesim (24 of 24), mutants, macros,
parasitics and power.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - cause
   * - drc
     - fail on its pending row alone: no violation with the kit's deck (its extra rules
       not run, as the command says for a design of this size); the M2.b of release run
       1.1 is gone
     - the row is removed. The M2.b's cause was not found from its shapes, so nothing
       shows that it cannot come back.
   * - mutants
     - pass: 26 of 30 caught (the survivors 9, 18, 24 and 28 as argued in the mutants
       record)
     -
   * - slack (pending)
     - setup -1.299 ns on 21 of 18,083 endpoints (11.45 ns in all), from
       ``u_tone_model.merge_clip[3]`` to ``u_tone_model.clipped_sum[12]``; hold passes
       (+0.081 ns)
     - the path runs through a chain of 25 and one of 5 rebuffer cells, each driving
       only the next, about 3 ns of its 13.19 ns arrival; the ECO's repair added them.
       Its logic (a 32-bit compare selecting a 40-bit accumulator's addend) also lost
       0.4 ns to clock skew in the route stage's report, the capture register's branch
       being the earlier
   * - electrical (pending)
     - 19 pins over their limit at the slow corner, 3 at the typical and fast corners,
       both modes: repair's long-wire buffers (``wire32113/A`` 1.285 ns against 1.0),
       scan links between the held tone macro's read-data flops (1.198 ns), and the
       clock pins of two arm B macros (``g_macro[4]`` 0.776 ns against 0.595 ns, and
       0.629 against 0.476 at the typical corner)
     - every macro data and address pin is within its limit (72 pins in release run
       1.1); the clock pins are fed by the clock tree, which no repair touches
   * - record
     - fail: power 19.564 mW (recorded 18.466), setup -1.2985 ns (-0.114), wire length
       5.4388e6 um (5.2908e6), 7,220 excepted endpoints (7,218)
     - renewed with ``--record`` after the run

Own checks
----------

``make signoff`` then ran the own checks on the final netlist to the end and ended
FAILED.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift through the eight chains of ``final.v``
     - pass, 40 s
   * - four-state reset check, RTL and ``final.v``
     - pass, 5 s and 28 s
   * - power ratios, ``final.v`` with ``final_slow.spef``
     - fail: idle 0.375 (7.241 mW), partial load 0.585 (11.304 mW), full load
       19.328 mW
   * - utilization over the L
     - fail: 61.88% (66,054 cells of 1,210,713 um2 and the 14 macros), limit 60%
   * - clock report
     - pass: least macro lead 1.479 ns at the slow corner; ``core_clk`` 4.012 to
       4.597 ns (skew 0.585 ns) slow and 1.686 to 1.974 ns fast; ``afe_clk`` 1.179 to
       1.348 ns slow

Both power ratios are above release run 1.1's (0.359 and 0.572). The written cause: at
idle the clock network rose from 4.133 to 4.560 mW, its ungated ``core_clk`` trunk
buffers from 1.860 to 2.356 mW, since the tree builder now plans with the fitted clock
wire capacitance (2.34e-4 against the stock 1.45e-4 pF/um); the top level, where the
1,314 macro input buffers are counted (925), takes 0.547 mW.

Cells added by the flow
-----------------------

``scripts/cell_report.tcl`` on the run's databases, against release run 1.1:

.. list-table::
   :header-rows: 1

   * - origin
     - release 1.1 cells
     - release 1.1 um2
     - release 1.2 cells
     - release 1.2 um2
   * - scan (flops swapped)
     - 7,887
     - 114,481
     - 7,887
     - 114,481
   * - ties
     - 1,525
     - 11,068
     - 1,478
     - 10,727
   * - clock tree and delay
     - 3,982
     - 136,877
     - 3,929
     - 135,367
   * - clock tree stage repair
     - 162
     - 4,554
     - 263
     - 6,624
   * - placement repair
     - 9,073
     - 80,382
     - 11,729
     - 114,563
   * - route repair
     - 3,218
     - 50,839
     - 3,158
     - 61,984
   * - hold
     - 1,767
     - 28,854
     - 232
     - 3,788
   * - macro input buffers
     - 925
     - 8,419
     - 1,314
     - 10,487
   * - antenna
     - 195
     - 1,061
     - 228
     - 1,241
   * - ECO
     - 61
     - 787
     - 56
     - 532

Hold buffers by kind of path (``scripts/hold_report.tcl``): after the clock tree 153
(shift 22, functional 87, port 44) against 1,235 in release run 1.1 (shift 992,
functional 126, port 35, mixed 82); in ``final.odb`` 232 (shift 39, functional 146,
port 46, mixed 1). Placement repair grew by 34,181 um2, with the pessimistic fitted
estimate, and takes more than the hold buffers saved.

After the run
-------------

- ``signoff run signoff/rfc.toml --only slack,power,exceptions,routing --record`` on the
  same build renewed ``runs/signoff.csv``.
- ``scripts/rc_calibration.tcl`` on this run's ``routed.odb`` fitted signal wire C of
  2.585e-4 pF/um at the slow corner (the run used 2.602e-4), so the fit is stable; the
  extraction read 0.907 of the estimate in sum, against 1.3575 with the stock values in
  release run 1.1. The estimated against extracted slack of its worst 100 paths was not
  read out.
- A count of rebuffer cells on the databases of this run: 98 after the clock tree, none
  chained; 210 after the route stage, 78 chained; 253 in ``final.odb``, 115 chained,
  among them the 30 on the worst path. Commit 305f0f4 removes the chains after every
  setup repair of the route stage and the ECO and repairs again without new buffers.
  A run of it was started at 14:18 and had not finished when this record was written.
