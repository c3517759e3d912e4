"""Anycast resolver reference model"""

MASK20 = (1 << 20) - 1
PIPELINES = 8
SRGB_ENTRIES = 64
HEADER_WORDS = 256
MEMBER_ROWS = 256
MEMBERS = 8

OKAY = 0
SLVERR = 2

# register addresses
ID = 0x0000
CONFIG = 0x0004
STATUS = 0x0008
CONTROL = 0x000C
WINDOW = 0x0010
THRESHOLD = 0x0014
TEMP = 0x0018
VOLTAGE = 0x001C
OP_ADDR = 0x0020
OP_CMD = 0x0024
OP_DATA = 0x0040
FORCED = 0x0060
HYSTERESIS = 0x0084
SRGB_BASE = 0x1000
SRGB_SIZE = 0x1004

ID_VALUE = 0x5349_4C4D

# sensor selects
SELECT_TEMPERATURE = 0
SELECT_VOLTAGE = 1

# operation codes
RANGE_WRITE = 0
LOCAL_SRGB_WRITE = 1
HEADER_WRITE = 2
MEMBER_WRITE = 3
RANGE_READ = 4
LOCAL_SRGB_READ = 5
HEADER_READ = 6
MEMBER_READ = 7


def header_word(row, count, enable, spare=0):
    return (row & 0xFF) | ((count & 0xF) << 8) | ((1 if enable else 0) << 16) | (spare & 0xFFFE_F000)


def member_word(adjacency, weight, neighbor, loop_free, spare=0):
    return ((adjacency & 0xFFFF) | ((weight & 0xFF) << 16) | ((neighbor & 0x3F) << 24)
            | ((1 if spare else 0) << 30) | ((1 if loop_free else 0) << 31))


class RangeEntry:
    def __init__(self, start=0, end=0, preference=0, group=0, valid=False):
        self.start = start & MASK20
        self.end = end & MASK20
        self.preference = preference & 0xFF
        self.group = group & 0xFF
        self.valid = bool(valid)

    def copy(self):
        return RangeEntry(self.start, self.end, self.preference, self.group, self.valid)


class LaneTables:
    """Tables of one lane, whose range fields and memories start at 0 in the model"""

    def __init__(self, range_entries):
        self.ranges = [RangeEntry() for _ in range(range_entries)]
        self.local_base = 0
        self.local_size = 0
        self.header = [0] * HEADER_WORDS
        self.member = [[0] * MEMBERS for _ in range(MEMBER_ROWS)]


class Result:
    __slots__ = ("drop", "label", "adjacency", "reason")

    def __init__(self, drop, label=0, adjacency=0, reason=""):
        self.drop = drop
        self.label = label if not drop else 0
        self.adjacency = adjacency if not drop else 0
        self.reason = reason

    def key(self):
        return (self.drop, self.label, self.adjacency)

    def __eq__(self, other):
        return self.key() == other.key()

    def __repr__(self):
        if self.drop:
            return f"drop({self.reason})"
        return f"label=0x{self.label:05x} adjacency=0x{self.adjacency:04x}"


def resolve(lane, srgb_base, srgb_size, label, flow_hash, neighbor):
    """One lookup against one lane's tables and the shared SRGB table"""
    label &= MASK20
    flow_hash &= 0xFFFF
    neighbor &= 0x3F

    # local SRGB
    if label < lane.local_base or label - lane.local_base >= lane.local_size:
        return Result(True, reason="local srgb")
    index = label - lane.local_base

    # range resolve
    winner = None
    for number, entry in enumerate(lane.ranges):
        if not entry.valid or not (entry.start <= index <= entry.end):
            continue
        if winner is None:
            winner = number
            continue
        best = lane.ranges[winner]
        if entry.preference > best.preference:
            winner = number
        elif entry.preference == best.preference and entry.start < best.start:
            winner = number
    if winner is None:
        return Result(True, reason="no range")
    group = lane.ranges[winner].group

    # header
    word = lane.header[group]
    row = word & 0xFF
    count = min((word >> 8) & 0xF, MEMBERS)
    enable = (word >> 16) & 1
    if not enable or count == 0:
        return Result(True, reason="header")

    # eligible weights
    weights = []
    for number in range(MEMBERS):
        member = lane.member[row][number]
        weight = (member >> 16) & 0xFF
        member_neighbor = (member >> 24) & 0x3F
        loop_free = (member >> 31) & 1
        eligible = number < count and loop_free and member_neighbor != neighbor and weight != 0
        weights.append(weight if eligible else 0)
    total = sum(weights)
    if total == 0:
        return Result(True, reason="no member")

    # weighted pick
    pick = (flow_hash * total) >> 16
    running = 0
    chosen = None
    for number in range(MEMBERS):
        running += weights[number]
        if running > pick:
            chosen = number
            break
    member = lane.member[row][chosen]

    # outgoing label
    out_neighbor = (member >> 24) & 0x3F
    base = srgb_base[out_neighbor]
    size = srgb_size[out_neighbor]
    if index >= size:
        return Result(True, reason="srgb size")
    if base + index > MASK20:
        return Result(True, reason="srgb carry")
    return Result(False, base + index, member & 0xFFFF)


class ResolverModel:
    """Transaction-level model of the block as seen at its ports and registers.

    Table operations are applied to every lane at once. The window in which lanes
    differ is not modelled here; callers that need old and new results take a
    lookup before and after the operation.
    """

    def __init__(self, range_entries=64):
        self.range_entries = range_entries
        self.lanes = [LaneTables(range_entries) for _ in range(PIPELINES)]
        self.srgb_base = [0] * SRGB_ENTRIES
        self.srgb_size = [0] * SRGB_ENTRIES
        self.staged_entry = None
        self.staged_base = 0
        self.temperature = None
        self.voltage = None
        self.next_select = SELECT_TEMPERATURE
        self.conversion = None
        self.core_in_reset = False
        self.reset_register_domain()
        self.reset_core_domain()

    # resets
    def reset_core_domain(self):
        for lane in self.lanes:
            for entry in lane.ranges:
                entry.valid = False
            lane.local_base = 0
            lane.local_size = 0
        self.srgb_size = [0] * SRGB_ENTRIES
        self.staged_entry = None
        self.window = 64
        self.forced = [0] * PIPELINES

    def reset_register_domain(self):
        self.control = 0
        self.threshold = 0x3FF
        self.hysteresis = 0
        self.overtemp = 0
        self.temperature = None
        self.voltage = None
        self.next_select = SELECT_TEMPERATURE
        self.conversion = None
        self.op_addr = 0
        self.op_cmd = 0
        self.op_error = 0
        self.op_data = [0] * 8

    # lookups
    def lookup(self, pipeline, label, flow_hash, neighbor):
        if self.core_in_reset:
            return None
        lane = self.lanes[pipeline]
        return resolve(lane, self.srgb_base, self.srgb_size, label, flow_hash, neighbor)

    def record_forced_slot(self, pipeline):
        self.forced[pipeline] = min(self.forced[pipeline] + 1, 0xFFFF)

    # sensor
    def start_conversion(self):
        """Returns the select of the conversion started, or None"""
        if not self.control or self.conversion is not None:
            return None
        self.conversion = self.next_select
        return self.conversion

    def end_conversion(self, temperature_code, voltage_code):
        """The sensor's valid pulse. A conversion started before the last register
        reset has no select here, so its code is never stored."""
        select = self.conversion
        if select is None:
            return None
        self.conversion = None
        self.next_select = 1 - select
        if select == SELECT_TEMPERATURE:
            self.capture_temperature(temperature_code)
        else:
            self.capture_voltage(voltage_code)
        return select

    def capture_temperature(self, code):
        self.temperature = code & 0x3FF
        self.update_alarm()

    def capture_voltage(self, code):
        self.voltage = code & 0x3FF

    def clear_level(self):
        return max(self.threshold - self.hysteresis, 0)

    # The alarm is evaluated after each change of the code or of a register, and a second
    # evaluation with the same inputs gives the same result.
    def update_alarm(self):
        if self.temperature is None:
            self.overtemp = 0
        elif self.overtemp:
            self.overtemp = int(self.temperature > self.clear_level())
        else:
            self.overtemp = int(self.temperature > self.threshold)

    def alarm(self):
        return self.overtemp

    # register port
    @staticmethod
    def is_core_register(address):
        return (address in (WINDOW,)
                or FORCED <= address < FORCED + 0x20
                or SRGB_BASE <= address < SRGB_BASE + 8 * SRGB_ENTRIES)

    def is_mapped(self, address):
        return (address <= OP_CMD
                or OP_DATA <= address < FORCED + 0x20
                or address == HYSTERESIS
                or SRGB_BASE <= address < SRGB_BASE + 8 * SRGB_ENTRIES)

    def reg_read(self, address):
        """Returns (data, response)"""
        address &= 0xFFFC
        if not self.is_mapped(address):
            return 0, SLVERR
        if self.core_in_reset and self.is_core_register(address):
            return 0, SLVERR
        if address == ID:
            return ID_VALUE, OKAY
        if address == CONFIG:
            return self.range_entries | (PIPELINES << 8) | (SRGB_ENTRIES << 16), OKAY
        if address == STATUS:
            return int(self.core_in_reset) | (self.alarm() << 2), OKAY
        if address == CONTROL:
            return self.control, OKAY
        if address == WINDOW:
            return self.window, OKAY
        if address == THRESHOLD:
            return self.threshold, OKAY
        if address == HYSTERESIS:
            return self.hysteresis, OKAY
        if address == TEMP:
            if self.temperature is None:
                return 0, OKAY
            return self.temperature | (1 << 16), OKAY
        if address == VOLTAGE:
            if self.voltage is None:
                return 0, OKAY
            return self.voltage | (1 << 16), OKAY
        if address == OP_ADDR:
            return self.op_addr, OKAY
        if address == OP_CMD:
            return self.op_cmd | (self.op_error << 8), OKAY
        if OP_DATA <= address < OP_DATA + 0x20:
            return self.op_data[(address - OP_DATA) >> 2], OKAY
        if FORCED <= address < FORCED + 0x20:
            return self.forced[(address - FORCED) >> 2], OKAY
        if SRGB_BASE <= address < SRGB_BASE + 8 * SRGB_ENTRIES:
            entry = (address - SRGB_BASE) >> 3
            if address & 4:
                return self.srgb_size[entry], OKAY
            return self.srgb_base[entry], OKAY
        return 0, OKAY

    def reg_write(self, address, data, strobe=0xF, free_slot=True):
        """Returns the write response.

        free_slot tells a header or member read whether the selected lane finds a
        free slot within the window. Without one the read is abandoned.
        """
        address &= 0xFFFC
        data &= 0xFFFF_FFFF
        if strobe != 0xF:
            return SLVERR
        if not self.is_mapped(address):
            return SLVERR
        if self.core_in_reset and address == OP_CMD:
            self.op_cmd = data & 7
            self.op_error = 1
            return SLVERR
        if self.core_in_reset and self.is_core_register(address):
            return SLVERR
        if address == CONTROL:
            self.control = data & 1
        elif address == WINDOW:
            self.window = data & 0xFF
        elif address == THRESHOLD:
            self.threshold = data & 0x3FF
            self.update_alarm()
        elif address == HYSTERESIS:
            self.hysteresis = data & 0x3FF
            self.update_alarm()
        elif address == OP_ADDR:
            self.op_addr = data & 0x0007_00FF
        elif OP_DATA <= address < OP_DATA + 0x20:
            self.op_data[(address - OP_DATA) >> 2] = data
        elif SRGB_BASE <= address < SRGB_BASE + 8 * SRGB_ENTRIES:
            entry = (address - SRGB_BASE) >> 3
            if address & 4:
                if self.staged_entry == entry:
                    self.srgb_base[entry] = self.staged_base
                    self.staged_entry = None
                self.srgb_size[entry] = data & MASK20
            else:
                self.staged_entry = entry
                self.staged_base = data & MASK20
        elif address == OP_CMD:
            code = data & 7
            self.op_cmd = code
            response = self.operation(code, free_slot)
            self.op_error = int(response == SLVERR)
            return response
        return OKAY

    # table operations
    def operation(self, code, free_slot=True):
        entry = self.op_addr & 0x7F
        address = self.op_addr & 0xFF
        lane = self.lanes[(self.op_addr >> 16) & 7]
        data = self.op_data
        if code in (RANGE_WRITE, RANGE_READ) and entry >= self.range_entries:
            return SLVERR
        if code == RANGE_WRITE:
            for target in self.lanes:
                target.ranges[entry] = RangeEntry(data[0], data[1], data[2], data[2] >> 8, (data[2] >> 31) & 1)
        elif code == LOCAL_SRGB_WRITE:
            for target in self.lanes:
                target.local_base = data[0] & MASK20
                target.local_size = data[1] & MASK20
        elif code == HEADER_WRITE:
            for target in self.lanes:
                target.header[address] = data[0]
        elif code == MEMBER_WRITE:
            for target in self.lanes:
                target.member[address] = list(data)
        elif code == RANGE_READ:
            found = lane.ranges[entry]
            data[0] = found.start
            data[1] = found.end
            data[2] = found.preference | (found.group << 8) | (int(found.valid) << 31)
        elif code == LOCAL_SRGB_READ:
            data[0] = lane.local_base
            data[1] = lane.local_size
        elif code == HEADER_READ:
            if not free_slot:
                return SLVERR
            data[0] = lane.header[address]
        elif code == MEMBER_READ:
            if not free_slot:
                return SLVERR
            for number in range(MEMBERS):
                data[number] = lane.member[address][number]
        return OKAY

    # table programming
    def program(self, writes):
        for address, data in writes:
            response = self.reg_write(address, data)
            if response != OKAY:
                raise RuntimeError(f"write 0x{address:04x} answered {response}")

    @staticmethod
    def range_write_sequence(entry, start, end, preference, group, valid=True):
        return [(OP_DATA + 0, start), (OP_DATA + 4, end),
                (OP_DATA + 8, (preference & 0xFF) | ((group & 0xFF) << 8) | (int(valid) << 31)),
                (OP_ADDR, entry), (OP_CMD, RANGE_WRITE)]

    @staticmethod
    def local_srgb_sequence(base, size):
        return [(OP_DATA + 0, base), (OP_DATA + 4, size), (OP_CMD, LOCAL_SRGB_WRITE)]

    @staticmethod
    def header_sequence(group, word):
        return [(OP_DATA + 0, word), (OP_ADDR, group), (OP_CMD, HEADER_WRITE)]

    @staticmethod
    def member_sequence(row, words):
        sequence = [(OP_DATA + 4 * number, words[number]) for number in range(MEMBERS)]
        return sequence + [(OP_ADDR, row), (OP_CMD, MEMBER_WRITE)]

    @staticmethod
    def srgb_sequence(neighbor, base, size):
        return [(SRGB_BASE + 8 * neighbor, base), (SRGB_SIZE + 8 * neighbor, size)]
