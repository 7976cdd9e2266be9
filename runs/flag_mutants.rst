.. ===========================================================================
.. flag_mutants.rst
.. Directed mutant runs on the tie-flag logic
.. ===========================================================================

=============================
Mutants of the tie-flag logic
=============================

Run
===

The tie flag of release 1.2 (Bulldog-VAR specification, sections 2.5 and
4.5) is carried by three added registers (``group_tie``, ``cycle_tie`` and
``best_tie``), the flag half of each argmax tree and bit 60 of the result
word. The sign-off mutant draw on the patched RTL placed no mutant in this
logic, so it is covered by a directed run of its own. The design review
names such mutant runs among the cover of row R12-11 (Bulldog-VAR design
review, section 3).

Each mutant is a patch ``tests/mutants/flag_*.patch`` on the patched copy,
of the kinds that the sign-off draws. One bit of one operator, condition,
constant or register is inverted or stuck. A source line of
``reduction_argmax`` changes all four argmax instances at once.
``tests/mutants/flag_run.sh`` builds the patched copy in its own folder
with ``scripts/eco_sources.sh``, then builds the patched bench with
Verilator once for the clean copy and once for each mutant, and plays the
bench runs listed for it. The patched bench reads its cases from
``build/eco1/src``, so the runs start in a folder of their own in which
that path leads to the script's copy. A mutant counts as caught only when
the bench reports wrong words and each of them differs from the expected
word in bit 60 alone. A crash, a time-out or any other error is neither
caught nor survived, and fails the script. The script also fails when the
clean copy fails a run or when a mutant's outcome differs from the one
listed.

The random run with seed 1 holds the designed ties (two lanes of each
group, two groups, two cycles), so it is the run for most mutants. The
malformed run with seed 3 holds report words that follow a flagged
detection. The two mutants expected to survive play the runs that reach
their argument, and bit 1 of ``group_tie`` plays all twelve runs to show
which of them catch it.

Results
=======

The script was run with two threads on the RTL of commit 9fc6af0, which is
that of fce0d6f, with the cases described in section "Ties inside groups 1
and 2" below. The clean copy passed all twelve runs, with bit 60 set in 96
words of each random run, 5 of malformed, 5 of full, 7 and 7 of
reset_core, 6 and 7 of reset_both, 54 of reset_packet, 19 and 27 of
reset_fab and 1 of workload.
The following table lists the mutants and their outcome. A place is a line
of the patched copy. The bench stops after 10 errors, so 10 words means
that the run was cut there.

===================  =======================  ==========================  ================  ============================
Mutant               Place                    Change                      Runs              Result
===================  =======================  ==========================  ================  ============================
flag_result_0        center_reduction.sv:400  bit 60 of the result word   random 1          caught, 10 words
                                              stuck at 0
flag_result_1        center_reduction.sv:400  bit 60 of the result word   random 1          caught, 10 words
                                              stuck at 1
flag_reports         center_reduction.sv:400  select of bit 60 stuck at   malformed 3       caught, 10 words
                                              ``best_tie``, so report
                                              words carry the flag
flag_equal_0         center_reduction.sv:303  R6 equal-magnitude          random 1          caught, 10 words
                                              condition stuck at 0
flag_equal_1         center_reduction.sv:303  R6 equal-magnitude          random 1          caught, 10 words
                                              condition stuck at 1
flag_take_0          center_reduction.sv:302  flag loaded on a take       random 1          caught, 8 words
                                              stuck at 0
flag_take_1          center_reduction.sv:302  flag loaded on a take       random 1          caught, 10 words
                                              stuck at 1
flag_reset           center_reduction.sv:296  reset value of              random 1,         survived, as expected
                                              ``best_tie`` inverted       reset_core 5,
                                                                          reset_both 7,
                                                                          reset_packet 8
flag_cycle           center_reduction.sv:270  ``cycle_tie`` stuck at 0    random 1          caught, 8 words
flag_group_0         center_reduction.sv:230  bit 0 of ``group_tie``      random 1          caught, 2 words
                                              stuck at 0
flag_group_1         center_reduction.sv:230  bit 1 of ``group_tie``      all 12            caught, 1 word in each of
                                              stuck at 0                                    random 1 and random 2
flag_group_2         center_reduction.sv:230  bit 2 of ``group_tie``      random 1          caught, 2 words
                                              stuck at 0
flag_leaf            center_reduction.sv:215  bit 0 of the lane leaf      random 1          caught, 10 words
                                              flags inverted
flag_padding         reduction_argmax.sv:67   padding leaf flag inverted  random 1,         survived, as expected
                                                                          random 2,
                                                                          workload
flag_node_equal      reduction_argmax.sv:75   equal compare of a node     random 1          caught, 10 words
                                              inverted
flag_node_set        reduction_argmax.sv:76   flag of an equal pair       random 1          caught, 8 words
                                              inverted
flag_node_greater_0  reduction_argmax.sv:77   greater compare of a node   random 1          caught, 4 words
                                              stuck at 0
flag_node_greater_1  reduction_argmax.sv:77   greater compare of a node   random 1          caught, 6 words
                                              stuck at 1
===================  =======================  ==========================  ================  ============================

The script ended with the following lines::

    flag mutant runs: 16 caught, 2 survived, 0 not as expected, 224 s
    flag mutant runs: PASS

Two mutants survive because they cannot change a result word. The padding
leaf of ``u_argmax_groups`` is the upper input of its pair and has
magnitude 0, so it never wins, and when group 2 is also 0 the pair is
flagged by the equal rule itself. Every detection's first candidate is
taken at R6 and loads ``best_tie`` from ``cycle_tie`` before its result
word is written, and report words never carry ``best_tie``, so its reset
value is never seen. The script lists both with this reason and would fail
if either were caught.

The whole script took 3 min 44 s on two threads, on a machine with a load
average of 0.7 at its start. Building the patched copy with its cases took 16 s and the
clean bench 30 s, and the 18 mutant builds, two at a time on one thread
each, took most of the rest. A bench run takes 0.4 to 4.5 s. To shorten
the builds the C++ is compiled without optimization, each mutant build
takes the Verilator runtime objects of the clean build, and a one-thread
build compiles the model as a single unit.

The script was also seen to fail on bad input. With ``--only flag_padding
--expect flag_padding=caught`` it reported ``survived, EXPECTED caught``
and failed, and with ``--only flag_take_0 --expect flag_take_0=survived``
it reported the catch in random 1 and failed. With ``--only
flag_reports,flag_reset`` it passed. The test for a bit-60-only
catch was run by hand on made-up log lines. A wrong word that differs in
bit 0 or in TLAST, an incomplete instance beside a bit-60 word, a log cut
before its last line and a time-out all gave error, and only a log whose
wrong words differ in bit 60 alone gave a catch.

Ties inside groups 1 and 2
==========================

With the cases of fce0d6f, bit 1 of ``group_tie`` stuck at 0 survived all
twelve runs, a listed miss that failed the script. It clears the flag of a
tie between two lanes of group 1 (lanes 4 to 7) that decides the detection
with no other group at the same magnitude. The designed tie of two lanes
of one group used lanes 1 and 2, in group 0, and the chance ties of the
cases never made group 1's own flag the deciding one. Bit 2 was caught by
a single chance tie (h = 249 and 250, lanes 9 and 10 of cycle 20) at
position 123 of the random case.

The random case now ends with two more configurations, each with one tie
detection built like the other designed ties. Their Ka makes the two
hypotheses' model phases differ by a few counts, and every valid snapshot
places both within one table index. No other hypothesis reaches the
maximum, so the result word's flag comes from that group's flag alone.
The following table gives the two detections.

=====  ============  =====  =====  ========  ===
Group  Hypotheses    Cycle  Lanes  Position  Tag
=====  ============  =====  =====  ========  ===
1      725 and 726   60     5, 6   176       7a
2      848 and 849   70     8, 9   177       3a
=====  ============  =====  =====  ========  ===

Cycle 70 is not the last (85), in which lanes 4 to 11 are excluded. The
two detections come after every other detection of the case and draw from
the tie generator after every other tie, so the first 176 words of the
random case keep their content. The files of every other case, the
workload included, are unchanged. The generator's table of tie situations
gains two rows, and the generator stops with an error when no case holds
one of them. With the two configurations left out, it stopped with::

    RuntimeError: no case holds the tie situations group_1

The chance tie at position 123 also fills the group 2 row, so leaving out
the group 2 configuration alone would not stop the generator. The bench
now reports the two mutants as follows (random 1)::

    BENCH FAIL: 153141.456 ns, clk_core cycle 20367: word 177: got 4405e5c37a0d5ed5 last 0, expected 5405e5c37a0d5ed5 last 0 (instance 0, segment 0, position 176)
    BENCH FAIL: 99092.268 ns, clk_core cycle 13179: word 124: got 000192f77c06a0f9 last 0, expected 100192f77c06a0f9 last 0 (instance 0, segment 0, position 123)
    BENCH FAIL: 154511.182 ns, clk_core cycle 20549: word 178: got 4000f7473a11d350 last 0, expected 5000f7473a11d350 last 0 (instance 0, segment 0, position 177)

The first line is from bit 1 of ``group_tie``, the other two from bit 2.
Random 2 catches bit 1 at the same word. The added words also raise the
counts of mutants that were caught before, all at positions 176 and 177.
The following table compares the two runs of the script.

=====================  ====================================  ====================================
Item                   Cases of fce0d6f                      Added group ties
=====================  ====================================  ====================================
Random case            176 words, 94 with bit 60 set         178 words, 96 with bit 60 set
flag_group_1           survived all 12 runs                  caught, random 1 and random 2
flag_group_2           caught, 1 word                        caught, 2 words
flag_take_0            caught, 6 words                       caught, 8 words
flag_cycle             caught, 6 words                       caught, 8 words
flag_node_set          caught, 6 words                       caught, 8 words
flag_node_greater_0    caught, 3 words                       caught, 4 words
flag_node_greater_1    caught, 4 words                       caught, 6 words
Script                 15 caught, 3 survived, 1 not as       16 caught, 2 survived, 0 not as
                       expected, FAIL, 219 s                 expected, PASS, 224 s
=====================  ====================================  ====================================

Not run
=======

No lost-reset mutant of the three flag registers was run. Each register is
loaded on its stage clock before the next stage uses it, so they are
expected to survive for the reason given for ``best_tie``, but this was
not shown. Mutants of a single argmax instance, as the sign-off draw would
plant them, were not run. A mutant that only clears a flag inside the tree
of group 1 or group 2 is expected to be caught by the added ties, but this
was not shown. The bit-60 storage of the FIFO words and ``m_axis_tdata[60]`` were
not mutated. The mutants were run on the patched RTL only, not on the ECO
netlist. Apart from the clean copy and bit 1 of ``group_tie``, each mutant
played only the runs listed for it, so the table does not say which other
runs would catch it.

The sign-off bench was not run on the changed cases, because it reads the
patched copy in ``build/eco1/src``, which was not rebuilt for this run.
The clean copy of the script played all twelve bench runs on the changed
cases instead, with Verilator only.
