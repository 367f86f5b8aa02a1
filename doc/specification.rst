Ownership check hub specification
=================================

The ownership check hub (``ocu_hub``) checks every physical access from four L2
slices against the ownership table before the access reaches memory. A GPU
carries eight hubs. A check names a 4 KiB granule, and the hub answers it with
allow, deny or fault from the granule's ownership entry. The hub caches entries
and fetches a missing one from the table in memory. A security controller changes
entries through the hub, which blocks the granule, answers the checks waiting on
it, writes the table and then commits the new entry.

The hub is built in ASAP7 for 900 MHz (1.111 ns) at the slow corner. It is a top
level with two hardened partitions: the check bank ``ocu_bank``, placed four times
as ``u_bank0`` to ``u_bank3``, and fetch-and-commit ``ocu_fetch`` (``u_fetch``).
The ports between them and the rules of each channel are fixed in Partition
boundaries. Field positions, codes and sizes are in ``rtl/ocu_pkg.sv``. What is
seen at the ports and registers is given in Ownership check hub interface, and
what chip integration needs in Integration notes.

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - hub clock
     - 900 MHz (1.111 ns) at SS, 0.63 V, 100 C
   * - checks
     - one a cycle per bank, four a cycle per hub
   * - hit latency
     - 7 cycles from port register to port register, limit 9
   * - cache
     - 4 ways of 256 sets per bank, 1,024 entries per bank
   * - pending granules
     - ``PEND_DEPTH`` per bank, 33
   * - waiting checks
     - 512 per bank
   * - table fetches in flight
     - 64 per hub
   * - size
     - 139,289 placed standard cells in run 7 (planned about 122,000, see
       Partition sizes and utilization) and 19 SRAM macros

Formats
-------

Granules
~~~~~~~~

A granule is 4 KiB. Its number is ``gn = pa[51:12]`` (40 bits). The bank is
``gn[1:0]``, the cache set within the bank ``gn[9:2]`` and the cache tag
``gn[39:10]`` (30 bits).

Request
~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - [51:0]
     - ``pa``
     - physical address of the first byte
   * - [63:52]
     - ``ctx``
     - requesting context
   * - [72:64]
     - ``tag``
     - requester's tag, returned in the response
   * - [74:73]
     - ``kind``
     - 0 read, 1 write, 2 atomic, 3 reserved
   * - [79:75]
     - ``len``
     - the access covers ``len + 1`` sectors of 32 bytes from ``pa``

Three checks are made without a table fetch, in this order, and the first that
fails gives the answer:

* A reserved ``kind`` (3) gives fault ``KIND``.
* An access that leaves its granule, ``pa[11:0] + 32 * (len + 1) > 4096``, gives
  fault ``CROSSING``.
* A granule at or above the limit, ``gn >= TABLE_LIMIT``, gives fault ``LIMIT``.

Ownership entry and table
~~~~~~~~~~~~~~~~~~~~~~~~~

An entry is 16 bits: ``owner[11:0]``, ``state[14:12]`` and a parity bit at 15.
Parity is even, which makes the XOR of all 16 bits 0.

.. list-table::
   :header-rows: 1

   * - state
     - name
   * - 0
     - ``UNASSIGNED``
   * - 1
     - ``SHARED``
   * - 2
     - ``SHARED_RO``
   * - 3
     - ``PRIVATE``
   * - 4
     - ``PRIVATE_RO``
   * - 5
     - ``LOCKED``
   * - 6, 7
     - not used, answered with fault ``BAD_STATE``

The entry of granule ``gn`` lies at ``TABLE_BASE + 2 * gn``. ``TABLE_BASE`` is
64-byte aligned, and the sum is taken modulo 2\ :sup:`52`. A table fetch reads the
aligned 64-byte line that holds the entry, which is two 256-bit beats of 16
entries. The entry is number ``gn[4:0]`` of the line, in beat ``gn[4]`` at bytes
``2 * gn[3:0]`` and ``2 * gn[3:0] + 1``, with its low byte at the lower address.
It is therefore bits ``[16 * gn[3:0] + 15 : 16 * gn[3:0]]`` of the beat.

Permission table
~~~~~~~~~~~~~~~~

A check that passes the three early checks is answered from its entry. The rows
are tried in order.

.. list-table::
   :header-rows: 1

   * - condition
     - verdict
     - cause
   * - the table read ended with an error response
     - fault
     - ``READ_ERROR``
   * - entry parity fails
     - fault
     - ``PARITY``
   * - state 6 or 7
     - fault
     - ``BAD_STATE``
   * - ``UNASSIGNED``
     - deny
     - ``STATE``
   * - ``SHARED``
     - allow
     - ``NONE``
   * - ``SHARED_RO``, read
     - allow
     - ``NONE``
   * - ``SHARED_RO``, write or atomic
     - deny
     - ``STATE``
   * - ``PRIVATE``, ``owner == ctx``
     - allow
     - ``NONE``
   * - ``PRIVATE``, ``owner != ctx``
     - deny
     - ``OWNER``
   * - ``PRIVATE_RO``, ``owner != ctx``
     - deny
     - ``OWNER``
   * - ``PRIVATE_RO``, ``owner == ctx``, read
     - allow
     - ``NONE``
   * - ``PRIVATE_RO``, ``owner == ctx``, write or atomic
     - deny
     - ``STATE``
   * - ``LOCKED``
     - deny
     - ``STATE``

Response
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - [8:0]
     - ``tag``
     - the request's tag
   * - [10:9]
     - ``verdict``
     - 0 allow, 1 deny, 2 fault
   * - [14:11]
     - ``cause``
     - 0 ``NONE``, 1 ``STATE``, 2 ``OWNER``, 3 ``CROSSING``, 4 ``KIND``, 5 ``LIMIT``,
       6 ``READ_ERROR``, 7 ``PARITY``, 8 ``BAD_STATE``
   * - [26:15]
     - ``owner``
     - owner of the entry
   * - [29:27]
     - ``state``
     - state of the entry
   * - [39:30]
     -
     - reserved, driven 0

Faults without an entry (``KIND``, ``CROSSING``, ``LIMIT``, ``READ_ERROR``) give
owner 0 and state 0. ``PARITY`` and ``BAD_STATE`` give the entry's own fields.

Security command and acknowledgment
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - [7:0]
     - ``id``
     - returned in the acknowledgment
   * - [9:8]
     - ``op``
     - 0 write-and-commit, 1 commit-only, 2 invalidate, 3 reserved
   * - [15:10]
     -
     - reserved, not read
   * - [55:16]
     - ``gn``
     - granule
   * - [67:56]
     - ``owner``
     - new owner
   * - [70:68]
     - ``state``
     - new state
   * - [95:71]
     -
     - reserved, not read

The acknowledgment is 16 bits: ``id[7:0]``, ``status[9:8]`` (0 ok, 1 table write
error, 2 bad command) and ``[15:10]`` reserved, driven 0. A command with op 3 or
with ``gn >= TABLE_LIMIT`` is a bad command.

Each command goes to bank ``gn[1:0]`` as a short sequence of change operations
(Partition boundaries, Change channel). The new entry is
``make_entry(owner, state)``, the two fields with their parity bit.

.. list-table::
   :header-rows: 1

   * - command
     - sequence
   * - write-and-commit
     - ``CHG_BLOCK``, ack, table write. On ``OKAY``, ``CHG_INSTALL``, ack, status
       ok. On an error response, ``CHG_RELEASE``, ack, status table write error,
       and the error is counted.
   * - commit-only
     - ``CHG_BLOCK``, ack, ``CHG_INSTALL``, ack, status ok
   * - invalidate
     - ``CHG_BLOCK``, ack, ``CHG_RELEASE``, ack, status ok
   * - bad command
     - status bad command, with ``sec_ack_valid`` 3 cycles after the edge that
       takes the command, nothing else

Write-and-commit is sent to the hub that writes the table. Commit-only goes to
the other hubs once the write has succeeded, and invalidate drops a cached copy
after the table was changed by other means. The controller's ordering rules are
in Ownership check hub interface.

Top level
---------

The top holds the requester ports, both crossbars, the register file with its APB
slave, the reset synchronisers and the clock trunk (12,817 cells from
synthesis and 16,899 placed in run 7, see Partition sizes and utilization).

* **T0**, requester port register. Each port has a two-entry buffer, and
  ``req_ready`` comes from a register. A port is open only while ``CTRL.enable``
  is set and the clearing walk is over (see Enable and reconfiguration).
* **T1**, crossbar register. For each bank a round-robin arbiter picks among the
  port heads whose ``gn[1:0]`` selects it, while the bank has a check credit
  (``CHK_CREDITS``, 4). The check goes out as ``{port, request}``. A head waits
  until its bank takes it, and the requests of one port to one bank keep their
  order.
* **T2**, bank response buffer. Each bank has a buffer of ``RSP_CREDITS`` (8)
  places in the top, written straight from the bank's output register. The bank
  holds a credit for each place, and the buffer cannot overflow.
* **T3**, response port register. For each port a round-robin arbiter picks among
  the bank buffer heads addressed to the port, into a port register with one skid
  entry. ``rsp_ready`` only decides whether the port register keeps its response.
  When a response is accepted, the port pulses the bank's ``rsp_ack`` bit for the
  port in the next cycle.

Because a bank buffer is first in, first out, a head addressed to a port whose
``rsp_ready`` stays low holds back that bank's later responses to other ports.
This costs throughput only, and the bank's responses to each port keep their order.

Hit latency
~~~~~~~~~~~

Without contention a hit takes one cycle in each stage:

.. list-table::
   :header-rows: 1

   * - cycle
     - stage
   * - 0
     - T0, requester port register
   * - 1
     - T1, crossbar register
   * - 2
     - B0, bank input register
   * - 3
     - B1, SRAM data and tag compare
   * - 4
     - B2, pending match and verdict
   * - 5
     - B3, bank output register
   * - 6
     - T2, bank response buffer
   * - 7
     - T3, response port register

The response is in the port register 7 cycles after the request entered the
requester port register, against the limit of 9. The two spare cycles absorb a
lost round-robin turn at each crossbar.

Check bank
----------

A bank accepts one check a cycle into a four-stage pipeline. From B1 on nothing
stalls. Each bank holds its part of the cache in two SRAMs, a tag SRAM and an
entry SRAM, each making one access a cycle.

.. list-table::
   :header-rows: 1

   * - stage
     - work
   * - B0
     - The check at the head of the input buffer, or an operation, is admitted. Its
       set index goes to the tag and entry SRAMs.
   * - B1
     - SRAM data (218 ps after the edge), four tag compares, tag parity, victim
       choice and the three early checks, registered with the set's words.
   * - B2
     - Pending-table match on all entries, join or allocate, entry select and
       parity, verdict. A read-modify-write writes the set back.
   * - B3
     - Response queue and bank output register.

B0 and admission
~~~~~~~~~~~~~~~~

``chk_data`` is captured into a four-place input buffer at the pin, and its
oldest check stands in the B0 register. In each cycle at most one of these is
issued from B0 to the SRAMs and enters the pipeline, in this order of priority:

#. a step of the clearing walk, which writes one tag word and reads nothing,
#. a change operation from ``chg_*``,
#. a fill from ``fill_*``,
#. the check in B0.

A fill, a block and an install are read-modify-writes of their set. Each reads the
set in B0 and writes it back in B2. Because the SRAMs make one access a cycle, two
rules hold for all operations:

* Nothing is issued in the cycle in which a read-modify-write is in B2 (its write).
* Nothing to the same set is issued while a read-modify-write of that set is in
  B1.

A later operation on the set therefore reads the written words. A
read-modify-write costs two B0 slots, its own and that of its write.

A check is issued only when all of these hold:

* a response credit is free after the one that the drain takes in this cycle,
* the free pending entries number more than the checks and blocks in B1 and B2,
* each waiter SRAM has more free waiters than the checks in B1 and B2, or the
  drain has no list to read, no fill or install is in B1, and the two SRAMs
  together have more free waiters than the checks in B1 and B2,
* the two SRAM rules allow it, and no walk is running.

The second waiter rule lets a bank use its last free waiter, so it holds exactly
512 waiting checks. The drain gets a list only from a fill or an install in B2,
so under that rule it reads nothing until the check has joined, and the join
takes the SRAM with more free rows (the low SRAM when both have as many).

Otherwise the check stays in B0, and the input buffer fills and stops returning
``chk_credit``. A block must also find a free pending entry beyond those that the
checks in B1 and B2 may take. Fills and installs do not allocate.

Lookup and verdict
~~~~~~~~~~~~~~~~~~

The tag word holds four ways, each ``{parity, valid, tag[29:0]}`` with even
parity over its 32 bits. A way whose parity fails is treated as invalid and
misses, and a check that meets one counts a parity error. A check hits when a
valid way with good parity holds its tag, and B2 takes that way's entry from the
entry word. An entry whose parity fails answers fault ``PARITY`` and counts a
parity error. Checks that fail an early check take no part in the pending table
and count neither a hit nor a miss.

A fill or an install writes the way that already holds its tag, else the lowest
invalid way, else the way under a round-robin pointer of the bank. A tag is
therefore never held in two ways.

Pending table and waiter lists
------------------------------

The pending table holds ``PEND_DEPTH`` entries in flops, one for each granule
that has checks waiting or a change in progress.

.. list-table::
   :header-rows: 1

   * - field
     - bits
     - meaning
   * - granule
     - 40
     - ``gn``
   * - fetch state
     - 2
     - none, queued or fetching
   * - blocked
     - 1
     - a change of the granule is in progress
   * - list head
     - 9
     - newest waiter of the join list
   * - list count
     - 10
     - waiters on the join list, 0 to 512
   * - free
     - 1
     - bit of the free-list bitmap

A check that misses is matched in B2 against all valid entries. If one holds its
granule the check joins that entry's list. Otherwise it allocates a free entry
with fetch state queued, joins it as the first waiter, and the entry's index goes
into the bank's miss queue. The match, the join or allocate and the table update
all happen in B2, so a miss to the same granule in the next cycle sees the entry
without a bypass. A miss to a blocked granule always joins and never fetches.

Waiters are 512 entries in two 256-row SRAMs. A waiter word is a 9-bit link and a
25-bit payload (requester port, tag, context, kind). A join prepends. The new
waiter's link is the old head and the count rises by one. The order in which one
granule's waiters are answered is free. Lists are bounded by their count and not
by an end mark, so a waiter index that is freed and reused cannot make a loop
or join another granule's list.

Each waiter SRAM has a free-list bitmap in flops with its next free index held in
a register. A join writes the SRAM that the drain does not read in that cycle, and
the SRAM with more free rows when the drain is idle. Admission leaves a free
waiter for each check in flight in the SRAM that its join will write, and the
drain does not give way to a join. A waiter is freed as the drain reads it.

At a block the entry's join list moves to the drain list and later joins start a
new, empty list. A bank holds at most one blocked entry, because fetch-and-commit
runs one command at a time. Its drain list (head and count) is therefore one
register pair beside the table.

Misses, fetches and fills
-------------------------

The bank sends each queued pending index on ``miss_*`` while it has a miss credit
(``MISS_CREDITS``, 2), and the entry becomes fetching. Fetch-and-commit
collects the misses of the four banks in small buffers and takes them round-robin.
Each fetch takes a slot of the 64-row tracker and sends an AXI read of the line,
with the slot number as ``ARID``. The tracker keeps the pending index and the
entry's word in the beat, and flops beside it keep the bank, the beat and an error
bit of each slot. Both beats of each line are parked, beat 0 in one 64x256 SRAM
and beat 1 in the other, at the slot's row. R beats are always accepted, and beats
of different slots may arrive interleaved and in any order.

When both beats of a slot are in, the slot is complete. The fill engine picks
round-robin among complete slots whose bank has no fill in flight, reads the
tracker and the park row that holds the entry, and sends ``fill_*`` to the bank.
The slot is then free. A bank takes one fill at a time and pulses ``fill_done``
once the fill's drain has ended.

In the bank the fill is issued as a read-modify-write of its granule's set. In B2
it hands a list to the drain, the join list of an entry that is not blocked or
the drain list of a blocked one, and the drain answers it as follows:

* After a read error, with fault ``READ_ERROR``.
* With a fetched entry whose parity fails, with fault ``PARITY``. The parity error
  is counted once.
* Otherwise, with the fetched entry.

Only a good entry for an entry that is not blocked is written into the cache, at
the victim way, and any later check to the granule then hits. An entry is good
when its parity holds, whatever its state, so an entry in state 6 or 7 is cached
and later checks hit on it and are answered with fault ``BAD_STATE``. An entry that is not
blocked is freed. A blocked entry stays blocked with fetch state none, and its join
list stays with it.

A check issued before the fill joins the list in B2 before the fill takes it,
because the fill reaches B2 later. A check that would be issued after the fill
waits for the write and then hits. No waiter is therefore left
behind a fill.

Drain
~~~~~

The drain answers one waiter a cycle. It reads the waiter, follows its link, frees
it, and applies the permission table to the waiter's kind and context. It holds
two jobs at most, the list of a fill and the list of an install, and reads the
fill's list first. Each waiter takes a response credit, with priority over
admission. A check that missed gives back the credit that it took at admission,
and the drain takes a fresh one when it answers it.

Security changes
----------------

Fetch-and-commit takes one security command at a time and steps its bank through
``CHG_BLOCK``, ``CHG_INSTALL`` and ``CHG_RELEASE`` as the command table above
gives. The operations and the exact condition of each ``chg_ack`` are defined in
Partition boundaries, Change channel. The block and the install are
read-modify-writes issued from B0 in order with the checks. A release only
acts on the pending entry in B2.

* **Block.** The granule's way is invalidated and its pending entry blocked,
  allocated if there is none. The join list becomes the drain list. Checks issued
  before the block are ordered before the change. Those that missed are answered
  by the fetch that was queued or outstanding at the block, or by a drain that was
  already running. The block is acknowledged only once that fetch has ended,
  the drains running or queued at the block have ended, and the responses that
  the bank had produced by then have been accepted at their requester ports. A
  fetch ends when the drain of its fill ends, so the drain list is answered
  before the acknowledgment. No response carrying the old entry can then still
  be in the hub.
* **Table write.** For write-and-commit, one AXI write of the entry's two bytes.
* **Install.** The new entry is written into the cache, the blocked bit cleared,
  the checks that joined after the block are answered with the new entry, and the
  pending entry is freed. Later checks hit on the new entry.
* **Release.** The blocked bit is cleared and nothing is installed. If checks
  joined after the block, the entry becomes a queued fetch and a fresh table read
  answers them. Otherwise the entry is freed.

At most one fetch of a granule is ever outstanding. A pending entry fetches once,
and a release that queues a new fetch comes only after the block's
acknowledgment, which waits for the earlier fetch to return.

Errors and counters
-------------------

.. list-table::
   :header-rows: 1

   * - event
     - effect
     - counter
   * - read error (``RRESP`` not ``OKAY`` on either beat)
     - the line's waiters get fault ``READ_ERROR``, nothing is cached
     - ``READ_ERRORS``, once for the line
   * - write error (``BRESP`` not ``OKAY``)
     - ``CHG_RELEASE``, acknowledgment status 1
     - ``WRITE_ERRORS``
   * - tag parity error seen by a check
     - the way misses
     - ``PARITY_ERRORS``, once for the check
   * - cached entry parity error
     - the check gets fault ``PARITY``
     - ``PARITY_ERRORS``
   * - fetched entry parity error
     - the waiters get fault ``PARITY``, nothing is cached
     - ``PARITY_ERRORS``, once for the fill
   * - bad command
     - acknowledgment status 2
     - none
   * - hit, miss
     - a check hit, or a check missed and joined or allocated
     - ``BANKb_HITS``, ``BANKb_MISSES``

``PARITY_ERRORS`` adds up the pulses of the four banks in the same cycle. Counters
stop at all ones. A write of any value clears a counter, and an event in the cycle
of the clear is kept and the counter then reads the events of that cycle.

Enable and reconfiguration
--------------------------

``CTRL.enable`` is 0 after a reset. While it is clear the requester ports take no
request and the security port takes no command. Work that was accepted finishes.
A write of 1 while the bit is clear is accepted only when the whole hub has been
idle for eight cycles, that is every bank and fetch-and-commit report ``idle`` and
no request or response is held in the top. Otherwise the write completes with
``pslverr`` and changes nothing. A write of 0, or of 1 while enabled, is always
accepted.

After each hub reset, and after each accepted 0-to-1 write, each bank runs the
clearing walk. It writes all 256 tag words with four invalid ways (256 cycles)
and rebuilds its free lists, and the bank admits nothing while it runs. A bank
holds ``idle`` low from its reset until its walk has ended, and for the whole of
each later walk. The top sees it fall within four cycles of an accepted enable,
well inside the eight idle cycles that it counts. The top keeps the
requester ports closed until the hub has again been idle for eight cycles. ``STATUS[2]`` is set for that whole time. Because the walk starts only
from an idle hub, no pending entry, waiter or fill can meet it. A security command
accepted during the walk has its change operation wait until the bank's walk
ends.

``TABLE_BASE`` and ``TABLE_LIMIT`` refuse writes with ``pslverr`` while the hub is
enabled or fetch-and-commit is not idle. The new values are therefore in place
before any fetch uses them, and the walk on the next enable drops all entries
cached from the old table.

Memories
--------

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - count
     - per
     - word
   * - tags
     - ``fakeram_256x128``
     - 4
     - bank
     - row = set, way w at ``[32w+31:32w]`` as ``{parity, valid, tag[29:0]}``
   * - entries
     - ``fakeram_256x64``
     - 4
     - bank
     - row = set, way w at ``[16w+15:16w]`` as the 16-bit entry
   * - waiters
     - ``fakeram7_256x34``
     - 8
     - bank (2)
     - ``[33:25]`` link, ``[24:23]`` port, ``[22:14]`` tag, ``[13:2]`` ctx,
       ``[1:0]`` kind. Waiter index ``{SRAM, row}``.
   * - park
     - ``fakeram7_64x256``
     - 2
     - fetch-and-commit
     - row = slot, beat 0 in one SRAM and beat 1 in the other, as ``RDATA``
   * - tracker
     - ``fakeram7_64x28``
     - 1
     - fetch-and-commit
     - row = slot, ``[3:0]`` entry word ``gn[3:0]``, ``[9:4]`` pending index,
       ``[27:10]`` written 0

Each macro sits behind a wrapper (``ocu_sram_tag``, ``ocu_sram_entry``,
``ocu_sram_waiter``, ``ocu_sram_park``, ``ocu_sram_track``). The 64x256 and 64x28
macros ship no usable model, so the project keeps its own with the LEF's pin
names. A read returns the word held before a write in the same cycle. The SRAMs
have only a typical timing view, and the figures below that rest on their timing
are estimates.

Clocks, resets and test
-----------------------

``clk`` drives all hub logic, and ``pclk`` (100 MHz, asynchronous) drives only the
APB slave. Clock gates are inferred in synthesis as ``ICGx1_ASAP7_75t_L`` with
their test enable on ``scan_en``. The rule for which registers are gated:
every enable net that drives 4 or more registers gets a gate
(``CLOCK_GATE_MIN_FLOPS``), and a register on a smaller enable net keeps its
enable as a multiplexer on D. In the bank this gives 165 gates over 3,400 of
its 4,267 clock sinks and in fetch-and-commit 24 gates over 1,330. At 16
registers the bank would keep 53 gates over 2,491 sinks: in a tree-stage
trial that took 21 ps off its mean insertion and 700 hold buffers, for 104
um\ :sup:`2` more in synthesis and about 6 mW more a bank in a vectorless
estimate at TT (run record Closure, fifth pass), so the rule stays at 4. The
APB slave and the register file are joined
by a four-phase request and acknowledge with held address and data, through
two-flop synchronisers (``ocu_sync``).

Resets
~~~~~~

``rst_n`` and ``presetn`` each enter a reset synchroniser (``ocu_reset_sync``).
Its ``rst_sync_n`` asserts and releases on clock edges and is the only reset used
at D inputs. Its ``rst_gate_n`` asserts at once and releases on an edge, and only
gates ``l2sN_req_ready``, ``sec_cmd_ready``, ``sec_ack_valid`` and the AXI valids
and readys low at the top's outputs. The partitions' reset leaves the hub
synchroniser after its second stage and is registered once in the top for each
partition and again at the partition's pin. The top's ``rst_sync_n`` and
``rst_gate_n`` are held two ``clk`` cycles longer (``HOLD``), so the top is in
reset at every edge at which a partition is, and both leave reset at the same
edge, the fifth after ``rst_n`` releases. The output gate opens after the fourth.
All registers but the synchronisers, the register file's request synchroniser
and acknowledge, and its access result reset synchronously, because ASAP7 scan
flops have no reset pin. Every ready and valid comes from a register reset with
the logic behind it and rises only after that logic has left reset.

.. list-table::
   :header-rows: 1

   * - reset
     - effect
   * - ``rst_n`` alone
     - Every ``clk`` register is reset. ``CTRL.enable``, ``TABLE_BASE``,
       ``TABLE_LIMIT`` and the counters return to 0. Checks, fetches, commands and
       AXI transactions in flight are dropped without a response. ``rst_n`` is
       also the reset of the AXI interface and of the security controller, so no
       transaction outlives it. The APB slave keeps running and completes each
       access that the hub has not served with ``pslverr`` until the hub is
       alive again. After release the banks run the clearing walk.
   * - ``presetn`` alone
     - The APB slave and its side of the handshake are reset. An access in
       progress is abandoned, and a write in it may or may not have taken effect.
       The hub registers keep their values, and checks and commands go on.
   * - both
     - as ``rst_n`` alone, with the APB slave reset as well

The hub side clears ``hub_alive`` with a hub reset. Its request synchroniser and
acknowledge are outside that reset, so the four phases keep their order through
it. While ``hub_alive`` is low the hub acknowledges each request without serving
it, and it raises ``hub_alive`` once it sees the request low with no acknowledge
outstanding. The APB slave completes every raised request on its acknowledge,
with ``pslverr`` when the synchronised ``hub_alive`` is low at the same edge. A
request that the hub serves after a reset is therefore always a fresh one, and an
access that completes with ``pslverr`` has changed nothing, whatever the clock
periods and phases and with ``pclk`` stopped between accesses. Partition boundaries,
Resets, gives the full rule. After ``presetn`` the APB slave waits two ``pclk``
cycles for its own synchronisers to settle before it starts an access.

Scan
~~~~

Full scan uses muxed scan flops. Chains hold at most 1,000 flops, do not cross a
partition edge or a clock domain, and need no lockup latches. The reset
synchronisers stay off the chains, and no chain ends on the first stage of a data
synchroniser.

.. list-table::
   :header-rows: 1

   * - level
     - chains
     - ``scan_in`` bits of the top
   * - ``u_bank0`` to ``u_bank3``
     - ``BANK_CHAINS`` = 6 each
     - ``[6b+5:6b]`` for bank b
   * - ``u_fetch``
     - ``FETCH_CHAINS`` = 4
     - ``[27:24]``
   * - top
     - ``TOP_CHAINS`` = 6, the last in the ``pclk`` domain
     - ``[33:28]``

In shift mode ``scan_en`` and ``test_mode`` are 1 and both clocks run at 10 ns.
``test_mode`` takes both resets straight from their pins for scan to control.
The SRAM contents are not on the chains. ``scripts/scan_shift.py`` flushes every
chain of a placed netlist; it passed on the placed ``ocu_bank``, ``ocu_fetch``
and ``ocu_hub`` (34 chains, 22,153 flops in the top with its partitions).

``scan_en`` is held at 0 in functional operation and changes only between a
shift and a capture, which the tester runs on the 10 ns test clocks. A change
therefore has at least one test period, nine periods of ``clk``, before the next
edge that samples it. The partitions' func constraints give paths from
``scan_en`` a multicycle of 9 for setup and 8 for hold on that basis, and chip
integration must keep ``scan_en`` stable for 10 ns before a test clock edge. The
top's sign-off constraints hold ``scan_en`` by case analysis instead.

Floorplan
---------

Data flows from the south edge (requesters) through the crossbar, up into the
banks, and from the banks to fetch-and-commit and the north edge (memory and
security controller). The figures below are an estimate from the planned cell counts and
will be replaced by the first placement's figures. The outlines are fixed at RTL
freeze. Fetch-and-commit has since been sized from its synthesis, at
51.57 x 136.33 um (see Partition sizes and utilization).

.. list-table::
   :header-rows: 1

   * - region
     - x (um)
     - y (um)
     - size (um)
   * - die
     - 0 to 385
     - 0 to 192
     - 385 x 192
   * - south strip
     - 0 to 385
     - 0 to 30
     - 385 x 30
   * - ``u_bank0``
     - 11.75
     - 30
     - 65.6 x 142
   * - ``u_bank1``
     - 87.35
     - 30
     - 65.6 x 142
   * - ``u_fetch``
     - 162.95
     - 30
     - 59.1 x 142
   * - ``u_bank2`` (MY)
     - 232.05
     - 30
     - 65.6 x 142
   * - ``u_bank3`` (MY)
     - 307.65
     - 30
     - 65.6 x 142
   * - north strip
     - 0 to 385
     - 172 to 192
     - 385 x 20

The partition row runs west to east as ``u_bank0``, ``u_bank1``, ``u_fetch``,
``u_bank2``, ``u_bank3``, with vertical channels of 10 um and 11.75 um at each
end. Banks 2 and 3 are mirrored (MY), and each bank's fetch-facing corner then points
at ``u_fetch``. Positions are snapped to the placement grid by the floorplan
script.

* **South strip** (30 um). Requester port registers under each ``l2sN_`` pin group,
  the request crossbar with each bank's T1 register under its bank, the bank
  response buffers, the response crossbar, the reset synchronisers and the clock
  root under ``clk`` at mid-width. The APB slave and the register file sit at its
  west end, beside the APB pins.
* **North strip** (20 um). A top region, not a channel between partitions. It
  carries the fetch buses of all four banks and the buffers of the AXI and
  security pins, which sit on the north edge above ``u_fetch``. Above ``u_fetch``
  it is 25.67 um deep, because fetch-and-commit is shorter than the row.
* **Channels** (10 um). Little crosses them, since top signals pass over the
  partitions on M7. They hold clock and repeater buffers.

Bank
~~~~

The crossbar pins, the register inputs and the clock pin are on the south edge.
The fetch pins are on the north edge at the corner towards ``u_fetch``. The
macros stand along the far edge with their pins (all on one side, on M4) facing
the logic:

* The entry SRAM at the south end of the far edge, the two waiter SRAMs stacked
  above it (126 um of SRAM, 138 um with halos, within the 142 um row).
* The tag SRAM in a second column, beside the waiter SRAMs, so that the tag and
  entry pins face the logic directly. The waiter pins reach the logic over the
  tag SRAM on M5 and M6, which the macros leave free (their obstructions cover M1
  to M4).

We keep the tag SRAM's 267 signal pins and the entry SRAM's 139 clear of any macro
because they carry the B1 path, and route the waiter SRAMs' 79 pins each over the
tag SRAM instead.

Fetch-and-commit
~~~~~~~~~~~~~~~~

The AXI and security pins are on the north edge, from west to east: security,
write address, read address, write response, read data, write data. The read
data channel takes the middle, nearer the park SRAMs' pins, and the write data
channel, registered outputs with no hold buffers, the east end, where the ports
of banks 2 and 3 enter too. The port groups of banks 0 and 1 are on the west
edge and those of banks 2 and 3 on the east edge, at their north ends, sharing
the height above the park stack. The two park SRAMs are stacked in the south-east corner, beat 1 below beat
0, with their pins facing west. This leaves the logic one connected area, a strip
of 14.1 um beside the stack and the north 34 um across the full width. The AXI
registers, the tracker SRAM, the miss buffers, the fill engine and the change
sequencer sit in the north part, and the park's read side faces the fill engine.

Fetch-and-commit is 136.33 um tall, 5.67 um less than the row, and stands on the
row's south edge. Its synthesized cell area fills 56% of the core at that height.
We took the rows off the top rather than narrowing the outline, because the strip
beside the stack carries the 1,024 data pins of the park SRAMs. At 142 um the same
utilization leaves a strip of 12.15 um, and a trial global route of that placement
had eight times the overflow of the shorter outline. Row segments in the strip
need no least width for their taps, since the flow's tap cell also serves as its
end cap and every segment has one at each end.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - layers
     - least span
   * - die north
     - 862 AXI and security, above ``u_fetch``
     - M5 and M7, two tracks each
     - about 47 um
   * - die south
     - four ``l2sN_`` groups of 124 under the banks, ``clk``, ``rst_n``,
       ``scan_en``, ``test_mode``, scan chains at mid-width
     - M5 and M7
     - about 7 um a group
   * - die west
     - APB, ``pclk``, ``presetn``, in the south strip
     - M4 and M6
     - about 5 um
   * - ``u_fetch`` north
     - 862 AXI and security
     - M3 and M5, two tracks each
     - about 36 um
   * - ``u_fetch`` west and east
     - 133 per bank
     - M4 and M6
     - about 15 um per side
   * - bank north
     - 133 fetch pins at the fetch-facing corner
     - M3 and M5
     - about 6 um
   * - bank south
     - 131 crossbar pins, 60 clock, reset, scan and register pins
     - M3 and M5
     - about 8 um

The least span is the pin count over the tracks of both layers, at two tracks a
pin. The floorplan script may spread the pins wider. For 862 pins on M5
(pitch 48 nm) and M7 (64 nm) at two tracks each, ``862 / (1/0.096 + 1/0.128)`` is
47 um. On the partition edge, M3 (36 nm) and M5 give 36 um.

Layers and power
~~~~~~~~~~~~~~~~

* Partitions route M1 to M6 and have their supply pins on M6. Cell rails run on M1
  and M2, straps on M5 and M6, and the M5 straps also feed the SRAM supply pins on
  M4.
* The top routes signals up to M7. M8 and M9 carry power straps over the whole die
  and reach the partitions' M6 pins through via stacks.
* Static IR drop is at most 3% per rail. Because the drops of the levels add, 1%
  is given to each partition and 2% to the top grid. Each SRAM is counted at 2 mW
  and each 64x256 at 3 mW.

Clocking
--------

``clk`` enters at mid-width on the south edge, below ``u_fetch``. A root buffer
under the pin drives a stem buffer just below the partition row, and from the
stem a chain of ``BUFx16f`` buffers, at most 75 um apart, runs along the row to
each of the five partition clock pins on their south edges. The far banks'
chains have two buffers. Every partition shares the root and the stem, so the
derates cancel there, and the uncommon part is the chains and the partition
trees (Clock latency budget). The trunk pads the nearer chains to the delay of
those to the outer banks. The top's own flops hang on a tree of their own, tuned
to the mean arrival at the partition sinks. Inside each partition the tree reaches
every flop and SRAM clock pin, and the SRAM pins hang on the register tree, not on
a macro tree of their own. ``pclk`` enters on the west edge and has a small tree
for the APB slave only.

Pads on the trunk and at the root of the flops' tree are buffers of the tree's
size, about 21 ps each at SS. Each chain of pads ends with a trim: one of its
pads at a slower size, or one more pad, whichever brings the chain nearest its
target. The flops' tree is tuned to 12.8 ps after the mean of the partition
sinks on the placement estimate. That was the gap routing opened in the make
signoff run of ``b498020``: against the partitions, the routed flops arrived
12.8 ps earlier than the estimate had them (run record Closure, third pass).

The ECO routes its new wires in the partitions with blockages one spacing
beside the clock rule's wires, since the rule itself is off during that
route. Without them two setup repair nets ran beside fetch-and-commit's clock
root and moved its sinks 7.4 to 16.2 ps later; with them its sinks moved
-4.0 to +4.8 ps (run record Closure, fourth pass).

The routed partition trees spread wider than their 30 ps share (Clock latency
budget). The sinks on one leaf net arrive within about 1 ps of each other (4.2
ps at most in fetch-and-commit), so the spread lies between the leaves. The
ECO stage has a clock pass for this, on the extracted wires, which the flow
leaves off: a leaf whose earliest sink arrives more than a set spread (24 ps
in the trials) before the partition's latest sink gets buffers of about
20 ps in front of its leaf buffer, as many as bring that sink up to the
floor, and one fewer where its latest sink would pass the partition's latest
by more than 2 ps. On the bank it narrowed the routed tree from 38.5 to
26.7 ps with the latest sink 0.1 ps later, but its route left 19 violations
and it was not taken. Fetch-and-commit's early leaves lie in its full north
strip, where a buffer finds no room beside them, and there the pass narrowed
the tree by 2.5 ps only (run record Closure, third pass).

Clock latency budget
~~~~~~~~~~~~~~~~~~~~

Two limits hold for ``clk`` across the hierarchy at SS:

* Insertion delay. The latest sink, with the 5% late derate, is reached at most
  595 ps after the edge at the hub's ``clk`` pin.
* Skew. The late-derated arrival at the latest sink, less the early-derated
  arrival at the earliest sink, is at most 100 ps. The part of the two clock
  paths that they share is credited.

A sink is a flop or SRAM clock pin. Each SRAM clock pin is a sink like a flop.
It has its own buffer beside the macro, which is balanced with the rest of the
partition's tree. The SRAM's internal delay from its clock pin to its outputs
is data path in these views, not clock.

The budget counts every sink at SS, midway between its early and late arrival,
from the hub's ``clk`` pin. We take M as the mean arrival over all partition
sinks, which are the flops and SRAM clock pins of the five partition copies.

The skew limit sets the window. The derates scale each clock path, so they
act on the part of the two paths below C, the last pin that the latest and the
earliest sink share, and the credit removes what they do above it. We first
took them as 5% each way of M - C. Run 5 of the run record Closure, third pass
(``make flat-timing``), measured more. The latest sink
(``u_bank3/u_pending.entry_gn[28][19]``) arrived 534.4 ps late against 498.7 ps
midway, 1.072 times, and the earliest (``u_fetch/beat_data[99]``) 415.0 ps early
against 443.7 ps midway, 0.935 times. Between them the derates take k (M - C)
with k = 0.137, not 0.1. With S the spread of the midway arrivals, the limit
reads::

   S + 0.137 (M - C) <= 100 ps

We keep S = 45 ps, so every sink must arrive within M plus or minus 22.5 ps,
and the derates get the other 55 ps. M - C may then be at most 400 ps. In run
5, C was the root buffer's output at 34.1 ps and M - C was 441.6 ps, which
alone took 60 ps of the limit.

The insertion limit sets the highest mean. The latest sink must meet
1.072 (M + 22.5) <= 595 ps, so M is at most 532 ps.

The uncommon part is shared between the levels:

* Each partition copy's own tree has a mean of at most 290 ps from its first
  pin, the input of its root buffer, to its sinks. The wire from the
  partition's clock pin to that buffer counts to the trunk.
* The trunk, from C to each partition copy's latest first pin, takes at most
  400 ps less that copy's tree mean. A copy with a shorter tree takes a longer
  branch, since the trunk pads it to the others' mean.

Inside the window each level gets its own share:

* Each partition copy's own tree spreads at most 30 ps. It is measured from
  the first pin of the tree inside the partition, the input of its root buffer,
  and the wire from the partition's clock pin to that buffer counts to the
  trunk.
* The mean of each partition copy's sinks lies within 10 ps of M. The trunk
  pads the copies' clock pins to meet this.
* The mean of the top's flops lies within 10 ps of M. The top's flop tree is
  tuned to the mean of the partition sinks.

The shares do not add up to the window on their own. A copy whose mean is
10 ps off M, with a 30 ps spread centred on that mean, reaches 25 ps from M.
The window is therefore judged as a rule of its own. ``make flat-timing``
judges every row of the table below.

.. list-table::
   :header-rows: 1

   * - rule
     - budget
     - run 5 of run record Closure, third pass (``make flat-timing``)
   * - every sink, partition or top flop
     - within M plus or minus 22.5 ps
     - 443.7 to 498.7 ps, M 475.7 ps (a miss)
   * - spread of each partition copy's own tree
     - at most 30 ps
     - 33.6 to 33.7 ps in each bank copy, 52.1 ps in fetch-and-commit
       (misses)
   * - mean of each partition copy's sinks
     - within 10 ps of M
     - banks -2.4 to +4.8 ps, fetch-and-commit -8.8 ps
   * - mean of the top's flops
     - within 10 ps of M
     - -5.4 ps
   * - M less C, the uncommon insertion
     - at most 400 ps
     - 441.6 ps (a miss)
   * - mean of each partition copy's tree
     - at most 290 ps
     - 277.5 ps in each bank copy, 256.3 ps in fetch-and-commit
   * - trunk from C to each copy's latest first pin
     - at most 400 ps less the copy's tree mean
     - 162.9 to 170.2 ps against 122.4 to 122.5 (bank copies),
       185.8 ps against 143.7 (fetch-and-commit) (misses)
   * - latest sink with the 5% late derate
     - at most 595 ps
     - 534.4 ps
   * - skew across the hierarchy, derated
     - at most 100 ps
     - 113.8 ps (a miss)

Budgets and sizes
-----------------

Partition port budgets
~~~~~~~~~~~~~~~~~~~~~~

Each partition input is captured by a flop next to its pin, and each output
leaves a flop next to its pin. A path at the top therefore runs from a launch flop
(clock-to-q), through wire and buffers, to a capture flop (setup), in 1.111 ns
less 35 ps of setup uncertainty and the clock skew. We give the partition's own
segment a fixed share and the top the rest. Each partition's SDC uses, for all
ports but the clock, an input delay and an output delay of 70%
of the period (778 ps at 1.111 ns), both counted from the mean clock arrival at
the partition's registers. The same shares hold in shift mode.

The minimum output delay is 0. Inputs other than the scan ports have a minimum
input delay of 20 ps, so that the outside changes them no earlier than 20 ps
after the mean arrival. Where a register outside drives the input, its
clock-to-output gives that (SDFHx1 at FF, 26.8 ps in the kit's tables). Where
the input comes from a hub port (``axi_*``, ``sec_*``), the top adds the delay
as hold buffers in its north strip. The first partition trees showed why: with a
minimum of 0, fetch-and-commit needed a hold buffer on about 500 port inputs,
and they filled its north-east corner, where the AXI and bank ports enter, to
over 95% of its area.

.. list-table::
   :header-rows: 1

   * - partition
     - ports
     - input delay
     - output delay
   * - ``ocu_bank``
     - ``chk_*``, ``rsp_*``, ``miss_*``, ``fill_*``, ``chg_*``, ``rst_n``,
       ``enable``, ``table_limit``, ``idle``, ``cnt_*``, scan ports
     - 70%, 778 ps
     - 70%, 778 ps
   * - ``ocu_fetch``
     - bank ports, ``rst_n``, ``enable``, ``table_base``, ``table_limit``,
       ``idle``, ``cnt_*``, scan ports
     - 70%, 778 ps
     - 70%, 778 ps
   * - ``ocu_fetch``
     - ``axi_*``, ``sec_*``
     - 70%, 778 ps, which covers the top's 555 and 610 ps
     - 70%, 778 ps, as for the inputs
   * - both, in shift
     - every port but the clock
     - 70%, 7 ns
     - 70%, 7 ns

The partition keeps 1,111 - 778 - 35 = 298 ps for each pin segment:

.. list-table::
   :header-rows: 1

   * - input segment
     - ps
   * - capture clock early against the mean, ``250 - 235 x 0.95``
     - 27
   * - input buffer and wire from pin to flop (estimate)
     - 40
   * - setup of the LVT scan flop at SS (kit tables, moderate slew)
     - 30
   * - left for hold buffers and an input mux
     - 201

.. list-table::
   :header-rows: 1

   * - output segment
     - ps
   * - launch clock late against the mean, ``265 x 1.05 - 250``
     - 28
   * - clock-to-q of the LVT scan flop at SS (kit tables, moderate load)
     - 70
   * - output buffer and wire from flop to pin (estimate)
     - 40
   * - margin
     - 160

Hold buffers at partition inputs come out of the input segment.

The top then gets, between one partition's output pin and another's input pin,
``778 - 298`` less the largest difference between the partitions' mean arrivals.
That difference is ``240 x 1.05 - 220 x 0.95`` = 43 ps on the top trunk, which
leaves 437 ps for wire and buffers. The longest such net is ``rsp_ack`` from a
port register at one end of the south strip to the bank at the other, about
300 um. At an assumed 1 ps per um of buffered M4 and M5 wire at SS, to be replaced
by the first top placement's figure, it fits with about 130 ps to spare. Because both partitions
keep the 35 ps of uncertainty, flat timing has 35 ps more than this count.

Top port budgets
~~~~~~~~~~~~~~~~

The top's ports are constrained from the mean clock arrival at the top's
registers, with a minimum of 0.

.. list-table::
   :header-rows: 1

   * - ports
     - outside
     - inside
     - inside path
   * - ``l2sN_*``
     - 500 ps
     - 576 ps
     - pin to the port register in the south strip, or back
   * - ``axi_*``
     - 555 ps
     - 521 ps
     - pin to ``u_fetch`` pin, 180 ps after ``u_fetch``'s 778 ps budget and the
       43 ps trunk difference
   * - ``sec_*``
     - 610 ps
     - 466 ps
     - as AXI, 125 ps for the top
   * - ``apb_*``
     - 4 ns of 10
     - 5.97 ns
     - pin to the APB slave at the west end
   * - every port in shift
     - 4 ns of 10
     - 5.97 ns
     -

The inside figure is the period less the outside delay and 35 ps of uncertainty.
For the AXI and security ports the top holds only wire, buffers and the reset
gate between the die pin and the ``u_fetch`` pin, about 26 um across the north strip.
``u_fetch``'s input delay of 778 ps covers the outside 555 ps, the trunk
difference of 43 ps and 180 ps of top wire. Its output leaves ``u_fetch``'s pin
298 ps after the mean edge and must reach the die pin by 521 ps.

Credits
~~~~~~~

Each credit loop must be covered by its credits for the channel to carry one
transfer a cycle.

* ``CHK_CREDITS`` = 4. The crossbar spends a credit in cycle 0 and the check is in
  T1 in cycle 1 and in B0 in cycle 2. Issued there, it frees its place, the
  bank pulses ``chk_credit`` in cycle 3, and the top's counter has the credit back
  for cycle 4. The loop is 4 cycles, so four credits carry one check a cycle with
  nothing to spare.
* ``RSP_CREDITS`` = 8. A check takes its response credit at B0 (cycle 2). The
  response is accepted at the end of T3 (cycle 7), ``rsp_ack`` is high in cycle
  8, the bank registers it at its pin and its credit counter has it back for
  cycle 10. The loop is 8 cycles, so eight credits carry one check a cycle, again
  with nothing to spare. A port that stalls for a cycle costs a bank that cycle of
  throughput.
* ``MISS_CREDITS`` = 2. Fetch-and-commit sends a read address at most every
  second cycle, for the four banks together. A credit is back for use about six
  cycles after the bank spent it, so two credits let one bank offer two misses in
  six cycles, and any two banks together more than the AXI port takes.

The sustained hit workload offers each bank one check a cycle, which gives 400
checks per 100 cycles at most. The limit is 396.

Pending depth
~~~~~~~~~~~~~

``PEND_DEPTH`` moves the bank's size more than anything else, and hit throughput
does not depend on it. It is chosen from 16 to 48 after the first synthesis at
32, as the depth that brings the bank nearest 23,000 cells. The flow's flat
synthesis with its final script gave 22,477 cells at 33 and 23,688 at 34
(macros aside), so ``PEND_DEPTH`` is 33. The floor
of 16 keeps the tracker busy, since four banks of 16 can hold all 64 slots. Each
step of 8 adds 8 x 63 flops to the table, 48 to the miss queue and eight 40-bit
comparators to B2.

Flop counts
~~~~~~~~~~~

At ``PEND_DEPTH`` = 32, counted from the registers of the RTL where it is written
and estimated for the rest. The scan insertion report replaces these figures.

.. list-table::
   :header-rows: 1

   * - group
     - flops
   * - pending table, 32 x 63 (granule 40, fetch state 2, blocked 1, head 9,
       count 10, free bit 1)
     - 2,016
   * - drain list of the blocked entry, pending free list
     - 31
   * - waiter free lists, 2 x (256 bitmap, 8 next index, 1 valid, 9 count)
     - 548
   * - miss queue of pending indices, 32 x 6 and pointers
     - 204
   * - input buffer, 4 x 83
     - 332
   * - B1 and B2 registers (set words, request, lookup results)
     - about 300
   * - response queue, output register, credits, counts per port
     - about 285
   * - drain jobs
     - about 80
   * - pin registers and the rest
     - about 250
   * - bank total
     - about 4,050
   * - fetch-and-commit total (AXI registers 706, miss buffers 635, tracker flops
       455, sequencer 366, fill engine 121)
     - about 2,300
   * - top in ``clk`` (port buffers 660, T1 332, bank response buffers 1,056,
       port registers 280, register file 534, the rest about 50)
     - about 2,900
   * - top in ``pclk`` (APB slave)
     - about 85

Scan chains follow. A bank's 4,050 flops give six chains of about 675 (about
860 at ``PEND_DEPTH`` = 48), fetch-and-commit's 2,300 give four of about 575, and
the top's 2,900 give five ``clk`` chains of about 580 and one ``pclk`` chain of
about 85, all under the limit of 1,000.

Partition sizes and utilization
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Utilization is 56% in both partitions, measured as scan-inserted cell area over
the area left by macros, 2 um halos and keep-outs. The partitions have no
keep-outs beyond the halos. We size each partition as its macros with halos plus
its cell area over 0.56.

The cell area is an estimate until the first synthesis. We assume 0.13 um\ :sup:`2`
per scan-inserted cell. A scan flop (``SDFHx1``) is 0.36 um\ :sup:`2` and the
common gates 0.06 to 0.13 um\ :sup:`2`. With about a fifth of the cells flops
the mean is near 0.13.

.. list-table::
   :header-rows: 1

   * - macro
     - LEF size (um)
     - area (um\ :sup:`2`)
     - with 2 um halo (um\ :sup:`2`)
   * - ``fakeram_256x128``
     - 16.72 x 84.0
     - 1,404.5
     - 20.72 x 88.0 = 1,823.4
   * - ``fakeram_256x64``
     - 16.72 x 42.0
     - 702.2
     - 20.72 x 46.0 = 953.1
   * - ``fakeram7_256x34``
     - 8.93 x 42.0
     - 375.1
     - 12.93 x 46.0 = 594.8
   * - ``fakeram7_64x256``
     - 33.25 x 46.8
     - 1,556.1
     - 37.25 x 50.8 = 1,892.3
   * - ``fakeram7_64x28``
     - 14.63 x 6.0
     - 87.8
     - 18.63 x 10.0 = 186.3

.. list-table::
   :header-rows: 1

   * - partition
     - cells
     - cell area
     - free area at 56%
     - macros with halos
     - total
     - outline (um)
   * - ``ocu_bank``
     - 23,000
     - 2,990
     - 5,339
     - 3,966 (tag, entry, 2 waiters)
     - 9,305
     - 65.6 x 142
   * - ``ocu_fetch``
     - 11,310
     - 1,647
     - 2,938 (56.1%)
     - 3,971 (2 park, tracker), 3,679 inside the core
     - 6,617 (core)
     - 51.57 x 136.33

Areas are in um\ :sup:`2`. The halo boxes touch but do not overlap, and the
macro area with halos is the sum of the boxes. The row height of 142 um follows the
bank's SRAM column (126 um, 138 um with halos) and leaves 4 um. The partitions
take 43,840 um\ :sup:`2` in all, and with 10 um channels they fill 354.0 um of the
385 um width. The row of 345 um between channels would hold 16,330
um\ :sup:`2` of cells at 56%, 20% above the 13,610 um\ :sup:`2` of the banks'
estimate and fetch-and-commit's synthesis, before the die must grow.

Fetch-and-commit was planned at 19,000 cells. Its complete RTL synthesises to
11,310 cells (``make synth-ocu_fetch`` with the better clock gating, run record
Partition outlines from the first synthesis, section Fetch-and-commit after
better clock gating), and its RTL is the same in that run as at the freeze at
``1368c58``. ``PEND_DEPTH`` does not move it, because fetch-and-commit carries
only the pending index, whose 6 bits ``ocu_pkg`` fixes for every depth. Its row
gives the scan-inserted cell area of that run, 0.146 um\ :sup:`2` a cell on
average. Its total counts only the halos inside the core, because the park stack
stands in the core's south-east corner, and the outline adds the core's margins
of 1.08 um (1.33 um at the top). The cells filled 51.2% of the first outline of
51.57 x 142 um, so it gave up 21 rows at the top (see Fetch-and-commit above).

The top's own cells sit in the strips, the channels and the row's ends, about
28,300 um\ :sup:`2` in all. The plan gave them 11,000 cells (1,430
um\ :sup:`2` at the same mean), and run 5 places 16,797 in 2,468.5
um\ :sup:`2` (below). Their densest part is the north strip, where the fetch
buses of banks 0 and 1 pass bank 1 together, 266 wires against about 930 usable
horizontal tracks on M2, M4 and M6 in 20 um.

The plan's size of about 122,000 placed cells is the sum of its estimates,
4 x 23,000 for the banks, 19,000 for fetch-and-commit and 11,000 for the top.
They count synthesized cells, and the complete design places more. Run 7 of the
run record Run 7: the layout again after three RTL mends (``make signoff`` with
the stage inputs of ``9c16ab0``) places 139,289 standard cells in the hub:
26,832 in each bank, 15,062 in fetch-and-commit and 16,899 in the top itself.
In the same run synthesis gave 22,959, 11,307 and 12,817 cells, 115,960 in the
hub, so the flow places 23,329 more. The placed
counts are those of ``scripts/check_targets.py`` on each level's final
database. They hold every standard cell of the level, tie cells included, and
no taps, row-end cells, fill or decaps. The SRAMs are not counted, and at the
top neither are the partitions' cells.

``make cell-parts-LEVEL`` (``scripts/cell_parts.py``) divides each count by the
part of the flow that placed the cells. We ran it on run 7's final
databases and synthesized netlists, and it left no cell unclassified.

* Synthesis logic is every cell that the synthesized netlist holds under the
  same name, including the flops swapped to scan flops and the cells that
  repair resized. The flow removes 1,657 cells of the synthesized bank, 1,096
  of fetch-and-commit and 1,105 of the top: timing-driven global placement
  removes the synthesis buffers before it buffers the nets itself, and the
  synthesized tie cells are replaced.
* Scan is the buffer of the scan enable pin, the buffers at the scan inputs and
  outputs, and the buffer tree that ``repair_design`` builds on the scan enable
  net (112, 60 and 82 buffers).
* The clock tree holds the tree builder's buffers, delay buffers and dummy
  loads, the balance chains of the gated subtrees, the SRAM clock buffers and,
  at the top, the trunks to the partitions and their pads.
* Hold buffers are those of hold repair (``hold*``) and the ECO's delay cells
  (``eco_hold_*``).
* Other repair is the port buffers, the buffers that timing-driven global
  placement keeps from its repair passes (``place*``), the other buffers of
  ``repair_design`` and those of setup repair (``rebuffer*``).
* Tie cells come from the floorplan's tie repair, which gives every tied pin a
  tie cell of its own.

.. list-table::
   :header-rows: 1

   * - level
     - synthesized
     - synthesis logic
     - scan
     - clock tree
     - hold buffers
     - other repair
     - tie cells
     - total
   * - ``ocu_bank``
     - 22,959
     - 21,302
     - 125
     - 1,444
     - 2,717
     - 1,234
     - 10
     - 26,832
   * - ``ocu_fetch``
     - 11,307
     - 10,211
     - 69
     - 547
     - 1,816
     - 2,315
     - 104
     - 15,062
   * - ``ocu_hub``, own cells
     - 12,817
     - 11,712
     - 95
     - 753
     - 2,007
     - 2,287
     - 45
     - 16,899
   * - hub, with four banks
     - 115,960
     - 107,131
     - 664
     - 7,076
     - 14,691
     - 9,538
     - 189
     - 139,289

In the hub as a whole, hold buffers are the largest of the flow's additions.
The top's 2,007 include eleven that hold repair placed inside the response
buffer of port 2 (``g_rsp[2].u_buffer/hold*``). ``scripts/check_targets.py`` and
``make flat-timing`` count them since ``5ca3633``; before, they matched names
from the top of the hierarchy and left such cells out.

Corrected to what the complete design places, the plan reads about 27,000
cells for each bank, 15,000 for fetch-and-commit and 17,000 for the top,
about 140,000 in the hub.

The top places 5,899 cells more than its planned 11,000. Its synthesis logic
accounts for 712 of them (12,817 synthesized, less 1,105 removed). The rest are
cells that the flow adds after synthesis: 2,007 hold buffers, 2,287 other
repair cells (1,362 port buffers, 893 buffers kept from global placement and
32 of ``repair_design``), 753 in the clock tree, 95 for scan and 45 tie cells.

Outlines at RTL freeze
~~~~~~~~~~~~~~~~~~~~~~

The RTL was frozen at commit ``1368c58``. A later change to ``rtl/`` needs a
reason from a report, a review or a failing test, and its commit names that
reason. The changes since then (the resets at the top, the bank's admission
rule) moved the synthesized bank by 32 cells and leave the outlines as they
are. The outlines below follow from 56% utilization in both
partitions at that RTL (``scripts/check_floorplan.py`` on the placed databases)
and are fixed with it.

.. list-table::
   :header-rows: 1

   * - level
     - outline (um)
     - derivation
   * - ``ocu_bank``
     - 71.604 x 142
     - 3,382 um\ :sup:`2` of scan-inserted cells over 6,041 um\ :sup:`2` left by
       the four SRAMs and their halos (56.0%), in the row height of 142 um
   * - ``ocu_fetch``
     - 51.57 x 136.33
     - 1,647 um\ :sup:`2` over 2,938 um\ :sup:`2` (56.1%)
   * - ``ocu_hub``
     - 384.048 x 192
     - a south strip of 29.952 um, the row of 142 um and a north strip of
       20.048 um, and twice that height in width (2.0:1), which holds the
       row of 362.4 um and about 11 um at each end. The channels are 4.1 um
       between banks and 8.0 to 8.1 um beside fetch-and-commit, whose side
       edges take the bank buses

The die area of the top is therefore 73,737 um\ :sup:`2`.

Hold buffers
~~~~~~~~~~~~

Hold buffers stay under 10% of cell area at each level. The SRAM inputs need the
most. Five ``HB1xp67`` (0.058 um\ :sup:`2`) on each SRAM input give about
164 um\ :sup:`2` for fetch-and-commit's 564 inputs, 6.6% of its estimated cell
area, and about 87 um\ :sup:`2` for a bank's 300, 2.9%. Fetch-and-commit is the
tighter one, which is one reason its SRAM clock pins share the register tree.

Protocol models
---------------

Two Murphi models (rumur) check the protocol before the bank and fetch RTL is
final. ``make model`` runs them outside CI.

* The message model covers banks, fetch-and-commit, memory and the security
  controller at the smallest size at which requests collide. A message that a
  state does not expect is an error.
* The pipeline model covers one bank cycle by cycle with its pending table, one
  cache set, the waiter lists, fill read-modify-writes and block operations, with
  only the stalls and bypasses stated here.

Both check ownership (no check is answered with an entry older than a committed
change), order and deadlock. Their results, the decisions their writers took, and
what a cut-down model leaves out are recorded here once they have run.
