Power and IR drop at each load
==============================

The sign-off command's ``power`` and ``ir`` checks take one bench run's
activity. The main configuration takes the whole workload run, and
``runs/signoff.csv`` records that figure. A window key cannot be given a
default that means the whole run (an empty one stops the check with "power.from_ns
must be a time within the run's 9603 ns"), so ``signoff/ioca_workloads.toml``
includes the main configuration and adds the run as a variable and the
sustained window that each load run prints. ``make workload_ir`` runs it for
the workload, quarter and idle runs, each with its own output folder, and
``scripts/workload_ir.py`` collects the figures.

``make -j3 workload_ir`` ran with the configuration and scripts of commit
``619a512`` on the routed build of ``8e8c85b``, whose DEF and netlist are byte
for byte those of the whole run at ``52f0112``. The bench was that of
``8e8c85b``, in which the quarter run offers one line every 11.404 cycles. The
victim check that the bench gained in ``6e7de94`` was merged beneath these
scripts afterwards and was not part of the runs. Power is at TT with extracted
parasitics.

Figures
-------

=================== ========== ============= ========= ========== ========= ======== =============== ===============
Run                 window     sequential    combin.   clock      cells     macros   VDD drop        VSS drop
=================== ========== ============= ========= ========== ========= ======== =============== ===============
``test=workload``   1456-7163  5.27          6.87      3.44       15.58     67.11    2.04% (14.3 mV) 1.86% (13.0 mV)
``test=quarter``    1889-9513  1.66          2.50      1.87       6.02      66.29    1.99% (13.9 mV) 1.77% (12.4 mV)
``test=idle``       123-6795   0.07          0.12      0.21       0.40      27.05    0.81% (5.7 mV)  0.65% (4.6 mV)
=================== ========== ============= ========= ========== ========= ======== =============== ===============

Power is in mW and windows in ns. Totals are 82.69, 72.31 and 27.45 mW. The
table's lines from ``build/checks/workload_ir.rpt``::

    workload: 82.69 mW (15.58 standard cells, 67.11 macros), drop VDD 2.040% at u_tracker.u_payload0.u_macro, VSS 1.864% at u_beat_buffer.g_file[3].u_file.u_macro
    quarter: 72.31 mW (6.02 standard cells, 66.29 macros), drop VDD 1.987% at u_tracker.u_payload0.u_macro, VSS 1.770% at u_beat_buffer.g_file[3].u_file.u_macro
    idle: 27.45 mW (0.40 standard cells, 27.05 macros), drop VDD 0.810% at u_tracker.u_payload0.u_macro, VSS 0.654% at u_tracker.u_payload0.u_macro
    PASS drop_VDD_at_1.25x 2.55% (limit 3.0%)
    PASS drop_VSS_at_1.25x 2.33% (limit 3.0%)

The ``ir`` check states its drop at the power of its run against
``ir_drop_pct = 2.4``. It does not scale the power, so the table script
multiplies the full-load drop by 1.25. That is exact here: the check feeds
each instance's current into a resistive grid from ideal sources, so every
drop grows with the currents, which all grow by the same factor. The sustained
full-load window gives 2.55% (VDD) and 2.33% (VSS) at 103.4 mW, against 3%.
The main configuration, run alone with ``signoff run signoff/ioca.toml --only
power,ir`` on the same build and bench, gives for the whole workload run the
figures of ``52f0112`` again (77.04 mW, 1.94% and 1.75%), which is 2.43% at
1.25 times. The window leaves out the start and the drain of the run, so its power
is 7% higher.

Macros
------

The macros draw almost the same power at full and quarter load. Each macro's
Liberty charges its clock pin on every edge, 2.4 mW a clock pin at 900 MHz
whether the macro is accessed or not, and the sign-off configuration adds the
specification's stated current, 25.5 mW for the twelve, in every run. Only the
root gate, which closes when nothing is in flight, stops the macro clocks, so
at idle the macros draw the stated currents and their leakage (27.05 mW). The
drop therefore follows the macros and hardly the load. These figures are
estimates, as the sign-off command notes.

Standard cells
--------------

Standard-cell power in the full-load window is 15.58 mW, against 15.53 mW from
the project's power check on the same layout at ``52f0112``. With the new
quarter run, the sign-off figures give 6.02 mW, 38.6% of full load, and idle
2.6%. The project's own power check was not run here, so its quarter-load
ratio on the new run is not recorded.

Not checked
-----------

- Glitch power: the activity comes from a run without cell delays.
- Drop at other corners: the checks run at TT only, the sign-off default.
- Current density: ASAP7 states no limit, and the per-segment currents under
  ``build/signoff/ir_*/ir`` were not judged.

Release 1.0
-----------

``make workload_ir`` in the clean clone of the whole run of ``1b09737``, after ``make signoff``, on that run's
layout with every macro clock gated by its enable::

    workload: 71.99 mW (14.90 standard cells, 57.09 macros), drop VDD 1.605% at u_tracker.u_payload0.u_macro, VSS 1.528% at u_beat_buffer.g_file[3].u_file.u_macro
    quarter: 39.79 mW (5.37 standard cells, 34.42 macros), drop VDD 1.120% at clkbuf_leaf_11__014894_, VSS 1.141% at clkbuf_leaf_2__014894_
    idle: 27.40 mW (0.35 standard cells, 27.05 macros), drop VDD 0.792% at u_tracker.u_payload0.u_macro, VSS 0.684% at u_tracker.u_payload0.u_macro
    PASS drop_VDD_at_1.25x 2.01% (limit 3.0%)
    PASS drop_VSS_at_1.25x 1.91% (limit 3.0%)

The macros' power now follows their accesses, from 66 to 67 mW at every load on the layout of ``52f0112`` to 57.1
mW at full load and 34.4 mW at quarter load. Idle still carries the stated currents of 25.5 mW.

Release 1.1
-----------

``make workload_ir`` in the clean clone of the whole run of ``04252fc``, after ``make signoff``, on that run's
layout::

    workload: 71.64 mW (14.54 standard cells, 57.10 macros), drop VDD 1.621% at u_tracker.u_payload0.u_macro, VSS 1.528% at u_beat_buffer.g_file[3].u_file.u_macro
    quarter: 39.74 mW (5.33 standard cells, 34.41 macros), drop VDD 1.009% at u_tracker.u_payload0.u_macro, VSS 0.883% at u_tracker.u_payload0.u_macro
    idle: 27.42 mW (0.38 standard cells, 27.05 macros), drop VDD 0.792% at u_tracker.u_payload0.u_macro, VSS 0.685% at u_tracker.u_payload0.u_macro
    PASS drop_VDD_at_1.25x 2.03% (limit 3.0%)
    PASS drop_VSS_at_1.25x 1.91% (limit 3.0%)

Power is within 0.4 mW of release 1.0 at every load. The quarter run's worst points moved from two clock-tree
leaf buffers to the payload RAM, and its drop fell from 1.12% to 1.01%, since the rails beside the tag RAM and
the payload RAMs now have their vias.

Release 1.2
-----------

``make -j3 workload_ir WORKLOAD_THREADS=2`` in the clean clone of the whole run of ``ae30409``, after ``make
signoff``, on that run's layout::

    workload: 71.69 mW (14.60 standard cells, 57.10 macros), drop VDD 1.621% at u_tracker.u_payload0.u_macro, VSS 1.531% at u_beat_buffer.g_file[3].u_file.u_macro
    quarter: 39.75 mW (5.34 standard cells, 34.41 macros), drop VDD 1.009% at u_tracker.u_payload0.u_macro, VSS 0.883% at u_tracker.u_payload0.u_macro
    idle: 27.42 mW (0.38 standard cells, 27.05 macros), drop VDD 0.792% at u_tracker.u_payload0.u_macro, VSS 0.685% at u_tracker.u_payload0.u_macro
    PASS drop_VDD_at_1.25x 2.03% (limit 3.0%)
    PASS drop_VSS_at_1.25x 1.91% (limit 3.0%)

Standard-cell power is 0.06 mW above release 1.1 at full load and 0.01 mW above it at quarter load, on a layout
with 429 more hold buffers from the ECO stage, and every drop is that of release 1.1 within 0.003 points. The
same target on main's build of the same tree gave the same figures.
