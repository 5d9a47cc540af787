"""Reference model of the engine's hash, table operations and register block."""

MASK64 = (1 << 64) - 1
MASK34 = (1 << 34) - 1
HOSTS = 16
SLOTS = 4

OP_INCREMENT = 0
OP_UPSERT = 1

UPDATED = 0
INSERTED = 1
FULL = 2
ERROR = 3

OKAY = 0
SLVERR = 2
DECERR = 3

SEED_LO = 0x000
SEED_HI = 0x004
PROBE_LIMIT = 0x008
IDLE_DELAY = 0x00C
FLUSH = 0x010
ERROR_BITS = 0x014
GATE = 0x018
HOST_BASE = 0x100


def bucket_of(seed, key, size):
    x = (key ^ seed) & MASK64
    s1 = (x + (x << 21)) & MASK64
    s2 = s1 ^ (s1 >> 29)
    return s2 & ((1 << size) - 1)


def line_of(seed, key, size, base):
    return ((base >> 6) + bucket_of(seed, key, size)) & MASK34


def probe_line(line, probe):
    return (line & ~7 & MASK34) | ((line + probe) & 7)


def probe_lines(line, limit):
    return [probe_line(line, p) for p in range(limit)]


def slice_of(line):
    return (line >> 3) & 7


def lane_of(line):
    return (line >> 6) & 1


def saturating_add(a, b):
    return min(a + b, MASK64)


def pack_line(slots):
    word = 0
    for i, (key, value) in enumerate(slots):
        word |= (value & MASK64) << (128 * i)
        word |= (key & MASK64) << (128 * i + 64)
    return word


def unpack_line(word):
    return [((word >> (128 * i + 64)) & MASK64, (word >> (128 * i)) & MASK64)
            for i in range(SLOTS)]


def pack_request(host, opcode, key, operand, tag=0, reserved=0):
    return ((reserved & 3) << 150 | (opcode & 3) << 148 | (host & 15) << 144
            | (tag & 0xFFFF) << 128 | (key & MASK64) << 64 | (operand & MASK64))


class Memory:
    """Line image: line address to four (key, value) slots; absent lines read as zero."""

    def __init__(self):
        self.lines = {}

    def read(self, line):
        return list(self.lines.get(line, [(0, 0)] * SLOTS))

    def write(self, line, slots):
        self.lines[line] = list(slots)


class Engine:
    """Register block and table semantics, with every operation taking effect in call order."""

    def __init__(self, memory=None):
        self.memory = memory if memory is not None else Memory()
        self.reset()

    def reset(self):
        self.seed = 0
        self.probe_limit = 8
        self.idle_delay = 16
        self.error_bits = 0
        self.base = [0] * HOSTS
        self.size = [7] * HOSTS
        self.enable = [0] * HOSTS

    # Register block

    def register_write(self, address, data):
        data &= 0xFFFFFFFF
        if address == SEED_LO:
            self.seed = (self.seed & ~0xFFFFFFFF & MASK64) | data
        elif address == SEED_HI:
            self.seed = (self.seed & 0xFFFFFFFF) | (data << 32)
        elif address == PROBE_LIMIT:
            if not 1 <= data <= 8:
                return SLVERR
            self.probe_limit = data
        elif address == IDLE_DELAY:
            if not 4 <= data <= 255:
                return SLVERR
            self.idle_delay = data
        elif address == FLUSH:
            pass
        elif address == ERROR_BITS:
            self.error_bits &= ~data & 0xFF
        elif address == GATE:
            pass
        elif HOST_BASE <= address < HOST_BASE + 16 * HOSTS and address % 4 == 0:
            host = (address - HOST_BASE) // 16
            field = address % 16
            if field == 0x0:
                self.base[host] = (self.base[host] & ~0xFFFFE000) | (data & 0xFFFFE000)
            elif field == 0x4:
                self.base[host] = (self.base[host] & 0xFFFFFFFF) | ((data & 0xFF) << 32)
            elif field == 0x8:
                if not 7 <= data <= 27:
                    return SLVERR
                self.size[host] = data
            else:
                self.enable[host] = data & 1
        else:
            return DECERR
        return OKAY

    def register_read(self, address):
        if address == SEED_LO:
            return self.seed & 0xFFFFFFFF, OKAY
        if address == SEED_HI:
            return self.seed >> 32, OKAY
        if address == PROBE_LIMIT:
            return self.probe_limit, OKAY
        if address == IDLE_DELAY:
            return self.idle_delay, OKAY
        if address == FLUSH:
            return 0, OKAY
        if address == ERROR_BITS:
            return self.error_bits, OKAY
        if address == GATE:
            return None, OKAY
        if HOST_BASE <= address < HOST_BASE + 16 * HOSTS and address % 4 == 0:
            host = (address - HOST_BASE) // 16
            field = address % 16
            if field == 0x0:
                return self.base[host] & 0xFFFFE000, OKAY
            if field == 0x4:
                return self.base[host] >> 32, OKAY
            if field == 0x8:
                return self.size[host], OKAY
            return self.enable[host], OKAY
        return 0, DECERR

    # Table operations

    def line(self, host, key):
        return line_of(self.seed, key, self.size[host], self.base[host])

    def request(self, host, opcode, key, operand):
        if key == 0 or opcode not in (OP_INCREMENT, OP_UPSERT) or not self.enable[host]:
            return ERROR, 0
        for line in probe_lines(self.line(host, key), self.probe_limit):
            slots = self.memory.read(line)
            for i, (slot_key, slot_value) in enumerate(slots):
                if slot_key == key:
                    if opcode == OP_INCREMENT:
                        value = saturating_add(slot_value, operand)
                    else:
                        value = operand
                    slots[i] = (key, value)
                    self.memory.write(line, slots)
                    return UPDATED, value
            for i, (slot_key, _) in enumerate(slots):
                if slot_key == 0:
                    slots[i] = (key, operand)
                    self.memory.write(line, slots)
                    return INSERTED, operand
        return FULL, 0
