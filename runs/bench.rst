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

Run B3: ``make bench`` and ``signoff run signoff/rmt.toml --only bench -j 4``
on commit 18c6003 with the testbench changes below, which add
``test=reset_cases`` and start ``test=reset_random`` from the simulator's random
initial values (``+verilator+rand+reset+2 +verilator+seed+3``). The sign-off
bench check passed all eleven runs (15 of 15 items, 545 s with the Verilator
build, 4.1 s of simulation). ``make bench`` passed its ten runs.

Before the change the reset rules of the specification were tested as follows,
and each gap was closed by a group of directed cases in ``test=reset_cases``.

.. list-table::
   :header-rows: 1
   :widths: 22 42 36

   * - Rule
     - Before
     - Added
   * - Each reset alone in mid-traffic
     - ``test=core_reset`` resets with checks in flight and, separately, in
       mid-reassignment. ``test=apb_reset`` resets during one APB transfer
       with no core traffic.
     - ``traffic``: each reset alone with checks in flight, a reassignment in
       its passes and an APB write, all at once.
   * - Access in the first cycle after each reset
     - Checks offered from the release of ``rst_n``, and a read set up once
       both synchronizer models showed the reset over.
     - ``release``: an APB write set up in the cycle in which each pin rises
       and in each of the three cycles after it.
   * - Minimum length, alone and together
     - Pulses of 20.05 to 23.05 ns, never exactly 20 ns.
     - ``minimum``: 20 ns at five fall times, alone, together and 9.3 ns
       apart. Every new case holds its pins for 20 ns.
   * - Random start state
     - Random initial values only in the sign-off's gate-level runs.
     - ``test=reset_random`` at RTL from random initial values.
   * - Each cycle of an APB transfer
     - The pin falls once in each ``pclk`` cycle, at offsets 5.1 ns apart.
       The core side's part of the handshake lasts about four ``clk`` cycles
       inside one ``pclk`` cycle, and its ``clk`` cycles were not swept.
     - ``transfer``: ``rst_n`` at each of the 23 ``clk`` edges from setup
       to completion, ``presetn`` alone and both pins at each ``pclk`` edge.
       The run fails if an edge is missed.

.. list-table:: Runs of B3 (sign-off build)
   :header-rows: 1
   :widths: 46 18 18 18

   * - Run
     - Simulated
     - Wall
     - Result
   * - ``test=workload``
     - 3 us
     - 0.32 s
     - pass
   * - ``test=random`` seed 1
     - 4 us
     - 0.43 s
     - pass
   * - ``test=random`` seed 2
     - 4 us
     - 0.75 s
     - pass
   * - ``test=ecc``
     - 27 us
     - 0.79 s
     - pass
   * - ``test=reassign``
     - 20 us
     - 0.63 s
     - pass
   * - ``test=fills``
     - 3 us
     - 0.08 s
     - pass
   * - ``test=core_reset``
     - 5 us
     - 0.12 s
     - pass
   * - ``test=apb_reset``
     - 6 us
     - 0.12 s
     - pass
   * - ``test=reset_random`` seed 3, random initial values
     - 4 us
     - 0.21 s
     - pass
   * - ``test=reset_cases``
     - 25 us
     - 0.53 s
     - pass
   * - ``test=backpressure``
     - 2 us
     - 0.08 s
     - pass

The new run prints one line per case and a summary:

::

   transfer without a reset: 23 clk edges, 4 pclk edges from setup to completion
   reset case 5: release core fall -27500 ps length 20000 ps skew 0 ps checks: clk cycle -27, pclk cycle -99, write done 1 slverr 1, then 00000000
   reset case 6: release core fall -32500 ps length 20000 ps skew 0 ps checks: clk cycle -33, pclk cycle -99, write done 1 slverr 0, then 5a3af9f9
   reset case 41: transfer core fall 3556 ps length 20000 ps skew 0 ps quiet: clk cycle 8, pclk cycle -99, write done 1 slverr 1, then 00000000
   reset case 42: transfer core fall 4445 ps length 20000 ps skew 0 ps quiet: clk cycle 9, pclk cycle -99, write done 1 slverr 0, then 00000000
   reset cases: 71 run, core resets at clk edges 0 to 23 and APB resets at pclk edges 1 to 4 of a transfer
   checks accepted 4247, verdicts 4010 (allowed 3021, denied 330, missed 659), misses 272, fills 272

All outcomes agree with the interface specification. A write set up in the
cycle of the ``rst_n`` rise or the cycle after completes with ``apb_slverr``
and leaves ``INJ_MASK_LO`` at zero, and one set up later completes normally and
lands. A core reset that takes effect up to ``clk`` edge 8 of a write gives
``apb_slverr``, and a later one lets the write complete, after which the
register is back at zero. A write set up in the cycle of the ``presetn`` rise is
not started by the requester, which is in that reset, and one set up in any of
the three cycles after it completes normally. ``test=reset_random`` gives the
same counts from random initial values as from zeros, since every flop and
table word is reset or initialized before the first check. The value -99 marks
a clock whose reset the case does not pulse.

Each new check was seen to fail once. With a case file given by ``+cases=``
without the ``rst_n`` case at 889 ps, the run failed with "no core reset took
effect at clk edge 5 of an APB transfer"; without one ``presetn`` and one
paired case it failed at ``pclk`` edges 4 and 2. A line holding ``rst_n`` for
19 ns failed as not understood, and a missing and an empty file failed to open
or gave no cases. In scratch copies of the testbench, each of the other checks
had its expectation inverted under a plusarg of its own, and each failed, the
first messages being:

::

   reset case 0 (traffic, core at 6300 ps): write set up while the APB side saw the core in reset completed without slverr
   reset case 4 (release, core at -22500 ps): write set up while the APB side saw the core in reset did not complete
   reset case 0 (traffic, core at 6300 ps): write abandoned without an APB reset
   reset case 9 (release, apb at -27500 ps): slverr without a core reset
   reset case 0 (traffic, core at 6300 ps): read in the first cycle after the reset done 1 slverr 0
   reset case 0 (traffic, core at 6300 ps): INJ_MASK_LO 00000000 after the reset, expected ffffffff
   reset case 9 (release, apb at -27500 ps): write completed but INJ_MASK_LO holds 5a35f6f6
   reset case 2 (traffic, apb at 6300 ps): INJ_MASK_LO 5a3efdfd, neither a5c10202 nor 5a3efdfd
   reset case 0 (traffic, core at 6300 ps): the core reset did not take effect
   reset case 2 (traffic, apb at 6300 ps): the APB reset did not take effect
   reset case 0 (traffic, core at 6300 ps): the reassignment did not start its passes

Not run with this change: the sign-off's gate-level runs, mutants and
coverage. At RTL the new run simulates 25 us, close to ``test=ecc``, so each
gate-level start should take about 6 s at the speed of the last gate-level
runs. ``scripts/bench.sh`` keeps its own list of runs, so ``make bench`` does
not run ``test=reset_cases`` and runs ``test=reset_random`` from zeros. Both
were run by hand with the binary that ``make bench`` built, and passed.

Run M6: ``signoff run signoff/rmt.toml --only lock,design,bench,mutants,coverage
-j 8`` on commit 80626f6, whose testbench (commit db99950) answers mutants 6
and 22 of the repaired RTL and covers the review rows RA1 to RA3. It passed:
bench 15 of 15 items, 4 checks per cycle, verdicts within 6 cycles, coverage
99.8% of lines and 99.7% of branches, and 29 of 30 mutants over all modules
and 19 of 20 in control logic (two proved equivalent and replaced), in 1643 s.

The cases added to ``test=reassign`` and ``test=apb_reset``:

.. list-table::
   :header-rows: 1
   :widths: 25 45 30

   * - Case
     - What it does
     - Seen to fail on
   * - busy across a joined pass
     - nine reassignments, each held by an uncommitted write, with an old-key
       fill timed from 1 to 9 edges after the ``STATUS`` read starts, so
       that the core samples ``STATUS`` on each cycle around the start of
       the pass that the join adds
     - mutant 6: "STATUS 00000001 shows no command in progress"
   * - response edge
     - port 0 checks the page every cycle under the old and the new key across
       a reassignment, one page in each slice; the check taken at the response
       edge must see the new owner
     - mutant 22: check of page 001305a5 at that edge got deny/1, needs
       allow/0
   * - joins across the final write
     - fills of a page without sharers accepted from 4 edges before the
       command's edge up to it, some behind 1 to 3 fills of another page of the
       slice (20 points); the joining cluster must be flushed before the
       response and served by the next reassignment. Five points give the
       review's case RA2, in which the join cancels the first final write
     - a copy whose final write ignores pending joins: "cluster never
       flushed" at those five points
   * - joined sharers
     - a fill of the new owner with sharers 1 and 5 accepted 0 to 6 edges
       before the command (leads 0 and 1 must join, the others either join or
       are dropped and counted); a joined cluster must get a pass in the next
       reassignment, a dropped fill none
     - an owner register that keeps the walker's joins only: "second
       reassignment ... made 0 passes to cluster 1 and 0 to cluster 5"
   * - refused transfer at an APB reset
     - ``rst_n`` low, a read or a write set up from R-3 to R, with ``presetn``
       falling at three phases of ``pclk`` (24 cases); a completion carries
       ``apb_slverr`` and zero data, both held at R+1, and an abandoned
       transfer completes with ``apb_slverr`` after the reset
     - ``slverr_q`` and ``rdata_q`` cleared by the reset's early term:
       "... at R+1 after 1 and 00000000 at R, both must be held"

Each break named in the last column was made in a scratch copy of the RTL
outside the repository. On the RTL, fills of the new owner accepted 0 to 4
edges before the command joined and those 5 and 6 edges before were dropped,
which showed that a walker could give access after the handshake on a dropped
fill (review row RA4; the walker's rule now asks for a fill accepted after the
handshake's edge).

The two survivors are listed in ``signoff/pending`` with their causes: 13
changes only when a register loads within a cycle, and 100 guards against a
join in a cycle that the engine's states never give one. For 100, a monitored
copy of all eleven bench runs saw 31 join cycles and 198 decision cycles of
the final write, none together. Neither cause is proved. The gate-level runs
of the new cases were not run here; they belong to the full sign-off.

The bench's first-cycle check of ``apb_rdata`` at an APB reset still accepts
zero as well as the held value, where the interface specification holds both
outputs at R+1. The refused-transfer case checks the held values for its own
transfers. A stricter monitor failed in ``test=core_reset`` in test mode, where
the specification lets the outputs clear at the first edge with the pin low,
and was not kept. A form for functional mode alone was not run.

After run L7 of release 1.4, the two busy-sweep loops of ``test=reassign``
share one task for the timed ``STATUS`` read across a fill. ``make bench`` on
that testbench passed all eleven runs, with the ``test=reassign`` output the
same line for line as before; the mutant check was not run again on it.
