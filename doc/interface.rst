===================================
Lumbini-FGU interface specification
===================================

The block ``fgu`` connects to the receive shim on its west edge, to the
transmit shim on its east edge and to the chip test controller on its south
edge. The receive shim hands it two 66-bit blocks per ``clk_core`` cycle with
no backpressure. The transmit shim asks for two slot positions per ``clk_tx``
cycle and takes each block back at a fixed latency. You configure the
block with commands sent as blocks on calendar slot 31 and read its replies on
egress slot 31. How the block works inside is described in the Lumbini-FGU
specification.

Lanes are packed low first in every two-lane port. Lane 0 of ``rx_slot`` is
bits [4:0] and lane 1 bits [9:5], and lane 0 of ``rx_block`` is bits [65:0]
and lane 1 bits [131:66]. The transmit ports use the same packing.


Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 20 10 8 16 46

   * - Name
     - Direction
     - Width
     - Clock
     - Meaning
   * - ``clk_core``
     - in
     - 1
     -
     - Core clock, 1.0 GHz.
   * - ``rst_core_n``
     - in
     - 1
     - asynchronous
     - Core-domain reset, active low.
   * - ``rx_valid``
     - in
     - 2
     - clk_core
     - Block present on the lane.
   * - ``rx_slot``
     - in
     - 10
     - clk_core
     - Calendar slot of each lane's block, 5 bits per lane.
   * - ``rx_block``
     - in
     - 132
     - clk_core
     - 66-bit block per lane, sync header in bits [65:64] of each lane.
   * - ``clk_tx``
     - in
     - 1
     -
     - Transmit clock, 781.25 MHz, asynchronous to ``clk_core``.
   * - ``rst_tx_n``
     - in
     - 1
     - asynchronous
     - Transmit-domain reset, active low.
   * - ``tx_req_valid``
     - in
     - 2
     - clk_tx
     - Request on the lane.
   * - ``tx_req_slot``
     - in
     - 10
     - clk_tx
     - Requested calendar slot per lane.
   * - ``tx_blk_valid``
     - out
     - 2
     - clk_tx
     - Block returned for the lane's request, driven from a register.
   * - ``tx_blk``
     - out
     - 132
     - clk_tx
     - 66-bit block per lane, driven from a register.
   * - ``scan_clk``
     - in
     - 1
     -
     - Scan shift clock, 100 MHz.
   * - ``scan_en``
     - in
     - 1
     - static per mode
     - Scan shift enable.
   * - ``test_mode``
     - in
     - 1
     - static
     - Test mode. Held low in functional operation.
   * - ``test_occ_en``
     - in
     - 2
     - static
     - Capture enable, bit 0 for the core controller and bit 1 for the
       transmit controller.
   * - ``test_occ_double``
     - in
     - 1
     - static
     - Low for one capture pulse, high for two.
   * - ``scan_in``
     - in
     - 40
     - scan_clk
     - Scan chain inputs.
   * - ``scan_out``
     - out
     - 40
     - scan_clk
     - Scan chain outputs. The RTL ties them low and the chains are stitched
       in layout.

In functional operation ``test_mode`` and ``scan_en`` are low, and the other
test inputs have no effect.


Block formats
-------------

Every block has its payload in bits [63:0] and its sync header in bits
[65:64]. The block uses three kinds:

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Kind
     - Header
     - Payload
   * - Data block
     - 2'b01
     - 64 data bits.
   * - Idle block
     - 2'b10
     - Bits [7:0] are 8'h1E, all other bits 0.
   * - Overhead block
     - 2'b10
     - Bits [7:0] are 8'h4B, bits [12:8] the frame number 0 to 19, bits
       [31:16] the CRC-16 of the previous frame's 192 data payloads, all other
       bits 0.

On ingress a block is classed as follows:

- An overhead block has header 2'b10, type 8'h4B and a frame number below 20.
  Its zero fields are not checked.
- An idle block has header 2'b10 and type 8'h1E. Its other bits are not
  checked.
- A data block has header 2'b01.
- Every other block is invalid.

The CRC-16 has polynomial 0x1021 and initial value 0xFFFF, with no reflection
and no final XOR. The 192 data payloads of a frame are fed in order, each from
bit 63 down to bit 0. For each bit the feedback is ``fb = crc[15] ^ bit`` and
the next value is ``{crc[14:0], 1'b0} ^ (fb ? 16'h1021 : 16'h0000)``.

In an egress frame a sub-slot word that is not delivered is replaced by the
idle word 64'hA5A5_A5A5_A5A5_A5A5, sent as a data block.

A frame is one overhead block, then 192 data blocks, then zero or more idle
blocks. Sub-slot *s* (0 to 23) holds data blocks 8\ *s* to 8\ *s* + 7. Frames 0
to 19 make a multiframe.


Ingress
-------

The block samples both lanes at every rising edge of ``clk_core`` and takes
every block with ``rx_valid`` set. It never holds the shim back. The slot
decides what happens to a block:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Slot
     - Handling
   * - 0 to 19, entry enabled in the ingress slot table
     - Goes to the context that the entry names.
   * - 0 to 19, entry disabled
     - Ignored.
   * - 20 to 30
     - Ignored.
   * - 31, data block
     - A configuration command.
   * - 31, any other block
     - Ignored.


Egress
------

Timing
~~~~~~

A request sampled at rising edge *t* of ``clk_tx`` is answered at rising edge
*t* + 6 on the same lane. The shim samples ``tx_blk_valid`` and ``tx_blk`` at
the sixth rising edge after the one that sampled the request.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Edge
     - Lane *l*
   * - *t*
     - ``tx_req_valid[l]`` is high and ``tx_req_slot`` of lane *l* is *q*.
   * - *t* + 1 to *t* + 5
     - The request is in the pipeline. Other requests can be sampled.
   * - *t* + 6
     - ``tx_blk_valid[l]`` and ``tx_blk`` of lane *l* hold the answer to *q*.

With no request at edge *t*, ``tx_blk_valid[l]`` is low at edge *t* + 6.

Answers
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 38 14 48

   * - Requested slot
     - tx_blk_valid
     - tx_blk
   * - 0 to 19, enabled in the egress slot table for path *p*
     - 1
     - The next position of path *p*.
   * - 31
     - 1
     - The oldest queued reply, or an idle block if none is queued.
   * - 0 to 19 disabled, or 20 to 30
     - 0
     - 0

A path sends frames in this sequence:

1. Between frames each request gets an idle block. When the path's next word
   starts a frame, the request gets that frame's overhead block instead.
2. The following 192 requests get data blocks 0 to 191 of the frame. A block
   whose sub-slot is not delivered carries the idle word.
3. After data block 191 the path is between frames again, and it can start the
   next frame on the very next request.

If at a data position the path has no word ready, or its next word starts a
new frame, the request gets an idle block and the path abandons the frame. The
next frame then starts with its overhead block as usual.

A loss of the multiframe reference does not cut a frame. The path sends the
frame in progress whole, then idle blocks until a context is aligned again,
and then starts at the newest ready frame by rule 1 of the reader. Sub-slots
of the frame in progress carry the idle word if their context's frame is no
longer complete in the buffer, or if a context took the reference afresh
before they were read, since that restarts the frame numbering. A reference
that is invalid for one cycle only, when a context aligns against the
position of the last one that left, keeps the numbering: the frame in
progress leaves with its payload, and the newest ready frame after it can be
that same frame, which then leaves again.

A path that is disabled in mid-frame (its slot no longer requested) and then
enabled again first sends the words already queued for it, up to ten
positions. It abandons the frame at the next position and restarts by rule 1
of the reader, which can send that frame again from its start or, if it has
become stale, skip it and count it as skipped.

An egress overhead block carries the frame number of the ingress frame that it
rebuilds. Its CRC field covers the data payloads that the path sent since its
previous overhead block, including idle words and the blocks of an abandoned
frame. A reset of either domain restarts every path's accumulator, so the first
overhead block after reset carries 0xFFFF.


Requirements on the shims
-------------------------

The block relies on these properties of the shims, the traffic and the
configuration:

- The receive shim needs no backpressure.
- Every enabled ingress slot table entry names a different context, and the
  two lanes do not carry blocks of one context in the same cycle.
- Before you move a slot to another context, you disable the slot with a
  WRITE_ISLOT that names its old context. The old context then returns to
  HUNT and no longer holds up the reader.
- All FGU slots of the port are paced by one upstream node from one multiframe
  reference, so their long-term frame rates are equal.
- Requests for one FGU egress slot are at least 5 ``clk_tx`` cycles apart. The
  calendar gives 10. The spacing is per slot. At a frame start all eight paths
  refill their crossing FIFOs together, and a path asked through several
  slots more often than about every 3 cycles can then run dry and abandon its
  frame.
- The shim does not request an egress slot while you change its egress slot
  table entry.
- No commands are sent while either domain is in reset. You can send
  commands from the first ``clk_core`` cycle after ``rst_tx_n`` rises, and from
  the third ``clk_core`` edge after ``rst_core_n`` rises.


Commands and replies
--------------------

A command is a data block on ingress slot 31 with this payload:

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Bits
     - Field
   * - [63:56]
     - Opcode
   * - [55:48]
     - Tag, returned in the reply
   * - [47:0]
     - Operands

The block accepts a command when fewer than eight are outstanding. A command is
outstanding from its acceptance until its reply is returned on egress. A
command that arrives while eight are outstanding is discarded without being
run, and the discard counter counts it. Accepted commands run in order and each
gets exactly one reply, in order, on the following requests for egress slot 31.
A command that arrives six or more core cycles after the request for slot 31
that takes a reply counts that reply as returned, so a command sent after you
have received a reply always does.

A reply is a data block with this payload:

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Bits
     - Field
   * - [63:56]
     - Opcode of the command
   * - [55:48]
     - Tag of the command
   * - [47:44]
     - Status
   * - [43:36]
     - Discard counter value when the command was accepted
   * - [35:0]
     - Data, 0 unless the command returns data and its status is 0

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Status
     - Meaning
   * - 0
     - OK
   * - 1
     - Bad operand
   * - 2
     - Refused because a swap is pending
   * - 3
     - Unknown opcode

Operand bits that a command does not list are ignored.

.. list-table::
   :header-rows: 1
   :widths: 8 16 28 48

   * - Opcode
     - Name
     - Operands
     - Action and reply
   * - 0x00
     - NOP
     -
     - None.
   * - 0x01
     - WRITE_ISLOT
     - [4:0] slot, [8] enable, [18:16] context
     - Writes the slot's ingress slot table entry. The named context returns
       to HUNT and loses its alignment. A slot of 20 or more gives status 1.
   * - 0x02
     - WRITE_ESLOT
     - [4:0] slot, [8] enable, [18:16] path
     - Writes the slot's egress slot table entry. A slot of 20 or more gives
       status 1.
   * - 0x03
     - WRITE_MAP
     - [44:34] word, [33:17] odd entry, [16:0] even entry
     - Writes both entries of the word in the standby copy. A word of 1920 or
       more gives status 1, even while a swap is pending. Otherwise, while a
       swap is pending the write is refused with status 2.
   * - 0x04
     - READ_MAP
     - [44:34] word, [45] copy (0 active, 1 standby)
     - Data [33:0] is the word's two entries. A word of 1920 or more gives
       status 1.
   * - 0x05
     - WRITE_CLIENT
     - [7:0] client, [8] enable, [9] clear
     - Writes the client's enable. With [9] set the client's count word is
       also set to 0.
   * - 0x06
     - READ_CLIENT
     - [7:0] client
     - Data [31:0] is the client's count word.
   * - 0x07
     - ARM_SWAP
     -
     - Arms the map swap. If a swap is already pending, status 2.
   * - 0x08
     - READ_STATUS
     - [2:0] context
     - Data is the status word below.
   * - 0x09
     - READ_PATH
     - [2:0] path
     - Data is the path word below.
   * - other
     -
     -
     - Status 3.

.. list-table:: READ_STATUS data
   :header-rows: 1
   :widths: 16 84

   * - Bits
     - Field
   * - [1:0]
     - Context state: 0 HUNT, 1 PRESYNC, 2 SYNC
   * - [2]
     - Context aligned
   * - [3]
     - Context declared out of alignment
   * - [11:4]
     - Context CRC error counter
   * - [19:12]
     - Context frame error counter
   * - [27:20]
     - Lane-1 drop counter, shared by all contexts
   * - [28]
     - Swap pending
   * - [29]
     - Active map copy
   * - [35:30]
     - 0

.. list-table:: READ_PATH data
   :header-rows: 1
   :widths: 16 84

   * - Bits
     - Field
   * - [7:0]
     - Skipped-frame counter of the path
   * - [13:8]
     - Frame count ``K_p`` that the path reads, modulo 60
   * - [14]
     - Path running
   * - [15]
     - Path enabled
   * - [23:16]
     - Buffer overflow counter, shared by all paths
   * - [35:24]
     - 0

A table write takes effect before its reply leaves on egress. A block sampled
up to three core cycles after the command still meets the old ingress slot
table entry. Words already queued for a path keep the old client enable, up to
five words (ten positions) for each path, and a path whose slot is not
requested keeps them until it is.


Tables and registers
--------------------

Every status counter is 8 bits wide, saturates at 255 and is cleared only by a
core reset. Items in the core domain return to the values below at a core reset.
The macros are not reset.

.. list-table::
   :header-rows: 1
   :widths: 22 26 18 34

   * - Item
     - Size
     - Reset value
     - Access
   * - Ingress slot table
     - 20 entries of enable and context (3 bits)
     - all disabled, context 0
     - WRITE_ISLOT
   * - Egress slot table
     - 20 entries of enable and path (3 bits)
     - all disabled, path 0
     - WRITE_ESLOT
   * - Map copies 0 and 1
     - 1,920 words of 39 bits each
     - not reset
     - WRITE_MAP to the standby copy, READ_MAP
   * - Active map copy
     - 1 bit
     - 0
     - READ_STATUS
   * - Swap pending
     - 1 bit
     - 0
     - ARM_SWAP, READ_STATUS
   * - Client enables
     - 256 bits
     - all 0
     - WRITE_CLIENT
   * - Client count words
     - 256 words of 32 bits
     - not reset
     - WRITE_CLIENT clear, READ_CLIENT
   * - Context state, aligned, declared
     - per context
     - HUNT, 0, 0
     - READ_STATUS
   * - CRC error and frame error counters
     - per context
     - 0
     - READ_STATUS
   * - Lane-1 drop counter
     - one
     - 0
     - READ_STATUS
   * - Skipped-frame counter, ``K_p``, running
     - per path
     - 0
     - READ_PATH
   * - Buffer overflow counter
     - one
     - 0
     - READ_PATH
   * - Discard counter
     - one
     - 0
     - every reply

A path is enabled when at least one enabled egress slot table entry names it.

Map layout
~~~~~~~~~~

The entry for egress sub-slot *s* (0 to 23) of frame *f* (0 to 19) on path *p*
has index *e* = (20\ *p* + *f*) x 24 + *s*, from 0 to 3,839. It is held in word
*e*/2. Even entries are in bits [16:0] of the word, odd entries in bits
[33:17], and bits [38:34] are 0.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Bits
     - Entry field
   * - [16]
     - Valid. An invalid entry makes the sub-slot carry idle words that are
       not counted.
   * - [15:13]
     - Ingress context
   * - [12:8]
     - Ingress sub-slot, 0 to 23
   * - [7:0]
     - Client

A sub-slot's words are delivered when the entry is valid, the ingress context
wrote the same frame completely while aligned, and the client is enabled.
Otherwise the sub-slot carries idle words.

Client count word
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Bits
     - Field
   * - [31:16]
     - Idle words inserted for the client, wrapping at 2\ :sup:`16`
   * - [15:0]
     - Words delivered for the client, wrapping at 2\ :sup:`16`

Every egress data block whose map entry is valid counts one in its client's
word, as delivered or as inserted. A path writes the counts of a sub-slot back
at the sub-slot's end.

Map swap
~~~~~~~~

ARM_SWAP makes the standby copy active for all paths from the first frame 0
that no running path has started. Frames before it use the old copy and frames
from it on use the new copy. The swap completes, and READ_STATUS shows it no
longer pending, once every enabled path has started a frame from the new copy
or is not running, or at the latest when the frame after the swap frame is
ready. A path that was stalled in a frame before the swap frame abandons it at
completion. If no enabled path is running at arming, the swap completes at
once.


Resets
------

Each reset pin is asserted asynchronously and released through a two-flop
synchroniser in its own domain. A reset of one domain leaves the other domain
running. The two resets may be asserted and released in any order and at any
spacing.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Ports
     - Core domain in reset
     - Transmit domain in reset
   * - ``rx_valid``, ``rx_slot``, ``rx_block``
     - Ignored, including commands.
     - Taken as usual. Ingress, alignment and buffer writes go on.
   * - ``tx_req_valid``, ``tx_req_slot``
     - Answered as before the reset until the transmit side takes it. From the
       requests sampled at the fourth rising edge of ``clk_tx`` after
       ``rst_core_n`` falls (the third at some phases), FGU slots get
       ``tx_blk_valid`` low and slot 31 gets idle blocks. The egress slot
       table is cleared after ``rst_core_n`` rises, before any command runs.
     - Not answered.
   * - ``tx_blk_valid``, ``tx_blk``
     - As the answers above, so FGU slots show ``tx_blk_valid`` low from the
       tenth rising edge of ``clk_tx`` after ``rst_core_n`` falls.
     - ``tx_blk_valid`` low from the second rising edge of ``clk_tx`` after
       ``rst_tx_n`` falls (the third if it falls within a setup time of the
       first). The first edge still shows the answer registered before the
       reset.

After a reset ends:

- Blocks sampled at the first two rising edges of ``clk_core`` after
  ``rst_core_n`` rises are ignored. Blocks are taken from the third edge on.
- Requests sampled at the first two rising edges of ``clk_tx`` after
  ``rst_tx_n`` rises are not answered (``tx_blk_valid`` stays low six cycles
  later). Requests are answered from the third edge on, and FGU slots get idle
  blocks until their path starts a frame.
- After a core reset all tables, client enables, counters and the swap state
  have their reset values, and copy 0 is the active map copy. The map copies
  and the client counts keep their contents. FGU slots return no blocks until
  you write the egress slot table, and then idle blocks until each path starts
  a frame. A frame that was in progress on a path is abandoned.
- After a transmit reset every path starts again at the newest frame that all
  aligned contexts have completed, so the frames in between are lost.
- The client counts of a sub-slot whose last block was requested 19 or more
  ``clk_tx`` cycles before ``rst_tx_n`` falls are kept. The counts of a
  sub-slot that ended later, or was still in progress, may be kept or lost,
  including a count write-back still waiting at the client table's arbiter. A
  core reset treats the counts in the same way, from 17 ``clk_tx`` cycles
  before ``rst_core_n`` falls, and the client table keeps its words.
- After either reset, commands that had not run and replies that had not been
  sent are lost, and the outstanding count starts at 0. A command that had run
  keeps its effect unless the core reset clears it. Send again every command
  whose reply you did not receive.


Requests that meet
------------------

The table gives the outcome wherever two requests can meet on one address or
resource, or states that their order is free.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Case
     - Outcome
   * - Both lanes carry blocks of one context in one cycle
     - Lane 0's block is taken. Lane 1's block is dropped and counted in the
       lane-1 drop counter.
   * - One context receives blocks in consecutive cycles
     - Both are taken.
   * - Both lanes carry a data block on ingress slot 31 in one cycle
     - Both are taken as commands, lane 0 first. If seven are outstanding,
       lane 0's command is accepted and lane 1's is discarded.
   * - Both lanes request egress slot 31 in one cycle
     - Lane 0 gets the next reply, or an idle block if none is queued. Lane 1
       gets an idle block.
   * - Both lanes request the same path in one cycle
     - Lane 0 gets the path's next position. Lane 1 gets an idle block and
       the path does not advance.
   * - A buffer bank is written and read in one cycle
     - The write goes first and the read is retried. Read data is not
       affected, because the slip margin keeps writes away from words that
       are still to be read.
   * - Both lanes write one buffer bank in one cycle
     - Lane 0's word is written and lane 1's waits in the lane-1 write queue,
       four words deep. A word that finds the queue full is dropped and
       counted in the buffer overflow counter, which does not happen at the
       specified slot rate.
   * - WRITE_MAP while a swap is pending
     - Refused with status 2. The map is not changed.
   * - WRITE_MAP or READ_MAP against the paths' map reads
     - The order is free. Writes go to the standby copy, which no path reads
       outside a pending swap, so neither side sees a different value.
   * - Two paths count the same client in one sub-slot time
     - Both counts are added. The read-modify-writes go one after the other.
   * - WRITE_CLIENT with clear against a path's count write-back on that client
     - The order is free. Each read-modify-write is done without another access
       between its read and its write, so the word ends as 0 plus the counts
       written back after the clear.
   * - READ_CLIENT against a path's count write-back
     - The order is free. The reply holds the word before or after that
       write-back.
   * - A command arrives while eight are outstanding
     - Discarded without being run, with no reply. The discard counter counts
       it.
   * - WRITE_ISLOT or WRITE_CLIENT while the slot or client carries traffic
     - A block sampled up to three core cycles after the command, and the
       words already queued for each path (up to five), may see the old
       setting. WRITE_ISLOT also returns the named context to HUNT.
   * - WRITE_ESLOT while its slot is requested
     - Not allowed. The answers for that slot and the frames in progress on
       the old and new paths are undefined until each path starts its next
       frame.
   * - ARM_SWAP while a swap is pending
     - Refused with status 2. The pending swap is not changed.
