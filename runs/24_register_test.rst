==================================================================
Run 24: the register storage test, and a make signoff of ed0aa96
==================================================================

The fault
=========

A write to TILE_HEIGHT with ``wstrb[0]`` that stores write bits 6:0 and a 0 in bit 7
(``tests/faults/height_write_bit7.patch``, one line of ``rtl/wse_axil_regs.sv``) stores any height whose bit 7 is
set 128 rows lower. The top-level bench, which is locked, does not show it: no test uses a height of 128 rows or
more, and its byte-strobe case writes each byte of a register alone and then clears bytes 0 and 2 before its one
read. ``signoff run --only faults`` in a clone of 1a10838, with the fault entered as ``fails = "bench"``, ended
FAIL: "no item of bench went from pass to fail" (``runs/24_function.txt``).

The test
========

``tests/regs/wse_regs_tb.sv`` drives ``wse_engine`` at its ports only, from the interface document, sections
Registers and Register port timing. After both resets it reads ID and the reset value of every register. For each
writable register (TILE_HEIGHT, ACTIVE_S, COEF0 to COEF4) it writes a walking one and a walking zero over all 32
data bits with all strobes on, then a pattern and its complement one byte at a time, and at the end 336 random
words under random strobes to random registers. Each write is read back at ``s_axil_rdata`` at once and held to a
model of the writable bits; after each section every register is read again, so a write that reaches the wrong
register is seen too. It writes no START. One run is 854 writes and 967 reads, about 6 us of simulated time.

It runs in two places:

* ``make -C tests/regs test``, part of ``make test`` and so of CI: Verilator with a random start of every flop and
  memory, seeds 1 and 2.
* The sign-off run, as an ``[[extra_bench]]`` of ``signoff/wse_engine.toml`` (``+seed=1``). It counts for coverage
  and mutants, and not at a release. The sign-off command does not count an extra bench in its check bench, so
  the fault is entered with the register storage test as its command: ``command = "make -C tests/regs test"``,
  ``says = "TILE_HEIGHT read"``.

Results
=======

* On the RTL: both seeds pass, 0 errors.
* With the fault: the first error is at cycle 79, "TILE_HEIGHT read 0000ff7e after writing fffffffe with strobes
  1111, expected 0000fffe", and the run ends BENCH FAIL.
* ``signoff run --only lock,design,bench,coverage,mutants,faults`` in the project checkout: all six PASS; faults 5
  of 5, height_write_bit7 "the command exited with 2 and printed 'TILE_HEIGHT read'".
* ``.ci/run`` in a clean clone of ed0aa96 with an empty HOME: passed in 1,329 s. Its function checks: design,
  bench, coverage, mutants and faults PASS (lock not applicable in the clone); lines, branches and both mutant
  draws 100.0%, which the notes say the top-level bench reaches alone.

The make signoff of ed0aa96
===========================

``make signoff`` in a clean clone of ed0aa96, 8 threads, was started at 21:27 UTC and stopped by hand after 60
minutes, in the tree step. Synthesis to the end of placement took 28 minutes and the tree step had passed 32
minutes, where run 23 took 11.0 minutes for the whole tree step and 77.0 for the flow to GDS. At that pace (the
tree step alone more than 2.9 times run 23's) the recipe, 163.5 minutes in run 23, would have needed more than the
four hours that the session had left, so it was stopped and no figure was taken from it.

``.ci/run`` took 1,329 s on this machine, over the aim of about 20 minutes; on eed3d5b it took 577 s.
``git diff 1b77878 ed0aa96`` touches only the README, documents, run records, tests and the sign-off
configuration, no file that the flow reads; runs 22 to 23 repeated the flow exactly at 8 threads, so run 23's
layout is expected to be what ed0aa96 builds. That is an inference, not a run: the checks that need a build
(gatesim, with the new extra bench, on the synthesised and final netlists, and every layout and timing check)
were not run at ed0aa96.
