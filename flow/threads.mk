# The one thread count at which every stage is built and the release is
# rebuilt. The placer, the router and the repair passes repeat their
# result exactly only at the same count, so it counts among each stage's
# inputs. Detailed routing peaks at about 28 GB at this count.
NUM_CORES := 14
