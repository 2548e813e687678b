Quarter-load power
==================

The whole run at ``52f0112`` failed the quarter-load ratio with 49.3% of full-load standard-cell power against
40%. Two things were behind it: the quarter run offered more than a quarter of full load, and a part of the clock
network toggled in every cycle whatever the traffic.

Quarter load
------------

The quarter run offered a line every 8 cycles, while the workload run is held to 2,851 cycles per 1000 lines, so
the quarter run carried 36% of the full-load line rate. It now offers one line every 11.404 cycles, a quarter of
the full-load rate, with the same bursts and snoops (``8e8c85b``, definition in the plan's budget section). On the
same routed netlist (route of ``8b2ad1b``, whose RTL is that of ``52f0112``), ``make check_power`` gives:

=========================== =========== =========== ============
quarter run                  full load   quarter     ratio
=========================== =========== =========== ============
one line every 8 cycles      15.53 mW    7.66 mW     49.3%
one line every 11.404 cycles 15.53 mW    5.88 mW     37.9%
=========================== =========== =========== ============

Where the power goes
--------------------

``make power_breakdown`` splits each run's standard-cell power by class, on the windows that ``check_power``
cuts (TT, flow SPEF). On the same netlist at the new rate::

    class                          workload uW      %    quarter uW      %       idle uW      %
    clock to branch gates               1194.4  100.0        1194.3  100.0         193.0   16.2
    branch gates                         144.8  100.0          99.7   68.9           4.2    2.9
    gated clock trees                   2159.4  100.0         594.5   27.5          13.7    0.6
    registers                           4956.7  100.0        1513.0   30.5          65.8    1.3
    combinational                       7068.5  100.0        2481.3   35.1         121.8    1.7
    macros                             40358.4  100.0       40315.7   99.9        1546.8    3.8

The clock up to the branch gates draws the same 1,194 uW at every load while the root is open, which is 99.9% of
the quarter run's cycles. It is 98 buffers (BUFx12f and BUFx6f, 750 uW of it in wires and pins) reaching 206
branch gates, 125 ungated flops and the 16 macro clock pins, whose own buffers drew 227 uW. The macros drew 40.3
mW at quarter load against 40.4 mW at full load: their Liberty charges every clock edge, enabled or not.

A gate per unit between the root and the branch gates was weighed on the gated clocks of the quarter run. It
would close only in cycles in which none of the unit's branch gates opens:

============= ========================================= ===============================
unit          cycles with a branch gate open (quarter)   its share of the root's tree
============= ========================================= ===============================
tracker       84%                                        352 uW
fabric link   78%                                        74 uW
input stage   66%                                        234 uW
merge         53%                                        163 uW
lookup        38%                                        100 uW
beat buffer   31%                                        175 uW, mostly the macro pins
============= ========================================= ===============================

At most about 480 uW would go, before the cost of enables registered a cycle early, so we did not build it.

Fixes
-----

- Every macro clock pin has a gate in its wrapper, opened by the macro's enable (``4bbc6d5``). The tree stage
  hangs each gate beside its macro, on the tree buffer whose arrival at SS, with the delay to the macro pin
  added, comes closest to the registers' (``a8c0196``). Hung in place of the nearest leaf, the gates clocked the
  macros up to 60 ps after the registers (skew 77.2 ps at SS), and hung one level higher, 82.3 ps in a layout of
  another netlist.
- Combinational cells that toggled more at quarter load than at full load (6,750 cells, 519 uW against 293 uW,
  384 uW of it in the tracker's CAM) were traced to the L0 address, which falls back to the drain walk's set
  whenever the line queue is empty. An L0 address that rests on the queue's head was tried and not kept: the
  tracker's quarter-load power was 1,518 uW against 1,429 uW without it, and combinational power at quarter load
  2.40 mW against 2.21 mW, on layouts of the same clock structure.

On the routed layout of ``61ad9d9`` (``make check_power``, ``make power_breakdown``)::

    class                          workload uW      %    quarter uW      %       idle uW      %
    clock to branch gates                921.1  100.0         921.1  100.0         159.1   17.3
    branch gates                         300.8  100.0         146.7   48.8           4.5    1.5
    gated clock trees                   1974.9  100.0         548.1   27.8           7.5    0.4
    registers                           4918.3  100.0        1493.4   30.4          58.7    1.2
    combinational                       6354.3  100.0        2144.3   33.7          73.4    1.2
    macros                             30534.5  100.0        8658.3   28.4        1546.8    5.1

    workload: standard cells 14.470 mW (sequential 4.920, combinational 6.350, clock 3.200, macro 30.500 mW)
    quarter: standard cells 5.250 mW (sequential 1.490, combinational 2.140, clock 1.620, macro 8.660 mW)
    idle: standard cells 0.305 mW (sequential 0.059, combinational 0.073, clock 0.173, macro 1.550 mW)
    PASS idle_power_pct 2.1% (limit 15%)
    PASS quarter_power_pct 36.3% (limit 40%)

============================== ============ ============ ============
figure                          ``52f0112``  ``8b2ad1b``  ``61ad9d9``
============================== ============ ============ ============
quarter run, lines per cycle    1 in 8       1 in 11.4    1 in 11.4
full load, standard cells       15.53 mW     15.53 mW     14.47 mW
quarter load, standard cells    7.66 mW      5.88 mW      5.25 mW
quarter-load ratio              49.3%        37.9%        36.3%
idle ratio                      2.6%         2.6%         2.1%
macros at full / quarter load   40.4 / 40.3  40.4 / 40.3  30.5 / 8.66 mW
============================== ============ ============ ============

The clock up to the branch gates still toggles in every cycle and is the largest part that does not follow the
traffic, 18% of the quarter run. Its size moves with the tree that each layout builds: 828 to 1,007 uW in three
layouts of the same clock structure.

Not run
-------

Power is measured at TT on the flow's parasitics, and the macros' figures rest on their typical-only Liberty,
so they are estimates.
