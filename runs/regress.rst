Random regression over 1,000 seeds
==================================

The bench's own runs use seeds 1 and 2 of ``random`` only, and the snoop hang
fixed in ``b1bd30b`` was found by a probe, not by a bench run. We therefore run
``make regress``, outside CI, on commit ``fe56fd1``. One build of the bench runs
four tests over seeds 1 to 1000, four runs at a time, with a time-out of 60 s
a run. A run passes only with ``BENCH PASS``, no ``BENCH FAIL`` line, exit code
0 and a start line that names its own test and seed. The summary is
``build/regress/summary.txt``, and ``make regress`` exits 1 on any failure.

Which runs the seed changes
---------------------------

The seed drives one generator that every part of the bench draws from, so
each test changes with it, but not always in timing.

- ``random`` draws its bursts, IDs, gaps, snoops, home latency, reordering
  and credit stalls from it.
- ``same_set`` draws the writes, snoops and gaps of its interleaved case from
  it.
- ``resets`` draws the timing of its snoops during traffic and the credit
  return delay of one or two cycles.
- ``snoops`` draws only its data and snoop IDs. The traces of seeds 1 and 2
  had every message in the same cycle. The regression runs it with the new
  plusarg ``+jitter``, which adds AXI gaps of 20% on AW and W, B ready in 70%
  of cycles and outbound credits returned up to six cycles late, all of which
  the interface allows. Its run length then moves from 7,863 to 8,141 cycles.

Results
-------

::

    regress on fe56fd1: seeds 1-1000 (1000 a run), 4 jobs, time-out 60 s a run, 847 s wall

    run        plusargs                              runs  pass  fail  cycles min-max  slowest (s)
    random     +test=random                          1000   996     4  12107-14113     1.1
    snoops     +test=snoops +jitter                  1000  1000     0  7863-8141       0.7
    resets     +test=resets +mbist_fault_macro=5     1000  1000     0  23537-23555     1.6
    same_set   +test=same_set                        1000  1000     0  23690-26388     1.6

Two earlier runs of the same command, one before the replacement checks of
``same_set`` and one before the macro clock gates, failed on the same four
seeds with the same first errors. No run hung or timed out.

======= ====== ========================================================================= ===========
test    seed   first error                                                               fault
======= ====== ========================================================================= ===========
random  80     cycle 6744, ``RSP_DATA_S`` data of line ``12345745`` matches no state of  one-beat
               its writes (byte 0 is ``df``, expected ``36``)                            carry
random  688    cycle 7826, ``RSP_DATA_S`` data of line ``12345605`` matches no state of  one-beat
               its writes, then both write-backs of lines ``12345605`` and ``12345651``   carry
               at cycles 8055 and 8225
random  90     cycle 1895, snoop 6 answered 17 cycles after it was sampled, against 5    snoop wait
               and 11 excused cycles
random  502    cycle 3894, snoop 28 answered 23 cycles after it was sampled, against 5   snoop wait
               and 1 excused cycle
======= ====== ========================================================================= ===========

Both faults are in the RTL, so they are not fixed here, and the four seeds
stand as rows in ``tb/pending``. None of them enters the design's bench runs.

One-beat carry
--------------

A fill beat carries the entry's write only if the predecessor of its ID had
committed or been picked when the beat arrived. In seed 80 the write to line
``12345745`` follows the write to line ``12345744`` in the same burst, and the
two beats of its fill (txn 29, slot 22) arrived on either side of that
predecessor's commit or pick. The write pipeline shows it::

    F2 6731 kind=fill slot=22 beat=0 merge=0 has=1 beat_slot=53 txn=29
    F2 6732 kind=fill slot=22 beat=1 merge=1 has=1 beat_slot=54 txn=29

The entry has not merged after such a fill, and waits for its merge pick. The
forward that arrived at 6735 met it in that state, was answered as for E with
``RSP_DATA_S``, and read the slot, whose beat 0 held the fill and whose beat 1
held the write. The home was sent one half of a write that had not merged, as
clean data. The entry then asked for ownership again, as a snooped entry
that has not merged must.

Seed 688 shows the worse half. The carrying beat released its beat-buffer slot
at once, although the entry had not merged. Another write took that slot, and
the entry's second fill then carried the foreign beat into its own line::

    F2  7730 kind=fill slot=23 beat=0 merge=1 has=1 beat_slot=41 txn=12   (line 12345605)
    W   7748 beat slot 41 takes line 12345651's beat (7b82ae5c...)
    F2  7866 kind=fill slot=23 beat=0 merge=1 has=1 beat_slot=41 txn=12   (second fill)
    W   7877 beat slot 41 taken again (8f6f71cb...)
    F2  7953 kind=rmw  slot=69 beat=0 merge=1 has=1 beat_slot=41 txn=18   (line 12345651's merge)

The write-back of line ``12345605`` at 8055 carried line ``12345651``'s bytes,
and line ``12345651`` was written back at 8225 with bytes of a third write in
place of its own. Both lines were written in full again later (bursts at
cycles 8000 and 8561), so the final memory check of the run passed. The pipeline model has one beat a line, which
is why it cannot reach this state, and ``fill_split_by_merge`` in
``late_grant`` splits a fill without a snoop between its beats.

Snoop wait
----------

The lookup takes a snoop only while the read-job queue has a place for it
(``take_snoop`` needs ``job_space`` of at least one plus the ops ahead). The
queue drains only as line buffers send their beats, that is, with data-out
credits. In seed 502 the home had stopped returning credits (a credit stall
of the random run), so the queue was full::

    cycle  snoop queue  job_space  response-out credits  data-out credits
    3871   head 28      1          6                     0
    3872   head 28      0          6                     0
    3888   head 28      0          8                     1
    3889   taken        1          8                     1
    3894   RSP_I for snoop 28 on the channel

Snoop 28 needed no data at all, and the agent held response-out credits all
along, so 22 of its 23 cycles fall under none of the interface's exceptions,
against the 5 allowed.
Seed 90 is the same case behind an ``SNP_INV`` that took the last place. The
three places kept for snoops are not enough, because answered snoops free
their snoop credits while their reads still wait, so more than four snoop
reads can be queued.

After the fill fix
------------------

Each tracker entry now keeps the merge choice of its fill's first beat for the
second beat, so both beats of a fill are written with the entry's write or
both without it. Seeds 80 and 688 of ``random`` pass and join the directed
runs of ``design.json``, and all 12 bench runs pass (full load 2,858 cycles
per 1000 lines, from 2,851, since fewer fills now carry their merge). The same
regression on that RTL, with eight jobs::

    random     +test=random                          1000   995     5
    snoops     +test=snoops +jitter                  1000  1000     0
    resets     +test=resets +mbist_fault_macro=5     1000  1000     0
    same_set   +test=same_set                        1000  1000     0
    REGRESS FAIL: 3995 of 4000 runs passed

All five failures are the snoop wait for a read-job place (seeds 90, 276, 502,
741 and 984). The fill fix changes the timing of the random runs, so the wait
now shows in three seeds that passed before. This fault is not fixed, and each
seed stands in ``tb/pending``.

Snoop credit rule
-----------------

The snoop wait is fixed by holding a snoop's credit until its read has left
the job queue (run record "Snoop credits held until the read has a buffer").
On ``8eabe69`` every run of the four tests passes over seeds 1 to 1000::

    regress on v1.0-10-g8eabe69: seeds 1-1000 (1000 a run), 4 jobs, time-out 60 s a run, 1096 s wall
    REGRESS PASS: 4000 of 4000 runs passed

The rows of the five seeds are gone from ``tb/pending``.

Bad case
--------

``make regress_bad`` runs the regression on bad runs and expects each to fail
for its own reason: an unknown test (``BENCH FAIL``), ``mbist`` against a
time-out of 0.6 s, a run whose own ``+seed=7`` overrides the regression's seed,
and, from a stand-in bench in ``tests/cases/regress_stub_bench.sh``, a run
with no verdict and a run killed by a signal. It passed on ``fe56fd1``.

Not checked
-----------

The other bench runs (``workload``, ``quarter``, ``idle``, ``stride``,
``late_grant``, ``mbist``, ``model_cases``) are not in the regression. The
snoop-wait fault needs a home that holds data-out credits back for tens of
cycles, which only ``random`` does among the four tests. The traces above come
from a copy of the bench with extra prints of internal signals, which is not
kept, built on the RTL before the macro clock gates. That RTL fails the same
seeds at the same cycles.

Release 1.3
-----------

``make regress REGRESS_JOBS=6`` in a fresh clone of ``20fe738`` (tag ``v1.3``), whose RTL is that of release
1.2 and whose snoops run holds the new bound on held forwards' beats, passed every run. With ``+jitter`` that
bound held in all 1,000 snoops runs. The summary::

    regress on v1.3: seeds 1-1000 (1000 a run), 6 jobs, time-out 60 s a run, 564 s wall

    run        plusargs                              runs  pass  fail  cycles min-max  slowest (s)
    random     +test=random                          1000  1000     0  12161-14095     1.1
    snoops     +test=snoops +jitter                  1000  1000     0  13663-13951     0.9
    resets     +test=resets +mbist_fault_macro=5     1000  1000     0  42800-42827     2.4
    same_set   +test=same_set                        1000  1000     0  23690-26388     1.5

    REGRESS PASS: 4000 of 4000 runs passed
