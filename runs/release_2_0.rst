=============
Release 2.0
=============

1 Release
=========

Release 2.0 of ``wae`` is release 1.1's function with lower power and area, at
release 1.1's outline, pins and pin order, signed off at commit 6d69747. Its
hand-off is the views that ``make views`` writes to ``build/flow/views``: the
GDS, the LEF abstract (equal to release 1.1's byte for byte), the Liberty
views at SS_aged, TT, FF and FF_aged, the final netlist, the SPEF and the SDC
of each mode. Releases 1.0 and 1.1 stay buildable from commit 5694176.

Two clean clones of 6d69747 were built with empty build folders. One ran
``make signoff SIGNOFF_FLAGS=--record`` (run SO11), the other ``.ci/run`` with
``SIGNOFF_JOBS=4 TOOLS_THREADS=4`` in its environment, beside SO11.

2 Runs before SO11
==================

SO9 was the first whole sign-off of release 2.0, on a clean checkout of
a195a7a with run R5's flow. It failed two checks. Synthesis now ties off three
output bits that the interface holds at 0, which ``structure`` reported as
unlisted constant outputs, and ``rtl`` found no partner for 13 RTL registers
that synthesis removes as constants::

    fail constant_output: 3 constant outputs not listed under [[allow]] what = "constant_output": cfg_bresp[0], cfg_rresp[0], wan_tx_bytes[1]
    fail registers: 7 of 17111 registers' next states differ from the RTL: u_egress.skid[0][25], u_egress.skid[1][25], u_egress.wan_tx_data[16], u_mac_tx.out_keep_q[0], u_mac_tx.out_keep_q[1] and 2 more
    note: 13 registers of the RTL have no partner: u_egress.message_data[16], spl_tx_keep[3], spl_tx_keep[2], spl_tx_keep[1], spl_tx_keep[0] and 8 more

The three outputs joined ``mac_tx_tuser[1]`` under the configuration's
allowed constant outputs, and the 13 registers were listed under
``[[retimed]]``, as the sign-off's help asks where synthesis removes
registers. The rtl check alone, run again on SO9's netlist with that list,
passed 7 of 7 items, with 118 of 52,066 compare points resting on random
cycles. SO9's own checks stopped at the clock-tree check, which failed on the
SRAM gates' clock slew that the review found (design review, G1), and SO9 was
ended there.

SO10, on a clean checkout of bceceff with the review's fixes and without the
``[[retimed]]`` list, failed only ``rtl``, on the same registers, with 27
checks passed and every own check passing. Its synthesized netlist is byte for
byte the one that 6d69747 synthesizes.

3 SO11
======

SO11 built release 2.0 from its RTL, to the same synthesized netlist and the
same routed DEF as SO10 byte for byte, and the sign-off command ended with::

    PASS  rtl          7 of 7 items passed, 3445 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        7 of 7 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS wae: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The goals read ``power_mw`` 53.264 (at most 79.1) and ``cell_area_um2``
12,218 (at most 12,840), with the rates, latencies and die area of release
1.1. Setup slack is +64.4 ps at SS_aged, hold slack +3.5 ps at FF in shift
mode and +9.5 ps in functional mode, the static drop 1.08% on VDD and 1.37% on
VSS, and mutants 100% and 100% with no survivor. Four mutants were set aside
by the command's rule for SRAM pins (one on a write-data pin, three that invert
an address bit at every access) and redrawn. The own checks that follow gave
these lines among others, every check at every corner and mode passing,
and ``make`` ended without an error after 87 minutes::

    clock_tree: SS_aged func: 21117 clock pins, worst 63.7 ps at u_sequencer.u_vol_ram_0.u_clock_gate.u_icg/CLK, limit 70 ps, 0 over
    clock_tree: 339 clock nets above the leaf level: M1 0.0 um, M2 43.6 um, M3 64.1 um, M4 94.1 um, M5 81.6 um, M6 12846.1 um, M7 9092.6 um
    clock_targets: SS_aged core_clk skew 42.7 ps, limit 80 ps
    clock_targets: SS_aged core_clk insertion delay 328.2 ps, limit 350 ps
    clock_targets: SS_aged cfg_clk insertion delay 317.9 ps, limit 420 ps
    vt_share: 76096 logic cells: SLVT 4318 (5.7%), LVT 7196, RVT 64582; limit 32% SLVT
    reset_x: rtl passed
    reset_x: netlist passed
    scan_shift: 16604 of 16604 scan registers on the chains
    scan_shift: 256 bits compared over 16 chains, 0 wrong
    view_timing: SS_aged largest difference 0.7 ps, 0 of 36 measures outside 5 ps optimistic or 10 ps pessimistic
    view_sdc: func PASS
    view_sdc: shift PASS

Table 3 gives the main figures against release 1.1's (SO6).

.. list-table:: Table 3. Release 2.0 against release 1.1
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Release 1.1 (SO6)
     - Release 2.0 (SO11)
     - Change
   * - Power on the workload (mW)
     - 87.9
     - 53.3
     - -39.4%
   * - Standard-cell area (um2)
     - 13,515
     - 12,218
     - -9.6%
   * - Placed cells
     - 88,999
     - 76,096
     - -14.5%
   * - Synthesized cells
     - 60,390
     - 52,973
     - -12.3%
   * - Registers
     - 17,097
     - 16,604
     - -2.9%
   * - Setup slack, SS_aged (ps)
     - +22.5
     - +64.4
     -
   * - Hold slack, FF (ps)
     - +8.8
     - +3.5
     -
   * - Skew within core_clk, SS_aged (ps)
     - 29.9
     - 42.7
     -
   * - Insertion delay, core_clk, SS_aged (ps)
     - 320.1
     - 328.2
     -
   * - Static drop, VDD / VSS
     - 2.54% / 2.71%
     - 1.08% / 1.37%
     -

The skew and insertion delay grew with the 385 synthesis gates, whose
branches the tree builder balances against the free ones, and stay inside
their limits of 80 and 350 ps. Hold slack in shift mode is +3.5 ps at FF,
where the flow's own timing of the final database read +10.0 ps at FF with
scan_en free. The gap was not looked into, and the shift mode's hold is the
thinnest margin of the release.

``.ci/run`` on the other clean clone ended with::

    ci: ci-early passed
    ci: ci-floorplan passed
    6 passed, 0 failed

in 1,391 s beside SO11. Its equivalence step proved the placed netlist equal
to the RTL, and its floorplan step read the scan enable tree 18 levels deep.
``.ci/run`` on a clean clone of 209a537, this record's commit, whose changes
after 6d69747 are records and documents, passed 6 of 6 in 1,017 s with no
other run on the machine.

4 Breakdown before and after
============================

Table 1 gives the power by group on the workload at TT, read by
``scripts/power_breakdown.py`` from SO8's and SO11's sign-off folders. Both
sums close on ``power_mw`` exactly. The SRAM rows are estimates on the kit's
typical-only models, and the register clock-pin rows estimates at a 20 ps
clock slew.

.. list-table:: Table 1. Power on the workload at TT (mW)
   :header-rows: 1
   :widths: 46 18 18 18

   * - Group
     - Release 1.1 (SO8)
     - Release 2.0 (SO11)
     - Change
   * - SRAM clock pins
     - 32.28
     - 4.69
     - -27.59
   * - SRAM powers for drop analysis, added by sign-off
     - 29.60
     - 29.60
     - 0
   * - SRAM data pins and leakage
     - 1.95
     - 1.80
     - -0.15
   * - Registers, clock pin (estimate)
     - 11.66
     - 5.82
     - -5.84
   * - Registers, other
     - 0.84
     - 1.11
     - +0.27
   * - Clock tree buffers and clock gates
     - 5.87
     - 4.71
     - -1.16
   * - Buffers and inverters of setup and design repair
     - 3.47
     - 3.48
     - +0.01
   * - Combinational logic
     - 1.21
     - 1.03
     - -0.18
   * - Other buffers and inverters (synthesis, hold, ports, scan)
     - 1.02
     - 1.02
     - +0.00
   * - Total (``power_mw``)
     - 87.90
     - 53.26
     - -34.64

The SRAM clock gates took 27.6 mW, as the breakdown of release 1.1 foretold
from the enable rates, and synthesis's gates and the smaller netlist the
rest. That saving is an estimate: the kit's abstract macro view charges a
macro's clock power on every edge, enabled or not, and a compiled SRAM's
energy on an idle edge is not known here. Registers behind a clock gate went from 7,534 of 17,097 (44%) to 12,780
of 16,604 (77%). Leakage stays at 1.7 mW, 93% of it in the SRAMs.

Table 2 gives the standard-cell area by the same groups.

.. list-table:: Table 2. Standard-cell area (um2)
   :header-rows: 1
   :widths: 46 18 18 18

   * - Group
     - Release 1.1 (SO8)
     - Release 2.0 (SO11)
     - Change
   * - Registers
     - 6,413
     - 6,206
     - -207
   * - Logic from synthesis and repair
     - 3,908
     - 3,322
     - -586
   * - Buffers and inverters of setup and design repair
     - 1,489
     - 1,318
     - -171
   * - Synthesis inverters and buffers
     - 511
     - 424
     - -87
   * - Shift-link buffers
     - 490
     - 125
     - -365
   * - Other hold buffers and port buffers
     - 138
     - 192
     - +54
   * - Scan enable tree
     - 242
     - 214
     - -28
   * - Clock tree and gates
     - 321
     - 415
     - +94
   * - ECO cells and scan-out buffers
     - 3
     - 2
     - -1
   * - Total (``cell_area_um2``)
     - 13,515
     - 12,218
     - -1,297

The gates' 385 cells (216 um2 with the SRAMs' and the RTL's) are more than
paid for by the hold multiplexers they replace, and the shift-link buffers
fell to a quarter once the chains ran leaf by leaf.

5 What was not checked
======================

The SRAM figures rest on typical-only views. DRC ran on 90 of 450 windows.
The rtl check rests 118 compare points on random cycles, behind the 13 listed
registers. The review's four-state and simulation cases ran on the RTL of
52fe0bf. The ingress has been rewritten since to share one count of valid
words, and synthesizes to the same netlist.
