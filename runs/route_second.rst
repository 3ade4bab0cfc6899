=========================================
Route and sign-off: no global overflow
=========================================

Run R2 took the frozen netlist (53,129 synthesized cells) through the layout
again once global routing had to end with no gcell edge over capacity. The
first clean-checkout run of ``make signoff`` on it (commit 9aaab42) found one
clock trunk off its layers, which the ECO stage now routes again. Run SO3 was
``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of commit 471560a.
It ran synthesis, every layout stage, the views, one whole recorded run of the
sign-off command and the project's own checks.

1 Global-route overflow
=======================

R1's global route ended with 5 gcell edges one track over the capacity that the
router keeps after its hold-back, and the router reported it only as a note.
Three lay at x 190 to 201 um and y 51 to 53 um, below banks 6 and 7, one each
on M2, M4 and M6, where the trunks of several gated clocks cross the ingress
and staging logic. Two were on M6 over banks 6 and 7, in gcells that keep 3
and 6 tracks there. The global-route stage and the ECO's global route now stop on any such
edge. On R1's own placement the stage stopped with
``route: 5 gcell edges over capacity before detailed routing``.

M6 and M7 carry no cell pins, and on R1 they held 39% and 13% of their
capacity, so their hold-back went from 25% to 15%. That left one edge on M2 at
(200.6, 51.9) um, where the cells fill 72% of a 6 um window. Placement that
swells cells where global routes crowd, with the router's own capacities, then
left none, at about the same timing. Both changes are kept.

Table 1 compares the global route before and after these changes.

.. list-table:: Table 1. Global route, before and after
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - R1
     - M6 and M7 at 15%
     - R2
   * - Edges over capacity, first route
     - 5
     - 1
     - 0
   * - Edges over capacity, after repair
     - 5
     - 1
     - 0
   * - Setup at SS_aged after repair (ps)
     - +23.1
     - +30.4
     - +29.8
   * - Hold at FF after repair (ps)
     - +10.0
     - +10.0
     - +10.7
   * - core_clk skew after repair (ps)
     - 45.9
     - 47.3
     - 32.6

2 Layout
========

The table gives the flow's own figures after each stage of R2. Setup is at
SS_aged with propagated clocks and the flow's parasitics, hold at FF and
FF_aged.

.. list-table:: Table 2. Figures by stage (run R2)
   :header-rows: 1
   :widths: 16 14 18 26 26

   * - Stage
     - Setup (ps)
     - Hold FF / FF_aged (ps)
     - Clock
     - Cells
   * - placement
     - +1.1 (ideal)
     - -
     - -
     - 79,551
   * - clock tree
     - +33.9
     - 10.0 / 11.1
     - core_clk 282-307 ps, skew 25 ps
     - 82,872
   * - route
     - +30.8
     - 9.1 / 10.4
     - core_clk 267-298 ps, skew 31 ps
     - 84,714
   * - ECO and final
     - +30.8
     - 11.2 / 12.9
     - cfg_clk 269-287 ps, skew 17 ps
     - 85,330

The router left no violation, no antenna rule was broken, and the final stage
found every row filled, the taps kept and every supply pin connected. The SLVT
share fell from 4.6% to 3.8%.

3 A clock trunk off its layers
==============================

In the first clean-checkout run the sign-off command passed, but the own
clock-layer check failed on one net. The router had moved the trunk of the
gated clock ``_015715_`` from one M6 track to the next through a 0.17 um jog on
M4 and M5 at (103.0, 29.3) um, 5.6 um from its nearest pin, and the check takes
only shapes within 1.5 um of a pin as pin access. The jog was already in the
routed database before the ECO. Routed again alone, the net kept to M6 and M7.
The ECO stage now finds every clock net above the leaves with a shape below M6
more than 1.5 um from its pins and routes it again with the repaired nets. On
that layout it found the one net, the check passed at SS_aged, and the flow's
timing did not change.

4 Four-state reset check on the netlist
=======================================

The check still fails on the synthesized netlist, as in R1: core_cfg_phase and
the nine cfg outputs stay unknown after both resets. From an all-X start the
divider's toggle is X, so the cfg_clk gate passes X edges. The cfg reset
register sits behind that gate, and the kit's flop model leaves its output X
on an X clock edge whenever the data differs from the stored X. The toggle
takes its phase from that register through ``u_clocks``, so nothing in the
loop ever becomes known. The RTL run passes, because a behavioural register
takes a rising X edge as a clock. In silicon the toggle powers up at 0 or 1
and runs, so the loop resolves within a few cycles. Sign-off's gate
simulations from random starts pass.

Three ways to break the loop in the design were weighed, and none was made.

- Sampling the cfg_rst_n port with a core_clk register. The port's budget is
  900 ps of cfg_clk, and the next core_clk edge comes 1,000 ps after the
  cfg_clk edge. Timed on R1's layout with the flow's parasitics, a register
  clocked like ``u_clocks``' core reset register would leave 61 ps for the
  port's path at SS_aged and need 46 ps on it at FF_aged for hold, because
  its clock arrives 28.6 ps after the cfg_clk registers' mean there. R1's own
  port path, an input buffer and two hold buffers, takes 47 ps at FF_aged and
  114 ps at SS_aged. An earlier or later clock on the register moves both
  bounds and keeps the gap, and the 5% OCV derate is not yet counted.
- Holding the gate open during a core reset alone. The design review
  (section 1, R8) showed that this gives the running cfg_clk domain a 1.0 ns cycle.
- A synchronizer from the cfg_rst_n port into core_clk. The specification
  has no asynchronous clock and no synchronizer (section 2.1), and the change
  would reopen that rule. A false path on the port would also make sign-off's
  crossing check take cfg_rst_n as an asynchronous input of both domains.

The miss was listed in signoff/pending under ``reset_x_netlist`` until the
reset ports moved to core_clk (Synthesis S5: reset ports on core_clk).

5 Sign-off run SO3
==================

SO3 rebuilt everything from a clean checkout of commit 471560a (the flow's
layout is that of 759591a, and the later commits change the bench and the
documents). The sign-off command ran whole with ``--record`` in about 33
minutes on 8 cores, and runs/signoff.csv is written by it. Its last lines:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1730 s
   PASS  mutants      2 of 2 items passed, 1938 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: ... setup_slack_ns=0.036568 hold_slack_ns=0.01028 timed_endpoints=61366 ...
   SIGNOFF PASS wae: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The lock item found nothing to compare against in the clean checkout and was
not applicable there. ``signoff run --only lock`` in the working tree of the
same commit passed it (2 of 2 items).

Table 3 compares the sign-off figures of SO2 and SO3.

.. list-table:: Table 3. Sign-off figures, SO2 against SO3
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - SO2 (R1)
     - SO3 (R2)
   * - Setup, SS_aged, both modes (ps)
     - +31.9
     - +36.6
   * - Hold, all corners and modes (ps)
     - +10.0
     - +10.3
   * - Static drop, VDD / VSS
     - within 3%
     - 2.54% / 2.62%
   * - Power on the workload run, TT (mW)
     - 86.0
     - 86.3
   * - Mutants caught, all / control
     - 27 of 30 / 19 of 20
     - 28 of 30 / 19 of 20
   * - Lines / branches covered
     - passed
     - 98.9% / 97.8%
   * - DRC markers judged, LVS opens and shorts
     - 0, 0, 0
     - 0, 0, 0

Timing, drop and power rest on the SRAMs' typical-only views, so they are
estimates where a path or a current touches an SRAM. DRC ran on 90 of the
die's 450 windows, as the command samples, and found nothing outside the
rules that stock blocks break too. LVS traced metal and vias to the cells'
pins, since the kit has no LVS deck.

6 Own checks on SO3's layout
============================

``make signoff`` then ran the project's own checks on the same layout (about
20 minutes). All passed but the four-state reset check on the netlist.

.. list-table:: Table 4. Own checks, SO3
   :header-rows: 1
   :widths: 34 46 20

   * - Check
     - Figure
     - Result
   * - Clock layers
     - 268 trunk nets: 7,823 um on M6, 5,973 um on M7, 292 um of pin access below
     - pass
   * - Clock and data transition
     - clock 60.7 ps, data 83.3 ps worst (SS_aged), every corner and mode checked
     - pass
   * - Skew and insertion
     - skew 30.0 ps, insertion 299.9 ps core_clk and 289.6 ps cfg_clk (SS_aged)
     - pass
   * - Utilization
     - 57.8% routed, cells, taps and macros over the core
     - pass
   * - SLVT share
     - 3.8% of 85,330 logic cells
     - pass
   * - Scan shift
     - 16 chains of 903 or 904 registers, 256 bits compared, 0 wrong
     - pass
   * - Four-state reset, RTL
     - 1,350 output samples, 0 unknown
     - pass
   * - Four-state reset, netlist
     - core_cfg_phase and the nine cfg outputs unknown (section 4)
     - fail

.. figure:: route_r2.png
   :width: 600

   Routed block of run R2
