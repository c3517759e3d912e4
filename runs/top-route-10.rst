Top to GDS: runs top-3a to top-route-10
=======================================

These runs took ``anycast_resolver`` from global routing to a detailed route, a GDS and two
whole sign-off runs. Each is ``make top-final`` (``make top-grt`` for the first three) from the
commit named, on the lane views of its time, timed at SS with 5% OCV in the functional mode.
Timing and power rest on the typical-only fakeram views inside the lanes and on the sensor's
data-sheet views, and are estimates. Global-route figures are the flow's own estimate; the
sign-off figures come from the command's extraction of the routed layout.

============== ================================================== =============================
Run            Change                                             Result
============== ================================================== =============================
top-3a         as the session began (east column R180,            GRT -101.1 ps, 2,261 edges over
               8 threads)                                         in the centre channel
top-3b         east column faces the east margin (MX)             GRT -91.1 ps, 11 gcells over
top-3c         echo decides the broadcast state alone, read-back  GRT -160.4 ps, 40 edges over;
               registered                                         route 352 violations
top-route-02   winner transit registers (latency 17), lane at     GRT -222.4 ps; route 89;
               its 63% outline, notch blockage 80 nm              sign-off setup -205.5 ps
top-route-06   lane-output registers moved beside the lanes,      sign-off setup -305.8 ps,
               clocks routed on M5 to M7                          shift hold -311.2 ps
top-route-07   as 06, and their buffers removed                   sign-off setup -260.6 ps,
                                                                  hold -104.8 ps (FF)
top-route-09   move taken out, echo registered, forced-slot and   route 89; whole sign-off
               reset copies registered                            (below)
top-route-10   lane grid halo, repair at SS and FF, netlist       GRT -317.6 ps, 12 edges over;
               names, stale merge settings cleared                route 0; whole sign-off
============== ================================================== =============================

Centre channel
--------------

With the east column's pins facing west, every pin wire of lanes 3, 4, 6 and 7 ran up the
centre channel beside lane 3, because a top wire can turn only over a channel. Global route
needed 1,072 signals where 729 vertical tracks exist and ended with 2,261 edges over capacity
(top-3a). Mirroring lanes 5 to 7 so that their pins face the east margin left 342 counted
signals in that section, and the overflow fell to 11 gcells in top-3b and to 12 edges in
top-route-10, two of them at the channel's mouths. The
detailed route of top-route-10 is clean.

Router violations
-----------------

The first detailed route (top-3c) left 352 violations, 345 of them between the notch pins and
the notch's routing blockage, which the router takes as wide metal (72 nm) and which stood
40 nm off; it now starts 80 nm off. The next 89 (top-route-02 to 09) lay between the top's M6
VDD straps, cut at the west column's lane edges, and the lanes' obstructions, 56 nm apart. A
halo of 0.1 um on the lanes' macro grid removed them.

Timing
------

The worst paths at every stage are the long wires between the lanes and the shared slot:

- the winners of lanes 5 to 7, which leave at the east margin and run about 450 um round the
  band under the notch, into the transit registers. The lane's output arc is 520 ps from its
  clock pin into a 29 fF wire, and the top's repair buffers the rest at about 115 ps per
  100 um, against the plan's 45;
- the echo of lanes 0 and 7 into the broadcast control (fixed by registering it), and the
  broadcast data bus into lanes 0 and 7;
- the requests from the notch edges into their stage registers.

Moving every register that takes a lane output beside its lane (top-route-06 and 07) met the
winners at the transit registers, but the clock tree reached the moved flops in the 12 um
channels up to 400 ps late, so the same wires failed one stage on and hold failed at FF; the
move was taken out. The first whole sign-off (top-route-09) found the tree's skew also at the
port registers, 289 hold misses at FF (the flow repaired the slow corner only), a netlist that
could not be read back (the reg_clk delay buffers and their nets shared names) and five lanes
7 um off their place in the GDS (a merge file kept from a stand-in run). Run top-route-10
fixes the last three.

Lines of the whole sign-off of top-route-09 (top-full-1)::

    OPEN  slack        setup/func/SS: -0.32096 ns, u_lane7/winner_adjacency[9] to u_srgb_lookup.transit_adjacency[121]; 96 of 13155 endpoints miss
    OPEN  slack        hold/func/FF: -0.02884 ns, req_hash[0] to u_request_stage.lane_hash[0]; 289 of 13141 endpoints miss
    OPEN  clocks       port_skew/func/SS/core_clk: 0.056913 ns (at most 0.03335); 59 of 648 port registers over
    OPEN  lvs          gds/cells: 10 cells differ between the GDS and the database: u_lane3 (resolver_lane) is not at its place in the GDS, ...
    OPEN  gatesim      synth/test=workload: fails from seed1, seed2, ones: Assertion failed in anycast_resolver_tb.dut.u_u_lane3
    PASS  mutants      2 of 2 items passed
    SIGNOFF FAIL anycast_resolver (not signed off): 10 passed; failed: placement, macros, grid, routing, antenna, corners, electrical, levels; open: gatesim, equiv, rtl, structure, crossings, power, ir, drc, lvs, parasitics, slack, clocks, record

The failed checks there are pending rows with nothing failing under them; they were removed.

Whole sign-off of top-route-10
------------------------------

The command ran every check on top-route-10 (commit ``376d431``'s flow, recorded with
``--record`` into ``runs/signoff.csv``; top-full-2). Every check whose pending row had
nothing failing under it is listed as failed for that reason alone: placement, macros, grid,
routing, antenna, power, DRC, LVS, corners, parasitics, electrical, levels and record now pass,
and their rows were removed. The lane's sign-off PASS (lane-signoff-02) satisfies ``levels``.
Lines of the run::

    FAIL  drc          fail pending/*: nothing fails under the pending row anycast_resolver:drc: remove the row
            note: 280738 markers lie in 17 rules that stock blocks break too, and are not judged
    OPEN  slack        setup/func/SS: -0.20404 ns, u_update_broadcast.update_data[54] to u_lane7/update_data[54]; 1404 of 13155 endpoints miss
    OPEN  clocks       port_skew/func/SS/core_clk: 0.11042 ns (at most 0.03335); 329 of 648 port registers over
    OPEN  crossings    u_register_port.sensor_enable to u_sensor_interface.u_enable_sync.first_stage: stage 1 of 2 must feed one flip-flop of its own clock and nothing else, and feeds scan_lockup_11_46, ...
    OPEN  equiv        macros: 16 of 1139 macro inputs differ from the synthesised netlist: u_lane7/scan_in[0], ...
    OPEN  ir           drop/VDD: power.sources: ['M9', 25.024, 4.5] lies on no wire of VDD
    OPEN  gatesim      synth/test=workload: fails from seed1, seed2, ones: Assertion failed in anycast_resolver_tb.dut.u_u_lane3
    SIGNOFF FAIL anycast_resolver (not signed off): 10 passed; ...; open: gatesim, equiv, rtl, structure, crossings, ir, slack, clocks

================================ ===================== =====================
Figure                           top-route-09          top-route-10
================================ ===================== =====================
Setup slack, SS (func)           -321.0 ps, 96 ends    -204.0 ps, 1,404 ends
Hold slack, worst corner         -28.8 ps (FF)         +6.3 ps
Router violations                89                    0
DRC (judged rules), LVS          not run (lanes off)   pass, pass
Power, workload                  --                    390.6 mW (lanes 371.2)
Port register skew, SS           56.9 ps               110.4 ps
Cells placed                     55,597                63,141
Mutants (all, control)           96.7%, 90%            96.7%, 90%
Coverage (lines, branches)       97.3%, 95.2%          97.3%, 95.2%
================================ ===================== =====================

The structure check found the scan lockup latches and the two ignored address bits of the
register port, which the sign-off configuration now lists with their reasons. Three further
fixes follow from this run and are in run top-route-11, checked by a partial sign-off run
below: a synchronizer's first stage goes into the chain right before its second stage, the
bump feed points within 12 um of the grid's ends are left out, and the lanes' scan inputs,
which the stitch rewires, are listed as inserted.

Gate-level simulation stays open. The top simulates the lanes as their RTL, and from a random
start the lane's two protocol assertions see random pipeline state before the reset reaches
the lane (four edges of synchronizer and the lane's own retiming flop), so every run stops at
its first edges. The sign-off's rules admit no simulator-specific guard in the RTL, and the
assertions are kept.

Run top-route-11
----------------

Run top-route-11 is ``make top-final`` at commit ``2fecfad`` (the three fixes above), with
4 threads as CI builds it. It routes with no violation and shifts all 16 chains. A partial
sign-off run (``--only structure,crossings,equiv,rtl,power,ir,slack,clocks,electrical,parasitics``)
found structure, crossings, electrical and parasitics passing, setup at -223.6 ps (SS, 265
endpoints) and -26.0 ps (TT), and hold met at every corner. Listing the lanes' scan inputs
under ``[[inserted]]`` was refused (``u_lane*/scan_in* matches no port of the final netlist``),
so equiv and rtl stay open against the command; the project's equivalence check proves the
routed netlist with those inputs joined as in the RTL. Flat timing (``make flat-timing``) gives
-205.3 ps of setup at SS and, at the result outputs, -19.4 ps (SS) and -13.3 ps (FF) of hold;
the global route ends with 20 edges over capacity, at channel mouths
(``top-route-11-congestion.png``).

The partial run also computed the drop and the clocks of top-route-11::

    OPEN  ir           fail drop/VDD: 4.3204 % (at most 2), 30.2 mV at u_lane7 (241.596, 47.187)
                       error drop/VSS: power.sources: ['M9', 20.024, 44.5] lies on no wire of VSS
    OPEN  clocks       fail port_skew/func/SS/core_clk: 0.073824 ns (at most 0.03335); 150 of 648 port registers over
                       fail slew/func/TT: 98.786 ps (at most 60), u_srgb_lookup.transit_neighbor[43]$_DFF_P_/CLK; 2 of 6020 pins over

The VDD drop of 4.3% at lane 7 is twice the top's 2% share, and the cause (the bump feed over
the east column and the M7 pitch over the lanes) is not diagnosed yet; the sensor's pins were
not read from this run.
