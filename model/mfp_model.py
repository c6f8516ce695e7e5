from dataclasses import dataclass

# opcodes
OP_READ = 0
OP_WRITE = 1
OP_CONFIG_WRITE = 2
OP_CONFIG_READ = 3
OP_SWAP = 4

# response status
STATUS_OK = 0
STATUS_FAR_ERROR = 1
STATUS_NO_MAP = 2
STATUS_CONFIG_ERROR = 3

# configuration targets, req_addr[9:8]
TARGET_SHADOW = 0
TARGET_FAILED_BANK = 1
TARGET_ACTIVE = 2

LOGICAL_BANKS = 256
FAILED_BANK_REGISTERS = 16
LINE_BYTES = 32
DATA_MASK = (1 << 256) - 1
ENTRY_MASK = (1 << 34) - 1
FAILED_BANK_MASK = (1 << 17) - 1
FAR_INIT_MULTIPLIER = 0x9E3779B1


def field(value, high, low):
    return (value >> low) & ((1 << (high - low + 1)) - 1)


def logical_bank(addr):
    return (field(addr, 12, 5) ^ field(addr, 20, 13) ^ field(addr, 28, 21)
            ^ field(addr, 36, 29) ^ field(addr, 44, 37) ^ field(addr, 47, 45))


def address_in_bank(bank, upper=0, offset=0):
    """Byte address whose line hashes to logical bank `bank`.

    `upper` fills addr[47:13] and `offset` addr[4:0]; addr[12:5] is solved
    from the XOR fold.
    """
    addr = ((upper << 13) | offset) & ((1 << 48) - 1)
    return addr | ((bank ^ logical_bank(addr)) << 5)


@dataclass(frozen=True)
class RemapEntry:
    valid: int = 0
    failed: int = 0
    reticle: int = 0
    bank: int = 0
    spare_reticle: int = 0
    spare_bank: int = 0

    @classmethod
    def from_word(cls, word):
        return cls(field(word, 33, 33), field(word, 32, 32), field(word, 31, 28),
                   field(word, 27, 16), field(word, 15, 12), field(word, 11, 0))

    def word(self):
        return ((self.valid << 33) | (self.failed << 32) | (self.reticle << 28)
                | (self.bank << 16) | (self.spare_reticle << 12) | self.spare_bank)


def failed_bank_word(valid, reticle, bank):
    return (valid << 16) | (reticle << 12) | bank


@dataclass(frozen=True)
class Request:
    opcode: int
    tag: int
    addr: int = 0
    mask: int = 0
    wdata: int = 0


@dataclass(frozen=True)
class Response:
    tag: int
    status: int
    data: int = 0


@dataclass(frozen=True)
class Route:
    logical_bank: int
    status: int
    reticle: int = 0
    bank: int = 0
    steered: bool = False


# far memory

def far_initial_line(reticle, bank, addr):
    base = (field(addr, 36, 5) * FAR_INIT_MULTIPLIER) & 0xFFFFFFFF
    line = 0
    for word in range(8):
        line |= (base ^ (reticle << 28) ^ (bank << 16) ^ word) << (32 * word)
    return line


def merge_bytes(old, new, mask):
    for byte in range(LINE_BYTES):
        if (mask >> byte) & 1:
            lane = 0xFF << (8 * byte)
            old = (old & ~lane) | (new & lane)
    return old


class FarMemory:
    """Neighbor banks of the test environment, one line per (reticle, bank, addr[47:5])."""

    def __init__(self):
        self.lines = {}

    @staticmethod
    def is_error(addr):
        return field(addr, 47, 46) == 3

    def peek(self, reticle, bank, addr):
        key = (reticle, bank, field(addr, 47, 5))
        if key not in self.lines:
            return far_initial_line(reticle, bank, addr)
        return self.lines[key]

    def read(self, reticle, bank, addr):
        if self.is_error(addr):
            return STATUS_FAR_ERROR, 0
        return STATUS_OK, self.peek(reticle, bank, addr)

    def write(self, reticle, bank, addr, mask, data):
        if self.is_error(addr):
            return STATUS_FAR_ERROR
        line = merge_bytes(self.peek(reticle, bank, addr), data, mask)
        self.lines[(reticle, bank, field(addr, 47, 5))] = line
        return STATUS_OK


# port

class PortModel:

    def __init__(self, far=None):
        self.far = far if far is not None else FarMemory()
        self.core_reset()

    def core_reset(self):
        self.copies = [[0] * LOGICAL_BANKS, [0] * LOGICAL_BANKS]
        self.active_index = 0
        self.failed_banks = [0] * FAILED_BANK_REGISTERS

    @property
    def active(self):
        return self.copies[self.active_index]

    @property
    def shadow(self):
        return self.copies[self.active_index ^ 1]

    def is_failed_bank(self, reticle, bank):
        target = (reticle << 12) | bank
        return any(field(word, 16, 16) and field(word, 15, 0) == target
                   for word in self.failed_banks)

    def route(self, addr):
        lbank = logical_bank(addr)
        entry = RemapEntry.from_word(self.active[lbank])
        if not entry.valid:
            return Route(lbank, STATUS_NO_MAP)
        if not entry.failed and not self.is_failed_bank(entry.reticle, entry.bank):
            return Route(lbank, STATUS_OK, entry.reticle, entry.bank)
        if self.is_failed_bank(entry.spare_reticle, entry.spare_bank):
            return Route(lbank, STATUS_NO_MAP)
        return Route(lbank, STATUS_OK, entry.spare_reticle, entry.spare_bank, True)

    def request(self, req):
        if req.opcode == OP_READ:
            route = self.route(req.addr)
            if route.status != STATUS_OK:
                return Response(req.tag, route.status)
            status, data = self.far.read(route.reticle, route.bank, req.addr)
            return Response(req.tag, status, data)

        if req.opcode == OP_WRITE:
            route = self.route(req.addr)
            if route.status != STATUS_OK:
                return Response(req.tag, route.status)
            status = self.far.write(route.reticle, route.bank, req.addr,
                                    req.mask, req.wdata & DATA_MASK)
            return Response(req.tag, status)

        if req.opcode == OP_CONFIG_WRITE:
            return Response(req.tag, self.config_write(req.addr, req.wdata))

        if req.opcode == OP_CONFIG_READ:
            status, data = self.config_read(req.addr)
            return Response(req.tag, status, data)

        if req.opcode == OP_SWAP:
            self.active_index ^= 1
            return Response(req.tag, STATUS_OK)

        return Response(req.tag, STATUS_CONFIG_ERROR)

    def config_write(self, addr, wdata):
        target = field(addr, 9, 8)
        if target == TARGET_SHADOW:
            self.shadow[field(addr, 7, 0)] = wdata & ENTRY_MASK
            return STATUS_OK
        if target == TARGET_FAILED_BANK and field(addr, 7, 4) == 0:
            self.failed_banks[field(addr, 3, 0)] = wdata & FAILED_BANK_MASK
            return STATUS_OK
        return STATUS_CONFIG_ERROR

    def config_read(self, addr):
        target = field(addr, 9, 8)
        if target == TARGET_SHADOW:
            return STATUS_OK, self.shadow[field(addr, 7, 0)]
        if target == TARGET_ACTIVE:
            return STATUS_OK, self.active[field(addr, 7, 0)]
        if target == TARGET_FAILED_BANK and field(addr, 7, 4) == 0:
            return STATUS_OK, self.failed_banks[field(addr, 3, 0)]
        return STATUS_CONFIG_ERROR, 0

    def run(self, requests):
        return [self.request(req) for req in requests]


# link CRC

CRC_WIDTH = 12
CRC_POLYNOMIAL = 0x80F
CRC_CONTROL_START = 0xEFF
FLIT_MESSAGE_BITS = 272


def crc_start(seq=None):
    """Start value for sequence number `seq`, or for a control flit when None."""
    if seq is None:
        return CRC_CONTROL_START
    return 0xFFF ^ (seq & 0xFF)


def crc12(payload, header, start):
    message = ((payload & DATA_MASK) << 16) | (header & 0xFFFF)
    crc = start
    for position in range(FLIT_MESSAGE_BITS - 1, -1, -1):
        feedback = ((crc >> 11) ^ (message >> position)) & 1
        crc = (crc << 1) & 0xFFF
        if feedback:
            crc ^= CRC_POLYNOMIAL
    return crc


def crc_shares(payload, header, start):
    """Payload, header and seed shares, whose XOR is crc12(payload, header, start)."""
    return crc12(payload, 0, 0), crc12(0, header, 0), crc12(0, 0, start)


# flits

KIND_CONTROL = 0
KIND_READ = 1
KIND_WRITE_HEADER = 2
KIND_WRITE_DATA = 3
KIND_READ_RESPONSE = 1
KIND_WRITE_RESPONSE = 2

CONTROL_TRAINING = 1
CONTROL_NAK = 2
CONTROL_REPLAY_START = 3
CONTROL_REFRESH = 4
TRAINING_MARKER = 0x5AC396
TRAINING_INDEX = 0x1FF
LANES = 4


def header_word(kind, index=0, status=0, ack=0, credit=0):
    return ((kind & 3) | ((index & 0x1FF) << 2) | ((status & 1) << 11)
            | ((ack & 3) << 12) | ((credit & 3) << 14))


TRAINING_HEADER = header_word(KIND_CONTROL, TRAINING_INDEX, 1)


@dataclass(frozen=True)
class Flit:
    payload: int
    header: int
    seq: int | None = None

    @property
    def kind(self):
        return field(self.header, 1, 0)

    @property
    def index(self):
        return field(self.header, 10, 2)

    @property
    def crc(self):
        return crc12(self.payload, self.header, crc_start(self.seq))

    def lanes(self):
        """(data, control byte) of lanes 0 to 3."""
        controls = control_bytes(self.crc, self.header)
        return [(field(self.payload, 64 * lane + 63, 64 * lane), controls[lane])
                for lane in range(LANES)]


def control_bytes(crc, header):
    """Control bytes 0 to 3 of a flit, word-valid set."""
    bits = (crc << 16) | header
    return [(field(bits, 7 * lane + 6, 7 * lane) << 1) | 1 for lane in range(LANES)]


def unpack_lanes(lanes):
    """(payload, header, crc) from four (data, control byte) lane words."""
    payload = 0
    bits = 0
    for lane, (data, control) in enumerate(lanes):
        if not control & 1:
            raise ValueError(f"lane {lane} word not valid")
        payload |= data << (64 * lane)
        bits |= (control >> 1) << (7 * lane)
    return payload, field(bits, 15, 0), field(bits, 27, 16)


def flit_is_good(lanes, seq=None):
    payload, header, crc = unpack_lanes(lanes)
    return crc12(payload, header, crc_start(seq)) == crc


def request_payload(addr, reticle, bank, mask=0):
    return (addr & ((1 << 48) - 1)) | (reticle << 48) | (bank << 52) | ((mask & 0xFFFFFFFF) << 64)


def read_request_flit(addr, route, index, seq, ack=0, credit=0):
    return Flit(request_payload(addr, route.reticle, route.bank),
                header_word(KIND_READ, index, 0, ack, credit), seq)


def write_header_flit(addr, mask, route, index, seq, ack=0, credit=0):
    return Flit(request_payload(addr, route.reticle, route.bank, mask),
                header_word(KIND_WRITE_HEADER, index, 0, ack, credit), seq)


def write_data_flit(wdata, index, seq, ack=0, credit=0):
    return Flit(wdata & DATA_MASK, header_word(KIND_WRITE_DATA, index, 0, ack, credit), seq)


def read_response_flit(data, index, far_error, seq, ack=0, credit=0):
    payload = 0 if far_error else data & DATA_MASK
    return Flit(payload, header_word(KIND_READ_RESPONSE, index, far_error, ack, credit), seq)


def write_response_flit(index, far_error, seq, ack=0, credit=0):
    return Flit(0, header_word(KIND_WRITE_RESPONSE, index, far_error, ack, credit), seq)


def control_flit(control_type, ack=0, credit=0, seq=0, new_session=False,
                 seen=False, training_index=0):
    # training flits carry the spent count, zero header counts, kind 0, index 511 and status 1
    if control_type == CONTROL_TRAINING:
        ack = 0
    payload = ((control_type & 0xF) | ((ack & 0xFF) << 8) | ((credit & 0xFF) << 16)
               | ((seq & 0xFF) << 24) | (int(new_session) << 32) | (int(seen) << 33))
    if control_type == CONTROL_TRAINING:
        for lane in range(LANES):
            payload |= (training_index & 0xF) << (64 * lane + 36)
            payload |= TRAINING_MARKER << (64 * lane + 40)
        return Flit(payload, TRAINING_HEADER, None)
    return Flit(payload, header_word(KIND_CONTROL, 0, 0, ack, credit), None)


def is_training(payload, header):
    """Two marked lane words and two of kind 0, status 1 and index 511."""
    markers = sum(field(payload, 64 * lane + 63, 64 * lane + 40) == TRAINING_MARKER
                  for lane in range(LANES))
    votes = ((field(header, 1, 0) == KIND_CONTROL) + field(header, 11, 11)
             + (field(header, 10, 2) == TRAINING_INDEX))
    return markers >= 2 and votes >= 2


def request_flits(req, route, index, seq, ack=0, credit=0):
    """Flits that a routed read or write sends, numbered from `seq`."""
    if req.opcode == OP_READ:
        return [read_request_flit(req.addr, route, index, seq, ack, credit)]
    if req.opcode == OP_WRITE:
        return [write_header_flit(req.addr, req.mask, route, index, seq, ack, credit),
                write_data_flit(req.wdata, index, (seq + 1) & 0xFF, ack, credit)]
    raise ValueError(f"opcode {req.opcode} sends no flit")
