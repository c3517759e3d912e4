Release notes
=============

Release 1.3
-----------

Release 1.3 adds spare cell groups to the base layers of both levels, so that a later change can
be wired in metal alone (*Integration notes*, section *Spare cells*). It is a full rebuild with
the function, ports, signal pins, pin order, outlines, latency, throughput and register map of
release 1.2, so every layer of both levels changes. Release 1.3 is commit ``bc40e82``. The
layouts come from the flow of commit ``6eb4521`` and the recorded figures from commit
``bc4e4f9``. From a clean checkout, ``make signoff SIGNOFF_ARGS=--release`` gave SIGNOFF PASS
for both levels with every project check passing, and ``make handoff`` built and read back the
views of both levels (run record *release-1.3*).

The lane holds 23 groups (368 cells, 0.86% of its cell area) and the top 79 (1,264 cells,
2.7%). Every standard cell lies within 25 um (lane) or 40 um (top) of a complete group, and each
sizing case of the *Stockerau-ILM specification* finds its spares within 30 um of its logic
(``make spare-check``). The release also gives the rails under the notch vias of their own net,
keeps 12.2 ps of the port register window in hand at sign-off, and counts the flat runs' port
budgets from the top's own reference pins.

Deliverables of release 1.3 that differ from release 1.2:

=============================================== ================================ =====================================
Deliverable                                     Built by                         State
=============================================== ================================ =====================================
GDS, LEF, Liberty (SS, TT, FF), routed netlist  ``make handoff``                 built, read back (PASS)
and parasitics (SS, TT, FF) of both levels
sign-off of both levels                         ``make signoff``                 SIGNOFF PASS, both levels, ``--release``
spare cells of both levels                      ``make spare-check``             pass on both final layouts
crosstalk bound of both levels                  ``make crosstalk``, ``make ci``  two figures open in ``tb/pending``
=============================================== ================================ =====================================

Known limits of release 1.3, beyond those of release 1.2:

- The two listed crosstalk figures read worse than release 1.2's and than the same commit laid
  out without spares: top -32.0 ps, flat -45.4 ps (run record *control-1.3* gives the cause).
- The masked-neighbour case was sized from the plan's count, which a review found short of the
  full change (DR-41).
- The lane's utilization rose from 63.1% to 65.5%, 0.37 points of it for the spares and the rest
  for repair cells.
- The top's VDD pin has two more 18 nm shapes at the die's east edge, where the rail of the row
  given back under the notch ends.
- Only the flow's default thread counts (lane 8, top 4) were run.

Release 1.2
-----------

Release 1.2 bounds the timing effect of crosstalk, which sign-off does not count, and folds the
1.1 change into the sources. Release 1.2 is commit ``2a0d5c5``: from a clean checkout,
``make signoff SIGNOFF_ARGS=--release`` gave SIGNOFF PASS for both levels, every project check
passed, and ``make handoff`` built and read back the views (run record *release-1.2*).
Function, ports, pins and pin order, outlines, latency (17 cycles), throughput (8 lookups per
cycle) and the register map are those of release 1.1. Both levels are laid out again, so every
layer of both changes.

Each level meets the crosstalk bound of the *Stockerau-ILM specification* on its final layout
(``make crosstalk``, run record *top-crosstalk-08*), except for two figures that stay open after
four attempts:

- the top's ``func`` setup with data coupling doubled, -1.4 ps at one output into a lane pin,
- the flat ``func`` setup with data coupling doubled, -39.9 ps at 35 result outputs that meet at
  the top alone, since the flat run places the ports' budget reference elsewhere.

The first candidate, commit ``668467d``, failed the top's drop on VSS and port register skew;
the flow's last changes after routing mend both (run records *top-crosstalk-07* and *-08*).

Deliverables of release 1.2 that differ from release 1.1:

=============================================== ================================ =====================================
Deliverable                                     Built by                         State
=============================================== ================================ =====================================
GDS, LEF, Liberty (SS, TT, FF), routed netlist  ``make handoff``                 built and read back
and parasitics (SS, TT, FF) of both levels
resolved constraints of both levels, ``func``   ``make handoff``                 built and read back
and ``shift`` at SS, TT and FF
sign-off of both levels                         ``make signoff``                 SIGNOFF PASS, ``--release``
crosstalk bound of both levels                  ``make crosstalk``, ``make ci``  two figures open in ``tb/pending``
=============================================== ================================ =====================================

Release 1.2 closes the crosstalk exposure that release 1.1 left open, as far as the bound
reaches and but for its two open figures. The ECO's patches are sources now, and ``make
handoff`` builds the views of the rebuilt top again. The limits of release 1.0 below hold, but
for crosstalk. In addition:

- The bound leaves out noise on quiet nets, coupling between the top's wires and the lanes'
  own wires, timing windows and other corners.
- The repair under the bound grew the top from 38,057 to 44,448 cells and its SLVT share
  from 16.2% to 30.0% (limit 35%), and the lane from 38,122 to 39,897 cells at 63.1%.
- The repair's rounds move the top's figures by 10 to 50 ps each, so layouts of the same flow
  at other thread counts can end elsewhere. Only 4 threads, the flow's default, were run for
  the release.

Release 1.1
-----------

Release 1.1 adds hysteresis to the over-temperature alarm: the register HYSTERESIS at 0x0084 and
the alarm rule of the *Interface specification*, section *Sensor and alarm*. It is built as a
functional ECO on the routed top of release 1.0. The frozen RTL, testbench, reference model and
scripts of release 1.0 are unchanged. The patches in ``eco/`` (RTL, constraints, testbench and
model) are applied to a copy under ``build/``. ``make`` rebuilds both levels of release 1.0 byte
for byte, the ECO stage checks the rebuilt top against release 1.0's checksums, and it then
changes the routed top to match the patched RTL (run record *eco-01*). The lane and its views
are those of release 1.0, so its sign-off stands for both releases.

Release 1.1 is commit ``a80f2ee``. Its release runs from a clean checkout are recorded in the
run record *release-1.1*. Their layouts equal those of runs lane-signoff-04 and eco-01 byte for
byte, and the rebuilt top of release 1.0 equals that release's.

=================================== ================================================================
Item                                Verdict
=================================== ================================================================
sign-off of ``resolver_lane``       SIGNOFF PASS with ``--release``, 28 checks, nothing open
sign-off of the ECO'd top           SIGNOFF PASS with ``--release``, 30 checks, nothing open,
(``anycast_resolver_eco``)          ``frozen`` and the ECO's goals included
project checks of ``make signoff``  pass (flat timing, scan shift, four-state run, SLVT share,
                                    channels, floorplans, sensor supply drop)
hand-off read-back check            pass, 12 timing runs (top by the lanes' views and both levels
                                    flat, ``func`` and ``shift``, SS, TT and FF)
lock                                pass, checked in the same clone once a copy of the lock was
                                    placed beside it, which the release runs lacked
=================================== ================================================================

``make signoff`` took 88 minutes and ``make handoff`` 2 on this machine.

Deliverables of release 1.1 that differ from release 1.0:

=============================================== ================================ =====================================
Deliverable                                     Built by                         State
=============================================== ================================ =====================================
GDS, LEF, Liberty (SS, TT, FF), routed netlist  ``make handoff``                 built from the ECO'd top of eco-01
and parasitics (SS, TT, FF) of the top
resolved constraints of the top, ``func`` and   ``make handoff``                 from the patched constraints, written
``shift`` at SS, TT and FF                                                       and read back for every mode and corner
sign-off of the lane and of the ECO'd top       ``make signoff``                 SIGNOFF PASS with ``--release``
ECO stage, its equivalence and early sign-off   ``make ci``                      pass
patched testbench (twelve runs) and model       ``make eco-src``, sign-off's     pass
                                                bench, ``make ci``
=============================================== ================================ =====================================

The known limits of release 1.0 below hold for release 1.1 as well. In addition:

- The release 1.0 base holds no spare cells, so the ECO changes base layers as well as metal.
  Its 576 new cells lie in free sites of the shared slot, 88 of them more than 12 rows from
  where the stage aimed them, since the rows beside the register port are full.
- The ECO's synthesis builds the copied cones with a setup margin of 500 ps on ``reg_clk``
  (run record *eco-trial-01*), which only that synthesis reads.
- The mutant draw changed no line of the new logic. Two mutants of it that no test can catch
  were foreseen by the review and not tried (run record *eco-01*).
- Crosstalk was not estimated again for the new wires.

Release 1.0
-----------

Release 1.0 of Stockerau-ILM is the hardened block ``anycast_resolver`` with its eight
``resolver_lane`` partitions and the thermal sensor black box, built from commit ``ed40b53``.
The RTL is frozen at commit ``e127cc9`` with ``RANGE_ENTRIES`` = 64. You build every deliverable
from a clean checkout with the targets below. Nothing that is built is kept in the repository.

Verdicts
~~~~~~~~

The release runs are recorded in the run record *release-1.0*. Their layouts equal those of runs
lane-signoff-04 and top-route-22 byte for byte.

=================================== ================================================================
Item                                Verdict
=================================== ================================================================
sign-off of ``resolver_lane``       SIGNOFF PASS with ``--release``, 29 checks, nothing open
sign-off of ``anycast_resolver``    SIGNOFF PASS with ``--release``, 30 checks, nothing open
project checks of ``make signoff``  pass (flat timing, scan shift, four-state run, SLVT share,
                                    channels, floorplans, sensor supply drop)
hand-off read-back check            pass, 8 timing runs (top by the lanes' views and both levels
                                    flat, ``func`` and ``shift``, SS and FF)
=================================== ================================================================

Deliverables
~~~~~~~~~~~~

=============================================== ================================ =====================================
Deliverable                                     Built by                         State
=============================================== ================================ =====================================
GDS, LEF, Liberty (SS, TT, FF), routed netlist  ``make handoff``                 built from the layouts of
and parasitics (SS, TT, FF) of both levels                                       lane-signoff-04 and top-route-22
resolved constraints of both levels, ``func``   ``make handoff``                 not built, as above
and ``shift`` at SS, TT and FF
sensor LEF, Liberty and model                   ``make handoff``                 copied from the repository, not
                                                                                 reviewed by the sensor's designers
read-back of the views into a fresh timing run  ``make handoff-check``           passes on the views above
rejection of a hand-off without a view          ``make handoff-check-case``      rejects the small case without
                                                                                 ``resolver_lane_FF.lib``
sign-off of the lane and the top                ``make signoff``                 SIGNOFF PASS with ``--release``
flat timing, scan shift, SLVT share, channels,  ``make signoff``                 pass
floorplans, sensor drop
reference model, testbench, four-state run      ``make test``                    pass
specification, interface, floorplan, budgets,   ``doc/``                         written
integration notes
=============================================== ================================ =====================================

The *Integration notes* say how to read the views and give the clocks, resets, pins and
power that the block expects.

Known limits
~~~~~~~~~~~~

- The SRAMs are the kit's abstract models, ``fakeram7_256x32`` and ``fakeram_256x64``, with
  typical-only timing and no layout. Every figure that involves them is an estimate, and you
  must replace them with the memories of the target process before tape-out.
- The sensor's views are written from its data sheet and have not been reviewed by its
  designers. The sensor has no layout.
- The mean arrival of ``reg_clk`` lies 13.5 ps before that of ``core_clk`` at SS and 21.3 ps
  before it at FF (top-route-22), one buffer of its delay chain and the corners' different
  scaling. Every path between the two clocks meets with 22 ps or more in hand.
- Crosstalk delay was estimated only, outside sign-off (*Integration notes*, section *Crosstalk
  exposure*). Noise, dynamic IR drop and electromigration were not analysed.
- The kit has one set of extraction rules, so the parasitics of SS, TT and FF are the same file
  under three names.
- The top's LEF shows the supply only at the outline's east and west edges, and covers the M9
  straps that the bumps land on as an obstruction. The drop figures hold for the bump map in
  ``flow/anycast_resolver/power_sources.toml`` only.
- The handed-off constraints hold for the final layouts they were written from. Each corner has
  a file of its own, because the budget reference differs between corners.
- Both levels rebuild to the same DEF and GDS bytes in any folder at the same thread count (run
  rebuild-01, the closing run and the release run). Other thread counts were not compared.
- Scan capture is not simulated and no test patterns were generated. The scan shift simulation
  shifts through every chain of both levels.
- The verification plan lists what the testbench does not check (*Verification plan*, section
  *Not checked*) and the mutants that survive with their reasons.
