# Register clock arrival at SS without the SDC's derates, for core_clk and apb_clk alike (ps).
# The spread is held to a tenth of the 943 ps period, because a path between the earliest
# and the latest register sees all of it as skew. The insertion is held to half the period,
# because the 5% derates act on every part of the tree that two registers do not share.
CLOCK_SPREAD_SS = 94
CLOCK_INSERTION_SS = 471

# The same reasons hold at FF, where the tree is faster.
CLOCK_SPREAD_FF = 94
CLOCK_INSERTION_FF = 471
