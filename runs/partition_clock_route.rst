================================================
Partition Clock Tree and Global Route (C1 to C5)
================================================

1. Runs
=======

The partition was taken from the P6 placement through clock tree synthesis
and global routing in its own work area (``make partition-grt``, 6 threads),
with the slow and fast corners loaded together, hold repaired at the fast
corner with an 8 ps margin, timing repaired after the tree against the SDC
read again, padding set before every legalisation and clock trunks held to
M5 and M6. No run reached detailed routing.

2. Cause and fix
================

Hold at the scan inputs
-----------------------

The first tree (C1) clocked the registers between 301 and 433 ps at the slow
corner. The chains had been stitched by position before the tree, so a shift
path often ran from an early leaf net to a late one. Hold repair stopped at
its buffer limit:

.. code-block:: text

   [INFO RSZ-0032] Inserted 5238 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

The chains are now regrouped after the tree (``flow/lib/scan_order.tcl``):
each chain keeps its flip-flops and ports and visits its leaf clock nets one
after the other. Sink clusters of 30 within 60 um cut the slow-corner spread
of register arrivals from 132 to 100 ps. Hold TNS before repair fell from
-21.5 to -9.7 ns, and repair then closed hold with 1,583 to 2,277 buffers.

Clock gate enables
------------------

After the tree, every failing endpoint is the enable of a clock gate. The
builder clocks a gate about 180 ps before the registers' mean arrival, and
the enables come from ports whose budgets count from that mean. The reset
(``core_rst_n``), ORed into every enable, missed by 345 ps, and the slice
buffer gates, enabled from ``row_slice_valid``, by 88 ps:

.. code-block:: text

   Startpoint: row_slice_valid (input port clocked by core_clk)
   Endpoint: u_slice_buffer.u_head_gate.u_icg
             (rising clock gating-check end-point clocked by core_clk)
         637.0 1029.3 ^ input external delay
           0.9 1148.5 ^ u_slice_buffer.u_head_gate.u_icg/CLK (ICGx2_ASAP7_75t_L)
         -54.7 1063.8   library setup time
                -88.1   slack (VIOLATED)

The reset now keeps 600 ps of the cycle in the partition (input delay
337 ps), which the top can meet from a reset register beside the channel.
Delaying the late gates' clock pins by up to four buffers took the slice
buffer gates from -88 to -15 ps on a repaired tree, but repair after it ran
ten times slower and had not converged after 15 minutes, so it was
withdrawn.

Global route overflow
---------------------

Global routing overflowed in the strips east of the macro columns, on the
horizontal layers, where each strip carries its lanes' buses between the
macro pins and the shared logic. With M5 straps at 1.35 um, density 0.62
and the platform's 25% reserve it overflowed in 2,800 cells. M5 at 2.7 um
with extra straps only over the macro columns did not change that. Density
0.56 with a 10% reserve on M3 to M6 (20% on M2) left 1,424 cells and 1,821
tracks of overflow after five passes. With congestion allowed, the passes
after repair held it between 1,057 and 1,181 cells (1,769 to 1,423 tracks),
and the run was stopped after 31 minutes of global routing.

3. Result
=========

The figures of the runs are listed below (slow corner for setup, fast for
hold, placement estimates after the tree).

===================== ============ ============ ============
Figure                C1           C2           C5
===================== ============ ============ ============
setup WNS             -80 ps       -86 ps       -82 ps
setup TNS             -0.47 ns     -0.52 ns     -0.56 ns
failing endpoints     9            9            21
hold WNS              stopped      +8.0 ps      +5.9 ps
hold buffers          5,238        1,583        2,277
register spread, slow 132 ps       95 ps        134 ps
insertion, slow       433 ps       432 ps       453 ps
global route          not reached  overflow     1,057 cells
===================== ============ ============ ============

4. Unchecked and open
=====================

Detailed routing, fill, GDS and the routed sign-off were not reached, so
antenna, DRC, LVS, extracted timing and the trunk layer rule on real wires
are unchecked. The overflow needs more horizontal capacity east of the
macros: a wider outline, M6 straps at a wider pitch (halving their pitch
changed the drop by nothing, so doubling it should cost little), or fewer
bus wires per lane strip. The clock gate enables need either a tree that
clocks the gates close to their registers or enables that leave a register
inside the partition. The static drop was 0.39% in the project's own
analysis at default activity, not yet at the workload's power.
