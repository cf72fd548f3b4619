Design review
=============

The plan was reviewed before design work, against the requirements alone, by
working concrete cases through it and recomputing its budgets. Each row below
is a fault shown by a failing case, with the fix now in the specification and
the test or run that covers it. Rows R1 to R14 come from the review of the
first plan, and S1 to S5 from a second review of the reassignment sequence as
refined.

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
     - ``test=workload``, goal ``bench_checks_per_cycle`` of at least 4.0
   * - R2
     - The new owner is written at edge W. An old-key check that read the set
       at W-1 sees the old word and is allowed at W+1 if the block copy is
       cleared together with the write.
     - serious
     - The slice clears its block copy at W+1, and the engine responds on the
       slice's report of that edge.
     - ``test=reassign`` (old-key checks reading in each cycle around the
       write), ``model/rmt_pipeline.m``
   * - R3
     - A second command waits in a skid buffer on the command port while the
       first runs. Its page is not yet blocked, so an old-key write to that
       page is allowed after the command's handshake.
     - serious
     - The command port has no skid buffer, and ``cmd_ready`` is high only
       while the engine is idle.
     - ``test=reassign`` (back-to-back commands with old-key checks to the
       second page)
   * - R4
     - The engine keeps the slice's one read-modify-write from its first read
       to its final write. A fill that adds cluster 7 to the page queues
       behind it, so cluster 7 is never flushed or purged.
     - serious
     - The engine reads the set at the start and runs its own
       read-modify-write at the end. Fills carry on in between.
     - ``test=fills`` (a sharer-adding fill during a reassignment),
       ``model/rmt_messages.m``
   * - R5
     - A granted check loses its SRAM slot to a fill read and slips a cycle.
       Its verdict meets the port's next verdict in the same cycle, and one is
       lost.
     - serious
     - Each slice schedules its slots a cycle ahead and grants a check only
       into a free slot.
     - every run (one verdict per accepted check), ``test=random`` seeds 1
       and 2, ``test=fills``
   * - R6
     - A core reset during a reassignment clears the block, the marks and the
       table. The page refills from memory, and writes under either key are
       allowed while flushes and earlier writes are still outstanding.
     - serious
     - After a core reset the tracker is locked, denying all checks, until a
       resume command. The security processor first sends again each
       reassignment left without a response.
     - ``test=core_reset`` (reset in the middle of a reassignment, repeated
       command and resume), ``model/rmt_messages.m``
   * - R7
     - An acknowledge pulse carries no identity. A pulse from work abandoned by
       a core reset, or from an earlier pass, completes a later pass while the
       cluster still holds lines.
     - serious
     - ``fab_ack`` is a level, high while the cluster holds nothing from this
       tracker. A cluster is done when it is high at least two edges after its
       last handshake.
     - ``test=core_reset`` (slow cluster across a reset), ``test=reassign``
       (second pass)
   * - R8
     - The held APB data is cleared by its own domain's reset while the other
       side loads it. A read completes without error and returns zero, or a
       register takes a mix of old and new value. No minimum reset length was
       given.
     - serious
     - The held data has no reset. ``rst_n`` and ``presetn`` are each held low
       for at least 4 ``pclk`` periods, derived in the specification.
     - ``test=apb_reset``, ``test=reset_random`` (each reset alone and both,
       at minimum length, in each cycle of an APB transfer, from a random
       start)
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
     - ``test=reassign``, ``model/rmt_messages.m``
   * - S2
     - A cluster gains access to the page under the new owner during the
       reassignment. Its fill meets a stale MSHR entry and is dropped, and the
       new owner is written with an empty sharer vector, so the cluster is
       never recorded and a later reassignment skips it.
     - serious
     - A fill that meets a stale entry adds its sharers when the page is
       present with the fill's key. Fills from the final write's decision
       edge on are applied after the write. The walker sends a fill for a
       cluster before that cluster gains access.
     - ``test=fills`` (stale entries, fills after the decision edge),
       ``model/rmt_messages.m``
   * - S3
     - A core reset clears the scoreboard while writes allowed before it are
       still on their way to DRAM. The repeated reassignment finds nothing to
       wait for and writes the new owner before those writes commit.
     - serious
     - After a core reset the security processor sends no command until the
       memory controllers confirm that every write allowed before the reset
       has committed. It then repeats the unanswered reassignments and sends
       resume.
     - ``test=core_reset``, ``model/rmt_messages.m``
   * - S4
     - A fill made under the old owner reaches the tracker after the new owner
       is written, or after the page was evicted, and installs the old key
       again.
     - serious
     - The walker names the new owner in its own table before the command is
       sent, and delivers all fills made under the old owner before it. A
       fill of the page still queued in the tracker when the command is
       accepted is joined, and an old-key fill that meets the new owner is
       dropped and counted.
     - ``test=fills``, ``model/rmt_messages.m``
   * - S5
     - A fill reports a new sharer after the engine's wait has ended but
       before its final write lands. No rule covers it, so the cluster is
       neither flushed nor recorded.
     - serious
     - At the final write's decision edge, a join since the wait ended cancels
       the write, and the engine serves the new clusters, waits and writes
       again. Fills from the decision edge on are applied after the write.
     - ``test=fills`` (fills timed at each edge around the decision),
       ``model/rmt_pipeline.m``
