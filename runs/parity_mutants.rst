.. ===========================================================================
.. parity_mutants.rst
.. Bench checks and directed mutants of the frame parity
.. ===========================================================================

=================================
Mutants of the frame-parity logic
=================================

1 Bench checks
==============

Release 1.4 sends the frame parity in bit 61 of every m_axis word
(Bulldog-VAR specification, section 2.6, and Bulldog-VAR Interface,
sections 3.1 and 3.2). The bench of release 1.3 is changed by
``eco/40_bench.patch``, which ``scripts/eco_sources.sh`` applies to the
copy under ``build/eco2/src``. It checks bit 61 in two ways in every run.

The bench keeps a parity of its own from the words it takes. The falling
edge of rst_fab_n clears it, each word with bit 62 set inverts it before
that word is compared, and rst_core_n leaves it as it is. Bit 61 of every
word must equal it. A report word must also have bits 60:52 clear, and a
run in which words arrive but none has bit 62 set fails. Because the m_axis
register loses a loaded word only to rst_fab_n, which clears the parity
too, counting the words taken gives the same parity as counting the
words loaded.

The scoreboard still compares all 65 bits with ``results.hex``, which the
patched model now fills with bit 61. That bit holds only for the case
played once from the power-on reset, with every word taken (Bench cases,
first section). The scoreboard therefore leaves bit 61 out of its compare
after the first fab reset of a run and for every instance after the first.
In the runs without resets every word is compared in bit 61 with the case,
and in the reset runs bit 61 rests on the bench's own parity.

The bench reads its cases from ``build/eco2/src/tests/cases/``, and
``+cases=FOLDER`` names another folder. Both checks report through the
bench's ``BENCH FAIL`` lines.

2 Sign-off bench run
====================

The bench was run on the patched copy with the following commands. The
copy came from ``eco/10_rtl.patch``, ``eco/20_model.patch`` and
``eco/40_bench.patch`` with SHA-256 prefixes a830c91f605d, 9878bde45308 and
de145def1eaf, on commit 5fe9cab, and was found equal to a fresh copy from
the same patches apart from the paths in its ``design.json``::

    bash scripts/eco_sources.sh
    taskset -c 13-14 signoff run signoff/bulldog_var_eco2.toml --only design,bench \
      --out build/signoff/eco2_bench

It ended with ``SIGNOFF PARTIAL``, with ``design`` at 14 of 14 items and
``bench`` at 16 of 16 items. The bench check took 43 s with its build,
and the twelve runs took 7.2 s together (``rtl_simulation_s`` 7.215,
against 5.275 in release 1.3's sign-off). The workload run gave
``bench_frame_cycles`` 22,114, as in release 1.3. The following table gives
the counts that each run printed on its ``frame parity`` line.

====================  =====  ============  ==========  ==================
Run                   Words  Frame starts  Bit 61 set  Compared with case
====================  =====  ============  ==========  ==================
workload              256    1             256         256
random, seed 1        178    48            85          178
random, seed 2        178    48            85          178
malformed, seed 3     36     9             19          36
full, seed 4          268    2             256         268
reset_core, seed 5    71     54            36          0
reset_fab, seed 6     287    17            131         2
reset_both, seed 7    47     31            36          0
reset_packet, seed 8  270    108           216         0
reset_core, seed 9    76     58            37          0
reset_fab, seed 10    417    24            198         6
reset_both, seed 11   45     28            35          0
====================  =====  ============  ==========  ==================

3 Mutant runs
=============

``tests/parity_mutants/run.sh`` builds its own patched copy with
``ECO_COPY`` set to its work folder, so that a rebuild of
``build/eco2/src`` during the run does not mix into it. Each mutant is a
patch ``tests/parity_mutants/NAME.patch`` on the copy's ``rtl/``, all of
them in ``result_fifo.sv``. The script builds the bench with Verilator
once on the clean copy and once for each mutant, and plays the runs
listed for it with ``+period_ns=7.519``.

A run counts as failed only when every ``BENCH FAIL`` line is the parity
check's, or a scoreboard or offered-word line whose words differ in bit 61
alone. Any other line, a crash, a time-out or a run without a last
``BENCH PASS`` or ``BENCH FAIL`` is an error and fails the script, as does
a clean run that fails or a mutant that every run passes. Before any build
the script stops if its judge misreads one of eight made-up results (a
pass, a parity failure, a word wrong in bit 61, another failure, a crash,
a pass after a failure, an unread line and a time-out).

The script keeps ``result_fifo`` as a class of its own (``no_inline``)
and gives each mutant the clean build's unchanged C++ files with their
times, so that a mutant inside the FIFO compiles one file. A mutant that
changes a reset of the parity register changes the top's schedule and
rebuilds all of it, so the C++ is compiled without optimization.

The script was run on commit 5fe9cab with the patches of section 2 and the
files of this record, on cores 13 and 14, which other jobs also used::

    taskset -c 13-14 bash tests/parity_mutants/run.sh
    taskset -c 13-14 bash tests/parity_mutants/run.sh --all-runs

The following table gives the outcome. The third column is that of the
first command, and the last column lists the runs that failed when
``--all-runs`` played all twelve runs for every line.

=====================  ==========================  ================  ==================================
Mutant                 Change                      Listed runs       Runs failed of twelve
=====================  ==========================  ================  ==================================
parity_stuck_0         register stuck at 0         workload: caught  12
parity_stuck_1         register stuck at 1         random 1: caught  11 (all but the workload)
parity_bit_63          inverted by bit 63 instead  malformed 3:      12
                       of bit 62                   caught
parity_tlast           inverted by TLAST instead   workload: caught  12
                       of bit 62
parity_every_load      inverted by every load      workload: caught  12
parity_no_fab_reset    reset lost, rst_fab_n       reset_fab 6,      4 (reset_fab 6 and 10,
                       leaves it                   reset_both 7:     reset_both 7 and 11)
                                                   caught in both
parity_fifo_clear      reset by the FIFO clear,    reset_core 5,     6 (reset_core, reset_fab and
                       so also by rst_core_n       reset_both 7:     reset_both runs)
                                                   caught in both
parity_core_reset      reset by rst_core_n as      reset_core 5,     6 (as parity_fifo_clear)
                       well                        reset_both 7:
                                                   caught in both
=====================  ==========================  ================  ==================================

All eight mutants are caught. The workload holds one frame, so the
register stuck at 1 passes it. The two mutants that clear the parity on a
core reset also fail the offered-word check in reset_core 5, where the
m_axis register holds a word across a core reset and its bit 61 falls.

The first command ended with ``parity mutant runs: 11 caught, 0 not as
expected, 170 s`` and ``PASS`` (wall 170 s, 279 s of CPU, load average 5.69
at its start). The copy and its cases took 23 s and the clean build 28 s.
The clean runs took 25 s beside the first mutant. Each of the three
mutants that rebuild the top took 43 s, the bench with the inverted parity
25 s and each of the others 7 s to 9 s, with its runs. The second command
took 228 s (load average 8.50). Two earlier runs, which differed from the
script only in the order of the builds or in how it reads the file lists,
took 327 s and 286 s at a load average of 10 to 11.

Each mutant's build holds about 160 MB, so the script now removes it after
the mutant's runs, and its work folder keeps 174 MB instead of 1.9 GB. With
that change the first command gave the same table in 118 s (189 s of CPU,
load average 3.53 at its start).

4 Checks seen to fail
=====================

Three lines of the script are bad inputs of the bench's own checks, and
each must fail through its own check alone. The following table gives
them, from the first command of section 3.

=====================  ===================================  ==================  ===========================
Line                   Bad input                            Runs                Failure lines
=====================  ===================================  ==================  ===========================
bench_parity_inverted  the bench's parity starts at 1       workload,           parity check only, 10 in
                       after rst_fab_n                      reset_core 5        each run
cases_parity_inverted  bit 61 of every expected word        workload,           scoreboard only, bit 61,
                       inverted                             malformed 3         10 in each run
report_bit_60          report words loaded with bit 60 set  malformed 3         report check 5, scoreboard
                                                                                on bit 60 5
=====================  ===================================  ==================  ===========================

With ``--all-runs`` the bench with the inverted parity failed all twelve
runs. The inverted cases failed the seven runs that compare words with the
case's bit 61 and passed the five that compare none, as section 2 leads
one to expect.

The script itself was seen to fail twice. With ``--only parity_stuck_0
--expect parity_stuck_0=survived`` it reported ``caught, 1 of 1 runs
failed (workload), EXPECTED survived`` and exited with status 1 after 69 s.
A copy whose judge printed ``pass`` for every failed run stopped before
any build with ``judge check: parity.log with status 0 gave 'pass',
expected 'fail parity=1'``.

5 Not run
=========

The mutants were run on the RTL only. The parity register of the changed
top is a spare flop connected by a metal-only change, and its wiring is
not checked here. No gate-level run of the bench on the changed top's
netlist was made. The sign-off mutant draw and the coverage check were not
run on the patched copy (``--only design,bench``).

In the reset runs few words or none are compared with the case's bit 61,
so bit 61 there rests on the bench's own parity alone. The reset_packet
run cannot catch a parity that a core reset clears. Each of its passes
sends one whole segment of five words in two frames, so the parity is 0
at every core reset. The scripts of continuous integration do not run
``tests/parity_mutants/run.sh`` yet.
