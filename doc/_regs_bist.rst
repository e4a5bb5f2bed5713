Memory BIST
===========

Every macro sits in its own wrapper (``rfo_sram_sp`` or ``rfo_sram_1r1w``) together with a
BIST collar. One controller (``rfo_mbist_ctrl``) beside the register block steps through the
march and broadcasts each operation on a 16-bit bus. Each collar registers the bus next to its
macro, expands the data background locally, drives the macro while ``bist_mode`` is high,
compares the read data with the expected word and keeps a sticky fail bit. In functional mode
the collar multiplexer passes the functional enable, address and data, and the read data goes
straight from the macro pins to the functional logic. A functional write reaches a macro only
while ``test_mode`` is low.

Macros and groups
-----------------

The macros are tested in two groups, one after the other. All macros of a group run in lock
step over 256 rows, and a 64-row macro ignores the rows from 64 upward. A group never holds
more 256x64 macros than one lookup reads.

=======  =====================  ==============================  =====
index    macro                  use                             group
=======  =====================  ==============================  =====
0 to 7   ``fakeram_256x64``     filter ways 0 to 7, set half 0  0
8 to 15  ``fakeram_256x64``     filter ways 0 to 7, set half 1  1
16       ``fakeram7_256x32``    replacement state, set half 0   0
17       ``fakeram7_256x32``    replacement state, set half 1   1
18       ``fakeregfile_64x64``  hint queue                      1
19       ``fakeram7_64x28``     tracker payload                 0
=======  =====================  ==============================  =====

The index is the bit position of the macro in ``BIST_RESULT``.

March
-----

Each group first runs March C- on the solid background (all zeros, written as 0 and read as 0,
or inverted to all ones):

    up(w0); up(r0, w1); up(r1, w0); down(r0, w1); down(r1, w0); up(r0)

It then runs one element for each of six further backgrounds D, in ascending address order:

    up(wD, rD, w~D, r~D, wD, rD)

In background k (1 to 6), bit i of a word is bit k-1 of i. For a 64-bit word the backgrounds
are 0xAAAAAAAAAAAAAAAA, 0xCCCCCCCCCCCCCCCC, 0xF0F0F0F0F0F0F0F0, 0xFF00FF00FF00FF00,
0xFFFF0000FFFF0000 and 0xFFFFFFFF00000000. Narrower macros use the low bits. Every pair of bits
in a word is written with opposite values in at least one background.

March C- detects stuck-at faults, transition faults, address decoder faults and coupling
faults between words. The background elements detect coupling faults between bits of one word.
Each element writes D again after ~D, so every bit falls from 1 to 0 while the other bits of
the word hold both values, and the read that follows sees a victim bit that the falling bit
pulled low. A four-operation element (wD, rD, w~D, r~D) misses some of these faults, for
example one in which bit 6 falls and pulls bit 7 low.

Cycle count
-----------

A group takes 10 x 256 + 6 x 6 x 256 = 11,776 operations, and both groups 23,552, one
operation per cycle. ``bist_done`` rises 23,556 cycles after the clock edge that samples
``bist_start`` high, counted up to and including the edge that sets ``bist_done``. The extra
four cycles carry the last operation through the collar register, the macro read, the compare
and the result register. The count is within the specification's limit of 30,000 cycles, with
6,444 cycles to spare. ``BIST_CYCLES`` reads the same count.

Running BIST
------------

1. Hold ``rst_n`` high, ``test_mode`` low and ``bist_mode`` high.
2. Raise ``bist_start``. The controller starts on the rising edge of ``bist_start`` while
   ``bist_mode`` is high, and a new rising edge restarts the run from the beginning.
3. Wait for ``bist_done``. ``bist_fail`` is valid with it. Both hold until the next start or
   ``rst_n``.
4. Read ``STATUS``, ``BIST_RESULT`` and ``BIST_CYCLES`` over AHB if you need the failing macros.
5. Assert ``rst_n`` before functional use. It clears the results, and the initialisation sweep
   then writes every row of the filter and replacement macros.

Keep ``bist_mode`` high for the whole run. The controller does not watch it after the start, so
a run in which it falls gives no valid result.

At the start the controller sends a clear, which empties the sticky fail bit of every collar.
``rst_n`` clears them as well.

BIST bus
--------

The controller drives the bus and the two group enables (``bist_run[1:0]``) from registers.
Each collar registers them for one cycle beside its macro, and only the collars of the
active group enable their macro.

=====  =======  ======================================================
bits   name     meaning
=====  =======  ======================================================
0      ce       an operation in this cycle
1      we       write (1) or read (0)
9:2    addr     row, ignored by a 64-row macro when bits 9:8 are not 0
12:10  pattern  0 solid, 1 to 6 the backgrounds above
13     invert   complement the background
14     check    compare the data of this read
15     clear    clear every sticky fail bit
=====  =======  ======================================================

A collar compares the read data in the cycle after the macro has read it, against the expected
word that it pipelined alongside.

Fault planting in simulation
----------------------------

The simulation models in ``models/`` take up to four faults per run from plusargs, each in the
macros whose instance path matches a given part of the path. The syntax is at the top of each
model. For example, ``+bist_fault_0=cf_bits:g_filter[2].u_sram:10:6:7`` makes a falling write
of bit 6 of word 10 pull bit 7 of that word to 0 in the matching macro. The kinds are ``sa0``,
``sa1``, ``tf_up``, ``tf_down``, ``cf_words`` and ``cf_bits``. Without these plusargs the models
are fault-free. A model's read data holds its last value until the next read.

Registers
=========

The register block (``rfo_regs``) is an AHB-Lite slave on ``clk``. It answers every transfer
with zero wait states and an OKAY response, and it drives ``ahb_hrdata`` from a register. It
decodes ``ahb_haddr[7:2]``, so the block occupies 256 bytes and repeats through the rest of its
address range. Every transfer is taken as a 32-bit word access, whatever ``ahb_hsize`` says.
``ahb_hburst`` and ``ahb_hprot`` are not used. Reads of an unmapped offset return 0, and writes
to one are ignored.

A read returns the value that the register holds at the end of the read's address phase. So a
read that directly follows a write to the same register returns the written value.

======  ===============  ======  ====================================================================================
offset  name             access  fields
======  ===============  ======  ====================================================================================
0x00    ID               RO      0x52464F01
0x04    CTRL             RW      [0] HINT_EN, reset 1
0x08    TIMEOUT          RW      [15:0] grant timeout in cycles, reset 0x0400
0x0C    STATUS           RO      [0] INIT_DONE, [1] BIST_DONE, [2] BIST_FAIL, [3] DIAG_BUSY
0x10    ECC_CORRECTED    RW      [15:0] corrected errors, cleared by a write
0x14    ECC_UNCORRECTED  RW      [15:0] uncorrectable errors, cleared by a write
0x18    ECC_LOG          RO      [8:0] set, [11:9] way, [16] uncorrectable, [31] valid
0x1C    HINT_DROPS       RW      [15:0] dropped hints, cleared by a write
0x20    GRANTS           RW      [15:0] grants sent, cleared by a write
0x24    RELEASES         RW      [15:0] releases sent, cleared by a write
0x28    BIST_RESULT      RO      [19:0] fail bit of each macro, by index
0x2C    BIST_CYCLES      RO      [15:0] cycles of the last BIST run
0x30    DIAG_CTRL        RW      [8:0] set, [11:9] way, [16] write (1) or read (0), [31] start (write) or busy (read)
0x34    DIAG_DATA_LO     RW      raw filter word, bits 31:0
0x38    DIAG_DATA_HI     RW      raw filter word, bits 63:32
======  ===============  ======  ====================================================================================

Fields not listed read as 0, and writing them has no effect. Every register returns to its
reset value on ``rst_n``, and all reset values not listed are 0.

Event counters
--------------

The five counters are 16 bits wide and stop at 0xFFFF. Any write to a counter clears it,
whatever the data. When an event arrives in the same cycle as the data phase of that clearing
write, the write wins, and the event is not counted.

ECC error log
-------------

``ECC_LOG`` keeps the set and way of the last corrected or uncorrectable error and sets its valid
bit. If both kinds are reported in one cycle, the uncorrectable bit is set. A write to
``ECC_CORRECTED`` or ``ECC_UNCORRECTED`` clears the valid bit and leaves the other fields as they
were. An error in the same cycle as the data phase of that write is counted by the other counter
as usual, but it is not logged.

Diagnostic access
-----------------

You can read or write one raw 64-bit filter word, check bits included, by set and way:

1. For a write, load ``DIAG_DATA_LO`` and ``DIAG_DATA_HI`` with the word.
2. Write ``DIAG_CTRL`` with the set, the way, bit 16 for a write (1) or a read (0), and bit 31
   set. The block then pulses ``diag_request`` for one cycle, with ``diag_set``, ``diag_way``,
   ``diag_write`` and ``diag_wdata`` valid from that cycle on.
3. Poll ``DIAG_CTRL`` or ``STATUS`` until the busy bit clears. The filter ends the access with
   a one-cycle ``diag_done``.
4. For a read, the word is then in ``DIAG_DATA_LO`` and ``DIAG_DATA_HI``.

While the busy bit is set, writes to ``DIAG_CTRL``, ``DIAG_DATA_LO`` and ``DIAG_DATA_HI`` are
ignored, so the access in progress sees stable outputs. A ``diag_done`` while no access is busy
has no effect.
