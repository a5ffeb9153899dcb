r002-scratch-gate-dangling: buffers left without loads
=======================================================

With the supplies connected, the gate still failed on six unconstrained ends::

    gate: unconstrained end rebuffer3280/X
    gate: unconstrained end _29702_/Y
    gate: unconstrained end rebuffer3314/Y

Each of these cells drove an SRAM address pin before the macro-pin driver step moved that pin onto a
new buffer, which left the old driver with no load at all. Timing-driven global placement had put some
of them there (``rebuffer*``), and one was an inverter of the synthesized netlist.

Two changes followed. A pin whose net already has a single load gets its existing driver moved in
front of it instead of a new buffer, and buffers and inverters whose outputs drive nothing are removed
before repair. Later the drivers were moved ahead of global placement (r005), and the removal step
stays for buffers that placement repairs leave behind (2 to 13 per run since).

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Unconstrained ends
     - 6
     - 0
   * - Buffers removed
     - 0
     - 6
