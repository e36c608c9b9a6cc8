Synthesis choices
=================

Each choice was judged by a trial placement with timing repair on the same RTL
(about 46,000 cells), at the slow corner with 5% derates and 250 ps of uncertainty.

.. list-table::
   :header-rows: 1

   * - choice
     - alternative
     - WNS (ns)
     - TNS (ns)
     - cells
   * - ABC maps for delay, no ABC buffering or sizing
     - ABC ``map -B 0.9`` with sizing
     - -1.83 against -4.16
     - -111 against -503
     - 46.5k against 64.1k
   * - Kogge-Stone adders
     - ripple adders
     -
     - -113 against -502
     -
   * - Booth multipliers
     - plain multipliers
     -
     - -113 against -161
     -

The worst path of the adder and Booth trials held no multiplier, so their WNS
differences are placement noise and only TNS is given. Yosys's own multipliers and
multi-operand sums took 8 to 10 ns at this corner, so the output path's lane multiply
and fold product are written as Booth partial products and carry-save trees by hand.
ABC's buffering lost 2 ns because it buffers without wire loads; placement repair,
which sees the wires, does better.
