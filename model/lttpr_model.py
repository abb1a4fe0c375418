"""Reference model of the LTTPR link-layer core, after the Interface document."""

MASK32 = 0xFFFFFFFF
MASK128 = (1 << 128) - 1

HEADER_DATA = 0x3
HEADER_CONTROL = 0xC

TYPE_ALIGN = 0x4B
TYPE_FILL = 0x1E
TYPE_TPS2 = 0x2D
TPS1_PAYLOAD = int("55" * 16, 16)
TPS2_PAYLOAD = sum(byte << (8 * byte) for byte in range(1, 16)) | TYPE_TPS2

# scrambled control blocks must not look like an unscrambled one on the line
RESERVED_RAW_TYPES = (TYPE_ALIGN, TYPE_TPS2)
CONTROL_TYPES = (0x99, 0x66, 0xA5, 0x3C, 0x0F, 0xF0, 0x81, 0x7E)

RESET_SEEDS = (0x1DBFBC, 0x0607BB, 0x1EC760, 0x18C0DB)

KIND_DATA = 0
KIND_ALIGN = 1
KIND_FILL = 2
KIND_CONTROL = 3


# scrambler

def lfsr_run(state, steps):
    """Return (keystream, state) after `steps` steps; keystream bit k is output k."""
    keystream = 0
    for k in range(steps):
        keystream |= ((state >> 22) & 1) << k
        feedback = ((state >> 22) ^ (state >> 20) ^ (state >> 15) ^ (state >> 7) ^ (state >> 4) ^ (state >> 1)) & 1
        state = ((state << 1) | feedback) & 0x7FFFFF
    return keystream, state


# block payloads

def mix32(value):
    value &= MASK32
    value ^= value >> 16
    value = (value * 0x7FEB352D) & MASK32
    value ^= value >> 15
    value = (value * 0x846CA68B) & MASK32
    value ^= value >> 16
    return value


def hash96(lane, position):
    word0 = mix32(position * 0x9E3779B1 + lane * 0x7F4A7C15 + 0x12345678)
    word1 = mix32(word0 ^ 0x6B43A9B5)
    word2 = mix32(word1 ^ 0x85EBCA6B)
    return word0 | (word1 << 32) | (word2 << 64)


def data_payload(lane, position):
    return 0xA | (lane << 4) | ((position & 0xFFFFFF) << 8) | (hash96(lane, position) << 32)


def control_payload(block_type, lane, position):
    tag = block_type | (0xC << 8) | (lane << 12) | ((position & 0xFFFFFF) << 16)
    return tag | ((hash96(lane, position) & ((1 << 88) - 1)) << 40)


def payload(kind, lane, position, block_type=0):
    if kind == KIND_DATA:
        return data_payload(lane, position)
    if kind == KIND_ALIGN:
        return TYPE_ALIGN
    if kind == KIND_FILL:
        return TYPE_FILL
    return control_payload(block_type, lane, position)


def block(header, payload_bits):
    return (header & 0xF) | ((payload_bits & MASK128) << 4)


# receive stream

class StreamPlan:
    """Block kinds by stream position, common to all lanes, and each lane's line blocks.

    An ALIGN block stands at every multiple of `frame`. A FILL block follows once
    `gaps[i]` other blocks have passed since the last FILL block; the targets are
    used in turn. A FILL block whose scrambled type byte would read as ALIGN or
    TPS2 on some lane is put off by one position. Other control blocks stand at
    positions that end a `control_period` and carry the first type of
    CONTROL_TYPES that is safe on every lane.
    """

    def __init__(self, frame, gaps, control_period, seeds=RESET_SEEDS):
        assert 1 < frame <= 256 and all(0 <= gap <= 15 for gap in gaps)
        self.frame = frame
        self.gaps = list(gaps)
        self.control_period = control_period
        self.seeds = list(seeds)
        self.states = list(seeds)
        self.since_fill = 0
        self.gap_index = 0
        self.kinds = []
        self.types = []
        self.blocks = [[] for _ in range(4)]

    def _safe(self, block_type):
        for state in self.states:
            keystream, _ = lfsr_run(state, 8)
            if (block_type ^ keystream) in RESERVED_RAW_TYPES:
                return False
        return True

    def extend(self):
        position = len(self.kinds)
        block_type = 0
        if position % self.frame == 0:
            kind = KIND_ALIGN
        elif self.since_fill >= self.gaps[self.gap_index] and self._safe(TYPE_FILL):
            kind = KIND_FILL
        elif self.control_period and position % self.control_period == self.control_period - 1:
            kind = KIND_CONTROL
            block_type = next((t for t in CONTROL_TYPES if self._safe(t)), None)
            if block_type is None:
                kind = KIND_DATA
                block_type = 0
        else:
            kind = KIND_DATA

        if kind != KIND_FILL and self.since_fill >= 15:
            raise RuntimeError("stream breaks the FILL rule at position %d" % position)
        if kind == KIND_FILL:
            self.since_fill = 0
            self.gap_index = (self.gap_index + 1) % len(self.gaps)
        else:
            self.since_fill += 1

        for lane in range(4):
            bits = payload(kind, lane, position, block_type)
            header = HEADER_DATA if kind == KIND_DATA else HEADER_CONTROL
            if kind == KIND_ALIGN:
                self.states[lane] = self.seeds[lane]
            else:
                keystream, self.states[lane] = lfsr_run(self.states[lane], 128)
                bits ^= keystream
            self.blocks[lane].append(block(header, bits))
        self.kinds.append(kind)
        self.types.append(block_type)

    def lane_words(self, lane, offset, count):
        """Receive words of one lane: `offset` zero bits, then the blocks from position 0."""
        bits = 0
        length = offset
        words = []
        position = 0
        while len(words) < count:
            while length < 20:
                while position >= len(self.kinds):
                    self.extend()
                bits |= self.blocks[lane][position] << length
                length += 132
                position += 1
            words.append(bits & 0xFFFFF)
            bits >>= 20
            length -= 20
        return words


# registers and DPCD

ID_VALUE = 0x4C545450

COMMON_FIELD = {
    0xF0000: 0x20,
    0xF0001: 0x1E,
    0xF0004: 0x04,
    0xF0005: 0x00,
    0xF0006: 0x02,
    0xF0007: 0x07,
}

# address: (name, reset value, writable bits); None marks a status register
REGISTERS = {
    0x0000: ("ID", ID_VALUE, 0),
    0x0004: ("LINK_CONTROL", 0x00000004, 0x00000017),
    0x0008: ("REPEATER", 0x00000000, 0x00000F0F),
    0x000C: ("EB_MARKS", 0x00000101, 0x00003F3F),
    0x0010: ("LANE_SEED0", RESET_SEEDS[0], 0x007FFFFF),
    0x0014: ("LANE_SEED1", RESET_SEEDS[1], 0x007FFFFF),
    0x0018: ("LANE_SEED2", RESET_SEEDS[2], 0x007FFFFF),
    0x001C: ("LANE_SEED3", RESET_SEEDS[3], 0x007FFFFF),
    0x0020: ("LINK_STATUS", None, 0),
    0x0024: ("LINK_ERRORS", None, 0),
    0x0030: ("LANE_STATUS0", None, 0),
    0x0034: ("LANE_STATUS1", None, 0),
    0x0038: ("LANE_STATUS2", None, 0),
    0x003C: ("LANE_STATUS3", None, 0),
    0x0040: ("LANE_ADJUST0", None, 0),
    0x0044: ("LANE_ADJUST1", None, 0),
    0x0048: ("LANE_ADJUST2", None, 0),
    0x004C: ("LANE_ADJUST3", None, 0),
    0x0100: ("PHY_REPEATER_MODE", 0x55, 0xFF),
    0x0104: ("TRAINING_PATTERN", 0x00, 0xFF),
    0x0108: ("TRAINING_LANE_SET", 0x00, MASK32),
    0x010C: ("DS_TRAINING_PATTERN", 0x00, 0xFF),
    0x0110: ("DS_LANE_SET", 0x00, MASK32),
}

ACK = 0x00
NACK = 0x10
DEFER = 0x20
PASS = 0xFF


def used_lanes(lane_count):
    return {1: 1, 2: 2}.get(lane_count, 4)


class Core:
    """Register and DPCD state of the core, with the link state given from outside."""

    def __init__(self):
        self.values = {address: entry[1] for address, entry in REGISTERS.items() if entry[1] is not None}
        self.lock = 0xF
        self.aligned = True
        self.link_error = False

    # register port

    def reg_read(self, address):
        address &= 0xFFFC
        if address not in REGISTERS:
            return 0
        if address in self.values:
            return self.values[address]
        if address == 0x0020:
            mask = (1 << used_lanes(self.lane_count())) - 1
            return (self.lock & mask) | (self.aligned << 4) | (self.link_error << 5)
        raise KeyError("status register 0x%04X depends on traffic" % address)

    def reg_write(self, address, data):
        address &= 0xFFFC
        if address not in REGISTERS or address not in self.values:
            return
        writable = REGISTERS[address][2]
        if not writable:
            return
        self.values[address] = data & writable
        if address == 0x0004:
            if data & (1 << 9):
                self.link_error = False
        if address == 0x0104:
            self._training_pattern_written(data & 0xFF)

    def _training_pattern_written(self, value):
        if value:
            self.link_error = False

    def lane_count(self):
        return self.values[0x0004] & 0x7

    def aux_defer(self):
        return bool(self.values[0x0004] & 0x10)

    def index(self):
        return self.values[0x0008] & 0xF

    def count(self):
        return (self.values[0x0008] >> 8) & 0xF

    def field_base(self, index=None):
        return 0xF0010 + 0x50 * ((self.index() if index is None else index) - 1)

    # DPCD bytes

    def lane_status_nibble(self, lane):
        if lane >= used_lanes(self.lane_count()):
            return 0
        return 0x6 if (self.lock >> lane) & 1 else 0

    def dpcd_read(self, address):
        base = self.field_base()
        if not self.indexed():
            return 0
        if base <= address <= base + 0x4F:
            offset = address - base
            if offset == 0x00:
                return self.values[0x0104]
            if 0x01 <= offset <= 0x04:
                return (self.values[0x0108] >> (8 * (offset - 1))) & 0xFF
            if offset == 0x20:
                return self.lane_status_nibble(0) | (self.lane_status_nibble(1) << 4)
            if offset == 0x21:
                return self.lane_status_nibble(2) | (self.lane_status_nibble(3) << 4)
            if offset == 0x22:
                return int(self.aligned and not self.link_error) | (self.link_error << 7)
            return 0
        if 0xF0000 <= address <= 0xF0007:
            if address == 0xF0002:
                return 0x80 >> (self.count() - 1)
            if address == 0xF0003:
                return self.values[0x0100]
            return COMMON_FIELD[address]
        return 0

    def dpcd_write(self, address, value):
        base = self.field_base()
        if base <= address <= base + 0x4F:
            offset = address - base
            if offset == 0x00:
                self.values[0x0104] = value
                self._training_pattern_written(value)
            elif 0x01 <= offset <= 0x04:
                shift = 8 * (offset - 1)
                self.values[0x0108] = (self.values[0x0108] & ~(0xFF << shift) & MASK32) | (value << shift)
        elif address == 0xF0003:
            self.values[0x0100] = value

    # AUX

    def indexed(self):
        return 1 <= self.index() <= 8

    def claimed_range(self, address):
        if not self.indexed():
            return None
        base = self.field_base()
        if base <= address <= base + 0x4F:
            return base, base + 0x4F
        if self.index() == self.count() and 0xF0000 <= address <= 0xF0007:
            return 0xF0000, 0xF0007
        return None

    def downstream_training(self, address, data):
        if not self.indexed():
            return
        if self.index() == 1:
            first = 0x00102
        else:
            first = self.field_base(self.index() - 1)
            if not first <= address <= first + 0x4F:
                return
        for number, value in enumerate(data):
            offset = address + number - first
            if offset == 0:
                self.values[0x010C] = value
            elif 1 <= offset <= 4:
                shift = 8 * (offset - 1)
                self.values[0x0110] = (self.values[0x0110] & ~(0xFF << shift) & MASK32) | (value << shift)

    def aux(self, request):
        """Answer bytes for one request, with its effect on the state."""
        if len(request) < 4 or not request[0] & 0x80:
            return [PASS]
        command = request[0] >> 4
        address = ((request[0] & 0xF) << 16) | (request[1] << 8) | request[2]
        length = request[3] + 1
        data = request[4:]
        if command not in (0x8, 0x9):
            return [PASS]
        if command == 0x8:
            self.downstream_training(address, data)
        limits = self.claimed_range(address)
        if limits is None:
            return [PASS]
        if self.aux_defer():
            return [DEFER]
        if length > 16 or (command == 0x8 and len(data) != length) or (command == 0x9 and data):
            return [NACK]
        if command == 0x8:
            for number, value in enumerate(data):
                if address + number <= limits[1]:
                    self.dpcd_write(address + number, value)
            return [ACK]
        answer = [ACK]
        for number in range(length):
            answer.append(self.dpcd_read(address + number) if address + number <= limits[1] else 0)
        return answer

    def eq_presets(self):
        return [(self.values[0x0110] >> (8 * lane)) & 0xF for lane in range(4)]

    def tx_pattern(self):
        return {0: 0, 1: 1, 2: 2}.get(self.values[0x010C] & 0xF, 3)


def native_read(address, length):
    return [0x90 | (address >> 16), (address >> 8) & 0xFF, address & 0xFF, length - 1]


def native_write(address, data, length=None):
    length = len(data) if length is None else length
    return [0x80 | (address >> 16), (address >> 8) & 0xFF, address & 0xFF, length - 1] + list(data)
