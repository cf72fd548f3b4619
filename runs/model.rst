Protocol models
===============

Two Murphi models check the reassignment protocol before the RTL. ``model/rmt_messages.m`` follows
the messages between the tracker, two clusters, one memory controller, the table walker and the
security processor. ``model/rmt_pipeline.m`` follows one slice edge by edge: the stage registers E1
to E4, a two-way set, the MSHR, the scoreboard entries, the block copy, the engine's read and final
read-modify-write and the fill read-modify-writes. Both are checked with rumur v2025.02.02 (15
threads, stuttering deadlock detection, C compiled with ``gcc -O2 -mcx16``) by ``make model``, which
runs every entry of the table below and fails unless each passing run passes and each fault run
fails on its own property.

Properties
----------

Both models check the same three things.

* Ownership. No check accepted on or after the edge that accepted a reassignment is allowed under
  the old key. When the new owner is written, no cluster holds the page (a live translation or a
  dirty line), no allowed write of the page is uncommitted and no scoreboard entry is marked.
* Order. Each accepted check gets exactly one verdict, in acceptance order on its port, and the
  new owner is written only after every pass and every marked entry has ended.
* Deadlock. A state with work outstanding in which every step leads back to itself is an error.
  The bounded runs (``messages-drain`` and ``pipeline``) give the environment a fixed budget, so
  every run ends at rest or is reported. ``messages-drain`` also proves that a state with nothing
  outstanding stays reachable from every state (rumur liveness).

The message model also holds an invariant that while no reassignment runs and the entry is
present, every cluster that holds the page is among its sharers (``sharers recorded``). Without it a
lost sharer would show only at the next reassignment, which the state budget cannot reach.

A message that its receiver does not expect in its current state is an error (a verdict for a check
that is not waiting, a second miss for a page, a response that no command asked for, a commit that
frees nothing before any core reset).

Sizes
-----

.. list-table::
   :header-rows: 1

   * - Item
     - Message model
     - Pipeline model
   * - Pages
     - 1
     - 2, in one set (the reassigned page and one other)
   * - Keys
     - 2 (old, new)
     - 2
   * - Clusters
     - 2 (symmetric)
     - 2 (symmetric), as sharer bits
   * - Lines per page
     - 2, or 1 in the core reset run
     - not modelled (a pass is one step)
   * - Scoreboard entries and tags
     - 2
     - 2
   * - Reassignments
     - 1, plus its re-issue after a core reset
     - 1
   * - Core resets
     - 0, or 1 in the core reset run
     - 0
   * - Environment
     - free, or 5 stores, grants and evictions in the drain run
     - 4 checks, 2 grants

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Settings
     - States
     - Time (s)
     - Result
   * - messages
     - no core reset
     - 44,782,016
     - 126
     - pass
   * - messages-reset
     - one line, one core reset
     - 22,466,814
     - 51
     - pass
   * - messages-drain
     - activity budget 5, liveness
     - 43,875,906
     - 115
     - pass
   * - pipeline
     -
     - 1,389,674
     - 64
     - pass
   * - purge-after-flushes
     - ``PURGE_FIRST`` false
     - 1,598,346
     - 5
     - fails: page released while a cluster holds it
   * - grant-without-fill
     - ``GRANT_FILL`` false
     - 3,921
     - 0
     - fails: sharers recorded
   * - stale-fill-dropped
     - ``STALE_MERGE`` false
     - 15,157,051
     - 29
     - fails: sharers recorded
   * - no-commit-confirmation
     - ``CONFIRM_COMMITS`` false, core reset run
     - 1,112,958
     - 3
     - fails: page released with an allowed write uncommitted
   * - walker-owner-late
     - ``WALKER_OWNER_EARLY`` false
     - 359,992
     - 1
     - fails: sharers recorded
   * - walker-sharers-cleared
     - ``WALKER_KEEPS_SHARERS`` false
     - 20,376
     - 0
     - fails: sharers recorded
   * - join-at-slice
     - ``JOIN_AT_ACCEPT`` false
     - 2,040,125
     - 5
     - fails: page released while a cluster holds it
   * - queued-fill-not-joined
     - ``JOIN_QUEUED_FILLS`` false
     - 4,019,578
     - 8
     - fails: old key allowed after the reassignment was accepted
   * - joined-fill-written
     - ``DROP_JOINED_FILLS`` false
     - 5,100,051
     - 9
     - fails: old key allowed after the reassignment was accepted
   * - grant-before-command
     - ``GRANT_HOLD`` false
     - 2,075
     - 0
     - fails: sharers recorded
   * - acknowledge-one-edge
     - ``ACK_EDGES`` 1
     - 2,293,135
     - 4
     - fails: page released while a cluster holds it
   * - acknowledge-pulse
     - ``ACK_PULSE`` true, core reset run
     - 1,840,757
     - 3
     - fails: page released while a cluster holds it
   * - pipeline-clear-with-write
     - ``CLEAR_AFTER_WRITE`` false
     - 27,692
     - 1
     - fails: old key allowed after the reassignment was accepted
   * - pipeline-join-at-slice
     - ``JOIN_AT_ACCEPT`` false
     - 7,411
     - 1
     - fails: new owner written while a cluster holds the page

The whole set takes 9 minutes. State counts of the passing runs vary by a few percent from run to
run, because rumur's symmetry reduction is heuristic and its threads race.

Run Q1 after RTL freeze
-----------------------

Run Q1 repeated ``make model`` on a clean export of commit 64cb867. The models
and their Makefile are those of the results above, unchanged since commit
18fb69b. The run was pinned to three cores that other jobs also used, with
``THREADS=3`` and ``TIMEOUT=3600`` on the command line, because the Makefile's
five-minute limit is sized for 15 threads. The whole set took 45 minutes, and
the longest run (``messages``) 844 s.

Seventeen of the eighteen runs gave their expected result, and ``make model``
failed on ``queued-fill-not-joined``:

::

   queued-fill-not-joined         10129407 states   68 s  UNEXPECTED
   Assertion failed: queued-fill-not-joined.m:282.5-61: page released while a cluster holds it
   make: *** [Makefile:25: model] Error 2

The run stopped on "page released while a cluster holds it" and not on the
expected "old key allowed after the reassignment was accepted". Its trace is
the case of design review item S6 cut short. The fill that grants c0 is
accepted before the command and still waits when the command is accepted,
the pass serves c1 alone, and the final decision releases the page while c0
holds it. The same configuration run again on one thread, whose search order
is fixed, stopped on the same property with the same 33 rules after 5,570,536
states. The first record of this configuration (old key allowed after
4,019,578 states) was therefore not reproduced. The configuration shows the
fault, but it does not pass ``make model`` until its expected property
matches the one that the search reaches first.

The passing runs gave exactly the state counts of the first record. A fault
run stops at the first error found, so its count depends on the search order.

.. list-table::
   :header-rows: 1

   * - Run
     - States, first record
     - States, run Q1
     - Time in Q1 (s)
     - Result in Q1
   * - messages
     - 44,782,016
     - 44,782,016
     - 844
     - pass
   * - messages-reset
     - 22,466,814
     - 22,466,814
     - 290
     - pass
   * - messages-drain
     - 43,875,906
     - 43,875,906
     - 690
     - pass
   * - pipeline
     - 1,389,674
     - 1,389,674
     - 341
     - pass
   * - purge-after-flushes
     - 1,598,346
     - 2,573,296
     - 18
     - fails as expected
   * - grant-without-fill
     - 3,921
     - 5,368
     - 0
     - fails as expected
   * - stale-fill-dropped
     - 15,157,051
     - 13,970,003
     - 95
     - fails as expected
   * - no-commit-confirmation
     - 1,112,958
     - 1,685,112
     - 10
     - fails as expected
   * - walker-owner-late
     - 359,992
     - 2,637,424
     - 17
     - fails as expected
   * - walker-sharers-cleared
     - 20,376
     - 2,925
     - 0
     - fails as expected
   * - join-at-slice
     - 2,040,125
     - 6,364,965
     - 40
     - fails as expected
   * - queued-fill-not-joined
     - 4,019,578
     - 10,129,407
     - 68
     - fails on another property
   * - joined-fill-written
     - 5,100,051
     - 18,396,941
     - 134
     - fails as expected
   * - grant-before-command
     - 2,075
     - 12,180
     - 0
     - fails as expected
   * - acknowledge-one-edge
     - 2,293,135
     - 1,715,937
     - 10
     - fails as expected
   * - acknowledge-pulse
     - 1,840,757
     - 700,843
     - 3
     - fails as expected
   * - pipeline-clear-with-write
     - 27,692
     - 33,354
     - 2
     - fails as expected
   * - pipeline-join-at-slice
     - 7,411
     - 63,279
     - 4
     - fails as expected

Counterexamples
---------------

Each trace below is the one that rumur reported, cut to the steps that matter. Cluster c1 and c0
stand for any two clusters, the old key is A and the new key is B.

Purge after the line flushes (``purge-after-flushes``). The reassignment finds the page absent and
flushes every cluster. Cluster c0 takes flush 0 and writes line 0 back, then stores to line 0 again
through its live translation. The purge comes after flush 1 and removes the translation but not the
line, so the new owner is written while c0 caches a dirty line under A. With the purge first and
its acknowledgement awaited before flush 0, the store has no translation to use.

Grant without a fill (``grant-without-fill``). The walker gives c1 access, a miss installs
{A, sharers c1}, and the walker then gives c0 access without a fill. The entry is present, so no
miss ever records c0, and the next reassignment would not flush it.

Stale fill dropped (``stale-fill-dropped``). A miss before the command leaves an MSHR entry that the
command makes stale. After the new owner is written, the walker grants c0 under B with a fill that
meets the stale entry. Dropping it leaves {B, no sharers} while c0 holds the page. Merging the
sharers into a present entry of the same key records c0.

No commit confirmation (``no-commit-confirmation``). A write of c1 is allowed under A, and a core
reset clears the scoreboard while the write is still uncommitted. The security processor re-issues
the reassignment at once, the re-issued command has no marked entry to wait for, and the new owner
is written with the write still in flight. Waiting for the memory controllers to confirm every
write allowed before the reset removes the case.

Walker names the owner late (``walker-owner-late``). The reassignment completes, but the walker
still names A until it sees the response. It grants c1 under A, the fill meets {B} and is dropped as
another key's, and c1 holds the page under A with no sharer bit. After an eviction the same fill
would install A again.

Walker clears the sharers (``walker-sharers-cleared``). The entry of the page was evicted while c1
holds it. A check of c1 misses, and the walker, which has already named B and cleared its sharers,
answers with {B, no sharers}. The fill installs that entry before the command, so the reassignment
flushes nobody.

Join at the slice only (``join-at-slice``). The final read-modify-write has read the set when c1 is
granted. Its fill waits behind the engine's write, because a slice runs one read-modify-write at a
time, so no join reaches the engine before the decision. The write lands while c1 holds the page.
The pipeline model shows the same case edge by edge (``pipeline-join-at-slice``): command at edge 1,
grant of c0 at edge 2 joined by the slice, cancelled final write, a second pass, a final read at
edge 13, grant of c1 at edge 14 and the write decided at edge 15 with c1 holding the page.

Queued fill not joined (``queued-fill-not-joined``). A grant fill of c1 under A is accepted before
the command and still waits in the walker interface when the command is accepted. The reassignment
runs to its end, the entry is evicted, and a check under A misses. The waiting fill then meets a
fresh MSHR entry, installs {A, c1}, and a later check under A is allowed.

Joined fill written (``joined-fill-written``). The same fill is joined on the command edge, but it
reaches the slice after the block copy has been cleared and is treated as an ordinary fill, with the
same result as above.

Grant before the command (``grant-before-command``). The walker names B and grants c0 before the
command is sent. The fill meets {A, c1}, is dropped as another key's, and c0 holds the page under B
with no sharer bit, so the reassignment does not flush it.

One-edge acknowledgement (``acknowledge-one-edge``). The engine samples ``fab_ack`` one edge after
the purge handshakes, before the clusters have lowered it, and takes both clusters as done. The
flushes follow while c1 still holds its translation, and it stores to line 1 after its flush.

Acknowledgement as a pulse (``acknowledge-pulse``). The first pass is cut by a core reset after both
clusters took flush 0. After the re-issue, the pulse of c0's old flush completes c0's purge wait, and
the flush pulses of the second pass arrive before c0 has purged. The new owner is written while c0
still has its translation and a dirty line.

Block copy cleared with the write (``pipeline-clear-with-write``).

.. list-table::
   :header-rows: 1

   * - Edge
     - Event
   * - 1
     - reassignment accepted, block copy set
   * - 3
     - engine read, the entry has no sharers so no pass follows
   * - 7
     - final read of the set
   * - 8
     - old-key check granted into the free slot
   * - 9
     - check reads the old word, final decision schedules the write
   * - 10
     - new owner written (W) and, in the fault, block copy cleared
   * - 11
     - check verdict at E4 sees no block and the old word, so it allows key A

With the block copy cleared at W+1 the verdict at edge 11 is a deny.

Decisions
---------

The models needed the following rules, which the specification must state.

* A cluster gains access to a page only after the walker's fill with its bit has been accepted at
  the fill port.
* The walker grants no new access to a page between naming its new owner and the acceptance of the
  reassign command (``grant-before-command``).
* On the edge that accepts a reassign, every fill of that page still waiting in the walker interface
  is joined (``queued-fill-not-joined``).
* A fill that was joined is never written, even when it reaches the slice after the block copy has
  been cleared. It still frees an MSHR entry of its page (``joined-fill-written``).
* The memory controller drops a denied write, so the old owner's flushed lines are lost, and it
  treats a check left without a verdict by a core reset as denied. A missed write is checked again.
* The walker never drops a sharer of a page. A sharer may only be dropped after a reassignment that
  purged it, and only if it has not been granted since.
* The walker accepts at most two unanswered misses (``miss_ready`` low otherwise).
* A cluster works on a flush or purge only after its ``fab_ack`` has fallen.

Design review item R4 (the engine holding the slice's read-modify-write from its first read to its
final write) was run once as a variant of the message model without a core reset and passes (21,826,040 states, 43 s). The joins at fill acceptance
and on the command edge now record every sharer without the slice, so R4 costs fill latency only.
It is therefore not listed as a fault run.

What is not checked
-------------------

The message model with two lines and a core reset needs more than five minutes, so it runs as two
configurations: two lines without a core reset, and one line with one core reset. The drain run with
liveness covers two lines and a core reset under a budget of five environment actions. Unbounded
liveness was not run, because rumur needed more than 30 minutes on the 45-million-state space.

Neither model covers ECC (an uncorrectable set is handled like an absent page, which the models
cover), MSHR capacity, rejected commands, tags reused against the protocol, the APB side or table
initialisation. The pipeline model has no eviction (two pages in two ways), a one-entry fill queue
and skid buffer, one port, and an abstract pass that ends at any later edge. In that model no fill
can wait in the queue through a whole reassignment, so the queued fill cases are shown by the
message model only. In the RTL the two-entry fill skid buffer is shared by the four slices, so a
fill for a busy slice can hold back the fill of the reassigned page.
