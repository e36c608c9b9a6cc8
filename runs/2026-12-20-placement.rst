First placements of the full design
===================================

All runs are flat, at the slow corner (1.08 V, 125 C) in mode ``func`` with 5% derates
and 250 ps of uncertainty, ideal clocks, estimated wires, scan flops and clock gates in.
The target at placement is a worst setup slack no worse than -0.42 ns (5% of the
period). Runs A to C used an early RTL of 64,000 cells, D an RTL of 42,900 cells in a
larger box, E to H the current RTL (``LANES`` = 3).

.. list-table::
   :header-rows: 1

   * - run
     - change
     - WNS / TNS (ns)
     - global-route overflow
   * - A
     - first floorplan, wrapper read registers placed freely
     - -1.286 / -61.4
     -
   * - B
     - read registers fixed beside their macro pins before global placement
     - -2.408 / -40.3, then -0.292 with ``repair_timing``
     -
   * - C
     - placement not timing-driven
     - -11.0 before repair; repair stopped after 15 minutes
     -
   * - D
     - ``repair_timing`` in the stage; chained rebuffers removed
     - -0.136 / -0.204
     - 444 with Metal2/Metal3 adjustments 0.5/0.3
   * - E
     - current RTL, box 2,553 um, last-macro channel 60 um
     - -0.079 / -0.227
     - 234
   * - F
     - timing-driven only
     - -0.041 / -0.050
     - 1,171
   * - G
     - wider channel split 2:3:3, timing-driven only
     - -0.104 / -0.253
     - 579
   * - H
     - wider channel split, timing- and routability-driven
     - -0.002 / -0.002
     - 209
   * - I
     - run H's flow on the RTL with the wrapper check reset (42,851 cells, three fewer)
     - -0.564 / -1.291
     - not run
   * - J
     - maximum transition of 1.0 ns in the SDC
     - -0.009 / -0.015
     - not run

Cause and fix. In run A the read registers of arm B drifted about 0.8 mm from their
macro's pins, so each 512-word read (6.5 ns to its data) had seven buffers to cross
after it; fixing each wrapper's read register beside its macro's data pins at
floorplan time removed that. Runs B and C showed that the design relies on
timing-driven placement and on ``repair_timing`` after legalization, not on design-rule
repair alone. Without routability-driven placement the channels of arm B overflowed,
so run H, the committed flow, uses both.

Run H reproduced exactly with ``make place`` at 4 threads (55,879 cells after scan,
repair and ties; 2,772,372 um2 with the macros, 57.6% of the L). Its worst path is
the arm read-word select: ``u_sample_buffer.current_macro[2]`` fans out over both arms
through a buffer tree (4.4 ns) before a ``nand3_1`` drives 0.15 pF to the inner corner,
ending at ``u_sample_buffer.out_data[9]`` with -0.002 ns. Registering the arm read
select at each arm's mouth would remove it; that is an RTL change left for the next
pass. The overflow of 209 sits at the mouths of arm B's channels (x 1,700 to 1,900 um,
y 700 to 900 um) and has not been taken through detailed routing.

Run I is the CI run of the landed commit, from a clean checkout. Its netlist differs
from run H's by three cells, and placement moved enough to expose a path that run H
hid: ``u_mbist.bist_expect`` to the BIST compare of arm A's second macro
(``u_sample_buffer.g_macro[1].u_arm_a.bist_fail``), where a ``nand3_1`` drives
0.16 pF with a 2.19 ns edge (1.75 ns of delay, and 1.17 ns in the next gate). The
cells' Liberty allows edges up to 2.5 ns, and the SDC sets no tighter limit, so
neither repair step buffered the net. The next worst endpoints are -0.346 and
-0.278 ns in the same kind of net and in the tone model's clipped power sum. Run I
missed the placement target of -0.42 ns.

Run J adds a maximum transition of 1.0 ns to the SDC, which makes repair buffer such
nets: repair found 638 slew violations and inserted 913 buffers in 647 nets, and timing
repair then removed 9,774 buffers and inserted 7,913. Its worst path is logic-bound,
from ``u_refit_engine.select_swapped_b`` through the complex multiply's first stage to
``u_refit_engine.u_multiply.first_high[23]`` (-0.009 ns), and two more endpoints of
the same stage miss by 5 and 1 ps. The design has 57,954 cells after repair (2,795,671
um2 with the macros). The place stage took about 30 minutes instead of 15, because of
the slew repairs. A register stage on the BIST compare data at each wrapper is still
worth adding.

Unchecked here: hold (no clock tree yet), slew (the SDC sets no maximum transition, so
repair leaves 1 to 2 ns on some nets, and a few SRAM inputs are 5 to 40 ps over their
0.38 ns limit), and IR drop. The place stage takes 15 to 17 minutes, mostly global
placement.
