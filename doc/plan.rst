=========================
Lumbini-FGU specification
=========================

The Lumbini-FGU block is the fine-granularity unit (FGU) switch for one 100G
MTN port of the slicing packet switch chip, which carries four of these blocks.
It takes up to eight FGU calendar slots from the receive shim, finds the FGU
frames on each, and writes their payload into an interchange buffer that holds
all slots aligned to one multiframe reference. On the transmit side it rebuilds
FGU frames for eight egress paths, and every sub-slot leaves in the egress
sub-slot that the connection map gives it. The block is built in ASAP7 and
closes at 1.0 GHz at the slow corner (SS, 0.63 V, 100 C).

The block has two functional clock domains. The core domain on ``clk_core``
receives, aligns, buffers and reads the slots and runs the configuration. The
transmit domain on ``clk_tx`` answers the transmit shim's requests. Ports, block
formats, commands and registers are specified bit by bit in the Lumbini-FGU
interface specification, which you should keep beside this document.

The size parameter ``FGU_SLOTS`` is 8, which gives eight ingress contexts and
eight egress paths. Builds with six or seven are accepted.


Units
-----

Blocks flow from west to east through the units below. Each unit is one RTL
module of the same name. The top level ``fgu`` only wires three subsystems
(``ingress`` with the first four units, ``core_ctrl`` with the next three and
``egress`` with the three after them), the two clock controllers and
the two reset synchronisers.

.. list-table::
   :header-rows: 1
   :widths: 16 10 74

   * - Unit
     - Domain
     - Function
   * - ``rx_ingress``
     - core
     - Registers both receive lanes, looks every slot up in the ingress slot
       table, applies the same-context rule and passes configuration blocks
       to ``cfg``.
   * - ``demap``
     - core
     - Finds the frames of each context and checks frame numbers and CRC.
   * - ``aligner``
     - core
     - Keeps the multiframe reference, decides whether each context is
       aligned, pairs blocks into buffer words and keeps the frame-complete
       flags.
   * - ``xbuf``
     - core
     - Holds the nine buffer banks with a write queue per lane and one read
       port.
   * - ``map_store``
     - core
     - Holds the two copies of the connection map and the active copy.
   * - ``reader``
     - core
     - Chooses the frame that each path reads, reads the map and the buffer
       and pushes words into the paths' crossing FIFOs. One engine serves all
       paths.
   * - ``cfg``
     - core
     - Runs commands in order, holds the slot tables, client enables and
       status counters, and limits the commands outstanding.
   * - ``xcross``
     - both
     - Carries words, configuration results and the count of replies sent
       between the domains.
   * - ``remap``
     - transmit
     - Answers requests, rebuilds frames with overhead and CRC, puts idle
       words in place of payload that is not delivered, queues replies and
       sums the client counts.
   * - ``client_table``
     - transmit
     - Holds one count word per client in a macro, behind the arbiter that
       paths and configuration share.
   * - ``u_occ_core``, ``u_occ_tx``
     - own
     - Clock controllers, one for each fast domain.


Frames and rates
----------------

An FGU frame on a slot is one overhead block followed by 192 data blocks and
then any number of idle blocks. The data blocks form 24 sub-slots of eight
blocks, so sub-slot *s* holds data blocks 8\ *s* to 8\ *s* + 7. The overhead
block carries the frame number, which runs from 0 to 19, and a CRC-16 over the
192 payloads of the previous frame. Twenty frames make a multiframe, and
frame 0 starts it.

A node that originates frames sends one idle block after each frame, so such a
frame takes 194 blocks and the overhead costs 2 blocks in 194, about 1%. A slot
carries 5 Gb/s of payload. Each sub-slot position recurs once in a multiframe,
and a slot has 480 of them (20 frames of 24 sub-slots), so one sub-slot carries
5 Gb/s x 192/194 / 480, about 10.3 Mb/s. The eight slots give 3,840 sub-slots.

The table below derives the rates and sizes that the units are built for. The
workload run of the testbench measures the ingress load.

.. list-table::
   :header-rows: 1
   :widths: 30 28 42

   * - Quantity
     - Value
     - Derivation
   * - Ingress blocks of one slot
     - one every 12.8 core cycles
     - The 100G stream brings 1.5625 blocks per core cycle over 20 slots.
   * - Egress positions of one slot
     - one every 10 clk_tx cycles
     - The shim asks for two positions per clk_tx cycle over 20 slots. At
       1.28 ns a cycle that is 12.8 ns, the same as the ingress.
   * - Ingress load
     - 0.625 blocks per core cycle
     - Eight slots, each with a block every 12.8 cycles.
   * - Multiframe of an originating node
     - 49,664 core cycles
     - 20 frames of 194 blocks at one block every 12.8 cycles. The eight
       slots bring exactly 31,040 blocks in that time, 625 per 1,000 cycles.
   * - Buffer writes and reads
     - 0.3125 words per core cycle each
     - A word holds two blocks, and eight paths read one word every two
       positions.
   * - Map reads
     - 0.078 per core cycle
     - Eight paths read one entry per sub-slot of eight positions.
   * - Client table accesses
     - at most 0.2 per clk_tx cycle
     - Eight paths make one read-modify-write per sub-slot of 80 clk_tx
       cycles.
   * - Buffer size
     - 2,304 words, exactly 9 x 256
     - Eight contexts hold three frames of 96 words each.
   * - Map size
     - 1,920 of 2,048 words per copy
     - 3,840 entries of 17 bits, two to a 39-bit word.


Ingress and frame delineation
-----------------------------

``rx_ingress`` takes both lanes every core cycle with no backpressure. A block
on slots 0 to 19 goes to the context that the slot's ingress slot table entry
names, if the entry is enabled. A data block on slot 31 is a configuration
command and goes to ``cfg``, lane 0 first when both lanes carry one. All other
blocks are dropped.

Each enabled entry must name a different context. If both lanes still carry
blocks for one context in one cycle, the block on lane 1 is dropped and the
lane-1 drop counter counts it. A context can receive blocks in consecutive
cycles, so its state is updated in one cycle with forwarding.

``demap`` runs the state machine below for each context. It counts the data
blocks of the current frame in a block index and runs the CRC over their
payloads from the initial value 0xFFFF. The block classes and the CRC are
defined in the interface specification, section *Block formats*.

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - State and position
     - Block
     - Result
   * - HUNT
     - overhead
     - PRESYNC. The expected frame number becomes *n* + 1 mod 20, the index
       0 and the CRC 0xFFFF.
   * - HUNT
     - any other
     - No change.
   * - PRESYNC or SYNC, index below 192
     - data
     - The index counts up and the CRC takes the payload.
   * - PRESYNC or SYNC, index below 192
     - any other
     - Frame error. The context returns to HUNT.
   * - PRESYNC or SYNC, index 192
     - idle
     - Skipped.
   * - PRESYNC or SYNC, index 192
     - overhead with the expected number
     - PRESYNC moves to SYNC and SYNC stays. The CRC field is compared with
       the CRC just computed, and a mismatch only counts a CRC error. The
       next frame then starts as in HUNT.
   * - PRESYNC or SYNC, index 192
     - data, invalid, or overhead with another number
     - Frame error. The context returns to HUNT.
   * - PRESYNC or SYNC
     - none for 1,024 core cycles
     - Frame error. The context returns to HUNT. A block 1,025 or more core
       cycles after the context's previous block finds it in HUNT, and one
       1,024 cycles after it does not.

Every frame error counts in the context's frame error counter. A context in
HUNT or PRESYNC is not aligned and writes nothing to the buffer. Writing the
ingress slot table entry that names a context returns that context to HUNT and
clears its alignment state, the frame-complete flags of all three groups
included. Words of its frames that the reader has already queued still
leave, and the rest of those frames leave as idle words.

The silence limit exists because the reader waits for every aligned context.
A slot whose blocks stop would otherwise hold up every egress path. At the slot
rate of one block per 12.8 cycles, 1,024 cycles are 80 missing blocks.


Alignment
---------

Reference
~~~~~~~~~

The aligner holds all contexts to one multiframe reference. The reference
follows one aligned context, the reference context, and holds its frame number
``ref_n``, the number of data blocks ``ref_block`` (0 to 192) received in its
current frame, and a running frame count ``ref_K``. Frame counts run modulo 60,
so *K* mod 20 is the frame number and *K* mod 3 is the buffer group. Because 60
is a multiple of both 20 and 3, the group sequence runs on unbroken across the
multiframe boundary, and every frame count travels with its frame to the
reader.

Every block of the reference context moves the reference to that context's new
position. If the reference context leaves SYNC or loses alignment, the
lowest-numbered aligned context becomes the reference context in the next
cycle, and its frame count, frame number and block index are copied into the
reference one cycle later. A block of the new reference context that arrives in
those two cycles is judged against the old, frozen position, by the window
rows like any other context. If no context is aligned, the reference becomes
invalid. A decision in the cycle after the last aligned context leaves is still
judged against that context's position, and the reference is invalid from the
cycle after that. If that decision aligns a context, the reference is invalid
for that one cycle only. That context takes its frame count from the old
position, so the frame numbering runs on and no frame-complete flag is
cleared; the reader treats the cycle as a loss of the reference (see Words
and delivery).

Each context keeps an aligned flag, a declared flag (declared out of
alignment), the frame count ``K_c`` of the frame it is writing, and a done flag
that is set when all 192 data blocks of that frame have arrived.

Alignment decision
~~~~~~~~~~~~~~~~~~

The aligner decides at every overhead block that a context accepts in SYNC,
including the one that moves it from PRESYNC to SYNC. With *n* as the frame
number of that overhead block, the first row that applies gives the result.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Condition
     - Result
   * - The reference is not valid
     - Aligned, and the context becomes the reference context with
       ``K_c`` = *n*.
   * - The context is the reference context
     - Aligned, ``K_c`` = ``ref_K`` + 1.
   * - *n* = ``ref_n`` and ``ref_block`` is 48 or less
     - Aligned, ``K_c`` = ``ref_K``.
   * - *n* = ``ref_n`` + 1 mod 20 and ``ref_block`` is 144 or more
     - Aligned, ``K_c`` = ``ref_K`` + 1.
   * - Otherwise
     - Not aligned, and declared.

Both lanes can bring a deciding context in one cycle while the reference is
not valid. The lane-0 context then becomes the reference context by the first
row, and the lane-1 context is judged by the other rows against the lane-0
context's new position (``ref_n`` = *n*, ``ref_block`` = 0, ``ref_K`` = *n*).
It is therefore aligned with ``K_c`` = *n* when its frame number is the same,
and declared otherwise. Slots in one frame phase meet this at every start and
after every loss of the reference.

A declared context is evaluated again only at an overhead block with frame
number 0, and stays not aligned until then. An aligned decision there clears the
declared flag. HUNT clears the declared flag, so a
context that enters SYNC afresh is evaluated at any frame number. The decision
uses the reference as registered in the previous cycle, which keeps each
context's decision within one core cycle. The reference register is loaded
from the reference context's own registered position, so a decision sees the
reference context's blocks up to the one that arrived two cycles earlier.

Window
~~~~~~

The window is thus a quarter frame, 48 blocks, either side of the reference,
and contexts that stay aligned are within 96 blocks of each other. The reader
starts frame *K* as soon as the last context has completed it. At that moment
the most advanced context is at most 96 blocks into frame *K* + 1, and it
reaches frame *K* + 3, which shares the group of *K*, about one and a half
frames later. A path reads frame *K* in 193 positions, about one frame, so half
a frame of slip margin remains. That margin absorbs a reader that starts late,
and the stale rule of the reader covers a later start.

A half-frame window would let two aligned slots sit almost a frame apart, and
then the reader could overrun the slip frame after a small delay. Slots that
are paced from one upstream reference have equal long-term rates, and their
phases differ only by the idle blocks that each has between frames. A slot that
drifts out is declared, its clients get idle words, and it is aligned again at
its next frame 0.

Buffer writes
~~~~~~~~~~~~~

An aligned context writes data block *i* (0 to 191) of frame ``K_c``. Blocks are
paired into 128-bit words, and word *w* = *i*/2 holds block 2\ *w* in bits
[63:0] and block 2\ *w* + 1 in bits [127:64]. The word goes to this bank and
address:

- group *g* = ``K_c`` mod 3
- bank 3\ *g* + (*w* mod 3), one of banks 0 to 8
- address 32\ *c* + *w*/3 in that bank, for context *c*

Frame-complete flags
~~~~~~~~~~~~~~~~~~~~

For every context and group the aligner keeps a complete flag and a 6-bit tag.
The overhead block that starts frame ``K_c`` of an aligned context clears the
flag of group ``K_c`` mod 3. When data block 191 of that frame has been
written, and the context stayed aligned for the whole frame, the flag is set
and the tag becomes ``K_c``. A frame error or a loss of alignment leaves the
flag clear.

The flags are kept per context and group, with the frame count as tag, because
a context's part of a group can hold an older frame. A slot that loses framing
in frame 17 and is aligned again at the next frame 0 writes nothing for frames
18 and 19, so its part of frame 19's group still holds frame 16. The reader
delivers a word only when the flag of its group is set and the tag equals the
frame being read. That slot's clients therefore get idle words for frame 19,
and the start rule, which looks at positions only, does not wait for it.


Interchange buffer
------------------

``xbuf`` holds nine single-port 256 x 128 macros (``fakeram_256x128``) in
three groups of three banks. A group holds one frame of every context, so the
three groups hold the frame being written, the frame being read and one frame
of slip.

Both lanes can deliver a word in one cycle, always for different contexts.
Lane 0 is written straight and always gets its bank. Lane 1 has a write queue
four words deep, and the head of the queue is written in every cycle in which
lane 0 leaves its bank free. Writes win over reads. A read that loses its bank
is retried, and the buffer returns read data two core cycles after it accepts
a read.

The queue depth comes from contexts that share one frame phase, the nominal
case, since one upstream node paces every slot. At the same block index all
eight contexts write the same word of the same group, and the shim carries
them two per cycle, so one bank receives eight words in four consecutive
cycles. Lane 0 holds the bank in all four, and lane 1 queues its four words
and writes them in the next four cycles. In general, since the queue was last
empty, every cycle either writes its head or loses the bank to a lane-0 word.
A context writes one word every 25.6 cycles at the specified rate, so over the
first L cycles (L up to 24) both lanes bring at most eight words and the queue
holds at most the smaller of L and 8 - L, which peaks at four. A word that
finds the queue full is dropped and counted in the buffer overflow counter,
which does not happen at the specified slot rate.


Reader
------

One reader engine serves all eight paths. For each path it holds the frame
count ``K_p`` being read, the sub-slot, the word within the sub-slot (0 to 3),
the map copy chosen for the frame and a running flag. At the nominal rate the
paths together need 0.3125 words a core cycle, under a third of the engine's
cycles, so one engine with one buffer read port replaces eight, saves their
area and leaves a single requester at each macro.

A path is enabled when an enabled egress slot table entry names it. The engine
pushes a path's words into its crossing FIFO while the FIFO has room, one grant
a cycle in round-robin order.

The shims may ask a path every 5 transmit cycles, one word every 12.8 ns, so
eight such paths need 0.625 words a core cycle. A word passes five pipeline
stages and the read queue before its buffer read, six core cycles or more, and
longer when its read is retried behind a buffer write. The engine therefore
allows eight words in flight between the grant and the read, which sustains
eight words in six cycles, and the read queue is eight entries deep so that it
never overflows.

Starting, skipping and restarting
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Frame *K* is ready when the reference is valid and every aligned context *c*
either has (``K_c`` - *K*) mod 60 in 1 to 29, or has ``K_c`` = *K* and is done.
Frame *K* is stale when some aligned context has (``K_c`` - *K*) mod 60 in 2 to
58, which means it has begun frame *K* + 2 and will overwrite *K*'s group when
it starts *K* + 3. While the reference stays valid, no path is ever more than
one frame ahead of an aligned context, so a difference of 30 to 58 means that
the contexts are that many frames past *K*. That happens to a path that has
stalled with a full FIFO, or gone unrequested, for 30 frames or more.

When an enabled path is at a frame boundary (it has finished a frame, or it is
not running) the reader applies these rules in order:

1. A path that is not running takes the newest ready frame as ``K_p``. That is
   the oldest ``K_c`` among the aligned contexts minus one, or that oldest
   ``K_c`` itself if every context at it is done. A path is not running after
   a reset of either domain, after it is enabled, after a swap makes it
   abandon a frame, and after a loss of the reference.
2. If ``K_p`` is stale, the frame is skipped. ``K_p`` counts up by one, the
   path's skipped-frame counter counts it, and the rules apply again.
3. Otherwise, if ``K_p`` is ready, the path starts it and pushes its 96 words
   (24 sub-slots of four words). After the last word ``K_p`` counts up by one.
4. Otherwise the path waits, and its egress sends idle blocks meanwhile.

A path stops running when the reference becomes invalid, because the frame
numbering starts again at ``K_c`` = *n* when a context next takes the
reference. A path at a boundary stops at once. A path that is reading a frame
finishes it first, so a frame that is complete in the buffer still leaves
whole with its payload, and the path stops after its last word even if the
reference is valid again by then. When a context takes the reference, the
aligner clears the frame-complete flags of every context, so no frame written
under the old numbering is delivered under the new one. Once the reference is
valid, a stopped path restarts by rule 1. After a loss of one cycle the
numbering runs on, so the newest ready frame can be the frame that the path
has just sent, which then leaves a second time.

The stale rule holds even for the latest start that it allows. The context
that reaches frame *K* + 3 first still needs an overhead block, 192 blocks of
*K* + 2 and another overhead block before it writes its first word there,
while the path has read the last word of *K* within 193 positions of starting
it.

One checker works out ready and stale for all paths. It takes the eight paths
and then the swap frame, one each core cycle, so it comes back to a path every
nine cycles. A path acts only on a result worked out for its present ``K_p``,
and that result is taken four edges after the visit, one edge each for the two
checker stages, the result register and the decision itself. A path that takes
a stale frame by rule 1 has therefore skipped it at most 12 core cycles after
READ_PATH first shows it running. The edge that sets the running flag also
loads ``K_p``, the next visit to the path comes at most eight cycles after that
edge, and the skip is counted four edges after the visit. A frame start waits
for the checker in the same way. A command that arrives while no other command
is queued or running runs at a fixed delay after it arrives, so READ_PATH
commands sent four cycles apart read the path four cycles apart.

Words and delivery
~~~~~~~~~~~~~~~~~~

For each egress sub-slot *s* of frame *K*, the reader reads the map entry *E*
once from the copy chosen for *K*, and then produces four words *j* = 0 to 3.
A word is delivered when all of these hold:

- *E* is valid
- the complete flag of context *E*.ctx in group *K* mod 3 is set, with the tag
  equal to *K*
- the client *E*.client is enabled
- no context has taken the reference afresh since the path saw it lost in
  this frame

The last condition matters only for a frame that a path finishes after a loss
of the reference. A context that takes the reference afresh restarts the
frame numbering, and a frame of the new numbering can carry the count *K*, so
the words that the path reads after that claim are idle. A reference that
comes back without a claim, as after a loss of one cycle, keeps the
numbering, and the frame's words are delivered.

A delivered word is read from bank 3(*K* mod 3) + (*w* mod 3) at address
32 *E*.ctx + *w*/3, with *w* = 4 *E*.subslot + *j*. A word that is not
delivered needs no buffer read, and its payload is ignored on egress.

Each FIFO entry carries the 128-bit payload, the client, the entry's valid bit,
the deliver bit, a frame-start bit on the first word of the frame and the frame
number *K* mod 20.

Client enables are held in the core domain as 256 register bits, and the
client table macro holds counts only. The reader decides delivery before it
reads the buffer, where the map entry and the frame-complete flags already are,
so a disabled client costs no buffer read and the transmit pipeline never reads
the macro within its latency.

Frames that are lost
~~~~~~~~~~~~~~~~~~~~

Ingress frame *K* is sent as egress frame *K* on every path, with frame number
*K* mod 20. A path sends every frame in order except in the cases below.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Frames not sent on the path
   * - The path starts by rule 1
     - Every frame older than the newest ready frame.
   * - A frame is stale at a boundary
     - That frame, counted as skipped. A path that has stalled or gone
       unrequested skips every frame that the contexts have passed, one at
       each visit of the checker.
   * - The reference becomes invalid
     - The frames older than the newest ready frame once the reference is
       valid again. The frame in progress is sent whole, and its sub-slots
       read after a context takes the reference afresh carry idle words.
   * - A swap completes while the path reads a frame before the swap frame
     - The rest of that frame, which the egress abandons, and the frames
       older than the newest ready frame.
   * - The crossing FIFO runs empty at a data position
     - The rest of that frame, which the egress abandons. This does not
       happen at the rates above.

When a context is declared, out of frame or loses alignment during a frame,
the path still sends that frame, and the sub-slots taken from the context carry
idle words.


Crossing
--------

``xcross`` holds one asynchronous FIFO for each path, four entries deep, with
Gray-coded pointers and flop storage that is written on ``clk_core`` and read
on ``clk_tx``. An entry holds one word, which is two egress positions, so a
full FIFO covers eight positions of its path, about 100 ns. That is ample for
the pointer synchronisers and the reader's turns among the paths. The core
side counts a push against the free entries from the next cycle and may see
pops late, which only delays the next push. A second FIFO, also four entries
deep, carries configuration results to the transmit side, and a 4-bit Gray
count of the replies sent returns to the core.


Egress frames and pacing
------------------------

``remap`` answers each request at the fixed latency given in the interface
specification, section *Egress*. A request for an enabled FGU egress slot gets
the next position of the slot's path.

Between frames a path answers with idle blocks until the head of its FIFO is a
frame start. It then sends the overhead block, with the frame number from the
entry, and the next 192 requests get data blocks 0 to 191. Data block *x*
takes the low half of the head entry when *x* is even and the high half when
*x* is odd, after which the entry is popped. A word that is not delivered is
sent as the idle word. While a path is between frames it drops head entries
that are not a frame start. If the FIFO is empty at a data position, or its head
is a frame start there, the path sends an idle block and abandons the frame.

The CRC field of an egress overhead block covers the data payloads that the
path sent since its previous overhead block. A reset of either domain restarts
the accumulator, so the first overhead block after reset carries 0xFFFF.

Pacing
~~~~~~

A path starts the next frame on the request right after data block 191 when
that frame is ready, so frames can go back to back. An egress frame then takes
193 positions against the 194 blocks of an originating node, and the egress
keeps up with an ingress that is up to 100 ppm faster with about 0.5% to spare.
When the egress is faster, a path waits for the next ready frame and sends idle
blocks between frames.

Idle insertion only
~~~~~~~~~~~~~~~~~~~

Rate adaptation is done with whole idle blocks between frames, and inside a
frame the egress only inserts idle words in place of payload that is not
delivered. It never deletes words inside a frame. A per-client deletion would
need a read position per ingress slot, and a client with one sub-slot per
multiframe appears once in 20 frames, so the three-frame buffer cannot hold its
words long enough for a shift. A frame slip per slot would instead send a
sub-slot's words to another frame's client. Because all FGU slots of a port
are paced from one upstream reference and the egress keeps up with the pacing
margin above, no deletion is needed. The Lumbini-FGU design review gives the
failing case under R7.

Client counts
~~~~~~~~~~~~~

``client_table`` holds one 32-bit word per client in a 256 x 32 macro
(``fakeram7_256x32``) with a count of delivered words and a count of inserted
idle words. Every data position whose entry is valid counts one for its client
as delivered or as inserted. A path sums these counts over a sub-slot and
writes them back at the sub-slot's end as one read-modify-write. Paths and
configuration share one arbiter at the macro, which performs a read-modify-write
with no other access between its read and its write. Two paths that carry one
client therefore both count. The macro is not reset, so you clear a client's
counts by command.

Egress slot table
~~~~~~~~~~~~~~~~~

The egress slot table is held in core-domain registers beside the other tables
that commands write, and the transmit side reads it as static configuration
without synchronisers. All commands then run in one domain, and the reader
takes the path enables from the same registers. You must change an entry only
while the shim does not request its slot.


Map and swap
------------

``map_store`` holds two copies of the connection map in two 2048 x 39 macros
(``fakeram7_2048x39``), copy 0 and copy 1. The entry for egress sub-slot *s* of
frame *f* on path *p* is entry (20\ *p* + *f*) x 24 + *s*, and two entries share
a word. One copy is active and the other is the standby copy, which commands
write. After a core reset copy 0 is active.

You change connections by writing the standby copy and then arming a swap. The
swap takes effect for all paths at one multiframe boundary in these steps:

1. On arming, the reader chooses the swap frame ``swap_K``, the first frame 0 of
   a multiframe that is later than the frame of every enabled, running path.
   No path has started it yet. If no enabled path is running, the swap
   completes at once.
2. While the swap is pending, a path that starts frame *K* uses the standby
   copy if (*K* - ``swap_K``) mod 60 is in 0 to 29, and the active copy
   otherwise. Map writes are refused.
3. The swap completes when every enabled path is either not running or has
   started a frame at or after ``swap_K``, or when frame ``swap_K`` + 1 is
   ready, whichever comes first. The standby copy becomes active and the
   pending state clears.
4. A path that is still reading a frame before ``swap_K`` at completion
   abandons it. Its next word is a frame start, and it restarts by rule 1 of
   the reader.

Every path changes copy at the same frame, so a client that moves from one path
to another is neither lost nor sent twice. A path that is enabled but never
requested, or stalled with a full FIFO, holds the swap up only until frame
``swap_K`` + 1 is ready, and a path that is not running starts on the new copy.
After completion no path reads the standby copy, so map writes never meet a
path's read of the same copy.


Configuration
-------------

Commands arrive as data blocks on ingress slot 31 on either lane, and ``cfg``
runs them in the order received. Each command carries an opcode and a tag. The
result goes through the configuration FIFO to the transmit side, which
completes the client-table commands and puts the reply in a reply queue eight
deep. Requests for egress slot 31 take replies from that queue, and each
accepted command gets exactly one reply, in order.

A command is outstanding from its acceptance until its reply leaves on
egress. The transmit side returns the number of replies sent as a Gray count,
and ``cfg`` accepts at most eight outstanding commands, the depth of the reply
queue. The queue therefore cannot overflow when the shim stops requesting
slot 31. A command that arrives while eight are outstanding is discarded
without being run and counted, and every reply carries the discard count.

Table writes take effect before the command's reply leaves on egress, and
words already queued for a path keep the old client enable. The command set, the reply fields and the status codes are in the interface
specification, section *Commands and replies*.


Resets
------

Each domain has its own reset. ``rst_core_n`` and ``rst_tx_n`` are asserted
asynchronously into a two-flop synchroniser in their own domain and released
synchronously. All other flops take the synchronised reset synchronously,
because scan flops have no asynchronous reset. Each domain's synchronised reset
is also passed through two flops into the other domain, where it holds that
side of every crossing FIFO empty. A FIFO is thus empty on both sides before
either side uses it again, and the domain that stays out of reset keeps
running.

A core reset alone returns all core state to its reset values. That is the
slot tables, client enables, contexts, reference, reader paths, swap state,
command queue and counters. The macros keep their contents, so the map copies
and client counts survive, and copy 0 becomes active. The transmit side sees
empty FIFOs and a cleared egress slot table, so its paths abandon any frame in
progress and FGU slots return no blocks until you write the table again. Slot
31 returns idle blocks, because queued replies are lost.

The transmit side reads the egress slot table without a synchroniser, so a
core reset must not clear it under a lookup. The transmit side holds the
lookup (``table_hold``) from the core reset seen in its own clock. After the
core reset ends, the core side raises a clear request, which the transmit
side keeps the lookup held for and acknowledges, each through a two-flop
synchroniser. The table is cleared when the acknowledgement returns, and the
request is then withdrawn, which releases the lookup. A request starts only
once the previous acknowledgement is seen gone, so a late acknowledgement is
never taken for a new request. A transmit reset neither holds the lookup nor
clears the table, so the two resets may meet in any order. No command runs
before the clear, because the core side still reports the transmit side as
in reset until then.

A transmit reset alone resets the paths' positions, CRC accumulators and
partial counts, the reply queue and the request pipeline. The core side of the
FIFOs is emptied, and every reader path restarts by rule 1 at the newest ready
frame, which is the resynchronisation that a late reader needs. Ingress,
alignment and buffer writes go on undisturbed.

Either reset loses the commands not yet run and the replies not yet sent, and
the outstanding count starts again at zero. The port-level view of each reset
is in the interface specification, section *Resets*.


Clocks and test
---------------

Clocks
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 16 18

   * - Clock
     - Frequency
     - Period
     - Setup uncertainty
     - Hold uncertainty
   * - ``clk_core``, ``occ_core`` in functional and capture modes
     - 1.0 GHz
     - 1.000 ns
     - 30 ps
     - 8 ps
   * - ``clk_tx``, ``occ_tx`` in functional and capture modes
     - 781.25 MHz
     - 1.280 ns
     - 38.4 ps
     - 8 ps
   * - ``scan_clk``, ``occ_core``, ``occ_tx`` in shift mode
     - 100 MHz
     - 10.0 ns
     - 300 ps
     - 8 ps

``clk_core`` comes from the chip PLL and is shared with the receive shim.
``clk_tx`` comes from the transmit PHY group and is asynchronous to it. Setup
uncertainty is 3% of each period. Timing must close in all three modes at the
slow corner, and hold must also close at the fast corner. At most 32% of the
cells may be SLVT.

Each domain's tree carries its clock controller and must have an insertion
delay of at most 350 ps, controller included, so that the block matches the
shims on the same PLL. Skew is at most 80 ps in each domain. The controller
outputs, which the constraints name, are the leaf pins
``u_occ_core/u_select/u_cell/Y`` and ``u_occ_tx/u_select/u_cell/Y``.

Signals between the domains cross only through the crossing FIFOs and two-flop
synchronisers, with one exception. The egress slot table is read by the
transmit side straight from its core registers, because an entry changes only
while no lookup can sample it: a command writes it only while its slot is not
requested, and a core reset clears it only while the lookup is held. The FIFO
pointers are Gray coded and the storage is read only
after the write pointer has crossed. These paths are not cut. Each is held to a
maximum delay of one core period, so that the bits of a pointer arrive within
one period of each other.

Port budgets are counted from the mean clock arrival at the registers. The
receive shim is adjacent, and its input delay of 400 ps leaves 570 ps of the
core period after the setup uncertainty for the path to the first register.
The transmit shim's 576 ps of input delay on requests and of output delay on
blocks each leave 665.6 ps of the clk_tx period in the same way. Test pins
have half the scan_clk period as their delay.

The egress pipeline has six register stages from the request register to the
output register, one fewer than the bound of seven clk_tx cycles. The client
table is not on this path, since counts are written back at the end of each
sub-slot.

Clock controllers
~~~~~~~~~~~~~~~~~

Each fast domain has an on-chip clock controller (``occ``) that drives all of
its functional flops and macros. Its output ``clk_core_g`` or ``clk_tx_g``
behaves as follows:

- With ``test_mode`` low it is the fast clock.
- With ``test_mode`` and ``scan_en`` high it is ``scan_clk`` for shift.
- In capture (``test_mode`` high, ``scan_en`` low), the fall of ``scan_en`` is
  synchronised into the fast clock through two flops. If the domain's
  ``test_occ_en`` bit is set, a clock gate then passes exactly one full fast
  pulse, or two consecutive pulses when ``test_occ_double`` is high, and the
  output stays low until ``scan_en`` rises again.

The output mux selects the fast branch only through ``test_mode`` and
``scan_en``. These change while ``scan_clk`` is low and the gated fast clock is
off, so the mux cannot glitch or cut a pulse short. The controller's own flops
have synchronous resets, are cleared while the synchronised ``scan_en`` is
high, and are not scanned. The tester pulses the two domains in separate
windows, so paths between the domains are not captured at speed. The
controller simulation covers every phase of the ``scan_en`` release and checks
that each controller gives exactly the programmed number of pulses, none
shorter than half a period.

Scan
~~~~

Flops are replaced by scan flops after the floorplan and stitched by location
after global placement. Each chain holds at most 400 flops, all in one domain.
The block has 40 chains on ``scan_in`` and ``scan_out`` [39:0], which the RTL
declares with the outputs tied low. The estimate is about 12,000 flops, of
which about 9,000 are in the core domain and 3,000 in the transmit domain. The
crossing FIFO storage written on ``clk_core`` accounts for about 4,900 of the
core flops (eight FIFOs of four 144-bit entries and one of four 74-bit
results). At least 23 core and 8 transmit chains are needed, and at the
estimate 30 core and 10 transmit chains hold about 300 flops each. The split is
fixed when the flops are counted after synthesis with scan.

The reset synchronisers have no test-mode bypass. A bypass was removed because
its path from the reset pin to every register of the domain could not meet the
1 ns bound. The synchroniser flops are also left out of the chains, so the
synchronised resets cannot be controlled in capture. Scan test controls them
only through the reset pins ``rst_core_n`` and ``rst_tx_n``.


Floorplan
---------

Outline
~~~~~~~

The outline is a 2:1 rectangle with its long side along the data flow from
west to east, at 54% utilization of cells, taps and macros over the core. It is
fixed at RTL freeze from the measured cell area. The macros are these:

.. list-table::
   :header-rows: 1
   :widths: 34 10 28 28

   * - Macro
     - Count
     - Size (um)
     - Area (um2)
   * - ``fakeram_256x128`` (buffer bank)
     - 9
     - 16.72 x 84.0
     - 12,640
   * - ``fakeram7_2048x39`` (map copy)
     - 2
     - 20.33 x 166.6
     - 6,774
   * - ``fakeram7_256x32`` (client table)
     - 1
     - 8.36 x 42.0
     - 351
   * - Total
     - 12
     -
     - 19,765

At RTL freeze the routed cells and taps of run 06 took 9,474 um2. With the
19,765 um2 of macros a 54% core is (9,474 + 19,765) / 0.54 = 54,146 um2, which
as a 2:1 rectangle is 329.1 x 164.5 um, in a die of about 333 x 166.6 um. That
core is lower than a map macro (166.6 um) and than a two-high bank column
(168 um), so the outline can only be met with the map macros on their side.

A turned map macro cannot be connected. Its signal pins are 24 nm squares on
M4 at the macro's edge, and the kit's abstract covers the whole macro, pins
included, with an M4 obstruction. Upright, each pin is reached by an M4 wire
along the preferred direction from outside the macro. Turned, the pins lie on a
horizontal edge, where only a via from M5 can reach them, and the via's M4
landing is wider than the pin. Even with the obstruction opened around each
pin, 23 of the 92 signal pins of each macro stay out of reach, because they lie
in line with an M4 supply bar that ends 24 nm inside the edge, and the bar's
width asks for 72 nm of space. The attempts and their logs are in the runs
record of run 07.

The layout therefore uses about the smallest 2:1 die that holds an upright
map macro: 333.7 x 167.2 um (55,794.6 um2, 1.996:1), within the die area
bound of 55,800 um2. The pins stand on the die edge, so the core needs no
margin for them. Its 618 rows (166.86 um) hold the 166.6 um maps and start
one row above the die's south edge, since rows stand on the 0.27 um grid
from the die's origin and the edge rails, centred on the core boundary,
would otherwise reach below the die. The core is 333.234 x 166.86 um
(55,603 um2), so the utilization is 52.7% at placement, and the 54% target
stays an open item. That core is too low for two banks one above the other,
so the banks stand single high.

Placement
~~~~~~~~~

Units are placed along the data flow from west to east:

1. The ingress registers, ``demap`` and ``aligner`` at the west edge.
2. The nine buffer banks, single high and side by side, the even ones at
   the south edge and the odd ones at the north edge.
3. The reader and the two map macros.
4. The crossing FIFOs on the boundary between the domains.
5. ``remap``, the client table and the egress registers at the east edge.

All macros have their pins on M4 along one vertical edge. M4 runs horizontally,
so the macros stand upright (R0 or MY) to reach their pins along the preferred
direction. Each clock controller sits beside its clock pin at mid-height of
that edge.

Each bank column is 16.72 um wide, and the columns stand 4 um apart. An even
bank stands 2 um above the south core edge and faces east (MY), and the odd
bank after it stands 2 um below the north edge and faces west (R0). The two
banks of a pair face each other across their gap, where they overlap in
height by 5.2 um, and the muxes of each sit in the free half of the other's
column. The channels under the south banks and over the north ones give the
wires along the edges every layer. Over an SRAM only M6 runs east to west, and
without the channels the nets between the free halves of two columns crowded
onto it in the gcell rows next to the edges (runs record of run 19). The
ingress area west of the banks is 14 um wide and the reader channel between
the banks and the maps 12 um, so that the maps stand 38 um further west than
with the widths of the first layouts and leave a band of 75.8 um east of
them. The client table stands 52 um east of map
copy 1, whose pins face it, and 32 um from the core's east edge.

The first 4.32 um (16 rows) along the south and north core edges are kept
mostly free of cells by a soft placement blockage, so that the pins and the
wires that pass under and over the columns have those rows. With cells there,
global routing left gcell edges over capacity at the pin edges (runs record
of run 12).

The map macros stand the full height of the core, so every net between the
reader's side and the crossing's side passes over them on M6. The placer puts
most of the crossing FIFOs' storage in the free halves of the bank columns,
beside the buffer's read-response registers, and the remap's logic beside the
reader, west of the maps (run 19). A guide that held the whole crossing unit
east of the maps (``FGU_XCROSS_GUIDE_WIDTH``) doubled the nets across the maps
and left more overflow on the trial die (runs record of run 15). On the
present die it leaves no room east of the maps for the remap, which then
moves west of them, away from the FIFOs' heads, and global routing overflowed
on a third of the die (runs record of run 23). With every transmit unit and
all its logic in the band, and the maps 38 um further west, the order holds
and the layout routes with less wire (runs record of run 35). The FIFOs'
storage then puts more than half of the core clock's registers at the east
end, and one tree rooted at the centroid of all of them sends the clock of
the west registers east and back, so that the core insertion in capture
exceeded 350 ps. The core clock is therefore built as two trees, one for
the registers west of x = 215 um, which lies over the first map copy, and
one for those east of it, each from a
buffer of its own beside the controller, with one buffer delaying the
shorter west tree (runs record of run 38). The guide is on.

The nets that cross the SRAM columns crowd into the gcell rows next to the
south and north core edges. After the repairs at global routing, every net is
routed again in one full route, with up to 100 rounds against congestion,
since the repairs' own updates left a gcell edge over capacity in those
rows; the flow stops if any edge stays over (runs record of run 17).

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 66 20

   * - Edge
     - Ports
     - Pins
   * - West
     - ``clk_core``, ``rst_core_n``, ``rx_valid``, ``rx_slot``, ``rx_block``
     - 146
   * - East
     - ``clk_tx``, ``rst_tx_n``, ``tx_req_valid``, ``tx_req_slot``,
       ``tx_blk_valid``, ``tx_blk``
     - 148
   * - South
     - ``scan_clk``, ``scan_en``, ``test_mode``, ``test_occ_en``,
       ``test_occ_double``, ``scan_in``, ``scan_out``
     - 86

The 148 east pins fit along the 167 um edge at about 1.1 um spacing. The 86
south pins keep their order but stand only where a cell area lies above
them, 1.90 um apart over 161.4 um of the edge: a pin under an SRAM would reach
its cells through the crowded south gcell rows (runs record of run 17).

Layers and power
~~~~~~~~~~~~~~~~

Signals are routed on M1 to M7 only. The power grid uses M8 and M9, with via
stacks down to the cell rails and to the macros' M4 power pins, at most 25 um
apart. Static IR drop is held to 3% of the supply on each rail. The design is
one flat level, so the whole 3% belongs to it. The analysis uses 3 mW for each
256 x 128 and 2048 x 39 macro and 1 mW for the 256 x 32, which comes to 34 mW
for the twelve macros, and takes cell power from the activity of the workload
run.

The straps on M8 and M9 are 1.6 um wide, 20 um apart for each net. M5 stripes
of 0.216 um, 5 um apart for each net, take the cell rails up to them. VSS
has the outermost M8 straps, and the centres of the first and last VDD
straps lie 14 um and 12.9 um inside the core's south and north edges, so the
edge rows draw their current along these stripes alone, which at 0.12 um dropped 3.03% of VDD on
the trial die (runs record of run 12). Macro grids of
closer M5 stripes cross the macros' M4 supply bars, densest over the client
table. M7 is widened to 0.16 um at every via from M7 to M8, because the via
rule leaves M7 no enclosure of its cuts.


Verification
------------

The self-checking testbench drives the ports only and derives its
expectations from this specification. It runs twelve times, once for each
scenario below, and each run ends with BENCH PASS or fails.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Run
     - Scenario
   * - ``workload``
     - Eight slots at the full FGU rate, every payload checked, both lanes
       busy on ingress and egress, one client on two paths, client counts
       read back. Prints the throughput and latency figures and gives the
       activity for power.
   * - ``ppm_slow``, ``ppm_fast``
     - The transmit clock 0.3% slower or faster than nominal. Frames go back
       to back or get idle blocks between them, and the read lag stays bounded.
   * - ``swap``
     - A map swap with configuration traffic, a map write refused inside the
       swap window, a swap armed between two paths' frame starts and an
       enabled path that is never requested. Another path is held in mid-frame
       until the swap abandons that frame, and a pause of every slot then makes
       each path wait for its next frame with an empty crossing FIFO. A second
       swap is then armed while every path reads a frame of the first
       multiframe, and frames from the first frame of the second multiframe
       on must read the other copy.
   * - ``reset_core``, ``reset_tx``
     - Each reset alone in mid-traffic, with a command and a request in the
       first cycles after it ends. After the transmit reset, every path is
       held after an even number of sub-slots and disabled. The paths are
       then enabled one at a time, sixteen times in all, while some contexts
       have begun the next frame, and READ_PATH every four cycles times the
       skip of the stale frame. Every path is then enabled again in mid-frame
       and released, so that its crossing FIFO runs empty at write pointer 5
       (Gray code 111) at every frame end, and a pause of every slot makes
       each path wait there. After the core reset, contexts 0 and 1 reach
       SYNC in one cycle with no reference, context 1 on lane 1, and both must
       deliver that frame. A second core reset falls with every FGU slot
       requested, and the FGU slots must go quiet from the third transmit
       edge after it; an assertion checks that no egress slot table entry
       moves under an unheld lookup. Core resets then fall 0 to 10 ns after a
       transmit reset ends, in steps of 0.5 ns. Before the transmit traffic
       starts, transmit resets seen low at one, two and four edges, at four
       core clock phases, are followed by requests at the first eight edges,
       and every request from the third edge on must get an idle block. Then
       twenty transmit resets each meet a READ_MAP: ``rst_tx_n`` falls 1.55 to
       4.59 core periods after the command's block is driven, in steps of one
       eighth of a ``clk_tx`` period, and no reply for a read sent before a
       reset may come after it ends.
   * - ``align``
     - Slots with different idle spacing, a slot pushed out of the window and
       realigned at frame 0, a slot out of frame, CRC errors and late overhead
       blocks with the reference's own frame number.
   * - ``wrap``
     - Two multiframe wraps with the reader at its largest lag and a map from
       late ingress to early egress sub-slots.
   * - ``skew``
     - Slots at opposite edges of the window with a late reader after a
       transmit reset.
   * - ``collide``
     - Two lanes on one context, slot 31 on both lanes, a command burst with
       slot 31 not requested, a path requested every five cycles, and then
       all eight paths requested every five cycles for two frames, with no
       frame abandoned. Eight slots then arrive in one frame phase, two a
       cycle over four cycles at one block index, and the buffer overflow
       counter must stay at 0 with every payload delivered.
   * - ``handover``
     - Slot table writes take the reference context out twice. The reference
       context then goes silent past the limit three times, and once a
       successor sends a bad block. Each time the reference moves to the
       lowest-numbered aligned context, the frame count runs on, and the
       failed context returns through HUNT and PRESYNC. The next context's
       overhead block lands one, two and three cycles after a silence limit.
       In the first and second cycles of the handover window it is judged
       against the frozen position and declared, and one cycle later it is
       aligned as the reference context. Path 0 goes unrequested for 35
       frames and must skip the stale frames, count them and resume within
       two frames. Every slot then goes silent for 1,600 cycles and returns
       with a frame count 30 or more frames past the paths', and every path
       must finish its frame and start the newest ready frame within one
       frame. Context 0, then the only aligned context, has a frame error
       while every path reads a complete frame, which each path must send
       whole with its payload before it restarts by rule 1. The same is done
       with contexts 1 to 7 declared, and with context 1 taking the reference
       before the paths finish, under a frame count about 45 frames from
       theirs. The rest of the frame must then be idle, and every path must
       start the newest ready frame right after it with no skip counted.
       Last, context 1, in PRESYNC 40 to 48 blocks behind context 0, sends
       its overhead block one cycle after context 0's frame error, aligns
       against the frozen position with the frame count running on, and the
       reference is invalid for that one cycle. Every path must send the
       frame it reads whole with context 0's payload and restart at that
       frame or the next; one stale skip per path is allowed after that, and
       the skipped-frame counters are not checked.
   * - ``capture``
     - Both clock controllers in test mode, with one, two or no capture pulses
       counted through pipeline timing at the ports.

The workload run measures throughput over exactly one multiframe, so that the
count has no partial frames at its ends. The window opens in the core cycle in
which the ingress ports carry an overhead block with frame number 0 on the slot
of context 0, the reference, and closes in the cycle of the next one. Every
block driven on an enabled slot in between is counted, except a lane-1 block
that the same-context rule drops. The run fails unless the window is one
multiframe long and 1,000 times the count is at least 625 times the cycles. The
figure it prints is the count per 1,000 cycles rounded down, so it reaches 625
exactly when the goal is met.

The project's own checks cover what the sign-off command does not: the clock
controller simulation across every phase of scan-enable release, a four-state
run in which no control output is unknown after reset, the equivalence of the
placed netlist with the RTL, and the floorplan and scan check of the placed
design. Each of them is seen to fail on an injected fault.
