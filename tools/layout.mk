# Layout tool options

# Build the clock trees with IHP's fanout limit on the leaves, and bound their
# skew, which the tree builder otherwise spends on timing
LAYOUT_CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
	-sink_clustering_size $$(CTS_CLUSTER_SIZE) -max_skew 0.25

# Keep the timing ECO on the routed database from rebuilding logic and from moving the
# cells that it does not change, and have its hold repair pad only the ends under the
# margin, not those that meet it narrowly
LAYOUT_ECO_SETUP_ARGS = -skip_remap -skip_cell_moves -skip_placing_again
LAYOUT_ECO_HOLD_ARGS = -hold_missed_only -skip_cell_moves -skip_placing_again

LAYOUT_FLOW_ARGS = CTS_ARGS='$(LAYOUT_CTS_ARGS)' \
	ECO_SETUP_ARGS='$(LAYOUT_ECO_SETUP_ARGS)' ECO_HOLD_ARGS='$(LAYOUT_ECO_HOLD_ARGS)'

# Extract the post-route stages' parasitics as sign-off does, in OpenROAD on a DEF of
# their database, where ECO_EXTRACTION asks for it
LAYOUT_SIGNOFF_EXTRACTOR = openroad -exit -no_init
