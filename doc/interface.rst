Fescue-RDP interface
====================

This note defines what is seen at the ports and registers of ``fescue_rdp``.
It is the reference for the testbench and for integration. The block has two
clock domains, ``core_clk`` (120 MHz) and ``ctrl_clk`` (50 MHz), which are
asynchronous to each other. Every port belongs to one of them, as listed below.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 10 56

   * - port
     - dir
     - width
     - clock
     - function
   * - ``core_clk``
     - in
     - 1
     - \-
     - core clock, 8.33 ns, west edge at the southwest corner
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core domain reset, active low, asserted asynchronously
   * - ``ctrl_clk``
     - in
     - 1
     - \-
     - control clock, 20 ns, north edge
   * - ``ctrl_rst_n``
     - in
     - 1
     - async
     - control domain reset, active low, asserted asynchronously
   * - ``smp_valid``
     - in
     - 1
     - core
     - sample strobe
   * - ``smp_sof``
     - in
     - 1
     - core
     - first sample of a frame, read with ``smp_valid``
   * - ``smp_frame``
     - in
     - 16
     - core
     - frame number, read with ``smp_valid`` and ``smp_sof``
   * - ``smp_data``
     - in
     - 32
     - core
     - complex sample, I in bits 15:0 and Q in bits 31:16
   * - ``txp_valid``
     - in
     - 1
     - core
     - transmit index beat valid
   * - ``txp_ready``
     - out
     - 1
     - core
     - transmit index beat accepted when high with ``txp_valid``
   * - ``txp_sof``
     - in
     - 1
     - core
     - first beat of a frame's index sets
   * - ``txp_frame``
     - in
     - 16
     - core
     - frame number, read with ``txp_sof``
   * - ``txp_data``
     - in
     - 32
     - core
     - eight 4-bit indices, subcarrier 8b+j in bits 4j+3:4j of beat b
   * - ``map_tvalid``
     - out
     - 1
     - core
     - AXI4-Stream valid
   * - ``map_tready``
     - in
     - 1
     - core
     - AXI4-Stream ready
   * - ``map_tdata``
     - out
     - 32
     - core
     - Doppler cell, I in bits 15:0 and Q in bits 31:16
   * - ``map_tlast``
     - out
     - 1
     - core
     - last word of a map
   * - ``map_tuser``
     - out
     - 1
     - core
     - first word of a map
   * - ``reg_req``
     - in
     - 1
     - ctrl
     - register access request, four-phase
   * - ``reg_write``
     - in
     - 1
     - ctrl
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - in
     - 8
     - ctrl
     - register address, one 32-bit register per address
   * - ``reg_wdata``
     - in
     - 32
     - ctrl
     - write data
   * - ``reg_ack``
     - out
     - 1
     - ctrl
     - register access acknowledge
   * - ``reg_rdata``
     - out
     - 32
     - ctrl
     - read data, valid while ``reg_ack`` is high after a read
   * - ``scan_en``
     - in
     - 1
     - both
     - scan shift enable, opens every clock gate
   * - ``scan_mode``
     - in
     - 1
     - both
     - test mode, bypasses the reset synchronizers
   * - ``scan_in``
     - in
     - 11
     - both
     - scan chain inputs, chains 0 to 9 on ``core_clk``, chain 10 on ``ctrl_clk``
   * - ``scan_out``
     - out
     - 11
     - both
     - scan chain outputs

``scan_en`` and ``scan_mode`` must be low in functional operation. In the RTL
``scan_out`` is driven low, and the chains are stitched after placement.

Samples
-------

A frame is 32 OFDM symbols of 80 samples, 2,560 samples in all. Each symbol
starts with a 16-sample cyclic prefix, which is dropped, and its other 64
samples go to the input FIFO. A sample is taken on every ``core_clk`` edge at
which ``smp_valid`` is high. There is no back-pressure. The sustained rate is
one sample every six cycles (20 MS/s), and the port takes one sample a cycle
in a burst.

``smp_sof`` marks the first sample of a frame, and ``smp_frame`` gives that
frame's number. The decimator and the modem mapper number every transmitted
frame alike, modulo 65,536, and the block pairs samples with transmit points
by this number. The rules are:

* A frame starts at a sample with ``smp_sof`` high while ``CTRL.ENABLE`` is 1.
  With ``ENABLE`` at 0 no frame starts, but the marker's number is still
  taken as the last frame seen. A frame already running completes.
* After the 2,560th sample of a frame, samples without ``smp_sof`` are ignored
  until the next marker.
* A marker before the 2,560th sample abandons the running frame and starts a
  new one with this sample. ``STATUS.ABANDONED`` is set and ``ABANDON_COUNT``
  counts it.
* A sample that finds the input FIFO full drops the running frame.
  ``STATUS.OVERFLOW`` is set and ``OVERFLOW_COUNT`` counts it. Samples are then
  ignored until the next marker. The FIFO is full when it holds 80 words at
  the start of the cycle, and words are freed only after a load has ended,
  so a sample in a load's last cycle still finds it full.

A dropped or abandoned frame produces no map, and its buffer region is used
by the next frame. Its complete symbols that are still waiting in the FIFO are
discarded. A symbol whose load has begun completes its range job, and its row
is overwritten by the next frame. Symbols of an earlier frame that are
complete in the FIFO are still processed. Samples that arrive while the
core domain is in reset, and samples at the first two ``core_clk`` edges after
``core_rst_n`` rises, are ignored and counted nowhere.

Transmit points
---------------

The modem mapper sends the 4-bit 16-QAM index of every subcarrier, eight per
beat, eight beats per symbol and 256 beats per frame, on a valid/ready
stream. ``txp_sof`` marks a frame's first beat and ``txp_frame`` carries its
number. A beat is taken on a ``core_clk`` edge at which ``txp_valid`` and
``txp_ready`` are both high. ``txp_ready`` is low while the core domain is in
reset and while the index buffer is full. The buffer holds two symbols'
index sets, each tagged with its frame number and symbol.

.. list-table:: Beats at the port
   :header-rows: 1
   :widths: 40 60

   * - beat
     - outcome
   * - ``txp_sof`` high, no frame open or the open frame complete
     - starts a frame with tag ``txp_frame``, beat 0
   * - ``txp_sof`` high in an open frame before its 256th beat
     - ``STATUS.TXP_ALIGN`` set, the partial index set is dropped and counted
       in ``TXP_DISCARD_COUNT``, and a frame starts with this beat
   * - ``txp_sof`` low in an open frame
     - next beat of the frame
   * - ``txp_sof`` low after the 256th beat of a frame
     - ``STATUS.TXP_ALIGN`` set, beat discarded and counted
   * - ``txp_sof`` low with no frame open (after reset)
     - beat discarded and counted, ``STATUS.TXP_ALIGN`` unchanged

The engine wants the index set of one symbol at a time. Its wanted position
is the first of these that exists:

#. the frame and symbol of the range job in the engine, from the start of its
   load until its reciprocal pass ends,
#. the frame and symbol of the oldest complete symbol in the input FIFO,
#. the next symbol of the running frame,
#. symbol 0 of the frame after the last marker seen, including markers that
   started no frame.

Frame numbers are compared modulo 65,536: a tag ``f`` is behind frame ``F``
when ``(f - F) mod 65536`` is 32,768 or more, and ahead of it when that is 1
to 32,767. The oldest set in the buffer is then treated as follows:

* Its tag is behind the wanted position (an older frame, or the same frame
  and an earlier symbol). It is discarded at once and counted in
  ``TXP_DISCARD_COUNT``.
* Its tag equals the wanted position. It is used by that symbol's reciprocal
  pass and freed when the pass ends.
* Its tag is ahead of the wanted position while a symbol waits for its set.
  The set can never arrive, so the waiting frame is dropped,
  ``STATUS.NO_INDEX`` is set and ``ABANDON_COUNT`` counts it. Its later
  samples are ignored until the next marker.

A symbol whose set has not arrived waits for it, and the input FIFO absorbs
the wait. Before the first marker after reset, nothing is discarded at the
consumer. So after a core reset, overflow or dropped frame, whole frames of
index sets are discarded until the numbers match, and a late index set of a
complete frame is still used. The pairing holds while the two streams are
less than 32,768 frames (4.2 s) apart. The mapper must provide ``txp_sof``
and ``txp_frame`` and should send beats at full rate while ``txp_ready`` is
high, or the first frame after a resynchronization can overflow.

``TXP_DISCARD_COUNT`` adds one for each index set discarded at the consumer,
one for each partial set of one or more beats dropped by a misplaced
``txp_sof``, and one for each beat discarded at the port. ``txp_ready`` is
low at the first three ``core_clk`` edges after ``core_rst_n`` rises and can
be high from the fourth.

Map output
----------

Each complete frame gives one map of 64 range bins by 32 Doppler bins, 2,048
words. Words are sent range bin by range bin, with the Doppler bins of each in
natural order, so word ``32k + d`` is range bin ``k`` and Doppler bin ``d``.
``map_tuser`` is high on word 0 and ``map_tlast`` on word 2047. Maps leave in
the order in which their frames completed. The stream follows AXI4-Stream:
once ``map_tvalid`` is high, it and the word are held until ``map_tready`` is
high. A core reset is the only exception. It lowers ``map_tvalid`` at once,
the map in flight is lost, and the next map starts with ``map_tuser``.

A stalled ``map_tready`` holds back the reuse of the region that the map is
read from. The frame that needs that region then waits at its first symbol,
and a stall long enough to fill the input FIFO drops that frame as an
overflow.

Register port
-------------

The port uses a four-phase handshake on ``ctrl_clk``:

#. The master sets ``reg_write``, ``reg_addr`` and ``reg_wdata`` and raises
   ``reg_req``, with ``reg_ack`` low.
#. The block performs the access in the core domain and raises ``reg_ack``.
   For a read, ``reg_rdata`` holds the value from then until the next read is
   acknowledged.
#. The master lowers ``reg_req``. The request fields must stay stable from
   ``reg_req`` rising until ``reg_ack`` rises.
#. The block lowers ``reg_ack``. A new request can be raised in the cycle
   after ``reg_ack`` is seen low.

At the rated clocks, ``reg_ack`` is first seen high at the sixth ``ctrl_clk``
edge after the one that first sees ``reg_req`` high, and falls at the first
edge that sees ``reg_req`` low. A read returns the register's value at the
start of the core cycle in which the access is performed, and a write takes
effect from the next core cycle. So a read in the cycle that a table commit is
taken returns the old active entry, and an ``ENABLE`` write in the same cycle
as ``smp_sof`` does not act on that marker. A counter or ``STATUS`` bit takes
a marker, sample, beat or map word in the core cycle after the one in which
the port takes it, and the rows of Requests that meet on a counter or status
event refer to that cycle. A write to an unmapped address is ignored and a
read of one returns 0. Both are acknowledged.

Registers
---------

Addresses count 32-bit registers. Reset values are those after a core reset.
Bits that the tables do not name read 0, and writes to them are ignored.

.. list-table::
   :header-rows: 1
   :widths: 12 22 10 16 40

   * - address
     - name
     - access
     - reset
     - contents
   * - 0x00
     - ``ID``
     - RO
     - 0x52445031
     - block identity
   * - 0x01
     - ``CTRL``
     - RW
     - 0x00000001
     - bit 0 ``ENABLE``
   * - 0x02
     - ``STATUS``
     - W1C
     - 0
     - sticky flags, below
   * - 0x03
     - ``STATE``
     - RO
     - 0
     - activity flags, below
   * - 0x04
     - ``FRAME_COUNT``
     - RW
     - 0
     - frames started
   * - 0x05
     - ``MAP_COUNT``
     - RW
     - 0
     - maps whose last word was sent
   * - 0x06
     - ``OVERFLOW_COUNT``
     - RW
     - 0
     - frames dropped by overflow
   * - 0x07
     - ``ABANDON_COUNT``
     - RW
     - 0
     - frames abandoned by a marker or dropped for want of an index set
   * - 0x08
     - ``TXP_DISCARD_COUNT``
     - RW
     - 0
     - index sets and beats discarded
   * - 0x09
     - ``BUSY_CYCLES``
     - RW
     - 0
     - core cycles in which a range or Doppler job runs
   * - 0x0A
     - ``TABLE_COMMIT``
     - RW
     - 0
     - read: bit 0 commit pending; write: 1 in bit 0 commits, 1 in bit 1
       cancels a pending commit
   * - 0x10 to 0x1F
     - ``RECIP_STAGE``
     - RW
     - 16-QAM
     - staging reciprocal table, entry ``addr - 0x10``
   * - 0x20 to 0x2F
     - ``RECIP_ACTIVE``
     - RO
     - 16-QAM
     - active reciprocal table, entry ``addr - 0x20``

.. list-table:: ``STATUS`` bits
   :header-rows: 1
   :widths: 10 24 66

   * - bit
     - name
     - set when
   * - 0
     - ``OVERFLOW``
     - a sample finds the input FIFO full
   * - 1
     - ``ABANDONED``
     - ``smp_sof`` arrives before a frame's 2,560th sample
   * - 2
     - ``TXP_ALIGN``
     - ``txp_sof`` is misplaced or missing
   * - 3
     - ``NO_INDEX``
     - a frame is dropped because its index set is behind the buffer's
   * - 4
     - ``TABLE_LOCKED``
     - a ``RECIP_STAGE`` write arrives while a commit is pending

.. list-table:: ``STATE`` bits
   :header-rows: 1
   :widths: 10 24 66

   * - bit
     - name
     - high
   * - 0
     - engine busy
     - while a range or Doppler job runs, in the cycles that ``BUSY_CYCLES``
       counts
   * - 1
     - frame running
     - from a frame's marker to its 2,560th sample or its drop
   * - 2
     - region being filled
     - from the start of a frame's symbol-0 range job until its last row is
       written or the frame is dropped
   * - 3
     - map being sent
     - from the first bank read of a map until its last word is sent

Counters are 32 bits wide and wrap. A write of any value clears a counter.
When an event falls in the same core cycle as that write, the counter reads
1 afterwards. A write of 1 clears a ``STATUS`` bit, and when the bit's event
falls in the same cycle, the bit stays set.

Reciprocal table
----------------

Entry ``i`` holds the reciprocal of the 16-QAM point of index ``i`` in Q4.12,
real part in bits 15:0 and imaginary part in bits 31:16. The index maps to a
point by Gray code on each axis: bits 1:0 give I and bits 3:2 give Q, with 00,
01, 11 and 10 meaning -3, -1, +1 and +3. The reset value of each entry is
``1/p`` rounded half to even in Q4.12.

Software writes new values to ``RECIP_STAGE`` and then writes 1 to bit 0 of
``TABLE_COMMIT``, whose bit 0 reads 1 while the commit is pending. When the
range job of a frame's symbol 0 starts with a commit pending, the active copy
is loaded from the staging copy and the bit clears. Every frame therefore uses
one complete table. A ``RECIP_STAGE`` write while a commit is pending is
ignored and sets ``STATUS.TABLE_LOCKED``. A write of 1 to bit 1 cancels a
pending commit, and wins over bit 0 in the same write. A commit written while
one is pending changes nothing.

Reset of one domain
-------------------

Each reset is asserted asynchronously and released through a two-stage
synchronizer on its own clock, except in ``scan_mode``.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - reset
     - outcome
   * - ``core_rst_n``
     - Every core register returns to its reset value: FIFO and index buffer
       empty, engine idle, region 0 next to fill, counters and status 0,
       both tables at the 16-QAM reciprocals. SRAM contents are kept but are
       not used again. While the reset lasts, ``txp_ready`` and ``map_tvalid``
       are low, samples are ignored and no register access is performed.
   * - ``ctrl_rst_n``
     - ``reg_ack`` is low while the reset lasts, and ``reg_rdata`` is 0 from
       the reset until the next read is acknowledged. The core domain runs
       on.

A register access meets a reset as follows. The request fields and the
core's read data register have no reset and load only when an access starts,
so a reset can end an access but never alter its address or data.

* Core reset. The control side holds its request across the crossing until
  it sees the core's acknowledge. The core reset also clears the control
  side's acknowledge synchronizer at once, so an acknowledge that was on its
  way is lost. An access that the control side has not seen acknowledged
  when the core reset is asserted is performed by the core after its reset
  ends, on the reset register state, and is acknowledged once, with read
  data from that access. An access that the control side has seen
  acknowledged is complete, with the read value from before the reset. Its
  ``reg_ack`` follows one ``ctrl_clk`` cycle later and can therefore rise in
  the first cycle of a core reset. No other access is acknowledged while the
  core domain is in reset.
* Control reset. The request across the crossing falls. An access that the
  core has already seen is performed without an acknowledge, and one that it
  has not seen is dropped. After the reset the control side starts a new
  access only once it has seen the core's acknowledge low. A ``reg_req``
  that is high when the reset ends is taken as a new access.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - requests
     - outcome
   * - ``RECIP_STAGE`` write and a symbol-0 range job starting in the same cycle
     - with a commit pending the write is ignored and ``TABLE_LOCKED`` set,
       otherwise the write lands in staging and the active copy is unchanged
   * - ``TABLE_COMMIT`` write and a symbol-0 range job in the same cycle
     - the commit is taken for the next frame
   * - ``TABLE_COMMIT`` or ``RECIP_ACTIVE`` read in the cycle a commit is taken
     - the value before the load
   * - ``ENABLE`` write and ``smp_sof`` in the same cycle
     - the marker sees the old ``ENABLE``
   * - sample into a full FIFO in a load's last cycle
     - overflow, see Samples
   * - ``STATUS`` write of 1 and the bit's event in the same cycle
     - the bit stays set
   * - counter write and its event in the same cycle
     - the counter reads 1
   * - counter read while it counts
     - the value at the core cycle of the access
   * - ``smp_sof`` in mid-frame
     - the running frame is abandoned, see Samples
   * - ``txp_sof`` misplaced or missing
     - see Transmit points
   * - FIFO overflow during a ``map_tready`` stall
     - the frame waiting for the region is dropped
   * - ``ENABLE`` cleared in mid-frame
     - the running frame completes, later markers are ignored
   * - sample at the first or second ``core_clk`` edge after ``core_rst_n``
       rises
     - the sample is ignored, see Samples
