===========
Runs of wae
===========

Each run that decided something has a record beside this table. Slack is at
SS_aged for setup and at FF and FF_aged for hold, with 5% OCV and the
uncertainties in. Overflow is the global router's count of short gcell edges.
A dash marks a figure that the run did not produce or that its record does not
give.

Table 1 lists every run with its figures and the title of its record.

.. list-table:: Table 1. Runs
   :header-rows: 1
   :widths: 8 16 9 9 9 10 7 10 9 13

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Cells
     - Record
   * - S1
     - synthesis, GROUPS 32
     - -169
     - -66,247
     - -
     - -
     - -
     - 22,197
     - 63,191
     - Synthesis: cell count and GROUPS
   * - S2
     - synthesis, GROUPS 32
     - +4
     - 0
     - -
     - -
     - -
     - 21,880
     - 58,600
     - Synthesis: cell count and GROUPS
   * - S3
     - synthesis, GROUPS 16
     - -142
     - -25,971
     - -
     - -
     - -
     - 21,046
     - 53,141
     - Synthesis: cell count and GROUPS
   * - P1
     - placement, GROUPS 32
     - +20.2
     - 0
     - -
     - 14
     - -
     - -
     - 12,474
     - Placement: first whole netlist
   * - R1
     - routed, ECO, GDS
     - +32.2
     - 0
     - +9.9
     - 5 (reduced capacity)
     - 0
     - -
     - 11,901
     - Route and sign-off: first full pass
   * - SO1
     - whole sign-off
     - +31.9
     - 0
     - +10.0
     - -
     - 0
     - -
     - 11,901
     - Route and sign-off: first full pass
   * - IR2
     - sign-off power and drop
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - Route and sign-off: first full pass
   * - SO2
     - whole sign-off, recorded
     - +31.9
     - 0
     - +10.0
     - -
     - 0
     - -
     - 11,901
     - Route and sign-off: first full pass
   * - R2
     - routed, ECO, GDS
     - +30.8
     - 0
     - +11.2
     - 0
     - 0
     - -
     - 11,872
     - Route and sign-off: no global overflow
   * - SO3
     - make signoff, clean checkout, recorded
     - +36.6
     - 0
     - +10.3
     - 0
     - 0
     - -
     - 11,872
     - Route and sign-off: no global overflow
   * - S5
     - synthesis, reset ports on core_clk
     - -133
     - -3,358
     - -
     - -
     - -
     - 21,052
     - 53,154
     - Synthesis S5: reset ports on core_clk
   * - V1
     - hand-off view checks on SO3
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - Hand-off views: checks V1
   * - R3
     - routed, ECO, GDS, reset ports on core_clk
     - +51.2
     - 0
     - +10.4
     - 0
     - -
     - -
     - 76,704
     - Layout runs R3 to R5: queue depth
   * - R4
     - global route, queue of 64 frames
     - +9.3
     - 0
     - +10.0
     - 83
     - -
     - -
     - 102,119
     - Layout runs R3 to R5: queue depth
   * - R5
     - routed, ECO, GDS, queue of 32 frames
     - +20.6
     - 0
     - +11.5
     - 0
     - -
     - -
     - 93,478
     - Layout runs R3 to R5: queue depth
   * - P1
     - sign-off on R5's layout, stopped at the mutants
     - +30.7
     - 0
     - +11.2
     - 0
     - 0
     - -
     - 93,478
     - Sign-off SO4: reset ports and host abort
   * - R6
     - routed, ECO, GDS, host abort
     - +60.1
     - 0
     - +9.5
     - 0
     - -
     - -
     - 88,610
     - Sign-off SO4: reset ports and host abort
   * - SO4
     - make signoff, clean checkout of 0cb5ace, recorded
     - +68.3
     - 0
     - +8.8
     - 0
     - 0
     - 13,475
     - 88,610
     - Sign-off SO4: reset ports and host abort
   * - V2
     - hand-off view checks on SO4
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - Hand-off views: checks V1
   * - SO5
     - make signoff, clean checkout of 514c8bd (release 1.0), recorded
     - +68.3
     - 0
     - +8.8
     - 0
     - 0
     - 13,475
     - 88,610
     - Release 1.0
   * - V3
     - SDC views of each mode and their checks, on the release layout
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - Hand-off views: checks V1
   * - EC1
     - ECO 1 netlist change on the release database, no repair
     - -245.0
     - -23,995
     - +9.5
     - 0
     - 0
     - 13,494
     - 88,764
     - ECO 1
   * - EC2
     - ECO 1 with repair of the new cells
     - +31.3
     - 0
     - +9.5
     - 0
     - 0
     - 13,506
     - 88,891
     - ECO 1
   * - EC3
     - ECO 1 after the review's fixes, abort flag bypassed into the event stage
     - -190.0
     - -20,914
     - +9.5
     - 0
     - 0
     - 13,521
     - 89,080
     - ECO 1
   * - EC4
     - ECO 1, abort decided at the ABTS; sign-off subset (logic, timing, layout, decks)
     - +22.5
     - 0
     - +8.8
     - 0
     - 0
     - 13,515
     - 88,999
     - ECO 1
   * - SO6
     - make signoff, clean checkout of 23aadb8: release 1.0 and ECO 1 (release 1.1), recorded
     - +22.5
     - 0
     - +8.8
     - 0
     - 0
     - 13,515
     - 88,999
     - Release 1.1
   * - SO7
     - make eco1-signoff, clean clone of b2c105c over SO6's build: ECO 1 with the new abort cases, recorded
     - +22.5
     - 0
     - +8.8
     - 0
     - 0
     - 13,515
     - 88,999
     - ECO 1
   * - SO8
     - make eco1-signoff, clean clone of 10513cf over SO7's build: ECO 1 with the failure swept across a leaving ABTS, recorded
     - +22.5
     - 0
     - +8.8
     - 0
     - 0
     - 13,515
     - 88,999
     - ECO 1
   * - B1
     - release 1.1's power and area by group, from SO8's sign-off folder
     - +22.5
     - 0
     - +8.8
     - -
     - -
     - 13,515
     - 88,999
     - Power and area breakdown of release 1.1
   * - P0
     - release 1.1's flow on the folded RTL, from a new synthesis
     - +26.7
     - 0
     - +10.1
     - 16
     - -
     - 13,555
     - 93,824
     - Release 2.0: layout runs to a clean route
   * - R1
     - SRAM gates, chains by clock leaf, fanout limit 64
     - +26.4
     - 0
     - +11.7
     - 0
     - 0
     - 13,184
     - 85,254
     - Release 2.0: layout runs to a clean route
   * - R2
     - synthesis gates and constant registers removed
     - +37.5
     - 0
     - +10.1
     - 1
     - -
     - 12,150
     - 75,702
     - Release 2.0: layout runs to a clean route
   * - R3
     - R2 with a second whole global route
     - +35.6
     - 0
     - +9.9
     - 2
     - -
     - 12,150
     - 75,702
     - Release 2.0: layout runs to a clean route
   * - R4
     - R3 with 100 rounds against overflow
     - +35.6
     - 0
     - +9.9
     - 2
     - -
     - 12,150
     - 75,702
     - Release 2.0: layout runs to a clean route
   * - R5
     - placement density 0.55
     - +35.9
     - 0
     - +9.8
     - 0
     - 0
     - 12,183
     - 75,784
     - Release 2.0: layout runs to a clean route
   * - V2
     - scan enable tree built by place (dropped)
     - +20.5
     - 0
     - -
     - -
     - -
     - 11,660
     - 70,856
     - Release 2.0: layout runs to a clean route
   * - R6
     - SRAM gates on nets of their own (review G1)
     - +86.8
     - 0
     - +7.2
     - 0
     - 0
     - 12,196
     - 75,938
     - Release 2.0: layout runs to a clean route
   * - R7
     - clock trunk nets held to M6 and M7 (review G2)
     - +58.7
     - 0
     - +10.4
     - 0
     - 0
     - 12,173
     - 76,008
     - Release 2.0: layout runs to a clean route
   * - R8
     - trunk nets routed again in rounds
     - +58.2
     - 0
     - +10.4
     - 0
     - 0
     - 12,173
     - 76,008
     - Release 2.0: layout runs to a clean route
   * - SO9
     - make signoff, clean checkout of a195a7a (R5's flow): failed structure and rtl, own checks ended at the clock-tree check
     - +42.7
     - 0
     - +9.6
     - 0
     - 0
     - 12,183
     - 75,784
     - Release 2.0
   * - SO10
     - make signoff, clean checkout of bceceff (R8's flow): failed rtl alone, every own check passed
     - +64.4
     - 0
     - +3.5
     - 0
     - 0
     - 12,218
     - 76,096
     - Release 2.0
   * - SO11
     - make signoff, clean checkout of 6d69747: release 2.0, SIGNOFF PASS and every own check, recorded
     - +64.4
     - 0
     - +3.5
     - 0
     - 0
     - 12,218
     - 76,096
     - Release 2.0
   * - T0
     - release 2.0's RTL and flow at 0.833 ns, routed; sign-off slack, electrical, clocks and power passed
     - +21.4
     - 0
     - +0.8
     - 0
     - 0
     - 12,114
     - 74,176
     - Release 3.0: trial of release 2.0 at 0.833 ns
   * - G1
     - scan_en's setup left to shift mode, to global route
     - +2.8
     - 0
     - +10.6
     - 0
     - -
     - 12,141
     - 74,922
     - Release 3.0: layout runs at 0.833 ns
   * - G2
     - budgets after parasitics, hold round in shift mode alone, routed: setup failed
     - -26.8
     - -200
     - +13.5
     - 0
     - 0
     - 12,222
     - 75,922
     - Release 3.0: layout runs at 0.833 ns
   * - G3
     - both modes in the ECO round, routed; sign-off slack and electrical passed
     - +19.7
     - 0
     - +11.9
     - 0
     - 0
     - 12,205
     - 75,684
     - Release 3.0: layout runs at 0.833 ns
   * - G4
     - SRAM gates halfway to a far leaf: tree stage stopped on a slew miss at the scoreboard SRAM
     - -
     - -
     - -
     - -
     - -
     - 11,985
     - 73,452
     - Release 3.0: layout runs at 0.833 ns
   * - SO12
     - make signoff, clean checkout of 88bac57: release 3.0, SIGNOFF PASS and every own check, recorded
     - +19.7
     - 0
     - +11.9
     - 0
     - 0
     - 12,205
     - 75,684
     - Release 3.0
   * - L1
     - release 3.1 routed: 574 spares on a 24 um grid, SRAM gates on a higher net; own skew check failed (83.7 ps)
     - +15.7
     - 0
     - +12.2
     - 0
     - 0
     - 12,251
     - 76,245
     - Release 3.1: spare cells and SRAM gate branch
   * - L2
     - release 3.1: SRAM gates on a leaves' parent up to 30 um; tree stage stopped on a 78.7 ps clock pin
     - -
     - -
     - -
     - -
     - -
     - 12,026
     - 73,842
     - Release 3.1: spare cells and SRAM gate branch
   * - L3
     - release 3.1 routed: branch buffer over 15 um, 24 um spare grid
     - +17.1
     - 0
     - +12.2
     - 0
     - 0
     - 12,322
     - 76,413
     - Release 3.1: spare cells and SRAM gate branch
   * - L4
     - release 3.1 routed: 816 spares on a 20 um grid, branch buffers; kept
     - +17.2
     - 0
     - +12.0
     - 0
     - 0
     - 12,271
     - 76,907
     - Release 3.1: spare cells and SRAM gate branch
   * - E1
     - ECO 2 on L3: frozen check passed; 46 pins over the data limit
     - +17.0
     - 0
     - +12.2
     - 0
     - 0
     - 12,322
     - 76,413
     - Release 3.2: ECO 2
   * - E2
     - ECO 2 on L3 with far spare buffers: stage stopped on 21 nets over their limit
     - -
     - -
     - -
     - 0
     - 0
     - -
     - -
     - Release 3.2: ECO 2
   * - E3
     - ECO 2 on L4: 24 gates, 4 registers, 8 buffers from spares, 67 nets changed; kept
     - +17.2
     - 0
     - +12.0
     - 0
     - 0
     - 12,271
     - 76,907
     - Release 3.2: ECO 2
   * - SO13
     - sign-off of L4 in the working tree: every check passed but rtl, which ended out of memory beside another run; own checks passed
     - +18.3
     - 0
     - +11.9
     - 0
     - 0
     - 12,271
     - 76,907
     - Release 3.1: spare cells and SRAM gate branch
   * - SO14
     - make signoff, clean checkout of 5380398: release 3.1, SIGNOFF PASS (28 passed) and every own check, recorded
     - +18.3
     - 0
     - +11.9
     - 0
     - 0
     - 12,271
     - 76,907
     - Release 3.1: spare cells and SRAM gate branch
   * - SO14 ECO
     - make signoff, the same run: release 3.2 (ECO 2), SIGNOFF FAIL: 28 passed, equiv left 33 registers undecided; recorded
     - +18.6
     - 0
     - +11.9
     - 0
     - 0
     - 12,271
     - 76,907
     - Release 3.2: ECO 2
   * - T5
     - release 3.1's RTL with scan_en free in the shift SDC; sign-off slack group 48 of 48, scan_en's paths timed
     - +17.2
     - 0
     - +12.0
     - 0
     - 0
     - 12,271
     - 76,907
     - Release 3.3: failure stop and result arbitration repairs
   * - T1
     - release 3.3 repair before its review, routed
     - +30.7
     - 0
     - +12.0
     - 0
     - 0
     - 12,477
     - 78,933
     - Release 3.3: failure stop and result arbitration repairs
   * - T4
     - sign-off of T1 in the working tree: design failed (17 bench runs), bench failed (zero_length changing); stopped before mutants and rtl
     - +30.7
     - 0
     - +12.0
     - 0
     - 0
     - 12,477
     - 78,933
     - Release 3.3: failure stop and result arbitration repairs
   * - T2
     - review fixes F1, F2, F10: stopped after global-route repair
     - -12.1
     - -12.1
     - +10.0
     - 1
     - -
     - 12,528
     - 79,065
     - Release 3.3: failure stop and result arbitration repairs
   * - T3
     - port register without clock gate: routed; kept
     - +20.2
     - 0
     - +12.2
     - 0
     - 0
     - 12,540
     - 78,511
     - Release 3.3: failure stop and result arbitration repairs
   * - SO15
     - make signoff, clean checkout of 31173fc: release 3.3, SIGNOFF PASS (28 passed) and every own check, recorded
     - +17.6
     - 0
     - +12.2
     - 0
     - 0
     - 12,540
     - 78,511
     - Release 3.3: failure stop and result arbitration repairs
