=============================================
kilgore_rfo release 1.1 hand-off views (draft)
=============================================

The small hand-off views of the release 1.1 ECO's database, in the same
files and formats as views/ of release 1.0 (see its README for each file's
contents and generator). ``make views_commit`` copied them here, with
``VIEWS_ODB=build/eco/final/kilgore_rfo.odb VIEWS_DIR=build/eco/views
VIEWS_SCAN=build/eco/scan VIEWS_COMMITTED=eco/views``, from the views that
``make eco_views`` wrote on the ECO's final database of run eco_r12 (sha256
of the database ``d9c6a18a...``): release 1.0's final database of run
signoff_r06 with the patch cells placed, 433 nets rerouted and 89 line-end
patches. The views check passed at both corners on that run. The ECO's
configuration (signoff/kilgore_rfo_eco.toml) holds the abstract and the
timing models here to the ones that ``make eco_views`` builds (check
``rebuilt``).

Release 1.1 is not signed off: the whole ECO sign-off has not run on this
database, so these views are a draft, not a release. The large views stay
in the build; their SHA-256 checksums on run eco_r12 were as follows (the
GDS's changes with the dates of its records):

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256
   * - ``kilgore_rfo.gds``
     - ``9a6f60abb92790e9c856be42e3596153db32f47dc0862e7756bdec5f0363208f``
   * - ``kilgore_rfo_slow.spef``
     - ``b7b7c66bf4c80807beef1219bac1dc25765159d1acf60d55c3bcc19e4e78343c``
   * - ``kilgore_rfo_fast.spef``
     - ``1929cd113e171680e589f6fab1a12d2523639b786f457209160cf4cb0478ab07``
   * - ``kilgore_rfo.v``
     - ``700daad180f1c9b68895165146111efc9a24c3f6b9098bee8b9f4217297c7812``
   * - ``kilgore_rfo_pg.v``
     - ``1fe7089c63a51e824df8b91c652635005aa88e5f5d75b004c8c4083dbcfd5b26``
   * - ``kilgore_rfo_scan_order.txt``
     - ``fd26715e8f97b17390e561202c18982960c21c59291fdd17f3a8f815bb533815``
