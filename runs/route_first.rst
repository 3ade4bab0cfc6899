=====================================
Route and sign-off: first full pass
=====================================

Runs R1 and SO1 took the GROUPS-16 netlist (53,129 synthesized cells) from
placement through the clock tree, global and detailed routing, the routed ECO
and GDS, and then through one whole run of the sign-off command in both modes
at SS_aged, TT, FF and FF_aged.

1 Layout
========

The table gives the flow's own figures after each stage. Setup is at SS_aged
with propagated clocks and the flow's parasitics, hold at FF and FF_aged.

.. list-table:: Table 1. Figures by stage (run R1)
   :header-rows: 1
   :widths: 16 14 18 26 26

   * - Stage
     - Setup (ps)
     - Hold FF / FF_aged (ps)
     - Clock
     - Cells
   * - placement
     - -4.5 (ideal)
     - -
     - -
     - 79,619
   * - clock tree
     - +36.8
     - 10.0 / 11.1
     - core_clk 262-297 ps, skew 35 ps
     - 83,120
   * - route
     - +32.4
     - 6.9 / 7.9
     - core_clk 253-292 ps, skew 40 ps
     - 85,191
   * - ECO and final
     - +32.2
     - 9.9 / 11.4
     - cfg_clk 256-282 ps, skew 26 ps
     - 85,785

The router left no violation, and the final stage found every row filled, the
taps kept and every supply pin connected. Global routing ended with 5 gcell
edges one track over their capacity after the 25% reduction, under the bank row
at x 190 to 201 um and on M6 over banks 6 and 7, and none over the physical
tracks. The flow takes about 2.5 minutes from floorplan to GDS on 8 threads.

The first tree used RVT buffers and reached 362 ps at the latest register once
routed, over the 350 ps limit; LVT tree buffers brought it to 292 ps. The SRAM
clock pins hang on the register tree through their own BUFx12f buffers, because
BUFx6f left 74 ps of slew on them. The first timing check failed its
port-buffer item on 96 inputs, so ports are now buffered before the tree, which
cost about 50 ps of setup (from +83.6 to +31.9 ps at sign-off).

2 Sign-off run SO1
==================

SO1 was one whole run of the sign-off command (44 minutes on 8 cores). It gave
26 passes and three failures.

.. code-block:: text

   FAIL  structure    5 of 6 items passed
           fail constant_output: 1 constant outputs not listed under [[allow]] what = "constant_output": mac_tx_tuser[1]
   FAIL  ir           1 of 2 items passed
           fail drop/VSS: 5.6637 % (at most 3), 39.6 mV at u_splitter.u_ctx_ram.u_macro (9.44, 127.704)
   ERROR record       0 of 1 items passed
   figures: synth_cells=53129 power_mw=85.972 period_ns=1 setup_slack_ns=0.031939 hold_slack_ns=0.010007

mac_tx_tuser[1] is the MAC's error flag, which the interface holds at 0; it is
now listed with that reason. The record item needs a run with ``--record``.

The drop was at the context SRAM in the north-west corner. Its nearest VSS feed
point was 31 um away, because the bump points had been laid out for the first
estimate's 280 x 140 um outline (the specification, section 5.1) with one point a bump and no VSS column on the east
side. The bumps now form a checkerboard over the measured die, 50 um apart for
each rail with the rails offset by half a pitch both ways, and each bump is a
13.6 um pad that feeds the M9 straps under it at three points
(scripts/bump_sources.py writes the list). The drop check then passed on both
rails (run IR2, power and ir only).

Table 2 gives the static drop of both runs.

.. list-table:: Table 2. Static drop
   :header-rows: 1
   :widths: 40 30 30

   * - Run
     - VDD
     - VSS
   * - SO1, one point a bump, first outline's lattice
     - within 3%
     - 5.66% (39.6 mV)
   * - IR2, pads on a checkerboard
     - within 3%
     - within 3%

The other figures of SO1: worst setup slack +31.9 ps and worst hold slack
+10.0 ps over both modes and all four corners, 61,366 timed endpoints, clock
skew 36 ps, power 86.0 mW on the workload (the SRAM powers are the
specification's figures, so power and drop are estimates). DRC ran on 90 of
the die's 450 windows and found nothing outside the rules that stock blocks
break too. LVS traced every pin, with the SRAMs as black boxes.

3 Sign-off run SO2
==================

SO2 was a whole run of the sign-off command with ``--record`` on the layout of
R1, with the constant flag listed and the bump pads of IR2 (33 minutes on 8
cores). Its last lines:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 1186 s
   PASS  slack        48 of 48 items passed, 551 s
   PASS  drc          3 of 3 items passed, 1741 s
   PASS  mutants      2 of 2 items passed, 1926 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS wae: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

runs/signoff.csv is written by that run (``signoff run signoff/wae.toml
--record``), and later runs compare their figures with it.

The project's own checks then ran on the same layout (``make own-checks``, 23
minutes). The clock layers and clock transition passed at all four corners in
both modes, skew, insertion delay and the SLVT share passed, the scan shift
passed on all 16 chains, and the four-state reset check passed on the RTL. On
the synthesized netlist it failed: core_cfg_phase and the nine cfg outputs stay
unknown, because the divider's hold-open term comes from a register clocked by
the gate that it opens, and the kit's flop model never leaves X from an all-X
start. Sign-off's gate simulation from random and all-ones starts passes. The
miss is listed in signoff/pending, so the block is not signed off.

.. figure:: route_r1.png
   :width: 600

   Routed block of run R1
