Testbench and mutants
=====================

Run B1: ``signoff run signoff/rmt.toml --only lock,design,bench`` on commit
5598eea. Lock, design and all ten bench runs passed (190 s with the Verilator
build).

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 12 s
   PASS  bench        14 of 14 items passed, 190 s
   figures: bench_checks_per_cycle=4 bench_verdict_cycles=6

Run M1: ``signoff run signoff/rmt.toml --only mutants -j 4`` on the same
commit. The check passed (419 s), with 26 of 30 mutants caught over all
modules and 17 of 20 in control logic. Each survivor and what was done about
it:

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - Mutant
     - Change
     - Finding
   * - 2
     - reset value of ``apb_rdata`` bit 7 inverted
     - The interface defined ``apb_rdata`` only at a completed read, so no
       test could see it. The interface now states the value held between
       transfers, and the bench checks it in every cycle. Caught in M2.
   * - 5
     - engine busy flag compared against the wrong state code
     - The bench read ``STATUS`` only at rest. It now reads the busy flag and
       the engine state during reassignments, with a sweep that samples the
       one-cycle purge-load state. Caught in M2.
   * - 13
     - clock of the read-modify-write bank's gate inverted
     - Not observable in a zero-delay simulation: the bank loads half a cycle
       early, and nothing reads it before the next rising edge. Left as a
       survivor; gate-level timing covers the gate.
   * - 26, 100
     - joined flag of a fill lost on its way into slice 3
     - A joined fill could reach the table after the release only if it
       stayed queued for a whole pass (about 200 cycles), while a slice
       takes a queued fill within about 10 cycles. No input sequence reaches
       it in the RTL as built; the message model shows the hazard when the
       queue can stall. Left as survivors.
   * - 94
     - an uncorrectable way taken as empty when a victim is chosen
     - The drawn fault is way 3's bit in slice 1, so only an uncorrectable
       way 3 whose state reads invalid counts as empty. The victim changes
       only in a set with no invalid way and another uncorrectable way below
       way 3, and no earlier case built such a set. The ``ecc`` test now fills
       a set of every slice with clean pages in ways 0 and 2, a double error
       in way 1 and a double error that inverts bit 54 in way 3. The next
       install must take way 1, after which ``ECC_LAST`` must name way 3, and
       the install after that must take way 3. Caught in M5.
   * - 99
     - a join in the decision cycle no longer cancels the final write
     - Equivalent in this design: walker joins stop once the final write is
       requested, and a slice runs one read-modify-write at a time, so no
       join can arrive between the request and the decision. Left as a
       survivor.

Run M2: the same check after the bench gained the three checks above
(``-j 4``, 482 s). It caught 28 of 30 mutants over all modules and 17 of 20 in
control logic; two were proved equivalent and replaced. The survivors are 13,
26, 94, 99 and 100, for the reasons in the table. Each new check was seen to
fail once with its expected value changed in a scratch copy.

Run M3: ``signoff run signoff/rmt.toml --only lock,design,bench,mutants,coverage
-j 7`` after the register arrays were packed (commit 0430350). Packing the
arrays changed the drawn mutants. The first draw on that RTL left mutant 22
alive: bit 55 of way 1's E3 word in slice 0 stuck at 0 where ``way_bad`` is
formed, so that a word in state 10 or 11 with a clean code would count as
valid. No bench run stored such a word. The ``ecc`` test now injects masks
that flip data bit 55 (state 11), or bits 55 and 54 (state 10), together with
the check bits of their columns, so that the stored word has a zero syndrome.
Each way of a fresh set in every slice, way 1 of slice 0 included, takes such
a word by the victim order. The page of that word must miss, every read of the
set must count as uncorrectable with syndrome 00 in ``ECC_LAST``, the word
must stay while an invalid way is left and be the victim in a full set, and
the engine's read of the set must answer status 01. With bit 55 stuck at 0 in
every way of a scratch copy of the RTL, the ``ecc`` run failed 52 checks, the
first being "state 11 codeword in slice 0 way 1: check of the page held in
the word: page 0030334c last verdict allow/0, the case needs miss/0"; with only
mutant 22's bit stuck it failed 15. M3 then caught 28 of 30 mutants over all
modules and 18 of 20 in control logic (two proved equivalent and replaced),
with coverage at 99.8% of lines and 99.7% of branches (766 s). The survivors
are 13, 26, 94 and 99, for the reasons in the table.

Run M4: the same command on the frozen RTL of commit 4fdcd12, whose two loops
were rewritten for Icarus. It passed with 28 of 30 mutants over all modules
and 18 of 20 in control logic (one and two proved equivalent and replaced),
and coverage at 99.8% of lines and 99.7% of branches (798 s). The survivors
are 13, 25, 94 and 99; survivor 25 is the fault that the earlier draws
numbered 26 (``fill_joined`` stuck at 0 on its way into slice 3).

One finding of the new APB check: in the one ``pclk`` cycle after ``presetn``
takes effect, ``apb_rdata`` can still show the data of a read that the reset
cut off. The interface defines the completion outputs only from the third edge
after the pin falls, so the bench allows that cycle.

Run V1: ``signoff run signoff/rmt.toml --only coverage -j 3`` on commit
b8c3790 passed with 99.8% of lines and 99.7% of branches (314 s). Coverage is part
of CI since commit 318f4eb. A clean clone of that commit ran ``.ci/run`` with
an empty ``HOME`` in 20.3 minutes, with every step passing; the lock check had nothing to compare at that
clone's location.

Run M5: ``signoff run signoff/rmt.toml --only mutants -j 3`` on commit 64cb867
with the case of two uncorrectable ways added to the ``ecc`` test. Mutant 94
failed that run at the check after the first install:

::

   BENCH FAIL: edge 27302, 24298.837 ns: two uncorrectable words in slice 1:
   ECC_LAST 0031b757 after the install, expected way 3 of set 221 to be left

``ECC_LAST`` names way 1 there, because the mutant wrote the page over the
word in way 3. The same failure was seen beforehand in a scratch copy of the
RTL with the fault forced in slice 1 way 3 alone. With line 505 stuck for
every way of every slice, the ``ecc`` run failed 40 checks. On the unchanged
RTL all ten bench runs of ``make bench`` passed, the ``ecc`` run in 0.75 s.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - M4
     - M5
   * - Caught over all modules
     - 28 of 30
     - 28 of 30
   * - Caught in control logic
     - 18 of 20
     - 19 of 20
   * - Survivors
     - 13, 25, 94, 99
     - 13, 25, 99

M5 took 1236 s. Coverage and the sign-off bench check were not run again
with the new case.

Run B2: ``make bench`` on the testbench of commit f9330ae, which adds a
latency table to the ``workload`` test. All ten runs passed. The run now
prints the worst uncontended latency of every port and slice pair, in edges
from acceptance to verdict, with the number of uncontended checks behind it.
It fails when a pair has no uncontended check in the measured window or is
over the bound of 8. The existing check of each verdict against the bound is
kept. The sign-off's gate-level runs of ``workload`` print the same lines, but
they were not run with this change.

::

   LATENCY port 0 slice 0 worst 6 checks 512
   LATENCY port 0 slice 1 worst 6 checks 575
   ...
   LATENCY port 3 slice 3 worst 6 checks 512
   FIGURE checks_per_cycle 4.0000
   FIGURE verdict_cycles 6
   workload: 8800 checks over 2200 cycles, 8828 uncontended, 0 of them slower than 6 edges

.. list-table:: Worst uncontended latency in edges (uncontended checks)
   :header-rows: 1

   * - Port
     - Slice 0
     - Slice 1
     - Slice 2
     - Slice 3
   * - 0
     - 6 (512)
     - 6 (575)
     - 6 (608)
     - 6 (512)
   * - 1
     - 6 (512)
     - 6 (512)
     - 6 (575)
     - 6 (608)
   * - 2
     - 6 (608)
     - 6 (512)
     - 6 (512)
     - 6 (575)
   * - 3
     - 6 (575)
     - 6 (608)
     - 6 (512)
     - 6 (512)

No stimulus change was needed. The workload moves all four ports to the next
slice together every 128 cycles, so the ports never share a slice and each
pair is met for at least four periods of the window. The 28 checks beyond the
8800 of the window were in flight when it opened.

The new check was seen to fail in scratch copies of the testbench. With the
uncontended checks of port 2 to slice 1 left out, the run failed once:

::

   LATENCY port 2 slice 1 worst 0 checks 0
   BENCH FAIL: edge 3409, 3033.565 ns: workload: no uncontended check from port 2 to slice 1

With the bound of the table alone set to 5, all 16 pairs failed (the message
still names the bound of 8, since only the comparison was changed):

::

   LATENCY port 0 slice 0 worst 6 checks 512
   BENCH FAIL: edge 3409, 3033.565 ns: workload: worst uncontended latency 6 from port 0 to slice 0, the bound is 8

With the bound of both checks set to 5, every uncontended verdict also failed
the existing check (9618 failures, the first being "uncontended verdict
latency 6 on port 0, slice 0 (accepted at 322)").
