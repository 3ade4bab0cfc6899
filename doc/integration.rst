===============================================
Write-acceleration engine: integration notes
===============================================

The engine is one flat hard block that the chip instantiates twice, once for each WAN
link. This note gives what the chip, the MAC, the transport engine, the remote site and
the driver software must do for the engine to work as the specification says.

1 Hand-off views
================

The block is handed over as the views in Table 1. ``make views`` builds them from a clean
checkout.

.. list-table:: Table 1. Hand-off views
   :header-rows: 1
   :widths: 30 70

   * - View
     - Content
   * - GDS
     - the routed block merged with the kit's cells and the macros' layouts
   * - LEF abstract
     - outline, pins and obstructions, with M8 and M9 supply pins
   * - Liberty
     - one timing view for each corner (SS_aged, TT, FF, FF_aged), each written in a
       session of its own from constraints without the driving-cell lines
   * - Netlist
     - the final Verilog netlist with scan stitched
   * - SPEF
     - extracted parasitics at each RC corner
   * - SDC
     - constraints/wae_func.sdc and constraints/wae_shift.sdc

2 Chip level
============

2.1 Clock and resets
--------------------

core_clk enters at the south-centre pin. The engine's insertion delay is at most 350 ps
on core_clk and 420 ps on cfg_clk, which the chip's tree balances against. The AXI4-Lite
master runs on a clock of twice the core_clk period and takes its phase from
``core_cfg_phase``: its rising edges fall at the end of each core_clk cycle in which
``core_cfg_phase`` is high.

Both resets come from the chip's reset controller, which must drive them from core_clk
registers. Each must arrive at its pin within 400 ps of the core_clk edge, measured from
the mean clock arrival at the engine's port registers, and must hold until the edge has
passed. cfg_rst_n is sampled by core_clk registers like core_rst_n, so it does not
share the 900 ps budget of the AXI4-Lite ports and must not be driven from the master's
clock.

At power-up both resets are asserted together for at least 8 core_clk cycles and may be
released in either order. Once both have been asserted for two cycles, the divider's gate
is held open, so cfg_clk runs at the core_clk rate and ``core_cfg_phase`` is high in every
cycle. After either reset ends, ``core_cfg_phase`` stays high for one more cycle and the
2 ns phase runs from there. Afterwards each reset may be asserted alone for at least 8
core_clk cycles, and neither moves a cfg_clk edge. Two resets that overlap for two cycles
or more hold the gate open again, and the master takes its phase afresh from
``core_cfg_phase`` after they end.

2.2 Power
---------

The supplies reach the block on its M9 straps. The chip places a bump over the straps at
least every 50 um for each rail. The block's own static drop stays within the 3% of the
specification. Where the chip's grid adds a drop of its own, the two add up and the chip
shares the budget out between the levels.

2.3 Test
--------

The 16 scan chains run from ``scan_in[15:0]`` to ``scan_out[15:0]``. Shift runs at 100 MHz
with scan_en and test_mode high. ASAP7's scan flops have an inverting output, so a chain
inverts its data once for each such register it passes. The scan record in ``runs/`` gives
each chain's length and inversion count.

3 Neighbours
============

3.1 MAC
-------

The MAC sends whole frames on ``mac_rx``, from header to CRC, with ``tuser[0]`` set to the
FC port on every beat. After ``mac_link_up`` rises, its first beat is the first beat of a
frame. While ``mac_link_up`` is low it discards any frame left open on ``mac_tx`` and sends
nothing on ``mac_rx``. First burst must be disabled at process login on both FC ports,
because the engine answers the first transfer-ready itself.

3.2 Transport engine
--------------------

The transport engine returns one credit pulse for each beat that it can take, grants its
full window after ``wan_link_up`` rises, and discards any message left open when
``wan_link_up`` falls. It must accept an abort beat as the end of a message.

3.3 Remote site
---------------

The remote extender must keep these rules, which the specification relies on. The
protocol models (see the model record) were run with them.

- It answers every COMMAND that it received with exactly one STATUS, and never sends a
  STATUS for a context twice.
- It sends a context's grants before its STATUS and none after it.
- It treats an aborted DATA message as voiding its write. It counts the write's sequence
  number as applied with no data whenever it knows that number, whichever of the write's
  messages was aborted, and it answers the context with CANCELLED.
- A write that it fails or cancels releases its number, which is then not counted.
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

A host abort (ABTS) of an accelerated write after its first data frame is passed east as
an ordinary frame, and the engine keeps the exchange open until the remote's status
arrives. The remote must answer such a write's status itself. This case is open and is
listed in the design review.
