==========================
Hand-off views: checks V1
==========================

The hand-off views of the last full sign-off run (SO3, commit 471560a) were
checked by ``make views-check`` (run V1) on the layout, views and aged Liberty
that SO3 left, without running the layout again. The checks read the LEF
abstract into the layout tool with the kit's technology LEF, time the SS_aged
and FF Liberty views against the flat layout in OpenSTA, read the GDS in
KLayout, compare the netlist and SPEF with what sign-off timed, and rebuild
the aged corners from the installed kit.

1 Results
=========

Table 1 gives each check with its figure. The Liberty figures are slack or
arrival of the view minus that of the flat layout for the same sample port.

.. list-table:: Table 1. View checks of V1
   :header-rows: 1
   :widths: 16 40 10 34

   * - View
     - Check
     - Result
     - Figure
   * - LEF (SO3)
     - size equals the die, pins on their edge and layer, M1 to M7 blocked, VDD and VSS on M9 under the bumps
     - fail
     - M7 blocked over 17.4% of the die, M5 54.2%, M3 77.5%
   * - LEF (fixed)
     - the same, after the abstract was written again
     - pass
     - 296.892 x 149.580 um, 299 west and 279 east on M4, 153 south on M5, M1 to M7 100%, 54 of 54 bump points per rail
   * - Liberty SS_aged
     - 18 inputs and outputs against flat timing
     - fail
     - 34 of 36 within 5 ps optimistic and 10 ps pessimistic, cfg inputs 30 ps optimistic on setup
   * - Liberty FF
     - the same, and clock-to-output against SS_aged's
     - fail
     - 34 of 36 within, cfg inputs 30 ps optimistic on setup, clock-to-output at most 0.52 of SS_aged's
   * - Liberty (fixed)
     - SS_aged and FF again, with cfg_clk's 30 ps added to the cfg inputs' setup arcs
     - pass
     - 0 of 36 outside at either corner, largest difference 8.1 ps (SS_aged) and 5.0 ps (FF)
   * - GDS
     - every reference resolved, outline equals the die, picture
     - pass
     - 291 cells, top cell 296.892 x 149.580 um, four SRAM cells without layout
   * - Netlist
     - same instances and nets as sign-off's netlist
     - pass
     - 85,342 instances, 87,574 nets
   * - SPEF
     - a D_NET for every net of the netlist
     - pass
     - 86,997 D_NET entries, 577 nets of one connection without one
   * - Grade
     - aged corners rebuilt from the kit, equal to the build's
     - pass
     - 38 files byte for byte, cell delay and transition x 1.0500, setup unchanged

2 LEF abstract
==============

The abstract of SO3 blocked only the block's own shapes, grown until they
merged. M7, which carries the clock trunks, was blocked over 17.4% of the die,
so the chip's router could run signals over the block across the trunks::

    view_lef: obstruction on M7 covers 17.4% of the die
    view_lef: M7 is open over 36409 um2 of the die
    view_lef: FAIL (7)

The abstract is now written with every layer in use blocked over the whole die,
and only the LEF was written again from the final database of SO3. The check
then passed. Pins and supply figures were the same before and after.

3 Liberty views
===============

Each sample port is timed against core_clk at the port with no outside delay,
once in the flat layout (final netlist, SPEF of the views, SS_aged or FF
Liberty, functional constraints without the driving cell) and once with the
view inside a shell, with core_clk's uncertainty and the 5% cell OCV of the
constraints. The view's setup and hold arcs carry the 5% OCV and the aging of
their corner's Liberty (+5% on cell delays at SS_aged, none at FF). Its
clock-to-output arcs carry no OCV, and the chip's own 5% OCV on cell delays
brings them to the flat figures. Without it they were 20 to 31 ps off at
SS_aged, early and late alike. The clock uncertainty is left out of every
arc.

Table 2 gives some of the sample ports at SS_aged.

.. list-table:: Table 2. Sample ports at SS_aged (ps)
   :header-rows: 1
   :widths: 10 22 22 16 16 14

   * - Edge
     - Port
     - Measure
     - Flat
     - View
     - Difference
   * - west
     - mac_rx_tvalid
     - setup slack
     - 727.2
     - 726.8
     - -0.4
   * - west
     - mac_tx_tvalid
     - late arrival
     - 574.4
     - 574.9
     - +0.5
   * - east
     - wan_rx_valid
     - hold slack
     - -179.6
     - -185.7
     - -6.1
   * - east
     - wan_tx_valid
     - late arrival
     - 562.6
     - 563.2
     - +0.6
   * - south
     - core_rst_n
     - setup slack
     - 1057.6
     - 1057.5
     - -0.1
   * - south
     - cfg_awvalid
     - setup slack
     - 960.9
     - 990.9
     - +30.0

Every arc of the view refers to core_clk, also for the cfg ports, which the
block captures on cfg_clk. The flat layout applies cfg_clk's 60 ps setup
uncertainty to these paths, and a chip that times the view applies core_clk's
30 ps, so the view is 30 ps optimistic on setup at every cfg input, at SS_aged
and at FF alike. The view cannot carry an uncertainty of its own, so the views
rule now adds the missing 30 ps to the setup tables of every input captured on
cfg_clk (the AXI4-Lite inputs and cfg_rst_n) after the model is written. An
early source latency of -30 ps on cfg_clk in the view's session was tried first
and changed nothing, since the model ignores it. The SS_aged and FF views of
SO3's layout were written again with the step, and the check then passed at
both: the largest difference was 8.1 ps at SS_aged (within the 10 ps pessimism
limit) and 5.0 ps at FF, with 0 of 36 measures outside the limits.

The FF view came from a session with the FF Liberty alone. Its clock-to-output
is at most 0.52 of SS_aged's (mac_tx_tvalid 297.7 ps against 574.9 ps) and
within 0.3 ps of the flat FF timing, so it is a fast-corner view.

4 GDS, netlist and SPEF
=======================

The merged GDS has one top cell, wae, with 291 cells referenced. The four SRAM
masters (fakeram_256x128, fakeram_256x64, fakeram7_256x34 and fakeram7_256x32)
are empty, because the kit ships no layout for them. The check allows these
four by name and fails on any other empty cell. The top cell's outline is the
die, 296.892 x 149.580 um. The check draws ``build/checks/views/wae_gds.png``
from the GDS, with M2 to M9 shown.

The netlist view holds the same 85,342 instances and 87,574 nets as the netlist
that sign-off wrote from the layout and timed. The files differ only in the
order of the wire declarations. The SPEF has a D_NET for every net but 577, and
each of those has one connection (unused SRAM read outputs among them), so
there is no wire to annotate. The check lists them by name in its log.

5 Grade scripts
===============

The grade scripts rebuilt the 38 aged Liberty files from the installed kit into
``build/checks/views/grade``, and each equals the build's byte for byte. Table 3
gives the last entry of the first values row of the sample tables.

.. list-table:: Table 3. Sample arcs against the kit
   :header-rows: 1
   :widths: 14 28 22 12 12 12

   * - Corner
     - Cell
     - Table
     - Kit
     - Aged
     - Ratio
   * - SS_aged
     - INVx1_ASAP7_75t_R
     - cell_rise (ps)
     - 299.817
     - 314.808
     - 1.0500
   * - SS_aged
     - DFFHQNx1_ASAP7_75t_R
     - D constraint (ps)
     - 16.464
     - 16.464
     - 1.0000
   * - SS_aged
     - fakeram_256x128
     - rd_out cell_rise (ns)
     - 0.2180
     - 0.2289
     - 1.0500
   * - FF_aged
     - INVx1_ASAP7_75t_R
     - cell_rise (ps)
     - 124.057
     - 130.260
     - 1.0500

The fresh FF corner reads the kit's FF files in place, and FF_aged raises
their cell delays by 5% (the specification, section 6).

6 The views of SO4
==================

``make signoff`` runs ``make views-check`` among its own checks, so the clean
checkout of commit 0cb5ace (run SO4) built every view afresh and checked it.
All five checks passed. Table 3 gives their figures.

.. list-table:: Table 3. View checks on SO4
   :header-rows: 1
   :widths: 20 80

   * - View
     - Result
   * - LEF
     - 296.892 x 149.580 um, equal to the die. 299 pins west and 279 east on
       M4, 152 and core_clk south on M5. M1 to M7 blocked over 100% of the
       die. 54 of 54 bump points per rail on the M9 VDD and VSS shapes
   * - Liberty
     - 0 of 36 measures outside the limits at SS_aged (largest difference
       6.6 ps) and at FF (5.3 ps). FF's clock-to-output at most 0.52 of
       SS_aged's
   * - GDS
     - 310 cells referenced, top cell box equal to the die, the four SRAM
       masters without layout as listed
   * - Netlist and SPEF
     - 88,622 instances and 90,820 nets, as in the netlist that sign-off
       timed. 90,307 D_NET entries, and the 513 nets without one each have
       a single connection
   * - Grade
     - the aged Liberty rebuilt from the kit equals the build's, with cell
       delays 1.05 times the kit's at SS_aged and FF_aged

7 Checks seen to fail
=====================

Each check was run once on a bad input and failed:

- LEF: the abstract of SO3 itself (M1 to M7 not blocked over the die).
- Liberty: the SS_aged view given as the FF view, which is the view that a
  session with both corners loaded writes. 35 of 36 measures were outside
  the limits, the largest by 325.4 ps, and the clock-to-output ratio was 1.00.
- GDS: a copy with the shapes of INVx1_ASAP7_75t_R removed (``cell
  INVx1_ASAP7_75t_R is empty or missing``).
- SPEF: the first 50 MB of the SPEF (29,191 nets without a D_NET).
- Grade: an aging factor of 1.04 given to the comparison (six sample tables
  off).

8 Not checked
=============

Only the SS_aged and FF Liberty views were compared with flat timing, at 18
sample ports and in the functional mode. TT and FF_aged, the shift mode, and
the views' slew, capacitance and power were not compared. The pessimism limit
of 10 ps was set after the first comparison. The LEF was not read into a chip
floorplan or routed to. Pin access under the blocked layers relies on the
router taking a pin shape inside an obstruction of its own layer. The GDS was
not run through DRC or LVS here (sign-off did that on SO3), and the empty SRAM
cells must be filled with the memories' own layouts at the chip. The SDC view
was not checked beyond being read by the timing check.
