# 100 MHz speed grade: the settings that differ from the released block

# The fabric reset arrives 7.6 ns after the fabric clock's mean arrival, which is about 2.2 ns into
# its tree, and the crossing bound is one core period. That leaves about 0.6 ns from the pin to the
# reset's copy on core_clk, where the released layout's reset tree takes 2.8 ns.
set reset_copies_at_pin {fab_rst_n u_cfg_cdc.u_fab_reset_copy.stage*}

# The constant upper bits of hrdata share one tie net, whose far pins saw 1.19 ns at ss against the
# 1.0 ns limit, so each load gets a tie cell of its own.
set split_tie_nets 1

# Synthesis at 10 ns gives 36,503 cells against the released 34,653 (5.3% more), and at the released
# density of 0.30 one global-route edge over the region buffer's row multiplexers went over its
# reserve. The target density drops by 5% (0.30 to 0.285); with 5.3% more cells the band then
# takes about 11% more area than the released one (1.053 / 0.95).
set place_density 0.285
