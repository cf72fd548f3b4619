Clock tree and repair after routing
===================================

Run S1 left four layout misses: setup at SS, slew on the scoreboard's wide
nets, the clock-pin slew at TT and the port skew. Runs S2, E1 and S3 found the
causes and tried the fixes that commit e684fd5 made part of the flow.

Setup lost in detailed routing
------------------------------

Run S2 (RTL of commit 7b2e547, stages of commit 318f4eb) was routed from its
global-route database, which had reached -1.4 ps. The flow's extraction of the
routed database gave -24.8 ps on 57 endpoints (TNS -236.5 ps), the same loss
as in S1 (+5.8 ps at global route, -36.5 ps routed). The worst paths run from
the port registers into the scoreboard's entry decode, through small cells
that drive wires which the router made longer than their global routes::

   3   15.9  248.8  142.1  770.7 ^ u_scoreboard/_26350_/Y (AND3x1_ASAP7_75t_R)
   1    8.8  141.5  131.4  945.6 ^ u_scoreboard/_27316_/Y (AO221x1_ASAP7_75t_R)

The resizer could not mend the routed database. With the extracted
parasitics read, its worst slack went from -24.8 ps to +13.1 ps after five
resizes: once a cell changes, it times every routed net without its
parasitics. A hand-made timing session kept the parasitics through
``replace_cell``: six RVT cells of the worst path swapped to SLVT took the
worst slack from -24.8 to -9.7 ps. The Vt flavours of a cell share footprint
and pins, so such swaps need no new routing.

One net was over the slew limit in S2: a scoreboard net of 68 pins with 17 ps
at its BUFx10 and 334 ps at its far pins. A BUFx24 in its place left 324 ps,
because the wire dominates.

The flow now has two stages after detailed routing (see the specification,
Repair after routing): ``5_2_split`` cuts nets near the slew limit in two and
routes only the changed nets again, and ``5_3_eco`` swaps threshold voltages
on failing paths.

Run E1 applied both to the S2 layout. The split stage added one buffer and
routed two nets again in 7.6 minutes with no violation. The swap stage made
86 cells faster and 5 slower. ``signoff run --only
equiv,rtl,gatesim,slack,electrical,clocks,structure,crossings -D
flow=build/s2eco`` then read:

::

   PASS  slack        setup/func/SS 0.009689 ns, hold/func/SS 0.001847 ns
   PASS  electrical   slew/func/SS 0 pins over; worst g_slice[3].u_slice/place12360/A 0.2944 ns
   PASS  gatesim      20 of 20 runs, from three random starts and from all ones
   FAIL  clocks       slew/func/TT: 72.779 ps (at most 60), g_slice[1].u_slice/e2_set[2]$_DFF_P_/CLK
   FAIL  rtl          1103 of 8936 registers' next states differ from the RTL

The gate-level simulation from an all-ones start, which failed in S1, passed
on both netlists of the RTL of commit 7b2e547.

Clock tree
----------

The clock-pin slew miss of S1 sat on one gated leaf net of slice 1 whose
registers lie far apart (E2 set registers near the SRAM address pins): at
the tree, its slow-corner estimate was 87 ps against about 45 ps on other
leaves. The port-skew miss came from the fabric interface's registers under
the north edge, which the tree builder clocked 38 to 42 ps after the mean of
the port registers. The tree stage now splits such leaves and feeds late port
leaves one level higher (see the specification, Clock tree). On the S2 tree
the worst estimate fell to 48 ps and no port register lay more than 30 ps from
the mean.

Run S3
------

Run S3 took the S2 placement through the new tree, global and detailed
routing, both repair stages and a complete sign-off run. Its split stage cut
two nets (in the scoreboard and the crossbar), and its swap stage made 57
cells faster and 4 slower. The RTL files changed while the run's bench,
mutant and rtl checks were reading them, so only its layout figures count.

.. list-table::
   :header-rows: 1

   * - Figure
     - S1
     - S3
   * - Setup slack, func SS
     - -36.5 ps, 129 endpoints
     - -2.4 ps, 6 endpoints, TNS -9.7 ps
   * - Hold slack, worst corner
     - +1.0 ps
     - +3.0 ps (FF)
   * - Pins over the 320 ps slew limit
     - 49 to 68 a corner
     - none (worst 288 ps)
   * - Clock-pin slew at TT
     - 72.6 ps
     - 51.9 ps
   * - Port skew, core_clk SS
     - 49.2 ps
     - 25.6 ps
   * - Clock latency and skew, core_clk SS
     - 338 ps, 98.8 ps
     - 363 ps, 94.0 ps
   * - Power (workload), IR drop
     - 82.8 mW, 1.94%
     - 83.0 mW, 1.95%
   * - DRC, LVS
     - clean
     - clean

The remaining setup miss is an input path::

   fail setup/func/SS: -0.002383 ns (at least 0), chk0_valid to
        g_port[0].u_port.spare_check_q[33]$_DFFE_PP_/D; 6 of 19168 endpoints miss

Every cell on it was already SLVT, and the capturing register is clocked
53 ps before the mean arrival that the input budget counts from. The flow's
own timing had read -1.9 ps on another path, so the swap stage now works to
10 ps of setup slack in place of 5, and may also swap the capturing register.

The ``rtl`` check still found register next states that differ: the
synthesized netlist named the MSHR page registers ``mshr_entry_page[0][0]`` to
``mshr_entry_page[1][111]``, two words of four entries, where the RTL has eight
entries. Synthesis had turned each unpacked register array into a memory and
merged its words. The register arrays are packed since then.

Report after the swaps
----------------------

From run S8 to S10 the swap stage's own report after its swaps read a worst
setup slack of -927.58 ps and a TNS of -2757.14 ps, while a fresh session on
the saved database with the same SPEF read +6.34 ps and 0. The figure is the
timer's, not a path's. Three swapped registers (``cm_tag[1]`` and
``cm_tag[0]`` of port 0, ``cm_tag[2]`` of port 2, each from ``SDFHx1`` LVT to
SLVT) kept a stored required time of 0 at their D pins::

   stored slack -927.58 (required 0.00, arrival 927.58, fall) at g_port[0].u_port.cm_tag[1]$_DFF_P_/D
   stored slack -915.42 (required 0.00, arrival 915.42, fall) at g_port[0].u_port.cm_tag[0]$_DFF_P_/D
   stored slack -914.13 (required 0.00, arrival 914.13, fall) at g_port[2].u_port.cm_tag[2]$_DFF_P_/D

``replace_cell`` marks the D pin's required time as invalid. A later slack
query on a single pin (``get_property slack_max``, which the hold rounds use
to keep setup reserve) computes required times only down to that pin's level,
but takes every pending pin off the list. These D pins sit deeper and are
never computed, so ``report_worst_slack`` and ``report_tns`` read their stored
zero. The three add up to the reported TNS exactly. The same path reads
+289.10 ps of slack with ``report_checks``, and the stage's decisions, which
come from path queries, were not affected: a replay made S10's 144 swaps.
Parasitics and the incremental global route play no part (the same figures
with ``global_route -start_incremental`` removed, and 878 unannotated drivers
before and after, all of them balancing loads and unused pins).

``sta::find_requireds`` before the report gives +6.34 ps and a TNS of 0, the
fresh session's figures to 0.01 ps. The stage itself is frozen and keeps its
report. The ECO script reads slack once, before its edits, and calls
``sta::find_requireds`` first; the ECO's figures after its edits come from the
final stage's own fresh session and from the sign-off.
