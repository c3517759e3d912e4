lane-signoff-02: whole sign-off of the resized lane
===================================================

The lane outline was sized again so that the routed lane sits at the specification's 63%
(``flow/floorplan/lane_outline.py`` now adds the repair, clock tree and hold buffers that
lane-route-01 showed). The die grew from 148.8 x 91.8 um to 153.1 x 95.0 um. The lane was
rebuilt from a clean layout with ``make lane-final lane-views`` (8 threads) and the sign-off
command ran every check on it with ``--record`` (lane RTL and flow as at commit ``61e3f7c``,
the top's bench with latency 17, as it stood in the working tree during the run). The result is SIGNOFF PASS, and ``runs/signoff.csv`` holds its
figures. Timing and power rest on the typical-only fakeram views and are estimates.

A first whole run on the same layout (lane-full3) passed every check but ``record``, because
the die area, core area and latency had moved from the recorded lane-signoff-01::

    FAIL  record       16 of 19 items passed
            fail bench_latency_cycles: 17, recorded as 16 (within 0.32)
            fail core_area_um2: 14023, recorded as 13147 (within 263)
            fail die_area_um2: 14555, recorded as 13662 (within 273)

Lines of the recorded run::

    PASS  slack        36 of 36 items passed
    PASS  drc          3 of 3 items passed
    PASS  gatesim      22 of 22 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS resolver_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

================================ ===================== =====================
Figure                           lane-signoff-01       lane-signoff-02
================================ ===================== =====================
Die                              148.8 x 91.8 um       153.1 x 95.0 um
Cells placed (after routing)     37,499                38,485
Utilization after routing        66.9%                 63.2% (8,859 um2)
Router violations                0                     0
Setup slack, SS                  +12.1 ps              +20.4 ps
Hold slack, FF                   +7.5 ps               +3.1 ps
Static drop                      0.68%                 0.68% (4.7 mV)
Power, workload                  46.1 mW               46.3 mW
Clock skew, latency              32 ps, 258 ps         40 ps, 279 ps
SLVT share                       15.7%                 15.8%
Coverage (lines, branches)       100%, 100%            100%, 100%
Mutants caught (all, control)    90%, 90%              93%, 90%
================================ ===================== =====================

Utilization is 63.2% against the specification's 63%. The growth added in the generator
(11% of the scan-swapped cell area) fell 0.2 points short, so ``resolver_lane_utilization``
stays open with this figure. The lane's Liberty views, written one corner a session without
the ports' driving cell, show -19.9 ps (SS) and -6.4 ps (FF) of hold at the request inputs
against their budget, which the top's layout must leave; sign-off of the lane, which reads
the ports' driving cell, passes.
