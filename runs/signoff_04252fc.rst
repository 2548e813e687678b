Release 1.1: whole sign-off run
===============================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran from a clean clone at commit ``04252fc``. It rebuilt the
layout from an empty build folder, with the ECO stage on the routed database, and ran the sign-off command beside
the project's checks. ``runs/signoff.csv`` holds its figures. The run took 64 minutes, of which synthesis and
layout to the GDS took 4.

An earlier whole run, of ``8eabe69``, failed the drop limit on one rail beside the tag RAM (3.86% against 2.4%),
with every other finished check passing; the grid fix of ``04252fc`` is in the record "Static IR drop and the
power grid".

Verdict
-------

::

    SIGNOFF PASS ioca: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every project check passed: clock tree, SLVT, clock gating, power ratios, SRAM enables, MBIST, outputs after
reset, scan shift, and 17 of 17 floorplan targets with both nets' bump sources.

Before and after
----------------

=================================== ============================ ============================
Figure                              ``1b09737`` (release 1.0)    ``04252fc`` (release 1.1)
=================================== ============================ ============================
cells after synthesis               53,530                       53,317
setup at SS                         +12.3 ps (``func``,          +29.8 ps (``func``), +27.2 ps
                                    ``mbist``), +26.2 ps         (``shift``, ``mbist``)
                                    (``shift``)
hold at FF                          +7.9 ps                      +4.6 ps
die area                            35,944 um2                   35,944 um2 (goal at most 35,944)
static IR drop, VDD and VSS         1.43%, 1.33% at 63.0 mW      1.45%, 1.32% at 63.0 mW
insertion delay, SS, TT, FF         327.5, 244.0, 199.1 ps       307.1, 231.9, 191.8 ps
skew, SS, TT, FF                    58.5, 46.1, 39.4 ps          55.5, 49.8, 47.5 ps
port-register skew at SS            25.2 ps against 55.6 ps      20.8 ps against 55.6 ps
SLVT share                          3.8%                         6.7%
flops behind clock gates            99.4%                        99.4%
idle power                          2.4%                         2.6%
quarter-load power                  36.1%, 5.39 of 14.93 mW      36.8%, 5.35 of 14.54 mW
coverage, lines and branches        99.2%, 97.1%                 99.3%, 97.2%
mutants, all and control            28 of 30, 18 of 20           28 of 30, 18 of 20
=================================== ============================ ============================

The worst setup path at SS in ``func`` runs from ``fab_snp_valid`` into the snoop queue, and in the test modes
from ``rst_n`` through the bypassed reset synchronizer to ``fab_link_up``, which now meets by 27.2 ps with the
synchronizer beside its pin. The worst hold path at FF runs between two AXI ingress registers.

Hold at FF fell to +4.6 ps. The ECO stage repairs hold to 20 ps in the flow's own timing, and the sign-off
command reads this layout's hold 16.5 ps worse than that. A top that times the block flat may read hold inside
it a few ps worse again, so this margin is thin.

The mutant draw follows the RTL, so its numbers moved with the snoop unit's new lines. The survivors are 25
(a tracker entry's wait for its predecessor held open), 28 (``RSP_DATA_I`` taken as a response with data) and,
among the control mutants, 93 (a write-back buffer's snoop release held off) and 107 (an AXI ingress queue bit
forced at reset); 101 was proved equivalent.

ECO stage
---------

::

    margins setup_ps 15 hold_ps 20
    state    mode    setup_SS   hold_FF
    before   func       38.90     16.59
    before   shift      39.42     16.59
    after    func       38.90     21.13
    after    shift      39.42     21.13
    cells added 12 BUFx2_ASAP7_75t_R
    cells resized 7
    nets rerouted 38
    router calls 1 violations 0 antennas 0
    every margin met

Timing of the final database
----------------------------

From ``make timing_record`` on the ECO stage's database, one corner a session, each mode with its own
constraints. Slack and every term are in ps. These are the flow's figures on its own extraction; the sign-off
command's are above.


===== ======== ======== ======== ======= ======= =======
Mode  Setup SS Setup TT Setup FF Hold SS Hold TT Hold FF
===== ======== ======== ======== ======= ======= =======
func  33.1     184.5    255.8    26.8    25.8    21.1
shift 33.6     174.1    246.6    26.8    25.8    21.1
mbist 33.1     174.1    246.6    26.8    25.8    21.1
===== ======== ======== ======== ======= ======= =======

Setup paths at SS
~~~~~~~~~~~~~~~~~

Func mode:

= ===================================================== ===================================== ===== ==================== =====================================================================
# Start point                                           End point                             Slack Limit                Other terms
= ===================================================== ===================================== ===== ==================== =====================================================================
1 ``fab_snp_valid``                                     ``u_snoop.id_q[3][5]$_DFFE_PP_/D``    33.1  input budget 598     logic (12 cells) 393, launch clock late by 28, setup time 18, wires 8
2 ``fab_snp_valid``                                     ``u_snoop.addr_q[0][5]$_DFFE_PP_/D``  39.4  input budget 598     logic (11 cells) 382, launch clock late by 30, setup time 23, wires 7
3 ``fab_snp_valid``                                     ``u_snoop.id_q[3][0]$_DFFE_PP_/D``    43.7  input budget 598     logic (12 cells) 383, launch clock late by 28, setup time 18, wires 7
4 ``u_tracker.g_entry[23].entry_r[48]$_SDFFE_PP0P_/QN`` ``u_lookup.l2_vic_dirty_q$_DFF_P_/D`` 43.7  logic (26 cells) 900 clock to Q 69, setup time 25, launch clock late by 25, wires 15
5 ``fab_snp_valid``                                     ``u_snoop.id_q[3][1]$_DFFE_PP_/D``    44.2  input budget 598     logic (12 cells) 383, launch clock late by 28, setup time 18, wires 7
= ===================================================== ===================================== ===== ==================== =====================================================================

Shift mode:

= =========== ===================== ===== ================= =====================================================================
# Start point End point             Slack Limit             Other terms
= =========== ===================== ===== ================= =====================================================================
1 ``rst_n``   ``fab_link_up``       33.6  output budget 560 reference arrival 304, logic (8 cells) 188, wires 21, input budget 3
2 ``rst_n``   ``fab_rsp_in_credit`` 34.2  output budget 560 reference arrival 304, logic (8 cells) 187, wires 22, input budget 3
3 ``rst_n``   ``fab_dat_in_credit`` 34.8  output budget 560 reference arrival 304, logic (8 cells) 188, wires 21, input budget 3
4 ``rst_n``   ``fab_snp_credit``    35.5  output budget 560 reference arrival 304, logic (8 cells) 187, wires 21, input budget 3
5 ``rst_n``   ``axi_wready``        81.1  output budget 400 reference arrival 304, logic (13 cells) 296, wires 26, input budget 3
= =========== ===================== ===== ================= =====================================================================

Mbist mode:

= ================= ================================== ===== ================= =====================================================================
# Start point       End point                          Slack Limit             Other terms
= ================= ================================== ===== ================= =====================================================================
1 ``fab_snp_valid`` ``u_snoop.id_q[3][5]$_DFFE_PP_/D`` 33.1  input budget 598  logic (12 cells) 393, launch clock late by 28, setup time 18, wires 8
2 ``rst_n``         ``fab_link_up``                    33.6  output budget 560 reference arrival 304, logic (8 cells) 188, wires 21, input budget 3
3 ``rst_n``         ``fab_rsp_in_credit``              34.2  output budget 560 reference arrival 304, logic (8 cells) 187, wires 22, input budget 3
4 ``rst_n``         ``fab_dat_in_credit``              34.8  output budget 560 reference arrival 304, logic (8 cells) 188, wires 21, input budget 3
5 ``rst_n``         ``fab_snp_credit``                 35.5  output budget 560 reference arrival 304, logic (8 cells) 187, wires 21, input budget 3
= ================= ================================== ===== ================= =====================================================================

Hold paths at FF
~~~~~~~~~~~~~~~~

Func mode:

= ====================================================== ====================================================== ===== ======================== ==================================================================
# Start point                                            End point                                              Slack Limit                    Other terms
= ====================================================== ====================================================== ===== ======================== ==================================================================
1 ``u_axi_ingress.g_strobe[44].strobe_r[22]$_DFF_P_/QN`` ``u_axi_ingress.g_strobe[24].strobe_r[19]$_DFF_P_/SI`` 21.1  capture clock late by 19 hold time 10, clock to Q 42, 1 cell 16 (1 hold buffer 16), wires 0
2 ``u_tracker.g_fields[26].vtag_r[22]$_DFF_P_/QN``       ``u_tracker.g_fields[28].vtag_r[22]$_DFF_P_/SI``       21.2  capture clock late by 26 hold time 10, clock to Q 47, 1 cell 18 (1 hold buffer 18), wires 0
3 ``u_tracker.g_fields[1].vtag_r[18]$_DFF_P_/QN``        ``u_fabric_link.req_addr_q[23]$_DFF_P_/SI``            21.2  capture clock late by 16 hold time 4, clock to Q 49, 0 cells 0, wires 1
4 ``u_fabric_link.dat_in_data_q[160]$_DFF_P_/QN``        ``u_merge.f1_data_q[160]$_DFF_P_/D``                   21.3  capture clock late by 16 hold time 7, clock to Q 42, 1 cell 9, wires 0
5 ``u_fabric_link.dat_in_data_q[31]$_DFF_P_/QN``         ``u_merge.f1_data_q[25]$_DFF_P_/SI``                   21.4  capture clock late by 8  hold time 7, clock to Q 43, 0 cells 0, wires 0
= ====================================================== ====================================================== ===== ======================== ==================================================================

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
SS     254.6    275.0 300.1  45.5 300.1              54.2             307.1 (pass, limit 350) 55.5 (pass, limit 80)
TT     188.1    205.1 227.2  39.1 227.2              49.1             231.9 (pass, limit 350) 49.8 (pass, limit 80)
FF     151.4    167.3 188.4  36.9 188.4              47.1             191.8 (pass, limit 350) 47.5 (pass, limit 80)
====== ======== ===== ====== ==== ================== ================ ======================= =====================

Terms of the path tables:

- logic and wires: the data path's cell arcs and wire arcs after the launch.
- launch clock late by, capture clock late by: the clock skew that works against the check, after the reconvergence credit.
- input budget and output budget: the port's external delay (the input's includes its driver), and reference arrival: the tree's arrival at the register that a port budget counts from, which stays in a bound that ignores clock latency.
- macro access, macro setup and macro hold: the SRAM's own clock-to-output and check times.
- hold buffer: a buffer that hold repair put on the path.

Hand-off views
--------------

``make views`` built every view from the ECO stage's database. ``make check_views`` passed all nine models,
``make check_placement`` passed, and both bad cases failed as they must (``runs/views.rst``). ``make
workload_ir`` gave the power and drop of each load (``runs/workload_power.rst``).

Layout
------

.. image:: layout_04252fc.png
   :width: 600

Not run here
------------

``make regress`` is not part of ``make signoff``. It ran on ``8eabe69``, whose RTL and bench are those of this
commit, and passed 4,000 of 4,000 runs (``runs/snoop_credit.rst``).
