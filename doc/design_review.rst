Design review
=============

The architecture was reviewed before design work. The review worked concrete
cases through it and reported only the faults that it could show, and the
architecture was then fixed. A
second review of the exchange protocol followed, and the specification and the
interface document carry its fixes. The findings of the protocol models are in
Protocol models, section 5. A later change of the reset scheme, which moved
cfg_rst_n onto core_clk, got the same review (section 3), and so did the
handling of a host abort (section 4), the FCP_CMND length rule of ECO 1
(section 5), release 2.0's power and area recovery (section 6) and ECO 2's
drained interrupt with release 3.1's spare cells (section 7), and release
3.3's repair of the failure stop and the result arbitration (section 8).

1 First review
--------------

Table 1 gives each finding of the first review with its fix and the run that
covers it. Testbench runs are named by their plusarg.

.. list-table:: Table 1. First review
   :header-rows: 1
   :widths: 5 35 9 31 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Nothing carried traffic westward. A write needing a second
       transfer-ready waited for ever, replies to passed frames were lost,
       and the two locally built frame types alone cannot fill mac_tx.
     - serious
     - wan_rx carries a kind. Grants become XFER_RDY frames, and relayed
       frames reach mac_tx through the westbound merge at one beat a cycle.
     - +test=workload (a write of three grants, bus_rate_east_west_gbs)
   * - R2
     - First-burst data (RX_ID FFFFh) hit context 255, and with ring space
       reserved at each transfer-ready such a frame blocked the granted data
       behind it for ever.
     - serious
     - First burst is off. Unsolicited data is not ours. The ring admits
       beats while it has room and drains whatever the ingress does.
     - +test=errors (unsolicited data), +test=ring_full
   * - R3
     - A good status freed its context before the framer read it, so a new
       command's D_ID and OX_ID went out in a GOOD response for a write not
       yet mirrored.
     - serious
     - The framer returns the context to the free list after reading it.
     - +test=contexts (responses held on mac_tx while new commands take
       contexts), +test=workload (header fields of every response checked)
   * - R4
     - A 64-bit context entry cannot hold S_ID, D_ID and OX_ID as well as
       state, volume and burst progress.
     - serious
     - A 32-entry login table in flops holds each host-target pair, and the
       context keeps its 5-bit index.
     - +test=workload (several pairs on both ports)
   * - R5
     - A stop that reached the groups a stage late let a write be stamped
       and then discarded, and a read-modify-write of the group state could
       restore the active mode or lose a decrement.
     - serious
     - No stamp from the cycle after the stop sets. The count changes in
       place by stamps less returns, and the failure takes the mode over
       every other writer.
     - Murphi sequencer model, +test=failure_offsets
   * - R6
     - After a failure, late statuses for writes already answered with an
       error raised the failure again or produced a second, GOOD response.
     - serious
     - A context answered with an error stays closed until its status
       arrives. A status that matches no waiting context is counted and
       dropped. Resume needs no closed context.
     - Murphi exchange model, +test=failure
   * - R7
     - A core reset alone cut a WAN message without abort and lost credit
       pulses, and the AXI4-Lite slave still accepted core-side accesses.
     - serious
     - mac_link_up and wan_link_up fall with the core reset and the credit
       window restarts. Core-side accesses are held during the reset.
     - +test=resets, +test=reset_lengths
   * - R8
     - Forcing the divider's phase at every core reset gave cfg_clk a 1.0 ns
       cycle and moved its edges away from the AXI4-Lite master's.
     - serious
     - The divider takes its phase only while both resets are asserted.
       core_cfg_phase gives the phase at the boundary.
     - +test=resets, +test=reset_lengths (edge spacing assertion)
   * - R9
     - In shift mode the case analysis blocks the divider gate, so the flow
       did no hold repair on the shift paths behind it.
     - serious
     - The layout flow reads one constraint set with scan_en and test_mode
       free. The sign-off modes set them by case analysis.
     - Sign-off timing, shift mode at FF and FF_aged
   * - R10
     - A ready input taken into a register is seen a cycle late, so the
       output repeats a beat or runs at half rate.
     - medium
     - A ready input drives the output register's enable and a two-entry
       skid buffer.
     - +test=traffic +seed=1, +test=traffic +seed=2
   * - R11
     - The ring held only data, so frame ends, valid bytes and abort were
       lost, and a relayed frame would cost an extra beat.
     - medium
     - A descriptor queue holds frame boundaries. bytes and kind travel in
       sideband on both WAN links.
     - +test=traffic (every length modulo 16, byte for byte)
   * - R12
     - Throughput counted in frame bytes cannot reach 16.0 GB/s.
     - serious
     - The figures count bus beats at 16 bytes each.
     - +test=workload (bus_rate figures)
   * - R13
     - Clock transition was checked at TT only. A leaf that meets 70 ps at
       TT is about 108 ps at SS.
     - serious
     - The tree is sized at SS_aged and checked at every corner and mode.
     - Clock transition script, sign-off clock checks
   * - R14
     - Unflipped macros put each bank's clock pin 84 um from the logic
       band, which gives too much slew on the wire alone.
     - serious
     - Every macro is flipped about x (MX facing west, R180 facing east).
     - Floorplan conformance script, clock transition script
   * - R15
     - The volume macros needed R90 to face south, and the north-east
       group had no stated pin access.
     - minor
     - The row order and channels are fixed, with the volume pair on a
       shared channel and the scoreboard facing east.
     - Floorplan conformance script
   * - R16
     - The latency table counted from the wrong beat and gave the bank
       write and read too few edges.
     - minor
     - Recounted: header in cycle 9, first data beat in cycle 11 of 14.
     - +test=workload (latency_write_cycles)
   * - R17
     - The volume index was a bit slice of the LUN, so two targets shared
       an entry.
     - minor
     - The volume index is the login entry's base plus the LUN, below its
       LUN count.
     - +test=workload (equal LUNs on two targets)
   * - R18
     - A one-cycle pulse between core_clk and cfg_clk is missed or acts
       twice.
     - medium
     - The configuration bridge uses a level-toggle handshake.
     - +test=registers (accesses while traffic runs), +test=reset_lengths
       (accesses held across a reset at every offset)

2 Second review
---------------

Table 2 gives the cases of the second review and their disposition.

.. list-table:: Table 2. Second review
   :header-rows: 1
   :widths: 5 35 9 31 20

   * - ID
     - Failing case
     - Severity
     - Disposition
     - Covered by
   * - S1
     - After a failure a context could stay closed for ever, when its
       command was still in the ring or its data was discarded.
     - serious
     - Fixed. A context whose command never left is freed at once, a
       CANCEL goes out for each closed context, and the remote answers each
       with a status. The models refine it (E1, E4, P2, P7).
     - +test=failure, +test=cancel, Murphi exchange model
   * - S2
     - The remote was never told which command a context index belongs to.
     - serious
     - Fixed. A COMMAND message starts with a header beat carrying context,
       login index, volume index and remote volume ID.
     - +test=workload (COMMAND header checked)
   * - S3
     - A bad CRC after stamping left a gap in the group's numbers.
     - serious
     - Fixed for bad frames: the DATA message ends with abort, and the
       remote voids the write's number and answers CANCELLED (see E3). A
       host abort (ABTS) is passed to the remote, which voids the write's
       number (specification, section 3.6, and section 4 below).
     - +test=errors, Murphi exchange model
   * - S4
     - After a core reset an old status could complete a new write.
     - serious
     - Fixed. A session number is carried in every header, grant and
       status, and software changes it after each core reset. Older ones
       are dropped and counted (see E2, E6).
     - +test=errors (older session), +test=resets (statuses held across a
       core reset), Murphi exchange model
   * - S5
     - A failure silently discarded frames of exchanges that are not
       replicated.
     - serious
     - Fixed. Only COMMAND and DATA frames are discarded at a failure.
       Passed frames still leave, and a frame in flight at the stop is
       aborted.
     - +test=failure_offsets
   * - S6
     - The first complete frame after every core reset was lost.
     - serious
     - Fixed. The ingress does not discard after a reset, and the MAC sends
       a frame's first beat first after mac_link_up rises.
     - +test=resets

3 Reset ports on core_clk
-------------------------

The four-state simulation of the synthesized netlist never left X after both
resets, because the divider's toggle took its hold-open term from the control
unit's cfg_clk reset register, behind the gate that the toggle enables. Both
reset ports are now sampled on core_clk in ``u_clocks``, and cfg_rst_n is
timed against core_clk. Table 3 gives the findings of the review of that change.

.. list-table:: Table 3. Reset ports on core_clk
   :header-rows: 1
   :widths: 5 35 9 31 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R19
     - After an odd number of completed accesses the request level, its
       core-side copy and the acknowledge are all 1. A cfg reset alone
       clears the request and the core half runs an access with cleared
       fields. A core reset alone clears the copy and repeats the last
       access after the reset.
     - serious
     - A reset of either domain alone neither repeats nor invents an access.
       The acknowledge level follows the request while the cfg domain is in
       reset and keeps its value through a core reset.
     - +test=resets and +test=reset_accesses (each reset alone after one and
       after two completed accesses, register file against the model), and
       the bench's bridge probe (no core-side access without a request)
   * - R20
     - core_cfg_phase is a core_clk output, and a core reset alone would make
       it invalid while the cfg_clk domain and the AXI4-Lite master run on.
     - medium
     - The registers of u_clocks take neither reset, so core_cfg_phase is
       valid in every cycle of either reset.
     - core_cfg_phase checked against the specification's edge counts in
       every run, and against cfg_clk by the bench's clock probe;
       make check-reset-x
   * - R21
     - With the core in reset, cfg_rst_n asserted at a cfg_clk edge opened
       the gate one cycle later, so the cfg_clk registers loaded a next state
       on a 1.0 ns cycle before their reset arrived. Both resets released at
       a held edge gave the control registers a 1.0 ns first cycle in the
       same way.
     - medium
     - The gate is held open only from the second cycle in which both
       samples are asserted, by which time every cfg_clk register has taken
       its reset on 2.0 ns cycles. The control unit's reset register stays
       asserted while the gate is held, so it is released on a 2.0 ns cycle.
     - The bench's clock probe (no cfg_clk edges 1 ns apart while the
       control unit's reset is released) in every run of make bench, with
       +test=reset_offsets placing each reset at every offset of a bridge
       access; make check-reset-x on the RTL and the synthesized netlist
   * - R22
     - Constraints or pin scripts that group ports by the cfg\_ prefix give
       cfg_rst_n the 900 ps cfg_clk budget, which leaves about 70 ps to its
       core_clk sample.
     - low
     - cfg_rst_n is named in the core_clk group of the south reset and test
       pins, and the locked limits give it an entry of its own ahead of the
       cfg\_ group.
     - signoff run --only lock, sign-off port budgets

4 Host abort
------------

A host's ABTS of a stamped write left its group's number unfinished (case S3).
The engine now passes every ABTS to the remote, which voids a write that it
holds and answers the context with STATUS ABORTED before the host's BA_ACC. The
engine marks a matched context aborted, so that no later data frame is stamped
and the context is freed by its STATUS without a response. A review that had
no part in the change read the specification, the interface document, the
integration notes and the protocol models, and worked cases through them. It
found the engine's side sound, with two writes of one group aborted at each
point, an ABTS racing a STATUS, a GRANT or the failure walk, a core reset
between the ABTS and the STATUS, late data and a second ABTS. Table 4 gives
its findings, all in the rules that the remote site must keep.

.. list-table:: Table 4. Host abort
   :header-rows: 1
   :widths: 6 36 9 29 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S3.1
     - The remote matched an ABTS by S_ID, D_ID and OX_ID alone. Two FC ports
       with the same addresses and one OX_ID on each let it void the other
       port's write before its number was known. That write's first data
       frame was then stamped and its number never counted, so the group
       stalled.
     - serious
     - The remote matches by WAN link, FC port, S_ID, D_ID and OX_ID, and by
       RX_ID as the context index where it is not FFFFh.
     - Remote rule (integration notes, section 3.3); interface, section 5.4
   * - S3.2
     - A write that the remote had begun to apply at its target was voided,
       and the group's next write could complete at the target before it,
       so the mirror held older data than the primary.
     - serious
     - Such a write is settled at the target first, and the group's next
       number is released only after that outcome.
     - Remote rule (integration notes, section 3.3); specification, Table 9
   * - S3.3
     - An ABTS for an exchange that the remote holds no COMMAND for (a passed
       exchange, a refused command, a COMMAND discarded at a failure) could
       not be classified.
     - medium
     - The last command that the remote received for the key decides. A
       COMMAND means the remote answers, anything else goes to its own target.
       The engine adds no mark to the ABTS.
     - Remote rule; interface, section 5.4
   * - S3.4
     - An ABTS lost to a bad CRC left a stamped write waiting for data at the
       remote, and the host's next recovery step had no remote rule.
     - medium
     - LOGO, PRLO and task management commands void the writes that they
       cover as an ABTS does, and the remote voids a numbered write whose data
       stops after its own time-out. A bad FRAME leaves with abort.
     - Remote rule; interface, Table 2
   * - S3.5
     - The stated reason for sending the STATUS before the BA_ACC (the context
       is free before the host can reuse the exchange) does not hold, because
       the silent framer entry can still be queued.
     - low
     - The specification states the invariant that holds: a context is taken
       again only after the framer has freed it.
     - Specification, section 3.6
   * - S3.6
     - A BA_ACC with RX_ID FFFFh in case (a) left a later transfer-ready
       outside the host's recovery qualifier.
     - low
     - The remote's BA_ACC carries the context index as RX_ID.
     - Remote rule; interface, section 5.4
   * - S3.7
     - No rule covered the host's RRQ after the BA_ACC.
     - low
     - The remote answers it with LS_ACC.
     - Remote rule
   * - S3.8
     - A host with FCP retry could abort one sequence and continue, while the
       engine and the remote end the whole exchange.
     - low
     - FCP retry is disabled at process login on both FC ports.
     - Integration notes, section 3.1

The remote's rules are kept by the testbench's remote agent and by the exchange
model, which applies a write in one step, so S3.2 and S3.4 rest on the rules
alone. The engine's side is covered by +test=abort.

5 FCP_CMND length rule
----------------------

Release 1.0 accelerated only a command frame of exactly 60 bytes, so a write
with a longer CDB (WRITE(32), L = 4) to a volume of an active group passed
east unstamped. ECO 1 reads FCP_DL and the frame length from the additional
CDB length L, accelerates every L, and refuses a write for a listed volume that
it does not accelerate (interface, sections 1.2 and 5.1). A review that had no
part in the change read the requirements, the specification, the interface
document and the RTL change, and worked cases through the ingress, the
splitter's class pipeline and volume lookup, the ring and the egress for L = 0
to 6 and 63 and at the frame lengths around each beat boundary, in scratch
simulations. It found the rule sound for every length sent, and one fault of
release 1.0 that the change had left open (E1). Table 5 gives its findings,
and the last two rows what ECO 1's abort runs found: a fault of release 1.0
(T1), and a contradiction of the documents on traffic after a failure stop
(T2).

.. list-table:: Table 5. FCP_CMND length rule and host abort
   :header-rows: 1
   :widths: 5 36 9 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - A 48-byte FCP_CMND for a listed LUN, followed with no idle cycle by a
       write for an unlisted LUN. The short frame's volume answer met the
       start of the write's lookup, the answer won, and the write was
       accelerated into the other volume's group, or with an unknown host,
       its XFER_RDY went to another host. Release 1.0 did the same.
     - high
     - A newer lookup's start wins over an older answer (specification,
       section 3.2).
     - +test=errors, short frames ahead of unlisted writes
   * - E2
     - The interface document both refused and passed a three-beat write
       for a listed volume.
     - medium
     - The listed-write rule covers frames of four beats or more. A shorter
       FCP_CMND holds less than the 32-byte minimum payload and is no
       command.
     - Interface, section 5.1; +test=errors
   * - E3
     - A listed write with a good CRC and the MAC's error flag fell under
       neither rule.
     - low
     - The rule names the error flag, and such a command leaves as a FRAME
       with abort.
     - +test=errors
   * - E4
     - "The framer holds two refusals" did not say which refusal of a burst
       is dropped while mac_tx is held back.
     - low
     - The queue and the window in which a drop may occur are stated.
     - +test=errors, eight refusals with mac_tx held
   * - E5
     - The time at which a long command's volume entry and group mode are
       read was not given. An L = 63 write was refused although its group
       had been active for 13 cycles at the decision.
     - low
     - The read times are stated, with a row for the race in Table 5 of the
       interface document.
     - +test=registers, mode and volume writes across an L = 63 command
   * - E6
     - A 60-byte command with RDDATA and WRDATA set was accelerated as a
       plain write.
     - low
     - A write with RDDATA set is refused.
     - +test=errors and +test=contexts, bidirectional commands
   * - E7
     - The specification gave the context's FCP_DL field as the low 24 bits,
       while the RTL holds it at 0xFFFFFF from 16 MB up.
     - low
     - The specification gives the saturation (Table 6).
     - +test=contexts, FCP_DL above 16 MB
   * - E8
     - Two splitter comments gave the hold of the command fields and the
       volume answer wrongly.
     - low
     - Comments corrected.
     - Review only
   * - E9
     - The reference model and the bench still followed release 1.0, so the
       bench passed while checking none of the change.
     - medium
     - The model follows the rule for every L, and the bench sends every L,
       wrong lengths, bidirectional and short commands.
     - +test=workload, +test=errors, +test=traffic
   * - E10
     - The order of CHECK CONDITION and TASK SET FULL was not stated.
     - low
     - CHECK CONDITION takes precedence.
     - +test=contexts, refusals with every context open
   * - E11
     - New logic sits between mac_rx and its registers, against the port
       rule.
     - low
     - The two paths are stated as exceptions and timed against the port
       budgets (interface, section 2).
     - ECO 1 sign-off, slack
   * - E12
     - The change edited the released RTL in place.
     - low
     - The change is ECO 1, a patch on a copy with its own sign-off.
     - ECO 1 record
   * - T1
     - An ABTS that reached the engine one to three cycles after the STATUS
       of its context got both outcomes: the FCP_RSP was sent and the ABTS
       was counted. The ABTS read the context open before the status event
       wrote it, and the event read the aborted flag before the ABTS set it.
     - medium
     - The ABTS is not taken when the event stage closes its context in the
       ABTS's read or taking cycle, and the event stage reads the flag with
       a bypass of a taking in its read cycle.
     - +test=abort, ABTS swept around STATUS and GRANT
   * - T2
     - A FAILED status accepted four cycles before a relayed ABTS began on
       ``wan_tx``, with credit flowing. The ABTS began in cycle 4 after the
       status and ended in cycle 5, and the bench counted it against the
       four-cycle stop bound. The documents said both that ``wan_tx`` sends
       no new beat after the stop and that FRAME traffic continues, and the
       bench let a COMMAND or DATA message that began after the stop pass if
       it ended by cycle 4.
     - low
     - No RTL change. The specification (section 4.2) and the interface
       (section 5.3) state that the stop ends the groups' write stream: no
       COMMAND or DATA message begins after it, the message in flight ends
       by cycle 4, and FRAME and CONTROL messages may begin and run to their
       end. The bench checks exactly that.
     - +test=abort, FAILED swept across an ABTS on ``wan_tx``; +test=failure,
       +test=failure_offsets

The tests named are those of the ECO's bench, which release 2.0 takes as its
own.

6 Power and area recovery
-------------------------

Release 2.0 gates each SRAM's clock by its chip enable in the SRAM wrapper,
lets synthesis gate every group of 16 or more register bits that share an
enable, restitches the scan chains by clock leaf after the tree, and moves
the FCP_DL select and the length check of the last beat behind the
``mac_rx`` port register (E11 above). A review that had no part in the change
read the requirements, the specification and the change, and worked these
cases: a macro read whose data is used one or more cycles after its clock is
gated off, for the staging banks, the context RAM, the volume table and the
scoreboard; a read and a write of one macro in a cycle and back-to-back
accesses; the gate's enable timing; scan shift and capture through the new
gates; each reset alone in mid-traffic and both together; the failure
drain; the ingress change against release 1.1's in a formal miter (back-to-back
frames, three-beat frames, gaps in ``mac_rx_tvalid``, FCP_DL in the last beat
and in the one before, a reset in a command); the restitched chains; and
the mutants and equivalence checks that the gates could change. It found no
functional fault in the RTL. Every user registers an SRAM's read data in the cycle after
the access, each user arbitrates ahead of the single enable, the gates' test
enable is ``scan_en``, and no register sits behind an SRAM gate. A gated
macro holds its read data while idle where the project's model drives it
unknown on an idle edge, so the model no longer shows a late use of read
data behind a gate; the review found none by reading each user. Table 6
gives its findings (three in the layout flow and its checks, and one in the
RTL that was left as it is), and its last row the fix of E11.

.. list-table:: Table 6. Power and area recovery
   :header-rows: 1
   :widths: 5 36 9 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - Two SRAM gates hung on one net above a leaf buffer, up to 62 um from
       it, because synthesis now gates most registers next to the SRAMs.
       Each gate's clock pin takes 5.7 fF, and bank 6's gate saw 74 ps of
       clock slew at SS_aged against the 70 ps limit, with seven other pins
       of that net over it. Nothing repairs a clock net after the tree.
     - serious
     - No two SRAM gates share a net, and the tree stage stops on any slew,
       load or fanout miss in its report.
     - Own clock-tree check at every corner and mode; the tree stage's
       limit report
   * - G2
     - A clock net that feeds leaf buffers and a clock gate both counted as
       a leaf net in the clock-tree check and the ECO stage, so its shapes
       off M6 and M7 went unchecked: 273 shapes on 50 nets in run R5's
       layout, and 85 on 13 nets in release 1.1's. The router gives its clock
       layer range only to nets that reach no register clock pin.
     - serious
     - A net that drives a buffer or inverter of the tree is a trunk net.
       Trunk nets are held to M6 and M7 by the router's per-net layer
       range, and the ECO stage routes again any that leave them, for up to
       two rounds.
     - Own clock-tree check (layers), seen to fail on run R5's layout
   * - G3
     - The restitch left six inverters without a load where they had
       driven only a shift link, and the chain record still gave the chains
       of placement.
     - low
     - The restitch removes inverters as well as buffers that drive
       nothing, and writes the chain record again.
     - Floorplan check (chains); own scan shift check
   * - G4
     - ``dl_held_q`` loads only when its beat arrives, though loading it in
       every cycle gives the same FCP_DL wherever the splitter takes it (a
       bounded proof to depth 22). A mutant of that enable could survive.
     - low
     - None. Release 2.0's draw did not pick it (mutants 100% and 100%),
       and loading 32 registers in every cycle would cost clock power.
     - Sign-off mutants
   * - E11
     - (section 5) The FCP_DL select and the last beat's length check read
       ``mac_rx`` ahead of a register.
     - low
     - Both read the port register's copy in the cycle of the command's
       record, so every input goes straight into a register.
     - Locked bench, every run; sign-off slack at the ports

7 Drained interrupt and spare cells
-----------------------------------

ECO 2 adds the drained interrupt (IRQ_STATUS and IRQ_ENABLE bit 1) as a
metal-only change on release 3.1's spare cells. A review that had no part in
the change read the requirements, the specification with its spare-cell plan
and the RTL patch, and worked eight cases: a new failure while bit 1 is still
set from an earlier drain; a drain in the cycle of a clear of bit 1 and of a
resume write; a failure with nothing open; each reset alone and both together
at their minimum length in each cycle of the bit's transfer, with an access in
the first cycle after the reset; hold on each new register path; setup and
the data transition limit on a net from a far spare; clock transition and
skew on a leaf that gains a spare register; and scan. It ran its own
simulations of the patched RTL for the first four and static timing of a first
ECO layout (on the 24 um spare grid of that time, with one AO22 and one
buffer in each group) for the others. Table 7 gives its findings.

.. list-table:: Table 7. Drained interrupt and spare cells
   :header-rows: 1
   :widths: 5 36 9 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - (case 6) The patch needs five AO22 gates beside the control unit, and
       each group held one, so three came from groups 32 to 38 um away. The
       release's drivers, sized for their own loads, then reached them: 46
       pins over the 100 ps data limit at SS_aged, the worst 157.5 ps on a
       net whose INVx1 gained a spare 40 um off. The plan's reach figures
       covered the spare's own output and not the driver that must reach it.
     - serious
     - The grid pitch became 20 um and a group holds two AO22 and two
       BUFx4 (specification, section 5.6). Each gate takes the spare whose
       longest reach to its drivers and loads is shortest, a net stretched
       beyond its driver's reach gets the spare buffer nearest its driver,
       and the ECO stage stops if a changed net is over its limit once
       routed.
     - The ECO stage's routed check; sign-off electrical on ECO 2
   * - D2
     - (case 8) The ECO had no testbench patch yet, so the reference model
       read both registers as one bit, and the registers and failure runs
       failed on the patched RTL.
     - serious
     - ``eco/eco2/bench.patch`` teaches the model and the bench the new bits
       and adds the drained runs.
     - Sign-off bench, mutants and coverage on ECO 2; CI step ci-eco
   * - D3
     - (case 4) A core reset first sampled at edge d or d-1 cuts the drained
       level short: at one cfg_clk phase no cfg_clk edge sees it and bit 1
       stays clear, at the other it is set. The interface gave one outcome.
     - medium
     - Interface, section 5.3, says that bit 1 may or may not be set there
       and that bit 0 is kept.
     - Bench patch, drained reset runs (order only)
   * - D4
     - (case 3) With nothing open the engine drained 772 cycles after the
       stop, where the interface said about 512, because a cancel step
       cannot follow another at once.
     - low
     - Interface, section 5.3, gives about 770 cycles and why.
     - Bench patch, drained runs
   * - D5
     - (case 1) A bit 1 left from an earlier, resumed stop reads 0x3 with
       the new failure, some 750 cycles before the new drain, and the
       interface gave no sequence for software. With IRQ_ENABLE[1] set,
       cfg_irq stays asserted until the resume, since a clear cannot win
       while the engine is drained.
     - low
     - Interface, section 5.3, and the integration notes, section 4, give
       the rules and the driver's sequence: clear bit 1 on the failure
       interrupt and trust only a bit 1 set after that clear; mask bit 1
       while a resume is put off.
     - Bench patch, software sequence run
   * - D6
     - (case 4, found by the testbench patch, not the review) The interface
       said that the level falls with the same delay as it rises, so a core
       reset first sampled at edge a would still show the level at a cfg_clk
       edge at a+3. The RTL resets the registered level with ENGINE.stop at
       a+2, as it does the failure level, and the bench's sweep read
       ``00000111`` where the text gave ``00001111``.
     - low
     - Interface, section 5.3, gives the RTL's rule: bit 1 is set only if the
       first cfg_clk edge after d+1 is a+2 or earlier. The bench checks that
       rule.
     - Bench patch, drained core-reset sweep

The other cases showed no fault. A drain and a clear of bit 1 in the same
cycle leave the bit set, and a resume write, which always lands between
cfg_clk edges through the bridge, does not hide even a drained level of one
cycle (case 2). A cfg reset alone and both resets together, at 13 offsets
around the drain and both cfg_clk phases, matched the interface (case 4).
The new register paths meet hold without delay cells, because the core and
cfg spare registers stand on leaves of equal depth: the tightest, from the
core_clk spare to the cfg_clk spare, had +27.1 ps at FF and +29.4 ps at
FF_aged on the first layout, like the release's own failure_core to
failure_q path (case 5). Setup on the new paths had +181.2 ps (case 6). The
ECO rewires only the spares' data pins, so no clock pin moves and no leaf
gains a sink (case 7), and the used spares keep their shift connections, so
the chains are unchanged (case 8). ECO 2 takes the cfg_clk spare registers
nearest the control unit, and the review's figures for cases 5 to 8 are those
of the first layout; the ECO's own sign-off run times the final one.

8 Failure stop and result arbitration
-------------------------------------

Release 3.3 counts the failure stop at the ``wan_tx`` port, decodes a failure
at the ``wan_rx`` port register, takes the framer's three kinds of result in
turn, lets CONTROL.enable gate only new commands, passes a command with
FCP_DL 0 east and times scan_en in shift mode. A review that had no part in
the change read the requirements, the interface, the specification and the
integration notes as changed, but not the RTL, and worked cases through them
cycle by cycle. The cases that showed no fault were the bound with
``wan_tx_ready`` high, including a COMMAND or DATA sop that leaves at the end
of the stop's cycle; a COMMAND's last beat waiting at the stop; the last
command-sent pulse; a withdrawn DATA sop ahead of a FRAME in the skid buffer;
an ABTS in flight, presented or still in the ring at the stop; resume and
drain; a second failure and a core reset during the stop; the early decode
against the in-order decode for stray statuses, older sessions, a status of
the same context ahead, a duplicate status and an aborted context; the stamp
buffer's depth and the walk's releases; the bound behind relayed beats; four
waiting events filling every slot; the order of one context's frames;
CONTROL.enable cleared with writes open; and the shift mode's setup and hold
budget for the scan enable's tree. Table 8 gives its findings.

.. list-table:: Table 8. Failure stop and result arbitration
   :header-rows: 1
   :widths: 5 36 9 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - Writes X and A are open and ``mac_tx_tready`` is low. X's good APPLIED
       waits in the status handler behind the last beat of a relayed FRAME
       when A's FAILED is accepted. The early decode sets ENGINE.stop at
       e0+1, the walk reaches X before its APPLIED is taken, answers CHECK
       CONDITION and sends a CANCEL, and the APPLIED then frees X with no
       response, where the in-order decode gave GOOD.
     - serious
     - The walk starts only once every beat that ``wan_rx`` accepted before
       the edge that loads ENGINE.stop has left the status handler and the
       splitter has taken the result or grant of each (interface, section
       5.3). With nothing waiting it starts at edge e0+4.
     - +test=failures (stop_behind_result). The case was not reached on the
       RTL before this fix, because the status handler holds at most two
       beats ahead of an accepted STATUS; a copy of the RTL with walk steps
       ahead of results fails it
   * - F2
     - A STATUS is accepted at e0 and a relayed FRAME's first beat at e0+1. A
       stamp meets the STATUS's scoreboard read in cycle 1, so
       ``wan_rx_ready`` falls in cycles 2 to 4 inside the FRAME and
       ``mac_tx_tvalid`` falls inside the relayed frame, although the
       transport engine sent it without gaps (integration notes, section
       3.1). A walk release that meets a read does the same.
     - serious
     - For these two reasons ``wan_rx_ready`` now falls only between
       messages and stays high from a FRAME's first beat to its last
       (interface, section 3.2). The ready register sees the first beat in
       the cycle that takes it, an exception to the port rule of interface
       section 2.
     - +test=exchanges (results: the relay-flow monitor and the stamp and
       walk sweeps), which failed on the RTL before this fix
   * - F3
     - With ``wan_tx_ready`` low, a DATA message has two beats out and three
       waiting at the stop. The first waiting one becomes the abort beat and
       two never leave, but the interface returned credits only for the
       beats of messages that had not begun.
     - minor
     - The RTL returns the credit of every waiting beat that does not leave.
       Interface, section 3.2 says so, and that an abort beat made from a
       waiting beat uses its credit.
     - +test=failures (stop_port: a frame that uses up every credit after
       the stops, which fails on a copy of the RTL that keeps the credits
       of withdrawn beats)
   * - F4
     - The integration notes told the transport engine only that
       ``wan_tx_valid`` may fall. A presented beat may also change into the
       abort beat under a steady ``wan_tx_valid``, which a receiver that
       checks stability would flag.
     - document
     - Integration notes, section 3.2: the transport engine takes a beat only
       when valid and ready are both high and assumes no presented beat stays.
     - None needed (document)
   * - F5
     - The walk's CANCEL meets a FRAME whose first beat the egress has read
       from the ring but that is neither in the ring nor in the output stage
       (in the realignment stages), so the documents gave no order.
     - document
     - Interface, section 5.4 and Table 5: the CANCEL goes ahead of every frame
       that the egress has not begun to read, and a frame that it has begun
       goes first.
     - None needed (document)
   * - F6
     - A FAILED for context C is in the port register while C's first data
       frame is stamped in the same cycle. Table 5 did not say whether the
       stamp is compared and returned with the STATUS.
     - document
     - Table 5: a STATUS spends exactly one cycle in the port register, and
       a stamp of its context made by the end of that cycle is merged into
       the read, compared, returned once and counted off its own group.
     - +test=failures (stop_busy: the stamp sweep over 2 to 12 cycles)
   * - F7
     - After a stop the walk's answers always wait, and twenty back-to-back
       refused commands arrive. Taken in turn, one refusal leaves for every
       two frames, so about 8 of the 20 are dropped, where strict priority
       dropped none.
     - minor
     - None in the RTL: strict priority for refusals starves responses as
       the repair request shows. Interface, section 5.1 gives the rate at
       which refusals are answered while other kinds wait.
     - None: no run measures the refusal rate beside events
   * - F8
     - The framer's 12-cycle bound held only with ``mac_tx_tready`` high and
       no relayed frame waiting, and the order of first transfer-readies was
       not given.
     - document
     - Specification, section 3.2 gives the conditions, the order of the
       lowest-index search and that a waiting event has no bound of its own.
     - None needed (document)
   * - F9
     - A write of CONTROL = 0 lands 3 cycles after a listed write's beat 1.
       Table 5 gave no cycle for CONTROL.enable.
     - document
     - Table 5: a command reads CONTROL.enable 4 cycles after its last beat,
       one cycle before its decision.
     - None needed (document)
   * - F10
     - A WRITE(10) of transfer length 0 with WRDATA set and FCP_DL 0 got CHECK
       CONDITION with no sense data, though SBC takes it as no error and a
       command without data cannot break a group's order.
     - minor
     - A command of the right length with RDDATA clear and FCP_DL 0 is no
       write for a listed volume and passes east as a FRAME, for the remote's
       target to answer. A write of the wrong length or with RDDATA set stays
       refused whatever its FCP_DL.
     - +test=exchanges (zero_length)
