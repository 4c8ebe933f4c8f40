# TOP BACK-END STAGES
# Options of the router's own tree builder for the top's clock tree stage, as for the partitions: -max_skew bounds
# the skew that it would otherwise spend on timing.
TOP_TREE_OPTIONS := -max_skew 40
