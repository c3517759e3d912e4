release-1.2: release runs from a clean checkout
===============================================

Release 1.2 is commit ``2a0d5c5``. A fresh folder was cloned, with ``build/`` linked to an
empty folder, an empty HOME and a copy of the lock beside it, and laid out at commit
``7d9c972``, whose flow, constraints and sources equal ``2a0d5c5``'s, in 33 minutes
(``make lane-final lane-views`` and ``make top-final``). The clone was then checked out at
``2a0d5c5``, which adds the run records, the pending list's figures and the recorded figures,
and ran ``make signoff SIGNOFF_ARGS=--release``, ``make handoff`` and
``make handoff-check-case``. The layouts equal the checkout's, those of runs lane-signoff-05 and
top-crosstalk-08, byte for byte (sha256, first 16 digits): lane DEF ``e1d07da0e3910cfc``, GDS
``c693a98d9ee9d95e``; top DEF ``0bfde87b669775bd``, GDS ``44aae031d49e453c``.

=================================== ============================================= ==========
Step                                Verdict                                       Time
=================================== ============================================= ==========
``make signoff``, ``--release``     SIGNOFF PASS resolver_lane, 29 passed;        90 min
                                    SIGNOFF PASS anycast_resolver, 30 passed
project checks                      all pass; crosstalk bound open on its two     within the
                                    listed figures                                above
``make handoff``                    PASS, read-back ``check_handoff: PASS``       2 min
``make handoff-check-case``         the bad case rejected                         under 1 min
=================================== ============================================= ==========

::

   SIGNOFF PASS resolver_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS anycast_resolver: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Flat timing passed 6 of 6 runs (setup +8.5 ps at SS, hold +5.4 ps at FF). The top's port
register skew was 26.7 ps at SS and its drop 1.59% VDD, 1.51% VSS (run record
*top-crosstalk-08*). The pins and outline comparison with release 1.1 below was run on the first
candidate's layouts; the footprint and pin placement of the flow did not change since, and it
was not repeated on these layouts.

The same runs from a clean clone of commit ``8cb2bc3`` (the layout of run top-crosstalk-07,
DEF ``6a7159394582e136``) also gave SIGNOFF PASS at both levels and a passing hand-off, in 96
minutes; it is not the release. A CI trial of ``2a0d5c5`` from a clean clone with an empty HOME
passed 52 of 52 steps in 45 minutes, while the release run shared the machine.

First candidate, commit 668467d
===============================

Release 1.2's candidate is commit ``668467d``. It is not signed off: the top fails two bars
below. A fresh folder was cloned, with ``build/`` linked to an empty folder, an empty HOME and a
copy of the lock beside it, and laid out at commit ``376a8f8``, whose flow, constraints and
sources equal ``668467d``'s, in 25 minutes (``make lane-final lane-views`` and
``make top-final``). The clone was then checked out at ``668467d``, which adds the pending list,
run records and the recorded figures, and run on this machine's 15 cores:

::

   make signoff SIGNOFF_ARGS=--release
   make handoff
   make handoff-check-case

``make signoff`` found both layouts current and redid only the lane's GDS merge, which gave the
same bytes. The four layout files equal the checkout's and those of runs lane-signoff-05 and
top-crosstalk-05 byte for byte (sha256, first 16 digits):

================================================ ==================
File                                             sha256, first 16
================================================ ==================
``resolver_lane/final/resolver_lane.def``        ``e1d07da0e3910cfc``
``resolver_lane/final/resolver_lane.gds``        ``c693a98d9ee9d95e``
``anycast_resolver/final/anycast_resolver.def``  ``a6b6218dd3fe5ae7``
``anycast_resolver/final/anycast_resolver.gds``  ``2095938723831e2d``
================================================ ==================

Verdicts
--------

=================================== ============================================= ==========
Step                                Verdict                                       Time
=================================== ============================================= ==========
lane sign-off, ``--release``        SIGNOFF PASS, 29 checks, 5 not applicable     21 min
top sign-off, ``--release``         SIGNOFF FAIL, 28 passed, ``ir`` and           about 60 min
                                    ``clocks`` failed, 4 not applicable
project checks                      all pass; crosstalk bound open on its two     3 min
                                    listed figures
``make signoff`` in all             exit 2                                        86 min
``make handoff``                    refused: the top's verdict is FAIL            1 min
``make handoff-check-case``         the bad case rejected                         under 1 min
=================================== ============================================= ==========

::

   SIGNOFF PASS resolver_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   FAIL  ir           1 of 2 items passed, 982 s
           fail drop/VSS: 2.5086 % (at most 2), 17.6 mV at rebuffer18180 (327.456, 313.2)
   FAIL  clocks       18 of 19 items passed, 997 s
           fail port_skew/func/SS/core_clk: 0.035326 ns (at most 0.03335), u_request_stage.lane_label[81]$_DFF_P_/CLK at 0.6282, mean 0.5929; 4 of 648 port registers over
   SIGNOFF FAIL anycast_resolver (not signed off): 28 passed; failed: ir, clocks; not applicable: frozen, antenna, rebuilt, faults

Both reports give ``"release": true`` and no check not run. The lock passed at both levels, and
``record`` passed at both against ``runs/signoff.csv``. At the top, DRC, LVS, routing (0 router
violations), slack (setup +10.1 ps, hold +9.2 ps), electrical, corners, equiv, rtl (12 of 19,439
compare points on 20,000 random cycles, as in release 1.1), gatesim, mutants (29 of 30, 18 of
20 in control), coverage (97.3% of lines, 95.4% of branches), power (388.4 mW) and levels
passed. VDD's drop was 1.59%. Run record *top-crosstalk-05* gives the causes of the two
failures as far as they were read. Neither was mended: run top-crosstalk-06 sized the late
registers' clock leaf buffers and raised the skew to 40.7 ps, and was taken back.

The project checks of ``make signoff``: the four-state run, scan shift through the lane's 2 and
the top's 16 chains, flat timing in 6 of 6 runs, SLVT share 17.4% and 30.0%, channels of 6.744
to 11.880 um, the top floorplan check (40 checks), the sensor supply drop (0.07% VDD, 0.08% VSS)
and the lane floorplan check all passed, and ``make crosstalk`` ended OPEN with the two figures
of ``tb/pending``.

Pins and outline against release 1.1
------------------------------------

``tests/flow/compare_pins.py`` compares two DEFs: the die area, and every pin's layer, shape and
place in the order of the PINS section, leaving out the name of the net that a pin carries. It
rejects a moved pin and a swapped pin order (``tests/flow/cases/pins``, both in CI). Against the
DEFs of release 1.1 rebuilt from ``a80f2ee`` (below):

::

   compare_pins: outline DIEAREA ( 0 0 ) ( 329184 627480 ) ;
   compare_pins: 804 pins in the reference, 804 in the candidate
   compare_pins: PASS outline, every pin's layer, shape and place, and the pin order are equal
   compare_pins: outline DIEAREA ( 0 0 ) ( 152712 96120 ) ;
   compare_pins: 209 pins in the reference, 209 in the candidate
   compare_pins: PASS outline, every pin's layer, shape and place, and the pin order are equal

The first compares the ECO'd top of release 1.1 with the top of this run, the second the two
lanes.

Release 1.1 rebuilt from its commit
-----------------------------------

A clean clone of ``a80f2ee``, with ``build/`` linked to an empty folder and an empty HOME, ran
``make lane-final lane-views`` and ``make eco-final``. The lane took 92 s, and release 1.0's top
with the ECO stage 6 minutes more, 458 s in all. Every file equals the checksums of run record
*release-1.1* (sha256, first 16 digits):

================================================ ==================
File                                             sha256, first 16
================================================ ==================
``resolver_lane/final/resolver_lane.def``        ``6481f787ab636f5f``
``resolver_lane/final/resolver_lane.gds``        ``414baa6e5e1139a1``
``anycast_resolver/final/anycast_resolver.def``  ``de4ff5c2ab76937e``
``anycast_resolver/final/anycast_resolver.gds``  ``0f6b17d736385cff``
``eco/final/anycast_resolver.def``               ``f2aa3b8ca41552ca``
``eco/final/anycast_resolver.gds``               ``72df498c6de2ec84``
================================================ ==================

The ECO stage first checks the rebuilt 1.0 top against release 1.0's own checksums, and passed.

Flat timing
-----------

Flat timing of the release run (``make flat-timing`` on sign-off's extraction, both levels'
netlists) passed 6 of 6 runs: setup +9.1 ps at SS, worst path ``u_result_stage.res_valid[6]`` to
the port ``res_valid[6]``, and hold +3.9 ps at FF, worst ``u_result_stage.res_adjacency[121]`` to
``res_adjacency[121]``, in both modes. Both worst paths end at result ports and lie inside the
top. In release 1.1 flat timing read +13.7 ps of setup on eco-01 and the hand-off's read-back
+12.2 ps of the same layout. The two differ because each port's budget counts from the mean
clock arrival at the registers, which the constraints compute in the session that reads them.
Flat timing reads the constraints over both levels' netlists, so the mean runs over every
register of the lanes as well, while the hand-off's resolved constraints carry the reference
that a session of the top with the lanes' views computed. The same effect moves the crosstalk
check's result outputs by 55.9 ps between its top and flat runs (run top-crosstalk-04). No
hand-off of release 1.2 was built, so it has no read-back figure.

Not checked
-----------

- The hand-off of release 1.2, refused for the top's verdict.
- A fix of the top's drop on VSS and of the port register skew.
- Another CI run of the candidate itself. A CI trial of commit ``d2bd043`` (the candidate's flow
  and pending list) from a clean clone with an empty HOME passed 52 of 52 steps in 35 minutes
  and built both levels to the same bytes.
- Other thread counts of the release flow: the top's repair rounds move its figures by 10 to
  50 ps each, so a layout at another thread count can end elsewhere.
