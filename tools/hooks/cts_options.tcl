# laypnr's tree builder spends skew on timing unless -max_skew bounds it,
# which the port skew limit does not allow; hooks run inside a proc
lappend ::clock_tree_options -max_skew $::clock_max_skew
