Closure, sixth pass: release 1.1
================================

The fifth pass (``runs/closure_5.rst``) left run 6, ``make signoff`` of
``856089b`` from a clean checkout with an empty ``build/``, at
fetch-and-commit's ECO when its session ended, with the bank signed off. This
pass resumed that run in the same checkout, fixed the top's tree stage when
it stopped, and cut release 1.1 from the result. Beside it, one more attempt
on fetch-and-commit's early clock leaves ran on a copy of its routed
database.

Fetch-and-commit's ECO and sign-off
-----------------------------------

``make signoff`` in run 6's checkout found every finished stage up to date
(each stage reruns only when the content of its inputs changes) and started
fetch-and-commit's ECO again from its routed database, at 7 threads. It took
95 min (5,708 s) with three routes (the repair, one slew buffer, nine hold
cells):

* setup WNS +15.0 to +40.8 ps at SS, hold -2.5 to +5.1 ps at FF (+4.9 to +8.8
  ps at SS), slew pins 12 to 0;
* 43 cells added and 30 resized, 182 nets routed again beside 550 blockages
  on the 54 nets of the clock rule, 0 DRC violations, 0 antenna nets;
* the 2,408 clock sinks moved -4.0 to +4.8 ps (median +0.3); the tree spread
  44.1 ps before and 45.0 ps after (midway at SS, extracted). In run 5,
  without the clearance, the same ECO had moved them 7.4 to 16.2 ps later.

``signoff run signoff/ocu_fetch.toml --record`` then gave ``SIGNOFF PASS``,
28 passed: setup +40.8 ps, hold +5.1 ps, 166,390 um of wire, 18.49 mW.

The top's tree stage stopped
----------------------------

The top's tree stage stopped with ``invalid command name "NULL"`` after 19
min. Run again in a scratch folder with the error's trace kept, the stop lay
in the balance of the top's flops against the partitions' sinks: a pad that
the balance takes out and puts back is named by the count of pads, which an
older pad may still hold, and the trim's next pad then found its net name
taken, so the database gave no net. With the stem trunk of ``856089b`` this
was the first run in which the balance went that way. ``19a6fda`` names each
new pad by the next free index, and the tree builder's net and instance
helpers now stop with the name they could not create. No partition stage
reads that script, so ``make signoff`` in the same checkout, with
``19a6fda`` pulled in, rebuilt only the top from its tree stage; the
partitions' stages and sign-off stand as run 6 made them.

One restart of that ``make signoff`` passed ``SIGNOFF_JOBS=3`` on the command
line. The stage stamps hash the command line's settings, so all three
levels' synthesis started again; the run was stopped within four minutes and
started again with the job count in the environment. Fetch-and-commit's and
the top's synthesis had finished and written their stamps; run again, each
wrote a netlist identical byte for byte to the one of the stopped run, and
their stamps came back to run 6's, so no later stage ran again.

Early clock leaves slowed by a weaker driver
--------------------------------------------

The ECO's clock pass (``ECO_CLOCK_SPREAD_PS``, off) pads a leaf that is
early against the latest sink, and in fetch-and-commit's full north strip
the pads found no room beside their leaves (``runs/closure_3.rst``). A
weaker size of the leaf's own driver slows it in place and needs no room.
``ECO_CLOCK_LEAF_MODE=size`` (``flow/eco.tcl``) gives each leaf whose earliest
sink lies before the floor (the latest sink less the spread) the weaker size
of its driver, of the same kind and no wider, that brings its earliest sink
nearest the floor, as long as its latest stays within ``ECO_CLOCK_OVER_PS``
of the level's latest and no sink's clock slew at SS passes
``ECO_CLOCK_SLEW_PS`` (by default the tree's worst before the pass).

Two trials ran ``flow/eco.tcl`` with the mode on a copy of run 6's routed
fetch-and-commit before its ECO (``5_2_route_pre_eco.odb``), with
``ECO_CLOCK_SPREAD_PS=30``, at 4 threads, each stopped once the clock pass had
been routed and extracted. Arrivals are midway at SS on the extracted wires.

.. list-table::
   :header-rows: 1

   * - slew bound at SS
     - leaf drivers sized down
     - clock sinks after the pass
     - setup / hold after the pass
     - route of the changed nets
   * - (before the pass)
     - none
     - 298.6 to 342.7 ps (44.1)
     - +15.0 / -2.5 ps
     - none
   * - 38.1 ps (the tree's worst)
     - 68
     - 299.3 to 342.3 ps (43.0)
     - +21.5 / -1.9 ps
     - 102 nets, 39 min, to 0 violations
   * - 50 ps
     - 68
     - 302.4 to 342.7 ps (40.3)
     - +20.9 / +0.1 ps
     - 102 nets, 60 min, to 0 violations

The earliest leaves (``clkbuf_leaf_60_clk_regs``, ``clkbuf_leaf_7_clk_regs``
and ``clkbuf_leaf_8_clk_regs``, 298.6 to 299.9 ps) drive long wires, so a
weaker driver reaches the slew bound before the floor: at 50 ps the earliest
came only to 304.7 ps on the estimate against a floor of 312.7 ps. The
changed leaf nets are routed again without their clock rule, and the router
started from 613 violations, so the pass costs an hour of routing here for
3.8 ps of spread. Not taken; the mode stays in the ECO, off.

The top's ECO was not taken
---------------------------

With the tree stage fixed, the top went through global and detailed routing
(38 min at 13 threads, to 0 violations). Its ECO read the routed top at
setup +123.3 ps and hold -20.6 ps at FF (-19.3 ps at SS), with one pin over
the slew limit (worst slack -9.7 ps). It moved three register clock pins
nearer a leaf, repaired hold to +5.3 ps at FF with 18 delay cells, and sized
up 49 drivers, but it was not taken (``FLW-0967``): "slew pins 1 to 38;
worst slew slack -9.7 to -210.0 ps". The routed top therefore went on with
hold at -20.6 ps.

The 38 pins are the inputs of the partitions on the register nets that
``u_regs`` drives to every partition (``table_limit`` of all four banks and
fetch-and-commit, ``table_base``, ``miss_credit``) and one output of
``u_regs``. A partition view, as ``write_timing_model`` writes it, gives its
pins no ``max_transition``, so the top's repair at placement, the tree stage
and global routing judged no slew there, and neither did the ECO's first
count. Its slew round sets the libraries' limit on the whole design
(``set_max_transition 320 [current_design]``), and from then on it counted
those pins: 19 of them were already over 320 ps on the routed top's
extraction, the worst ``u_bank3/table_limit[3]`` at 568.2 ps. Stronger
drivers do not help a slew that the wire's own resistance sets far from
the driver; after the route the count was 46 and after the second slew
round 38. In run 5, with the earlier trunk and placement, those nets stayed
under the limit, and the same ECO was taken.

This is also what the fourth pass saw in its trials of the trunk trim
(``runs/closure_4.rst``, "Why the trim's pass brings those pins over the
limit was not found"): the pins were over before the trim, and the slew
round's limit on the whole design brought them into the count. The trim was
not the cause.

The fix belongs in the views: ``flow/views.tcl`` now writes each input pin
of a partition view with the strictest ``default_max_transition`` of the
corner's cell libraries (320 ps in every ASAP7 library), so that the top's
repair buffers those nets from placement on, and the sign-off command's
electrical check judges them. It changes the views and so the top from its
floorplan.

A trial rebuilt the views and the top's floorplan and placement with this
change in a copy of run 6's build, at 4 threads for the top and 2 for the
views (the copy sat at the run's own path in a mount namespace of its own,
so that the stage stamps, which hash the input files' paths, held). Each
bank view now limits 232 inputs and fetch-and-commit's 682. Placement's
repair found 85 slew violations and put 384 buffers on 85 nets, against 32
and 97 buffers on 16 nets in run 6's first top. On the placement estimate at
SS, with the new views read by both, run 6's first placed top has 74
partition data inputs over 320 ps and the trial's none (the five partition
clock pins, still off the clock net before the tree, aside).

The top rebuilt (release 1.1)
-----------------------------

``make signoff`` in run 6's checkout then went on with ``2c22dc9`` pulled
in, from 07:28: the views and the top from its floorplan at the pinned
thread counts, the partitions' stages up to date. (``SIGNOFF_JOBS=3`` was
given in the environment, which the stamps do not read.)

* Placement: 98 buffers on 10 nets in the last repair; on the placement
  estimate at SS, 0 partition data inputs over 320 ps.
* Tree stage: the banks' pins at 152.4 to 155.5 ps and fetch-and-commit's at
  171.6 ps (SS, estimate); the flops 11.9 ps after the partition sinks' mean
  (target 12.8), with seven pads on the flops' tree.
* Global route: no overflow, setup +80.9 ps, hold +10.0 ps; detailed route
  38 min to 0 violations.
* ECO, taken in 14 min: hold -8.3 to +5.1 ps at FF with 10 delay cells,
  eight register clock pins moved nearer a leaf, slew pins 0 to 0, 30 nets
  routed again, 0 DRC violations.
* ``signoff run signoff/ocu_hub.toml --record``: ``SIGNOFF PASS``, 29
  passed; setup +104.4 ps, hold +5.1 ps, 262,580 um of wire, 117.6 mW.
  ``signoff run --release`` on the same build: ``SIGNOFF PASS``, 30 passed
  (the bank and fetch-and-commit 29 each).
* Own checks: reset unknowns, scan shift (37 of 37), targets and floorplan
  pass; ``make handoff`` collected 30 files of 3 levels
  (``runs/handoff_1.1_manifest.txt``).

Standard cells placed (``make cell-parts-LEVEL`` on the final databases):

.. list-table::
   :header-rows: 1

   * - level
     - synthesis logic
     - scan
     - clock tree
     - hold buffers
     - other repair
     - tie
     - total
   * - bank
     - 21,292
     - 125
     - 1,476
     - 2,797
     - 1,272
     - 10
     - 26,972
   * - fetch-and-commit
     - 10,211
     - 69
     - 547
     - 1,835
     - 2,319
     - 104
     - 15,085
   * - top
     - 11,628
     - 96
     - 853
     - 2,127
     - 2,302
     - 43
     - 17,049

The hub places 4 x 26,972 + 15,085 + 17,049 = 140,022 standard cells.

Flat timing
-----------

``make flat-timing`` in the run: 44 passed, 13 failed.

.. list-table::
   :header-rows: 1

   * - figure
     - run 6
     - run 5
   * - setup func SS / FF
     - +38.6 / +277.3 ps
     - +38.4 / +271.5 ps
   * - hold func SS / FF
     - +5.0 / +4.5 ps
     - +13.7 / +5.4 ps
   * - setup shift SS / FF, hold shift SS / FF
     - +905.1 / +1,002.8 ps, +5.0 / +4.5 ps
     - not in this table of run 5
   * - insertion, late derate (at most 595)
     - 495.9 ps
     - 534.4 ps
   * - skew (at most 100)
     - 110.4 ps
     - 113.8 ps
   * - midway arrivals, M
     - 407.3 to 463.2 ps, M 436.1 ps
     - 443.7 to 498.7 ps, M 475.7 ps
   * - M - C (at most 400)
     - 405.0 ps
     - 441.6 ps
   * - partition spreads (at most 30)
     - banks 34.5 to 34.7 ps, fetch-and-commit 48.9 ps
     - 33.6 and 52.1 ps
   * - partition tree means (at most 290)
     - banks 276.4 to 276.8 ps, fetch-and-commit 252.0 ps
     - not in this table of run 5
   * - trunk branches
     - banks 124.6 to 133.3 ps (123.2 to 123.6 allowed), fetch-and-commit
       154.9 ps (148.0)
     - banks 162.9 to 170.2 ps, fetch-and-commit 185.8 ps
   * - hold buffers
     - 7.16%, 8.69%, 8.62%
     - 7.16%, 8.67%, 8.65%

The stem trunk took 39 ps off the insertion and 37 ps off M - C; the skew
fell by 3.4 ps. The pair that sets it is now a top flop
(``g_rsp[3].u_buffer/entry_q[208]``, 495.9 ps late) against
fetch-and-commit's ``beat_data[99]`` (380.0 ps early), so what limits it is
fetch-and-commit's routed tree, 48.9 ps wide against the 30 ps share, and the
top flops' own spread (418.8 to 463.2 ps midway).

Open
----

* The flat clock budget (skew, sink window, partition spreads, uncommon
  insertion, trunk branches), in ``signoff/pending``.
* Fetch-and-commit's early leaves: neither pads (no room) nor weaker
  drivers (slew-bound, an hour's route for 3.8 ps) close its spread; a tree
  rebuilt with the routed wires' delays, or its early groups placed away
  from the north strip, is not tried.
* A ``make signoff`` from a clean checkout of ``2c22dc9`` in one go was not
  run; run 6 was resumed twice across two fixes.
