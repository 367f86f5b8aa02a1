Partitions: detailed routing
============================

First detailed routes
---------------------

The first detailed routes started from the global routes in
partition_first_tree_and_route (no overflow, setup within 20 ps), at four
threads each, and were stopped before they converged.

``ocu_fetch`` ran six optimisation passes in two and a half hours::

   [INFO DRT-0199]   Number of violations = 10831.
   [INFO DRT-0267] cpu time = 01:11:43, elapsed time = 00:20:02, memory = 4213.89 (MB), peak = 5084.06 (MB)
   ...
   [INFO DRT-0199]   Number of violations = 1129.
   [INFO DRT-0267] cpu time = 00:20:56, elapsed time = 00:13:48, memory = 4499.36 (MB), peak = 5957.03 (MB)

Of the 1,129 violations in the report of the fifth pass, 1,093 lay in one
corner of 15 by 15 um, at x 35 to 50 um and y 120 to 135 um: the north-east
corner, where the AXI inputs and the ports of banks 2 and 3 enter. The bank's
first pass took 49 minutes and left 8,815 violations (595 shorts and 418
end-of-line errors on M2, 642 spacing errors on M3), and its second pass still
had 2,998 when it was stopped after an hour.

Cause
-----

The cell area in 5 um bins of the databases after global routing shows the
crowding. In fetch-and-commit the north part, above the park stack, held 75 to
100% of each bin in cells, while the strip beside the stack held 45 to 75%. The
bank held 55 to 80% in most of its logic, with bins of 93 to 100% in its
middle. Both had been placed at a target density of 0.68 over an average of
56%, and the clock tree and hold repair added their cells where the logic was
densest. In fetch-and-commit, about 500 of the 1,053 endpoints that failed
hold before repair were port inputs, which the constraints then allowed to
change at the mean clock arrival, and their hold buffers went into the
north-east corner beside the pins.

Two changes followed, and every stage from the floorplan was run again:

- A target density of 0.60 in global placement for both partitions. Placed
  again at 0.60, fetch-and-commit's north part came to 65 to 80% per bin, but
  hold repair after the tree brought its north-east corner back to 96 to 103%.
- A minimum input delay of 20 ps on every partition input but the scan ports
  (Ownership check hub specification, Partition port budgets). A register
  outside gives that by its clock-to-output, and the top adds the hold buffers
  for the hub's AXI and security inputs in its north strip, where there is
  room.

Fetch-and-commit routed
-----------------------

With both changes, fetch-and-commit went from the floorplan to a clean route in
one run (``make finish-ocu_fetch``, seven threads). Hold repair after the tree
inserted 878 buffers (4.7% of cell area) in place of 1,194. The north-east
corner, x 40 to 50 um and y 115 to 135 um, still held 88 to 102% per bin after
the tree. Its cells are the change and fill registers for the banks' ports
(210 scan flops) and 32 clock buffers, so the remaining crowding there comes
from the registers themselves, not from hold repair. The router cleared it::

   [INFO DRT-0199]   Number of violations = 7693.
   [INFO DRT-0199]   Number of violations = 1536.
   [INFO DRT-0199]   Number of violations = 1382.
   [INFO DRT-0199]   Number of violations = 60.
   [INFO DRT-0199]   Number of violations = 5.
   ...
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 06:07:07, elapsed time = 01:21:51, memory = 4591.07 (MB), peak = 6802.82 (MB)
   [INFO FLW-0950] 6_final: setup WNS 19.2 ps, TNS 0.0 ps (slow); hold WNS 2.1 ps (fast); 1925.3 um2 of cells, hold buffers 4.91%
   [INFO FLW-0951] 6_final: clock at SS 266.0 to 321.4 ps, mean 294.2, skew 55.3 ps over 2408 sinks, 56.8 ps of it at the pin

Slew after routing, and a failed ECO
------------------------------------

The first full sign-off run of fetch-and-commit (``signoff run
signoff/ocu_fetch.toml``) passed slack, routing, DRC and LVS, and failed the
slew limit on 50 pins at SS::

   FAIL  electrical   7 of 13 items passed, 182 s
           fail slew/func/SS: 50 pins over; worst _15186_/A 0.3714 ns (at most 0.32), _15078_/B 0.3709 ns (at most 0.32)

Most of them are loads of one net, ``net2439``, which a ``BUFx5`` from
placement repair drives to 46 pins. The flow's repairs had judged it on
estimated wires; the extracted wires give 371 ps against the limit of 320.

A scripted ECO on the routed database was tried: extraction, ``repair_design``
with a 15% margin, ``detailed_placement``, the wires of the changed nets
removed, and incremental global and detailed routing. Its extraction gave
exactly sign-off's figure (``_15186_/A 320.00 371.37 -51.37 (VIOLATED)``), and
the repair was small::

   [INFO RSZ-0034] Found 22 slew violations.
   [INFO RSZ-0039] Resized 4 instances.
   [INFO RSZ-0038] Inserted 26 buffers in 21 nets.
   [INFO FLW-0970] ECO: 155 nets to route again

The detailed router, however, routed every net again from the stored guides
over the wires that were kept, and reported 239,407 violations a third of the
way through its first pass, so the run was stopped and the ECO stage was not
kept. The slew misses stand in ``signoff/pending``. The fix that follows is a
margin of 15% on slew and capacitance in the flow's own repairs before
detailed routing (``SLEW_MARGIN``, ``CAP_MARGIN``); it has not been run yet.

Bank routed
-----------

The bank, placed at 0.60 with the 20 ps input floor, routed clean in 2 h 49
min at seven threads. Its violations fell more slowly than fetch-and-commit's
in the first passes, since it has twice the cells at the same pin density
(13 to 19 pins per um2 in 5 um bins)::

   [INFO DRT-0199]   Number of violations = 8513.
   [INFO DRT-0199]   Number of violations = 1332.
   [INFO DRT-0199]   Number of violations = 983.
   [INFO DRT-0199]   Number of violations = 51.
   [INFO DRT-0199]   Number of violations = 5.
   [INFO DRT-0199]   Number of violations = 5.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO FLW-0950] 6_final: setup WNS 16.1 ps, TNS 0.0 ps (slow); hold WNS 1.4 ps (fast); 3761.1 um2 of cells, hold buffers 4.32%
   [INFO FLW-0951] 6_final: clock at SS 264.7 to 317.0 ps, mean 294.8, skew 52.3 ps over 4267 sinks, 37.7 ps of it at the pin

.. list-table::
   :header-rows: 1

   * - run
     - setup WNS (SS)
     - hold WNS (FF)
     - hold buffers
     - first pass, violations
     - detailed route
   * - ``ocu_fetch``, density 0.68, input floor 0
     - -4.6 ps at global route
     - +9.1 ps
     - 8.5%
     - 10,831
     - 1,129 after six passes, stopped
   * - ``ocu_fetch``, density 0.60, floor 20 ps
     - +19.2 ps routed
     - +2.1 ps
     - 4.9%
     - 7,693
     - 0 after nine passes, 1 h 22 min
   * - ``ocu_bank``, density 0.68, input floor 0
     - -0.9 ps at global route
     - +5.0 ps
     - 4.3%
     - 8,815
     - 2,998 in the second pass, stopped
   * - ``ocu_bank``, density 0.60, floor 20 ps
     - +16.1 ps routed
     - +1.4 ps
     - 4.3%
     - 8,513
     - 0 after eight passes, 2 h 49 min

The flow's figures above come from its own extraction at the end of the
finishing stage. The sign-off figures are in signoff.csv.
