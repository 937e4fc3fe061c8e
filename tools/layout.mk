# Layout tool options

# Build the clock trees with IHP's fanout limit on the leaves, and bound their
# skew, which the tree builder otherwise spends on timing. A variant that sets
# CTS_KEEP_GATES=1 also keeps the gates of the clock network whole: the tree
# builder split the 133 MHz grade's chan_clk mux in release 1.8, which left the
# port on two cells with no buffer between.
LAYOUT_CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
	-sink_clustering_size $$(CTS_CLUSTER_SIZE) -max_skew 0.25 \
	$(if $(filter 1,$(CTS_KEEP_GATES)),-no_gate_clones)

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
