Global placement for wire length only
=====================================

This run placed the same netlist as place_r04, buffers removed, with
neither timing-driven nor routability-driven placement, and left all timing
to the repair after detailed placement.

Global placement took 200 s, against 1,141 s. The repair then had the whole
netlist to buffer and 4,812 failing endpoints to work through, and the
detailed placement stage took 2,234 s::

   [INFO RSZ-0038] Inserted 3497 buffers in 924 nets.
   [INFO RSZ-0094] Found 4812 endpoints with setup violations.

=====================  ==========  =====================================================
stage                  slack (ps)  worst path
=====================  ==========  =====================================================
west input             303.3       ``mesh_out_credit[2]`` to ``u_mesh_out/credit_return[2]``
issue to macro         -17.0       ``bist_mode`` to way 1 ``addr_in[1]``
macro to RD            478.8       way 1 ``rd_out[46]`` to ``u_filter/dc_syndrome``
tracker match          -18.5       ``u_filter/dc_syndrome`` to an entry's line
DC                     -19.6       ``scan_en`` to an SE pin in ``u_resolve``
outputs                246.6       ``u_mesh_out/flit_out[57]`` to ``mesh_out_flit[57]``
any                    -30.1       ``scan_en`` to an SE pin in ``u_mesh_in``
=====================  ==========  =====================================================

Setup WNS at the slow corner was -30.1 ps and TNS -6,637 ps, inside the
target of -62 ps. Hold at the fast corner was 0.0 ps before the clock tree,
and SLVT 16.5% of 72,504 cells. The worst paths are ``scan_en`` into the
scan enables of about 9,000 flops, which the flow times at the functional
period with the 40% budget because it leaves ``scan_en`` free. The sign-off
modes hold it at 0 in func and bist, and give it 10 ns in shift.

The flow now places for wire length in CI and leaves timing to the
detailed placement stage, which runs outside CI. The stage groups of the
timing report now start at registers, so that ports such as ``scan_en`` and
``bist_mode`` show only in the overall line.
