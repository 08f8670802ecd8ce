Run 008: gate-level runs from random start states
=================================================

The first whole sign-off runs of both levels (run 007) failed ``gatesim``
from two of the three random start states, at once and in every testbench
run::

  [218000] %Error: bb_pass_engine.sv:400: Assertion failed in
           scafell_bb_tb.dut.u_u_band1.u_engine.dump_taken_in_time

Each partition's core reset passes a two-stage synchronizer whose second
stage starts at a random value. Where it starts at 0, the synchronized
reset is low from time zero and never falls, so in a two-state simulation
the asynchronous clear of the pass engine never acts. The engine runs on
the regional gated clock, which stays shut through reset because
``region_en`` is low, so no clock edge clears it either. After the release
the engine still held its random state, raised ``pass_busy``, and the
sequencer opened its gate. In silicon the clear acts on the level and the
engine is cleared; the four-state simulator, which takes the start from X
to 0 as an edge, passed the same netlist. The all-ones start and the third
seed passed because every synchronizer started at 1.

The testbench now asserts the resets with an edge at 0.5 ns, releases the
core reset for two core cycles after 110 ns and asserts it again, so the
synchronized reset falls in every partition, and keeps every reset pulse
at 100 ns or more. The design is unchanged.

.. list-table::
   :header-rows: 1

   * - check
     - run 007
     - after the change
   * - ``bb_band`` gatesim
     - 0 of 20
     - 20 of 20 (gatesim-only run)
   * - ``scafell_bb`` gatesim
     - 0 of 22
     - 22 of 22 (gatesim-only run)
   * - testbench on the RTL
     - 11 of 11
     - 11 of 11, same figures

The top's whole run of run 007 also found ``htrans[0]`` unread (the slave
decodes ``htrans[1]`` alone, as AHB-Lite allows; now listed with its
reason) and the bridge's read data crossing unlisted after the read buffers
moved to ``hclk`` (the entry now names ``u_seq.bus_rdata``). A structure and
crossings run since passes both. That whole run stopped before its DRC
deck finished, and its LVS and levels checks wait for a passing whole run
of the partition. Whole runs of both levels remain to be done on the
current testbench.
