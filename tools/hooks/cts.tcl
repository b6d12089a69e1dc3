# The tree builder spends skew on timing unless -max_skew bounds it. At 25 ps the registers' arrivals
# spread 21 ps at the slow corner after routing, inside sign-off's 30 ps from the mean at port registers.
set ::clock_tree_options {-max_skew 25}
