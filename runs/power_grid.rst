Static IR drop and the power grid
=================================

The whole run on commit ``8f1d2e6`` was the first with a passing workload on the final netlist, so it was the
first to measure static drop. The grid then had 1.6 um straps on M8 and M9, a VDD and VSS pair every 25 um,
and the bumps started 25 um from the die's south-west corner, so the east strip of the die had no bump within
40 um. Sign-off read::

    fail drop/VDD: 14.429 % (at most 2.4), 101 mV at u_beat_buffer.g_file[3].u_file.u_macro (209.488, 39.12)
    fail drop/VSS: 12.681 % (at most 2.4), 88.8 mV at u_beat_buffer.g_file[3].u_file.u_macro (209.488, 39.12)

Even the cells beside a bump dropped 2 to 3%. About 80 mW leave through six VDD bumps, some 19 mA each, and a
mesh of 1.6 um straps every 25 um spreads that current with about 6 ohms a square, which alone gives 45 to 50
mV between bumps. M8 and M9 carry nothing else, so we made each a field of 1.8 um straps (the rules allow 2 um),
a VDD and a VSS strap every 6.25 um, with a VDD strap on every bump column and row, and centred the bump grid on
the die so that the outer columns stand 15.6 um inside the edges. The sign-off sources are now every strap of a
bump's net under its 16 um pad, three points each, generated from the floorplan by ``scripts/bump_sources.py``.

That left 4.7% (VDD) and 6.9% (VSS), now only at the register files and payload RAMs. Each draws 1.5 mW on an
8.4 um width, and the core's M6 straps every 10.8 um and M7 straps every 21.6 um reach it through a few vias. They
now get their own M6 and M7 straps over the macro down to the M8 field, and M5 and M6 in the core went from 10.8
to 5.4 um.

============================================ =========== =========== ==============================
Grid                                         VDD drop    VSS drop    run
============================================ =========== =========== ==============================
first grid, bumps from the corner            14.43%      12.68%      sign-off, whole run ``8f1d2e6``
M8 and M9 fields, bumps centred              4.70%       6.91%       sign-off ``power,ir``
and macro straps, M5 and M6 at 5.4 um        1.97%       1.75%       sign-off's IR script rerun on
                                                                     the new layout (see below)
the same grid on commit ``0b0b20c``          1.95%       1.76%       sign-off ``power,ir``
============================================ =========== =========== ==============================

The third row came from the IR script that sign-off had written for the second row, pointed at the new layout and
read with the LEF and DEF, since the layout tool's database is newer than the sign-off timer reads. Its instance
powers were the earlier run's, so a few repair buffers that the new placement renamed carried no power (79.7 mW
against 80.9 mW). The last row is sign-off's own run, at 79.95 mW; its worst points are the payload RAM at the
north edge (VDD) and beat-buffer macro BB3 (VSS).

The router left no violation on the denser grid, and placement timing did not change beyond the
run-to-run spread. The same layout at ``0b0b20c`` met every slack check of sign-off (setup +41.6 ps, hold +12.9 ps
at FF).

Rails without vias beside three RAMs
------------------------------------

The whole run of ``8eabe69`` failed the drop limit on one row only::

    fail drop/VDD: 3.8566 % (at most 2.4), 27 mV at clkbuf_1_1__f__014902_ (160.272, 68.31)

The row's VDD rail at y 68.31 um runs over the tag RAM, whose top edge is at 67.20 um. With the macro grid's halo
of 1.08 um the core's M5 straps end at 68.28 um, 0.03 um short of the rail, so no via joined it to the straps
over the RAM's 33 um width, and the rail was fed along M1 and M2 from x 128 um. Its voltage fell from 0.6969 V
there to 0.6761 V at the RAM's east end, and a clock-tree BUFx12f that the new placement put on it read 0.6730 V.
On the layout of ``1b09737`` the same row had dropped 0.6% with no such cell on it. The grid stage had warned of
this rail and of the VSS rails below the two payload RAMs (PDN-0257, "rails beside macro ... have no via up over
two pitches of the straps"). Those three edges now have a halo of 1.0 um, the grid stage gives no such warning,
and the straps reach each rail (``04252fc``). The next worst point of that run was the north payload RAM itself,
at 0.6899 V (1.45%).

Not checked
-----------

- The figures rest on the macros' stated currents (3.0 and 1.5 mW at full access) and typical-only macro views,
  so they are estimates.
- Static drop scales with the current, so the limit of 2.4% at full-load power stands for the specification's 3%
  at 1.25 times that power. No run was made at the higher power.
