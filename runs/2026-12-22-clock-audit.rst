Clock audit of release run 1.1
==============================

Run
---

``bash scripts/clock_audit.sh`` on release run 1.1's build folder, read only, with its
output in a scratch folder and two threads. The audit read ``cts.odb`` with placement
wires and ``final.odb`` with ``final_slow.spef``, and for both the activity that
``make reports`` of release run 1.1 had written from the bench's idle, partial and full
runs on ``final.v``. It took 85 s on the clock-tree database and 104 s on the final one.
The clock-tree database lacks 4 of its 211,260 pins in those files, because they come from
the final netlist. Every pin of the final database was annotated.

The audit's trunk figures on the final database match the power ratio report of release
run 1.1 (1.937 mW of trunk buffers and delay cells and 0.135 mW of gate cells, against
1.860 + 0.077 and 0.135 mW there). Its clock network is 4.029 mW at idle against that
report's 4.133 mW, which also counts the enable logic that mostly feeds clock gates.

::

  == ungated core_clk trunk, totals
  buffers, delay cells               108, 17
  gates with their clock pin on it   69
  ungated registers                  38
  routed wire                        21146 um (Metal2 2068, Metal3 7029, Metal4 10363, Metal5 1687)
  power, idle                        1.937 mW buffers and delay cells, 0.135 mW gate cells
  load of the trunk nets             pins 1.789 pF, wire 4.163 pF
    sg13g2_buf_16                     52 cells, 1.127 mW, 0.729 mW of it internal
    sg13g2_buf_8                      40 cells, 0.675 mW, 0.290 mW of it internal

  == sinks of the ungated core_clk trunk by part of the L
  part   kind       unit           count   tr.sh    far
  LL     gates      registers         17   0.255   1866
  LL     gates      buffer control    17   0.326   2633
  LL     registers  symbol timer       5   0.141   2876
  UL     registers  AFE capture       13   0.251   2354
  LR     gates      buffer control     5   0.124   2162

Cause
-----

57 register-group gates hang on the ``core_clk`` trunk (the release run 1.1 record
counted 55 on the same clock-tree database; this audit counts every gate whose clock pin is
on the trunk, less the 12 root and macro gates at the entry). They belong to units without
a root gate (buffer control, register file, status port, tone input, output registers,
symbol timer, AFE capture read side), and the tree builder balanced them with the 38
ungated registers as one tree rooted 320 um into LL. Their clock pins see 2.20 to 3.62 ns,
and sinks 68 to 1,852 um from the pin are reached over 1,508 to 2,876 um of tree. Of the
trunk's 1.937 mW, the 52 ``sg13g2_buf_16`` take 1.127 mW, 0.729 mW of it internal. One
symbol timer gate (``_70364_``) is open in every cycle of every workload.

The enable flops of the output, refit, tone model and packet root gates sit 150 to 608 um
from their gates. They are set-type flops that synthesis maps to a reset flop and an
inverter, and the clock-tree stage moves only flops that it reaches through buffers.

Proposal
--------

The plan's Power budget section (Clock tree of release run 1.1) takes the trunk to the
entry: three new root gates (buffer write, buffer read, register file) with enables decoded
one cycle ahead into flops beside them, spurs to the port registers and the AFE read side,
registers at 1.8 to 2.5 ns, and the upper tree levels on Metal4 and Metal5 with a
double-spacing rule.

.. list-table:: Standard-cell power (mW)
   :header-rows: 1

   * - figure
     - idle
     - partial
     - full
   * - release run 1.1, power ratio report
     - 6.550 (0.359)
     - 10.425 (0.572)
     - 18.222
   * - same, on paper with the proposal
     - 5.053 (0.302)
     - 8.928 (0.534)
     - 16.725
   * - same, on paper with no clock network beyond the lanes' branches
     - 2.423 (0.173)
     - 6.416 (0.457)
     - 14.039

Neither ratio can reach its limit by gating. The cells of the sample buffer (0.824 mW at
idle with both arms) and the output path (0.500 mW) alone exceed the 1.29 mW floor that
partial load at 0.40 allows.

The clock-tree database read with placement wires gives a trunk of 1.338 mW in buffers and
delay cells, 31% under the extracted 1.937 mW of the final database, so clock-tree trials
judged on placement wires understate the trunk.

Checks and what was not run
---------------------------

- With ``full.saif`` missing from the activity folder the driver stopped with
  ``FAIL clock_audit: cannot read .../full.saif`` and exit status 1. On ``placed.odb`` the
  audit stopped with ``FAIL clock_audit: no buffer on the core_clk trunk, so
  .../placed.odb has no clock tree`` and exit status 1.
- No RTL, constraint or flow script was changed, and no layout was built. Every figure of
  the proposal is on paper.
- The open shares of the new root gates are bounds (0.294 for the sample arrivals and
  0.589 for the draining window), not simulated. The two spurs are costed by hand from
  the extracted 0.197 fF/um of the trunk and 7.3 uW per ``sg13g2_buf_8``, and the gain from
  the spacing rule is not counted.
- The enable share is the duty of each gate's enable pin. The audit also gives the share
  of cycles that each gate passes, from its output, and the two agree wherever the gate's
  parent is open.
