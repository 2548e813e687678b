First placement of the full RTL
===============================

This is the first run of the whole flow on the complete RTL, from a clean clone at commit ``104936d``:
synthesis, floorplan with macros, pins and taps, power grid, scan swap, global placement with the chains
stitched, and detailed placement with setup repair. Timing is at SS with ideal clocks, 5% derates (10% on the
macros), 33 ps of setup and 8 ps of hold uncertainty, with every flop already a scan flop.

Results
-------

======================== ================== ==========================================
Figure                   Value              Note
======================== ================== ==========================================
cells after synthesis    41,813             11,491 registers, 127 clock gates
cells after placement    46,411             taps and fill not counted
SLVT share               3.4%               4.9% after synthesis
core                     217.08 x 144.72 um 3:2, from the synthesized area
utilization              53.4%              cells, taps and macros over the core
setup WNS / TNS          +55.4 ps / 0       func mode, ideal clocks
hold WNS                 +20.8 ps           func mode, ideal clocks
global placement         overflow 0.099     +3.2% area in timing-driven repair
scan chains              16                 APB domain 44 flops, others 762 to 766
======================== ================== ==========================================

Stage times on four threads, from a clean build folder:

=================== ==========
Stage               Seconds
=================== ==========
synthesis           28
floorplan           4
power grid          2
scan swap           2
global placement    35
detailed placement  24
=================== ==========

Worst endpoints by unit
-----------------------

Endpoints within 200 ps of failing, and each unit's worst one (``reports/6_units.rpt``)::

    unit                      ends<200  worst_ps  endpoint
    u_beat_buffer                   77      55.4  u_beat_buffer.free_q[6]$_DFF_P_/D
    u_lookup                       452      63.3  u_lookup.l2_rsp_q[2]$_DFF_P_/D
    u_tracker                      297      65.6  u_tracker.id_tail_q[7]$_DFFE_PP_/D
    ports                           16      67.4  fab_dat_in_credit
    u_merge                        227      81.6  u_merge.job_partial_q[0]$_DFFE_PP_/D
    u_fabric_link                  187     107.2  u_fabric_link.dat_data_q[95]$_DFF_P_/D
    u_axi_ingress                   65     110.1  u_axi_ingress.next_addr_q[51]$_DFFE_PP_/D
    u_snoop                        172     149.9  u_snoop.addr_q[0][29]$_DFFE_PP_/D

The worst path runs from ``u_merge.r2_valid_q`` to the beat buffer's free list. It is a row of seven AO331
cells, each about 55 ps, which the RTL writes link by link, and it spends 600 of its 990 ps there::

     7   13.91   88.83  103.95  103.95 v u_merge.r2_valid_q$_DFF_P_/QN (SDFHx2_ASAP7_75t_L)
     5    3.67   49.00   66.50  261.54 v _58879_/Y (OR5x1_ASAP7_75t_L)
     1    0.67   20.56   56.08  520.83 v _59217_/Y (AO331x1_ASAP7_75t_R)
     1    0.59   19.09   54.32  575.14 v _59218_/Y (AO331x1_ASAP7_75t_R)
     1    0.75   21.37   57.14  632.28 v _59219_/Y (AO331x1_ASAP7_75t_R)
     1    0.61   19.98   55.02  798.24 v _59226_/Y (AO331x1_ASAP7_75t_R)
     1    0.67   20.54   56.68  854.92 v _59227_/Y (AO331x1_ASAP7_75t_R)
                 19.03    0.06  990.04 v u_beat_buffer.free_q[6]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
                                 55.40   slack (MET)

The tag loop (``u_lookup.l2_*``) has 452 endpoints within 200 ps and the tracker 297. These and the
``fab_*_credit`` and ``fab_link_up`` outputs, which the synchronized reset gates directly, are where the clock
tree's skew will be felt first.

Layout
------

.. image:: first_placement.png

Data macros stand flush with the top edge, with the merge channels between D0 and D1 and between D2 and D3.
The beat buffers face each other below each channel, the byte-valid macro sits back to back with D1, the
payload pair back to back with D2, and the tag RAM is in the middle with its pins to the west.

Not checked
-----------

- No clock tree yet: the slacks are with ideal clocks, and the 350 ps insertion target is untested.
- Shift and MBIST modes were not timed by the flow; the early sign-off run timed all three modes' constraints
  and passed (SIGNOFF PARTIAL).
- The bench did not pass on this RTL (7 of 16 runs failed), so the function group of CI fails for now.
