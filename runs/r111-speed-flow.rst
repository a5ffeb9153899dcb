r111-speed-flow: the speed grade's flow with its two fixes, and sign-off run in parts
===================================================================================

The speed grade ran to GDS with the fixes of r110 (``flow/settings_mcdi_100.tcl``:
the fabric reset's copy at its pin and a target density of 0.285), first with
4 threads in a developer build and then with the default 8 threads in a fresh
clone of ``173e1e4``. Both gave the same final DEF byte for byte.

Flow
----

=========================================  ===============  ===============
figure                                     r110             r111
=========================================  ===============  ===============
core_clk setup at placement (ss)           +0.308 ns        -0.278 ns (1 end)
setup after the trees (ss)                 -1.068 ns        +0.290 ns
core_clk setup, router's extraction (ss)   +0.489 ns        +0.264 ns
fab_clk setup, router's extraction (ss)    +3.591 ns        +3.830 ns
path delay group, router's extraction      -1.196 ns        met
hold at ff, router's extraction            +0.094 ns        +0.063 ns
global-route edges over the reserve        1                0
=========================================  ===============  ===============

The one end that failed at placement is a ripple of seven full adders in a
lane's absolute difference, from ``u_core.u_region.lane_prev_row[0]`` to
``u_core.g_lane[3].u_lane.diff_bwd[1]`` (9.44 ns of arrival against 9.16 ns
required, with ideal clocks). The repair after the trees closed it. The lower
density spreads the central band about 11% wider than the released block's
(5.3% more cells at 5% less density).

Own checks on the final layout passed: the placed-design check (utilization
49.3%, aspect 1.501, 521 pins, 8 chains), core skew 0.445 ns at ss and 0.198
ns at ff, clock-net transition 0.406 ns, hold buffers 0.268% of cell area, and
the scan shift through all 8 chains of the final netlist.

Sign-off in parts
-----------------

Sign-off ran on this layout with ``--only`` in two parts, beside the whole run
of r109. The first part covered everything but the lock, coverage, mutant,
gate-level and DRC checks::

    PASS  slack        48 of 48 items passed
    PASS  lvs          11 of 11 items passed
    FAIL  bench        14 of 16 items passed
          fail run/test=resets,seed=8:  BENCH FAIL at 318919.100 ns: core outputs not idle in reset: fetch_ready 1
          fail run/test=resets,seed=11: BENCH FAIL at 330749.100 ns: core outputs not idle in reset: fetch_ready 1
    SIGNOFF FAIL mcdi_100 (not signed off): 23 passed; failed: bench

with setup +0.309 ns, hold +0.071 ns, 160.5 mW at tt on the workload, an IR
drop of 0.45% (8.2 mV) and a die of 5,500,396 um2. The second part gave
coverage and mutants an error (each needs every run to pass) and gate-level
simulation 20 of 24 items, the four misses being the same two runs on the
synthesized and the final netlists.

The bench's race
----------------

The same bench passes all 12 runs at 13.333 ns. A copy of the bench with three
print statements (built outside the project, never committed) showed, in run
``test=resets`` seed 8::

    BENCH FAIL at 318919.100 ns: core outputs not idle in reset: fetch_ready 1 ...
    core_rst_n 0 at 318919.100000
    core internal rst_n 0 at 318919.100000
    fetch_ready 0 at 318919.100000

The bench's check runs 1 ns after every core_clk edge, and at a 10.0 ns period
the bench can drop core_rst_n in exactly that time step. The check then reads
core_rst_n already low and fetch_ready not yet cleared, while the RTL clears
fetch_ready in the same time step. The three events of seeds 8 and 11 are all
of this kind. The bench is locked for the speed grade, so these runs, and the
coverage, mutant and gate-level checks that need them, are listed in
``tb/pending`` and not worked round.
