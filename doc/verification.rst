Verification
============

The block is verified by a self-checking top-level testbench written from the specification, by each
unit's own bench, and by a comparison of lane traces against a reference release. The sign-off
command runs the top-level testbench on the RTL and on netlists, measures coverage and draws mutants.

Top-level testbench
-------------------

``tb/oberalp_tx_tb.sv`` drives the egress bus under the credit protocol and the register port, and its
receiving model (``tb/oberalp_ref_pkg.sv``) recovers frames from the lane words. The model has its own
serial RS(544,514) encoder, CRC-32, scrambler, transcoder and marker tables. Every run first checks the
model against the known-answer codeword of the reference on the recursive RS encoder for 400 Gb/s
Ethernet PCS (section 3.1), against the scrambler's known answer in the specification, and against the
type nibbles that the 256B/257B transcoder of IEEE 802.3 clause 91 keeps of a leading idle, start and T0
block (0xE, 0x8 and 0x7, bits 3 to 0 of each type).

In every run the receiving model checks each codeword's parity, the marker codewords at the programmed
spacing, descrambling and transcoding, every frame's bytes and FCS in order per port, the error blocks
where they are expected, and a gap of at least 12 idle characters. Throughout a run it also checks that
``lane_data`` is zero while ``lane_valid`` is low, that no output is unknown after reset, and that the
lane-underrun flag stays clear.

.. list-table:: Runs
   :header-rows: 1

   * - Run
     - What it does
   * - ``workload``
     - Sustained traffic on all six lanes, 50GbE and 100GbE mixed, frames of 60 to 1518 bytes with 77,
       80, 81, 121, 161 and 201 among them, ports backlogged. Frames longer than a 50GbE port's credits
       wait for credits in mid-frame (at least four must) and give the bus to other frames meanwhile.
       Prints ``coded_gbps`` over three whole pacer windows and checks each port's rate against its line
       rate. It is also the power workload.
   * - ``latency``
     - First the known answer of the transcoded idle block after reset (Transmit repairs). Then short
       marker spacing, a frame offered at every cycle of one slot period, at every slot index, on a
       50GbE and a 100GbE port. Prints ``first_symbol_cycles`` and ``first_symbol_worst_cycles``
   * - ``core_reset``
     - ``rst_n`` alone in mid-traffic, then a register access and a beat in the first cycle after it;
       a request whose fields change after its acknowledge while the core is reset
   * - ``reg_reset``
     - ``reg_rst_n`` alone in mid-traffic, an access in the first cycle after it, traffic unharmed
   * - ``credits``
     - Enable in the first cycle after reset, back-to-back 77-, 80- and 81-byte frames spending every
       credit, disable and enable in mid-traffic in the documented order, a map change while idle. Then
       38 cases of a 1518-byte frame sent on one port's first credits after every used port of the
       map is enabled in one write. Ends with pairs of frames on one port's first credits whose second
       frame waits and sends its later beats at the egress rule's bound (Waited second frame)
   * - ``errors``
     - ``egress_error``, beats to a disabled and an unused port, a credit overrun, a late beat before the
       frame's start (the frame arrives whole) and one after it (the frame ends with an error block).
       Ends with frames that run dry at positions 2 and 3 of slot 15 with the next frame waiting, on two
       50GbE and two 100GbE ports at marker spacings 2 and 3
   * - ``markers``
     - Short marker spacing at both speeds, and a spacing written during traffic
   * - ``stagger``
     - Ports enabled at different times under three maps; 425 words in every 576 cycles, lane n equal to
       lane 0 delayed by 96n cycles, no underrun
   * - ``resume``
     - Six 50GbE ports saturated with 1518-byte frames and measured against line rate, then 1518-byte
       frames on 50GbE port 3 whose waited beats come 64 and 63 cycles after their credits. A port
       disabled in mid-frame and enabled again resumes its codeword and ends the cut frame (1518 bytes)
       with an error block. The same under map 001 with 100GbE port 0
   * - ``registers``
     - Every register, reset values, write 1 to clear, counters and saturation, refused map write,
       unused addresses
   * - ``distances``
     - Traffic patterns on 100GbE and mixed maps that put two slots of one port 1 to 6 cycles apart,
       with ports leaving and rejoining and a disable swept over 144 moments of one pacer window. It
       goes on with 50GbE port 2 enabled at 144 moments of one pacer window, after 100GbE port 0 has
       rejoined with an odd number of its slots sent (its lane then stops on a half word). Last, each
       100GbE port of maps 110 and 111 in turn rejoins on a half word while the other ports run.
   * - ``same_cycle``
     - Register writes placed on the core cycle of an event (Same-cycle cases below): counter clears
       against counts, a disable against the beats of a frame, sticky ``STATUS`` bits cleared while the
       group runs. ``ERRORED_FRAMES`` taken to saturation and cleared again

The runs took 31.8 s of CPU together in sign-off's own build at ca95b9e (28.8 s in its first run of
this testbench), and 20.3 s at 9f6bc4f on a machine less loaded, against its bar of 40 s. ``make bench`` runs them all, and the
simulator's make include in ``tools/`` also runs them in the four-state simulator.

``make bench`` also binds three checkers (``tb/schedule_checks.sv``) to the calendar, the frame stage
and the register file. ``slot_calendar_checks`` asserts that a 50GbE port that wins is outside the grant
window in the next cycle, ``frame_stage_checks`` asserts that the state forwarded from one slot to the
next is only ever taken for an even port, and ``register_file_checks`` asserts that a ``STATUS`` write
that clears bit 17 or 18 leaves it clear in the next cycle. The simulator evaluates concurrent
assertions by default, and a failed one stops the run. Sign-off's own testbench run can't carry them,
because it refuses a ``bind`` into the design as reaching inside it. Each checker was seen to fire on a
scratch copy of the RTL that breaks its fact (the calendar's window kept open after a grant, a frame
stage that forwards to port 3 in cycles without a grant, a map write flag set by any write while the
group runs, and an underrun flagged at every pacer tick).

Sender
~~~~~~

The sender keeps to the beat rule of the interface (Egress bus). A frame's beats go one a cycle until
the sender holds no credit for its port. The frame has then waited, and each of its later beats goes as
soon as a credit shows. Among the waited frames that hold a credit, the one whose oldest credit came
first goes first. Otherwise new frames start in turn, from the port after the last one started. A new
frame starts only with the credits for all its beats, or with the whole allowance when it is longer, so
a 1518-byte frame of 38 beats starts on a 50GbE port with 21 credits. Because a waited frame that holds
a credit always goes before a new frame, a new frame's run of at most 38 beats delays the credits that
waited frames receive meanwhile by no more than its own length. A frame with a deliberate late beat
leaves the bus until the beat is due. Credits are kept with the edge that raised
``egress_credit_valid``, one edge before the sender samples them, and are spent oldest first.

The check does not rely on that policy. At every edge, a frame under way whose port has no credit is
marked as waited. A beat of a frame that has not waited must be accepted no later than k cycles after
the first, and a beat of a waited frame no later than 64 cycles after the edge that counted its credit,
or the run fails with ``sender broke the beat rule``. Frames with a deliberate late beat or a credit
overrun are left out. Apart from the lagged cases below, the later beats of waited frames came at most
25 cycles after their credits (the saturated lines of ``resume``) and 30 cycles (``workload``). The check fails on two scratch copies of the sender
in the ``resume`` run, one that serves a waited frame only once its credit is 70 cycles old and one that
skips the running frame's beat in every fifth cycle:

::

   CHECK FAILED at cycle 271: sender broke the beat rule on port 0, beat 24, 71 cycles after its credit
   CHECK FAILED at cycle 182: sender broke the beat rule on port 0, beat 5, 6 cycles after the first

For the egress rule's bound, the sender can also hold every later beat of a waited frame until the
edge that counted its credit lies a set number of cycles back. It then starts a new frame on any
credit, so that each frame after the first waits early. ``resume`` runs it at 64 and 63 cycles. The
paced sender of ``credits`` sends each beat a set number of cycles after its credit's edge, the first
beat on the first credit. Both count the beats that came exactly at their lag, and a case fails when
fewer came than its frames should give. The beat-rule check accepts both senders at 64 cycles. It
fails at 65, and the count fails when the lag is not kept, on scratch copies of the testbench at
b8bacca (``resume`` with the sender held to 65 cycles, and both senders made to ignore their lag):

::

   CHECK FAILED at cycle 4808: sender broke the beat rule on port 3, beat 23, 65 cycles after its credit
   CHECK FAILED at cycle 5856: port 3: only 0 beats came 64 cycles after their credits
   CHECK FAILED at cycle 311: map 001, port 0: 0 of 37 beats came 1 cycles after their credits

Wherever a run takes the longest frame, 50GbE ports now carry 1518 bytes as 100GbE ports do (the cut
frame of ``resume``). The mixed lengths already reached 1518 bytes on every port. The disable trials of
``same_cycle`` keep their 840-byte frame, whose 21 beats must arrive one a cycle.

Transmit repairs
~~~~~~~~~~~~~~~~

Four tests answer the repairs of the transcoder (ca676f6), the gap after a dry frame (a2ca5ec), the
start readiness (f3f971c) and the egress rule. Each was run with this testbench on the RTL of the commit
before its repair, built in a scratch folder, and on the RTL of f3f971c, which later commits leave
unchanged. The cases of the last four rows, added at e45f40e to b8bacca, were run in the same way with
the testbench of b8bacca.

.. list-table::
   :header-rows: 1
   :widths: 22 12 33 33

   * - Test
     - Run
     - Before the repair
     - At f3f971c
   * - Transcoded block 1 of port 0's codeword 0 after reset (port map 0, ``PORT_ENABLE`` 1, no
       frames), descrambled from the all-ones state: header 00000, bits 8 to 5 0xE
     - ``latency``
     - ff55173: bits 8 to 5 read 0x1, and every one of the twelve runs fails in the receiver
     - 0xE, all runs pass
   * - Six 50GbE ports saturated with 1518-byte frames: every port above 97% of its lane's blocks
       carrying frames
     - ``resume``
     - Depends on the sender (table below)
     - 99.42% to 99.86%
   * - After a core reset, every used port of the map enabled in one ``PORT_ENABLE`` write and one
       1518-byte frame sent to one port, the first beat on its first credit and each later beat accepted
       1 or 2 cycles after the edge that counted its credit. Every 100GbE port of port maps 1 to 7, and
       50GbE ports 5, 2 and 1 under maps 0, 1 and 6 (30 cases). Each frame arrives whole with its
       terminate block
     - ``credits``
     - a2ca5ec: the three 100GbE ports that are alone in their map (port 0 under map 1, 2 under map 2,
       4 under map 4) start in slot 4 of codeword 0 and end after 240 to 520 bytes with an error
       block, at both lags. The other 24 cases arrive whole
     - All 30 whole, started between slot 10 of codeword 0 and slot 1 of codeword 2
   * - As above, with each later beat accepted exactly 64 cycles, and then 63, after the edge that
       counted its credit. 100GbE port 0 and 50GbE port 2 under map 1, 100GbE port 4 and 50GbE port 1
       under map 6 (8 cases)
     - ``credits``
     - a2ca5ec: all eight end after their first beat (40 bytes) with an error block
     - All 8 whole, with 37 beats of each at the lag
   * - 1518-byte frames on one port while the others are quiet, each started on the credits at hand,
       and every later beat of a waited frame accepted exactly 64 cycles, and then 63, after the edge
       that counted its credit. 50GbE port 3 under map 0 (four frames at each lag) and 100GbE port 0
       under map 1 (five). Every frame arrives whole
     - ``resume``
     - a2ca5ec: one of the five 100GbE frames at 64 cycles ends after 160 bytes with an error block.
       The 50GbE frames arrive whole
     - All whole, with 102 and 99 beats at the lag on port 3 and 88 and 66 on port 0
   * - A frame of 100 to 280 bytes whose last beat comes 10 to 60 cycles late and a frame of 60 to 260
       bytes right behind it, until the error block has fallen at position 2 and at position 3 of slot
       15, and once each before a codeword with and without a marker group, with the next frame in
       that codeword's first slot that takes blocks: at least two idle blocks between. 50GbE port 0 and
       100GbE port 2 at marker spacing 2, 50GbE port 1 and 100GbE port 4 at spacing 3
     - ``errors``
     - ca676f6: one idle block after position 2 on every port, and none after position 3 on ports 0
       and 2, each time before a marker group. Ports 1 and 4 met position 3 only before codewords
       without markers, where the gap held
     - Two idle blocks or more on every port, in 5, 15, 11 and 23 trials

The failing lines before each repair were:

::

   ff55173, latency:
   CHECK FAILED at cycle 83: transcoded block 1 of codeword 0 has header 00000 and bits 8 to 5 1, expected 00000 and e
   ff55173, workload (every run fails alike, on the first port to send):
   MISMATCH port 4 codeword 0: terminate block outside a frame
   a2ca5ec, credits (the first of the six cut frames at lags 1 and 2, and of the eight at 64 and 63):
   CHECK FAILED at cycle 107: port 0 frame 1653 (1518 bytes,    good) received as 400 bytes with an error block
   CHECK FAILED at cycle 80: port 0 frame 1683 (1518 bytes,    good) received as 40 bytes with an error block
   a2ca5ec, resume:
   CHECK FAILED at cycle 9364: port 0 frame 329 (1518 bytes,    good) received as 160 bytes with an error block
   CHECK FAILED at cycle 10067: port 0: 4 of 5 frames whole with waited beats 64 cycles after their credits
   ca676f6, errors (the first failure on each port):
   MISMATCH port 0 codeword 10: gap of 0 idle characters before a start block
   CHECK FAILED at cycle 4722: frame on port 0 dry at position 3 of slot 15: 0 idle blocks before the next start block, expected 2 or more
   MISMATCH port 2 codeword 14: gap of 8 idle characters before a start block
   CHECK FAILED at cycle 8211: frame on port 2 dry at position 2 of slot 15: 1 idle blocks before the next start block, expected 2 or more
   MISMATCH port 1 codeword 12: gap of 8 idle characters before a start block
   CHECK FAILED at cycle 10517: frame on port 1 dry at position 2 of slot 15: 1 idle blocks before the next start block, expected 2 or more
   MISMATCH port 4 codeword 15: gap of 8 idle characters before a start block
   CHECK FAILED at cycle 15445: frame on port 4 dry at position 2 of slot 15: 1 idle blocks before the next start block, expected 2 or more

The trials' own check, that each target was reached, fails on a scratch copy whose dry frames never
hold their last beat, and the first-credit cases' check that the frame waited fails on a scratch copy
of the paced sender that never marks its frame as waited:

::

   CHECK FAILED at cycle 12681: dry frames on port 0 reached position 2 of slot 15 0 times and position 3 0 times, 0 times before a marker group and 0 times before a codeword without one, each needed once
   CHECK FAILED at cycle 311: map 001: the long frame to port 0 never waited for a credit

The saturated lines count, over 3000 cycles after a ramp of 600, the blocks of each port that carry
frames: start, data and terminate blocks and the least gap after each frame (one idle block after a
1518-byte frame, whose terminate block holds two bytes). Idle blocks beyond the least gap are the
shortfall. The window holds about 2,084 blocks and 10 or 11 frames a port. An earlier build over 6000
cycles gave 99.59% to 99.83%, so the shorter window was kept. The test measures the sender as much as
the design:

.. list-table:: Saturated lines, share of each lane's blocks that carry frames
   :header-rows: 1

   * - Sender
     - RTL
     - Ports 0 to 5
     - Verdict
   * - Ports interleave only between frames (release 1.4.1's sender)
     - f3f971c
     - 37.04% to 37.24%
     - Fails
   * - Waited frames give the bus to others (this testbench)
     - a2ca5ec
     - 99.42% to 99.86%
     - Passes
   * - Waited frames give the bus to others (this testbench)
     - f3f971c
     - 99.42% to 99.86%
     - Passes

The new sender starts every frame with the port's whole allowance at hand, which always meets the start
readiness, so the saturated lines give the same figures with and without it. The start readiness is
held by the first-credit cases of ``credits`` and by the 100GbE frames at 64 cycles in ``resume``.
On a2ca5ec, 14 of the 38 first-credit cases fail (table above). The 100GbE ports that share their
map with another 100GbE port see one credit in three or four cycles after the enable, and they
arrive whole on a2ca5ec at lags 1 and 2, as do the 50GbE ports.

The dry-frame trials place each offer from the trials before it. The error block falls 5k + 1 blocks
after the start block, where k is the number of beats before the late one, and a 50GbE lane moves by
one block in 1.44 cycles (a 100GbE pair in 0.72). Each trial therefore aims at block 78 or 79 of a
codeword (position 2 or 3 of slot 15) from the shift that the last dry trial showed. The hold is 6
cycles a beat before the late one at 50GbE and 3 at 100GbE, plus a lead, which grows by 3 cycles after
a frame that did not run dry and shrinks by one after a gap of more than three idle blocks, so that
the next frame is at hand when the gap ends. Until a port has met both kinds, the aim skips codewords
whose successor is of the kind already met, with markers counted from codeword 0 at the written
spacing. At most 60 trials are made on each port. Since the waited-frame start readiness the dry frame
has 481 to 600 bytes (13 to 15 beats), so that its late beat comes well after its start, and the hold
is capped 60 cycles above the hold per beat times the beats before the late one (Late beats and the
waited-frame start readiness). The specification makes the gap after a dry frame
exact only as a least gap: a next frame that is still arriving starts at position 2 of slot 0, so the
trials require two idle blocks or more.

The known answer takes lane 0's first nine words from the line-side process, as the receivers take
them. Sign-off's mutant build, which simulates the RTL as synthesis reads it, schedules the bench
against the design differently (``first_symbol_cycles`` is 13 there and 14 in ``make bench``). A first
version that sampled lane 0 in a task after the clock edge read header 11110 and nibble 0x2 in that
build, and a dry trial there met a next frame still arriving, with three idle blocks before it. Both
were seen in the first sign-off run of this testbench, and both were mended before the run below.

.. list-table:: Run lengths and CPU time in make bench at ca95b9e, C++ at -O0, on a machine shared with layout runs
   :header-rows: 1

   * - Run
     - Cycles
     - CPU seconds
   * - ``workload``
     - 2,256
     - 0.9
   * - ``latency``
     - 82,103
     - 27.2
   * - ``core_reset``
     - 4,337
     - 1.9
   * - ``reg_reset``
     - 2,292
     - 1.1
   * - ``credits``
     - 7,562
     - 2.7
   * - ``errors``
     - 4,481
     - 1.8
   * - ``markers``
     - 3,576
     - 1.6
   * - ``stagger``
     - 4,806
     - 2.1
   * - ``resume``
     - 9,076
     - 3.8
   * - ``registers``
     - 71,779
     - 17.1
   * - ``distances``
     - 183,625
     - 74.4
   * - ``same_cycle``
     - 211,423
     - 80.2

For this record ``make bench``, ``make unit``, ``make restart-bench`` (all sixteen runs pass) and
``make trace-compare`` were run at ca95b9e, with the function sign-off below. The four-state
simulator's runs of the testbench were not run. Release 1.5's whole sign-off runs then ran the bench
on the RTL and on the netlists (``runs/2026-12-23-release-1.5-signoff.rst``). The full-size base's run,
with the testbench of eff4ca5, passed bench (16 of 16 items) and gatesim (24 of 24). The compact base's
run, with the testbench of 9f6bc4f, passed bench, coverage, mutants and gatesim before it was killed
for want of memory. The compact restart revision's run passed bench, coverage, mutants and gatesim and was stopped in its
planted faults.

The saturated lines add about 2 s of CPU to ``resume`` at -O0, and the other three tests add under a
second each to their runs. In sign-off's build ``resume`` takes 0.55 s, ``credits`` 0.33 s, ``errors``
0.27 s and ``latency`` 3.2 s.

The cases added at e45f40e to b8bacca lengthen three runs. Both columns below come from ``make bench``
on the same shared machine, at 63ca758 and at 4d40184. All twelve runs took 135.8 s and 135.1 s of
CPU, since the two largest runs move by a few seconds from one run to the next. The three runs grew by
7.0 s together, about 5% of the whole. In sign-off's build at 4d40184 ``credits`` takes 0.48 s,
``errors`` 0.23 s and ``resume`` 0.27 s, and the twelve runs 11.9 s against the bar of 40 s.

.. list-table:: Runs lengthened by the new cases, make bench, C++ at -O0
   :header-rows: 1

   * - Run
     - Cycles at 63ca758
     - CPU seconds
     - Cycles at 4d40184
     - CPU seconds
   * - ``credits``
     - 7,562
     - 1.9
     - 21,040
     - 6.2
   * - ``errors``
     - 4,481
     - 1.1
     - 15,004
     - 2.9
   * - ``resume``
     - 9,076
     - 2.3
     - 13,035
     - 3.1

At 4d40184 ``make bench`` (12 of 12 runs pass), ``make unit``, ``make restart-bench`` (16 of 16) and
``signoff run signoff/oberalp_tx.toml --only lock,design,bench`` (lock, design and bench pass, bench 16
of 16 items) were run. The new cases found no fault in the RTL of f3f971c, so no run was set apart.
``make trace-compare`` and the four-state simulator's runs were not run for this change. Coverage and
mutants ran on it in the compact base's whole sign-off run at f0700fc (Mutants).

Waited second frame
~~~~~~~~~~~~~~~~~~~

Once a frame has waited for a credit, each of its later beats may be accepted as late as 64 cycles
after the edge at which the block counted the credit that the beat spends, and a frame whose sender
keeps that rule must reach the line whole (interface, Egress bus and Credits). ``credits`` ends with
pairs of frames on one port, each pair after a core reset, port map 010 (100GbE port 2 on lanes 2 and
3, 50GbE ports 0, 1, 4 and 5), marker spacing 4096 and ``PORT_ENABLE`` 0x37 in one write. The
allowances then come back one credit a cycle over the five ports in turn, so port 2 sees a credit about
every fifth cycle until the 50GbE allowances are back. Frame A goes back to back once the sender holds
a credit for each of its beats. Frame B follows it at once on the credits left and waits when they run
out, and each of its later beats is accepted exactly 64 cycles after the edge that counted the credit
it spends, oldest first: the sender's ``waited_lag`` at 64. Nothing else is sent. Both frames must
arrive whole with their terminate blocks and as the reference model expects them, A must not wait, B
must wait after its first beat, and every beat of B after it waited must come at the lag. A line per
pair gives the cycles from the core reset, the beat at which B waited, the beats at the lag and what
each frame became on the line.

The first pair is fixed: 540 bytes (14 beats) and 505 bytes (13 beats) on port 2. Port 2's first
credit is counted at cycle 76, A goes from cycle 144 to 157, B's beats 0 to 2 follow at once, and B
waits at beat 3. Random pairs follow until B has waited in eight on port 2 (A of 300 to 1200 bytes, B
of 200 to 1200) and in two on each of 50GbE ports 0 and 1 (A of 300 to 840 bytes, within their 21
credits), with at most 60 pairs a port. An A of 18 beats or more starts only after the 50GbE
allowances are back, when port 2's credits come at nearly every cycle, and B then does not wait. Such
pairs must arrive whole as well but are not counted among the eight.

.. list-table:: Waited second frame, ``credits``
   :header-rows: 1
   :widths: 30 70

   * - RTL
     - Pairs
   * - e810bce, before the waited-frame start readiness
     - The fixed pair and all eight pairs on port 2 in which B waited fail: B ends after 120 to 400
       bytes with an error block. The 31 pairs on port 2 in which B did not wait and the four pairs on
       ports 0 and 1 (B waited in each) arrive whole: 35 of 44 pairs whole
   * - c47dc53, the waited-frame start readiness (a ring of 104 blocks at 100GbE)
     - 37 of 37 pairs whole (the draws differ, see Gaps)
   * - e38cef5, the same with 100 blocks at 100GbE
     - 44 of 44 pairs whole, the same draws as at e810bce

The failing lines at e810bce for the fixed pair were:

::

   CHECK FAILED at cycle 232: port 2 frame 1692 (505 bytes,    good) received as 120 bytes with an error block
   CHECK FAILED at cycle 250: port 2: A of 540 bytes received as 544 bytes with its terminate block, B of 505 bytes (waited at beat 3) received as 120 bytes with an error block

With the pairs, ``credits`` runs 38,107 cycles at e38cef5 instead of 21,346, and takes 14.9 s of CPU
alone at -O0 instead of 7.7 s (12.3 s in ``make bench``, four runs at a time). At e38cef5 with this
case, ``make bench`` passes 11 of the 12 runs. ``errors`` fails, as it does at c47dc53 and at e38cef5
with the testbench before this case (Late beats and the waited-frame start readiness). ``make
restart-src`` applies both patches, and ``make restart-bench`` reports 16 of 16, though ``errors``
failed there as well, unseen by the restart bench's verdict (same section). ``make unit``, ``make
trace-compare`` and the four-state simulator's runs were not run for this change.

Late beats and the waited-frame start readiness
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Since c47dc53 a frame still arriving that has already waited, with a cycle after its first beat that
brought none of its beats, starts only when its ring holds 56 blocks at 50GbE or 100 at 100GbE, or
when it is whole. A frame whose sender holds a beat back before the frame has started on the line
therefore waits and is sent whole, where before it ran short. The interface (Egress bus) says only
that such a frame may run short, so both outcomes are allowed. ``errors`` expected the short one and
failed at e38cef5:

::

   CHECK FAILED at cycle 2216: port 0 frame 154 (400 bytes, errored) received as 404 bytes
   CHECK FAILED at cycle 33455: dry frames on port 1 reached position 2 of slot 15 0 times and position 3 1 times, 0 times before a marker group and 1 times before a codeword without one, each needed once

The 400-byte case on 100GbE port 0, beat 3 held 300 cycles, is kept. Its frame waits after three
beats, and its 50 ring blocks are fewer than 100, so it must now arrive whole. A new case holds the
dry outcome. Once the sender holds all 42 credits of port 0, a 1000-byte frame is offered with beat 15
held 300 cycles and a 200-byte frame behind it. The frame must have its start block on the lanes
before the beat comes, it must end with an error block, and the next frame must follow after two idle
blocks or more. The dry-frame trials now hold the last of 13 to 15 beats instead of 3 to 7. The run
prints:

::

   late beat after the start on port 0: start block in cycle 2250, beat 15 due in cycle 2553, 600 of 1004 bytes and an error block, next frame after 383 idle blocks

.. list-table:: ``errors`` before and after
   :header-rows: 1
   :widths: 22 26 22 30

   * - RTL and testbench
     - Beat 3 held before the start
     - Beat 15 held after the start
     - Dry-frame trials (ports 0, 2, 1 and 4)
   * - e810bce, before the readiness, testbench of a33dccb
     - Fails, 120 bytes with an error block
     - Error block after 600 bytes
     - All targets met in 6, 10, 16 and 13 trials
   * - e38cef5, testbench of e5ad503
     - Fails, 404 bytes whole
     - Not in the run
     - Port 1 meets position 3 once and position 2 never in 60 trials
   * - e38cef5, testbench of a33dccb
     - Whole, as required
     - Error block after 600 bytes
     - All targets met in 16, 7, 15 and 18 trials, least gap two idle blocks

On a scratch copy of the testbench whose new case holds beat 1 instead of beat 15, the frame waits
and the case fails twice:

::

   CHECK FAILED at cycle 2676: port 0 frame 171 (1000 bytes, errored) received as 1004 bytes
   CHECK FAILED at cycle 2694: frame on port 0 with beat 1 held started in cycle 2579, after the beat came in cycle 2539

``errors`` now runs 18,134 cycles instead of 36,400 and takes 3.4 s of CPU in ``make bench`` instead
of 8.7 s, since the trials meet their targets sooner.

The restart revision's bench patch had a verdict fault. The simulator's ``$finish`` in the report of a
run that is not chained let the run selection go on, and it printed ``runs NAME: 0 errors in all`` and
``BENCH PASS`` after the run's own ``BENCH FAIL``, because only chained runs added to that total. The
report now adds every run to the total. With the mended patch on the testbench of e5ad503, ``make
restart-bench`` failed ``errors``, which had passed there before, and its log ended:

::

   run errors: 36400 cycles, 33 register accesses, 0 receiver errors, 2 other failures
   BENCH FAIL
   runs errors: 2 errors in all
   BENCH FAIL

Before the mend, ``errors`` was the only one of the sixteen logs with a ``BENCH FAIL`` line, so no other
run had been failing unseen.

.. list-table:: Runs at 17cc215, CPU seconds at -O0, four runs at a time
   :header-rows: 1
   :widths: 28 18 18

   * - Run
     - ``make bench``
     - ``make restart-bench``
   * - ``workload``
     - Pass, 0.6
     - Pass, 0.6
   * - ``latency``
     - Pass, 15.7
     - Pass, 17.5
   * - ``core_reset``
     - Pass, 1.0
     - Pass, 1.6
   * - ``reg_reset``
     - Pass, 0.6
     - Pass, 0.8
   * - ``credits``
     - Pass, 10.2
     - Pass, 11.8
   * - ``errors``
     - Pass, 3.4
     - Pass, 4.5
   * - ``markers``
     - Pass, 0.9
     - Pass, 1.3
   * - ``stagger``
     - Pass, 1.1
     - Pass, 1.3
   * - ``resume``
     - Pass, 3.0
     - Pass, 3.4
   * - ``registers``
     - Pass, 11.8
     - Pass, 14.3
   * - ``distances``
     - Pass, 49.7
     - Pass, 56.1
   * - ``same_cycle``
     - Pass, 52.1
     - Pass, 59.7
   * - ``restart``
     -
     - Pass, 31.9
   * - ``restart_requests``
     -
     - Pass, 7.6
   * - ``restart_grants``
     -
     - Pass, 7.8
   * - ``restart_reset_route``
     -
     - Pass, 15.0

At 17cc215 ``make unit`` failed in the ingress-side bench (``tests/unit/front_tb.sv``), which passes on
the RTL of e810bce, and the back-end, reference self-test and calendar benches passed (Waited-frame
start in the ingress-side bench). ``make trace-compare`` and
the four-state simulator's runs were not run for this change.

Same-cycle cases
~~~~~~~~~~~~~~~~

The interface document gives the outcome when a register write meets an event in one core cycle
(Requests that meet). The testbench can't see that cycle, so ``same_cycle`` places the write on it and
shows from the ports that it did. A rising edge of ``reg_clk`` is first aligned to 0.3 of a core cycle
after a ``clk`` edge, and the low phase before the request is then held for whole core cycles, one more
for each step. The access is made in the cycle after the third ``clk`` edge that follows the ``reg_clk``
edge that takes the request, as in the specification's table of the register request. Every trial
starts from a reset of both domains with the same stimulus, so a read and a write with the same step
are made in the same cycle, and the run checks that a request stepped by n cycles is made n cycles
later.

A counter is first read at consecutive steps. Two neighbouring reads differ by one exactly when the
counter counted in the access cycle of the first, since the read returns the count before that cycle.
A clear at the same step must then leave the events after that cycle only, which is one fewer than if
the count won. For ``DROPPED_BEATS`` the events are beats to disabled port 0 in every cycle but two, and
the ten clears fall on eight counting cycles and on the two of the gap. For ``ERRORED_FRAMES`` the
events are the ends of 60-byte frames marked ``egress_error`` on all six ports, and at least one of the
eight clears must meet a count (three do).

A disable of port 0 is written at six consecutive cycles while the 21 beats of an 840-byte frame arrive,
one a cycle. ``port_enable`` is loaded at the edge that ends the access cycle, so the interface gives
the beat accepted in the access cycle as sent and the one in the next cycle as dropped. Exactly the
beats accepted from that next cycle on must be dropped and counted.

Neither sticky bit of ``STATUS`` can meet its event in a clear. A refused map write is itself a
register access, and the register port makes one access at a time. The lanes never underrun, which the
distributor asserts. ``register_file_checks`` holds both facts, and the run clears both bits four
times while the group runs, each time after a refused map write.

Last, ``ERRORED_FRAMES`` is taken to saturation with 60-byte frames marked ``egress_error`` on all six
ports, about one every 2.9 cycles. While frames flow, each read must lie between the errored frames seen
on the lanes and those offered. With traffic at rest it must equal the frames seen, just above 60,000,
at 65,534 and at 65,535, and it stays at 0xFFFF over twelve more. A write then clears it, and it counts
three more from zero. ``DROPPED_BEATS`` reaches saturation in ``registers``, after 65,540 beats to a
disabled port.

.. list-table:: Same-cycle run
   :header-rows: 1

   * - Part
     - Content
     - Core cycles
   * - Trials
     - 21 for ``DROPPED_BEATS``, 17 for ``ERRORED_FRAMES``, 6 disables, one for the sticky bits
     - 21,959
   * - Saturation
     - 65,550 errored frames
     - 189,172
   * - Whole run
     -
     - 211,423, about 10 s of CPU in the simulator that sign-off uses

Unit benches
------------

``make unit`` runs four benches of the units' own authors: the encoder at 32 and 34 symbols against a
serial encoder with all four state sources, the ingress side decoding every port's blocks back into
frames (including grants of one port one cycle apart; ``make unit`` runs seed 1, and
``tests/unit/run_front.sh 1 30`` runs 30 seeds), the calendar, transcoder and
register port under every port map with staggered enables, and the reference model's self-test,
which must fail on a flipped bit, a missing marker, a bad FCS and a short gap. The ingress-side bench
places the waited-frame readiness (``waited_ready``) between ingress and the frame stage, as the top
level does. The back units' bench transcodes by the same rule as the reference model. Its earlier
model, which dropped bits 3 to 0 of the first control type, fails on the repaired transcoder at data
bit 262 of slot 0, and the reference model's known answers fail on that rule with type nibbles 1, 7
and 8. ``make unit`` builds under ``BUILD_DIR`` when it is set.

A fifth bench (``tests/unit/calendar_tb.sv``) drives the slot calendar alone, over all eight port maps,
with ``PORT_ENABLE`` writes at seeded random moments 30 to 200 cycles apart and the marker spacing
varied, and asserts the bounds after a change of ``port_enable`` that the restart revision's analysis
rests on (Restarts near state changes, below). ``group_idle`` and the masking of a 100GbE pair's odd
port are the bench's copies of the register file's logic. ``make unit`` runs it on the base's calendar
over seeds 1 to 5, ``make restart-unit`` on the restart revision's patched calendar with no restart,
and CI runs both, about 35 s each. Each bound, tightened by one, fails its run
(``-GSTOP_BOUND=13`` and the like), as do scratch copies of the patched calendar whose drain stops one
cycle late, whose start ticks come every six words, or whose 100GbE slots are split unevenly.

Waited-frame start in the ingress-side bench
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ingress-side bench (``tests/unit/front_tb.sv``) passes at e810bce and failed four checks at main
85e3783 with seed 1. Each case was traced in a scratch copy of the bench that printed the sender's
beats, ``open_late``, ``start_ready``, the ring level and the grants of the port.

Three frames on an empty ring did not start with their first beat (port 5 slot 9, port 3 slot 10 and
port 4 slot 15, cycles 5931, 6287 and 8608). Each came back to back with no missed cycle, on a port
with all 21 credits held, so its ring and credits held 105 blocks. Each port's frame before it had
waited for a credit in mid-frame (30, 31 and 27 beats). Ingress clears its ``late`` flag only when the
next frame opens, so ``open_late`` stays high between frames, and ``start_ready`` at the grant that
found the new first beat alone required 56 ring blocks where the ring held none. By the specification
(Frame stage) a frame that has not waited needs four fifths of the allowance only, and may start on its
first beat, so the RTL missed the start rule here. A scratch copy of ingress that ignores ``open_late``
outside an open frame passed seeds 1 to 5, which confirmed the cause. Since ed279f2 the ring bound
counts only while ingress holds the frame open, and the check passes. At c47dc53, e38cef5 and ed279f2
the waited-frame term was part of ingress's ``start_ready``, and since da5c6db and 45be062 it sits with
the same condition in the module ``waited_ready`` at the top level, because synthesis of the ingress
unit grew by about 1,700 cells with any change to its readiness register.

Port 3's frame 912 is the directed dry frame, 1000 bytes with beat 2 held 40 cycles. The first grant
after its first beat came 14 cycles later, when the frame had already waited after two beats of ten
blocks. It therefore waited for 56 ring blocks and arrived whole, as the specification now requires,
where the bench expected the old outcome. Its dry frame now holds its beat 160 cycles from its start block on the
line, longer than the port takes to empty a full ring of 105 blocks, and must still end with an error
block. The bench fails if the beat was not held that long after the start. The late frame of the
errors run is held from its start as well. A new case holds beat 2 for 40 cycles with the port's grants
stopped, resumes them ten cycles into the gap and requires the frame whole, since it has waited before
its start with two beats in. The first-beat check is unchanged, because a frame whose first beat is
alone at the grant has not yet had a cycle in which to wait.

Each changed check was seen to fail. A scratch copy of the RTL whose ``start_ready`` ignores the
waited-frame ring bound starts the held frame on its credits, and a scratch copy of the bench whose dry
frame holds beat 2 before its start gets the whole frame:

::

   FAIL cycle 136477: port 3: frame 916 ended with an error block
   FAIL cycle 135358: port 3: frame 912 should have ended with an error block
   FAIL cycle 135456: port 3: frame 912 was not held 160 cycles after its start block

.. list-table:: Ingress-side bench on main 85e3783
   :header-rows: 1
   :widths: 30 30 40

   * - RTL
     - Bench
     - Result
   * - 85e3783
     - Before the change
     - Seed 1 fails four checks, the three first-beat starts and frame 912 whole
   * - 85e3783
     - After the change
     - Seeds 1 to 5 fail only the first-beat check, 3, 1, 2, 0 and 1 times. Seed 4 passes. The dry
       frame ends with an error block in every seed, and the frame held before its start arrives whole
   * - Scratch, ``start_ready`` without the ring bound
     - After the change
     - Seed 1 fails once, the held frame ends with an error block. No first-beat failure
   * - Scratch, ``open_late`` ignored outside an open frame
     - After the change
     - Seeds 1 to 5 pass
   * - ed279f2, the ring bound only while a frame is open
     - After the change
     - Seeds 1 to 5 pass

At 85e3783 ``make unit`` stopped at the ingress-side bench with the three first-beat failures of seed
1. At ed279f2 with this bench, ``make unit`` passes, and so do ``make bench`` (12 of 12 runs) and
``make restart-bench`` (Runs at ed279f2, below).

.. list-table:: Runs at ed279f2, CPU seconds at -O0, four runs at a time
   :header-rows: 1
   :widths: 28 18 18

   * - Run
     - ``make bench``
     - ``make restart-bench``
   * - ``workload``
     - Pass, 0.6
     - Pass, 0.8
   * - ``latency``
     - Pass, 17.9
     - Pass, 17.7
   * - ``core_reset``
     - Pass, 1.0
     - Pass, 1.5
   * - ``reg_reset``
     - Pass, 0.6
     - Pass, 0.8
   * - ``credits``
     - Pass, 12.0
     - Pass, 11.6
   * - ``errors``
     - Pass, 4.7
     - Pass, 5.2
   * - ``markers``
     - Pass, 1.0
     - Pass, 1.1
   * - ``stagger``
     - Pass, 1.2
     - Pass, 1.4
   * - ``resume``
     - Pass, 3.4
     - Pass, 3.3
   * - ``registers``
     - Pass, 14.2
     - Pass, 13.4
   * - ``distances``
     - Pass, 52.5
     - Pass, 51.7
   * - ``same_cycle``
     - Pass, 55.6
     - Pass, 59.0
   * - ``restart``
     -
     - Pass, 28.3
   * - ``restart_requests``
     -
     - Pass, 8.7
   * - ``restart_grants``
     -
     - Pass, 7.7
   * - ``restart_reset_route``
     -
     - Pass, 15.3

Ingress-side bench with the top-level readiness
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ingress-side bench instantiates ingress, the staging buffer and the frame stage without the top
level, so once the waited-frame term had moved into ``waited_ready`` the bench no longer saw it. At
cf89c20 every seed failed the case with beat 2 held 40 cycles before the frame's start, which the
specification (Frame stage) requires whole:

::

   FAIL cycle 135122: port 3: frame 916 ended with an error block

Since 7155204 the bench places ``waited_ready`` between ingress's ``start_ready`` and the frame
stage's, connected as in the top level, and ``tests/unit/run_front.sh`` builds it. The bench's checks
are unchanged. The frame held before its start now waits for its ring and arrives whole:

::

   late beat before the start on port 3: gap from cycle 136442, start block in cycle 136498
   front_tb PASS

.. list-table:: Ingress-side bench, seeds 1 to 5, on the RTL of cf89c20
   :header-rows: 1
   :widths: 30 50 20

   * - Bench
     - Result
     - Wall seconds
   * - Before, without ``waited_ready``
     - All five seeds fail once, frame 916 ends with an error block (cycles 134476 to 136477)
     - 18
   * - 7155204, with ``waited_ready``
     - All five seeds pass
     - 19

At 7155204 ``make unit`` passes in 88 s, ``make bench`` 12 of 12 runs in 127 s and ``make
restart-bench`` 16 of 16 runs in 239 s, wall time with the build. No run's log holds a failed check
or assertion. ``make trace-compare`` and the four-state simulator's runs were not run for this change.

.. list-table:: Runs at 7155204, CPU seconds at -O0, four runs at a time
   :header-rows: 1
   :widths: 28 18 18

   * - Run
     - ``make bench``
     - ``make restart-bench``
   * - ``workload``
     - Pass, 0.6
     - Pass, 0.6
   * - ``latency``
     - Pass, 18.2
     - Pass, 15.8
   * - ``core_reset``
     - Pass, 1.3
     - Pass, 1.1
   * - ``reg_reset``
     - Pass, 0.6
     - Pass, 0.6
   * - ``credits``
     - Pass, 12.5
     - Pass, 10.6
   * - ``errors``
     - Pass, 5.5
     - Pass, 5.5
   * - ``markers``
     - Pass, 1.3
     - Pass, 0.9
   * - ``stagger``
     - Pass, 1.5
     - Pass, 1.2
   * - ``resume``
     - Pass, 3.2
     - Pass, 3.3
   * - ``registers``
     - Pass, 12.1
     - Pass, 12.0
   * - ``distances``
     - Pass, 48.8
     - Pass, 51.1
   * - ``same_cycle``
     - Pass, 50.7
     - Pass, 57.5
   * - ``restart``
     -
     - Pass, 27.3
   * - ``restart_requests``
     -
     - Pass, 7.5
   * - ``restart_grants``
     -
     - Pass, 7.2
   * - ``restart_reset_route``
     -
     - Pass, 15.0

Lane traces
-----------

``make trace-compare`` runs the sustained workload on the RTL of the reference release recorded in
``tests/trace/first_verified_release`` (release 1.5, f3f971c, the first with the transmit repairs) and on
the working tree, under the same testbench, and compares every lane word cycle by cycle. The first
verified release's transcoder fails the workload under the repaired model, so it can no longer serve.
At ca95b9e, and again at 45be062 with the waited-frame readiness (both revisions), the traces of the
workload run are equal over 2,180 cycles of lane words. It was seen to fail on a copy
whose calendar window had been widened, which still passes the testbench but moves the lane words.

Netlist checks
--------------

Two checks run on the final netlist with the kit's cell models, since sign-off makes neither.
``make scan-check`` traces every scan chain in the netlist from ``scan_in`` to ``scan_out`` (length and
inversion parity, and no flop left off a chain), then holds ``scan_mode`` and ``scan_en`` high, clocks
both clocks at the shift period and shifts a random sequence longer than the longest chain through all
sixteen chains at once, comparing each ``scan_out`` bit with the input delayed by its chain.
``make reset-check`` starts every flop unknown, asserts both resets with both clocks running, releases
them and idles for 2,000 core cycles in functional mode. From a few cycles after release on, none of
``egress_ready``, ``egress_credit_valid``, ``egress_credit_port``, ``lane_valid`` and ``reg_ack`` may be
unknown. The data outputs (``lane_data``, ``reg_rdata``) count only beside their valid or acknowledge,
so they are reported but not judged.

Both simulations run without timing, so shift-mode hold between the two clock trees and the lockup
latch's timing are left to static timing; the latch is checked as structure only. The L and SL cells
simulate with the R models, the only ones the kit has. The reset check drives every input to a known
value and covers only the idle block after reset.

Each check was seen to fail on planted faults (``make test-scan-check`` and ``make test-reset-check``,
with cases in ``tests/cases/``): an open and two swapped chain links, scan enables tied low, and two
control registers without a reset term.

Gaps
----

- Distance 1 between two slots of one port, which selects the loops' own feedback, is rare under the
  calendar's staggered deadlines. The distances run reaches it around disables at particular moments:
  a probe in a scratch copy of the RTL counted six such grants in that run. The testbench itself can't
  see grants, so it judges those slots only by the codewords that the receiving model checks.
- The distances run's scenarios depend on cycle timing, so an unrelated change to the testbench can
  lose the distance-1 grants. The new sender lost the calendar ordering case that had caught mutant
  28 in sign-off's draw. The half-word rejoins that catch it now set each port's slot parity
  themselves, and the stuck order made lanes run short in every rejoin of port 2 under map 110 that
  was tried, not at one moment. The port 2 sweep that catches mutant 104 sets port 0's slot parity itself, but still relies on port 4
  keeping the parity it started with.
- ``make unit`` runs the ingress-side bench on seed 1 only. Seeds 1 to 5 are run with
  ``tests/unit/run_front.sh 1 5`` apart from it.
- The testbench can't see the ring, so it checks credits plus the blocks not yet seen on the lane
  with a margin; the exact check is the RTL's own assertion that the ring never overflows.
- The same-cycle run takes the access cycle from the specification's table of the register request,
  since no port shows it. Which beat meets a disable rests on our reading that the disable lands at
  the edge that ends the access cycle. If the interface means the access cycle itself, the block
  misses it, because the beat accepted in the access cycle is kept.
- Each same-cycle case is met from one stimulus only, at a few consecutive cycles. The sticky-bit
  cases rest on ``register_file_checks``, which only ``make bench`` binds.
- ``DROPPED_BEATS`` saturation is checked by one read at 0xFFFF after 65,540 beats, with no exact read
  just below it and no clear after it.
- A frame shorter than 60 bytes, which the interface forbids, stalls its port.
- The saturated lines pass on the RTL without the start readiness, since the sender starts every frame
  with the port's whole allowance. The first-credit cases of ``credits`` hold that repair at lags 1,
  2, 63 and 64 under every map with a 100GbE port. Lags 3 to 62 are not tried, and the other ports
  send nothing while the frame waits, so no case has other traffic on the bus or in the calendar then.
  At lags 1 and 2 only the three 100GbE ports that are alone in their map fail without the repair.
  The other 24 cases there would pass on a2ca5ec as well.
- The sender's policy keeps a waited frame's beats within 30 cycles of their credits. Only the lagged
  cases of ``resume`` and ``credits`` come to the 64-cycle bound, on one port at a time with the
  others quiet, since a beat delayed by another port's beat would break the rule. The margin that
  Frame stage in the specification argues for that bound is therefore not met while other ports load
  the calendar and the bus, and only 1518-byte frames are sent at the bound.
- The paced sender of ``credits`` marks its frame as waited from the second beat on, without the
  bench's own test of the credits it holds. That is right in every case, because three or more ports
  share the first credits and the frame's second credit comes at least three cycles after its first.
  A case with fewer ports enabled would need the test.
- The beat-rule check counts a credit from the edge before the one at which the sender samples
  ``egress_credit_valid``, as the interface's Credits section puts it. The check's own failures were
  shown on scratch copies of the sender, not on a copy of the RTL.
- The dry-frame trials aim each offer from the trials before it. At b8bacca they met their targets in
  5, 15, 11 and 23 trials on the four ports, with at most 60 allowed on each, so a change to start
  positions or pipeline timing can make them take longer or miss, and the run then fails. They run
  with the dry frame's last beat late, since only then can the next frame be waiting when the gap
  ends. Marker spacing 1 and ports 3 and 5 are not tried.
- Before a codeword without markers, the next frame started at position 2 of slot 0 in every hit, as
  a frame still arriving does, so the least gap held there by the start position alone. The RTL
  before the gap repair passed all those hits and failed only before marker groups. A next frame whole
  at hand when slot 0 of a codeword without markers comes is not reached.

- The specification (Frame stage) gives both readiness conditions since 85e3783, with the 56 and 100
  blocks derived from the eleven and 21 slots that a port can be granted in 66 cycles. It speaks of a
  frame that has waited for a credit, which ingress takes as a frame with a cycle after its first
  beat that brought none of its beats.
- The ingress-side bench's late frame in the errors run is held only if its start block comes before
  its last beat, and may end either way, so that run does not check the hold. Only the directed dry
  frame must end short, and only on port 3 at 50GbE.
- The beat-3 case requires the frame whole because it waited before it started. It would run short,
  and fail, if a port once started a frame within its first three beats. The new case's check of two
  idle blocks is met by a wide margin (383), since its beat is held 300 cycles, and it was not seen to
  fail. The trials hold the tight gap.
- The waited second frame is tried under port map 010 with ``PORT_ENABLE`` 0x37 only, at a lag of 64
  cycles only, with the other ports quiet. On port 2, B waited only behind an A of 15 beats or
  fewer, so the eight waited pairs there have A of 382 to 561 bytes although A is drawn from 300 to
  1200, and 31 of the 39 pairs drawn there test only that both frames arrive. The draws take random
  words that register accesses and polls also take, so they depend on the RTL's timing: c47dc53 drew
  37 pairs where e810bce and e38cef5 drew 44.

Mutants
-------

The sign-off draw at commit 4930e3a caught 29 of 30 mutants over all modules and 16 of 20 in control
logic. Better tests then caught two survivors (28 by a calendar ordering case in ``distances``, 103 by a
request whose fields change while the core is reset), so the testbench now catches 30 of 30 and 17 of
20. The whole sign-off run on the frozen RTL (c9e58b0, run at commit e126b75) drew the same result, with
line coverage at 98.6% (1,109 of 1,125) and branch coverage at 97.7% (465 of 476), and no code excluded.
Three mutants survived that run. Mutant 104 is now caught, and the other two rest on a fact of the
calendar that a checker of ``make bench`` asserts over every testbench run. The base's sign-off for release 1.1
(0a3390b), with ``same_cycle`` among its runs, drew 30 of 30 and 18 of 20 (94 and 110 surviving), with
98.6% of lines and 97.7% of branches covered, and the release 1.2 run (7bdc023) drew the same for both
revisions.

The function sign-off of this testbench (``signoff run signoff/oberalp_tx.toml --only
lock,design,bench,mutants,coverage`` at ca95b9e, on the RTL of f3f971c) passed lock, design, bench,
coverage and mutants. Lines were covered at 98.6% (1,119 of 1,135) and branches at 97.7% (467 of 478).
The draw caught 29 of 30 mutants over all modules and 19 of 20 in control logic, with two and one
mutants replaced as proved equivalent. Mutants 28 and 94 survived. Mutant 94 is the one explained in
the table below. Mutant 28 (``slot_calendar.sv``: the pair order of ports 2 and 4 stuck at 1) was
caught before by a calendar ordering case in ``distances`` that rests on cycle timing, as the gaps
above warn, and the new sender moves the beats of every waited 50GbE frame. The first sign-off run of
this testbench stopped at the mutants' base run, on the two faults of the bench that Transmit repairs
describes.

Mutant 28 is now caught by the half-word rejoins at the end of ``distances`` (commit 9f6bc4f). A 100GbE
port that stops after an odd number of its slots keeps half a word in its lane FIFOs, so when it rejoins
its slots begin half a slot away from where a fresh start puts them. Its deadlines then meet those of
the other ports at cycles that no fresh start gives, and the calendar must still grant the port that
runs dry first. Under map 110, once port 2 has rejoined in this way, ports 2 and 4 are often inside
the window together with port 4 the sooner. With the order stuck at 1, port 2 counts as the sooner of
the two, so port 4 cannot win while port 2 is in the window, and its slots come late. In a scratch bench
of the calendar alone this happened in every such rejoin tried, and never with the order intact. A
scratch copy of the RTL with the order of ports 2 and 4 forced, built as in ``make bench`` but without
assertions, fails the case run alone, first on the receivers and then at the case's own check::

   CHECK FAILED at cycle 1783: map 110, port 2 rejoined on a half word: STATUS lane underrun set

In the function sign-off at 9f6bc4f the whole run with mutant 28 fails at the same check at cycle
185936, with receiver errors from cycle 185309 on. Built as in ``make bench``, the forced copy already fails an
earlier part of the whole run (at cycle 10803); sign-off's mutant build schedules the bench against the
design differently and passes those parts. The rejoins add 5,563 cycles to the run (189,188 in ``make
bench``).

That sign-off (``--only lock,design,bench,mutants,coverage``, on the RTL of f3f971c) passed all five
checks. The draw caught 30 of 30 mutants over all modules and 19 of 20 in control logic, with two and
one replaced as proved equivalent, and only mutant 94 survived. Lines were covered at 98.6% (1,119 of
1,135) and branches at 97.7% (467 of 478). ``make bench`` and ``make restart-bench`` (all sixteen runs)
pass at 9f6bc4f.

The whole sign-off runs of release 1.5.1 drew the same for the full-size restart revision (testbench
of 63ca758) and for the compact base (testbench of f0700fc, with the cases of e45f40e to b8bacca):
30 of 30 and 19 of 20, with 94 surviving. Lines were covered at 98.6% and branches at 97.7% in both.
The whole sign-off runs of release 1.6 (testbench of cf89c20) drew the same for all four
configurations, with the same coverage; in the restart revision lines were covered at
98.6% (1,126 of 1,142) and branches at 97.7% (473 of 484).

Mutant 104 (``slot_calendar.sv``: port 2's in-window flag cleared to 1 instead of 0 while the port is
not counting) lets port 2 win in the first cycle after it is armed, before its reserve is inside the
window and with a stale pair order. That cycle is taken from a port that may already have waited one.
With 100GbE port 0 rejoined after an odd number of its slots, 100GbE port 4 is in that position at some
of port 2's start ticks, and its slot then lands after its deadline. The port 2 sweep at the end of
``distances`` meets such a start tick at 28 of its 144 moments. In sign-off's mutant draw the run
fails at the first of them::

   CHECK FAILED at cycle 101992: port 4 frame 17943 (77 bytes,    good) received as 24 bytes with an error block

The draw with this case catches 30 of 30 mutants over all modules and 18 of 20 in control logic.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Why no test catches it
   * - 94
     - ``frame_stage.sv``: bit 0 of the port stuck at 0 where a cut flag is forwarded to a grant one cycle
       later
     - The forwarded value is read only when one port is granted in two consecutive cycles. Only a
       50GbE port can have an odd number, and a 50GbE grant lifts that port out of the calendar's window
       for the next cycle, so bit 0 is always 0 when the value is read. ``frame_stage_checks`` asserts
       that the value is never taken for an odd port, and no run of ``make bench`` fires it.
   * - 110
     - ``slot_calendar.sv``: one pair-order comparison inverted
     - The wrong order bit is written only in the cycle after 50GbE port 4 wins, and would be read only if
       port 4 were back in its window one cycle later, which would already be an underrun; the next
       cycle overwrites it. ``slot_calendar_checks`` asserts for every 50GbE port that it is outside
       the window in the cycle after its grant, and no run of ``make bench`` fires it.

Both checkers watch only the runs of ``make bench``. Sign-off's testbench and its mutant runs build
without them, so the two claims are not held by sign-off itself.

Restart revision
----------------

The restart revision's testbench is the base's with the patch ``eco/restart-bench.patch``, which
``make restart-src`` applies with the RTL patch to a copy (``make restart-bench`` runs it). It adds
four runs, ``+test=restart``, ``+test=restart_requests``, ``+test=restart_grants`` and
``+test=restart_reset_route``, and brings the testbench to sixteen runs. The same testbench with the
restart revision's patch keeps the twelve base runs as they were, except that the registers run now
tells the receivers about its two ``PORT_COMMAND`` writes (see below). ``make restart-bench`` also
compiles ``tb/schedule_checks.sv`` as patched, so the base's three checkers and the revision's two are
bound into the RTL in all sixteen runs.

Sign-off takes at most twelve runs, and the base has twelve. The patched testbench therefore runs
tests named with commas one after another in one simulation, each from a reset of both domains and
with the seed it has alone, and the restart revision's ``design.json`` chains the four restart runs into
``+test=restart,restart_requests,restart_grants,restart_reset_route`` and the two reset runs into
``+test=core_reset,reg_reset``. A chained simulation passes only if every test in it passes. Every
run, chained or not, adds its failures to the total that decides the verdict printed last. The tests
after the first start from another phase of ``reg_clk`` than at time 0, and each one that places
accesses aligns ``reg_clk`` itself. ``make restart-bench`` runs the sixteen one by one.

Receiver
~~~~~~~~

The checking receiver of the reference model learns of every restart from the testbench, with the
access cycle A of the write. It then searches each slot boundary of the codeword in progress whose
first lane word arrives between A + 10 and A + 18 (the bounds of the specification, Grants around the
restart) for the marker group of a fresh codeword, before it decodes any bit behind that boundary. A
boundary with the group ends the cut codeword there. The group at a codeword boundary ends nothing, and
counts as the restart only when the codeword was not due to carry markers anyway. A restart of a
stopped port drops what the lanes held of the codeword in progress, and the next enable must start
codeword 0 at bit 0 of the lane.

While a port may be restarted, the receiver holds each frame until the codeword that holds its last
block has passed its parity check. At a cut, every held frame and the frame in flight become lost
frames, with the bytes seen so far. When the cut left part of a data transcoded block unsent, the first
data transcoded block of the fresh codeword is skipped, since its first 58 bits can come out of the
descrambler wrong (Port restart in the interface document). Blocks that follow without a start block
form a lost tail.

At time 0 the restart run also checks the receiver against the transmit model of the reference
package, which now cuts a codeword after a given number of slots. A codeword with markers and one
without are cut after each of 0 to 17 slots at both speeds (72 cases), and the receiver must find the
cut there, with every frame either delivered unchanged or lost as below.

The scoreboard matches lost frames in order against the frames sent. A lost frame must be the start of
the next frame sent. A tail must be the end of the frame whose start was lost, after exactly the blocks
that the cut and the skipped block hid, or else the end of the next frame sent with at most the hidden
blocks and its start block missing. Every other frame must arrive unchanged, so no frame can be lost or
altered outside these rules.

Access cycle
~~~~~~~~~~~~

The testbench raises ``reg_req`` for a restart at a falling edge of ``reg_clk``, so the register port
takes it at the next rising edge. The access is made in the cycle after the third rising edge of
``clk`` that follows, after the two synchronizer flops and the capture. To place a request on a given
core cycle, the low phase of ``reg_clk`` before the request is held for whole core cycles. The cut
positions confirm the cycle: a request stepped by one core cycle moves the count of slots sent before
the cut by at most one, and never back.

Cases
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - How it is made and checked
   * - Every slot position, 100GbE and 50GbE
     - Restarts of port 0 (100GbE) and port 3 (50GbE) with markers every second codeword, at delays
       that step through three codewords, until the cut has fallen after each of slots 0 to 15 of a
       marker codeword and of a plain one, and between two codewords. Later port 4 (100GbE) again
       under another map
   * - Each cycle between grants
     - The same stimulus from reset 21 times, once with ``PORT_COMMAND`` written with 0 and 20 times with
       a restart of 100GbE port 4 stepped over 20 consecutive cycles. The steps of the count of slots
       sent before each cut give the grant cycles. Grants 2, 3 and 4 cycles apart must be among them
   * - Other ports unchanged
     - In each of those runs, the lane words and ``lane_valid`` of every lane that port 4 does not own
       equal those of the run without the restart in every cycle. Frames are offered at fixed intervals
       that never wait for credits, so the beats arrive in the same cycles
   * - Stopped 100GbE port
     - Disabled, ``STATUS`` read until it stops, restarted and enabled, until it has been restarted
       after an odd and after an even number of slots
   * - Stopped 50GbE port
     - Port 3 likewise, beside running ports 2 and 4
   * - Draining port
     - A restart written right after the disable, and again once ``STATUS`` shows the port stopped. The
       first access already finds the port stopped (Restarts near state changes)
   * - Several ports in one write, two writes to one port
     - Ports 0, 2, 3, 4 and 5 at once; port 2 twice back to back
   * - Register accesses around a restart
     - Every other register read and written after a ``PORT_COMMAND`` write, while the other ports'
       receivers keep checking their streams
   * - Group going idle, port map, resets
     - Restarts written at the next access after every port is disabled (the group is idle by then),
       while it is idle and after a map change; one open
       through a core reset and one in the first cycle after it; one in the first ``reg_clk`` cycle
       after a register-port reset
   * - ``PORT_COMMAND`` read
     - Reads 0 after reset and after restarts
   * - Byte address 0x13
     - Restarts written to 0x13 must cut a codeword of port 3 and of port 0 like writes to 0x10, and
       0x13 reads 0
   * - A second restart after the fresh codeword
     - Pairs of restarts of port 0 and port 3, the second 56 to 232 cycles after the first, must cut a
       later codeword after at least 12 slot positions on each port. At least one pair of the two ports
       must insert a marker group at the boundary right after the fresh codeword, and such a pair may
       lose no frame other than the pending tail of the first cut. Which pairs reach the boundary
       moves by a cycle with the register port's synchronizer, so one port alone may miss it
   * - Register-port reset in an open write
     - The reset is stepped by 0.7 ns through 24 open ``MARKER_SPACING`` writes and 8 ``ERRORED_FRAMES``
       clears whose data has bits 5 to 0 set. The register must read back its old or its new value (both
       occur for ``MARKER_SPACING``), and no receiver may see a restart

Figures
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Restarts in the slot sweeps (port 0, port 3, port 4)
     - 81, 63 and 212, with 78, 61 and 194 cuts
   * - Fresh codeword's first word after the access
     - 10 to 17 cycles (bounds 10 and 18)
   * - Slots of port 4 sent before the access, over 20 stepped cycles
     - 184 to 190, grants 2, 3, 4 and 5 cycles apart
   * - Stopped 100GbE restarts
     - 1 after an odd and 3 after an even number of slots
   * - Frames lost to restarts
     - 828
   * - Run length and CPU time
     - 84,009 cycles, 3 to 5 s of Verilator CPU on a loaded machine with the C++ compiled at -O1, the
       build of release 1.1; the sixteen runs took about 40 s together, after some 25 minutes of
       compiling. ``make bench`` and ``make restart-bench`` now compile at -O0 (147 s): this run takes
       26.9 s, and the sixteen, four at a time, about 3 minutes with the build
   * - ``FIGURE restart_first_word_cycles``, a goal of the restart revision's sign-off
     - 17 (at most 18)

Restarts near state changes
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Some cycles can't hold a restart's access, because the register port can't place one there. A port is
granted in two consecutive cycles when a disable frees the slot that the disabled port would have
taken. A 100GbE port is then granted at a reserve of 3173 or less with its half-word phase clear, so it
is still inside the window after the grant. The calendar's unit bench (``make unit`` and ``make
restart-unit``, Unit benches above) asserts the bounds that follow, on both revisions' calendars, over
all eight port maps with enables and disables at random moments at least 30 cycles apart. The figures
are the worst of seeds 1 to 5, the same on both calendars:

.. list-table::
   :header-rows: 1
   :widths: 70 15 15

   * - Bound, counted from the first cycle with the new ``port_enable``
     - Asserted
     - Worst seen
   * - The second of two grants of one port in consecutive cycles, from the last fall of a bit
       (decision cycle; such pairs come only in port maps with two 100GbE pairs)
     - 3
     - 3
   * - A port's last running cycle, from the fall of its bit
     - 14
     - 14
   * - A port's start tick, from the rise of its bit
     - 6
     - 6
   * - The group's first idle cycle, from the last fall
     - 16
     - 16

Grants one cycle apart are rare: about 46 in a seed's 4,000 writes, and the worst case of 3 came in
one seed of five. The bench shows these bounds over the runs that it makes, not for every order of
events. After complete handshakes two register accesses are at least 30 core cycles
apart (Requests that meet a restart, in the interface document). So no restart falls between two grants
one cycle apart, nor in the cycle in which its port is armed. As long as the write that changed
``port_enable`` was not abandoned, no restart falls in the cycle in which its port stops or the group goes
idle either, and none finds a disabled port still draining.

A register-port reset breaks that distance. When ``reg_rst_n`` abandons the ``PORT_ENABLE`` write after
its access, the register port takes the next request at the third ``reg_clk`` edge after the abandoned
one (one edge in reset, then the two of the reset synchronizer), so the restart's access can come 13 core
cycles after the disable's. That reaches the stop of a disabled port and the group going idle, and the run
``restart_reset_route`` below puts restarts there.

``make restart-bench`` binds ``restart_checks`` (``tb/schedule_checks.sv``) to the block, beside the base's
two checkers, and so asserts the following over every run of the revision. The assertions that rest on
the distance between complete handshakes apply only to a restart before which the synchronized
register-port reset was low for 28 cycles. That reset stays high until after the access of an abandoned
request, so every restart that follows such a request closely is left out, and only those. Each assertion
was seen to fire on a scratch copy of the patched RTL that breaks it.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Assertion
     - Scratch copy that fires it
   * - A restart with no register-port reset in the 28 cycles before it comes at least 28 cycles after
       ``port_enable`` last changed
     - ``restart`` held for 96 cycles after its access
   * - The second of two grants of one port in consecutive cycles comes at most 4 cycles after a bit of
       ``port_enable`` fell
     - A 100GbE port's window left open after its grant
   * - No restart of a port falls between two of its grants one cycle apart
     - The same
   * - No restart falls in the cycle that arms its port, nor, with no register-port reset in the 28
       cycles before it, in the last cycle in which its port runs
     - ``restart`` held for 96 cycles after its access
   * - With no register-port reset in the 28 cycles before it, no restart falls in the first cycle of
       ``group_idle``
     - The same
   * - With no register-port reset in the 28 cycles before it, no restart finds its port running with its
       enable cleared
     - The same

The run ``+test=restart_grants`` makes the restarts that come nearest to those cycles. 100GbE ports 0 and
4 and 50GbE ports 2 and 3 send short frames at a marker spacing of 3. The bench writes ``PORT_ENABLE``
through a placed request as it does a restart, so it knows the access cycle of both. The stop, arming
and idle cases make their two accesses in both orders, four times, with the second access delayed by 0
to 3 core cycles. A port is drained before it is disabled, so that no frame is dropped.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Case
     - How it is made and checked
   * - Grants one cycle apart
     - Port 0 is disabled at 18 moments four cycles apart and port 4 is restarted at the next access. The
       disable at the 17th moment gives port 4 two grants, 1 and 2 cycles after its access. A probe in a
       scratch copy of the RTL found them, since the bench can't see grants. The receivers check every
       cut and fresh codeword
   * - Port stopping
     - Port 0 is disabled and restarted at the next access, which must come after the stop, the cycle
       before its last lane word. The next enable must start codeword 0 at bit 0. Then the running port
       is restarted and disabled at the next access
   * - Port armed
     - Port 3 is enabled and restarted at the next access. Its arming tick, the tenth tick before its
       first lane word, must come within eight cycles after the enable's access and before the restart,
       which then cuts a codeword of a running port. Then the stopped port is restarted and enabled at
       the next access, with the same bound on arming
   * - Group going idle
     - Every port is disabled and restarted at the next access, which must come after the last lane word,
       and then restarted and disabled at the next access. Both times ``STATUS`` must show the group idle
       and every port must start again at codeword 0

The run's checks fail on a scratch copy whose calendar sees ``port_enable`` 64 cycles late:

::

   CHECK FAILED at cycle 11640: restart of port 0 at 11601, not after its stop at 11626
   CHECK FAILED at cycle 15675: port 3 armed at 15640, not within eight cycles of its enable at 15570
   CHECK FAILED at cycle 15675: restart of port 3 at 15619, not after its arming at 15640
   CHECK FAILED at cycle 25329: restart at 25291 before the last lane word at 25317

The bench waits four ``reg_clk`` cycles before each placed request, as the restart run does, so its
restarts come about 20 cycles later than the register port would allow. The figures below are those
distances.

.. list-table:: Figures of the restart_grants run
   :header-rows: 1

   * - Figure
     - Value
   * - Restart of port 4 after the access that disabled port 0
     - 49 to 50 cycles
   * - Restart of port 0 after its stop, and its stop after a restart
     - 39 to 42 and 58 to 62 cycles
   * - Restart of port 3 after its arming, and its arming after a restart
     - 46 to 50 and 52 to 57 cycles
   * - Restart after the last lane word of the group, and that word after a restart
     - 37 to 40 and 65 to 66 cycles
   * - Frames lost to restarts
     - 44
   * - Run length and CPU time
     - 24,873 cycles, 1.1 to 1.5 s of Verilator CPU

Requests run
~~~~~~~~~~~~

The requests run (``+test=restart_requests``) takes the cases where a restart meets an enable, a
register-port reset or a running pair. It runs 100GbE port 0 beside 50GbE ports 2 to 5 at the reset
marker spacing, so that every restart of a running port shows on its lanes as a cut or as an inserted
marker group, and it ends with replays from reset like the restart run's.

Where a restart may or may not be made, the testbench tells the receiver of it at the access cycle it
would have, and the receiver treats it as it treats a marker group at a codeword boundary that was due
anyway. A window without a fresh codeword is then not a failure. A restart that does show must still
fall in its window, and one that the testbench did not announce fails the decode.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - How it is made and checked
   * - Restart after an enable
     - Port 0 is drained, disabled, read until ``STATUS`` shows it stopped, and enabled again. The
       restart is written as early as the register port allows after the enable, one core cycle later at
       each step. The receiver is told of a restart of a running port, so it must find the fresh codeword
       on the stream that carries on from the stop, with the 32 bits kept after an odd number of slots
       sent first. The steps go on (at least 16, at most 32) until the port has stopped after an even
       number of slots, and after an odd number with the fresh codeword at bit 0 and at bit 32 of its
       lane word
   * - Enable to arming
     - ``slot_calendar_restart_checks``, bound into the calendar in ``make restart-bench``, asserts in
       every run that a port enabled while stopped is armed by the seventh cycle with its enable set,
       and that no restart of it comes before
   * - Register-port reset in a restart
     - ``reg_rst_n`` falls 0.3 to 16.4 ns after ``reg_req`` rises, in steps of 0.7 ns, in 24 open
       ``PORT_COMMAND`` writes of ports 0 and 3, once with ``reg_req`` dropped while ``reg_rst_n`` is low
       and once with it held through the reset. The first access is announced as one that may not
       show, and the held request's second access, three ``clk`` cycles after the third ``reg_clk`` edge
       after the reset, as one that must. The restarts that each receiver finds are counted: ports 0 and
       3 must see none or one when the request is dropped and one or two when it is held, and the other
       ports none. Both outcomes must occur in each half
   * - Odd port of a running pair
     - Under the map of the restart run's replays (100GbE ports 0 and 4), ``PORT_COMMAND`` is written for
       odd port 1 and for odd port 5, each at six consecutive core cycles, from reset with the same
       stimulus. The other ports' lanes are compared with the run that writes ``PORT_COMMAND`` with 0 as
       in the restart run, and the pair's own two lanes likewise, cycle for cycle. No receiver may see a
       restart

The interface's meeting case puts the fresh codeword after an odd number of slots at bit 32. That holds
only while the port has been granted no slot since its enable. The earliest access after the enable
comes 14 cycles after the lane's first word, so the fresh codeword starts at bit 0 or at bit 32 by the
parity of the slots sent since the lane FIFOs were last emptied, as for any running port. Both occur.

.. list-table:: Figures of the requests run
   :header-rows: 1

   * - Figure
     - Value
   * - Restarts after an enable
     - 17, the access 14 to 32 cycles after the lane's first word. After an even number of slots 8, all
       at bit 0. After an odd number 8 at bit 0 and 1 at bit 32
   * - Register-port reset, ``reg_req`` dropped
     - No restart in 3 trials (reset before the core took the request), one in 21
   * - Register-port reset, ``reg_req`` held
     - One restart in 3 trials, two in 21
   * - Odd-port restarts
     - 12, each compared over 900 cycles of lane words on all six lanes
   * - Run length and CPU time
     - 25,438 cycles, 1.3 s of Verilator CPU on a loaded machine

Register-port reset before a restart
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The run ``+test=restart_reset_route`` uses the traffic of ``restart_grants`` (ports 0 and 4 at 100GbE,
2 and 3 at 50GbE, short frames, a marker spacing of 3). The bench writes ``PORT_ENABLE`` through a placed
request, and once the access has been made it pulses ``reg_rst_n`` low for 0.3 ns with ``reg_req``
dropped, before the next ``reg_clk`` edge. The write is thus abandoned without ``reg_ack``, and the
bench checks that ``reg_ack`` stayed low. The ``PORT_COMMAND`` request is raised at once and is taken at
the third ``reg_clk`` edge after the abandoned one, so its access comes 13 cycles after the disable's
in every case of the run. The disable is placed at 16 consecutive cycles after a fixed point of the lane
pacers' window, which steps the stop of the port past the restart.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Case
     - How it is made and checked
   * - 50GbE port stopping
     - Port 3 is drained, disabled by the abandoned write and restarted. The restart must come in the
       port's stop cycle (the cycle before its last lane word) at least once. Whether it found the port
       draining or stopped, a 50GbE lane keeps no half word, so the next enable must start codeword 0 at
       bit 0. ``STATUS`` must show the port stopped 40 cycles after the restart
   * - 100GbE port stopping
     - Port 0 likewise. When the restart came before the stop, the port may have kept a half word, so it
       is restarted again once ``STATUS`` shows it stopped, as the interface orders, and the next enable
       must start codeword 0 at bit 0
   * - Group going idle
     - Every port is disabled by the abandoned write and restarted. The restart must come in the first
       cycle of the group going idle (the cycle after the last lane word) at least once. ``STATUS`` must
       show the group idle and every port must start again at codeword 0
   * - Every port's lanes
     - The receivers decode every lane of every port through the run, and every frame must arrive or be
       lost as the restart rules allow

In the make bench runs ``restart_checks`` also prints each restart that follows a register-port reset and
falls in a stop cycle, in the first idle cycle or on a draining port. Its lines agree with the bench's
count, and show that the stop cycles met in the idle cases were those of 50GbE ports 2 and 3.

.. list-table:: Figures of the restart_reset_route run
   :header-rows: 1

   * - Figure
     - Value
   * - Restart after the abandoned disable
     - 13 cycles
   * - Restart of port 3 after its stop
     - -1 to 5 cycles, 0 in four cases
   * - Restart of port 0 after its stop
     - 1 to 5 cycles
   * - Restart after the last lane word of the group
     - -3 to 1 cycles, 1 in one case
   * - Restarts in a stop cycle, in the first idle cycle and of a draining port (``restart_checks``)
     - 8 (port 3 five times, port 2 three times), 1 and 13
   * - Frames lost to restarts
     - 7
   * - Run length and CPU time
     - 51,465 cycles, 1.4 to 2.6 s of Verilator CPU

The run's checks fail on scratch copies of the patched RTL as follows. A calendar that leaves the
codeword fields of a port that is not running at a restart gives

::

   MISMATCH port 3 codeword 0: marker group missing or wrong
   MISMATCH port 3 codeword 0: transcoded block 2 cannot be decoded (header 00000)

and a register port that raises ``reg_ack`` with the request gives

::

   CHECK FAILED at cycle 1174: reg_ack rose for the abandoned PORT_ENABLE write

A calendar that sees ``port_enable`` 64 cycles late gives

::

   CHECK FAILED at cycle 1270: port 3 still running 40 cycles after a restart

and one that sees it 8 cycles late, so that every stop comes after the restart, gives

::

   CHECK FAILED at cycle 49284: no restart of port 3 in its stop cycle
   CHECK FAILED at cycle 49284: no restart in the first cycle of the group going idle

The assertions of ``restart_checks`` that now exclude restarts after a register-port reset still fire in
``restart_grants`` on the copy that holds ``restart`` for 96 cycles, for example

::

   %Error: ... restart_checks.each[0]: restart of port 0 in the cycle that it stops
   %Error: ... restart_checks.each[0]: restart of port 0 while it drains
   %Error: ... restart_checks: restart 011101 in the cycle that the group goes idle

Gaps of the restart run
~~~~~~~~~~~~~~~~~~~~~~~

No restart lands between two grants of one port in consecutive cycles, nor in the cycle in which a port
is armed (Restarts near state changes). The run ``restart_reset_route`` puts restarts in the stop cycle
of 50GbE port 3 and in the first idle cycle of the group, but not in the stop cycle of a 100GbE port.
Port 0 stopped at most 12 cycles after the access of the disable, one cycle before the earliest restart,
over the 16 moments of the run, and no other route to that cycle is known. Whether some other moment or
traffic lets a 100GbE port stop 13 cycles after the access is not shown. A 100GbE port that drained and
stopped after an odd number of slots is restarted again before its enable, so the interface's outcome for
a draining port (lanes kept, the fresh codeword at bit 32 behind the kept half word) still has no test.
The run checks the outcome of a restart in the stop cycle only through the next enable, which starts at
codeword 0 whether the port was taken as draining or as stopped, so it can't tell which rule the block
applied. ``restart_checks`` holds only over the runs of ``make restart-bench``, its assertions about stops,
the group going idle and draining ports exclude every restart with a register-port reset in the 28
cycles before it, and the bounds after a change of ``port_enable`` rest on the calendar's unit bench,
which samples the orders of events and proves none of them, with the register file's part modelled in
the bench. The disable that
gives port 4 grants one cycle apart in ``restart_grants`` holds only as long as every cycle of the run
before it stays the same. Whether a frame with a block in the skipped transcoded block arrives is left
open, as the interface allows. The receiver treats that block as lost whenever scrambled bits were left
unsent, so a frame that would have survived it is not checked. The ``ERRORED_FRAMES`` trials of
the register-port reset can't tell a kept count from a cleared one, because the count is 0 at that point
of the run. A marker group inserted after a later codeword than the fresh one is not reached, since at a
marker spacing of 2 that boundary always opens a marker codeword.

In the requests run, a restart written after an enable always comes after the port's lane has started
again, so a restart of an armed port before its first lane word is not reached. Only the checker shows
that a restart can't come before the arming, and sign-off's testbench builds without it. The start bit of
the fresh codeword after an enable is judged by the receiver, which follows the stream, since the
testbench can't count the slots granted. The register-port reset trials rest on the cycle that the
specification gives for an access, and a reset that meets the request synchronizer's first flop on its
edge takes one of the two outcomes in simulation, never the metastable case. A restart that lands at a
codeword boundary due to carry markers would not show and would be counted as none, which the reset
marker spacing keeps from happening in this run. Both lanes of a pair are compared only within the 900
cycles that the replays trace.

The lane traces of the patched RTL over the sustained workload are compared with the first verified
release by ``make restart-trace-compare`` (2,221 cycles of lane words equal). Three planted faults of
the restart (``tests/faults/restart_*.patch``: a residue, a parity and a marker position left
uncleared) each fail the restart run, and are the sign-off configuration's faults.

Metal-only build of the restart
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From release 1.3 the RTL patch holds ``restart`` in a register decided in the cycle that loads the
access registers (specification, Request). All sixteen runs of ``make restart-bench`` pass on it with
the checkers bound, and the lane traces of the sustained workload still equal the first verified
release. The register itself is proved, not sampled: ``make restart-decode-proof`` synthesizes the
register file twice, with the register and with the release 1.2 decode of the access registers in the
access cycle (``tests/cases/restart_access_decode.patch``), and proves the two equal from reset with
every input free after it, so any order of core reset, register-port requests, fields and handshake is
covered. ``make test-restart-decode-proof`` plants a register that forgets ``captured``
(``tests/cases/restart_decode_fault.patch``), and the proof finds the difference at ``restart[2]``.

The register's decode, mapped onto spare cells, reads the register port's request fields, which
change while the synchronized request is low. ``scripts/check_decode.py`` checks that each data input
is the conjunction of its inputs, built as a tree of AND-type gates that reads the synchronized
request, ``captured``, ``acknowledge`` and the core reset, so that any of them at its controlling value
holds the data input at 0 whatever the fields do. ``make test-check-decode`` shows it failing on an
XOR in the tree, on a tree that does not read the synchronized request and on a net reached twice. The
check is structural: it does not time the fields against the clock, which the crossing's constraint
does.

The ECO netlist is proved equal to the patched RTL through its synthesized netlist, with the spare
flops named as the register's bits from the ECO's list of pairs. With two of those flops' data inputs
swapped (``make test-restart-equivalence``), the equivalence step refuses the netlist, but its proof
ends undecided at its budget rather than with the difference, since a difference needs a whole
register access from reset; so the test shows the refusal, not the search finding the fault. No test
compares the restart revision against the base with no restart written beyond the lane traces of the
sustained workload. A restart in the cycle whose tick reads a draining 100GbE port's last whole word
(the port still counts as running) is not reached, as the gaps above say of the draining cases.
