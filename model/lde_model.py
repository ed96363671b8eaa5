#!/usr/bin/env python3
"""Bit-exact reference model of Craton-LDE, from pixels to line records."""

import argparse
import math
import sys
from dataclasses import dataclass, field
from pathlib import Path

ANGLES = 32
RHO_BINS = 256
PARTITIONS = 4
ANGLES_PER_PARTITION = ANGLES // PARTITIONS
RECORDS = 16
COUNT_MAX = 0xFFFF
OOR_MAX = 0xFFFF_FFFF

# The 9-bit height field of FRAME_SIZE wraps, so a field of 0 means 512 lines
LINES_AT_HEIGHT_ZERO = 512

# Padding outside the frame is luma 0, not the zero point, so the lanes see -128
# there. The folded BIAS1 then matches a zero-padded network in luma.
PAD_LANE = -128

# Register addresses
ADDR_CTRL = 0x004
ADDR_FRAME_SIZE = 0x010
ADDR_THRESHOLD = 0x014
ADDR_SHIFT = 0x018
ADDR_RHO_OFFSET = 0x01C
ADDR_RHO_SCALE = 0x020
ADDR_CAND_MIN = 0x024
ADDR_W1 = 0x040
ADDR_W2 = 0x064
ADDR_BIAS1 = 0x070
ADDR_BIAS2 = 0x080
ADDR_ANGLE = 0x100


def _signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def _wrap24(value):
    return _signed(value, 24)


def _in_range(name, value, low, high):
    if not isinstance(value, int) or not low <= value <= high:
        raise ValueError(f"{name} = {value!r} is outside {low} to {high}")


@dataclass
class Config:
    width: int = 1024
    height: int = 384
    threshold: int = 0
    shift1: int = 0
    shift2: int = 0
    rho_offset: int = 0
    rho_scale: int = 0
    cand_min: int = 1
    w1: list = field(default_factory=lambda: [0] * 36)
    w2: list = field(default_factory=lambda: [0] * 4)
    bias1: list = field(default_factory=lambda: [0] * 4)
    bias2: int = 0
    angles: list = field(default_factory=lambda: [(0, 0)] * ANGLES)

    def check(self):
        _in_range("width", self.width, 4, 1024)
        if self.width % 2:
            raise ValueError(f"width = {self.width} is odd")
        if self.height != LINES_AT_HEIGHT_ZERO:
            _in_range("height", self.height, 2, 384)
        _in_range("threshold", self.threshold, 0, 255)
        _in_range("shift1", self.shift1, 0, 31)
        _in_range("shift2", self.shift2, 0, 31)
        _in_range("rho_offset", self.rho_offset, -32768, 32767)
        _in_range("rho_scale", self.rho_scale, 0, 255)
        _in_range("cand_min", self.cand_min, 0, 65535)
        if len(self.w1) != 36 or len(self.w2) != 4 or len(self.bias1) != 4:
            raise ValueError("w1, w2 and bias1 need 36, 4 and 4 entries")
        for index, weight in enumerate(self.w1):
            _in_range(f"w1[{index}]", weight, -128, 127)
        for index, weight in enumerate(self.w2):
            _in_range(f"w2[{index}]", weight, -128, 127)
        for index, bias in enumerate(self.bias1):
            _in_range(f"bias1[{index}]", bias, -(1 << 23), (1 << 23) - 1)
        _in_range("bias2", self.bias2, -(1 << 23), (1 << 23) - 1)
        if len(self.angles) != ANGLES:
            raise ValueError(f"angles needs {ANGLES} entries")
        for index, (cos, sin) in enumerate(self.angles):
            _in_range(f"angles[{index}] cos", cos, -32768, 32767)
            _in_range(f"angles[{index}] sin", sin, -32768, 32767)

    def register_writes(self):
        self.check()
        writes = [
            (ADDR_FRAME_SIZE, self.width | (self.height % LINES_AT_HEIGHT_ZERO) << 16),
            (ADDR_THRESHOLD, self.threshold),
            (ADDR_SHIFT, self.shift1 | self.shift2 << 8),
            (ADDR_RHO_OFFSET, self.rho_offset & 0xFFFF),
            (ADDR_RHO_SCALE, self.rho_scale),
            (ADDR_CAND_MIN, self.cand_min),
        ]

        for n in range(9):
            word = 0
            for k in range(4):
                word |= (self.w1[4 * n + k] & 0xFF) << (8 * k)
            writes.append((ADDR_W1 + 4 * n, word))

        word = 0
        for c in range(4):
            word |= (self.w2[c] & 0xFF) << (8 * c)
        writes.append((ADDR_W2, word))

        for c in range(4):
            writes.append((ADDR_BIAS1 + 4 * c, self.bias1[c] & 0xFF_FFFF))
        writes.append((ADDR_BIAS2, self.bias2 & 0xFF_FFFF))

        for a, (cos, sin) in enumerate(self.angles):
            writes.append((ADDR_ANGLE + 4 * a, (cos & 0xFFFF) | (sin & 0xFFFF) << 16))
        return writes

    @classmethod
    def from_register_writes(cls, writes):
        """Apply (address, data) or (address, data, strobe) writes to the reset set."""
        image = dict(cls().register_writes())
        for write in writes:
            address, data = write[0], write[1]
            strobe = write[2] if len(write) > 2 else 0xF
            if address not in image:
                continue
            mask = 0
            for k in range(4):
                if strobe >> k & 1:
                    mask |= 0xFF << (8 * k)
            image[address] = (image[address] & ~mask | data & mask) & 0xFFFF_FFFF
        return cls._from_image(image)

    @classmethod
    def _from_image(cls, image):
        frame_size = image[ADDR_FRAME_SIZE]
        shift = image[ADDR_SHIFT]
        w1 = []
        for n in range(9):
            word = image[ADDR_W1 + 4 * n]
            w1 += [_signed(word >> (8 * k), 8) for k in range(4)]
        word = image[ADDR_W2]
        angles = []
        for a in range(ANGLES):
            entry = image[ADDR_ANGLE + 4 * a]
            angles.append((_signed(entry, 16), _signed(entry >> 16, 16)))
        return cls(
            width=frame_size & 0x7FF,
            height=(frame_size >> 16 & 0x1FF) or LINES_AT_HEIGHT_ZERO,
            threshold=image[ADDR_THRESHOLD] & 0xFF,
            shift1=shift & 0x1F,
            shift2=shift >> 8 & 0x1F,
            rho_offset=_signed(image[ADDR_RHO_OFFSET], 16),
            rho_scale=image[ADDR_RHO_SCALE] & 0xFF,
            cand_min=image[ADDR_CAND_MIN] & 0xFFFF,
            w1=w1,
            w2=[_signed(word >> (8 * c), 8) for c in range(4)],
            bias1=[_signed(image[ADDR_BIAS1 + 4 * c], 24) for c in range(4)],
            bias2=_signed(image[ADDR_BIAS2], 24),
            angles=angles,
        )


def angle_table(first_degrees=0.0, step_degrees=180.0 / ANGLES):
    """(cos, sin) entries with 14 fraction bits, rounded to nearest."""
    table = []
    for a in range(ANGLES):
        theta = math.radians(first_degrees + a * step_degrees)
        table.append((round(math.cos(theta) * 16384), round(math.sin(theta) * 16384)))
    return table


def _check_frame(frame, cfg):
    cfg.check()
    if len(frame) != cfg.height or any(len(row) != cfg.width for row in frame):
        raise ValueError(f"frame is not {cfg.width} x {cfg.height} as FRAME_SIZE says")
    for row in frame:
        for luma in row:
            if not 0 <= luma <= 255:
                raise ValueError(f"luma {luma!r} is outside 0 to 255")


# Pixel path

def probability(frame, cfg):
    _check_frame(frame, cfg)
    width = cfg.width
    border = [PAD_LANE] * (width + 2)
    lanes = [border]
    for row in frame:
        lanes.append([PAD_LANE] + [luma - 128 for luma in row] + [PAD_LANE])
    lanes.append(border)

    taps = []
    for c in range(4):
        taps.append([(ky, kx, cfg.w1[9 * c + 3 * ky + kx])
                     for ky in range(3) for kx in range(3)
                     if cfg.w1[9 * c + 3 * ky + kx]])

    result = []
    for y in range(cfg.height):
        z = [cfg.bias2] * width
        for c in range(4):
            acc = [cfg.bias1[c]] * width
            for ky, kx, weight in taps[c]:
                window = lanes[y + ky][kx:kx + width]
                acc = [total + weight * lane for total, lane in zip(acc, window)]
            relu = [min(max(_wrap24(total), 0) >> cfg.shift1, 127) for total in acc]
            z = [total + cfg.w2[c] * h for total, h in zip(z, relu)]
        result.append([min(max(_wrap24(total), 0) >> cfg.shift2, 255) for total in z])
    return result


def votes(frame, cfg):
    threshold = cfg.threshold
    return [(x, y)
            for y, row in enumerate(probability(frame, cfg))
            for x, p in enumerate(row)
            if p > threshold]


# Hough voting

def rho_bin(x, y, angle, cfg):
    cos, sin = cfg.angles[angle]
    r1 = ((x * cos + y * sin) >> 14) + cfg.rho_offset
    r2 = (r1 * cfg.rho_scale) >> 8
    return r2 if 0 <= r2 < RHO_BINS else None


def accumulate(votes, cfg):
    cfg.check()
    counts = [[0] * RHO_BINS for _ in range(ANGLES)]
    oor = [0] * PARTITIONS
    offset = cfg.rho_offset
    scale = cfg.rho_scale

    for a, (cos, sin) in enumerate(cfg.angles):
        column = counts[a]
        dropped = 0
        for x, y in votes:
            r2 = ((((x * cos + y * sin) >> 14) + offset) * scale) >> 8
            if 0 <= r2 < RHO_BINS:
                if column[r2] < COUNT_MAX:
                    column[r2] += 1
            else:
                dropped += 1
        part = a // ANGLES_PER_PARTITION
        oor[part] = min(oor[part] + dropped, OOR_MAX)
    return counts, oor


# Readout and merge

def record(count, angle, rho):
    _in_range("count", count, 0, COUNT_MAX)
    _in_range("angle", angle, 0, ANGLES - 1)
    _in_range("rho", rho, 0, RHO_BINS - 1)
    return count << 16 | angle << 8 | rho


# Ties go to the bin read first, rho before angle, so a plateau gives one candidate.
def _is_candidate(counts, floor, a, r):
    count = counts[a][r]
    if count < floor:
        return False
    for da in (-1, 0, 1):
        for dr in (-1, 0, 1):
            na = a + da
            nr = r + dr
            if (da == 0 and dr == 0) or not (0 <= na < ANGLES and 0 <= nr < RHO_BINS):
                continue
            neighbour = counts[na][nr]
            read_before = dr < 0 or (dr == 0 and da < 0)
            if read_before and count <= neighbour:
                return False
            if not read_before and count < neighbour:
                return False
    return True


def _check_counts(counts):
    if len(counts) != ANGLES or any(len(column) != RHO_BINS for column in counts):
        raise ValueError(f"counts must be {ANGLES} x {RHO_BINS}")


def _candidates_in(counts, cand_min, angles):
    _check_counts(counts)
    floor = max(cand_min, 1)
    found = [record(counts[a][r], a, r)
             for a in angles
             for r in range(RHO_BINS)
             if _is_candidate(counts, floor, a, r)]
    return sorted(found, reverse=True)


def candidates(counts, cand_min):
    return _candidates_in(counts, cand_min, range(ANGLES))


def partition_list(counts, cand_min, part):
    _in_range("part", part, 0, PARTITIONS - 1)
    first = part * ANGLES_PER_PARTITION
    found = _candidates_in(counts, cand_min, range(first, first + ANGLES_PER_PARTITION))
    found = found[:RECORDS]
    return found + [0] * (RECORDS - len(found))


def merge(west, local):
    if len(west) != RECORDS or len(local) != RECORDS:
        raise ValueError(f"both streams must hold {RECORDS} records")
    return sorted(list(west) + list(local), reverse=True)[:RECORDS]


def frame_records(frame, cfg):
    counts, _ = accumulate(votes(frame, cfg), cfg)
    stream = [0] * RECORDS
    for part in range(PARTITIONS):
        stream = merge(stream, partition_list(counts, cfg.cand_min, part))
    return stream


# Text files

def _data_lines(path):
    for line in Path(path).read_text().splitlines():
        line = line.split("#", 1)[0].strip()
        if line:
            yield line.split()


def read_frame(path):
    """Rows of hex bytes, optionally after a decimal "width height" header line."""
    lines = list(_data_lines(path))
    size = None
    if lines and len(lines[0]) == 2:
        size = (int(lines[0][0]), int(lines[0][1]))
        lines = lines[1:]
    frame = [[int(token, 16) for token in tokens] for tokens in lines]
    if size is not None:
        width, height = size
        if len(frame) != height or any(len(row) != width for row in frame):
            raise ValueError(f"{path}: rows do not match the header {width} {height}")
    return frame


def write_frame(frame, path):
    lines = [f"{len(frame[0])} {len(frame)}"]
    lines += [" ".join(f"{luma:02x}" for luma in row) for row in frame]
    Path(path).write_text("\n".join(lines) + "\n")


def read_config(path):
    """AXI writes as hex "address data [strobe]" lines, applied to the reset values."""
    writes = []
    for tokens in _data_lines(path):
        if len(tokens) not in (2, 3):
            raise ValueError(f"{path}: expected address, data and an optional strobe")
        writes.append(tuple(int(token, 16) for token in tokens))
    return Config.from_register_writes(writes)


def write_config(cfg, path):
    lines = [f"{address:03x} {data:08x}" for address, data in cfg.register_writes()]
    Path(path).write_text("\n".join(lines) + "\n")


# $readmemh files

def _write_memh(words, digits, path):
    lines = ["// Generated by model/lde_model.py, do not edit"]
    lines += [f"{word:0{digits}x}" for word in words]
    Path(path).write_text("\n".join(lines) + "\n")


def write_frame_memh(frame, path):
    beats = [row[x] | row[x + 1] << 8 for row in frame for x in range(0, len(row), 2)]
    _write_memh(beats, 4, path)


def write_records_memh(records, path):
    _write_memh(records, 8, path)


def write_register_memh(writes, path):
    """One word per write: strobe in bits 47:44, address in 43:32, data in 31:0."""
    words = []
    for write in writes:
        strobe = write[2] if len(write) > 2 else 0xF
        words.append(strobe << 44 | write[0] << 32 | write[1])
    _write_memh(words, 12, path)


def write_votes_memh(vote_list, path):
    """One word per vote: y in bits 18:10, x in bits 9:0."""
    _write_memh([y << 10 | x for x, y in vote_list], 5, path)


# Command line

def main(argv=None):
    parser = argparse.ArgumentParser(description="Craton-LDE reference model")
    commands = parser.add_subparsers(dest="command", required=True)

    show = commands.add_parser("records", help="print the 16 records of a frame in hex")
    show.add_argument("--frame", required=True)
    show.add_argument("--config")

    vectors = commands.add_parser("vectors", help="write $readmemh files for a testbench")
    vectors.add_argument("--frame", required=True)
    vectors.add_argument("--config")
    vectors.add_argument("--out", required=True, help="folder for the .memh files")

    args = parser.parse_args(argv)
    frame = read_frame(args.frame)
    cfg = read_config(args.config) if args.config else Config()

    if args.command == "records":
        for word in frame_records(frame, cfg):
            print(f"{word:08x}")
        return 0

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    vote_list = votes(frame, cfg)
    counts, oor = accumulate(vote_list, cfg)
    stream = [0] * RECORDS
    for part in range(PARTITIONS):
        stream = merge(stream, partition_list(counts, cfg.cand_min, part))
    write_frame_memh(frame, out / "pixels.memh")
    write_register_memh(cfg.register_writes() + [(ADDR_CTRL, 1)], out / "writes.memh")
    write_votes_memh(vote_list, out / "votes.memh")
    write_records_memh(stream, out / "records.memh")
    vote_count = min(len(vote_list), OOR_MAX)
    _write_memh([vote_count] + oor, 8, out / "status.memh")
    print(f"votes {vote_count}")
    print("oor " + " ".join(str(count) for count in oor))
    return 0


if __name__ == "__main__":
    sys.exit(main())
