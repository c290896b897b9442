# laypnr's tree builder trades skew for slack unless -max_skew bounds it, and
# the port registers must stay near the mean arrival, so the bound is set here.
lappend cts_args -max_skew $clock_max_skew

# A layer range of single nets, which a grade sets on the spare flops' scan
# links after the stage's repair. laypnr keeps it in the database, its
# routers and repairs hold to it, and nets behind buffers that later repairs
# add take it over.
proc keep_net_layers {names layers} {
  set_net_routing -layers $layers $names
}
