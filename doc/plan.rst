Page reverse-map tracker: specification
=======================================

The page reverse-map tracker checks each DRAM write of one memory-controller
group against the owner of its page, so that a confidential VM's memory is
written only under its own encryption key ID. The processor carries two
trackers, one per memory-controller group, and serves 96 cores in 24 clusters.

The tracker is a flat ASAP7 block at 1.125 GHz with about 48,000 standard cells
and 16 single-port 256x64 SRAMs (``fakeram_256x64``). Its top module is
``rmt``, which the sign-off takes as one level named ``rmt`` in the modes
``func`` and ``shift``. The one sizing parameter is ``SB_DEPTH``, the depth of
the scoreboard.

The pins, fields, registers and the rules seen at them are given in the
interface specification. This document describes how the block meets them.

Function
--------

Four memory-controller ports present write checks, one per port per cycle.
A crossbar steers each check by page bits [1:0] to one of four slices. A slice
holds a four-way set-associative part of the reverse-map table, one way per
SRAM, indexed by page bits [9:2] and tagged by page bits [29:10]. It reads the
four ways, corrects each word, compares tags and keys, and returns an allow,
deny or miss verdict to the port.

Misses are sent to the table walker, whose fills install entries. The
reassignment engine changes the owner of a page on a command from the security
processor. It blocks the page, flushes and purges it from the sharer clusters
over the coherent fabric, waits for the earlier writes of the page to commit,
and then writes the new owner. The scoreboard tracks each accepted check until
it is denied, missed or committed. Configuration and status are reached over
APB on their own clock.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Unit
     - Function
   * - ``rmt_port`` (x4)
     - skid buffer, scoreboard reservations, verdict register, commit input
   * - ``rmt_xbar``
     - four round-robin arbiters, forward and return crossbars
   * - ``rmt_slice`` (x4)
     - SRAM slot scheduling, four ``rmt_sram`` ways, four ``rmt_ecc_decode``,
       tag and key compare, verdict, MSHR, fill and engine writes through
       ``rmt_ecc_encode``, table initialization, block copy
   * - ``rmt_scoreboard``
     - ``SB_DEPTH`` entries, four allocations, four verdict updates and four
       commits per cycle, marking for the engine
   * - ``rmt_engine``
     - command decode, block register, lock, pass sequencer, final write
   * - ``rmt_fabric_if``
     - 24 per-cluster request flops, shared request data, acknowledge registers
       and done flags
   * - ``rmt_walker_if``
     - miss arbiter over the slices, fill skid buffer and steering, joins
   * - ``rmt_apb``
     - APB completer in the ``pclk`` domain
   * - ``rmt_regs``
     - registers and counters in the core domain
   * - ``rmt_sync``, ``rmt_reset_sync``, ``rmt_clock_gate``
     - synchronizers and the clock gate wrapper

Table entry
-----------

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - [19:0]
     - page tag, page[29:10]
   * - [29:20]
     - owner key ID
   * - [53:30]
     - sharer vector, bit 30 + c for cluster c
   * - [55:54]
     - state: 00 invalid, 01 valid, 10 and 11 treated as uncorrectable
   * - [63:56]
     - check bits

The word is protected by a (64,56) Hsiao SEC-DED code. Eight check bits give
C(8,3) = 56 distinct columns of weight 3, exactly one per data bit, and the
check bits take the eight columns of weight 1. All columns have odd weight, so a
single error gives a syndrome of odd weight and a double error one of nonzero
even weight. The 176 ones spread evenly over the rows, so each syndrome bit is
the parity of 21 data bits and its check bit, a 22-input XOR of five levels.
Correction matches the syndrome against each column and inverts the bit that
it names.

The all-zero word is a codeword with state invalid, so initialization writes
zeros. A word is correctable when its syndrome is zero or has weight 1 or 3
(matching a column). Any other syndrome makes it uncorrectable, and so does a
state of 10 or 11 after correction, because the tracker does not write those
states. An uncorrectable way cannot give an allow.

Check pipeline
--------------

A check is accepted at edge E0 and its verdict is sampled outside at E6.

.. list-table::
   :header-rows: 1
   :widths: 8 56 36

   * - Edge
     - Register loaded
     - Place
   * - E0
     - port skid buffer, scoreboard entry allocated
     - south edge, at the port
   * - E1
     - slice request register, after round-robin arbitration and the forward
       crossbar
     - south end of the slice's channel
   * - E2
     - SRAM address sampled by the four ways
     - the slice's quad
   * - E3
     - four corrected words and their error flags
     - the slice's channel
   * - E4
     - verdict: tag and key compare, state, lock, block compare, MSHR
       lookup and allocation
     - south band below the quad
   * - E5
     - port verdict register, after the return crossbar
     - south edge, at the port
   * - E6
     - verdict sampled by the memory controller
     - 

The uncontended latency is therefore 6 edges for all ports and slices, which
leaves two stages of margin against the bound of 8. The two long wires, from
port to slice and back, each have a stage of their own (E1 and E5), and the
SRAM read and the correction share the E3 stage (see Timing budgets).

A granted check never stalls, so each port's verdicts leave in acceptance order
and at most one reaches a port per cycle. A port whose head check loses
arbitration holds it, and its ready falls when the skid buffer fills.

Each slice performs one SRAM operation per edge. Slots go, in order of priority,
to initialization, the write of a read-modify-write, an engine access, a fill
read and then checks. The slice decides from registered state, one cycle
ahead, whether the slot two edges ahead is free for a check and tells the
arbiter. A check is granted only into a free slot, so a granted check cannot
lose its slot. There is no bypass from a pending write to a read, so a check
that reads before a write sees the old word.

At most one read-modify-write (a fill or the engine's final write) is in flight
in a slice. One that reads at slot r forms its word at its E4 (r + 2), registers
the write enable at r + 3 and writes at slot r + 4. The write slot is reserved
when the read is booked, and the slots r + 1 to r + 3 stay open to checks. A
read-modify-write therefore holds its slice for five slots, so a slice applies
at most one fill every 5 cycles. A write slot that carries no write, because the
fill is not written or the engine's write is cancelled, stays idle.

Scoreboard
----------

An entry is FREE, RESERVED for a port, PENDING (accepted, no verdict yet) or
ALLOWED (allowed, not yet committed). A deny or miss verdict frees it. An
allowed entry is freed by the commit with its port and tag. A commit matches
only ALLOWED entries, and frees one entry, the lowest if several match.

A port accepts only while it holds a reserved entry, so the entry's loop
bounds the rate. With commits two cycles after the verdict, one entry serves
one check every 11 edges:

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Edge
     - Event
   * - E0
     - check accepted with the port's reserved entry
   * - E6
     - verdict sampled outside, entry ALLOWED from the E5 register
   * - E8
     - commit sampled in the commit pin register (two cycles after E6)
   * - E9
     - commit match registered
   * - E10
     - entry released and handed back to the port that freed it, whose
       registered ready is set
   * - E11
     - next check accepted with the entry

At four checks per cycle, 11 edges x 4 ports = 44 entries must be in the loop,
so full rate needs at least 44 entries. ``SB_DEPTH`` is 44 in the first
synthesis and is then set within 44 to 48, not below 44. The first synthesis
gave 60,286 cells at 44 entries (run P1 in the run records), already
above the estimate of about 48,000, so ``SB_DEPTH`` stays at 44, the depth
nearest the estimate that still gives full rate.
The requirements plan 32 entries and accept 24 to 48, and a depth of 32 would
give at most 32 / 11 = 2.9 checks per cycle.

An entry released by a verdict or a commit goes straight back to the port that
released it, so the loop holds no search over the pool. Other free entries are
parked as four offers, one per quarter of the pool (index modulo 4), and are
handed to the ports that want one in round-robin order, one per port per
cycle. A port holds up to two entries, so that it can accept in consecutive
cycles while the next one arrives. A port that has waited eight cycles for an
entry makes the other ports return their released entries to the pool, so that
no port is starved.

Reassignment
------------

The engine takes one command at a time. The command port has no skid buffer.
``cmd_ready`` is high only while the engine is idle, the core is out of reset
and the table is initialized, and it falls on the accepting edge. A buffered
second command would otherwise be accepted while its page is not yet blocked.

At the accepting edge C the engine loads the block register with the page, new
key and command ID. The page's slice loads its block copy at C+1, in time for
the E4 of each check accepted at C or later, which is then denied with reason
reassignment. The slice marks its MSHR entries of the page stale, and the
scoreboard marks each PENDING or ALLOWED entry of the page at C+1.

The sequence then runs in this order:

1. The engine reads the set, after any read-modify-write in flight in the slice
   has written. The flush set is the page's sharer vector if the page is
   present, or all 24 clusters if it is absent or any way of the set is
   uncorrectable. The flush set is added to the clusters still to be served.
2. While clusters remain to be served, the engine starts a pass for all of them
   and clears them from the set to serve. A pass sends a TLB purge to the
   clusters of the pass, waits for their handshakes and until all of them are
   done, then sends line flushes 0 to 63, each once all have accepted the
   previous one, and waits again until all are done.
3. A fill of the page accepted at C or before joins its sharers to the
   clusters to be served. The engine's ``join_open`` is high from C until the
   edge at which the engine requests its final write. While it is high, the
   walker interface compares every fill that it holds with the block register
   and joins each fill of the page once. A fill that had already left the
   walker interface at C joins when the slice reads it and finds its block
   copy set. The walker interface marks each fill that it accepts after C. A
   marked fill of the page with the new owner's key is kept instead: its
   sharers go to the engine's owner register and get no pass, since the
   walker gave that access under the new owner after the handshake. A marked
   fill with another key joins. A joined or kept fill carries its joined flag
   to the slice, which never writes it, even after the block copy has
   cleared, but frees the page's MSHR entry.
4. The engine waits until no cluster is left to serve, no pass runs and no
   marked scoreboard entry remains.
5. The slice runs the engine's final read-modify-write. It reads the set again
   and forms the new word {tag, new key, sharers, valid}, for the page's way
   if present and otherwise for a victim way (invalid first, then
   uncorrectable, then round-robin). For a final read at slot r, the
   decision edge D is r + 3, and the write goes ahead only if no cluster
   joined since the wait ended. Otherwise it is cancelled, its slot stays
   idle and the engine returns to step 2. The sharers are the owner register:
   every cluster of a fill that joined or was kept during the command. A
   cluster given access again after its purge is so flushed by the next
   reassignment of the page.
6. The write lands at edge W = r + 4. The slice clears its block copy at W+1
   and reports it, and the engine then responds and clears its block
   register.

The purge goes first because a core with a live TLB entry could otherwise fetch
a flushed line again under the old key before the purge reaches it. A cluster is
done when ``fab_ack`` is sampled high at least two edges after its last
handshake. ``fab_ack`` is a level that is low while the cluster holds any
request from this tracker, so a late acknowledge of abandoned or earlier work
cannot complete a pass while the cluster still holds lines.

The engine's two accesses to the slice are kept apart so that fills carry on
during the passes. Since every fill of the page joins or is kept in the walker
interface, holding one read-modify-write across the whole sequence would lose
no sharer,
but it would hold back every fill of the slice for the length of the passes.
The block copy is cleared the edge after the write rather than with
it, because a check that read the set at W-1 sees the old word and reaches its
E4 at W+1.

Fills accepted from the edge at which the final write is requested are applied
after the write as ordinary fills. The engine's access outranks fill reads and a
slice runs one read-modify-write at a time, so they read the new word. Under the
walker's rules they carry the new owner's key, and their sharers are added. If
the write is cancelled, ``join_open`` rises again and the fills still queued
join or are kept, and a fill that a slice already holds joins there.

Fills accepted after C are kept rather than joined because the walker may give
a cluster access once the handshake has happened. A join would start a pass
that purges that cluster, the cluster would touch the page again, and the
walker's next fill would start another pass, so the command would not end.

The fills queued at C must join because a fill can wait in the two-entry skid
buffer behind a fill for a busy slice and reach its own slice only after the
block copy has cleared. Its cluster would then not be flushed. The joined flag
is needed as well, because such a fill, written as an ordinary fill after an
eviction and a new miss under the old key, installs the old owner again.

Resume clears the lock and responds at once. It is allowed whether or not the
tracker is locked. A rejected command responds with no other effect.

Misses, MSHR and fills
----------------------

Each slice has eight MSHR entries {valid, page, key, sent, stale}. A miss
verdict allocates one unless an entry for the page exists or all are in use,
and the verdict's reason says which. The walker interface sends the unsent
entries round-robin over the slices and holds each request until the walker
takes it.

A request taken from a slice marks its entry sent at once and enters the
stage register of the walker interface. From there it moves to the output
register behind ``miss_valid`` and ``miss_data``, or, while the walker holds
that, to a spare register; the output register takes the spare's request
before the stage's, so requests leave in the order taken. A request is taken
only while the stage is empty or the spare is free, so the take and the
arbitration read registers alone and ``miss_ready`` only enables the output
register. The stage splits the path from the slices' MSHR entries under the
north edge to the pins on the west edge, which at 800 ps did not fit in one
cycle (Release 2.0 at 1.25 GHz). It adds one cycle between the take and the
request at the pins; no rule of the interface counts those cycles, and the
MSHR entry is still marked sent at the take.

Fills enter a two-entry skid buffer in the walker interface and are steered by
page[1:0]. A slice holds one fill and applies it as a read-modify-write. At the
fill's E4 the block rule comes first, then the MSHR entry for the page. A fill
that meets a stale entry still adds its sharers when the page is present with
the fill's key, because that cluster may have gained access under the new
owner. The other stale cases are dropped and counted. The full table of
outcomes is given in the interface specification. Fills do not wait for the miss
port, so a walker that holds misses back cannot stop the fills that would free
MSHR entries. The rules that the walker must keep, which the reassignment
depends on, are listed with the integration rules of the interface
specification.

Registers
---------

The register map is given in the interface specification. All registers are in
``rmt_regs`` in the core domain. ``rmt_apb`` moves each access across with a
four-phase request and acknowledge, with the address, write data and direction
held on the ``pclk`` side and the read data and error flag held on the ``clk``
side. Counters count events from the ports, slices and fabric interface, each
registered at the boundary of ``rmt_regs``.

Clocks and resets
-----------------

``clk`` (SDC clock ``core_clk``, 0.889 ns) and ``pclk`` (``apb_clk``, 5 ns) are
asynchronous. In ``shift`` both run at 10 ns. The only crossings are the APB
request and acknowledge, each through a two-flop ``rmt_sync``, the data held
across them, and the two resets.

Each reset pin is synchronized by an ``rmt_reset_sync`` (two flops, synchronous
assertion and release) in each domain that it resets. ``rst_n`` has a copy in
``clk`` and one in ``pclk``, and ``presetn`` one in ``pclk``. All flops with a
reset use a synchronous reset, because no ASAP7 scan flop has an asynchronous
one and both clocks run during reset. The held APB data in both directions has
no reset, so a reset of one side cannot change a word that the other side is
loading.

The handshake outputs (``chkN_ready``, ``vrdN_valid``, ``cmd_ready``,
``cmd_rsp_valid``, ``miss_valid``, ``fill_ready``, ``fab_req_valid`` and
``apb_ready``) come straight from pin registers, so that each has one
clock-to-output path. In the ``clk`` copy of ``rst_n`` and the ``pclk`` copy of
``presetn`` a third flop (``rst_n_held``) follows the synchronizer and gives the
domain reset. The synchronizer's second flop therefore holds the domain reset of
the next cycle (``rst_early``). Each pin register loads the next value of the
register behind its output and is cleared by ``rst_early`` as well as by the
domain reset. With ``rst`` one edge behind ``rst_early``, the pin register holds
``register & ~rst`` in every cycle: in the cycle in which the reset asserts,
while it is held, in the first cycle after it ends and in mid-transfer, so the
pin shows the register behind it masked by the domain reset. The early term is
taken from the second flop and not from the first, which can be metastable and
feeds only the second. The logic inside each unit and the event counters read
``register & ~rst``, and each pin register's next state is its register's
ANDed with ``~rst_early``. In the engine the register behind
``cmd_rsp_valid`` is read nowhere else, so it is the pin register itself. The
engine's ready state is its pin register as well: since that register holds
the ready state gated by the domain reset, the engine accepts a command on
``cmd_valid`` and that register (ANDed with ``~rst`` for test mode) and keeps
no second copy, so that ``cmd_valid`` meets one register beside the pins
(Release 2.0 at 1.25 GHz).

A core reset alone clears the scoreboard, the MSHR entries, the engine without
a response, the fabric request flops and the counters. It then initializes
the table in 256 cycles, all slices in parallel, during which no port is ready,
and leaves the tracker locked. While locked, all checks are denied, so the
memory controllers keep draining, until resume is accepted. The APB side sees
the core in reset through its ``pclk`` copy and answers core-register accesses
with an error. The ``pclk`` domain itself is not reset.

An APB reset alone returns the completer to idle. A transfer that the core has
served, or that the completer has refused because it sees the core in reset,
still completes at the edge at which the reset takes effect, and any other is
abandoned. The core keeps running. If the request had already crossed, the
core side completes it and a write takes effect. After the reset the completer
starts a new transfer only once its synchronized acknowledge is low.

The minimum reset length follows from the synchronizers. A change at a reset
pin is certain to reach the synchronizer's output within three edges of its
clock: one to the first sampling edge, one more if the first flop resolves
late, and one through the second flop. The held flop adds one edge to
assertion and release alike, so the reset keeps its length. The flops behind it
then need one edge with the reset high. A pin held low for four periods of the slowest clock that
it reaches therefore resets each flop at least once. Both pins reach
``pclk``, so both must be held low for 4 ``pclk`` periods, 20 ns. For ``rst_n``
this is 23 ``clk`` periods, well beyond the 4 that the core alone needs.

The four-phase handshake needs no more than that. After an APB reset the
completer drops its request at the first edge of its reset and raises none for
at least two ``pclk`` edges (10 ns) after the pin rises. In that time the core
side sees the request fall within three ``clk`` edges and drops its
acknowledge one edge later, about 3.6 ns. On a core reset the ``pclk`` copy
rises within two ``pclk`` edges and the completer answers and drops its request
one edge later, at most 15 ns after ``rst_n`` falls. The request has passed the
core side's synchronizer about 1.8 ns after that, and the core cannot leave
reset before ``rst_n`` has been low for 20 ns and three ``clk`` edges have
passed, so the core does not see a stale request after its reset.

``test_mode`` selects the raw reset pins in place of the synchronizers, so that
the tester controls resets directly. ``rst_early`` stays on the synchronizer's
second flop, a scan flop, so that scan sets the pin registers' early clear
apart from the reset pin. In test mode a pin register clears at the first edge
at which its reset pin is low, one edge after the domain's logic.

Scan and clock gating
---------------------

The design has full scan with 17 chains. Chains 0 to 15 hold the ``clk``
domain's flops, balanced to within one flop of each other, and chain 16 holds
the ``pclk`` domain, so that no chain crosses clocks. Both clocks shift at
100 MHz. The chains are stitched in the flow after global placement, in
placement order, and ``scan_out`` is tied low in the RTL. The scan pins are on
the east edge. Each chain runs through equal bands of the core, west along a
band's lower half and back east along its upper half. A synchronizer's first
stage is always followed directly by its second, so no chain ends on a first
stage. ``SDFHx1`` has only an inverted output, so each chain ends in an
inverter or a buffer as its length requires, and every ``scan_out`` repeats
its ``scan_in`` unchanged, delayed by the chain length. The flow stitches every
flop of a clock, the pin registers and reset flops included, into that clock's
chains; the counts of each layout stand in its run record.

Clock gates (``rmt_clock_gate`` around ``ICGx1_ASAP7_75t_R``) cover each
slice's data stage banks (E1 payload, E3 words, E4 payload, write data) and the
engine's data registers. Their test enable is ``scan_en``, so the gated banks
shift. Valid bits are not gated, and each gate's enable includes the
synchronized reset, so that a gated bank cannot keep a random value through
reset.

Floorplan
---------

The outline is a rectangle of aspect 1.5:1, sized so that standard cells fill
52% of the core left free by the SRAMs and their 1.5 um halos.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Item
     - First estimate
   * - SRAM, 16.72 x 42.00 um, with halos 19.72 x 45.00 um
     - 887.4 um2 each, 14,200 um2 for 16
   * - standard cells
     - 7,000 um2 (48,000 cells at 0.146 um2)
   * - core area, 7,000 / 0.52 + 14,200
     - 27,660 um2
   * - core at 1.5:1
     - about 204 x 136 um
   * - utilization of 204 x 136 um after halos
     - 7,000 / (27,744 - 14,200) = 51.7%

The die adds 2.16 um (eight rows) around the core and is held at 1.5:1, about
209 by 139 um, which leaves the core at about 205 by 135 um. The outline is set
again from the first synthesis and frozen at RTL freeze.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit 4fdcd12. Its last two changes were called for by
runs: commit 0430350 packed the register arrays (the ``rtl`` check of runs E1
and S3, see the run record Clock tree and repair after routing), and commit
4fdcd12 rewrote two loops for Icarus without changing their function (the
four-state reset simulation failed to compile). Run S4 was synthesized from
commit 0430350, and its ``rtl`` check proved the final netlist equal to the
RTL of commit 4fdcd12. The outline is frozen with it, as the netlist of run S4
sized it, and ``flow/floorplan.tcl`` now sets it directly:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Frozen value
   * - die
     - 217.188 x 144.720 um, aspect 1.501
   * - core
     - 212.868 x 140.400 um, 2.16 um inside the die on every side
   * - standard-cell utilization after the 1.5 um SRAM halos
     - 52.02% at the floorplan of run S4

Any later RTL change needs a reason from a report, a review or a failing
test, and is listed with it in the runs table.

The RTL has not changed since. Synthesis has: since commit 241061d the ECC
encoders and decoders are mapped as written before the main ABC pass, so that
the ``rtl`` check can match their parity trees (1,073 compare points were left
to random simulation before, 4 after). That adds 55 cells, and the frozen
outline holds the netlist at 52.47% after halos (run S8). Run S8, one
``make signoff`` from a fresh clone of commit a0f9efa, is the run of record
(see the run record Clean runs at freeze).

Releases 1.1 and 1.3 changed that RTL in their metal-only ECOs: release 1.1
gave the handshake outputs their pin registers and the domain resets their
early term (see Clocks and resets), and release 1.3 loaded the APB error flag
only at a completion and raised the revision to 0x02. These changes are
ordinary parts of the sources in ``rtl/`` from release 2.0 on, which starts
from release 1.3's function. Release 2.0's own RTL freeze is declared under
Release 2.0 at 1.25 GHz.

Each slice is a quad of its four SRAMs in two columns of two. The west column
is mirrored so that the pins of all four face a vertical channel 11.5 um wide
between the columns, which leaves 8.5 um of rows between the halos. A quad is
2 x 16.72 + 11.5 + 2 x 1.5 = 47.94 um wide and 90 um tall with halos. The four
quads stand in a row along the north edge, slice 0 in the west, 191.8 um in
all, centred with about 6.5 um to spare at each end. Neighbouring quads meet
back to back, and the gap between them is a hard blockage.

The channel holds only the four ECC decoders, the E3 registers and the write
data register, the logic that must sit at the SRAM pins. The rest of the slice
(E1, E4, MSHR, fill and engine registers) sits in the south band below its
quad. The south band is the core height less the quads, about 45 um, across
the full width. Ports P0 to P3 are on the south edge from west to east. The
scoreboard and the crossbar sit in the south band between the ports and the
quads, and the engine, walker interface and APB logic at its west end.

Channel rows are 8.5 um long, shorter than the 14 um below which the stock tap
step places no tap, so the floorplan script places their taps itself.

Pins are placed by edge. The counts below are taken from the port list of
``rtl/rmt.sv``.

.. list-table::
   :header-rows: 1
   :widths: 12 10 78

   * - Edge
     - Pins
     - Content
   * - south
     - 288 + 1
     - four check ports (4 x 50), verdicts (4 x 13), commits (4 x 9), and
       ``clk`` at the centre
   * - north
     - 109
     - ``fab_req_valid``, ``fab_req_ready`` and ``fab_ack`` (3 x 24) and
       ``fab_req_data`` (37)
   * - west
     - 293
     - command (77), miss (66), fill (66), APB with ``pclk`` and ``presetn``
       (83) and ``rst_n``
   * - east
     - 36
     - ``scan_en``, ``test_mode``, ``scan_in`` and ``scan_out`` (2 x 17)

Each check port's 72 pins take a quarter of the south edge, about 51 um, so the
port registers sit under their pins. The fabric request flops and acknowledge
registers sit at the north ends of the channels, six clusters to a channel,
with their pins above them. On the west edge the command and walker pins are
placed towards the south, next to the engine and walker interface, and the APB
pins towards the north, where their 2.5 ns budget allows the longer route.

Size by unit
------------

Run S6 is the synthesis of commit 64cb867 in a clean flow run, with the flow's
own settings. Its RTL is the frozen RTL of commit 4fdcd12. It gave 58,429
standard cells and the 16 SRAMs. Run S4 synthesized commit 0430350 to 58,363
cells. Of the 66 cells between them, 73 more lie in ``rmt_regs`` and 7 fewer in
slice 0. The source of ``rmt_regs`` is the same in both commits, and the
difference comes from the mapping rather than from the function.

The flow synthesizes hierarchically. It keeps a module whose estimated size is
above the platform's threshold (``SYNTH_MINIMUM_KEEP_SIZE``, 1,000 NAND2
equivalents) and flattens the others into their parents: ``rmt_port``,
``rmt_fabric_if``, ``rmt_apb`` and ``rmt_reset_sync`` into ``rmt``,
``rmt_ecc_encode`` and six clock gates into each ``rmt_slice``, the command
clock gate into ``rmt_engine``, and each ``rmt_sync`` into the module that uses
it. Flip-flops keep their RTL names, and the registers of a flattened unit are
counted by those names.

.. list-table::
   :header-rows: 1
   :widths: 30 10 10 10 12 12 16

   * - Unit
     - Cells
     - Registers
     - Logic
     - Buffers and inverters
     - Area (um2)
     - Estimate from function
   * - top level: four check ports, fabric interface, APB completer, reset
       synchronizers
     - 4,185
     - 913
     - 2,117
     - 1,155
     - 535.7
     - 2,480
   * - crossbar (``rmt_xbar``)
     - 1,342
     - 8
     - 1,103
     - 231
     - 148.3
     - 710
   * - slice 0 with its ECC
     - 6,708
     - 1,201
     - 4,536
     - 971
     - 967.8
     - 5,170
   * - slice 1 with its ECC
     - 6,623
     - 1,201
     - 4,434
     - 988
     - 960.9
     - 5,170
   * - slice 2 with its ECC
     - 6,623
     - 1,201
     - 4,434
     - 988
     - 960.9
     - 5,170
   * - slice 3 with its ECC
     - 6,621
     - 1,201
     - 4,433
     - 987
     - 960.8
     - 5,170
   * - scoreboard (``rmt_scoreboard``)
     - 20,376
     - 2,224
     - 14,424
     - 3,728
     - 2,608.7
     - 15,600
   * - engine (``rmt_engine``)
     - 1,192
     - 147
     - 690
     - 355
     - 139.4
     - 800
   * - walker interface (``rmt_walker_if``)
     - 1,386
     - 219
     - 928
     - 239
     - 179.8
     - 810
   * - registers (``rmt_regs``)
     - 3,373
     - 662
     - 2,274
     - 437
     - 460.9
     - 2,630
   * - block
     - 58,429
     - 8,977
     - 39,373
     - 10,079
     - 7,923.3
     - 43,710

Registers are flip-flops, all of them ``DFFHQNx1`` in this netlist. Logic
includes the 25 clock gates and the tie cells. Of the buffers and inverters,
5,386 are buffers that the mapper adds for fanout and 4,693 are inverters. Area
is the standard-cell area of the netlist without the SRAMs, which take
11,007.5 um2. A slice's row includes its four ``rmt_ecc_decode`` (1,244 cells,
169.0 um2 in all) and its flattened encoder.

The top level is divided among its units by a second synthesis of the same
commit with the same settings, in which the flattened units and the encoders are
kept as modules (``SYNTH_KEEP_MODULES``). The modules kept in both synthesize to
the same counts. The top-level units come to 4,233 cells against 4,185 in
run S6, and the four slices with their encoders to 407 cells fewer than in
run S6.

.. list-table::
   :header-rows: 1
   :widths: 30 10 10 10 12 12 16

   * - Unit
     - Cells
     - Registers
     - Logic
     - Buffers and inverters
     - Area (um2)
     - Estimate from function
   * - check ports (``rmt_port``, 4)
     - 3,084
     - 644
     - 1,640
     - 800
     - 397.8
     - 1,680
   * - fabric interface (``rmt_fabric_if``)
     - 755
     - 181
     - 321
     - 253
     - 100.1
     - 550
   * - APB completer (``rmt_apb``)
     - 360
     - 82
     - 134
     - 144
     - 47.0
     - 240
   * - reset synchronizers (``rmt_reset_sync``, 3)
     - 15
     - 6
     - 6
     - 3
     - 2.5
     - 10
   * - buffers left in ``rmt``
     - 19
     - 0
     - 2
     - 17
     - 1.4
     - 
   * - top level
     - 4,233
     - 913
     - 2,103
     - 1,217
     - 548.7
     - 2,480

A slice holds 1,201 flip-flops: 344 in its eight MSHR entries, 264 in the
corrected words and error flags of E3, 209 in the check payload from E1 to E4,
168 in the held fill and the read-modify-write, 90 in the write path and 126 in
the block copy, the engine results, status and control. The scoreboard holds
2,224: 44 in each entry (page 30, tag 8, port 2 and four state bits), 176 in the
four commit vectors and 112 in the offers, counters and status.

Each ECC decoder maps to 311 cells, 189 of them XOR or XNOR gates. Counted as
separate trees it would need about 390 gates (eight syndrome trees of 21 gates,
88 to match the syndrome against the 56 columns, 56 correcting gates, a parity
tree of 63 and the flags), and the mapper shares terms between the trees. The
encoder maps to 176 cells when it is kept as a module, 120 of them XOR or XNOR
gates against 160 for eight separate trees.

The estimate from function counts the flip-flops of the RTL and the gates that
its function needs: one gate for every two inputs of a multiplexer (the hold
path of a register with a load enable counts as an input), one for a synchronous
reset, 1.25 per bit of an equality compare, one per input of an XOR tree and two
to three per bit of an adder. Buffers and inverters are left out, and the
estimate compares with the sum of registers and logic. A scoreboard entry is
estimated at 285 gates besides its flip-flops: 120 for the field multiplexer
with four writers over 40 bits, 48 for the four tag compares with their port and
state terms, 38 for the page compare and about 80 for the decodes, the state and
the lowest-match terms.

The scoreboard (+7%), the engine (+5%) and the registers (+12%) come close to
their estimates. The crossbar (+56%), the walker interface (+42%), the check
ports (+36%) and the slice control without its decoders (+23% to +26%) exceed
them. Their logic is mostly selection and load enables (the forward and return
crossbars, the miss select and the fill head, the skid buffers and the sources
of the read-modify-write), which the flow maps for delay at the 889 ps period.
The crossbar, for example, builds its 288 multiplexed bits from 1,103 logic
cells, about 3.8 per bit against 2 in the estimate. The ECC decoders come in 24%
under their estimate. Over the block, registers and logic exceed the estimate by
11%.

The specification gives about 48,000 cells for the whole block beside a planned
scoreboard of 32 entries, and they do not divide the figure among units. A
synthesis of the same commit at ``SB_DEPTH`` 32 gave 52,980 cells, 4,720 of them
synthesis buffers, which leaves 48,260 and agrees with the estimate. The frozen
block exceeds the estimate for two reasons:

- The scoreboard has 44 entries, the least that gives full rate (see
  Scoreboard). An entry costs about 400 cells without synthesis buffers and 444
  with them, and the synthesized block has 5,449 cells more at 44 entries than
  at 32. The scoreboard is 35% of the block's cells.
- The synthesized count includes the mapper's 5,386 buffers, 2,289 of them in
  the scoreboard, where each allocation field, commit tag and the block page
  reach all 44 entries. The floorplan removes them before it sizes the outline
  (``remove_buffers``), and placement buffers the design for its own wires.

The planned size of the block at ``SB_DEPTH`` 44 is therefore corrected to about
58,400 standard cells after synthesis and 53,100 once the synthesis buffers are
removed. With every register counted as its scan flip-flop these take 8,168 um2,
52.06% of the frozen core after halos at the floorplan of the same clean run.
Since commit 241061d synthesis maps the ECC encoders and decoders as written
(see RTL freeze), which adds 55 cells. Run S8, the run of record, synthesized
58,484 cells, had 53,340 netlist cells at the floorplan once 5,195 buffers were
removed (8,235 um2, 52.47% after halos, by the utilization script), and placed 68,914 with the tree, repair and scan
(9,678 um2). The estimate of about 48,000 cells holds for a scoreboard of 32
entries, which cannot give full rate.

Power grid and M7 reservation
-----------------------------

Signals route on M2 to M7. The top level reserves one third of the M7 tracks
across the whole block for chip buses. M7 is vertical at a 64 nm pitch, so the
frozen 217.188 um die has 3,394 tracks, and 1,131 of them are reserved. They
are held as eight bands of 141 or 142 whole tracks (about 9.0 um), one centred
in each eighth of the width (``flow/m7_reserve.tcl``, run S8). The first plan
centred them over the SRAM columns; the bands as built are spaced evenly
instead. The bands are M7 routing blockages in the block and are left open in
its abstract. The crossbar and the
channel-to-band wiring run outside them, over the channels and the south band.

The grid has M1 and M2 follow-pins, M5 and M6 straps at the kit's 5.4 um pitch
(also over the SRAMs, where they reach the SRAMs' M4 supply pins), M7 straps
outside the reserved bands, and an M8 and M9 mesh whose M9 straps are the
block's supply pins.

IR drop
-------

The static drop must stay at or below 3% of the supply on each rail, which is
18.9 mV at 0.63 V. The requirements take 2.0 mW per SRAM at full rate for this
analysis. The SRAM's Liberty view alone gives 2 x 1.345 pJ per clock cycle at
1.125 GHz plus 0.13 mW leakage, 3.2 mW, and sign-off counts that figure. No
power is added to reach the stated estimate, so the 16 SRAMs are analysed at
50.5 mW instead of 32 mW and the drop figure is conservative. These SRAM
figures rest on the typical-only view and are estimates.

Timing budgets
--------------

A ``clk`` stage has 889 - 27 = 862 ps after setup uncertainty. Port paths are
registered at the pins, and each budget below is what remains after the
outside delay.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Interface
     - Outside delay
     - Budget inside
   * - south, check, verdict and commit ports
     - 355 ps
     - 889 - 355 - 27 = 507 ps
   * - north, coherent fabric
     - 490 ps
     - 889 - 490 - 27 = 372 ps
   * - west, command and walker ports
     - 400 ps
     - 889 - 400 - 27 = 462 ps
   * - west, APB on ``pclk``
     - 2.5 ns
     - 5000 - 2500 - 27 = 2473 ps

The north budget is the tightest, so ``fab_ack`` goes straight into its
register and ``fab_req_ready`` is used only by its own cluster's valid flop
and that flop's pin register.
The acknowledge gather over 24 clusters works on registered values.

The E3 stage starts at the SRAM clock pin. The SRAM's clock-to-output is
218 ps in its typical-only view, and 240 ps with the 10% derate that sign-off
applies to such a view. That leaves 862 - 240 = 622 ps for the wire to the
decoder in the channel, the five XOR levels of the syndrome, the column match
and correction, the error flags and the register setup. The path is estimated
at about 724 ps including setup, a margin of about 138 ps.

The crossbar stages E1 and E5 carry a check about 200 um from port 0 to slice 3,
about 150 um along the south band and 45 um up to the channel's south end. E1 is
estimated at about 715 ps between port 0 and slice 3, including the arbitration
from registered inputs and the AND-OR multiplexer. The crossbar needs about 300
horizontal wires across the south band (four request buses of about 55 bits and
four verdict buses of about 20), against about 940 M4 and 700 M6 tracks in its
45 um height, so the M7 reservation does not touch it.

Vt mix
------

Synthesis maps to LVT cells. Timing repair may move cells of the critical
stages to SLVT up to the specification's limit of 32% of cells, and RVT cells
may be used where leakage matters more than speed, such as hold buffers.

Clock tree
----------

The ``clk`` tree is rooted at the pin at the south centre. The SRAM clock pins
hang on the register tree ahead of the slice registers, one level above their
leaves, so that the SRAMs see the clock about 30 ps early at the fast corner.
That early arrival covers the SRAM's 50 ps input hold from the E1 and write data
registers without buffer chains, and it adds to the E3 budget what it takes
from the address path, which has ample slack. Port registers are clocked near
the tree's mean arrival. The ``pclk`` tree is small and sits at the west end.

The SRAM clock pins are taken off the net before the tree is built, since a
25 fF pin hung directly on a tree net made whole branches 55 to 200 ps late.
Each SRAM then gets a branch of its own, a buffer at the tree four levels above
its nearest registers and a second one at the SRAM, which clocks it about
35 ps ahead of the registers. Clock gates are delayed into balance until each
is within 10 ps of the free-running registers. Clock wires are estimated with
M5's resistance.

Two steps follow from the sign-off run S1, which failed the clock-pin slew at
TT (72.6 ps against 60 on 8 pins of one gated branch of slice 1) and the port
skew (the fabric interface's registers under the north edge 49.2 ps after the
mean of the port registers, against 44.5 ps):

- A leaf net whose registers lie far apart, so that the slow-corner estimate of
  its clock-pin slew exceeds 55 ps, is cut in two across the longer side of its
  registers' box. The far half gets a copy of the driving buffer, fed from the
  same net, and each buffer stands in the middle of its half. On the tree of
  run S2 this took one gated E2 net of slice 1 from 87 ps to under 48 ps.
- A leaf buffer whose free-running port registers arrive more than 15 ps after
  the mean arrival of all port registers is fed one tree level higher, a round
  at a time. On the tree of run S2 no port register then lay more than 30 ps
  from the mean (the fabric interface had been 38 to 42 ps late at the tree).

Run S4 showed two more faults of the tree builder, both on gated branches.
It hung single registers on branch nets among leaf buffers (117 ps estimated
and 88 ps routed at SS on one of them), and it left leaf buffers far from
their registers (one 23 um away, 30 ps estimated and 62.5 ps routed). The tree
stage therefore takes three more steps:

- A register on a branch net moves to the nearest leaf net below that branch.
- A leaf buffer more than 10 um from the centre of its registers moves to that
  centre (55 leaves on the tree of run S8).
- Where a late port leaf also clocks other registers, only its port registers
  move, to a copy of the leaf buffer fed one level higher. Lifting the whole
  leaf had made the others early too (run S7: E1 write-enable registers of
  slice 2, captured 41 ps before the engine register that launches into them).

The stage ends with ``check_clock_leaves`` (``flow/corners.tcl``), which fails
on any register left on a branch net and on any register clock pin estimated
above 55 ps at SS. On the tree of run S4 it finds five misses. On the tree of
run S8 it finds none, with 50.3 ps at worst, and the split stage after routing
then moved no register and cut no clock leaf.

The stages report the arrivals at every register clock pin
(``report_clock_arrivals`` and, by unit and by band, ``report_clock_groups``).
Without the SRAM taps, which are planned about 35 ps early, the register
arrivals of run S8 at the end of the flow, on its own extraction, are:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Registers
     - SS, ps (min / mean / max)
     - FF, ps (min / mean / max)
     - Spread at SS, ps
   * - all 8,907
     - 373.8 / 419.6 / 483.0
     - 221.0 / 248.7 / 301.4
     - 109.1
   * - quad band, 2,759
     - 373.8 / 425.7 / 483.0
     - 221.0 / 254.0 / 301.4
     - 109.1
   * - south band, 6,148
     - 390.1 / 416.8 / 449.1
     - 221.8 / 246.3 / 270.7
     - 58.9
   * - slice 0, 1,205
     - 377.7 / 414.4 / 465.0
     - 221.2 / 243.1 / 286.6
     - 87.4
   * - slice 1, 1,205
     - 373.8 / 416.0 / 476.6
     - 224.5 / 246.8 / 295.9
     - 102.8
   * - slice 2, 1,205
     - 388.4 / 418.3 / 481.9
     - 221.0 / 246.9 / 299.0
     - 93.5
   * - slice 3, 1,205
     - 391.0 / 414.4 / 481.4
     - 225.2 / 243.0 / 298.6
     - 90.4
   * - scoreboard, 2,224
     - 404.3 / 418.6 / 438.4
     - 237.8 / 247.9 / 266.6
     - 34.1
   * - ports and crossbar (top level), 652
     - 407.3 / 415.1 / 428.3
     - 240.0 / 245.7 / 256.1
     - 21.0
   * - engine, 147
     - 403.2 / 431.7 / 482.0
     - 229.0 / 257.2 / 300.1
     - 78.8
   * - walker interface, 219
     - 389.4 / 414.0 / 445.8
     - 233.3 / 249.0 / 269.6
     - 56.4
   * - fabric interface, 181
     - 381.4 / 427.0 / 483.0
     - 236.6 / 261.8 / 301.1
     - 101.5
   * - registers and event counters, 662
     - 404.5 / 452.0 / 482.9
     - 239.5 / 276.1 / 301.4
     - 78.4

Two parts of that spread are intended: the port registers are pulled towards
their mean (sign-off reads 35.4 ps from it in run S8, against 44.5 ps allowed), and each clock gate is delayed until
its registers' mean lies within 10 ps of the free-running registers. The rest
is not intended. The south band, where the scoreboard, ports and the slices'
E1 and E4 registers sit, keeps within 59 ps. In the quad band, which holds
the channels' gated E3, read-modify-write and write-data leaves, the fabric
interface and the event counters, registers arrive from 374 to 483 ps. The
event counters sit about 32 ps after the mean, behind upper nets of up to 21
leaf buffers (on the tree of run S6 one such net took 36 ps in its wire). An
extra step that cut such upper nets in two, like a leaf, brought the skew of
run S6's tree from 102.5 to 98.3 ps at SS (75.7 to 67.9 ps at FF). It also
changed which leaves the port step lifted, so that a level-3 net took nine
leaves and the engine's launch came 35 ps later, and it cost 20 ps of setup on
the engine-to-slice paths at the tree. It was therefore left out, and the
unintended spread stays as an open item.

On the worst paths of run S8 after routing, read with the project's
``scripts/path_classes.tcl`` on the flow's extraction, the clocks take this
much of the margin (capture minus launch arrival, with the 5% derate):

.. list-table::
   :header-rows: 1
   :widths: 30 16 16 38

   * - Class
     - Routed slack
     - Clock share
     - Where the skew lies
   * - port registers to scoreboard, setup
     - -43.5 ps (37 endpoints)
     - -44.8 ps
     - port leaves pulled ahead of the scoreboard's
   * - engine to slice E1, setup
     - -7.6 ps (4 endpoints)
     - -39.2 ps
     - E1 write enables on early south-band leaves
   * - E3 way word to error flags, hold
     - +3.7 ps (7 endpoints)
     - +101.8 ps
     - gated E3 leaves early against free-running flags
   * - E1 to SRAM inputs, hold
     - +6.0 ps (22 endpoints)
     - +20.8 ps
     - the planned early SRAM tap

The swap stage closed the two setup classes (+6.3 ps at the end of the flow,
+8.5 ps on the engine path), and hold repair at global route had already
covered the hold classes.

Repair after routing
--------------------

Detailed routing lengthens some of the scoreboard's wide nets beyond their
global routes: run S1 went from +5.8 ps at global route to -36.5 ps routed,
with slews up to 0.38 ns, and run S2 from -1.4 ps to -24.8 ps (57 endpoints,
TNS -236.5 ps, on the flow's own extraction). Two stages therefore follow
detailed routing, each on parasitics extracted from the routed database in a
session of its own:

- ``5_2_split``: a net with a pin within 20 ps of the 320 ps slew limit is cut
  in two, and the half of its pins away from the driver gets a BUFx6f of its
  own. Only the new buffers are legalized, every other cell being locked, and
  only the nets whose pins changed are routed again. In run S2 one scoreboard
  net of 68 pins had 17 ps at its BUFx10 driver and 334 ps at its far pins; a
  BUFx24 would have left 324 ps, and the split left no pin over the limit.
  The same stage judges clock pins on the routed wires: a register that the
  tree builder hung on a branch net among leaf buffers, with more than 62 ps
  at SS, moves to the nearest leaf of that net, and a leaf over 62 ps is cut
  in two with a copy of its buffer (run S4: 88 ps at SS, 75.6 ps at TT, on
  such a register). Since the tree stage moves such registers itself, this
  check is kept only for what routing alone causes; in run S8 it moved no
  register and cut no leaf, and the stage cut three data nets. The router's
  incremental pass can stop with DRT-1231 on a pin of a net that the stage did
  not touch (runs S4 and S6, each on the 1 um scan-enable pin of an SDFHx1),
  where a routing window holds part of the pin but none of its access points.
  That is a fault of the router, so the stage is run again with the net of
  each such pin routed again too; run S8 did not meet it.
- ``5_3_eco``: threshold-voltage swaps alone. The LVT, RVT and SLVT cells of
  one function and size share their footprint and pins, so no cell moves and no
  wire changes. Each round makes every cell on each path under 10 ps of setup
  slack one step faster (RVT to LVT, LVT to SLVT), the margin covering the
  3 ps or so by which the flow's extraction and timing differ from sign-off's
  (run S3); the driver of
  a pin over its slew limit is made faster the same way; and on each path under
  3 ps of hold slack the first cell with at least 40 ps of setup slack is made
  one step slower. Clock gates and clock-tree buffers keep their cells; a scan
  register may change as the start or end of a path, since its clock-to-output
  delay or its setup time lies on it.

The resizer's own repair is not used after routing: once it has changed a
cell, it times the routed nets without their extracted parasitics (its worst
slack on S2 jumped from -24.8 ps to +13.1 ps after five resizes).

In run S8 the swap stage made 143 cells faster and one slower, which took the
routed -43.5 ps to +6.3 ps of setup at the end of the flow, with +3.7 ps of
hold. Its own report after the swaps read -927.6 ps. The same database read
again with the split stage's parasitics gives +6.3 ps, so that figure comes
from the stage's timing state after its last swap, not from the design. Run S7
needed 9 cells faster and 5 slower, from -11.4 ps to +10.5 ps.

Spare cells
-----------

From release 1.2 the layout holds groups of unused cells, so that a later fix
can be made in the metal layers alone. Each group holds the functions that a
fix in this netlist is most likely to need, read off the final netlist's cell
mix (inverters, buffers, two-input gates, AND-OR and OR-AND gates, XOR gates
and scan registers):

.. list-table::
   :header-rows: 1
   :widths: 16 34 12 38

   * - Member
     - Cell
     - Sites
     - Inputs held by
   * - ``inv_0``, ``inv_1``
     - ``INVx2_ASAP7_75t_L``
     - 4 each
     - ``tie_lo``
   * - ``buf``
     - ``BUFx4_ASAP7_75t_L``
     - 7
     - ``tie_lo``
   * - ``nand2``
     - ``NAND2x2_ASAP7_75t_L``
     - 10
     - ``tie_hi``
   * - ``nor2``
     - ``NOR2x2_ASAP7_75t_L``
     - 10
     - ``tie_lo``
   * - ``aoi21``
     - ``AOI21x1_ASAP7_75t_L``
     - 8
     - ``tie_hi``
   * - ``oai21``
     - ``OAI21x1_ASAP7_75t_L``
     - 8
     - ``tie_lo``
   * - ``xor2``
     - ``XOR2x2_ASAP7_75t_L``
     - 11
     - ``tie_lo``
   * - ``flop``
     - ``SDFHx1_ASAP7_75t_L``
     - 25
     - ``tie_lo`` (D, SI, SE and CLK)
   * - ``tie_lo``, ``tie_hi``
     - ``TIELOx1_ASAP7_75t_L``, ``TIEHIx1_ASAP7_75t_L``
     - 3 each
     -

A group takes 93 sites (1.36 um2). The cells are LVT, so that a fix on a core
path loses little delay, and each drives 30 um of wire: at the signal layers'
0.173 fF a micron that is 5.2 fF, within the range of an x2 gate at SS. Every
input sits on one of the group's own tie cells, whose nets are
``spare_G_lo`` and ``spare_G_hi``, and every output is open. A fix moves an
input from its tie net to a functional net and connects the output, so that
the tie cells also give a constant of either value in place. Members are named
``spare_G_FUNCTION`` (G the group number) and are ``dont_touch``.

The register's clock pin is tied low, not hung on a clock leaf. A new sink
would change the clock tree that release 1.2 keeps frozen, and its pin would
load a leaf net whose skew is signed off (one added sink on a leaf moved the
worst hold path of release 1.1 by 2.3 ps, run S12). A fix that needs the
register connects its clock pin to the nearest leaf net in metal. Tied, it is
an unclocked register with constant inputs and is outside the scan chains,
which the shift simulation checks.

Groups stand on a square lattice with a pitch of 16 um, offset by half a
pitch from the core's corner, so every point of the core lies within 16 um
(Manhattan) of a lattice point. A point inside an SRAM or its halo (with 1 um
more) moves to the nearest free point beside that macro, and two points that
move into one channel within 9 um of each other make one group. Each member
takes the fill cells that exactly cover its width nearest to the point, the
widest members first, so no fill is added and no other cell moves. This
leaves 14 um of the 30 um reach for a moved point and for the spread of a
group's cells.

The own check ``make spare-reach`` measures, for every standard cell, the
largest Manhattan distance from its centre to the members of the nearest
complete group, and fails when it exceeds 30 um. A group is complete while
every member is present and free, a gate being free while its output is open
and its inputs sit on the group's tie nets. The 30 um rule holds for the
spare set as placed in release 1.2. A later fix takes members, and the cells
around it then lose their nearest group, so on release 1.3 the check's result
is printed and recorded but does not fail the release.

A metal-only fix changes no cell: it moves spare inputs from their tie nets to
functional nets, connects spare outputs, and routes only the nets whose pins
changed. It taps nets that lie on M1 to M4, so that no wire above M4 has to be
routed again, and the global routes of the rewired nets are held to M2 to M4.
Release 1.3 changes the masks up to M5, since the router takes three of its
nets to M5, and keeps every mask from V5 up.

Protocol models
---------------

The reassignment protocol is model-checked before its RTL. Two Murphi models
are run by ``make model``, which compiles them with rumur (C at -O2 with
-mcx16) and fails unless every passing configuration passes and every fault
variant fails on its own property. Both models check ownership (no write under
the old key is allowed after the command is accepted, and when the new owner is
written no cluster holds a line or a translation of the page and no allowed
write of it is uncommitted), order and deadlock. The message model also checks
that, outside a reassignment, every cluster that holds a present page is among
its sharers (``sharers recorded``).

``model/rmt_messages.m`` works at the level of messages between the tracker,
two clusters, a memory controller, the walker and the security processor, with
one page, two keys, two scoreboard entries and one reassignment. A message that
a state does not expect is an error. ``model/rmt_pipeline.m`` follows one slice
edge by edge, with its stage registers, slot scheduler, block copy, MSHR,
scoreboard entries, the engine's accesses and the read-modify-writes, and only
the stalls and bypasses stated in this document. The run record of the protocol
models gives the sizes, the traces and the properties in full.

``make model`` runs four passing configurations (``messages``,
``messages-reset``, ``messages-drain`` and ``pipeline``) and one fault variant
for each rule below, each with a constant of the model changed. The message
model also bounds the passes of one reassignment (``PASS_LIMIT``), and the
variant ``late-fills-join``, the earlier rule for fills accepted after the
command's edge, fails on that bound. The run record of the protocol models
gives each configuration's states, time and result (run Q2). Each
counterexample becomes a testbench case.

The models needed the following decisions, which this document and the
interface specification state:

* A cluster gains access to a page only once the walker's fill with its bit
  has been accepted at the fill port. Fills made under the old owner count as
  delivered when they have been accepted.
* The walker's fills carry its whole sharer set for the page, from which a
  cluster is removed only after a reassignment purged it and only if it has not
  been granted the page since. Between naming the new owner and the command's
  handshake the walker grants no access to the page, and after the handshake
  it grants access only on a fill accepted after the handshake's edge.
* Fills of the page queued in the walker interface at C join, a fill accepted
  after C with the new owner's key is kept for the final write, and neither is
  ever written (step 3 of Reassignment).
* After a reassignment has purged a cluster, the walker gives it access again
  only once a new fill with its bit has been accepted.
* A cluster works on a flush or purge only after its ``fab_ack`` has fallen.
* The memory controller drops a denied write, so dirty lines of the old owner
  that are written back after C are lost. It treats a check left without a
  verdict by a core reset as not checked, with its tag free, and checks a
  missed write again at a time of its own choosing.

The message model also bounds the walker to two unanswered misses. The engine
holding one read-modify-write from its first read to its final write (design
review R4) was run once as a variant of the message model without a core reset
and passes (21,826,040 states, 43 s), so it is not a fault variant.

The models leave out the following. The message model with two lines and a
core reset runs past five minutes, so it is split into the first two
configurations, and liveness is checked only in the bounded drain run, because
an unbounded run took more than 30 minutes. Neither model covers ECC (an
uncorrectable set is handled as an absent page), MSHR capacity, rejected
commands, tags reused against the rule, the APB side or table initialization.
At a core reset the message model frees the tag of a check left without a
verdict and drops its write, so checking that write again is not modelled.
The pipeline model has one port, two pages in the two ways of one set and so no
eviction, a one-entry fill queue and skid buffer, and a pass that ends at any
later edge. No fill can wait in its queue through a whole reassignment, so the
queued-fill cases are shown by the message model only. The pipeline model
writes a read-modify-write at read + 3, one slot earlier than the RTL, so the
RTL has one more check slot before the write than the model. A check in that
slot reads the old word at W-1, the case that the block copy cleared at W+1
covers.

Release 2.0 at 1.25 GHz
-----------------------

Release 2.0 is new base layers built from RTL, with release 1.3's outline,
pin sides and order, SRAMs, function and interface, so that one layout serves
parts clocked at 1.125 GHz (889 ps) and at 1.25 GHz (800 ps) at SS 0.63 V
100 C. The layout is built at 800 ps, the faster grade, and each grade's
sign-off configuration times it with its own period and port budgets:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - 1.125 GHz
     - 1.25 GHz
   * - ``clk`` period in ``func``
     - 889 ps
     - 800 ps
   * - South budget (``chk*``, ``vrd*``, ``cmt*``)
     - 355 ps
     - 320 ps
   * - North budget (``fab_*``)
     - 490 ps
     - 441 ps
   * - West budget (``cmd_*``, ``miss_*``, ``fill_*``)
     - 400 ps
     - 360 ps
   * - ``pclk``, APB budget, ``shift``
     - 5 ns, 2.5 ns, 10 ns
     - 5 ns, 2.5 ns, 10 ns
   * - Uncertainty, hold and setup
     - 8 ps, 27 ps
     - 8 ps, 27 ps

Budgets of the path classes at 800 ps
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run G1 synthesized release 1.3's RTL at 800 ps (58,601 cells) and placed it on
release 1.3's floorplan with scan, clock gates, OCV and uncertainty. After the
placement's repair, with ideal clocks and estimated parasitics, setup at SS
missed by 47.8 ps (TNS -374.5 ps). ``make path-classes`` groups the paths
within 60 ps of failing by the units of their ends and splits each class's
worst path into its launch (clock to output, or the port budget for an input),
the logic (cell delays), the wire (net delays) and the clock share (800 ps less
the required time: setup time and the 27 ps of uncertainty; the tree's skew
adds to it later):

.. list-table::
   :header-rows: 1
   :widths: 26 10 10 14 10 10 10

   * - Class (run G1, placed)
     - Worst slack
     - Launch
     - Logic (stages)
     - Wire
     - Clock share
     - Endpoints within 60 ps
   * - command pins to engine
     - -47.8
     - 360.0
     - 298.9 (10)
     - 137.7
     - 51.2
     - 3
   * - slice MSHR to walker interface
     - -25.4
     - 59.5
     - 548.4 (19)
     - 166.5
     - 51.0
     - 78
   * - engine to scoreboard
     - -1.1
     - 57.9
     - 616.6 (17)
     - 60.4
     - 66.2
     - 2
   * - check pins to ports
     - -0.2
     - 320.0
     - 311.4 (10)
     - 113.1
     - 55.7
     - 56
   * - slice MSHR to slice MSHR (take)
     - +2.3
     - 59.5
     - 566.9 (21)
     - 106.7
     - 64.6
     - 26
   * - core reset to fabric interface
     - +3.5
     - 57.8
     - 567.9 (13)
     - 120.2
     - 50.6
     - 6
   * - ports to scoreboard
     - +6.8
     - 66.1
     - 583.5 (14)
     - 79.4
     - 64.3
     - 140
   * - register file to register file
     - +8.5
     - 62.3
     - 647.9 (13)
     - 17.3
     - 64.0
     - 47
   * - engine to slice E1
     - +9.8
     - 58.8
     - 517.8 (19)
     - 146.5
     - 67.2
     - 19
   * - ports to ports
     - +11.2
     - 64.9
     - 550.1 (15)
     - 116.1
     - 57.7
     - 379

All figures are in ps. A register-to-register path has 800 ps less about 60 ps
of clock to output and 51 to 67 ps of setup and uncertainty, so about 675 ps
for logic and wire with ideal clocks. The tree's unintended skew is to stay
within half of release 1.3's 93.7 ps (Clock tree at 800 ps), so a class
fits when its logic and wire stay within about 630 ps, and a port input when
they stay within its period less its budget, setup and uncertainty, and the
port register's distance from the mean clock arrival.

Two classes cannot fit:

- Command pins to engine. ``cmd_valid`` arrives 360 ps into the cycle and
  went through 10 cells and 137.7 ps of wire to ``cmd_ready``'s register: the
  engine kept a second ready register, beside its sequence logic near the
  slices, whose next state synthesis shared with the pin register's, so the
  path ran about 110 um east and back. The engine now reads the pin register
  itself (Clocks and resets), so the command pins meet one register and a few
  gates.
- Slice MSHR to walker interface. A request crosses from a slice's MSHR entry
  under the north edge, through the entry select, the round-robin over the
  slices and the page multiplexer, to the pin register on the west edge, up to
  200 um. Logic and wire took 714.9 ps. The walker interface now puts a stage
  register between the slices and the pin registers (Misses, MSHR and fills).

The other classes fit with ideal clocks, the take of an MSHR entry (+2.3 ps)
and the scoreboard's page compare for the engine's block (-1.1 ps) by the
least margin. Run G2, with both changes, placed the command pins at +29.6 ps
and the MSHR requests at +8.2 ps, but the block compare then missed by 45.1 ps
(logic 621.2 ps in 14 stages, from the engine's block page through the
44 entries' compares to the register of ``marked_pending``). That register is
loaded from ``marked_next`` at the edge at which ``marked_q`` is, so it always
equals the OR of ``marked_q``. The scoreboard now gives the engine that OR,
and the compare ends at the entries' own registers.

Run G3, with all three changes, synthesized 58,864 cells and placed with
-5.3 ps of setup at SS (TNS -11.4 ps), 0.7% of the period:

.. list-table::
   :header-rows: 1
   :widths: 26 10 10 14 10 10 10

   * - Class (run G3, placed)
     - Worst slack
     - Launch
     - Logic (stages)
     - Wire
     - Clock share
     - Endpoints within 60 ps
   * - slice MSHR to walker stage
     - -5.3
     - 59.2
     - 529.4 (18)
     - 165.9
     - 50.8
     - 39
   * - engine to engine
     - -2.5
     - 58.2
     - 539.3 (22)
     - 140.4
     - 64.5
     - 27
   * - engine to slice E1
     - -0.7
     - 58.2
     - 535.7 (21)
     - 155.8
     - 50.9
     - 18
   * - command pins to engine
     - +2.2
     - 360.0
     - 258.8 (9)
     - 123.0
     - 55.9
     - 2
   * - slice MSHR to slice MSHR (take)
     - +3.3
     - 59.2
     - 624.4 (19)
     - 49.2
     - 63.8
     - 29
   * - register file to register file
     - +4.2
     - 59.4
     - 579.7 (20)
     - 89.3
     - 67.4
     - 15
   * - engine to scoreboard
     - +14.7
     - 65.1
     - 578.8 (13)
     - 86.1
     - 55.1
     - 19

The bench (``signoff run signoff/rmt.toml --only lock,design,bench``) passed
15 of 15 items on the RTL of G2 and of G3, at 4 checks per cycle with verdicts
within 6 cycles, so none of the changes moved the latency or the throughput.
None of them reads protocol state and writes it later: the engine and the
scoreboard give the same values on the same edges, and the walker stage delays
a request after its entry is marked sent, which the pipeline model already
allows (it marks the entry sent and hands the request to the walker in one
clock step, and the walker may answer at any later step), so the protocol
models are unchanged.

Clock share after the tree
~~~~~~~~~~~~~~~~~~~~~~~~~~

With release 1.3's tree script, run G1's tree stage read -90.9 ps at SS after
its repair (TNS -2,155.9 ps). Besides the command pins (-91.2 ps with the
pin register 51 ps earlier than the mean clock arrival that the port budgets
count from), the classes that failed did so by their clock share: the capture
register's clock arrived 110 to 144 ps before the launching one on the worst
paths from the SRAMs to E3, from the engine to the slices and within the slices
(``make path-classes PATH_STAGE=4_cts``, whose clock wires were then
estimated at the platform's 51 ohm/um, which overstates these figures; see
Clock tree at 800 ps). That is the unintended skew of the
quad band's gated leaves that release 1.3 also had (Clock tree), and at 800 ps
it no longer fits.

Clock tree at 800 ps
~~~~~~~~~~~~~~~~~~~~

The tree must give each class its clock share at 800 ps. With about 630 ps of
logic and wire on the tightest register classes (previous section), 800 ps
less 60 ps of clock to output and 51 to 67 ps of setup and uncertainty leaves
40 to 60 ps for skew, so the unintended skew at SS has a budget of 47 ps, half
of release 1.3's 93.7 ps. ``make clock-skew`` (``scripts/clock_skew.tcl``)
measures it on the final layout's extraction and fails above the budget, and
``make signoff`` runs it with the own scripts. It compares each register's
clock arrival at SS with the arrival that the tree intends for it: the mean of
the port registers for a port register, and for a register behind a clock gate
the mean of the free-running registers, moved towards the gate's own mean by
at most 10 ps. The SRAM clock pins, which are planned early, are left out.
On a final database of release 1.0 left in the build cache, with its
extraction, it read 92.0 ps at SS and failed, where sign-off had read 93.7 ps
of clock skew on release 1.0 (run S10). Its planted fault swaps the leaf
buffer with the most registers for the weakest buffer; it has not yet been run
on a layout that passes.

On run G2's tree, estimated with clock wires at M5 as the tree stage does, the
registers arrived from 319.2 to 452.8 ps at SS, and the unintended skew was
125.3 ps:

.. list-table::
   :header-rows: 1
   :widths: 36 12 28 24

   * - Registers (run G2, tree stage)
     - Count
     - SS arrival, min / mean / max (ps)
     - Spread at SS (ps)
   * - all
     - 8,967
     - 319.2 / 385.4 / 452.8
     - 133.6
   * - free-running, south band
     - 5,071
     - 364.8 / 377.7 / 422.9
     - 58.1
   * - free-running, quad band
     - 1,572
     - 319.2 / 408.5 / 452.8
     - 133.6
   * - register file, quad band
     - 613
     - 374.5 / 409.7 / 452.8
     - 78.2
   * - fabric interface, quad band
     - 188
     - 319.2 / 391.1 / 452.6
     - 133.4
   * - behind the 28 clock gates
     - 2,324
     - 350.6 / 386.6 / 413.8
     - 63.2
   * - port registers
     - 1,037
     - mean 376.7, up to 57.6 from it
     - -

Three causes lie behind that spread. The tree builder runs the quad band's
upper buffers along the SRAMs' lower edge, so the leaves 100 to 142 um up the
channels take 80 to 111 ps a stage against about 37 ps for a short one: that
is the late tail, and it is made of free-running registers. The port step
hung its lifted leaves directly on level-3 and level-5 nets, whose stages then
took 109 to 111 ps with 176 ps of slew, so 23 registers of the fabric
interface came 66 ps early and their neighbours late. And the gate step only
delays early gates, so late gates stay late. The worst paths of run G2 had
read 118 to 136 ps of skew at the tree with the class script's default clock
wire estimate (51 ohm/um); on the tree stage's own M5 estimate the same pairs
differ by 23 to 53 ps, and ``make path-classes`` now uses that estimate.

The tree stage therefore takes two more steps:

- The port step skips a level through a copy of the leaf's parent placed
  beside the parent and fed from the grandparent's input, so that the channel
  wire up to the leaf stays on a net of its own.
- After the port step each leaf is brought to the mean arrival of all
  registers. An early leaf gets a BUFx2 at its input; a late one moves to a
  copy of its parent fed one level higher, never above a clock gate.

On run G2's placement that took the spread at SS from 133.6 to 50.1 ps (79.2
to 39.9 ps at FF), the unintended skew from 125.3 to 34.9 ps and the port
registers' distance from their mean from 57.6 to 14.9 ps, for 317 delay
buffers and 26 parent copies. Register clock-pin slew stayed at 42.6 ps at SS
and 35.7 ps at TT, and the worst tree-pin slew fell from 176 to 118 ps at SS.
Setup after the stage's repair moved from -25.6 to -23.5 ps; hold repair met
its 15 ps margin with 6,234 buffers, where release 1.3's steps had left
-31.2 ps. What remains lies in the gated groups (slice 0's E3 gate 18 to
32 ps after the free-running mean, the request gates 20 to 30 ps, slice 2's
E3 gate down to 17 ps before it), where the available steps are 20 to 40 ps
coarse. Building the quad band's gated branches with ``-clk_nets`` and sizing
tree buffers were not tried. These figures are the tree stage's estimates; no
tree of this kind has been routed yet.

A register that placement leaves far from the rest of its leaf keeps a slow
edge whatever the tree does (run G4: slice 0's ``v_reason[1]``, 150 um west of
the other 19 registers of its clock gate, at 101 ps against the stage's limit
of 55 ps). Before the tree is built, the stage gives a register that lies
60 um or more from every other register of its clock gate a copy of the gate
beside it, with the same inputs. On G4 that was ``v_reason[1]`` alone.

On run G4's placement (the RTL of commit f2a5d8d, with the four-offer stage
tried before the freeze) the stage with these steps passed its
leaf check (48.1 ps at worst, no miss) and read -42.3 ps of setup at SS after
its repair (TNS -804.7 ps), hold +12.1 ps. The unintended skew there was
138.5 ps: the whole gated E3 branch of slice 1 (41 leaves) arrived about
110 ps after the mean. The engine's block-set register was also
clocked about 70 ps after the mean, which put the engine's block paths at
-38.5 to -42.3 ps. Global routing's repair then closed setup on that tree:
+3.9 ps at SS (TNS 0) and hold +12.7 ps, on the router's estimated
parasitics.

The late branch came from the leaf balance: a parent whose loads were all
late was fed one level higher, and under slice 1's E3 gate that put six tree
buffers on the gate's own output (18 fF on an ICGx1, 275 ps of slew and
137 ps of delay in the gate). The leaf balance now raises a parent only onto a
net that a tree buffer drives, never onto a clock gate's output. Run G5 took
the frozen RTL through the stage with that guard: the unintended skew at SS
was 43.2 ps (spread 58.0 ps, from 368.9 to 426.9 ps), within the budget of
47 ps, the worst register clock-pin slew 41.4 ps, and setup after the stage's
repair -38.0 ps (TNS -1,121.3 ps), hold +9.2 ps. Its worst classes were the
command pins (-44.5 ps), the MSHR requests to the walker stage (-38.0 ps, the
capture clock 62.6 ps before the launch) and the engine's block-set paths
(-28.4 to -16.0 ps). Global routing's repair left -57.5 ps (TNS -477.1 ps,
hold +5.7 ps, no overflow) on the router's estimate, on the event counters'
population count (``events_q`` to ``increment``, 20 stages) and on the MSHR
requests (-34.3 ps). Those two classes are the next work, with the floorplan.

RTL freeze of release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~

Run G3's placed timing, -5.3 ps at SS (0.7% of 800 ps), meets the aim of
about 5%, and its netlist fills the frozen outline to 52.73% after halos. The
RTL of release 2.0 is frozen with G3's RTL at commit 169182c. The bounds hold
there: uncontended verdicts within 6 cycles from every port to every slice,
4 checks a cycle, and ``SB_DEPTH`` of 44. The stage adds no entry to the
scoreboard's loop, since a request leaves the MSHR at the take and a verdict
does not wait for it, so the least depth for full rate stays 44 (Scoreboard).
Any later RTL change needs a reason from a report, a review or a failing
test, and is listed with it in the runs table. Release 1.4's four repairs are
such changes, each with a test that fails without it, and review RA1 added
the owner register's joined sharers (runs L1 to L3 in the runs table).

Run G3 left the MSHR requests as the worst class at placement, with the path
crossing the die three times: the round-robin over the slices sat at the west
edge, the multiplexer over the slices' offers in the east, and the stage at
the west edge again. Run G4 tried a stage that held the four offers and the
chosen slice, with the choice made after it (commit f2a5d8d). It placed at
-4.4 ps (TNS -4.5 ps) with no path from the slices to the walker interface
within 60 ps of failing, but its 59,408 cells filled the frozen outline to
53.20% after halos, more than the floorplan check's one point from 52%
(``make check-floorplan`` in CI). The 160 registers of the four offers were
therefore taken out again. The MSHR path is left to placement and the tree:
G4's layout met 800 ps at global route with the tree steps below, and G3's
RTL is next to be taken through them.

Verification
------------

The self-checking testbench is written from this specification and the
interface specification. Each run prints ``FIGURE verdict_cycles``, the
largest uncontended latency, and fails on an uncontended latency above 8, on a
port and slice pair left unexercised, on an allowed old-key write accepted at or
after a reassignment's acceptance, and on a new owner written before the
flushes were acknowledged and the earlier writes committed. The workload run
prints ``FIGURE checks_per_cycle``, accepted checks per cycle over its
steady-state window without slice conflicts, and gives the activity for power.
The runs are ``test=workload``, ``test=random`` (seeds 1 and 2), ``test=ecc``,
``test=reassign``, ``test=fills``, ``test=core_reset``, ``test=apb_reset``,
``test=reset_random`` (seed 3, from the simulator's random initial values),
``test=reset_cases`` and ``test=backpressure``.

The sign-off command runs the same list of plusargs on the synthesized and the
final netlists, each from three random starts and from all ones. Run S10,
release 1.0, passed every one of them on both netlists, so every row below
also holds at gate level there, and its ``test=workload`` runs printed the
same ``LATENCY`` lines on the final netlist as at RTL.

Test plan
~~~~~~~~~

Checks named in quotes are the testbench's failure messages, with the figures
left out. ``judge``, ``release_commits`` and ``release_clusters`` are functions
of the testbench package that every run calls at each verdict and each
reassign response. Run B3 in the run records shows every row at RTL.

.. list-table::
   :header-rows: 1
   :widths: 24 16 46 14

   * - Rule
     - Test
     - Check
     - Run
   * - Verdict within 8 edges of acceptance for every port and slice pair,
       without contention
     - ``test=workload``
     - One ``LATENCY`` line per pair, failing on "workload: no uncontended
       check from port to slice" and "workload: worst uncontended latency
       from port to slice, the bound is 8". Every run also fails on
       "uncontended verdict latency on port, slice".
     - B2, B3
   * - No write under an old key allowed after a reassignment is accepted
     - ``test=reassign``, ``test=core_reset``, and every other run with
       reassignments
     - ``judge``: "write under old key of page allowed, accepted after
       reassignment". ``test=reassign`` offers the old and the new key on
       every cycle of a reassignment, and ``test=core_reset`` offers the old
       key across a reset in mid-reassignment and after the reissued command.
     - B3
   * - No page released before its flushes are acknowledged and its earlier
       writes have committed
     - ``test=reassign``, ``test=random``, ``test=reset_random``,
       ``test=reset_cases``, ``test=backpressure``
     - ``release_commits``: "page released before the commit of port tag" and
       "page released while port tag has no verdict". ``release_clusters``:
       "page released with no complete pass to cluster", "page released
       during a pass to cluster", "page released before cluster finished its
       requests", "page released while cluster still holds it" and "new owner
       written by edge, before the pass requests that ended". ``test=reassign``
       also fails on "R11: page released with one of two writes under a reused
       tag uncommitted".
     - B3
   * - Each reset alone in mid-traffic: checks in flight, a reassignment in
       its passes and an APB transfer in progress
     - ``test=core_reset``, ``test=apb_reset``, ``test=reset_cases``
       (``traffic`` cases)
     - Core domain at every edge: "ready high during reset or
       initialization", "verdict while the core is in reset", "valid output
       while the core is in reset", "ready outputs risen by 264 edges after
       the core reset", with ``judge`` on every verdict and "security
       processor did not wait for the writes allowed before the reset". APB
       domain: "apb_ready high while the APB side is in reset" and "apb_rdata,
       apb_slverr while the APB side is in reset, expected zero". After an APB
       reset alone the reassignment must complete under
       ``release_commits`` and ``release_clusters``.
     - B3
   * - An access in the first cycle after each reset ends
     - ``test=core_reset``, ``test=apb_reset``, ``test=reset_cases``
       (``release`` cases)
     - Every port offers a check from the release, which is accepted at the
       first edge with ``chkN_ready`` high and judged against the lock by
       ``judge``. An APB write is set up in the cycle in which the pin rises
       and in each of the three cycles after it: "write set up while the APB
       side saw the core in reset completed without slverr", "write abandoned
       without an APB reset", "INJ_MASK_LO after the reset, expected". A read
       is set up in the first cycle after both domains have left reset:
       "read in the first cycle after the reset", "STATUS read in the first
       cycle after the core reset".
     - B3
   * - Each reset at its minimum length of 20 ns, alone and both together
     - ``test=reset_cases`` (``minimum`` cases, and every other case)
     - Each pin is held low for exactly 20 ns, falling at five points of an
       APB write, alone, both together and 9.3 ns apart, with checks in
       flight. Every other directed case also holds its pins for 20 ns.
       "the core reset did not take effect", "the APB reset did not take
       effect", "INJ_MASK_LO after the reset, expected 00000000",
       "status after the resume", and the domain checks above.
     - B3
   * - A reset from a random start state
     - ``test=reset_random`` with ``+verilator+rand+reset+2``
     - Random initial values in every flop and memory before the power-up
       reset, then five resets of a random kind, length (20 to 23 ns) and skew
       at random points of random traffic with register reads, under all the
       checks above and ``check_counters``.
     - B3
   * - A reset in each cycle of an APB transfer between the clocks
     - ``test=apb_reset``, ``test=reset_cases`` (``transfer`` cases)
     - ``rst_n`` takes effect at each ``clk`` edge from the setup edge to the
       completion, and ``presetn`` alone and both pins at each ``pclk`` edge
       of the transfer: "no core reset took effect at clk edge of an APB
       transfer", "no APB reset took effect at pclk edge of an APB
       transfer", "no pair of resets took effect at pclk edge of an APB
       transfer", with the outcome checks of the row above and "slverr
       without a core reset".
     - B3

The directed reset cases are data in the ``tests/cases`` folder, one line each:
the group, the pin (``core``, ``apb`` or ``both``), the time at which the pin
falls relative to the setup edge of an APB write, the time it is held low, the
delay of ``presetn`` after ``rst_n`` when both fall, and the traffic
(``quiet``, ``checks``, or ``full`` with a reassignment in its passes). The
fall of ``rst_n`` is rounded to a whole number of ``clk`` periods from the first
``clk`` edge after the setup edge, plus 0.3 ns, so that a sweep in steps of one
period moves the reset by exactly one ``clk`` edge of the transfer.
