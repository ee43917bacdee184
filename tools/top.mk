# Router settings for the top's clock tree and long nets

# The trunk nets and the long nets between blocks keep to M6 and M7. The
# trees behind the wider clock gates aim at 50 ps of slew at the register
# pins, and the trees below the taps also hold their skew to 40 ps. The
# top's scripts apply each setting where it is given.
export TOP_TRUNK_ROUTING := set_net_routing -layers M6-M7
export TOP_LONG_NET_ROUTING := set_net_routing -layers M6-M7
export TOP_GATE_TREE_OPTIONS := -max_slew 50
export TOP_TREE_OPTIONS := -max_skew 40 -max_slew 50
