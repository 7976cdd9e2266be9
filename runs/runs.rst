.. ===========================================================================
.. runs.rst
.. Table of the decisive runs of both levels
.. ===========================================================================

=========
Run table
=========

The following table lists the runs that decided something, in order. WNS,
TNS and hold are at the slow corner for setup and over both corners for
hold, in ns. Overflow is the global router's count of overflowing cells,
and DRC is the router's violation count after detailed routing. Area is the
standard-cell area in um2.

====  ==============  =======  ==========  ======  ======  =======  ========  =====  ========  ================================
Run   Level           Commit   Stage       WNS     TNS     Hold     Overflow  DRC    Area      Record
====  ==============  =======  ==========  ======  ======  =======  ========  =====  ========  ================================
1     resolver_tile   3ef47a4  synthesis   n/a     n/a     n/a      n/a       n/a    262,232   tile_synthesis_counts.rst
2     bulldog_var     9395336  synthesis   n/a     n/a     n/a      n/a       n/a    n/a       top_synthesis_counts.rst
3     resolver_tile   5d3dea7  placement   0.000   0.000   +0.102   n/a       n/a    295,459   tile_placement.rst (16 lanes)
4     resolver_tile   11d3578  placement   0.000   0.000   +0.096   n/a       n/a    227,894   tile_placement.rst
5     bulldog_var     11d3578  placement   -0.683  -114.5  n/a      n/a       n/a    n/a       top_placement.rst (scan_en)
6     bulldog_var     11d3578  placement   0.000   0.000   -0.546   10        n/a    380,458   top_placement.rst
7     resolver_tile   e12fd6d  GDS         0.000   0.000   +0.033   0         0      255,493   tile_signoff.rst
8     bulldog_var     1dc606b  clock tree  0.000   0.000   +0.027   n/a       n/a    n/a       top_route.rst
9     bulldog_var     de47d0d  GDS         -3.480  -48.94  -0.043   10        0      n/a       top_route.rst
10    bulldog_var     1f7307a  global      -0.606  -2.639  -0.055   7         n/a    n/a       top_closure.rst (s2)
                               route
11    bulldog_var     1f7307a  global      0.000   0.000   +0.080   0         n/a    n/a       top_closure.rst (s4)
                               route
12    bulldog_var     1f7307a  GDS         -0.015  -0.015  -0.025   0         0      454,647   top_closure.rst (s4)
13    bulldog_var     56b0646  ECO         0.000   0.000   +0.010   0         0      455,126   top_closure.rst (s4eco)
14    bulldog_var     a0b5abc  ECO         0.000   0.000   +0.010   0         0      n/a       top_closure.rst (s4eco2)
15    resolver_tile   7734c20  sign-off    0.000   0.000   +0.033   0         0      255,493   release_signoff.rst
16    bulldog_var     7734c20  sign-off    0.000   0.000   +0.010   0         0      455,148   release_signoff.rst
17    bulldog_var     a0b54f2  global      0.000   0.000   +0.080   0         n/a    n/a       kit_liberty_and_antennas.rst
                               route                                                           (d1)
18    bulldog_var     1eab3d3  ECO         0.000   0.000   +0.057   0         0      n/a       kit_liberty_and_antennas.rst
                                                                                               (d1eco2)
19    bulldog_var     a4b4ed4  sign-off    0.000   0.000   +0.052   0         0      457,485   kit_liberty_and_antennas.rst
                                                                                               (d1eco6)
20    resolver_tile   577daa9  release     0.000   0.000   +0.033   0         0      255,493   release_1_0.rst
21    bulldog_var     577daa9  release     0.000   0.000   +0.052   0         0      457,485   release_1_0.rst
22    bulldog_var     238a774  global      0.000   0.000   +0.082   0         n/a    n/a       top_1_1.rst (t1)
                               route
23    bulldog_var     3ea4609  ECO         0.000   0.000   +0.040   0         0      374,225   top_1_1.rst (t2eco)
24    bulldog_var     3ea4609  ECO         n/a     n/a     n/a      n/a       n/a    n/a       top_1_1.rst (t2eco2)
25    bulldog_var     3ea4609  ECO         0.000   0.000   +0.081   0         0      374,318   top_1_1.rst (t2eco3)
26    bulldog_var     520d7a7  ECO         0.000   0.000   +0.076   0         0      374,804   top_1_1.rst (f1eco)
27    resolver_tile   520d7a7  release     0.000   0.000   +0.033   0         0      255,493   release_1_1.rst
28    bulldog_var     520d7a7  release     0.000   0.000   +0.076   0         0      374,804   release_1_1.rst
29    bulldog_var     9923ae6  ECO         -1.114  -3.316  +0.048   0         0      n/a       top_1_1.rst (f1eco4)
30    bulldog_var     9923ae6  ECO         0.000   0.000   +0.076   0         0      375,076   top_1_1.rst (f1eco5)
31    resolver_tile   923056b  release     0.000   0.000   +0.033   0         0      255,493   release_1_1.rst
32    bulldog_var     923056b  release     0.000   0.000   +0.076   0         0      375,076   release_1_1.rst
33    resolver_tile   44b0d74  release     0.000   0.000   +0.033   0         0      255,493   eco_1_2.rst (rebuild)
34    bulldog_var     44b0d74  release     0.000   0.000   +0.076   0         0      375,076   eco_1_2.rst (rebuild)
35    bulldog_var     n/a      ECO         -0.223  n/a     -0.020   n/a       0      n/a       eco_1_2.rst (e1)
36    bulldog_var     n/a      ECO         -0.063  n/a     -0.016   n/a       0      n/a       eco_1_2.rst (e2)
37    bulldog_var     n/a      ECO         -0.011  n/a     +0.011   n/a       0      n/a       eco_1_2.rst (e3)
38    bulldog_var     123d7c4  ECO         0.000   0.000   +0.030   n/a       0      n/a       eco_1_2.rst (e4)
39    bulldog_var     9fc6af0  ECO         0.000   0.000   +0.053   n/a       0      376,395   eco_1_2.rst (e5)
40    resolver_tile   212ef17  release     0.000   0.000   +0.033   0         0      255,493   release_1_2.rst (stopped)
41    resolver_tile   13c4e6e  release     0.000   0.000   +0.033   0         0      255,493   release_1_2.rst
42    bulldog_var     13c4e6e  release     0.000   0.000   +0.053   0         0      376,395   release_1_2.rst
43    resolver_tile   f0b3b36  release     0.000   0.000   +0.033   0         0      255,493   release_1_2.rst
44    bulldog_var     f0b3b36  release     0.000   0.000   +0.053   0         0      376,395   release_1_2.rst
45    resolver_tile   n/a      sign-off    0.000   0.000   -0.001   0         0      264,980   spare_cells.rst (t6)
46    resolver_tile   15eeb98  sign-off    0.000   0.000   +0.039   0         0      260,987   top_1_3.rst (c3)
47    resolver_tile   5cef0e9  sign-off    0.000   0.000   +0.039   0         0      260,884   top_1_3.rst (c4)
48    bulldog_var     56611a3  ECO         0.000   0.000   +0.077   0         0      386,310   top_1_3.rst (c5)
49    bulldog_var     6553167  sign-off    0.000   0.000   +0.069   0         0      385,260   top_1_3.rst (c6)
50    resolver_tile   n/a      sign-off    0.000   0.000   +0.039   0         0      261,310   top_1_3.rst (d8)
51    bulldog_var     11a8ef2  CTS         n/a     n/a     n/a      n/a       n/a    n/a       top_1_3.rst (d8, stopped)
52    resolver_tile   fb0968b  sign-off    0.000   0.000   +0.038   0         0      261,125   top_1_3.rst (d9)
53    bulldog_var     n/a      sign-off    0.000   0.000   +0.104   0         0      381,100   top_1_3.rst (d9, first top)
54    bulldog_var     fd941a5  sign-off    0.000   0.000   +0.100   0         0      373,171   top_1_3.rst (d9)
55    resolver_tile   e71f7b8  release     0.000   0.000   +0.038   0         0      261,125   release_1_3.rst (earlier run)
56    bulldog_var     e71f7b8  release     0.000   0.000   +0.100   0         0      373,171   release_1_3.rst (earlier run)
57    resolver_tile   8ad35c0  release     0.000   0.000   +0.038   0         0      261,125   release_1_3.rst
58    bulldog_var     8ad35c0  release     0.000   0.000   +0.100   0         0      373,171   release_1_3.rst
59    bulldog_var     b20c77d  change      n/a     n/a     n/a      n/a       2      373,171   release_1_4.rst (p0, stopped)
60    bulldog_var     n/a      sign-off    0.000   0.000   +0.100   0         0      373,171   release_1_4.rst (p1)
61    bulldog_var     ba6362b  sign-off    0.000   0.000   +0.100   0         0      373,171   release_1_4.rst (p2)
62    resolver_tile   49e6611  release     0.000   0.000   +0.038   0         0      261,125   release_1_4.rst (earlier run)
63    bulldog_var     49e6611  release     0.000   0.000   +0.100   0         0      373,171   release_1_4.rst (earlier run)
64    resolver_tile   31edf5e  release     0.000   0.000   +0.038   0         0      261,125   release_1_4.rst
65    bulldog_var     31edf5e  release     0.000   0.000   +0.100   0         0      373,171   release_1_4.rst
66    resolver_tile   cf55141  release     0.000   0.000   +0.038   0         0      261,125   release_1_4.rst (rerun)
67    bulldog_var     cf55141  release     0.000   0.000   +0.100   0         0      373,171   release_1_4.rst (rerun)
68    resolver_tile   345c83d  release     0.000   0.000   +0.038   0         0      261,125   release_1_4.rst (rerun)
69    bulldog_var     345c83d  release     0.000   0.000   +0.100   0         0      373,171   release_1_4.rst (rerun)
====  ==============  =======  ==========  ======  ======  =======  ========  =====  ========  ================================

Run 6's hold figure is with ideal clocks before any hold repair. Run 7 is
the tile's whole ``signoff run``, which gives SIGNOFF PASS. Run 9 started
detailed routing with ten one-track overflows outside the central column,
and its setup miss comes from reduction nets detoured round the tiles at
the middle of the spine. Runs 10 to 14 are the closure of the top with
the wider spine: run 10 gives the global route before repair, run 11
after it (worst setup +0.034 ns), run 12 the sign-off figures of the
routed top before its ECO (recovery -0.015 ns), and runs 13 and 14 the
ECO's own reports (worst setup +0.060 and +0.061 ns). Runs 15 and 16 are
``make signoff`` from a clean clone: the tile gives SIGNOFF PASS and the
top SIGNOFF OPEN, with worst setup slack +0.713 and +0.061 ns. The second
release run, of commit f67332f, repeats both rows exactly
(``release_signoff.rst``). Run 17 is the global route of the flow with the
overflow rule and the displacement report, equal to run 11. Runs 18 and 19
are the ECO stage with the kit's Liberty as two more corners: run 18 the
ECO's own figures, run 19 the top's sign-off after the antenna diodes, with
worst setup +0.105 ns. Runs 20 and 21 are release 1.0 (``release_1_0.rst``).
Runs 22 to 28 are the top of release 1.1 with the two-unit feeder
(``top_1_1.rst``). Runs 23 and 24 ran the scripts of commit 3ea4609 with
the ECO's earlier hold margins (0.05 ns, and 0.1 ns on every path), which
that commit replaced by the snapshot inputs' margin. Run 24 stopped in the ECO's detailed route (DRT-0352),
and runs 27 and 28 are the release 1.1 candidate run, whose own strict
antenna check failed on the top (``release_1_1.rst``). Runs 29 and 30 are
the ECO of the routed run f1 with the SRAM antenna rule of the next
commit, run on the scripts of commit 9923ae6 with that change in the
working tree. Run 29 also sized the snapshot input buffers, which the
commit leaves out (``top_1_1.rst``), and its figures are the ECO's own
reports over all four corners. Run 30's are sign-off's
(``signoff run --only``). Runs 31 and 32 are the release 1.1 run, which
rebuilt run f1eco5 exactly and passed every own step.

Runs 33 and 34 are the rebuild of release 1.1 from which the tie-flag ECO
starts, made by the release 1.1 target (then ``make release``) on commit
44b0d74, whose scripts are those of 923056b. Its top and tile GDS files
have the SHA-256 of release 1.1, so its figures are those of runs 31 and
32. Runs 35 to 39 are runs e1 to e5 of the tie-flag ECO (Tie-flag ECO:
runs e1 to e5). Runs 35 to 37 stopped in the ECO's repair, and their
figures are the ECO's own after the edit's route, with hold over all four
corners (the platform's and the kit's Liberty). Runs 38 and 39 give the
figures of ``signoff run --release`` on the finished layout. Run 38 failed
sign-off on the equivalence check and on the bench on the final netlist,
and run 39 gave SIGNOFF PASS for the ECO top.

Run 40 is a release 1.2 run that stopped at the tile's sign-off, whose
rebuilt check did not find the tile's views. Runs 41 and 42 are the next
release 1.2 run, which gave SIGNOFF PASS at both levels and failed one own
step (the flat-timing rejects test, which read release 1.1's paths). Runs
43 and 44 are the release 1.2 run (``release_1_2.rst``). The top of runs
42 and 44 has the netlist and GDS of run 39.

Runs 45 to 49 are development runs of release 1.3 with spare cells. Run
45 failed the tile's sign-off on its grid (spare supply pins on no net)
and by 0.001 ns of hold. Runs 46 and 47 gave SIGNOFF PASS for the tile,
run 46 with the release bars. Run 48's top missed the setup floor
(+0.146 ns, a scan input reordered by the pin placer) and two load
limits, and run 49's top failed sign-off on a clock slew, two clock
fanouts and the power goal (``top_1_3.rst``). Run 50 gave SIGNOFF PASS
for the tile with the spare flop on the tree, and run 51's top stopped in
its clock-tree stage on the spare clock joins (``top_1_3.rst``, run d8).
Runs 52 to 54 are run d9 (``top_1_3.rst``): run 52 gave SIGNOFF PASS for
the tile, run 53's top failed on one clock slew and on power (126.54 mW),
and run 54's top passed every check but the record, which was then
written from runs 52 and 54. Run 53's area is the sign-off figure to four
digits. Runs 55 to 58 are the release runs of release 1.3
(``release_1_3.rst``), both with SIGNOFF PASS at both levels and the
layouts of run d9. Runs 55 and 56 failed one own step (the spare check's
rejects test, which named 28 tile groups), and runs 57 and 58 are the
release.

Runs 59 to 65 are release 1.4's frame-parity change on release 1.3's
final top (``release_1_4.rst``), whose tile rows are release 1.3's tile
rebuilt. Run 59 (p0) stopped with two routing shorts at the mux2's output
pin, under an unchanged Metal2 wire. Run 60 (p1) failed sign-off's
crossings check (the qualified crossing named the RTL register, not the
spare flop that holds it) and its electrical check (a reset fanout of 9),
and was stopped. Run 61 (p2) passed
every check but frozen, whose configuration was then corrected, and the
record, which was then written from it. Runs 62 and 63 gave SIGNOFF PASS
at both levels and failed one own step (notes_registers, a missing build
folder), and runs 64 and 65 are the release. The DRC column of run 59
counts the router's violations; areas are sign-off's cell area. Runs 66
and 67 are ``make release`` of commit cf55141 on another machine, with the
stated-rate test as a listed miss, and runs 68 and 69 the same of commit
345c83d. Both built the same layouts.
