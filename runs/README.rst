Lane runs
=========

Each row is one layout run of ``resolver_lane`` at ``RANGE_ENTRIES = 64``, timed at SS
(0.63 V, 100 C) with 5% OCV and the lane's constraints. Slack is in ps, area in um2 (cells and
memories). A dash marks a stage that the run did not reach.

=============== ============= ======== ========= ====== ========= ===== ======= ===========
Run             Stage reached WNS      TNS       Hold   Overflow  DRC   Area    Record
=============== ============= ======== ========= ====== ========= ===== ======= ===========
lane-place-01   placement     (+68)    (0)       (+75)  --        --    7762    lane-place-01.rst
lane-place-02   placement     -57.5    -1057     +21.6  --        --    8233    lane-place-02.rst
lane-place-02   CTS           -90.5    -24684    +1.8   --        --    8784    lane-place-02.rst
lane-route-01   placement     -60.0    -2345     +20.6  --        --    8418    lane-route-01.rst
lane-route-01   CTS           +5.8     0         +16.2  --        --    8736    lane-route-01.rst
lane-route-01   global route  +7.3     0         +18.2  6         --    8815    lane-route-01.rst
lane-route-01   final         +4.3     0         +7.9   6         0     8795    lane-route-01.rst
lane-signoff-01 sign-off      +12.1    0         +7.5   --        0     8795    lane-signoff-01.rst
top-2a          placement     -28.8    -374      +0.9   --        --    --      top_place_2.rst
top-2a          global route  -218.5   -9434     +1.7   13        --    --      top_place_2.rst
top-2b          placement     -0.9     -5        +1.9   --        --    --      top_place_2.rst
top-2b          CTS           -115.5   -21964    +1.2   --        --    116718  top_place_2.rst
top-2b          global route  -236.6   -28609    +6.1   15        --    --      top_place_2.rst
top-2c          CTS           -97.6    -8727     +3.0   --        --    --      top_place_2.rst
top-2c          global route  -119.0   -30851    +3.8   16        --    --      top_place_2.rst
top-2d          placement     -4.8     -35       +17.6  --        --    --      top_place_2.rst
top-2d          global route  -323.6   -24357    -30.9  15        --    --      top_place_2.rst
top-2e          placement     -6.2     -25       +0.8   --        --    --      top_place_2.rst
top-2e          CTS           -108.1   -7961     +1.1   --        --    --      top_place_2.rst
top-2e          global route  -185.4   -37564    +11.6  945 (g)   --    --      top_place_2.rst
top-ci-01       placement     -16.1    -200      +1.0   --        --    --      see below
top-ci-01       CTS           -95.1    -15285    +11.9  --        --    --      see below
top-ci-01       global route  -382.4   -65203    -11.5  (c)       --    --      see below
lane-signoff-02 sign-off      +20.4    0         +3.1   --        0     8859    lane-signoff-02.rst
top-3a          global route  -101.1   -24678    +15.7  2261      --    --      top-route-10.rst
top-3b          global route  -91.1    -3979     --     11 (g)    --    --      top-route-10.rst
top-3c          global route  -160.4   --        --     40        352   --      top-route-10.rst
top-route-02    sign-off      -205.5   --        -305.5 --        89    --      top-route-10.rst
top-route-06    sign-off      -305.8   --        -311.2 --        89    --      top-route-10.rst
top-route-07    sign-off      -260.6   -61940    -104.8 --        89    --      top-route-10.rst
top-route-09    sign-off      -321.0   -6651     -28.8  --        89    --      top-route-10.rst
top-route-10    global route  -317.6   --        +21.6  12        --    --      top-route-10.rst
top-route-10    sign-off      -204.0   -61170    +6.3   --        0     --      top-route-10.rst
top-route-11    global route  -262.0   --        +22.5  20        --    --      top-route-10.rst
top-route-11    sign-off      -223.6   -9191     met    --        0     --      top-route-10.rst
top-route-12    global route  +7.3     --        +10.0  3 (g)     --    --      top-route-19.rst
top-route-12    sign-off      +0.7     0         +9.4   --        0     --      top-route-19.rst
top-route-13    detailed      --       --        --     --        2     --      top-route-19.rst
top-route-14    final (f)     +3.8     0         +21.7  8 (g)     0     --      top-route-19.rst
top-route-14    sign-off      +8.4     0         +9.5   --        0     --      top-route-19.rst
lane-route-03   sign-off      +18.9    0         +7.1   --        0     8794    lane-signoff-03.rst
top-route-15    final (f)     -21.2    --        --     2 (g)     0     --      top-route-19.rst
top-route-16    final (f)     -8.7     -66       +13.7  2 (g)     0     --      top-route-19.rst
top-route-18    final (f)     +11.5    0         +3.2   1 (g)     0     --      top-route-19.rst
top-route-19    final (f)     +7.5     0         +16.5  1 (g)     0     --      top-route-19.rst
top-route-19    sign-off      -3.6     -3.6      --     --        0     --      top-route-19.rst
top-route-21    global route  +4.1     0         +26.8  3         --    --      top-route-19.rst
top-route-21    final         +5.3     0         +30.3  --        0     --      top-route-19.rst
top-route-21    sign-off      +9.7     0         +10.6  --        0     --      top-route-19.rst
top-clock-01    final         +5.6     0         +10.7  3         0     --      top-clock-01.rst
top-clock-03    final         +9.7     0         +10.8  4         0     --      top-clock-01.rst
top-clock-05    final         +5.4     0         +11.1  6         0     --      top-clock-01.rst
top-clock-06    final         +6.0     0         +10.7  10        0     --      top-clock-01.rst
top-clock-07    final         +6.3     0         +11.1  4         0     --      top-clock-01.rst
top-clock-09    final         +17.8    0         +10.5  3         0     --      top-clock-01.rst
top-clock-10    final         +5.6     0         +10.3  5         0     --      top-clock-01.rst
top-clock-11    final         +6.0     0         +10.1  --        0     --      top-clock-01.rst
top-route-22    final         +5.6     0         +9.5   3         0     --      top-clock-01.rst
lane-signoff-04 sign-off      +18.9    0         +7.1   --        0     8794    top-clock-01.rst
top-route-22    sign-off      +12.1    0         +9.6   --        0     --      top-clock-01.rst
release-1.0     lane sign-off +18.9    0         +7.1   --        0     8794    release-1.0.rst
release-1.0     top sign-off  +12.1    0         +9.6   --        0     --      release-1.0.rst
eco-trial-01    routed (e)    -357.7   --        --     --        0     --      eco-trial-01.rst
eco-01          routed (e)    +13.9    0         +9.5   --        0     --      eco-01.rst
eco-01          sign-off      +11.8    0         +9.6   --        0     --      eco-01.rst
release-1.1     lane sign-off +18.9    0         +7.1   --        0     8794    release-1.1.rst
release-1.1     top sign-off  +11.8    0         +9.6   --        0     --      release-1.1.rst
release-1.3     lane sign-off +25.3    0         +9.0   --        0     --      release-1.3.rst
release-1.3     top sign-off  +6.5     0         +9.2   --        0     --      release-1.3.rst
top-resets-01   final         -1.2     -1.5      +27.4  --        0     --      top-resets-01.rst
top-resets-01   sign-off      +4.7     0         +12.9  --        0     --      top-resets-01.rst
top-skew-01     final         +1.0     0         +27.4  --        0     --      top-skew-01.rst
top-skew-01     sign-off      +7.9     0         +12.9  --        0     --      top-skew-01.rst
=============== ============= ======== ========= ====== ========= ===== ======= ===========

The figures of lane-place-01 are not valid: the scan swap had left every flop without its
clock. From lane-route-01 on, the RTL registers its table-operation inputs at the pins, and
the final row is timed on extracted wires. Its overflow counts gcell edges one track over the
adjusted capacity, with none short of real tracks, and DRC is the router's count. Cell counts
of synthesis for each ``RANGE_ENTRIES`` are in ``lane-synth-01.rst``.

Rows named top- are runs of ``anycast_resolver`` on the lane's views, timed at SS with the
top's constraints in the functional mode, with the lanes' area counted as macros. Their
overflow counts gcell edges over capacity, or gcells over capacity where marked (g).

Rows top-ci-01 are ``make top-grt`` from a clean clone at commit 17d7c50, on the lane's views of
lane-route-01, as CI runs it. Its global route is marked (c): the first pass left 2,040 tracks
over capacity on 1,962 gcell edges, the incremental route after repair reported an overflow of
9,556 before its last reroute, and the router ended with congestion. Its worst setup paths are
the SRGB read stage's neighbour select, lane 7's ``update_done`` into the broadcast control and
the request buses to lane 4.

Rows from lane-signoff-02 on are of the lane at its 63% outline and of the top that uses it.
A top- row at sign-off gives the command's worst setup at SS and worst hold over every mode
and corner, with TNS at SS where the report states it; its DRC column is the router's count
of the same layout. Run top-route-10.rst records what each run changed.

Rows marked (f) are the flow's estimate on the final database with global-route wires and
the constraints read before the wires, as ``make top-timing`` read it until top-route-21;
from top-route-21 on the final database is timed on the flow's extracted SPEF, after the
repair that follows detailed routing. Runs top-route-13, 15 to 18 and 20 ran in folders of
their own. Run top-route-19.rst records what each run changed.

Rows top-clock- are the trials that balanced the lanes' registers against the top's, each in a
folder of its own from the netlist of the current lane views. Their overflow counts gcell
edges over the adjusted capacity after the last repair, all with free tracks; top-clock-01 had
3 edges short of tracks. Run top-clock-01.rst records what each changed and the flat timing of
each. Run rebuild-01.rst records two rebuilds of both levels in fresh folders.

Rows release-1.0 are the ``--release`` sign-off runs of release 1.0 from a clean checkout, on
layouts equal byte for byte to those of lane-signoff-04 and top-route-22. Run top-crosstalk-01
(``top-crosstalk-01.rst``) estimated the top's crosstalk exposure on top-route-21 and has no
row, because it changed no layout of the table.

Rows eco- are the ECO stage of release 1.1 on the routed top of release 1.0, rebuilt byte for
byte. Rows marked (e) are the layout tool's figures on its own extraction of the routed layout,
before the repair of the stage for eco-trial-01 and after it for eco-01. The sign-off row of
eco-01 is a whole run of ``signoff/anycast_resolver_eco.toml``, recorded with ``--record``.
Rows release-1.1 are the ``--release`` sign-off runs of release 1.1 from a clean checkout, on
layouts equal byte for byte to those of lane-signoff-04 and eco-01.
Rows release-1.3 are the ``--release`` sign-off runs of release 1.3 (commit ``bc40e82``) from a
clean checkout, on layouts equal byte for byte to those of lane-spares-01 and top-spares-02.
Rows top-resets-01 are the top laid out again after the reset ports' bounds were given an end,
from a clean clone at commit ``2d6dc90`` on release 1.3's lane. Its final row is the flow's
extraction after the repair that follows detailed routing.
Rows top-skew-01 are the top laid out again with the port skew repair's resizing step, from a
clean clone at commit ``8152670`` on the same lane; its global route's DEF equals
top-resets-01's byte for byte. Its final row is the flow's extraction after the repair that follows
detailed routing.
Release 1.2's sign-off runs are in its run record.

Crosstalk bound runs
--------------------

Each row is ``make crosstalk`` on one layout: setup at SS with every data net's coupling
doubled (x2) and hold at FF with it removed (x0), in ``func`` without the scan endpoints, on the
lane, the top and both levels flat. Slack in ps. Every shift setup passed by over 4 ns.

================= ======= ======= ======= ======= ======= ======= ======= ====================
Run               Lane    Lane    Top     Top     Flat    Flat    Shift   Record
                  x2      x0      x2      x0      x2      x0      hold
================= ======= ======= ======= ======= ======= ======= ======= ====================
eco-01            -42.6   -6.8    -73.7   -4.4    -87.4   -8.6    -8.6    top-crosstalk-02.rst
fold-t4           -42.6   -6.8    -91.6   -16.2   -112.3  -13.2   -16.2   top-crosstalk-02.rst
fold-t8           -42.6   -6.8    -18.5   -20.1   -80.8   -18.3   -20.1   top-crosstalk-02.rst
top-crosstalk-03  +9.8    +11.5   -69.7   +3.0    -60.2   +3.0    -5.5    top-crosstalk-03.rst
top-crosstalk-04b +16.8   +10.9   -101.8  -1.1    -143.7  -9.1    -9.1    top-crosstalk-04.rst
top-crosstalk-04  +16.8   +10.9   -10.9   +5.8    -40.4   +5.6    +4.6    top-crosstalk-04.rst
top-crosstalk-05  +16.8   +10.9   -10.9   +5.8    -40.4   +5.6    +4.6    top-crosstalk-05.rst
top-crosstalk-06  +16.8   +10.9   -12.5   +5.3    -42.4   +5.3    +4.6    top-crosstalk-06.rst
top-crosstalk-07  +16.8   +10.9   -24.1   +5.5    -40.7   +8.9    +4.6    top-crosstalk-07.rst
top-crosstalk-08  +16.8   +10.9   -1.4    +8.5    -39.9   +5.6    +4.6    top-crosstalk-08.rst
control-1.3       +9.7    +7.9    -9.1    -2.5    -34.3   -2.5    -2.5    control-1.3.rst
top-spares-02     +9.7    +14.1   -32.0   +3.3    -45.4   +3.3    +3.3    top-spares-02.rst
top-resets-01     +9.7    +14.1   -30.4   +7.8    -30.4   +7.6    +6.5    top-resets-01.rst
top-skew-01       +9.7    +14.1   -17.5   +4.6    -20.9   +4.6    +4.6    top-skew-01.rst
================= ======= ======= ======= ======= ======= ======= ======= ====================

The shift hold column is the worst of the three levels. Run top-crosstalk-05 is run
top-crosstalk-04 with two buffers of the scan enable tree sized up. Its release sign-off
failed the top's drop and port register skew (run record *release-1.2*). Run top-crosstalk-06
sized clock leaf buffers against the skew, made it worse and was taken back. Run
top-crosstalk-07 adds the flow's last changes (port register repair, notch rail) to -05's
layout, which mend both and cost the top 13 ps under the bound, and run top-crosstalk-08 runs
the rounds under the bound again after them: it is release 1.2's layout, and its two negative
figures stand in ``tb/pending``.

From run control-1.3 on, the flat columns count the port budgets from the top's own reference
pins, as the hand-off constraints do. Counted that way, run top-crosstalk-08 reads -9.8 ps flat.
Run control-1.3 is release 1.3's commit laid out without spares, and run top-spares-02 is
release 1.3's layout, on the lane of run lane-spares-01. Run top-spares-01, a trial that
balanced the port registers' leaves in the clock tree, was judged by the flow's own rounds
under the bound (hold -9.7 ps) and not by ``make crosstalk``. Run top-skew-01 is the current
top, whose two negative figures stand in ``tb/pending``.
