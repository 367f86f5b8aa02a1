Closure of the partitions and the clock across the hierarchy
=============================================================

The clean ``make signoff`` of ``0dd324b`` (``clean_rebuild.rst``) left the bank
48.5 ps and fetch-and-commit 126.1 ps short of setup once routed, although both
had met it at global route, and the skew across the hierarchy at 134.1 ps. We
went after the causes in this order: the bank's miss-queue select, the fetch
tracker's place and straps, the estimate at global route, and the clock trees.
Unless a line names another run, the figures are from ``make signoff`` on a
clean checkout of ``741ccfa`` (pulled to ``2d00340`` for the sign-off steps,
which changed no stage input), built with the pinned thread counts (bank and
fetch-and-commit 7, the top 13).

Bank miss queue
---------------

The worst bank path ran from an unnamed flop to ``miss_gn[15]``. Its cone shows
what it is: Yosys merged the miss queue's read into a memory read port and
re-created ``read_slot`` as an address register, so the path was
``read_slot`` through ``queue[read_slot]`` (33 entries of 6 bits) and then
through ``entry_gn[issue_pend]`` (33 entries of 40 bits) to ``miss_gn``, two
cascaded 33-way selects in one cycle. Placement repair split the first
select's fan-out (186 leaves) into the two 85-load nets that routing slowed.

``ocu_bank_miss.sv`` now keeps the queue's head in a register,
``head_pend``, equal to ``queue[read_slot]`` whenever the queue holds an entry.
It loads ``queue[step(read_slot)]`` (or the entry pushed into that slot in the
same cycle) on an issue, and the pushed entry when the queue was empty. The
granule read therefore starts from a flop. ``signoff run --only
lock,design,bench,coverage,mutants`` passed on the change, with coverage at
100% of lines and branches and the mutants as before.

Setup margin and SLVT
---------------------

Setup repair after the tree and at global route now works to a 50 ps margin,
the gap measured on the bank's worst path in the clean run of ``0dd324b``, and
it may take SLVT logic cells (flops, clock gates and the tree stay LVT). The
same commit pins each level's thread count.

.. list-table::
   :header-rows: 1

   * - ``ocu_bank``
     - ``0dd324b``
     - ``741ccfa``
   * - setup at global route (flow)
     - +1.5 ps
     - +50.1 ps
   * - setup, sign-off, SS
     - -48.5 ps, 25 endpoints
     - +31.2 ps
   * - hold, sign-off, FF
     - +5.4 ps
     - +5.5 ps
   * - pins over the slew limit
     - 8
     - 0
   * - hold buffers
     - 6.70%
     - 7.16%
   * - SLVT share
     - 0%
     - 10.8%
   * - first-pass routing violations, detailed routing time
     - 8,630, 1 h 56 min at 9 threads
     - 8,178, 1 h 05 min at 7 threads
   * - verdict
     - ``SIGNOFF OPEN``, 24 passed
     - ``SIGNOFF FAIL``, 25 passed, failed only on the two pending rows that
       it met (removed in ``2d00340``)

Global route against routed
---------------------------

``make correlation-LEVEL`` times the same endpoints at global route (the flow's
estimate on the route guides) and on the routed database (the flow's own
extraction, which gave the same worst slack as sign-off for the bank). The bank
of the clean run of ``741ccfa``, 456 endpoints among the worst 500 of both::

   routed less global route: mean +3.9 ps, median +6.9 ps, worst -28.8 ps, best +36.0 ps
   worst slack: global route +50.1 ps, routed +31.2 ps

   global route   routed     gap  endpoint (worst routed first)
           53.1     31.2   -21.9  _40739_/ENA
           50.1     40.4    -9.7  u_pending.entry_fetch[32][0]$_DFFE_PP_/D

The bank of ``16a563f`` (the same flow before the clock balance) gave a mean
gap of -2.5 ps and a worst of -23.9 ps, with the worst routed endpoint going
from +50.4 to +33.6 ps. The largest losses are now on clock-gate enables
(``ENA``), whose clock arrives through the gate's own routed clock wire, not on
long data nets. The estimate is not corrected; the 50 ps margin stays, which
covers the worst measured gap of 28.8 ps.

Clock balance inside each level
-------------------------------

The tree builder balances the clock gates' inputs apart from the register
tree. In the bank the gated subtrees arrived from 273 to 348 ps at SS after the
tree, the ungated registers near 318 ps, and the spread was 74.9 ps.
``flow/clock_balance.tcl`` groups the sinks by clock gate or ungated leaf
buffer (an SRAM's own buffer is a group) and puts a chain of ``BUFx2`` at each
group's clock input, so that its mean comes within 8 ps of the latest group's.
The chains are sized from an assumed 15 ps a buffer and corrected twice from
the measured delay (about 20 ps). The top runs it on its own flops before the
trunk is built.

.. list-table::
   :header-rows: 1

   * - after the tree, SS, placement parasitics
     - before
     - after
   * - ``ocu_bank`` sinks
     - 273.0 to 347.8 ps, 74.9 ps
     - 330.5 to 361.5 ps, 31.1 ps, 341 buffers
   * - ``ocu_fetch`` sinks
     - 271.8 to 311.8 ps, 40.0 ps
     - 297.3 to 323.1 ps, 25.8 ps, 147 buffers
   * - hold buffers after the tree, bank and fetch
     - 6.20% and 6.81%
     - 7.07% and 7.75%

At global route the bank's sinks spread 33.0 ps and fetch-and-commit's 39.0 ps,
and the routed bank 38.7 ps (the flow's extraction, 40.5 ps of it at the pin).
The chains hold the group means apart from the estimate of the gates' own
clock wires, and a tolerance of 8 ps either side leaves up to 16 ps between
groups, so the 30 ps budget of each partition's tree is not yet held once
routed.

Fetch-and-commit
----------------

The worst fetch path in the clean run of ``0dd324b`` went from the tracker's
read data (the word index) to ``fill_entry``. The index selects one entry from
the whole pin column of both park SRAMs in the send stage, and the tracker
stood at the top of the stack against the east core edge, so the select
travelled 60 to 90 um. The tracker now stands between the park SRAMs on the
stack's west edge, at the middle of the column, and the rows closed in east of
it are removed (``flow/ocu_fetch/tapcell_post.tcl``). The 1.8 um straps stay
over the tracker alone, whose supply pin had the 1.82% drop; the park SRAMs
have 5.4 um straps again. No pipeline stage was added.

.. list-table::
   :header-rows: 1

   * - ``ocu_fetch``
     - ``0dd324b``
     - ``741ccfa``
   * - setup at global route (flow)
     - +2.1 ps
     - +51.1 ps
   * - setup, sign-off, SS
     - -126.1 ps, 20 endpoints
     - +37.9 ps
   * - hold, sign-off, FF
     - +7.2 ps
     - +6.3 ps
   * - IR drop (1% allowed)
     - 1.82% at 5.4 um, passing at 1.8 um over all SRAMs
     - 0.95%
   * - pins over the slew limit
     - 0
     - 10 at SS (worst 0.3371 ns), 17 at FF
   * - hold buffers, SLVT share
     - 7.93%, 0%
     - 8.45%, 10.2%
   * - detailed routing
     - 1 M3 violation, 20 passes
     - 60 violations after 20 passes (1 h 58 min at 7 threads, 11,517 at
       the first pass); sign-off: 9 shorts, 8 DRC markers
   * - verdict
     - ``SIGNOFF FAIL``, 22 passed
     - ``SIGNOFF FAIL``, 24 passed (routing; DRC, LVS and slew open)

Routing did not converge. Of the 60 violations left, 55 lie in the
north-east corner (x 40 to 50 um, y 120 to 136 um), where the ports of banks 2
and 3 at the north end of the east edge meet the east end of the north edge's
AXI and security pins, the spot of the stuck M3 violation of the earlier run.
The strip beside the stack is no longer where routing stalls. A trial with the
tracker on top of the stack at its west edge, from ``2d00340``, needed extra
global-routing iterations to remove overflow and dropped the clock nets'
non-default rule for congestion; it was stopped at global route, so the
tracker stays in the middle. The next step is to spread the east bank ports
and the north pins away from that corner and to continue routing in the ECO
stage, which is being written and is not in this run. The slew pins come from
the same routing; their repair needs that stage too.

The top
-------

The top was built on these partitions with the current RTL (the ``STATUS``
idle fix included). Its own flops were balanced as the partitions' (155
buffers, 124 groups), the trunk padded fetch-and-commit by two buffers and two
banks by one, and detailed routing took 23 min at 13 threads from 6,315
violations to none.

.. list-table::
   :header-rows: 1

   * - ``ocu_hub``
     - clean run of ``0dd324b`` (old RTL)
     - ``741ccfa``
   * - setup, sign-off, SS
     - +145.8 ps
     - +32.0 ps
   * - hold, sign-off
     - +0.8 ps
     - -1.4 ps at SS on one input port path
       (``l2s0_req_data[12]`` to ``g_req[0].u_port/target_q[3]``)
   * - pins over the slew limit
     - 2
     - 0
   * - hold buffers
     - 7.82%
     - 8.89%
   * - IR drop in the top grid (2% allowed)
     - passed
     - 1.02%
   * - verdict
     - ``SIGNOFF FAIL``, 26 passed
     - ``SIGNOFF FAIL``, 26 passed (slack, levels)

Flat timing
-----------

``make flat-timing`` failed in the run itself: the partitions now hold SLVT
cells, the script read the top's libraries only, and the link of the flat
netlist failed (``FLAT-ERROR link of ocu_hub failed``). With every level's
libraries (``f7da4bf``) it was run again by hand on the same build:

.. list-table::
   :header-rows: 1

   * - figure
     - clean run of ``0dd324b``
     - ``741ccfa``
   * - setup func SS, shift SS
     - -117.6 ps (96 endpoints), +923.3 ps
     - +27.0 ps, +891.8 ps
   * - hold func FF, shift FF
     - +5.4 ps, +5.4 ps
     - +4.8 ps, +4.8 ps
   * - insertion, late derate (at most 595 ps)
     - 519.7 ps
     - 529.1 ps
   * - skew, derated (at most 100 ps)
     - 134.1 ps
     - 118.1 ps
   * - midway arrivals, M
     - not measured
     - 434.7 to 493.8 ps, M 471.6 ps
   * - partition tree spread (at most 30 ps)
     - 52 to 67 ps (first pass)
     - 34.0 ps per bank copy, 48.2 ps in fetch-and-commit
   * - copy means against M (within 10 ps)
     - not measured
     - banks -0.4 to +4.0 ps, fetch-and-commit -18.9 ps
   * - top flop mean against M (within 10 ps)
     - not measured
     - -3.7 ps (448.0 to 481.9 ps)

The balance held inside the banks within 4 ps of its placement figure, but the
fetch tree spread from 25.8 ps after the tree to 48.2 ps routed, with its
earliest sink (``axi_araddr[21]``) in the congested north-east corner, and the
trunk padded fetch-and-commit to the 255.7 ps that its view holds, under what
its routed tree gives. Skew fell from 134.1 to 118.1 ps and stays open. The
budget's rules name what is left: the fetch tree and its place in the trunk.

Own checks of the run
---------------------

Scan shift passes at every level (bank 9 of 9, fetch 7 of 7, top 37 of 37),
the four-state reset check passes, check_targets passes at every level, and
the top's floorplan rules pass 20 of 20. check_floorplan failed fetch-and-commit's
macro orientation in the run: the rule took the nearer core edge, which the
tracker's new place defeats. The rule now takes the side with rows
(``58a9322``); on the same placed databases the bank and fetch-and-commit pass
15 of 15, and a copy with the tracker flipped to MY fails. ``make handoff``
collected 30 files of 3 levels with its manifest. The top's timing from the
partition views was not compared with flat timing in this session.

Release bars on the bank
------------------------

``signoff run signoff/ocu_bank.toml --release`` on the release build, from
``b79e5e0`` (whose ``runs/signoff.csv`` holds the release figures), passed::

   SIGNOFF PASS ocu_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

A first attempt from ``d0b1b09`` failed only its record check, because that
checkout's ``runs/signoff.csv`` still held the figures of ``0dd324b``. The
other levels were not run with the release bars, since checks fail at both.
