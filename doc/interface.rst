Ports and registers
===================

The engine is seen through four interfaces at its top level: the lookup request and the result on the west edge, the update on the south edge and the register ring near the southwest corner. Every core_clk port enters or leaves through a flop next to its pin. The request and update ports each have a two-entry skid buffer whose first entry is the port register. The result port has four places, two entries ahead of a two-entry skid buffer whose first entry is the port register. The frame format, the register map and the counters are given in the specification (Register ring), and the hash, slot layout and hit rule in the specification (Keys, fold and hash, and Slot layout and result word).

Top ports
---------

The budget is the delay outside the block, applied to inputs and outputs of the interface alike, so req_ready has 400 ps of output delay.

.. list-table::
   :header-rows: 1
   :widths: 18 7 7 24 9 35

   * - port
     - dir
     - width
     - side
     - budget
     - meaning
   * - req_valid
     - in
     - 1
     - west, mid height
     - 400 ps
     - a lookup request is offered
   * - req_ready
     - out
     - 1
     - west, mid height
     - 400 ps
     - the engine takes a request at this edge if req_valid is high
   * - req_key
     - in
     - 128
     - west, mid height
     - 400 ps
     - destination address
   * - req_tag
     - in
     - 12
     - west, mid height
     - 400 ps
     - returned unchanged with the result
   * - rsp_valid
     - out
     - 1
     - west, mid height
     - 450 ps
     - a result is offered
   * - rsp_ready
     - in
     - 1
     - west, mid height
     - 450 ps
     - the receiver takes the result at this edge
   * - rsp_tag
     - out
     - 12
     - west, mid height
     - 450 ps
     - req_tag of the request
   * - rsp_hit
     - out
     - 1
     - west, mid height
     - 450 ps
     - 1 when an entry matched
   * - rsp_class
     - out
     - 1
     - west, mid height
     - 450 ps
     - class of the winning entry (1 for /128), 0 on a miss
   * - rsp_next_hop
     - out
     - 24
     - west, mid height
     - 450 ps
     - next hop of the winning entry, 0 on a miss
   * - upd_valid
     - in
     - 1
     - south, below the dispatch
     - 550 ps
     - an update is offered
   * - upd_ready
     - out
     - 1
     - south, below the dispatch
     - 550 ps
     - the engine takes an update at this edge if upd_valid is high
   * - upd_bank
     - in
     - 2
     - south, below the dispatch
     - 550 ps
     - bank of the slot
   * - upd_row
     - in
     - 8
     - south, below the dispatch
     - 550 ps
     - row of the slot
   * - upd_slot
     - in
     - 2
     - south, below the dispatch
     - 550 ps
     - slot within the row
   * - upd_key
     - in
     - 128
     - south, below the dispatch
     - 550 ps
     - key written to the slot
   * - upd_result
     - in
     - 32
     - south, below the dispatch
     - 550 ps
     - result word written to the slot as given, parity included
   * - ring_in
     - in
     - 16
     - south, near the southwest corner
     - 5 ns
     - ring words, sampled on ring_clk
   * - ring_out
     - out
     - 16
     - south, near the southwest corner
     - 5 ns
     - ring words, launched on ring_clk
   * - core_clk
     - in
     - 1
     - southwest corner
     -
     - 1.0 GHz in func, 100 MHz in shift
   * - ring_clk
     - in
     - 1
     - southwest corner
     -
     - 100 MHz, asynchronous to core_clk
   * - core_rst_n
     - in
     - 1
     - southwest corner
     -
     - asynchronous, active low
   * - ring_rst_n
     - in
     - 1
     - southwest corner
     -
     - asynchronous, active low
   * - scan_en
     - in
     - 1
     - south
     -
     - 1 in shift mode
   * - scan_in
     - in
     - 12
     - south
     -
     - chain inputs, one per chain (specification, Scan)
   * - scan_out
     - out
     - 12
     - south
     -
     - chain outputs

All ports except the ring, the clocks, the resets and scan are in the core_clk domain.

Handshakes
----------

A request, result or update is transferred at a rising core_clk edge at which both valid and ready are high. Once the sender raises valid it holds valid and the data stable until the transfer. Ready can rise and fall in any cycle. No request or update is lost or duplicated while both domains stay out of reset.

Every request returns exactly one result, and results leave in request order. The tag is not interpreted, so requests can reuse a tag. When rsp_ready is held low the results wait, and once the 32 reorder-buffer entries and the buffers in front of the issue window are full, req_ready falls. Results are not lost or reordered by back-pressure.

Every update writes one slot. The key's two halves and upd_result replace the slot's contents, and the other three slots of the row are kept. For a /64 entry the lower key half is stored but never compared. An update returns nothing at the ports, and its completion is seen through the status bit idle.

While the core logic is in reset, req_ready, upd_ready and rsp_valid are low, so no transfer takes place. The port logic enters reset at the same edge as the partitions and leaves it two cycles after them. req_ready and upd_ready are low as launched by that edge, and rsp_valid from the next, and the edges are given in the specification (Resets). While the ring logic is in reset, ring_out carries idle words and ring_in is ignored.

Latency is counted in core_clk cycles from the edge at which the request is transferred to the rise of rsp_valid (specification, Pipeline and latency). Without bank conflicts (no probe of the lookup or of an older one is held back, in the issue window or in a bank queue) and with rsp_ready high, it is 13, so the result can be taken at the 14th edge, within the requirements' bound of 18. Under an update stream to one bank it is at most 169 (specification, Worst-case latency under updates).

Requests that meet
------------------

This section gives the outcome wherever two requests can meet on one address or resource. In the text, a lookup is outstanding from its request transfer until its result transfer. An update is known to be written once status idle has read 1, while enable_update was set, in a status read whose header entered ring_in at least 4 ring_clk cycles after the update's transfer.

Lookup and update on one row
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A lookup whose result was transferred before an update's transfer never sees the update. A lookup whose request is transferred after the update is written always sees it. Between these the order is free, with the following limits.

The dispatch grants all four probes of a lookup either before or after any given update. In a bank the order is then set by the cycle in which the probe issues, counted from the update's read cycle n.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - probe issues in
     - base
     - revision B
   * - a cycle before n
     - old row
     - old row
   * - n+1 (the gap cycle)
     - old row
     - no response, the probe issues again at n+3 or later and answers from the new row
   * - n+3 or later
     - new row
     - new row

In revision B a lookup's result therefore equals the result on the table either before or after the update. In the base the same holds, except that a probe granted after the update that issues in its gap cycle reads the row as it was before the update.

Entry moves
~~~~~~~~~~~

Software moves an entry by writing it at its new place and then clearing the old slot with result word zero. The order of a lookup against the two updates is set where the dispatch sends them to the banks, and the two updates, which go to different banks, can be written in either order. In revision B a lookup that overlaps the move finds the entry at one place or the other, and it returns the same next hop either way. In the base a lookup that overlaps a move can miss the entry, so software disables lookups around every move and waits for status idle after each of the two updates (specification, Enables and fences).

Two updates on one row
~~~~~~~~~~~~~~~~~~~~~~

Updates are applied in the order in which they were transferred. The second update to a row reads the row after the first one's write, so both slots are kept. When both write the same slot, the second one's key and result word remain. A lookup never sees a later update without every earlier update to the same bank, and in revision B without every earlier update at all.

Updates and resets
~~~~~~~~~~~~~~~~~~

An update transferred before a core reset and not yet written may be lost, and software issues it again after the reset. An update that is written during the reset is written whole, since the three SRAM writes of a slot happen in one cycle. Table contents are kept through any reset. Lookups outstanding at a core reset get no result, and their tags are free again after the reset.

Enables during traffic
~~~~~~~~~~~~~~~~~~~~~~

A ring write to control takes effect at the dispatch no later than the fifth core_clk edge after the ring_clk edge at which the control register takes the data word, one ring_clk cycle after the node samples it. Clearing enable_lookup stops the dispatch from accepting requests, apart from at most two already on their way into it. Requests in the dispatch complete and return their results, and later requests wait in the top's skid buffer until enable_lookup is set again. Clearing enable_update works the same way for updates, and an update already accepted is still written. Clearing enable_count freezes the counters. The order between a control write and a transfer in the same few cycles is free.

A fence is complete when status idle reads 1 after enable_lookup was cleared (see the specification, Enables and fences).

Ring access during resets
~~~~~~~~~~~~~~~~~~~~~~~~~

A ring read during a core reset is answered at once from the ring domain. Status core_in_reset reads 1, and the counters read from the last copy loaded by a hit_low read. The copy handshake goes on through the core reset and carries zero counts. Every copy that completes during the reset has core_reset_seen set, and so does the first one that completes after it. A copy whose snapshot was taken before the reset and that completes during it also carries core_reset_seen, with counts from before the reset. After a core reset, hit_low reads followed by status reads therefore show the following. At least one copy with core_reset_seen = 1 holds counts taken after the reset, and every copy with core_reset_seen = 0 that is read after one with core_reset_seen = 1 holds counts taken after the reset.

A ring reset sets control to 16'h0007, which sets all three enables and ends any fence. Frames inside the node during the reset are lost. Words on ring_in are handled normally from the fourth ring_clk edge after ring_rst_n rises, and earlier words can be dropped.

Duplicate entries
~~~~~~~~~~~~~~~~~

A key that is present more than once returns one result, chosen as follows. Within a row the lowest slot wins. Between the two candidates of a class candidate 0 wins. Between the classes a /128 hit wins over a /64 hit.

Parity errors
~~~~~~~~~~~~~

A slot whose result word has bad parity never hits, and the lookup returns the best of the other slots or a miss. Every probe that reads a row holding a bad word sets the sticky parity flag, whether or not that slot matched. The flag is copied with the counters and reads in status bit 0 after a hit_low read. It stays set until parity_clear is written to 1 or the core logic is reset. An event that arrives while parity_clear is 1 is not kept.

Counter reads
~~~~~~~~~~~~~

A hit_low read latches the three counters and the status bits [1:0] from one core_clk cycle. Reads of 8'h05 to 8'h09 and 8'h01 that follow return that copy, so a 32-bit count is never combined from two copies. Whether an event near the copy falls into it is free. Once the result port has drained, a hit_low read made 16 ring_clk cycles later returns hit and miss counts equal to the results passed on while enable_count was set.

Partition ports
---------------

Every partition port is driven directly by a flop or feeds a flop directly, with only buffers between. Every partition input has a hold budget, and its hold buffers sit inside the receiving partition.

Bank
~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - port
     - dir
     - width
     - meaning
   * - core_clk
     - in
     - 1
     - clock
   * - rst_n
     - in
     - 1
     - synchronous reset, active low
   * - scan_en
     - in
     - 1
     - scan enable, test enable of the clock gates
   * - scan_in
     - in
     - 2
     - chain inputs
   * - scan_out
     - out
     - 2
     - chain outputs
   * - probe_valid
     - in
     - 1
     - one queue entry arrives in this cycle
   * - probe_update
     - in
     - 1
     - 1 for an update, 0 for a lookup probe
   * - probe_row
     - in
     - 8
     - row
   * - probe_key
     - in
     - 128
     - search key of a probe, or key to write
   * - probe_tag
     - in
     - 7
     - probe only, {reorder index[4:0], class, candidate}
   * - probe_slot
     - in
     - 2
     - update only, slot to write
   * - probe_result
     - in
     - 32
     - update only, result word to write
   * - resp_valid
     - out
     - 1
     - one response to a probe
   * - resp_tag
     - out
     - 7
     - the probe's tag
   * - resp_hit
     - out
     - 1
     - a slot hit
   * - resp_next_hop
     - out
     - 24
     - next hop of the hitting slot, 0 on a miss
   * - resp_parity_error
     - out
     - 1
     - a result word of the row has bad parity
   * - credit_return
     - out
     - 1
     - one pulse per released queue entry

When the bank is idle, resp_valid rises five cycles after the edge at which probe_valid rises. resp_tag, resp_hit, resp_next_hop and resp_parity_error are loaded only with a response and hold their values between responses. credit_return pulses once for every entry that leaves the queue, updates included, and at most once in a cycle. After reset the queue is empty, no response is pending and credit_return is 0. The SRAM contents are not touched by reset.

Dispatch
~~~~~~~~

N is the bank number, 0 to 3.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - port
     - dir
     - width
     - meaning
   * - core_clk, rst_n, scan_en, scan_in[1:0], scan_out[1:0]
     -
     -
     - as in the bank
   * - req_valid
     - in
     - 1
     - one request is transferred in this cycle
   * - req_ready
     - out
     - 1
     - permission to send requests
   * - req_key
     - in
     - 128
     - destination address
   * - req_tag
     - in
     - 12
     - request tag
   * - rsp_valid
     - out
     - 1
     - one result is transferred in this cycle
   * - rsp_ready
     - in
     - 1
     - permission to send results
   * - rsp_tag
     - out
     - 12
     - request tag
   * - rsp_hit, rsp_class
     - out
     - 1 each
     - result fields
   * - rsp_next_hop
     - out
     - 24
     - next hop
   * - upd_valid
     - in
     - 1
     - one update is transferred in this cycle
   * - upd_ready
     - out
     - 1
     - permission to send updates
   * - upd_bank, upd_row, upd_slot
     - in
     - 2, 8, 2
     - slot address
   * - upd_key, upd_result
     - in
     - 128, 32
     - slot contents
   * - probeN_valid, probeN_update, probeN_row, probeN_key, probeN_tag, probeN_slot, probeN_result
     - out
     - as the bank
     - to bank N, from the crossbar output register
   * - respN_valid, respN_tag, respN_hit, respN_next_hop, respN_parity_error
     - in
     - as the bank
     - from bank N
   * - creditN_return
     - in
     - 1
     - from bank N
   * - enable_lookup, enable_update
     - in
     - 1 each
     - from the ring node, already synchronized
   * - event_hit
     - out
     - 1
     - a result with hit = 1 was transferred on rsp_*
   * - event_miss
     - out
     - 1
     - a result with hit = 0 was transferred on rsp_*
   * - event_conflict
     - out
     - 3
     - number of probes (0 to 4) whose first request for their bank's output was refused in this cycle
   * - event_parity
     - out
     - 1
     - a bank response with parity_error arrived
   * - status_idle
     - out
     - 1
     - no lookup in the window or reorder buffer, every credit home, no update pending or in a bank

Push protocol
~~~~~~~~~~~~~

The request, result and update pairs between the top and the dispatch use a push protocol instead of the ordinary handshake. Every cycle in which X_valid is high transfers exactly one item, and the receiver does not qualify it with ready. X_ready comes from a flop in the receiver and is a permission. The sender registers X_ready (a partition always does) and raises X_valid only while its latest view of X_ready is high. Because of the registers on both sides, up to two items can still arrive after the receiver lowers X_ready. The receiver therefore raises X_ready only while it has room for at least three more items beyond those that have arrived. The top may use the dispatch's req_ready and upd_ready without a register, and the rule still holds.

The dispatch's lookup buffer (8 entries) and update buffer (4 entries) and the top's result buffer (4 places) take the items that can still arrive after the ready falls.

The probe, response and credit signals between the dispatch and the banks carry no ready. Credits keep every bank queue from overflowing, and the dispatch always takes a response.
