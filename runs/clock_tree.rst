Clock tree and first route
==========================

These runs built the clock tree of the placed design and routed it, in a trial build folder, while the stages
of commits ``c3057ae`` and ``0de8e48`` were written, on the RTL of the day. Every arrival is midway between the
early and the late one, as sign-off takes it, with 5% derates, on estimated wires before routing and extracted
ones after it.

Structure
---------

The root gate (``u_cg_root``) is found as the gate on ``clk`` whose output feeds other gates, and is placed at
the clock pin in the south-west corner. A BUFx16f beside it drives the trunk, which runs on M6 and M7 to a
BUFx16f tap at the centre of the 10,354 registers behind the root, at (115.5, 76.4) um. The 126 branch gates
are placed at the centre of their own registers. The port's always-on loads (269 flops and the four input-stage
gates) get a driver of their own at the pin, so only that driver and the root gate hang on the port.

The macro clock pins are taken off the root's net before the tree is built. Afterwards each gets a buffer beside
its pin, a twin of the nearest leaf buffer of the root's tree, on that leaf's input net.

Tree builder runs
-----------------

The first run listed the tap net, the always-on net and the 126 gate nets with ``-clk_nets``. The tree builder
built each net on its own and balanced none against another::

    [WARNING CTS-0928] By the timer the registers of clk lie 376.7 ps apart, over all ways and edges, derates included.

Building the gate nets first and the tap net second balanced the root's registers through the gates, but not
the always-on tree against the root's. The third run built from the clock port with no list. The tree builder
kept the held trunk cells and balanced everything through them and the gates. In that run the macros were
still joined to the nearest leaf net, up to 73 um from its driver, and arrived up to 110 ps late. Their own
twin buffers mended that.

================================ ============ ============ ============
Run (SS, placement estimates)    registers    macros       spread
================================ ============ ============ ============
all nets listed, one call        81 to 506    up to 506    425
gates first, then the tap        213 to 369   344 to 456   243
from the port, macros on leaves  256 to 336   188 to 398   210
from the port, macro twins       240 to 284   254 to 282   44
================================ ============ ============ ============

The trunk's rule was first double width and spacing. M6 and M7 allow widths of 0.032 um and then 0.16 um only,
so the router wrote 188 um of the trunk at the least width, without the rule's spacing. The rule now uses
0.16 um on M6 and M7 with double spacing, and 7 um near the pins are written as taper.

Routing
-------

Global routing ended with no overflow (16% of the tracks used, tightest gcell 117%). Detailed routing reached
zero violations in its fifth pass, 21 s on four threads. The kit has no antenna rules, and ``check_antennas``
found nothing.

First sign-off timing
---------------------

``--only slack,electrical,clocks`` on the first route passed all 63 slack items. The electrical check failed::

    fail slew/func/SS: 59 pins over; worst u_tracker.l1_victim_q[3]$_DFF_P_/SE 0.4326 ns (at most 0.32)

The scan enable is held by case analysis in every mode, and the layout tool checks no slew on a constant net,
so its tree had never been repaired. The clock tree and routing stages now lift that case analysis and set a
false path from ``scan_en``, whose own paths no mode times. Repair then buffered the tree, and the layout tool
finds no slew over its limit with the scan enable free.

The clocks check did not finish. Its audit searches from each of the 1,200 port bits alone, about two seconds a
bit in each mode, and the run was stopped after 47 minutes. The configuration now sets ``patience = 3``.

Results
-------

===================== ============================ ============================
Figure                First route                  With the scan enable repaired
===================== ============================ ============================
setup WNS (SS)        +22.2 ps                     +23.2 ps
hold WNS (FF)         +8.0 ps                      +11.2 ps
insertion (SS)        226 to 264 ps, 267 macros    232 to 269 ps, 270 macros
skew (SS)             37.5 ps, 40.4 with macros    37.0 ps, 38.7 with macros
insertion (FF)        137 to 169 ps                143 to 173 ps
skew (FF)             32.1 ps                      30.9 ps
overflow              0                            0
router violations     0                            0
===================== ============================ ============================

The second layout then passed sign-off's placement, grid, macros, routing, LVS and DRC (no marker beyond the
30,683 that stock blocks show, on 69 of 345 windows). Power and IR drop could not run, because the workload
bench fails on the final netlist as it does on the RTL::

    error run: the workload test=workload fails on the final netlist: BENCH FAIL test=workload cycle=30470:
    snoop 43 answered 11 cycles after it was sampled, without contention

.. image:: clock_tree.png

The picture shows the routed clock wires: the trunk from the south-west corner, the upper tree on M6 and M7,
and the branch nets, some of which span most of the die because their registers do.

Not checked
-----------

- The clocks check (port registers against the mean arrival) did not finish in this run.
- Insertion and skew at TT come from the whole sign-off run only.
