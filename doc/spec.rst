Lobaye-FIB specification
========================

Lobaye-FIB is the exact-match lookup engine for IPv6 host routes of one shard of the router's forwarding table. It holds 4,096 slots in a two-choice cuckoo table, and every slot carries either a /128 host route or a /64 subnet route. A lookup takes a 128-bit destination and returns the 24-bit next hop of the best matching entry, or a miss. Software places every entry and performs every cuckoo move, so the hardware only reads the table and writes single slots.

The engine is built in ASAP7 with a 1.0 GHz core clock (core_clk) and a 100 MHz register ring (ring_clk). It accepts one lookup every two cycles, sustained, while updates take 1% of the bank cycles.

Units and levels
----------------

The design is hardened in three levels. The bank partition is instantiated four times, and the top holds the port registers, the reset synchronizers and the register-ring node.

.. list-table::
   :header-rows: 1
   :widths: 12 14 16 42 16

   * - level
     - module
     - instances
     - contents
     - placed cells
   * - bank
     - fib_bank
     - u_bank0 to u_bank3
     - probe queue, five SRAMs, half compares, hit term, response register
     - about 15,300 each
   * - dispatch
     - fib_dispatch
     - u_dispatch
     - fold and hash, lookup and update buffers, issue window, 4x4 crossbar, reorder buffer
     - about 25,300
   * - top
     - fib_top
     -
     - port registers and skid buffers, reset synchronizers, ring node and counters
     - about 4,500 own

Each bank contains five fakeram_256x128 SRAMs (256 words of 128 bits, 16.72 um by 84.0 um, pins on one long edge on M4, one read or write per cycle). The SRAMs are instantiated only through fib_sram, clock gates only through fib_clock_gate (test enable on scan_en) and synchronizers only through fib_sync. The sign-off ceilings on cell count are twice the requirements' estimates, 40,000 for the bank, 42,000 for the dispatch and 20,000 for the top's own cells.

The issue window holds WINDOW_LOOKUPS = 4 lookups and the reorder buffer 32. All sizes come from fib_pkg, and the partitions are instantiated without parameter overrides.

The table has 4 banks of 256 rows of 4 slots, so 4,096 slots. A two-choice table with four-slot buckets cannot fill every slot. The placeable load measured with the hash functions below is given in the integration notes.

Queue depth and cell count
~~~~~~~~~~~~~~~~~~~~~~~~~~

The probe-queue depth QUEUE_DEPTH is 24. The allowed range is 8 to 24, and the depth is chosen to bring the whole design nearest to the requirements' estimate of about 111,000 placed cells. The first placed runs showed the design below that estimate even at a depth of 24, so the depth is set to the top of the range. The estimate itself is corrected to about 91,000 placed cells, and the planned counts of the levels with it. No logic is added to reach a size.

Placed cells are counted as sign-off counts them, without fill, decap and tap cells. The figures below are at QUEUE_DEPTH 24 and come from the first trial runs. The placed counts are rounded, and the README gives the figures of the final runs.

.. list-table::
   :header-rows: 1
   :widths: 16 26 34 24

   * - level
     - synthesized cells
     - trial clock-tree run
     - placed cells
   * - bank
     - 11,579, the five SRAMs included
     - 18,189 instances, 2,895 of them taps
     - about 15,300
   * - dispatch
     - 21,479
     - 27,413 instances, 2,136 of them taps
     - about 25,300
   * - top, own cells
     - 3,718
     - not yet run
     - about 4,500
   * - whole design
     -
     -
     - about 91,000, or about 105,000 with taps

The synthesized counts come from make synth-bank, make synth-dispatch and make synth-top, and the trial clock-tree counts from make cts-bank and make cts-dispatch. The last column replaces the requirements' estimates of 20,000 cells per bank, 21,000 for the dispatch and 10,000 for the top.

Keys, fold and hash
-------------------

Every lookup sends four probes, one for each cuckoo candidate of each class. The class is 1 for a /128 host and 0 for a /64 subnet. A host probe hashes all 128 key bits, and a subnet probe hashes the upper 64 bits only. The key is first folded to 32 bits.

.. code-block:: text

   fold_host   = key[127:96] ^ key[95:64] ^ key[63:32] ^ key[31:0]
   fold_subnet = key[127:96] ^ key[95:64]

The hash is a 19-bit product over GF(2) of a fixed matrix and the fold. Output bit i is the parity of the fold masked with row i of the matrix, so bit j of a row selects fold bit j.

.. code-block:: text

   h[i] = ^(fold & M[i])        i = 0 to 18

M is HASH_HOST for the host class and HASH_SUBNET for the subnet class. Software computes the same candidates, so the rows are given here exactly as in fib_pkg.

.. table:: Hash matrix rows (row i gives output bit h[i])

   =====  =============  =============
   bit    HASH_HOST      HASH_SUBNET
   =====  =============  =============
   0      32'h13de87f1   32'ha3b00719
   1      32'h968c947d   32'h53fc6291
   2      32'hd74dd3d8   32'h9a5e3206
   3      32'he089f0b5   32'h91c0ff10
   4      32'h9c987324   32'h26b38acc
   5      32'h3135c3d4   32'h72615fe8
   6      32'ha0e4cb1f   32'h2e8339db
   7      32'h972cc8d8   32'h5a56d8ea
   8      32'hb4d28bba   32'ha6b3508c
   9      32'h55f81c91   32'hef06d6c2
   10     32'h17939d3a   32'h99a25d3d
   11     32'h1ee89664   32'hc35adce3
   12     32'h1792e61e   32'h42aec0f3
   13     32'h19693b0d   32'h965f28ea
   14     32'hb28b0776   32'h17e713f6
   15     32'h1a38c0b2   32'hc229c4c7
   16     32'h7d9b9a22   32'h639a7983
   17     32'h33a44295   32'hcdedce20
   18     32'hc6725239   32'h9e22a33e
   =====  =============  =============

The two candidates of a class are taken from h as follows. Candidate 1 always lies in another bank than candidate 0.

.. code-block:: text

   bank0 = h[1:0]              row0 = h[9:2]
   bank1 = bank0 ^ {h[18], 1'b1}  row1 = h[17:10]

.. list-table:: Worked examples
   :header-rows: 1
   :widths: 36 7 14 11 16 16

   * - key
     - class
     - fold
     - h
     - candidate 0
     - candidate 1
   * - 128'h0000_0001_0000_0000_0000_0000_0000_0000
     - 1
     - 32'h00000001
     - 19'h6224b
     - bank 3, row 146
     - bank 0, row 136
   * - 128'h0000_0001_0000_0000_0000_0000_0000_0000
     - 0
     - 32'h00000001
     - 19'h19c43
     - bank 3, row 16
     - bank 2, row 103
   * - 128'h2001_0db8_0000_0000_0000_0000_0000_0001
     - 1
     - 32'h20010db9
     - 19'h0b726
     - bank 2, row 201
     - bank 3, row 45
   * - 128'h2001_0db8_0000_0000_0000_0000_0000_0001
     - 0
     - 32'h20010db8
     - 19'h0f251
     - bank 1, row 148
     - bank 0, row 60

The four probes of a lookup are, in this order, (class 1, candidate 0), (class 1, candidate 1), (class 0, candidate 0) and (class 0, candidate 1). Every probe carries the whole key, and the bank compares only the upper half for a subnet probe. A probe's 7-bit tag is {reorder index[4:0], class, candidate}.

Slot layout and result word
---------------------------

The five SRAMs of a bank are key_upper0, key_upper1, key_lower0, key_lower1 and result, and all five are addressed by the row. Slot s (0 to 3) is stored as follows.

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - field
     - SRAM
     - bits
   * - key[127:64]
     - key_upper[s/2]
     - 64*(s%2)+63 down to 64*(s%2)
   * - key[63:0]
     - key_lower[s/2]
     - 64*(s%2)+63 down to 64*(s%2)
   * - result word
     - result
     - 32*s+31 down to 32*s

.. list-table:: Result word
   :header-rows: 1
   :widths: 15 20 65

   * - bits
     - field
     - meaning
   * - 23:0
     - next_hop
     - next-hop index returned on a hit
   * - 24
     - class
     - 1 for /128, 0 for /64
   * - 25
     - valid
     - the slot holds an entry
   * - 26
     - parity
     - even parity over bits 26:0, so a good word has ^word[26:0] == 0
   * - 31:27
     -
     - written as zero and ignored

Software supplies the whole result word, parity included. The hardware writes it unchanged and never computes parity. An all-zero word is a clean, invalid slot. The SRAMs are not initialized by the hardware, so software clears all 4,096 slots with result word zero before it sends lookups.

Hit rule and parity
-------------------

A slot hits when all of the following hold:

* valid is 1 and the word's parity is good,
* the word's class equals the probe's class,
* the upper key half equals key[127:64],
* for a class 1 probe, the lower key half also equals key[63:0].

Within a row the lowest hitting slot wins. A bank pass reports parity_error when any of the four result words of the row has bad parity, whether or not that slot matches. A slot with bad parity never hits.

The reorder buffer keeps the best answer of each lookup. A /128 hit beats a /64 hit, and within a class candidate 0 beats candidate 1. A miss returns hit, class and next hop as zero. The class returned is that of the winning hit.

Pipeline and latency
--------------------

Cycles are counted in core_clk periods from edge 0, the rising edge at which the request is transferred at the top's pins. Cycle k begins at edge k, so a register loaded at edge k presents its value in cycle k. The latency of a lookup is the number of the cycle in which rsp_valid first offers its result, which is also the number of periods from the request's transfer to the rise of rsp_valid. The testbench counts latency the same way.

Without bank conflicts, that is when no probe of the lookup or of an older one is held back in the issue window or in a bank queue, the latency is 13. With rsp_ready high the result is then transferred at edge 14, within the requirements' bound of 18. The workload run (test=workload) reports FIGURE latency_cycles 13, timed over lookups sent one at a time, each to four banks. The conflict counter (Issue window) counts only probes held in the window, so under a request every cycle with random keys a lookup with no conflict of its own can still wait behind older lookups, and takes more than 13 cycles.

.. list-table::
   :header-rows: 1
   :widths: 12 16 72

   * - cycle
     - level
     - register loaded at the start of the cycle
   * - 0
     - top
     - request port register (loaded at the transfer edge)
   * - 1
     - dispatch
     - input register, reorder-buffer entry allocated
   * - 2
     - dispatch
     - lookup buffer, holding the key and its four hashed candidates
   * - 3
     - dispatch
     - issue window entry
   * - 4
     - dispatch
     - crossbar output register, probeN_* valid at the bank pins
   * - 5
     - bank
     - input register
   * - 6
     - bank
     - head register and queue entry, address at the SRAM pins (cycle n of the SRAM schedule)
   * - 7
     - bank
     - SRAM output (read cycle)
   * - 8
     - bank
     - half compares and result row (compare cycle)
   * - 9
     - bank
     - response register, resp_* valid at the bank pins
   * - 10
     - dispatch
     - response input register
   * - 11
     - dispatch
     - reorder-buffer entry updated
   * - 12
     - dispatch
     - result register, rsp_* valid at the dispatch port
   * - 13
     - top
     - result port register, rsp_valid at the pins

Dispatch
--------

Acceptance
~~~~~~~~~~

The top pushes requests to the dispatch under the push protocol (Ports and registers, Push protocol). Every pushed request enters the dispatch's input register, takes the next reorder-buffer entry in request order and is written with its four hashed candidates into the lookup buffer of 8 entries. The issue window takes the oldest lookup from the buffer whenever it has a free place. The dispatch raises req_ready only while enable_lookup is 1 and the lookup buffer and the reorder buffer each have room for four more requests than they hold, so every request pushed after req_ready falls still fits.

The input register and the lookup buffer together never hold more than 8 requests. With the two places of the top's skid buffer, at most 10 requests wait between the pins and the window.

Issue window and crossbar
~~~~~~~~~~~~~~~~~~~~~~~~~

The window holds up to four lookups, taken in order from the lookup buffer, and a lookup leaves it once it has sent all four probes. In every cycle each bank's crossbar output takes the oldest waiting probe for that bank, provided the bank has a credit. Two probes of one lookup that target the same bank (one of each class) go in successive cycles. A conflict is counted for every probe that is not sent in the first cycle in which its lookup is in the window, whether another probe, a missing credit or an update's turn held it back.

Credits
~~~~~~~

The dispatch keeps one credit counter per bank. It starts at QUEUE_DEPTH after reset, falls by one for every queue entry sent (probe or update) and rises by one for every credit_return pulse, counted after the dispatch has registered it. A queue therefore never overflows, and the bank performs no overflow check.

Updates
~~~~~~~

Pushed updates enter an update buffer of 4 entries and are sent in the order in which they were transferred. The dispatch raises upd_ready only while enable_update is 1 and the buffer and its input register are empty. The four places hold the updates that the push protocol can still deliver after upd_ready falls. The head update is sent under these grant rules:

1. A pending update is sent to its bank only when the bank has a credit and no lookup in the window is partially issued (some of its probes sent and some not).
2. While an update is pending and has the turn, no lookup may send its first probe. Lookups that have already started may finish.
3. After an update is sent, the turn passes to the lookups. It returns to the updates when at least one lookup has sent all of its probes, or when no lookup is waiting.

Rules 1 and 2 give every lookup all four of its probes either before or after any given update. Rule 3 lets an update stream slow lookups but never stop them.

Order of lookups and updates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The order between lookups and updates is the order in which the crossbar sends them to a bank, not the order in time. Each bank executes its queue in order, so a lookup reads a consistent table when every update is sent either ahead of all its probes or behind all of them, which the grant rules ensure. Updates to different banks are written in no fixed order. The clear of a moved entry can therefore be written before its copy in another bank, and at such an instant neither bank holds the entry. A lookup still finds it in revision B, because the lookup is ordered against both updates at the crossbar. The base needs a fence for moves (Enables and fences).

Worst-case latency under updates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bound covers a lookup L while updates are offered continuously to one bank b, with rsp_ready held high. Every other bank serves one probe per cycle, so with QUEUE_DEPTH at least 9 it never runs out of credits, and only bank b can hold L back beyond lookup conflicts. L waits until bank b has served everything sent to it ahead of L's last probe for bank b. Each update costs the bank at most 3 cycles (its read, the gap and its write, after which the next update may issue), and each probe at most 1 cycle.

The terms use D = QUEUE_DEPTH = 24, W = WINDOW_LOOKUPS = 4 and B = 9, the requests older than L that can wait between the pins and the window when L is transferred. These are one in the top's skid buffer, whose other place holds L, and 8 in the dispatch.

.. list-table::
   :header-rows: 1
   :widths: 58 22 20

   * - term
     - entries
     - cycles
   * - latency without conflicts
     -
     - 13
   * - entries already sent to bank b when L is transferred, all taken as updates
     - D = 24
     - 72
   * - updates sent before L's first probe: the turn in progress, one for each of the B + 1 lookups that must finish issuing before L enters the window, and one for each cycle in which older probes hold all of L's other banks, at most 2(W - 1)
     - 2W + B = 17
     - 51
   * - probes of older lookups for bank b, two for each of the W lookups in the window and the B held requests
     - 2(W + B) = 26
     - 26
   * - L's other probe for bank b
     - 1
     - 1
   * - credit round trip from a release to the next issue, counted once
     -
     - 6
   * - total
     -
     - 169

Once L has sent its first probe, rule 1 stops every update until L has sent all four. The bank stays busy while it holds entries, and it can run empty only while its credits travel back, which is counted once because the dispatch then holds work for bank b that it sends as soon as a credit returns. Lookups older than L retire first, but each has its own bound that ends earlier, so in-order retirement adds nothing. With an update stream to one bank, the latency of every lookup is therefore at most 169.

The message model finds that a waiting lookup is passed by at most one update more than there are lookups ahead of it (Protocol models, Results). In that model every lookup uses the same two banks. In the design a younger lookup whose probes avoid L's banks can also finish while older probes hold those banks, and each such finish gives the updates another turn. The third term counts these turns. The update burst run (test=update_burst) checks every lookup against a limit and reports FIGURE burst_max_latency 45.

Bank
----

Queue
~~~~~

The bank registers every probe_* input and writes a valid entry into its queue at the next edge (cycles 5 and 6 of Pipeline and latency). A queue entry holds the update bit, the row, the key and a 34-bit field that carries the slot and result word of an update or the tag of a probe. The queue has a one-hot write pointer and a one-hot issue pointer. The row and kind of the oldest entry not yet issued are held in a head register, which is loaded from the input register when the queue is empty, so an idle bank issues in the cycle after its input register. An entry issues when the SRAMs are free.

There is no release pointer. An entry leaves the queue when its compare cycle (probe) or write cycle (update) ends, two cycles after it issued, so entries leave in issue order, which is queue order. Each entry that leaves gives one credit_return pulse from a flop in the following cycle. At most one entry leaves in a cycle, because only one operation is in its compare or write cycle at a time. The dispatch sends no entry without a credit, so an entry's storage is written again only after the entry has left. A probe therefore keeps its entry until its compare cycle ends, which revision B needs for a replay.

SRAM schedule
~~~~~~~~~~~~~

Cycle n is the cycle in which the operation's address is at the SRAM pins.

.. list-table::
   :header-rows: 1
   :widths: 12 29 29 30

   * - operation
     - cycle n
     - cycle n+1
     - cycle n+2
   * - probe
     - address to all five SRAMs (read)
     - read cycle: SRAM data out, eight 64-bit half compares and the result row into flops
     - compare cycle: hit term, lowest-slot select and parity, response register loaded at the end
   * - update
     - read of the row in all five SRAMs
     - gap: the slot's key halves and result word merged into the write-data flops, a probe may issue
     - write of key_upper[slot/2], key_lower[slot/2] and result

Only one update is in flight in a bank. The next update issues at n+3 at the earliest, so the second of two updates to one row reads the row that the first one wrote. No entry issues in n+2. In the write cycle the three SRAMs that hold the slot have ce = 1 and we = 1, and the other key pair has ce = 0. The three writes happen in the same cycle, so a slot is never left half written.

The bank returns exactly one response per probe, on the pass that completes it. Updates return no response, only a credit. The response fields (resp_tag, resp_hit, resp_next_hop and resp_parity_error) are loaded only with a response and hold their values between responses.

Gap cycle and revision B
~~~~~~~~~~~~~~~~~~~~~~~~

A probe that issues in an update's gap cycle (n+1) reads the row before the update's write. In the base design it answers from that old row.

Revision B changes this. The requirements name a probe in its read or compare cycle while an update writes its row. In the schedule above only the probe issued in the gap cycle is in its read cycle during the write, and no probe is ever in its compare cycle during a write, so the compare-cycle case cannot occur. The change therefore compares the row of the update in its write stage with the row of the probe in its read stage. On a match in cycle n+2 the probe's hit is suppressed, its pass sends no response, and the issue pointer moves back by one entry at the end of that cycle. No entry issues in a write cycle, so the suppressed probe is always the youngest issued entry. It keeps its queue entry and its credit and issues again in n+3, ahead of every entry behind it, so no younger update can write its row first. The replay follows a write cycle and is never suppressed again. It answers from the new row, two cycles later than the suppressed pass would have, and every entry behind it issues one cycle later.

The revision B change (eco/revb, applied by make revb-rtl) compares the read and write rows in the bank control, drops the compare cycle of the matching probe, and moves the issue pointer and the head register back to it. It reuses the head and pointer registers, so it adds no flop, and the flow's synthesis of the bank grows from 11,579 to 11,623 cells (9,055.6 to 9,060.9 um2). The longest lookup latency of the update burst run (bench test=update_burst) is 46 cycles in revision B, against 45 in the base. Under an update stream to one bank the bound is 169 cycles in both (Worst-case latency under updates).

Revision B is made as an ECO on the routed bank. Macro placement, outlines, pins and the clock tree are frozen, at most 400 cells per bank are added or moved, and new flops would join existing clock leaves and scan chains. The patched RTL is synthesized with the base settings, and a per-register equivalence run of the two synthesized netlists names the registers whose next state changes: compare_probe, head_valid, head_update, the eight head_row bits and the 24 issue_pointer bits. Their fan-in cones are copied into the routed bank, reusing routed nets that compute the same function, and the gates that no longer drive anything are removed. In the release run this added 137 cells, moved and resized none, removed 41 and needed no flop. The dispatch is unchanged, and the revision B dispatch is the base dispatch.

Reorder buffer
--------------

The reorder buffer has 32 entries, allocated in request order as the dispatch accepts requests. Each entry holds the request tag, the count of responses received and the best answer so far. A lookup retires in request order once all four responses are in, and its result then goes to the top. A bank response with parity_error raises event_parity.

Enables and fences
------------------

The control register in the ring node holds three enables, which reach the dispatch through fib_sync. The dispatch acts on a new value no later than the fifth core_clk edge after the ring_clk edge at which the register takes it.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - enable
     - effect when 0
   * - enable_lookup
     - The dispatch lowers req_ready. From the edge at which it acts on the cleared bit, at most two requests that the top has already pushed still enter the dispatch. Later requests wait in the top's skid buffer. Requests in the dispatch complete and return their results.
   * - enable_update
     - The dispatch lowers upd_ready in the same way, and at most two more updates enter it. Updates in the dispatch are written.
   * - enable_count
     - The hit, miss and conflict counters hold their values.

Status bit idle is the dispatch's status_idle, synchronized into ring_clk. It is 1 when the dispatch holds no lookup (its input register and reorder buffer are empty), holds no update (its input register and update buffer are empty) and has every credit home, so that no entry is in a bank. Requests and updates that wait in the top's skid buffers do not clear idle. Idle follows the dispatch with a delay of a few ring_clk cycles, so a status read sees a control write, or a request or update accepted by the dispatch, only when its header enters ring_in at least 4 ring_clk cycles (40 ns) after that event. A request or update transferred at the pins is accepted within 10 core_clk cycles while the dispatch has room and the matching enable is set, and idle is 0 while the dispatch has no room.

Updates to different banks are written in no fixed order (Order of lookups and updates), and in the base a probe in an update's gap cycle reads the row before the update. A lookup that overlaps a move in the base can therefore read the new place before the copy is written and the old place after the clear, and miss. The base needs a fence around every cuckoo move:

1. Clear enable_lookup and read status until idle is 1.
2. Write the entry at its new place and read status until idle is 1, so that the copy has been written.
3. Clear the old slot and read status until idle is 1.
4. Set enable_lookup again.

Revision B needs no fence. The grant rules alone order every lookup against both updates of a move, provided the copy is transferred before the clear. Without the atomic grants a lookup could send its probe for the new place before the copy and its probe for the old place after the clear, and miss even in revision B.

Register ring
-------------

Frame format
~~~~~~~~~~~~

The ring carries 16-bit words, and 16'h0000 is idle. A frame is a header word followed directly by one data word.

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - bits
     - field
     - meaning
   * - 15
     - start
     - 1 in every header
   * - 14
     - write
     - 1 for a write, 0 for a read
   * - 13
     - done
     - set by the addressed node
   * - 12:8
     - hop
     - number of nodes still to pass
   * - 7:0
     - address
     - register address

Every word passes through an input flop, the node logic and an output flop, so the node forwards each word with a fixed delay of two ring_clk cycles. The node handles words as follows.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - word
     - forwarded as
   * - header with done = 0 and hop not 0
     - header with hop decremented, then its data word unchanged
   * - header with done = 0 and hop = 0 (addressed)
     - header with done set and hop 0, then for a write the data word unchanged (the register takes it), for a read the register's value in place of the data word
   * - header with done = 1
     - unchanged, data word unchanged
   * - data word of a frame
     - as above, whatever its bit 15
   * - any other word with bit 15 = 0
     - unchanged

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 17 8 65

   * - address
     - name
     - access
     - bits
   * - 8'h00
     - control
     - rw
     - [0] enable_lookup, [1] enable_update, [2] enable_count, [3] parity_clear. Reset value 16'h0007. Bits 15:4 read as zero.
   * - 8'h01
     - status
     - ro
     - [0] parity_error and [1] core_reset_seen, both from the read copy. [2] idle and [3] core_in_reset, both live. Bits 15:4 read as zero.
   * - 8'h04
     - hit_low
     - ro
     - A read first loads the three shadow counters and the shadow status bits [1:0] into the read copy, then returns hit[15:0] of the read copy.
   * - 8'h05
     - hit_high
     - ro
     - hit[31:16] of the read copy
   * - 8'h06
     - miss_low
     - ro
     - miss[15:0] of the read copy
   * - 8'h07
     - miss_high
     - ro
     - miss[31:16] of the read copy
   * - 8'h08
     - conflict_low
     - ro
     - conflict[15:0] of the read copy
   * - 8'h09
     - conflict_high
     - ro
     - conflict[31:16] of the read copy

Other addresses read as zero and ignore writes. Writes to read-only registers are ignored. A read of hit_low followed by reads of 8'h05 to 8'h09 and 8'h01 therefore returns one consistent snapshot.

While parity_clear is 1 the sticky parity flag is held clear. core_reset_seen in a copy is 1 when the core_clk logic was in reset at any time between the completion of the previous copy and the completion of this one. A copy whose snapshot was taken before a core reset and that completes during it therefore carries core_reset_seen with counts from before the reset. core_in_reset is the synchronized partition reset.

Counters and copy handshake
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The hit, miss and conflict counters are 32 bits wide, wrap, live in the core_clk domain and count only while enable_count is 1. A hit or miss is counted when the dispatch passes a result to the top's result port (event_hit, event_miss). Conflicts add event_conflict (0 to 4 in a cycle). The sticky parity flag is set by event_parity. A core reset clears the counters and the flag.

A free-running four-phase handshake copies all three counters and the parity flag, taken in one core_clk cycle, into shadow registers in the ring_clk domain:

1. The ring side raises copy_request.
2. The core side sees it through fib_sync, captures the counters and the flag into the snapshot register and raises copy_ack.
3. The ring side sees copy_ack through fib_sync, loads the shadows from the snapshot (stable while copy_ack is high), moves core_reset_seen into the shadow status, re-arms it and lowers copy_request.
4. The core side lowers copy_ack when it sees copy_request low, and the ring side starts the next round when it sees copy_ack low.

A copy completes at least once in every 8 ring_clk cycles while the ring logic is out of reset. A hit_low read made at least 16 ring_clk cycles after the last counted event and after ring_rst_n rises latches exact counts. The snapshot register and copy_ack are never reset by core_rst_n and follow only the handshake, so the handshake never waits on a core reset. copy_request is cleared by ring reset. A ring read never waits for the handshake and returns the read copy at once.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 15 20 20 45

   * - clock
     - func
     - shift
     - notes
   * - core_clk
     - 1.0 ns
     - 10 ns
     - enters the top at its southwest corner
   * - ring_clk
     - 10 ns
     - 10 ns
     - asynchronous to core_clk

The sign-off modes are func and shift. In shift, scan_en is 1, both clocks run at 100 MHz and every clock gate passes its clock. Setup is checked with 30 ps of uncertainty and hold with 8 ps, at SS (0.63 V, 100 C) with OCV, and hold also at FF.

Resets
------

core_rst_n and ring_rst_n are asynchronous, active-low inputs. Each passes through fib_sync in its own domain and is then used as a synchronous reset, because no ASAP7 scan flop has an asynchronous reset. In the core_clk domain one flop after the synchronizer drives rst_n of the partitions, and the reset of the top's port logic (port registers, skid buffers and result buffer) is the AND of that synchronizer output and two further flops. The port logic therefore enters reset at the same edge as the partitions and leaves it two cycles after them. The ready flops of the request and update ports take their reset from the AND of the port logic's reset and the synchronizer output, so they enter reset one edge ahead of the port logic and leave it at the same edge. req_ready and upd_ready are therefore low at every edge at which the port logic is in reset, and no port accepts a transfer while the logic behind it is in reset. Both clocks must run during a reset.

Edges are the rising edges of the named clock, counted from the first one after the pin changes.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - event
     - core_clk edge
   * - synchronized core reset asserted
     - 2nd after core_rst_n falls
   * - partitions and port logic in reset
     - 3rd after the fall
   * - req_ready and upd_ready low
     - from the 3rd after the fall to the 6th after the rise
   * - rsp_valid low
     - from the 4th after the fall to the 6th after the rise
   * - partitions out of reset
     - 3rd after core_rst_n rises, first active edge the 4th
   * - port logic out of reset
     - 5th after the rise, first active edge the 6th
   * - req_ready and upd_ready high
     - at the 6th after the rise, required by the 8th

In the ring_clk domain the ring node takes its reset at the 3rd ring_clk edge after ring_rst_n falls, and from then on ring_out carries idle words. Its reset ends at the 2nd edge after ring_rst_n rises. Words on ring_in are handled normally from the 4th edge after the rise, and earlier words can be dropped.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - reset
     - minimum length
     - effect
   * - core_rst_n alone
     - 40 ns (4 ring_clk periods) and 8 core_clk cycles
     - Clears the dispatch, the bank queues, the top's port logic, the counters and the parity flag. Lookups outstanding at the reset get no result, and so does every request transferred before the 4th edge after the fall. An update transferred before that edge and not yet written may be lost. The table contents are kept. The ring keeps working, and status core_in_reset reads 1.
   * - ring_rst_n alone
     - 4 ring_clk periods
     - Clears the ring node, sets control to 16'h0007, and clears the shadows, the read copy and copy_request. Frames inside the node are lost. The core logic keeps running.
   * - both together
     - each its own length
     - The effects of both. The two may be released in either order.

A request or update transferred at the first edge at which req_ready or upd_ready is high after a reset is handled normally. Note that a ring reset alone sets all three enables, so it ends a lookup fence.

Eight core_clk cycles cover the synchronizer, the reset flops and the edges at which every core_clk register takes its reset. The 40 ns let the ring domain see core_in_reset through its own synchronizer. The copy handshake runs on through a core reset, because the snapshot register and copy_ack are not reset.

The testbench samples the ports on falling edges, counted from the first falling edge after the pin changes. It requires req_ready and upd_ready low from the 4th falling core_clk edge after core_rst_n falls, and rsp_valid from the 5th, through the 5th falling edge after it rises, and req_ready and upd_ready both seen high by the 9th falling edge after the rise. These checks follow from the table above wherever in the cycle core_rst_n changes. The testbench changes ring_rst_n just after a falling ring_clk edge. It requires ring_out idle from the 3rd falling edge after the fall, and it sends ring words from the 3rd falling edge after the rise, which the node takes at the 4th rising edge.

Scan
----

Flops are plain DFFs in the RTL, and the flow replaces them with scan flops and stitches the chains. The top has twelve chains, and every chain stays in one clock domain. Chains 0 to 9 pass through the partitions, and chains 10 and 11 hold the top's own flops.

.. list-table::
   :header-rows: 1
   :widths: 32 14 54

   * - top ports
     - domain
     - chain
   * - scan_in[2k+1:2k], scan_out[2k+1:2k] (k = 0 to 3)
     - core_clk
     - bank u_bankk, through its scan_in[1:0] and scan_out[1:0]
   * - scan_in[9:8], scan_out[9:8]
     - core_clk
     - dispatch, through its scan_in[1:0] and scan_out[1:0]
   * - scan_in[10], scan_out[10]
     - core_clk
     - the top's own core_clk flops
   * - scan_in[11], scan_out[11]
     - ring_clk
     - the top's own ring_clk flops

The RTL ties every partition's scan_out and the top's scan_out[11:10] to zero, and the flow connects them to the stitched chains.

In func mode scan_en is held low, so no scan flop samples SI, but the kit's scan flops check SI at every clock edge. The top's constraints therefore give the paths from the scan_in ports a multicycle of 10 for setup and 9 for hold in func mode, with the proof that the 1.1 GHz grade gives it (1.1 GHz grade, Closing the flat timing): the equivalence check of each configuration with scan_en low, and the own checks scan-in-reach and scan-in-reach-revb, which trace each scan_in bit in the final netlists to buffers and one SI pin. The ports keep their 500 ps budget and their hold at the launch edge, and shift mode times the same paths at 10 ns. Flat timing reads the top's constraints, so the exception holds there too. A partition's own constraints time its scan_in in one cycle against its own budget. The top's repair also puts a repeater on every top wire longer than 60 um, so that no partition pin is reached by a long unbuffered wire, whose slow edge the partition's view times more loosely than flat timing does.

Throughput
----------

The throughput figure is the workload run's line FIGURE lookups_per_kcycle, the number of lookups accepted per 1,000 cycles. It must be at least 500. In the workload a request is offered every cycle with a uniformly random key, rsp_ready is held high, and one update is offered every 50 cycles to a uniformly random bank. An update holds a bank's SRAMs for two cycles (read and write), so this is 1% of the bank cycles. A queueing model of the window, the credits and the updates sustains about 820.

Floorplan
---------

The dispatch is the hub. It is a column at the centre of the die, as tall as two banks and a channel, and each bank faces it across one narrow channel. The four probe buses (172 bits) and response buses (about 35 bits) therefore cross only a channel, and the top needs no spine registers on them.

.. code-block:: text

   +-------------------+----------+-------------------+
   | u_bank1 (MX)      |          | u_bank3 (R180)    |
   |      pins east -> | u_dis-   | <- pins west      |
   +--- west channel --+ patch    +--- east channel --+
   | u_bank0 (R0)      |          | u_bank2 (MY)      |
   |      pins east -> |          | <- pins west      |
   +-------------------+----------+-------------------+
    south margin: clock, ring and reset logic    update pins and registers

The bank has its signal pins on its east edge on M4 and its clock pin at the north end of that edge. The orientations R0, MX, MY and R180 put every bank's clock pin at the die centre, next to the dispatch's clock pin. A mirrored copy cannot keep every layer's tracks at once, so each copy is placed so that its pins land on the top's M4 tracks.

The request and result pins sit at the west end of the west channel, with their registers behind them. The update pins sit on the south edge below the dispatch. The south margin holds the ring node, the update registers and the reset synchronizers.

Bank
~~~~

The five SRAMs stand side by side at the west of the bank core, flush with its south edge at y = 2.16 um, in R0 or MY only. An SRAM has its pins on its west edge in R0. The positions below come from the first placed run (make place-bank) and do not depend on the queue depth.

.. list-table::
   :header-rows: 1
   :widths: 24 16 20 40

   * - SRAM
     - x (um)
     - orientation
     - pins face
   * - key_upper0
     - 1.08
     - MY
     - channel A
   * - key_upper1
     - 32.94
     - R0
     - channel A
   * - key_lower0
     - 49.68
     - MY
     - channel B
   * - key_lower1
     - 81.54
     - R0
     - channel B
   * - result
     - 98.28
     - MY
     - east logic region

Channels A and B are 15.14 um wide. Each holds 14 um of rows, because shorter row segments beside a macro get no well taps, plus a 0.54 um halo at each side, rounded up to whole sites. The SRAM block ends at x = 115.0 um. Each channel holds its SRAMs' half compares, the issued key half, the merged write data and the SRAM input hold buffers, so 1,280 SRAM data pins meet their logic within a few microns. The key halves and match flags cross the SRAMs east-west on M6, the only free horizontal layer over them, and the M6 straps there are kept sparse. The queue, the hit term, the result flops and the port registers fill the east region. The hit term region is placed at lower density so that revision B's gates and flops legalize beside it.

The SRAM height of 84.0 um is not a whole number of 0.27 um rows. The south core edge at 2.16 um lies on both the row grid and the M4 track pitch, so the SRAMs sit flush with it and keep their pins on M4 tracks, and full-width rows run above them. The core width is the standard-cell area (synthesized area times growth, at 53%) plus the 7,022.4 um2 of the five SRAMs, divided by the core height and rounded up to two sites.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - item
     - first placed run, QUEUE_DEPTH 16
   * - synthesized area
     - 1,634.7 um2
   * - growth to the trial clock tree
     - 1.44 (2,345.4 over 1,634.7 um2, rounded up)
   * - standard-cell area at 53%
     - 4,441.5 um2
   * - core area with the SRAMs
     - 11,463.9 um2
   * - core rows
     - 326 (88.02 um)
   * - core
     - 130.248 um by 88.02 um
   * - die
     - 132.408 um by 91.272 um

At QUEUE_DEPTH 24 the synthesized area is 2,175.9 um2, about a third more. With 326 rows the bank would only grow wider and move the top away from 1.6:1, so the growth is measured again on the QUEUE_DEPTH 24 trial clock-tree run and the bank's row count is derived again in its flow settings to keep the top near 1.6:1. The dispatch column follows the bank's height. The outlines are frozen after the first routed run, and the README gives the frozen sizes.

Dispatch and top
~~~~~~~~~~~~~~~~

In the first placed run the dispatch column is as tall as two bank dies and the channel between them (2 x 91.272 um + 11.976 um = 194.52 um), with a core of 712 rows (192.24 um). Its synthesized area of 3,150.8 um2 times a growth of 1.29 (4,036.7 over 3,150.8 um2, make cts-dispatch) at 52% gives a core 40.716 um wide and a die of 42.876 um by 194.52 um. The dispatch is therefore about 43 um wide instead of the 27 um first estimated, because its synthesized area is larger than planned.

The top adds up as follows in the first placed run at QUEUE_DEPTH 16 (make place-top).

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - item
     - width
     - height
   * - two banks
     - 2 x 132.408 um
     - 2 x 91.272 um
   * - dispatch
     - 42.876 um
     - 194.52 um
   * - channels between the banks and the dispatch
     - 2 x 8 um
     -
   * - west and east channels
     -
     - 11.976 um
   * - south margin
     -
     - 12 um
   * - other edges
     - 2 x 2 um
     - 2 um
   * - die, on the site and row grids
     - 327.996 um
     - 208.98 um

The die is 327.996 um by 208.98 um, an aspect ratio of 1.57:1, east-west, and no top-level channel is wider than 12 um. Partition positions are snapped to 0.432 um across and 0.192 um up, so that partition pins meet the top's tracks.

Frozen outlines
~~~~~~~~~~~~~~~

The first routed runs at QUEUE_DEPTH 24 measured the growth from synthesis to routing again, and the bank core was sized from it (growth 1.43, 339 rows). The outlines below are frozen for revision B.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - level
     - die
     - utilization, routed
   * - fib_bank
     - 143.100 um by 94.776 um
     - 53.5%
   * - fib_dispatch
     - 41.364 um by 201.528 um
     - 52.9%
   * - fib_top
     - 347.760 um by 215.460 um (1.61:1)
     -

The channels beside the dispatch are 8.100 um (west) and 7.884 um (east), the west and east channels 11.976 um, and the south margin 11.904 um.

The die areas are limits of the specification, derived from the routed cell areas of those runs. They leave each level a few percent for the ECO of revision B and for the closure runs.

.. list-table::
   :header-rows: 1
   :widths: 20 55 25

   * - level
     - derivation
     - die area limit
   * - fib_bank
     - 3,142.1 um2 of routed cells at 53% (5,928.5 um2) plus five SRAMs of 16.72 um by 84 um (7,022.4 um2), with the 2 um edges
     - at most 13,620 um2 (13,562.4 um2 frozen)
   * - fib_dispatch
     - 4,130.6 um2 of routed cells at 52% (7,943.5 um2), with the edges
     - at most 8,480 um2 (8,336.2 um2 frozen)
   * - fib_top
     - the partitions at their frozen outlines, channels of at most 12 um, the south margin and the edges
     - at most 75,300 um2 (74,928.4 um2 frozen)

The top's aspect ratio (die width over height) is limited to 1.55 to 1.65, which keeps the bump array and the east-west request and result edges of the plan. The frozen top is 1.614.

Synthesized area understates the placed area, because the scan swap (DFFHQNx1 at 0.29 um2 to SDFHx1 at 0.36 um2), the SRAM hold buffers, the clock tree and repair all come later. Each partition core is therefore sized from its synthesized area times the growth measured on its trial clock-tree run, and the top from the partitions and its channels. The outlines are frozen after the first routed run. Utilization counts the standard-cell area (buffers, taps and the clock tree included, fill and decap excluded) over the core area less the macros, measured on the routed database.

Placement blockages cover the 8 um channels beside the dispatch and the 2 um edges, because row segments that short get no well taps. The top's cells, clock buffers included, are therefore placed only in the south margin and the west and east channels.

Clocking
--------

core_clk enters at the southwest corner. Insertion delay from the core_clk pin is at most 595 ps and skew at most 100 ps, both measured flat over every register of every level.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - part of the insertion delay
     - budget at SS
   * - top trunk to the partition clock pins
     - about 250 ps
   * - partition clock pin to register, every partition
     - 300 ps +/- 15 ps
   * - margin
     - 30 ps
   * - total
     - 595 ps

The skew budget of 100 ps is split into 40 ps inside a partition, 30 ps between the partitions' internal latencies (the +/- 15 ps tolerance) and 30 ps for the trunk's spread at the partition clock pins and the top's own registers. Both partitions are built to the same internal latency so that the dispatch's shorter tree does not open a skew between the levels. The top's port registers are balanced against that latency. Every partition input has a hold budget, a minimum input delay that allows for the skew between levels, and its hold buffers sit inside the receiving partition.

Each partition view is written with its registers' mean clock latency from the clock pin at that corner (bank 293.9 ps and dispatch 293.0 ps at SS, make views in the release-grade run). The top balances its own core_clk registers to the mean over the partitions of the pin arrival plus that latency. The midpoint of the view's earliest and latest clock paths is not used, because the bank's earliest path goes to an SRAM, which is clocked early on purpose, and that midpoint stood 17 to 23 ps below the registers' mean.

The top's port budgets count from the mean arrival of the top's own core_clk registers, which is what the top's sign-off run can see. Flat timing counts them from the mean over every register of every level. The two agree when the top's registers are balanced to the partitions' mean, and the flat check fails when they stand more than 5 ps apart at any corner. On the first routed top they stood 15.3 ps apart at SS, which left six update input paths 9.1 ps short of setup in flat timing only. In the release run the top's registers stand -0.2 ps (SS), -0.9 ps (TT) and -3.2 ps (FF) off the whole design's mean.

The trunk runs east from the southwest corner along the south margin to a branch below the dispatch's centre. From there one branch climbs the 8 um channel between bank 0 and the dispatch and the other the channel between the dispatch and bank 2, on M5, to leaf buffers in the west and east channels beside the partition clock pins. Placement blockages cover these channels, so no buffer stands along a climb. The trunk's nets keep one free track on each side (a non-default spacing rule), because a signal on the next track coupled more capacitance into a climb than its own wire has.

The top's own registers fall into two regions. The south margin's registers branch off the trunk beside the branch point, and their feed runs back west along the margin. The west channel's registers are fed from a buffer at the top of the west climb, so that they share the climb's wire with the partitions. Each region is balanced within itself and then brought to the partitions' mean by SLVT delay cells at its root, because their delay falls from SS to FF to about 0.61 of itself, close to the partitions' own trees (0.62), where LVT falls to 0.58. The partitions' latency holds a long channel wire, whose delay falls only to about 0.85, so a region made mostly of delay cells still moves early from SS to FF. Each region is therefore matched at SS and then moved by its FF error, so that its errors at SS and FF are equal and opposite.

After detailed routing the top's clock cells are balanced again on the extracted parasitics, by swapping each cell between the LVT, RVT and SLVT flavours of its size, which share one footprint. Each climb with the delay cells ahead of it is balanced first against the partitions' mean, then each partition's leaf, then every cell of the top's register tree whose registers stand off that mean. A cell's error is the mean of its errors at SS and FF, as in the clock tree stage.

The SRAM inputs have a hold time of 50 ps at every corner. The SRAM clock pins are therefore clocked 0 to 100 ps earlier than the flops that drive the SRAM inputs, never later, and about three hold buffers are budgeted for each SRAM input. The read cycle at SS is 240 ps of SRAM access (the typical-only view's 218 ps derated by 10%), about 30 ps of wire, about 150 ps of XNOR and four-level AND tree, about 25 ps of setup and 30 ps of uncertainty, which leaves about 500 ps of slack. The SRAM figures rest on a typical-only model and are estimates.

Power
-----

Static IR drop is limited to 3% per rail, shared as 2.0% at the top and 1.0% in each partition, because the drops of the levels add. The top carries its grid on M8 and M9 and joins the partitions' M6 straps through M7. The partitions route on M1 to M6 and bring their supply pins out on M6. Each rail is fed on M9 from a bump array at a 40 um pitch, with the VSS bumps offset from the VDD bumps by 20 um. Each SRAM draws 6 mW, so the 20 SRAMs draw 120 mW.

The top's grid is sized from the partitions' current density. At the workload power with each SRAM at 6 mW, a bank draws 47.05 mA from each rail over its 13,562 um2 (3.47e-6 A/um2), the dispatch 7.21 mA over 8,336 um2 (8.6e-7 A/um2), and the top's own cells 1.9 mA. A bank brings each rail out on M6 pins every 10.8 um of its height, and the current enters the top's grid through the V6 arrays where M7 crosses those pins.

.. list-table::
   :header-rows: 1
   :widths: 12 38 50

   * - layer
     - straps
     - reason
   * - M7
     - 0.544 um, a VDD and a VSS strap 0.1 um apart in pairs every 4.091 um
     - A strap at pitch p carries about J x p x 10.8 um between two crossings of its rail's M8, 0.15 mA at this pitch, and drops about 0.3 mV on the way to M8. At 12 um per rail it would carry 0.45 mA and drop 0.8 mV, and the bank's M6 pins another 0.9 mV. The pitch is the distance between the bank middles over 49, so that a VDD strap covers the middle of every bank with its VSS strap about 0.2 um away, and no strap stands within 0.9 um of a partition's edge beside a channel. M7 keeps 73% of its tracks over the partitions for the top's signals.
   * - M8
     - 2.0 um (the layer's widest), every 5 um per rail
     - A strap gathers about J x p x 40 um for each M9 group, 0.7 mA at this pitch, over the 30 um between groups, and the bank edges reach 30.7 um beyond the last VSS bump column and 38 um beyond the last VDD bump row. At 5 um that run drops about 1.6 mV, at 10 um twice that. M8 and M9 carry no signals.
   * - M9
     - 1.6 um, groups of three under each bump column
     - the bumps' feed points stand on them

The drop of the whole stack is found by the project's stack analysis (make stack-ir, make stack-ir-revb). It places every partition's own grid and cells where the partition sits, feeds each rail from the bumps only, draws each level's workload power at each cell and 6 mW at each SRAM, and takes the kit's resistances. It must stay within the requirements' 3% per rail. On the release grid it gives 0.757% on VDD and 0.676% on VSS, of which the top's grid carries 0.8 mV and 0.5 mV at the worst points. Lighter grids were tried as what-if databases (Closure runs, Top grid and the stack), and even M7 every 12 um with M8 every 10 um per rail stayed under 1% on both rails, so the stack alone would allow a much lighter M7.

Sign-off's per-level check of the top draws each partition pin's current at the middle of the pin, not along it, and its 2.0% limit is what sets M7. With that point current the release grid reads 1.54% on VDD and 1.51% on VSS. A grid-only analysis with the same point currents read 1.97% and 2.09% with M7 every 4 um per rail on a pitch aligned to nothing, and the first routed top (M7 every 8 um and M8 1.6 um every 8 um per rail) read 4.44% on VDD in sign-off (Closure runs, Top static IR drop). The stack analysis gives 0.757% and 0.676% on the release grid, 0.767% and 0.676% on the same pairs at a regular 4.009 um pitch, and 0.812% and 0.729% with M7 every 8 um per rail. The pairs and the VDD strap over each bank middle are therefore kept for the per-level check only.

Threshold voltage
-----------------

At every level SLVT cells are at most 25% of the cells. LVT is the primary flavour and is used for the flops and the clock buffers. RVT and SLVT are allowed elsewhere.

Top timing views
----------------

The top's Liberty views are written by write_timing_model from the flat design, that is the top's netlist and both partitions' netlists, with every partition copy annotated with its own SPEF of the view's corner. A view then holds at each port what the chip sees there, the partitions' clock trees and port paths included, which a view built on the partitions' own views cannot hold. A late and an early view are written for each corner, one corner a session.

Each view is compared with an independent flat session that times the same annotated design with the same delay calculation, so their setup, hold and insertion figures can differ only by rounding. The view prints 1e-5 ps and the measurement 1e-4 ps, and both add single-precision delays (a relative error of 6e-8, under 1e-3 ps over a 1 ns path). The tolerance on setup, hold and insertion is therefore 0.01 ps.

The view's clock-to-output is exact at the output wire's own load. Its load term is the driver's lumped table, while a load X at the far end of a wire of resistance R adds up to R x X (the Elmore increment) to the flat arrival. The tolerance of each output is R x X plus 1.0 ps, with R the sum of the output net's resistors in the top's SPEF and X the constraints' load (5 fF, and 10 fF on upd_ready). The 1.0 ps covers the interpolation between the table's index points, which was at most 0.45 ps when measured on flat timing at the two index points around each output's load. The late view is held to the latest flat arrival and the early view to the earliest, each within that tolerance. The early table is measured at its index points, so it must also repeat the flat early arrival there within 0.01 ps.

1.1 GHz grade
-------------

The 1.1 GHz grade runs core_clk at 909 ps in func. Setup is checked at SS (0.63 V, 100 C) with 5% OCV, and hold also at FF. Every other target holds in absolute terms: the 30 ps setup and 8 ps hold uncertainty, insertion delay at most 595 ps and skew at most 100 ps, the outside delays of 400, 450 and 550 ps at the top's pins and 5 ns on the ring, scan shift and ring_clk at 100 MHz, SLVT at most 25% at each level, the routing layers, static IR drop of 3% per rail (2.0% at the top and 1.0% in each partition), 53% utilization in the bank and 52% in the dispatch, and at least 500 lookups accepted per 1,000 cycles, which is 550 million lookups a second.

The grade is a new mask set and carries the function of revision B. Release 1.1 stays buildable and unchanged. The grade's RTL is rtl/ with the revision B patch and then the grade's patch (eco/f1100/rtl.patch) applied to a copy, which make f1100-rtl writes to build/f1100/rtl. The netlists and layouts of release 1.1 are therefore not touched. Each level is signed off in func and shift.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - level
     - configuration
     - limits
   * - bank
     - signoff/fib_bank_f1100.toml
     - signoff/fib_bank_f1100.limits.toml
   * - dispatch
     - signoff/fib_dispatch_f1100.toml
     - signoff/fib_dispatch_f1100.limits.toml
   * - top
     - signoff/fib_top_f1100.toml
     - signoff/fib_top_f1100.limits.toml

RTL changes
~~~~~~~~~~~

The grade changes three modules and adds one, for the path classes below that fail at 909 ps. The slack at 1.0 ns is at SS from the release sign-off and flat timing, and the slack at 909 ps is estimated from it, except for the last row, which the trial measured (run records, Trial of the 1.1 GHz grade).

.. list-table::
   :header-rows: 1
   :widths: 18 34 20 14 14

   * - module
     - path class
     - slack at 1.0 ns
     - at 909 ps
     - change
   * - fib_skid_buffer
     - upd_valid into the update buffer's clock-gate enable
     - +44.2 ps (top), +39.3 ps (flat)
     - about -52 ps (flat)
     - port register without clock gate
   * - fib_skid_buffer
     - rsp_ready into the result buffer's clock-gate enable
     - +64.8 ps
     - about -26 ps
     - port register without clock gate
   * - fib_skid_buffer
     - req_valid into the request buffer's clock-gate enable
     - +77.9 ps
     - about -13 ps
     - port register without clock gate
   * - fib_dispatch
     - rst_n pin through the reset fan-out
     - +48.6 ps
     - about -42 ps
     - registered and replicated reset
   * - fib_port_select (new)
     - upd_* and req_* pins through the hold multiplexer into the port registers
     - not a class
     - -9.0 ps at the trial's repair stage
     - one AND-OR cell

In fib_skid_buffer, which holds the top's request, update and result port registers, the output register stays the first entry of the skid buffer and keeps the handshake, but it has no clock gate. It loads every cycle through a hold multiplexer whose selects are flops (skid_valid, out_valid and the registered permit). req_valid and upd_valid reach only the D pins of the valid and ready flops (out_valid, skid_valid and in_ready). The skid entry keeps a clock gate, whose enable is ~skid_valid, so the entry loads whenever it is empty.

The request and update ports take the pin through one AND-OR cell (fib_port_select, an AO22 of the kit) whose other input holds the skid entry or the register itself, so a pin meets a single gate before its register. On the result port (READY_IS_PIN) the last multiplexer level is selected by rsp_ready alone, which is not registered, because the output register must change at the edge of a transfer. A registered ready would send a result twice or skip one.

In fib_dispatch, rst_n is registered at the pin (pin_rst_n) and spread through seven replicated reset flops (region_rst_n), one for each region: the input registers with the permissions and status, the lookup buffer, the issue window, the update merge, the crossbar, the credit counters and the reorder buffer.

No stage is added between the pins and the issue window. The latency without conflicts stays 13 cycles, and the handshake at every port is unchanged.

Resets in the grade
~~~~~~~~~~~~~~~~~~~

The two reset stages delay the dispatch's entry into reset and its release by two cycles each, so the dispatch enters and leaves reset two cycles after partition_rst_n. The top's port logic still leaves reset two cycles after partition_rst_n, at the same edge as the dispatch and never before it. No port accepts a transfer while the dispatch is in reset. These rows of the reset table (Resets) move, and the others stand.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - event
     - release
     - grade
   * - dispatch in reset
     - 3rd after core_rst_n falls
     - 5th after the fall
   * - dispatch out of reset
     - 3rd after core_rst_n rises, first active edge the 4th
     - 5th after the rise, first active edge the 6th

req_ready and upd_ready rise at the 6th core_clk edge after core_rst_n rises, as in the release, and must do so by the 8th. For two cycles after the banks and the port logic enter reset the dispatch still runs. What it sends them in those cycles is dropped, and its own reset then restores every credit. The minimum reset lengths are unchanged, because the stages delay the dispatch's reset without shortening it. Each further stage would move the port logic's release one cycle later.

Latency under updates
~~~~~~~~~~~~~~~~~~~~~

The bound of Worst-case latency under updates is the latency without conflicts, plus 111 cycles, plus five cycles for each request that can wait ahead of the issue window (13 + 111 + 5 x 9 = 169). The grade adds no request-path cycle and no place where a request can wait, so the bound stays 169. One more request-path cycle would give 170, and a stage that holds a request 175. Either would need the number of waiting requests limited through req_ready.

Floorplan at 909 ps
~~~~~~~~~~~~~~~~~~~

The bank is the routed revision B bank, reused as it is with its outline and views, provided that it passes at 909 ps. The dispatch's outline follows its own cell area at 52%. The top keeps the release's slot on the chip, which allows a die of at most 75,300 um2 with an aspect ratio of 1.55 to 1.65 and every port on its side. The release top is 347.760 um by 215.460 um, so it can grow by 1.72 um of width.

Timing is closed with threshold-voltage swaps before upsizing. The trial's dispatch is 39.528 um of core wide (41.688 um die) against the release's 39.204 um, because its synthesized area is 3,168.1 um2 against 3,142.4 um2. Its column then snaps one 0.432 um grid step wider, and the top's die is 348.192 um by 215.460 um, 75,021.4 um2 at an aspect of 1.62, within the slot.

Clocks and budgets at 909 ps
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The release's clock trees and balance scheme are kept. Insertion delay stays at most 595 ps and skew at most 100 ps, split as in Clocking.

Between the partitions each side keeps 404 ps for its part of a port path, after the 30 ps setup uncertainty. The outside delay of 475 ps on a partition port is the other side's 404 ps, the 30 ps uncertainty and 40 ps for channel wire and skew between levels, rounded up from 474 ps. This is the release's rule (450 ps inside and 520 ps outside at 1 ns) applied to 909 ps. At the top's pins the outside delays stay 400, 450 and 550 ps.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - ports
     - outside delay
     - period less outside delay
     - inside, after 30 ps uncertainty
   * - partition ports (bank and dispatch)
     - 475 ps
     - 434 ps
     - 404 ps
   * - request (req_*)
     - 400 ps
     - 509 ps
     - 479 ps
   * - result (rsp_*)
     - 450 ps
     - 459 ps
     - 429 ps
   * - update (upd_*)
     - 550 ps
     - 359 ps
     - 329 ps

Trial gate
~~~~~~~~~~

The first run of the grade is a trial of every level through clock tree synthesis and hold repair on the release's floorplan, with the scan flops, clock gates, OCV and uncertainty in. Its paths are read by class, setup at SS and hold at FF. The grade's RTL is frozen only when each level's setup slack at that stage covers, with margin, the setup slack that the level lost between placement and routing in the release.

.. list-table::
   :header-rows: 1
   :widths: 20 35 45

   * - level
     - lost in the release, placement to routing
     - grade
   * - bank
     - 41 ps
     - met by reuse
   * - dispatch
     - 76 ps
     - met: +97.7 ps after the trial's tree and repair
   * - top
     - 91 ps
     - missed: +4.4 ps after the trial's tree and repair

The bank meets the gate by reuse, because its routed database already carries the cost of routing. The routed revision B database was timed at 909 ps in a timing-only sign-off run (checks lock, parasitics, electrical, slack, corners, exceptions, clocks, constrained and sdc), which gave setup +92.4 ps at SS and hold +3.7 ps at FF, and every one of those checks passed. The top misses the gate in its port classes, which are limited by the port budgets kept at 909 ps (run records, Trial of the 1.1 GHz grade), and the grade's RTL is frozen with that miss listed.

Closing the flat timing
~~~~~~~~~~~~~~~~~~~~~~~

In func mode scan_en is held low, so no scan flop samples SI, but the kit's scan flops check SI at every clock edge. The paths from the scan_in ports therefore take a multicycle of 10 for setup and 9 for hold in func mode, in the grade's constraints of all three levels. Two facts carry the exception. The equivalence check of each configuration, run with scan_en low, finds that no register's next state depends on scan_in, and the grade's own check scan-in-reach-f1100 finds that each scan_in bit reaches only buffers and one SI pin. The ports keep their 500 ps budget and their hold at the launch edge, shift mode times the same paths at 10 ns, and the scan outputs stay timed in func mode. A false path is not used, because it would take the ports out of sign-off's port check. The 1.0 GHz tops carry the same multicycle in their own constraints (Scan); the 1.0 GHz partitions' constraints do not.

Flat timing counts the port budgets from the register nearest the mean arrival of every register, and the top's own sign-off from the register nearest the mean of its own. A port path launches at the reference register's late arrival for setup and its early arrival for hold, with no pessimism removal for the tree it shares with its capture register, so the two differ by the spread of the chosen register as well as by the offset of the means. In the release 2.0 top this put the update inputs 10.4 ps worse at SS and the request inputs' hold 2.6 ps worse at FF in flat timing (run records, Closing the grade's flat timing). The grade's top is therefore held to margins on its request, result-ready and update inputs in its own timing, which are these gaps plus the 5 ps by which the reference may move:

.. list-table::
   :header-rows: 1

   * - port inputs
     - margin in the top's own timing
     - derivation
   * - setup at SS
     - 16 ps
     - 10.4 ps gap of the update inputs, plus 5 ps
   * - hold at FF
     - 8 ps
     - 2.6 ps gap of the request inputs, plus 5 ps

The routed top meets the margins by threshold-voltage swaps on the port paths, which keep every footprint and wire. A cell on a setup path below the margin takes a faster flavour only while every path through it keeps the hold margin at FF, and a cell on a hold path takes a slower flavour only while every path through it keeps the setup margin at SS. The update inputs need this because repair sizes their hold buffers with placement's parasitics, and the routed wires and the final clock balance leave them some 40 ps of hold to spare at FF. The request inputs have too little hold to spare and their hold buffer is already of the slowest flavour, so the flow repairs their hold against a budget 25 ps beyond the sign-off budget. Their setup at SS kept 31 to 66 ps in the routed tops. The trade itself works to 20 ps of setup and 12 ps of hold in the flow's own timing of the routed database, which read up to 3.5 ps better than sign-off's extraction.

A bank's scan outputs reach the south pins over some 200 um of channel, and the delay of that wire varied by 27 ps between routed tops, which moved the scan outputs between +14.7 and -12.4 ps in the top's own timing. Repair therefore puts a repeater on every wire of the top longer than 60 um.

The grade's dispatch removes any buffer that stitching leaves without a load on a former scan input net, so that flat timing annotates every driver.

Spare cells and revision C
--------------------------

Release 3.0 builds the 1.1 GHz grade again with spare cells in every level, so that later changes can be made in the metal masks alone, and makes revision C on the grade's banks as the first such change. Release 1.1's five configurations are unchanged. The grade's RTL is unchanged too, and its bank is now built in full from it on the revision B bank's outline, pins and SRAM placement instead of being the 1.0 GHz revision B bank.

Spare cells
~~~~~~~~~~~

Spares come in clusters of 22 cells. The gates take the RVT flavour, which the grade's timing repair uses most in every level (release 2.1 databases: 1,590 of 2,980 repair cells in the bank, 2,690 of 4,845 in the dispatch and 2,583 of 3,518 in the top), and the flops take the LVT flavour of every other scan flop.

.. list-table:: Cluster
   :header-rows: 1
   :widths: 40 15 45

   * - cells
     - count
     - inputs
   * - INVx1, INVx2, BUFx2, BUFx4
     - 4
     - tied
   * - NAND2x1, NOR2x1, AND2x2, OR2x2
     - 4
     - tied
   * - NOR3x1, NOR4xp75, NOR5xp2, OR3x1, OR4x1, OR5x1
     - 6
     - tied
   * - AOI22x1, OAI22x1, XOR2x1, XNOR2x1
     - 4
     - tied
   * - SDFHx1 (LVT)
     - 2
     - CLK, D, SI and SE tied
   * - TIEHIx1, TIELOx1
     - 2
     -

A cluster covers 2.858 um2. Every spare is named spare_K_CELL, where K is the cluster's number, and this prefix is the only way in which the flow and the project's checks recognise spares. Each input is tied to the cluster's own tie cells, about half to each, and each output is left open. Gates and tie cells are dont_touch. The flops are not, because the clock tree builder stops on a dont_touch flop, and since their clock is tied they join no clock tree and no scan chain.

Clusters are created in the detailed placement stage, after global placement and the first electrical repair, and are legalized with the other cells. Their seeds lie on a regular lattice over the core. A seed over an SRAM or its halo moves to the nearest row area outside it, a seed within half a pitch of another is dropped, and a seed with no cell within reach is dropped too. Where a cell is still out of reach of every seed, one more seed goes where it reaches that cell and the most others still out of reach. Each bank also gets one cluster at the centre of its hit term (the response registers' fan-in) and one at the centre of each key channel's half compares (the match registers' fan-in), since a late change to the lookup lands there.

Every placed standard cell must lie within 20 um of a complete cluster, measured Manhattan from the cell's centre to the farthest cell of the cluster. Seeds aim at 14.5 um, because the cells that clock tree synthesis and repair add after the stage stand farther out: with seeds at 16 um the routed bank's farthest cell was 20.3 um from its cluster, against 18.5 um at detailed placement. In the partitions the lattice pitch is the one that gives the fewest clusters at no less than 2% of the routed cell area. The bank's odd shape, with rows in two narrow channels and a strip over the SRAMs, makes the reach and not the share set the count there.

.. list-table:: Cluster counts
   :header-rows: 1
   :widths: 18 22 60

   * - level
     - clusters
     - derivation
   * - bank
     - 31 (88.6 um2)
     - the reach needs 31, 2.9% of the bank's cells; 2% (22 clusters) does not reach the channels and the strip over the SRAMs
   * - dispatch
     - 33 (94.3 um2)
     - the reach needs 33, 2.3% of the dispatch's cells, above the 2% floor of 29
   * - top
     - as the reach needs
     - the top's lattice seeds are kept only where a top cell lies within reach, which puts them along the channels and port strips

The own check spare-cells reports each level's counts by cell, spare area and share, the farthest cell's distance, and that every spare input is on a tie net and no spare output drives a load.

Spares are counted apart in every cell and area figure. The utilization targets of 53% in the bank and 52% in the dispatch are measured without spares, and the floorplan check prints the spare area beside them.

Every step that lists registers or clock pins leaves spare flops out by their prefix: the flow's constraint check (only spare pins are taken out of check_setup's unclocked and unconstrained lists), the stitch stage's scan flop list and chain check, the removal of unloaded buffers, flat timing's check of register clock pins, scan shift, reset simulation and scan-in reach. Flat timing also leaves open spare outputs out of its count of unannotated drivers. A design without spares gives the same results as before.

Revision C
~~~~~~~~~~

Revision C adds the reserved bits to the result word check. A word is bad when its parity over bits 26:0 is odd or any of bits 31:27 is 1. A bad word never hits, and a bank pass reports parity_error when any word of its row is bad. Software writes the reserved bits as zero, so a well-formed table behaves as in the grade. The ports, the latency and every other rule are those of the grade.

The row register holds all 32 bits of each word for the write-back, so the change is combinational in the compare cycle: per slot, a check of the reserved bits that joins the parity check ahead of the hit term and of the parity flag. The change is eco/revc/rtl.patch, which make revc-rtl applies to a copy of the grade's RTL in build/revc/rtl, and the patched bank is synthesized with the grade's settings, for equivalence.

Revision C is made as a metal-only ECO on the routed grade bank (make build/fib_bank_revc/final.gds). The new logic is mapped onto the bank's spares, so no cell is added, moved, resized or removed, and the edit clears dont_touch on exactly the spares that it takes. The routing changes only on M1 to M4 and the vias V0 to V3, so M5, V4, V5 and M6 are held. The stage therefore routes in a scratch session read from the routed bank's DEF, in which every unchanged net is special and keeps its shapes, routes only the new branches on M1 to M4, and splices their wiring into the patched DEF. Connection points are taken on nets without M5 or M6 wiring where the logic allows, and their existing wires are kept. In each slot the edit puts the new gate between the parity net and its driver: the driver's output moves to a new net into the gate, and the gate drives the parity net, which keeps its loads and its wire. Only one pin of an existing cell moves a slot, where moving every load of the parity net to the gate moved 33 pins of existing cells in the crowded hit-term region (27 in slot 0). Nets near the spares taken that have no wiring above the routing layers are routed again whole in the scratch session, and a pass that leaves faults is followed by one that routes again the nets around the router's faults and keeps the start's wiring of the nets that a rule unseen by the router names, up to four passes.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - level
     - configuration
     - limits
   * - bank
     - signoff/fib_bank_revc.toml, with a [frozen] table on the grade bank
     - signoff/fib_bank_f1100.limits.toml
   * - top
     - signoff/fib_top_revc.toml, the grade top's layout with the revision C bank
     - signoff/fib_top_f1100.limits.toml

The locked testbench's run parity_dup writes a word with bits 31:27 set and expects it to hit, which revision C reverses, so revision C's configurations run every other locked run. A revision C bench in new files, with its own model of the word rule, repeats parity_dup's cases with revision C's outcome, sets every reserved bit alone in every slot under a matching key of each class and expects no hit from that slot (the next slot's hit, or a miss) with the parity flag set, and checks that a word with zero reserved bits and good parity still hits.

The mask change list is the layer-by-layer XOR of the merged GDS of fib_top_f1100 and fib_top_revc. Only metal and via layers up to M4 may differ, and only inside the banks.

Sign-off targets
----------------

Every level and revision passes the sign-off command at the limits in signoff/NAME.limits.toml, which are the specification's limits. Besides the budgets given in the sections above, they require the following.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - check
     - target
   * - setup and hold
     - no negative slack in func and shift, at SS, TT and FF, with extracted parasitics and 5% OCV
   * - slew, capacitance and fanout
     - no violation
   * - DRC and LVS
     - clean, with no class of error beyond a stock block's
   * - equivalence
     - the final netlist equal to the RTL
   * - testbench coverage
     - at least 90% of lines and of branches
   * - mutants
     - at least 26 of 30 killed, and 14 of 20 control mutants
   * - scan
     - chains on every level, each in one clock domain, shifting in simulation
   * - reset
     - no control output unknown after reset in a four-state simulation
