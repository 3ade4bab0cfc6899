=====================================
Release 3.0: layout runs at 0.833 ns
=====================================

These runs took release 2.0's RTL to the 1.2 GHz grade from the trial (run
record "Release 3.0: trial of release 2.0 at 0.833 ns"), with the fixes that
the trial named. Every run started from a new synthesis of the same RTL and
went through global routing before it was routed. Slacks are the flow's at
SS_aged for setup and FF for hold, and areas the flow's sum of standard cells,
unless sign-off is named.

1 Scan enable's setup left to shift mode (G1)
=============================================

With the layout constraints leaving scan_en's setup untimed (fix F1), the
repair's setup view lost 17,146 endpoints, the scan enable pins and the clock
gates' test enables. The scan enable's tree did not shrink::

    place: buffers by cause: synthesis 5, scan_enable 2134, clock_tree 0, hold 0, setup 9418, slew_load 1055, ports 14
    global_route_repair: setup at SS_aged 2.8 ps (TNS 0.0 ps), hold at FF 10.6 ps, at FF_aged 12.0 ps
    global_route_repair: buffers by cause: synthesis 5, scan_enable 2055, clock_tree 1768, hold 3341, setup 9267, slew_load 1069, ports 586

The tree was 2,055 cells against the trial's 1,984, in 30 levels with at most
16 loads a net, so it is shaped by the slew and load repair of a net with
17,000 sinks across the die, and not by its timing. The change stayed,
because the flow has no reason to time scan_en at the functional period, but
it gave no area: global routing ended at 12,141 um2 against the trial's
12,098 um2.

2 A hold round in shift mode alone (G2, not kept)
=================================================

G2 added to G1 the port budgets read after the parasitics and a second ECO
round that repaired hold alone under the shift constraints, with an 11 ps
margin. That round added 1,088 hold buffers. With no functional scene in its
session it could not see that some of them sat on the east ports' functional
paths::

    eco: func setup at SS_aged 16.3 ps (TNS 0.0 ps), hold at FF 9.9 ps, at FF_aged 11.4 ps
    final: setup at SS_aged -26.8 ps (TNS -200.4 ps), hold at FF 13.5 ps, at FF_aged 15.1 ps

    -26.85 wan_tx_ready u_egress.wan_tx_kind[0]$_SDFFE_PP0P_
    -26.31 wan_tx_ready u_egress.wan_tx_bytes[0]$_SDFFE_PP0P_

The east input path went from 7 to 13 levels. The round was dropped for one
session that times both modes.

3 Both modes in the ECO round (G3)
==================================

G3 keeps G1 and G2's budget order and replaces the shift round with a
functional and a shift scene for each corner in the ECO round (fix F2).
Its first attempt read the constraints once before the tree and once after,
and both sets of port budgets stayed in the session: every port's hold read
135 ps short, and the repair added about 4,300 hold buffers before the run was
stopped. Read once the tree is built, the round gave::

    eco_start: func setup at SS_aged 16.3 ps (TNS 0.0 ps), hold at FF 8.7 ps, at FF_aged 9.9 ps
    eco_start: shift setup at SS_aged 6588.2 ps (TNS 0.0 ps), hold at FF 8.7 ps, at FF_aged 9.9 ps
    final: func setup at SS_aged 16.3 ps (TNS 0.0 ps), hold at FF 12.0 ps, at FF_aged 13.2 ps
    final: shift setup at SS_aged 6588.2 ps (TNS 0.0 ps), hold at FF 12.0 ps, at FF_aged 13.2 ps

Sign-off (``--only slack,electrical``) passed both groups, with setup at
+19.7 ps and hold at +11.9 ps in both modes at FF. Table 1 compares the
trial and G3.

.. list-table:: Table 1. Trial and G3
   :header-rows: 1

   * - Figure
     - T0
     - G3
   * - Sign-off setup, func SS_aged (ps)
     - +21.4
     - +19.7
   * - Sign-off hold, func FF (ps)
     - +0.8
     - +11.9
   * - Sign-off hold, shift FF (ps)
     - +0.8
     - +11.9
   * - Sign-off hold, shift FF_aged (ps)
     - +2.3
     - +13.2
   * - Hold buffers
     - 3,317
     - 4,193
   * - Cells
     - 74,176
     - 75,684
   * - Cell area (um2)
     - 12,114
     - 12,205
   * - SLVT
     - 9.2%
     - 5.9%
   * - Latest core_clk arrival, skew (ps)
     - 326.6, 51.1
     - 338.4, 50.7

Table 2 gives the setup classes of both on sign-off's extraction at SS_aged,
timed by ``flow/path_classes.tcl`` in one session with the functional
constraints.

.. list-table:: Table 2. Endpoints under 167 ps and worst slack by class, sign-off's extraction (ps)
   :header-rows: 1

   * - Class
     - T0
     - G3
   * - East ports
     - 325, +15.9
     - 325, +20.4
   * - West ports
     - 297, +30.7
     - 470, +21.9
   * - Group counts
     - 55, +38.5
     - 56, +22.3
   * - Splitter, other
     - 2,076, +41.1
     - 2,216, +39.0
   * - Staging, other
     - 526, +41.2
     - 499, +41.0
   * - Sequencer, other
     - 105, +39.3
     - 67, +43.0
   * - Ingress, other
     - 12, +34.6
     - 9, +102.0
   * - Ingress CRC-32
     - 3, +140.7
     - 12, +45.9
   * - Volume table, stamp, bank address
     - 14, +77.8
     - 11, +80.7
   * - Bank reads (8:1 mux)
     - 14, +132.0
     - 4, +101.3
   * - Bank writes (8 macros)
     - 4, +147.5
     - 7, +142.1
   * - Failure broadcast
     - 0, +167.3
     - 2, +161.4
   * - Reset and stop copies
     - 30, +105.0
     - 132, +131.7
   * - Lowest-free search
     - 194, +80.6
     - 37, +105.3
   * - Crossings
     - 3, +110.3
     - 5, +127.5

The thin classes stay the ports and the group counts, each near 20 ps. G3
has 876 hold buffers and 91 um2 more than the trial, which leaves its area
1,235 um2 under the goal.

4 SRAM gate halfway to its leaf (G4, not kept)
==============================================

SO12's worst clock transition, 69.91 ps at SS_aged against the 70 ps limit,
is at the clock pin of the second volume-table SRAM's gate, which stands
under the macro and hangs 56 um from the BUFx8 that drives its parent net.
G4 placed each SRAM gate whose nearest leaf lies over 30 um away halfway to
that leaf. The tree stage then stopped on its own limit check::

    u_status.u_sb_ram.u_macro/clk          70.00   75.89   -5.89 (VIOLATED)

With the gate halfway, its output drove 30 um of wire and the pin's 25 fF.
The change was taken back, and the gates stay under their macros.
