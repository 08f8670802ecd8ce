Run 006: top hold in test mode and the dump memory load
=======================================================

The first top layout on the wider die (run 005) met setup with +0.263 ns
but left two faults after extraction::

  u_bridge.bus_state_lo[7]$_DFFE_PP_/D (sg13g2_sdfrbpq_1)    3.139    3.000   -0.139 (VIOLATED)
  u_dump_hi.u_macro/A_DOUT[33]            0.06    0.12   -0.06 (VIOLATED)

The hold miss is a test mode path. With ``scan_mode`` high every tree
carries ``test_clk``, and the path from ``u_bridge.held_state_lo`` (an
``hclk`` register, 1.68 ns of clock latency) to ``u_bridge.bus_state_lo``
(a ``clk_core`` register, 3.33 ns) needs 1.65 ns of hold delay. Repair met
it at global routing with the 0.1 ns margin, but extraction moved the two
trees 0.24 ns further apart. A hold margin of 0.3 ns cured it, at the cost
of 5,100 hold cells, because every path under 0.3 ns was padded. The cause
is the unbalanced ``hclk`` tree, so the test clock now reaches
``u_mux_hclk`` through four ``sg13g2_buf_2`` along the west strip, which
adds the missing latency in test mode only, and the margin went back to
0.1 ns. In test mode the ``hclk`` registers now see the clock at 2.57 ns on
average and the ``clk_core`` registers at 2.41 ns (slow corner). Twelve and
six buffers were tried first and left ``hclk`` 1.1 and 0.42 ns late.

The load fault sits on ``u_dump_hi``, whose pins face up into a 49 um gap
below ``u_dump_lo``. Both halos left only 9 um of rows there, so its read
data ran sideways out of the gap before the first gate, and the extracted
load was twice the 60 fF limit. A 30% capacitance margin in repair did not
help. ``u_dump_hi`` now stands at y = 300 um, 80 um lower, and the faults
are gone.

.. list-table::
   :header-rows: 1

   * - change
     - setup (ns)
     - hold (ns)
     - hold cells
     - load faults
     - cells
   * - before (run 005)
     - +0.263
     - -0.139
     - 814
     - 7
     -
   * - hold margin 0.3 ns, capacitance margin 30%
     - +0.143
     - +0.160
     - 5,381
     - 6
     -
   * - ``u_dump_hi`` at y = 300 um
     - +0.918
     - +0.130
     - 5,339
     - 0
     -
   * - routed partition views with scan input buffers
     - +0.987
     - +0.164
     - 5,147
     - 0
     - 30,988
   * - test clock chain of 12, hold margin 0.1 ns
     - +0.986
     - +0.096
     - 1,659
     - 0
     - 26,812
   * - test clock chain of 4
     - +0.971
     - +0.087
     - 974
     - 0
     - 26,135

Slacks are the flow's own after extraction, setup at the slow corner and
hold the worst of both corners.

A sign-off run of ``slack``, ``electrical`` and ``clocks`` on that layout,
with the routed partition views given on the command line, then found
three more faults::

  fail setup/func/slow_1p08V_125C: -5.5518 ns (at least 0), scan_in[15] to u_band3/scan_in[3]
  fail min_period/func/slow_1p08V_125C: -1.8552 ns (at least 0), u_band0/clk_core
  fail slew/func/slow_1p08V_125C: 3 pins over; worst _18782_/B1 1.544 ns (at most 1.5)

The partition views had been written from the flow constraints, which put
``test_clk`` on both clock ports. The model therefore tied the ``clk_smp``
chain's ``scan_in[3]`` to ``clk_core`` and took a minimum period of
10.36 ns from test mode paths. The views are now written from the
functional constraints with ``scan_en`` released, which gives ``scan_in[3]``
arcs on ``clk_smp`` and a ``clk_core`` minimum period of 7.41 ns. Port
paths into the partitions then missed hold by up to 0.14 ns at the fast
corner, because sign-off reads 12% less wire capacitance there than the
flow's extraction and picks its own reference register for the port
delays. The top's hold margin is now 0.25 ns. The slew faults sat on long
nets that repair had left 15% under the limit at global routing, so the top
repairs slew with a 35% margin.

.. list-table::
   :header-rows: 1

   * - change
     - setup (ns)
     - hold (ns)
     - hold cells
     - sign-off faults
   * - chain of 4, placed-flow views
     - +0.971
     - +0.087
     - 974
     - setup, min period, hold, slew
   * - functional views
     - +1.003
     - +0.070
     - 958
     - hold (scan inputs, ADC inputs in shift mode), slew
   * - hold margin 0.25 ns, slew margin 15%
     - +0.981
     - +0.200
     - 3,798
     - hold (ADC inputs in shift mode), slew 7% over
   * - slew margin 35%
     - +1.008
     - +0.181
     - 3,745
     - hold (ADC inputs in shift mode), slew 3% over

The last layout ended global routing with 1,745 tracks of overflow on 1,526
edges (at most 111%) and detailed routing with no violation and no antenna
fault, and has 29,246 cells (487,419 um2 without fill). Six pins remain
over the slew limit at sign-off, the worst at 1.541 ns on the output net of
``u_bridge.bus_state_lo[10]``. These nets grew in detailed routing, after
the last repair, so a larger margin at global routing does not reach them.
A repair after detailed routing would, and has not been added yet.

The ADC input hold misses (up to 0.10 ns in shift mode) remain, because
the flow constraints give ``adc_data`` a minimum input delay of 1.0 ns on
``clk_smp`` and none on ``test_clk``, while shift mode holds them to 0 ns
on ``test_clk``. Repair never sees that bound. The top has not had a whole
sign-off run, and its configuration still names the placed partition views
(``band_views``).
