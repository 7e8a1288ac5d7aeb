# Lane codeword formats

from dataclasses import dataclass

from parameters import COUNT_MODULUS, ESCAPE_QUOTIENT, RUNNING_SUM_BITS, TIME_MODULUS

PREFIX = 0xFF
PREFIX_BITS = 8
TYPE_HEADER = 0b00
TYPE_END = 0b01
TYPE_ESCAPE = 0b10
TYPE_HEARTBEAT = 0b11

RAW_BITS = 10
CODEWORD_MAX_BITS = 24


@dataclass(frozen=True)
class Codeword:
    kind: str
    value: int
    length: int
    channel: int = -1
    period: int = -1
    slot: int = 0

    def bits(self):
        return format(self.value, "0%db" % self.length) if self.length else ""


def reserved(kind_code, field, field_bits):
    value = (PREFIX << (2 + field_bits)) | (kind_code << field_bits) | field
    return value, PREFIX_BITS + 2 + field_bits


def header(channel, time, period=-1, slot=0):
    value, length = reserved(TYPE_HEADER, ((channel & 7) << 11) | (time % TIME_MODULUS), 14)
    return Codeword("header", value, length, channel, period, slot)


def raw(y, channel, period=-1, slot=0):
    return Codeword("raw", y, RAW_BITS, channel, period, slot)


def end_marker(count, truncated, channel, period=-1, slot=0):
    field = (int(truncated) << 13) | (count % COUNT_MODULUS)
    value, length = reserved(TYPE_END, field, 14)
    return Codeword("end", value, length, channel, period, slot)


def heartbeat_marker(period=-1, slot=0):
    value, length = reserved(TYPE_HEARTBEAT, 0, 0)
    return Codeword("heartbeat", value, length, -1, period, slot)


def pad(period=-1, slot=0):
    return Codeword("pad", 0, 0, -1, period, slot)


def zigzag(difference):
    return 2 * difference if difference >= 0 else -2 * difference - 1


def unzigzag(z):
    return z >> 1 if z % 2 == 0 else -((z + 1) >> 1)


def rice_parameter(running_sum):
    return (running_sum >> 4).bit_length()


def update_running_sum(running_sum, z):
    updated = running_sum - (running_sum >> 2) + z
    if updated >= 1 << RUNNING_SUM_BITS:
        raise OverflowError("running sum %d does not fit %d bits" % (updated, RUNNING_SUM_BITS))
    return updated


def difference(z, k, channel, period=-1, slot=0):
    quotient = z >> k
    if quotient >= ESCAPE_QUOTIENT:
        value, length = reserved(TYPE_ESCAPE, z, 11)
        return Codeword("escape", value, length, channel, period, slot)
    remainder = z & ((1 << k) - 1)
    unary = ((1 << quotient) - 1) << 1
    return Codeword("rice", (unary << k) | remainder, quotient + 1 + k, channel, period, slot)
