=====================================
Partition Trial Placement (P1 to P6)
=====================================

1. Runs
=======

The partition was synthesised at the slow corner and placed through global
placement on its floorplan (eight field macros in four MY columns, signal
pins on the east edge, 52% starting utilisation), at 937 ps with scan
flip-flops and clock gates in. The commands were ``make partition-gp`` and
``make partition-check``, on 8 threads.

2. Cause and fix
================

The first placement (P1) missed by 231 ps. Its worst paths were the read of
the slice buffer's pointer into the update stage (-137 ps), the 32-way
selection (-163 ps), and the field macro output to ``mem_rdata`` (-230 ps
against a 350 ps share). The worst path of P1 ran from the slice buffer's
read pointer through 27 levels of AO/OA cells into a candidate register:

.. code-block:: text

   Startpoint: u_slice_buffer.read_pointer[1]$_SDFFE_PN0P_
   Endpoint: u_update.g_macro[7].valid_q[0]$_DFF_P_
                               -231.4   slack (VIOLATED)

The RTL was restructured in response. The couplings now come from a head
register of the slice buffer, the field update is a 6-bit add with an
increment or decrement select of the upper bits, and the trial sign uses a
carry-save step and a prefix carry tree. The first-level priority compares
of the selection moved into the update stage, where the priorities are
already known. Slice buffer occupancy became a thermometer code, so the late
``row_slice_valid`` steers only a final select. The field read data for
``mem_rdata`` is selected by registered one-hot pair enables and given a
500 ps share, because loads and readouts are not on the row loop.

ABC's area script mapped the datapath better than its speed script at this
size (P2 to P3, -163 to -137 ps), so the area script was kept. Packing the
macro columns toward the west edge (P5) lost 27 ps against even columns, so
the even columns stayed.

3. Result
=========

The before-and-after figures are listed below.

================ ========== ==========
Figure           P1         P6
================ ========== ==========
WNS              -231 ps    -17.6 ps
TNS              n/a        -1.36 ns
cells            28,266     21,964
flip-flops       3,761      3,846
SLVT share       13.6%      5.6%
utilisation      55.7%      53.3%
================ ========== ==========

All 158 failing endpoints of P6 are in the selection tree, about 30 levels of
mostly SLVT inverting cells ending in the running-best registers. The worst
path of P6 is ``u_update.g_macro[4].valid_q[3]`` to
``u_select.g_best[5].value_q[33]`` at -17.6 ps, inside the trial netlist's
target of -47 ps (5% of the period).

4. Unchecked and open
=====================

The placed picture (``partition_placed.png``) shows the strip between the two
western macro columns almost empty, because the logic gathers toward the
east pins and the selection tree. The partition could be narrower with a
floorplan that uses that strip. The static IR drop of the partition grid,
from OpenROAD's analysis with the field macros at 3 mW each and sources on
the M6 straps, was 1.18% against the 0.6% share. Padding is applied at
detailed placement only, so the globally placed database that CI reads has
no padding. The placed-design check (``scripts/check_floorplan.py``) was
seen to fail on a copy of the P6 figures with a west pin, 61% utilisation, a
macro in R0, a chain of 1,200 flip-flops and a 46% SLVT share.
