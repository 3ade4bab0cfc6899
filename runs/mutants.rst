=====================
Mutants: survivors
=====================

The first mutant run (with the sign-off's function checks, before the routed
layout) caught 20 of 30 mutants in the draw over all modules (85% needed) and
left three survivors in the draw over control logic. Each survivor got a test
written from the specification, and none of the design changed.

Table 1 lists the survivors and the tests that now catch them.

.. list-table:: Table 1. Survivors and the tests that answer them
   :header-rows: 1
   :widths: 10 44 46

   * - Mutant
     - Change
     - Test that now fails on it
   * - 0, 21
     - one context's expect bit set by other contexts' COMMANDs
     - contexts: statuses and grants swept over the other 255 contexts, STRAY read
   * - 1
     - one context's sent flag cleared by another context's event
     - contexts: all 256 contexts taken and answered in three rounds, ENGINE read
   * - 24
     - one context's stamped flag not cleared when it is taken again
     - contexts: the first DATA after reuse must carry a stamp
   * - 25, 29
     - one context's stamped bit set by another context's stamp
     - contexts: OUTSTANDING read after each round
   * - 7
     - one login entry's match inverted
     - registers: all 32 entries used, with near misses in port, S_ID and D_ID
   * - control 91
     - a volume-table access issued in a lookup's cycle
     - registers: table writes colliding with lookups, then read back
   * - control 93
     - a framer flag lost by a stuck reset
     - contexts: transfer-readies backed up behind short data frames

The sign-off run SO1 then passed the mutant check in both draws, with four
survivors. Mutant 4 lets CRC_ERRORS saturate at 0xFFF7 instead of 0xFFFF. The
errors run now ends with short frames that carry the MAC's error flag until the
counter stands four past its limit (142,114 cycles in all, 7 s), and it fails on
that mutant with ``read 0304 gave ... 0000fff7, expected ... 0000ffff``. In
run SO3 the sign-off's draw caught 28 of 30 mutants over all modules and 19 of
20 over control logic, with mutants 8, 30 and control 100 left.

The exact change of each survivor was read from the sign-off's mutant list
(``mutants/mutants.csv`` of its run) and from the mutated netlist beside it.
Two of them are not the changes that an earlier reading took them for.
Mutant 30 holds the data input of the ingress's ``cmd_last_q`` at 1 and leaves
its enable alone, and control 100 holds the enable of ``vol_login_q`` alone,
so ``spl_vol_index`` is never changed. The module-level comparisons recorded
earlier had modelled the enable of line 208 and both registers of line 608,
and their findings do not apply to these mutants. Table 2 lists the three
changes and what now answers each.

.. list-table:: Table 2. Survivors of SO3
   :header-rows: 1
   :widths: 10 34 22 34

   * - Mutant
     - Change, as RTL
     - Answer
     - Result
   * - 8
     - ``bank_write[2] <= ing_valid`` (``wae_staging.sv`` line 233), so
       every write also writes bank 2
     - testbench, with the staging SRAM model made stricter
     - all 12 runs fail
   * - 30
     - ``cmd_last_q <= 1'b1`` in place of ``mac_rx_tlast``
       (``wae_ingress.sv`` line 210)
     - formal check under the tkeep rule
     - proved (abc pdr, 89 s), and fails at step 10 without the rule
   * - control 100
     - ``vol_login_q <= v2_login_q`` in every cycle
       (``wae_splitter.sv`` line 610)
     - formal check
     - proved (abc pdr, 6 s)

Mutant 8 writes bank 2 only in a cycle in which bank 2 is enabled for a
read, so its extra write lands on the row being read. The ring writes that
row again before it reads it, and the kit's SRAM model returns the old word
on a write, so no bench run could see the mutant. The bench's model of the
256x128 macro now reads out an unknown word on a write, as a single-port
SRAM may. The ring never takes a bank's output from a write, so all 12 runs
still pass on the RTL (``make bench``, 89 s), and every run fails on the
mutant. The first miss of the traffic run with seed 1 was::

    BENCH MISS 1 at cycle 2327 (2327.0 ns): wan_tx: kind 0 message (serial 0):
      beat 2 is 00000000000000000000000000000000, expected 8ffe96f0353ed1fc90e0ea8a01000000

It came from ``BENCH_RTL=build/mutants-bench/8/rtl
BENCH_BUILD=build/mutants-bench/8/bench sh tb/run_bench.sh``, with the
mutant's patch from ``tests/cases`` applied to that copy.

Mutant 30 shows at the block's ports only for an FCP_CMND whose beat 3 is
not its last beat and keeps byte 8 but not byte 12. The splitter then
sees ``cmd_last`` set with three words on the beat stream and accelerates
the command, where the RTL passes it east. The interface specification
(section 1.2, Fibre Channel frames) rules such a beat out, because ``tkeep``
is ``16'hFFFF`` on every beat without ``tlast``. The formal check proves the
mutant equal to the RTL with that rule written as logic in front of the
ingress port register. Without the rule the same check fails at step 10
with ``tkeep`` ``16'h0100`` on a beat 3 without ``tlast``, which is the
difference above, so the check is seen to fail on a mutant that differs.
No bench run was added, because the reference model has no answer for a
beat that the interface forbids.

Control 100 differs only after a core reset that arrives while
``v1_valid_q`` is high. The reset clears ``v2_valid_q`` but ``v2_login_q``
still loads, so the mutant's ``vol_login_q`` then holds the new login and
the RTL's the old one. An accepted command reads ``vol_login_q`` only while
``held_ok_q`` is high, and ``held_ok_q`` rises only on a volume answer. That
answer follows a ``v2_valid_q``, which loads both alike. The formal check
proves this from the power-up reset on, with the sequencer's lookup in the
proof.

Both formal checks run with ``make mutant-formal`` on the whole block, with
the units outside each proof cut out as boxes whose outputs are free in
every cycle. This covers every behaviour of the real units. Each proof patch
in ``tests/cases`` keeps the mutant's changed register beside the RTL's and
asserts that the two agree wherever the RTL reads that register: while
``held_ok_q`` is high for ``vol_login_q`` (its two readers are taken under
``accept``, which needs ``held_ok_q``), and at a stage-1 command for the
eligibility (the only one whose eligibility reaches a decision). Because the
mutant differs from the RTL in that register alone, agreement there keeps
every other register and every output equal. The list of readers comes from
the RTL and is not checked by the tool. The units' core reset is held low
for the first two cycles and is free afterwards. With that assumption taken
out by hand, the check of control 100 fails at step 2, so its assertion is
not empty.

The equivalence tool was tried first, on each mutated RTL synthesized and
proved against the RTL with the macros compared at their pins
(``make mutant-proofs``, after an 8-cycle power-up reset). It pairs
registers by name, and a mutant whose register holds another value in a
reachable state leaves it no register relation to prove. The jobs ran with
one or two threads each and budgets of 1200 to 1800 s. Table 3 gives the
results, so ``make mutant-proofs`` fails and stays as a listed miss.

.. list-table:: Table 3. Equivalence runs (make mutant-proofs)
   :header-rows: 1
   :widths: 18 18 64

   * - Job
     - Expected
     - Result
   * - control_100
     - equivalent
     - no answer (exit 2) after 1287 s, ``vol_login_q`` named as the suspect
   * - 30_keep_rule
     - equivalent
     - no answer (exit 2) after 1094 s, ``cmd_last_q`` named as the suspect
   * - 30
     - not equivalent
     - no answer (exit 2) after 1314 s, ``cmd_last_q`` named as the suspect,
       no trace
   * - 8
     - not equivalent
     - not equivalent (exit 1), first difference at
       ``u_staging.u_bank_2.u_macro.we_in``

The sign-off's mutant check was then run alone on this RTL with the new SRAM
model (``signoff run --only mutants -j 3 --out /tmp/mutants-final
signoff/wae.toml``, 13 min 22 s). Its summary lines were::

    PASS  mutants      2 of 2 items passed, 798 s
    96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent, 4 set aside)
    95 % (at least 70), 19 of 20 caught (0 others proved equivalent)

The traffic run with seed 2 caught mutant 8. Mutants 30 and control 100 still
count as survivors there, because the sign-off's own proof does not know the
tkeep rule or the reset, and the formal checks above answer them. Mutants
14, 18, 19 and 20 were set aside by the sign-off's rule and redrawn. Table 4
compares the two runs.

.. list-table:: Table 4. Mutant check before and after
   :header-rows: 1
   :widths: 28 36 36

   * - Run
     - All modules
     - Control logic
   * - SO3
     - 28 of 30, survivors 8 and 30
     - 19 of 20, survivor 100
   * - mutants alone, this record
     - 29 of 30, survivor 30 (proved under the tkeep rule)
     - 19 of 20, survivor 100 (proved)

With the new SRAM model, all 12 runs also pass in the four-state simulator
(``tb/run_bench.sh`` with ``FOUR_STATE_SIM`` set). The whole sign-off was not
run for this record, and the formal and equivalence checks of the mutants
run outside CI.

Run SO4, from a clean checkout of commit 0cb5ace, drew the mutants afresh
and passed the mutant check with these lines::

    93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent, 4 set aside)
    95 % (at least 70), 19 of 20 caught (0 others proved equivalent)

Its survivors were mutants 22 and 30 and control 101. Two of them are
changes already answered in SO3 under other labels or numbers, as read
from the mutated netlist of that run. Table 5 lists what answers each.

.. list-table:: Table 5. Survivors of SO4
   :header-rows: 1
   :widths: 10 34 24 32

   * - Mutant
     - Change, as RTL
     - Answer
     - Result
   * - 22
     - ``abort_ctx == 8'(c)`` stuck at 1 for context 50 (the compare
       with ``6'h32`` in the mutated netlist), so any taken ABTS also sets
       context 50's aborted flag (``wae_splitter.sv`` line 199)
     - abort run, case with other writes open: an ABTS taken while every
       other context is open, each of which must then end with GOOD
     - fails with the change at context 200 (``no response for OX_ID
       01e3``), which the abort run before the case passed; all 17 runs
       pass on the RTL
   * - 30
     - ``cmd_last_q <= 1'b1`` in place of ``mac_rx_tlast``
       (``wae_ingress.sv`` line 210), the change of SO3's mutant 30
     - formal job ``30_keep_rule``
     - proved (abc pdr, 178 s), and job ``30`` fails at step 10
       without the tkeep rule
   * - control 101
     - ``vol_login_q <= v2_login_q`` in every cycle
       (``wae_splitter.sv`` line 648), the change of SO3's control 100
     - formal job ``control_100``
     - proved (abc pdr, 7 s), and job ``control_100_no_reset`` fails
       at step 2

The mutant list places mutant 30 on the ``if`` of line 208, with
``mac_rx_tlast`` stuck at 1. In the mutated netlist the forced net
(``mac_rx_tlast | on[30]``) feeds only the data input of the enable
multiplexer of ``cmd_last_q``, and the enable still takes the port's
``mac_rx_tlast``. The mutant therefore differs at the ports only for a beat
3 without ``tlast`` whose ``tkeep`` is not ``16'hFFFF``, which the
interface specification (section 1.2) forbids. The failure of job ``30``
shows that beat, with ``tkeep`` ``16'h0100``. No sequence of
legal frames shows the mutant, so no bench case was added.

The label can also be read as a change of the enable, in which
``cmd_last_q`` loads ``mac_rx_tlast`` at every beat 2. After a three-beat
frame, a longer frame then shows ``ing_cmd_last`` low between its beats 2
and 3. The splitter reads ``ing_cmd_last`` only with ``ing_cmd_valid``,
which is low in that cycle, and job ``30_enable`` proves this reading
equivalent with no input rule (abc pdr, 293 s). Its assertion is that of
job ``30``, which fails on a mutant that differs.

Control 101 forces the enable of ``vol_login_q`` alone
(``v2_valid_q | on[101]``). The host abort moved that register by 38 lines
and added no reader of it, and its proof holds on this RTL. The job
``control_100_no_reset`` takes the power-up reset out of that proof and
replaces the hand edit described above.

The patches in ``tests/cases`` were refreshed against this RTL before the
run. The ingress hunk of ``proof_mutant_30`` had applied with fuzz 50 lines
early, among the declarations, and the control-100 patches 38 lines late.
Each now applies with no offset and adds the same logic. The command
``make -j 3 mutant-formal`` took 5 min 2 s and ended with::

    pass  control_100           PASS, expected PASS
    pass  control_100_no_reset  FAIL, expected FAIL
          failed assertion ... wae_splitter.sv:675.7-675.46 step 2
    pass  30_keep_rule          PASS, expected PASS
    pass  30                    FAIL, expected FAIL
          failed assertion ... wae_splitter.sv:518.7-518.52 step 10
    pass  30_enable             PASS, expected PASS

Table 6 gives the formal checks on both RTL versions.

.. list-table:: Table 6. Formal checks, SO3's RTL against SO4's
   :header-rows: 1
   :widths: 28 36 36

   * - Job
     - SO3 (before the host abort)
     - SO4 (commit 0cb5ace)
   * - control_100
     - proved, 6 s
     - proved, 7 s
   * - control_100_no_reset
     - fails at step 2, by hand
     - fails at step 2
   * - 30_keep_rule
     - proved, 89 s
     - proved, 178 s
   * - 30
     - fails at step 10
     - fails at step 10
   * - 30_enable
     - not run
     - proved, 293 s

Tables 2 to 4 stand for SO3's draw and the RTL before the host abort. The
jobs keep SO3's numbers, so job ``control_100`` now also answers control
101. The equivalence runs of Table 3 and the sign-off's mutant check were
not run again on this RTL, so ``make mutant-proofs`` stays a listed miss.
The readers that each proof patch checks were taken from the RTL, and the
tool does not confirm that list.
