Wire RC calibration
===================

Before routing, the flow estimates wires with the platform's stock values
(``setRC.tcl``): ``set_wire_rc`` for the placement estimate and ``set_layer_rc`` for
the estimate from the global route. In release run 1.1 the extracted wire capacitance
was 1.3575 times the placement estimate. The route stage handed over -0.546 ns and the
ECO started from -1.251 ns. We fitted the wire resistance and capacitance to that run's
extraction and compared the estimates with it before and after.

Method
------

``scripts/rc_calibration.tcl`` reads release run 1.1's ``routed.odb``,
``routed_slow.spef`` and ``routed_fast.spef`` with the mode ``func`` constraints, scan
controls left free as the stages set them. It was run in a session of its own on
2 threads and took 616 s::

    BUILD_DIR=<release run 1.1 build> CALIBRATION_DIR=<output> \
      openroad -exit -no_init -threads 2 scripts/rc_calibration.tcl

It takes each net's extracted capacitance (the ``*D_NET`` total, coupling included)
and resistance (the sum of its resistors) from the SPEF. Three lengths are taken for
every net:

- each layer's length in the routed wires, read with the wire decoder;
- each layer's length in a new global route on the same placement, made after the
  wires are taken out in the session, with the route stage's layer adjustments (the
  database's guides date from before the detail stage's last cell moves);
- the Steiner length of the placement estimate.

Every fit is a non-negative least-squares fit over the 62,663 signal nets, or the
1,975 nets that the estimate treats as clock nets for the clock values.

- The per-layer capacitance is fitted to the global route's lengths, because
  ``estimate_parasitics -global_routing`` applies it to those. Each net is weighted by
  the inverse of its length.
- The per-layer and per-cut resistance is fitted to the routed wires, where the fit is
  exact (mean deviation 0.2%).
- The placement figures are plain least squares, so the long nets set them.
- Capacitance is fitted at each corner on its own SPEF, and Metal1 keeps its stock
  values because neither kind of route gives it any length.

The fitted values are in ``flow/wire_rc.tcl``. They are meant to be sourced after the
platform's file in the setup. That step, and a flow run with the new values, were not
done here.

Fitted values
-------------

Values at the slow corner in fF/um, ohm/um and ohm per cut (the file holds pF and kohm).

.. list-table::
   :header-rows: 1

   * - layer
     - stock C
     - fitted C
     - C of the routed wires
     - stock R
     - fitted R
   * - Metal2
     - 0.169
     - 0.129
     - 0.179
     - 2.535
     - 0.443
   * - Metal3
     - 0.183
     - 0.212
     - 0.223
     - 1.543
     - 0.441
   * - Metal4
     - 0.166
     - 0.191
     - 0.188
     - 0.631
     - 0.436
   * - Metal5
     - 0.086
     - 0.220
     - 0.221
     - 0.684
     - 0.440
   * - Via1 to Via4
     -
     -
     -
     - 2.0
     - 20.05 to 20.12
   * - signal wire (placement)
     - 0.173
     - 0.260
     -
     - 2.073
     - 1.776
   * - clock wire (placement)
     - 0.145
     - 0.230
     -
     - 2.486
     - 1.519

At the fast corner the fit gave capacitances of 0.7015 of the slow ones, with the same
resistances. The fast SPEFs of release run 1.1 were scaled wrongly (Fast corner, below),
so the file takes the fast capacitances as the slow fit times 0.88 / 1.12 (0.7857). The script reports how well the fits hold, as the fitted sum over the
extracted sum and the mean deviation of a net over the mean net::

    C over the global route: slow sum 1.000, mean deviation 16.3%; fast sum 1.000, mean deviation 16.3%
    C over the routed wires: slow sum 1.000, mean deviation 11.5%; fast sum 1.000, mean deviation 11.5%
    R over the routed wires: sum 1.000, mean deviation 0.2%
    signal wire: C slow 2.60213e-04, fast 1.82548e-04 pF/um (stock 1.73072e-04), R 1.77647e-03 kohm/um (stock 2.07259e-03)
      C slow sum 1.112, mean deviation 30.8%; R sum 0.640, mean deviation 55.0%

- The extraction uses one resistance for Metal2 to Metal5 (0.44 ohm/um) and 20 ohm a
  cut, the tech LEF's value for Via1 to Via4. The stock values have 0.63 to 2.5 ohm/um
  and 2 ohm a cut.
- The stock Metal5 capacitance is less than half of what the extraction gives, which is
  about Metal3's.
- The global route lays 2,059 mm of Metal2 on the signal nets, where the routed wires
  have 1,332 mm, and Metal3 to Metal5 agree within 3%. So Metal2's fitted figure is 0.72
  of its figure on the routed wires, and it holds only for the flow's global route
  settings.

Correlation
-----------

Each row estimates ``routed.odb`` of release run 1.1 in the same session and compares
it with ``routed_slow.spef`` at the slow corner. "C" is the estimated wire capacitance
over the extracted one. The paths are the 100 worst of the extraction, one for each
endpoint, and each is timed again between the same two pins. The difference is the
estimated slack less the extracted slack (ns).

.. list-table::
   :header-rows: 1

   * - parasitics
     - C, signal nets
     - C, clock nets
     - C, nets of the paths
     - worst slack
     - mean difference
     - mean abs. difference
     - largest abs. difference
   * - extracted
     - 1
     - 1
     - 1
     - -1.251
     - 0
     - 0
     - 0
   * - placement, stock
     - 0.740
     - 0.664
     - 0.563
     - +0.175
     - +1.033
     - 1.033
     - 2.195
   * - placement, calibrated
     - 1.112
     - 1.056
     - 0.855
     - -0.843
     - +0.029
     - 0.517
     - 1.470
   * - global route, stock
     - 0.935
     - 0.938
     - 0.833
     - -0.553
     - +0.290
     - 0.425
     - 1.479
   * - global route, calibrated
     - 1.000
     - 1.025
     - 0.998
     - -1.072
     - +0.011
     - 0.132
     - 0.611
   * - global route, capacitance of the routed wires
     - 1.120
     - 1.118
     - 1.070
     - -1.151
     - -0.330
     - 0.369
     - 0.777

The global route estimate with the fitted values follows the extraction on the worst
paths within 0.13 ns on average. It comes out 0.18 ns optimistic on the worst one. The
per-layer capacitances of the routed wires overestimate by 12%, because the global
route has more Metal2 than the routed wires.

The placement estimate cannot follow the detours of long nets around the macros. With
one figure per micron it reads 0.855 of the extracted capacitance on the paths' nets
and 1.112 over all signal nets. In a first run of the script, a ratio of the sums
(0.234 fF/um, which gets the total right) left the worst paths 0.29 ns optimistic on
average. So we took the least-squares figure, which is within 0.03 ns of the extraction
on them on average. The spread of 0.52 ns per path
remains either way.

The same script on release run 1.1's ``final.odb`` with ``final_slow.spef`` and
``final_fast.spef`` fitted every value within 4% of these (Metal5 0.211 fF/um, signal
wire 0.257 fF/um). There the global route estimate with its own fit read the worst
path at -0.607 ns against -0.145 ns extracted, with a mean absolute difference of
0.108 ns. The placement estimate was 0.30 ns pessimistic on average, because the ECO
had buffered the long nets.

Fast corner
-----------

The fast corner's SPEF holds 0.786 of the nominal capacitance, not the 0.88 that the
extraction script means. The totals of ``final_typical.spef``, ``final_slow.spef`` and
``final_fast.spef`` are 940.6, 1,053.5 and 739.0 pF, that is 1.120 and 0.786 of
nominal. ``adjust_rc`` scales the extracted values and not the last adjustment, so the
second factor (0.88 / 1.12) applies to the nominal values. The extraction and finish
stages now give the fast corner 0.88 directly, and the calibration script writes the fast
capacitances as the slow fit times 0.88 / 1.12, which is what a fit on correctly scaled
fast SPEFs would give (1.12 times the fit on release run 1.1's).

Not checked
-----------

- The fit and the correlation use the same database. The only check on other data is
  the fit on ``final.odb`` above.
- No flow stage had run with the new values when this was written; release run 1.2 is
  the first. The ECO stage now scales the fitted signal values per corner by the ratio
  from the extraction stage, where it used to scale the stock values.
- Only setup at the slow corner in mode ``func`` was correlated. Hold at the fast
  corner and mode ``shift`` were not.
