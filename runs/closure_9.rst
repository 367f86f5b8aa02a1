Run 7: the layout again after three RTL mends
=============================================

Three faults of the RTL were mended after release 1.1, each with a bench
scenario that failed before the mend (``doc/verification.rst``, Results):

* ``rst_n`` low at exactly two ``clk`` edges. The top left reset two edges
  before the partitions entered theirs, so it took the banks' stale responses
  and their acknowledges reached banks that had just cleared their counts. The
  top's ``rst_sync_n`` and output gate are now held two cycles past the
  partitions' reset source (``ocu_reset_sync``, ``HOLD``), and the gate also
  covers ``sec_ack_valid`` (``d0792d0``).
* An APB write refused with ``pslverr`` across a short hub reset still took
  effect. The register handshake's synchroniser and acknowledge now stay out
  of the hub reset, an unserved request is acknowledged with ``hub_alive`` low,
  and the APB slave completes every raised request on its acknowledge
  (``d0792d0``).
* A bank held 511 waiters. A check is now also admitted on the two waiter
  SRAMs' margin together while the drain holds no list and no fill or install
  is in B1 (``364661d``).

The bank and the top changed, so both are laid out again. Fetch-and-commit's
inputs did not change, but no earlier build was left on this machine, so run 7
builds every level from an empty ``build/``.

How the run was made
--------------------

Run 7 is ``make finish-ocu_fetch`` and ``make finish-ocu_bank`` in one clean
checkout at the pinned thread counts (7 each, side by side), followed in the
same checkout by ``make signoff``. Fetch-and-commit started from ``8c5703f``,
the bank from ``f62d0f7``. Later commits were pulled into the checkout while
the partitions ran. The stamps hash every stage input, and ``make -n`` after
each pull showed no partition stage to run again, since the later commits
change no file that a partition stage reads (the bank's RTL aside, which was in
before the bank started).

Stage times
-----------

Wall-clock times of each stage, from the stamps that the flow writes when a
stage ends. The two partitions ran side by side at 7 threads each, and for
parts of the morning the bench, mutation and CI runs of the mends shared the
machine.

.. list-table::
   :header-rows: 1

   * - stage
     - ``ocu_fetch``
     - ``ocu_bank``
   * - synthesis
     - 0:39 (11,310 cells)
     - 2:54 (22,963 cells)
   * - floorplan
     - 1:20
     - 1:16
   * - placement
     - 1:56
     - 5:16
   * - clock tree
     - 2:08
     - 11:06
   * - global route
     - 6:08
     - 6:38
   * - detailed route
     - 4:58:55 to 0 violations (wire length 166,059 um), restarted from
       the global-route stamp beside the trials below; the first attempt
       had stopped with the session after 5:23 at pass 21 with 2 violations
     - 3:10:56 (passes 0 to 3, 5,978 to 58 violations, then stubborn
       tiles to 0)
   * - ECO
     - 1:17:02 (20 cells added, 27 resized, 123 nets routed again, 0
       violations)
     - 29:02 (1 cell resized, 9 nets routed again, 0 violations)
   * - GDS
     - 1:56
     - 4:05

The flow's own figures at the tree stage and at global route (setup at SS,
hold at FF, propagated clocks):

.. list-table::
   :header-rows: 1

   * - level, stage
     - setup WNS
     - hold WNS
     - hold buffers
     - clock sinks at SS
   * - ``ocu_fetch``, ``4_cts``
     - +76.0 ps
     - +7.9 ps
     - 7.88%
     - 287.6 to 317.3 ps, 29.7 ps
   * - ``ocu_fetch``, ``5_1_grt``
     - +57.0 ps
     - -1.2 ps
     - 8.61%
     - 330.7 to 370.2 ps, 39.5 ps
   * - ``ocu_bank``, ``4_cts``
     - +48.8 ps
     - +9.3 ps
     - 6.92%
     - 329.2 to 368.5 ps, 39.3 ps
   * - ``ocu_bank``, ``5_1_grt``
     - +50.5 ps
     - +10.0 ps
     - 6.99%
     - 336.9 to 380.1 ps, 43.2 ps

The bank's ECO balanced its subtrees as in the trials of
``runs/closure_8.rst``: ``delaybuf_20_clk`` went from BUFx12 to BUFx4, the
delay-buffer subtree moved from 300.4 / 314.9 / 320.6 ps to 305.7 / 321.2 /
326.9 ps (earliest / median / latest), the main subtree stayed at 306.4 /
324.3 / 340.3 ps, and the sinks' range narrowed from 39.8 to 34.6 ps. No
repair was needed. The finished bank has setup +58.7 ps at SS, hold +5.2 ps
at FF and 7.00% hold buffers (the flow's figures at ``6_final``).

``signoff run signoff/ocu_bank.toml`` on the finished bank, without
``--record`` (23 min at 7 threads, beside fetch-and-commit's routing): 27
checks passed, among them slack (setup +58.7 ps, hold +5.2 ps), drc, lvs,
equiv, crossings, gatesim, bench and mutants. The record check failed on one
figure, the wire length (169,090 um against the 173,220 um that release 1.1
recorded, with 3,460 um allowed), since the layout changed and the run did
not write its figures. ``make signoff`` runs each level with ``--record``. The
checkout had no specification lock beside it in that run, so lock was not
applicable; it has one now.

The top was synthesized on its own from the mended RTL
(``make synth-ocu_hub`` in a working copy of ``c956522``): 12,822 cells,
against 12,714 in release 1.1.

Fetch-and-commit's detailed routing
-----------------------------------

The router's report of pass 5 puts 701 of its 814 violations (86%) in the
25 um square x 0 to 25 um, y 75 to 100 um, the west channel beside the upper
``fakeram7_64x256``, as in run 6. The floorplan was not changed in this run,
so the routing time there stands.

Fetch-and-commit's routing square, read again
---------------------------------------------

The restarted detailed route repeated run 6's violation counts pass for pass
(11,864, 4,429, 4,308 and 1,698 after passes 0 to 3, and 0 after the stubborn
tiles of pass 21)
and took 4 h 59 min, against run 6's 3 h 51 min, since the trials below, the
bench, model and CI runs shared the machine for most of it. The ECO's subtree pass then read
the routed sinks as 298.6 / 313.8 / 338.7 ps in the delay-buffer subtree and
302.9 / 320.0 / 342.7 ps in the main one (earliest / median / latest), the
figures it had read on a copy of run 6's routed database
(``runs/closure_8.rst``), and sized ``delaybuf_11_clk`` from BUFx12 to BUFx5
as in that trial.

Fetch-and-commit's ECO (1 h 17 min at 7 threads, on a machine otherwise idle
but for the first minutes) also sized ``clkbuf_regs_0_clk`` from BUFx12 to
BUFx4, again as in the trial. After its repair and new wires the delay-buffer
subtree reads 304.6 / 319.8 / 343.6 ps and the main subtree 304.9 / 322.2 /
344.1 ps, and the sinks' range narrowed from 44.1 to 39.5 ps. Setup went from
+15.0 to +27.1 ps at SS and hold from -2.5 to +4.4 ps at FF, with 12 slew
pins fixed, 20 cells added, 27 resized and 123 nets routed again to 0 DRC
violations and 0 antenna nets. The flow's figures at ``6_final``: setup
+27.1 ps, hold +4.4 ps, 15,062 cells (2,050.9 um2), 8.60% hold buffers, and
the clock at SS 304.6 to 344.1 ps over 2,408 sinks. These are the trial's
figures of ``runs/closure_8.rst`` to the tenth of a picosecond.

Run 7's detailed route of fetch-and-commit was restarted from its global-route
stamp in the same checkout (pass 0 gave 11,864 violations, as in run 6). Its
global-route database and the router's reports of the first attempt were read
for the cause of the slow passes.

* After pass 10, 120 of the 181 violations lie in the 5 um square x 5 to 10 um,
  y 85 to 90 um, and all but one lie in x 0 to 15 um, y 80 to 95 um, west of
  the upper park SRAM. By layer: M3 93, M4 36, M2 34, M5 4, vias 14. Clock nets appear in 42 of the 362
  net entries, the supply in 27.
* The square x 3 to 16 um, y 80 to 95 um holds 149.5 um2 of cells in its
  195 um2 (77%) at global route: 63% after placement, 73% after the tree.
  The north-east corner (x 20 to 50 um, y 120 to 135 um) is fuller (87%) and
  routes in the first passes, so the cell density alone is not the cause.
* Six of the partition's 24 clock gates stand in that square (x 6.7 to
  11.0 um, y 80.5 to 92.9 um). Each gates 46 to 50 registers and drives a tree
  of its own (a root ``BUFx12`` with a non-default rule on its net, four leaf
  ``BUFx12`` and balance buffers), so 29 ``BUFx12`` overlap in the square, on
  top of the traffic from both park SRAMs north on M3.

A trial in a separate checkout tested whether the cells of the channel were
the cause. A placement blockage of 40% maximum density over the channel
(x 0 to 17.2 um beside the upper park SRAM, y 62 to 109 um), taken away before
detailed placement, was run to global route at 7 threads:

.. list-table::
   :header-rows: 1

   * - figure
     - run 7
     - trial
   * - setup at the tree stage
     - +76.0 ps
     - +49.1 ps
   * - clock sinks at SS after the tree
     - 287.6 to 317.3 ps, 29.7 ps
     - 287.9 to 334.1 ps, 46.3 ps
   * - global route
     - overflow removed after 9 extra iterations
     - overflow left after 30 extra iterations, 2,062 of the 2,079 congested
       tiles at y 105 um and above

The cells pushed out of the channel went north, where the north strip then
overflowed, and the gated trees spread. The trial was stopped in global route
and not taken. The remaining fix is the one of ``runs/closure_8.rst``, a
wider channel with a wider block, which changes the top's floorplan.

The mended top on trial views
-----------------------------

While fetch-and-commit routed, the top was built through its ECO in a separate
checkout of ``7a645a9`` at 6 threads, on the bank's final views from run 7 and
views of fetch-and-commit written from run 7's global-route database. These
are trial views, so the figures only show that the mended top RTL places and
routes as before. They are not the release's.

The top's detailed route took 1 h 57 min at 6 threads to 0 violations (6,518
after pass 0), beside fetch-and-commit's route. Its ECO took 46 min, added 2
delay cells for hold on extracted wires, routed 15 nets again to 0
violations, and its clock pass moved the sinks by -14.5 to 12.9 ps.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS
     - hold WNS
     - hold buffers
     - cells
     - overflow
   * - ``4_cts``
     - +100.0 ps
     - +9.9 ps
     - 8.3%
     - 16,954
     - not routed
   * - ``5_1_grt``
     - +95.5 ps
     - +10.0 ps
     - 8.3%
     - 17,003
     - 0
   * - ``5_2_route`` after the ECO
     - +133.7 ps
     - +5.5 ps
     - not read
     - 17,005
     - 0 violations

The top and the sign-off of every level
---------------------------------------

``make signoff`` ran in the same checkout from 21:32 to 00:50 (3 h 18 min)
with ``41d2ce9`` pulled in before the top's floorplan. No stage input of
any level changed after ``9c16ab0`` (``git diff 9c16ab0 41d2ce9`` touches
documents and run records only), and ``make`` found every partition stage
up to date. It wrote fetch-and-commit's views at SS, TT and FF, one corner a
session, and built the top from its floorplan at 13 threads on the final
views of both partitions.

.. list-table::
   :header-rows: 1

   * - top stage
     - wall clock
     - figures (setup at SS, hold at FF)
   * - floorplan, placement
     - about 1 min (it began when fetch-and-commit's sign-off step ended at
       21:50:35), 5:18
     -
   * - clock tree
     - 16:17
     - setup +82.7 ps, hold +10.0 ps, 8.12% hold buffers; top flops 433.8
       to 465.2 ps, partition pins 150.9 to 169.8 ps
   * - global route
     - 4:56
     - overflow 0, setup +83.4 ps, hold +10.0 ps, 8.20% hold buffers
   * - detailed route
     - 1:00:14 (55 min in the router, 6,419 violations after pass 0, 0 at
       the end)
     -
   * - ECO
     - 37:32
     - trunk trim: 4 buffers resized so that each partition's latest sink
       reads 462.2 to 464.9 ps on the extracted wires; 1 hold cell, 19 nets
       routed again, 0 DRC; setup +95.0 to +96.4 ps, hold +3.1 to +5.5 ps
   * - GDS
     - 8:24
     - ``6_final``: setup +96.4 ps, hold +5.5 ps, 16,899 cells, 2,469.7
       um2, 8.2% hold buffers

``make signoff``'s summary: 14 of 15 steps passed.

* ``signoff run signoff/ocu_bank.toml --record`` (7 threads): ``SIGNOFF
  PASS``, 28 passed; setup +58.7 ps, hold +5.2 ps, 169,088 um of wire,
  23.1 mW.
* ``signoff run signoff/ocu_fetch.toml --record`` (7 threads): ``SIGNOFF
  PASS``, 28 passed; setup +27.1 ps, hold +4.4 ps, 166,117 um, 18.5 mW.
* ``signoff run signoff/ocu_hub.toml --record`` (13 threads): ``SIGNOFF
  PASS``, 29 passed; setup +99.7 ps, hold +4.1 ps, 261,823 um, 117.1 mW.
  Its crossing check passed 7 of 7 items with the ``static`` entry that
  names only the constant bits.
* Own checks: reset unknowns, scan shift (9, 7 and 37 of them), targets and
  floorplan pass at every level.
* ``make handoff`` collected 30 files of 3 levels
  (``runs/handoff_run7_manifest.txt``).
* Excerpts of the summary, the verdicts and the flat timing are in
  ``runs/run7_reports.txt``.
* ``make flat-timing``: 44 passed, 13 failed. Setup and hold are met at SS
  and FF in both modes: setup +36.5 ps (func SS), +294.6 ps (func FF),
  +887.4 ps (shift SS), +991.6 ps (shift FF); hold +13.2 ps at SS and
  +5.5 ps at FF in both modes. Hold buffers 8.24% (top), 7.00% (bank),
  8.65% (fetch-and-commit). Insertion 496.4 ps (at most 595). The clock
  budget misses, as listed in ``signoff/pending``: skew 103.6 ps (at most
  100), midway arrivals 415.3 to 463.3 ps against 417.4 to 462.4 ps (M
  439.9 ps), partition spreads 33.9 to 34.0 ps (banks) and 53.4 ps
  (fetch-and-commit) against 30, M - C 408.9 ps (at most 400), and the five
  trunk branches, 131.6 to 134.1 ps (banks) and 156.6 ps (fetch-and-commit)
  against 121.2 to 144.1 ps.

``signoff run --release`` ran on the same build with its own ``--out`` for
each level, once that level's ``--record`` run had ended: the bank and
fetch-and-commit at one thread each beside the top's build, ``SIGNOFF PASS`` with 29 passed each, and the
top at 8 threads beside the flat timing and the hand-off, ``SIGNOFF PASS``
with 30 passed.

Why the clock budget still misses
---------------------------------

Read from ``build/flat_timing/clock.rpt`` of this run. The latest sink is one
of the top's own flops, ``g_rsp[2].u_buffer/entry_q[139]`` (496.4 ps late),
behind the clock gate of port 2's response buffer, and the earliest is
fetch-and-commit's ``beat_data[99]`` (387.6 ps early). The top's flops reach
the hub root through their own pad chain (``clkbuf_hub_flops_pad0`` to
``pad7``), not through the trunk stem, so the last pin that the two paths
share is ``clkbuf_hub_root/Y``, with 5.2 ps of common credit and C at
31.0 ps. On the trials of ``runs/closure_8.rst`` a bank held the latest sink,
the common pin was ``clkbuf_trunk_stem/Y`` and M - C was 382.5 ps. Here the
top's flops span 418.5 to 463.3 ps (midway), a 44.8 ps spread, against 416.1
to 458.8 ps in the first top of ``runs/closure_8.rst``, so the top's own tree, not the partitions' or the
trunk, now sets the skew, M - C and, measured from the hub root, the trunk
branches. The partitions' means lie within -4.4 to +2.6 ps of M. A next run
would narrow the top's gated groups (``g_rsp[0..3]``) on routed wires, as
the ECO already does for the partitions' subtrees; that needs a new top
layout and was not tried in this run.

Open
----

* Every level of the mended RTL is signed off with ``--record`` and
  ``--release``, and flat timing meets setup and hold at SS and FF. The
  clock budget across the hierarchy misses as listed above and in
  ``signoff/pending``, so the block is not signed off as a whole, as in
  release 1.1.
* Fetch-and-commit's routing time: the cause is read above, and the density
  trial did not cure it. A wider block stays the fix to try.
