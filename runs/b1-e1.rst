======================================
B1 and E1: testbench and equivalence
======================================

B1 is ``signoff run --only lock,design,bench,coverage,mutants`` on the RTL of
commit 4cb65cc with the testbench of commit 5a94cb4. Every one of the ten
runs passed, and the coverage of lines and branches passed its bar:

::

    PASS  bench        14 of 14 items passed
    PASS  coverage     3 of 3 items passed
    FAIL  mutants      1 of 2 items passed
            fail all: 76.667 % (at least 85), 23 of 30 caught (1 others proved equivalent)
    figures: bench_entries_per_kcycle=347 bench_db_to_ar_cycles=11
             bench_same_function_grant_cycles=2 bench_bist_macros_passed=31

The control-logic draw met its bar. The seven survivors of the draw over
all modules sit in a completion-post fill skip (cpl_post), a counter
saturation compare (core_regs), the reset of a credit-ready flag (sq_ctx),
one pending-vector bit (pending), a clock-gate test enable, and two collar
compare enables. Each needs a bench check that sees it, and the item stands
in the pending list until then. Bench and coverage took about 40 minutes and
the mutants about 53 on a loaded machine.

E1 is the equivalence of netlists with the RTL. The synthesized netlist of
commit 4cb65cc and a routed netlist with stitched scan chains (synthesized
from commit 5a94cb4) were both proved equal to the reference of the RTL,
register by register, in 66 and 22 seconds. The proof had not closed before
because the kit's flops have only an inverted output, so every netlist
register holds the complement of its RTL register; the checker's copies of
the libraries now state the stored value, and no pin's function changes.
Scan outputs come off both designs, lockup latches are taken as buffers and
scan_en is held at 0. A netlist with one AND gate changed to OR, and one
with an output inverter changed to a buffer, both failed. Glitches, clock
crossings and the scan path are not compared.
