# Sample periods and heartbeat periods

from bisect import bisect_right
from dataclasses import dataclass

from parameters import TIME_MODULUS


@dataclass(frozen=True)
class Timeline:
    periods: int
    starts: tuple

    @classmethod
    def from_tags(cls, periods, tagged):
        tags = sorted(set(tagged))
        if any(p <= 0 or p >= periods for p in tags):
            raise ValueError("a heartbeat must tag a period from 1 to %d, got %s" % (periods - 1, tags))
        return cls(periods, tuple([0] + tags))

    @property
    def coded_periods(self):
        return max(self.periods - 2, 0)

    def heartbeat_period(self, period):
        return bisect_right(self.starts, period) - 1

    def time(self, period):
        return (period - self.starts[self.heartbeat_period(period)]) % TIME_MODULUS

    def is_tagged(self, period):
        return period in self.starts[1:]

    def last_period(self, index):
        if index + 1 < len(self.starts):
            return self.starts[index + 1] - 1
        return self.periods - 1

    def is_closed(self, index):
        return index + 1 < len(self.starts) and self.last_period(index) < self.coded_periods
