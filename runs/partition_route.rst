=========================================
Partition Floorplan and Route (C6 to C10)
=========================================

1. Runs
=======

The partition was rebuilt from synthesis in its own work area with
``make partition-final`` after each change below. C6 to C8 ran on 6 threads
in ``build/flow_part``, and C7 was a variant of C6 on 3 threads that stopped
after global routing. C9 ran in a second work area (``PART_HOME``), on 4
threads to placement and on 8 from the clock tree on. Global routing allows
congestion and runs 30 iterations a pass, and no timing repair runs on its
parasitics.

2. Cause and fix
================

Macro columns
-------------

In C5 each of the four macro columns stood as a wall from the south edge
to the north edge with a gap of 3.3 um. The macros block M1 to M4, so every
wire between a lane strip and the shared logic east of it crossed a column
on M6 or in the gap. At the cut x = 88 um, 962 nets crossed, and every
overflowing routing cell of C5 lay over or beside a column.

The macros now stand alternately on the south and north edges, so any
vertical line meets at most one of them. At a pitch of 12.5% of the core
width (C6) global routing still overflowed over and beside the northern
macro at x = 105 um, which stood between the shared logic and the lanes
west of it:

.. code-block:: text

   C6, second pass, iteration 10: 1,234 overflowing cells, 1,206 horizontal
   C7, second pass, iteration 20: 10 overflowing cells, overflow 10

At 11% (C7) the shared logic has the 31 um east of the last macro to
itself, and the overflow fell to ten cells.

Clock leaf balance
------------------

The tree builder balanced each gated net on its own. The registers behind
the temperature and selection gates arrived up to 128 ps after those behind
the trial source and update gates. ``flow/lib/clock_balance.tcl`` now puts
whole buffers in front of the early leaf nets after the tree, and takes back
any that pass the latest leaf by more than 10 ps. C8 placed each buffer at
the first register of its leaf. The net above it then reached no register,
counted as a trunk and was held to M5 and M6, and global routing stayed at
300 to 400 overflowing cells east of the macros. From C9 on the buffer stands
at the leaf's driver, so the trunk is a stub. On the tree of C6, the spread
of register arrivals at SS (placement estimates) changed as below.

============================== ========= =========
Tree                           Spread    1st-99th
============================== ========= =========
as built                       128 ps    111 ps
buffers at the first register  68 ps     33 ps
buffers at the leaf's driver   37 ps     30 ps
============================== ========= =========

Gate enable from a port
-----------------------

After the balance in C8, the clock gate of the access registers, enabled
from ``mem_valid``, missed setup by 89 ps. The registers now take the port
in every cycle and count only with ``mem_valid_q``, as the slice buffer's
ring already did. C9 has that RTL.

Incremental routes
------------------

Global routing with congestion allowed ended with an overflow of 97 (75 on
M6, in cells over the macros), which detailed routing can absorb. The
flow's incremental route after power recovery then stopped the stage on it:

.. code-block:: text

   [ERROR GRT-0116] Global routing finished with congestion.

With ``-allow_congestion`` added to it, the route left nothing for the
parasitics that follow (EST-0005). Repair and power recovery are off in
this stage, so those incremental routes change nothing, and
``route_setup.tcl`` now skips them outside the ECO stage. The next attempt
got past them and stopped on the same error after antenna repair, which had
found no violation:

.. code-block:: text

   [INFO ANT-0002] Found 0 net violations.
   estimate_parasitics -global_routing
   [ERROR EST-0005] Run global_route before estimating parasitics for global routing.

Antenna repair is now skipped in the global route stage and left to the
detailed route. With that, the fourth attempt (commit 051dc4c) completed
the stage in 20.6 minutes on 8 threads and wrote its database, with the
same overflow of 97. The reserve on M6
was cut from 10% to 3% at the same time, and the resource table of the next
route showed no change on M6, so that setting is not yet understood.

3. Result
=========

The figures of the runs are listed below, at the slow corner for setup and
the fast corner for hold, with placement estimates after the tree.

=========================== ========== ========== ========== ==========
Figure                      C6         C7         C8         C9
=========================== ========== ========== ========== ==========
macro pitch                 12.5%      11%        11%        11%
clock leaf balance          no         no         at first   at driver
                                                  register
setup after the tree        n/r        n/r        -89 ps     +1.2 ps
hold after the tree         n/r        n/r        +6.9 ps    +7.7 ps
hold buffers                n/r        n/r        2,249      1,799
global route, overflowing   1,234      10         398        18
cells at the last report
global route overflow       n/r        n/r        n/r        97
=========================== ========== ========== ========== ==========

4. Unchecked and open
=====================

C9 stopped three times at the end of global routing, each time after a
route of 21 minutes with an overflow of 97, before the fourth attempt wrote
the stage's database. Timing on global-route parasitics was not reported,
since the flow skips its metrics. Detailed routing, GDS, the ECO stage, the
hand-off views and the partition's sign-off run on a routed database have
not run yet. The register
spread of C9 after the tree was read from the balance script's leaf means
(404 to 447 ps) and not from an arrival report of every register.

5. Detailed route of C9
=======================

The detailed route of C9 (``make partition-final``, 8 threads) started from
the global route stage's database and was stopped once pass 6 had
begun, because it converged too slowly to reach a routed database in the
time left. The violations after each pass are listed below.

====== =========== ==========
Pass   Violations  Time (min)
====== =========== ==========
0      21,685      32
1      8,770       45
2      8,524       55
3      4,665       45
4      3,817       43
5      3,224       38
====== =========== ==========

The router's report after pass 5 places every one of the 3,224 violations
in the band from x = 60 to 130 um and y = 20 to 40 um, between the staggered
field macros 3 to 6 (north macros from y = 32.45 um, south macros up to
y = 29.10 um). Most are end-of-line keep-outs, shorts and spacing on M3
(1,033), M4 (779), M5 (534) and M2 (469). The rest of the partition is
clean. Global routing had shown an overflow of only 97 there, so its
capacity model does not see how little room the macros' M4 pin edges and
the cells packed beside them leave in that band. The per-bin cell
utilisation of the global route database reads 50% to 65% there, against
80% to 89% near the signal pins on the east edge, which route clean, so the
cause is the routing demand through the band and not cell density alone.

The M6 reserve of 3% set in C9 changed nothing in the router's resources,
which the tile's run T19 explains: the router keeps a whole number of
tracks in each cell, so any reserve above zero removes one track in nine.

The next partition run must lower the demand through the middle band
before detailed routing (macro arrangement, the lanes' buses through the
gaps between the macro rows, or a realistic reserve on M3 to M5 there) and
be judged at global route by the band's own usage, not by the total
overflow alone.

6. Run C10
==========

C10 was built from synthesis in its own work area on 8 threads with the
floorplan, constraints and clock buffers of commit abc78ed:

.. code-block:: text

   make partition-grt PART_HOME=build/flow_part3 NUM_CORES=8
   make partition-final PART_HOME=build/flow_part3 NUM_CORES=8 \
        PART_FLAGS="-o build/flow_part3/results/asap7/rxa_partition/base/clock_period.txt"

The second command kept the stages up to global routing, whose only
changed input was the input delay of ``scan_en`` and ``test_mode`` in the
flow constraints (see below).

Changes
-------

The field macros stand in one row on the south edge at the same pitch of
11%, so the 30 um above them are free on every layer at any x. In C9 the
only band free at every x was the 3.3 um between the staggered rows, and
every violation of its detailed route lay there.

The flow repairs to ``flow/sdc/rxa_partition_flow.sdc``, the functional
constraints with ``scan_en`` and ``test_mode`` free and the scan ports timed
within the functional budgets. Under the functional mode's case analysis the
flow had left ``scan_en`` as one net of 3,974 pins (4.86 pF at the pin in the
placed view) and had given the chain links no hold repair. Sign-off still
reads the functional and shift constraints.

The clock tree uses SLVT buffers (BUFx4, BUFx8 and BUFx12f) in place of
LVT ones, since the partition's leaves at 404 to 447 ps (C9) and the top's
trunk of about 230 ps exceed the insertion limit of 600 ps together.

Clock tree
----------

C10's clock tree stage ran with an input delay of 637 ps on ``scan_en`` and
``test_mode``, the budget of a registered input. After the tree the
``test_mode`` path to the clock gates, whose clock comes about 170 ps before
the registers', and the ``scan_en`` tree missed setup by up to 95 ps on 4,258
endpoints, and repair spent 11 minutes on them without gain. Both pins are
held for a whole mode, so the flow constraints now give them an input delay
of 0, and the later stages read that file. Read again with it on the tree's
database (placement estimates), the figures are:

================================= ================= =================
Figure                            C9                C10
================================= ================= =================
balanced clock leaves, SS         404 to 447 ps     360 to 406 ps
setup after the tree, SS          +1.2 ps           -43.6 ps
setup TNS after the tree          0.0 ns            -2.16 ns
hold after the tree, FF           +7.7 ps           -30.4 ps
================================= ================= =================

The setup misses are the longest wires of the row arrangement, from the
shared logic beside the pins to the westernmost macro (``wdata_in`` of
field macro 0) and to the selection registers. The hold misses are chain
links (``SI`` pins in the slice buffer and update stage), which C9's flow
did not time. Both are left to the ECO stage on extracted parasitics.

Global route
------------

The global route of C10 ended without overflow in 2 minutes (C9: 97 after
21 minutes). Usage was 46% on M2, 43% on M3, 33% on M4, 12% on M5 and 32%
on M6.

Detailed route
--------------

The detailed route ended with no violation after seven passes and 2 hours
and 7 minutes on 8 threads (C9: 3,224 after six passes, stopped). The
violations after each pass are listed below.

====== =========== ==========
Pass   Violations  Time (min)
====== =========== ==========
0      14,331      28
1      3,417       39
2      2,764       31
3      185         20
4      2           6
5      2           1
6      0           13
====== =========== ==========

Timing on the routed database
-----------------------------

Extracted from the routed database (``6_0_eco_start.spef``) and read with
the flow constraints, C10 misses setup by 167 ps at SS (TNS -20.3 ns on 656
endpoints) and hold by 16.8 ps at FF (126 endpoints, chain links in the
slice buffer). Placement estimates after the tree had read -43.6 ps. The
worst paths are listed below with the delay that their wires add.

============================================== ======== ====================
Path                                           Slack    Cause
============================================== ======== ====================
``u_sequencer.update_slot[1]`` to              -167.0   repair buffers on
``u_update.g_macro[3].valid_q[3]``                      long wires (106 and
                                                        146 ps)
``u_sequencer.update_spin`` to ``wdata_in``    -132.1   two repair buffers
of field macro 0                                        (46 and 131 ps), macro
                                                        clocked 64 ps before
                                                        the launch
============================================== ======== ====================

Both start at one register of the sequencer whose output reaches every
macro column over the 160 um of the row. The tree builder balanced the
register tree against the gated branches with seven delay buffers at its
root (175 ps) and the macros' tree with five, so the macros are clocked at
about 316 ps and the registers at 354 to 404 ps, which costs the write
paths into the macros about 60 ps. Copies of the sequencer's update
registers, one for each pair of macros, would cut the wire on these paths
from the RTL. That change was not made, since it would leave C10's netlist
apart from the RTL that sign-off compares it with.

ECO stage
---------

The ECO stage (``flow/rxa_partition/eco.tcl``) runs on the routed
database with extracted parasitics. Its first attempts resized, buffered
and inserted hold buffers, and each stopped:

- rebuffering and unbuffering read the incremental global route, which had
  no tree for a repair buffer's net (RSZ-0074),
- resizing a cell that the script had locked stopped repair (ODB-0359),
- with both mended, repair inserted 156 hold buffers, resized 1,656 cells
  and reached -30.6 ps on its own estimate, but the route of the 3,335
  touched nets took the guides of every net and began the whole block
  again (412,287 violations at 30% of its first pass). It was stopped.

The stage now swaps threshold flavours only, whose layouts are the same, so
no wire changes and no route runs. The swap also picked 75 stronger cells
of another width, which keep their old size in the new flavour. A master
swap with no global route started crashed the tool (signal 11), so an
incremental route is opened and left unused. A database written from that
session had lost the wires of every net on a swapped cell (3,183 open nets
in the first sign-off run, which was stopped), so the stage now writes its
swaps to a list and ``flow/lib/apply_swaps.py`` makes them on the routed
database outside any tool, refusing any swap that changes a cell's width. The stage swapped 1,397 cells
to a faster flavour and took setup from -167 ps to -72 ps (TNS -20.3 to
-2.1 ns) on its own parasitics. Hold (-16.8 ps at FF, 126 chain links) is
not repaired, because hold buffers need a route that keeps the other nets'
wires. The sign-off run on this database gives the figures that count
(section 7).

The routed layout after the ECO stage is ``runs/partition_routed.png``,
drawn by ``flow/lib/save_layout.py`` from the stage's DEF.

7. Sign-off of C10
==================

``signoff run`` read the ECO stage's database, GDS and views (``make
partition-timing-views`` with one corner for each session) and recorded
its figures in ``runs/signoff.csv``. Its verdict was SIGNOFF FAIL, since
thirteen rows of ``signoff/pending`` named checks that now passed. With
those rows removed, a second run without ``--record`` on the same files
read SIGNOFF OPEN, with 25 checks passed. Every check on the layout
passed: routing, parasitics, DRC, LVS (traced to the
cells' pins, since the kit has no LVS deck), the grid, power, the static
drop, the corners and the gate-level simulations of the final netlist. The
checks that stayed open are listed below and in ``signoff/pending``.

============ ======================================================
Check        Result
============ ======================================================
slack        setup -89 ps at SS from field macro 2 to
             ``mem_rdata[18]`` (81 of 173 outputs, 2.26 ns in all),
             -45 ps from ``core_rst_n`` to the update stage's clock
             gate enables (51 endpoints), hold -16.8 ps at FF on 66
             scan chain links in the slice buffer
clocks       clock slew at TT up to 80.5 ps against 60 ps on 118 of
             3,974 clock pins
electrical   130 pins over the slew limit at SS (worst 765 ps, on
             NOR2x1 gates driving long wires) and 2 over the
             capacitance limit (49.6 fF against 46.08 fF)
============ ======================================================

The static drop read 0.54% on VDD and 0.51% on VSS against 0.6%, power
78.9 mW, cell area 3,826 um2 and wire length 247 mm. Paths through the
field macros rest on their typical-only view and are estimates.

8. Unchecked and open
=====================

- The ECO stage repairs setup by threshold swaps only and adds no hold
  buffer. An incremental route that keeps the other nets' wires (guides
  only for the touched nets, or held nets as special wiring) was not
  tried.
- The slew misses were not mended, since repair_design was not run on the
  routed database.
- The copies of the sequencer's update registers for each pair of macro
  columns, and a clock tree whose macro and register branches meet without
  delay buffers at the root, were not tried.
- The clock slew misses at TT were not traced to their leaves.
- C10's synthesis was mapped without the clock period, which ORFS reads
  from the flow constraints' text. ``config.mk`` now gives it, and no run
  has been made with it.

9. Run C11 to global route
==========================

C11 was built from synthesis on 8 threads from the working tree of commit
f363f65 that was committed as c756b34:

.. code-block:: text

   make partition-grt PART_HOME=build/flow_part NUM_CORES=8

Its work area came out under ``$FLOW_HOME/build/flow_part``, since ORFS
runs in ``$FLOW_HOME`` and the relative ``PART_HOME`` counts from there.

Changes
-------

Two RTL changes answer the sign-off misses of C10 (section 7). The field
read data now passes the pair selection into an output register, so
``mem_rvalid`` comes three cycles after the access and ``mem_rdata`` leaves
from registers (C10: -89 ps at ``mem_rdata[18]``). The reset from the top is
registered once inside the partition before it reaches the clock gate
enables (C10: -45 ps from ``core_rst_n``). Both ports now carry the common
budgets of 637 ps and 587 ps. The hold margin of the flow rose from 8 to
25 ps after C10's routed hold miss of 16.8 ps on chain links. Synthesis was
mapped with ``ABC_CLOCK_PERIOD_IN_PS`` of 937 for the first time, and gave
22,885 cells and 4,931 um2 (C10: 22,254 cells).

Result
------

The figures below were read from the flow's logs of each stage.

================================= ================= =================
Figure                            C10               C11
================================= ================= =================
setup after the tree, SS          -43.6 ps          -6.2 ps
setup TNS after the tree          -2.16 ns          -0.01 ns
hold after the tree, FF           -30.4 ps          -18.8 ps
hold repair after the tree        full              stopped short
global route overflow             0                 0
setup at global route, SS         n/r               -54.2 ps
================================= ================= =================

Hold repair after the tree worked on 5,418 endpoints within the 25 ps
margin, inserted 602 buffers (+6.7% area) and stopped (RSZ-0064) at
-18.7 ps on ``u_slice_buffer.g_entry[1].data_q[65]``, a slice buffer
register fed from the ``row_slice_data`` port. Usage at global route was
44% on M2, 38% on M3, 33% on M4, 12% on M5 and 36% on M6, with 293 mm of
wire.

Unchecked and open
------------------

- C11 was not routed in detail, since the detailed route takes about two
  hours on 8 threads and would not have ended within the session. No
  sign-off ran on it, and the sign-off figures of the partition remain
  those of C10.
- The global-route paths at -54.2 ps were not read.
- The hold misses left after the tree were not traced. The slice buffer's
  port inputs have an input delay of 0 at the fast corner, so their hold
  rests on the buffers that repair adds near the pins.
- The copies of the sequencer's update registers were not made. Yosys
  merges equal registers with equal inputs even when they carry ``keep``
  (seen on a small case with read_slang and synth), so copies need a
  module that synthesis keeps.

10. Run C11 routed, ECO and sign-off
====================================

C11 was built again from synthesis on a new machine, from commit d08ec5c
(flow to routing, whose partition files equal c756b34's), with ``make
partition-final NUM_CORES=8``. Its figures up to global route equal those
of section 9, since the flow repeats exactly at a fixed thread count. The
ECO stage, views and sign-off ran from the working tree of b4e62ca, with
the routed ECO round switched off as committed next, with ``make
partition-eco``, ``make
partition-signoff NUM_CORES=6``, ``make partition-rules`` and ``make
partition-scan``. Synthesis to GDS took 2 hours 30 minutes, 2 hours of it
in the detailed route.

Detailed route
--------------

The detailed route ended with no violation after seven passes (C10: seven
passes). The violations after each pass are listed below; 243 mm of wire
and 341,577 vias.

====== =========== ==========
Pass   Violations  Time (min)
====== =========== ==========
0      13,121      25
1      2,559       35
2      2,240       30
3      120         20
4      2           5
5      2           0
6      0           3
====== =========== ==========

ECO stage
---------

Extracted from the routed database and read with the flow constraints
(``6_0_eco_start.spef``), C11 missed setup by 50.8 ps at SS (TNS -2.39 ns)
and hold by 22.5 ps, against -167 ps and -16.8 ps for C10. The worst setup
endpoint was ``wdata_in[13]`` of field macro 1. The threshold swaps
changed 138 cells and took setup to -0.86 ps on the swapped database
(TNS -1.3 ps), read in a session of its own.

The new routed round (``flow/rxa_partition/eco_route.tcl``) repaired slew
(21 buffers), setup (4 endpoints) and hold (625 buffers, stopped short by
RSZ-0064), legalised the new cells alone, cleared the wires of the 1,307
routed nets among the 1,953 that the repairs touched, and routed
incrementally. Its global route wrote guides for every net (more than
300,000), and the detailed route then routed every net again over the kept
wires: 445,353 violations at 30% of its first pass, 25 minutes in, when it
was stopped. A second trial cleared the guides of every net that kept its
wires before the detailed route, which then read 27,199 guides; it had no
violation at 20% of its first pass and 445,850 at 40%, 20 minutes in, when
it was stopped, so the guides were not the cause, and the cause was not
traced. The round is off in the flow (``ECO_ROUTE = 0``), the guide
clearing was taken out again, and the swapped database went to the final
report and GDS as it was.

Sign-off
--------

``signoff run`` on the ECO stage's database, GDS and views (one corner a
session) read SIGNOFF FAIL: 23 checks passed, ``ir`` failed, and
``slack``, ``clocks`` and ``electrical`` stayed open under their rows in
``signoff/pending``. Every check on the layout but the drop passed: DRC,
LVS, routing, parasitics, the grid, power, the corners, gate-level
simulation of the final netlist, crossings and the macros.

============ ======================================================
Check        Result
============ ======================================================
slack        setup -0.86 ps at SS on 4 of 8,900 endpoints
             (``u_update.g_macro[7].valid_q[1]`` to
             ``u_select.decision_field[0]``); hold -20.8 ps at FF
             (207 endpoints, 1.27 ns in all), -19.5 ps at SS, -18.0
             ps at TT, at the slice buffer's ``row_slice_data`` inputs
             and on scan links
clocks       clock slew at TT up to 111.4 ps against 60 ps on 129 of
             4,104 clock pins (``seed_q[1]`` and others)
electrical   65 pins over the slew limit at SS (worst 547 ps at the
             input of repeater ``place4560``), 16 at TT and 1 at FF;
             the six ``scan_in`` and six ``scan_out`` ports meet flops
             with no buffer between
ir           static drop 0.676% on VDD against 0.6%, at
             ``clkbuf_leaf_22_core_clk`` (10.4, 26.7 um)
============ ======================================================

Power read 79.0 mW, cell area 4,092 um2 (C10: 3,826) and wire length
243 mm. Paths through the field macros rest on their typical-only view and
are estimates. ``runs/signoff.csv`` holds the run's figures.

The project's own checks on the final layout: the scan shift simulation
passed 6 of 6 chains (684 flops each, 1,432 shift cycles, 51 s in
Verilator); the rule check found no padding violation among 6,597 padded
cells, and 79 pieces of clock trunk wire off M5 and M6 beyond pin access,
90.1 um in all (the longest 11.1 um of ``clknet_1_0_0_core_clk`` on M4),
so ``make partition-rules`` fails. The routed layout is
``runs/partition_routed.png`` (``make partition-routed-image``).

Unchecked and open
------------------

- No hold buffer is in: the routed ECO round restarted the whole route.
  The input hold misses rest on the port budget's minimum input delay of 0
  at the mean clock arrival, against registers clocked up to 20 ps later.
- The slew misses sit on placement repeaters whose routed wires came out
  longer than estimated; no repair_design ran on the routed database.
- The scan ports lost their buffers somewhere between placement and the
  tree's chain reorder (C10 passed ``port_buffers``); not traced.
- The drop rose from 0.54% (C10) to 0.676% with 266 um2 more cells; the
  grid was not changed.
- The detailed router left 90 um of trunk wire below M5, which the global
  route's layer range does not bind.

11. Run C12
===========

C12 was built from synthesis on 8 threads in ``build/flow_part`` with
``make partition-grt NUM_CORES=8``, then ``make partition-signoff
NUM_CORES=8``, ``make partition-rules``, ``make partition-scan`` and ``make
partition-routed-image``. The route started from commit 2456aec. Three
trials to global route on the way there (commits cd65624 to 3a0ceea) are
described below, because each one changed the next. The RTL is that of
c756b34, unchanged.

Diagnosis of C11
----------------

The causes below were read from C11's sign-off reports and databases.

Hold. Of the 207 endpoints that missed hold at FF, 173 are registers fed
from input ports (102 ``mem_wdata_q``, 24 ``steps_q``, 16 ``interval_q``,
13 ``temp_value_q``, 8 slice buffer entries from ``row_slice_data``, 5
``mem_addr_q``, 4 ``seed_q``, ``mem_sel_q``) and 34 are scan links. The
port budgets count from the register nearest the mean clock arrival. The
flow read the SDC before the clock balance buffers, so its reference
register (``u_update.g_macro[4].order_q[4]``) ended 8 ps later than
sign-off's (``u_update.g_macro[4].priority_q[32]``) at FF, and every input
looked 8 ps better for hold in the flow. Repair itself stopped after one
sweep of its endpoints:

.. code-block:: text

   [INFO RSZ-0046] Found 5418 endpoints with hold violations.
        5410 |       0 |     602 |            0 |    +6.7% | -18.715 | -1019.646 | u_slice_buffer.g_entry[1].data_q[65]$_DFF_P_/D
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

Slew. Every one of the 65 pins over the limit at SS is on a net driven by
a NOR2x1 with three loads. The placement estimate of the worst was 281 ps
at ``place4560/A`` against 547 ps extracted, and the seven worst nets came
out 1.54 to 1.95 times their estimate. The twelve scan ports had no buffer
after the stitch (``3_3_place_gp.odb``), because the flow buffers ports
before the chains are joined to them.

Clock slew. The 129 clock pins over 60 ps at TT are the registers of five
leaf nets of 30 registers each (10 of the fifth), every one driven by a
balance buffer ``BUFx4_ASAP7_75t_L`` (``clock_balance_1_5`` and others).
The four field macro clock pins on ``clknet_leaf_19`` and
``clknet_leaf_21`` read 85 to 95 ps; sign-off does not count them.

Drop. The worst points sit at rail ends beside the field macros: east of
macro 0 (``clkbuf_leaf_22_core_clk``, 4.73 mV), east of macros 1 and 6 and
west of macro 3 (VSS, 0.574%). Rows stop at the macro halo, and the first
via stack of the regular M5 pitch stood up to 2.4 um away (row start 9.99
um, strap 12.372 um). The average drop was 0.11 mV.

Trunk layers. The 79 pieces are of two kinds. Twenty-eight pieces, 53.2 um,
are real trunk segments on three nets (``clknet_1_0_0_core_clk`` 25.1 um,
``delaynet_13_core_clk`` 18.6 um, ``delaynet_20_core_clk`` 9.4 um), and
their global-route guides already ran on M4 (83.8 to 108.3 um at y = 35 to
37.6 um). The first two reach only buffers, so the global router held them
to M5 and M6 and still placed them on M4, where M6 had no room. The third
reaches two clock gates, whose clock pin the router counts as a register
clock, so it got the signal layers. The other 51 pieces, 37.0 um, are
jogs of 0.1 to 2.6 um at cell pins just outside the check's 1 um access
window.

Changes
-------

The fixes are listed below with their commits.

========= ==========================================================
Commit    Change
========= ==========================================================
011a63a   the scan stitch puts a BUFx2 beside every scan port and
          removes the tie that scan_out leaves
c64d048   balance buffers take the leaf driver's master (first trial)
43e4fc6   SDC read after the balance, ``repair_design`` after the
          tree, a BUFx2 in front of every hold endpoint still under
          the margin with 60 ps of setup slack
3e4345e   ``SLEW_MARGIN`` of 50%, from the 1.95 ratio above
505f939   half-pitch M5 pairs reach one regular pitch beyond each
          macro column
cd65624   up to ten rounds of endpoint buffers
a28fb0a   the driver's master only for leaves of more than 12
          registers
3a0ceea   balance buffers legalised before the SDC and repair
2456aec   tree cells locked while the repair buffers are legalised
========= ==========================================================

The trunk layers were not changed. A script that routed the trunks into
clock gates again on M5 and M6 changed no guide on C11's global route
database, but that session held no routes in memory, so the trial decided
nothing. The cause found afterwards, M6 without room, is not one that a
layer setting mends, and the script was not kept.

Trials to global route
----------------------

Each trial was judged after the tree and at global route before the next
one, with the figures below from the flow's logs.

============= ============ ========== ============= ============ ========
Trial         Setup, tree  Hold, tree Legalisation  Setup, GRT   Overflow
============= ============ ========== ============= ============ ========
C11           -6.2 ps      -18.8 ps   0.2 um, +2%   -54.2 ps     0
1 (cd65624)   -71.3 ps     +14.1 ps   1.1 um, +17%  not run      n/a
2 (a28fb0a)   -52.1 ps     +22.3 ps   0.6 um, +8%   -133.9 ps    0
3 (3a0ceea)   -47.6 ps     +22.3 ps   0.6 um, +8%   -117.5 ps    0
C12 (2456aec) -58.3 ps     +22.5 ps   0.6 um, +8%   -112.5 ps    0
============= ============ ========== ============= ============ ========

The legalisation column gives the mean move and the growth of wire length
in the legalisation after repair. With the driver's master on every leaf,
the balance needed seven rounds and 1,536 buffers (C11: four and 703). In
trial 2 all 188 setup misses after the tree were port inputs
(``mem_wdata_q``, ``u_slice_buffer``). Their paths carry up to six hold
buffers, and ``mem_wdata_q[77]`` in trial 3 missed setup at SS by 40 ps
through seven buffers while it met hold at FF by 75 ps:

.. code-block:: text

    637.0 1008.2 ^ input external delay
      8.4 1016.6 ^ mem_wdata[77] (in)
     37.3 1053.9 ^ hold11850/Y (BUFx2_ASAP7_75t_L)
     39.7 1156.6 ^ input705/Y (BUFx2_ASAP7_75t_L)
     25.9 1251.7 ^ hold11853/Y (BUFx2_ASAP7_75t_L)
    -40.3   slack (VIOLATED)

In C12 repair began at -55.5 ps on ``mem_wdata_q[1]`` and, unlike C11,
made more than one sweep, so these paths got buffers for a deficit that
the database after legalisation no longer shows. Legalising the balance
buffers first (trial 3) moved cells by 1,196 um in all and changed little.
Locking the tree (C12) left the legalisation after repair almost as in
trial 3 (19,925 um in all against 19,945 um), so the tree cells were not
what moved, and the lock had no effect. Why the repair's figure and the
final one differ by so much was not traced. The endpoint rounds of
43e4fc6 added 160 buffers in C12, against thousands from repair.

Routing was started from C12's global route at -112.5 ps with no
overflow, which is not the nearly met timing that a detailed route should
start from. It was started because no further trial could finish before
the run's end, and the routed database is the only way to judge the grid,
clock slew, slew and port buffer changes. The ECO stage's threshold swaps
are left to recover what they can.

Detailed route
--------------

When this record was written the detailed route was in its third pass,
about two hours in, so the ECO stage, the views, sign-off, the rule and
scan checks and the routed picture had not run, and the run table has no
routed C12 row. The passes so far are listed below.

====== ============ ============
Pass   C11          C12
====== ============ ============
0      13,121       14,885
1      2,559        5,599
====== ============ ============

Unchecked and open
------------------

- The cause of the over-buffered port inputs is not known, so hold against
  setup at the ports is the first item for the next run. The tree lock of
  2456aec had no effect and can be taken out with it.
- The trunk pieces below M5 are not fixed. Room for the trunks on M6, or a
  trunk route ahead of the signals, was not tried.
- No grid figure was read before routing. The flow's own drop analysis on
  C11's tree database, with its default activity, repeated the rail-end
  points (4.1 mV at ``clkbuf_leaf_22_core_clk``) beside a hotspot at
  ``place4174`` that sign-off does not show, so it was not used to judge
  the new straps.
- The SLVT share after the balance change was not counted.
- None of the five fixes has a sign-off figure yet, and the rows in
  ``signoff/pending`` keep C11's figures.

12. Run C13
===========

C13 is C12's flow, merged into the main line (dbfcc77), with two changes
for the over-buffered port inputs of C12:

- Every input is launched by a top register, so the port budgets now give
  inputs a minimum delay of 25 ps after the mean clock arrival in both
  modes (28068dd), and the top meets the rest of the hold requirement
  through the partition's fast view. With a minimum of 0, C11's 173 port
  inputs missed hold by up to 20.8 ps, and C12 put up to six hold buffers
  on them.
- The hold margin is 15 ps (8c8a217). With 25 ps, C12's repair buffered
  port inputs for a deficit that it then traded against their setup.

C13 was built from synthesis on 8 threads in ``build/flow_part`` from
8c8a217 with ``make partition-signoff NUM_CORES=8``. Synthesis to GDS took
3 hours 5 minutes, 2 hours 25 minutes of it in the detailed route.

============================= ========= ========= =========
Figure                        C11       C12       C13
============================= ========= ========= =========
setup WNS after tree (ps)     -6.2      -58.3     +4.6
hold WNS after tree (ps)      -18.8     +22.5     +14.9
setup WNS at global route     -54.2     -112.5    -370.7
detailed route passes         7         n/a       7
violations after pass 0       13,121    14,885    15,270
setup WNS routed (ps)         -50.8     n/a       -256.5
hold WNS routed (ps)          -22.5     n/a       -40.8
setup WNS after swaps (ps)    -0.86     n/a       -187.9
============================= ========= ========= =========

The ECO stage's figures are its own, on the extracted database. Its
sign-off run read SIGNOFF OPEN with 23 checks passing (DRC, LVS, routing,
the grid, power, equivalence and gate-level simulation among them):

============ ====================================================== ==========================
Check        C13                                                    C11
============ ====================================================== ==========================
setup at SS  -187.9 ps, 78 endpoints, 1.96 ns in all                -0.86 ps, 4 endpoints
hold at FF   -40.8 ps, 6 endpoints, 0.056 ns in all                 -20.8 ps, 207 endpoints
clock slew   133.1 ps at TT on 63 of 4,104 pins                     111.4 ps on 129 pins
slew at SS   79 pins over, worst 1,098 ps at ``_30405_/B``          65 pins, worst 547 ps
capacitance  1 pin over (23.6 fF against 23.04 fF)                  none
drop (VDD)   0.653% at ``clkbuf_leaf_18_core_clk``                  0.676%
scan ports   buffered (``port_buffers`` passes)                     12 without a buffer
cell area    3,935 um2                                              4,092 um2
============ ====================================================== ==========================

The port budget took away every port input hold miss and 157 um2 of hold
buffers, and the scan ports now have their buffers. Two new misses came in.

Setup. Every failing endpoint is a field macro's write data input through
its write multiplexer, whose select comes from ``u_sequencer.busy``. One
BUFx3 (``place4631``, at x = 124.8 um) drives the multiplexers of bit 24
of macros 0, 2 and 4 at x = 12.3, 51.4 and 87.4 um, 112 um of wire that
costs 450 ps at SS and leaves 1.1 ns of slew at their inputs:

.. code-block:: text

     3   65.4   52.4   59.1  815.5 v place4631/Y (BUFx3_ASAP7_75t_SL)
     1    5.8   90.5  520.7 1336.2 v _30177_/Y (AO21x1_ASAP7_75t_SL)
               67.9    1.1 1337.3 v g_field[2].u_field_ram.u_macro/wdata_in[24] (fakeregfile_64x64)
                          -187.9   slack (VIOLATED)

The placement estimate of the same path was -24.9 ps, and the partition
repairs nothing on the global route's parasitics, so the wire was never
buffered. C11 had the same kind of endpoint worst (-50.8 ps before its
swaps).

Hold. The six endpoints are scan links between the update stage's macro
groups, whose routed clocks arrive 82 ps apart at FF (195.2 ps at
``u_update.g_macro[5].field_q[1]``, 277.0 ps at
``u_update.g_macro[7].field_q[30]``), more than the one hold buffer in
the link covers.

The fix for both (5a5915e) is repair on the global route's parasitics,
which C5 had dropped when its router overflowed and took half an hour
per round. Run C14 takes C13's tree database through that stage.

Unchecked and open
------------------

- The drop (0.653%) and the clock slew at TT (133 ps) still miss. The
  longer M5 pairs beside the macros took the drop down by 0.02 points,
  and the leaf driver masters did not bring the clock slew under 60 ps.
- The tile was not built on C13's views, since C13 misses setup by
  188 ps; the tile's runs stay on C11's views.

13. Run C14
===========

C14 is C13's tree database taken through the global route stage with the
repair of 5a5915e, on 6 threads in a work area of its own. The repair on
the route's parasitics inserted 474 buffers for slew and capacitance, 144
for setup and 304 for hold, and the stage ended at +4.1 ps of setup slack
(C13 at the same stage: -370.7 ps, C11: -54.2 ps) with no overflow.

Its detailed route ran on 7 threads for 2 h 10 min and reached no
violation in six passes (14,870, 3,220, 2,603, 105, 9, 0). The scan shift
simulation (``make partition-scan``) passes all 6 chains. The ECO stage
then found setup at -8.8 ps and hold at +12.1 ps on the extracted
database. Its threshold swaps reached +0.7 ps, but one of the six swapped
cells had been sized up, and kept at its old width in the faster flavour
it left setup at -22.7 ps. From ff53c5e the ECO stage drops a round that
ends worse than it began, and C14's database went to sign-off as routed.

Sign-off of C14 (``signoff run`` from the tree of e8af4d2 with that ECO
fix, in a work area whose views are C14's):

================================ ===================== =====================
Figure                           C13                   C14
================================ ===================== =====================
setup WNS at SS                  -187.9 ps (78 ends)   -5.0 ps (2 ends)
setup TNS at SS                  -1.96 ns              -0.008 ns
hold at FF                       -40.8 ps (6 ends)     +12.1 ps
hold at SS and TT                pass                  +15.0 ps, +19.9 ps
pins over the slew limit at SS   79                    0
pins over the capacitance limit  1                     0
clock slew at TT                 133.1 ps (63 pins)    137.6 ps (62 pins)
static drop on VDD               0.653%                0.650%
cell area                        3,935 um2             4,061 um2
sign-off                         OPEN, 23 pass         FAIL, 23 pass (*)
================================ ===================== =====================

(*) The one failing item is the pending row of the electrical check,
which no longer fails and was then removed from ``signoff/pending``; the
run is otherwise OPEN on slack, clocks and ir. The two setup misses are
the input ``row_slice_data[45]`` to ``u_slice_buffer.head[45]``. DRC,
LVS, routing, equivalence, gate-level simulation and mutants pass.
``make partition-rules`` on C14 finds no padding violation and 107 clock
trunk wires off M5 and M6 beyond pin access, 178.9 um in all (C11: 79 and
90.1 um). The routed picture ``runs/partition_routed.png`` is C14's.

C14's views were not yet used by a tile: the tile of T38 is built on
C11's.

14. Run C15
===========

C15 is C14's flow built again from synthesis on a new machine, from a
clean checkout of 613b3bc with the abstract change of d58ecbc, by ``make
partition-cts`` on 8 threads, ``make partition-grt`` on 6, ``make
partition-route`` on 7 and ``make partition-signoff partition-rules
partition-scan`` on 7, the thread counts of C13 and C14 at each stage.
Synthesis to the tree took 16 minutes, the global route 14 and the detailed
route 1 h 50 min. The one change is the abstract, which now lists each M6
supply pin as pieces of 2.7 um for the tile's grid analysis (Runs I1 to
I5: Static IR Drop Before Routing, section 9); the GDS, the database and
the timing views are built as before.

Every figure repeats C14's. The global route ended at +4.1 ps, the
detailed route took the same six passes (14,870, 3,220, 2,603, 105, 9 and
0 violations), and the ECO stage read -8.8 ps and +12.1 ps and dropped its
swaps as in C14. The sign-off run reads SIGNOFF OPEN with 24 checks
passing:

================================ =====================
Figure                           C15
================================ =====================
setup WNS at SS                  -5.0 ps (2 ends)
hold at FF, SS and TT            +12.1, +15.0, +19.9 ps
clock slew at TT                 137.6 ps
port skew                        19.9 ps
static drop on VDD               0.650%
power                            79.4 mW
cell area                        4,061 um2
================================ =====================

Its open checks are slack, clocks and ir, each on its pending row. ``make
partition-scan`` passes all 6 chains, and ``make partition-rules`` fails on
the same 107 trunk pieces off M5 and M6 as C14, with no padding violation.
The routed picture was not drawn again, since the layout is C14's.


15. Run C16
===========

C16 is C15's partition built again from synthesis on a new machine, from a
clean checkout of 51b4399 by ``make partition-views`` on 14 threads, with
nothing else running until its global route ended. Synthesis to the global
route took 14 minutes, the detailed route 33 minutes and the finish, ECO
stage and views 9 minutes, 56 minutes in all (C15: 2 h 20 min on 6 to 8
threads). The detailed route took the same six passes as C15 (14,870,
3,220, 2,603, 105, 9 and 0 violations), so the router's result does not
depend on the thread count here, and the wire length repeats to the um
(250,042 um).

The sign-off ran at ad55b58, whose locked limits plan 22,000 cells for
the partition, and its size check passes (21,688 logic cells against
33,000). It reads SIGNOFF OPEN with 24 checks passing, and every figure
repeats C15's:

================================ =====================
Figure                           C16
================================ =====================
setup WNS at SS                  -5.0 ps (2 ends)
hold at FF, SS and TT            +12.1, +15.0, +19.9 ps
clock slew at TT                 137.6 ps (62 pins)
port skew                        19.9 ps
static drop on VDD               0.650%
power                            79.4 mW
cell area                        4,061 um2
================================ =====================

``make scan-partition`` passes all 6 chains, and ``make partition-rules``
fails on the same 107 trunk pieces off M5 and M6 (178.9 um), with no
padding violation. Views written from the partition's global route
database, which rest on placement estimates, were compared with C16's
routed views before the tile was built: the fast view's clock tree path
read 193.3 to 262.8 ps against the routed 150.2 to 251.1 ps, and the hold
constraints of the input pins 37 ps higher on average, so the tile was
built on the routed views alone.
