==========================================
Write-acceleration engine: interface
==========================================

The write-acceleration engine (``wae``) has one clock input, two resets, a MAC-side
pair of AXI4-Stream interfaces on its west edge, a pair of valid/ready streams toward
the WAN transport engine on its east edge, and an AXI4-Lite slave on its south edge.
Release 3.0 is the 1.2 GHz speed grade of release 2.0, which runs at 1.0 GHz, with the
same ports and pin order. This document gives release 3.3, which keeps them and adds the
drained interrupt of release 3.2 and the failure stop, result order, CONTROL.enable and
FCP_DL rules of sections 5.1 to 5.5. The specification gives the internal organisation.

1 Conventions
=============

1.1 Bytes and bits
------------------

Byte *k* of a 128-bit beat is ``data[8k+7:8k]``. Byte 0 of a frame or message is byte 0
of its first beat. Fibre Channel header fields are big-endian inside their words, as
FC-FS defines them, so the first byte of a field sits at the lowest byte position.
Message fields toward and from the WAN are given as bit ranges of the 128-bit beat.

1.2 Fibre Channel frames
------------------------

A frame on ``mac_rx`` or ``mac_tx`` runs from the first byte of its 24-byte header to the
last byte of its CRC. Start-of-frame and end-of-frame delimiters belong to the MAC. Frames
are whole 32-bit words, so ``tkeep`` is ``16'h000F``, ``16'h00FF``, ``16'h0FFF`` or
``16'hFFFF`` on a ``tlast`` beat and ``16'hFFFF`` on every other beat. The shortest frame
is 28 bytes, so every frame has at least two beats.

The CRC field holds the CRC-32 of every header and payload byte, with the IEEE 802.3
polynomial ``0x04C11DB7`` in reflected form, an initial value of ``0xFFFFFFFF`` and a
final inversion, least significant byte first. A frame is good when the CRC taken over
all its bytes, CRC field included, leaves the residue ``0x2144DF1C``.

The engine reads these header fields. The byte offsets count from the start of the frame.

=========  ======  ==========================================================
Field      Bytes   Use
=========  ======  ==========================================================
R_CTL      0       ``0x06`` FCP_CMND, ``0x01`` FCP_DATA, ``0x05`` XFER_RDY, ``0x07`` FCP_RSP,
                   ``0x81`` ABTS
D_ID       1-3     destination address
S_ID       5-7     source address
TYPE       8       ``0x08`` for FCP, ``0x00`` for a basic link service (ABTS)
F_CTL      9-11    passed unchanged
OX_ID      16-17   originator exchange
RX_ID      18-19   responder exchange, the context index of an accelerated write
PARAMETER  20-23   relative offset of a data frame
=========  ======  ==========================================================

An FCP_CMND payload holds FCP_LUN in bytes 0 to 7 and FCP_CNTL in bytes 8 to 11, where
bit 0 of byte 11 is WRDATA, bit 1 is RDDATA and bits 7:2 are the ADDITIONAL FCP_CDB
LENGTH *L*, in 4-byte words (0 to 63). The CDB of 16 + 4L bytes follows from byte 12, and
FCP_DL follows the CDB. In the frame, FCP_DL therefore takes bytes 52 + 4L to 55 + 4L,
which is word (13 + L) mod 4 of beat floor((13 + L) / 4), and the CRC ends a command frame
of 60 + 4L bytes. A bidirectional command (RDDATA and WRDATA both set) carries
FCP_BIDIRECTIONAL_READ_DL behind FCP_DL and is 4 bytes longer. The engine takes the LUN
from the first level of FCP_LUN, ``{byte0[5:0], byte1}``, so the addressing-method bits are
ignored. The layouts at the boundaries of the beats are these.

=====  ================  ==============  ======  =====================
L      CDB               FCP_DL bytes    Beats   Last beat's words
=====  ================  ==============  ======  =====================
0      16 bytes          52-55           4       3
1      20 bytes          56-59           4       4
2      24 bytes          60-63           5       1
3      28 bytes          64-67           5       2
4      32 (WRITE(32))    68-71           5       3
5      36 bytes          72-75           5       4
6      40 bytes          76-79           6       1
63     268 bytes         304-307         20      2
=====  ================  ==============  ======  =====================

2 Ports
=======

Every input goes straight into a register and every output comes straight from one, but
for the exceptions below and four output bits that the interface holds at 0 (``mac_tx_tuser[1]``, ``cfg_bresp[0]``,
``cfg_rresp[0]`` and ``wan_tx_bytes[1]``), which come from tie cells. The
ready inputs of output streams (``mac_tx_tready``, ``wan_tx_ready``, ``cfg_bready``,
``cfg_rready``) are the exception: each drives the enable of its output register and of a
two-entry skid buffer, because a ready seen one cycle late cannot keep one beat per cycle.
``wan_rx_valid``, ``wan_rx_sop``, ``wan_rx_eop`` and ``wan_rx_kind`` also reach the
register of ``wan_rx_ready``, so that it sees a FRAME begin in the cycle that takes its
first beat (section 3.2). Table 1 lists the ports.

.. list-table:: Table 1. Ports
   :header-rows: 1
   :widths: 22 6 8 10 54

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - core_clk
     - in
     - 1
     -
     - 1.2 GHz clock of the whole block (0.833 ns)
   * - core_rst_n
     - in
     - 1
     - core_clk
     - synchronous reset of the core domain, active low
   * - core_cfg_phase
     - out
     - 1
     - core_clk
     - high in each core_clk cycle that ends on a cfg_clk rising edge, valid in every
       cycle of either reset
   * - scan_en, test_mode
     - in
     - 1
     - core_clk
     - scan shift enable; test mode holds the cfg_clk divider open
   * - scan_in, scan_out
     - in/out
     - 16
     - core_clk
     - sixteen scan chains
   * - mac_rx_tdata, _tkeep, _tlast, _tuser, _tvalid
     - in
     - 128, 16, 1, 2, 1
     - core_clk
     - frames from the MAC. tuser[0] is the FC port, taken from the first beat. tuser[1]
       is the MAC's error flag, read on the tlast beat
   * - mac_rx_tready
     - out
     - 1
     - core_clk
     - high while the staging ring has room
   * - mac_tx_tdata, _tkeep, _tlast, _tuser, _tvalid
     - out
     - 128, 16, 1, 2, 1
     - core_clk
     - frames to the MAC. tuser[0] is the FC port and tuser[1] is always 0
   * - mac_tx_tready
     - in
     - 1
     - core_clk
     - MAC ready
   * - mac_link_up
     - out
     - 1
     - core_clk
     - low during a core reset. It rises after edge r+3, where edge r is the first
       core_clk edge that samples core_rst_n released (section 7)
   * - wan_tx_valid, _data, _sop, _eop, _bytes, _kind, _abort
     - out
     - 1, 128, 1, 1, 4, 2, 1
     - core_clk
     - messages to the transport engine
   * - wan_tx_ready, wan_tx_credit
     - in
     - 1, 1
     - core_clk
     - transport engine ready; credit pulse worth one beat
   * - wan_rx_valid, _data, _sop, _eop, _bytes, _kind
     - in
     - 1, 128, 1, 1, 4, 2
     - core_clk
     - messages from the transport engine
   * - wan_rx_ready
     - out
     - 1
     - core_clk
     - engine ready, a register
   * - wan_link_up
     - out
     - 1
     - core_clk
     - low during a core reset. It rises after edge r+2, where edge r is the first
       core_clk edge that samples core_rst_n released (section 7)
   * - cfg_rst_n
     - in
     - 1
     - core_clk
     - synchronous reset of the control domain, active low
   * - cfg_aw*, cfg_w*, cfg_b*, cfg_ar*, cfg_r*
     - in/out
     -
     - cfg_clk
     - AXI4-Lite slave, 16-bit byte address, 32-bit data
   * - cfg_irq
     - out
     - 1
     - cfg_clk
     - high while IRQ_STATUS and IRQ_ENABLE share a set bit

3 Handshakes
============

3.1 MAC streams
---------------

A beat moves on ``mac_rx`` and ``mac_tx`` in a cycle in which valid and ready are both
high. ``mac_rx_tready`` falls when the ring has room for fewer than a few beats, so the
MAC can be held at any beat. ``mac_tx`` never interleaves frames and leaves no idle cycle
between two frames when a second one is waiting. A frame that the engine builds has no
gap, so ``mac_tx_tvalid`` stays high from its first beat to its last. Inside a relayed
frame ``mac_tx_tvalid`` may fall while ``wan_rx`` brings the frame's beats more slowly
(integration notes, section 3.1).

3.2 WAN streams
---------------

A beat moves on ``wan_tx`` when ``wan_tx_valid`` and ``wan_tx_ready`` are both high, and
the engine raises ``wan_tx_valid`` only while it holds a credit. Once raised,
``wan_tx_valid`` stays high with the same beat until the beat leaves, except at a stop
(section 5.3). There a presented COMMAND or DATA beat may be withdrawn, and a presented
beat of the message in flight may become its abort beat. Every beat, an abort beat
included, uses one credit. At a stop every waiting beat that does not leave returns its
credit to the engine's count, and an abort beat made from a waiting beat uses that beat's
credit.
A one-cycle pulse on ``wan_tx_credit`` returns one. The
credit count is zero after a core reset, and the transport engine grants its full window
again after ``wan_link_up`` rises.

``sop`` marks the first beat of a message and ``eop`` its last. On an ``eop`` beat,
``bytes`` gives the valid bytes, with 0 meaning 16. On the ``sop`` beat of a kind-0
message that is not also its ``eop`` beat, ``bytes[0]`` carries the FC port. ``abort`` is
read with ``eop`` and voids the message. ``wan_rx`` follows the same rules, without
credits, and ``wan_rx_ready`` is a register. Besides falling while ``mac_tx`` holds
relayed beats back, it falls between messages for up to three cycles after a stamp meets
a status's scoreboard read, and during the failure walk while a stamp release waits for
the scoreboard (Table 5). For these two reasons it never falls between a FRAME's ``sop``
and ``eop``, so a FRAME sent without gaps reaches ``mac_tx`` without gaps while
``mac_tx_tready`` is high.

4 WAN messages
==============

4.1 Eastbound
-------------

Table 2 lists the messages that the engine sends on ``wan_tx``.

.. list-table:: Table 2. Eastbound message kinds
   :header-rows: 1
   :widths: 8 16 76

   * - Kind
     - Name
     - Content
   * - 0
     - FRAME
     - a Fibre Channel frame passed unchanged, header to CRC. ``abort`` is set on the
       ``eop`` beat when the frame failed its CRC or carried the MAC's error flag
   * - 1
     - COMMAND
     - a header beat, then the FCP_CMND frame of an accelerated write unchanged
   * - 2
     - DATA
     - a header beat, then the payload of one FCP_DATA frame in 16-byte beats, with the FC
       header and CRC removed. ``abort`` is set on the ``eop`` beat when the frame failed
       its CRC or carried the MAC's error flag. A frame with no payload leaves as the header
       beat alone
   * - 3
     - CONTROL
     - one beat, ``sop`` and ``eop`` together, ``bytes`` 0

The header beats and the control beat carry these fields.

==============  ================  ==========================================
Message         Bits              Field
==============  ================  ==========================================
COMMAND         [7:0]             context index
COMMAND         [15:8]            session
COMMAND         [20:16]           login index
COMMAND         [21]              FC port
COMMAND         [40:32]           volume index
COMMAND         [90:64]           remote volume ID
DATA            [7:0]             context index
DATA            [15:8]            session
DATA            [21:16]           group
DATA            [22]              first: the write's first data frame
DATA            [63:32]           relative offset, the frame's PARAMETER
DATA            [127:64]          sequence number, zero when first is 0
CONTROL         [7:0]             context index
CONTROL         [15:8]            session
CONTROL         [19:16]           code, 1 = CANCEL
==============  ================  ==========================================

Every bit that the table leaves out is zero.

4.2 Westbound
-------------

Table 3 lists the messages that the engine accepts on ``wan_rx``.

.. list-table:: Table 3. Westbound message kinds
   :header-rows: 1
   :widths: 8 16 76

   * - Kind
     - Name
     - Content and action
   * - 0
     - FRAME
     - a Fibre Channel frame, passed to ``mac_tx`` unchanged on the FC port that
       ``bytes[0]`` gives on its ``sop`` beat
   * - 1
     - GRANT
     - one beat: ``[7:0]`` context, ``[15:8]`` session, ``[63:32]`` relative offset,
       ``[95:64]`` burst length in bytes. The engine sends the host an XFER_RDY with these
   * - 2
     - STATUS
     - one beat: ``[7:0]`` context, ``[15:8]`` session, ``[21:16]`` group, ``[23:22]``
       code (0 APPLIED, 1 FAILED, 2 CANCELLED, 3 ABORTED), ``[127:64]`` sequence number
   * - 3
     -
     - reserved: dropped and counted in UNKNOWN

A GRANT or STATUS is dropped and counted in STRAY when its session differs from SESSION,
or when its context is not waiting for a status. A COMMAND counts as sent when its ``eop``
beat leaves ``wan_tx`` without ``abort``. Its context waits for a status from the cycle
after that beat left until its first STATUS is taken. The remote sends no GRANT or STATUS
for a context before it has the context's whole COMMAND (integration notes, section 3.3),
so none can arrive while the COMMAND is still on ``wan_tx``. A GRANT for a context that is
not open (closed after a failure, for example) is dropped without being counted. ABORTED
tells the engine that the remote took the host's ABTS for the write (section 5.4).

5 Exchanges
===========

5.1 Accelerated writes
----------------------

An FCP_CMND frame of four beats or more with WRDATA set is a write for a listed volume
when CONTROL.enable is 1, the frame's CRC is good and the MAC's error flag is clear, a
valid login entry matches its FC port, S_ID and D_ID, its LUN is below the entry's LUN
count, and the volume entry at the entry's base plus the LUN is valid with a group below
GROUPS (16). The lowest matching login entry wins. A base plus LUN above 511 names no
volume entry, so such a command is not for a listed volume. An FCP_CMND whose frame is
exactly 60 + 4L bytes long (section 1.2), whose RDDATA is clear and whose FCP_DL is 0
carries no data and is not a write for a listed volume either. A write for a listed
volume is accelerated when its frame is exactly 60 + 4L bytes long and RDDATA is clear,
for every L from 0 to 63, and it is refused otherwise. Any other FCP_CMND passes east as a
FRAME, so a command with FCP_DL 0 takes no context and the remote's target answers it. CONTROL.enable decides only whether a new FCP_CMND
can be a write for a listed volume. Data frames and ABTS frames that match an open
context are handled as below and in section 5.4, whatever CONTROL.enable reads.

A write for a listed volume never leaves east as a FRAME, because the remote would apply
it outside its group's order. A write of the wrong length (a frame that is padded or cut
short, or a bidirectional command with FCP_BIDIRECTIONAL_READ_DL) and a write with RDDATA
set are therefore refused with CHECK CONDITION, as a write to an inactive group is, and
the host can reissue it as a plain write. Such a write is refused whatever its FCP_DL
reads, because that field may not be where L places it. A command with a bad CRC or the MAC's error flag leaves as a FRAME with ``abort``
set, which the remote discards. A command frame of two or three beats (28 to 48 bytes)
holds less than the 32 bytes of the shortest FCP_CMND payload, so it is no command. It
passes east as a FRAME, which the remote's target must reject as a malformed command, and
its volume lookup is overridden by that of any command behind it.

An accelerated command takes a context. It leaves east as a COMMAND message, and the
engine answers the host at once with an XFER_RDY for relative offset 0 and a burst of
FCP_DL or BURST bytes, whichever is smaller. Later XFER_RDY frames come from GRANT
messages. Each FCP_DATA frame whose RX_ID names an open context with the same login entry
and OX_ID leaves as a DATA message. The first one is stamped with the group's next
sequence number. A data frame for a context that is closed or responding is dropped, and
one that names a free context passes east as a FRAME. A STATUS then ends the exchange, and
the engine sends the host an FCP_RSP.

A command is refused with an FCP_RSP when its length does not follow its L, RDDATA is set,
its group is not active or the engine is stopped (CHECK CONDITION), or
when no context is free (TASK SET FULL). CHECK CONDITION takes precedence. A refused
command takes no context and does not leave east. Its response carries the command's
addresses swapped, its OX_ID and RX_ID ``0xFFFF``.

The framer builds one frame at a time for ``mac_tx`` from three kinds of result: refusals,
first transfer-readies, and events (responses to statuses and the transfer-readies of
GRANT messages). Among the kinds that have a frame ready it takes them in turn (round
robin), so responses and grants do not wait for the end of a burst of commands, and
``mac_tx`` does not idle while a frame is ready. A context's own first transfer-ready
still leads its later frames, and the events of one context keep their order. Refusals
wait in a queue of two entries and are taken oldest first. A refusal that finds both
entries taken is dropped without a response, and the host's command timer recovers the
exchange. This happens only while ``mac_tx`` is held back or busy with other frames, or
while the other kinds of result take their turns. In a burst of refused commands at the
full command rate while events also wait (the failure walk's answers, for example), the
framer answers one refusal in every two frames that it builds, or in every three while
first transfer-readies wait too, so refusals that arrive faster are dropped. How many refusals of a burst are answered depends on what the
framer and ``mac_tx`` already hold, and the answered ones leave in command order.

The COMMAND message carries the whole command frame, so the remote finds FCP_DL as
section 1.2 gives it, from the L in byte 11 of the payload.

5.2 Frames the engine sends to the host
---------------------------------------

The engine builds XFER_RDY and FCP_RSP frames with D_ID set to the host's S_ID, S_ID set to
the target's D_ID from the login entry, CS_CTL, SEQ_ID, DF_CTL, SEQ_CNT and PARAMETER zero,
TYPE ``0x08``, OX_ID from the command and RX_ID set to the context index. Table 4 gives the
rest.

.. list-table:: Table 4. Generated frames
   :header-rows: 1
   :widths: 14 10 12 64

   * - Frame
     - R_CTL
     - F_CTL
     - Payload
   * - XFER_RDY
     - ``0x05``
     - ``0x890000``
     - 12 bytes: DATA_RO, BURST_LEN, 4 bytes zero. 40 bytes, 3 beats
   * - FCP_RSP
     - ``0x07``
     - ``0x990000``
     - 24 bytes, all zero but byte 11, the SCSI status: ``0x00`` GOOD, ``0x02`` CHECK
       CONDITION, ``0x28`` TASK SET FULL. 52 bytes, 4 beats

A STATUS with code APPLIED whose group and the low 25 bits of whose sequence number match
the write's stamp gives GOOD. A STATUS with code FAILED or CANCELLED gives CHECK CONDITION.
A mismatched APPLIED gives CHECK CONDITION and raises the failure. A STATUS with code
ABORTED, or any STATUS for a context that the host has aborted, gives no response.

5.3 Failure and resume
----------------------

A STATUS with code FAILED, or a mismatched APPLIED, sets ENGINE.stop. Let edge e0 be the
core_clk edge at which ``wan_rx`` accepts the failing STATUS. The failure is decoded while
the STATUS is held in the ``wan_rx`` port register, whatever waits ahead of it in the
status handler or meets it there. ENGINE.stop loads at edge e0+1 for FAILED. A mismatch is
found by the scoreboard read, which is made from the port register for every STATUS, and
ENGINE.stop loads at edge e0+2. Every STATUS keeps its other effects (its response, the
freeing of its context, and the counts in STRAY and MISMATCH) in order behind whatever
waits ahead of it. The failure walk (below) begins only once every beat that ``wan_rx``
accepted before the edge that loads ENGINE.stop has left the status handler and the
splitter has taken the result or grant of each such message, so a STATUS accepted before
the failing one keeps its outcome while ENGINE.stop reads high. The stop's cycle is the first cycle in which ENGINE.stop reads high. No
write is stamped while ENGINE.stop reads high.

The stop is counted at the port, where a beat leaves when ``wan_tx_valid`` and
``wan_tx_ready`` are both high (section 3.2). While ``wan_tx_ready`` is low, up to three
built beats wait in the egress's output stage, which is its output register and a
two-entry skid buffer. The stop acts on the messages at ``wan_tx`` as follows:

- The message in flight is the one whose first beat left by the end of the stop's cycle
  and whose ``eop`` beat had not left by then. Its next beat to leave is its abort beat,
  with ``eop`` and ``abort`` set and ``bytes`` 0, and none of its other waiting beats
  leaves. The abort beat is the first waiting beat of the message, changed in place where
  it is already presented, or a new beat where none waits, and its data is not defined. A
  built last beat that has not left does not end the message.
- No COMMAND or DATA message whose first beat had not left by the end of the stop's cycle
  begins. Its waiting beats are withdrawn, and a beat presented but not taken may be
  withdrawn by dropping ``wan_tx_valid``.
- A FRAME or CONTROL message that had not begun keeps its place and runs to its end
  (specification, section 4.2).

With ``wan_tx_ready`` high, the last beat of the message in flight leaves by edge e0+4.
The engine then answers every open exchange with CHECK CONDITION, discards the COMMAND and
DATA frames left in the ring, and refuses new writes. A context whose COMMAND was not
sent (section 4.2), one cut at the stop included, is freed at once and gets no CANCEL,
because the remote answers a CANCEL only for a write that it holds (integration notes,
section 3.3). Every other one stays closed and gets one CANCEL message, and it is freed
without a response when its STATUS arrives.

Every group in the active mode becomes draining, and a draining group becomes suspended
when its outstanding count reaches zero. Software resumes by writing each group's next
sequence number from the remote's next expected one, clearing ENGINE.stop with a write of
ENGINE.resume, and setting each group's mode to active. ENGINE.resume is ignored until the
engine has drained: no context is closed, the failure walk has ended, the message cut at
the stop has had its abort beat, and no COMMAND or DATA frame from before the stop is left
in the ring. A resume written in the first cycle of the stop is ignored too. Draining can
wait for WAN credit, because the abort beat and any frames ahead of the discarded ones need
credit to leave.

ENGINE.stop raises the failure interrupt. Where core_clk edge s loads ENGINE.stop,
IRQ_STATUS.failure (bit 0) is set at the second cfg_clk edge after edge s+1, and a set
wins over a clear of bit 0 written at that edge. ``cfg_irq`` rises one cfg_clk edge later
if IRQ_ENABLE[0] is set.

From release 3.2 (ECO 2) the drain raises an interrupt. Call the engine *drained* after a
core_clk edge d when, after that edge, ENGINE.stop has been set for at least one cycle, no
context is closed, the failure walk has ended and the egress reports the abort beat sent
and no COMMAND or DATA frame from before the stop left in the ring: the conditions under
which a write of ENGINE.resume in the next cycle is taken. The drained level is
registered at core_clk edge d+1 and taken into the control domain at the first cfg_clk
edge after edge d+1, like the failure level. IRQ_STATUS.drained (bit 1) is set at the
next cfg_clk edge, the second cfg_clk edge after edge d+1, and at every later cfg_clk
edge at which the level is still seen high. ``cfg_irq`` is registered and rises one
cfg_clk edge later if IRQ_ENABLE[1] is set. The level falls once ENGINE.stop is cleared by
a resume and reaches the control domain with the same delay, or with ENGINE.stop in a core
reset (below); the bit then stays set until software clears it. The bit therefore follows these rules:

- A write of 1 to IRQ_STATUS[1] clears it at the cfg_clk edge that takes the write,
  unless the level is seen high at that edge: setting wins, so the bit cannot be cleared
  while the engine is still stopped and drained.
- A failure with nothing open drains as soon as the failure walk ends, about 770 core_clk
  cycles after the stop: 256 answer steps of one cycle and 256 cancel steps of two, since
  a cancel step cannot follow another at once. Bit 1 is therefore set well after bit 0 of
  the same stop.
- A resume write clears ENGINE.stop, and the level is low in the control domain before the
  write's response leaves ``cfg_bvalid``, so a clear written after that response holds.
- A new failure while bit 1 is still set from an earlier drain does not touch bit 1. A
  clear of bit 1 then holds until the new stop has drained, and the bit sets again.
- While the engine is stopped and drained and IRQ_ENABLE[1] is set, ``cfg_irq`` stays
  asserted, because a clear of bit 1 cannot take effect until the resume. Software that
  puts off the resume masks bit 1 in IRQ_ENABLE meanwhile.
- A bit 1 left set from an earlier stop reads the same as a new drain. Software therefore
  clears bit 1 when it takes a failure interrupt and trusts only a bit 1 set after that
  clear (integration notes, section 4).
- A core reset alone clears ENGINE.stop and the registered level together, two core_clk
  edges after the first edge a that samples it, and leaves both bits as they are. Bit 1 is
  therefore set only if the first cfg_clk edge after edge d+1 is edge a+2 or earlier: it
  is always set where a is d+1 or later, never where a is d-1 or earlier, and at a = d
  only at one of the two cfg_clk phases. Bit 0 is kept either way.
  A cfg reset alone clears both bits and both enables; if the engine is still stopped when
  it ends, bit 0 is set again, and bit 1 too if the engine has drained, at the second
  cfg_clk edge after the control domain leaves reset. Both resets together clear everything.

5.4 Host abort
--------------

An ABTS is a frame on ``mac_rx`` with R_CTL ``0x81`` and TYPE ``0x00``. It is 28 bytes
long (two beats) and carries no payload. The engine passes every ABTS east unchanged as a
FRAME, in order with the frames around it, whatever it matches.

The engine takes an ABTS when it matches a context exactly as a data frame does: the
frame's FC port, S_ID and D_ID select a login entry, RX_ID is below ``0x0100`` and names a
context that is open and holds that login index and OX_ID, the frame's CRC is good, and
the MAC's error flag is clear. Taking it sets the context's aborted flag and counts it in
ABORTS. A second ABTS for a context that is still open is taken and counted again. An ABTS with RX_ID ``0xFFFF``, which the host sends before it has the
transfer-ready, is not taken, because the engine holds no index by OX_ID.

While the aborted flag is set, the engine handles the exchange as follows:

- an FCP_DATA frame of the exchange is discarded, and none is stamped;
- a GRANT for the context is dropped and not counted in STRAY;
- a STATUS of the current session frees the context and gives no response. A FAILED
  status still sets ENGINE.stop, and a mismatched APPLIED still raises the failure;
- at a failure, the context gets no CHECK CONDITION. It is closed and gets a CANCEL if its
  COMMAND was sent (section 4.2), and is freed at once otherwise.

An ABTS that has not begun at a failure is a FRAME, so it is not discarded and leaves
after the stop (section 5.3). An ABTS that the egress has begun to read from the ring when
the walk's CANCEL for its context reaches the egress, whose beats may be presented on
``wan_tx`` or wait in the output stage, leaves before the CANCEL. An ABTS still in the
ring leaves after the CANCEL, because a CONTROL message goes ahead of every frame that the
egress has not begun (Table 5). An ABTS that is
in flight at the stop is cut with the abort beat, and the remote discards it like any
FRAME that ends with abort. It is not sent again, so the host gets no BA_ACC for it. The
walk's CANCEL then settles the write at the remote, and the host's next ABTS, sent after
its own time-out, passes east behind the CANCEL and is answered with the BA_ACC alone.

A STATUS with code ABORTED frees an open context with no response whether or not the
flag is set. The host's answer to its ABTS is the remote's BA_ACC, which arrives as a
FRAME on ``wan_rx`` and is relayed to ``mac_tx``. The engine never builds a BA_ACC or
BA_RJT itself.

The remote matches an ABTS that it receives in a FRAME by the WAN link, the FC port
(``bytes[0]`` of the FRAME's ``sop`` beat), S_ID, D_ID and OX_ID, and by RX_ID as the
context index whenever RX_ID is not ``0xFFFF``. The COMMAND message gives the same fields
of each write (FC port in bit 21, the context index, and the FCP_CMND's addresses and
OX_ID). The last command that the remote received for that key decides the answer:

- A COMMAND message whose write it holds and has not begun to apply: it voids the write
  as it voids one whose DATA message ended with abort, counting the write's sequence
  number as applied with no data if it knows the number. It sends the context's STATUS
  with code ABORTED and then the BA_ACC.
- A COMMAND message whose write it has begun to apply at its target: it waits for that
  write's outcome, or aborts it at the target and waits for that outcome, and only then
  sends the STATUS (APPLIED or ABORTED) and the BA_ACC. The group's next number is
  released only after that outcome, so writes of one group never overtake each other at
  the target.
- A COMMAND message whose STATUS it has already sent: the BA_ACC alone.
- An FCP_CMND in a FRAME (an exchange that the engine passed), or no command at all (a
  COMMAND that a failure discarded, or a refused command): it passes the ABTS to its own
  target, whose answer returns in a FRAME.

It sends ABORTED for no other reason. A BA_ACC from the remote carries the host's OX_ID,
the context index as RX_ID (also when the ABTS carried ``0xFFFF``, so that the host's
recovery qualifier covers every frame that the engine built for the exchange), and the
SEQ_CNT range ``0x0000`` to ``0xFFFF`` with SEQ_ID marked invalid, so that the whole
exchange is aborted. The remote answers an RRQ for an exchange whose ABTS it answered with
LS_ACC itself. A FRAME that failed its CRC or carried the MAC's error flag leaves with
``abort`` on its ``eop`` beat, and the remote discards it.

5.5 Outcome where requests meet
-------------------------------

Table 5 gives the outcome where two requests meet on one resource in one cycle.

.. list-table:: Table 5. Requests on one resource
   :header-rows: 1
   :widths: 34 66

   * - Requests
     - Outcome
   * - a stamp and a STATUS on one group
     - both take effect: the outstanding count changes by one stamp less one acknowledgement
   * - a failure and a stamp
     - a stamp made before ENGINE.stop reads high keeps its number, and its data message is
       discarded with the ring. No stamp is made while ENGINE.stop is high
   * - a stamp's scoreboard write and the scoreboard read of a STATUS
     - the read goes first, and the stamp waits in a buffer of two entries. A STATUS spends
       exactly one cycle, the one after edge e0, in the ``wan_rx`` port register. A stamp of
       its context made by the end of that cycle, in the same cycle included, is merged into
       the read: it is compared, returned with the STATUS once and counted off its own
       group. A later one is returned with the STATUS but not compared
   * - a STATUS and a data frame of its context
     - a data frame of a context whose STATUS ``wan_rx`` has taken may still leave as DATA
       until the status handler takes that STATUS. The remote drops it
   * - two first data frames of one group, back to back
     - numbered in frame order with consecutive numbers
   * - a software table write and a volume lookup on one volume macro
     - the lookup goes first and the write follows a cycle later. Where both name the same
       entry, the lookup may return either value (the order is free)
   * - a software write to a group's number or mode while the group is active
     - ignored, with an OKAY response
   * - a software write to a volume entry, a group's mode or CONTROL and a command for that volume
     - the command sees the entry as read 4 cycles and the mode as read 5 cycles after its
       beat 1 is accepted, CONTROL.enable as read 4 cycles after its last beat, and
       ENGINE.stop as read at its decision, 5 cycles after its last beat. A write that
       lands in between is not seen by that command
   * - a refusal and a full refusal queue
     - the refusal is dropped without a response (section 5.1)
   * - local frames and relayed frames at ``mac_tx``
     - sources alternate at frame boundaries while both wait. The order is free otherwise
   * - a CONTROL message and a frame at ``wan_tx``
     - the CONTROL message goes out between frames, ahead of every frame that the egress
       has not begun to read from the ring. A frame that it has begun, which may still wait
       in the output stage (section 5.3), goes first
   * - an ABTS and a STATUS for one context, close together
     - the order is free, and exactly one of the two outcomes occurs. If the STATUS is taken
       first, the response is sent and the ABTS passes without setting the flag or counting
       in ABORTS. If the ABTS is taken first, it is counted and the STATUS frees the context
       with no response
   * - an ABTS and a GRANT for one context, close together
     - the order is free. A transfer-ready built from a GRANT taken before the flag is set
       still reaches the host, which discards it
   * - an AXI4-Lite read and write in one cycle
     - the write is served first

6 Registers
===========

The AXI4-Lite slave decodes a 16-bit byte address. A write must have every ``wstrb`` bit
set, or it writes nothing and gets SLVERR. An unmapped address, an unaligned one, or one in
a gap of a unit's range (a group at or above GROUPS, for example) reads 0 and gets SLVERR.
A write that a register ignores still gets OKAY. A write to a read-only register is
ignored.
Registers from 0x0100 up are held in core_clk registers and are reached through the
configuration bridge, so an access to them takes a few more cycles. While the core domain
is in reset, such an access is held until two cycles after the reset ends. Table 6 lists
the registers.

.. list-table:: Table 6. Registers
   :header-rows: 1
   :widths: 16 16 8 60

   * - Address
     - Name
     - Access
     - Fields and reset value
   * - 0x0000
     - ID
     - RO
     - ``0x57414501``
   * - 0x0004
     - IRQ_STATUS
     - W1C
     - [0] failure, set when ENGINE.stop rises, at the cfg_clk edge that section 5.3
       gives. [1] drained, set in every cfg_clk cycle in which the engine is stopped and
       drained (section 5.3; from release 3.2). Reset 0
   * - 0x0008
     - IRQ_ENABLE
     - RW
     - [0] failure, [1] drained (from release 3.2), reset 0
   * - 0x000C
     - SCRATCH
     - RW
     - [31:0], reset 0
   * - 0x0100
     - CONTROL
     - RW
     - [0] enable acceleration of new writes, reset 0. It decides only whether a new
       FCP_CMND can be a write for a listed volume. Data and ABTS frames that match an
       open context are handled whatever it reads (section 5.1)
   * - 0x0104
     - SESSION
     - RW
     - [7:0] session number, reset 0
   * - 0x0108
     - BURST
     - RW
     - [23:0] length of the first XFER_RDY in bytes, reset ``0x010000``
   * - 0x0200
     - ENGINE
     - RW
     - read: [0] stop, [1] a context is closed. Write [0] = 1: resume, ignored while a
       context is closed
   * - 0x0204
     - STRAY
     - RO
     - [15:0] dropped GRANT and STATUS messages, saturating
   * - 0x0208
     - MISMATCH
     - RO
     - [15:0] mismatched APPLIED statuses, saturating
   * - 0x020C
     - UNKNOWN
     - RO
     - [15:0] messages of kind 3, saturating
   * - 0x0210
     - ABORTS
     - RO
     - [15:0] ABTS frames taken (section 5.4), saturating
   * - 0x0300
     - FRAMES
     - RO
     - [31:0] frames accepted at ``mac_rx``, wrapping
   * - 0x0304
     - CRC_ERRORS
     - RO
     - [15:0] frames with a bad CRC or the MAC's error flag, saturating
   * - 0x1000 + 16 *i*
     - LOGIN\_\ *i* word 0
     - RW
     - [23:0] host S_ID, [24] FC port, [31] valid. *i* from 0 to 31, reset 0
   * - 0x1004 + 16 *i*
     - LOGIN\_\ *i* word 1
     - RW
     - [23:0] target D_ID
   * - 0x1008 + 16 *i*
     - LOGIN\_\ *i* word 2
     - RW
     - [8:0] volume base, [24:16] LUN count. A base plus LUN above 511 names no volume
       entry (section 5.1)
   * - 0x1200
     - CONTEXTS
     - RO
     - [8:0] free contexts, [24:16] closed contexts
   * - 0x2000 + 16 *g*
     - SEQ_LO\_\ *g*
     - RW
     - low word of the group's next sequence number. A write commits the staged high word
       with it. *g* below GROUPS, reset 0
   * - 0x2004 + 16 *g*
     - SEQ_HI\_\ *g*
     - RW
     - high word. A write stages it
   * - 0x2008 + 16 *g*
     - MODE\_\ *g*
     - RW
     - [1:0] 0 suspended, 1 active, 2 draining. Written only while the group is not
       active, with 0 or 1, and with 1 only while ENGINE.stop is 0; any other write is
       ignored. Reset 0
   * - 0x200C + 16 *g*
     - OUTSTANDING\_\ *g*
     - RO
     - [8:0] stamped writes waiting for their STATUS
   * - 0x4000 + 8 *v*
     - VOLUME\_\ *v* low
     - RW
     - entry bits [31:0]. A write commits the staged high bits with it. *v* from 0 to 511
   * - 0x4004 + 8 *v*
     - VOLUME\_\ *v* high
     - RW
     - [1:0] entry bits [33:32]. A write stages them

A volume entry holds a valid bit in bit 33, the group in bits [32:27] and the remote volume
ID in bits [26:0]. The table is a memory and has no reset value.

7 Resets
========

Both resets are synchronous and active low, and both are sampled on core_clk. Each may
arrive at its pin up to 400 ps after a core_clk edge, with no hold requirement beyond that
edge. core_rst_n and cfg_rst_n must each be held for at least 8 core_clk cycles, alone or
together, and at power-up both must be held together for at least 8 core_clk cycles. They
may be released in either order.

A core reset reaches the units two cycles after it is asserted at its pin, because it is
registered twice on its way, and it ends there two cycles after it is released. Where edge
r is the first core_clk edge that samples core_rst_n released, the units run from edge
r+2, ``wan_link_up`` rises after edge r+2 and ``mac_link_up`` after edge r+3. A transfer
accepted in the first two cycles is lost with the rest of the state. A cfg reset is taken
at the first cfg_clk edge at which the pin is asserted and reaches the control registers
at the next cfg_clk edge. It ends at the first cfg_clk edge at which the pin is sampled
released, unless both resets held the divider open (below). Where that is core_clk edge
c, the AXI4-Lite slave raises its ready outputs after edge c+2, the next cfg_clk edge.

While both resets are asserted the cfg_clk divider is held open. Let edge 0 be the first
core_clk edge at which both are sampled asserted. From edge 2 on, ``core_cfg_phase`` is
high after every edge, and cfg_clk rises at every core_clk edge from edge 3 on. When either reset is
sampled released at edge r, ``core_cfg_phase`` is still high after edge r, low after edge
r+1, and alternates from there, so cfg_clk rises at edges r+1 and r+3 and then every
second edge. No cfg_clk cycle is shorter than 1.666 ns while any control register is out of
reset. If cfg_rst_n is released at such a time, the control domain leaves reset at edge
r+3, so the AXI4-Lite slave raises its ready outputs after edge r+5. A reset of either
domain alone never holds the divider open and never moves a cfg_clk edge.

A reset of the core domain alone returns every core-side unit to its reset state: all
contexts are free, every group is suspended with its next number 0, the ring is empty, the
credit count is zero, ENGINE.stop is clear, the login table is invalid, and CONTROL,
SESSION and BURST hold their reset values. ``mac_rx_tready`` and ``wan_rx_ready`` stay low,
and ``mac_link_up`` and ``wan_link_up`` stay low until the edges given above. The cfg_clk
phase is kept. Software must configure the core again and write a new SESSION.

A reset of the control domain alone returns the AXI4-Lite slave and the registers below
0x0100 to their reset values. While it lasts, the slave accepts nothing and gives no
response. Core-side registers keep their values and traffic runs on. A core-side access in
flight when the reset arrives may or may not take effect, and gets no response.

After ``mac_link_up`` rises, the MAC's first beat is the first beat of a frame, and the
engine takes it as one. The westbound path takes a ``wan_rx`` beat with ``sop`` as the
start of a message.
