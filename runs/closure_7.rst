Closure, seventh pass: where the clock skew comes from
======================================================

Release 1.1 (run 6, ``runs/closure_6.rst``) meets every level's sign-off and
misses the hub's clock budget: skew 110.4 ps against 100. This pass ran no
stage of ``make signoff``. It read run 6's routed build sink by sink, to
learn whether the top level alone can still close the budget on the routed
partitions, and where inside the partitions the spread comes from. One trial
of the partitions' tree stage ran to global route beside it.

The readings
------------

* ``make flat-timing`` on run 6's build with this pass's
  ``scripts/clock_hierarchy.tcl``, which now also writes every sink's late,
  early and midway arrival, its clock net and, inside a partition, the entry
  pin of its segment (``clock_sinks.csv``). Its figures repeated run 6's to
  the digit (``clock.figures`` unchanged; 44 passed, 13 failed).
* ``scripts/clock_floor.py`` on that listing: each level's arrivals, each
  partition subtree's, and the lowest skew that moving whole levels (a trunk
  branch, or the top's own tree) could give. It is a reading, not a check.
* ``make clock-subtrees-ocu_bank`` and ``-ocu_fetch`` (``flow/clock_subtrees.tcl``
  and ``scripts/clock_subtrees.py``) on run 6's partitions: every clock pin's
  midway arrival at SS by subtree, at the tree stage (the tree stage's own
  M5 estimate), at global route and routed. The make target ran in run 6's
  checkout before the script set M5 for the tree stage; that reading, on the
  platform's clock estimate (51 ohm/um), is given below as such, and the
  tree stage on M5 was read afterwards by the final script for that stage
  alone. Global route and routed readings are the same in both versions.

Levels and subtrees (run 6, flat, midway at SS)
-----------------------------------------------

From ``scripts/clock_floor.py`` (its output, with the subtree rows of banks 2
and 3 left out; they read as bank 1's within 1.7 ps):

.. code-block:: text

   level      sinks   midway min  median    max   late max  early min
   top         2957       418.8   438.9   463.2     495.9     391.5
   u_bank0     4267       408.7   431.3   449.5     483.1     380.6
   u_bank1     4267       416.8   439.5   457.8     492.2     387.8
   u_bank2     4267       416.9   439.7   457.9     492.1     388.2
   u_bank3     4267       415.3   437.8   456.1     490.3     386.5
   u_fetch     2408       407.3   429.0   456.2     488.9     380.0

   subtree (partition entry pin, its midway arrival)     sinks   midway min  median    max
   u_bank0/clkbuf_0_clk/A                       155.7    3400       417.0   433.5   449.5
   u_bank0/delaybuf_22_clk/A                    149.4     867       408.7   421.1   433.0
   u_bank1/clkbuf_0_clk/A                       164.2    3400       425.3   441.7   457.8
   u_bank1/delaybuf_22_clk/A                    157.9     867       416.8   429.2   441.1
   u_fetch/clkbuf_0_clk/A                       186.0    1330       415.5   432.7   456.2
   u_fetch/delaybuf_10_clk/A                    168.9    1078       407.3   422.5   447.3

What this shows:

* **Each partition holds two subtrees** below its clock pin: the main one
  (``clkbuf_0_clk``) and one behind the tree builder's delay buffers
  (``delaybuf_*``). Routed, the delay-buffer subtree runs 12.3 to 12.6 ps
  earlier on the median in every bank and 10.2 ps earlier in
  fetch-and-commit. Each subtree alone spans 24 to 41 ps; together they span
  40.8 to 41.0 ps in a bank and 48.9 ps in fetch-and-commit.
* **The top's own tree spans 44.4 ps** (418.8 to 463.2), against 33.3 ps
  (432.4 to 465.7) at its tree stage. It is its gated groups that part:
  those of ``g_rsp[1].u_buffer`` sit at 423 to 425 ps, those of
  ``g_rsp[3].u_buffer`` at 459 to 463 ps, each group within about 2 ps.
* **``u_bank0`` is 8 ps earlier than banks 1 and 2**, though the tree stage
  had it 3 ps earlier: its branch is two trunk buffers over 173 um without
  pads, theirs one buffer and two pads.

How low the skew can go from the top
------------------------------------

``scripts/clock_floor.py`` moves whole levels by up to 12 ps of midway
arrival and takes every pair of sinks at two levels, with the run's common
credit (5.4 ps at the hub's root buffer), at the late and early ratios
measured over every sink (1.072 and 0.928). Pairs inside one partition also
share its pin and are left out. Its result: **101.2 ps at best**, with the
top's tree 12 ps earlier, fetch-and-commit 3 ps, banks 1 to 3 8 ps and
bank 0 unchanged, bound by fetch-and-commit's latest sinks against bank 3's
earliest. The top's shift sits at the bound of the range, and a shift of a
whole level earlier needs a faster trunk, which the run does not show is
there. So no change at the top alone (trunk pads or trims, the top's tree,
bank 0's branch) brings run 6's routed partitions within 100 ps, and the top
was not run again. The partitions' own spreads set the floor: a bank spans
about 41 ps and fetch-and-commit 49 ps of midway arrival, where the derates
leave about 45 ps for all levels together.

Where the partitions' subtrees part
-----------------------------------

``make clock-subtrees`` on run 6's partitions, medians of midway arrival at
SS, main subtree against the delay-buffer subtree:

.. list-table::
   :header-rows: 1

   * - reading
     - ``ocu_bank``
     - ``ocu_fetch``
   * - tree stage, M5 estimate (as the balance measures)
     - 349.2 / 342.6 (6.6 ps apart), all 330.5 to 361.5 ps
     - 305.0 / 302.1 (2.9), all 287.6 to 317.3 ps
   * - tree stage, the platform's clock estimate
     - 356.2 / 344.7 (11.5)
     - 311.8 / 302.7 (9.1)
   * - global route
     - 358.8 / 350.4 (8.4), all 338.7 to 371.7 ps
     - 349.2 / 348.4 (0.8), all 330.7 to 370.2 ps
   * - routed, extracted
     - 327.7 / 317.4 (10.3), all 305.1 to 343.8 ps
     - 320.3 / 314.1 (6.2), all 298.9 to 343.9 ps

The balance (``flow/clock_balance.tcl``) brings each sink group to within
8 ps of the latest group's mean on the M5 estimate. On that estimate the
main subtree already sits 6.6 ps later in the bank; routed, the gap is
10.3 ps. The platform's clock estimate reads the routed gap more nearly in
both partitions (11.5 and 9.1 ps against 10.3 and 6.2), global route does
not in fetch-and-commit (0.8 against 6.2).

Trial: the balance measured on the platform's clock estimate
------------------------------------------------------------

``CLOCK_BALANCE_WIRE_RC=platform`` (``flow/clock_balance.tcl``, off unless
set) measures the sink groups on the platform's clock estimate and returns
to M5 for the rest of the tree stage. It ran on copies of run 6's placed
bank and fetch-and-commit, at 7 threads each, through the tree stage and
global route; the subtrees were read as above.

.. list-table::
   :header-rows: 1

   * - 
     - ``ocu_bank``, run 6
     - ``ocu_bank``, trial
     - ``ocu_fetch``, run 6
     - ``ocu_fetch``, trial
   * - balance: buffers, latest group mean (on the estimate it measured)
     - 341, 347.4 ps (M5)
     - 381, 360.0 ps (platform); 365.4 ps read on M5 after
     - 84, 304.4 ps (M5)
     - 112, 314.1 ps (platform); 319.4 ps read on M5 after
   * - tree stage, M5: all sinks; subtree medians
     - 330.5 to 361.5 ps (31.0); 349.2 / 342.6
     - 321.2 to 367.1 ps (45.9); 350.7 / 345.2
     - 287.6 to 317.3 ps (29.7); 305.0 / 302.1
     - 292.1 to 319.2 ps (27.1); 303.8 / 305.7
   * - global route: all sinks; subtree medians
     - 338.7 to 371.7 ps (33.0); 358.8 / 350.4
     - 330.3 to 378.0 ps (47.7); 360.8 / 353.1
     - 330.7 to 370.2 ps (39.5); 349.2 / 348.4
     - 314.0 to 374.7 ps (60.7); 336.5 / 333.6
   * - after global route: setup, hold, hold buffers
     - +50.1 ps, +10.0 ps, 7.16%
     - +50.0 ps, +10.0 ps, 7.25%
     - +57.0 ps, -1.2 ps, 8.61%
     - +53.8 ps, -13.1 ps, 10.41%

Not taken. The subtrees' medians at global route came no nearer (7.7 ps
apart in the bank against 8.4), and both trees spread wider at the tree
stage and at global route: the platform's estimate moves each group by its
own wire length, not the subtrees as wholes, so the groups balanced on it
scatter on every other reading. Fetch-and-commit's hold buffers went over
10% at global route. Neither estimate that the tree stage has gives the
offset that routing puts between the subtrees, so that offset has to be
measured on routed wires: a balance of the two subtrees after routing (the
ECO's clock pass acting on whole subtrees rather than single leaves), or a
second tree stage fed with the first route's arrivals. Both need the
partitions routed again and were not started in this pass.

What is still open
------------------

* The skew (110.4 ps), the sink window, the partition spreads, the uncommon
  insertion and the trunk branches stay pending with run 6's figures.
  Closing them needs narrower partition trees, which means routing both
  partitions again (2 h 19 min and 3 h 55 min of detailed routing at 7
  threads on this machine in run 6) and then the top.
* ``make signoff`` was not run from a clean checkout of the release commit
  in one piece. On this machine run 6's stages add up to more than seven
  hours (fetch-and-commit's detailed routing 3 h 55 min and ECO 95 min, the
  top about two hours), more than a session holds.
