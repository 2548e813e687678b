Test-mode paths
===============

The third ``make signoff`` ran from a clean clone at commit ``0f26806`` on the 32-entry RTL. It was stopped in
the timing audits once every other check had its verdict, because two slack items had failed and the fix was
known. Routing, DRC, LVS, grid, placement, macros, electrical, corners and parasitics passed. The electrical
check, which had found the scan enable's slews and the missing buffer on ``rst_n``, now passed all 19 items.

Failing paths
-------------

Two of the 63 slack items failed, both on one path that exists only in the test modes::

    fail output_setup/shift/SS: -0.030726 ns (at least 0), rst_n to fab_dat_in_credit; 3 of 432 endpoints miss
    fail output_setup/mbist/SS: -0.030726 ns (at least 0), rst_n to fab_dat_in_credit; 3 of 432 endpoints miss

With ``test_mode`` at 1 the reset synchronizer is bypassed, so ``rst_n`` reaches the credit outputs through
the gating of the synchronized reset without a register. The bound on ``rst_n`` (1,111 ps) less the output
budget (560 ps) leaves 551 ps, from which the input delay takes the reference register's clock arrival
(296 ps)::

    0.2959 v input external delay
    0.3453 v rst_n_port11956/Y (BUFx4_ASAP7_75t_R)
    0.4573 ^ _048763_/Y (OA222x2_ASAP7_75t_SL)
    0.5348 v _048764_/Y (NOR2x2_ASAP7_75t_SL)
    0.5817 v fab_dat_in_credit (out)
    0.5510   data required time
   -0.0307   slack (VIOLATED)

The layout stages time the functional mode's constraints, in which ``test_mode`` is 0, so repair never saw this
path. They now leave ``test_mode`` free, as they already did ``scan_en``, and set a false path from both
inputs, whose own paths no mode times. Repair then works on the union of the modes.

====================== ============================ ============================
Figure (layout tool)   functional constraints       test inputs free
====================== ============================ ============================
setup WNS (SS)         +13.0 ps                     +10.5 ps, all modes
hold WNS (FF)          +13.6 ps                     +15.6 ps
router violations      0                            0
====================== ============================ ============================

Other findings of this run
--------------------------

- ``lock``, ``size``, ``design``, ``equiv`` and ``corners`` passed; the lock check needs the shared folder
  beside the clone, which the first run lacked.
- ``rtl`` again failed on the 378 bits of the ``[ADDR_W-1:5]`` address vectors of ``u_axi_ingress``.
- ``structure`` (31 unread inputs), ``crossings`` (``apb_rst_n`` into ``apb_prdata``), the bench, gate
  simulation, coverage and mutants failed as before, on the RTL and the bench.
- ``power`` and ``ir`` could not run, because the workload fails on the final netlist (snoop 4 answered 11
  cycles after it was sampled).

Not checked
-----------

The clocks, sdc, constrained and exceptions checks were still in their audits when the run was stopped.
