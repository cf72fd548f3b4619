ECO 1 trial runs
================

ECO 1 makes each handshake output come straight from a flip-flop and puts a
buffer beside every input whose first cell stands more than 40 um from its pin
(see the specification, Clocks and resets, and the ECO script
``eco/rmt_eco1.tcl``). Before the release run, the script ran on run S10's
final database with S10's sign-off parasitics and report, and with the patched
RTL synthesized by the flow's own synthesis, pinned to 8 threads. Each trial
went through routing, the flow's extraction and swap stages and the final
stage. Figures are the final stage's own, at SS for setup and FF for hold.

The report line that called for the change is the views check of S10 at SS::

   views_check: ss: 222 outputs have an early clock-to-output more than 5 ps below the model's single one, by up to 216.84 ps (cmd_rsp_valid)

Before any edit, each trial read S10's database as the sign-off did: setup
+6.34 ps against the sign-off's +8.48 ps, hold +3.74 ps against +3.74 ps.

T1: pin registers at their pins
-------------------------------

Every pin register was placed at its pin. Its input is the frozen register's
input through one more gate, and 21 of the 37 frozen registers stand 50 to
184 um from their pins (``chk0_ready`` 184 um, ``fab_req_valid[5]`` 150 um).
Routing was clean, but after the swap stage one path still failed::

   g_port[0].u_port.ready_q$_SDFF_PP0_.eco1_d/Y (NAND2x1_ASAP7_75t_SL)  1115.1
   wire20899/Y ... wire20896/Y (four buffers)                            1265.0
   g_port[0].u_port.chk_ready$_SDFF_PP0_/D                              -53.0   slack (VIOLATED)

The gate and four buffers over 184 um cost 150 ps, on a register input that had
76 ps of slack. The script now places each pin register as near its pin as
that slack allows at 1 ps a micron, less 60 ps for the gate: 22 of the 37 are
at their pins, and ``chk0_ready``'s stays 168 um from its pin.

T2: escaped names and the reset's polarity
------------------------------------------

The sign-off's parasitics check failed: 128 of 69,664 loaded nets had no or
partial parasitics (``eco1_net_44``, ``net558`` and more). The new registers
were named with plain brackets (``g_port[0].u_port.chk_ready$_SDFF_PP0_``)
where the database escapes them (``g_port\[3\]...``), so the SPEF written for
them could not be read back (1,321 ``STA-1650`` lines). The script now escapes
the names. The equivalence check failed on 37 outputs and 399 registers: the
synchronizer's last stage is high in reset, not low, so the early clear had
the wrong polarity. The script now finds the polarity by logic simulation in
functional mode (the stage set to 0 and to 1, a port gate's reset input read)
and drives the early clear through an inverter. The pin register also takes
synthesis's own polarity now (D is the next value, an inverter after QN).

T3: scan enable and the equivalence check
-----------------------------------------

Setup +4.57 ps, hold +3.08 ps, every net routed, and the frozen check passed.
Three pin registers far from their frozen registers had taken those
registers' scan-enable nets and reached 403, 380 and 358 ps of slew on SE,
against the 320 ps limit. A pin register now takes the enable net of the
nearest frozen scan register.

The equivalence check then proved every output but found 300 register next
states different, all behind a port's accept (``spare_check_q``,
``token0_q``, ``head_valid`` of each port, the engine's ``blk_set`` and
``rsp_status_q``, the walker's ``fill_entry_valid``). The patched RTL had the
units' own logic read the pin register, while the layout kept the frozen logic,
which reads ``register & ~rst``. The two agree in every reachable state, but
the check compares next-state functions register by register, so it cannot
see that. The RTL patch now keeps the frozen expression for the logic inside
and gives the pin register alone the early clear, and the script moves only
the port's own buffer to the pin register. The engine's ``ready_q`` is kept
with a pin register beside it, and ``rsp_valid_q``, which nothing else reads,
stays the pin register itself.

T4
--

Stopped before routing ended, when the equivalence finding of T3 changed the
patch.

T5: clock leaves
----------------

Setup +5.37 ps and hold +3.20 ps in the final stage, three threshold-voltage
swaps, every net routed. The sign-off, run on its layout without the release
bars, passed the frozen, electrical, parasitics, slack and LVS checks and the
views check of the project passed at every corner, output hold included. Two
checks failed:

- ``clocks``: pin registers on their frozen register's leaf, up to 139 um
  away, reached 189 ps of clock slew at TT (60 allowed) on 8 clock pins, and
  four of them 59 ps of port skew at SS (44.5 allowed). A pin register now
  follows, in its scan chain, the nearest frozen scan register on the same
  ungated clock, and takes that register's leaf and scan enable.
- ``equiv``: 12 register next states differed, the event counters of the
  verdicts (``u_regs.events_q[24]`` to ``[27]``, ``[48]`` to ``[51]``,
  ``[72]`` to ``[75]``). The patched RTL fed the counters from the verdict
  pins, while the layout keeps them on the verdict register gated by the reset.
  The RTL patch now feeds them as before. The layout needed no change for it.

T6: port skew
-------------

Setup +5.17 ps and hold +3.19 ps in the final stage, 11 threshold-voltage
swaps. The sign-off's equivalence, RTL, frozen and rebuilt checks passed on its
layout, and no clock pin was over 45 ps of slew at TT. Port skew still failed
on five port registers, the worst the pin register of ``fab_req_valid[16]``::

   fail port_skew/func/SS/core_clk: 0.065091 ns (at most 0.04445), u_fabric_if.fab_req_valid[16]$_SDFF_PP0_/CLK at 0.4586, mean 0.3935; 5 of 996 port registers over

The nearest register that it followed sat on a late leaf. A pin register now
follows the nearest register on its clock whose clock arrives within 12 ps of
the mean of the input port registers (those behind buffers alone) in the ECO's
own timing at SS.

T7: hold at a distant leaf
--------------------------

Setup +4.49 ps, but hold -16.0 ps at FF in the final stage, after six rounds of
the swap stage. The pin register of ``fab_req_valid[12]`` had followed a
register tens of microns away, the nearest inside the arrival window, and took
its leaf across that distance::

   u_fabric_if.pending[12]$_SDFF_PP0_/CLK                        209.8
   u_fabric_if.pending[12]$_SDFF_PP0_.eco1_d/Y (AND2x2_ASAP7_75t_L)  276.1
   u_fabric_if.fab_req_valid[12]$_SDFF_PP0_/CLK (slew 88.2)      291.1
                                                                   -16.0   slack (VIOLATED)

Each pin register now sits beside the register that it follows, on the same
leaf, and no longer at the point that the setup slack allows. The release run
S11 is the first run of this form.
