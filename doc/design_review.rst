Design review
=============

The plan was reviewed before design work, against the requirements alone, by
working concrete cases through it and recomputing its budgets. Each row below
is a fault shown by a failing case, with the fix now in the specification and
the test or run that covers it. Rows R1 to R14 come from the review of the
first plan, S1 to S5 from a second review of the reassignment sequence as
refined, and S6 from the message model of the protocol. Rows EC1 to EC5 come
from the review of ECO 1 (pin registers on the handshake outputs), which
worked the reset edges through its RTL patch against the requirements and the
specification. Rows ER1 to ER3 come from the review of ECO 3 (``apb_slverr``
only with a completion, and the revision), which worked the APB transfers and
the reset edges through the rewired netlist of trial run V2, and again through
that of run V6 after the mapping changed (ER1, ER4); ECO 3 fixes EC4 and EC6. Rows RT1 to RT3 come from the review
of release 2.0's three timing changes (the engine's ready state from its pin
register, the walker interface's miss stage, ``marked_pending`` from
``marked_q``), which worked the collisions through the RTL of commit 5f9a3bd:
a commit and a block mark on one entry in one cycle, back-pressure on the
miss and command ports, and core and APB resets in mid-traffic in functional
and test mode. That review ran the bench and its own simulations and proofs
outside the repository; they are not part of the project's checks. Rows RA1
to RA3 come from the review of release 1.4's repairs (fills accepted after a
reassign command's edge kept for the new owner instead of joined, APB
requests from the access phase, ``apb_rdata`` only at a completion, and a
second ``INJ_CTRL`` arming at the take), which worked fills of the blocked
page at each edge around the command and the final write, back-to-back
commands, commits and marks together, and APB and core resets in each phase
of a transfer through the RTL of that change, again with its own simulations
outside the repository. Row RA4 comes from the bench case for joined sharers
(``test=reassign``), which places a fill of the page with the new owner's key
at each edge up to six before the command.
Bench tests are
named by ``test=`` and model runs by their ``make model`` configuration. Each
serious row names the runs that cover it on the frozen design. Its bench tests
passed in run M4 on the frozen RTL of commit 4fdcd12 (run record Testbench and
mutants). Its model runs are those of run Q1 of commit 64cb867, whose models
have not changed since they were first checked (run record Protocol models).
Every model run named below gave its expected result in Q1, except where the
row says otherwise. Minor rows name the check alone.

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 29 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With commits two cycles after the verdict, an entry stays busy for 11
       edges from acceptance to its next use. The planned 32 entries then carry
       at most 2.9 checks per cycle, short of four.
     - serious
     - The entry loop is derived edge by edge in the specification. Full rate
       needs 44 entries, and ``SB_DEPTH`` is never set below that.
     - ``test=workload`` in run M4 (commit 4fdcd12), goal
       ``bench_checks_per_cycle`` of at least 4.0
   * - R2
     - The new owner is written at edge W. An old-key check that read the set
       at W-1 sees the old word and is allowed at W+1 if the block copy is
       cleared together with the write.
     - serious
     - The slice clears its block copy at W+1, and the engine responds on the
       slice's report of that edge.
     - ``test=reassign`` (old-key checks reading in each cycle around the
       write) in run M4 (commit 4fdcd12), ``pipeline`` and
       ``pipeline-clear-with-write`` in run Q1 (commit 64cb867)
   * - R3
     - A second command waits in a skid buffer on the command port while the
       first runs. Its page is not yet blocked, so an old-key write to that
       page is allowed after the command's handshake.
     - serious
     - The command port has no skid buffer, and ``cmd_ready`` is high only
       while the engine is idle.
     - ``test=reassign`` (back-to-back commands with old-key checks to the
       second page) in run M4 (commit 4fdcd12)
   * - R4
     - The engine keeps the slice's one read-modify-write from its first read
       to its final write. A fill that adds cluster 7 to the page queues
       behind it, so cluster 7 is never flushed or purged.
     - serious
     - The engine reads the set at the start and runs its own
       read-modify-write at the end, and fills carry on in between. The walker
       interface also joins every fill of the page that it holds while
       ``join_open`` is high, from the command's acceptance until the final
       write is requested, so a fill that waits behind an engine access still
       joins. With these joins the engine holding one read-modify-write
       throughout loses no sharer, and the split is kept for fill latency.
     - ``test=reassign`` (a sharer-adding fill during a reassignment)
       in run M4 (commit 4fdcd12), ``messages`` and ``join-at-slice`` (a fill
       that waits behind the final read-modify-write and joins only at the
       slice) in run Q1 (commit 64cb867)
   * - R5
     - A granted check loses its SRAM slot to a fill read and slips a cycle.
       Its verdict meets the port's next verdict in the same cycle, and one is
       lost.
     - serious
     - Each slice schedules its slots a cycle ahead and grants a check only
       into a free slot.
     - every bench test (one verdict per accepted check), ``test=random``
       seeds 1 and 2 and ``test=fills``, all in run M4 (commit 4fdcd12)
   * - R6
     - A core reset during a reassignment clears the block, the marks and the
       table. The page refills from memory, and writes under either key are
       allowed while flushes and earlier writes are still outstanding.
     - serious
     - After a core reset the tracker is locked, denying all checks, until a
       resume command. The security processor first sends again each
       reassignment left without a response.
     - ``test=core_reset`` (reset in the middle of a reassignment, repeated
       command and resume) in run M4 (commit 4fdcd12), ``messages-reset`` and
       ``messages-drain`` in run Q1 (commit 64cb867)
   * - R7
     - An acknowledge pulse carries no identity. A pulse from work abandoned by
       a core reset, or from an earlier pass, completes a later pass while the
       cluster still holds lines.
     - serious
     - ``fab_ack`` is a level, high while the cluster holds nothing from this
       tracker. A cluster is done when it is high at least two edges after its
       last handshake.
     - ``test=core_reset`` (slow cluster across a reset) and
       ``test=reassign`` (second pass) in run M4 (commit 4fdcd12),
       ``acknowledge-pulse`` and ``acknowledge-one-edge`` in run Q1
       (commit 64cb867)
   * - R8
     - The held APB data is cleared by its own domain's reset while the other
       side loads it. A read completes without error and returns zero, or a
       register takes a mix of old and new value. No minimum reset length was
       given.
     - serious
     - The held data has no reset. ``rst_n`` and ``presetn`` are each held low
       for at least 4 ``pclk`` periods, derived in the specification.
     - ``test=apb_reset`` and ``test=reset_random`` (each reset alone and
       both, at minimum length, in each cycle of an APB transfer, from a
       random start) in run M4 (commit 4fdcd12)
   * - R9
     - A stage bank behind a clock gate keeps a random valid bit through
       reset and gives a verdict on a port that accepted nothing.
     - minor
     - Valid bits are not gated, and each gate's enable includes the
       synchronized reset.
     - sign-off ``gatesim`` from random starts, ``test=reset_random`` (first
       cycle after each reset)
   * - R10
     - With asynchronous assertion, ``rst_n`` falling just before an edge lets
       a port take a check on the edge that clears it, or shows a metastable
       ready.
     - minor
     - The synchronizers assert on the clock, and each ready is its flop
       ANDed with the inverse synchronized reset. Checks in flight at a reset
       get no verdict, as specified.
     - ``test=core_reset``, ``test=reset_random`` (reset in each cycle of a
       check's handshake)
   * - R11
     - A tag is reused against the rule. One commit frees both entries, and a
       reassignment writes the new owner while an old-key write is still
       uncommitted.
     - minor
     - A commit frees one entry.
     - ``test=reassign`` (reused tag with a reassignment)
   * - R12
     - The SRAM view already gives 3.2 mW at full rate. Adding the stated
       2.0 mW on top would analyse 5.2 mW, which is not the stated figure.
     - minor
     - No power is added. The view's figure exceeds the 2.0 mW estimate, so
       the drop figure is conservative, and the specification says so.
     - sign-off ``power`` and ``ir``
   * - R13
     - The whole slice in an 11.5 um channel fills it to 65% before scan and
       repair growth and to 70 to 81% after, while the south band sits near
       46%.
     - minor
     - Only the ECC decoders, the E3 registers and the write data register go
       in the channel.
     - ``make check-floorplan`` and the density at the first placement,
       sign-off ``placement``
   * - R14
     - Channel rows are shorter than 14 um, where the stock tap step places no
       tap, so their cells lie beyond the tap distance.
     - minor
     - The floorplan script places taps in the channel rows.
     - ``signoff run --early`` tap rule in CI, sign-off ``placement``
   * - S1
     - The purge is sent after flush 63. A core with a live TLB entry fetches
       a line that was already flushed, under the old key, before the purge
       arrives, and keeps it after the new owner is written.
     - serious
     - Each pass sends the purge first and waits until all clusters are done,
       then sends line flushes 0 to 63 and waits again.
     - ``test=reassign`` in run M4 (commit 4fdcd12), ``messages`` and
       ``purge-after-flushes`` in run Q1 (commit 64cb867)
   * - S2
     - A cluster gains access to the page under the new owner during the
       reassignment. Its fill meets a stale MSHR entry and is dropped, and the
       new owner is written with an empty sharer vector, so the cluster is
       never recorded and a later reassignment skips it.
     - serious
     - A fill that meets a stale entry adds its sharers when the page is
       present with the fill's key. Fills accepted from the final write's
       request on are applied after the write. A cluster gains access only
       once a fill with its bit has been accepted at the fill port.
     - ``test=fills`` (stale entries) and ``test=reassign`` (fills around
       the final write) in run M4 (commit 4fdcd12), ``messages``,
       ``stale-fill-dropped`` and ``grant-without-fill`` in run Q1
       (commit 64cb867)
   * - S3
     - A core reset clears the scoreboard while writes allowed before it are
       still on their way to DRAM. The repeated reassignment finds nothing to
       wait for and writes the new owner before those writes commit.
     - serious
     - After a core reset the security processor sends no command until the
       memory controllers confirm that every write allowed before the reset
       has committed. It then repeats the unanswered reassignments and sends
       resume.
     - ``test=core_reset`` in run M4 (commit 4fdcd12), ``messages-reset`` and
       ``no-commit-confirmation`` in run Q1 (commit 64cb867)
   * - S4
     - A fill made under the old owner reaches the tracker after the new owner
       is written, or after the page was evicted, and installs the old key
       again.
     - serious
     - The walker names the new owner in its own table before the command is
       sent, and has every fill made under the old owner accepted at the fill
       port before it. From naming the new owner until the command's
       handshake it grants no cluster access to the page. Its fills carry its
       whole sharer set, and it answers every miss with exactly one fill. An
       old-key fill that meets the new owner is dropped and counted. Queued
       fills are covered by S6.
     - ``test=fills`` in run M4 (commit 4fdcd12), ``messages``,
       ``walker-owner-late``, ``walker-sharers-cleared`` and
       ``grant-before-command`` in run Q1 (commit 64cb867)
   * - S5
     - A fill reports a new sharer after the engine's wait has ended but
       before its final write lands. No rule covers it, so the cluster is
       neither flushed nor recorded.
     - serious
     - Fills of the page join at their acceptance in the walker interface from
       the command's acceptance until the engine requests its final write
       (``join_open``). The final write reads at slot r and writes at r + 4,
       and at its decision edge r + 3 a join since the wait ended cancels the
       write. The engine then serves the new clusters, waits and writes
       again. Fills accepted from the final write's request on are applied
       after the write as ordinary fills and carry the new owner's key.
     - ``test=reassign`` (fills timed at each edge around the final write)
       in run M4 (commit 4fdcd12), ``pipeline``, ``pipeline-join-at-slice``
       and ``join-at-slice`` in run Q1 (commit 64cb867)
   * - S6
     - A fill of the page under the old owner, accepted before the command,
       still waits in the walker interface behind a fill for a busy slice when
       the command is accepted. Nothing joins it, so its cluster is not
       flushed. It reaches its slice after the block copy has cleared, and
       after an eviction and a miss under the old key it installs the old
       owner again, so a later old-key write is allowed.
     - serious
     - The walker interface joins every fill of the page that it holds while
       ``join_open`` is high, including fills accepted before the command. A
       joined fill carries its flag to the slice and is never written, even
       after the block copy has cleared, but it frees the page's MSHR entry.
     - ``test=reassign`` (a fill queued behind a busy slice at the command)
       in run M4 (commit 4fdcd12), ``messages`` and ``joined-fill-written``
       in run Q1 (commit 64cb867). In Q1 ``queued-fill-not-joined`` stopped
       on the page released while the unflushed cluster holds it, not on the
       expected old-key allow, so ``make model`` failed on it.
   * - EC1
     - Power up with both reset pins low from time zero. The pin registers
       clear one edge after the synchronizer's output asserts, so with a late
       first flop they are still unknown at the third rising edge, which the
       interface specification gave as the first defined one. A receiver built
       to it could take a verdict, a request or an APB completion that does not
       exist.
     - serious
     - The interface specification now defines the outputs from the fourth
       rising edge of their clock, and the integration notes tell the chip.
       The lookahead needs the third flop, so the RTL has no cheaper fix.
     - x_after_reset on the patched RTL, which samples every handshake output
       from the fourth edge of the reset on (own check, make signoff)
   * - EC2
     - With ``test_mode`` high the domain reset follows the pin without a
       flop, while the pin registers clear only at the next edge. A reset pin
       falling 0.3 ns before an edge leaves ``chk0_ready``, ``cmd_ready`` and
       ``fill_ready`` high at the first edge at which the logic is reset, and
       ``apb_ready`` high at the first edge of an APB reset.
     - minor
     - None in the RTL. Test mode is not a functional mode, and registering the
       pin in test mode would change the reset cones of every unit. The
       interface specification states the behaviour.
     - ``test=core_reset`` of the ECO's testbench, which counts exactly two
       checks lost at the first edge of a reset pin in test mode
   * - EC3
     - With the early clear taken from the reset pin in test mode, as first
       patched, it equalled the domain reset there, so scan could not set a
       pin register's clear apart from the reset and a defect in it would
       escape test.
     - serious
     - The early clear comes from the synchronizer's second flop in both
       modes. That flop is a scan flop, so scan sets it apart from the pin.
     - Capture proofs of ECO 1 (``make eco1-proof``): each pin register clears
       on the synchronizer flop alone, and a planted fault that takes the
       clear from the held flop is caught
   * - EC4
     - Both reset pins fall together during an APB read. The ``pclk`` copy of
       ``rst_n`` keeps two flops while the APB reset now has three, so the
       completer sees the core in reset one ``pclk`` edge before its own reset
       and ``apb_slverr`` rises for one edge without a completion.
     - minor
     - In release 1.1 none, since ECO 1 keeps release 1.0's function at the
       ports exactly. ECO 3 (release 1.3) loads the error flag only at a
       completion that the pin register of ``apb_ready`` also loads, so the
       flag cannot change while ``apb_ready`` stays low.
     - ``test=apb_slverr`` of the ECO 3 testbench, which fails on release
       1.2's RTL; the flag proof of ECO 3 (``make eco3-proof``)
   * - EC5
     - The engine's ``ready_q`` and ``rsp_valid_q`` were left without a reader
       beside new pin registers, and a walker comment still described the
       removed gate.
     - minor
     - ``rsp_valid_q``, read nowhere else, is the response's pin register
       itself. ``ready_q`` keeps its role for the engine's own logic, which
       reads it gated by the reset as before, and the pin has its own copy.
       The comment describes the pin registers.
     - Engine proof of ECO 1 (``make eco1-proof``)
   * - EC6
     - In test mode the pin registers stay clear for two ``pclk`` edges after
       ``presetn`` rises, since their early clear follows the synchronizer,
       while the completer already runs. An access in that window while the
       core is in reset loads ``apb_slverr`` without a visible completion, and
       it completes 15 ns after its setup phase instead of 5.
     - minor
     - In release 1.1 none, since it is the price of EC3's fix. ECO 3 gates
       the flag's load with the same early clear as the pin register, so the
       flag loads only with the completion that ``apb_ready`` shows; the access
       still completes 15 ns after its setup phase.
     - ``test=apb_slverr`` of the ECO 3 testbench, which fails on release
       1.2's RTL
   * - ER1
     - The rewiring of trial run V2 destroyed the wires of every net that it
       touched, including ``u_regs/net12166`` and ``u_regs/_2777_``, whose
       release 1.2 routes ran on M5 and M6, and took ``eco1_net_150`` and two
       new nets over 20 um long to M5, so V4 to M6 changed while the frozen
       table holds them.
     - serious
     - The mapping taps only nets that lie on M1 to M4 in release 1.2 (the
       inputs of ``eco1_net_150`` and ``u_regs/net12166`` in place of the
       nets themselves), uses two groups beside the cells they serve, and
       holds the global routes of the rewired nets to M2 to M4. Three of them
       still reach M5, so V4 and M5 change; the masks from V5 up are held
       (README, open items).
     - ``frozen`` of ``signoff/rmt_eco3.toml``, whose ``layers`` item holds
       V5 to V9 and M6 to M9
   * - ER2
     - ``presetn`` falls alone while a read waits, and the core's answer
       lands at the third ``pclk`` edge after the fall. ``apb_ready`` stays
       low and ``apb_slverr`` holds, but ``apb_rdata`` loads the abandoned
       read's data for one cycle before the reset clears it, although the
       port table says it is held until the next completion.
     - minor
     - None in ECO 3, which changes ``apb_slverr`` alone, so releases 1.1 to
       1.3 keep it. From release 1.4, ``apb_rdata`` loads only at a completion
       that ``apb_ready`` shows, as ``apb_slverr`` does, so it holds at R+1 and
       is zero from R+2.
     - ``test=apb_reset`` (abandoned read at an APB reset)
   * - ER3
     - The spare reach check counted a group as complete after a fix had
       taken its cells, so on release 1.3 it passed although 162 cells had no
       free NAND2 within 30 um.
     - minor
     - A member counts only while it is free: output open and inputs on its
       group's tie nets. The rule of 30 um holds for the spare set of
       release 1.2, and release 1.3's figure is printed and recorded.
     - ``make spare-reach`` on releases 1.2 and 1.3
   * - ER4
     - In the mapping of run V6 the router runs ``u_regs/_2748_`` 24.4 um on
       M5 (five wires from y 93.0 to 117.4 um, nine VIA45 cuts), while the
       records said that each of three nets took one jump to M5. In all the
       change adds seven M5 wires (25.9 um) and 13 VIA45 cuts.
     - minor
     - The records give the figures. The script routes again five nets that
       only gain a load. Keeping their release 1.2 wires (trial run V7) kept
       ``_2748_`` below M5 and left two short jumps; that is not yet in the
       flow (README, open items).
     - ``frozen`` of ``signoff/rmt_eco3.toml``, which holds V5 and up
   * - RT1
     - ``miss_ready`` is held low while all four slices offer misses. The
       walker interface takes a request into its stage, moves it to the
       output register, takes a second, moves it to the spare and takes a
       third, so three entries are marked sent where two were before. A
       fill that frees the third entry while it waits no longer withdraws
       its request, and the walker answers it with a fill that finds no
       entry. The interface said only that a request is withdrawn if its
       entry is freed "before its request has left".
     - minor
     - The interface specification (Misses and fills) says that a request
       is withdrawn only before it is taken from the slice, that up to three
       taken requests can wait, and that a request reaches the pins at least
       two cycles after its take.
     - Not covered by a directed test: the bench accepts either outcome,
       and no test holds ``miss_ready`` low with four slices offering
   * - RT2
     - A core reset lands on E6 of a miss verdict whose request has not yet
       reached the pins. The pin register is cleared by the early reset, so
       the request is never offered. The table of transfers at a reset had
       no row for that case; the stage widens its window by one cycle.
     - minor
     - The interface specification's table of transfers at a reset has the
       row: the request is never offered, and the memory controller checks
       the write again.
     - Not covered by a directed case: the locked reset cases place no core
       reset on E6 of a miss
   * - RT3
     - The scoreboard's 44-input OR of ``marked_q`` now lies on a path into
       the engine's ``SETTLE`` decision, which had not been timed.
     - minor
     - Timed at placement: in run G3 no path from the scoreboard to the
       engine lies within 60 ps of failing.
     - ``make path-classes`` on run G3's placement
   * - RA1
     - Page P present with sharer 1. A fill of P with the new owner's key and
       sharers 1 and 5 is accepted at C, the command's own edge, so it
       joins, and the walker gives cluster 5 access at C+1. Pass 1 purges
       cluster 5. Cluster 5 touches P again and the walker gives it access
       without a new fill, which the walker's rule allowed as worded. The
       final write recorded no sharers, so the next reassignment of P made
       no pass while cluster 5 held P. A fill held by a slice and joined
       when a cancelled final write returns gives the same case within every
       rule.
     - serious
     - The final write records the sharers of every fill that joined or was
       kept during the command, and the walker's rule asks for a new fill
       after a purge before access is given again (interface
       specification, Reassignment and Integration rules).
     - ``test=reassign`` (fills after the command's edge, and joined sharers
       with a fill at the command's edge); model runs ``messages`` and
       ``pipeline`` of run Q2
   * - RA2
     - The message model asserted that under the walker's rules every join
       lands in the first pass. The RTL's slice serves the engine's set read
       ahead of a fill that it already holds, so that fill's join can cancel
       the first final write and add a second pass.
     - minor
     - The model states what it leaves out (the slice's order of the read
       and a held fill). The passes stay bounded.
     - Not covered by a model run; the RTL case ran in the review's own
       simulation only
   * - RA3
     - ``rst_n`` held low and ``presetn`` falling so that a setup phase is
       sampled at R-1. The completer refuses it and it completes at R with
       ``apb_slverr``, where the table of transfers at a reset said that a
       setup phase is abandoned.
     - minor
     - The interface specification's APB reset and its row for the setup
       phase say that a refused transfer can complete at R.
     - ``test=apb_reset`` (a refused transfer set up at R-3 to R, read and
       write, at three phases of the reset's fall)
   * - RA4
     - Page P present with sharer 1 under the old key. The walker names the
       new owner and sends a fill of P with the new owner's key and sharers 1
       and 5 five edges before the command. The fill reaches the table first
       and is dropped as a fill of another key, so cluster 5 gets no pass and
       is not recorded. The walker's rules as worded let it give cluster 5
       access after the handshake on that fill, and the next reassignment of
       P then made no pass to cluster 5 while it held P.
     - serious
     - The walker gives access after the handshake only on a fill accepted
       after the handshake's edge (interface specification, Reassignment,
       Requests that meet and Integration rules). The RTL is unchanged.
     - ``test=reassign`` (joined sharers: fills 0 to 6 edges before the
       command, each joined fill served again by the next reassignment, each
       dropped one counted and given no pass); not modelled, since the
       model's walker gives access at its fill's acceptance
