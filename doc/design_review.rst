Design review
=============

The plan was reviewed against the requirements before design work began, by
reviewers who had no part in it, and read a second time once it had been fixed.
Each row below is a fault shown with a concrete failing case. R1 to R11 come from
the first review and S1 to S6 from the second reading. The fixes are in the
Ownership check hub specification and in Partition boundaries. Testbench runs are
named by their ``+test`` argument and are defined in the verification plan;
every one of them passes on the RTL. "Planned" means that the run has not been
made yet.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - R1
     - A fill of set s reads it in B0 and writes it two cycles later. A check to
       the same granule enters B0 in between, reads the old set, misses, and joins
       the list after the drain has taken its head. It is never answered and its
       waiter leaks.
     - high
     - No operation on a set enters B0 while a read-modify-write of that set lies
       between its read and its write. The drain takes the list when the fill
       leaves B2, so every later check hits.
     - ``+test=races`` (fill racing checks to one granule and set), pipeline
       model
   * - R2
     - A bank with every pending entry fetching, or one waiter SRAM full while the
       drain reads the other, receives one more miss. B2 can only join or allocate
       and cannot stall, so the check is dropped or an entry is overwritten.
     - high
     - Admission holds a check in B0 unless the free pending entries and the free
       waiters of each SRAM exceed the checks in flight, or, with the drain
       holding no list and no fill or install in B1, the free waiters of both
       SRAMs together do. A join writes the SRAM that the drain does not read. A per-bank miss queue holds entries while the
       tracker is full.
     - ``+test=capacity`` (every pending entry of every bank in use, 512 waiters
       on one granule, full tracker)
   * - R3
     - A drain of several waiters runs while hits reach B3 every cycle. Drain
       responses hold no credit, so the response queue overflows, or the drain
       starves and its fill holds tracker and park rows until all fetches stop.
     - high
     - The drain takes a response credit for each waiter, with priority over
       admission.
     - ``+test=drain`` (drain under the sustained hit workload)
   * - R4
     - A miss to G is fetching when a write-and-commit blocks G. The old fill
       returns, installs the old entry and frees the pending entry, which ends the
       block. A later miss fetches again, and that read can return the old entry
       after the acknowledgment, so the old owner is still allowed.
     - high
     - A blocked bit apart from the fetch state. A fill of a blocked entry writes
       nothing to the cache, answers only the drain list and leaves the entry
       blocked. A miss to a blocked granule always joins. A tag is never held in
       two ways.
     - ``+test=changes`` (command meeting a fetch of its own granule), message
       model
   * - R5
     - A block of G2 and a fill of G1 in the same set overlap their
       read-modify-writes. The fill writes back the set that it read, with G2
       still valid, so the old entry returns after the change.
     - high
     - The set rule of R1 covers all read-modify-writes.
     - ``+test=races`` (block and fill of one set in adjacent cycles), pipeline
       model
   * - R6
     - ``rst_n`` alone asserts with reads outstanding. After reset a read reuses
       ID 0, and the old return for ID 0 fills the wrong granule. A ready released
       one cycle before the partition's piped reset ends takes a command that is
       lost.
     - high
     - ``rst_n`` is the AXI interface's reset, so no transaction outlives it.
       Every ready and valid comes from a register reset with the logic behind it.
     - ``+test=reset_hub``, ``+test=reset_apb`` (each reset alone in
       mid-traffic, an access in the first cycle after it)
   * - R7
     - A table read returns SLVERR and its data is cached as an entry. A table
       write returns SLVERR after the block has invalidated G, and its waiters are
       never answered.
     - high
     - A read error answers the waiters with a fault and caches nothing. A write
       error releases the block, so a fresh table read answers the waiters, and the
       acknowledgment reports the error.
     - ``+test=errors`` (read and write error responses)
   * - R8
     - Software clears enable, moves ``TABLE_BASE`` and enables again. Entries
       cached from the old table stay in use, and a base written in two halves
       while enabled makes misses fetch unrelated memory.
     - medium
     - ``TABLE_BASE`` and ``TABLE_LIMIT`` refuse writes while enabled or while
       fetch-and-commit is busy. Setting enable clears all sets.
     - ``+test=config`` (reconfiguration with traffic)
   * - R9
     - A clock budget of 180 plus or minus 20 ps in the partitions and 200 plus or
       minus 15 ps at the top gives 105 ps of skew with 5% derates, over 100, and
       180 ps is below what a tree of this size gives.
     - high
     - Partition 250 plus or minus 15 ps, top 230 plus or minus 10 ps, re-based at
       the first trial tree.
     - clock latency and skew script on the flat timing run (planned)
   * - R10
     - The partition row of a 350 by 175 um die holds 41,850 um\ :sup:`2`, and the
       partitions need about 45,000 um\ :sup:`2` at 56% with bitmap free lists and
       2 um halos (52,000 with index free lists).
     - high
     - Free lists are bitmaps, halos 2 um, first outline 385 by 192 um, fixed at
       RTL freeze. The specification derives 45,600 um\ :sup:`2` against
       48,990 in the row.
     - ``scripts/check_floorplan.py`` on each placed partition (runs, Partition
       outlines from the first synthesis)
   * - R11
     - 862 AXI and security pins on about 60 um of edge need more M5 tracks than
       exist, and a 10 um north channel must also carry two banks' fetch buses,
       477 wires against about 467 usable horizontal tracks.
     - high
     - A 20 um north strip, a top region and not a channel between partitions.
       Partition pins on M3 and M5, die pins on M5 and M7, two tracks each.
     - global route of the top without overflow (planned)
   * - S1
     - A block is acknowledged once the waiters of its drain point are answered.
       A response carrying the old entry, for a check before the block, still
       waits in the bank or the top behind a port whose ``rsp_ready`` is low. The
       table write, the install and the acknowledgment go ahead, and the requester
       takes an allow for the old owner after the change is complete.
     - high
     - The block is acknowledged only after every response that the bank produced
       before it, queued or in a running drain, has been taken at its requester
       port, counted per port through ``rsp_ack``.
     - ``+test=changes`` (an old allow held at a stalled port for every bank and
       port pair), message model (``messages_no_response_fence``)
   * - S2
     - The drain point is a waiter index in the list. The blocked fill answers and
       frees that waiter, and the next join to the same granule reuses its index.
       The install's drain then meets the drain point at the head, stops at once,
       and the waiters behind it are never answered, or it loops when it stops
       only after the mark.
     - high
     - At a block the list moves to a separate drain list and later joins start an
       empty one. Lists are bounded by a count, not by an end mark, so a reused
       index can neither loop nor join another list.
     - ``+test=changes`` (a freed waiter index reused by a join to the blocked
       granule), pipeline model (``pipeline_no_drain_list``)
   * - S3
     - The SRAMs make one access a cycle. The plan bars only operations on the same
       set while a read-modify-write is in flight, so a check to another set
       enters B0 in the cycle in which a fill writes back in B2. The read or the
       write is lost.
     - high
     - No operation enters B0 in the cycle of a read-modify-write's write, and none
       on the same set between its read and its write.
     - ``+test=races`` (a check to another set with the same tag in the cycle of
       a write-back), pipeline model (``pipeline_no_write_reservation``)
   * - S4
     - Software clears enable and sets it again at once while misses are fetching.
       The clearing walk rebuilds the free lists while waiters are still linked
       and a fill is on its way. A join reuses a linked waiter, two lists cross,
       and checks are never answered.
     - high
     - Enable from 0 to 1 is taken only when the whole hub has been idle for eight
       cycles, else ``pslverr``. The walk runs only then and after reset. While
       disabled, accepted work finishes and nothing new is taken.
     - ``+test=config`` (enable refused while busy, enable clears the cache)
   * - S5
     - The controller sends write-and-commit to hub A and commit-only to hub B
       together. Hub B installs the new entry, evicts it, misses and reads the old
       line before A's write lands, and then allows the old owner after its
       acknowledgment. If A's write fails, B holds an entry that the table does
       not.
     - high
     - Commit-only is sent only after the writing hub's acknowledgment with status
       ok, and a change is complete when every hub has acknowledged. The rule is
       stated for the security controller in Ownership check hub interface.
     - ``+test=changes`` for the hub's own sequence. The order across
       hubs is the controller's and is checked at chip level.
   * - S6
     - ``rst_n`` asserts asynchronously straight into synchronous reset inputs.
       When it falls near a clock edge some registers take it in that cycle and
       others do not, a credit counter is reset while its sender still sends, and
       the reset's arrival at thousands of D inputs cannot be timed.
     - high
     - Resets used at D inputs are synchronised on both assertion and release
       (``rst_sync_n``). Only the gating of port readys and valids uses the
       immediately asserting ``rst_gate_n``.
     - ``+test=reset_apb`` (``presetn`` alone in mid-access), ``+test=reset_hub``;
       the ``crossings`` check of sign-off (planned)

The review also checked, without finding a failing case, the stage delays at SS (B1
about 680 ps, B2 about 950 ps of 1,111), the crossbar round trip (about 850 ps),
``rsp_ready`` against its 0.5 ns budget when it gates only the final pop, hold into
SRAM pins at FF, and the IR split of 1% and 2%.

Implementation review
---------------------

The hub was reviewed again once every level had signed off in run 5 of the
run record Closure, third pass. Each row is a weakness in how the work was
judged or derived, with the run or test that now covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - finding
     - severity
     - fix or reason for none
     - covered by
   * - I1
     - The clock budget took the derates as 0.1 (M - C). Run 5 measured the
       late arrival at 1.072 and the early at 0.935 times the midway arrival,
       so they took about 60 ps of the 100 ps skew limit, not the 44 ps that
       the formula gave, and the window that the budget allowed could not meet
       the limit.
     - high
     - The budget uses the measured k = 0.137 and caps M - C at 400 ps, with
       290 ps for each partition tree's mean and the rest for the trunk. The
       trunk now shares a stem and reaches the far banks in two buffers.
     - ``make flat-timing`` (uncommon insertion, partition tree and trunk
       branch items) and its bad inputs ``uncommon_insertion``,
       ``partition_tree``, ``trunk_branch``; tree-stage and ECO trials of runs/closure_4.rst; ``make flat-timing`` in run 7: M - C 408.9 ps, skew 103.6 ps, still misses (C at the hub root, since the latest sink is a top flop; I9)
   * - I2
     - ``make flat-timing`` judged setup only at SS and hold only at FF, while
       the acceptance asks both at both corners. Hold at SS and setup at FF
       were computed in its sessions and judged by nothing.
     - medium
     - Setup and hold are judged at SS and at FF in func and shift (eight
       items). On run 5 they read hold +13.7 ps at SS and setup +271.5 ps at
       FF.
     - ``make flat-timing-test`` (bad inputs ``hold_ss``, ``setup_ff``,
       ``no_setup_ff``, ``unparsed_setup_ff``); ``make flat-timing`` on run 5
   * - I3
     - The ECO took the clock nets' rule off for its route, and two setup
       repair nets then ran beside fetch-and-commit's clock root at default
       spacing. Every sink moved 7.4 to 16.2 ps later, which widened its tree
       from 44 to 52 ps.
     - medium
     - In the partitions the ECO puts blockages one spacing beside the rule's
       wires on M4 and above while it routes and sizes drivers to 5% under the
       slew limit. At every level it repairs slew and then hold once more after
       routing and logs every clock sink's arrival before and after. The top
       keeps run 5's ECO settings, without the blockages, until a trial shows
       what they do there.
     - ECO trials on run 5's fetch-and-commit and bank (runs/closure_4.rst, the ECO's ``clock_sinks`` report); run 6: the bank's sinks moved -4.1 to +2.6 ps and fetch-and-commit's -4.0 to +4.8 ps
   * - I4
     - Flat timing counted only ``hold*`` instances as hold buffers, so the
       ECO's ``eco_hold_*`` delay cells and the top's hold buffers inside kept
       modules (``g_rsp[2].u_buffer/hold*``) were left out of the share.
     - low
     - Both scripts read the name after the module path and count both kinds.
       Run 5 then reads 8.67% in fetch-and-commit (8.60% before) and 2,125
       hold buffers at the top (2,117 before).
     - ``make flat-timing-test`` (``no_eco_hold_count``), ``make
       check-targets-LEVEL``
   * - I5
     - The plan sized the hub at about 122,000 placed cells from synthesized
       counts. Run 5 places 139,760, and the top 16,797 against its 11,000.
     - low
     - The specification gives each level's placed count by part and the
       planned figures as the complete design places them. Nothing was padded
       or cut.
     - ``make cell-parts-LEVEL`` (``scripts/cell_parts.py``) on run 5
   * - I6
     - The partition views, as ``write_timing_model`` writes them, gave their
       input pins no slew limit. The top's repair and sign-off therefore
       judged no slew at a partition's inputs, and in run 6 the register
       nets from ``u_regs`` reached the banks' pins at up to 568 ps at SS
       (320 allowed at the cells behind them). The ECO's slew round, which
       sets the limit on the whole design, counted them and was not taken.
     - high
     - Each view's input pins carry the strictest ``default_max_transition``
       of the corner's cell libraries (``flow/views.tcl``), so the top's
       repair buffers those nets from placement on.
     - Trial placement of run 6's top with the new views (runs/closure_6.rst:
       0 partition inputs over the limit against 74); the rebuilt top of
       run 6: ECO taken with 0 slew pins, ``SIGNOFF PASS``
   * - I7
     - The top's tree stage named a trunk or flops' pad by the count of pads,
       which a pad taken out and put back could leave to an older pad; the
       next pad then got no net, and the stage stopped on a NULL handle in
       run 6, the first run in which the balance went that way.
     - medium
     - Each pad takes the next free index, and the tree builder's helpers stop
       with the name that they could not create.
     - The top's tree stage of run 6 rebuilt with ``19a6fda`` (seven pads on
       the flops' tree, no stop)
   * - I8
     - Each partition's tree has two subtrees under its clock pin, the main
       one and one behind the tree builder's delay buffers. The balance
       measures them on the M5 estimate, where the bank's sit 6.6 ps apart
       on the median; routed, the delay-buffer subtree runs 10.3 ps earlier
       in the bank and 6.2 ps in fetch-and-commit, and across the hub the
       subtrees span 41 ps (bank) and 49 ps (fetch-and-commit). With run 6's
       partitions, no change at the top alone gives a skew under 101.2 ps.
     - high
     - Partly fixed: the ECO stage balances the subtrees on the extracted
       wires (``flow/eco.tcl``, CLOCK SUBTREES), by weaker sizes of the
       buffers at the early subtree's root. On a copy of run 6's routed bank
       the delay-buffer subtree came 7.0 ps later and the sinks' range
       narrowed from 38.7 to 32.8 ps, and sign-off passed. On
       fetch-and-commit the first trial was not taken (I12); sized only ahead
       of the root chain's last buffer, its range narrowed from 44.1 to
       39.5 ps and sign-off passed. It is on for both. Assembled with the top
       rebuilt, the hub's skew came to 100.1 ps, and to 97.9 ps with the
       top's trunk trimmed in its ECO. In run 7's ``make signoff`` the banks'
       sinks span 33.9 to 34.0 ps and fetch-and-commit's 53.4 ps across the
       hub (39.5 ps from its own port), and the skew is 103.6 ps, set now by
       the top's own tree (I9); it stays open (signoff/pending).
     - ``make flat-timing`` (``clock_sinks.csv``), ``scripts/clock_floor.py``
       and ``make clock-subtrees-LEVEL`` on run 6 (runs/closure_7.rst);
       ``make eco-ocu_bank`` and ``-ocu_fetch`` and ``signoff run`` of the
       bank on copies of run 6 (runs/closure_8.rst); ``make signoff`` in
       run 7 (runs/closure_9.rst)
   * - I9
     - The top's own tree parts once routed: its gated groups sit within
       about 2 ps each, but ``g_rsp[1].u_buffer``'s at 423 to 425 ps and
       ``g_rsp[3].u_buffer``'s at 459 to 463 ps (33.3 ps across the top's
       sinks at its tree stage, 44.4 ps routed), and the latest sink of the
       skew is in ``g_rsp[3]``.
     - high
     - Open. ``scripts/clock_floor.py --groups`` on run 6 finds that with
       the partition subtrees and trunk branches moved, the top's groups
       need no move when only delays are allowed (97.0 ps); a balance of the
       top's groups on its routed wires is not written. In run 7 the top's
       flops span 418.5 to 463.3 ps and the latest sink of the skew is in
       ``g_rsp[2]``; the top's flops branch at the hub root, so the shared
       pin falls back from the trunk stem and M - C reads 408.9 ps.
     - ``scripts/clock_floor.py --groups`` on run 6's listing
       (runs/clock_prediction_run6.txt, runs/closure_8.rst); ``make
       flat-timing`` in run 7 (runs/closure_9.rst)
   * - I10
     - Fetch-and-commit's detailed route takes 3 h 55 min at 7 threads on
       this machine (1 h 39 min on another): from its fourth pass on the
       violations lie in one 25 um square by the upper SRAM's west face, and
       the router works there on one or two threads. Its ECO's route starts
       at 2,059 to 3,698 violations in the same place. Run 7 repeated run
       6's route pass for pass in 4 h 59 min with other work beside it.
     - medium
     - Open: a wider channel west of the SRAM column (a wider block, and so
       a new top floorplan), judged by the global route's congestion in that
       square.
     - run 6's ``5_2_route.log`` and the router's reports of passes 5, 10,
       15 and 20 (runs/closure_8.rst)
   * - I11
     - Run 6, the release run of 1.1, took in two later commits part-way
       and rebuilt its top from the floorplan; a clean ``make signoff`` of
       the release commit on another machine repeated the partitions to the
       digit and the top within 0.3 ps of setup (wire length 262,564 um
       against 262,580).
     - medium
     - Open. Run 6's top stages all ran at 13 threads and rewrote every
       file that they read; the synthesis netlist is the same. The top's
       synthesis, floorplan and placement rebuilt from run 6's views in a
       clean checkout of ``2c22dc9`` at another path on this machine
       repeated run 6's metrics exactly; the later stages were not rerun.
       A release run is now one ``make signoff`` of one commit, resumed at
       most in the same checkout with the same inputs.
     - runs/closure_8.rst
   * - I12
     - The ECO takes the clock rule off its nets while it routes, and in
       fetch-and-commit's crowded channel the repair's route reached the
       clock's first nets: after the subtree pass, ``clknet_0_clk_regs``
       gained 3.4 fF (24%) and ``clknet_0_clk`` 1.0 fF, and the sinks came
       1.3 to 16.2 ps later, most where the pass had left a weaker driver.
     - medium
     - The pass sizes only the buffers ahead of the chain's last one, on
       short nets. In the second trial the route still moved the sinks 1.0
       to 10.4 ps, and the ECO was taken (range 44.1 to 39.5 ps). Keeping the
       router off the clock's first nets is not written.
     - ``make eco-ocu_fetch`` on a copy of run 6 (runs/closure_8.rst)
