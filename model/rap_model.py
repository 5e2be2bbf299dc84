#!/usr/bin/env python3
"""Reference model of rap: events in, packets out, per lane and without timing."""

import argparse
import sys
import zlib
from dataclasses import dataclass, field

LANES = 4
WELLS = 256
PAGE_RECORDS = 8
SEGMENT_PAGES = 8
SEGMENT_RECORDS = PAGE_RECORDS * SEGMENT_PAGES
SYNC = 0xA5

CAUSE_END_OF_READ = 0
CAUSE_EIGHT_PAGES = 1
CAUSE_SWEEP = 2

# Markers in a lane's event list. A flush is the host's flush. A sweep stands for a
# page-exhaustion sweep at a point that the case itself fixes; the model never predicts one.
FLUSH = "flush"
SWEEP = "sweep"


# Events and records

def make_event(well, base, pulse_width, interpulse, end_of_read):
    assert 0 <= well < WELLS and 0 <= base < 4
    assert 0 <= pulse_width < 4096 and 0 <= interpulse < 4096
    return (well << 27) | (base << 25) | (pulse_width << 13) | (interpulse << 1) | int(bool(end_of_read))


def split_event(event):
    return {
        "well": (event >> 27) & 0xFF,
        "base": (event >> 25) & 0x3,
        "pulse_width": (event >> 13) & 0xFFF,
        "interpulse": (event >> 1) & 0xFFF,
        "end_of_read": event & 1,
    }


def quantize(duration):
    assert 0 <= duration < 4096
    if duration < 8:
        return duration
    position = duration.bit_length() - 1
    exponent = position - 2
    mantissa = (duration >> (position - 3)) & 0x7
    return (exponent << 3) | mantissa


def decode(code):
    exponent, mantissa = code >> 3, code & 0x7
    if exponent == 0:
        return mantissa
    return (8 + mantissa) << (exponent - 1)


def record(event):
    fields = split_event(event)
    return (fields["base"] << 14) | (quantize(fields["pulse_width"]) << 7) | quantize(fields["interpulse"])


# Segments

@dataclass
class Segment:
    lane: int
    well: int
    records: list
    cause: int

    @property
    def pages(self):
        return (len(self.records) + PAGE_RECORDS - 1) // PAGE_RECORDS


@dataclass
class Packet:
    lane: int
    well: int
    count: int
    cause: int
    sequence: int
    beats: list = field(default_factory=list)


def packet_beats(lane, well, records, cause, sequence):
    count = len(records)
    assert 1 <= count <= SEGMENT_RECORDS
    header = (SYNC << 56) | (lane << 54) | (well << 46) | (count << 39) | (cause << 37) | ((sequence & 0xFFFF) << 16)

    # header and records as one big-endian byte stream, then the CRC after the last record
    stream = header.to_bytes(8, "big") + b"".join(r.to_bytes(2, "big") for r in records)
    crc = zlib.crc32(stream) & 0xFFFFFFFF
    stream += crc.to_bytes(4, "big")
    stream += bytes(-len(stream) % 8)

    beats = [int.from_bytes(stream[i:i + 8], "big") for i in range(0, len(stream), 8)]
    assert len(beats) == 1 + (16 * count + 32 + 63) // 64
    return beats


class LaneModel:
    def __init__(self, lane):
        self.lane = lane
        self.open = {}
        self.closed = []

    def close(self, well, cause):
        self.closed.append(Segment(self.lane, well, self.open.pop(well), cause))

    def event(self, event):
        fields = split_event(event)
        well = fields["well"]
        self.open.setdefault(well, []).append(record(event))
        if fields["end_of_read"]:
            self.close(well, CAUSE_END_OF_READ)
        elif len(self.open[well]) == SEGMENT_RECORDS:
            self.close(well, CAUSE_EIGHT_PAGES)

    def sweep(self):
        for well in sorted(self.open):
            self.close(well, CAUSE_SWEEP)

    def run(self, items):
        for item in items:
            if item in (FLUSH, SWEEP):
                self.sweep()
            else:
                self.event(item)
        return self.closed

    def open_records(self):
        return sum(len(records) for records in self.open.values())


def lane_packets(lane, items):
    """Expected packets of one lane, in the order they leave, from its events and markers."""
    packets = []
    for sequence, segment in enumerate(LaneModel(lane).run(items)):
        packet = Packet(lane, segment.well, len(segment.records), segment.cause, sequence & 0xFFFF)
        packet.beats = packet_beats(lane, segment.well, segment.records, segment.cause, sequence)
        packets.append(packet)
    return packets


def expected_packets(lane_items):
    """lane_items maps a lane to its list of events, FLUSH and SWEEP markers."""
    flushes = {sum(1 for item in items if item == FLUSH) for items in lane_items.values()}
    assert len(flushes) <= 1, "a flush reaches every lane"
    return {lane: lane_packets(lane, items) for lane, items in lane_items.items()}


# Self-test

QUANTIZER_TABLE = [
    (0, 0x00, 0), (5, 0x05, 5), (8, 0x08, 8), (15, 0x0F, 15), (16, 0x10, 16),
    (17, 0x10, 16), (100, 0x24, 96), (1000, 0x3F, 960), (4095, 0x4F, 3840),
]


def self_test():
    failures = 0
    for duration, code, value in QUANTIZER_TABLE:
        if quantize(duration) != code or decode(code) != value:
            print(f"FAIL quantize({duration}) = {quantize(duration):#04x}, expected {code:#04x} decoding to {value}")
            failures += 1
    # truncation: every duration decodes to the largest code value not above it
    for duration in range(4096):
        code = quantize(duration)
        if not decode(code) <= duration or (code < 0x4F and decode(code + 1) <= duration):
            print(f"FAIL quantize({duration}) = {code:#04x}")
            failures += 1
            break

    check = zlib.crc32(b"123456789") & 0xFFFFFFFF
    if check != 0xCBF43926:
        print(f"FAIL CRC check value {check:#010x}")
        failures += 1

    # a one-record packet is two beats, and its CRC follows the record
    packets = lane_packets(1, [make_event(7, 2, 100, 5, 1)])
    beats = packets[0].beats
    header = beats[0]
    record_value = (2 << 14) | (0x24 << 7) | 0x05
    expected_crc = zlib.crc32(header.to_bytes(8, "big") + record_value.to_bytes(2, "big")) & 0xFFFFFFFF
    if len(beats) != 2 or beats[1] != (record_value << 48) | (expected_crc << 16):
        print("FAIL one-record packet")
        failures += 1
    if header >> 56 != SYNC or (header >> 54) & 3 != 1 or (header >> 46) & 0xFF != 7 or (header >> 39) & 0x7F != 1:
        print("FAIL packet header")
        failures += 1

    # 64 records close with cause 1, a flush closes the rest with cause 2 in well order
    items = [make_event(3, 0, 1, 1, 0)] * 65 + [make_event(1, 0, 1, 1, 0), FLUSH]
    segments = LaneModel(0).run(items)
    if [(s.well, len(s.records), s.cause) for s in segments] != [(3, 64, 1), (1, 1, 2), (3, 1, 2)]:
        print("FAIL segment closing rules")
        failures += 1
    for count in (1, 2, 3, 4, 63, 64):
        beats = packet_beats(0, 0, [0] * count, 0, 0)
        if len(beats) != 1 + (16 * count + 32 + 63) // 64:
            print(f"FAIL beat count for {count} records")
            failures += 1

    print("rap_model self-test:", "PASS" if failures == 0 else f"FAIL ({failures})")
    return failures == 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--self-test", action="store_true", help="check the quantizer table and the CRC check value")
    arguments = parser.parse_args()
    if arguments.self_test:
        sys.exit(0 if self_test() else 1)
    parser.print_help()


if __name__ == "__main__":
    main()
