Run 014: hand-off constraints that stand alone
=============================================

The hand-off package of run 009 copied the project's mode constraints as
they are. Those take their port delays from the mean clock arrival at run
time, through procs of the sign-off installation (``at_mean_arrival``), so
a timer without that installation could not read them. ``make views`` now
writes, for both levels, one SDC file a mode and corner in which the port
delays are numbers, and the rest of the package beside them: the netlist
without and with the physical cells, SPEF of the three corners from one
extraction made as sign-off makes it, and the GDS, LEF and Liberty views as
before. The files and what they are written from are listed in the
integration notes (Hand-off views). The layouts are the routed ones of run
009, unchanged.

Constraints
-----------

The generator (``flow/scripts/handoff_sdc.tcl``) runs the project's SDC of
a mode in a second Tcl interpreter in which every SDC command writes itself
out, so the comments, the exceptions and their reasons are carried over
as written. It then applies the constraints without the port delays to the
routed database with the SPEF of the corner, measures the mean early and
late arrival of each clock at its registers, and writes the delays as
numbers from the clock edge at the port, with the mean arrival in a
comment above them::

  # clk_core port delays count from the clk_core edge at the port. Their budgets count from the
  # mean arrival at its 2981 registers, 3.172 ns at the slow corner (3.013 early, 3.331 late
  # with the derates), added to input delays and taken off output delays, the late arrival
  # for max delays and the early one for min delays, as the timer takes a reference pin.
  set_input_delay -clock clk_core -min 3.013 [get_ports {scan_in[0] ...}]
  set_input_delay -clock clk_core -max 6.731 [get_ports {scan_in[0] ...}]

The first readback missed sign-off by up to 0.32 ns, on the output ports
alone (bb_band shift hold -0.115 against +0.035 ns, top func typ setup
+2.868 against +2.998 ns). The generator had taken the early arrival for
max output delays and the late one for min output delays. The timer takes
a reference pin's arrival on the side of the check for outputs as for
inputs: sign-off's hold report of ``fe_cfg_ack`` holds the reference
register ``u_engine.ctxw_data[51]`` at 1.4356 ns, its early arrival. The
generator now does the same.

The register counts first exceeded sign-off's by three at either level,
because the router's timer does not mark the SRAMs as macros. They are now
told by the block flag of their LEF master, and the counts equal those of
sign-off's sinks (3,156, 314 and 3,470 in the partition, 2,981, 125, 1,017
and 4,123 at the top).

Readback
--------

``make check-handoff`` reads each SDC file back in a fresh OpenSTA session
with the hand-off netlist, the hand-off SPEF of the corner and the Liberty
files of that corner. The partition is timed flat with its memories, the
top with the partition's timing models, as sign-off times them. Recovery
and removal checks and gated clock checks are enabled, as in sign-off. The
check fails when a file cannot be read or is read with a warning, when an
endpoint that sign-off constrains is unconstrained, and when a worst slack
differs from sign-off's by more than the tolerance.

The tolerance of each mode and corner is 3 ps plus 1.1 times the largest
distance between sign-off's reference register and the mean arrival of its
clock, which sign-off's own table gives. The 3 ps cover the rounding of
the written delays and of sign-off's table, the two timers' mean arrival
(the router's against OpenROAD's, 0.95 ps apart for ``clk_core`` at the
top's fast corner) and the reference register's own early-late spread. At the top's slow corner the
nearest of the 125 ``clk_smp`` registers lies 6.3 ps from the mean, which
gives 9.9 ps there.

.. list-table::
   :header-rows: 1

   * - level, mode, corner
     - setup, hand-off
     - setup, sign-off
     - hold, hand-off
     - hold, sign-off
     - tolerance
   * - bb_band func slow
     - +1.1046
     - +1.1046
     - +0.1736
     - +0.1740
     - 3.1 ps
   * - bb_band func typ
     - +3.1167
     - +3.1167
     - +0.0870
     - +0.0870
     - 3.0 ps
   * - bb_band func fast
     - +3.2133
     - +3.2133
     - +0.0228
     - +0.0228
     - 3.0 ps
   * - bb_band shift slow
     - +20.4508
     - +20.4511
     - +0.0348
     - +0.0352
     - 3.1 ps
   * - bb_band shift typ
     - +21.3339
     - +21.3335
     - +0.0154
     - +0.0152
     - 3.0 ps
   * - bb_band shift fast
     - +21.8468
     - +21.8465
     - +0.0047
     - +0.0046
     - 3.0 ps
   * - scafell_bb func slow
     - +0.9656
     - +0.9656
     - +0.5440
     - +0.5440
     - 9.9 ps
   * - scafell_bb func typ
     - +2.9977
     - +2.9976
     - +0.3203
     - +0.3194
     - 3.4 ps
   * - scafell_bb func fast
     - +3.7076
     - +3.7074
     - +0.1583
     - +0.1561
     - 4.0 ps
   * - scafell_bb shift slow
     - +18.4032
     - +18.4012
     - +0.5140
     - +0.5140
     - 3.0 ps
   * - scafell_bb shift typ
     - +20.1942
     - +20.1944
     - +0.3328
     - +0.3328
     - 3.1 ps
   * - scafell_bb shift fast
     - +21.1858
     - +21.1854
     - +0.1975
     - +0.1975
     - 3.1 ps

Slacks are in ns. Every endpoint that sign-off constrains is constrained in
the readback, in every mode and corner, and no other. The largest
difference at any single endpoint is 6.7 ps, on the ``adc_data`` inputs of
the top at the slow corner. The SPEF of both levels agrees with sign-off's
own line for line apart from the date.

``make check-handoff-ports`` reads each level's LEF and its three Liberty
views with its netlist in a fresh OpenROAD session. Every port of the
netlist is in the LEF and in each Liberty view, with the same direction,
and neither holds a signal port that the netlist lacks (567 ports in the
partition, 156 at the top).

Both checks were seen to fail on a copy of the package with bad files::

  bb_band_func_slow could not be read, see .../bb_band_func_slow.log
  scafell_bb_func_slow leaves 32 endpoints unconstrained that sign-off constrains (16 max setup, 16 min hold), first u_adc_capture.port_q[0]$_DFF_P_/D
  scafell_bb_func_typ worst max slack +2.8977 ns against sign-off's +2.9976 ns, -99.9 ps
  check-handoff-ports FAIL: scafell_bb irq is output in the netlist and input in lef

The copy had a closing bracket removed from a clock uncertainty, the two
``adc_data`` input delays removed, the ``clk_core`` setup uncertainty
raised from 0.256 to 0.356 ns, and ``irq`` made an input in the top's LEF.

Views of the top
----------------

The top's LEF and Liberty views in the run 009 package, and its GDS,
netlist and SPEF, were those of the first of the three top layouts of that
run (the stream was 82,585,358 bytes against 82,533,162 for the signed-off
one). ``make views`` rebuilt the views from the signed-off layout, and the
package now holds that layout throughout.

New scripts in ``flow/scripts`` count as layout hooks unless the Makefile
names them, and a newer hook copies the synthesized netlist in again and
lays the level out afresh. The first build of the package did so for both
levels. The routed databases, DEF, netlists and views came out identical to
run 009's, but the streams did not, so the build folders were taken again
from run 009 and the three new scripts are now named beside the view
scripts.

Unchecked
---------

The Liberty views still come from the flow's own parasitics and the
functional constraints with their procs, and were not compared with the
hand-off SPEF. The top's figures rest on the partition's timing models and
are estimates. No timer other than OpenSTA read the files. The GDS was
copied, not checked again, and the physical netlist was not read by any
tool.
