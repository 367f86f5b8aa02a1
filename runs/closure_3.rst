Closure, third pass: hold on extracted wires, the clock trees
==============================================================

This pass followed run 3 of ``runs/closure_2.rst`` (``make signoff`` of
``b498020``), which left fetch-and-commit open on one hold path (-2.5 ps at
FF), 12 slew pins and one register clock pin, the top open only on its levels
check, and the flat clock skew at 120.0 ps against 100. Trials ran on copies
of run 3's routed databases, outside the build folders, with the script
under test; run 4 is ``make signoff`` of ``f4f5b3f`` in the clean checkout at
the pinned thread counts (bank and fetch-and-commit 7, the top 13).

Hold on extracted wires
-----------------------

The ECO of ``b498020`` repaired hold with ``repair_timing -hold`` on estimated
wires. On fetch-and-commit that pass found 173 endpoints under its 10 ps
margin where the extraction had one under zero, added 150 delay cells in the
full north strip, and three of them drove nets of 504 ps of slew once routed,
so the ECO was not taken. From ``f4f5b3f`` the ECO reads the hold slack of
every endpoint at both corners on the extracted wires (estimates only for the
nets that its setup repair changed), and puts one ``HB1xp67`` in front of each
endpoint under 5 ps (``ECO_HOLD_MARGIN_PS``), at the endpoint's pin, with
``insert_buffer -load_pins``, so that the delay cell drives only that pin. An
endpoint still under the margin gets a second cell in the next round (up to
three); an endpoint with less than 40 ps of setup slack at SS gets none.

Trials on run 3's routed databases (``make ... run RUN_SCRIPT=eco.tcl``):

.. list-table::
   :header-rows: 1

   * - level, threads
     - before (extracted)
     - after (extracted)
     - changes
     - taken
   * - fetch-and-commit, 7
     - setup +15.0 ps; hold -2.5 ps (fast), +4.9 ps (slow); 12 slew pins
     - setup +45.3 ps; hold +2.5 ps (fast), +8.2 ps (slow); 0 slew pins
     - two clock pins moved to a leaf 2.9 and 4.4 um away; one driver sized
       up; 25 delay cells (25 endpoints under 5 ps, one round); 8 buffers
       and 25 SLVT swaps from setup repair; 156 nets, 0 DRC, 771 s
     - yes
   * - bank, 4 (the same script, in the two-pass trial below)
     - setup +31.2 ps; hold +5.5 ps (fast), +22.2 ps (slow); 0 slew pins
     - setup +38.3 ps; hold +5.4 ps (fast), +21.9 ps (slow); 0 slew pins
     - one clock pin moved (65.4 to 27.2 um); no endpoint under 5 ps, so no
       delay cell; 1 buffer and 12 resized (7 up, 5 to SLVT) from setup
       repair; 39 nets, 0 DRC, 813 s
     - yes

The first bank trial, at 7 threads with the script before its passes were
put into a procedure, stopped after routing with ``wrong # args`` on the
extraction call that follows the antenna check; the same script had run
through on fetch-and-commit. The cause was not found. In the script as
committed, routing and the antenna check run inside a procedure and the
extraction after them takes the block from the database, and the bank ran
through.

The ECO moves fetch-and-commit's clock 12 ps later
--------------------------------------------------

Every sink of fetch-and-commit arrived 7.4 to 16.2 ps later (median 12.2 ps,
SS, midway) on the ECO's result than on its input, though the ECO changed
the wires of five clock nets only (the leaves of the two moved flops and
their neighbours). Extracted twice in one session with the ECO's own
procedure, the routed database gives the same capacitance on every net, so
the extraction is stable. The root nets read more capacitance: ``clk`` 17.4%
more, ``clknet_0_clk_regs`` 22.7%, ``clknet_0_clk`` 3.1%.

Written out as DEF, the ECO's result has the clock nets' segments marked
``TAPER`` (the default rule) where its input had none: the ECO takes the
clock nets' non-default rule (``CTS_NDR_0``: double spacing, the default
widths) off for its route and puts it back after, and the router wrote the
nets it read back at the rule they then had. A trial that kept a copy of
every such wire and put it back after the route where its shapes had not
changed (all 54) gave the same shift (median 12.3 ps), so the encoding is not
the cause. The coupling list of ``clk`` in the two extractions is: 3.25 fF
more in all, 1.78 fF and 0.69 fF of it to ``net5030`` and ``net5029``, which
were not its neighbours before. Those are nets of ``rebuffer5048`` and
``rebuffer5047``, buffers that the ECO's setup repair added, routed beside
the clock root at the default spacing, which the clock nets' rule would have
doubled. The bank moved about 1 ps. The finishing stage extracts the ECO's
database, so sign-off and the views see the later tree, and the top's trunk
is padded to the views' latency; the non-uniform part (7.4 to 16.2 ps) widens
fetch-and-commit's tree. Keeping new wires off the clock nets during the ECO
route (the rule kept on, or the clock wires blocked) was not tried in this
pass.

The partition trees
-------------------

``make flat-timing`` of run 3 put the midway arrivals at 430.1 to 490.6 ps,
and each bank copy's sinks at 447.4 to 490.6 ps: a bank at its late end
against another at its early end already gives 525.9 - 417.7 - 5.8 = 102.4 ps
of skew. With the derates (late about 1.072 and early about 0.928 times the
midway arrival at this insertion), a skew of 100 ps needs every midway
arrival within about 38 ps at M near 470 ps.

A query on run 3's routed partitions (each clock net that a buffer drives to
sinks, midway arrivals at SS on the extracted wires):

.. list-table::
   :header-rows: 1

   * - level
     - sinks, leaf nets
     - sinks arrive
     - spread on one leaf net (median, 90%, most)
   * - fetch-and-commit
     - 2,408 on 223
     - 298.6 to 342.7 ps
     - 0.7, 1.7, 4.2 ps
   * - bank
     - 4,267 on 564
     - 304.9 to 343.6 ps
     - 0.5, 1.3, 6.0 ps

The spread lies between the leaves, not within them. The ECO's clock pass
(``ECO_CLOCK_SPREAD_PS``) gives every leaf whose earliest sink is more than
that spread before the level's latest sink buffers of ``CLOCK_BALANCE_CELL``
(``BUFx2``, taken at 20 ps each, the step that the tree stage's balance
measured) in front of its leaf buffer, as many as bring its earliest sink to
the floor without taking its latest more than 2 ps past the level's latest.
The changes are routed and extracted before repair, so that hold repair sees
the new arrivals. Trials on fetch-and-commit at a spread of 24 ps, 4 threads
unless named:

.. list-table::
   :header-rows: 1

   * - trial
     - what it did
     - result
   * - 1: the tree's ``clknet_leaf`` nets only, counts rounded
     - 10 of 109 leaves padded; clock pass routed and extracted, then repair
       (31 delay cells)
     - sinks 306.4 to 340.9 ps after the clock pass (298.6 to 338.7 on those
       leaves before); ECO not taken: 52 slew pins (12 before), hold -3.4 ps
       (fast); 1,660 s
   * - 2: every leaf net, counts rounded up
     - 110 of 222 leaves padded
     - sinks 319.8 to 383.1 ps after the clock pass: the latest went 40 ps
       later. Stopped.
   * - cause of trial 2
     - the pads legalized among the locked cells (a separate run of the
       same steps)
     - 49 of 110 pads more than 3 um from their leaf buffer, the farthest
       21.0 um, all in the north strip (x 39 to 48 um, y 114 to 134 um)
   * - 3: a pad that legalization puts more than 3 um away is taken out;
       the clock pass runs as a second run of the script on the repair
       pass's result (7 threads)
     - 64 leaves padded, 51 kept none
     - sinks 310.2 to 355.2 ps before, 317.0 to 359.5 ps after the clock pass
       (2.5 ps narrower, the latest 4.3 ps later); 47 delay cells for the
       hold it cost; after the repair route the latest sink stood at 364.0
       ps, so the pass was not taken (``latest clock sink 355.2 to 364.0
       ps``); 1,804 s
   * - bank, in the release attempt (7 threads, on run 4's repaired bank)
     - 96 leaves padded, 4 kept none
     - sinks 305.8 to 344.3 ps before, 317.7 to 344.4 ps after the clock pass
       (38.5 to 26.7 ps); 64 delay cells for the hold it cost (-1.2 ps at
       FF); the repair route stopped once on a pin without an access point
       (DRT-1231, ``u_waiters.g_side[1].u_free.free_map[17]`` SI) and, routed
       again, ended at 19 violations (8 metal spacing, 5 shorts, 6 end of
       line); not taken; setup 38.3 to 26.0 ps; 1,353 s

A query on trial 3's rejected database put 129 leaves under the floor: the 64
padded ones moved 15 to 20 ps, and every other leaf, padded or not, 6 to 9 ps
later, with the latest sinks (the ``_10174_`` gated subtree) 8.8 ps later.
This fits new wires beside the clock nets (the section above) in the areas
that the second route touched; it was not told apart from other causes. The early leaves without room are the gated
subtrees ``_10165_``, ``_10171_``, ``_10172_``, ``_10182_`` and a few
register leaves, at x 38 to 48 um and y 113 to 134 um, and the
``_10164_``/``_10178_`` subtrees at the west end of the same strip.

The clock pass stays in ``flow/eco.tcl`` and runs with ``make eco-LEVEL
ECO_CLOCK_SPREAD_PS=24``; ``make signoff`` leaves it off in both partitions.
What it would need: room for its buffers in the north strip of
fetch-and-commit (or a smaller leaf buffer in place of a pad), a route that
converges around the bank's pads, and new wires kept off the clock nets.

The top's flops and trunk
-------------------------

In run 3 the top's flops sat 21.8 ps before M. The tree stage had left them
-10.6 ps from the partition sinks' mean on the placement estimate (a pad of
the tree's buffer moves them about 21 ps), and routing moved the two apart
by 12.8 ps more: the partition sinks' mean read 463.5 ps after the tree and
469.3 ps in flat timing (+5.8), the flops' mean 454.5 and 447.5 ps (-7.0).
From ``f4f5b3f`` the flops are tuned to 12.8 ps after the partition sinks'
mean (``HUB_CLOCK_FLOP_SHIFT_PS``), and each pad chain, the trunk's to every
partition and the flops', ends with a trim: a pad that drives a single pad or
trunk buffer at each slower size, or one more pad, alone or with such a pad
at each size, whichever comes nearest the target. The tree stage on run 3's
placed top (4 threads):

.. list-table::
   :header-rows: 1

   * - measure
     - run 3
     - trial
   * - flops against the partition sinks' mean (estimate)
     - -10.6 ps, 6 pads (target 0)
     - +11.7 ps, 7 pads, the first as ``BUFx8`` (target +12.8, -1.1 from it)
   * - ``u_fetch`` trunk against the latest partition
     - -8.4 ps, 2 pads
     - -5.8 ps, 2 pads, one as ``BUFx4``
   * - ``u_bank2`` trunk
     - -0.9 ps, 1 pad
     - -0.5 ps, 1 pad as ``BUFx8``
   * - hold buffers inserted after the tree
     - 2,196
     - 2,170 (8.90% of the cell area)

Runs 4 and 5
------------

* Run 4: ``make signoff`` of ``f4f5b3f`` in the clean checkout. Both
  partitions' ECOs ran and finished (bank 617 s, fetch-and-commit 889 s), and
  both were signed: the bank ``SIGNOFF PASS``, 28 passed; fetch-and-commit
  failed only on its four pending rows, whose misses were gone (``nothing
  fails under the pending row ... remove the row``): setup +45.3 ps, hold
  +2.5 ps at FF, no slew pin, clock slew 31.1 ps at TT. The run was stopped
  in the top's tree stage, once the bank's clock pass was to be tried.
* The bank's clock pass, in a second checkout of ``d222cb4`` mounted at the
  release checkout's path in a private mount namespace with its own build
  folder (table above): not taken, 19 routing violations.
* Run 5: ``make signoff`` of ``594b876`` in the clean checkout, with
  ``ea230f7`` pulled in before the top's own checks ran (it changes
  ``scripts/check_targets.py`` only); the pending rows of fetch-and-commit and
  the top's levels row gone, and the clock pass off. The partitions' stages
  were up to date from run 4 (the same inputs and settings), so only the
  partitions' sign-off ran for them. The top's floorplan and placement had
  been built in run 4 on the views of the new partitions, so run 5 built the
  top from its tree stage on.

Run 5: the result
-----------------

``scripts/signoff_summary.py``: 14 of 15 steps passed; flat timing fails on
the clock budget only. Detailed routing was not run again in this pass for
the partitions (their routing is run 3's, with the times of
``runs/closure_2.rst``).

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - setup SS
     - hold FF
     - DRC, LVS
     - IR drop
     - slew pins
     - hold buffers
     - SLVT
     - detailed route
   * - ``ocu_bank``
     - ``SIGNOFF PASS``, 28 passed
     - +38.3 ps, TNS 0
     - +5.4 ps
     - 0, pass
     - 0.33%
     - 0 (worst 0.2398 ns)
     - 7.16%
     - 10.8%
     - 1 h 04 min, 7 passes (run 1 of ``runs/closure_2.rst``)
   * - ``ocu_fetch``
     - ``SIGNOFF PASS``, 28 passed
     - +45.3 ps, TNS 0
     - +2.5 ps
     - 0, pass
     - 0.95%
     - 0 (worst 0.3171 ns); clock pins at most 31.1 ps at TT
     - 8.67% (25 ECO delay cells among them)
     - 10.5%
     - 1 h 55 min, 22 passes (run 2 of ``runs/closure_2.rst``)
   * - ``ocu_hub``
     - ``SIGNOFF PASS``, 29 passed (levels: both partitions PASS)
     - +96.8 ps, TNS 0
     - +8.2 ps
     - 0, pass
     - 1.02%
     - 0 (worst 0.3098 ns); clock pins at most 26.2 ps at TT
     - 8.65%
     - 0%
     - 17 min at 13 threads

The ECOs in the run: the bank as in the trial above (setup +31.2 to +38.3
ps, no delay cell); fetch-and-commit as in its trial (hold -2.5 to +2.5 ps,
slew pins 12 to 0, 25 delay cells, two clock pins moved); the top moved seven
register clock pins 30 to 82 um nearer a leaf of their tree, sized up two
drivers and added three cells (hold -11.4 to +8.0 ps at FF, slew pins 2 to
0), 20 nets, 335 s.

The top's tree stage: flops +8.7 ps from the partition sinks' mean (target
+12.8 ps, with the first of eight pads as ``BUFx4``); trunks within 0.9 ps
of the latest partition, ``u_bank3`` 5.2 ps early with no pad.

Flat timing (``make flat-timing`` in the run), against run 3:

.. list-table::
   :header-rows: 1

   * - rule
     - budget
     - run 3
     - run 5
   * - setup, func SS and shift SS
     - at least 0
     - +18.0 ps, +876.9 ps
     - +38.4 ps, +886.2 ps
   * - hold, func FF and shift FF
     - at least 0
     - -0.6 ps (one endpoint)
     - +5.4 ps, +5.4 ps
   * - insertion, latest sink with the late derate
     - at most 595 ps
     - 525.9 ps
     - 534.4 ps
   * - skew across the hierarchy
     - at most 100 ps
     - 120.0 ps (``u_bank0`` late, the top's ``u_regs/write_q`` early)
     - 113.8 ps: 534.4 ps late at ``u_bank3``'s ``entry_gn[28][19]`` less
       415.0 ps early at ``u_fetch``'s ``beat_data[99]`` less 5.6 ps shared
   * - every sink within M plus or minus 22.5 ps
     - 
     - 430.1 to 490.6 ps, M 469.3
     - 443.7 to 498.7 ps, M 475.7 (budget 453.2 to 498.2)
   * - spread of each partition copy's tree
     - at most 30 ps
     - 33.6 ps (banks), 49.8 ps (fetch-and-commit)
     - 33.6 to 33.7 ps (banks), 52.1 ps (fetch-and-commit)
   * - mean of each partition copy
     - within 10 ps of M
     - fetch-and-commit -13.1 ps
     - banks -2.4 to +4.8 ps, fetch-and-commit -8.8 ps
   * - mean of the top's flops
     - within 10 ps of M
     - -21.8 ps
     - -5.4 ps (452.0 to 494.4 ps)
   * - hold buffers at each level
     - under 10%
     - 7.27%, 8.61%, 9.20%
     - 7.16%, 8.60%, 8.65% (flat timing counts ``hold*`` names only;
       with the ECO's delay cells fetch-and-commit has 8.67%)

Standard cells as ``scripts/check_targets.py`` counts them: 4 x 26,972 +
15,075 + 16,797 = 139,760 (planned about 122,000).

The top's flops and the partition means now meet their shares. The skew is
set by the partition trees: the banks' own trees spread 33.6 ps and
fetch-and-commit's 52.1 ps (its ECO added 7.4 to 16.2 ps to its sinks
unevenly, above). With the derates a sink's late arrival is about 1.072 and
its early one about 0.935 times its midway arrival here (534.4 against
498.7 ps, 415.0 against 443.7 ps), so with the latest midway arrival at
498.7 ps the earliest would have to be at 458.6 ps or later: a window of
about 40 ps. Three attempts on the trees have missed it: the tree
stage's leaf balance (``runs/partition_clock_trees.rst``), the trunk pads
and the ECO's clock moves (``runs/closure_2.rst``), and the ECO's clock pass
here. What limits it: the early leaves of fetch-and-commit in its full north
strip, and the ECO's route, which without the clock rule lets new wires run
beside the clock nets.

What is open
------------

* Flat clock budget: skew 113.8 ps (100), sink window 443.7 to 498.7 ps
  (453.2 to 498.2), partition spreads 33.6 ps and 52.1 ps (30).
* The ECO's route takes the clock rule off, and the repair's new wires then
  slow fetch-and-commit's tree by 7.4 to 16.2 ps.
* The clock pass leaves 19 routing violations on the bank and cannot place
  its buffers in fetch-and-commit's north strip.
* Flat timing's hold-buffer count leaves out the ECO's ``eco_hold_*`` cells
  (``scripts/check_targets.py`` counts them).
* The first bank trial's ``wrong # args`` stop was not explained.
