Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and had
only the requirements and the plan. Each finding below was shown with a failing case,
and the plan was changed. A second reading of the plan (cases S1 to S6) came later and
was handled the same way. A row stays open until the test or run named in it exists
and passes; the state column gives where it stands.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 20 10

   * - id
     - failing case
     - severity
     - fix
     - test or run
     - state
   * - R1
     - A carrier off a multiple of 4 kHz turns 180 degrees a symbol at 7.0500 MHz. Complex smoothing with weight 1/8 scales it by 0.067 while noise drops 11.8 dB, so a carrier 20 dB over the noise is never acquired.
     - high
     - Entries hold the newest complex residual and a smoothed power. Search and floor use the power. Updates turn the residual by the component's phase step and the feedback age.
     - Model test with carriers at 180 and 99 degrees a symbol; bench run ``full``.
     - closed: model tests pass; bench ``full`` bit-exact
   * - R2
     - A registered ``fft_ready`` makes the block decide cycle 1 without knowing whether cycle 0's sample was taken, so a held valid duplicates samples.
     - high
     - ``fft_ready`` and ``stat_ready`` reach only the load enable of a two-entry output buffer. ``tone_ready`` is registered with a two-entry buffer behind the input register.
     - Bench run ``backpressure``: random ready on both outputs and random tone gaps, every sample checked once.
     - closed: bench ``backpressure`` passes
   * - R3
     - A tracked carrier with a zero update still had its full image subtracted, so the search found the negative image and the cancellation swung on and off.
     - medium
     - The whole fitted image of the present residual estimate is subtracted, and the loop gain is applied only to the oscillator update (see S2).
     - Model test with steady carriers, residual bounded after settling; bench run ``full`` bit-exact against the model.
     - closed: model test and bench ``full`` pass
   * - R4
     - Twelve equal carriers half a tone off the grid leave peak over mean at 8.6, so a threshold of 10 times a plain mean floor accepts none.
     - medium
     - The floor averages tone power clipped at a multiple of the previous floor.
     - Model test with 2 x ``LANES`` equal carriers at half-tone offsets, all acquired; bench run ``full``.
     - closed: model test (six carriers at ``LANES`` = 3) and bench ``full`` pass
   * - R5
     - The live-to-held copy and a feedback merge meet on the single-port live macro, so the held copy is torn, and a refit can use one feedback twice.
     - medium
     - Merged-symbol count. The copy runs only between merges with ``tone_ready`` low, and a refit runs only if the count moved.
     - Bench runs ``config`` and ``backpressure`` with feedback and packets at varied phases, bit-exact; RTL assertion that no copy overlaps a merge.
     - closed: bench ``config`` and ``backpressure`` pass; copy and merge assertion in the tone model
   * - R6
     - ``fft_ready`` held low for 13,000 cycles leaves no free arm at the next symbol, and no rule chose between overwrite, overflow or a cut symbol; long stalls also starved a refit that ran after the output.
     - high
     - A symbol that finds no free arm is dropped whole and counted. The refit starts at a fixed symbol-timer phase.
     - Bench run ``stall``: whole symbols only, ``DROPS`` read back, refit on time.
     - closed: bench ``stall`` passes
   * - R7
     - A core reset alone in mid-output restarted the core's sample count at an arbitrary sample, so every later FFT frame was offset.
     - high
     - AFE-side symbol counter that runs through a core reset, 17-bit FIFO word with a first-sample flag, realignment by request and acknowledge.
     - Bench runs ``core_reset``, ``afe_reset`` and ``realign``; crossing check in the whole sign-off run.
     - closed: bench runs pass; the whole sign-off run's crossing check passed on the routed netlist (run record: First layout of the full design)
   * - R8
     - A core reset ends while the FFT is mid-packet, and the parser takes a tone value as a header, so tone data becomes register writes.
     - high
     - Bit 31 marks a header and is clear in payload words. After a reset, an unknown tag or a bad length the parser drops words up to the next header, writes nothing and counts the event.
     - Bench runs ``malformed`` and ``core_reset``; mutants on the parser.
     - bench runs pass; mutants 23 of 30 (pending)
   * - R9
     - Gate-level runs start memories random or all ones, and the first refit reads a live model that nothing wrote, so netlist runs cannot match the model.
     - medium
     - Both tone macros are cleared after every core reset and after BIST, and the model starts from zero.
     - Sign-off gate simulation from random and all-ones starts; four-state Icarus run with no unknown control output after reset.
     - closed: the whole sign-off run's gate simulation passed every bench run on the synthesized and the routed netlist from three random starts and from all ones (24 items); the four-state Icarus run passes on the RTL and on the routed netlist (run record: First layout of the full design)
   * - R10
     - BIST started in mid-traffic switched the macros' internal clock while functional enables were active, and left the kernel and window tables at the background pattern.
     - medium
     - Ports behave as in core reset during BIST. Enables are quiet one cycle either side of each ``A_BIST_EN`` change. Afterwards the arms are discarded, the model cleared, and the tables marked not loaded until reloaded.
     - Bench run ``bist`` in mid-traffic with a pass and an injected fail; RTL assertion on the enables.
     - closed: bench ``bist`` passes; enable assertion in every SRAM wrapper
   * - R11
     - With ``LANES`` = 3 the same idle floor is 20% of full load and partial load 44%; two components left in different lanes cost at least 0.41 of full load.
     - high
     - Components are packed two to a lane, with at most one half-used lane. A per-unit power budget from the first synthesis.
     - Power on idle, partial and full-load activity, placed and then routed; bench run ``partial`` with releases that leave components scattered.
     - open: packing in RTL and model; in release runs 1.4.3 and 1.4.4 (the same layout) idle is 0.307 and partial load 0.543 of full load (4.572, 8.082 and 14.895 mW), after the three attempts of release 1.4, and stays in ``signoff/pending`` (run records: Release run 1.4, Release run 1.4.4); on the second routed netlist it was 0.330 and 0.545 (first: 0.470 and 0.635), the flow's clock tree and repair cells taking 2.68 mW of the 5.81 mW at idle (run record: Second layout of the full design)
   * - R12
     - SRAM inputs need about 1.0 ns of hold at the slow corner; a balanced tree misses by about 0.8 ns on some 3,000 macro input pins.
     - medium
     - Every macro clock pin leaves the tree at least 1.1 ns (slow corner) ahead of its registers.
     - Placed and routed timing at both corners, hold on macro pins reported.
     - closed for both layouts: every macro clock pin leads the registers around it by at least 1.514 ns (first layout) and 1.625 ns (second) at the slow corner with extracted wires (``make report-clock``), and hold is met at the fast corner in each whole run (run records: First layout of the full design; Second layout of the full design)
   * - R13
     - Mirroring arm A about the diagonal rotated arm B by 90 degrees, laying its Metal4 supply stripes along the Metal5 straps and its pins against their preferred direction.
     - medium
     - No macro is rotated. Arm B is stacked like arm A against the right edge of LR.
     - Floorplan check in CI for macro orientation; grid and macro checks of the whole sign-off run.
     - closed: floorplan check passes on the placed design; the whole sign-off run's grid and macro checks pass on the routed design (run record: First layout of the full design)
   * - S1
     - The floor starts at zero after reset, the clip is a multiple of zero, so the floor stays zero, every noise peak passes the threshold, all slots fill with noise, and idle is never reached. A run of all-zero feedback does the same later.
     - high
     - The clip level is the larger of the floor times 2\ :sup:`CLIP_SHIFT` and ``FLOOR_MIN`` (reset value 16).
     - Model tests from reset and after all-zero feedback; bench run ``idle``.
     - closed: model tests and bench ``idle`` pass
   * - S2
     - The search read the smoothed power, which subtraction leaves unchanged, so it found a fitted carrier again and filled every slot with it; with gain on the image, most of a residual stayed to be found again.
     - high
     - The search metric is the smaller of the smoothed and the present power of the held residual, the whole fitted image is subtracted, and the gain applies only to the oscillator update.
     - Model test that a carrier is not found twice; bench run ``full``.
     - closed: model test and bench ``full`` pass
   * - S3
     - A window-table packet waited for prefix storage, which waited for ``fft_ready``, which an FFT may hold low until ``tone_ready`` rises: both blocks hang.
     - high
     - The output uses the window macro only in the first cycle of each sample slot; packet accesses take the second and never wait for the output.
     - Bench run ``config`` with an FFT whose ``fft_ready`` follows ``tone_ready``.
     - closed: bench ``config`` passes
   * - S4
     - BIST started in mid-symbol withdrew an offered sample and resumed with a new symbol that the FFT, framed by position, took as a continuation.
     - high
     - BIST starts only after the current output symbol and any status word in flight are taken; no new output starts meanwhile.
     - Bench run ``bist`` started in mid-symbol.
     - closed: bench ``bist`` passes
   * - S5
     - Feedback carries no symbol number, so a residual delayed by a stall was turned by the stated delay, not its true age; at 180 degrees a step the correction had the wrong sign.
     - high
     - A queue of output symbol numbers, one taken per feedback symbol (impulse-flagged ones too); the rotation uses the true age, and residuals older than ``MAX_AGE`` are not used. The gain is set for the longest accepted age.
     - Model test with a residual older than ``MAX_AGE``; bench runs ``stall`` and ``backpressure``.
     - closed: model test and bench ``stall`` (age 3 in ``config``) pass
   * - S6
     - The refit committed parameters by the symbol timer while a stalled symbol was still being output, so its tail got the next symbol's waveform and phase.
     - high
     - Parameters and start phase are stored with each arm and loaded when that arm's output starts; the start phase advances at every boundary, dropped symbols included.
     - Model test under a long stall; bench run ``stall``.
     - closed: model test and bench ``stall`` pass
   * - M1
     - Found by the reference model. A component's frequency on the 1/8-tone grid leaves a carrier at 7.0500 MHz (tone 1,634.78) drifting 13 degrees a symbol against its oscillator; it was cancelled by 1.8 dB, and a carrier 1/16 tone off the grid was made 2 dB worse.
     - high
     - A 23-bit frequency word with a fine offset, a 24-bit phase, and a frequency step in each refit (plan, Refit step 9), with ``FREQ_SHIFT`` = 7 chosen from the model's loop study.
     - Model tests at 7.0500 MHz and 1/16 tone off the grid, ages 2 and 3, below -30 dB; bench ``full`` with both carriers.
     - closed: model tests and bench ``full`` pass
   * - M2
     - Found by reading the RTL against the interface. While BIST waited for the output symbol, the status port and parser were frozen, so a second register read stalled ``tone_ready``, and an FFT whose ``fft_ready`` follows ``tone_ready`` never let the symbol end.
     - high
     - Both ports run until BIST starts, and BIST starts only between packets, with no status word waiting; no word taken is discarded.
     - Bench ``bist``: five register reads while BIST waits, with ``fft_ready`` following ``tone_ready``; it hangs on the old design.
     - closed: bench ``bist`` passes

Closure changes
---------------

The arm read register and the load-following clock gates (plan, Sample buffer and output
and Clock gating) change the architecture, so the changed plan sections were read the
same way before their RTL was written, by a reviewer who had no part in them and had
only the requirements and those sections. The arm register held in every case worked
(output start, steady output, stalls of one to three cycles at each sample of a word,
the macro change from word 511 to 512, the last word, the arm switch); the faults are
below.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 20 10

   * - id
     - failing case
     - severity
     - fix
     - test or run
     - state
   * - C1
     - A window pipeline clocked only while the entering sample is in range keeps the symbol's last sample (F = 640, W = 64) for good, so the arm is never freed; an out-of-range sample through a shorter bypass overtakes the one before it.
     - high
     - Each sample carries an in-range flag down the pipeline, stages load their arithmetic behind a flagged sample, and every sample takes the same number of stages.
     - Bench run ``config``: symbols at F/W of 640/64, 600/32, 1/1, 300/0 and 256/256 against the model; in every run, a check that each symbol's output starts within 64 cycles of its boundary and that unsubtracted samples leave in input order.
     - closed: bench passes; each check failed on a wrong expectation and on scratch RTL with the two faults of the finding. The RTL was not changed: its window stages advance for every sample.
   * - C2
     - The budget's units summed to 0.95 mW of floor against the 0.9 mW that partial load allows, before the clock tree; gating that helps only idle does not move the binding ratio.
     - medium
     - The budget is set per unit at idle, partial and full load and sums to both limits (plan, Power budget).
     - Power ratios on the routed netlist, by unit and workload.
     - closed for the plan; the figures of each run are in its record
   * - C3
     - With the gates' test enable from ``scan_en`` or ``test_mode``, capture forces every gate on, and BIST clocked every wrapper in every cycle, so a stuck gate enable passes both.
     - medium
     - Test enable from ``scan_en`` alone; a wrapper register is clocked only after a read of its own macro, BIST reads included.
     - Floorplan check (every gate's test enable from ``scan_en``); BIST bench runs with a fault in each macro. No ATPG run exists to count the enables as detected.
     - closed: the floorplan check passes (all 213 gates on ``scan_en``) and the bist run detects a stuck bit in every macro; no ATPG run
   * - C4
     - Read enables decoded from the symbol timer would read the next word early under a stall of ``fft_ready``; one more register in the request path costs a cycle a word (19,872 cycles a symbol).
     - medium
     - Reads come from the output word counter on the transfer of sample 2, through exactly one register to the macro; the arm register selects the wrapper that loaded, not the word counter.
     - Bench run ``backpressure`` (random ``fft_ready``); bench figure of cycles a symbol; RTL assertion that exactly one wrapper of the draining arm loaded before the arm register.
     - closed: bench passes with the assertion, 17,664 cycles a symbol
   * - C5
     - The budget's text gated the packing register only on the cycles that move a word, which would lose samples 0 to 2 of each word.
     - low
     - Each 16-bit quarter loads with its own sample, as the RTL already does; the text was corrected.
     - Every bench run compares each sample.
     - closed: bench passes
   * - C6
     - Partial load assumes both components in one lane; slots 1 and 2 left after slot 0 is freed would take two lanes.
     - low
     - None needed: the refit's release rule (plan, Refit) moves the active slot of a half-used lane into the freed slot. The reviewer had not been given that section.
     - Bench run ``full`` and the partial-load run.
     - closed: no fault

Packing register per arm
------------------------

Commit 1ca3266 gives each buffer arm a packing register of its own, loaded only while its
arm fills, in place of one register whose output was gated to both arms by ``fill_arm``.
It went in without a review of its own, so we read it afterwards against the plan (Sample
buffer and output, Latency, Memory BIST, Clock gating, Floorplan) and the testbench, and
worked its cases through: arm fill, the loads at a symbol boundary, realignment, an AFE
reset, a core reset or BIST during a fill, and scan.

Its timing aim holds. Release run 1.1 carries this RTL, and in its whole sign-off run every
arm write-data pin is driven from a packing flop through buffers alone. The worst setup
slack into such a pin is +2.256 ns and into a packing register +4.507 ns at the slow corner,
and hold on those pins is at least +0.300 ns at the fast corner. Its aim on transitions
does not hold (P1).

We ran the following for this review, beside reading the sign-off reports of the release
run of the closure flow and of release run 1.1:

- ``signoff run --only bench`` on a clean copy of commit e06dc4c. It passed 16 of 16 items
  with 17,664 cycles a symbol, a latency of 27 cycles over one symbol, a refit of 2,571
  cycles and a worst-case refit of 3,560 cycles, the figures from before the change.
- The same bench with a probe module bound into the sample buffer, which counts packing
  loads outside their arm's fill and the boundary cases that each run reaches.
- The same bench on copies with one change each to the packing logic: four faults, the fix
  of P2, and the assertion of P2 with and without that fix. Also on a copy whose ``realign``
  case the model regenerated with a second realignment.
- The floorplan check, and the write-data item proposed in P1, on the placed database of
  release run 1.1, read only.

The probe and the copies are not kept in the repository. Mutants, coverage, gate
simulation, equivalence, power and the layout flow were not run again, and no fix was
tried in layout. The power effect of this change alone was not measured, because release
run 1.1 also changed the tie cells, the macro input buffers and the clock tree.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 20 10

   * - id
     - failing case
     - severity
     - fix
     - test or run
     - state
   * - P1
     - Nothing in the flow places the packing registers, and global placement leaves half of each far from its stack. In the final layout of release run 1.1, quarters 0 and 1 of arm A's register lie 790 to 900 um on average from arm A's stack (at most 1,311 um), and quarters 2 and 3 of arm B's lie 570 to 650 um from arm B's, so 60 of the 128 flops are beyond 200 um. Arm write-data pins over their 0.595 ns slew limit went from 5 in the release run of the closure flow to 30, all of them on those quarters. Arm macro pins of any kind over the limit went from 18 to 38 (sign-off slew reports, slow corner, mode ``func``).
     - medium
     - Place each arm's packing flops, found as the flops behind its ``A_DIN`` pins, in the rows beside its stack, as the floorplan stage does for the read registers. Hold them there with a floorplan-check item that allows at most 200 um from the stack.
     - Floorplan check item "every arm write-data flop within 200 um of its stack": it fails on the globally placed database of release run 1.1 (60 flops, the farthest 1,307 um) and passes on the same database after the global placement stage's move of the write-data flops (0 flops, 0 um). Electrical check of release run 1.2.
     - fixed in the flow: global placement moves each write-data flop to the centre of the pins it drives; the check item is in the floorplan check
   * - P2
     - A symbol that finds no free arm keeps ``fill_arm`` at 0, and its samples still load quarters 0 to 2 of arm A's packing register. Arm A's write-data nets then toggle down its stack while it is full or draining, against the plan (Clock gating). Nothing is written, so the output is right. The probe counted 6,623 such loads in bench run ``stall``.
     - low
     - Qualify the quarter loads with the dropping flag. Add an RTL assertion that a packing register loads only while its own arm fills, apart from a symbol's first sample.
     - Bench run ``stall`` with the assertion: it stops at the first load of the dropped symbol on the present RTL. With the fix, all 12 runs pass and the figures do not move.
     - closed in commit f1bb557: the assertion stops the stall run on the unfixed RTL, and all twelve runs pass with the fix
   * - P3
     - A first sample loads quarter 0 of both registers, because its arm is decided in that cycle, so the register of the arm not taken changes at every boundary. Worked through, with no fault: that arm's last word reaches its macro at the second edge after its last sample, samples reach the core at least three cycles apart, and the arm is not written again before its next fill.
     - none
     - None needed.
     - Every bench run compares every sample with the model, and a sample of a symbol without subtraction with its own input sample. The probe saw 3 to 10 changes of arm at a boundary in each run. Four faults in the packing loads each fail all 12 runs: quarter 0 without the first sample in either arm, quarter 1 loaded for the wrong arm, and quarter 3 loaded on the other arm's write.
     - closed: no fault
   * - P4
     - A fill cut by a realignment, an AFE reset or BIST leaves a partly packed word in its register. Worked through, with no fault: that word is never written, and the next first sample starts a new word in whichever arm it takes. A release after which the same arm is taken again is in no bench run.
     - none
     - None needed. A second realignment in the ``realign`` case, while the other arm is still being output, would add the missing release.
     - Bench runs ``realign`` (a release with a change of arm), ``afe_reset`` (the AFE lost during a fill), ``bist`` (BIST starting during a fill three times) and ``core_reset``. The ``realign`` case regenerated with the second realignment passes.
     - closed: no fault; the case change is offered
   * - P5
     - The change adds 64 flops and four register-group gates. Each flop must become a scan flop on a chain of its own clock, and each gate's test enable must come from ``scan_en``.
     - none
     - None needed: the floorplan stage replaces the flops and moves every gate's test enable by query, not by name.
     - Floorplan check on the placed database of release run 1.1: all 7,887 flops are scan flops on the 8 chains, and 217 of 217 gates take ``scan_en``. Scan shift through the eight chains of its final netlist, whose chain list holds all 128 packing flops (run record: Release run 1.1).
     - closed: no fault
   * - P6
     - The README's table of changes, like the commit, gives 18 arm macro write-data pins over the slew limit in the release run of the closure flow. That run's sign-off slew report lists 18 arm macro pins, of which 5 are write data. The others are address, BIST and read-enable pins.
     - low
     - Correct the README row to 18 arm macro pins, 5 of them write data.
     - Sign-off slew report of the release run of the closure flow (slow corner, mode ``func``).
     - closed: README row corrected

While reading the scan side we also saw that ``rfc.v`` drives every root gate's test enable
from ``scan_en`` or ``test_mode``, where the plan (Clock gating, and C3 above) has
``scan_en`` alone. The floorplan stage reconnects every gate to ``scan_en``, and the
floorplan check confirms it, so only an RTL simulation in ``test_mode`` differs from the
netlist. It predates this commit and is not entered above.

Noise floor add a cycle later
-----------------------------

Commit ac6257d registers the tone model's clipped power in the merge write cycle and adds
it into the floor's sum in the next, so the live floor, the symbol and ``MERGED`` load one
cycle later. We read it in a clone of its own, separately from its writing, against the
plan (Tone model), the interface note and the testbench, and ran:

- ``signoff run --only lock,design,bench,mutants,coverage`` on the change and on its parent
  80cf122, one after the other. Both passed with the same bench figures (17,664 cycles a
  symbol, latency 27, refit 2,571, worst refit 3,560), mutants 26 of 30 and 20 of 20 with
  the same draw and the same survivors, and coverage 99.72% of lines and 97.20% of
  branches (97.19% before). The new lines and branches are all reached.
- A module-level testbench that drives the old and the new tone model from one packet
  script, with a copy requester modelled on the refit engine, over 40 seeds and two sweeps.
- A k-induction proof at depth 12 of the new control's properties, with the macro's read
  data, ``clear_start``, the copy request and the packet inputs left free.
- The bench on a copy whose floor loads with the last write instead of after the last add.

The floor value, the count and every live-model write are the same as before in all 40
seeds, and merges are accepted in the same cycles. The module bench, the proof and the
mutated copy are not kept in the repository. No synthesis or timing was run for this
reading; the release run of the change gives its timing.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 15 10

   * - id
     - case
     - severity
     - fix
     - test or run
     - state
   * - N1
     - A copy that waits for a merge starts one cycle later, so the existing one-cycle race between the copy and a TONES header that arrives as the merge ends moves with it. In that cycle the old design copies first and the new one merges first, which changes the held floor, its symbol and the next report. Module bench: the gap sweep moves the copy start from 783 to 784, and 4 of 40 seeds give a different copy snapshot (2 of them this race).
     - low
     - The interface note says which goes first in that cycle is free (Conflicts on one resource, TONES packet while the refit copies the live model).
     - Module bench, gap sweep and 40 seeds.
     - closed: order stated as free
   * - N2
     - ``FLOOR_LO``, ``FLOOR_HI`` and ``MERGED`` change one cycle later, and the interface note did not say what a read during a merge returns, nor that the two floor halves can straddle an update.
     - low
     - A conflict row for register reads during a merge, with the cycle of the update and how firmware reads the pair whole.
     - Module bench, 20 seeds: the new floor and count are the old ones one cycle later, with no other difference. No top-level read in that cycle was run.
     - closed: interface note row added
   * - N3
     - ``clear_start`` now drops a finishing packet from ``MERGED`` one cycle later than before. At the top level ``clear_start`` is the end of a BIST run, during which the packet port is held, so no merge is in flight then.
     - info
     - None needed.
     - Module bench, clear sweep; the top-level argument is read from ``rfc.v`` and the BIST controller, not simulated.
     - closed: not reachable
   * - N4
     - The first assertion of the change (no pending add meets the first word's clear) follows from ``merge_ready`` and ``stage_d_valid`` alone, so it cannot fail, and the comment credited ``add_pending`` in ``pipe_busy`` with it. The hazard that the change brings is the floor loading while an add is outstanding.
     - info
     - Comment corrected, and an assertion that the floor never loads while an add is pending, for simulation only, so that the netlist of the release run stays the one synthesized from ac6257d (the synthesized netlist is byte for byte the same).
     - The proof holds the new property. The bench fails in every run at the new assertion on the copy whose floor loads with the last write, and passes 16 of 16 on the change.
     - closed
   * - N5
     - ``clipped_hold`` has no reset.
     - none
     - None needed: it is read only under ``add_pending``, which is reset and set by the same write that loads it.
     - Four-state reset check on the RTL passes (its stimulus has no TONES packet); no unknown value reached the floor in the module bench's four-state runs.
     - closed: no fault

Clock roots and stream gating
-----------------------------

This change of the power release adds root gates for the buffer's write and read sides, the
register file and BIST, moves the lane roots to ``core_clk``, widens the wake terms of the
tone model, refit, output and packet roots, gates more register groups, keeps the SRAM
wrapper pins still outside their accesses, closes review P2, and adds simulation checks that
no unit loads while its root is closed. We read the RTL change from 4e0dd84 against the plan
(Clock gating; Clocks, resets and test; Sample buffer and output; Memory BIST), the interface
note and the testbench, and worked these cases through it cycle by cycle: a sample in the
cycle a root closes, the FFT taking a symbol's last sample with no sample arriving,
back-to-back symbols with one dropped, an AFE loss taken one cycle late, repeated
realignment, BIST started in mid-traffic and restarted, a core or AFE reset alone and the
first access after it, a register write in the cycle after the register root closes, tables
loaded and cleared, and the clearing cycle after each one-cycle pulse (boundary, drop,
queue push, realignment, BIST request, clear of counters, table loaded, BIST end, overrun,
lost report). Every one of them finds its root open, except for the single case in the table.

We ran:

- ``signoff run --only design,bench`` on the change. All 16 items pass, with 17,664 cycles a
  symbol, latency 26, refit 2,569 and worst refit 3,559.
- ``make xcheck``, which passes with no unknown output after either reset alone or both.
- The bench on a copy with ``start_symbol`` taken out of the write root's wake. The full run
  stops at the write root's check in the sample buffer at 15,479 ns. So the immediate
  assertions run in the bench's simulator, and W1's check is active in all twelve runs.
- A probe of every register below one of the 13 root gates, on a flattened copy of the RTL
  in all twelve runs. It reports each cycle in which a register's next value differs from
  its present value while its root is closed. On 4e0dd84 it finds the lost output-path loads
  that this change fixes (for example ``outstanding``, ``first_1`` and ``arm``), so the probe
  does find missed loads. On the change it finds only the case below, registers that run
  freely and stop by design (``second_cycle`` and the tone model's ``phase``), and registers
  that keep stale values that are never read before they load again (lane pipelines, each
  wrapper's ``loaded`` flags and BIST range delays).
- A copy in which every root gate is open, run in step with the change. Its ports differ only
  where a window-table packet access waits for its half of the sample slot, because the
  output clock's two-cycle phase depends on how long that clock was stopped. The interface
  note gives no cycle for that access, and the bench passes both ways.

No mutants, coverage, scan shift simulation or synthesis were run, and the probe and copies
are not kept in the repository. The two shifts that the ports show keep the interface note's
rules. The refit ends two cycles sooner, and only its end before the next boundary is
specified. The latency is 26 cycles over a symbol, against the limit of 64, and the report
timing and the output rate are unchanged.

W1 is answered by the RTL apart from G1. Each root's enable is decoded a cycle ahead with its
clearing cycles. The arm states and arm A's reads sit under the read root, which is open
while an arm is full or drains. The enable flops and synchronizers are ungated, and the
checks run in all twelve runs. W5 is answered as far as the RTL goes. Each lane gate is a root
on ``core_clk`` with its enable flop beside it, decoded one cycle ahead from the next values
of the lane's activity and ``scan_en`` as test enable, and the lane check passes in all twelve
runs. Each lane's branch power before and after belongs to the release run's power report.
With ``scan_en`` as the only test enable, a capture cycle in ``test_mode`` clocks each group by
its own enable flop, as the plan says. We found no fault there, but it was read only, not
simulated.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 15 10

   * - id
     - failing case
     - severity
     - fix
     - test or run
     - state
   * - G1
     - A refit that is abandoned while its serial multiply runs leaves the multiplier shifting with the refit root closed. In the bench's afe_reset run, from 851,253 ns, the refit engine is in ``STATE_IDLE`` with ``refit_busy`` low, so ``refit_enable`` is low. Yet ``serial_multiplier`` is 0x002, so ``serial_busy`` asks its group to load in every cycle, and it does not load for 15,994 cycles, until the next refit start. The root check does not see this, because its refit terms leave out ``serial_busy``. Nothing is seen at the ports, because the next refit loads the multiplier in ``STATE_AGE`` before ``STATE_THRESHOLD`` or ``STATE_FRACTION`` reads its busy flag or product. 4e0dd84 does not show the case in that run.
     - low
     - Add ``serial_busy`` to the refit root's wake terms and to its check, which keeps the root open for at most 12 more cycles. The other way is to clear ``serial_multiplier`` when a refit is abandoned or released.
     - afe_reset bench run with the extended check. The register probe over the twelve runs.
     - fixed in commit 39488a0 (the multiply's busy flag joins the refit wake and check): the afe_reset run stops at the refit check without the wake term, and all twelve runs pass with it

Power release plan
------------------

The plan of the power release was read before work began by a reviewer with no part in
it, against the requirements, the plan, the record of release run 1.3 and its power ratio
report. Each finding below was checked against the RTL, the report or the Liberty that it
cites, and the plan of the release was changed. The test or run that answers each is named in
the table.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 15 10

   * - id
     - failing case
     - severity
     - fix
     - test or run
     - state
   * - W1
     - Root enables decoded a cycle early from the sample stream miss loads below them: the arm state that clears on the FFT's acceptance of a symbol's last sample in a cycle with no sample arriving, arm A reads that follow the output's ready, and the clearing cycle after one-cycle pulses (realignment, BIST request, tables loaded or cleared).
     - high
     - Each root's enable is the one-cycle-early OR of every group enable below it, with the clearing cycles. Groups that follow a handshake sit under a root that is open for the whole window, or on the trunk. Enable flops and synchronizers stay ungated. A simulation check in the RTL stops a run when a group below a closed root would load.
     - All twelve bench runs with the checks; the review Clock roots and stream gating; mutants.
     - closed: all twelve runs pass with a check on every root, each check seen to stop a run with one term taken out (commits 4bbd524, cae422c, 7e6b017, 39488a0); the review Clock roots and stream gating found G1, now fixed; mutants 24 of 30 and 20 of 20, two new survivors argued (run record: Release run 1.4)
   * - W2
     - The floor bound F <= L/3 from lane 0's cost does not fit the measured totals, because the lanes cost 4.00, 3.80 and 3.59 mW and the refit and tone model differ by workload, and lane 2's branch was taken to cost 0.535 mW at idle.
     - medium
     - Targets from each run's three totals: the cut common to all three workloads is at least (P - 0.4 U) / 0.6. A budget per unit in all three workloads.
     - The plan's Power budget, with the floor account of release run 1.3 and the power ratio report of each step and of the release run.
     - closed: targets from each run's totals in the plan (Power budget), with the floor account of release run 1.3 and a budget per unit; lane 2's branch was a naming fault of the report, not of the tree; ratios per step and in release run 1.4 (0.318 and 0.551) in its run record
   * - W3
     - Register insertion near 2 ns cannot give the 1.1 ns macro lead, because the farthest macros are about 2.6 mm of route from the clock pin. Registers held at 2 ns bring back R12's hold misses on the macro inputs.
     - high
     - Insertion follows from the lead: the latest macro clock pin plus 1.1 ns. Macro branches are repeated spurs, and one balancing chain sits ahead of the register side.
     - The clock-tree stage's lead, macro-input hold and cross-L reports; the clock report of the release run.
     - closed: the clock-tree stage puts the registers 1.5 ns after the latest macro clock pin; release run 1.4 has a least macro lead of 1.357 ns extracted, hold +0.074 ns at the fast corner over every endpoint, macro inputs included, and setup across the parts of the L reported by the stage
   * - W4
     - Removing repair buffers because calibrated estimates no longer call for them reopens release 1.3's closure miss (nets detoured around macros, -5.5 ns and 91 slew pins at global route).
     - medium
     - Remove a buffer only where the global-route wires show that the net passes without it, keep the global-route repair round, and calibrate the wire RC per layer and net class again after the clock rebuild.
     - Estimated against extracted slack on the worst 100 paths; the route stage's and the ECO's repair counts in the release run.
     - open: the calibration was repeated on release run 1.4.2's extraction after the clock rebuild (run record: Wire RC calibration after the clock rebuild): the clock wires had been estimated at 1.54 times their extracted capacitance at placement and now at 0.989, the signal wires at 1.15 and now 1.028, and the global-route estimate reads the worst 100 paths 0.003 ns pessimistic on average; the global-route estimate still puts the clock nets at 1.55 times, since one value per layer serves both net classes. Release run 1.4.3, the first layout with these values, ended with setup +0.199 ns and hold +0.091 ns after 101 ECO-repaired cells in two passes, 319 hold buffers at the clock tree stage against 610, and cell area 2.3% lower (run record: Release run 1.4.3); W4 stays open for the global-route estimate of clock nets. Release run 1.4.4, the same layout, read the worst 100 paths on its routed database: the placement estimate 0.069 ns optimistic on average, the global-route estimate 0.047 ns pessimistic with the clock nets at 1.569 times their extracted capacitance, and a fit on its extraction within 1.1% of the committed wire C of both net classes (run record: Release run 1.4.4). Before that: release 1.4.1's route stage no longer buffers wires by length (commit 28cdd2c), which is a change of the repair's rule, not a removal net by net on the global-route wires as the fix asks; its global-route repair round stays. Release run 1.4.1 put 168 route buffers in place of 3,145, ended the route stage at -0.194 ns (release run 1.4: -0.075 ns), and was at +0.048 ns extracted before the ECO (-0.676 ns), which repaired 89 cells; the worst 100 paths read 0.003 ns pessimistic on average at global route (0.12 ns optimistic), and the clock nets 1.55 times their extracted capacitance, because the calibration was not repeated after the clock rebuild (run records: Release run 1.4, Release run 1.4.1)
   * - W5
     - Rebuilding every branch but the lanes' would leave their old branches (3.05 mW at full load) in full load and flatter the ratio. The bench's partial run uses lane 0 alone.
     - medium
     - The same tree and gating rules for every branch, the lanes' included. Each lane's branch power before and after, and the partial ratio with the costliest lane.
     - The power ratio report by branch and by lane in the release run.
     - closed: every lane gate is a root on ``core_clk`` under the same tree rules; release run 1.4's report gives each lane's branch (0.508, 0.452 and 0.429 mW at full load, against 0.745, 0.948 and 0.811) and the partial ratio with the costliest lane (lane 0, 0.551)
