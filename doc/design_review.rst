Design review
=============

The architecture was reviewed against the requirements before design work started. Each finding
was shown by a worked case, and each fix is part of the *Stockerau-ILM specification*. DR-13 to
DR-15 concern the reset and read-back details that the specification adds to the architecture,
and were checked the same way. DR-16 to DR-19 concern the change of release 1.1, HYSTERESIS as an
ECO on the routed top. They were checked the same way, and their fixes are part of the register
map and of the ECO. DR-20 to DR-23 come from a second review of that change, by a reviewer who was
given only the requirements and the change. DR-24 to DR-28 concern release 1.2, the crosstalk
bound with the 1.1 change folded into the sources. DR-29 to DR-33 come from a review of that
change by a reviewer given only the requirements and the change. DR-34 to DR-37 concern release
1.3, spare cells in the base layers of both levels, and DR-38 to DR-40 faults found while it was
built. DR-41 to DR-45 come from a review of release 1.3's change by a reviewer given only the
requirements and the change. Bench runs are named by their
plusarg (``+test=NAME``), as in the *Verification plan*.

.. list-table::
   :header-rows: 1
   :widths: 6 38 9 27 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Checked by
   * - DR-1
     - The kit's models of ``fakeram7_256x32`` and ``fakeram_256x64`` store ``wd_in | mem[addr_in]``
       and set every word to X on an unknown address with ``ce_in`` high. Moving group 5 from row
       3 to row 4 stores row 7. A lookup that matches no range drives an unknown header address,
       and the unknown read data then wipes all four member banks.
     - serious
     - Models of both memories written for the project, with the LEF's pins and a plain
       overwrite, named at sign-off. ``ce_in`` is high only for a matched lookup or a slot, and
       addresses are always known.
     - ``+test=directed`` (a group moved to another row, then unmatched lookups),
       ``+test=xcheck``, and the testbench on the netlists at sign-off
   * - DR-2
     - With a request in each cycle, a header or member write waits for ``req_valid`` low, which
       never comes. BVALID stays low, and the port refuses all later operations.
     - serious
     - Range and local SRGB writes need no slot. A header or member write takes the first free
       slot, or the next slot once the window (64 cycles after reset) has passed. That request
       returns with ``drop`` set and is counted in FORCED.
     - ``+test=table_writes`` at full load (exactly one lookup lost per lane and write, response
       within WINDOW + 48 cycles)
   * - DR-3
     - ``core_rst_n`` falls after lanes 0 to 5 have applied a write and before lanes 6 and 7 have,
       so no completion comes and the port waits forever. Or ``reg_rst_n`` falls while lanes 6 and
       7 still hold a write, and lane 7's late completion is counted for the next operation.
     - serious
     - Sequence bits echoed by ``update_done``. The port accepts no table operation while the core
       domain is in reset and answers an outstanding one with SLVERR. A register-domain reset
       cancels the lanes' pending operation before a new one starts.
     - ``+test=resets`` (each reset alone during a table write, and a table write in the first
       cycle after each reset ends)
   * - DR-4
     - Range valid bits sit behind the entries' clock gates with a synchronous reset. No write
       happens during reset, so the gated clock has no edge, ``valid[5]`` stays X, and the resolve,
       the header address and ``res_drop`` follow it.
     - serious
     - The enable of each clock gate includes the reset, or the reset bits sit on the ungated
       clock.
     - ``+test=xcheck`` (no control output unknown after reset) and ``+test=resets`` (a reset in
       mid-traffic, after which no old range entry matches)
   * - DR-5
     - Two 135 um columns filled a 270 um box, so the centre channel had no width, and three 88 um
       slots left 3 um gaps. A 129 x 88 um slot at 63% left 0.07 um2 for each logic cell.
     - serious
     - A lane of about 144 x 88 um, a bounding box of about 312 x 580 um, and a 12 um strip beside
       and under the notch. Trial synthesis sets the final outline.
     - the floorplan check on the placed design (utilization, channel widths, keep-outs, pin
       sides), and the top's global route with its congestion map
   * - DR-6
     - The pick multiply of a 16-bit hash by an 11-bit total needs about 450 ps in one stage,
       against about 470 ps left after flop overhead, derate and uncertainty.
     - serious
     - Reduction to two rows in S10 and the final add in S11, with the total in carry-save form
       where timing needs it. The latency becomes 16 (17 once the top's SRGB transit register was
       added).
     - placed timing of the lane at SS with scan, clock gates, OCV and uncertainty
   * - DR-7
     - With the request stage sampling at edge 0, the result stage launched at edge 15 while the
       plan said 16. Because egress sizes its delay line from the specified number, each result
       would meet the wrong header.
     - moderate
     - Latency counted from the request stage's sampling edge to the result stage's launching
       edge, exactly 16 (now 17, with the SRGB transit register), and measured by the same
       definition.
     - the latency check of the testbench on each result in each run, and
       ``FIGURE latency_cycles`` of ``+test=workload``
   * - DR-8
     - Lane 2 is busy with a header write of entry 5 and a read-back of entry 9 pending. The first
       free cycle carries both, and the single-port header sees a read and a write in one cycle.
     - moderate
     - One table operation in flight at a time. A read-back waits for a pending write.
     - ``+test=readback`` (a read-back issued while a write is pending on a busy lane)
   * - DR-9
     - A lookup enters lane 6 one cycle before a member-row write's slot and reads the old row.
       The response came four cycles after the slot, software rewrote SRGB entry 12, and the
       lookup left with the old adjacency and the new label.
     - moderate
     - A write ends only after its slot has passed the top's SRGB read stage.
     - ``+test=table_writes`` (a member row rewritten, the SRGB entry rewritten on its response,
       every lookup in flight checked against the reference model)
   * - DR-10
     - Base 0xFF000, size 0x2000, index 0x1500. The index is below the size, but base + index
       truncates to 0x00500, which left with ``drop`` low.
     - moderate
     - A carry out of the 20-bit add drops the lookup.
     - ``+test=directed``, the SRGB carry case of the directed cases
   * - DR-11
     - With 256 groups on 256 rows no row is free for make-before-break, and a row written one
       bank at a time lets lookups pick from old and new members under the old count.
     - moderate
     - One member-row write covers all eight members in one slot. Both update orders (spare row,
       or in place with unused members at weight 0) are specified.
     - ``+test=table_writes`` (an in-place group change under full traffic)
   * - DR-12
     - Requests of lanes 3, 4, 6 and 7, results of lanes 6 and 7, the register port, the
       broadcast, a read-back bus per lane and scan made about 526 signals in the 12 um centre
       channel, against about 770 vertical tracks, of which about 577 were taken as usable.
     - moderate
     - The register port runs over lanes 3 and 4 on M7, and each lane's read-back output is
       narrowed to 16 bits. Lanes 5 to 7 face their pins east, into the margin along the die's
       east edge, so that the section beside lane 3 carries only lanes 3 and 4 and the
       broadcast (342 signals counted).
     - the top's global route with no overflow in the centre channel, and its congestion map
       (``runs/top-route-22-congestion.png``). The signed-off run top-route-22 leaves three
       gcell edges one track over capacity, in the gcell column on the east edge of lanes 4
       (two) and 0 (one), and none inside the channel. Earlier runs left three in top-route-21
       (two in the shared slot, one at lane 4's east edge), one in the shared slot (top-route-19), 20 at the channels' mouths (top-route-11) and 2,531
       tracks over before the east column was turned (top-2e).
   * - DR-13
     - Resets assert asynchronously into synchronous-reset logic and into the other domain. An
       OP_CMD write awaits its response when ``core_rst_n`` alone falls near a ``reg_clk`` edge.
       One state bit sees the reset and another does not, the outstanding flag clears without
       BVALID, and the master hangs. ``res_valid`` can go metastable.
     - serious
     - Two plain flops after each synchronizer. Their output alone is the domain's reset and the
       status seen by the other domain.
     - ``+test=resets`` (a core reset alone during a table write gives SLVERR), and the
       clock-domain crossing check at sign-off. Metastability itself is not simulated.
   * - DR-14
     - A one-bit sequence echo after a register-domain reset gives false completions. A lane that
       still holds the old operation echoes a bit that matches the next one.
     - serious
     - Sequence bits per lane in the core domain. A register-domain reset cancels the pending
       operation, each cancelled lane echoes the bit of the cancelled operation, and no operation
       starts until all lanes match.
     - ``+test=resets`` (a register-domain reset during a write pending in busy lanes, then two
       further operations)
   * - DR-15
     - A read-back on a fully loaded pipeline would take a forced slot and drop a live lookup.
     - moderate
     - Header and member read-backs use free slots only. A read that finds none within the window
       is abandoned and answered with SLVERR. Forced slots are for writes only.
     - ``+test=readback`` under full load
   * - DR-16
     - HYSTERESIS at 0x0028 breaks the released testbench. ``+test=register_map`` reads every
       word from 0x0000 to 0x007C for reset values and writable fields, lists 0x0028 first among
       the unmapped addresses, and writes 0xFFFF_FFFF there expecting SLVERR. The ECO netlist
       then answers OKAY four times and the run fails, and with it the gate-level simulation and
       the mutant runs. The write also leaves HYSTERESIS at 0x3FF for the rest of the run.
     - serious
     - HYSTERESIS at 0x0084, which no released run or case touches. The testbench patched with
       one added run (the twelfth, ``+test=hysteresis``) is the ECO's main testbench, because an
       extra testbench does not count at a release.
     - every released run passing unchanged on the ECO netlist, and ``+test=hysteresis``
   * - DR-17
     - HYSTERESIS sits on the configuration registers' clock gate, whose enable gains the
       HYSTERESIS write. The enable drives the gate and not a register, so an ECO that copies
       register cones alone keeps the enable of release 1.0. A write of 5 to HYSTERESIS then
       gives the registers no clock edge and HYSTERESIS stays 0. With THRESHOLD 400, the alarm
       set at code 405 clears at 400 instead of 395.
     - moderate
     - The ECO copies the cone of every changed clock-gate enable as well as of every changed
       register.
     - the equivalence check of the ECO netlist against the patched RTL, and
       ``+test=hysteresis`` (HYSTERESIS written and read back, then the clear level tested)
   * - DR-18
     - The cell estimate leaves out the register port's read path. A new mapped address changes
       the cones of ``reg_rdata[9:0]``, ``reg_rresp`` and ``reg_bresp``, about 18 cells a bit
       through the read multiplexers. The ECO then copies about 290 cells against the 150 to
       250 planned, and a target for cells added that is taken from the plan fails.
     - moderate
     - The plan estimates about 300 cells. The ECO's own targets come from a trial extraction of
       the cones.
     - the goals of the ECO's sign-off on cells added, removed and moved
   * - DR-19
     - The frozen table cannot keep what the ECO changes by design. New flops are new sinks of
       the clock tree, and the sweep removes cells of the starting netlist, so a frozen clock
       tree or placement fails on every correct ECO.
     - minor
     - The frozen table keeps the ports, pins, pin order, outline and supply layers, and the
       placement and clock tree except for the removed cells and added sinks, which are listed
       under the check's exceptions. Netlist and logic are bounded by the ECO's own goals on
       cells added, removed, resized and moved and nets rerouted.
     - the frozen check and goals of the ECO's sign-off
   * - DR-20
     - The ten HYSTERESIS flops are new sinks of the configuration gate's routed clock. Copied as
       plain flops from the synthesized netlist, they would sit on no scan chain.
     - serious
     - The ECO makes each new flop a scan flop on the clock net and scan enable of its
       neighbour ``u_register_port.sensor_enable`` and stitches the ten into that flop's chain
       ahead of it. The repair after routing times them on extracted wires.
     - scan shift through all 16 chains of the ECO's netlist, which counts every scan flop on
       a chain, and sign-off's clocks and slack of the ECO'd top
   * - DR-21
     - The registers are written one at a time. With THRESHOLD 400, HYSTERESIS 5 and code 398
       the alarm is set. Moving to 420 and 30 keeps it set if HYSTERESIS is written first, but
       clears it for good if THRESHOLD is written first, since 398 is below the interim clear
       level of 415.
     - moderate
     - The *Interface specification* gives the order: first the register whose change lowers
       the clear level.
     - ``+test=hysteresis`` (writes of each register while the alarm is set)
   * - DR-22
     - "Within two ``reg_clk`` cycles" named no edge to count from, so neither a read of STATUS
       right after a write nor the bench could be judged.
     - moderate
     - The register takes the write at the edge at which BVALID rises, and the alarm follows at
       the next edge.
     - ``+test=hysteresis`` (the alarm level within two ``reg_clk`` cycles of each write
       response)
   * - DR-23
     - A write of 0x3FF to THRESHOLD does not clear a set alarm while HYSTERESIS is above 0.
       With HYSTERESIS 5 and code 1020, the alarm stays set until the code reaches 1018.
     - minor
     - Stated in the *Interface specification*. The reset value of THRESHOLD still keeps the
       alarm off from reset.
     - ``+test=hysteresis`` (THRESHOLD 0x3FF written with HYSTERESIS 1 holds the alarm)
   * - DR-24
     - In ``func`` the scan input of every flop is timed although ``scan_en`` holds it unused.
       Under doubled coupling a lockup latch into a request-stage scan input read -134.1 ps,
       while the functional paths were about 56 ps short, so a check that fails on any negative
       slack could not pass without 140 ps on wires that carry nothing in ``func``.
     - serious
     - The crosstalk check cuts the scan endpoints by a false path for its ``func`` verdict and
       gives the figure with and without them. ``shift`` judges the scan paths.
     - the ``func`` and ``shift`` runs of ``make crosstalk`` at both levels and its report of
       the scan endpoints (runs top-crosstalk-02 onward)
   * - DR-25
     - The top is timed on the lanes' Liberty views, which count the lanes' own coupling once,
       and the lane against its port budgets. A top-to-lane path that closes at the top's run
       misses by what the lane's pin-to-flop coupling adds once both are doubled.
     - serious
     - Paths across the lane boundary are judged on a flat run of both levels with coupled
       parasitics and the same factors. The top's layout times the lanes for setup on a view
       of the lane with its coupling doubled.
     - the flat run of ``make crosstalk``
   * - DR-26
     - The starting figures came from an older layout (top-route-21), and two layouts of one
       flow differed by 47 ps under doubled coupling.
     - serious
     - The check runs first on eco-01 and on the first rebuild of the folded sources, laid out
       at 4 and 8 threads, and each bus's budget comes from the worse.
     - run top-crosstalk-02 (73 ps of spread between the two rebuilds)
   * - DR-27
     - The bound doubles every data net's coupling whatever its neighbour, so a winner bit
       between read-back and broadcast bits keeps its doubled delay.
     - moderate
     - Bus order is not a means. Only less coupling or less sensitivity to it counts.
     - no test, since it rules a means out
   * - DR-28
     - Only the ECO's design file held ``+test=hysteresis``. With the ECO's files gone, a build
       that lost the floor at 0 or the decode of 0x0084 would still pass the bench, coverage and
       mutants.
     - moderate
     - Both design files list twelve runs from the fold-in on.
     - sign-off's bench at commit ff23482 (17 of 17 items, twelve runs, latency 17, 8 lookups
       per cycle)
   * - DR-29
     - The ``func`` figure without scan endpoints came from a list of the 3,000 worst endpoints
       of each path group. With more failing scan inputs than that in one group, a failing
       functional endpoint behind them would be left out.
     - serious
     - The session cuts the scan endpoints by a false path and takes the worst slack and the
       failing endpoints again, exactly.
     - every ``func`` run of ``make crosstalk`` (its count of scan endpoints must not be 0)
   * - DR-30
     - A slack of -0.04 ps prints as -0.0 and passed the comparison with zero, beside a count of
       one failing endpoint.
     - minor
     - A figure fails on a negative slack or on any failing endpoint.
     - ``make crosstalk-case`` (``rounded_slack``)
   * - DR-31
     - A coupling listed under only one of its two nets would leave the other net's share out of
       both variants, silently.
     - moderate
     - The SPEF script sums the coupling of each pair of nets from both sides and stops if they
       differ.
     - every SPEF of ``make crosstalk`` and of the repair (160,860 pairs in the lane alike from
       both sides), and ``make crosstalk-case`` (``unpaired``)
   * - DR-32
     - The top's wires over the lanes and in the channels see none of the lanes' own wires,
       since each level is extracted alone and the flat run reads the two SPEFs.
     - moderate
     - Not covered. The integration notes state it with the other limits of the bound.
     - none
   * - DR-33
     - A round of the repair under the bound could leave the layout worse than the round
       before, since routing the repaired cells changes the wires: the top's fourth round went
       from -15.9 to -74.0 ps.
     - moderate
     - A round that brings neither figure nearer its margin is taken back, wires and all, and
       tried once more aiming twice as far.
     - runs top-crosstalk-03 to -05 (the rounds in the layout log)
   * - DR-34
     - The top's spare sites left out the east margin. Lanes 5 to 7 face it with their pins, and
       the request registers of lanes 6 and 7 lie mostly there, so a cell beside lane 7's pins
       was 254 um from the notch band and 158 um from the centre channel.
     - serious
     - The top's groups cover every row, the east margin included, within 36 um, and each
       lane's request registers get the groups of their sizing case.
     - the spare check's distance rule and request cases on the final top of run top-spares-02
   * - DR-35
     - The spare check would have failed the layout that the plan asks for: each spare flop's
       QN drives the next scan input, and later legalization (repair rounds, clock and rail
       steps) moves spare gates that are only kept from sizing and removal.
     - moderate
     - A spare flop may drive its chain and nothing else. Spare gates are fixed after their
       first legalization, and the check judges moves from the placement-stage DEF.
     - the spare check on both final layouts of runs lane-spares-01 and top-spares-02, and
       ``make spare-check-cases``
   * - DR-36
     - The sizing cases undercounted their own examples: a spare flop used as a register needs
       a hold multiplexer and a reset, release 1.1's change by hand also needs the read decode
       and the write response, and the masked-neighbour drop needs a compare on each result.
     - moderate
     - Each case is stated as a count per cell type, flops with hold and reset, and a region's
       group count follows from its case.
     - the spare check's table per case on both final layouts
   * - DR-37
     - The crosstalk rule for the listed figures sat inside the flow's own spread: the top's
       repair rounds move the bound's figures by 10 to 50 ps between layouts.
     - moderate
     - The same commit is laid out without spares at the same thread count as a control. Met
       figures stay met, and a listed figure worse than both release 1.2's and the control's
       gets its cause.
     - ``make crosstalk`` on run control-1.3 and on the release layouts
   * - DR-38
     - The flat runs took the port budgets' reference from the mean clock arrival over the
       registers of both levels, which picked a lane register whose clock path leaves the
       result registers' near the root. The result outputs then lost 42 ps of common-path
       credit and arrival under the bound against the top alone, and integration, which times
       the ports with the hand-off constraints, counts from a top register.
     - serious
     - The flat runs count from the top's own reference pins, resolved as the hand-off
       constraints are, and every run prints each budget's reference pin and its arrival.
     - ``make flat-timing`` and ``make crosstalk`` on release 1.2's layouts and on those of
       release 1.3
   * - DR-39
     - The rails under the notch were taken to lack vias because the notch's blockage stops the
       M5 straps. The straps that stop short are those beside the request pins on M5 at the
       notch edge, which the grid keeps clear of, and the last rail had no via for 31.9 um.
     - moderate
     - M3 straps of both nets half way between the M5 pairs east of the notch join the last
       rails to those below every 5.4 um. Only the row on the notch edge is left out, in the
       floorplan.
     - the via table of run top-spares-02 and sign-off's drop on its layout
   * - DR-40
     - The first cover of the top's rows left the channels between the lanes without groups,
       1,223 cells beyond 40 um, because the site search took the lanes' soft placement
       blockages, which reach into the channels, for hard ones.
     - moderate
     - Sites are refused under hard placement blockages only.
     - the spare check's distance rule on the final top of run top-spares-02
   * - DR-41
     - The masked-neighbour case sizes one compare, but the change compares the masked ID with
       the winner of each of the eight results: 48 XOR or XNOR and about 98 other gates, about
       24 groups, where the results region has 6 and the case asks for 12 XOR or XNOR.
     - serious
     - Open. Release 1.3 keeps the plan's count of about 60 gates. The spare check prints what
       lies within reach of the result registers, cover and register-port groups included, and
       the next release sizes the region from the full count.
     - none yet
   * - DR-42
     - The eligibility case counts 8 conditions and an 8-bit register at three gates a bit, 32
       multi-input gates, where it asks for 28.
     - moderate
     - Fixed. The case asks for 16 NAND (32 multi-input gates). The region's 6 groups stay, and
       the cover groups in reach give the case 32 of each type.
     - ``make spare-check`` on the final lane of run lane-spares-01
   * - DR-43
     - The spare check credits a case with any spare within 30 um of any cell of its unit, and a
       flop whatever its clock, so a change at one range entry or to a ``reg_clk`` register can
       find its spares out of reach or on ``core_clk`` while the case passes.
     - moderate
     - Fixed. A case names its clock, and a spare flop counts only where its region runs on it.
       The range-entry case is judged at each of the 64 entries on its own (worst entry 21: 14
       gates of each type in reach, 2 to 6 needed).
     - ``make spare-check``; faulty copies ``range_entry_starved`` and
       ``port_region_core_clk`` of ``make spare-check-cases``, whose shortage the former
       rules did not report
   * - DR-44
     - The faulty copies of the spare check cover no rule of the spare flops (clock, scan
       enable, D tie, chain).
     - minor
     - Fixed. Faulty copies move a spare flop's clock onto a data net, a gated clock and (top)
       ``core_clk``, and its scan enable, D and scan input off their nets.
     - ``make spare-check-cases`` (lane 18 copies, top 19), in CI
   * - DR-45
     - Nothing shows that a later change keeps to metal: the check would fail any used spare,
       and no comparison of the base layers with the released layout exists.
     - moderate
     - Left to the release that makes such a change, with a comparison of the front-end
       layers and M1 against release 1.3's GDS.
     - none yet

The review of release 1.1 also corrected one statement of the change. The alarm is already a
flop in release 1.0, and the change alters its next-state logic only, without an added stage.
