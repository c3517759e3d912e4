Lane runs
=========

Each row is one layout run of ``resolver_lane`` at ``RANGE_ENTRIES = 64``, timed at SS
(0.63 V, 100 C) with 5% OCV and the lane's constraints. Slack is in ps, area in um2 (cells and
memories). A dash marks a stage that the run did not reach.

============== ============= ======== ========= ====== ========= ===== ======= ===========
Run            Stage reached WNS      TNS       Hold   Overflow  DRC   Area    Record
============== ============= ======== ========= ====== ========= ===== ======= ===========
lane-place-01  placement     (+68)    (0)       (+75)  --        --    7762    lane-place-01.rst
lane-place-02  placement     -57.5    -1057     +21.6  --        --    8233    lane-place-02.rst
lane-place-02  CTS           -90.5    -24684    +1.8   --        --    8784    lane-place-02.rst
============== ============= ======== ========= ====== ========= ===== ======= ===========

The figures of lane-place-01 are not valid: the scan swap had left every flop without its
clock. Cell counts of synthesis for each ``RANGE_ENTRIES`` are in ``lane-synth-01.rst``.
