Release 1.4
===========

Release 1.4 is new base layers built from RTL at 1.125 GHz. Its RTL is release
2.0's frozen RTL (commit 169182c) with four repairs of release 1.3's function,
and its floorplan scripts are release 1.3's. The repairs and their tests are
described in the README (Release 1.4); this record gives the runs.

Repairs
-------

A reassignment did not end while the table walker kept giving a cluster
access to the page after the command's handshake. Each such fill joined, the
engine started a pass that purged the cluster, the cluster touched the page
again and the walker sent another fill: 192 passes in 40,000 cycles and no
response. The walker interface now marks each fill that it accepts after the
command's edge, and a marked fill of the page with the new owner's key is kept
for the final write instead of joined. The review of the change (rows RA1 to
RA3) found that a cluster purged once and given access again without a new
fill was not recorded with the new owner, so the final write now records the
sharers of every fill that joined as well, and the walker's rule asks for a
new fill after a purge. The models follow the rule; with the earlier rule the
message model fails its pass bound (run Q2, ``late-fills-join``).

The APB completer started a request in the setup phase and at the edge at
which an APB reset took effect, so a write that its requester abandoned in the
setup phase acted, and acted again when repeated. It now starts a request from
the access phase and never at that edge; refusals while the core is in reset
are still decided from the setup phase on. An undisturbed write now takes 29
``clk`` and 5 ``pclk`` edges from setup to completion (23 and 4 before), within
the 16 ``pclk`` cycles allowed, so the reset cases gained three core resets to
reach every edge of it. ``apb_rdata`` now loads only at a completion that
``apb_ready`` shows. A slice blocked injection until ``INJ_CTRL[0]`` fell, so a
second arming written as the first was taken kept it armed for good; the slice
now blocks injection only in the cycle after its take.

Each test fails on the RTL of commit d4974e3 and passes on the repaired RTL of
commit ba83026, both built with the project's bench (``scripts/bench.sh``):

.. list-table::
   :header-rows: 1

   * - Test (run)
     - Before the repair
     - After
   * - fills after the handshake (``test=reassign``)
     - no response 440 edges after the command at 413, 3 fills sent; next
       reassignment made 0 passes to clusters 2 and 9
     - response 244 edges after the command; the next reassignment serves
       clusters 2 and 9
   * - abandoned setup phase (``test=apb_reset``), 8 rounds
     - fill written during the reset: last verdict allow/1, the case needs
       allow/0, in 8 of 8 rounds
     - pass
   * - abandoned read (``test=apb_reset``), 7 reset edges
     - ``apb_rdata 00000001 without a completion as the APB reset took
       effect (held 524d5402)``
     - pass
   * - re-arm sweep (``test=ecc``)
     - collision at offset -4: register 020 reads 00000021, expected 00000020
     - merged from offset 2, armed again up to 1

Layout runs
-----------

Run L1 took the first form of the repairs (fills after the edge kept without
the joined sharers; a fill after the edge with another key joined only at its
slice) through the flow
at 1.125 GHz. It placed at +0.3 ps, read +2.5 ps after the tree and -3.5 ps at
global route, and ended at +13.8 ps of setup and +3.3 ps of hold after 462
threshold-voltage swaps. The sign-off's layout checks passed on it except
``structure``, whose allowance for the unread ``apb_enable`` matched nothing
once the completer read it; the allowance was removed. Its unintended clock
skew read 65.9 ps at SS against the tree plan's 47 ps. Run L2 took commit
ba83026's RTL through the same flow on seven threads and built the committed
views: +4.7 ps placed, +9.2 ps after the tree, -37.2 ps at global route and
+5.8 ps at the end after 388 swaps, with +3.5 ps of hold.

Run L3 began one ``make signoff`` from a fresh clone of commit 8735fac, which
holds L2's views. The local CI run of the same commit then failed the
floorplan check::

   FAIL utilisation: synthesised cells 53.03% of the core after halos (target 52%), 55.87% with placement buffers

The repairs had added 48.5 um2 of standard cells after the floorplan's buffer
removal (8,266.2 um2 on the RTL of commit d4974e3, 8,314.7 um2 on that of
8735fac), 0.3 points. L3 was stopped in its flow, since its RTL could not
land. Two changes that keep the function took the netlist to 8,306.7 um2: the
engine's fabric load became the pass's set in the two load states instead of
a register of its own, and the walker interface gives one sharer vector for
every matched fill, with ``join_valid`` for joins alone, so that the engine
records both with one OR (commit ece5db8). The placed check of that RTL read:

::

   PASS utilisation: synthesised cells 52.98% of the core after halos (target 52%), 55.79% with placement buffers

Synthesis maps the four identical slices to areas that differ by up to 18 um2
from one RTL to the next, since each is mapped in its own pass, so a figure
this close to the band's edge can move with any later change.

.. list-table::
   :header-rows: 1

   * - Figure
     - d4974e3 (before)
     - 8735fac (repairs)
     - ece5db8 (merged)
   * - Synthesized area (um2)
     - 19,003.1
     - 19,045.3
     - 19,041.8
   * - Standard cells at the floorplan, buffers removed (um2)
     - 8,266.2
     - 8,314.7
     - 8,306.7
   * - Utilization after halos, floorplan
     - 52.69%
     - 53.00%
     - 52.95%
   * - Floorplan check at placement
     - not run
     - 53.03%, FAIL
     - 52.98%, PASS

Run L4
------

Run L4 took commit ece5db8 from a fresh clone with ``build/`` empty through
``make views 'flow_pin=taskset -c 8-14' FLOW_CORES=7 THREADS=7``, the flow
settings that the clean sign-off run is to use, and built the committed views
in ``views/``. It placed at +2.2 ps, read +7.3 ps after the tree and
+40.3 ps at global route with no overflow, and ended at +12.9 ps of setup and
+2.7 ps of hold on the flow's own extraction after 208 threshold-voltage swaps
(eco stage: -28.2 ps before them), with no routing violation, 66 minutes to
GDS.

The local CI run of commit ece5db8 (``.ci/run`` from a fresh clone with an
empty home folder) passed in 27 minutes on a machine that L4 was also using:
bench 15 of 15 items, coverage 99.6% of lines and 99.4% of branches, mutants
27 of 30 and 19 of 20 control (survivors 6, 13, 22 and 100, listed in
``signoff/pending``), the floorplan check at 52.98%, and ``--early`` at both
grades.

Run L5
------

Run L5 began the clean ``make signoff 'flow_pin=taskset -c 8-14' FLOW_CORES=7
THREADS=7`` of commit 00e2bb1 from a fresh clone. Its final database was the
same file as L4's, and the views equalled the committed ones. The sign-off
itself stopped at once, since ``--release`` and ``--record`` were given
together::

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

Two own scripts failed. The views check put the timing models of 24 inputs at SS
and 23 at TT and FF (most of ``fill_data[40]`` to ``[63]``, ``chk1_valid`` and
three of ``fab_req_ready``) up to 24.9 ps from flat timing, against a tolerance
of 5 ps, and the unintended clock skew read 62.8 ps::

   FAIL views_check: ss: input fill_data[43] setup slack model 221.82 ps, flat 246.68 ps, off by -24.86 ps
   FAIL views_check: ss: input fill_data[43] hold slack model 184.17 ps, flat 159.66 ps, off by 24.51 ps

Every failing input had its input buffer 70 to 146 um from its pin, placed
beside the logic that it feeds, so that the chip's driver carried up to
37.5 fF of wire that the block's model does not describe. A sign-off run of
its own with ``--record`` was then started on the same build and stopped
after its timing checks, which failed hold at FF::

   fail hold/func/FF: -0.004623 ns (at least 0), fab_req_ready[7] to u_fabric_if.pending[7]$_SDFF_PP0_/D; 18 of 19308 endpoints miss, by 0.04984 ns in all

The flow had read +2.7 ps on the same path. The port budgets count from the
register nearest the mean clock arrival at every corner loaded, and the
flow's sessions load both corners, so its fast corner took a register 7.3 ps
after the fast mean, where the sign-off, with the fast corner alone, takes
the one at the mean. A session of the flow with the fast corner alone read
-4.6 ps on the path. LVS, the macros, the grid, the electrical checks and
the other timing items had passed when the run was stopped, and DRC had not
reported.

Two flow changes followed. After global placement each input buffer further
than 40 um from its pin moves beside it, and repair_design drives the wire
(commit 7563ea1). The tree, global-route, eco and final stages add to each
input a second hold budget from the register nearest the fast corner's mean,
so that the earlier one binds (commit 80626f6).

Run L6
------

Run L6 took commit 80626f6 from a fresh clone through ``make views
'flow_pin=taskset -c 0-6' FLOW_CORES=7 THREADS=7`` and built the committed
views (commit ee7834d). 32 input buffers moved at placement. It placed at
+2.2 ps, read +2.3 ps and +8.4 ps of hold after the tree, +30.8 ps and
+14.7 ps at global route with no overflow, and ended at +11.1 ps of setup and
+3.0 ps of hold after 184 threshold-voltage swaps, with no routing violation,
55 minutes to GDS. The sign-off's timing checks on it (``--only
slack,corners,clocks,electrical``) passed with the same +11.1 ps and +3.0 ps.

The views check then passed every port but two::

   FAIL views_check: ss: input fill_data[40] setup slack model 305.92 ps, flat 314.69 ps, off by -8.77 ps
   FAIL views_check: ss: input fill_data[40] hold slack model 98.92 ps, flat 89.91 ps, off by 9.01 ps

The timing-driven global placement had replaced the input buffers of
``fill_data[40]`` and ``[41]`` by wire buffers (``wire8542``, ``wire8543``)
70 um from their pins, and the move takes only buffers named as input
buffers, so these two were left where they stood. The two stay open in
``signoff/pending``; moving any buffer that is a pin's only load would take
them, but needs another layout run. The unintended skew read 60.7 ps against 47 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - L4 and L5
     - L6
   * - Inputs off flat timing by more than 5 ps (SS, TT, FF)
     - 24, 23, 23
     - 2, 1, 1
   * - Hold at FF, sign-off's timing
     - -4.6 ps (18 endpoints)
     - +3.0 ps
   * - Setup at SS, sign-off's timing
     - passed (figure not kept)
     - +11.1 ps
   * - Unintended clock skew at SS
     - 62.8 ps
     - 60.7 ps
   * - Cell area at the final stage (um2)
     - 21,052
     - 21,048

Run L7
------

Run L7 is the ``make signoff`` of release 1.4, ``make signoff
'flow_pin=taskset -c 0-6' FLOW_CORES=7 THREADS=7 SIGNOFF_FLAGS=--record`` from
a fresh clone of commit ee7834d with ``build/`` empty. Its final database is
the same file as L6's, and its views equal the committed ones (check
``rebuilt``). The layout took 56 minutes to GDS, the views 5 and the sign-off
51 minutes::

   SIGNOFF PASS rmt: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

The lock item was not applicable at the clone's location, which has no lock
beside it; CI compares the lock on every run. ``record`` wrote the 15 figures
of ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure (run L7)
     - Value
   * - Setup slack, func, SS / TT / FF
     - +11.1 / +139.5 / +186.8 ps
   * - Hold slack, SS / TT / FF
     - +11.3 / +4.6 / +3.0 ps
   * - Port skew, core clock (SS, TT, FF)
     - 34.6, 34.1, 33.5 ps of 44.5 ps
   * - Clock slew at register pins, TT
     - 54.4 ps of 60 ps
   * - Power at TT, workload
     - 83.2 mW, 2.3 mW of it leakage
   * - Static IR drop
     - 2.21% (15.5 mV)
   * - Synthesized, placed cells
     - 59,202, 68,718
   * - Gate-level runs
     - 22 of 22 (synthesized and final netlists)
   * - Mutants
     - 29 of 30, 19 of 20
   * - Coverage, lines and branches
     - 99.8%, 99.7%

The own scripts ran after the sign-off. ``x_after_reset``, ``utilization``
(52.93% at the floorplan), ``slvt_share`` (18.28%), ``m7_bands``,
``scan_shift`` (17 chains) and the abstract part of ``views_check`` passed.
``views_check`` failed on ``fill_data[40]`` and ``[41]`` as on L6, with every
other of the 1,396 port checks a corner within 5 ps, and ``clock_skew`` read
60.7 ps::

   FAIL clock_skew: unintended skew 60.7 ps at SS exceeds the budget of 47.0 ps

Both are open in ``signoff/pending``, so ``make signoff`` exited with an
error after the sign-off passed, and release 1.4 is not signed off.

After run L7
------------

Commits 0d688f6 and 7821b90 change only the plan, the integration notes, the
protocol models' run record and the README's open items: the rules for a
check without a verdict at a core reset and for a refused APB transfer at an
APB reset now read as the interface specification states them. No input of
the layout, the views, the bench or the models changed, so L7 stands for
them. A local run of ``.ci/run`` from a fresh clone of commit 7821b90 with an
empty home passed in 28.9 minutes, ending with the early sign-off's expected
partial verdict (4 passed, lock not applicable at the clone's location).

The README and the integration notes called releases 1.0 and 1.4 signed off
on ``SIGNOFF PASS`` alone. They now state that a release is signed off only
when the same ``make signoff`` also passes every own script, so releases 1.0
(run S10, views check on four inputs) and 1.4 (run L7) are not signed off and
releases 1.1 to 1.3 (runs S12 and S13) are. The plan's opening and a comment
in the Makefile no longer call the level or the layout signed off. Only
documents and that comment changed, and no run was made for it.

What was not run
----------------

The 1.25 GHz sign-off (``make signoff-1g25``) was not run on release 1.4's
layout, which is not built for that grade. The own scripts' planted faults
(``make own-faults``) were not run on L7. A trial of the buffer move that
takes any buffer that is a pin's only load, which would reach
``fill_data[40]`` and ``[41]``, was stopped in its flow to leave the machine
to L7's sign-off, so its effect is not known. The model runs of Q2 are those
of commit 8735fac's models, which later commits did not change.
