Release run 1.1
===============

Trials on the release 1.0 databases
-----------------------------------

Before the run we tried the fixes for the misses of the release run of the closure flow
on that run's own databases, each in a scratch folder.

.. list-table::
   :header-rows: 1

   * - trial
     - result
   * - one antenna round on ``eco.odb``: ``repair_antennas sg13g2_antennanp -iterations 5
       -ratio_margin 30 -allow_congestion``, legalization, then ``detailed_route``
     - 27 antenna nets before, none after (51 diodes, 2 jumpers), no router violation,
       1,325 s on 5 threads; without ``-allow_congestion`` the same round had stopped
       at DRT-0352 in the release run
   * - the ECO's ``repair_design -slew_margin 20 -cap_margin 20`` on ``routed.odb``, once
       on the placement estimate scaled by 1.374 and once on the extracted parasitics
     - both left ``u_tone_model.held_macro_wdata[35]`` (an ``inv_2`` 287 um from the held
       tone macro's A_DIN[35], 1.09 ns against 0.595 ns) without a buffer
   * - drivers of the 88 pins over their transition limit in ``final.odb``
     - the held tone macro's inputs were driven from 287 to 331 um away, across its
       soft-blocked pin channel; 8 write-mask pins of the live tone macro hung on one tie
       cell placed from the macro's centre, 260 to 475 um away; one tree buffer of the
       clock tree builder drove 16 buffers
   * - the ungated ``core_clk`` trunk on the clock-tree database of this run's RTL
     - 125 buffers, 69 clock gates and 38 registers; 55 of the gates are register-group
       gates that synthesis inferred outside the units' root gates, placed beside their
       registers over the whole L, so the trunk runs to every corner of it

The fixes that went into the run, each in a commit of its own:

- each buffer arm takes its write data from a packing register of its own (RTL, commit
  1ca3266, table of changes since the freeze in the README);
- the row under the notch's lower edge ends at the notch's corner, so no VDD rail lies
  on that edge in the lower-right quarter (commit 20cca7f);
- tie cells are grouped by the location of their loads' pins, with 4 macro pins a cell
  at most, and every macro input whose driver is more than 200 um away gets a buffer
  beside its pins (commits 74a0d00 and a6d4dc4);
- a clock tree buffer with more than 8 loads drives them through buffers of its own
  size (commit 88fc2cd);
- the ECO repairs hold with a 0.08 ns margin and repairs antennas after its own route
  with the round of the first trial (commits 8542f3d and 8e02912).

Starts
------

``make signoff THREADS=8`` in a clean clone with an empty ``build/`` (a link to a new
folder under /var/cache). Two starts did not finish:

- commit 8542f3d, started at 20:30 and stopped by hand in its placement stage at 20:58
  to take in the antenna round and the clock branch split, which the trials had shown;
- commit 88fc2cd, started at 21:06, stopped in the route stage at 21:58 with RSZ-3006:
  repair could not buffer the long net into a macro input buffer, because the buffer
  itself was held from repair. Commit a6d4dc4 holds the buffer's output net instead. A
  trial on that start's clock-tree database, with the hold moved in the same way,
  passed the route stage (global route with no overflow, setup -0.875 ns; after two
  repair rounds -0.551 ns, total -4.941 ns, hold +0.084 ns).

The run of this record is the third start, from commit a6d4dc4 at 22:00.

Stages
------

The RTL is that of commit 1ca3266 (a packing register for each arm). Timing figures are
at the slow corner for setup and the fast corner for hold, mode ``func`` with the scan
controls left free, as the flow repairs them.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis
     - about 1.5 min
     - 43,692 cells, 2.56 mm2 with the macros
   * - global placement and scan
     - 716 s
     - 131 cells moved out of the notch; chains of 1,100 (0 to 5), 1,097 (6) and 190
       (7, ``afe_clk``) flops
   * - placement
     - 750 s
     - setup -0.013 ns on estimated wires; 1,525 tie cells; 925 macro input buffers
   * - clock tree
     - 479 s
     - ``core_clk`` registers 1.312 to 3.331 ns before balancing and 3.797 to 4.036 ns
       after, 856 delay cells, 6 of 10 enable flops beside their gates, one branch point
       split (2 buffers); macro clock pins lead by 1.565 ns; after repair (1,287 cells)
       setup -0.015 ns, hold +0.074 ns
   * - global route
     - about 10 min
     - no overflow; setup -0.875 ns (total -103.0 ns), hold -0.405 ns
   * - route stage
     - about 10 min
     - first round 2,977 cells, -0.543 ns (total -24.6 ns); second round 769 cells,
       -0.546 ns (total -5.1 ns), hold +0.070 ns
   * - detailed routing
     - 5,698 s
     - no router violation; 44 antenna nets after routing, none after one round
   * - extraction and ECO
     - 2,652 s for the ECO session
     - extracted setup -1.251 ns (total -2.220 ns) at ``scan_out[6]``, hold +0.063 ns;
       extracted over estimated wire capacitance 1.3575. Repair: 138 new or resized
       cells (62 added, 2 for hold), RSZ-0062 (not all setup violations repaired). 720
       nets routed again, no router violation; 16 antenna nets, none after one round
   * - finish
     - about 2 min
     - setup -0.145 ns (total -0.223 ns), hold +0.071 ns, on the finish stage's own
       extraction

Whole sign-off run
------------------

``signoff run signoff/rfc.toml -j 11`` (signoff 1.6d) inside ``make signoff``, from
01:25 to 02:10. Verdict SIGNOFF FAIL with 19 checks passed, among them routing,
equivalence, rtl, crossings, macros, parasitics, constrained, sdc and power (18.466 mW
at full load).

.. list-table::
   :header-rows: 1

   * - check
     - result
     - cause
   * - grid, antenna, ir, lvs, clocks
     - fail on their pending rows alone (rfc:grid, rfc:antenna, rfc:ir, rfc:lvs,
       rfc:clocks): every other item of each passed (7 of 8, 1 of 2, 2 of 3, 13 of 14,
       16 of 17)
     - the misses of the release run of the closure flow are gone (the row under the
       notch, the ECO's antenna round, the leaf buffers of the clock tree); the
       command fails a pending row with nothing under it, and the rows are now removed
   * - drc
     - fail: one M2.b (Metal2 space or notch, 0.21 um) at (1,548.96, 1,099.31) um
     - between the cells ``_38463_`` and ``_38458_``; neither detailed routing nor the
       ECO's route reported a violation there. Not repaired; pending
   * - gatesim
     - fail: 23 of 24 items; the bist run on the synthesized netlist from random start 1
     - BIST run 18 (bit 31 of the window macro stuck at 0 at address 100) ended with
       ``mbist_fail`` low; the run passes from the other starts and from all ones, and
       on the final netlist from every start. The bench's SRAM model counted a rising
       ``A_BIST_EN`` at time 0 from the random start, before reset had acted; fixed after
       the run (below)
   * - slack (pending)
     - setup -0.060 ns on 5 of 18,083 endpoints (-0.079 ns in all), from
       ``u_refit_engine.u_search.power_left[14]`` to ``u_refit_engine.operand_b[6]``;
       output setup -0.114 ns at ``scan_out[6]`` (1 of 60 endpoints); hold passes
       (+0.074 ns)
     - the ECO's repair stopped with RSZ-0062 at an estimated -0.145 ns; the end of scan
       chain 6 lies in the upper-left arm, far from its port on the bottom edge
   * - electrical (pending)
     - 72 pins over their transition limit at the slow corner (12 typical, 1 fast) in
       both modes, worst the window macro's A_ADDR[3] at 1.155 ns against 0.595 ns;
       no fanout or capacitance miss
     - the window macro's address is driven by a placement buffer 159 um away, under the
       200 um of the macro input buffers; arm write data reaches several macros of a
       stack through buffers that also drive long wires, so a macro pin shares a net with
       a long wire
   * - mutants (pending)
     - 25 of 30 caught (bar 26)
     - the five survivors are argued in the mutants record
   * - record
     - fail: power 18.466 mW (recorded 17.813), setup -0.114 ns (recorded -0.525), 7,218
       excepted endpoints (recorded 7,220)
     - renewed with ``--record`` after the run

Own checks
----------

``make signoff`` then ran the own checks on the final netlist, each to the end, and
ended FAILED at 02:19, 4 h 19 min after the start at 22:00. Nothing was stopped or
continued in this run: it is one uninterrupted ``make signoff`` from a clean checkout of
commit a6d4dc4.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift through the eight chains of ``final.v``
     - pass, 93 s
   * - four-state reset check, RTL and ``final.v``
     - pass, 14 s and 66 s
   * - power ratios, ``final.v`` with ``final_slow.spef``
     - fail: idle 0.359 (6.550 mW), partial load 0.572 (10.425 mW), full load
       18.222 mW
   * - utilization over the L
     - fail: 61.40% (64,581 cells of 1,187,189 um2 and the 14 macros), limit 60%
   * - clock report
     - pass: least macro lead 1.401 ns at the slow corner; ``core_clk`` 3.938 to
       4.572 ns (skew 0.634 ns) slow and 1.645 to 1.973 ns fast; ``afe_clk`` 1.380 to
       1.491 ns slow

At idle the clock network takes 4.133 of the 6.550 mW. Its ungated ``core_clk`` trunk
takes 1.860 mW in buffers, 0.135 mW in gates' clock pins and 0.077 mW in delay cells,
and the gated trees of the buffer control (0.51 mW) and the AFE capture (0.15 mW) run in
every workload. Against the release run of the closure flow, idle rose by 0.53 mW, 0.46 mW
of it in the clock network (the trunk 0.27 mW). Among the cells, the buffer control and
the top level (where the 925 macro input buffers are counted) rose by 0.13 and 0.12 mW,
and the two arms fell by 0.10 mW.

After the run
-------------

On the same build, in the release clone:

- ``signoff run signoff/rfc.toml --only slack,power,exceptions --record`` renewed the
  figures of ``runs/signoff.csv`` that the record check had found moved (power
  18.466 mW, setup -0.114 ns, hold +0.074 ns, 7,218 excepted endpoints).
- ``make reports`` wrote the final reports from ``final.v`` with extracted wires. Its
  own timing (one corner a session) reads setup -0.101 ns on 6 endpoints (total
  -0.180 ns) in mode ``func`` at the slow corner, +2.652 ns in ``shift``, and hold
  +0.071 ns at the fast corner in both modes. Its static IR drop at full load
  (18.446 mW, the bench's full-load run), each rail fed at its five taps as 4 um squares
  on the TopMetal1 straps, is 5.95 mV (0.551%) on VDD and 5.70 mV (0.528%) on VSS, and
  0.689% and 0.660% at 1.25 times full load, against the block's 2%. The sign-off
  command's ir check, with point sources, read 0.37% (4.0 mV) on the worse rail.
- A copy of the failing gate simulation, rebuilt with prints in the bench's SRAM model,
  showed the window macro's model counting a rising ``A_BIST_EN`` at time 0, before reset
  had acted, so each of its stuck bits went into the BIST run before the listed one (run
  17 caught run 18's stuck bit, and run 18 had none). Commit 592c7c1 counts a run at the
  first ``A_BIST_CLK`` edge that sees ``A_BIST_EN`` high after a low. With it,
  ``signoff run --only gatesim`` on this build passed 24 of 24 items (both netlists, every
  run from all four starts), failing only on its pending row, which is removed.
- ``make check-views`` read the hand-off views of this build back (the abstract in
  OpenROAD, each corner's Liberty in OpenSTA, each mode's SDC alone, and a top holding
  only the block, timed in both modes at both corners): CHECK PASS.
