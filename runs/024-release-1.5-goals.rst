Runs 024 and 025: release 1.5's top against its cell area and power goals
==========================================================================

Release 1.5's top passed every check in run 023 but two of its own goals,
cell area (464,320 um2 against at most 460,200 um2) and full-load power
(176.43 mW against at most 175.985 mW). This record breaks the growth over
release 1.3's layout down by cause, gives the layouts that tried to
recover it, and the two sign-off runs. Run 024 signed off run 023's layout
again with both misses on the pending list. Run 025 signed off the layout
whose clock trees aim at 120 ps at their registers, which meets the power
goal and misses the area goal by 4,208 um2.

Growth at synthesis
-------------------

Each row is the top synthesized alone from the sources named, with the
same script and partition view (``build/scafell_bb/synth``, area with the
macros). The held write-back beat is the sequencer of ``a94fc96`` on the
sources of ``f7fee25``.

.. list-table::
   :header-rows: 1

   * - sources
     - cells
     - registers
     - area (um2)
     - step (um2)
   * - release 1.3 (``f531e65``)
     - 17,697
     - 4,166
     - 3,619,677
     -
   * - release 1.4's function from source (``f7fee25``)
     - 17,604
     - 4,166
     - 3,619,885
     - +208
   * - and the held write-back beat and second-row registers
     - 17,851
     - 4,208
     - 3,623,719
     - +3,834
   * - and the other reset mends of ``a94fc96``
     - 17,915
     - 4,208
     - 3,624,711
     - +992
   * - and the plain ``hclk`` view of the sample reset (``8767992``)
     - 18,044
     - 4,208
     - 3,624,946
     - +235

The 42 new registers are ``writeback_phase`` (32), the second row's
channel (8), ``writeback_second`` and its skip flag. Registers cost 49 um2
at synthesis and 64 um2 once scan replaces them, so the registers alone
account for 2,700 um2 of the layout's growth; the rest is the hold
multiplexers of the enabled registers and the wider write data
multiplexer of the table.

Growth in the layout
--------------------

Release 1.3 (``f531e65``), release 1.4's function built from source
(``f7fee25``) and release 1.5 (``8767992``) were laid out again from clean
builds. The first gave run 021's DEF of the top, cell for cell, and the
last run 023's. Classes are from ``make cell-classes``; power is the top's
own cells from sign-off's power check, to which the four partitions add
148.67 mW.

.. list-table::
   :header-rows: 1

   * - class (um2)
     - release 1.3
     - release 1.4 from source
     - release 1.5, run 023
     - release 1.5, run 025
   * - synthesis logic and remapped gates
     - 373,623
     - 374,044
     - 378,259
     - 378,300
   * - repair buffers
     - 35,727
     - 36,952
     - 38,558
     - 39,275
   * - hold buffers
     - 9,966
     - 13,534
     - 9,716
     - 11,701
   * - clock trees and trunk
     - 15,428
     - 13,755
     - 16,005
     - 13,237
   * - ties, scan and port buffers, antenna diodes
     - 13,757
     - 13,681
     - 13,841
     - 13,947
   * - spares
     - 7,947
     - 7,947
     - 7,947
     - 7,947
   * - placed cells
     - 456,449
     - 459,912
     - 464,325
     - 464,408
   * - the top's own power (mW)
     - 27.073
     - 26.904
     - 27.761
     - 26.698

Against release 1.3, release 1.5 at run 023 adds 4,636 um2 of synthesized
logic, 2,831 um2 of repair buffers and 577 um2 of clock tree. The hold
buffers vary from layout to layout by up to 4,000 um2, most of them on
the inputs of the three memories, whose hold time at the fast corner is
0.33 to 0.38 ns. Of the 0.86 mW that the top draws over release 1.4 built
from source, 0.56 mW is the ``clk_core`` tree and 0.23 mW the 42 new
registers. The tree's leaves came out as ``sg13g2_inv_8`` (353 of 383),
whose input capacitance of 22 fF is six times that of the
``sg13g2_buf_4`` leaves of releases 1.3 and 1.4, so the levels above them
switched 2.55 mW against 1.25 mW.

Trial layouts
-------------

Each trial is one layout of the top from the named commit, with the
change given and the partition of run 023. Patches are in
``runs/024-trials/``. Power is full load, the partitions included; a dash
means the trial was not measured.

.. list-table::
   :header-rows: 1

   * - change
     - on
     - placed cells (um2)
     - power (mW)
     - found
   * - ``RECOVER_POWER = 100``
     - ``99d9c4f``
     -
     -
     - the flow's step stops: its power report needs a named corner with
       two loaded (STA-0103)
   * - power recovery at global routing, slack beyond 0.3 ns
       (``recover-power-global-route.patch``)
     - ``99d9c4f``
     -
     -
     - 1,457 cells resized, 541 buffers removed; detailed routing left 279
       shorts and spacing faults over the context table
   * - power recovery after the tree, slack beyond 0.5 ns
       (``recover-power-tree.patch``)
     - ``99d9c4f``
     - 463,548
     -
     - 777 um2 less, mostly hold and repair buffers that moved with the
       placement
   * - power recovery on the extracted routed wires
       (``recover-power-routed.patch``)
     - ``99d9c4f``
     -
     -
     - 177 shorts left at the final extraction
   * - ``GPL_KEEP_OVERFLOW = 0``
     - ``99d9c4f``
     - 495,761
     -
     - placement adds no buffers, its resize step 4,026; 2,897 hold buffers
   * - ``PLACE_DENSITY`` 0.70, 0.80
     - ``99d9c4f``
     - 464,437; 470,719
     -
     - wire length 1% and 2% shorter; 1,282 hold buffers at 0.80
   * - sink clusters driven by ``sg13g2_buf_1`` to ``sg13g2_buf_16``
     - ``99d9c4f``
     - 467,213
     - 177.72
     - 479 leaves in place of 383, tree 19,249 um2
   * - sink clusters driven by ``sg13g2_buf_4``, inverters above
     - ``99d9c4f``
     - 472,867
     - 176.95
     - tree 20,305 um2
   * - second row's channel from the table's address register
       (``second-row-channel.patch``)
     - ``99d9c4f``
     - 473,406
     - 176.80
     - 551 um2 less at synthesis; the tree came out 17 levels deep, its
       sinks 0.19 ns behind the partitions' with the clock tap at one
       stage, and the layout took 1,740 hold buffers
   * - clock trees aimed at 120 ps at their registers
     - ``99d9c4f``
     - 464,408
     - 175.37
     - leaves ``sg13g2_inv_4``, tree 12,811 um2; hold buffers 975; this is
       ``64ae523``
   * - the same and the second row's channel
     - ``64ae523``
     - 461,166
     - 175.07
     - the top's clock centre 51 ps from the partitions' at the slow
       corner (``make check-clocks``, at most 50 ps)
   * - the same and the masked word of the second row left at its
       default (``second-row-channel-and-masked-word.patch``)
     - ``64ae523``
     - 462,117
     - 174.97
     - 431 um2 less at synthesis, 951 um2 more after layout
   * - the clk_core tree's slew as a clock-path transition of the
       constraints (``clock-path-transition-sdc.patch``), with both
       sequencer changes
     - ``99d9c4f``
     - 462,269
     -
     - the ``clk_smp`` tree took the same aim
   * - setup repair at global routing only for misses beyond 0.4 ns
       (``global-route-setup-margin.patch``), with both sequencer changes
     - ``64ae523``
     - 461,930
     -
     - the repair still resized 231 cells
   * - the router's setting that gives slack beyond the target to area,
       with both sequencer changes
     - ``64ae523``
     - 463,989
     -
     - repair buffers 40,907 um2
   * - the clk_core tree built at 120 ps by a call of the tree builder of
       its own, ahead of the other trees at the libraries' aim, with the
       second row's channel
     - ``99d9c4f``
     - 469,344
     -
     - the second call buffered the first tree's nets again (427 cells)
   * - the partition's trees aimed at 120 ps as well, with the second
       row's channel
     - ``64ae523``
     -
     -
     - the partition came out at 456,296 um2, over its own goal of
       456,000 um2

Only the slew aim reached a goal. Its slower edges add 247 hold buffers,
most of them on the frequency and threshold settings into the partitions
(``fe_cfg_freq``, ``fe_cfg_threshold``), which the test clock times in
shift mode, and these take most of the area that the smaller tree saves. The changes to the sequencer save up
to 551 um2 at synthesis, but every layout with them placed the tree or
the hold buffers differently by more than that, so they were left out.

The runs
--------

Run 024 was ``make signoff`` of a clean checkout of ``99d9c4f`` (run 023's
layout, with both goals on the pending list), from 16:22:48 to 17:14:48
UTC. Run 025 was ``make signoff`` of a clean checkout of ``e43d707``, from
17:35:22 to 18:28:35 UTC, with exit 0. A build of the top at ``8f9a89f``,
where the slew aim is passed from the tools' make include, gave run 025's
DEF byte for byte.

Run 024 ended ``SIGNOFF PASS bb_band: 29 passed`` and ``SIGNOFF OPEN
scafell_bb``, 29 passed, open on both goals (464,320 um2 and 176.43 mW),
and ``make checks`` passed. Run 025's verdicts and the top's goals in
sign-off's words::

  SIGNOFF PASS bb_band: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  OPEN  goals        4 of 5 items passed, 0 s
          fail cell_area_um2: 4.6441e+05 (at most 4.602e+05) [open: ...]
  SIGNOFF OPEN scafell_bb (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, faults, record

Every check of ``make checks`` passed in both runs.

.. list-table::
   :header-rows: 1

   * - figure
     - run 024 (run 023's layout)
     - run 025
   * - the top's cell area (sign-off)
     - 464,325 um2
     - 464,408 um2
   * - full-load power (sign-off)
     - 176.43 mW
     - 175.37 mW
   * - the top's setup and hold slack (sign-off)
     - +0.830 / +0.064 ns
     - +0.999 / +0.037 ns
   * - flat timing, setup / hold (``make check-flat``)
     - +0.829 / +0.029 ns
     - +0.999 / +0.029 ns
   * - clk_core skew, slow corner (``make check-clocks``)
     - 0.226 ns
     - 0.211 ns
   * - the top's clk_core centre against the partitions'
     - +33 ps slow, -35 ps fast
     - +5 ps slow, -34 ps fast
   * - clock slew at the registers, typical (sign-off)
     - 54.1 ps
     - 72.7 ps
   * - static IR drop, the top's worst rail (sign-off)
     - 0.087%
     - 0.133%
   * - idle share of standard-cell power
     - 12.2%
     - 11.9%

The partition is the same DEF in runs 023, 024 and 025. The top's
mutant survivors are 26, 29, 92 and 113 in run 025, as in run 023.

What is open
------------

The top's cell area is 4,208 um2 over its goal, and stays on the pending
list with this cause. The hold buffers on the memories' inputs, about
8,400 um2 in every layout, come from the memories' own hold time and were
not reduced.
