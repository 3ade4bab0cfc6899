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
All five checks passed. Table 4 gives their figures.

.. list-table:: Table 4. View checks on SO4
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

7 SDC of each mode (V3)
=======================

The SDC folder of the release views held copies of ``wae_func.sdc``,
``wae_flow.sdc`` and ``wae_electrical.sdc`` with the driving cells taken out.
``wae_flow.sdc`` sources ``/opt/signoff/sdc.tcl`` from the sign-off install for
``at_mean_arrival``, which the chip does not have, and the scan shift mode was
not handed off at all. ``make views`` now writes ``sdc/wae_func.sdc`` and
``sdc/wae_shift.sdc`` from the final database, each in a session of its own
with SS_aged, FF and FF_aged loaded and the routed SPEF read, the mode's
constraints read again with the tree built, then ``write_sdc``. The writer names
each library cell by library, and the aged libraries carry names of their own,
so the step keeps the cell name alone and each line once. It also puts the
comment that stands above each case analysis and above the cfg_clk definition
in the constraints back above the written line. The Liberty views are now
written from the functional SDC view without its driving-cell lines, and all
four came out byte for byte equal to the release's.

Run V3 rebuilt the views from the final database of release 1.0 (the layout of
SO4 and SO5, 88,610 cells) in the kept build folder, without running the layout
again. Table 5 gives what the two files hold. Every command and value equals
what sign-off read from the constraints in the same mode at TT (its
``effective.sdc``), once units, library names and the reference pin are set
aside: 2,214 commands in the functional mode and 2,209 in shift, none on one
side only. Sign-off picks a reference register for each corner, and the views one
for every corner.

.. list-table:: Table 5. Content of the SDC views of V3
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - wae_func.sdc
     - wae_shift.sdc
   * - Clocks
     - core_clk 1,000 ps, cfg_clk generated on the divider gate's output
     - core_clk 10,000 ps
   * - Uncertainty, setup / hold
     - 30 / 10 ps core_clk, 60 / 10 ps cfg_clk
     - 30 / 10 ps
   * - Case analysis
     - scan_en and test_mode 0
     - scan_en and test_mode 1
   * - Port delays
     - 1,460, with a reference pin on each
     - 1,460, with a reference pin on each
   * - Loads and driving cells
     - 349 outputs (140 at 10 fF), 382 inputs
     - the same
   * - Derates and slew limits
     - 0.95 / 1.05, SRAMs 0.90 / 1.10, 100 ps and 70 ps on clocks
     - the same

``make views-check`` has one item for each mode. It reads the mode's file alone
with ``wae.v``, ``wae.spef`` and the kit's TT Liberty in a fresh OpenSTA
session. It fails on a command that reads a file or names an absolute path, on
any warning or error while the file is read (an object not found among them),
on a missing file, on no clock, and on anything that ``check_setup`` reports:
unconstrained endpoints, unclocked registers, ports without a delay, loops and
generated clocks. On V3's views the functional item passed::

    view_sdc: func 0 warnings while reading wae_func.sdc
    view_sdc: func clock core_clk, period 1000.0, at core_clk
    view_sdc: func generated clock cfg_clk, period 2000.0, at u_clocks.u_cfg_gate.u_icg/GCLK
    view_sdc: func PASS

and the shift item failed::

    view_sdc: shift 0 warnings while reading wae_shift.sdc
    view_sdc: shift Warning: There are 7636 unconstrained endpoints.
    view_sdc: shift check_setup is not clean
    view_sdc: shift FAIL (2)

The kit's clock-gate cells give the CLK to GCLK fall arc under
``(ENA) + (!ENA * SE)`` beside an arc for both edges with no condition. With
test_mode held high the condition is true, so the timer drops the other arc and
no rising edge passes a gate. With that condition removed from the three SEQ
Liberty files, as in the copies that sign-off reads, the same item passed with
0 unconstrained endpoints. The integration notes (section 2.4) tell the chip
to read the cells that way, and both items now read them so:
``scripts/icg_shift_liberty.py`` writes copies of the TT SEQ files with the
condition taken off every ICG cell (50 lines a file), and the items read those.
On V3's views both then passed::

    view_sdc: shift PASS
    view_sdc: func PASS

The functional item was run once on the copy of ``wae_flow.sdc`` from the
release views, given as the mode's file beside the copy of
``wae_electrical.sdc`` (``make view-check-sdc-func CHECK_VIEWS=...`` on a folder
holding them and links to the view netlist and SPEF). It failed, although the
file read without a warning there, because this machine has the sign-off
install::

    view_sdc: func line 25 runs source: source [file join [file dirname [info script]] wae_electrical.sdc]
    view_sdc: func line 32 runs source: source /opt/signoff/sdc.tcl
    view_sdc: func line 32 names an absolute path: source /opt/signoff/sdc.tcl
    view_sdc: func FAIL (4)

The release folder's own ``wae_func.sdc`` failed the same way (line 10 sources
``wae_flow.sdc``). A copy of the new functional view with the cfg_clk pin
renamed to a hierarchical name (``u_clocks/u_cfg_gate/GCLK``) failed on ``pin
not found``, where the read stopped and left 17,597 endpoints unconstrained.

``make view-port-reference`` measured the mean clock arrival that the budgets
count from, in one session for each corner on the view netlist and SPEF, with
the constraints and the sign-off install's ``mean_clock_arrival``, and the early
and late arrival at the reference registers that the functional view names::

    port_reference: SS_aged cfg_clk mean 278.1 ps, u_control.req_addr_q[15]$_DFFE_PP_/CLK early 256.1 late 299.3 midway 277.7 ps
    port_reference: SS_aged core_clk mean 284.2 ps, u_splitter.ctx_aborted_q[168]$_SDFFE_PP0P_/CLK early 261.7 late 306.7 midway 284.2 ps
    port_reference: TT cfg_clk mean 194.5 ps, u_control.req_addr_q[15]$_DFFE_PP_/CLK early 180.0 late 209.3 midway 194.6 ps
    port_reference: TT core_clk mean 198.6 ps, u_splitter.ctx_aborted_q[168]$_SDFFE_PP0P_/CLK early 183.4 late 213.9 midway 198.6 ps
    port_reference: FF cfg_clk mean 155.7 ps, u_control.req_addr_q[15]$_DFFE_PP_/CLK early 144.6 late 167.4 midway 156.0 ps
    port_reference: FF core_clk mean 158.8 ps, u_splitter.ctx_aborted_q[168]$_SDFFE_PP0P_/CLK early 147.2 late 170.5 midway 158.8 ps
    port_reference: FF_aged cfg_clk mean 163.8 ps, u_control.req_addr_q[15]$_DFFE_PP_/CLK early 152.1 late 176.1 midway 164.1 ps
    port_reference: FF_aged core_clk mean 167.0 ps, u_splitter.ctx_aborted_q[168]$_SDFFE_PP0P_/CLK early 154.7 late 179.3 midway 167.0 ps

In a timer session on the functional view alone, an input's setup path at TT
starts 213.9 ps after the core_clk edge and its hold path 183.4 ps after it,
the late and early arrival of the reference register. The other checks of
``make views-check`` passed on V3's views with the figures of SO5 (Liberty
within 6.6 ps at SS_aged and 5.3 ps at FF). ``make views FLOW_BUILD=...`` on a
second build folder linked to the same final database wrote every view again,
each equal byte for byte to V3's.

8 Checks seen to fail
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
- SDC: the copy of ``wae_flow.sdc`` from the release views, which sources the
  sign-off install (run V3).

9 Not checked
=============

Only the SS_aged and FF Liberty views were compared with flat timing, at 18
sample ports and in the functional mode. TT and FF_aged, the shift mode, and
the views' slew, capacitance and power were not compared. The pessimism limit
of 10 ps was set after the first comparison. The LEF was not read into a chip
floorplan or routed to. Pin access under the blocked layers relies on the
router taking a pin shape inside an obstruction of its own layer. The GDS was
not run through DRC or LVS here (sign-off did that on SO3), and the empty SRAM
cells must be filled with the memories' own layouts at the chip. The SDC views
were read only by OpenSTA, at TT, and the shift item fails with the kit's
Liberty as shipped. A port delay with ``-reference_pin`` needs a timer that
takes that option, and the views carry comments only where the constraints
have them above case analysis or a clock on an inner pin.

10 Release 1.1 (SO6)
====================

Run SO6 built release 1.1's views from ECO 1's database with the same rules
(``make eco1-views``) and ran every item of ``make views-check`` on them: LEF,
timing against flat timing at SS_aged and FF, the SDC of each mode read alone,
GDS, netlist and grade all passed. The LEF abstract is equal to release 1.0's.
