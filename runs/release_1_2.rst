Release 1.2
===========

Release 1.2 is release 1.1 with ECO 2: groups of spare cells in the base
layers, made by ``eco/rmt_eco2.tcl`` on release 1.1's final database
(specification section Spare cells). The cause: release 1.1 has no spare
cells, so any fix after it would need new base layers, the most expensive
change a chip can take. With spares spread over the logic, a later fix can be
made in the metal layers alone, which release 1.3 does.

What changed
------------

The script places 82 groups on a 16 um lattice in sites that fill held,
removing only the fill where a spare goes, with every existing cell locked.
Each group holds two ``INVx2``, a ``BUFx4``, a ``NAND2x2``, a ``NOR2x2``, an
``AOI21x1``, an ``OAI21x1``, an ``XOR2x2``, an ``SDFHx1`` and its own
``TIELOx1`` and ``TIEHIx1`` that hold every input (all LVT). Outputs are open,
every spare is ``dont_touch`` and named ``spare_G_FUNCTION``, and each
group's register has its clock pin tied low and stands outside the scan
chains (the reason for the tie is in the specification, section Spare cells).
The tie nets are routed incrementally, then fill, the final stage and the
sign-off's own extraction follow. No functional cell or connection changes,
but the spares are new cells, so every mask changes.

Run S13
-------

Release 1.2 is commit 175409c. Run S13 cloned it afresh with ``build/`` empty
and an empty home folder, and ran::

   make signoff THREADS=12 SIGNOFF_FLAGS=--release

pinned to 8 flow threads (cores 0 to 7), with the sign-offs of each release
beside the next ECO on the other 7 cores. The make exited 0 after 4 h 29 min
(14:43 to 19:12 UTC). It built releases 1.0 and 1.1 as run S12 did, with
final DEFs equal to S12's byte for byte, and signed them off under the
release bars::

   SIGNOFF PASS rmt: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS rmt_eco1: 31 passed; not applicable: antenna, levels, faults

Release 1.0's own scripts passed, and the views check of release 1.0's models
failed on the four inputs as recorded in S10 and was printed, not counted;
release 1.1's own scripts and ECO 1's proofs passed. Then it built ECO 2 on
release 1.1's final database with its views, and signed it off under the
release bars beside ECO 3::

   signoff run signoff/rmt_eco2.toml --release -j 7 --out build/signoff/rmt_eco2
   SIGNOFF PASS rmt_eco2: 31 passed; not applicable: antenna, levels, faults

The committed views under ``views/eco2/`` were rebuilt (the ``rebuilt``
check), and the ``record`` check found the figures that run U3 wrote into
``runs/signoff.csv``. The ECO's final DEF equals U3's (and U2's) byte for
byte.

The own scripts then passed on release 1.2's layout and on release 1.1's RTL,
which is release 1.2's function (``make eco2-own-checks``): the four-state
reset from edge 4, utilization 52.80% with the spares counted apart, SLVT
18.01%, the M7 bands, the scan shift of 17 chains with the 82 spare registers
off them, and the views check::

   PASS views_check: ss: 1394 port checks, largest difference setup -2.61 ps (fill_data[55]), input hold 3.07 ps (fill_data[55]), output hold -2.46 ps (vrd2_data[1]), within 5.0 ps
   PASS views_check: ff: 1394 port checks, largest difference setup 3.57 ps (vrd2_data[1]), input hold 2.38 ps (fill_data[55]), output hold -3.64 ps (vrd2_data[1]), within 5.0 ps

The spare reach on the final layout, and on a copy with one group deleted::

   spare_reach: 82 groups, 82 complete, 902 spare cells, 111.2 um2 of spares (1.15% of 9698.1 um2 of standard cells)
   PASS spare_reach: 82 of 82 groups complete, 1.15% of the standard-cell area, largest distance 27.11 um (limit 30 um), median 9.59 um
   deleted spare group 0, the only complete group within 30 um of u_scoreboard/_35321_
   caught by spare_reach: FAIL spare_reach: 10 of 69049 cells have no complete group within 30 um, worst input521 at 31.94 um

The equivalence check against release 1.1's synthesized netlist passed, and
the ``rtl`` check proved 229 of 229 outputs and 9,309 of 9,313 register next
states, leaving the same four bits of ``u_regs.increment`` as release 1.1
(README, Open items); 28 of 30 and 19 of 20 mutants were caught.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (S12, commit 0069911)
     - Release 1.2 (S13, commit 175409c)
   * - Setup slack at SS, ``func``
     - +8.7 ps
     - +7.8 ps
   * - Hold slack, worst corner
     - +2.6 ps (FF)
     - +3.5 ps (FF)
   * - Port skew (44.5 ps allowed)
     - 35.5 ps
     - 35.5 ps
   * - Clock skew at SS
     - 93.7 ps
     - 93.7 ps
   * - Synthesized / placed cells
     - 58,539 / 69,049
     - 58,539 / 69,951
   * - Spare cells
     - none
     - 902 in 82 groups, 111.2 um2 (1.15% of the standard-cell area)
   * - Spare reach (30 um allowed)
     - -
     - 27.11 um largest (``hold20768``), 9.59 um median
   * - Power at TT, workload
     - 82.8 mW
     - 82.8 mW
   * - Static IR drop
     - 2.04%
     - 2.04%
   * - Masks changed
     - all
     - all (the spares are new base-layer cells)

No timing path gained or lost a cell. The worst setup path is now
``chk0_valid`` to ``g_port[0].u_port.spare_check_q[26]`` (+9.1 ps in
release 1.1), and the worst hold path is still ``fab_req_ready[8]`` to
``u_fabric_if.taken_q[8]``. Both moved with their reference register: the
sign-off measures each port's budget from a register of its clock (the
``-reference_pin`` of its effective constraints), and for these ports it chose
another register in release 1.2, ``u_scoreboard/page_q[999]`` in place of
``u_scoreboard/marked_q[19]`` for ``chk0_valid``, whose clock arrives 1.5 ps
later at SS, and ``u_scoreboard/page_q[164]`` in place of
``u_walker_if/fill_entry_valid[0]`` for ``fab_req_ready[8]``. The data paths'
delays differ by under 0.2 ps. Why the sign-off chose other registers was not
traced; the clock nets' loads differ by hundredths of a femtofarad after the
tie nets were routed.

Frozen figures
--------------

``frozen`` passed against release 1.1's final database, keeping ports,
netlist, placement, clock tree, pins, pin order and outline, with only
``spare_*`` under ``except`` (``signoff/rmt_eco2.toml``)::

   PASS  frozen       8 of 8 items passed, 248 s
           note: netlist: frozen.except allows 902 changes
           note: clock_tree: frozen.except allows 82 changes
   cells_added 902, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 558

The netlist item counts the 902 spare cells, and the clock tree item the 82
spare registers, whose clock pins are tied low; the removed fill is not
counted by the placement item. No functional cell was added, removed, resized
or moved. Of the 558 nets rerouted, 164 are the groups' tie nets; the others
lie beside the new cells, where the incremental detailed router moved wires
while it cleared the violations that the new tie nets began with (643 in
trial run U1, run record ECO 2 and ECO 3 trial runs). Which nets those are
was not listed here.

What was not run or did not pass
--------------------------------

- The sign-off's release run of ``rmt_eco2`` read the rows that run U3
  recorded in ``runs/signoff.csv``.
- ECO 2's script repeats eleven lines of ECO 1's handling of DRT-1231 (a pin
  without an access point) instead of sharing them; the DEF is the same
  either way, and the script was not changed, since a change would rerun the
  release.
