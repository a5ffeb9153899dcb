r301-lp-port-gates: mcdi_lp with the SRAM port clock gates alone
================================================================

The first step of ``mcdi_lp`` put each of the 16 SRAM ports on a clock gate of
its own (``rtl/mcdi_sram_port_clocks.sv``, commit ``56a4405``). Run p001 had
shown that the 16 clock pins draw 30.6 mW whatever the select, and that only
the window memories' read ports are selected in most cycles. The layout was
built with ``make gds CONFIG=mcdi_lp`` on mcdi_spare's settings and spare plan
(8 threads, CPUs 12-14), and its power measured with ``signoff run
signoff/mcdi_lp.toml --only power``::

    PASS  power        4 of 4 items passed, 221 s
    figures: power_mw=105.48

Synthesis gave 34,570 cells with 60 clock gates and 9,593 registers (16 more
than ``mcdi_spare``, the gates' ``selected`` registers). Placement, the tree
and routing closed as before: setup +0.992 ns at ss and hold +0.101 ns at ff
after extraction, no router violation, and no global-route edge over the
reserve. Core skew was 0.434 ns at ss and 0.161 ns at ff (``make
check-clocks``), the spare check and spare-flop capture check passed, and the
scan shift passed on all 8 chains.

=============================  ==============  ==============
figure (tt, workload)          mcdi_spare      r301
=============================  ==============  ==============
total                          125.93 mW       105.48 mW
SRAM Liberty                   30.78 mW        9.36 mW
clock group                    14.55 mW        13.96 mW
combinational group            26.24 mW        27.80 mW
=============================  ==============  ==============

The SRAM pins saved 21.42 mW, the figure that the duty of p001 predicted
(21.4 mW). The gates and their registers drew about 0.1 mW, and the other
groups moved by about 1 mW either way with the new placement. The result was
0.48 mW over the goal, so the goal rested on the bank gates (review row L5).
This layout was not signed off.
