===============================================
Write-acceleration engine: integration notes
===============================================

The engine is one flat hard block that the chip instantiates twice, once for each WAN
link. The chip, the MAC, the transport engine, the remote site and the driver software
must each keep the rules below for the engine to work as the specification says.

1 Hand-off views
================

The block is handed over as the files in Table 1, which ``make views`` writes to
``build/flow/views`` from the routed database. ``make views-check`` checks each one (run
record "Hand-off views"), and a views folder holds nothing else. Release 3.0 is the
1.2 GHz grade of release 2.0's RTL. It keeps release 2.0's ports, pins, pin order and
outline, and its LEF abstract equals release 2.0's byte for byte (SO12's view against
SO11's). Its Liberty views are timed with core_clk at 0.833 ns and cfg_clk at 1.666 ns,
its SDC views give those periods, and its netlist and SPEF differ in their cells, since
the layout was made anew from the RTL. Its power is higher (section 2.5). The chip's
abstract and floorplan can stay as they are for release 3.0.

Release 3.1 is release 3.0's RTL laid out again with 816 spare cells (specification,
section 5.6). Its LEF abstract equals release 3.0's byte for byte, and its Liberty views,
netlist and SPEF are those of the new layout. Release 3.2 (ECO 2) is a metal-only change
of release 3.1: every cell and fill cell keeps its master and place, and M6 to M9 with V5
to V9 are unchanged, so only the masks of M1 to M5 and V1 to V4 change. Its pins, pin
order, outline and LEF abstract are release 3.1's (the LEF equals release 3.0's too). Its
netlist, SPEF and Liberty views change where the ECO's nets run, and software sees the
new interrupt bit (section 4).

Release 3.3 is laid out anew from RTL that carries release 3.2's interrupt and the
repairs of the failure stop, the result order, the CONTROL.enable match and the rule for
FCP_DL 0 (interface, sections 5.1 and 5.3). It keeps release 3.1's outline, pins, pin
order and spare plan, and its LEF abstract equals release 3.1's byte for byte (release
3.1's view was rebuilt from its commit and compared), so the chip's abstract and
floorplan can stay as they are. Its Liberty views, netlist and SPEF are those of the new
layout, and its shift-mode SDC view holds test_mode alone, leaving scan_en free
(specification, section 2.3). The transport engine must accept the stop's withdrawn and
changed beats (section 3.2).

.. list-table:: Table 1. Hand-off views
   :header-rows: 1
   :widths: 14 24 62

   * - View
     - File
     - Content
   * - GDS
     - ``wae.gds``
     - the routed block merged with the kit's standard cells. The four SRAM masters
       (fakeram_256x128, fakeram_256x64, fakeram7_256x34, fakeram7_256x32) are empty
       cells, because the kit ships no layout for them, and the chip merges the
       memories' own layouts
   * - LEF abstract
     - ``wae.lef``
     - the die outline, signal pins on M4 (west and east) and M5 (south), VDD and VSS
       pins on the M9 straps, and obstructions over M1 to M7 across the whole die
   * - Liberty
     - ``wae_SS_aged.lib``, ``wae_TT.lib``, ``wae_FF.lib``, ``wae_FF_aged.lib``
     - one timing view for each corner, each written in a session of its own from the
       functional SDC view without the driving-cell lines. Every arc refers to core_clk,
       and the setup arcs of the inputs captured on cfg_clk carry cfg_clk's extra 30 ps
       of uncertainty
   * - Netlist
     - ``wae.v``
     - the final Verilog netlist with scan stitched, the one that sign-off timed
   * - SPEF
     - ``wae.spef``
     - the final layout's parasitics, one extraction that sign-off reads at every corner
   * - SDC
     - ``sdc/wae_func.sdc``, ``sdc/wae_shift.sdc``
     - the functional and scan shift modes, each written from the final database with
       the tree built. A file reads no other file and names only ports, clocks, leaf
       pins and library cells by cell name. Its port delays refer to a register clock
       pin (section 2.3), and the case analysis and the clock on an inner pin keep the
       comments of the block's constraints

2 Chip level
============

2.1 Clock
---------

core_clk enters at the south-centre pin and is the block's only clock input. cfg_clk is
made inside the block by a clock gate that passes every second core_clk pulse, so its
rising edges fall on alternate core_clk rising edges. ``core_cfg_phase`` is a registered
output that is high in each core_clk cycle that ends on a cfg_clk rising edge. The chip's
AXI4-Lite master runs on core_clk and takes its phase from ``core_cfg_phase``, so that it
changes its outputs only at cfg_clk edges. The chip's tree balances against the block's
insertion delay. Table 2 gives the block's clock figures from sign-off run SO12 of
release 3.0, at SS_aged. core_clk's period is 0.833 ns and cfg_clk's 1.666 ns.

.. list-table:: Table 2. Clock figures of the block
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Limit
     - Result
     - Run
   * - Insertion delay, core_clk
     - 350 ps
     - 339.8 ps
     - SO12, own check
   * - Insertion delay, cfg_clk
     - 420 ps
     - 319.7 ps
     - SO12, own check
   * - Skew within core_clk
     - 80 ps
     - 49.6 ps
     - SO12, own check
   * - Skew at the port registers
     - 41.7 ps (5% of the period)
     - 23.4 ps
     - SO12
   * - Clock transition
     - 70 ps
     - 69.9 ps
     - SO12, own check

2.2 Resets
----------

Both resets come from the chip's reset controller, which drives them from core_clk
registers. Both are active low and synchronous, and both are timed against core_clk with
the 400 ps budget of the south pins, measured from the mean core_clk arrival (section
2.3). cfg_rst_n is sampled by core_clk registers and by the control unit's
cfg_clk reset register, so it does not share the 900 ps budget of the AXI4-Lite ports and
must not be driven from the master's phase. Table 3 gives the lengths and what each reset
alone does.

.. list-table:: Table 3. Resets
   :header-rows: 1
   :widths: 18 18 64

   * - Reset
     - Minimum length
     - Alone
   * - core_rst_n
     - 8 core_clk cycles
     - resets the core domain. ``mac_link_up`` and ``wan_link_up`` fall, the AXI4-Lite
       slave holds core-side accesses until two cycles after the reset ends, and cfg_clk
       keeps its phase
   * - cfg_rst_n
     - 8 core_clk cycles
     - resets the AXI4-Lite slave and the cfg side of the bridge. Traffic runs on the last
       configuration, and cfg_clk keeps its phase
   * - both
     - 8 core_clk cycles
     - at power-up. Once both have been asserted for two cycles the divider's gate is held
       open, cfg_clk runs at the core_clk rate and ``core_cfg_phase`` is high in every
       cycle

The two resets may be released in either order. When either is released after holding
the gate, ``core_cfg_phase`` stays high for one more cycle and the 2.0 ns phase runs from
there, so the master takes its phase afresh from ``core_cfg_phase``. A reset of one domain alone never moves a cfg_clk edge.

2.3 Port budgets
----------------

Table 4 gives the budgets that the chip must meet at the block's pins in each mode. Every
minimum delay is 0 ps. In scan shift both clocks are core_clk at 100 MHz.

.. list-table:: Table 4. Port budgets
   :header-rows: 1
   :widths: 10 42 14 17 17

   * - Edge
     - Ports
     - Clock
     - Functional in / out
     - Shift in / out
   * - West
     - mac_rx_*, mac_tx_*, mac_link_up
     - core_clk
     - 400 / 400 ps
     - 3,000 / 3,000 ps
   * - East
     - wan_tx_*, wan_rx_*, wan_link_up
     - core_clk
     - 500 / 500 ps
     - 3,000 / 3,000 ps
   * - South
     - AXI4-Lite (cfg_aw*, cfg_w*, cfg_b*, cfg_ar*, cfg_rvalid, cfg_rready, cfg_rdata,
       cfg_rresp) and cfg_irq
     - cfg_clk
     - 900 / 900 ps
     - 3,000 / 3,000 ps
   * - South
     - core_rst_n, cfg_rst_n, core_cfg_phase, scan_en, test_mode, scan_in, scan_out
     - core_clk
     - 400 / 400 ps
     - 3,000 / 3,000 ps

Every budget counts from the mean clock arrival over the registers of its clock, taken
midway between the early and the late arrival, with the SRAMs and clock gates left out.
The SDC views give this reference as the clock pin of one register, the one whose
arrival is nearest the mean at every corner, in ``-reference_pin`` on each port delay.
On release 3.0's layout that register is ``u_staging.g_class[15].entry_header[89]$_DFF_P_``
for core_clk and ``u_control.req_write_q$_DFFE_PP_`` for cfg_clk in the functional view,
and ``u_staging.g_class[29].entry_header[22]$_DFF_P_`` in the shift view. The
timer counts a maximum delay from the late arrival at that pin and a minimum delay from
the early arrival, each with the 5% derate in. A new layout picks its own register.

Table 5 gives the mean and the reference register's arrivals at each corner on release
3.0's layout, with the SPEF of the views, from ``make view-port-reference`` on the views
of run SO12. The reference register lies within 0.3 ps of the mean at every corner.

.. list-table:: Table 5. Clock arrival behind the port budgets (ps)
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Corner
     - core_clk mean
     - core_clk reference, early / late
     - cfg_clk mean
     - cfg_clk reference, early / late
   * - SS_aged
     - 289.3
     - 265.8 / 312.6
     - 280.1
     - 258.2 / 302.5
   * - TT
     - 202.0
     - 186.4 / 217.8
     - 196.5
     - 181.3 / 211.4
   * - FF
     - 161.5
     - 149.4 / 173.8
     - 158.0
     - 146.0 / 169.6
   * - FF_aged
     - 169.8
     - 157.0 / 182.6
     - 166.1
     - 153.5 / 178.3

2.4 Test
--------

Table 6 gives the scan structure. Every register of the block is on a chain, every clock
gate is held open by scan_en through its test enable (the divider's by test_mode), and
the chains shift on core_clk alone. Each SRAM is clocked through a gate of its own, which
scan_en holds open too. A chain is stitched through the registers of one clock leaf at a
time.

.. list-table:: Table 6. Scan
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Value
   * - Chains
     - 16, from ``scan_in[15:0]`` to ``scan_out[15:0]``
   * - Length
     - 1,037 or 1,038 registers (16,604 in all, run SO12)
   * - Shift
     - 100 MHz, with scan_en and test_mode high
   * - Functional
     - scan_en and test_mode low
   * - Inversion
     - the kit's scan flop has an inverting output, so a chain inverts its data once for
       each register it passes and once for each inverter that repair put on a link
       (1,050 to 1,110 times, run SO12)

Shift timing must read the kit's clock-gate cells (ICG*) without the condition on their
CLK to GCLK fall arc. The kit's Liberty gives that arc under ``(ENA) + (!ENA * SE)``
beside an arc for both edges with no condition. Where a gate's test enable is held high,
the condition is true, the timer drops the arc without a condition, and no rising core_clk
edge passes the gate. The shift SDC view holds test_mode, and so the divider gate's test
enable, high. Read with the kit's Liberty as shipped, it leaves the endpoints behind that
gate unconstrained. A view that holds scan_en high as well leaves those behind every gate
unconstrained (7,636 in release 1.1, run V3, and more in release 2.0, whose gates hold 77%
of the registers). None is left once the condition is removed, and sign-off reads the cells
without it.

2.5 Power
---------

The supplies reach the block on its M9 straps, 1.6 um wide at a 10 um pitch, VDD and
VSS alternating 5 um apart, from which stacked vias feed M8, M5 and the M1 rails. M6 and
M7 carry no straps. Table 7 gives the feed that the static drop was read with and the
block's share of the chip's budget.

.. list-table:: Table 7. Power and drop
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Value
   * - Supply pins
     - VDD and VSS on M9, every strap of the die
   * - Bumps
     - 13.6 um pads at a 50 um pitch for each rail, the VDD array from (15.0, 12.5) um and
       the VSS array from (40.0, 37.5) um
   * - Feed points in the analysis
     - three points along each strap under a bump, 5 um apart
   * - Power
     - 57.6 mW at TT with the workload run's activity at 1.2 GHz, 37.1 mW of it in the
       SRAMs, of which 29.6 mW are the specification's SRAM powers (SO12, an estimate).
       Release 2.0 drew 53.3 mW at 1.0 GHz (SO11)
   * - Current per rail
     - about 82 mA (57.6 mW at 0.7 V, SO12, an estimate)
   * - Static drop
     - 1.32% on VDD and 1.52% on VSS (SO12), within the 3% for the block

The drop adds to the chip grid's own drop from the bumps, so the chip shares its budget
out between the levels. The figures hold for the bump pattern above; a sparser pattern
raises the block's drop.

2.6 Routing layers
------------------

Table 8 gives the layers that the block uses. The abstract blocks M1 to M7 across the
whole die, so the chip routes over the block on M8 and M9 only, away from the block's
straps.

.. list-table:: Table 8. Layers inside the block
   :header-rows: 1
   :widths: 15 85

   * - Layer
     - Use
   * - M1
     - cell rails and pins
   * - M2 to M5
     - signal routing, with M5 power straps every 5.4 um
   * - M6 and M7
     - signal routing and the clock trunks above the leaf buffers
   * - M8
     - power straps at a 10 um pitch
   * - M9
     - power straps at a 10 um pitch, the block's supply pins

2.7 Estimates
-------------

The kit gives the SRAMs one typical view (0.7 V, 25 C), which the block's corners scale.
Every figure that rests on an SRAM's timing or power is an estimate: the paths that start
or end at an SRAM pin, the SRAM share of the power and of the current, and the static
drop that those currents cause.

3 Neighbours
============

3.1 MAC
-------

The MAC sends whole frames on ``mac_rx``, from header to CRC, with ``tuser[0]`` set to the
FC port on every beat. After ``mac_link_up`` rises, its first beat is the first beat of a
frame. While ``mac_link_up`` is low it discards any frame left open on ``mac_tx`` and sends
nothing on ``mac_rx``. First burst must be disabled at process login on both FC ports,
because the engine answers the first transfer-ready itself. FCP retry (sequence-level
error recovery) must be disabled there too, because the engine and the remote take every
ABTS as an abort of the whole exchange.

A frame that the engine builds reaches ``mac_tx`` without a gap, but ``mac_tx_tvalid`` may
fall inside a relayed frame while ``wan_rx`` brings its beats more slowly (interface,
section 3.1). A MAC that cannot pause inside a frame therefore holds each frame until it
has it whole, or the transport engine sends each FRAME message without gaps.

3.2 Transport engine
--------------------

The transport engine returns one credit pulse for each beat that it can take, grants its
full window after ``wan_link_up`` rises, and discards any message left open when
``wan_link_up`` falls. It must accept an abort beat as the end of a message. It takes
a beat only in a cycle in which ``wan_tx_valid`` and ``wan_tx_ready`` are both high, and
must not assume that a presented beat stays as it is. At a stop the engine lets
``wan_tx_valid`` fall under a COMMAND or DATA beat that has not been taken, and turns a
presented beat of the message in flight into its abort beat (interface, section 5.3).

3.3 Remote site
---------------

The remote extender must keep these rules, which the specification relies on. The
protocol models (Protocol models) were run with them.

- It answers every COMMAND that it received with exactly one STATUS, and never sends a
  STATUS for a context twice. A COMMAND message that ends with abort is discarded, holds
  no write and gets no STATUS.
- It sends no GRANT or STATUS for a context before it has the context's whole COMMAND.
- It sends a context's grants before its STATUS and none after it.
- It treats an aborted DATA message as voiding its write. It counts the write's sequence
  number as applied with no data whenever it knows that number, whichever of the write's
  messages was aborted, and it answers the context with CANCELLED.
- A write that it fails or cancels releases its number, which is then not counted. A
  write that the host aborts is voided, so its number is counted.
- It answers a host's ABTS, which reaches it in a FRAME message, as the interface
  document, section 5.4, gives. It matches the ABTS by WAN link, FC port, S_ID, D_ID and
  OX_ID, and by RX_ID as the context index where RX_ID is not FFFFh, and the last command
  that it received for that key decides the answer. A write that it holds and has not
  begun to apply is voided, and the STATUS with code ABORTED goes out before the BA_ACC.
  A write that it has begun to apply at its target is settled there first, and the
  group's next number is released only after that outcome. The BA_ACC carries the context
  index as RX_ID. An ABTS for an exchange that it holds no COMMAND for goes to its own
  target. It answers RRQ for an exchange whose ABTS it answered with LS_ACC.
- It voids every held write that a LOGO, a PRLO or a task management command (ABORT TASK
  SET, CLEAR TASK SET, LUN RESET, TARGET RESET) covers, as for an ABTS, before it passes
  that frame on, and it voids a numbered write whose data stops arriving after its own
  time-out, so that a lost ABTS never blocks a group.
- It answers each CANCEL with a STATUS, CANCELLED where the write was not applied, and
  answers a CANCEL only for a write that it still holds.
- It applies the writes of one group in sequence-number order.
- When the engine's software opens a new session, it voids every unapplied write of an
  older session without a status, and from then on drops messages of any other session.

4 Software
==========

After a core reset the driver writes a new SESSION, opens that session at the remote, and
only then reads the remote's next expected number for each group. A session number must
not be reused while a message of it can still be in the WAN. The driver then writes the
login table, the volume table, BURST, each group's next sequence number, each group's
mode, and CONTROL.enable.

After a failure interrupt the driver waits until ENGINE shows no closed context, writes
ENGINE.resume until ENGINE.stop reads 0 (the engine ignores it until it has drained),
reads each group's next expected number from the remote, which then drops every void mark
at or above it, writes that number to the group, and sets the group active again. Every
group's OUTSTANDING count is 0 at that point.

From release 3.2 the engine raises an interrupt when it has drained (IRQ_STATUS bit 1,
interface section 5.3), so the driver need not poll. With IRQ_ENABLE set to 3, the driver
takes a failure interrupt as follows:

1. Write 3 to IRQ_STATUS. This clears bit 0 and any bit 1 left from an earlier stop. If
   the engine has already drained, bit 1 stays set, because the drained level wins over
   the clear.
2. Wait for the drained interrupt (bit 1), then write ENGINE.resume and wait for its write
   response. The resume is taken, since the engine is drained.
3. Write 2 to IRQ_STATUS. The drained level is low by the time of the resume's response,
   so the clear holds.
4. Read ENGINE: stop reads 0. Then write each group's next sequence number and set the
   groups active, as above.

A bit 1 seen while ENGINE.stop reads 0 is left from a stop that has already been resumed,
and the driver clears it. A cfg reset alone while the engine is stopped sets bit 0 again,
and bit 1 if the engine has drained, a few cycles after the reset ends, so the driver
takes the failure again from step 1.

A host abort (ABTS) needs no action from the driver. The remote answers it, and the write
costs no sequence number of its group. ABORTS counts the aborts that the engine took. An
ABTS that the host sends before it has the first transfer-ready is not counted there,
because the engine cannot match it, but the remote answers it all the same.
