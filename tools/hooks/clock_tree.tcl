# laypnr's tree builder: skew bound and the register files' lead
# It spends skew on timing unless -max_skew bounds it. The bound covers the tree's own
# skew and a reserve for routing. At 45 ps the slice's tree had 21 ps of skew at its
# flops and 1,258 buffers; at 30 ps the builder padded it to 2,793 buffers (673 um2
# against 255) for 14 ps.
# -latency_as_skew builds the latency set on the register files' clock pins as a lead,
# then takes that latency off.
lappend clock_tree_options -max_skew 45 -latency_as_skew
