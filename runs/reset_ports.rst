==========================================
Synthesis S4: reset ports on core_clk
==========================================

1 Cause and fix
===============

The four-state reset check failed on the synthesized netlist of commit 581362f.
From an all-X start the divider's toggle took its hold-open term from the
control unit's cfg_clk reset register, which sits behind the gate that the
toggle enables. The kit's flop model keeps X on an X clock edge, so the loop
never became known. core_cfg_phase and the nine cfg outputs stayed X.

Both reset ports are now sampled on core_clk in ``u_clocks``, and the gate is
held open from the second cycle in which both samples are asserted. A new
core_clk register, ``cfg_gate_held``, keeps the control unit's reset asserted
while the gate is held, so the first working cfg_clk cycle after both resets is
2.0 ns. cfg_rst_n is timed against core_clk at 400 ps. The specification,
section 2.2, derives the count.

2 Runs
======

S4 is ``make synth TOOLS_THREADS=2`` on the reset change. The reference is the
same command on an export of commit 581362f. Both reset checks ran with
``scripts/check_reset_x.sh``, on the RTL and on each netlist. The testbench ran
as ``tb/run_bench.sh test=resets test=reset_lengths test=registers
test=workload`` on the new RTL.

.. code-block:: text

   581362f  reset_x: 1350 output samples over 50 cycles, 10 outputs unknown
   581362f  reset_x: FAIL netlist simulation exited with 2
   S4       reset_x: 1350 output samples over 50 cycles, 0 outputs unknown
   S4       reset_x: netlist passed

Table 1 compares the two syntheses. Slack is the synthesis tool's figure with
ideal clocks and wires by fan-out.

.. list-table:: Table 1. Synthesis before and after the reset change
   :header-rows: 1
   :widths: 28 24 24 24

   * - Figure
     - 581362f
     - S4
     - Change
   * - Cells
     - 53,141
     - 53,154
     - +13
   * - Registers
     - 14,460
     - 14,462
     - +2
   * - Area (um2)
     - 21,046.0
     - 21,051.7
     - +5.7
   * - WNS (ps)
     - -142.0
     - -132.8
     -
   * - TNS (ps)
     - -25,970.7
     - -3,357.7
     -
   * - Four-state netlist check
     - 10 outputs X
     - pass
     -

The two new registers are ``both_in_reset_q`` and ``held_q`` in ``u_clocks``.
The slack change was not traced to its paths. With the S4 netlist and the
functional constraints at SS_aged, OpenSTA gives the cfg_rst_n port 489 ps of
slack into the control unit's reset register and 537 ps into its core_clk
sample, with ideal clocks.

3 Not run
=========

The layout, the sign-off command and the own layout checks were not run on
the change. ``signoff run --only lock`` reported not applicable from a work
tree without the locked copy beside it, and the limits file was compared with
the locked copy by hand instead (no difference). The four-state check covers the
outputs only, so registers without a reset that hold a request's fields stay
X until the first access, which the check does not see.
