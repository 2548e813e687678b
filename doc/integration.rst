IOCA integration notes
======================

The IOCA is delivered as one hard block, ``ioca``, routed flat in ASAP7 at
900 MHz with its 12 SRAM macros inside. These notes are for the owner of the
bridge's top level. They give the outline and pins, the power grid and the
bumps it expects, the clock, the port budgets as timed, resets, and test.

Unless a row names another run, figures come from the whole ``make signoff``
at commit ``c84bef3``, release 1.5 (the run record "Release 1.5: whole
sign-off run").

Release 1.5
-----------

Release 1.5 is a new layout of the block, built from the RTL, which now holds
the ``CTRL.ITOM_OFF`` change of release 1.4. The outline, the pin table (every
pin's place, layer and shape), the power grid and bumps and the clock entry are
those of release 1.4. The abstract, the netlist, the timing models and the
parasitics are written again from the new layout. For the top and for
software:

- ``ID`` reads 0x10CA0003 (release 1.4: 0x10CA0002);
- ``axi_bvalid`` falls as soon as ``rst_n`` falls, as the AXI readies do;
- in ``shift`` and ``mbist`` both reset pins are synchronous inputs of their
  clocks (section Port budgets);
- a replay takes only the way held for it, so a ``WRITEBACK`` carries only its
  own line's bytes (row G1 of the design review);
- ``CTRL`` bit 2, ``ITOM_OFF``, makes full lines ask for ownership with
  ``RDOWN`` in place of ``ITOM`` (IOCA interface note, section Full lines and
  ``ITOM_OFF``). It is clear after the main reset.

Views
-----

``make views`` writes the hand-off views from the routed database into
``build/ioca/handoff/``. Each timing view is written in a session of its own
corner and mode.

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``ioca.lef``
     - abstract: outline, pins, and obstructions on M1 to M9 but for a notch
       round each signal pin and the power pins
   * - ``ioca.v``
     - netlist with the scan chains
   * - ``ioca_func_SS.lib`` to ``ioca_mbist_FF.lib``
     - timing models, one for each mode and corner
   * - ``ioca_SS.spef``, ``ioca_TT.spef``, ``ioca_FF.spef``
     - the sign-off command's extraction of the final layout, one file for
       each corner
   * - ``ioca_func.sdc``, ``ioca_shift.sdc``, ``ioca_mbist.sdc``
     - block constraints of each mode
   * - ``ioca.gds``
     - layout, with the kit's cells merged and the macros as empty cells

The timing models are written from constraints without the input driving
cell, because a model would count that driver into every arc. Their
clock-to-output arcs carry no derate and their setup and hold arcs do, so the
top must set the block's derates (0.95 and 1.05) to read the block's figures.
The test modes have models of their own, because ``test_mode`` opens the reset
synchronizers.

The SPEF files and the models come from the sign-off command's own extraction,
so that a top sees the block's wires as sign-off does. Its rules hold one width
a layer, so the clock trunk on M6 and M7, which is five times the minimum
width, is read with a minimum-width wire's resistance. In this layout the
clock's insertion delay on that extraction is within 5 ps of the flow's own
(section Clock), and the ECO stage repairs hold on the sign-off extraction. ``make check_views`` and ``make
check_placement`` check the models and the abstract (the run record "Hand-off
views").

Outline and placement
---------------------

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - die
     - 231.12 x 155.52 um, origin at its south-west corner
   * - core
     - 226.80 x 151.20 um, from (2.16, 2.16) um
   * - orientation
     - R0 (north up), the only one built and checked
   * - macros
     - 12, all inside the core, each with a 1.08 um halo of its own
   * - placed utilization
     - 59.2% of the core with macros and taps (20,315 um2, OpenROAD's
       ``report_design_area`` on the ECO stage's DEF)

The clock pin, the pin sides and the bump grid below all assume R0. A
mirrored copy was not built, and its bumps and clock entry would move.

The block needs no halo from the top. Its rows stop at the core edge, so the
2.16 um ring between core and die holds only pin stubs and supply straps. The
top's cells must stay outside the die.

Every output was timed into 4 fF, which is one port buffer (0.6 fF) over up
to 20 um of M4 and M5, and every input, the clocks included, from a BUFx4. We
therefore expect the top to place a buffer within about 20 um of each pin and
to drive no pin harder than drive 8.

Routing over the block
~~~~~~~~~~~~~~~~~~~~~~

The top must not route over the block on any layer. Signals and clocks use M1
to M7 (sign-off ``routing``, top layer M7), the core straps take part of M5 to
M7, and M8 and M9 are fields of power straps over the whole die (see
below). The block offers no feedthrough.

Pins
----

Every signal pin lies on the die edge: APB, test, resets and both clocks on
the west edge, AXI on the south edge and the fabric on the north edge. The east
edge has none. West pins are on M4, and south and north pins alternate between
M5 and M7. The AXI W lanes and fabric data lanes sit under and over their own
byte-lane slice (bits 127:0 to the west, 255:128 to the east), and the AW, B
and other fabric channels between the slices.

The pin placer chose the order of the bits within each group. The last
column gives "rising" where the bit number rises from south to north or from
west to east, "falling" for the reverse and "placer" otherwise.
``doc/ioca_pins.csv`` gives the place of every signal pin and its rank along
its edge, and ``ioca.lef`` the shapes. Positions are in um from the die's
south-west corner, along the edge.

The table and the list are generated from the routed DEF by ``make
pin_table`` (``scripts/pin_table.py``), and ``make check_pin_table`` fails when
they differ from the DEF. This table came from the ECO stage's DEF of
``04252fc``. Up to release 1.1 the pin placer placed the pins within their
groups anew for each netlist: against release 1.0, every pin keeps its edge,
layer and group, and 1,075 of the 1,199 moved within their group. A top built
on release 1.0 must take this abstract and table. The whole run of release
1.2 placed every pin from it, and ``make check_pin_table`` passes on that
run's DEF.

After release 1.1 the pins are held where ``doc/ioca_pins.csv`` puts them. The
floorplan stage places every signal pin at the position, layer and edge of its
row, with the shapes that the pin placer gave release 1.1, and ``clk`` where it
stood before, which its row must match. The stage stops and names the pin when
a port of the netlist has no row, when a row names no port, and when a row
leaves the edge or the span of the port's group or does not reach the die edge.
From release 1.3 it also stops on a row off its layer's tracks and on two rows
of one edge and layer less than two tracks apart, naming both pins. A new or
renamed port therefore needs a row written by hand, on a free track of its
group's edge, and ``make pin_table`` renews the ranks after the next routed
run. The stage reads only the columns that place a pin, so new ranks alone do
not run the layout again. ``make floorplan_pins_bad`` keeps a table with one
fault of each kind, which the stage must refuse.

.. Pin table generated by scripts/pin_table.py from the routed DEF. Do not edit by hand.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - direction
     - layers
     - from (um)
     - to (um)
     - count
     - bit order
   * - west
     - ``clk``
     - input
     - M4
     - 3.180
     - 3.180
     - 1
     -
   * - west
     - ``scan_in[15:0]``
     - input
     - M4
     - 8.220
     - 9.660
     - 16
     - placer
   * - west
     - ``apb_pwdata[31:18], [9:2]``
     - input
     - M4
     - 9.756
     - 11.772
     - 22
     - placer
   * - west
     - ``mbist_start``
     - input
     - M4
     - 61.596
     - 61.596
     - 1
     -
   * - west
     - ``rst_n``
     - input
     - M4
     - 62.076
     - 62.076
     - 1
     -
   * - west
     - ``test_mode``
     - input
     - M4
     - 62.460
     - 62.460
     - 1
     -
   * - west
     - ``apb_rst_n``
     - input
     - M4
     - 62.556
     - 62.556
     - 1
     -
   * - west
     - ``apb_pready``
     - output
     - M4
     - 63.132
     - 63.132
     - 1
     -
   * - west
     - ``apb_pslverr``
     - output
     - M4
     - 63.228
     - 63.228
     - 1
     -
   * - west
     - ``apb_penable``
     - input
     - M4
     - 63.324
     - 63.324
     - 1
     -
   * - west
     - ``apb_psel``
     - input
     - M4
     - 63.420
     - 63.420
     - 1
     -
   * - west
     - ``apb_paddr[11:0]``
     - input
     - M4
     - 63.516
     - 64.956
     - 12
     - placer
   * - west
     - ``apb_pwdata[1:0]``
     - input
     - M4
     - 63.708
     - 63.804
     - 2
     - falling
   * - west
     - ``apb_pwrite``
     - input
     - M4
     - 64.092
     - 64.092
     - 1
     -
   * - west
     - ``apb_prdata[31:0]``
     - output
     - M4
     - 64.860
     - 73.980
     - 32
     - placer
   * - west
     - ``apb_clk``
     - input
     - M4
     - 67.836
     - 67.836
     - 1
     -
   * - west
     - ``mbist_fail``
     - output
     - M4
     - 69.852
     - 69.852
     - 1
     -
   * - west
     - ``mbist_done``
     - output
     - M4
     - 74.076
     - 74.076
     - 1
     -
   * - west
     - ``scan_out[15:0]``
     - output
     - M4
     - 79.260
     - 84.732
     - 16
     - placer
   * - west
     - ``scan_en``
     - input
     - M4
     - 83.772
     - 83.772
     - 1
     -
   * - west
     - ``apb_pwdata[17:10]``
     - input
     - M4
     - 150.684
     - 151.356
     - 8
     - falling
   * - south
     - ``axi_wdata[63:0]``
     - input
     - M5, M7
     - 43.452
     - 47.100
     - 64
     - placer
   * - south
     - ``axi_wdata[127:64]``
     - input
     - M5, M7
     - 59.472
     - 63.132
     - 64
     - placer
   * - south
     - ``axi_wstrb[15:0]``
     - input
     - M5, M7
     - 84.924
     - 85.712
     - 16
     - placer
   * - south
     - ``axi_bid[7:0]``
     - output
     - M5, M7
     - 86.076
     - 86.460
     - 8
     - rising
   * - south
     - ``axi_bready``
     - input
     - M7
     - 86.480
     - 86.480
     - 1
     -
   * - south
     - ``axi_bresp[1:0]``
     - output
     - M5, M7
     - 86.556
     - 86.608
     - 2
     - rising
   * - south
     - ``axi_bvalid``
     - output
     - M5
     - 86.652
     - 86.652
     - 1
     -
   * - south
     - ``axi_wready``
     - output
     - M5
     - 129.756
     - 129.756
     - 1
     -
   * - south
     - ``axi_wvalid``
     - input
     - M5
     - 131.964
     - 131.964
     - 1
     -
   * - south
     - ``axi_awvalid``
     - input
     - M7
     - 134.352
     - 134.352
     - 1
     -
   * - south
     - ``axi_awready``
     - output
     - M5
     - 134.364
     - 134.364
     - 1
     -
   * - south
     - ``axi_awsize[2:0]``
     - input
     - M5, M7
     - 136.668
     - 138.492
     - 3
     - rising
   * - south
     - ``axi_awaddr[51:0]``
     - input
     - M5, M7
     - 136.860
     - 163.452
     - 52
     - placer
   * - south
     - ``axi_awburst[1:0]``
     - input
     - M7
     - 138.448
     - 139.344
     - 2
     - rising
   * - south
     - ``axi_awid[7:0]``
     - input
     - M5, M7
     - 139.856
     - 141.392
     - 8
     - placer
   * - south
     - ``axi_awlen[7:0]``
     - input
     - M5, M7
     - 142.332
     - 146.172
     - 8
     - placer
   * - south
     - ``axi_wlast``
     - input
     - M7
     - 165.456
     - 165.456
     - 1
     -
   * - south
     - ``axi_wstrb[31:16]``
     - input
     - M5, M7
     - 165.840
     - 166.620
     - 16
     - rising
   * - south
     - ``axi_wdata[191:128]``
     - input
     - M5, M7
     - 186.448
     - 190.032
     - 64
     - placer
   * - south
     - ``axi_wdata[255:192]``
     - input
     - M5, M7
     - 202.044
     - 205.776
     - 64
     - placer
   * - north
     - ``fab_dat_out_data[127:0]``
     - output
     - M5, M7
     - 46.160
     - 66.396
     - 128
     - placer
   * - north
     - ``fab_dat_in_data[127:0]``
     - input
     - M5, M7
     - 46.332
     - 63.568
     - 128
     - placer
   * - north
     - ``fab_dat_out_be[15:0]``
     - output
     - M5, M7
     - 68.432
     - 69.276
     - 16
     - placer
   * - north
     - ``fab_dat_in_beat``
     - input
     - M5
     - 86.076
     - 86.076
     - 1
     -
   * - north
     - ``fab_dat_in_credit``
     - output
     - M7
     - 86.096
     - 86.096
     - 1
     -
   * - north
     - ``fab_dat_out_credit``
     - input
     - M5
     - 86.172
     - 86.172
     - 1
     -
   * - north
     - ``fab_link_up``
     - output
     - M7
     - 86.224
     - 86.224
     - 1
     -
   * - north
     - ``fab_req_credit``
     - input
     - M5
     - 86.268
     - 86.268
     - 1
     -
   * - north
     - ``fab_req_opcode[2:0]``
     - output
     - M5, M7
     - 86.352
     - 87.708
     - 3
     - placer
   * - north
     - ``fab_req_txn[5:0]``
     - output
     - M5, M7
     - 86.364
     - 87.632
     - 6
     - placer
   * - north
     - ``fab_rsp_in_credit``
     - output
     - M5
     - 86.556
     - 86.556
     - 1
     -
   * - north
     - ``fab_rsp_in_opcode[1:0]``
     - input
     - M5, M7
     - 86.608
     - 86.652
     - 2
     - rising
   * - north
     - ``fab_rsp_in_txn[5:0]``
     - input
     - M5, M7
     - 86.736
     - 87.120
     - 6
     - rising
   * - north
     - ``fab_dat_in_valid``
     - input
     - M5
     - 86.940
     - 86.940
     - 1
     -
   * - north
     - ``fab_rsp_in_valid``
     - input
     - M5
     - 87.132
     - 87.132
     - 1
     -
   * - north
     - ``fab_dat_in_txn[4]``
     - input
     - M5
     - 87.228
     - 87.228
     - 1
     -
   * - north
     - ``fab_rsp_out_credit``
     - input
     - M7
     - 87.248
     - 87.248
     - 1
     -
   * - north
     - ``fab_link_ack``
     - input
     - M5
     - 87.324
     - 87.324
     - 1
     -
   * - north
     - ``fab_snp_credit``
     - output
     - M7
     - 87.504
     - 87.504
     - 1
     -
   * - north
     - ``fab_req_valid``
     - output
     - M5
     - 87.612
     - 87.612
     - 1
     -
   * - north
     - ``fab_rsp_out_id[5:0]``
     - output
     - M5, M7
     - 87.760
     - 88.284
     - 6
     - placer
   * - north
     - ``fab_rsp_out_valid``
     - output
     - M5
     - 88.092
     - 88.092
     - 1
     -
   * - north
     - ``fab_dat_out_beat``
     - output
     - M7
     - 88.144
     - 88.144
     - 1
     -
   * - north
     - ``fab_dat_out_valid``
     - output
     - M7
     - 88.272
     - 88.272
     - 1
     -
   * - north
     - ``fab_rsp_out_opcode[2:0]``
     - output
     - M5, M7
     - 88.380
     - 88.528
     - 3
     - falling
   * - north
     - ``fab_dat_out_snp``
     - output
     - M5
     - 88.572
     - 88.572
     - 1
     -
   * - north
     - ``fab_dat_out_id[5:0]``
     - output
     - M5, M7
     - 88.860
     - 89.148
     - 6
     - placer
   * - north
     - ``fab_snp_valid``
     - input
     - M5
     - 89.628
     - 89.628
     - 1
     -
   * - north
     - ``fab_dat_in_txn[0]``
     - input
     - M7
     - 103.120
     - 103.120
     - 1
     -
   * - north
     - ``fab_req_addr[45:0]``
     - output
     - M5, M7
     - 107.004
     - 153.756
     - 46
     - placer
   * - north
     - ``fab_snp_addr[45:0]``
     - input
     - M5, M7
     - 109.500
     - 134.940
     - 46
     - placer
   * - north
     - ``fab_snp_id[5:0]``
     - input
     - M5, M7
     - 109.520
     - 110.556
     - 6
     - placer
   * - north
     - ``fab_snp_opcode[1:0]``
     - input
     - M5, M7
     - 112.720
     - 112.764
     - 2
     - rising
   * - north
     - ``fab_dat_in_txn[5], [3:1]``
     - input
     - M5, M7
     - 115.452
     - 121.808
     - 4
     - placer
   * - north
     - ``fab_dat_out_be[31:16]``
     - output
     - M5, M7
     - 182.268
     - 183.120
     - 16
     - rising
   * - north
     - ``fab_dat_in_data[255:128]``
     - input
     - M5, M7
     - 184.860
     - 202.428
     - 128
     - placer
   * - north
     - ``fab_dat_out_data[255:128]``
     - output
     - M5, M7
     - 187.164
     - 204.540
     - 128
     - placer

.. End of the generated pin table.

Power
-----

Grid
~~~~

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - straps
   * - M9
     - north to south
     - 1.8 um, a VDD and a VSS strap every 6.25 um, over the whole die; the
       pieces under the pads of their own net are the block's supply pins
   * - M8
     - east to west
     - the same as M9
   * - M7
     - north to south
     - 0.544 um every 21.6 um; over the register files and payload RAMs,
       every 4.32 um
   * - M6
     - east to west
     - 0.288 um every 5.4 um; over the register files and payload RAMs,
       every 3.07 um
   * - M5
     - north to south
     - 0.12 um every 5.4 um; over the register files and payload RAMs,
       every 2.16 um
   * - M1, M2
     - east to west
     - the row rails

A VDD strap is centred on every bump column (M9) and bump row (M8), and each
VSS strap lies 3.125 um east or north of a VDD strap.

Bumps
~~~~~

The block expects the bridge's bumps on a 50 um pitch, centred on the die,
with VDD and VSS in a checkerboard and every 16 um pad inside the die. That
gives five columns and three rows, 8 VDD and 7 VSS bumps. Each pad covers
three M9 straps of its own net (VDD) or two (VSS). We assume the bridge aligns
its bump array to the block in this way.

.. list-table::
   :header-rows: 1

   * - row y (um)
     - x 15.56
     - x 65.56
     - x 115.56
     - x 165.56
     - x 215.56
   * - 127.76
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
   * - 77.76
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
   * - 27.76
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD

Sign-off feeds each net at the M9 straps of that net under each pad, at three
points along each strap (72 VDD points and 42 VSS points). The points are
generated from the floorplan by ``scripts/bump_sources.py``, and ``make
check_floorplan`` fails if the sign-off configuration does not hold exactly
those points.

Static IR drop
~~~~~~~~~~~~~~

The sign-off ``ir`` check solves the static drop of each supply net with ideal
supplies at the bump points above, from the power of every instance in one
bench run. The specification's limit is 3% of the supply at 1.25 times
full-load power. The check states its drop at the power of its own run, so the
limit is set to 2.4% at full-load power. Every current in the model then grows
by the same factor, and a static drop is linear in the current, so the drop at
1.25 times is exactly 1.25 times the full-load drop.

.. list-table::
   :header-rows: 1

   * - run
     - power (sequential, combinational, clock, macros)
     - VDD drop
     - VSS drop
     - source
   * - ``test=workload``, sustained window
     - 74.32 mW (6.01, 6.99, 3.36, 57.96)
     - 1.67% (11.7 mV)
     - 1.57% (11.0 mV)
     - ``make workload_ir``
   * - the same at 1.25 times
     - 92.91 mW
     - 2.09%
     - 1.96%
     - scaled
   * - ``test=workload``, whole run
     - 64.43 mW (4.84, 5.54, 2.84, 51.20)
     - 1.47% (10.3 mV)
     - 1.33% (9.3 mV)
     - sign-off ``power``, ``ir``
   * - ``test=quarter``, sustained window
     - 40.44 mW (1.79, 2.37, 1.65, 34.62)
     - 1.02% (7.1 mV)
     - 0.89% (6.2 mV)
     - ``make workload_ir``
   * - ``test=idle``, sustained window
     - 27.42 mW (0.06, 0.10, 0.21, 27.05)
     - 0.79% (5.5 mV)
     - 0.68% (4.8 mV)
     - ``make workload_ir``

Every row comes from the layout of the whole run of release 1.5.
The sign-off command's power, at TT, counts the macros as their Liberty and
the stated currents give them, so the macro column is an estimate. The
project's own power check gives the standard cells of the same runs as 16.34,
5.84 and 0.37 mW. The worst VDD point is the payload RAM at the north edge
(``u_tracker.u_payload0``) at full load, and the worst VSS point the register
file BB3 (``u_beat_buffer.g_file[3]``).

With every macro clock now gated by its enable, the macros' power follows
their accesses (58.0 mW at full load, 34.6 mW at quarter load), and the drop
with it.

We read the 3% as the budget from the bump pad to the cells. The block's
figures start at ideal bumps, so they are its own share: 2.09% of the supply at
1.25 times full load over the sustained window (1.84% from the whole run).
That leaves 0.91% (6.4 mV at 0.7 V) for whatever the top puts between its bumps and
the block's M9, such as the bump's via stack or a redistribution layer. The
specification gives the 3% as one figure, so this split must be agreed with
the bridge's owner. The figures hold only with every bump of the grid above
present and connected.

Clock
-----

``clk`` enters on M4 at (0.042, 3.18) um, at the south-west corner, where the root
clock gate and the driver of the always-on input stage sit beside the pin. A
trunk on M6 and M7 runs to a tap at the centre of the registers, and each
branch gate sits at the centre of its own registers. ``apb_clk`` enters on
the west edge at y = 69.47 um.

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
     - run
   * - ``clk`` insertion delay, latest sink
     - 337.0 ps
     - 253.3 ps
     - 208.7 ps
     - ``make checks``
   * - ``clk`` skew, registers and macros
     - 63.1 ps
     - 50.9 ps
     - 46.5 ps
     - ``make checks``
   * - ``clk`` insertion delay, on the sign-off extraction
     - 336.8 ps
     - 256.2 ps
     - 213.0 ps
     - clock check on the hand-off SPEF
   * - ``clk`` skew, on the sign-off extraction
     - 62.3 ps
     - 50.6 ps
     - 46.0 ps
     - clock check on the hand-off SPEF
   * - ``clk`` mean arrival at the registers
     - 300.2 ps
     - 225.2 ps
     - 184.8 ps
     - ``make timing_record``
   * - ``clk`` mean arrival at the 1,317 port registers
     - 299.4 ps
     - 227.5 ps
     - 188.7 ps
     - sign-off ``clocks``
   * - ``clk`` spread of the port registers about their mean
     - 30.5 ps
     - 23.4 ps
     - 20.3 ps
     - sign-off ``clocks``
   * - ``apb_clk`` mean arrival at the 42 port registers
     - 45.3 ps
     - 34.0 ps
     - 28.2 ps
     - sign-off ``clocks``

The project's clock check times the tree alone on extracted wires, without
derates. ``make checks`` runs it on the flow's own extraction, where the
latest sink is an AXI strobe register at every corner. The rows on the sign-off extraction come from the same check given the
hand-off SPEF (``scripts/clock_tree_handoff.sh`` after ``make views``), which
the timing models also read, and are the latencies that a top sees through
the views. There too the latest sink is an AXI strobe register at every
corner. The earliest is a fabric input register at SS and the byte-valid RAM's
clock pin, which stands behind its own clock gate, at TT and FF.

Every port budget below counts from the mean clock arrival at the block's port
registers. The top's clock tree must therefore deliver ``clk`` to its own
registers on the AXI and fabric ports at the block's pin arrival plus that
mean (299.4 ps at SS, 188.7 ps at FF), and likewise ``apb_clk`` plus 45.3 ps.
Any offset from that arrival comes out of the budgets. The timing models hold
the block's own latency, so a top timed with them sees the same arrivals.

Hold inside the block passes by 16.2 ps at FF in every mode (29.5 ps at SS,
24.4 ps at TT), on the sign-off command's extraction. A top timed flat, with
the block's netlist and parasitics, can read hold inside the block a few ps
worse than the block alone, since its clock then arrives through the top's
tree and the pin's own wire. Such a top must keep that within the 16.2 ps, or
time the block through its models.

Port budgets
------------

The budgets are those of the sign-off limits and ``constraints/common.sdc``.
Input delays are the time outside the block, from the launching edge to the
pin. Output delays are the time that the top needs after the pin, its own
setup included. Every minimum is 0. An input may therefore change from the
edge on, and at an output the top's registers may need no hold time beyond
the edge.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input delay, max
     - output delay, max
     - modes
   * - ``axi_*``
     - ``clk``
     - 400 ps
     - 400 ps
     - all
   * - ``fab_*``
     - ``clk``
     - 590 ps
     - 560 ps
     - all
   * - ``apb_p*``
     - ``apb_clk``
     - 4.0 ns
     - 4.0 ns
     - all
   * - ``test_mode``, ``scan_en``, ``scan_in[15:1]``
     - ``clk``
     - 40% of the period
     -
     - all
   * - ``scan_out[15:1]``, ``mbist_done``, ``mbist_fail``
     - ``clk``
     -
     - 40% of the period
     - all
   * - ``scan_in[0]``, ``scan_out[0]``
     - ``apb_clk``
     - 4.0 ns
     - 4.0 ns
     - all
   * - ``rst_n``
     - ``clk``
     - 50 ps
     -
     - ``shift``, ``mbist``
   * - ``apb_rst_n``
     - ``apb_clk``
     - 50 ps
     -
     - ``shift``, ``mbist``

``clk`` runs at 1.111 ns in ``func`` and ``mbist`` and at 10 ns in ``shift``,
and ``apb_clk`` at 10 ns in every mode. The two clocks are asynchronous.

``mbist_start`` is asynchronous in every mode, and so are ``rst_n`` and
``apb_rst_n`` in ``func``. Each enters through its own two-flop synchronizer,
and its wire from the pin to the first stage is bounded to 1.111 ns with no
hold check, so in ``func`` the top needs no timing relation between these pins
and either clock. While ``test_mode`` is high the reset synchronizers are
bypassed, and each reset pin is a synchronous reset input of every register of
its domain. In ``shift`` and ``mbist`` the top must therefore drive ``rst_n``
from ``clk`` and ``apb_rst_n`` from ``apb_clk``, each settled at the pin within
50 ps of the mean clock arrival at the block's registers (the table above).
The budget is small because the main reset also opens the root clock gate,
which is clocked at the clock pin, about 300 ps ahead of that mean arrival.
The top therefore launches ``rst_n`` from a register clocked early enough for
its clock-to-output and wire delay to end within those 50 ps. The main reset
also gates the AXI readies, ``axi_bvalid``, the fabric credit returns and
``fab_link_up`` directly, and in these modes it reaches those outputs within
their output budgets.

Resets and the first cycles
---------------------------

.. list-table::
   :header-rows: 1

   * - event
     - block
     - top
   * - ``rst_n`` asserted alone
     - Destructive. Every retained line and all work in flight are lost,
       ``fab_link_up`` falls at once, AXI takes nothing, and APB accesses to
       main-domain registers end with PSLVERR.
     - Keeps ``clk`` running. Resets the root port's AXI master with the same
       ``rst_n``. Drains the agent first (``CTRL.DRAIN``) if its dirty lines
       must be kept.
   * - ``rst_n`` released
     - After the synchronizer the agent clears its tag RAM (64 cycles), waits
       for ``fab_link_ack`` low and raises ``fab_link_up``. From the first
       cycle in which both are high it returns its full inbound credits, one
       pulse a cycle on each channel, starts its outbound credits at zero and
       accepts AXI.
     - The home drops every message and directory entry of the agent and
       lowers ``fab_link_ack`` only when no message to the agent is in flight.
   * - ``apb_rst_n`` alone
     - Clears the APB side, including a transfer in progress. Traffic runs on,
       and the main-domain registers keep their values.
     - None.
   * - first cycle after either reset ends
     - An access on the other interface completes normally.
     -

No control output is unknown after reset in either clock domain (``make
checks``, four-state simulation of the routed netlist). With ``test_mode``
high the reset synchronizers are bypassed, so the resets reach the flops
directly and are timed as synchronous inputs (section Port budgets).

Test
----

.. list-table::
   :header-rows: 1

   * - pin
     - use
   * - ``test_mode``
     - 1 in scan and MBIST; bypasses the reset synchronizers
   * - ``scan_en``
     - 1 while the chains shift
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - chain inputs and outputs
   * - ``mbist_start``
     - asynchronous; a rising edge while ``test_mode`` is high starts MBIST
   * - ``mbist_done``
     - high from the end of an MBIST run until the next start or reset
   * - ``mbist_fail``
     - valid with ``mbist_done``: some macro failed

Scan shifts at 10 ns on both clocks (``shift`` mode, ``test_mode`` and
``scan_en`` high). Capture is launch-on-capture at speed and is timed by
``func``. The chains are stitched by location after placement, so they exist
only in the netlist (``ioca.v``). In the RTL ``scan_in`` is unread and
``scan_out`` is low.

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - flops
     - ``scan_out`` gives ``scan_in``
   * - 0
     - ``apb_clk``
     - 44
     - as shifted in
   * - 1, 2, 7
     - ``clk``
     - 910, 914, 910
     - as shifted in
   * - 3 to 6, 8 to 15
     - ``clk``
     - 911 each
     - inverted

Chain 0 holds the APB domain, so no chain changes clock. All 16 chains
shifted whole in the bench on the routed netlist, 13,710 flops in all (``make
checks``). The scan flops have only an inverting output, so some chains
invert.

MBIST runs March C- over all twelve macros, the register files through both
ports. It can be started from the pins or from APB. From APB, software sets
``CTRL.DRAIN`` (bit 0 at 0x004), waits for ``STATUS.DRAINED`` (bit 1 at
0x008), and then writes 0x3 to ``CTRL``, which keeps ``DRAIN`` and sets
``MBIST_START``. ``STATUS`` then
gives ``MBIST_BUSY`` (bit 2), ``MBIST_DONE`` (bit 3), ``MBIST_FAIL`` (bit 4)
and the first failing macro in ``MBIST_MACRO`` (bits 11:8). A run took 17,491
cycles from APB and about 17,300 from the pins, with all 12 macros tested and
no failure (``make checks``). MBIST overwrites every macro, and the agent
answers every snoop with ``RSP_I`` while it runs and during the 64-cycle tag
clear that follows. Its paths to the macros are timed at 900 MHz in ``mbist``
mode.

Estimates
---------

The kit gives the SRAM macros a typical timing view only, and the
specification gives their power as a stated current. These figures rest on
them and are estimates:

- Timing through the macros, with 10% derates each way on their own delays in
  every mode and corner. That includes the timing models' arcs that pass a
  macro, and the skew, whose earliest sink is a macro clock pin.
- Macro power, taken as the kit's Liberty power plus 3.0 mW for each
  ``fakeram_256x128`` and ``fakeram7_64x256`` and 1.5 mW for each other macro,
  whatever the macro does.
- Total power and the static IR drop, in which the macros are most of the
  current.
