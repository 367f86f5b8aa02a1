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

The ECO's route re-encodes the clock wires
------------------------------------------

Every sink of fetch-and-commit arrived 7.4 to 16.2 ps later (median 12.2 ps,
SS, midway) on the ECO's result than on its input, though the ECO changed
the wires of five clock nets only. Extracted twice in one session with the
ECO's own procedure, the routed database gives the same capacitance on every
net, so the extraction itself is stable. Written out as DEF, the ECO's result
has 252 nets whose routing text changed, among them every clock net: their
segments carry ``TAPER`` (the default rule) where the input had none. The ECO
takes the clock nets' non-default rule (``CTS_NDR_0``: double spacing, the
default widths) off for its route and puts it back after, and the router
wrote every net it read back at the rule it then had. The extraction reads
the tapered wires with 17.4% more capacitance on ``clk``, 22.7% on
``clknet_0_clk_regs`` and 3.1% on ``clknet_0_clk``. On the bank the shift was
about 1 ps. The finishing stage extracts the ECO's database, so sign-off and
the views see the later tree; the top's trunk is padded to the views'
latency. Keeping the rule on the nets that the ECO does not route, or
putting their wires back from a copy, was not tried in this pass.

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
This fits the re-encoding of the clock wires (the section above) in the
areas that the second route touched; it was not told apart from other
causes. The early leaves without room are the gated
subtrees ``_10165_``, ``_10171_``, ``_10172_``, ``_10182_`` and a few
register leaves, at x 38 to 48 um and y 113 to 134 um, and the
``_10164_``/``_10178_`` subtrees at the west end of the same strip.

The clock pass stays in ``flow/eco.tcl`` and runs with ``make eco-LEVEL
ECO_CLOCK_SPREAD_PS=24``; ``make signoff`` leaves it off in both partitions.
What it would need: room for its buffers in the north strip of
fetch-and-commit (or a smaller leaf buffer in place of a pad), a route that
converges around the bank's pads, and the clock wires kept at their rule.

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
