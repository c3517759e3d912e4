# Stockerau-ILM

Stockerau-ILM is the SR-MPLS anycast label resolver of a provider router's ingress pipelines, in
ASAP7 at 1.5 GHz. Eight copies of one hardened partition, `resolver_lane`, each take one lookup
per cycle from their pipeline: they subtract the local SRGB base, resolve the SID index against
the mapping-server ranges, read the anycast group's header and member row from SRAM and pick one
eligible member by flow hash. The top, `anycast_resolver`, adds the 64-neighbor SRGB table that
forms the outgoing label, the AXI4-Lite register port with the table-update broadcast, and the
thermal sensor with its over-temperature alarm. The design is not signed off yet: the lane
gives SIGNOFF PASS (run lane-signoff-01), and the top has been taken as far as global routing.

![resolver_lane after detailed routing (run lane-route-01)](runs/lane-route-01.png)

The documents are in `doc/` (start with `doc/index.rst`): the specification, the interface
specification, the floorplan, the port budgets, the verification plan, the design review and the
integration notes.

## Targets and results

Figures rest on the abstract SRAM models, so every timing and power figure here is an estimate.

| Target | Specification | Measured | Where |
|---|---|---|---|
| Throughput | 8 lookups per cycle (12 G/s) | 8.000 lookups per cycle | bench `+test=workload` |
| Latency | 20 cycles or fewer | 16 cycles | bench `+test=workload` |
| Lane setup slack, SS 0.63 V 100 C, 5% OCV | 0 ps or better | +12.1 ps | lane-signoff-01 |
| Lane hold slack, all corners | 0 ps or better | +7.5 ps | lane-signoff-01 |
| Lane router violations | 0 | 0 | run lane-route-01 |
| Lane cells as placed | about 34,000 | 37,499 after routing (33,509 placed) | run lane-route-01 |
| Lane utilization | 63% | 63.9% placed, 66.9% routed (open) | run lane-route-01 |
| SLVT share of cells | 35% or less | lane 15.7% (routed), top 22.6% (global route) | runs lane-route-01, top-ci-01 |
| Lane power, workload activity | none given | 46.1 mW | lane-signoff-01 |
| Lane static drop | 1% per rail | 0.68% | lane-signoff-01 |
| Top setup slack after placement | within 5% of the period (-33 ps) | -16.1 ps | run top-ci-01 |
| Top setup slack at global route | 0 ps or better | -382.4 ps, hold -11.5 ps (open) | run top-ci-01 |
| Centre channel at global route | no overflow | congested, 2,040 tracks over after the first pass (open) | run top-ci-01 |
| Channels between instances | 12 um or less | 6.74 to 11.88 um | run top-ci-01 |
| Sensor centre to member-bank centroid | 60 um or less | 6.4 um | run top-2e |
| Sensor supply drop | 1.5% or less | 0.34% VDD, 0.19% VSS on a trial grid (open) | run top_grid_1 |
| Mutants caught, top bench | 26 of 30, and 14 of 20 in control | 27 of 30, 18 of 20 | `signoff --only mutants` |
| Coverage of lines and branches | 90% | 100%, 100% | lane-signoff-01 |

The open items, each with its figure, are listed in `signoff/pending`, and every run is in
`runs/README.rst`. The lane's sign-off figures are recorded in `runs/signoff.csv`.

## Building and testing

The test command, which CI runs, is:

    make ci

It checks the lock, the reference model, the sensor and memory views, the four-state run, the
bench and design at both levels, the mutants, each level's layout as far as it goes (the lane to
its final database and views, the top through global route) with early sign-off, floorplan,
slack, router and equivalence checks, and it ends with a line `N passed, N failed`. It took
17 minutes from a clean clone on this machine's 15 cores. `make test`
runs the quick checks, `make signoff` rebuilds every level and runs the sign-off command, and
`make handoff` collects the hand-off views under `build/handoff/`.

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
