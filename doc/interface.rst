==========================
kilgore_rfo interface
==========================

This is what you see at the ports and registers of kilgore_rfo. Every port is synchronous to ``clk`` on its rising edge. The behaviour behind the ports is in the document "kilgore_rfo specification".

Ports
=====

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Use
   * - ``clk``
     - in
     - 1
     - south
     - uncore fabric clock, 800 MHz functional and BIST, 100 MHz scan shift
   * - ``rst_n``
     - in
     - 1
     - south
     - synchronous reset, active low, at least two cycles
   * - ``mesh_in_valid``
     - in
     - 1
     - west
     - an ingress flit is present
   * - ``mesh_in_flit``
     - in
     - 128
     - west
     - ingress flit
   * - ``mesh_in_credit``
     - out
     - 4
     - west
     - one credit returned per class and cycle: request, snoop, hint, ack
   * - ``mesh_out_valid``
     - out
     - 1
     - west
     - an egress flit is present
   * - ``mesh_out_flit``
     - out
     - 128
     - west
     - egress flit
   * - ``mesh_out_credit``
     - in
     - 3
     - west
     - one credit returned per class and cycle: invalidation, grant and release, response
   * - ``llc_req_valid``, ``llc_req_data``, ``llc_req_ready``
     - in, in, out
     - 1, 64, 1
     - east
     - the LLC pipeline's own lookups
   * - ``llc_res_valid``, ``llc_res_data``, ``llc_res_ready``
     - out, out, in
     - 1, 64, 1
     - east
     - one result for each mesh request, snoop and LLC request
   * - ``ahb_hsel``, ``ahb_haddr[31:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hburst[2:0]``, ``ahb_hprot[3:0]``, ``ahb_hwdata[31:0]``, ``ahb_hready``
     - in
     -
     - south
     - AHB-Lite slave
   * - ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata[31:0]``
     - out
     -
     - south
     - AHB-Lite slave
   * - ``scan_en``, ``test_mode``, ``scan_in[7:0]``
     - in
     -
     - south
     - scan shift enable, test mode, chain inputs
   * - ``scan_out[7:0]``
     - out
     - 8
     - south
     - chain outputs
   * - ``bist_mode``, ``bist_start``
     - in
     - 1, 1
     - south
     - memory BIST mode (static) and start
   * - ``bist_done``, ``bist_fail``
     - out
     - 1, 1
     - south
     - memory BIST status

Every west, east and AHB output comes from a register. In functional mode ``scan_en``, ``test_mode`` and ``bist_mode`` are low.

Ingress flits
=============

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 1:0
     - class: 0 request, 1 snoop, 2 hint, 3 ack
   * - 5:2
     - opcode
   * - 10:6
     - source: the sending core (0 to 23), or for a snoop the sending agent
   * - 18:11
     - transaction ID
   * - 54:19
     - line address
   * - 127:55
     - ignored

.. list-table::
   :header-rows: 1

   * - Class
     - Opcode
     - Meaning
   * - request
     - bit 0 clear (0)
     - read: the source wants a shared copy
   * - request
     - bit 0 set (1)
     - store miss: the source wants ownership
   * - snoop
     - ignored
     - invalidate every cached copy of the line; the source gets a response when no copy is left
   * - hint
     - ignored
     - the source's store stream will write the line soon
   * - ack
     - 0
     - invalidation ack; the transaction ID is the one the invalidation carried
   * - ack
     - 1
     - release ack
   * - ack
     - 2
     - grant ack
   * - ack
     - 3
     - ignored (consumed)

An ack's transaction ID is the tracker entry index carried by the message it answers, so an ID of ``TRACKER_ENTRIES`` or more names no entry. Its line address is not used. An ack with opcode 3 takes no issue slot. Whether an ack that names no entry takes one is free.

Egress flits
============

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 1:0
     - class: 0 invalidation, 1 grant, 2 release, 3 response
   * - 5:2
     - zero
   * - 10:6
     - destination core or agent
   * - 18:11
     - transaction ID: the tracker entry index for an invalidation, grant or release, the requester's transaction ID for a response
   * - 54:19
     - line address
   * - 62:55
     - for a grant, the hint's transaction ID; otherwise zero
   * - 127:63
     - zero

Invalidations use egress credit class 0, grants and releases class 1, and responses class 2.

LLC requests
============

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 1:0
     - opcode: 0 query, 1 eviction, 2 drop, 3 query
   * - 6:2
     - core (for a drop: the core that no longer holds the line)
   * - 14:7
     - transaction ID
   * - 50:15
     - line address
   * - 63:51
     - ignored

A query returns the line's state and changes nothing. An eviction back-invalidates every sharer and removes the line from the filter, and its result comes after the last ack. A drop removes one core from the line's sharers, for a clean eviction that the core reported to the LLC.

LLC results
===========

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 2:0
     - kind: 0 read, 1 store miss, 2 snoop, 3 LLC query, 4 LLC eviction, 5 LLC drop
   * - 7:3
     - source core or agent of a mesh lookup, the core of a drop, else zero
   * - 15:8
     - transaction ID of the lookup
   * - 51:16
     - line address
   * - 52
     - hit: the line was in the filter with a sharer other than the source
   * - 53
     - owned: another core held the line exclusively before this lookup
   * - 58:54
     - owner: that core, when bit 53 is set, else zero
   * - 59
     - invalidating: this lookup started a store or snoop round, whose mesh response follows the last ack, or it is an eviction's result after its round. A victim's invalidations do not set it
   * - 60
     - claimed: a store miss claimed its own core's pre-grant
   * - 61
     - uncorrectable: an uncorrectable ECC error was seen in the set
   * - 63:62
     - zero

For an LLC query, eviction or drop, bit 52 means the line had any sharer, and bit 53 that any core held it exclusively, the dropped core included. For an eviction whose result follows the last ack, bits 52 and 59 are set and bit 53 tells whether the line was owned.

Registers
=========

The AHB-Lite slave has zero wait states (``ahb_hreadyout`` is always high and ``ahb_hresp`` always OKAY). Only word accesses are defined, and other sizes act as word accesses. The offset is ``ahb_haddr[7:2]`` and higher address bits are ignored. Reads of unmapped offsets return zero and writes to them are ignored. Counters are 16 bits, saturate, and are cleared by any write to them. A write that clears a counter wins over an event in the same cycle.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Fields
   * - 0x00
     - ID
     - RO
     - 0x52464F03 from release 1.2.1, 0x52464F02 in releases 1.1 to 1.2, 0x52464F01 in releases 1.0 and 1.0.1
   * - 0x04
     - CTRL
     - RW
     - [0] HINT_EN, reset 1: when clear every hint is dropped
   * - 0x08
     - TIMEOUT
     - RW
     - [15:0] grant timeout in cycles, reset 0x0400
   * - 0x0C
     - STATUS
     - RO
     - [0] INIT_DONE, [1] BIST_DONE, [2] BIST_FAIL, [3] DIAG_BUSY, [4] EXPIRIES_SAT from release 1.2.1: 1 exactly when a read of EXPIRIES in the same transfer would return 0xFFFF
   * - 0x10
     - ECC_CORRECTED
     - RW, write clears
     - [15:0] lookups that corrected an error
   * - 0x14
     - ECC_UNCORRECTED
     - RW, write clears
     - [15:0] lookups that saw an uncorrectable error
   * - 0x18
     - ECC_LOG
     - RO
     - [8:0] set, [11:9] way, [16] uncorrectable, [31] valid; a write to ECC_CORRECTED or ECC_UNCORRECTED clears valid
   * - 0x1C
     - HINT_DROPS
     - RW, write clears
     - [15:0] dropped hints
   * - 0x20
     - GRANTS
     - RW, write clears
     - [15:0] grants sent
   * - 0x24
     - RELEASES
     - RW, write clears
     - [15:0] releases sent
   * - 0x28
     - BIST_RESULT
     - RO
     - [19:0] fail bit of each macro, by the index below
   * - 0x2C
     - BIST_CYCLES
     - RO
     - [15:0] cycles from the start of BIST to done
   * - 0x30
     - DIAG_CTRL
     - RW
     - [8:0] set, [11:9] way, [16] 1 write, 0 read; a write with [31] set starts the access; [31] reads as busy
   * - 0x34
     - DIAG_DATA_LO
     - RW
     - raw filter word bits 31:0: write data, and after a read its result
   * - 0x38
     - DIAG_DATA_HI
     - RW
     - raw bits 63:32
   * - 0x3C
     - EXPIRIES
     - RW, write clears
     - [15:0] grants released by their timer, from release 1.1; in release 1.0 the offset is unmapped and reads zero

A read returns the value that the register holds at the end of the read's address phase, so a read that directly follows a write to the same register returns the written value. Fields not listed read as zero, and every register returns to its reset value on ``rst_n``. ``DIAG_CTRL`` reads back its set, way and write fields beside the busy bit. While a diagnostic access is busy, writes to ``DIAG_CTRL``, ``DIAG_DATA_LO`` and ``DIAG_DATA_HI`` are ignored. Each lookup that logs an error overwrites ``ECC_LOG``. If a corrected and an uncorrectable error are reported in one cycle, ``ECC_LOG`` records the uncorrectable one. An error in the same cycle as the data phase of a write to ``ECC_CORRECTED`` or ``ECC_UNCORRECTED`` is counted by the other counter but not logged.

A diagnostic access is an internal operation. A write stores the 64 raw bits of DIAG_DATA_HI and DIAG_DATA_LO at the set and way without encoding them, and leaves the replacement state alone, so you can plant ECC errors by flipping bits of a word that you read first. A read returns the raw word. A start while busy is ignored.

BIST macro index: 0 to 7 are ways 0 to 7 of set half 0, 8 to 15 are ways 0 to 7 of set half 1, 16 and 17 are replacement macros 0 and 1, 18 is the hint queue and 19 the tracker payload.

Where requests meet
===================

The outcome when two requests meet on one resource is as follows. Where this says the order is free, a test must accept either order.

.. list-table::
   :header-rows: 1

   * - Meeting
     - Outcome
   * - two lookups of one line in flight
     - they act in the order they reach C3; the younger is replayed if the older matched or allocated an entry (rule 1)
   * - two lookups of one set in flight
     - the younger takes the older's filter write by forwarding (rule 2); the younger never takes a way held by the older's entries
   * - a lookup and an active entry on its line
     - the lookup parks until the entry is freed; a granted entry is first released (or claimed by its owner's store miss); a counting hint entry is cancelled; a hint is dropped
   * - a hint and its own store miss
     - the order is free: a store miss first makes its core the owner and the hint is dropped; a hint first is granted (or counting), and the store miss claims the grant or cancels the round and waits
   * - a claim and a timer expiry of one entry
     - whichever reaches C3 first wins: a claim makes the expiry do nothing; an expiry releases the grant and the store miss parks until the release ack, then finds its core a sharer
   * - a release and the owner's store miss on the mesh
     - the store miss parks until the release ack, then completes as an ordinary store miss
   * - two internal operations and lookups
     - internal operations go first: acks, then expiries, then diagnostic access; lookups rotate among LLC, snoop, request and hint sources
   * - a filter write and a lookup of the same set half
     - the write takes the port; the lookup issues a cycle later (rule 3)
   * - two rounds needing the last free entry
     - the first to reach C3 takes it; the other parks until an entry is freed
   * - invalidations of two rounds
     - the order between rounds is free; within a round, in increasing core order
   * - egress classes
     - the classes with a message and a credit take turns; within a class, messages leave in the order they were queued
   * - a diagnostic write and a lookup of the same entry
     - they act in the order they reach C3
   * - an ack for an entry that is not waiting for it
     - consumed with no effect
