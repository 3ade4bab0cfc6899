=============
Release 3.0
=============

1 Release
=========

Release 3.0 of ``wae`` is the 1.2 GHz speed grade of release 2.0: the same RTL
(changed in comments only), outline, pins and pin order, with core_clk at
0.833 ns at SS, 0.63 V, 100 C and the +5% aging derate on top of the 5% OCV.
It is signed off at commit 88bac57. Its hand-off is the views that ``make
views`` writes to ``build/flow/views``: the GDS, the LEF abstract (equal to
release 2.0's byte for byte), the Liberty views at SS_aged, TT, FF and
FF_aged, the final netlist, the SPEF and the SDC of each mode. Release 2.0
stays the 1.0 GHz grade, built from commit 6d69747.

Two clean clones of 88bac57 were built with empty build folders. One ran
``make signoff SIGNOFF_FLAGS=--record`` (run SO12), the other ``.ci/run``
beside it, which passed 6 of 6 steps in 1,203 s.

2 Runs before SO12
==================

The trial (run T0) laid out release 2.0's RTL and flow at 0.833 ns and met
every bar that sign-off timed on it, with setup at +21.4 ps and hold at
+0.8 ps at FF in both modes (run record "Release 3.0: trial of release 2.0 at
0.833 ns"). The fixes that followed were in the layout flow: scan_en's setup
left to shift mode (G1), then one ECO session that times both modes (G3,
after the shift-only round of G2 broke functional setup). Their record is
"Release 3.0: layout runs at 0.833 ns", and the correlation of the flow with
sign-off is in "Release 3.0: hold in shift mode". SO12's layout equals G3's
at every stage.

No RTL change was made, because no class of path failed after repair and the
thinnest classes (the east and west ports and the group counts) met by about
20 ps in sign-off. So no pipeline stage, decision, table read or clock
structure moved, and the design review has no new section for this release.

3 SO12
======

SO12 built release 3.0 from its RTL, and the sign-off command
ended with::

    PASS  rtl          7 of 7 items passed, 4285 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        8 of 8 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    figures: bench_latency_write_cycles=10 bench_bus_rate_west_east_gbs=19.21 bench_bus_rate_east_west_gbs=19.21 bench_latency_fail_stop_cycles=3 synth_cells=51825 die_area_um2=44409 core_area_um2=43449 cell_area_um2=12205 wire_length_um=6.9456e+05 power_mw=57.554 period_ns=0.833 setup_slack_ns=0.019697 hold_slack_ns=0.011897 timed_endpoints=70790 exceptions=4 excepted_endpoints=0
    SIGNOFF PASS wae: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The goals read ``period_ns`` 0.833 (at most 0.833), ``power_mw`` 57.554 (at
most 61.0) and ``cell_area_um2`` 12,205 (at most 13,440). Mutants were 100%
and 100% with no survivor, four of them set aside by the command's rule for
SRAM pins and scan mode and redrawn, and coverage 98.95% of lines and 98.12%
of branches. The own checks that follow gave these lines among others, every
check at every corner and mode passing::

    clock_tree: 413 clock nets above the leaf level: M1 0.0 um, M2 48.4 um, M3 67.8 um, M4 97.5 um, M5 84.5 um, M6 12351.2 um, M7 9568.1 um
    clock_tree: SS_aged func: 21239 clock pins, worst 70.0 ps at u_sequencer.u_vol_ram_1.u_clock_gate.u_icg/CLK, limit 70 ps, 0 over
    clock_tree: SS_aged func: 269494 data pins, worst 84.4 ps at rebuffer12496/A, limit 100 ps, 0 over
    clock_targets: SS_aged core_clk skew 49.6 ps, limit 80 ps
    clock_targets: SS_aged core_clk insertion delay 339.8 ps, limit 350 ps
    clock_targets: SS_aged cfg_clk insertion delay 319.7 ps, limit 420 ps
    clock_targets: utilization 58.5%: cells 12205, taps 182 and macros 13039 um2 over a core of 43449 um2
    vt_share: 75684 logic cells: SLVT 4443 (5.9%), LVT 10244, RVT 60997; limit 32% SLVT
    reset_x: rtl passed
    reset_x: netlist passed
    scan_shift: 256 bits compared over 16 chains, 0 wrong
    view_timing: SS_aged largest difference 2.7 ps, 0 of 36 measures outside 5 ps optimistic or 10 ps pessimistic
    view_sdc: func clock core_clk, period 833.0, at core_clk
    view_sdc: func generated clock cfg_clk, period 1666.0, at u_clocks.u_cfg_gate.u_icg/GCLK

``make`` ended without an error after 108 minutes.

The clock pin of the second volume-table SRAM's gate reads 69.91 ps at
SS_aged against the 70 ps limit, the release's thinnest margin. Its gate
stands under the macro's clock pin, and the nearest ungated leaf is 51 um
south, so the gate hangs at the end of a 56 um branch of a net with 13
loads. Placing the gate halfway to the leaf was tried on a copy of the flow
(run G4): the tree stage then stopped on the scoreboard SRAM's own clock pin,
at 75.9 ps, because the gate's output then drove 30 um of wire and the
pin's 25 fF. The gate stays under the macro. A buffer of its own on the
branch would add about 20 ps to the macro's clock, which arrives at 329.2 ps
at SS_aged (sign-off's extraction, timed in one laypnr session) against the
350 ps insertion limit, so the next step is to take the gate's branch from a
level higher in the tree. That was not tried in this release.

4 Against release 2.0
=====================

Table 1 gives the figures that moved. Release 2.0's are from run SO11.

.. list-table:: Table 1. Release 3.0 (SO12) against release 2.0 (SO11)
   :header-rows: 1

   * - Figure
     - Release 3.0
     - Release 2.0
   * - core_clk period
     - 0.833 ns
     - 1.0 ns
   * - Bus rate, each way
     - 19.21 GB/s
     - 16.00 GB/s
   * - Setup at SS_aged
     - +19.7 ps
     - +64.4 ps
   * - Hold, worst of every mode and corner
     - +11.9 ps (FF, both modes)
     - +3.5 ps (FF, shift mode)
   * - Power on the workload at TT
     - 57.6 mW
     - 53.3 mW
   * - Standard-cell area
     - 12,205 um2
     - 12,218 um2
   * - Cells
     - 75,684
     - 76,096
   * - Hold buffers
     - 4,193
     - -
   * - SLVT share
     - 5.9%
     - 5.7%
   * - Skew, insertion core_clk / cfg_clk
     - 49.6 ps, 339.8 / 319.7 ps
     - 42.7 ps, 328.2 / 317.9 ps
   * - Worst clock transition at SS_aged
     - 69.9 ps
     - 63.7 ps
   * - Clock nets above the leaves on M6 / M7
     - 12,351 / 9,568 um
     - 12,846 / 9,093 um

Power rose by 4.3 mW, against the 4.7 mW that the factor of 1.2 alone puts
on release 2.0's 23.7 mW outside the specification's SRAM powers. Those SRAM
powers (29.6 mW) are the same at either grade, and the SRAM clock gates'
saving rests on the kit's abstract macro view, so these power figures are
estimates.

5 Paths by class
================

Table 2 gives the setup classes before (the trial) and after (SO12), each on
sign-off's own extraction at SS_aged, timed by ``flow/path_classes.tcl`` in
one session with the functional constraints. A class's entry is its count of
endpoints under 167 ps and its worst slack.

.. list-table:: Table 2. Setup paths by class, trial against release 3.0 (ps)
   :header-rows: 1

   * - Class
     - T0
     - SO12
     - Worst path in SO12
   * - East ports
     - 325, +15.9
     - 325, +20.4
     - wan_tx_credit to u_egress.credit_pulse, 7 levels
   * - West ports
     - 297, +30.7
     - 470, +21.9
     - mac_rx_tvalid to u_ingress.beat_q[4], 9 levels
   * - Group counts
     - 55, +38.5
     - 56, +22.3
     - u_status.ack_group_q[2] to u_sequencer.count_q[9][8], 24 levels
   * - Splitter, other
     - 2,076, +41.1
     - 2,216, +39.0
     - u_splitter.u_framer.first_read_q to build_q[21], 20 levels
   * - Staging, other
     - 526, +41.2
     - 499, +41.0
     - u_staging.read_frame[0] to read_frame[5], 18 levels
   * - Sequencer, other
     - 105, +39.3
     - 67, +43.0
     - u_cfg_bridge.cbus_addr[2] to u_sequencer.cbus_rdata_q[5], 15 levels
   * - Ingress CRC-32
     - 3, +140.7
     - 12, +45.9
     - u_ingress.crc_q[3] to u_ingress.ing_bad_q, 15 levels
   * - Volume table, stamp, bank address
     - 14, +77.8
     - 11, +80.7
     - volume macro 1 read to u_sequencer.cbus_rdata_q[0], 9 levels
   * - Scoreboard
     - 8, +89.1
     - 8, +79.6
     - u_status.skid_count_q[1] to the scoreboard address, 17 levels
   * - Bank reads (8:1 mux)
     - 14, +132.0
     - 4, +101.3
     - bank 2 read to u_staging.mux_data[44], 10 levels
   * - Bank writes (8 macros)
     - 4, +147.5
     - 7, +142.1
     - u_staging.bank_wdata[80] to bank 7, 10 levels
   * - Failure broadcast
     - 0, +167.3
     - 2, +161.4
     - u_status.stop_q to u_sequencer.count_q[3][1], 13 levels
   * - Reset and stop copies
     - 30, +105.0
     - 132, +131.7
     - u_sequencer.reset_q to a group number, 12 levels
   * - Lowest-free search
     - 194, +80.6
     - 37, +105.3
     - u_splitter.u_free.index_q[6] to u_splitter.s1_stale_q, 15 levels
   * - Crossings
     - 3, +110.3
     - 5, +127.5
     - scan_in[6] into the control unit's chain
   * - AXI4-Lite ports
     - 0, +184.2
     - 1, +151.4
     - cfg_rst_n to u_clocks.cfg_reset_q, 5 levels

The trial and the release differ only in the flow's repair, so the classes
moved by the repair's choices, not by design: the thin classes stayed the
ports and the group counts.

6 Not run or open
=================

- ``make mutant-proofs`` was not run for release 3.0.
- The SRAM gate's clock transition of 69.9 ps (section 3) meets the limit
  with 0.1 ps to spare.
- Sign-off's DRC ran on 90 of 450 windows, as the command samples.
- No run laid out release 3.0's flow at 1.0 GHz.
