=============
Design review
=============

The plan was reviewed before design work by reading it against the requirements and working concrete cases through it. A second reading added six cases (S1 to S6), and the Murphi models found five more (M1 to M5). The plan for the releases after 1.1 was read the same way against the requirements and the locked limits and gave five more: P1 and P2 for release 1.1.1, which adds the hint phases to the sustained workload, P3 for release 1.2.1's saturation flag, and P4 and P5 for release 1.2's spare gates. The table gives each failing case, its severity, the fix now in the specification, and the test or run that covers it. Bench runs are named by their ``+test`` argument, and the models are those that ``make model`` runs.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A competing read of a pre-granted line reached its result before the owner's release ack could return, because nothing let it wait.
     - serious
     - Rule 5: the lookup parks, keeps its buffer slot, makes no result and is reissued when the entry is freed.
     - pipeline model; bench ``races`` (each kind of lookup to a granted line)
   * - R2
     - A core re-read a line between the first and last ack of a hint round, was added to the filter, and the grant then left it with a live copy.
     - serious
     - A lookup during ack counting cancels the pre-grant; the entry is freed with no grant and the lookup waits.
     - protocol model; bench ``races`` (competitors while a hint counts acks)
   * - R3
     - Hints and claims at one per cycle put a read and a write on the single-port payload macro in one cycle and lost an owner.
     - serious
     - Rule 4: one payload access per operation, in C4; the owner is also held in flops.
     - pipeline model; bench ``hints`` (hints interleaved with claims)
   * - R4
     - A claim and a timer expiry of one entry in one cycle released a claimed grant and reused the entry early.
     - serious
     - Last ack, expiry and release ack are internal operations through IS; an entry is freed only by a claim, a release ack, a grant ack in closing or a last ack.
     - both models; bench ``races`` (expiry against claim, store miss crossing its release)
   * - R5
     - With every entry held by hints, a miss in a full set overwrote a victim with sharers and nothing counted their acks.
     - serious
     - Every round holds an entry; hints can't take the last four; a lookup that needs an entry and finds none parks.
     - bench ``capacity`` (victim with sharers while hints hold their entries)
   * - R6
     - Four backgrounds missed coupling inside a word, and seven broke the cycle limit.
     - serious
     - March C- on the solid background and a 6N element on each of six backgrounds, 23,552 cycles for both groups.
     - bench ``bist`` and ``bist_faults``; the goal on ``bench_bist_cycles``
   * - R7
     - The filter was never initialised after reset, BIST or scan, so random entries read as live.
     - serious
     - An initialisation sweep writes the all-zero codeword to every row in 512 cycles, with the ports closed until it ends.
     - bench ``reset``; sign-off's gate-level simulation (gatesim) runs all twelve bench runs on the synthesised and the final netlist from three random starts and from all ones, in which every flop and every word of the macro models' arrays starts at that value, and all 96 pass (runs signoff_r02, signoff_r03, signoff_r05 and signoff_r06; in run signoff_r06 with the BIST fault run's late faults of group 1)
   * - R8
     - A clean hit that updated replacement state wrote a single-port macro while another lookup read it.
     - minor
     - Replacement state is written only with a filter write.
     - pipeline model
   * - R9
     - A hint was overtaken by its own store miss and later allocated an entry for a line its core owned.
     - minor
     - A store miss with no entry makes its requester the owner, so the late hint is dropped.
     - bench ``hints`` (hint then its own store miss)
   * - R10
     - With ``llc_res_ready`` low, lookups kept issuing and the result queue overflowed.
     - minor
     - Rule 6, room at issue, counting operations in flight and reserved completions.
     - bench ``flow`` (``llc_res_ready`` low, egress classes starved)
   * - R11
     - A hint to a line with no other sharer waited for an ack that never came.
     - minor
     - The grant goes out in the hint's own C4.
     - bench ``hints`` (hint to an unshared line)
   * - R12
     - Egress credit counts went out of step after ``rst_n`` alone.
     - minor
     - ``rst_n`` resets the whole slice, the stop's port and the LLC interface included.
     - bench ``reset``
   * - R13
     - The issue-stage wire to the farthest macro was understated.
     - minor
     - Budgets use 240 um from issue and 430 um from the LLC skid buffer.
     - placed timing at the slow corner
   * - R14
     - The outline arithmetic was off, and the macro rows set a minimum width.
     - minor
     - Corrected arithmetic; RTL freeze checks the row width against the 54% outline.
     - the floorplan check in CI; the outline at freeze
   * - R15
     - Replacement macro 0 had no pin channel.
     - minor
     - A 6 um channel on its west side; every small macro's orientation is stated.
     - the floorplan check; global route
   * - S1
     - A store miss to a line evicted one cycle earlier read the tracker before the victim's entry was written and acted on the stale state.
     - serious
     - Rule 1 also registers the victim's line of an entry allocated in C3, and the next operation in C3 replays on a match.
     - pipeline model; bench ``capacity`` (store miss to a line just evicted)
   * - S2
     - A store miss that started a round made its only result before the acks, so the new owner could use the line while old copies remained.
     - serious
     - The response of a store miss or snoop, and the LLC result of an eviction, are sent after the last ack, with room reserved when the round starts.
     - protocol model; bench ``basic`` (operation table) and ``races``
   * - S3
     - An invalidation of a later round overtook a claimed grant on the mesh, so two cores held ownership.
     - serious
     - Cores acknowledge grants on the ack class; the entry is held after a claim or release ack until the grant ack arrives.
     - protocol model; bench ``races`` (grant without egress credit)
   * - S4
     - A miss chose as victim the way of a line whose hint round was still counting, leaving two entries for one line.
     - serious
     - Each entry holds its way; the ways held in the set are excluded from the free way and victim choice; with all eight excluded the lookup parks.
     - pipeline model; bench ``capacity``
   * - S5
     - A hint that missed in a full set needed one entry for its grant and one for its victim's round, and the pipeline allocated only one.
     - serious
     - DC chooses two free entries; a hint that can't have both is dropped.
     - bench ``capacity`` (hint that misses in a full set)
   * - S6
     - The 4N background element missed a coupling fault in which a falling bit forces another bit of the word low.
     - serious
     - Each background element writes and reads D, not D and D again (6N); both groups take 23,552 cycles.
     - bench ``bist_faults``
   * - M1
     - A core's store miss response was overtaken on the mesh by an invalidation of a later round, so the core wrote while another core owned the line.
     - serious
     - A core invalidated while its store miss is outstanding discards the response and sends the store miss again (a rule for the cores).
     - protocol model (a run without the rule must fail); no bench case, since the bench's cores are the block's environment
   * - M2
     - A release ack in C3 freed a line's entry while a read of the line was in C2, and the read then parked on a freed entry that nothing would free again.
     - serious
     - Rule 1 registers the line of every internal operation.
     - pipeline model (a run without the rule must fail); bench ``races`` and ``random``
   * - M3
     - A hint round took a way without a filter write, and a read miss right behind it in the same set chose that way as its victim.
     - serious
     - Rule 1 registers the ways of new entries, and the next operation excludes them.
     - pipeline model (a run without the rule must fail); bench ``capacity``
   * - M4
     - A lookup parked for want of an entry in the cycle after one was freed, and waited for the next free.
     - minor
     - Such a lookup is replayed instead of parked.
     - pipeline model (a run without the rule must fail)
   * - M5
     - An expiry issued while a hint granted at once was in C4, and its release overflowed the grant and release queue.
     - serious
     - Rule 6 counts the operations in flight for internal operations too.
     - pipeline model; bench ``flow``
   * - P1
     - Counting hints and the lookups mixed with them, an even mix of a hint granted at once and claimed (hint, grant ack and claim, three issue slots and two filter writes), a hint that runs a round (four slots, one write) and a hint whose grant expires (four slots, one write) gave 4 writes in 11 cycles, 0.36 per cycle on correct RTL against the bar of 0.5, and filler lookups decided the verdict.
     - serious
     - The bar applies only to a workload phase of hints to lines that no other core holds, each claimed, whose ceiling is about 0.67. Hints with rounds and expiries run in a second phase whose figure has no bound.
     - bench ``workload`` (``hint_phase_ops_per_cycle`` and ``hints_per_cycle``); the locked goal on ``bench_hint_phase_ops_per_cycle``
   * - P2
     - Both sign-off configurations include the locked limits, so the new goal failed in every configuration whose bench did not print the figure, release 1.1's among them.
     - serious
     - The goal stays in the locked limits, and the phases are in tb/, the one bench that every configuration runs (release 1.1's is tb/ with its patch), so every configuration prints the figure.
     - bench ``workload`` in the sign-off runs of both configurations (run bench_r01)
   * - P3
     - A saturation bit compared on the EXPIRIES counter's flops read 0xFFFF for a cycle after a clearing write, while a read of ``EXPIRIES`` in the same transfer already returned 0, and lagged the same way after the last expiry.
     - serious
     - ``EXPIRIES_SAT`` is the AND of the counter's next value, the value that ``EXPIRIES`` returns.
     - release 1.2.1's bench (``+test=basic,expiries``: the bit beside ``EXPIRIES`` around the last expiry, in saturation, in the data phase of a clearing write and after reset; a flop compare fails it); equiv and rtl on release 1.2.1
   * - P4
     - A spare flop with its clock tied low could not shift, which breaks the requirement that every flop is on a chain, and one clocked from a leaf would load the tree where the port registers have 4.4 ps of their window left.
     - serious
     - The spare groups hold no flop; a later fix that needs state is a placement ECO.
     - ``make spares_signoff`` and ``make metal_signoff`` (scan chains and scan shift on both databases)
   * - P5
     - 15 spare gates in each of 100 groups made 1,500 cells, not the 1,200 of the plan.
     - minor
     - About 80 groups of 15 gates and a tie cell on a grid of about 20 um, about 1,280 cells.
     - goal ``cells_added`` of release 1.2 (exactly 1,264: 79 groups of 16 cells)
