Release 1.2: whole sign-off run
===============================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran from a clean clone at commit ``ae30409``. It rebuilt the
layout from an empty build folder, with the ECO stage on the routed database, built the hand-off views, and ran
the sign-off command beside the project's checks. ``runs/signoff.csv`` holds its figures. The run took 96
minutes beside other work on the machine: 17 to the GDS, 14 more for the views, and 65 for the sign-off
command, whose timing audit of the three modes at SS ran last.

Against release 1.1 (``04252fc``) this run has:

- every signal pin placed at the floorplan from the pin table of release 1.1;
- the ECO stage judging setup and hold on the sign-off command's own extraction, with a hold margin of 15 ps;
- the hand-off SPEF files and timing models taken from that extraction;
- the bench's directed cases for the changes after the freeze, and the snoop credit check at the ports.

Its RTL and constraints are those of release 1.1.

Verdict
-------

::

    SIGNOFF PASS ioca: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every project check passed: clock tree, SLVT, clock gating, power ratios, SRAM enables, MBIST, outputs after
reset, scan shift, and 17 of 17 floorplan targets with both nets' bump sources.

Before and after
----------------

=================================== ============================ ============================
Figure                              ``04252fc`` (release 1.1)    ``ae30409`` (release 1.2)
=================================== ============================ ============================
cells after synthesis               53,317                       53,317
setup at SS                         +29.8 ps (``func``), +27.2   +29.9 ps (``func``), +27.2 ps
                                    ps (``shift``, ``mbist``)    (``shift``, ``mbist``)
hold at SS, TT, FF                  +4.6 ps at FF                +28.8, +22.7, +15.0 ps
die area                            35,944 um2                   35,944 um2 (goal at most 35,944)
cell area (sign-off ``size``)       10,953 um2                   10,985 um2
wire length                         607,029 um                   608,186 um
static IR drop, VDD and VSS         1.45%, 1.32% at 63.0 mW      1.45%, 1.32% at 63.1 mW
insertion delay, SS, TT, FF         307.1, 231.9, 191.8 ps       307.1, 231.9, 191.9 ps
skew, SS, TT, FF                    55.5, 49.8, 47.5 ps          55.5, 49.9, 47.5 ps
port-register skew at SS            20.8 ps against 55.6 ps      20.8 ps against 55.6 ps
SLVT share                          6.7%                         6.6%
flops behind clock gates            99.4%                        99.4%
idle power                          2.6%                         2.6%
quarter-load power                  36.8%, 5.35 of 14.54 mW      36.7%, 5.36 of 14.60 mW
coverage, lines and branches        99.3%, 97.2%                 99.3%, 97.2%
mutants, all and control            28 of 30, 18 of 20           28 of 30, 18 of 20
=================================== ============================ ============================

The worst setup path at SS in ``func`` runs from ``fab_snp_valid`` into the snoop queue, and in the test modes
from ``rst_n`` through the bypassed reset synchronizer to ``fab_link_up``. The worst hold path at FF runs from
the fabric's fill data register ``u_fabric_link.dat_in_data_q[50]`` to the merge unit's ``f1_data_q[50]``.

Hold at FF rose from +4.6 to +15.0 ps. The ECO stage now reads the layout's parasitics from the sign-off
command's own extraction, which reads the wide clock trunk with a minimum-width wire's resistance, and repairs
hold to 15 ps there, so the sign-off figure lies within 0.3 ps of the stage's own. The 429 buffers it added
raise the cell area by 32 um2 and the wire length by 0.2%.

The survivors are the same four: 25 (a tracker entry's wait for its predecessor held open), 28
(``RSP_DATA_I`` taken as a response with data), and among the control mutants 93 (a write-back buffer's snoop
release held off) and 107 (an AXI ingress queue bit forced at reset); 101 was proved equivalent. The plan's
test section gives, for 28 and 93, why a home within the interface's rules sees them only as delays.

ECO stage
---------

::

    margins setup_ps 15 hold_ps 15
    state    mode    setup_SS   hold_FF
    before   func       27.43      2.08
    before   shift      25.14      2.08
    before   mbist      25.14      2.08
    after    func       26.36     15.31
    after    shift      24.05     15.31
    after    mbist      24.05     15.31
    cells added 429 BUFx2_ASAP7_75t_R, BUFx4_ASAP7_75t_R
    cells resized 16
    cells shifted by the repair 34
    cells removed 0
    nets rerouted 981
    nets rerouted for pin access 0
    router calls 1 violations 0 antennas 0

Timing of the final database
----------------------------

From ``make timing_record`` on the ECO stage's database, in the clone of the whole run after it; the clone's one
local change is ``runs/signoff.csv``, which the record wrote. These are the flow's figures on its own
extraction; the sign-off command's are above. The flow's hold at FF (+16.6 ps) lies 1.6 ps above the sign-off
command's, against 16.5 ps in release 1.1.

Database ``build/ioca/9_eco.odb`` of commit ``ae30409`` with local changes, timed by ``make timing_record`` on its own extracted parasitics, one corner a session, each mode with its own constraints. Slack and every term are in ps.

Worst slack
~~~~~~~~~~~

===== ======== ======== ======== ======= ======= =======
Mode  Setup SS Setup TT Setup FF Hold SS Hold TT Hold FF
===== ======== ======== ======== ======= ======= =======
func  33.1     184.5    255.9    36.5    29.6    16.6
shift 33.6     174.1    246.6    36.5    29.6    16.6
mbist 33.1     174.1    246.6    36.5    29.6    16.6
===== ======== ======== ======== ======= ======= =======

Setup paths at SS
~~~~~~~~~~~~~~~~~

Func mode:

= ===================================================== ===================================== ===== ==================== =====================================================================
# Start point                                           End point                             Slack Limit                Other terms
= ===================================================== ===================================== ===== ==================== =====================================================================
1 ``fab_snp_valid``                                     ``u_snoop.id_q[3][5]$_DFFE_PP_/D``    33.1  input budget 598     logic (12 cells) 393, launch clock late by 28, setup time 18, wires 8
2 ``fab_snp_valid``                                     ``u_snoop.addr_q[0][5]$_DFFE_PP_/D``  39.5  input budget 598     logic (11 cells) 382, launch clock late by 29, setup time 23, wires 7
3 ``u_tracker.g_entry[23].entry_r[48]$_SDFFE_PP0P_/QN`` ``u_lookup.l2_vic_dirty_q$_DFF_P_/D`` 43.6  logic (26 cells) 901 clock to Q 69, setup time 25, launch clock late by 25, wires 14
4 ``fab_snp_valid``                                     ``u_snoop.id_q[3][0]$_DFFE_PP_/D``    43.7  input budget 598     logic (12 cells) 383, launch clock late by 28, setup time 18, wires 7
5 ``fab_snp_valid``                                     ``u_snoop.id_q[3][1]$_DFFE_PP_/D``    44.3  input budget 598     logic (12 cells) 383, launch clock late by 28, setup time 18, wires 7
= ===================================================== ===================================== ===== ==================== =====================================================================

Shift mode:

= =========== ===================== ===== ================= =====================================================================
# Start point End point             Slack Limit             Other terms
= =========== ===================== ===== ================= =====================================================================
1 ``rst_n``   ``fab_link_up``       33.6  output budget 560 reference arrival 304, logic (8 cells) 188, wires 21, input budget 3
2 ``rst_n``   ``fab_rsp_in_credit`` 34.2  output budget 560 reference arrival 304, logic (8 cells) 187, wires 22, input budget 3
3 ``rst_n``   ``fab_dat_in_credit`` 34.8  output budget 560 reference arrival 304, logic (8 cells) 187, wires 21, input budget 3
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
4 ``rst_n``         ``fab_dat_in_credit``              34.8  output budget 560 reference arrival 304, logic (8 cells) 187, wires 21, input budget 3
5 ``rst_n``         ``fab_snp_credit``                 35.5  output budget 560 reference arrival 304, logic (8 cells) 187, wires 21, input budget 3
= ================= ================================== ===== ================= =====================================================================

Hold paths at FF
~~~~~~~~~~~~~~~~

Func mode:

= ===================================================== ====================================================== ===== ======================== ====================================================================
# Start point                                           End point                                              Slack Limit                    Other terms
= ===================================================== ====================================================== ===== ======================== ====================================================================
1 ``u_tracker.g_fields[30].vtag_r[22]$_DFF_P_/QN``      ``u_tracker.g_fields[29].vtag_r[21]$_DFF_P_/SI``       16.6  capture clock late by 16 hold time 7, clock to Q 46, 0 cells 0, wires 0
2 ``u_merge.f2_strobe_q[31]$_SDFF_PP0_/QN``             ``u_axi_ingress.g_strobe[52].strobe_r[26]$_DFF_P_/SI`` 19.7  capture clock late by 35 hold time 11, clock to Q 44, 2 cells 29 (2 hold buffers 29), wires 0
3 ``u_merge.f2_has_q$_DFF_P_/QN``                       ``u_tracker.pq_data_q[2][5]$_DFFE_PP_/SI``             19.9  capture clock late by 29 hold time 9, clock to Q 33, 2 cells 33 (2 hold buffers 33), wires 0
4 ``u_tracker.g_fields[27].vtag_r[23]$_DFF_P_/QN``      ``u_tracker.g_fields[29].vtag_r[23]$_DFF_P_/SI``       20.0  capture clock late by 27 hold time 11, clock to Q 48, 1 cell 18 (1 hold buffer 18), wires 0
5 ``u_axi_ingress.g_strobe[52].strobe_r[5]$_DFF_P_/QN`` ``u_axi_ingress.g_strobe[24].strobe_r[15]$_DFF_P_/SI`` 20.3  hold time 8              capture clock late by 6, clock to Q 41, 0 cells 0, wires 0
= ===================================================== ====================================================== ===== ======================== ====================================================================

Shift mode:

= ===================================================== ====================================================== ===== ======================== ====================================================================
# Start point                                           End point                                              Slack Limit                    Other terms
= ===================================================== ====================================================== ===== ======================== ====================================================================
1 ``u_tracker.g_fields[30].vtag_r[22]$_DFF_P_/QN``      ``u_tracker.g_fields[29].vtag_r[21]$_DFF_P_/SI``       16.6  capture clock late by 16 hold time 7, clock to Q 46, 0 cells 0, wires 0
2 ``u_merge.f2_strobe_q[31]$_SDFF_PP0_/QN``             ``u_axi_ingress.g_strobe[52].strobe_r[26]$_DFF_P_/SI`` 19.6  capture clock late by 35 hold time 11, clock to Q 44, 2 cells 29 (2 hold buffers 29), wires 0
3 ``u_merge.f2_has_q$_DFF_P_/QN``                       ``u_tracker.pq_data_q[2][5]$_DFFE_PP_/SI``             19.9  capture clock late by 29 hold time 9, clock to Q 33, 2 cells 33 (2 hold buffers 33), wires 0
4 ``u_tracker.g_fields[27].vtag_r[23]$_DFF_P_/QN``      ``u_tracker.g_fields[29].vtag_r[23]$_DFF_P_/SI``       20.0  capture clock late by 27 hold time 11, clock to Q 48, 1 cell 18 (1 hold buffer 18), wires 0
5 ``u_axi_ingress.g_strobe[52].strobe_r[5]$_DFF_P_/QN`` ``u_axi_ingress.g_strobe[24].strobe_r[15]$_DFF_P_/SI`` 20.3  hold time 8              capture clock late by 6, clock to Q 41, 0 cells 0, wires 0
= ===================================================== ====================================================== ===== ======================== ====================================================================

Mbist mode:

The same 5 paths as in func mode.

Clock tree
~~~~~~~~~~

Arrivals of ``clk`` at its registers, midway between early and late as sign-off takes them, and the project's clock tree check, which times the tree alone without derates.

====== ======== ===== ====== ==== ================== ================ ======================= =====================
Corner Earliest Mean  Latest Skew Latest with macros Skew with macros Check insertion         Check skew
====== ======== ===== ====== ==== ================== ================ ======================= =====================
SS     254.6    275.0 300.1  45.5 300.1              54.3             307.1 (pass, limit 350) 55.5 (pass, limit 80)
TT     188.2    205.2 227.2  39.1 227.2              49.1             231.9 (pass, limit 350) 49.9 (pass, limit 80)
FF     151.5    167.3 188.4  36.9 188.4              47.1             191.9 (pass, limit 350) 47.5 (pass, limit 80)
====== ======== ===== ====== ==== ================== ================ ======================= =====================

Terms of the path tables:

- logic and wires: the data path's cell arcs and wire arcs after the launch.
- launch clock late by, capture clock late by: the clock skew that works against the check, after the reconvergence credit.
- input budget and output budget: the port's external delay (the input's includes its driver), and reference arrival: the tree's arrival at the register that a port budget counts from, which stays in a bound that ignores clock latency.
- macro access, macro setup and macro hold: the SRAM's own clock-to-output and check times.
- hold buffer: a buffer that hold repair put on the path.

Hand-off views
--------------

``make views`` built every view from the ECO stage's database, with each corner's SPEF copied from the sign-off
command's extraction. After the run, in its clone and on its build, ``make check_views check_placement
THREADS=4`` passed all nine models within 0.82 ps and the placement check, and
``scripts/clock_tree_handoff.sh`` gave 315.3, 241.4 and 202.4 ps of insertion delay on the hand-off SPEF
(``runs/views.rst``). ``make workload_ir`` on the same build gave the power and drop of each load
(``runs/workload_power.rst``).

Layout
------

.. image:: layout_ae30409.png
   :width: 600

The routed layout with its clock wires on every layer, from ``make build/ioca/9_eco.png PICTURE_CLOCK=1`` on
main's build.

Not run here
------------

``make regress`` is not part of ``make signoff``. It ran on ``ae30409`` and passed 4,000 of 4,000 runs
(``runs/snoop_credit.rst``).
