Page reverse-map tracker: interface
===================================

The tracker ``rmt`` checks each DRAM write of one memory-controller group
against the owner key of its page. Four memory-controller ports present write
checks and receive allow, deny or miss verdicts. Misses go to the table walker,
whose fills install table entries. The security processor moves a page to a new
owner key by command, and the tracker then flushes the page from the clusters
that share it before it records the new owner. Configuration and status are
read over APB on their own clock.

Clocks and handshakes
---------------------

All pins belong to the core clock ``clk`` except ``rst_n``, ``presetn``, the
APB group on ``pclk`` and the scan pins. Inputs are sampled and outputs change
on rising edges. In this document an event "at edge X" is the value that a
receiving flop loads at edge X, and edges are counted in ``clk`` unless stated.

A valid/ready pair transfers at a rising edge at which both are high. The
sender raises valid at any time and holds valid and data stable until the
transfer. The tracker's ready outputs come straight from flops, which are clear
while their domain is in reset, so they do not depend on valid in the same
cycle. The walker's
``miss_ready`` and the clusters' ``fab_req_ready`` may depend on valid. The
tracker withdraws ``miss_valid`` or a ``fab_req_valid`` bit before its transfer
only on a core reset.

Verdicts, commits, command responses and ``fab_ack`` have no ready. A verdict or
a response is a single cycle of ``vrdN_valid`` or ``cmd_rsp_valid``, and the
receiver must sample it at that edge. A commit is a single cycle of
``cmtN_valid``, and one commit per port can be given at each edge.

The fabric request port has one handshake per cluster. Bit c of
``fab_req_valid`` and ``fab_req_ready`` is the handshake of cluster c, and the
37-bit ``fab_req_data`` is shared. The data is the same request for all
clusters whose valid bit is high, and it does not change while any valid bit is
high.

Ports
-----

N is the check port, 0 to 3. Port 0 is at the west end of the south edge and
port 3 at the east end.

.. list-table::
   :header-rows: 1
   :widths: 22 6 7 8 9 48

   * - Pin
     - Dir
     - Width
     - Edge
     - Clock
     - Content
   * - ``chkN_valid``
     - in
     - 1
     - south
     - clk
     - a write check is offered
   * - ``chkN_ready``
     - out
     - 1
     - south
     - clk
     - port N can accept a check
   * - ``chkN_data``
     - in
     - 48
     - south
     - clk
     - check (see Check)
   * - ``vrdN_valid``
     - out
     - 1
     - south
     - clk
     - one cycle per verdict
   * - ``vrdN_data``
     - out
     - 12
     - south
     - clk
     - verdict (see Verdict)
   * - ``cmtN_valid``
     - in
     - 1
     - south
     - clk
     - one cycle per commit
   * - ``cmtN_tag``
     - in
     - 8
     - south
     - clk
     - tag of the committed write
   * - ``fab_req_valid``
     - out
     - 24
     - north
     - clk
     - bit c: a request is offered to cluster c
   * - ``fab_req_ready``
     - in
     - 24
     - north
     - clk
     - bit c: cluster c accepts the request
   * - ``fab_req_data``
     - out
     - 37
     - north
     - clk
     - fabric request (see Fabric request)
   * - ``fab_ack``
     - in
     - 24
     - north
     - clk
     - bit c: cluster c has no request from this tracker outstanding
   * - ``cmd_valid``
     - in
     - 1
     - west
     - clk
     - a command is offered
   * - ``cmd_ready``
     - out
     - 1
     - west
     - clk
     - the engine can accept a command
   * - ``cmd_data``
     - in
     - 64
     - west
     - clk
     - command (see Command)
   * - ``cmd_rsp_valid``
     - out
     - 1
     - west
     - clk
     - one cycle per response
   * - ``cmd_rsp_data``
     - out
     - 10
     - west
     - clk
     - response (see Response)
   * - ``miss_valid``
     - out
     - 1
     - west
     - clk
     - a miss request is offered
   * - ``miss_ready``
     - in
     - 1
     - west
     - clk
     - the walker accepts the miss request
   * - ``miss_data``
     - out
     - 64
     - west
     - clk
     - miss request (see Miss)
   * - ``fill_valid``
     - in
     - 1
     - west
     - clk
     - a fill is offered
   * - ``fill_ready``
     - out
     - 1
     - west
     - clk
     - the tracker can accept a fill
   * - ``fill_data``
     - in
     - 64
     - west
     - clk
     - fill (see Fill)
   * - ``apb_sel``, ``apb_enable``, ``apb_write``
     - in
     - 1 each
     - west
     - pclk
     - APB select, enable and direction
   * - ``apb_addr``
     - in
     - 12
     - west
     - pclk
     - byte address
   * - ``apb_wdata``
     - in
     - 32
     - west
     - pclk
     - write data
   * - ``apb_rdata``
     - out
     - 32
     - west
     - pclk
     - read data of the last completed transfer: the register for a read
       completed without error, zero for a write or an error; held until the
       next completion, and held at R+1 and zero from R+2 of a ``presetn``
       reset
   * - ``apb_ready``
     - out
     - 1
     - west
     - pclk
     - the access completes
   * - ``apb_slverr``
     - out
     - 1
     - west
     - pclk
     - the access completes with an error; changes only at an edge at which
       ``apb_ready`` rises and is held until the next completion, and held at
       R+1 and zero from R+2 of a ``presetn`` reset
   * - ``clk``
     - in
     - 1
     - south
     - clk
     - core clock, 1.125 GHz, pin at the centre of the edge
   * - ``rst_n``
     - in
     - 1
     - west
     - async
     - core reset, active low
   * - ``pclk``
     - in
     - 1
     - west
     - pclk
     - APB clock, 200 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - west
     - async
     - APB reset, active low
   * - ``scan_en``
     - in
     - 1
     - east
     - clk, pclk
     - scan shift enable, low in functional mode
   * - ``test_mode``
     - in
     - 1
     - east
     - static
     - bypasses the reset synchronizers, low in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 17 each
     - east
     - clk, pclk
     - chains 0 to 15 on ``clk``, chain 16 on ``pclk``

In the RTL ``scan_out`` is tied low. The chains are stitched in the flow.

Fields
------

Fields not listed are zero when the tracker sends them. A page number is 30
bits. Its bits [1:0] select the slice, [9:2] the set and [29:10] the tag of the
table entry.

Check (``chkN_data``)

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - [29:0]
     - page number
   * - [39:30]
     - key ID of the write
   * - [47:40]
     - tag, chosen by the memory controller and returned in the verdict and the commit

Verdict (``vrdN_data``)

[7:0] carry the check's tag, [9:8] the reason and [11:10] the code. Code 00 and
the combinations not listed are never sent.

.. list-table::
   :header-rows: 1
   :widths: 12 12 76

   * - Code
     - Reason
     - Meaning
   * - 01
     - 00
     - allow, the page is held by the check's key
   * - 01
     - 01
     - allow, and the matching word had a single-bit error that was corrected
   * - 10
     - 00
     - deny, the page is held by another key
   * - 10
     - 01
     - deny, the page is under reassignment
   * - 10
     - 10
     - deny, the tracker is locked
   * - 11
     - 00
     - miss, an MSHR entry was allocated and a miss request will be sent
   * - 11
     - 01
     - miss, an MSHR entry for the page already exists
   * - 11
     - 10
     - miss, all 8 MSHR entries of the slice are in use and no request is sent

Commit (``cmtN_tag``)

The tag of an allowed write of port N that has been committed to DRAM.

Command (``cmd_data``)

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - [29:0]
     - page number (reassign), ignored for resume
   * - [39:30]
     - new owner key ID (reassign), ignored for resume
   * - [47:40]
     - command ID, returned in the response
   * - [61:48]
     - reserved, must be zero
   * - [63:62]
     - opcode: 01 reassign, 10 resume

A command with opcode 00 or 11, or with a reserved bit set, is rejected.

Response (``cmd_rsp_data``)

[7:0] carry the command ID and [9:8] the status.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Status
     - Meaning
   * - 00
     - reassignment done, the page was present and its sharers were flushed
   * - 01
     - reassignment done, the page was absent or its set held an uncorrectable word, so all 24 clusters were flushed
   * - 10
     - resume done
   * - 11
     - command rejected, nothing was done

Miss (``miss_data``)

[29:0] carry the page number and [39:30] the key ID of the check that missed.

Fill (``fill_data``)

[29:0] carry the page number, [39:30] the owner key ID and [63:40] the sharer
vector, in which bit 40 + c stands for cluster c.

Fabric request (``fab_req_data``)

[29:0] carry the page number, [35:30] the line within the page and [36] the
kind. Bit 36 is 1 for a TLB purge, whose line field is zero, and 0 for a line
flush.

Checks and verdicts
-------------------

Each port accepts one check per cycle. A check is accepted at edge E0. Its
verdict is presented in the cycle after E5 and sampled at E6, so the latency is
6 edges. A check is uncontended when no earlier check of its port is waiting, no
other check competes for its slice in the same cycle, and no initialization,
fill or engine access holds the slice's table slot. The latency of an
uncontended check is 6 for all ports and slices and must not exceed 8.
Contention adds cycles but never loses or reorders a verdict. With the four
ports on four different slices, and commits two cycles after their verdicts,
the tracker sustains four checks per cycle.

Each accepted check receives one verdict, except across a core reset. Verdicts
leave each port in the order in which that port accepted the checks, and at most
one verdict reaches a port per cycle.

The slice reads the four ways of the set and corrects each word. A word is
correctable when its syndrome is zero or names a single bit. It is
uncorrectable when the syndrome shows a multi-bit error or when its state field
is 10 or 11 after correction. The verdict is decided by the first rule that
applies:

1. The tracker is locked: deny, reason locked.
2. The page is under reassignment: deny, reason reassignment.
3. A way is valid, correctable and holds the page's tag (the lowest such way
   if there are several). If its key equals the check's key the check is
   allowed, with reason 01 if that word was corrected and 00 if not.
   Otherwise it is denied for a key mismatch.
4. Otherwise the check misses. The reason is 01 if the slice holds an MSHR
   entry for the page, 00 if a free entry is allocated, and 10 if all 8 are in
   use.

A corrected word is not written back. Each read of the set corrects it again
and counts it again.

Scoreboard and commits
----------------------

Each accepted check holds a scoreboard entry. The entry is freed by a deny or
miss verdict, or after an allow verdict by the commit of that write. The pool
holds ``SB_DEPTH`` entries shared by the four ports. Each port keeps up to two
free entries in reserve, and ``chkN_ready`` is high only while port N holds a
reserved entry and has room in its two-entry skid buffer. An entry freed by a
verdict or a commit returns to its own port; other free entries are handed to
the ports in round-robin order, and a port that has waited eight cycles makes
the others return their freed entries to the pool, so no port is starved. All
``SB_DEPTH`` entries can be outstanding at once, but a port can lose ready
earlier because other ports hold entries in reserve.

A port also drops ready when its skid buffer is full, which happens when its
oldest check waits for its slice. The verdict pins and the commit pins have no
back-pressure.

A commit later than two cycles after the verdict keeps the entry longer and
lowers the rate that the pool sustains.

A commit on port N frees one entry. It matches only entries of port N whose
check was allowed and has the commit's tag. If several match, the lowest entry
is freed. A commit that matches nothing changes no entry and is counted in
``CNT_UNEXPECTED_COMMITS``. A commit may be given from the edge after its allow
verdict is sampled.

A tag can be used again on the same port once its earlier check was denied or
missed, or once the earlier allowed write was committed. A memory controller
must not reuse a tag before that. If it does, each commit still frees only one
entry, and the tracker cannot tell which of the two writes it stood for.

Misses and fills
----------------

Each slice has 8 MSHR entries. A miss verdict with reason 00 allocates one, and
one miss request is sent for it, unless a fill of the page frees the entry
before the tracker has taken the request from the slice. The request is then
withdrawn. A taken request is sent even if a fill frees its entry first, and
the walker's answer is then a fill without an MSHR entry. Up to three taken
requests can wait in the tracker while ``miss_ready`` is low, and a request
reaches the pins at least two cycles after it is taken. Requests from the slices leave round-robin,
and their order is otherwise free. ``miss_valid`` and ``miss_data`` are held until
``miss_ready``. Checks do not wait for the miss port. When it is held off, the
entries stay in use and further misses of the slice report reason 01 or 10.

Fills are taken through a two-entry skid buffer and are applied to the table
in the order of acceptance. Fills do not wait for the miss port. A page is
present in its set when a way is valid, correctable and holds its tag. Where
several ways hold it, fills and the final write use the lowest, as verdicts do.
A fill frees the slice's MSHR entry for its page, if one exists. A fill whose
sharers join a reassignment or are kept for its final write (see
Reassignment) is never written, even if it reaches the table after the
response, but it still frees the MSHR entry. Any
other fill is applied as follows. An MSHR entry is stale when a reassignment
of its page was accepted at an edge C and the entry was allocated at C+1 or
earlier. An entry is allocated at its check's E4, two edges before the miss
verdict is sampled. The mark is set at C+2, so a fill judged at C+1 or earlier
finds its entry not stale and is written before the engine reads the set.

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - MSHR entry for the page
     - Table
     - Result
   * - present, not stale
     - absent
     - installed with the fill's key and sharers in a victim way
   * - present, not stale
     - present, same key
     - the fill's sharers are added
   * - present, not stale
     - present, other key
     - not written, counted as a dropped fill
   * - present, stale
     - present, same key
     - the fill's sharers are added
   * - present, stale
     - absent, or present with other key
     - not written, counted as a dropped fill
   * - none
     - present, same key
     - the fill's sharers are added
   * - none
     - absent
     - not written, not counted
   * - none
     - present, other key
     - not written, counted as a dropped fill

The victim is the lowest invalid way, else the lowest uncorrectable way, else
the way named by the slice's round-robin pointer, which is way 0 after a core
reset and advances by one at each such choice, also for a final write that is
then cancelled. A corrected word counts by its corrected state. Installing a page can evict another page of the set,
whose next check then misses.

Reassignment
------------

A reassign command accepted at edge C blocks its page. A check of
that page accepted at C or later is denied with reason reassignment until the
new owner is written. A check of the page accepted before C whose verdict is
sampled at C+3 or earlier is judged by the table as it stood, and one whose
verdict is sampled at C+4 or later is denied with reason reassignment.
``cmd_ready`` is low from C until the response.

The engine reads the set. The clusters to flush are the page's sharers, or all
24 clusters if the page is absent or any way of the set is uncorrectable. It
serves them in passes. A pass serves a cluster set S, and the clusters of S
receive the same requests together:

1. A TLB purge of the page is offered to every cluster of S. The engine waits
   until each has accepted it and is done.
2. Line flushes 0 to 63 of the page follow in order. Each flush is offered to
   all of S once each of them has accepted the previous one.
3. The engine waits until each cluster of S is done.

Cluster c is done at the first rising edge, at least two edges after its last
handshake, at which ``fab_ack[c]`` is high. Clusters outside S receive nothing.
If the sharer vector is empty, no pass is made.

A fill of the page accepted at C or before that had not been applied when the
engine read the set, including a fill still queued in the tracker at C, joins
its sharer bits to the clusters still to be served. A cluster that joins while
a pass runs is served again by a later pass, even if the running pass also
covers it. Passes repeat until no cluster is left to serve. A fill applied
before the read is an ordinary fill (Misses and fills), so one with the new
owner's key is dropped and its sharers get no pass.

A fill of the page accepted after C, before the engine requests its final
write, carries access that the walker gave under the new owner. If it carries
the new owner's key, it gets no pass, and its sharers are kept for the final
write. A fill accepted after C with another key joins as above. Under the
table walker's integration rules every fill accepted after C carries the new
owner's key, so the passes end whatever the walker grants after the handshake.

The engine then waits until each check of the page that was accepted before C
has had its verdict and, if allowed, its commit. It then requests the final
write, at an edge that is not visible at the pins, reads the set again and
writes the new owner, into the page's way if present and otherwise into a
victim way. Its sharers are those of every fill that joined or was kept during
the command, so the next reassignment of the page flushes the clusters given
access after the handshake, also one that the walker gives access again after
its purge. A join that arrives after the request, from
a fill accepted before it, cancels the write. The joined clusters then get a
pass, and the wait and the write are repeated. A fill of the page accepted at
or after the request is applied after the write as an ordinary fill. Under the
table walker's integration rules it carries the new owner's key, so its
sharers are added. If the write is cancelled, such a fill that is still queued
in the tracker is handled as one accepted before the request, and one that its
slice already holds joins. Checks of the page accepted at the response edge or
later see the new entry.

The response carries the command ID and status 00, or 01 if all 24 clusters
were flushed. ``cmd_ready`` rises at the edge at which the response is sampled,
so the next command can be accepted one edge later.

Resume clears the lock at its acceptance edge C. Its response, status 10, is
sampled at C+1, and ``cmd_ready`` rises at C+1. A check accepted before C may be
denied with reason locked or judged normally. A check accepted at C or later is
judged normally. Resume is accepted whether or not the tracker is locked. A
rejected command has no effect, its response, status 11, is sampled at C+1, and
``cmd_ready`` rises at C+1 as for resume.

A reassignment runs in the same way while the tracker is locked. Its checks are
then denied with reason locked.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Checks from several ports for one slice in one cycle
     - One check per cycle is granted to a slice, in round-robin order starting
       with the port after the last one granted. The others wait. Their order
       between ports is free. Each port's verdicts stay in its own order.
       Checks of one set read the same words unless a table write lands between
       their reads.
   * - A check and a fill on one set
     - Free. The check sees the set before or after the fill's write. Once a
       verdict that reflects the fill has been sampled, any check accepted at
       that edge or later sees the fill's result, until the set is written
       again.
   * - A check and the engine's final write on one set
     - A check of the blocked page is denied until the write has landed, and
       sees the new owner after it. A check of another page whose way is the
       victim sees its old entry or, after the write, misses.
   * - A check, its commit and a reassignment of its page
     - A check accepted at C or later is denied (reason reassignment), or sees
       the new owner if it reads the set after the final write. It is not
       allowed under the old key. A check accepted before C may be allowed, and
       the new owner is then not written until its commit has been sampled.
   * - A fill of the page accepted at C or before
     - Applied before the engine reads the set, or joined and never written.
       Applied with the page's key, its sharers are added and flushed. Applied
       with another key, such as the new owner's, it is dropped and counted,
       and its sharers get no pass. A joined fill's sharers get a later pass.
   * - A fill of the page accepted after C until the engine requests its
       final write
     - Never written. With the new owner's key, its sharers are written with
       the new owner, and it gets no pass unless a fill of the page with
       another key joins in the same cycle. With another key, it joins and its
       sharers get a later pass.
   * - A fill of the page accepted during the final write
     - Handled as in the row above if accepted before the engine requests the
       write. Applied after the write as an ordinary fill if accepted from the
       request on, so its sharers are added if it carries the new owner's
       key, as the table walker's integration rules require, and it is
       dropped and counted if not. If the write is cancelled, such a fill
       still queued in the tracker is handled as in the row above, and one
       that its slice holds joins. The request is not visible at the pins, so
       either outcome is correct.
   * - A fill of the page accepted after the response
     - An ordinary fill.
   * - A tag reused by the rule
     - The new check is tracked as any other.
   * - A tag reused before the earlier write was committed
     - Each commit frees the lowest matching allowed entry, one per commit.
   * - A miss and a fill of one page
     - A check that misses while a fill of its page is on its way reports
       reason 01, or reason 00 if the fill has already freed the MSHR entry.
       The walker then answers the new request with another fill.
   * - Two fills of one set
     - Applied in the order of acceptance.
   * - A command and a check of its page at the same edge C
     - The check is denied with reason reassignment.
   * - ``fab_ack[c]`` high at the edge after a handshake of cluster c
     - Counted in ``CNT_UNEXPECTED_ACKS``. The done rule is unchanged.

Registers
---------

The registers are 32 bits wide at the byte offsets below. ``apb_addr`` values
not listed, including those with bits [1:0] set, are unmapped. An access to an
unmapped address, a write to a read-only register, and any access while the
APB side sees the core in reset complete with ``apb_slverr``. Reserved bits read
as zero and ignore writes.

Each access crosses to the core clock and back, so the completer adds wait
states. Their number depends on the phase of the two clocks. An access completes
within 16 ``pclk`` cycles of its setup phase while neither side is in reset.
The completer passes an access to the core from its access phase, so a
transfer abandoned in its setup phase has no effect. A
read returns the register as it stood at one core edge, and counts may miss
events of the last 4 ``clk`` cycles.

The revision in ``ID[7:0]`` is 0x02 from release 1.3 on, whose ``apb_slverr``
changes only with a completion. Releases 1.0 to 1.2 read 0x01.

.. list-table::
   :header-rows: 1
   :widths: 9 22 7 11 51

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x524D5402
     - [31:8] block identifier 0x524D54, [7:0] revision
   * - 0x004
     - ``CTRL``
     - RW
     - 0
     - [0] writing 1 clears all counters, reads 0
   * - 0x008
     - ``STATUS``
     - RO
     - 0x2
     - [0] table initialized since the last core reset, [1] locked, [2] a
       command is in progress
   * - 0x00C
     - ``ENGINE``
     - RO
     - 0
     - [3:0] engine state, [15:8] ID of the command in progress or of the last
       one accepted, resume and rejected commands included, [16] all 24
       clusters are flushed by the reassignment in progress, from its set read
       on (0 before it), or else by the last one
   * - 0x010
     - ``SB_OCCUPANCY``
     - RO
     - 0
     - [7:0] checks with a scoreboard entry (awaiting verdict or commit)
   * - 0x014
     - ``ECC_LAST``
     - RO
     - 0
     - [0] valid, [1] uncorrectable, [3:2] slice, [5:4] way, [13:6] set,
       [21:14] syndrome
   * - 0x018
     - ``INJ_MASK_LO``
     - RW
     - 0
     - bits [31:0] of the encoded word to invert
   * - 0x01C
     - ``INJ_MASK_HI``
     - RW
     - 0
     - bits [63:32] of the encoded word to invert
   * - 0x020
     - ``INJ_CTRL``
     - RW
     - 0
     - [0] armed, [5:4] slice
   * - 0x040
     - ``CNT_ACCEPTED``
     - RO
     - 0
     - checks accepted
   * - 0x044
     - ``CNT_ALLOWED``
     - RO
     - 0
     - allow verdicts
   * - 0x048
     - ``CNT_DENIED``
     - RO
     - 0
     - deny verdicts
   * - 0x04C
     - ``CNT_MISSED``
     - RO
     - 0
     - miss verdicts
   * - 0x050
     - ``CNT_CORRECTED``
     - RO
     - 0
     - ways read with a single-bit error
   * - 0x054
     - ``CNT_UNCORRECTABLE``
     - RO
     - 0
     - ways read uncorrectable
   * - 0x058
     - ``CNT_DROPPED_FILLS``
     - RO
     - 0
     - fills not written because of a stale MSHR entry or another key
   * - 0x05C
     - ``CNT_UNEXPECTED_COMMITS``
     - RO
     - 0
     - commits that freed no entry
   * - 0x060
     - ``CNT_UNEXPECTED_ACKS``
     - RO
     - 0
     - handshakes after which ``fab_ack`` was high at the next edge

Counters are 32 bits wide and wrap. A core reset and a write of 1 to
``CTRL[0]`` clear them. ``CNT_CORRECTED`` and ``CNT_UNCORRECTABLE`` count each
flagged way of each table read, whether by a check, a fill or the engine, so a
faulty word is counted by each check of its set. ``ECC_LAST`` is loaded at each
read that flags a way. When several slices flag in one cycle the lowest slice is
recorded, and within a read the lowest uncorrectable way, else the lowest
corrected way.

The engine states in ``ENGINE[3:0]`` are 0 idle, 1 set read request, 2 set read
wait, 3 settle (waiting for joins and earlier writes), 4 purge load, 5 purge
accept, 6 purge acknowledge, 7 flush load, 8 flush accept, 9 flush acknowledge,
10 write request, 11 write wait and 12 finish.

ECC injection
~~~~~~~~~~~~~

Writing ``INJ_CTRL`` with bit 0 set arms the injection for the slice in bits
[5:4]. The next table write of that slice, a fill write or the engine's final
write, is stored with the 64-bit mask in ``INJ_MASK_HI`` and ``INJ_MASK_LO``
inverted in the encoded word. Bit 0 then clears. A second arming that reaches
the core as the slice takes the first either merges with it, so that bit 0
reads 0 after that write, or arms the next table write of its slice. Fills that
are not written,
cancelled final writes and initialization do not take the injection. A mask with
one bit set gives a correctable word and one with two bits set an
uncorrectable word. Check bits are [63:56] of the encoded word. Syndrome bit k
is the parity of check bit k and of every data bit whose column holds k. Data
bits 0 to 55 take the 56 three-bit subsets of {0, ..., 7} in lexicographic
order: bit 0 {0,1,2}, bit 1 {0,1,3}, ..., bit 55 {5,6,7}.

Resets
------

Each reset pin is synchronized, on assertion and on release, into every domain
that it resets. A core reset (``rst_n`` in the ``clk`` domain) and an APB reset
(``presetn``) take effect at the third rising edge of the domain's clock after
the pin falls and end at the third rising edge after the pin rises. The APB
side's view of the core reset follows ``rst_n`` at the second ``pclk`` edge. In
hardware a synchronizer that resolves late adds one edge. With ``test_mode``
high the synchronizers are bypassed.

The valid, ready and APB completion outputs of each clock domain are defined
from the fourth rising edge of its clock after its reset pin falls, with the
clock running. Before that, at power up, they can be unknown. Data outputs are
defined only while their valid is high.

These outputs are flops. In ``test_mode`` they clear at the first clock edge
at which the reset pin is low, one edge after the bypassed reset acts, so a
ready or valid can stay high for one edge while its domain is held in reset.
Test mode is not a functional mode.

``rst_n`` must be held low for at least 20 ns (4 ``pclk`` periods, 23 ``clk``
periods), and ``presetn`` for at least 20 ns (4 ``pclk`` periods). The two can
be asserted in any order and overlap in any way.

Core reset
~~~~~~~~~~

Let R be the ``clk`` edge at which the core reset takes effect. The last
transfer on ``chkN``, ``fill`` and ``cmd`` can take place at R, and the last
verdict is sampled at R. A miss request, a fabric request or a command response
can still be sampled at R+1. From R+2 all valid outputs of the core domain are
low.

The reset clears the scoreboard, the MSHR entries, the engine, the fabric
request flops, the counters and all registers. After the reset the table is
initialized in 256 cycles, during which no port is ready. ``chkN_ready``,
``fill_ready`` and ``cmd_ready`` rise within 264 ``clk`` edges after ``rst_n``
rises. The tracker is then locked, and checks are denied with reason locked
until a resume command is accepted. This applies to the first reset after power
up as well.

The APB side sees the core in reset from the second ``pclk`` edge after
``rst_n`` falls to the second after it rises. Register accesses during that
time complete with ``apb_slverr``. Accesses later during initialization complete
normally and show ``STATUS[0]`` low.

APB reset
~~~~~~~~~

``presetn`` resets the APB completer alone. Let R be the ``pclk`` edge at
which the reset takes effect. ``apb_ready`` is low from the edge after the
reset takes effect (R+1) until it ends, so an access that the core has served
or refused can still complete at R, also after its requester has left it. The core keeps
running and no core-domain pin is affected.

Transfers at a reset
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 26 44 30

   * - Transfer
     - Core reset
     - APB reset
   * - Check offered, not yet accepted
     - Accepted after initialization, and denied for the lock until a resume.
     - No effect.
   * - Check accepted
     - Its verdict is given if it is sampled at R or earlier, else never.
     - No effect.
   * - Verdict presented
     - Delivered if sampled at R, else withdrawn.
     - No effect.
   * - Commit
     - Ignored from R through the edge at which the reset ends. Later, a
       commit of a write allowed before the reset frees nothing and is
       counted as unexpected.
     - No effect.
   * - Command offered, accepted or in progress
     - Abandoned without a response unless the response is sampled at R+1 or
       earlier. The page is no longer blocked, and the tracker is locked.
     - No effect.
   * - Fabric request offered, not taken
     - Can be taken at R+1 at the latest, then withdrawn.
     - No effect.
   * - Fabric request taken, ``fab_ack`` low
     - The cluster completes it and raises ``fab_ack``. A later pass to that
       cluster waits for it by the done rule.
     - No effect.
   * - Miss verdict whose request is not yet offered
     - The request is never offered. The memory controller checks the write
       again after the reset.
     - No effect.
   * - Miss request offered
     - Can be taken at R+1 at the latest, then withdrawn.
     - No effect.
   * - Miss request taken
     - The walker answers with a fill, accepted after initialization and
       applied as a fill without an MSHR entry.
     - No effect.
   * - Fill offered, not yet accepted
     - Accepted after initialization.
     - No effect.
   * - Fill accepted
     - Lost. The table is initialized again.
     - No effect.
   * - APB setup phase
     - Completes with ``apb_slverr`` if the APB side sees the core in reset,
       else normally.
     - Abandoned, unless the APB side sees the core in reset, in which case
       it can complete at R with ``apb_slverr``. The requester starts an
       abandoned transfer again after the reset.
   * - APB access phase
     - Completes normally if the core served it first, else with
       ``apb_slverr``. Either way the reset returns the register to its reset
       value.
     - Completes at R if the core has served it, else abandoned without
       completion. A write may or may not take effect. The next transfer waits
       until the crossing is idle.

An access in the first cycle after a reset ends is handled as any other.
Checks, fills and commands wait for the end of initialization. An APB access
waits for ``apb_ready``.

Integration rules
-----------------

Memory controllers:

- Sample each verdict, and keep sampling while the tracker is locked.
- Commit each allowed write once, on the port that checked it and with its
  tag, and reuse a tag only as stated in Scoreboard and commits. A
  reassignment of the page waits for the commit without a time-out.
- Drop a denied write, and check a missed write again at a time of its own
  choosing. Until the walker's fill has been applied, it misses again.
- After a core reset, treat checks without a verdict as not checked and their
  tags as free, and report to the security processor when every write allowed
  before the reset has committed.

Table walker:

- Answer each miss request with exactly one fill of that page.
- Give a cluster access to a page only once a fill carrying its bit has been
  accepted at the fill port, and after a reassignment of the page has purged
  the cluster, only once such a fill has been accepted after that purge.
- Send in each fill the walker's whole sharer set for the page. Remove a
  cluster from that set only after a reassignment of the page has purged it,
  and only if it has not been given access since.
- Before the security processor sends a reassign command, name the new owner
  in the walker's table and have every fill of the page made under the old
  owner accepted at the fill port. Keep the old owner's sharers in fills of
  the page until the response.
- From naming the new owner until the reassign command's handshake, give no
  cluster access to the page. After the handshake, give access only once a
  fill carrying the cluster's bit has been accepted after the handshake's
  edge. A fill with the new owner's key accepted earlier can reach the table
  before the engine reads the set, and is then dropped as a fill of another
  key.

Security processor:

- Send resume after power up, once the table is initialized.
- After a core reset, send no command until the memory controllers report that
  every write allowed before the reset has committed. Then send again each
  reassignment that received no response, and then send resume.

Clusters:

- Hold ``fab_ack[c]`` low at the edge after accepting a request and until
  all requests from this tracker are complete, and high otherwise.
- Complete each request in finite time.
