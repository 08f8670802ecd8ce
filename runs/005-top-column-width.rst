Run 005: top global routing and the column width
================================================

The first routing of the top, on the 3,700 x 1,850 um die, stopped in
global routing::

  [WARNING GRT-1285] 1852 nets must cross the edge of the area from (374.4, 0.0) to
  (3700.0, 525.6) um, but at these settings the router counts 598 tracks across it
  [INFO GRT-9011] Tightest area (1468.8, 532.8) (1497.6, 561.6) um: 905% of what detailed
  routing can fill; 13.5% of the die is above 100%.
  [ERROR GRT-0116] Global routing finished with congestion.

The partitions block every layer up to TopMetal1, so wires between the
south and the middle of the top can only pass the memory stack in the
column. With an 820 um column the three memories left 58 um on each side,
and TopMetal1 over them was already 113% full. Of the 1,832 nets that cross
y = 525.6 um, 469 are ``dump_data`` of ``u_band0`` and ``u_band2`` and
about 1,100 are sequencer nets. The placement picture showed why: the
middle of the column (189 um between ``u_dump_lo`` and ``u_ctx_table``)
cannot hold the sequencer, so its logic filled the column south of the
memories and the strips beside them.

Layer adjustments alone could not close a shortfall of three times the
tracks. The column was widened to 1,400 um (die 4,280 x 1,850 um), which
leaves 348 um between each partition edge and the memories, and the
memories stay centred. The clock trunk script takes its branch point and
strips from the partition pins, so it followed without change.

.. list-table::
   :header-rows: 1

   * - run
     - die (um)
     - first-pass overflow (tracks)
     - final overflow (tracks)
     - detailed route violations
   * - before
     - 3,700 x 1,850
     - 124,573
     - 108,019, stopped
     - not run
   * - after
     - 4,280 x 1,850
     - 57,649
     - 161
     - 0

Run 005 reached GDS with +0.263 ns of setup, but with -0.139 ns of hold on
the test clock and load faults on ``u_dump_hi`` outputs, which run 006 took
up.
