# Expected samples from the bunch rule

from parameters import N_CH, N_CHANNELS


def expected_samples(samples, timeline, lane_enabled, pedestals, thresholds):
    """List (channel, period, y) for every sample that a frame must carry.

    Each sample above threshold puts itself, two samples before and three
    after into a bunch. Only periods of heartbeat periods that close and
    that have the lane enabled are kept.
    """
    periods = timeline.periods

    def enabled(channel, period):
        return bool((lane_enabled[timeline.heartbeat_period(period)] >> (channel // N_CH)) & 1)

    expected = []
    for channel in range(N_CHANNELS):
        y = [max(samples[p][channel] - pedestals[channel], 0) for p in range(periods)]

        # Widen every crossing into its bunch
        members = set()
        for p in range(periods):
            if enabled(channel, p) and y[p] > thresholds[channel]:
                members.update(range(p - 2, p + 4))

        # Keep what is coded, enabled and framed
        for p in sorted(members):
            if 0 <= p < timeline.coded_periods and enabled(channel, p) \
                    and timeline.is_closed(timeline.heartbeat_period(p)):
                expected.append((channel, p, y[p]))
    return sorted(expected)
