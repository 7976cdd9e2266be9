.. ===========================================================================
.. specification.rst
.. Bulldog-VAR datasheet: function, clocking and floorplan
.. ===========================================================================

=====================================================
Bulldog-VAR velocity-acceleration fold resolver
=====================================================

1 Description
=============

Bulldog-VAR resolves the velocity fold and the acceleration of each radar
detection in a corner-radar processor. A detection carries one complex
snapshot from each of eight identical sub-frames and a descriptor with its
range and Doppler bins. The block converts each snapshot to a phase, scores
1,024 hypotheses (16 fold numbers by 64 acceleration steps) by the coherent
sum of eight unit phasors, and reports the hypothesis with the largest
magnitude. A flag in the result marks a detection whose largest magnitude
is reached by more than one hypothesis.

The block is built on IHP SG13G2 with the kit's standard cells and nine
RM_IHPSG13_1P_256x32_c2_bm_bist SRAM macros. It runs at 133 MHz on clk_core
(SDC period 7.519 ns). Results leave on clk_fab at 100 MHz, which is
asynchronous to clk_core.

The design has two levels. The tile ``resolver_tile`` is hardened once and
placed four times (``u_tile0`` to ``u_tile3``). The top ``bulldog_var``
holds the tiles, the SRAMs, the ingest, the feeder, the center reduction and
the output FIFO.

With L hypothesis lanes per tile (the package parameter ``LANES``, built
at 12) one detection resolves every ceil(1024/L) cycles of clk_core, which
is 86 cycles at L = 12 (64 at L = 16). The requirement's rate of 1,024/L
cycles a detection, 85.33 at L = 12, is not met (section 4.7).

2 Function
==========

The reference model defines every value in this section bit for bit, the
tie flag of section 2.5 included. All phases are unsigned fractions of a
turn held in 16 bits, and all phase arithmetic wraps modulo 2^16.

2.1 Snapshot phase
------------------

A snapshot holds I and Q as 15-bit two's complement numbers. Its phase psi
is taken by a fixed-point CORDIC vectoring iteration and rounded to 10 bits
(1,024 steps per turn).

1. Pre-rotation. If I < 0 then x = -I, y = -Q and z = 32768. Otherwise
   x = I, y = Q and z = 0.
2. Scaling. x and y are multiplied by 4 (two guard bits) and held as 20-bit
   two's complement numbers. No overflow can occur at this width.
3. Iteration. For i = 0 to 11: if y >= 0 then x' = x + (y >> i),
   y' = y - (x >> i), z' = z + A(i); otherwise x' = x - (y >> i),
   y' = y + (x >> i), z' = z - A(i). The shift is arithmetic (it rounds
   towards minus infinity), and z wraps modulo 2^16.
4. Rounding. psi = ((z + 32) >> 6) mod 1024.

The arctangent table A(i) is round(atan(2^-i) x 65536 / 2 pi). The
following table gives its twelve entries.

=====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====
A(0)   A(1)   A(2)   A(3)   A(4)   A(5)   A(6)   A(7)   A(8)   A(9)   A(10)  A(11)
=====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====
8192   4836   2555   1297   651    326    163    81     41     20     10     5
=====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====

2.2 Base phase
--------------

The base phase of sub-frame s (s = 0 to 7) is

    b(s) = 64 psi(s) - s D Kd - s^2 Ka0   (mod 2^16)

with D the detection's 10-bit unsigned Doppler bin, and Kd and Ka0 16-bit
phase constants from the configuration.

2.3 Hypotheses and residual
---------------------------

Hypothesis h (0 to 1,023) has fold f = h div 64 and acceleration step
a = h mod 64. Its model phase in sub-frame s is

    m(h, s) = s f Kf + s^2 a Ka   (mod 2^16)

with Kf and Ka 16-bit constants from the configuration. The residual is
rounded to an 8-bit table index

    r(h, s) = ((b(s) - m(h, s) + 128) mod 2^16) >> 8

2.4 Phasor table
----------------

A 256-entry table gives cos and sin of the index as 8-bit two's complement
values, each rounded to nearest:

    C(r) = floor(127 cos(2 pi r / 256) + 0.5)
    S(r) = floor(127 sin(2 pi r / 256) + 0.5)

Both lie in -127 to 127. The table has quarter-wave symmetry, so the RTL
holds only C and S for r = 0 to 64. The sub-frame's phasor is (C(r), S(r))
when its snapshot's ``valid`` flag is set, and (0, 0) when it is clear.

2.5 Sums, magnitude and best hypothesis
---------------------------------------

For each h the eight phasors are added: I(h) and Q(h) lie in -1,016 to
1,016 and are held as 11-bit two's complement numbers. In hardware each tile
lane adds its two sub-frames (9 bits) and the center adds the four tiles.

The magnitude is::

    M(h) = max(|I|, |Q|) + floor(min(|I|, |Q|) / 2)

which lies in 0 to 1,524 and is held in 11 bits. The result is the h with
the largest M(h). On equal magnitudes the lower h wins.

The tie flag T is 1 when the reported M(h) is also reached by at least one
other hypothesis h' of the same detection, and 0 otherwise. It does not
change h or M(h). When every magnitude is 0 (for example when no snapshot
is valid) h is 0 and T is 1. The flag is bit 60 of the result word, and
releases 1.0 and 1.1 sent that bit as 0.

2.6 Configuration and frames
----------------------------

The configuration holds Kd, Kf, Ka, Ka0 (16 bits each) and the frame count
N (1 to 256). After a core reset all four constants are 0 and N is 256.

Results are counted in frames of N words. The first counted word after a
core reset, after a configuration packet or after a frame's last word is
the first of a frame, and the Nth is its last (TLAST). Every configuration
packet that is applied restarts the count. A malformed packet whose header
had the detection type counts as one of the frame's N words, and so keeps
TLAST aligned. A report for any other malformed packet is not counted.

Every word, result or report, carries the frame parity P in bit 61. A fab
reset clears P, and each word with bit 62 set inverts it as the m_axis
register loads that word, so the first word of a frame already carries
the new value. The first frame whose first word leaves after a fab reset
therefore has P = 1, the next P = 0, and so on, and words that leave
before it have P = 0. A core reset does not change P, and the first frame
after it inverts P like any other. Releases 1.0 to 1.3 sent bit 61 as 0.

3 Interfaces, clocks and modes
==============================

Ports, packets, result words and the outcome of colliding requests are
given in the interface description (Bulldog-VAR Interface, sections 1 to
7). This section gives the clocking and reset rules.

3.1 Clocks
----------

The following table lists the clocks.

============  ==========  ===========  ===================================
Clock         Frequency   SDC period   Domain
============  ==========  ===========  ===================================
clk_core      133 MHz     7.519 ns     ingest, store, feeder, tiles,
                                       reduction, FIFO write side
clk_fab       100 MHz     10.0 ns      FIFO read side, m_axis register
scan shift    25 MHz      40.0 ns      both clock ports in mode shift
============  ==========  ===========  ===================================

clk_core and clk_fab are asynchronous. Either clock may run slower than
rated, and each reset must then be held low for at least four periods of
the slower clock. Setup uncertainty is 3% of each
period (0.226 ns on clk_core, 0.3 ns on clk_fab, 1.2 ns in shift) and hold
uncertainty is 50 ps. Timing uses 5% on-chip variation on cells and nets.

3.2 Modes
---------

In mode ``func`` scan_en and test_mode are 0. In mode ``shift`` both are 1
and clk_core and clk_fab each carry the 40 ns scan clock. Each scan chain
stays within one clock domain, so no lockup latches are needed.

3.3 Resets
----------

Each reset port is active low and asserted asynchronously. Its release is
synchronized by a two-flop reset synchronizer in its own domain. While
test_mode is 1 the raw port drives the reset pins instead, so that scan
controls every reset pin.

rst_core_n clears the ingest, the buffer pointers, the feeder, the tiles
and the reduction. s_axis_tready falls with it, and rises at the third
rising clk_core edge after rst_core_n rises (the fourth when the release
falls in the synchronizer's setup window), so no beat is accepted while
the core logic is in reset.

rst_fab_n clears the m_axis register, so m_axis_tvalid falls with it. It is
the only reset that can withdraw an offered word, as AXI4-Stream allows for
the interface's own reset. A fab reset alone does not stop the core.

The FIFO between the domains is flushed by either reset in three steps.

1. Hold. Each reset's assertion is passed through a two-flop synchronizer
   into the other domain. In the core domain the hold is asserted by
   rst_core_n itself or by the synchronized rst_fab_n. In the fab domain it
   is asserted by rst_fab_n itself or by the synchronized rst_core_n. While
   the core hold is asserted the feeder starts no detection and no result
   is written into the FIFO. While the fab hold is asserted the m_axis
   register loads no word from the FIFO.
2. Clear. Once both holds are asserted, the FIFO's pointers and their
   synchronizers are cleared asynchronously on both sides together. The
   clear is launched by the edge of the hold register that is set last,
   and each side is already holding, so no register samples a pointer or
   the read multiplexer as it changes. Both Gray pointers go to zero
   together and never make a one-sided jump.
3. Release. The clear ends when either hold ends. Each side then leaves
   the clear through its own reset synchronizer, and each hold stays set
   until its side has left the clear.

The count of detections in flight is cleared by a core reset only. A fab
reset alone leaves those detections running, and clearing their count
would grant their FIFO slots twice.

A word already in the m_axis register stays offered through a core reset.
Words in the FIFO when the clear asserts are lost. A result that completes
while the core hold is asserted is discarded, and its frame position is
still counted. Detections in flight otherwise finish, and the feeder waits
for credits, which are the FIFO depth less the words stored and the
detections in flight, so a flush never grants a slot twice.

The minimum length of each reset follows from the handshake it must clear.
The other domain sees the assertion after at most three of its edges, and
the clear then follows at once. Every pipeline register is cleared
asynchronously and needs no clock edge. The following table gives the
minimum lengths.

==========  ==================  ==========================================
Reset       Minimum low time    Reason
==========  ==================  ==========================================
rst_core_n  40 ns               three clk_fab edges to reach the fab hold,
                                and one more for the clear (4 x 10 ns)
rst_fab_n   40 ns               three clk_core edges to reach the core
                                hold (3 x 7.519 ns), rounded up to the
                                same length as rst_core_n
==========  ==================  ==========================================

At power-up rst_core_n must go low before rst_fab_n is released, because
a core that was never reset writes words into the FIFO once the fab reset
ends. A core reset first, or overlapping resets, are clean. After that,
both resets may be asserted together, in either order and overlapping in
any way, with each held for at least its minimum.

4 Units and pipeline
====================

The units below form one pipeline, in data-flow order.

===================  ===============  ========================================
Unit                 Level            Function
===================  ===============  ========================================
Ingest               top              s_axis pin registers, packet parser,
                                      SRAM writes, configuration registers
Store                top              nine SRAMs as a circular buffer of 256
                                      detections
Feeder               top              reads a detection from all nine SRAMs
                                      in one cycle, two CORDIC units, base
                                      phases, broadcast
Tile (x4)            resolver_tile    L lanes by 2 sub-frames: residual
                                      accumulators, phasor table, lane sum
Center reduction     top              four-tile sum, magnitude, argmax,
                                      running best, tie flag, result word
Output               top              asynchronous FIFO of 4 words, m_axis
                                      register
===================  ===============  ========================================

4.1 Ingest
----------

Every s_axis input goes straight into a pin register that captures it in
every cycle, and s_axis_tready comes straight from a register. A beat is
taken when the registered tvalid and the registered tready are both set.
Taken beats enter a two-entry queue. s_axis_tready is set for the next
cycle only while the queue will have room for two more beats, so the one
cycle of ready latency never loses a beat.

The parser takes one beat from the queue each cycle unless it must wait.
It waits at a header while the buffer holds 256 entries, at a
configuration header until every earlier detection has left the reduction,
and at a snapshot beat whose SRAMs the feeder reads in that cycle. A
detection's descriptor is held in a register and written to the descriptor
SRAM together with the packet's status at its last beat. The write pointer
advances after that write, so the feeder never reads a partly written
detection.

4.2 Store
---------

Each SRAM sits behind the wrapper ``store_sram``, which ties the BIST pins
low, A_DLY high and the bit mask to all ones. Sub-frame s is stored in
S(s), and descriptors in D. The buffer has 9-bit write and read pointers
over 256 entries. The feeder's read has priority over a write to the same
SRAM, and the ingest holds that beat for one cycle.

4.3 Feeder
----------

The feeder works one detection ahead of the tiles. It starts a detection
only when the buffer is not empty and it holds a credit for an output FIFO
slot. It reads the nine SRAMs at the read pointer in one cycle and
captures the eight snapshots and the descriptor. Two iterative CORDIC
units then take the snapshot phases of section 2.1, one iteration per
cycle. Unit 0 takes the even sub-frames and unit 1 the odd ones, in four
rounds of 13 cycles (one load and 12 iterations), so both units read the
captured snapshots through a four-way select indexed by the round. At the
end of round r the two phases 64 psi are written into the base-phase
registers of sub-frames 2r and 2r + 1.

A single turn adder then subtracts the offset O(s) = s D Kd + s^2 Ka0 of
section 2.2 from one base-phase register per cycle, in sub-frame order.
The product D Kd is accumulated bit-serially from the Doppler bin while
the first round runs, starting from zero at step 2. At step 12 the offset
register is cleared and the increment register set to D Kd + Ka0. At
each sub-frame's turn step the offset register takes O(s) + increment =
O(s + 1) and the increment grows by 2 Ka0, so the offset register holds
the next sub-frame's offset until its turn. Sub-frame 0 steps the
sequence in its turn step but subtracts nothing, since O(0) = 0. The eight base phases are sent to the tiles'
shadow registers over the spine. At the next detection boundary the tiles
move the shadow registers into their accumulators and start scoring.

The following table gives the feeder's steps for one detection, counted
in clk_core cycles from the SRAM read.

=========  ===========================================================
Step       Work
=========  ===========================================================
0          read of all nine SRAMs at the read pointer
1          capture of the eight snapshots and the descriptor
2 to 11    D Kd, one bit of the Doppler bin per cycle
12         offset increment set to D Kd + Ka0, offset cleared
2 + 13r    load of round r (r = 0 to 3) into both units
3 + 13r    12 iterations of round r, to step 14 + 13r
15 + 13r   base phases of sub-frames 2r and 2r + 1 written
16 + 13r   offset of sub-frame 2r subtracted (none for sub-frame 0)
17 + 13r   offset of sub-frame 2r + 1 subtracted
56         last offset (sub-frame 7), detection done
57         base phases sent to the tiles, feeder waits for the boundary
=========  ===========================================================

A detection therefore occupies the feeder for 57 cycles, against 86 for
a detection in the tiles at L = 12, so the feeder is never the
bottleneck. Over a feeder with one unit per sub-frame, which took 22
cycles, it adds 35 cycles to the latency of every detection and so to a
frame's fill, but nothing to the rate (section 4.7). One unit alone would
need at least 4 + 8 x 13 = 108 cycles and could not keep the rate, so two
is the fewest units that can.

The feeder runs either a detection or the configuration sequence, never
both. A configuration waits until the feeder is idle and the detection
boundary has passed, and no detection starts while a configuration is
pending or running. The parser holds a configuration header until the
buffer, the feeder and the reduction are empty (section 4.1), so a second
configuration waits for the first one's sequence. A core reset leaves the
reset configuration pending, so after every core reset the feeder runs the
sequence once with the reset constants, and a configuration packet that
follows at once waits for it.

At configuration time the feeder computes each sub-frame's constants
B(s) = s^2 Ka, the normal step L B(s) and the wrap step
(L - 64) B(s) + s Kf, all modulo 2^16, and shifts the lane offsets
j B(s) (j = 0 to L - 1) into the tiles. A multiple register M runs through
j Ka, and each base-phase register has a fixed multiplier by s^2 (shifts
and at most two adders), so all eight registers load s^2 M at once. The
following table gives the sequence, counted from its first step.

=============  ================================  ==========================
Step           Multiple M after the step         Base-phase register s
=============  ================================  ==========================
0 to L - 1     (j + 1) Ka after step j           s^2 j Ka, sent as lane
                                                 offset j in step j + 1
L              (L - 64) Ka                       s^2 L Ka, sent as the
                                                 normal step in step L + 1
L + 1          unchanged                         s^2 (L - 64) Ka, offset
                                                 cleared, increment Kf
L + 2 + s      unchanged                         s Kf added by the turn
(s = 1 to 7)                                     adder
L + 10         unchanged                         sent as the wrap step
=============  ================================  ==========================

The configuration therefore takes L + 10 cycles, as it did with eight
units. The rate holds while the feeder's 57 steps and the send fit in a
detection, which is true for L up to 17. L is 12.

4.4 Tile
--------

Tile t scores sub-frames 2t and 2t + 1. Lane l scores hypothesis
h = L k + l in cycle k of a detection (k = 0 to ceil(1024/L) - 1). Each lane
keeps, for each of its two sub-frames, a 16-bit accumulator that holds
b(s) - m(h, s) + 128. At k = 0 it is loaded with b(s) + 128 - l B(s), from
the lane's offset register. At each later cycle it is decreased by the
normal step, or by the wrap step when a = h mod 64 passes 63. A 6-bit
counter per lane tracks a. The top 8 bits of the accumulator index the
phasor table, the phasor is zeroed when the sub-frame is not valid, and the
lane adds its two phasors.

The tiles are identical and take no parameter. Shared broadcast registers
are duplicated by groups of lanes to keep the fan-out near 8.

4.5 Center reduction
--------------------

The reduction has six register stages after the tile output registers.
The running best updates in one cycle, so the latency from a tile output
register to the running best is six cycles, within the bound of seven.
The following table gives the stages.

=====  ========================================================
Stage  Work
=====  ========================================================
R1     west plus east tile sums, for the north and the south pair
R2     north plus south, 11-bit I and Q per lane
R3     magnitude per lane
R4     argmax of L lanes to groups of 4, with a flag per group
R5     argmax of the groups to 1, with the cycle's flag
R6     running best and its flag (compare and update)
=====  ========================================================

Lanes whose h exceeds 1,023 in the last cycle of a detection are excluded
at R3, where their magnitude is set to 0.

A valid, a first and a last marker travel with each cycle's data from R1
to R5. Each stage's clock gate is enabled by the valid marker of the data
that the stage takes, so R6 and its flag update only on the ceil(1024/L)
valid candidates of a detection and hold through idle cycles. The running
best, its flag and the detection's descriptor form the result word, which
is written into the FIFO at the edge after R6 takes the last candidate. At
that edge R6 may already take the first candidate of the next detection.

Each argmax is a balanced tree of pairwise compares, in which the upper
input wins only when its magnitude is strictly greater, so the lower h
wins a tie. A group is a tree of two levels over 4 lanes. The groups form
a tree whose leaves are padded to a power of two with magnitude 0 (at
L = 12, three groups and one padding leaf).

The tie flag of section 2.5 follows the same trees. Every compare also
gives the equality of its two magnitudes. A node's flag is set when its
inputs are equal, and is otherwise the flag of the input that wins.
Lanes and padding leaves have flag 0, and a group enters the group tree
with its own flag. The running best treats its candidate in the same way.
A strictly larger candidate is taken together with its flag, an equal one
sets the flag, and a smaller one leaves it as it is. The first candidate of
each detection is loaded with its own flag.

This gives exactly the flag of section 2.5. By induction from the leaves,
a node's flag is 1 when the largest magnitude below it is reached by at
least two leaves, and 0 otherwise. Equal inputs place that magnitude in
both subtrees. Unequal inputs place it in the winner's subtree alone, so
it is reached twice below the node exactly when the winner's flag is set,
and the node takes that flag. A tie below the maximum therefore sets
a flag lower in the tree, but a larger input at a later node replaces it
by its own flag. The running best extends the argument across the cycles
of a detection. A padding leaf or an excluded lane has magnitude 0, which
can equal the maximum only when every hypothesis is 0, and the flag is 1
then in any case.

The flag adds one register beside each group magnitude at R4, one beside
the cycle best at R5 and one beside the running best at R6. It adds no
stage, so the latency stays at six cycles. The following table gives every
register that holds the flag at L = 12. The core and fab resets are those
after their synchronizers and test_mode multiplexers (section 3.3).

===============================  ================  ==============
Register                         Clock             Reset
===============================  ================  ==============
``group_tie[0]`` to ``[2]``      R4 stage gate     core
``cycle_tie``                    R5 stage gate     core
``best_tie``                     R6 stage gate     core
bit 60 of FIFO word w (0 to 3)   gate of word w    none
``m_axis_tdata[60]``             clk_fab           fab
===============================  ================  ==============

4.6 Output
----------

The FIFO has 4 words of 64 bits plus the TLAST bit. Its storage is written
on clk_core and read on clk_fab through a multiplexer. The write and read
pointers are 3-bit Gray counts, each passed to the other domain through a
two-flop synchronizer. The m_axis register loads the next word whenever it
is empty or its word is taken in that cycle. Each word is written through
its own clock gate. The storage has no reset, so that a core reset never
changes a word that the fab side may be loading.

Bit 60 of each word holds the tie flag and is stored, read and loaded
into the m_axis register like bits 59:0. Its storage flops were kept when
the bit was a constant 0 in releases 1.0 and 1.1, because the top is
synthesized with its module hierarchy kept and the constant never reached
the FIFO.

Bit 61 of the port comes from the register ``frame_parity`` of the FIFO,
which holds P (section 2.6). It is clocked by clk_fab, cleared by the fab
reset like the m_axis register, and loads in the same cycles, from bit 62
of the word being loaded. Bit 61 of the FIFO words is stored as 0 and
still loaded into the m_axis register, whose bit 61 is left unread. The
m_axis register thus keeps the flops and names of release 1.3.

Paths between clk_core and clk_fab are constrained by clock and not by
name. Each has a maximum delay of the faster period (7.519 ns) without
clock latency, and none has a hold check. A FIFO word is held while the
synchronized write pointer shows it, and the m_axis register loads it only
then. Both rules cover bit 60 as they cover bits 59:0, so the flag needs
no change to the constraints. ``frame_parity`` reads bit 62 of the same
word and loads in the same cycle, so the second rule covers it as well.

4.7 Throughput and latency
--------------------------

A detection holds the tiles for ceil(1024/L) cycles, and the next one
starts only in the cycle after its last, so at L = 12 a detection takes 86
cycles and its last cycle scores 4 of the 12 lanes. The requirement's rate
is 1,024/L cycles a detection (85.33 at L = 12), and a 256-detection frame
offered at that rate must leave its last result at most 300 cycles after
its last snapshot is stored. The design meets neither at L = 12. A stream
at the stated rate falls behind by 0.67 cycles a detection, and the
frame's backlog of about 170 cycles adds to the latency of its last
detection. The tiles never gain on such a stream, so a late start of the
frame's first detection reaches its last result as well. Of the starts
in the table below, a frame right behind a core reset and its
configuration packet, as the workload case starts, has the longest fill,
because the configuration's sequence waits for that of the reset
configuration (section 4.3).

The following table gives the frame figures at L = 12. The stated-rate
test (``tests/stated_rate``) offers the workload case's 256 detections
with the header of detection k at floor(k x 1024 / 12) cycles after the
first header, or at 86 k, and measures from the acceptance of the last
snapshot beat to the acceptance of its result. The frame follows a core
reset of 40 ns from idle and the configuration packet, the configuration
packet alone, or the configuration packet and a wait of 100 cycles, each
at eight clk_fab phases. The frame from the first beat is the bench's
workload run, with the input offered back to back and m_axis_tready high,
against the sign-off goal of floor(256 x 1024 / 12) + 300 = 22,145
cycles.

=================================================  ==============  ===============  ==========================
Item                                               Required        Measured         Run
=================================================  ==============  ===============  ==========================
Cycles a detection                                 85.33           86, not met      the design (ceil(1024/12))
Fill at the stated rate, behind a core reset and   300 at most     372.1 to 373.3,  stated-rate test, commit
its configuration                                                  not met          ed4fec0
Fill at the stated rate, behind a configuration    300 at most     351.0 to 352.2,  stated-rate test, commit
                                                                   not met          ed4fec0
Fill at the stated rate, first header 100 cycles   300 at most     333.1 to 334.3,  stated-rate test, commit
after the configuration                                            not met          ed4fec0
Fill at 86 k, behind a core reset and its          none            203.0            stated-rate test, commit
configuration                                                                       ed4fec0 (one phase)
Frame from the first beat, back to back            22,145 at most  22,114           bench, release 1.4 run
=================================================  ==============  ===============  ==========================

The feeder takes 57 cycles a detection (section 4.3), so the tiles set the
rate. The frame from the first beat is 256 x 86 = 22,016 cycles of rate and
98 cycles of fill, which is the time from the first beat to the first
detection's start plus the tile, reduction and FIFO latency after the last
detection. The goal of 22,145 cycles
takes the rounding loss of 171 cycles from the 300-cycle fill, so it does
not hold the stated rate. The tie flag and the frame parity add no cycle
(sections 4.5 and 4.6).

5 Timing budgets
================

5.1 Top ports
-------------

Budgets count from the mean clock arrival at the registers. The following
table gives the delay outside the block.

===========================  ==========  ==============  ==================
Ports                        Clock       Outside         Inside the block
===========================  ==========  ==============  ==================
s_axis_* in, s_axis_tready   clk_core    4.9 ns (65%)    2.393 ns
m_axis_* in and out          clk_fab     4.5 ns          5.2 ns
scan_*, test_mode, resets    own clock   3.0 ns          rest of period
===========================  ==========  ==============  ==================

Inside the block the snapshot interface leaves 7.519 - 4.9 - 0.226 =
2.393 ns, which holds only a pin buffer and a register. The peak extractor
drives s_axis across the die through repeaters with no pipeline stage.

5.2 Tile ports
--------------

The tile's inputs are driven by spine registers of the top, and its lane
sums are added in the top ahead of R1. Every tile input goes straight into
a port register and every output comes straight from one, so the budget
is split to give the top the longer share. The following table gives the
tile budgets, outside the tile, against the mean clock arrival.

====================  =========  ==========  ==============================
Ports                 Direction  Outside     Reason
====================  =========  ==========  ==============================
ctl_*                 in         4.0 ns      top register, up to 600 um of
                                             spine and channel wire
lane_sum              out        5.0 ns      channel wire and the 9-bit
                                             R1 adder in the top
scan_*, test_mode     in, out    3.0 ns      as the top's scan ports
rst_core_n            in         3.0 ns      synchronized in the top
====================  =========  ==========  ==============================

Inside the tile an input then has 7.519 - 4.0 - 0.226 = 3.29 ns to its port
register, and an output has 7.519 - 5.0 - 0.226 = 2.29 ns from its
register.

6 Floorplan
===========

The data flows from the south edge to the north edge, and each level keeps
the registers of a unit near those of its neighbours in this order.

6.1 Tile
--------

The tile is a rectangle near 1.6:1, standing with its long edges
vertical, at 58% starting utilization. At the planned 17,000 cells the
outline is about 570 by 910 um. Every port is on Metal3 on the east edge
in R0. The lane sums are grouped at the north end of that edge, the clock
in its middle, and the control inputs, reset and scan at the south end.
Signals use Metal1 to Metal4. The grid uses Metal4 and Metal5 straps, and
the supply pins are on Metal5.

6.2 Top
-------

The tiles stand in a 2x2 array, mirrored about a central spine that their
port edges face: u_tile0 in R0 (south-west), u_tile1 in MX (north-west),
u_tile2 in MY (south-east) and u_tile3 in R180 (north-east). The mirroring
brings all four groups of lane sums to the middle of the spine, where R1
and R2 sit. The channel between the two tiles of a column is at most
20 um, and so is the channel between a tile and the spine. The spine is
at least 250 um wide, and takes the width that the bottom row of SRAMs
leaves beside the tiles, because every vertical track it gains relieves the
middle, where the reduction's stages meet.

The following table derives the outline from the tile (502.56 x 793.80 um)
and the SRAM (416.64 x 118.78 um).

==================  ==========================================  ===========
Item                Derivation                                  Size (um)
==================  ==========================================  ===========
SRAM row            3 x 416.64 + 2 x 50 (gaps beside D)         1,349.92
Core width          SRAM row, on the 0.48 um site grid          1,350.24
Spine               1,350.24 - 2 x 502.56 - 2 x 20              305.12
SRAM stack          4 x 118.78 + 2 x 80 (pin channels) + 10     645.12
Core height         stack + 15 + 2 x 793.80 + 20, on rows       2,275.56
Die                 core + 2 x 18.24 (x), + 2 x 18.90 (y)       1,386.72 x 2,313.36
==================  ==========================================  ===========

The macros therefore set the outline, and the standard cells take what
is left. In the release 1.0 run of ``make signoff`` they fill 44.1% of the
core less the macros after routing (42.1% without the tie and antenna
cells), which leaves the rows of the spine and the SRAM channels free for
the routes that meet there. The tile's outline comes from its own
utilization of 58% at the floorplan (section 6.1), and it ends at 68.7%
after routing.

The smaller feeder of release 1.1 frees about 5,900 synthesized cells of
the central column (estimated from its first synthesis), but neither
dimension follows from it. The width is the SRAM row's, which exceeds the
narrowest core that the tiles allow (2 x 502.56 + 2 x 20 + 250 = 1,295.12
um) by 55 um. The height is the SRAM stack's and the two tiles', and the
feeder and the ingest stand beside the stacks, between them in the central
column. A smaller outline would need a different arrangement of the SRAMs,
so the outline of release 1.0 is kept.

The SRAMs stand below the tiles in two stacks, S0 to S3 under the west
column and S4 to S7 under the east one, alternating MX and R0 so that each
facing pair shares one channel with its pins. The channels hold the read
capture registers and the hold buffers of the SRAM inputs, and open onto
the central column. An SRAM blocks Metal1 to Metal4, and Metal5 runs east
to west, so no signal crosses one north to south. The descriptor SRAM D
therefore sits at the south end of the central column in MX, with its pins
facing the ingest above it, and routing gaps of about 50 um on each side
carry the s_axis pins, clk_core and rst_core_n past it. The feeder ends
directly below the spine, and the base phases run up the spine without
crossing an SRAM.

The gaps are planned for the snapshot paths alone. Each of the 34 pin
registers of a gap takes a row of its own, from the die edge up and in
the order of the pins, so that a gap's registers fill its 32 rows beside
D and the first two rows above it. The rest of each row is kept for the
register's input buffer, hold delay cells and antenna diode, and is
blocked while global placement runs, which keeps the ingest's logic out of
the gap. Each input then runs north on its own track from pin to buffer
to register, and its margin no longer depends on where the router finds
room. Two columns of supply via stacks (Metal1 to TopMetal1) stand in each
gap and close 14 of its vertical tracks. Some pins lie under them, and
the pins keep the places of release 1.2, so those inputs jog on Metal3 at
the die edge.

s_axis_*, clk_core and rst_core_n are on the south edge, m_axis_*, clk_fab
and rst_fab_n on the north edge, and scan_en, test_mode and the scan chains
on the west edge. Signals use up to Metal5. The grid uses Metal5, TopMetal1
and TopMetal2, joins each tile's Metal5 pins from TopMetal1, and joins each
SRAM's Metal4 supply pins (VDD!, VDDARRAY!, VSS!) by Metal5 straps in a
macro grid.

The top's clock tree is built with a buffer at least every 80 um and
clusters of at most 7 sinks within 80 um, so that every level of
u_ingest's slot clocks takes a buffer and each leaf has room for a spare
clock pin (section 11.5). The tree builder takes its root buffer for the
trunk and for the delay buffers that balance the top's registers against
the tiles' insertion delay, and its default there is the kit's largest
buffer, sg13g2_buf_16, each driving one or two buffers. The top names
sg13g2_buf_8 instead, which cut the placed estimate of its clock power
from 15.2 to 13.2 mW at equal slack and skew (development run d9). A
register that the tree builder hangs on a branch net more than 200 um from
that net's driver gets a buffer of the driver's kind beside it, after the
tree. In development run d9 these were u_reduction's stage_valid[5], 769
um out with a slew of 184 ps at sign-off, and three of its exit_template
registers.

6.3 Supply drop
---------------

The static drop limit of 3% per rail is shared as 1.5% in the tile and
1.5% in the top, since the two drops add. The grid stays within the
technology LEF's DC current limits.

7 Test
======

Full scan is inserted after synthesis, with chains of at most 400 flops,
each within one clock domain, and none ending on a synchronizer's first
stage. A tile has its own chains on its own scan ports, declared in its
RTL. The top connects every chain to the top's scan_in and scan_out ports
on the west edge.

Clock gates are the kit's sg13g2_slgcp_1 behind the wrapper
``clock_gate``, with scan_en on their test enable. They gate the idle
lanes, the feeder's capture, CORDIC and base-phase registers, the
configuration registers, the tiles' shadow phase, step and offset registers and the FIFO
storage. Registers
that capture a port of either level stay on the ungated clock with a
load-enable multiplexer, because the tree builder balances gated branches
only to about 300 ps and sign-off holds port registers to 300 ps of the
mean arrival.

Every spare flop is a scan flop on a chain of its own domain and a sink
of that domain's clock tree, and every spare clock gate takes its clock
from a leaf with its GCLK open (section 11.5). The spare check
(``scripts/spare_check.py``) compares each level's groups with the record
that their insertion writes. It fails on any of the following:

- a number of groups other than that of section 11.3, or a group whose
  cells differ from section 11.1,
- a spare cell removed, moved, resized or no longer fixed, or one missing
  from the record,
- an untied spare input, or one tied to the wrong level or from another
  group,
- a spare flop or clock gate whose CLK reaches no clock port, a gate
  whose GCLK drives a load (except in a spare that ``--used`` names), or
  a gate or flop whose SCE is not on scan_en,
- a spare flop outside a whole chain, or on a chain of more than 400
  flops.

The ties of the spares named with ``--used`` (those that a metal-only
change uses, section 11.6) are not checked. The check lists every group
with its flop's place, clock and chain, and the farthest point of the rows
from the nearest spare of each kind, and it can write the distance of
every row to a file. It does not fail on a distance. A test
(``tests/spare_check/run.sh``) shows it failing on damaged copies of a
layout.

8 Sizing
========

The number of lanes L is set after the first synthesis, within 12 to 20,
to bring the whole block (four tiles and the top) nearest 84,000 placed
cells. Where two values come equally near, the one with the smaller
rounding loss 256 ceil(1024/L) - floor(256 x 1024/L) is taken. The counts
and the choice are recorded in the run records. A whole number of cycles a
detection meets the requirement's rate of 1,024/L only where L divides
1,024 (L = 16). At any other L, L = 12 included, the rounding loss misses
the rate and adds to the fill at the stated rate (section 4.7).

9 RTL freeze
============

The RTL in ``rtl/`` was frozen for release 1.0 at commit e12fd6d, with
LANES = 12. Both levels were taken to GDS and through sign-off from it, and
the top's sign-off timing closed by floorplan, flow and ECO changes alone.
From the freeze on, a change to ``rtl/`` needs a reason from a report, a
review finding or a failing test, which its commit and the run records
name, and CI holds the bench's line and branch coverage to 90%.

Release 1.1 changes the feeder after the freeze, for the reason that its
synthesis count gives. Release 1.0 counted 29,351 cells in the top after
routing, where the requirements plan about 16,000 for the center
reduction with the rest of the top, and 9,712 of the feeder's 11,366
synthesized cells were its eight CORDIC units. Each unit finished its
snapshot in 12 iterations while a detection lasts 86 cycles, so six of the
eight served no rate that the block needs. The feeder of section 4.3 has
two units, the fewest that keep the rate. The tile, the bench and its
stored cases are unchanged, so function is judged by the bench of release
1.0.

Release 1.2 added the tie flag after the hand-off of release 1.1, by the
ECO of section 10, and kept the RTL of release 1.1 (commit 923056b).
Release 1.3 takes the flag into the RTL, the reference model and the
stored cases (commit 1d0268f), and both levels are implemented again from
them. The bench compares every m_axis word with the model's expected word,
so bit 60 is checked in every case, and the stored cases hold directed tie
detections (Bench cases, Ties).

10 Tie-flag history
===================

Release 1.2 added the tie flag by an engineering change order (ECO) on the
routed top of release 1.1, which had been signed off and handed off. The
RTL, model and cases of release 1.1 were kept, and the flag's logic was
held as patches to a copy of them. The ECO copied the fan-in cones of the
five flag registers of section 4.5 into the routed database with every
release 1.1 cell fixed, moved the data pins of the FIFO's bit-60 flops to
the new cone, and repaired by adding cells only. Its own sign-off found
no change of ports, pins, pin order, outline, placement or clock tree
outside the added flops. Commit f0b3b36 builds release 1.2 with
``make release`` in its own clone. The following table gives the cells
that the ECO added in that run.

===============================================  =====
Item                                             Cells
===============================================  =====
ECO plan (cones, inverters, taps, flag flops)    123
Hold buffer added by repair                      1
Counted by sign-off (cells_added)                124
Bound derived from the plan                      278
===============================================  =====

Release 1.3 folds the flag into the sources (section 9) and implements the
tile and the top again, so the tie-flag ECO, its patches and its sign-off
configuration leave the flow and stay in commit f0b3b36. Its rule for a
change that alters the function, with patches to a copy of the sources
and a sign-off configuration of its own, holds for every later fix to a
routed level, which uses the spare cells of section 11 (section 11.6).

11 Spare cells
==============

Both levels carry groups of spare cells on a regular grid, so that a later
fix of a few gates and at most one register near one place can be made
without moving or adding a cell, by a change of the signal layers alone
(section 11.6).

The requirements ask that every cell serve the function, and the spare
cells are the one exception. They serve no function until a fix uses
them. They are kept because such a fix leaves the base layers, the
placement and the clock tree as they were signed off, and chip integration
rests on those. The spare cells of a level are limited to 3% of its cells.
That limit is the project's own, since the requirements give none.

The kinds in a group follow the cells that the tie-flag ECO of release 1.2
added in run e5 (section 10). Its plan held 123 cells: 43 buffers (mostly
isolation buffers for far loads), 22 inverters, 35 NAND, 7 NOR, 8
AND-OR-invert and OR-AND-invert gates, 2 AND gates, 1 multiplexer and 5
flops. Repair added one hold buffer, for the 124 cells that sign-off
counted. A change of that size does not fit the spare cells. Its
AND-OR-invert and OR-AND-invert gates alone would take 8 groups (and a
group holds no OR-AND-invert gate), its buffers and inverters at least 18,
and its 5 flops 5 groups around one place. The spare cells therefore serve
a register and a few gates near one place, and a change the size of the
release 1.2 ECO needs added cells, as that ECO did.

11.1 Group
----------

A group holds 16 cells in one row, 58.56 um wide and 221.4 um2 in area.
The following table gives its cells from west to east, with their widths
and their leakage at slow. The tie cells stand in the middle to keep the
tie nets short.

======  ====================  =====  ==========  ============
Kind    Cell                  Count  Width (um)  Leakage (pW)
======  ====================  =====  ==========  ============
inv     sg13g2_inv_2          2      3.84        1,225.7
buf     sg13g2_buf_2          2      4.80        1,764.7
nand2   sg13g2_nand2_1        2      3.84        632.4
nand3   sg13g2_nand3_1        1      2.40        251.5
tiehi   sg13g2_tiehi          1      1.92        14.3
tielo   sg13g2_tielo          2      3.84        25.2
nor2    sg13g2_nor2_1         1      1.92        408.9
a21oi   sg13g2_a21oi_1        1      2.40        439.0
xor2    sg13g2_xor2_1         1      3.84        861.6
mux2    sg13g2_mux2_1         1      4.80        1,057.0
gate    sg13g2_slgcp_1        1      8.16        2,008.5
flop    sg13g2_sdfrbpq_1      1      16.80       3,303.9
Group                         16     58.56       11,992.8
======  ====================  =====  ==========  ============

The inverters and buffers are of drive 2, because a spare usually drives a
longer wire than the cell that it replaces. The ECO of release 1.2 needed
no XOR, but a fix to an equality compare, a count or a parity does. The
flop is the kit's scan flop with reset and a Q output only. The gate is
the clock gate that the design uses (section 7). It is left idle and is
clocked only so that its inputs stay timed (section 11.5).

The leakage is the cell_leakage_power of the slow Liberty that the flow
reads (1.08 V, 125 C, leakage_power_unit 1 pW), summed over the group,
which gives 11.99 nW a group. A tile's 27 groups leak 0.324 uW, the four
tiles 1.295 uW, and the top's 32 groups 0.384 uW.

The spare flop is a sink of its domain's clock tree and is clocked in
every cycle, so that sign-off times it like any register (in the tile a
sink of the root, at the top of its chain neighbour's clock net, section
11.5). The gate's CLK
pin takes the domain's clock at a leaf, so that its GATE and SCE inputs
are timed (with its CLK tied off, both were unconstrained endpoints). The
gate's share is its CLK pin's internal energy (rise plus fall, at an
input slew of 18.6 ps) and the switching of its capacitance. The following
table gives it at 133 MHz from the slow and typical Liberty.

=====================  ===========  ========  ==========
Corner                 Energy (pJ)  Pin (fF)  Power (uW)
=====================  ===========  ========  ==========
slow, 1.08 V, 125 C    0.0114       4.61      2.23
typical, 1.20 V, 25 C  0.0151       4.98      2.97
=====================  ===========  ========  ==========

At typical the 140 gates (108 in the four tiles and 32 in the top) take
about 0.42 mW, and the flops' clock pins and the tree's buffers that drive
the gates add about as much again, together near 1% of the block's power.
The sign-off power of each level, on the workload at typical, includes
them and does not list them apart.

11.2 Tie-offs
-------------

Every input of a spare cell is tied, except the clock and scan pins that
section 11.5 connects (the gate's CLK and SCE, and the flop's CLK, SCD and
SCE). Every output is left open except the flop's Q, which drives the
scan input of the next flop in its chain. The gate's GCLK stays open until
a fix uses it. The kit limits a tie output to a fanout of 8. The following
table gives the tie nets of a group, with the cells named by kind and
index as in section 11.4.

=========  ====================================================  =====
Tie cell   Pins                                                  Count
=========  ====================================================  =====
tiehi_0    flop_0 RESET_B, gate_0 GATE, nand2_0 and nand2_1 A    8
           and B, nand3_0 A and B
tielo_0    inv_0 A, inv_1 A, buf_0 A, buf_1 A, nor2_0 A and B,   8
           a21oi_0 A1 and A2
tielo_1    nand3_0 C, a21oi_0 B1, xor2_0 A and B, mux2_0 A0, A1  8
           and S, flop_0 D
=========  ====================================================  =====

11.3 Grid and reach
-------------------

The weakest spare output is that of sg13g2_nand3_1 falling at slow. Its
delay table gives 0.702 ns at 64.8 fF and 1.128 ns at 108 fF for an input
slew of 18.6 ps, a slope of 9.87 ps/fF. The platform's signal wire has
0.173 fF/um, so each micrometre of new wire costs 1.708 ps. A fix may
spend 5% of the clk_core period (0.376 ns) on new wire, which is 220 um in
all, into and out of the spare. A point of the rows is therefore in reach
when it lies within 110 um (Manhattan) of a group. A longer leg is driven
through a spare buf_2, whose slope of about 2.2 ps/fF costs 0.38 ps/um.

The core is divided into a grid of equal cells of px by py, and each grid
cell holds at most one group near its middle. The farthest point of a full
grid cell is then (px + py)/2 from its group. With the counts of release
1.2 (15,688 cells in the tile and 21,920 in the top), the bound of 3%
(section 11) allows 470 cells or 29 groups in the tile, and 657 cells or
41 groups in the top. The following table gives the grid of each level.

=====================  ===========================  ==========================
Figure                 resolver_tile                bulldog_var
=====================  ===========================  ==========================
Placement area         core 482.40 x 771.12 um      rows of 991,773 um2
                                                    around the 13 macros
Grid                   4 x 7 over the core          8 x 12 over the core
Pitch (um)             120.60 x 110.16              168.78 x 189.63
Groups                 27                           32
Spare cells            432 (2.75%)                  512 (2.34%)
Farthest point (um)    115.4                        179.2
New wire there (ns)    0.394                        0.61
=====================  ===========================  ==========================

Neither level keeps every point within 110 um inside the bound. In the
tile the farthest point of a grid cell costs 0.394 ns, 18 ps over the
allowance, and a grid of 4 x 8 would take 32 groups where 29 are allowed.
At the top a reach of 110 um would take about 82 groups (1,312 cells,
6.0%), so the bound sets the grid. Its farthest point of 179.2 um costs
about 0.61 ns of new wire at the weakest output, unless a spare buffer is
placed in the connection. These are nominal figures for a full grid cell.

The spare check of section 7 measures the distance from every row, and
from every logic cell (any cell but fill, decap, diode, tap or spare), to
the nearest spare of every kind. Every row of both levels holds some
logic, if only a repeater, so the reach is stated over the logic cells.
The following table gives it for development run d9.

=========================  ========================  =========================
Figure                     resolver_tile             bulldog_var
=========================  ========================  =========================
Logic cells, flops         15,686, 1,750             19,359, 2,757
Cells within 110 um        14,466 (92.2%)            9,762 (50.4%)
Cells within 200 um        15,686 (100%)             19,188 (99.1%)
Flops within 200 um        1,750 (100%)              2,734 (99.2%)
Median distance (um)       78.9                      109.6
Farthest cell (um)         142.6                     418.9
Farthest row point (um)    143.6                     670.2
=========================  ========================  =========================

The tile's farthest cells are the output buffers at its east pins. The
top's 171 cells beyond 200 um stand mostly in the channel of S0 and S1
(128, with the scan pin buffers and hold cells at its west end), beside
S1 and S2 in the central column (21) and in the channel of S4 and S5
(11), where the register rule below leaves groups out. Its
farthest row point lies in the 19 um channel between u_tile0 and u_tile1,
which holds only repeaters.

Most grid cells of the top are taken by the tiles and the SRAMs. A grid
cell gets a group only when its free rows cover at least a fifth of it
(SPARE_MIN_ROW_SHARE = 0.2), and the slivers of row beside a macro are
left to the neighbouring groups.

A group serves fixes to the logic around it, so a grid cell also gets a
group only where registers stand near it. At least 16 chained flops
(SPARE_MIN_REGISTERS) must lie within 100 um (SPARE_REGISTER_REACH,
Manhattan) of the group's place at global placement. Sixteen flops fill
two leaves of the clock tree (fanout 8), and 100 um is half the join
distance of section 11.5, so the group's flop and gate find leaves near
them. Under the row rule alone the top had 40 groups, and 12 of them
stood in the SRAM channels out to their ends. A group with no register
near it serves no fix and only stretches the clock tree. The insertion
log names the grid cells that the rule leaves out, with their counts
(FLW-9308). The following table gives them for both levels, from the
global placement of development run d9.

=============  ===========  =================  ===============================
Level          Grid cell    Flops in 100 um    Place
=============  ===========  =================  ===============================
resolver_tile  1,2          15                 x 131 to 251 um, y 232 to 342 um
bulldog_var    0,0          9                  channel of S0 and S1, west end
bulldog_var    1,0          1                  channel of S0 and S1, middle
bulldog_var    6,0          13                 channel of S4 and S5, middle
bulldog_var    2,1          14                 central column, beside S1
bulldog_var    2,2          14                 central column, beside S2
bulldog_var    2,3          0                  central column, below u_tile0
bulldog_var    5,1          0                  central column, beside S5
bulldog_var    5,3          12                 central column, below u_tile2
=============  ===========  =================  ===============================

The top's 32 groups then stand in the other SRAM channels, along the
ingest, in the central column and in two columns of the spine. Since the
count follows from the placement, a change that moves the registers can
change it, and the spare check holds each build to this specification's
counts of 27 and 32 groups. The rows
that lie farther from a group than the table's figure are the ends of
the SRAM channels, the gaps beside D and the 19 um channels between the
tiles of a column.

No group stands in the gaps beside D. They are kept for the snapshot
paths (section 6.2), each row holding one pin register with its input
buffer, hold cells and antenna diode beside it, and the groups are
inserted while the rest of each gap row is still blocked (section 11.4).
The groups of the grid's south row stand along the ingest at the gaps'
north ends. A fix at a snapshot pin register therefore reaches a spare at
the north end of its gap, up to about 119 um (the height of D) from the
lowest register. Its 238 um of new wire into and out of the spare cost
0.41 ns at the weakest output before any run along a row, more than the
allowance, on a path that holds only a pin buffer and a register in
2.393 ns (section 5.1). This is a stated limit, and the spare cells do not
cover such a fix within the allowance.

11.4 Placement and protection
-----------------------------

The groups are inserted by ``flow/common/spare_cells.tcl`` after global
placement, ahead of resizing, detailed placement, the clock tree and
routing. At the top the insertion runs before the rows of the gaps beside
D are freed, so that no group lands in them. Each group is placed as one
block in one row, at the free legal place nearest the middle of its grid
cell and inside that cell, clear of macros, macro halos, placement
blockages (the keep-outs and the blocked gap rows) and fixed cells (the
snapshot pin registers of the top). Rows are tried from the middle of the
grid cell outwards. The insertion writes a record of every spare cell with
its master, place and orientation (``spare_groups.txt`` among the level's
reports), with which the spare check compares the final layout.

Each cell is named ``spare_<column>_<row>_<kind>_<n>``, with columns
counted from the west and rows from the south of the core, both from 0, and
n counting the cells of one kind in the group from 0 (for example
``spare_2_5_nand2_1``, ``spare_2_5_gate_0`` and ``spare_2_5_flop_0``). The
group's tie nets are named ``spare_<column>_<row>_<tie>_net`` (for example
``spare_2_5_tielo_1_net``), and the net from its flop to the next
chained flop ``spare_<column>_<row>_scan``. The following table gives how
each step of the flow leaves the groups in place.

=================================  ==========================================
Step                               Protection
=================================  ==========================================
Synthesis                          the groups are inserted after it, and
                                   after the floorplan's buffer removal
Resizing and repair                dont_touch from insertion on every spare
                                   cell except the clock gate and the flop,
                                   and on every tie net, so design and
                                   timing repair, buffer removal and tie
                                   repair leave them
Detailed placement                 placement status FIRM (FIXED in DEF),
                                   which also holds them through ECO
                                   legalization
Clock tree                         the flop is a sink of the tree (of the
                                   root in the tile, of its chain
                                   neighbour's clock net at the top); the
                                   gate's CLK stays open while the tree is
                                   built and then joins a leaf of it
Detailed routing                   antenna repair returns a spare whose net
                                   takes a diode as PLACED at its place,
                                   and ``flow/common/spare_firm.tcl`` sets
                                   it FIRM again after the stage (top)
Fill                               fillers go into empty sites only
=================================  ==========================================

The clock gate and the flop never take dont_touch. The tree builder
connects to both and stops on a dont_touch sink (ODB-0370), and hold
repair puts buffers ahead of their scan enable and scan data pins, which
odb refuses on a dont_touch cell (RSZ-3009 in the first tile run). Their
FIRM status holds their places, and the spare check fails if repair
resized either of them.

11.5 Clock, reset and scan of the spare flop
--------------------------------------------

Each group takes the clock domain of the chained flop nearest its spare
flop. A domain that no group takes then gets the group nearest the middle
of that domain's chained flops, and the insertion log names that group
(FLW-9307). In the tile every group takes clk_core. At the top the logic
of clk_fab (the m_axis register, the FIFO's read side and their
synchronizers) is small and lies away from the grid points, and the rule
gives it at least one spare flop, stitched into a clk_fab chain.

In the tile the flop's CLK hangs on its domain's root net from insertion
on, so that the tree builder takes it as one more register sink. Its
clock then arrives within the spread of its neighbours', and in shift
mode it shifts like any chained flop. In the first release 1.3 runs the
flop was clocked through the group's gate, which put it one gate delay
(about 0.14 ns at slow) behind every register of the tile. The tile
view's max_clock_tree_path grew from 1.355 to 1.479 ns, and the top's
tree, which balances its registers against that figure, took 64 delay
buffers where release 1.2 had 36.

At the top the flop is held off the root while the tree is built and
then joined to a leaf like the group's gate (SPARE_CLOCK_SOURCE = leaf),
under the rules below. The leaf may be gated. In shift mode every
functional gate is open, so the flop shifts like its neighbours, and in
function a flop on a gated leaf holds its tied D. On the root, as in the
tile, the top's spare flops became sinks of the ungated tree, whose 213
registers stand away from most groups, and the tree builder drew leaves
of 176 to 250 fF out to them, with slews up to 317 ps (development run
d8). On the clock net of its chain neighbour, a flop beside an ungated
register still hung on a branch net of 251 fF with a slew of 486 ps
(development run d9, first trial). A join after the tree puts each flop
on a leaf among the registers next to it.

The group's clock gate has GATE tied high through the group's tiehi_0, SCE
on scan_en, and GCLK open. Its CLK stays open while the tree is built,
because on the root net the tree builder balanced each gate against the
register tree with about three sg13g2_buf_16 delay buffers (84 in the
first tile run, which took 2.0 mW of the tile's 25.4 mW).
``flow/common/spare_clocks.tcl`` then joins it to a leaf net of its
domain's tree, which is a net whose loads are all clock sinks (registers,
clock gates and the tree's dummy loads) and no tree buffer. The following
table gives the rules of the join.

=====================  ======================================================
Rule                   Value
=====================  ======================================================
Loads before the join  at most 7, so that the fanout limit of 8 holds
Spare pins per net     at most 2
Distance               a sink of the net within 200 um of the spare's CLK pin
Choice                 the net whose nearest sink is nearest
Check                  slew of every net with a spare clock pin at most
                       150 ps, no slew, capacitance or fanout violation,
                       else the stage stops
=====================  ======================================================

At the top the tree builder's clusters hold at most 7 sinks
(CTS_CLUSTER_SIZE = 7, against 8 in the tile), so that the leaves near
each group have room for its gate and its flop. In a trial placement of
development run d9 with 8, the five leaves of the feeder's capture clock
within 155 um of group 7,0 (channel of S4 and S5) held 8 loads each, and
the nearest leaf with room was 394 um away. With 7 the tree took 799
buffers where it took 781 with 8, and the placed estimate of the top's
clock power (typical Liberty, default activity) was 15.0 mW, against
15.3 mW for release 1.2's top at the same stage.

The distance follows from the slew limit. A leaf is driven by
sg13g2_buf_16, whose output slew rises 0.375 ps/fF at slow. A branch of
200 um adds 29 fF of clock wire (0.145 fF/um) and 4.61 fF of pin, so 12.6
ps at the driver, and its 497 ohm adds about 21 ps at the far pin. The
leaves of the built trees reach at most 80 ps, so a joined net stays
within about 115 ps, under sign-off's clock slew limit of 150 ps. Since
GCLK drives nothing, the leaf may be a gated one and the gate's arrival
does not matter. In development run d9 the tile's 27 gates joined at
11.8 um (median) and 42.2 um (largest) from the nearest sink, and the
top's 32 gates and 32 flops at 13.5 um and 53.3 um. A fix that uses the
gate for a register that loads only with a stage's enable moves the
flop's CLK from its leaf to GCLK, the gate's CLK to the flop's former
leaf (so that the leaf keeps its fanout), and GATE from the tiehi net to
the enable. The group's mux2 then stays free for the fix's logic.

RESET_B is tied high through the group's tiehi. A fix that needs a reset
connects the pin in metal to the domain's reset net after the test_mode
multiplexer (section 3.3). The synchronizer's own output must not be used,
because its second stage is a chain flop and would clear the spare in
mid-shift.

The flop is stitched into the chain of its domain just ahead of the
nearest chained flop of that domain, with SCE on scan_en, SCD from that
flop's former scan source and Q to that flop's SCD. It is then shifted and
tested like any flop, and a later use keeps the chain whole. The tile's
27 spare flops join its 8 chains, which held 217 or 218 flops up to
release 1.2, 3.4 per chain on average. Which chain takes a flop depends
on placement, and a chain that took all 27 would hold 245 flops. At the
top the 32 spare flops and the five flag flops of release 1.3 join the
top's own chains, which held at most 266 flops in release 1.2, so no chain
can exceed 303. Both stay under the limit of 400 (section 7).

11.6 Metal-only change
----------------------

A change that uses spare cells adds, removes, moves and resizes no cell,
and leaves the fill in place. Only the wires and vias of the signal
layers change: Metal1 to Metal4 in the tile, and Metal1 to Metal5 at the
top, since the spare pins are on Metal1. The supply straps and the
TopMetal layers do not change. A tie net is cut where a spare's input is
taken from it.

Its scope is that of section 11, a few gates and at most one register
near one place. A fault repeated in all 12 lanes of a tile is outside that
scope, except where it needs only a few gates a lane, because the tile's
27 groups (2.3 a lane) stand on a grid and not by lane.

A change that alters the function follows the rule of the release 1.2 ECO
(section 10). Its RTL and test changes are held as patches in ``eco/``,
which are applied to a copy of the sources, and the synthesized netlist
of the patched copy is files.synth of the change's sign-off configuration.
That configuration includes the locked limits of the level, a [frozen]
table, and goals of its own for the change. The following table gives the
[frozen] settings.

========  ===================================================================
Key       Value
========  ===================================================================
start     the final database of the release that the change modifies
keep      ports, pins, pin_order, outline, clock_tree, base_layers (the
          same cells in the same places, fill included)
layers    the changed signal layers and their vias
except    each spare cell that the change uses (``spare_*``), with a reason
========  ===================================================================

A new wire to a spare input joins its driver on the net's highest layer,
near the spare, or the connection is repeated through a spare buffer. The
smallest spare input is the clock gate's GATE (0.181 um2 of gate), which
the technology LEF's cumulative ratio of 200 limits to 36 um2 of metal,
about 180 um of minimum-width wire, before the driver joins. No diode can
be added, since base_layers holds every cell.

The change is made by a flow stage of its own, in a new FLOW_VARIANT, in
the following steps (``flow/bulldog_var/eco2.mk``).

1. The spare pins are reconnected in the final database, each pin checked
   against the net that it must leave, and the wiring of every net whose
   pins change is removed. Nets that only lose a pin (the tie nets, and a
   net whose load moves to a spare) count as changed.
2. The changed nets are routed in a scratch session read from the DEF.
   There every other net, clock nets included, is a special net whose
   shapes (segments, vias and patches) are special wires, which the router
   neither moves nor routes. The router moves wires of unchanged nets
   otherwise, whether they are marked fixed or dont_touch. The route must
   end with no violation.
3. A changed wire within two tracks of a clock wire, outside 3 um of a
   connected pin and 1 um of the net's other pins, adds coupling that
   moves the clock arrivals. Such a clock wire is given a margin of two
   tracks on each side in the scratch session, and the changed nets are
   routed again, up to three passes.
4. The router's wiring of each changed net is encoded into the edited
   database and must read back as the router wrote it. The result is
   6_1_fill.odb of the new variant, with 6_1_fill.sdc beside it, because
   the stock report step reads both.
5. check_antennas runs, and the stage stops on any violation. Diode
   repair (repair_antennas) is never run, because it adds cells.
6. The corners are extracted, and the stock report and GDS steps follow.
7. Every unchanged net's wires and vias, the special nets, the cells and
   the pins are compared with the release's DEF
   (``scripts/wire_compare.py``), and every clock sink's arrival at slow,
   typical and fast with the release's (``scripts/clock_insertion.tcl``,
   one corner a session). The stage stops on any difference of wiring and
   on an arrival that moved by more than 1 ps, the resolution to which
   sign-off and the integration notes give times. With every clock wire
   unchanged, an arrival moves only by the coupling of a new wire nearby.

The change is signed off with its own configuration. The spare check
(section 7) runs on the changed layout with ``--used`` naming the spares
that the change uses, and the strict antenna check
(``scripts/antenna_strict.sh``) runs on its GDS. A change to the tile
alters the tile GDS that the top merges and the tile's timing views, so
it also reruns the top's sign-off, on a change configuration of the top
with the new tile GDS and views, and the flat timing of the top with the
new tile (``scripts/flat_timing.sh``).

12 Frame-parity change
======================

Release 1.4 adds the frame parity of section 2.6 to release 1.3's final
top by a change of the signal layers alone (section 11.6). The tile, the
floorplans, outlines, pins, pin order, placement, clock trees and base
layers are release 1.3's. The RTL register ``frame_parity`` of section 4.6
is the clk_fab group's spare flop, and two gates of the same group feed
it. The following table gives the cells that the change uses.

======================  ================  =================  ==========================================
Cell                    Master            Place (um)         Use
======================  ================  =================  ==========================================
spare_3_11_flop_0       sg13g2_sdfrbpq_1  621.60, 2196.18    parity register P
spare_3_11_xor2_0       sg13g2_xor2_1     604.80, 2196.18    next P: P xor toggle
spare_3_11_nor2_0       sg13g2_nor2_1     600.48, 2196.18    toggle: load and bit 62 of the FIFO word
output172               sg13g2_buf_1      719.04, 2283.12    port buffer of m_axis_tdata[61], input moved
======================  ================  =================  ==========================================

The group at grid cell 3,11 holds the top's only spare flop on clk_fab
(section 11.5), so the change takes its gates from the same group. The
m_axis register's bit 62 takes its D from an o21ai whose A1 input is the
load inverted and whose A2 input is bit 62 of the FIFO word at the read
address, inverted. The nor2 of these two is high exactly when the m_axis
register loads a word with bit 62 set, and the xor2 then inverts P. The
load therefore enters the data path and not the clock, so the group's
clock gate stays idle and the flop keeps its leaf of the ungated clk_fab
tree (clknet_4_3_0_clk_fab), as a port register must (section 7). The
group's mux2 would have served as a hold multiplexer, but an unchanged
net's Metal2 wire lies over its output pin, and the first routing trial
left two shorts there that no route without moving that wire can clear.

The inverted load is taken from the net of its buffer tree nearest the
nor2 (u_fifo/net4603, 40 um away). RESET_B joins the m_axis register's
reset after the test_mode multiplexer, on the net of that buffer tree
nearest the flop among those with fewer than 8 loads (net4763, 33 um), so
that no driver exceeds the library's fanout limit of 8. The flop's Q
drives the xor2, the port buffer output172, whose input leaves the unused
bit 61 of the m_axis register, and, as before, the next flop of its scan
chain.

The change routes ten nets: the four nets that gain a pin (u_fifo/net4603,
u_fifo/_0172_, net4763 and the flop's Q net spare_3_11_scan), the two new
nets u_fifo/frame_parity_toggle and u_fifo/frame_parity_next, and four
that lose a pin (net172, which fed output172, and the group's three tie
nets). Every other net keeps its wires and vias. Its sign-off
configuration is ``signoff/bulldog_var_eco2.toml``, whose [frozen] table
starts from release 1.3's final top, keeps ports, pins, pin order,
outline, placement, clock tree and base layers, allows Metal1 to Metal5
and Via1 to Via4 to change, and names the three spare cells. Its goals
add that no cell is added, removed, resized or moved, beside release
1.3's cell count and power bound.
