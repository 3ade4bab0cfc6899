==================================
Placement: first whole netlist
==================================

Run P1 took the synthesized netlist of run S1 (GROUPS 32, 63,191 cells) through
floorplan, power grid, taps, scan swap, timing-driven global placement, chain
stitching and placement repair at SS_aged with ideal clocks.

The outline was sized from the measured area for 52% utilization, counted as
cells, taps and macros over the core. That gave a core of 302.6 x 151.2 um in
place of the first estimate of 280 x 140 um (the specification, section 5.1),
because the synthesized cells take 10,536 um2 against the estimate's 7,500 um2
with buffers included.

Table 1 gives the placement figures against their targets.

.. list-table:: Table 1. Placement figures
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Value
     - Target
   * - Worst setup slack, ideal clocks
     - +20.2 ps
     - -50 ps or better
   * - Total negative slack
     - 0
     -
   * - Cells after repair
     - 86,591 (15,223 flops, 11,347 buffers)
     -
   * - Taps
     - 6,472
     -
   * - Utilization, floorplan / placed
     - 51.9% / 56.2%
     - 52% at the floorplan
   * - SLVT share
     - 7.1%
     - 32% at most
   * - Scan chains
     - 16 of 951 to 952 registers
     - balanced within one
   * - Global-route overflow estimate
     - 14 edges (first pass 294)
     - 0 before detailed routing

A trial on an earlier netlist (part of the units replaced by stand-ins) showed
the cause of the worst path before repair: ``u_staging.word_select`` drives the
128-bit 8:1 read mux across the bank row, and repair_design alone strung 24
small repeaters over 723 um of wire on an 85 um span (-486 ps). Setup repair at
placement rebuilt those trees and brought the run to +33 ps, so ``repair_timing``
stays in the placement stage. A copy of the select register for each bank pair
would add margin and is listed for the RTL.

Two slew misses of 122 ps were left after setup repair, on a cell that
legalization moved 36 um from its load. A second repair_design after detailed
placement clears them.

The floorplan conformance check passed on the floorplan and placed DEFs, and
failed as it must on a copy with bank 3 turned R0 and on one with a
``mac_rx_tdata`` pin moved to the north edge.

.. figure:: place_r1.png
   :width: 600

   Placed block of run P1
