=============
Release 1.0
=============

1 Release
=========

Release 1.0 of ``wae`` is commit 514c8bd. Its hand-off is the GDS, the LEF
abstract, the Liberty views at SS_aged, TT, FF and FF_aged, the final netlist,
the SPEF and the SDC of each mode, which ``make views`` builds, and the grade
scripts in ``grade/``. The integration notes give what the chip, the
neighbours and the driver must do with them.

Two clean clones of 514c8bd were built with empty build folders. One ran
``make signoff SIGNOFF_FLAGS=--record`` (run SO5), the other ``make ci`` with
an empty HOME.

2 Sign-off SO5
==============

The sign-off command ended with::

    PASS  mutants      2 of 2 items passed, 2377 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS wae: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The own checks that follow it in ``make signoff`` all passed::

    clock_targets: SS_aged core_clk skew 29.9 ps, limit 80 ps
    clock_targets: SS_aged core_clk insertion delay 319.9 ps, limit 350 ps
    clock_targets: SS_aged cfg_clk insertion delay 313.4 ps, limit 420 ps
    vt_share: 88610 logic cells: SLVT 6154 (6.9%), LVT 8797, RVT 73659; limit 32% SLVT
    reset_x: rtl passed
    reset_x: netlist passed
    scan_shift: 17085 of 17085 scan registers on the chains
    view_timing: SS_aged largest difference 6.6 ps, 0 of 36 measures outside 5 ps optimistic or 10 ps pessimistic
    view_timing: FF largest difference 5.3 ps, 0 of 36 measures outside 5 ps optimistic or 10 ps pessimistic

and ``make`` exited with 0. The layout is the one of SO4: 88,610 cells, setup
+68.3 ps at SS_aged, hold +8.8 ps at FF, static drop 2.54% on VDD and 2.69% on
VSS, and runs/signoff.csv came out equal to SO4's byte for byte. The mutant
check caught 29 of 30 over all modules and 19 of 20 over control logic, where
SO4 caught 28, since the abort run's case beside open writes now catches
mutant 22. Mutant 30 and control 101 remain, each proved equivalent by
``make mutant-formal`` (mutant record).

3 CI
====

``make ci`` on the other clone ended with::

    ci: ci-function passed
    bench-sim: 17 passed, 0 failed
    ci: bench-sim passed
    ci: ci-flow passed
    ci: ci-equiv passed
    ci: ci-early passed
    ci: ci-floorplan passed
    6 passed, 0 failed

4 Open at release
=================

``signoff/pending`` is empty. The known weaknesses and the tests that were not
run are listed in the README's status section. The SRAM timing and power views
are typical only, so every figure that rests on them is an estimate, and the
GDS holds the SRAM masters as empty cells for the chip to fill.
