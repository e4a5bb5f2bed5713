Run bench_r02: acks whose ID names no entry
=============================================

Release 1.1's ingress unit keeps only bits 5:0 of an ack's transaction ID, in the ack at the head and in the ack buffer, because a tracker index is six bits wide. An ack with an ID of 64 to 255 therefore acted on the entry that its low six bits name, where the specification says that an ack naming no waiting entry is consumed with no effect. A store miss's response could then leave before the invalidated core had acked.

Release 1.1.2 queues such an ack as opcode 3, which the issue stage consumes without an issue slot (eco/acks/rtl.patch), and its bench adds ``+test=stray_acks`` (eco/acks/tb.patch). The test holds an entry waiting in each of seven states (store, snoop, eviction and hint rounds, a grant before and after its claim, and a release), sends the four ack opcodes from core 5 with IDs e + 64, e + 128, e + 192, 255 and e + 32 ten cycles after the wait starts, and the real ack 60 cycles after it: 42 rounds and 140 stray acks. Zero to three store rounds on other lines run first, so that e is 0 to 3.

The release 1.1.2 configuration's design check allows at most 12 bench runs, and a thirteenth run failed it, so the test runs in the same simulation as ``basic`` and ``expiries`` (``+test=basic,expiries,stray_acks``).

Before the change
-----------------

Release 1.1's RTL (build/eco/rtl) with release 1.1.2's bench, run through the sign-off command's bench check from a scratch configuration outside the repository: 12 of 13 runs passed, and the stray-ack run stopped at its first round with a stray ID.

::

    cycle 602: store round, entry 0, stray ID none: completed 8 cycles after the real ack
    ERROR at cycle 784: egress response to 2 txn 1 line 0x000b6023f disagrees with the model
    set 63: response to 2 txn 1 line 0x000b6023f cannot be explained; 1 model states before it:
        entry 1 (uid 10) store counting line 0x000b6023f way 0 owner 2 unseen 000000 acks due 1
    BENCH FAIL

With the rounds run one at a time from a scratch build, IDs e + 64, e + 128 and e + 192 were caught in all seven states on release 1.1's RTL, and 255 and e + 32 had no effect, as the six-bit index predicts. The release state is caught by the bench's own release-window check, the other six by the reference model.

After the change
----------------

``make test-acks-function`` (``signoff run signoff/kilgore_rfo_acks.toml --only lock,design,bench,coverage``) on release 1.1.2's patched RTL and bench:

::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  design       14 of 14 items passed, 20 s
    PASS  bench        15 of 15 items passed, 279 s
    PASS  coverage     6 of 6 items passed, 292 s
    figures: bench_request_to_result_cycles=5 bench_clean_lookups_per_cycle=1 bench_writing_lookups_per_cycle=0.85 bench_hint_phase_ops_per_cycle=0.643 bench_hints_per_cycle=0.148 bench_bist_cycles=23557

Coverage is 99.86% of lines and 99.08% of branches. In every state the completion came the same number of cycles after the real ack as in the round without stray acks (8, 8, 7, 8, 10, 10 and 10 cycles).

.. list-table::
   :header-rows: 1

   * - RTL
     - ``stray_acks`` at 24 entries
     - ``stray_acks`` at 48 entries
   * - release 1.1
     - fails (cycle 784, store round, ID e + 64)
     - fails at the same check
   * - release 1.1.2
     - passes, 42 rounds
     - passes, 42 rounds

The 48-entry runs used a scratch copy of the bench whose only change is the top's ``TRACKER_ENTRIES`` parameter, since the simulator's parameter override reaches only the bench's top module.

Mutants
-------

``signoff run signoff/kilgore_rfo_acks.toml --only mutants`` on release 1.1.2's RTL and bench (486 s on 3 jobs): 26 of 30 caught (bar 85%) and 19 of 20 in control (bar 70%), as for releases 1.0 and 1.1. Three survivors are release 1.0's known ones (the hint queue's prefetch words without their reset, the filter's read-stage words without their reset, and a constant bit of the syndrome's write), and two are new to this draw:

* ``rfo_issue.sv:323``, bit 2 of a constant inverted in the multiplexer of RD's operation field (the tool names ``u_filter.rd_core`` because that flop also holds it after flattening). In a cycle in which nothing issues, RD then holds ``OP_EXPIRY`` instead of ``OP_LOOKUP`` with every other field zero, and the next idle DC selects tracker entry 0 by index. Every reader of the registers that differ is gated by a valid bit that is low in those cycles.
* ``rfo_resolve.sv:331`` (control), ``kind != KIND_HINT`` stuck at 1, so that a hint in DC also raises ``outcome_valid``, with the hint's source. Only the mesh ingress buffers (request and snoop sources) and the LLC interface (LLC source) take outcomes, each for its own source, and a lookup of kind hint always comes from the hint source, so the term is redundant.

Neither can show at a port, so no test was added and the RTL stays as it is. Both were checked by a one-step inductive equivalence of the whole block in yosys's ``sat``, the original against a hand-made copy of each mutation: every flop cut into current and next state, the SRAMs replaced by stubs that compare address and data only when enabled, the clock gates by stubs that pass the clock. Survivor 9 holds with the listed registers masked while their valid bit is low; survivor 91 holds with ``outcome_valid`` masked for the hint source and five invariants that hold from reset (the issue rotation order, the slot kinds, and a hint kind only with the hint source in RD and DC). Both proofs succeeded, and four controls, each dropping one mask or invariant, failed as they should (13 minutes a run). The proof scripts ran in a scratch folder and are not kept in the repository, and their SRAM stubs are abstractions. The sign-off command's own equivalence attempt on these two gives up, so they will show as survivors in every draw that holds them.

Weaknesses
----------

* The reference model accepts a completion any time from three cycles after its ack, so the check that a round completes exactly when its real ack arrives rests on the test's reference round, not on the model.
* The bench records the time of the last ack by ID or by core for stray acks too. The test sends them from core 5, which holds nothing, so it has no effect here.
* Outside this test, ``+test=capacity`` fails at 48 entries because of the bench: its full-tracker case sends hints from cores up to 43, and the five-bit source field turns core 32 into core 0, so the model rejects the grant. The bench runs at 24 entries, where the case passes.
