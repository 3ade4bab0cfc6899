==============
Runs of wae
==============

Each run that decided something has a record beside this table. Slack is at
SS_aged for setup and at FF and FF_aged for hold, with 5% OCV and the
uncertainties in. Overflow is the global router's count of short gcell edges.
A dash marks a figure that the run did not produce.

.. list-table:: Table 1. Runs
   :header-rows: 1
   :widths: 12 16 10 10 10 10 10 10 12

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - S1
     - synthesis, GROUPS 32
     - -169
     - -66,247
     - -
     - -
     - -
     - 22,197
     - synthesis_groups.rst
   * - S2
     - synthesis, GROUPS 32
     - +4
     - 0
     - -
     - -
     - -
     - 21,880
     - synthesis_groups.rst
   * - S3
     - synthesis, GROUPS 16
     - -142
     - -25,971
     - -
     - -
     - -
     - 21,046
     - synthesis_groups.rst
   * - P1
     - placement, GROUPS 32
     - +20.2
     - 0
     - -
     - 14
     - -
     - 12,474 cells
     - placement_first.rst
   * - S4
     - synthesis, GROUPS 16
     - +0.2 (estimate)
     - 0
     - -
     - -
     - -
     - 21,046
     - synthesis_groups.rst
   * - R1
     - routed, ECO, GDS
     - +32.2
     - 0
     - +9.9
     - 5 (reduced capacity)
     - 0
     - 11,901 cells
     - route_first.rst
   * - SO1
     - whole sign-off
     - +31.9
     - 0
     - +10.0
     - -
     - 0
     - 11,901 cells
     - route_first.rst
   * - IR2
     - sign-off power and drop
     - -
     - -
     - -
     - -
     - -
     - -
     - route_first.rst
   * - SO2
     - whole sign-off, recorded
     - +31.9
     - 0
     - +10.0
     - -
     - 0
     - 11,901 cells
     - route_first.rst
   * - R2
     - routed, ECO, GDS
     - +30.8
     - 0
     - +11.2
     - 0
     - 0
     - 11,872 cells
     - route_second.rst
   * - SO3
     - make signoff, clean checkout, recorded
     - +36.6
     - 0
     - +10.3
     - 0
     - 0
     - 11,872 cells
     - route_second.rst
   * - S4
     - synthesis, reset ports on core_clk
     - -133
     - -3,358
     - -
     - -
     - -
     - 21,052
     - reset_ports.rst
