=======================================
Power and area breakdown of release 1.1
=======================================

This record splits release 1.1's power and cell area by group, as the start
of release 2.0. The figures come from the sign-off folder of run SO8 (ECO 1's
configuration, whose database is SO6's), read by
``python3 scripts/power_breakdown.py build/signoff/wae_eco1``. The script
takes the sign-off command's own power of each instance on the workload at
TT, adds the specification's SRAM powers as the command does, and stops
unless its rows add up to ``power_mw`` within 0.05 mW and to
``cell_area_um2`` within 1 um2. Both sums closed exactly. Every SRAM figure
rests on the kit's typical-only macro models and is an estimate, and so is
the register clock-pin row, which takes the Liberty clock-pin energy at a
20 ps slew.

1 Power
=======

Release 1.1 draws 87.9 mW. Table 1 gives the groups.

.. list-table:: Table 1. Power on the workload at TT, release 1.1 (SO8)
   :header-rows: 1
   :widths: 40 12 12 12

   * - Group
     - Cells
     - mW
     - Share
   * - SRAM clock pins (1.345 pJ an edge, every cycle)
     - 12
     - 32.28
     - 36.7%
   * - SRAM powers for drop analysis, added by sign-off
     - 12
     - 29.60
     - 33.7%
   * - SRAM data pins and leakage
     - 12
     - 1.95
     - 2.2%
   * - Registers, clock pin (estimate)
     - 17,097
     - 11.66
     - 13.3%
   * - Registers, other
     - 17,097
     - 0.84
     - 1.0%
   * - Clock tree buffers, SRAM clock buffers, clock gates
     - 2,148
     - 5.87
     - 6.7%
   * - Buffers and inverters of setup and design repair
     - 18,969
     - 3.47
     - 3.9%
   * - Combinational logic
     - 30,440
     - 1.21
     - 1.4%
   * - Other buffers and inverters (synthesis, hold, ports, scan)
     - 20,345
     - 1.02
     - 1.2%

Leakage is 1.70 mW, 1.9% of the total, and 91% of it is in the SRAMs, so the
threshold flavour of the logic is not worth changing for power. The SRAM
clock pins are the largest group that the design can move: the kit's
abstract macro view charges each macro on every edge whatever its chip
enable (a compiled SRAM's energy on an idle edge is not known here, so the
group and its saving are estimates), while the workload enables
each staging bank in 21.6% of the cycles, the context RAM in 1.4%, the
scoreboard in 0.4% and the volume table's macros in 0.2% and 0.04%.

Of the 17,097 registers, 7,534 (44%) sit behind a clock gate: the staging
ring's 32 frame classes (130 registers each, enabled in 0.03% of cycles),
the login table and the sequencer's group numbers. The splitter (6,318
registers, 5.1 mW), the status handler (1,415, 1.8 mW), the westbound merge,
the ingress and the egress have no gate, and most of their registers hold
through a multiplexer.

2 Area
======

The standard cells take 13,515 um2 (taps aside). Table 2 gives the groups.

.. list-table:: Table 2. Standard-cell area, release 1.1 (SO8)
   :header-rows: 1
   :widths: 40 12 12 12

   * - Group
     - Cells
     - um2
     - Share
   * - Registers
     - 17,097
     - 6,413
     - 47.5%
   * - Logic from synthesis
     - 28,348
     - 3,662
     - 27.1%
   * - Buffers and inverters of setup and design repair
     - 18,969
     - 1,489
     - 11.0%
   * - Synthesis inverters and buffers
     - 10,459
     - 511
     - 3.8%
   * - Hold buffers on shift links
     - 6,227
     - 490
     - 3.6%
   * - Logic of repair (rebuilt cones)
     - 2,087
     - 246
     - 1.8%
   * - Scan enable tree
     - 1,914
     - 242
     - 1.8%
   * - Clock tree and gates
     - 2,148
     - 321
     - 2.4%
   * - Other hold buffers, port buffers, ECO cells
     - 1,750
     - 141
     - 1.0%

Hold repair put 7,211 buffers in, and 6,090 of them sit on shift links
between neighbouring registers of a chain. A direct link has about 30 ps of
hold slack at FF where both registers hang on one leaf buffer, but the
chains were stitched by location before the tree existed, and a link between
registers of different leaves carries their skew and the 5% derate of every
clock stage that they do not share.

3 Changes and the savings expected
==================================

Each change below comes from the tables above. The savings are estimates
from this breakdown, to be measured by the release 2.0 sign-off run.

.. list-table:: Table 3. Changes of release 2.0
   :header-rows: 1
   :widths: 44 28 28

   * - Change
     - Power expected
     - Area expected
   * - A clock gate in each SRAM wrapper, enabled by the chip enable
     - 27.6 mW less (32.3 mW at the workload's enable rates is 4.7 mW)
     - 12 gates in place of 12 SRAM clock buffers
   * - Synthesis gates register groups of 16 bits or more that share an
       enable, and drops registers that only hold a constant or a copy
     - some of the 11.7 mW of register clock pins, by the enable rates
     - 835 um2 less in trial synthesis (multiplexers and 494 registers)
   * - Scan chains restitched leaf by leaf after the tree
     - small
     - most of the 490 um2 of shift-link hold buffers
   * - The flow's fanout limit from 24 to 64
     - small
     - part of the scan enable tree
   * - FCP_DL select and length check behind the port register
     - none
     - none

The SRAM powers for drop analysis (29.6 mW) and the workload stay as they
are, so the 10% goal (79.1 mW) needs 8.8 mW of the 58.3 mW that the
design can move, and the 5% area goal (12,840 um2) needs 675 um2.
