The rtl check of run eco_r09 (trace_r03)
========================================

Run eco_r09 (``make eco_signoff`` on release 1.0's clean-checkout build,
commit 7a71e5d) failed the sign-off's rtl check: 464 of 8,244 registers
differed from the RTL, with 8 registers of the RTL and 24 of the netlist
unpaired, all in ``u_issue`` and ``u_filter``, which the patch does not
touch. The same check passed on the databases of runs eco_r10, eco_r12 and
signoff_r08. This run looks for the cause.

The failing run's output is gone
---------------------------------

Run eco_r09 ran in the clean checkout of run signoff_r06, and that checkout
no longer exists. No copy of its rtl folder, its ``points.txt``, its
``report.json`` or its log is left in the build area: the scratch folders
hold the rtl check of eco_r10's database (SHA-256 ``a3d96dbd...``, passed),
that of eco_r12's (``d9c6a18a...``, passed), and the whole runs of the
clean checkout of signoff_r08, all of which passed. The failure can
therefore not be traced from its own reports. What is known of it is what
runs/eco_r04_r10_changed_net_route.rst and
runs/eco_r11_route_rounds.rst record: 8,244 registers were compared, not
the 8,421 of every passing run, and the check's folder held a second,
optimised reading of the RTL that merges registers, whose results were
the ones reported.

What changed between eco_r09 and eco_r10
----------------------------------------

``git log 7a71e5d..dbfe217`` holds two commits. Only one file that a build
reads changed, ``eco/place_patch.tcl``, which clocks each new flop from
the leaf of the start flop that launches its shortest path and repairs hold
at the new flops' inputs (4 buffers on scan links). The other changes are
the CI's package list, the README and two pictures. The RTL, both patches
(``eco/rtl.patch``, ``eco/tb.patch``), ``design_eco.json`` and the ECO's
sign-off configuration are unchanged from eco_r09 to signoff_r08, and the
installed ``signoff`` command (1.6d) predates all of these runs. Nothing
committed between the runs can turn 8,421 RTL registers into 8,244.

The check run again on eco_r09's netlist
----------------------------------------

Run eco_r09's final database is gone with its checkout, but its record
says that its placed and routed databases were byte for byte those of runs
eco_r07 and eco_r08. A scratch folder of those runs still holds a routed
database with the same figures (122 new cells, 248 released start nets,
427 nets routed with no marker in 830 s, no hold buffer), SHA-256
``dfe16efa608bbd3111a4d8ad3e1380e0a91cc7b1517acbb1fc631a8d4037b979``. Its
netlist differs from a final database's only by fill cells. In this
worktree, with ``make eco_sources`` (the patched copies, identical to the
clean checkout's) and that database linked as
``build/eco/final/kilgore_rfo.odb``::

   signoff run signoff/kilgore_rfo_eco.toml -j 3 --only rtl --out <scratch>/rtl_r09

::

   PASS  rtl          7 of 7 items passed, 602 s
     pass registers: 8382 of 8421 registers' next states proved equal to the RTL
     pass clocks: 8217 of 8217 registers' clocks and edges proved equal to the RTL
     pass resets: 8217 of 8217 registers' resets and sets proved equal to the RTL
     pass macros: 1442 of 1467 macro inputs proved equal to the RTL
     pass random: 0 differences from the RTL in 64 random runs of 20000 cycles

Its ``points.txt`` (65 lines, the 64 write-data pins of the filter macros
left to the random runs) is identical to that of run signoff_r08.

.. list-table:: The rtl check on the ECO's databases
   :header-rows: 1

   * - run and database
     - how the check ran
     - RTL registers
     - registers that differ
     - verdict
   * - eco_r09, final
     - whole ``make eco_signoff``, 6 sign-off jobs
     - 8,244
     - 464
     - FAIL
   * - eco_r09, routed (this run)
     - ``--only rtl``, 3 cores
     - 8,421
     - 0 (8,382 proved, the rest by random runs)
     - PASS
   * - eco_r10, final (run eco_r11)
     - ``--only rtl``
     - 8,421
     - 0
     - PASS
   * - eco_r12, final
     - ``--only rtl``
     - 8,421
     - 0
     - PASS
   * - signoff_r08, final
     - whole ``make signoff``
     - 8,421
     - 0
     - PASS

Cause
-----

The failure does not come from the ECO's netlist, its RTL or any committed
change: the same netlist passes with the same figures as every later run.
It belongs to that run of the check alone, which compared against a
second, register-merging reading of the RTL instead of the first. Why the
first reading did not stand in that run is not known, and with the folder
gone it cannot now be found. The machine's kernel log holds one
out-of-memory kill since the machine started, of a 31 GB openroad process
during the clean-checkout build that run eco_r11 records, after run
eco_r09, so the kernel did not stop the first reading for lack of memory.

The explanation in the record of runs eco_r04 to eco_r10, that the
registers of ``u_issue`` and ``u_filter`` stay unpaired because release 1.0's
synthesis differs from the resynthesised RTL's, does not hold: this run
compares release 1.0's synthesis outside the patch with the RTL and pairs
every register.

What it means
-------------

A failure of the rtl check whose register count differs from the RTL's
usual 8,421 points at the check's reading, not the design. Run the check
again alone (``--only rtl`` with its own ``--out``) before you change RTL or
netlist for it, and keep the check's folder of a failing run until it is
explained, since its ``points.txt`` and the readings beside it are the
only trace.

What was not checked
--------------------

The check ran on eco_r09's routed database, not on its final one, which
is gone. That the routed database is eco_r09's rests on its record and on
the matching figures, not on a recorded checksum. The check was not run
again under the conditions of eco_r09, a whole sign-off with six jobs. The sign-off command's
own code was not read, so which condition makes it use the second reading
is not known.
