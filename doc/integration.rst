Weisshorn-RFC integration notes
===============================

Weisshorn-RFC is the receive RFI canceller that sits between the AFE interface and the
DMT FFT of the modem chip. It is a hard block in IHP SG13G2 with an L-shaped outline,
14 SRAM macros, two clocks, full scan and memory BIST. These notes give what the chip
team needs to place, supply, clock, time and test it. The behaviour at the ports is
specified in the interface note (Weisshorn-RFC interface), and the design behind it in
the plan (Weisshorn-RFC plan).

We hand over the routed GDS, the abstract (LEF), a timing model per corner (Liberty,
slow and fast), the final netlist, extracted parasitics per corner (SPEF) and the
constraints of each mode (SDC). ``make views`` writes them, ``make check-views`` reads
them back as the chip would, and ``make reports`` writes the timing, power and IR drop
reports of the final netlist. Figures below name the run that made them, the release
run of the closure flow where it measured them. That run is not signed off.

Outline
-------

The outline is the bounding box less its upper-right quarter, which belongs to the AFE
interface block. It was frozen with the RTL (plan, Floorplan).

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - bounding box (width x height)
     - 2,552.64 x 2,555.28 um
   * - notch
     - from (1,276.32, 1,277.64) um to the box's upper-right corner
   * - area of the L
     - 4,892,032 um2
   * - core inset from the box
     - 10.08 um left and right, 11.34 um top and bottom

The abstract is CLASS BLOCK with the box as its size. An OVERLAP outline of two
rectangles marks the L, so the AFE interface block can abut in the notch. Every layer
that the block uses (Metal1 to Metal5 and TopMetal1) is obstructed over the L and
nowhere in the notch. The 10.08 um strip along the left edge holds no shape of the block
and is left out of the obstructions.

Pins
----

Signal pins are 0.2 x 2 um rectangles that lie inside the L against their edge, on the
routing tracks. Pins on a horizontal edge are on Metal2 and Metal4 in turn, pins on a
vertical edge on Metal3 or Metal5. The abstract gives each pin's position.

.. list-table::
   :header-rows: 1

   * - pins
     - edge
     - layer
   * - ``afe_valid``, ``afe_data[15:0]``
     - notch, horizontal inner edge, starting 30 um from the inner corner
     - Metal2, Metal4
   * - ``afe_clk``
     - notch, vertical inner edge, 30 um above the inner corner
     - Metal3
   * - ``afe_rst_n``
     - notch, vertical inner edge, above ``afe_clk``
     - Metal5
   * - ``tone_valid``, ``tone_data[31:0]``, ``tone_ready``, ``mbist_*``, ``scan_en``, ``test_mode``, ``scan_in[7:0]``
     - bottom, left of the clock pins
     - Metal2, Metal4
   * - ``core_clk``, ``core_rst_n``
     - bottom, at the centre of the pin span, under the centroid of the L
     - Metal2, Metal4
   * - ``scan_out[7:0]``, ``stat_*``, ``fft_*``
     - bottom, right of the clock pins
     - Metal2, Metal4

No pin is on the left edge, the top edge or the right edge.

Routing and supply
------------------

Signals route on Metal1 to Metal5. The block's grid has Metal1 rails, Metal5 horizontal
straps and TopMetal1 vertical straps. The TopMetal1 straps are the supply pins ``VDD``
and ``VSS``, 4 um wide, with a pitch of 75.6 um per rail.

TopMetal2 belongs to the chip. Nothing of the block is on it, and the chip may route its
TopMetal2 supply over the whole L. The chip feeds each rail at five fixed points along
the long edges of the L, at 10, 30, 50, 70 and 90% of the path from the top-left corner
down the left edge and along the bottom edge. Each point lands on that rail's nearest
TopMetal1 strap (plan, Power grid):

.. list-table::
   :header-rows: 1

   * - tap
     - VDD (um)
     - VSS (um)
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

The block's part of the chip's IR drop budget is a static drop of 2% per rail at 1.25
times full-load power, fed from these ten points, which is 1.6% (17.3 mV of the 1.08 V
slow-corner supply) at full-load power. The drop in the chip's own TopMetal2 up to the
taps adds to it, so the chip's budget must hold the sum. The block is flat, so no lower
level takes a share.

.. list-table::
   :header-rows: 1

   * - rail
     - at full load
     - at 1.25 times full load
     - run
   * - VDD
     - 0.853% (9.21 mV)
     - 1.066% (11.51 mV)
     - the reports on release run 1.4.4 at 14.83 mW, the bench's full-load run (run record: Release run 1.4.4; release run 1.4.3 gave the same)
   * - VSS
     - 0.489% (5.28 mV)
     - 0.611% (6.60 mV)
     - the same

The sign-off command's own IR check on the same layout, with a point source at each tap,
read 0.342% (3.69 mV) on the worse rail in release runs 1.4.3 and 1.4.4. The 1.25 column is scaled from the full-load
column, since the static drop is linear in the current. The worst VDD pin lies in the rows
just above the notch's inner corner, whose Metal1 rails end 73.5 um beyond the last
TopMetal1 VDD strap (the strap at the notch's edge stops at the notch) and are fed from one
side; elsewhere the VDD drop stays below 5.1 mV at the 99.9th percentile of pins (run
record: Release run 1.4.4).

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - frequency
     - in shift
   * - ``core_clk``
     - the chip's core clock
     - 120 MHz (8.333 ns)
     - 25 MHz (40 ns)
   * - ``afe_clk``
     - the AFE interface, one clock a sample
     - 35.328 MHz (28.306 ns)
     - 25 MHz (40 ns)

The two clocks are asynchronous. Every crossing between them is inside the block: the
sample FIFO with Gray pointers through two-flop synchronizers, the realignment request
and acknowledge, the core-reset indication into the AFE domain with the write side's
state back into the core, and the AFE-reset indication into the core (plan, Clock
domains). The block's constraints bound each of them to one core period. No path at the block's pins runs from one clock to the
other, and the chip can treat the two as asynchronous.

Each clock has a tree of its own inside the block. The timing model carries its
insertion delay as clock tree paths. Port budgets count from the mean arrival of the
clock at the block's registers, so the chip's registers on these paths must be clocked at
that mean. From ``make report-clock`` on the routed design of release run 1.4.3 (run record:
Release run 1.4.3; release run 1.4.4's layout is the same):

.. list-table::
   :header-rows: 1

   * - clock
     - slow corner, earliest to latest register (ns)
     - fast corner (ns)
   * - ``core_clk``
     - 3.966 to 4.409
     - 1.659 to 1.961
   * - ``afe_clk``
     - 1.022 to 1.116
     - 0.430 to 0.466

Resets
------

``core_rst_n`` and ``afe_rst_n`` are active low. Each asserts asynchronously and is
released through a synchronizer in the domain that it resets, so the chip may drive
them from any clock or none. Their paths are bounded by one core period.

While the core is in reset, during the 256-cycle tone-model clear that follows its
release, and while memory BIST runs, ``tone_ready``, ``fft_valid`` and ``stat_valid``
are low and samples are dropped. While ``afe_rst_n`` is low, samples are ignored.

A core reset alone returns every core register to its reset value and empties the read
side of the sample FIFO. The AFE side learns of the core reset through a synchronized indication, so
``core_rst_n`` clears no AFE register directly. It stops writing the FIFO while the core
is in reset but keeps counting samples into symbols, so after the release output resumes
with the next whole symbol. The FFT selects its frame by position, so its framing must be reset
with ``core_rst_n``, and the chip must route the same reset to the FFT's frame counter.
A packet cut by the reset is not resumed.

An AFE reset alone returns the AFE registers and the symbol counter to reset. The FIFO
and the realignment request follow the core reset alone, so ``afe_rst_n`` resets no
core register. The core drops what the FIFO holds and discards the symbol being filled. Symbols that
are already complete are output as usual, and the configuration, tables and components
are kept. Samples offered in the first two ``afe_clk`` cycles after ``afe_rst_n`` rises
are ignored, and the first sample taken after that starts a new symbol (plan, Reset of
one domain alone).

Port timing
-----------

Budgets are the outside share of each path, counted from the mean clock arrival at the
block's registers. Every port has a hold budget of 0 ns. The constraints of each mode
carry them, with the port driven by ``sg13g2_buf_2`` and each output loaded with 20 fF.

.. list-table::
   :header-rows: 1

   * - ports
     - clock at the boundary
     - func, input
     - func, output
     - shift
   * - ``afe_valid``, ``afe_data``
     - ``afe_clk``
     - 11.0 ns
     -
     - 10.0 ns
   * - ``tone_valid``, ``tone_data``, ``tone_ready``
     - ``core_clk``
     - 3.8 ns
     - 3.8 ns
     - 10.0 ns
   * - ``fft_valid``, ``fft_data``, ``fft_ready``
     - ``core_clk``
     - 3.3 ns
     - 3.3 ns
     - 10.0 ns
   * - ``stat_valid``, ``stat_data``, ``stat_ready``
     - ``core_clk``
     - 4.2 ns
     - 4.2 ns
     - 10.0 ns
   * - ``mbist_start``, ``mbist_done``, ``mbist_fail``
     - ``core_clk``
     - half a period
     - half a period
     - 10.0 ns
   * - ``scan_in[6:0]``, ``scan_out[6:0]``
     - ``core_clk``
     - half a period
     - half a period
     - 10.0 ns
   * - ``scan_in[7]``, ``scan_out[7]``
     - ``afe_clk``
     - half a period
     - half a period
     - 10.0 ns
   * - ``core_rst_n``, ``afe_rst_n``
     - asynchronous
     - within one core period
     -
     - within one core period
   * - ``scan_en``, ``test_mode``
     - static in each mode
     -
     -
     -

Every output comes from a flop, and ``stat_data[31]`` is always 0. The Liberty views
were written in mode ``func``, so a chip timed in shift sees the functional arcs of the
scan ports.

The block should be timed with propagated clocks, so that the model's arcs keep the
block's insertion delay, and with the chip's registers on these ports clocked at the
mean arrival above. With ideal clocks OpenSTA takes the model's earliest clock tree path
off every setup check at an input, and that credits the input with most of the spread of
the tree, since the earliest sinks of ``core_clk`` are near its entry.

Test
----

Full scan uses eight chains. Chains 0 to 6 hold ``core_clk`` flops and chain 7 holds
``afe_clk`` flops, and no chain ends on the first stage of a synchronizer. The lengths
below are from the scan stitching of the final build (``make gplace``), 7,823 flops in
all.

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - flops
   * - 0 to 5
     - ``core_clk``
     - 1,091 each
   * - 6
     - ``core_clk``
     - 1,087
   * - 7
     - ``afe_clk``
     - 190

Scan shift runs both clocks at 25 MHz with ``scan_en`` and ``test_mode`` high. The clock
gates are held open while ``scan_en`` is high, and in ``test_mode`` the reset ports reach
the registers directly, past their synchronizers. In functional operation both are low.

Memory BIST tests all 14 macros with March C- at speed in functional mode, in about
10 x 512 + 10 core cycles. A rising edge of ``mbist_start`` (registered at the port) or a
write of ``CTRL.bist`` requests a run. It starts once the current output symbol has been
fully accepted, no status word is waiting and no packet is open. ``mbist_done`` rises at
the end and ``mbist_fail`` with it if any macro failed, and both stay high until the next
request.

BIST interrupts the stream. While it runs the ports behave as in a core reset, and a
refit in progress is abandoned. After the run both buffer arms are discarded, the tone
model is cleared, all components are released and the tables are marked not loaded, so
the output resumes with the next whole symbol but is neither corrected nor windowed
until the chip loads the kernel and window tables again (interface note, Memory BIST).

Views and their read-back
-------------------------

``make check-views`` reads the views as the chip would and fails on any difference from
these notes:

- the abstract alone with the technology LEF: the box, the L as OVERLAP, each layer's
  obstruction over the L and none in the notch, TopMetal2 open, every pin with its
  direction on its edge and layer, and each of the ten taps on a supply pin of its own
  rail;
- each corner's model in OpenSTA: every port with its direction and the arcs of its own
  clock, resets related to both clocks, clocks with their tree paths only, and the
  supplies as power pins rather than signal pins;
- each mode's constraints alone with the final netlist and one corner's libraries, with no
  file sourced, and every budget of the table above on its own clock;
- a top that holds only the block, built from the abstract and the model, timed in both
  modes at both corners with these budgets as outside delays.

``VIEWS_DAMAGE`` puts one fault into copies of the views first, and the check must then
fail. ``make reports`` writes setup and hold of both modes at both corners, the power of
each workload with its window and activity file, and the static drop per rail at full
load from the ten taps, scaled to 1.25 times.

Power
-----

The workloads are those of the specification. Idle has no ingress above the threshold
with the window running, partial load has two components with a refit every fourth
symbol, and full load has every lane's two components with a refit every symbol. Each is the
bench's run of that name, simulated on the netlist over whole symbol periods of the AFE
stream.

.. list-table::
   :header-rows: 1

   * - workload
     - standard cells (mW)
     - share of full load
     - limit
   * - idle
     - 4.572
     - 0.307
     - 0.16
   * - partial load
     - 8.082
     - 0.543
     - 0.40
   * - full load
     - 14.895
     - 1
     -

These are the power ratio run of ``make reports`` on the routed netlist of release run
1.4.3 with its extracted wires at the slow corner (run record: Release run 1.4.3), and
release run 1.4.4 gave the same figures (run record: Release run 1.4.4). Its
whole sign-off run gave 14.842 mW at full load; the macros take 0.32 mW, and the clock
network 3.65 mW of the standard cells' 14.90 mW. Both ratios are above their limits.
