Run acks_r01: release 1.1.2's ECO on release 1.1's final database
===================================================================

Release 1.1.2 queues an ack with an ID of 64 or more as opcode 3 (run bench_r02 for the RTL and the bench). In the netlist the ack path reads the ingress register's opcode flops through buffers and inverters that the request path shares, so the ECO gates the opcode with the ID's two top bits on the ack path's pins alone. eco/acks/patch_acks.tcl follows each opcode flop's output through its buffers and inverters, sorts every load by what its cone reaches inside the ingress unit (the ack buffer and the ``ack_kind`` nets to the issue stage, or the request and snoop buffers and the lookup nets), and moves the ack path's pins to an AND3 (where they saw the flop's inverted output) or a NAND3 (where they saw the opcode) of the opcode flop's output and the two ID bits' inverted outputs. An inverter whose loads all take the ack path moves whole, so no cell is left driving nothing.

Build
-----

The machine was new, so ``make gds FLOW_THREADS=12`` first rebuilt release 1.0 and ``make eco ECO_THREADS=8`` release 1.1, then ``make acks ECO_THREADS=8`` ran the ECO, all from the files of commit 42fc058 (no input of these stages changed after it).

==========================  =========
stage                       seconds
==========================  =========
release 1.0: synth          241
floorplan to place          1,092
cts                         1,035
grt                         932
route                       2,798
eco                         3,450
eco_patch, final            239
release 1.1: ECO            about 1,350 (route 433 nets; markers 88, 1, 0, as in run signoff_r08)
release 1.1.2: patch        76
route (two rounds, mend)    512
final                       32
==========================  =========

Every stage figure of the flow equals run signoff_r05's record (routed again: -26.3 ps and 4 endpoints; after the patch stage's swaps: -3.9 ps at SS and +0.3 ps of hold on the flow's own constraints), but the final databases are not byte for byte those of runs signoff_r06 and signoff_r08: release 1.0's has the SHA-256 ``7439ad6e...`` (``4f29afd0...`` before) and release 1.1's ``62827369...`` (``d9c6a18a...``). The old files no longer exist, so where the bytes differ was not found. The views built on them (``make views`` and ``make eco_views``) give the recorded SHA-256 of both releases' netlists, netlists with supplies and scan orders, and abstracts, timing models and tables byte for byte the committed ones; only the shift mode's constraints change, as the new shift mode makes them. Release 1.1.2's final database is ``6d119a97...``.

The patch
---------

::

    acks: opcode bit 0: 4 ack path pins moved, 10 request path and scan loads kept
    acks: opcode bit 1: 3 ack path pins moved, 1 request path and scan loads kept
    acks: before, worst setup on the ack path at the slow corner: 784.2 ps (estimate) to u_issue/staged_valid$_SDFFE_PN0P_/D
    acks: before, worst hold on the ack path at the fast corner: 47.1 ps (estimate) to u_mesh_in/ack_store[4][7]$_SDFFE_PN0P_/D
    acks: u_mesh_in/eco_ack_kind0_n (AND3x1_ASAP7_75t_L) at 12.20 102.73 um
    acks: u_mesh_in/eco_ack_kind0 (NAND3x1_ASAP7_75t_L) at 12.82 102.73 um
    acks: u_mesh_in/eco_ack_kind1_n (AND3x1_ASAP7_75t_L) at 13.07 102.19 um
    acks: after, worst setup on the ack path at the slow corner: 769.8 ps (estimate) to u_issue/staged_valid$_SDFFE_PN0P_/D
    acks: after, worst hold on the ack path at the fast corner: 61.9 ps (estimate) to u_mesh_in/ack_store[4][6]$_SDFFE_PN0P_/D

Nine nets changed: the opcode and ID flops' outputs that the gates read, the two buffer nets that lost pins, and the three new nets. Legalising moved the three cells 0.9 um in all, with every start cell locked.

Route
-----

eco/route_layers.sh, as release 1.2.1's route stage, with the start wires held through eco/hold_routed.py:

=======  =====================================  ================================
round    nets routed                            checker markers on rerouted wires
=======  =====================================  ================================
1        18 (9 changed, 9 crossing the cells)   6
2        6 (the held nets of those markers)     2
mend     2 line-end patches on 2 nets           0
=======  =====================================  ================================

24 nets were routed in all. The checker's 65 other markers in the window touch no rerouted net and were there before the ECO. runs/acks_r01_eco_cells.png and runs/acks_r01_eco_zoom.png show the new cells and the 24 nets.

Probe
-----

``signoff run signoff/kilgore_rfo_acks.toml -j 4 --only frozen,goals,slack,equiv,rtl,routing,lvs,electrical`` before the views were built:

::

    PASS  frozen       4 of 4 items passed, 223 s
    PASS  lvs          7 of 7 items passed, 336 s
    PASS  electrical   19 of 19 items passed, 428 s
    PASS  slack        54 of 54 items passed, 430 s
    PASS  routing      6 of 6 items passed, 729 s
    PASS  equiv        6 of 6 items passed, 738 s
    figures: wire_length_um=8.1461e+05 period_ns=1.25 setup_slack_ns=0.000336 hold_slack_ns=0.000631

The rtl check passed (8,382 of 8,421 registers' next states proved, 0 differences in 64 random runs). The goals check failed only because a partial run measures no bench figures; its ECO goals passed: cells moved, resized and removed 0, cells added 3 (bound 3), nets rerouted 24 (bound 60).

=====================  ==================  ==================
figure                 release 1.1         release 1.1.2
=====================  ==================  ==================
setup at SS            +0.3 ps             +0.3 ps
hold                   +0.6 ps (BIST, FF)  +0.6 ps (BIST, FF)
shift mode, setup      scan_en held at 1   +3.95 ns at SS, ``scan_en`` to a collar flop's SE
shift mode, hold       scan_en held at 1   +0.9 ps at FF, ``llc_req_data[12]`` to the LLC request buffer
=====================  ==================  ==================

Release 1.1's sign-off ran the shift mode with ``scan_en`` held at 1, and its figures were not kept. The shift mode now times capture as well as shift, so its worst hold is an input path with the mode's minimum input delay of 0. The same path had +1.1 ps on release 1.0's database with the new shift mode (``signoff run signoff/kilgore_rfo.toml --only slack``, which passed 54 of 54).
