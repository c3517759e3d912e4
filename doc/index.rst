Stockerau-ILM
=============

Stockerau-ILM is the SR-MPLS anycast label resolver of the router's ingress pipelines, built in
ASAP7 at 1.5 GHz as eight placements of one hardened lane under a top with the shared SRGB table,
the register port and the thermal sensor.

.. toctree::
   :maxdepth: 2

   specification
   interface
   floorplan
   budgets
   verification
   design_review
   integration
   release

You find the design in the *Stockerau-ILM specification*. The *Interface specification* is the
reference for all that is seen at the ports and registers, and the testbench and the reference
model are written from it. The *Top floorplan* and the *Port budgets* give the geometry and the
timing budgets of both levels, and the *Verification plan* lists the testbench runs and the
sign-off checks. The *Design review* holds the review findings with their fixes and tests. The
*Integration notes* are for chip integration, and *Release notes* give the verdicts and
deliverables of releases 1.0 to 1.3.
