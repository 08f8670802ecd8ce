Run 007: 2:1 outline, repair after detailed routing
===================================================

The requirements ask for a partition utilization of 53% (cells and macros
over the core) after routing, channels of at most 40 um between the
partitions and a 2:1 landscape die. The partition of runs 004 to 006 was
1,360 x 870 um at 63.5% and the die 4,280 x 1,850 um (2.31:1). The new
outline is derived in ``doc/floorplan.rst`` (Budgets, Area): a partition of
1,384 x 1,022 um and a die of 4,328 x 2,164 um, with 40 um edges and
channels around the 1,400 um column. A first estimate of 1,384 x 1,012 um
and a die of 4,288 x 2,144 um did not hold together: the die width counted
one channel too few, 1,012 um of height gives a 2.02:1 die with 1,384 um of
width, and its core would have been at 53.6%.

The partition pins now end 56 um below the north edge, as before, so they
keep their distance to the middle of the top. The top places the partitions
and the memories from the size of the partition master and the middle
channel, so the memories stay where they were relative to the partition
pins and the sequencer. Macro orientations, pin sides and the clock trunk
are unchanged. The trunk reaches the four partition clock pins within
47 ps of each other at the slow corner (1.474 to 1.522 ns) and 19 ps at the
fast one.

Three faults came up on the new layouts and were fixed in the same round.

The first partition sign-off failed ``electrical`` on the scan outputs::

  fail port_buffers: 3 ports meet logic with no buffer or pad between: scan_out[0], scan_out[1], scan_out[2]

In the netlist these ports are tied low directly, with no output buffer,
so the stitch script joined the port to the last flop's output net, which
also feeds functional logic. In run 004 timing repair had happened to
buffer them. The stitch script now puts a ``sg13g2_buf_2`` beside every
scan output pin that has no buffer of its own, and keeps all scan port
buffers from repair.

The six slew faults of run 006 sat on nets that grew in detailed routing,
after the last repair. The top now repairs once more after detailed
routing (``flow/scripts/route_repair_scafell_bb.tcl``): it extracts the
routed wires, runs the design repair with 15% slew and load margins and a
hold repair, legalizes only new and resized cells, removes the wires of
every net on a changed cell and routes those nets again, globally and in
detail. On the first layout this turned 6 slew faults into none::

  [INFO FLW-0080] route repair: 21 cells added, resized or moved, 31 nets routed again
  [INFO FLW-0081] route repair: slew faults 6 to 0, load faults 0 to 0

The check of ``slack``, ``electrical`` and ``clocks`` on that layout then
showed one hold miss in shift mode at the fast corner::

  fail hold/shift/fast_1p32V_m40C: -0.013503 ns (at least 0), scan_in[3] to u_band0/scan_in[3]

The flow read +0.227 ns on the same path. Sign-off takes the reference
register of each port delay at each corner on its own, and at the fast
corner its ``test_clk`` reference (``u_seq.dump_rdata[93]``, 0.848 ns)
arrives 0.19 ns before the one that the flow picks for both corners
together (``u_seq.dump_rdata[115]``, 1.040 ns). Picking the register again
on the extracted wires in the flow gave 1.046 ns, so that alone does not
help. The repair after routing now holds the tester's inputs to an edge
0.2 ns earlier and repairs hold to 0.1 ns, which padded 18 endpoints with
10 buffers::

  [INFO FLW-0082] route repair: worst hold slack -0.054 to 0.085 ns

The first whole run of the top stopped short on its own netlist::

  error run: yosys exited with 1: .../layout/final.v:75968: ERROR: Cannot add cell `\clk_core_centre'
  because a signal with the same name was already created at .../layout/final.v:13669.7-13669.22!
  fail slow_1p08V_125C: 18 of 30318 loaded nets have no or partial parasitics (unrouted or open?):
  clk_core_centre, clk_core_east, clk_core_top, clk_core_trunk_0, clk_core_trunk_1 and 13 more

The clock trunk script gave each of its 18 buffers the name of the net that
it drives. The layout tools accept that, but the netlist written from the
layout cannot be read back, and the name map of the extracted parasitics
pointed both names at one object. The buffers now carry the suffix
``_buffer`` and the nets keep their names, which the tree builder's net list
uses. The run was stopped and started again on the rebuilt layout, whose
placement and routing came out the same.

.. list-table::
   :header-rows: 1

   * - figure
     - before (runs 004, 006)
     - after
   * - partition outline
     - 1,360 x 870 um
     - 1,384 x 1,022 um
   * - partition utilization
     - 63.5%
     - 52.98%
   * - partition cells
     - 29,480 (457,648 um2)
     - 29,398 (456,782 um2)
   * - partition setup, hold (flow, extracted)
     - +1.094, +0.074 ns
     - +1.104, +0.042 ns
   * - die
     - 4,280 x 1,850 um (2.31:1)
     - 4,328 x 2,164 um (2:1)
   * - top global route overflow
     - 1,745
     - 58
   * - top detailed route violations
     - 0
     - 0
   * - top cells
     - 29,246 (487,419 um2)
     - 30,048 (497,714 um2)
   * - top setup, hold (flow, extracted)
     - +1.008, +0.181 ns
     - +0.958, +0.236 ns
   * - top slew faults at sign-off
     - 6
     - 0

Sign-off
--------

The whole partition run (``signoff run signoff/bb_band.toml --record``)
passed every check but ``gatesim``, and wrote ``runs/signoff.csv``::

  PASS  slack        36 of 36 items passed, 327 s
  PASS  drc          3 of 3 items passed, 1691 s
  FAIL  gatesim      0 of 20 items passed, 525 s
          fail synth/test=workload: fails from seed1, seed3: %Error: bb_sequencer.sv:1041: Assertion failed in scafell_bb_tb.dut.u_seq.g_check[2]: 'assert' failed.

.. list-table::
   :header-rows: 1

   * - figure
     - ``bb_band``
   * - setup slack, slow corner
     - +1.105 ns
   * - hold slack, worst mode and corner
     - +0.005 ns (shift, fast)
   * - utilization
     - 52.98%
   * - router and deck violations
     - 0
   * - IR drop
     - 0.07%

The gate-level runs fail with the same assertion on the synthesized netlist
as on the routed one, so the layout is not the cause. The sequencer sees
``dump_ready`` of band 2 high without ``dump_valid`` at 6 us, only with the
random start states (seeds 1 and 3), while the runs from all zeros and all
ones pass. The routed runs also hit ``u_ahb.a_error_starts_low`` at 18 us.
Before this run the bench did not build, so ``gatesim`` had not run at all.
The partition hold slack of 5 ps in shift mode is thin and is left as it
is.

The whole top run (``signoff run signoff/scafell_bb.toml --record -j 8``)
on the rebuilt layout passed ``slack``, ``electrical``, ``clocks``,
``parasitics``, ``routing``, ``rtl``, ``equiv``, ``power`` and ``ir``. The
slew faults of run 006 are gone, and so is the shift-mode hold miss. It
failed on points outside the layout::

  FAIL  structure    5 of 6 items passed, 36 s
          fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": htrans[0]
  FAIL  crossings    14 of 16 items passed, 171 s
          fail unlisted/func: 416 crossings with no [[crossing]] entry: u_seq.bus_rdata[9] (clk_core) to u_bridge.word_buffer[9] (hclk).
  FAIL  gatesim      0 of 22 items passed, 825 s
          fail synth/test=workload: fails from seed1, seed2: %Error: bb_pass_engine.sv:400: Assertion failed in scafell_bb_tb.dut.u_u_band1.u_engine.dump_taken_in_time: 'assert' failed.
  ERROR lvs          11 of 12 items passed, 1705 s
          error inside/bb_band: nothing shows that this macro is clean: give its SPICE as netlist, or give its gds and sign that off first

The ``lvs`` error and the open ``levels`` check follow from the partition
run, which is not signed off while its ``gatesim`` fails.

.. list-table::
   :header-rows: 1

   * - figure
     - ``scafell_bb``
   * - setup slack, slow corner
     - +0.798 ns
   * - hold slack, worst mode and corner
     - +0.003 ns (shift, fast, ``adc_data[3]``)
   * - slew, worst pin at the slow corner
     - 1.321 ns (limit 1.5 ns)
   * - test clock port skew, slow corner
     - 0.48 ns (limit 1.2 ns)

The KLayout deck of the top had not finished its extra rules after
27 minutes, with the main rules still to come, so ``drc`` of the top is
unchecked here, and the run has written no row of the top to
``runs/signoff.csv`` yet. The routing check, which runs the router's own
rule checker on the whole top, passed with no violation.
