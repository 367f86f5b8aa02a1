Ownership check hub interface
=============================

This note gives what is seen at the ports and registers of ``ocu_hub``, fully
enough to verify from. The request, response, entry, command and acknowledgment
formats, the permission table and the command sequences are in the Formats
section of the Ownership check hub specification.

Every port belongs to one clock. The hub's outputs come from registers. The only
exceptions are ``l2sN_req_ready``, ``sec_cmd_ready``, ``sec_ack_valid`` and the AXI
valids and readys, which pass one AND gate with the early reset ``rst_gate_n``
after their register.
No output depends combinationally on an input. A transfer on a valid and ready
pair happens at a rising edge of its clock at which both are high.

Ports
-----

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - hub clock, 1.111 ns or slower
   * - ``rst_n``
     - in
     - 1
     - hub reset, low active, asserted asynchronously, at least two ``clk`` cycles
       with ``clk`` running
   * - ``pclk``
     - in
     - 1
     - APB clock, 10 ns at any phase to ``clk``; it may stop between accesses
       (``apb_psel`` low), and the ``clk`` side goes on without it
   * - ``presetn``
     - in
     - 1
     - APB reset, low active, asserted asynchronously, at least two ``pclk``
       cycles with ``pclk`` running
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     - 1 in scan modes, where the resets come straight from their pins, and 0 in
       functional mode
   * - ``scan_in``
     - in
     - 34
     - chain inputs, bank b ``[6b+5:6b]``, fetch-and-commit ``[27:24]``, top
       ``[33:28]`` with ``[33]`` on ``pclk``
   * - ``scan_out``
     - out
     - 34
     - chain outputs, numbered as ``scan_in``

Requester ports (N = 0 to 3, clock ``clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``l2sN_req_valid``
     - in
     - 1
     - a check is offered
   * - ``l2sN_req_ready``
     - out
     - 1
     - the port takes a check at this edge if one is offered
   * - ``l2sN_req_data``
     - in
     - 80
     - request
   * - ``l2sN_rsp_valid``
     - out
     - 1
     - a response is offered
   * - ``l2sN_rsp_ready``
     - in
     - 1
     - the requester takes the response at this edge
   * - ``l2sN_rsp_data``
     - out
     - 40
     - response, ``[39:30]`` driven 0

Table port (AXI4 manager, clock ``clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - value or meaning
   * - ``axi_arvalid``, ``axi_arready``
     - out, in
     - 1, 1
     - read address handshake
   * - ``axi_arid``
     - out
     - 6
     - tracker slot of the fetch
   * - ``axi_araddr``
     - out
     - 52
     - ``TABLE_BASE + 2 * gn`` rounded down to 64 bytes
   * - ``axi_arlen``, ``axi_arsize``, ``axi_arburst``
     - out
     - 8, 3, 2
     - 1 (two beats), 5 (32 bytes), 1 (INCR)
   * - ``axi_arlock``, ``axi_arcache``, ``axi_arprot``
     - out
     - 1, 4, 3
     - 0, ``4'b0010``, ``3'b010``
   * - ``axi_arqos``, ``axi_arregion``
     - out
     - 4, 4
     - 0, 0
   * - ``axi_rvalid``, ``axi_rready``
     - in, out
     - 1, 1
     - read data handshake, ``axi_rready`` always 1 out of reset
   * - ``axi_rid``, ``axi_rdata``, ``axi_rresp``, ``axi_rlast``
     - in
     - 6, 256, 2, 1
     - read beat
   * - ``axi_awvalid``, ``axi_awready``
     - out, in
     - 1, 1
     - write address handshake
   * - ``axi_awid``
     - out
     - 6
     - 0
   * - ``axi_awaddr``
     - out
     - 52
     - ``TABLE_BASE + 2 * gn`` rounded down to 32 bytes
   * - ``axi_awlen``, ``axi_awsize``, ``axi_awburst``
     - out
     - 8, 3, 2
     - 0 (one beat), 5, 1 (INCR)
   * - ``axi_awlock``, ``axi_awcache``, ``axi_awprot``, ``axi_awqos``,
       ``axi_awregion``
     - out
     - 1, 4, 3, 4, 4
     - as for AR
   * - ``axi_wvalid``, ``axi_wready``
     - out, in
     - 1, 1
     - write data handshake
   * - ``axi_wdata``
     - out
     - 256
     - the entry at bytes ``2 * gn[3:0]`` and ``2 * gn[3:0] + 1``, low byte at
       the lower address (bits ``[16 * gn[3:0] + 15 : 16 * gn[3:0]]``), other
       bytes 0
   * - ``axi_wstrb``
     - out
     - 32
     - bits ``2 * gn[3:0]`` and ``2 * gn[3:0] + 1`` set, others 0
   * - ``axi_wlast``
     - out
     - 1
     - 1
   * - ``axi_bvalid``, ``axi_bready``
     - in, out
     - 1, 1
     - write response handshake, ``axi_bready`` always 1 out of reset
   * - ``axi_bid``, ``axi_bresp``
     - in
     - 6, 2
     - write response, ``axi_bid`` not used

Security port (clock ``clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``sec_cmd_valid``
     - in
     - 1
     - a command is offered
   * - ``sec_cmd_ready``
     - out
     - 1
     - the hub takes a command at this edge if one is offered
   * - ``sec_cmd_data``
     - in
     - 96
     - command
   * - ``sec_ack_valid``
     - out
     - 1
     - an acknowledgment is offered
   * - ``sec_ack_ready``
     - in
     - 1
     - the controller takes the acknowledgment at this edge
   * - ``sec_ack_data``
     - out
     - 16
     - acknowledgment, ``[15:10]`` driven 0

Register port (APB, clock ``pclk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - APB controls
   * - ``apb_paddr``
     - in
     - 12
     - byte address, ``[1:0]`` ignored
   * - ``apb_pwdata``
     - in
     - 32
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - read data, valid for a read that completes without ``pslverr``
   * - ``apb_pready``
     - out
     - 1
     - the access completes at this edge
   * - ``apb_pslverr``
     - out
     - 1
     - the access is refused and changed nothing

Handshakes
----------

Requester ports
~~~~~~~~~~~~~~~

* ``l2sN_req_ready`` does not depend on ``l2sN_req_valid``. It is high while the
  port is open and its two-entry buffer will have room. A port is open while
  ``CTRL.enable`` is set and ``STATUS[2]`` is clear. A port takes one check a
  cycle. The hub does not require ``req_valid`` to stay high until it is taken.
* ``l2sN_rsp_valid`` and ``l2sN_rsp_data`` hold until the response is taken.
  ``l2sN_rsp_ready`` may change in any cycle and only decides whether the
  response is taken. A port returns one response a cycle.
* Every check that is taken gets exactly one response, unless a hub reset drops
  it. The hub returns the request's tag without looking at it, and a requester that
  needs to tell its responses apart keeps the tags of its outstanding checks
  distinct.

Hit latency is counted in ``clk`` cycles from the edge that takes the request to
the edge that takes its response, less one, with ``rsp_ready`` held high. It equals
the cycles from the request's arrival in the requester port register to the
response's arrival in the response port register. Without contention it is 7, and
the limit is 9. The testbench's sustained hit workload offers each bank one check
a cycle for 10,000 cycles and prints ``FIGURE hit_checks_per_100_cycles`` (limit
at least 396) and ``FIGURE hit_latency_cycles`` (the largest latency seen).

Security port
~~~~~~~~~~~~~

* ``sec_cmd_ready`` comes from a register. While ``CTRL.enable`` is set and no
  command is in progress it is high in every second cycle, and it is low
  otherwise. The controller holds ``sec_cmd_valid`` and ``sec_cmd_data`` until
  the command is taken.
* After a command is taken, ``sec_cmd_ready`` stays low until its acknowledgment
  has been taken. One command is in the hub at a time.
* ``sec_ack_valid`` and ``sec_ack_data`` hold until the acknowledgment is taken,
  and ``sec_ack_valid`` falls in the next cycle. The acknowledgment echoes the
  command's ``id``.
* The time from command to acknowledgment is not fixed. It includes the block's
  drain, the acceptance of the bank's earlier responses at the requester ports,
  and for write-and-commit the table write.

Table port
~~~~~~~~~~

* Each valid rises with its payload and stays high until its ready, and falls in
  the cycle after the handshake. A read address goes out at most every second
  cycle.
* Reads use the 64 tracker slots as IDs, so at most 64 are outstanding, and an ID
  is not used again before both its beats have returned. The memory may return
  the beats of different IDs interleaved and in any order. The two beats of one
  ID come in order, with ``axi_rlast`` on the second.
* A write raises ``axi_awvalid`` and ``axi_wvalid`` in the same cycle. Either may
  be taken first. At most one write is outstanding, and it ends with its B
  response.
* ``axi_rready`` and ``axi_bready`` are high from shortly after the hub leaves
  reset, and each beat and response is taken in the cycle in which it is valid.
* ``RRESP`` or ``BRESP`` other than ``OKAY`` is an error. A beat with an ID that is
  not outstanding breaks the protocol, and its effect is not defined.

Register port
~~~~~~~~~~~~~

The port is an APB3 slave without ``pstrb`` or ``pprot``. An access has a setup
cycle (``psel`` high, ``penable`` low) and access cycles, and completes at the
edge with ``psel``, ``penable`` and ``pready`` high, where ``prdata`` and
``pslverr`` are valid.

Each access crosses to the hub by a four-phase handshake. While the hub is alive
an access takes at least two wait states, and the next access can take more while
the previous handshake returns to rest. The count varies with the phase of the two
clocks, and the testbench must not rely on it. An access that the APB side
refuses as it starts, because it sees the hub in reset (APB access across a hub
reset, below), completes with no wait state.

An access completes with ``pslverr`` and changes nothing when:

* the address is not in the register map,
* it writes a read-only register,
* it writes ``CTRL.enable`` from 0 to 1 before the hub has been idle for eight
  cycles,
* it writes a table register while ``CTRL.enable`` is set or fetch-and-commit is
  not idle,
* the hub is in reset, or it falls into reset before it has served the access.

Registers
---------

Registers are 32 bits. Bits not listed read 0 and ignore writes. Every register
resets to 0 with ``rst_n``, except ``ID`` and ``STATUS[2]``, which is 1 from the
reset until the hub has been idle for eight cycles. A counter stops at all ones. A write of any value clears
it, and an event in the cycle of the clear is kept.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - bits
   * - 0x000
     - ``CTRL``
     - RW
     - [0] enable
   * - 0x004
     - ``STATUS``
     - RO
     - [0] enable, [1] idle (every bank and fetch-and-commit idle, nothing held in
       the top), [2] clearing walk (from a reset or an accepted enable until the hub
       has been idle for eight cycles)
   * - 0x008
     - ``TABLE_BASE_LO``
     - RW
     - [31:6] ``TABLE_BASE[31:6]``, [5:0] read 0
   * - 0x00C
     - ``TABLE_BASE_HI``
     - RW
     - [19:0] ``TABLE_BASE[51:32]``
   * - 0x010
     - ``TABLE_LIMIT_LO``
     - RW
     - [31:0] ``TABLE_LIMIT[31:0]``
   * - 0x014
     - ``TABLE_LIMIT_HI``
     - RW
     - [7:0] ``TABLE_LIMIT[39:32]``
   * - 0x018
     - ``READ_ERRORS``
     - counter
     - table reads that ended with an error response, once for each line
   * - 0x01C
     - ``WRITE_ERRORS``
     - counter
     - table writes that ended with an error response
   * - 0x020
     - ``PARITY_ERRORS``
     - counter
     - tag and entry parity errors of the four banks
   * - 0x040 + 8b
     - ``BANKb_HITS``
     - counter
     - checks of bank b that hit
   * - 0x044 + 8b
     - ``BANKb_MISSES``
     - counter
     - checks of bank b that missed and joined or allocated
   * - 0x0FC
     - ``ID``
     - RO
     - ``0x0C40_0100``

Reset at the ports
------------------

.. list-table::
   :header-rows: 1

   * - when
     - what the ports do
   * - ``rst_n`` asserts
     - ``l2sN_req_ready``, ``sec_cmd_ready``, ``sec_ack_valid``, ``axi_arvalid``,
       ``axi_awvalid``, ``axi_wvalid``, ``axi_rready`` and ``axi_bready`` fall
       at once. ``l2sN_rsp_valid`` falls within three ``clk`` edges, and a
       response taken in those cycles is a correct answer to its check. An APB
       access that the hub has not yet served completes with ``pslverr``.
   * - during the hub reset
     - No port takes a transfer. Checks, commands and AXI transactions in flight
       are dropped without a response.
   * - after ``rst_n`` releases
     - All valids are low, except that after a reset of two ``clk`` cycles
       ``l2sN_rsp_valid`` can stand until the first edge after the release (the
       third of the reset). The hub leaves reset at the fifth ``clk`` edge after
       the release. ``CTRL.enable`` is 0, so the requester ports and the
       security port stay closed until software enables the hub. ``axi_rready``
       and ``axi_bready`` rise after the fifth edge. The hub serves APB requests
       from the sixth edge. An access whose setup edge comes 6 ``pclk`` and
       7 ``clk`` cycles or more after the release is served. An access in
       progress across the reset that the hub has not served completes with
       ``pslverr``.
   * - ``presetn`` asserts
     - The APB access in progress is abandoned. A write in it may or may not have
       taken effect. The ``clk`` ports are not affected.
   * - after ``presetn`` releases
     - The first access waits two ``pclk`` cycles for the slave's synchronisers,
       then proceeds normally.

Requests that meet
------------------

These are the cases in which requests can meet on one address or resource, with
the outcome or the statement that the order is free.

Two checks to one granule
  Both go to the same bank. Each is answered from the entry that the bank holds
  when the check passes B0, or, on a miss, from the fetch of its pending entry.
  With no change of the granule between them they get the same entry. From one
  port they reach the bank in order, and if both hit their responses come back in
  order. Otherwise the order of their responses is free, since the waiters of one
  granule are answered in any order.

A check and a fill of one set
  A returning table line and checks to the same cache set meet in the bank's
  pipeline. A check that passed B0 before the fill read the set joins the pending
  list and is answered by the fill, or answers from the way that it read. A check
  that arrives after the fill's read waits two cycles and then reads the filled
  set. No check misses a fill of its granule, and none is answered from a
  half-written set. A fill of another granule of the set may evict the way that a
  check in flight hit, and that check answers from the entry that it read.

A check and a security command for one granule
  The block takes its place among the checks in the bank. For a change that
  completes with status ok, every check taken at a requester port after the
  command's acknowledgment was taken is answered with the new entry or a later
  one. A check taken before then may get either entry, and which one is free. No response that carries the old entry is taken at a
  requester port after the acknowledgment, because the block is acknowledged only
  once all earlier responses of its bank have been taken. After an invalidate, or
  a write-and-commit with a write error, a later check is answered from a fresh
  table read.

Several banks answering one port
  Each port takes the banks' responses round-robin, so the order between banks is
  free. The responses of one bank to one port come in the order in which the bank
  produced them. A port that holds ``rsp_ready`` low can delay other ports'
  responses from a bank whose oldest response is addressed to it.

Two fetches returning out of order
  Lines may return in any order and their beats may interleave. Each line answers
  the pending entry of its own slot, and a bank applies its fills one at a time in
  any order. One hub does not have two fetches of one granule outstanding together.

A check during the clearing walk
  The requester ports are closed while ``STATUS[2]`` is set, so no check is taken
  during a walk. A security command taken during the walk is carried out after the
  walk of its bank has ended.

APB access across a hub reset
  An access that starts while the APB side sees the hub in reset completes at
  once with ``pslverr``. One that the hub has not served when it falls into
  reset is answered without being served and completes with ``pslverr``. A
  request that the hub serves after its reset is always a fresh one, and an
  access that completes with ``pslverr`` has changed nothing. An access that
  the hub served before the reset has taken effect, even if it completes after
  the reset, and the reset then returns the registers to their reset values.

Two security commands
  One command is in the hub at a time. The second is taken only after the first's
  acknowledgment.

A register write and traffic
  Clearing ``CTRL.enable`` closes the ports, and accepted work finishes. The table
  registers cannot change while any fetch is outstanding. A counter event in the
  cycle of a clearing write is kept. A check taken while the hub was enabled can
  still wait in the hub when a ``TABLE_BASE`` or ``TABLE_LIMIT`` write is
  accepted, and it is answered under the old or the new value. Software that
  needs the old value waits for ``STATUS[1]`` (idle) before it writes a table
  register.

A table write and fetches of its line
  The hub writes the table only while no fetch of the granule is outstanding in
  this hub. Fetches of other granules of the same line may return the line before
  or after the write, since their own entries are not touched.

Security controller rules
-------------------------

The security controller must follow these rules. The hub cannot check them.

* Each hub takes one command at a time, and ``sec_cmd_ready`` enforces it.
* A change of granule G is sent as write-and-commit to the one hub that writes the
  table.
* Commit-only for G is sent to the other hubs only after the writing hub's
  acknowledgment with status ok. A change is complete when every hub has
  acknowledged it.
* After status table write error the entry in the table is not known, since the
  memory may or may not have written the data. No commit-only is sent for the
  change, and the controller sends the write-and-commit again until it is
  acknowledged with status ok.
* A second change of G is not started before the first is complete at every hub.
* Invalidate is sent after the table has been changed by other means and that
  write has completed.
* The controller is in the hub's reset domain. A command in flight at ``rst_n`` is
  lost, together with its acknowledgment.
