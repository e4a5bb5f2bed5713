Views of release 1.0.1 on release 1.0's own database
====================================================

Release 1.0.1 changes only the view writers, their checks and the
documents, so its views were built on the database of release 1.0 rather
than on a new one. The clean checkout of run signoff_r06 was moved to
commit 109f953 and ran::

   make views margins VIEWS_THREADS=2

Its final database is the file that run signoff_r06 wrote, unchanged since
(SHA-256 ``4f29afd0096b016451cf87a83a64a2a9ddf12a19f9a566985f1d261ec1f4a74a``).
No stage of the flow ran: each stage's input hash was unchanged, so make
took every database as up to date. Of the views, make rebuilt the four
timing models, the port timing of each corner, the two checks and the four
margin reports, whose scripts had changed; the SPEF, the GDS, the netlists,
the constraints and the tables were not written again.

Results
-------

===================================  ==========================================
item                                 result
===================================  ==========================================
views check, slow corner             pass: late and early clock-to-output
                                     within 0.1 ps, 162 input arcs within 0.0 ps
views check, fast corner             pass, the same
small views against views/           all 11 byte for byte the committed ones
large view checksums                 those of release 1.0 (run signoff_r06)
margin reports                       every figure that of run margins_r01
``signoff run ... --only rebuilt``   PASS, 5 of 5 items
===================================  ==========================================

The check's closing lines at the slow corner::

   input arcs: 162 inputs with a constraint arc in the models, 162 with a clocked path in the database
   input arcs, setup, rising: largest difference 0.0 ps at ahb_haddr[2] (models 160.4, database 160.4)
   input arcs, hold, falling: largest difference 0.0 ps at ahb_haddr[2] (models 189.5, database 189.5)
   views check at the slow corner: pass

The margin reports differ from those of run margins_r01 only in their
header lines, which name the files read.

Not run
-------

A whole ``make signoff`` and a release run were not made for release
1.0.1, because its database is release 1.0's own and only the views
changed. The gate-level and sign-off checks of run signoff_r06 and run
release_r01 stand for it.
