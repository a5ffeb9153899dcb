r409-compact-clock-layers: mcdi_compact's clock nets on met3 again, the taken layout
====================================================================================

Run r405 had moved ``mcdi_compact``'s clock nets to met4 and met5 to free the
band's met3. This run measures what that bought and what it cost, now that the
clock check reads the layout as sign-off does. ``make check-clocks`` extracts a
routed layout with the kit's max-RC rules at ss (min-RC at ff) and the kit's
via resistances, and counts every flop and SRAM clock pin, as the
specification's section "Core-domain skew" defines the limit. Sign-off's
``clock_skew_ns`` counts the same flops without the SRAM pins. On r406's layout
the check now reads 0.679 ns of skew and 0.663 ns of clock transition, both
over their limits of 0.6 ns, where the platform's nominal extraction had read
0.573 and 0.524.

The run is r408's settings with ``min_clock_layer`` back at the default of met3,
built as r407 was, then the same settings built again in the developer build
folder, which gave the same routed DEF (``37467b0ec08191c6``).

=============================================  ==============  ==============  ==============
figure                                         r406 (met4-5)   r408 (met4-5)   r409 (met3-5)
=============================================  ==============  ==============  ==============
``check-reserve`` edges over                   1               0               3
met3 / met5 usage (``check-reserve``)          50.1 / 28.2%    49.8 / 29.2%    51.5 / 8.2%
tree builder's skew at CTS (placement RC)      0.201 ns        0.252 ns        0.189 ns
core skew at ss, max RC (own check)            0.679 ns        0.517 ns        0.488 ns
clock transition at ss, max RC (own check)     0.663 ns        0.724 ns        0.472 ns
core skew / transition at ff, min RC           0.189 / 0.250   0.147 / 0.256   0.168 / 0.194
shift_ss setup at ss, extracted                +0.718 ns       -0.438 ns       +0.951 ns
core_clk setup at ss, extracted                +0.521 ns       +0.800 ns       +0.672 ns
hold share of cell area                        2.650%          1.419%          2.575%
=============================================  ==============  ==============  ==============

On met4 and met5 the clock's horizontal runs leave met3 (1.7 points of its
usage) for met5, and that is worth about three edges of the reserve. It costs
0.25 ns of clock transition and 0.03 to 0.19 ns of skew at max RC: the long met5
runs and their via stacks to the leaf buffers slow the edges that far pins
see, unevenly (on r406's layout the max-RC rules add 0.51 ns of arrival at
``u_cfg_cdc.cfg_still[7]`` and 0.37 ns at ``spare_4_sdfrtp_1``). The clock limits come from the
requirements and the reserve is a target of our own, so the clock stays on
met3. The tree builder's own figure stays near the tree's 0.2 ns slew aim and
well under the 0.6 ns skew it is allowed (``-max_skew``); the skew grows after
the tree with the routed wires and the slow extraction corner.

Sign-off's timing and electrical checks on this layout (``--only
timing,electrical``, own ``--out``) passed::

    PASS  electrical   19 of 19 items passed
    PASS  slack        48 of 48 items passed
    figures: setup_slack_ns=0.55188 hold_slack_ns=0.058087 clock_skew_ns=0.457 clock_slew_ps=128.6

The own checks on the finished layout passed: clocks (above), spares (62 flops,
all in chains and behind the tree), spare capture (62 idle), the placed-design
check against the slot (utilization 63.7%) and the scan shift through all 8
chains. ``make check-reserve`` fails with 3 edges, two on met1 and one on met3,
each one track over in the lanes:

======  =========  =========  =======  ===========
layer   capacity   demand     usage    edges over
======  =========  =========  =======  ===========
met1    491,340    189,644    38.60%   2
met2    436,300    176,429    40.44%   0
met3    324,957    167,268    51.47%   1
met4    225,571    50,420     22.35%   0
met5    65,272     5,363      8.22%    0
======  =========  =========  =======  ===========

These settings are taken, and the miss stands in ``signoff/pending`` with the
three attempts. The whole sign-off of this layout is part of the next run.

.. image:: pictures/r409-congestion.png
   :width: 600

.. image:: pictures/r409-layout.png
   :width: 600

The pictures are made as in run r407.
