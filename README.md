# Stockerau-ILM

Stockerau-ILM is the SR-MPLS anycast label resolver of a provider router's ingress pipelines, in
ASAP7 at 1.5 GHz. Eight copies of one hardened partition, `resolver_lane`, each take one lookup
per cycle from their pipeline: they subtract the local SRGB base, resolve the SID index against
the mapping-server ranges, read the anycast group's header and member row from SRAM and pick one
eligible member by flow hash. The top, `anycast_resolver`, adds the 64-neighbor SRGB table that
forms the outgoing label, the AXI4-Lite register port with the table-update broadcast, and the
thermal sensor with its over-temperature alarm.

![anycast_resolver after detailed routing, eight lanes and the sensor (run top-route-22)](runs/top-route-22.png)

![The ECO's changed region of release 1.1, new cells highlighted (run eco-01)](runs/eco-01.png)

## Release 1.1

Release 1.1 is commit `a80f2ee`. It adds the register HYSTERESIS at 0x0084, which holds a set
over-temperature alarm until the temperature code falls to THRESHOLD minus HYSTERESIS, as a
functional ECO on the routed top of release 1.0. Nothing else changes at the ports or
registers, and with HYSTERESIS at 0 the alarm is that of release 1.0. The frozen RTL, testbench,
model and scripts stay as released. The patches in `eco/` go to a copy under `build/`, the
released top is rebuilt and checked byte for byte against release 1.0, and the ECO stage
(`flow/eco/`) copies the changed cones into it, with 576 cells added, 161 removed, none of the
released cells moved or resized (run record `runs/eco-01.rst`, picture `runs/eco-01.png`).

From a clean checkout of `a80f2ee`, `make signoff SIGNOFF_ARGS=--release` gave SIGNOFF PASS for
the lane (28 checks) and for the ECO'd top (30 checks, with the frozen check and the ECO's
goals), every project check passed, and `make handoff` built and read back the 1.1 views, in
90 minutes in all (`runs/release-1.1.rst`). The clone had no copy of the lock beside it, so
the lock check did not apply there. It passed in the same clone once a copy was placed. The layouts are byte for byte those of runs
lane-signoff-04 and eco-01, whose figures the table below gives and `runs/signoff.csv` records
as of commit `a80f2ee`. The commits after the release change documents and run records
only.

Closed in release 1.1: the alarm's hysteresis and its ECO, the shift mode's hold cuts of the
sensor handshake (narrowed to the other clock's pins by a constraint patch), the unused scan
swap option (removed, and both 1.0 levels rebuilt to the same bytes), and the note in the
verification plan that sign-off's RTL comparison rests 12 points on random cycles. Open: the
known limits below and in `doc/release.rst`, among them that the mutant draw changed no line
of the new logic, that crosstalk was not estimated again for the new wires, and that the ECO
changes base layers, since the released top holds no spare cells.

## Release 1.0

Release 1.0 is commit `ed40b53`. From a clean checkout of that commit,
`make signoff SIGNOFF_ARGS=--release` gave SIGNOFF PASS at both levels with nothing open, and
every project check passed. `make handoff` then built and read back the hand-off views of both
levels (run record `runs/release-1.0.rst`). The layouts are byte for byte those of runs
lane-signoff-04 and top-route-22, so the figures below carry those run names. The RTL is frozen
at commit `e127cc9` with `RANGE_ENTRIES` = 64. The commits after the release change documents,
run records and the picture target (`make top-images`, which redraws the picture below), and no
input of the layouts.

Every target in the table below is met, and `signoff/pending` is empty. The release notes
(`doc/release.rst`) list these known limits:

- The SRAMs are the kit's abstract models, so every timing, power and drop figure is an
  estimate.
- The sensor's views have not been reviewed by its designers.
- Crosstalk delay was only estimated, outside sign-off.
- `reg_clk` reaches the top's registers 13.5 ps (SS) to 21.3 ps (FF) before `core_clk`. Every
  path between the two clocks meets with 22 ps or more in hand.

The documents are in `doc/` (start with `doc/index.rst`): the specification, the interface
specification, the floorplan, the port budgets, the verification plan, the design review, the
integration notes and the release notes.

## Targets and results

Figures rest on the abstract SRAM models, so every timing, power and drop figure here is an
estimate. The top's figures are those of release 1.1 (run eco-01), with release 1.0's where
they differ.

| Target | Specification | Measured | Where |
|---|---|---|---|
| Throughput | 8 lookups per cycle (12 G/s) | 8.000 lookups per cycle | bench `+test=workload` |
| Latency | 20 cycles or fewer | 17 cycles | bench `+test=workload` |
| Lane setup slack, SS 0.63 V 100 C, 5% OCV | 0 ps or better | +18.9 ps | lane-signoff-04 |
| Lane hold slack, all corners and modes | 0 ps or better | +7.1 ps (FF) | lane-signoff-04 |
| Lane router violations, DRC, LVS | 0, stock classes only, clean | 0, pass, pass | lane-signoff-04 |
| Lane cells as placed | about 34,000 | 38,122 (31,343 synthesized) | lane-signoff-04 |
| Lane utilization | 63% | 62.4% (152.712 x 96.120 um) | lane-signoff-04 |
| Lane power, workload activity | none given | 46.2 mW | lane-signoff-04 |
| Lane static drop | 1% per rail | 0.65% VDD, 0.68% VSS | lane-signoff-04 |
| Top setup slack, SS, 5% OCV | 0 ps or better | +11.8 ps (1.0: +12.1 ps) | eco-01 sign-off |
| Top hold slack, all corners and modes | 0 ps or better | +9.6 ps (FF) | eco-01 sign-off |
| Port register skew, core_clk, worst corner | 33.4 ps or less | 27.3 ps (FF) | eco-01 sign-off |
| Top router violations, DRC, LVS | 0, stock classes only, clean | 0, pass, pass | eco-01 sign-off |
| Top cells as placed | about 27,000 | 38,057 (1.0: 37,642) | eco-01 sign-off |
| Top power, workload activity | none given | 386.4 mW (macros 370.5 mW) | eco-01 sign-off |
| Top static drop | 2% per rail | 1.58% VDD, 1.62% VSS | eco-01 sign-off |
| Sensor supply drop | 1.5% or less | 0.07% VDD, 0.08% VSS | `check_sensor_drop.py` on eco-01 |
| Sensor centre to member-bank centroid | 60 um or less | 0.2 um | `check_top_floorplan.py` on eco-01 |
| Centre channel at global route | no overflow | none inside the channel (3 gcell edges one track over, on the east edges of lanes 0 and 4), router clean | run top-route-22 (the ECO routes incrementally) |
| Flat timing, both levels, extracted | 0 ps or better | setup +13.7 ps at SS, hold +7.1 ps at FF, both modes (1.0: +18.1 ps, +7.1 ps) | flat timing of `make signoff` on eco-01 |
| Scan shift through every chain | every chain shifts | 16 top chains (the ten new flops in chain 13) and 2 lane chains | scan shift of `make signoff` on eco-01 |
| SLVT share of cells | 35% or less | lane 17.4%, top 16.2% | lane-signoff-04, eco-01 |
| Channels between instances | 12 um or less | 6.74 to 11.88 um | eco-01 |
| Mutants caught, top and lane | 85% and 70% in control | top 97%, 90%; lane 97%, 95% | eco-01, lane-signoff-04 |
| Coverage of lines and branches | 90% | lane 100%, 100%; top 97.3%, 95.4% | lane-signoff-04, eco-01 |

The release runs of `runs/release-1.0.rst` rebuilt both layouts byte for byte and read every
figure above again. The lanes' registers share one mean clock arrival with the top's (run record
`runs/top-clock-01.rst`), and `make top-clock-report` gives the balance of `core_clk` and
`reg_clk`. Every run is in `runs/README.rst`, and the sign-off figures of both levels are
recorded in `runs/signoff.csv`. Figures of lane-signoff-04 equal those of lane-signoff-03,
because the lane rebuilt to the same bytes.

## Building and testing

The test command, which CI runs, is:

    make ci

It checks the lock, the reference model, the sensor and memory views, the four-state run, lint,
the bench and design at both levels, the mutants, and both levels' layouts to their final
databases and GDS, with early sign-off, floorplan, slack, router, scan shift and equivalence
checks, coverage. For release 1.1 it then applies the patches to a copy, runs the patched model,
bench and four-state runs, checks the rebuilt 1.0 top against the release checksums (and a
changed DEF against them, which must fail), runs the ECO stage at full size through routing,
and checks its frozen table, its equivalence with the patched RTL (and a bad case), its early
sign-off and its frozen goals. It ends with a line `N passed, N failed`. From a clean clone of
commit `a80f2ee`, with `.ci/run` and an empty HOME on this machine's 15 cores, it ended 61
passed, 0 failed in 24 minutes.

`make test` runs the quick checks. `make signoff` rebuilds the lane and release 1.1's top (the
released top first, matched byte for byte against release 1.0, then the ECO), runs the sign-off
command on the lane and on the ECO'd top, and then the project's own checks on them (scan
shift, four-state run, flat timing, SLVT share, channel widths, floorplan, sensor supply drop).
`make handoff` collects the hand-off views of the lane and the ECO'd top under
`build/handoff/`. The released top's own sign-off stays available as `make signoff-top`.

Sign-off itself does not trace the scan chains, time both levels flat, or measure the SLVT
share, the channel widths and the drop at the sensor's pins, so those are the project's
scripts, each seen to fail on a bad input in `tests/flow/cases/`. Flat timing and the sensor
drop read the files that the sign-off runs leave (extracted parasitics and voltages).

Make `build/` a link to a folder outside the checkout before a long run. The layout stages of
each level are targets of their own (`make lane-place`, `make top-grt` and so on, see
`flow/resolver_lane/lane.mk` and `flow/anycast_resolver/top.mk`).

## Tools

The project needs the machine's `signoff` command, which is its sign-off: only SIGNOFF PASS is
signed off. Synthesis, place and route, simulation and equivalence checking run on the programs
listed, with their versions and the step each one runs, in `tools/README.rst`. Pictures and the
GDS merge use OpenROAD and KLayout, simulation of the bench also runs in Verilator, and the kit is
ASAP7 from OpenROAD-flow-scripts.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the lane, the top and the shared wrappers, frozen at release 1.0 (the lock holds it) |
| `eco/` | release 1.1's patches of the RTL, constraints, testbench and reference model |
| `models/`, `views/` | own SRAM simulation models, the thermal sensor's LEF, Liberty and model |
| `model/`, `tb/`, `tests/` | reference model, testbench, directed cases and project checks |
| `constraints/` | SDC of both levels for the functional and scan-shift modes |
| `flow/` | floorplan generation, layout hooks and make fragments of both levels; `flow/eco/` holds the ECO stage |
| `signoff/`, `designs/` | sign-off configurations, the locked limits and the open items |
| `runs/` | run table and run records with their pictures |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence programs |
