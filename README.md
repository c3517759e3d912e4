# Stockerau-ILM

Stockerau-ILM is the SR-MPLS anycast label resolver of a provider router's ingress pipelines, in
ASAP7 at 1.5 GHz. Eight copies of one hardened partition, `resolver_lane`, each take one lookup
per cycle from their pipeline: they subtract the local SRGB base, resolve the SID index against
the mapping-server ranges, read the anycast group's header and member row from SRAM and pick one
eligible member by flow hash. The top, `anycast_resolver`, adds the 64-neighbor SRGB table that
forms the outgoing label, the AXI4-Lite register port with the table-update broadcast, and the
thermal sensor with its over-temperature alarm. The design is not signed off yet: the lane
gives SIGNOFF PASS (run lane-signoff-02), and the top is routed to GDS and fails sign-off on
setup timing, the port registers' clock skew, gate-level simulation from random starts and the
other open items of `signoff/pending`.

![anycast_resolver after detailed routing, eight lanes and the sensor (run top-route-11)](runs/top-route-11.png)

The documents are in `doc/` (start with `doc/index.rst`): the specification, the interface
specification, the floorplan, the port budgets, the verification plan, the design review and the
integration notes.

## Targets and results

Figures rest on the abstract SRAM models, so every timing and power figure here is an estimate.

| Target | Specification | Measured | Where |
|---|---|---|---|
| Throughput | 8 lookups per cycle (12 G/s) | 8.000 lookups per cycle | bench `+test=workload` |
| Latency | 20 cycles or fewer | 17 cycles | bench `+test=workload` |
| Lane setup slack, SS 0.63 V 100 C, 5% OCV | 0 ps or better | +20.4 ps | lane-signoff-02 |
| Lane hold slack, all corners | 0 ps or better | +3.1 ps | lane-signoff-02 |
| Lane router violations | 0 | 0 | lane-signoff-02 |
| Lane cells as placed | about 34,000 | 38,485 after routing (31,343 synthesized) | lane-signoff-02 |
| Lane utilization | 63% | 63.2% after routing (open) | lane-signoff-02 |
| Lane power, workload activity | none given | 46.3 mW | lane-signoff-02 |
| Lane static drop | 1% per rail | 0.68% | lane-signoff-02 |
| Top power, workload activity | none given | 390.6 mW (lanes 371.2 mW) | top-route-10 sign-off |
| Top DRC and LVS | stock block's classes only | pass | top-route-10 sign-off |
| Top setup slack, SS, 5% OCV | 0 ps or better | -223.6 ps, 265 endpoints (open) | top-route-11, partial sign-off |
| Top hold slack, all corners and modes | 0 ps or better | met | top-route-11, partial sign-off |
| Top router violations | 0 | 0 | run top-route-11 |
| Centre channel at global route | no overflow | 20 gcell edges over, at the channels' mouths (open); detailed route clean | run top-route-11 |
| Flat timing, both levels, extracted | 0 ps or better | setup -205.3 ps at SS, hold -13.3 ps at FF (open) | `make flat-timing` on top-route-11 |
| Scan shift through every chain | every chain shifts | 16 top chains and 2 lane chains | `make top-scan-shift lane-scan-shift` |
| SLVT share of cells | 35% or less | lane 15.8%, top 20.3% | lane-signoff-02, top-route-11 |
| Channels between instances | 12 um or less | 6.72 to 11.88 um | run top-route-11 |
| Sensor centre to member-bank centroid | 60 um or less | 0.0 um | floorplan of top-route-11 |
| Sensor supply drop | 1.5% or less | not measured at sign-off yet (open) | |
| Mutants caught, top bench | 26 of 30, and 14 of 20 in control | 29 of 30, 18 of 20 | top-route-10 sign-off |
| Coverage of lines and branches | 90% | lane 100%, 100%; top 97.3%, 95.2% | lane-signoff-02, top-route-10 |

The open items, each with its figure, are listed in `signoff/pending`, and every run is in
`runs/README.rst`. The sign-off figures of the lane and the top are recorded in `runs/signoff.csv`.

## Building and testing

The test command, which CI runs, is:

    make ci

It checks the lock, the reference model, the sensor and memory views, the four-state run, the
bench and design at both levels, the mutants, and both levels' layouts to their final
databases and GDS, with early sign-off, floorplan, slack, router, scan shift and equivalence
checks, and it ends with a line `N passed, N failed`. From a clean clone on this machine's
15 cores it took 19 minutes (39 checks). `make test` runs the quick checks,
`make signoff` rebuilds every level, runs the sign-off command on each and then the project's
own checks (scan shift, flat timing, SLVT share, channel widths, floorplan), and `make handoff`
collects the hand-off views of both levels under `build/handoff/`.

Sign-off itself does not trace the scan chains, time both levels flat or measure the SLVT
share and the channel widths, so those are the project's scripts, each seen to fail on a bad
input in `tests/flow/cases/`. The sensor's supply drop is not measured by either yet.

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
| `rtl/` | SystemVerilog of the lane, the top and the shared wrappers |
| `models/`, `views/` | own SRAM simulation models, the thermal sensor's LEF, Liberty and model |
| `model/`, `tb/`, `tests/` | reference model, testbench, directed cases and project checks |
| `constraints/` | SDC of both levels for the functional and scan-shift modes |
| `flow/` | floorplan generation, layout hooks and make fragments of both levels |
| `signoff/`, `designs/` | sign-off configurations, the locked limits and the open items |
| `runs/` | run table and run records with their pictures |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence programs |
