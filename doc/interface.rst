=====================
Farsund-WQS Interface
=====================

Farsund-WQS connects to the PCIe DMA block on its north edge, to the FC
protocol engine on its south edge and to the fabric's AHB-Lite bus, test and
BIST control on its west edge. Every core-side port is synchronous to
``clk`` and every AHB port to ``hclk``. Handshakes follow the AXI rules on
every valid and ready pair: a valid once asserted holds, with its data, until
the cycle in which ready is also high. The block's ready outputs are
registered and never depend on the valid in the same cycle.

The block's architecture, resets and the first cycle in which each port
accepts a transfer after a reset are given in the Farsund-WQS Specification
(sections Resets and Initialization sweep).


Ports
=====

The top module ``wqs`` has one parameter, ``LANES`` (default 4, accepted 2 to
6).

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 66

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - core clock, 1.05 GHz
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, asynchronous at the pin, which also holds
       every valid and ready output of the core links low while it is low
   * - ``hclk``
     - in
     - 1
     - fabric clock, 400 MHz
   * - ``hresetn``
     - in
     - 1
     - fabric reset, active low, asynchronous at the pin

Doorbell link
-------------

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 66

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``db_valid``
     - in
     - 1
     - beat valid
   * - ``db_ready``
     - out
     - 1
     - beat accepted
   * - ``db_data``
     - in
     - 32
     - offset beat, then value beat (see `Doorbell`_)

AXI4 read master
----------------

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 66

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``rm_arvalid``, ``rm_arready``
     - out, in
     - 1
     - read address handshake
   * - ``rm_araddr``
     - out
     - 64
     - entry address, 64-byte aligned
   * - ``rm_arid``
     - out
     - 8
     - tracker record (see `AXI use`_)
   * - ``rm_arlen``
     - out
     - 8
     - always 1 (two beats)
   * - ``rm_arsize``
     - out
     - 3
     - always 5 (32 bytes)
   * - ``rm_arburst``
     - out
     - 2
     - always 1 (INCR)
   * - ``rm_rvalid``, ``rm_rready``
     - in, out
     - 1
     - read data handshake
   * - ``rm_rdata``
     - in
     - 256
     - read data, ``rm_rdata[7:0]`` is the lowest byte of the beat
   * - ``rm_rid``
     - in
     - 8
     - read ID
   * - ``rm_rresp``
     - in
     - 2
     - read response
   * - ``rm_rlast``
     - in
     - 1
     - last beat of the read

AXI4 write master
-----------------

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 66

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``wm_awvalid``, ``wm_awready``
     - out, in
     - 1
     - write address handshake
   * - ``wm_awaddr``
     - out
     - 64
     - CQ slot address, 16-byte aligned
   * - ``wm_awid``
     - out
     - 3
     - number of the lane that posts the entry
   * - ``wm_awlen``
     - out
     - 8
     - always 0 (one beat)
   * - ``wm_awsize``
     - out
     - 3
     - always 4 (16 bytes)
   * - ``wm_awburst``
     - out
     - 2
     - always 1 (INCR)
   * - ``wm_wvalid``, ``wm_wready``
     - out, in
     - 1
     - write data handshake
   * - ``wm_wdata``
     - out
     - 256
     - the entry, repeated in both halves
   * - ``wm_wstrb``
     - out
     - 32
     - sixteen ones in the half that ``wm_awaddr[4]`` selects
   * - ``wm_wlast``
     - out
     - 1
     - always 1
   * - ``wm_bvalid``, ``wm_bready``
     - in, out
     - 1
     - write response handshake
   * - ``wm_bid``
     - in
     - 3
     - write ID
   * - ``wm_bresp``
     - in
     - 2
     - write response

Interrupt messages
------------------

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 66

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``irq_valid``, ``irq_ready``
     - out, in
     - 1
     - one message per interrupt
   * - ``irq_function``
     - out
     - 7
     - function of the CQ
   * - ``irq_vector``
     - out
     - 11
     - interrupt vector from the CQ context

The PCIe DMA block owns the MSI-X tables and turns each message into the
function's interrupt.

Entry delivery
--------------

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 66

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``wqe_valid``, ``wqe_ready``
     - out, in
     - 1
     - beat handshake, two beats per entry
   * - ``wqe_data``
     - out
     - 256
     - entry bytes 0 to 31 on the first beat, 32 to 63 on the second
   * - ``wqe_last``
     - out
     - 1
     - second beat
   * - ``wqe_xid``
     - out
     - 12
     - exchange ID, equal on both beats
   * - ``wqe_function``
     - out
     - 7
     - function of the entry's queue, equal on both beats
   * - ``wqe_queue``
     - out
     - 3
     - queue within the function, equal on both beats

Completion link
---------------

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 66

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``cpl_valid``, ``cpl_ready``
     - in, out
     - 1
     - one beat per completion
   * - ``cpl_data``
     - in
     - 128
     - completion entry, ``cpl_data[7:0]`` is byte 0
   * - ``cpl_xid``
     - in
     - 12
     - exchange ID being completed

AHB-Lite slave
--------------

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 66

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``ahb_hsel``
     - in
     - 1
     - slave select
   * - ``ahb_haddr``
     - in
     - 16
     - byte address inside the block
   * - ``ahb_htrans``
     - in
     - 2
     - transfer type
   * - ``ahb_hwrite``
     - in
     - 1
     - write
   * - ``ahb_hsize``
     - in
     - 3
     - only 2 (32 bits) is legal
   * - ``ahb_hwdata``
     - in
     - 32
     - write data
   * - ``ahb_hready``
     - in
     - 1
     - bus ready
   * - ``ahb_hrdata``
     - out
     - 32
     - read data
   * - ``ahb_hreadyout``
     - out
     - 1
     - slave ready, low during wait states
   * - ``ahb_hresp``
     - out
     - 1
     - ERROR when 1

Test and BIST
-------------

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 66

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``scan_in``
     - in
     - 16
     - scan chain inputs, connected when the chains are stitched
   * - ``scan_out``
     - out
     - 16
     - scan chain outputs, tied low until the chains are stitched
   * - ``scan_en``
     - in
     - 1
     - scan shift enable and test enable of every clock gate
   * - ``test_mode``
     - in
     - 1
     - scan test, reset synchronizers bypassed
   * - ``bist_en``
     - in
     - 1
     - memory BIST mode, functional ports held off; static, changed only
       as Scan and Memory BIST, Protocol, gives, and synchronized inside
   * - ``bist_start``
     - in
     - 1
     - a rising edge starts a run (clk)
   * - ``bist_done``
     - out
     - 1
     - run finished (clk)
   * - ``bist_fail``
     - out
     - 1
     - at least one macro failed (clk)


Data formats
============

All multi-byte fields are little endian. A queue is named by its index
*q* = {function[6:0], queue[2:0]}. Ring indices (head and tail) are stored
masked to the ring size, 2^``size_log2`` entries, so every index arithmetic
below is modulo the size.

Doorbell
--------

A doorbell is two beats on ``db_``: the offset and then the value.

.. list-table:: Offset beat
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 31:14
     - must be 0
   * - 13
     - kind: 0 SQ tail, 1 CQ head
   * - 12:6
     - function (0 to 127)
   * - 5:3
     - queue (0 to 7)
   * - 2:0
     - must be 0

.. list-table:: Value beat
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 31:16
     - ignored
   * - 15:0
     - new tail (SQ) or new head (CQ), masked to the ring size

A doorbell whose offset has any of bits 31:14 or 2:0 set is dropped after both
beats are taken. The two beats of a doorbell need not be in consecutive
cycles.

SQ context
----------

.. list-table:: SQ context word (CTX target 0, 128 bits)
   :header-rows: 1
   :widths: 12 18 70

   * - Bits
     - Field
     - Meaning and owner
   * - 63:0
     - base
     - ring base address in host memory, bits 5:0 read as 0 (software)
   * - 79:64
     - head
     - next entry to fetch (hardware, software while the queue is disabled)
   * - 95:80
     - tail
     - one past the last entry rung (tail doorbell)
   * - 100:96
     - size_log2
     - ring size 2^size_log2 entries, 1 to 16 (software)
   * - 101
     - enable
     - queue enabled (software, cleared by the sweep and by a read error)
   * - 102
     - error
     - a read error was seen (hardware sets, software clears)
   * - 119:103
     - credit
     - free CQ slots not yet claimed (software sets, a fetch takes 1, a CQ
       head doorbell and a read error return)
   * - 127:120
     - reserved
     - read as 0

A queue is pending when enable is 1, error is 0 and head differs from tail.
It has room when credit is above 0. The arbiter considers only queues that
are pending and have room. The entry at index *i* is read from
base + *i* x 64.

CQ context
----------

.. list-table:: CQ context word (CTX target 1, 128 bits)
   :header-rows: 1
   :widths: 12 18 70

   * - Bits
     - Field
     - Meaning and owner
   * - 63:0
     - base
     - ring base address, bits 3:0 read as 0 (software)
   * - 79:64
     - tail
     - next slot to write (hardware)
   * - 95:80
     - head
     - next slot the host will consume (CQ head doorbell)
   * - 100:96
     - size_log2
     - ring size 2^size_log2 slots, 1 to 16 (software)
   * - 101
     - enable
     - queue enabled (software, cleared by the sweep)
   * - 102
     - phase
     - tag written into bit 127 of the next entry, inverted each time tail
       wraps to 0 (software sets 1 at setup)
   * - 103
     - error
     - a write error was seen and the CQ is stopped (hardware sets, software
       clears)
   * - 114:104
     - vector
     - interrupt vector (software)
   * - 115
     - interrupt enable
     - interrupts of this CQ are sent (software)
   * - 127:116
     - reserved
     - read as 0

Slot *i* lies at base + *i* x 16. The CQ is full when (tail + 1) mod size
equals head, so a CQ holds one entry less than its size.

Function state
--------------

.. list-table:: Function state A (CTX target 2, 64 bits, index = function)
   :header-rows: 1
   :widths: 12 18 70

   * - Bits
     - Field
     - Meaning and owner
   * - 12:0
     - quota
     - exchanges allowed in flight, 0 blocks the function (software)
   * - 25:13
     - outstanding
     - grants not yet returned (hardware, a software write keeps it)
   * - 63:26
     - reserved
     - read as 0

.. list-table:: Function state B (CTX target 3, 64 bits, index = function)
   :header-rows: 1
   :widths: 12 18 70

   * - Bits
     - Field
     - Meaning and owner
   * - 3:0
     - weight_log2
     - quantum = 2^weight_log2 units of 64 bytes (software)
   * - 27:4
     - deficit
     - signed, in 64-byte units, saturating at -2^23 (hardware)
   * - 43:28
     - last round
     - arbiter round of the last replenish (hardware)
   * - 63:44
     - reserved
     - read as 0

A software write of B sets the weight and resets the deficit to the new
quantum. The charge of an entry is max(1, ceil(length / 64)) units, saturated
at 2^22, where the length is bytes 8 to 11 of the entry. A read error charges
1 unit. Hardware also refreshes the B word of one function every 64 rounds, so
each function's deficit is replenished and its last round set to ``ROUND`` at
least every 8,192 rounds, with no entry charged. A read of B can therefore show
a later last round and a larger deficit than the function's last charge left.

The outstanding field read over AHB is the grants less every return, owed
returns of void grants included, so it counts the exchanges in flight and the
grants not yet sent as reads.

Moderation word
---------------

.. list-table:: Moderation word (CTX target 4, 32 bits, index = q)
   :header-rows: 1
   :widths: 12 22 66

   * - Bits
     - Field
     - Meaning and owner
   * - 7:0
     - count threshold
     - completions per interrupt, 0 and 1 both mean every completion
       (software)
   * - 15:8
     - timer threshold
     - in units of 256 clk cycles, 0 disables the timer (software)
   * - 23:16
     - pending count
     - completions counted since the last interrupt (hardware)
   * - 31:24
     - timer
     - deadline of the timer, set when the first completion after an
       interrupt is counted (hardware)

A completion is counted when its write has returned OKAY. An interrupt is due
when the pending count reaches the count threshold, or when the pending count
is above 0 and the timer of a nonzero timer threshold expires. Both counts
then clear. The message is sent only when the CQ's interrupt enable is set,
and with the enable clear the counts still run and clear when an interrupt is
due. Its ``irq_function`` is the function of *q* and its ``irq_vector`` the
CQ's vector.

The timer starts when the first completion after an interrupt is counted.
That update reads the timer threshold and writes a deadline into the timer
field, counted on a free-running time base in units of 256 clk cycles for
thresholds 1 to 127 and of 512 cycles for thresholds 128 to 255. The deadline
is rounded up, so at least threshold x 256 cycles pass before it expires. A
timer sweep visits the 1,024 moderation words in turn and sends the timer
interrupt of a word with completions pending at its first visit after the
deadline. The sweep uses the free cycles of the moderation updater, and
after three cycles without a visit it is served ahead of count updates and
configuration accesses, so every word is visited at least once in 7,168
cycles whatever the completion load.

The timer interrupt is timed from the write response (``wm_bvalid`` and
``wm_bready`` high, ``wm_bresp`` OKAY) of the first completion that it counts
to the cycle in which its message is taken on ``irq_`` (``irq_valid`` and
``irq_ready`` high). While ``irq_ready`` is held high it comes within the
window below under any completion load and any change of load.

.. list-table:: Timer interrupt window, in clk cycles after the write response
   :header-rows: 1
   :widths: 30 35 35

   * - Timer threshold
     - Earliest
     - Latest
   * - 1 to 127
     - threshold x 256
     - threshold x 256 + 7,680
   * - 128 to 255
     - threshold x 256
     - threshold x 256 + 8,192

The earliest time holds whatever the load and ``irq_ready`` do. Cycles in
which ``irq_ready`` is low hold back both the count updates and the messages,
and they add to the latest time. A visit that finds two timer interrupts
already waiting for their vector lookup leaves the word due and sends it at
the next visit, which can add up to 7,168 cycles each time. This happens when
``irq_ready`` has kept the interrupt queue full, or when many CQs expire
together.

The deadline is fixed when the first completion is counted. A write of the
word with the pending count at 0, as software normally makes it, starts the
counts afresh. A write that leaves the pending count above 0 takes the
written timer field as the deadline.

A read error on an SQ and a write error on a CQ each send one interrupt on
that CQ's vector, if its interrupt enable is set, without changing the
moderation counts. For a read error, these actions take place when the
failed entry reaches the head of its lane, after the lane's earlier entries
have been delivered, and entries of the queue fetched until then are
delivered.

Work-queue entry
----------------

An entry is 64 bytes, read as two 32-byte beats, with byte 0 in
``rm_rdata[7:0]`` of the first beat. The block reads only the transfer length
in bytes 8 to 11, for the deficit charge. The entry is delivered unchanged on
``wqe_``, the first beat carrying bytes 0 to 31.

Completion entry
----------------

A completion is one 16-byte beat on ``cpl_``. The entry written to the CQ is
``{phase, cpl_data[126:0]}``, with bit 127 replaced by the CQ's phase tag.
It travels in both halves of ``wm_wdata``, and ``wm_wstrb`` enables bytes 0
to 15 when ``wm_awaddr[4]`` is 0 and bytes 16 to 31 when it is 1.


AXI use
=======

Reads
-----

Every read fetches one entry: ``rm_arlen`` = 1, ``rm_arsize`` = 5 and INCR, at
a 64-byte aligned address that never crosses a 4 KB boundary. The ARID is
{tracker row[5:0], record[1:0]} with record 0 to 2, so IDs whose low two bits
are 3 never appear. An ARID is used by one read at a time and is reused only
after the last beat of its read has been taken, so up to 192 reads can be in
flight. At most one AR is sent every two cycles, the rate of the grants. Beats
of different reads may return in any order and interleaved. The slave must
return the two beats of one read in order, with ``rm_rlast`` on the second.
``rm_rready`` is high outside reset, sweep and BIST, so the block never holds
back read data.

An ``rm_rresp`` other than OKAY on either beat is a read error for that entry,
which is not delivered. Entries of the same queue read before the error
disabled the queue are still delivered, so queue order holds with the failed
entry as the only gap. A beat whose ARID has no read in flight is dropped,
counted in ``STALE_COUNT`` and flagged in ``ERROR`` bit 2.

Writes
------

Every write posts one completion: ``wm_awlen`` = 0, ``wm_awsize`` = 4 and
INCR, at the 16-byte slot address, with one W beat and ``wm_wlast`` = 1. The
AWID is the lane number, so writes with one AWID come from one lane. A lane
may have several writes in flight, and the W beats follow the order of the
AW requests. The slave must return B responses in order for each AWID, as
AXI requires, and may order them freely across AWIDs. ``wm_bready`` is high
outside reset, sweep and BIST.

A ``wm_bresp`` other than OKAY is a write error for that entry.

The AXI signals that are not ports (cache, protection, lock, QoS, region,
user) are tied by the neighbour.


Registers
=========

Every register is 32 bits at a word-aligned byte address. Only aligned 32-bit
transfers are legal, and any other size or an unaligned address ends with a
two-cycle ERROR response. Reads of an address not listed return 0, and writes
to it are ignored with OKAY. Registers of the core domain, and every context
command, cross into the core through the configuration crossing. Such an access
holds ``ahb_hreadyout`` low until the core has answered. It ends with ERROR
while the core is in reset, and a context command also ends with ERROR while
the sweep runs or ``bist_en`` is 1. The core registers are served during BIST
and during the sweep, so the BIST results can be read while ``bist_en`` is
still 1. ``ahb_htrans`` BUSY is taken as IDLE, and SEQ as NONSEQ.

.. list-table:: Register map
   :header-rows: 1
   :widths: 14 17 9 10 50

   * - Address
     - Name
     - Access
     - Domain
     - Content
   * - 0x000
     - ``ID``
     - RO
     - hclk
     - 0x0057_5153
   * - 0x004
     - ``CONFIG``
     - RO
     - hclk
     - build parameters
   * - 0x008
     - ``STATUS``
     - RO
     - hclk
     - reset, sweep, idle and BIST state, synchronized into hclk
   * - 0x00C
     - ``CONTROL``
     - RW
     - core
     - run and quiesce
   * - 0x010
     - ``ERROR``
     - RW1C
     - core
     - sticky error flags
   * - 0x014
     - ``STALE_COUNT``
     - RO
     - core
     - R beats dropped without a record
   * - 0x018
     - ``BADXID_COUNT``
     - RO
     - core
     - completions dropped for an unallocated ID
   * - 0x01C
     - ``CQDROP_COUNT``
     - RO
     - core
     - completions dropped for their CQ
   * - 0x020
     - ``ROUND``
     - RO
     - core
     - arbiter round
   * - 0x024
     - ``BIST_PASS``
     - RO
     - core
     - bit *i* set when macro *i* passed
   * - 0x028
     - ``BIST_FAIL``
     - RO
     - core
     - bit *i* set when macro *i* failed
   * - 0x02C
     - ``BIST_PASS_HI``
     - RO
     - core
     - bit *i* set when macro 32 + *i* passed
   * - 0x030
     - ``CTX_SELECT``
     - RW
     - hclk
     - context index and target
   * - 0x034
     - ``CTX_COMMAND``
     - WO
     - hclk to core
     - starts a context read or write
   * - 0x038
     - ``BIST_FAIL_HI``
     - RO
     - core
     - bit *i* set when macro 32 + *i* failed
   * - 0x040 to 0x04C
     - ``CTX_DATA0`` to ``CTX_DATA3``
     - RW
     - hclk
     - 128-bit context word, ``CTX_DATA0`` holds bits 31:0

Register fields
---------------

.. list-table::
   :header-rows: 1
   :widths: 18 10 14 58

   * - Register
     - Bits
     - Field
     - Meaning
   * - ``CONFIG``
     - 3:0
     - lanes
     - value of ``LANES``
   * - ``CONFIG``
     - 15:8
     - macros
     - number of macros, 19 + 3 x ``LANES``
   * - ``STATUS``
     - 0
     - core reset
     - the core is in reset
   * - ``STATUS``
     - 1
     - init done
     - the sweep has finished since the last core reset or BIST
   * - ``STATUS``
     - 2
     - idle
     - quiesce is set and the block is idle
   * - ``STATUS``
     - 3
     - bist done
     - the last BIST run has finished
   * - ``STATUS``
     - 4
     - bist fail
     - the last BIST run found a failing macro
   * - ``CONTROL``
     - 0
     - run
     - grants enabled, 0 after a core reset
   * - ``CONTROL``
     - 1
     - quiesce
     - stop grants and doorbells and drain, 0 after a core reset
   * - ``ERROR``
     - 0
     - rerr
     - a read error was seen
   * - ``ERROR``
     - 1
     - berr
     - a write error was seen
   * - ``ERROR``
     - 2
     - stale
     - an R beat without a record was dropped
   * - ``ERROR``
     - 3
     - badxid
     - a completion with an unallocated ID was dropped
   * - ``ERROR``
     - 4
     - cqdrop
     - a completion was dropped for its CQ
   * - ``STALE_COUNT``, ``BADXID_COUNT``, ``CQDROP_COUNT``
     - 15:0
     - count
     - saturating at 65,535, cleared by the core reset
   * - ``ROUND``
     - 15:0
     - round
     - current arbiter round
   * - ``CTX_SELECT``
     - 9:0
     - index
     - queue index *q* for targets 0, 1 and 4, function for targets 2 and 3
   * - ``CTX_SELECT``
     - 18:16
     - target
     - 0 SQ context, 1 CQ context, 2 function state A, 3 function state B,
       4 moderation, 5 to 7 reserved
   * - ``CTX_COMMAND``
     - 1:0
     - command
     - 1 reads the selected word into ``CTX_DATA``, 2 writes ``CTX_DATA``
       to it, any other value is ignored

Writing 1 to an ``ERROR`` bit clears it, and an event in the same cycle sets
it again. The ``STATUS`` bits pass through two hclk flops, so they follow the
core by two or three hclk cycles. BIST done and fail pass through three, so
that they change together, and follow by three or four.

BIST and the sweep after it keep ``CONTROL``, ``ERROR`` and the counters, and
restart ``ROUND`` at 0.

Context access
--------------

Software selects a word in ``CTX_SELECT``, and for a write fills
``CTX_DATA0`` to ``CTX_DATA3`` first. Writing ``CTX_COMMAND`` then holds the
AHB transfer in wait states until the core has carried out the command, so
the next transfer sees its result. A command to a reserved target ends with
ERROR and has no effect, and so does a read that fails, which leaves
``CTX_DATA`` unchanged. A 64-bit word uses ``CTX_DATA0`` and
``CTX_DATA1``, and a 32-bit word uses ``CTX_DATA0``. The other data registers
are ignored on a write and read as 0 after a read. A context read returns the
word's current value, with every update in flight and every cached change
included.

BIST results
------------

``BIST_PASS`` and ``BIST_FAIL`` carry one bit per macro, numbered as below,
and ``BIST_PASS_HI`` and ``BIST_FAIL_HI`` carry macros 32 and up, which exist
only at five and six lanes (they read 0 at four lanes or fewer).
Both bits of a macro are 0 from the core reset and from the start of a run
until the run has finished, and they keep their value through the sweep.

.. list-table::
   :header-rows: 1
   :widths: 22 50 28

   * - Bits
     - Macros
     - BIST group
   * - 0 to 3
     - SQ context banks 0 to 3
     - 0, fetch control
   * - 4, 5
     - doorbell FIFOs, tail then head
     - 0
   * - 6, 7
     - function state A, B
     - 0
   * - 8
     - tracker
     - 0
   * - 9 + 3 *l* to 11 + 3 *l*
     - lane *l*: entry buffer low, entry buffer high, staging
     - 1 for lanes 0 and 1, 2 for lanes 2 and up
   * - 9 + 3 ``LANES`` and the next
     - exchange-ID banks 0, 1
     - 3, completion
   * - the next four
     - CQ context banks 0 to 3
     - 3
   * - the next four
     - moderation banks 0 to 3
     - 3

At four lanes bits 0 to 8 belong to fetch control, 9 to 20 to the lanes,
21 and 22 to the exchange-ID banks, 23 to 26 to the CQ context and 27 to 30
to the moderation memory.


Requests that meet
==================

The rules below give the outcome wherever two requests can meet on one
queue, one ID or one register. Requests that touch one context row are
served by the row's bank controller one after the other. Each works on the
result of the one before, and the order of that bank is the order that the
rules refer to.

Doorbell and fetch on one queue
-------------------------------

A tail doorbell writes the tail and a grant's head read advances the head
and takes one credit. Neither overwrites the other's field, whatever cycles
they meet in. Each index from the head up to the last tail written is
fetched once, in ring order, and delivered once. A grant that reaches the
queue before the doorbell that filled it finds the queue empty and is void.
Two grants to one queue in consecutive frames read consecutive indices.
A later tail doorbell replaces an earlier one, so the last value written
counts. Software moves the tail forward only and never past the last slot
before the head.

Doorbell for a disabled queue
-----------------------------

A tail doorbell for an SQ that is disabled or in error writes the tail and
fetches nothing. The queue becomes pending when software enables it with
head different from tail. A grant picked before a disable takes effect, and
reaching the queue after it, is void. Reads already sent complete and their
entries are delivered. A head doorbell for a disabled CQ writes the head and
returns credit as for an enabled one.

A queue whose context words have not been written since power-up or BIST is
disabled, because the sweep clears the enable bit of every SQ and CQ row.
Any guest can ring such a queue, and a testbench sees the following:

- ``db_ready`` follows the room in the doorbell FIFOs as for any other
  doorbell, and both beats are taken. It does not become unknown in
  four-state simulation.
- Nothing follows on ``rm_``, ``wqe_``, ``wm_`` or ``irq_``, and no counter
  or ``ERROR`` bit changes.
- A tail doorbell writes the SQ row's tail, masked to the size that the row
  holds. A head doorbell writes the CQ row's head the same way and adds
  (new head - old head) mod size, reckoned from the row's old head and size,
  to the paired SQ's credit. These fields are arbitrary until software
  writes the words, and software writes every field, the credit included,
  when it sets up the pair.

Completions of one queue from several lanes
-------------------------------------------

Completions of one CQ take their slots in the order in which they are
accepted on ``cpl_``, whichever lanes delivered their entries. The *k*-th
completion accepted for a CQ, counting only those not dropped, goes to slot
(tail + *k*) mod size, where tail is the CQ's tail before the first, and the
phase tag inverts at each wrap to slot 0. Every slot is written once per
lap. Writes of different lanes carry different AWIDs and may reach host
memory in any order. An interrupt is sent only after the B responses of the
completions it counts, while writes of other lanes to earlier slots may
still be in flight. The host therefore finds the new entries by their phase
tag.

Head doorbell during posting
----------------------------

A CQ head doorbell and the slot allocations of that CQ meet in its bank
controller. The full check of an allocation uses the head as it stands at the
allocation's place in the order, and the doorbell returns (new head - old
head) mod size credit to the paired SQ, with the old head taken at the
doorbell's own place. A head doorbell never changes tail or phase. As long
as the SQ's credit was set to no more than the CQ's size less one, every
fetched entry has a free slot, so no completion finds its CQ full, whatever
cycles the head doorbells arrive in.

Completion for a full or disabled CQ
------------------------------------

A completion whose CQ is disabled, in error or full still frees its exchange
ID and returns the function's outstanding count. The entry is not written, no
credit is returned and no interrupt is counted. ``CQDROP_COUNT`` is
incremented and ``ERROR`` bit 4 is set. Because the CQ is disabled, stopped
or misconfigured, software sets the SQ's credit again when it repairs the
queue pair.

Same exchange ID freed twice
----------------------------

The first completion frees the ID. A second completion with the same ID,
while the ID is not allocated, is dropped: nothing is written, no count is
returned, ``BADXID_COUNT`` is incremented and ``ERROR`` bit 3 is set. Freed
IDs are handed out first, so an ID can be allocated again within a few
cycles. A second completion that arrives after the ID has been given to a new
exchange is taken as that exchange's completion, which the block cannot
tell apart. The FC engine must therefore return each ID once.

AHB writes during traffic
-------------------------

A context write is one read-modify-write in its bank's order. After it the
row holds the value of ``CTX_DATA``, except bits that read as 0 and the
hardware fields listed below. Requests ordered before it are overwritten and
requests after it apply to the new value.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Target
     - Outcome of a write during traffic
   * - SQ context
     - Every field takes the written value, with head and tail masked to
       the ring size, so a doorbell or head advance ordered just before the
       write is lost. To change a live queue,
       software writes it with enable 0, waits until its reads have been
       delivered, and writes the new context.
   * - CQ context
     - Every field takes the written value, with head and tail masked to
       the ring size. Software writes a CQ only while
       its SQ is disabled and no completion of the pair is outstanding. A
       completion taken on ``cpl_`` is outstanding until it is written or
       counted in ``CQDROP_COUNT``, which software can learn only from
       ``STATUS.idle`` under quiesce.
   * - Function state A
     - The write takes one slot of the function-state side stream, ahead of
       waiting returns. The quota applies from the next grant and the
       outstanding count is kept. A function above a lowered quota is skipped
       until returns bring it below.
   * - Function state B
     - The write takes one slot of the function-state side stream, ahead of
       waiting charges. The weight applies from the next grant, the deficit
       restarts at the new quantum and the last round is set to the current
       round. Charges after the write apply to the new deficit.
   * - Moderation
     - Every field takes the written value, the pending count and the timer
       included, and applies from the next update of that CQ. Software
       normally writes both counts as 0.

Reset during an AHB access
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Core reset during an access to a core register or a context command,
       or a sweep or BIST starting during a context command
     - The access ends with ERROR, or with OKAY when BIST starts while the
       answer crosses back, and a write may or may not have taken effect.
       Core registers return to their reset values after a core reset, and
       the sweep clears the enable bits of every context and the outstanding
       counts and deficits, so software rewrites what it needs.
   * - Access to a core register while the core is in reset, or context
       command while the core is in reset, sweeping or in BIST
     - ERROR, with no effect in the core.
   * - Access to an hclk-side register during a core reset
     - Completes normally.
   * - Fabric reset during an access
     - No transfer is taken while ``hrst`` is asserted. A transfer that was
       open when the reset came, or whose address phase is sampled while
       ``hrst`` is still asserted, ends with the two-cycle ERROR response, and
       otherwise ``ahb_hreadyout`` stays 1. A core register access or context
       command already taken by the core completes there and its read data is
       dropped, and one not yet taken never happens (see below).
       ``CTX_SELECT`` and ``CTX_DATA`` are cleared, so software reads the word
       back to learn the outcome.
   * - Fabric reset alone
     - Traffic in the core continues unaffected.

The core takes a core register access or context command once the request,
after its two-flop synchronizer, has been high for five clk cycles. The
request is raised at the third rising hclk edge after the address phase, or
later while the core is still withdrawing its answer to the previous access,
and a fabric reset drops it at the third rising hclk edge after ``hresetn``
falls. An access is therefore never taken when ``hresetn`` is low at the
second rising hclk edge after its address phase.

Quiesce
-------

Setting ``CONTROL.quiesce`` stops new grants at the next frame. If the
doorbell link has taken the first beat of a pair, it takes the second, and it
then holds ``db_ready`` low until quiesce is cleared or the core is reset.
Grants and deliveries already started complete. ``STATUS.idle`` sets when
the conditions that the Farsund-WQS Specification lists (section Reset of one
domain alone) all hold, including the return of every exchange ID and the
timer interrupt of every moderation word with a pending count and a nonzero
timer threshold. It can therefore follow the last completion by up to the
latest time of the timer interrupt window (Moderation word).


Partition interfaces
====================

Inside ``wqs`` the fetch-control partition (``fetch_ctrl``) and the exchange
partition (``exchange_ctrl``) exchange the messages below, and the
infrastructure at the top reaches both over the configuration bus. Every
message with a ready follows the same valid and ready rule as the ports.

Configuration bus
-----------------

.. list-table::
   :header-rows: 1
   :widths: 24 10 66

   * - Signal
     - Width
     - Meaning
   * - ``cfg_valid``
     - 1
     - request, held until the target's done cycle
   * - ``cfg_write``
     - 1
     - write when 1, read when 0
   * - ``cfg_target``
     - 3
     - 0 SQ context, 1 CQ context, 2 function state A, 3 function state B,
       4 moderation, 5 core registers
   * - ``cfg_index``
     - 10
     - queue or function index, or the register's word address (byte
       address divided by 4) for target 5
   * - ``cfg_wdata``
     - 128
     - write data
   * - ``cfg_done_T``
     - 1
     - one-cycle answer of target *T*
   * - ``cfg_rdata_T``
     - 128
     - read data of target *T*, valid with its done

``cfg_valid`` and the request fields hold until the cycle in which the
addressed target raises its done, and ``cfg_valid`` falls at the clock edge
that ends that cycle. A target answers once for each rise of ``cfg_valid``
and ignores ``cfg_valid`` in its own done cycle. ``cfg_valid`` stays low for
at least four cycles between two requests. Targets 0, 2 and 3 are in the
fetch partition, 1 and 4 in the exchange partition and 5 in ``core_regs``.

Messages between the partitions
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 34 14 52

   * - Signals
     - Direction
     - Meaning
   * - ``rdat_valid``, ``rdat_lane``, ``rdat_slot``, ``rdat_beat``,
       ``rdat_data``, ``rdat_error``, ``rdat_function``, ``rdat_queue``
     - fetch to exchange
     - an R beat with its tracker record, for the lane and slot of the
       read, without back-pressure
   * - ``slot_avail``, ``slot_id`` and ``slot_take``
     - exchange to fetch, and back
     - a free entry-buffer slot per lane, taken at issue (one take a cycle
       at most, in grant order)
   * - ``charge_valid``, ``charge_function``, ``charge_units``,
       ``charge_return`` and ``charge_ready``
     - exchange to fetch
     - deficit charge per lane, with an outstanding return for a read error
   * - ``ret_valid``, ``ret_function`` and ``ret_ready``
     - exchange to fetch
     - outstanding return of a completion
   * - ``qerr_valid``, ``qerr_queue`` and ``qerr_ready``
     - exchange to fetch
     - read error: disable the SQ, set its error bit, return one credit
   * - ``cqdb_valid``, ``cqdb_queue``, ``cqdb_head`` and ``cqdb_ready``
     - fetch to exchange
     - CQ head doorbell
   * - ``credit_valid``, ``credit_queue``, ``credit_count`` and
       ``credit_ready``
     - exchange to fetch
     - credit returned by a CQ head doorbell
   * - ``fetch_idle``, ``ev_stale``, ``round``
     - fetch to top
     - idle part of the quiesce condition, stale R beat event, arbiter round
   * - ``data_idle``, ``ev_rerr``, ``ev_berr``, ``ev_badxid``, ``ev_cqdrop``
     - exchange to top
     - idle part of the quiesce condition and the error events

Both partitions also take ``clk``, ``rst``, ``init_busy``, ``init_index``,
``scan_en`` and ``CONTROL.quiesce``, and the fetch partition takes
``CONTROL.run``.
