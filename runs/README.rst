================
MAREEBA-RXA Runs
================

1. Run table
============

The runs that decided something are listed below, newest last. Timing is at
SS with 5% OCV, 30 ps setup uncertainty, ideal clocks before the clock tree,
scan flip-flops and clock gates in. Hold, overflow and DRC count wait for the
clock tree and routing. Area is the standard-cell area without macros.

==== ========= ========== ============== ========= ========== ==== ======== ====== ========
Run  Commit    Level      Stage          WNS (ps)  TNS (ns)   Hold Overflow DRC    Area um2
==== ========= ========== ============== ========= ========== ==== ======== ====== ========
P1   n/r       partition  global place   -231      n/a        n/a  n/a      n/a    4,173
P2   n/r       partition  global place   -163      -63.6      n/a  n/a      n/a    n/a
P3   n/r       partition  global place   -137      -23.1      n/a  n/a      n/a    n/a
P4   n/r       partition  global place   -22.7     -1.41      n/a  n/a      n/a    n/a
P5   n/r       partition  global place   -49.6     -11.2      n/a  n/a      n/a    n/a
P6   4248609   partition  global place   -17.6     -1.36      n/a  n/a      n/a    3,378
C1   n/r       partition  clock tree     -80       -0.47      stop n/a      n/a    n/a
C2   n/r       partition  global route   -86       -0.52      +8.0 2,800    n/a    n/a
C5   77eae8c   partition  global route   -82       -0.56      +5.9 1,057    n/a    3,670
T0   76693b1   tile       global place   -396      -60.9      n/a  117,768  n/a    5,870
T1   n/r       tile       global place   -927      -356       n/a  n/r      n/a    n/a
T2   6930c89   tile       global place   -243      -102.6     n/a  166,757  n/a    6,283
T3   135db76   tile       global place   0.0       0.0        n/a  n/r      n/a    6,291
T4   n/r       tile       global route   -255      -138.6     n/a  459,116  n/a    n/r
T5   n/r       tile       global route   -302      -79.6      n/a  215,786  n/a    n/r
T6   n/r       tile       global route   -332      -81.8      n/a  18,159   n/a    n/r
T7   n/r       tile       global route   -246      -42.0      n/a  10,578   n/a    6,201
T8   n/r       tile       global route   -265      -55.7      n/a  41,800   n/a    n/r
T9   n/r       tile       global route   -155      -30.7      n/a  1,101    n/a    6,201
T10  n/r       tile       global route   -177      -27.2      n/a  800      n/a    6,201
T10  n/r       tile       clock tree     -267      -1.86      +0.4 n/a      n/a    7,092
T10  n/r       tile       route, tree    -278      -43.8      -58  3,576    n/a    7,092
C6   d62b585   partition  global route   n/r       n/r        n/r  1,234    n/a    n/r
C7   d62b585   partition  global route   n/r       n/r        n/r  10       n/a    n/r
C8   e662ddd   partition  global route   -89       -0.17      +6.9 398      n/a    n/r
C9   051dc4c   partition  global route   +1.2      0.0        +7.7 97       n/a    n/r
C9   051dc4c   partition  detail route   n/r       n/r        n/r  n/a      3,224  n/r
C10  abc78ed   partition  clock tree     -43.6     -2.16      -30  n/a      n/a    n/r
C10  abc78ed   partition  global route   n/r       n/r        n/r  0        n/a    n/r
C10  abc78ed   partition  detail route   -167      -20.3      -17  n/a      0      n/r
C10  6209acf   partition  ECO            -72       -2.12      -17  n/a      0      n/r
C11  c756b34   partition  clock tree     -6.2      -0.01      -19  n/a      n/a    n/r
C11  c756b34   partition  global route   -54.2     n/r        n/r  0        n/a    n/r
C11  d08ec5c   partition  detail route   -50.8     -2.39      -22  n/a      0      n/r
C11  17b28e5   partition  sign-off       -0.86     -0.001     -21  n/a      0      4,092
C12  cd65624   partition  clock tree     -71.3     n/r        +14  n/a      n/a    n/r
C12  a28fb0a   partition  clock tree     -52.1     n/r        +22  n/a      n/a    n/r
C12  a28fb0a   partition  global route   -133.9    n/r        n/r  0        n/a    n/r
C12  3a0ceea   partition  clock tree     -47.6     -2.92      +22  n/a      n/a    n/r
C12  3a0ceea   partition  global route   -117.5    n/r        n/r  0        n/a    n/r
C12  2456aec   partition  clock tree     -58.3     -3.22      +23  n/a      n/a    n/r
C12  2456aec   partition  global route   -112.5    n/r        n/r  0        n/a    n/r
T11  n/r       tile       global place   -1.6      -0.002     n/a  n/a      n/a    6,419
T13  n/r       tile       global place   +0.2      0.0        n/a  n/a      n/a    6,441
T13  n/r       tile       clock tree     -253      -2.28      +6.6 n/a      n/a    n/r
T13  n/r       tile       route, tree    -283      -34.8      -50  2,894    n/a    n/r
T14  n/r       tile       global place   +2.1      0.0        n/a  n/a      n/a    6,438
T14  n/r       tile       clock tree     -57       -4.12      +7.7 n/a      n/a    n/r
T14  n/r       tile       route, tree    -163      -44.0      -76  4,052    n/a    n/r
T15  n/r       tile       clock tree     -56       -3.29      -6.5 n/a      n/a    n/r
T15  n/r       tile       route, tree    -196      -41.0      -45  4,311    n/a    n/r
T16  n/r       tile       clock tree     -56       -3.47      -13  n/a      n/a    n/r
T17  n/r       tile       clock tree     -57       -4.12      +7.7 n/a      n/a    n/r
T18  n/r       tile       route, tree    -163      -44.0      -76  4,052    n/a    n/r
T19  n/r       tile       route, tree    -159      -38.3      -79  2,240    n/a    n/r
T20  n/r       tile       clock tree     -114      -8.43      +6.3 n/a      n/a    n/r
T20  n/r       tile       route, tree    -291      -45.4      -41  2,669    n/a    n/r
T21  n/r       tile       clock tree     -41       -0.58      +7.7 n/a      n/a    n/r
T21  n/r       tile       route, tree    -198      -45.2      -56  2,456    n/a    n/r
T22  n/r       tile       global place   -58       -0.30      n/a  n/a      n/a    n/r
T23  n/r       tile       global place   -5.6      -0.01      n/a  n/a      n/a    n/r
T23  n/r       tile       clock tree     -77       -0.65      -77  n/a      n/a    n/r
T23  n/r       tile       route, tree    -214      -42.9      -86  6,879    n/a    n/r
T24  n/r       tile       global place   -93       -0.48      n/a  n/a      n/a    n/r
T24  n/r       tile       clock tree     -34       -0.24      -104 n/a      n/a    n/r
T24  n/r       tile       route, tree    -196      -51.1      -128 5,054    n/a    n/r
T25  n/r       tile       global place   -9.7      -0.02      n/a  n/a      n/a    n/r
T25  n/r       tile       clock tree     -173      -2.15      -125 n/a      n/a    n/r
T25  n/r       tile       route, tree    -168      -47.8      -187 1,801    n/a    n/r
T26  n/r       tile       global place   -98       -0.23      n/a  n/a      n/a    n/r
T27  n/r       tile       global place   -34       -0.12      n/a  n/a      n/a    n/r
T27  n/r       tile       clock tree     -24       -0.05      +7.7 n/a      n/a    n/r
T27  n/r       tile       route, tree    -209      -52.0      -12  1,611    n/a    n/r
T28  n/r       tile       clock tree     -24       -0.05      +7.7 n/a      n/a    n/r
T29  n/r       tile       global place   -8.4      -0.02      n/a  n/a      n/a    n/r
T29  n/r       tile       clock tree     -150      -1.98      -111 n/a      n/a    n/r
T29  n/r       tile       route, tree    -213      -68.4      -129 8,875    n/a    n/r
T30  n/r       tile       clock tree     -164      -1.93      +4.8 n/a      n/a    n/r
T30  n/r       tile       route, tree    -246      -63.0      -24  2,643    n/a    n/r
T32  d08ec5c   tile       global place   +0.9      0.0        n/a  n/a      n/a    n/r
T32  d08ec5c   tile       clock tree     -70       -0.63      +4.8 n/a      n/a    n/r
T32  d08ec5c   tile       route, tree    -238      -40.3      -38  1,952    n/a    n/r
T32  b4e62ca   tile       global route   n/r       n/r        n/r  1,082    n/a    n/r
T32  addeb14   tile       detail route   n/r       n/r        n/r  n/a      17,326 n/r
T32  eb1e712   tile       sign-off       -428      -82.6      -99  n/a      n/r    n/r
T33  b4e62ca   tile       clock tree     -75       n/r        +4.8 n/a      n/a    n/r
T33  b4e62ca   tile       route, tree    -255      -39.4      -14  1,427    n/a    n/r
T34  b4e62ca   tile       clock tree     -79       -0.61      +4.8 n/a      n/a    n/r
T34  b4e62ca   tile       route, tree    -254      -46.8      -11  1,947    n/a    n/r
T35  8463fc7   tile       clock tree     -42       -0.25      +6.6 n/a      n/a    n/r
T35  17d934f   tile       global route   -204      -90.3      -28  854      n/a    n/r
T35  17d934f   tile       route repair   -119      -5.05      -6.5 830      n/a    n/r
T35  17d934f   tile       detail route   n/r       n/r        n/r  n/a      44,661 n/r
T35  17d934f   tile       sign-off       -154      -9.09      -29  n/a      3,656  6,799
C13  8c8a217   partition  clock tree     +4.6      0.0        +15  n/a      n/a    n/r
C13  8c8a217   partition  global route   -370.7    n/r        n/r  0        n/a    n/r
C13  8c8a217   partition  detail route   -256.5    -9.07      -41  n/a      0      n/r
C13  8c8a217   partition  sign-off       -188      -1.96      -41  n/a      0      3,935
C14  5a5915e   partition  global route   +4.1      n/r        n/r  0        n/a    n/r
C14  5a5915e   partition  detail route   -8.8      -0.018     +12  n/a      0      n/r
C14  ff53c5e   partition  sign-off       -5.0      -0.008     +12  n/a      0      4,061
T36a 1ae14d8   tile       clock tree     -37       -0.19      -0.8 n/a      n/a    n/r
T36a 1ae14d8   tile       global route   -202      -59.0      -54  747      n/a    n/r
T36a 1ae14d8   tile       route repair   -241      -34.6      -23  731      n/a    n/r
T36b a8a66b1   tile       clock tree     -71       -8.82      +7.7 n/a      n/a    n/r
T36b a8a66b1   tile       global route   n/r       n/r        n/r  794      n/a    n/r
T36c 0061497   tile       clock tree     -47       -0.28      +8.0 n/a      n/a    n/r
T36c 0061497   tile       global route   n/r       n/r        n/r  645      n/a    n/r
T37  f9b7d53   tile       clock tree     -1.8      -0.005     +6.9 n/a      n/a    n/r
T37  f9b7d53   tile       global route   -126      -51.9      -24  0        n/a    n/r
T37  f9b7d53   tile       route repair   -133      -13.85     -4.6 0        n/a    n/r
T38  0af76fc   tile       route repair   -61       -1.03      +3.6 0        n/a    n/r
T38  b498cfb   tile       detail route   -192      -10.33     -28  n/a      291    n/r
T38  ff53c5e   tile       sign-off       -92       -3.32      -28  n/a      168    6,795
C15  d58ecbc   partition  global route   +4.1      n/r        n/r  0        n/a    n/r
C15  d58ecbc   partition  detail route   -8.8      -0.018     +12  n/a      0      n/r
C15  d58ecbc   partition  sign-off       -5.0      -0.008     +12  n/a      0      4,061
C16  51b4399   partition  global route   +4.6      0.0        +15  0        n/a    n/r
C16  51b4399   partition  detail route   -8.8      -0.018     +12  n/a      0      n/r
C16  ad55b58   partition  sign-off       -5.0      -0.008     +12  n/a      0      4,061
T39  a670086   tile       clock tree     -73.5     -3.60      +7.7 n/a      n/a    n/r
T39  a670086   tile       global route   -152.5    -41.6      -18  0        n/a    n/r
T40  a670086   tile       clock tree     -71.1     -3.78      +7.9 n/a      n/a    n/r
T40  a670086   tile       global route   -177.4    -56.1      -24  0        n/a    n/r
T41a df14d3d   tile       clock tree     -51.3     -0.56      +3.0 n/a      n/a    n/r
T41  df14d3d   tile       clock tree     -51.3     -0.56      +3.0 n/a      n/a    n/r
T41  c905d45   tile       global route   -81.7     -9.66      -13  0        n/a    n/r
T41  c905d45   tile       route repair   -7.9      -0.13      -5.6 0        n/a    n/r
T41  c905d45   tile       detail route   n/r       n/r        n/r  n/a      3,166  n/r
T41  c905d45   tile       sign-off       -27.5     -0.94      -8.1 n/a      255    7,391
T42  f1650fb   tile       clock tree     -44.8     -1.79      +4.6 n/a      n/a    n/r
T42  f1650fb   tile       global route   -98.7     -12.22     -13  0        n/a    n/r
T42  f1650fb   tile       route repair   -15.1     -0.25      +1.9 0        n/a    n/r
T42  f1650fb   tile       detail route   n/r       n/r        n/r  n/a      2,213  n/r
T42  4d1f1f9   tile       sign-off       -51.8     -1.65      -10.6 n/a     207    7,383
T43  c36b8d8   tile       clock tree     -43.9     -1.38      +5.5 n/a      n/a    n/r
T43  c36b8d8   tile       global route   -82.8     -11.20     -14  0        n/a    n/r
T43  c36b8d8   tile       route repair   -17.3     -0.17      -1.7 0        n/a    n/r
T43  c36b8d8   tile       detail route   n/r       n/r        n/r  n/a      16     n/r
T43  c36b8d8   tile       sign-off       -5.7      -0.012     -21  n/a      0      7,425
T44  ad55b58   tile       clock tree     -175.6    -5.22      +7.5 n/a      n/a    n/r
T44  ad55b58   tile       global route   -252.4    -63.59     -82  0        n/a    n/r
T44  ad55b58   tile       route repair   -42.2     -3.23      -5.9 0        n/a    n/r
T44  2da7e0c   tile       detail route   n/r       n/r        n/r  n/a      148    n/r
T44  c524f32   tile       second route   n/r       n/r        n/r  n/a      0      n/r
T44  26b42f3   tile       sign-off       -94.0     -2.661     -4.9 n/a      0      7,717
T45a 3af2302   tile       clock tree     -43.9     -1.38      +5.5 n/a      n/a    n/r
T45b 3af2302   tile       clock tree     -100.3    -2.25      +7.3 n/a      n/a    n/r
T45c 3af2302   tile       clock tree     -227.8    -3.64      +1.8 n/a      n/a    n/r
T45d 3af2302   tile       clock tree     -175.6    -5.22      +7.5 n/a      n/a    n/r
T45  dbc6a81   tile       clock tree     -60.4     -0.86      -1.5 n/a      n/a    n/r
T45  dbc6a81   tile       global route   -189.1    -51.95     -52  0        n/a    n/r
T45  dbc6a81   tile       route repair   -39.7     -0.30      -13  0        n/a    n/r
T45  dbc6a81   tile       detail route   n/r       n/r        n/r  n/a      58     n/r
T45  dbc6a81   tile       second route   n/r       n/r        n/r  n/a      58     n/r
T45  n/r       tile       third route    n/r       n/r        n/r  n/a      0      n/r
T45  3d4cf5c   tile       sign-off       -35.7     -0.849     -26  n/a      0      7,751
T45  e03bf99   tile       sign-off       -35.7     -0.849     -10  n/a      0      7,751
T46  b947045   tile       clock tree     -63.9     -1.23      +6.2 n/a      n/a    n/r
T46  b947045   tile       global route   -143.2    -27.37     -70  0        n/a    n/r
T46  b947045   tile       route repair   -20.2     -0.37      -42  0        n/a    n/r
T46  b947045   tile       detail route   n/r       n/r        n/r  n/a      324    n/r
T46  b947045   tile       second route   n/r       n/r        n/r  n/a      325    n/r
T46  b947045   tile       route again    n/r       n/r        n/r  n/a      0      n/r
T46  7d3febd   tile       sign-off       -29.4     -0.401     +5.3 n/a      0      7,784
T47a n/r       tile       ECO trial      -16.9     -0.126     +3.9 n/a      0      n/r
T47b n/r       tile       ECO trial      -36.7     -0.712     +4.2 n/a      0      n/r
T47c n/r       tile       ECO trial      -58.5     -1.469     +5.3 n/a      0      n/r
T47d n/r       tile       ECO trial      -21.3     -0.390     +5.3 n/a      0      n/r
T47f n/r       tile       ECO trial      -17.9     -0.233     +5.6 n/a      0      n/r
T47  2a66a97   tile       sign-off       -21.3     -0.390     +5.3 n/a      0      7,785
T48  3013ac1   tile       sign-off       -17.9     -0.233     +5.6 n/a      0      7,789
I1   n/r       partition  IR estimate    n/a       n/a        n/a  n/a      n/a    n/a
I1   n/r       tile       IR estimate    n/a       n/a        n/a  n/a      n/a    n/a
I2   n/r       tile       IR estimate    n/a       n/a        n/a  n/a      n/a    n/a
I3   n/r       tile       IR estimate    n/a       n/a        n/a  n/a      n/a    n/a
I4   n/r       partition  IR estimate    n/a       n/a        n/a  n/a      n/a    n/a
I4   n/r       tile       IR estimate    n/a       n/a        n/a  n/a      n/a    n/a
I5   a670086   partition  IR estimate    n/a       n/a        n/a  n/a      n/a    n/a
I5   a670086   tile       IR estimate    n/a       n/a        n/a  n/a      n/a    n/a
==== ========= ========== ============== ========= ========== ==== ======== ====== ========

Runs P1 to P5 were taken while the partition's RTL was still changing
between them, so their figures are approximate and their commits were not
recorded (n/r). Areas marked n/a were not recorded.

From C1 on, timing is at the slow corner and hold at the fast corner with
propagated clocks and placement estimates, after repair. The overflow of a
global route is the number of overflowing routing cells. C1 stopped in hold
repair at the buffer limit, and C1 and C2 ran from uncommitted hooks.

The tile's overflow is the total overflow reported by the global router
after two congestion iterations. Runs T1 to T3 used top RTL ahead of its
commit. T1 left cells over the banks and was not routed. Runs T4 to T6 ran
from flow scripts ahead of their commit (``runs/tile_route_trial.rst``),
with timing on global-route parasitics before any repair there. T7 to T10
ran from the scripts of the commit that follows 1f4a442, with two
congestion iterations. Their last row is a route trial on the clock tree's
database. C6 to C8 are counted in overflowing routing cells at the last
congestion report written, C9 in the router's total overflow, and their
timing is from the clock tree stage
(``runs/partition_route.rst``). C7 ran from the scripts of C6 with a macro
pitch of 11% given on the command line.

T11 to T17 ran from the working tree on commit 3f3df9f with the top RTL
and tile scripts changed (``runs/tile_route_trial.rst``), against the views
of the frozen placed partition. Their placed rows come from ``tile-check``
and their area from its report. Their route rows are the trial route of
the clock tree's database with two congestion iterations, timed with the
tree propagated before any repair there. T12 stopped in its clock tree
hook and has no row. T15 to T17 reused T14's placement, and T17 ran the
final hooks. T18 and T19 routed T14's tree database again, T18 with the
committed scripts and T19 with no M6 reserve in the global route.

T22 to T26 ran from the working tree on commit 8bab136 and T27 to T29
from that on commit 98700bc, with the store split into rows north and south
of the banks and a region for each pair channel, against the same frozen
views (``runs/tile_route_trial.rst``). Their placed rows are the last line
of the placement hook's repair, with ideal clocks. T22 and T26 were not
taken past placement. T28 is T27's placement with the tree built again
after a fix to the scan reorder.

C10 placed the field macros in one row (``runs/partition_route.rst``,
section 6). Its clock tree row was read again with the committed flow
constraints on placement estimates, its detail route row is extracted
from the routed database, and its ECO row is the ECO stage's own figure
after threshold swaps. The sign-off run on the ECO database has its own
row in ``runs/signoff.csv``.

T35 is the first tile built on the routed partition's views of C11
(``runs/tile_route_trial.rst``, section 48). Its clock tree row ran from
the working tree of 8463fc7 and the rest from 17d934f, with the detailed
route given one pass on the command line. Its global route row is the
first route before repair, and its route repair row the second route
after ``route_repair.tcl``.

C13 ran from synthesis on 8 threads (``runs/partition_route.rst``,
section 12); its ECO stage swaps thresholds only. C14 took C13's tree
database through the global route with repair (section 13). T36a to T36c
and T37 are trials from T35's synthesis on C11's views
(``runs/tile_route_trial.rst``, sections 50 and 52); T37 ran with the
bank orientation that f9b7d53 then committed. Their route repair rows are
the second global route after ``route_repair.tcl``.

C14's detailed route and sign-off ran from e8af4d2 in a work area of
their own with the ECO guard of ff53c5e, which dropped the stage's swaps
(``runs/partition_route.rst``, section 13); its detailed route row is the
ECO stage's reading of the extracted routed database. T38 took T37's tree
database through the global route of 0af76fc and the detailed route of
b498cfb, on C11's views; its detailed route row is the tile ECO stage's
reading before its swaps, and its sign-off row the run of ff53c5e
(``runs/tile_route_trial.rst``, sections 53 and 54).

C15 is C14's flow built again from synthesis on a new machine from a
clean checkout, with the abstract change of d58ecbc, and repeats C14's
figures (``runs/partition_route.rst``, section 14).

T39 and T40 were built from synthesis on views written from C15's tree
database (``runs/tile_route_trial.rst``, section 56). Their global route
rows are the first route before repair. T39 was stopped in the repair
there, and T40 ran with the repair margins given on make's command line
for every stage, as 097b736 then committed.

T41a is a trial from synthesis to the tree with the readout fix of
df14d3d, in T40's work area on C15's routed views. T41 is ``make
signoff`` from a clean clone (``runs/tile_route_trial.rst``, sections 58
and 59); its route stage ran with c905d45's route repair, whose second
global route gives the route repair row.

C16 is C15's partition built again from synthesis on a new machine by
``make partition-views`` from a clean checkout of 51b4399, and repeats
C15's figures; its sign-off ran at ad55b58 with the locked limits of 22,000
planned cells (``runs/partition_route.rst``, section 15).

T44 was built from synthesis on C16's routed views in a work area of its
own: to the global route at ad55b58, the detailed route at 2da7e0c (whose
change, the ECO stage's hold steps, reaches no earlier stage), and the
second detailed route and finish at c524f32, the ECO stage at beea9e5
and the sign-off at 26b42f3; the work area took the second route with
TILE_ADOPT=1
(``runs/tile_route_trial.rst``, section 66).

T45a to T45d are the tile placed again from synthesis at 3af2302 on C16's
routed views, to the clock tree stage on 4 threads, with the RTL and
regions of T43 (a), of T43 with the run control mend (b), of T43 with the
readout head register (c), and of T44 (d). T45 is the tile built from
synthesis at dbc6a81 on C16's views on 10 threads to the tree and 13
threads after it. Its third detailed route ran from a script of the
session on the route stage's database (read_db and detailed_route on 14
threads), the work area took that database as its route result, and the
finish, ECO stage and sign-off ran at 3d4cf5c (``runs/tile_route_trial.rst``,
sections 68 and 69). Its ECO stage ran again on the same routed database
with the ECO script of e03bf99, and its sign-off followed, from a checkout
of c19575b that differs only in that script, in a work area holding a copy
of its stages up to the finish (section 70).

T46 is the tile built on C16's routed views by ``make tile-final`` and
``make tile-eco`` on 14 threads, in one work area from a checkout that
moved forward between steps: synthesis to the first placement steps from
a start at e94cc59 that was stopped (its inputs to those stages equal
b947045's), placement to the finished route at b947045, and the ECO stage
and sign-off at 7d3febd, whose change reaches only the ECO stage
(``runs/tile_route_trial.rst``, section 73). Its detail route row is the
route stage's seventh pass, its second route row the end of
``route_more.tcl``, and its route again row the end of
``route_again.tcl``; the ECO stage's own route of its buffers ended at 0.

T47a to T47f ran the ECO stage on copies of T46's work area, from
fd685d4 or 2a66a97 with uncommitted changes to the two ECO scripts
(``runs/tile_route_trial.rst``, section 75); T47e was stopped before its
route and has no row. Their rows are ``signoff run --only timing`` on the
result, and their DRC column the ECO route's last pass. T47 and T48 ran
the ECO stage's targets of ``flow/rxa_tile/tile.mk`` on copies of T46's
work area up to its finished route, from clean checkouts of 2a66a97 and
3013ac1, on 14 threads; sign-off and the checks followed from the same
checkouts (section 76).

T43 ran c36b8d8 from placement in a work area of its own
(``build/flow_tile_n``) with T42's synthesis, floorplan and views, on 12
threads (``runs/tile_route_trial.rst``, section 64). Its ECO stage,
sign-off and checks ran from a work area on the same commit whose build
folder points at ``build/flow_tile_n``.

The C12 rows are three trials and the run itself, each built from
synthesis on 8 threads from the commit named (Partition Floorplan and
Route, section 11). Their tree rows are the clock tree stage's own figures
after repair and legalisation, on placement estimates, and their global
route rows the flow's slack after the global route. The first trial was
not routed.

Run I1 estimated the static IR drop of both levels before routing, on the
clock tree databases of C9 and T14 (``runs/ir_estimate.rst``). The table
has no column for it, so its figures stand in that record: a worst drop of
0.51% (VDD) and 0.45% (VSS) in the partition and 3.11% and 2.22% in the
tile, against 0.6% and 1.4%.

Runs I2 to I4 rebuilt the tile's grid on a copy of T14's clock tree
database and estimated it again (Runs I1 to I4: Static IR Drop Before
Routing, sections 5 to 7). I2 fed the rails beside the banks, I3 doubled
the M8 and M9 straps, and I4 doubled the M7 lines. I4 is the grid now in
the tile's grid script, with a worst drop of 0.85% (VDD) and 0.80% (VSS)
in the tile and a sum of 1.36% and 1.25% with the partition.

Run I5 estimated both levels on the tree databases of C15 and T39, with
the partition's supply pins in pieces and the tile's denser M7 lines over
the partitions (section 9 of that record): 0.449% and 0.944% on VDD
(1.393%), 0.460% and 0.886% on VSS (1.345%).

2. Records
==========

The records are in this folder, one per decision.

================================ ===============================================
Record                           Decision
================================ ===============================================
partition_trial_placement.rst    RTL restructured for the update and selection
                                 stages; area script for ABC; macro columns kept
                                 evenly spaced
partition_route.rst              field macros staggered at an 11% pitch; clock
                                 leaves balanced; no gate enabled from a port;
                                 the flow's empty incremental routes skipped;
                                 field macros in one row (C10); test pins free
                                 in the flow constraints; ECO by threshold
                                 swaps
partition_clock_route.rst        scan chains regrouped by leaf clock net after
                                 the tree; reset budget of 600 ps in the
                                 partition; gate clock delay withdrawn; global
                                 route overflow east of the macro columns open
tile_trial_placement.rst         top logic in a west region and a store fence;
                                 stream pins on the middle channel; setup
                                 repaired after placement
tile_route_trial.rst             regions by minimum cut; narrower west column
                                 and edge bands; store placed at density 0.70;
                                 port cone seeded west; snapshot select copies;
                                 partition clock trunk and latency balance;
                                 scan chains by clock leaf; store split into
                                 rows and pair channels, repeaters out of the
                                 bank band; tile synthesis without state
                                 recoding, arrays mapped by word; one repair
                                 at global route and a second route (T35)
ir_estimate.rst                  bump sites over the tile; static drop estimated
                                 before routing, top grid over its share
================================ ===============================================
