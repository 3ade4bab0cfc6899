=========================================================
Release 3.3: failure stop and result arbitration repairs
=========================================================

Release 3.3 is a new layout of RTL that carries release 3.2's drained
interrupt and mends six faults of releases 3.1 and 3.2: a message that waits
in the egress's output stage at the stop, a stop delayed by what waits in the
status handler, results starved by a burst of commands, data and ABTS frames
lost when CONTROL.enable is cleared, a write with FCP_DL 0 left without a
status, and a shift mode that timed no path from scan_en. The outline, pins,
grade and spare plan are release 3.1's.

1 Causes and fixes
==================

The egress decided which message was in flight at its beat builder, while up
to three built beats waited in the output register and the skid buffer
whenever ``wan_tx_ready`` was low. It now sorts the waiting beats at the edge
that ends the stop's cycle: the in-flight message's first waiting beat becomes
its abort beat, the rest of it and every COMMAND or DATA message not yet begun
are withdrawn with their credits returned, and FRAME and CONTROL beats keep
their place. A COMMAND counts as sent only when its last beat leaves the port
without abort (interface, section 5.3).

The status handler decoded a failure only at the head of its input, behind
relayed beats that waited for ``mac_tx`` and behind results that waited for
the event queue, and a stamp's scoreboard write held the head for a cycle. It
now decodes a failure in the port register, reads the scoreboard there for
every STATUS and lets a stamp that meets the read wait in a two-entry buffer.
The design review of the repair (design review, section 8) then showed that
the early stop let the failure walk overtake statuses accepted before the
failing one (F1), and that ``wan_rx_ready`` could fall inside a relayed FRAME
(F2). The walk now waits for those statuses, and ready falls for the buffer
only between messages.

The framer gave refusals and first transfer-readies strict priority over
responses and grants. It now takes the three kinds in turn, a context's own
first transfer-ready still leading its later frames. CONTROL.enable took part
in the match of data and ABTS frames; it now gates only new commands. A write
with FCP_DL 0 was accelerated and then never stamped. It was first refused
with CHECK CONDITION, and after review finding F10 it passes east as a FRAME
for the remote's target to answer, since it carries no data. The shift mode's
SDC held scan_en at 1 by case analysis, so no path from it was timed; it now
holds test_mode alone.

2 Testbench before and after
============================

The new runs were written from the documents by authors other than the RTL's,
and each was run on the RTL of commit b6dea83 before the repair. Table 1 gives
the first miss of each there and the result on the repaired RTL, from
``tb/run_bench.sh`` (the sign-off bench runs them inside the failures and
exchanges groups).

.. list-table:: Table 1. New runs on the RTL before and after the repair
   :header-rows: 1
   :widths: 16 60 24

   * - Run
     - First miss on b6dea83's RTL
     - Repaired RTL
   * - stop_port (seeds 1, 2)
     - COMMAND message began 102 cycles after the failure status, after the
       stop's cycle
     - pass
   * - stop_busy
     - DATA message began 4 cycles after the failure status, after the stop's
       cycle (ENGINE.stop loaded at e0+3 where a stamp met the read, and up
       to e0+90 behind relayed frames)
     - pass, stop at e0+1 and e0+2, last beat by e0+4
   * - results
     - result 1 of 16 answered 405 cycles after its release, bound 64
     - pass
   * - enable_off
     - a data frame left as a kind 0 message where kind 2 was due
     - pass
   * - zero_length
     - an FCP_DL 0 write accelerated (kind 1 message not predicted)
     - pass

The review's F1 run (stop_behind_result) passes on the RTL before the walk
change too: the status handler's ready rule holds at most two beats ahead of
an accepted STATUS, so the review's case is not reached there. It fails on a
copy of the RTL that puts walk steps ahead of results. The F2 monitor failed
on the RTL before the ready change ("wan_rx_ready fell after beat 1 of a
25-beat FRAME"), and the credit count at the end of stop_port fails on a copy
of the egress that keeps the credits of withdrawn beats ("the engine still
holds 21 credits"). Every one of the 24 runs of ``make bench`` passes on the
repaired RTL.

3 Layout runs
=============

Each layout ran the whole flow at 8 threads from its own synthesis. Table 2
gives them with the flow's own figures at SS_aged and FF.

.. list-table:: Table 2. Layout runs of release 3.3
   :header-rows: 1
   :widths: 7 45 48

   * - Run
     - Change
     - Result
   * - T5
     - release 3.1's RTL with the shift SDC that leaves scan_en free
     - 76,907 cells and 12,271 um2 as in release 3.1, +17.2 ps. Sign-off's
       slack group passed 48 of 48, and ``make scan-enable-report`` read
       17,059 endpoints from scan_en, worst setup +5,334.5 ps at SS_aged and
       worst hold +30.2 ps at FF
   * - T1
     - the repair before review (commit 98f050a)
     - routed at +31.6 ps, final +30.7 ps and hold +12.0 ps, 78,933 cells,
       12,477 um2
   * - T4
     - sign-off of T1's layout in the working tree
     - every check that ran passed but design (17 bench runs, at most 12)
       and bench (zero_length changed under it); stopped before mutants and
       rtl. The runs were then grouped into twelve
   * - T2
     - review fixes F1, F2 and F10
     - stopped by the flow after global-route repair: -12.1 ps on
       ``wan_rx_valid`` to the port register's clock gate enable (2 levels,
       112 um of wire), whose input net the ready fix had loaded, and one
       gcell edge over capacity
   * - T3
     - the port register taken every cycle, so no clock gate follows the
       inputs
     - no overflow, routed at +13.8 ps, final +20.2 ps and hold +12.2 ps,
       78,511 cells, 12,540 um2

4 Sign-off
==========

Run SO15 was ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of
commit 31173fc, over an empty build folder. Its layout equals T3's, figure for
figure. The sign-off command ended::

    PASS  bench        15 of 15 items passed, 1784 s
    PASS  mutants      2 of 2 items passed, 3491 s
    PASS  slack        48 of 48 items passed, 1250 s
    PASS  ir           2 of 2 items passed, 2763 s
    PASS  drc          3 of 3 items passed, 3232 s
    SIGNOFF PASS wae: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own checks that follow it in ``make signoff`` all passed, and
make ended without an error after 134 minutes. Their main lines::

    clock_tree: SS_aged func: 21734 clock pins, worst 57.0 ps at clkbuf_2_0_0_core_clk/A, limit 70 ps, 0 over
    clock_tree: SS_aged func: 279785 data pins, worst 73.6 ps at rebuffer13618/A, limit 100 ps, 0 over
    clock_targets: SS_aged core_clk skew 44.1 ps, limit 80 ps
    clock_targets: SS_aged core_clk insertion delay 331.2 ps, limit 350 ps
    clock_targets: SS_aged cfg_clk insertion delay 308.6 ps, limit 420 ps
    clock_targets: utilization 59.3%: cells 12540, taps 182 and macros 13039 um2 over a core of 43449 um2
    vt_share: 78511 logic cells: SLVT 6437 (8.2%), LVT 10640, RVT 61434; limit 32% SLVT
    reset_x: netlist passed
    scan_shift: 256 bits compared over 16 chains, 0 wrong
    view_sdc: shift clock core_clk, period 10000.0, at core_clk

The LEF abstract equals release 3.1's byte for byte: release 3.1's views were
built again from commit 9e29d03 on the same machine, whose layout gave release
3.1's 76,907 cells and 12,271 um2, and the two files compared equal.

Table 3 sets its figures beside release 3.1's (run SO14).

.. list-table:: Table 3. Release 3.3 (SO15) against release 3.1 (SO14)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 3.3
     - Release 3.1
   * - Setup, worst mode and corner
     - +17.6 ps
     - +18.3 ps
   * - Hold, worst corner
     - +12.2 ps (FF)
     - +11.9 ps
   * - Timed endpoints
     - 89,543
     - 70,994
   * - Exceptions in the sign-off SDC
     - 3
     - 4
   * - Power on the workload at TT
     - 59.4 mW
     - 58.1 mW
   * - Standard-cell area, placed cells
     - 12,540 um2, 78,511
     - 12,271 um2, 76,907
   * - Synthesized cells
     - 52,948
     - 51,825
   * - Static IR drop
     - 1.68%
     - 1.57%
   * - Line and branch coverage
     - 97.84% / 97.23%
     - 98.95% / 98.12%
   * - latency_fail_stop_cycles, workload / worst run
     - 3 / 4
     - 3 / 3

The shift mode now times the registers behind the clock gates and every path
from scan_en, which is where the 18,549 more timed endpoints come from, and
its case analysis on scan_en was the exception that left. ``make
scan-enable-report`` on SO15's views and extraction read 17,317 endpoints from
scan_en, worst setup +5,546.8 ps at SS_aged and worst hold +28.2 ps at FF.
Coverage fell by about one point and stays above the 90% bar; which of the
new lines and branches the runs leave unreached was not read. ``make ci`` passed 6 of 6 steps on a clean clone of
commit 1b8f56d in 1,820 s, beside the end of SO15.

5 Not checked
=============

- No run measures how many refusals the framer answers while other results
  wait (design review, F7). The interface gives the rate from the rule.
- The bench's model predicts DATA for a data frame of a stamped context that
  reaches ``mac_rx`` between e0+3 and e0+6 of a failure, which the egress
  discards, so stop_busy holds the host at e0 (a weakness of the model found
  while writing the run).
- The bench's model predicts a transfer-ready for a GRANT that follows its
  context's STATUS, which the remote's rules exclude and the RTL drops when
  the framer is full.
