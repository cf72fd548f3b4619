Page reverse-map tracker: integration notes
===========================================

The page reverse-map tracker ``rmt`` is handed to the chip as a hard block,
one per memory-controller group. It is a flat ASAP7 block with 16
``fakeram_256x64`` SRAMs, routed on M2 to M7, with its power mesh on M8 and
M9. The memory controllers connect on the south edge, the coherent fabric on
the north edge, the security processor, the table walker and APB on the west
edge, and the tester on the east edge. What each pin carries, and the
protocols and registers behind it, are given in the interface specification.

Release 1.4 (commit ee7834d, run L7) is the current hand-off. It is new base layers built
from RTL at 1.125 GHz: release 1.3's function with four repairs (interface
specification, Reassignment, APB reset, ``apb_rdata`` and ECC injection),
the three timing changes of release 2.0's RTL freeze (the plan, RTL freeze of
release 2.0), and release
1.3's outline, macro places, pins, M7 bands and power grid, whose scripts are
unchanged. The walker's integration rules for access after a purge and after
the reassign command's handshake are new (Integration rules). It has no spare
cells. Its views are those of
``views/``. Its figures are in the README and the run record Release 1.4; the
figures below that name runs S10 to S13 are those of releases 1.0 to 1.3.
Release 1.4 is not signed off. It passes the sign-off command, and two of the
project's own scripts miss in the same run: the views check on
``fill_data[40]`` and ``fill_data[41]`` (Hand-off files) and the unintended
clock skew (Open items).

Release 1.3 (commit 175409c, run S13) is the previous hand-off and the last
one that is signed off. It is release 1.2
(the same commit and run) with ECO 3, a fix in the metal layers alone on
release 1.2's spare cells, and release 1.2 is release 1.1 (commit 0069911,
runs S11 and S12, which gave the same figures) with ECO 2, which added spare
cells in sites that fill held. Release 1.1 is release 1.0 (commit ef1f7e4,
run S10) with ECO 1, which drives each handshake output straight from a
flip-flop and puts a buffer beside every input whose first cell stood more
than 40 um from its pin, on release 1.0's database; no pin, the outline, no
placed cell of release 1.0 but the 37 removed gates and buffers, and no cell
of the clock tree changed (run record Release 1.1). ECO 2 and ECO 3 changed
no pin, the outline, no functional cell and no cell of the clock tree (run
records Release 1.2 and Release 1.3). Figures named for run S10 are release
1.0's and stand for the later releases where the ECOs did not touch them; run
S11's are named where ECO 1 did, and run S13's where ECO 2 or ECO 3 did.
Every position in this document was read from the routed database, and every
measured figure comes from the sign-off report, unless another source is
named.

Hand-off files
--------------

The hand-off views of release 1.3 are those of commit 175409c, which holds
them with the make rules that built them: the abstract and the timing models
under ``views/eco3/`` and the early libraries under ``views/eco3/min/`` of
that commit, written by its ``make eco3-views`` from the ECO's final database
and checked equal to the built ones by the ECO's sign-off in run S13. The
views of the earlier releases are in the same commit: release 1.0's in
``views/``, release 1.1's in ``views/eco1/`` and release 1.2's in
``views/eco2/``. ``make releases-1`` rebuilds them all in a work tree of that
commit. The ``views/`` folder of later commits holds release 1.4's views,
written by ``make views`` from run L6's final database (commit 80626f6) and
rebuilt equal by run L7, the ``make signoff`` of release 1.4. Release 2.0, for
the 1.25 GHz grade, is not released yet.

.. list-table::
   :header-rows: 1
   :widths: 26 14 60

   * - File
     - Committed
     - Content
   * - ``rmt.gds``
     - no
     - the layout stream that the sign-off judged, unchanged
   * - ``rmt.lef``
     - yes
     - the abstract: outline, signal pins on M4 and M5, supply pins on M9,
       obstructions on M1 to M9 except at the pins and inside the reserved M7
       bands
   * - ``rmt_ss.lib``, ``rmt_tt.lib``, ``rmt_ff.lib``
     - yes
     - timing models of mode ``func`` at SS, TT and FF, each written in a tool
       session of its own, with the pin capacitances and the block's leakage
       at that corner
   * - ``rmt_ss_min.lib``, ``rmt_tt_min.lib``, ``rmt_ff_min.lib``
     - yes
     - early libraries of the same models, whose clock-to-output arcs hold
       each output's early arrival, read as the min library of their corner
   * - ``rmt.v``, ``rmt_pg.v``
     - no
     - the final netlist, without and with supply pins
   * - ``rmt.spef``
     - no
     - parasitics of every routed net
   * - ``rmt_func.sdc``, ``rmt_shift.sdc``
     - no
     - the constraints of each mode as the tools read them, with every value
       written out

The kit's extraction rules hold one RC corner, so ``rmt.spef`` serves the SS,
TT and FF timing alike. The timing models take the clock pins without a
driving cell, because the model would otherwise count the driver's delay into
every arc. The chip's own clock driver and its wire are therefore timed at the
chip level. The leakage in each model is the total of the block at that corner
from the final database, the SRAMs' share taken from their typical-only view
(see Estimates). The models hold no internal or switching power.

Each model input carries its setup and hold arcs at the slew that a
``BUFx4_ASAP7_75t_R`` gives it in the block, and each output its
clock-to-output without load, so the chip's own driver and load are added at
the chip level. The arcs hold no derates, and the chip applies its own. The
setup arcs of ``rst_n`` and ``presetn`` hold the whole path from the pin to
the synchronizer with its setup time and no clock latency, because the chip
bounds these pins with ``set_max_delay -ignore_clock_latency`` as the block
does (see Resets).

A Liberty arc holds one delay, and the model keeps the late clock-to-output
of each output. The early one is shorter on every output, because early
timing takes the low end of each cell pin's capacitance range in the kit's
libraries, so the clock tree and the output path switch faster. The early
library of each corner equals the model except that each output's
clock-to-output tables are moved down by its early arrival less its late one,
rise and fall apart. The chip must read it as the corner's min library
(``read_liberty -min`` in OpenSTA), since the model alone is optimistic for
output hold, by 9 to 23 ps at SS on run S10's database.

The project's own check of the views reads each model, with its early library,
in a one-cell top and compares every port's setup and hold slack with flat
timing of the routed block under the same constraints. On release
1.3's views every port agrees within 5 ps at every corner, outputs' hold
included: 1,394 checks a corner, the largest difference 3.6 ps (the output hold
of ``vrd2_data[1]`` at FF, run S13), as on release 1.1's (run S11) and
release 1.2's (run S13). Release 1.0's models differed on four
inputs, by up to 18.5 ps at SS, whose first cells stood 80 to 146 um from their
pins; ECO 1 put a buffer beside each of the 15 inputs whose first cell stood
more than 40 um away.

Release 1.4's flow moves each input buffer that stands more than 40 um from
its pin beside it after placement. On its views (run L7) every port agrees
within 5 ps at every corner except ``fill_data[40]`` and ``fill_data[41]``,
whose first cells stand 70 um from their pins, since placement replaced their
input buffers by wire buffers that the move does not take:
``fill_data[40]`` differs by up to 9.0 ps at SS, 7.7 ps at TT and 5.7 ps at
FF, ``fill_data[41]`` by up to 5.5 ps at SS. For both the model is
pessimistic for setup and optimistic for hold by that much, against a flat
hold slack of at least 39.1 ps at FF. Output hold agrees within 3.1 ps.

The GDS holds each ``fakeram_256x64`` as an empty cell of that name, because
the kit's SRAM has no layout. The memory's own layout must be merged in for
those 16 instances at the chip level.

Outline and orientation
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Value
   * - die
     - 217.188 x 144.720 um (aspect 1.501), origin (0, 0) at the south-west
       corner
   * - core
     - 2.160 to 215.028 um in x, 2.160 to 142.560 um in y
   * - standard-cell rows
     - 0.270 um high on the 0.054 um site ``asap7sc7p5t``, the first row at
       y = 2.160 um in R0
   * - orientation
     - R0 only

The specification assigns every interface to an edge, and every mirror or
rotation of the block would move some of them to another edge. A rotation by
90 degrees would also turn the reserved M7 bands across the chip's vertical M7
tracks. The block is therefore placed in R0.

The SRAMs stand in four quads along the north edge, one quad for each slice.
The two SRAMs west of each channel are mirrored (MY) so that the pins of all
four face the channel. The channel holds the ECC decoders, and the fabric pins
stand above its north end.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Slice
     - Quad, x (um)
     - Channel, x (um)
     - SRAM rows, y (um)
   * - 0
     - 14.190 to 59.130
     - 30.910 to 42.410
     - 54.096 to 96.096 and 99.072 to 141.072
   * - 1
     - 62.130 to 107.070
     - 78.850 to 90.350
     - as slice 0
   * - 2
     - 110.070 to 155.010
     - 126.790 to 138.290
     - as slice 0
   * - 3
     - 158.010 to 202.950
     - 174.730 to 186.230
     - as slice 0

Pins
----

The block has 727 signal pins and two supply pins, ``VDD`` and ``VSS``. Signal
pins lie on the die boundary, each on a track of its layer. Pins on the south
and north edges are M5 rectangles 0.024 um wide and 0.192 um deep, on the
tracks at x = 0.012 + 0.048 k um. Pins on the west and east edges are M4
rectangles 0.192 um deep and 0.024 um wide, on the tracks at y = 0.012 +
0.048 k um. Every bus is placed with bit 0 first, nearest the origin. The
tables give the centres of the first and last pin of each group. Within a
group the pitch is 0.72 to 0.77 um on the south edge, 0.34 to 0.43 um on the
north edge, 0.43 to 0.48 um on the west edge and 3.89 to 3.94 um on the east
edge. The functions of the pins are given in the interface specification,
section Ports.

Each memory-controller port takes a quarter of the core width on the south
edge, port 0 in the west, so that its registers sit under its pins. ``clk``
lies at the centre of that edge, between ports 1 and 2.

.. list-table:: South edge, M5, x of the pin centre from west to east
   :header-rows: 1
   :widths: 46 9 9 18 18

   * - Pins, in order
     - Count
     - Dir
     - First (um)
     - Last (um)
   * - ``chk0_valid``, ``chk0_ready``
     - 2
     - in, out
     - 2.508
     - 3.276
   * - ``chk0_data[0:47]``
     - 48
     - in
     - 3.996
     - 38.748
   * - ``vrd0_valid``, ``vrd0_data[0:11]``
     - 13
     - out
     - 39.468
     - 48.348
   * - ``cmt0_valid``, ``cmt0_tag[0:7]``
     - 9
     - in
     - 49.116
     - 55.020
   * - ``chk1_valid``, ``chk1_ready``
     - 2
     - in, out
     - 55.740
     - 56.460
   * - ``chk1_data[0:47]``
     - 48
     - in
     - 57.180
     - 91.260
   * - ``vrd1_valid``, ``vrd1_data[0:11]``
     - 13
     - out
     - 91.980
     - 100.716
   * - ``cmt1_valid``, ``cmt1_tag[0:7]``
     - 9
     - in
     - 101.436
     - 107.244
   * - ``clk``
     - 1
     - in
     - 108.588
     - 
   * - ``chk2_valid``, ``chk2_ready``
     - 2
     - in, out
     - 109.980
     - 110.700
   * - ``chk2_data[0:47]``
     - 48
     - in
     - 111.420
     - 145.500
   * - ``vrd2_valid``, ``vrd2_data[0:11]``
     - 13
     - out
     - 146.220
     - 154.908
   * - ``cmt2_valid``, ``cmt2_tag[0:7]``
     - 9
     - in
     - 155.628
     - 161.436
   * - ``chk3_valid``, ``chk3_ready``
     - 2
     - in, out
     - 162.204
     - 162.924
   * - ``chk3_data[0:47]``
     - 48
     - in
     - 163.644
     - 198.396
   * - ``vrd3_valid``, ``vrd3_data[0:11]``
     - 13
     - out
     - 199.116
     - 207.996
   * - ``cmt3_valid``, ``cmt3_tag[0:7]``
     - 9
     - in
     - 208.764
     - 214.668

The fabric pins stand over the four SRAM channels, with clusters 0 to 5 and
bits 0 to 9 of ``fab_req_data`` over the channel of slice 0 and so on to the
east. Each cluster's three pins are placed together. The north edge carries no
pin outside the channels.

.. list-table:: North edge, M5, x of the pin centre from west to east
   :header-rows: 1
   :widths: 46 9 9 18 18

   * - Pins, in order
     - Count
     - Dir
     - First (um)
     - Last (um)
   * - ``fab_req_valid[c]``, ``fab_req_ready[c]``, ``fab_ack[c]`` for c = 0 to 5
     - 18
     - in, out
     - 31.596
     - 37.980
   * - ``fab_req_data[0:9]``
     - 10
     - out
     - 38.364
     - 41.724
   * - ``fab_req_valid[c]``, ``fab_req_ready[c]``, ``fab_ack[c]`` for c = 6 to 11
     - 18
     - in, out
     - 79.548
     - 86.172
   * - ``fab_req_data[10:18]``
     - 9
     - out
     - 86.556
     - 89.676
   * - ``fab_req_valid[c]``, ``fab_req_ready[c]``, ``fab_ack[c]`` for c = 12 to 17
     - 18
     - in, out
     - 127.500
     - 134.076
   * - ``fab_req_data[19:27]``
     - 9
     - out
     - 134.508
     - 137.580
   * - ``fab_req_valid[c]``, ``fab_req_ready[c]``, ``fab_ack[c]`` for c = 18 to 23
     - 18
     - in, out
     - 175.404
     - 182.028
   * - ``fab_req_data[28:36]``
     - 9
     - out
     - 182.412
     - 185.532

The command and walker pins are placed towards the south of the west edge,
beside the engine and the walker interface, and the APB pins towards the north.
``rst_n`` is the southernmost pin of that edge. Note that
``miss_data[63:40]`` are always zero.

.. list-table:: West edge, M4, y of the pin centre from south to north
   :header-rows: 1
   :widths: 46 9 9 18 18

   * - Pins, in order
     - Count
     - Dir
     - First (um)
     - Last (um)
   * - ``rst_n``
     - 1
     - in
     - 2.412
     - 
   * - ``cmd_valid``, ``cmd_ready``
     - 2
     - in, out
     - 2.892
     - 3.372
   * - ``cmd_data[0:63]``
     - 64
     - in
     - 3.852
     - 34.044
   * - ``cmd_rsp_valid``, ``cmd_rsp_data[0:9]``
     - 11
     - out
     - 34.524
     - 39.276
   * - ``miss_valid``, ``miss_ready``
     - 2
     - in, out
     - 39.756
     - 40.236
   * - ``miss_data[0:63]``
     - 64
     - out
     - 40.716
     - 70.908
   * - ``fill_valid``, ``fill_ready``
     - 2
     - in, out
     - 71.388
     - 71.868
   * - ``fill_data[0:63]``
     - 64
     - in
     - 72.348
     - 102.540
   * - ``pclk``
     - 1
     - in
     - 103.020
     - 
   * - ``presetn``
     - 1
     - in
     - 103.500
     - 
   * - ``apb_sel``, ``apb_enable``, ``apb_write``
     - 3
     - in
     - 103.980
     - 104.940
   * - ``apb_addr[0:11]``
     - 12
     - in
     - 105.420
     - 110.700
   * - ``apb_wdata[0:31]``
     - 32
     - in
     - 111.180
     - 126.012
   * - ``apb_rdata[0:31]``
     - 32
     - out
     - 126.492
     - 141.372
   * - ``apb_ready``, ``apb_slverr``
     - 2
     - out
     - 141.852
     - 142.332

The scan pins take the whole east edge, with ``scan_en`` and ``test_mode`` at
its south end.

.. list-table:: East edge, M4, y of the pin centre from south to north
   :header-rows: 1
   :widths: 46 9 9 18 18

   * - Pins, in order
     - Count
     - Dir
     - First (um)
     - Last (um)
   * - ``scan_en``
     - 1
     - in
     - 4.092
     - 
   * - ``test_mode``
     - 1
     - in
     - 8.028
     - 
   * - ``scan_in[0:16]``
     - 17
     - in
     - 11.916
     - 74.316
   * - ``scan_out[0:16]``
     - 17
     - out
     - 78.204
     - 140.604

M7 bands for chip buses
-----------------------

One third of the M7 tracks over the block are reserved for chip buses that
cross it. M7 is vertical, with 3,394 tracks over the die at x = 0.016 +
0.064 k um. The block reserves 1,131 of them in eight bands of whole tracks,
one centred in each eighth of the width. Each band runs over the whole die
height, from y = 0 to 144.720 um, and is an M7 routing blockage in the block.
The block has no M7 shape inside a band (the project's own check on run S10).
Outside the bands M7 carries the block's own signal wires and one pair of
supply straps midway between each two neighbouring bands, so chip buses
must keep to the bands.

.. list-table::
   :header-rows: 1
   :widths: 12 22 22 22 22

   * - Band
     - Tracks
     - West edge, x (um)
     - East edge, x (um)
     - Width (um)
   * - 0
     - 142 to 283
     - 9.088
     - 18.144
     - 9.056
   * - 1
     - 566 to 707
     - 36.224
     - 45.280
     - 9.056
   * - 2
     - 990 to 1131
     - 63.360
     - 72.416
     - 9.056
   * - 3
     - 1414 to 1554
     - 90.496
     - 99.488
     - 8.992
   * - 4
     - 1838 to 1978
     - 117.632
     - 126.624
     - 8.992
   * - 5
     - 2262 to 2402
     - 144.768
     - 153.760
     - 8.992
   * - 6
     - 2686 to 2826
     - 171.904
     - 180.896
     - 8.992
   * - 7
     - 3110 to 3250
     - 199.040
     - 208.032
     - 8.992

Bands 0 to 2 hold 142 tracks and bands 3 to 7 hold 141. The band edges lie
half a wire width (0.016 um) outside the first and last track. The chip's M7
tracks over the block must fall on the block's track grid. The specification
(section Power grid and M7 reservation) states that the bands are left open
in the block's abstract.

Power connection
----------------

The block has one supply net, ``VDD``, and one ground net, ``VSS``. The supply
is 0.63 V at the slow corner and 0.70 V at the typical corner. The mesh ends in horizontal M8 straps and vertical M9 straps, 1.6
um wide at a pitch of 20 um per net. The M9 straps are the block's supply pins,
11 for each net, and the chip's grid must connect to all 22. M8 and M9 carry no
signal over the block.

.. list-table::
   :header-rows: 1
   :widths: 14 14 36 36

   * - Net
     - Layer
     - Straps
     - Extent
   * - ``VSS``
     - M9 (pins)
     - x = 6.360 + 20 k to 7.960 + 20 k um, k = 0 to 10
     - y = 2.151 to 142.569 um
   * - ``VDD``
     - M9 (pins)
     - x = 9.560 + 20 k to 11.160 + 20 k um, k = 0 to 10
     - y = 2.151 to 142.569 um
   * - ``VSS``
     - M8
     - y = 6.360 + 20 k to 7.960 + 20 k um, k = 0 to 6
     - x = 6.360 to 207.960 um
   * - ``VDD``
     - M8
     - y = 9.560 + 20 k to 11.160 + 20 k um, k = 0 to 6
     - x = 9.560 to 211.160 um

Below the mesh the grid has M7 strap pairs between the bands, M5 and M6
straps at 5.4 um, and M1 and M2 follow-pins. The SRAMs take their supply on
their M4 pins through the M5 straps over them.

The static IR drop of run S10 is 13.9 mV on ``VDD`` and 14.3 mV on ``VSS``,
computed from the power at TT with ideal supplies at the 11 M9 pins of each
net. Sign-off gives them as 1.98% and 2.04% of the typical supply of 0.70 V,
against the specification's limit of 3% per rail. The chip's own drop to those
pins adds to the block's. Taken against 3% of 0.63 V (18.9 mV, specification,
section IR drop), the chip's grid has 4.6 mV left on ``VSS`` and 5.0 mV on
``VDD``. These figures are estimates (see Estimates).

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 16 30 27 27

   * - Item
     - Condition
     - ``clk``
     - ``pclk``
   * - SDC clock
     - 
     - ``core_clk``
     - ``apb_clk``
   * - pin
     - 
     - south, x = 108.588 um, M5
     - west, y = 103.020 um, M4
   * - period
     - ``func``
     - 889 ps (1.125 GHz)
     - 5 ns (200 MHz)
   * - period
     - ``shift``
     - 10 ns
     - 10 ns
   * - uncertainty
     - setup, hold
     - 27 ps, 8 ps
     - 27 ps, 8 ps
   * - mean arrival at the port registers, run S10
     - SS, TT, FF
     - 393.3, 291.1, 233.6 ps
     - 70.0, 51.9, 41.9 ps
   * - port-register skew, run S11 (S10: 35.4 ps)
     - SS, against its limit
     - 35.5 ps of 44.5 ps
     - 2.1 ps of 250 ps

The clocks are asynchronous to each other. The only crossings are the APB
request and acknowledge, each through a two-flop synchronizer, the data held
across them, and the two resets. The ``clk`` tree is rooted at its pin and
spans the die, and the ``pclk`` tree is small and sits at the west end.

Every port budget counts from the mean clock arrival at the block's port
registers, not from the clock pin. Chip timing to and from the block must
therefore take the arrival above into account, through the block's timing
model or by feeding ``clk`` and ``pclk`` correspondingly early. Sign-off reads a
clock-pin slew of 42.3 ps at TT (limit 60 ps) and a skew of 93.7 ps at SS over
all registers of the block.

Resets
------

Both resets are active low and asynchronous. Each is synchronized, on
assertion and on release, in every domain that it resets, and every flop with
a reset uses it synchronously. Both clocks must therefore run while a reset is
held. The two resets can be asserted in any order and overlap in any way.

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - Pin
     - Minimum low time
     - Effect
   * - ``rst_n``
     - 20 ns (4 ``pclk`` periods, 23 ``clk`` periods)
     - Resets the core domain. The table is then initialized, and
       ``chkN_ready``, ``fill_ready`` and ``cmd_ready`` rise within 264
       ``clk`` edges after ``rst_n`` rises. The tracker is left locked, and
       checks are denied until a resume command is accepted.
   * - ``presetn``
     - 20 ns (4 ``pclk`` periods)
     - Resets the APB completer alone. ``apb_ready`` is low from the
       ``pclk`` edge after the reset takes effect until it ends, so an access
       that the core has served or refused can still complete at the edge at
       which the reset takes effect, also after its requester has left it. No
       core-domain pin is affected.

The minimum follows from the synchronizers. A change at a reset pin reaches
the synchronizer's output within three edges of its clock, and the flops
behind it need one more edge with the reset asserted, so a pin is held for
four periods of the slowest clock that it reaches. Both pins reach ``pclk``.
In release 1.1 the core and APB resets come from a third flop behind their
synchronizers, which delays assertion and release alike, so the minimum is
unchanged and each reset acts one edge later after its pin. The valid, ready
and APB completion outputs of a domain are defined from the fourth rising edge
of its clock after its reset pin falls (the third in release 1.0). What each reset does
to transfers in flight is given in the interface specification, section
Resets.

The reset pins have no port budget. Each is bounded from its pin to the
synchronizers by one core period (889 ps) in ``func`` and one shift period
(10 ns) in ``shift``, without a hold check.

Spare cells and the revision
----------------------------

Release 1.2 adds spare cells for the chip's metal-only fixes, and release 1.3
is the first such fix. The figures here come from run S13, commit 175409c,
which made both releases (run records Release 1.2 and Release 1.3).

The block holds 82 groups of spare cells on a 16 um lattice, each with two
``INVx2``, a ``BUFx4``, a ``NAND2x2``, a ``NOR2x2``, an ``AOI21x1``, an
``OAI21x1``, an ``XOR2x2``, an ``SDFHx1`` and a ``TIELOx1`` and ``TIEHIx1``
that hold every input (all LVT). In release 1.2 every standard cell has a
complete group within 27.1 um (Manhattan, to the farthest member). The members are named
``spare_G_FUNCTION`` and are ``dont_touch``, the tie nets are ``spare_G_lo``
and ``spare_G_hi``, and the registers are outside the scan chains with their
clock pins tied low. A fix connects a member's inputs to functional nets in
place of its tie net, and a register's clock pin to the nearest clock leaf.
Release 1.3 uses nine members of two groups (``spare_70`` and ``spare_76``) and
changes the masks M1 to M5 and V1 to V4. V0, V5 to V9 and M6 to M9 are
release 1.2's. For the chip's ECO planning: 893 of the 902 spares are free,
and 80 of the 82 groups complete. Around the APB completer and the register
file's read data, 320 cells have no complete free group within 30 um, the
farthest 39.1 um away (``output557``); a fix there takes a group up to 39.1 um
away, or the members of the two used groups that are still free; ``make
spare-reach`` measures the free groups' reach on a final database.

``ID[7:0]`` holds the revision. Releases 1.0 to 1.2 read 0x01 and release 1.3
reads 0x02 (``ID`` = 0x524D5402), so software can tell whether
``apb_slverr`` changes only with a completion that ``apb_ready`` shows.

Scan
----

The block has full scan in 17 chains, stitched in placement order after global
placement. Chains 0 to 15 hold the ``clk`` domain and chain 16 the ``pclk``
domain, so that no chain crosses clocks. Both clocks shift at 100 MHz (10 ns).
``SDFHx1`` has only an inverted output, so each chain ends in an inverter or a
buffer as its length requires, and every ``scan_out`` repeats its ``scan_in``
unchanged, delayed by the chain length.

.. list-table::
   :header-rows: 1
   :widths: 20 16 30 34

   * - Chain
     - Clock
     - Scan cells, run S11
     - Cell driving ``scan_out``
   * - 0
     - ``clk``
     - 563
     - ``BUFx2_ASAP7_75t_L``
   * - 1
     - ``clk``
     - 558
     - ``BUFx2_ASAP7_75t_L``
   * - 2
     - ``clk``
     - 556
     - ``BUFx2_ASAP7_75t_L``
   * - 3
     - ``clk``
     - 556
     - ``BUFx2_ASAP7_75t_L``
   * - 4
     - ``clk``
     - 556
     - ``BUFx2_ASAP7_75t_L``
   * - 5
     - ``clk``
     - 556
     - ``BUFx2_ASAP7_75t_L``
   * - 6
     - ``clk``
     - 556
     - ``BUFx2_ASAP7_75t_L``
   * - 7
     - ``clk``
     - 557
     - ``BUFx2_ASAP7_75t_L``
   * - 8
     - ``clk``
     - 557
     - ``BUFx2_ASAP7_75t_L``
   * - 9
     - ``clk``
     - 556
     - ``BUFx2_ASAP7_75t_L``
   * - 10
     - ``clk``
     - 556
     - ``BUFx2_ASAP7_75t_L``
   * - 11
     - ``clk``
     - 556
     - ``INVx2_ASAP7_75t_L``
   * - 12
     - ``clk``
     - 555
     - ``INVx2_ASAP7_75t_L``
   * - 13
     - ``clk``
     - 558
     - ``INVx2_ASAP7_75t_L``
   * - 14
     - ``clk``
     - 559
     - ``INVx2_ASAP7_75t_L``
   * - 15
     - ``clk``
     - 572
     - ``INVx2_ASAP7_75t_L``
   * - 16
     - ``pclk``
     - 88
     - ``BUFx2_ASAP7_75t_L``

The 17 chains hold all 9,015 registers of release 1.1 (run S11): the 8,977 of
release 1.0 (run S10: eleven chains of 556, five of 555 and chain 16 of 86),
less the engine's response register, and the 37 pin registers and two reset
flops of ECO 1, each behind the register it follows. A shift simulation of the
final netlist of run S11 flushed every chain unchanged (the project's own
check). Releases 1.2 and 1.3 keep the same chains: the 82 spare registers,
whose clock pins are tied low, stand outside them, and the shift simulation
of each release's final netlist in run S13 flushed every chain unchanged.

.. list-table::
   :header-rows: 1
   :widths: 18 16 16 50

   * - Pin
     - ``func``
     - ``shift``
     - Use
   * - ``scan_en``
     - 0
     - 1
     - shift enable of every scan flop and test enable of every clock gate,
       so that gated banks shift
   * - ``test_mode``
     - 0
     - 1
     - selects the raw reset pins in place of the synchronizers, so that the
       tester controls the resets directly

Both pins are held constant in each mode of the sign-off, so their own
transitions are not timed. Capture is not a mode of the sign-off.

Port budgets
------------

The block registers every port at its pins. The sign-off applies the outside
delays below, counted from the mean clock arrival at the port registers (see
Clocks), with a minimum delay of 0 on every port. It drives every input,
``clk`` and ``pclk`` included, from a ``BUFx4_ASAP7_75t_R`` and loads every
output with 4 fF. A chip driver weaker than that, or a larger load, must be
timed again at the chip level.

.. list-table::
   :header-rows: 1
   :widths: 34 12 10 16 28

   * - Ports
     - Mode
     - Clock
     - Outside delay
     - Left inside the block
   * - ``chk*``, ``vrd*``, ``cmt*`` (south)
     - ``func``
     - ``clk``
     - 355 ps
     - 889 - 355 - 27 = 507 ps
   * - ``fab_*`` (north)
     - ``func``
     - ``clk``
     - 490 ps
     - 889 - 490 - 27 = 372 ps
   * - ``cmd_*``, ``miss_*``, ``fill_*`` (west)
     - ``func``
     - ``clk``
     - 400 ps
     - 889 - 400 - 27 = 462 ps
   * - ``apb_*`` (west)
     - ``func``
     - ``pclk``
     - 2.5 ns
     - 5000 - 2500 - 27 = 2473 ps
   * - ``scan_in[0:15]``, ``scan_out[0:15]``
     - ``func``
     - ``clk``
     - 355 ps
     - 
   * - ``scan_in[16]``, ``scan_out[16]``
     - ``func``
     - ``pclk``
     - 2.5 ns
     - 
   * - every functional port
     - ``shift``
     - own
     - 355 ps
     - 
   * - ``scan_*``
     - ``shift``
     - own
     - 2.5 ns
     - 

Input and output delays apply alike. The north budget is the tightest, so
``fab_ack`` goes straight into its register and ``fab_req_ready`` is used only
by its own cluster's valid flop and that flop's pin register. Over the port
paths of release 1.0 (run S10) the worst output setup slack was +65.4 ps at SS
(``fab_req_valid[9]``). Release 1.1 meets every port budget at every corner
(run S11), and the worst setup slack of the block, +8.7 ps, lies inside it.

Rules at the ports
------------------

The tracker guarantees its ordering only if the units around it keep the
rules below. They are stated in full in the interface specification, section
Integration rules. Those on which the reassignment depends were decided with
the protocol models, and the last column names the model run, in the
specification's section Protocol models, that fails when the rule is broken.

Memory controllers and the commit ports
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A verdict is one cycle of ``vrdN_valid`` with no ready, and a commit is one
cycle of ``cmtN_valid``. One commit per port can be given at each edge, from
the edge after its allow verdict was sampled. A commit frees the lowest
allowed scoreboard entry of its port with its tag. The tracker sustains four
checks per cycle when each commit follows its verdict by two cycles. A later
commit holds its entry longer and lowers the rate, and ``chkN_ready`` falls
when the port holds no reserved entry. The uncontended verdict latency is 6
cycles for every port and slice (run S10), against the 8 to which the
controllers' write pipeline is sized.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Rule
     - Model run that fails without it
   * - Sample every verdict, and keep sampling while the tracker is locked.
     - 
   * - Commit each allowed write once, on the port that checked it and
       with its tag. A reassignment of the page waits for that commit without
       a time-out.
     - 
   * - Use a tag again on a port only once its earlier check was denied or
       missed, or its allowed write was committed.
     - 
   * - Drop a denied write, and check a missed write again at a time of its
       own choosing. Until the walker's fill has been applied, it misses
       again.
     - 
   * - After a core reset, treat checks without a verdict as not checked and
       their tags as free, and report to the security processor when every
       write allowed before the reset has committed.
     - ``no-commit-confirmation``

Commits are ignored from the edge at which a core reset takes effect through
the edge at which it ends. A later commit of a write allowed before the reset
frees nothing and is counted in ``CNT_UNEXPECTED_COMMITS``.

Table walker
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Rule
     - Model run that fails without it
   * - Answer each miss request with exactly one fill of that page.
     - 
   * - Give a cluster access to a page only once a fill carrying its bit has
       been accepted at the fill port, and after a reassignment of the page
       has purged the cluster, only once such a fill has been accepted after
       that purge.
     - ``grant-without-fill``
   * - Send in each fill the walker's whole sharer set for the page. Remove a
       cluster from that set only after a reassignment of the page has purged
       it, and only if it has not been given access since.
     - ``walker-sharers-cleared``
   * - Before the security processor sends a reassign command, name the new
       owner in the walker's table and have every fill of the page made under
       the old owner accepted at the fill port. Keep the old owner's sharers in
       fills of the page until the response.
     - ``walker-owner-late``
   * - From naming the new owner until the reassign command's handshake, give
       no cluster access to the page.
     - ``grant-before-command``
   * - After the handshake, give access only once a fill carrying the
       cluster's bit has been accepted after the handshake's edge. A fill with
       the new owner's key accepted earlier can reach the table before the
       engine reads the set, and is then dropped as a fill of another key.
     - not modelled (the model's walker gives access at its fill's
       acceptance); ``test=reassign``, joined sharers

Fills do not wait for the miss port, so a walker that holds misses back does
not stop the fills that free MSHR entries.

Security processor
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Rule
     - Model run that fails without it
   * - Send resume after power up, once the table is initialized
       (``STATUS[0]``). The tracker denies every check until then.
     - 
   * - After a core reset, send no command until the memory controllers
       report that every write allowed before the reset has committed. Then
       send again each reassignment that received no response, and then send
       resume.
     - ``no-commit-confirmation``

``cmd_ready`` is high only while the engine is idle and the table is
initialized, and it falls on the accepting edge, so one command runs at a
time. A reassignment has no time-out. It ends only when every sharer cluster
has acknowledged and every earlier allowed write of the page has committed.

Clusters on the coherent fabric
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Rule
     - Model run that fails without it
   * - Hold ``fab_ack[c]`` low from the edge after accepting a request until
       all requests from this tracker are complete, and high otherwise. It is
       a level, not a pulse.
     - ``acknowledge-pulse``
   * - Work on a flush or purge only after ``fab_ack[c]`` has fallen, and
       complete each request in finite time.
     - 

Each cluster has its own ``fab_req_valid`` and ``fab_req_ready`` bit, and the
37-bit ``fab_req_data`` is shared and held while any valid bit is high. A
cluster's ``fab_req_ready`` may depend on its valid.

Estimates
---------

The ``fakeram_256x64`` has a typical-only timing view and no layout, so the
following figures of run S10 are estimates:

- the timing of every path that starts or ends at an SRAM pin, including the
  E3 read through the correction and the hold of the SRAM inputs. The
  constraints derate the SRAM's own delays by 10% instead of 5% for this
  reason.
- the power, 82.7 mW on the workload at TT, of which 50.6 mW is in the SRAMs
  and 2.27 mW is leakage. The SRAM figure is what their Liberty view gives
  for the workload, about 3.2 mW each, above the 2.0 mW per SRAM that the
  specification takes for the analysis. The activity comes from a simulation
  without cell delays, so glitch power is left out.
- the static IR drop, which rests on that power.
- DRC and LVS, which took the SRAMs as black boxes with their LEF pins. The kit
  has no LVS deck, so the GDS's metal and vias were traced to the cells' pins
  and no device was extracted.

Open items
----------

The open items of the design stand in the project's README, section Open
items. Those that bear on integration are these:

- The equivalence of RTL and final netlist is proved for every output and for
  9,271 of 9,275 register next states. The four left, bits of an event
  counter's increment, rest on 64 random runs of 20,000 cycles.
- The DRC deck ran on 66 of the die's 330 windows. It also left 29,666
  markers unjudged in 16 rules that stock blocks break too.
- Clock skew that the tree does not intend is 60.7 ps at SS on release 1.4
  (run L7), over the budget of 47 ps (specification, section Clock tree at
  800 ps), from the late port registers of the fabric interface against
  early leaves of slice 0. Port skew is 34.6 ps of the 44.5 ps allowed.
- The timing models of ``fill_data[40]`` and ``fill_data[41]`` differ from
  flat timing by more than the views check's 5 ps (Hand-off files).
- One SPEF serves every corner, since the kit's extraction rules hold one RC
  corner, and the timing models carry no internal or switching power.

The other open items concern verification (three surviving mutants and one
protocol-model fault run that stops on another assertion than expected), the
planned size in the limits and a fault of the router, and change nothing at
the pins.
