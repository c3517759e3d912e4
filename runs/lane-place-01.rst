lane-place-01: flops without a clock after the scan swap
========================================================

The first placement met the period with 68 ps to spare at SS, which was too good to be
true. The scan swap rebuilds each ``DFFHQN`` as its ``SDFH`` twin and reconnected only pins
of signal type ``SIGNAL``. A flop's ``CLK`` pin has the type ``CLOCK``, so all 7,400 flops lost
their clock, their paths were left untimed, and the clock tree builder later saw only the 80
clock gates as sinks.

The swap now reconnects every pin but supply pins, and the check script counts scan flops
without a clock net. On this run's DEF the check fails::

    FAIL 7400 scan flops without a clock net
    FAILED: 1 failures

.. image:: lane-place-01.png

The picture shows the row of memories on the south edge (banks 0 and 1, the header, banks 2
and 3, each with a 6 um pin channel on its west side), the requests, results and test pins on
the east edge and the table update pins on the south edge east of the memories.
