===============================
Tile Trial Placement (T0 to T3)
===============================

1. Runs
=======

The tile (563.3 x 135.5 um, partition abstract placed four times, eight
banks in four pairs, middle channel of 11.88 um) was placed through global
placement at 937 ps at SS and global-routed on M2 to M7. The commands were
``make tile-place``, ``make tile-check``, ``make tile-image`` and
``signoff run signoff/rxa_tile.toml --early`` on the placed database, on 6
threads. T0 is the placement of commit 76693b1. T1 and T2 used the top RTL
as it stood in the working tree during the run, with nine top scan chains,
so their figures are estimates until that RTL is committed. T2 was placed
with the scripts of commit 6930c89, and T3, which adds a setup repair after
placement, with those of commit 135db76.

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

The channel's M6 carried 117 nets at the cut in T0 after two congestion
iterations and 143 after the flow's 30, close to its derated capacity. The
figure of 34 came from the earlier run with the channel keep-out, routed
with two iterations, in which the channel held only 295 nets and 386 went
over the partitions although the channel still had room. That run was not
repeated with 30 iterations. On T0 the 30 iterations changed little (total
overflow 115,946 against 117,768, and 483 nets in the channel against 482),
so the channel is simply full there. The two M6 strap pairs in the channel
take about 23 of its 182 M6 tracks, and the reserved tracks are on M7 only.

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
edges after two congestion iterations, as in the earlier tile runs, since
the flow's 30 iterations took more than an hour on these placements and
changed the total by 2% on T0 (M2 74,223, M3 20,843, M4 14,112, M5 1,619,
M6 4,874, M7 275).
Cells are counted from their placed origins.

=========================== ============ ============ ============
Figure                      T0           T1           T2
=========================== ============ ============ ============
cells in west column        4,499        20           1,661
cells in west channel       4,687        323          109
cells over west partitions  71           1,483        1,028
cells over banks            159          14,647       1,258
netlist nets column-store   538          n/r          663
route nets at x = 120 um    768          n/r          726
of which over partitions    286          n/r          428
overflow M2                 52,459       n/r          89,625
overflow M3                 15,149       n/r          22,341
overflow M4                 35,784       n/r          36,954
overflow M5                 1,359        n/r          2,037
overflow M6                 12,913       n/r          15,323
overflow M7                 104          n/r          477
overflow total              117,768      n/r          166,757
placed WNS                  -396 ps      -927 ps      -243 ps
placed TNS                  -60.9 ns     -356 ns      -102.6 ns
=========================== ============ ============ ============

The placed picture of T2, now replaced in ``tile_placed.png`` by that of T10, showed the regions as described here. T3 differs from it only
in cell sizes and 17 buffers. The regions did what they were meant to do:
the channel is empty of logic and every named unit sits in its region. Routing did not improve. The cells
over the partitions and banks in T2 are the 2,332 buffers that
``repair_design`` adds after the regions are removed, placed on the straight
line of their nets and not yet legalised, so their nets are routed over the
partitions. The nets between the column and the store rose from 538 to 663
on the newer RTL, because the readout stream's port registers (two entries of 132 bits,
unnamed after flattening) stay at the ports while their load multiplexers
join the store, so each output bit crosses the channel twice. A labelling by
majority of neighbours was tried outside the flow and gave 683.

The worst paths of T2 at SS, after ``repair_design`` on placement
parasitics, are listed below.

============================== ================================== ======== =========
Start                          End                                Slack    Endpoints
============================== ================================== ======== =========
``unit_rst[3]``                ``u_exchange.g_ladder[*].t_entry`` -243 ps  210
``u_run_control.state[1]``     ``u_exchange.position_map``        -205 ps  149
``u_run_control.state[1]``     ``u_exchange`` ladder gate enables -128 ps  30
``u_arbiter`` queue head valid ``u_arbiter.head_pointer``         -127 ps  8
``u_run_control.state[1]``     ``u_run_control.stop_q``           -104 ps  1
============================== ================================== ======== =========

The worst path ran from the reset register through four wire buffers of
about 40 ps each, a chain of five BUFx2 cells from synthesis (465 ps) and a
NOR2 into a net of six wire buffers to the ladder registers. The register
crossing meets its 937 ps bound with 571 ps to spare, and the fabric and
stream ports meet their budgets. These paths were long only because
placement ran without timing. In T3 ``repair_timing`` after the repair
resized 350 cells (218 of them to SLVT) and added 17 buffers, which closed
all 1,577 failing endpoints:

.. code-block:: text

       0* |  0 | 350 |  0 | ... |  -242.675 | -13094.5 | -102616.8 | 1577
    final |  0 | 350 | 17 | ... |     0.029 | -10000.0 |       0.0 |    0
   [INFO RSZ-0051] Resized 350 instances: 132 up, 0 up match, 0 down, 218 VT

T3 was then legalised with ``detailed_placement`` in a separate session and
global-routed with two iterations. The total overflow was 121,118 (M2
44,976, M3 18,834, M4 33,530, M5 4,514, M6 18,312, M7 952), against 117,768
for T0. The channel now carries 507 nets at x = 120 um, which fills it, and
205 still go over the partitions. On global-route parasitics WNS was
-248 ps, because those 205 nets take the overflowing path. The remaining
overflow lies over the west partitions (21,362) and between the banks
(6,864).

The placed check of T3 gives WNS 0.0 ps and TNS 0.0 ns at SS, an SLVT share
of 8.4% (4,090 of 48,480 cells), eight core chains of 828 to 832 flip-flops
and a fabric chain of 96, and no fault. The early sign-off run gave
SIGNOFF PARTIAL on T2 and on T3 once the scan ports had a port entry for
mode func:

.. code-block:: text

   PASS  constrained  19 of 19 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  sdc          21 of 21 items passed
   SIGNOFF PARTIAL rxa_tile (not signed off): 5 passed

5. Unchecked and open
=====================

- The global route figures of T2 and T3 are from two congestion
  iterations. Only T0 was also routed with 30.
- The channel is full once the buffers are legal. The next run must cut the
  crossing nets from 663 to below about 500. The region labelling must keep
  a register's load multiplexers with the register, for example by a
  min-cut labelling between the two regions.
- Timing-driven placement is off for the tile, and T3's timing rests on
  placement parasitics with unlegalised buffers.
- The partition's pins alternate M4 and M6. In the mirrored copies (MX,
  R180) the M6 pins fall off the tile's M6 grid. A mirrored copy keeps a
  layer on grid only when the partition height is an odd multiple of half
  that layer's pitch. The height of 61.56 um is one for M4 (0.048 um) but
  not for M6 (0.064 um), and no height is one for both. Putting every
  partition pin on M4 fixes it in the partition's flow.
- The placed check's chain lengths read 0 on T2, where repair had buffered
  the chain ends. The check now steps over buffers.
- The static IR drop of the top grid was not measured. OpenROAD's analysis
  of the placed tile (banks at 8 mW, partitions at 24 mW, fed on every M9
  strap) stopped first on cells off their rows (PSM-0069) and, after
  legalisation, on the resistance map (PSM-0021), so the script was not
  kept.
- ``make tile-synth`` in the Makefile still builds in ``build/flow/rxa_tile``,
  while the tile flow and the sign-off configuration use
  ``build/flow_tile``.
