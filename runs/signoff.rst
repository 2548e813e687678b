Whole sign-off run at the RTL freeze
====================================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` rebuilt every stage from a clean clone at commit ``dc3368f``,
the RTL freeze, and ran the sign-off command in all three modes at SS, TT and FF, with the project's own checks
and the floorplan check beside it. It is the first run that records ``runs/signoff.csv``.

Stage times
-----------

Eight threads, from an empty build folder:

============================ ========
Stage                        Seconds
============================ ========
synthesis                    29
floorplan, grid, scan swap   6
global placement             33
detailed placement           16
clock tree                   70
routing                      58
GDS merge                    94
hand-off views               36
sign-off command             3,988
============================ ========

Verdict
-------

::

    SIGNOFF PASS ioca: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every check of the command passed: lock, design, bench (16 of 16 items), coverage (99.2% of lines, 97.0% of
branches), mutants (27 of 30, 14 of 20 in control logic), gatesim (24 of 24), size, equiv, rtl, structure,
crossings, placement, macros, grid, routing, DRC, LVS, corners, parasitics, slack (63 of 63), electrical, power,
IR, clocks (24 of 24), sdc, constrained, exceptions and goals. The record check wrote 19 figures to
``runs/signoff.csv`` and compared none, as a recording run does. The antenna check has no rules in this kit.

``make signoff`` itself exits with an error, because one of the project's own checks fails: quarter-load power
(below). The block is therefore not signed off.

Layout
------

===================================== ===========================================================
Figure                                Value
===================================== ===========================================================
cells after synthesis                 53,231, 16,809 um2 with the macros (``TRACKER_DEPTH`` 32)
core and die                          226.80 x 151.20 um and 231.12 x 155.52 um
utilization after placement           54.5% of the core, cells and macros
cell area after routing               11,297 um2 of standard cells and taps, 8,988 um2 of macros
global route                          no overflow after its extra passes
router violations                     0 in one call
DRC                                   pass; no marker beyond the rules that stock blocks break
LVS                                   pass, 7 of 7; the macros are black boxes
antenna                               the kit has no antenna rules
static IR drop                        1.94% (VDD), 1.74% (VSS) at 76.8 mW
===================================== ===========================================================

Timing
------

Slack in ps from sign-off, extracted, with 5% OCV:

====== ========= ========= ========
Mode   setup SS  setup FF  hold FF
====== ========= ========= ========
func   +50.3     +262.8    +14.2
shift  +20.5     +226.5    +14.2
mbist  +20.5     +226.5    +14.2
====== ========= ========= ========

The worst setup path at SS in ``func`` runs from ``u_axi_ingress.b_room_q`` to ``u_lookup.l2_vic_dirty_q``
through 52 cells. In the test modes it is the reset's bypass to an output, which the test modes time against
the output budget::

    Startpoint: rst_n (input port clocked by clk)
    Endpoint: fab_link_up (output port clocked by clk)
         1    3.5587    0.0219    0.0349    0.3903 v u_rst_sync.u_select/Y (AO22x2_ASAP7_75t_SL)
         ...
                                            0.5305   data arrival time
                                  1.1110    1.1110   max_delay
                                 -0.5600    0.5510   output external delay
                                            0.0205   slack (MET)

The worst hold path at FF is a fabric data register, ``u_fabric_link.dat_in_data_q[39]`` to
``u_fabric_link.dat_data_q[61]``.

Project checks
--------------

================================ ================================================ ===========
Check                            Result                                           Limit
================================ ================================================ ===========
insertion delay, SS, TT, FF      313.6, 237.7, 196.8 ps (latest: the D3 macro)    350 ps
skew, SS, TT, FF                 46.2, 38.2, 34.8 ps                              80 ps
SLVT share                       8.1%                                             25%
flops behind clock gates         99.4%                                            92%
idle power                       2.3% of full load (0.35 of 15.18 mW)             15%
quarter-load power               48.9% of full load (7.43 of 15.18 mW), fail      40%
SRAM enables in idle cycles      0 in the idle and workload runs                  0
MBIST on the final netlist       12 of 12 from APB and from the pins, no failure  12
outputs unknown after reset      0 in each domain                                 0
scan chains                      16 whole chains and the APB chain, 13,710 flops  all
floorplan, bumps, scan targets   17 of 17, and both nets' bump sources            all
================================ ================================================ ===========

At quarter load the standard cells draw 2.05 mW in sequential cells, 3.33 mW in logic and 2.05 mW in the
clock network, against 4.92, 6.92 and 3.34 mW at full load. The root gate is open in almost every cycle of
the quarter-load run, because some work is in flight, so the clock network keeps 61% of its full-load power.
The row stands in ``tb/pending``.

Not checked
-----------

- Timing and power through the macros rest on their typical-only views and stated currents, so they are
  estimates.
- Nine mutants survive, although both bars are met; they are listed in the sign-off report.
