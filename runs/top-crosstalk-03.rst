Crosstalk bound: first attempt, run top-crosstalk-03
====================================================

The baseline (run top-crosstalk-02) showed the same cause on every bus that missed: long wires
behind weak drivers, such as chains of INVx1 repeaters in the lane's table operations with
slews over 200 ps, whose delay grows most when their coupling doubles. Sizing them is the
repair's work, but the flow's repairs time wires as sign-off does, with coupling grounded once.
This attempt gives both levels a repair under the bound itself (commit 8381533), and double
spacing to the read-back bus, which held the top's worst path in fold-t4 with 45% of its
capacitance in coupling.

- After detailed routing, each round extracts with coupling kept, writes the bound's two SPEF
  variants, reads the doubled one as late and the removed one as early parasitics, repairs setup
  to 10 ps and hold to 5 ps, legalizes and routes again; four rounds at most.
- ``bus_spacing.tcl`` puts the double-spacing rule on the read-back as well (353 nets of 25 um
  or more), beside the winners (1,065) and requests (494).

Both levels were laid out from commit 8381533 with the read-back spacing (4 and 8 threads, the
flow's defaults), and ``make crosstalk`` of commit 7c206bb judged them.

Results
-------

The lane's rounds went from -42.1 and -9.8 ps (setup and hold under the bound, on the flow's
two corners) to +2.5/+4.6, +1.8/+2.7, +8.2/+5.6 and +10.1/+5.6 ps after four rounds. The top's
went from -90.6/-5.5 to -81.7/-3.6, -52.7/+5.2 and -15.9/+4.9, and then to -74.0/+5.6 after the
last round, whose routing undid what the round before had won. Detailed routing with the rounds
took 856 s at the top.

========================= ================ ================
Figure                    fold-t4 (before) top-crosstalk-03
========================= ================ ================
lane func setup, x2       -42.6            +9.8
lane func hold, x0        -6.8             +11.5
lane shift hold, x0       -6.8             +8.0
top func setup, x2        -91.6            -69.7
top func hold, x0         -16.2            +3.0
top shift hold, x0        -16.2            -5.5
flat func setup, x2       -112.3           -60.2
flat func hold, x0        -13.2            +3.0
flat shift hold, x0       -13.2            +0.0
top func setup, plain     +6.1             -4.9
========================= ================ ================

The lane meets the bound. The top's worst path stands alone, 54 ps behind the next one::

    -69.7  req_label[64] -> u_request_stage.lane_label[64]$_DFF_P_/D
    -16.0  u_update_broadcast.update_data[13]$_DFFE_PP_/QN -> u_lane7/update_data[13]
     -7.6  u_update_broadcast.update_addr[2]$_DFFE_PP_/QN -> u_lane5/update_addr[2]

Its port buffer is a BUFx2 driving 36.2 fF with 238 ps of slew, into five hold buffers beside
the register. The flow holds the request ports' buffers against repair since release 1.0 (a hold
repair had turned one into a delay cell), so no repair could size this one up, and it misses
even on the plain extraction (-4.9 ps), where sign-off would fail. The shift hold miss is
``core_rst_n`` into the core reset synchronizer, a removal check that only shift times, which
the flow's repairs in func never see. In the flat run, the paths across the lane boundary miss
where the top's run meets: the winners by -46.5 ps (+9.6 at the top) and the broadcast into
the lanes' ``load_data`` by -31.5 ps (-16.0), since the top times the lanes on views whose
wires count their coupling once.

Per bus, setup x2 and hold x0 in func, in ps:

============== ======== ======== ======== ========
Bus            fold-t4  -03      fold-t4  -03
               setup    setup    hold     hold
============== ======== ======== ======== ========
requests       -70.7    +53.5    +46.1    +47.1
request ports  -61.4    -69.7    -16.2    +3.0
winners        -9.4     +9.6     +39.4    +53.6
broadcast      -52.1    -16.0    +31.2    +46.2
read-back      -91.6    -5.0     +47.1    +54.0
results        -57.7    +2.5     +36.5    +17.0
top logic      -76.4    -16.0    +14.2    +17.0
============== ======== ======== ======== ========

The read-back's median coupling share fell from 44.8% to 31.7%. 2,148 nets carry the
double-spacing rule in the final DEF (1,912 assigned, the rest pieces of them that repairs
split off), and global route ended as before, with two edges over capacity in the shared slot
(``top-crosstalk-03-congestion.png``; layout in ``top-crosstalk-03.png``).

What the next attempt takes
---------------------------

- The request ports' buffers become BUFx6f before they are held.
- A round of the bound repair is kept only if it brings both figures nearer their margins,
  and is otherwise taken back, wires and all, and tried once more aiming twice as far.
  The top gets six rounds.
- The lane writes views under the bound (setup at SS with its data coupling doubled, hold at FF
  with it removed), on which the top's layout can time the lanes. Sign-off and the hand-off keep
  the plain views.
- A hold buffer before each reset synchronizer's reset pin, held against repair.

Not checked
-----------

Sign-off did not run on this layout.
