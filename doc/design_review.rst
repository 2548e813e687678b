Design review
=============

The plan was reviewed twice by readers who had no part in it and were given
only the requirements and the plan. They worked concrete cases through it and
reported faults they could show. The first review (R1 to R10) came before any
design work. The second (C1 to C6) came with the interface specification. Every
fix is now part of the plan and of the IOCA interface note.

Each row names the bench run that covers it. Bench runs are named by their
plusargs (``test=NAME``).

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The tag RAM has no write mask. A miss reserves a way, a hit in another
       way of the set writes M, and the miss's grant 64 cycles later writes its
       stale copy of the set back, so the hit's line returns to E and its bytes
       are dropped as clean.
     - high
     - The miss installs its tag with state M from the tag loop in the cycle
       after its lookup. The entry's state overrides the RAM while it lives,
       pending-way bits block reuse, and grants write no tag word. The tag RAM
       is cleared after reset and after MBIST.
     - ``test=same_set``, pipeline model, ``test=workload``
   * - R2
     - Victims held in the write-back buffer until the home's completion cut
       throughput to a line every 32 to 35 cycles once every slot is dirty.
     - high
     - The buffer only stages the two outgoing beats. The victim's address
       stays in its tracker entry until the completion.
     - ``test=stride``, message model
   * - R3
     - Younger fills of one ID had nowhere to wait while an older grant was
       late, which deadlocked with few credits. A forward to a granted,
       unmerged line read the victim's old bytes.
     - high
     - Every fill is written into its slot on arrival and its credit returns at
       once. The merge is a later read-modify-write when the line is not yet
       the oldest of its ID.
     - ``test=late_grant``, pipeline model
   * - R4
     - A snoop that waited for a queued merge deadlocked two agents writing
       crossing lines on one ID each, and broke the 5-cycle response.
     - high
     - A snoop never waits for a merge: one that meets a picked or merging
       write is answered as for M from the tag word, and its data read waits
       for the merge. Queued and granted, unmerged lines are snooped as they
       stand and ask for ownership again.
     - ``test=snoops``, message model
   * - R5
     - A write to a line just chosen as a victim hit the stale tag, merged,
       was acknowledged and was then overwritten by the new line's fill.
     - high
     - The install at lookup replaces the victim's tag. A lookup that hits a
       victim address in the tracker waits for the write-back to complete and
       then misses.
     - ``test=same_set``
   * - R6
     - ``ITOM`` from O with a strobe hole cleared bytes only this agent held. A
       forward between an ``ITOM`` grant and its merge sent stale bytes.
     - high
     - ``ITOM`` only from I or S with all 64 strobes set, ``UPGRADE`` from O. A
       snoop to a line whose bytes are not all valid writes back the valid bytes
       with byte enables and leaves I.
     - ``test=snoops``
   * - R7
     - Synchronous resets could not pass closed clock gates, and
       ``axi_awready`` stayed high until the first clock edge of reset.
     - high
     - The synchronized reset forces every gate enable on and gates the AXI
       readies, credit returns and ``fab_link_up`` directly.
     - four-state reset simulation of the netlist, ``test=resets``
   * - R8
     - A reset of one domain dropped messages sent on held credits, and toggle
       handshakes replayed phantom commands after either reset.
     - high
     - ``fab_link_up`` and credits restart after it rises. A main-domain reset
       is destructive unless a drain precedes it. A four-phase handshake whose
       halves are reset by either reset. APB accesses during main reset end in
       PSLVERR. MBIST starts from APB only when drained.
     - ``test=resets``
   * - R9
     - Three clock gates in series with RVT cells gave 475 to 545 ps of
       insertion delay at SS against 350.
     - high
     - At most two gates in series, LVT and SLVT clock cells, one M7 trunk to
       a tap at the sinks' centroid.
     - clock insertion and skew script after the clock tree
   * - R10
     - A tracker entry lives about 71 cycles, so 24 entries leave 1% margin,
       and the cell-count rule could have picked 20 entries.
     - medium
     - The depth is never set below the one that meets the throughput figure.
     - ``test=workload`` at the chosen depth
   * - C1
     - A line held in O is being upgraded when an invalidation for another
       agent's request arrives. Answered as I, the dirty data is lost, and the
       bare grant that follows merges into a stale copy.
     - high
     - A snoop before the grant is answered from the prior state, so O returns
       its data. ``UPGRADE`` has its own opcode, and the home answers it with a
       fill when the agent has lost the line.
     - ``test=snoops``, message model
   * - C2
     - Grants and snoops travel on separate channels, so an invalidation can
       overtake a grant. Answered as I, two agents then own the line.
     - high
     - ``COMP_ACK`` on response out after each grant or fill. The home holds
       snoops to that line until it arrives.
     - ``test=snoops``, message model
   * - C3
     - A queued write hit held no entry, so misses filling its set could evict
       its way before it merged, and the write then landed in another line.
     - high
     - Every request holds a tracker entry, hits included, so its way is
       pending until the merge.
     - ``test=same_set``, pipeline model
   * - C4
     - An invalidation of a line with a live, granted entry wrote I into the
       tag RAM, and nothing restored M after the merge. The next snoop was
       answered as I and the data was lost at reuse.
     - high
     - Snoops match live entries in S1. On a match only the entry's state
       changes and the tag write is suppressed.
     - ``test=snoops``, pipeline model
   * - C5
     - A snooped write hit had to find a free entry to ask for ownership again,
       while younger writes of its ID held all entries: permanent deadlock.
     - high
     - The hit already holds its own entry and asks for ownership through it.
     - ``test=snoops``
   * - C6
     - After a main-domain reset the home completed an old request into a new
       entry with the same number, and old W beats were taken for a new AW.
     - high
     - ``fab_link_up`` rises only while ``fab_link_ack`` is low, that is, once
       the home has dropped the agent's transactions. The AXI master shares
       ``rst_n``.
     - ``test=resets``

Results
-------

We ran the whole sign-off of commit ``dc3368f``, the RTL freeze (record
``runs/signoff.rst``). Its bench check passed every run named in the table
above, under that name, and so did the same runs on the synthesized and the
final netlists.

.. list-table::
   :header-rows: 1

   * - run
     - result
     - cases
   * - ``test=same_set``
     - pass
     - R1, R5, C3
   * - ``test=stride``
     - pass, 2,764 cycles per 1000 lines
     - R2
   * - ``test=late_grant``
     - pass
     - R3
   * - ``test=snoops``
     - pass
     - R4, R6, C1, C2, C4, C5
   * - ``test=resets``
     - pass
     - R7, R8, C6
   * - ``test=workload``
     - pass, 2,851 cycles per 1000 lines at ``TRACKER_DEPTH`` 32
     - R1, R10
   * - ``test=model_cases``
     - pass, with P4 swept over 30 snoop timings
     - P1 to P4, M1, M2

The protocol models were run at commit ``9e8a073``, whose model files the
freeze keeps. Both message variants and the full, snoops, held and victims
variants of the pipeline model found no error, and each of the nine rules
that ``make -C model broken`` removes brings its counterexample back.

R4 stands on a stricter rule than the first fix. A snoop never waits for a
merge, and every run checks each snoop response against five cycles plus the
cycles in which response-out carried another message or the agent held no
response-out credit. No response was late.

R7's four-state reset check of the final netlist found no control output
unknown after reset in either clock domain, and R9's clock check measured
313.6 ps of insertion delay and 46.2 ps of skew at SS with the macros, in the
same run.
