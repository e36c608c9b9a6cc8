Mutant trace check
==================

The mutants check of the sign-off command catches 24 of 30 mutants over all modules (bar 26)
and 20 of 20 in control logic with the locked bench, the same six survivors since release
run 1.4. The command replaces a mutant that a proof shows to change no output, and this
record sets down what its proofs did with the six, and the project's own check that now
stands in for them.

What the sign-off command's run shows
--------------------------------------

Read from ``build/signoff/rfc/mutants/`` of ``.ci/run`` on a clean clone of commit c499141
(``signoff run signoff/rfc.toml --only lock,design,bench,mutants,coverage``, signoff 1.6d,
with ``patience = 3`` in ``signoff/rfc.toml``):

- ``mutants.csv``: survivors 9, 18, 24, 25, 27 and 30; mutants 6, 11 and 109 were proved
  equivalent and replaced.
- Every proof command line (``mutants/proofs/*.log.cmd``) runs ABC under ``prlimit --cpu=20``,
  and the reachability runs (``spread*.log.cmd``) under ``prlimit --cpu=21``, with
  ``patience = 3`` set. The release runs 1.4.2 (without ``patience``) and 1.4.3 (with it)
  gave the same six survivors. The command's help says that ``patience`` multiplies every
  tool's time-out.
- The reachability logs of 9, 24, 25 and 30 end in PDR frames at 10.7 to 18.8 s with no
  result, the log of 27 is empty, and the log of 18 reports its miter asserted in frame 0.
  None of the six is shown equivalent.

The item therefore stays open in ``signoff/pending`` as a 'tool:' row: the command's
proofs cannot decide these six on a design of this size within a limit that the
configuration cannot raise. The sign-off command's check itself was not changed, rerun with
other limits or tested.

The own check that stands in
----------------------------

``scripts/mutant_trace.sh`` (``make mutant-trace``, also in ``make test`` and among
``make signoff``'s own checks) puts each survivor into a scratch copy of the RTL with a
patch from ``tests/cases/mutants/``, made by editing a copy of the RTL at commit c499141
and taking the diff:

- 9, 18 and 30: the register leaves its reset block and loads its next value at every edge,
  in reset too, as a register that is never reset does;
- 24: bit 1 of the lane enables' OR is ORed with 1;
- 25: ``enable & product_part`` becomes ``enable & 1'b1``;
- 27: ``u_fifo_read_reset`` alone gets a first stage without reset, through a parameter of
  ``rfc_reset_sync`` that only the patch adds.

It builds the locked bench with Verilator on the unchanged RTL and on each patched copy,
with the bench's SRAM models, the kit's clock gate model and ``tests/mutants/port_trace.sv``
bound into ``rfc``, which writes every output port at each falling edge of ``core_clk``. It
runs the twelve runs of ``design.json`` from an all-zeros and an all-ones start. A patch
passes when each of its 24 runs passes as the bench judges it and its trace equals the
unchanged RTL's line by line.

Random starts are left out: the bench judges the ports from time 0, and in Verilator an
asynchronous reset that is low from the start acts only at a clock edge, so from a random
start (``+verilator+rand+reset+2``, seed 1) the unchanged RTL failed the port rule
"mbist_fail high without mbist_done" at 12.5 ns in eleven runs.

Runs
----

On the build machine, 4 threads, beside release run 1.4.4:

- ``scripts/mutant_trace.sh tests/cases/mutants/*.patch``: FAIL, 2 min 6 s. The caught
  mutant 0 (``tests/cases/mutants/caught_00.patch``, ``metric_entry != 8'd255`` stuck at
  1, caught by the bench run ``impulse``) fails ``impulse`` from zeros, so the check fails on
  it; the six survivors are EQUAL in 24 runs each.
- ``make mutant-trace THREADS=4``: PASS, 2 min 4 s, the six survivors EQUAL in 24 runs
  each.
- A probe, not committed: counters bound into ``rfc_osc_bank`` and ``rfc_complex_multiply``
  in the runs ``idle``, ``partial`` and ``full``, to see that patches 24 and 25 change
  something inside. Lane 1's enable was high in 0, 0 and 124,845 cycles unchanged, and in
  53,548, 124,260 and 160,719 cycles with 24; ``product_q`` changed in 498, 1,097 and 4,702
  cycles unchanged, and in 499, 1,193 and 6,853 with 25. The lost resets were not probed.

What it shows and what it does not
----------------------------------

In the bench's runs no output port of the block differs in any ``core_clk`` cycle with any
of the six survivors, from either start. That is what the arguments in the run records
(Report order on the status port; Release run 1.4) say, and it is a simulation of those
runs, not a proof under all inputs. Other starts, other stimulus and reset released with
no clock edge are not covered. The patches are the project's reading of the command's
mutation text, not its own mutated netlist.
