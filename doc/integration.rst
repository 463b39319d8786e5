=============================
MAREEBA-RXA Integration Notes
=============================

1. Placement in the chip
========================

The tile is one of 32 identical strips in the accelerator. Its north and
south edges abut sibling tiles and carry no signal pins. The tile routes its
own signals on M1 to M7. M8 and M9 carry power only.

Every signal port is on the west edge, facing the chip's DMA spine, in the
three bands listed below from north to south. Within a band the ports stand
in the order given, each bus with bit 0 to the north, and neighbouring pins
alternate between M4 and M6.

====== ============================== =============================================
Band   Place                          Ports
====== ============================== =============================================
north  from the north end of the      ``fab_clk``, ``fab_rst_n``, ``fab_hsel``,
       edge down to the stream band,  ``fab_haddr``, ``fab_htrans``, ``fab_hwrite``,
       evenly spaced                  ``fab_hsize``, ``fab_hburst``, ``fab_hprot``,
                                      ``fab_hwdata``, ``fab_hready``,
                                      ``fab_hreadyout``, ``fab_hrdata``,
                                      ``fab_hresp``, ``fab_irq``, ``core_clk``,
                                      ``core_rst_n``
stream centred on the middle channel, ``in_valid``, ``in_ready``, ``in_data``,
       0.192 um apart                 ``in_last``, ``out_valid``, ``out_ready``,
                                      ``out_data``, ``out_last``
south  from the stream band down to   ``scan_en``, ``test_mode``, ``scan_in``,
       the south end of the edge,     ``scan_out``
       evenly spaced
====== ============================== =============================================

Every fourth M7 track over the whole tile is reserved for the chip's own
routing over the tile. The tile draws no wire on a reserved track. The first
reserved track is the first M7 track of the tile's outline, and the reserved
set is every fourth track from there.

2. Clocks and resets
====================

``core_clk`` must come from the clock of the memory controller that drives
the streams, so the streams cross no clock boundary. ``fab_clk`` is the
AHB-Lite clock and may have any phase or frequency relation to ``core_clk``,
up to 400 MHz.

``core_rst_n`` and ``fab_rst_n`` are asynchronous and active low. Each must
be held low for at least 8 cycles of ``fab_clk`` and 8 cycles of
``core_clk``, with both clocks running, because the tile's flip-flops are
reset synchronously.

If ``core_clk`` runs at less than twice the frequency of ``fab_clk``, the
first AHB access after a core reset must begin at least 3 ``core_clk``
cycles after ``core_rst_n`` rises. An earlier access can raise its request
before the core side of the register crossing leaves reset, and it is then
never answered (``fab_hreadyout`` stays low until the next reset).

The partners of the load and readout streams must share ``core_rst_n`` with
the tile. A core reset ends both ends of each stream at once, and the first
beat after it is a header. A partner that kept its own state across a tile
reset would resume in mid-packet, and the tile would take that beat as a
header.

3. Test
=======

Scan uses 33 chains on ``scan_in`` and ``scan_out`` (interface document,
section 2). ``test_mode`` must be high in every test mode, so the clock gates
stay open, and low in functional mode. ``scan_en`` selects shift. Both are
held static during functional operation.

4. Power
========

The tile's power grid ends on M9, which the chip's bump layer joins. The
static drop limit of 2% of the supply on each rail is shared as 0.6% inside
each partition and 1.4% in the top's grid, because the drops of the two
levels add. The top's figure assumes the feed points given with the sign-off
configuration, which stand for the bumps over the tile.

The chip must place its power bumps over the tile as listed below. Each rail
has a rectangular array, and the VSS array is shifted by half a pitch in x
and y against the VDD array, so the nearest VDD and VSS bumps are 28.3 um
apart. The y pitch is a quarter of the tile's height, so the arrays of
sibling tiles continue without a break. Every pad lies over three of the
tile's M9 straps of its net, and the feed points sit on those straps every
2 um under each pad.

========================== ==================== ====================
Item                       VDD                  VSS
========================== ==================== ====================
Pitch, x by y              43.2 x 36.585 um     43.2 x 36.585 um
Pad size                   16 x 16 um           16 x 16 um
First pad centre (x, y)    10.8, 9.146 um       32.4, 27.439 um
Pads over the tile         52 (13 x 4)          52 (13 x 4)
Feed points                1,248                1,248
========================== ==================== ====================

With these bumps the sign-off of run T48 reads a drop of 0.793% on VDD and
0.883% on VSS in the top's grid, against its 1.4%. The figures are
estimates, because they rest on the typical-only model of the coupling
banks (SRAM).

5. Views
========

The hand-off views of both levels are built by ``make`` and listed below.

======== ================================================================
View     Content
======== ================================================================
GDS      tile and partition layouts, kit cells as references
LEF      abstracts of the tile and of the partition
Liberty  timing models of the tile and the partition, one file per corner
netlist  final Verilog netlists of both levels
SPEF     extracted parasitics of both levels at each corner
SDC      constraints of both levels, modes ``func`` and ``shift``
======== ================================================================

The partition's abstract is placed four times in the tile, in the
orientations R0, MX, MY and R180. Each timing view is written in a session
with its corner alone, so the fast view carries the fast corner's delays.
The abstract lists each M6 supply strap as abutting pieces of 2.7 um, the
pitch of the M5 straps that draw current from it. A grid analysis of the
tile draws a block's current at the centre of each pin rectangle, so it
then draws the partition's current along its straps, as the partition does.
