==============================================
Write-acceleration engine: specification
==============================================

1 Design
========

The write-acceleration engine (``wae``) sits in a storage-array replication extender that
mirrors writes synchronously over two WAN links. The extender carries two engines, one a
WAN link, and each engine serves two 64GFC ports through one FC MAC. The engine is inline
in both directions.

Eastbound, it takes Fibre Channel frames from the MAC, answers the first transfer-ready
of each accelerated write locally, stamps the write with the next sequence number of its
consistency group, holds the data until the WAN credit window releases it, and passes all
other frames through. Westbound, it matches the remote's statuses and returns the
response to the host, turns remote grants into transfer-ready frames, and relays the
remote's other frames to the MAC. When any remote write fails, every group is suspended
and the engine drains.

The block is one flat level on ASAP7 with twelve SRAM macros and about 50,000 instances.
Its main clock, core_clk, runs at 1.2 GHz (0.833 ns) at the SS corner (0.63 V, 100 C)
with the long-life aging derate. Release 3.0 is this speed grade. Release 3.1 is the same
RTL laid out again with spare cells, and release 3.2 adds the drained interrupt to it as a
change of the metal layers alone (ECO 2). Release 3.3 is laid out anew from RTL that
carries the drained interrupt and repairs the failure stop, the order of results at the
framer, the CONTROL.enable match and the rule for FCP_DL 0, on the same outline, pins and
spare plan. Release 2.0 is the 1.0 GHz grade of the same RTL, outline and pins. The engine moves one 128-bit beat a cycle
in each direction, or 19.2 GB/s of bus rate at 1.2 GHz. The requirement is 16.0 GB/s in
each direction, which covers two 64GFC ports at line rate (2 x 6.4 GB/s of payload). The
interface document gives the ports, messages and registers.

2 Clocks, resets and modes
==========================

2.1 Clocks
----------

The block has one clock input. Table 1 lists the clocks that the constraints define.

.. list-table:: Table 1. Clocks
   :header-rows: 1
   :widths: 12 34 10 18 14 12

   * - Clock
     - Source
     - Period
     - Uncertainty, setup / hold
     - Insertion delay
     - Domain
   * - core_clk
     - port core_clk
     - 0.833 ns
     - 30 / 10 ps
     - 350 ps at most
     - all units but u_control
   * - cfg_clk
     - output of the divider's clock gate ``u_clocks/u_cfg_gate``
     - 1.666 ns
     - 60 / 10 ps
     - 420 ps at most
     - u_control, cfg side of u_cfg_bridge

The uncertainties and insertion delay limits are those of release 2.0 and do not scale
with the period. The port budgets (integration notes, section 2.3) stay as well, because
the MAC, the transport engine and the AXI4-Lite master keep their own delays. They take a
larger share of the shorter cycle. The time left inside the block after the budget and
the setup uncertainty is 833 - 500 - 30 = 303 ps on an east port,
833 - 400 - 30 = 403 ps on a west port or a reset or test pin, and
1,666 - 900 - 60 = 706 ps on an AXI4-Lite port.

cfg_clk is core_clk passed through a clock gate whose enable is a toggle register, so it
rises on every second rising edge of core_clk. It is a generated clock with edges
``{1 2 5}`` of core_clk on the gate's output pin. The gate is held open only while both
resets are asserted (section 2.2), and the toggle runs freely otherwise, so a reset of one
domain never shortens or stretches a cfg_clk cycle. The registered output
``core_cfg_phase`` is high in each core_clk cycle that ends on a cfg_clk rising edge, and
the chip's AXI4-Lite master takes its phase from it. No clock is asynchronous to another, so no path needs a
synchronizer. The configuration bridge still moves requests by a level-toggle handshake,
because a one-cycle core_clk pulse is missed or seen twice by cfg_clk.

2.2 Resets
----------

Both resets are active low and synchronous. The chip's reset controller drives both from
core_clk, so both ports are timed against core_clk with the 400 ps budget of the south
reset and test pins. core_rst_n resets the core_clk registers and cfg_rst_n the cfg_clk
registers. ``u_clocks`` samples both ports in core_clk registers. Its sample of core_rst_n
is the core domain's reset, which each unit registers once more, so the reset net carries
no long path. cfg_rst_n is also sampled by the reset register of ``u_control`` on
cfg_clk, whose output resets the control unit and the cfg side of ``u_cfg_bridge``. The
path from the port to that register is timed from core_clk to cfg_clk in one core_clk
cycle, like every other path between the two clocks.

The registers of ``u_clocks`` take neither reset, so ``core_cfg_phase`` is valid in every
cycle of either reset. Table 2 lists them.

.. list-table:: Table 2. Registers of u_clocks, all on core_clk
   :header-rows: 1
   :widths: 22 78

   * - Register
     - Function
   * - core_reset_q
     - sample of core_rst_n, the reset of the core domain
   * - cfg_reset_q
     - sample of cfg_rst_n
   * - both_in_reset_q
     - both samples asserted in the previous cycle
   * - cfg_phase
     - enable of the divider's clock gate and the output ``core_cfg_phase``
   * - held_q
     - high after each edge that the gate was held open for (``cfg_gate_held``)

The gate is held open in each cycle in which both samples are asserted and were asserted
in the cycle before. cfg_clk then runs at the core_clk rate, so the divider and the
cfg_clk registers leave any unknown state, and no path runs from a register behind the
gate back to its enable. The count of two cycles follows from the cfg reset's path. Let
edge 0 be the first core_clk edge at which both samples are asserted. The control unit's
reset register takes the port at the first cfg_clk edge from edge 0 on, which is edge 0
or edge 1, and the registers behind it take their reset at the next cfg_clk edge, 1.666 ns
later, which is edge 2 or edge 3. The hold term is first seen at edge 2, so the first
0.833 ns cfg_clk cycle ends at edge 3 or edge 4, one cycle after the registers took their
reset, and it loads reset values only. With the gate held from the first cycle of both,
the cycle from edge 1 to edge 2 would load a next state launched 0.833 ns earlier on paths
timed at 1.666 ns.

When either sample is released, the toggle runs freely from the next edge, so the last
held cfg_clk edge is followed by a 1.666 ns cycle in either release order. The control
unit's reset register takes cfg_rst_n only while ``cfg_gate_held`` is low. A release of
cfg_rst_n that is sampled at a held edge is therefore taken at the first cfg_clk edge
after the divider runs freely again, and the first working cfg_clk cycle is 1.666 ns
long as well.

Table 3 gives the minimum lengths. cfg_rst_n is counted in core_clk cycles because it
is timed against core_clk. Eight successive core_clk edges hold four cfg_clk edges.

.. list-table:: Table 3. Reset lengths
   :header-rows: 1
   :widths: 18 22 60

   * - Reset
     - Minimum length
     - What it must clear
   * - core_rst_n
     - 8 core_clk cycles
     - two register stages on the reset path, the ingress and egress port pipelines (4
       stages) and the bridge's core-side handshake, with two cycles to spare
   * - cfg_rst_n
     - 8 core_clk cycles
     - two cfg_clk register stages on the reset path and the AXI4-Lite slave's one
       outstanding access
   * - both together at power-up
     - 8 core_clk cycles
     - the core domain as above. The divider and the cfg_clk registers need the first
       five edges: the samples (edge 1), the hold count (edge 2), a known gate enable
       (edge 3), the control unit's reset register on the first clean cfg_clk edge (edge
       4) and the cfg_clk registers (edge 5)

From an unknown state, a cfg_clk edge through a gate whose enable is unknown leaves every
register behind the gate unknown. The count and the gate enable depend only on the two
samples, which are known after the first edge, so cfg_clk has clean edges from edge 4 on.

While a domain is in reset none of its ports accepts a transfer and none of its outputs is
valid, apart from ``core_cfg_phase``. ``mac_link_up`` and ``wan_link_up`` are low during a
core reset. Where edge r is the first core_clk edge that samples core_rst_n released, the
units run from edge r+2, ``wan_link_up`` rises after edge r+2 and ``mac_link_up`` after
edge r+3. While they are low, the MAC and the transport engine discard any frame or
message left open and send no credits, and once ``wan_link_up`` rises the transport engine
grants the full credit window again. The configuration that the core uses is held in
core_clk registers, so a reset of cfg_clk alone leaves traffic running on the last
configuration. While the core is in reset, the AXI4-Lite slave holds any access to
core-side registers and tables until two cycles after the reset ends. The two halves of
the configuration bridge never act on a handshake level that the other half's reset
produced, so a reset of either domain alone neither repeats nor invents an access. A reset
of one domain alone never holds the divider's gate open. The interface document, section
7, gives what each reset alone does at the ports.

2.3 Modes
---------

Two modes are signed off. Table 4 lists them.

.. list-table:: Table 4. Modes
   :header-rows: 1
   :widths: 10 30 30 30

   * - Mode
     - Constraints
     - Clocks
     - Case analysis
   * - func
     - constraints/wae_func.sdc
     - core_clk 0.833 ns, cfg_clk 1.666 ns
     - scan_en = 0, test_mode = 0
   * - shift
     - constraints/wae_shift.sdc
     - core_clk 10.0 ns (scan shift, 100 MHz)
     - test_mode = 1, scan_en free

In shift mode test_mode holds the divider's clock gate open through its test enable, so
the cfg_clk registers shift on core_clk and no cfg_clk is created. scan_en is left free,
so sign-off times every path from it, through its buffer tree to the registers' scan
enables and the clock gates' test enables, for setup and hold against the 100 MHz shift
clock with the tester's input delay of 3 ns (0 ns minimum). That leaves the tree about
7 ns of the shift cycle.

The layout flow reads constraints of its own (``constraints/wae_layout.sdc``), which
sign-off never reads. They take the functional clocks and port budgets with scan_en and
test_mode left free. Held low, scan_en would leave the shift links between registers
untimed. Held high, test_mode would hold the divider's gate open through its test enable,
and with the kit's Liberty as read in layout such a gate passes no edge in the timer
(integration notes, section 2.4), so the shift links behind it would get no hold repair.
From release 3.0 they add one exception. The setup of paths from scan_en is not timed in
layout, because scan_en is held low in functional mode and moves only in shift mode.
Hold from scan_en stays timed in layout, and sign-off times both in shift mode.

The routed block gets one ECO round of repair. From release 3.0 it times both modes in
one session, with a scene for each mode and corner: the functional scenes under the layout
constraints and the shift scenes under the shift-mode constraints. Setup repair then keeps
to functional timing, and hold repair meets both modes without taking setup slack that
functional timing needs. The shift scenes are needed because the layout constraints count
the AXI4-Lite ports from cfg_clk, while shift mode counts them from core_clk, whose mean
register is earlier. The round reads the extracted parasitics before the constraints and
again after them, so that the port budgets take their reference register from the
extracted tree, as sign-off does. Its hold margin is 10 ps, because its own extraction
read port hold paths about 5 ps above sign-off's in release 2.0.

Every register is a scan register. The registers form 16 chains
(``scan_in[15:0]`` to ``scan_out[15:0]``), balanced to within one register and stitched by
placement. Each chain takes a column of the core and is stitched again once the clock tree
is built, so that it takes the registers of one leaf buffer in a row and needs no hold
buffer inside a leaf. Functional clock gates sit behind ``wae_clock_gate`` and take scan_en
on their test enable, and so do the gates that synthesis adds, so every register and every
SRAM is clocked in each shift cycle.

3 Units
=======

3.1 Organisation
----------------

Table 5 lists the units in data-flow order. Each is one module under the top ``wae`` and
has one clock, except the configuration bridge.

.. list-table:: Table 5. Units
   :header-rows: 1
   :widths: 18 16 14 22 30

   * - Unit
     - Module
     - Instance
     - Memories
     - Function
   * - Ingress classifier
     - wae_ingress
     - u_ingress
     -
     - registers mac_rx, checks CRC-32 at 16 bytes a cycle, parses the FC header and FCP
       command fields
   * - Write splitter
     - wae_splitter
     - u_splitter
     - context 256x64 (u_ctx_ram)
     - login table, 256 contexts and their free list, frame classes, XFER_RDY and FCP_RSP
       framing with CRC, failure walk
   * - Staging buffer
     - wae_staging
     - u_staging
     - eight 256x128 (u_bank_0 to u_bank_7)
     - 2048-beat ring with a descriptor queue of frame boundaries
   * - Egress
     - wae_egress
     - u_egress
     -
     - merges header beats with the ring's frames, counts credits, registers wan_tx
   * - Sequencer
     - wae_sequencer
     - u_sequencer
     - volume table 2 x 256x34 (u_vol_ram_0, u_vol_ram_1)
     - maps each write's volume to its group and stamps the write; group states in flops
   * - Status handler
     - wae_status
     - u_status
     - scoreboard 256x32 (u_sb_ram)
     - registers wan_rx, matches statuses, passes grants and relayed frames west, raises
       the failure
   * - Westbound merge
     - wae_mac_tx
     - u_mac_tx
     -
     - merges local and relayed frames on mac_tx at frame boundaries
   * - Control
     - wae_control
     - u_control
     -
     - AXI4-Lite slave and cfg-side registers on cfg_clk
   * - Configuration bridge
     - wae_cfg_bridge
     - u_cfg_bridge
     -
     - level-toggle handshake between cfg_clk and core_clk, core-side register decode
   * - Clocks and resets
     - wae_clocks
     - u_clocks
     -
     - cfg_clk divider and reset registers

The SRAMs sit behind ``wae_sram_256x128``, ``wae_sram_256x64``, ``wae_sram_256x34`` and
``wae_sram_256x32``, and the clock gates behind ``wae_clock_gate``. These are the only
modules that name a kit cell or macro. Each SRAM wrapper clocks its macro through a gate
of its own, enabled by the macro's chip enable, because the macro draws its clock power on
every edge, enabled or not. An SRAM's read data is valid only in the cycle after a read,
so every unit registers it there.

3.2 Exchanges
-------------

A login table of 32 entries in flops holds each host-target pair (FC port, host S_ID,
target D_ID) with its volume base and LUN count, written by software. The volume index is
the base plus the LUN, below the entry's LUN count. A sum above 511 names no volume entry,
so the command is not for a listed volume and passes east as a FRAME. Each context holds
one open exchange. Its 64-bit entry in ``u_ctx_ram`` holds the fields that the responses
need, and flops hold its state, so that a reset frees every context at once. Table 6 gives
the entry.

.. table:: Table 6. Context entry

   =========  =====================================
   Bits       Field
   =========  =====================================
   [4:0]      login index
   [20:5]     OX_ID
   [29:21]    volume index
   [35:30]    group
   [59:36]    FCP_DL, held at 0xFFFFFF from 16 MB up
   [60]       FC port
   =========  =====================================

A context is free, open, closed or responding. It is open from its command until its
status. It responds while the framer builds its FCP_RSP, and it returns to the free list
only after the framer has read it. It is closed after a failure has answered its host
while the remote still owes a status. Three flags per context record whether its first
data frame was stamped, whether its COMMAND message was sent (its ``eop`` beat left
``wan_tx`` without abort), and whether the host has aborted the exchange (section 3.6).
The context waits for a status from the cycle after that ``eop`` beat left.

The framer builds the XFER_RDY and FCP_RSP frames with their CRC, one frame at a time, for
the westbound merge. It takes three kinds of result: refusals from a two-entry queue, the
first transfer-readies of contexts that wait for one, and events, which are the responses
that statuses ask for and the transfer-readies of GRANT messages. Among the kinds that have
a frame ready it takes them in turn (round robin), starting after the kind taken last, so
responses and grants do not wait for the end of a burst of commands, the status handler's
event queue keeps draining, and ``mac_tx`` is not left idle while a frame is ready. The
choice is registered a cycle ahead of the take, and a kind still being read from the
context RAM is passed over for that turn.

Events wait in four slots, which empty in any order and are taken oldest first. An event
whose context's first transfer-ready is still queued is marked waiting when it arrives,
is not read from the context RAM, and is taken only after that first transfer-ready, so a
context's own first transfer-ready still leads its later frames. Events of other contexts
pass a waiting one while a slot is free. First transfer-readies are taken in the order of
the lowest-index search over the contexts that wait for one. With ``mac_tx_tready`` high
and no relayed frame waiting, an event at the front of the slots and not waiting is taken
within 12 cycles, behind at most one refusal and one first transfer-ready besides the
frame in the merge and the one being built. Relayed frames that wait add their turns at
the merge (interface, Table 5). A waiting event has no bound of its own, because it
follows its context's first transfer-ready through that search.

The ingress reads a command by the additional CDB length *L* that FCP_CNTL carries in beat
2 (interface, section 1.2). It takes FCP_DL from word 13 + L of the frame, and at the
frame's last beat it checks that the CRC ends the frame at word 14 + L. Its beat counter
holds at 31, so a command of up to 20 beats (L = 63) is read whole. The splitter decides
at the command's last beat, so a longer CDB delays the decision and the first XFER_RDY by
its extra beats only. A write whose length does not follow its L is refused, because
passed east it would reach the remote's target unstamped. A command of the right length
with RDDATA clear and FCP_DL 0 carries no data, so it is no write for a listed volume and
passes east as a FRAME, for the remote's target to answer.
A command frame of three beats enters the class pipeline as a frame of another kind. The
splitter holds a command's fields for four cycles after its record, and a command record
three beats behind would overwrite them before the decision. Such a frame still starts a
volume lookup at beat 1, and its answer can meet the start of the lookup of a command
right behind it, so the newer lookup wins. The volume entry is read 4 cycles and the
group's mode 5 cycles after a command's beat 1, and ENGINE.stop at its decision.

The group of each write is read from the volume table when its command arrives and kept
in the context, so a data frame needs only the context read. A data frame is the
engine's when its RX_ID names an open context whose login index and OX_ID match the
frame, which keeps data frames of passed-through exchanges that reuse a small RX_ID from
being taken. CONTROL.enable plays no part in that match, nor in that of an ABTS, so
clearing it stops only new writes from being accelerated.

First burst is not used, so a host must not send data before its first transfer-ready.
Data for an accelerated exchange that arrives with an RX_ID of ``0xFFFF`` names no context
and passes east, where the remote rejects it.

3.3 Sequencer
-------------

The sequencer keeps a state for each of GROUPS consistency groups (16, set at release
1.0's RTL freeze from the accepted 16 to 48). Each state holds a 64-bit next sequence
number, a 9-bit count of outstanding writes and a mode (active, suspended or draining). A
write is stamped when its first data frame is classified, so an exchange that ends before
its data uses no number. The stamp reads, increments and writes back the next number in
one cycle, so back-to-back first data frames of one group need no bypass. The outstanding
count changes in place each cycle by the stamps less the acknowledgements. The failure
takes the mode over every other writer. Software writes a group's number and mode only
while the group is not active.

3.4 Staging and egress
----------------------

The ring interleaves the eight banks by address bits [2:0], with one write and one read a
cycle. The write has priority when both address one bank. The read then waits one cycle,
which moves it off the write's bank for the rest of the frame, and a four-entry queue after
the 8:1 read mux hides the slip and is bypassed when empty. Beats are admitted while the
ring and the descriptor queue have room, and ``mac_rx`` stalls only when one is full. Space
is not reserved at the transfer-ready, because the ring drains to the transport engine
whatever the ingress does, so a full ring cannot deadlock.

The splitter gives each frame a class, in frame order: FRAME passes unchanged, COMMAND
and DATA leave behind a header beat, and DROP is discarded. The egress reads the ring in
frame order and may start a frame before its last beat is written, so a data frame's first
beat leaves well within the latency bound. A data frame's payload is realigned to 16
bytes: its 24-byte header leaves its first payload byte at byte 8 of the frame's second
beat.

The descriptor queue has FRAMES entries (32), one for each frame in the ring. An entry
holds 146 bits: the frame's end pointer (11 bits), closed, last-beat words (2 bits), bad and
port, and the class with its header beat (130 bits). Room falls when the ring holds more
than 2,032 beats or the queue more than FRAMES - 5 frames. The 16 beats and five frame
starts of margin cover the room register, the ingress ready register and the ingress
pipeline.

While WAN credit is held back, nothing leaves the ring, and admission stops at whichever
limit is reached first. A frame of n payload bytes takes (n + 28) / 16 beats, rounded up,
because the ring holds the 24-byte header and the CRC. A write is one command frame of
4 beats (a 16-byte CDB, or 5 beats for the 32-byte CDB of WRITE(32)) and one data frame for every 2,048 bytes or part of them. The
ring bounds admission when the queue still has room at 2,032 beats, that is when FRAMES - 5
is at least 2,032 beats divided by the mean beats per frame. Table 7 gives the mean for the
write lengths of the testbench's workload run, all sent within the 16 KB first burst. Its
frames and beats are those of one write, and the last row sums the twelve writes.

.. list-table:: Table 7. Beats per frame of the workload's write lengths
   :header-rows: 1
   :widths: 24 16 16 16 28

   * - Write length (bytes)
     - Writes
     - Frames
     - Beats
     - Beats per frame
   * - 4
     - 1
     - 2
     - 6
     - 3.0
   * - 28
     - 1
     - 2
     - 8
     - 4.0
   * - 64
     - 1
     - 2
     - 10
     - 5.0
   * - 512
     - 1
     - 2
     - 38
     - 19.0
   * - 1,024
     - 1
     - 2
     - 70
     - 35.0
   * - 2,048
     - 4
     - 2
     - 134
     - 67.0
   * - 4,096
     - 1
     - 3
     - 264
     - 88.0
   * - 6,000
     - 1
     - 4
     - 385
     - 96.3
   * - 8,192
     - 1
     - 5
     - 524
     - 104.8
   * - Mix
     - 12
     - 30
     - 1,841
     - 61.4

For the mix, 2,032 / 61.4 gives 33.1 frames, so the ring bounds admission from a depth of 39.
Writes of 2,048 bytes need 36 (2,032 / 67.0 = 30.3), and writes of one 512-byte frame
need 112 (2,032 / 19.0 = 106.9). At 16 entries the queue stops every fill at 12 frames, and
a 512-byte write holds only 199 beats of the ring. The pointers wrap at a power of two, so
64 entries cover the mix and 128 the 512-byte writes.

Table 8 gives the effect of the depth as measured for release 1.0 at 1.0 GHz. The beats
and frames are those that the testbench's queue run (``+test=queue``) takes at ``mac_rx``
up to the first stall, with no credit and the ring empty at the start. They include the
few beats still in the ingress pipeline, so a full ring shows 2,042. Cells, registers and
area are from synthesis at SS_aged (``make synth``), macros included. Both were run on the
RTL of that time for 16 entries and on a copy of the staging module with FRAMES and
FRAME_BITS changed for 32, 64 and 128.

.. list-table:: Table 8. Depth of the descriptor queue
   :header-rows: 1
   :widths: 10 12 12 12 18 18 18

   * - FRAMES
     - Cells
     - Registers
     - Area (um2)
     - 512-byte writes (beats, frames)
     - 2,048-byte writes (beats, frames)
     - Mix (beats, frames)
   * - 16
     - 53,141
     - 14,460
     - 21,046
     - 199, 12
     - 679, 12
     - 710, 12
   * - 32
     - 57,744
     - 16,801
     - 21,993
     - 503, 28
     - 1,751, 28
     - 1,465, 28
   * - 64
     - 65,719
     - 21,478
     - 23,789
     - 1,111, 60
     - 2,042, 32
     - 2,042, 36
   * - 128
     - 82,119
     - 30,827
     - 27,433
     - 2,042, 108
     - 2,042, 32
     - 2,042, 36

Each entry costs 146 registers (7,018 more at 64 entries against 48 x 146 = 7,008), and
the rest of the growth is the FRAMES:1 read muxes, mainly the one that gives the egress
its 130-bit class. That read sets the timing. In release 1.0, at the 1,000 ps period and
before repair with ideal clocks, the worst slack at the egress's ``wan_tx_data`` registers
was -1 ps at 16 entries, -14 ps at 32, -82 ps at 64 and -151 ps at 128, against -142 ps
for the worst path of the block at 16. Synthesis met 1,000 ps by its layout estimate at
every depth, and at 64 the class read from ``egress_frame`` became the block's latest
path, with 2 ps to spare.

The queue has 32 entries, a depth chosen for release 1.0 and kept since. A depth of 64
would let the ring bound admission for the mix and for 2,048-byte writes, but at the
frozen outline it did not route. After global-route repair the core stood at 67%
utilization with 83 gcell edges over capacity and 9.3 ps of setup slack at 1.0 GHz (run
R4), before the host-abort logic was added. At 32 entries the same stage gave 61%, no edge
over capacity and 13.8 ps (run R5). The 32-entry queue holds 1,751 beats of 2,048-byte
writes (86% of the ring) and 1,465 of the mix (72%), against 679 and 710 at 16 entries.
Writes of one 512-byte frame still fill only 503 beats, a quarter of the ring, because the
class header beat (130 of the 146 bits of an entry) is held in registers.

3.5 Status and failure
----------------------

A STATUS names context, session, group and sequence number. A scoreboard entry per
context in ``u_sb_ram`` holds the stamp's group and the low 25 bits of its number, and a
flop vector records which contexts wait for a status. A good match asks the splitter for
an FCP_RSP. A STATUS that matches no waiting context, or carries an older session, is
counted and dropped, so late statuses never fail the engine again. A mismatch on a waiting
context raises the failure.

The failure is decoded while the STATUS is held in the ``wan_rx`` port register, whatever
waits ahead of it in the status handler, and a FAILED status loads the stop register at
the next edge. The scoreboard is read from the port register for every STATUS, and a
mismatched APPLIED loads the stop register one edge later, once the read data is valid.
Every STATUS keeps its other effects (response, freeing, STRAY and MISMATCH) in order
behind whatever waits ahead of it. Section 4.2 gives the edges.

The early decode uses the conditions of the in-order decode: the session equals SESSION,
the context waits for a status, and no status of the same session and context waits ahead
of it in the handler's two-entry skid buffer, since that one would take the context. It
relies on two rules that software and the remote keep: SESSION is not written while
statuses of the session can still arrive, and no STATUS for a context comes before its
COMMAND was sent (integration notes, section 3.3). Where the second is broken, the
in-order decode takes the status and sets the stop late, once. A stamp that meets a read
waits in a two-entry buffer, from which a later read of the same context takes it in
place of the macro's word. Between messages ``wan_rx_ready`` is held low while the
buffer holds a stamp or the release queue a release, so no accepted STATUS waits for its
read. Inside a FRAME, from the cycle that takes its first beat, it stays high for these
reasons, because frame beats make no read and both drain meanwhile. The splitter's stamps
are at least two cycles apart, so the buffer holds at most one stamp when a FRAME begins
and ready falls for up to three cycles. The failure walk's stamp releases read the
scoreboard only in a cycle without a status read, and wait in a two-entry queue
otherwise.

No write is stamped while the stop register reads high. The egress counts the stop at the
``wan_tx`` port (interface, section 5.3), where a beat that waits in its output register
or skid buffer has not yet left. The message in flight at the stop gets its abort beat as
its next beat to leave. A COMMAND or DATA message whose first beat had not left by the end
of the stop's cycle does not begin, and its waiting beats are withdrawn. FRAME and CONTROL
messages keep their place and run to their end. The engine then answers every open
exchange that the host has not aborted with CHECK CONDITION, discards the COMMAND and DATA
frames in the ring, and refuses new writes, while passed frames keep flowing. A context
whose COMMAND was not sent, one cut at the stop included, is freed at once and gets no
CANCEL, because the remote holds no write for it. Every other closed context gets a CANCEL
message, which the remote answers with a status that frees it. Software resumes only when
no context is closed, after it has written each group's next sequence number from the
remote's next expected one, so a number stamped but never sent leaves no gap.

The protocol models settled these rules, which the RTL keeps:

- Every accepted stamp is returned exactly once, with the status of its context or, where
  the failure walk frees a stamped context whose COMMAND was not sent, by a release that
  the splitter sends the status handler, which reads the group from the scoreboard.
- The walk starts after the last command-sent pulse that the egress can give after the
  stop, and once the status handler has handed the splitter every status and grant
  accepted before the failing STATUS. Status results and walk steps share one event
  pipeline, results first. With nothing waiting, the walk starts at edge e0+4 for FAILED.
- A stamp refused after the stop only drops its frame, and the walk answers the context.
- A CANCEL is sent only for a context that is still closed. One still waiting in the
  splitter is withdrawn when the context's status frees it, and one handed to the egress
  leaves before any later frame.
- ENGINE.resume is taken only when no context is closed, the walk has ended, the stop has
  been high for a cycle, and the egress reports that the message cut at the stop has had
  its abort beat and no COMMAND or DATA frame from before the stop is left in the ring.

3.6 Host abort
--------------

A host ends a write early with an ABTS, the basic link service frame that aborts an
exchange. The engine passes every ABTS east unchanged as a FRAME, and the remote site
answers it, because the remote is the one party that knows whether the write was applied
and which number it carries. The ABTS leaves through the ring behind every frame that the
host sent before it, so by the time it reaches the remote, every stamped data message of
the write has arrived there. The remote voids a write that it still holds, counting its
number as applied with no data as it does for an aborted DATA message, answers the context
with a STATUS of code ABORTED, and then answers the host with BA_ACC in a FRAME, which the
engine relays to ``mac_tx``. One aborted write therefore costs that write and never its
group, which goes on with the next number.

The engine's own part is to take no number and send the host nothing for the exchange
after its ABTS. The splitter decodes an ABTS from the R_CTL (``0x81``) and TYPE (``0x00``)
that the ingress parses, and matches one of two beats exactly as it matches a data frame:
RX_ID names a context whose login index and OX_ID are the frame's, and the CRC is good. An ABTS that matches an open context
sets that context's aborted flag. An aborted context drops the exchange's later data
frames without stamping them, drops its grants without counting them, and is freed
without an FCP_RSP by its STATUS, whatever the code. The failure walk closes it without an
FCP_RSP. A STATUS of code ABORTED frees any context without an FCP_RSP, which covers an
ABTS that the engine could not match.

Table 9 gives the handling at each point of a write's life. "Held" means that the remote
has taken the write's COMMAND and not yet sent its STATUS.

.. list-table:: Table 9. Host abort by point of the write
   :header-rows: 1
   :widths: 20 40 40

   * - Point of the ABTS
     - Engine
     - Remote
   * - (a) before the host has the first transfer-ready
     - RX_ID is ``0xFFFF``, so the ABTS matches no context and no flag is set. The host
       sends no data and discards the transfer-ready that reaches it after its ABTS, so
       no number is stamped
     - holds the write with no number. It answers ABORTED and then BA_ACC, and the
       ABORTED status frees the context with no response
   * - (b) after the transfer-ready, before the first data frame
     - the ABTS matches and sets the flag, so no later data frame is stamped
     - holds the write with no number, answers ABORTED and then BA_ACC
   * - (c) after the stamp, data in the ring or on the WAN
     - the ABTS sets the flag and follows the data through the ring
     - receives the first data message before the ABTS, so it knows the number. It
       marks the number void, which counts it as applied, answers ABORTED and then
       BA_ACC
   * - (d) after the last data frame
     - as (c)
     - as (c). A write that waits for its turn is voided, and the group moves past it.
       A write that the remote has begun to apply is settled at its target first, and
       the group's next number waits for that outcome (STATUS APPLIED or ABORTED)
   * - (e) while the STATUS is due
     - if the STATUS arrives before the ABTS is taken, the host gets the response and
       the ABTS passes with no flag. If it arrives after, it frees the aborted context
       with no response. A FAILED status still raises the failure
     - if the ABTS finds the write no longer held, the STATUS has already left. The
       remote answers BA_ACC alone

The host sees one answer to its ABTS. For an accelerated write that the remote holds or
has answered, it is the remote's BA_ACC, which carries the context index as RX_ID and
which the status handler passes to the westbound merge like any relayed frame. For an
exchange that the remote holds no COMMAND for (a passed exchange, a refused command, or a
COMMAND that a failure discarded from the ring), it is the answer of the remote's own
target. The engine builds no transfer-ready and no FCP_RSP for a context after it has
taken the context's ABTS. A transfer-ready or response that it queued before can still
reach the host, before or after the BA_ACC, because the merge alternates its sources
freely, and the host discards it under the recovery qualifier that its ABTS set up. A
context is taken again only after the framer has freed it, so a frame of the old exchange
that arrives later names no open context with its login and OX_ID.

Frames of the exchange that arrive after the ABTS are handled as follows. A data frame
that the host still sends is dropped while the context is held, and passes east as a
FRAME once the context is free, because it then names no open context of its exchange. A
GRANT that the remote sent before it took the ABTS is dropped without being counted. The
remote sends one STATUS for the write, which frees the context. A second ABTS from the
host finds the context aborted or no longer open, passes east, and is answered with
BA_ACC again.

A context is freed only by its STATUS, or by the failure walk where its COMMAND was not
sent. The host sends nothing after its ABTS, and the remote sends nothing after the
STATUS, so nothing more can arrive for the context once it is free. The STATUS of an
aborted context is taken into the framer as a silent entry, which sends nothing and frees
the context in framer order, so a transfer-ready queued for the context is read before the
context returns to the free list. After a failure, the walk closes an aborted open context
whose COMMAND was sent and sends it a CANCEL, and frees one whose COMMAND was not sent,
returning its stamp. The remote answers whichever of the CANCEL and the ABTS reaches it
first, and the other finds no held write. An ABTS that the stop cuts on ``wan_tx`` never
reaches the remote and is not sent again, so the host gets no BA_ACC for it until it sends
the ABTS again after its own time-out (interface, section 5.4).

The match adds no cycle to a data frame's latency. An ABTS is two beats long, so it reads
the context RAM at beat 1 like a data frame, and a frame that follows it reaches the match
stage two cycles later at the earliest, after the flag has been written.

4 Latency
=========

Both latency bounds are counted in core_clk cycles, and they are the same at either speed
grade.

4.1 First data beat
-------------------

A write's first data beat must reach the east port within 14 cycles of the west port,
with credit and no contention. Table 10 gives the budget, counted from the cycle in which
the data frame's first beat is accepted at ``mac_rx``. The data beat and the header run
side by side, and the header must leave first. RX_ID arrives in the second beat, so the
context read starts a cycle after the frame.

.. list-table:: Table 10. Latency budget of a write's first data beat
   :header-rows: 1
   :widths: 44 16 20 20

   * - Step
     - Unit
     - Header path
     - Data path
   * - West port register, beats 0 to 2
     - ingress
     - 2
     - 3
   * - Context read
     - splitter
     - 2
     -
   * - Ownership check, stamp and header build
     - splitter, sequencer
     - 2
     -
   * - Carry to the bank row
     - staging
     -
     - 1
   * - Bank write, bank read, mux register
     - staging
     -
     - 3
   * - Carry to the egress
     - egress
     - 2
     - 1
   * - Realign, behind the header beat
     - egress
     -
     - 2
   * - East port register
     - egress
     - 1
     - 1
   * - Beat at wan_tx
     -
     - cycle 9
     - cycle 11 of 14

The volume table is not read on the data path, because the group is kept in the context.
That saves the two cycles of a volume read, and leaves three cycles of margin on the
bound.

4.2 Failure stop
----------------

A failure status at the east port must stop egress within 4 cycles. The cycles are
counted from edge e0, at which ``wan_rx`` accepts the failing STATUS, and cycle k ends at
edge e0+k. Table 10a gives the steps with ``wan_tx_ready`` high.

.. list-table:: Table 10a. Failure stop
   :header-rows: 1
   :widths: 44 16 20 20

   * - Step
     - Unit
     - FAILED
     - Mismatched APPLIED
   * - STATUS accepted at ``wan_rx``
     - status handler
     - edge e0
     - edge e0
   * - Failure decoded and scoreboard read from the port register
     - status handler
     - cycle 1
     - cycle 1
   * - Scoreboard entry compared with the STATUS
     - status handler
     -
     - cycle 2
   * - Stop register loaded
     - status handler
     - edge e0+1
     - edge e0+2
   * - Stop's cycle, the first with ENGINE.stop high
     - egress
     - cycle 2
     - cycle 3
   * - Last beat of the message in flight leaves
     - egress
     - by edge e0+4
     - by edge e0+4

The failure is decoded at the port register whatever waits ahead of the STATUS in the
status handler: relayed frames that wait for ``mac_tx``, results that wait for room in the
event queue, or a stamp's scoreboard write that meets the read. The bound therefore holds
whatever the westbound traffic. The message in flight is the one whose first beat left by
the end of the stop's cycle, and its abort beat is the next beat to leave. No COMMAND or
DATA message whose first beat had not left by then begins until the engine resumes.

The stop ends the groups' write stream. A FRAME carries no write of a group (interface,
section 5.1), and the drain needs the failure walk's CANCEL messages and the relayed frames
of host aborts, so FRAME and CONTROL messages that had not begun at the stop keep their
place on ``wan_tx`` and run to their end. They are not part of the stop, and the bound and
the figure latency_fail_stop_cycles count only the message in flight at the stop.

5 Floorplan
===========

5.1 Outline
-----------

The twelve macros take 13,040 um2. About 50,000 instances at 0.13 um2 each, with 15% more
for the tree, hold and repair buffers, take about 7,500 um2. At 52% utilization, counted
as cells, taps and macros over the core, the core is about 39,500 um2, which gives a first
outline of 280 x 140 um (2:1, west and east the short edges). The outline was fixed at
release 1.0's RTL freeze from the measured area at 52%: a core of 294.732 x 147.420 um
inside a die of 296.892 x 149.580 um. Later changes keep that outline, so the utilization
at the floorplan follows the netlist.

5.2 Macro row
-------------

Every macro has its pins on its left edge, with the clock, address and enables at the top.
All macros stand in one row along the north edge and are flipped about x, MX where the pins
face west and R180 where they face east, so that the clock and control pins lie next to the
logic band below. Table 11 gives the row from west to east.

.. list-table:: Table 11. Macro row
   :header-rows: 1
   :widths: 30 20 30 20

   * - Macro
     - Size (um)
     - Pins face
     - Width with channel (um)
   * - Context 256x64
     - 16.72 x 42
     - east, 12 um channel
     - 28.7
   * - Banks 0 to 7, 256x128
     - 16.72 x 84
     - each pair faces a shared 12 um channel
     - 181.8
   * - Volume table 2 x 256x34
     - 8.93 x 42
     - a shared 12 um channel
     - 29.9
   * - Scoreboard 256x32
     - 8.36 x 42
     - east, 12 um channel
     - 20.4

The row is about 267 um long with 2 um between groups. The data flow runs west to east.
The ingress and splitter sit in the west region, the staging control, write registers and
read mux in the 56 um band under the banks, and the sequencer, status handler, egress and
westbound merge in the east region. The control unit sits near the south pins.

5.3 Pins
--------

Each interface forms one group in bit order next to the unit that registers it, and no pin
lies on the north edge. Table 12 places the pins.

.. table:: Table 12. Pins

   =====  ==================================================================  =====
   Edge   Interfaces                                                          Layer
   =====  ==================================================================  =====
   West   mac_rx, mac_tx, mac_link_up, below the macro row                    M4
   East   wan_tx, wan_rx, wan_link_up, below the macro row                    M4
   South  AXI4-Lite and cfg_irq, core_clk at the centre, then core_rst_n,     M5
          cfg_rst_n, core_cfg_phase, test_mode and scan
   =====  ==================================================================  =====

5.4 Power grid and routing
--------------------------

Signals route on M2 to M7, and M8 and M9 carry power only. The grid has M1 and M2 rails,
M5 straps, and M8 and M9 straps, with no supply straps on M6 or M7, which the clock trunks
use. M5 straps cross each macro to reach its M4 supply pins. The block is fed at bump sites
on its M9 straps, 50 um apart for each rail, and the static drop must stay within 3% of the
supply on each rail at the workload's power. The SRAMs count 3.0 mW for each 256x128,
2.0 mW for the 256x64 and 1.2 mW for each 256x34 and 256x32.

Placement swells cells where global routes crowd. The global router holds back 25% of the
capacity of M2 to M5 and 15% of M6 and M7, which carry no cell pins, for detailed routing,
and detailed routing starts only from a global route with no gcell edge over that capacity.

5.5 Clock tree
--------------

Every clock net above the leaf buffers is routed on M6 and M7, apart from pin access, from
a root at the south-centre clock pin through an H-tree. Each SRAM's clock gate is taken
off the tree while it is built and then fed from the net above the nearest leaf buffer of
registers, so that the macro is clocked at the registers' depth and not on a tree of its
own. No two gates share that net, because each gate's clock pin takes 5.7 fF. The gate
stands under the macro's clock pin and is an ICGx8DC, which drives the pin's 25 fF with
about 45 ps of slew at SS_aged by the kit's tables. The net is the one whose nearest pin
lies closest to the gate. Where that pin is over 15 um away, the branch and the gate's
load take the net near or over the 70 ps limit (release 3.0 read 69.9 ps on a 56 um
branch after routing, and a 30 um branch read 79 ps in the tree stage's estimate), so the
gate gets a BUFx4 of its own beside it, fed from the nearest net one level higher.
That buffer takes the place of the leaf level, so the macro keeps the leaves' clock
arrival, where hanging the gate on the higher net alone clocked one macro about 30 ps
early and took the skew over 80 ps (release 3.1's first layout).

The other clock gates are sinks of the tree with a tree of their own behind them: the divider's, those of the RTL (the staging ring's frame classes,
the login table, the sequencer's group numbers, the scratch register) and those that
synthesis puts on every group of 16 or more register bits that share an enable, 385 in
release 2.0. The tree is sized at SS_aged, where the 70 ps limit binds (a leaf can drive
about 48 fF for 70 ps, and leaf clusters of 24 registers hold it near 35 fF), and that
also meets the 60 ps that sign-off holds clock pins to at TT. The skew target is 80 ps
within core_clk. A clock net that drives a buffer of the tree is a trunk net, whatever
sinks it also reaches, and every trunk net is held to M6 and M7 for routing, its pin
access aside. The detailed router can still change tracks on a trunk through the layers
below, so the ECO round routes again any trunk net with a shape below M6 more than 1.5 um
from its pins, for up to two rounds.

5.6 Spare cells
---------------

From release 3.1 the block carries spare cells, so that a change of function after the
masks exist can be made in the metal layers alone (section 7.4). A metal fix adds a few
gates and registers to each changed cone: an enable or clear term, a bit of a read
multiplexer, an inversion, a register, and a buffer for each net that must reach a spare
beyond its driver's reach. The spares are therefore grouped, and each group holds the
kinds in Table 12a. The kit has no 2:1 multiplexer cell, so an AO22 with an inverter on
its select serves as one. Every input of a spare is tied to the group's TIELO or TIEHI
cell, which also give an ECO its constants, and every output is open. The spares are RVT
cells, because an ECO cannot change a threshold flavour and RVT leaks least.

.. list-table:: Table 12a. Spare group
   :header-rows: 1
   :widths: 22 10 18 50

   * - Cell
     - Count
     - Reach (um)
     - Use
   * - INVx2
     - 2
     - 60
     - inversion, multiplexer select
   * - NAND2x1, NOR2x1
     - 2 each
     - 23, 25
     - enable and clear terms
   * - AOI21x1, OAI21x1
     - 1 each
     - 24, 23
     - set-and-clear register terms
   * - AO22x2
     - 2
     - 57
     - 2:1 multiplexer, read data bit
   * - BUFx4
     - 2
     - 118
     - a net beyond its driver's reach, hold delay
   * - SDFHx2
     - 2
     - 44
     - register
   * - TIELOx1, TIEHIx1
     - 1 each
     -
     - ties of the group's inputs

The reach is the length of wire that the cell drives, with one input pin at its end, for a
90 ps output transition at SS_aged from a 40 ps input transition, by the kit's tables and
the platform's 0.173 fF/um for signal wire. It leaves 10 ps below the 100 ps data limit.
At 0.833 ns the wire's own delay over such a length is under 2 ps, so the transition and
not the period sets how far a spare may stand from its loads. The release's own drivers
bind as well: an INVx1 of the logic reaches about 26 um with one load, and less with the
loads it already has. The groups therefore stand on a staggered grid of 20 um pitch,
every second row of groups moved by half a pitch, so that no point of the logic band lies
more than about 15 um from a group, and a group's two buffers lie within reach of most
drivers. A read multiplexer bit and a buffer are the kinds that a fix most often needs
several of, so a group holds two of each. A group is placed where its footprint lies on
rows clear of the macros' halos. On the release 3.1 floorplan this gives 51 groups of 16
cells, 816 cells or 1.1% of the block's cells, and 104 um2.

Spare registers take a clock in the base layout and are on the scan chains:

- A register clocked in the base is a sink of the tree, which balances it and holds its
  clock pin within the slew limit at sign-off. A metal ECO then loads no clock net, so it
  cannot change a leaf's transition or the skew. A register with a tied clock would have
  to join a leaf net in the ECO, which the tree was not built for.
- Each register of a group takes in turn the clocks whose registers lie within 30 um of
  the group, the most common first, on that clock's free-running tree (core_clk, or
  cfg_clk behind the divider's gate), never behind a functional clock gate. Groups beside
  the AXI4-Lite slave, where the cfg_clk registers stand, so get one register of each.
- On a chain, a spare register is tested like any other, and a register that an ECO uses
  shifts without a change to the chains. Its data input is tied low, so it holds 0 after
  the first edge and draws only the power of its clock pin.

The spares are placed after global placement and before the chains are stitched, and
repair and optimization may not change them. Their registers stay free while the tree is
built and the chains are restitched, because both rewire them.

6 Grade and corners
===================

The long-life grade is applied by the grade scripts to the installed kit at build time,
and no kit file is changed. Table 13 lists the corners.

.. list-table:: Table 13. Corners
   :header-rows: 1
   :widths: 14 12 54 20

   * - Corner
     - Role
     - Liberty
     - Main checks
   * - SS_aged
     - slow
     - SS cells and SRAMs, every cell delay raised 5%
     - setup
   * - TT
     - typical
     - the kit's TT
     - power
   * - FF
     - fast
     - the kit's FF
     - hold, fresh
   * - FF_aged
     - fast
     - FF with every cell delay raised 5%
     - hold, aged

The constraints add 5% OCV early and late on cells and nets, and 10% on the SRAMs, whose
timing views are typical only. Figures that rest on those views are estimates. The
transition limit is 100 ps on data nets and 70 ps on clock nets, at every corner and in
both modes. SLVT cells make up at most 32% of the cells, and LVT and RVT are free.

7 Verification
==============

7.1 Models
----------

The exchange protocol and the sequencer pipeline are each checked in a Murphi model at the
smallest size at which requests collide (Protocol models). The reference model in
``model/`` predicts every frame at ``mac_tx`` and every message at ``wan_tx`` from the
traffic and register writes at the inputs, and the testbench checks each one byte for
byte.

7.2 Testbench figures
---------------------

The testbench is written from this specification and the interface document. It takes
the clock period from sign-off, so its rates in GB/s are those of the grade being signed
off. Its workload run prints these figures, which the limits bind.

.. list-table:: Table 14. Testbench figures
   :header-rows: 1
   :widths: 34 14 52

   * - Figure
     - Bound
     - Meaning
   * - bus_rate_west_east_gbs
     - 16.0 or more
     - 16 bytes times the beats accepted at mac_rx a ns, over at least 2,000 cycles with
       back-to-back frames and credit, every frame checked at wan_tx
   * - bus_rate_east_west_gbs
     - 16.0 or more
     - 16 bytes times the beats sent on mac_tx a ns, over such a window while relayed and
       local frames are queued
   * - latency_write_cycles
     - 14 or less
     - worst first data beat of a write, west port to east port, with credit and no
       contention
   * - latency_fail_stop_cycles
     - 4 or less
     - cycles from a failure status accepted at wan_rx to the last valid beat at wan_tx

The queue run prints queue_512_beats, queue_2048_beats and queue_mix_beats with the
matching frame counts (section 3.4). No limit binds them. ``make bench`` runs it, but the
sign-off bench check does not, because that check takes twelve runs at most and the
workload and eleven others fill them.

7.3 Sign-off
------------

Sign-off is the ``signoff`` command with ``signoff/wae.toml``, which includes the locked
limits and the settings in ``signoff/wae.common.toml``, and adds the goals of the 1.2 GHz
grade: a period of 0.833 ns, power of 61.0 mW and standard-cell area of 13,440 um2.
ECO 2's sign-off configuration ``signoff/wae_eco2.toml`` (section 7.4) applies to release
3.1's tree, and release 3.3 carries its change in the mainline. The project's own
scripts measure utilization, skew, insertion delay, the clock layers and clock transition,
the SLVT share, the scan chains and the four-state reset check, and
``scripts/power_breakdown.py`` splits a sign-off run's power and area by group.

7.4 Changes after release
-------------------------

A change of function after a release is made as an ECO on the release's routed database.
The release's RTL, scripts and database stay as they are, so that ``make`` rebuilds them.
The RTL, reference model and testbench changes are patches in ``eco/NAME/``, which
``make`` applies to a copy (``make eco-gds ECO=NAME``). Release 1.1 was such a change with
new cells (ECO 1). From release 3.1 an ECO is a metal-only change on the spare cells of
section 5.6, so that the base layers of a released die stay as they are. Release 3.3 is a
new layout instead, because its repairs rebuild the egress output stage, the status
handler's decode and the framer's choice, far beyond what the spares hold. An ECO takes
these steps:

1. The patched RTL is synthesized whole. Synthesis draws some logic anew that the patch
   does not change (its clock gating and names differ from one build to the next), so the
   ECO lists the registers that it adds or changes (``eco/NAME/registers.txt``), and the
   equivalence check of the final netlist shows whether that list is whole.
2. On a copy of the routed database, the router's netlist step takes the synthesized
   netlist and records the new gates and rewired pins in the fan-in cones of the listed
   registers. The copy is then dropped.
3. Synthesis maps that logic again onto the spare kinds alone.
4. On the routed database, each new register takes the nearest free spare register on
   its clock, and each gate the nearest free spare of its kind, seen from the cells that
   drive its inputs. Spare inputs leave their ties for the patch's nets, the loads move to
   the new nets, and nothing is added, removed, moved or resized.
5. A net that the patch stretches beyond its driver's reach, by the placement estimate
   held to 80 ps, gets the spare buffer nearest its driver (within 12 um), which takes the
   loads that the patch added.
6. The changed nets lose their wires and are routed again on M2 to M5 (M1 for pin access),
   below the clock trunks on M6 and M7 and the grid on M8 and M9. The stage stops if a
   changed net is over its slew or load limit once routed and extracted. Fill and the GDS
   follow as in the release.

The ECO has its own sign-off configuration with the locked limits, a frozen table
against the release database that holds the base layers, the pins, their order, the
outline and the wires and vias of M6 to M9 and V5 to V9, and goals of zero cells added,
removed, moved and resized, a ceiling on the nets routed again that its run record
derives from the patch's cones before the layout run, and the release's goals. Its
netlist is proved equal to the patched RTL's synthesis by sign-off and by the project's
own equivalence run.
