ECO trial: eco-trial-01
=======================

The first run of the ECO stage (``make eco-final``, 8 threads) on the rebuilt routed top of
release 1.0, whose DEF and GDS matched the release's checksums. The patched RTL was
synthesized with the constraints of the patched top alone. The run failed on timing and on
the goals that the ECO later set itself, and both causes were mended before eco-01.

What it did
-----------

The cone extraction found 26 endpoints (the alarm, ten HYSTERESIS flops, the configuration
gate's enable, ``reg_rdata[9:0]``, ``reg_rresp`` and ``reg_bresp``), 524 cone cells and 217
boundary nets. The stage created the ten registers and 524 cells, stitched the registers into
the chain of ``u_register_port.sensor_enable``, swept 161 released cells that drove nothing,
placed and legalized the new cells with every released cell locked, and routed 954 nets again.
The router ended with 0 violations. Its lines, in short::

    eco: 10 registers and 524 cone cells created
    eco: 161 cells swept
    [WARNING DPL-9537] On the routed layout 88 cell(s) moved over 12 rows, eco_27738_ by 53.7 um
    eco: cells added 540, removed 161, resized 81, moved 4, nets routed again 954

Setup
-----

On the flow's extraction of the routed layout, the alarm's next-state path missed setup by
357.7 ps at SS, every other path meeting. It runs from ``u_register_port.hysteresis[0]``
through the subtraction of the clear level, a ripple of nine full adders, and a compare built
as a chain of five OA332 gates, about 1,490 ps of cells and wires. Its launch clock, the
configuration gate's, came 89 ps after the alarm's own (601.1 against 512.0 ps). Synthesis had
built the compare for the full ``reg_clk`` period on its own estimate, which met. The layout
tool's repair set that one end apart as far behind the others and left it, in every round::

    0 | +0.0% | -356.118 | -3165.2 | 15 | u_register_port.overtemp_alarm$_DFF_P_/D
    final | +0.0% | -356.126 | -356.1 | 1 | u_register_port.overtemp_alarm$_DFF_P_/D
    [INFO RSZ-9934] A few ends lie far behind all others; they were set apart, so that the others could meet.

Fix: the ECO's synthesis reads the patched constraints and then a setup uncertainty of 500 ps
on ``reg_clk`` (``flow/eco/synthesis.sdc``), so that the copied cones are built for about
830 ps. The cones grew to 553 cells, with faster adders and LVT and SLVT gates on the compare,
and eco-01 met setup on the same extraction before any repair of that path.

Moved and resized cells
-----------------------

The repair after routing resized 81 released cells (64 of them down, for area) and moved 4.
A functional ECO should leave the released cells as they are, so the stage now locks every
released cell and keeps it from sizing while the repair runs; the repair then works on the new
cells and its own buffers only. eco-01 resized and moved none.

Not checked
-----------

No sign-off check ran on this trial, and its layout was not kept.
