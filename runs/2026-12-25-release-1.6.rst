Release run 1.6
===============

Release 1.6 is commit 580f646. It mends two faults of the RTL that release 1.5 left, the
BIST start with a status word waiting and the core reset's asynchronous clear of AFE-domain
flops, and the cause of release run 1.5's worse power ratios, the shape of the ``core_clk``
trunk. All three went into one new layout run from synthesis; no ECO of release run 1.5's
layout was written, so none is kept.

Faults and mends
----------------

.. list-table::
   :header-rows: 1

   * - fault
     - test
     - release 1.5
     - this release
   * - BIST starts with a read response or a report waiting to enter the status port
     - bist run: every read response waiting at ``mbist_start`` taken before the run (four
       SYMBOL reads in each of the eight BIST start rounds, three kernel and four window
       MEM_READs), and ``mbist_start`` swept over 18 ``core_clk`` edges around a boundary
     - ``response 4 of 4 (register 17) taken 1 cycles after mbist_done rose, so BIST
       started while it waited``
     - every response before the run; 9 trials drop the boundary with the run, 9 send the
       report first, none after the run
   * - ``core_rst_n`` clears ``afe_clk`` flops asynchronously that feed the symbol counter
     - ``make reset-reach``, new rule (below), and the bad input
       ``tests/cases/reset_reach/core_reset_into_afe.patch``, which is release 1.5's
       resets
     - fails: 5 ``afe_clk`` registers that ``core_rst_n`` clears feed registers that it
       does not clear, ``symbol_count`` among them
     - passes: ``core_rst_n`` reaches no ``afe_clk`` register
   * - power ratios worse than the best listed
     - ``make power-ratio`` on ``final.v`` with extracted wires
     - idle 0.317, partial 0.551 (release run 1.5)
     - idle 0.300, partial 0.530

*The BIST start.* The status port's idle read only the output buffer and a report's second
word. It now also reads the response waiting at its input, the report waiting to be loaded,
and, with reports on, the boundary and the refit engine's two report stages behind it. A
flagged sample in the start cycle made a boundary whose report then waited through the run
in the same way, so that sample is now dropped with the run, which the interface note
leaves free. With this part alone taken out, the sweep reads 8 dropped, 9 first and 1 after
the run, which the bench accepts because the note does. The BIST start case of the bist
run counted on the old start edge. With the fourth response now sent first, headers 0 to 4
cycles after ``stat_ready`` rises open their packet before the run, so each round is judged
by whether its 257 words were taken before the run (accepted) or not (rejected after it),
three rounds 0 to 2 cycles after the last response leaves were added, and the case fails
unless some round meets the run with its packet cut. Those five rounds are now accepted
before the run and the three new ones rejected after it.

*The core reset in the AFE domain.* The FIFO write side's reset synchronizer took
``core_rst_n``, whose assertion clears at once, with no relation to ``afe_clk``. The core
side now sends a reset indication, ``core_alive``, through a two-flop synchronizer, and the
AFE side clears its FIFO pointers and realignment flag synchronously while the indication is
low. The indication stays low until the write side's state, sent back through a second
synchronizer, has shown the clear, so a reset shorter than an ``afe_clk`` period is not
missed, and the FIFO read side reads nothing until it has then seen the write side running.
The realignment request passes three flops, one more than the indication, so at a core reset
the indication masks the request before the toggle's fall arrives. The plan (Clock domains)
and the integration notes (Resets) say so. The four-state check and every bench run pass
with it, the realign and afe_reset runs among them.

Reset reach
~~~~~~~~~~~

``make reset-reach`` now maps memories to registers and fails on a second rule as well: no
reset port may clear, through an asynchronous reset, a register of the other clock whose
output feeds a register of that clock that the port does not clear. Register bits by clock
and by the reset ports that reach them:

.. list-table::
   :header-rows: 1

   * - clock
     - reached by
     - release 1.5's RTL
     - this release
   * - ``core_clk``
     - ``core_rst_n``
     - 3,538
     - 3,540
   * - ``core_clk``
     - none (data registers)
     - 4,407
     - 4,409
   * - ``afe_clk``
     - ``afe_rst_n``
     - 18
     - 18
   * - ``afe_clk``
     - ``core_rst_n``
     - 21
     - 0
   * - ``afe_clk``
     - none (FIFO entries, synchronizers, port data)
     - 152
     - 174

On release 1.5's RTL the new rule names ``realign_done`` and the request synchronizer's last
stage, which feed ``symbol_count`` and the FIFO entries, and the write pointers and the read
pointer synchronizer's last stage (printed under their other net names,
``u_write_pointer_sync.d`` and ``full_pattern``), which feed the entries. The old bad input,
the FIFO read side reset by either port, was written again for the present RTL; both rules
fail on it.

The ``core_clk`` trunk
----------------------

Release run 1.4.4's build was made again from its commit, 7d7bdf0, to the clock tree
(the stages repeat exactly at their pinned thread counts), and both clock-tree databases were
read with the clock audit's script and a diagnostic copy of the clock-tree script that lists
each register's latency before balancing (neither copy is kept). The two trunks, from the
audit's estimate without wires, with release run 1.5's activity:

.. list-table::
   :header-rows: 1

   * - clock-tree database
     - trunk cells (buffers, delay cells)
     - hops
     - trunk buffers and delay cells, idle
   * - release run 1.4.4
     - 47, 7
     - 20,033 um
     - 0.439 mW
   * - release run 1.5
     - 58, 15
     - 21,255 um
     - 0.592 mW
   * - release run 1.5's placement, this release's clock-tree script
     - 40, 11
     - 11,183 um
     - 0.391 mW

The same units sit at the same places in both placements: the AFE capture's read side in
the upper left near the notch, 150 to 250 um farther right and up in release run 1.5. The
trunk was one tree over the whole L for every gate and ungated register on it, so a register
beside the clock pin was reached over 2,575 um of trunk (release run 1.5's audit), and the
tree's length followed where placement put its farthest sinks. Latency balancing then needed
5,478 register-nanoseconds of delay against 5,009 (most of the difference in the refit engine
and the output path). A walk from the clock pin through the trunk's buffers and delay cells
counts 27 balancing cells of 74 in release run 1.5 (the lead chain's four left out), shared
chains that run in every cycle, against 16 of 55 in release run 1.4.4. The reset change itself added no
trunk sink. The cause is thus the trunk's shape together with placement chance, not the
reset logic, and the mend is in the clock-tree stage: the trunk's sinks go in groups by
place, each behind a buffer of its own at the entry with a tree of its own, and long clock
wires take ``sg13g2_buf_8`` rather than the repair's ``sg13g2_buf_16``. A trial that kept
one tree but let no balancing delay onto the trunk was worse (0.662 mW, 89 trunk cells),
because each early ungated register then took a chain of its own; it was not kept.

The power ratio check on this layout's ``final.v`` with extracted wires (own check
``make power-ratio``, inside ``make signoff``), against release run 1.5:

.. list-table::
   :header-rows: 1

   * - figure (mW, slow corner)
     - release run 1.5
     - release run 1.6
   * - idle, partial, full
     - 4.858, 8.436, 15.320
     - 4.475, 7.897, 14.891
   * - idle / full, partial / full
     - 0.317, 0.551
     - 0.300, 0.530
   * - ``core_clk`` trunk (buffers, delay cells and gate cells on it)
     - 1.030
     - 0.671
   * - clock network at idle, partial, full
     - 2.526, 3.117, 4.150
     - 2.098, 2.509, 3.753
   * - output root and buffer read root at idle
     - 0.397, 0.352
     - 0.425, 0.281
   * - lanes 0, 1 and 2 with their branches at full load
     - 3.694, 3.428, 3.145
     - 3.551, 3.377, 3.287

Both ratios are below the best listed before (0.307 and 0.543, release runs 1.4.3 and
1.4.4) and stay far over the targets of 0.16 and 0.40, so both rows stay in the pending list
with the new figures. The unit picture counts 30 trunk nets (33 in release run 1.5), with a
single line to the AFE capture's read side. Lane 0 stays the costliest lane at full load.


Start
-----

The layout was built in a clean clone of the project with an empty ``build/`` (a link to a
new folder under /var/cache), by ``make signoff`` on commit 8a3a673 from 03:38. Synthesis
was reused from the clone's earlier start on commit 5ce23bc, whose RTL is the same. The
ECO's first pass stopped twice at GRT-0183 (heap underflow) in its antenna round on arm B's
macro spur, net26168, whose clock wiring rule global routing had dropped for congestion;
commits 9eb59e8 and 365a633 take the rule off every clock net that the ECO routes again,
and the ECO was run again from ``routed.odb``. Its second pass's own routing then left one
slew miss that no pass repaired, ``_60941_/A2`` at 1.032 ns against 1 ns (the sign-off
command's electrical check failed on it, and that run was stopped): commit 8f7b360 adds a
third pass and commit 8b109a7 lets the last pass size up a buffer that drives a pin over
0.95 ns on the extracted wires, which ``repair_design`` on the placement estimate does not
see. The third pass was run by hand from ``eco_2.odb`` (the second pass's output, renamed
from ``eco.odb`` as the new Makefile names it) with the Makefile's commands, after ``make``
had written the ECO stage's new stamp; the first two passes were not run again, since the
new step acts only in the last pass and the other changes are comments. ``make signoff``
on 8b109a7 then ran finish, GDS, views, pictures, the whole sign-off run and the own checks;
that sign-off run failed on the record alone (power 14.843 mW against the recorded 15.261 mW,
7,196 excepted endpoints against 7,282). ``signoff run --only
power,exceptions,constrained,sdc --record`` on the same build wrote the new figures, which
commit 580f646 carries; that commit is release 1.6. ``make signoff`` on it from 07:38 rebuilt
no stage and ran the whole sign-off run and the own checks below.

Stages
------

Setup at the slow corner, hold at the fast corner, mode ``func``, as each stage reports it.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - global placement and scan
     - 7.4 min
     - as release run 1.5's flow; 44,329 cells synthesized (the sign-off command's count)
   * - placement
     - 6.3 min
     -
   * - clock tree
     - 3.5 min
     - trunk groups of 41 loads (within 700 um of the pin) and 20 (above 900 um); registers
       3.899 to 4.300 ns at the slow corner; macro lead 1.697 ns; after repair -0.492 ns
   * - global route
     - 3.0 min
     - -0.696 ns, total -3.147 ns
   * - route stage
     - 4.4 min
     - -0.122 ns after its third round, on the output window's product
   * - detailed routing
     - 41.5 min
     - no router violation; two antenna nets after the third diode round
   * - extraction and ECO, first pass
     - 20.2 min
     - extracted -0.482 ns, hold +0.058 ns; 136 new or resized cells (75 added); 45 clock
       nets routed again without the clock wiring rule; 27 antenna nets after its route,
       then 6 and none
   * - extraction and ECO, second pass
     - 18.0 min
     - extracted -0.107 ns, hold +0.033 ns; 36 new or resized cells (29 added); 4 antenna
       nets, then 1 and none
   * - extraction and ECO, third pass (by hand, as above)
     - 5.7 min
     - extracted +0.066 ns; ``place20293`` sized up for ``_60941_/A2`` (1.032 ns); 15 new or
       resized cells (14 added); no antenna net
   * - finish, GDS, views, pictures
     - about 4 min
     - final extraction +0.066 ns, hold +0.079 ns; no slew, capacitance or fanout miss



Whole sign-off run
------------------

``signoff run signoff/rfc.toml -j 11`` (signoff 1.6d) inside ``make signoff`` on commit
580f646, from 07:38 to 07:53. Verdict SIGNOFF PASS with 29 checks passed; lock, frozen,
rebuilt, levels and faults not applicable (lock because the clone lies outside the
project's folder; ``signoff run signoff/rfc.toml --only lock`` in the project's own checkout
passed, 3 of 3 items).

.. list-table::
   :header-rows: 1

   * - check
     - release run 1.5
     - release run 1.6
   * - slack
     - setup +0.154 ns, hold +0.071 ns
     - setup +0.066 ns, hold +0.079 ns
   * - electrical, clocks
     - pass; clock-pin slew 130.2 ps, skew 0.490 ns
     - pass; clock-pin slew 100.7 ps, skew 0.589 ns
   * - ir, power
     - 0.320% (3.45 mV); 15.261 mW
     - 0.304% (3.29 mV); 14.843 mW
   * - coverage, lines and branches
     - 99.72% and 97.37%
     - 99.73% and 97.38%
   * - mutants, all and control
     - pass, 26 of 30 (survivors 9, 18, 24 and 30); 20 of 20
     - pass, 26 of 30 (survivors 9, 18, 24 and 30); 20 of 20
   * - size
     - 44,363 cells synthesized, 62,302 placed
     - 44,329 synthesized, 61,907 placed
   * - record
     - pass, 19 of 19
     - pass, 19 of 19 against the figures of the record run
   * - drc, lvs, antenna, routing, grid, equiv, rtl, gatesim, crossings, bench
     - pass
     - pass; crossings 10 of 10 with the new synchronizers, bench 16 of 16

The rtl check again rests 10 of 27,903 compare points on 20,000 random cycles rather than a
proof.

Own checks
----------

``make signoff`` then ran the own checks to the end and ended FAILED on the two power ratios
alone (above). Scan shift on ``final.v``, the four-state checks on the RTL and on
``final.v``, the mutant trace check (five patches, 12 runs from 2 starts each, every output
port equal), the reset reach check and utilization (59.09%) passed; the clock report passed
with a least macro lead of 1.711 ns. The build's first ``make signoff``, on 8b109a7, gave
the same figures for every own check.

Not checked, and weaknesses
---------------------------

- ``make reports`` (timing by mode and corner, power with the activity windows, and static
  drop per rail at full load and at 1.25 times) was not run on this layout; the sign-off
  command's ir check passed.
- The ECO routes every clock net that it touches again without the clock wiring rule: 45
  nets in the first pass, among them ``clock_entry_0_net`` and ``u_sample_buffer.read_clk``.
  Their coupling was not studied.
- The last delay cell of the lead chain now drives three ``sg13g2_buf_16`` inputs at the
  entry (0.056 pF, 0.360 ns of slew at the slow corner) where it drove two.
- The bench's report sweep accepts one report sent after the run, for a sample that reaches
  the core in the very cycle in which BIST starts, as the interface note leaves that free;
  a one-cycle fault in that cycle would look the same. Responses are judged before the run
  by a lower bound of 5,120 cycles on its length, so a response in its first ten cycles or
  so would pass. One clock phase only is swept, with ``stat_ready`` held steady.
- The interface note's bounds of 13 cycles for a report's offer and 5 cycles for the fall
  of ``mbist_done`` after a ``CTRL.bist`` write were not measured again; the bench's sweep
  checks the first in its trials.
- A core reset shorter than an ``afe_clk`` period, which the handshake is there to catch,
  is not in the bench; zero-delay simulation cannot show the race that the old clear had.
- The first two ECO passes ran with ``flow/eco.tcl`` as it was before commit 8b109a7; that
  commit changes them only in comments and in a print, so a build from 580f646 would give
  the same databases, but that was not run.
