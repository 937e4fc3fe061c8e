# Layout tool options

# Build the clock trees with IHP's fanout limit on the leaves, and bound their
# skew, which the tree builder otherwise spends on timing
LAYOUT_CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
	-sink_clustering_size $$(CTS_CLUSTER_SIZE) -max_skew 0.25
LAYOUT_FLOW_ARGS = CTS_ARGS='$(LAYOUT_CTS_ARGS)'
