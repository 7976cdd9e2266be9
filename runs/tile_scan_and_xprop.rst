.. ===========================================================================
.. tile_scan_and_xprop.rst
.. Scan flush and four-state reset check of the routed tile
.. ===========================================================================

========================================
resolver_tile scan flush and reset check
========================================

Run
===

Both checks ran on the final netlist of the signed-off tile,
``build/resolver_tile/results/ihp-sg13g2/resolver_tile/base/6_final.v`` (MD5
8a4a9d69ce8911fe78d5b3ba93e35b55), with the scripts of commit 50f4185. The
cell models come from the kit's typical Liberty through Yosys
``read_liberty`` and are written under ``build/``. That leaves out the clock
gate, so ``tests/scan/sg13g2_slgcp_1.v`` models it as a latch that is open
while CLK is low, holding GATE or SCE, and an AND with CLK. Both simulations
run in Icarus Verilog 13.0. The commands were the following::

    scripts/scan_shift_sim.py --netlist build/resolver_tile/results/ihp-sg13g2/resolver_tile/base/6_final.v \
        --top resolver_tile --hold scan_en=1 --hold rst_core_n=1
    scripts/four_state_sim.sh --netlist build/resolver_tile/results/ihp-sg13g2/resolver_tile/base/6_final.v \
        --top resolver_tile --clock clk_core=7.519 --reset rst_core_n --hold scan_en=0

The scan check traces each chain from its scan_in bit through buffers and
SCD pins to its scan_out bit, then shifts a random pattern through all
chains at the 40 ns scan clock for 464 cycles (400 plus 64) and finds, for
each scan_out bit, the delay at which it repeats its scan_in bit. The
reset check starts with every register unknown, holds rst_core_n low for
four clk_core cycles with the clock running, releases it, and checks every
output in each of eight idle cycles with ctl_cmd at 0.

Each script then builds a faulty copy of the netlist under ``build/`` and
must see it fail. For the scan check the copy swaps the SCD inputs of two
registers in different chains, and for the reset check it ties RESET_B high
on a register behind a gated clock that drives an output.

The generated models give each register output a delay of 0.1 ns. Without
it the tile's shift record was identical bit for bit, so with the Liberty
models the loss of bits behind the clock tree does not arise here. The delay
stays as a guard for deeper gated trees at the top.

Results
=======

Scan chains
-----------

All 1,738 scan registers lie on the eight chains, and no chain inverts.

==========  ===========  =============  ==============
Chain       Output       Traced length  Measured delay
==========  ===========  =============  ==============
scan_in[0]  scan_out[0]  217            217
scan_in[1]  scan_out[1]  217            217
scan_in[2]  scan_out[2]  217            217
scan_in[3]  scan_out[3]  218            218
scan_in[4]  scan_out[4]  217            217
scan_in[5]  scan_out[5]  217            217
scan_in[6]  scan_out[6]  217            217
scan_in[7]  scan_out[7]  218            218
==========  ===========  =============  ==============

Verdicts
--------

==================  ============================================  =======
Run                 Outcome                                       Verdict
==================  ============================================  =======
Scan flush          every chain matches its trace, no unknowns    PASS
Scan, faulty copy   chains 3 and 7 cross, each carries the other  FAIL
Reset check         0 of 224 output bits unknown in 8 cycles      PASS
Reset, faulty copy  scan_out[1] unknown in all 8 cycles           FAIL
==================  ============================================  =======

The scan script took 14 s in all, 7 s for each of its two simulations with
tracing, and the reset script 5 s. Each exits with a non-zero status on any
failure, on a missing tool or file, and when its faulty copy passes. The
reset check's faulty copy tied the reset of ``offset[289]``, a lane offset
register on the gated offset clock.

Limits
======

The scan check drives scan_en and the resets as constants, so it does not
exercise capture or the switch between shift and capture. Only the chain
ports are compared, and the timing of the shift paths remains with
sign-off. The reset check looks at the outputs only, so an unknown register
whose value does not reach an output within eight idle cycles passes
unseen. Both faulty copies edit the first netlist given, which must hold
registers of the top module.
