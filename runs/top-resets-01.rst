Unconstrained endpoints in flat timing, run top-resets-01
=========================================================

Flat timing printed a count of unconstrained endpoints in each report, and its judge only
compared that count with the names listed. With the judge mended (commit ``14ae2ec``), release
1.3's layouts, rebuilt from the checkout byte for byte (lane DEF ``fda5a1158cb9de9b``, top DEF
``a41803d95e4ca379``) with sign-off's extraction of each level, fail the three ``func`` runs::

    Warning: There are 4 unconstrained endpoints.
      reg_araddr[0]
      reg_araddr[1]
      reg_awaddr[0]
      reg_awaddr[1]
    check_flat_timing: FAIL func SS setup: worst 7.6 ps, TNS 0.0 ps, 0 failing endpoints, ..., 4 unconstrained endpoints
    flat timing: 3 passed, 3 failed

Cause and fix
-------------

The four are the register port's address bits [1:0], which the design ignores and leaves
without a load, but which take the port's ``reg_clk`` budget. In ``func`` the bounds on
``core_rst_n`` and ``reg_rst_n`` were maximum delays without an end, and a maximum delay without
an end makes the timer take every pin without a load as a possible endpoint. The unloaded ports,
which carry an arrival, then became endpoints with no required time. The top alone, with the
lanes' views, reads the same four in ``func``, and none in ``shift``, which has no such bound.
Removing the two bounds in a trial removed the four.

Each bound now ends at the synchronizers' clear pins (``all_registers -async_pins``, the six
release flops of the three reset synchronizers), which the constraints' comment and the table
of asynchronous paths in the *Port budgets* name as its end (commit ``2d6dc90``). The cut from the reset ports to every register data
pin covered exactly those clear pins in the timer: in a trial that left them out of its list,
sign-off's audit found it matching no path. It had removed the recovery checks and the bounds at
the synchronizers, and it is taken out. On release 1.3's top the routes read 397 ps against
667 ps (``core_rst_n``) and 392 to 397 ps against 1,334 ps (``reg_rst_n``) at SS, and the
recovery checks meet by 302 ps and more.

============ ======================= ======================= ================================
Flat run     Release 1.3, former     Release 1.3, these      Run top-resets-01
             constraints             constraints
============ ======================= ======================= ================================
func SS      4 unconstrained, +7.6   0, +7.6 ps              0, +5.4 ps
setup
func SS hold 4, +12.4 ps             0, +12.4 ps             0, +23.8 ps
func FF hold 4, +9.0 ps              0, +9.0 ps              0, +9.0 ps
shift SS     0, +4274.7 ps           0, +4274.7 ps           0, +4325.0 ps
setup
shift SS     0, +12.4 ps             0, +12.4 ps             0, +23.8 ps
hold
shift FF     0, +9.0 ps              0, +9.0 ps              0, +9.0 ps
hold
============ ======================= ======================= ================================

Layout and sign-off
-------------------

A fresh folder was cloned at ``2d6dc90``, with ``build/`` linked to an empty folder and an empty
HOME, and ran ``make signoff`` (119 minutes, with the lane's sign-off beside the top's layout).
The lane's inputs did not change and its layout is release 1.3's byte for byte (DEF
``fda5a1158cb9de9b``, GDS ``1766277ddf71a8f2``). Synthesis of the top read the new bounds and
gave 26,562 cells (release 1.3: 26,533), so the top was laid out again: DEF
``67233b7aa5cd0260``, GDS ``1f01ab5fd55de4fe`` (first 16 digits of sha256). The layout log::

    spares: 77 groups, 1232 cells, 154 flops
    bound repair: ended with setup -40.5 ps and hold -3.9 ps under the bound
    port skew: u_request_stage.lane_neighbor[20]$_DFF_P_/CLK +23.2 ps kept, taking out clkbuf_11_7_0_core_clk (48.1 ps) would bring its branch to -36.2 ps
    port skew: 1 buffers taken out, 1 leaves delayed
    bound repair: ended with setup -28.7 ps and hold 7.0 ps under the bound

``tests/flow/compare_pins.py`` finds the outline, every pin's layer, shape and place, and the
pin order equal to release 1.3's top. ``top-resets-01.png`` is the final layout and ``top-resets-01-congestion.png`` the global
route's congestion map.

The lane's sign-off in that run::

    SIGNOFF PASS resolver_lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Its lock check had nothing to judge because the clone had no copy of the lock beside it; in the
checkout, ``signoff lock`` passed. The top's sign-off failed one check, the record of its
figures, on the two figures that the constraint change moves::

    FAIL  record       18 of 20 items passed, 0 s
            fail excepted_endpoints: 163, recorded as 175 (within 0.02)
            fail exceptions: 15, recorded as 16 (within 0.02)
    SIGNOFF FAIL anycast_resolver (not signed off): 28 passed; failed: record; not applicable: lock, frozen, antenna, rebuilt, faults

A second run of the top's sign-off in the same folder, with ``--record`` and a copy of the
lock beside the clone, wrote the moved figures into ``runs/signoff.csv`` (exceptions 15,
excepted endpoints 163, setup 4.731 ps, hold 12.918 ps, 393.888 mW and the rest, 18 figures)
and passed in 61 minutes::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  drc          3 of 3 items passed
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS anycast_resolver: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its record check wrote the figures and compared none, so the committed file is the one that
later runs compare with. ``make handoff`` then built the views of both levels and read them
back (``check_handoff: PASS``), and ``make handoff-check-case`` rejected both faulty hand-offs:

=========================== =========== =========== =========== ===========
Run                         Setup SS    Hold SS     Setup FF    Hold FF
=========================== =========== =========== =========== ===========
top by the lanes' views     +5.4 ps     +26.3 ps    +105.2 ps   +12.9 ps
both levels flat            +5.4 ps     +23.8 ps    +105.2 ps   +9.0 ps
=========================== =========== =========== =========== ===========

A CI trial of commit ``768d799`` (this layout with the pending list brought to it), from a
fresh clone with an empty HOME, ran beside the second sign-off run and ended 54 passed,
0 failed in 42 minutes (lane layout 266 s, top layout 1,844 s). Its layouts have the same DEF
checksums as this run's.

Every project check of that ``make signoff`` passed:

=================================== ==========================================================
Check                               Result
=================================== ==========================================================
flat timing                         6 of 6, 0 unconstrained endpoints in each, table above;
                                    the three faulty cases behave as they must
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
crosstalk bound                     lane +9.7 / +14.1 ps, top -30.4 (open) / +7.8 ps, flat
                                    -30.4 (open) / +7.6 ps (``func`` setup / hold)
=================================== ==========================================================

Figures of the top
------------------

================================== ================ ================
Figure                             top-spares-02    top-resets-01
================================== ================ ================
setup, ``func`` SS (sign-off)      +6.5 ps          +4.7 ps
hold, worst (sign-off)             +9.2 ps (FF)     +12.9 ps (FF)
port register skew, SS             21.2 ps          30.7 ps
static drop VDD, VSS               1.61%, 1.53%     1.61%, 1.53%
power, workload                    393.8 mW         393.9 mW
cells as placed                    47,470           48,670
spare cells                        1,264            1,232
utilization                        61.0%            61.1%
setup on the flow's extraction     +2.4 ps          -1.2 ps
setup at global route (flow)       -23.5 ps         -5.8 ps
crosstalk bound, top / flat setup  -32.0 / -45.4 ps -30.4 / -30.4 ps
================================== ================ ================

Open and not checked
--------------------

- The port register skew, 30.7 ps against 33.35 ps, keeps 2.65 ps in hand where the
  specification keeps 5 ps. The routed repair kept ``u_request_stage.lane_neighbor[20]`` at
  +23.2 ps on the flow's extraction, since taking out the buffer above it would have brought
  its branch to -36.2 ps. Sign-off reads it at +30.7 ps.
- The flow's extraction of the routed top reads setup at -1.2 ps (``req_label[15]`` into
  ``u_request_stage.lane_label[15]``), and global route -5.8 ps. Both are listed in
  ``tb/pending``; sign-off reads +4.7 ps.
- The crosstalk figures of the top and flat runs stay open in ``tb/pending`` with this run's
  figures.
