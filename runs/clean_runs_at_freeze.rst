Clean runs at freeze
====================

Runs S6, S7 and S8 each started from a fresh clone of one commit, with
``build/`` empty, and ran ``make signoff`` pinned to a fixed set of cores:
S6 at commit 64cb867 (8 threads), S7 at commit 1e1ab6e (7 threads) and S8 at
commit a0f9efa (8 threads). The clones lay outside the project's usual
folder, so the ``lock`` check found no lock there and reported itself not
applicable; ``make ci`` runs it. Each run's ``record`` check compared its
figures with the ``runs/signoff.csv`` of run S5. S8 was then signed again in
its own folder with ``SIGNOFF_FLAGS=--record``, which wrote the present
``runs/signoff.csv``.

Run S6
------

S6 synthesized the frozen RTL to 58,429 cells and reached detailed routing
with +14.1 ps of setup and +14.4 ps of hold at global route. Routed, the
flow's extraction read -8.96 ps and -1.53 ps. The split stage stopped in the
router's incremental pass::

   [ERROR DRT-1231] Pin g_slice\[1\].u_slice/e3_op\[0\]$_SDFF_PP0_/SE does not have access point

It was the same fault as in run S4, again on the scan-enable pin of an
SDFHx1, on a net that the stage had not touched. The router raises DRT-1231
when a routing window holds part of a pin but none of its access points, and
it finds the pins of untouched nets through their existing wires. The pin of
S4 runs 1.0 um on M2 across the cell. ``flow/split.sh`` ran the stage again
with the pin's net routed again too, and S6 was stopped there to free its
cores for S7 and S8. It ran no sign-off.

Its tree was used for three trials of the tree stage on the same placement:

.. list-table::
   :header-rows: 1

   * - Tree stage
     - Skew SS / FF after repair
     - Setup after repair
     - Hold after repair
   * - as in commit 64cb867
     - 102.5 / 75.7 ps
     - +2.5 ps
     - +11.5 ps
   * - leaves centred (commit 558dec3)
     - 102.5 / 75.7 ps
     - +2.5 ps
     - +5.0 ps
   * - leaves centred, late upper nets cut in two
     - 98.3 / 67.9 ps
     - -18.3 ps
     - +5.0 ps

The third changed which leaves the port step lifted: a level-3 net took nine
leaves, and the engine's ``blk_set`` was launched 35 ps later into the E1
write enables of slices 2 and 3. It was left out.

Run S7
------

Commit 241061d maps the ECC encoders and decoders before the main ABC pass,
which left the parity trees as written. Synthesis gave 58,484 cells, and the
``rtl`` check left 4 compare points undecided instead of 1,073. The tree stage
centred 55 leaf buffers and found no register on a branch net, and its
repair read -30.1 ps on the engine's ``blk_set`` through the walker interface
to the E1 write enables of slice 2. Those registers shared leaves that the
port step had lifted twice, so they were captured 41 ps before the launch.
Global route read +9.5 ps and +14.6 ps after repair, and detailed routing
-11.4 ps (one port-to-scoreboard endpoint) and -1.0 ps. The split stage cut
four data nets, moved no register and did not meet DRT-1231. The swap stage
made 9 cells faster and 5 slower, for +10.5 ps and +3.5 ps.

Sign-off passed every check except ``record``::

   FAIL  record       16 of 17 items passed, 0 s
           fail excepted_endpoints: 5400, recorded as 5402 (within 0.02)
   SIGNOFF FAIL rmt (not signed off): 27 passed; failed: record; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The project's own scripts passed on it. S7's bench did not yet hold the case
for mutant 94.

Run S8
------

S8 adds the bench case for mutant 94 and the port step's copies (commit
c4362ed): 34 late port leaves that also clocked other registers gave their
port registers a copy of the leaf buffer, so the tree's repair read -27.0 ps
instead of -30.1 ps on the same path. Global route read +6.2 ps and +8.2 ps.
Detailed routing read -43.5 ps on 37 port-to-scoreboard endpoints and -7.6 ps
on four engine-to-E1 endpoints, with hold at +3.8 ps. The split stage cut
three data nets and changed no clock pin. The swap stage made 143 cells
faster and one slower, for +6.3 ps of setup and +3.7 ps of hold on the final
extraction. Its own report after the last swap read -927.6 ps, which a fresh
read of the same database and parasitics does not repeat (+6.3 ps).

Sign-off passed every check except ``record`` again (the same 5,400 excepted
endpoints against S5's 5,402). ``make signoff SIGNOFF_FLAGS=--record
THREADS=14`` in the same folder rebuilt no stage, compared the lock, and
ended::

   PASS  slack        36 of 36 items passed, 598 s
   PASS  clocks       16 of 16 items passed, 1081 s
   PASS  rtl          7 of 7 items passed, 939 s
           note: not a full proof: 4 of 28662 compare points rest on 20000 random cycles
   PASS  mutants      2 of 2 items passed, 1030 s
   SIGNOFF PASS rmt: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup is +8.5 ps (``blk_set`` of the engine to an E1 write enable of slice 3)
and hold +3.7 ps at FF (an E3 way word of slice 2 to its error flag). The
port registers lie within 35.4 ps of their mean (S7: 25.0 ps), since the
copies fed one level higher overshoot the mean where a leaf was only a little
late. Sign-off reads 93.7 ps of clock skew at SS (S5: 110 ps). The own
scripts passed both times: utilization 52.47% after halos, SLVT 18.32% of
cells, no M7 shape in the eight bands, all 17 chains flushed, and no control
output unknown after reset. Mutant 94 is caught by ``test=ecc``; 13, 25 and
99 survive.

.. list-table::
   :header-rows: 1

   * - Figure
     - S5 (record before)
     - S7
     - S8
   * - Synthesized cells
     - 58,363 (commit 0430350)
     - 58,484
     - 58,484
   * - Setup, func SS
     - +10.4 ps
     - +10.5 ps
     - +8.5 ps
   * - Hold, worst corner
     - +4.0 ps (FF)
     - +3.5 ps (FF)
     - +3.7 ps (FF)
   * - Clock-pin slew at TT
     - 55.8 ps
     - 44.2 ps
     - 42.3 ps
   * - Port skew, core_clk SS
     - 20.7 ps
     - 25.0 ps
     - 35.4 ps
   * - IR drop, VSS
     - 2.01%
     - 1.94%
     - 2.04%
   * - Power, workload at TT
     - 82.6 mW
     - 82.5 mW
     - 82.7 mW
   * - ``rtl`` compare points left to simulation
     - 1,073
     - 4
     - 4
   * - Mutants caught, all / control
     - 28 of 30 / 18 of 20
     - 28 of 30 / 18 of 20
     - 28 of 30 / 19 of 20
   * - DRC, LVS
     - clean
     - clean
     - clean

After S8, commit e3496c3 made the tree stage's centring and leaf split share
one procedure. Run again on S8's placement at 8 threads, the stage made the
same 50 decisions (moves, splits, port copies and its final check) and read
the same slack and skew as in S8, so S8 stands for the later commits too.

Not checked
-----------

The DRC deck ran on 66 of the die's 330 windows, as ``signoff`` draws them.
The four ``rtl`` compare points left undecided are bits 1 to 4 of
``u_regs.increment`` for the unexpected-acknowledgement counter, a population
count of 24 events that synthesis builds as an adder tree of another shape;
they rest on 64 random runs of 20,000 cycles.
