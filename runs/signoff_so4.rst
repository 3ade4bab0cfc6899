==========================================
Sign-off SO4: reset ports and host abort
==========================================

1 Runs
======

SO4 is ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of commit
0cb5ace, with an empty build folder. It holds the reset ports on core_clk, the
32-entry descriptor queue, the host-abort handling, the abort, queue and reset
runs of the testbench and the stricter staging SRAM model. Two runs came
before it and decided that it could start.

- P1 ran ``make signoff`` (four jobs, not recorded) on the working tree of
  commit a4ab88a with R5's layout, which had the reset change and the 32-entry
  queue but no host abort. Every check of the sign-off command passed up to the
  mutants, which were stopped to free the machine, and every own check passed,
  the four-state check on the netlist and the view checks among them.
- R6 took the host-abort RTL to GDS. Its flow figures are equal to SO4's to the
  last digit, since the flow repeats exactly at its fixed eight threads.

2 Results
=========

The sign-off command ended with::

    SIGNOFF PASS wae: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
            note: the runs took 59 s in all; over 40 s makes gatesim and mutants slow

Table 1 gives SO4's main figures against SO3's. Lock is not applicable in a
clean clone, which has no locked copy beside it; ``signoff run --only lock``
passes in the working tree.

.. list-table:: Table 1. SO4 against SO3
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - SO3
     - SO4
     - Limit
   * - Setup, SS_aged
     - +36.6 ps
     - +68.3 ps
     - 0 ps
   * - Hold, worst corner (FF)
     - +10.3 ps
     - +8.8 ps
     - 0 ps
   * - Static drop VDD / VSS
     - 2.54% / 2.62%
     - 2.54% / 2.69%
     - 3%
   * - Power at TT (workload)
     - 86.3 mW
     - 87.8 mW
     - none
   * - Synthesized cells
     - 53,129
     - 59,256
     - none
   * - Placed cells
     - 85,330
     - 88,610
     - none
   * - Die
     - 296.892 x 149.580 um
     - 296.892 x 149.580 um
     - 44,410 um2
   * - Mutants caught, all / control
     - 28 of 30 / 19 of 20
     - 28 of 30 / 19 of 20
     - 26 / 14
   * - Coverage, lines / branches
     - 98.9% / 97.8%
     - 98.9% / 98.0%
     - 90%

The worst setup path runs from ``mac_tx_tready`` to ``u_mac_tx.ready_q[1]``,
and the worst hold path is a scan path inside ``u_mac_tx`` at FF. Utilization
stands at 55.0% at the floorplan and 61.4% routed. The draw left mutants 22
and 30 over all modules and control 101. Mutant 22 lets an ABTS set the aborted
flag of every context, which the abort run could not see because it took each
ABTS with no other write open. The run record of the mutants gives what answers
each.

3 Own checks
============

Every own check passed on SO4's layout. Table 2 gives their figures.

.. list-table:: Table 2. Own checks on SO4
   :header-rows: 1
   :widths: 30 45 25

   * - Check
     - Figure
     - Limit
   * - Clock layers
     - 390 nets above the leaves, 11,952 um on M6, 9,051 um on M7, 405 um
       on M2 to M5 at pins
     - M6 and M7
   * - Clock and data transition
     - 56.6 ps and 82.3 ps at SS_aged, 0 pins over at any corner or mode
     - 70 and 100 ps
   * - Skew, core_clk
     - 29.9 ps (SS_aged), 23.0 (TT), 21.3 (FF), 21.9 (FF_aged)
     - 80 ps
   * - Insertion delay
     - 319.9 ps core_clk, 313.4 ps cfg_clk (SS_aged)
     - 350 and 420 ps
   * - SLVT share
     - 6.9% of 88,610 logic cells
     - 32%
   * - Four-state reset
     - 0 of 1,350 output samples unknown on the RTL and on the netlist
     - none unknown
   * - Scan shift
     - 17,085 of 17,085 scan registers on 16 chains of 1,067 or 1,068
     - every chain
   * - Hand-off views
     - LEF, Liberty (largest difference 6.6 ps at SS_aged, 5.3 ps at FF),
       GDS, netlist, SPEF and grade all pass
     - as run record V1

4 Not run or not judged
=======================

The runs of the testbench took 59 s together under the sign-off command, over
its 40 s guide, which slows the gate and mutant checks without failing them.
DRC ran on 90 of 450 windows, as the command samples. The probes and the reset
runs that place resets at every offset run only from ``make bench``, because
the command's bench may not reach inside the design and holds twelve runs.
