Verification plan
=================

The block is verified at its ports by one self-checking testbench, ``anycast_resolver_tb``
(tb/anycast_resolver_tb.sv), and by a reference model in Python (model/). Both are written
from the *Interface specification* alone. The testbench contains a scoreboard and needs no
Python at run time. It also reads directed cases that the Python model generates, and the two
models therefore check each other on each directed case.

Testbench
---------

The design is instantiated once as ``dut`` with its default parameters. ``core_clk`` runs at
``+period_ns`` (0.667 ns unless given), ``reg_clk`` toggles on each rising edge of
``core_clk``, which gives it twice the period and coinciding rising edges, and
``sensor_ref_clk`` runs at 20 ns with a phase of 3.71 ns to keep it asynchronous. Inputs
change and outputs are sampled on the falling edge of ``core_clk`` to avoid races with a
clock edge.

At each falling edge, the testbench does the following in this order:

1. It steps its model of each reset synchronizer (two synchronizer stages and the two
   further flip-flops), which tells at which edge each domain enters and leaves reset.
2. After a ``reg_clk`` edge, it checks the register port: ready outputs against the
   handshakes in progress and the register reset, response hold, and unknown values.
3. It checks all result ports of all pipelines against the request taken 17 edges
   earlier, or against 0 where no result is due.
4. Before a ``reg_clk`` edge, it records the AXI handshakes of that edge and predicts their
   responses and read data from its register model.
5. It drives the requests of the next edge.

The scoreboard keeps one SRGB table and eight copies of the lane tables, because lanes can
differ during a table operation and after a cancelled one. A table operation opens a
window at the edge at which the ``OP_CMD`` write's address and data are both accepted.
Inside the window a result can match the old or the new contents, and once a pipeline has
shown the new contents, all later results must too. Requests taken before the acceptance
edge must use the old contents, and results launched at or after the response edge must use
the new ones. A SRGB write has the same kind of window, from its acceptance to 18 cycles
after its response (the latency and one edge). A header or member write may cost each lane one lookup. A drop that
neither old nor new contents explain is taken as the forced slot if it lies between
WINDOW - 1 and WINDOW + 12 edges after acceptance, is the first in that lane, and no free
slot came from 13 edges after acceptance onwards. It is counted for FORCED, and the lane
counts as updated from there on.

Where a reset leaves a lane's entry undetermined (a core reset during a header or member
write, for example), the entry is marked unknown, and lookups that read it are counted but
not compared until software rewrites it.

The watchdog ends a run after 400,000 core cycles. The last line of a run is ``BENCH PASS``
only if all checks passed, and ``BENCH FAIL`` otherwise.

Running
-------

``sim/bench/run.sh verilator`` builds the testbench with Verilator in build/bench/verilator
and runs all two-state runs below with ``+period_ns=0.667``, printing the phases, figures,
errors and time of each run. To run a single run, you give its plusargs, for example
``sim/bench/run.sh verilator +test=resets``.

``sim/bench/run.sh four-state +test=xcheck`` runs the same testbench in the four-state
simulator, starting from unknown values. The simulator's command line is kept in the tools
folder as an executable hook (``tools/four_state_sim.sh FILELIST TOP SEED PLUSARGS``). You can
set ``FOUR_STATE_HOOK`` to use another, and you can give it any other run in the same way.

``python3 model/test_resolver_model.py`` runs the model's unit tests (pytest collects the
same functions). ``--bad-input`` corrupts one expected value, after which the script must
fail.

``python3 model/make_cases.py`` writes tests/cases/directed.hex, which the testbench reads
with ``$readmemh``, and a readable listing in tests/cases/directed.txt. Both files are
generated, and they must be regenerated after a change of the model or of the cases.

Release 1.1 keeps tb/, model/ and sim/ as they were released. Its patches of the testbench and
the model are applied, with the RTL patch, to a copy under ``build/``, and the testbench of that
copy is the ECO's main testbench. Its ``run.sh verilator`` runs the eleven released two-state
runs and then ``+test=hysteresis`` as the twelfth. The released runs are not changed, and they
must pass on it with HYSTERESIS at its reset value of 0.

Runs
----

=========================== ================================================================ ==================
Plusargs                    What the run checks                                              Review findings
=========================== ================================================================ ==================
``+test=workload``          Random tables, then every pipeline busy for 3,000 cycles. Prints DR-2, DR-7
                            ``FIGURE lookups_per_cycle`` (results per core cycle over the
                            window, all pipelines) and ``FIGURE latency_cycles`` (edge that
                            takes a lone request to the edge that launches its result), and
                            ``FIGURE workload_start_ns`` and ``workload_end_ns`` for the
                            activity window.
``+test=table_writes``      A range, local SRGB, header and member write on an idle block.   DR-2, DR-9, DR-11
                            The header write must be answered at the same edge as the range
                            write, since both end 16 cycles after the edge that follows
                            ``update_start``, and the member write, with three more words to
                            load, two or four cycles later. Then header, member, range,
                            local SRGB and SRGB writes with all pipelines busy, at WINDOW
                            64, 8 and 200. Each header or member write must cost each lane
                            exactly one lookup (FORCED before and after), and the response
                            must come within WINDOW + 48 cycles. Then an in-place group
                            change with unused members at weight 0, and STATUS[1] during a
                            write. Last, one pipeline at a time is busy, at WINDOW 8, so
                            that its lane takes the slot last. Each lane in turn gets a
                            member write of the row in use and a header write.
``+test=directed``          The directed cases below, checked against the Python model and   DR-1, DR-7, DR-8,
                            the scoreboard.                                                  DR-9, DR-10, DR-11
``+test=resets``            Core reset alone in mid-traffic at 16 cycles, register reset     DR-3, DR-4
                            alone at 160 ns, both together, each followed by an access at
                            once. Core reset during a header write under full load and
                            during a member write that half the lanes applied: SLVERR, no
                            hang. Register reset during a header write that lanes 0 to 5
                            applied and lanes 6 and 7 could not: the next write's response
                            must wait for a slot in every lane, and a third write must not
                            lose the second. Range fields, SRGB bases and memories kept.
``+test=random_start``      Random traffic and a random mix of table writes, read-backs,     DR-3, DR-4
``+seed=7``                 SRGB writes, WINDOW changes and resets of either domain.
``+test=readback``          Header and member read-back on a fully loaded pipeline: SLVERR,  DR-8
                            OP_DATA unchanged, no lookup dropped. Read-back of every table
                            kind from every lane at 90% load, with two headers whose spare
                            bits are all 1 and all 0. Range read beyond the table.
``+test=sensor``            Conversions within 1 us of enable, TEMP and VOLTAGE codes,       none
                            the alarm against THRESHOLD and temperature within two
                            ``reg_clk`` cycles, and 40 changes of both codes, each of which
                            must show in TEMP and VOLTAGE with no third value on the way,
                            with the threshold moved to and around the new temperature.
                            Codes that change every 70 ns and then settle. Conversions stop
                            when disabled, register reset clears the sensor state, and a
                            register reset at 36 offsets 3.3 ns apart across a sensor
                            transfer, after which TEMP and VOLTAGE may show only 0 or the
                            new codes, TEMP first. Then a register reset at 20 offsets,
                            20 ns apart from a temperature capture, so that the fall meets
                            every cycle of a temperature and a voltage conversion and of
                            their transfers (see below). Prints
                            ``FIGURE sensor_follow_cycles``.
``+test=register_map``      Reset value of every register, every writable field, partial     DR-3
                            strobes, unmapped addresses, writes of read-only registers,
                            held B and R responses, a read beside a write, and core
                            registers and OP_CMD during a core reset. Then every register
                            read back to back, each read's address offered as the last is
                            taken, with the SRGB entries written to distinct values and
                            read in an order that changes their group of eight each time.
``+test=range_order``       Every range entry in use, in ten staircases (see below), each    none
                            looked up at every rank by every pipeline. Then a core reset
                            and a range read-back of every entry from every lane.
``+test=range_fields``      Every field of every range entry set to ones, a range write      none
                            refused during a core reset, then a range read-back of every
                            entry from every lane. The same with zeros, with a range write
                            at once after the reset. The fields must read as written and
                            the valid bits as 0.
``+test=range_bounds``      Range entries in pairs that share an end (see below), every      none
                            header written. Every pipeline looks up both starts of each
                            pair and the index on either side.
``+test=hysteresis``        Release 1.1 only. HYSTERESIS after reset, written with all ones  DR-16, DR-17,
                            and with 5 and read back, with unmapped words around it still    DR-21 to DR-23
                            answering SLVERR. At THRESHOLD 400 and HYSTERESIS 5, codes 400
                            and 401 (set), 396 to 400 (held) and 395 (cleared), and jumps to
                            394 and 396. Writes of each register while the alarm is set,
                            partial-strobe writes to HYSTERESIS (SLVERR, no change), a core
                            reset that keeps both, a register reset while the alarm is set
                            with accesses in the first cycle after it ends, a clear level
                            that floors at 0 (THRESHOLD 20 with HYSTERESIS 19 to 21, and
                            THRESHOLD 0), THRESHOLD at 0x3FE and 0x3FF, and 30 random steps
                            near the boundaries. After each write the alarm must reach its
                            level within two ``reg_clk`` cycles of the response and hold it
                            for eight cycles, and STATUS[2] must agree. A configuration gate
                            that misses the HYSTERESIS write, a clear at below instead of at
                            the clear level, a clear level that wraps and the RTL of release
                            1.0 each fail the run.
``+test=xcheck``            Four-state run from unknown values: no control output            DR-4
                            (``res_valid``, ``res_drop``, the ready and valid outputs,
                            ``reg_bresp``, ``reg_rresp``, ``overtemp_alarm``) is unknown
                            once reset has acted, and result data is 0 while not valid.
=========================== ================================================================ ==================

Each run checks all result ports in each cycle, the latency of each result, each AXI response,
and those register reads that the register model can predict.

Directed cases
--------------

==== ================================================================================
Case Content
==== ================================================================================
1    Group 5 moves from row 3 to row 4, then 48 cycles of unmatched lookups on every
     pipeline, then group 5 again, and read-back of rows 3, 4 and 7 and header 5 from
     lanes 0 and 7 (DR-1).
2    One lookup on each pipeline of an idle block (DR-7).
3    A header write on lane 2, busy except every 24th cycle, then read-back of another
     header from lane 2 at once (DR-8).
4    A member row rewrite under traffic on all pipelines, then at once a rewrite of the
     SRGB entry of the old members' neighbour. Each result must be the old row with the
     old SRGB entry or the new row (DR-9).
5    SRGB base 0xFF000, size 0x2000 and index 0x1500, with the labels around the carry
     and the size limit (DR-10).
6    Equal ranges resolved by preference, then start, then entry number.
7    The weighted pick at its edges: total 2040 at hash 0, 0x1FFF, 0x2000, 0xDFFF,
     0xE000 and 0xFFFF, a count of 15, exclusions by neighbour, loop-free flag and
     weight, a disabled group and a count of 0.
8    In-place group change with the unused members at weight 0 (DR-11).
9    Range operation beyond the table, OP_CMD error bit, read-back of range and local
     SRGB, SRGB base staging and an 8-bit WINDOW write.
==== ================================================================================

Sensor reset
------------

The last phase of ``+test=sensor`` checks the rules of the *Interface specification*, section
*Sensor and alarm*, for a register reset during a conversion. Each step waits for a new
temperature code, then lets ``reg_rst_n`` fall 20 ns later than in the step before, alternately
in the first and the second half of a ``sensor_ref_clk`` cycle, and holds it for 160 to 174 ns.
At the fall the sensor's codes change to values that no register may show, which reveals a
conversion that runs into the reset and is stored anyway. At the release they change again.
TEMP, VOLTAGE and CONTROL must then read 0. CONTROL[0] is set at once, while the sensor domain
is still in reset, and TEMP must show its new code within 1 us and before VOLTAGE shows its own.
Both codes then change once more and must follow without a third value. A third value would show
a select that stayed exchanged.

Range order
-----------

The run ``+test=range_order`` gives each group a separate header and member, and the adjacency
of a result therefore names the entry that won. Each staircase programs all ``RANGE_ENTRIES``
entries (read from CONFIG) in a random order of entry numbers. Rank ``r`` ends at index
0xFFF00 + ``r`` and starts below 0xFFF00, and ranks fall in preference, then rise in start,
then in entry number. The lookup of index 0xFFF00 + ``r`` therefore matches rank ``r`` and all later
ranks, and rank ``r`` must win against rank ``r + 1``.

Six ranks in ten keep the preference of the rank before. Of these, one in six also keeps its
start, so the entry number decides. The others set one start bit that is 0 in the rank
before, either alone or with the bits below it cleared, so the two starts differ in that bit
and possibly in lower bits only. The bit cycles through all 20 with the rank and the table.
The other ranks lower the preference by clearing one of its bits or by a small step. Each
pipeline looks up all 64 ranks and one index past the last end in 138 cycles at full load.
The plusarg ``+tables`` sets the number of staircases (10 unless given).

Range bounds
------------

The run ``+test=range_bounds`` writes each header to a row whose member names no group in use,
and groups 0x55 and 0xAA to separate rows, so that a wrong group bit changes the adjacency. The
two entries of a pair end at the same index. The high entry starts there with preference 0xFF,
and the low entry starts one index below with preference 0xFE. A tie in preference therefore
goes to the low entry. Four settings follow each other: odd or even entries high, and the
preferences 0xFF and 0xFE or 0x01 and 0x00 with all points and groups inverted. Each start, end,
preference and group bit of each entry is therefore used both ways, and a lost preference bit
shows in all lanes. Points lie at least 8 apart.

Assumptions
-----------

Where the *Interface specification* leaves a choice, the following rules are taken:

- Register accesses within 10 core cycles of a core reset edge may be answered either way,
  and the testbench then requires only that the effect follows the response.
- A lane is taken to receive an operation within 12 cycles of its acceptance. A free slot
  from then on must be used, and a forced slot is taken no earlier than WINDOW - 1 edges
  after acceptance.
- Because conversions run continuously and alternate, a change of both sensor codes must
  show in TEMP and VOLTAGE within 1 us, the bound that the specification sets for the first
  conversion. The longest seen is about 600 ``core_clk`` cycles (400 ns).

Scan shift
----------

Because sign-off does not trace scan chains, ``make lane-scan-shift`` and
``make top-scan-shift`` flush them in simulation. Each traces all chains of the routed netlist from
``scan_in[k]`` to ``scan_out[k]``, through the scan flops, buffers, inverters, lockup latches
and, at the top, the lane chains, and gives the length and parity of each. It then shifts a
random pattern, longer than twice the longest chain, into all chains with ``scan_en`` and
``test_mode`` high and all clocks running in phase at 100 MHz. The simulation is four-state and
has no delays. Each output must equal its input delayed by the traced length, with the traced
parity, and must not be X once the chain has filled. Each scan flop must lie on a traced chain.
A chain that forks or ends, a missing file or a simulator failure fails the check. Each target
first runs a three-flop case (``tests/flow/cases/scan_se_tied_low.v``) whose second chain must
fail. You can set ``LANE_SCAN_NETLIST`` or ``TOP_SCAN_NETLIST`` to check another stage. Capture
is not simulated.

Spare cells
-----------

``make spare-check`` reads each level's final DEF with its placement-stage DEF, where the spare
gates were fixed, and the kit's LEFs (``tests/flow/check_spares.py``, settings in
``tests/flow/spares/``). It fails when

- a group lacks a cell of the mix or its tie pair, or holds another cell,
- a spare gate's output reaches any pin, an input is off its own group's tie net, or a tie net
  reaches a cell outside its group,
- a spare flop's D is not tied, its SE, SI or CLK are open, its clock is not an ungated leaf
  of its region's clock, or its QN reaches anything but the next scan input or a
  ``scan_out`` port, through buffers, inverters, delay cells and lockup latches only,
- a spare gate or tie cell has another master, another position or orientation than in the
  placement DEF, or is not fixed,
- a standard cell lies farther than 25 um (lane) or 40 um (top) from the centre of the
  nearest complete group,
- a sizing case finds fewer spares of a type within 30 um of its logic than it needs (the
  *Stockerau-ILM specification*, section *Spare cells*). A spare flop counts for a case only
  when its region runs on the case's clock (``reg_clk`` for the register port, ``core_clk``
  for the others), and the lane's range-entry case must find its needs beside each of the 64
  entries on its own, not beside the table as a whole.

It prints the groups and cells per region, the count per type, the spare area and its share,
the worst distance and a table per sizing case. A missing file, an unread DEF line or a level
without groups fails it. ``make spare-check-cases`` (``tests/flow/spares/bad_cases.sh``) edits
copies of both layouts with eight faults: a NAND2 taken out, a gate output joined to a load, a
gate moved by one site, a gate resized, a flop's QN joined to a logic input, a tie net joined
to a logic pin, one region's groups taken out, and the groups near one case's logic taken out.
Further copies move a spare flop's clock onto a data net and onto a gated clock (and at the
top onto ``core_clk``), its scan enable, D and scan input off their nets, and name an unknown
clock in a case. Two copies show the per-case rules: the groups near range entry 21 taken out
(26 of 64 entries short), and the port region's clock named ``core_clk`` (no ``reg_clk`` flop
left for the register port). The lane has 18 faulty copies and the top 19. Each copy must fail
for its own reason, which the script finds in the output, and the unchanged layout must pass.
``make signoff`` and CI run both.

Sensor supply drop
------------------

The sensor's data sheet allows 1.5% of static drop at its supply pins, which sign-off does not
judge by itself. ``tests/flow/check_sensor_drop.py`` reads the sensor's pins from the voltage
files that sign-off's drop analysis writes (``build/signoff/anycast_resolver/ir``) and takes
the drop against the typical corner's 0.7 V, which that analysis uses. A missing file, line or
pin fails it, and so does the case in ``tests/flow/cases/sensor_drop_high`` (2.00% on VDD).
``make signoff`` runs it after the top's sign-off.

Flat timing
-----------

Sign-off times each level on its own, with the lanes as Liberty views at the top, so a path
across the lane boundary is timed with both sides' cells only by ``make flat-timing``. It reads
both routed netlists with sign-off's SPEF of each level (each lane by ``read_spef -path``) and
the top's constraints, counts the port budgets from the top's own reference pins, as the
hand-off constraints do, and times six sessions: ``func`` setup at SS, hold at SS and FF, and
the same three in ``shift``. ``tests/flow/check_flat_timing.py`` fails a run on

- a negative slack, or a worst slack and a count of failing endpoints that disagree,
- a driver with loads but no parasitics, or a partly annotated net,
- an unconstrained endpoint that ``tb/pending`` does not carry with a reason, under the key
  ``flat_unconstrained/`` followed by the endpoint's name,
- a lane that was not read as a netlist, a missing section, line or figure, an unread line, a
  report cut short, or a session that failed or timed out,

and the check fails when the runs read different files, or when a ``flat_unconstrained/`` row
names no unconstrained endpoint of the runs. The count of unconstrained endpoints comes from
the timer's ``check_setup``, and output that is neither empty nor a count is written as a count
that the check cannot read. ``make flat-timing-case`` runs first and must reject a report cut
short and a complete report with one unconstrained endpoint (``tests/flow/cases/``), and must
pass that report once a pending row carries its endpoint. CI runs the cases, and
``make signoff`` runs the check after sign-off.

Port register skew margin
-------------------------

Sign-off fails a port register only beyond its limit, 5% of the clock's period from the mean
arrival, and the specification keeps 5 ps of that in hand. ``make port-skew-margin`` reads each
level's sign-off report with ``tests/flow/check_port_skew_margin.py``, which fails on every
``port_skew`` figure (each mode, corner and clock) that lies less than 5 ps under its limit, on
a figure that it cannot read or whose status is not a pass, and on a missing report, clocks
check or port skew figure. ``make port-skew-margin-case`` runs first and must reject the top of
run top-resets-01 (30.70 ps at SS against 33.35 ps), a copy of a lane report with its first
figure cut and one without port skew figures, and must pass that run's lane
(``tests/flow/cases/port_skew/``, written by its ``extract.py`` from the sign-off reports). CI
runs the cases, and ``make signoff`` runs the check after sign-off.

Crosstalk bound
---------------

Sign-off counts every coupling capacitance as grounded, so ``make crosstalk`` judges the
crosstalk bound of the *Stockerau-ILM specification* on both levels' final databases. It
extracts each level with the layout tool, coupling kept (the kit's ``rcx_patterns.rules``,
neighbours 10 tracks wide, couplings of 0.01 fF or more), and ``flow/common/crosstalk_spef.py``
writes SPEF variants in which every coupling capacitor is grounded on its own net's node and
multiplied by that net's factor. A data net takes the data factor, its coupling to a clock net
included, and the nets of the clock network, found by the timer in ``func`` and ``shift``, keep
theirs. The script stops unless each pair of nets lists the same coupling from both sides.

Each session times one level, mode, corner, check and variant with sign-off's constraints,
which carry the clock uncertainty and the 5% derate:

============================ ================================================== ==========
Run                          Parasitics                                         Verdict
============================ ================================================== ==========
``func`` setup at SS         data coupling doubled, clock nets as extracted     yes
``func`` hold at FF          data coupling removed, clock nets as extracted     yes
``shift`` setup at SS        data coupling doubled, clock nets as extracted     yes
``shift`` hold at FF         data coupling removed, clock nets as extracted     yes
the same four                clock nets doubled, and clock nets removed         printed
``func`` setup and hold      as extracted                                       printed
============================ ================================================== ==========

The runs time the lane, the top on the lanes' Liberty views, and both levels flat (both
netlists, each lane with the lane's SPEF). The flat run judges every path across the lane
boundary, since the top's run counts the lanes' own coupling once. In ``func`` the scan input
of a flop is timed although ``scan_en`` holds it unused, so the session cuts every scan input
of a flop or lane, lockup latch and scan output by a false path for the verdict, and the report
gives the ``func`` figure with and without them. ``shift`` judges them. A figure fails on a
negative slack or any failing endpoint, unless ``tb/pending`` carries its key
(``crosstalk_LEVEL_MODE_CHECK``). A missing, cut or unparsed report, a session that failed or
timed out, an unannotated driver with loads, or a SPEF that does not pair fails the check as well.
The report lists the worst paths of each run, the lanes' pin groups of the flat run and a table
per bus: requests, request ports, winners, broadcast, read-back, results, register port, scan
and top logic at the top, the member row, index fan-out, range table and the rest in the lane.

``make crosstalk-case`` runs first and must reject four bad inputs, each for its reason: a
negative slack that the pending list does not carry, a slack that prints as -0.0 at a failing
endpoint, a report cut short, and a SPEF whose two nets list different couplings. The first
must pass as open once the list carries its key. CI runs both on the routed databases, and
``make signoff`` runs them after sign-off.

The bound leaves out noise on quiet nets (glitches on the scan enable, the resets and the
clocks), coupling between the top's wires and the lanes' own (the lanes are abstracts in the
top's extraction), timing windows, other corners than those above, and skew from crosstalk on
the clock nets, which the printed clock variants scale at launch and capture alike.

Equivalence with the RTL
------------------------

Sign-off compares each level's final netlist with the RTL (its rtl check), and with the
synthesized netlist (its equiv check). For the top of release 1.0 the rtl check rests 12 of its
19,408 compare points (``u_core_registers.read_data[20]`` and others) on random simulation of
20,000 cycles, not on a proof. For the ECO'd top of release 1.1 the same 12 registers rest on
random simulation, of 19,438 points, and its equiv check left no point unproved (run eco-01).
For the rebuilt top of release 1.2's candidate the same 12 rest on random simulation, of 19,439
points (run record *release-1.2*).

Mutants
-------

The mutant check of sign-off repeats the runs above against mutants of the RTL, at the top and
in the lane as it stands in the top. A survivor is answered with a better test where the mutant
changes something at the ports. These mutants change nothing there and stay as survivors:

========================================== ===========================================================
Mutant                                     Why no port changes
========================================== ===========================================================
``CLK`` of a range entry's clock gate      In a simulation without delays the gated clock then rises
inverted                                   at the falling edge of ``core_clk``, with the same enable
                                           and data, so the entry takes its new value half a cycle
                                           early. That edge lies inside the window in which a range
                                           write may show its old or new contents, and a core reset
                                           clears the entry while the lane is already in reset.
``read_take`` inverted for ``read_group``  ``read_group`` then loads the read address in every cycle
in ``core_registers``                      but the one that takes a read. The register port holds the
                                           address from its handshake to the response and raises the
                                           request two ``reg_clk`` cycles later, so the address taken
                                           is the same.
reset of ``op_write_pipe`` lost in         A write bit only acts together with the header or member
``resolver_lane``                          marker of its own stage. The markers are reset and move
                                           down the pipeline beside their write bits, so a bit left
                                           from before the reset always travels beside a cleared
                                           marker.
``op_open`` held at 1 in ``table_ops``     ``op_open`` is read only with ``update_cancel``, where it
                                           then sets ``update_error`` in a lane that had already
                                           ended its operation. The broadcast reads the error only
                                           once the lane has echoed a later operation, and each end
                                           of an operation writes the error again. The lane's
                                           ``update_error`` port shows it, but the testbench sees the
                                           lane only through the top.
========================================== ===========================================================

For release 1.1 the mutant and coverage checks run on the patched design with the patched
testbench, at the same bars. In run eco-01 the top caught 29 of 30 mutants (96.7%) and 18 of 20
in control (90%), and its survivors are the first three of the table above. The draw changed no
line of the new logic, and coverage left none of it uncovered. Two mutants of the new logic
would change nothing at the ports: ``hysteresis > threshold`` written as ``>=``, since equal
values give a clear level of 0 either way, and the ``temperature_captured`` term of a set alarm,
since TEMP[16] is 1 whenever the alarm is set. Neither has been drawn yet.

In release 1.2 the hysteresis logic is part of ``rtl/``, and the draw, which stays as it is,
still reaches no line of it. Of the top's 52 mutants in the release run, nine lie in
``register_port.sv`` (lines 165, 172, 426, 429, 465, 514, 527 and 531) or in its reset in
``anycast_resolver.sv``, all in the register port's handshakes, read path and reset, and none
in the HYSTERESIS register, its decode, the clear level or the alarm (lines 79 to 134, 195,
321 to 343, 409 to 425 and 458). The top caught 29 of 30 mutants (96.7%) and 18 of 20 in
control (90%), the lane 29 of 30 and 19 of 20. ``+test=hysteresis`` in the bench, which sign-off
runs with the other eleven, is what covers that logic.

Not checked
-----------

- ``scan_out`` in the bench runs. The scan shift simulation checks it during shift only, as
  capture is not simulated.
- TEMP and VOLTAGE values are checked only against the sensor model's codes, and the
  conversion period is not measured. Codes that change faster than the conversions are
  checked only once they settle.
- STATUS[2] is checked only in the sensor run and in ``+test=hysteresis``, and STATUS[1] only
  during a long write.
- The order of the boundary inside an operation window is checked for monotonicity only,
  as the specification leaves it free.
- Lookups that read a table entry left undetermined by a reset are not compared until the
  entry is rewritten.
- A register reset during a SRGB write is not exercised.
- The read data of a *core* register answered with SLVERR is not checked.
- WINDOW at 0 is not programmed.
