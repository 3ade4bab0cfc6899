==================================================
Testbench and four-state check of the reset ports
==================================================

1 Runs
======

The testbench ran on the RTL of the reset change (commit cffc659, with its
documents from 43d23f5) through ``tb/run_bench.sh``, which builds it in the
simulator with two jobs. Every run of its list passed. Three new runs start
from a random register state (``+verilator+rand+reset+2`` with a seed) and
power up with both resets held for their least length of 8 core_clk cycles.
The probes of ``tb/wae_probes.sv`` were bound in every run.

Table 1 gives the runs that exercise the resets.

.. list-table:: Table 1. Reset runs on the new RTL
   :header-rows: 1
   :widths: 40 20 20 20

   * - Run
     - Cycles
     - Time (s)
     - Result
   * - test=reset_offsets, seed 1
     - 418,056
     - 20.5
     - pass
   * - test=reset_offsets, seed 2
     - 417,370
     - 20.0
     - pass
   * - test=reset_accesses, seed 1
     - 21,282
     - 0.9
     - pass
   * - test=resets
     - 73,014
     - 3.8
     - pass
   * - test=reset_lengths
     - 117,834
     - 5.1
     - pass

In reset_offsets a core-side write took 18 cycles from its issue to its
response. Each reset alone and both together were therefore asserted at 28
offsets, from 8 cycles before the issue of a core-side write or read to 19
after it, starting and ending at both phases of cfg_clk. Both together were asserted and released at
once, released one after the other in either order, and asserted one after the
other in either order, 1 to 4 cycles apart. That gives 196 resets at the least
length in each run.

2 Checks seen to fail
=====================

The new runs and the probes were run on the RTL before the change (581362f)
and on five copies of the new RTL, each with one fault. The copies were kept
outside the repository. Table 2 gives the first miss of each.

.. list-table:: Table 2. Runs on faulty RTL
   :header-rows: 1
   :widths: 30 22 48

   * - RTL
     - Run
     - First miss
   * - 581362f
     - test=resets
     - cycle 22: cfg_clk rising edges 1 ns apart while a cfg_clk register is
       out of reset (resets 1, at the edge before 0)
   * - Bridge acknowledge cleared in a core reset
     - test=reset_accesses
     - cycle 2319: the bridge's core side took an access that the cfg side did
       not request. Cycle 2334: read 0104 gave 000000fe, expected 00000000
   * - Acknowledge not following the request in a cfg reset
     - test=reset_accesses
     - cycle 2185: the bridge's core side took an access that the cfg side did
       not request
   * - core_cfg_phase cleared by the core reset
     - test=reset_accesses
     - cycle 3 (probe) and cycle 5 (port check): core_cfg_phase low while the
       divider's gate is held open
   * - Gate held open from the first cycle of both resets
     - test=reset_offsets, seed 1
     - cycle 78013: cfg_clk rising edges 1 ns apart (resets 0, at the edge
       before 1). Cycle 283944 gives the same miss where cfg_rst_n is
       asserted while core_rst_n is held
   * - Control reset register not kept asserted while the gate is held
     - test=reset_offsets, seed 1
     - cycle 10: cfg_clk rising edges 1 ns apart (resets 1, at the edge
       before 0)

The invented access of the second copy carries the cleared address and changes
no register, so only the bridge probe sees it. Both bridge faults fail
test=resets too, the first also at the ports (read 0100 gave 00000001,
expected 00000000). The copy with the gate held from the first cycle passes
reset_accesses, which holds both resets together only at power-up, where the
probe starts judging once the control registers have taken their reset.

3 Four-state check
==================

``make synth TOOLS_THREADS=2`` on the merged RTL gave 53,154 cells, 14,462 of
them registers, and 21,051.7 um2, as in S4. ``make check-reset-x`` then passed
on the RTL and on that netlist. A copy of the netlist in which the D input of
``u_clocks.cfg_reset_q`` was tied to 1, so that the divider never sees
cfg_rst_n and its gate never opens, made the check fail.

.. code-block:: text

   netlist      reset_x: 1350 output samples over 50 cycles, 0 outputs unknown
   netlist      reset_x: netlist passed
   tied sample  reset_x: FAIL core_cfg_phase unknown in cycle 0 after reset
   tied sample  reset_x: 1350 output samples over 50 cycles, 10 outputs unknown
   tied sample  reset_x: FAIL netlist simulation exited with 2

The check's stimulus already drives cfg_rst_n 0.1 ns after a core_clk edge and
needed no change. test=reset_accesses also passed in the four-state simulator
(``FOUR_STATE_SIM`` of ``tb/run_bench.sh``), from an unknown start.

4 Not run
=========

The probes reach inside the design, so the bench that sign-off runs leaves them
out, and the list in ``design.json`` already holds twelve runs. The reset sweep
and the probes therefore run only from ``tb/run_bench.sh``. Sign-off still sees
the accesses after a reset alone in test=resets and the phase through the port
check. ``signoff run --only design`` and ``signoff run --only bench`` passed on
this bench, with the runs held to two cores. Before reset_accesses was
shortened, the bench check noted that its twelve runs took 42 s in all,
against the 40 s that it asks for. After it, the note was gone.

The four-state check covers both
resets together at power-up, not a reset alone. The four-state simulator does
not take the probes' bind (a run with ``+probes`` reports them as not bound),
so its runs go without them, and the other new runs were not run in four
states. The layout and the sign-off command as a whole were not run.
