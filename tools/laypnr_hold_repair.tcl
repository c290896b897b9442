# laypnr's hold repair also pads ends that already meet the hold margin, to
# keep slack in hand. At the top's global route that came to 1,098 buffers
# for 26 ends under the margin, some on paths that then missed setup, so
# only the ends under the margin are repaired.
set hold_repair_args [list -hold_missed_only]
