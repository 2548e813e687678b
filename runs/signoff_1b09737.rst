Release 1.0: whole sign-off run
===============================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran from a clean clone at commit ``1b09737``, the commit of
release 1.0. It rebuilt the layout from an empty build folder, with the ECO stage on the routed database, and ran
the sign-off command beside the project's checks. ``runs/signoff.csv`` holds its figures.

The sign-off command of that run was killed by the kernel for want of memory while its clock audits ran, since a
second sign-off run and three power and IR runs shared the machine. Every group it had finished by then had
passed. The command was then run again alone on the same build (``signoff run signoff/ioca.toml --record --out
build/signoff/ioca``), and its verdict is the one below. The project's checks of the first run were not affected.

Verdict
-------

::

    SIGNOFF PASS ioca: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every project check passed: clock tree, SLVT, clock gating, power ratios, SRAM enables, MBIST, outputs after
reset, scan shift, and 17 of 17 floorplan targets with both nets' bump sources.

Before and after
----------------

=================================== ============================ ============================
Figure                              ``52f0112``                  ``1b09737``
=================================== ============================ ============================
cells after synthesis               52,725                       53,530
setup at SS (test modes, ``func``)  +25.5 ps, +55.2 ps           +26.2 ps (``shift``), +12.3 ps
hold at FF                          +10.1 ps                     +7.9 ps
utilization after placement         54.7%                        54.4%
die area                            35,944 um2                   35,944 um2 (goal at most 35,944)
static IR drop, VDD and VSS         1.94%, 1.75% at 77.0 mW      1.43%, 1.33% at 63.0 mW
insertion delay, SS, TT, FF         329.1, 250.6, 209.3 ps       327.5, 244.0, 199.1 ps
skew, SS, TT, FF                    45.8, 37.0, 34.9 ps          58.5, 46.1, 39.4 ps
port-register skew at SS            17.0 ps against 55.6 ps      25.2 ps against 55.6 ps
SLVT share                          9.6%                         3.8%
flops behind clock gates            99.4%                        99.4%
idle power                          2.6%                         2.4%
quarter-load power                  49.3% (fail, 1 line in 8)    36.1%, 5.39 of 14.93 mW
coverage, lines and branches        99.2%, 97.0%                 99.2%, 97.1%
mutants, all and control            28 of 30, 15 of 20           28 of 30, 18 of 20
=================================== ============================ ============================

Setup in ``func`` and ``mbist`` fell from +55.2 to +12.3 ps at SS. Its worst paths now start at the fabric's
snoop inputs, whose 592 ps budget counts from the mean arrival at the port registers, 286.4 ps at SS, and the
launch register's clock comes 42 to 49 ps after that mean.

ECO stage
---------

The flow's own timing of the routed database missed the stage's margins (15 ps of setup at SS, 20 ps of hold at
FF) on hold, so the stage repaired it on the routed database::

    state    mode    setup_SS   hold_FF
    before   func       18.10      6.35
    before   shift      34.60      6.35
    after    func       18.10     21.03
    after    shift      34.60     21.03
    cells added 257 BUFx2_ASAP7_75t_R, BUFx4_ASAP7_75t_R
    cells resized 28
    nets rerouted 593
    router calls 1 violations 0 antennas 0
    every margin met

The sign-off command reads hold 13 ps worse than the flow's timing, so 20 ps in the flow left +7.9 ps at sign-off.

Timing of the final database
----------------------------

From ``make timing_record`` on the ECO stage's database, one corner a session, each mode with its own
constraints. Slack and every term are in ps.

===== ======== ======== ======== ======= ======= =======
Mode  Setup SS Setup TT Setup FF Hold SS Hold TT Hold FF
===== ======== ======== ======== ======= ======= =======
func  16.5     166.9    240.8    41.5    28.4    21.0
shift 33.0     168.1    238.9    41.5    28.4    21.0
mbist 16.5     166.9    238.9    41.5    28.4    21.0
===== ======== ======== ======== ======= ======= =======

These are the flow's figures on its own extraction. The sign-off command gives +12.3, +26.2 and +12.3 ps of setup
at SS and +7.9 ps of hold at FF in every mode.

Setup paths at SS
~~~~~~~~~~~~~~~~~

Func mode:

= ==================== ===================================== ===== ================ ======================================================================
# Start point          End point                             Slack Limit            Other terms
= ==================== ===================================== ===== ================ ======================================================================
1 ``fab_snp_addr[17]`` ``u_snoop.addr_q[1][17]$_DFFE_PP_/D`` 16.5  input budget 592 logic (10 cells) 410, launch clock late by 42, setup time 13, wires 5
2 ``fab_snp_valid``    ``u_snoop.addr_q[0][3]$_DFFE_PP_/D``  20.6  input budget 592 logic (12 cells) 392, launch clock late by 46, wires 16, setup time 12
3 ``fab_snp_valid``    ``u_snoop.addr_q[2][3]$_DFFE_PP_/D``  26.8  input budget 592 logic (11 cells) 375, launch clock late by 49, setup time 26, wires 10
4 ``fab_snp_valid``    ``u_snoop.addr_q[2][2]$_DFFE_PP_/D``  27.2  input budget 592 logic (11 cells) 375, launch clock late by 48, setup time 26, wires 10
5 ``fab_snp_valid``    ``u_snoop.addr_q[2][1]$_DFFE_PP_/D``  27.3  input budget 592 logic (11 cells) 375, launch clock late by 48, setup time 26, wires 10
= ==================== ===================================== ===== ================ ======================================================================

Shift mode:

= =========== =============================================== ===== ==================== ====================================================================
# Start point End point                                       Slack Limit                Other terms
= =========== =============================================== ===== ==================== ====================================================================
1 ``rst_n``   ``fab_rsp_in_credit``                           33.0  output budget 560    reference arrival 305, logic (9 cells) 191, wires 21, input budget 1
2 ``rst_n``   ``fab_dat_in_credit``                           33.3  output budget 560    reference arrival 305, logic (9 cells) 191, wires 21, input budget 1
3 ``rst_n``   ``fab_link_up``                                 37.3  output budget 560    reference arrival 305, logic (8 cells) 190, wires 18, input budget 1
4 ``rst_n``   ``fab_snp_credit``                              44.4  output budget 560    reference arrival 305, logic (7 cells) 179, wires 21, input budget 1
5 ``rst_n``   ``u_tracker.g_entry[17].u_cg_entry.u_cell/ENA`` 63.1  logic (22 cells) 669 reference arrival 305, setup time 40, wires 32, input budget 2
= =========== =============================================== ===== ==================== ====================================================================

Mbist mode:

The same 5 paths as in func mode.

Hold paths at FF
~~~~~~~~~~~~~~~~

Func mode:

= ===================================================== ============================================= ===== ======================== ==================================================================
# Start point                                           End point                                     Slack Limit                    Other terms
= ===================================================== ============================================= ===== ======================== ==================================================================
1 ``u_fabric_link.dat_in_data_q[124]$_DFF_P_/QN``       ``u_merge.f1_data_q[124]$_DFF_P_/D``          21.0  capture clock late by 17 hold time 5, clock to Q 41, 1 cell 10, wires 0
2 ``u_evict.g_buffer[2].high_r[75]$_DFF_P_/QN``         ``u_fabric_link.dat_data_q[74]$_DFF_P_/SI``   21.1  capture clock late by 15 hold time 10, clock to Q 39, 1 cell 15 (1 hold buffer 15), wires 0
3 ``u_axi_ingress.g_strobe[57].strobe_r[7]$_DFF_P_/QN`` ``u_fabric_link.dat_be_q[24]$_DFF_P_/SI``     21.2  hold time 7              capture clock late by 2, clock to Q 38, 0 cells 0, wires 0
4 ``u_fabric_link.dat_in_data_q[236]$_DFF_P_/QN``       ``u_merge.f1_data_q[236]$_DFF_P_/D``          21.2  capture clock late by 16 hold time 6, clock to Q 42, 1 cell 9, wires 0
5 ``u_evict.g_buffer[0].low_r[195]$_DFF_P_/QN``         ``u_evict.g_buffer[2].low_r[194]$_DFF_P_/SI`` 21.2  hold time 7              capture clock late by 4, clock to Q 40, 0 cells 0, wires 0
= ===================================================== ============================================= ===== ======================== ==================================================================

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
SS     265.0    280.8 318.9  53.9 318.9              56.4             327.5 (pass, limit 350) 58.5 (pass, limit 80)
TT     196.4    210.4 238.0  41.7 238.0              44.9             244.0 (pass, limit 350) 46.1 (pass, limit 80)
FF     158.9    172.5 194.6  35.6 194.6              38.7             199.1 (pass, limit 350) 39.4 (pass, limit 80)
====== ======== ===== ====== ==== ================== ================ ======================= =====================

Terms of the path tables:

- logic and wires: the data path's cell arcs and wire arcs after the launch.
- launch clock late by, capture clock late by: the clock skew that works against the check, after the reconvergence credit.
- input budget and output budget: the port's external delay (the input's includes its driver), and reference arrival: the tree's arrival at the register that a port budget counts from, which stays in a bound that ignores clock latency.
- macro access, macro setup and macro hold: the SRAM's own clock-to-output and check times.
- hold buffer: a buffer that hold repair put on the path.

Hand-off views
--------------

``make views`` built every view from the ECO stage's database. ``make check_placement`` passed. ``make
check_views`` failed on 12 hold arcs of the snoop address inputs at SS (6 at TT, 4 at FF), whose models are up to
15.2 ps pessimistic, and its row stands in ``tb/pending`` (``runs/views.rst``).

Layout
------

.. image:: layout_1b09737.png
   :width: 600

The picture shows the macros and the clock wires of the routed block.

Not run here
------------

``make regress`` is not part of ``make signoff``. It was run on the RTL of this commit before the run and passed
3,995 of 4,000 runs (``runs/regress.rst``); its five failures stand in ``tb/pending``.
