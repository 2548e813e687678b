Design review
=============

The plan was reviewed three times by readers who had no part in it. They
worked concrete cases through it and reported faults they could show. The first
review (R1 to R10) came before any design work and had only the requirements
and the plan. The second (C1 to C6) came with the interface specification. The
third (F1 to F9) covered the three changes made after the RTL freeze: the macro
clock gates, the fill's merge choice kept per entry and the snoop credit rule.
Its reader had the requirements, the plan and the IOCA interface note, and O1
and O2 are the faults it found outside those changes. Where the RTL already
did the right thing, the fix is in the documents only, and the row still names
the test that shows the RTL's behaviour. Every fix is now part of the plan and
of the IOCA interface note.

The fourth group (P1 to P9) reviews the flow changes of release 1.2, which
had no review of their own. Every signal pin is now placed at the floorplan
from the pin table ``doc/ioca_pins.csv``, the ECO stage judges its margins on
the sign-off command's own extraction of the routed block, and the hand-off
SPEFs are copied from that extraction of the final layout. Its cases were
worked on the Makefile, the floorplan and ECO scripts and
``scripts/pin_table.py`` as they stand at release 1.2, with the floorplan
stage alone on bad pin tables, make dry runs on a build folder of dated empty
files and the release build of ``163f32f``. No stage after the floorplan was
run for it. Rows whose severity is "none" are cases in which the flow already
does the right thing. The fixes of P1 to P4, P6 and P8 were made for release
1.3 and are described under "Flow fixes of release 1.3" below. P9's check
was made after release 1.3 and fails by 0.02 ps, and its fix is not made.

The fifth group (E1 to E9) reviews ECO 1, the ``CTRL.ITOM_OFF`` change of
release 1.4, before its patch was written. Its reader had the requirements,
the plan, the IOCA interface note and the ECO's one-page plan
(``doc/eco1.rst``), and worked full lines with the bit set through fills,
snoops, bit changes in each tracker state and resets during a ``CTRL`` write.
It found no wrong data, coherence fault or deadlock. E9 was found later by the
patched bench.

The sixth group (G1 to G5) holds faults found in release 1.4 after its
release, each shown by a case at the ports or in the constraints. Release 1.5
mends them in one new layout built from the RTL, in which ECO 1's change is
now part of the RTL.

Each row of the first three groups names the bench run that covers it. Bench
runs are named by their plusargs (``test=NAME``). The rows of the fourth group
name the make target or the run described under "Flow changes of release 1.2"
below.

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
   * - F1
     - ID 5 writes a line held in M, which merges but cannot commit with the B
       queue full, then a partial miss whose fill carries its write. A snoop
       after the ``COMP_ACK`` is answered by the entry as documented, the tag
       RAM keeps M, and a write blocked behind the entry takes the way over at
       the commit without ownership and is lost at the write-back.
     - high
     - Documents only. The RTL counts an entry whose fill carried its write as
       picked once its second beat is in F2. The snoop is then answered from
       the tag word, writes it and marks the entry, and the blocked write
       replays and asks for ownership again. The pipeline rules and the
       protocol decision on snoops now say so.
     - ``carried_fill_snooped`` in ``test=snoops``, with ``SNP_INV`` and
       ``SNP_FWD`` and the third write sent before or after the snoop
   * - F2
     - The F0 rows still described a choice made at each fill beat, which
       ``ce72dd1`` replaced by one choice for the entry.
     - low
     - Documents only. The F0 row gives the choice of the first beat, in
       either order, for both beats.
     - ``fill_split_by_merge`` in ``test=late_grant``, ``test=random`` with
       seeds 80 and 688
   * - F3
     - "Merged or picked" and "committed or picked" disagree for a predecessor
       whose own fill carried its write and which waits for B room.
     - low
     - Documents only. Both places now give the RTL's rule. The predecessor
       has committed or had its merge picked, and one that merged through its
       fill counts only if it had merged when the entry was allocated. The
       rule is stricter than the models' order property, so it costs time and
       not order.
     - the rounds of ``carried_fill_snooped`` in ``test=snoops`` whose older
       write merges through its fill, where the next fill must not carry its
       write
   * - F4
     - Nothing said that a line's W beats are in before its request is
       formed, so a fast fill could carry a write whose beats were missing.
     - low
     - Documents only. The line splitter forms each request from the W beat
       that ends the line, after the AW. The line flow and the interface's
       AXI section say so.
     - ``request_waits_for_beats`` in ``test=snoops``, with a W beat held
       back after the AW in three places of a burst, and the home's check on
       every ownership request of every run
   * - F5
     - With the line buffers held by write-back beats that wait for request or
       data-out credits, four snoops keep every snoop credit. A home that
       returns those credits only after a transaction needing a snoop to this
       agent deadlocks. No bound on the snoop credit's return.
     - low
     - Documents only. The interface note states the home rule that request,
       response-out and data-out credits never wait for a snoop to this agent,
       and bounds a snoop's credit pulse at 16 cycles after its response and
       data, with no bound from the snoop itself.
     - ``snoop_beats_overtaken``, ``snoop_reads_behind_held_responses`` and
       ``partial_read_queued`` in ``test=snoops``, which hold data-out
       credits, and the home's snoop credit checks in every run
   * - F6
     - The macro gate's enable was not placed against the MBIST mux. Taken from
       the functional enable, it would never clock a macro for MBIST.
     - low
     - Documents only. Each gate takes the enable at the macro's pin, after
       the MBIST mux, one gate for each port of the register files.
     - ``test=mbist`` from APB and the pins, and MBIST of the final netlist
       in ``make checks`` of the whole run of ``04252fc``
   * - F7
     - The root enable's terms were not listed, nor what runs ahead of the
       root. After a drain the root closes, and an MBIST start from APB, the
       tag clear and owed credit pulses must still get through.
     - low
     - Documents only. The plan lists the root's terms (MBIST running and its
       end among them) and the units on the ungated clock (APB crossing, MBIST
       controller, input stages, snoop queue, link handshake).
     - ``mbist_after_idle_drain`` in ``test=mbist`` (drain, idle, MBIST from
       APB, traffic again) and in ``test=resets``, where MBIST must report the
       stuck bit of macro 5
   * - F8
     - What ``scan_en`` and ``test_mode`` do to each class of gate was not
       stated, nor that the macros are clocked in shift.
     - low
     - Documents only. ``scan_en`` opens every gate, macro gates included, so
       macros are clocked at every shift edge and lose their contents.
       ``test_mode`` changes no gate.
     - scan shift of the final netlist in ``make checks`` of the whole run
       of ``04252fc`` (16 of 16 chains)
   * - F9
     - No figures after the macro gate change for the power budget it was
       made for, and the throughput and quarter-load figures predated the
       fill change.
     - low
     - Documents only. The budget section gives each figure before the
       changes, after the macro gates and after all three. With all three,
       idle is 2.6% and quarter load 36.8% of 14.54 mW, and the runs take
       2,846 and 11,408 cycles per 1000 lines.
     - whole ``make signoff`` of ``04252fc``
   * - O1
     - A snoop during the 64-cycle tag clear after MBIST would wait for the
       clear, against the 5-cycle bound.
     - low
     - Documents only. The RTL answers such snoops ``RSP_I`` without a read,
       as during MBIST. After reset the clear ends before the link comes up.
     - the snoops through the clear in ``mbist_after_idle_drain``, in
       ``test=mbist``
   * - O2
     - On the plan's own figures the outline gives 18,742 / 34,292 um2, which
       is 54.65% and not the 54% it was sized for.
     - low
     - Documents only. The floorplan rounds the core's height to a step of
       eight rows, which gives 560 rows and 54.65% on the estimate. The
       floorplan script is unchanged.
     - ``make check_floorplan`` (54% within 4 points), 54.4% after placement
       in the whole run of ``1b09737``
   * - P1
     - Two rows at one place, or half a track apart, are accepted. With
       ``scan_in[8]`` moved to 8.220 um, the row of ``scan_in[9]``, or to
       8.244 um, ``flow/floorplan.py`` writes its plan and the floorplan stage
       its database, with both pins FIXED on one M4 shape or on two shapes
       that touch. That shorts two ports. The layout tool only warns that the
       pin lies on another net's metal, and neither ``make check_flow`` nor
       ``make check_floorplan`` looks at pin overlaps, so nothing before the
       route or sign-off meets the short.
     - high
     - Made. ``flow/floorplan.py`` refuses, naming both pins, two rows on one
       edge and layer whose centres lie less than two tracks apart, the least
       distance that release 1.1's pin placer kept. The layout tool's warning
       for a pin on another net's metal joins ``LOG_FAULTS``.
       ``scripts/check_pin_rows.py``, a CI step, makes the same check on the
       table before any layout run, with the rules of ``flow/pin_rows.py``.
     - ``make floorplan_pins_bad`` (``scan_in[8]`` on ``scan_in[9]``'s
       place); CI steps "pin table rows on their tracks and apart" and "pin
       row check fails on its bad table"
   * - P2
     - A row off its layer's tracks is accepted, and the pin is placed where
       the row says. With ``scan_in[8]`` at 8.300 um, between the M4 tracks at
       8.268 and 8.316 um, the stage places it FIXED at 8.300 um with no
       message. Only ``make check_placement`` finds such a pin off the top's
       tracks, after the whole layout and the views, and neither CI nor ``make
       signoff`` runs it. A row written by hand for a new port is where this
       will be met.
     - medium
     - Made. ``flow/floorplan.py`` checks each row's place along its edge
       against the tracks of its layer as the kit's ``make_tracks.tcl`` lays
       them, M4 at 0.012 + 0.048 n um in y, M5 at 0.012 + 0.048 n um and M7
       at 0.016 + 0.064 n um in x. Every row of the present table is on its
       tracks.
     - ``make floorplan_pins_bad`` (``scan_en`` at 83.800 um); the same CI
       steps as P1
   * - P3
     - The faults that the stage is documented to refuse. A direction that
       differs from the netlist, a row outside its group's span, a shape that
       does not reach the die edge, two rows for one pin, ``clk`` away from
       its own place and a layer without a pin shape on that edge each stop
       ``flow/floorplan.py`` with the pin named, and no plan is written.
     - none
     - None needed in the stage. ``make floorplan_pins_bad`` held three
       faults (a missing row, a wrong edge and a row for no port). It now
       holds these six as well, and those of P1 and P2, each on a pin of its
       own, and fails unless the stage names every one.
     - ``make floorplan_pins_bad``
   * - P4
     - The floorplan's signature hashes the whole pin table, which includes
       the header and the rank column that the stage does not read. Adding a
       port as the integration note describes (a row by hand, then ``make
       pin_table`` after the routed run, which renumbers the ranks along that
       edge) therefore changes the table a second time, unless every rank
       after the new row was renumbered by hand, and runs the whole layout
       again with no pin moved. A table whose west ranks from
       ``scan_in[8]`` on are one higher gives the same plan, byte for byte,
       under another hash.
     - low
     - Made. The stage reads, and its signature hashes, a copy of the table
       with only the six columns that place a pin (``build/ioca/pin_rows.csv``,
       written by ``flow/pin_rows.py``).
     - the copy of the table ``ranks`` below against that of the committed
       table
   * - P5
     - A routed block rewritten after the ECO stage's extraction. ``make -n
       eco`` on a build folder whose ``8_route.odb`` is newer than
       ``eco_parasitics/parasitics/FF.spef`` runs the sign-off command's
       extraction of ``8_route.def`` before the stage, and the stage's
       signature holds the SPEF's hash. A failed extraction leaves no SPEF to
       be reused, because the sign-off command empties its output folder
       first and exits 1 on a failure, and the rule tests all three files.
     - none
     - None needed.
     - ``make -n eco`` on the dated build folder below
   * - P6
     - The ECO stage times setup at SS on the FF file, and each model reads
       its own corner's hand-off SPEF. In the release build of ``163f32f`` the
       SS, TT and FF files of both extractions are one file (``cmp``), since
       the sign-off command runs a single extraction with the kit's one model,
       and every hand-off SPEF equals its corner's file. Nothing checks this,
       so a sign-off configuration that extracted each corner apart would
       have the stage judge setup at SS on the FF wires.
     - low
     - Made. The rule of the ECO stage's extraction fails when the SS and FF
       files differ.
     - the ECO extraction of the whole run of ``e0758f6``
   * - P7
     - An ECO database rewritten after the views. ``make -n views`` with
       ``9_eco.odb`` newer than ``view_parasitics`` extracts ``9_eco.def``
       again, copies the three SPEFs and rebuilds the nine models and the
       three constraint files that read them. In the release build
       ``view_layout/9_eco.def`` links the final DEF, and each hand-off SPEF
       equals its corner's file of that extraction.
     - none
     - None needed.
     - ``make -n views`` on the dated build folder below, ``cmp`` in the
       release build of ``163f32f``
   * - P8
     - The views of another stage (``make views VIEW_STAGE=8_route``) share
       the extraction folder and the hand-off with the final ones, and make
       judges them by their dates alone. After ``make eco`` in a build folder
       without views, ``make views VIEW_STAGE=8_route`` and then ``make
       views``, the last does nothing. The hand-off SPEFs and models then
       belong to ``8_route.def`` while the GDS is that of the ECO stage, and
       ``make check_views``, which holds the views against each other, cannot
       tell.
       In the other order the ECO stage's views are handed out as those of
       the routed block. The models had this weakness before release 1.2, and
       the shared extraction keeps it.
     - medium
     - Made. A signature for the views (``build/ioca/views.sig``), written as
       a stage's is with ``VIEW_STAGE`` among its settings, on which the
       extraction and every hand-off view depend. Views of another stage get
       a GDS merged from that stage's DEF.
     - the view signature cases under "Flow fixes of release 1.3" below
   * - P9
     - After the repair the stage judges its margins on sign-off's extraction
       of the routed block with the flow's extraction of the touched nets laid
       over it, and not on sign-off's extraction of the final layout. Nets
       whose wires the router moved without being touched keep their old
       figures. On the release build of ``163f32f`` the stage read hold at FF
       as +15.31 ps and sign-off as +15.03 ps, so a block can pass the stage
       and miss the 15 ps margin at sign-off by whatever part of the gap the
       1 ps aim does not cover.
     - low
     - Check made, fix not made. ``make eco_margins`` times the view stage's
       database on the hand-off SPEF, setup at SS and hold at FF, one corner
       a session, and fails below either margin. On the build of
       ``e0758f6`` it fails: hold at FF is +14.98 ps in every mode, on
       ``u_fabric_link.dat_in_data_q[50]`` to ``u_merge.f1_data_q[50]``,
       where the stage read +15.31 ps and sign-off reads +15.03 ps. Setup at
       SS is +23.74 ps (``func``) and +21.38 ps. The stage's own figure is
       still not taken from a new extraction of the final layout.
     - ``make eco_margins`` (fails, a listed miss) and ``make
       eco_margins_bad`` on the build of the whole run of ``e0758f6``
   * - E1
     - A full line granted by ``UPGRADE`` with the bit clear, the bit then set,
       and an invalidation before the merge: the entry asks again from I, and
       with its flag written at allocation it sends ``ITOM``, which the ECO
       plan's "keeps its request kind" does not say. Nor does it say that a
       line whose AW came before the write's ``PREADY`` may take either kind.
     - medium
     - The interface note states that an entry keeps its full-line choice and
       chooses every request, one sent again included, from the choice and the
       line's state, and that the change of kind happens once, in AW order,
       between the write's setup phase and its ``PREADY``.
     - ``test=itom_off`` (bit changes in each tracker state, a snooped
       ``UPGRADE``)
   * - E2
     - The interface note still gave ``ID`` 0x10CA0001, ``CTRL`` bits 31:2
       reading 0 and ``ITOM`` for every full line, so a bench written from it
       fails on the patched design.
     - medium
     - The note gives ``ID`` 0x10CA0002, ``CTRL.ITOM_OFF`` in bit 2, the
       ``ITOM`` row under the bit, and a section on full lines and the bit.
     - ``test=itom_off`` (``ID`` and ``CTRL`` read back), ``test=idle``
   * - E3
     - The plan said each half of the register handshake is reset by either
       domain's reset, while the note has the main side answer ``PSLVERR``
       during a main reset, and no outcome was given for a write that executed
       just before ``rst_n`` fell.
     - medium
     - The request half is reset by the APB reset and the answer half by the
       APB reset seen in the main domain; the main reset leaves the answer half
       running. The note states that the main reset clears the bit whatever
       the answer, that a write reaching a main domain in reset gets
       ``PSLVERR`` and does nothing, and that the APB reset keeps the bit.
     - ``test=itom_off`` (each reset alone with the bit set, a ``CTRL`` write
       that meets the main reset), ``test=resets``
   * - E4
     - "The scan chain whose flops are nearest" can put the main-domain
       ``ctrl_itom_off``, whose cone sits in the west strip, into the APB
       domain's chain, and a chain would then shift on two clocks.
     - medium
     - A new register is placed beside the nearest register of its own clock
       source, joins that register's clock net and follows it in its chain.
     - ``make eco1_checks`` (scan shift through every chain of the ECO's
       netlist), sign-off ``crossings`` and ``slack`` in ``shift``
   * - E5
     - Wires of other nets can cross filler sites on M1 and M2, so a new cell
       set on fillers shorts them, and routing only the nets with changed pins
       cannot mend that.
     - medium
     - The router moves those wires, and they count among the nets routed
       again, which the ECO's goal bounds.
     - sign-off ``routing``, ``drc`` and ``frozen`` on the ECO
   * - E6
     - The repair named neither modes nor a stop: a round that never meets the
       margins does not end, and the path from ``ctrl_itom_off``, launched
       ahead of the root gate and caught behind the root and branch gates,
       needs hold padding that only a repair in every mode gives.
     - medium
     - Each round times ``func``, ``shift`` and ``mbist``, setup at SS and hold
       at FF, over the whole block, against 15 ps, on the sign-off command's
       extraction of the round's start. The stage ends on the first round that
       finds nothing to repair and fails after three.
     - ``make eco1`` (round reports), ``make eco1_margins``, sign-off
       ``slack``
   * - E7
     - The ECO plan said the merge reads the line before it writes. With all
       64 strobes set no beat reads the line.
     - low
     - Wording fixed: the merge writes both beats without a read, and the
       write wins in every byte in either case.
     - ``test=itom_off`` (fills whose beats carry other bytes)
   * - E8
     - The size behind the goals was not defined, and ``make regress``'s four
       tests were not named. The reader took the workload run for partial
       lines only, so that its figure would be the same in both settings.
     - low
     - The size is the patched netlist's cells in the changed cones, new
       registers included (69). The tests are ``random``, ``snoops``,
       ``resets`` and ``same_set``. At release 1.4 the workload stream
       punched holes in a quarter of its beats, so its figure depended on the
       bit. Since release 1.5 every line is partial (G4).
     - ``make eco1_regress``, ``test=workload +itom_off``
   * - E9
     - Found by the patched bench, not by the review: with the bit set every
       full line takes a fill of two beats through the write pipeline that the
       merges use, and the workload run gives 3,293 cycles per 1000 lines
       (stride 3,709) against the bound of 3,000.
     - medium
     - No fix: the cost follows from the request kind that the bit asks for.
       The interface note gives the throughput bound for the bit clear, and
       the runs with the bit set print their figure under a name of its own,
       with no bound. Since release 1.5 every line of the workload is partial
       and takes a fill whatever the bit, and the fill costs less (G4).
     - ``test=workload +itom_off``, ``test=stride +itom_off``
   * - G1
     - Two lines of one set each left an invalid way still pending, because
       a snoop met each line while its merged write waited for B room. A
       replay then took the lower of the two ways, not its own. The other
       line's commit cleared that way's pending bit under the replay, the next
       miss sent a ``WRITEBACK`` of the replayed line before its fill, and
       the replay's own way stayed pending until a reset.
     - high
     - A request that replays after the commit ahead on its line, or that was
       blocked behind such a commit, keeps that request's way, and the lookup
       takes exactly that way for it. Every other replay chooses like a new
       miss. The plan's Replacement section and its L1 rule say so, and the
       pipeline model has the same rule.
     - ``test=directed`` (the replay case, which fails on release 1.4's RTL
       with a ``WRITEBACK`` of a line whose ``RDOWN`` waits for its grant),
       ``make regress``
   * - G2
     - A B response presented with ``axi_bready`` low stayed valid after
       ``rst_n`` fell until the next clock edge, while the readies fell at
       once. AMBA AXI has a slave drive BVALID low during reset.
     - medium
     - ``axi_bvalid`` is gated by the synchronized reset, as the readies are.
       The interface note says it is low in reset.
     - ``test=resets`` (fails on release 1.4's RTL 0.2 ns after ``rst_n``
       falls between clock edges)
   * - G3
     - In ``shift`` and ``mbist`` the reset pins pass the bypassed
       synchronizers to every register, but were bounded only as
       asynchronous wires, with no hold check, and the crossing entry's
       reason said that they reach no flop. A release could reach the MBIST
       controller and the tag clear in different cycles.
     - medium
     - In the test modes both pins are synchronous inputs of their clocks
       with setup and hold, settled by the mean register clock arrival, since
       ``rst_n`` also opens the root clock gate at the clock pin. The only
       crossing left is ``apb_rst_n`` into the answer half's synchronizer.
       The integration notes give the top's timing.
     - sign-off ``slack`` (``shift``, ``mbist``), ``crossings``,
       ``constrained``
   * - G4
     - The workload run holed a quarter of its beats, so more than half its
       lines were whole and skipped the fill. With strobe holes in every line
       it gave 3,261 cycles per 1000 lines (stride 3,709). The fill copy of
       the tracker payload was read for each fill beat and written for each
       new request, three accesses a line, and new requests waited for its
       queued writes.
     - high
     - The stream runs hole every beat. The second beat of a fill that
       follows its first in the next cycle takes the payload word that the
       first read, so the fill copy has two accesses a line. The interface
       note gives the AXI IDs and fill beats that the bound assumes, and that
       it does not hold on one ID. Quarter load and the power ratios follow
       the new full load.
     - ``test=workload``, ``test=stride``, ``test=quarter``
   * - G5
     - The interface note said that ``axi_wready`` is low while
       ``CTRL.DRAIN`` is set, while the block takes the W beats of bursts
       accepted before, and left ten behaviours open (response-in codes, set
       and tag bits, ``WRITEBACK`` byte enables, ``STATUS`` bits, what
       ``CNT_LINES`` counts, ``MBIST_START`` with ``DRAIN`` cleared, the
       credit pulse delay, the link-up time, the home's handling of the
       agent's channels while the link is down, and which end of a reset
       counts).
     - low
     - The note states each. The block already behaved so, and no run was
       added for these.
     - none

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

The rows of the third review were run on the bench of ``214336e``, with the
RTL of ``04252fc``, by ``signoff run signoff/ioca.toml --only bench``. Every
run of ``design.json`` passed, with full load at 2,846 and quarter load at
11,408 cycles per 1000 lines as on ``04252fc``. The new cases lengthen three
runs, which stay far inside the 40 s allowed for each.

.. list-table::
   :header-rows: 1

   * - run
     - seconds before
     - seconds with the cases
     - cases
   * - ``test=snoops``
     - 0.67
     - 1.36
     - F1, F3, F4, F5
   * - ``test=mbist``
     - 2.32
     - 4.61
     - F6, F7, O1
   * - ``test=resets``
     - 1.77
     - 3.00
     - F7

The times before are those of the same command on ``0fcc721``. In both runs
every snoop credit came back in the cycle its snoop ended, and 22 snoops met
the tag clear after MBIST in each run of ``mbist_after_idle_drain``.

``scripts/bench_bad_review.sh`` showed each case fail on the RTL change it
was written for. The first failure of each is given below.

.. list-table::
   :header-rows: 1

   * - change
     - first failure
   * - ``carried``
     - write to line 0000123499ac blocked behind a snooped entry did not ask
       for ownership again, and its bytes were missing from memory after the
       drain
   * - ``beats``
     - RDOWN for line 000012349725 before the W beats of any write to it were
       taken
   * - ``clear``
     - snoop 4 answered 68 cycles after it was sampled, against 5
   * - ``mbist``
     - STATUS.MBIST_FAIL 0, expected 1

Flow changes of release 1.2
---------------------------

The pin table cases take the synthesized netlist of the release build of
``163f32f``, on which ``flow/floorplan.py`` writes the same plan as that build
did. Each table is a copy of ``doc/ioca_pins.csv`` with one row changed by
``sed``. ``flow/floorplan.py`` was run on each, and where it wrote a plan the
floorplan stage (``flow/floorplan.tcl``, run as ``RUN_LAYOUT`` runs it) was
run on that plan in a folder of its own under the build folder.

.. list-table::
   :header-rows: 1

   * - table
     - change
     - result
   * - ``same_place``
     - ``scan_in[8]`` at 8.220 um
     - plan written, stage passes with a warning, both pins ``FIXED ( 42
       8220 )``
   * - ``abutting``
     - ``scan_in[8]`` at 8.244 um
     - plan written, stage passes with a warning, M4 shapes from 8.208 to
       8.232 um and from 8.232 to 8.256 um
   * - ``off_track``
     - ``scan_in[8]`` at 8.300 um
     - plan written, stage passes with no message, ``FIXED ( 42 8300 )``
   * - ``direction``
     - ``scan_in[8]`` an output
     - refused, "output in the table, input in the netlist"
   * - ``off_span``
     - ``scan_in[8]`` at 4.188 um
     - refused, "outside its group's span from 8.160 to 151.360 um"
   * - ``off_edge``
     - ``scan_in[8]`` at x 0.090 um
     - refused, "its M4 shape does not reach the west edge"
   * - ``duplicate``
     - the row of ``scan_in[8]`` twice
     - refused, "two rows"
   * - ``clock_moved``
     - ``clk`` at 3.228 um
     - refused, "the floorplan puts it on M4 at (0.042, 3.180)"
   * - ``wrong_layer``
     - ``scan_in[8]`` on M5
     - refused, "no pin shape on M5 at the west edge"
   * - ``ranks``
     - west ranks one higher from ``scan_in[8]`` on
     - plan identical to that of the committed table, table hash
       ``c48867af`` against ``89d94ab4``

``make floorplan_pins_bad`` passed on the same netlist, with its three faults
named.

The make cases use a build folder of empty files, dated in the order in which
a whole run writes them: the stages to the route, the ECO stage's extraction,
the ECO stage, the GDS, the view extraction and the hand-off views. Every
stage's signature is given to make as old (``-o``), so that the dry run
follows the dates alone.

.. list-table::
   :header-rows: 1

   * - case
     - command
     - make's answer
   * - as written
     - ``make -n views``
     - nothing to be done
   * - ``8_route.odb`` rewritten
     - ``make -n eco``
     - the sign-off command's extraction of ``8_route.def``, then the ECO
       stage
   * - ``9_eco.odb`` rewritten
     - ``make -n views``
     - the extraction of ``9_eco.def``, three SPEF copies, nine models, three
       constraint files, the abstract and the GDS
   * - views of the ECO stage in place
     - ``make -n views VIEW_STAGE=8_route``
     - nothing to be done
   * - ``view_layout`` linking ``8_route.def``, dated after ``9_eco.odb``
     - ``make -n views``
     - nothing to be done

In the release build of ``163f32f`` the SS, TT and FF files are equal in
``eco_parasitics`` and in ``view_parasitics``, and each hand-off SPEF equals
its corner's file (144,167,416 bytes). Each of the two extractions took about
750 s. The ECO report of that build gives hold at FF of +15.31 ps in every
mode after the repair, and the release run's hold slack at FF is +15.03 ps.

Not checked:

- No stage after the floorplan was run. P1's short was not followed to the
  router or to sign-off's DRC and LVS, and how the router reaches P2's pin
  was not tried.
- The sign-off command's extraction was not run. P5 takes its behaviour on a
  failure from the command's own help, which says that each run empties its
  output folder and that a failure exits 1.
- ``make eco_bad`` was not run, because it runs the ECO stage's repair and
  route.
- A rebuild from a clean checkout was not compared with the release build.
  None of the cases above points to a difference it would make.

Flow fixes of release 1.3
-------------------------

The fixes of P1 to P4, P6 and P8 were made after release 1.2. None of them
moves a pin, a cell or a wire: the whole run of ``e0758f6`` gives the
floorplan plan, the placed, routed and ECO DEFs and every hand-off model of
release 1.2's build byte for byte.

- The floorplan stage checks every row against the kit's tracks and its
  neighbours on the same edge and layer (P1, P2), with the rules of
  ``flow/pin_rows.py``, which the CI pin row check shares.
- The stage reads ``build/ioca/pin_rows.csv``, the table's six placing
  columns, and its signature hashes that file (P4).
- ``make floorplan_pins_bad`` holds one fault of each of the eleven kinds the
  stage refuses (P3), among them ``scan_in[8]`` on the place of
  ``scan_in[9]`` and ``scan_en`` between two M4 tracks.
- The extraction rule of the ECO stage fails when the SS and FF files differ
  (P6).
- Every hand-off view depends on ``build/ioca/views.sig``, which holds the
  hash of the view stage's database and its name (P8).

Runs on the build of the whole run of ``e0758f6``:

.. list-table::
   :header-rows: 1

   * - case
     - command
     - result
   * - every fault kind
     - ``make floorplan_pins_bad``
     - passes: twelve faults named, the eleven expected among them, and no
       database. With the two lines of the spacing fault taken out of its
       log, the target's loop stops on ``scan_in[9]``.
   * - ranks one higher on the west edge from ``scan_in[8]`` on
     - ``flow/pin_rows.py`` on that table
     - the same ``pin_rows.csv`` as the committed table's (``bc32164b``),
       while the tables' hashes are ``c48867af`` and ``89d94ab4``
   * - ECO extraction
     - ``make eco``
     - SS and FF files equal, the stage runs
   * - views of the routed block after the final views
     - ``make views VIEW_STAGE=8_route``
     - the extraction of ``8_route.def``, three SPEF copies, nine models,
       three constraint files, the abstract and netlist, and a GDS merged
       from ``8_route.def``, in 9.4 minutes; the signature then names
       ``8_route``
   * - final views after those
     - ``make views``
     - the same eighteen recipes, the hand-off GDS copied from
       ``10_final.gds``, in 8.7 minutes; every view equals the first final
       views' but for the SPEF files' date lines

P9's check is made and fails by 0.02 ps (row P9 above). The ECO stage still
judges its margins on sign-off's extraction of the routed block with the
flow's extraction of the touched nets laid over it, so its +15.31 ps at FF
reads 0.33 ps above the same database on sign-off's extraction of the final
layout. The fix, a stage that extracts the final layout again before it
judges, or an aim a picosecond higher, changes the layout and is left to the
next release.
