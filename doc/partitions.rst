Partition boundaries
====================

The hub is built as the top ``ocu_hub`` and two hardened partitions, ``ocu_bank``
(instances ``u_bank0`` to ``u_bank3``) and ``ocu_fetch`` (``u_fetch``). This note
fixes every port between them and the rules of each channel. Field positions,
codes and sizes are in ``rtl/ocu_pkg.sv``, which every unit imports.

Every partition input is captured by a flop next to its pin, and every partition
output is driven by a flop next to its pin. A path at the top therefore runs from
a flop in one partition, or in the top, to a flop in another, with only wire,
buffers and the top's own logic between.

The ready inputs of the hub's outside valid/ready ports that fetch-and-commit
drives (``axi_awready``, ``axi_wready``, ``axi_arready``, ``sec_ack_ready``)
are the exception. Each feeds only its own valid flop through one gate, since
a registered ready would let a valid stay high for a second transfer.

Channels
--------

Every channel between levels is credit based. The sender keeps a credit counter
that resets to zero. The receiver returns one credit a cycle at most, as a
one-cycle pulse on its ``*_credit`` output, each time it frees a place in the
buffer behind its pin. After its own reset ends, and after any walk that it must
finish first, the receiver returns its initial credits one a cycle. A sender
never sends without a credit, so a message is never sent into logic that is
still in reset, and no boundary needs a combinational ready.

The fill and change channels are the exception. Each starts with one message
allowed and returns no credit after reset, and ``fill_done`` or ``chg_ack``
allows the next message.

Levels, in the tables below, are one-cycle pulses where the width column says
"pulse".

Check bank (``ocu_bank``)
-------------------------

Parameter ``PEND_DEPTH`` (pending-granule table entries, 16 to 48 accepted; 33, the depth that brings the bank nearest 23,000 cells).

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - hub clock
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, low active, piped from the top's synchroniser
   * - ``scan_en``
     - in
     - 1
     - scan shift enable (used after scan insertion)
   * - ``scan_in``
     - in
     - ``BANK_CHAINS``
     - scan chain inputs
   * - ``scan_out``
     - out
     - ``BANK_CHAINS``
     - scan chain outputs, driven low in the RTL
   * - ``enable``
     - in
     - 1
     - ``CTRL.enable``; a rise while idle starts the clearing walk
   * - ``table_limit``
     - in
     - 40
     - granules at or above this number fault
   * - ``chk_valid``
     - in
     - 1
     - a check from the request crossbar
   * - ``chk_data``
     - in
     - 82
     - ``{port[1:0], request[79:0]}``
   * - ``chk_credit``
     - out
     - pulse
     - a place in the bank input buffer (``CHK_CREDITS`` places) is free
   * - ``rsp_valid``
     - out
     - 1
     - a response towards the response crossbar
   * - ``rsp_port``
     - out
     - 2
     - requester port that the response goes to
   * - ``rsp_data``
     - out
     - 40
     - response
   * - ``rsp_ack``
     - in
     - 4 pulses
     - bit p: one response of this bank was accepted at requester port p
   * - ``miss_valid``
     - out
     - 1
     - a table fetch for a pending entry
   * - ``miss_pend``
     - out
     - 6
     - pending entry index
   * - ``miss_gn``
     - out
     - 40
     - granule number
   * - ``miss_credit``
     - in
     - pulse
     - fetch-and-commit freed a place for this bank's misses (``MISS_CREDITS``)
   * - ``fill_valid``
     - in
     - 1
     - a table fetch of this bank has returned
   * - ``fill_pend``
     - in
     - 6
     - pending entry index that the fetch was made for
   * - ``fill_entry``
     - in
     - 16
     - the ownership entry taken from the line
   * - ``fill_error``
     - in
     - 1
     - the read ended with an error response
   * - ``fill_done``
     - out
     - pulse
     - the fill and its drain have ended; the next fill may be sent (one credit)
   * - ``chg_valid``
     - in
     - 1
     - a change operation from the change sequencer
   * - ``chg_op``
     - in
     - 2
     - 0 ``CHG_BLOCK``, 1 ``CHG_INSTALL``, 2 ``CHG_RELEASE``; 3 is never sent
   * - ``chg_gn``
     - in
     - 40
     - granule of the change
   * - ``chg_entry``
     - in
     - 16
     - the new entry (``CHG_INSTALL`` only) with good parity; an entry with bad
       parity is never sent
   * - ``chg_ack``
     - out
     - pulse
     - the operation has completed
   * - ``idle``
     - out
     - 1
     - no check, pending entry, waiter, drain, clearing walk or unacknowledged
       response; low from reset until the first walk ends
   * - ``cnt_hit``
     - out
     - pulse
     - a check hit in the cache
   * - ``cnt_miss``
     - out
     - pulse
     - a check missed and joined or allocated
   * - ``cnt_parity``
     - out
     - pulse
     - a tag or entry parity error, cached or fetched

The credit for ``rsp_*`` is ``rsp_ack``: the bank starts with ``RSP_CREDITS``
response credits and gets one back for each set bit of ``rsp_ack``. A credit is
therefore returned only when the requester port has accepted the response, so
the bank can tell when every response that it produced before a given cycle has
left the hub. Responses of one bank to one port are accepted in the order in
which the bank sent them.

``chk_credit`` starts at zero in the top. After a reset the bank returns its
``CHK_CREDITS`` credits only once its clearing walk has ended. Checks that
arrive during a later walk wait in the input buffer until it ends. A check
that moves on from the input buffer to B0 at once returns its ``chk_credit``
two cycles after its ``chk_valid``, and such a hit's ``rsp_valid`` follows
four cycles after its ``chk_valid`` when the bank's response queue is empty.

Fill channel. Fetch-and-commit sends one fill and then waits for ``fill_done``
before it sends the next fill to the same bank. The bank pulses ``fill_done``
once the fill's read-modify-write has left B2 and its drain has answered the
last waiter that it answers. Fills of different banks are independent.

Change channel. Fetch-and-commit sends one operation and waits for ``chg_ack``
before it sends the next. The operations are:

* ``CHG_BLOCK``: enters the pipeline as a read-modify-write in order with checks.
  It invalidates the granule's way, sets the blocked bit of the granule's
  pending entry (allocating one if there is none), and moves the entry's waiter
  list to its drain list, leaving an empty list for later joins. ``chg_ack``
  follows once (a) the entry has no fetch queued or outstanding, a fetch
  counting as outstanding until its fill's drain has ended, (b) every
  drain that was running or queued when the block left B2 has ended, and
  (c) every response that the bank had produced when (a) and (b) first held has
  been accepted at its requester port.
* ``CHG_INSTALL``: installs ``chg_entry`` for ``chg_gn`` by a read-modify-write,
  clears the blocked bit, answers the waiters that joined after the block with
  the new entry, and frees the pending entry. ``chg_ack`` follows once the
  install has left B2.
* ``CHG_RELEASE``: clears the blocked bit and installs nothing. If waiters
  joined after the block, the entry becomes a queued fetch and a fresh table
  read answers them; otherwise the entry is freed. Used for an invalidate and
  after a table write error. ``chg_ack`` follows 4 cycles after the release's
  ``chg_valid``, and one cycle later for each cycle that B0 holds the release
  (a fill, block or install in B2, or a fill of the same set in B1).

Fetch-and-commit (``ocu_fetch``)
--------------------------------

The bank-side ports are the bank's ports with the direction turned round,
packed four wide with bank b in the b-th slice: ``miss_valid[3:0]``,
``miss_pend[23:0]``, ``miss_gn[159:0]``, ``miss_credit[3:0]``,
``fill_valid[3:0]``, ``fill_pend[23:0]``, ``fill_entry[63:0]``,
``fill_error[3:0]``, ``fill_done[3:0]``, ``chg_valid[3:0]``, ``chg_op[7:0]``,
``chg_gn[159:0]``, ``chg_entry[63:0]``, ``chg_ack[3:0]``. It also has:

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``, ``rst_n``, ``scan_en``
     - in
     - 1
     - as for the bank
   * - ``scan_in``, ``scan_out``
     - in, out
     - ``FETCH_CHAINS``
     - scan chains
   * - ``enable``
     - in
     - 1
     - ``CTRL.enable``; security commands are accepted only while it is set
   * - ``table_base``
     - in
     - 46
     - ``TABLE_BASE[51:6]``; the table starts on a 64-byte boundary
   * - ``table_limit``
     - in
     - 40
     - a command for a granule at or above it is refused
   * - ``axi_*``
     - both
     -
     - the hub's AXI4 manager port, exactly as at the top
   * - ``sec_*``
     - both
     -
     - the hub's security port, exactly as at the top
   * - ``idle``
     - out
     - 1
     - no miss, fetch, fill, command or AXI transaction outstanding
   * - ``cnt_read_err``
     - out
     - pulse
     - a table read ended with SLVERR or DECERR
   * - ``cnt_write_err``
     - out
     - pulse
     - a table write ended with SLVERR or DECERR

The AXI4 ports at the fetch partition and at the top are ``axi_awvalid``,
``axi_awready``, ``axi_awid[5:0]``, ``axi_awaddr[51:0]``, ``axi_awlen[7:0]``,
``axi_awsize[2:0]``, ``axi_awburst[1:0]``, ``axi_awlock``, ``axi_awcache[3:0]``,
``axi_awprot[2:0]``, ``axi_awqos[3:0]``, ``axi_awregion[3:0]``, ``axi_wvalid``,
``axi_wready``, ``axi_wdata[255:0]``, ``axi_wstrb[31:0]``, ``axi_wlast``,
``axi_bvalid``, ``axi_bready``, ``axi_bid[5:0]``, ``axi_bresp[1:0]``, the AR
channel named as AW, and ``axi_rvalid``, ``axi_rready``, ``axi_rid[5:0]``,
``axi_rdata[255:0]``, ``axi_rresp[1:0]``, ``axi_rlast``: 862 pins with the
security port. The security port is ``sec_cmd_valid``, ``sec_cmd_ready``,
``sec_cmd_data[95:0]``, ``sec_ack_valid``, ``sec_ack_ready``,
``sec_ack_data[15:0]``.

Top (``ocu_hub``)
-----------------

Ports: ``clk``, ``rst_n``, ``pclk``, ``presetn``, ``scan_en``, ``test_mode``,
``scan_in[HUB_CHAINS-1:0]``, ``scan_out[HUB_CHAINS-1:0]``, the four requester
ports ``l2sN_req_valid``, ``l2sN_req_ready``, ``l2sN_req_data[79:0]``,
``l2sN_rsp_valid``, ``l2sN_rsp_ready``, ``l2sN_rsp_data[39:0]``, the AXI4 and
security ports above, and ``apb_psel``, ``apb_penable``, ``apb_pwrite``,
``apb_paddr[11:0]``, ``apb_pwdata[31:0]``, ``apb_prdata[31:0]``, ``apb_pready``,
``apb_pslverr``.

Scan chain bits at the top: bank b uses ``scan_in[6b+5:6b]``, fetch-and-commit
``scan_in[27:24]``, and the top's own chains ``scan_in[33:28]`` (the last of
them in the ``pclk`` domain).

Resets
------

* ``rst_n`` enters a reset synchroniser that gives two signals. ``rst_sync_n``
  asserts and releases on ``clk`` edges (two flops, no asynchronous input) and
  is the only reset used at D inputs. ``rst_gate_n`` asserts at once
  (asynchronous clear) and releases on a ``clk`` edge; it only gates
  ``l2sN_req_ready``, ``sec_cmd_ready``, ``sec_ack_valid`` and the AXI valids
  and readys low at the top's outputs.
* The partitions' reset leaves the synchroniser after its second stage. The
  top's ``rst_sync_n`` and ``rst_gate_n`` release two ``clk`` cycles later, so
  the top is in reset whenever a partition is and leaves it at the same edge.
* ``test_mode`` bypasses both synchronisers so that scan controls the resets.
* The partitions' reset is registered once in the top for each partition and
  once more at the partition's pin.
* ``presetn`` has the same two-signal synchroniser in the ``pclk`` domain.
* Every register of the hub resets synchronously, but the synchronisers and the
  register file's request synchroniser, acknowledge and access result.

Hub reset seen from the APB side. A hub reset clears ``hub_alive``, and the
top's ``clk`` side raises it again only once it sees the APB request of the
four-phase handshake low with no acknowledge outstanding. The request
synchroniser and the acknowledge are outside the hub reset, and while
``hub_alive`` is low every request is acknowledged without being served. The
``pclk`` side synchronises ``hub_alive``. An APB access that starts while it
is low completes at once with ``pslverr``. A raised request always completes
on its acknowledge, with ``pslverr`` when ``hub_alive`` reads low at the same
edge. A request that the hub serves after its reset is therefore always a
fresh one, and an access that completes with ``pslverr`` has changed nothing.
The access result is not reset, so the data and error that the APB side takes
stay stable across a hub reset.

Enable and the clearing walk
----------------------------

``CTRL.enable`` cleared: the requester ports take no new request
(``l2sN_req_ready`` low) and ``sec_cmd_ready`` stays low; accepted work
finishes. Writing ``CTRL.enable`` from 0 to 1 is accepted only when the whole
hub has been idle for eight cycles (every bank's and fetch-and-commit's
``idle``, and no request or response held in the top); otherwise the write
completes with ``pslverr`` and changes nothing. Each bank then clears all 256
sets and rebuilds its free lists, and admits no check until the walk ends.
Writing 1 while enabled, or 0, is always accepted. The same walk runs
after every hub reset.

Port budgets
------------

Every partition port is registered on both sides of the boundary, so a path at
the top runs from a flop beside one pin to a flop beside another. We split the
period of 1,111 ps at the pin. The outside takes 70% of it, 778 ps, as the input
delay of every input and the output delay of every output. Both sides keep the
setup uncertainty of 35 ps, which leaves the partition 1,111 - 778 - 35 = 298 ps
between its pin and its own flop. The delays count from the mean clock arrival
at the partition's registers, so the budget moves with the partition's own
tree. The constraints drive every input with a ``BUFx2_ASAP7_75t_L`` and load
every output with 4 fF.

The hold floor is the minimum input or output delay. Every input but the scan
ports changes no earlier than 20 ps after the mean arrival. A register outside
gives that by its clock-to-output (SDFHx1 at FF, 26.8 ps), and where the input
comes from a hub port (``axi_*``, ``sec_*``) the top adds the delay as hold
buffers in its north strip, so that fetch-and-commit's port corner is not filled
with them. The scan inputs and every output have a floor of 0. The hold
uncertainty is 10 ps.

In ``shift`` the clock runs at 10 ns and the same split gives the outside
7,000 ps and the partition 2,965 ps, with the same floors. ``scan_en`` is held
at 1 there. In ``func`` it has a multicycle of 9 for setup and 8 for hold,
because it changes only between a shift and a capture on the 10 ns test clock.

The constraints are ``constraints/ocu_bank.sdc`` and ``constraints/ocu_fetch.sdc``,
read through their ``_func`` and ``_shift`` files.

Check bank budgets
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port group
     - dir
     - ports
     - outside
     - partition
     - hold floor
   * - crossbar
     - in
     - ``chk_valid``, ``chk_data``, ``rsp_ack``
     - 778 ps
     - 298 ps
     - 20 ps
   * - crossbar
     - out
     - ``chk_credit``, ``rsp_valid``, ``rsp_port``, ``rsp_data``
     - 778 ps
     - 298 ps
     - 0
   * - fetch
     - in
     - ``miss_credit``, ``fill_valid``, ``fill_pend``, ``fill_entry``,
       ``fill_error``, ``chg_valid``, ``chg_op``, ``chg_gn``, ``chg_entry``
     - 778 ps
     - 298 ps
     - 20 ps
   * - fetch
     - out
     - ``miss_valid``, ``miss_pend``, ``miss_gn``, ``fill_done``, ``chg_ack``
     - 778 ps
     - 298 ps
     - 0
   * - register and reset
     - in
     - ``rst_n``, ``enable``, ``table_limit``
     - 778 ps
     - 298 ps
     - 20 ps
   * - register
     - out
     - ``idle``, ``cnt_hit``, ``cnt_miss``, ``cnt_parity``
     - 778 ps
     - 298 ps
     - 0
   * - scan
     - in
     - ``scan_in``
     - 778 ps
     - 298 ps
     - 0
   * - scan
     - in
     - ``scan_en``
     - 778 ps, multicycle of 9
     - 9,186 ps
     - 0
   * - scan
     - out
     - ``scan_out``
     - 778 ps
     - 298 ps
     - 0

Fetch-and-commit budgets
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port group
     - dir
     - ports
     - outside
     - partition
     - hold floor
   * - bank ports
     - in
     - ``miss_valid``, ``miss_pend``, ``miss_gn``, ``fill_done``, ``chg_ack``
     - 778 ps
     - 298 ps
     - 20 ps
   * - bank ports
     - out
     - ``miss_credit``, ``fill_valid``, ``fill_pend``, ``fill_entry``,
       ``fill_error``, ``chg_valid``, ``chg_op``, ``chg_gn``, ``chg_entry``
     - 778 ps
     - 298 ps
     - 0
   * - table port
     - in
     - ``axi_awready``, ``axi_wready``, ``axi_arready``, ``axi_bvalid``,
       ``axi_bid``, ``axi_bresp``, ``axi_rvalid``, ``axi_rid``, ``axi_rdata``,
       ``axi_rresp``, ``axi_rlast``
     - 778 ps
     - 298 ps
     - 20 ps
   * - table port
     - out
     - the AW, W and AR channels without their readys, ``axi_bready``,
       ``axi_rready``
     - 778 ps
     - 298 ps
     - 0
   * - security port
     - in
     - ``sec_cmd_valid``, ``sec_cmd_data``, ``sec_ack_ready``
     - 778 ps
     - 298 ps
     - 20 ps
   * - security port
     - out
     - ``sec_cmd_ready``, ``sec_ack_valid``, ``sec_ack_data``
     - 778 ps
     - 298 ps
     - 0
   * - register and reset
     - in
     - ``rst_n``, ``enable``, ``table_base``, ``table_limit``
     - 778 ps
     - 298 ps
     - 20 ps
   * - register
     - out
     - ``idle``, ``cnt_read_err``, ``cnt_write_err``
     - 778 ps
     - 298 ps
     - 0
   * - scan
     - in
     - ``scan_in``
     - 778 ps
     - 298 ps
     - 0
   * - scan
     - in
     - ``scan_en``
     - 778 ps, multicycle of 9
     - 9,186 ps
     - 0
   * - scan
     - out
     - ``scan_out``
     - 778 ps
     - 298 ps
     - 0

For the table and security ports the outside's 778 ps covers the hub port's own
555 ps (AXI) or 610 ps (security), the difference between the top's and
fetch-and-commit's mean arrivals, and the wire across the north strip, as
derived in Ownership check hub specification, Top port budgets. The readys of
the hub's own valids (``axi_awready``, ``axi_wready``, ``axi_arready``,
``sec_ack_ready``) pass one gate to their valid flop inside the partition's
298 ps.

Derivation
~~~~~~~~~~

The partition's 298 ps are spent as below, from the estimates in Ownership
check hub specification, Partition port budgets. The flop figures are the kit's
tables for the LVT scan flop at SS.

.. list-table::
   :header-rows: 1

   * - input segment
     - ps
   * - capture clock early against the mean, ``250 - 235 x 0.95``
     - 27
   * - input buffer and wire from pin to flop (estimate)
     - 40
   * - setup of the scan flop
     - 30
   * - left for hold buffers and an input mux
     - 201

.. list-table::
   :header-rows: 1

   * - output segment
     - ps
   * - launch clock late against the mean, ``265 x 1.05 - 250``
     - 28
   * - clock-to-q of the scan flop
     - 70
   * - output buffer and wire from flop to pin (estimate)
     - 40
   * - margin
     - 160

Between one partition's output pin and another's input pin the top then has
778 - 298 = 480 ps, less the largest difference between the partitions' mean
arrivals, ``240 x 1.05 - 220 x 0.95`` = 43 ps on the trunk, which leaves 437 ps
for wire and buffers. The clock terms of these tables were taken from the first
clock budget (250 ps, plus or minus 15, inside each partition and 230 ps, plus
or minus 10, on the trunk). They depend on the clock latency budget below, which
has since been re-based, and have not been worked out again on it.

Clock latency budget
--------------------

The clock budget of both partitions is set in Ownership check hub
specification, Clock latency budget. A partition's own share is the spread of
its tree, measured at SS, midway between the early and the late arrival, from
the first pin of the tree inside the partition to every flop and SRAM clock pin.
The wire from the partition's clock pin to that first pin counts to the top's
trunk. Each SRAM clock pin has its own buffer beside the macro, balanced with
the rest of the tree. The mean arrival at each copy's sinks is placed by the
top, which pads the trunk to that copy's clock pin.
