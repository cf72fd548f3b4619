First routed layout and sign-off run
====================================

Run S1 took the RTL of commit affd8b6 from synthesis to a routed GDS with the
stages of commit 318f4eb, except that global-route repair then kept no setup
margin and 5% slew margin, and ran one complete ``signoff run
signoff/rmt.toml`` in both modes at SS, TT and FF. Its configuration lacked the
scan-port budgets, crossing entries and allowances added in commit 7b2e547.
Run C1 repeated the route from the same placement with the margins of commit
318f4eb, to judge them.

Verdict
-------

``SIGNOFF FAIL``: 20 checks passed and 9 failed.

::

   FAIL  slack        setup/func/SS: -0.036498 ns (at least 0),
         g_port[1].u_port.vd_entry[1]$_DFF_P_/QN to u_scoreboard/marked_pending$_SDFF_PP0_/D;
         129 of 19168 endpoints miss, by 1.614 ns in all
   FAIL  electrical   slew/func/FF: 68 pins over; worst _7385_/A 0.3911 ns (at most 0.32)
   FAIL  clocks       port_skew/func/SS/core_clk: 0.049217 ns (at most 0.04445),
         u_fabric_if.ack_q[1]$_SDFF_PP0_/CLK at 0.3875, mean 0.3383
   FAIL  clocks       slew/func/TT: 72.581 ps (at most 60),
         g_slice[1].u_slice/e3_data[1][27]$_DFF_P_/CLK; 8 of 8978 pins over
   FAIL  gatesim      fails from ones: BENCH FAIL: edge 3, 2.225 ns: cluster 0 accepted
         a request for page 3fffffff with no reassignment of that page in progress
   FAIL  rtl          1106 of 8872 registers' next states differ from the RTL
   FAIL  structure    24 constant outputs (miss_data[63:40]), 1 unread input (apb_enable)
   FAIL  crossings    83 crossings with no [[crossing]] entry
   FAIL  sdc          scan_in and scan_out: no [[timing.port]] gives input_ns or output_ns
   ERROR record       runs/signoff.csv has no row for rmt

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - S1
     - C1
   * - Setup slack, func SS
     - -36.5 ps, 129 endpoints, TNS -1,614 ps
     - -9.9 ps, 15 endpoints, TNS -68 ps
   * - Hold slack, worst corner
     - +1.0 ps (FF)
     - +1.6 ps
   * - Slew over the Liberty limit
     - 49 to 68 pins a corner
     - none
   * - Global-route overflow
     - 0
     - 0
   * - DRC and router violations
     - 0 and 0 (29,026 markers of rule classes that a stock block also has)
     - not run
   * - Clock latency and skew, core_clk SS
     - 338 ps, 98.8 ps
     - not run
   * - Static IR drop
     - 1.94% (13.5 mV)
     - not run
   * - Power on the workload
     - 82.8 mW, 50.6 mW of it in the SRAMs
     - not run
   * - Placed cells, die
     - 69,779, 218.2 x 145.5 um
     - 
   * - Scan
     - 8,978 cells on 17 chains (556 or 555 on clk, 86 on pclk)
     - 

DRC, LVS, routing, grid, IR drop, power, equivalence, placement and the
constraints checks passed.

The project's own scripts passed on the S1 layout: utilization after halos
51.91% at the floorplan, SLVT 17.54% of the cells, no M7 shape inside the 8
reserved bands, and all 17 chains flushed by the shift simulation. The
four-state reset simulation passed on the RTL of commit 7b2e547. The SDCs set
no clock-path slew limit, so no clock-slew script of the project's own
applies; sign-off's own clock-pin slew check failed as listed.

Diagnosis and fixes
-------------------

Setup and slew. Every failing endpoint lies in the scoreboard, whose entry
state, page and mark bits fan out to 44-entry compares and to the occupancy
count. The estimate at global route read +5.8 ps after repair, and extraction
read up to 42 ps slower, with about 18% more slew, on its wide nets. Global
route repair now keeps 40 ps of setup margin and 20% of slew and capacitance
margin (commit 318f4eb), which in run C1 cleared the slew misses and left
-9.9 ps on 15 endpoints. The rest needs a repair on the routed database or a
shallower scoreboard path; an incremental re-route on the routed database lost
pin connectivity and crashed, so it is not in the flow.

Port skew and clock-pin slew. The fabric acknowledge registers are clocked
49 ps after the mean, against a bound of 44.5 ps, and one gated branch of
slice 1 drives sinks spread over 47 um from one BUFx12, which gives 72.6 ps of
slew at TT. Both need a change to the clock tree (a slew target for the tree
and a smaller cluster for the gated branches); neither has been tried.

Gate-level simulation. From an all-ones start a fabric request flop still
offered a request at the third edge, before the synchronised reset had
cleared it, while the interface defines valid outputs from that edge.
Commit 7b2e547 masks ``fab_req_valid``, ``miss_valid`` and ``cmd_rsp_valid``
with the synchronised reset, as the readies already were. The bench passes on
the RTL from an all-ones start; the netlist has not been simulated again.

RTL against the final netlist. All 229 outputs, every register's clock and
reset and every macro input were proved equal to the RTL, but 1,106 register
next states were not matched, mostly ``mshr_entry_key``, and 602 RTL
registers found no partner (``e3_mshr_match`` among them). Synthesis merged and
renamed registers. Keeping register names through synthesis is the next step;
until then the check stays open.

Structure, crossings and sdc were configuration gaps: the scan ports had no
budget, the APB handshake and resets had no crossing entries, and the
interface's zero miss bits and the unused ``apb_enable`` were not listed.
Commit 7b2e547 adds them, and a run of those three checks alone on the S1
layout passed.

The record check needs a complete run with ``--record``, which waits for a
run with nothing left to fix in the layout.

Not run or not judged here: the fast-corner figures of run C1, and gate-level
simulation of the masked valid outputs.

Run S2
------

Run S2 started ``make signoff`` on the RTL of commit 7b2e547 (valid outputs
masked) with the stages of commit 318f4eb. It reached global routing with no
overflow (M2 at 51% of its resources). Repair there, aiming at 40 ps of setup
margin, ended at -1.4 ps of setup slack (TNS -1.4 ps) and +14.5 ps of hold
slack at the estimate, after the tree had ended at +0.2 ps. The run was ended
during detailed routing, so it gave no sign-off figures. The scoreboard paths
stay the limit, so the next step is a shallower path there or a repair stage
on the routed database.
