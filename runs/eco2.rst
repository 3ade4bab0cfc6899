=====================
Release 3.2: ECO 2
=====================

ECO 2 makes release 3.2 from release 3.1's routed database as a metal-only
change: the drained interrupt (IRQ_STATUS and IRQ_ENABLE bit 1, interface
section 5.3) built from release 3.1's spare cells, with every cell and fill
cell in its place and M6 to M9 and V5 to V9 unchanged. The RTL, model and
bench changes are ``eco/eco2/rtl.patch`` and ``eco/eco2/bench.patch``; the
mainline sources stay release 3.0's.

1 Plan
======

The patched RTL adds four registers and changes two. ``eco/eco2/registers.txt``
lists the six, and the patch is their fan-in cones:

.. list-table:: Table 1. Registers of ECO 2
   :header-rows: 1
   :widths: 40 12 48

   * - Register
     - Clock
     - Change
   * - ``u_cfg_bridge.drained_core``
     - core_clk
     - new: the drained level, registered
   * - ``u_cfg_bridge.drained_q``
     - cfg_clk
     - new: the level in the control domain
   * - ``u_control.irq_drained``
     - cfg_clk
     - new: IRQ_STATUS bit 1
   * - ``u_control.irq_drained_enable``
     - cfg_clk
     - new: IRQ_ENABLE bit 1
   * - ``u_control.irq_q``
     - cfg_clk
     - cfg_irq from either bit
   * - ``u_control.rdata_q[1]``
     - cfg_clk
     - read data bit 1 of both registers

The netlist step on a copy of release 3.1's database found 20 new cells in
those cones (four DFFHQNx1, AO32, OA331, OR3, OR4, NOR2 and INVx1) and no
release pin rewired. Synthesis mapped the 16 gates again onto the spare
kinds, for area: 24 gates (seven NOR2x1, seven INVx2, four NAND2x1, five
AO22x2, one AOI21x1) and the four registers. The plan step counted the nets
of the cones before the layout step::

    eco_patch: 24 gates, 4 registers, 49 nets in the cones, at most 98 nets routed again

The cones hold 25 input nets, 6 output nets and 18 inner nets. Each may bring
one more changed net, the tie net of a spare that it reaches or the branch of
a spare buffer, so the goal on nets routed again is 98.

2 Runs
======

.. list-table:: Table 2. Layout runs of ECO 2
   :header-rows: 1
   :widths: 7 18 35 40

   * - Run
     - Base
     - Method
     - Result
   * - E1
     - L3 (24 um grid, one AO22 and one buffer a group)
     - each gate on the nearest spare to its drivers' mean place
     - Frozen check 13 of 13 passed, 61 nets routed again. The review's
       timing found 46 pins over the 100 ps data limit at SS_aged, the
       worst 157.5 ps (design review, D1)
   * - E2
     - L3
     - as E1, with each gate on the spare whose longest reach is shortest,
       and two rounds of spare buffers on nets over 80 ps in the placement
       estimate, from the nearest free buffer anywhere
     - 41 buffers taken, many over 50 um from their drivers; 21 changed
       nets over their limit once routed, and the stage stopped. Not kept
   * - E3
     - L4 (20 um grid, two AO22 and two buffers a group)
     - one round of spare buffers, each within 12 um of the driver, else
       none
     - 8 buffers, 67 nets changed, 65 routed again on M2 to M5, no routing
       or antenna violation, no changed net over its limit once routed.
       Kept

On L4 the patch took cells of groups 5, 6, 7, 19 and 20, next to the AXI4-Lite
slave. The register spares lay 6 to 30 um from the netlist step's places, the
gates 0.3 to 31 um from their drivers and loads, and the buffers 2 to 11 um
from the drivers whose nets they take over::

    register u_cfg_bridge.drained_core$_SDFF_PP0_         spare_6_flop_0            6.3  clock core_clk
    register u_cfg_bridge.drained_q$_SDFF_PP0_            spare_6_flop_1            6.4  clock _017849_
    register u_control.irq_drained$_SDFFE_PP0P_           spare_5_flop_1           19.3  clock _017849_
    register u_control.irq_drained_enable$_SDFFE_PP0P_    spare_19_flop_1          30.2  clock _017849_
    metal_eco: 8 spare buffers put on stretched nets
    metal_eco: 0 cells added, 0 removed, 0 moved or resized
    metal_eco: 67 nets changed, 65 routed again on M2-M5
    metal_eco: 0 changed nets over their slew or load limit once routed

``make eco-nets ECO=eco2`` compares the routed nets with release 3.1's and
lists each changed net with its pins, routed length and layers::

    eco_net_lengths: 67 nets changed, 930.0 um, layers M1 M2 M3 M4 M5, 0 nets gone
    eco2__03_                          3 pins     38.3 um  M1 M2 M3 M4 M5
    net27180                          13 pins     34.4 um  M1 M2 M3 M4
    net30504                           4 pins     34.2 um  M1 M2 M3 M4 M5
    eco2_buffered_1                    2 pins     33.3 um  M1 M2 M3 M4 M5
    net18189                          10 pins     32.8 um  M1 M2 M3 M4

The median changed net is 14.2 um long and the longest 38.3 um, and no
changed net has a shape above M5. Eleven nets over 80 ps in the placement estimate had no free buffer within
12 um of their driver and kept their wires to the spares; every one met the
limit once routed. The net ``_017849_`` is cfg_clk's root behind the
divider's gate. The full record is ``eco_spares.txt`` in the ECO's build
folder, and ``runs/eco2_cells.png`` shows the spares (yellow) and the ones
that ECO 2 used.

.. image:: eco2_cells.png
   :width: 600

3 Equivalence
=============

Sign-off's equiv check compares the ECO's netlist with the patched RTL's
synthesis and its rtl check with the patched RTL (section 4). The project's
own equivalence run gave no answer on the ECO's netlist: with the
hints of the patched RTL's synthesis it ended INCONCLUSIVE (exit 2) after
24 minutes, "no relation between the registers was found", and with the
hints of release 3.1's synthesis the same after 4 minutes, with 1,015
registers of the reference without a partner. The hints describe a netlist
of a synthesis, and the ECO's netlist is release 3.1's with spares rewired. With
the patched RTL's synthesized netlist as the reference and no hints it
proved all but one point and ended INCONCLUSIVE at its 2,400 s budget on
``u_ingress.ing_bad_q`` (section 4). A metal ECO's ``make eco-signoff``
therefore leaves the run out, and sign-off's two checks stand.

4 Sign-off
==========

Run SO14 built ECO 2 after release 3.1, in the same ``make signoff
SIGNOFF_FLAGS=--record`` from a clean checkout of 5380398, and signed it off
with ``signoff/wae_eco2.toml``::

    PASS  frozen       13 of 13 items passed, 304 s
    ERROR equiv        5 of 6 items passed, 1165 s
            error registers: 33 of 16686 registers' next states are undecided: u_ingress.crc_q[0], u_ingress.crc_q[10], u_ingress.crc_q[11], u_ingress.crc_q[12], u_ingress.crc_q[13] and 28 more
    PASS  gatesim      24 of 24 items passed, 2605 s
    PASS  mutants      2 of 2 items passed, 2939 s
            note: survivor 100 (control): ... u_splitter.v2_valid_q stuck at 1 as the condition of 'if (v2_valid_q) begin', in the logic of u_splitter.vol_login_q
    PASS  rtl          7 of 7 items passed, 4402 s
            note: not a full proof: 118 of 52144 compare points rest on 20000 random cycles (u_egress.skid[0][25], u_egress.skid[1][25], u_egress.wan_tx_data[16] and 115 more)
    PASS  goals        13 of 13 items passed, 0 s
    SIGNOFF FAIL wae_eco2 (not signed off): 28 passed; failed: equiv; not applicable: antenna, rebuilt, levels, faults, record

The frozen check compared the ECO's DEF with release 3.1's and passed its 13
items: the same cells, fill included, in the same places and with the same
masters, the same pins, pin order and outline, and the same wires, vias and
fill on M6 to M9 and V5 to V9. Table 3 gives its figures against the goals.

.. list-table:: Table 3. Frozen figures of ECO 2 (SO14)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Result
     - Goal
   * - Cells added, removed, moved, resized
     - 0, 0, 0, 0
     - 0 each
   * - Nets routed again
     - 67
     - 98 or less

Table 4 sets the ECO's other figures against release 3.1's from the same run.

.. list-table:: Table 4. Release 3.2 against release 3.1 (SO14)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 3.2
     - Release 3.1
   * - Setup, SS_aged
     - +18.6 ps
     - +18.3 ps
   * - Hold, FF
     - +11.9 ps
     - +11.9 ps
   * - Power on the workload at TT
     - 58.1 mW
     - 58.1 mW
   * - Standard-cell area
     - 12,271 um2
     - 12,271 um2
   * - Mutants caught, all / control
     - 100% / 95%
     - 100% / 100%
   * - Line and branch coverage
     - 98.96% / 98.12%
     - 98.95% / 98.12%
   * - Testbench runs under sign-off
     - 75 s
     - 73 s

The own checks ran on the ECO's layout as on the release's (``own-checks``
with the ECO's files): clock and data transition at every corner and mode,
the clock layers, skew and insertion delay, the SLVT share, the scan shift
through all 16 chains, the four-state reset check on the patched RTL and its
netlist (every output known after each reset, ``cfg_irq`` among them), and
the hand-off views. The ECO's LEF abstract equals release 3.1's and release
3.0's byte for byte (``cmp`` of the views). Every own check passed.
The worst data transition at SS_aged is 93.7 ps at ``spare_19_inv_1/A``, the
input of a spare reached by one of the eleven long wires, against 75.0 ps in
release 3.1, and the worst clock pin, skew and insertion delay are release
3.1's (63.9 ps, 42.3 ps, 324.7 / 312.9 ps), since no clock net changed.

ECO 2 is **not signed off**. Sign-off passed 28 checks, and its one failure
is the equiv check, which left 33 registers of the ingress undecided: the 32
bits of the running CRC32 and the bad-frame flag that reads it. ECO 2 keeps
release 3.1's netlist outside its cones, and the patched RTL's own synthesis
builds those CRC32 XOR trees otherwise (run record section 3), so the check's
SAT step, at its conflict limit, finds no answer there. The same run's rtl
check, against the patched RTL, passed with 118 of 52,144 points resting on
its random runs, and the gate simulation of the patched bench on the ECO's
netlist passed all 24 items. Three tries at the proof failed: the sign-off
run, the equiv check alone again with a patience of 4 (the same 33
registers), and the project's equivalence tool on the ECO's netlist against
the patched RTL's synthesized netlist with no hints, which proved all but
one point and ended INCONCLUSIVE at its 2,400 s budget on
``u_ingress.ing_bad_q``. The item is open in ``tb/pending``. The fix is a
synthesis of the patched RTL that keeps release 3.1's structure outside the
ECO's cones, so that the two netlists differ only where the ECO does.

The control mutant that survived, 100, holds the enable of
``u_splitter.vol_login_q``. It survived release 1.0's draw too, and the
formal check of run record "Mutants" proves it equal at the outputs from the
power-up reset on: ``make mutant-formal`` passed it again on this release's
RTL (the splitter is the same in ECO 2's copy), and its variant without the
reset failed as it should.

5 Not checked
=============

- A full proof of the ECO's netlist against the patched RTL's synthesis
  (section 4).
- The review's cases 5 to 8 were worked on run E1's layout; the final
  layout's hold, setup, transition and skew figures are sign-off's and the
  own checks' above.
- ``make mutant-proofs`` was not run.
