s001: lane count from the first synthesis
==========================================

The specification makes LANES (2 to 4) the block's only size parameter and asks
for the value whose first synthesis comes nearest to the planned 36,000 cells.
We synthesized the whole block at the commit that first passed the testbench
(``Core domain RTL`` commit), once for each value, with the flow's synthesis
script and the func SDC, registers kept as written, at the slow corner. Only the
default of ``LANES`` in ``rtl/mcdi_core.sv`` differed between the three runs.

.. list-table::
   :header-rows: 1

   * - LANES
     - cells
     - registers
     - area (um2, macros included)
     - synthesis slack estimate (ns)
     - block cycles (run ``test=workload``)
   * - 2
     - 27,491
     - 8,285
     - 2,407,070
     - 0.10
     - not run
   * - 3
     - 30,829
     - 8,752
     - 2,439,494
     - 0.05
     - 128
   * - 4
     - 34,335
     - 9,219
     - 2,472,405
     - 0.04
     - 109

A lane costs about 3,500 cells, so four lanes (34,335) are nearest to 36,000,
and LANES is 4 from here on. All ten testbench runs passed with four lanes in
Verilator, and the workload took 109 core cycles a block against the budget of
231 (the specification's estimate for four lanes was about 104 with row
changes).

The earlier trial synthesis of the flow, on an RTL that did not yet pass the
testbench, gave 30,417 cells at three lanes.
