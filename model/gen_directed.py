#!/usr/bin/env python3
import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from mfp_model import (OP_CONFIG_READ, OP_CONFIG_WRITE, OP_READ, OP_SWAP, OP_WRITE,
                       TARGET_ACTIVE, TARGET_FAILED_BANK, TARGET_SHADOW, PortModel,
                       RemapEntry, Request, address_in_bank, failed_bank_word)

REQUEST_FILE = "directed_config.hex"
EXPECT_FILE = "directed_config_expect.hex"
REQUEST_DIGITS = 88
EXPECT_DIGITS = 68
FULL_MASK = 0xFFFFFFFF


def request_line(req):
    value = ((req.opcode << 348) | (req.tag << 336) | (req.addr << 288)
             | (req.mask << 256) | req.wdata)
    return f"{value:0{REQUEST_DIGITS}x}"


def expect_line(rsp):
    value = (rsp.status << 268) | (rsp.tag << 256) | rsp.data
    return f"{value:0{EXPECT_DIGITS}x}"


def pattern(seed):
    return int.from_bytes(bytes((seed * 37 + byte * 11) & 0xFF for byte in range(32)), "little")


def config_address(target, index, upper=0):
    return (upper << 10) | (target << 8) | index


class Stream:

    def __init__(self):
        self.model = PortModel()
        self.items = []
        self.tag = 0

    def section(self, title):
        self.items.append(title)

    def add(self, opcode, addr=0, mask=0, wdata=0):
        req = Request(opcode, self.tag, addr, mask, wdata)
        self.tag = (self.tag + 1) % 1024
        self.items.append((req, self.model.request(req)))

    def read(self, addr, mask=0, wdata=0):
        self.add(OP_READ, addr, mask, wdata)

    def write(self, addr, wdata, mask=FULL_MASK):
        self.add(OP_WRITE, addr, mask, wdata)

    def config_write(self, target, index, wdata, upper=0):
        self.add(OP_CONFIG_WRITE, config_address(target, index, upper), 0, wdata)

    def config_read(self, target, index, upper=0):
        self.add(OP_CONFIG_READ, config_address(target, index, upper))

    def swap(self):
        self.add(OP_SWAP)

    def requests(self):
        return sum(1 for item in self.items if not isinstance(item, str))


# remap entries of the first map, by logical bank
FIRST_MAP = {
    0x00: RemapEntry(1, 0, 0x1, 0x010, 0x2, 0x020),
    0x01: RemapEntry(1, 1, 0x1, 0x011, 0x2, 0x021),
    0x02: RemapEntry(1, 0, 0x1, 0x012, 0x3, 0x022),
    0x03: RemapEntry(1, 1, 0x1, 0x013, 0x2, 0x023),
    0x04: RemapEntry(1, 0, 0x1, 0x014, 0x3, 0x024),
    0x05: RemapEntry(1, 0, 0x1, 0x015, 0x3, 0x025),
    0x06: RemapEntry(0, 0, 0x1, 0x016, 0x3, 0x026),
    0x5A: RemapEntry(1, 0, 0x7, 0xA5A, 0x8, 0x5A5),
    0xFF: RemapEntry(1, 0, 0xF, 0xFFF, 0xE, 0xFFE),
}

# failed-bank registers of the first map
FAILED_BANKS = {
    0: failed_bank_word(1, 0x1, 0x012),
    1: failed_bank_word(1, 0x2, 0x023),
    2: failed_bank_word(1, 0x1, 0x014),
    3: failed_bank_word(1, 0x3, 0x024),
    4: failed_bank_word(0, 0x1, 0x015),
    5: failed_bank_word(1, 0x1, 0x810),
    6: failed_bank_word(1, 0x2, 0x010),
    15: failed_bank_word(1, 0xF, 0xFFE),
}

UNWRITTEN_BANKS = (0x07, 0x80, 0xFE)


def build():
    stream = Stream()
    line_a = address_in_bank(0x00, upper=0x123)
    line_b = address_in_bank(0x02, upper=0x456)

    stream.section("after reset: no valid map, every copy and register zero")
    for bank in (0x00, 0x01, 0xFF):
        stream.read(address_in_bank(bank, upper=bank))
    stream.write(line_a, pattern(1))
    for target, index in ((TARGET_SHADOW, 0x00), (TARGET_SHADOW, 0xFF),
                          (TARGET_ACTIVE, 0x00), (TARGET_ACTIVE, 0xFF),
                          (TARGET_FAILED_BANK, 0), (TARGET_FAILED_BANK, 15)):
        stream.config_read(target, index)

    stream.section("configuration errors and undefined opcodes")
    stream.config_write(TARGET_ACTIVE, 0x00, FIRST_MAP[0x00].word())
    stream.config_write(3, 0x00, 0x3FFFFFFFF)
    stream.config_read(3, 0x00)
    stream.config_write(TARGET_FAILED_BANK, 0x10, failed_bank_word(1, 0x1, 0x010))
    stream.config_write(TARGET_FAILED_BANK, 0xF0, failed_bank_word(1, 0x1, 0x010))
    stream.config_read(TARGET_FAILED_BANK, 0x10)
    stream.config_read(TARGET_FAILED_BANK, 0x80)
    for opcode in range(5, 16):
        stream.add(opcode, addr=config_address(TARGET_SHADOW, opcode), mask=FULL_MASK,
                   wdata=FIRST_MAP[0x00].word())
    stream.config_read(TARGET_ACTIVE, 0x00)
    stream.config_read(TARGET_FAILED_BANK, 0x00)
    stream.config_read(TARGET_SHADOW, 0x05)

    stream.section("shadow entries and failed-bank registers, written and read back")
    for bank, entry in FIRST_MAP.items():
        stream.config_write(TARGET_SHADOW, bank, entry.word())
    stream.config_write(TARGET_SHADOW, 0x07, RemapEntry(1, 0, 0x9, 0x999).word())
    stream.config_write(TARGET_SHADOW, 0x07, 0)
    stream.config_write(TARGET_SHADOW, 0x5A, FIRST_MAP[0x5A].word() | (0x3F << 34), upper=0x2AB)
    for index in range(16):
        stream.config_write(TARGET_FAILED_BANK, index, 0)
    for index, word in FAILED_BANKS.items():
        upper_garbage = (0x1F << 17) if index == 15 else 0
        stream.config_write(TARGET_FAILED_BANK, index, word | upper_garbage)
    for bank in sorted(FIRST_MAP) + list(UNWRITTEN_BANKS):
        stream.config_read(TARGET_SHADOW, bank)
    for index in range(16):
        stream.config_read(TARGET_FAILED_BANK, index)
    stream.config_read(TARGET_ACTIVE, 0x00)
    stream.config_read(TARGET_ACTIVE, 0x5A, upper=0x1)

    stream.section("requests before the first swap")
    stream.read(line_a)
    stream.write(line_a, pattern(2))
    stream.read(address_in_bank(0x5A, upper=0x5A))

    stream.section("swap of a partly written copy")
    stream.swap()
    for bank in sorted(FIRST_MAP) + list(UNWRITTEN_BANKS):
        stream.config_read(TARGET_ACTIVE, bank)
    for bank in (0x00, 0x5A, 0xFF):
        stream.config_read(TARGET_SHADOW, bank)
    for bank in UNWRITTEN_BANKS:
        stream.read(address_in_bank(bank, upper=0x777))
        stream.write(address_in_bank(bank, upper=0x777), pattern(bank))

    stream.section("primary, spare steer and both failed")
    for bank in (0x00, 0x01, 0x02, 0x03, 0x04, 0x05, 0x06, 0x5A, 0xFF):
        stream.read(address_in_bank(bank, upper=0x40 + bank))
        stream.write(address_in_bank(bank, upper=0x80 + bank), pattern(0x10 + bank), 0x0000FFFF)
        stream.read(address_in_bank(bank, upper=0x80 + bank))

    stream.section("reads after writes to one address")
    stream.read(line_a)
    stream.write(line_a, pattern(3))
    stream.read(line_a)
    stream.write(line_a, pattern(4), 0x000000F0)
    stream.read(line_a | 0x1F)
    stream.write(line_a, pattern(5), 0x80000001)
    stream.write(line_a, pattern(6), 0x00000001)
    stream.read(line_a, mask=FULL_MASK, wdata=pattern(7))
    stream.write(line_a, pattern(8), 0)
    stream.read(line_a)
    stream.read(line_a + 32 * 256)
    stream.read(line_a ^ (1 << 13) ^ (1 << 5))

    stream.section("far-side error on addr[47:46] = 3")
    error_line = address_in_bank(0x00, upper=(3 << 33) | 0x123)
    stream.read(error_line)
    stream.write(error_line, pattern(9))
    stream.read(error_line)
    stream.read(address_in_bank(0x00, upper=(2 << 33) | 0x123))

    stream.section("failed-bank register changes take effect at once")
    stream.write(line_b, pattern(10))
    stream.read(line_b)
    stream.config_write(TARGET_FAILED_BANK, 0, failed_bank_word(0, 0x1, 0x012))
    stream.read(line_b)
    stream.write(line_b, pattern(11), 0x0F0F0F0F)
    stream.config_write(TARGET_FAILED_BANK, 0, FAILED_BANKS[0])
    stream.read(line_b)
    stream.config_write(TARGET_FAILED_BANK, 7, failed_bank_word(1, 0x2, 0x021))
    stream.read(address_in_bank(0x01, upper=0x41))
    stream.config_write(TARGET_FAILED_BANK, 7, 0)
    stream.read(address_in_bank(0x01, upper=0x41))

    stream.section("second swap: shadow written after the first swap")
    stream.config_write(TARGET_SHADOW, 0x00, RemapEntry(1, 0, 0x4, 0x100, 0x5, 0x200).word())
    stream.read(line_a)
    stream.swap()
    stream.read(line_a)
    stream.write(line_a, pattern(12), 0xFFFF0000)
    stream.read(line_a)
    stream.read(address_in_bank(0x5A, upper=0x5A))
    stream.config_read(TARGET_ACTIVE, 0x00)
    stream.config_read(TARGET_SHADOW, 0x00)
    stream.config_read(TARGET_SHADOW, 0x5A)

    stream.section("third swap: back to the first map")
    stream.swap()
    stream.read(line_a)
    stream.read(address_in_bank(0x5A, upper=0x5A))
    stream.config_read(TARGET_ACTIVE, 0x00)

    stream.section("mixed reads and writes on a few lines, fixed seed")
    rng = random.Random(1234)
    lines = [address_in_bank(bank, upper=0x900 + bank) for bank in (0x00, 0x01, 0x02, 0x5A, 0xFF)]
    for _ in range(64):
        addr = rng.choice(lines) | rng.randrange(32)
        if rng.random() < 0.5:
            stream.write(addr, rng.getrandbits(256), rng.getrandbits(32))
        else:
            stream.read(addr)
    for addr in lines:
        stream.read(addr)

    return stream


def write_files(stream, directory):
    directory.mkdir(parents=True, exist_ok=True)
    count = stream.requests()
    request_lines = [
        "// generated by model/gen_directed.py from model/mfp_model.py, do not edit",
        "// {opcode[3:0], 2'b0, tag[9:0], addr[47:0], mask[31:0], wdata[255:0]}",
        f"// {count} requests",
    ]
    expect_lines = [
        "// generated by model/gen_directed.py from model/mfp_model.py, do not edit",
        "// {2'b0, status[1:0], 2'b0, tag[9:0], data[255:0]}",
        f"// {count} responses",
    ]
    for item in stream.items:
        if isinstance(item, str):
            request_lines.append(f"// {item}")
            expect_lines.append(f"// {item}")
            continue
        req, rsp = item
        request_lines.append(request_line(req))
        expect_lines.append(expect_line(rsp))
    (directory / REQUEST_FILE).write_text("\n".join(request_lines) + "\n")
    (directory / EXPECT_FILE).write_text("\n".join(expect_lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Write the directed configuration streams.")
    default = Path(__file__).resolve().parent.parent / "tests" / "cases"
    parser.add_argument("--out", type=Path, default=default, help="output folder")
    args = parser.parse_args()
    write_files(build(), args.out)


if __name__ == "__main__":
    main()
