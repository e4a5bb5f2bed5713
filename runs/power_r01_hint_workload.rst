Release 1.1.1: power and IR drop with the hint phases (power_r01)
=================================================================

The workload run gained two hint phases in release 1.1.1 (run bench_r01),
so that the tracker, the hint queue and the tracker payload macro are no
longer idle when the power check takes the workload's activity. This run
measures power and IR drop again on release 1.1's final database (the
database of run signoff_r08, ``d9c6a18a...``), with the patched bench of
commit d0e8eca::

   signoff run signoff/kilgore_rfo_eco.toml -j 4 --only power,ir --out build/signoff/power_r01

It took 568 s for power (the gate-level workload and the extraction) and
923 s for IR, beside the spares' route::

   PASS  power        3 of 3 items passed, 568 s
         note: activity comes from a run without cell delays, so glitch power is left out
   PASS  ir           2 of 2 items passed, 923 s
   figures: power_mw=102.93

scripts/analysis/power.py and ir.py read the run's folder.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff_r08 (release 1.1, lookups only)
     - power_r01 (release 1.1, with the hint phases)
   * - workload
     - 2,733 cycles
     - 4,824 cycles
   * - block power at TT
     - 101.9 mW
     - 102.9 mW
   * - combinational logic
     - 3.37 mW (release 1.0, signoff_r06)
     - 4.34 mW
   * - tracker cells (``u_tracker``)
     - 1.35 mW
     - 1.53 mW
   * - hint queue enable, tracker payload enable
     - never, never
     - 4.8%, 10.5% of the run
   * - macros enabled in an average cycle
     - 7.51 (release 1.0)
     - 6.95
   * - worst IR drop
     - 2.28% ``VSS``, 1.86% ``VDD``
     - 2.28% ``VSS`` (15.98 mV), 1.86% ``VDD`` (13.04 mV)

The hint phases add 1 mW, almost all in the cells: the macros' power is the
models' fixed figure plus the requirements' estimates, whatever their
activity, so it stays at 83.1 mW and the IR drop does not move. The average
number of enabled macros falls because the hint phases read fewer filter
ways per cycle than the lookup phases. What was not measured: the macros'
power from their activity (the abstract models do not give it), glitches,
and any corner but TT.
