# Release 1.1 of both revisions (overlapped expand commands): the specification's target of its own.
# Included beside tce.limits.toml, whose limits and goals hold unchanged.

# Back-to-back 16-block expands at 200 ns NoC latency (access run). With 32 tags, reads retire at
# most 32 / 218 = 0.147 a cycle, and a 16-block command needs about 3.5 reads, so the tag bound is
# near 0.67 blocks a cycle. A command that misses lives two round trips, so about 12 commands in
# flight give 0.4; release 1.0 gives 0.07.
[[goal]]
figure = "bench_short_expand_blocks_per_cycle"
min = 0.4
