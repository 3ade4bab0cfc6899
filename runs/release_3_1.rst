=============================================
Release 3.1: spare cells and SRAM gate branch
=============================================

Release 3.1 is release 3.0's RTL, function, outline, pins, pin order and
grade (core_clk at 0.833 ns), laid out again with spare cells so that later
changes can be made in the metal layers alone (specification, section 5.6).
The same layout also mends release 3.0's worst clock transition, 69.9 ps at
the second volume-table SRAM gate's clock pin, at its cause (specification,
section 5.5).

1 Runs
======

Four layouts were made from the same netlist, each from placement on with
the flow at 8 threads. Table 1 gives them.

.. list-table:: Table 1. Layout runs of release 3.1
   :header-rows: 1
   :widths: 7 45 48

   * - Run
     - Change
     - Result
   * - L1
     - 41 spare groups of 14 cells on a 24 um grid; each SRAM gate on the
       net nearest to it among the leaves' parents and the nets one level
       higher
     - Three gates took a higher net, and the context SRAM's clock arrived
       at 262.5 ps, 30 ps ahead of the registers: own clock target check
       failed on skew, 83.7 ps against 80 ps, with insertion 346.2 ps
   * - L2
     - Each gate on a leaves' parent, unless that net's nearest pin lay over
       30 um away
     - The tree stage stopped on its own limit check: the second
       volume-table gate hung on a 29.7 um branch and its clock pin read
       78.7 ps at SS_aged in the estimate, with seven other pins of that
       net over 70 ps
   * - L3
     - Over 15 um, the gate gets a BUFx4 of its own beside it, fed from the
       nearest net one level higher
     - Routed: setup +17.1 ps, hold +12.2 ps, core_clk arrivals 280.0 to
       331.1 ps in the flow's report. ECO 2 on it broke the data transition
       limit (run record "ECO 2", runs E1 and E2)
   * - L4
     - 51 spare groups of 16 cells on a 20 um grid, two AO22 and two BUFx4
       in each group
     - Routed: setup +17.2 ps, hold +12.0 ps, core_clk arrivals 280.1 to
       323.5 ps, 76,907 cells; ECO 2 on it met every limit (run E3). Kept

L1 showed that a gate on the higher net alone arrives one buffer level early.
The buffer of L3 takes the place of the leaf level, so the macro keeps the
leaves' arrival, and the branch into the buffer's input carries only its pin.
The spare plan changed from L3 to L4 after ECO 2's first layout on L3 (design
review, D1), and the rule that places the groups stayed the same.

2 Spare cells
=============

``flow/spares.tcl`` places the groups after global placement, on a grid that
it lays over the core and keeps where a group's footprint lies on rows and
clear of the macros' halos and of placement blockages. Every spare input is
on its group's TIELO or TIEHI cell, and the registers take the clocks of the
registers within 30 um of the group in turn. The stage's record
(``spares.txt``) lists each spare cell with its master, place and clock.
On L4::

    spares: 51 groups of 16 cells on a 20.0 x 20.0 um grid, 816 cells
    scan: 16706 flops in 16 chains of 1044 to 1045

.. list-table:: Table 2. Spare cells of release 3.1 (run L4)
   :header-rows: 1
   :widths: 40 15 45

   * - Kind
     - Cells
     - Clock
   * - INVx2, NAND2x1, NOR2x1, AO22x2, BUFx4
     - 102 each
     -
   * - AOI21x1, OAI21x1
     - 51 each
     -
   * - SDFHx2
     - 102
     - 96 on core_clk, 6 on cfg_clk (the groups beside the AXI4-Lite slave)
   * - TIELOx1, TIEHIx1
     - 51 each
     -

The 816 cells are 1.1% of the block's cells and take 104 um2. The picture
``runs/spares_r31.png`` shows them (yellow) on the routed block: a regular
pattern over the logic band below and between the SRAMs, with none in the
narrow channels between macros, where a footprint does not clear the halos.

.. image:: spares_r31.png
   :width: 600

3 SRAM gate branch
==================

In L4 three of the twelve SRAM gates got a branch buffer, and the other nine
hang on a leaves' parent within 15 um::

    cts: u_staging.u_bank_1.u_macro gated by ... behind clkbuf_sram_0, clocked from clknet_leaf_20_core_clk, 20.5 um from its nearest pin (the leaves' parent clknet_leaf_80_core_clk was 21.3 um)
    cts: u_staging.u_bank_6.u_macro gated by ... behind clkbuf_sram_1, clocked from clknet_leaf_48_core_clk, 23.6 um from its nearest pin (the leaves' parent clknet_leaf_91_core_clk was 23.7 um)
    cts: u_status.u_sb_ram.u_macro gated by ... behind clkbuf_sram_2, clocked from clknet_leaf_52_core_clk, 38.9 um from its nearest pin (the leaves' parent clknet_leaf_101_core_clk was 28.9 um)

The buffer's input branch of 38.9 um for the scoreboard's gate carries one
BUFx4 pin of 0.5 fF, so its slew stays low; the buffer stands beside the gate.

4 Sign-off
==========

Run SO14 built release 3.1 from a clean checkout of 5380398 with ``make
signoff SIGNOFF_FLAGS=--record`` and signed it off with ``signoff/wae.toml``::

    PASS  rtl          7 of 7 items passed, 4345 s
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF PASS wae: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every own check passed (``own-checks`` in the run's log). Table 3 sets its
figures against release 3.0's run SO12.

.. list-table:: Table 3. Release 3.1 (SO14) against release 3.0 (SO12)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Release 3.1
     - Release 3.0
     - Change
   * - Setup, SS_aged
     - +18.3 ps
     - +19.7 ps
     - -1.4 ps
   * - Hold, FF
     - +11.9 ps
     - +11.9 ps
     - 0
   * - Power on the workload at TT
     - 58.1 mW
     - 57.6 mW
     - +0.5 mW
   * - Standard-cell area
     - 12,271 um2
     - 12,205 um2
     - +66 um2
   * - Placed cells
     - 76,907
     - 75,684
     - +1,223
   * - Worst clock transition, SS_aged
     - 63.9 ps (context SRAM gate)
     - 69.9 ps (volume-table SRAM gate)
     - -6.0 ps
   * - Worst data transition, SS_aged
     - 75.0 ps
     - 84.4 ps
     - -9.4 ps
   * - Skew within core_clk, SS_aged
     - 42.3 ps
     - 49.6 ps
     - -7.3 ps
   * - Insertion delay, core_clk / cfg_clk
     - 324.7 / 312.7 ps
     - 339.8 / 319.7 ps
     - -15.1 / -7.0 ps
   * - SLVT share of the logic cells
     - 8.7%
     - 5.9%
     - +2.8 points
   * - Static IR drop, worst rail
     - 1.57%
     - 1.52%
     - +0.05 points

Table 4 gives the buffers and inverters of the final database by cause,
from the ECO round's report of each run.

.. list-table:: Table 4. Buffers by cause
   :header-rows: 1
   :widths: 40 20 20 20

   * - Cause
     - Release 3.1
     - Release 3.0
     - Change
   * - Synthesis (with the 102 spare BUFx4 in release 3.1)
     - 106
     - 5
     - +101
   * - Scan enable's tree
     - 2,086
     - 2,032
     - +54
   * - Clock tree
     - 1,692
     - 1,768
     - -76
   * - Hold
     - 4,158
     - 4,193
     - -35
   * - Setup
     - 9,370
     - 9,374
     - -4
   * - Slew and load
     - 999
     - 1,029
     - -30
   * - Ports
     - 575
     - 563
     - +12

The spares add 816 cells and 104 um2, and the three branch buffers three
cells. The scan enable reaches 102 more registers. The worst clock pin is now
the context SRAM's gate at 63.9 ps, and the latest clock arrival is the second
volume-table SRAM's at 324.7 ps, against 329.2 ps in release 3.0. The SLVT
share rose with the new repair and stays far below the 32% limit. The other changes come from placing, repairing and routing the netlist
anew around the spares: the repair's buffers and the area moved by a few
tens of cells and um2 either way, and setup came out 1.4 ps lower. Power rose
by 0.5 mW, which takes in the spare registers' clock pins, the spares'
leakage and the new repair, against a goal of 61.0 mW. The LEF abstract of
release 3.1 equals release 3.0's byte for byte (``cmp`` of the two views).
