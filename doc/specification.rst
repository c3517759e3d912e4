Stockerau-ILM specification
===========================

Stockerau-ILM resolves SR-MPLS anycast labels for the eight ingress pipelines of the router.
One hardened partition, ``resolver_lane``, serves one pipeline and is placed eight times
(``u_lane0`` to ``u_lane7``) under the top, ``anycast_resolver``. A lane takes one request per
``core_clk`` cycle, finds the mapping-server range that covers the label's SID index, reads the
anycast group's header and member row from its own SRAMs, and picks one member by the flow hash.
The top turns the winner into an outgoing label through the shared SRGB table, and it holds the
AXI4-Lite register port, the table-update broadcast and the thermal sensor with its alarm. At
1.5 GHz the eight lanes sustain 12 G lookups/s, and every result leaves exactly 17 cycles after
its request.

Everything that is seen at the ports and registers, including the result of a lookup, the register
map, the ordering rules and the effect of each reset, is given in the *Interface specification*.
Its section *Lane interface* fixes the ports between the top and the lane. The geometry is given in
the *Top floorplan*, and the timing budgets of both levels in *Port budgets*. This document gives
the design behind them.

Levels and names
----------------

These names are fixed because the sign-off limits use them.

=========================================== ==========================================================
Item                                        Name
=========================================== ==========================================================
top module and sign-off level               ``anycast_resolver``
partition module and sign-off level         ``resolver_lane``, instances ``u_lane0`` to ``u_lane7``
modes                                       ``func`` and ``shift``
resets                                      ``core_rst_n``, ``reg_rst_n`` (active low)
header memory                               ``fakeram7_256x32``, one per lane
member memory                               ``fakeram_256x64``, four per lane
thermal sensor black box                    ``thermal_sensor``, instance ``u_sensor`` in the top
sizing parameter                            ``RANGE_ENTRIES`` of ``resolver_lane``
throughput and latency figures              ``FIGURE lookups_per_cycle`` and ``FIGURE latency_cycles``
                                            from the testbench's workload run
=========================================== ==========================================================

``RANGE_ENTRIES`` is 64 by default. Trial synthesis may move it within 24 to 80, and its final
value is set at RTL freeze. The top instantiates the lane without a parameter override, so the
module's default is the value in every lane and in the CONFIG register.

RTL freeze
----------

The RTL is frozen at commit ``e127cc9``, with ``RANGE_ENTRIES`` = 64. From then on an RTL
change needs a reason from a report, a review or a failing test. The only change since is
HYSTERESIS, released as an ECO in release 1.1 and folded into ``rtl/`` at commit ``ff23482``. The outlines below give the
lane 63% utilization at RTL freeze, 65.5% with the spares of release 1.3 and the repair that
came with them, and follow from it at the top (see the *Top floorplan*). Areas are
bounding boxes, as sign-off reports ``die_area_um2``, and cells are those that sign-off counts
as placed in the routed layout (``placed_cells``).

======== ========================================== ============ ========= ================
Level    Outline                                    Area         Cells     Run
======== ========================================== ============ ========= ================
lane     152.712 x 96.120 um, 65.5% of its core     14,679 um2   42,647    lane-spares-01
top      L in 329.184 x 627.480 um, without the     206,556 um2  47,470    top-spares-02
         notch x 164.592 to 329.184, y 313.740 to
         627.480 (L 154,917 um2)
======== ========================================== ============ ========= ================

Releases
--------

======= ================================= ==========================================================
Release Built from                        Content
======= ================================= ==========================================================
1.0     commit ``ed40b53``                the base. RTL frozen at ``e127cc9``, signed off on runs
                                          lane-signoff-04 and top-route-22
1.1     commit ``a80f2ee``, built from    HYSTERESIS at 0x0084 and an alarm with hysteresis, as a
        release 1.0 and the patches in    functional ECO on the routed top, signed off on run
        ``eco/``                          eco-01. The lane is unchanged
1.2     commit ``2a0d5c5``            the crosstalk bound, met at both levels but for two
                                          figures open in ``tb/pending``, as a full rebuild with
                                          the same function, ports, pins, latency and outlines,
                                          and the 1.1 change folded into the sources, signed off
                                          on runs lane-signoff-05 and top-crosstalk-08
1.3     commit ``bc40e82``                spare cells in the base layers of both levels, as a full
                                          rebuild with the same function, ports, pins, latency and
                                          outlines, signed off on runs lane-spares-01 and
                                          top-spares-02
======= ================================= ==========================================================

In release 1.0 the alarm follows the comparison of the latest temperature code with THRESHOLD, so
a code that wanders by one step around THRESHOLD toggles ``overtemp_alarm`` at every conversion.
Release 1.1 adds HYSTERESIS, which lowers the level at which a set alarm clears (see the
*Interface specification*, section *Sensor and alarm*). Nothing else changes at the ports or
registers.

Release 1.1 left the frozen RTL, the testbench, the reference model and the scripts of release
1.0 as they were. The change was a set of patches in ``eco/`` that make applied to a copy under
``build/``. The routed top of release 1.0 was then rebuilt, and a scripted ECO stage changed it
to match the patched RTL. ``resolver_lane`` and its views were those of release 1.0. Release 1.1
still builds from its own commit.

Release 1.2 folds the 1.1 change into the sources: ``rtl/`` equals the patched copy that release
1.1 was built from, and the testbench, model, constraints and bench runner carry the patches.
The ECO's patches and stage have left the main tree. Both levels are laid out again to meet the
crosstalk bound below, so every layer of both levels changes. The ports, pins, pin order,
outlines, latency of 17 cycles and throughput of 8 lookups per cycle are those of release 1.1.

Release 1.3 adds spare cell groups to both levels (see *Spare cells*), gives the rails under
the notch vias of their own net in the grid, holds the port registers' clock arrivals with 5 ps
in hand at sign-off, and counts the flat runs' port budgets from the top's own reference pins.
Function, ports, signal pins, pin order, outlines and latency are those of release 1.2.

Clocks
------

======================= ========== ===================== =================================================
Clock (SDC name = port)  Period     Source                Relation
======================= ========== ===================== =================================================
``core_clk``             667 ps     clock block           lookups, tables, update broadcast, both levels
``reg_clk``              1334 ps    ``core_clk`` / 2      related to ``core_clk``, rising edges coincide
``sensor_ref_clk``       20 ns      clock block           asynchronous to both
every clock port         10 ns      tester                ``shift`` mode only
======================= ========== ===================== =================================================

``reg_clk`` is divided from ``core_clk`` by the clock block and enters as its own port, so the
register port gets the divided clock at the boundary. Every rising edge of ``reg_clk`` coincides
with every second rising edge of ``core_clk``. The two clocks are therefore timed together, and a
path between them is held to the nearest pair of edges, which is one ``core_clk`` period. No
synchronizer sits between them, and the clock tree must balance the two trees at the registers as
it balances one.

``sensor_ref_clk`` is declared asynchronous to the other two. Only the sensor interface runs on
it. Single control bits cross through the two-flop synchronizer wrapper, and the captured codes
cross as data that a toggle handshake holds stable for at least two cycles of the receiving clock
before it is sampled. The clock-domain crossing check at sign-off covers every such path. No
other timing exception is planned in ``func``.

Crosstalk bound
---------------

Sign-off counts every coupling capacitance as grounded. On the top's long buses about half of
each net's capacitance is coupling, mostly to other bits of the same bus, which launch on the
same edge, so a pattern such as 0101 to 1010 makes each neighbour switch the other way at
nearly the same moment. From release 1.2 on, each level's final database must also meet this
bound, on the layout tool's extraction with coupling kept (the kit's pattern rules, neighbours
10 tracks wide, couplings of 0.01 fF or more), with sign-off's constraints, uncertainty and 5%
derate:

- setup at SS in ``func`` and ``shift`` with the coupling of every data net doubled,
- hold at FF in ``func`` and ``shift`` with the coupling of every data net removed.

A data net's coupling to a clock net counts with the data net, and clock nets stay as
extracted. In ``func`` a flop's scan input is timed although ``scan_en`` holds it unused, so
scan endpoints count in ``shift`` only. The bound is met on the lane, on the top with the lanes'
Liberty views, and on both levels flat, which judges every path across the lane boundary. The
*Verification plan* describes the check, ``make crosstalk``. The bound leaves out noise on quiet
nets, coupling between the top's wires and the lanes' own, and timing windows.

Flat timing (``make flat-timing``) and the flat run of the crosstalk bound (``make crosstalk``)
count every port budget from the top's own reference pins. These are the registers that a
session of the top with the lanes' Liberty views finds nearest the mean clock arrival of the
top's registers, in the mode, corner and parasitics of the flat run. The hand-off constraints
carry the same pins (in ``func`` at SS, ``u_srgb_table.gen_entry[3].size[8]`` for ``core_clk``
and ``u_register_port.hysteresis[0]`` for ``reg_clk``), so the flat runs time the ports as you
do at integration. Read over both levels, the constraints would take a lane's register instead.
Its clock path parts from the result registers' path near the root of the tree, so less
common-path pessimism is removed from the port paths. On release 1.2's layouts (run
top-crosstalk-08) that cost the result outputs 42.4 ps under the bound (29.4 ps of pessimism
removal and 13.0 ps of earlier arrival) and 40.8 ps in flat timing. With the top's pins, flat
timing meets setup at SS by 10.0 ps and hold at FF by 8.7 ps in both modes, and the result
outputs meet by 2.4 ps under the bound, as at the top alone. The flat run's worst figure under
the bound is then -9.8 ps, on the path from ``u_update_broadcast.update_addr[7]`` into lane 5.

Port register skew. Every register on a port path must be clocked within 5% of its clock's
period of the mean clock arrival over the clock's registers (33.35 ps for ``core_clk``), and the
layout keeps 5 ps of that in hand at sign-off. The flow's extraction and sign-off's read the
port registers differently: on release 1.2's layout at SS, sign-off read the request registers
0.4 to 12.3 ps later against the mean than the flow did and the result registers 2.6 ps earlier
to 1.4 ps later (FF: up to 6.8 ps later, TT: up to 8.8 ps later). The routed layout's last
repair therefore holds the port registers within 43% of the window after the mean and 75%
before it on the flow's extraction (``flow/common/top_port_skew_report.tcl`` gives either
reading of a database).

Lane pipeline
-------------

Latency is counted in ``core_clk`` edges from the edge at which the top's request stage samples a
request (edge 0) to the edge at which the result stage launches its result.

============== ====== ==========================================================================
Stage          Edge   Work
============== ====== ==========================================================================
request stage  0      top, one register per pipeline near the notch pins
S0             1      request register at the lane's pins
S1             2      SID index = label minus the local SRGB base, out-of-SRGB flag. The index
                      register is replicated so that every copy drives at most 16 comparators
S2             3      2 x ``RANGE_ENTRIES`` comparisons (start <= index <= end, entry valid) and
                      the first level of the preference resolve. Every range field is read here
                      and nowhere else
S3 to S5       4 to 6 rest of the resolve tree on registered keys (preference, then lowest start,
                      then lowest entry number). S5 holds the winning group, which drives the
                      header address
S6             7      header SRAM read. Its read data (row, count, enable) drives the four member
                      banks' address pins directly
S7             8      member banks read one 256-bit row of eight members
S8             9      eligibility of each member, registered beside the banks
S9             10     prefix sums of eligible weights and their total, the total in carry-save
                      form where timing needs it
S10            11     partial products of flow hash x total, reduced to two rows
S11            12     final add, pick = (hash x total) >> 16
S12            13     first member whose running weight exceeds pick, registered at the lane's
                      output pins (``winner_*``)
SRGB transit   14     top, winner registered on its way to the SRGB table
SRGB arrival   15     top, winner registered beside the SRGB table
SRGB read      16     top, table read, label = base + index, size and carry checks
result stage   17     top, result registers at the west edge
============== ====== ==========================================================================

The latency is therefore exactly 17, three edges under the limit of 20. The SRGB transit stage is
the first transit register that placement called for. At global route the winners of lanes 0 and 5
to 7 missed the arrival registers by up to 160 ps (run top_exp2). The other edges are kept for
transit registers that placement may call for. A transit register must be added to all eight paths
alike, and the *Interface specification* must then state the new latency. A drop found at any stage
is carried as a flag to S12, and the lane drives ``winner_adjacency``, ``winner_neighbor`` and
``winner_index`` to 0 for a dropped lookup.

Each stage has about 470 ps for logic and wires. This follows from the slow corner (SS, 0.63 V,
100 C):

================================================== =========
Item                                               ps
================================================== =========
period                                             667
setup uncertainty                                  -20
clock-to-QN of a scan flop (SDFHx1, 3 fF, 40 ps)   -105
setup of a scan flop                               -35
5% derate on the unshared clock tree (about 300)   -15
remaining, before 5% derate on the data path       492
logic and wires (492 / 1.05)                       about 470
================================================== =========

The SRAM views are typical only, so they take a 10% derate. Read data then appears 240 ps after
the edge, and inputs need 55 ps of setup and 55 ps of hold. S8 has about 340 ps of logic after
the member read. The header's read data reaches the member banks' address pins with about 330 ps
to spare, so the header must stand beside the banks, where that path is short enough to need only
hold buffers. The pick multiply of a 16-bit hash by an 11-bit total needs about 450 ps in one
stage, which does not fit, so it is split into reduction (S10) and final add (S11).

The SRAMs are enabled (``ce_in``) only for a lookup that matched a range and for a table-operation
slot. The header address of a lookup that matched nothing is forced to a known value with ``ce_in``
low, so no address input is ever unknown. ``test_mode`` holds every ``ce_in`` low. The kit's
simulation models OR a write into the old word and spoil the whole array on an unknown address, so
the project simulates its own models of both memories, with the LEF's pins and a plain overwrite,
and names them at sign-off.

Top
---

===================== ====================== ===============================================
Unit                  Module                 Work
===================== ====================== ===============================================
request stage         ``request_stage``      one register per pipeline near the notch, the
                                             same for every lane
SRGB table            ``srgb_table``         64 entries of base and size (20 bits each) in
                                             flops, with eight read ports and one port for
                                             the register domain
SRGB lookup           ``srgb_lookup``        SRGB arrival and read stages. Drops when
                                             index >= size or base + index carries out
result stage          ``result_stage``       registers for the eight results beside the west
                                             edge
register port         ``register_port``      AXI4-Lite slave on ``reg_clk``, one write and
                                             one read at a time, register-domain registers
                                             and the over-temperature alarm
core registers        ``core_registers``     WINDOW, FORCED and SRGB access in the core
                                             domain
update broadcast      ``update_broadcast``   one table operation at a time to the concerned
                                             lanes, per-lane sequence bits, completion and
                                             read-back
sensor interface      ``sensor_interface``   conversions on ``sensor_ref_clk``, codes passed
                                             to ``reg_clk`` by handshake
reset synchronizers   ``reset_sync``         one for each domain (core, register, sensor)
===================== ====================== ===============================================

The over-temperature alarm is registered on ``reg_clk``. It is set when the latest temperature
code is above THRESHOLD. From release 1.1 a set alarm clears only at or below a clear level that
HYSTERESIS sets below THRESHOLD.

Table updates
-------------

You program a lane table by a table operation. The register domain holds OP_ADDR and OP_DATA,
and a write of OP_CMD hands the operation to the update broadcast in the core domain. The
broadcast loads the operation's data into the staging register of every concerned lane, one
64-bit word per ``core_clk`` cycle (one word for a range entry, the local SRGB or a header, four
for a member row). It then toggles the sequence bit of each concerned lane and pulses
``update_start`` there. A lane sets ``update_done`` to the sequence bit when the operation has
ended, and the broadcast takes the operation as ended when every concerned lane echoes its bit.
The register port then sends the OP_CMD write's response. Only one table operation is in flight,
and a read-back waits for a pending write, so one slot never carries a read and a write.

Range entries and the local SRGB base and size are flops, each read in a single stage (S2 and
S1). A lane writes them at one edge, with no slot, and no lookup is lost. A header or member-row
write needs the single-port SRAM for one cycle. The lane offers the operation to every request
slot and takes the first free slot (``req_valid`` low). When the window (WINDOW, 64 cycles after
reset) passes without one, the lane takes the next slot, returns that request with ``drop`` set,
and pulses ``forced_slot`` for the FORCED counter. A header or member operation is offered first
to the request that the lane samples two edges after the edge that samples ``update_start``. A
forced slot takes the request sampled WINDOW + 2 edges after that edge. The operation travels
down the pipeline in its slot and writes the header at S6 or all eight members at S7. A write
ends 16 cycles after the edge at which it was applied or its slot was taken, so that no lookup
that read the old contents is still inside the block when the response is sent. Software can
therefore write the SRGB table as soon as it has the response. The top writes an SRGB entry
directly, in one ``core_clk`` cycle.

Header and member read-backs use free slots only. A forced slot would drop a live lookup for a
read that software can repeat, so a read that finds no free slot within the window is abandoned.
The lane ends it with ``update_error`` set, and the OP_CMD write is answered with SLVERR. A read
puts its data into the lane's staging register, and the broadcast fetches the words over the one
shared read-back bus with ``readback_select``.

The sequence bits are kept per lane, in the top's core domain and in each lane. A
register-domain reset never clears them. It makes the broadcast assert ``update_cancel`` to
every lane whose operation has not ended. A cancelled lane drops its pending operation and
echoes the cancelled operation's bit. A write is applied two edges after the edge that samples
``update_start`` (range and local SRGB) or when its slot is taken (header and member). A range
or local SRGB write goes ahead if the lane samples ``update_cancel`` at the edge after the one
that samples ``update_start`` or later, and a header or member write if the lane samples it at
the edge that samples the request of its slot or later. The lane then keeps the new contents and
still ends with ``update_error`` set. An earlier cancel leaves the old contents. The broadcast
starts no new operation until every lane's ``update_done`` equals its sequence bit, so a
completion left over from before the reset is never counted for a later operation. A core reset
clears the bits on both sides at once.

Resets
------

Each domain has one reset synchronizer behind a wrapper. It asserts asynchronously and releases
through two flops with asynchronous clear, and these are followed by two plain flops on the same
clock. Only the output of the plain flops is the domain's reset, and only that output is the
reset status seen by the other domain. Every register of the domain therefore sees the reset
assert and release at a clock edge, and a reset that falls near an edge can make at most the
first plain flop metastable, never a state bit. ``core_rst_n`` has a synchronizer on ``core_clk``.
``reg_rst_n`` has one on ``reg_clk`` and a second on ``sensor_ref_clk`` for the sensor domain.
``test_mode`` bypasses the synchronizers.

Every other register has a synchronous reset or none, because no ASAP7 scan flop has an
asynchronous reset. Range valid bits, pipeline valid bits, sequence bits and control state are
reset. Table contents and the SRAMs are not. A synchronous reset needs a clock edge, so every
clock gate's enable includes the domain's reset, or the reset bits sit on the ungated clock.

The core and register domains see each other's reset status as an ordinary synchronous signal,
because their clocks are related. The register domain answers SLVERR and refuses table operations
while it sees the core domain in reset. The core domain cancels the lanes' pending operation
while it sees the register domain in reset.

The sensor interface takes a code only for a conversion that it started after its own reset, so a
conversion that was running when the reset came is never stored. The sensor itself has no reset.
It ignores ``start`` while it converts, and its ``valid`` pulse carries no select, so the interface
must never start a conversion that the sensor would ignore. The reset's length guarantees this.
The interface clears ``sensor_start`` at the first edge in reset, so the sensor can take a last
start at that edge, and its ``valid`` is seen five edges later. The interface stays in reset for
at least nine edges and raises ``start``, with the temperature select, at the first edge after
them, so the sensor takes it at least ten edges after the last old start. The code of the old
conversion therefore arrives while the interface is in reset, which drops it, and the first
conversion after the reset finds the sensor idle. The handshake toggles are cleared on both
sides while the two domains are in reset together, so no held code is passed to the register
domain afterwards.

The *Interface specification*, section *Resets*, gives the edge counts, the minimum lengths and
what each reset does alone. The minimum lengths follow from the longest handshake each reset must
clear:

- ``core_rst_n`` must hold the core domain in reset across at least one ``reg_clk`` edge, so that
  the register domain sees it and ends an outstanding OP_CMD write. The synchronizer's output
  stays low for as long as the input, give or take one cycle, so three cycles would do. Every
  other register of the domain needs one edge. The minimum of 16 cycles is more than five times
  what the logic needs.
- ``reg_rst_n`` must hold the register and sensor domains in reset together long enough to flush
  the two synchronizer flops of each direction of the sensor handshake. The sensor domain enters
  reset within four ``sensor_ref_clk`` edges (80 ns) of the fall. The minimum of eight cycles
  (160 ns) leaves both domains in reset together for at least four cycles of ``sensor_ref_clk``,
  twice what the flush needs. It also keeps the sensor domain in reset for at least nine of its
  edges, longer than the five edges from a start to its ``valid``, as the conversion rule above
  needs. A shorter pulse is outside the specification. One of two or three cycles can let the
  register domain leave reset before the sensor domain enters it, which stores the held code
  again, or let the interface start while the sensor still converts, which takes the old code
  for the new select. The selects can then stay exchanged until a reset of full length.

Power
-----

The lane has its own grid on M1 to M6 with its supply pins on M6. The top joins the lanes from
M7 and carries its mesh on M8 and M9, which are fed from flip-chip bumps on M9 at a 40 um pitch,
VDD and VSS alternating.

The static IR limit of 3% per rail is shared because the drops of the two levels add. The lane
takes 1%, measured in the lane's own run from its supply pins, and the top takes 2%, measured
from the bumps to the lanes' pins and the top's cells. The sensor's supply pins are part of the
top's grid only, and they must see at most 1.5% in the top's run. The sensor sits beside the
member banks, where the current is highest, so the grid around it must be stronger than the
top's 2% alone would need.

Power assumes 4 mW per ``fakeram_256x64``, 2.5 mW per ``fakeram7_256x32`` and 0.5 mW for the
sensor, which is 18.5 mW of memory per lane and 148.5 mW for the 40 SRAMs and the sensor. The
logic's power comes from the activity of the testbench's workload run.

Test and clock gating
---------------------

Every flop except the four of each reset synchronizer is a scan flop. The lane has two scan
chains. The top has sixteen, and each of them runs through one lane chain and a share of the
top's own flops. The chains invert, because the ASAP7 scan flops have only QN, and they take a
lockup latch where they change clock domain. No chain ends on the first flop of a synchronizer.
In ``shift`` every clock port runs at 10 ns from the tester, and ``scan_en`` is distributed by a
buffer tree. ``test_mode`` bypasses the reset synchronizers and holds the SRAMs' chip enables low.

Clock gates with a test enable sit behind a wrapper. They gate each range entry, each SRGB entry,
the configuration registers and the data registers of the pipeline stages. Valid bits and control
state stay on the ungated clock. From release 1.1 HYSTERESIS is one of the configuration
registers, and their gate's enable includes a write of it.

Floorplan
---------

The outline is an L. The parser owns the north-east quarter of the bounding box, and the eight
request buses arrive on the two edges of that notch. Results leave on the west edge. The register
port, ``sensor_ref_clk``, the alarm, the resets and the scan pins are on the south edge. The
*Top floorplan* gives the coordinates, orientations, regions and pin placement. The main sizes
follow from the lane's area.

Lane outline. The estimate of 34,000 cells per lane holds about 5,400 scan flops, of which the
range table takes ``RANGE_ENTRIES`` x 57 = 3,648. At about 0.1 um2 per logic cell and 0.36 um2 per
scan flop:

============================================ ============
Item                                         um2
============================================ ============
header, 1 x 8.36 x 42 um                     351
member banks, 4 x 16.72 x 42 um              2,809
scan flops, 5,400 x 0.36                     1,944
other cells, 28,600 x 0.1                    2,860
total                                        7,964
at 63% utilization                           12,641
outline 144 x 88 um                          12,672
============================================ ============

Utilization counts cells, taps and macros over the core, so the 144 x 88 um outline gives 62.8%.
Each range entry costs about 46 um2 of cells (57 flops, two 20-bit comparators and its share of
the resolve), or about 73 um2 of outline, so the range of 24 to 80 entries moves the lane between
about 9,700 and 13,800 um2. Trial synthesis sets the final outline. The five SRAMs stand in one
row along a long edge, 75 um of the 144 um, which leaves room for a pin-access channel beside each
macro's pin edge.

Bounding box. A quarter holds three lane slots of 88 um, two channels between stacked slots and,
in the east column, a band of 12 um under the notch for the request registers of lanes 3 to 7.
The west half holds the lane column and a strip of 12 um on its east side, which is the centre
channel under the notch and the request strip of lanes 0 to 2 beside it. So the width is 2 x (144
+ 12) = 312 um and the height is 2 x (3 x 88 + 2 x 7 + 12) = 580 um, and the slot channels are
7 um. Every channel is within the limit of 12 um. The west column has five lanes, so the shared
slot between lane 3 and lane 2 is about 144 x 118 um. It holds the SRGB table, the register port,
the broadcast, the result registers at the west edge and the sensor with its halo. The top's
27,000 cells planned here take about 3,800 um2 (the cells as placed are counted under *Cells as
placed*), a quarter of the slot, which leaves room for the buffers of
the long routes.

Centre channel. Top signals cross a lane only on M7, which runs vertically, so every horizontal
move is made in a channel or in the shared slot. A 12 um channel has about 330 tracks on M3, 250
on M5 and 185 on M7, about 760 in all. The power straps take about 25, which leaves about 740.
The busiest section is just south of the shared slot:

============================================== ========
Signals                                        Bits
============================================== ========
requests of lanes 3, 4, 6 and 7 (43 each)      172
winners of lanes 6 and 7 (44 each)             88
broadcast shared by the lanes                  87
per-lane update signals, 5 for each of 4 lanes 20
shared read-back bus                           64
scan chains, 4 for each of 4 lanes             16
``scan_en``, ``test_mode``, core reset         3
total                                          450
============================================== ========

This is about 61% of the usable tracks. It assumes that the winners of lanes 3 and 4 reach the
shared slot over lane 3 on M7, as the register port does. If they use the channel instead, the
section carries about 540 signals, 73% of the tracks. The global route of the top and its
congestion map show which holds.

Sensor. The centroid of the 32 member banks lies in the shared slot near its east end, about 45 um
below the notch's south edge, because lanes 0 to 4 keep their banks on the edge toward the shared
slot and lanes 5 to 7 on their north edge. With the sensor's 40 um outline and its 5 um halo inside
the shared slot, its centre can be placed within about 11 um of the centroid, against the limit of
60 um. The margin of about 49 um covers the banks' final positions inside the lanes.

Latency and budgets. The longest top paths are the winners of lanes 4 and 7 to the SRGB table and
the requests of lanes 4 and 7 from the band under the notch, up to about 350 um. At roughly 50 ps
per 100 um of buffered wire they take about 175 ps, well inside one stage. Once the east column
faced the east margin, the winners of lanes 5 to 7 ran about 300 um round the notch band, and
those of lane 0 as far down the west column, so the winners take a transit register and then
the SRGB arrival register, one cycle each.
The *Port budgets* derive the lane's budgets from these distances.

Spare cells
-----------

From release 1.3 both levels hold spare cells in their base layers, so that a late change can
be wired in metal alone once the base layers are on masks. The spares are groups of one fixed
mix, each with its own tie cell pair (the *Integration notes*, section *Spare cells*, list the
cells and their ties):

============================== ================================================
Per group                      Cells
============================== ================================================
inverters                      ``INVx1``, ``INVx4``
buffers                        ``BUFx2``, ``BUFx8``
NAND, NOR                      ``NAND2x1``, ``NAND3x1``, ``NOR2x1``, ``NOR3x1``
AOI, OAI                       ``AOI21x1``, ``OAI21x1``
XOR, XNOR                      ``XOR2x1``, ``XNOR2x1``
flops                          two ``SDFHx1`` on the scan chains, D tied low
tie cells                      ``TIEHIx1``, ``TIELOx1``
total                          16 cells, 2.27 um2
============================== ================================================

The flops hang from an ungated leaf of ``core_clk``, and from ``reg_clk`` in the groups beside
the register port. A spare flop has only QN and no reset, so a bit that a change uses as a
register needs a hold multiplexer and a reset, about three gates. The layout adds the groups
after global placement, between the cells that they may serve, keeps the gates from sizing and
removal, and fixes them where their first legalization puts them. The flops are left to the
tree builder and the scan stitch.

Sizing cases. The spares of a region must build these changes in plain gates, with wires of
30 um or less, counted per cell type. A group holds two gates of each type, so a region's group
count is its case's largest need of one type over two.

================== ====================================================== ===================================
Case               Change                                                 Needs within 30 um of its logic
================== ====================================================== ===================================
top, register port release 1.1's alarm change written by hand: ten        10 flops, 20 XOR/XNOR, 40 AOI/OAI,
                   ``reg_clk`` registers with hold and reset, write and   40 NAND, 20 NOR, 20 INV, 10 BUF
                   read decode of one address, the write response, a
                   10-bit subtraction floored at 0, a 10-bit compare,
                   the alarm's next state and 10 bits of read data
top, results       drop of a result whose winner has one masked           6 flops, 12 XOR/XNOR, 12 AOI/OAI,
                   neighbour ID: a 6-bit register and a 6-bit compare     12 NAND, 12 NOR, 8 INV, 4 BUF
                   on each of the eight results
top, lane requests one more condition on each lane's request, beside its  4 AOI/OAI, 6 NAND, 4 NOR, 4 INV,
                   request registers, for each of the eight lanes         2 BUF
lane, eligibility  one more condition in each of the eight members'       8 flops, 8 AOI/OAI, 16 NAND, 8 NOR,
                   eligibility and one 8-bit register                     8 INV, 4 BUF
lane, range entry  a change of one range entry's compare                  4 XOR/XNOR, 4 AOI/OAI, 6 NAND,
                                                                          4 NOR, 2 INV
================== ====================================================== ===================================

The eligibility case counts three two-input gates and an inverter for each register bit and
one NAND for each condition. Its region holds 6 groups, sized from an earlier count of 12 NAND,
and the cover groups within reach of the eligibility logic bring it 32 gates of each type.

The register port's logic is the cells of ``u_register_port``, the results' those of
``u_result_stage``, a lane's requests its request registers in ``u_request_stage``, the
eligibility logic the cells of ``u_member_select`` and the range table those of
``u_range_table``. Beyond the cases, every standard cell lies within 25 um of a complete group
in the lane and within 40 um at the top, from cell centre to group centre. The layout places
groups until every point of the rows lies within 22 um (lane) or 36 um (top) of one, which
leaves room for legalization and for the cells that repair adds later. Distances are straight
lines, so a wire to a spare can be up to 1.4 times as long. The sensor's keep-out, the
macros' halos and the notch stay clear. The spare check (*Verification plan*, section *Spare
cells*) holds both levels to these rules.

As built (runs lane-spares-01 and top-spares-02, sign-off's areas and utilization):

================================== ===================== =====================
Item                               Lane                  Top
================================== ===================== =====================
groups                             23                    79
by region                          6 eligibility, 3      20 register port, 6
                                   range table, 14 cover results, 3 at each
                                                         lane's requests, 29
                                                         cover
spare cells                        368 (46 flops)        1,264 (158 flops, 40
                                                         of them on reg_clk)
spare area                         52.3 um2, 0.86% of    179.8 um2, 2.7% of
                                   the cell area         the cell area
share of the cells as placed       0.86%                 2.7%
worst distance to a group          20.7 um               35.5 um
utilization with the spares        65.5%                 61.0%
utilization less the spares        65.1%                 60.9%
same commit laid out without them  63.3% (control-1.3)   --
scan chains                        2 of 3,784 flops      16 of 361 to 388 top
                                   (1.2: 3,761)          flops and a lane chain
spare flops' clock power           about 0.01 mW of      about 0.1 mW of
                                   2.25 mW               4.53 mW
================================== ===================== =====================

The lane stays in its outline, so its utilization rises. Against the same commit laid out
without spares it rises 2.2 points: the spares take 0.37 of them, and the other 1.8 points
(253 um2) are repair cells, most of them rebuffers of the rounds under the crosstalk bound (run
record lane-spares-01). The spare flops' clock power is their share of the clock sinks times each
level's clock power at the workload's activity, an estimate. Every figure of power rests on the
abstract SRAM models.

Cells as placed
---------------

Sign-off counts the standard cells of the routed layout as placed (``placed_cells``), leaving
out fill, decap, taps, edge cells and macros. The table breaks that count down by kind for the
layouts of release 1.3 (runs lane-spares-01 and top-spares-02) and, for the top, release 1.2
(run top-crosstalk-08). A cell's kind follows from its name and from the layout stage where it
first appears (``tests/flow/cell_breakdown.py``), so the buffers of each repair count with the
stage that added them. Areas are the cells' outlines in the kit's LEF.

=========================================== ========== ========== ========== ========== ==========
Kind                                        Lane cells Lane um2   Top cells  Top um2    Top, 1.2
=========================================== ========== ========== ========== ========== ==========
synthesized logic                           29,649     4,899.3    25,722     4,519.2    25,787
scan lockup latches and scan port buffers   0          0          82         14.8       82
tie cells                                   15         0.7        6          0.3        5
spares                                      368        52.3       1,264      179.8      0
clock tree                                  528        96.0       693        121.6      786
repair at placement                         1,894      157.0      5,624      507.2      5,884
hold buffers after the clock tree           2,605      202.6      3,090      256.0      2,216
repair after the clock tree                 2,732      268.1      1,175      93.7       1,204
hold buffers after global route             1,088      79.8       3,328      266.3      1,879
repair after global route                   649        65.0       1,137      106.7      783
repair after detailed routing               3,119      242.6      5,349      583.3      5,822
total as placed                             42,647     6,063.4    47,470     6,648.8    44,448
=========================================== ========== ========== ========== ========== ==========

Synthesized logic is the netlist's own instances that the layout keeps, every flop swapped for
its scan twin. Synthesis gives 31,343 cells for the lane and 26,532 for the top. Repair after
detailed routing is the layout tool's repair on extracted parasitics together with the rounds
under the crosstalk bound. Release 1.0's top was routed without the bound, and there this stage
added 3 cells to 37,642.

The top was planned at about 27,000 cells, which is what synthesis gives. It is planned at about
48,000 cells as placed and 6,700 um2 instead. Repair cuts the long wires between the lanes and
the shared slot with repeaters and pads the short paths for hold, which took release 1.0's top
from 26,436 synthesized cells to 37,642, the rounds under the crosstalk bound add about 5,500
after routing, and the spares 1,264. The sign-off ceiling of 54,000 cells, set at twice the old
plan, still holds with 12% in hand.
