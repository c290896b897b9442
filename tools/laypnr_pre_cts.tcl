# laypnr's tree builder trades skew for slack unless -max_skew bounds it, and
# the port registers must stay near the mean arrival, so the bound is set here.
lappend cts_args -max_skew $clock_max_skew
