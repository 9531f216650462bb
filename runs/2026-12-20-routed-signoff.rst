Sign-off timing of the routed design
====================================

Each routed design of RTL c21697c went through sign-off's ``slack`` and ``electrical`` checks alone,
after the final step had written its DEF and GDS. The runs below follow the second route of
``2026-12-20-first-route.rst``.

Second route
------------

Sign-off failed on three things::

    fail slew/func/SS: 1 pins over; worst hold29713/Y 0.3493 ns (at most 0.32)
    fail output_setup/func/SS: -0.010547 ns (at least 0), rst_n to egress_ready
    fail removal/shift/SS: -0.032275 ns (at least 0), reg_rst_n to u_register_reset.first$_DFF_PN0_/RESETN

``hold29713`` is a BUFx2 that hold repair on the global routes put on a write-address bit of a
context bank, where it drives all seven register files. The flow repairs slew and load on the global
routes only ahead of that hold repair. The flow's own extraction also read the routes faster than
sign-off does, since the technology LEF gives the vias no resistance and sign-off sets the
platform's values before it extracts.

The output miss is the reset path of ``2026-12-20-clock-tree.rst``. The removal miss is in the shift
mode, which the flow does not time (see below).

Changes
-------

- Slew is repaired to 10% under the limits (``SLEW_MARGIN``). In the next run sign-off found no pin
  over a limit. A second slew repair behind the hold repair on the global routes was also tried,
  and found nothing to repair on the estimated wires, so it was dropped again.
- After detailed routing, the router's own repair step now sets the platform's via resistances,
  extracts, repairs setup, hold, slew and load, and routes the changes again
  (``tools/routed_repair.tcl``).
- The constraints now set the reset pins' input delays against the plain clock.

.. list-table:: Sign-off, routed designs (ps)
   :header-rows: 1

   * - Run
     - Setup between registers, func SS
     - Ports, func SS
     - Hold, func, worst corner
     - Removal, shift SS
     - Slew and load
   * - Second route
     - +34.4
     - -10.5
     - +6.8 (FF)
     - -32.3
     - 1 pin over
   * - Slew margin
     - +27.4
     - -14.9
     - +4.0 (FF)
     - -32.3
     - pass
   * - Repair on the extracted routes
     - +26.0
     - +167.1
     - +15.3 (FF)
     - -32.3
     - pass
   * - Whole flow on the new constraints
     - +21.2
     - +141.5
     - +15.1 (FF)
     - -57.2
     - pass

The third row's layout was still made with the old constraints. Sign-off read the new ones.

In the last run the repair after the tree ended with all setup met (+30.0 ps) and hold at +10.0 ps,
global routing left 6 gcell edges one track over the adjusted capacity (all with free tracks), and
the routed design had setup at +13.3 ps and hold at +4.5 ps before the repair on the extracted
routes. That repair added 1,631 hold buffers (0.4% of area), brought hold to +15.0 ps, and the
reroute closed with no violation. The layout holds 125,020 cells, 1.5% of them SLVT, fills 51.5% of
the core, and clocks its port registers 311 ps after the clk pin on average at the slow corner,
within 12.4 ps of each other.

Removal in the shift mode
-------------------------

In the shift mode the reset pins have an input delay of 0 against the mean clock arrival and no
exception, so sign-off checks their removal at the clear pins of both reset synchronizers. The pin
reaches them through one buffer, about 40 ps after the mean arrival, while the synchronizer's own
clock comes later still and the flops need 44 ps of removal time::

    fail removal/shift/SS: -0.057157 ns (at least 0), rst_n to u_core_reset.second$_DFF_PN0_/RESETN;
      8 of 8 endpoints miss, by 0.2285 ns in all

The flow reads only the functional constraints, where these paths have no hold relation, so no step
repairs them. In the shift mode the test select takes the resets from the pins, not from the
synchronizers. Either the shift constraints take the functional mode's hold exception on the reset
pins, with that reason, or they give the pins the tester's hold time, and the flow then has to see
that mode. This is open.
