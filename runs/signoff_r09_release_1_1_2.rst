Run signoff_r09: release 1.1.2's sign-off
==========================================

``signoff run signoff/kilgore_rfo_acks.toml -j 8 --record --out build/signoff/kilgore_rfo_acks`` at commit c2b8bf6, on the final database of run acks_r01 and the views that ``make acks_views`` built from it (committed in eco/acks/views), in 1,931 s:

::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  rebuilt      5 of 5 items passed, 1 s
    PASS  design       14 of 14 items passed, 158 s
    PASS  bench        15 of 15 items passed, 307 s
    PASS  frozen       4 of 4 items passed, 322 s
    PASS  coverage     6 of 6 items passed, 453 s
    PASS  lvs          7 of 7 items passed, 463 s
    PASS  slack        54 of 54 items passed, 743 s
    PASS  power        3 of 3 items passed, 1017 s
    PASS  gatesim      24 of 24 items passed, 1216 s
    PASS  ir           2 of 2 items passed, 1298 s
    PASS  equiv        6 of 6 items passed, 1339 s
    PASS  drc          3 of 3 items passed, 1563 s
    PASS  routing      6 of 6 items passed, 1766 s
    PASS  mutants      2 of 2 items passed, 1843 s
    PASS  rtl          7 of 7 items passed, 1905 s
    PASS  goals        12 of 12 items passed, 0 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS kilgore_rfo_acks: 30 passed; not applicable: antenna, levels, faults, record

The goals: cells moved, resized and removed 0, cells added 3, nets rerouted 24 (bound 60), and the locked bench figures (1.000, 0.850, 0.643, 5 cycles, 23,557 BIST cycles). The own checks on the same database passed: ``make acks_scan_shift`` (8,219 of 8,219 flops on the chains, each chain shifting a pattern and a 0011 flush), ``make acks_four_state`` (4 runs) and ``make acks_check_targets`` (utilisation 53.14%, SLVT 18.17%, chains 1.76% apart, port registers within 25.6 ps at SS and 19.2 ps at FF of the mean arrival, macros within 18.4 and 13.0 ps).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (run signoff_r08)
     - Release 1.1.2
   * - setup slack, SS
     - +0.3 ps
     - +0.3 ps
   * - hold slack, FF
     - +0.6 ps (BIST)
     - +0.6 ps (BIST); +0.9 ps in the shift mode
   * - shift mode, worst setup
     - ``scan_en`` held at 1
     - +3,951.4 ps, ``scan_en`` to a collar flop's scan enable
   * - timed endpoints
     - 53,935
     - 62,178 (the shift mode now times ``scan_en`` and capture)
   * - timing exceptions
     - 9
     - 8
   * - power at TT
     - 101.9 mW (102.9 mW with the hint phases, run power_r01)
     - 102.9 mW
   * - IR drop
     - 2.28% VSS, 1.86% VDD
     - 2.28% VSS, 1.86% VDD

The first full run on this database, before the bench fix of commit c2b8bf6, failed three checks. Its RTL bench stopped 11 of its 12 runs at cycle 519 (``rfo_set_state.svh:724: Null pointer dereferenced``): Verilator's generated code for ``hint_overdue`` evaluated ``i >= 0 & ops[i].deadline >= 0``, a bitwise AND, and so read ``ops[-1]`` when no hint waited. Builds in other output folders had passed with the same sources, and the gate-level runs of the same check passed. The goals that read the bench's figures failed with it, and ``record`` failed because that run did not use ``--record``. Every other check of that run passed, with the same figures as above.

Releases 1.0 and 1.1 were not signed off again in full at this commit. Their timing models, abstracts and tables, rebuilt on this machine, are byte for byte the committed ones, and the slack checks of releases 1.0 and 1.1 with the new shift mode passed 54 of 54 each (``signoff run --only slack``; shift hold +1.1 and +0.8 ps at FF on the capture path from ``llc_req_data[12]``, setup +3.95 ns at SS from ``scan_en``).
