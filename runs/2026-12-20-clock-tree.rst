Clock tree and repair after the tree
====================================

The first run of the clock-tree stage started from the placed design of the frame-stage rewrite
(107,682 cells from synthesis, 51.2% utilization after the tree). The 38 clock pins of the register
files were taken off the clock nets before the tree and joined to the nearest register leaf of their
own clock after it, 3.4 to 12.2 um from the leaf buffer. The SDC was then read again with the tree
in place, so that the port budgets count from the registers' mean clock arrival.

.. list-table:: Trees at the slow corner, estimated with M5 clock wires
   :header-rows: 1

   * - Clock
     - Sinks
     - Buffers
     - Latency
     - Skew
   * - clk
     - 18,254
     - 1,059
     - 332.0 to 338.5 ps
     - 6.5 ps
   * - reg_clk
     - 64
     - 8
     - 73.4 to 73.9 ps
     - 0.5 ps

The builder reported that clk reaches the clock gates 158.8 ps before the last register. That is the
usual lead of a gate's clock pin over the registers behind it, and it shows up as 200 ps of setup skew
in report_clock_skew, between a register and a clock gate's enable.

Repair
------

Once the clocks were propagated and the budgets moved to the built tree, 1,411 endpoints missed setup
(worst -184.7 ps, total -55.4 ns) and 1,567 missed hold (worst -41.7 ps). Sizing alone brought setup to
one endpoint in its first pass, and hold repair added 3,835 buffers (1.4% of area) for a 10 ps margin.

.. list-table:: Slow-corner setup and both-corner hold, estimated wires
   :header-rows: 1

   * - Point
     - Setup WNS
     - Setup TNS
     - Hold WNS
   * - After the tree
     - -184.7 ps
     - -55,441.6 ps
     - -41.7 ps
   * - After repair
     - -53.6 ps
     - -53.6 ps
     - +10.0 ps

The one endpoint left is the output ``egress_ready``, on the path from ``rst_n`` through the reset
gate of the ingress. The constraints hold every path from ``rst_n`` to one core cycle with
``set_max_delay -ignore_clock_latency``, but the pin's own input delay is set against the mean clock
arrival. Once the tree is built, that input delay carries the tree's 356 ps of latency as external
delay, while the output's required time does not, so about 356 ps of the cycle are lost on a path
that is 140 ps long. The same path met by 191 ps with ideal clocks. The reset pins' input delays
should be set against the plain clock (``-clock clk`` and ``-clock reg_clk``), since their paths are
bounded by the maximum delay alone. The constraints were changed so after the first routed designs,
and the worst output path, then from the reset synchronizer to ``egress_ready``, met by 141.5 ps at
sign-off (``2026-12-20-routed-signoff.rst``).
