Timing margins on release 1.0's final database
==============================================

The integration notes' clock, port timing and BIST timing margin tables came
from run cts_r01, at the clock tree stage with parasitics estimated from
placement, and at the slow corner only. This run measured them again with
``make margins`` on the final database of run signoff_r06 (byte for byte
that of release 1.0), with the extracted SPEF of that run's views copied
into a views folder of its own and touched, so that nothing was extracted
again::

   make margins VIEWS_ODB=<signoff_r06 build>/flow/final/kilgore_rfo.odb \
      VIEWS_DIR=<own views folder> VIEWS_THREADS=4

Each corner and mode is one openroad session: BIST mode with
constraints/kilgore_rfo_bist.sdc, and functional mode, which times the ports
and the clock under the model's constraints (no driving cell), then adds the
constraints' BUFx4 driver, derates and uncertainty for the collar paths. The
four sessions took 12 min 40 s on 4 threads.

Report lines
------------

From ``margins_slow_bist.txt``, with the endpoints left out here::

   [collar paths, bist constraints]
   group                     setup_ps   hold_ps
   controller_to_collars        754.0      85.7
   collars_to_macros            562.5      53.1
   macros_to_compare            653.5     213.7
   fail_bits_to_controller      733.2      67.7

From ``margins_fast_bist.txt``::

   controller_to_collars        904.0      40.2
   collars_to_macros            853.5       0.3  ..., u_filter/g_half[1].u_replacement/g_256x32.u_macro/we_in
   macros_to_compare            781.4     205.7
   fail_bits_to_controller      960.1      30.6  ..., u_mbist/bist_bus[5]$_SDFF_PP0_/SI

From ``margins_slow_func.txt``::

   [clock arrival from clk, nominal, rising edge]
   driver_on_clk                  flops   mean_ps    min_ps    max_ps
   none (model constraints)        8201     268.2     244.7     305.1
   BUFx4 (func constraints)        8201     304.2     280.1     341.2

   [ports, nominal, model constraints]
   interface                     inputs  setup_ps   hold_ps   outputs   late_ps  early_ps
   mesh_west                     57/132    -132.9     192.2    64/133     467.1     388.6
   llc_east                       53/66     249.7     218.2     66/66     463.9     361.3
   ahb_rst_south                  43/80     160.6     220.8     32/34     498.9     386.5
   scan_bist_south                 9/12    -133.9     222.1     10/10     519.4     400.8

   [collar paths, func constraints]
   logic_to_macros               15.2      72.0  u_filter/g_half[0].g_way[5].u_way/g_256x64.u_macro/addr_in[7], ...
   macros_to_logic              386.4     204.7  u_filter/dc_others[5][6]$_SDFF_PN0_/D, ...

At the fast corner the functional collar paths read 415.7 / 7.9 ps and
638.4 / 196.9 ps, and the clock 168.4 ps (153.8 to 193.0 ps) without the
driver and 182.7 ps (168.8 to 207.3 ps) with it.

Before and after
----------------

=================================================  =============  =================
Figure (slow corner)                               cts_r01        margins_r01
=================================================  =============  =================
mean register arrival, no driver                   276 ps         268.2 ps
register arrival, min to max                       255 to 324 ps  244.7 to 305.1 ps
logic to macro inputs, setup slack                 3 ps           15.2 ps
collar registers to macro inputs, setup slack      665 ps         562.5 ps
mesh stop, setup at the pins                       -195 ps        -132.9 ps
scan and BIST, clock to output (latest)            542 ps         519.4 ps
=================================================  =============  =================

Cross-checks
------------

The slow-corner collar slacks equal those that ``make views`` wrote into
collar_timing_bist.txt and collar_timing_func.txt on the same database,
which read the functional constraints whole. So adding the driver, derates
and uncertainty after the model's constraints gives the same timing. The
setup and hold figures at the pins equal the worst setup and hold arcs of
release 1.0's timing models for each interface, at the same port and to
0.1 ps, at both corners. The register arrival range without the driver is
the models' clock tree path (244.7 to 305.1 ps and 153.8 to 193.0 ps). The
clock-to-output figures equal the database timing that the view check holds
the models to.

Failures
--------

The first functional session stopped on the supply ports, which no
interface claims::

   [ERROR FLW-0969] VSS belongs to 0 interfaces

The script now leaves out the block's supply terminals. The next session
crashed (``Signal 11`` in ``sta::PathExpanded::expand``), because it read an
input's setup path after the hold search had freed it. Each path is now read
before the next search.

The script was seen to fail on two bad inputs, both without a report and
with exit status 1. With a copy of the BIST constraints that held
``bist_mode`` at 0::

   [ERROR FLW-0972] no max path in the group collars to macros

and with a views folder that held no SPEF::

   [ERROR FLW-0962] .../kilgore_rfo_fast.spef does not exist

Not checked
-----------

The check that every report section holds its rows (FLW-0973) was not seen
to fail. Shift mode was not measured. The hold slack of the fail bits to the
controller is set by a scan hop into the controller's ``bist_bus[5]`` (its
SI pin), which OpenSTA times though ``scan_en`` is held low. Every figure
through the macros rests on their abstract, typical-only models and is an
estimate.
