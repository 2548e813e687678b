Hand-off views
==============

We built the hand-off views of the routed block and ran both of their checks with::

    make route gds THREADS=3
    make -k -j3 THREADS=1 views check_views check_views_bad check_placement check_placement_bad

at commit ``833a468``, whose RTL and flow are those of main at ``3d94a65`` (macro clock gates of
``4bbc6d5``). Routing took 5.3 minutes, the views 1.5 minutes and the views with all checks 9.9 minutes.

Views
-----

Every view comes from ``8_route.odb`` (``VIEW_STAGE``) and lands in ``build/ioca/handoff``.

========================================== ===========================================================
File                                       Contents
========================================== ===========================================================
``ioca.gds``                               copy of ``9_final.gds``
``ioca.lef``                               abstract with 1,199 signal pins, VDD and VSS on M9
``ioca.v``                                 netlist without fillers
``ioca_{SS,TT,FF}.spef``                   parasitics of each corner
``ioca_{func,shift,mbist}_{SS,TT,FF}.lib`` timing models, one session each
``ioca_{func,shift,mbist}.sdc``            constraints of each mode, port drivers included
========================================== ===========================================================

The models are written from the mode's constraints without ``set_driving_cell``, and those constraints are
kept in ``build/ioca/views`` for the check. The kit has one set of extraction rules, so the three SPEF files
hold the same wires. Both test modes hold ``test_mode`` at 1, which opens the reset synchronizers. The models
of ``shift`` and ``mbist`` therefore have 12 arcs from ``rst_n`` through logic to the reset-gated outputs
(``axi_awready`` 292 ps at SS), a different ``rst_n`` check, and a different clock-to-output on those outputs
(``axi_awready`` 540 ps in ``func`` and 464 ps in the test modes). Their port arcs are the same in both test
modes.

The router's own abstract closes every layer over the whole block, pins included, and openroad's router then
finds no access to any pin (``DRT-0073``). ``flow/view_abstract.py`` leaves a notch round each signal pin at
the layer's wide-metal spacing (0.072 um on M4, M5 and M7) and keeps M1 to M9 closed otherwise, since the top
may not route over the block. VDD and VSS become the pieces of the M9 straps under the 16 um pads of their own
bumps: 24 pieces under the 8 VDD bumps and 14 under the 7 VSS bumps. Each source point of the sign-off
configuration lies on one of them.

Models against the block
------------------------

``make check_views`` compares 2,325 arcs of each ``func`` model, and 2,332 of each test-mode model, with
OpenSTA's timing of the block at the same corner, with the same constraints and parasitics. Clock-to-output
and the test modes' paths through logic agree within 0.8 ps everywhere. Setup and hold do not:

====== ============== ============== ============== ============== ==================
Corner setup (ps)     hold (ps)      late (ps)      early (ps)     arcs beyond 5 ps
====== ============== ============== ============== ============== ==================
SS     +12.64         +15.20         +0.78          -0.48          7 setup, 14 hold
TT     +8.41          +10.71         +0.76          -0.33          5 setup, 9 hold
FF     +4.38          +7.57          +0.62          -0.33          5 hold
====== ============== ============== ============== ============== ==================

Each figure is the worst difference of the model from the block. The three modes give the same figures at
each corner. Every failing arc belongs to a snoop or APB address input, and the model is always the larger, so
the models are pessimistic there::

    FAIL fab_snp_addr[39]: setup against clk is 90.36 ps in the model and 77.72 ps on the block (+12.64 ps, beyond 5.0)

On each of these paths one net drives both A2 and A3 of an ``AO32x1`` or ``AO332x1``. The layout tool, which
writes the models, gives that input a wider spread than OpenSTA does. Through ``_081153_`` (A2 to Y, rising)
it takes 51.4 ps late against OpenSTA's 38.8 ps, and through ``_081138_`` (A2 to Y, falling) 19.6 ps early
against 34.1 ps. The check stays at 5 ps or 2%, and the row ``views_model_arcs`` of ``tb/pending`` lists this
miss.

Clock-to-output follows the corner, so no corner model carries another corner's delay (``axi_bvalid``, late:
521 ps at SS, 368 ps at TT, 281 ps at FF). The models' clock-to-output arcs carry no timing derate, while their
setup and hold arcs do. A top that sets the block's derates (0.95 and 1.05) reads the block's figures. On the
layout of ``52f0112`` a top without them read the late clock-to-output 5% short (530 ps for 556 ps at SS).

OpenSTA reads the kit's clock gates as closed once their SE input is held at 1, as in ``shift``. The check
therefore times the block with copies of the sequential libraries without that condition (120 clock arcs). On
the layout of ``52f0112``, without them, 2,176 arcs of the SS ``shift`` model had no counterpart on the block.

Placement
---------

``make check_placement`` places the block in a die of 334.80 x 259.20 um, 51.84 um from each edge, where every
layer's tracks and the rows meet. It finds::

    PASS ports: 1199 in the netlist, the LEF and the Liberty, with the same directions
    PASS VDD: POWER pin on 24 M9 shapes, none under an obstruction
    PASS VSS: GROUND pin on 14 M9 shapes, none under an obstruction
    FAIL clk: reaches 0.042 um outside the outline
    PASS pin access: 1199 nets of the top
    PASS global routing: 1199 nets of the top

The floorplan places the clock pin's centre on the west edge (x 0.0), so the pin, and the M4 wire that ends
on it, reach 0.042 um outside the outline in the DEF, the GDS and the abstract. Every other pin lies on its
planned edge, within its span and on the top's tracks. The row ``views_clock_pin`` of ``tb/pending`` lists it.

Bad cases
---------

========================================== ==================================================================
Case                                       Message
========================================== ==================================================================
``axi_awvalid`` setup arc moved by 40 ps   ``FAIL axi_awvalid: setup against clk is 17.13 ps in the model
                                           and -22.81 ps on the block (+39.94 ps, beyond 5.0)``
model without ``axi_bvalid``               ``FAIL axi_bvalid: port of the netlist missing from the model``
model cut at 100,000 characters            ``FAIL cannot read ...: unread text at character 99982``
abstract without ``axi_awvalid``           ``FAIL axi_awvalid: netlist port without a LEF pin``
``apb_penable`` turned onto M5             ``FAIL apb_penable: M5 runs along the left edge, off the top's M5
                                           tracks, under an obstruction on M5`` and ``FAIL pin access``
========================================== ==================================================================

Joint inputs
------------

The layout tool has a setting for gate inputs that carry one signal, ``set_joint_inputs``, which by default
times them as switching together, while OpenSTA times each input on its own arc. The wider spread above is that
setting. The model sessions now turn it off (``VIEW_TIMING`` in the tools' make include), and the layout stages
keep the default. ``make check_views`` on the whole run of ``04252fc`` then passes every model:

====== ============== ============== ============== ============== ==================
Corner setup (ps)     hold (ps)      late (ps)      early (ps)     arcs beyond 5 ps
====== ============== ============== ============== ============== ==================
SS     +0.67          +0.27          +0.76          -0.57          none
TT     +0.48          +0.19          +0.80          -0.36          none
FF     +0.37          +0.16          +0.69          -0.26          none
====== ============== ============== ============== ============== ==================

The row ``views_model_arcs`` is gone from ``tb/pending``. ``make check_placement`` and both bad cases pass on
the same build.

Not checked
-----------

- The top was routed globally only. No detailed route, DRC or LVS was run at the top, so the notches are
  proved by pin access alone.
- The models' clock tree latencies, minimum period and pulse width, and the hand-off SDC files, were written
  but not compared with anything.
- ``ioca.gds`` is always the copy of ``9_final.gds``, also when ``VIEW_STAGE`` names a later stage.
- The M9 straps stand 0.9 um west of the centres that the plan gives them (the VDD strap of the bump column at
  x 15.56 um spans 13.76 to 15.56 um). Each bump source lies on its strap's east edge, and the westernmost VDD
  strap of a pad passes 0.05 um outside it.

Release run
-----------

On the whole run of ``1b09737`` (``make check_placement check_views`` in the clean checkout of that run, after
``make signoff``), the placement check passes and the model check fails on hold arcs only::

    func_SS.rpt:INFO worst setup difference +0.76 ps, at fab_snp_valid against clk
    func_SS.rpt:INFO worst hold difference +15.17 ps, at fab_snp_addr[44] against clk
    func_SS.rpt:FAIL model build/ioca/handoff/ioca_func_SS.lib: 12 failures
    func_TT.rpt:FAIL model build/ioca/handoff/ioca_func_TT.lib: 6 failures
    func_FF.rpt:FAIL model build/ioca/handoff/ioca_func_FF.lib: 4 failures
    PASS placement check

The shift and mbist models give the same figures. Every failing arc is pessimistic, and the row stays in
``tb/pending``.

Parasitics from the sign-off extraction
---------------------------------------

From ``afe7527`` the three SPEF files are copies of the sign-off command's own extraction of the final layout
(``VIEW_PARASITICS``), and the models are written on them. The flow's extraction reads the clock trunk on M6
and M7, five times the minimum width, with its drawn width (681 ohm on its longest net), while the sign-off
command's rules hold one width a layer and read it with a minimum-width wire's resistance (2,456 ohm). A top
that reads the SPEF or the models therefore sees the tree as sign-off does. The extraction's three corner files
are the same.

``make views check_views THREADS=4`` followed by ``make check_placement check_placement_bad check_views_bad
check_pin_table``, on main's build begun at ``dad19a9``, whose RTL, constraints, flow and sign-off configuration
are those of ``ae30409``, passes all nine models, both bad-case targets, the placement check and the pin table.
Its ECO stage gave the same repair as the whole run of ``ae30409`` (429 buffers, hold at FF +15.31 ps in the
flow's timing on the sign-off extraction):

====== ============== ============== ============== ============== ==================
Corner setup (ps)     hold (ps)      late (ps)      early (ps)     arcs beyond 5 ps
====== ============== ============== ============== ============== ==================
SS     +0.68          +0.18          +0.62          -0.58          none
TT     +0.48          +0.24          +0.82          -0.38          none
FF     +0.39          +0.21          +0.65          -0.21          none
====== ============== ============== ============== ============== ==================

The figures are those of ``func``, 2,325 arcs each; ``shift`` and ``mbist`` give the same but for the early
difference at FF (-0.26 ps). ``make check_views check_placement THREADS=4`` in the clean clone of the whole run
of ``ae30409``, on that run's build, gave the same figures and passed both. The placement check finds 1,199 ports in the netlist, the LEF and the Liberty,
VDD on 24 and VSS on 14 M9 shapes, every signal pin on its planned edge and on the top's tracks, and pin access
and global routing for all 1,199 nets of the top.

``scripts/clock_tree_handoff.sh`` runs the project's clock check on the hand-off SPEF. On both builds it
gives an insertion delay of 315.3, 241.4 and 202.4 ps at SS, TT and FF and a skew of 52.0, 45.2 and 42.9 ps,
against 307.1, 231.9 and 191.9 ps and 55.5, 49.9 and 47.5 ps on the flow's extraction. The latest sink is an
AXI strobe register at every corner, and the earliest the byte-valid RAM's clock pin.
