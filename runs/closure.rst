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
