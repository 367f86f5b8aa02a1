Integration notes
=================

``ocu_hub`` is delivered as one hard block, and a GPU places eight of them. Each
checks the accesses of four L2 slices against the ownership table. The block
holds the top's own logic (requester port registers, both crossbars, the
register file with its APB slave, the reset synchronisers and the clock trunk),
four copies of the check bank ``ocu_bank`` and one fetch-and-commit
``ocu_fetch``, each partition hardened on its own. What is seen at the ports and
registers is specified in Ownership check hub interface, and the budgets used
here are derived in Ownership check hub specification, Budgets and sizes.

Block
-----

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - outline
     - 384.048 x 192 um (73,737 um\ :sup:`2`), fixed at RTL freeze
   * - signal routing
     - M2 to M7 at the top, M2 to M6 inside the partitions
   * - supply
     - one domain, ``VDD`` and ``VSS``, pins on M9
   * - macros inside
     - 19 SRAMs: 4 ``fakeram_256x128``, 4 ``fakeram_256x64``, 8
       ``fakeram7_256x34``, 2 ``fakeram7_64x256``, 1 ``fakeram7_64x28``
   * - timing corners
     - setup at SS (0.63 V, 100 C), hold at SS and FF, 5% OCV

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - ``func``
     - ``shift``
     - drives
   * - ``clk``
     - 1.111 ns (900 MHz)
     - 10 ns
     - all hub logic, and the requester, table and security ports
   * - ``pclk``
     - 10 ns, asynchronous to ``clk``
     - 10 ns
     - the APB slave and the register port only

The constraints give both clocks 35 ps of setup and 10 ps of hold uncertainty.
``clk`` enters at mid-width on the south edge. A root buffer under the pin
drives a trunk to the five partition clock pins and a tree of its own for the
top's flops, and the trunk is padded so that the sinks of all levels meet at
one mean. ``pclk`` has a small tree at the west end for the APB slave.

The insertion delay from the ``clk`` pin to the latest sink is limited to
595 ps with the 5% late derate, and the skew across the hierarchy to 100 ps
with the derates. The port delays below count from the mean arrival at the
top's registers, so the chip's clock tree should reach the ``clk`` pin early by
about that arrival. The figures are from ``make flat-timing`` on run 7, the
layout of the mended RTL (run record Run 7: the layout again after three RTL
mends), at SS.

.. list-table::
   :header-rows: 1

   * - figure
     - limit or budget
     - run 7
   * - latest sink, late derate
     - at most 595 ps
     - 496.4 ps
   * - skew across the hierarchy, derated
     - at most 100 ps
     - 103.6 ps (a miss)
   * - every sink, midway arrival
     - within M plus or minus 22.5 ps
     - 415.3 to 463.3 ps, M 439.9 ps (a miss)
   * - top flops' mean
     - within 10 ps of M
     - 442.4 ps (418.5 to 463.3 ps)

Resets
------

``rst_n`` resets the ``clk`` domain and ``presetn`` the ``pclk`` domain. Each
enters a two-flop synchroniser in the top. The hub reset reaches each partition
from the synchroniser's second stage through one register in the top and
another at the partition's pin, so the partitions enter reset two ``clk``
cycles after the synchroniser. The top's own registers are reset from the same
synchroniser held two cycles longer, so the top covers every edge at which a
partition is in reset, and the top and the partitions leave reset at the same
edge, the fifth after ``rst_n`` releases. A second output of the ``rst_n``
synchroniser clears asynchronously and holds ``l2sN_req_ready``,
``sec_cmd_ready``, ``sec_ack_valid`` and the AXI valids and readys low from the
moment ``rst_n`` falls until the fourth edge after the release.
``axi_rready`` and ``axi_bready`` rise after the fifth edge.

Every register but the synchronisers, the register file's request synchroniser
and acknowledge, and its access result resets synchronously, because ASAP7 scan
flops have no reset pin. ``rst_n`` must therefore stay low for at least two
``clk`` cycles with ``clk`` running, and ``presetn`` for two ``pclk`` cycles with
``pclk`` running.

.. list-table::
   :header-rows: 1

   * - reset
     - effect
   * - ``rst_n`` alone
     - Every ``clk`` register is reset, and ``CTRL.enable``, ``TABLE_BASE``,
       ``TABLE_LIMIT`` and the counters return to 0. Checks, fetches, commands
       and AXI transactions in flight are dropped without a response. The APB
       slave keeps running and completes every access that the hub has not
       served with ``pslverr`` until the hub is alive again. The hub serves
       requests from the sixth ``clk`` edge after the release, and an access in
       progress across the reset is followed by served accesses at most 6
       ``pclk`` and 7 ``clk`` cycles after the release. The banks
       then run their clearing walk, and the requester and security ports stay
       closed until software sets ``CTRL.enable``.
   * - ``presetn`` alone
     - The APB slave and its side of the handshake are reset. An access in
       progress is abandoned, and a write in it may or may not have taken
       effect. The hub registers keep their values, and checks and commands go
       on. The first access after the release waits two ``pclk`` cycles.
   * - both
     - as ``rst_n`` alone, with the APB slave reset as well

We expect the chip to wire these rules round the hub:

* ``rst_n`` is also the reset of the AXI port that the hub talks to and of the
  security controller, as AXI4 requires. No transaction outlives a hub reset,
  and a read ID is reused straight after it.
* The L2 slices treat every check outstanding at a hub reset as lost.
* After ``rst_n``, software waits for an APB access that completes without
  ``pslverr`` (a read of ``ID`` serves) before it programs ``TABLE_BASE`` and
  ``TABLE_LIMIT`` and sets ``CTRL.enable``.
* With ``test_mode`` at 1 both resets come straight from their pins, past the
  synchronisers, for scan to control.

The port values in and after each reset are in Ownership check hub interface,
Reset at the ports.

Pins
----

.. list-table::
   :header-rows: 1

   * - pins
     - edge
     - position
     - layers
   * - ``l2sN_*``, 124 a port
     - south
     - under ``u_bankN``, ``l2s0_`` westmost
     - M5
   * - ``clk``
     - south
     - mid-width, under ``u_fetch``
     - M5
   * - ``rst_n``, ``scan_en``, ``test_mode``
     - south
     - 1 to 3 um east of ``clk``
     - M5
   * - ``scan_in[27:0]``, ``scan_out[27:0]``
     - south
     - under the partition whose chains they serve
     - M3
   * - ``scan_in[32:28]``, ``scan_out[32:28]``
     - south
     - one pair in each fifth of the width
     - M3
   * - ``apb_*``, ``pclk``, ``presetn``, ``scan_in[33]``, ``scan_out[33]``
     - west
     - beside the south strip, 2 to 27 um from the south edge
     - M4 and M6
   * - ``axi_*``, ``sec_*``, 862 pins
     - north
     - above ``u_fetch``, over 49.4 um
     - M5 and M7, two tracks a pin

The L2 slices sit next to the south edge. The memory port and the security
controller lie to the north, and the security controller may be across the
die, which its port budget allows for.

Port timing
-----------

Every output comes from a register next to its pin, and no output depends
combinationally on an input. ``l2sN_req_ready``, ``sec_cmd_ready``,
``sec_ack_valid`` and the AXI valids and readys pass one AND gate with the early
reset after their register.
Every input is captured by a register next to its pin, with two exceptions.
The readys of the hub's own valids (``axi_awready``, ``axi_wready``,
``axi_arready``, ``sec_ack_ready``) each reach their valid register through one
gate, and ``l2sN_rsp_ready`` decides only the final pop of the response port
register. The constraints count each delay from the mean clock arrival at the
top's registers, drive every input with a ``BUFx2_ASAP7_75t_R`` and load every
output with 4 fF. The minimum delay is 0 on every port.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input and output delay, ``func``
     - left inside, ``func``
     - ``shift``
   * - ``l2sN_*``
     - ``clk``
     - 500 ps
     - 576 ps
     - 4 ns
   * - ``axi_*``
     - ``clk``
     - 555 ps
     - 521 ps
     - 4 ns
   * - ``sec_*``
     - ``clk``
     - 610 ps
     - 466 ps
     - 4 ns
   * - ``apb_*``
     - ``pclk``
     - 4 ns
     - 5.97 ns
     - 4 ns
   * - ``scan_out[32:0]``
     - ``clk``
     - 556 ps, half the period
     -
     - 4 ns
   * - ``scan_in[32:0]``
     - ``clk``
     - held at 0
     -
     - 4 ns
   * - ``scan_in[33]``, ``scan_out[33]``
     - ``pclk``
     - 4 ns
     - 5.97 ns
     - 4 ns
   * - ``rst_n``, ``presetn``
     -
     - asynchronous, at most 1.111 ns to the synchroniser and the output gate
     -
     - 4 ns, on ``clk`` and ``pclk``
   * - ``scan_en``, ``test_mode``
     -
     - held at 0
     -
     - held at 1

What is left inside is the period less the outside delay and 35 ps of
uncertainty.

Power
-----

Each partition has its own grid, with rails on M1 and M2 and straps on M5 and
M6, and brings its supply out as M6 straps. The top's grid has the same rails
and straps for its own cells. Its M7 straps cross the whole die and are joined
to the partitions' M6 pins, and M8 and M9 straps run over the whole die. The
top's supply pins are its M9 straps, which the chip grid must feed.

.. list-table::
   :header-rows: 1

   * - level
     - layer
     - width (um)
     - pitch (um)
     - role
   * - partitions
     - M6
     - 0.288
     - 5.4
     - supply pins
   * - top
     - M7
     - 0.544
     - 10.8
     - joined to the partitions' M6 pins
   * - top
     - M8
     - 1.6
     - 21.6
     - over the die
   * - top
     - M9
     - 1.6
     - 21.6
     - supply pins

Static IR drop is limited to 3% of the supply per rail. Because the drops of
the levels add, we give 2% to the top's grid and 1% to each partition, and each
level is signed off against its own share. The analysis counts each SRAM at
2 mW and each ``fakeram7_64x256`` at 3 mW. The drop in the chip grid up to the
M9 pins is outside the block's analysis. In run 7 the drop was 0.48%
in the bank, 0.95% in fetch-and-commit (with 1.8 um straps over its tracker
SRAM alone) and 1.02% in the top's grid.

Scan
----

Every flop but the reset synchronisers is a muxed scan flop. The 34 chains
stay within one partition or the top, and within one clock domain, so none
needs a lockup latch. In ``shift`` we hold ``scan_en`` and ``test_mode`` at 1,
and both clocks run at 10 ns. Capture also runs on the 10 ns test clocks.

.. list-table::
   :header-rows: 1

   * - level
     - chains
     - ``scan_in`` and ``scan_out`` bits
     - clock
     - longest chain (flops)
   * - ``u_bank0`` to ``u_bank3``
     - 6 each
     - ``[6b+5:6b]`` for bank b
     - ``clk``
     - 711
   * - ``u_fetch``
     - 4
     - ``[27:24]``
     - ``clk``
     - 602
   * - top
     - 5
     - ``[32:28]``
     - ``clk``
     - 591
   * - top
     - 1
     - ``[33]``
     - ``pclk``
     - 84

The lengths come from the scan shift check (``scripts/scan_shift.py``) on the
final databases of the first full pass, which shifted every chain at every
level. The limit is 1,000 flops. The top's figures are from the RTL before the
``STATUS[1]`` fix, which adds one flop.

* ``scan_en`` is held at 0 in functional operation and changes only between a
  shift and a capture. It must be stable for 10 ns, one test clock period,
  before a test clock edge, because the partitions time it as a multicycle of
  nine ``clk`` periods.
* The scan flops have only an inverting output, so a chain of n flops inverts
  the shifted data n times. The stitch writes every chain's order, flop by
  flop, to ``scan_chains.json`` beside each level's database.
* The SRAM contents are not on the chains, and no chain ends on the first
  stage of a data synchroniser.

Surrounding blocks
------------------

* **L2 slices.** A slice must not make ``rsp_ready`` wait for the hub to take a
  request. A slice that holds ``rsp_ready`` low can delay the responses of other
  slices, and a security change waits until the responses produced before its
  block have been taken. A slice keeps the tags of its outstanding checks
  distinct if it needs to tell the responses apart.
* **Memory port.** The port sees at most 64 reads (two 32-byte beats each) and
  one write (one beat with strobes) outstanding. Read beats of different IDs may
  interleave. A read issued after the B response of a write must return the
  written bytes. ``axi_rready`` and ``axi_bready`` stay high out of reset, so
  the port never has to hold a beat.
* **Security controller.** It serves the eight hubs of the GPU, and each hub
  takes one command at a time. A change of a granule goes as write-and-commit
  to the one hub that writes the table. Commit-only goes to the other seven
  only after that hub has acknowledged with status ok, because a hub that
  installed the new entry before the write had succeeded could later fetch the
  old one from the table. The change is complete once all eight have
  acknowledged it, and a second change of the same granule waits for that.
  After a table write error no commit-only is sent. The hub cannot check these
  rules, which are listed in full in Ownership check hub interface, Security
  controller rules.

Hand-off views
--------------

``make handoff`` collects the views of each level from its routed database into
``build/handoff/LEVEL/``, with a manifest that gives every file's level, kind,
corner or mode, commit, source stage and checksum.

.. list-table::
   :header-rows: 1

   * - view
     - levels
     - corners or modes
   * - GDS
     - ``ocu_hub``, ``ocu_bank``, ``ocu_fetch``
     -
   * - LEF abstract
     - ``ocu_bank``, ``ocu_fetch``
     -
   * - Liberty
     - every level
     - SS, TT and FF, one corner a session
   * - scan-inserted Verilog netlist
     - every level
     -
   * - SPEF
     - every level
     - SS, TT and FF
   * - SDC
     - every level
     - ``func`` and ``shift``

The views of ``ocu_hub`` are the ones that the chip uses, and the partitions'
views serve flat timing across the hierarchy.

* The top's GDS holds the partitions' layouts. The SRAMs are empty cells in it,
  because the kit ships only their abstracts and timing.
* Each Liberty model is written from the routed database and the ``func``
  constraints with the port driving cells left out, since the model would
  otherwise count the clock port's driver into every arc. It holds the level's
  own clock tree from its clock pin.
* The SRAMs have only a typical timing view, which serves every corner. The
  Liberty models, and every timing figure that passes through an SRAM, are
  therefore estimates. The partitions' constraints derate the SRAMs' own delays
  by 10% either way to cover it.
* The manifest says which extraction each SPEF file comes from.
* Every SDC sources the sign-off command's ``sdc.tcl``, which gives
  ``at_mean_arrival`` (the register nearest the mean clock arrival, as the
  reference of the port delays). A chip flow that reads these files needs it
  too.

Open items
----------

The block is not signed off as a whole. The figures below are from run 7,
the layout of the mended RTL, and every miss stands in ``signoff/pending``.

* Every level signs off (``SIGNOFF PASS``, with ``--record`` and
  ``--release``): ``ocu_bank`` setup +58.7 ps and hold +5.2 ps, ``ocu_fetch``
  +27.1 ps and +4.4 ps, ``ocu_hub`` +99.7 ps and +4.1 ps.
* Flat timing meets setup and hold at SS and FF in both modes (setup +36.5
  ps, hold +5.5 ps at worst). The skew across the hierarchy is 103.6 ps
  against 100; the partition trees spread 33.9 to 34.0 ps (bank) and 53.4 ps
  (fetch-and-commit) against their 30 ps share, M - C is 408.9 ps against
  400, and the trunk branches exceed their limits by 8.5 to 12.6 ps. The
  latest sink is one of the top's own flops, so the top's own tree sets
  these figures now.
* The partition views carry a slew limit of 320 ps on every input pin. A
  chip flow that reads them keeps the slew at the partitions' inputs within
  it; before release 1.1 the views had none, and the top's register nets
  reached 568 ps there.
* The views were collected by ``make handoff`` in run 7. The
  hand-off has Liberty and a LEF of ``ocu_hub`` itself from the same
  collection.
