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

5 Sign-off SO6
==============

The clean-checkout run SO6 (commit 23aadb8) rebuilt the release database and
ran the ECO stage on it again with the same outcome as EC4 (454 cells added,
65 removed, none moved). The sign-off command ended for ECO 1 with::

    PASS  rtl          7 of 7 items passed, 1576 s
    PASS  drc          3 of 3 items passed, 1752 s
    PASS  mutants      2 of 2 items passed, 1953 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        10 of 10 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS wae_eco1: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

Frozen passed all seven items, with the except list allowing the 65 removed
cells and 16 added or removed registers, and the goals met Table 1's targets:
454 cells added (target 500), 65 removed (200), none moved or resized, and
1,845 nets routed again (2,800). Equivalence (``equiv``, against the
patched RTL's synthesized netlist) and ``rtl`` (against the patched RTL)
passed. The bench of the patched copy passed its twelve runs, coverage was
98.95% of lines and 98.12% of branches, and the mutant check caught 30 of 30
over all modules and 19 of 20 over control logic. The survivor, control 100,
holds the enable of ``vol_login_q``, the mutant that survives release 1.0 as
control 101; ``make eco1-mutant-formal`` proves it equivalent on the patched
RTL and its no-reset control fails as it should (run on the working tree after
SO6, same RTL).

6 Abort cases after release, SO7 and SO8
========================================

ECO 1's bench then gained three host-abort cases inside its abort run (commit
b2c105c), with the RTL, the database and the views unchanged:

- an ABTS in each cycle from 4 before to 4 after the FAILED status of its own
  context,
- an ABTS cut on ``wan_tx`` by a failure of the other group, and
- an ABTS that waits in the ring at that failure, so that the walk's CANCEL
  reaches the remote first.

Each case checks the host's frames (one BA_ACC, no FCP_RSP for an aborted
context), what the remote takes, ABORTS, the stop and its bound, and that the
group resumes with its next write applied in order. The abort run printed::

    bench sweep: abts_near_status_-8_to_8 AAAAAAAAAARRRRRRR
    bench sweep: abts_near_grant_-8_to_8 ----------XXXXXXX
    bench sweep: abts_near_failed_-4_to_4 AAAAARRRR
    bench sweep: aborted_near_failed_-4_to_12 ----------------
    bench sweep: abts_stopped_on_wan_leaving_ring CC

Up to offset 0 the ABTS was taken first and counted with no response, and from
+1 the STATUS was taken first and the host got CHECK CONDITION. The cut ABTS
ended with the abort beat, the remote took no ABTS from it, the walk's CANCEL
settled the write with no answer to the host, and the host's second ABTS got
the BA_ACC alone. The ABTS held in the ring left after the CANCEL and got one
BA_ACC. Each new check was seen to fail on a bad input of its own: an inverted
expected outcome, an APPLIED status in place of FAILED, a wrong resume
number, an egress that does not cut a FRAME at the stop, a remote that
answers the cut ABTS, a walk with no CANCEL for aborted contexts, and the
RTL without the fix of design review T1 (``AAAABBBRR``). The check of more
than one CANCEL for a context was not seen to fail.

Run SO7 (``make eco1-signoff SIGNOFF_FLAGS=--record`` on a clean clone of
b2c105c, over SO6's build folder, so that only the bench copy and the views
were made again) gave SIGNOFF PASS wae_eco1 with 28 passed, and its
``runs/signoff.csv`` rows came out equal to SO6's. The bench passed 15 of 15
items, coverage stayed at 98.95% of lines and 98.12% of branches, and the
mutant check caught 30 of 30 and 19 of 20 (control 100 again). The abort run
grew from 76,876 to 100,000 cycles, and the twelve runs took 66 s in SO7
with a CI run beside it (57 s in SO6).

The cut in SO7 was made by holding WAN credit back. A sweep with credit
flowing followed (commit 07a6f29): a FAILED status of the other group accepted
in each cycle from 4 before to 4 after an ABTS's first beat on ``wan_tx``,
each offset its own exchange ending with the group's next write applied in
order. It printed ``abts_cut_by_failure_-4_to_4 AAXWWWWWW``: at -2 the ABTS
was cut, from -1 on it left whole before the stop, and at -3 and -4 it began
after the stop and left whole. The run failed at -4 with::

    BENCH MISS 1 at cycle 99820 (99820.0 ns): FAILED status at -4 from the ABTS on wan_tx: the egress stopped 5 cycles after the failure status

The ABTS began in cycle 4 after the status and ended in cycle 5. The bench
counted every message begun by cycle 4 against the four-cycle bound, and the
documents said both that ``wan_tx`` sends no new beat after the stop and that
FRAME traffic continues (design review, T2). The specification (section 4.2)
and the interface (section 5.3) now give the rule: the stop ends the groups'
write stream, so no COMMAND or DATA message begins after the cycle in which
the stop is set, the message in flight ends with abort by cycle 4, and FRAME
and CONTROL messages may begin and run to their end. The bench's checks
follow it exactly (commit 1ae25e7). The bound and the figure count only the
message in flight, and two new checks flag a COMMAND or DATA message begun
after the stop and a message in flight that ends after the stop without
abort. The RTL is unchanged. Each check was seen to fail on an egress copy
that discards one or two cycles late (``kind 2 message began 3 cycles after
the failure status, after the stop``), one that never cuts (``message in
flight at the stop ended 11 cycles after the failure status without abort``),
and one that cuts two cycles late (``the egress stopped 5 cycles after the
failure status``, workload figure 5). The check of more than one CANCEL for a
context was seen to fail on an egress copy that sends every CONTROL message
twice. The bench takes the stop cycle from the rule (two cycles after a
FAILED status, three after a mismatched APPLIED), since it cannot see it in
the engine, and no run showed a COMMAND or DATA message that begins in cycle
3 and ends by cycle 4, the case that only the new check catches.

Run SO8 (``make eco1-signoff SIGNOFF_FLAGS=--record`` on a clean clone of
10513cf, over SO7's build folder) gave SIGNOFF PASS wae_eco1 with 28 passed,
and its ``runs/signoff.csv`` rows came out equal to SO6's. The abort run
printed the sweeps of SO7 and ``abts_cut_by_failure_-4_to_4 AAXWWWWWW``, the
workload's stop figure stayed at 3 cycles, coverage at 98.95% of lines and
98.12% of branches, and the mutant check caught 30 of 30 and 19 of 20
(control 100). The abort run grew to 117,000 cycles, and the twelve runs took
65 s with a CI run beside SO8. The own checks and the equivalence run passed
again. The formal check of control 100 was not run again, because its RTL was
unchanged since SO7, and make printed SO7's results.

7 Before and after
==================

Table 3 compares release 1.0 with ECO 1, both from SO6.

.. list-table:: Table 3. Release 1.0 and ECO 1 in SO6
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.0
     - ECO 1
   * - Setup, SS_aged
     - +68.3 ps
     - +22.5 ps
   * - Hold, FF
     - +8.8 ps
     - +8.8 ps
   * - Static drop, VDD / VSS
     - 2.54% / 2.69%
     - 2.54% / 2.71%
   * - Power (workload)
     - 87.8 mW
     - 87.9 mW
   * - Cells (logic)
     - 88,610
     - 88,999
   * - Registers on the chains
     - 17,085
     - 17,097
   * - Cell area
     - 13,475 um2
     - 13,515 um2
   * - Wire length
     - 732,827 um
     - 737,870 um
   * - Skew / insertion, core_clk (SS_aged)
     - 29.9 / 319.9 ps
     - 29.9 / 320.1 ps
   * - SLVT share
     - 6.9%
     - 7.0%

The cells added lie where Figure 1 shows them, most of them beside the
ingress at the west edge, under the context RAM, and a few along the
splitter's stage registers. ``build/eco1/flow/eco_cells.txt`` lists each with
its master and place, and each removed cell, and ``eco1_cells.txt`` beside
this record is that list from SO6.

.. figure:: eco1_cells.png
   :width: 600

   Figure 1. ECO 1's added cells (highlighted) on the routed block, with the
   SRAMs' outlines, from SO6's database

8 Not checked
=============

- The ECO's sign-off config excepts the cells that its stage removed, by
  name. A change of the stage that removes other cells needs the list
  written again (``scripts/eco_except.py``).
- The testbench's runs took 65 s under the sign-off command in SO8 (57 s in
  SO6), over its 40 s guide.
- The ring case reaches the CANCEL-first order because the bench returns
  credit 600 cycles after the stop, and the documents give no bound on the
  failure walk's length. With credit flowing, an ABTS that leaves after the
  stop always reached the remote before the CANCEL.
- The bench's failure-stop checks take the stop cycle from the rule, not
  from the engine.
- The target netlist's scan connections are taken from the routed
  database, not from a scan record of the synthesized netlist, so a chain that
  the release had broken would be carried over as it was; the scan shift check
  passed on the ECO database (17,097 registers on the chains).
