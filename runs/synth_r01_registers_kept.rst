Registers kept one to one with the RTL
======================================

The rtl check of run signoff_probe_r01 could not pair 369 RTL registers
and 205 netlist registers, and found 1,971 registers whose next state
differed. Two synthesis steps caused it, both seen in a full-verbosity copy
of the synthesis log (the flow runs Yosys quietly, so its own log leaves
them out):

* The memory pass widened unpacked arrays. The LLC interface's
  ``request[0..7]`` of 51 bits became ``request[0..1]`` of 204 bits, so the
  netlist flop ``request[1][0..50]`` held RTL word 4 and the check paired it
  with RTL word 1. The same happened to the mesh input buffers and the
  filter's ``dc_difference`` and ``dc_others`` (263 of the 369)::

     Widening base width of memory request in module rfo_llc_if$kilgore_rfo.u_llc_if by factor 4.

* Twin registers were merged under one name, for example
  ``u_resolve.ahead_line`` into ``rs_line`` (both load
  ``is_lookup ? line : act_line``) and ``u_filter.port_set`` into
  ``port_row``. A free twin in the proof then feeds the tracker's entries,
  whose next states all showed as different.

A side-by-side simulation of the RTL and the synthesised netlist under the
testbench's stimulus (runs random with two seeds, workload, races and
reset, about 24,900 cycles) compared every output but ``scan_out``, every
macro input and over 8,000 register bits under the widened mapping, and
found no difference. Its scripts were scratch work and are not in the
repository.

Fix
---

Synthesis now runs flow/synth_registers.tcl before its own passes: arrays
are mapped word by word (``memory -nowiden``) and every flop carries
``keep``, so no twin is merged. The netlist has more flops and fewer cells:

=====================  ==========  ========  =============
netlist                cells       flops     area (um2)
=====================  ==========  ========  =============
before                 75,589      8,112     20,989
registers kept         73,222      8,201     20,830
=====================  ==========  ========  =============

``signoff run --only rtl`` on the new netlist passed in 621 s::

   registers  8362 of 8400 registers' next states proved equal to the RTL
   macros     1442 of 1467 macro inputs proved equal to the RTL
   random     0 differences from the RTL in 64 random runs of 20000 cycles

The 63 points that rest on the random runs are the ECC syndrome register
and the way macros' write data.

Through the global route
------------------------

ABC mapped the new netlist with more SLVT (26.5% of cells), and the
placement stage stopped on its share check::

   [ERROR FLW-0601] SLVT is 26.0% of the cells, over 25%

Placement now runs ``repair_timing -recover_power 100`` after its setup
repair, which swapped cells with slack back to LVT. The second run then
went through the global route on 4 threads:

================  ========  ===============================================
stage             time      result
================  ========  ===============================================
placement         1,457 s   setup -6.7 ps, TNS -79.5 ps, SLVT 18.7%
clock tree        1,357 s   setup +0.1 ps, hold +6.0 ps, 248 hold buffers
global route      387 s     no overflow (M2 41.8%); setup -79.9 ps, TNS -19.9 ns
================  ========  ===============================================

The clock tree stage needed 248 hold buffers, against 7,472 for the
earlier netlist in run route_r03, and the block has 84,671 cells after it
(86,762 before). The global route's worst path starts at ``bist_mode`` and
ends at a way macro's write data; the tracker match path is at -59.6 ps.
This netlist has not been routed in detail, so the whole sign-off run of
this session (signoff_r01) is on the earlier netlist, where the rtl check
still fails.
