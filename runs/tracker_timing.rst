Setup at SS after the tracker's merge picks
===========================================

The whole run on commit ``8f1d2e6`` missed setup at SS by 96 ps in ``func`` and ``mbist``, where the run on
``3a4abda`` had met with +34.8 ps. The merge picks and queues added since then had deepened the tracker's
logic::

    fail setup/func/SS: -0.096064 ns (at least 0), u_tracker.state_q[23][3]$_DFFE_PP_/QN to
        u_tracker.pred_issued_q[16]$_DFFE_PP_/D; 334 of 28476 endpoints miss, by 15.29 ns in all

That path passes 55 cells. Grouped by register, the misses came from two sources: ``u_tracker.state_q`` into
the predecessor, merge-pick and commit registers of the tracker (``pred_issued_q``, ``m1_slot_q``,
``ack_after_q``, ``bvc_q``), and ``u_axi_ingress.bq_count_q`` into the tracker's allocation (117 ``state_q``
endpoints, ``line_tail_q``, the payload RAM's address). ``b_room`` was decoded from ``bq_count_q`` and
``axi_bready`` in the cycle in which lookup allocates an entry.

The fixes, each an RTL change:

- ``b_room`` comes from a flop, set from the B queue's next count (``7ae5d73``).
- A request's set-full test sees a way released in the same cycle only from the next cycle (``f369c23``).
- A new request's merge copy of the payload is written from a register a cycle later (``1c54e75``).
- The L0 op's kind and address are chosen without ``take_new``, and the three-of-four pending-ways test uses
  gates (``7fc297d``); the merge pick's snoop test leaves out ``l0_fire`` (``aed0301``).
- The tracker's picks search a tree of pairs, one level per index bit, in place of a chain of priority muxes
  (``0e955f8``).

Every bench run passes after each change, and the full-load figure went from 2,856 to 2,851 cycles per 1000
lines.

=================== ============ ============ ======================== ============================
Commit              placed WNS   placed TNS   cells (synthesis)        routed, sign-off
=================== ============ ============ ======================== ============================
``8f1d2e6``         -100.6 ps    -11.87 ns    51,240                   -96.1 ps (334 endpoints)
``1c54e75``         -15.7 ps     -0.17 ns
``aed0301``         +0.7 ps      0            50,565
``0e955f8``         +48.0 ps     0            51,458
``0b0b20c``         +57.8 ps     0                                     +41.6 ps setup, +12.9 ps hold
=================== ============ ============ ======================== ============================

Placed figures are at ideal clock, from the flow's placement report. Before the tree search, placements of one RTL
differed by tens of picoseconds between runs, because the request-issue chain to the fabric address moved with
placement. The last row's routed figures are sign-off's, on the layout that also measured the
new power grid. The worst placed endpoint is now an APB event counter (a 32-bit ripple increment).

Not checked
-----------

The intermediate commits were placed only, not routed. Equivalence of the new tree search with the old chain
rests on the bench and on 200,000 random vectors compared in simulation, not on a proof.
