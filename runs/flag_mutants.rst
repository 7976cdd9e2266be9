.. ===========================================================================
.. flag_mutants.rst
.. Directed mutant runs on the tie-flag logic
.. ===========================================================================

=============================
Mutants of the tie-flag logic
=============================

1 Run
=====

The tie flag of release 1.2 (Bulldog-VAR specification, sections 2.5 and
4.5) is carried by three registers (``group_tie``, ``cycle_tie`` and
``best_tie``), the flag half of each argmax tree and bit 60 of the result
word. The sign-off mutant draw of release 1.2 placed no mutant in this
logic, so it is covered by a directed run of its own. The design review
names such mutant runs among the cover of row R12-11 (Bulldog-VAR design
review, section 3).

Each mutant is a patch ``tests/mutants/flag_*.patch`` on ``rtl/``, of the
kinds that the sign-off draws. One bit of one operator, condition,
constant or register is inverted or stuck. A source line of
``reduction_argmax`` changes all four argmax instances at once. At its
start ``tests/mutants/flag_run.sh`` copies ``rtl/``, the testbench
``tb/bulldog_var_tb.sv`` and ``tests/cases/`` into its work folder, so
that edits in the tree during the run cannot mix into it. It builds the
testbench with Verilator once on the clean RTL and once for each mutant,
and plays the bench runs listed for it. Every run starts in the work
folder, because the testbench reads ``tests/cases/`` from its working
folder. The testbench compares every result word bit-exact, bit 60
included.

A mutant counts as caught only when the testbench reports wrong words and
each of them differs from the expected word in bit 60 alone. A crash, a
time-out or any other error is neither caught nor survived, and fails the
script. The script also fails when the clean RTL fails a run or when a
mutant's outcome differs from the one listed.

The random run with seed 1 holds the designed ties (two lanes of each
group, two groups, two cycles), so it is the run for most mutants. The
malformed run with seed 3 holds report words that follow a flagged
detection. The two mutants expected to survive play the runs that reach
their argument, and bit 1 of ``group_tie`` plays all twelve runs to show
which of them catch it.

The testbench prints no count of flagged words. The script therefore runs
the tie-flag check (``tests/tie_flags/tie_flags.py``) on its copy of the
cases before any build, stops if the check fails, and lists for each
clean run the flagged and expected words of the run's case from the
check's table. These are counts of expected words, not of words received,
and a run whose case has no row in the table fails the script.

2 Tie-flag check
================

The check reads ``results.hex`` of every case and counts the expected
words and those with bit 60 set. It fails when a report word (bit 63 set)
carries bit 60, when a file is missing, has no end line or holds a line
that cannot be parsed, when a case folder is not known to it, or when a
case in which ``model/generate_cases.py`` places tie detections holds no
flagged word. Every case but the workload holds such detections. The
workload holds one tie by chance.

``tests/tie_flags/run.sh`` runs the check on ``tests/cases/`` and then on
two edited copies, each of which must fail with the expected messages. In
the first the first report word of the malformed case has bit 60 set. In
the second every bit 60 is cleared, line 6 of the workload reads
``0000000000000000g`` and the full case has no ``results.hex``. It passed
and printed the following for ``tests/cases/``::

    case           segments  words  reports  bit 60  designed ties
    workload              1    256        0       1  no
    random                1    178        0      96  yes
    malformed             1     36       14       5  yes
    full                  1    268        0       5  yes
    reset_core           10    100        0      20  yes
    reset_fab             1    128        0       8  yes
    reset_both           10    100        0      20  yes
    reset_packet          8     40        0       8  yes
    tie flags: PASS

The first copy gave ``tie flags: malformed: report word 3 has bit 60
set``. The second gave one line for the unparsable line, one for the
missing file and one for each of the six other cases without a flagged
word. A copy of ``run.sh`` and the check in which the report rule was
removed failed, because the first copy then passed.

3 Results
=========

The script was run on the tree of commit 1d0268f with the changes of this
record, in which ``rtl/`` is that of 1d0268f, with the following command::

    taskset -c 12-14 bash tests/mutants/flag_run.sh /tmp/flag_work

Each patch applied with ``--fuzz=0`` and no offset, at the places of the
earlier runs. The RTL that the ECO's patches gave at commit f0b3b36 was
compared with ``rtl/`` and found identical. The clean RTL passed all
twelve runs. The following table gives the counts that the script listed.

============  =============  ==============  ===========
Case          Runs           Expected words  Bit 60 set
============  =============  ==============  ===========
workload      workload       256             1
random        seeds 1, 2     178             96
malformed     seed 3         36              5
full          seed 4         268             5
reset_core    seeds 5, 9     100             20
reset_fab     seeds 6, 10    128             8
reset_both    seeds 7, 11    100             20
reset_packet  seed 8         40              8
============  =============  ==============  ===========

The following table lists the mutants and their outcome. A place is a line
of ``rtl/``. The testbench stops after 10 errors, so 10 words means that
the run was cut there.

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

    flag mutant runs: 16 caught, 2 survived, 0 not as expected, 293 s
    flag mutant runs: PASS

Two mutants survive because they cannot change a result word. The padding
leaf of ``u_argmax_groups`` is the upper input of its pair and has
magnitude 0, so it never wins, and when group 2 is also 0 the pair is
flagged by the equal rule itself. Every detection's first candidate is
taken at R6 and loads ``best_tie`` from ``cycle_tie`` before its result
word is written, and report words never carry ``best_tie``, so its reset
value is never seen. The script lists both with this reason and would fail
if either were caught.

The script ran from 04:08:31 to 04:13:24 UTC (4 min 53 s) on cores 12 to
14, with a load average of 11.63 from other work at its start. Copying the
sources and the tie-flag check took 1 s and the clean build 28 s. The
clean runs took 27 s beside the first mutant build, and the 18 mutant
builds, two at a time on one thread each, took the rest. Two earlier runs
of the script, which differed from it only in its messages on a failed
copy or a failed tie-flag check, gave the same table in 249 s (load
average 0.43 at the start) and 294 s (8.20). To shorten the builds
the C++ is compiled without optimization, each mutant build takes the
Verilator runtime objects of the clean build, and a one-thread build
compiles the model as a single unit.

The script was also seen to fail on bad input. With ``--only flag_padding
--expect flag_padding=caught`` it reported ``survived, EXPECTED caught``
and failed after 54 s. On a copy of the tree in which the first report
word of the malformed case had bit 60 set, ``--only flag_reports`` stopped
before any build with the check's line ``tie flags: malformed: report
word 3 has bit 60 set`` and failed.

4 Earlier runs
==============

Before release 1.2's changes were part of ``rtl/``, the script built a
patched copy of release 1.1's sources, and the testbench of that copy
counted the flagged words it received. Its run on the RTL of commit
9fc6af0 took 224 s on two threads and gave the outcomes and word counts
of the table above.

An earlier run, on the cases of fce0d6f, found bit 1 of ``group_tie``
stuck at 0 uncaught in all twelve runs. No designed tie of group 1 decided
a detection alone, and no chance tie did. The random case now ends with
two configurations that each hold one tie detection of two lanes of one
group (hypotheses 725 and 726 of group 1, 848 and 849 of group 2), with
no other hypothesis at the maximum (Bench cases, section Ties). Their
result words, at positions 176 and 177 of the case, catch the mutant in
random 1 and random 2.

The following table compares the runs.

===================  ================================  ================================
Item                 Patched copy, RTL of 9fc6af0      ``rtl/`` of 1d0268f
===================  ================================  ================================
Outcome              16 caught, 2 survived, PASS       16 caught, 2 survived, PASS
Word counts          as in the table above             equal
Flagged words shown  received, per run                 expected, per case
Cores and jobs       two threads, two jobs             cores 12 to 14, two jobs
Script time          224 s                             293 s, 249 s at low load
===================  ================================  ================================

5 Not run
=========

No lost-reset mutant of the three flag registers was run. Each register is
loaded on its stage clock before the next stage uses it, so they are
expected to survive for the reason given for ``best_tie``, but this was
not shown. Mutants of a single argmax instance, as the sign-off draw would
plant them, were not run. A mutant that only clears a flag inside the tree
of group 1 or group 2 is expected to be caught by the added ties, but this
was not shown. The bit-60 storage of the FIFO words and
``m_axis_tdata[60]`` were not mutated. The mutants were run on the RTL
only, not on a netlist. Apart from the clean RTL and bit 1 of
``group_tie``, each mutant played only the runs listed for it, so the
table does not say which other runs would catch it.

The test of the bit-60-only rule on made-up log lines was run for the
earlier runs and not repeated, and the rule's code is unchanged. The CI
script was not run as a whole. Its steps ``tie_flags`` and
``flag_mutants`` were run on their own as described above.
