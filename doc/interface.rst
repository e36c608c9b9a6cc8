Weisshorn-RFC interface
=======================

Weisshorn-RFC takes the AFE sample stream, removes the fitted ingress and hands each
extended symbol to the FFT. Configuration, tone feedback and table loads arrive in-band
on the tone-feedback stream as tagged packets, and the block answers on the status port.
This note gives what is seen at the ports, the packet formats, the registers and the
status words. The estimation method and the symbol timing behind them are in the
Weisshorn-RFC plan, whose terms this note uses.

Samples, tone values, kernel entries and component amplitudes are two's complement, and
every other value is unsigned. Bit ranges are inclusive, most significant bit first.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 120 MHz
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low, asynchronous assert, released through a synchronizer
   * - ``afe_clk``
     - in
     - 1
     -
     - AFE clock, 35.328 MHz, asynchronous to ``core_clk``
   * - ``afe_rst_n``
     - in
     - 1
     - async
     - AFE-side reset, active low, asynchronous assert, synchronized release
   * - ``afe_valid``
     - in
     - 1
     - afe_clk
     - a sample is present on ``afe_data``; no ready
   * - ``afe_data``
     - in
     - 16
     - afe_clk
     - sample, signed
   * - ``fft_valid``
     - out
     - 1
     - core_clk
     - corrected sample present
   * - ``fft_data``
     - out
     - 16
     - core_clk
     - corrected sample, signed
   * - ``fft_ready``
     - in
     - 1
     - core_clk
     - FFT takes the sample in a cycle where ``fft_valid`` and ``fft_ready`` are high
   * - ``tone_valid``
     - in
     - 1
     - core_clk
     - tone-feedback word present
   * - ``tone_data``
     - in
     - 32
     - core_clk
     - tone-feedback word (packet header or payload)
   * - ``tone_ready``
     - out
     - 1
     - core_clk
     - block takes the word; registered
   * - ``stat_valid``
     - out
     - 1
     - core_clk
     - status word present
   * - ``stat_data``
     - out
     - 32
     - core_clk
     - status word
   * - ``stat_ready``
     - in
     - 1
     - core_clk
     - receiver takes the status word
   * - ``mbist_start``
     - in
     - 1
     - core_clk
     - a rising edge requests memory BIST
   * - ``mbist_done``
     - out
     - 1
     - core_clk
     - high from the end of a BIST run until the next request
   * - ``mbist_fail``
     - out
     - 1
     - core_clk
     - high with ``mbist_done`` if any macro failed
   * - ``scan_en``
     - in
     - 1
     - core_clk
     - scan shift enable
   * - ``test_mode``
     - in
     - 1
     - static
     - test mode: reset synchronizers bypassed, clock gates open while ``scan_en`` is high
   * - ``scan_in``
     - in
     - 8
     - core_clk, afe_clk
     - scan chain inputs; chains 0 to 6 on ``core_clk``, chain 7 on ``afe_clk``
   * - ``scan_out``
     - out
     - 8
     - core_clk, afe_clk
     - scan chain outputs; low in the RTL, driven once chains are stitched

Every output comes from a flop. ``fft_ready`` and ``stat_ready`` reach only the load
enable of a two-entry output buffer, so an offered word stays on the port, unchanged,
until it is taken, and is never offered twice. ``tone_ready`` comes from a flop, and a
two-entry buffer behind the tone input register takes the word offered in the cycle
after ``tone_ready`` falls. Other inputs are registered at the boundary.

Handshakes follow the usual valid/ready rule: a word moves in a cycle where both are
high at the rising edge of ``core_clk``. The block never lowers ``fft_valid`` or
``stat_valid`` before the word is taken, except through ``core_rst_n``.

Samples
~~~~~~~

A sample is taken in every ``afe_clk`` cycle in which ``afe_valid`` is high. Samples are
counted into symbols of 8,832 by a counter on the AFE side (see the plan, Symbol timing).
The output carries whole symbols only: all 8,832 corrected samples of a symbol, in input
order, with no gap other than those that ``fft_ready`` makes and the one-in-two cycle
rate. The FFT selects its frame by position and restarts its count with
``core_rst_n``.

While the core is in reset, during the tone-model clear after reset and while memory
BIST runs, ``tone_ready``, ``fft_valid`` and ``stat_valid`` are low, and samples are
dropped. After a core reset, ``tone_ready`` rises at the 259th rising edge of ``core_clk``
at which ``core_rst_n`` is high (two edges for the reset synchronizer, 256 for the clear
and one for the port register), unless memory BIST starts first. During the tone-model
clear at the end of BIST, ``tone_ready`` is low and samples
are dropped, but a status word may be offered. Samples dropped in reset, in a tone-model
clear or during BIST make no boundary, and ``SYMBOL`` does not count those symbols. While
``afe_rst_n`` is low, samples are ignored.

Tone-feedback packets
---------------------

A word with bit 31 set is a packet header. Payload words have bit 31 clear.

.. list-table:: Header word
   :header-rows: 1

   * - bits
     - field
   * - 31
     - 1 (header)
   * - 30:28
     - tag
   * - 27:16
     - length: number of payload words, unsigned
   * - 15:0
     - argument, by tag

.. list-table:: Tags
   :header-rows: 1

   * - tag
     - name
     - allowed length
     - argument
     - payload
   * - 0
     - TONES
     - exactly 256
     - bit 0: impulse hit; bits 15:1 ignored
     - one tone value per model entry, entry 0 first
   * - 1
     - REG_WRITE
     - 1 to 64
     - bits 7:0 first register address; bits 15:8 zero
     - one register value per word in bits 15:0, to consecutive addresses
   * - 2
     - REG_READ
     - 0
     - bits 7:0 register address; bits 15:8 zero
     - none
   * - 3
     - MEM_WRITE
     - kernel: even, 2 to 1,024; window: 1 to 256
     - bits 15:14 table (1 kernel, 2 window), bits 9:0 first entry
     - kernel: two words per entry, the I half (entry bits 31:16) first, then the Q half (bits 15:0), each in bits 15:0; window: one coefficient per word in bits 15:0
   * - 4
     - MEM_READ
     - 0
     - bits 15:14 table, bits 9:0 entry
     - none

A payload word of a TONES packet holds a tone value: bits 29:15 are I and bits 14:0 are
Q, 15 bits each, and bit 30 is ignored. In other payload words, bits 30:16 are ignored.

A packet is rejected, no write is made, and ``PKT_ERRORS`` counts one, when its tag is
5, 6 or 7, its length is not allowed for its tag, a REG_WRITE or REG_READ argument has
bits 15:8 set, or a MEM_WRITE or MEM_READ names table 0 or 3 or runs past the end of
its table (512 kernel entries, 256 window entries). The parser then drops every word up
to the next header. Payload words that arrive with no packet open (after a reset, or
after a rejected packet) are dropped and not counted.

A header that arrives before a packet's payload is complete ends that packet and opens
a new one, and ``PKT_ERRORS`` counts one for the cut packet. Writes of a cut REG_WRITE
or MEM_WRITE that were already made stand (registers and entries are written word by
word). A cut TONES packet leaves the entries that it already merged, is not counted as
a merged symbol, and does not update the noise floor.

A TONES packet that arrives when no output symbol is waiting for its feedback (the
symbol-number queue of the plan is empty) is rejected as above. The FFT returns one
TONES packet for every output symbol, in order; a symbol whose tones should not be used
is answered with an impulse-flagged packet.

Conflicts on one resource
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - requests that meet
     - outcome
   * - MEM_WRITE or MEM_READ to the window table while output uses it
     - The output and packet accesses take alternate cycles of each two-cycle sample slot, so neither waits for the other and a packet access finishes without progress on ``fft_ready``. Whether the fold uses an entry before or after a packet write to it in the same slot is free.
   * - MEM_WRITE or MEM_READ to the kernel table while a refit runs
     - The packet waits, with ``tone_ready`` low, until the refit ends. The refit reads the table as it was at its start. A refit never waits for ``fft_ready``, so the wait ends.
   * - register write while a refit runs
     - The refit uses the values it sampled at its start; a written value takes effect at the next refit.
   * - REG_WRITE of ``SMOOTH_SHIFT``, ``CLIP_SHIFT`` or ``FLOOR_MIN`` right after a TONES packet
     - Packets take effect in the order in which they arrive. A merge and its floor update use the settings written before its packet.
   * - register write while a symbol is output
     - ``CTRL.cancel``, ``FRAME_START`` and ``WIN_LEN`` are sampled when a symbol's output starts and hold for the whole symbol.
   * - TONES packet while the refit copies the live model
     - The copy starts only between merges. A TONES packet that arrives during the copy waits with ``tone_ready`` low; a merge in progress when the refit start comes delays the copy until the merge ends, and ``MERGED`` is compared when the copy starts, so that merge counts. An impulse-flagged packet does not delay the copy. When a TONES header arrives in the cycle in which a merge ends while the copy waits, which of the two goes first is free.
   * - register read of ``FLOOR_LO``, ``FLOOR_HI`` or ``MERGED`` while a TONES packet is merged
     - The read returns the values from before that packet until the third cycle after its last write to the live model. A read of ``FLOOR_LO`` and one of ``FLOOR_HI`` can fall on either side of an update, so firmware that needs the pair whole reads ``MERGED`` before and after them and reads again if it changed.
   * - output symbol starts while a TONES header takes a queue number
     - The header takes the oldest number first, then the new number is added.
   * - read response and ingress report on the status port
     - Once a report is due, at most one more read response word enters the status output buffer ahead of it, so at the port a report follows at most the words that the buffer held when it fell due, the second word of an earlier report whose first word the buffer held, and one more read response. Within each kind, order is kept. The two words of an ingress report are never separated by a read response, but a report can go out between the two words of a kernel MEM_READ.
   * - ingress report while an earlier report is still unsent
     - The newer report replaces the unsent one and ``LOST_REPORTS`` counts one. A report already partly sent is completed first.
   * - register read while a read response is still unsent
     - The parser waits with ``tone_ready`` low until the response buffer is free.
   * - ``CTRL.bist`` or ``mbist_start`` while a symbol is output
     - BIST starts in the first cycle in which the current output symbol has been fully accepted, no status word is offered or waiting, and no packet is open or has an access outstanding. No new output symbol starts meanwhile, but the tone-feedback and status ports work as usual, so the wait never depends on one port while another is stalled. Words already taken stay in the input buffer through the run and are parsed after it. Whether a flagged sample that reaches the core in the cycle in which BIST starts makes its boundary before the run, or is dropped with the run, is free.
   * - refit start while BIST is requested or running
     - A refit starts at ``REFIT_START`` while BIST is only requested; one that is running when BIST starts is abandoned and its result discarded. No refit starts while BIST runs.

Registers
---------

Registers are 16 bits wide. A value register keeps all 16 bits as written and reads them
back. Unused bits read 0 and ignore writes. Writes to RO registers and to unused
addresses are ignored, and reads of unused addresses return 0. Counters saturate at
their largest value and are cleared by ``core_rst_n`` and by writing 1 to
``CTRL.clear_counters``.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - bits
   * - 0x00
     - ID
     - RO
     - 0x5243
     - block identifier
   * - 0x01
     - CTRL
     - RW
     - 0x0003
     - 0 cancel (subtract the oscillator sum), 1 report (ingress reports on), 2 realign (write 1, reads 0), 3 bist (write 1 requests memory BIST, reads 0), 4 clear_counters (write 1, reads 0), 5 bist_inject (BIST expects the inverse data from the window macro, so that the run fails)
   * - 0x02
     - STATUS
     - RO
     - 0
     - 0 tables_valid, 1 kernel_loaded, 2 window_loaded, 3 bist_busy (requested or running), 4 bist_done, 5 bist_fail, 11:8 active component count
   * - 0x03
     - TONE_BASE
     - RW
     - 1,560
     - tone index of model entry 0, 0 to 3,840
   * - 0x04
     - FRAME_START
     - RW
     - 640
     - first sample of the FFT frame within the extended symbol, ``WIN_LEN`` to 640
   * - 0x05
     - WIN_LEN
     - RW
     - 0
     - receive window length in samples, 0 to 256; 0 turns the fold off
   * - 0x06
     - KERNEL_HALF
     - RW
     - 16
     - K, image subtraction over entries e-K to e+K, 0 to 31
   * - 0x07
     - THRESH
     - RW
     - 10
     - detection threshold as a multiple of the noise floor, 1 to 255
   * - 0x08
     - FLOOR_MIN
     - RW
     - 16
     - least clip level of the noise floor, unsigned
   * - 0x09
     - CLIP_SHIFT
     - RW
     - 2
     - tone power is clipped at the floor times 2 to this power, 0 to 7
   * - 0x0A
     - SMOOTH_SHIFT
     - RW
     - 3
     - power smoothing weight 2 to minus this, 0 to 7
   * - 0x0B
     - GAIN_SHIFT
     - RW
     - 2
     - loop gain 2 to minus this, 0 to 7
   * - 0x0C
     - MAX_AGE
     - RW
     - 3
     - oldest feedback, in symbols, that a refit uses, 1 to 3
   * - 0x0D
     - REFIT_START
     - RW
     - 16,000
     - symbol-timer phase at which the refit starts, in core cycles, 0 to 29,000
   * - 0x0E
     - FREQ_SHIFT
     - RW
     - 7
     - frequency step scale of the refit, 0 to 15
   * - 0x10
     - PKT_ERRORS
     - RO
     - 0
     - rejected and cut packets
   * - 0x11
     - DROPS
     - RO
     - 0
     - symbols dropped because no arm was free
   * - 0x12
     - OVERRUNS
     - RO
     - 0
     - refits that had not ended at the symbol boundary
   * - 0x13
     - LOST_REPORTS
     - RO
     - 0
     - ingress reports replaced before they were sent
   * - 0x14
     - FLOOR_LO
     - RO
     - 0
     - live noise floor bits 15:0
   * - 0x15
     - FLOOR_HI
     - RO
     - 0
     - live noise floor bits 31:16
   * - 0x16
     - MERGED
     - RO
     - 0
     - merged feedback symbols, 16-bit count that wraps
   * - 0x17
     - SYMBOL
     - RO
     - 0
     - input symbol number, 16-bit count that wraps
   * - 0x20 + s
     - COMP_FREQ_HI
     - RO
     - 0
     - slot s: bit 15 active, bits 6:0 frequency word bits 22:16
   * - 0x30 + s
     - COMP_AI
     - RO
     - 0
     - slot s: committed amplitude, I
   * - 0x40 + s
     - COMP_AQ
     - RO
     - 0
     - slot s: committed amplitude, Q
   * - 0x50 + s
     - COMP_FREQ_LO
     - RO
     - 0
     - slot s: frequency word bits 15:0

Slots run from 0 to 2 x ``LANES`` - 1; addresses of slots beyond that read 0, and so do
all COMP registers of a free slot. The COMP registers show the parameters committed at
the last symbol boundary. A REG_WRITE that runs past address 0xFF wraps to 0x00.

Written values are unsigned 16-bit numbers. A value written out of its range is clipped
into it when it is used (0xFFFF in ``THRESH`` is used as 255). ``CTRL.realign`` makes
the next sample taken on the AFE side the first sample of a symbol (see the plan). A
second write made before the first has taken effect makes a boundary of its own, after
the first.

Tables
~~~~~~

.. list-table::
   :header-rows: 1

   * - table
     - entries
     - entry
   * - kernel (1)
     - 512
     - entry = 64 x frac_index + (offset mod 64), frac_index = frac mod 8 for frac in -4..3, offset in -32..31; bits 31:16 I, bits 15:0 Q, both Q2.14. Offset -32 holds W, the inverse of the offset-0 value; the others hold the leakage K(offset, frac).
   * - window (2)
     - 256
     - coefficient c(i), unsigned Q1.15 in 0..32,767; a larger value is used as 32,767 and reads back as written

A MEM_READ of the window table returns the coefficient alone. ``STATUS.kernel_loaded``
and ``STATUS.window_loaded`` are set when a MEM_WRITE to that table completes without
being cut, and ``tables_valid`` is both. All three are cleared by ``core_rst_n`` and at
the end of memory BIST. A core reset keeps the kernel and window entries. While
``tables_valid`` is low the refit does not run and the output is neither corrected nor
windowed.

Status words
------------

.. list-table::
   :header-rows: 1

   * - bits 31:29
     - word
     - other bits
   * - 001
     - read response
     - 28:27 source (0 register, 1 kernel, 2 window), 26 kernel half (1 for I, 0 for Q, 0 for other sources), 25:16 address, 15:0 data
   * - 010
     - report, first word
     - 28:13 symbol number, 12:9 active components, 8 overrun, 7 refit ran, 6 stale (feedback older than ``MAX_AGE``), 5 tables_valid, 4:0 zero
   * - 011
     - report, second word
     - 28:0 noise floor used by the refit, saturated

A REG_READ gives one response word. A kernel MEM_READ gives two, the I half first; a
window MEM_READ gives one. An ingress report is sent at every symbol boundary while
``CTRL.report`` is set; it describes the parameters committed at that boundary for the
symbol that has just been completed. Its symbol number is that symbol's. Clearing
``CTRL.report`` stops the reports of later boundaries, and a report already due is still
sent. A report is offered at the status port within 13 core cycles of the rising edge of
``afe_clk`` that takes the first sample of the next symbol, when no status word waits
ahead of it.

Memory BIST
-----------

A rising edge of ``mbist_start`` (registered at the port) or a write of 1 to
``CTRL.bist`` requests a run. ``mbist_start`` high when ``core_rst_n`` is released
counts as a rising edge. The run starts after the current output symbol and any status
word in flight have been taken. While it runs, the ports behave as during a core reset.
It tests all 14 macros with March C- and ends by setting ``mbist_done`` and, on any
mismatch, ``mbist_fail``. Both stay until the next request. They fall within 3 cycles of
a rising edge of ``mbist_start``, and within 5 cycles of the cycle in which the
tone-feedback port takes the payload word that writes ``CTRL.bist``. After the run both
arms are discarded, the tone model is cleared with ``tone_ready`` low (see Samples), all
components are released, the tables are marked not loaded, and output resumes with the
next whole symbol.
