Second layout of the full design
================================

The RTL of the freeze with the two changes since (README, RTL freeze: register load
enables for power; carry-save products in the refit multiply and the tone-model square),
taken from synthesis to GDS by ``make views picture`` with the flow as of this record's
commit, and judged by a whole ``signoff run``. Timing figures are at the slow corner
(1.08 V, 125 C) for setup and the fast corner (1.32 V, -40 C) for hold, mode ``func``
with the scan controls left free, as the flow repairs them.

Synthesis and placement
-----------------------

``make synth``: 43,677 cells, 2,553,506 um2 with the macros (the first layout's netlist:
42,837). 47 flops that drove output ports directly were renamed ``PORT_reg[BIT]``.
``make place`` (4 threads, 1,147 s): worst setup slack -0.007 ns at the slow corner on
estimated wires (first layout's RTL: -0.104 ns, inside the refit multiply).

Clock tree
----------

``make cts`` (310 s): 10 root gates, 5 macro gates, 216 tree nets; ``core_clk`` registers
from 1.202 to 3.123 ns before balancing and 3.857 to 4.139 ns after it, with 1,055 delay
cells in all (first layout: 1,235), now behind the clock gates. Macro clock pins lead the
registers by 1.640 ns. After repair: setup +0.028 ns (slow), hold +0.073 ns (fast).

Global route and repair
-----------------------

``make groute`` (368 s): no overflow; worst setup slack -3.060 ns (total -196.2 ns),
almost all of it on nets that placement repair had buffered with small cells and that
global routing made long (transitions of 2 ns and more, for example the tone model's
``clear_active`` fanout into the held macro's data inputs).

Route stage (418 s to the end of repair): first round 2,908 cells, -0.886 ns (total
-58.4 ns); second round with a 0.3 ns setup margin 676 cells, -1.448 ns (total -19.3 ns):
the total fell and the worst path grew, on a transition of a rerouted net in the refit's
sine lookup. Antennas at global route: 269 nets, 108 diodes, 1 left.

Detailed route
--------------

Detail stage on 14 threads: 2,695 s to a first result with one Metal2 short, 42 nets over
the antenna ratio; two antenna rounds (68 diodes, then the rest) took them to 0; 4,845 s
in all. Three router markers were left, one short and two spacing, all between
``net20080`` and the port pin ``afe_data[7]``.

Timing ECO
----------

The routed database, extracted (``flow/extract.tcl``, 36 s), read -2.394 ns at the slow
corner (total -75.6 ns), hold -0.027 ns at the fast corner, and 450 transition misses, the
worst 3.4 ns on nets that detailed routing made longer than global routing had. The
first tries of the new eco stage stopped, and each stop changed the script:

- incremental global routing started ahead of the repair stopped ``repair_timing`` with
  GRT-0703; the stage now routes globally once, after the repair;
- with every unchanged cell locked, legalization left resized flops over their
  neighbours (DPL-0033); the stage now legalizes freely and routes the moved cells' nets
  again;
- detailed routing stopped on 17 nets whose pins had changed with no cell changing (pin
  swaps, removed buffers; DRT-0206); nets whose pins changed are now routed again too;
- a rerun of the detail stage's nets in violation kept the Metal2 short between
  ``net20080`` and the port pin ``afe_data[7]``: the pin reaches 2 um into the top row
  of the notch edge and a cell's pin lay under it. The row sites under each signal port
  pin now get a fixed fill cell (86 in all), and legalization moved the cell aside.
  (A first version filled under the supply pins too, since their pins cover the straps,
  and was stopped.)

The run that completed (1,440 s): ``repair_design`` with a 20% margin resized 141 cells
and added 64 buffers (403 nets), setup repair estimated -0.072 ns, 7 hold buffers; 237
new or resized cells, 1,397 nets routed again; 24 antenna nets after the route, 49
diodes, 2 nets left after one round; no router violation.

Finishing
---------

``make finish`` on ``eco.odb`` (extraction 71 s), then ``make gds``, ``make views`` (LEF,
Liberty slow and fast each in a session of its own, SDC by mode) and ``make picture``.
The flow's own timing on its extraction: slow corner worst setup slack -0.525 ns (total
-1.565 ns), hold +0.177 ns; fast corner hold +0.042 ns. Design area 3,007,150 um2 of cells
and macros without fill (47% of the box). The views were written and not read back by
any tool here.

The worst path runs from ``u_sample_buffer.current_macro[2]`` through the read
multiplexer of the ten buffer macros, from arm A's stack in the upper left to arm B's in
the lower right, into ``u_sample_buffer.out_data``: about 6.7 ns of it is repeaters and
wire across the L. The next step for it is in the design, not the flow: a register stage
per arm ahead of the multiplexer, as an RTL change with this report as its reason.

``make report-clock`` on ``final.odb`` (extracted wires):

.. list-table::
   :header-rows: 1

   * - clock, corner
     - latency, earliest to latest (ns)
     - skew (ns)
   * - ``core_clk``, slow
     - 4.048 to 4.563
     - 0.515
   * - ``core_clk``, fast
     - 1.657 to 1.937
     - 0.280
   * - ``afe_clk``, slow
     - 1.150 to 1.268
     - 0.118
   * - ``afe_clk``, fast
     - 0.463 to 0.506
     - 0.042

The least macro clock lead is 1.625 ns at the slow corner (review R12 asks for 1.1 ns).

Whole sign-off run
------------------

Run: ``signoff run signoff/rfc.toml -j 11 --record`` on ``final.odb`` and ``final.gds``
(signoff 1.6d), with the power-ratio, scan-shift and four-state runs beside it. Verdict:
SIGNOFF FAIL, 22 checks passed, in about 48 minutes; power, ir and parasitics failed only
on their pending rows from the first layout, which are now removed. Run again alone with
the rows removed (``signoff run signoff/rfc.toml --only parasitics,power,ir -j 4 --out
/var/cache/rfc-pwr``, 752 s), all three passed: parasitics 3 of 3, power 4 of 4, ir 2 of
2. The figures of the whole run went to ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, design, size, bench, coverage, placement, structure, grid, crossings,
       corners, exceptions, constrained, clocks, sdc, macros, gatesim, routing, equiv,
       lvs, drc, rtl, goals
     - pass (gate simulation 24 of 24 items; LVS 13 of 13; the kit's deck without its
       extra rules, no router violation); frozen, rebuilt, levels, faults and record
       had nothing to judge
   * - slack
     - open: setup -0.525 ns at the slow corner in mode ``func``, from
       ``u_sample_buffer.current_macro[2]`` to ``u_sample_buffer.out_data[3]``, 5 of
       17,667 endpoints, 1.513 ns in all; ``scan_out[6]`` no longer misses its budget
   * - electrical
     - open: 241 pins over the transition limit at the slow corner, 91 typical, 77 fast,
       in each mode; worst ``u_tone_model.u_live.u_macro/A_BIST_ADDR[2]`` at 2.182 ns
       against 0.595 ns; no capacitance or fanout miss
   * - antenna
     - open: 2 nets, ``net19346`` (Metal4, ratio 208.4 at an arm A macro's
       ``A_BIST_ADDR[6]``) and ``net19409`` (Metal3, 349.8 at ``wire33682/A``)
   * - parasitics, power, ir
     - fail only on their pending rows, written for the first layout, since the command
       fails a pending row with nothing under it; every other item passed, and the rows
       are now removed. Every loaded net carries extracted parasitics; power 17.813 mW at
       full load (clock network 6.48 mW, macros 0.68 mW); static IR drop at the worst
       point 0.51% on VDD and 0.36% on VSS (limit 1.6%), from the five taps a rail
   * - mutants
     - open: 23 of 30 caught (bar 26), as before

Own checks on the layout
------------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make power-ratio POWER_NETLIST=build/rfc/final.v POWER_PARASITICS=build/rfc/final_slow.spef``
     - idle 0.330, partial load 0.545 (limits 0.16 and 0.40); every one of 220,290 pins
       annotated in each workload
   * - ``make utilization UTILIZATION_DB=build/rfc/final.odb UTILIZATION_LIMIT=60``
     - 61.47% over the L (67,604 cells of 1,190,557 um2 without fill, 14 macros of
       1,816,593 um2), above the 60% the check was given
   * - ``make scan-shift SCAN_NETLIST=build/rfc/final.v``
     - pass: eight chains, no mismatch, 99 s
   * - ``make xcheck XCHECK_NETLIST=build/rfc/final.v``
     - pass: no unknown control output after power-on, core reset, AFE reset or both, 75 s

Standard-cell power by unit from the power run (mW; "top level" holds every cell that
the flow inserted: clock tree, balancing delay, repair buffers):

.. list-table::
   :header-rows: 1

   * - unit
     - idle
     - partial
     - full
   * - lanes 0 / 1 / 2
     - 0.034 / 0.010 / 0.012
     - 3.308 / 0.019 / 0.014
     - 3.400 / 3.118 / 3.148
   * - buffer control and arms A, B
     - 0.956
     - 0.967
     - 0.978
   * - output path without lanes
     - 0.860
     - 0.982
     - 0.990
   * - AFE capture
     - 0.430
     - 0.429
     - 0.429
   * - clock network (clock gates)
     - 0.341
     - 0.339
     - 0.348
   * - other units (refit engine, tone model, symbol timer, ports, registers, BIST)
     - 0.481
     - 0.323
     - 0.565
   * - top level
     - 2.680
     - 3.202
     - 4.596
   * - total
     - 5.807
     - 9.584
     - 17.572

Against the first layout (10.328, 13.965 and 21.993 mW) idle fell by 4.5 mW: 2.5 mW in
the top-level cells, whose balancing delay now stops with its gated registers, and most
of the rest in the buffer arms, lanes and clock gates, from the register load enables.
The partial load carries one lane at full rate (3.3 mW), so the 0.40 limit leaves about
3.7 mW for everything else, and the idle limit about 2.8 mW: the top-level cells alone
take 2.68 mW at idle, so the clock tree itself has to shrink (fewer levels and delay cells,
or a tree balanced as it is built) before the ratios can be met.
