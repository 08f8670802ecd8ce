Run 001: first cell count and the choice of TAPS
================================================

The first synthesis of the full RTL, at the slow corner with the
technology LEF, counted the cells of each level. The partition was then
synthesized at both ends of the accepted tap range.

.. list-table::
   :header-rows: 1

   * - level
     - TAPS
     - cells
     - logic cells without buffers and ties
     - registers
   * - ``bb_band``
     - 8
     - 27,596
     - 26,395
     - 3,746
   * - ``bb_band``
     - 6
     - 24,445
     - 23,325
     - 3,470
   * - ``scafell_bb``
     - 6
     - 17,639
     - 16,183
     - 4,123

An earlier count of 36,146 cells at eight taps came from the pass engine
while its code generator was still being written; the final engine alone
has 23,298 cells at eight taps and 20,440 at six. The 32 adder trees of the
correlator (16 inputs each, for every tap and for I and Q) take about
10,000 cells, the code generator about 6,600 and the carrier about 3,100.

Six taps come nearest the planned 16,000 cells, so ``TAPS`` is 6. The
partition stays about 50% above its planned size, and the four partitions
and the top come to about 115,000 cells against the planned 78,000. Both
levels lie inside their cell ceilings (32,000 and 28,000) by the sign-off
size rule. Nothing was padded or cut. The plan's partition figure did not
allow for the adder trees at 16 samples a cycle.

Not checked in this run: timing, which follows at placement.
