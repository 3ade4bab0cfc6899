==================================
Release 3.0: hold in shift mode
==================================

Release 2.0's thinnest margin was hold in shift mode at FF: +3.5 ps in
sign-off (run SO11) against +10.0 ps in the flow's own timing of the same
routed database. The flow timed one constraint set with scan_en left free, in
one session with SS_aged, FF and FF_aged loaded, on its own extraction.
Sign-off times each mode and corner in a session of its own, on its own
extraction, with the mode's constraints. This record finds the difference on
SO11's database, gives the flow's change, and correlates release 3.0's flow
with sign-off.

1 Cause on release 2.0
======================

Sign-off's worst shift hold path at FF is ``cfg_awaddr[13]`` into
``u_control.aw_addr[13]``, at +3.49 ps. The flow timed it at +13.24 ps.
Table 1 splits the 9.75 ps by term. The sign-off column comes from an
openroad session that repeats sign-off's order of commands on the DEF, which
gave sign-off's own figures (3.49 ps and 6,726.42 ps of setup) to 0.1 ps.

.. list-table:: Table 1. cfg_awaddr[13] to u_control.aw_addr[13], hold at FF (ps)
   :header-rows: 1

   * - Term
     - Flow
     - Sign-off, shift
     - Effect on slack
   * - Clock of the input budget
     - cfg_clk
     - core_clk
     -
   * - Arrival at the reference register
     - 151.80
     - 147.28
     - -4.52
   * - Data delay, port to D
     - 57.18
     - 53.58
     - -3.60
   * - Capture clock arrival
     - 179.58
     - 181.25
     - -1.67
   * - Library hold time
     - 6.16
     - 6.12
     - +0.04
   * - Slack
     - 13.24
     - 3.49
     - -9.75

Table 2 moves the session one step at a time from the flow's way to
sign-off's. Uncertainty, derates and reconvergence pessimism are the same in
both and add nothing.

.. list-table:: Table 2. The same path as the session moves to sign-off's way (ps)
   :header-rows: 1

   * - Step
     - Slack
     - Change
   * - Flow's way: three corners, flow constraints, flow's SPEF, constraints before SPEF
     - 13.24
     -
   * - Sign-off's SPEF
     - 9.62
     - -3.62
   * - SPEF read before the constraints and again after
     - 8.62
     - -1.00
   * - Shift constraints, so the AXI4-Lite budget counts from core_clk
     - 5.33
     - -3.29
   * - FF alone in the session
     - 4.28
     - -1.05
   * - openroad in place of the place-and-route tool, on the DEF
     - 3.49
     - -0.79

Three causes make up the gap. The flow's extraction reads port paths about
3.6 ps slower than sign-off's, with fewer coupling capacitors (1.73 million
against 2.67 million). The flow's constraints count the AXI4-Lite inputs from
cfg_clk's mean register, behind the divider's gate, where shift mode counts
them from core_clk's, which is earlier, and a budget read before the
parasitics takes its reference register from a tree with no wires. The
reference register also moves with the corners loaded and with the timer that
runs the budget procedure (1.8 ps together). Paths between registers differ
by 0.3 ps at most.

2 The flow's change
===================

A second ECO round under the shift constraints alone (run G2, release 3.0's
netlist at 0.833 ns) repaired hold with an 11 ps margin and added 1,088 hold
buffers, some of them on the east ports' functional D paths, which shift mode
also times. With no functional scene in that session, setup at SS_aged fell
from +16.3 ps to -26.8 ps (TNS -200 ps), all on ``wan_tx_ready`` into the
egress registers, so the round was not kept.

The ECO round now times both modes in one session (run G3). It has a
functional scene for each corner under the layout constraints and a shift
scene for each corner under sign-off's shift constraints. Setup repair works
on the functional scenes, and hold repair meets every scene without taking
the setup slack that the functional scenes need. Each stage reads the port
budgets once the parasitics are in, and the ECO round and the final timing
read the SPEF again after them. Budgets that were read before the tree existed
stayed in the session beside the later ones, which put every port's hold
135 ps short, so the two-mode session reads the constraints only once the
tree is built. The hold margin of the round is 10 ps, the 5 ps of the port
gap above and 5 ps in hand.

``make mode-timing`` times each mode and corner in a session of its own on
sign-off's extraction of the final database (``MODE_TIMING_SPEF_DIR``, by
default sign-off's parasitics folder) and prints one line for each. With a
folder that holds no SPEF it stopped with an error and printed no figure::

    Error: mode_timing.tcl, 111 mode_timing: func at SS_aged did not finish, see build/flow/mode_timing/func_SS_aged.log

3 Correlation
=============

Table 3 gives release 2.0's database, timed by the flow's session of release
2.0 and by ``mode_timing.tcl``, against sign-off. The flow had one mode, so
its figures stand for both.

.. list-table:: Table 3. SO11 database, worst slack setup / hold (ps)
   :header-rows: 1

   * - Mode, corner
     - Sign-off
     - Flow, release 2.0
     - mode_timing
   * - func SS_aged
     - 64.4 / 25.3
     - 53.9 / 25.3
     - 64.2 / 25.2
   * - func FF
     - 278.4 / 9.5
     - 276.3 / 10.0
     - 278.6 / 8.8
   * - func FF_aged
     - 268.7 / 11.1
     - 266.4 / 11.5
     - 268.8 / 10.5
   * - shift SS_aged
     - 6,493.8 / 25.3
     - not timed
     - 6,493.6 / 25.2
   * - shift FF
     - 6,726.4 / 3.5
     - not timed
     - 6,727.3 / 4.3
   * - shift FF_aged
     - 6,714.7 / 6.6
     - not timed
     - 6,713.8 / 5.6

Table 4 gives run G3, release 3.0's layout at 0.833 ns. The flow column is the
final stage's two-mode session on the flow's extraction. Sign-off ran
``--only slack,electrical`` on the same database, and ``mode_timing`` used
that run's extraction.

.. list-table:: Table 4. Run G3, worst slack setup / hold (ps)
   :header-rows: 1

   * - Mode, corner
     - Sign-off
     - Flow, two modes
     - mode_timing
   * - func SS_aged
     - 19.7 / 31.7
     - 16.3 / -
     - 22.3 / 31.7
   * - func TT
     - 114.4 / 17.6
     - not timed
     - 115.3 / 17.6
   * - func FF
     - 147.2 / 11.9
     - - / 12.0
     - 146.5 / 11.9
   * - func FF_aged
     - 140.4 / 13.2
     - - / 13.2
     - 140.3 / 13.2
   * - shift SS_aged
     - 6,590.5 / 31.7
     - 6,588.2 / -
     - 6,591.3 / 31.7
   * - shift TT
     - 6,723.6 / 17.6
     - not timed
     - 6,724.4 / 17.6
   * - shift FF
     - 6,776.3 / 11.9
     - - / 12.0
     - 6,777.8 / 11.9
   * - shift FF_aged
     - 6,768.3 / 13.2
     - - / 13.2
     - 6,768.0 / 13.2

Hold now agrees to 0.1 ps in every mode and corner, and sign-off's shift hold
at FF went from +0.8 ps in the trial (run T0) to +11.9 ps. Setup at SS_aged
reads 3.4 ps low in the flow and 2.6 ps high in ``mode_timing``. The flow's
stage lines give setup only at SS_aged and hold only at FF and FF_aged, so the
other cells of its column are empty.
