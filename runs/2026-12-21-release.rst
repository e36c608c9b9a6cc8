Release run of the closure flow
===============================

``make signoff THREADS=8`` in a clean clone of commit c976c07 with an empty ``build/``
(a link to a new folder under /var/cache), started at 14:25. It builds synthesis to GDS
and the hand-off views, runs the whole ``signoff run`` and then the own checks. The RTL
is that of commit 34e3343 (arm read registers, README, RTL freeze). Timing figures are
at the slow corner for setup and the fast corner for hold, mode ``func`` with the scan
controls left free, as the flow repairs them.

The run stopped twice in the ECO stage, and was continued each time in the same clone
after a fast-forward to the commit that fixed the stage, so that the stages up to
detailed routing were kept (their inputs' content had not changed):

- at 17:05 with EST-0104 (inconsistent parasitics state), from the wire-scale comparison
  that the stage made after reading the extracted parasitics; continued from commit
  62b8b43, which makes the comparison in the extraction session;
- at 17:25 with GRT-0116, global routing of the repaired database ending with
  congestion; continued from commit cfebc6c, which lets that global route leave
  congestion to detailed routing.

Between c976c07 and cfebc6c the stages through detailed routing, the RTL and the
constraints are unchanged; the bench gained the window checks of review C1, and
``flow/views.tcl`` writes the Liberty supplies as supply pins. This is therefore not
one uninterrupted ``make signoff`` from a clean checkout of one commit.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis
     - about 2 min
     - 43,752 cells, 2,561,223 um2 with the macros; 213 clock gates
   * - global placement and scan
     - 764 s
     - 156 cells moved out of the notch; chains of 1,091 (0 to 5), 1,087 (6) and 190
       (7, ``afe_clk``) flops
   * - placement
     - 968 s
     - setup +0.005 ns on estimated wires; 1,228 tie cells
   * - clock tree
     - about 6 min
     - ``core_clk`` registers 1.338 to 3.263 ns before balancing, 3.965 to 4.233 ns
       after, 675 delay cells, 6 of 10 enable flops beside their gates; macro clock pins
       lead by 1.695 ns; after repair (1,211 cells) setup -0.023 ns, hold +0.066 ns
   * - global route
     - 566 s
     - no overflow (the tone channels' soft blockages); setup -0.908 ns (total
       -119.3 ns), hold -0.290 ns at the fast corner
   * - route stage
     - 675 s to the end of repair
     - first round 3,077 cells, -0.987 ns (total -34.1 ns); second round 593 cells,
       -1.084 ns (total -9.4 ns), hold +0.016 ns
   * - detailed routing
     - 5,433 s
     - no router violation; antennas 57 nets after routing, 3 after the first round,
       0 after the second
   * - extraction and ECO
     - 1,423 s for the ECO session
     - extracted setup -1.293 ns (total -34.9 ns) from ``u_sample_buffer.fill_arm``
       through the write-data gating into ``g_macro[0].u_arm_b`` A_DIN[51], the macro's
       clock 2.77 ns ahead of the launching register; hold +0.009 ns. Extracted over
       estimated wire capacitance 1.374 in sum over 59,492 nets (median 1.226, 90th
       percentile 1.538), applied to the repair's estimates. Repair: 221 new or resized
       cells (103 added, 5 for hold), and RSZ-0062: not all setup violations repaired.
       1,312 nets routed again with the global route's congestion allowed; no router
       violation after it; 27 antenna nets, reported and not repaired
   * - finish
     - about 3 min
     - setup -0.508 ns (total -5.222 ns) at the slow corner, hold +0.006 ns at the fast
       corner, on the finish stage's own extraction

The tone and kernel macros' channels routed with no overflow at global routing once they
were soft-blocked (the trial without the blockages overflowed 635 times; run record:
Clock tree and floorplan trials for closure).

Whole sign-off run (in progress when this was written)
------------------------------------------------------

The first checks of the run's ``signoff run``: lock, design, size, bench (16 of 16),
placement and structure pass. ``grid`` fails: 1,336 supply pins and shapes on VDD are
cut off, the cells of the top row of the lower-right quarter under the notch's
horizontal edge (y 1,273.86 to 1,277.64 um, for example the AFE input buffers
``input20820`` to ``input20812`` at x 1,307.5 to 1,326.7 um), whose Metal1 rail at the
core's inner edge reaches no strap (PSM-0038). That row has to be kept empty from the
floorplan on, or its rail joined to the grid; neither was tried. ``antenna`` is open
with the 27 nets that the ECO's own route left (pending row). ``make check-views`` on
the release views was running beside it; its first sessions (abstract, both Liberty
views, the functional SDC and the top at the fast corner) passed.

Whole sign-off run
------------------

``signoff run signoff/rfc.toml -j 11`` (signoff 1.6d) inside ``make signoff``, from about
18:40 to 19:22. Verdict SIGNOFF FAIL with 20 checks passed, among them DRC (the kit's
deck without its extra rules), routing, equivalence, rtl, crossings, macros, parasitics,
power (17.884 mW at full load), sdc, constrained and corners.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - cause
   * - grid, lvs, ir
     - fail: 1,336 VDD pins and shapes cut off; VDD in 18 pieces; IR drop on VDD not
       computed (VSS passes)
     - the lower-right quarter's top row has its VDD rail on the notch's edge, where the
       grid places no via under the keep-out; the floorplan now keeps that row empty
       (commit b03172b), not yet through a layout run
   * - gatesim
     - fail: the bist run on both netlists (22 of 24 items)
     - the bench's SRAM model did not find the flattened netlist's macro names
       (u_u_sample_buffer...) and injected no stuck bit; fixed in commit 3ddb22a, after
       which the bist run passed on the synthesized netlist from all four starts
   * - clocks
     - fail: 8 of 7,823 register clock pins over 150 ps at the typical corner (worst
       223 ps at ``u_sample_buffer.arm_enable_a/CLK``)
     - the root gates' enable flops, moved beside their gates at the clock entry, share a
       leaf with the core reset synchronizer behind a balancing buffer left 280 um away at
       its driver; balancing buffers of a leaf now go to the centre of their registers
   * - slack (pending)
     - setup -0.508 ns on 32 of 17,951 endpoints (-5.219 ns in all), from
       ``u_sample_buffer.fill_arm`` into ``g_macro[0].u_arm_b`` A_DIN[56]; hold -0.007 ns
       on one endpoint at the fast corner (``u_packet_port.window_wdata[0]`` to the window
       wrapper's register)
     - the write data of both arms is gated by ``fill_arm`` through a buffer tree across
       the L, and the macros' clock leads the late registers by up to 2.8 ns; registering
       each arm's gated write data beside its stack is the next RTL step
   * - electrical (pending)
     - 88 pins over their transition limit at the slow corner (41 typical, 37 fast), worst
       ``u_tone_model.u_held.u_macro/A_DIN[35]`` 1.113 ns against 0.595 ns; one clock
       buffer with a fanout of 16 against 8
     - fewer than the second layout's 241; the write-data and write-mask nets into the
       tone macros and arm B's macro 3 still run long
   * - antenna (pending)
     - 27 nets, worst 257.25 against 200
     - left by the ECO's own route, whose repair round is no longer run
   * - mutants (pending)
     - 25 of 30 caught (bar 26)
     - the five survivors are argued in the mutants record
   * - record
     - fail: bench figures and excepted endpoints moved from runs/signoff.csv
     - renewed with ``--record`` after the run

Own checks
----------

``make signoff`` then ran the own checks on the final netlist, each to the end, and
ended FAILED at 19:34 (about 5 h 10 min from the start at 14:25, including the three
stops in the ECO stage).

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift through the eight chains of ``final.v``
     - pass, 94 s
   * - four-state reset check, RTL and ``final.v``
     - pass, 15 s and 84 s
   * - power ratios, ``final.v`` with ``final_slow.spef``
     - fail: idle 0.342 (6.021 mW), partial load 0.558 (9.839 mW), full load 17.630 mW
   * - utilization over the L
     - fail: 61.10% (63,212 cells of 1,172,304 um2 and the 14 macros), limit 60%
   * - clock report
     - pass: least macro lead 1.739 ns at the slow corner; ``core_clk`` 4.550 to
       5.092 ns (skew 0.542 ns) slow and 1.822 to 2.053 ns fast; ``afe_clk`` 1.092 to
       1.228 ns slow
   * - ``make check-views`` on the release views (run beside it, not part of ``make signoff``)
     - pass: abstract, both Liberty views, both modes' SDC alone, and the top timed in
       both modes at both corners

The clock network takes 3.677 mW of the 6.021 mW at idle; its ungated ``core_clk``
trunk alone 1.602 mW in buffers, 0.132 mW in gates' clock pins and 0.072 mW in delay
cells, and the gated trees of the buffer control (0.45 mW) and the output path (0.73 mW)
run in every workload. Static IR drop on VSS was 0.39% (4.2 mV) at full load; VDD was not
computed, since the rail was in pieces.

After the run
-------------

On the same build, from a clone at commit 7d51571: ``signoff run --only gatesim`` passed
24 of 24 items (both netlists, every run from all four starts) with the bench's SRAM
model fixed; ``signoff run --only bench,sdc,constrained,exceptions --record`` renewed the
figures of ``runs/signoff.csv`` that the record check had found moved (bench latency 27,
the refit figures, 7,220 excepted endpoints).
