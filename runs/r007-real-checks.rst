r007-real-checks: equivalence, early sign-off and crossings on the placed mcdi
==============================================================================

The first equivalence proof of the placed netlist against the RTL (r005's netlist) ended without an
answer after 12.5 minutes. The proof had been given neither the SRAMs' timing views, so it could not
use the synthesis stages as hints, nor the resets. With both, and with the RTL's unknown values
(array reads past their end) taken as free to match either value, the placed netlist proved
equivalent in 15 s. A gate changed by hand (an ``xor2_1`` made an ``xnor2_1``) in a copy of the
netlist made the proof fail, so it can fail. The tool's messages and settings are in
``tools/logs/equivalence.rst``.

The early sign-off passed lock, exceptions, constrained, sdc and placement (taps) in both modes::

    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
    PASS  sdc          23 of 23 items passed
    PASS  placement    2 of 2 items passed
    SIGNOFF PARTIAL mcdi (not signed off): 5 passed

A run of sign-off's crossings check on the placed DEF (through a copy of the configuration that
names it) first listed 83 unlisted crossings in functional mode: the four handshake synchronizers,
the fabric reset into its core-side synchronizer, the configuration shadow and the block count. With
[[crossing]] entries for them it passed 10 of 10 items.

.. list-table::
   :header-rows: 1

   * - Figure (RTL of 05:17, 34,264 cells, 9,212 registers)
     - Value
   * - core_clk WNS / TNS at ss, placed
     - +0.394 / 0.00 ns
   * - fab_clk WNS / TNS at ss, placed
     - +3.749 / 0.00 ns
   * - Worst hold at ff, ideal clocks
     - +0.06 ns
   * - Utilization (cells, taps, macros)
     - 48.7%
   * - Worst address or mask pin to driver
     - 16.6 um
   * - Worst dout1 pin to first register
     - 26.0 um
   * - Equivalence
     - exit 0 in 15 s
   * - Early sign-off
     - PARTIAL, 5 of 5 checks passed

Unchecked: the proof compares functional mode only (``scan_en`` held at 0); shift through the chains
is for a simulation of its own.
