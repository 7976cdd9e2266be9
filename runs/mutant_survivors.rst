.. ===========================================================================
.. mutant_survivors.rst
.. Directed runs and reasons for the surviving sign-off mutants
.. ===========================================================================

======================================
Surviving mutants of the sign-off draw
======================================

Run
===

The ``mutants`` check of ``signoff`` draws its mutants from the frozen RTL,
so every run plants the same ones. The top's sign-off run s4eco
(``build/signoff/s4eco/mutants/mutants.csv``) caught 27 of 30 in the draw
over all modules and 17 of 20 in the control draw, and the tile's sign-off
run (``build/signoff/resolver_tile/mutants/mutants.csv``) caught 30 of 30
and 18 of 20. Both levels pass their bars, and eight mutants survived.

Each survivor was read where the sign-off plants it, in ``mutated.v``
beside its list, and planted again in the RTL as a patch under
``tests/mutants``. A patch is applied with ``patch -p1`` to a copy of
``rtl/`` in a temporary folder, and ``rtl/`` itself is never changed. The
RTL is that of commit 514f80b, unchanged since the freeze at e12fd6d.

To show that each top patch plants the sign-off's change, the project bench
was built on each patched copy and its twelve runs were compared with the
same runs of the sign-off's own mutant bench
(``build/signoff/s4eco/mutants/bench0/obj/bench`` with
``+signoff_mutant=N``, run read-only). The printed output of all twelve runs
was the same for every top survivor. The first patch for mutant 93 kept the
stored count while the count was idle, and its output differed. In the
netlist the idle hold goes through the inverted register output, and the
patch now does the same.

Results
=======

The following table lists the survivors and their outcome. Tile mutants
are named by their path inside ``resolver_tile``.

=====  ===  ===================================  ========================  ===========================================
Level  No.  Change                               Outcome                   Reason
=====  ===  ===================================  ========================  ===========================================
tile   93   ``start`` stuck at 1 in              caught by tests/mutants   lanes 6 to 11 go on scoring after the
            ``g_group[1].score_enable``          case tile_93              window, so their sums change while idle
tile   107  bit 3 of ``LAST_COUNT`` inverted     caught by tests/mutants   every lane scores 8 cycles more after a
            at the load of ``remaining``         case tile_107             start from idle
top    3    ``u_tile0.g_group[1].shadow_base``   not observable at the     the bit is 0 in every base phase that
            bit 5 (sub-frame 0) stuck at 0       ports                     sub-frame 0 can receive
top    7    bit 4 of lane 9's ``total_q``        not observable at the     a signed compare with zero reads only the
            inverted in ``total_q[lane] < 0``    ports (proved             sign bit
                                                 equivalent)
top    21   bit 0 of ``z_next``'s cleared low    not observable at the     sub-frame 0's accumulator never moves, and
            bits inverted, CORDIC unit 0         ports                     bit 0 lies below the table index
top    93   ``u_feeder.boundary`` bit 1          not observable against    it delays starts by up to two clk_core
            inverted at the register output      the specification         cycles and changes no word
top    95   ``u_tile2.busy`` stuck at 1          not observable at the     R1 takes lane sums only inside the
                                                 top ports; in the tile    detection window
                                                 caught by case tile_busy
top    101  ``configuration_pending`` stuck at   not observable at the     the term is never the deciding one in any
            0 in ``start_detection``             ports                     state that the ports can reach
=====  ===  ===================================  ========================  ===========================================

Tile survivors
==============

Both tile survivors change ``lane_sum`` only after the scoring window. The
tile is signed off with the top's bench, and in the top the reduction's R1
registers take the lane sums only while ``in_valid`` is set, which is
exactly the window, so no run of that bench can see them. The Bulldog-VAR
Interface (section 7.1) has the tile idle with its lanes gated after
ceil(1024/L) cycles until the next start, so its lane sums must hold.

The directed testbench ``tests/mutants/tile_scoring_tb.sv`` drives the
tile's ports alone. It shifts in twelve lane offsets, writes both steps and
runs four detections: one from idle, two back to back with the second's
base sent during the first, and one after a second configuration, with
valid flags 11, 01, 10 and 11. Every lane is checked in each of 480
cycles. The 86 cycles of each window are compared with the sums that
follow from the Bulldog-VAR specification (sections 2.4 and 4.4): the
accumulator starts at the shadow phase plus 128 less the lane's offset,
steps by the normal or the wrap step, and its top 8 bits index the table
of cos and sin. Cycles before the first window must read 0, and every other
cycle must repeat the cycle before it.

``tests/mutants/run.sh`` builds the testbench with Verilator on the clean
RTL and on each patched copy. It printed the following::

    unmodified RTL                                                         passes
    tile 93: start stuck at 1 in g_group[1].score_enable                   caught
    tile 107: bit 3 of LAST_COUNT inverted at the load of remaining        caught
    top 95: busy stuck at 1, planted in the tile                           caught
    mutant runs: 3 caught, 0 not caught
    mutant runs: PASS

The first mismatch of each mutant is a hold cycle, at cycle 111, the first
after detection A's window. Mutant tile 93 gave 666 lane mismatches, all
in lanes 6 to 11, tile 107 gave 288, and the tile copy of top 95 gave
1,332. The same script was also run once with a case that cannot be caught
(the top 7 patch, which the tile build does not read) and once with the
tile copy of top 95 applied to the clean RTL, and it failed both times as
it must.

Top survivors
=============

Mutant 3 sits on the shadow base of sub-frame 0 in tile 0. The base phase
b(0) = 64 psi(0) has no Doppler or acceleration term (Bulldog-VAR
specification, section 2.2), and the CORDIC unit clears the low six bits
of its phase at the last iteration, so the shadow holds 64 psi(0) + 128
and bit 5 is always 0.

Mutant 21 sets bit 0 of unit 0's phase at the last iteration, so the
shadow holds 64 psi(0) + 129. Sub-frame 0 has s = 0, so its lane offsets,
normal step and wrap step are all 0, and its accumulators keep that value
through the whole detection. The table index is bits 15 to 8, which the
extra 1 cannot reach.

Mutant 7 inverts bit 4 of one input of ``total_q[lane] < 0``. Since
``total_q`` is signed, the compare reads only bit 10. Yosys proved the
mutated ``center_reduction`` equivalent to the RTL (``equiv_make``,
``equiv_simple``, ``equiv_status -assert``, with every register and net
matched by name). The same proof with bit 10 inverted instead failed on
``abs_q`` bits 29 to 20, which are lane 9's.

Mutant 95 makes tile 2 score in every cycle. Every lane register is loaded
again at k = 0 (accumulator from base and offset, counter and wrap flag
from ``FIRST_AHEAD``, valid flags from the shadow), so the sums inside the
window are unchanged. Outside the window they change, but R1 is clocked
through a gate that ``in_valid`` enables, so the reduction never takes
them. The gate's other enable is scan_en, which is 0 in mode func.

Mutant 101 removes ``!configuration_pending`` from ``start_detection``.
The flag is set by a core reset, when the buffer is empty, and two cycles
after the parser applies a configuration. The configuration header was
taken only with the buffer empty and the feeder idle, boundary count 0
included, so ``start_configuration`` fires in the first cycle of the flag,
and the feeder stays in configuration until the flag clears. In that one
cycle the first entry after the packet has not yet moved the write
pointer, so the buffer is still empty and ``start_detection`` is false
either way. No formal proof was run for this
mutant.

Mutant 93 inverts bit 1 of the feeder's boundary count where it is read,
including the hold path of the idle count. While idle the count reads
2, 3, 0 in turn instead of 0, so a tile start, a configuration start and
the feeder's idle signal can each come up to two clk_core cycles late.
After a start the count still reads 0 exactly 85 cycles later, so nothing
starts earlier than in the RTL. The ports see the same words in the same
order, later. The workload frame took 22,082 cycles against 22,079, and
the limit of the Bulldog-VAR specification (section 4.7) is 22,145. No
figure of the specification fixes the latency to a cycle, and a test that
pinned it would fail on every change of the schedule, so no directed run
was written.

``tests/mutants/top_trace.sh`` backs these five reasons by simulation. It
runs the project bench's twelve runs on the clean RTL and on each top
patch through ``tests/mutants/port_trace.sv``, which records every change
of a port value at the falling clock edges and every transfer on s_axis
and m_axis, and compares the records. Where the sign-off plants a mutant
in one instance of a module that has several (a tile, a CORDIC unit), the
patch gives the copy's module a parameter and sets it on that instance.
The following table gives the result.

========  ===========  ===================  ===================  ==============
Mutant    Bench runs   Same port values     Same beats and       Other words
                                            words, other times   taken
========  ===========  ===================  ===================  ==============
3         12 pass      12                   0                    0
7         12 pass      12                   0                    0
21        12 pass      12                   0                    0
93        12 pass      0                    6                    6
95        12 pass      12                   0                    0
101       12 pass      12                   0                    0
========  ===========  ===================  ===================  ==============

The six runs of mutant 93 with other words are reset runs. The bench
places its resets from the results it sees, which arrive later, so other
words are cut.

Commands
========

The following commands were run from the repository's root, each pinned
to CPU cores 0 and 1 with ``taskset -c 0-1``::

    bash tests/mutants/run.sh /var/cache/bulldog-mutants/run
    bash tests/mutants/equivalence.sh
    bash tests/mutants/top_trace.sh /var/cache/bulldog-mutants/top

The following table gives their wall times.

==================  =============  ==========================================
Script              Wall time      Work
==================  =============  ==========================================
run.sh              62 s           four tile builds and runs
equivalence.sh      4 s            two Yosys proofs
top_trace.sh        8 min 54 s     seven top builds, twelve runs each
==================  =============  ==========================================

With no argument each script works in a temporary folder and removes it.
The tools were Verilator 5.046 and Yosys 0.69. The SRAM model for the top
traces is the kit's behavioural model, read from the PDK with FUNCTIONAL
defined, and the clock gate is ``tests/scan/sg13g2_slgcp_1.v``.

Not checked
===========

Mutants 3, 21, 93, 95 and 101 rest on the reasoning above and on the
twelve bench runs, not on a proof. The directed tile testbench reads
``lane_sum`` only, since ``scan_out`` is tied to 0 in the RTL. Nothing here
changes the sign-off's draw or verdicts, which still list the eight
survivors.

While the first patch for mutant 93 was tried, the project bench hung in
run reset_both, seed 11: Verilator stopped with "Inactive region did not
converge". The bench's ``wait_until`` was asked to wait 1.8e-12 ns, which
rounds to a zero delay, and ``reset_event`` then calls it again without end,
since its reset time still compares as later than ``$realtime``. A change
that moves the results in time can meet this too, and the sign-off would
count the hang as a caught mutant or as a failed run.

The tile is signed off with the top's bench, which cannot see a tile's
output while it idles. ``tests/mutants/tile_scoring_tb.sv`` checks that,
but it runs as an own test in CI and is not part of either sign-off
configuration. The hold of the lane sums while the tile idles is inferred
from the interface document, which states only that the tile idles with
its lanes gated.

Release 1.1
===========

The two-unit feeder changed the netlist, so the sign-off drew a new set of
mutants. The function run of commit 238a774 (``signoff run --only
coverage,mutants``) passed both bars, and the release 1.1 run drew the
same set. The following table gives the survivors of that draw.

=========  ====================================================  ==================================
Mutant     Change                                                Outcome
=========  ====================================================  ==================================
4 (all)    u_tile0.g_group[1].shadow_base bit 5 stuck at 0       Caught by the directed tile run
                                                                 ``tile_4``. At the top it cannot
                                                                 be seen: it lies in sub-frame 0,
                                                                 whose base phase is 64 psi with
                                                                 its low six bits zero.
7 (all)    u_reduction.total_q inverted in the sign test of      As mutant 7 of release 1.0,
           abs_q                                                 shown equivalent at the ports by
                                                                 ``tests/mutants/equivalence.sh``.
95 (ctl)   u_feeder.boundary bit 1 inverted                      Caught by the directed top run
                                                                 ``top_95_boundary``: results
                                                                 after some idle gaps come one or
                                                                 two cycles late.
97 (ctl)   u_tile2.busy stuck at 1                               Caught by the directed tile run
                                                                 ``tile_busy``.
101 (ctl)  u_feeder.configuration_pending stuck at 0 in the      As mutant 101 of release 1.0.
           start condition
=========  ====================================================  ==================================

No survivor lies in the new feeder logic (the units' round select, the
base-phase registers and the turn adder). The tile bench's first plan sent
base phases whose low six bits were all zero, so it could not show mutant
4; one base now has bit 5 set, as the base of an offset sub-frame has.

Mutant 95 is mutant 93 of release 1.0 in the new feeder. It inverts bit 1
of the boundary count at the register output (Yosys's ``$aldff``, pin Q),
and the sign-off's ``mutated.v`` takes the idle hold from that output as
well. While idle the count therefore reads 2, 3 and 0 in turn, so a tile
start or a configuration start that waits for a count of 0 can come up to
two clk_core cycles late. After a start the count first reads 0 exactly 85
cycles later, as in the RTL, so nothing starts early.
``tests/mutants/top_95_boundary.patch`` plants the change in a copy of the
RTL as ``top_93.patch`` did. The project bench built on the patched copy
and the sign-off's mutant bench of the release run
(``mutants/bench0/obj/bench`` with ``+signoff_mutant=95``, run read-only)
printed the same output with ``+verbose``, which gives every beat and word
with its time, in all twelve runs. The bench on the clean RTL printed
other times in all twelve. The ports thus see the mutant in the times of
s_axis_tready and of the result words, never in a word's value. The
workload frame stays at 22,114 cycles, since it is counted from the first
detection header, which moves too.

With the tiles idle the last detection boundary has passed, so the
Bulldog-VAR specification (sections 4.3 and 4.7) gives no reason for a
detection's latency to depend on how long the block was idle before it.
The directed testbench ``tests/mutants/idle_latency_tb.sv`` checks that at
the top ports without fixing the latency itself, so a change of the
schedule does not break it. clk_fab runs at the clk_core period with a
fixed phase, so that the crossing adds the same time to every word. After
the configuration packet of segment 0 of the reset_core case, the
segment's eight detections are sent one at a time, detection d after
120 + d idle cycles. Each word must match its expected word bit-exact, and
all eight must follow their last beat by the same time.
``tests/mutants/top_run.sh`` builds the testbench on the clean RTL and on
the patched copy, and printed the following::

    unmodified RTL                                                         passes
        idle gap 120 cycles: result 1224.911 ns after the last beat
        ...
        idle gap 127 cycles: result 1224.911 ns after the last beat
    1.1 draw 95: bit 1 of u_feeder.boundary inverted                       caught
        mismatch: detection 1 after 121 idle cycles: result 1224.911 ns after its last beat, detection 0: 1239.951 ns
        mismatch: detection 3 after 123 idle cycles: result 1232.431 ns after its last beat, detection 0: 1239.951 ns
        mismatch: detection 4 after 124 idle cycles: result 1224.911 ns after its last beat, detection 0: 1239.951 ns
    top mutant runs: 1 caught, 0 not caught
    top mutant runs: PASS

The following table gives the time from the last beat to the word for each
gap of that run.

========  =============  =============
Gap       Clean RTL      Mutant 95
========  =============  =============
120       1,224.911 ns   1,239.951 ns
121       1,224.911 ns   1,224.911 ns
122       1,224.911 ns   1,239.951 ns
123       1,224.911 ns   1,232.431 ns
124       1,224.911 ns   1,224.911 ns
125       1,224.911 ns   1,239.951 ns
126       1,224.911 ns   1,232.431 ns
127       1,224.911 ns   1,224.911 ns
========  =============  =============

The script took 25 s on three cores (two builds and two runs) and runs in
CI. The testbench checks the latency of detections only. The late
configuration start that the mutant also causes is not checked on its own,
and no formal proof was run. The testbench is not part of the sign-off
configuration, so the sign-off's draw still lists mutant 95 as a survivor.
