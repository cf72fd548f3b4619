Release 1.0
===========

Release 1.0 of ``rmt`` is commit ef1f7e4. Run S10 started from a fresh clone of
that commit with ``build/`` empty and ran ``make signoff
SIGNOFF_FLAGS=--release`` pinned to cores 0 to 7 with 8 threads: the flow to
GDS, ``make views``, every check of the sign-off command under the release
bars, and the project's own scripts. Run S9 had built the committed views and
the record before it.

Run S9
------

S9 was a fresh clone of commit 18c6003, which escapes the hierarchy
separators in the names that the tree builder gives the two cloned clock gates
of slice 0 (``clonenet_1_g_slice[0].u_slice/clk_e2`` and ``clk_e3``). Every
stage up to detailed routing repeated run S8 exactly (same scan chains, same
tree, 804,178 vias). The split, swap and final stages read their parasitics
without a single STA-1650 or STA-1648 warning, against 120 a session in S8, and
took the same decisions, so the final layout equals S8's apart from those four
names. The swap stage's own report after its last swap again read -927.58 ps,
so that report does not come from the lost parasitics.

In S9's folder, commit eb5d0ab then built the views (``make views``, 6
minutes). Their abstract and three timing models were committed as cb05e56,
and ``make signoff SIGNOFF_FLAGS=--record THREADS=14`` at that commit ended in
``SIGNOFF PASS`` with 29 checks passed, ``rebuilt`` among them. The record it
wrote equals S8's in all 15 figures. The own scripts passed except the views
check (below).

Run S10
-------

S10 ran from 18:54 to 20:39 UTC: the flow to GDS in 59 minutes, the
views in 6, the sign-off in 34 and the own scripts in 4. Every stage repeated
S9: the same scan chains, tree, 804,178 vias, split decisions and 144 swaps.
The views it built equal the committed ones byte for byte, and its GDS differs
from S9's only in the stream's date. The sign-off under the release bars
ended::

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS rmt: 30 passed; not applicable: frozen, antenna, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - S10
   * - setup slack, SS, ``func``
     - +8.5 ps
   * - hold slack, FF
     - +3.7 ps
   * - setup slack, ``shift``, SS
     - +7.15 ns
   * - port skew at SS (limit 44.5 ps)
     - 35.4 ps
   * - clock-pin slew at TT (limit 60 ps)
     - 42.3 ps
   * - clock skew at SS, all registers
     - 93.7 ps
   * - static IR drop (limit 3%)
     - 2.04% (VSS)
   * - power on the workload at TT
     - 82.7 mW, 2.27 mW of it leakage
   * - cells after synthesis, placed
     - 58,484 and 68,914
   * - DRC, LVS
     - 0 markers on the judged windows, clean
   * - line and branch coverage
     - 99.8% and 99.7%
   * - mutants caught, drawn and control
     - 28 of 30 and 19 of 20 (13, 25 and 99 survive)
   * - gate-level runs
     - 22 of 22 items, 11 runs from four starts on each netlist

The own scripts passed for the four-state reset simulation, utilization after
halos (52.47%), the SLVT share (18.32%), the M7 bands (no shape in a band) and
the scan shift (17 chains), and the views check failed as in S9 (below), so
``make signoff`` ended with exit status 1 after the sign-off's pass, and
release 1.0 is not signed off.

After the release, the renaming was kept to the tree stage, where the clones
are made, and the models and the views check read the corner's libraries
through one shared procedure. The tree stage rerun on S10's scan-stitched
placement wrote a log equal to S10's line for line, the other stages had
renamed nothing, and ``make views`` on S10's database rebuilt the abstract and
the three models byte for byte.

Views
-----

The views of S10 are those of S9, and the sign-off's ``rebuilt`` check
compared the committed ones with those that S10 built.

.. list-table::
   :header-rows: 1

   * - File
     - Size (bytes)
     - Committed
     - Content
   * - ``rmt.gds``
     - 120,276,846
     - no
     - the judged stream, copied unchanged
   * - ``rmt.lef``
     - 170,179
     - yes
     - 217.188 x 144.720 um, 727 signal pins, VDD and VSS on M9 (22 shapes),
       210 M7 obstruction boxes, all outside the 8 bands
   * - ``rmt_ss.lib``, ``rmt_tt.lib``, ``rmt_ff.lib``
     - 521,774, 521,140, 520,616
     - yes
     - 1,177 arcs each; leakage 3.11 mW (SS), 2.21 mW (TT), 2.15 mW (FF)
   * - ``rmt.v``, ``rmt_pg.v``
     - 21,565,591, 28,816,621
     - no
     - final netlist without and with supply pins
   * - ``rmt.spef``
     - 134,983,577
     - no
     - one extraction, for every corner
   * - ``rmt_func.sdc``, ``rmt_shift.sdc``
     - 325,000, 323,765
     - no
     - each mode's constraints with every value written out

The views check read the abstract back and passed: the frozen outline, every
pin on its edge, layer and place in the order of the integration notes, the
supply pins on M9 and no M7 obstruction in a band. Each model in a one-cell
top against flat timing of the routed block agreed within 5 ps on 1,164 of the
1,172 port checks a corner and failed on eight, the setup and hold of four
inputs with a long wire before their input buffer::

   FAIL views_check: ss: input fab_req_ready[5] setup slack model 142.85 ps, flat 161.34 ps, off by -18.49 ps
   FAIL views_check: ss: input fab_req_ready[5] hold slack model 119.13 ps, flat 101.12 ps, off by 18.01 ps
   FAIL views_check: ss: input fill_data[44] setup slack model 272.01 ps, flat 287.25 ps, off by -15.24 ps

The model lumps that wire into the pin's capacitance, and the driver before
the pin then sees a larger load than in the block. The input buffers stand 80
to 140 um from their pins. The check also prints, without judging it, that
222 outputs at SS can change up to 216.8 ps earlier than the model's single
clock-to-output (``cmd_rsp_valid``), through the path from the output register
beside the reset gating. Both are in the integration notes and the README. The
planted faults of the check (two pins swapped, an M7 box in a band, 20 ps
added to one arc) were each caught by its own FAIL line on S8's views.

Verdict latency at gate level
-----------------------------

The sign-off's gate-level runs of ``test=workload`` on the final netlist
printed the worst uncontended latency of every port and slice pair, from
three random starts and from all ones, with the same figures each time:

.. list-table::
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

Edges from acceptance to verdict, with the number of uncontended checks in
parentheses; the bound is 8.
