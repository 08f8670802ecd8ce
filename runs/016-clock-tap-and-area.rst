Run 016: clock tap, tie cells and area
======================================

Release 1.0 spent area and power on two things that no sign-off bar asked
for: a hand-set delay on the top's ``clk_core`` tap, which left the top's
own sinks late and cost hold buffers on every path from the partitions, and
cell classes whose count followed settings rather than violations. This run
covers the layouts built on the way to release 1.1, from commit ``ffb43dd``
to ``76dd418``. Flow figures come from the flow's own logs of each layout;
sign-off figures come from ``signoff run --only`` on the layout named. The
release itself is run 017.

Clock tap
---------

The top's own ``clk_core`` registers and memories hang on
``clk_core_top``, whose tap beside the trunk's centre was delayed by eight
``sg13g2_buf_2`` chosen on a layout without decap. ``make check-clocks`` now
states the middle of the top's sink range against the middle of the
partitions' and fails beyond 50 ps, and fails a ``clk_core`` skew over
0.25 ns. On the release 1.0 layouts it fails::

  scafell_bb slow clk_core skew 0.456 ns over 15620 sinks (...), target at most 0.6 ns and 0.25 ns by design
  scafell_bb slow clk_core middle of the top's sinks 3.632 ns, of the partitions' 3.334 ns, top +297 ps, target at most 50 ps either way
  scafell_bb fast clk_core middle of the top's sinks 1.499 ns, of the partitions' 1.415 ns, top +84 ps, target at most 50 ps either way

The delay is now derived in the flow (``flow/scripts/clock_tap_scafell_bb.tcl``).
The routed partition's views carry, for each clock port, the window of late
sink arrivals behind the port at five input slews (``bb_band_<corner>.clock``,
written by ``views.tcl`` in the same single-corner session as the Liberty).
Once the tree builder has built the top's tree, the hook at the tree
(``cts_scafell_bb.tcl``) finds the partitions' window at each port from the
port's own arrival and slew, and the middle of the top's own sinks counted
from ``clk_core_top``. It then builds the chain one ``sg13g2_buf_2`` stage at
a time until the worse corner's error grows, for each size of
``clk_core_top`` (``buf_4``, ``buf_8``, ``buf_16``), and tries every mix of
stage sizes (``buf_1``, ``buf_2``, ``buf_4``, at most one
``dlygate4sd3_1``) over the nearby lengths. The mix with the smallest worse
error of the slow and the fast corner stands. A changed partition thus
re-centres the top without a new count.

A buffer stage moves the slow corner about 2.4 times as far as the fast one
(0.117 and 0.050 ns for a ``buf_2`` stage in the chain), while the
partitions' window behind the port moves 2.33 times as far and the top's
own tree 2.46 times. So no length centres both corners at once: on the
layouts of this run the best possible error lay between 25 and 74 ps
either way, set by the top's tree. The mix of stage sizes gives steps of a
few ps, so the search reaches that best.

Three causes kept the estimate at the tree away from sign-off, and each was
fixed in turn:

* The trunk's hand-made nets were signal nets, which the estimate priced at
  the placement value for signal nets (1.53 ohm and 0.143 fF a um, fitted to
  short nets). Sign-off's extraction of a branch net gave 563 ohm where the
  estimate gave 1,380. The trunk nets are now clock nets, which the estimate
  prices by their routing layers. The error of the middle fell from
  -0.205/-0.117 ns (slow/fast) to -0.096/-0.018 ns on the same layout.
* Both flow corners take the typical wire values (see Corner values below).
  For the tap alone the hook scales the capacitance by sign-off's 1.12 and
  0.88 at placement, where the estimate keeps its model, and restores the
  typical values afterwards. The error became -0.055/-0.033 ns.
* The repair after routing on the router's own extraction put the top's
  sinks up to 66 ps later against the partitions' than sign-off's
  extraction did (flow +36/-56 ps, ``make check-clocks`` on sign-off's
  parasitics -26/-68 ps, same layout). The route repair now writes the
  routed DEF and extracts it with the open extractor and the rules that
  sign-off uses (``flow/scripts/extract.tcl``, 23 s for the top), so the
  repair, the tap and sign-off read the same parasitics.

On the extracted wires the route repair sets the chain's sizes again, and
its length from each stage's measured delay, if either corner is more than
35 ps off. That leaves room for the repair's own moves within the 50 ps
bound.

.. list-table:: The tap on successive layouts, flow figures (top middle less the partitions', slow/fast)
   :header-rows: 1

   * - layout
     - chain and ``clk_core_top``
     - at the tree (estimate)
     - routed, before the route repair
     - after the route repair
   * - release 1.0
     - 8 ``buf_2``, ``buf_8``
     - 
     - 
     - +297/+84 ps (sign-off parasitics)
   * - derived chain, signal-priced trunk
     - 7, then 5 ``buf_2``
     - +70/-43 ps
     - +256/+67 ps (router's extraction)
     - +44/-21 ps
   * - trunk as clock nets, scaled corners
     - 5 ``buf_2``, ``buf_8``
     - +38/-41 ps
     - -15/-49 ps
     - -15/-49 ps
   * - with the size of ``clk_core_top``
     - 5 ``buf_2``, ``buf_16``
     - +27/-40 ps
     - +8/-38 ps
     - +8/-38 ps
   * - router's extraction, mix of stage sizes
     - 5 mixed, ``buf_16``
     - +44/-46 ps
     - +81/-32 ps
     - +36/-56 ps (sign-off's: -26/-68 ps)
   * - open extractor in the route repair (``76dd418``)
     - 5 ``buf_4``, ``buf_16``
     - +44/-46 ps
     - +16/-46 ps
     - +34/-39 ps

The top's hold buffers fell from 2,073 to between 714 and 872 on these
layouts. The rest sit on SRAM data and mask pins, whose library hold
(0.17 to 0.30 ns at the fast corner) calls for them whatever the skew.

Route repair
------------

Three faults of the repair after routing showed once the top changed:

* Its hold repair sized cells down to make room for hold buffers, which
  left three drivers of long nets over the 1.5 ns slew limit at sign-off's
  slow corner (``_18492_/A2`` 1.621 ns). Hold repair now runs with
  ``-skip_size_down``.
* Decap fills the gaps beside busy logic before detailed routing, so a
  resized slew buffer was legalized 370 um from its loads. Decap cells are
  now left free in the repair's legalization, so that they make room.
* A repair's new wires can leave new faults. Up to three more rounds of
  slew, load and hold repair follow, each on a new extraction; the release
  layout took three rounds (22 slew faults before the first, then 8, then
  5 with 2 load faults, then none).

Partition hold on ``fe_cfg_ack``
--------------------------------

Sign-off's shift mode times every partition port against the tester's
``test_clk`` reference, but the flow's constraints timed only the scan
ports on ``test_clk``, and the hold false path of the settings crossing
covered every clock. So the flow never repaired the shift-mode hold of
``fe_cfg_ack``, which was +0.024 ns in release 1.0 and fell to -0.013 ns
at sign-off's fast corner once the partition changed::

  fail output_hold/shift/fast_1p32V_m40C: -0.013017 ns (at least 0), u_settings.cfg_ack$_DFFE_PP0P_/Q to fe_cfg_ack

The flow constraints now give every shift input and output the tester's
hold budget on ``test_clk``, and the false paths name the functional clocks
only. Sign-off then read +0.036 ns on the partition (``--only slack``).

Tie cells
---------

The router's own repair merges tie cells on flop set and reset pins up to
the fanout limit, but gives every memory pin a tie of its own and splits
any shared one again at the clock tree. ``flow/scripts/tie_share.tcl``
runs on the legal placement (``write_placed.tcl``). It groups loads of one
constant within 32 um of a planned tie site, up to the library's fanout of
8 and its default capacitance limit of 0.3 pF. Memories keep ties of their
own, and shared memory ties are held under ``dont_touch`` so the router
keeps them. The bound is 40 um from the tie to each load. Legalization
moves ties along the crowded memory edges, so in the release layouts 9
loads of the partition and one of the top lie beyond it after
legalization, and after routing the farthest load lies 44.7 um from its
tie in the partition and 42.3 um at the top (``make tie-loads``).
Tie outputs have no timing arcs, and a tie output already carries
0.30 um2 (``tielo``) or 0.39 um2 (``tiehi``) of diffusion, which lifts the
kit's antenna ratio to 3,200, so short shared tie nets stay well within the
antenna rule. The flow's antenna check found no violation at either level.

.. list-table:: Tie loads by kind, release 1.0, ``make tie-loads`` (loads / ties / um2)
   :header-rows: 1

   * - kind
     - ``bb_band``
     - ``scafell_bb``
   * - SRAM BIST
     - 386 / 386 / 2,801
     - 426 / 426 / 3,092
   * - SRAM mask
     - 160 / 160 / 1,161
     - 128 / 128 / 929
   * - SRAM delay and test
     - 5 / 5 / 36
     - 3 / 3 / 22
   * - SRAM unused port
     - 68 / 68 / 494
     - 0
   * - flop reset and set
     - 3,164 / 464 / 3,368
     - 2,802 / 403 / 2,925
   * - other logic
     - 45 / 13 / 94
     - 3 / 1 / 7
   * - total
     - 3,828 / 1,097 / 7,962
     - 3,362 / 962 / 6,982

``tie_loads.py`` stops on a DEF it cannot read (a truncated copy:
``tie_loads: cannot read the layout: ...: no UNITS, COMPONENTS or NETS``)
and on a load it cannot class (its first version stopped on
``B_DIN[0]`` of the dual-port memory, which gave the unused-port kind).
The figures after are in run 017.

Repair buffers
--------------

Each repair buffer of release 1.0 was classed by the stage database where
it first appears and by its name. For the placer's ``rebuffer`` cells a
tree over more than 8 sinks counts as fanout repair. Cells / um2:

.. list-table::
   :header-rows: 1

   * - step
     - repairs
     - ``bb_band``
     - ``scafell_bb``
   * - setup repair at the floorplan
     - setup on wire-load models
     - 
     - 187 / 1,051
   * - timing-driven global placement
     - fanout
     - 1,939 / 12,984
     - 2,201 / 15,488
   * - timing-driven global placement
     - slew and load
     - 242 / 1,651
     - 1,720 / 13,546
   * - ``repair_design`` after placement
     - fanout
     - 267 / 1,938
     - 132 / 992
   * - ``repair_design`` after placement
     - slew and load
     - 15 / 138
     - 136 / 1,315
   * - repair after the tree
     - resizing for area (590 and 706 buffers removed)
     - 183 / 1,109
     - 366 / 2,459
   * - repair at global routing
     - fanout
     - 84 / 610
     - 43 / 312
   * - repair at global routing
     - slew and load
     - 1 / 15
     - 82 / 706
   * - total
     - 
     - 2,731 / 18,443
     - 4,867 / 35,869

Fanout repair dominates. Sign-off's electrical check holds every pin to
the library's fanout of 8, and a tree over n sinks needs at least
(n - 1) / 7 buffers: 1,937 in the partition and 2,426 at the top, against
2,404 and 2,862 used. No ``max_length``, ``wire`` or ``split`` buffer
exists. Each setting that could add buffers without a violation was tried:

* ``SLEW_MARGIN = 30`` stays. Without it repair buffers did not fall (top
  4,904, 36,030 um2), sign-off's worst slew rose from 1.279 to 1.471 ns
  against 1.5 ns, and the route repair left two slew faults. At 40 the
  top's tree came out with a worse corner balance (tap +59/-80 ps at the
  tree) and the setting was not kept.
* Dropping the placer's kept repair (``GPL_KEEP_OVERFLOW = 0``) left the
  partition at 2,597 buffers (18,411 um2), since the fanout limit binds,
  and broke the top's sign-off electrical check (slew 2.055 ns on
  ``load_slew47899/A``, load 324 fF on ``u_seq.code_length[33]``).
* The setup repair at the top's floorplan times the unplaced netlist on
  wire-load models and found reset pins 18 ns late. Removing synthesis's
  buffers there instead (``REMOVE_ABC_BUFFERS = 1``) left 208 more repair
  buffers after routing, so it was not kept.
* Port buffers stay: sign-off's electrical check wants a buffer on every
  port.
* Giving setup slack beyond the target for area in the router's placement
  and repair (see ``tools/README.rst``) added about 330 repair buffers in the
  partition (453,722 um2 against 451,446 without it) and was not kept.

Area at synthesis
-----------------

Both levels meet the clock with over 1 ns to spare, so synthesis now runs
its longer search with the area goal (``tools/synth.tcl``). The
partition's synthesis fell from 24,442 to 24,039 cells and its placed area
by about 2,300 um2, with setup slack 1.194 ns in the flow. The longest
search (effort ``max``) gave nothing more (0.0% by synthesis's own
estimate).

Corner values
-------------

Both flow corners still take the typical wire values. The estimate at
global routing keeps its own route shapes only while every corner has the
same values. Any difference turns every net to wires between gcell
centres, as OpenROAD's own estimate makes them, and it makes no difference
which value differs. A layer's capacitance or resistance, a cut, the
placement values, even TopMetal1 (which the partition does not use), and
1% are each enough. The values may be set with or without a corner, and
the corners defined and set in either order, with the same result. The
estimate's log is the same line for line in both cases (the lines and the
settings tried are in ``tools/README.rst``). OpenROAD's estimate builds
one network a corner from the same route and only scales it, and on a DEF
of the same database it read exactly 1.12 and 0.88 of its typical
estimate.

Sign-off over the estimate at global routing of the release 1.0
partition, median capacitance by class of estimated length (short under
20 um, medium to 200 um):

.. list-table::
   :header-rows: 1

   * - values in the estimate
     - slow, short
     - slow, medium
     - slow, long
     - fast, short
     - fast, medium
     - fast, long
   * - typical at both corners (as built)
     - 1.14
     - 1.13
     - 1.05
     - 0.90
     - 0.89
     - 0.83
   * - 1.12 and 0.88 (gcell centres)
     - 0.50
     - 0.77
     - 0.86
     - 0.50
     - 0.77
     - 0.86
   * - 1.12 and 0.88, route shapes kept
     - 1.02
     - 1.01
     - 0.94
     - 1.02
     - 1.01
     - 0.94

The three-pin net ``_09049_`` read 1.281 fF at both corners as built,
3.431/3.397 fF with the slow values 1% over the fast ones, 3.804/2.989 fF
at 1.12 and 0.88, and 1.621/1.274 fF at sign-off. With gcell centres the
worst setup slack of the partition's estimate at the slow corner fell from
1.150 to 0.372 ns.

Hold residuals at the fast corner, flow slack after global routing less
slack on sign-off's fast extraction, over endpoints under 0.3 ns at
sign-off, in ns:

.. list-table::
   :header-rows: 1

   * - values in the estimate
     - partition, median
     - partition, 99%
     - partition, worst
     - top, median
     - top, 99%
   * - typical at both corners (as built)
     - 0.003
     - 0.037
     - 0.103
     - 0.003
     - 0.067
   * - 1.12 and 0.88 (gcell centres)
     - 0.007
     - 0.040
     - 0.133
     - 0.003
     - 0.061
   * - 0.88, route shapes kept
     - 0.000
     - 0.021
     - 0.056
     - 0.000
     - 0.047

The corners' 12% accounts for 0.016 ns of the partition's 99% residual and
0.047 ns of its worst, and for 0.020 ns of the top's 99% residual. Since
each corner cannot have its own values, the hold margins stay at 0.09 ns
(partition) and 0.05 ns (top). The top's hold is now repaired again on
sign-off's extraction after routing, so its margin only keeps that repair
small.

Scan clock and drivers without parasitics
-----------------------------------------

On the release 1.0 layouts (run 015) the shift-mode spread of ``test_clk``
(1.165 ns slow, 0.407 ns fast over 18,026 sinks) is the offset between the
three trees that carry it. Each tree keeps its functional skew within 1 ps
in shift mode (``clk_core`` 0.455 ns, ``clk_smp`` 0.177 ns, ``hclk``
0.066 ns at the slow corner). Inside a partition the ``clk_core`` sinks
arrive about 0.7 ns after the ``clk_smp`` sinks at the slow corner, which
gives the 0.82 to 0.89 ns. No scan chain crosses from one tree to another:
every one of the 18,003 scan inputs is fed from its own tree or from
``scan_in``. ``make report-shift-clocks`` gives the figures by part and
tree, and ``doc/trunk.rst`` the reading of the skew target.

Flat timing reported 261 drivers without parasitics. All have the same
cause, a net with no load and no wire:

* 256 are the read data pins ``A_DOUT[31:0]`` of the eight sample buffer
  memories' write ports (four partitions, two memories, 32 bits), which
  the RTL leaves open;
* one is ``htrans[0]``, which the bus slave does not read;
* four are ``u_band<n>/_28961_/Y``, an ``sg13g2_inv_1`` in each partition
  whose seven loads the placer's timing repair moved to copies of its
  signal at global placement.

Run 009's record counted 256 with ``htrans[0]`` in them, so four, not five,
were unexplained. The flow now removes cells whose outputs reach nothing
after the repair at the tree (one or two in the partition on the layouts
of the old netlist, none on the release netlist, and one at the top), and
flat timing lists its unannotated drivers by name.
The 257 that remain cannot be annotated: they have no wire to extract and
no load whose timing depends on them.

Not checked
-----------

The tap's corner balance depends on the top's own tree, which changes
with every layout; the derivation reaches the best length and mix for the
tree at hand, but a layout whose tree balances worse than 50 ps at both
corners would fail ``make check-clocks``. The tie sharing was not tried
with a larger bound, and its bound is exceeded by up to 4.7 um after
routing. Each setting above was tried at one seed.
