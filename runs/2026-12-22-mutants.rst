Report order on the status port
===============================

The status port loads read responses and ingress reports into the two-entry status output
buffer. A pending second report word always goes first. Otherwise a flag (``report_turn``)
is set when a read response is loaded and cleared when a report is loaded, and while it is
set a pending report goes ahead of a waiting response. So once a report is pending, at most
one read response word is loaded before it. The interface note left the order of the two
kinds free, and with it a report could in principle wait behind read responses for a whole
symbol period. The note now gives the bound (Conflicts on one resource, and the due point
under Status words):

* once a report is due, at most one more read response word enters the buffer ahead of it,
  so at the port it follows at most the words that the buffer held then and one more read
  response;
* a report is due within 13 core cycles of the ``afe_clk`` edge that takes the first sample
  of the next symbol.

The 13 cycles follow from the RTL path. The FIFO write comes one ``afe_clk`` cycle after
the capture, and the first synchronizer stage takes it at the next core edge, at most one
core cycle later. From there it takes eight edges at most: the second synchronizer stage,
the FIFO read, the boundary flop, the refit engine's two report flops with one edge more
when its root gate is closed at the boundary, the status port's pending flag, and the load.
That is at most 28.306 ns plus nine core cycles, or 12.4 cycles, to the first edge at which
the report can be loaded. A probe into the status port, in a scratch copy of the bench that
was not kept, measured 10.57 to 12.35 cycles over the reports of all twelve runs.

Bench changes
-------------

* A monitor in every run finds the first sample of each symbol from the AFE stream, as the
  symbol counter does (every 8,832 samples, restarted by an AFE reset and by a
  realignment), and judges every report against the bound. It counts the read response
  words taken after the due point and allows the words that the buffer could hold then (two
  only if the word on the port was not taken at the edge before) and one more. A report with
  no first sample before it fails the run.
* The config run ends with a new case. The AFE stream goes on with zeros over two more
  boundaries, and 32 kernel MEM_READs are sent across each. ``stat_ready`` is low from 20
  samples before the first sample to 20 after it, so that two responses fill the buffer and a
  third waits while the report falls due, and then high in one cycle of four for 32 cycles,
  so that the report's first word enters the buffer behind a stalled word. Both reports must
  fall due with the buffer full, or the run fails.

In all twelve runs 86 reports were judged, and no read response went ahead of a report
besides the buffered words. The config run's two reports of the new case were due with two
words in the buffer.

Mutant 17
---------

The earlier record (Mutants after the first passing bench, section on stuck bits) took
mutant 17 to keep ``report_turn`` low. It does not. The mutant's line (76) and the mutated
netlist show that the drawn ``'~load_second'`` is the one in the next value of
``second_pending``. With it, the second report word is offered in one cycle only. If the
first word entered the buffer behind a stalled word, the buffer is full in that cycle, and
the second word is lost. No run before this change loaded a report behind a stalled word.
The new case does, and the config run now fails with a check that the bench already had::

    BENCH FAIL read response 2c0a0000 between the two words of a report (at 2922495.595 ns)

The change that the earlier record described, ``~load_second`` stuck at 0 on line 77 so
that ``report_turn`` stays low, is not in the draw. We made it by hand in a scratch copy of
the RTL and ran the bench. The new monitor fails the config run, and no other run::

    BENCH FAIL report 40016c20 (symbol 11) behind 4 read response words taken after it fell due, with at most 2 words in the buffer then (at 2922528.927 ns)

Runs
----

Both on the RTL of commit e06dc4c with the bench above, four threads:

    signoff run signoff/rfc.toml --only lock,design,bench,coverage -j 4
    signoff run signoff/rfc.toml --only mutants -j 4

.. list-table::
   :header-rows: 1

   * - figure
     - before (Mutants after the first passing bench)
     - after
     - bar
   * - mutants, all modules
     - 25 of 30
     - 26 of 30
     - 26
   * - mutants, control logic
     - 20 of 20
     - 20 of 20
     - 14
   * - lines
     - 99.62%
     - 99.72%
     - 90%
   * - branches
     - 97.01%
     - 97.19%
     - 90%
   * - simulation time of the twelve runs, one after another
     - 16.9 s
     - 17.1 s
     - 40 s

The mutants check still fails, with one item: ``nothing fails under the pending row
rfc:mutants: remove the row``. The row in ``signoff/pending`` is not removed with this
change.

Survivors
---------

The four survivors left change no port output in any run that the specification allows.
The arguments of the earlier record stand:

* 9, ``cooldown`` of the output path without reset, loads ``take``, which is 0 through reset,
  at every edge of a root gate that comes out of reset open;
* 18, the tone model's root gate enable without reset, is 1 from the first edge in reset,
  because the tone-model clear is pending from reset, and the synchronized reset lasts at
  least two edges;
* 24, the imaginary product register also loaded on real-part cycles, is read only two
  cycles after an imaginary issue, before the next real part reaches it;
* 28, stage 1 of the FIFO read-side reset synchronizer without reset, lets the read side
  leave reset one cycle early, while the write side is still in reset for about seven core
  cycles, so the FIFO is empty.

We ran the four-state reset check (``scripts/xcheck.sh`` on the RTL) on scratch copies with
9, 18 and 28 made by hand. Each ended with ``XCHECK PASS`` and the same cycle counts as the
unchanged RTL, because each flop is loaded with a known value at the first edge in reset,
and that check holds every reset for 12 ``afe_clk`` cycles with both clocks running. Mutant
24 has nothing to do with reset. In the mutants run all twelve bench runs pass with each of
the four, with random initial values. No check was added for them.

Not run
-------

* gate-level simulation of the new case (the sign-off command's gatesim check);
* a four-state run in which a reset is released with no clock edge while it is low, which
  could show 28 as an unknown read-side reset. That would be a simulation artefact, because
  the flop holds 0 or 1 and both release the read side while the FIFO is empty.
