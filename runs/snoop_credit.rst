Snoop credits held until the read has a buffer
===============================================

``make regress`` on the RTL of the fill fix failed 5 of 1,000 ``random`` seeds
(90, 276, 502, 741 and 984). In each, a snoop was answered 11 to 23 cycles
after it was sampled, against the interface's 5 cycles and its stated
exceptions.

Cause
-----

The lookup takes a snoop only while the read-job queue has a free place for
it, counting the ops ahead of it. Ops other than snoops kept three of the
eight places free. The agent returned a snoop's credit as soon as its response
left, while the snoop's read of the line slot could still wait in the queue,
since the queue drains only into the three line buffers and these drain only
on data-out credits. A home that holds back data-out credits, which the
interface allows, could therefore keep sending forwards. Their reads filled
the places kept for snoops, and the next snoop waited at the head of the snoop
queue until a read left.

Fix
---

A snoop's credit now returns once its response has left and, if its data is
read from the slot, once that read has left the job queue for a line buffer
(``ee09db3``). The home can then never have more snoops in flight, waiting
reads included, than its four credits, and ops other than snoops keep four
places free, one for each credit. Responses with a read and snoop reads each
leave in lookup order, so the snoop unit pairs them with a signed count of
responses ahead of their reads. A response without a read and an older snoop
whose read leaves can end in the same cycle; the link then pulses the second
credit in the next cycle. ``doc/interface.rst`` (section "Fabric channels")
states the rule.

The snoops run's cases that hold data-out credits sent more forwards than the
home had credits for and then waited for their answers, so they waited on
themselves under the new rule. They now send only the snoops that the home
holds credits for while the credits are held, and the rest once they return.
Victim reads of misses stand in for the places that snoop reads can no longer
fill (the plan's test section, "Snoops behind held data-out credits"). The home
checks the rule at the ports: every returned credit must have an uncredited
response behind it, no more snoops may be credited with beats still to come
than the three line buffers hold, and an ended snoop's credit must be back
within 16 cycles. ``scripts/bench_bad_snoop_credit.sh`` shows each check fail,
on a snoop unit that returns the credit with its response and with a home
that counts a credit early or drops one.

Results
-------

The twelve bench runs pass on the RTL and bench of ``cbf445d``, with the
full-load run at 2,846 cycles per 1000 lines (2,858 on ``1b09737``), quarter
load at 11,408 and the stride run at 2,762.

``make regress REGRESS_JOBS=4`` on ``8eabe69`` (RTL of ``ee09db3``, bench of
``cbf445d``) runs four tests over seeds 1 to 1000, and every run passes,
the five seeds that failed included::

    regress on v1.0-10-g8eabe69: seeds 1-1000 (1000 a run), 4 jobs, time-out 60 s a run, 1096 s wall

    run        plusargs                              runs  pass  fail  cycles min-max  slowest (s)
    random     +test=random                          1000  1000     0  12161-14095     2.1
    snoops     +test=snoops +jitter                  1000  1000     0  7800-8078       1.1
    resets     +test=resets +mbist_fault_macro=5     1000  1000     0  23537-23564     2.7
    same_set   +test=same_set                        1000  1000     0  23690-26388     2.9

    REGRESS PASS: 4000 of 4000 runs passed

Synthesis of the new RTL gives 53,317 cells and 16,841 um2 of cell area,
against 53,530 cells and 16,847 um2 on ``1b09737``.

Credit check at the ports
-------------------------

The home's first check of the rule could not see when a victim's read took a
line buffer, so an agent that credited a queued forward while dirty victims
held every buffer could pass it. The home now counts, for each answered
forward with beats still to come, the lines queued ahead of its read: dirty
victims whose ``WRITEBACK`` left before the forward was sent, and forwards
answered before it, as long as their beats are still to come. With three of
them the read cannot have a buffer, and a credit that could only be for such
a forward fails. The new case ``snoop_read_behind_victims`` queues a forward
behind three victims (the plan's test section, "Snoops behind held data-out
credits").

The bound from a snoop's end to its credit stays at 16 cycles, which is now
the interface's own bound (IOCA interface note, section "Fabric channels").
Every run still has the credit in the cycle its snoop ended. A check of one
pulse a cycle from the end was tried and dropped once the interface gave 16
cycles, because it would fail an agent within the interface.

Mutants 28 and 93
-----------------

Both mutants delay a held forward's beats until the response queue empties.
Two new cases of the snoops run bring a forward's response number round into
the queued range, ``snoop_beats_past_queued_responses`` for 28 and
``snoop_beats_past_wrapped_numbers`` for 93. The drawn 93 drops the sent latch
of the second line buffer alone, so the second case holds forwards in the
second and the third buffer.

At ``22d2a65`` the home kept every response-out credit until the held
forwards' beats had arrived, as a home that completes responses in order
would, and the stand-ins for 28 and 93 in ``scripts/bench_bad_snoop_credit.sh``
of that commit hung the snoops run. The rules for the home say that
response-out credits never wait for a snoop to this agent, so that home is
outside the interface. From ``ae30409`` the cases return the credits after a
fixed 100 cycles instead, and 28 and 93 are delays again that a home within
the rules always sees end.

Runs at ``ae30409``
-------------------

``signoff run signoff/ioca.toml --only bench --out build/bench -j 4`` passed
all twelve runs (16 of 16 items, 115 s): full load 2,846 and quarter load
11,408 cycles per 1000 lines. In every run each snoop credit came back in the
cycle its snoop ended. The snoops, workload and model_cases runs reached three
credits ahead of the ended snoops, the most the buffers allow, and the snoops
run returned 16 credits while another answered snoop's read waited for a
buffer, none of them for a read behind three owed lines.

``scripts/bench_bad_snoop_credit.sh`` passed its seven checks: the snoops run
passes on the RTL, and each bad case fails its own check::

    PASS the snoops run passes on the RTL
    PASS the credit check failed a credit with no response before it
    PASS the credit bound failed a credit never returned
    PASS the owed-line check failed a credit for a read behind three write-backs
    PASS the credit bound failed credits seen 17 cycles late
    PASS the buffer bound failed credits returned ahead of the reads
    PASS the owed-line check failed credits returned ahead of the reads

``make regress REGRESS_JOBS=6`` on ``ae30409`` passed all 4,000 runs::

    regress on ae30409: seeds 1-1000 (1000 a run), 6 jobs, time-out 60 s a run, 868 s wall

    run        plusargs                              runs  pass  fail  cycles min-max  slowest (s)
    random     +test=random                          1000  1000     0  12161-14095     1.3
    snoops     +test=snoops +jitter                  1000  1000     0  13663-13951     1.1
    resets     +test=resets +mbist_fault_macro=5     1000  1000     0  42800-42827     3.6
    same_set   +test=same_set                        1000  1000     0  23690-26388     2.1

    REGRESS PASS: 4000 of 4000 runs passed

In all 4,000 runs each snoop credit came back in the cycle its snoop ended.
Three credits ahead of the ended snoops, the most the buffers allow, came in
all 1,000 snoops runs and in 233 random runs. The snoops runs are longer than
on ``8eabe69`` (13,663 to 13,951 cycles against 7,800 to 8,078) and the resets
runs too (42,800 to 42,827 against 23,537 to 23,564), by the directed cases
added since.

Placement of the reset synchronizers
------------------------------------

The first layout of the new RTL missed setup in ``shift`` and ``mbist`` by
67 ps at SS, on the path from ``rst_n`` through the bypassed reset
synchronizer to ``fab_link_up`` and the credit returns::

    rst_n (in)                         311.54
    u_rst_sync.u_select/Y (AO22x2)     508.08
    fab_link_up (out)                  618.18   required 551.00   slack -67.18

Global placement had drawn the synchronizer to the middle of its reset tree,
108 um from its pin, and four buffers carried ``rst_n`` there. On the layout
of ``1b09737`` it had landed 25 um from the pin by chance, and the same path
met with 38.7 ps. ``flow/place_global.tcl`` now moves both reset
synchronizers beside their pins after global placement (``e922105``). The ECO
stage then started at +20.9 ps setup in ``func`` and +38.0 ps in ``shift`` at
SS, and the sign-off command's ``slack``, ``electrical`` and ``clocks`` checks
of that trial layout passed (setup +18.6 ps, hold +4.5 ps).
