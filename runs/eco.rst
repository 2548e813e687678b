ECO stage on the routed database
================================

Timing that the routed block misses is repaired on the routed database itself, in a stage of its own (``make
eco``), and not by a new route. The stage reads the sign-off command's own extraction of the routed wires
and times all three modes at SS and FF in one session, each mode with its own constraints and so with its own
case analysis on the test inputs. Setup at SS and hold at FF must each keep 15 ps. Where a margin is missed,
the stage runs setup and hold repair under an incremental global route, legalizes with every unchanged cell
locked, drops the wires of every net whose pins, cells or places changed, and calls the router again. It then
extracts the touched nets afresh and fails if a margin is still missed or the router leaves a violation. With
nothing to repair it writes the routed database, DEF, netlist and SPEF unchanged. The GDS, the hand-off views,
the project checks and sign-off all take the ECO stage's output. Until ``d214e57`` the stage judged its
margins, 20 ps of hold and 15 ps of setup, on the flow's own extraction; the sections below up to "Margins on
sign-off's extraction" describe that stage.

The routed block of c59cc01
---------------------------

On the routed block of ``c59cc01`` the flow's extraction reads setup at SS of +16.7 ps in ``func`` and
``mbist`` and +21.0 ps in ``shift``, and hold at FF of +12.8 ps in every mode. ``make eco THREADS=3``
repaired hold. Its own lines::

    margins: setup 15 ps at SS, hold 20 ps at FF
    func   before: setup   16.66 ps  hold   12.83 ps
    shift  before: setup   20.99 ps  hold   12.83 ps
    mbist  before: setup   16.66 ps  hold   12.83 ps
    violations: func hold 12.83 ps at FF, shift hold 12.83 ps at FF, mbist hold 12.83 ps at FF
    cells added 68, resized 14, removed 0; nets rerouted 169
    router violations after 1 calls: 0
    antenna violations after the ECO route: 0

and its report, ``build/ioca/reports/9_eco.rpt``::

    state    mode    setup_SS   hold_FF
    before   func       16.66     12.83
    before   shift      20.99     12.83
    before   mbist      16.66     12.83
    after    func       16.66     21.13
    after    shift      20.99     21.13
    after    mbist      16.66     21.13
    cells added 68 BUFx2_ASAP7_75t_R, BUFx4_ASAP7_75t_R
    cells resized 14
    cells shifted by the repair 3
    cells removed 0
    nets rerouted 169
    nets rerouted for pin access 0
    router calls 1 violations 0 antennas 0
    every margin met

The repair aims 1 ps past each margin, because it times its new wires by estimate: in a trial that aimed at
the margin itself, extraction after the route took back 0.14 to 0.19 ps and left hold just under it. Hold
repair may shift a neighbour by a site or two to make room, which three cells needed here; legalization
moved only new and resized cells. Sign-off was then run on the ECO layout::

    signoff run signoff/ioca.toml -j 3 --only slack,electrical,routing,placement,equiv \
        --out build/signoff/eco_final

Slack, electrical, routing, placement and equivalence passed, with setup +13.1 ps at SS (``fab_link_up`` in
the test modes, +13.8 ps in ``func``) and hold +5.6 ps at FF.

Without the ECO the same block fails sign-off, which reads hold at FF 14 ps worse than the flow::

    signoff run signoff/ioca.toml -D build=build/pre_eco -j 3 --only slack --out build/signoff/pre_eco

    fail hold/mbist/FF: -0.00117 ns (at least 0), u_fabric_link.dat_in_txn_q[2]$_DFF_P_/QN to
    u_tracker.rel_line_q[1][25]$_SDFF_PP0_/SI; 2 of 28910 endpoints miss, by 0.002142 ns in all

Here ``build/pre_eco`` holds only links to the routing stage's DEF and the synthesized netlist, so that
sign-off reads the routed block as it was. Both endpoints fail in every mode.

================================== ================================ ================================
Figure                             routed block of ``c59cc01``      after the ECO
================================== ================================ ================================
hold at FF, flow's extraction      +12.83 ps                        +21.13 ps
hold at FF, sign-off               -1.17 ps (fail, 2 endpoints)     +5.61 ps
setup at SS, flow                  +16.66 ps                        +16.66 ps
setup at SS, sign-off              +13.06 ps                        +13.06 ps
hold buffers added, cells resized  none                             68, 14
nets routed again                  none                             169
router violations at the end       0                                0
sign-off groups run                slack (fail)                     slack, electrical, routing,
                                                                    placement, equiv (pass)
================================== ================================ ================================

The routed block of ce72dd1
---------------------------

The block of ``ce72dd1`` missed both margins in the flow, setup at SS by reaching only +3.26 ps in ``func``
and ``mbist`` and hold at FF at +11.68 ps, and ``make eco THREADS=3`` repaired both. Setup repair resized 18
cells for 7 endpoints (4 up, 5 down, 9 to another threshold voltage) and reached +16.30 ps; hold repair added
25 buffers and resized 15 cells for 36 endpoints and reached +21.02 ps. The router left 170 violations after
its first pass and none after its second, in one call. Sign-off was not run on this block.

Margins
-------

The flow's extraction reads hold at FF better than sign-off does on the same layout, and the gap has grown
with the macro clock gates:

========================= ================== ================== =============================
Routed block              hold at FF, flow   hold at FF,        ECO at a 20 ps hold margin
                                             sign-off
========================= ================== ================== =============================
``52f0112``               +15.16 ps          +10.1 ps           134 buffers, 32 resized,
                                                                339 nets; flow +20.82 ps,
                                                                sign-off +14.7 ps
``4bbc6d5``               +14.32 ps          -2.0 ps (fail)     25 buffers, 8 resized,
                                                                66 nets; flow +21.33 ps,
                                                                sign-off +5.9 ps
``c59cc01``               +12.83 ps          -1.17 ps (fail)    68 buffers, 14 resized,
                                                                169 nets; flow +21.13 ps,
                                                                sign-off +5.6 ps
========================= ================== ================== =============================

The figures before the ECO come from the whole sign-off run of ``52f0112``, and from ``signoff run
signoff/ioca.toml -j 3 --only slack`` on the other two blocks. After the ECO, slack, electrical, routing,
placement and equivalence passed at sign-off on each block. Each ECO routed clean in one call of the router,
whose first pass left 8, 2 and 5 violations.

On the block of ``4bbc6d5`` sign-off failed hold by 2.0 ps at ``u_tracker.u_payload0.u_macro/addr_in[2]``
from ``u_fabric_link.dat_in_txn_q[2]``, in every mode, where the flow read +14.3 ps. On the worst sign-off
path after its ECO, from ``u_axi_ingress.w_in_data_q[62]`` to the write data of a beat-buffer register file,
both extractions read the same data arrival within 0.2 ps, but the capture clock reached the macro's write
clock pin 15.5 ps later at sign-off. The stretch from the trunk's driver to the tap's output took 53.2 ps
there against 35.7 ps in the flow. The launching register hangs on the always-on branch, which does not pass
the trunk, so the whole gap falls on the check.

Setup at SS went the other way on the block of ``52f0112``, where the flow read ``func`` 14.6 ps lower than
sign-off, but on the blocks of ``4bbc6d5`` and ``c59cc01`` the flow reads it 11.5 and 2.9 ps higher. The
margins are therefore 20 ps of hold and 15 ps of setup.

Margins on sign-off's extraction
--------------------------------

The gap comes from the clock trunk. Its 0.16 um wires on M6 and M7 are five times the minimum width, and
the two extractions read them differently. On the routed block of ``04252fc`` the trunk net
``clk_trunk9798`` has 681 ohms and 39.6 fF in the flow's extraction, and 2,456 ohms and 23.0 fF in sign-off's.
The extraction rules hold a single width, the minimum, for every layer. The stretch from the trunk driver to
the tap's output took 36.6 ps at FF in the flow and 54.0 ps at sign-off. A path launched on the always-on
branch and captured behind the trunk loses that difference at sign-off. On that block the flow read hold at FF
as +21.13 ps and sign-off as +4.64 ps. Timed in the layout tool with sign-off's SPEF, the same block gave
+4.57 ps. Below a given hold slack at FF in ``func`` the two readings count these endpoints:

======================== =========== =========== ===========
reading                  under 10 ps under 15 ps under 20 ps
======================== =========== =========== ===========
flow's extraction        0           0           0
sign-off's extraction    78          397         705
======================== =========== =========== ===========

A top that times the block flat reads hold inside it 4 to 6 ps worse than the block alone does, so +4.6 ps
left too little. Raising the margin on the flow's reading would have padded thousands of endpoints, because
5,212 lie under 30 ps there. The stage therefore judges both margins on sign-off's own extraction. ``make
eco`` first hands the routed DEF to ``signoff run --only parasitics`` (694 s at ``-j 8``), and the stage reads
the resulting SPEF. After the route, the nets that the repair touched take the flow's extraction over that
file. The hold margin is now 15 ps and the setup margin stays at 15 ps.

On the routed block of ``d214e57``, whose pins are fixed by the pin table and which routes as that of
``04252fc`` did,, ``make eco THREADS=8`` gave::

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
    nets rerouted 981
    router calls 1 violations 0 antennas 0
    every margin met

Hold repair's own padding
-------------------------

On the block of ``52f0112`` the layout tool's hold repair showed that it pads endpoints that already meet the
margin unless it is told not to. Aiming at 20 ps, it added 1,573 buffers and resized 472 cells (0.6% of the
area) for 110 endpoints, against 80 buffers and 27 resized cells when it pads only the endpoints that miss.
The stage takes the second way, set in ``tools/tools.mk``. The layout tool's messages of the run on the block
of ``4bbc6d5`` and of these two trials are kept in ``tools/logs/eco_hold20.txt``.

Not checked
-----------

- The stage's answer to a pin without an access point (DRT-1231), which drops that net's wires and routes
  again, was not met and is untried.
- The router's failure branch (violations left after three calls) was not met either. The bad case, ``make
  eco_bad``, covers only a margin left missed: with hold repair allowed no pass, hold stayed at 14.32 ps
  against 20 ps on the block of ``4bbc6d5``, the stage failed and no DEF was left.
- The stage times both corners in one session, so the port budgets count from a register chosen over both
  corners, while sign-off and ``make timing_record`` time one corner a session. On the ECO layout of
  ``ce72dd1`` the stage's worst setup at SS in ``func`` is +16.30 ps and the record's +4.8 ps, both at
  ``u_snoop.addr_q[0][30]`` behind the input ``fab_snp_valid``. The 15 ps setup margin covers such a gap only
  in part.
- Sign-off's clock, DRC and LVS checks and the project's checks were not run on an ECO layout, and its GDS
  (``make gds``) was built but not checked. The clock check was started once, on the block of ``52f0112``,
  and stopped in its port audits, which take about two hours.
- The stage's reading after the repair mixes the two extractions, and the router may move wires of nets that
  the repair did not touch, which keep sign-off's figures from before the route. Only the whole sign-off run
  reads the repaired block alone.
