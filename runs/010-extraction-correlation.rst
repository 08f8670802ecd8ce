Run 010: extraction correlation and repair margins
==================================================

The flow repairs both levels on estimated parasitics at clock tree
synthesis and global routing, and the top once more after detailed routing
on its own extraction. Sign-off extracts the routed layout with OpenRCX and
the kit's rules and scales the capacitance by 1.12 at the slow corner and
0.88 at the fast one. The margins of runs 006 and 007 (0.25 ns of hold and
35% of slew at the top, 15% slew and load and 0.1 ns hold after routing)
stood in for the difference between the two. This run measures that
difference net by net on the run 009 layouts, sets the flow's wire values
from it and lowers the margins to what is left.

Cause
-----

The platform's layer file gives every via layer from Via1 to Via4 2 ohm a
cut, TopVia1 0.4 and TopVia2 0.22 ohm, a tenth of the LEF's cut resistance,
which sign-off uses. ``set_layer_rc -via`` without a corner writes the
value into the technology, and detailed placement sources the platform file
in every run, so each database from then on carries 2 ohm a cut. The
router's own extraction reads the cut resistance from there. The repair
after routing, the final SPEF and the partition's Liberty views therefore
saw a net resistance far under sign-off's, on the run 009 partition::

  nets 29,129   C sign-off/flow extraction 0.926 (0.788 to 0.992)   R 6.37 (3.68 to 8.34)

(median, with the 10th and 90th percentiles in parentheses). The platform's
wire values on Metal2 and Metal3 are 5.8 and 3.5 times the rules' 0.44
ohm/um, which covered part of the missing via resistance in the estimate,
and its Metal5 capacitance is two thirds of sign-off's. The platform sets no
values for TopMetal1.

The partition views were also written from the typical extraction at all
three corners, so the fast view of the partition carried 14% more wire
capacitance than sign-off's fast corner.

Method
------

The estimate at global routing was made on ``5_1_grt.odb`` of each level
and compared with sign-off's SPEF of the same layout. The length that the
estimate places on each layer and the cuts on each via layer were read back
from further estimates in which only that layer had a value (1 fF/um and
1 ohm/um). Nets were sampled 400 to a class by routed length (short under
20 um, medium to 200 um, long above) with the clock nets as a class of
their own. The layer ratios are a least squares fit over the sample on the
relative error, and for each net with at least 60% of its estimated
capacitance on one layer the ratio of that layer with the others taken out
at the fitted values. The timing residuals below were read in the router
with the flow's constraints on both sides, hold at the fast corner for
every endpoint under 0.3 ns at sign-off and slew at the slow corner for
every pin over 0.75 ns. The scripts are ``scripts/rc_dump.tcl`` and
``scripts/rc_correlation.py``.

Ratios
------

Sign-off over the platform's estimate at global routing, by layer, for the
partition and the top. The slow and fast ratios are 1.12 and 0.88 times the
typical ones, because sign-off's three SPEFs differ only in their unit of
capacitance. Resistance is the same at every corner.

.. list-table::
   :header-rows: 1

   * - layer
     - C fit, typical
     - C by net, typical
     - C fit, slow
     - C fit, fast
     - R, rules over platform
     - R fit
   * - Metal2
     - 0.76, 0.73
     - 0.79 (0.59 to 1.17), 0.80 (0.56 to 1.13)
     - 0.85, 0.82
     - 0.67, 0.64
     - 0.17
     - 0.23, 0.23
   * - Metal3
     - 0.81, 0.78
     - 0.92 (0.61 to 1.26), 0.88 (0.63 to 1.25)
     - 0.91, 0.87
     - 0.71, 0.69
     - 0.29
     - 0.90, 0.49
   * - Metal4
     - 0.78, 0.80
     - 0.82 (0.65 to 1.07), 0.85 (0.65 to 1.12)
     - 0.87, 0.90
     - 0.69, 0.70
     - 0.70
     - 0.93, 0.65
   * - Metal5
     - 1.43, 1.55
     - 1.51 (1.18 to 2.03), 1.68 (1.27 to 2.15)
     - 1.60, 1.73
     - 1.26, 1.36
     - 0.64
     - 0.98, 0.67
   * - TopMetal1
     - top only, 1.20
     - 1.27 (1.04 to 1.46, 15 nets)
     - 1.34
     - 1.06
     - 0.86
     - 
   * - Via1 to Via4
     - 
     - 
     - 
     - 
     - 10
     - 6.5, 7.0
   * - TopVia1
     - 
     - 
     - 
     - 
     - 10
     - 

The wire resistance fit shares its weight with the cuts on short nets and
scatters, so the resistance is set from the rules instead. The cut fit of
about 7 against the 10 of the cut values means that the estimate counts
more cuts than the routed nets carry at 20 ohm, and is left to the
margins. The fitted capacitance comes out low on relative least
squares, so the values set are the fit times 1.10, which lies within the
by-net medians.

By class, sign-off over the estimate at the typical corner, partition and
top:

.. list-table::
   :header-rows: 1

   * - class
     - C, platform values
     - C, fitted values
     - R, platform values
     - R, fitted values
   * - short
     - 0.87, 0.80
     - 1.03, 0.95
     - 3.58, 3.54
     - 1.00, 1.00
   * - medium
     - 0.95, 0.90
     - 1.04, 1.02
     - 2.26, 1.77
     - 0.88, 0.88
   * - long
     - 1.12, 1.11
     - 0.94, 1.02
     - 1.42, 0.97
     - 0.93, 0.98
   * - clock
     - 0.82, 0.79
     - 0.85, 0.88
     - 2.23, 2.07
     - 0.87, 0.94

Fix
---

``flow/scripts/layer_rc.tcl`` sets the values, and both configurations
name it as ``LAYER_PARASITICS_FILE``, which the flow's loader sources after
the Liberty files. The flow lists ``SET_RC_TCL`` among its variables, but no
script reads it.

.. list-table::
   :header-rows: 1

   * - layer
     - C (fF/um)
     - R (ohm/um)
   * - Metal2
     - 0.1387
     - 0.44
   * - Metal3
     - 0.1600
     - 0.44
   * - Metal4
     - 0.1448
     - 0.44
   * - Metal5
     - 0.1406
     - 0.44
   * - TopMetal1
     - 0.1463
     - 0.011
   * - placement, signal
     - 0.1429
     - 1.53
   * - placement, clock
     - 0.125
     - 3.91

The cuts take 20 ohm (Via1 to Via4), 4 ohm (TopVia1) and 2.2 ohm (TopVia2),
and the script sets the technology's cut resistance back to these values
after the platform file has run.

Both corners take the typical values. The router's estimate at global
routing changes its route model as soon as the two corners' values differ,
even by 1%. On a three-pin net of the partition the estimate then rose from
1.28 to 3.41 fF, and the short nets read 1.8 times sign-off's capacitance.
The 12% between the corners is therefore left to the margins in the
estimate and applied exactly where the flow extracts. The repair after
routing of the top writes its extraction once and reads a copy for each
corner with the SPEF's unit set to 1.12 and 0.88 pF, as sign-off does, and
the partition views read copies scaled to their own corner.

Margins
-------

Hold and slew residuals of the flow against sign-off on the run 009
layouts, hold as flow slack minus sign-off slack in ns and slew as sign-off
over flow:

.. list-table::
   :header-rows: 1

   * - parasitics in the flow
     - partition hold, 99%
     - partition hold, worst
     - top hold, 99%
     - top slew, 99%
     - top slew, worst
   * - estimate, platform values
     - 0.025
     - 0.093
     - 0.036
     - 1.67
     - 1.89
   * - estimate, fitted values
     - 0.029
     - 0.082
     - 0.034
     - 1.43
     - 1.50
   * - extraction, scaled to each corner
     - 0.003
     - 0.009
     - 0.006
     - 1.05
     - 1.07

The worst top residuals of the estimate (up to 0.31 ns) lie on the ADC
capture registers and the pins of the dump and context memories, whose
paths the repair after routing of run 009 changed between the two
databases, so only the 99th percentile is taken there. The worst partition residuals are at the SRAM
pins.

.. list-table::
   :header-rows: 1

   * - setting
     - before
     - after
     - from
   * - partition ``HOLD_SLACK_MARGIN``
     - 0.1 ns
     - 0.09 ns
     - worst estimate residual, 0.082 ns, as nothing repairs the partition
       after routing
   * - top ``HOLD_SLACK_MARGIN``
     - 0.25 ns
     - 0.05 ns
     - estimate residual of 99% of the endpoints, 0.034 ns, the rest left
       to the repair after routing
   * - top ``SLEW_MARGIN``
     - 35%
     - 30%
     - 1 - 1/1.43
   * - repair after routing, slew and load
     - 15%
     - 7%
     - 1 - 1/1.071
   * - repair after routing, hold
     - 0.1 ns
     - 0.03 ns
     - twice the worst extraction residual, 0.014 ns

The partition has no slew margin, and its tightest slew at sign-off is
0.26 ns against the 0.6 ns limit of an SRAM pin, so none is added.

The tester offsets of the repair after routing stay. They stand for the
reference register that sign-off picks at each corner on its own and for
the partitions' sinks in the flat timing, neither of which the parasitics
change, and the flat check below still needs them.

The tree that the tree builder makes with the fitted clock values arrives
0.31 ns sooner at the slow corner (mean clk_core arrival of the top at
sign-off 2.862 against 3.170 ns). With five delay stages the flat
``clk_core`` skew was 0.547 ns, with the top's own sinks early, so
``CORE_TOP_DELAY_STAGES`` is now 8.

Results
-------

Both levels were built from an empty folder with ``make views``, the top
once more after the change of delay stages, and checked with ``signoff run ... --only slack,electrical,clocks``, which passed on
both (partition first)::

  PASS  slack        36 of 36 items passed, 114 s
  PASS  electrical   19 of 19 items passed, 114 s
  PASS  clocks       13 of 13 items passed, 198 s
  figures: period_ns=8.503 setup_slack_ns=1.1532 hold_slack_ns=0.024559

  PASS  electrical   19 of 19 items passed, 110 s
  PASS  slack        42 of 42 items passed, 110 s
  PASS  clocks       16 of 16 items passed, 189 s
  figures: period_ns=8.503 setup_slack_ns=1.0286 hold_slack_ns=0.069985

The repair after routing of the top now has less to do::

  [INFO FLW-0080] route repair: 112 cells added, resized or moved, 173 nets routed again
  [INFO FLW-0081] route repair: slew faults 0 to 0, load faults 0 to 0
  [INFO FLW-0082] route repair: worst hold slack -0.246 to 0.057 ns

against 532 cells and 966 nets in run 009. The flow's extraction of the
partition now reads the same resistance as sign-off's (median 1.004, 1.003
to 1.008). Its capacitance stays 8% over sign-off's, which errs to the slow
side at both corners.

.. list-table::
   :header-rows: 1

   * - figure
     - ``bb_band`` run 009
     - ``bb_band`` run 010
     - ``scafell_bb`` run 009
     - ``scafell_bb`` run 010
   * - hold buffers at clock tree, global and detailed routing
     - 371, 63, none
     - 400, 24, none
     - 3,355, 428, 409
     - 731, 22, 47
   * - hold buffers in the layout
     - 434 (5,274 um2)
     - 424 (5,059 um2)
     - 4,192 (45,883 um2)
     - 800 (10,721 um2)
   * - placed cells
     - 29,398
     - 29,230
     - 29,889
     - 25,181
   * - cell area
     - 456,782 um2
     - 455,950 um2
     - 494,043 um2
     - 444,806 um2
   * - setup slack at sign-off, slow
     - +1.105 ns
     - +1.153 ns
     - +0.966 ns
     - +1.029 ns
   * - hold slack at sign-off, fast
     - +0.005 ns (shift)
     - +0.025 ns (shift)
     - +0.156 ns (func)
     - +0.070 ns (shift)
   * - worst slew slack at sign-off, slow
     - 0.346 ns (SRAM pin)
     - 0.331 ns (SRAM pin)
     - 0.171 ns (SRAM pin)
     - 0.116 ns (1.384 of 1.5 ns)
   * - flat ``clk_core`` skew, slow
     - 0.153 ns
     - 0.131 ns
     - 0.183 ns
     - 0.219 ns
   * - flat hold slack, fast
     - 
     - 
     - +0.023 ns
     - +0.040 ns

The partition's worst hold is still the shift-mode output ``fe_cfg_ack``,
which the flow's constraints do not time. The top's worst hold is the
shift-mode path from ``u_bridge.held_state_lo[27]`` to
``u_bridge.bus_state_lo[27]`` of run 006. The worst slew at the top now
sits closer to the limit, because the repair after routing works to 7% and
sees sign-off's slews.

Cell classes
------------

``scripts/cell_classes.py`` sorts every instance of a routed DEF into the
first class whose rule it meets and fails on any instance that meets none.
The rules, in order:

.. list-table::
   :header-rows: 1

   * - class
     - rule
   * - macros
     - master ``bb_band`` or ``RM_IHPSG13_*``
   * - fill and physical
     - master ``sg13g2_fill_*`` or ``sg13g2_decap_*``
   * - antenna diodes
     - master ``sg13g2_antenna*`` (router, ``band_antenna_*``,
       ``edge_antenna_*``)
   * - tie cells
     - master ``sg13g2_tiehi`` or ``sg13g2_tielo``
   * - clock trunk
     - ``clk_core_*_buffer`` or ``test_clk_*_buffer``
   * - clock tree
     - ``clkbuf_*``, ``clkload_*``, ``delaybuf_*``
   * - hold buffers
     - ``hold<n>``
   * - repair buffers
     - ``rebuffer<n>``, ``fanout<n>``, ``load_slew<n>``, ``max_length<n>``,
       ``split<n>``, ``wire<n>``
   * - remapped gates
     - ``remap<n>``, gates that timing repair put in place of synthesis
       logic
   * - scan and port buffers
     - ``input<n>``, ``output<n>``, ``scan_in_buffer_<n>``,
       ``scan_out_buffer_<n>``, also where hold repair gave them a delay
       cell
   * - synthesis logic
     - ``_<n>_`` or a hierarchical name with ``.`` or ``$``

.. list-table::
   :header-rows: 1

   * - class
     - ``bb_band`` run 009
     - ``bb_band`` run 010
     - ``scafell_bb`` run 009
     - ``scafell_bb`` run 010
   * - synthesis logic
     - 22,991 (406,378)
     - 23,000 (406,429)
     - 16,082 (369,902)
     - 16,110 (369,831)
   * - repair buffers
     - 2,895 (19,664)
     - 2,731 (18,443)
     - 6,065 (46,904)
     - 4,727 (34,748)
   * - hold buffers
     - 434 (5,274)
     - 424 (5,059)
     - 4,192 (45,883)
     - 800 (10,721)
   * - clock tree
     - 732 (9,263)
     - 799 (10,395)
     - 903 (13,956)
     - 855 (11,716)
   * - clock trunk
     - 
     - 
     - 23 (434)
     - 26 (461)
   * - antenna diodes
     - 567 (3,086)
     - 567 (3,086)
     - 1,478 (8,045)
     - 1,479 (8,050)
   * - tie cells
     - 1,115 (8,092)
     - 1,097 (7,962)
     - 975 (7,076)
     - 974 (7,069)
   * - scan and port buffers
     - 565 (4,126)
     - 565 (4,119)
     - 145 (1,520)
     - 145 (1,486)
   * - remapped gates
     - 99 (898)
     - 47 (457)
     - 26 (323)
     - 65 (724)
   * - placed cells
     - 29,398 (456,782)
     - 29,230 (455,950)
     - 29,889 (494,043)
     - 25,181 (444,806)
   * - fill and physical
     - 52,172
     - 52,199
     - 154,320
     - 155,462
   * - macros
     - 3
     - 3
     - 7
     - 7

Areas are in um2. Synthesis gives the top 17,701 cells, of which the flow
removes 1,304 buffers at the floorplan. In run 009 the top grew back by
4,192 hold buffers, which the 0.25 ns margin put on nearly every short path
at the fast corner, and by 6,065 repair buffers on the long nets of a
4.3 mm die, which made its cell area larger than a partition's. Now the
hold buffers are 800 and the cell area is under the partition's. Of the
1,479 antenna diodes, 1,476 stand beside the gates that the partition
outputs drive, and the 974 tie cells hold the unused SRAM pins and the
reset pins of registers without a reset.

Unchecked
---------

Only ``slack``, ``electrical`` and ``clocks`` of sign-off and the
project's flat clock and timing checks were run on these layouts. DRC, LVS,
the gate-level runs, power, IR drop, the scan flush and the rest of
``make checks`` were not. Global routing of the top ended with 758 tracks
of overflow (52 in run 009) and detailed routing with no violation, but the
routing check of sign-off was not run. The
partition views now hold a scaled copy of the SPEF for each corner
(40 MB each) beside the views. Detailed placement still sources the
platform's layer file, so its own report of that stage uses the platform's
values. The cause of the estimate's change of route model with differing
corner values was not looked into further.
