Wire RC calibration after the clock rebuild
===========================================

The wire RC that every stage sources (``flow/wire_rc.tcl``) had been fitted on release run
1.1's extraction (run record: Wire RC calibration). Release 1.4 rebuilt the clock tree:
root gates at the ``core_clk`` entry, spurs and upper branches on Metal4 and Metal5 with
double spacing. Design review W4 asks for the calibration again after that rebuild. This
record gives the fit on release run 1.4.2 and its correlation; commit 4221a62 puts the
fitted values into ``flow/wire_rc.tcl``.

Method
------

The method is the first calibration's. ``scripts/rc_calibration.tcl`` ran unchanged on
release run 1.4.2's ``routed.odb``, ``routed_slow.spef`` and ``routed_fast.spef`` (the route
stage's database, before the ECO). It ran in a session of its own on 2 threads, from
18:48:53 to 19:02:08 (13 min), beside a sign-off run of the mutants and equiv checks::

    BUILD_DIR=<release run 1.4.2 build>/rfc CALIBRATION_DIR=<output> \
      openroad -exit -no_init -threads 2 scripts/rc_calibration.tcl

The fit covers 62,247 signal nets, and for the clock values the 1,678 nets that the
estimate treats as clock nets. The script's output is ``wire_rc.tcl``, which is committed
as ``flow/wire_rc.tcl`` with a header naming the run.

Fitted values
-------------

Values at the slow corner in fF/um and ohm/um; "1.1" is the fit on release run 1.1's
extraction that this replaces. The resistance of Metal2 to Metal5 (0.435 to 0.443 ohm/um)
and of Via1 to Via4 (20.05 to 20.11 ohm a cut) moved by less than 0.3%.

.. list-table::
   :header-rows: 1

   * - value
     - fit on 1.1
     - fit on 1.4.2
     - change
   * - Metal2 C (global route)
     - 0.1295
     - 0.1296
     - 0%
   * - Metal3 C
     - 0.2118
     - 0.2071
     - -2.2%
   * - Metal4 C
     - 0.1905
     - 0.1952
     - +2.5%
   * - Metal5 C
     - 0.2198
     - 0.1935
     - -12.0%
   * - signal wire C (placement)
     - 0.2602
     - 0.2324
     - -10.7%
   * - signal wire R
     - 1.776
     - 1.377
     - -22.5%
   * - clock wire C (placement)
     - 0.2303
     - 0.1478
     - -35.8%
   * - clock wire R
     - 1.519
     - 1.712
     - +12.7%

The fast capacitances are the slow ones times 0.7857 (0.88 / 1.12), as in the first
calibration. The script's own measures of the fits::

    C over the global route: slow sum 1.000, mean deviation 17.5%; fast sum 1.000, mean deviation 17.5%
    C over the routed wires: slow sum 1.000, mean deviation 11.3%; fast sum 1.000, mean deviation 11.3%
    R over the routed wires: sum 1.000, mean deviation 0.2%
    signal wire: C slow 2.32354e-04, fast 1.82564e-04 pF/um (stock 1.73072e-04), R 1.37654e-03 kohm/um (stock 2.07259e-03)
      C slow sum 1.028, mean deviation 20.9%; R sum 0.529, mean deviation 60.0%
    clock wire: C slow 1.47778e-04, fast 1.16111e-04 pF/um (stock 1.44812e-04), R 1.71173e-03 kohm/um (stock 2.48603e-03)
      C slow sum 0.989, mean deviation 22.8%; R sum 0.718, mean deviation 46.0%

With the values of release run 1.1's fit, the placement estimate put the clock nets at
1.54 times their extracted capacitance (0.989 times 0.2303 / 0.1478) and the signal nets
at 1.15 times (1.028 times 0.2602 / 0.2324). The clock tree stage builds and sizes the tree
on that estimate.

Correlation
-----------

The script's correlation, as printed: each row estimates release run 1.4.2's
``routed.odb`` in the same session and compares it with ``routed_slow.spef`` on the worst
100 paths at the slow corner, mode ``func`` (1,201 nets on them). "stock" is the
platform's values, "calibrated" this fit::

    parasitics                       C sig  C clk C path    worst      WNS     bias mean |d|  max |d|
    extracted                        1.000  1.000  1.000    0.048    0.048    0.000    0.000    0.000
    placement, stock                 0.765  0.969  0.729    0.394    0.394    0.560    0.560    1.821
    placement, calibrated            1.028  0.989  0.905   -0.185   -0.185   -0.011    0.178    1.239
    global route, stock              0.949  1.056  0.964   -0.332   -0.332   -0.111    0.229    0.993
    global route, calibrated         1.000  1.549  1.118   -0.138   -0.138    0.003    0.145    0.512
    global route, C of routed wires  1.122  1.535  1.206   -0.547   -0.547   -0.407    0.419    0.734

- The placement estimate with this fit reads the worst 100 paths 0.011 ns optimistic on
  average, with a mean absolute difference of 0.178 ns (release run 1.1's fit on its own
  data: 0.029 and 0.517 ns).
- The global route estimate with this fit reads them 0.003 ns pessimistic on average,
  0.145 ns apart on average and 0.512 ns at most.
- The global route estimate still reads the clock nets at 1.549 times their extracted
  capacitance. It applies the per-layer values, which the signal nets set, to every net,
  and the clock nets' double spacing on Metal4 and Metal5 lowers their coupling. OpenROAD's
  estimate from the global route has no value per net class, so this stays after the
  recalibration: at the global route and route stages, clock latency is estimated high.

Not checked
-----------

- The fit and the correlation use the same database, as in the first calibration.
- Only setup at the slow corner in mode ``func`` was correlated; hold at the fast corner
  and mode ``shift`` were not.
- A layout with the new values is the release run of commit 4221a62 (runs table); this
  record was written before its results.
