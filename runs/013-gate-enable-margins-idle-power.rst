Run 013: regional gate enable, thin hold margins and idle-power annotation
==========================================================================

Every figure below is taken on the signed-off layouts of run 009 with
sign-off's parasitics. No layout, constraint or flow setting was changed.

Regional gate enable
--------------------

Each partition's regional clock gate ``u_bandN/u_region_gate.u_cell`` is
an ``sg13g2_slgcp_1``, whose ``GATE`` pin is checked against the rising
edge of its own clock. Its enable ``region_en[N]`` is launched by the
sequencer flop ``u_seq.region_en[N]`` on the top's delayed ``clk_core``
tap, about 1.4 ns after the gate's clock at the slow corner, because the
gate sits at the head of the partition's tree. The enable's setup check
pays that difference and its hold check gains it. The gate must open on
the cycle after the grant, so setup is checked one period on and hold at
the launch edge, with no multicycle path.

Flat timing showed this check only when it was among the worst paths of
``clk_core``. The new check ``make check-gate-enable`` (part of ``make
checks``) reads both netlists and the SPEFs of both levels, as flat
timing does, and reports setup and hold of each enable in both modes at
the slow and fast corners, with the clock arrival at the flop and at the
gate. It fails on a negative slack, on a capture edge other than the one
named above, and on a row that is missing or cannot be read.

.. list-table:: worst slack in ns, launch and capture arrivals at the slow corner in functional mode
   :header-rows: 1

   * - partition
     - launch, capture
     - func setup (slow)
     - func hold (fast)
     - shift setup (slow)
     - shift hold (fast)
   * - ``u_band0``
     - 3.329, 1.890 ns
     - +4.492
     - +1.057
     - +35.045
     - +1.057
   * - ``u_band1``
     - 3.296, 1.879 ns
     - +5.740
     - +0.698
     - +36.293
     - +0.698
   * - ``u_band2``
     - 3.351, 1.876 ns
     - +3.274
     - +1.474
     - +33.827
     - +1.474
   * - ``u_band3``
     - 3.346, 1.874 ns
     - +5.011
     - +0.926
     - +35.564
     - +0.926

Shift-mode hold equals functional hold to the picosecond, because
``test_clk`` enters the same tree at the clock mux and the common part
cancels. Lines from the report::

  partition  mode   corner check  clock       launch  capture    slack
  u_band2    func   slow   setup  clk_core     3.351    1.876   +3.274
  u_band1    func   fast   hold   clk_core     1.210    0.884   +0.698
  check-gate-enable PASS

The check was seen to fail twice. With the ``clk_core`` period set to
4.500 ns in a copy of the functional constraints, ``u_band2`` missed
setup::

  u_band2    func   slow   setup  clk_core     3.351    1.876   -0.729
  check-gate-enable FAIL: u_band2 func slow setup -0.729 ns

With ``u_seq.region_en[3]`` renamed in a copy of the top netlist, the
eight rows of ``u_band3`` were reported as not measured and the check
failed.

Thin hold margins
-----------------

.. list-table::
   :header-rows: 1

   * - figure
     - path
     - mode, corner
     - clocks
     - slack
   * - partition sign-off hold
     - ``u_settings.cfg_ack`` to the port ``fe_cfg_ack``
     - shift, fast
     - ``test_clk`` (``clk_smp`` tree) to the port budget on ``test_clk``
     - +0.005 ns
   * - partition sign-off hold, next
     - ``u_front_end.wr_addr[2]`` to ``u_buffer.u_buffer_hi.u_macro/A_ADDR[2]``
     - shift, fast
     - ``test_clk`` to ``test_clk``, both on the ``clk_smp`` tree
     - +0.023 ns
   * - flat hold
     - ``u_bandN/u_front_end.wr_addr[2]`` to ``u_bandN/u_buffer.u_buffer_hi.u_macro/A_ADDR[2]``
     - func and shift, fast
     - ``clk_smp`` to ``clk_smp``, and ``test_clk`` to ``test_clk``
     - +0.023 ns

The partition's +0.005 ns is a port budget. The shift constraints put a
minimum output delay of 0 on every output against the mean arrival of
``test_clk``, which lies on ``u_engine.u_carrier.odd[5][5]`` at 0.608 ns,
while ``u_settings.cfg_ack`` is clocked on the sample tree at 0.453 ns.
Its 0.21 ns of clock-to-output and port buffer then leave 5 ps over the
0.05 ns hold uncertainty. The layout flow never saw this path, because
the constraints it times with declare hold to ``fe_cfg_ack`` false (the
top takes the acknowledge into an ``hclk`` synchronizer). In flat shift
timing the same path ends at ``u_regs.g_band[N].u_ack_sync.stage[0]`` with
+0.46 to +0.90 ns at the fast corner, so the real path is sound and the
partition's figure needs no repair.

The flat +0.023 ns is a path inside the partition, and the partition's
sign-off gives the same figure for it. The sample buffer's address pin
has a library hold time of 0.296 ns at the fast corner. The partition
flow repairs hold after the clock tree and after global routing, both on
estimated parasitics, to exactly its ``HOLD_SLACK_MARGIN`` of 0.1 ns (the
flow reports +0.100 ns at both stages). The partition has no repair after
detailed routing, and the flow's own final report already reads
+0.042 ns on this path. Sign-off's fast extraction scales capacitance by
0.88 and takes another 19 ps.

The figure is sound as it stands. It already includes the 0.05 ns hold
uncertainty, the 0.95 and 1.05 derates with path pessimism removed,
sign-off's fast corner (1.32 V, -40 C, reduced capacitance), and the
SRAM's fast model. A wider margin would have to come from the partition
flow, either a larger ``HOLD_SLACK_MARGIN`` (0.077 ns is lost between the
global-route estimate and sign-off) or a hold repair on the extracted
wires after detailed routing, as the top has.

Idle-power annotation
---------------------

The idle-power check matched simulated bits to registers by the name of
the register's output net alone, and 1,536 of the 18,003 scan flops (376
in each partition, 32 at the top) took the timer's default activity. Each
of them has a simulated signal, under the register's own name:

.. list-table::
   :header-rows: 1

   * - cause
     - registers
     - count
   * - output net renamed by a buffer that the router inserted (port
       buffers in the partition, hold buffers at the top)
     - ``u_engine`` ``code_rdata``, ``ctxw_data``, ``dump_data`` and nine
       handshake flops in each partition, ``u_regs.irq`` and
       ``u_ahb.state[0]`` at the top
     - 4 x 361 + 2
   * - register that resets to 1, kept inverted in a resetting flop
     - ``u_front_end.prbs`` in each partition, ``u_frame_timer``
       ``frame_number`` and ``sample_count`` and ``u_ahb.state[1]`` at the
       top
     - 4 x 15 + 30

No register is a clock gate, a latch or an SRAM output, and none is
renamed beyond its ``$_DFF`` suffix, bit-blasted apart or missing from
the simulation. A register whose output net is not simulated is now
matched on its instance name less that suffix. Those that reset to 1 take
the inverted duty, and their toggle rate is unchanged. A register whose
signal is simulated but whose bit is not found fails the check. A
register with no simulated signal at all is listed, and the idle ratio is
then given with those registers at zero activity and at the mean
full-load rate of the annotated registers. The timer's own count of
annotated outputs must equal the script's.

::

  scafell_bb 18003 of 18003 registers annotated, 16467 on the output net and 1536 on the register name (90 inverted), 0 without a simulated signal
  scafell_bb idle to full-load standard-cell power 11.7%, target at most 18%
  scafell_bb idle ratio 11.7% to 11.7% with the 0 registers without a simulated signal at zero and at the full-load rate

.. list-table::
   :header-rows: 1

   * - figure
     - run 009
     - now
   * - registers annotated
     - 16,467 of 18,003
     - 18,003 of 18,003
   * - full-load standard-cell power
     - 181.69 mW
     - 169.74 mW
   * - idle standard-cell power
     - 19.89 mW
     - 19.82 mW
   * - idle to full-load ratio
     - 10.9%
     - 11.7%, bounds 11.7% to 11.7%

The newly annotated registers toggle 0.022 times per ``clk_core`` cycle in
the full-load window, well below the default the timer had given them,
so full-load power falls by 12 mW and the ratio rises. It stays within
the 18% target.

The check was seen to fail on a copy of the top netlist in which
``u_frame_timer.frame_number[15]`` was renamed to bit 16 and
``u_regs.irq`` to a name the simulation lacks. The first was reported as
unmatched and failed the check, and the second was listed and bounded::

  scafell_bb 1 registers have a simulated signal but no matching bit, first u_frame_timer.frame_number[16]$_DFFE_PP1P_/Q
  check-idle-power FAIL: 1 registers unmatched

Unchecked
---------

The gate-enable check covers the slow and fast corners, not the typical
one. The inverted duty of the registers that reset to 1 follows from the
reset value of their flops and was not compared against a gate-level
simulation. The other checks of ``make checks`` were not run again, apart
from ``check-flat``, which gives the figures of run 009.
