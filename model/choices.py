# Readings of the specification

# Close the bunches that a heartbeat cuts after slot 7, in channel order,
# rather than in each channel's own slot. Closing them in their own slots
# lets a stream with two channels open across a heartbeat equal the stream
# of a different input, so no receiver can decode it.
HEARTBEAT_CLOSE_AFTER_LAST_SLOT = True

# Clear every channel's running sum at each accepted heartbeat, as for a
# lane that is enabled there. Carrying it into the next heartbeat period
# would leave the first difference of a segment with an unknown k, and a
# segment could then not be decoded alone.
CLEAR_RUNNING_SUM_AT_HEARTBEAT = True

# Apply the lanes' reset value (all enabled) to the heartbeat period that
# starts at the core reset. CTRL.LANE_ENABLE is sampled only at accepted
# heartbeats, so a CTRL write before traffic takes effect at the first one.
INITIAL_PERIOD_USES_RESET_ENABLE = True

# Number a frame with HB_COUNT after the closing heartbeat was counted, so
# the frame of the period that starts at the core reset carries 1.
HB_NUMBER_OF_FIRST_FRAME = 1
