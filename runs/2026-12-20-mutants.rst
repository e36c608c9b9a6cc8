Mutants after the first passing bench
=====================================

Run: ``signoff run signoff/rfc.toml --only bench,mutants,coverage -j 6`` on the RTL
with ``LANES`` = 3, after the cases gained the tests below.

.. list-table::
   :header-rows: 1

   * - figure
     - first run
     - after the new tests
     - bar
   * - mutants, all modules
     - 20 of 30
     - 23 of 30
     - 26
   * - mutants, control logic
     - 16 of 20
     - 17 of 20
     - 14
   * - lines
     - 
     - 99.1%
     - 90%
   * - branches
     - 
     - 95.7%
     - 90%

The first run failed with no mutant on: the bench drove the AFE inputs with
nonblocking assignments inside an initial block, which Verilator runs as blocking ones
(its INITIALDLY warning), so the flattened netlist paired each sample with the previous
one's data. The AFE drives now come from an always block.

Four survivors got tests: a carrier at model entries 0 and 255, which the search must
not take (entry 255 as a candidate); a refit that certainly overruns, with
``OVERRUNS`` read back (the overrun count stuck at 0); ``GAIN_SHIFT`` written as 9 and
used as 7 (its clip constant); and a release that moves an even slot (the move
source).

The ten left change no port output in any run that the specification allows:

* extra loads of an SRAM wrapper's read register (held tone macro, arm B): the macro's
  output changes only on a read, so a reload keeps the value;
* three registers without reset (output cooldown, tone-model clock enable, FIFO read
  reset stage 1), each loaded or masked before anything depends on it;
* BIST compare switched off in the kernel macro and in an arm B macro: a memory without
  a fault never mismatches, and ``CTRL.bist_inject`` acts on the window macro only;
* the imaginary product loaded on real-part cycles of the complex multiply: no read
  falls in those cycles;
* the March pattern frozen at 0: pass, fail, run length and final contents match;
* the arm choice when both arms are full: that state exists only while BIST waits, and
  BIST frees both arms.

The item stays in ``signoff/pending``.
