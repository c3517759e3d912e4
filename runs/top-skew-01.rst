Port register skew margin, run top-skew-01
==========================================

The top of run top-resets-01 read a port register skew of 30.7 ps at SS at sign-off, against
the limit of 33.35 ps for ``core_clk``: 2.65 ps in hand, where the specification (*Clocking*)
keeps 5 ps. Release 1.3's top read 21.2 ps. This run lays the top out again with the port skew
repair after routing mended, and adds a project check on the margin.

Cause
-----

The repair after routing (``flow/common/top_port_skew.tcl``) could take out a whole buffer that
drives a single cell above a late port register, or put a delay buffer in front of an early
register's leaf. On the routed top of run top-resets-01 it left three request registers late,
because the only buffers it could take out were larger than their excess. The layout log of
that run::

    port skew: core_clk, 5631 registers, 650 on port paths, mean 645.6 ps, from -29.4 to +23.2 ps (window 33.35 ps, aim -25.01 to +14.34 ps)
    port skew: u_request_stage.lane_neighbor[20]$_DFF_P_/CLK +23.2 ps kept, taking out clkbuf_11_7_0_core_clk (48.1 ps) would bring its branch to -36.2 ps
    port skew: u_request_stage.lane_label[49]$_DFF_P_/CLK +17.8 ps kept, taking out clkbuf_11_6_0_core_clk (42.8 ps) would bring its branch to -32.3 ps
    port skew: u_request_stage.lane_hash[43]$_DFF_P_/CLK +16.3 ps kept, taking out clkbuf_11_8_0_core_clk (40.6 ps) would bring its branch to -32.2 ps

In a session of the layout tool on that run's final database (SS, the flow's extraction), the
clock path of the three registers runs through one branch of 429 registers, 128 of them port
registers from +8.3 to +23.4 ps against the mean, which starts at ``top_clock_delay_1``, a
BUFx3 that the lane clock balance put at the head of each branch without a lane. Every
resizing of each buffer and inverter on the path of ``lane_neighbor[20]`` was timed in that
session: at the leaf, BUFx12f brought its branch to +9.4 to +10.3 ps but pushed eleven
neighbouring request registers just past the aim (+14.4 to +14.7 ps), and ``top_clock_delay_1``
at BUFx6f brought the branch's port registers to -1.7 to +12.8 ps and all 650 to -23.3 to
+13.2 ps.

Fix
---

Commit ``5aa0ca8`` adds ``resize_port_skew``, which runs before the removal and delay steps for
each clock. For the worst port register outside the aim, it tries each buffer and inverter on
its clock path at every drive strength of the same function and threshold, and keeps the trial
with the fewest registers below it that brings the whole branch's port registers into the aim,
pushes no other port register out of it and raises no clock slew above the clock's largest;
failing that, one that brings the register at least 1 ps nearer. The aim stays at 43% of the
window after the mean and 75% before it. Commit ``8152670`` adds
``tests/flow/check_port_skew_margin.py``, which fails where a port skew figure of sign-off's
report keeps less than 5 ps under its limit; ``make port-skew-margin-case`` sees it reject run
top-resets-01's top (2.65 ps kept), a cut figure and a report without port skew figures, and
pass that run's lane.

Layout and sign-off
-------------------

A fresh folder was cloned at ``8152670``, with ``build/`` linked to an empty folder, an empty
HOME and a copy of the lock beside the clone, and ran ``make signoff SIGNOFF_ARGS=--record``
(96 minutes, the lane's sign-off beside the top's layout), then ``make handoff`` and
``make handoff-check-case``. The lane's inputs did not change and its layout is release 1.3's
byte for byte (DEF ``fda5a1158cb9de9b``, GDS ``1766277ddf71a8f2``). The top's synthesis and its
layout up to global routing equal run top-resets-01's (netlist ``17b1314f451fbdcb``, global
route DEF ``de1b6875133adba6``). The final top is DEF ``4ee289a127b34ecf``, GDS
``0af85d0e27e5e418`` (first 16 digits of sha256). The layout log::

    port skew: core_clk before resizing, port registers from -29.4 to +23.2 ps, clock slew up to 45.0 ps
    port skew: u_request_stage.lane_neighbor[20]$_DFF_P_/CLK +23.2 ps, top_clock_delay_1 from BUFx3_ASAP7_75t_R to BUFx6f_ASAP7_75t_R, its branch of 429 registers then with port registers from -1.7 to +13.0 ps
    port skew: u_request_stage.lane_label[89]$_DFF_P_/CLK +20.4 ps, clkbuf_8_4_0_core_clk from BUFx24_ASAP7_75t_R to BUFx12_ASAP7_75t_R, its branch of 31 registers then with port registers from -6.1 to +5.7 ps
    port skew: u_request_stage.lane_neighbor[11]$_DFF_P_/CLK -28.5 ps, clkbuf_leaf_166_core_clk from BUFx24_ASAP7_75t_R to BUFx5_ASAP7_75t_R, its branch of 4 registers then with port registers from -22.2 to -22.2 ps
    port skew: core_clk, 5631 registers, 650 on port paths, mean 644.6 ps, from -23.7 to +13.4 ps (window 33.35 ps, aim -25.01 to +14.34 ps)
    port skew: 3 buffers resized, 0 buffers taken out, 0 leaves delayed
    bound repair: ended with setup -20.2 ps and hold 3.6 ps under the bound
    port skew: 0 buffers resized, 0 buffers taken out, 0 leaves delayed

The second pass after the rounds under the bound found every port register inside the aim
(-22.8 to +13.3 ps). The flow's extraction of the final top reads setup +1.0 ps and hold
+27.4 ps (``make top-timing TOP_STAGE=6_final``), and global route -5.8 ps, as before.
``top-skew-01.png`` is the final layout and ``top-skew-01-congestion.png`` the global route's
congestion map. ``tests/flow/compare_pins.py`` finds the outline, every pin's layer, shape and
place, and the pin order equal to run top-resets-01's top, whose pins equal release 1.3's.

Sign-off of both levels::

    SIGNOFF PASS resolver_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    PASS  clocks       19 of 19 items passed, 1115 s
    SIGNOFF PASS anycast_resolver: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The record check of each level wrote its figures to ``runs/signoff.csv`` and compared none, so
the committed file is the one that later runs compare with. The port register skew, from
sign-off's report by the new check::

    port_skew/func/SS/core_clk                 23.05 ps, limit   33.35 ps,   10.30 ps kept
    port_skew/func/TT/core_clk                  8.58 ps, limit   33.35 ps,   24.77 ps kept
    port_skew/func/FF/core_clk                 10.57 ps, limit   33.35 ps,   22.77 ps kept
    port_skew/func/SS/reg_clk                   8.59 ps, limit   66.70 ps,   58.11 ps kept
    port_skew/shift/SS/core_clk                28.34 ps, limit  500.00 ps,  471.65 ps kept
    port register skew: 15 figures, each keeps 5.00 ps or more in hand (least 10.30 ps, port_skew/func/SS/core_clk)

The latest port register at SS is still ``u_request_stage.lane_neighbor[20]``, which sign-off's
extraction reads 10 ps later against the mean than the flow's. ``make handoff`` read the views
back (``check_handoff: PASS``), and ``make handoff-check-case`` rejected both faulty hand-offs:

=========================== =========== =========== =========== ===========
Run                         Setup SS    Hold SS     Setup FF    Hold FF
=========================== =========== =========== =========== ===========
top by the lanes' views     +7.8 ps     +26.3 ps    +103.5 ps   +12.9 ps
both levels flat            +7.8 ps     +23.8 ps    +103.5 ps   +9.0 ps
=========================== =========== =========== =========== ===========

Every project check of that ``make signoff`` passed:

=================================== ==========================================================
Check                               Result
=================================== ==========================================================
port register skew margin           lane 15.71 ps and top 10.30 ps kept at least; the four
                                    cases behave as they must
flat timing                         6 of 6, 0 unconstrained endpoints in each; setup +7.8 ps
                                    (``func`` SS), hold +23.8 ps (SS) and +9.0 ps (FF); the
                                    three faulty cases behave as they must
scan shift                          lane 2 chains of 3,784 flops, top 16 chains of 4,156 to
                                    4,171 flops, all pass
four-state run                      pass
SLVT share                          lane 25.5%, top 27.9% (limit 35%)
channels                            7, 6.744 to 11.880 um (limit 12.0 um)
top floorplan                       40 checks passed
sensor supply drop                  VDD 0.07%, VSS 0.08% (limit 1.50%)
lane floorplan                      0 failures
spare check                         both layouts pass, worst distance 20.7 um (lane) and
                                    35.6 um (top); every faulty copy fails for its own reason
crosstalk bound                     lane +9.7 / +14.1 ps, top -17.5 (open) / +4.6 ps, flat
                                    -20.9 (open) / +4.6 ps (``func`` setup / hold)
=================================== ==========================================================

A CI trial of commit ``777246e`` (this flow with the documents' change of the cancelled lane
write), from a fresh clone with an empty HOME beside the sign-off of this run, ended 55 passed,
0 failed in 40 minutes (lane layout 273 s, top layout 1,756 s), with the same DEF checksums
as this run. A CI trial of commit ``750456b`` (these documents) alone on the machine ended
55 passed, 0 failed in 36 minutes (lane layout 176 s, top layout 1,634 s), with the same DEF
checksums.

Figures of the top
------------------

================================== ================ ================ ================
Figure                             top-spares-02    top-resets-01    top-skew-01
================================== ================ ================ ================
setup, ``func`` SS (sign-off)      +6.5 ps          +4.7 ps          +7.9 ps
hold, worst (sign-off)             +9.2 ps (FF)     +12.9 ps (FF)    +12.9 ps (FF)
port register skew, ``func`` SS    21.2 ps          30.7 ps          23.05 ps
static drop VDD, VSS               1.61%, 1.53%     1.61%, 1.53%     1.61%, 1.53%
power, workload                    393.8 mW         393.9 mW         393.9 mW
cells as placed                    47,470           48,670           48,702
spare cells                        1,264            1,232            1,232
utilization                        61.0%            61.1%            61.1%
setup on the flow's extraction     +2.4 ps          -1.2 ps          +1.0 ps
setup at global route (flow)       -23.5 ps         -5.8 ps          -5.8 ps
crosstalk bound, top / flat setup  -32.0 / -45.4 ps -30.4 / -30.4 ps -17.5 / -20.9 ps
crosstalk bound, top / flat hold   +3.3 / +3.3 ps   +7.8 / +7.6 ps   +4.6 / +4.6 ps
================================== ================ ================ ================

Every figure rests on the abstract SRAM models and is an estimate.

Open and not checked
--------------------

- The crosstalk figures of the top and flat runs, -17.5 and -20.9 ps, stay open in
  ``tb/pending`` with this run's figures. Hold under the bound came 3.2 ps nearer its limit
  than in run top-resets-01 (+4.6 against +7.8 ps), at the request inputs whose registers the
  resizing clocks earlier.
- Global route reads setup at -5.8 ps, listed in ``tb/pending``; the row of the flow's final
  extraction is gone, since it reads +1.0 ps.
- The resizing step was judged on this layout and run top-resets-01's alone.
