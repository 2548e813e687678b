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
