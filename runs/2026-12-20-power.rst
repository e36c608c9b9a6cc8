First power estimate
====================

Run: ``make power-ratio`` on the placed netlist of ``make place`` (``build/rfc/placed.v``,
wires estimated from ``placed.odb``), slow corner, mode ``func``. The netlist itself
runs the bench's ``idle``, ``partial`` and ``full`` runs in Verilator with cell models
from the slow Liberty, so the clock gates that synthesis inserted are seen; every pin
(198,231) was annotated. There is no clock tree yet, so clock power is that of the
gates and the ideal nets only.

Windows, in symbol periods of 8,832 AFE samples: idle 2 to 3 (one refit search that
finds nothing), partial 3 to 7 (both components in lane 0, one refit), full 4 to 8
(three lanes, a refit every period). Full load was 3.47 mW in period 2, before the
components are acquired, and 11.1 to 11.4 mW from period 3 on.

.. list-table:: Standard-cell power by unit (mW)
   :header-rows: 1

   * - unit
     - idle
     - partial
     - full
   * - lane 0 / 1 / 2
     - 0.058 / 0.059 / 0.051
     - 2.761 / 0.062 / 0.052
     - 2.836 / 2.676 / 2.477
   * - buffer arm A / B (macro side)
     - 0.154 / 0.211
     - 0.157 / 0.193
     - 0.158 / 0.195
   * - buffer control
     - 0.539
     - 0.524
     - 0.522
   * - output path without lanes (window, subtract, queue)
     - 0.651
     - 0.699
     - 0.716
   * - AFE capture and FIFO
     - 0.388
     - 0.387
     - 0.387
   * - clock gates
     - 0.275
     - 0.331
     - 0.473
   * - refit engine / tone model
     - 0.071 / 0.096
     - 0.040 / 0.040
     - 0.117 / 0.107
   * - top level, tone input, registers, symbol timer
     - 0.527
     - 0.510
     - 0.499
   * - BIST, status port, packet port
     - 0.059
     - 0.057
     - 0.057
   * - total standard cells
     - 3.138
     - 5.814
     - 11.219
   * - macros (not in the ratios)
     - 2.352
     - 2.315
     - 2.339

Ratios: idle 0.280 (limit 0.16), partial 0.518 (limit 0.40). Both miss.

Diagnosis. Lane packing works as planned: partial load keeps both components in lane
0, and an unused lane costs 0.05 mW. A lane in use costs about 2.7 mW, and the floor
without lanes about 3.1 mW. Partial over full is about (floor + one lane) / (floor +
three lanes), so 0.40 needs a floor of at most 0.9 mW and idle 0.16 needs about
1.8 mW. The floor is the sample stream itself: buffer control, the output path's
window and subtract pipeline and the AFE capture make about 1.9 mW, and they run in
every workload because every sample is buffered and output. With three lanes (the
lane count from synthesis) the lanes' share of full load is smaller than the plan
assumed at four, as review R11 foresaw.

Next. The stream units need finer gating: the subtractor and sum tree only while a
lane is active, the window pipeline only in its prefix and frame-end ranges, and the
arm control's address and packing registers by symbol timing. The clock tree will add
to the floor and must be measured on the routed netlist. Both ratios stay in
``signoff/pending``.
