Whole sign-off run on commit 8f1d2e6
====================================

``make signoff`` rebuilt every stage from a clean clone at commit ``8f1d2e6`` on eight threads, the first commit
whose bench passed every run, and ran the sign-off command in all three modes at SS, TT and FF, then the project's
own checks. The flow took 12 minutes to the hand-off views, and the sign-off command 6,189 seconds, most of it in
the port audits of the clocks, sdc, constrained and exceptions checks.

Verdict
-------

::

    SIGNOFF FAIL ioca (not signed off): 22 passed; failed: mutants, rtl, structure, crossings, ir, slack, record;
    not applicable: frozen, antenna, rebuilt, levels, faults

Every other check passed: lock, design, bench (16 of 16), coverage, gatesim (24 of 24), size (51,228 cells after
synthesis), equiv, placement, macros, grid, routing, DRC, LVS, corners, parasitics, electrical, power, clocks, sdc,
constrained, exceptions and goals.

========== =========================================================================== ==========================
Check      First line of the failure                                                   Answered by
========== =========================================================================== ==========================
mutants    with no mutant on, run test=workload does not pass on the RTL as Yosys      ``7ccde1a`` (tag word
           reads it: SNP_FWD of line 000012345640 held as OWN_FILL answered RSP_I      written at constant
                                                                                       offsets)
rtl        378 of 13721 registers' next states differ from the RTL:                    ``983d261`` (0-based
           u_axi_ingress.aq_addr_q[0][10] ...                                          address vectors)
structure  31 unread inputs not listed under [[allow]]: apb_pwdata[10] ...             ``4957e57``, ``b609c3f``
crossings  apb_rst_n to u_apb_regs.apb_prdata[0]: stage 1 of 2 must feed one           ``0b0b20c`` (test bypass
           flip-flop of its own clock and nothing else                                 of kit cells)
ir         drop/VDD: 14.429 % (at most 2.4) at u_beat_buffer.g_file[3] (209.488,       ``dbf790b``, see
           39.12)                                                                      ``power_grid``
slack      setup/func/SS: -0.096064 ns, u_tracker.state_q[23][3] to                    ``7ae5d73`` to ``0e955f8``,
           u_tracker.pred_issued_q[16]; 334 of 28476 endpoints miss                    see ``tracker_timing``
record     runs/signoff.csv does not exist                                             the next whole run records
========== =========================================================================== ==========================

The mutants failure came from the simulator, not the hardware: a variable part-select into the tag word became a
select with a negative base in the netlist that Yosys wrote, and Verilator reads that as zero. The crossings
failure was structural: synthesis had built the reset synchronizer's test bypass as an OA222 whose consensus
term kept a path from the raw APB reset to the APB registers' data with ``test_mode`` at 0.

Project checks
--------------

All passed except the quarter-load power ratio:

=============================== ======================================================= ==========
Check                           Result                                                  Limit
=============================== ======================================================= ==========
insertion delay, SS, TT, FF     303.0, 227.0, 185.5 ps                                  350 ps
skew, SS, TT, FF                46.3, 32.0, 26.1 ps                                     80 ps
SLVT share                      10.8%                                                   25%
flops behind clock gates        97.7%                                                   92%
idle power                      3.7% of full load                                       15%
quarter-load power              61.6% of full load (fail)                               40%
SRAM enables in idle cycles     0 in the idle and workload runs                         0
MBIST on the final netlist      12 of 12 macros from APB and from the pins, no failure  12
outputs unknown after reset     0 in each domain                                        0
scan chains                     16 whole chains and the APB chain, 13,528 flops         all
=============================== ======================================================= ==========

Not checked
-----------

Nothing was left out, but the layout is stale: every failure above has been answered by an RTL, flow or
configuration change since, and the quarter-load ratio was 49.4% on a placed netlist after the branch gates of
``2dc79d6``.
