=======================================
kilgore_rfo release 1.1 hand-off views
=======================================

The small hand-off views of release 1.1, the ECO's database, in the same
files and formats as views/ of release 1.0 (see its README for each file's
contents and generator). ``make views_commit``, with
``VIEWS_ODB=build/eco/final/kilgore_rfo.odb VIEWS_DIR=build/eco/views
VIEWS_SCAN=build/eco/scan VIEWS_COMMITTED=eco/views``, copied them here
from the views that ``make eco_views`` wrote on the ECO's final database of
run eco_r12. The clean-checkout build of run signoff_r08 wrote the same
ECO database (SHA-256 ``d9c6a18add8e32fc08c6739294abfccea7d2ba20739faa62d46fd41b1e7e6a92``:
release 1.0's final database with the patch cells placed, 433 nets
rerouted and 89 line-end patches), and every small view that its ``make
eco_views`` wrote is byte for byte the one here. The views check passed at
both corners in both runs. The ECO's configuration
(signoff/kilgore_rfo_eco.toml) holds the abstract and the timing models
here to the ones that ``make eco_views`` builds (check ``rebuilt``), and
release 1.1 is signed off on that build (runs signoff_r08 and release_r02).
The shift mode's constraints were written again in run acks_r01, on a
final database that make rebuilt on another machine from the same files,
once the shift mode timed ``scan_en``: every other small view that it
built, and its netlists and scan order, were byte for byte the ones here
and below.

The large views stay in the build. ``make eco_views`` writes their SHA-256
checksums to ``build/eco/views/kilgore_rfo_large.sha256``; on run
signoff_r08 they were as follows. The GDS and the SPEF carry the date on
which they were written, so a rebuild changes their checksums but not
their content; the netlists and the scan order had the same checksums in
runs eco_r12 and signoff_r08.

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256
   * - ``kilgore_rfo.gds``
     - ``d23e97b08729d6e0c9efb2baa889b9b95676c8321d0fcaf1d78a21a90320538d``
   * - ``kilgore_rfo_slow.spef``
     - ``85af7b1d13b80b12d7fdf29b622a3ba1149ebd9f924e978f5d30b6174792ed0d``
   * - ``kilgore_rfo_fast.spef``
     - ``c23cc9db016bd7f0cc461614aacdc2e8b4dc87e6d775f6c2e398b801e12c2d83``
   * - ``kilgore_rfo.v``
     - ``700daad180f1c9b68895165146111efc9a24c3f6b9098bee8b9f4217297c7812``
   * - ``kilgore_rfo_pg.v``
     - ``1fe7089c63a51e824df8b91c652635005aa88e5f5d75b004c8c4083dbcfd5b26``
   * - ``kilgore_rfo_scan_order.txt``
     - ``fd26715e8f97b17390e561202c18982960c21c59291fdd17f3a8f815bb533815``
