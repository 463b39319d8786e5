===============================
Tile Trial Placement (T0 to T2)
===============================

1. Runs
=======

The tile (563.3 x 135.5 um, partition abstract placed four times, eight
banks in four pairs, middle channel of 11.88 um) was placed through global
placement at 937 ps at SS and global-routed on M2 to M7 with the flow's 30
congestion iterations. The commands were ``make tile-place``,
``make tile-route-trial``, ``make tile-check`` and ``make tile-image`` on 6
threads. T0 is the placement of commit 76693b1. T1 and T2 used the top RTL
as it stood in the working tree during the run, with nine top scan chains,
so their figures are estimates until that RTL is committed.

2. Cause
========

In T0 the west column held 4,499 cells and the west half of the middle
channel 4,687. Only the flip-flops keep their unit's name after flattening,
and of those the channel held parts of the register block (154), run
control (131), readout stream (204) and exchange unit (72), and the column
held most of the readout buffer (417) and some exchange state (158). Their
logic then spread along the channel. At the cut x = 120 um the route guides
of T0 held 768 nets, 482 in the channel and 286 over the west partitions,
against about 530 horizontal tracks that the channel supplies after the
router's 25% derating. Of the 768, 538 are nets of the synthesised netlist
with pins both in the column and at the store. The rest were local nets of
the logic placed in the channel.

The channel's M6 carried 117 nets at the cut in T0, close to its derated
capacity. The figure of 34 came from the earlier run with the channel
keep-out, routed with two congestion iterations. With so few iterations the
router keeps its first pattern routes over the partitions, where no
horizontal layer is free, while the channel still has room (295 nets in the
channel, 386 over the partitions). The power straps and the reserved M7
tracks take no more than their share of M6 in the channel.

3. Fix
======

Two placement regions were added (``flow/rxa_tile/regions.tcl``). The AHB
slave, the load stream decoder and the two reset synchronisers form the
west region, the west column. Every other top unit is fenced to the store.
Unnamed gates take the region of the logic that they drive, and gates that
drive both sides or sit on a port net join the west region. Three faults of
the first attempts set the details:

- The scan swap replaces the flip-flop instances, so regions made before it
  lost all 6,748 flip-flops, which then never settled outside the regions.
  The regions are now made after the swap.
- Global placement bounds a region by its box and sees only the fixed
  instances of its own group. In T1 it placed 14,647 cells over the banks
  and 1,483 over the west partitions. The banks now join the store's group,
  and the west region is the column alone.
- Timing-driven placement and port buffering add cells that belong to no
  region. Both are off for the tile, and the placement hook removes the
  regions after global placement and then runs ``repair_design``.

The stream ports stand in a band 0.192 um apart, centred on the middle
channel, with AHB-Lite and the clocks north of it and the test ports south.
The top's scan chains are now found from the ports: those that reach no
partition are the top's, the last of them on ``fab_clk``. The placed-design
check no longer counts the first stage of a synchroniser fed by an
asynchronous port, nor the first SI of a chain behind a port buffer, as an
unconstrained endpoint.

4. Result
=========

The figures before and after are listed below. Overflow is in global-route
edges, from the flow's 30 congestion iterations.

========================== ============ ============ ============
Figure                     T0           T1           T2
========================== ============ ============ ============
cells in west column       4,499        20           TBD
cells in west channel      4,687        323          TBD
cells over banks           159          14,647       TBD
nets at cut x = 120 um     768          n/r          TBD
overflow M2                TBD          n/r          TBD
overflow M3                TBD          n/r          TBD
overflow M4                TBD          n/r          TBD
overflow M5                TBD          n/r          TBD
overflow M6                TBD          n/r          TBD
overflow total             TBD          n/r          TBD
placed WNS                 -396 ps      -927 ps      TBD
placed TNS                 -60.9 ns     -356 ns      TBD
========================== ============ ============ ============

5. Unchecked and open
=====================

TBD
