First placement
===============

Run P1 took commit fc36a88 from RTL through ORFS synthesis and the project's
floorplan, power grid, scan swap and global placement stages (``make place
check-floorplan early``, 8 threads). It decided the scoreboard depth and showed
which port paths need work before the clock tree.

Size and ``SB_DEPTH``
---------------------

Synthesis gave 60,286 cells, 16 of them SRAMs, with 8,938 sequential cells.
That is above the estimate of about 48,000 at the smallest depth that gives
full rate, so ``SB_DEPTH`` stays at 44. The scoreboard alone is about 22,000
cells, 37% of the block. SLVT cells are 27% of the synthesized netlist, under
the limit of 32%.

Floorplan
---------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 217.8 x 145.3 um, aspect 1.499
   * - Utilization after halos
     - 52.00% from synthesized cells, 55.04% with placement buffers
   * - M7 reservation
     - 8 bands, 1,134 of 3,403 tracks
   * - Taps
     - no row without a tap (2,004 rows shorter than 14 um)
   * - Scan flops
     - 8,913 SDFH, none unswapped, chains not yet stitched

The floorplan check passed all 17 items. Given a copy of the placed database
with one SRAM turned to R0 and ``scan_en`` moved to the west edge, it failed
on the halos, the quads, the pin sides and the fabric pins, as it should.
``signoff run --early`` passed lock, placement, constrained, exceptions and sdc
in both modes.

Timing
------

The worst setup slack at SS in ``func`` is +0.5 ps, TNS 0, with ideal clocks:

::

   Startpoint: cmd_data[53] (input port clocked by core_clk)
   Endpoint: u_engine/state[2]$_SDFFE_PP0P_
     400.0  400.0 v input external delay
     ...    510.6 v u_engine/_1367_/Y (OR5x1_ASAP7_75t_SL)
     ...    837.2 v u_engine/state[2]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_L)
                0.5   slack (MET)

The next paths start at the same pin and end in the engine's pass register,
and then come ``miss_ready`` into the miss data register (+6.3 ps) and two
ready outputs formed after the synchronized reset's fanout (+3.4 ps). The
engine decodes a command in the cycle that accepts it, and the walker
interface selects its next miss request in the cycle of the handshake, so
both break the rule that port paths register at the pins. Both are changed in
the RTL before the clock tree is built.

Not checked in this run: hold, clock tree, routing and parasitics.

Second run
----------

Run P2 repeated the placement on commit affd8b6, after the command and
miss-ready pins were registered. Synthesis gave 60,655 cells (16 SRAMs, SLVT
26%), and the floorplan check passed all 17 items at 51.97% utilization after
halos. The worst setup slack is +0.6 ps, TNS 0. The worst paths no longer
start at a pin: they run from a slice's MSHR valid bits through its request
selection and the walker interface's round-robin choice to the miss request
registers, across the die from the east quads to the west edge. Placement
repair stops at zero slack, so the figure says that timing is met here, not
by how much.
