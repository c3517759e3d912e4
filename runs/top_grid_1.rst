Top grid trial 1
================

The static drop of the top's grid was analysed on the placed design of the first
placement trial, from the 88 bumps of 16 um at a 40 um pitch, at 0.63 V. The layout tool ran
``flow/anycast_resolver/ir_drop.tcl`` on 4 threads, with ``STAGE_ODB`` the repaired placement,
``LANE_POWER_W=0.04`` for each lane (the SRAMs' 18.5 mW and an assumed share for the logic) and
0.5 mW for the sensor. The top's own cells drew 13 mW.

With M7 straps of 0.544 um at 21.6 um per net, the worst point lay at a lane:

======================== ================ ================
Point                    M7 at 21.6 um    M7 at 10.8 um
======================== ================ ================
worst lane, VDD          2.82%            1.58%
worst lane, VSS          3.37%            2.30%
worst top cell, VDD      1.45%            1.37%
worst top cell, VSS      1.04%            0.94%
sensor supply pins, VDD  0.41%            0.34%
sensor supply pins, VSS  0.24%            0.19%
======================== ================ ================

The lane current enters the lane's M6 straps at the M7 crossings, so the M7 pitch sets
the length of M6 that carries it. Halving the pitch took the VDD figure under the 2%
limit. The pitch is now 10.8 um, which costs one more M7 strap (9 tracks) in the centre
channel.

.. image:: top_grid_drop_1.png

The map shows the drop of each top cell on VDD, white at none and red at 2%. The lanes are
drawn as blocks, because the analysis loads each at one point, its centre. The figure at a
lane includes the stand-in's M6 straps up to that point, which belong to the lane's own
1% share, so the lane VSS figure of 2.30% overstates the top's share. The analysis must be
repeated on the lane's own abstract and power. Sign-off's drop check has not run.
