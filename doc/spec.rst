==========================
kilgore_rfo specification
==========================

kilgore_rfo is the ownership pre-grant engine and snoop filter of one home slice of a 24-core server CPU. Every lookup from the coherent mesh or from the slice's last-level cache (LLC) pipeline passes through it. It keeps a snoop filter of 8 ways by 512 sets, pre-grants ownership of a line to the core whose store stream hinted at it, and issues the invalidations, grants and releases that this needs. The block is implemented flat in ASAP7 at 800 MHz with twenty SRAM macros, memory BIST and scan, and each of the 24 slices on the die carries one instance.

The ports, flit formats and registers are specified in the interface document, "kilgore_rfo interface". This document gives the behaviour behind them, the pipeline, the floorplan and the clocking.

Clocking and reset
==================

The block has one clock, ``clk``, the uncore fabric clock. It runs at 800 MHz (1.25 ns) in functional mode and during memory BIST, and at 100 MHz during scan shift. There is no clock-domain crossing.

``rst_n`` is active low and synchronous to ``clk``. It is registered once at the south edge and the registered copy resets every flop, so its minimum assertion is two cycles of ``clk``. A reset clears every flop of the block, including the mesh ingress buffers, the egress queues and credit counters, the tracker and the registers. ``rst_n`` resets the whole slice together, which includes the mesh stop's port and the LLC pipeline's interface, so the credit counts on both sides of the west edge start in step.

The filter and replacement macros are not cleared by reset, and after BIST or scan they hold patterns or random data. When ``rst_n`` is released, an initialisation sweep therefore writes the all-zero word to every row of the sixteen filter macros and the two replacement macros, one set half at a time (256 rows per half, 512 cycles). The all-zero word is a valid SEC-DED codeword whose valid bit is clear, so every filter entry reads as invalid afterwards. The hint queue and the tracker payload macro need no initialisation, because their contents are always written before they are read.

While ``rst_n`` is asserted and until the sweep has finished, no port accepts a transfer:

* no ingress credit is returned on ``mesh_in_credit``, and the mesh stop starts with no credit,
* ``llc_req_ready`` is low,
* ``mesh_out_valid`` and ``llc_res_valid`` are low,
* AHB writes are ignored and reads return zero (``ahb_hreadyout`` stays high as AHB-Lite requires).

In the first cycle after the sweep ends, ``STATUS.INIT_DONE`` is set, ``llc_req_ready`` rises and the initial ingress credits start to return, one credit per class per cycle (8 request, 4 snoop, 64 hint and 8 ack credits). Functional use after a BIST run or after scan starts with ``rst_n``.

Units
=====

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Contents
   * - mesh ingress
     - ``rfo_mesh_in``
     - west flit register, class decode, request buffer (8 slots) and snoop buffer (4 slots) in flops, ack buffer (8 slots), ingress credit return
   * - hint queue
     - ``rfo_hint_queue``
     - 64 hints in the 64x64 1R1W macro
   * - issue
     - ``rfo_issue``
     - picks one operation per cycle and enforces the pipeline rules
   * - snoop filter
     - ``rfo_filter``
     - 16 filter macros (256x64), per-way SEC-DED decode and tag compare, two replacement macros (256x32), initialisation sweep
   * - tracker
     - ``rfo_tracker``
     - ``TRACKER_ENTRIES`` entries with line, state, timer and ack count in flops, payload in the 64x28 macro
   * - resolve
     - ``rfo_resolve``
     - hit way, free way and victim, merge with the tracker match, the action of each operation
   * - invalidation control
     - ``rfo_inval``
     - per-entry pending invalidations and their issue, one per cycle
   * - mesh egress
     - ``rfo_mesh_out``
     - grant and release queue, response queue, egress arbitration and credit counters, west output register
   * - LLC interface
     - ``rfo_llc_if``
     - request buffer (8 slots), result queue (8 results with the output register), east output register
   * - registers
     - ``rfo_regs``
     - AHB-Lite slave, control, timeout, error log, counters, BIST status, diagnostic filter access
   * - memory BIST
     - ``rfo_mbist_ctrl``, ``rfo_mbist_collar``
     - one controller, one collar on every macro
   * - wrappers
     - ``rfo_sram_sp``, ``rfo_sram_1r1w``, ``rfo_clock_gate``
     - the kit macros with their collars, and the integrated clock-gating cell

``TRACKER_ENTRIES`` sets the size of the block. The plan is 40 entries, and any value from 24 to 48 is accepted. The first synthesis at 40 entries counted 80,800 logic cells (run place_r01), 62% over the planned 50,000, so ``TRACKER_ENTRIES`` is set to 24, the accepted size nearest the plan. At 24 entries synthesis gives 75,589 cells, 68,463 of them logic cells (run place_r06), of which each tracker entry costs about 790 and the twenty BIST collars about 15,000. The planned size is therefore about 73,000 synthesised cells at 24 tracker entries; the first estimate of 50,000 cells left out the collars and underestimated the entries. The sign-off limits carry a ceiling of 100,000 synthesised cells, twice the first estimate, since synthesis settings alone move the count by about half; the ceiling is not the plan.

Snoop filter
============

A line address is 36 bits. Bits 8:0 are the set index and bits 35:9 are the tag. Set bit 8 selects the set half, and bits 7:0 the row in each macro of that half. Each way of each half is one 256x64 macro, so a lookup reads the eight macros of one half.

A filter entry is a (64,57) SEC-DED codeword. The data bits are:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 26:0
     - tag
     - line address bits 35:9
   * - 27
     - valid
     - the entry holds a line with at least one sharer
   * - 28
     - owned
     - the single sharer holds the line exclusively
   * - 29
     - pregrant
     - the owner holds a pre-grant that no store miss has claimed
   * - 32:30
     - reserved
     - written as zero
   * - 56:33
     - sharers
     - one bit per core, core 0 in bit 33

The code is systematic. Codeword bits 56:0 hold the data bits, bits 62:57 hold Hamming check bits 0 to 5, and bit 63 holds the overall parity. The check bits are those of a Hamming (63,57) code in which the check bits take the positions 1, 2, 4, 8, 16 and 32 and the data bits take the other positions from 3 to 63 in order (data bit 0 at position 3, data bit 1 at position 5, data bit 2 at position 6, and so on). Check bit ``j`` is the XOR of the data bits whose position has bit ``j`` set. The overall parity is the XOR of the 57 data bits and the six check bits.

On decode, the syndrome is the XOR of the stored check bits and those recomputed from the stored data, and the parity is the XOR of all 64 stored bits. A zero syndrome with even parity is a clean word. Odd parity is a single-bit error: a zero syndrome names the parity bit, a power of two names a check bit, and any other value names the data bit at that position, which is inverted. A non-zero syndrome with even parity is a double-bit error. The all-zero word is a codeword.

A valid entry always has at least one sharer. An operation that would leave a valid entry with no sharer writes the all-zero word instead.

ECC on read
-----------

Every way of the set is decoded on every lookup. A single-bit error is corrected and the corrected entry is used. A double-bit error makes that way read as invalid: it does not match, and it may be chosen as the free way, which overwrites it. Each lookup that sees a correctable error in any way increments ``ECC_CORRECTED`` once and logs the lowest such way in ``ECC_LOG``. Every pass of a lookup through DC counts, a parked, replayed or dropped one included. Internal operations count nothing. A lookup that sees an uncorrectable error increments ``ECC_UNCORRECTED`` and logs it in preference to a correctable one. A corrected word is written back only when the operation writes that way anyway, so the count grows with every lookup of the set until the entry is rewritten. A line whose entry had an uncorrectable error has lost its sharer record, and software learns of it from the log.

Replacement
-----------

Each set has eight 3-bit ages in its row of the replacement macro of its half (bits 23:0, way ``w`` in bits ``3w+2:3w``, bits 31:24 written as zero). Every filter write other than a diagnostic write makes the written way the youngest (age 0) and ages every other way of the set by one, saturating at 7. A clean lookup writes neither. Replacement state is written only together with a filter write, in the same cycle.

A lookup that must place a new line takes the way as follows. Ways that a valid tracker entry holds are excluded (see Tracker). Of the others, the lowest-numbered invalid way is taken. If there is none, the oldest way is taken (the lowest-numbered one on a tie), and the line in it becomes the victim. If all eight ways are excluded, the operation parks (a hint is dropped).

Pipeline
========

Every operation passes through five stages. Operations are lookups (a mesh request, snoop or hint, or an LLC request) and internal operations (an ack from a core, a timer expiry, and a diagnostic filter access).

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
     - Work
   * - C0
     - IN
     - the flit is registered at the west pins
   * - C1
     - IS
     - class decode and selection; the set index and enables reach the eight macros of one set half and its replacement macro through the collar multiplexers; the operation is registered in LK
   * - C2
     - RD
     - macro access; per-way syndrome and raw tag compare, registered beside each way; tracker match of the line and of the set, registered
   * - C3
     - DC
     - correction, hit, free way and victim, the two free entries, forwarding, merge with the tracker match, the action; tracker flops written at the end of C3
   * - C4
     - RS
     - result into the LLC result queue or east output register; filter and replacement writes and the one payload access go to the macros; egress messages queued

An LLC request is registered at the east pins and joins at C1 in the next cycle. A request flit that is at the west pins in cycle 0 has its LLC result at the east pins in cycle 5, when no other operation contends. That is one cycle inside the limit of six, and the spare cycle is kept as margin.

Selection in IS
---------------

Internal operations go first, in the order acks, timer expiries, diagnostic access. A diagnostic access issues only when RD and DC are empty. No lookup issues from the second cycle after the data phase of the ``DIAG_CTRL`` write that starts it until the third cycle after it issues. Lookups then take turns in a fixed rotation of LLC requests, snoops, mesh requests and hints, skipping a source that has nothing eligible. A source presents its oldest operation that is neither parked nor blocked by rule 3. A mesh request or snoop that arrives in an empty buffer is eligible in the cycle after it was registered at the pins.

Rules
-----

These rules and the diagnostic access's stall above are the only stalls, bypasses and replays.

1. **Tracker order.** The tracker match of an operation in C2 reads the tracker flops before the operation ahead of it has acted. So the operation ahead registers, at the end of its own C3, what it changed: the line of every entry it matched, allocated or acted on (an internal operation acts on its entry's line), the victim's line if it allocated an entry for the victim, the set and ways of the entries it allocated, and whether it freed an entry. The operation in C3 is replayed if its line equals one of those lines. It excludes the registered ways from its choice of a free way or victim when its set is the same. The free entries are chosen in DC from the tracker flops as they stand, so they include an entry that the operation ahead freed and skip those it allocated. A way whose entry the operation ahead freed is still excluded, and an operation left with no way in the cycle after a free is replayed instead of parked. The count of entries held by hints includes the hint in C3.
2. **Filter forwarding.** An operation in C3 whose set equals the set that the operation in C4 writes, or that was written in the cycle before, takes that way's entry and the set's replacement state from the forwarded write. The newest write wins. One write-history register serves this.
3. **Write port.** A filter write in C4 holds the port of its set half for that cycle, so no operation of that half issues then. An operation of the other half, or one that uses no filter port, may issue. Grant acks and expiries use no filter port. Every other operation, the other acks and diagnostic accesses included, is held by this rule. This is why lookups that write run at one per two cycles, and clean lookups at one per cycle.
4. **Payload port.** Every operation makes at most one payload access, in C4: a write at the entry it allocates, or a read at the entry it acts on, whose data completes its egress message or result one cycle later. The owner's core number is also held in the tracker flops, so the claim decision in C3 needs no payload read. The last ack of an eviction round sends the eviction's LLC result from the payload read a cycle after its C4, so in the cycle after an invalidation ack of an eviction round issues, IS issues no lookup other than a hint.
5. **Park and replay.** An operation that must wait (its line has an entry, or it needs an entry or a way and none is free) is parked. It keeps its buffer slot, returns no credit, makes no result and writes nothing. It is reissued once the entry it waits on is freed, or, when it waited for a free entry or way, once any entry is freed. A woken lookup can issue from the second cycle after the DC that freed its entry. A replayed operation is reissued from its buffer in order. A hint that would park or replay is dropped and counted.
6. **Room at issue.** IS issues a lookup only when the LLC result queue, the response queue and the grant and release queue each have room for one message from it, one from every operation in flight, and one for every completion that a round has reserved. Internal operations issue ahead of lookups and wait only for room in the grant and release queue, for one message from them and one from every operation in flight. IS judges this room in the cycle before issue, from the free places of that cycle, and keeps two places for the operations of that cycle and the next beside one for each operation in flight and each reserved completion (for an internal operation, in the grant and release queue alone).

Operations
==========

This section gives the action of each lookup in C3 when its line has no tracker entry. The next section covers lookups that find one. ``R`` is the requesting core (for a snoop, the agent that sent it), and "others" are the sharers other than ``R``.

.. list-table::
   :header-rows: 1

   * - Lookup
     - Filter state
     - Filter write
     - Tracker
     - LLC result
     - Mesh messages
   * - read
     - hit, ``R`` a sharer
     - none (clean)
     - none
     - C4
     - none
   * - read
     - hit, ``R`` not a sharer
     - add ``R``, clear owned
     - none
     - C4, with the previous owner
     - none
   * - read
     - miss
     - new entry, sharer ``R``
     - victim round if a victim is taken
     - C4
     - invalidations of the victim
   * - store miss
     - hit, ``R`` owns the line
     - none (clean)
     - none
     - C4
     - response at C4
   * - store miss
     - hit, no others
     - owned by ``R``
     - none
     - C4
     - response at C4
   * - store miss
     - hit, others
     - owned by ``R``
     - store round
     - C4, invalidating
     - invalidations, response at the last ack
   * - store miss
     - miss
     - new entry owned by ``R``
     - victim round if a victim is taken
     - C4
     - response at C4, invalidations of the victim
   * - snoop
     - hit
     - all-zero word
     - snoop round
     - C4, invalidating
     - invalidations, response at the last ack
   * - snoop
     - miss
     - none (clean)
     - none
     - C4
     - response at C4
   * - hint from ``C``
     - hit, ``C`` owns the line
     - none
     - none
     - none
     - none (dropped)
   * - hint from ``C``
     - hit, no others
     - owned by ``C``, pregrant
     - hint entry, granted
     - none
     - grant at C4
   * - hint from ``C``
     - hit, others
     - none until the last ack
     - hint entry, counting
     - none
     - invalidations
   * - hint from ``C``
     - miss
     - new entry owned by ``C``, pregrant
     - hint entry, granted, and a victim round if a victim is taken
     - none
     - grant at C4, invalidations of the victim
   * - LLC query
     - any
     - none (clean)
     - none
     - C4
     - none
   * - LLC eviction
     - hit
     - all-zero word
     - eviction round
     - at the last ack
     - invalidations
   * - LLC eviction
     - miss
     - none (clean)
     - none
     - C4
     - none
   * - LLC drop of core ``X``
     - hit, ``X`` a sharer
     - remove ``X`` (all-zero word if none is left), clear owned if ``X`` owned it
     - none
     - C4
     - none
   * - LLC drop of core ``X``
     - otherwise
     - none (clean)
     - none
     - C4
     - none

A round needs a free tracker entry. A lookup that needs one when none is free is parked. A hint needs an entry for itself and, when it takes a victim, a second one for the victim's round; if it cannot have both, or if ``CTRL.HINT_EN`` is clear, or if hints already hold ``TRACKER_ENTRIES - 4`` entries, it is dropped and counted in ``HINT_DROPS``, and it changes nothing. The four entries that hints can't take serve the demand rounds (store, snoop, eviction and victim). A mesh response goes to ``R`` with ``R``'s transaction ID. A store miss and a snoop each get exactly one response, and every mesh request, snoop and LLC request gets exactly one LLC result.

The LLC result of a store miss that starts a round is sent at C4 with its invalidating bit set, so that the LLC can start the data transfer. The core must not use the line until it also has the response, which is sent only after the last ack. An LLC eviction's single result is sent only after the last ack, so the LLC must not reuse the line's storage before it. The room for these completions is reserved when the round starts (rule 6).

Tracker and protocol
====================

Every round of invalidation holds a tracker entry. The entry counts the acks and makes later operations on its line wait. An entry holds, in flops: valid, the kind (hint, store, snoop, eviction, victim), the phase (counting, granted, releasing, closing), a cancelled bit, a grant-acknowledged bit, the line, the filter way, the owner's core number, the count of acks still due and the timer. Its payload row holds the hint's transaction ID (bits 7:0), the requester's core (12:8) and the requester's transaction ID (20:13), and bits 27:21 are zero.

The ways that valid entries hold in a set are excluded from the choice of a free way or a victim, so a line with an active entry is never evicted. The tracker match in C2 compares the set index of every entry with the lookup's set to find them, alongside the compare of the full line.

Invalidations and acks
----------------------

A round sends one invalidation to each of its targets and sets its count of acks due to their number. Invalidations leave one per cycle, as egress credit allows, in increasing core order within a round. The order between rounds is free. An invalidation carries the entry's index as its transaction ID, and the core's ack returns it. A core must ack an invalidation or a release without waiting for its own misses, and acks have their own ingress class and credits and are never blocked, so every round completes.

Every ack is an internal operation. An invalidation ack decrements the count of its entry. The last one completes the round:

.. list-table::
   :header-rows: 1

   * - Kind
     - Action at the last ack
   * - hint, not cancelled
     - the filter entry at the held way becomes owned by ``C`` with pregrant set and ``C`` as its only sharer; the grant is sent; the phase becomes granted and the timer starts
   * - hint, cancelled
     - the entry is freed; no grant is sent, and the filter entry is left as it was
   * - store
     - the response is sent to the requester; the entry is freed
   * - snoop
     - the response is sent to the snooping agent; the entry is freed
   * - eviction
     - the LLC result is sent; the entry is freed
   * - victim
     - the entry is freed

Grants, claims and releases
---------------------------

A grant goes to ``C`` and carries the entry's index and the hint's transaction ID. ``C`` must acknowledge it with a grant ack on the ack class. A hint reads ``CTRL.HINT_EN`` in its DC. The timer is loaded from ``TIMEOUT`` in the DC that grants (a value of 0 acts as 1) and counts down every cycle while the entry is granted. When nothing waits for credit or an issue slot, the release of an unclaimed grant leaves the west pins ``TIMEOUT`` + 4 cycles after the grant.

``C``'s store miss to the line while the entry is granted claims the grant. Its LLC result (with the claimed bit set) and its response are sent at C4, and the filter entry stays owned by ``C`` with pregrant cleared. The entry is freed if the grant ack has already arrived, and otherwise it waits in the closing phase for the grant ack. A grant ack in the closing phase frees the entry. Holding the entry until the grant ack arrives keeps an invalidation of a later round from overtaking the grant on the mesh, since grants and invalidations travel in different classes.

Any other lookup of the line while the entry is granted (a read, a snoop, another core's store miss, an LLC query, eviction or drop) releases the grant. The entry sends a release to ``C`` and moves to the releasing phase, and the lookup parks. A timer that reaches zero issues an expiry, an internal operation that releases the grant in the same way if the entry is still granted, and does nothing otherwise. The release ack, an internal operation, rewrites the filter entry with ``C`` as its only sharer and owned and pregrant cleared, and frees the entry, or moves it to closing if the grant ack is still due. Grants and releases share one egress class and leave in order, so a release never overtakes its grant.

From release 1.1, ``EXPIRIES`` counts the grants that their timer released. An expiry that finds its entry still granted sends the release and is counted, in the same cycle in which ``RELEASES`` counts that release. An expiry that finds the entry claimed, releasing or closing does nothing and is not counted. ``RELEASES`` counts every release sent, whether a lookup or an expiry caused it.

From release 1.2.1, ``STATUS.EXPIRIES_SAT`` shows that ``EXPIRIES`` has saturated, and ``ID`` carries the release's own value. The flag is taken from the counter's next value, which is what a read of ``EXPIRIES`` returns, so it clears in the data phase of a clearing write and sets in the cycle in which the last expiry counts, a cycle before the counter's flops show either change.

A lookup of the line while a hint entry is counting acks cancels the pre-grant. The entry finishes counting and is freed with no grant, and the lookup parks until then. A hint for a line that has an entry is dropped. A lookup that finds an entry in any other phase parks.

An entry is freed only by a claim, a release ack, a grant ack in the closing phase, or the last ack of a cancelled or demand round. A store miss that finds no entry makes its requester the owner at its own C4 write, so a hint that arrives after its own store miss finds its core the owner and is dropped.

An ack that names an entry that is not waiting for it (not valid, or in another phase) is consumed and has no effect.

A response can be overtaken on the mesh by an invalidation of a later round, because the two travel in different classes. So a core that receives an invalidation for a line while its own store miss to that line is outstanding must ack it at once and, when the response arrives, discard it and send the store miss again. The protocol model found this case, and it holds for the cores, not for this block.

Model checking
--------------

The protocol and the pipeline are model-checked in Murphi before and beside the RTL (``make model``, outside CI). The protocol model holds the messages between the block, two cores, a snooping agent and the LLC, with one or two lines and two tracker entries. The pipeline model holds stages C1 to C4 cycle by cycle with one set of two ways, its replacement ages, two tracker entries and the payload rows, with only the stalls, bypasses and replays of rules 1 to 6. Both check ownership, data versions, order and deadlock. The models found five cases that the earlier rules missed, and the specification above carries their fixes: the core's rule for a response overtaken by an invalidation, and in rule 1 the lines of internal operations, the ways of new entries and the replay after a free, and in rule 6 the room counted for internal operations. Each is a testbench case. The models' sizes, what they leave out and their last results are in the models' own document, "Murphi models".

Flow control
============

The west ingress uses one credit per class: request, snoop, hint and ack, returned on ``mesh_in_credit[0]`` to ``[3]``. A request or snoop credit returns when its buffer slot is freed, which happens when its lookup leaves C4 without being parked or replayed. A hint credit returns when the hint leaves the hint queue for IS. An ack credit returns when the ack leaves the ack buffer for IS. The mesh stop must never send a flit of a class for which it has no credit.

The west egress has three credit classes: invalidations, grants and releases, and responses, returned on ``mesh_out_credit[0]`` to ``[2]``. The block's counters start at 4 for each class after ``rst_n``, which is the depth of the mesh stop's buffers. One egress flit leaves per cycle. The classes with a message and a credit take turns in a fixed rotation (invalidation, grant and release, response).

The east side uses valid and ready in both directions. A transfer takes place in a cycle in which valid and ready are both high at the pins. ``llc_req_ready`` comes from a register and is high while the request buffer can take a request in that cycle. A request is registered at the pins before it is presented to IS, and a parked LLC request keeps its slot. ``llc_res_ready`` selects whether the east output register loads the next result, because a transfer takes place in the cycle in which valid and ready are both high. The LLC result queue holds 8 results, the response queue 8 responses and the grant and release queue 8 messages.

Memory BIST and scan
====================

Every macro sits in its own wrapper (``rfo_sram_sp`` or ``rfo_sram_1r1w``) together with a
BIST collar. One controller (``rfo_mbist_ctrl``) beside the register block steps through the
march and broadcasts each operation on a 16-bit bus. Each collar registers the bus next to its
macro, expands the data background locally, drives the macro while ``bist_mode`` is high,
compares the read data with the expected word and keeps a sticky fail bit. In functional mode
the collar multiplexer passes the functional enable, address and data, and the read data goes
straight from the macro pins to the functional logic. A functional write reaches a macro only
while ``test_mode`` is low.

Macros and groups
-----------------

The macros are tested in two groups, one after the other, group 0 first. Only the macros of the
active group are enabled. All macros of a group run in lock
step over 256 rows, and a 64-row macro ignores the rows from 64 upward. A group never holds
more 256x64 macros than one lookup reads.

=======  =====================  ==============================  =====
index    macro                  use                             group
=======  =====================  ==============================  =====
0 to 7   ``fakeram_256x64``     filter ways 0 to 7, set half 0  0
8 to 15  ``fakeram_256x64``     filter ways 0 to 7, set half 1  1
16       ``fakeram7_256x32``    replacement state, set half 0   0
17       ``fakeram7_256x32``    replacement state, set half 1   1
18       ``fakeregfile_64x64``  hint queue                      1
19       ``fakeram7_64x28``     tracker payload                 0
=======  =====================  ==============================  =====

The index is the bit position of the macro in ``BIST_RESULT``.

March
-----

Each group first runs March C- on the solid background (all zeros, written as 0 and read as 0,
or inverted to all ones):

    up(w0); up(r0, w1); up(r1, w0); down(r0, w1); down(r1, w0); up(r0)

It then runs one element for each of six further backgrounds D, in ascending address order:

    up(wD, rD, w~D, r~D, wD, rD)

In background k (1 to 6), bit i of a word is bit k-1 of i. For a 64-bit word the backgrounds
are 0xAAAAAAAAAAAAAAAA, 0xCCCCCCCCCCCCCCCC, 0xF0F0F0F0F0F0F0F0, 0xFF00FF00FF00FF00,
0xFFFF0000FFFF0000 and 0xFFFFFFFF00000000. Narrower macros use the low bits. Every pair of bits
in a word is written with opposite values in at least one background.

March C- detects stuck-at faults, transition faults, address decoder faults and coupling
faults between words. The background elements detect coupling faults between bits of one word.
Each element writes D again after ~D, so every bit falls from 1 to 0 while the other bits of
the word hold both values, and the read that follows sees a victim bit that the falling bit
pulled low. A four-operation element (wD, rD, w~D, r~D) misses some of these faults, for
example one in which bit 6 falls and pulls bit 7 low.

Cycle count
-----------

A group takes 10 x 256 + 6 x 6 x 256 = 11,776 operations, and both groups 23,552, one
operation per cycle. ``bist_done`` rises 23,556 cycles after the clock edge that samples
``bist_start`` high, counted up to and including the edge that sets ``bist_done``. The extra
four cycles carry the last operation through the collar register, the macro read, the compare
and the result register. The count is within the specification's limit of 30,000 cycles, with
6,444 cycles to spare. ``BIST_CYCLES`` reads the same count.

Running BIST
------------

1. Hold ``rst_n`` high, ``test_mode`` low and ``bist_mode`` high.
2. Raise ``bist_start``. The controller starts on the rising edge of ``bist_start`` while
   ``bist_mode`` is high, and a new rising edge restarts the run from the beginning.
3. Wait for ``bist_done``. ``bist_fail`` is valid with it. Both hold until the next start or
   ``rst_n``.
4. Read ``STATUS``, ``BIST_RESULT`` and ``BIST_CYCLES`` over AHB if you need the failing macros.
5. Lower ``bist_mode``, then assert ``rst_n`` before functional use. It clears the results,
   and the initialisation sweep then writes every row of the filter and replacement macros.
   While ``bist_mode`` is high the collars keep the sweep's writes from the macros, which then
   hold the march's last pattern.

Keep ``bist_mode`` high for the whole run. The controller does not watch it after the start, so
a run in which it falls gives no valid result.

At the start the controller sends a clear, which empties the sticky fail bit of every collar.
``rst_n`` clears them as well.

BIST bus
--------

The controller drives the bus and the two group enables (``bist_run[1:0]``) from registers.
Each collar registers them for one cycle beside its macro, and only the collars of the
active group enable their macro.

=====  =======  ======================================================
bits   name     meaning
=====  =======  ======================================================
0      ce       an operation in this cycle
1      we       write (1) or read (0)
9:2    addr     row, ignored by a 64-row macro when bits 9:8 are not 0
12:10  pattern  0 solid, 1 to 6 the backgrounds above
13     invert   complement the background
14     check    compare the data of this read
15     clear    clear every sticky fail bit
=====  =======  ======================================================

A collar compares the read data in the cycle after the macro has read it, against the expected
word that it pipelined alongside.

Fault planting in simulation
----------------------------

The simulation models in ``models/`` take up to six faults per run from plusargs, each in the
macros whose instance path matches a given part of the path. The syntax is at the top of each
model. For example, ``+bist_fault_0=cf_bits:g_filter[2].u_sram:10:6:7`` makes a falling write
of bit 6 of word 10 pull bit 7 of that word to 0 in the matching macro. The kinds are ``sa0``,
``sa1``, ``tf_up``, ``tf_down``, ``cf_words`` and ``cf_bits``. Without these plusargs the models
are fault-free. A suffix ``@<edges>`` makes a fault act only after that many rising edges of the
macro's clock from the start of simulation, so a fault can appear while one group marches and
show which macros march in it. A model's read data holds its last value until the next read.


Scan
----

Every flop is a scan flop, collar flops included. The eight chains are stitched by location after placement, from ``scan_in[i]`` to ``scan_out[i]`` on the south edge, and their lengths lie within 5% of each other. ASAP7's scan flop has only an inverted output, so the chains invert, and the stitching records the inversions of each chain. The clock gates' test enable is ``scan_en``. ``test_mode`` holds the functional write enables of every macro low, so scan capture never writes a macro.

Floorplan
=========

The outline is 1.5 times as wide (west to east) as it is tall, and it is fixed at RTL freeze from the cell area at 54% utilisation. The first estimate was 7,000 um2 of cells (50,000 cells) and 12,260 um2 of macros, so (7,000 + 12,260) / 0.54 = 35,670 um2, about 231 by 154 um. The trial floorplan used an outline computed the same way from the first synthesis.

The RTL is frozen, and the outline with it. Run cts_r01 measured 10,942 um2 of cells (taps included) after scan, the clock tree and timing repair, on RTL c6bab37. With the 12,260 um2 of macros at 54% utilisation the core must hold 42,967 um2. With one row (0.27 um) between core and die, a width 1.5 times the height, and both snapped to the row and site grid, the outline is:

.. list-table::
   :header-rows: 1

   * - Width (west to east)
     - Height
     - Die area
     - Core area
   * - 254.556 um
     - 169.830 um
     - 43,231 um2
     - 43,002 um2

Later RTL changes need a reason from a report, a review or a failing test, and keep this outline.

Two macro rows sit flush with the north and south edges, 42 um tall, with the logic band between them. Each way's two set halves form a facing pair that shares a channel of about 10 um. A fakeram's pins all lie on one vertical edge, with the read data at the bottom, so the north pairs are placed MY and R0 and the south pairs R180 and MX. The pins then face the channel and the read data faces the band. The per-way decode and compare logic sits at the mouth of its channel.

.. list-table::
   :header-rows: 1

   * - Row
     - West to east
   * - north
     - hint queue (R0), way 0, way 1, channel of 6 um, replacement 0 (R0), way 2, way 3
   * - south
     - tracker payload (MX), way 4, way 5, gap for the south pins, replacement 1 (MX), way 6, way 7

The north row is about 197 um wide and the south row about 210 um, so at 231 um the west and east strips beside the south row are about 10 um each, and the west and east pins lie within the band's height. In the band, ingress, issue and the tracker lie west, resolve in the middle and the LLC interface east. The registers and BIST controller lie above the south gap, and invalidation control and egress lie south-west. The clock enters at the middle of the south edge.

Every macro's signal pins lie on M4 tracks. Rows have a pitch of 0.27 um and M4 tracks one of 0.048 um, so the two line up only every 2.16 um, and a macro steps away from its edge by whole rows (at most eight) until a track runs through each of its pins.

Clock tree
----------

The tree is an H-tree of BUFx12 buffers with BUFx8 leaves, built by OpenROAD's tree builder over the registers and the 24 tracker clock gates, with its wires estimated on M5 and routed on M4 to M7. Each macro clock pin loads 25 fF, as much as fifty flops, so the macros are taken off the clock net before the tree is built and then get a BUFx16f each, beside the pin, driven from the net that feeds the nearest leaf buffer. The macros are then clocked at about the registers' latency, which keeps the 50 ps hold time at their inputs to a few buffers.

At the slow and at the fast corner, each timed alone with extracted parasitics, the clock must reach every port register and every macro clock pin within 30 ps of the mean arrival over all registers. A port register is one whose D input is reached from an input port, or whose output reaches an output port, through combinational cells and no other register, and the chain ends that drive ``scan_out`` count among them. A pin's arrival is the midpoint of its early and late rising arrival. The clock tree stage moves a port register that arrives more than 20 ps from the mean onto the nearest leaf whose registers arrive within 8 ps of it.

The power grid has followpins on M1 and M2, straps on M5 and M6 (M5 straps over each macro reach its M4 rails), straps on M7, and a mesh on M8 and M9 with the block's supply pins on M9. Signals route on M1 to M7. Static IR drop is analysed with 2.0 mW for each 256x64 macro and 0.8 mW for each smaller one, estimates, and must stay within 2.5% per rail.

Budgets
=======

At the slow corner (SS, 0.63 V, 100 C) the period of 1,250 ps less 30 ps of uncertainty leaves 1,220 ps. The macros have only a typical timing view, derated by 10%, so their 218 ps access becomes 240 ps. These figures are estimates that rest on the abstract SRAM models.

.. list-table::
   :header-rows: 1

   * - Path
     - Budget
   * - west pin to IN register
     - about 410 ps after 810 ps of external delay, so the register lies within 10 um of its pin
   * - IS to the farthest macro pins
     - arbitration, 240 um of wire, the collar multiplexer and 55 ps of setup, about 520 ps
   * - LLC request to the farthest macro pins
     - 430 um of wire from the east request buffer, about 670 ps
   * - macro to RD register
     - 240 ps access, 30 ps of wire, half multiplexer and a 64-bit syndrome, about 520 ps
   * - tracker match
     - 40 compares of 36 bits with their fanout and the C3 compare, about 450 ps
   * - DC
     - correction, compare, hit select, action and 120 um of wire, about 700 ps

Every west, east and AHB output comes straight from a register, and every west input is registered before any logic, because the port budgets (810 ps, 500 ps and 560 ps of external delay out of 1,250 ps) leave little more than a wire and a buffer. On the east and south edges, ``llc_req_valid``, ``llc_res_ready`` and the AHB address phase and write data pass through logic before their first register.

Verification
============

Sustained workload
------------------

The testbench's workload run (``+test=workload``) measures the throughput that the pipeline rules allow, and its log gives each figure on a ``FIGURE`` line that you can compare with the table below. After the latency check it fills 48 lines with cores 0 and 1 as sharers, across both set halves, and then runs four phases in turn. Each phase issues its traffic for 800 cycles and is counted over its steady middle, from its cycle 100 to its cycle 700, which leaves out the start and the drain. The block drains between phases, and the reference model checks every output of every phase, each grant, claim, release and expiry included. A grant is counted in the cycle in which it is at the west output pins, and a result in the cycle in which it transfers at the east pins.

.. list-table::
   :header-rows: 1
   :widths: 16 38 16 30

   * - Phase
     - Traffic
     - Figure
     - Counted, per cycle of the window
   * - clean lookups
     - reads from cores 0 and 1 and LLC queries, all to the 48 lines, so that no lookup changes the filter
     - ``clean_lookups_per_cycle``, at least 1.0
     - LLC results
   * - writing lookups
     - reads from cores 2 to 23 that add a sharer and LLC drops that remove one, all to the 48 lines
     - ``writing_lookups_per_cycle``, at least 0.5
     - LLC results
   * - hints that write the filter
     - hints from the 24 cores, each to a fresh line that no other core holds (a third of them held by the hinting core, the rest misses that take an invalid way), each followed by its core's grant ack and the store miss that claims the grant
     - ``hint_phase_ops_per_cycle``, at least 0.5
     - grants plus LLC results with the claimed bit set
   * - hints with rounds and expiries
     - hints to 12 lines that other cores hold, so that each runs an invalidation round and is granted at its last ack, with ``TIMEOUT`` at 64; two grants in three are claimed and the third is left to expire, and a read that adds a sharer to one of the 48 lines is offered every third cycle and an LLC drop every sixth
     - ``hints_per_cycle``, no bound
     - grants

In the third phase every counted operation writes the filter once. A hint that is granted in its own pass writes the entry with its core as owner, and the claim writes it again with pregrant cleared. The grant ack between them writes nothing, but a hint, its grant ack and its claim still take three issue slots and three ingress flits, so the phase cannot exceed two operations in three cycles (0.67). The phase keeps at most 14 hints that have not yet been claimed, well below the entries that hints may hold, so that no hint is dropped. The run fails if a hint of the phase is not granted or if the figure is below 0.5, the required rate of one lookup or hint per two cycles when each writes the filter.

The fourth phase has no bound. A hint that runs a round writes the filter only at its last ack, and its invalidation acks, grant ack and release ack are internal operations that take issue slots and egress flits of their own. No other lookup touches the phase's lines, so every release in it is sent by a timer, and the run fails if the releases do not equal the grants that were not claimed. From release 1.1 the bench also holds ``EXPIRIES`` to that count.

Acks that name no entry
-----------------------

From release 1.1.2 the testbench's ``stray_acks`` test (run with ``basic`` and ``expiries``) holds an entry waiting for an ack in each of seven states: a store, snoop, eviction or hint round, a grant before and after its claim, and a release. Ten cycles after the wait starts, acks of all four opcodes arrive with an ID that names no entry (e + 64, e + 128, e + 192, 255 or e + 32 for the waiting entry e), and the real ack follows 60 cycles after the start. No output may leave before the real ack, and the entry must complete as many cycles after it as in a round without stray acks.
