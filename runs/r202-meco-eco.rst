r202-meco-eco: revision mcdi_meco as a metal-only ECO on mcdi_spare
=====================================================================

Revision ``mcdi_meco`` clears ``test_consistent`` when either cost of a block is
above ``C`` (``runs/f002-meco-function.rst``). We made it on ``mcdi_spare``'s
signed-off layout of r201 in a developer build (``build/mcdi_meco``, 7 threads
on CPUs 8-14), with no cell added, removed, moved or resized. ``make
meco-synth`` synthesized the patched copy with ``mcdi_spare``'s script, settings
and SDC, so that the new register is ``u_core.u_checker.parts_either_over`` and
every other register keeps its name. ``make meco`` (``flow/meco.tcl``) then
reconnected the spares on ``build/mcdi_spare/9_final.odb`` and routed the
changed nets. The whole sign-off ran with ``signoff run signoff/mcdi_meco.toml
--record`` in 29 min and ended::

    SIGNOFF PASS mcdi_meco: 30 passed; not applicable: rebuilt, levels, faults, record

``make signoff-meco`` then ran the whole chain again from the committed files
(synthesis and ECO stage unchanged, GDS, layers, equivalence, sign-off without
``--record``, own checks and cone timing) in 26 min, with exit 0. Its sign-off
also compared the figures with those just recorded::

    SIGNOFF PASS mcdi_meco: 31 passed; not applicable: rebuilt, levels, faults

Cone and mapping
----------------

The patch adds one flip-flop, an OR of the two compares under ``job_valid`` and
an AND into the next value of ``test_consistent``. The released netlist has no
net with either compare alone. ``make meco-cone`` (``scripts/meco_cone.py``)
simulated the cones of ``parts_unreliable`` and ``test_consistent`` on 4,096
random patterns of their 77 register inputs and compared every net's signature
with each function::

    meco_cone: forward_over: 0 nets ; nearest net8044 86.8% inverted, ...; patch equal
    meco_cone: backward_over: 0 nets ; nearest net7896 93.7% inverted, ...; patch equal
    meco_cone: agrees: 0 nets ; nearest _27076_ 93.1% same, ...; patch equal
    meco_cone: job_valid: 8 nets _05568_ (inverted), ..., net8512 (same), ...

Because ``parts_unreliable`` needs both compares, synthesis built them as two
chains that leave the case of a cost's top bit at 0 and the limit's at 1 to a
shared term. ``_27284_`` (inverted on ``net8044``) is the forward compare except
in that case, and ``_14700_`` the inverted backward compare likewise. One gate
each restores the case from the top bits (``_14701_`` and ``_14698_`` are the
inverted cost bits 15, ``net4269`` is limit bit 15), and the simulation found
both patches equal to the compares. ``agrees[0]`` is the AND of ``_27076_`` and
``_14727_`` inside the ``a32o`` that selects the next ``test_consistent``
(``_52082_``), so its ``A3`` pin now takes ``_14727_`` AND NOT
``parts_either_over``.

The compares sit at x 2,065 um and y 1,320 um, the checker's registers at x 360
to 520 um and y 1,190 to 1,260 um, both beside the row of modules 51 to 64
(y 1,305 um). Module 60 beside
the compares makes the OR, six ``inv_2`` in modules 59 to 54 carry it along
the row, about 220 um a step, and module 54, 155 um from a load of
``job_valid``, holds the register and its hold multiplexer. Module 53 masks the
agreement next to the test stage.

.. list-table::
   :header-rows: 1

   * - spare
     - place (um)
     - function
   * - ``spare_60_a21oi_1``
     - 1970.6, 1305.6
     - forward compare
   * - ``spare_60_nand2_1``, ``spare_60_inv_2``, ``spare_60_nor2_1``
     - 1972 to 1974, 1303 to 1308
     - backward compare
   * - ``spare_60_mux2_1``
     - 1972.9, 1300.2
     - OR of the compares (``A1`` on the module's tie high)
   * - ``spare_59_inv_2`` to ``spare_55_inv_2``, ``spare_54_inv_2``
     - 1766.4 to 662.4, 1305.6
     - relay, six inversions
   * - ``spare_54_mux2_1``
     - 662.9, 1300.2
     - hold under ``job_valid`` (``net8512``)
   * - ``spare_54_sdfrtp_1``
     - 659.2, 1311.0
     - ``parts_either_over``, on ``clknet_leaf_75_core_clk`` and its chain, ``RESET_B`` tied high
   * - ``spare_53_inv_2``, ``spare_53_and2_1``
     - 442.5 and 443.9, 1305.6 and 1308.3
     - ``agrees[0]`` AND NOT ``parts_either_over``

The spare flop's Q net took the register's name. The 31 nets routed again are
the 15 new ones (14 ``meco_*`` nets and ``u_core.u_checker.parts_either_over``),
the seven reused ones that gained or lost a pin (``_14698_``, ``_14700_``,
``_14701_``, ``_14727_``, ``net4269``, ``net8044``, ``net8512``) and the nine tie
nets whose pins moved (``spare_53_low`` to ``spare_60_low``, ``spare_60_high``). The tie
nets keep their tie cells, and the spares that were not used keep their ties.

Routing attempts
----------------

Each attempt reconnected the same pins in one session of the router of about
4 s, destroyed the wires of the touched nets and routed them with
``global_route -start_incremental`` and ``-end_incremental``, then
``detailed_route``. ``scripts/compare_layers.py`` compared each final DEF with
``mcdi_spare``'s, net by net and layer by layer:

.. list-table::
   :header-rows: 1

   * - attempt
     - routing layers of the changed nets
     - nets changed
     - layers changed in the DEF
   * - 1
     - met1 to met5 (plain incremental route)
     - 33, among them one neighbour (``net1414``, met1 and met2)
     - li1 pads, mcon, met1, via, met2, via2, met3, via3, met4 (``meco_relay_1``
       and ``net4269``)
   * - 2
     - met3 as the detailed router's top layer too
     - 8,714, with 752 router violations
     - every layer from li1 to met5
   * - 3 (kept)
     - guides on met1 to met3, detailed router unbounded
     - 32
     - li1 pads, mcon, met1, via, met2, via2, met3

In attempt 2 the detailed router routed every net with a wire above met3 again,
so the bound may only go to the global router (``MECO_TOP_LAYER``, met3 by
default in ``flow/meco.mk``). The scratch session from the DEF with held nets
made special was not needed. Attempt 3 left 0 router violations and 0 antenna
nets::

    meco: summary: 16 cells reconnected, 31 nets rerouted, 0 cells moved or resized, 0 router violations, 0 antenna nets

The li1 shapes in the DEF are the pads of the new ``L1M1_PR`` vias.
``scripts/compare_gds.py`` compared the merged GDS with ``mcdi_spare``'s mask by
mask, the cells included, and found those pads inside the cells' li1 pins::

    compare_gds: 432392 kit cells and macros in the same places
    compare_gds: via instances 202 added, 55 removed
    compare_gds: li1: wiring differs over 1.387 um2, mask over 0.000 um2
    compare_gds: mcon: wiring differs over 1.387 um2, mask over 1.387 um2
    compare_gds: met1: wiring differs over 265.209 um2, mask over 264.614 um2
    compare_gds: via: wiring differs over 3.263 um2, mask over 3.263 um2
    compare_gds: met2: wiring differs over 105.803 um2, mask over 105.753 um2
    compare_gds: via2: wiring differs over 2.560 um2, mask over 2.560 um2
    compare_gds: met3: wiring differs over 318.826 um2, mask over 318.826 um2
    compare_gds: masks changed: mcon met1 via met2 via2 met3

So six masks change (mcon, met1, via, met2, via2, met3). The base layers, li1,
via3 and above, the grid, the pins and the macros are unchanged, as is every
section of the DEF but its nets. Sign-off's ``frozen`` check held base layers,
placement, clock tree, ports, pins, pin order, outline and the wires of via3,
met4, via4 and met5 against ``mcdi_spare``'s final DEF.

Results
-------

Equivalence of the ECO's netlist with the synthesized patched RTL (``make
meco-equivalence``) is proved register by register, with ``spare_54_sdfrtp_1``
named as ``u_core.u_checker.parts_either_over$_DFFE_PP_`` in the job's copy and
the other 97 spare flops tied low. The job ended with exit 0, a proof with no
undecided point (excerpt in ``tools/logs/equivalence.rst``). Sign-off's own
``equiv`` check against the same netlist passed 6 of 6 items, and ``frozen``
passed 11 of 11. Figures from ``report.json`` of both runs:

=========================================  ==================  ==================
figure (sign-off)                          mcdi_spare, r201    mcdi_meco, r202
=========================================  ==================  ==================
setup at ss (worst of both modes)          +0.333 ns           +0.333 ns
setup, func, ss                            +0.368 ns           +0.368 ns
hold at ff                                 +0.092 ns           +0.091 ns
cells added, removed, resized, moved       \-                  0, 0, 0, 0
nets rerouted                              \-                  32
registers                                  9,577               9,578
cell area                                  545,498 um2         545,498 um2
wire length                                4,378,283 um        4,381,047 um
met4 and met5 wire length                  519,642 and         519,642 and
                                           45,488 um           45,488 um
vias                                       458,911             459,058
power at tt on the workload                125.929 mW          125.931 mW
DRC markers, router violations             0, 0                0, 0
=========================================  ==================  ==================

The worst hold path at ff is the same in both runs (``pix_ready`` to
``u_core.u_pix_out.pix_valid``), away from the changed nets, and moved from
0.091515 to 0.091488 ns. ``nets_rerouted`` counts the 31 nets above and the
spare flop's old Q net name. The own checks passed on the ECO's layout (``make meco-checks``):
the spare check with the list of 15 spares in use (98 modules, 833 spares,
farthest point 148.1 um, all 98 flops behind the tree and in a chain of their
clock), the scan shift through all 8 chains of ``9_final.v``, core skew
0.420 ns at ss and 0.192 ns at ff, clock-net transition 0.456 ns and hold
buffers 1.001% of cell area, all as in r201, and the reset X check of the
patched RTL. Each new check was seen to fail:

* ``make meco-equivalence-bad``: the copy with ``A0`` and ``A1`` of
  ``spare_54_mux2_1`` swapped ended with exit 1, not equivalent;
* ``make meco-spares-bad``: the ECO's layout failed the spare check with 38
  misses without its list (``spare_54_sdfrtp_1/Q drives more than the scan
  chain`` among them) and with one miss when ``spare_0_inv_2`` was listed too;
  ``make check-spares-bad`` still failed ``tests/cases/spares_bad.def`` with
  12 misses;
* ``make meco-layers-bad``: a met4 wire added to ``meco_relay_3`` failed the DEF
  comparison, and the same wire in a copy of the GDS failed the mask
  comparison, each naming met4 alone. Attempts 1 and 2 above also failed the
  DEF comparison.

Timing through the cone, from ``make meco-timing`` (``flow/meco_timing.tcl``,
the router's timer with sign-off's parasitics of this run)::

    meco: setup func/ss through the new nets: slack 2.147 ns, u_cfg_cdc.cfg_cost[2]$_DFF_P_/Q to spare_54_sdfrtp_1/D
    meco: setup func/ss to u_core.u_checker.test_consistent$_DFFE_PP_/D: slack 7.019 ns from u_cfg_cdc.cfg_agree[0]$_DFF_P_/Q
    meco: hold func/ff through the new nets: slack 0.444 ns, spare_54_sdfrtp_1/Q to spare_54_sdfrtp_1/D
    meco: hold func/ff to u_core.u_checker.test_consistent$_DFFE_PP_/D: slack 0.331 ns from u_core.u_checker.test_consistent$_DFFE_PP_/Q

The worst setup path runs from the limit's register through the forward compare,
``spare_60_mux2_1`` (1.059 ns at 0.42 ns of slew), the six relays (2.25 ns) and
``spare_54_mux2_1`` into the new register. The cone was mapped within timing,
so the spare plan served this change. It did cost six modules' inverters to
cross 1,300 um, because the compares and the register they feed lie at the two
ends of the checker's placement.

Not checked
-----------

* The cone's figures come from the router's timer on sign-off's SPEF, not from
  sign-off's own timer, whose reports list only the worst paths of each group.
* The scratch-session method (held nets made special in a session from the DEF)
  was not tried, since attempt 3 met the target.
* The bench's gate-level runs at sign-off use no delays, so the relay's delay is
  judged by the timing figures alone.
* No hand-off views of ``mcdi_meco`` were made, and ``make signoff`` does not
  include it.
