Sign-off's netlist checks on the globally routed database
=========================================================

While the next run was being placed, ``signoff run`` was pointed at a copy
of run route_r02's globally routed database (RTL c6bab37, frozen outline)
through a configuration in the build folder that differed from
``signoff/kilgore_rfo.toml`` only in its ``[files]``. It ran the checks that
need no routed wires, with ``-j 4``::

   signoff run build/lead/kilgore_rfo_grt.toml -j 4 --only size,equiv,rtl,structure,crossings,gatesim,placement,macros,grid,sdc,constrained,exceptions,goals

==============  ========  ========  ==============================================
check           result    time      what it said
==============  ========  ========  ==============================================
placement       PASS      33 s      4 of 4
macros          PASS      150 s     19 of 19
grid            PASS      64 s      7 of 7
structure       PASS      63 s      71 constant outputs and 125 unread inputs, all listed
equiv           PASS      119 s     6 of 6, compared with scan_en = 0
crossings       PASS      145 s     4 of 4 (no crossing; the shift mode is not searched)
gatesim         PASS      574 s     24 of 24, every bench run on the synthesised and the layout netlist
size            FAIL      57 s      only the pending row, which no failure stands under any more
rtl             FAIL      1530 s    1,971 of 7,846 registers and 170 of 1,467 macro inputs differ
sdc             ERROR     9 s       extraction found no routed net, as expected here
constrained     ERROR     9 s       the same
exceptions      ERROR     9 s       the same
goals           ERROR     0 s       the bench figures come from the bench check, not run here
==============  ========  ========  ==============================================

The size row was dropped from the pending list, since the check refuses a
row under which nothing fails.

The rtl check matches registers by name, and it found 369 registers of the
RTL and 205 of the netlist without a partner (for example the RTL's
``u_mesh_in.buffer[1].wait_entry[7][4]`` and the netlist's
``u_filter.history_data[29]``). The registers and macro inputs that it calls
different sit behind such registers, which suggests that synthesis merged
or renamed them and the proof lost its matching points. The bench passes on
the same netlist from random starts (gatesim), and the netlist is proved
equal to the synthesised one (equiv), but neither replaces the rtl check.
It stays open in the pending list. The next step is a synthesis that keeps
register names and does not merge equal registers, which changes the
netlist, so it is not part of the frozen run.
