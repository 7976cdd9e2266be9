.. ===========================================================================
.. tile_signoff.rst
.. First routed resolver_tile and its whole sign-off run
.. ===========================================================================

==============================
resolver_tile routed sign-off
==============================

Run
===

The RTL is that of commit e12fd6d (``LANES`` = 12, no test_mode port on the
tile). The tile was placed with ``make place`` in ``flow/resolver_tile`` and
taken through clock tree, global and detailed routing, fill and GDS with the
ORFS targets ``cts route finish`` (variant base, eight pinned cores, slow and
fast corners loaded), in 7 minutes 12 seconds. Then
``signoff run signoff/resolver_tile.toml -j 8 --record`` ran every check on
``6_final.odb`` and ``6_final.gds``.

Two earlier sign-off runs on the same layout failed on configuration, not on
the layout. The first could not build the bench, because the tile's
configuration lacked the buffer SRAM's ``[[macro]]`` entry, and it compared
the scan ports without an ``[[inserted]]`` entry, so equiv and rtl failed.
The second passed everything but coverage: the tile's design description
named only the workload run, in which reset is low from time 0, so the
reset branches of the gated registers never ran (86.6% of lines). With all
twelve bench runs, and the quarter-wave table's unreachable default
excluded with its reason, lines and branches reach 100%.

Result
======

The run's verdict::

    SIGNOFF PASS resolver_tile: 27 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults, record

The following table gives its main figures.

==============================  =====================================
Figure                          Value
==============================  =====================================
Placed cells                    15,688 (13,431 logic cells synthesized)
Utilization                     68.7% of the core after routing
Setup slack, func, slow         +0.713 ns
Hold slack, func, fast          +0.033 ns
Clock latency, slow             1.462 ns
Clock skew                      0.244 ns
Port skew                       0.178 ns (bar 0.300 ns)
Clock slew, typical             68.6 ps
Router violations, DRC, LVS     0, clean, clean
Power (workload run)            23.27 mW
Static IR drop                  0.099% (1.19 mV), limit 1.5%
Mutants                         100% and 90% (tile modules only)
==============================  =====================================

The IR figure feeds the grid over the tile's own Metal5 pins, so it leaves
out the top's share, which the top's run must measure. The drop fed from
the top's TopMetal1 straps is not measured yet.
