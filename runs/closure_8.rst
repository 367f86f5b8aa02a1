Closure, eighth pass: the partition subtrees balanced on routed wires
=====================================================================

Release 1.1 (run 6, ``runs/closure_6.rst``) misses the hub's clock budget
only: skew 110.4 ps against 100. The seventh pass (``runs/closure_7.rst``)
found that no change at the top alone gets under 101.2 ps, and that each
partition's delay-buffer subtree runs 6 to 10 ps earlier than its main
subtree once routed, an offset that no estimate at the tree stage reads. This
pass predicts what moves of whole subtrees would give before any stage runs,
adds a balance of the subtrees on the extracted wires to the partitions' ECO
stage, and tries it on copies of run 6's routed partitions.

1. Prediction, before any stage ran
-----------------------------------

``scripts/clock_floor.py --groups`` (new in this pass) reads run 6's per-sink
listing (``clock_sinks.csv`` of ``make flat-timing``) and moves each unit on
its own, only as the layout allows:

* each partition subtree (main, below ``clkbuf_0_clk``; delay-buffer, below
  ``delaybuf_*``) later by a delay at its root inside the partition. The four
  banks are one block, so the bank's subtree move is one figure for all four
  copies; each copy's trunk branch adds a delay of its own;
* each of the top's gated groups (a clock gate and its leaves) and the top's
  ungated tree later by a delay in front of its gate, or, with
  ``--earlier``, earlier by a stronger gate;
* with ``--leaves``, each leaf net of a named partition on its own.

For each floor of early arrival every unit gets the least delay that keeps
its earliest early arrival at the floor or above; the floor with the lowest
skew wins. Pairs in one partition copy are credited down to the copy's pin,
other pairs get the run's common credit (5.4 ps), and late and early
arrivals move by the measured ratios (1.072 and 0.928 of a midway move).
With no move allowed the model gives 110.5 ps (the run: 110.4 ps). The full
output is ``runs/clock_prediction_run6.txt``.

.. list-table::
   :header-rows: 1

   * - moves allowed
     - skew
     - bound by (late against early)
     - midway window, M, M - C
   * - subtrees and top groups, later only (up to 30 ps)
     - 97.0 ps
     - fetch-and-commit's main subtree against bank 0's main subtree
     - 421.2 to 463.2 ps, M 441.5 ps, M - C 410.4 ps
   * - as above, top groups also up to 5 ps earlier
     - 96.5 ps
     - bank 1's main subtree against bank 0's delay-buffer subtree
     - 418.8 to 459.7 ps, M 439.8 ps, M - C 408.7 ps
   * - subtrees and top groups, and each of fetch-and-commit's leaves
     - 94.9 ps
     - bank 1's main subtree against bank 0's main subtree
     - 423.0 to 463.2 ps, M 442.3 ps, M - C 411.2 ps

The first row's moves, in ps of midway arrival: the bank's delay-buffer
subtree +5.0 and fetch-and-commit's +8.1 (inside the partitions); trunk
branches bank 0 +9.2, bank 1 +1.5, bank 2 +1.0, bank 3 +2.9 and
fetch-and-commit +6.7, and the top's ungated tree +2.4 (at the top). None of
the top's gated groups needs to move when only delays are allowed: the
others come up to them. Every row leaves M - C above its 400 ps budget row,
since every move is a delay.

The first row reaches 100 ps with 3.0 ps to spare, the least the plan
allows, and needs no new route of the partitions: the moves are swaps of
cells at subtree roots and trunk pads, which the ECO stage routes alone. The
flat offsets between the subtrees are not those that a partition measures on
its own (below), so the partition's share of the first row is what the
trial has to show.

Why the partitions' subtrees need a move of their own
-----------------------------------------------------

``make clock-subtrees`` and the per-sink listing of run 6 show where each
partition's spread lies once routed (midway at SS):

* **Fetch-and-commit's main subtree is its gated groups.** Its 1,330 sinks
  sit behind 26 clock gates, each group within 1 to 8 ps, the groups' medians
  from 303.6 ps (``_10161_``, 22 sinks in the north strip) to 342.8 ps
  (``_10175_``; ``_10174_``, 126 sinks at the south end, 341.9 ps). Its
  delay-buffer subtree is the ungated register tree, 1,075 sinks from
  298.9 to 338.9 ps on their own: its depth-7 leaves (18, mean 306.7 ps) come
  before its depth-8 leaves (70, mean 317.7 ps), and the earliest lie at both
  ends of the west channel beside the SRAM column and in the north strip.
* **A bank's main subtree** holds about 160 gated groups whose medians run
  from 311.6 to 343.6 ps; its delay-buffer subtree is its ungated register
  tree (863 sinks, 305.1 to 329.4 ps).

So each partition's range is set by two whole subtrees and, inside them, by
groups and leaves. A move at a subtree's root is the one move that shifts
hundreds of sinks alike without a new cell; the groups and leaves need moves
of their own (part 2 of this pass, below, for the subtrees; the groups are
open).

2. The subtrees balanced in the ECO stage
-----------------------------------------

``flow/eco.tcl`` has a new pass, CLOCK SUBTREES, before repair, switched by
``ECO_CLOCK_SUBTREES_<level>`` (``flow/flow.mk``). It finds the buffers that
the partition's clock port drives, collects every register and SRAM clock pin
below each through buffers, inverters and clock gates, and measures them on
the extracted wires (midway at SS). The target is the latest of the
subtrees' earliest sinks. A subtree whose earliest sink comes before it is
slowed as a whole: one buffer of the single-fanout chain at its root at a
time takes a weaker size of its own kind (no wider, so it needs no room), the
swap that brings the subtree's earliest sink nearest the target, while its
latest sink stays within ``ECO_CLOCK_OVER_PS`` (2 ps) of the partition's
latest and no pin goes over the slew limit. The chain's nets alone are routed
again, with the ECO's clearance round the clock wires, and extracted; repair
and hold then judge the new arrivals. The ECO is not taken if the range of
the partition's sinks does not narrow or its latest sink comes more than
4 ps later. Every subtree's earliest, median and latest sink before, after
the pass and after the ECO stand in ``5_2_route_eco_clock_subtrees.txt``,
and every sink's arrival before and after in ``5_2_route_eco_clock_sinks.txt``.

Trial on copies of run 6's routed partitions (stage inputs of ``2c22dc9``
with this pass's ``flow/eco.tcl`` and ``flow/flow.mk``), ``make eco-LEVEL``
at 7 threads each, side by side:

.. list-table::
   :header-rows: 1

   * - 
     - ``ocu_bank``
     - ``ocu_fetch``
   * - subtrees before (earliest / median / latest, ps)
     - delay-buffer 304.9 / 317.2 / 329.3; main 311.2 / 327.7 / 343.6
     - delay-buffer 298.6 / 313.8 / 338.7; main 302.9 / 320.0 / 342.7
   * - swaps
     - ``delaybuf_24_clk`` BUFx12 to BUFx4, ``delaybuf_23_clk`` BUFx12 to BUFx5
     - ``clkbuf_0_clk_regs`` BUFx12 to BUFx8, ``delaybuf_11_clk`` BUFx12 to BUFx4f
   * - after the pass (routed, extracted)
     - delay-buffer 311.9 / 324.3 / 336.2; main 311.3 / 327.7 / 343.8
     - delay-buffer 305.0 / 320.2 / 345.4; main 302.8 / 320.0 / 342.7
   * - after the whole ECO
     - delay-buffer 311.9 / 324.3 / 336.3; main 311.2 / 328.0 / 344.0
     - delay-buffer 311.0 / 326.2 / 350.9; main 305.4 / 322.7 / 345.9
   * - range of the partition's sinks
     - 304.9 to 343.6 ps (38.7) before, 311.2 to 344.0 ps (32.8) after
     - 298.6 to 342.7 ps (44.1) before, 305.4 to 350.9 ps (45.5) after
   * - ECO result
     - taken: setup +31.2 to +45.3 ps, hold +5.5 to +6.6 ps (FF), 0 slew
       pins, 1 cell added and 18 resized, 58 nets routed again, 0 DRC
       violations, 48 min
     - not taken (range wider, latest sink 8.2 ps later): the routed
       database goes on unrepaired (12 slew pins, hold -2.5 ps at FF); the
       ECO's own figures were setup +19.8 ps and hold +6.1 ps; 2 h 7 min
   * - sign-off
     - ``signoff run signoff/ocu_bank.toml --record`` on the trial's
       finished bank: ``SIGNOFF PASS``, 28 passed; setup +45.3 ps, hold
       +6.6 ps, 173,220 um of wire, 23.2 mW
     - not run

In the bank the pass did what the prediction asked and more (the
delay-buffer subtree 7.0 ps later, where the first row of part 1 wanted
5.0 ps in early arrival), and nothing after it moved the clock: the repair's
route left every sink within -0.2 to +0.1 ps of the pass.

In fetch-and-commit the pass met its target (the delay-buffer subtree 6.4 ps
later at its earliest sink), and the repair's route of 99 nets then moved
every sink later: the delay-buffer subtree by 6 ps, the main one by 2.6 ps on
the median. No clock cell changed between the pass and the end (a comparison
of the rejected database with the routed one lists only the two swaps). The
extracted capacitance of the clock's first nets rose instead:
``clknet_0_clk_regs``, which the pass had left on a BUFx8, from 14.55 to
17.98 fF (+24%), and ``clknet_0_clk`` from 4.60 to 5.63 fF. The ECO takes the
clock rule off its nets while it routes, so the router treats them as any
other net; in fetch-and-commit's crowded west channel that route started at
3,698 violations, and its repairs reached the clock's first nets. A weaker
driver on such a net turns the added load into delay. The pass now sizes
only the buffers ahead of the chain's last one, on short nets (in the bank
the swaps were already there, so its result is unchanged).

The pass so restricted ran again on the same copy of fetch-and-commit
(``make eco-ocu_fetch``, 7 threads, beside the top below):

* swaps ``delaybuf_11_clk`` BUFx12 to BUFx5 and ``clkbuf_regs_0_clk`` BUFx12
  to BUFx4; after the pass the delay-buffer subtree read 303.5 / 318.7 /
  343.6 ps and the main one 302.8 / 320.0 / 342.7 ps;
* after the whole ECO 304.6 / 319.8 / 343.6 ps and 304.9 / 322.2 / 344.1 ps:
  the repair's route of 117 nets still moved every sink, 1.0 to 10.4 ps
  (median 2.1), but the range of the sinks narrowed from 298.6 to 342.7 ps
  (44.1) to 304.6 to 344.1 ps (39.5), with the latest 1.4 ps later;
* taken: setup +15.0 to +27.1 ps, hold -2.5 to +4.4 ps at FF (+10.8 ps at
  SS), slew pins 12 to 0, 20 cells added and 27 resized, 123 nets routed
  again, 0 DRC violations; 1 h 31 min.

Run 6's ECO on the same database gave setup +40.8 ps and hold +5.1 ps with a
range of 298.9 to 343.9 ps. ``signoff run signoff/ocu_fetch.toml --record``
on this trial's finished fetch-and-commit: ``SIGNOFF PASS``, 28 passed;
setup +27.1 ps, hold +4.4 ps, 166,120 um of wire, 18.5 mW. With that and the
flat figures below, ``ECO_CLOCK_SUBTREES_ocu_fetch`` is 1.

3. The hub with the balanced partitions
---------------------------------------

The top was built again from its floorplan (``make finish-ocu_hub
HUB_KEEP_VIEWS=1`` at 13 threads, in a clean checkout of ``4ca400a``, whose
top inputs are those of ``2c22dc9``) on the views of the trial's bank and of
run 6's fetch-and-commit, since the first fetch-and-commit trial was not
taken. Its ECO: setup +134.8 ps, hold -2.7 to +3.3 ps at FF, 9 cells added,
30 nets routed again, 14 min. ``make flat-timing`` then ran twice: on that
build as it stands, and with the second fetch-and-commit trial's netlist and
parasitics in place of run 6's (``--netlist`` and ``--spef``; the top's
trunk was balanced to run 6's fetch-and-commit view, whose tree differs from
the trial's by the ECO alone).

.. list-table::
   :header-rows: 1

   * - 
     - run 6 (release 1.1)
     - top rebuilt, trial bank, run 6's fetch-and-commit
     - the same with the trial's fetch-and-commit
   * - skew (at most 100 ps)
     - 110.4 ps, late top ``g_rsp[3]``, early ``u_fetch``
     - 104.8 ps, late ``u_bank3``, early ``u_fetch``
     - 100.1 ps, late ``u_bank3``, early ``u_bank0``
   * - common credit, at
     - 5.4 ps, hub root buffer
     - 9.0 ps, trunk stem
     - 9.0 ps, trunk stem
   * - insertion (at most 595 ps)
     - 495.9 ps
     - 493.0 ps
     - 493.0 ps
   * - midway arrivals, M
     - 407.3 to 463.2 ps, 436.1 ps
     - 406.3 to 458.8 ps, 435.5 ps
     - 411.8 to 458.8 ps, 435.8 ps
   * - M - C (at most 400 ps)
     - 405.0 ps
     - 376.9 ps
     - 377.2 ps
   * - partition spreads (at most 30 ps)
     - banks 34.5 to 34.7, fetch-and-commit 48.9 ps
     - banks 32.8 to 32.9, fetch-and-commit 48.9 ps
     - banks 32.8 to 32.9, fetch-and-commit 52.3 ps
   * - partition means from M (within 10 ps)
     - -5.7 to +3.4 ps
     - banks -4.6, -0.6, +2.5, +6.1 ps; fetch-and-commit -6.1 ps
     - banks -4.9, -0.9, +2.2, +5.8 ps; fetch-and-commit -3.6 ps
   * - flat setup and hold
     - met (setup +38.6 ps func SS, hold +5.0 / +4.5 ps)
     - met: setup +48.4 ps (func SS), +286.6 ps (func FF), +905.0 ps
       (shift SS), +1,000.6 ps (shift FF); hold +12.9 ps at SS and +3.3 ps
       at FF in both modes
     - met: setup +37.2 ps (func SS), +286.9 ps (func FF), +905.0 ps
       (shift SS), +1,000.6 ps (shift FF); hold +12.9 ps at SS and +3.3 ps
       at FF in both modes
   * - hold buffers (under 10%)
     - 7.16%, 8.69%, 8.62%
     - bank 7.16%, fetch-and-commit 8.69%, top 8.98%
     - bank 7.16%, fetch-and-commit 8.65%, top 8.98%
   * - ``make flat-timing``
     - 44 passed, 13 failed
     - 50 passed, 7 failed
     - 50 passed, 7 failed

Against the prediction of part 1 (97.0 ps with the bank's delay-buffer
subtree +5.0 ps and fetch-and-commit's +8.1 ps, trunk branches and the top's
ungated tree moved): the partitions' subtrees moved as asked, 7.0 ps in the
bank and 4.9 to 6.0 ps at fetch-and-commit's earliest sinks on its own
reading, and the rebuilt top's trunk moved the late top groups earlier of
itself (the top's sinks now 416.1 to 458.8 ps). What is left is the trunk:
the banks' means climb from bank 0 to bank 3 (-4.9 to +5.8 ps from M), and
the skew is bank 3's latest sink against bank 0's earliest, 0.1 ps over.
Fetch-and-commit's own spread reads wider across the hub (52.3 ps from its
first pin) than on its own (39.5 ps from its clock port), since its two
entry pins sit 17 ps apart on the hub's drive.

The trunk trimmed on routed wires
---------------------------------

The top's ECO ran again on the same rebuilt top with ``ECO_TRUNK_TRIM=1``
(``make finish-ocu_hub HUB_KEEP_VIEWS=1 ECO_TRUNK_TRIM=1``, 13 threads). The
trim sized 5 trunk buffers so that each partition's latest sink, read from
its view on the extracted wires, came to 462.7 to 463.8 ps against 463.3 ps
(bank 0 had been at 452.7 ps). The ECO was taken: setup +134.7 ps, hold
+3.3 ps at FF, 0 slew pins, 9 cells added, 30 nets routed again, 0 DRC
violations, 33 min. ``make flat-timing`` with both partition trials
(``--netlist`` and ``--spef`` as above): **skew 97.9 ps** (493.7 ps late at
``u_bank0/u_pending.entry_gn[28][19]`` less 387.0 ps early at
``u_fetch/beat_data[99]`` less 8.9 ps shared up to ``clkbuf_trunk_stem/Y``),
insertion 493.7 ps, midway arrivals 414.7 to 459.9 ps around M 440.9 ps,
M - C 382.5 ps, partition means -5.8 to +2.2 ps from M, top flops +1.2 ps,
trunk branches within their limits; setup +37.2 ps (func SS), +289.3 ps
(func FF), +905.0 ps (shift SS), +1,000.6 ps (shift FF), hold +12.8 ps at SS
and +3.3 ps at FF in both modes; hold buffers 7.16%, 8.65% and 8.98%.
51 passed, 6 failed: the sink window (414.7 to 459.9 ps against 418.4 to
463.4) and the partition spreads (banks 32.8 to 32.9 ps, fetch-and-commit
52.3 ps against 30), the specification's own shares of the budget. The trim
is now on in the top's settings (``flow/ocu_hub/config.mk``). This top was
not run through ``signoff run``.

What is open
------------

* The skew meets its limit, 97.9 ps, only on trials assembled from copies
  of run 6: the partitions' ECO on their routed databases, the top rebuilt
  on those views, and flat timing with the second fetch-and-commit trial in
  place of the one the top was balanced to. The prediction of part 1
  (97.0 ps) and this figure agree within 0.9 ps. ``make signoff`` of the
  commit that sets both flags and the trim, from an empty ``build/``, was
  not started: its partitions are predicted by the trials (each stage is
  repeatable at its thread count), its top is not. The margin is 2.1 ps.
* The sink window, the partition spreads (banks 32.8 ps, fetch-and-commit
  52.3 ps against 30) stay pending.
* Fetch-and-commit's routing time (part 4) and the top's repeatability
  (above) stay open.

4. Where fetch-and-commit's routing spends its time
---------------------------------------------------

Run 6's detailed route of fetch-and-commit (``5_2_route.log``, 7 threads):
each pass's violations after it, its time, and the threads it kept busy
(its CPU time over its elapsed time).

.. code-block:: text

   pass                violations  elapsed  threads busy
   0                        11864    12:55   6.2
   1                         4429    17:17   6.2
   2                         4308    14:29   6.2
   3                         1698    18:59   4.6
   4                         1255    11:06   3.2
   5                          814    11:48   2.4
   6                          491    12:14   2.0
   7                          468    15:01   2.1
   8                          458    14:40   1.4
   9                          367    18:09   1.3
   10                         181    10:04   1.2
   11                         107     8:12   1.1
   12                          96     7:17   1.0
   13 to 16 (guides)        50..7    22:08   1.0
   17                           7    15:05   1.4
   18 to 20 (guides)            5     5:49   1.0
   21 (stubborn tiles)          0    15:45   6.0

From the fourth pass on the router works on one region with one or two
threads: the passes after the third took 2 h 55 min of the 3 h 51 min. The
router's own reports of passes 5, 10, 15 and 20 (``5_route_drc.rpt-N.rpt``)
place the violations: 701 of 814 after pass 5, 180 of 181 after pass 10 and
all after passes 15 and 20 lie in one 25 um square, x 0 to 25 um and y 75 to
100 um. That is the west channel beside the SRAM column: the three SRAMs
(two ``fakeram7_64x256``, one ``fakeram7_64x28``) stand at x = 17.2 um against
the east edge of a 51.6 um wide block, so 16 um of channel carries the pins
of their west faces (523 pins over 46.8 um on each 64x256 macro, on M4) and
the traffic between the logic and the north strip's 856 pins, and the
violations gather by the upper macro (``g_park[0]``, y 62 to 109 um), past
which that traffic runs. The bank routes in 6 passes with 4 to 7 threads
busy until the last, which sweeps the whole block for 2 violations in
26 min.

The ECO's time follows from the same place: the repair's 99 to 164 changed
nets in fetch-and-commit start their route at 2,059 (run 6) and 3,698 (this
trial) violations, since new cells land in that channel, and the route then
runs on one or two threads as above (95 min in run 6, 2 h 7 min in the trial
with the other ECO beside it). The fix is in the floorplan: a wider channel
west of the SRAMs (a wider block), judged by the global route's congestion in that
square. It changes fetch-and-commit's outline and so the top's floorplan, and
was not started in this pass.

Why run 6's top may not repeat
------------------------------

Run 6 started ``make signoff`` of ``856089b`` and took in ``19a6fda`` and
``2c22dc9`` part-way; the top was built once with the earlier views (its ECO
was not taken, 07:11), then again from its floorplan after ``2c22dc9``
(07:33 to 09:01). A clean ``make signoff`` of ``2c22dc9`` on another machine
of this kind repeated the partitions to the digit, and the top came out
setup +104.1 ps and hold +5.4 ps against run 6's +104.4 and +5.1 ps (wire
length 262,564 um against 262,580). What was read and run here:

* ``git diff 856089b 2c22dc9``: the two commits change
  ``flow/ocu_hub/clock_tree_post.tcl``, ``flow/views.tcl`` and
  ``scripts/cell_parts.py`` only; no partition stage and not the top's
  synthesis reads them.
* Run 6's top folder: every file older than the rebuild is one that no stage
  reads (the rejected ECO's database and two of its reports, and the
  synthesis outputs, which the rebuild's stamps found up to date). The
  synthesis database that the floorplan reads (``1_synth.odb``) was written
  again at 07:32. Every stage of the top ran at 13 threads (``ORD-0030`` in
  each log).
* The top's synthesis, floorplan and placement, rebuilt from run 6's views in
  a clean checkout of ``2c22dc9`` at another path on this machine
  (``make place-ocu_hub HUB_KEEP_VIEWS=1``): the netlist is byte for byte
  run 6's, and the floorplan and placement metrics (``2_1_floorplan``,
  ``3_3_place_gp``, ``3_4_place_resized``, ``3_5_place_dp``) equal run 6's
  in every field but run times. The tree stage and after were started and
  stopped to free the threads for the trial below.

So up to placement the top repeats on this machine whatever the checkout's
path, and the pulls left nothing that a stage reads. Where the clean run on
the other machine parted from run 6 is not found: its stage metrics are not
here to compare, and the later stages were not rerun here. The release run
of 1.2 is one ``make signoff`` of one commit from an empty ``build/``,
resumed at most in the same checkout with unchanged inputs, and its record
keeps every stage's metrics, so that a later run can be compared stage by
stage.
