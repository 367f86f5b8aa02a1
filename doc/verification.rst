Verification plan
=================

The top-level testbench ``ocu_hub_tb`` drives ``ocu_hub`` at its ports and
nowhere else. It was written from the Ownership check hub specification, the
Ownership check hub interface and Partition boundaries, without the RTL, and it
checks every response, acknowledgment, AXI transfer and register access against
those documents. Both partitions are tested where they stand in the hub.

Each run is chosen by plusargs (``+test=NAME``, ``+seed=N``, ``+stall=N``) and
takes the hub clock period from ``+period_ns``. A run prints ``BENCH FAIL`` lines
for what it finds, ``note:`` lines with its statistics, and ends with
``BENCH PASS`` or ``BENCH FAIL``. A watchdog ends any run that passes 400,000
cycles.

Testbench
---------

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``tb/ocu_hub_tb.sv``
     - clocks, resets, the hub, the port rules in reset and while disabled, and
       the runs
   * - ``tb/ocu_tb_pkg.sv``
     - scoreboard, table contents and entry versions, register shadow, driver
       controls, random numbers
   * - ``tb/ocu_tb_requester.sv``
     - one requester port, placed four times
   * - ``tb/ocu_tb_memory.sv``
     - AXI4 memory holding the ownership table
   * - ``tb/ocu_tb_security.sv``
     - security controller
   * - ``tb/ocu_tb_apb.sv``
     - APB master

``clk`` takes its period from ``+period_ns`` and ``pclk`` runs at 10 ns with its
own phase, so the edges of the two clocks drift past each other through a run.
Both resets assert and release between clock edges. The bench uses its own
random generator, seeded from ``+seed``, so a run repeats exactly.

Each run has a process of its own. All APB accesses are made by one process,
and so is the random traffic, which the runs call on. The simulator builds a
task's body again wherever it is called, and this keeps the bench quick to
compile (about a minute on four threads).

Requesters
~~~~~~~~~~

Each requester keeps a queue of checks and gives every check a tag that is not
outstanding on its port. It holds ``req_valid`` and the request until the port
takes it, and leaves random gaps between requests. ``rsp_ready`` drops at random
in most runs and stays high in the workload. A response that waits behind a low
``rsp_ready`` must keep its valid and data until it is taken.

Memory
~~~~~~

The memory holds table words by word address (``TABLE_BASE / 2 + gn``). A word
that no test has written reads a default that follows from its address: mostly
legal states with owners 0 to 3, about 3 in 32 with state 6 or 7, and as many
with a parity error. The vectors run reads unwritten words as 0.

A read takes a snapshot of its line when the address is taken, so a read issued
before a table write returns the old entry. Reads wait a random latency and then
return their beats in random order, interleaved between IDs. A line can be set
to answer reads or writes with ``SLVERR``. For reads the error goes on a random
non-empty choice of the two beats, with random data on the erroring beats. Tests
can hold the reads of chosen lines, or of all lines, and release them later.
``ARREADY``, ``AWREADY`` and ``WREADY`` drop at random. During ``rst_n`` the
memory drops every transaction, as AXI4 asks.

Security controller
~~~~~~~~~~~~~~~~~~~

The controller sends one command at a time and fills the reserved command bits
with random values. Before a commit-only it writes the new entry into memory, as
the writing hub would have done, and an invalidate can come with a change made
to memory in the same way. It expects status bad command for op 3 or a granule
at or above ``TABLE_LIMIT``, status write error when the table write got
``SLVERR``, and status ok otherwise. A command in flight at ``rst_n`` is dropped,
and the next is offered in the first cycle after the reset.

APB master
~~~~~~~~~~

The master makes APB3 accesses and abandons an access when ``presetn`` asserts.
It drives its outputs and reads the slave's 0.1 ns after each rising edge of
``pclk``. Outputs driven at the edge itself reached the slave at that same edge
in one build of the RTL and at the next edge in another.
A register shadow follows every write that completes without ``pslverr`` and
gives the scoreboard ``TABLE_BASE``, ``TABLE_LIMIT`` and ``CTRL.enable``. All of
them return to 0 with ``rst_n``.

Scoreboard
----------

Every check that a port takes is recorded by port and tag, with the cycle in
which it was taken. Each response is matched by port and tag, so the order of
responses is free, and every recorded check must get exactly one response by the
end of the run. A response with no recorded check, or with a reserved bit set,
fails. A hub reset drops the recorded checks four or more cycles after it
asserts, after the last cycle in which a port may still deliver a response.

The early faults (``KIND``, ``CROSSING``, ``LIMIT``) are computed when the check
is taken, with the registers of that moment. Any other response must follow the
permission table for an entry version that is live in the cycle in which the
response is taken:

* Every value that a table word has held is a version. A version is live from
  the cycle in which it was written to memory.
* The version that a change replaces stays live until the ``sec_ack`` of that
  change with status ok. An accepted enable and a hub reset end every replaced
  version, because the clearing walk empties the cache.

No response that carries the old entry can therefore be taken after the change
is acknowledged, and a check taken after the acknowledgment must see the new
entry. A check that races a change may get either entry. A version that a change
replaces with status write error, or an invalidate without a change in memory,
stays live.

Fault ``READ_ERROR`` is legal when a read of the check's line returned an error
beat after the check was taken, or at most 4,000 cycles before. The directed runs
also require it exactly where it must appear. The scoreboard counts the responses
that were legal only through a replaced version and prints the count, to show
that the change windows are exercised.

At the end of most runs the counters are compared with the bench's own counts.
``READ_ERRORS`` and ``WRITE_ERRORS`` must be exact. ``PARITY_ERRORS`` must be 0
without parity answers, and between 1 and the number of parity answers otherwise.
``BANKb_HITS`` plus ``BANKb_MISSES`` must equal the checks of bank b that passed
the early faults.

Where a directed scenario needs a check to hit, it offers the check alone with
``rsp_ready`` high and requires the response within nine cycles, the
specification's limit for hit latency. A miss waits for a table read through
fetch-and-commit and takes 28 cycles or more, even when the memory answers at
once. Sequences in which every hit and miss is known also read ``BANKb_HITS``
and ``BANKb_MISSES`` before and after, and require the exact differences.

Port rules
----------

These hold in every run.

.. list-table::
   :header-rows: 1

   * - port
     - rule
   * - requester
     - response held while ``rsp_ready`` is low; no request taken while the
       hub is disabled, from five cycles after the disabling write completes
   * - AR
     - ``ARLEN`` 1, ``ARSIZE`` 5, ``ARBURST`` INCR, 64-byte aligned, inside
       the table, ``AxCACHE`` 0010, ``AxPROT`` 010, lock, QoS and region 0, no
       ``ARID`` reused while outstanding, valid and fields held until ready
   * - AW and W
     - ``AWLEN`` 0, ``AWSIZE`` 5, INCR, ``AWID`` 0, attributes as AR, ``WLAST``,
       ``WSTRB`` on exactly the two bytes of one entry, the address offset 0 or
       that of the strobes, other data bytes 0, the word and value of the command
       in flight, no write without a write-and-commit, held until ready
   * - R and B
     - ``RREADY`` and ``BREADY`` high from nine cycles after ``rst_n`` releases
   * - security
     - acknowledgment with the command's ID and the expected status, reserved
       bits 0, never before the table write's B response, none without a
       command; no command taken while disabled
   * - ``rst_n`` low
     - ``l2sN_req_ready``, ``sec_cmd_ready`` and the AXI valids low at every
       edge, ``l2sN_rsp_valid`` low from the third edge and ``sec_ack_valid``
       from the fifth, APB accesses end with ``pslverr``

Runs
----

A run's name is its plusargs. Together the twelve runs take about 10 s of
simulation on the RTL, with the load of the machine. The scenarios that a run
names are described in Directed scenarios below.

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - plusargs
     - what it does and checks
     - covers
   * - ``+test=workload``
     - Warms 64 granules in each bank, then offers each bank one hit a cycle
       (port p to bank p granules) for 10,000 cycles with ``rsp_ready`` high.
       Prints the two figures below and fails if any bank misses in the window.
     - throughput and hit latency
   * - ``+test=random +seed=1``
     - 12,000 cycles of random checks from all ports over 48 granules in three
       sets of each bank with ten tags, so sets overflow their four ways and
       lines are shared, plus fresh granules, some beyond the limit, reserved
       kinds and crossings. Random commands of every kind, including bad ones.
       One line answers reads with errors, one answers writes with errors. AXI
       latency 0 to 40 cycles, ready and response stalls, and now and then one
       port holding ``rsp_ready`` low for 50 to 300 cycles.
     - all rules together, R4, R7, S1
   * - ``+test=random +seed=2 +stall=50``
     - The same with half of all response cycles and acknowledgments stalled.
     - S1 under back pressure
   * - ``+test=drain``
     - Each port hits its bank every cycle while one check in four goes to a
       cold granule whose read is held. The read is released with the hits
       still running. Every waiter must be answered within 1,200 cycles of the
       release while the hits go on.
     - R3
   * - ``+test=races``
     - A granule's fill lands inside a stream of checks to it and to another
       granule of its set, for twelve fetch latencies; a later check must hit.
       A block of G2 and the fill of G1 in the same set, with the fill released
       0 to 38 cycles after the command, then checks of G2 after the
       acknowledgment, and G1 must then hit. A stream of hits to a granule in
       set s while 32 fills and eight write-and-commits go to other sets of the
       bank with the same tag, whose entries differ. Then, in every bank, the
       scenarios victim choice, fill against a change and checks around a
       block.
     - R1, R5, S3
   * - ``+test=capacity``
     - 192 cold misses over 48 granules of each bank with 150 to 300 cycle
       reads. 600 checks of one granule with its read held; at least 480 must be
       taken before admission stops, and all are answered after the release.
       42 misses to granules on lines of their own in each bank with all reads
       held: exactly 64 reads outstanding and exactly ``PEND_DEPTH`` (33)
       misses counted in each bank, then each line read once and every check
       answered after the release. A drain of one list while another list of
       the same bank grows. Then the scenario full waiter store.
     - R2, S2
   * - ``+test=changes``
     - Write-and-commit while a fetch of its granule is held; no table write
       and no acknowledgment until it returns, joins before and after the block,
       new entry after. Joins to a blocked granule after its drain list was
       answered, answered by the install. Commit-only against a fetch and
       against a cached entry. Invalidate after a change in memory, which must
       cause a fresh read. An allow held behind a low ``rsp_ready`` while its
       granule changes owner; no acknowledgment for 400 cycles, and none before
       the held response is taken. Bad commands change nothing. Then the
       scenarios stalled port, fill after a block, join after a blocked fill
       and release with joins.
     - R4, S1, S2, S5 (this hub's part)
   * - ``+test=errors``
     - Early faults in their order and at their boundaries (a crossing by one
       byte, the last sector of a granule, the limit). A read error answers
       every waiter with ``READ_ERROR`` and caches nothing. Parity and bad state
       from the table; a parity error is not cached. A write error gives status
       write error, its waiters are answered from a fresh read of the old entry,
       and ``WRITE_ERRORS`` counts it. Then the scenarios check after a failed
       fetch, install during a drain and counter clears.
     - R7
   * - ``+test=reset_hub +seed=3``
     - ``rst_n`` alone asserted in random traffic with reads outstanding and a
       command in flight, held about 90 cycles. Requests and a command stay offered
       through the reset and into the first cycle after it, and an APB access is
       made during the reset and in the first cycle after it. The hub is then
       configured again and the traffic goes on. Then the scenarios resets in a
       drain, resets under an APB access and resets at the minimum.
     - R6, S6
   * - ``+test=reset_apb +seed=4``
     - ``presetn`` alone asserted twice in random traffic, once during a read
       and once during a write. The first access after the release must complete
       without ``pslverr``. The registers keep their values, and checks go on
       during the reset. Then the scenarios test mode and APB accesses across
       short hub resets.
     - R6
   * - ``+test=config``
     - Register map (unlisted address, read-only registers, ``paddr[1:0]``,
       unlisted bits). Table registers refused while enabled under traffic.
       Disable with reads outstanding; table registers and enable refused while
       busy, STATUS not idle, no check or command taken. New base and a lower
       limit, then traffic on the new table. Entries changed in memory while
       disabled must be seen after the next enable. Counters clear on write.
     - R8, S4
   * - ``+test=vectors``
     - Executes the reference model's vector files below.
     - the model's cases

The review table in Design review names these runs for each fault. R9 to R11
are covered by timing, utilization and routing checks, not by the testbench.

Directed scenarios
------------------

These scenarios run at the end of the run named, each with its own granules and
sets. They hold the cases that the protocol models and mutation testing showed
to need an exact test, and most of them are repeated in every bank.

.. list-table::
   :header-rows: 1
   :widths: 16 12 52 20

   * - scenario
     - run
     - what it does and checks
     - covers
   * - victim choice
     - ``races``
     - Four granules of one set fill ways 0 to 3 and then hit. An invalidate of
       the second frees way 1, and the next granule must take it, so the other
       three and the new one hit. Five more granules fill the full set under the
       round-robin pointer, and the last four must hit. Tags with ``gn[31]`` 0
       and 1 alternate. ``BANKb_HITS`` and ``BANKb_MISSES`` must rise by exactly
       12 and 10. Twice in each bank, so that the pointer starts at two places.
     - lookup victim, fill tag
   * - fill against a change
     - ``races``
     - The fetch of G is held, a commit-only of H in the same set is taken, and
       G's read is released 0 to 27 cycles later, in every bank. The fill may wait
       in B0 behind the block, the install or their write cycles. G and H must
       then hit, H with its new entry.
     - R1, R5, fill tag
   * - checks around a block
     - ``races``
     - G is cached and a commit-only of G is taken. A check of G from a stalled
       port follows 0 to 11 cycles later, in every bank, so that it enters B0
       before the block, in its cycle, during its read-modify-write or after
       it. Its answer, old or new, must be legal when it is taken after the
       stall ends, and a later check gets the new entry.
     - S1, S3
   * - stalled port
     - ``changes``
     - For every bank and every port, an allow of G for the old owner waits at
       the stalled port, from a hit when bank plus port is even and from a
       drain when it is odd. A commit-only of G gets no acknowledgment for 150
       cycles, and the acknowledgment comes only after the port takes the
       allow.
     - S1, fence
   * - fill after a block
     - ``changes``
     - The fetch of G is held, a commit-only blocks G, and three checks join.
       The read is released while the port of G's first waiter is stalled. No
       acknowledgment while the read or the fill's answer waits, and the three
       joins get the new entry. In every bank.
     - R4, S1
   * - join after a blocked fill
     - ``changes``
     - A single waiter on G, a write-and-commit during the fetch, and the fill
       answers the waiter and frees its waiter index. One check joins the
       blocked G while the table write is out (B response after 300 cycles) and
       must be answered once, after the write, with the new entry. In every
       bank.
     - S2
   * - release with joins
     - ``changes``
     - G is changed in memory and invalidated, with six checks joining while a
       stalled port holds the block's acknowledgment back. The release queues
       one read, which is held. A commit-only of G that follows gets no
       acknowledgment for 100 cycles. The joins get the entry of that read, and
       later checks the commit-only's entry. In every bank.
     - R4, pending fetch state
   * - check after a failed fetch
     - ``errors``
     - A read error, or an entry with bad parity, answers twelve waiters on G.
       A second check of G follows 2 to 22 cycles after the read returns, or
       after the drain has stopped at a stalled port. It must be answered with
       the failed answer by the same fetch, or with the repaired entry by a
       second read. After the stall only the second read is legal. In every
       bank.
     - R7
   * - install during a drain
     - ``errors``
     - Three granules and H fill a set. A write-and-commit of H blocks it, with
       a slow table write, while G's fetch is held. G's fill takes H's way, its
       drain stops at a stalled port, and the install of H into the full set may
       evict G. A later check of G must get G's entry. Four sets in banks 1
       and 2.
     - R7
   * - counter clears
     - ``errors``
     - With every counter above 0, a write of ``CTRL`` changes none, and a write
       to each counter in turn clears it and leaves the ones not yet cleared.
     - counters
   * - resets in a drain
     - ``reset_hub``
     - ``rst_n`` alone during the install drain of 9, 24 and 40 joins with every
       port stalled, just after an invalidate released G with its read held,
       and at nine points around the end of an install drain of six joins.
       Checks of G after the reset are each answered once with the table's
       entry.
     - R6
   * - resets under an APB access
     - ``reset_hub``
     - With the hub disabled, ``rst_n`` asserts 0.5 to 60.5 ns after an APB
       access's setup cycle began, in 25 steps of 2.5 ns, which takes it from
       before the request to after the completion. The accesses are in turn a
       read of ``ID``, a write of ``TABLE_LIMIT_LO`` and a write of ``ID``.
       Every access must complete. One sent 5 ns or more into the reset must
       end with ``pslverr``, a read of ``ID`` that ends without it must return
       ``ID``, a write of ``ID`` must always end with it, and a read that
       completed before the reset must not. ``TABLE_LIMIT_LO`` must read 0 once
       the hub is alive again, so that no request is served after the reset.
       Checks in every bank are then answered from the table.
     - R6, hub alive
   * - resets at the minimum
     - ``reset_hub``
     - ``rst_n`` low at exactly two ``clk`` edges (falling 0.1 ns after an
       edge, rising 2.25 ns later) at ten points of traffic on all four ports
       with ``rsp_ready`` high, every second time with a command in flight and
       otherwise with the security port idle; a first round holds it for four
       edges. From the release until the next enable no ``req_ready``,
       ``sec_cmd_ready`` or AXI valid may be high, no ``l2sN_rsp_valid`` from
       the fourth edge of the reset and no ``sec_ack_valid`` from the sixth.
       ``STATUS`` must read idle (0x2) within 400 cycles of the release, the
       enable must complete without ``pslverr``, the held checks are answered,
       and a fresh check in each bank and a commit-only must then be right.
     - R6
   * - APB accesses across short hub resets
     - ``reset_apb``
     - With the hub disabled and idle, an APB write to ``TABLE_BASE_LO`` and
       one to ``TABLE_LIMIT_LO``, and a read of ``TABLE_BASE_LO`` after a write
       of a value other than 0, each with its setup edge from 7.0 ns after to
       1.0 ns before the end of a hub reset of 2, 3, 5 and 12 ``clk`` edges, in
       steps of 1.0 ns, at three phases of ``pclk`` to ``clk`` (one low phase
       stretched by 0.37 ns between accesses). A write that completes with
       ``pslverr`` must leave the reset value 0, one that completes without it
       the written value, and a read that completes without ``pslverr`` must
       return 0. For each reset length and phase, at least one write and one
       read must be refused and one of each served.
     - R6, S6
   * - test mode
     - ``reset_apb``
     - ``test_mode`` set, a hub reset and a reset of both domains. The APB side
       and the hub must come up from their pins, the hub must answer checks and
       a command, and ``STATUS`` must read idle and enabled. ``test_mode`` is
       then cleared for the scenario that follows.
     - reset bypass
   * - full waiter store
     - ``capacity``
     - All four ports offer a check of one granule every cycle while its table
       read is held. Exactly 524 checks must be taken before admission stops
       (the bank's 512 waiters, ``CHK_CREDITS`` (4) in its input buffer and two
       in each port buffer), and the bank must count 512 misses. After the
       release every check is answered once and the line is read once.
     - R2

Protocol model counterexamples
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Protocol models, Variants and counterexamples, gives a test for each faulty
variant. The scoreboard compares every response taken after ``sec_ack`` with the
committed entry, which those tests need.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - variant
     - scenarios
   * - ``messages_no_response_fence``
     - stalled port (``changes``), the allow behind ``rsp_ready`` in
       ``changes``
   * - ``messages_fetch_ends_at_fill``
     - fill after a block (``changes``), write-and-commit while a fetch of its
       granule is held in ``changes``
   * - ``messages_entry_kept_for_drain``
     - check after a failed fetch and install during a drain (``errors``)
   * - ``pipeline_no_drain_list``
     - join after a blocked fill, the joins after the drain list in
       ``changes``
   * - ``pipeline_no_write_reservation``
     - checks around a block (``races``), the write-back against a hit in
       another set in ``races``
   * - ``pipeline_no_set_interlock``
     - checks around a block, fill against a change, and the block and fill of
       one set in ``races``
   * - ``pipeline_join_to_fewer_free``
     - full waiter store (``capacity``)
   * - ``pipeline_joint_without_margin``
     - full waiter store (``capacity``)

Workload figures
----------------

``FIGURE hit_checks_per_100_cycles`` is the number of responses taken at all
four ports in a 10,000-cycle window, times 100 over 10,000. The window starts
300 cycles after the hits begin and ends 100 cycles before they stop, so it
measures the steady state. ``FIGURE hit_latency_cycles`` is the largest latency
of a response taken in the window, counted as the interface defines it: from the
edge that takes the request to the edge that takes its response, less one. The
specification's goals are at least 396 and at most 9.

Vector files
------------

The Python reference model writes its cases as vector files in ``tests/cases``.
The run reads the files listed one a line in ``tests/cases/index.txt``, and
without that list it reads ``permissions.hex``, ``faults.hex``, ``commands.hex``
and ``cache.hex``. A listed file that is missing fails the run. Each file is
loaded with ``$readmemh`` into 4,096 words of 128 bits. The operation is in bits
[127:124] and the vectors are executed in order:

.. list-table::
   :header-rows: 1

   * - op
     - action
     - fields
   * - 0
     - end of the file, after a quiet point
     -
   * - 1
     - write a table word in the memory
     - [39:0] granule, [55:40] entry as given, parity included
   * - 2
     - set the error flags of the line that holds the granule
     - [39:0] granule, [40] reads answer ``SLVERR``, [41] writes answer
       ``SLVERR``
   * - 3
     - offer a check
     - [81:80] port, [79:0] request, with its own tag
   * - 4
     - queue a security command
     - [95:0] command
   * - 5
     - quiet point: wait until every check and command so far has been answered
     -
   * - 6
     - expected response
     - [41:40] port, [39:0] response, matched by port and tag
   * - 7
     - expected acknowledgment, in order
     - [15:0] acknowledgment
   * - 8
     - APB write
     - [43:32] address, [31:0] data, [44] ``pslverr`` expected
   * - 9
     - APB read
     - [43:32] address, [31:0] data expected, [44] ``pslverr`` expected

Checks between two quiet points are offered as fast as the ports take them, and
commands one at a time. A check waits while its tag is still outstanding on its
port. At each quiet point the responses and acknowledgments received are
compared with those expected. A mismatch, a missing response or an extra one is
a ``BENCH FAIL`` line that names the file and the vector number.

Each file starts from a reset of both domains, with an empty memory whose words
read 0, and configures the hub itself. The bench does exactly what the file says,
so a commit-only does not write the memory here. The file's expected responses
take the place of the scoreboard's permission check, and the scoreboard's other
checks stay on.

Results
-------

All twelve runs pass on the RTL of commit ``c956522`` (``signoff run
signoff/ocu_hub.toml --only lock,design,bench,coverage,mutants`` on a working
copy of that commit); together they took 10.7 s of simulation.

Three scenarios were written against faults and failed before the RTL was
mended (``d0792d0`` for the top, ``364661d`` for the bank):

* resets at the minimum, with 55 errors: responses with the tags of dropped
  checks five edges after the release, ``sec_cmd_ready`` and ``axi_arvalid``
  three edges after it, ``STATUS`` at 0x4 for 1,227 to 1,261 cycles and the
  enable refused after every two-cycle reset. The round of four edges passed.
* APB accesses across short hub resets: 121 of 216 writes completed with
  ``pslverr`` and still changed their register (setup edge 5.0 to 7.5 ns before
  the release).
* full waiter store: 523 checks taken and 511 misses counted.

On the mended RTL the sweep at first reached no refused write, for two faults
of the bench. The scenario test mode left ``test_mode`` at 1, and the sweep
after it in ``reset_apb`` ran with the resets bypassing their synchronisers.
The APB master also drove its outputs at the ``pclk`` edge, where the slave of
the RTL build took them one cycle early. With both mended we measured the sweep
on a copy of the bench at ten phases of ``pclk`` to ``clk``, with setup edges
from 20 ns after to 16 ns before the end of each reset length:

* From 2 ns after the release to 1 ns before it, the hub sees the request in
  reset or before it is alive, and every access is refused.
* From 4 to 7 ns after the release every access is served. At 3 ns the phase
  decides.
* From 9 ns before the end of a two-cycle reset (more for longer ones), the
  hub serves the access before the reset, and it can complete without
  ``pslverr`` with the register cleared after it. The interface allows this,
  so the sweep stays clear of it.

The sweep now runs from 7.0 ns after to 1.0 ns before the release, with the
same number of accesses, and fails unless each group of one reset length and
one phase has both outcomes for writes and for reads. In the bench run of
``322b92c`` (``signoff run signoff/ocu_hub.toml --only design,bench``) it made
216 writes (104 refused, 112 served) and 108 reads (51 refused, 57 served), none
wrong. The mutation run of the same commit gave the same figures on the RTL as
Yosys reads it, and ``reset_apb`` with seeds 1 to 20 refused 102 to 104 writes.

The new check fails on a copy of the bench with the setup edges moved to 8.0 to
4.0 ns after the release (no access refused in any of the twelve groups), and
on one with ``test_mode`` left at 1 (no read refused in any group). On the top
RTL from before ``d0792d0`` 70 of 174 refused writes changed their register,
and the three groups of 12-cycle resets served no access.

The scenario resets under an APB access failed earlier on the RTL before
``1368c58``, with the same six misses for every seed tried (1 to 12): an access
served just before ``rst_n`` completed without ``pslverr`` with cleared read
data.

Before that scenario was added, 112 further runs passed: ``random``,
``reset_hub`` and ``reset_apb`` with seeds 1 to 20, ``random +stall=60`` with
seeds 1 to 10, and ``drain``, ``races``, ``capacity``, ``changes``, ``errors``,
``config`` and ``workload`` with seeds 1 to 6. The bench builds in about a
minute on four threads. Simulation times vary with the load of the machine.

.. list-table::
   :header-rows: 1

   * - run
     - result
     - simulation time
   * - ``test=workload``
     - pass, 400.00 checks per 100 cycles, hit latency 7 cycles
     - 0.4 s
   * - ``test=random,seed=1``
     - pass, 17,767 checks, 65 commands
     - 0.5 s
   * - ``test=random,seed=2,stall=50``
     - pass, 471 reads and 2 writes with errors
     - 0.5 s
   * - ``test=drain``
     - pass
     - 0.1 s
   * - ``test=races``
     - pass, 2,763 checks, 308 commands
     - 0.9 s
   * - ``test=capacity``
     - pass, 524 checks of one granule taken with its read held
     - 0.2 s
   * - ``test=changes``
     - pass, 78 commands
     - 0.9 s
   * - ``test=errors``
     - pass, 40 reads and 1 write with errors
     - 0.4 s
   * - ``test=reset_hub,seed=3``
     - pass, ten two-cycle resets, ``STATUS`` idle 312 to 346 cycles after
       each release
     - 2.5 s
   * - ``test=reset_apb,seed=4``
     - pass, 216 writes (104 refused, 112 served) and 108 reads (51 refused,
       57 served) across short hub resets, none wrong, in the run of
       ``322b92c``
     - 3.0 s
   * - ``test=config``
     - pass
     - 0.3 s
   * - ``test=vectors``
     - pass, four files
     - 1.3 s

Mutation testing
~~~~~~~~~~~~~~~~

The run of ``c956522`` above gave these figures, the same as the CI run of a
clean checkout of ``1368c58``.

.. list-table::
   :header-rows: 1

   * - draw
     - caught
     - bar
   * - all modules
     - 29 of 30 (96.7%), one more proved equivalent
     - 26 of 30 (85%)
   * - control logic
     - 16 of 20 (80%)
     - 14 of 20 (70%)

The table lists the mutants that earlier benches let survive, with the scenario
written for each and the verdict of the last run. The draw moves a little from
run to run, because a mutant that is proved equivalent is replaced, and two of
them were not drawn in the last run.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - mutant
     - scenario
     - last run
   * - ``ocu_bank_change.sv:83``, bank 1, the ``rsp_ack`` of port 1 stuck at 1
       in the block's fence count
     - stalled port
     - caught in ``changes``
   * - ``ocu_bank_pending.sv:176``, bank 2, the issue select of pending entry
       20 stuck at 0 in its fetch state
     - every pending entry, in ``capacity``
     - not drawn
   * - ``ocu_bank_pending.sv:190``, bank 1, the release term stuck at 1 in the
       blocked bit, so that a join clears the block (control)
     - joins in fill after a block
     - not drawn
   * - ``ocu_bank_lookup.sv:56``, bank 0, victim choice with way 1 taken as
       live
     - victim choice
     - caught in ``races``
   * - ``ocu_bank.sv:167``, bank 3, ``fill_gn[31]`` stuck at 1 while a fill
       waits
     - fill against a change
     - caught in ``races``
   * - ``ocu_reset_sync.sv:28``, the ``presetn`` bypass of ``test_mode``
       inverted
     - test mode
     - caught in ``reset_apb`` (hangs)
   * - ``ocu_hub_regs.sv:273``, the clear decode of ``WRITE_ERRORS``
       inverted (control)
     - counter clears
     - caught in ``errors``
   * - ``ocu_hub_counter.sv:24``, bit 15 of the saturation value of
       ``WRITE_ERRORS``
     - none
     - survives
   * - ``ocu_bank_pending.sv:190``, bank 1, the fetch state that a release
       sets stuck at 0 (control)
     - release with joins
     - survives
   * - ``ocu_bank_pending.sv:176``, bank 3, the fetch state held in reset
       (control)
     - fill after a block, release with joins
     - survives
   * - ``ocu_bank_drain.sv:102``, bank 0, the reset value of
       ``install_active`` and a lost reset of ``read_last`` (control)
     - resets in a drain
     - survive

The saturation mutant needs 2\ :sup:`32` table write errors. The two fetch state
mutants change nothing that the ports show in any scenario of the bench. The
specification makes a block's acknowledgment wait for a queued or outstanding
fetch and makes a release with joins queue one read, and both are checked in
every bank and hold with either mutant. The fetch state may duplicate other
state of the bank, which is worth a look in the RTL. The two drain registers are
written before they are used after a reset, as far as the ports show, so their
reset cannot be seen.

The bank's own sign-off run (``signoff run signoff/ocu_bank.toml``) draws its
mutants from the bank's modules alone. In the first full pass it caught 29 of
30 in all modules and 13 of 20 in control logic, under the bar of 14. We then
added three scenarios for the seven survivors:

.. list-table::
   :header-rows: 1

   * - scenario (run)
     - what it requires
     - mutant it catches
   * - change during a fill's drain (``changes``)
     - a commit-only of G that reaches the bank while the fill of G still
       answers 160 waiters is acknowledged only after every one of those
       answers has been taken
     - ``ocu_bank_change.sv:65``, the wait for a fill inverted
   * - block at every pending entry (``changes``)
     - after an enable, held misses of other granules put G's pending entry at
       each index from 0 to 32; a commit-only of G meets G's fetch while 12
       other misses are fetched, and must be acknowledged within 4,000 cycles,
       after every earlier waiter
     - ``ocu_bank_pending.sv:103`` stuck at 1 (entry 14) and ``:176`` (entry 32)
   * - fill against a change of its set (``races``)
     - with the table answering at once, the fill of G is let go from 8 cycles
       before a change of H in its set to 19 after it; G must then hit under its
       own tag, and after an invalidate H must be read from the table again
     - ``ocu_bank_pipeline.sv:153``, the fill set match inverted

The earlier form of the last scenario inherited a 20-cycle read latency from
the one before it, so the fill always came about 50 cycles after the block and
never met it. Each new check was seen to fail on its mutant, applied by hand to
a copy of the RTL. The bank's draw on the new bench (``signoff run
signoff/ocu_bank.toml --only lock,design,bench,mutants``) caught 17 of 20 in
control logic (85%, two of them by hanging the run) and 29 of 30 in all
modules, in a run on commit ``990fc58``.

Three of the remaining survivors cannot be told from the design at the ports:

* ``ocu_bank_miss.sv:39`` (a write into queue slot 23 whenever the write slot is
  23). Slot 23 then holds a live entry only if the queue holds all 33 entries,
  and it holds at most 31, since a bank has two miss credits and an entry sent
  to fetch-and-commit stays until its fill.
* ``ocu_bank_pending.sv:103`` stuck at 0 (entry 14 left queued instead of
  fetching). The fetch state is only read as none or not none.
* ``ocu_bank_pending.sv:112`` in the all draw (``match_any`` stuck at 1 in the
  release). The count of the list is the OR of the matching entries' counts, so
  a count that is not zero already implies a match.

``ocu_bank_pending.sv:78`` (the pending table's busy stuck at 0) is not caught
and is not equivalent. ``STATUS[1]`` then reads idle for a cycle or two, 4 and 8
to 9 cycles after a lone miss is taken. An APB read samples the hub about 21
cycles after ``psel`` rises, and the interface leaves the wait states open, so
no check written from the interface can be sure to land in those windows.

Gate-level runs
~~~~~~~~~~~~~~~

Sign-off runs every scenario on each level's netlists from random starts and
from all ones. The first such run of fetch-and-commit failed every scenario at
cycle 1, when the random start of the netlist offered responses before the
first reset had acted, and the requester models scored them as responses
without a check. The models now judge no response before the first hub reset
has ended, as the port rules in reset already did. The gate-level runs of every
level then passed (24 of 24 each).

Code coverage
~~~~~~~~~~~~~

``signoff run signoff/ocu_hub.toml --only coverage`` counts all twelve runs
together. In the CI run of ``1368c58``, with the two exclusions below, lines
and branches are both covered in full (1,148 of 1,148 lines and 469 of 469
branches, against bars of 90%). Before the exclusions and the scenario resets
under an APB access, the figures were 99.31% of lines and 99.37% of branches.

The scenario reaches the APB slave's path for a request that the hub has not
served when it falls into reset. Two places are left, and no input can reach them:

* ``default: begin`` of the change sequencer's state case in
  ``ocu_fetch_sequencer.sv``. The state has six named codes in three bits, and
  every transition and the reset go to a named code.
* ``end else if (sum[32]) begin`` in ``ocu_hub_counter.sv``, the saturation of
  a counter at all ones. A write only clears a counter, so it needs
  2\ :sup:`32` events.

STATUS idle sweep
-----------------

``STATUS[1]`` must read busy for every cycle that a check is held anywhere in
the hub. An APB read takes many hub cycles, so a bench of its own
(``tests/status_idle/ocu_status_idle_tb.sv``, ``make check-status-idle``) locks
``pclk`` to nine hub periods and repeats a lone check, launched one cycle later
in each trial against a fixed STATUS read. One sweep of 98 trials then reads
STATUS once for each cycle from before the check is taken to well after its
response. The sampling edge is found from the ports, with a write of
``CTRL.enable`` at the same point. The sweep fails on an idle read between the
second cycle after acceptance and the response, on a cycle left unsampled, and
on a busy read before acceptance or more than 16 cycles after the response. It
runs a hit, a miss with a six-cycle table read, and four banks hit together, at
four phases of ``pclk`` against ``clk``.

The first run on the frozen RTL failed at every phase with ``STATUS IDLE FAIL
4``: the bit read idle 4 cycles after a lone check was taken, for a hit, a miss
and four banks alike. For that cycle the check sits in a bank's input buffer,
the crossbar is empty, and the banks' registered idle flags still show the
cycle before. The hub's idle term now also takes the top's empty flag from the
cycle before (``ocu_hub_regs.sv``, IDLE AND CLEARING WALK), and the sweep
passes. This is an RTL change after freeze, made for this failing test, and it
adds one flop to the top.

``make check-status-idle-test`` applies ``tests/cases/status_idle_bad`` (STATUS
reads idle in the cycle of a bank's hit count) to a copy of the RTL and
requires the sweep to fail. Both targets run in CI.

Not covered
-----------

* Tag parity errors and parity errors of cached entries. Only a corrupted SRAM
  word makes them, and the bench cannot reach inside the hub. Fetched entries
  with parity errors are covered.
* Counter saturation at all ones, which needs 2\ :sup:`32` events, so a mutant of
  the saturation value survives.
* Scan shift. ``scan_en`` is held at 0, and ``test_mode`` is set only in the
  test mode scenario. Scan has its own simulation.
* ``PEND_DEPTH`` other than 33, because the bench overrides no parameter.
* The exact round-robin victim. The specification does not fix where the
  pointer starts or when it moves, so victim choice only requires that four
  fills of a full set keep all four.
* ``DECERR``. The memory answers errors with ``SLVERR`` only.
* The order of commands across hubs (S5 beyond this hub's own sequence). It is
  the security controller's, and is checked at chip level.
* Timing rules that the interface states but the bench does not check: read
  addresses at most every second cycle, valids falling after their handshake,
  ``sec_cmd_ready`` in every second cycle, and the order of one bank's responses
  to one port.
* Requests taken while ``STATUS[2]`` is set. The bench sees the walk only
  through APB, so it checks the closed ports while disabled and not during the
  walk.
* Hit latency under contention, and round-robin fairness between ports.
* In random runs ``READ_ERROR`` is judged with the window above. The directed
  runs check it exactly.
