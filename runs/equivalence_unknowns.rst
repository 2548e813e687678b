Equivalence of the placed netlist
=================================

The first proof of the placed netlist against the RTL ended without an answer. The job had the scan
outputs removed from both designs, ``scan_en`` held at 0, both clocks listed, ``control_rule: off`` and the
synthesis stages as hints, with ``golden_x: free``. After 15 minutes (46 minutes of CPU) it gave::

    diagnosis: registers without partner (none found): golden _28116_[1], golden _28117_[1], ...
    diagnosis: no trace: runs made paired registers differ, but no port showed it; 474 registers of the golden stayed unknown
    Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found

Cause
-----

The reference's findings name eight places where the RTL produces x. All come from arrays of
``TRACKER_DEPTH`` (24) entries read by a 5-bit index, which can pass the end::

    x u_tracker.b_id
    x u_tracker.snp_vic_way
    x u_tracker.port_line
    warning rtl/tracker.sv:471: this read of rel_victim can pass the end of [23:0]
    warning rtl/evict.sv:90: this read of vic_req_sent can pass the end of [23:0]

With ``golden_x: free`` the netlist must agree with the RTL whatever such an x holds, which no netlist can.

Fix
---

The job now has ``golden_x: dont_care``, so an x of the RTL may take any value, which is the meaning of an
out-of-range read. The reference's findings are kept beside the job (``build/ioca/equiv/ref/findings.txt``)
so that any new x can be read there.

============================== ======================= ==================
Job                            Verdict                 Wall time
============================== ======================= ==================
``golden_x: free``             INCONCLUSIVE (exit 2)   15 min
``golden_x: dont_care``        EQUIVALENT (exit 0)     about 1 min
============================== ======================= ==================

The RTL could avoid the x altogether by guarding these reads or sizing the arrays to 32 entries, which would
also let the proof run under ``golden_x: free``.
