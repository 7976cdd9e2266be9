.. ===========================================================================
.. top_signoff.rst
.. First whole sign-off run of the routed bulldog_var
.. ===========================================================================

============================
bulldog_var first sign-off
============================

Run
===

``signoff run signoff/bulldog_var.toml -j 10`` on the first routed top
(commit de47d0d, ``runs/top_route.rst``), with the tile's views written
from its routed database and the tile's own run (SIGNOFF PASS) under
``build/signoff/resolver_tile``. It took 11 minutes, most of them in DRC.

Result
======

The run's verdict::

    SIGNOFF FAIL bulldog_var (not signed off): 27 passed; failed: slack, electrical, record; open: goals; not applicable: frozen, rebuilt, faults

The following table gives what passed and what failed.

====================================  =============================================================
Check                                 Result
====================================  =============================================================
bench, gatesim, coverage, mutants     pass (mutants 26 of 30 and 15 of 20 in this draw)
equiv, rtl, structure, crossings      pass
placement, macros, grid, routing      pass (router violations 0)
antenna                               pass; the tile's inputs are not checked, since its LEF has
                                      no ANTENNAGATEAREA (diodes were placed at every tile pin)
power, ir                             pass: 126.1 mW, static drop 0.145% fed at the TopMetal2 pins
drc, lvs, levels                      pass
clocks, corners, sdc, constrained     pass: clock skew 0.696 ns, port skew 0.376 ns (macros'
                                      bar 3% or 500 ps), latency 2.80 ns
slack                                 fail: setup -4.33 ns (slow), output setup -1.49 ns, hold
                                      -0.044 ns (fast)
electrical                            fail: 350 slew and 121 capacitance pins over (slow)
goals                                 open: frame cycles 22,079 against the locked 16-lane 16,684
record                                fail: no recorded row for the top
====================================  =============================================================

The worst setup path runs from ``u_tile0/lane_sum[109]`` to
``u_reduction/south_i[59]``. Its net was detoured round the tiles by the
global router, which cleared the crowded middle of the spine that way, and
a placement buffer drives 972 fF on it. Each miss stands in
``signoff/pending`` with its figure.

Not covered here: flat timing across the hierarchy (the top is timed by the
tile's views), and the drop through the top's grid into the tile, since the
tile counts its own 0.099% fed at its pins.
