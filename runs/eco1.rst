=======
ECO 1
=======

1 Change
========

ECO 1 makes release 1.1 from the routed database of release 1.0 (commit
514c8bd). It carries three changes of function, each with its reason:

- The FCP_CMND length rule (interface, sections 1.2 and 5.1). Release 1.0 read
  FCP_DL at a fixed place and passed any command that was not exactly 60 bytes
  east as a FRAME, so a WRITE(32) to a volume of an active group left
  unstamped. The ingress now takes the additional CDB length L from beat 2,
  FCP_DL from word 13 + L and checks that the frame is 60 + 4L bytes. Every L
  is accelerated, and a write for a listed volume that is not is refused.
- The review of that change (design review, section 5): a command frame of
  three beats no longer leaves its volume answer to the command behind it
  (E1), and a write with RDDATA set is refused (E6).
- A host-abort case of release 1.0 that the abort offset run found: an ABTS
  that reached the engine one to three cycles after the STATUS of its context
  got both outcomes, the response and the ABORTS count (design review, T1).

The RTL change is ``eco/eco1/rtl.patch`` (wae_ingress.sv, wae_splitter.sv and
wae.sv). The reference model and testbench changes are patches beside it.
``make eco1`` applies them to a copy of the sources in ``build/eco1/src``.

2 Targets
=========

The targets were set from the size of the patched logic before the ECO's
sign-off run. Synthesized from the patched RTL and taken onto the release
netlist, the change needs 186 new gates and 14 new registers, so the patched
logic is 200 cells. The changed registers are those of the command parse in
the ingress, the held command fields, the class pipeline's command stages,
the volume answer and the host-abort decision in the splitter.

Table 1 gives the targets, as goals on the frozen check's figures in
``signoff/wae_eco1.toml``.

.. list-table:: Table 1. Targets of ECO 1
   :header-rows: 1
   :widths: 18 12 70

   * - Figure
     - Target
     - Derivation
   * - cells_added
     - 500
     - the 200 cells of the patched logic, one repair or hold buffer for
       each of them, and half as many again for the buffer tree of the new
       command-field enable, which loads about a hundred release flops
   * - cells_removed
     - 200
     - no more of the release's logic than the patched logic that
       replaces it
   * - cells_moved
     - 0
     - every cell of the release keeps its place
   * - cells_resized
     - 0
     - every cell of the release keeps its size
   * - nets_rerouted
     - 2,800
     - four nets a cell, the mean of the new cells' pins, for each cell
       added or removed at the targets

3 Method
========

The ECO stage (``flow/eco1.tcl``, ``make eco1``) starts from the release's
``6_final.odb``. The patched RTL is synthesized whole with the release's
synthesis script, and ``scripts/eco_target.py`` turns that netlist into the
target: every register that the release has takes the release's scan flop,
its scan enable and its place in the chains, read from the routed database, so
that the target differs from the release in function only. The router's
netlist update then takes the database to the target. It pairs registers,
macros and ports by name, proves which nets of the release still carry the
target's signals, and adds only the gates that the changed registers need, so
the new logic is derived from the patched RTL and not laid out again. The
stage then:

- moves new loads of input ports behind the release's port buffers,
- turns each new register into its scan twin in place and stitches it into the
  chain in front of the nearest chained register, and writes the chain record
  again,
- locks every cell of the release, marks it don't-touch, removes the fill,
  legalizes the new cells into free sites and repairs slew, setup and hold on
  the new nets only,
- stops if any cell of the release moved,
- removes the wires of every net whose pins changed, routes those nets
  incrementally (global routing must end without overflow), fills, and runs
  the detailed router.

The release's ``finish.tcl``, GDS and view rules then run on the ECO's folder
``build/eco1/flow``. ``signoff/wae_eco1.toml`` signs it off with the locked
limits, a frozen table against the release's DEF (ports, pins, pin order,
outline, placement and clock tree, with the removed cells and the added and
removed registers excepted), and the targets of Table 1.

4 Runs
======

Table 2 gives the ECO stage's runs. EC1 to EC3 give the stage's own extracted
figures, and EC4 the sign-off command's.

.. list-table:: Table 2. Runs of the ECO stage
   :header-rows: 1
   :widths: 8 40 13 13 13 13

   * - Run
     - Change
     - Setup (ps)
     - Hold (ps)
     - Added
     - Removed
   * - EC1
     - netlist change, placement of the new cells, no repair
     - -245.0
     - +9.5
     - 202
     - 48
   * - EC2
     - repair of the new nets with the release's cells locked
     - +31.3
     - +9.5
     - 329
     - 48
   * - EC3
     - the review's fixes and the host-abort fix as first written
     - -190.0
     - +9.5
     - 527
     - 57
   * - EC4
     - host-abort fix moved to the ABTS's decision
     - +22.5
     - +8.8
     - 454
     - 65

EC1 missed setup by 245 ps on the command fields of the splitter. The new
enable of those 100 registers was one gate with no buffer tree (561 ps on one
inverter). EC2 repairs the new nets after legalization, with the release's
cells locked and left alone, and met timing.

EC3 carried the fixes of the review and the host-abort fix. The first
version of the latter bypassed a taking of the ABTS into the event stage's
response, which put the ABTS decision (login and OX_ID compares) in front of
the framer's push and the failure walk: 190 ps short at
``u_splitter.walk_phase_q``. EC4 moves the check to the ABTS's side instead:
an ABTS is not taken when the event stage closes its context in the same
cycle, which gives the same single outcome (design review, T1) with no new
path into the event stage. Both versions passed the abort runs of the
bench.

EC4's worst setup path runs from ``mac_rx_tvalid`` through the wider beat
decode to the header field registers of the ingress (+22.5 ps at SS_aged
against +68.3 ps in release 1.0, where the three-bit count decoded faster).
The frozen check counted 454 cells added, 65 removed, none moved or resized
and 1,845 nets routed again, within the targets.
