Release 1.0
===========

Release 1.0 of Stockerau-ILM is the hardened block ``anycast_resolver`` with its eight
``resolver_lane`` partitions and the thermal sensor black box, built from commit ``ed40b53``.
The RTL is frozen at commit ``e127cc9`` with ``RANGE_ENTRIES`` = 64. You build every deliverable
from a clean checkout with the targets below. Nothing that is built is kept in the repository.

Verdicts
--------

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
------------

=============================================== ================================ =====================================
Deliverable                                     Built by                         State
=============================================== ================================ =====================================
GDS, LEF, Liberty (SS, TT, FF), routed netlist  ``make handoff``                 built from the layouts of
and parasitics (SS, TT, FF) of both levels                                       lane-signoff-04 and top-route-22
resolved constraints of both levels, ``func``   ``make handoff``                 written and read back for every mode
and ``shift`` at SS, TT and FF                                                   and corner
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
------------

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
