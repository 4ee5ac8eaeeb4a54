# The tree builder spends skew on timing unless it is bounded; 40 ps keeps each domain
# well inside its 80 ps limit. Hooks are sourced inside a proc, so the option list is global.
set ::clock_tree_options {-max_skew 40}
# The skew schedule's pin latencies are built as skew by the tree builder's own option
set ::scheduled_tree_options {-latency_as_skew}
