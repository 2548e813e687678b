Route closure on the 32-entry RTL
=================================

The second ``make signoff``, from a clean clone at commit ``fdf71fd``, stopped in the routing stage. It was the
first clean build of the 32-entry tracker (47,839 cells after synthesis), and the router left one short over the
beat-buffer macro BB1::

    violation type: Short
        srcs: net:_023475_ net:net3795
        bbox = (70.3250, 47.1680) - (70.4030, 47.2000) on Layer M6
    [WARNING DRT-9910] 1 violations are left after 54 rounds; this call does not close the route.

Extraction then refused the layout (RCX-0577). Global routing had ended with no overflow, but with its
tightest gcell at 119% over BB1 and 1.6% of the die above 100%, against 1.1% on the 24-entry design. The router
itself says that a further call goes on from its wires, and a second call closed the short. The stage now calls
the router up to three times while violations remain, and stops with an error on a route that stays dirty.

The same layout, once routed, showed how little hold margin the scan paths kept. Setup repair after the tree
and at global routing had again hung 142 and 1,091 scan inputs deep in buffer trees, and the flow had hung them
back on their flops' outputs before hold repair. Hold repair then padded those direct paths to 15 ps on global
routes, and extraction took nearly all of it back, mostly through clock skew between neighbours in a chain::

    u_tracker.state_q[17][3]$_DFF_P_/QN -> u_tracker.state_q[31][2]$_DFFE_PP_/SI    0.20 ps slack (FF)

Scan inputs are now hung back at placement only, where the floorplan check traces the chains, and hold is
repaired to 25 ps at global routing. That margin costs hold buffers: the routing stage added 9,495 of them
where it added 5,213 at 15 ps, almost all in front of scan inputs, and the cells grew by 364 um2 (utilization
57% to 58%). Chains stitched by clock leaf rather than by location alone would need far fewer.

==================== ============================ ============================
Figure (extracted)   before                       after
==================== ============================ ============================
router violations    1 (then 0 in a second call)  0 in one call
setup WNS (SS)       +9.4 ps                      +13.0 ps
hold WNS (FF)        +0.2 ps                      +13.6 ps
hold WNS (SS)        +2.4 ps                      +34.0 ps
insertion (SS)       not measured                 251 to 284 ps, 296 macros
skew (SS)            not measured                 32.9 ps, 45.3 with macros
cell area            9,775 um2                    10,139 um2
==================== ============================ ============================

Not checked
-----------

Both layouts were timed by the layout tool only; sign-off's figures for the second one are in the next run.
