# Limits below any tree: check-clock must fail on the insertion and the spread of both clocks.
CLOCK_SPREAD_SS = 0.5
CLOCK_INSERTION_SS = 20
CLOCK_SPREAD_FF = 0.5
CLOCK_INSERTION_FF = 20
