Weisshorn-RFC plan
==================

Weisshorn-RFC cancels amateur-radio ingress in the receive path of the VDSL2 modem,
between the AFE interface and the DMT FFT. Each ingress is modelled as a few slowly
varying sinusoids. We fit them from the unused tones inside the notched ham bands, which
the FFT feeds back, synthesize them, and subtract them from the buffered time samples
before the FFT. The method is the parametric estimation and subtraction of "Design
Concept for the IIP Radiometer RFI Processor" (section 3, Parametric Estimation /
Subtraction), including its hold of the estimates through symbols that the feedback
flags as impulse-hit, and a detection threshold set as a multiple of the noise floor
(section 2 sets its blanking threshold the same way).

This note is the specification. The ports, packets, registers and status words are in
the interface note (Weisshorn-RFC interface). The block is implemented flat in IHP
SG13G2 and signed off at 120 MHz.

Names and sizes
---------------

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - top module and sign-off level
     - ``rfc``
   * - clocks
     - ``core_clk`` 8.333 ns, ``afe_clk`` 28.306 ns, asynchronous
   * - resets
     - ``core_rst_n``, ``afe_rst_n``, active low, asynchronous assert, synchronous release in their own domains
   * - modes
     - ``func`` (main), ``shift`` (both clocks 40 ns, ``scan_en`` = 1, ``test_mode`` = 1)
   * - oscillator lanes
     - ``LANES`` = 3, two component slots each, slots 0 to 2 x ``LANES`` - 1 (see Size)
   * - extended symbol
     - N\ :sub:`S` = 8,832 samples, 250 us, 30,000 core cycles
   * - FFT frame
     - N = 8,192 samples, tone spacing 4.3125 kHz
   * - tone model
     - 256 entries, entry e is tone ``TONE_BASE`` + e

Size
~~~~

The first synthesis of the complete RTL gave 42,973 cells (0.733 mm2 of standard
cells) at ``LANES`` = 3 and 49,945 (0.845 mm2) at ``LANES`` = 4, about 7,000 cells a
lane. ``LANES`` = 3 is the count in the accepted range nearest the planned 31,000
cells, so the block tracks six components. The count stays above the plan because the
plan's estimate had no per-arm parameter store and no frequency tracking, and the slow
corner needs Booth multipliers and Kogge-Stone adders; it is within the ceiling of
62,000.

Symbol timing
-------------

Samples arrive at 35.328 MS/s, one per ``afe_clk`` cycle while ``afe_valid`` is high.
One extended symbol is 8,832 samples, or 8,832 / 35.328 MHz = 250 us = 30,000 core
cycles. The output runs at one corrected sample every two core cycles, so a symbol
leaves in 17,664 cycles when ``fft_ready`` stays high. The other 12,336 cycles of a
symbol period are slack for back-pressure.

Symbol boundaries are counted on the AFE side. A counter of valid samples runs from 0 to
8,831; the sample taken at count 0 carries the first-sample flag. The counter keeps
running through a core reset. It restarts at 0 with the first sample after
``afe_rst_n`` is released, and with the first sample after a realignment request
reaches it. Each sample and its flag cross to the core as one 17-bit word through an
8-deep asynchronous FIFO.

The core side numbers input symbols. A flagged sample is a symbol boundary: it ends the
symbol being written, if any, increments the 16-bit symbol number, restarts the symbol
timer at 0 and starts a new symbol. The symbol timer counts core cycles from the last
boundary and stops at its largest value.

Sample buffer and output
~~~~~~~~~~~~~~~~~~~~~~~~

The buffer has two arms, A and B, each of five 512x64 macros. Four samples form a
64-bit word, sample 4w in bits 15:0 up to sample 4w+3 in bits 63:48. Word w of a
symbol (0 to 2,207) is at macro w / 512, address w mod 512 of its arm.

An arm is free, filling, full (complete, waiting for output) or draining (being
output). A symbol ends at the next boundary: there the filling arm, if it holds all
8,832 samples, becomes full, and the refit's parameters are committed to it. The new symbol then takes
a free arm; if neither arm is free the symbol is dropped whole, ``DROPS`` counts one,
and its samples are discarded. A filling arm that holds fewer than 8,832 samples at a
boundary (after a realignment or an AFE reset) is discarded and becomes free again; that
is not counted as a drop. With a continuous sample stream the boundary follows the
symbol's last sample by one sample period. Full arms are output in the order they
were filled. An arm becomes free when its last sample has been accepted by the FFT.

The output of a full arm starts as soon as no other arm drains. A full arm that waits
for a draining one offers its first sample at the FFT port 17 to 18 cycles after the FFT
takes the draining arm's last sample. Its samples leave in input order, one every two
cycles at most. Each passes the subtractor and the window fold (below) and enters the
two-entry FFT output buffer.

Read data reaches the output in three registers. The wrapper register at the macro pins
captures the word in the cycle after the macro's read. In the next cycle each arm
selects its own macro's wrapper register into an arm read register placed beside its own
stack, and only the draining arm's register loads. The two arm registers join in the
output sample register near the subtractor, so no path crosses the L within one cycle
and the select of ten 64-bit words never spans both arms. The next word is requested when
sample 2 of the present word leaves, as before; with one sample every two cycles the arm
register holds the new word in the cycle in which its sample 0 is due, and sample 3 of
the present word is kept aside as before. The first sample of an output is one cycle
later than without the arm register.

Latency
~~~~~~~

The first sample of a symbol waits longest: it is output only after the next symbol's
first sample has arrived, 8,832 sample periods (30,000 core cycles) after it.
Add the crossing (two synchronizer stages and the FIFO read, about 4 cycles), the
packing of the last word and its write (2 cycles), the buffer read, wrapper register
and arm register (3 cycles), the subtractor and window pipeline and the output buffer (about 8 cycles),
and the first output sample leaves about 30,017 cycles after it arrived, 17 over one
extended symbol of 30,000 cycles. The limit is 64. Later samples of the symbol wait
less, because the output runs faster than the input.

Refit timing
~~~~~~~~~~~~

The refit starts when the symbol timer reaches ``REFIT_START`` (16,000 after reset),
whatever the output is doing, and must end before the next boundary. ``REFIT_START`` is
compared with the timer as it stands, not as it was at the boundary, and at most one
refit starts in a symbol. Its results are committed at that boundary to the symbol that
ends there, the target symbol. A refit that has not ended at the boundary is abandoned:
the target symbol gets the previous parameters, ``OVERRUNS`` counts one, and the report
sets its overrun bit.

The FFT returns one TONES packet for every output symbol, in output order. A symbol
whose tones should not be used (an impulse hit, or a refit rate below one a symbol) is
answered with an impulse-flagged packet, so that the symbol-number queue stays paired
with the output. The feedback of output symbol m arrives some time after m's output. With ``fft_ready``
high, m is output during the first 17,700 cycles of symbol m+1, and an FFT that
returns its unused tones within the rest of that symbol period has them merged before
the refit of symbol m+2. The refit's feedback delay is therefore stated as two symbols,
and the loop gain below is set for it. The age of the feedback that a refit uses is
measured (symbol-number queue below), and the refit accepts ages of 1 to ``MAX_AGE``.

Oscillator synthesis
--------------------

Component slot s holds: active, entry e\ :sub:`s` (0 to 255), fine offset
delta\ :sub:`s` (-16,384 to 16,383, in 1/32,768 of a tone from the entry's tone), frequency
word ``freq``\ :sub:`s` (23 bits, unsigned), complex amplitude
A\ :sub:`s` = (A\ :sub:`I`, A\ :sub:`Q`) (16-bit each) and start phase
phi\ :sub:`s` (24 bits, in 2\ :sup:`-24` of a turn). The frequency word is the tone in
1/2,048 of a tone spacing, set to 2,048 x (``TONE_BASE`` + e) + (delta >>> 4) when the
component is created and moved with delta afterwards, so that ``TONE_BASE`` may change under
running components. With an FFT of 8,192 points the phase advance per sample is then
d = ``freq`` x 2\ :sup:`-24` of a turn, held exactly. Over one extended symbol the phase
advances by step = (8,832 x d) mod 2\ :sup:`24`. The kernel fraction of a slot is
f = clip((delta + 2,048) >>> 12, -4, 3), the nearest eighth of a tone. Delta carries four
bits below one unit of the frequency word, so that frequency steps smaller than one unit
add up instead of being lost.

A 1/8-tone frequency grid is not enough: a carrier 1/16 tone off the grid drifts 24
degrees a symbol against its oscillator, faster than the amplitude loop can follow, and
7.0500 MHz (tone 1,634.78) is 0.03 tone off it. The refit therefore also moves each
component's frequency (step 9 below).

The sine table has 1,024 points. The quarter table is
Q(i) = round(32,767 x sin(2 pi i / 1,024)) for i = 0 to 256 (round half away from zero).
For a 10-bit index p with quadrant q = p[9:8] and i = p[7:0]:
SIN(p) = Q(i), Q(256 - i), -Q(i), -Q(256 - i) for q = 0 to 3, and
COS(p) = SIN((p + 256) mod 1,024).

For sample n (0 to 8,831) of a symbol, slot s gives

* theta = (phi\ :sub:`s` + n x d) mod 2\ :sup:`24`, and p = theta >> 14
* v\ :sub:`s` = (A\ :sub:`I` x COS(p) - A\ :sub:`Q` x SIN(p)) >>> 15

where >>> is an arithmetic shift (rounding toward minus infinity). The sum
S = sum of v\ :sub:`s` over the active slots, and the corrected sample is
x' = sat16(x - S) when ``CTRL.cancel`` and ``tables_valid`` are set, else x' = x. sat16
clips to -32,768 .. 32,767.

Each lane synthesizes its two slots (2i and 2i+1) in alternate cycles, one multiplier
pair per lane. A lane with neither slot active is clock-gated.

Parameters travel with the arm
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At each boundary the refit engine's committed parameters for the symbol that has just
ended are stored with that symbol's arm, start phases included. When the arm's output
starts, the lanes load them. A symbol is therefore corrected with its own parameters and
start phase, however long ``fft_ready`` delays it. After the store, each committed start
phase advances by its step for the next symbol; a dropped symbol advances it too, so
phases follow the input samples.

Receive window and fold
-----------------------

With frame start F = ``FRAME_START`` and window length W = ``WIN_LEN`` (both sampled at
the start of the symbol's output), the FFT frame is samples F to F + 8,191. For
i = 0 to W-1:

* sample F - W + i is a prefix sample: its corrected value p(i) = x' is stored in the
  window macro (entry i, bits 15:0) and output unchanged;
* sample F + 8,192 - W + i is a frame-end sample: y = sat16(x' + ((c(i) x (p(i) - x')) >>> 15)),
  with c(i) the coefficient in entry i, bits 31:16.

Every other sample is output as y = x'. With W = 0 or ``tables_valid`` low, y = x' for
every sample. This folds the windowed prefix onto the frame end: a signal that is
cyclic over the extension is unchanged, and a sinusoid that is not is tapered.

Estimation method
-----------------

Tone model
~~~~~~~~~~

Each of the 256 entries holds the newest complex residual R(e) = (R\ :sub:`I`, R\ :sub:`Q`)
and the smoothed power P(e) (unsigned, 32 bits). A complex value is never averaged
across symbols: a carrier off a multiple of 4 kHz turns in phase from one symbol to the
next (by 180 degrees at 7.0500 MHz), and would average away.

A TONES packet that is not impulse-flagged is merged, word by word into entry
e = 0 to 255:

* R(e) = the word's I and Q, sign-extended to 16 bits
* w = R\ :sub:`I`\ :sup:`2` + R\ :sub:`Q`\ :sup:`2`
* P(e) = P(e) + ((w - P(e)) >>> ``SMOOTH_SHIFT``)

and the noise floor is updated at the end of the packet from the floor G before it:

* clip = max(G << ``CLIP_SHIFT``, ``FLOOR_MIN``), saturated to 32 bits
* G = (sum over e of min(P(e), clip)) >> 8

The minimum keeps the floor off zero after a reset, after BIST and after a run of
all-zero feedback; without it the clip would hold a zero floor at zero for good. The
clip keeps strong carriers from raising the floor. The merged count ``MERGED`` then
counts one. An impulse-flagged packet is consumed without any write and is not counted,
so the estimates hold through it.

Every TONES packet, impulse-flagged or not, takes the oldest number from the
symbol-number queue: a four-deep queue to which each output symbol's number is added
when its output starts. When the queue is full, the oldest number is discarded to make
room, since its feedback can no longer be used within ``MAX_AGE``. A merged packet sets the live model's symbol number to it. The
live and held copies are single-port 256x64 macros (entry bits 63:48 R\ :sub:`I`, 47:32
R\ :sub:`Q`, 31:0 P), so a merge reads and writes each entry and takes two cycles a word.

Both tone macros, the floor, the live symbol number and the queue are cleared after
every core reset and at the end of memory BIST, with ``tone_ready`` low, so the model
starts from the same zero state.

Refit
~~~~~

The steps below are numbered for reference. The refit engine keeps the committed parameters of every slot and a working copy. At
``REFIT_START``:

1. If ``tables_valid`` is low, or ``MERGED`` has not moved since the last copy, the
   refit does not run (report: refit ran = 0) and the committed parameters stand. A
   copy that has begun always completes and counts as the last copy, also when the
   boundary or BIST cuts its refit.
2. Otherwise it waits for any merge in progress to end, holds ``tone_ready`` low, and
   copies live to held, with the floor G\ :sub:`h` and the symbol number m. The copy
   runs only between merges, so the held copy is never torn between two symbols, and a
   refit never uses the same feedback twice.
3. The age a = target - m (mod 2\ :sup:`16`). If a is 0 or over ``MAX_AGE``, the refit
   stops here and sets stale; the committed parameters stand.
4. Threshold T = ``THRESH`` x G\ :sub:`h` (40 bits).

Update of existing components, for each active slot s in order 0 up:

5. R = held R(e\ :sub:`s`), and W = kernel entry (f\ :sub:`s`, -32), with f\ :sub:`s` from the
   slot's delta before this refit.
6. E = sat16((R x W) >>> 14), a complex multiply: E\ :sub:`I` = (R\ :sub:`I` W\ :sub:`I` -
   R\ :sub:`Q` W\ :sub:`Q`) >>> 14 and E\ :sub:`Q` = (R\ :sub:`I` W\ :sub:`Q` + R\ :sub:`Q` W\ :sub:`I`) >>> 14.
   E is the residual complex amplitude of the component in symbol m's frame.
7. Image subtraction: for o = -K to K (K = ``KERNEL_HALF``) with 0 <= e\ :sub:`s` + o <= 255,
   held R(e\ :sub:`s` + o) = sat16(R - sat16((E x K(o, f\ :sub:`s`)) >>> 14)), each part. The
   whole fitted image of E is subtracted, so the search below sees only what the
   components do not explain. P is not changed.
8. Rotation to the oscillator frame: psi = (phi\ :sub:`s` - a x step\ :sub:`s` + F x d\ :sub:`s`) mod
   2\ :sup:`24` is the phase of slot s at the start of symbol m's FFT frame, with phi\ :sub:`s` the
   slot's committed start phase for the target symbol, d and step from its frequency
   word before this refit, and F = ``FRAME_START``. With q = psi >> 14,
   U = (COS(q), -SIN(q)) and D = sat16((E x U) >>> 15).
9. Frequency: with the amplitude before this refit, c = D\ :sub:`Q` A\ :sub:`I` - D\ :sub:`I` A\ :sub:`Q`
   (33 bits) and w = A\ :sub:`I`\ :sup:`2` + A\ :sub:`Q`\ :sup:`2`. If w = 0 or
   L = floor(log2(w)) is below ``FREQ_SHIFT``, the frequency stays. Otherwise
   v = clip(c >>> (L - ``FREQ_SHIFT``), -4,096, 4,096),
   delta' = clip(delta + v, -16,384, 16,383), and ``freq`` moves by
   (delta' >>> 4) - (delta >>> 4). In steady state c / w is the amplitude loop's lag,
   about the drift per symbol divided by the loop gain, and one unit of delta turns the
   component by 0.21 mrad a symbol. The reset value ``FREQ_SHIFT`` = 7 was chosen with
   the reference model: the linearized amplitude and frequency loop keeps its poles
   within radius 0.97 at ages 1 to 3, and 7.0500 MHz and a carrier 1/16 tone off the
   eighth-tone grid settle below -30 dB in about 30 symbols. One step higher (8) is
   unstable at age 3.
10. A\ :sub:`s` = sat16(A\ :sub:`s` + (D >>> ``GAIN_SHIFT``)), each part. The loop gain
    applies only here.
11. If A\ :sub:`I`\ :sup:`2` + A\ :sub:`Q`\ :sup:`2` < T, with the new amplitude, slot s is
    marked for release.

The residual update of steps 5 to 7 for one entry takes six cycles from the model read
to the write-back: read, registered data, complex multiply in two stages, subtract,
write. The held macro is single-port, so the image subtraction handles one entry every
two cycles.

Release, after all updates: while a slot is marked, the lowest marked slot becomes
free. If another lane is half used (one slot active), the active slot of the lowest such
lane is moved into the freed slot, parameters, start phase and release mark included, so
that at most one lane is half used. A lane costs nearly its full power with one slot busy.

Search for new components, while a slot is free:

12. Scan e = 1 to 254, leaving out every e within 2 of an active slot's entry. The
    metric is M(e) = min(P(e), R\ :sub:`I`\ :sup:`2` + R\ :sub:`Q`\ :sup:`2`), the smaller of the
    smoothed and the present power of the held residual. The peak e\ :sub:`p` is the
    first e with the largest M.
13. If M(e\ :sub:`p`) <= T, the search ends.
14. Fraction: with c, l, r the present powers at e\ :sub:`p`, e\ :sub:`p` - 1 and e\ :sub:`p` + 1, take
    n = max(l, r) and the level j = the number of C in (3,600, 300, 77, 26) for which
    n x C >= 16 x c. If r > l, f = j, except that j = 4 gives f = -4 at entry
    e\ :sub:`p` + 1; otherwise f = -j. (These are the midpoints between eighths of
    (delta / (1 - delta))\ :sup:`2`, the power ratio of neighbouring tones for a tone
    offset delta with a rectangular frame.)
15. The new slot is the free slot of a half-used lane if there is one (lowest lane),
    else the lowest free slot. It takes e, delta = 4,096 x f,
    ``freq`` = 2,048 x (``TONE_BASE`` + e) + 256 x f, start phase phi = 0 for the target
    symbol, and A = sat16((E x U) >>> 15) from steps 5, 6 and 8 at full gain, then its
    image is subtracted as in step 7.

The new parameters are committed at the next boundary. The refit then samples nothing
more until its next start. Worst case at full load, 8 components (``LANES`` = 4)
updated, released and found again with K = 31: the copy takes 260 cycles, each update
about 135, each search scan about 262 plus the new component's 135, so about
260 + 8 x 135 + 8 x 397 + 262 = 4,778 cycles, within 11,000. At the chosen
``LANES`` = 3 (6 components) it is 260 + 6 x 135 + 6 x 397 + 262 = 3,714, and about
3,000 with the default K = 16.

Loop gain
~~~~~~~~~

For a steady carrier on its frequency the update is A(k+1) = A(k) + g (A\ :sub:`true` - A(k - a)), with
a the feedback delay in symbols and g = 2\ :sup:`-GAIN_SHIFT`. Its poles stay inside the
unit circle for g < 2 sin(pi / (2 (2a + 1))): 0.618 for a = 2 and 0.445 for a = 3. The
default g = 1/4 therefore settles for every accepted age up to ``MAX_AGE`` = 3. The
reference model shows it settling at a = 2 (its loop test), and the frequency step of
step 9 pulling an off-grid carrier (7.0500 MHz) in.

Per-symbol report
~~~~~~~~~~~~~~~~~

At each boundary, after the commit, an ingress report is queued (interface note, Status
words) with the symbol number of the symbol that has ended (0 at the first boundary
after a reset, which ends no symbol), the number of active slots committed to it, the
refit's overrun, ran and stale flags, ``tables_valid`` at the boundary, and the held
floor of the last copy. Ran is set whenever the refit copied the live model, stale and
overrunning refits included. A refit cut by the boundary after its copy has begun
reports ran 1 and stale 0.

Refit and BIST
~~~~~~~~~~~~~~

A refit in progress when memory BIST starts is abandoned and its result discarded, and
no refit starts while BIST runs; all components are released at its end anyway. The next
report has ran, stale and overrun 0, and ``OVERRUNS`` does not count the abandoned
refit. The symbol timer keeps counting through BIST.

Other rules
~~~~~~~~~~~

* A TONES header that is accepted takes its queue number even if the packet is cut
  later; a rejected one takes none.
* The held floor and held symbol number are cleared with the tone macros; ``MERGED``
  keeps counting through BIST and is cleared only by ``core_rst_n``.
* ``CTRL.clear_counters`` clears ``PKT_ERRORS``, ``DROPS``, ``OVERRUNS`` and
  ``LOST_REPORTS`` only.
* ``tables_valid`` is sampled at the start of a symbol's output with ``CTRL.cancel``,
  ``FRAME_START`` and ``WIN_LEN``; window coefficients are read when the fold uses them.
* Start phases advance by a full step at every boundary, after a dropped or discarded
  symbol too.
* ``CTRL.bist_inject`` is sampled when BIST starts. March C- leaves every macro at zero.
* The symbol number is 0 after a core reset, so the first boundary after it starts
  symbol 1.

Clocks, resets and test
-----------------------

Clock domains
~~~~~~~~~~~~~

The AFE domain holds the sample input registers, the symbol counter, the FIFO write side
and its reset synchronizer. The only crossings are the FIFO (Gray pointers through
two-flop synchronizers, data read only at entries that the synchronized pointer has
passed), the realignment request (a toggle through three flops) and acknowledge (a
toggle through two), the core-reset indication into the AFE domain with the write side's
state back into the core (a level each way, two flops), and the AFE-reset indication into
the core. Each is bounded by set_max_delay of one core period. No BIST indication
crosses, because the AFE side keeps writing the FIFO during BIST and the core drops the
samples.

No reset port clears a register of the other domain asynchronously. A core reset drops
the core-reset indication (``core_alive``) at once, and the AFE side clears its FIFO
pointers and realignment flag synchronously while it sees the indication low, since an
asynchronous clear landing in an ``afe_clk`` capture window could split the symbol
counter's next value. The indication stays low until the core has seen the write side
cleared, so a core reset shorter than an ``afe_clk`` period is not missed, and the FIFO
read side reads nothing until it has then seen the write side running again. That takes
about four ``afe_clk`` periods after the core's reset synchronizer releases, well inside
the 256-cycle tone-model clear in which samples are dropped anyway. The request toggle
passes one flop more than the indication, so at a core reset the indication masks the
request before the toggle's fall arrives, and the fall makes no realignment. A request
in flight when the core reset comes may take effect or not.

Reset of one domain alone
~~~~~~~~~~~~~~~~~~~~~~~~~

Core reset alone: every core register returns to its reset value, the FIFO read side is
emptied, and the AFE side stops writing the FIFO while it sees the core-reset indication
low (samples are dropped), but its symbol counter keeps counting. After release the
core clears both tone macros (256 cycles, ``tone_ready`` low), and starts its first arm
at the next flagged sample, so output resumes with the next whole symbol and the FFT's
framing, reset with ``core_rst_n``, matches. A packet cut by the reset is not resumed:
the parser waits for a header.

AFE reset alone: the AFE registers and the counter return to reset, and nothing is
written into the FIFO. The FIFO pointers and the realignment request and acknowledge
follow the core reset alone, so that ``afe_rst_n`` resets no core register. The core
sees the AFE-reset indication, drops what it reads from the FIFO while the indication
is high, and discards the filling arm. A sample taken at the port two ``afe_clk`` periods
or more before ``afe_rst_n`` falls reaches the core ahead of the indication, so a symbol
that it completes is output. A realignment request still in flight meets the
first sample after the release, which starts a symbol anyway. Arms already full or
draining are output as usual, and registers, tables and components are kept. The release passes a two-flop synchronizer, so samples
offered in the first two ``afe_clk`` cycles after ``afe_rst_n`` rises are ignored;
counting restarts with the first sample taken after that, which is flagged.

Memory BIST
~~~~~~~~~~~

A March C- controller is shared by all 14 macros; each SRAM wrapper holds the pattern
and compare collar. The sequence is up(w0), up(r0, w1), up(r1, w0), down(r0, w1),
down(r1, w0), up(r0), over each macro's own depth, with all macros in step (a 256-word
macro sits out the upper half of the addresses). It runs at speed in functional mode.
Every ``A_MEN`` and ``A_BIST_MEN`` is low for one cycle on each side of an
``A_BIST_EN`` change, as the datasheet requires. The run takes about
10 x 512 + 10 cycles.

Clock gating
~~~~~~~~~~~~

Clock gating is in two levels. Root gates sit at the ``core_clk`` entry and take the
clock straight from it, one for each of these:

.. list-table::
   :header-rows: 1

   * - root
     - registers below it
     - open in a cycle after one in which the next cycle has
   * - tone model, refit, output, packet
     - the unit (the output root without the lanes)
     - the unit's work, a pulse or request into it, or the cycle after one
   * - each lane
     - the lane's registers
     - the output root open and either symbol using the lane
   * - buffer write side
     - packing quarters, sample index, symbol numbers, capture flags
     - a sample arriving, a symbol start, loss of the AFE stream, BIST
   * - buffer read side
     - arm states, macro strobes and addresses, read word, serial index, output sample
     - an arm full or draining, an output sample held, the read pipeline, a sample
       arriving, a symbol start, loss of the AFE stream, BIST
   * - each arm's wrapper registers
     - the arm's five read registers and BIST flags
     - a read of one of the arm's macros, BIST
   * - register file
     - control registers, counters, tables-loaded flags
     - a register write decoded by the packet port, a drop, an overrun, a lost report,
       the table clear, and the cycle after each command pulse
   * - BIST
     - the March sequencer and the run flags
     - a request, a run pending or active, and its last cycle

Each root's enable is registered in a flop beside the gate and decoded one cycle ahead as
the OR of every group enable below it, the clearing cycle after each one-cycle pulse
included, so that the enable reaches the gate early in the cycle. Enable flops,
synchronizer stages and reset synchronizers stay on the ungated clock, as do the port
registers, whose loads follow the port handshakes within the cycle (status port, tone
input, FFT and status output registers), the register groups of the AFE capture's read
side with their own gates, and the four low bits of the symbol timer, which count in
every cycle. Register groups inside a unit are
gated by Yosys ``clockgate``. All gates are ``sg13g2_slgcp_1``, the roots behind a
wrapper, with the test enable driven by ``scan_en`` alone, so that a capture cycle in
``test_mode`` clocks each group by its own enable and scan tests the enables too. A
simulation check in the RTL, active in every bench run, stops the run when a group
below a closed root would load.

The gates follow the loads, not the units, wherever a group of registers loads in few
cycles:

- every register bank is clocked only in the cycles in which it loads;
- the window's multiply pipeline runs only for samples in the prefix and frame-end
  ranges: each sample carries an in-range flag down the pipeline, each stage's
  arithmetic registers load only behind a flagged sample, and every sample takes the
  same number of stages, so that order is kept and the last sample of a symbol drains;
- the subtractor and the sum tree run only while at least one lane is active, and
  otherwise the sample passes through unchanged, as it does with ``CTRL.cancel`` clear;
- each macro's wrapper register is clocked only in the cycle after a read of its own
  macro, functional or BIST, and each arm read register only in the cycle after one of
  its arm's wrapper registers loaded, selecting the wrapper that loaded;
- each arm's packing register loads each 16-bit quarter with its own sample, and only
  while its arm is filled (a symbol's first sample loads both), and a dropped symbol
  loads none;
- the capture flags load only at a symbol's first and last sample, and the upper bits
  of the read word count only on a carry;
- the address and strobes of each buffer macro, and the address, strobes, data and mask
  of the window macro, reach the macro pins only in a cycle with an access of that
  macro, so that the macro's input pins and their buffers stay still otherwise. The
  arm write data comes from the packing flops through buffers alone, whose quarters
  each change once a word, and the tone and kernel macros' pins already change only
  around their accesses, so these are left as they are.

A gate costs about as much as a few flops, so a group of fewer than about eight flops
that loads in most cycles keeps a plain enable.

Full scan uses 8 chains: chains 0 to 6 hold ``core_clk`` flops and chain 7
``afe_clk`` flops. In ``test_mode`` the reset synchronizers are bypassed by the reset
ports.

Clock tree
~~~~~~~~~~

The clock-tree stage builds the ``core_clk`` tree in this order:

- every root gate, and a copy of it for its unit's macros, goes in the rows above the
  ``core_clk`` pin, with its enable flop beside it (the walk from the gate's enable passes
  buffers and inverters);
- each macro copy drives its macros over one repeated spur (``sg13g2_buf_8`` at most
  400 um apart, nearest macro first), and every macro's two clock pins get a buffer of
  their own beside them, so that no macro waits on a balanced tree;
- each root's register side is a tree of ``sg13g2_buf_4`` leaves of at most eight sinks
  and ``sg13g2_buf_8`` upper levels at most 400 um apart, which the tree builder would
  otherwise build of ``sg13g2_buf_16`` throughout;
- the other gates and the ungated registers on the trunk go in groups by place (within
  700 um of the pin, and the rest below and above 900 um), each with a buffer of its own
  at the entry and a tree of its own, because one tree over the whole L gave a register
  beside the pin 2,575 um of trunk (release run 1.5) and its length followed wherever
  placement put the farthest trunk sinks;
- long clock wires are repaired with ``sg13g2_buf_8`` at most 400 um apart, not the
  repair's own ``sg13g2_buf_16``;
- early registers get delay behind their gate in two balancing passes, of at least 0.3
  and then 0.15 ns, so that a delay cell runs only with its registers' clock;
- the register insertion follows from the macro lead (review R12): one chain of delay
  cells ahead of the register side puts every register 1.5 ns after the latest macro
  clock pin at the slow corner (1.1 ns needed, and 0.4 ns for routing, which took 0.29 ns
  of the lead in release run 1.3), with no delay on the macro spurs;
- every clock net above the leaves (trunk, macro spurs, the trees' upper levels) takes a
  double-spacing rule on Metal4 and Metal5, and leaf nets route as signals.

The stage reports the macro lead, hold at the macro inputs at both corners and setup
between the three parts of the L.

Memories
--------

.. list-table::
   :header-rows: 1

   * - macro
     - count
     - size (um)
     - use
   * - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 10
     - 784.48 x 191.34
     - sample buffer, five per arm
   * - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 2
     - 784.48 x 118.78
     - tone model, live and held
   * - RM_IHPSG13_1P_512x32_c2_bm_bist
     - 1
     - 416.64 x 191.34
     - leakage kernel
   * - RM_IHPSG13_1P_256x32_c2_bm_bist
     - 1
     - 416.64 x 118.78
     - window coefficients and held prefix samples

Each macro sits in a wrapper that registers the read data at the macro pins, holds the
BIST collar and ties ``A_DLY`` high as the datasheet asks. An arm holds 5 x 512 = 2,560
words for the 2,208 that a symbol needs.

Clock to read data is 6.4 to 6.6 ns at the slow corner for the 512-word macros and 5.1
to 5.3 ns for the 256-word ones. With the 5% late derate (0.33 ns), 0.25 ns of
uncertainty and about 0.1 ns of setup at the wrapper flop, a 512-word read leaves
8.333 - 6.93 - 0.25 - 0.1 = 1.05 ns for the wire to that flop, so the read data goes into
it with no logic. The macro inputs have negative setup but about 1.0 ns of hold at the
slow corner (0.4 ns at the fast one). Every macro clock pin is therefore placed 1.1 ns
(slow corner) earlier in the clock tree than the registers around it: that covers the
input hold and adds 1.1 ns to the read margin, while the paths into the macro keep
8.333 - 1.1 - 0.25 = about 7 ns.

Chip enables are decoded from the word counters, so that a macro is enabled only in the
cycles in which it is accessed: an arm's five macros see one write every four samples
while filling (from the input sample counter) and one read every four output samples
while draining (from the output word counter, on the transfer of sample 2), each to one
macro. Each enable passes exactly one register on its way to the macro, since the read
request has no cycle to spare at one sample every two cycles.

Floorplan
---------

The outline is an L: the bounding box less its upper-right quarter, where the AFE
interface sits. We call the quarters LL (lower left), UL (upper left) and LR (lower
right).

Sizing. The macros take 10 x 150,103 + 2 x 93,181 + 79,720 + 49,488 = 1.817 mm2. The
first estimate put the cells at 0.70 mm2 (31,000 cells at about 22 um2), and a starting
utilization of 53% over the L then gave a box of sqrt((0.70 + 1.817) / 0.53 / 0.75) =
2,517 um.

Outline at RTL freeze. The synthesized netlist of the frozen RTL (``make synth``) has
731,985 um2 of standard cells and 1,816,593 um2 of macros, 2,548,578 um2 in all. At
53% this needs a core L of 4,808,638 um2, three quarters of a square of side
2,532 um. The core sits 21 sites (10.08 um) in from the left and right edges and three
rows (11.34 um) in from the top and bottom for the pins, so the box is 2,532 + 2 x 10.08
= 2,553 um, rounded to whole sites and rows:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - bounding box (width x height)
     - 2,552.64 x 2,555.28 um
   * - notch (upper-right quarter) from
     - (1,276.32, 1,277.64) um to the box's upper-right corner
   * - area of the L outline
     - 4,892,032 um2
   * - area of the core's L
     - 4,810,319 um2
   * - cells and macros over the core's L
     - 53.0%
   * - cells and macros over the outline's L
     - 52.1%

The floorplan stage prints these figures (``build/rfc/floorplan.log``: outline,
synthesized area, box for 53%).

Arms. Five 512x64 macros stack to 5 x 191.34 = 957 um, which leaves about 300 um of the
quarter's height for channels. Each arm is stacked in pairs whose pin edges face across a
shared channel, and its fifth macro faces out of the quarter. Arm A fills UL against the
left edge, its lowest macro facing down into LL. Arm B fills LR against the right edge,
its lowest macro against the bottom edge and its channels opening left. The macros are
784 um wide, so a strip of about 470 um between each arm and the notch edge is left for
the arm's write and read control and the route to the inner corner.

LL holds the tone-model pair and the kernel table along its left edge with the refit
engine beside them, the oscillator bank between the refit engine and the subtractor, the
window macro near the output register, and the packet port near its pins. The
subtractor and the window sit at the inner corner on the LL side, where the read data of
both arms converges. The AFE capture and FIFO sit at the inner corner under the AFE pins.

No macro is rotated: the pins are on Metal2 along one long edge and the supply stripes
run upright on Metal4, so only R0 and MX keep pin access and let the Metal5 straps cross
the stripes. Pin channels are at least 60 um wide, wider where two pin edges share one
(about 700 pins). Macros carry halos, and open channels get soft placement blockages.

Pins. The sample input sits on the notch's horizontal inner edge, the AFE clock and
reset on its vertical inner edge. The FFT output, tone feedback, status, scan, BIST,
core clock and core reset sit on the bottom edge of LL, with the core clock and reset at
the centre of the pin span. The bottom edge of LL under the pins is kept free of macros.

Power grid
----------

Signals route on Metal1 to Metal5. The grid uses Metal1 rails, Metal5 horizontal straps,
which also cross the SRAM supply pins on Metal4, and TopMetal1 vertical straps.
TopMetal2 belongs to the chip. It taps down at five points per rail, at 10, 30, 50, 70
and 90% of the path from the top-left corner down the left edge and along the bottom
edge, each onto that rail's nearest TopMetal1 strap. Those points are the supply sources
for IR analysis. The limit is a static drop of 2% at 1.25 times full-load power, which is
1.6% (17.3 mV of the 1.08 V slow-corner supply) at full-load power, shared by nothing
else since the block is flat.

For the frozen outline the taps land on these TopMetal1 points (um), which the power grid
stage computes and writes to ``build/rfc/taps.txt``:

.. list-table::
   :header-rows: 1

   * - tap
     - VDD
     - VSS
   * - 10%
     - (66.780, 2,044.488)
     - (28.980, 2,044.488)
   * - 30%
     - (66.780, 1,022.904)
     - (28.980, 1,022.904)
   * - 50%
     - (66.780, 13.120)
     - (28.980, 12.710)
   * - 70%
     - (1,049.580, 13.120)
     - (1,011.780, 12.710)
   * - 90%
     - (2,032.380, 13.120)
     - (2,070.180, 13.120)

Power budget
------------

Both ratios are taken over standard cells only, against full load, which is every lane's two
components with a refit every symbol. Macros are outside the ratios. Each target is taken
from the three totals of the run it judges. With partial load P and full load U, a cut D that
is common to all three workloads meets partial load at 0.40 when
(P - D) <= 0.40 (U - D), so D >= (P - 0.40 U) / 0.60, and idle then follows. An earlier
version of this section bounded the common part by a third of one lane's cost. That bound
does not fit the measured runs, because the lanes differ in cost and the refit engine and
tone model differ by workload.

The power ratio report gives the clock network by branch (trunk, each root gate's branch,
each lane's branch), each lane's cost at full load with its branch, and beside the bench's
partial ratio (lane 0) the one that the costliest lane would give. In release run 1.3:

.. list-table:: Clock network by branch, release run 1.3 (mW)
   :header-rows: 1

   * - branch
     - idle
     - partial
     - full
   * - ``core_clk`` trunk (buffers, delay cells and the 69 gate cells on it)
     - 2.424
     - 2.424
     - 2.424
   * - ``afe_clk`` trunk
     - 0.127
     - 0.127
     - 0.127
   * - output root's own branch
     - 0.744
     - 0.767
     - 0.773
   * - both arm roots, refit, tone model and packet roots
     - 0.415
     - 0.300
     - 0.451
   * - register-group gates on the trunk (buffer control 0.316 at idle)
     - 0.629
     - 0.629
     - 0.640
   * - lane 0, lane 1, lane 2
     - 0.001, 0.001, 0.001
     - 0.745, 0.001, 0.001
     - 0.745, 0.948, 0.811

Each lane at full load costs 4.009, 3.812 and 3.588 mW with its branch. Lane 0 is the
costliest, so the costliest lane's partial ratio equals the bench's, 0.584. Lane 2's branch
costs no more than the others in any workload. The 0.535 mW at idle that the report's
older table gave as lane 2's is the output root's own branch: the report named a gate by the
first register reached below it, and in this netlist that was one of lane 2's. A gate is
now named by most registers on its own branch.

Floor account of release run 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

We took the account from release run 1.3's ``final.odb`` with ``final_slow.spef`` and the
activity of its power ratio run (the bench's idle, partial and full windows on
``final.v``), with ``scripts/floor_account.tcl``::

  DATABASE=build/rfc/final.odb PARASITICS=build/rfc/final_slow.spef \
  ACTIVITY_DIR=build/power-ratio-final/activity \
  openroad -exit -no_init scripts/floor_account.tcl

A register group is the registers on one gate's branch, or a unit's ungated registers on a
trunk. For each group the account gives:

- the share of cycles in which its clock pins toggle (the gate passes a pulse) and the
  share in which a register's data changes, averaged over the group;
- the power of its clock pins (the registers with every other pin held still);
- its own branch (the gate and the clock cells below it), its share of the branches of the
  gates above it and of the trunk, with each clock cell shared equally among the register
  and macro clock pins below it;
- its data: the registers' other power and their output nets, and the logic and buffers
  that their outputs reach before the next register or macro, the macro input buffers and
  repair buffers included. A cell reached from several groups is shared by their data
  transitions.

The rows add up to the design's standard-cell power in each workload. The full report
lists 162 groups clocked at idle (4,710 registers) and 3,211 registers in groups that are not.

.. list-table:: Floor account by kind, release run 1.3 (mW)
   :header-rows: 1

   * - kind
     - idle
     - partial
     - full
   * - register clock pins
     - 0.640
     - 1.086
     - 2.090
   * - own branches
     - 1.288
     - 1.872
     - 3.593
   * - shares of the branches above
     - 0.504
     - 0.570
     - 0.774
   * - trunk shares (``core_clk`` and ``afe_clk``)
     - 2.551
     - 2.551
     - 2.551
   * - registers' data pins and output nets
     - 0.803
     - 1.437
     - 2.765
   * - logic reached
     - 0.266
     - 1.558
     - 3.884
   * - buffers reached (repair and macro input buffers)
     - 1.068
     - 1.893
     - 3.129
   * - logic from the input ports
     - 0.015
     - 0.014
     - 0.014
   * - standard cells
     - 7.135
     - 10.981
     - 18.801

.. list-table:: Largest register groups at idle, release run 1.3 (mW)
   :header-rows: 1

   * - group (unit)
     - registers
     - clock share
     - data share
     - clock pins
     - branches
     - trunk
     - data, buffers
     - idle total
   * - FIFO read register (AFE capture)
     - 24
     - 0.294
     - 0.132
     - 0.023
     - 0.046
     - 0.033
     - 0.074, 0.311
     - 0.486
   * - packing word of arm A, four quarters (buffer control)
     - 64
     - 0.074
     - 0.037
     - 0.016
     - 0.028
     - 0.140
     - 0.074, 0.200
     - 0.456
   * - output stage flags and counters on the output root's branch (output path)
     - 22
     - 0.589
     - 0.152
     - 0.049
     - 0.132
     - 0
     - 0.097, 0.166
     - 0.445
   * - write-pointer synchronizer, ungated (AFE capture)
     - 15
     - 1
     - 0.079
     - 0.055
     - 0
     - 0.286
     - 0.015, 0.017
     - 0.372
   * - difference and window stages (output path)
     - 44
     - 0.295
     - 0.121
     - 0.043
     - 0.158
     - 0
     - 0.093, 0.058
     - 0.352
   * - FFT port flags, ungated (top level)
     - 8
     - 1
     - 0.074
     - 0.033
     - 0
     - 0.181
     - 0.009, 0.010
     - 0.233
   * - arm B read register (buffer control)
     - 64
     - 0.074
     - 0.037
     - 0.016
     - 0.042
     - 0.096
     - 0.045, 0.005
     - 0.204
   * - symbol timer enables, ungated
     - 6
     - 1
     - 0.000
     - 0.023
     - 0
     - 0.147
     - 0.001, 0
     - 0.172
   * - packing word of arm B, clocked in under 0.001 of the idle cycles
     - 64
     - 0.000
     - 0.000
     - 0
     - 0
     - 0.109
     - 0.052, 0.001
     - 0.162
   * - output sample register, FFT output register, serial index
     - 49
     - 0.294 to 0.442
     - 0.079 to 0.139
     - 0.057
     - 0.121
     - 0.081
     - 0.080, 0.040
     - 0.380
   * - 144 other groups clocked at idle
     - 4,350
     -
     -
     - 0.315
     - 1.193
     - 0.908
     - 0.496, 0.253
     - 3.166
   * - groups not clocked at idle (register file 0.351, status port, tone input, BIST)
     - 3,211
     - 0
     - 0
     - 0.010
     - 0.073
     - 0.570
     - 0.033, 0.006
     - 0.692

"Branches" are the group's own branch and its share of those above. The budget below gives
the account by unit.

Least per sample
~~~~~~~~~~~~~~~~

The sample stream cannot do without the loads below. Each register load is costed at
0.0244 pJ (``sg13g2_dfrbp_1``'s clock pin with its data still, at 0.097 ns, and its pin
capacitance), each bit change at 0.0512 pJ (its output at 0.0234 pF with that load's
charge), from the slow-corner Liberty. Half of a word's bits change. The buffer macros take
66.28 pJ a write and 55.88 pJ a read, the window macro 28.01 and 21.95 pJ. Figures are at
35.328 MHz, the input rate, which the output matches over whole symbols (one sample every
two core cycles while an arm drains). ``scripts/floor_account.tcl`` prints the same table.

.. list-table:: Least per sample
   :header-rows: 1

   * - item
     - loads
     - changes
     - cells (mW)
     - macros (mW)
   * - 16 bits through the FIFO (port register, entry, read register)
     - 48
     - 24
     - 0.085
     - 
   * - FIFO pointers, binary and Gray, both sides
     - 16
     - 4
     - 0.021
     -
   * - a quarter of a packing word
     - 16
     - 8
     - 0.028
     -
   * - one 64-bit write per four samples, with its address
     - 2.25
     - 0.5
     - 0.003
     - 0.585
   * - one 64-bit read per four samples, wrapper register and address
     - 18.25
     - 8.5
     - 0.031
     - 0.494
   * - fold on 256 of 8,832 samples, about 128 bits each
     - 3.7
     - 1.9
     - 0.007
     - 0.026
   * - two output entries
     - 32
     - 16
     - 0.056
     -
   * - counters (sample count, sample index, window count, serial index)
     - 17
     - 7.5
     - 0.028
     -
   * - pointer synchronizers, 8 flops a domain in every cycle
     -
     -
     - 0.030
     -
   * - least
     - 153
     - 70
     - 0.289
     - 1.104

The least is 0.29 mW of standard cells, 0.015 of full load. Against it the account's
stream units take 5.10 mW at idle (AFE capture, buffer control and arms, output path), and
their registers' clock pins alone take 0.42 mW.

Targets and budget per unit
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Lane 2's branch costs what lane 1's does at idle and partial load (0.001 mW) and 0.137 mW
less at full load, so repairing it changes no total. From release run 1.3's totals
(7.135, 10.981 and 18.801 mW) the common cut must be at least
(10.981 - 0.40 x 18.801) / 0.60 = 5.77 mW, which leaves idle at 1.37 mW, 0.105 of the
new full load. The budget below cuts about 5.9 mW in each workload, keeps every lane as
measured and keeps each unit's difference between the workloads.

.. list-table:: Budget per unit against release run 1.3 (mW, with each unit's clock shares)
   :header-rows: 1

   * - unit
     - idle
     - partial
     - full
     - budget idle
     - budget partial
     - budget full
   * - AFE capture and FIFO
     - 1.282
     - 1.273
     - 1.275
     - 0.18
     - 0.18
     - 0.18
   * - buffer control and both arms
     - 2.316
     - 2.319
     - 2.325
     - 0.30
     - 0.30
     - 0.30
   * - output path without the lanes
     - 1.506
     - 1.821
     - 2.025
     - 0.25
     - 0.55
     - 0.75
   * - lanes
     - 0.039
     - 3.807
     - 11.110
     - 0.04
     - 3.81
     - 11.11
   * - refit engine and tone model
     - 0.416
     - 0.200
     - 0.498
     - 0.35
     - 0.15
     - 0.45
   * - register file, ports, timer, BIST, top level
     - 1.575
     - 1.562
     - 1.568
     - 0.12
     - 0.12
     - 0.12
   * - total
     - 7.135
     - 10.981
     - 18.801
     - 1.24
     - 5.11
     - 12.91
   * - share of full load
     - 0.379
     - 0.584
     - 1
     - 0.096
     - 0.396
     - 1

The lanes' branches are rebuilt under the same rules as every other branch (step 2). A lane
branch that gets cheaper lowers full load more than partial load: if the three lanes lose
30% of their branches (0.75 mW at full load, 0.22 mW of it in lane 0), the budget above gives
0.402. The target is therefore derived again from the totals after step 2.

Release run 1.4 measured the design of steps 2 and 3 on its final netlist with extracted
wires. Its floor account by unit stands beside the budget below. The account's logic
driven straight from the input ports (0.015 mW) is left out of the rows. From its totals
the common cut for partial load at 0.40 is still (8.488 - 0.40 x 15.401) / 0.60 =
3.89 mW.

.. list-table:: Release run 1.4 against the budget per unit (mW)
   :header-rows: 1

   * - unit
     - idle
     - partial
     - full
     - budget idle
     - budget partial
     - budget full
   * - AFE capture and FIFO
     - 1.086
     - 1.073
     - 1.078
     - 0.18
     - 0.18
     - 0.18
   * - buffer control and both arms
     - 1.640
     - 1.633
     - 1.639
     - 0.30
     - 0.30
     - 0.30
   * - output path without the lanes
     - 0.951
     - 1.207
     - 1.400
     - 0.25
     - 0.55
     - 0.75
   * - lanes
     - 0.062
     - 3.588
     - 10.075
     - 0.04
     - 3.81
     - 11.11
   * - refit engine and tone model
     - 0.321
     - 0.156
     - 0.378
     - 0.35
     - 0.15
     - 0.45
   * - register file, ports, timer, BIST, top level
     - 0.822
     - 0.814
     - 0.816
     - 0.12
     - 0.12
     - 0.12
   * - total
     - 4.897
     - 8.488
     - 15.401
     - 1.24
     - 5.11
     - 12.91
   * - share of full load
     - 0.318
     - 0.551
     - 1
     - 0.096
     - 0.396
     - 1

The refit engine and tone model are within their budget. The stream units (AFE capture,
buffer, output path) and the units on the trunk are three to seven times over theirs, and
together they carry the common part that keeps both ratios above their limits.

Release run 1.4.1 (run record: Release run 1.4.1) measured the same RTL with fewer route
buffers, with ``scripts/floor_account.tcl`` on its final netlist, extracted wires and
the three workloads' activity. Its logic driven straight from the input ports (0.016 mW)
is left out of the rows. From its totals the common cut for partial load at 0.40 is
(8.268 - 0.40 x 15.149) / 0.60 = 3.68 mW.

.. list-table:: Release run 1.4.1 against the budget per unit (mW)
   :header-rows: 1

   * - unit
     - idle
     - partial
     - full
     - budget idle
     - budget partial
     - budget full
   * - AFE capture and FIFO
     - 0.989
     - 0.980
     - 0.983
     - 0.18
     - 0.18
     - 0.18
   * - buffer control and both arms
     - 1.558
     - 1.555
     - 1.559
     - 0.30
     - 0.30
     - 0.30
   * - output path without the lanes
     - 0.943
     - 1.186
     - 1.377
     - 0.25
     - 0.55
     - 0.75
   * - lanes
     - 0.068
     - 3.559
     - 10.020
     - 0.04
     - 3.81
     - 11.11
   * - refit engine and tone model
     - 0.321
     - 0.157
     - 0.377
     - 0.35
     - 0.15
     - 0.45
   * - register file, ports, timer, BIST, top level
     - 0.822
     - 0.813
     - 0.817
     - 0.12
     - 0.12
     - 0.12
   * - total
     - 4.719
     - 8.268
     - 15.149
     - 1.24
     - 5.11
     - 12.91
   * - share of full load
     - 0.312
     - 0.546
     - 1
     - 0.096
     - 0.396
     - 1

Against release run 1.4 the AFE capture fell by 0.10 mW and the buffer control with both
arms by 0.08 mW at idle, and the lanes by 0.06 mW at full load; the other rows moved by
0.03 mW or less. The route
buffers that the route stage no longer puts on long wires took 0.18 mW at idle, 0.22 mW at
partial load and 0.25 mW at full load, so both ratios fell by only 0.005 to 0.006.

Release run 1.4.2 (run record: Release run 1.4.2) changed only the ECO. Its floor account,
by the same script on its final netlist with extracted wires, moves no unit by more than
0.002 mW in any workload against release run 1.4.1, so the table above stands for it; its
totals are 4.719, 8.266 and 15.147 mW, 0.312 and 0.546 of full load.

Release run 1.4.3 (run record: Release run 1.4.3) estimated wires with the RC fitted again
after the clock rebuild, and changed nothing else. ``make reports`` on its build gives
4.572, 8.082 and 14.895 mW, 0.307 and 0.543 of full load: the clock network 2.245, 2.700
and 3.649 mW (release run 1.4.2: 2.322, 2.790 and 3.784), the output root 0.389 mW and the
buffer read root 0.329 mW at idle (0.382 and 0.353). The floor account was not run again
on it.

Release run 1.4.4 (run record: Release run 1.4.4) gave release run 1.4.3's layout again,
figure for figure. Its floor account, by the same script on its final netlist with
extracted wires, reads at idle, against release run 1.3's above: trunk shares 0.875 mW
(2.551), own branches 0.704 (1.288), shares of the branches above 0.575 (0.504), register
clock pins 0.619 (0.640), the registers' data pins and outputs 0.833 (0.803), logic reached
0.267 (0.266) and buffers reached 0.683 (1.068), 4.572 mW in all (7.135). The clock
architecture took the trunk shares and branches, and the macro pins kept still part of the
buffers; the registers' data and the logic they reach did not move, and the least that the
sample stream needs stays 0.289 mW. The largest units at idle are the buffer control (1.052
mW), the output path without the lanes (0.950 mW) and the AFE capture (0.913 mW).

Causes and steps
~~~~~~~~~~~~~~~~

The gap between the account and the least is the list below, with release run 1.3's
figures at idle, which every workload carries.

.. list-table:: Causes of the floor, release run 1.3 (mW at idle)
   :header-rows: 1

   * - cause
     - figure
     - step
   * - the ungated ``core_clk`` trunk, balanced as one tree over every part of the L for 69
       gates and 38 registers; 0.570 of its shares go to groups not clocked at idle (register
       file 0.349), 0.614 to ungated registers that change in few cycles (write-pointer
       synchronizer, FFT port flags, symbol timer enables)
     - trunk shares 2.551 (``core_clk`` trunk 2.424)
     - 2: root gates at the entry, spurs for the port registers and the AFE read side; 3:
       gate the ungated registers that can be gated
   * - branches open for loads that come less often: the output root's own branch is open in
       0.589 of the cycles while its registers change in 0.152, the output stages are clocked
       in 0.295 and change in 0.121
     - own and upper branches 1.792 (output root 0.744, arm roots 0.219)
     - 2: enables a cycle early, rebuilt branches; 3: each stage clocked on its load
   * - repair and macro input buffers on nets that toggle where nothing is accessed: the FIFO
       read register drives both arms' packing words (0.311), arm A's packing word its five
       macros (0.200)
     - buffers reached 1.068
     - 3: macro inputs still except on access; 4: one sample bus to the filling arm only
   * - registers clocked and changed beyond the least, with the logic they reach
     - clock pins 0.640, data pins and outputs 0.803, logic 0.266, against the least's 0.29
     - 3: clock each register only on its load; 4: fewer register stages per sample in
       buffer control and the output path

Expected ratios after each step, from the account's figures:

.. list-table:: Expected ratios by step, from release run 1.3
   :header-rows: 1

   * - step
     - common cut (mW)
     - idle
     - partial
   * - release run 1.3
     -
     - 0.379
     - 0.584
   * - 2, clock architecture: trunk shares from 2.55 to about 0.45
     - 2.1
     - 0.301
     - 0.532
   * - 3, stream activity: output-stage clocks halved (0.4), macro and sample buses still
       (0.35), clock pins toward the least (0.3)
     - 1.05
     - 0.255
     - 0.500
   * - 4, microarchitecture of buffer control and output path and the branches left
     - 2.7
     - 0.096
     - 0.396

Steps 2 and 3 alone leave partial load near 0.50. Step 4 must remove about 2.7 mW more,
which is the rest of the stream's branches, buffers and register stages above the least.

Clock tree of release run 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

We audited the clock tree of release run 1.1 with ``scripts/clock_audit.sh``. It reads
the clock-tree and final databases of that run, the final one with its extracted
slow-corner parasitics, and the activity of the bench's idle, partial and full runs on the
final netlist, the same files that the power ratios use. Every figure in this section is
from release run 1.1 at the slow corner, and the power figures match the power ratio
report of that run.

At idle the clock network takes 4.133 of the block's 6.550 mW (4.029 mW in clock cells,
the rest being enable logic that the power ratio report counts with them). The ungated
``core_clk`` trunk alone takes 2.072 mW, in every workload.

.. list-table:: Ungated core_clk trunk, release run 1.1
   :header-rows: 1

   * - item
     - value
   * - buffers and delay cells
     - 108 and 17, among them 52 ``sg13g2_buf_16`` taking 1.127 mW
   * - gates with their clock pin on the trunk
     - 69: 12 root and macro gates at the entry and 57 register-group gates
   * - ungated registers
     - 38
   * - routed wire
     - 21,146 um (Metal4 10,363, Metal3 7,029, Metal2 2,068, Metal5 1,687), default rule
   * - load
     - 4.163 pF of wire and 1.789 pF of pins
   * - power in every workload
     - 1.937 mW in buffers and delay cells and 0.135 mW in gate cells
   * - clock latency at its register-group gates
     - 2.20 to 3.62 ns (registers 3.938 to 4.572 ns)
   * - tree distance from the clock pin to its sinks
     - 1,508 to 2,876 um, for sinks 68 to 1,852 um from the pin

The 57 register-group gates belong to units that have no root gate (buffer control 25,
register file 17, status port 4, tone input 3, FFT and status output registers 3, symbol
timer 2, AFE capture read side 1) or lie outside their unit's root (one of arm A and one of
the BIST). Placement put each beside its registers, and the tree builder balanced them
with the 38 ungated registers as one tree under the entry's register buffer, rooted 320 um
into LL, with 88 of its 108 buffers in LL. So the trunk reaches every part of the L, and a
gate 68 um from the pin is reached over 2,106 um of tree. The table shares each trunk
cell's power equally among the gates and registers below it, which shows what makes the
trunk reach each part.

.. list-table:: Trunk power by the sinks that it reaches, release run 1.1
   :header-rows: 1

   * - part
     - sinks
     - share (mW)
   * - entry (within 200 um of the pin)
     - 12 root and macro gates, 3 output-register gates, 12 ungated registers (ports,
       reset synchronizer, BIST start, root gate enables)
     - 0.352
   * - LL
     - buffer control, 17 gates
     - 0.326
   * - LL
     - register file, 17 gates
     - 0.255
   * - LL
     - symbol timer (2 gates, 5 registers) and tone input (3 gates, 3 registers)
     - 0.313
   * - LL
     - status port, BIST, arm A and output-register gates, and 3 registers
     - 0.191
   * - UL
     - AFE capture read side (1 gate, 13 registers) and the FIFO read reset synchronizer
     - 0.310
   * - UL and LR
     - buffer control, 3 and 5 gates beside the arms
     - 0.189
   * - all
     -
     - 1.937

Gate placement. The trunk must end at the entry. Every root gate sits in the rows above
the ``core_clk`` pin, where the clock-tree stage already puts them, and every register group
hangs under a root gate. We add three root gates, and the register-group gates stay beside
their registers under them. Only the port registers' gates and the AFE capture read side
stay on the trunk, each group on a spur of its own.

.. list-table:: Register-group gates on the trunk and where they go (shares from release run 1.1)
   :header-rows: 1

   * - group
     - gates, registers
     - open share, idle / partial / full
     - trunk share (mW)
     - proposal
   * - buffer write side (packing registers, sample index, symbol start, arm states,
       symbol numbers, arm A macro enables)
     - 18, 263
     - each at most 0.294 in every workload
     - 0.364
     - new buffer write root, open in the cycles in which a sample arrives (0.294)
   * - buffer read side (arm read registers, macro addresses, read word, serial index,
       output and held sample)
     - 8, 206
     - each at most 0.442 in every workload
     - 0.166
     - new buffer read root, open while an arm drains (0.589 at most, the output root's
       share)
   * - register file
     - 17, 264
     - 0.000 / 0.000 / 0.000
     - 0.257
     - new register root, open on a register write or a counter event
   * - BIST done flags
     - 1, 5
     - 0.000 / 0.000 / 0.000
     - 0.037
     - under the BIST root gate
   * - port registers (status port, tone input, FFT and status output)
     - 10, 277
     - 0.000 to 0.294
     - 0.224
     - stay beside their registers near the pins, fed by a short spur from the entry
   * - symbol timer
     - 2, 16
     - 0.063 and 1.000
     - 0.030
     - timer beside the entry; the gate whose enable is always high is removed
   * - AFE capture read side, with its 17 ungated synchronizer, reset and read-side flops
     - 1, 24
     - 0.294 / 0.294 / 0.294
     - 0.361
     - stays at the inner corner, fed by a spur of its own

Enables. Each new root gate takes its enable from a flop beside it, loaded with the
enable's value for the next cycle, as the existing root gates take their wake terms:

- buffer write root: the FIFO pop of the next cycle (the next state of the read side's
  valid flag), a symbol start or drop, loss of the AFE stream, and BIST;
- buffer read root: the start of an output or a read sequence running in the next cycle
  (one stage ahead of the read pipeline and of the output sample load), and BIST;
- register root: a register write decoded by the packet port one cycle ahead, and the
  counter events (drop, overrun, packet error, lost report) one cycle ahead.

The gates of the port registers keep their present enables, because those follow the
port handshakes within the cycle and cannot be known earlier. They sit within 400 um of
the pin already. The enable flops of the output, refit, tone model and packet root gates
are set-type flops, which synthesis maps to a reset flop and an inverter. The clock-tree
stage follows buffers only when it moves enable flops, so these four sat 150 to 608 um
from their gates. The walk must pass inverters.

Insertion delay. We aim at these latencies at the slow corner:

- entry gates' clock pins at most 0.5 ns (0.92 ns for the root gates in release run 1.1);
- macro clock pins at most 0.3 ns (0.21 ns), so that the 1.5 ns lead over the registers
  needs no delay chain ahead of the root gates;
- registers 1.8 to 2.5 ns (3.938 to 4.572 ns), with a register-group gate's clock pin at
  about 1.2 to 1.8 ns, so that its enable keeps the margin that it has today.

An enable flop beside a root gate then launches at 0.5 ns, and its next-cycle decode,
launched from its unit's registers at 2.5 ns at the latest, has 8.333 + 0.5 - 2.5 - 0.25 =
6.1 ns for logic and wire.

Trunk wiring. After the change the trunk is the entry buffers, the gate rows and two
spurs. The spurs and every branch net above the leaves run on Metal5 (horizontal) and
Metal4 (vertical) only, with a double-spacing rule. The Metal5 straps take 2.2 um in every
52.92 um, so Metal5 keeps most of its tracks. Repeaters are ``sg13g2_buf_8`` at most
400 um apart, and ``sg13g2_buf_16`` is used only at the entry. Leaf nets (at most 8
registers) keep the default rule on Metal2 and Metal3. The figures below keep release run
1.1's extracted 0.197 fF/um (4.163 pF over 21,146 um), so the gain from the spacing rule
is not counted in them.

Expected ratios on paper. The new trunk holds the entry buffers (0.123 mW in release run
1.1), 27 gate cells (0.053 mW at 2 uW each), a spur to the port registers (about 1.2 mm and
25 clock pins, 0.35 pF with three ``sg13g2_buf_8``, 0.070 mW) and a spur to the AFE read
side (2.1 mm and 18 clock pins, 0.51 pF with six ``sg13g2_buf_8``, 0.115 mW), with the
three new enable flops (0.009 mW). Each new root gate's branch is costed as the trunk share
of its register groups, multiplied by the root's open share.

.. list-table:: Standard-cell power on paper (mW), from release run 1.1
   :header-rows: 1

   * - item
     - idle
     - partial
     - full
   * - release run 1.1, power ratio report
     - 6.550
     - 10.425
     - 18.222
   * - ungated trunk removed
     - -2.072
     - -2.072
     - -2.072
   * - new trunk
     - +0.370
     - +0.370
     - +0.370
   * - new root branches (0.364 x 0.294 + 0.166 x 0.589 + 0.257 x 0.000)
     - +0.205
     - +0.205
     - +0.205
   * - on paper
     - 5.053
     - 8.928
     - 16.725
   * - share of full load
     - 0.302
     - 0.534
     - 1
   * - limit
     - 0.16
     - 0.40
     -

The proposal cuts 1.50 mW from every workload, and neither ratio reaches its limit. The
data activity of the sample stream stops them: without the clock network, apart from the
lanes' own branches, release run 1.1 would take 2.423, 6.416 and 14.039 mW, still idle 0.173
and partial 0.457. The floor account above (release run 1.3) breaks that floor down.
