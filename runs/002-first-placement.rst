Run 002: first placement of both levels
=======================================

Both levels were taken through global placement on their designed
floorplans, with scan flops swapped in, the regional clock gate in place,
5% OCV derates and 3% setup uncertainty from the flow SDC.

The partition met ``clk_core`` with 1.207 ns to spare. Its worst path is
the code memory read into ``u_engine.mem_data``, 6.71 ns of an 8.50 ns
period, which is the macro's clock-to-output and its wire.

The top missed by 2.804 ns on every ``hrdata`` bit::

  u_bridge.dump_buffer[139] -> hrdata[11]   slack -2.804

The bridge's read buffers were core flops, read straight into ``hrdata``
through the slave's data-phase multiplexer. The crossing bound of one
``clk_core`` period then applied to a path that also carries the 10 ns
output budget of ``hclk``, so its required time was negative. Synthesis had
flagged the same path. The buffers were moved to the ``hclk`` side and are
loaded from the sequencer's held read data when the acknowledge arrives,
one cycle before ``hreadyout`` rises, so the response timing is unchanged
and every ``hrdata`` path stays inside ``hclk``.

.. list-table::
   :header-rows: 1

   * - run
     - top WNS
     - worst path
   * - 002
     - -2.804
     - ``u_bridge.dump_buffer`` to ``hrdata``
   * - 003
     - +0.267
     - ``u_seq`` bus state to ``dump_mem_wdata``

After the change the top's worst path is inside the sequencer, and
``hrdata`` keeps 5.16 ns. The exit figure (no worse than -0.43 ns) is met at
both levels. Not yet checked: hold, which is repaired after the clock tree.
