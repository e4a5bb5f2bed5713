Timing margins on release 1.1's ECO database
============================================

This run took the integration notes' clock, port timing and BIST timing
margin figures on the ECO's final database of run eco_r12 (SHA-256
``d9c6a18add8e32fc08c6739294abfccea7d2ba20739faa62d46fd41b1e7e6a92``), with
the extracted SPEF that ``make eco_views`` had written for that database,
in the same checkout::

   make eco_margins

which is ``make margins`` with the ECO's database and views folder
(``VIEWS_ODB=build/eco/final/kilgore_rfo.odb VIEWS_DIR=build/eco/views``).
No flow or ECO stage ran again, since none of their inputs had changed. Each
corner and mode is one openroad session on 2 threads (``VIEWS_THREADS``),
with the same scripts and constraints as run margins_r01 on release 1.0's
database; the four sessions took about 12 minutes, beside another build on
the machine.

Report lines
------------

The four reports, with the endpoints left out where they equal release
1.0's, set against run margins_r01 (release 1.0)::

   [clock arrival from clk, nominal, rising edge]      mean / min / max, ps
   slow, no driver      8219 flops   268.5 / 244.9 / 305.3   (1.0: 8201 flops, 268.2 / 244.7 / 305.1)
   fast, no driver      8219 flops   168.6 / 153.8 / 193.1   (1.0: 168.4 / 153.8 / 193.0)
   slow, BUFx4 on clk                304.5 / 280.3 / 341.4   (1.0: 304.2 / 280.1 / 341.2)
   fast, BUFx4 on clk                182.9 / 168.8 / 207.4   (1.0: 182.7 / 168.8 / 207.3)

   [ports, nominal]     setup / hold at the pins, latest / earliest clock to output, ps
   slow  mesh_west         -133.2 / 192.4    467.3 / 388.8   (1.0: -132.9 / 192.2   467.1 / 388.6)
   slow  llc_east           249.3 / 218.5    464.3 / 361.7   (1.0:  249.7 / 218.2   463.9 / 361.3)
   slow  ahb_rst_south      243.7 / 214.6    499.5 / 387.0   (1.0:  160.6 / 220.8   498.9 / 386.5)
   slow  scan_bist_south   -134.1 / 222.8    519.8 / 401.1   (1.0: -133.9 / 222.1   519.4 / 400.8)
   fast  mesh_west          -97.6 / 136.5    269.6 / 233.5   (1.0:  -97.5 / 136.5   269.5 / 233.4)
   fast  llc_east           108.3 / 145.7    265.4 / 216.1   (1.0:  108.6 / 145.4   265.2 / 215.8)
   fast  ahb_rst_south      111.9 / 142.4    285.4 / 233.3   (1.0:   71.1 / 142.2   282.5 / 232.9)
   fast  scan_bist_south    -90.5 / 139.7    310.9 / 239.3   (1.0:  -90.4 / 139.5   310.6 / 239.0)

   [collar paths]       setup / hold slack, ps
   slow bist controller_to_collars      753.3 / 85.0    (1.0: 754.0 / 85.7)
   slow bist collars_to_macros          562.5 / 52.6    (1.0: 562.5 / 53.1)
   slow bist macros_to_compare          653.5 / 213.6   (1.0: 653.5 / 213.7)
   slow bist fail_bits_to_controller    730.3 / 67.7    (1.0: 733.2 / 67.7)
   fast bist controller_to_collars      903.7 / 39.8    (1.0: 904.0 / 40.2)
   fast bist collars_to_macros          853.5 / 0.6     (1.0: 853.5 / 0.3)
   fast bist macros_to_compare          781.4 / 205.7   (1.0: 781.4 / 205.7)
   fast bist fail_bits_to_controller    957.1 / 30.6    (1.0: 960.1 / 30.6)
   slow func logic_to_macros            14.7 / 72.0     (1.0: 15.2 / 72.0)
   slow func macros_to_logic            383.9 / 204.7   (1.0: 386.4 / 204.7)
   fast func logic_to_macros            415.5 / 7.9     (1.0: 415.7 / 7.9)
   fast func macros_to_logic            636.7 / 196.9   (1.0: 638.4 / 196.9)

Reading
-------

* The 18 new flops (the EXPIRIES counter's 16 and two of its control) join
  the clock table, 8,219 in all; the tree's spread is unchanged to 0.2 ps.
* The AHB inputs need 83.1 ps more setup at the pins at the slow corner
  (243.7 ps against 160.6 ps) and 40.8 ps more at the fast corner. At the
  slow corner the worst input is ``ahb_htrans[1]`` in both releases. A
  probe with ``report_checks -from ahb_htrans[1]`` on both databases, with
  the same corner, SPEF and constraints as the margins session, found its
  path through release 1.0's read decode and read multiplexer (the same
  cells, within 2 ps each) into the read data register, and on release
  1.1 two of the ECO's cells after them, which select ``EXPIRIES`` into
  bits 15:0 (``eco_expiries_140``, an AND2, and ``eco_expiries_141``, an
  AO21, 57.8 ps together, into bit 6). The slack of that path fell from
  256.7 ps to 172.9 ps under the model's constraints, and the budget of
  the constraints (560 ps of input delay from the mean register arrival on
  the 1,250 ps period) still holds.
* Every other figure moves by at most 3 ps. The tightest margins stay
  where they were: the functional paths to the macro inputs meet setup by
  14.7 ps at the slow corner (``addr_in[7]`` of way 5 in set half 0), and
  the replacement macro's write enable in set half 1 meets hold by 0.6 ps
  at the fast corner in BIST mode.
