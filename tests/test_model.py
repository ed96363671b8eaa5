"""Hand-computed cases for the reference model."""

import subprocess
import sys
from pathlib import Path

import pytest

MODEL_DIR = Path(__file__).resolve().parents[1] / "model"
sys.path.insert(0, str(MODEL_DIR))

import lde_model as lde  # noqa: E402


def rec(count, angle, rho):
    return count << 16 | angle << 8 | rho


def empty_counts():
    return [[0] * 256 for _ in range(32)]


def centre_tap_config(width, height, **settings):
    # p = min(L, 127) before any other setting, because BIAS1_0 = 128 undoes the zero point
    cfg = lde.Config(width=width, height=height, **settings)
    cfg.w1[4] = 1
    cfg.bias1[0] = 128
    cfg.w2[0] = 1
    return cfg


# Record layout

def test_record_layout():
    assert lde.record(300, 7, 50) == 0x012C_0732
    assert lde.record(65535, 31, 255) == 0xFFFF_1FFF
    assert lde.record(1, 0, 0) == 0x0001_0000


# Convolution

def test_black_frame_with_folded_zero_point():
    cfg = lde.Config(width=6, height=3)
    cfg.w1[0:9] = [1] * 9
    cfg.bias1[0] = 1152
    cfg.w2[0] = 1
    black = [[0] * 6 for _ in range(3)]
    assert lde.probability(black, cfg) == [[0] * 6] * 3

    cfg.bias1[0] = 1162
    assert lde.probability(black, cfg) == [[10] * 6] * 3


def test_white_frame_borders():
    # corner 1152 + 4 * 127 - 5 * 128 = 1020, edge 1530, inside 2295, all >> 5
    cfg = lde.Config(width=6, height=3, shift1=5)
    cfg.w1[0:9] = [1] * 9
    cfg.bias1[0] = 1152
    cfg.w2[0] = 1
    white = [[255] * 6 for _ in range(3)]
    assert lde.probability(white, cfg) == [
        [31, 47, 47, 47, 47, 31],
        [47, 71, 71, 71, 71, 47],
        [31, 47, 47, 47, 47, 31],
    ]


def test_kernel_index_order():
    # w1[5] is channel 0 at (kx, ky) = (+1, 0), w1[16] channel 1 at (0, +1)
    cfg = lde.Config(width=4, height=2)
    cfg.w1[5] = 1
    cfg.w1[16] = 2
    cfg.w2[0:2] = [1, 1]
    frame = [
        [128, 128, 138, 128],
        [128, 133, 128, 128],
    ]
    assert lde.probability(frame, cfg) == [
        [0, 20, 0, 0],
        [5, 0, 0, 0],
    ]


def test_luma_patches():
    cfg = centre_tap_config(4, 2, shift1=1)
    cfg.w2[0] = 2
    frame = [[0, 127, 128, 255]] * 2
    assert lde.probability(frame, cfg) == [[0, 126, 128, 254]] * 2

    cfg.threshold = 126
    assert lde.votes(frame, cfg) == [(2, 0), (3, 0), (2, 1), (3, 1)]

    cfg.threshold = 128
    assert lde.votes(frame, cfg) == [(3, 0), (3, 1)]


def test_relu_shift_then_clamp():
    # acc = L + 1000, h = min(acc >> 3, 127), z = 3 h
    cfg = centre_tap_config(4, 2, shift1=3, shift2=1)
    cfg.bias1[0] = 1128
    cfg.w2[0] = 3
    frame = [[0, 24, 16, 7]] * 2
    assert lde.probability(frame, cfg) == [[187, 190, 190, 187]] * 2

    cfg.shift2 = 0
    assert lde.probability(frame, cfg) == [[255, 255, 255, 255]] * 2


def test_accumulator_wraps_at_24_bits():
    cfg = centre_tap_config(4, 2)
    cfg.bias1[0] = 0x7F_FFFF
    frame = [[255, 0, 255, 0]] * 2
    assert lde.probability(frame, cfg) == [[0, 127, 0, 127]] * 2

    cfg = centre_tap_config(4, 2)
    cfg.bias2 = 0x7F_FFFF - 50
    frame = [[10, 50, 51, 100]] * 2
    assert lde.probability(frame, cfg) == [[255, 255, 0, 0]] * 2


def test_frame_size_must_match():
    with pytest.raises(ValueError):
        lde.probability([[0] * 4] * 2, lde.Config(width=6, height=2))


# Rho

def test_rho_bins():
    cfg = lde.Config(rho_scale=128)
    cfg.angles = [(0, 0)] * 32
    cfg.angles[3] = (11585, 11585)
    cfg.angles[4] = (32767, 0)
    cfg.angles[5] = (-1, 0)
    assert lde.rho_bin(100, 50, 3, cfg) == 53
    assert lde.rho_bin(256, 0, 4, cfg) == 255
    assert lde.rho_bin(257, 0, 4, cfg) is None

    cfg.rho_offset = 2
    cfg.rho_scale = 255
    assert lde.rho_bin(1, 0, 5, cfg) == 0

    cfg.rho_offset = -1
    cfg.rho_scale = 1
    assert lde.rho_bin(0, 0, 0, cfg) is None


def test_out_of_range_counting():
    cfg = lde.Config(rho_scale=128)
    cfg.angles = [(0, 0)] * 32
    cfg.angles[0] = (16384, 0)
    cfg.angles[1] = (-16384, 0)
    cfg.angles[2] = (32767, 0)
    cfg.angles[31] = (-16384, 0)
    counts, oor = lde.accumulate([(0, 0), (1, 0), (256, 0), (257, 0)], cfg)
    assert oor == [4, 0, 0, 3]
    assert counts[0][0] == 2
    assert counts[0][128] == 2
    assert counts[1][0] == 1
    assert counts[2][0] == 2
    assert counts[2][255] == 1
    assert counts[5][0] == 4
    assert counts[31][0] == 1
    assert sum(map(sum, counts)) == 121


def test_count_saturates():
    cfg = lde.Config()
    counts, oor = lde.accumulate([(0, 0)] * 65540, cfg)
    assert [column[0] for column in counts] == [65535] * 32
    assert oor == [0, 0, 0, 0]


# Candidates

def test_equal_neighbours_keep_the_earlier():
    counts = empty_counts()
    counts[5][100] = 7
    counts[6][100] = 7
    counts[20][30] = 9
    counts[20][31] = 9
    counts[12][200] = 4
    counts[11][201] = 4
    assert lde.candidates(counts, 1) == [
        rec(9, 20, 30),
        rec(7, 5, 100),
        rec(4, 12, 200),
    ]


def test_plateau_across_angles():
    counts = empty_counts()
    counts[0][40] = 12
    counts[1][40] = 12
    counts[2][40] = 12
    assert lde.candidates(counts, 1) == [rec(12, 0, 40)]


def test_candidate_minimum():
    counts = empty_counts()
    counts[3][3] = 5
    counts[9][9] = 1
    assert lde.candidates(counts, 5) == [rec(5, 3, 3)]
    assert lde.candidates(counts, 6) == []
    assert lde.candidates(counts, 0) == [rec(5, 3, 3), rec(1, 9, 9)]
    assert lde.candidates(empty_counts(), 0) == []


def test_no_wrap_between_angle_31_and_0():
    counts = empty_counts()
    counts[0][50] = 5
    counts[31][50] = 5
    counts[0][0] = 1
    counts[31][255] = 1
    assert lde.candidates(counts, 1) == [
        rec(5, 31, 50),
        rec(5, 0, 50),
        rec(1, 31, 255),
        rec(1, 0, 0),
    ]


def test_partition_boundary_counts():
    counts = empty_counts()
    counts[7][50] = 300
    counts[8][51] = 290
    counts[15][60] = 290
    counts[16][60] = 300
    counts[23][70] = 250
    counts[24][69] = 250
    padding = [0] * 15
    assert lde.partition_list(counts, 1, 0) == [rec(300, 7, 50)] + padding
    assert lde.partition_list(counts, 1, 1) == [0] * 16
    assert lde.partition_list(counts, 1, 2) == [rec(300, 16, 60)] + padding
    assert lde.partition_list(counts, 1, 3) == [rec(250, 24, 69)] + padding


@pytest.mark.parametrize("west_angle", [7, 15, 23])
def test_line_at_partition_boundary(west_angle):
    # a vertical line at x = 10 gives rho bin (10 - 5) >> 1 = 2 at both angles
    cfg = centre_tap_config(16, 4, rho_offset=-5, rho_scale=128)
    cfg.angles = [(0, 0)] * 32
    cfg.angles[west_angle] = (16384, 0)
    cfg.angles[west_angle + 1] = (16384, 0)
    frame = [[100 if x == 10 else 0 for x in range(16)] for _ in range(4)]
    assert lde.frame_records(frame, cfg) == [rec(4, west_angle, 2)] + [0] * 15


def test_four_tangent_candidates_in_one_rho_pair():
    counts = empty_counts()
    counts[8][100] = 10
    counts[10][101] = 40
    counts[12][100] = 30
    counts[14][101] = 20
    for angle, rho in [(9, 100), (9, 101), (11, 100), (13, 101), (15, 100)]:
        counts[angle][rho] = 9
    assert lde.partition_list(counts, 1, 1) == [
        0x0028_0A65,
        0x001E_0C64,
        0x0014_0E65,
        0x000A_0864,
    ] + [0] * 12


def test_eight_candidates_in_four_read_cycles():
    # odd angles of rho 10 and even angles of rho 12 are read in four consecutive cycles
    counts = empty_counts()
    for angle, count in [(1, 5), (3, 6), (5, 7), (7, 8)]:
        counts[angle][10] = count
    for angle, count in [(0, 1), (2, 2), (4, 3), (6, 4)]:
        counts[angle][12] = count
    assert lde.partition_list(counts, 1, 0) == [
        rec(8, 7, 10),
        rec(7, 5, 10),
        rec(6, 3, 10),
        rec(5, 1, 10),
        rec(4, 6, 12),
        rec(3, 4, 12),
        rec(2, 2, 12),
        rec(1, 0, 12),
    ] + [0] * 8


def test_partition_keeps_sixteen_largest():
    counts = empty_counts()
    for i in range(20):
        counts[16][2 * i] = i + 1
    assert lde.partition_list(counts, 1, 2) == [rec(20 - i, 16, 38 - 2 * i) for i in range(16)]


# Merge

def test_merge_all_west_wins():
    west = [rec(100 - i, 3, i) for i in range(16)]
    local = [rec(50 - i, 12, i) for i in range(16)]
    assert lde.merge(west, local) == west


def test_merge_all_local_wins():
    west = [rec(50 - i, 3, i) for i in range(16)]
    local = [rec(100 - i, 12, i) for i in range(16)]
    assert lde.merge(west, local) == local


def test_merge_with_padding():
    west = [rec(9, 1, 4), rec(7, 2, 8), rec(7, 1, 9)] + [0] * 13
    local = [rec(8, 10, 3), rec(7, 9, 200)] + [0] * 14
    assert lde.merge(west, local) == [
        rec(9, 1, 4),
        rec(8, 10, 3),
        rec(7, 9, 200),
        rec(7, 2, 8),
        rec(7, 1, 9),
    ] + [0] * 11


# Registers and files

def test_register_writes():
    cfg = lde.Config(width=640, height=12, shift1=3, shift2=5, rho_offset=-5)
    cfg.w1[0:4] = [1, -1, 2, -128]
    cfg.bias1[0] = -1
    cfg.angles = [(16384, -16384)] + [(0, 0)] * 31
    writes = dict(cfg.register_writes())
    assert writes[0x010] == 0x000C_0280
    assert writes[0x018] == 0x0000_0503
    assert writes[0x01C] == 0x0000_FFFB
    assert writes[0x024] == 0x0000_0001
    assert writes[0x040] == 0x8002_FF01
    assert writes[0x070] == 0x00FF_FFFF
    assert writes[0x100] == 0xC000_4000
    assert 0x004 not in writes
    assert len(writes) == 53


def test_register_writes_read_back():
    cfg = lde.Config(width=64, height=8, threshold=77, rho_offset=-300, rho_scale=200, cand_min=3)
    cfg.w1 = list(range(-18, 18))
    cfg.w2 = [-128, 127, 0, -1]
    cfg.bias1 = [-(1 << 23), (1 << 23) - 1, 5, -5]
    cfg.bias2 = -1000
    cfg.angles = [(a * 1000 - 16000, 16000 - a * 1000) for a in range(32)]
    assert lde.Config.from_register_writes(cfg.register_writes()) == cfg


def test_byte_strobes():
    cfg = lde.Config.from_register_writes([
        (0x014, 0x1234_5678, 0x1),
        (0x010, 0x000C_0000, 0xC),
        (0x004, 0x0000_0001),
        (0x200, 0xFFFF_FFFF),
    ])
    assert cfg.threshold == 0x78
    assert (cfg.width, cfg.height) == (1024, 12)


def test_height_field_zero_means_512_lines():
    cfg = lde.Config.from_register_writes([(0x010, 0x0000_0008)])
    assert (cfg.width, cfg.height) == (8, 512)
    assert dict(cfg.register_writes())[0x010] == 0x0000_0008

    # The last line's window reaches the padding below it
    cfg = centre_tap_config(4, 512, threshold=100)
    frame = [[0] * 4 for _ in range(512)]
    frame[0][1] = 200
    frame[384][3] = 255
    frame[511][2] = 255
    assert lde.votes(frame, cfg) == [(1, 0), (3, 384), (2, 511)]

    for height in (1, 385, 511):
        with pytest.raises(ValueError):
            lde.Config(width=8, height=height).check()


def test_frame_memh(tmp_path):
    path = tmp_path / "pixels.memh"
    lde.write_frame_memh([[0x01, 0x02, 0x03, 0x04], [0xA0, 0xB0, 0xC0, 0xD0]], path)
    lines = path.read_text().splitlines()
    assert lines[0].startswith("// Generated by")
    assert lines[1:] == ["0201", "0403", "b0a0", "d0c0"]


def test_records_memh(tmp_path):
    path = tmp_path / "records.memh"
    lde.write_records_memh([0x0004_0702] + [0] * 15, path)
    assert path.read_text().splitlines()[1:] == ["00040702"] + ["00000000"] * 15


def test_command_line(tmp_path):
    frame = tmp_path / "frame.txt"
    config = tmp_path / "config.txt"
    frame.write_text("16 4\n" + ("00 " * 10 + "64 " + "00 " * 5 + "\n") * 4)
    config.write_text(
        "# centre tap, vertical line at angles 7 and 8\n"
        "010 00040010\n"
        "01c 0000fffb\n"
        "020 00000080\n"
        "040 00000000\n"
        "044 00000001\n"
        "064 00000001\n"
        "070 00000080\n"
        "11c 00004000\n"
        "120 00004000\n"
        "004 00000001\n"
    )
    result = subprocess.run(
        [sys.executable, str(MODEL_DIR / "lde_model.py"), "records",
         "--frame", str(frame), "--config", str(config)],
        capture_output=True, text=True, check=True, timeout=60,
    )
    assert result.stdout.split() == ["00040702"] + ["00000000"] * 15


def test_vector_files(tmp_path):
    frame = tmp_path / "frame.txt"
    config = tmp_path / "config.txt"
    frame.write_text("4 2\n00 64 00 00\n00 00 00 00\n")
    config.write_text(
        "010 00020004\n"
        "020 00000080\n"
        "044 00000001\n"
        "064 00000001\n"
        "070 00000080\n"
        "100 00004000\n"
    )
    out = tmp_path / "vectors"
    subprocess.run(
        [sys.executable, str(MODEL_DIR / "lde_model.py"), "vectors",
         "--frame", str(frame), "--config", str(config), "--out", str(out)],
        capture_output=True, text=True, check=True, timeout=60,
    )

    def words(name):
        return (out / name).read_text().splitlines()[1:]

    assert words("pixels.memh") == ["6400", "0000", "0000", "0000"]
    assert words("votes.memh") == ["00001"]
    assert words("writes.memh")[-1] == "f00400000001"
    assert len(words("writes.memh")) == 54
    assert words("records.memh") == ["00010000"] + ["00000000"] * 15
    assert words("status.memh") == ["00000001", "00000000", "00000000", "00000000", "00000000"]
