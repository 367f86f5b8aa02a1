Closure, fifth pass: the release run of 1.1
===========================================

The fourth pass (``runs/closure_4.rst``) changed the top's trunk and the
ECO's route round the clock wires, and judged both only at the tree stage and
on copies of run 5's routed databases. This pass runs ``make signoff`` of
``856089b`` from a clean checkout with an empty ``build/`` (run 6), on a new
machine of the same kind, and tries one more idea on the partitions'
insertion at the tree stage beside it.

Fewer, larger gated groups
--------------------------

Synthesis gates every enable net that drives at least
``CLOCK_GATE_MIN_FLOPS`` registers (4). The bank's synthesis netlist of run 6
has 165 clock gates over 3,400 of its 4,267 clock sinks; fetch-and-commit's
24 gates serve 1,330 registers, 21 of them with 16 or more. Counted from the
netlist:

.. list-table::
   :header-rows: 1

   * - enable nets of at least
     - bank: gates
     - bank: registers gated
     - fetch-and-commit: gates
     - fetch-and-commit: registers gated
   * - 4 flops (the rule)
     - 165
     - 3,400
     - 24
     - 1,330
   * - 8
     - 124
     - 3,162
     - 24
     - 1,330
   * - 16
     - 53
     - 2,491
     - 21
     - 1,300
   * - 32
     - 49
     - 2,415
     - 17
     - 1,212
   * - 64
     - 6
     - 727
     - 3
     - 510

The bank's 112 gates of 4 to 15 flops serve 909 registers, and each of them
is a sink group of its own for the balance chains. A trial built the bank to
the tree stage with ``CLOCK_GATE_MIN_FLOPS = 16`` (``make cts-ocu_bank
FLOW_CORES=1 CLOCK_GATE_MIN_FLOPS=16`` in a second clean checkout of
``856089b``), beside run 6 at one thread, and compares with run 6's own tree
stage of the same commit. Power is a vectorless estimate at TT on the
placement's wires with OpenSTA's default activities
(``runs/trials/tree_power.tcl``), which counts a gated register's clock at
the gate's default enable activity; no workload activity was used.

.. list-table::
   :header-rows: 1

   * - bank, tree stage
     - rule of 4 flops (run 6)
     - rule of 16 flops (trial)
   * - clock gates; free-running register clock pins
     - 165; 867
     - 53; 1,776
   * - synthesis area with the SRAMs
     - 5,893.2 um\ :sup:`2`
     - 5,997.1 um\ :sup:`2`
   * - sink groups; balance buffers
     - 250; 341
     - 209; 185
   * - sinks at SS, estimated
     - 330.5 to 361.5 ps, mean 347.5 (53.3 at the pin)
     - 311.8 to 344.0 ps, mean 326.3 (47.1 at the pin)
   * - spread
     - 31.1 ps
     - 32.2 ps
   * - setup at SS, hold at FF after repair
     - +50.6 ps, +9.1 ps
     - +52.2 ps, +9.8 ps
   * - hold buffers; cell area
     - 2,745 (7.07%); 3,961.0 um\ :sup:`2`
     - 2,049 (5.36%); 3,900.2 um\ :sup:`2`
   * - power, vectorless at TT
     - 22.2 mW (sequential 3.1, combinational 5.7, clock 3.2, SRAMs 10.3)
     - 28.2 mW (sequential 5.7, combinational 9.2, clock 3.1, SRAMs 10.3)

The larger groups take 21 ps off the bank's mean insertion, which at the
measured k of 0.137 is about 3 ps of skew, and 700 hold buffers off the
bank. The spread does not narrow. The estimate puts the cost at 6 mW a bank
(24 mW over four), since 909 more registers see every clock edge and their
enable multiplexers switch. The rule stays at 4 flops: 3 ps of skew does not
pay for a quarter more power in the bank, and the change would need a new
synthesis, tree and route of the bank. The estimate's activities are not the
workload's, so the power figures are a guide, not a measurement.

The latest groups lifted
------------------------

The leaf balance pads every sink group up to the latest group's mean
(347.4 ps in the bank). A second trial tried to bring that target down
instead: before the balance, the latest group's clock input (a clock gate's,
or an ungated leaf buffer's) moves from its net to the net above that net's
buffer, one group at a time from the latest, and a move is kept only if that
group's mean falls by 0.5 ps and the latest mean does not rise
(``runs/trials/clock_lift.tcl``, as the tree step's hook on a copy of run
6's placed bank, two threads, 80 tries, groups above the median of 325.2 ps).

A lift takes 22 to 54 ps off its own group (for example 347.4 to 320.3 ps),
but its load on the net above slows that net's other groups by about 1 ps
each, and the siblings of the latest group lie within 2 ps of it. After 18
kept lifts the latest group stood at 346.4 ps, 1 ps under the start; most
other lifts would have raised it to 346.7 to 350.2 ps. The tree then came
out at 330.5 to 363.3 ps (mean 345.1, spread 32.8 ps) against run 6's 330.5
to 361.0 ps (mean 347.0, spread 30.5 ps) before repair, with 285 balance
buffers against 341. After repair: 330.5 to 364.7 ps (mean 345.5, spread
34.2 ps), setup +50.4 ps, hold +7.5 ps and hold buffers 7.15%, against run
6's 330.5 to 361.5 ps (mean 347.5, spread 31.1 ps), +50.6 ps, +9.1 ps and
7.07%. Moving single groups does not lower the target; the
siblings would have to move together, which loads the level above with
them, so this is a change for the tree builder's own structure and is not
taken.

The release run (run 6)
-----------------------

``make signoff`` of ``856089b`` started at 21:38 on a clean checkout with an
empty ``build/``, at the pinned thread counts (bank and fetch-and-commit 7,
top 13). The two trials above ran beside it at one and two threads while the
partitions were in detailed routing, which used 2 to 7 of the machine's 15
cores.

.. list-table::
   :header-rows: 1

   * - step
     - ``ocu_bank``
     - ``ocu_fetch``
   * - synthesis to global route
     - 21:38 to 22:11
     - 21:38 to 21:54
   * - tree stage, sinks at SS (estimated)
     - 330.5 to 361.5 ps, mean 347.5, as in run 5
     - (not read)
   * - detailed route
     - 2 h 19 min, to 0 violations (57 min in the run of ``433c2f8``)
     - 3 h 55 min, 22 passes, to 0 violations (1 h 39 min in the run of
       ``433c2f8``)
   * - ECO
     - taken in 15.6 min: setup +31.2 to +38.6 ps, hold +5.5 ps (FF) and
       +22.2 to +22.1 ps (SS), one far clock pin moved to a nearer leaf, 1
       cell added and 12 resized, 39 nets routed again beside 2,000
       blockages on 340 clock nets; clock sinks moved -4.1 to +2.6 ps
       (median 0.0), spread 38.7 ps before and after; 0 DRC violations
     - started 01:50
   * - ``signoff run`` (``--record``)
     - ``SIGNOFF PASS``, 28 passed: setup +38.6 ps, hold +5.5 ps, 173,218 um
       of wire, 23.2 mW
     - (not reached in this pass)

The bank's tree stage repeated run 5 to the last digit, so its routing input
was the same, and its detailed routing took 2.4 times as long at the same
thread count: this machine routes at well under half the speed of the one
that ran ``433c2f8``. At that rate fetch-and-commit's ECO (three routes) and
the whole top level do not fit in what is left of the pass, so release 1.1
is still not cut. The run was left going in its own checkout; ``make
signoff`` there picks up from the last finished stage, since every stage
reruns only when the content of its inputs changes.
