=============
Release 1.1
=============

1 Release
=========

Release 1.1 of ``wae`` is release 1.0 with ECO 1, at commit 23aadb8. Its
hand-off is the views of the ECO's database, which ``make eco1-views`` writes
to ``build/eco1/flow/views``: the GDS, the LEF abstract (equal to release
1.0's), the Liberty views at SS_aged, TT, FF and FF_aged, the final netlist, the
SPEF and the SDC of each mode. The integration notes give what the chip, the
neighbours and the driver must do with them. Release 1.0 (commit 514c8bd)
stays buildable as it was, and the same commit rebuilds it.

Two clean clones of 23aadb8 were built with empty build folders. One ran
``make signoff SIGNOFF_FLAGS=--record`` (run SO6), the other ``.ci/run`` with
``SIGNOFF_JOBS=4 TOOLS_THREADS=4`` in its environment, while SO6 ran.

2 CI
====

``.ci/run`` (``make ci`` with an empty HOME) ended with::

    ci: ci-function passed
    bench-sim: 17 passed, 0 failed
    ci: bench-sim passed
    ci: ci-flow passed
    ci: ci-equiv passed
    ci: ci-early passed
    ci: ci-floorplan passed
    ci: eco1-function passed
    7 passed, 0 failed

in 1,247 s, with the machine shared with SO6. The new step ``eco1-function``
runs sign-off's lock, design and bench checks on ECO 1's patched copy (bench 15
of 15 items passed in 55 s).

3 Release 1.0 in SO6
====================

SO6 first rebuilt release 1.0 from its unchanged sources to the same layout as
SO5 (88,610 cells), and its rows of ``runs/signoff.csv`` came out equal to
SO5's. The sign-off command ended with::

    PASS  mutants      2 of 2 items passed, 1898 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS wae: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The own checks that follow all passed, the new SDC items of the view checks
among them::

    clock_targets: SS_aged core_clk skew 29.9 ps, limit 80 ps
    clock_targets: SS_aged core_clk insertion delay 319.9 ps, limit 350 ps
    clock_targets: SS_aged cfg_clk insertion delay 313.4 ps, limit 420 ps
    vt_share: 88610 logic cells: SLVT 6154 (6.9%), LVT 8797, RVT 73659; limit 32% SLVT
    reset_x: rtl passed
    reset_x: netlist passed
    scan_shift: 17085 of 17085 scan registers on the chains
    view_timing: SS_aged largest difference 6.6 ps, 0 of 36 measures outside 5 ps optimistic or 10 ps pessimistic
    view_sdc: func PASS
    view_sdc: shift PASS

4 ECO 1 in SO6
==============

SO6 then applied ECO 1 to the database it had built, with the same outcome as
run EC4, and the sign-off command ended with
``SIGNOFF PASS wae_eco1: 28 passed; not applicable: lock, antenna, rebuilt,
levels, faults, record``. The run record "ECO 1" gives its lines and figures.
The own checks on the ECO's database and views followed, then the project's
own equivalence run of the ECO's final netlist against the patched RTL. The
own checks ended with::

    clock_targets: SS_aged core_clk skew 29.9 ps, limit 80 ps
    clock_targets: SS_aged core_clk insertion delay 320.1 ps, limit 350 ps
    clock_targets: SS_aged cfg_clk insertion delay 313.4 ps, limit 420 ps
    vt_share: 88999 logic cells: SLVT 6204 (7.0%), LVT 8822, RVT 73973; limit 32% SLVT
    reset_x: rtl passed
    reset_x: netlist passed
    scan_shift: 17097 of 17097 scan registers on the chains
    view_timing: SS_aged largest difference 6.6 ps, 0 of 36 measures outside 5 ps optimistic or 10 ps pessimistic
    view_timing: FF largest difference 5.4 ps, 0 of 36 measures outside 5 ps optimistic or 10 ps pessimistic
    view_sdc: func PASS
    view_sdc: shift PASS

The four-state reset check ran on the patched RTL and the ECO's synthesized
netlist, and the scan shift check on the ECO's chains with its 14 new
registers. The equivalence run ended equivalent with exit 0 (its verdict
line is kept in the tools' notes, section 4). The whole run took 116 minutes,
``make`` ended without an error, and ``runs/signoff.csv`` holds the figures of
both configurations from it.

5 ECO 1's bench after SO6, SO7
==============================

Three host-abort cases were added to ECO 1's bench after SO6 (commit b2c105c),
with release 1.1's RTL, database and views unchanged (run record "ECO 1",
section 6). A clean clone of b2c105c over a copy of SO6's build folder ran
``make eco1-signoff SIGNOFF_FLAGS=--record`` (run SO7, 68 minutes), which made
only the bench copy and the views again. It ended with
``SIGNOFF PASS wae_eco1: 28 passed; not applicable: lock, antenna, rebuilt,
levels, faults, record``, and its rows of ``runs/signoff.csv`` came out equal to
SO6's. The own checks, the equivalence run and the surviving mutant's formal
check followed and passed with SO6's figures::

    clock_targets: SS_aged core_clk skew 29.9 ps, limit 80 ps
    clock_targets: SS_aged core_clk insertion delay 320.1 ps, limit 350 ps
    vt_share: 88999 logic cells: SLVT 6204 (7.0%), LVT 8822, RVT 73973; limit 32% SLVT
    scan_shift: 17097 of 17097 scan registers on the chains
    view_timing: FF largest difference 5.4 ps, 0 of 36 measures outside 5 ps optimistic or 10 ps pessimistic
    pass  control_100           PASS, expected PASS
    pass  control_100_no_reset  FAIL, expected FAIL

``.ci/run`` on another clean clone of b2c105c, beside SO7, passed 7 of 7 steps
in 1,412 s, with ``eco1-function``'s bench at 15 of 15 items.

``.ci/run`` on a clean clone of d74998f (this record's commit, whose changes
after b2c105c are records, documents and make's check of ``FLOW_HOME``), with
``SIGNOFF_JOBS=8`` and no other run on the machine, passed 7 of 7 steps in
988 s.

6 Failure swept across a leaving ABTS, SO8
==========================================

A sweep of a failure across an ABTS leaving on ``wan_tx`` with credit flowing
was added next (run record "ECO 1", section 6). It showed that the documents
left traffic after the failure stop open (design review, T2). The
specification and the interface now state the rule, the bench's checks follow
it, and the RTL is unchanged. Run SO8 (``make eco1-signoff
SIGNOFF_FLAGS=--record`` on a clean clone of 10513cf over SO7's build folder,
66 minutes) ended with ``SIGNOFF PASS wae_eco1: 28 passed``, with
``runs/signoff.csv`` equal to SO6's rows and every own check and the
equivalence run passing with SO6's figures. ``.ci/run`` passed 7 of 7 on a
clean clone of 10513cf in 1,370 s, beside SO8, and 7 of 7 on a clean clone of
5a14ade, whose launcher script no longer holds the four-state hook, in
1,399 s, beside the end of SO8.
