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

What was not run
----------------

No ``make signoff`` of release 1.4's RTL has been run to its end: the sign-off
command has judged only L1's layout, on the layout checks (18 passed, with
``structure`` failing on the allowance that was then removed), and the own
scripts ran on L1 only for the clock skew (65.9 ps, over the budget) and the
SLVT share (18.28%). The gate-level latency table, power, IR drop, the views
check and the scan shift of release 1.4 are still to come from that run. The
model runs of Q2 are those of commit 8735fac's models, which commit ece5db8 did
not change.
