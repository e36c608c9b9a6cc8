Release run 1.4
===============

Release 1.4 is the power release. It rebuilds the clock architecture, gates the sample
stream's registers by their loads and keeps the macro pins still outside their accesses.
Both power ratios and the utilization over the L stay above their limits, so it is not
signed off.

Floor account
-------------

Before any change we rebuilt release 1.3 from a clean checkout of commit 4e0dd84 with
``make finish`` and ``make signoff-power-ratio``. It gave the record's figures to the last
digit (7.135, 10.981 and 18.801 mW, ratios 0.379 and 0.584), and the floor account of the
plan (Power budget) is taken from that build with ``scripts/floor_account.tcl``.

The account showed that lane 2 has no faulty branch. The power ratio report named a gate
after the first register that its walk met, and for the output root that was one of lane
2's, so the output root's own branch (0.744 mW at idle) was reported as lane 2's. The report
now names a gate by most registers on its branch (commit 51b017c). Lane 2's branch costs
0.001 mW at idle and partial load, as lanes 0 and 1 do, so the target follows from the
three totals as they stand: a common cut of at least (10.981 - 0.4 x 18.801) / 0.6 =
5.77 mW, leaving idle near 1.37 mW.

Largest rows of the account at idle, release run 1.3 and release run 1.4 (both on the
final netlist with extracted wires):

@@ACCOUNT@@

Steps
-----

Each step was ranked on the clock-tree stage's database with estimated wires and the
three workloads' activity, with ``scripts/power_ratio.sh`` on ``cts.v`` and ``cts.odb``.

.. list-table::
   :header-rows: 1

   * - state, clock-tree stage
     - idle (mW)
     - partial (mW)
     - full (mW)
     - idle ratio
     - partial ratio
     - utilization
   * - release 1.3 (rebuild of 4e0dd84)
     - 5.534
     - 9.028
     - 16.171
     - 0.342
     - 0.558
     - 60.66%
   * - step 2, clock-tree script alone, on release 1.3's placement (4 threads)
     - 4.200
     - 7.519
     - 13.790
     - 0.305
     - 0.545
     - 59.26%
   * - steps 2 and 3, RTL of commit 124857f with release 1.3's clock-tree script
     - 4.981
     - 8.744
     - 16.025
     - 0.311
     - 0.546
     -
   * - steps 2 and 3, RTL and clock-tree script of the release (commit 29d359b)
     - 3.860
     - 7.151
     - 13.460
     - 0.287
     - 0.531
     - 59.41%
   * - step 4 on top, not released (4 threads)
     - 3.732
     - 6.954
     - 13.215
     - 0.282
     - 0.526
     - 59.31%

The release's clock-tree database in the release run is byte for byte the trial's
(``cts.v`` compared), so the fourth row is the release run's own clock-tree stage. The
routed figure of the same design is in Own checks below: the routed ratios are
@@ROUTEDVSCTS@@.

- Step 2 (the clock architecture) put root gates at the ``core_clk`` entry for the buffer
  write and read sides, the register file, BIST and each lane, each with its enable
  decoded a cycle early, and rebuilt the tree: repeated spurs to the macros, ``buf_4``
  leaves and ``buf_8`` levels in place of ``buf_16`` throughout, insertion from the macro
  lead, a double-spacing rule on Metal4 and Metal5 above the leaves. The ``core_clk``
  trunk fell from 1.732 to 0.569 mW at the clock-tree stage, and the clock network at idle
  from 3.300 to 1.671 mW.
- Step 3 (the stream's activity) gated the capture flags, the word count, the FIFO's read
  flag and the output path's stages by their loads, qualified the buffer and window macro
  pins with their accesses, and closed review P2. Its RTL was measured together with step
  2's, because both went into one merge; the third row holds both with the old tree.
- Step 4 gave each arm's packing register its own AND gate on the sample bus and opened
  the read root only where the stream register can load. It saved 0.13 to 0.25 mW at the
  clock-tree stage (0.005 in either ratio). It is not in the release: it lost two more
  mutants (23 of 30 and 19 of 20), its crossing from the FIFO entries into the read root's
  enable was not checked, its timing was not judged beyond the clock-tree stage, and it had
  no review of its own. Its commits did not land.

The account after these steps still holds the stream registers' branches (the output
root open in 0.589 of cycles and the read root in 0.740 at idle), the FIFO read side and
its synchronizers, and the macro input buffers. Reaching 0.40 at partial load needs about
3 mW more off the common part, which none of the three steps approached.

Start
-----

@@START@@

Stages
------

@@STAGES@@

Whole sign-off run
------------------

@@SIGNOFF@@

Own checks
----------

@@OWN@@

Clock network by branch
-----------------------

@@BRANCH@@

Cells added by the flow
-----------------------

@@CELLS@@

Estimated against extracted slack
---------------------------------

@@CORRELATION@@

Mutants
-------

The mutants check gives 24 of 30 over all modules (bar 26) and 20 of 20 in control logic,
with the locked bench. Release 1.3's four survivors are drawn again as 9, 18, 25 and 27, and
their arguments stand (run record: Report order on the status port). Two are new:

* 24, bit 1 of the lane root enables' OR stuck at 1, clocks lane 1 whenever the output
  root is open. The lane's sum is masked by its activity bit, which is clear while no
  symbol uses the lane, and its parameters load again at the first sample of a symbol that
  uses it, so no port output changes.
* 30, ``u_mbist.pending_previous`` without reset. The flop is below the BIST root, whose
  enable comes out of reset closed and opens only in the cycle after a request. Its first
  edge loads ``pending`` (0), and it is read only while ``pending`` is 1, which is from the
  second edge on, so its reset value is never read.

Each survivor was first met on a branch of this release, and each time the branch's
engineer then changed the design so that the draw moved (the lane enable without its
redundant load term, and the BIST start a cycle earlier without the flop). Both changes
were reverted (commits 124857f and 76d71b3), because a survivor is answered by a test,
not by a design change, and the bench is locked. The miss stands in ``signoff/pending``.

Not run or not checked
----------------------

@@NOTRUN@@
