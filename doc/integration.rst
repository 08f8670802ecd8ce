Integration notes
=================

Scafell-BB is delivered as one hard block with its own clock trees. These
notes list what the chip around it must provide.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - pin
     - frequency
     - insertion delay target, pin to sink
   * - ``clk_core``
     - south edge, west end
     - 117.6 MHz
     - 5.1 ns
   * - ``clk_smp``
     - west edge, south half
     - 40.92 MHz
     - 4.6 ns
   * - ``hclk``
     - north edge
     - 50 MHz
     - 2.7 ns
   * - ``test_clk``
     - south edge
     - 25 MHz, scan shift only
     - 

The port budgets (``adc_data`` valid 1.0 to 11.0 ns after ``clk_smp``; AHB
inputs 9 ns and outputs 10 ns of ``hclk``) count from the mean clock arrival
at this block's port registers. The ADC's launch clock and the bus master's
clock must therefore be delivered with this block's published insertion
delays for ``clk_smp`` and ``hclk``. The measured delays are in the trunk
plan.

Resets
------

``rst_core_n``, ``rst_smp_n`` and ``hresetn`` are asynchronous, active low,
and may be asserted in any order and alone. Each must be held low for at
least 100 ns. After ``hresetn`` is released, the first bus access is served
from the third ``hclk`` edge on. After ``rst_core_n`` is released, core
resources answer ERROR for a further 8 ``hclk`` cycles.

Test
----

``scan_mode`` is static and selects ``test_clk`` for every clock and holds
every reset inactive. ``scan_en`` shifts. There are 20 chains, four a
partition and four for the top. ``scan_mode`` and ``scan_en`` must be 0 in
functional operation.

Power
-----

The block is powered from TopMetal2 straps. The static IR-drop limit of 3%
a rail is shared as 2% inside a partition and 1% in the top's grid, since
the drops add.

Hand-off views
--------------

``make views`` builds, for the top and the partition: GDS, LEF, Liberty for
the slow, typical and fast corners, the netlist, SPEF for the slow and fast
corners, and the SDC of both modes.
