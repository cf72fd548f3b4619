Release 1.3
===========

Release 1.3 is release 1.2 with ECO 3, a fix in the metal layers alone on
release 1.2's spare cells, made by ``eco/rmt_eco3.tcl`` on release 1.2's final
database.

Cause
-----

``apb_slverr`` could change without a completion that ``apb_ready`` shows
(``doc/design_review.rst``, EC4 and EC6): when both reset pins fall together
during an APB read in ``func``, and when an access comes in the two ``pclk``
edges after ``presetn`` rises in test mode while the core is held in reset.
The interface specification lets the error flag change only with a
completion. With the fix, the identifier register's low byte, the revision,
reads 0x02 instead of 0x01, so that software can tell this function from the
earlier releases (``doc/interface.rst``, Registers).

What changed
------------

The RTL change is ``eco/rmt_eco3.patch``, applied after ECO 1's patch, and the
testbench change ``eco/rmt_eco3_tb.patch``. The test ``test=apb_slverr``
drives both cases and fails on release 1.2's RTL with 42 failures (lines in
the run record ECO 2 and ECO 3 trial runs, run V6); it passes on the patched
RTL and in the gate-level bench of the sign-off. The proofs of
``make eco3-proof`` show that the patched units equal release 1.2's at every
port in ``func`` except ``apb_slverr`` in cycles in which ``apb_ready`` is low
and the identifier's read data, and that the flag loads only with a
completion, each decided by abc pdr with a planted fault caught.

The script maps the change onto spare members of two groups, ``spare_76``
beside the APB completer (NAND, NOR and one inverter, for the error flag's
load) and ``spare_70`` beside the register file's read data
(NAND, NOR, both inverters, AOI and OAI for the two identifier bits), and
routes the 22 rewired nets with global routes on M2 to M4. No cell is added,
removed, resized or moved, fill included. The detailed router takes three
rewired nets to M5 where M3 is full (``u_regs/_0041_``, ``u_regs/_1213_`` and
``u_regs/_2748_``, 24.4 um of it on ``u_regs/_2748_``): seven M5 wires of
25.9 um and 13 VIA45 cuts in all. The masks changed are M1 to M5 and V1 to
V4; V0, V5 to V9 and M6 to M9 are release 1.2's. The aim of leaving M5 and
above unchanged is not met, and the ways tried are in the run record ECO 2 and
ECO 3 trial runs (V4, V5, V7).

Run S13
-------

Release 1.3 is commit 175409c, made by the same run S13 as release 1.2
(``runs/release_1_2.rst``): ``make signoff THREADS=12 SIGNOFF_FLAGS=--release``
from a fresh clone with ``build/`` empty. After ECO 2 it resynthesized the
patched RTL for the equivalence check, ran ECO 3 on release 1.2's final
database with its views, and signed it off under the release bars::

   signoff run signoff/rmt_eco3.toml --release -j 7 --out build/signoff/rmt_eco3
   SIGNOFF PASS rmt_eco3: 31 passed; not applicable: antenna, levels, faults

The committed views under ``views/eco3/`` were rebuilt (the ``rebuilt``
check), and the ``record`` check found the figures that run V6 wrote into
``runs/signoff.csv``. The ECO's final DEF equals V6's byte for byte.

The own scripts then passed on release 1.3's layout and patched RTL
(``make eco3-own-checks``): the four-state reset from edge 4, utilization
52.80%, SLVT 18.01%, the M7 bands, the scan shift of 17 chains, and the views
check::

   PASS views_check: ss: 1394 port checks, largest difference setup -2.61 ps (fill_data[55]), input hold 3.06 ps (fill_data[55]), output hold -2.46 ps (vrd2_data[1]), within 5.0 ps
   PASS views_check: ff: 1394 port checks, largest difference setup 3.57 ps (vrd2_data[1]), input hold 2.38 ps (fill_data[55]), output hold -3.64 ps (vrd2_data[1]), within 5.0 ps

The spare reach, which fails once spares are used and is printed, not
counted::

   spare_reach: group 70 incomplete: inv_1 in use, nor2 in use, nand2 in use, aoi21 in use, inv_0 in use, oai21 in use
   spare_reach: group 76 incomplete: nand2 in use, inv_0 in use, nor2 in use
   spare_reach: 69049 cells, largest distance 39.10 um (output557), median 9.67 um
   FAIL spare_reach: 320 of 69049 cells have no complete group within 30 um, worst output557 at 39.10 um
   spare-reach of release 1.3: free spares beyond 30 um of some cell, printed, not counted

The proofs of the patched units (``make eco3-proof``)::

   PASS apb: proved by abc pdr at frame 2, 0 s
   PASS apb_flag: proved by abc pdr at frame 1, 1 s
   PASS regs: proved by abc pdr at frame 5, 31 s
   PASS apb with its planted fault: counterexample at step 1 against apb_release.sv line 113, 0 s
   PASS regs with its planted fault: counterexample at step 1 against regs_release.sv line 169, 4 s
   PASS apb_flag with its planted fault: counterexample at step 1 against apb_flag.sv line 43, 1 s

In the sign-off, the bench passed 16 of 16 items on the patched RTL and the
gate-level simulation 24 of 24 on both netlists; equivalence with the
resynthesized patched RTL passed; the ``rtl`` check proved 229 of 229 outputs
and 9,309 of 9,313 register next states, leaving the four bits of
``u_regs.increment`` that every release leaves (README, Open items); and 28 of
30 and 19 of 20 mutants were caught, the survivors being 13, 26 and 99 as in
release 1.1.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (S13)
     - Release 1.3 (S13)
   * - Setup slack at SS, ``func``
     - +7.8 ps
     - +7.8 ps
   * - Hold slack, worst corner
     - +3.5 ps (FF)
     - +3.5 ps (FF)
   * - Port skew (44.5 ps allowed)
     - 35.5 ps
     - 35.5 ps
   * - Synthesized cells (equivalence reference)
     - 58,539
     - 58,585
   * - Placed cells
     - 69,951
     - 69,951
   * - Spares free
     - 902 of 902, all 82 groups complete, reach 27.11 um
     - 893 of 902, 80 groups complete; 320 cells have no complete free group within 30 um (39.10 um at ``output557``)
   * - Power at TT, workload
     - 82.8 mW
     - 82.8 mW
   * - Masks changed
     - all
     - M1 to M5, V1 to V4
   * - ``ID`` register
     - 0x524D5401
     - 0x524D5402

Frozen figures
--------------

``frozen`` passed against release 1.2's final database with no ``except``,
keeping base layers, ports, pins, pin order, outline, placement and the layers
V0, V5 to V9 and M6 to M9 (``signoff/rmt_eco3.toml``)::

   PASS  frozen       16 of 16 items passed, 175 s
   cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 23

The masks changed were named by a frozen run of trial V6 that held every
layer: the rewired nets on M1 to M4 and V1 to V3, three of them on V4 and M5,
and on M3 one patch that the router added to ``net536`` beside the rerouted
``net9706``. S13's final DEF equals V6's byte for byte, so the same masks
changed.

What was not run or did not pass
--------------------------------

- M5 and V4 changed (three nets, above). The committed script keeps run V6's
  way; a copy that kept the wires of the five nets that only gain a load (V7)
  left two nets on M5 and was not taken further.
- The spare reach fails on release 1.3, as it must once spares are used: the
  own script is run and printed, and not counted. A further fix near
  ``u_apb`` and ``u_regs`` finds complete free groups up to 39.1 um away.
- Review finding ER2 stands open: as an APB reset takes effect, ``apb_rdata``
  can load an abandoned read for one cycle (``doc/design_review.rst``).
- The sign-off's release run of ``rmt_eco3`` read the rows that run V6
  recorded in ``runs/signoff.csv``.
