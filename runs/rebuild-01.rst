rebuild-01: the same layout from any folder
===========================================

Runs top-route-18 (a folder of its own) and top-route-19 (the checkout) were meant to be the
same layout of ``anycast_resolver``, yet the flow's estimate read +11.5 ps against +7.5 ps.
A release that is rebuilt elsewhere must give the signed-off layout, so both levels were
rebuilt from commit ``aff632c`` in fresh clones, each with ``build/`` linked to a folder of
its own, by ``make lane-final lane-views`` and then ``make top-final``, both at 3 threads.

Three clones, at paths of 28, 28 and 48 characters, gave byte-identical netlists and DEF
files at every stage of both levels, so no absolute path, directory listing or hash of a
path reaches the layout. Two things still differed:

* The GDS files. KLayout writes the time of writing into the library header and into every
  cell, so the lane's 250 and the top's 337 date records changed from one run to the next.
* The checkout's top. Its netlist was synthesized at 01:29 and kept ever since, while the
  lane's Liberty views were written again from 06:19 on, for the resized lane. The top's
  synthesis reads those views, but took them only as an order-only prerequisite, so make
  never remade the netlist for a new lane view. A fresh folder synthesizes against the
  current views and gets another netlist, and with it another layout. The checkout gave the
  same bytes on every rebuild only because it always reused its old netlist.

================================ ========================== ==========================
Figure                           checkout                   fresh clone
================================ ========================== ==========================
Netlist cells                    26,721                     26,445
Synthesis estimate, spare        4 ps                       2 ps
Top netlist, sha256              ``eae0bc47ae32cc8c``       ``78a84ab34ca487e4``
Top final DEF, sha256            ``fce3999fbce8d68e``       ``41cd8533d3652a26``
================================ ========================== ==========================

The fix has three parts. The final GDS of each level, and the lane's GDS view, are copied
with their dates set to zero (``flow/floorplan/clear_gds_dates.py``), and the stock flow's
own ``6_final.gds`` keeps its dates. The top's synthesis now restarts when the content of
the lane's or the sensor's slow-corner Liberty view changes, through the input stamps
described in ``flow/anycast_resolver/top.mk``. The top's floorplan reads the member banks
from the lane's final DEF by name, where it used to take the newest lane DEF under
``build/``.

Two fresh clones with the fix then gave the same bytes at both levels. The DEF files are also those of the clones without the fix, and the top's GDS is
theirs once its dates are cleared:

=============================================== ====================================================================
File                                            sha256 (both clones)
=============================================== ====================================================================
``resolver_lane/final/resolver_lane.def``       6481f787ab636f5f44a5e765344b3d1e4fbddbe4588426fbd38ba751bea489d3
``resolver_lane/final/resolver_lane.gds``       414baa6e5e1139a14f548e7ad7d864d8fc35062a30deec2d6b27e75e73f4bf1b
``anycast_resolver/final/anycast_resolver.def`` 41cd8533d3652a2694f6ff2fb557bf75773050db403acd05495baf59a89aae0b
``anycast_resolver/final/anycast_resolver.gds`` 9ffeaa335490bcdc42b1860aa8a4d5fcf35dab39a012c2ba77fc218017fe212e
=============================================== ====================================================================

KLayout's ``strmcmp`` found no difference between a GDS before and after its dates were
cleared. After its repair on extracted parasitics the rebuilt top reads +8.7 ps of setup and
+11.1 ps of hold in the flow's own timing, estimates on the typical-only fakeram views.

Not checked: other thread counts (CI builds the top with 4 threads and the lane with 8, and
one hand-off build of the top ran with 2), other machines and installations of the tools,
and sign-off of the rebuilt layout. The top signed off in run top-route-21 was laid out from
the old netlist, so this commit does not rebuild that layout. The folders of top-route-18 and
19 are gone, and their difference was not traced to the netlist directly.
