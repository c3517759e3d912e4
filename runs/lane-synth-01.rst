lane-synth-01: cells per range table size
=========================================

The lane was synthesized at SS with the lane's constraints, every RTL register kept, and
RVT, LVT and SLVT cells, for three sizes of the range table (``SYNTH_PARAMETERS`` through
``make lane-synth LANE_RANGE_ENTRIES=N``). The RTL was still changing during these runs,
so the counts move by some percent from one edit to the next.

=============== ======== ========= =========== ======= ======= =======
RANGE_ENTRIES   Cells    Registers Area (um2)  SLVT    LVT     RVT
=============== ======== ========= =========== ======= ======= =======
48              26,244   6,488     6,903.8     15.6%   16.2%   68.2%
64              31,489   7,456     7,580.7     13.0%   16.3%   70.7%
80              42,072   9,978     9,180.4     11.8%   23.4%   64.7%
=============== ======== ========= =========== ======= ======= =======

Area includes the five memories (3,095.9 um2 in synthesis). Placement at 64 entries
(lane-place-02) gave 33,851 cells as placed, taps and memories not counted, which is 7.5%
over synthesis and within 0.5% of the planned 34,000. No change of ``RANGE_ENTRIES`` is
needed for the cell budget at this state of the RTL.

Not checked: the 48 and 80 entry netlists were not placed, so their placed counts are
estimated by the same 7.5%.
