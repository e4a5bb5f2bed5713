Early timing models and a check of the input arcs
=================================================

Up to release 1.0 each corner had one timing model, whose output arcs were
timed along the latest path. A hold check at the top that read it saw the
block's outputs change later than they do, by up to 17.4 ps at the slow
corner and 9.2 ps at the fast corner (``mesh_out_flit[18]``). The setup and
hold arcs of the inputs were ``write_timing_model``'s own, and the views
check had never compared them with the database.

flow/views/liberty.tcl now times every clocked output along the earliest
path as well, at the same seven loads and with the earliest slews, and
writes a second library per corner beside the first:
``kilgore_rfo_slow_min.lib`` (library ``kilgore_rfo_slow_min``) and
``kilgore_rfo_fast_min.lib``, read with ``read_liberty -min``. The late
models keep their names. flow/views/port_timing.tcl also records each
input's setup and hold requirement on the database, nominal, from an input
delay of zero and without clock uncertainty, as the writer defines its arcs.
flow/views/check.tcl reads a corner's late model as ``-max`` and early model
as ``-min``, holds both output sides to 2% of the database and the input
arcs to 2% or 1 ps, whichever is larger, and fails when the two models of a
corner differ in any input pin.

What ran
--------

All sessions ran on release 1.0's final database, the one built by run
signoff_r06, into a scratch views folder, with two threads a session and at
most two sessions at a time. The SPEF of both corners and the functional
constraints were copied from run signoff_r06's views and not extracted
again::

   make VIEWS_ODB=<signoff_r06 build>/flow/final/kilgore_rfo.odb VIEWS_DIR=<scratch>/views VIEWS_THREADS=2 -j2 \
      <scratch>/views/kilgore_rfo_slow.timing.txt <scratch>/views/kilgore_rfo_fast.timing.txt    about 8 min
   make ... -j2 <scratch>/views/kilgore_rfo_slow_min.lib <scratch>/views/kilgore_rfo_fast_min.lib  about 7 min
   make ... -j2 <scratch>/views/check_slow.txt <scratch>/views/check_fast.txt                      under 1 min

The two model sessions were then run once more with the same command line
that make gives them, from a scratch tree in which
``build/flow/final/kilgore_rfo.odb`` links to that database, so that the
models' comment names the database as a checkout's own build does. Their
tables equal those of the first sessions. The late models equal release
1.0's except for the comment, and the four files were copied into views/.
After the last edit of the scripts (comments only) the port timing, the two
model sessions and the checks ran once more and wrote the same files.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure, largest difference from the database
     - Release 1.0, slow
     - Release 1.0, fast
     - views_r01, slow
     - views_r01, fast
   * - late clock-to-output
     - 0.1 ps, ``ahb_hrdata[9]``
     - 0.1 ps, ``ahb_hrdata[10]``
     - 0.1 ps, ``ahb_hrdata[9]``
     - 0.1 ps, ``ahb_hrdata[10]``
   * - earliest clock-to-output, as a hold check sees it
     - 17.4 ps late, ``mesh_out_flit[18]``, not checked
     - 9.2 ps late, ``mesh_out_flit[18]``, not checked
     - 0.1 ps, ``llc_res_data[20]``
     - 0.1 ps, ``ahb_hrdata[26]``
   * - setup and hold of the 162 timed inputs
     - not compared
     - not compared
     - 0.0 ps
     - 0.0 ps

From the checks::

   clock to output, late model: largest difference -0.1 ps at ahb_hrdata[9] (model 498.8, database 498.9)
   clock to output, early model: largest difference -0.1 ps at llc_res_data[20] (model 382.7, database 382.8)
   clock to output: the earliest path is up to 31.5 ps sooner than the latest, at ahb_hrdata[9] (467.3 and 498.8 ps in the models)
   input arcs: 162 inputs with a constraint arc in the models, 162 with a clocked path in the database
   views check at the slow corner: pass
   clock to output, late model: largest difference -0.1 ps at ahb_hrdata[10] (model 269.7, database 269.8)
   clock to output, early model: largest difference 0.1 ps at ahb_hrdata[26] (model 244.9, database 244.8)
   clock to output: the earliest path is up to 12.1 ps sooner than the latest, at scan_out[1] (290.6 and 302.7 ps in the models)
   views check at the fast corner: pass

The writer's input arcs were right. Against the database's figures, which
are recorded to 0.1 ps, they differ by 0.05 ps at most at either corner, so
they were left as written. The 128 data inputs without an arc have no
clocked path in the database either: ``scan_en``, ``test_mode`` and
``bist_mode``, which the functional constraints hold, and 125 flit, address,
data and AHB control bits that the design leaves unconnected.

The check fails on bad input
----------------------------

Three scratch folders held the abstract, the database's timing and the
models, with one fault planted in each, and the check ran on them as
``VIEWS_DIR=<folder> VIEWS_CORNER=<corner> openroad -no_init -threads 2 -exit
flow/views/check.tcl``. Each ended with exit code 1.

* The late model written as the early one (its library renamed
  ``kilgore_rfo_slow_min``): all 172 outputs failed at the slow corner, the
  worst 17.4 ps at ``mesh_out_flit[18]``, and all 172 at the fast corner,
  the worst 9.2 ps::

     FAIL ahb_hrdata[0]: the early model's clock-to-output 448.1 ps differs from the database's earliest 433.7 ps by more than 2%
     views check at the slow corner: 172 failures
     FAIL ahb_hrdata[0]: the early model's clock-to-output 264.8 ps differs from the database's earliest 257.3 ps by more than 2%
     views check at the fast corner: 172 failures

* Input arcs moved at the slow corner: the rising setup of
  ``llc_req_valid`` by +10 ps and the falling setup of ``ahb_hwdata[5]`` by
  +1.5 ps in both models, and the falling hold of ``mesh_in_valid`` by
  -8 ps in the early model alone::

     FAIL the input pins of kilgore_rfo_slow.lib and kilgore_rfo_slow_min.lib differ
     FAIL ahb_hwdata[5]: the models' setup, falling requirement -6.2 ps differs from the database's -7.7 ps by more than 2% or 1 ps
     FAIL llc_req_valid: the models' setup, rising requirement 259.7 ps differs from the database's 249.7 ps by more than 2% or 1 ps
     FAIL mesh_in_valid: the models' hold, falling requirement 181.7 ps differs from the database's 189.7 ps by more than 2% or 1 ps
     views check at the slow corner: 4 failures

The ``mesh_in_valid`` failure shows that hold is timed through the early
model.

What was not run
----------------

Only the models, the database's port timing, the abstract and the checks
were built. The GDS, netlists, SDC, pin and macro tables, collar timing and
checksums were not built again, and the SPEF was copied rather than
extracted. ``signoff`` was not run, so its ``rebuilt`` comparison of the
four committed models is still to be seen.

The database's figures and the writer's come from the same OpenSTA, so
the input check finds a wrong arc but not a fault of the engine. The setup
and hold arcs are single figures and the output arcs are indexed by load
alone, all timed with ideal edges at ``clk`` and the inputs, so a slow
transition at a pin of the block is not reflected in them. The models are
nominal, and no derated figure was compared. The late model's hold arcs
and the early model's setup arcs are held to the others only by being the
same text.
