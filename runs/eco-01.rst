ECO of release 1.1: eco-01
==========================

Release 1.1 adds HYSTERESIS and the alarm's hysteresis rule to the routed top of release 1.0
as a functional ECO. ``make eco-final`` (4 threads) rebuilt the released top, found its DEF
and GDS equal to the checksums of the release record *release-1.0*, and then ran the ECO
stage on its routed database. The sign-off run of this record is a whole run of
``signoff/anycast_resolver_eco.toml``, recorded with ``--record``, on the lane of run
lane-signoff-04. Timing, power and drop rest on the abstract SRAM models and the sensor's
data-sheet views, and are estimates.

Cones copied
------------

The trial extraction of the cones (``flow/eco/extract_cones.py`` on the netlists synthesized
from the patched and the released RTL) walks back from 26 endpoints to registers, blocks and
ports. It gives 553 cells, 10 new registers and 217 boundary nets. The cells are counted at the
endpoint that reaches them first:

======================================================= =======
Endpoint                                                Cells
======================================================= =======
``u_register_port.overtemp_alarm`` (alarm rule)         69
``u_register_port.hysteresis[9:0]`` (new register)      47
``u_register_port.u_configuration_gate`` enable         10
``u_register_port.reg_rdata[9:0]`` (read data)          343
``u_register_port.reg_rresp[1:0]``                      11
``u_register_port.reg_bresp[1:0]``                      73
======================================================= =======

The read path is most of it, as DR-18 foresaw. The ECO's synthesis reads the patched
constraints and a setup uncertainty of 500 ps on ``reg_clk`` (run record *eco-trial-01*), so
the alarm's subtraction and compare come as faster gates than a full-period build.

The stage
---------

``flow/eco/eco.tcl`` runs in the layout tool on the released ``6_final.odb``:

1. It takes out the fillers and creates the ten HYSTERESIS registers as scan flops (SDFHx1)
   on the clock net and scan enable of ``u_register_port.sensor_enable``, and the 553 cone
   cells under new names.
2. It wires the copies, moves the alarm's and the read port's registers and the configuration
   gate's enable onto their new cones, and takes port inputs past their port buffers.
3. It stitches the ten registers into the chain of ``u_register_port.sensor_enable``, ahead of
   it (chain 13, now 38 flops on ``reg_clk``).
4. It sweeps the cells that drive nothing: 161 released cells (38 inverters, 32 AO32, 30
   AO332, 12 AO221 and others of the released read multiplexers, alarm compare and responses).
5. It places each new cell at the centre of the pins it meets, draws it toward its cone in 20
   rounds, and legalizes the new cells with every released cell locked and kept from sizing,
   and every net that meets no new cell held. 88 cells went over 12 rows from their aim, the
   farthest 55.8 um, since the rows beside the register port are full.
6. It repairs slew and capacitance with a 20% margin (12 buffers, 10 new cells resized),
   removes the wires of the 994 nets whose pins changed, routes them incrementally
   (0 violations) and repairs on extracted parasitics (one buffer; the flow's figures after
   it: setup +13.9 ps, hold +9.5 ps, no pin over a limit).
7. The flow's finish then fills the rows and writes the final database, DEF, netlist and GDS.

The stage takes about 1.5 minutes, and about 3 with the flow's finish and GDS.

Frozen figures
--------------

=================== ========= ============ ============================================
Figure              eco-01    Goal         Margin
=================== ========= ============ ============================================
cells added         576       650 at most  cones and registers (563) and 15% for repair
cells removed       161       180 at most  the trial's sweep with 10%
cells resized       0         0            none of the released cells
cells moved         0         0            none of the released cells
nets rerouted       1,338     1,500 at     the stage's 994 nets with half again for
                              most         neighbours that the router moves
=================== ========= ============ ============================================

The frozen check keeps ports, pins, pin order, outline, the M8, V8 and M9 supply layers,
placement and the clock tree, except for the 161 removed cells and the ten new clock sinks,
which ``signoff/anycast_resolver_eco.frozen.toml`` lists (written by
``flow/eco/frozen_table.py`` from the stage's lists).

Before and after
----------------

Sign-off figures of release 1.0's top (top-route-22) against the whole run of eco-01, and the
project's own checks on each:

====================================== ========================= =========================
Figure                                 top-route-22              eco-01
====================================== ========================= =========================
setup slack, SS (``func``)             +12.1 ps                  +11.8 ps
hold slack, worst corner and mode      +9.6 ps (FF)              +9.6 ps (FF)
port register skew, ``core_clk``       27.3 ps (FF)              27.3 ps (FF)
static drop, VDD and VSS               1.58%, 1.62%              1.58%, 1.62%
power, workload activity               386.4 mW                  386.4 mW
cells placed (synthesized)             37,642 (26,436)           38,057 (26,912)
flat timing on sign-off's extraction   setup +18.1 ps SS,        setup +13.7 ps SS,
                                       hold +7.1 ps FF           hold +7.1 ps FF
sensor supply drop, VDD and VSS        0.07%, 0.08%              0.07%, 0.08%
SLVT share                             16.1%                     16.2%
mutants caught, all and control        97%, 90%                  96.7%, 90%
coverage, lines and branches           97.3%, 95.3%              97.3%, 95.4%
RTL comparison on random cycles        12 of 19,408 points       12 of 19,438 points
====================================== ========================= =========================

The whole run gave SIGNOFF PASS with 30 checks (``antenna``, ``rebuilt``, ``faults`` and
``record`` not applicable; this run wrote the record's rows)::

    PASS  frozen       10 of 10 items passed, 103 s
    PASS  slack        42 of 42 items passed, 376 s
    PASS  ir           2 of 2 items passed, 1250 s
            drop/VDD pass 1.5847 % (at most 2), 11.1 mV at u_lane7 (240.948, 48.243)
    PASS  mutants      2 of 2 items passed, 2785 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF PASS anycast_resolver_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

The worst setup path is a released one, from ``req_hash[42]`` into
``u_request_stage.lane_hash[42]`` at +11.8 ps, and no path into the new logic is among the 20
worst of sign-off's report. The equiv check proved every point of the ECO's netlist against the netlist synthesized
from the patched RTL. The rtl check rests the same 12 registers of ``u_core_registers`` on random
cycles as in release 1.0. Scan shift passed through all 16 chains, and chain 13 now holds 38
flops on ``reg_clk``, the ten new ones among them. Every one of the 66,146 scan flops is on a
traced chain. The four-state run of the patched bench passed. The channels measure 6.74 to
11.88 um and the top floorplan check passed its 40 checks, as before.

The mutant draw of this run changed no line of the new logic. Its three survivors (20, 91 and
107) are those of release 1.0, listed with their reasons in the *Verification plan*. The
second review of the change foresaw two mutants of the new logic that no test can catch
(``hysteresis > threshold`` as ``>=``, and the ``temperature_captured`` term of the held alarm,
which is 1 whenever the alarm is set). Neither was drawn. Coverage leaves no line or branch of
the new logic uncovered.

The first whole run, of an earlier build of the stage, was stopped. Its extraction had no
parasitics for 23 nets of the new registers, whose names the stage had written without escaped
brackets, ten pins on new cells were over the slew limit (0.329 ns against 0.32), and the reset
ports met new logic without their port buffers. The stage now names, wires and repairs as
described above, and the next layout was written while that run was still reading the old one,
so the run was ended.

Picture
-------

.. image:: eco-01.png

The changed region (``make eco-images``), new cells highlighted. Most lie in the band above lane
0 beside the register port, a few along lane 0's north edge and in the channel below it.

Not checked
-----------

- The SRAMs are abstract models, so timing, power and drop are estimates, as in release 1.0.
- Crosstalk was not estimated again for the new wires. The release 1.0 estimate stands for the
  rest of the top.
- Only 52 mutants were drawn, none in the new logic. The two foreseen survivors of the new logic
  were not tried.
- Scan capture is not simulated, so the new flops' scan path is checked by shift alone.
- The stage was run at 4 threads; another thread count reruns it and was not compared.
