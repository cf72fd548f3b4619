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
  the old key. When the new owner is written, no allowed write of the page is uncommitted and no
  scoreboard entry is marked. No cluster then holds the page (a live translation or a dirty line),
  except one that holds it under the new key alone and is a sharer in the word being written.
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

The message model bounds the passes of one reassignment by ``PASS_LIMIT`` (``reassignment passes
over the bound``). The bound is 1. Under the table walker's integration rules only a fill accepted
before the command edge joins, and the one such fill that the fill queue can hold joins on that
edge, before the engine reads the set. Every join therefore lands in the first pass. The RTL's
slice serves the engine's read ahead of a fill that it already holds, so there that fill's join
can cancel the first final write and add a second pass; the model leaves that order out. The bound is
reached when the page is absent, and ``PASS_LIMIT`` 0 fails at the first pass. The model's walker
can give a cluster access once the command has been accepted, and again after a purge, so under
the earlier rule the passes can repeat without end. They cycle through states already seen, so
without the bound no property would fail, and the liveness run cannot see them because its
activity budget ends the grants.

Fills after the command edge
----------------------------

The constant ``LATE_FILLS_JOIN`` selects the rule for a fill of the blocked page that is accepted
after the command edge, while the engine takes joins. Its default in both models, ``false``, is
the RTL's rule:

* A fill that carries the new owner's key does not join and is never written. Its sharers are
  collected, and the final write writes the new owner with them. It gets no pass.
* A fill with another key joins on acceptance, as before. Under the table walker's integration rules
  it does not occur.
* The final write's sharers are those of every fill that joined or was collected, so that a
  cluster given access again after its purge is flushed by the next reassignment.
* A fill accepted up to the command edge joins under both rules, and a fill accepted once the final
  write is decided is applied after the write as an ordinary fill.

With ``true`` every fill of the page accepted after the command edge joins and gets a pass, and
the final write writes an empty sharer vector. With ``JOIN_AT_ACCEPT`` false the collection also
waits until the fill reaches the slice. Both models take the final write's request to be its
decision, which the specification allows because the request is not visible at the pins.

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

The table gives run Q2. The fault runs of the message model have no core reset unless the table
says so.

.. list-table::
   :header-rows: 1

   * - Run
     - Settings
     - States
     - Time (s)
     - Result
   * - messages
     - no core reset
     - 28,622,370
     - 255
     - pass
   * - messages-reset
     - one line, one core reset
     - 14,597,122
     - 56
     - pass
   * - messages-drain
     - activity budget 5, liveness
     - 34,442,102
     - 93
     - pass
   * - pipeline
     -
     - 1,393,540
     - 59
     - pass
   * - purge-after-flushes
     - ``PURGE_FIRST`` false
     - 2,062,966
     - 11
     - fails: page released while a cluster holds it
   * - grant-without-fill
     - ``GRANT_FILL`` false
     - 2,256
     - 0
     - fails: sharers recorded
   * - stale-fill-dropped
     - ``STALE_MERGE`` false
     - 18,391,557
     - 220
     - fails: sharers recorded
   * - no-commit-confirmation
     - ``CONFIRM_COMMITS`` false, core reset run
     - 2,099,377
     - 6
     - fails: page released with an allowed write uncommitted
   * - walker-owner-late
     - ``WALKER_OWNER_EARLY`` false, ``PASS_LIMIT`` 6
     - 620,570
     - 1
     - fails: sharers recorded
   * - walker-sharers-cleared
     - ``WALKER_KEEPS_SHARERS`` false
     - 15,086
     - 1
     - fails: sharers recorded
   * - join-at-slice
     - ``JOIN_AT_ACCEPT`` false
     - 826,976
     - 2
     - fails: page released while a cluster holds it
   * - queued-fill-not-joined
     - ``JOIN_QUEUED_FILLS`` false, ``PASS_LIMIT`` 2
     - 6,439,864
     - 21
     - fails: old key allowed after the reassignment was accepted
   * - joined-fill-written
     - ``DROP_JOINED_FILLS`` false
     - 4,226,119
     - 14
     - fails: old key allowed after the reassignment was accepted
   * - grant-before-command
     - ``GRANT_HOLD`` false
     - 16,811
     - 0
     - fails: sharers recorded
   * - acknowledge-one-edge
     - ``ACK_EDGES`` 1
     - 2,122,436
     - 4
     - fails: page released while a cluster holds it
   * - acknowledge-pulse
     - ``ACK_PULSE`` true, core reset run
     - 2,189,872
     - 6
     - fails: page released while a cluster holds it
   * - late-fills-join
     - ``LATE_FILLS_JOIN`` true
     - 996,033
     - 3
     - fails: reassignment passes over the bound
   * - pipeline-clear-with-write
     - ``CLEAR_AFTER_WRITE`` false
     - 22,789
     - 1
     - fails: old key allowed after the reassignment was accepted
   * - pipeline-join-at-slice
     - ``JOIN_AT_ACCEPT`` false
     - 5,527
     - 0
     - fails: new owner written while a cluster holds the page

The whole set took about 18 minutes on a machine that two layout runs were also using. A fault run stops at
the first error that its threads find, so its state count and, where two properties fail at about
the same depth, the property itself can change from run to run. The passing runs gave the same
counts in repeated runs.

Run Q2, fills after the command edge
------------------------------------

In simulation of the RTL, the table walker gave a cluster access to a reassigned page after the
command's handshake, as its integration rules allow. The fill carried the walker's whole sharer
set, and under the earlier rule it joined, so the engine started another pass that purged the
cluster just given access. The cluster touched the page again, the walker sent another fill, and
the passes went on without a response.

The message model had the same loop. Its walker gives access whenever a cluster has no
translation and no hold is set, and the hold ends at the command edge. No property failed,
because the loop revisits states already seen. ``LATE_FILLS_JOIN`` was added to both models for
the RTL's new rule and the pass bound to the message model. ``late-fills-join`` runs the earlier
rule, which fails on the bound.

Run Q2 ran ``make -k -C model`` with the Makefile's settings (15 threads, five-minute limit) on a
machine with 15 cores, under the load of two layout runs. Every run gave its expected result except
``messages-drain``, which reached the five-minute limit (302 s) and so failed. Run again alone
under a lighter load, it passed in 93 s:

::

   messages-drain                          states  302 s  UNEXPECTED
   messages-drain                 34442102 states   93 s  pass
   19 passed, 0 failed

``queued-fill-not-joined`` gave its expected result in Q2, but its result depends on the search
order (below), so ``make model`` can still fail on it.

The message model reaches fewer states than in Q1, because a grant during the passes no longer
starts another pass. The pipeline model reaches a few more, since it now keeps the key of each
grant and the collected sharers.

.. list-table::
   :header-rows: 1

   * - Run
     - States, run Q1
     - States, run Q2
   * - messages
     - 44,782,016
     - 28,622,370
   * - messages-reset
     - 22,466,814
     - 14,597,122
   * - messages-drain
     - 43,875,906
     - 34,442,102
   * - pipeline
     - 1,389,674
     - 1,468,240

Four fault runs changed with the rule:

* ``walker-owner-late`` keeps its expected property, ``sharers recorded``. Its fills under the old
  key after the command edge join on acceptance, so the passes repeat, and with ``PASS_LIMIT`` 1 or
  2 it could stop on the bound first. It sets ``PASS_LIMIT`` 6, with which it stopped on
  ``sharers recorded`` in every run.
* ``queued-fill-not-joined`` lets the queued fill join at the slice during the first pass, which
  starts a second one. With ``PASS_LIMIT`` 1 it stopped on the bound in every run, so it sets
  ``PASS_LIMIT`` 2. Its expected property is unchanged, and Q2 stopped on it. With one thread it
  stops on ``page released while a cluster holds it`` after 33 rules, so its
  result still depends on the search order and ``make model`` can fail on it.
* ``join-at-slice`` and ``pipeline-join-at-slice`` no longer need a join. With
  ``JOIN_AT_ACCEPT`` false the fill of a cluster given access during the final read waits behind
  the final write, so its sharers are not collected and the new owner is written without the
  cluster, which holds the page under the new key.

Run Q1 after RTL freeze
-----------------------

Run Q1 repeated ``make model`` on a clean export of commit 64cb867. The models
and their Makefile are those of the first record, unchanged since commit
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

Each trace below is one that rumur reported, cut to the steps that matter. The traces of
``late-fills-join``, ``walker-owner-late`` and the two ``join-at-slice`` runs are those of Q2, and
the others those of the first record. Cluster c1 and c0 stand for any two clusters, the old key is
A and the new key is B.

Fills after the command edge joined (``late-fills-join``). The page is absent, so the first pass
serves both clusters. When it has ended, the walker gives c0 access under B, and the fill joins
under the earlier rule. The second pass that follows is over the bound. It would purge c0, which
the walker can then give access again, so the passes would not end. Run outside ``make model``
with ``PASS_LIMIT`` 6, the same configuration stopped at the seventh pass, each pass after the
first serving only the cluster given access during the previous one.

::

   name new owner
   send reassign
   accept command
   engine read                       page absent, both clusters to serve
   start pass                        pass 1
   ...                               purge, then flushes of lines 0 and 1, for c0 and c1
   wait complete
   grant access, c: Cluster_0
   accept fill                       joins c0
   start pass                        pass 2, over the bound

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

Walker names the owner late (``walker-owner-late``). The walker still names A after the command is
sent. Its grant of c1 under A is made before the command, but the fill that carries it is accepted
only after the engine's final decision, when c1 has been purged and flushed. The fill is applied
after the write, meets {B} and is dropped as another key's, so c1 holds the page under A with no
sharer bit.

::

   grant access, c: Cluster_1
   name new owner
   send reassign
   accept command
   engine read
   start pass
   ...
   wait complete
   final read
   final decision
   accept fill
   fill at slice
   respond
   invariant "sharers recorded" failed

Walker clears the sharers (``walker-sharers-cleared``). The entry of the page was evicted while c1
holds it. A check of c1 misses, and the walker, which has already named B and cleared its sharers,
answers with {B, no sharers}. The fill installs that entry before the command, so the reassignment
flushes nobody.

Join at the slice only (``join-at-slice``). The final read-modify-write has read the set when c0 is
granted under B. Its fill waits behind the engine's write, because a slice runs one
read-modify-write at a time, so its sharers are not collected before the decision. The write lands
while c0 holds the page and is not among the written sharers. The pipeline model shows the same
case edge by edge (``pipeline-join-at-slice``): command at edge 1, the read of the set at edge 3
with no sharer and so no pass, a final read at edge 7, grant of c0 at edge 8 and the write decided
at edge 9 with c0 holding the page.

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
* A fill of the page accepted after the command edge with the new owner's key is not joined and
  never written, and its sharers are written with the new owner. A join would purge the cluster
  that the walker has just given access, and the walker may give it again, so the passes would not
  end (``late-fills-join``).
* The memory controller drops a denied write, so the old owner's flushed lines are lost. It treats
  a check left without a verdict by a core reset as not checked, with its tag free, and checks a
  missed write again at a time of its own choosing. The message model frees the tag and drops that
  write at the reset, so checking it again is not modelled.
* The walker never drops a sharer of a page. A sharer may only be dropped after a reassignment that
  purged it, and only if it has not been granted since.
* The walker accepts at most two unanswered misses (``miss_ready`` low otherwise).
* A cluster works on a flush or purge only after its ``fab_ack`` has fallen.

Design review item R4 (the engine holding the slice's read-modify-write from its first read to its
final write) was run once as a variant of the first record's message model without a core reset
and passes (21,826,040 states, 43 s). The joins and the collection at fill acceptance and the joins
on the command edge record every sharer without the slice, so R4 costs fill latency only. It is
therefore not listed as a fault run, and it was not run again in Q2.

What is not checked
-------------------

The message model with two lines and a core reset needs more than five minutes, so it runs as two
configurations: two lines without a core reset, and one line with one core reset. The drain run with
liveness covers two lines and a core reset under a budget of five environment actions. Unbounded
liveness was not run, because rumur needed more than 30 minutes on the first record's
45-million-state space. The pass bound stands in for it where grants repeat.

While the walker keeps its rules, no join reaches the engine after the first pass under the new
rule, so neither model cancels a final write. The cases of a fill of the new owner that is queued
in the walker interface or held in the slice when the write is cancelled are therefore not
reached. The pass bound is checked in the message model only, since the pipeline model gives the
walker two grants and its passes end anyway.

Neither model covers ECC (an uncorrectable set is handled like an absent page, which the models
cover), MSHR capacity, rejected commands, tags reused against the protocol, the APB side or table
initialisation. The pipeline model has no eviction (two pages in two ways), a one-entry fill queue
and skid buffer, one port, and an abstract pass that ends at any later edge. In that model no fill
can wait in the queue through a whole reassignment, so the queued fill cases are shown by the
message model only. In the RTL the two-entry fill skid buffer is shared by the four slices, so a
fill for a busy slice can hold back the fill of the reassigned page.
