IOCA implementation plan
========================

The IOCA is the coherent write agent between one root-complex port of the I/O
bridge and the coherent fabric of a four-socket server. A bridge holds two of
them. Inbound DMA writes arrive on a 256-bit AXI4 write-only slave. The agent
gets ownership of each 64-byte line from the home directory, merges the written
bytes into a retained copy of the line, and keeps the line in M, O or E until it
is evicted or snooped away. The port-level behaviour is specified in the IOCA
interface note. This note is the implementation plan: units, pipelines,
memories, protocol decisions, clocks, test, floorplan and budgets.

The block is built flat, as one level named ``ioca``, in ASAP7 at 900 MHz. With
about 53,500 cells (48,000 in the first estimate) and 12 SRAM macros it does
not need partitions, and one
level keeps the clock tree, timing and IR analysis in one database. Flat timing
across a hierarchy is therefore the block's own timing: there is no second level
to join.

Units
-----

.. list-table::
   :header-rows: 1

   * - module
     - function
     - macros
   * - ``axi_ingress``
     - AW queue, line splitter, W beats into the beat buffer, strobe store, B
       ordering per ID, unsupported-burst detection
     -
   * - ``beat_buffer``
     - 64 beats of 256 bits and their free list
     - four ``fakeregfile_64x64``
   * - ``lookup``
     - arbitration, tag RAM and its clearing, the tag loop, PLRU replacement,
       pending-way bits
     - ``fakeram7_64x256``
   * - ``tracker``
     - ``TRACKER_DEPTH`` entries, each with its line and victim, a CAM on both
       addresses, request issue, grants, fills, write-back completions, the
       per-ID dependency matrix
     - two ``fakeram7_64x28``
   * - ``merge``
     - fill writes, read-modify-write merges of the line and its byte-valid mask
     - four ``fakeram_256x128``, one ``fakeram_256x64``
   * - ``evict``
     - victim and drain write-backs, three line buffers that stage outgoing
       beats and snoop data
     -
   * - ``snoop``
     - snoop queue, responses and forwarded data; snoops take the lookup
       pipeline's stages
     -
   * - ``fabric_link``
     - credit counters, channel registers, link handshake
     -
   * - ``apb_regs``
     - APB slave, control and status, clock-domain crossing, event counters
     -
   * - ``mbist``
     - March C- over all twelve macros, from APB or the test pins
     -
   * - wrappers
     - ``sram_*`` (one per macro type, with the MBIST mux), ``clock_gate``,
       ``sync_cell``, ``reset_sync``
     -

Line flow
---------

1. Accepted AW bursts wait in the AW queue. The line splitter takes each W
   beat into the beat buffer for the burst at the head of the queue and forms a
   line request when the beat that ends the line arrives: the second beat of a
   line, or a lone beat at either end of the burst. A request is therefore never
   formed before its beats are in the buffer. It holds the line address, the
   AXI ID, its beat slots, whether its 64 strobes are all present and set, and
   whether it is the burst's last line. The strobes stay beside the beat
   buffer, one word for each slot.
2. Every line request takes a tracker entry at lookup, hits in M included. The
   entry lives until the line has merged and, for a miss with a dirty victim,
   until the victim's write-back has completed.
3. Lookup reads the tag RAM in L0. In L1 the bypass mux, the four-way compare,
   the tracker override and the MOESI next state are computed, and the result is
   registered and fed back to the L1 of the next lookup to the same set (the
   tag loop). A lookup that allocates an entry writes its way's tag with state
   M from L2, or later if a snoop holds the RAM port. For a miss this is the
   victim way.
4. A hit in M needs no request. A miss, or a hit in O or S, asks for ownership:
   ``ITOM`` from I or S when the line's 64 strobes are all present and set,
   ``UPGRADE`` from O, and ``RDOWN`` in every other case.
5. A dirty victim is read once into one of three line buffers and sent with
   its ``WRITEBACK``. A clean one sends ``EVICT``. The slot can be filled as
   soon as the victim's data has been read.
6. Every fill is written into its slot when it arrives, and its credit returns
   at once. A merge is picked once the entry owns the line and its predecessor,
   the previous line request of the same AXI ID, has committed or has had its
   merge picked, and it goes through the fill's write pipeline. When that holds
   as the fill's first beat arrives, both beats carry the write, and the entry
   has merged without a pick once they are written. Otherwise neither beat
   carries it. The pipeline rules below give the exact terms.
7. A B response leaves when the last line of its burst commits. Merged lines
   commit in order per ID, so B responses are in order too.

Protocol decisions
------------------

The plan as first written left several cases open or wrong. We settled them as
follows, and the IOCA interface note states each at the ports.

- **Every request holds an entry.** A queued hit in M took no tracker entry in
  the first plan, so its way was not protected by the pending-way bits and a
  later miss in the same set could evict it before the queued write merged. A
  snooped queued hit also had to ask for ownership through a free entry, and a
  tracker full of younger writes of its ID deadlocked. With an entry for every
  request both cases go away, and the hit asks for ownership again through its
  own entry.
- **Snoops see live entries first.** An invalidation of a line with a live
  entry used to clear the tag, and nothing wrote it back to M after the merge.
  Snoops now match the tracker CAM in L1, beside the tag loop, with a bypass for
  an entry allocated the cycle before. On a match only the entry's state
  changes, and the tag RAM keeps the M written at install, which is the state
  the line holds once the entry merges. An entry that counts as picked, which
  includes one whose fill carried its write, is no longer matched. The snoop
  is then answered from the tag word and marks the entry, so that no request
  takes its way over at the commit.
- **Same-line requests are serialized.** A lookup that hits the line or victim
  address of a live entry waits until that entry is freed. Writes to one line
  therefore merge in AW order, whatever their IDs.
- **Grants are acknowledged.** Grants, fills and snoops travel on separate
  channels, so a snoop could overtake a grant and leave two owners. The agent
  sends ``COMP_ACK`` once it has a grant or both beats of a fill, and the home
  sends no snoop for that line until it has the acknowledgement.
- **Upgrades from O have their own opcode.** A snoop before the grant of an
  upgrade is answered from O, with the data. If the snoop was an invalidation,
  the home answers the ``UPGRADE`` with a fill instead of a bare grant.
- **The link is acknowledged.** After a main-domain reset the agent raises
  ``fab_link_up`` only while ``fab_link_ack`` is low, that is, once the home has
  dropped every message and directory entry of the agent. Old fills can no
  longer land in new entries. On the AXI side the root port's master shares
  ``rst_n``, as AMBA AXI requires.

Pipeline rules
--------------

The lookup pipeline has three stages. L0 arbitrates and reads the tag RAM, L1
runs the tag loop, and L2 hands the result to the tracker, queues read jobs and
pushes the snoop response. Fills and merges share the write pipeline of the
data arrays, in which F0 reads, F1 holds the data and F2 writes. The rules
below are those of the RTL, by the cycle in which each acts. The protocol
models check them, and several of them came from a counterexample or a
deadlock that the models reported.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - cycle
     - rule
   * - L0
     - The op is chosen in this order: the snoop at the head of the snoop
       queue when no snoop is in L1, a replay offered by the tracker, a new
       line request, a step of the drain walk. A new request also waits while
       any replay is pending, while its set may be full (every way pending, or
       all but one with a lookup of the set in L1) and until a free entry has
       been chosen, which is done a cycle ahead. A way released in the same
       cycle counts for the set-full test only from the next cycle.
   * - L0
     - The tag RAM port goes to the clear after reset or MBIST, then a
       snoop's read, then the oldest deferred tag write, then the tag write of
       the op in L2, then the read of any other op. Ops other than snoops start
       only when no tag write is due, so a tag write is deferred only by a
       snoop. The deferred queue holds two writes and writes them in order.
   * - L0
     - While MBIST runs and while the clear after it runs, a snoop is taken at
       once and answered I without a read, because the agent holds no line. In
       the one cycle between the end of MBIST and the start of the clear a
       snoop reads the RAM, which March C- leaves at zero, so every way is I.
       The clear after reset ends before ``fab_link_up`` rises, so no snoop
       meets it.
   * - L0
     - The op takes the set word from the tag write in L2 or from the
       deferred queue, the newest first, in place of the RAM data. Pending and
       PLRU bits come from the op in L2 when there is one.
   * - L1
     - The op directly ahead, now in L2, supplies the set word, the pending
       bits and the PLRU bits. A way released in the same cycle is cleared in
       every copy of the pending bits.
   * - L1
     - A new request that meets the youngest live request of its line in the
       L0 CAM is blocked. A new or replayed request whose line is a live
       victim takes a way as a miss at once and holds its ownership request
       until the victim's ``GNT_WB_DONE``. A victim is seen in the L0 CAM, and
       as the victim chosen by the op in L2 or by the op that was in L2 when
       the request was in L0.
   * - L1
     - A miss takes a way without a pending bit, an invalid way first, then
       the PLRU way, then the lowest-numbered way (section Replacement). A
       replay that keeps its line's way takes exactly that way, which the
       tracker offers with the replay, and every other replay chooses as a
       miss. With no way left the request waits for any commit.
   * - L1
     - A live victim answers a snoop first, then an entry that holds the line
       and does not count as picked (requested, owned, or in L2 with a hit or
       a miss), then the tag word. An entry counts as picked from the cycle its
       merge is picked, or from the cycle its second fill beat is in F2 when its
       fill carried the write. Such a line is therefore answered from the tag
       word, which holds M for it. Only an answer from the tag word writes the
       tag RAM.
   * - L2
     - A blocked request waits in its entry for the event it met: the commit
       of the entry ahead on its line, that entry's ``GNT_WB_DONE``, or any
       commit when its set was full. If the event came while the lookup was in
       flight, in this cycle or the two before, it replays at once. Replays are
       offered one at a time, in cycles in which no fabric request reads the
       entry addresses.
   * - L2
     - A snoop that matched an entry changes only that entry. Its prior state
       becomes O, S or I, and an owned entry that has not merged asks for
       ownership again. A snoop that meets a line whose entry counts as picked
       marks the entry as snooped.
   * - L2
     - A snoop on a dirty victim is sent the victim's data from the line
       buffer that still holds the victim's unsent write-back beats. If the
       victim has not been read yet, a read job of its own reads the slot.
       Otherwise the answer is ``RSP_WB_PENDING``.
   * - tracker
     - The ownership request of a miss with a dirty victim leaves only once
       the victim has been read into a line buffer. Victim requests go first,
       and one request leaves a cycle.
   * - tracker
     - An ownership request also waits while any queued read job, for a
       victim or a snoop, reads the entry's slot, so that the job still finds
       the slot's old line. Each entry counts the job pops it needs. The count
       is loaded in L2, when a job of its slot is pushed and, for a request
       that takes a way over at a commit, from the committing entry.
   * - commit
     - At the commit of an entry that a blocked request waits behind on its
       line, that request takes the entry's way over, owned in M, without a
       lookup. If the entry was snooped, or a snoop to its line is in L0, L1
       or L2, the request replays instead, since the line may no longer be M.
       The way's pending bit is cleared at a commit only when the committing
       entry is the youngest of its line.
   * - pick
     - One merge is picked a cycle, for an owned entry whose predecessor of
       the same ID has committed or had its merge picked, with no fill beat of
       its own in the write pipeline, no mask clear of its own offered in the
       cycle and no snoop to its line in L0, L1 or L2. Picks also wait in the
       cycle after a new request is allocated, while the payload RAM takes its
       merge copy, and while two picked merges are queued. A predecessor whose
       fill carried its write counts here only if it had merged when the entry
       was allocated. One that merges so later counts once it commits, which
       is slower but keeps the order.
   * - F0
     - Fill beats enter as they arrive, ahead of merge beats. The fill's first
       beat, in either order, carries the write when the entry's predecessor
       passes the pick test above, and the second beat follows that choice.
       An entry whose fill carried the write has merged without a pick once its
       second beat is in F2. Its ``COMP_ACK`` leaves no earlier than the cycle
       after that beat entered F0, and the home sends no snoop to the line
       before it has the ``COMP_ACK``, so such a snoop reaches L1 only after
       the entry has merged.
   * - F0
     - A merge beat that reads the line (partial strobes, or a merge left with
       no beat to write, which rewrites beat 0 with its own bytes) waits while
       F2 writes the same pair of macros. The merge ends, and the entry has
       merged, when its last beat is in F2.
   * - commit
     - One merged entry commits a cycle, once its predecessor of the same ID
       has committed and, for the last line of a burst, the B queue has room.
       B responses therefore keep AW order per ID, although the
       arrays may be written out of that order.
   * - tracker
     - After an ``ITOM`` grant the slot's byte-valid mask is cleared before
       the ``COMP_ACK`` leaves. An entry picked for its merge before the clear
       skips it and sends its ``COMP_ACK`` once the merge ends.
   * - jobs
     - Victim and snoop reads are served in order. A job takes one of three
       line buffers and reads each half of the line in a cycle in which F2
       does not write that pair and no merge beat reads it. A read waits while
       a merge of its slot is picked and queued, in the merge unit, or in F1
       or F2, so a snoop that met the merge sends the merged line. A read for
       a partial answer also waits for the byte-valid writes. Snoop beats
       leave after their response, write-back beats after their request.
   * - jobs
     - The job queue has eight places. An op other than a snoop starts only
       while four places stay free after it and the ops ahead of it, one for
       each snoop credit. A snoop's credit returns once its response has left
       and its read, if it has one, has taken a line buffer, so every snoop in
       flight finds a place even while data-out credits are held back.
   * - out
     - A ``COMP_ACK`` leaves only in a cycle without a queued snoop response.

Replacement
-----------

Each set keeps three PLRU bits beside its four pending bits. Bit 0 chooses
between the pairs of ways, ways 0 and 1 when it is clear and ways 2 and 3 when
it is set. Bit 1 then chooses way 1 over way 0 when set, and bit 2 chooses way
3 over way 2. The way the bits point to is the PLRU way. Reset clears the bits,
so the PLRU way of every set starts at way 0. The tag clear after MBIST, the
drain walk and snoops leave them as they are.

A lookup touches a way when a new or replayed request hits it, in any state,
or takes it on a miss. The touch points the bits on the way's path away from
it.

.. list-table::
   :header-rows: 1

   * - way touched
     - bit 0
     - bit 1
     - bit 2
   * - 0
     - 1
     - 1
     - unchanged
   * - 1
     - 1
     - 0
     - unchanged
   * - 2
     - 0
     - unchanged
     - 1
   * - 3
     - 0
     - unchanged
     - 0

A lookup that is blocked or finds its set full touches nothing, and neither
does a request that takes a way over at a commit, a snoop or a drain step.
Touches act in lookup order, so a lookup of the same set in the next cycle
already sees the touch of the one before it.

A miss takes a way whose pending bit is clear, chosen in this order:

#. the lowest-numbered invalid way,
#. the PLRU way,
#. the lowest-numbered way.

With no way left the request waits for a commit. A way's pending bit is set by
the lookup that touches it and cleared at the commit of the youngest live
request of its line. When the committing request is not the youngest, the way
stays pending for the next request of its line, which was blocked behind it.
That request takes the way over at the commit, or keeps it and replays. A
replay that keeps the way takes exactly that way, as a hit or as a miss
without a victim, and every other replay chooses like a new miss. The kept
way is carried with the replay and not inferred from the set, because a snoop
that meets a picked line writes its way as I while the bit stays set, and two
lines of a set can each leave such a way. A pending bit is therefore cleared
only when no other live request holds its way, and it never outlives the last
request that holds it.

The victim's ``WRITEBACK`` or ``EVICT`` carries the miss's txn and leaves
before the miss's ownership request, so each victim is seen at the ports
beside the line that replaced it.

The first plan named PLRU replacement and left the tree, the touches and the
case of a pending PLRU way open. The rule above is the one the RTL was built
with, and the bench checks it.

Protocol models
---------------

Two Murphi models are run by ``make model``, outside CI. Both check ownership
(at most one writable copy of a line, and no copy beside it), data (every
response, write-back, fill and merge equals a reference copy built from the
merged writes), order and deadlock (the stuck detector, and the liveness
property that every write can still reach its B). The message model checks
that a write merges only after every older write of its ID. The pipeline
model checks the order that the rules above give. A write is written into the
arrays, and shown in snoop data or a write-back, only once every older write
of its ID has been picked or has merged, and commits follow the ID order.

- The message model has the home, two agents of this kind, lines X and Y, and
  two writes on one ID in each agent, one of which crosses the other agent's
  order. A message that a state does not expect is an error.
- The pipeline model is the RTL cycle by cycle at its smallest size: one set
  of two ways, two tracker entries, three lines, three writes on one ID,
  grants and fills in either order, and snoops. It has the lookup stages with
  the deferred tag writes and both bypasses, the tracker's blocking, replay,
  hand-off and release history, the merge pick and its queue, the write
  pipeline shared by fills and merges, the byte-valid clear after ``ITOM``,
  the read jobs, the three line buffers, and data-out credits that the home
  returns when it likes.

The pipeline model runs in four variants. The table gives the runs of
``make model``: the message model on four threads with the model files of
commit ``9e8a073``, and the pipeline model on three threads with those of
``60756a2``.

.. list-table::
   :header-rows: 1
   :widths: 18 46 14 10 12

   * - variant
     - start and size
     - states
     - time
     - result
   * - ``messages_two_lines``
     - lines X and Y, written crosswise by the two agents
     - 1,780,028
     - 51 s
     - no error
   * - ``messages_one_line``
     - one line, written twice by each agent
     - 29,311
     - 0.5 s
     - no error
   * - ``pipeline_full``
     - empty set, one full-line write in any place or none, two snoops
     - 3,952,668
     - 90 s
     - no error
   * - ``pipeline_snoops``
     - empty set, partial writes, three snoops
     - 5,124,610
     - 120 s
     - no error
   * - ``pipeline_held``
     - both ways start with a line in I, S, O or M, partial writes, two
       snoops, no liveness pass
     - 20,298,344
     - 162 s
     - no error
   * - ``pipeline_victims``
     - four lines, two partial writes, both ways start held, two snoops, no
       liveness pass
     - 10,509,494
     - 89 s
     - no error

The held variant needs 2.1 GB of memory, the victims variant 1.1 GB and the
others less than 600 MB. Where a run stops at an error, the state count
depends on how the four threads share the search.

What they leave out: credits and buffer depths, fill beats as separate
messages, the drain, resets, the link handshake and MBIST (message model).
The pipeline model has one beat a line and so one pair of data macros, no
credit on the request and response channels, no room checks on the read-job,
payload and snoop queues, no drain walk, no unsupported bursts, and one AXI
ID. Its ``COMP_ACK`` goes to the lowest entry rather than in turns. A
fill or grant is taken in the cycle after the home sends it, a cycle earlier
than through the RTL's input registers, and the home sees a ``COMP_ACK`` in
the cycle it leaves. The first message model tried every mix of full and
partial writes and ran for 23 minutes without an error, so it was cut down to
a full-line first write and a partial second write in each agent. A pipeline
model with its ways holding lines and a full-line write at once came to more
than 80 million states, so the held variant has no full-line write, and the
liveness pass is left out of the held and victims variants.

The pipeline model has no B channel, so a merged write commits at once, and
with two entries it cannot reach a replay beside another line's invalid
pending way (G1 in the design review), which needs three live requests and a
commit held for B room. The bench's directed replay case covers it.

Each counterexample is a directed case of the bench.

.. list-table::
   :header-rows: 1

   * - case
     - model
     - what failed
   * - P1
     - pipeline
     - An invalidation matched an entry that had merged but was still live.
       The tag write was suppressed, the tag RAM kept M, and the next write to
       the line merged without ownership.
   * - P2
     - pipeline
     - A merge was issued in the cycle a snoop in S2 took its line away, so
       the merge wrote a line the agent no longer owned.
   * - P3
     - pipeline
     - A buffered victim's beats left and its buffer was released while a
       snoop was about to read it in S3.
   * - P4
     - pipeline, victims
     - A snoop on a dirty victim read the victim's slot after the fill of
       the new line had been written into it, and sent that line's bytes as
       the victim's data. The sequence is given below.
   * - M1
     - messages
     - A snoop response and a write-back of the same line reached the home in
       the other order. This is legal, and the home must accept it.
   * - M2
     - messages
     - With the home freeing a line at its grant, a snoop arrived between the
       grant and the ``COMP_ACK``.

P1 to P3 were found on the pipeline as first built, with snoops in stages S0
to S4. P4 was found on the RTL at ``aff4105``. Ways 0 and 1 hold dirty
lines 1 and 2, writes A (line 0) and B (line 3) are partial, and the home
returns no data-out credit until cycle 11. Cycles are those of the model.

#. Cycles 1 to 3: A misses and takes way 0, line 1 is its dirty victim, and
   the victim's read job is queued. ``SNP_INV`` for line 1 meets the victim in
   L1 through the bypass from L2.
#. Cycle 4: the victim's read takes line buffer 0. The snoop in L2 sees no
   buffer holding the victim yet and the victim unread, so it answers
   ``RSP_DATA_I`` and queues a read of way 0, which takes buffer 1.
#. Cycles 4 to 7: B misses and takes way 1 with line 2 as its victim, and
   ``SNP_INV`` for line 2 does the same as the first snoop. Its read finds
   all three buffers busy and waits.
#. Cycles 8 and 9: line 2 has been read, so B's ``RDOWN`` leaves.
#. Cycles 10 to 12: the fill of line 3 goes through F0 to F2 and is written
   into way 1.
#. Cycles 11 to 13: a data-out credit sends buffer 0's write-back, and the
   waiting snoop read takes buffer 0 and reads way 1. Line 3's bytes go out as
   the data of line 2.

The request of a miss waited only for its victim's own read, and not for a
snoop's read of the same slot that was queued behind it. The race needs the
snoop in L2 no later than the cycle in which the victim's read takes its
buffer, and all three buffers held by beats that cannot leave. A pipeline
model with one line buffer finds the same case with three lines. With one
buffer and a rule that held only misses with a dirty victim, the held
variant found a second form: an invalidation of a line in M queues a read of
its way, a miss then takes the invalid way without a victim, and its fill is
written before the read.

Both forms are fixed by the tracker rule that holds an ownership request
while any queued read job reads the entry's slot (commit ``64a530d``, model
rule in ``9e8a073``). Removing the rule brings P4 back in the victims
variant. With one line buffer and the rule in place, the held variant passes
with 17,285,424 states and the victims variant with 9,439,420.

Memories
--------

.. list-table::
   :header-rows: 1

   * - use
     - macro
     - count
     - organisation
   * - line data
     - ``fakeram_256x128``
     - 4
     - 256 line slots ({set, way}) by 128 bits. Lanes 0 to 15 of a beat go to
       D0 (bytes 0 to 15) and D1 (bytes 32 to 47), lanes 16 to 31 to D2 (bytes
       16 to 31) and D3 (bytes 48 to 63).
   * - byte-valid masks
     - ``fakeram_256x64``
     - 1
     - one bit per byte of each line slot
   * - tags and state
     - ``fakeram7_64x256``
     - 1
     - one set per word, four ways of {tag 40, state 3}, 84 bits unused. There
       is no write mask, so every write carries the whole set from the tag loop.
   * - beat buffer
     - ``fakeregfile_64x64``
     - 4
     - 64 beats of 256 bits, both clocks on ``clk``
   * - tracker payload
     - ``fakeram7_64x28``
     - 2
     - one word per entry: AXI ID, burst information, line slot, beat slots,
       last-line flag

Every macro sits behind its wrapper, which holds the MBIST mux and the
macro's clock gate, and keeps the macro's enables low in every cycle without an
access. The kit has no usable
simulation model for ``fakeram7_64x256``, ``fakeram7_64x28`` or
``fakeregfile_64x64``, and the ``fakeram_*`` models OR a write into the old
word, so we use our own models of all five macro types.

At one line every three cycles each single-port macro has three access slots a
line. At full load, with a forward snoop on a third of the lines and a dirty
victim on every miss, the tag RAM needs about 2.7 accesses a line, the data
macros about 2.3 and the fill copy of the tracker payload 2.

The fill copy is read by fill beats and written once for each new request.
Its writes wait in a queue of four for a cycle without a read, and a new
request waits at L0 while three are queued. The second beat of a fill that
arrives in the cycle after the first takes the word read for the first beat,
so such a fill reads the copy once. A fill whose beats come apart reads it
for each beat.

.. list-table::
   :header-rows: 1

   * - operation
     - tag RAM
     - data and byte-valid
     - beat buffer
     - fill copy of the payload
   * - write hit on M
     - read
     - read and write
     - two beat reads
     - write
   * - miss or upgrade
     - read, then the install write
     - fill write, carrying the write when the predecessor of its ID has
       committed or been picked as the fill arrives
     - two beat reads
     - write, then one read for the fill, or two if its beats come apart
   * - the same, granted out of order
     - the same
     - fill write, then read and write at the merge
     - two beat reads
     - the same
   * - dirty victim
     - none (replaced at install)
     - one read
     -
     -
   * - forward or invalidating snoop
     - read, write on a state change
     - one read
     -
     -

Size and tracker depth
----------------------

The tracker's depth sets most of the area. It is chosen within 16 to 48 entries
to come nearest 48,000 cells after synthesis, and never below the depth at which
the full-load run meets its throughput figure. The trial syntheses below were
made from the RTL at commit ``24ed572`` with the flow's synthesis settings.

.. list-table::
   :header-rows: 1

   * - ``TRACKER_DEPTH``
     - cells
     - area with macros (um2)
   * - 24
     - 42,094
     - 15,215
   * - 32
     - 47,839
     - 16,051
   * - 40
     - 54,671
     - 16,951
   * - 48
     - 60,607
     - 17,821

An entry costs about 720 cells, against the 450 that the first estimate gave,
because every request now holds an entry and the dependency matrix grows with
the square of the depth. We set ``TRACKER_DEPTH`` to 32. A power of two also
keeps every index of the tracker's arrays in range.

The full-load figure was measured again on the RTL after the freeze, at three
depths, by ``make depth_sweep`` on commit ``fe56fd1``. Each depth is built from a
copy of the top with its default changed, and every bench run of the design
is run on it. That workload holed a quarter of its beats, so a little over
half of its lines were whole, and the tracker still read its fill payload for
each fill beat. The sweep was not run again on the RTL and load of release
1.5, on which depth 32 gives 2,695 and 2,555.

.. list-table::
   :header-rows: 1

   * - ``TRACKER_DEPTH``
     - ``merge_cycles_per_1000_lines`` (limit 3,000)
     - ``stride_cycles_per_1000_lines`` (limit 3,000)
     - other bench runs
   * - 24
     - 3,576
     - 3,554
     - 9 of 10 pass, ``same_set`` fails
   * - 28
     - 3,135
     - 3,096
     - 9 of 10 pass, ``same_set`` fails
   * - 32
     - 2,851
     - 2,764
     - all 10 pass

Depth 32 is the smallest of the three that meets the throughput figure, so
the depth rule keeps it. At 24 and 28 the full-load and stride runs fail only
on their figures, and ``random`` with seeds 1 and 2 still passes. The
``same_set`` case ``commit_without_b_room`` is written for 32 entries. Its
round k keeps k + 10 writes in flight, and it fails from round 21 at depth 24
and from round 25 at depth 28, where the miss that it checks has written back
no way within its wait.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit ``dc3368f``. Later RTL changes need a reason from a
report, a review or a failing test. At the freeze, synthesis gives 53,231 cells
and 16,809 um2 with the twelve macros (8,988 um2), at ``TRACKER_DEPTH`` 32.
The cells grew from the trial syntheses' 47,839 with the merge picks, the
branch clock gates and the read-job hold of P4. We keep the depth at 32 and
correct the cell estimate, as the depth rule says. The depth sweep above
confirms that a smaller depth misses the throughput figure.

The planned size is therefore about 53,500 cells, not 48,000. After the freeze
the count moved with the timing restructures (52,725 at ``52f0112``), the
macro clock gates and the fill's merge choice kept per entry (53,530 at
``a783ee0``, the synthesis report of the whole run of that commit).

The floorplan sizes the core from the placed estimate (9,754 um2 of standard
cells after scan) and the macros (8,988 um2) at 54% utilization and 3:2, and
rounds its height to a step of eight rows (2.16 um), so that the top edge lies
on an M4 track. At 54% the estimate asks for 34,707 um2, a height of 563.4
rows, and the nearest step is 560 rows. This gives a core of 226.80 x 151.20 um
(34,292 um2) and a die of 231.12 x 155.52 um, which is the outline fixed at the
freeze. On the estimate the outline is therefore at 18,742 / 34,292 = 54.65%.
Placement measured 54.4% in the whole run of ``1b09737``.

One RTL change came after the freeze, for a failing case. With data-out
credits held back, three forwards filling the line buffers and five more
queueing their reads, the first queued read never sent its beats, because the
3-bit sequence number of its response had wrapped past the four that a buffer
compared. A buffer now counts its response as sent once its number lies outside
those still queued (``b1bd30b``, bench case ``snoop_beats_overtaken``).

A second RTL change came after the freeze for the quarter-load power ratio.
``make power_breakdown`` on the routed netlist gave these lines::

    class                          workload uW      %    quarter uW      %
    clock to branch gates               1194.4  100.0        1194.3  100.0
    macros                             40358.4  100.0       40315.7   99.9

The clock tree that carried the 16 macro clock pins toggled in every cycle at
any load, and the macros drew their power at every clock edge. Each macro
wrapper now gates its macro's clock with the macro's enable (``4bbc6d5``, record
``runs/quarter_power.rst``).

A third change came from ``make regress``, whose random seeds 80 and 688 failed
(``runs/regress.rst``): a fill whose entry's predecessor merged between its two
beats wrote one beat with the entry's write and the other without it. The
choice of the first beat now holds for the second (``ce72dd1``), and both
seeds join the bench's directed runs.

Flat timing
~~~~~~~~~~~

The block is one level with no hardened partition, so flat timing is the
sign-off timing of the routed database itself, and no separate flat run
exists.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - mode
     - ``clk``
     - ``apb_clk``
     - case analysis
   * - ``func``
     - 1.111 ns
     - 10 ns
     - ``test_mode`` 0, ``scan_en`` 0
   * - ``shift``
     - 10 ns
     - 10 ns
     - ``test_mode`` 1, ``scan_en`` 1
   * - ``mbist``
     - 1.111 ns
     - 10 ns
     - ``test_mode`` 1, ``scan_en`` 0

``clk`` and ``apb_clk`` are asynchronous. APB commands reach the main domain
through a four-phase handshake on two-flop synchronizers, and status returns
the same way with its data held stable. The request half is reset by the APB
reset and the answer half by the APB reset as the main domain sees it. The main
reset leaves the answer half running, so a command that meets it is answered
with an error and does nothing, and a reset of one side never leaves a phantom
command.
Each reset has its own synchronizer, which asserts at once and releases on the
clock. The synchronized reset forces every clock-gate enable on, so synchronous
resets reach gated flops, and it gates ``axi_awready``, ``axi_wready``,
``axi_bvalid``, the inbound credit returns and ``fab_link_up`` directly.

At-speed capture uses launch-on-capture: a pair of functional clock pulses
after the shift, as transition tests need ("Test methods identify small delay
defects", section "Limitations Of Traditional At-Speed Testing"). Capture is
therefore timed by ``func``, and ``scan_en`` is timed at shift speed only. The
same article shows that small delay defects are caught on long paths, so the
transition patterns should be generated along the paths that the timing
reports list as critical.

No clock path passes more than two gates. A root gate near the clock pin stops
the core when the agent is idle. Branch gates near their register groups carry
the unit and register-group enables. The wide port registers are gated by
their own valid inputs. At least 92% of the flops must be behind a gate. Every
register group has a branch gate of its own, opened only in cycles that write
it: each tracker entry, the fields of the lookup and merge stages, each queue,
the deferred tag writes, the fabric output fields, the MBIST engine and the
event counters.

Every macro clock pin has a gate of its own in the macro's wrapper, because a
macro's clock pin draws power at every edge whether or not the macro is
accessed. The gate takes the enable at the macro's pin, after the MBIST mux, so
MBIST clocks the macro in every mode. The beat-buffer register files have one
gate for each port, opened by that port's write or read enable. The tree stage
hangs each macro gate on the tree buffer whose arrival, with the delay to the
macro pin added, comes closest to the registers', so that the macro is clocked
with the registers around it.

These units run on the clock ahead of the root gate: the AXI input stage and
its readies, the fabric link's input registers and link handshake, the snoop
queue, the APB crossing with the main-domain registers and event counters, the
MBIST controller and the reset synchronizers. A write of ``CTRL.MBIST_START`` therefore lands and starts the
run while the root is closed after a drain. Every macro is behind the root,
and the root is open while any of these holds:

- the AXI side has a burst queued, W beats owed, a beat in its input stage,
  half a line held, a line request queued, or a B response queued or
  presented,
- the lookup has an op in L1 or L2, a deferred tag write, a snoop in flight,
  the tag clear, or a drain walk not yet finished,
- a tracker entry has a step that needs no message from the home, or a
  replay, a picked merge or a payload write is pending. Free entries, entries
  waiting for a grant or fill, blocked entries, owned entries waiting for
  their predecessor's commit and entries waiting for their write-back's
  completion count as idle,
- the merge unit has a beat in F0 to F2, a read job, a line buffer capture, a
  merge or a byte-valid clear,
- the fabric link has a credit pulse or a message in an input register, a
  message in an output register, inbound credits still to return (the
  link-up credits and snoop credits owed included), or the link coming up,
- the snoop unit has a snoop or a response queued, or a response whose read
  job has not left the job queue,
- a write-back line buffer is in use,
- MBIST runs, or is in the one cycle after its run that starts the tag
  clear.

``scan_en`` forces every gate open: the root, the branch gates, the port
register gates and the macro gates. In shift each macro is therefore clocked
at every edge, with its enables, address and data taken from flops that are
shifting, so its contents are not kept through a scan test. ``test_mode``
changes no gate, and only bypasses the reset synchronizers and lets the
``mbist_start`` pin start MBIST. In capture and in ``mbist`` mode every gate
follows its enable, as in ``func``.

The root closes only when nothing is in flight, which at quarter load is almost
never, so there the branch and macro gates save the power. The tree from the
root to the branch gates toggles in every cycle while the root is open. A root
enable that opened only for a cycle with an edge to deliver was tried: it
stayed open in 99.9% of quarter-load cycles and cost 200 to 300 ps of placed
slack. A gate per unit between the root and its branch gates would close only
in the cycles in which none of the unit's branch gates opens, which at quarter
load are 16% of the cycles in the tracker, 22% in the fabric link, 34% in the
input stage and 47% in the merge unit, so we did not build one.

Test
----

- Sixteen scan chains of about 750 flops each, stitched by location after
  global placement. The APB domain has its own chain, so no chain changes
  clock. ASAP7's scan flops have no asynchronous reset and only QN, so the RTL
  uses synchronous resets outside the reset synchronizers and the chains invert.
- The MBIST controller runs March C- on each macro, including both ports of
  the beat-buffer register files. Its paths to the macros are timed at 900 MHz
  in ``mbist``.

Victim check
~~~~~~~~~~~~

The testbench checks every victim that leaves the agent against the
replacement rule. It replays the line requests of each set in AW order, with
the set's lines and the PLRU values that the touches so far allow. The ports
do not show when a lookup runs, so we bound each way's pending bit instead.
A way is free when the last write of its line had its B before the new
request's line was formed, and pending while that line still waits for an
ownership grant. A way between the two may be either, and the victim must then
be a way that the rule gives for some mix of them. The observed victim also
narrows the PLRU values kept for the set.

A set is given up until the next drain or reset when the order of its lookups
cannot be bounded. That is the case for a request that may meet a live request
of its own line (it would be blocked and replay later), an invalidation while
a request of the set is in flight, and a drain. The workload, quarter and
stride runs have none of these and must check every victim. The same_set run
adds two cases. ``replacement_order`` walks one set through the rule, with a
hit, a pending PLRU way and an invalidated way. In ``commit_without_b_room``
a merged line that is not the last of its burst must commit while the B queue
is full, and the next miss of its set must then take its way. Live hits below
it move that line through tracker entries 0 to 27, one round each.
``scripts/bench_bad_victims.sh`` builds the bench on a lookup that never
touches its PLRU bits and expects the stride run to fail its victim check.

Victims checked by the runs of ``scripts/run_bench.sh`` at commit
``6e7de94``:

.. list-table::
   :header-rows: 1

   * - run
     - victims
     - checked exactly
     - against two or more ways
   * - workload
     - 2,144
     - 2,144
     - 0
   * - quarter
     - 544
     - 544
     - 0
   * - stride
     - 1,344
     - 1,344
     - 0
   * - same_set
     - 110
     - 53
     - 30
   * - late_grant
     - 16
     - 16
     - 0
   * - snoops
     - 8
     - 4
     - 0
   * - model_cases
     - 68
     - 12
     - 0
   * - random, seeds 1 and 2
     - 1,076 and 1,009
     - 4 and 5
     - 4 and 4

The random runs give up their three sets almost at once, because they write
the same lines again and again with snoops among them, so their victims are
checked only for being lines that the agent held.

The sign-off mutant run on that commit (``signoff run signoff/ioca.toml
--only mutants``) catches 28 of 30 mutants and 18 of 20 in control logic,
against 28 of 30 and 15 of 20 in the whole run of ``52f0112``. The victim
check catches 91 (the set's pending and PLRU bits never written back), 100
(the PLRU bits of set 41 cleared in every cycle the set state is clocked) and
104 (tracker entry 18 waits for B room at every commit). Four survive.

- 107 can be seen at no port of the agent. It writes the has-beats field of
  the fourth place of the line request queue in every cycle in which the
  queue is clocked. A line request is only formed while the queue and the W
  beats in flight leave room, so that place is written by a new request only
  when it is empty, and while it is full the queue is clocked only for a pop,
  which moves its contents to the third place in the same edge. The extra
  write therefore lands on an empty place, or on one whose value the shift has
  already taken. A proof of the AXI ingress now backs this (see "The proof of
  mutant 107" below). The ingress's own lreq_has output does change while the
  head is empty, and the tracker reads it only when it takes the head as a
  new line.
- 24 counts an owned entry whose predecessor is done as idle for the root
  clock gate, so the gate could stop the clock before the entry's merge is
  picked. Such an entry is picked in the cycle it becomes ready unless a
  queued merge, a payload write, one of its own fill beats, a byte-valid
  clear or a snoop to its line holds it back, and each of these keeps its own
  unit busy. No case of that commit shows the mutant at the ports, and the
  sign-off's proof did not finish. It is not equivalent, and a later case
  catches it (see "Owned entries and the root gate" below).
- 27 and 93 were caught by ``snoop_beats_overtaken`` before the fix of
  ``b1bd30b``, and both survive in the whole run of ``52f0112`` as well. A
  buffer now takes its response as sent once the response's number lies
  outside those still queued. 27 numbers every response instead of those
  with data, on the side that numbers them and on the side that counts them
  out alike, and at most four are queued, so each buffer still sees its own
  response leave. 93 never latches that a buffer's response has left, so a
  buffer whose beats wait for data-out credits can count its response as
  queued again once eight later responses with data have moved the numbers
  round. Its beats then wait until the queue empties. That is a delay and not
  a lost beat, and the interface sets no bound on it. The bench now sets a
  bound of its own (see "Held forwards and the response numbers" below).

The draw follows the RTL's lines. In the whole run of ``04252fc`` the same
changes are drawn as 25 (for 24) and 28 (for 27), with 93 and 107 unchanged,
and the same four survive (28 of 30 and 18 of 20 caught).

Held forwards and the response numbers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A home that completes snoop responses in order, and returns a response-out
credit only for a response whose beats have arrived, would turn the delays of
28 and 93 into a deadlock. The agent would wait for a response-out credit
before sending a held forward's beats, and the home would wait for those
beats. The rules for the home forbid such a home, because request,
response-out and data-out credits are returned without waiting for any snoop
to this agent (IOCA interface note, section "Rules for the home"). With any
home within the rules the held beats leave once a response-out credit returns,
so no check of the interface's rules alone can fail 28 or 93.

Two cases of the snoops run still bring a forward's number round into the
queued range, so the agent's beats meet both faults, only later.

- ``snoop_beats_past_queued_responses`` lets a forward's read wait behind
  full buffers with its response sent. Seven responses without data then
  spend the eight response-out credits, and three more wait in the response
  queue. A lookup that numbers every response brings the forward's number
  round into the queued range.
- ``snoop_beats_past_wrapped_numbers`` keeps the beats of two forwards in the
  second and third buffers while the first buffer takes the data-out credits,
  two at a time, for six later forwards. Two more responses with data then
  wait for response-out credits, and the numbers of both held forwards have
  come round into the queued range. The drawn 93 drops the latch of the
  second buffer alone, which the first buffer's priority starves.

In both the data-out credits then return, and the home keeps the
response-out credits back for another 100 cycles. From that return, every
forward whose response has already left must send both its beats within 40
cycles while the later responses still wait. The interface sets no bound on
snoop beats, so the 40 cycles are the bench's own. In the sign-off bench
run on ``27b5c9b`` (``signoff run signoff/ioca.toml --only bench``, 16 of 16
items) the beats of the four held forwards of
``snoop_beats_past_queued_responses`` have all left 12 cycles after the
return, and those of the three of ``snoop_beats_past_wrapped_numbers`` after
10 cycles. With either fault the beats wait until the response queue
empties, which takes more than the 100 cycles. A failure names the case and
the forward's line, for example::

    snoop_beats_past_wrapped_numbers: forward of line 00001234d802 sent 0 of its 2 data beats in the 40 cycles after the data-out credits returned

``scripts/bench_bad_snoop_numbers.sh`` builds the bench on the RTL and on
three copies in the build folder, and runs the snoops run on each. On
``03d0e1c`` it passes its four checks: the RTL passes, and each copy fails
its case with the message above.

.. list-table::
   :header-rows: 1

   * - copy
     - change
     - case that fails
   * - ``sent_latch``
     - no line buffer latches that its response has left (``evict.sv``)
     - ``snoop_beats_past_wrapped_numbers``, lines ``...d802`` and ``...d803``
   * - ``sent_latch_second``
     - only the second buffer fails to latch it, as mutant 93 draws it
     - ``snoop_beats_past_wrapped_numbers``, line ``...d802``
   * - ``every_number``
     - every response is numbered, not only those with data
       (``lookup.sv``), as mutant 28 draws it
     - ``snoop_beats_past_queued_responses``, line ``...d584``

The sign-off mutant run on ``27b5c9b`` (``signoff run signoff/ioca.toml
--only mutants --out build/mutants -j 4``) catches 30 of 30 mutants and 19 of
20 in control logic, with one more proved equivalent and replaced. Mutant 28
fails the snoops run with the bound's message in the first case and 93 in the
second. 107 is the only survivor, for the reason given above.

Owned entries and the root gate
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Mutant 25 (24 in the run of ``6e7de94``) is not equivalent. An owned entry
whose predecessor is done is picked for its merge in the cycle it becomes
ready, but the pick takes effect at the next edge. With the mutant the root
gate withholds that edge when nothing else is busy, and the agent stays stopped
until the next AXI transfer, snoop or message from the home. The same change
made on every entry, in a copy of the tracker in the build folder, hangs the
same_set and snoops runs at their first write that hits a line in M while the
agent is otherwise idle.

The draw changes the elaborated netlist, where the loop over the entries is
unrolled, and mutant 25 changes the copy of entry 22 alone. Entries are
allocated lowest first, so a request reaches entry 22 only while entries 0 to
21 are live, and no earlier case left an owned entry 22 as the only work. A
request allocated before entry 22's does not wait for it by line or by ID. Each
live older request is therefore busy or waits, itself or through the older
requests ahead of it, for a grant, a fill or ``GNT_WB_DONE``, and that message
from the home ends the stop. At entry 22 the mutant shows as a late B rather
than a hang. We have not shown that no reuse of the entries can make it a hang.
The interface sets no bound on grants, so the B is late for as long as the
home holds the other lines.

``hit_beside_held_grants`` (late_grant run) makes that case.

- A write of ID 6 goes through and the run goes quiet, so the line is M in the
  tag RAM.
- Writes of ID 7 to a new line in each of sets 0 to 21 take entries 0 to 21,
  and the home holds their grants. Once all 22 have asked for ownership, the
  case waits 300 cycles so that the request credits are back.
- A second write of ID 6 to the first line hits in M in entry 22. Its B must
  come within 400 cycles of its AW while the grants are still held. On the RTL
  it comes 17 cycles after the AW. The interface gives no bound for a B, so
  the 400 cycles are the bench's own, far above what a hit takes.
- The home then releases the grants, and the run must end quiet.

``scripts/bench_bad_root_gate.sh`` builds the bench on the RTL and on a copy of
the tracker whose entry 22 counts as idle once it owns its line, and runs
late_grant on both. The RTL passes, and the copy fails at cycle 3182 with
``write hit on line 00001234a8b0 has no B 400 cycles after its AW while 22
other lines wait for held grants``. The sign-off mutant run on ``a9a8489``
(``signoff run signoff/ioca.toml --only mutants``) fails mutant 25 with the
same message in the late_grant run. It catches 29 of 30 mutants and 18 of 20
in control logic, and 28, 93 and 107 survive.

The proof of mutant 107
~~~~~~~~~~~~~~~~~~~~~~~

``make prove_mutant_107`` writes a copy of ``rtl/axi_ingress.sv`` with the
mutant's write into ``build/prove_mutant_107`` and joins the RTL and the copy
in a miter with shared inputs (``tests/cases/prove_mutant_107.sv``). The
solver proves by k-induction, at a depth of two cycles, that from any state
the two copies share and after a reset edge every output of the ingress
matches in every cycle, and that lreq_has matches whenever lreq_valid is set.
The proof holds under these conditions:

- scan_en is low, as in functional mode.
- The queue is popped only while its head is valid. The lookup's take_new,
  which drives lreq_pop, includes lreq_valid.
- The inputs change only with the rising edge. The root gate's enable is a
  free input, so the proof covers any gating of the core clock.
- The clock gates behave as the model of the kit cell that the unit benches
  use (``tests/unit/ICGx2_ASAP7_75t_L.sv``).

The induction needs these invariants, which the proof checks as well:

- The places in use are exactly those below the count, and the count never
  exceeds four.
- The count, the W beat in the input stage and wready never add up to more
  than four.
- The copies agree on every register and clock gate latch except the
  has-beats fields, which agree in every place in use.

A cover run fills the queue, pops it while it is full and reaches a state in
which the copies' fourth places differ, so the conditions leave the mutant's
write reachable.

Two steps are read from the RTL and not proven. The tracker reads lreq_has
only into its payload write and payload queue, both under alloc_line, and
alloc_line needs l0_kind to be OP_NEW, which the lookup sets only while
lreq_valid is high. The lookup drives lreq_pop from take_new, which includes
lreq_valid.

``make prove_mutant_107_bad`` runs the same proof on two changes that can be
seen (a write of the third place, and a write of the inverted value into the
fourth place), with the base case starting from zeros. Neither proof closes,
and the copy that writes the third place shows a valid head with other
has-beats at the port. The bounded runs and the cover run check only lreq_has
and start their flops from zeros. The runs of ``1ab9a0d``, two tasks at once on four
cores:

.. list-table::
   :header-rows: 1

   * - Task
     - Change
     - Result
     - Time
   * - m107, k-induction
     - mutant 107
     - proven
     - 158 s
   * - m107_reach, cover
     - mutant 107
     - both covers reached (steps 15 and 17)
     - 60 s
   * - third, k-induction
     - third place
     - undecided, same_has_in_use fails in the induction step
     - 28 s
   * - inverted, k-induction
     - fourth place inverted
     - undecided, same_has_in_use fails in the induction step
     - 41 s
   * - third_ports, bounded
     - third place
     - lreq_has differs at a valid head (step 21)
     - 88 s
   * - m107_empty_head, bounded
     - mutant 107
     - lreq_has differs while the head is empty (step 17)
     - 16 s
   * - inverted_ports, bounded
     - fourth place inverted
     - lreq_has differs at a valid head (step 23)
     - 458 s
   * - m107_scan, bounded
     - mutant 107 with scan_en free
     - no difference up to step 22, time-out
     - 1,802 s

A solver step is half a cycle. The last two rows were run by hand with
``scripts/prove_mutant_107.py inverted_ports m107_scan`` on the miter of
``6480892``, and are not in the make targets because of their run times. A bounded run is not a proof, and m107_scan shows nothing
either way. With scan_en high the queue is clocked in every cycle, so the
mutant would overwrite the fourth place of a full queue and should show
there. The bench holds scan_en low in every run, so the sign-off's mutant run
does not look for it in scan mode either.

Snoops behind held data-out credits
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The testbench's home can keep data-out credits back, as the interface allows.
Five cases of the snoops run do so after spending the agent's data-out credits
on forwards of one line. Forwards or dirty victims then fill the three line
buffers, and later reads queue. A snoop's credit stays with the agent while
its read waits, so at most four forwards can queue, and while the credits are
held the home sends only the snoops it holds credits for. The others go once
the credits return.

- ``snoop_beats_overtaken`` queues three to six forwards with their responses
  sent. With three queued, five snoops without data are answered through the
  spare credit. In the rounds of five and six only four queue, and the last
  forwards are sent as the queue drains. These rounds were written when eight
  and nine responses with data could wait at once, past the eight numbers of
  the 3-bit response sequence (the fault fixed in ``b1bd30b``). With the
  credit rule at most seven responses with data can wait while the credits
  are held, so these rounds no longer reach eight.
- ``snoop_reads_behind_held_responses`` queues the reads of dirty victims of
  misses in one set first, then four forwards, the last of them with their
  responses held for lack of a response-out credit. The first round fills all
  eight read places, with held responses in the seventh and eighth, and the
  second fills seven, with held responses in the fifth to seventh. No beat may
  leave before its own response.
- ``partial_read_queued`` queues one victim's read first, so the forward of a
  line granted by ``ITOM`` and not yet merged still takes the fifth place
  behind a forward that reads the whole line, and must send only the bytes the
  line holds.
- ``snoop_read_behind_victims`` lets the dirty victims of three misses take
  the line buffers while the credits are held, and then forwards a line. The
  forward's read queues behind the victims, so its credit can come back only
  after a victim's last beat.

The home checks the credit rule at the ports. The ports do not show which
snoop a credit is for, so the home counts. A returned snoop credit first pays
the oldest snoop that has ended without one (its response and any beats have
left), and otherwise goes to an answered snoop whose beats are still to come.
The run fails in these cases:

- a credit with neither behind it,
- more credits ahead of the ended snoops than the three line buffers can hold,
- a credit that could only be for a snoop whose read still waits for a line
  buffer,
- an ended snoop whose credit is not back within 16 cycles.

A read waits for a buffer while three lines queued ahead of it still have
beats to send, because reads are served in order and each line holds its
buffer until its last beat has left. The home counts as ahead of a snoop's
read every dirty victim whose ``WRITEBACK`` left before the snoop was sent,
since the victim's read is queued before its request leaves, and every
forward answered before it. A snoop answered ``RSP_DATA_I`` may share its
victim's buffer and is left out on both sides. The check can only fail a
credit that must be early. A read that waits behind fewer owed lines, for a
victim whose ``WRITEBACK`` has not left yet, or for a merge of its slot, looks
to the home like one that has its buffer.

The interface bounds a snoop's credit at 16 cycles after the later of its
response and its second data beat, which is where the home counts the snoop
as ended, and the check holds that bound. It also says that the credits of
two snoops that end in one cycle come in successive cycles. The home cannot
check that by counting. It does not know which snoop a pulse pays, and the
credit of an older snoop may come after the pair's. The 1000-cycle bound from
a snoop to its credit stays.

``scripts/bench_bad_snoop_credit.sh`` builds the bench on the RTL and on a
snoop unit that returns each credit with its response, as before the rule,
and expects every case below to fail its own check.

.. list-table::
   :header-rows: 1

   * - bench
     - case
     - check that fails
   * - RTL
     - ``+snoop_credit_bad=early``: the home counts the first snoop's credit
       as soon as it is sent
     - credit with nothing behind it
   * - RTL
     - ``+snoop_credit_bad=lost``: one credit dropped
     - 16-cycle bound
   * - RTL
     - ``+snoop_credit_bad=ahead``: a credit counted the cycle after a forward
       is answered behind three owed lines, and the next one dropped
     - credit for a read that waits
   * - RTL
     - ``+snoop_credit_bad=late``: every credit seen 17 cycles late
     - 16-cycle bound
   * - snoop unit that returns each credit with its response
     - snoops run
     - more credits than buffers, and credit for a read that waits

In the twelve runs of ``signoff run --only bench`` at ``ae30409`` every snoop
credit came back in the cycle its snoop ended. The snoops, workload and
model_cases runs reached three credits ahead of the ended snoops, the most the
buffers allow, and ``scripts/bench_bad_snoop_credit.sh`` saw every case of the
table fail its own check (the run record "Snoop credits held until the read
has a buffer").

Cases of the changes after the freeze
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Three directed cases cover the behaviour that the third design review asked
the documents to state. They run at the end of the snoops, mbist and resets
runs, so ``design.json`` keeps its twelve runs, and ``+test=review`` runs all
three alone.

- ``request_waits_for_beats`` (snoops run) holds one W beat of a burst for 200
  cycles after its AW. In three rounds this is the first beat of a partial
  line, the second beat of a full line and the last beat of a two-line burst.
  The held line must not ask for ownership, and in the last round the first
  line must ask while the second waits. In every run the home also fails an
  ownership request for a line with no unacknowledged write whose W beats
  have all been taken.
- ``carried_fill_snooped`` (snoops run) fills the B queue with ``axi_bready``
  low, so that a hit in M of ID 5 merges and cannot commit. The next line of
  ID 5 is a partial miss whose fill carries its write. A snoop sent after its
  ``COMP_ACK`` must see that write, and ``SNP_FWD`` must leave the line in O.
  A write of another ID to the line, sent before or after the snoop and
  blocked behind the entry, must ask for ownership again. In two more rounds
  the older line of ID 5 is itself a partial miss that merges through its
  fill after the next entry was allocated, so the next fill must not carry
  its write.
- ``mbist_after_idle_drain`` (mbist and resets runs) drains the agent and
  leaves it idle for 400 cycles, so the root clock gate closes, then sends one
  snoop and waits 400 cycles more before it starts MBIST from APB. From the
  end of MBIST it sends 24 snoops, three cycles apart, and at least 16 must
  meet the tag clear. Each must be answered within the response bound, and
  every line written before must ask for ownership again afterwards. MBIST
  must pass in the mbist run and must report the stuck bit of macro 5 in the
  resets run. The MBIST compare stages sit in the macro wrappers behind the
  root gate, so a root that stayed closed through MBIST would pass a run
  without a fault, and only the unreported fault shows it.

``scripts/bench_bad_review.sh`` builds the bench on four copies of the RTL,
each with one line changed, and runs ``+test=review +review_case=NAME`` for
the case that must catch it.

.. list-table::
   :header-rows: 1

   * - case
     - change
     - expected failure
   * - ``carried``
     - a snoop that meets an entry counting as picked leaves no mark
       (``tracker.sv``)
     - the blocked write does not ask for ownership again
   * - ``beats``
     - the first beat of a line forms its request (``axi_ingress.sv``)
     - an ownership request before the line's W beats
   * - ``clear``
     - a snoop waits for the tag clear after MBIST (``lookup.sv``)
     - a snoop answered late
   * - ``mbist``
     - the root enable leaves out MBIST (``ioca.sv``), run with
       ``+mbist_fault_macro=5``
     - the stuck bit of macro 5 not reported

The runs and the failures that these changes gave are listed in the design
review, under Results.

Floorplan
---------

The data path is built as two byte-lane slices that run from south to north.

- Slice A holds lanes 0 to 15 of every beat. Its AXI W pins sit on the south
  edge below it, beat-buffer macros BB0 and BB1 above them, then the merge
  channel between D0 (mirrored, pins east) and D1 (pins west), and
  ``fab_dat_*`` lanes 0 to 15 on the north edge above the channel.
- Slice B holds lanes 16 to 31 in the same way with BB2, BB3, D2 and D3.
- Between the slices sit the tag RAM with the lookup logic at its pin edge, the
  tracker and the snoop unit below the north request, snoop and response pins,
  and the byte-valid and payload macros beside the merge control.
- The west strip holds APB, MBIST, the test logic and the reset synchronizers.
  The clock enters at the southwest corner.

Signals use M1 to M7. M8 and M9 carry power only, fed by bumps on a 50 um
pitch, VDD and VSS in a checkerboard. The bump grid is centred on the die. At the
frozen outline its outer columns stand 15.6 um inside the west and east
edges and its outer rows 27.8 um inside the south and north edges, so every
16 um pad lies over the block. We assume that the bridge aligns its bump array
to the block in this way.

- M8 and M9 are fields of 1.8 um straps, a VDD and a VSS strap every 6.25 um,
  eight pairs to a bump pitch. A VDD strap is centred on every bump column and
  row, so every pad covers two or three straps of its own net. The layers'
  rules allow straps up to 2 um wide.
- Below them, M7 straps of 0.544 um every 21.6 um, and M5 and M6 straps every
  5.4 um, reach the M1 and M2 rails of the rows.
- The macros' supply pins run on M4 and are joined by M5 straps. The register
  files and the payload RAMs draw 1.5 mW on an 8.4 um width, which the core's
  M6 and M7 straps barely cross, so each gets M6 straps every 3.1 um and M7
  straps every 4.3 um of its own, down from the M8 field.

A first grid with 1.6 um straps every 25 um on M8 and M9 and bumps from the
die's corner dropped 14.4% at full load, most of it across the M8 and M9 mesh
between bumps (whole run at ``8f1d2e6``).

Budgets
-------

.. list-table::
   :header-rows: 1

   * - item
     - budget
     - basis
   * - period
     - 1111 ps at SS, 0.63 V, 100 C
     - 900 MHz
   * - tag loop
     - RAM 240 ps (218 ps plus the 10% derate on its typical-only view), about
       400 ps of bypass, compare and next state, 33 ps uncertainty and the
       flop's setup
     - about 400 ps left for wires and placement
   * - AXI input
     - 1111 - 400 - 33 = 678 ps to the first register
     - registered ports
   * - fabric in and out
     - 1111 - 590 - 33 = 488 ps in, 1111 - 560 - 33 = 518 ps out
     - registered ports
   * - clock insertion at SS
     - root gate 40, M7 trunk 140, tree 100, branch gate 45, leaf nets 15,
       about 340 ps against 350
     - LVT and SLVT clock cells, two gates
   * - snoop response
     - 5 cycles without contention, none spare
     - snoop register, L0 to L2, response register
   * - tracker depth
     - 32 against 71 / 3 = 23.7 lines in flight
     - an entry lives from lookup to merge, about 71 cycles
   * - beat buffer
     - 64 beats against about 50 in flight
     - 25 lines of two beats
   * - power
     - idle at most 15% and quarter load at most 40% of full-load
       standard-cell power
     - routed netlist, three bench runs
   * - static IR drop
     - 2.4% at full-load power, which is 3% at 1.25 times
     - bumps on a 50 um pitch
   * - SLVT
     - at most 25% of cells
     - leakage budget of the bridge

Power is taken from three bench runs on the routed netlist. Full load is the
workload run, which offers a line every two cycles on four AXI IDs, with strobe
holes in every beat, so that every line is a partial write, and a forward
snoop on every third line. The agent holds it to 2,695 cycles per 1000 lines
(``+test=workload`` on the RTL of release 1.5). Quarter load is a quarter of
that sustained rate, one line every 4 x 2.695 = 10.780 cycles on average, with
the same bursts, snoops and stride. The quarter run offers its lines at gaps
of 10 and 11 cycles that average 10.780, and it must merge them at no more
than a tenth above that interval, that is at most 11,858 cycles per 1000
lines. The idle run keeps the link up with no traffic.

The plusarg ``+quarter_interval_milli=N`` sets another quarter interval, so
that the power ratio at another load can be compared.
