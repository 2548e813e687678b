First whole sign-off run
========================

``make signoff`` ran from a clean clone at commit ``ace7e4a``, on the RTL with 24 tracker entries. The flow took
6 minutes from synthesis to the hand-off views on four threads. The run was stopped 62 minutes into the timing
audits, when the 32-entry RTL landed and made this layout stale, so the clocks, constraint and exception checks
have no verdict from it.

Stage times
-----------

============================ ========
Stage                        Seconds
============================ ========
synthesis                    31
floorplan, grid, scan swap   5
global placement             28
detailed placement           16
clock tree                   58
routing                      52
GDS merge                    91
hand-off views               57
============================ ========

Results
-------

===================== ======= =========================================================================
Check                 Result  Figure or first finding
===================== ======= =========================================================================
slack                 pass    63 of 63 items, every mode at SS, TT and FF
corners, parasitics   pass
electrical            fail    ``port_buffers``: rst_n meets logic with no buffer
placement, grid       pass
macros                pass    23 of 23
routing               pass    no router marker, no open or short
drc                   pass    no marker beyond the 31,133 that stock blocks show, on 69 of 345 windows
lvs                   pass    7 of 7; the macros are black boxes
antenna               N/A     the kit has no antenna rules
equiv                 pass    final netlist against synthesis
size, design          pass    42,677 cells against 96,000
power, ir             error   the workload bench fails on the final netlist, so no activity
rtl                   fail    378 of 11,667 registers differ from the RTL
structure             fail    31 unread inputs (apb_pwdata[31:10] and others)
crossings             fail    apb_rst_n reaches apb_prdata[*] as if through a first synchronizer stage
bench, gatesim        fail    six bench runs fail on RTL and netlists, as the bench's own list says
coverage, mutants     error   the workload run does not pass
===================== ======= =========================================================================

Findings on the layout
----------------------

Setup repair after the tree had folded the input buffer of ``rst_n`` into the reset logic, so the port met an
inverter and an OA222 directly::

    fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_n

The clock tree stage now puts a held BUFx4 back on every loaded input port that lacks one before any repair, and
marks the existing ones held.

The 32-entry outline moved the payload macros so that no M6 pair of the core grid crossed either of them. Their
M5 straps then reached nothing, and the power grid stage stopped::

    [WARNING PSM-9098] Cut off from the main part of net VDD: 2 part(s) with 0 cell and 2 block pins.
    [ERROR PSM-0069] Check connectivity failed on VDD.

The floorplan now sets each payload macro where a pair of those straps crosses it, 0.5 um inside its edges.

On the same outline, setup repair left scan inputs up to five cells deep in the buffer trees of busy flop
outputs, and the floorplan check traced 12,386 of the 12,687 scan flops (one chain of 542). Each scan input is
now hung back on its flop's output net after setup repair, before hold repair, and every chain traces whole.

Findings elsewhere
------------------

- The ``rtl`` check pairs bits of vectors whose low index is not 0 wrongly: all 378 differing registers are
  bits of ``aq_addr_q``, ``lq_addr_q`` and ``next_addr_q`` of ``u_axi_ingress`` (declared ``[ADDR_W-1:5]``),
  and their top bits 47 to 51 have no partner. A further 41 registers, mostly ``u_tracker.state_q``, which the
  24-entry RTL read past its end, stay undecided.
- The audits of the clocks, sdc, constrained and exceptions checks search from each of the 1,200 port bits
  twice. In 40 minutes func had done 683 bits of the first pass, so the configuration now sets
  ``patience = 4``.

Not checked
-----------

- Clock arrival at port registers, constraints and exceptions (stopped before their verdict).
- Power and static IR drop (no activity from the workload).
