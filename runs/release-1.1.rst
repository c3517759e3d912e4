release-1.1: release runs from a clean checkout
===============================================

Release 1.1 is commit ``a80f2ee``. It was cloned into a fresh folder with ``build/`` linked to
an empty folder, and run with an empty HOME on this machine's 15 cores:

::

   make signoff SIGNOFF_ARGS=--release
   make handoff
   make handoff-check-case

``make signoff`` built the lane and its views, signed off the lane while it rebuilt release
1.0's top and ran the ECO stage, then signed off the ECO'd top and ran the project's checks.
The ``record`` checks compared the figures with the rows of lane-signoff-04 and eco-01 in
``runs/signoff.csv``, and passed.

Verdicts
--------

=================================== ============================================= ==========
Step                                Verdict                                       Time
=================================== ============================================= ==========
lane synthesis, layout, views       built                                         2 min
lane sign-off, ``--release``        SIGNOFF PASS, 28 checks, 6 not applicable     20 min
release 1.0 top, rebuilt            DEF and GDS equal release 1.0's checksums     about 5 min
ECO stage and finish                built                                         about 3 min
ECO'd top sign-off, ``--release``   SIGNOFF PASS, 30 checks, 4 not applicable     64 min
project checks                      all pass                                      2 min
``make signoff`` in all                                                           88 min
``make handoff``                    pass, views read back in 12 timing runs       2 min
``make handoff-check-case``         the bad case rejected                         under 1 min
=================================== ============================================= ==========

The rebuild of the released top and the ECO ran beside the lane's sign-off, so their times
overlap it. The last lines of the two sign-off runs:

::

   SIGNOFF PASS resolver_lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   PASS  frozen       10 of 10 items passed, 148 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS anycast_resolver_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults

Both reports give ``"release": true`` and an empty list of checks not run.

The ``lock`` check did not apply in these runs, because the clone had no copy of the lock
beside it. A copy of the lock was then placed there, and in the same clone ``signoff lock``
gave LOCK PASS (0 of 28 locked files missing or changed), and ``signoff run ... --only lock``
passed for both configurations. The warm runs of lane-signoff-04 and eco-01 passed ``lock``
as well. The other checks that do not apply are ``antenna`` (the kit has no antenna rules),
``rebuilt`` (no committed view), ``faults`` (none listed), and at the lane ``frozen`` (nothing
is frozen) and ``levels`` (the lane holds no hardened block).

Project checks of ``make signoff`` on the ECO'd top: the four-state run of the patched
testbench, scan shift through the lane's 2 and the top's 16 chains, flat timing in 6 of 6 runs,
SLVT share 16.2%, channels of 6.744 to 11.880 um, the top floorplan check (40 checks), the
sensor supply drop within 1.5% and the lane's floorplan check all passed.

Same layouts
------------

Every stage was built anew in the empty folder. The final files equal those of the checkout's
build byte for byte, so the figures of lane-signoff-04 and eco-01 stand for this release, and
release 1.0's top is the one that release signed off:

================================================ ====================
File                                             sha256, first 16
================================================ ====================
``resolver_lane/final/resolver_lane.def``        ``6481f787ab636f5f``
``resolver_lane/final/resolver_lane.gds``        ``414baa6e5e1139a1``
``anycast_resolver/final/anycast_resolver.def``  ``de4ff5c2ab76937e``
``anycast_resolver/final/anycast_resolver.gds``  ``0f6b17d736385cff``
``eco/final/anycast_resolver.def``               ``f2aa3b8ca41552ca``
``eco/final/anycast_resolver.gds``               ``72df498c6de2ec84``
================================================ ====================

Hand-off
--------

``make handoff`` compared the lane's DEF, GDS and constraints with the lane's sign-off run, and
the ECO'd top's DEF, GDS, patched constraints and the lane views it was judged with with the
ECO's sign-off run, and all matched. It wrote the resolved constraints of both levels for
``func`` and ``shift`` at SS, TT and FF and read each back. The read-back check passed in 12
timing runs (``func``, slack in ps):

=============================== ========== ========== ========== ========== ========== ==========
Run                             Setup SS   Hold SS    Setup TT   Hold TT    Setup FF   Hold FF
=============================== ========== ========== ========== ========== ========== ==========
top by the lanes' views         +12.2      +17.2      +123.8     +17.2      +158.5     +9.5
both levels flat                +12.2      +17.2      +123.8     +16.1      +158.5     +7.1
=============================== ========== ========== ========== ========== ========== ==========

``make handoff-check-case`` rejected the hand-off without ``resolver_lane_FF.lib``.

CI
--

A CI trial of the same commit, ``.ci/run`` in another clean clone with an empty HOME, ended
61 passed, 0 failed in 24 minutes, while the release runs used the machine as well.
