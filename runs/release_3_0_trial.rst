=============================================
Release 3.0: trial of release 2.0 at 0.833 ns
=============================================

Release 2.0's RTL and layout flow were laid out unchanged at the 1.2 GHz grade
(run T0). Only the period moved: ``design.json`` gave 0.833 ns and the
constraints read it from there. The stages also wrote the reports of setup
paths by class and buffers by cause, which change no cell. T0 went through
global routing with repair, and since that stage ended with no overflow and
+9.4 ps of setup, on to the routed database. Sign-off then timed it with
``signoff run --only slack,electrical,clocks`` and ``--only power``. Slacks
are at SS_aged for setup and FF for hold unless a corner is named.

1 Stage figures
===============

Table 1 gives the flow's own figures by stage. "Tree" is the clock tree stage
before its timing repair.

.. list-table:: Table 1. Run T0 by stage (flow's timing)
   :header-rows: 1

   * - Stage
     - Setup (ps)
     - TNS (ps)
     - Hold FF / FF_aged (ps)
     - Cells
     - Cell area (um2)
     - SLVT
   * - Placement
     - +18.7
     - 0
     - -
     - 70,175
     - 11,553
     - 14.3%
   * - Tree, before repair
     - -155.7
     - -54,989
     - -
     - 72,427
     - 11,871
     - 14.5%
   * - Tree, after repair
     - +6.9
     - 0
     - +10.0 / +11.0
     - 75,208
     - 12,133
     - 14.2%
   * - Global route, before repair
     - +1.2
     - 0
     - +5.9 / +7.9
     - 75,208
     - 12,133
     - 14.2%
   * - Global route, after repair
     - +9.4
     - 0
     - +10.2 / +11.8
     - 73,968
     - 12,098
     - 9.3%
   * - Routed, after ECO
     - +11.6
     - 0
     - +7.3 / +8.9
     - 74,176
     - 12,114
     - 9.2%

Global routing left no gcell edge over capacity, and detailed routing left
no violation.

2 Setup paths by class
======================

Table 2 splits the setup endpoints by class at three points. The classes are
those of ``flow/path_classes.tcl``, where the first matching rule wins, so a
path from a reset copy into the splitter counts as reset and stop, and the
staging banks' write fanout and read mux are the paths that end or start at a
bank macro. "< 167" counts the endpoints with less slack than the 167 ps that
the step from 1.0 to 0.833 ns takes away. The last column is sign-off's
extraction of the routed database, timed by the same script in one session at
SS_aged with the functional constraints.

.. list-table:: Table 2. Endpoints, failing endpoints and worst slack by class (ps)
   :header-rows: 1

   * - Class
     - Endpoints
     - Tree before repair: failing, WNS
     - Global route after repair: < 167, WNS
     - Routed, sign-off's extraction: < 167, WNS
   * - scan_en and test ports
     - 16,994
     - 5,205, -155.7
     - 16,984, +20.6
     - 14, +92.7 (30 endpoints)
   * - Crossings (cfg_clk and core_clk)
     - 242
     - 48, -34.3
     - 187, +50.9
     - 3, +110.3 (94 endpoints)
   * - West ports
     - 503
     - 2, -17.6
     - 336, +23.5
     - 297, +30.7
   * - East ports
     - 325
     - 20, -41.0
     - 325, +9.4
     - 325, +15.9
   * - AXI4-Lite ports
     - 117
     - 0, +267.0
     - 0, +182.6
     - 0, +184.2
   * - Bank writes (8 macros)
     - 1,104
     - 0, +51.4
     - 42, +118.3
     - 4, +147.5
   * - Bank reads (8:1 mux)
     - 21 to 36
     - 0, +71.4
     - 14, +98.6
     - 14, +132.0
   * - Volume table, stamp, bank address
     - 451
     - 0, +14.1
     - 23, +71.8
     - 14, +77.8
   * - Context table lookup
     - 279
     - 0, +134.7
     - 6, +130.7
     - 3, +158.2
   * - Scoreboard
     - 42
     - 0, +33.3
     - 9, +88.1
     - 8, +89.1
   * - Failure broadcast
     - 50 to 64
     - 0, +131.2
     - 11, +42.1
     - 0, +167.3
   * - Reset and stop copies
     - 2,695 to 2,799
     - 0, +26.9
     - 89, +92.7
     - 30, +105.0
   * - Group counts
     - 305 to 315
     - 0, +10.5
     - 58, +25.5
     - 55, +38.5
   * - Lowest-free search
     - 514 to 823
     - 0, +70.1
     - 126, +64.9
     - 194, +80.6
   * - Splitter, other
     - 14,720 to 15,095
     - 30, -32.5
     - 2,341, +12.1
     - 2,076, +41.1
   * - Ingress CRC-32
     - 97
     - 1, -8.7
     - 8, +133.7
     - 3, +140.7
   * - Ingress, other
     - 983 to 1,013
     - 0, +117.7
     - 14, +19.2
     - 12, +34.6
   * - Staging, other
     - 6,893 to 6,913
     - 41, -26.2
     - 591, +19.2
     - 526, +41.2
   * - Sequencer, other
     - 1,422 to 1,571
     - 9, -26.0
     - 178, +16.9
     - 105, +39.3
   * - Status, egress, MAC return, control
     - 4,222 to 4,347
     - 5, -9.5
     - 554, +35.4
     - 418, +60.6

The worst path of each class that fails or comes near is the following, with
start, end, logic levels, cell and wire delay, wire length and the largest
fanout on the path, at global routing after repair::

    port_east     wan_tx_ready -> u_egress.wan_tx_kind[1], 7, 213, 3, 25 um, 8
    splitter      u_splitter.u_framer.first_count_q[0] -> u_splitter.u_framer.build_q[86], 19, 640, 25, 220 um, 12
    sequencer     u_cfg_bridge.cbus_addr[10] -> u_sequencer.g_group[13].number_q[39], 15, 632, 29, 203 um, 20
    staging       u_staging.read_frame[1] -> u_staging.read_frame[4], 17, 662, 7, 111 um, 11
    ingress       u_ingress.rx_data_q[102] -> u_ingress.ing_bad_q, 16, 623, 7, 70 um, 3
    port_test     scan_en -> u_splitter.u_login.g_entry[19].u_gate_0.u_icg/SE, 9, 170, 31, 216 um, 14
    group_counts  u_status.ack_group_q[0] -> u_sequencer.count_q[0][8], 22, 620, 7, 66 um, 6

The SRAMs' own times enter the bank, volume, context and scoreboard classes.
Their aged typical views give 251.8 ps from clock to read data at SS_aged with
the 10% macro derate, and 20 to 50 ps of setup at the address and data pins.
These paths are estimates.

3 Sign-off of the routed trial
==============================

Sign-off passed slack (48 items), electrical (17) and clocks (16) and gave
these figures::

    setup_slack_func_SS_aged_ns 0.021352   hold_slack_func_FF_ns 0.000836   hold_slack_func_FF_aged_ns 0.002574
    setup_slack_shift_SS_aged_ns 6.603671  hold_slack_shift_FF_ns 0.00079   hold_slack_shift_FF_aged_ns 0.002315
    clock_latency_ns 0.2759   clock_skew_ns 0.0417   port_skew_ns 0.0147   clock_slew_ps 44.5
    power_mw 57.928

The worst setup path is ``wan_tx_ready`` into the egress output registers
(+21.4 ps), whose clock arrives 37.6 ps before the mean register that the
east budget counts from. The worst hold path in both modes is ``scan_in[15]``
into the splitter's first chain register (+0.8 ps at FF), which the flow had
timed at +7.3 ps. Its budget counts from a reference register whose arrival
at FF was 150.6 ps in the flow's three-corner session and 144.9 ps in sign-off's
FF session.

4 Clock, hold, threshold and buffers
====================================

The tree's latest register arrival was 326.6 ps at SS_aged against the 350 ps
limit, with 51.1 ps of skew in the flow's timing and 41.7 ps in sign-off's.
cfg_clk's registers arrived between 280.0 and 299.1 ps. The hold repair left
3,109 hold buffers after global routing and 3,317 after the ECO round. T0's
stages did not yet count the hold endpoints. Run G3, whose tree stage
differs from T0's only by the scan enable's exception, found 1,340 endpoints
under the 10 ps hold margin at FF and 1,089 at FF_aged before the tree's
repair, and none after it. SLVT
was 9.2% of cells against the limit of 32%. Table 3 gives the buffers by
cause on the routed database.

.. list-table:: Table 3. Buffers by cause, run T0 routed
   :header-rows: 1

   * - Cause
     - Count
   * - Setup repair
     - 8,866
   * - Hold repair
     - 3,317
   * - Clock tree
     - 1,722
   * - Slew and load repair
     - 906
   * - Port buffers
     - 534
   * - Synthesis
     - 5
   * - Scan enable's tree (buffers and inverters, of all causes)
     - 1,984

5 What stands in the way
========================

At the flow's own timing nothing failed after repair, and sign-off met every
bar that it timed. Three findings set the fixes of the next runs.

- F1, scan enable. The layout constraints time scan_en as a functional input
  at 0.833 ns. Its 16,994 endpoints were 5,205 of the tree stage's failing
  endpoints and its worst path (-155.7 ps), and the repair sized that tree for
  a clock it never sees: sign-off holds scan_en low in functional mode and
  times it at 10 ns in shift mode. Fix: the layout constraints leave its
  setup untimed. Expected: those endpoints leave the repair's setup view, with
  no change in sign-off's slack.
- F2, port hold. The flow's three-corner session and its extraction read port
  hold paths 6.5 ps above sign-off (``scan_in[15]``, +7.3 against +0.8 ps),
  and the flow never times shift mode, in which the AXI4-Lite ports count
  from core_clk (run record "Release 3.0: hold in shift mode"). Fix: the ECO
  round times both modes in one session and repairs hold with a margin that
  covers the port gap, and the port budgets are read once the parasitics are
  in. Expected: sign-off's hold near +5 ps or more in both modes, with setup
  kept.
- East ports and group counts. These are the thinnest setup classes
  (+21.4 ps and +38.5 ps in sign-off's extraction), with 325 of 325 east
  endpoints under 167 ps. Both meet, so their RTL stays as it is: the east
  path is one enable behind the port's input buffer, and the group count is
  release 2.0's adder. They are watched in the runs that follow.
