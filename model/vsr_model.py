# Timing is not modelled. A tile is resolved into memory as soon as it ends, and
# a REPLAY reads memory as it stands when the REPLAY is accepted, which is the
# order that the replay fence and the address interlock give the block.

PRIMS = 512
SEQ_BITS = 11
ADDRESS_BITS = 40
ADDRESS_MASK = (1 << ADDRESS_BITS) - 1
BEAT_BYTES = 16
BEAT_MASK = (1 << 128) - 1

# packet kinds
KIND_CONFIG = 0
KIND_HEADER = 1
KIND_BLOCK = 2
KIND_RESERVED = 3

# configuration opcodes
OP_TILE_BEGIN = 0
OP_TILE_END = 1
OP_SET_ATTR = 2
OP_REPLAY = 3
OP_CLEAR_ERROR = 4

# depth functions
LESS = 0
LEQUAL = 1
GREATER = 2
GEQUAL = 3
ALWAYS = 4
NEVER = 5
DEPTH_FUNCTIONS = (LESS, LEQUAL, GREATER, GEQUAL, ALWAYS, NEVER)

# descriptor status bits
ST_COMPLETE = 0
ST_ABORTED = 1
ST_MALFORMED = 2
ST_SEQUENCE = 3
ST_OVERFLOW = 4
ST_ORPHAN = 5
ST_UNTERMINATED = 6

# record layout
OFFSET_BITMAP = 64
OFFSET_INDEX = 512
OFFSET_LIST = 4096
INDEX_BEATS = 96
SHADER_INDEX_BEATS = 128
ROWS = 64
LANES = 16
DEPTH_MAX = (1 << 24) - 1
TAG_VALID = 1 << SEQ_BITS

# attribute record size in memory and the part sent to the shader
ATTR_STRIDE = 64
ATTR_BYTES = 48


# A tile has 1,024 samples, so at most 1,024 primitives are visible and the list ends
# within 4 KB at every size. Records are 8 KB apart at every PRIMS.
RECORD_ALIGNMENT = 8192
VISIBLE_MAX = ROWS * LANES


def record_alignment(prims=PRIMS):
    return RECORD_ALIGNMENT


def visible_limit(prims=PRIMS):
    return min(prims, VISIBLE_MAX)


def list_group(prims=PRIMS):
    # IDs that the list pass reads in one cycle: a macro row, or four of the eight at 2,048
    return min(prims // 256, 4)


def hold_bound(prims, visible):
    # gpu cycles after TILE_END for which resolve keeps the slot, for the sorted sequence
    # numbers of the visible primitives
    groups = len({seq // list_group(prims) for seq in visible})
    if prims == 2048:
        return 167 + max(groups, (344 * len(visible) + 999) // 1000)
    return 150 + max(groups, (34 * len(visible) + 99) // 100)


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# packets

def header(prim_id, seq, z0, dzdx, dzdy):
    packet = KIND_HEADER << 126
    packet |= prim_id & 0xFFFFFFFF
    packet |= (seq & 0x7FF) << 32
    packet |= (z0 & 0xFFFFFFF) << 43
    packet |= (dzdx & 0xFFFFFF) << 71
    packet |= (dzdy & 0xFFFFFF) << 95
    return packet


def block(mask, quad):
    return (KIND_BLOCK << 126) | ((quad & 0x3F) << 16) | (mask & 0xFFFF)


def config(opcode, payload=0):
    return (KIND_CONFIG << 126) | ((opcode & 0xF) << 122) | (payload & ((1 << 122) - 1))


def tile_begin(address, clear_depth=DEPTH_MAX, function=LESS):
    payload = (address & ADDRESS_MASK) | ((clear_depth & DEPTH_MAX) << 64) | ((function & 7) << 88)
    return config(OP_TILE_BEGIN, payload)


def tile_end():
    return config(OP_TILE_END)


def set_attr(base):
    return config(OP_SET_ATTR, base & ADDRESS_MASK)


def replay(address):
    return config(OP_REPLAY, address & ADDRESS_MASK)


def clear_error():
    return config(OP_CLEAR_ERROR)


def reserved(payload=0):
    return (KIND_RESERVED << 126) | (payload & ((1 << 126) - 1))


# memory

def background(beat_address):
    # never-written beats of the upper half (byte address bit 39) hold a fixed pattern
    # that serves as attribute tables, and the rest reads as zero
    if not (beat_address >> 35) & 1:
        return 0
    low = beat_address & 0xFFFFFFFF
    high = beat_address >> 32
    value = 0
    for word in range(4):
        part = (low * 0x9E3779B1 + (word + 1) * 0x7F4A7C15 + high) & 0xFFFFFFFF
        value |= part << (32 * word)
    return value


def strobe_bytes(strobe):
    mask = 0
    for byte in range(BEAT_BYTES):
        if (strobe >> byte) & 1:
            mask |= 0xFF << (8 * byte)
    return mask


class Memory:
    # byte-strobed, addressed by beat (byte address / 16)

    def __init__(self):
        self.beats = {}
        self.write_errors = []
        self.read_errors = []

    def write(self, beat_address, data, strobe=0xFFFF):
        beat_address &= ADDRESS_MASK >> 4
        old_data, old_strobe = self.beats.get(beat_address, (0, 0))
        mask = strobe_bytes(strobe)
        self.beats[beat_address] = ((old_data & ~mask) | (data & mask), old_strobe | strobe)

    def read(self, beat_address):
        beat_address &= ADDRESS_MASK >> 4
        data, strobe = self.beats.get(beat_address, (0, 0))
        mask = strobe_bytes(strobe)
        return (data & mask) | (background(beat_address) & ~mask & BEAT_MASK)

    def image(self):
        # every beat ever written, as (beat address, strobe, data), unwritten bytes 0
        return [(address, strobe, data) for address, (data, strobe) in sorted(self.beats.items())]

    def write_fails(self, byte_address):
        return any(low <= byte_address < high for low, high in self.write_errors)

    def read_fails(self, byte_address):
        return any(low <= byte_address < high for low, high in self.read_errors)


# depth

def sample_depth(z0, dzdx, dzdy, sx, sy):
    z = z0 + sx * signed(dzdx, 24) + sy * signed(dzdy, 24)
    return min(max(z >> 4, 0), DEPTH_MAX)


def passes(function, new, stored):
    if function == LESS:
        return new < stored
    if function == LEQUAL:
        return new <= stored
    if function == GREATER:
        return new > stored
    if function == GEQUAL:
        return new >= stored
    return function == ALWAYS


def lane_sample(quad, lane):
    return 4 * (quad & 7) + lane % 4, 4 * (quad >> 3) + lane // 4


# shader beats

class ShaderBeat(tuple):
    __slots__ = ()

    def __new__(cls, kind, last, abort, data):
        return tuple.__new__(cls, (kind, last, abort, data))

    kind = property(lambda self: self[0])
    last = property(lambda self: self[1])
    abort = property(lambda self: self[2])
    data = property(lambda self: self[3])


ABORT_BEAT = ShaderBeat(1, 1, 1, 0)


class ReadFault(Exception):
    pass


# the block's output would depend on timing
class Undetermined(Exception):
    pass


# tile being recorded

class Tile:
    def __init__(self, address, clear_depth, function, prims):
        self.address = address
        self.clear_depth = clear_depth
        self.function = function
        self.prims = prims
        self.headers = 0
        self.next_seq = 0
        self.valid_header = False
        self.status = 0
        self.ids = {}
        self.plane = (0, 0, 0)
        self.seq = 0
        self.depth = [[clear_depth] * LANES for _ in range(ROWS)]
        self.tag = [[0] * LANES for _ in range(ROWS)]

    def add_header(self, prim_id, seq, z0, dzdx, dzdy):
        self.ids[seq] = prim_id
        self.headers += 1
        self.next_seq += 1
        self.valid_header = True
        self.plane = (z0, dzdx, dzdy)
        self.seq = seq

    def add_block(self, mask, quad):
        z0, dzdx, dzdy = self.plane
        for lane in range(LANES):
            if not (mask >> lane) & 1:
                continue
            sx, sy = lane_sample(quad, lane)
            new = sample_depth(z0, dzdx, dzdy, sx, sy)
            if passes(self.function, new, self.depth[quad][lane]):
                self.depth[quad][lane] = new
                self.tag[quad][lane] = TAG_VALID | self.seq

    def visible(self):
        seqs = set()
        for row in self.tag:
            for tag in row:
                if tag & TAG_VALID:
                    seqs.add(tag & (TAG_VALID - 1))
        return sorted(seqs)

    def record_writes(self):
        # beats of the record in issue order, as (beat address, data, strobe)
        base = self.address >> 4
        visible = self.visible()
        bitmap = 0
        for seq in visible:
            bitmap |= 1 << seq
        writes = [(base, 0, 0xFFFF)]

        index = 0
        for n in range(ROWS * LANES):
            index |= self.tag[n // LANES][n % LANES] << (12 * n)
        for beat in range(INDEX_BEATS):
            writes.append((base + OFFSET_INDEX // 16 + beat, (index >> (128 * beat)) & BEAT_MASK, 0xFFFF))

        for beat in range((len(visible) + 3) // 4):
            chunk = visible[4 * beat:4 * beat + 4]
            data = 0
            for slot, seq in enumerate(chunk):
                data |= self.ids[seq] << (32 * slot)
            strobe = (1 << (4 * len(chunk))) - 1
            writes.append((base + OFFSET_LIST // 16 + beat, data, strobe))

        for beat in range(self.prims // 128):
            writes.append((base + OFFSET_BITMAP // 16 + beat, (bitmap >> (128 * beat)) & BEAT_MASK, 0xFFFF))

        status = self.status | (1 << ST_COMPLETE)
        descriptor = self.headers | (len(visible) << 32) | (status << 64)
        writes.append((base, descriptor, 0xFFFF))
        return writes

    def hold_bound(self):
        return hold_bound(self.prims, self.visible())


def write_bursts(writes):
    # every region of a record starts on 64 bytes and is written in bursts of up to four
    # beats, and the descriptor is written twice
    return len({beat_address // 4 for beat_address, _, _ in writes}) + 1


# replay

def replay_stream(memory, address, attr_base, prims=PRIMS):
    # an error response on the descriptor or bitmap raises ReadFault

    def read(byte_address):
        byte_address &= ADDRESS_MASK
        if memory.read_fails(byte_address):
            raise ReadFault(byte_address)
        return memory.read(byte_address >> 4)

    descriptor = read(address)
    status = (descriptor >> 64) & 0xFFFFFFFF
    visible_count = (descriptor >> 32) & 0xFFFFFFFF
    if not (status >> ST_COMPLETE) & 1 or (status >> ST_ABORTED) & 1 or visible_count > visible_limit(prims):
        return [ABORT_BEAT], True

    bitmap = 0
    for beat in range(prims // 128):
        bitmap |= read(address + OFFSET_BITMAP + 16 * beat) << (128 * beat)

    # from here on an error response may follow shader beats already sent
    try:
        ids = []
        for beat in range((visible_count + 3) // 4):
            data = read(address + OFFSET_LIST + 16 * beat)
            for slot in range(4):
                if len(ids) < visible_count:
                    ids.append((data >> (32 * slot)) & 0xFFFFFFFF)

        beats = []
        for prim_id in ids:
            record = 0
            for part in range(3):
                record |= read(attr_base + ATTR_STRIDE * prim_id + 16 * part) << (128 * part)
            for part in range(4):
                beats.append(ShaderBeat(0, 0, 0, (record >> (96 * part)) & ((1 << 96) - 1)))

        index = 0
        for beat in range(INDEX_BEATS):
            index |= read(address + OFFSET_INDEX + 16 * beat) << (128 * beat)
    except ReadFault as fault:
        raise Undetermined(f"read error at {fault.args[0]:#x} after the bitmap") from None

    ranks = []
    count = 0
    for seq in range(prims):
        ranks.append(count)
        count += (bitmap >> seq) & 1

    def entry(row, lane):
        tag = (index >> (12 * (row * LANES + lane))) & 0xFFF
        if not tag & TAG_VALID:
            return 0
        seq = tag & (TAG_VALID - 1)
        rank = ranks[seq] if seq < prims else count
        return TAG_VALID | (rank & (TAG_VALID - 1))

    for beat in range(SHADER_INDEX_BEATS):
        row = beat // 2
        half = 8 * (beat % 2)
        lanes = (half, half + 1, half + 4, half + 5, half + 2, half + 3, half + 6, half + 7)
        data = 0
        for position, lane in enumerate(lanes):
            data |= entry(row, lane) << (12 * position)
        beats.append(ShaderBeat(1, int(beat == SHADER_INDEX_BEATS - 1), 0, data))
    return beats, False


# the block

class Vsr:
    def __init__(self, prims=PRIMS, memory=None):
        self.prims = prims
        self.memory = memory if memory is not None else Memory()
        self.tile = None
        self.attr_base = 0
        self.error = False
        self.error_pending = False
        self.streams = []
        self.records = []
        self.holds = []

    def set_error(self, status_bit=None):
        if self.tile is not None and status_bit is not None:
            self.tile.status |= 1 << status_bit
        self.error = True

    def accept(self, packet):
        kind = packet >> 126
        if kind == KIND_HEADER:
            self.accept_header(packet)
        elif kind == KIND_BLOCK:
            self.accept_block(packet)
        elif kind == KIND_CONFIG:
            self.accept_config(packet)
        else:
            self.set_error(ST_MALFORMED)

    def accept_header(self, packet):
        tile = self.tile
        if tile is None:
            self.set_error()
            return
        seq = (packet >> 32) & 0x7FF
        if seq >= self.prims:
            tile.valid_header = False
            self.set_error(ST_OVERFLOW)
        elif seq != tile.next_seq:
            tile.valid_header = False
            self.set_error(ST_SEQUENCE)
        else:
            tile.add_header(packet & 0xFFFFFFFF, seq, (packet >> 43) & 0xFFFFFFF,
                            (packet >> 71) & 0xFFFFFF, (packet >> 95) & 0xFFFFFF)

    def accept_block(self, packet):
        tile = self.tile
        if tile is None:
            self.set_error()
        elif not tile.valid_header:
            self.set_error(ST_ORPHAN)
        else:
            tile.add_block(packet & 0xFFFF, (packet >> 16) & 0x3F)

    def accept_config(self, packet):
        opcode = (packet >> 122) & 0xF
        if opcode == OP_TILE_BEGIN:
            function = (packet >> 88) & 7
            if function not in DEPTH_FUNCTIONS:
                self.set_error(ST_MALFORMED)
                return
            if self.tile is not None:
                self.set_error(ST_UNTERMINATED)
                self.end_tile()
            address = packet & ADDRESS_MASK & ~(record_alignment(self.prims) - 1)
            self.tile = Tile(address, (packet >> 64) & DEPTH_MAX, function, self.prims)
        elif opcode == OP_TILE_END:
            if self.tile is None:
                self.set_error()
            else:
                self.end_tile()
        elif opcode == OP_SET_ATTR:
            self.attr_base = packet & ADDRESS_MASK & ~0x3F
        elif opcode == OP_REPLAY:
            address = packet & ADDRESS_MASK & ~(record_alignment(self.prims) - 1)
            self.run_replay(address)
        elif opcode == OP_CLEAR_ERROR:
            # an abort or error response still on its way may land on either side of the clear
            self.error = None if self.error_pending else False
        else:
            self.set_error(ST_MALFORMED)

    def end_tile(self):
        tile = self.tile
        self.tile = None
        writes = tile.record_writes()
        failed = False
        for beat_address, data, strobe in writes:
            self.memory.write(beat_address, data, strobe)
            failed |= self.memory.write_fails(beat_address << 4)
        if failed:
            self.async_error()
        self.records.append((tile.address, writes))
        self.holds.append(tile.hold_bound())

    def run_replay(self, address):
        try:
            beats, aborted = replay_stream(self.memory, address, self.attr_base, self.prims)
        except ReadFault:
            beats, aborted = [ABORT_BEAT], True
        self.streams.append(beats)
        if aborted:
            self.async_error()

    def async_error(self):
        self.error_pending = True
        self.error = True

    def checkpoint(self):
        # the block is idle, so every error so far has landed; None when it is unknown
        self.error_pending = False
        return self.error
