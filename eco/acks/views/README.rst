=========================================
kilgore_rfo release 1.1.2 hand-off views
=========================================

The small hand-off views of release 1.1.2, the stray-ack ECO's database,
in the same files and formats as views/ of release 1.0 (see its README for
each file's contents and generator). ``make views_commit``, with
``VIEWS_ODB=build/acks/final/kilgore_rfo.odb VIEWS_DIR=build/acks/views
VIEWS_SCAN=build/acks/scan VIEWS_COMMITTED=eco/acks/views``, copied them
here from the views that ``make acks_views`` wrote on the final database
of run acks_r01 (SHA-256
``6d119a9751c61e4b5ab81c11c79f48e5caca2e0895fa7327535af531991de040``:
release 1.1's final database with three gates added and 24 nets
rerouted). The views check passed at both corners: clock to output within
0.2 ps of the database in the late and early models, and every input arc
within 0.05 ps. The abstract, the pin table, the macro table and the scan
chain table equal release 1.1's except for the database named in their
first line. The shift mode's constraints time ``scan_en`` as an input, as
constraints/kilgore_rfo_shift.sdc now does. The release's configuration
(signoff/kilgore_rfo_acks.toml) holds the abstract and the timing models
here to the ones that ``make acks_views`` builds (check ``rebuilt``).

The large views stay in the build. ``make acks_views`` writes their
SHA-256 checksums to ``build/acks/views/kilgore_rfo_large.sha256``; on run
acks_r01 they were as follows. The GDS and the SPEF carry the date on which
they were written, so a rebuild changes their checksums but not their
content.

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256
   * - ``kilgore_rfo.gds``
     - ``c7f57629d4525c5527c9a94e278dd51e8a1827cc5ee93d5ba947ea822c24d860``
   * - ``kilgore_rfo_slow.spef``
     - ``734b1c15151d25047cb7eff612a68dc4531d19aa89fd1bf1746213210a0e6abd``
   * - ``kilgore_rfo_fast.spef``
     - ``115bdc517638dd19c6a6e3f37753f4f3639118a293a0158035411dcf97c10681``
   * - ``kilgore_rfo.v``
     - ``971f80f018d6e866d66fd3e361dacf66584f96b55a59b44d36e59dee650e06dc``
   * - ``kilgore_rfo_pg.v``
     - ``65a9760bbb991488c645856dfef8e6928bc661307cf59681ef2a38807048e613``
   * - ``kilgore_rfo_scan_order.txt``
     - ``fd26715e8f97b17390e561202c18982960c21c59291fdd17f3a8f815bb533815``
