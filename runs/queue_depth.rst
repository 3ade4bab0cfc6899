====================================
Layout runs R3 to R5: queue depth
====================================

1 Runs
======

Three layout runs were made at the frozen outline while the descriptor queue's
depth was chosen (specification, section 3.4). R3 takes the reset change alone
(both reset ports sampled on core_clk) to GDS with the 16-entry queue. R4 and
R5 take the queue to 64 and then 32 entries. R3 and R5 ran to GDS, R4 stopped
at the global-route gate. All three ran with the flow's 8 threads, beside
other jobs on the machine.

Table 1 gives the figures that decided the depth. Setup is at SS_aged, hold at
FF and FF_aged, from the flow's own timing.

.. list-table:: Table 1. Queue depth at the frozen outline
   :header-rows: 1
   :widths: 10 12 16 14 16 16 16

   * - Run
     - FRAMES
     - Utilization after global-route repair
     - Edges over capacity
     - Setup after global route (ps)
     - Setup and hold, final (ps)
     - Cells, final
   * - R3
     - 16
     - -
     - 0
     - -
     - +51.2, +10.4 / +11.6
     - 76,704
   * - R4
     - 64
     - 67%
     - 83
     - +9.3
     - not routed
     - 102,119 after repair
   * - R5
     - 32
     - 61%
     - 0
     - +13.8
     - +20.6, +11.5 / +13.1
     - 93,478

2 R4: 64 entries
================

The first attempt at 64 entries ran before the outline was pinned in the
settings, and the floorplan rebuilt the core at 52% of the new netlist
(315.63 x 157.95 um). The floorplan now takes the frozen core of
294.732 x 147.420 um, and its check fails on any other size. Given a frozen
outline of 300 x 150 um against R5's floorplan, it printed
``check: FAIL core 294.732 x 147.420 um, frozen outline 300.000 x 150.000 um``,
and it passes on R5 as built (54.4% at the floorplan, 58.9% placed). At that outline
the 64-entry netlist placed at 59% and grew to 67% with the tree and the
repair buffers. The global router left 83 gcell edges over capacity after its
repair passes, and the stage stopped on its gate::

    route: 83 gcell edges over capacity on the global routes
    Error: global_route.tcl, 86 route: 83 gcell edges over capacity before detailed routing

Each entry holds 146 bits, 130 of them the class and its header beat, and
the 64:1 read of that class feeds the egress. The host-abort logic had yet to
be added, so 64 entries were not taken further.

3 R5: 32 entries
================

At 32 entries the global routes ended with no edge over capacity after four
repair passes (1,807 tracks over at the first routes, then 160, 38, 5 and 1),
and setup closed with 13.8 ps at global route and 20.6 ps after the ECO. The
flow's worst path at the final stage is a shift-mode path from scan_en, which
the flow leaves free and sign-off holds by case analysis. The queue is 32
entries from commit 5fe278b.

4 Not run
=========

None of these runs went through the sign-off command or the own layout checks.
Their figures are the flow's and stand only for the decision above.
