Top placement trial 1
=====================

The top was taken from synthesis to global routing at 667 ps, to read the worst paths and
the centre channel's congestion before the lane's layout exists::

    make -f flow/anycast_resolver/top.mk top-synth top-place-repair top-grt

The lanes are the stand-in abstract and Liberty of ``flow/floorplan/top_lane_standin.py``
(144 x 88 um, pins on the east edge, 60 ps setup, 90 ps clock to output, 200 ps clock
insertion), and the constraints are ``flow/anycast_resolver/trial.sdc``, which has the port
budgets and uncertainty but no on-chip variation derates. Every figure here is therefore
an estimate. Synthesis gave 26,512 cells, 5,238 of them registers, and 5,496 um2 of the
top's own cells. Placement ran at a target density of 0.55 in the 311.796 x 578.880 um box.

Timing
------

Slack at the slow corner, ideal clocks, wires estimated from placement:

================================ ============ ==============
Figure                           Placed       After repair
================================ ============ ==============
WNS, all paths                   -639.6 ps    -460.7 ps
TNS, all paths                   -10,186 ps   -4,435 ps
worst register to register path  -95.4 ps     -85.7 ps
worst path from a lane pin       -95.4 ps     -16.9 ps
================================ ============ ==============

The paths that still miss after repair fall into three groups::

    slack(ps) stages   start -> end
      -460.7    30   u_lane0/scan_out[0] -> scan_out[0]
      -228.7    10   scan_in[0] -> u_lane0/scan_in[0]
      -219.9     8   reg_rst_n -> reg_arready
      -210.3     8   reg_rst_n -> reg_awready
       -85.7    16   u_register_port.read_address[7]$_DFFE_PP_/QN -> u_core_registers.read_data[1]$_DFFE_PP_/D
       -16.9    15   u_lane0/winner_valid -> u_srgb_lookup.arrival_valid[0]$_SDFF_PP0_/D

- Scan ports. Each lane's ``scan_in`` and ``scan_out`` is wired straight to its port on the
  south edge, and the functional mode times these ports at half the period. Lane 0 lies
  about 500 um from its scan pins. Each top chain must begin and end on a top register
  near the south edge, which scan stitching by location gives.
- Register port outputs. ``reg_arready``, ``reg_awready`` and ``reg_wready`` depend on
  ``reg_rst_n`` without a register between them, and a combined input and output budget of
  1,267 ps leaves 67 ps. The ready outputs must come from registers, or from the
  synchronized reset.
- Register read. The read of ``core_registers`` decodes a register-port address and selects
  one of 64 SRGB entries in one ``core_clk`` cycle, in 16 stages. It needs a second stage.

Before repair the completions of lane 0 (``update_done``, ``update_error``) missed by up to
95 ps on their way into the broadcast's control. Repair closed them, but lane 0 is the
farthest lane from the shared slot and these paths have little margin left.

Clock tree
----------

The tree of ``core_clk`` reached its sinks with latencies of 181 to 378 ps, a spread of
197 ps, with the lanes' 200 ps insertion counted. Whether the tree was balanced against
the lane insertion was not analysed in this trial.

Congestion
----------

Global routing used 12.9% of the resources of M2 to M7 and left 11 gcell edges over
capacity by one track each, on M3, M5 and M7, all at the mouth of the centre channel under
the shared slot (x 138 to 150, y 158 to 183). This is where every signal for lanes 3, 4, 6
and 7 leaves the shared slot. The netlist still has eight separate 64-bit read-back
outputs, 192 signals more through that section than one shared bus.

.. image:: top_grt_congestion_1.png

Not done
--------

No detailed routing, no hold analysis, no fast corner and no flat timing were run. The
SRAM and lane figures rest on the stand-in views.
