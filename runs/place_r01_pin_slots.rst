First full-size run: the pins find no room
==========================================

The first run on the full RTL stopped in global placement, when the pins
were placed again from the cells' positions::

   [WARNING PPL-0110] Constraint has 138 pins, but only 136 available slots.
   [ERROR PPL-0111] 1 constraint(s) does not have available slots for the pins.

The south constraint had taken every port that is neither ``mesh_*`` nor
``llc_*``. By then the power grid had added the ``VDD`` and ``VSS`` pins on
M9, so two supply pins were counted into a gap that the floorplan had sized
for the 136 south signal pins at two M5 tracks each.

The pin script now leaves out supply ports. The floorplan and the pin
placement count the same ports, and the next run placed them.

========================  ================  ==============
item                      before            after
========================  ================  ==============
pins in the south region  138               136
south gap                 15.15 um          15.15 um
stage reached             floorplan, grid   placement
========================  ================  ==============

Synthesis in this run (the RTL's clock gate cell named with the LVT suffix,
see the placement record) counted 89,012 cells: 8,199 buffers, 13 ties and
80,800 logic cells, 9,722 flops and 40 clock gates, 21.0% of them SLVT. The
cell area was 10,644 um2, or 11,353 um2 with every flop at its scan twin's
area, against the plan's 7,000 um2. At 54% with the 12,260 um2 of macros
this gives an outline of 256.122 x 170.640 um, against the planned 231 x
154 um.
