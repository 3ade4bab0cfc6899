=====================================
Synthesis: cell count and GROUPS
=====================================

The first estimate is about 50,000 instances with 32 consistency groups, and
16 to 48 groups are accepted after a trial synthesis (the specification,
section 5.1). The group count moves the
size most, because each group holds a 64-bit next number, a 9-bit count and
a mode in flops, with its share of the stamp and register-read muxes.

All three runs synthesize the whole RTL at SS_aged with LVT, RVT and SLVT
cells, registers kept and only scan-capable flops mapped. Slack is the
synthesis tool's own figure: S1 and S3 with ideal clocks and wires by fan-out,
S2 on its layout estimate.

Table 1 gives the size and slack of each run.

.. list-table:: Table 1. Synthesized size against GROUPS
   :header-rows: 1
   :widths: 10 12 18 14 14 16 16

   * - Run
     - GROUPS
     - RTL
     - Cells
     - Registers
     - Area (um2)
     - WNS (ps)
   * - S1
     - 32
     - first whole RTL
     - 63,191
     - 15,223
     - 22,197
     - -169
   * - S2
     - 32
     - after the unit fixes
     - 58,600
     - 15,660
     - 21,880
     - +4 (estimate)
   * - S3
     - 16
     - as S2
     - 53,141
     - 14,460
     - 21,046
     - -142

S1's worst path was the write decode of the splitter's 256 context states from
a registered index (-169 ps). The splitter's RTL changed before S2, and that path
is no longer among S2's worst. S2's worst with ideal clocks is ``wan_tx_ready``
into the egress skid count (-95 ps), which placement buffers. At 32
groups the count is 17% above the estimate, and each group costs about 340
cells. Sixteen groups come nearest to 50,000 instances, so GROUPS is set to 16.
Throughput and latency do not depend on it. A count at 48 groups was not run.
By the same slope it is about 64,000.
