Scafell-BB interface
====================

Scafell-BB is seen from outside through its clock and reset pins, four ADC
streams, an AHB-Lite slave port, an interrupt and the scan pins. This document
gives every top port, every register and memory window on the bus, and the
outcome wherever two requests can meet on one address or resource. The
algorithms behind the windows are defined in the plan (plan.rst), section
"Function".

Top ports
---------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - description
   * - ``clk_core``
     - in
     - 1
     - 
     - south, west end
     - core clock, 117.6 MHz
   * - ``rst_core_n``
     - in
     - 1
     - async
     - south, west end
     - core reset, active low
   * - ``clk_smp``
     - in
     - 1
     - 
     - west, south half
     - sample clock, 40.92 MHz
   * - ``rst_smp_n``
     - in
     - 1
     - async
     - west, south half
     - sample reset, active low
   * - ``adc_data``
     - in
     - 16
     - clk_smp
     - west, south half
     - four ADC streams, stream s on bits 4s+3 to 4s, offset binary
   * - ``hclk``
     - in
     - 1
     - 
     - north
     - bus clock, 50 MHz
   * - ``hresetn``
     - in
     - 1
     - async
     - north
     - bus reset, active low
   * - ``hsel``, ``haddr[15:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``, ``hwdata[31:0]``, ``hready``
     - in
     - 
     - hclk
     - north
     - AHB-Lite slave inputs
   * - ``hrdata[31:0]``, ``hreadyout``, ``hresp``
     - out
     - 
     - hclk
     - north
     - AHB-Lite slave outputs
   * - ``irq``
     - out
     - 1
     - hclk
     - north
     - interrupt, active high, level
   * - ``test_clk``
     - in
     - 1
     - 
     - south
     - scan shift clock, 25 MHz
   * - ``scan_mode``
     - in
     - 1
     - static
     - south
     - selects ``test_clk`` for every clock and holds every reset inactive
   * - ``scan_en``
     - in
     - 1
     - test_clk
     - south
     - scan shift enable
   * - ``scan_in[19:0]``
     - in
     - 20
     - test_clk
     - south
     - chain inputs, four a partition (bits 4p to 4p+3) and four for the top (16 to 19)
   * - ``scan_out[19:0]``
     - out
     - 20
     - test_clk
     - south
     - chain outputs, numbered as ``scan_in``

The port budgets are: ``adc_data`` valid 1.0 ns min and 11.0 ns max after the
rising edge of ``clk_smp``; AHB inputs 9 ns max, outputs and ``irq`` 10 ns
max, of ``hclk``. All are counted from the mean clock arrival at the port
registers, so the chip must deliver the ADC's launch clock and the bus
master's clock with this block's insertion delays (see the integration notes
in the plan).

Resets
------

``rst_core_n`` and ``rst_smp_n`` are sampled by two-stage synchronizers in
their own clock domain, in the top and in each partition, on assertion as
well as on release. Each of these domains enters reset just after the 2nd
edge of its clock after the pin falls (the 3rd where the first stage goes
metastable), and leaves it in the same way after the pin rises. Every
flip-flop of the domain thus clears just after a clock edge, and no memory
enable, write strobe, sample buffer write address or regional gate enable
changes inside the setup and hold window of a macro or of the gate's
latch. The clock must run while the reset is low. At power-up these two
domains hold arbitrary values until that 2nd edge, and may write to their
memories, whose contents are undefined after power-up in any case.
``hresetn`` is asserted asynchronously and released through a two-stage
synchronizer. A reset must
be held low for at least 100 ns (four cycles of the slowest clock,
``clk_smp``), so that every other domain sees it. A reset clears only the
flip-flops of its own domain. The other domains see it through
synchronizers and flush their end of every crossing to that domain, after
finishing any access in progress.

.. list-table::
   :header-rows: 1

   * - reset alone
     - effect
   * - ``rst_core_n``
     - The sequencer, core registers (``CTRL``, ``BAND_RANGE``, ``BAND_CODE``)
       and every pass engine return to reset. Passes in progress are lost,
       and no done event is raised for their series. Each write-back and
       each dump is written whole or not at all, so a context is left either
       as fetched or wholly advanced, and the eight dump words of a channel
       always come from one pass. A pass cut between its write-back and its
       dump leaves its advanced context and the channel's previous dump.
       Context table, dump memory and code memories keep their contents. A
       bus access to a core resource (table, memories, core registers) that
       is waiting when the reset arrives ends with an ERROR response (a
       write may or may not have landed). Every later core access answers
       ERROR if its address phase is at the 10th ``hclk`` edge after the pin
       rises or earlier. One at the 11th edge is served or answers ERROR,
       depending on where the synchronizers sample, and those from the 12th
       edge on are served, up to one edge later for each synchronizer
       (``clk_core`` and ``hclk``) whose first stage goes metastable. The
       reset does not change the registers in the ``hclk`` domain,
       ``IRQ_STATUS`` and ``irq`` included. The first frame completed after
       the release starts passes again on the half that the frame timer
       reports.
   * - ``rst_smp_n``
     - Front ends, frame timer and ADC capture return to reset, and front-end
       settings go back to their reset values in the partitions (the
       staging registers on the bus keep theirs). The sample buffers keep
       their contents but are not written until the first frame mark after
       the release. The reset does not change ``STATUS``, ``IRQ_ENABLE`` or
       ``IRQ_STATUS``. Series in progress in the core domain start no further
       pass. No overrun is flagged for them. Their passes in flight complete
       and dump, and each such series raises its done event when the last
       of those dumps is taken. A series that had fetched no context raises
       none. The first frame after the release is half 0, frame number 0,
       and is complete at the next mark, which starts passes again. The bus
       side sees the sample reset through a two-stage ``hclk`` synchronizer.
       An ``FE_UPDATE`` write answers ERROR if its address phase is at the
       3rd ``hclk`` edge after the sample domain enters reset (the 2nd or 3rd
       ``clk_smp`` edge after the pin falls) or later, up to the 2nd
       ``hclk`` edge after the domain leaves reset (the 2nd or 3rd
       ``clk_smp`` edge after the pin rises). From the 3rd edge on it is
       served. Each count is one ``hclk`` edge later where the synchronizer
       goes metastable. An update launched before the refusal starts is lost
       with the reset, as one written just before the pin falls is.
   * - ``hresetn``
     - The AHB slave, the ``hclk`` registers (status, interrupt enable,
       front-end staging, update state) return to reset, and ``irq`` falls.
       ``IRQ_STATUS`` reads 0 from the first access after the release.
       A core access in progress for the bus completes in the core domain
       (a write lands with its data), and its result is dropped. Core
       accesses whose address phase is at the 3rd to the 12th ``hclk`` edge
       after the pin rises answer ERROR, while the bus side learns the state
       of the core domain, and those from the 13th edge on are served.
       Overrun and done events that arise while the bus side is in reset,
       or before its end of their crossing has seen the bus domain leave
       reset, are dropped. Sequencer, passes, front ends and their applied
       settings keep running. The reset leaves the bus side's view of the
       sample domain alone, so an ``FE_UPDATE`` write in the first cycle
       after the release (third ``hclk`` edge after the pin rises) is
       launched.

Bus protocol
------------

The slave decodes ``haddr[15:0]`` while ``hsel`` and ``hready`` are high
and ``htrans`` is NONSEQ or SEQ. Only word accesses (``hsize`` = 2) with
``haddr[1:0]`` = 0 are accepted. Every other size or alignment, and every
address outside the windows below, gets a two-cycle ERROR response and has
no effect. Registers in the ``hclk`` domain answer with no wait state. Core
resources answer after wait states (``hreadyout`` low), typically 6 to 9
``hclk`` cycles, and at most one pass interval (140 ``clk_core`` cycles)
plus the crossing for a code memory access while its partition runs
memory-code passes. While it runs only LFSR passes, a code memory access is
served at once. The first core access after ``hresetn`` can also wait for an
access that the reset cut off, so it may take up to two pass intervals. Writes to read-only fields are ignored with an OKAY response.
Reserved bits read as 0. While core resources answer ERROR (core reset and
the windows after it), that includes ``CODE_STATE_LO`` writes and reads
served from the read buffers. An ``FE_UPDATE`` write answers ERROR while
the bus side sees the sample domain in reset (see "hclk registers").

Address map
-----------

Every address not listed below answers ERROR. The core register block
holds ``CTRL`` and 0x1010 to 0x104F. The context, dump and code memory
windows are mapped whole; their reserved offsets read 0 and ignore writes.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - domain
     - access
   * - 0x0000
     - ``ID``
     - hclk
     - RO, [31:8] 0x5CAF01, [7:4] ``revision``, [3:0] ``TAPS`` of the
       partitions
   * - 0x0004
     - ``STATUS``
     - hclk
     - RW1C
   * - 0x0008
     - ``IRQ_ENABLE``
     - hclk
     - RW
   * - 0x000C
     - ``FRAME``
     - hclk
     - RO
   * - 0x0010
     - ``FE_UPDATE``
     - hclk
     - W (bits set requests), R (pending)
   * - 0x0014
     - ``IRQ_STATUS``
     - hclk
     - RO
   * - 0x0020 + 0x10 b
     - ``FE_FREQ[b]``, b = 0 to 3
     - hclk
     - RW staging
   * - 0x0024 + 0x10 b
     - ``FE_CTRL[b]``
     - hclk
     - RW staging
   * - 0x1000
     - ``CTRL``
     - core
     - RW
   * - 0x1010 + 0x10 b
     - ``BAND_RANGE[b]``
     - core
     - RW
   * - 0x1014 + 0x10 b
     - ``BAND_CODE[b]``
     - core
     - RW
   * - 0x1018 + 0x10 b
     - ``BAND_PROGRESS[b]``
     - core
     - RO
   * - 0x101C + 0x10 b
     - ``BAND_STATS[b]``
     - core
     - RO
   * - 0x2000 + 0x20 c
     - context of channel c, c = 0 to 255
     - core
     - see below
   * - 0x4000 + 0x20 c + 4 t
     - dump of channel c, tap t = 0 to 7
     - core
     - RO
   * - 0x8000 + 0x800 b + 4 w
     - code memory of band b, word w = 0 to 511
     - core
     - RW

hclk registers
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - register
     - bits
     - reset
     - meaning
   * - ``ID``
     - [7:4] ``revision``
     - 4
     - revision of the release (see "Releases"), read from tie cells that
       a metal-only change can re-strap
   * - ``STATUS``
     - [0] ``frame``
     - 0
     - set when a frame completes (at each frame mark after the first)
   * - 
     - [7:4] ``overrun``
     - 0
     - bit b set when band b had channels left unstarted at a frame mark
   * - 
     - [11:8] ``done``
     - 0
     - bit b set when a series of band b has ended and every dump that it
       wrote is in the dump memory (see "Series ends")
   * - ``IRQ_ENABLE``
     - [0], [7:4], [11:8]
     - 0
     - ``irq`` is high while any bit of ``STATUS & IRQ_ENABLE`` is set
   * - ``IRQ_STATUS``
     - [0], [7:4], [11:8]
     - 0
     - ``STATUS & IRQ_ENABLE``, the bits that hold ``irq`` high; other bits
       read 0
   * - ``FRAME``
     - [15:0] ``number``
     - 0
     - frame number of the last completed frame
   * - 
     - [16] ``half``
     - 0
     - buffer half that holds it
   * - 
     - [31] ``valid``
     - 0
     - a frame has completed since the bus reset
   * - ``FE_UPDATE``
     - [3:0]
     - 0
     - write 1 to bit b to request an update of band b; reads return the
       bands whose update is requested or outstanding
   * - ``FE_FREQ[b]``
     - [31:0]
     - 0
     - front-end carrier NCO frequency word
   * - ``FE_CTRL[b]``
     - [1:0] ``input_select``
     - 0
     - ADC stream taken by band b's front end
   * - 
     - [2] ``calibrate``
     - 0
     - PRBS sign calibration on
   * - 
     - [12:4] ``threshold``
     - 0
     - magnitude threshold of the 2-bit normalizer

``STATUS`` events arrive from other domains through toggle crossings and are
set within 6 ``hclk`` cycles plus 3 cycles of the source clock, counted
for the frame event from the ``clk_smp`` edge at which the port register
takes raw sample 0 of the next frame. A write of 1 clears a bit. An event
arriving in the same cycle as the write that clears its bit leaves the bit
set. ``irq`` is a registered output.

An ``FE_UPDATE`` write while the bus side sees the sample domain in reset
answers the two-cycle ERROR response and has no effect. The edges at which
this begins and ends are given in "Resets". ``FE_UPDATE`` reads and the
staging writes of ``FE_FREQ`` and ``FE_CTRL`` are served as usual
throughout.

``IRQ_STATUS`` is formed from the ``STATUS`` and ``IRQ_ENABLE`` flip-flops
as they stand in the read's data phase. ``irq`` is registered from the same
terms, so it equals the OR of an ``IRQ_STATUS`` read in the ``hclk`` cycle
after that read's data phase. A handler can therefore learn the cause of
``irq`` in one read, and clears it by writing the bits read to ``STATUS``.

Core registers
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - register
     - bits
     - reset
     - meaning
   * - ``CTRL``
     - [0] ``enable``
     - 0
     - sequencer starts series at frame marks
   * - ``BAND_RANGE[b]``
     - [7:0] ``base``
     - 0
     - first channel of band b
   * - 
     - [24:16] ``count``
     - 0
     - channels in band b, 0 to 256 (a larger value counts as 256); channel
       numbers wrap modulo 256
   * - ``BAND_CODE[b]``
     - [13:0] ``length``
     - 0
     - memory code length in chips, 68 to 16,383; 0 means 16,384
   * - 
     - [16] ``family``
     - 0
     - LFSR family: 0 ten-stage Gold pair, 1 nine-stage m-sequence
   * - ``BAND_PROGRESS[b]``
     - [7:0] ``channel``
     - 0
     - channel of the pass reading the buffer, or of the last one that read
       it
   * - 
     - [8] ``active``
     - 0
     - a series is running on band b
   * - 
     - [31:16] ``frame``
     - 0
     - frame number of the series
   * - ``BAND_STATS[b]``
     - [8:0] ``passes``
     - 0
     - passes completed in band b's last finished series
   * - 
     - [23:16] ``interval``
     - 0
     - longest pass interval of that series, in ``clk_core`` cycles from
       one pass's first buffer read to the next one's, saturating at 255

A series ends when its last dump is taken by the sequencer, when a frame
event cuts it, or when a sample-domain reset ends it (see "Series ends").
``BAND_STATS`` is then loaded, at the cut for a cut series, and holds until
the next series ends. Passes of a cut series that end after the cut are not
counted, and a series of one pass reports an interval of 0.
``code_family`` and ``code_length`` are taken from ``BAND_CODE`` when a
series starts.

``BAND_RANGE``, ``BAND_CODE`` and ``CTRL.enable`` are sampled when a series
starts. Firmware changes ``BAND_CODE[b]`` only while band b runs no series.
Ranges of different bands must not overlap; a channel in two ranges is
processed by both, in an unspecified order.

Series ends
~~~~~~~~~~~

A series of band b ends in one of three ways, and each series that wrote a
dump raises exactly one done event, which sets ``STATUS.done[b]``.

.. list-table::
   :header-rows: 1

   * - the series
     - done event raised
   * - finishes (the sequencer takes the last dump of its range)
     - when that dump is taken
   * - is cut by a frame event (the passes running or with their context
       fetched at the cut complete on their own half, write back and dump)
     - when the last dump of those passes is taken, or at the cut if none
       was in flight
   * - is ended by a sample-domain reset (no further pass starts, and the
       passes in flight complete, write back and dump)
     - when the last of those dumps is taken

When the bit is set, every dump of the series can be read from the dump
window. A series that a sample-domain reset ends before its first context
fetch wrote no dump. It raises no event and leaves ``BAND_STATS[b]``
unchanged.

Every series that raises an event has at least one pass, which runs after
the last pass of the series before it. Two done events of one band are
therefore at least 128 ``clk_core`` cycles (1.09 us) apart, and
``BAND_STATS[b]`` is stable for at least that long after an event leaves the
core domain. A read of ``BAND_STATS[b]`` made within that time returns the
figures of the series whose event set the bit. A later read can return those
of the next series.

Context window
~~~~~~~~~~~~~~

Each channel has a 128-bit context in two 64-bit rows of the context table
(row 2c holds word 0, row 2c + 1 word 1). The bus sees it as fields.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - bits
     - table bits
     - advanced by a pass
   * - 0x00
     - ``CARR_PHASE``
     - [31:0]
     - word 0 [31:0]
     - yes
   * - 0x04
     - ``CARR_FREQ``
     - [31:0]
     - word 0 [63:32]
     - no
   * - 0x08
     - ``CODE_STATE_LO``
     - [27:0] generator state
     - word 1 [27:0]
     - yes
   * - 0x0C
     - ``CODE_STATE_HI``
     - [15:0] code NCO fraction
     - word 1 [43:28]
     - yes
   * - 0x10
     - ``CODE_CFG``
     - [16:0] code rate, [21:20] spacing, [24] source
     - word 1 [60:44], [62:61], [63]
     - no
   * - 0x14 to 0x1C
     - reserved
     - 
     - 
     - 

A write to ``CARR_PHASE``, ``CARR_FREQ`` or ``CODE_CFG`` writes only those
table bits. A write to ``CODE_STATE_LO`` goes to a staging register in the
bus slave and changes nothing in the table. One staging register serves
every channel. A commit leaves it unchanged, and ``hresetn`` clears it to 0.
A write to ``CODE_STATE_HI`` commits the staged generator state and the
written fraction to the table as one write of word 1 [43:0]. A new code
state therefore always goes in whole.

A read at offset 0x00 fetches the channel's 128-bit context into the context
read buffer and returns its field. Any context write except to
``CODE_STATE_LO`` empties the buffer, so a read after a write fetches again.
A fetch waits while a write-back of that channel is between its two beats.
A read at offsets 0x04 to 0x10 returns its field from the buffer with no
wait state if the buffer holds that channel's context, and otherwise
fetches first. The buffer is filled in one core access and reflects a
single moment of the table.

Dump window
~~~~~~~~~~~

The dump of channel c, tap t is a 32-bit word: [15:0] I, [31:16] Q, each a
saturated two's complement sum (plan, "Correlation and dump"). The table
stores taps 0 to 3 in row 2c and taps 4 to 7 in row 2c + 1 of the 128-bit
dump memory, tap t at bits 32 (t mod 4) + 31 to 32 (t mod 4). Each dump
writes 0 to the taps at or above the partition's ``TAPS``.

A read of tap 0 fetches both rows of the channel, in two consecutive core
cycles that no sequencer write splits, into the dump read buffer. A read of
taps 1 to 7 is served from the buffer with no wait state if it holds that
channel, and otherwise fetches first. A dump is written whole before or
after the fetch, so the eight words of one fetch always come from one pass.
Firmware that reads tap 0 to 7 in order thus spends about 17 ``hclk`` cycles
a channel.

Code memory window
~~~~~~~~~~~~~~~~~~

Word w of band b holds chips 32 w to 32 w + 31, chip 32 w + i at bit i.
While band b runs passes, an access waits for the next turnaround of its
pass engine, which reserves one code memory cycle for it, so the wait is at
most one pass interval. While band b runs no series, the sequencer opens
the band's clock gate for the access, which takes a few core cycles. A write
that lands while a pass reads the same word takes effect from the next
pass.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - bus write to ``CARR_PHASE`` or a code state commit, and the write-back
       of the same channel
     - The bus write always survives. While the channel is in flight (from
       its fetch to its write-back), the sequencer flags the field group
       (carrier phase; code state) and the write-back leaves a flagged group
       alone. The new value takes effect from the channel's next fetch.
   * - bus write to ``CARR_FREQ`` or ``CODE_CFG`` of a channel in flight
     - Written to the table at once; the pass in flight keeps the value it
       fetched. Takes effect from the next fetch.
   * - bus read of a context and the write-back of that channel
     - The read buffer holds the table as it was at the fetch, whole: either
       entirely before or entirely after the write-back.
   * - bus read of a dump and the dump write of that channel
     - As for contexts: the eight words of one fetch belong to one pass.
   * - context fetch and earlier write-back of the same channel
     - The write-back always goes first.
   * - two bus accesses
     - AHB serializes them; the slave takes one at a time.
   * - ``FE_UPDATE`` write while the band's update is outstanding
     - The request is held and carried out when the outstanding one is
       acknowledged, with the staging values of that moment. The held value
       being copied never changes.
   * - staging write after an update request
     - Goes into the staging register; applied by the next update only.
   * - code memory access and a pass on that band
     - Served in the pass engine's turnaround; never disturbs a pass.
   * - frame mark while passes of the previous series remain
     - Channels whose context has not been fetched are dropped and
       ``STATUS.overrun[b]`` is set. A context already fetched (in the
       shadow) and a running pass complete on their own half, write back
       and dump. A frame event with ``CTRL.enable`` clear still ends the
       old series this way and starts none.
   * - done event of band b in the cycle of a bus write that clears
       ``STATUS.done[b]``
     - The bit stays set.
   * - ``IRQ_STATUS`` read whose data phase ends at the ``hclk`` edge at
       which an event sets a ``STATUS`` bit
     - Returns the value before that edge, as a ``STATUS`` read does. A
       read whose data phase starts at that edge or later shows the bit if
       it is enabled, and ``irq`` rises one ``hclk`` cycle after the edge.
   * - ``IRQ_STATUS`` read in the cycle of a write that clears a ``STATUS``
       or ``IRQ_ENABLE`` bit (the read's data phase is the write's address
       phase)
     - Returns the value before the write, with the bit. The write takes
       effect at the end of its own data phase, so a read that follows it
       returns the bit cleared.
   * - done events of two to four bands in one cycle
     - Each band's event crosses on its own toggle, and every one of their
       bits is set.
   * - done or overrun event while the bus side is in reset, or before its
       end of the crossing has seen the bus domain leave reset
     - The event is dropped and sets no bit.
   * - access in the first cycle after a reset ends
     - ``hclk`` registers: served normally in the first cycle after
       ``hresetn``'s synchronizer releases (third ``hclk`` edge after the
       pin rises), an ``FE_UPDATE`` write included. After ``rst_smp_n``,
       ``FE_UPDATE`` writes answer ERROR up to the edge given in "Resets".
       Core resources: ERROR up to the edges given in "Resets", then
       normal. Nothing repeats, is lost or is corrupted.
   * - first access after ``hresetn``
     - ``STATUS``, ``IRQ_ENABLE`` and ``IRQ_STATUS`` read 0, whatever they
       held before the reset.
   * - ``IRQ_STATUS`` read during or after ``rst_core_n`` or ``rst_smp_n``
       alone
     - ``STATUS`` and ``IRQ_ENABLE`` are not in these domains, so the read
       returns ``STATUS & IRQ_ENABLE`` as if no reset had occurred. Only
       events that the reset drops (see "Resets") are missing from it.

Front-end settings update
-------------------------

A write with bit b set in ``FE_UPDATE`` copies ``FE_FREQ[b]`` and
``FE_CTRL[b]`` into band b's held register and toggles the band's request.
The partition copies the held value into its ``clk_smp`` staging two cycles
after it sees the toggle, returns an acknowledge toggle, and applies the
value at the next frame mark, from the first sample of that frame. The
update stays outstanding, and ``FE_UPDATE`` reads 1 in bit b, until the
acknowledge returns (about 135 ns).

Releases
--------

Release 1.1 has the ports, registers and behaviour of release 1.0. Release
1.2 adds the series-done event and changes one case of ``BAND_STATS``.
Release 1.3 keeps the behaviour of release 1.2 and reads revision 2, which is
now built from tie cells, so that a later metal-only change can set a new
value. Release 1.4 adds ``IRQ_STATUS`` at 0x0014, which answered ERROR
before, and reads revision 3. It is a metal-only change of release 1.3, and
all other behaviour is that of release 1.3. Release 1.5 reads revision 4 and
keeps the behaviour of release 1.4 except in the resets, as the last three
rows of the table show. Its core and sample domains also enter reset at a
clock edge (see "Resets").

.. list-table::
   :header-rows: 1

   * - behaviour
     - releases 1.0 and 1.1
     - release 1.2
     - release 1.3
     - release 1.4
     - release 1.5
   * - ``ID.revision``
     - 0
     - 1
     - 2
     - 3
     - 4
   * - ``STATUS[11:8]``, ``IRQ_ENABLE[11:8]``
     - reserved (read 0, writes ignored)
     - ``done`` and its enables
     - as release 1.2
     - as release 1.2
     - as release 1.2
   * - done events, with their rows in "Resets" and "Where requests meet"
     - none
     - as described
     - as release 1.2
     - as release 1.2
     - as release 1.2
   * - series ended by a sample-domain reset before its first context
       fetch
     - ``BAND_STATS[b]`` loaded with zero passes
     - ``BAND_STATS[b]`` unchanged
     - as release 1.2
     - as release 1.2
     - as release 1.2
   * - 0x0014
     - ERROR
     - ERROR
     - ERROR
     - ``IRQ_STATUS``, with its rows in "Resets" and "Where requests meet"
     - as release 1.4
   * - write-back or dump cut by ``rst_core_n``
     - can be left half written
     - as releases 1.0 and 1.1
     - as releases 1.0 and 1.1
     - as releases 1.0 and 1.1
     - written whole or not at all
   * - ``FE_UPDATE`` write while the bus side sees the sample domain in
       reset
     - OKAY, no effect
     - as releases 1.0 and 1.1
     - as releases 1.0 and 1.1
     - as releases 1.0 and 1.1
     - ERROR, no effect
   * - ``FE_UPDATE`` write in the first cycle after ``hresetn``'s
       synchronizer releases
     - OKAY, dropped
     - as releases 1.0 and 1.1
     - as releases 1.0 and 1.1
     - as releases 1.0 and 1.1
     - launched
