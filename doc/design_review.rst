=========================
Lumbini-FGU design review
=========================

The plan of the block was reviewed before design work by reviewers who had
only the requirements and the plan. They worked concrete cases through it and
reported the faults that they could show, R1 to R8 below. A later review of the
plan added the cases S1 to S5. Every case held for the plan, and the
Lumbini-FGU specification fixes each of them. The last column names the
testbench runs (``+test=`` plusargs) or the flow step that cover the case.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 36 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With the group taken as the frame number mod 3, frames 18 and 0 share a
       group with only frame 19 between them. A reader that lags at the
       multiframe wrap reads words already overwritten.
     - serious
     - The group comes from a frame count modulo 60 that runs on across
       multiframes and travels with the frame to the reader.
     - ``wrap``, which checks at the ports that every delivered word belongs
       to the frame that its egress frame number and position give.
   * - R2
     - With an idle block after every egress frame, an egress 100 ppm slower
       than the ingress loses 0.0194 blocks a frame and overruns the slip
       frame after about 10,000 frames.
     - serious
     - Egress frames go back to back when the reader is behind, so a frame
       needs 193 positions against the 194 blocks of an originating node.
     - ``ppm_slow``, ``ppm_fast``
   * - R3
     - Frame 19 became readable at the moment the copies swapped, so it was
       read from the new copy and a moved client appeared a frame early. A
       map write in flight could land in the new active copy.
     - serious
     - All paths change copy at a chosen frame 0, and map writes are refused
       while the swap is pending.
     - ``swap``
   * - R4
     - A client-table access on every request and a write-back per word need
       1.6 accesses a cycle on a single-port macro, and two lanes updating
       one client lose a count.
     - serious
     - Each path makes one read-modify-write per sub-slot through one arbiter
       shared with configuration, and client enables are held in the core
       domain.
     - ``workload``
   * - R5
     - A long transmit reset stalls the reader at frame *f* while the writer
       goes on, and egress frame *f* later carries a newer frame's payload.
     - serious
     - After a transmit reset every path restarts at the newest ready frame,
       and stale frames are skipped and counted.
     - ``reset_tx``
   * - R6
     - Without requests for slot 31 the reply queue fills, and the next
       command runs without a reply or is lost without notice. Two commands
       in one cycle lost the one on lane 1.
     - serious
     - At most eight commands are outstanding, one per reply queue entry.
       Later commands are discarded and counted in every reply, and slot 31
       is taken on both lanes in lane order.
     - ``collide``
   * - R7
     - Slots with one and with two idle blocks per frame drift apart by a
       block a frame, so slots do not stay aligned by themselves.
     - serious
     - All FGU slots must be paced from one upstream reference. A slot that
       leaves the window is declared, its clients get idle words, and it is
       aligned again at frame 0. Per-client idle deletion was not taken,
       because the three-frame buffer cannot hold a client that appears once
       in 20 frames.
     - ``align``
   * - R8
     - A 54% core for the estimated cells, taps and macros is about
       340 x 170 um, smaller than the outline assumed, and the trial die then
       in use gave only 48% utilization.
     - serious
     - The trial die is 342 x 171 um, bank columns abut, the map macros sit
       flush with a core edge, and the specification derives the cell area
       below which the core is lower than the macros.
     - First synthesis with scan records the cell area. The floorplan check
       in CI holds utilization, pin sides and macro orientation.
   * - S1
     - A swap armed after one path started frame 0 but before another did
       changed the two paths' copies a multiframe apart. A client moved
       between them was lost or sent twice for that multiframe.
     - serious
     - The swap takes effect for all paths at one chosen multiframe that no
       running path has started.
     - ``swap``
   * - S2
     - Two slots at opposite edges of a half-frame window used up the slip
       frame. A reader that started slightly late after a transmit reset sent
       payload already overwritten by the frame three ahead, with a good CRC.
     - serious
     - The window is a quarter frame either side of the reference, which
       leaves half a frame of slip margin. A frame is skipped when any
       context has begun the frame two ahead of it.
     - ``skew``
   * - S3
     - An enabled path that is never requested never starts frame 0, so a
       swap that waits for every path never completes and every later map
       write is refused.
     - serious
     - Paths that are not running do not hold up the swap, and a stalled
       path is released when the frame after the swap frame is ready.
     - ``swap``
   * - S4
     - A slot that lost frames 17 to 19 and realigned at frame 0 still held
       frame 16 in frame 19's group. The reader either stalled for it or sent
       frame 16 again.
     - serious
     - Frame-complete flags are kept per context and group with the frame
       count as tag. The start rule looks at positions, and only complete
       frames are delivered.
     - ``align``
   * - S5
     - The plan held one multiframe reference but did not say which slot it
       follows or what happens when that slot fails. A reference that
       stopped at the failed slot's last position put every other slot out
       of the window within about a frame. Those slots were declared and
       could not align again at frame 0 against a reference that no longer
       moved, so every client of the port got idle words.
     - serious
     - The reference follows one aligned context, the first to be aligned
       while no reference is valid. When that context leaves SYNC or loses
       alignment, the lowest-numbered aligned context takes over, and its
       frame count, frame number and block index are copied into the
       reference, so the frame count runs on. With no context aligned the
       reference is invalid until the next context is aligned. In the RTL
       the new reference context is registered in the cycle after the old
       context's aligned flag falls, and its position a cycle later.
     - ``handover``. Slot table writes take out the reference context
       (context 0, with contexts 1 to 5) and later its successor (context
       6). The reference context 0 then goes silent, and READ_STATUS shows
       it in SYNC 960 cycles into the silence and in HUNT with one frame
       error just past the limit. Context 1, next in line, sends its
       overhead block of frame 19 in the second cycle of the handover
       window. It is judged against the frozen position and declared, and
       the reference passes to context 2. Context 1 aligns again at frame 0,
       and context 0 through HUNT and PRESYNC. The reference context 2 then
       fails on a bad block and returns where it can align only against
       context 0, which shows at the ports that the lowest-numbered aligned
       context took over. READ_PATH and every delivered payload show that
       the frame count runs on, and the frames lost to each failure carry
       idle words. The other contexts then pause into a new order, and
       contexts 0 and 2 go silent in turn. Context 2's overhead block comes
       one cycle after the window and is aligned as the reference context,
       and context 3's comes in the first cycle and is declared against the
       frozen position, so both cycles of the window and the cycle after it
       are hit.
