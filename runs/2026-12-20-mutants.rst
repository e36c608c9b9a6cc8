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

Stuck bits in the SRAM models
-----------------------------

The RTL changes after the freeze moved the draw, so the survivors above are not all in it.
We ran it again on the RTL of commit 34e3343 (arm read registers), before and after the
bench changes below:

    signoff run signoff/rfc.toml --only lock,design,bench,mutants,coverage -j 6

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
     - bar
   * - mutants, all modules
     - 24 of 30
     - 25 of 30
     - 26
   * - mutants, control logic
     - 20 of 20
     - 20 of 20
     - 14
   * - lines
     - 99.06%
     - 99.62%
     - 90%
   * - branches
     - 95.80%
     - 97.01%
     - 90%
   * - simulation time of the twelve runs, one after another
     - 15.4 s
     - 16.9 s
     - 40 s

A memory without a fault never mismatches, so a BIST compare that is switched off, or a
March pattern frozen at one value, passes every run that has no fault. We added the fault:

* ``tb/rfc_sram_models.v`` stands in for the kit's functional model of the four macro kinds
  (``model`` of each ``[[macro]]`` in ``signoff/rfc.toml``) and behaves as it does. A bench
  run may list stuck bits in its ``faults.txt``, each for one BIST run, one macro (the
  wrapper's path under the top), one address and one bit. The models read that file, and
  nothing reaches into the design.
* The bist run now ends with 17 BIST runs that the bench requests after the case
  (``tests/cases/bist/faults.txt``). Every one of the 14 macros has a stuck bit in at least
  one of them, each macro kind has both stuck values (the kernel and window macros one run
  with each), and the last run has no fault and must pass. March C- sees a stuck-at-0 bit
  in its r1 reads and a stuck-at-1 bit in its r0 reads. A pattern frozen at 0 therefore
  passes a stuck-at-1 bit and is caught by a stuck-at-0 bit, and a pattern frozen at 1 the
  other way round.

Caught now: mutant 19, ``in_range_delay1`` of the kernel wrapper stuck at 0, which switches
the kernel's compare off (BIST run 15 ends without ``mbist_fail``). The BIST survivors of
the first draw were tried by hand on a copy of the RTL, each in the bist run:

.. list-table::
   :header-rows: 1

   * - change
     - result
   * - kernel compare switched off
     - fails at BIST run 15 (kernel, address 511, bit 31 stuck at 0)
   * - compare switched off in ``g_macro[3].u_arm_b`` alone
     - fails at BIST run 10 (that macro, address 255, bit 47 stuck at 0)
   * - March pattern frozen at 0
     - fails at BIST run 3 (``g_macro[0].u_arm_a``, address 0, bit 0 stuck at 0)
   * - March pattern frozen at 1
     - fails in the case: the kernel read after its first BIST run returns ``ffff``, not 0

The new expectation was seen to fail. With the kit's models in place of
``tb/rfc_sram_models.v`` no bit is stuck, and the bist run ends with::

    BENCH FAIL BIST run 3 ended with mbist_fail low, with bit 0 of u_sample_buffer.g_macro[0].u_arm_a address 0 stuck at 0

A bad ``faults.txt`` line (unknown macro, address past a 256-word macro) stops the run at
setup.

The five survivors left change no port output in any run that the specification allows:

* 9, ``cooldown`` of the output path without reset. It loads ``take`` at every edge, and
  ``take`` is 0 through reset because ``queued`` is reset. The output unit's root gate comes
  out of reset open, so ``cooldown`` is 0 long before the first push.
* 18, the tone model's root gate enable without reset. The tone-model clear is pending from
  reset, so its wake is high and the flop is 1 from the first edge in reset. Only the
  tone model's first edge can be lost, and the synchronized reset lasts at least two edges,
  which load the same values.
* 28, stage 1 of the FIFO read-side reset synchronizer without reset. The read side leaves
  reset one cycle early. Both FIFO sides are reset from the same ports, and the write side
  leaves reset two ``afe_clk`` cycles (about seven core cycles) later, so the read side
  sees an empty FIFO in that cycle.
* 24, the imaginary product register also loaded on real-part cycles. Every use of it
  (E in count 5, F x freq in count 3, the squared amplitude of the frequency step and of
  the release check, the image step) falls two cycles after an imaginary issue, before the
  next real part reaches the register. All runs pass with it, the worst-case refit below
  included.
* 17, ``'~load_second'`` stuck at 0 in the status port, which keeps ``report_turn`` low, so
  read responses always go ahead of a pending report. The interface note leaves the order
  of the two kinds free. A report is lost only behind read responses that follow each
  other for a whole symbol period, and the note allows that too (``LOST_REPORTS``). A test
  needs a rule first, for example that a pending report waits behind at most one read
  response.

The arm choice when both arms are full (the older one first), a survivor of the first draw
and not drawn now, has no run, because that state can't be reached outside BIST. An arm
becomes full only at a boundary, and a full arm starts its output as soon as no arm drains,
unless BIST is requested. With ``fft_ready`` held low the other arm is draining, not full,
and the next symbol is dropped (the stall run drops symbol 3). Both arms are full only
while a BIST request waits, and BIST frees both arms when it starts. The choice then never
reaches the output: inverted by hand, it passes the stall, backpressure and bist runs.

The bench also measures the refit at the ports now, through a kernel MEM_READ that waits
for the refit's end, in seven runs (``FIGURE refit_cycles``, 2,571 cycles at full load),
and the full run ends with the plan's worst case: six components updated, released and
found again with K = 31 (``FIGURE worst_refit_cycles``, 3,560 cycles against 11,000). Both
figures include about ten cycles of crossing and read response. The times after include
both.

We also ran the bist and full runs on the synthesized netlist of this RTL with the new
models, from zeros, ones and random starts. All pass, and the stuck bits land in the
netlist's macros, whose escaped names the models match with backslashes and spaces
dropped. From one random start the bench itself failed, with the old bench too
(``expect.txt bist_runs: measured 3, expected 2``): a flop behind a synchronized reset that
starts low keeps its random value until a clock edge, and the bench counted the random
``mbist_done`` of the first power-on pulse as a BIST result. The bench now reads the FFT,
status and BIST ports only after the power-on pulses. The sign-off command's own gate-level
check was not run.

The mutants bar is still missed by one, so the item stays in ``signoff/pending``.
