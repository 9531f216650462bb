Port skew of clk: cause, and the compact outline's tree
=========================================================

In release 1.3 sign-off read the port skew of ``clk`` at SS as 40.8 ps against its limit of 44.4 ps,
up from 18.4 ps in release 1.2. Its late end was ``u_context_store.parity_context[225]`` at 285.3 ps
against a mean of 244.5 ps. This record finds the cause on release 1.3's layout and gives the compact
outline a tree with the margin that its layout check asks for (34.4 ps, 10 ps inside the limit).

Measure
-------

In the functional mode the scan ports reach nearly every flop, so sign-off counts 18,279 port
registers, nearly every register of ``clk``, and reads the widest distance of a clock arrival from
their mean. The layout check now measures the same on all 18,282 registers of ``clk``, each arrival the
midpoint of the early and late arrival at its ``CLK`` pin (``scripts/check_layout.tcl``). On release
1.3's final layout and its extracted parasitics it reads 40.1 ps at SS and 33.3 ps at FF, where sign-off
read 40.8 and 33.7. Before, the check measured only the 728 registers beside the egress and lane pins,
and read 17.0 ps.

At SS 1,141 flops were more than 25 ps late, all around and between the context store's four columns
of register files and in the channel east of the parity bank: ``parity_context``, ``parity_bypass``,
``rs_encoder.remainder``, ``transcoder.slot_data`` and ``residue_context``. The rest of the die lay
within about 15 ps of the mean.

Cause
-----

The tree step was run again on a copy of release 1.3's placed database, which gave the same tree,
and the spread was read after each part of it (SS, placement estimate):

.. list-table::
   :header-rows: 1

   * - Point in the tree step
     - Mean
     - Widest distance from it
   * - Right after the tree builder
     - 243.5 ps
     - 5.6 ps
   * - After the register files are hung on the tree (``cts_repair.tcl``)
     - 252.9 ps
     - 38.0 ps
   * - After the scan stitch by leaf and timing repair (the tree step's database)
     - 252.9 ps
     - 38.0 ps
   * - Routed, extracted
     - 242.1 ps
     - 40.1 ps

Timing, hold and routed repair touched no clock cell, and neither did the builder's options. The
skew comes in where the register files' clock pins, taken off the clock net before the tree, are hung
on it again. Each read clock gets a BUFx6f on the net that drives the nearest leaf buffer, and each
write clock one on the net a level higher, to ease hold at the write inputs. In release 1.3's LVT tree
this region is one level shallower than in 1.2, so a level higher is now a trunk net: 11 write-clock
buffers went onto ``clknet_3_3_0_clk``, whose BUFx12f then drove 16 loads on 197 um of net instead of
5 on 141 um, and the branch below arrived about 31 ps late. Four read-clock buffers on the level below
added about 12 ps more. Hung alone, the write-clock buffers gave 34.5 ps and the read-clock buffers
10.2 ps. In release 1.2 the same rule had landed on level-4 nets, with at most six buffers on one.

Fix
---

The register files' clock pins stay on the clock net, and the tree builder gives each a leaf buffer of
its own and balances it with the registers (``OUTLINE_MACRO_CLOCKS = in_tree``). On the copy of
release 1.3's placement:

.. list-table::
   :header-rows: 1

   * - Figure
     - Register files hung after the tree (1.3)
     - On the tree
   * - Widest distance from the mean, SS and FF, routed
     - 40.1 and 33.3 ps
     - 9.0 and 10.0 ps
   * - Mean insertion at SS
     - 242.1 ps
     - 240.3 ps
   * - Hold buffers, of them at the register files' write inputs
     - 1,982, 403
     - 1,907, 381
   * - Setup and hold after routing (router's figures)
     - +23.8 and +11.9 ps
     - +24.1 and +12.8 ps
   * - Worst clock-pin slew at SS
     - 53.9 ps
     - 46.7 ps

The full-size base keeps release 1.3's tree, and its spread stays listed as open. Two other repairs
were tried on the copy and dropped: rebalancing the built tree left 38.0 ps, and hanging the register
files' buffers at their parent's driver gave 12 ps but put all 38 register-file clock pins over the
60 ps slew limit.

Compact outline
---------------

The compact outline builds its tree with the register files on it. Its layout check read, at the
commits of this work:

.. list-table::
   :header-rows: 1

   * - Compact layout
     - Spread at SS
     - Spread at FF
     - Hold buffers
   * - First trial, register files hung after the tree
     - 20.6 ps
     - 11.0 ps
     - 1,218
   * - Register files on the tree, context banks in four columns
     - 7.5 ps
     - 8.9 ps
     - 2,194
   * - Final floorplan (one column a bank)
     - 8.6 ps
     - 8.7 ps
     - 2,048

The first trial happened to build a tree whose hookup landed lower, so its spread was smaller than the
full size's, but the same rule would have reached the trunk on another draw. Sign-off's figure for
the final compact layout is in ``2026-12-22-compact-signoff.rst``.
