Lane count from the first synthesis
===================================

The plan sized the block at about 31,000 cells with four oscillator lanes and let the
lane count move between 3 and 6 after the first synthesis. We synthesized the complete
RTL (all units, bench passing) with ``flow/synth.tcl`` at both counts, on the same
commit, with ``LANES`` overridden by ``chparam`` for the run at 4.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - cells (macros included)
     - standard-cell area
     - chip area (with macros)
   * - 3
     - 42,973
     - 0.733 mm2
     - 2.550 mm2
   * - 4
     - 49,945
     - 0.845 mm2
     - 2.662 mm2

A lane costs about 7,000 cells: two 16-bit Booth multipliers, its own sine table and
the 24-bit phase accumulators. The refit engine (about 15,900 cells at ``LANES`` = 3,
with a two-multiplier complex multiply, the parameter store of both arms and its own
sine table) and the output path around the lanes make up most of the rest.

``LANES`` = 3 comes nearest the planned 31,000 and is set in ``rtl/rfc.v``. The count
stays 12,000 cells over the plan. Nothing was cut or added to move it: the plan's
estimate did not include the per-arm parameter store, the frequency tracking added
after the model study, or the Booth and Kogge-Stone structures that synthesis needs to
meet the slow corner. The specification's ceiling of 62,000 cells holds.

With three lanes the block tracks six components. The plan notes that the idle floor
must come down to about 13% of full-load power for partial load to hold at this count
(review R11); that is measured on the placed and routed netlists.
