Clean rebuild with make signoff
===============================

We ran ``make signoff`` once on a fresh clone of commit ``4439b0e``, in a build
folder of its own, with the partitions side by side::

   make signoff -j4 FLOW_CORES_ocu_bank=9 FLOW_CORES_ocu_fetch=5 FLOW_CORES_ocu_hub=12 \
     SIGNOFF_CORES_ocu_bank=4 SIGNOFF_CORES_ocu_fetch=4 SIGNOFF_CORES_ocu_hub=12

The flow differed from the first pass in four ways, each taken from a miss of
that pass:

* ``repair_design`` worked to 80% of the slew and load limits (``SLEW_MARGIN``
  and ``CAP_MARGIN`` of 20), since routed slews had come out up to 16% over the
  figures it judged on estimated wires.
* The hold margin was 10 ps in the partitions (5 before), since the routed bank
  had kept only +1.4 ps.
* Fetch-and-commit's SRAM straps stood 1.8 um apart (5.4 before), to bring the
  nearest via closer to the tracker's supply point, where sign-off had read
  1.82% of drop.
* The top's flow mode left ``test_mode`` free and timed ``rst_n`` and
  ``presetn`` for hold as shift does, so that repair pads the reset bypass.

Bank
----

The bank went to GDS in 2 h 16 min. Detailed routing took 1 h 56 min at nine
threads, against 2 h 49 min at seven in the first pass, and started from fewer
violations::

   [INFO DRT-0199]   Number of violations = 8630.
   [INFO DRT-0199]   Number of violations = 1279.
   [INFO DRT-0199]   Number of violations = 1045.
   [INFO DRT-0199]   Number of violations = 51.
   [INFO DRT-0199]   Number of violations = 5.
   [INFO DRT-0199]   Number of violations = 5.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO FLW-0950] 5_1_grt: setup WNS 1.5 ps, TNS 0.0 ps (slow); hold WNS 10.0 ps (fast); 3870.6 um2 of cells, hold buffers 6.70%
   [INFO FLW-0950] 6_final: setup WNS -48.5 ps, TNS -423.9 ps (slow); hold WNS 5.4 ps (fast); 3870.6 um2 of cells, hold buffers 6.70%

Sign-off read the same setup figure::

   FAIL  slack        35 of 36 items passed
   FAIL  electrical   11 of 13 items passed
   OPEN  mutants      1 of 2 items passed
   SIGNOFF FAIL ocu_bank (not signed off): 23 passed; failed: slack, electrical; open: mutants

.. list-table::
   :header-rows: 1

   * - figure
     - first pass
     - this run
   * - setup WNS at SS (sign-off)
     - +16.1 ps
     - -48.5 ps, 25 endpoints, TNS -424 ps
   * - hold WNS at FF (sign-off)
     - +1.4 ps
     - +5.4 ps
   * - hold buffers
     - 4.32%
     - 6.70%
   * - pins over the slew limit
     - 0
     - 8 at FF, worst 0.3222 ns against 0.32
   * - tree at SS, flow's extraction
     - 264.7 to 317.0 ps
     - 265.9 to 322.3 ps

The worst path, ``_39908_/QN`` to ``miss_gn[15]$_DFF_P_/D``, had +1.5 ps at
global route. Routed, its two nets of 85 loads, each driven by a BUFx10 from
placement repair (``place3365``, ``place2688``), took 87 and 68 ps of wire to
their far loads, at slews of 267 and 208 ps, and the capture flop sits 51 ps
earlier in the tree (264.7 ps) than the launch flop (315.9 ps). The larger hold
margin added 2.4 points of hold buffers. The eight slew pins are 2 ps over the
limit at FF, in both modes. The mutants stay open because this run's bench was
the one before the new scenarios; the bank's draw on the new bench caught 17 of
20 control mutants (Verification plan, Mutation testing).

Fetch-and-commit
----------------

Detailed routing of fetch-and-commit at five threads did not converge. It fell
from 9,997 violations to 17 in twelve passes (1 h 30 min) and to one by the
19th, a Metal Spacing on M3, which it still had when the 46th pass began, over
five hours after routing started::

   [INFO DRT-0199]   Number of violations = 1.
   Viol/Layer          M3
   Metal Spacing        1
   [INFO DRT-0195] Start 46th stubborn tiles iteration.

The first pass's fetch-and-commit, with the 5.4 um straps, routed clean in nine
passes. In this run the violations of the later passes spread over M2 to M5, with 22 of the 166 violations of
the sixth pass on M5, so the denser straps over the SRAMs are not shown to be
the cause of the slow passes. The one that stays is between a signal and VSS
on M3 at (44.63, 126.88), 18 um north of the tracker SRAM (35.86 to 50.49 by
102.77 to 108.77 um). The only VSS shapes on M3 there are the via stacks of
the core grid from M2 to M5, which this run did not change. Since the top's
views need the routed partition, the top of this run could not start in the
session. The top was built instead on the routed partitions of the first pass,
with this run's flow (``ocu_hub_back_end.rst``, Top on the routed partitions).

ECO on the routed bank
----------------------

A scripted ECO on a copy of the routed bank (repair at the extracted wires,
cells locked around legalisation, the wires of changed nets destroyed, an
incremental global route and detailed route) did not reach a repair. With the
SPEF alone, ``repair_design`` dropped the extracted wires (EST-0027) and saw
+4.2 ps where sign-off reads -48.5 ps; with the parasitics source set to
detailed routing it stopped at RSZ-0074 ("found route to 1 pins, expected 2")
on a local net. A trial route of a small change showed that ``detailed_route``
on the routed bank runs pin access and track assignment over the whole block
and needed over 10 minutes for half of its first pass. No ECO stage is in the
flow, and the script is not committed.

Bank clock tree
---------------

An experiment on the first pass's ``4_cts.odb`` (SS only, placement parasitics,
clock wires on M5; not part of the flow) measured where the bank's 52 ps of
tree go:

.. list-table::
   :header-rows: 1

   * - sinks
     - count
     - arrival at SS
   * - ungated register tree
     - 869 flops
     - 330.7 to 352.1 ps
   * - SRAM clock pins on register leaves
     - 4
     - 318.4, 352.1, 362.8, 364.6 ps
   * - behind the 164 clock gates
     - 3,394 flops
     - subtree means 310.8 to 363.5 ps

Padding the clock pin of each gate whose subtree came early (52 BUFx2 in two
rounds, to 345 ps) narrowed the whole tree from 53.8 to 46.2 ps, with the SRAM
pins then at both ends. A tree within the budget of the skew target needs the
SRAM pins driven from leaves of their own near the macro and the gated
subtrees balanced against the register tree, as the specification states
under Clock latency budget.

Second run on the same checkout (0dd324b)
-----------------------------------------

We brought the clean clone to ``0dd324b``, which stops fetch-and-commit's
detailed routing after 20 passes, and ran ``make signoff -j4
FLOW_CORES_ocu_fetch=12 FLOW_CORES_ocu_hub=12``. The bank's stages were up to
date by their stamps and were not rerun. Fetch-and-commit was routed again
from its global route, and the top was built from synthesis to GDS.

* Fetch-and-commit's router kept the same single M3 spacing violation
  (``_03577_`` against VSS) from its 17th pass to the 20th.
* The top's detailed route took 51 min at 12 threads (6,628 violations to 0).
* The top's sign-off step did not start, because fetch-and-commit's verdict
  failed and make treated that as a failed prerequisite. It was run by hand on
  the same build (``signoff run signoff/ocu_hub.toml -j 13 --record``), and so
  was ``make flat-timing``. ``flow/signoff.mk`` now lets every step run.

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - setup SS
     - hold FF
     - open or failed
   * - ocu_bank
     - SIGNOFF OPEN, 24 passed
     - -48.5 ps
     - +5.4 ps
     - slack, slew (8 pins)
   * - ocu_fetch
     - SIGNOFF FAIL, 22 passed
     - -126.1 ps
     - +7.2 ps
     - slack, 1 M3 spacing violation; slew and IR drop now pass
   * - ocu_hub
     - SIGNOFF FAIL, 26 passed
     - +145.8 ps
     - +0.8 ps
     - levels (the partitions), slew

Flat timing: setup func SS -117.6 ps (96 endpoints), shift SS +923.3 ps; hold
+5.4 ps in both modes; insertion delay 519.7 ps (at most 595); skew 134.1 ps
(at most 100); every partition and trunk latency within its budget, the top's
flops at 410.9 to 486.9 ps against 450 to 520. Hold buffers: top 7.82%, bank
6.70%, fetch 7.93%.

Fetch-and-commit's worst path starts at the tracker SRAM, whose read data bit
fans out to 25 loads 60 to 90 um away. It had +2.1 ps at global route. The
first pass, with SRAM straps at 5.4 um, met setup with +19.2 ps.

A routed ECO of the bank was tried on 3 threads: splitting the six slow
high-fanout nets with 28 buffers gave +26.0 ps on estimated wires, but
detailed routing re-routed the whole block, added 1,223 violations and was
stopped after 4 h 13 min. No ECO result exists.
