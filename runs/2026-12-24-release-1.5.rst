Release run 1.5
===============

Release 1.5 is commit 0993267. It mends five faults of the RTL against the plan and
the interface note, adds a test to the bench for each, and adds the reset reach check. Every
RTL change went into one new layout run, from synthesis, and no ECO of an earlier layout was
written for them. The interface note, the plan and the integration notes state the
behaviours that the mends settle.

Faults and mends
----------------

Each fault has a test in the bench, a tail of an existing run after that run's own checks,
so no run's case changed. Each test failed on release 1.4.4's RTL and passes on this
release's (``signoff run --only bench`` on the test branches and on the merged commit).

.. list-table::
   :header-rows: 1

   * - fault
     - run
     - release 1.4.4's RTL
     - this release
   * - a copy cut by the boundary
     - impulse
     - the refit root check failed about 90 cycles after the boundary; with the RTL's
       assertions off, the next symbol's report read 40014aa0 (ran 1)
     - report 40014420 (ran 0); components, ``OVERRUNS`` and ``MERGED`` as the cut left them
   * - a search cut by the boundary
     - stall
     - the tone-model root check failed a few cycles after the overrun
     - the next refit, from 20,000, adds entries 120, 190 and 230 to the two components
   * - a counter event in the cycle of the clear
     - malformed
     - ``PKT_ERRORS`` read 0 after a clear and one tag-6 header in the next word
     - 1, and 2 after a clear and two such headers
   * - a TONES header at the BIST start
     - bist
     - with the header 0 cycles after ``stat_ready`` rose: no response to the read behind
       the packet 4,000 cycles after ``mbist_done``, 4 of its 257 words taken
     - for 0 to 4 cycles, the header is rejected after the run and the read is answered
   * - an AFE reset after an odd number of realignments
     - realign
     - after 3 realignments, a report 14 cycles after the first sample taken after the reset
     - one boundary after 2 and after 3 realignments, and the output aligned with the input
   * - the AFE reset of the FIFO read side
     - afe_reset
     - ``afe_rst_n`` falling two ``afe_clk`` periods after a symbol's first sample was taken:
       no report of the symbol that the sample ends, at 3 of 5 phases
     - the symbol is output with its report at all 5 phases

*A refit cut by the boundary.* The tone model completes a live-to-held copy once it has
begun, but the refit root had no wake for a copy in progress, so the copy's done pulse came
under a closed refit root and ``last_merged`` missed it. The peak search had no abort and
kept the held macro's enable after the refit fell idle. The tone model now reports a copy
in progress, which keeps the refit root open until the done pulse, and the search takes an
abort from the boundary and from the release at the end of BIST. The plan's Refit step 1
says that a copy that has begun counts as the last copy.

*A counter event in the cycle of the clear.* The clear branch of the counters loads each
counter with that cycle's increment instead of zero.

*A TONES header at the BIST start.* The start condition reads the present cycle's idles,
while the parser, the tone-feedback port and the status port were held only from the first
cycle of the run. A header could open a packet at the edge at which the run started, and
the clear after the run closed the tone model's packet but not the parser's. The three are
now held by the BIST wake, which is high from the cycle in which the start condition holds.
The same hold keeps the registered ``tone_ready`` and ``stat_valid`` low in the run's first
cycle, as the interface note has them during BIST.

*The AFE reset of the realignment and of the FIFO.* Both came from the FIFO resets, which
took either reset port. The FIFO write side's synchronizer now takes ``core_rst_n`` alone
and the read side the core's own synchronized reset. The realignment flops on the AFE side
then agree with the core's toggle after an AFE reset, and ``afe_rst_n`` reaches no core
register. The core reads out what the FIFO holds and drops it while it sees the AFE-reset
indication. In zero-delay simulation the split state of the old read side does not show,
so the afe_reset test checks the timing that the mend gives (plan, Reset of one domain
alone), and the reset reach check below shows the cause gone.

Reset reach
~~~~~~~~~~~

``make reset-reach`` reads the RTL with Yosys (``proc``, ``flatten``) and lists the reset
ports that reach each register's asynchronous reset, through logic or through registers
so reached, with ``test_mode`` low. Register bits by clock and reset ports:

.. list-table::
   :header-rows: 1

   * - clock
     - reached by
     - release 1.4.4's RTL
     - this release
   * - ``core_clk``
     - ``core_rst_n`` alone
     - 3,521
     - 3,538
   * - ``core_clk``
     - ``core_rst_n`` and ``afe_rst_n``
     - 19
     - 0
   * - ``core_clk``
     - none (data registers)
     - 4,275
     - 4,275
   * - ``afe_clk``
     - ``afe_rst_n`` alone
     - 18
     - 18
   * - ``afe_clk``
     - ``core_rst_n`` alone
     - 0
     - 21
   * - ``afe_clk``
     - ``core_rst_n`` and ``afe_rst_n``
     - 21
     - 0
   * - ``afe_clk``
     - none
     - 16
     - 16

On release 1.4.4's RTL the 19 bits were the FIFO's ``read_valid`` (``sample_valid``), its
read pointers, the write pointer synchronizer and the read side's own reset synchronizer.
The check fails on that RTL and passes on this one, so ``afe_rst_n`` reaches no
asynchronous reset of a ``core_clk`` register at all, and none whose output feeds core
registers that it does not reset. The 21 ``afe_clk`` bits that ``core_rst_n`` reaches are
the FIFO write side, its read pointer synchronizer and the realignment request's
synchronizer and acknowledge. An asynchronous core reset can still land in the capture
window of an ``afe_clk`` edge while a realignment request is in flight, and then split the
symbol counter's next value, which that reset does not clear. This mirror of the fault
needs a core reset during a realignment's two-cycle crossing; it was not mended.

Start
-----

The layout was built in a clean clone of commit bf9e9c6, the last of the RTL mends, with
an empty ``build/`` (a link to a new folder under /var/cache), by ``make signoff
THREADS=8`` from 21:29:51. That build's sign-off run (23:22 to 23:39) failed on electrical
and on the record, so the run was stopped during its own checks. The electrical miss was a
chain of three ``sg13g2_dlygate4sd3_1`` that the ECO's second pass had put on ``scan_en``
as fanout buffers: 1.6 ns of slew at the slow corner on 16 pins, among them the clock
gates' test enables (limit 1 ns). The ECO's design repair now has the delay cells barred
beside ``sg13g2_buf_1`` and ``sg13g2_buf_2`` (commit 24e6f5a). After ``git pull`` in the
same clone, ``make views picture`` ran the ECO's two passes, finish, GDS, views and
pictures again from the unchanged ``routed.odb`` (23:36 to 00:16:31), since only their
stamps had changed. ``signoff run --record`` on that build (00:19:19 to 00:40:47) ended
SIGNOFF PASS with 28 checks passed and wrote ``runs/signoff.csv``, which commit 0993267
carries. That commit is release 1.5. After a second ``git pull``, ``make signoff
THREADS=8`` from 00:40:50 found every stage up to date and ran the whole sign-off run and
the own checks (below). The commits after bf9e9c6 change the bench, the documents, the
pending list, the mutant patches, the record and the ECO script; make rebuilt no stage
before the ECO, because no other stage's inputs changed.

Stages
------

Setup at the slow corner, hold at the fast corner, mode ``func``, as each stage reports it.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis, floorplan, grid
     - 0.8 min
     - 44,363 cells synthesized (the sign-off command's count; release run 1.4.4 44,299)
   * - global placement and scan
     - 8.9 min
     - routability inflation +11.75%; 123 cells moved out of the notch
   * - placement
     - 8.2 min
     - 2,286 buffers on 703 nets by ``repair_design``; +0.063 ns
   * - clock tree
     - 4.4 min
     - registers 3.860 to 4.273 ns at the slow corner; macro lead 1.667 ns; 312 hold buffers
   * - global route
     - 3.8 min
     - no overflow; -0.887 ns, total -4.164 ns
   * - route stage
     - 5.5 min
     - +0.131 ns after its third round
   * - detailed routing
     - 43.6 min
     - no router violation; two antenna nets after the third diode round, none after the
       ECO's
   * - extraction and ECO, first pass (second build)
     - 21.7 min
     - extracted +0.174 ns, hold +0.071 ns; 107 new or resized cells (56 added); 18
       antenna nets after its route, then 3 and none
   * - extraction and ECO, second pass
     - 14.5 min
     - extracted +0.169 ns, hold +0.080 ns; 22 new or resized cells (15 added); 9 antenna
       nets, then none
   * - finish, GDS, views, pictures
     - 3.8 min
     - final extraction +0.154 ns, hold +0.080 ns; no slew, capacitance or fanout miss

Whole sign-off run
------------------

``signoff run signoff/rfc.toml -j 11`` (signoff 1.6d) inside ``make signoff`` on commit
0993267, from 00:40:50 to 00:59:44. Verdict SIGNOFF PASS with 29 checks passed; lock,
frozen, rebuilt, levels and faults not applicable (lock because the clone lies outside the
project's folder; ``signoff run signoff/rfc.toml --only lock`` in the project's own
checkout passed, 3 of 3 items).

.. list-table::
   :header-rows: 1

   * - check
     - release run 1.4.4
     - release run 1.5
   * - slack
     - setup +0.199 ns, hold +0.091 ns
     - setup +0.154 ns, hold +0.071 ns
   * - electrical, clocks
     - pass; clock-pin slew 115.8 ps, skew 0.422 ns
     - pass; clock-pin slew 130.2 ps, skew 0.490 ns
   * - ir, power
     - 0.342% (3.69 mV); 14.842 mW
     - 0.320% (3.45 mV); 15.261 mW
   * - coverage, lines and branches
     - 99.72% and 97.21%
     - 99.72% and 97.37%
   * - mutants, all and control
     - open on a 'tool:' row, 24 of 30; 20 of 20
     - pass, 26 of 30 (survivors 9, 18, 24 and 30); 20 of 20
   * - record
     - pass, 19 of 19
     - pass, 19 of 19 against the figures of the record run
   * - drc, lvs, antenna, routing, grid, equiv, rtl, gatesim, crossings
     - pass
     - pass; gate simulation 24 of 24 with the new tails

The rtl check again rests 10 of 27,888 compare points on 20,000 random cycles rather than a
proof.

Own checks
----------

``make signoff`` then ran the own checks to the end and ended FAILED at 01:07:48 on the two
power ratios alone. Scan shift on ``final.v``, the four-state checks on the RTL and on
``final.v``, the mutant trace check (five patches, 24 runs each, every output port equal)
and the reset reach check passed; utilization passed at 59.19% (59.12%); the clock report
passed with a least macro lead of 1.596 ns (1.643 ns), ``core_clk`` 3.935 to 4.449 ns slow.
The power ratios read idle 0.317 and partial 0.551, against 0.307 and 0.543 in release run
1.4.4.

``make reports``' script on the same build (4 threads, beside the sign-off run): power
4.858, 8.436 and 15.320 mW at idle, partial and full load; lanes 3.694, 3.428 and 3.145 mW
at full load with their branches, so lane 0 stays the costliest. Static drop at full load
0.651% on VDD and 0.525% on VSS, at 1.25 times 0.814% and 0.656% (release run 1.4.4: 1.066%
and 0.611%; limit 2%).

What went up, and what was not checked
--------------------------------------

Idle power rose by 0.286 mW, and 0.281 mW of it is the clock network. The ``core_clk``
trunk takes 1.030 mW (0.811 mW in release run 1.4.4), of which its buffers 0.899 mW, and
the unit picture counts 33 trunk nets against 29: the AFE capture's read-side gates sit
farther from the clock pin in this placement. Release run 1.4.4's build was not kept, so the
trunks were not compared cell by cell, and whether the placement moved because of the reset
change or by chance was not found. Read from the RTL, the other mends add a few gates and
open no root in the workloads, since a copy in a running refit already kept the refit root
open through the refit's busy term; that was not measured.

Not checked or not mended:

- The ``afe_clk`` mirror of the FIFO fault, named under Reset reach.
- Zero-delay simulation cannot show the split state that the old asynchronous read reset
  could leave; the afe_reset test shows the timing of the mend, and the reset reach check
  shows the path gone.
- The figures of the interface note's status and BIST bounds (13 cycles for a report's
  offer, 5 cycles for the fall of ``mbist_done`` after a ``CTRL.bist`` write) were not
  measured again after the mends.
- The first build's sign-off run was stopped during the own checks, so its power ratios
  were not read.
