Release 1.3: whole sign-off run
===============================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran from a clean clone at commit ``e0758f6``. It rebuilt the
layout from an empty build folder, built the hand-off views, and ran the sign-off command beside the project's
checks. The run took 82 minutes: 16 to the GDS, 12 more for the views, and 54 for the sign-off command, whose
timing audit of the three modes at SS ran last. The record rewrote ``runs/signoff.csv`` with the same figures as
release 1.2's, so the clone had no local change.

Against release 1.2 (``ae30409``) this run has:

- the floorplan stage refusing pin rows off their tracks or closer than two tracks, and reading only the
  columns of the pin table that place a pin;
- a signature for the hand-off views with the view stage's name, and a check that the ECO stage's SS and FF
  extractions are equal;
- the bench's own 40-cycle bound on the beats of held forwards after the data-out credits return, in two cases
  of the snoops run.

Its RTL, constraints and sign-off configuration are those of release 1.2.

Verdict
-------

::

    SIGNOFF PASS ioca: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every project check passed: clock tree, SLVT, clock gating, power ratios, SRAM enables, MBIST, outputs after
reset, scan shift, and 17 of 17 floorplan targets with both nets' bump sources.

Same layout
-----------

The floorplan plan, the DEFs of the floorplan, detailed placement, route and ECO stages, the final netlist, the
LEF abstract and all nine timing models are byte for byte those of release 1.2's build (``cmp``). The SPEF and
GDS files differ only in their date fields. Every layout figure of release 1.2 therefore stands, and this run
gives them again:

=================================== ============================ ============================
Figure                              ``ae30409`` (release 1.2)    ``e0758f6`` (release 1.3)
=================================== ============================ ============================
cells after synthesis               53,317                       53,317
setup at SS                         +29.9 ps (``func``), +27.2   +29.9 ps (``func``), +27.2 ps
                                    ps (``shift``, ``mbist``)    (``shift``, ``mbist``)
hold at SS, TT, FF                  +28.8, +22.7, +15.0 ps       +28.8, +22.7, +15.0 ps
static IR drop, VDD and VSS         1.45%, 1.32% at 63.1 mW      1.45%, 1.32% at 63.1 mW
insertion delay, SS, TT, FF         307.1, 231.9, 191.9 ps       307.1, 231.9, 191.9 ps
skew, SS, TT, FF                    55.5, 49.9, 47.5 ps          55.5, 49.9, 47.5 ps
port-register skew at SS            20.8 ps against 55.6 ps      20.8 ps against 55.6 ps
SLVT share                          6.6%                         6.6%
idle and quarter-load power         2.6%, 36.7%                  2.6%, 36.7%
coverage, lines and branches        99.3%, 97.2%                 99.3%, 97.2%
mutants, all and control            28 of 30, 18 of 20           30 of 30, 19 of 20
=================================== ============================ ============================

The ECO stage gave the same report as in release 1.2: hold at FF from +2.08 to +15.31 ps in every mode, with
429 buffers and no router violation.

Mutants
-------

The bound on held forwards catches 28 (``RSP_DATA_I`` taken as a response with data) and 93 (a write-back
buffer's sent response never latched), both in the snoops run. 25 is caught in the late_grant run, as after
release 1.2. The sign-off command proved 101 equivalent. 107 (the has-beats field of the AXI ingress queue's
fourth place written in every clocked cycle) survives. The plan's test section gives the argument for it.

::

    mutants | 100 % (at least 85), 30 of 30 caught (0 others proved equivalent)
    mutants | 95 % (at least 70), 19 of 20 caught (1 others proved equivalent)

Views
-----

``make check_views check_placement THREADS=4`` in the clone after the run, 18 minutes: every model within
0.82 ps of the block (``fab_req_addr[23]``, clock-to-output at TT), and the block placed in an empty top with
all 1,199 signal pins and both supplies reachable. ``make -j3 workload_ir WORKLOAD_THREADS=2`` gave 71.69,
39.75 and 27.42 mW for the workload, quarter and idle runs, and 2.03% (VDD) and 1.91% (VSS) at 1.25 times
full-load power, as in release 1.2.

``make timing_record THREADS=8`` on the ECO stage's database wrote the same tables as in release 1.2, line for
line except the commit named in its header (``runs/signoff_ae30409.rst``, "Timing of the final database"). The
views were built three times in this clone: by the run, for ``8_route`` and for the ECO stage again (row P8 of
``doc/design_review.rst``). The checks above read the first set, and the last set equals it.

ECO margins on the sign-off extraction
--------------------------------------

After the release, ``make eco_margins eco_margins_bad THREADS=8`` in the same clone at ``79a377c`` timed the ECO
stage's database on the hand-off SPEF, one corner a session, in 32 s. Hold at FF misses the stage's 15 ps
margin by 0.02 ps, on the path that sign-off names too::

    PASS func setup at SS: +23.74 ps (margin 15 ps)
    PASS shift setup at SS: +21.38 ps (margin 15 ps)
    PASS mbist setup at SS: +21.38 ps (margin 15 ps)
    FAIL func hold at FF: +14.98 ps (margin 15 ps)
    FAIL shift hold at FF: +14.98 ps (margin 15 ps)
    FAIL mbist hold at FF: +14.98 ps (margin 15 ps)

========================================== ========= ========================= =========
Reading of hold at FF                      ECO stage hand-off SPEF, flow timer sign-off
========================================== ========= ========================= =========
``dat_in_data_q[50]`` to ``f1_data_q[50]`` +15.31 ps +14.98 ps                 +15.03 ps
========================================== ========= ========================= =========

The stage laid its own extraction of the 981 nets it touched over sign-off's extraction of the routed block.
Sign-off's hold requirement is 0 ps, which the block meets. The bad cases (a margin of 100 ps, a summary
without the ``mbist`` line) both fail as they must.

Not checked
-----------

- ``make regress`` was not run on this commit. The RTL is that of release 1.2, whose 4,000 runs passed, and the
  bench changed only in two directed cases of the snoops run.
