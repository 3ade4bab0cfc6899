=========================================
Release 2.0: layout runs to a clean route
=========================================

These runs took release 2.0 from release 1.1's RTL, with ECO 1 folded in, to
a routed layout with no global-route overflow. Each was judged at placement
or global routing against the breakdown of release 1.1 (run record "Power
and area breakdown of release 1.1"). Areas are the flow's own sum of
standard cells at the stage named, which ran about 40 um2 below sign-off's
``cell_area_um2`` in release 1.1, and slacks are the flow's at SS_aged for
setup and FF for hold.

1 Starting point (P0)
=====================

The folded RTL was laid out with release 1.1's flow from a new synthesis.
It gave 60,402 synthesized cells and 13,555 um2 after repair on global
routes, and global routing left 16 gcell edges over capacity, so the stage
stopped. The new implementation from RTL therefore started about 80 um2
above release 1.1's routed area, and the outline's room was tighter.

2 SRAM gates, restitched chains, fanout limit (R1)
==================================================

The SRAM wrappers' clock gates, the chains restitched by clock leaf after
the tree and a fanout limit of 64 were laid out with the synthesis
unchanged. The clock tree stage found 864 hold endpoints where P0 found
3,371, and inserted 1,256 hold buffers where P0 inserted 3,590::

    scan: chains restitched by clock leaf, 2184 steps between leaves
    final: 85254 cells (17098 flops, 15193 buffers), 6244 taps, 12 macros, cell area 13184 um2
    final: setup at SS_aged 26.4 ps (TNS 0.0 ps), hold at FF 11.7 ps, at FF_aged 13.3 ps

The fanout limit alone did not shrink the scan enable tree (1,864
repeaters, against 1,914 in release 1.1), which the slew limit shapes over
the die's long wires.

3 Synthesis gates and constant registers (R2 to R4)
===================================================

Synthesis then gated every register group of 16 bits or more that shares an
enable (385 gates for 5,622 bits) and dropped 494 registers that only held
a constant or a copy. Trial synthesis gave 52,985 cells and 21,492 um2 with
the macros, against 60,777 and 22,328 um2, and the netlist was proved equal
to the RTL. Placement came to 11,657 um2 and global routing to 12,150 um2
with +37.5 ps of setup, but one gcell edge stayed over capacity after the
repair's incremental routes::

    violation type: Horizontal congestion
    comment: capacity:7 usage:8 congestion:1
    bbox = (213.1800, 97.4700) - (213.7500, 98.0400)

The edge lies at bank 7's east side, below the first volume macro. The
nets on it were bank 6 and bank 7 read data and the setup repair's buffers
of the 8:1 read mux, which ran over bank 7 on M6 where the macro blocks M2
and M4. A second whole global route (R3) and one with 100 rounds for
overflow (R4) each left two such edges, so neither went into the flow.

4 Placement density (R5)
========================

With 8% fewer cells at the same outline, placement at a target density of
0.60 packed the band below the banks, and the read mux's repair found no
room there. At 0.55 global routing ended with no edge over capacity::

    global_route_repair: 75609 cells (16604 flops, 15325 buffers), 6244 taps, 12 macros, cell area 12170 um2
    route: 0 gcell edges over capacity on the global routes
    eco: core_clk arrivals 279.1 to 330.8 ps, skew 51.7 ps
    eco: setup at SS_aged 35.9 ps (TNS 0.0 ps), hold at FF 9.8 ps, at FF_aged 11.3 ps

5 Scan enable tree by clusters (V2, not kept)
=============================================

A tree of the scan enable built at placement from clusters of 32 pins by
place, with 16 buffers on each branch above, replaced 2,021 repeaters with
573 buffers in three levels. The repair that follows then found 1,009 slew
misses on the branches' long wires and put 1,159 buffers back, and the
placed area fell by 5 um2 only (11,660 against 11,665 um2), so the change
was dropped.

6 Review fixes (R6 to R8)
=========================

The review of the change (design review, section 6) found two faults in
these layouts. In R5, bank 6's and bank 7's SRAM gates hung on one clock net
up to 27 um away, each gate's clock pin taking 5.7 fF, and the project's
clock-tree check read::

    clock_tree: FAIL SS_aged func: clock pin u_staging.u_bank_6.u_clock_gate.u_icg/CLK has 74.0 ps of transition, limit 70 ps
    clock_tree: FAIL 273 shapes of clock nets above the leaf level lie off M6 M7 and away from pins

The second line comes from the corrected rule, which counts a clock net that
feeds leaf buffers as a trunk net even where it also reaches a clock gate.
The router gives its clock layer range only to nets that reach no register
clock pin, so those nets had been routed on the signal layers. Three runs from
R5's placement took the fixes in turn. In R6 no two SRAM gates share a net,
and the tree stage ended with no pin over its limits. R7 holds every trunk
net to M6 and M7 with the router's per-net layer range, which left one net
with seven shapes off them after the ECO stage's route. R8 routes such a net
again for up to two rounds, and the second round found none::

    eco: round 1, 1 clock trunk nets leave the trunk layers away from their pins
    eco: round 2, 0 clock trunk nets leave the trunk layers away from their pins
    clock_tree: SS_aged func: 21117 clock pins, worst 68.6 ps at u_sequencer.u_vol_ram_0.u_clock_gate.u_icg/CLK, limit 70 ps, 0 over
    clock_tree: SS_aged func PASS

The clock-tree check ran at SS_aged in functional mode on R8; the whole set of
corners and modes runs in the sign-off runs.

7 Figures
=========

Table 1 gives the runs side by side.

.. list-table:: Table 1. Layout runs of release 2.0
   :header-rows: 1
   :widths: 10 30 12 12 12 12 12

   * - Run
     - Change
     - Stage reached
     - Area (um2)
     - Setup (ps)
     - Hold (ps)
     - Overflow
   * - P0
     - release 1.1's flow on the folded RTL
     - global route
     - 13,555
     - +26.7
     - +10.1
     - 16
   * - R1
     - SRAM gates, chains by leaf, fanout 64
     - final
     - 13,184
     - +26.4
     - +11.7
     - 0
   * - R2
     - synthesis gates, constant registers
     - global route
     - 12,150
     - +37.5
     - +10.1
     - 1
   * - R3
     - R2 and a second whole route
     - global route
     - 12,150
     - +35.6
     - +9.9
     - 2
   * - R4
     - R3 with 100 rounds
     - global route
     - 12,150
     - +35.6
     - +9.9
     - 2
   * - R5
     - placement density 0.55
     - final
     - 12,183
     - +35.9
     - +9.8
     - 0
   * - V2
     - scan enable tree by clusters
     - placement
     - 11,660
     - +20.5
     - -
     - -
   * - R6
     - SRAM gates on nets of their own
     - route
     - 12,196
     - +86.8
     - +7.2
     - 0
   * - R7
     - trunk nets held to M6 and M7
     - final
     - 12,173
     - +58.7
     - +10.4
     - 0
   * - R8
     - trunk nets routed again in rounds
     - final
     - 12,173
     - +58.2
     - +10.4
     - 0

R6's hold is before the ECO stage's repair, which the run did not reach. The
whole sign-off of R5's flow from a clean checkout is run SO9, and that of
R8's flow runs SO10 and SO11 (record "Release 2.0").
