release-1.3: release runs from a clean checkout
===============================================

Release 1.3 is commit ``bc40e82``. Its figures are recorded at commit ``bc4e4f9``, and its
layouts come from the flow of commit ``6eb4521``, whose flow, constraints and sources equal
``bc40e82``'s. After ``bc4e4f9`` only documents, run records, the pending list, CI and the spare check
changed.
A fresh folder was cloned, with ``build/`` linked to an empty folder, an empty HOME and a copy of
the lock beside it, and laid out at ``6eb4521`` in 36 minutes (``make lane-final lane-views``
and ``make top-final``, while two other layouts ran on the machine). The clone was then checked
out at ``bc40e82`` and ran ``make signoff SIGNOFF_ARGS=--release``, ``make handoff`` and
``make handoff-check-case``, while a CI trial ran beside it. The flow's stages found their
inputs unchanged, and the layouts equal the checkout's, those of runs lane-spares-01 and
top-spares-02, byte for byte (sha256, first 16 digits): lane DEF ``fda5a1158cb9de9b``, GDS
``1766277ddf71a8f2``; top DEF ``a41803d95e4ca379``, GDS ``0975c174e47b1bd3``.

=================================== ============================================= ==========
Step                                Verdict                                       Time
=================================== ============================================= ==========
sign-off, ``--release``, lane       SIGNOFF PASS resolver_lane, 29 passed         21 min
sign-off, ``--release``, top        SIGNOFF PASS anycast_resolver, 30 passed      69 min
                                    (drc alone 68 min)
project checks                      every one passed, below                       8 min
``make crosstalk``                  12 figures of the bound, 2 open in            in the
                                    ``tb/pending``, none failed                   above
``make signoff``, whole             exit 0                                        97 min
``make handoff``                    PASS, views of both levels read back          2 min
``make handoff-check-case``         both faulty hand-offs rejected                under 1
=================================== ============================================= ==========

::

   SIGNOFF PASS resolver_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS anycast_resolver: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both reports carry ``release: true``. The project checks of the same run read:

=================================== ==========================================================
Check                               Result
=================================== ==========================================================
scan shift                          lane 2 chains of 3,784 flops, top 16 chains of 4,145 to
                                    4,172 flops, all pass; the faulty case rejected
four-state run                      pass
flat timing                         6 of 6: setup +7.6 ps (``func``, SS), hold +12.4 ps (SS)
                                    and +9.0 ps (FF); the faulty case rejected
top scan check                      16 chains
SLVT share                          lane 25.5%, top 28.7% (limit 35%)
channels                            7, 6.744 to 11.880 um (limit 12.0 um)
top floorplan                       40 checks passed
sensor supply drop                  VDD 0.07%, VSS 0.08% (limit 1.50%)
lane floorplan                      0 failures
spare check                         both final layouts pass; every faulty copy of both levels
                                    fails for its own reason
crosstalk bound                     lane +9.7 / +14.1 ps, top -32.0 (open) / +3.3 ps, flat
                                    -45.4 (open) / +3.3 ps (``func`` setup / hold)
=================================== ==========================================================

``make handoff`` read the views of both levels back into fresh timing runs (``func``, the
hand-off constraints, sign-off's parasitics):

=========================== =========== =========== =========== ===========
Run                         Setup SS    Hold SS     Setup FF    Hold FF
=========================== =========== =========== =========== ===========
top by the lanes' views     +7.6 ps     +12.4 ps    +132.6 ps   +9.2 ps
both levels flat            +7.6 ps     +12.4 ps    +132.6 ps   +9.0 ps
=========================== =========== =========== =========== ===========

An earlier release run in the same clone at ``bc4e4f9`` gave SIGNOFF PASS for the lane and
had passed 25 checks of the top, none failed, when the session that ran it ended. Its record
was replaced by this one. Commit ``43f81d5``, after the release run, raises the lane's
eligibility case to 16 NAND (review finding DR-42). ``make spare-check`` and the lane's
faulty copies (``tests/flow/spares/bad_cases.sh lane``) pass with it on the same layouts
(32 NAND in reach). The top's settings did not change.

Comparison with release 1.2
---------------------------

``tests/flow/compare_pins.py`` compared the final DEFs of both levels with release 1.2's, as
rebuilt from commit ``2a0d5c5`` below:

- lane: ``PASS outline, every pin's layer, shape and place, and the pin order are equal``
  (209 pins);
- top: the outline and all 804 pins' order are equal, and every signal pin's layer, shape and
  place. The check fails on the VDD pin, which has two more shapes, 18 nm square on M1 and M2 at
  (329.166, 313.461) um, where the VDD rail of ``ROW_1160``, the row given back under the notch,
  ends at the die's east edge.

Release 1.2 rebuilt
-------------------

A fresh clone of ``2a0d5c5`` with an empty build folder and an empty HOME built both levels
(``make lane-final lane-views`` and ``make top-final``) in 39 minutes, to the checksums of the
run record *release-1.2*: lane DEF ``e1d07da0e3910cfc``, GDS ``c693a98d9ee9d95e``; top DEF
``0bfde87b669775bd``, GDS ``44aae031d49e453c``.

Control layout
--------------

Commit ``6eb4521`` laid out with ``SPARES=0`` at the same thread counts, in a clean clone, then
``make crosstalk`` on it: run record *control-1.3*. Top ``func`` setup -9.1 ps and flat -34.3 ps
under the bound, hold -2.5 ps at one request input, lane DEF ``9f195cade3998885``, top DEF
``6ad707b6dec3b0fa``.

CI
--

``.ci/run`` from a clean clone of commit ``dbba345`` (the release commit with the eligibility
case of ``43f81d5`` and the documents) with an empty HOME, alone on the machine: 54 passed,
0 failed in 35 minutes. The lane's layout took 4 minutes and the top's 24, and the top's
longer checks side by side 5 minutes. Both layouts equal the release's bytes.

The same from a clean clone of commit ``bc40e82``, beside the release run above: 54 passed, 0 failed in 40 minutes. The lane's layout took 5 minutes and the top's 27, of
which 21 in routing and the repair after it. The lane's early sign-off and equivalence ran
beside the top's layout, and the top's early sign-off, equivalence, spare check cases and
crosstalk bound side by side after it (6 minutes together). Both layouts equal the release's
bytes. An earlier trial of commit ``d74e599``, with these steps one after another and the control layout also on the machine,
took 49 minutes and failed only ``top-slack``, the top's setup at global route (-23.5 ps), which
commit ``ae2794b`` lists in ``tb/pending``.
