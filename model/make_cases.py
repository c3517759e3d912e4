#!/usr/bin/env python3
"""Directed case generator"""

import os
import sys

from resolver_model import (
    ResolverModel, header_word, member_word, OKAY, SLVERR, OP_ADDR, OP_CMD, OP_DATA,
    SRGB_BASE, SRGB_SIZE, WINDOW, HEADER_READ, MEMBER_READ, RANGE_READ, LOCAL_SRGB_READ,
)

WRITE = 1
READ = 2
LOOKUP = 3
TRAFFIC = 4
TRAFFIC_OFF = 5
IDLE = 6
CASE = 7
END = 15
RECORD_WORDS = 16
ALL = 0xFF


class CaseWriter:
    def __init__(self, model):
        self.model = model
        self.records = []
        self.listing = []

    def record(self, words, text):
        words = list(words) + [0] * (RECORD_WORDS - len(words))
        self.records.append(words)
        self.listing.append(text)

    def case(self, number, title):
        self.record([CASE, number], f"case {number}: {title}")

    def write(self, address, data, strobe=0xF, free_slot=True):
        response = self.model.reg_write(address, data, strobe, free_slot)
        self.record([WRITE, address, data, strobe, response],
                    f"  write 0x{address:04x} = 0x{data:08x} strobe {strobe:x} -> {response}")

    def program(self, sequence):
        for address, data in sequence:
            self.write(address, data)

    def read(self, address, mask=0xFFFF_FFFF):
        data, response = self.model.reg_read(address)
        data = data or 0
        self.record([READ, address, data, response, mask],
                    f"  read 0x{address:04x} -> 0x{data:08x} response {response}")

    def outcomes(self, label, flow_hash, neighbor):
        seen = {self.model.lookup(lane, label, flow_hash, neighbor).key() for lane in range(8)}
        assert len(seen) == 1, "lanes differ in a stable state"
        return self.model.lookup(0, label, flow_hash, neighbor)

    @staticmethod
    def encode(candidates):
        words = [len(candidates)]
        for result in candidates:
            words += [(int(result.drop) << 31) | result.label, result.adjacency]
        return words

    def lookup(self, mask, label, flow_hash, neighbor):
        result = self.outcomes(label, flow_hash, neighbor)
        self.record([LOOKUP, mask, label, flow_hash, neighbor, 0] + self.encode([result]),
                    f"  lookup pipelines {mask:02x} label 0x{label:05x} hash 0x{flow_hash:04x} "
                    f"neighbour {neighbor} -> {result}")
        return result

    def traffic(self, mask, label, flow_hash, neighbor, period, candidates):
        self.record([TRAFFIC, mask, label, flow_hash, neighbor, period] + self.encode(candidates),
                    f"  traffic pipelines {mask:02x} label 0x{label:05x} hash 0x{flow_hash:04x} "
                    f"neighbour {neighbor} period {period} -> " + " then ".join(map(str, candidates)))

    def traffic_off(self):
        self.record([TRAFFIC_OFF], "  traffic off")

    def idle(self, cycles):
        self.record([IDLE, cycles], f"  idle {cycles} cycles")

    def end(self):
        self.record([END], "end")


def common_setup(writer):
    writer.program(ResolverModel.local_srgb_sequence(0x10000, 0x4000))
    for neighbor in range(1, 17):
        writer.program(ResolverModel.srgb_sequence(neighbor, 0x20000 + 0x8000 * neighbor, 0x3000))


def case_group_move(writer):
    writer.case(1, "group 5 moves from row 3 to row 4, then unmatched lookups")
    row3 = [member_word(0x0300 + n, 10 + n, 1 + n, True) for n in range(8)]
    row4 = [member_word(0x0400 + n, 20 + n, 9 - n, True) for n in range(8)]
    row7 = [member_word(0x0700 + n, 1, 2, n % 2 == 0) for n in range(8)]
    writer.program(ResolverModel.member_sequence(7, row7))
    writer.program(ResolverModel.member_sequence(3, row3))
    writer.program(ResolverModel.header_sequence(5, header_word(3, 8, True)))
    writer.program(ResolverModel.range_write_sequence(0, 0x100, 0x1FF, 10, 5))
    writer.lookup(ALL, 0x10123, 0x8000, 0)
    writer.program(ResolverModel.member_sequence(4, row4))
    writer.program(ResolverModel.header_sequence(5, header_word(4, 6, True)))
    writer.lookup(ALL, 0x10123, 0x8000, 0)
    unmatched = writer.outcomes(0x10900, 0x1234, 3)
    writer.traffic(ALL, 0x10900, 0x1234, 3, 0, [unmatched])
    writer.idle(48)
    writer.traffic_off()
    writer.lookup(ALL, 0x10124, 0x0001, 4)
    writer.lookup(ALL, 0x10124, 0xFFFF, 4)
    for lane in (0, 7):
        for row in (3, 4, 7):
            writer.write(OP_ADDR, row | (lane << 16))
            writer.write(OP_CMD, MEMBER_READ)
            for number in range(8):
                writer.read(OP_DATA + 4 * number)
        writer.write(OP_ADDR, 5 | (lane << 16))
        writer.write(OP_CMD, HEADER_READ)
        writer.read(OP_DATA)


def case_latency(writer):
    writer.case(2, "single lookups on an idle block")
    writer.idle(20)
    for pipeline in range(8):
        writer.lookup(1 << pipeline, 0x10150, 0x1111 * pipeline, pipeline)


def case_readback_behind_write(writer):
    writer.case(3, "read-back behind a header write on a busy lane")
    writer.program(ResolverModel.header_sequence(9, header_word(3, 4, True, spare=0x1234_0000)))
    old = writer.outcomes(0x10140, 0x9000, 0)
    writer.write(OP_DATA, header_word(4, 2, True))
    writer.write(OP_ADDR, 5)
    writer.traffic(0x04, 0x10140, 0x9000, 0, 24, [old, apply_preview(writer, 5, header_word(4, 2, True), 0x10140, 0x9000, 0)])
    writer.write(OP_CMD, 2)
    writer.write(OP_ADDR, 9 | (2 << 16))
    writer.write(OP_CMD, HEADER_READ)
    writer.read(OP_DATA)
    writer.write(OP_ADDR, 5 | (2 << 16))
    writer.write(OP_CMD, HEADER_READ)
    writer.read(OP_DATA)
    writer.traffic_off()


def apply_preview(writer, group, word, label, flow_hash, neighbor):
    saved = [lane.header[group] for lane in writer.model.lanes]
    for lane in writer.model.lanes:
        lane.header[group] = word
    result = writer.outcomes(label, flow_hash, neighbor)
    for lane, value in zip(writer.model.lanes, saved):
        lane.header[group] = value
    return result


def case_member_then_srgb(writer):
    writer.case(4, "member row rewrite, response, then an immediate SRGB rewrite")
    old_row = [member_word(0x0C00 + n, 16, 12, True) for n in range(8)]
    new_row = [member_word(0x0D00 + n, 16, 13, True) for n in range(8)]
    writer.program(ResolverModel.member_sequence(12, old_row))
    writer.program(ResolverModel.header_sequence(12, header_word(12, 8, True)))
    writer.program(ResolverModel.range_write_sequence(1, 0x200, 0x2FF, 10, 12))
    label, flow_hash = 0x10234, 0x6000
    first = writer.outcomes(label, flow_hash, 0)
    model = writer.model
    saved = list(model.lanes[0].member[12])
    for lane in model.lanes:
        lane.member[12] = list(new_row)
    second = writer.outcomes(label, flow_hash, 0)
    for lane in model.lanes:
        lane.member[12] = list(saved)
    writer.traffic(ALL, label, flow_hash, 0, 8, [first, second])
    writer.idle(30)
    writer.program(ResolverModel.member_sequence(12, new_row))
    writer.program(ResolverModel.srgb_sequence(12, 0x00100, 0x3000))
    writer.idle(40)
    writer.traffic_off()
    writer.lookup(ALL, label, flow_hash, 0)


def case_srgb_carry(writer):
    writer.case(5, "SRGB base 0xFF000 size 0x2000 with index 0x1500")
    writer.program(ResolverModel.local_srgb_sequence(0x00000, 0x4000))
    row = [member_word(0x0E00, 1, 14, True)] + [0] * 7
    writer.program(ResolverModel.member_sequence(14, row))
    writer.program(ResolverModel.header_sequence(14, header_word(14, 1, True)))
    writer.program(ResolverModel.range_write_sequence(2, 0x0000, 0x3FFF, 200, 14))
    writer.program(ResolverModel.srgb_sequence(14, 0xFF000, 0x2000))
    for index in (0x1500, 0x1000, 0x0FFF, 0x0000, 0x1FFF, 0x2000):
        writer.lookup(ALL, index, 0x5555, 0)
    writer.program(ResolverModel.srgb_sequence(14, 0xFC000, 0x2000))
    writer.lookup(ALL, 0x1500, 0x5555, 0)
    writer.program(ResolverModel.range_write_sequence(2, 0x0000, 0x3FFF, 200, 14, valid=False))
    writer.program(ResolverModel.local_srgb_sequence(0x10000, 0x4000))


def case_equal_ranges(writer):
    writer.case(6, "equal ranges resolve by preference, start and entry number")
    for group, adjacency in ((20, 0x2000), (21, 0x2100), (22, 0x2200), (23, 0x2300)):
        row = [member_word(adjacency, 1, 2, True)] + [0] * 7
        writer.program(ResolverModel.member_sequence(group, row))
        writer.program(ResolverModel.header_sequence(group, header_word(group, 1, True)))
    label = 0x10305
    writer.program(ResolverModel.range_write_sequence(10, 0x300, 0x3FF, 50, 21))
    writer.program(ResolverModel.range_write_sequence(9, 0x300, 0x3FF, 50, 20))
    writer.lookup(ALL, label, 0, 0)
    writer.program(ResolverModel.range_write_sequence(11, 0x2FF, 0x305, 50, 22))
    writer.lookup(ALL, label, 0, 0)
    writer.lookup(ALL, label + 1, 0, 0)
    writer.program(ResolverModel.range_write_sequence(12, 0x305, 0x305, 51, 23))
    writer.lookup(ALL, label, 0, 0)
    writer.program(ResolverModel.range_write_sequence(63, 0x300, 0x3FF, 255, 20))
    writer.lookup(ALL, label, 0, 0)
    writer.program(ResolverModel.range_write_sequence(63, 0x300, 0x3FF, 255, 20, valid=False))
    writer.lookup(ALL, label, 0, 0)
    for entry in (9, 10, 11, 12):
        writer.program(ResolverModel.range_write_sequence(entry, 0, 0, 0, 0, valid=False))


def case_pick_edges(writer):
    writer.case(7, "weighted pick at its edges")
    full = [member_word(0x3000 + n, 255, 20 + n, True) for n in range(8)]
    writer.program(ResolverModel.member_sequence(30, full))
    writer.program(ResolverModel.header_sequence(30, header_word(30, 15, True)))
    writer.program(ResolverModel.range_write_sequence(3, 0x400, 0x4FF, 10, 30))
    for neighbor in range(20, 28):
        writer.program(ResolverModel.srgb_sequence(neighbor, 0x1000 * neighbor, 0x1000))
    label = 0x10410
    for flow_hash in (0x0000, 0x0001, 0x1FFF, 0x2000, 0x7FFF, 0x8000, 0xDFFF, 0xE000, 0xFFFE, 0xFFFF):
        writer.lookup(ALL, label, flow_hash, 0)
    writer.lookup(ALL, label, 0xFFFF, 27)
    writer.lookup(ALL, label, 0x0000, 20)

    # uneven weights, exclusions and a count below eight
    mixed = [member_word(0x3100, 1, 20, True), member_word(0x3101, 0, 21, True),
             member_word(0x3102, 7, 22, False), member_word(0x3103, 2, 23, True),
             member_word(0x3104, 255, 24, True), member_word(0x3105, 9, 25, True),
             member_word(0x3106, 9, 26, True), member_word(0x3107, 9, 27, True)]
    writer.program(ResolverModel.member_sequence(30, mixed))
    writer.program(ResolverModel.header_sequence(30, header_word(30, 5, True)))
    for flow_hash in (0x0000, 0x00FF, 0x0100, 0x02FF, 0x0300, 0xFFFF):
        for neighbor in (0, 24):
            writer.lookup(ALL, label, flow_hash, neighbor)
    writer.program(ResolverModel.header_sequence(30, header_word(30, 5, False)))
    writer.lookup(ALL, label, 0x1000, 0)
    writer.program(ResolverModel.header_sequence(30, header_word(30, 0, True)))
    writer.lookup(ALL, label, 0x1000, 0)


def case_in_place_change(writer):
    writer.case(8, "in-place group change with unused members at weight 0")
    row = [member_word(0x4000 + n, 3, 30 + n, True) for n in range(4)] + [0] * 4
    writer.program(ResolverModel.member_sequence(40, row))
    writer.program(ResolverModel.header_sequence(40, header_word(40, 4, True)))
    writer.program(ResolverModel.range_write_sequence(4, 0x500, 0x5FF, 10, 40))
    for neighbor in range(30, 34):
        writer.program(ResolverModel.srgb_sequence(neighbor, 0x3000 * (neighbor - 29), 0x1000))
    label = 0x10520
    for flow_hash in (0x0000, 0x5000, 0xA000, 0xF000):
        writer.lookup(ALL, label, flow_hash, 0)
    new_row = [member_word(0x4100 + n, 5, 31 + n, True) for n in range(3)] + [member_word(0x4103, 0, 34, True)] + [0] * 4
    writer.program(ResolverModel.member_sequence(40, new_row))
    for flow_hash in (0x0000, 0x5000, 0xA000, 0xF000):
        writer.lookup(ALL, label, flow_hash, 0)
    writer.program(ResolverModel.header_sequence(40, header_word(40, 3, True)))
    for flow_hash in (0x0000, 0x5000, 0xA000, 0xF000):
        writer.lookup(ALL, label, flow_hash, 0)


def case_registers(writer):
    writer.case(9, "operation errors, SRGB staging and read-back of every kind")
    writer.write(OP_ADDR, 0x40)
    writer.write(OP_CMD, 0)
    writer.read(OP_CMD)
    writer.write(OP_CMD, RANGE_READ)
    writer.read(OP_CMD)
    writer.write(OP_ADDR, 0x7F | (3 << 16))
    writer.write(OP_CMD, RANGE_READ)
    writer.read(OP_CMD)
    writer.write(OP_ADDR, 4 | (6 << 16))
    writer.write(OP_CMD, RANGE_READ)
    for number in range(8):
        writer.read(OP_DATA + 4 * number)
    writer.write(OP_CMD, LOCAL_SRGB_READ)
    writer.read(OP_DATA)
    writer.read(OP_DATA + 4)
    writer.read(OP_CMD)
    # Bases are not reset, so an entry's base before its first write is not compared
    writer.write(SRGB_BASE + 8 * 50, 0x12345)
    writer.read(SRGB_BASE + 8 * 50, mask=0)
    writer.write(SRGB_SIZE + 8 * 50, 0xABCDE)
    writer.read(SRGB_BASE + 8 * 50)
    writer.read(SRGB_SIZE + 8 * 50)
    writer.write(SRGB_SIZE + 8 * 50, 0xFFFFF)
    writer.read(SRGB_BASE + 8 * 50)
    writer.write(SRGB_BASE + 8 * 51, 0x54321)
    writer.write(SRGB_SIZE + 8 * 50, 0x00010)
    writer.read(SRGB_BASE + 8 * 50)
    writer.read(SRGB_BASE + 8 * 51, mask=0)
    writer.write(SRGB_SIZE + 8 * 51, 0x00020)
    writer.read(SRGB_BASE + 8 * 51)
    writer.write(WINDOW, 0x1FF)
    writer.read(WINDOW)
    writer.write(WINDOW, 64)


def main():
    model = ResolverModel()
    writer = CaseWriter(model)
    common_setup(writer)
    case_group_move(writer)
    case_latency(writer)
    case_readback_behind_write(writer)
    case_member_then_srgb(writer)
    case_srgb_carry(writer)
    case_equal_ranges(writer)
    case_pick_edges(writer)
    case_in_place_change(writer)
    case_registers(writer)
    writer.end()

    # Write the testbench's records and a readable listing of them
    folder = sys.argv[1] if len(sys.argv) > 1 else os.path.join(os.path.dirname(__file__), "..", "tests", "cases")
    with open(os.path.join(folder, "directed.hex"), "w") as handle:
        handle.write("// Generated by model/make_cases.py from the reference model, do not edit\n")
        for words in writer.records:
            handle.write(" ".join(f"{word:08x}" for word in words) + "\n")
    with open(os.path.join(folder, "directed.txt"), "w") as handle:
        handle.write("Directed cases, generated by model/make_cases.py from the reference model\n\n")
        handle.write("\n".join(writer.listing) + "\n")
    print(f"wrote {len(writer.records)} records")


if __name__ == "__main__":
    main()
