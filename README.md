# Stockerau-ILM

Stockerau-ILM is the SR-MPLS anycast label resolver of a provider router's ingress pipelines, in
ASAP7 at 1.5 GHz. Eight copies of one hardened partition, `resolver_lane`, each take one lookup
per cycle from their pipeline: they subtract the local SRGB base, resolve the SID index against
the mapping-server ranges, read the anycast group's header and member row from SRAM and pick one
eligible member by flow hash. The top, `anycast_resolver`, adds the 64-neighbor SRGB table that
forms the outgoing label, the AXI4-Lite register port with the table-update broadcast, and the
thermal sensor with its over-temperature alarm.

![anycast_resolver after detailed routing, eight lanes and the sensor (run top-skew-01)](runs/top-skew-01.png)

## Current layout

The lane is release 1.3's layout, byte for byte. The top is laid out from commit `8152670`
(run record `runs/top-skew-01.rst`) and differs from release 1.3's in two ways. In `func`, the
bounds on `core_rst_n` and `reg_rst_n` end at the reset synchronizers' clear pins, so no
endpoint is left unconstrained. After routing, the port skew repair resizes clock buffers and
inverters above the port registers outside its aim before it takes any buffer out. The
outline, every pin and the pin order equal release 1.3's (`tests/flow/compare_pins.py`), and
no ECO or metal change is applied. From a clean clone at that commit, `make signoff` gave
SIGNOFF PASS for the lane (28 checks) and the top (29 checks), every project check passed, and
`make handoff` built the views of both levels and read them back.

| Top, run top-skew-01 | Figure |
|---|---|
| setup, `func` SS (sign-off) | +7.9 ps |
| hold, worst (sign-off) | +12.9 ps (FF) |
| port register skew, `core_clk` | 23.05 ps at SS, 10.30 ps kept under 33.35 ps |
| flat timing | setup +7.8 ps, hold +23.8 ps (SS) and +9.0 ps (FF), 0 unconstrained endpoints |
| hand-off read-back, top by the lanes' views | setup +7.8 ps (SS), hold +12.9 ps (FF) |
| crosstalk bound, `func` setup / hold | top -17.5 / +4.6 ps, flat -20.9 / +4.6 ps |
| power, drop, cells | 393.9 mW, 1.61% VDD and 1.53% VSS, 48,702 cells with 1,232 spares |

Open on the current top: the two crosstalk setup figures and the top's setup at global route
(-5.8 ps on that stage's estimate, +7.9 ps at sign-off), all in `tb/pending`. The other open
items of release 1.3 below stay open.

## Release 1.3

Release 1.3 adds spare cells to the base layers of both levels, so that a late change can be
wired in metal alone, as a full rebuild with the same function, ports, signal pins and pin order,
outlines, latency (17 cycles) and throughput (8 lookups per cycle) as release 1.2. Release 1.3
is commit `bc40e82`. Its layouts come from the flow of commit `6eb4521` (runs lane-spares-01
and top-spares-02), and its figures are recorded at commit `bc4e4f9`. From a clean clone at
`bc40e82`, `make signoff SIGNOFF_ARGS=--release` gave SIGNOFF PASS for the lane (29 checks)
and the top (30 checks), every project check passed, the crosstalk bound met all but its two
listed figures, and `make handoff` built and read back the views of both levels, in 100 minutes
with the layouts already built (`runs/release-1.3.rst`). The layouts equal those of runs
lane-spares-01 and top-spares-02 byte for byte. A CI trial of the same commit beside that run passed 54 of 54 in 40 minutes, and one
of the documents' commit `dbba345` alone in 35.

| Spares | Lane | Top |
|---|---|---|
| groups of 16 cells (12 gates, 2 scan flops, a tie pair) | 23 | 79 |
| spare cells, area | 368, 52.3 um2 | 1,264, 179.8 um2 |
| share of the cell area | 0.86% | 2.7% |
| utilization with spares, less them | 65.5%, 65.1% (without spares laid out: 63.3%) | 61.0%, 60.9% |
| worst distance of a cell to a group | 20.7 um (rule 25 um) | 35.5 um (rule 40 um) |

The groups sit over the logic that the specification's sizing cases change (the register port,
the results, each lane's requests, the eligibility logic and the range table) and over a cover of
the rows. `make spare-check` checks them on both final layouts: complete groups, tied inputs,
gates that drive nothing, flops that drive only their scan chain, gates fixed where they were
first legalized, the distance rule and the count per type for each sizing case, with a case's
spare flops only on its own clock and the range-entry case at every entry on its own. The picture
`runs/top-spares-02-spares.png` shows the top's spares in red.

Release 1.3 also gives the rails under the notch vias of their own net in the grid, so that the
rows there hold cells again and no row is cleared after routing, keeps the port registers' clock
arrivals with 12.2 ps of the window in hand at sign-off (21.2 ps at SS against 33.35 ps), and
counts the flat runs' port budgets from the top's own reference pins, as the hand-off constraints
do. A trial that balanced the port registers' leaves in the clock tree cost the top's hold under
the crosstalk bound and was taken back (`runs/top-spares-01.rst`).

| Crosstalk bound, ps | Lane | Top | Flat |
|---|---|---|---|
| `func` setup, data coupling doubled | +9.7 | -32.0 (open) | -45.4 (open) |
| `func` hold, data coupling removed | +14.1 | +3.3 | +3.3 |
| `shift` hold, data coupling removed | +6.5 | +3.3 | +3.3 |

Every figure that release 1.2 meets is met. The two listed figures read worse than release 1.2's
(-1.4 and -39.9 ps) and than the same commit laid out without spares (-9.1 and -34.3 ps, run
record `runs/control-1.3.rst`, whose top misses hold under the bound by 2.5 ps). The top's worst
path is a request input of lane 4 whose register global placement put 290 um from its port,
beside lane 4, where the control put it near the port. Global placement runs before the spares
are added and differs from the control's in the lane's views alone.

Open in release 1.3: the two crosstalk figures in `tb/pending`; the sizing of the
masked-neighbour case, which a review found short of the full change (DR-41 in
`doc/design_review.rst`); the lane's utilization, which rose 1.8 points more than the spares' share with the
repair; the top's setup at global route, -23.5 ps on that stage's estimate and listed in
`tb/pending`, which the repairs after routing bring to +6.5 ps at sign-off; the top's VDD pin,
which has two more 18 nm shapes where the restored row's rail meets the east edge; review
finding DR-45, since nothing yet compares a later change's base layers with release 1.3's GDS.

Closed from the review of release 1.3: the spare check judges a case's flops by its clock and
the range-entry case at every entry (DR-43), and faulty copies now cover the spare flops' rules
(DR-44), both in the release commit; the eligibility case asks for 16 NAND (DR-42, commit
`43f81d5`, after the release run, met on the same layouts).

## Release 1.2

Release 1.2 is commit `2a0d5c5`, which holds its figures; its layouts come from the flow of
commit `7d9c972`, which the later commits do not change. From a clean clone of `2a0d5c5` with an
empty HOME, the layouts built there, `make signoff SIGNOFF_ARGS=--release` gave SIGNOFF PASS for
the lane (29 checks) and the top (30 checks), every project check passed, and `make handoff`
built and read back the views of both levels, in 93 minutes (`runs/release-1.2.rst`). It has
the same function, ports, pins and pin order, outlines, latency (17 cycles) and throughput (8
lookups per cycle) as release 1.1, folds release 1.1's change into the sources, and bounds the
timing effect of crosstalk. Both levels meet the crosstalk bound of the specification (setup at
SS with every data net's coupling doubled, hold at FF with it removed, on the lane, the top and
both levels flat), except for two figures that `tb/pending` carries:

| Crosstalk bound, ps | Lane | Top | Flat |
|---|---|---|---|
| `func` setup, data coupling doubled | +16.8 | -1.4 (open) | -39.9 (open) |
| `func` hold, data coupling removed | +10.9 | +8.5 | +5.6 |
| `shift` setup, data coupling doubled | +5601.8 | +4324.8 | +4324.8 |
| `shift` hold, data coupling removed | +4.6 | +8.5 | +5.6 |

These are `make crosstalk` on the release's layouts (run record `runs/top-crosstalk-08.rst`,
table per bus there). The top misses at one output into a lane pin
(`u_core_registers.slot_window[0]` to `u_lane7/slot_window[0]`), the flat run at 35 result
outputs that meet at the top alone, since the two runs place the outputs' budgets apart. Paths
across the lane boundary meet within 9.8 ps in the flat run. Both stayed after four attempts
(`runs/top-crosstalk-03.rst` to `-05.rst` and `-08.rst`).

The means against crosstalk: a repair of both levels in rounds on their own extraction with
coupling doubled and removed, double spacing on the read-back as well as the winners and
requests, strong request-port buffers, the top's layout timing the lanes on a view with their
coupling doubled, and a delay before each reset synchronizer for the removal checks of the
shift mode. The first candidate (`668467d`, run top-crosstalk-05) failed the top's static drop
on VSS (2.51%) and port register skew (35.3 ps against 33.35 ps). The flow now ends with two
last changes after its repairs (run records `runs/top-crosstalk-07.rst` and `-08.rst`): it
takes out single-load clock buffers above late port registers and delays the leaf of early ones
(`flow/common/top_port_skew.tcl`), and clears the row under the notch whose VSS rail has no via
(`flow/anycast_resolver/notch_rail.tcl`, replaced by vias in the grid in release 1.3); then the rounds under the bound run again. Sign-off
now reads 26.7 ps of port register skew and 1.59%/1.51% of drop. The top grew from 38,057 to
44,448 cells and its SLVT share from 16.2% to 30.0%, the lane from 38,122 to 39,897 cells at
63.1% utilization. Commit `8cb2bc3` (the layout of run top-crosstalk-07, before the rounds
ran again) also passed the same release runs; it is not the release.

Release 1.1 is commit `a80f2ee` and still builds from it. Check that commit out into a clean
folder and run `make signoff SIGNOFF_ARGS=--release` and `make handoff` there, as its README
says. A clean clone of `a80f2ee` rebuilt the lane, release 1.0's top and the ECO'd top to the
checksums of `runs/release-1.1.rst` in 8 minutes (`runs/release-1.2.rst`).

![The ECO's changed region of release 1.1, new cells highlighted (run eco-01)](runs/eco-01.png)

## Release 1.1

Release 1.1 is commit `a80f2ee`. It adds the register HYSTERESIS at 0x0084, which holds a set
over-temperature alarm until the temperature code falls to THRESHOLD minus HYSTERESIS, as a
functional ECO on the routed top of release 1.0. Nothing else changes at the ports or
registers, and with HYSTERESIS at 0 the alarm is that of release 1.0. In that commit, the
patches in `eco/` go to a copy under `build/`, the released top is rebuilt and checked byte for
byte against release 1.0, and the ECO stage (`flow/eco/`) copies the changed cones into it, with
576 cells added, 161 removed, none of the released cells moved or resized (run record
`runs/eco-01.rst`, picture `runs/eco-01.png`). From a clean checkout of `a80f2ee`,
`make signoff SIGNOFF_ARGS=--release` gave SIGNOFF PASS for the lane (28 checks) and for the
ECO'd top (30 checks), every project check passed, and `make handoff` built and read back the
1.1 views, in 90 minutes in all (`runs/release-1.1.rst`).

## Release 1.0

Release 1.0 is commit `ed40b53`. From a clean checkout of that commit,
`make signoff SIGNOFF_ARGS=--release` gave SIGNOFF PASS at both levels with nothing open, and
every project check passed. `make handoff` then built and read back the hand-off views of both
levels (run record `runs/release-1.0.rst`). The layouts are byte for byte those of runs
lane-signoff-04 and top-route-22, so the figures below carry those run names. The RTL is frozen
at commit `e127cc9` with `RANGE_ENTRIES` = 64. The commits after the release change documents,
run records and the picture target (`make top-images`, which redraws the picture below), and no
input of the layouts.

At release 1.0 every target was met and nothing was open. Its release notes
(`doc/release.rst`) list these known limits, which hold for the later releases too, but for
crosstalk, which release 1.2 bounds:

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
estimate. They are those of the current layouts, the lane of run lane-spares-01 (release 1.3's)
and the top of run top-skew-01, with release 1.3's beside them where they differ.

| Target | Specification | Measured | Where |
|---|---|---|---|
| Throughput | 8 lookups per cycle (12 G/s) | 8.000 lookups per cycle | bench `+test=workload` |
| Latency | 20 cycles or fewer | 17 cycles | bench `+test=workload` |
| Lane setup slack, SS 0.63 V 100 C, 5% OCV | 0 ps or better | +25.3 ps (1.2: +26.6 ps) | lane-spares-01 |
| Lane hold slack, all corners and modes | 0 ps or better | +9.0 ps (FF) (1.2: +11.5 ps) | lane-spares-01 |
| Lane router violations, DRC, LVS | 0, stock classes only, clean | 0, pass, pass | lane-spares-01 |
| Lane cells as placed | about 34,000 | 42,647 with 368 spares (31,343 synthesized) | lane-spares-01 |
| Lane utilization | 63% | 65.5% with the spares (152.712 x 96.120 um) | lane-spares-01 |
| Lane power, workload activity | none given | 46.9 mW | lane-spares-01 |
| Lane static drop | 1% per rail | 0.68% worst rail | lane-spares-01 |
| Top setup slack, SS, 5% OCV | 0 ps or better | +7.9 ps (1.3: +6.5 ps) | top-skew-01 sign-off |
| Top hold slack, all corners and modes | 0 ps or better | +12.9 ps (FF) (1.3: +9.2 ps) | top-skew-01 sign-off |
| Port register skew, core_clk, worst corner | 33.4 ps or less, 5 ps kept | 23.05 ps (SS), 10.30 ps kept (1.3: 21.2 ps) | top-skew-01 sign-off, `check_port_skew_margin.py` |
| Top router violations, DRC, LVS | 0, stock classes only, clean | 0, pass, pass | top-skew-01 sign-off |
| Top cells as placed | about 48,000 (planned 27,000 until 1.3) | 48,702 with 1,232 spares (1.3: 47,470 with 1,264) | top-skew-01 |
| Top power, workload activity | none given | 393.9 mW (1.3: 393.8 mW) | top-skew-01 |
| Top static drop | 2% per rail | 1.61% VDD, 1.53% VSS | top-skew-01 sign-off |
| Sensor supply drop | 1.5% or less | 0.07% VDD, 0.08% VSS | `check_sensor_drop.py`, top-skew-01 |
| Flat timing, both levels, extracted | 0 ps or better, nothing unconstrained | setup +7.8 ps (`func`, SS), hold +23.8 ps (SS) and +9.0 ps (FF), 0 unconstrained endpoints in each of the six runs (1.3: +7.6 ps, +12.4 ps, +9.0 ps, 4 unconstrained endpoints in each `func` run) | `make flat-timing`, top-skew-01 |
| Scan shift through every chain | every chain shifts | 16 top chains and 2 lane chains | scan shift, top-skew-01 |
| Channels between instances | 12 um or less | 6.74 to 11.88 um | top-skew-01 |
| Mutants caught, top and lane | 85% and 70% in control | top 96.7%, 90%; lane 96.7%, 95% | sign-off of top-skew-01 |
| Coverage of lines and branches | 90% | lane 100%, 100%; top 97.3%, 95.4% | sign-off of top-skew-01 |
| Crosstalk bound, setup with data coupling doubled | 0 ps or better | lane +9.7 ps, top -17.5 ps (open), flat -20.9 ps (open) (1.3: -32.0 ps, -45.4 ps) | `make crosstalk`, top-skew-01 |
| Crosstalk bound, hold with data coupling removed | 0 ps or better | lane +6.5 ps, top +4.6 ps, flat +4.6 ps (worst of both modes) (1.3: top and flat +3.3 ps) | `make crosstalk`, top-skew-01 |
| SLVT share of cells | 35% or less | lane 25.5%, top 27.9% (1.3: top 28.7%) | lane-spares-01, top-skew-01 |

Every run is in `runs/README.rst`, and the sign-off figures of both levels are recorded in
`runs/signoff.csv`. The lanes' registers share one mean clock arrival with the top's (run record
`runs/top-clock-01.rst`), and `make top-clock-report` gives the balance of `core_clk` and
`reg_clk`.

## Building and testing

The test command, which CI runs, is:

    make ci

It checks the lock, the reference model, the sensor and memory views, the four-state run, lint,
the bench and design at both levels, the mutants and coverage, and both levels' layouts through
routing to their final databases and GDS, with early sign-off, floorplan, slack, router, scan
shift and equivalence checks, and the crosstalk bound (`make crosstalk`) on both routed
databases after its bad inputs. It ends with a line `N passed, N failed`. From a clean clone of
commit `750456b`, with `.ci/run` and an empty HOME on this machine's 15 cores and nothing else
running, it ended 55 passed, 0 failed in 36 minutes, 27 of them in the top's layout, and built
both levels to the DEF checksums of run top-skew-01. The longer checks of each level run
side by side, the lane's beside the top's layout.

`make test` runs the quick checks. `make signoff` rebuilds both levels, runs the sign-off command
on the lane while the top is built and then on the top, and then the project's own checks (scan
shift, four-state run, flat timing, SLVT share, channel widths, floorplans, sensor supply drop,
the port register skew kept under sign-off's limit and the crosstalk bound). `make crosstalk` alone judges the crosstalk bound on the final
databases in `build/`. `make handoff` collects the hand-off views of both levels under
`build/handoff/`.

Sign-off itself does not trace the scan chains, time both levels flat, count crosstalk, hold
the port register skew to the specification's 5 ps under its limit, or measure the SLVT share,
the channel widths and the drop at the sensor's pins, so those are the project's scripts, each
seen to fail on a bad input in `tests/flow/cases/` or `tests/flow/crosstalk/cases/`. Flat timing,
the sensor drop and the port skew margin read what the sign-off runs leave (extracted
parasitics, voltages and the report), and the crosstalk check extracts for itself.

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
| `rtl/` | SystemVerilog of the lane, the top and the shared wrappers, with release 1.1's HYSTERESIS folded in |
| `models/`, `views/` | own SRAM simulation models, the thermal sensor's LEF, Liberty and model |
| `model/`, `tb/`, `tests/` | reference model, testbench (locked) and open items (`tb/pending`), directed cases and project checks, the crosstalk check in `tests/flow/crosstalk/` |
| `constraints/` | SDC of both levels for the functional and scan-shift modes |
| `flow/` | floorplan generation, layout hooks and make fragments of both levels, the repair under the crosstalk bound |
| `signoff/`, `designs/` | sign-off configurations and the locked limits |
| `runs/` | run table and run records with their pictures |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence programs |
