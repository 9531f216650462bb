Placement in the CI run
=======================

The CI run on commit 58d97fd (the RTL of the back-to-back beat rule) placed the design at -88.1 ps of
setup slack at the slow corner with ideal clocks, TNS -3.6 ns, against -6.5 and -13.9 ps on the two
earlier RTL snapshots. The flow repairs only slew, load and fanout at placement; setup is first
repaired after the clock tree, so this figure is the placement before any timing repair.

The worst path leaves ``u_ingress.finish_empty`` through the last beat's FCS tree and ends at
``u_staging_buffer.entry_fcs[1733]``, one bit of a frame-queue entry::

     623.5 v  _194471_/Y (XOR2x2_ASAP7_75t_SL)
     715.3 ^  rebuffer8817/Y (INVx1_ASAP7_75t_R)        fanout 1, 12.1 fF, slew 189 ps
     878.9 ^  load_slew16017/Y (BUFx2_ASAP7_75t_R)      fanout 21, 26.0 fF, 163.6 ps
     909.7 v  _195095_/Y (OAI22x1_ASAP7_75t_L)
    -88.1     slack

The FCS bit fans out to every entry of the frame queues, and the load repair drove that net through an
RVT INVx1 and a BUFx2 that alone take 255 ps. The FCS tree itself arrives at 624 ps. The same path is
repaired after the tree: on the same RTL the clock-tree stage left one endpoint, which was the reset
path of the constraints, and the routed design met setup by 21.2 ps at sign-off
(``2026-12-20-routed-signoff.rst``). The placed figure is therefore not the measure of this RTL's
timing; the routed one is. Registering the FCS once per lane pair before the queue would take the
fan-out off this path, at the cost of a cycle that the frame stage would have to allow for, and was
not done.
