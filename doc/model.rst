Protocol models
===============

The exchange protocol and the sequencer pipeline are checked with two Murphi
models before their RTL is written. The exchange model follows every message
between host, engine and remote. The sequencer model follows the stamp,
status and failure pipeline cycle by cycle. Both are explicit-state models
run by Rumur at the smallest sizes at which requests collide. Both check four
properties:

- ownership: a context is held by one exchange at a time, the remote never
  receives a COMMAND for a context whose write it still holds, and a free
  context is owed no STATUS or GRANT.
- data: every transfer-ready, stamp result, status and response reaches the
  exchange that owns the context, and an APPLIED status matches the
  scoreboard.
- order: the numbers of a group reach the remote and are applied in
  increasing order with no gap other than a voided or cancelled write, and
  whenever the engine runs with nothing in flight, the remote's next
  expected number equals the group's next number.
- deadlock: every failure under load ends in a state from which software
  can resume, and every run ends with all contexts free and all counts zero.

1 Exchange model
----------------

model/murphi/exchange.m holds the host, the engine's units at message level
(splitter, staging ring, egress, sequencer, status handler, framer, failure
walk) and the remote. Each link is a FIFO: MAC receive and transmit, the
staging ring, and the WAN in both directions. A message that a state does
not expect stops the check with an error. The host sends FCP_CMND and data
frames, may send a frame with a bad CRC, and checks every XFER_RDY and
FCP_RSP it receives. The remote answers each COMMAND with one STATUS, grants
the second burst, applies writes in number order, and may fail any write that
it holds. Software resumes after a failure and configures the engine after a
core reset.

The host may abort an open write with an ABTS at any point of its life. The
ABTS carries the context once the host has had a transfer-ready and stands for
RX_ID ``0xFFFF`` before. After its ABTS the host may still send a data frame
that it was granted, which a conforming host does not, and it discards
transfer-readies and takes at most one response. It expects exactly one
BA_ACC. The splitter passes every ABTS into the ring and sets the aborted flag
of an open context that it names. The remote voids a write that the ABTS
names, answers ABORTED and then BA_ACC, and answers BA_ACC alone for a write
that it no longer holds. The status handler relays the BA_ACC into a queue of
its own, and the host takes frames from that queue and from the framer's in
either order, as the westbound merge allows.

A core reset clears the engine and both MAC links, and marks every open host
exchange lost. The WAN keeps the messages it holds. A failure may find the
head of the ring on the wire, and that message then leaves with abort.

The model runs in three configurations, which differ only in their
constants, because all the behaviours together run past the five-minute
limit. Table 1 gives them. ``exchange`` is the file's own constants, and
make model writes the other two from it with sed and checks that the change
took. ``exchange_failure`` has the sizes that the model was checked at before
host aborts were added, with aborts turned off, and reaches the same number
of states as that model did.

=================  ========  ==============  ================  ==============================================
Constant           exchange  exchange_reset  exchange_failure  Meaning
=================  ========  ==============  ================  ==============================================
CONTEXTS           2         2               2                 contexts (a scalarset, so symmetry is reduced)
GROUPS             1         1               1                 consistency groups
WRITES             3         3               3                 host write exchanges, started in index order
FRAMES             2         2               2                 data frames a write, one a burst
SLOTS              2         2               2                 entries in each link, the relay queue and the ring
RESETS             0         1               1                 core resets
FAILURES           1         0               2                 writes that the remote may fail
BAD_FRAMES         0         1               1                 host frames with a bad CRC
ABORTS             1         1               0                 host aborts (ABTS)
=================  ========  ==============  ================  ==============================================

2 Sequencer model
-----------------

model/murphi/sequencer.m advances every register on each core_clk edge from
the values of the cycle before. It holds these tables and registers:

- sequencer: each group's next number, outstanding count and mode, the
  two-cycle volume lookup and the stamp result register (seq_stamp_*).
- status handler: the scoreboard (read in the port cycle, data one cycle
  later), the expect vector, the wan_rx port register, the decode stage,
  the result register and sts_stop.
- splitter: each context's state, stamped, pending, sent and cancel flags,
  the free-list choice, the failure walk and the decrement register that
  returns stamps.
- software: ENGINE.resume, then each group's next number, then MODE.

The stalls and bypasses are those of the specification, with those that the
findings of section 5 added. The egress may report a COMMAND sent up to the
second cycle in which sts_stop is high, and discards the rest of its ring in
the third. The remote is abstract. The first data of a
stamped and sent write reaches it while the engine runs, and it applies
writes in number order. Each cycle can carry a new command, a first data
frame, a status beat, a command-sent pulse, a framer read and a software
write, in any combination. The deadlock property is a Rumur liveness
property: from every state, a state is reachable in which the engine runs
with every context free, every count zero and every group active.

Table 2 gives its sizes.

=================  =====  ==============================================
Constant           Value  Meaning
=================  =====  ==============================================
CONTEXTS           2      contexts, taken lowest free first
GROUPS             1      consistency groups
WRITES             4      commands
FAILURES           2      writes that the remote may fail
=================  =====  ==============================================

3 Results
---------

make model (target in model/model.mk) generates each verifier with two
threads into build/model, compiles it with gcc -O2 -mcx16 and runs them one
after another. It installs the Debian package rumur when the command is
missing, and fails when a verifier reports an error or runs past 300 s, or
when sed did not change a variant's constants. Table 3 gives the run of
``make model`` on the project machine with Rumur 2025.02.02, at commit
168d012 of the exchange model (3 min 25 s in all). The states, rules and
times are that run's. The memory is the peak resident size that
/usr/bin/time gave for the same verifiers run once more on their own.

================  ==========  ===========  ======  =======  ========
Model             States      Rules fired  Time     Memory  Result
================  ==========  ===========  ======  =======  ========
exchange          6,197,213   24,056,025   74 s     483 MB  no error
exchange_reset    1,192,151   3,878,099    15 s      97 MB  no error
exchange_failure  3,444,550   13,892,199   45 s     307 MB  no error
sequencer         116,918     545,416      29 s      10 MB  no error
================  ==========  ===========  ======  =======  ========

Larger sizes were each checked once, with one constant changed at a time.
They are left out of make model because they take longer and found nothing
that the default sizes miss. Table 4 gives the runs of the exchange model
with host aborts, each changed from the constants of ``exchange``. Two
aborts with three writes did not finish in 240 s (39.5 million states
explored, 1.1 million still queued), so two aborts are checked with two
writes only.

===========  ==========================  ============  =======  ============
Model        Change from exchange              States     Time  Result
===========  ==========================  ============  =======  ============
exchange     BAD_FRAMES 1                  17,505,191    221 s  no error
exchange     GROUPS 2                       5,258,192     71 s  no error
exchange     ABORTS 2, WRITES 2             1,880,431     20 s  no error
exchange     ABORTS 2                     over 39.5 M    240 s  not finished
===========  ==========================  ============  =======  ============

Table 5 gives the runs made before host aborts were added, each changed from
the constants that ``exchange_failure`` now has, or from Table 2. Four
writes take 320 s, which is over the limit of one run.

===========  ==========================  ============  =======  ============
Model        Change                            States     Time  Result
===========  ==========================  ============  =======  ============
exchange     GROUPS 2                       2,935,968     39 s  no error
exchange     WRITES 4                      26,663,681    320 s  no error
exchange     RESETS 2                       7,914,731     88 s  no error
exchange     BAD_FRAMES 2                   4,899,380     54 s  no error
exchange     FRAMES 3                       7,178,499     81 s  no error
exchange     SLOTS 3                        4,525,598     50 s  no error
sequencer    GROUPS 2                         105,845     27 s  no error
sequencer    CONTEXTS 3, WRITES 3             167,793    116 s  no error
sequencer    FAILURES 3                       149,961     37 s  no error
sequencer    WRITES 5                         419,393    145 s  no error
===========  ==========================  ============  =======  ============

4 What the models leave out
---------------------------

- Beats, CRC, tkeep, realignment, credits as pulses and the skid buffers.
  A message moves whole, and a link with no free slot stands for a lack of
  credit.
- Host time-out and retry. A host exchange that a core reset cuts off is
  marked lost, and its recovery is not modelled.
- In the host abort: an ABTS with a bad CRC, a second ABTS for one exchange
  (checked once at ABORTS 2, Table 4), BA_RJT, and the reuse of an OX_ID
  after the BA_ACC. Writes never share an exchange identity in the model, so
  the reasons for the remote's order of STATUS before BA_ACC and for the
  host's recovery qualifier are not checked, only that they keep the rest
  correct. The engine's match by login index and OX_ID is taken as exact.
- The framer's queue. A responding context is framed and freed in one step,
  so the silent framer entry of an aborted context, which keeps a queued
  transfer-ready ahead of the release, is not checked by the model. The first
  transfer-ready enters the framer's output with the context's take.
- A host abort together with a failure is checked with one failure and no
  core reset, and a host abort together with a core reset with no failure.
- Login, volume and LUN lookup, TASK SET FULL framing details, and frames
  that are never accelerated, other than a data frame that is not ours.
- Relayed westbound frames other than the BA_ACC, and the merge's
  alternation. The host takes the framer's frames and the relayed ones in
  any order.
- The configuration bridge and cfg_clk, the register file, the staged high
  word of a sequence number (one write stands for the pair) and AXI4-Lite
  errors.
- Resets of cfg_clk alone, and a core reset in the sequencer model.
- In the exchange model, software's resume and its configuration after a
  core reset each take effect in one step. The sequencer model splits the
  resume into its three writes.
- The 64-bit number width. Numbers run from 0 to WRITES.
- In the sequencer model, MISMATCH (the remote is correct, so the model
  checks that it never happens), grants, later data frames and aborted data.
- Three contexts with four writes in the sequencer model. The check passed
  in 573 s on an earlier version of the model, and is not part of make
  model.

5 Findings
----------

Each finding below is a counterexample that a model reached on the rules as
first written. The models now hold the fix, and each fix was checked by
running the model without it (the same error returns). The sequences are
kept as test cases in the lists of model counterexamples under tests/cases.
A1 and A2 were reached on the host abort rules as first written, and both
are faults of the rules' checks, which the fix turns into decisions of the
specification. A3 was reached by running the model with the aborted flag
taken out of the splitter, which the first rules already held. The
testbench's abort run (``+test=abort``) replays A1, A2 and A3 on the RTL,
each as a case of its own, and checks every frame at mac_tx, every message at
wan_tx and the ABORTS counter against the reference model.

.. list-table:: Table 6. Findings
   :header-rows: 1
   :widths: 6 12 42 40

   * - ID
     - Model
     - Failing sequence
     - Fix
   * - E1
     - exchange
     - The walk frees a stamped context whose COMMAND never left. No
       status will come, so the group's count stays above zero and the
       group never drains.
     - The splitter returns the stamp when the walk frees a stamped
       context.
   * - E2
     - exchange
     - After a core reset the remote still holds a write of the old
       session on a context, and the new session's COMMAND for that
       context collides with it.
     - Software opens the new session at the remote, which voids the
       unapplied writes of older sessions and drops their messages.
   * - E3
     - exchange
     - A bad CRC on a write's later data frame voids the write, but its
       number is not counted, so the next write waits at the remote for
       ever.
     - The remote counts the number of every voided write whose number it
       knows, whichever message was aborted.
   * - E4
     - exchange
     - Software resumes while a COMMAND of a freed context is still in
       the ring. The egress then sends it.
     - ENGINE.resume also waits for the egress to end the message in
       flight and discard its COMMAND and DATA.
   * - E5
     - exchange
     - After resume the remote keeps a voided number above a released
       one, and the engine stamps it again.
     - At resume the remote drops every void mark at or above its next
       expected number.
   * - E6
     - exchange
     - A session number reused after two resets accepts an old status as
       current (variant with two sessions).
     - A session number is not reused while its messages can be in
       flight.
   * - P1
     - sequencer
     - The walk and a refused stamp close one context in one cycle, which
       gives two responses.
     - A refused stamp only drops its frame (as P6).
   * - P2
     - sequencer
     - The walk frees a context in the cycle that its COMMAND's sent
       pulse arrives.
     - The walk starts when the egress has stopped.
   * - P3
     - sequencer
     - A stamp request in the walk's cycle gets its result after the walk
       has freed the context.
     - The walk waits on a context with a stamp in flight.
   * - P4
     - sequencer
     - A FAILED result and a refused stamp result reach one context in
       one cycle.
     - The status result wins. A refused stamp only drops its frame.
   * - P5
     - sequencer
     - A context's new write, never stamped, fails. The status handler
       reads the old write's stamped bit and the count goes below zero.
     - The splitter, not the status handler, returns each stamp. The
       scoreboard serves only the APPLIED match.
   * - P6
     - sequencer
     - A refused stamp frees a context in the cycle that its COMMAND's
       sent pulse arrives.
     - A refused stamp only drops its frame, and the walk answers the
       context.
   * - P7
     - sequencer
     - A CANCEL requested by the walk outlives its context and cancels
       the next write on it (four writes).
     - A CANCEL request is withdrawn when the context is freed.
   * - A1
     - exchange
     - With acceleration off, a write passes east and its host then sends an
       ABTS. The ABTS passes too, and the remote's BA_ACC reaches a host
       whose exchange the rules had counted as finished.
     - An ABTS of an exchange that is not accelerated passes east and its
       answer is relayed like any frame of that exchange. The engine takes no
       part in it.
   * - A2
     - exchange
     - A GRANT that the remote sent before it took the ABTS reaches an open
       context whose aborted flag is set. The status handler took it as a
       grant of the current session for a context in a wrong state.
     - A GRANT for an aborted context is dropped and not counted, as one for
       a closed context is.
   * - A3
     - exchange
     - The host sends a data frame after its ABTS. Without the aborted flag
       the splitter stamps it after the ABTS has left. The remote has
       already voided the write with no number, ignores the data, and the
       number is never counted.
     - An ABTS that names an open context sets its aborted flag, and the
       exchange's later data frames are dropped unstamped.

6 Decisions for the specification
---------------------------------

Writing the models took these decisions. Each stands in the specification
(sections 3.5 and 3.6) or the integration notes (sections 3.3 and 4), because the
first rules left it open or said otherwise.

1. Voiding. An aborted DATA message voids its write. The remote counts the
   write's number as applied with no data whenever it knows that number,
   even if the aborted message was not the first (E3). A write that the
   remote fails or cancels releases its number, which is not counted.
2. Resume. ENGINE.resume is accepted when no context is CLOSED, the walk has
   finished and the egress has stopped. The egress has stopped when the
   message in flight has ended with abort and no COMMAND or DATA from
   before the stop is left in the ring (E4). Software then reads each
   group's next expected number from the remote, and the remote drops every
   void mark at or above it (E5). Software writes that number to the group
   and then sets the group active. OUTSTANDING is 0 at that point in every
   group.
3. Sessions. After a core reset, software writes SESSION and opens the
   session at the remote before it reads the next expected numbers (E2).
   The remote voids every unapplied write of an older session without a
   status, and drops messages of any other session. A session number is not
   reused while a message of it can still be in the WAN (E6).
4. Outstanding count. Each accepted stamp is returned exactly once: with
   the status of its context (counting a stamp result of the same cycle),
   or when the walk frees a stamped context whose COMMAND never left (E1).
   A stamped bit must not outlive its write (P5). The model returns stamps
   from the splitter, so no stamp request is made for a context that a
   status result takes in the same cycle. A stamped vector in the status
   handler, cleared by the status and bypassed for a stamp written in the
   status's match cycle, serves as well, because a stamp is refused from
   the cycle after a FAILED status reaches the port register. The walk's
   release must then clear the bit and return the stamp too.
5. Failure walk. The walk visits one context a cycle and starts no earlier
   than the cycle after the last command-sent pulse that the egress can
   give after the stop, so it reads every sent flag in its final state
   (P2). It
   waits in any cycle that carries a status result and on a context with a
   stamp in flight (P3, P5). A command whose volume lookup saw its group
   active before the stop can take a context in the first stop cycle, and
   the walk still visits it.
6. Refused stamp. A refused stamp drops its frame and changes nothing else,
   and the walk answers the context (P1, P4, P6). A stamp is refused only
   while sts_stop is high, because a group leaves ACTIVE only through a
   failure.
7. CANCEL. A CANCEL is sent only for a context that is still CLOSED, and
   the request is withdrawn when the context's status frees it (P7). A
   CANCEL handed to the egress leaves before any later frame.
8. Stop decode. A FAILED status of the current session sets sts_stop from
   the wan_rx port register without reading the expect vector, which keeps
   the four-cycle stop bound. No reached state holds a status of the
   current session for a context that expects none.
9. Status and stamp in one cycle. When a status result and an accepted
   stamp result reach one context in one cycle, the status result sets the
   state and the stamp is returned with it.
10. Remote order. The remote sends a context's grants before its status,
    never sends a grant after the status, and answers a CANCEL only for a
    write that it still holds.
11. Host abort. Every ABTS passes east as a FRAME in ring order, and the
    remote answers it, because only the remote knows whether the write was
    applied and the ABTS reaches it behind every data message of the write.
    The remote voids a held write, counting a known number as applied,
    answers ABORTED and then BA_ACC (A1).
12. Aborted flag. An ABTS that names an open context sets the flag, which
    drops the exchange's later data frames unstamped (A3) and its grants
    uncounted (A2), and makes the context's STATUS and the failure walk free
    or close it with no response. An ABTS with RX_ID ``0xFFFF`` sets no
    flag, and the ABORTED code keeps its context from getting a response.
