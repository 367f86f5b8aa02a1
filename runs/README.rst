Runs
====

Each row is one run of the flow, with its setup figures at the slow corner
and hold at the fast corner, from the flow's own reports at the last stage
reached: placement parasitics and ideal clocks up to placement, propagated
clocks from the tree on, and the flow's own extraction once routed. Sign-off's
figures of the routed levels are in ``signoff.csv``. The area is the
standard-cell area of the run's last database, taps and macros aside. Runs
that decided something have a record beside this table.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - worst slack (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - area (um\ :sup:`2`)
     - record
   * - SE joined at the swap
     - ``ocu_fetch``
     - floorplan
     - -7,649
     - -39,547
     - not run
     - not run
     - not run
     - not kept
     - scan_enable_timing
   * - SE joined at the stitch
     - ``ocu_fetch``
     - ``repair_design``
     - -742.6
     - -933,198
     - not run
     - not run
     - not run
     - not kept
     - scan_enable_timing
   * - SE joined at the stitch
     - ``ocu_bank``
     - ``repair_design``
     - -915.1
     - -1,476,751
     - not run
     - not run
     - not run
     - not kept
     - scan_enable_timing
   * - multicycle scan enable, first RTL
     - ``ocu_bank``
     - detailed placement
     - -119.3
     - not kept
     - not run
     - not run
     - not run
     - not kept
     - partition_outlines
   * - multicycle scan enable
     - ``ocu_fetch``
     - detailed placement
     - -5.5
     - -10.1
     - not run
     - not run
     - not run
     - 1,867
     - partition_outlines
   * - committed RTL, 74.952 um wide
     - ``ocu_bank``
     - detailed placement
     - -86.4
     - -813
     - not run
     - not run
     - not run
     - 3,532
     - partition_outlines
   * - committed RTL, 72.36 um wide
     - ``ocu_bank``
     - detailed placement
     - -74.2
     - -904.5
     - not run
     - not run
     - not run
     - 3,530
     - ocu_bank_placement
   * - trial: ``ABC_AREA = 1``, 72.36 um wide
     - ``ocu_bank``
     - detailed placement
     - -163.0
     - -2,803
     - not run
     - not run
     - not run
     - 4,070
     - ocu_bank_placement
   * - trial: flat synthesis, 72.36 um wide
     - ``ocu_bank``
     - detailed placement
     - +50.7
     - 0
     - not run
     - not run
     - not run
     - 3,307
     - ocu_bank_placement
   * - trial: flat synthesis
     - ``ocu_fetch``
     - detailed placement
     - -17.3
     - -17.3
     - not run
     - not run
     - not run
     - 1,871
     - ocu_bank_placement
   * - flat synthesis, 70.47 um wide (CI run)
     - ``ocu_bank``
     - detailed placement
     - +74.9
     - 0
     - not run
     - not run
     - not run
     - 3,297
     - ocu_bank_placement
   * - flat synthesis, scan-out buffer at the last flop (CI run)
     - ``ocu_fetch``
     - detailed placement
     - +85.1
     - 0
     - not run
     - not run
     - not run
     - 1,871
     - ocu_bank_placement
   * - top, bank views 74.952 um wide, scan enable timed
     - ``ocu_hub``
     - detailed placement
     - -810.3
     - -66,145
     - not run
     - not run
     - not run
     - not kept
     - ocu_hub_first_placement
   * - top, bank views 72.36 um wide
     - ``ocu_hub``
     - detailed placement
     - +96.5
     - 0
     - not run
     - not run
     - not run
     - not kept
     - ocu_hub_first_placement
   * - top, bank views 70.47 um wide, tied outputs in the views
     - ``ocu_hub``
     - detailed placement
     - +113.8
     - 0
     - not run
     - not run
     - not run
     - 2,104
     - ocu_hub_first_placement
   * - PEND_DEPTH 33, final synthesis script, 71.604 um wide
     - ``ocu_bank``
     - detailed placement
     - +100.6
     - 0
     - not run
     - not run
     - not run
     - 3,382 (scan-inserted)
     - partition_outlines
   * - better clock gating, 51.57 by 136.33 um
     - ``ocu_fetch``
     - ``repair_design``
     - +96.5
     - 0
     - not run
     - not run
     - not run
     - 1,745
     - partition_outlines
   * - top, views of the final partition outlines
     - ``ocu_hub``
     - detailed placement
     - +76.3
     - 0
     - not run
     - not run
     - not run
     - 1,780 (synthesis)
     - ocu_hub_first_placement
   * - first clock tree, then global route
     - ``ocu_bank``
     - global route (detailed route running)
     - -13.3
     - -88.8
     - +9.9 (FF)
     - 0
     - not run
     - 3,842
     - partition_first_tree_and_route
   * - first clock tree, then global route
     - ``ocu_fetch``
     - global route
     - -4.6
     - -4.6
     - +9.1 (FF)
     - 0
     - not run
     - 2,007
     - partition_first_tree_and_route
   * - first detailed route, density 0.68
     - ``ocu_bank``
     - detailed route, stopped in its second pass
     - -0.9 (global route)
     - -0.9
     - +5.0 (FF)
     - 0
     - 2,998 when stopped
     - 3,751
     - partition_routing
   * - first detailed route, density 0.68
     - ``ocu_fetch``
     - detailed route, stopped after six passes
     - -4.6 (global route)
     - -4.6
     - +9.1 (FF)
     - 0
     - 1,129 when stopped
     - 2,007
     - partition_routing
   * - density 0.60, 20 ps input floor
     - ``ocu_fetch``
     - GDS
     - +19.2
     - 0
     - +2.1 (FF)
     - 0
     - 0
     - 1,925
     - partition_routing
   * - ECO of the routed fetch-and-commit (slew)
     - ``ocu_fetch``
     - ECO detailed route, stopped
     - not reached
     - not reached
     - not reached
     - not run
     - 239,407 a third into the first pass
     - not kept
     - partition_routing
   * - density 0.60, 20 ps input floor
     - ``ocu_bank``
     - GDS
     - +16.1
     - 0
     - +1.4 (FF)
     - 0
     - 0
     - 3,761
     - partition_routing
   * - top, views of the placed partitions
     - ``ocu_hub``
     - detailed route, stopped
     - +52.1 (global route)
     - 0
     - +2.9 (FF)
     - 0
     - 6,415 after the first pass
     - 2,549
     - ocu_hub_back_end
   * - top, routed fetch view and the bank's global-route view
     - ``ocu_hub``
     - GDS
     - +108.2
     - 0
     - -3.7 (FF)
     - 0
     - 0
     - 2,351
     - ocu_hub_back_end
   * - flat timing of all levels
     - all, flat
     - ``sta``, extracted
     - +19.8
     - 0
     - -13.7 (FF)
     - not applicable
     - not applicable
     - not applicable
     - flat_timing
   * - make signoff, clean checkout of ``4439b0e``
     - ``ocu_bank``
     - GDS
     - -48.5
     - -423.9
     - +5.4 (FF)
     - 0
     - 0
     - 3,871
     - clean_rebuild
   * - make signoff, clean checkout of ``4439b0e``
     - ``ocu_fetch``
     - detailed route, not converged
     - +2.1 (global route)
     - 0
     - +10.0 (FF, global route)
     - 0
     - 1 after 45 passes
     - 2,016
     - clean_rebuild
   * - ECO on the routed bank
     - ``ocu_bank``
     - repair, stopped (RSZ-0074)
     - -48.5 (before)
     - -423.9 (before)
     - +5.4 (FF, before)
     - not run
     - not run
     - not kept
     - clean_rebuild
   * - top on the routed partitions, margins of the clean rebuild
     - ``ocu_hub``
     - GDS
     - +124.8
     - 0
     - +2.6 (FF)
     - 0
     - 0
     - 2,463
     - ocu_hub_back_end
   * - flat timing, top on the routed partitions
     - all, flat
     - ``sta``, extracted
     - +19.8
     - 0
     - +1.4 (FF)
     - not applicable
     - not applicable
     - not applicable
     - flat_timing
   * - flow of ``16a563f``, stage by stage (first of the closure)
     - ``ocu_bank``
     - GDS
     - +33.6
     - 0
     - +5.9 (FF)
     - 0
     - 0
     - 3,900
     - closure
   * - flow of ``16a563f``, stage by stage (first of the closure)
     - ``ocu_fetch``
     - detailed route, stopped at pass 8 (1,050 violations)
     - +57.7 (global route)
     - 0
     - +8.0 (FF, global route)
     - 0
     - not finished
     - 2,018
     - closure
   * - clock balance trial, variant of ``16a563f``
     - ``ocu_bank``, ``ocu_fetch``
     - clock tree
     - +50.6, +75.7
     - 0
     - +9.1, +6.4 (FF)
     - not run
     - not run
     - 3,961, 1,997
     - closure
   * - tracker on top of the park stack, west edge, trial of ``2d00340``
     - ``ocu_fetch``
     - global route, stopped
     - not reached
     - not reached
     - not reached
     - extra iterations to remove overflow
     - not run
     - not kept
     - closure
   * - make signoff, clean checkout of ``741ccfa``
     - ``ocu_bank``
     - GDS
     - +31.2
     - 0
     - +5.5 (FF)
     - 0
     - 0
     - 3,966
     - closure
   * - make signoff, clean checkout of ``741ccfa``
     - ``ocu_fetch``
     - GDS, routing not converged
     - +44.5
     - 0
     - +6.3 (FF)
     - 0
     - 60 after 20 passes
     - 2,023
     - closure
   * - make signoff, clean checkout of ``741ccfa``
     - ``ocu_hub``
     - GDS
     - +35.7
     - 0
     - +0.8 (FF)
     - 0
     - 0
     - 2,473
     - closure
   * - flat timing on the make signoff run of ``741ccfa``
     - all, flat
     - ``sta``, extracted
     - +27.0
     - 0
     - +4.8 (FF)
     - not applicable
     - not applicable
     - not applicable
     - closure
   * - global route, north edge with the read data in the middle (``b0345fe``)
     - ``ocu_fetch``
     - global route
     - +57.0
     - 0
     - -1.2 (FF)
     - 0
     - not run
     - 2,050
     - closure_2
   * - the same with one site of padding a side, density 0.80
     - ``ocu_fetch``
     - tree stage, stopped in legalization (DPL-0036)
     - not reached
     - not reached
     - not reached
     - not reached
     - not run
     - not reached
     - closure_2
   * - ECO trials on copies of the release run (first script)
     - ``ocu_hub``, ``ocu_fetch``
     - ECO
     - +36.0 (top)
     - 0
     - +7.6 (FF), 34 slew pins (top); fetch stopped at 434 violations
     - not applicable
     - 0 (top)
     - not recorded
     - closure_2
   * - make signoff, run 1 (``18d49ec``)
     - ``ocu_bank``
     - GDS, ECO taken
     - +38.0
     - 0
     - +8.8 (FF)
     - 0
     - 0
     - 3,971
     - closure_2
   * - make signoff, run 1 (``18d49ec``)
     - ``ocu_fetch``
     - GDS, 20 routing passes, no ECO
     - +15.0
     - 0
     - -2.5 (FF)
     - 0
     - 5 after 20 passes
     - 2,050
     - closure_2
   * - make signoff, run 1 (``18d49ec``)
     - ``ocu_hub``
     - GDS, ECO taken
     - +134.6 (sign-off)
     - 0
     - +7.7 (sign-off)
     - 0
     - 0
     - 2,474
     - closure_2
   * - flat timing, run 1
     - all, flat
     - ``sta``, extracted
     - +18.0
     - 0
     - -0.5 (FF), 1 endpoint
     - not applicable
     - not applicable
     - not applicable
     - closure_2
   * - make signoff, run 2 (``0fcc325``), routing up to 64 passes
     - ``ocu_fetch``
     - GDS, routed clean in 22 passes, ECO not taken
     - +15.0
     - 0
     - -2.5 (FF)
     - 0
     - 0
     - 2,050
     - closure_2
   * - make signoff, run 2 (``0fcc325``), stopped while the top routed
     - ``ocu_bank``
     - GDS, ECO taken (one clock pin moved)
     - +38.4
     - 0
     - +8.8 (FF)
     - 0
     - 0
     - 3,971
     - closure_2
   * - make signoff, run 3 (``b498020``)
     - ``ocu_bank``
     - GDS, ECO taken
     - +38.3
     - 0
     - +8.7 (FF)
     - 0
     - 0
     - 3,971
     - closure_2
   * - make signoff, run 3 (``b498020``)
     - ``ocu_fetch``
     - GDS, routed clean in 22 passes, ECO not taken
     - +15.0
     - 0
     - -2.5 (FF)
     - 0
     - 0
     - 2,050
     - closure_2
   * - make signoff, run 3 (``b498020``)
     - ``ocu_hub``
     - GDS, ECO taken
     - +98.6 (sign-off)
     - 0
     - +9.2 (sign-off)
     - 0
     - 0
     - 2,492
     - closure_2
   * - flat timing, run 3
     - all, flat
     - ``sta``, extracted
     - +18.0
     - 0
     - -0.6 (FF), 1 endpoint
     - not applicable
     - not applicable
     - not applicable
     - closure_2
   * - ECO trial, hold on extracted wires (run 3's routing, 7 threads)
     - ``ocu_fetch``
     - ECO, taken
     - +45.3
     - 0
     - +2.5 (FF)
     - not applicable
     - 0
     - not measured
     - closure_3
   * - ECO trial, clock pass 3 (7 threads)
     - ``ocu_fetch``
     - ECO clock pass, not taken (latest sink 4.3 ps and then 8.8 ps later)
     - +34.0
     - 0
     - +3.1 (FF)
     - not applicable
     - 0
     - not measured
     - closure_3
   * - clock pass, release attempt (``d222cb4``)
     - ``ocu_bank``
     - ECO clock pass, not taken (19 routing violations)
     - +26.0
     - 0
     - +5.3 (FF)
     - not applicable
     - 19
     - not measured
     - closure_3
   * - tree stage trial, trim and flop shift (run 3's placement)
     - ``ocu_hub``
     - tree, repaired
     - +71.3
     - 0
     - +9.4 (FF)
     - not applicable
     - not applicable
     - 2,483
     - closure_3
   * - make signoff, run 4 (``f4f5b3f``)
     - ``ocu_bank``, ``ocu_fetch``
     - GDS and sign-off (bank PASS, fetch-and-commit open on stale pending
       rows); stopped in the top's tree stage
     - +38.3, +45.3 (sign-off)
     - 0
     - +5.4, +2.5 (sign-off, FF)
     - 0
     - 0
     - 3,966, 2,052
     - closure_3
   * - make signoff, run 5 (``594b876``)
     - ``ocu_hub``
     - GDS, ECO taken, ``SIGNOFF PASS`` at all three levels
     - +96.8 (sign-off)
     - 0
     - +8.2 (sign-off, FF)
     - 0
     - 0
     - 2,469
     - closure_3
   * - flat timing, run 5
     - all, flat
     - ``sta``, extracted
     - +38.4
     - 0
     - +5.4 (FF)
     - not applicable
     - not applicable
     - not applicable
     - closure_3
   * - trunk with stem and ``BUFx16f`` at 75 um, tree stage on run 5's views
     - ``ocu_hub``
     - ``4_cts``
     - +80.0
     - 0
     - +10.0 (FF)
     - not applicable
     - not applicable
     - 2,459
     - closure_4
   * - trunk trial routed, ECO with trim (not taken)
     - ``ocu_hub``
     - ``5_2_route``, ECO
     - +98.5 before the ECO
     - 0
     - +2.9 (FF) before the ECO
     - 0
     - 0; 1 slew pin before, 30 to 34 after
     - not measured
     - closure_4
   * - ECO with clock clearance, slew and hold rounds, on run 5's routing
     - ``ocu_fetch``
     - ECO (taken)
     - +40.8
     - 0
     - +5.1 (FF)
     - not applicable
     - 0
     - not measured
     - closure_4
   * - make signoff of ``a4bfe3a`` with ``957d7fc`` pulled in
     - all
     - stopped in the partitions' detailed routing
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
     - closure_4
   * - clock gates on enable nets of 16 flops or more (4 in the flow)
     - ``ocu_bank``
     - ``4_cts``
     - +52.2
     - 0
     - +9.8 (FF)
     - not run
     - not run
     - 3,900.2
     - closure_5
   * - latest sink groups lifted a level before the leaf balance
     - ``ocu_bank``
     - ``4_cts``
     - +50.4
     - 0
     - +7.5 (FF)
     - not run
     - not run
     - 3,959.2
     - closure_5
   * - make signoff of ``856089b`` (run 6)
     - all
     - bank signed off; fetch-and-commit routed, its ECO running when the
       pass ended; top not started
     - bank +38.6 (sign-off)
     - 0
     - bank +5.5 (FF, sign-off)
     - 0
     - bank 0, fetch-and-commit 0 after routing
     - bank 3,966.1
     - closure_5
   * - run 6 resumed: fetch-and-commit's ECO and sign-off
     - ``ocu_fetch``
     - signed off (``--record`` and ``--release``)
     - +40.8 (sign-off)
     - 0
     - +5.1 (FF, sign-off)
     - 0
     - 0
     - 2,052.7
     - closure_6
   * - run 6, first top (``19a6fda``): ECO not taken on the partitions' input slews
     - ``ocu_hub``
     - ``5_2_route`` (routed, ECO rejected)
     - +123.3
     - 0
     - -20.6 (FF)
     - 0
     - 0
     - not kept
     - closure_6
   * - early clock leaves slowed by a weaker driver, slew bound 38.1 ps
     - ``ocu_fetch``
     - ECO clock pass, routed and extracted
     - +21.5
     - 0
     - -1.9 (FF)
     - not run
     - 0
     - not kept
     - closure_6
   * - early clock leaves slowed by a weaker driver, slew bound 50 ps
     - ``ocu_fetch``
     - ECO clock pass, routed and extracted
     - +20.9
     - 0
     - +0.1 (FF)
     - not run
     - 0
     - not kept
     - closure_6
   * - run 6, top rebuilt with the views' slew limits (``2c22dc9``), release 1.1
     - ``ocu_hub``
     - signed off (``--record``)
     - +104.4 (sign-off)
     - 0
     - +5.1 (FF, sign-off)
     - 0
     - 0
     - 2,486.9
     - closure_6
   * - balance on the platform's clock estimate (trial, copy of run 6's placement)
     - ``ocu_bank``
     - ``5_1_grt``
     - +50.0
     - 0
     - +10.0 (FF)
     - 0
     - not run
     - 3,972.4
     - closure_7
   * - balance on the platform's clock estimate (trial, copy of run 6's placement)
     - ``ocu_fetch``
     - ``5_1_grt``
     - +53.8
     - 0
     - -13.1 (FF)
     - 0
     - not run
     - 2,091.7
     - closure_7
   * - subtrees balanced in the ECO (trial, copy of run 6's routed bank)
     - ``ocu_bank``
     - signed off (``--record``)
     - +45.3 (sign-off)
     - 0
     - +6.6 (FF, sign-off)
     - 0
     - 0
     - 3,965.7
     - closure_8
   * - subtrees balanced in the ECO (trial, copy of run 6's routed fetch-and-commit)
     - ``ocu_fetch``
     - ECO not taken
     - +19.8 (ECO, not taken)
     - 0
     - +6.1 (FF, ECO, not taken)
     - 0
     - 0
     - not read
     - closure_8
   * - subtrees balanced in the ECO, sized ahead of the chain's last buffer (trial, copy of run 6's routed fetch-and-commit)
     - ``ocu_fetch``
     - signed off (``--record``)
     - +27.1 (sign-off)
     - 0
     - +4.4 (FF, sign-off)
     - 0
     - 0
     - 2,050.9
     - closure_8
   * - top rebuilt on the trials' views, flat with both trials (trial)
     - ``ocu_hub``
     - finished, ``make flat-timing``
     - +134.8 (ECO); flat +37.2
     - 0
     - +3.3 (FF, ECO and flat)
     - 0
     - 0
     - 2,487.7
     - closure_8
   * - run 7, mended RTL, bank (``f62d0f7``)
     - ``ocu_bank``
     - finished; ``SIGNOFF PASS`` (``--record`` 28, ``--release`` 29)
     - +58.7 (sign-off)
     - 0
     - +5.2 (FF, sign-off)
     - 0
     - 0
     - 3,947.3
     - closure_9
   * - run 7, fetch-and-commit (``8c5703f``)
     - ``ocu_fetch``
     - finished; ``SIGNOFF PASS`` (``--record`` 28, ``--release`` 29)
     - +27.1 (sign-off)
     - 0
     - +4.4 (FF, sign-off)
     - 0
     - 0 (ECO)
     - 2,050.9
     - closure_9
   * - channel beside the upper park SRAM at 40% density (trial)
     - ``ocu_fetch``
     - global route, stopped
     - +49.1 (tree)
     - 0
     - +5.4 (FF, tree)
     - left after 30 extra iterations
     - not reached
     - 2,005.4
     - closure_9
   * - mended top on the run 7 bank's final views and fetch-and-commit's global-route views (trial)
     - ``ocu_hub``
     - ECO
     - +133.7 (ECO)
     - 0
     - +5.5 (FF, ECO)
     - 0
     - 0
     - not read
     - closure_9
   * - run 7, top (``9c16ab0`` stage inputs)
     - ``ocu_hub``
     - finished; ``SIGNOFF PASS`` (``--record`` 29, ``--release`` 30)
     - +99.7 (sign-off); flat +36.5
     - 0
     - +4.1 (FF, sign-off); flat +5.5
     - 0
     - 0
     - 2,469.7
     - closure_9
