============
RTL freeze
============

The RTL is frozen at commit 588f612, which set GROUPS to 16. From here an RTL
change needs a reason from a report, a review or a failing test, and the
outline below stays fixed.

The outline is sized for 52% utilization, counted as cells, taps and macros over
the core, from the areas that the floorplan stage measured on that commit's
netlist. Flops count at the area of their scan twins.

Table 1 gives the measured areas and the outline derived from them.

.. list-table:: Table 1. Areas at freeze
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - Standard cells, flops as scan flops
     - 9,329.6 um2
   * - SRAM macros (twelve)
     - 13,039.3 um2
   * - Taps
     - 219.5 um2
   * - Total
     - 22,588.4 um2
   * - Core at 52%, 2:1
     - 294.732 x 147.420 um
   * - Die
     - 296.892 x 149.580 um

West and east are the short edges. The first estimate of 280 x 140 um (the
specification, section 5.1)
assumed 0.13 um2 a cell with buffers included. The synthesized netlist has
53,129 cells and 14,460 registers, and its flops are larger than that average,
so the measured outline is about 5% wider and taller.
