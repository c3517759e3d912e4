Crosstalk bound: baseline, run top-crosstalk-02
===============================================

``make crosstalk`` (commit 7c206bb) measures the crosstalk bound of the specification on each
level's final database. This run is its baseline, before any means was chosen, on three layouts:

- eco-01, release 1.1's routed top (DEF ``f2aa3b8ca41552ca``), on the released lane (DEF
  ``6481f787ab636f5f``),
- fold-t4, the first full rebuild of the folded sources (commit ff23482, 4 threads, the flow's
  default),
- fold-t8, the same sources laid out again with 8 threads, for the spread.

The lane's sources did not change with the fold-in. Its layout with 4 threads in place of 8 gave
the released DEF byte for byte, so the lane has no spread between thread counts, and all three
layouts share its figures. Timing rests on the abstract SRAM models and the sensor's data-sheet
views, so every slack here is an estimate.

The bound
---------

Func leaves the scan endpoints out of its verdict, since ``scan_en`` holds them unused there.
Shift judges every endpoint, and its setup at 10 ns passes with over 4 ns in every layout. Slack
in ps.

========================= ======== ======== ======== ========
Figure                    lane     eco-01   fold-t4  fold-t8
========================= ======== ======== ======== ========
func setup, data x2       -42.6    -73.7    -91.6    -18.5
func setup, scan included -42.6    -92.5    -142.6   -18.5
func hold, data x0        -6.8     -4.4     -16.2    -20.1
shift hold, data x0       -6.8     -4.4     -16.2    -20.1
flat func setup, x2                -87.4    -112.3   -80.8
flat func hold, x0                 -8.6     -13.2    -18.3
func setup, as extracted  +13.1    +5.0     +6.1     +12.6
func hold, as extracted   +7.9     +9.5     +6.2     +6.0
========================= ======== ======== ======== ========

The two rebuilds differ by 73.1 ps of top setup under the bound, more than the 47 ps between
two layouts of release 1.0's flow, and by 3.9 ps of hold. Both differ from eco-01, whose
base was laid out by release 1.0's flow with its older clock aims. The worst top paths of
fold-t4 run from ``u_lane4/readback_data[2]`` to ``u_update_broadcast.lane_readback[66]`` (-91.6),
inside the SRGB lookup from ``arrival_neighbor`` to ``read_base`` (-76.4) and from the request
stage to lane 3's neighbour pins (-70.7). Hold misses only at the request ports
(``req_label[153]`` to ``u_request_stage.lane_label[153]``, -16.2 and -20.1), whose hold buffers
lean on coupling that the bound removes. In the lane, the table operations miss setup, from the
staging words to a member bank's write data (-42.6) and from the range table into the staging
words (-42.0), behind chains of INVx1 repeaters with slews over 200 ps, and the request label
inputs miss hold by up to 6.8 ps.

Per bus
-------

Setup with data coupling doubled at SS and hold with it removed at FF, both in func, worst over
the bus's nets with their scan endpoints left out, in ps:

============== ===== ======= ======== ======== ======== ======= ======= =======
Bus            Nets  Median  eco-01   fold-t4  fold-t8  eco-01  fold-t4 fold-t8
                     share   setup    setup    setup    hold    hold    hold
============== ===== ======= ======== ======== ======== ======= ======= =======
requests       580   26.8%   +0.1     -70.7    +37.7    +42.5   +46.1   +45.3
request ports  2752  24.0%   -43.6    -61.4    -18.5    -4.4    -16.2   -20.1
winners        1323  31.6%   -22.8    -9.4     +11.4    +29.9   +39.4   +51.2
broadcast      1660  49.3%   -42.3    -52.1    -12.1    +29.1   +31.2   +31.1
read-back      515   44.8%   -55.3    -91.6    -7.4     +35.7   +47.1   +48.8
results        607   0.7%    +14.9    -57.7    -10.9    +39.9   +36.5   +35.3
register port  297   20.9%   -10.8    +40.8    +63.8    +13.4   +15.0   +21.8
top logic      31971 39.2%   -73.6    -76.4    -12.1    +8.7    +14.2   +14.1
============== ===== ======= ======== ======== ======== ======= ======= =======

Nets and shares are fold-t4's. In the lane: index fan-out -9.2, range table -42.0, the rest
-42.6 for setup, and the rest -6.8 for hold, on 692, 7,682 and 27,657 nets.

In the flat run of fold-t4, the worst paths through the lanes' pins were read-back -91.0,
requests -77.6, broadcast -74.8 and winners -71.2 ps, and fold-t8's winners -62.4 and read-back
-32.2 ps. A lane's own coupling from its pins to its flops adds to the top's there.

Budgets
-------

Each bus's budget is the setup that it must win back on the worse of the two rebuilds, with
10 ps in hand: read-back 102 ps, requests 81, request ports 71, results 68, broadcast 62,
winners 19 and top logic 86 ps, and hold of 26 ps at the request ports. The lane needs 53 ps of
setup and 17 ps of hold. A spread of 73 ps between two layouts means that a fix judged on one
layout alone proves little, so the fixes below are judged on the check's figures of the flow
that CI and sign-off rebuild.

Layout and congestion
---------------------

``top-crosstalk-02.png`` is fold-t4's final layout and ``top-crosstalk-02-congestion.png`` its
global-route congestion map, with two edges over capacity in the shared slot, as in release 1.0.

Not checked
-----------

Sign-off was not run on the rebuilds, which serve only as the baseline. Noise on quiet nets,
coupling between the top's wires and the lanes' own, and timing windows are outside the bound.
