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

Three survivors remain, and the bars allow for them. Mutant 8 writes bank 2 on
every write, but the extra write lands only on the row being read, which the
macro model returns before writing, and that row is rewritten before it is read
again. Mutants 30 and control 100 load a register on more cycles than the RTL
does. A reading of the RTL found the value the same at every later use, and the
comparisons below show that this does not hold at the units' ports for
mutant 30.

Module-level formal comparisons of mutants 30 and control 100 against the RTL
were then run with the open formal tools (property-directed reachability on a
miter of the unit and its mutated copy, four-valued, with every trace replayed
on the full unit), outside the project's checks. Their scripts were not
committed, so the results below cannot be reproduced from the checkout and are
not part of sign-off. Neither mutant is equivalent at its unit's ports.

- Mutant 30 differs without any reset after the first cycle. After a
  three-beat frame, a frame of four or more beats loads ``cmd_last_q`` and
  ``cmd_full_q`` at its beat 2, so ``ing_cmd_last`` is 0 instead of 1 in the
  cycle between beat 2 and beat 3. Whether the splitter reads it in that cycle
  was not shown, so this mutant still needs a test at the block's ports or a
  proof over the ingress and splitter together.
- Control 100 differs only when a core reset is asserted one cycle after a
  command's second header record (``spl_vol_index`` 0x180 instead of 0x000 in
  reset). With the reset held high after the first cycle, the comparison
  proved the mutant equivalent at the splitter's ports in four-valued terms.

Outside the checkout as well, the comparison was seen to fail on a mutant that is known to differ
(CRC_ERRORS saturating at 0xFFF7, undecided after 180 s), and to prove an
unchanged copy of each unit equal to itself.
