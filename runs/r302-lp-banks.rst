r302-lp-banks: mcdi_lp with the bank gates, and its first whole sign-off
========================================================================

The second step gated the register banks that load under an enable and were
still on the free tree: the interpolator's local buffers (38 gates, 1,424
flops after synthesis), its label queue, block settings, window addresses and
two pixel stages, each lane's slot candidate and slot costs, the search
control's lane settings, twelve banks of the candidate generator, the filler's
winner write and the winner's vectors (commits ``c38426f`` to ``2485e35``).
Each gate's enable is the bank's existing load condition. The checker's five
gates were taken out again, because the labelling patch of ``mcdi_meco`` then
matched their gated copy of the checker's banks and left the released branch
unpatched, so ``mcdi_meco``'s netlist was no longer r204's. 129 gates stand in
the placed design.
Synthesis gave 31,489 cells, because every gated bank lost its load
multiplexers.

The smaller cell area gave a smaller core, and the spare grid then found no
centre for one module (``flow/spares.tcl``, an empty candidate). ``mcdi_lp``
now names ``mcdi_spare``'s core size (``flow/settings_mcdi_lp.tcl``), so the
outline, macro places and pins are the socket's. After that the layout closed:
setup +0.804 ns at ss and hold +0.093 ns at ff after extraction, no router
violation, no global-route edge over the reserve.

A whole sign-off (``make signoff-config CONFIG=mcdi_lp``) then passed 28
checks and failed one::

    PASS  power        4 of 4 items passed, 477 s
    PASS  clocks       16 of 16 items passed, 433 s
    FAIL  drc          3 of 4 items passed, 1579 s
          fail rule/npc.2: 1 of 'npc.2 : min. npc spacing, should be manually merged if less than : 0.27um' at (791.58, 727.40) in mcdi
    SIGNOFF FAIL mcdi_lp (not signed off): 28 passed; failed: drc

The notch lies between ``_26900_``, an ``and2_0`` placed flipped (R180), and
the ``o21ai_0`` on its east side. The flow pads ``and2_0`` on its west side
only, where its npc shape lies in the normal orientation, and the flip moves
that shape east. ``mcdi_lp`` now pads it on both sides in the tree and routing
stages (``and2_padding``), and the released revisions keep their setting.
Every own check after the sign-off passed (clock skew and transition, scan
shift, reset X check, spare check, spare-flop capture).

Power by group, from that sign-off (figures of the report, table by ``make
power-table``):

=============================  ==============  ==============  ========
group (tt, workload)           mcdi_spare      r302            change
=============================  ==============  ==============  ========
total                          125.93 mW       93.32 mW        -32.61
macro (fixed 32.0 included)    62.78 mW        41.36 mW        -21.42
sequential                     22.36 mW        15.03 mW        -7.33
clock                          14.55 mW        11.54 mW        -3.00
combinational                  26.24 mW        25.38 mW        -0.86
leakage                        0.13 mW         0.13 mW         0.00
=============================  ==============  ==============  ========

By unit the largest savings were the SRAMs (21.42 mW, 2.20 mW for each
window memory, 3.36 and 3.72 mW for the field memories, 2.78 mW for each
vector memory), the interpolator (7.30 to 2.86 mW), the clock tree (14.44 to
11.23 mW), the candidate generator (2.21 to 1.13 mW) and the search control
(0.89 to 0.38 mW). The four lanes saved 1.16 mW together. Port buffers, hold
buffers and the SRAM clock drivers rose by 0.37 mW. The step from r301 to
r302 separates the banks from the SRAM gates (12.2 mW against 20.4 mW), but
no run separates one bank from another. The sizing step of the plan was not
run, because the goal was met by 11.7 mW without it.

Other figures of that run: setup +0.454 ns (ss), hold +0.070 ns (ff), clock
skew 0.574 ns, clock-pin slew 121 ps at tt, port skew 0.398 ns, IR drop
0.29%, cell area 525,540 um2, die 5,495,984 um2, mutants 90% and 90%,
coverage 100% of lines.
