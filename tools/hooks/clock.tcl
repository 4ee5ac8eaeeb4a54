# The tree builder spends skew on timing unless it is bounded; 40 ps keeps each domain
# well inside its 80 ps limit
set clock_tree_options {-max_skew 40}
