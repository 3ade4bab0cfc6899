Protocol models
===============

The exchange protocol and the sequencer pipeline are checked with two Murphi
models before their RTL is written. The exchange model follows every message
between host, engine and remote. The sequencer model follows the stamp,
status and failure pipeline cycle by cycle. Both are explicit-state models
run by Rumur at the smallest sizes at which requests collide. Both check four
properties:

- ownership: a context is held by one exchange at a time, and the remote
  never receives a COMMAND for a context whose write it still holds;
- data: every transfer-ready, stamp result, status and response reaches the
  exchange that owns the context, and an APPLIED status matches the
  scoreboard;
- order: the numbers of a group reach the remote and are applied in
  increasing order with no gap other than a voided or cancelled write;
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

A core reset clears the engine and both MAC links, and marks every open host
exchange lost. The WAN keeps the messages it holds. A failure may find the
head of the ring on the wire, and that message then leaves with abort.

Table 1 gives the sizes that make model checks.

=================  =====  ==============================================
Constant           Value  Meaning
=================  =====  ==============================================
CONTEXTS           2      contexts (a scalarset, so symmetry is reduced)
GROUPS             1      consistency groups
WRITES             3      host write exchanges, started in index order
FRAMES             2      data frames a write, one a burst
SLOTS              2      entries in each link and in the ring
RESETS             1      core resets
FAILURES           2      writes that the remote may fail
BAD_FRAMES         1      host frames with a bad CRC
=================  =====  ==============================================

2 Sequencer model
-----------------

model/murphi/sequencer.m advances every register on each core_clk edge from
the values of the cycle before. It holds these tables and registers:

- sequencer: each group's next number, outstanding count and mode, the
  two-cycle volume lookup and the stamp result register (seq_stamp_*);
- status handler: the scoreboard (read in the port cycle, data one cycle
  later), the expect vector, the wan_rx port register, the decode stage,
  the result register and sts_stop;
- splitter: each context's state, stamped, pending, sent and cancel flags,
  the free-list choice, the failure walk and the decrement register that
  returns stamps;
- software: ENGINE.resume, then each group's next number, then MODE.

The stalls and bypasses are those of the specification, with those that the
findings of section 5 added. The egress may report a COMMAND sent up to the
second cycle in which sts_stop is high, and discards the rest of its ring in
the third. The remote is abstract: the first data of a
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
threads into build/model, compiles it with gcc -O2 -mcx16 and runs it. It
installs the Debian package rumur when the command is missing, and fails when
a verifier reports an error or runs past 300 s. Table 3 gives the run on the
project machine with Rumur 2025.02.02.

===========  ==========  ===========  ======  =======  ========
Model        States      Rules fired  Time     Memory  Result
===========  ==========  ===========  ======  =======  ========
exchange     3,444,550   13,892,199   40 s     280 MB  no error
sequencer    116,918     545,416      36 s     10 MB   no error
===========  ==========  ===========  ======  =======  ========

Larger sizes were each checked once, with one constant changed at a time
(Table 4). They are left out of make model because they take longer and
found nothing that the default sizes miss. Four writes in the exchange
model take 320 s, which is over the limit of one run.

===========  ==========================  ============  =======  ========
Model        Change from Table 1 or 2          States     Time  Result
===========  ==========================  ============  =======  ========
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
===========  ==========================  ============  =======  ========

4 What the models leave out
---------------------------

- Beats, CRC, tkeep, realignment, credits as pulses and the skid buffers.
  A message moves whole, and a link with no free slot stands for a lack of
  credit.
- Host abort (ABTS), host time-out and retry. A host exchange that a core
  reset cuts off is marked lost, and its recovery is not modelled. A host
  abort after the first data frame is still open (S3).
- Login, volume and LUN lookup, TASK SET FULL framing details, and frames
  that are never accelerated, other than a data frame that is not ours.
- Relayed westbound frames and the westbound merge.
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
kept as test cases in the list of model counterexamples under tests/cases.

.. list-table:: Table 5. Findings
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

6 Decisions for the specification
---------------------------------

Writing the models took these decisions. Each stands in the specification
(section 3.5) or the integration notes (sections 3.3 and 4), because the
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
