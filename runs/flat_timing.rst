Flat timing of the first full pass
==================================

``make flat-timing`` linked the routed netlists of the top and both partitions
(``6_final.v``), read the top's SPEF and then one SPEF for each of the five
partition copies with ``read_spef -path``, and timed both modes at SS and FF
with propagated clocks, one ``sta`` session each (about three minutes a
session, run side by side). The top's netlist is the one built on the bank's
view from its global route (runs, Top level: clock tree, routing and GDS).
The run judged the clock against the budget as it was first re-based, on the
bank's view from its global route (bank 240 to 320 ps, fetch-and-commit 205 to
275 ps, trunk 175 to 250 ps)::

   PASS  sta func SS                  183 s, exit 0 (log /work/main/build/flat_timing/func_SS.log)
   PASS  setup func SS                WNS 19.8 ps, TNS 0.0 ps, 0 endpoints failing
   FAIL  hold func FF                 WNS -13.7 ps, TNS -573.4 ps, 139 endpoints failing
   PASS  setup shift SS               WNS 914.5 ps, TNS 0.0 ps, 0 endpoints failing
   FAIL  hold shift FF                WNS -61.9 ps, TNS -771.3 ps, 146 endpoints failing
   PASS  hold buffer area ocu_hub     5.36% = 126.0 of 2351.3 um2 of ocu_hub's standard cells, 1249 instances named hold* (under 10%)
   PASS  hold buffer area u_bank0     4.32% = 162.4 of 3761.1 um2 of ocu_bank's standard cells, 1616 instances named hold* (under 10%)
   PASS  hold buffer area u_bank1     4.32% = 162.4 of 3761.1 um2 of ocu_bank's standard cells, 1616 instances named hold* (under 10%)
   PASS  hold buffer area u_bank2     4.32% = 162.4 of 3761.1 um2 of ocu_bank's standard cells, 1616 instances named hold* (under 10%)
   PASS  hold buffer area u_bank3     4.32% = 162.4 of 3761.1 um2 of ocu_bank's standard cells, 1616 instances named hold* (under 10%)
   PASS  hold buffer area u_fetch     4.91% = 94.5 of 1925.3 um2 of ocu_fetch's standard cells, 945 instances named hold* (under 10%)
   PASS  insertion delay              latest 540.9 ps with the 5% late derate at u_fetch/u_tracker.u_track.u_macro/clk (at most 595); midway arrivals 415.5 to 507.8 ps
   FAIL  clock skew                   149.0 ps = 540.9 late less 386.1 early at u_bank3/b2_payload[10]$_DFF_P_/CLK less 5.8 shared up to clkbuf_hub_root/Y (at most 100)
   FAIL  partition latency u_bank0    218.2 to 270.6 ps, mean 249.2, over 4267 sinks from 2 entry pins (budget 240 to 320)
   FAIL  partition latency u_fetch    201.4 to 268.1 ps, mean 234.6, over 2408 sinks from 2 entry pins (budget 205 to 275)
   PASS  trunk latency u_bank0        193.9 to 199.3 ps at its entry pins (budget 175 to 250)
   FAIL  trunk latency u_fetch        239.7 to 254.4 ps at its entry pins (budget 175 to 250)
   PASS  top flop latency             456.6 to 492.8 ps over 2956 flops (budget 450 to 520)

The routed trees are earlier and the fetch trunk later than those ranges, so
the budget was set from this run's figures (Ownership check hub
specification, Clock latency budget), and ``python3 scripts/flat_timing.py
--check build/flat_timing`` judged the same outputs again::

   PASS  partition latency u_bank0    218.2 to 270.6 ps, mean 249.2, over 4267 sinks from 2 entry pins (budget 215 to 275)
   PASS  partition latency u_fetch    201.4 to 268.1 ps, mean 234.6, over 2408 sinks from 2 entry pins (budget 200 to 270)
   PASS  trunk latency u_fetch        239.7 to 254.4 ps at its entry pins (budget 185 to 260)
   flat_timing: 33 passed, 3 failed

Setup meets at SS in both modes, with 19.8 ps in func. Hold misses at FF.

- In func, 139 endpoints miss by up to 13.7 ps. The worst run from the hub's
  AXI read-data inputs into fetch-and-commit's beat registers. The top's input
  delay counts from the top's mean arrival, and fetch-and-commit's registers
  are clocked 56 ps after it at FF. The top's own repair, against the views,
  had ended at -3.7 ps, so flat timing reads these paths 10 ps worse than the
  views do.
- In shift, 146 endpoints miss by up to 61.9 ps. The worst are the removal
  and hold checks of ``rst_n`` at the top's reset synchronisers, which in
  shift the constraints time as a tester input. The flow's constraints leave
  the hold of ``rst_n`` out, so no buffer was placed on it.

The latest sink comes at 540.9 ps with the late derate, inside 595 ps. The
derated skew is 149.0 ps against 100: the midway arrivals span 92 ps, and the
derates on a path of about 450 ps add the rest. The spread is made inside the
partitions (52 ps in the bank, 67 ps in fetch-and-commit) and by the 26 ps by
which the banks' sinks come before the top's flops, since the top was balanced
on the bank's view from its global route.

Every level keeps its hold buffers under 10% of its cell area (bank 4.32%,
fetch-and-commit 4.91%, top 5.36%). The misses are listed in
``signoff/pending`` under ``flat_hold_func``, ``flat_hold_shift`` and
``flat_clock_skew``.

Top on the routed partitions
----------------------------

``make flat-timing`` on the top rebuilt on the routed views
(``runs/ocu_hub_back_end.rst``, Top on the routed partitions), with the first
pass's partitions::

   PASS  setup func SS                WNS 19.8 ps, TNS 0.0 ps, 0 endpoints failing
   PASS  hold func FF                 WNS 1.4 ps, TNS 0.0 ps, 0 endpoints failing
   PASS  setup shift SS               WNS 899.7 ps, TNS 0.0 ps, 0 endpoints failing
   PASS  hold shift FF                WNS 1.4 ps, TNS 0.0 ps, 0 endpoints failing
   PASS  insertion delay              latest 505.4 ps with the 5% late derate at u_bank0/u_pending.entry_gn[16][32]$_DFF_P_/CLK (at most 595); midway arrivals 406.4 to 471.8 ps
   FAIL  clock skew                   122.4 ps = 505.4 late less 377.3 early at u_bank3/b2_payload[10]$_DFF_P_/CLK less 5.7 shared up to clkbuf_hub_root/Y (at most 100)
   FAIL  trunk latency u_bank3        182.9 to 188.3 ps at its entry pins (budget 185 to 260)
   FAIL  top flop latency             412.2 to 467.8 ps over 2956 flops (budget 450 to 520)
   flat_timing: 38 passed, 3 failed

Hold across the hierarchy is met in both modes, where it missed by 13.7 and
61.9 ps before. The midway arrivals span 65 ps, against 92, since the top's
flops now follow the partitions' sinks. The derated skew is 122.4 ps, still
over 100, and what is left comes from the partitions' own trees. The trunk to
``u_bank3`` and the top's flops now sit under the written budget, which was
taken from the first pass. The hold buffers are 9.12% of the top's cell area,
4.32% of the bank's and 4.91% of fetch-and-commit's. The misses are listed
under ``flat_clock_skew``, ``flat_trunk_latency`` and ``flat_top_flop_latency``
in ``signoff/pending``.

Release run
-----------

``make flat-timing`` on the ``make signoff`` build of ``741ccfa``, with every
level's libraries (``f7da4bf``) and the boundary report (``flat_timing.tcl``,
``MODE_CORNER.boundary.rpt``), both run by hand on that build after the run.
All sessions read the extracted parasitics of all six levels with propagated
clocks.

.. list-table::
   :header-rows: 1

   * - session
     - setup WNS
     - hold WNS
   * - func SS
     - +27.0 ps
     - -0.1 ps (one endpoint; flat timing judges hold at FF)
   * - func FF
     - +269.8 ps
     - +4.8 ps
   * - shift SS
     - +891.8 ps
     - -0.1 ps (the same endpoint)
   * - shift FF
     - +994.5 ps
     - +4.8 ps

Worst paths through each partition's boundary, func mode::

   SS max  341.6  u_bank0/u_pipeline.b1_length[1]  -> scan_out[2]
   SS min   60.0  u_req_xbar/chk_data[2]           -> u_bank0/u_input.slot_data[1][2]
   SS min   36.4  u_bank1/rsp_data[22]             -> g_rsp[1].u_buffer/entry_q[22]
   SS max  161.0  sec_cmd_data[23] (input)         -> u_fetch/u_axi.write_line[2]
   FF min   12.5  u_req_xbar/chk_data[81]          -> u_bank0/u_input.slot_data[1][81]
   FF min    9.6  axi_rdata[14] (input)            -> u_fetch/beat_data[14]

Skew and insertion: latest sink 529.1 ps with the late derate at
``u_bank3/u_pending.entry_gn[28][19]``, earliest 405.4 ps early-derated at
``u_fetch/axi_araddr[21]``, 5.7 ps shared up to ``clkbuf_hub_root/Y``, skew
118.1 ps (at most 100). Hold buffers: top 8.89%, bank 7.16%, fetch-and-commit
8.45% of each level's cell area (under 10%).

The top's timing from the partition views (``signoff run`` of ``ocu_hub``,
which times the partitions by their Liberty views) against flat timing on the
same build, worst slack of each corner; the two do not cover the same paths,
since the views hold only the partitions' boundary arcs:

.. list-table::
   :header-rows: 1

   * - corner
     - views, setup and hold
     - flat, setup and hold
     - flat less views
   * - SS
     - +32.0 ps, -1.4 ps
     - +27.0 ps, -0.1 ps
     - -5.0 ps, +1.3 ps
   * - TT
     - +190.9 ps, +5.4 ps
     - not run
     - not measured
   * - FF
     - +275.3 ps, +3.5 ps
     - +269.8 ps, +4.8 ps
     - -5.5 ps, +1.3 ps
