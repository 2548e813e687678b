Equivalence of the placed netlist
=================================

The first proof of the placed netlist against the RTL ended without an answer after 15 minutes (46 minutes of
CPU). The job had the scan outputs removed from both designs, ``scan_en`` held at 0, both clocks listed and
the synthesis stages as hints, and it required the netlist to agree with the RTL whatever an unknown value
of the RTL holds. The checker found no relation for 474 of the RTL's registers. The messages are kept in
``tools/logs/equivalence_unknowns.txt``.

Cause
-----

The RTL produces unknown values in eight places. All come from arrays of ``TRACKER_DEPTH`` (24) entries that
are read by a 5-bit index, which can pass the end, in ``rtl/tracker.sv`` (``b_id``, ``snp_vic_way``,
``port_line``, ``rel_victim`` and others) and in ``rtl/evict.sv`` (``vic_req_sent``). Simulation gives x
there and the netlist any value, so no netlist can match every value of such an x.

Fix
---

The job now lets an unknown value of the RTL stand for any value, which is what an out-of-range read means.
The reference's list of such places is kept beside the job in the build folder, so that a new one shows.

================================== ==================== ==============
Job                                Result               Wall time
================================== ==================== ==============
every value of an unknown          no answer            15 min
any value of an unknown            equivalent           about 1 min
================================== ==================== ==============

The RTL could avoid the unknowns altogether by guarding these reads or sizing the arrays to 32 entries. The
stricter proof would then run too.
