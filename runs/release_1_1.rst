Release 1.1
===========

Release 1.1 is release 1.0 with ECO 1 (pin registers on the handshake outputs
and buffers beside distant inputs), made by ``eco/rmt_eco1.tcl`` on release
1.0's final database. The cause was the views check of run S10, which found
the timing models optimistic for the hold of the reset-gated outputs::

   views_check: ss: 222 outputs have an early clock-to-output more than 5 ps below the model's single one, by up to 216.84 ps (cmd_rsp_valid)

and four inputs whose first cell stood 80 to 146 um from the pin::

   FAIL views_check: ff: input fab_req_ready[5] hold slack model 69.79 ps, flat 60.93 ps, off by 8.86 ps

Two causes lay in the design. Each of 37 outputs was a register ANDed with the
synchronized reset, so it had two clock-to-output paths and a model keeps one.
The RTL patch ``eco/rmt_eco1.patch`` gives each output a pin register that
loads its register's next value cleared by ``rst_early``, the synchronizer's
output, and moves the domain reset to a third flop behind the synchronizer, so
that ``rst_early`` is the reset of the next cycle. The patched units equal the
frozen ones at their ports in functional mode (``make eco1-proof``, decided by
abc pdr, with planted faults caught), and the bench passes on the patched RTL
with the testbench patch, whose reset models gain the same flop. The other
185 outputs over 5 ps at SS read apart because early timing takes the low end
of the kit's pin capacitance ranges, which a model with one arc cannot carry,
so the views now include an early library for each corner. The ECO script also puts
a buffer beside each input whose first cell stood more than 40 um from its
pin, the distance at which the wire's Elmore delay reaches half the 5 ps bar.

Run S12
-------

Release 1.1 is commit 0069911. Run S12 cloned it afresh with ``build/`` empty
and ran ``make signoff``, pinned to 8 flow threads (cores 0 to 7) and 12
sign-off jobs, with an empty home folder. The make exited 0 after 2 h 34 min::

   SIGNOFF PASS rmt: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS rmt_eco1: 31 passed; not applicable: antenna, levels, faults

Release 1.0's committed views were rebuilt byte for byte, and so were release
1.1's under ``views/eco1/`` (the ``rebuilt`` check); both ``record`` checks
found the figures of ``runs/signoff.csv``. The own scripts passed on both
layouts and the ECO's 12 proofs and 17 planted faults gave their expected
results, as in S11 below. The ECO session read release 1.0's database at
+6.34 ps of setup and +3.74 ps of hold against the sign-off's +8.48 and
+3.74 ps, and its log equals S11's line for line apart from run times; the
ECO's final DEF and layout picture equal S11's, and every figure of the two
sign-off reports equals S11's apart from the simulator's run time. Then, on
the same build::

   signoff run signoff/rmt_eco1.toml --release
   SIGNOFF PASS rmt_eco1: 31 passed; not applicable: antenna, levels, faults

Run S11
-------

S11 began as ``make signoff SIGNOFF_FLAGS=--record`` from a fresh clone of
commit b803149 with ``build/`` empty, pinned to 8 flow threads (cores 0 to 7)
and 12 sign-off jobs. Release 1.0's flow repeated S10 stage for stage: the ECO
session read its database at +6.34 ps of setup and +3.74 ps of hold against the
sign-off's +8.48 and +3.74 ps, as on S10's database. Release 1.0's sign-off
passed::

   SIGNOFF PASS rmt: 29 passed; not applicable: frozen, antenna, levels, faults, record

with its committed views rebuilt byte for byte and its recorded figures
unchanged. While release 1.0 ran, the clone was brought forward to commit
410117b, which changed only ECO files: trial T7 on S10's database had shown a
hold miss at a distant clock leaf, which 410117b mends. The recipe was stopped
in the ECO's first routing, and its remaining steps ran by hand in the same
folder::

   make eco1 eco1-views                         (410117b)
   make eco1-signoff SIGNOFF_FLAGS=--record      (ddbfa93, with the views just built committed)
   make x-after-reset utilization slvt-share m7-bands scan-shift views-check   (release 1.0)
   make eco1-own-checks eco1-proof               (0d1dc0d)
   signoff run signoff/rmt_eco1.toml --release

The ECO's sign-off, and then its release run on the same build::

   SIGNOFF PASS rmt_eco1: 30 passed; not applicable: antenna, levels, faults, record
   SIGNOFF PASS rmt_eco1: 31 passed; not applicable: antenna, levels, faults

The records of S11 are commit 5bcc999. S11 was not one ``make signoff`` from
one commit, which S12 above is.

The ECO script added 172 cells and removed 37. Of the 37 pin registers, 16 sit
within 10 um of their pins and 21 further away, beside the register that they
follow, whose clock arrives within 12 ps of the input port registers' mean
(``chk0_ready``'s 168 um from its pin, where its register's input had 76 ps of
slack; seven of the north edge's 90 to 100 um). A buffer stands beside each of 15
inputs whose first cell stood 40.8 to 146.1 um from its pin. The swap stage
made 8 threshold-voltage swaps, and the final stage read +8.19 ps of setup and
+3.69 ps of hold on the flow's own extraction.

The own scripts passed on release 1.1: x_after_reset from the fourth edge of
the reset on the patched RTL, utilization 52.80%, SLVT 18.25%, the M7 bands,
the scan shift through 17 chains of 563, 558, 556, 556, 556, 556, 556,
557, 557, 556, 556, 556, 555, 558, 559, 572 and 88 cells, the 12 proofs and 17 planted faults of the
patched units, and the views check::

   PASS views_check: ss: 1394 port checks, largest difference setup -2.61 ps (fill_data[55]), input hold 3.06 ps (fill_data[55]), output hold -2.46 ps (vrd2_data[1]), within 5.0 ps
   PASS views_check: ff: 1394 port checks, largest difference setup 3.57 ps (vrd2_data[1]), input hold 2.38 ps (fill_data[55]), output hold -3.64 ps (vrd2_data[1]), within 5.0 ps

On release 1.0 they passed as in S10, and the views check of release 1.0's
models failed as recorded there, on the four inputs alone (up to 18.49 ps at
SS), with output hold within 5 ps once release 1.0's early libraries, built by
``make views`` but not committed, are read.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (S10, commit ef1f7e4)
     - Release 1.1 (S12, commit 0069911; S11 the same)
   * - Setup at SS, ``func``
     - +8.5 ps
     - +8.7 ps
   * - Hold, worst corner
     - +3.7 ps (FF)
     - +2.6 ps (FF)
   * - Port skew (44.5 ps allowed)
     - 35.4 ps
     - 35.5 ps
   * - Clock-pin slew at TT (60 ps allowed)
     - 42.3 ps
     - 42.3 ps
   * - Views check, a corner
     - 1,164 of 1,172 within 5 ps; output hold not judged, 222 outputs over 5 ps at SS
     - 1,394 of 1,394 within 5 ps, output hold judged; largest 3.6 ps
   * - Synthesized / placed cells
     - 58,484 / 68,914
     - 58,539 / 69,049
   * - Power at TT (leakage)
     - 82.7 mW (2.27)
     - 82.8 mW (2.27)
   * - IR drop
     - 2.04%
     - 2.04%

Frozen figures
--------------

``frozen`` passed 7 of 7 items against release 1.0's final database (ports,
pins, pin order, outline, placement, clock tree) with the exceptions of
``signoff/rmt_eco1.toml``::

   cells_added 172, cells_removed 37, cells_resized 3, cells_moved 0, nets_rerouted 490

What was not run or did not pass
--------------------------------

- The sign-off's release runs of ``rmt_eco1`` in S11 and S12 read the rows
  that S11 recorded in ``runs/signoff.csv``.
- Hold at FF fell from +3.7 to +2.6 ps. The worst hold path of release 1.1
  runs from ``fab_req_ready[8]`` to ``u_fabric_if.taken_q[8]``, which read
  +4.9 ps in release 1.0 (S12's reports at FF). The ECO hung the pin register
  of ``fab_req_valid[23]`` on the same clock leaf,
  ``clkbuf_leaf_245_clk_regs``, whose load rose from 6.8 to 9.8 fF: the
  capturing clock arrives 1.9 ps later and its slew rises from 11.1 to
  13.7 ps, which adds 0.5 ps of hold time, while the data arrives at the same
  time within 0.2 ps. It passes; no repair was made.
- In test mode a pin register clears one edge after the reset pin (review rows
  EC2 and EC6), and both resets falling together still let ``apb_slverr``
  change inside the APB reset (EC4).
