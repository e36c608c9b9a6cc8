Clock tree and floorplan trials for closure
===========================================

Trials on the way from the second layout to the release run, each judged at the stage
named. The placement of the first group is that of the second layout's RTL with the new
lower-left floorplan (commit 5631de9, tone and kernel macros each facing their own
channel), +0.089 ns of setup slack at the slow corner on estimated wires; the later
groups use the arm-register RTL (commit 34e3343). Nothing here was routed in detail.

Clock tree
----------

Four clock-tree variants were built from one placed database (``flow/cts.tcl`` as of
commit fb2416e and three edited copies), each on 4 threads, and the power ratios were
taken on each clock-tree netlist with placement wires (``scripts/power_ratio.sh``, the
bench's idle, partial and full runs).

.. list-table::
   :header-rows: 1

   * - variant
     - latency before balancing (ns)
     - delay cells
     - cells added by repair
     - setup / hold after repair (ns)
     - clock network, idle / full (mW)
     - idle, partial ratio
   * - A: root gates at the entry, trees built on their own (the second layout's stage)
     - 1.157 to 3.328
     - 1,343
     - 1,353
     - +0.052 / +0.061
     - 2.650 / 5.364
     - 0.298, 0.530
   * - B: root gates at the centre of their loads, enable flops beside them
     - 1.654 to 5.001
     - 1,237
     - 1,817
     - +0.020 / +0.069
     - not measured
     - not measured
   * - C: B with levels balanced across gates
     - 1.644 to 4.398
     - 758
     - 1,584
     - +0.029 / +0.062
     - 3.449 / 5.542
     - 0.347, 0.555
   * - D: A with levels balanced across gates
     - 1.236 to 3.224
     - 999
     - 1,135
     - +0.059 / +0.069
     - 2.647 / 4.830
     - 0.308, 0.530

Gates at their units (B, C) took the ungated trunk out to every unit, which raised the
insertion to 4.4 to 5.0 ns and the idle clock power by 0.8 mW. Balancing levels as the
trees are built (D) cut the delay cells by a quarter and the full-load clock power by
0.53 mW, and left idle unchanged; the idle ratio rose because full load fell. D was
kept, with each root gate's enable flop moved beside its gate (6 of the 10 enables come
straight from a flop): 881 delay cells on the same placement.

The power report split the clock network by what it clocks (variant A, idle):
the ungated ``core_clk`` trunk takes 0.929 mW in buffers, 0.120 mW in the gates' clock
pins and 0.100 mW in delay cells; the gated trees of the buffer control (0.28 mW), the
output path (0.27 mW), the AFE capture (0.11 mW) and the symbol timer (0.06 mW) run in
every workload. The trunk reaches 43 registers and 62 gates spread over the L through
105 buffers, so its power is mostly wire. A tree alone does not reach the plan's budget
of 0.6 mW for all flow cells at idle.

Before this record the power report counted delay cells as latches, so the clock network
stopped at the first delay cell; the second layout's table (run record: Second layout of
the full design) carries that error in its split, not in its totals or ratios.

Arm-register RTL at global route
--------------------------------

``make groute`` on the arm-register RTL (commit 34e3343) with the lower-left channels
open to logic: placement +0.072 ns (1,226 tie cells), clock tree 704 delay cells, setup
+0.001 ns and hold +0.171 / +0.068 ns after repair. Global routing ended after 50
congestion iterations with 635 overflows (GRT-0116), 112 of the 591 reported regions in
the 100 um square at (0, 1100) um and most of the rest along y = 1,100 to 1,200 um, over
the held tone macro, and at the right end of the live macro. The placer had filled the
tone macros' channels with logic. Soft blockages over both channels (commit c976c07)
went into the release run without a trial of their own.

Cells and CI
------------

Shared tie cells (up to 8 loads within 40 um): 1,177 tie cells at placement on the second
layout's RTL, against about 5,800 from one tie cell a load. Timing-driven global placement
keeps the resizer's buffers (GPL-0100 "virtual: false"): about 7,000 buffers are added
there and 2,140 more by placement repair; this was not changed.

CI stops at global placement. The first trial (commit 58f7d3c) took 17 min 29 s from a
clean clone with an empty HOME; its scan shift check failed on the globally placed
netlist, whose shared tie net kept a scan port's name, fixed in commit c976c07.
