Equivalence check of the restart revision run to its end
========================================================

The restart revision's whole sign-off at 29ccd79 left one item open, sign-off's equiv check of the
ECO netlist against the resynthesized patched RTL. At patience 3 its sweep was stopped at the
time-out after 32 minutes, before it had decided anything, so every register that the name match
leaves (18,276 of 18,310) was reported undecided. That list said nothing about which cones are hard.

Run to its end
--------------

``signoff run signoff/oberalp_tx_restart.toml --only equiv`` ran alone on the restart build of
5bd72f6 with ``patience = 12``, about 2 hours 8 minutes for each tool call. It took 3 hours and ended
with exit 0::

    OPEN  equiv        5 of 6 items passed, 10726 s
            error registers: 4650 of 18310 registers' next states are undecided: u_ingress.crc[0], ...

The check hands its miter to two sweeps in turn. The first, at 1,000 conflicts a point, ended after
58 minutes and left 4,649 of the 18,675 points of the miter open, in 202,328 of its 869,803 AND nodes.
The second, at 50,000 conflicts a point, ran on those until its time-out 2 hours later and wrote no
result. Ports, outputs, clocks, resets and macro inputs are proved. The undecided registers are all
CRC, parity or scrambler state:

.. list-table::
   :header-rows: 1

   * - Registers
     - Undecided
     - Logic
   * - ``u_staging_buffer.entry_fcs``
     - 3,072
     - CRC-32 of each staged beat
   * - ``u_rs_encoder.remainder``
     - 1,149
     - RS parity, constant GF multiplies
   * - ``u_ingress.crc``
     - 192
     - Running CRC-32 of each port
   * - ``u_transcoder.u_scrambler.port_state``, ``selected``
     - 148
     - Scrambler state
   * - ``u_transcoder.stage_blocks``
     - 57
     - Scrambled blocks
   * - ``u_ingress.finish_state``
     - 32
     - FCS at the end of a frame

For comparison, the base's equiv check on its own layout took 106 s. Its miter has 686,081 AND nodes,
of which 297,678 are shared by the two netlists, against 114,208 shared in the restart revision's.

Cause
-----

The patch changes the calendar, the distributor, the register file and the top, and none of these
units. Synthesis is flat, though, and any change of the text makes it build the logic anew. A
comparison of the two synthesized netlists cone by cone, with buffers and drive strengths left out,
found 15,876 of the 20,515 register and macro inputs built from other cells, among them 1,500 of
the 1,524 in the encoder and 5,388 of the 5,719 in the staging buffer. For most cones the sweep still
finds the internal points that match. A wide XOR tree rebuilt with other groupings has none, and a SAT
solver can't prove two such trees equal within a conflict limit once they have more than a few dozen
inputs. The layout keeps the base's trees, so these cones are exactly the ones left.

We split the miter into 20 parts of 934 points and swept each in ABC with the check's first
command. Parts 10 to 12 and 14 to 17, and the last, left 4,649 points open, the same set as the whole
sweep. Swept again at 50,000 conflicts, parts 14, 15 and 17 closed in about 30 s each, part 10 (224
points) was no smaller after 44 minutes, and parts 11 and 12 had not ended after 50 minutes, when they
were stopped.

Synthesis like the base's
-------------------------

The synthesis tool can build the operators of a run as an earlier run did, for netlists that are to be
proved against an older one or its layout (``tools/README.rst``). The base's synthesis, with its
choices written out, gave the same netlist byte for byte, and the patched RTL followed it in 123 of 126
operators. The bit-level logic was still built anew. That miter had 870,516 AND nodes, and its parts 11
and 15 left 128,532 and 19,871 nodes at the first sweep's limit, against 128,768 and 19,817. The run
of the check on it was stopped after 5 minutes, and the change was not kept, since it changes the
base's synthesis script for no gain.

Outcome
-------

The item stays in ``signoff/pending`` with a 'tool:' reason that gives the undecided set and the run
time. The equivalence step (``make restart-equivalence``) stands in for it and proves both the ECO
netlist equal to the resynthesized patched RTL and that netlist equal to the patched RTL. The
configuration now sets ``patience = 8``, about 85 minutes for each sweep. That lets the first sweep
end, so a whole run reports the cones that are really open and not every register.
