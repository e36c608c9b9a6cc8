Runs
====

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area (um2, cells and macros)
   * - synthesis trial, ``LANES`` = 4, older RTL (Synthesis choices)
     - placement
     - -1.83
     - -111
     - not run
     - not run
     - not run
     - 2,660,000
   * - placement A (First placements of the full design)
     - placement
     - -1.286
     - -61.4
     - not run
     - not run
     - not run
     -
   * - placement B
     - placement
     - -0.292
     -
     - not run
     - not run
     - not run
     -
   * - placement D
     - global route
     - -0.136
     - -0.204
     - not run
     - 444
     - not run
     -
   * - placement E
     - global route
     - -0.079
     - -0.227
     - not run
     - 234
     - not run
     - 2,772,000
   * - placement F
     - global route
     - -0.041
     - -0.050
     - not run
     - 1,171
     - not run
     - 2,768,000
   * - placement G
     - global route
     - -0.104
     - -0.253
     - not run
     - 579
     - not run
     - 2,768,000
   * - placement H, ``make place``
     - global route
     - -0.002
     - -0.002
     - not run
     - 209
     - not run
     - 2,772,372
   * - placement I, CI of a clean checkout
     - placement
     - -0.564
     - -1.291
     - not run
     - not run
     - not run
     - 2,773,822
   * - placement J, transition limit in the SDC
     - placement
     - -0.009
     - -0.015
     - not run
     - not run
     - not run
     - 2,795,671

   * - first layout (First layout of the full design)
     - whole sign-off run
     - -2.322
     - -117.3
     - 0.053
     - 0
     - 0 (router and the kit's deck)
     - 3,006,007
   * - second layout (Second layout of the full design)
     - whole sign-off run
     - -0.525
     - -1.513
     - 0.047
     - 0
     - 0 (router and the kit's deck)
     - 3,007,150
   * - clock tree D, second layout's RTL (Clock tree and floorplan trials for closure)
     - clock tree
     - +0.059
     - 0
     - 0.069
     - not run
     - not run
     -
   * - arm-register RTL, open tone channels (Clock tree and floorplan trials for closure)
     - global route
     - +0.001 (after the tree)
     - 0
     - 0.068
     - 635
     - not run
     -
   * - release run, routed database before the ECO (Release run of the closure flow)
     - detailed routing, extracted
     - -1.293
     - -34.859
     - 0.009
     - 0
     - 0 (router)
     -
   * - release run (Release run of the closure flow)
     - whole sign-off run
     - -0.508
     - -5.219
     - -0.007
     - 0
     - 0 (router and the kit's deck)
     - 2,988,897
   * - release run 1.1, start at 88fc2cd (Release run 1.1)
     - route stage, stopped (RSZ-3006)
     - -0.875 (global route)
     - -103.0
     - -0.405
     - 0
     - not run
     -
   * - release run 1.1, routed database before the ECO (Release run 1.1)
     - detailed routing, extracted
     - -1.251
     - -2.220
     - 0.063
     - 0
     - 0 (router)
     -
   * - release run 1.1 (Release run 1.1)
     - whole sign-off run
     - -0.114
     - -0.193
     - +0.074
     - 0
     - 0 (router); 1 M2.b (the kit's deck)
     - 3,003,783
   * - bench and mutants on the RTL, report order case (Report order on the status port)
     - bench, coverage and mutants: 26 of 30 mutants caught
     - not run
     - not run
     - not run
     - not run
     - not run
     -
   * - clock audit of release run 1.1's clock-tree and final databases (Clock audit of release run 1.1)
     - audit only, no layout: trunk 2.072 mW at idle, proposal on paper idle 0.302, partial 0.534
     - not run
     - not run
     - not run
     - not run
     - not run
     -
   * - wire RC fitted on release run 1.1's extraction (Wire RC calibration)
     - calibration only: placement estimate of the worst 100 paths -0.843 ns (stock +0.175), global route -1.072 ns, extracted -1.251 ns
     - not run
     - not run
     - not run
     - not run
     - not run
     -
   * - release run 1.2, fallback start beside it (Release run 1.2)
     - route stage, stopped by hand in detailed routing
     - -1.076 (route stage)
     - -7.752
     - 0.087
     - 0
     - not run
     -
   * - release run 1.2, routed database before the ECO (Release run 1.2)
     - detailed routing, extracted
     - -1.067
     - -6.946
     - -0.012
     - 0
     - 0 (router)
     -
   * - release run 1.2 (Release run 1.2)
     - whole sign-off run
     - -1.299
     - -11.45
     - +0.081
     - 0
     - 0 (router and the kit's deck)
     - 3,027,306
   * - release 1.3 trial of the RTL change (Release run 1.3)
     - whole sign-off run
     - -0.031
     - -0.031
     - +0.081
     - 0
     - 0 (router and the kit's deck)
     - 3,030,990
   * - release run 1.3 (Release run 1.3)
     - whole sign-off run
     - +0.053
     - 0
     - +0.065
     - 0
     - 0 (router and the kit's deck)
     - 3,032,671
   * - release 1.4, step 4 on top of the release (Release run 1.4)
     - clock tree, 4 threads
     - -0.022
     - -0.022
     - +0.068
     - not run
     - not run
     -
   * - release run 1.4 (Release run 1.4)
     - whole sign-off run
     - +0.070
     - 0
     - +0.074
     - 0
     - 0 (router and the kit's deck)
     - 2,973,776
   * - release 1.4, the ECO's clock repair on a copy of release run 1.4's build (Release run 1.4)
     - whole sign-off run
     - +0.003
     - 0
     - +0.056
     - 0
     - 0 (router and the kit's deck)
     - 2,974,264
   * - release 1.4.1, route stage without buffering by length on release run 1.4's global route, 7 threads (Release run 1.4.1)
     - route stage
     - -0.194
     - -0.904
     - +0.101
     - 0
     - not run
     -
   * - release 1.4.1, hold margin 0.05 ns (Release run 1.4.1)
     - clock tree
     -
     -
     - +0.044
     - not run
     - not run
     -
   * - release run 1.4.1 (Release run 1.4.1)
     - whole sign-off run
     - +0.098
     - 0
     - +0.042
     - 0
     - 0 (router and the kit's deck)
     - 2,916,996
   * - release 1.4.1, second ECO pass of commit 4d3d684 on a copy of release run 1.4.1's build, trial A (Release run 1.4.1)
     - five sign-off checks
     - -0.112
     - -0.221
     - +0.066
     - 0
     - not run
     -
   * - release 1.4.1, second ECO pass of commit 93698dd on a copy of release run 1.4.1's build, trial C (Release run 1.4.1)
     - five sign-off checks
     - +0.103
     - 0
     - +0.066
     - 0
     - not run
     - 2,918,520
   * - release 1.4.2, its ECO on release run 1.4.1's routed database, trial D (Release run 1.4.2)
     - five sign-off checks
     - +0.109
     - 0
     - +0.063
     - 0
     - not run
     - 2,917,411
   * - release run 1.4.2 (Release run 1.4.2)
     - whole sign-off run
     - +0.109
     - 0
     - +0.063
     - 0
     - 0 (router and the kit's deck)
     - 2,917,411
   * - wire RC fitted again on release run 1.4.2's extraction (Wire RC calibration after the clock rebuild)
     - calibration only: placement estimate of the worst 100 paths -0.185 ns, global route -0.138 ns, extracted +0.048 ns; clock nets at 0.989 (placement) and 1.549 (global route) of their extracted capacitance
     - not run
     - not run
     - not run
     - not run
     - not run
     -
   * - release run 1.4.3, wire RC fitted again (Release run 1.4.3)
     - whole sign-off run
     - +0.199
     - 0
     - +0.091
     - 0
     - 0 (router and the kit's deck)
     - 2,891,939
   * - release run 1.4.4, release 1.4.3's flow run again (Release run 1.4.4)
     - whole sign-off run
     - +0.199
     - 0
     - +0.091
     - 0
     - 0 (router and the kit's deck)
     - 2,891,939
   * - trial, TopMetal1 straps 4.2 um left (Trial: TopMetal1 straps off the notch's edge)
     - whole sign-off run (SIGNOFF FAIL: ir on the old tap points, record)
     - +0.036
     - 0
     - +0.056
     - 0
     - 0 (router and the kit's deck)
     - 2,901,507
   * - release run 1.5, five RTL mends and a new layout (Release run 1.5)
     - whole sign-off run (SIGNOFF PASS)
     - +0.154
     - 0
     - +0.071
     - 0
     - 0 (router and the kit's deck)
     - 2,895,557
   * - release run 1.6, two RTL mends, the trunk per place group and a new layout (Release run 1.6)
     - whole sign-off run (SIGNOFF PASS)
     - +0.066
     - 0
     - +0.079
     - 0
     - 0 (router and the kit's deck)
     - 2,890,939

Records in this folder: Lane count from the first synthesis; Synthesis choices; First
placements of the full design; Mutants after the first passing bench; First power
estimate; First layout of the full design; Second layout of the full design; Clock tree and floorplan
trials for closure; Release run of the closure flow; Release run 1.1; Report order on the
status port; Clock audit of release run 1.1; Wire RC calibration; Release run 1.2; Release run 1.3; Release run 1.4; Release run 1.4.1; Release run 1.4.2; Wire RC calibration after the clock rebuild; Release run 1.4.3; Mutant trace check; Release run 1.4.4; Trial: TopMetal1 straps off the notch's edge; Release run 1.5; Release run 1.6.
