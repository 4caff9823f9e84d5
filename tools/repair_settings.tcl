# Repair settings of the place-and-route tool for the top, sourced by the
# flow's repair hooks through REPAIR_SETTINGS_TCL.
#
# The top's flow times its merged constraints, in which scan_en is free and
# is timed at the functional period into every partition, although both
# sign-off modes hold it constant. That end misses by more than 4% of the
# period, so the repair stops closing at the worst end, and ends that were
# within reach (the mesh outputs) stayed open. -close_reachable goes on to
# close every end that is within reach and keeps the worst one's slack.
set_opt_config -close_reachable 1

# The repair also buffers nets into and over the partitions for the noise
# that neighbours may throw on them, which no limit of the sign-off asks
# for: after global routing that put 6,898 buffers into 6,695 nets
# (RSZ-9972). Slew and capacitance limits are still repaired.
set_signoff_parts -noise_cures 0
