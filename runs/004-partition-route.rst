Run 004: partition scan, clock trees, routing and stream
========================================================

The partition was taken from the netlist to GDS with the scan chains
stitched after global placement, ``u_region_gate`` moved beside the
``clk_core`` pin, trees bounded to 150 ps of skew and timing repaired after
the tree against the constraints read again with the built tree. Global
routing ended without overflow and detailed routing without violations, in
about two minutes for the whole flow.

The first sign-off run failed ``electrical`` on one port::

  FAIL  electrical   18 of 19 items passed
          fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[3]

Port buffers are placed before global placement, when the scan inputs still
had no loads, so no port got one. Hold repair happened to put buffers on
``scan_in[2:0]``, but ``scan_in[3]`` reached ``u_rst_smp.stage[0]`` directly,
and the same path set the worst hold slack of the run (1.2 ps at the fast
corner). The stitch script now places a ``sg13g2_buf_2`` beside each scan
input pin and keeps it from repair.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC
   * - global placement
     - +1.207
     - 0
     -
     -
     -
   * - clock tree and repair
     - +1.086
     - 0
     - +0.100
     -
     -
   * - global route
     - +1.087
     - 0
     - +0.100
     - 0
     -
   * - extracted, routed
     - +1.094
     - 0
     - +0.074
     - 0
     - 0

Setup is from the flow's report at the slow corner and hold is the worst of
both corners. With the input buffers the routed partition has 29,480 cells
(457,648 um2, fill excluded), 567 edge antenna diodes and no antenna
violation. Sign-off of the first layout read +1.171 ns of setup, and the
sign-off figure of the second layout is in ``runs.rst``.

The benches did not build in either sign-off run, because the partition's
configuration has no entry for the top's ``RM_IHPSG13_1P_512x64_c2_bm_bist``,
which the top-level testbench instantiates. So ``bench``, ``coverage``,
``mutants``, ``gatesim``, ``power`` and ``ir`` are unchecked, and ``record``
has no row yet.
