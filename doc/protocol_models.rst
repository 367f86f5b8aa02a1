Protocol models
===============

Two Murphi models check the protocol by which a bank answers checks while
fetch-and-commit fetches entries and carries out ownership changes. The message
model (``model/murphi/messages.m``) follows the messages between one bank,
fetch-and-commit, the table memory and the security controller, with every bank
operation taken as one step. The pipeline model (``model/murphi/pipeline.m``)
follows one bank cycle by cycle through B0 to B3, with its pending table, cache
set, waiter memories, drain and response credits, and treats fetch-and-commit,
memory and the security controller as an environment that may act between any
two cycles.

The models were written at the same time as the first RTL, from the plan and
the partition boundaries, and not from the RTL. Both faults that they found in
the plan (below) had already been fixed in the RTL, and both fixes are stated in
the specification. Commit ``364661d`` later gave the bank a second waiter rule.
The pipeline model's admission was then taken from the bank RTL, second rule
included, in commit ``2648ad9`` (section Joint waiter rule).

Both are checked with rumur. ``model/murphi/run.sh`` translates each model,
compiles the verifier with ``cc -std=c11 -O2 -mcx16``, runs it on four threads
with a limit of five minutes and prints one result line for each run. It
exits non-zero on an error, a time-out, a failed property or a cover point that
is never reached. ``run.sh faults`` runs the variants described below instead,
and fails if one of them is not caught. Build products and logs go to
``build/murphi/``.

``make model`` runs the message model, the pipeline model, and the pipeline
model with one waiter in each memory (``pipeline_full_store``), the size at
which three checks fill the waiter store. A cover point that a size cannot
reach is taken out of that run's copy, because rumur skips the liveness check
once a cover point is missed. The pipeline run leaves out the join that takes
the last free waiter, and ``pipeline_full_store`` the join beside a running
drain.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - size
     - states
     - rules fired
     - time
     - result
   * - ``messages``
     - 2 checks, 2 granules in a set of 1 way, 2 pending entries, 2 tracker
       slots, 2 miss credits, 2 security commands
     - 472,785
     - 1,683,215
     - 15 s
     - pass
   * - ``pipeline``
     - 3 checks on 2 ports, 3 granules in a set of 2 ways, 2 pending entries,
       2 waiters in each memory, 2 response credits, 1 security command
     - 3,779,508
     - 11,767,077
     - 210 s
     - pass
   * - ``pipeline_full_store``
     - as ``pipeline``, with 1 waiter in each memory
     - 2,267,328
     - 7,283,098
     - 99 s
     - pass

These are the figures of ``make model`` at commit ``2648ad9``, with rumur
2025.02.02 on four threads. Times are those of the verifier as rumur reports
them, and vary from run to run with the scheduling of its threads. A second run
of the pipeline model took 212 s. About 70% of each pipeline run is the
liveness check that follows the search (about 147 s of 210 s, and 67 s of
99 s).
Translation and compilation add about half a minute for each run.

The pipeline model grew when its admission was taken from the RTL. The earlier
model decided admission a cycle before B0, against every operation in B0 to
B2, and we ran it once more for comparison.

.. list-table::
   :header-rows: 1

   * - pipeline model
     - commit
     - states
     - rules fired
     - time
   * - admission a cycle before B0, per-memory rule only
     - ``37faeec``
     - 3,467,974
     - 10,080,018
     - 188 s
   * - admission in B0 by the RTL's rule
     - ``2648ad9``
     - 3,779,508
     - 11,767,077
     - 210 s

We also ran each model once at other sizes by editing its constants, and every
property held in each of these runs. The message model rows are from earlier
runs, and that model has not changed since. The pipeline row was run again at
commit ``2648ad9``.

.. list-table::
   :header-rows: 1

   * - model
     - change from the sizes above
     - states
     - time
   * - messages
     - 3 checks
     - 2,283,646
     - 87 s
   * - messages
     - 3 granules
     - 1,522,939
     - 43 s
   * - messages
     - 3 security commands
     - 1,869,135
     - 45 s
   * - messages
     - 2 ways
     - 542,318
     - 14 s
   * - messages
     - 1 pending entry, 1 tracker slot, 1 miss credit
     - 160,382
     - 3 s
   * - pipeline
     - 2 granules, 2 security commands (the eviction and last free waiter
       cover points removed, because two granules never evict in two ways and
       three checks never fill four waiters)
     - 3,545,298
     - 175 s

Properties
----------

An entry is represented by its granule and a version number. The table starts
at version 0 for every granule, and each security command writes the next
version. A change counts as committed when its ``sec_ack`` with status ok
reaches the security controller. Both models check:

* Ownership. When a response is accepted at its port, its entry version is not
  below the committed version of its granule. Because the committed version
  only grows, this also covers a check that was accepted after ``sec_ack``.
* Data. A response that carries an entry carries one of its own granule, and a
  version that the table has held.
* Exactly once. A check is answered only from the state that holds it (B2, a
  waiter, a drain), and the models fail on a second answer.
* Progress. Every reachable state can reach a state in which every accepted
  check has been answered and accepted and no command is open (a rumur
  liveness property). No state is without a successor.
* Unexpected messages. A fill for an entry that is not fetching, a change
  acknowledgment with no operation open, ``fill_done`` without a fill, an
  install or release for a granule that is not blocked, a second block of a
  blocked granule and a change operation sent over an unread one all stop the
  run with an error.

The pipeline model also checks, in every state, that every waiter in use lies
on one list and no list loops or reaches a free waiter, that each waiting
check is held by one waiter, that every accepted check is held in one place,
that a granule is in at most one way, that a granule has at most one pending
entry, and that the response credits balance. It fails if B2 finds no free
pending entry, or no waiter that the free list of the join's memory can offer
(a dropped check, because the RTL's join would then write a waiter in use), or
if the set changed between the read and the write of a read-modify-write.

Cover points make each run fail unless it reaches the collisions that matter:
a miss joining a blocked entry, a fill meeting a blocked entry, a block meeting
a fetch, a block waiting for a running drain and for an unaccepted response, a
read error, a table write error, a release that fetches again and an install
with waiters. The pipeline model adds a join beside a running drain, a drain of
several waiters, an eviction, admission held for a response credit, a pending
entry and a waiter, a check admitted on the joint waiter rule, and a join that
takes the last free waiter. The last of these needs more checks than waiters
and is reached only in ``pipeline_full_store``. With one waiter in each memory
a join never meets a running drain, so that run leaves the join beside a
running drain out.

Message model
-------------

Contents:

* Requesters: checks accepted at the port for any granule, and responses
  accepted in any order.
* Bank: the cache set, the pending entries with fetch state and blocked bit,
  the waiter list and drain list of each entry as sets of checks, the drain,
  the miss queue, the block acknowledgment with its response fence, and the
  change operations ``CHG_BLOCK``, ``CHG_INSTALL`` and ``CHG_RELEASE``.
* Fetch-and-commit: the miss queue with its credits, the tracker slots, fills
  sent one at a time with ``fill_done``, and the change sequencer for
  write-and-commit, commit-only and invalidate.
* Memory: reads that return in any order with OKAY or an error, and the table
  write, whose error response may come with the entry written or not.
* Security controller: one command at a time. For commit-only and invalidate,
  the table write made elsewhere completes before the command is sent.

It leaves out the bank pipeline (a check is looked up, joined or allocated in
one step), response credits and admission limits, requester ports (the
response fence marks the responses that it waits for, which gives the same
set as a per-port count because one bank's responses to one port are accepted
in order), parity and the faults that need no table read, bad commands, the
enable walk and resets.

Pipeline model
--------------

Contents:

* B0 admission on the registers of that cycle, with strict priority: a change
  operation, then a fill, then a check. A check enters only with a response
  credit left after the drain has taken its own, with more free pending
  entries than checks and blocks in B1 and B2, and with room for its waiter by
  the rule in section Joint waiter rule. A block needs the same pending entry
  margin, and a waiting fill or change operation holds checks back.
* The set interlock and the write-back reservation. With one set, every
  operation is on the set of a read-modify-write, so nothing enters B0 while a
  fill, block or install is in B1 or B2.
* B1 takes the set as read in B0. B2 makes the tag and pending-table
  decisions, joins or allocates, writes the set back for a read-modify-write
  and answers hits into B3. B3 enters the response queue ahead of a drain
  response made in the same cycle.
* Waiters in two memories of two entries each, with a link and the check in
  each entry and a free map per memory. A waiter that the drain freed in the
  last cycle is marked, because the free list cannot offer it yet. Lists are
  prepended and bounded by the count in the pending entry.
* The drain as a queue of two jobs (one fill and one install at most), reading
  and answering one waiter a cycle and taking one response credit for each.
* The block acknowledgment with per-port fence counts that ``rsp_ack``
  decrements.
* Per-port response queues to the requesters, with ``rsp_ack`` returning one
  credit for each response accepted.

It leaves out other sets. The write-back reservation is therefore checked
only against operations on the set being written back, for which it covers the
second of the two cycles that B0 is held. Also left out are the SRAM read
latency of the drain (it reads and answers in one cycle), the order of the
drain's two lists (the model reads them in the order they came, and the RTL
reads the fill's list first), miss credits and the fetch tracker (a queued
entry may be fetched at any time), a second security
command (the message model has two), a table write error that leaves the
entry written, parity and table-free faults, the enable walk and resets.

Decisions
---------

The architecture plan and the partition boundaries note leave the following
open. Each was settled as stated and is what the models check.

* A pending entry that is not blocked is freed when its fill leaves B2. The
  drain owns the list from then on, as head and count. A later miss to the
  granule allocates a new entry and fetches again.
* The fetch of a blocked entry is over, for condition (a) of the block
  acknowledgment, only when the drain of its fill has answered its last waiter,
  which is when the bank pulses ``fill_done`` for it.
* A block also needs a free pending entry when the granule has none, and it is
  admitted by the same margin as a check. While it waits, checks wait behind
  it.
* A fill of a blocked entry still enters B0 as a read-modify-write and holds
  the set interlock, although it writes nothing back.
* A release passes through B0 to B2 in order with checks but does not write the
  set, so it holds no interlock.
* A miss gives its response credit back at B2. The drain takes one credit for
  each waiter it answers, ahead of admission.
* A join takes its waiter from the memory that the drain is not reading in that
  cycle. When the drain is idle it takes one from the memory with more free
  waiters, and from the low memory on a tie, as the RTL does.
* The fence counts every response produced up to the cycle in which conditions
  (a) and (b) first hold, the one in B3 included.
* A table write that ends in an error may have written the entry. A waiter
  after the release may then get the new entry from a fresh read, which the
  ownership property allows.

Findings
--------

With the decisions above both models pass. Two of the decisions correct the
plan as written, and the specification must state them.

* Block acknowledgment. The partition boundaries note (section Check bank,
  operation ``CHG_BLOCK``) lets the bank acknowledge once the entry has no
  fetch queued or outstanding and the drains that were running when the block
  left B2 have ended. A fill that arrives after the block starts a new drain of
  the drain list, which neither condition covers. The acknowledgment can then
  go out before the old answers are produced, and they reach the requester
  after ``sec_ack`` (variant ``messages_fetch_ends_at_fill``). Condition (a)
  must hold only once the drain of the fill has answered its last waiter.
* Pending entry lifetime. The architecture plan (section Units and pipeline)
  says that every check to a granule hits once its fill has left B2. That is
  false after a read error or a fetched entry with bad parity, which cache
  nothing, and after an install to the same set evicts the way during the
  drain. If the entry stays until its drain ends, the next miss joins a list
  that the drain has already taken and is never answered (variant
  ``messages_entry_kept_for_drain``). The entry must be freed as the fill
  leaves B2, unless it is blocked.

Note also that a join always finds a waiter that its free list offers, and the
drain never has to give way to it. The pipeline model checks this at both
sizes, so the plan's rule that the drain skips a cycle for a join is never used
and need not be built.

Joint waiter rule
-----------------

Commit ``364661d`` lets the bank admit a check on the free waiters of both
memories together, so that it can use its last free waiter. Since commit
``2648ad9`` the pipeline model takes this rule from ``ocu_bank_pipeline`` and
``ocu_bank_waiters``:

* A check is admitted when each memory has more free waiters than the checks
  in B1 and B2.
* It is also admitted when the drain has no list, no fill or install is in B1,
  and the two memories together have more free waiters than the checks in B1
  and B2. Each memory's count is saturated at three before the two are added.
* A join writes the memory that the drain is not reading in that cycle. With
  the drain idle it writes the memory with more free waiters, and the low one
  on a tie.
* A join takes its memory's next free index. That register is loaded from the
  waiters that were free in the cycle before, so a waiter that the drain freed
  in the last cycle cannot be taken yet.

Both sizes pass with every property. In ``pipeline_full_store`` the joint rule
admits checks with exactly one free waiter beyond the checks in flight, and
joins take the last free waiter of the store. The cover point for a check
admitted on the joint rule was hit 1,734 times in ``pipeline`` and 117,170
times in ``pipeline_full_store``. We found no case in which the new rule drops
a check or breaks a property.

The runs leave three parts of the rule untested:

* The saturation never acts, because a memory has at most two waiters here.
  It cannot change a decision, since at most two checks are in B1 and B2 and a
  saturated count of three already exceeds them.
* The term for a fill or install in B1 is never the one that holds a check
  back, because with one set such an operation closes B0 anyway.
* A copy with the drain term taken out of the joint rule is not caught. With
  one waiter in each memory it passes every property. With two it breaks no
  invariant and misses only the cover point for admission held for a waiter,
  so rumur skipped its liveness check. The case that the term guards needs a
  drain reading one memory while the other is full, which takes more checks
  than these sizes have.

Variants and counterexamples
----------------------------

Each variant clears one constant at the top of its model, and
``pipeline_joint_without_margin`` also has one waiter in each memory.
``run.sh faults`` runs them on one thread, so that each gives the same shortest
counterexample. The figures below are from a run at commit ``2648ad9``.

.. list-table::
   :header-rows: 1

   * - variant
     - rule removed
     - failure
     - steps
     - states
     - time
   * - ``messages_no_response_fence``
     - the block waits for acceptance of earlier responses
     - answer older than a committed change
     - 17
     - 22,940
     - 1 s
   * - ``messages_fetch_ends_at_fill``
     - the fetch of a blocked entry lasts until its drain ends
     - answer older than a committed change
     - 18
     - 28,529
     - 1 s
   * - ``messages_entry_kept_for_drain``
     - the entry is freed as its fill leaves B2
     - pending entry freed with waiters on its lists
     - 11
     - 2,198
     - 0 s
   * - ``pipeline_no_drain_list``
     - separate drain list and lists bounded by a count
     - a waiter list loops and a waiter leaks
     - 16
     - 102,178
     - 3 s
   * - ``pipeline_no_write_reservation``
     - nothing enters B0 in the cycle of a set write
     - answer older than a committed change
     - 20
     - 409,705
     - 20 s
   * - ``pipeline_no_set_interlock``
     - nothing on the set enters B0 between the read and the write
     - answer older than a committed change
     - 21
     - 578,637
     - 36 s
   * - ``pipeline_join_to_fewer_free``
     - with the drain idle, a join takes the memory with more free waiters
     - join finds no free waiter offered
     - 10
     - 14,372
     - 0 s
   * - ``pipeline_joint_without_margin``
     - the joint rule needs more free waiters than checks in B1 and B2, not as
       many
     - join finds no free waiter offered
     - 10
     - 14,372
     - 1 s

The traces, and the directed test that each needs in the testbench:

``messages_no_response_fence``
  Check A misses on G, the fill caches version 0 and the drain answers A, but
  the response is not yet accepted. A commit-only of G blocks it, and the block
  is acknowledged at once. The install and ``sec_ack`` follow, and A's answer
  with version 0 is accepted afterwards. Test: hold ``rsp_ready`` low on the
  port of a hit or drained answer for G, send a command for G, check that
  ``sec_ack`` waits until that response is accepted.

``messages_fetch_ends_at_fill``
  Check A misses on G and its fetch returns version 0, but the fill is still on
  its way when a commit-only blocks G. The fill meets the blocked entry and
  queues A's answer on the drain. The bank sees no fetch outstanding and no
  drain that was running at the block, so it acknowledges before the drain
  answers A. ``sec_ack`` leaves and A's old answer is accepted after it. Test:
  miss on G, hold its AXI read response, send a command for G, release the read
  response, hold ``rsp_ready`` low, check that ``sec_ack`` comes only after A's
  response is accepted.

``messages_entry_kept_for_drain``
  Check A misses on G and the table read ends with SLVERR. The fill caches
  nothing and hands A to the drain. Check B on G misses and joins G's entry,
  which is still live. The drain answers A and the entry is freed with B still
  on its list, so B is never answered. With read errors taken out of the
  model, the same leak appears when an install of the other granule of the set
  evicts G during the drain. Test: miss on G with an erroring read, hold
  ``rsp_ready`` low so that the drain stalls, send a second check to G, check
  that it is answered from a new fetch. Repeat with a fetched entry of bad
  parity, and with an install of another granule of the set during the drain.

``pipeline_no_drain_list``
  Check A misses on G and takes waiter W. A write-and-commit blocks G while the
  fetch is outstanding, and W becomes the drain point. The fill walks from the
  drain point, answers A with the old entry and frees W. Check B misses on the
  blocked G and takes the free W again, linking it to the old head, which is W
  itself. The list now loops on W, and the walk of the install, which runs
  from the head to the drain point, would stop at once and never answer B.
  Test: miss on G, block G during the fetch, let the fill answer, send a check
  to G that reuses the freed waiter index (the lowest free one), check that the
  install answers it once, with the new entry.

``pipeline_no_write_reservation``
  G is cached with version 0. A commit-only block of G is in B2 and writes the
  set back without G in the cycle in which check B enters B0 and reads it. B
  hits version 0. The block settles and is acknowledged with B still in B2, so
  B's response is not in the fence. The install and ``sec_ack`` follow, and B's
  old answer is accepted after ``sec_ack``. Test: cache G, send a command for G
  and a check to G timed to enter B0 two cycles after the block, check that the
  check waits and gets the new entry.

``pipeline_no_set_interlock``
  The same as above, with check B entering B0 in the cycle after the block,
  while the block is in B1. Test: as above with the check one cycle after the
  block, and a fill and a block of two granules of one set in adjacent cycles.

``pipeline_join_to_fewer_free``
  Checks A and B miss on G in adjacent cycles with the drain idle, and B is
  admitted with two free waiters in each memory against A in B1. A's join
  takes the low memory on the tie, and B's join takes the low memory again,
  which now has fewer free waiters. Check C is held back by the per-memory
  rule, because the low memory is full, but admitted by the joint rule with
  two free waiters in the high memory. Its join takes the full low memory,
  whose free list offers nothing. In the RTL the join would write the index
  left in the next free index register, a waiter still in use. Test: with the
  table read of G held, send checks to G until admission stops, and check that
  every check is answered once after the read returns.

``pipeline_joint_without_margin``
  With one waiter in each memory, checks A and B miss on G in adjacent cycles.
  B is admitted by the joint rule, with two free waiters against A in B1. A
  joins the low memory and B the high one, so the store is full. Check C is
  then admitted with no free waiter and no check in flight, which the faulty
  rule allows, and its join finds no waiter offered. Test: the same, checking
  that admission stops with the last waiter taken and resumes only after the
  drain has freed one.

The full waiter store scenario of the bench (``capacity``) fills both memories
with the drain idle, which is the state that both of these traces need. We have
not run the bench against either fault.

Every variant that fails on ownership also needs the testbench to compare each
response after ``sec_ack`` with the committed entry, which the reference model
provides.
