Release 1.5: whole sign-off run
===============================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran from a clean clone at commit ``c84bef3``. It rebuilt the
layout from an empty build folder, built the hand-off views, and ran the sign-off command beside the project's
checks, in about 70 minutes: 30 to the views and 40 for the sign-off command, whose timing audits ran last.

Against release 1.4 this layout is built from the RTL, which now holds ``CTRL.ITOM_OFF``, and has:

- a replay that takes only the way held for it, offered by the tracker with that way (design review, row G1);
- ``axi_bvalid`` gated by the synchronized reset (G2);
- both reset pins timed as synchronous inputs of their clocks in ``shift`` and ``mbist``, 50 ps outside, and
  the crossing of ``apb_rst_n`` into the answer half's synchronizer listed for those modes (G3);
- a workload run with strobe holes in every beat, and the tracker's fill payload read once a line when a
  fill's beats come in successive cycles (G4);
- ``ID`` 0x10CA0003.

First run
---------

The same command on ``b6c2b8a`` built the same flow to the views and ran every check. Every project check
passed, and the sign-off command failed two::

    FAIL  structure    6 of 7 items passed
            fail listed: 1 [[allow]] names that match no finding: unread_input apb_pwdata[2]
    FAIL  sdc          28 of 30 items passed
            fail input_delay/shift: apb_rst_n, rst_n: [0, 0] ns against the mean clock arrival at SS (max above 0)
            fail input_delay/mbist: apb_rst_n, rst_n: [0, 0] ns against the mean clock arrival at SS (max above 0)

``apb_pwdata[2]`` is read since ``CTRL.ITOM_OFF`` joined the RTL, and ``3cb0087`` takes it off the list of
unread inputs. The test modes had the reset pins settled by the mean register clock arrival, with no time
outside, and the check wants a clocked input's maximum above zero. In that run the root clock gate's enable,
which ``rst_n`` reaches through the bypassed synchronizer, had 100.3 ps of slack in ``mbist`` at SS, from
``u_lookup.l2_valid_q``, and ``rst_n``'s own worst ends were clock-gate enables at +291.6 ps. ``c84bef3`` gives
both pins 50 ps outside.

Reset budget in the test modes
------------------------------

Two trial layouts of ``3083e22`` and ``847c981`` came first, on the RTL before the replay and payload changes.

.. list-table::
   :header-rows: 1

   * - budget of the reset pins in ``shift`` and ``mbist``
     - result
     - cause
   * - 40% of the period outside, the layout holding ``rst_n`` to 60% of
       1,111 ps
     - route ends at -97 ps in ``func``, and the flow reports ``rst_n`` to
       ``fab_snp_credit`` at -482.6 ps
     - the reset gates the fabric outputs, whose 560 ps outside left 74 ps
       inside
   * - 222 ps outside, the layout with the bound of ``func``
     - ECO stage: ``mbist`` setup -156.96 ps at SS (-161.7 ps on the sign-off
       extraction)
     - ``rst_n`` to the root gate's enable, which is clocked 330 ps ahead of
       the mean register arrival
   * - 0 ps outside
     - ``mbist`` setup +35.4 ps at SS on that layout, root gate +65.0 ps
     - passes, but the sdc check wants a maximum above 0

The crossing check on the second trial first named ``apb_rst_n`` as asynchronous in the test modes and failed on
its own APB loads. Without an entry it reported one crossing, ``apb_rst_n`` to the answer half's first stage
``u_apb_regs.u_apb_rst_sync.stage1_q``, which is now listed with scheme reset and passes 9 of 9.

Verdict
-------

::

    SIGNOFF PASS ioca: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every project check passed: clock tree, SLVT, clock gating, power ratios, SRAM enables, MBIST from APB and the
pins, outputs after reset, scan shift through all 16 chains, and 17 of 17 floorplan targets with both nets'
bump sources. The layout stages gave the same reports as the first run (route: setup +21.7 ps at SS, hold
+12.5 ps at FF; the ECO stage added 24 hold buffers and resized 4 cells, and left every mode at +37.00 ps setup
and +16.13 ps hold on the sign-off extraction), since the two commits differ in the test modes' constraints
alone among the layout's inputs.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4 (``bec4040``)
     - release 1.5 (``c84bef3``)
   * - full load, stride, cycles per 1000 lines
     - 2,846, 2,762 (about 56% of lines whole)
     - 2,695, 2,555 (every line partial)
   * - quarter run, cycles per 1000 lines
     - 11,408 (offered 11,404)
     - 10,784 (offered 10,780)
   * - cells after synthesis
     - 53,283
     - 53,923
   * - setup at SS
     - +30.05 ps (``func``), +25.40 ps
     - +39.89 ps (``func``, ``mbist``), +563.52 ps (``shift``)
   * - hold at SS, TT, FF
     - +28.96, +22.86, +16.21 ps
     - +29.54, +24.40, +16.19 ps
   * - clock insertion and skew at SS
     - 307.1 ps, 55.5 ps
     - 337.0 ps, 63.1 ps
   * - port-register skew at SS
     - 20.9 ps
     - 30.5 ps (limit 55.6 ps)
   * - SLVT share
     - 6.6%
     - 7.8%
   * - standard-cell power at full load, idle, quarter
     - 14.60 mW, 2.6%, 36.8%
     - 16.34 mW, 2.3%, 35.7%
   * - static IR drop, VDD and VSS
     - 1.45%, 1.32% at 63.1 mW
     - 1.47%, 1.33% at 64.4 mW
   * - coverage, lines and branches
     - 99.3%, 97.2%
     - 99.2%, 97.3%
   * - mutants, all and control
     - 29 of 30, 19 of 20
     - 30 of 30, 19 of 20

Mutant 24 is caught again by ``test=random +seed=688``, which the directed run's merger of the model, ITOM_OFF
and replay cases made room for. 107 survives as before.

Throughput
----------

With strobe holes in every beat, the workload and stride runs gave 3,261 and 3,709 cycles per 1000 lines on the
RTL of ``c97e7a6``. The write pipeline was not the limit: 98% of fills carried their write and 37% of its slots
were idle. The fill copy of the tracker payload (``u_tracker.u_payload0``, one port) was read for each fill beat
and written for each new request, three accesses a line, and new requests waited behind its queued writes in 17%
of the cycles. The second beat of a fill that follows its first in the next cycle now takes the word that the
first read. These figures were taken with counters in a local copy of the bench, not committed:

.. list-table::
   :header-rows: 1

   * - load
     - before
     - after
   * - ``test=workload``, four AXI IDs
     - 3,261
     - 2,695
   * - ``test=stride``
     - 3,709
     - 2,555
   * - the workload on eight IDs
     - 3,253
     - 2,692
   * - the workload on one ID
     - 5,054
     - 5,054

The tag RAM is now the busiest resource, at 2.67 accesses a line. On one ID a fill carries its write only once
every older line of its ID has committed, so the figure stays, and the interface note states the four IDs that
the bound assumes.

Directed cases
--------------

Both new cases were seen to fail on the RTL before their mends and pass after::

    BENCH FAIL test=directed cycle=28371: WRITEBACK for line 0000123520be while its RDOWN (txn 2) waits for its grant
    BENCH FAIL test=resets cycle=5406: axi_bvalid still high 0.2 ns after rst_n fell between clock edges

Other runs
----------

- ``make regress`` on ``c84bef3``, with the bench binary of the first run's sign-off (whose RTL and bench are
  those of ``c84bef3``, since only constraints and documents changed between them): 8,000 of 8,000 runs pass,
  four tests over 1,000 seeds with ``CTRL.ITOM_OFF`` clear and set, in 2,130 s on 4 jobs.
- ``make check_views check_placement THREADS=3``: every model within 1.00 ps of the block (``scan_out[13]``,
  clock-to-output), and the block placed in an empty top with all 1,199 signal pins and both supplies reachable.
- ``make eco_margins``: setup at SS +37.00 ps (``func``, ``mbist``) and +563.49 ps (``shift``), hold at FF
  +16.13 ps in every mode, against 15 ps each.
- ``scripts/clock_tree_handoff.sh``: insertion 336.8, 256.2 and 213.0 ps, skew 62.3, 50.6 and 46.0 ps at SS, TT
  and FF on the hand-off SPEF.
- ``make -j3 workload_ir WORKLOAD_THREADS=2``: 74.32, 40.44 and 27.42 mW for the workload, quarter and idle
  runs, and 2.09% (VDD) and 1.96% (VSS) at 1.25 times full-load power.
- ``make model`` for the pipeline variants, on the model files with the mended replay rule: the same state counts
  as before, no error (plan, section Protocol models).

Not run
-------

- ``make depth_sweep``: its Verilator builds of the bench did not end within an hour beside the layout, and were
  stopped. The plan names the load and RTL of the last sweep.
- The message model (unchanged), and the proof of mutant 107.

Timing of the final database
----------------------------

Database ``build/ioca/9_eco.odb`` of commit ``c84bef3``, timed by ``make timing_record`` on its own extracted parasitics, one corner a session, each mode with its own constraints. Slack and every term are in ps.

Worst slack
~~~~~~~~~~~

===== ======== ======== ======== ======= ======= =======
Mode  Setup SS Setup TT Setup FF Hold SS Hold TT Hold FF
===== ======== ======== ======== ======= ======= =======
func  21.8     196.8    242.7    30.2    25.1    16.2
shift 557.9    744.2    842.8    30.2    25.1    16.2
mbist 21.8     196.8    242.7    30.2    25.1    16.2
===== ======== ======== ======== ======= ======= =======

Setup paths at SS
~~~~~~~~~~~~~~~~~

Func mode:

= ===================================================== ==================================================== ===== ==================== ===============================================================
# Start point                                           End point                                            Slack Limit                Other terms
= ===================================================== ==================================================== ===== ==================== ===============================================================
1 ``u_tracker.g_fields[24].last_r$_DFF_P_/QN``          ``u_tracker.g_entry[23].entry_r[45]$_SDFFE_PP0P_/D`` 21.9  logic (24 cells) 872 clock to Q 98, wires 45, launch clock late by 24, setup time 18
2 ``u_tracker.g_fields[24].last_r$_DFF_P_/QN``          ``u_tracker.g_entry[7].entry_r[45]$_SDFFE_PP0P_/D``  23.1  logic (24 cells) 876 clock to Q 98, wires 45, launch clock late by 23, setup time 13
3 ``u_tracker.g_entry[17].entry_r[45]$_SDFFE_PP0P_/QN`` ``u_tracker.g_entry[21].entry_r[31]$_SDFF_PP1_/D``   23.9  logic (27 cells) 885 clock to Q 99, setup time 32, wires 29, launch clock late by 8
4 ``u_tracker.g_entry[17].entry_r[45]$_SDFFE_PP0P_/QN`` ``u_tracker.g_entry[29].entry_r[31]$_SDFF_PP1_/D``   25.0  logic (28 cells) 870 clock to Q 99, wires 38, setup time 30, launch clock late by 15
5 ``u_merge.job_count_q[0]$_SDFF_PP0_/QN``              ``u_tracker.g_entry[7].u_cg_entry.u_cell/ENA``       25.2  logic (30 cells) 811 launch clock late by 94, setup time 53, clock to Q 53, wires 41
= ===================================================== ==================================================== ===== ==================== ===============================================================

Shift mode:

= ============================================ ====================================== ===== =================== ======================================
# Start point                                  End point                              Slack Limit               Other terms
= ============================================ ====================================== ===== =================== ======================================
1 ``u_apb_regs.command_index[0]$_DFFE_PP_/QN`` ``u_apb_regs.rdata_q[29]$_DFFE_PP_/D`` 557.9 logic (7 cells) 411 clock to Q 111, setup time 28, wires 4
2 ``u_apb_regs.command_index[0]$_DFFE_PP_/QN`` ``u_apb_regs.rdata_q[28]$_DFFE_PP_/D`` 559.5 logic (7 cells) 409 clock to Q 111, setup time 27, wires 4
3 ``u_apb_regs.command_index[0]$_DFFE_PP_/QN`` ``u_apb_regs.rdata_q[27]$_DFFE_PP_/D`` 563.7 logic (7 cells) 404 clock to Q 111, setup time 28, wires 4
4 ``u_apb_regs.command_index[0]$_DFFE_PP_/QN`` ``u_apb_regs.rdata_q[21]$_DFFE_PP_/D`` 563.8 logic (7 cells) 405 clock to Q 111, setup time 28, wires 4
5 ``u_apb_regs.command_index[0]$_DFFE_PP_/QN`` ``u_apb_regs.rdata_q[23]$_DFFE_PP_/D`` 564.2 logic (7 cells) 405 clock to Q 111, setup time 27, wires 4
= ============================================ ====================================== ===== =================== ======================================

Mbist mode:

The same 5 paths as in func mode.

Hold paths at FF
~~~~~~~~~~~~~~~~

Func mode:

= =============================================== =============================================== ===== ======================== ==============================================
# Start point                                     End point                                       Slack Limit                    Other terms
= =============================================== =============================================== ===== ======================== ==============================================
1 ``u_lookup.plru_q[9][2]$_SDFFE_PP0P_/QN``       ``u_tracker.g_fields[13].id_r[1]$_DFF_P_/SI``   16.2  capture clock late by 11 hold time 5, clock to Q 40, 0 cells 0, wires 0
2 ``u_lookup.pend_q[23][3]$_SDFFE_PP0P_/QN``      ``u_tracker.read_wait_q[27][0]$_SDFF_PP0_/SI``  16.2  capture clock late by 12 hold time 6, clock to Q 42, 0 cells 0, wires 0
3 ``u_lookup.plru_q[12][2]$_SDFFE_PP0P_/QN``      ``u_tracker.read_wait_q[15][3]$_SDFF_PP0_/SI``  16.2  capture clock late by 13 hold time 7, clock to Q 43, 0 cells 0, wires 0
4 ``u_lookup.plru_q[13][2]$_SDFFE_PP0P_/QN``      ``u_tracker.g_fields[28].id_r[5]$_DFF_P_/SI``   16.3  capture clock late by 10 hold time 6, clock to Q 40, 0 cells 0, wires 0
5 ``u_axi_ingress.lq_addr_q[3][39]$_DFFE_PP_/QN`` ``u_axi_ingress.aq_addr_q[0][22]$_DFFE_PP_/SI`` 16.4  capture clock late by 10 hold time 7, clock to Q 42, 0 cells 0, wires 0
= =============================================== =============================================== ===== ======================== ==============================================

Shift mode:

The same 5 paths as in func mode.

Mbist mode:

The same 5 paths as in func mode.

Clock tree
~~~~~~~~~~

Arrivals of ``clk`` at its registers, midway between early and late as sign-off takes them, and the project's clock tree check, which times the tree alone without derates.

====== ======== ===== ====== ==== ================== ================ ======================= =====================
Corner Earliest Mean  Latest Skew Latest with macros Skew with macros Check insertion         Check skew
====== ======== ===== ====== ==== ================== ================ ======================= =====================
SS     268.4    300.2 325.4  57.0 325.4              57.0             337.0 (pass, limit 350) 63.1 (pass, limit 80)
TT     203.1    225.2 245.3  42.1 245.3              47.1             253.3 (pass, limit 350) 50.9 (pass, limit 80)
FF     167.2    184.8 202.6  35.4 202.6              43.8             208.7 (pass, limit 350) 46.5 (pass, limit 80)
====== ======== ===== ====== ==== ================== ================ ======================= =====================

Terms of the path tables:

- logic and wires: the data path's cell arcs and wire arcs after the launch.
- launch clock late by, capture clock late by: the clock skew that works against the check, after the reconvergence credit.
- input budget and output budget: the port's external delay (the input's includes its driver), and reference arrival: the tree's arrival at the register that a port budget counts from, which stays in a bound that ignores clock latency.
- macro access, macro setup and macro hold: the SRAM's own clock-to-output and check times.
- hold buffer: a buffer that hold repair put on the path.
