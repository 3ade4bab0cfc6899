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
