import random
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import gen_directed  # noqa: E402
from mfp_model import (CONTROL_NAK, CONTROL_TRAINING, OP_CONFIG_READ,  # noqa: E402
                       OP_CONFIG_WRITE, OP_READ, OP_SWAP, OP_WRITE, STATUS_CONFIG_ERROR,
                       STATUS_FAR_ERROR, STATUS_NO_MAP, STATUS_OK, FarMemory, Flit,
                       PortModel, RemapEntry, Request, Response, Route, control_bytes,
                       control_flit, crc12, crc_shares, crc_start, failed_bank_word,
                       flit_is_good, header_word, is_training, logical_bank,
                       read_request_flit, read_response_flit, request_flits, unpack_lanes,
                       write_data_flit)

CASES = ROOT / "tests" / "cases"


def word(line, index):
    return (line >> (32 * index)) & 0xFFFFFFFF


def mapped_port():
    """Logical bank 0 mapped to reticle 1 bank 0x010, spare reticle 2 bank 0x020."""
    port = PortModel()
    port.request(Request(OP_CONFIG_WRITE, 0, 0x000, 0, RemapEntry(1, 0, 1, 0x010, 2, 0x020).word()))
    port.request(Request(OP_SWAP, 1))
    return port


# address hash

@pytest.mark.parametrize("addr, bank", [
    (0x0000_0000_0000, 0x00),
    (0x0000_0000_001F, 0x00),
    (0x0000_0000_0020, 0x01),
    (0x0000_0000_1FE0, 0xFF),
    (0x0000_0000_2000, 0x01),
    (0x0000_0B40_0000 | (0x5A << 5), 0x00),
    (0x2000_0000_0000, 0x01),
    (0x8000_0000_0000, 0x04),
    (0xFFFF_FFFF_FFFF, 0xF8),
])
def test_hash(addr, bank):
    assert logical_bank(addr) == bank


# far memory convention

def test_far_initial_words():
    far = FarMemory()
    assert word(far.peek(1, 0x010, 0x00), 0) == 0x1010_0000
    assert word(far.peek(1, 0x010, 0x00), 5) == 0x1010_0005
    assert word(far.peek(1, 0x010, 0x20), 0) == 0x8E27_79B1
    assert word(far.peek(1, 0x010, 0x20), 7) == 0x8E27_79B6
    assert word(far.peek(1, 0x010, 0x40), 0) == 0x2C7E_F362
    assert word(far.peek(0xF, 0xFFF, 0x20), 0) == 0x61C8_79B1
    assert far.peek(1, 0x010, (1 << 37) | 0x20) == far.peek(1, 0x010, 0x20)


def test_masked_writes():
    port = mapped_port()
    data = 0xDEAD_BEEF | (0x55 << 32) | (0x77 << 248)
    assert port.request(Request(OP_WRITE, 2, 0x0, 0x0000_000F, data)) == Response(2, STATUS_OK, 0)
    line = port.request(Request(OP_READ, 3, 0x1F)).data
    assert [word(line, index) for index in range(8)] == [
        0xDEAD_BEEF, 0x1010_0001, 0x1010_0002, 0x1010_0003,
        0x1010_0004, 0x1010_0005, 0x1010_0006, 0x1010_0007]
    port.request(Request(OP_WRITE, 4, 0x0, 0x8000_0010, data))
    line = port.request(Request(OP_READ, 5, 0x0)).data
    assert word(line, 1) == 0x1010_0055
    assert word(line, 7) == 0x7710_0007
    port.request(Request(OP_WRITE, 6, 0x0, 0, (1 << 256) - 1))
    assert port.request(Request(OP_READ, 7, 0x0)).data == line


def test_far_side_error():
    port = mapped_port()
    addr = 0xC000_0000_00C0
    assert logical_bank(addr) == 0
    assert port.request(Request(OP_READ, 2, addr)) == Response(2, STATUS_FAR_ERROR, 0)
    assert port.request(Request(OP_WRITE, 3, addr, 0xFFFF_FFFF, 1)) == Response(3, STATUS_FAR_ERROR, 0)
    assert port.far.lines == {}
    assert port.request(Request(OP_READ, 4, 0x8000_0000_0080)).status == STATUS_OK


# remap, swap and steer

def test_no_valid_map_after_reset():
    port = PortModel()
    assert port.request(Request(OP_READ, 5, 0x20)) == Response(5, STATUS_NO_MAP, 0)
    assert port.request(Request(OP_WRITE, 6, 0x20, 0xFFFF_FFFF, 1)) == Response(6, STATUS_NO_MAP, 0)
    for addr in (0x000, 0x0FF, 0x200, 0x2FF, 0x100, 0x10F):
        assert port.request(Request(OP_CONFIG_READ, 7, addr)) == Response(7, STATUS_OK, 0)
    port.request(Request(OP_CONFIG_WRITE, 8, 0x000, 0, RemapEntry(1, 0, 1, 0x010).word()))
    assert port.request(Request(OP_READ, 9, 0x0)).status == STATUS_NO_MAP
    assert port.far.lines == {}


def test_steer():
    port = mapped_port()
    assert port.route(0x0) == Route(0, STATUS_OK, 1, 0x010, False)
    assert word(port.request(Request(OP_READ, 2, 0x0)).data, 0) == 0x1010_0000

    port.request(Request(OP_CONFIG_WRITE, 3, 0x100, 0, failed_bank_word(1, 2, 0x010)))
    port.request(Request(OP_CONFIG_WRITE, 4, 0x101, 0, failed_bank_word(1, 1, 0x810)))
    port.request(Request(OP_CONFIG_WRITE, 5, 0x102, 0, failed_bank_word(0, 1, 0x010)))
    assert port.route(0x0) == Route(0, STATUS_OK, 1, 0x010, False)

    port.request(Request(OP_CONFIG_WRITE, 6, 0x10F, 0, failed_bank_word(1, 1, 0x010)))
    assert port.route(0x0) == Route(0, STATUS_OK, 2, 0x020, True)
    assert word(port.request(Request(OP_READ, 7, 0x0)).data, 0) == 0x2020_0000

    port.request(Request(OP_CONFIG_WRITE, 8, 0x108, 0, failed_bank_word(1, 2, 0x020)))
    assert port.request(Request(OP_READ, 9, 0x0)) == Response(9, STATUS_NO_MAP, 0)

    port.request(Request(OP_CONFIG_WRITE, 10, 0x10F, 0, 0))
    assert port.route(0x0).reticle == 1

    port.request(Request(OP_CONFIG_WRITE, 11, 0x000, 0, RemapEntry(1, 1, 1, 0x010, 3, 0x030).word()))
    port.request(Request(OP_SWAP, 12))
    assert port.route(0x0) == Route(0, STATUS_OK, 3, 0x030, True)


def test_swap_exchanges_copies():
    port = mapped_port()
    first = RemapEntry(1, 0, 1, 0x010, 2, 0x020).word()
    assert port.request(Request(OP_CONFIG_READ, 2, 0x200)) == Response(2, STATUS_OK, first)
    assert port.request(Request(OP_CONFIG_READ, 3, 0x000)) == Response(3, STATUS_OK, 0)
    port.request(Request(OP_CONFIG_WRITE, 4, 0x000, 0, 0x3_0000_0001))
    assert port.request(Request(OP_SWAP, 5)) == Response(5, STATUS_OK, 0)
    assert port.request(Request(OP_CONFIG_READ, 6, 0x200)).data == 0x3_0000_0001
    assert port.request(Request(OP_CONFIG_READ, 7, 0x000)).data == first


# configuration

def test_configuration_fields():
    port = PortModel()
    entry = 0x2_7A5A_85A5
    assert port.request(Request(OP_CONFIG_WRITE, 1, 0xABC_005A, 0xFFFF_FFFF,
                                entry | (0x3F << 34))) == Response(1, STATUS_OK, 0)
    assert port.request(Request(OP_CONFIG_READ, 2, 0x05A)) == Response(2, STATUS_OK, entry)
    assert port.request(Request(OP_CONFIG_WRITE, 3, 0x105, 0, 0x3_FFFF_FFFF)).status == STATUS_OK
    assert port.request(Request(OP_CONFIG_READ, 4, 0x7_0105)) == Response(4, STATUS_OK, 0x1_FFFF)


@pytest.mark.parametrize("opcode, addr", [
    (OP_CONFIG_WRITE, 0x200),
    (OP_CONFIG_WRITE, 0x2FF),
    (OP_CONFIG_WRITE, 0x300),
    (OP_CONFIG_READ, 0x300),
    (OP_CONFIG_WRITE, 0x110),
    (OP_CONFIG_WRITE, 0x1F0),
    (OP_CONFIG_READ, 0x180),
    (OP_CONFIG_READ, 0x11F),
] + [(opcode, 0x000) for opcode in range(5, 16)])
def test_configuration_errors(opcode, addr):
    port = mapped_port()
    before = (list(port.copies[0]), list(port.copies[1]), port.active_index, list(port.failed_banks))
    response = port.request(Request(opcode, 0x3FF, addr, 0xFFFF_FFFF, 0x3_FFFF_FFFF))
    assert response == Response(0x3FF, STATUS_CONFIG_ERROR, 0)
    assert (port.copies[0], port.copies[1], port.active_index, port.failed_banks) == before


def test_core_reset_clears_map():
    port = mapped_port()
    port.request(Request(OP_CONFIG_WRITE, 2, 0x103, 0, failed_bank_word(1, 1, 0x010)))
    port.request(Request(OP_WRITE, 3, 0x0, 0xF, 0xAB))
    port.core_reset()
    assert port.request(Request(OP_READ, 4, 0x0)).status == STATUS_NO_MAP
    assert port.request(Request(OP_CONFIG_READ, 5, 0x103)).data == 0
    assert len(port.far.lines) == 1


# CRC, worked from x^12 = x^11 + x^3 + x^2 + x + 1 (mod the polynomial)

@pytest.mark.parametrize("payload, header, crc", [
    (0, 0x0001, 0x80F),
    (0, 0x0002, 0x811),
    (0, 0x000D, 0x877),
    (0, 0x8000, 0xA25),
    (0x1, 0, 0xC45),
    (0x2, 0, 0x085),
    (0x20, 0, 0x850),
])
def test_crc_single_bits(payload, header, crc):
    assert crc12(payload, header, 0) == crc


@pytest.mark.parametrize("seq, crc", [(0, 0xC6F), (1, 0x5B0), (None, 0xEB8)])
def test_crc_seed_share(seq, crc):
    assert crc12(0, 0, crc_start(seq)) == crc


def test_crc_hand_flits():
    nak = control_flit(CONTROL_NAK)
    assert (nak.payload, nak.header, nak.crc) == (0x2, 0x0000, 0xE3D)
    read = read_request_flit(0x20, Route(0, STATUS_OK, 0, 0), 0, 1)
    assert (read.payload, read.header, read.crc) == (0x20, 0x0001, 0x5EF)


def crc_by_division(payload, header, start):
    remainder = (start << 272) ^ (((payload << 16) | header) << 12)
    for bit in range(remainder.bit_length() - 1, 11, -1):
        if (remainder >> bit) & 1:
            remainder ^= 0x180F << (bit - 12)
    return remainder


def test_crc_against_division_and_shares():
    rng = random.Random(7)
    for _ in range(50):
        payload = rng.getrandbits(256)
        header = rng.getrandbits(16)
        seq = rng.choice([None, rng.randrange(256)])
        crc = crc12(payload, header, crc_start(seq))
        assert crc == crc_by_division(payload, header, crc_start(seq))
        payload_share, header_share, seed_share = crc_shares(payload, header, crc_start(seq))
        assert payload_share ^ header_share ^ seed_share == crc


def test_crc_sequence_check():
    flit = Flit(0x1234_5678, header_word(1, 5), 17)
    lanes = flit.lanes()
    assert flit_is_good(lanes, 17)
    assert not flit_is_good(lanes, 18)
    assert not flit_is_good(lanes, None)


# flit packing

def test_header_fields():
    assert header_word(1, 0x1FF, 1, 3, 3) == 0xFFFD
    assert header_word(2, 0x001, 0, 1, 2) == 0x9006


def test_control_bytes():
    assert control_bytes(0x80F, 0x0001) == [0x03, 0x01, 0x79, 0x81]
    nak = control_flit(CONTROL_NAK)
    assert nak.lanes() == [(0x2, 0x01), (0, 0x01), (0, 0xE9), (0, 0xE3)]
    assert unpack_lanes(nak.lanes()) == (0x2, 0x0000, 0xE3D)
    with pytest.raises(ValueError):
        unpack_lanes([(0, 0)] * 4)


def test_request_flits():
    route = Route(0, STATUS_OK, 0xA, 0x123)
    read = request_flits(Request(OP_READ, 9, 0x20), route, 0x45, 200)
    assert [(flit.payload, flit.header, flit.seq) for flit in read] == [
        (0x123A_0000_0000_0020, 0x0115, 200)]
    data = (0xCAFE << 192) | 0xBEEF
    write = request_flits(Request(OP_WRITE, 9, 0x20, 0x8000_0001, data), route, 0x45, 255)
    assert [(flit.payload, flit.header, flit.seq) for flit in write] == [
        ((0x8000_0001 << 64) | 0x123A_0000_0000_0020, 0x0116, 255),
        (data, 0x0117, 0)]
    assert write[1].lanes()[3][0] == 0xCAFE
    assert write[1].lanes()[0][0] == 0xBEEF


def test_training_flit():
    flit = control_flit(CONTROL_TRAINING, ack=9, credit=0xA7, new_session=True, seen=True,
                        training_index=0x13)
    assert flit.header == 0x0FFC
    for lane, (data, _) in enumerate(flit.lanes()):
        expected = 0x5AC3_9630_0000_0000 | (0x3_00A7_0001 if lane == 0 else 0)
        assert data == expected
    assert is_training(flit.payload, flit.header)
    assert flit_is_good(flit.lanes())


def marked(data, words):
    for word in words:
        data = (data & ~(0xFFFFFF << (64 * word + 40))) | (0x5AC396 << (64 * word + 40))
    return data


def test_training_class_takes_one_error():
    flit = control_flit(CONTROL_TRAINING, training_index=5)
    one_word_lost = flit.payload & ~(0xFFFF_FFFF_FFFF_FFFF << 128)
    assert is_training(one_word_lost, flit.header)
    for header_bit in (0, 1, 2, 10, 11):
        assert is_training(flit.payload, flit.header ^ (1 << header_bit))
    assert not is_training(flit.payload & ((1 << 64) - 1), flit.header)


@pytest.mark.parametrize("words", [(1, 2), (0, 2), (0, 1, 2, 3)])
@pytest.mark.parametrize("index", [0, 0x155, 0x1FF])
def test_marked_data_is_not_training(words, index):
    data = marked(random.Random(index).getrandbits(256), words)
    for flit in (read_response_flit(data, index, False, 7), write_data_flit(data, index, 8),
                 read_response_flit(data, index, True, 9)):
        assert not is_training(flit.payload, flit.header)
    assert not is_training(control_flit(CONTROL_NAK).payload | marked(0, words), 0)


# directed streams

def read_hex(path, digits):
    lines = path.read_text().splitlines()
    assert lines[0].startswith("// generated by model/gen_directed.py")
    count = int(lines[2].split()[1])
    values = []
    for line in lines:
        if line.startswith("//"):
            continue
        assert len(line) == digits, line
        values.append(int(line, 16))
    assert len(values) == count
    return values


def test_directed_files_regenerate(tmp_path):
    gen_directed.write_files(gen_directed.build(), tmp_path)
    for name in (gen_directed.REQUEST_FILE, gen_directed.EXPECT_FILE):
        assert (tmp_path / name).read_bytes() == (CASES / name).read_bytes(), name


def test_directed_files_replay():
    requests = read_hex(CASES / gen_directed.REQUEST_FILE, gen_directed.REQUEST_DIGITS)
    expected = read_hex(CASES / gen_directed.EXPECT_FILE, gen_directed.EXPECT_DIGITS)
    assert len(requests) == len(expected)
    assert 100 <= len(requests) <= 500
    port = PortModel()
    for line, answer in zip(requests, expected):
        assert line >> 346 & 3 == 0
        req = Request(line >> 348, (line >> 336) & 0x3FF, (line >> 288) & ((1 << 48) - 1),
                      (line >> 256) & 0xFFFF_FFFF, line & ((1 << 256) - 1))
        rsp = port.request(req)
        assert (answer >> 266) & 3 == 0
        assert answer >> 268 == rsp.status
        assert (answer >> 256) & 0x3FF == rsp.tag == req.tag
        assert answer & ((1 << 256) - 1) == rsp.data
