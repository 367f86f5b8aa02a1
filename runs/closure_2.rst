Closure, second pass: the ECO stage and fetch-and-commit's routing
===================================================================

This pass followed the release run of ``741ccfa`` (``closure.rst``): an ECO
stage on the routed database of every level, fetch-and-commit's routing that
had stopped with 60 violations, and the top's hold miss at SS. Two runs of
``make signoff`` on a clean checkout with the pinned thread counts (bank and
fetch-and-commit 7, the top 13) decided it:

* Run 1: ``make signoff`` started at ``b0345fe``; ``fa882bf`` and ``18d49ec``
  were pulled into the checkout while the partitions were routing and changed
  only ``flow/eco.tcl`` and the README, before any ECO ran. Every level was
  built again from its floorplan, since ``flow/floorplan.py`` had changed.
* Run 2: the checkout pulled to ``0fcc325`` and ``make signoff`` run again,
  with the sign-off steps at ``e6979cf`` (``signoff/pending`` only).
  Fetch-and-commit's routing, ECO and finishing stages of ``0fcc325`` were
  built in a second checkout of the same commit, mounted at the same path in
  a private mount namespace with its own build folder, and that partition's
  build folder was copied in; its stamps matched, so ``make`` reran none of
  its stages. Fetch-and-commit's sign-off: ``SIGNOFF OPEN``, 25 passed. The
  bank's ECO ran again with the new script and its sign-off failed the port
  skew check on the one register that the ECO had moved (below), so the run
  was stopped while the top was routing.
* Run 3: the checkout pulled to ``b498020`` (a moved clock pin stays on its
  own tree) and ``make signoff`` run again. The ECO and finishing stages of
  both partitions were run first in the same checkout with ``make
  finish-LEVEL``, then ``make signoff`` built the views and the whole top and
  ran every sign-off step.

ECO stage
---------

``make eco-LEVEL`` (``flow/eco.tcl``) runs between detailed routing and
finishing at every level, and ``make signoff`` runs it. Its steps:

#. It needs a routing without violations; with violations left by routing it
   makes no change and passes the routed database on, so that sign-off
   reports them.
#. It extracts the routed database (both corners read the one extraction, as
   finishing does).
#. A register clock pin more than 30 um (``ECO_CLOCK_SINK_UM``) from its leaf
   buffer moves to the nearest leaf net behind the same clock gate or port,
   through the same number of inverters.
#. Drivers of nets over the slew limit on the extracted wires are sized up,
   one drive strength a round, up to four rounds.
#. Setup (SLVT logic cells allowed in the partitions) and hold at both corners
   are repaired to the flow's margins, on estimated wires for the nets it
   changes.
#. Cells that the repair left alone are locked around legalization; nets whose
   pins changed or whose cells moved lose their wires and are routed again
   from an incremental global route, with the clock nets' non-default rules
   taken off for that route and put back after it. A pin without an access
   point (DRT-1231) sends its net to be routed again, up to three times.
#. It extracts again. An ECO that leaves the block worse (more slew pins, a
   worse slew slack below zero, a setup or hold miss that grew, or routing
   violations) is not taken, and the routed database goes on unchanged.

Trials on copies of the release run's databases, at 4 threads:

.. list-table::
   :header-rows: 1

   * - database and script
     - before
     - after
     - what it showed
   * - top of ``741ccfa``, first script (repair_design everywhere)
     - setup +35.7 ps; hold +0.8 ps (fast), -5.4 ps (slow); 0 slew pins
     - setup +36.0 ps; hold +7.6 ps (fast), +27.5 ps (slow); 34 slew pins;
       41 cells added, 94 nets routed again, 0 DRC violations, 16 min
     - repair_design judged every net on estimated wires, found 24 slew
       misses where the extraction had none, and rebuffered a 72-load net
       with an RVT cell (the top reads RVT only for port drivers): 343 ps of
       slew once routed. The stage now sets the flow's cells to avoid and no
       longer runs repair_design.
   * - fetch-and-commit of ``741ccfa`` (60 routing violations left), first
       script
     - setup +44.5 ps; hold +6.3 ps (fast); 27 slew pins
     - 89 cells added, 171 nets to route again; the route started at 3,813
       violations, stopped once on DRT-1231, and stood at 434 after 16 more
       passes, when it was stopped
     - an ECO needs a clean routing (step 1)

In the runs, at the pinned thread counts:

.. list-table::
   :header-rows: 1

   * - level, run
     - extracted before
     - extracted after
     - changes
     - taken
   * - bank, run 1
     - setup +31.2 ps; hold +5.5 ps (fast), +22.2 ps (slow)
     - setup +38.0 ps; hold +8.8 ps (fast), +22.2 ps (slow); 0 slew pins
     - 49 cells added, 12 resized, 133 nets, 0 DRC, 517 s
     - yes
   * - bank, run 2
     - the same
     - setup +38.4 ps; hold +8.8 ps (fast), +22.1 ps (slow); 0 slew pins
     - ``u_pipeline.pointer[1]`` moved from a leaf 65.4 um away to one 8.5 um
       away; 50 cells added, 12 resized, 137 nets, 0 DRC, 494 s
     - yes; sign-off then failed port skew on that register (86.8 ps from
       the mean at SS, 55.6 allowed): the new leaf fed the clock gates'
       balance chains, not the registers. From ``b498020`` a pin moves only
       to a leaf of its own tree.
   * - fetch-and-commit, run 1
     - 5 routing violations left
     - not run
     - none (step 1)
     - no
   * - fetch-and-commit, first try on run 2's routing (script of ``3b6adcb``)
     - setup +15.0 ps; hold -2.5 ps (fast), +4.9 ps (slow); 12 slew pins
     - setup -1.2 ps; hold +6.3 ps (fast), +11.1 ps (slow); 30 slew pins
     - repair_design added 233 cells; 441 nets, 0 DRC, 513 s
     - (written; the run was not carried on)
   * - fetch-and-commit, run 2 (script of ``0fcc325``)
     - the same
     - setup +14.4 ps; hold +5.9 ps (fast), +9.4 ps (slow); 12 slew pins,
       worst slew slack -183.9 ps (-9.6 before)
     - two flops moved from leaves 42.9 and 66.0 um away to leaves 2.9 and
       4.4 um away; one driver sized up, which met the slew limit on the
       extracted wires; hold repair on estimated wires added 158 cells; 396
       nets, 0 DRC, 640 s. Three pins behind the new hold cells read 504 ps
       of slew once routed.
     - no (worse)
   * - top, run 1
     - setup +132.3 ps; hold -1.2 ps (fast), +12.0 ps (slow)
     - setup +132.3 ps; hold +9.9 ps (fast), +12.0 ps (slow); 0 slew pins
     - 45 hold cells, 90 nets, 0 DRC, 342 s
     - yes

The flow repairs hold on estimated wires; in the full north strip of
fetch-and-commit that put hold cells where their routed nets broke the slew
limit. What is left to write is a hold repair that judges the extracted wires
(a delay cell at each failing endpoint, from sign-off's parasitics) in place
of ``repair_timing -hold`` there.

Fetch-and-commit's north strip
------------------------------

Of the release run's 60 routing violations, 55 lay in the north-east corner.
The 9 x 8 um there (x 39 to 48, y 126 to 134) held 521 cells at 100% of its
area: 98 flops, 93 AND2 (the reset gates of the read data register), 74 input
buffers and 91 delay cells. Traced back through the buffers, 67 of the hold
cells in it sit on ``axi_rdata`` inputs, 31 on scan paths and 1 on a bank
port. The read data channel (267 inputs) had the east end of the north edge,
beside the ports of banks 2 and 3.

The north edge now runs security, write address, read address, write
response, read data and write data from west to east (``b0345fe``): the read
data takes the middle, nearer the park SRAMs' pins on the stack's west face,
and the write data (registered outputs, no hold buffers) the east end. The
bank port groups share the side edges above the park stack, 12.1 um each
instead of 9.5.

At global route (7 threads), against the release run: setup +57.0 ps (+51.1),
hold -1.2 ps (+8.4), 0 overflow, wire 185,835 um (185,474). The 5 um bins
over 90% cell density went from 24 to 19; the north strip as a whole stays
full, with 1,036 um2 of cells in its 1,196 um2 (86.6%: flops 47.6%, logic
25.7%, hold cells 10.9%, port buffers 8.4%, clock buffers 4.5%). A trial with
one site of padding on each side of every cell (placement density 0.80 to
hold the padded area) stopped in the tree stage's legalization (DPL-0036) on
flops, output buffers and hold cells of the north strip: the strip has no
room for padding.

Detailed routing, 7 threads, violations after each pass:

.. list-table::
   :header-rows: 1

   * - run
     - passes 0 to 4
     - 5 to 9
     - 10 to 14
     - 15 to 21
     - time
   * - release run, ``741ccfa`` (stopped at 20)
     - 11,517 4,403 4,382 1,479 1,017
     - 843 677 642 621 603
     - 349 325 285 279 159
     - 160 134 134 92 70 60
     - 1 h 58 min
   * - run 1 (stopped at 20)
     - 11,864 4,429 4,308 1,698 1,255
     - 814 491 468 458 367
     - 181 107 96 50 18
     - 11 7 7 5 5 5
     - 1 h 46 min
   * - run 2 (up to 64 passes, ``3b6adcb``)
     - the same
     - the same
     - the same
     - 11 7 7 5 5 5 0
     - 1 h 55 min

The north-east corner cleared by pass 10 with the new pins. The five
violations of run 1's last passes lay in the strip beside the stack (x 6 to
13 um, y 83 to 93 um), M3 spacing and shorts against the supply's via stacks
and between signal nets; the 22nd pass cleared them. The pass limit is back at
the flow's 64, as a guard. Fetch-and-commit's setup at sign-off fell from
+37.9 ps (release run) to +15.0 ps, on a path inside the tracker logic
(``u_tracker.held_slot_q[39]`` to ``u_tracker.eligible_q[60]``); why the new
pins moved it was not looked into.

Fetch-and-commit's clock tree
-----------------------------

Sign-off's clock check found one register clock pin at 64.2 ps of slew at TT
(60 allowed): ``beat_slot[1]``, hung by the tree builder on a leaf buffer 42.9
um away, with a second flop 66.0 um away on the same leaf. The tree stage's database
of a trial build from the same inputs already had them. The bank has one such flop
(``u_pipeline.pointer[1]``, 65.4 um, within the limit). The ECO's step 3
moves them, but fetch-and-commit's ECO was not taken, so the miss stands.

Run 3: the result
-----------------

``make signoff`` of ``b498020`` in the checkout, pinned thread counts; the
texts (not the names) of ``signoff/pending`` rows were brought to these
figures after the run. ``scripts/signoff_summary.py``: 12 of 15 steps passed
(the sign-off of fetch-and-commit and of the top are open, flat timing fails).

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - setup SS
     - hold
     - DRC, LVS
     - IR drop
     - slew pins
     - hold buffers
     - SLVT
     - detailed route
   * - ``ocu_bank``
     - ``SIGNOFF PASS``, 28 passed
     - +38.3 ps, TNS 0
     - +8.7 ps (FF)
     - 0, pass
     - 0.33%
     - 0
     - 7.27%
     - 10.9%
     - 1 h 04 min, 7 passes (run 1, the same routing)
   * - ``ocu_fetch``
     - ``SIGNOFF OPEN``, 25 passed
     - +15.0 ps, TNS 0
     - -2.5 ps (FF), 1 of 7,805 endpoints
     - 0, pass
     - 0.95%
     - 12 at SS (worst 0.3296 ns), 8 at FF; one clock pin at 64.2 ps (TT)
     - 8.61%
     - 10.4%
     - 1 h 55 min, 22 passes (run 2's second checkout)
   * - ``ocu_hub``
     - ``SIGNOFF OPEN``, 28 passed (levels open on fetch-and-commit)
     - +98.6 ps, TNS 0
     - +9.2 ps
     - 0, pass
     - 1.02%
     - 0
     - 9.20%
     - 0%
     - 19 min at 13 threads, 7 passes

The top's ECO moved six of its register clock pins 37 to 66 um nearer to a
leaf of their tree and added 43 hold cells (hold +4.0 to +9.2 ps at FF).

Flat timing (``make flat-timing`` in the run): setup +18.0 ps (func SS) and
+876.9 ps (shift SS); hold -0.6 ps at FF in both modes on one endpoint, the
same scan path inside fetch-and-commit that misses alone; insertion 525.9 ps
(at most 595); skew 120.0 ps against 100, from u_bank0's
``entry_gn[28][19]`` (525.9 ps late) to the top's ``u_regs/write_q`` (400.2
ps early); midway arrivals 430.1 to 490.6 ps around M 469.3 ps; bank trees
33.6 ps and fetch-and-commit's 49.8 ps against 30; fetch-and-commit's mean
13.1 ps and the top's flops 21.8 ps before M. Standard cells as
``scripts/check_targets.py`` counts them: 4 x 27,020 + 15,042 + 17,017 =
140,139.

With the derates, a sink's late and early arrival lie about 59 ps apart at
this insertion (525.9 late against 490.6 midway, 400.2 early against 430.1),
so a skew of 100 ps needs the midway arrivals within about 41 ps, with the
bank trees alone spreading 33.6 ps. The clock balance, the trunk pads and the
ECO's clock moves have not reached that; less insertion or a tighter tree in
every partition is what is left.

What is open
------------

* Fetch-and-commit's hold (-2.5 ps, one scan path), its 12 slew pins and one
  clock pin: the ECO meets all three on extracted wires, but its hold repair,
  which judges estimated wires, leaves new slew misses in the north strip, so
  it is not taken. A hold repair on the extracted wires (a delay cell at each
  failing endpoint) is the next step.
* The skew and the clock budget items above.
* The top's flops sit 21.8 ps before M; not looked into.
