release-1.0: release runs from a clean checkout
===============================================

Release 1.0 is commit ``ed40b53``. It was cloned into a fresh folder with ``build/`` linked to
an empty folder, and run with an empty HOME:

::

   make signoff SIGNOFF_ARGS=--release
   make handoff
   make handoff-check-case

The sign-off command refuses ``--release`` together with ``--record``, so these runs add no
row to ``runs/signoff.csv``. Their ``record`` check compares their figures with the rows of
lane-signoff-04 and top-route-22, and passes.

Verdicts
--------

=============================== ============================================= ==========
Step                            Verdict                                       Time
=============================== ============================================= ==========
lane synthesis, layout, views   built                                         2 min
lane sign-off, ``--release``    SIGNOFF PASS, 29 checks, 5 not applicable     17 min
top synthesis and layout        built                                         5 min
top sign-off, ``--release``     SIGNOFF PASS, 30 checks, 4 not applicable     57 min
project checks                  all pass                                      2 min
``make signoff`` in all                                                       83 min
``make handoff``                pass, views read back in 8 timing runs        2 min
``make handoff-check-case``     both bad cases rejected                       under 1 min
=============================== ============================================= ==========

The checks that do not apply are ``frozen`` (nothing is frozen), ``antenna`` (the kit has no
antenna rules), ``rebuilt`` (no committed view), ``faults`` (none listed) and, at the lane,
``levels`` (the lane holds no hardened block). The last lines of the two sign-off runs:

::

   SIGNOFF PASS resolver_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS anycast_resolver: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both reports give ``"release": true`` and an empty list of checks not run.

Same layouts
------------

Every stage was built anew in the empty folder. The final files equal those of the closing run
(commit ``9beb74d``) and of the checkout's build byte for byte, so the figures of
lane-signoff-04 and top-route-22 stand for this release:

=============================================== ====================
File                                            sha256, first 16
=============================================== ====================
``resolver_lane/final/resolver_lane.def``       ``6481f787ab636f5f``
``resolver_lane/final/resolver_lane.gds``       ``414baa6e5e1139a1``
``anycast_resolver/final/anycast_resolver.def`` ``de4ff5c2ab76937e``
``anycast_resolver/final/anycast_resolver.gds`` ``0f6b17d736385cff``
=============================================== ====================

The commits after ``9beb74d`` change comments, documents, lint waivers and the hand-off's
checks, and no command of the flow. The picture of the layout is ``runs/top-route-22.png``.

Figures against the README
--------------------------

Every figure of the README's table was read again from these runs' reports and logs, and none
differs:

=================================== =================== ===================
Figure                              resolver_lane       anycast_resolver
=================================== =================== ===================
setup at SS                         +18.9 ps            +12.1 ps
hold, all modes and corners         +7.1 ps (FF)        +9.6 ps (FF)
port register skew, worst corner    22.6 ps             27.3 ps (FF)
static drop, VDD and VSS            0.65%, 0.68%        1.58%, 1.62%
power at the workload's activity    46.2 mW             386.4 mW
cells placed (synthesized)          38,122 (31,343)     37,642 (26,436)
utilization                         62.4%               60.5%
router violations, DRC, LVS         0, pass, pass       0, pass, pass
mutants, all and control            97%, 95%            97%, 90%
lines and branches covered          100%, 100%          97.3%, 95.3%
=================================== =================== ===================

The project checks that ``make signoff`` runs after sign-off gave:

::

   scan_shift resolver_lane: 2 passed, 0 failed (4 s, simulation 2 s)
   scan_shift anycast_resolver: 16 passed, 0 failed (10 s, simulation 6 s)
   check_flat_timing: pass func SS setup: worst 18.1 ps, TNS 0.0 ps, 0 failing endpoints, ...
   check_flat_timing: pass func FF hold: worst 7.1 ps, TNS 0.0 ps, 0 failing endpoints, ...
   flat timing: 6 passed, 0 failed
   check_slvt: 6616 of 38122 cells are SLVT (17.4%, limit 35%)
   check_slvt: 6070 of 37642 cells are SLVT (16.1%, limit 35%)
   PASSED: 40 checks of build/anycast_resolver/final.def
   sensor supply drop within 1.50%

Each check's bad case was rejected in the same run (scan shift and flat timing), and the
channels read 6.744 to 11.880 um.

Hand-off
--------

``make handoff`` first compared each level's DEF and GDS, the lane's GDS and LEF views and its
three Liberty views with the checksums of the sign-off runs, and all matched. It then wrote the
resolved constraints of each level, mode and corner, read each back with the same worst slack,
and read the views into fresh timing runs:

::

   run                  lanes  setup ps   hold ps
   views_func_SS            8      12.1      17.0
   views_func_FF            8     158.1       9.5
   flat_func_SS             8      12.1      17.0
   flat_func_FF             8     158.1       7.1
   check_handoff: PASS

``make handoff-check-case`` rejected the hand-off without ``resolver_lane_FF.lib`` and the
constraints that source the sign-off helper.

CI
--

CI's test command ran from another clean clone of ``ed40b53`` with ``.ci/run`` and an empty
HOME. It ended ``48 passed, 0 failed`` in 19 minutes, lint included.

Not checked
-----------

Timing, power and drop rest on the abstract SRAM models and are estimates. These runs used the
default thread counts (lane 8, top 4). Other thread counts, machines and tool installations
were not tried. A trial of the same runs on commit ``80e63d7``, in the checkout's warm build
folder, also gave SIGNOFF PASS at both levels (29 and 30 checks), and the project checks passed.
