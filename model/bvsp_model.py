#!/usr/bin/env python3
# ============================================================================
# bvsp_model.py : reference model of the BVSP unit
# ============================================================================

import dataclasses
import sys

import numpy as np

# ============================================================================
# Constants
# ============================================================================

LUMA_FILTER = (
    (0, 0, 0, 64, 0, 0, 0, 0),
    (-1, 4, -10, 58, 17, -5, 1, 0),
    (-1, 4, -11, 40, 40, -11, 4, -1),
    (0, 1, -5, 17, 58, -10, 4, -1),
)

CHROMA_FILTER = (
    (0, 64, 0, 0),
    (-2, 58, 10, -2),
    (-4, 54, 16, -2),
    (-6, 46, 28, -4),
    (-4, 36, 36, -4),
    (-4, 28, 46, -6),
    (-2, 16, 54, -4),
    (-2, 10, 58, -2),
)

VIEWS = 4
TILE_WIDTH = 16
TILE_HEIGHT = 8
LUMA_TILE_BYTES = 128
CHROMA_TILE_BYTES = 64
BEAT_BYTES = 16

SPLIT_8X4 = 0
SPLIT_4X8 = 1

# ============================================================================
# Command word
# ============================================================================


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


@dataclasses.dataclass
class Command:
    pu_x: int = 0
    pu_y: int = 0
    pu_width: int = 0
    pu_height: int = 0
    dv_x: int = 0
    dv_y: int = 0
    depth_view: int = 0
    view_l0: int = 0
    view_l1: int = 0
    use_l0: int = 1
    use_l1: int = 0

    def encode(self):
        word = self.pu_x & 0x1FF
        word |= (self.pu_y & 0x1FF) << 9
        word |= (self.pu_width & 7) << 18
        word |= (self.pu_height & 7) << 21
        word |= (self.dv_x & 0xFFFF) << 24
        word |= (self.dv_y & 0xFFFF) << 40
        word |= (self.depth_view & 3) << 56
        word |= (self.view_l0 & 3) << 58
        word |= (self.view_l1 & 3) << 60
        word |= (self.use_l0 & 1) << 62
        word |= (self.use_l1 & 1) << 63
        return word

    @classmethod
    def decode(cls, word):
        return cls(
            pu_x=word & 0x1FF,
            pu_y=(word >> 9) & 0x1FF,
            pu_width=(word >> 18) & 7,
            pu_height=(word >> 21) & 7,
            dv_x=signed16(word >> 24),
            dv_y=signed16(word >> 40),
            depth_view=(word >> 56) & 3,
            view_l0=(word >> 58) & 3,
            view_l1=(word >> 60) & 3,
            use_l0=(word >> 62) & 1,
            use_l1=(word >> 63) & 1,
        )

    @property
    def x(self):
        return 8 * self.pu_x

    @property
    def y(self):
        return 8 * self.pu_y

    @property
    def width(self):
        return 8 * (self.pu_width + 1)

    @property
    def height(self):
        return 8 * (self.pu_height + 1)

    def lists(self):
        return [(list_index, view)
                for list_index, (used, view) in enumerate(((self.use_l0, self.view_l0),
                                                           (self.use_l1, self.view_l1)))
                if used]

    def regions(self, scene):
        """Region origins in raster order. A region right of or below the picture
        takes the picture's last region column or row."""
        if not self.lists():
            return []
        return [(min(self.x + 8 * column, scene.width - 8), min(self.y + 8 * row, scene.height - 8))
                for row in range(self.height // 8)
                for column in range(self.width // 8)]

    def inside(self, scene):
        return self.x + self.width <= scene.width and self.y + self.height <= scene.height


# ============================================================================
# Pictures and scene
# ============================================================================


@dataclasses.dataclass
class View:
    luma: np.ndarray
    cb: np.ndarray
    cr: np.ndarray
    depth: np.ndarray


class Scene:
    """Four views of one picture size, the disparity table and the plane bases."""

    def __init__(self, width, height, views, table, luma_base, chroma_base, depth_base):
        assert width % 8 == 0 and height % 8 == 0
        assert 16 <= width <= 4096 and 16 <= height <= 4096
        assert len(views) == VIEWS
        for view in views:
            assert view.luma.shape == (height, width)
            assert view.depth.shape == (height, width)
            assert view.cb.shape == (height // 2, width // 2)
            assert view.cr.shape == (height // 2, width // 2)
        self.width = width
        self.height = height
        self.views = views
        self.table = np.asarray(table, dtype=np.int64).reshape(256, VIEWS)
        self.luma_base = list(luma_base)
        self.chroma_base = list(chroma_base)
        self.depth_base = list(depth_base)

    @property
    def tiles_per_row(self):
        return (self.width + TILE_WIDTH - 1) // TILE_WIDTH

    @property
    def tile_rows(self):
        return self.height // TILE_HEIGHT

    def with_bases(self, luma_base=None, chroma_base=None, depth_base=None):
        """The scene seen through other base registers: each view takes the planes
        found at its new base among this scene's planes."""
        def remap(old_bases, new_bases, plane):
            if new_bases is None:
                return [getattr(view, plane) for view in self.views], old_bases
            return [getattr(self.views[old_bases.index(base)], plane) for base in new_bases], new_bases

        luma, luma_base = remap(self.luma_base, luma_base, "luma")
        cb, chroma_base_new = remap(self.chroma_base, chroma_base, "cb")
        cr, _ = remap(self.chroma_base, chroma_base, "cr")
        depth, depth_base = remap(self.depth_base, depth_base, "depth")
        views = [View(luma[v], cb[v], cr[v], depth[v]) for v in range(VIEWS)]
        return Scene(self.width, self.height, views, self.table,
                     luma_base, chroma_base_new, depth_base)

    def with_table_entry(self, address, word):
        table = self.table.copy()
        table[address] = table_entry(word)
        return Scene(self.width, self.height, self.views, table,
                     self.luma_base, self.chroma_base, self.depth_base)


def table_word(entry):
    word = 0
    for view in range(VIEWS):
        word |= (int(entry[view]) & 0xFFFF) << (16 * view)
    return word


def table_entry(word):
    return [signed16(word >> (16 * view)) for view in range(VIEWS)]


# ============================================================================
# Depth block, split and maxima
# ============================================================================


def clamp(value, low, high):
    return min(max(value, low), high)


def depth_block(scene, command, x_region, y_region):
    """8x8 depth samples of a region, indexed [j][i] (row, column)."""
    x_depth = x_region + ((command.dv_x + 2) >> 2)
    y_depth = y_region + ((command.dv_y + 2) >> 2)
    depth = scene.views[command.depth_view].depth
    block = np.zeros((8, 8), dtype=np.int64)
    for j in range(8):
        row = clamp(y_depth + j, 0, scene.height - 1)
        for i in range(8):
            block[j][i] = depth[row][clamp(x_depth + i, 0, scene.width - 1)]
    return block


def split_and_maxima(block):
    def d(i, j):
        return int(block[j][i])

    top_left, top_right = d(0, 0), d(7, 0)
    bottom_left, bottom_right = d(0, 7), d(7, 7)
    if (top_left < bottom_right) == (top_right < bottom_left):
        first = max(d(0, 0), d(7, 0), d(0, 3), d(7, 3))
        second = max(d(0, 4), d(7, 4), d(0, 7), d(7, 7))
        return SPLIT_8X4, first, second
    first = max(d(0, 0), d(3, 0), d(0, 7), d(3, 7))
    second = max(d(4, 0), d(7, 0), d(4, 7), d(7, 7))
    return SPLIT_4X8, first, second


def sub_blocks(split, x_region, y_region):
    """(xS, yS, width, height) of both sub-blocks."""
    if split == SPLIT_8X4:
        return [(x_region, y_region, 8, 4), (x_region, y_region + 4, 8, 4)]
    return [(x_region, y_region, 4, 8), (x_region + 4, y_region, 4, 8)]


# ============================================================================
# Interpolation
# ============================================================================


def clip8(value):
    return min(max(value, 0), 255)


def luma_sum(picture, width, row, x_integer, fraction):
    taps = LUMA_FILTER[fraction]
    line = picture[row]
    return sum(taps[k] * int(line[clamp(x_integer - 3 + k, 0, width - 1)]) for k in range(8))


def chroma_sum(picture, chroma_width, row, x_integer, fraction):
    taps = CHROMA_FILTER[fraction]
    line = picture[row]
    return sum(taps[k] * int(line[clamp(x_integer - 1 + k, 0, chroma_width - 1)]) for k in range(4))


def combine(sums):
    if len(sums) == 1:
        return clip8((sums[0] + 32) >> 6)
    return clip8((sums[0] + sums[1] + 64) >> 7)


@dataclasses.dataclass
class RegionTrace:
    x: int
    y: int
    split: int
    maxima: tuple
    disparities: tuple   # per sub-block, per list used


def predict_region(scene, command, x_region, y_region):
    """Luma 8x8, Cb 4x4 and Cr 4x4 of one region, and its trace."""
    block = depth_block(scene, command, x_region, y_region)
    split, first, second = split_and_maxima(block)
    lists = command.lists()
    luma = np.zeros((8, 8), dtype=np.int64)
    cb = np.zeros((4, 4), dtype=np.int64)
    cr = np.zeros((4, 4), dtype=np.int64)
    disparities = []
    chroma_width = scene.width // 2
    for maximum, (x_sub, y_sub, width, height) in zip((first, second),
                                                        sub_blocks(split, x_region, y_region)):
        disparity = [int(scene.table[maximum][view]) for _, view in lists]
        disparities.append(tuple(disparity))
        for r in range(height):
            for c in range(width):
                sums = [luma_sum(scene.views[view].luma, scene.width, y_sub + r,
                                 x_sub + c + (disp >> 2), disp & 3)
                        for (_, view), disp in zip(lists, disparity)]
                luma[y_sub - y_region + r][x_sub - x_region + c] = combine(sums)
        for r in range(height // 2):
            for c in range(width // 2):
                for plane, output in (("cb", cb), ("cr", cr)):
                    sums = [chroma_sum(getattr(scene.views[view], plane), chroma_width,
                                       y_sub // 2 + r, x_sub // 2 + c + (disp >> 3), disp & 7)
                            for (_, view), disp in zip(lists, disparity)]
                    output[(y_sub - y_region) // 2 + r][(x_sub - x_region) // 2 + c] = combine(sums)
    trace = RegionTrace(x_region, y_region, split, (first, second), tuple(disparities))
    return luma, cb, cr, trace


# ============================================================================
# Output beats
# ============================================================================


def region_beats(luma, cb, cr):
    beats = []
    for k in range(4):
        data = 0
        for n in range(8):
            data |= int(luma[2 * k][n]) << (8 * n)
            data |= int(luma[2 * k + 1][n]) << (64 + 8 * n)
        for n in range(4):
            data |= int(cb[k][n]) << (128 + 8 * n)
            data |= int(cr[k][n]) << (160 + 8 * n)
        beats.append(data)
    return beats


def command_beats(scene, command, traces=None):
    """(data, last) of every beat of a command, in output order."""
    regions = command.regions(scene)
    beats = []
    for index, (x_region, y_region) in enumerate(regions):
        luma, cb, cr, trace = predict_region(scene, command, x_region, y_region)
        if traces is not None:
            traces.append(trace)
        for k, data in enumerate(region_beats(luma, cb, cr)):
            beats.append((data, index == len(regions) - 1 and k == 3))
    return beats


# ============================================================================
# Tiled memory layout
# ============================================================================


def luma_tile_address(scene, view, tile_x, tile_y):
    return scene.luma_base[view] + (tile_y * scene.tiles_per_row + tile_x) * LUMA_TILE_BYTES


def depth_tile_address(scene, view, tile_x, tile_y):
    return scene.depth_base[view] + (tile_y * scene.tiles_per_row + tile_x) * LUMA_TILE_BYTES


def chroma_tile_address(scene, view, tile_x, tile_y):
    return scene.chroma_base[view] + (tile_y * scene.tiles_per_row + tile_x) * CHROMA_TILE_BYTES


def luma_sample_address(scene, view, x, y, depth=False):
    tile = depth_tile_address if depth else luma_tile_address
    return tile(scene, view, x // TILE_WIDTH, y // TILE_HEIGHT) + 16 * (y % TILE_HEIGHT) + x % TILE_WIDTH


def chroma_sample_address(scene, view, x_chroma, y_chroma, plane):
    tile = chroma_tile_address(scene, view, x_chroma // 8, y_chroma // 4)
    return tile + 16 * (y_chroma % 4) + 2 * (x_chroma % 8) + (1 if plane == "cr" else 0)


def tile_planes(scene, filler):
    """(address, bytes) of every plane of every view. Bytes of a tile that lie
    beyond the picture's right edge are taken from filler."""
    planes = []
    tiles_per_row = scene.tiles_per_row
    padded_width = tiles_per_row * TILE_WIDTH
    for view_index, view in enumerate(scene.views):
        for base, picture in ((scene.luma_base[view_index], view.luma),
                              (scene.depth_base[view_index], view.depth)):
            padded = filler(scene.height, padded_width)
            padded[:, :scene.width] = picture
            tiles = padded.reshape(scene.tile_rows, TILE_HEIGHT, tiles_per_row, TILE_WIDTH)
            planes.append((base, tiles.transpose(0, 2, 1, 3).astype(np.uint8).tobytes()))
        chroma_rows = scene.height // 2
        interleaved = filler(chroma_rows, padded_width)
        interleaved[:, 0:scene.width:2] = view.cb
        interleaved[:, 1:scene.width:2] = view.cr
        tiles = interleaved.reshape(scene.tile_rows, 4, tiles_per_row, TILE_WIDTH)
        planes.append((scene.chroma_base[view_index], tiles.transpose(0, 2, 1, 3).astype(np.uint8).tobytes()))
    return planes


def write_memory(image, origin, planes):
    """Copy planes into a bytearray that holds system memory from origin on.
    Planes may share an address only with equal contents."""
    placed = {}
    for address, data in planes:
        if address in placed:
            if placed[address] != data:
                raise ValueError(f"two planes differ at 0x{address:08x}")
            continue
        for other, other_data in placed.items():
            if address < other + len(other_data) and other < address + len(data):
                raise ValueError(f"planes at 0x{address:08x} and 0x{other:08x} overlap")
        placed[address] = data
        offset = address - origin
        if offset < 0 or offset + len(data) > len(image):
            raise ValueError(f"plane at 0x{address:08x} lies outside the image")
        image[offset:offset + len(data)] = data


def beat_words(image):
    """128-bit little-endian words of a memory image."""
    assert len(image) % BEAT_BYTES == 0
    return [int.from_bytes(image[i:i + BEAT_BYTES], "little") for i in range(0, len(image), BEAT_BYTES)]


# ============================================================================
# Self-test
# ============================================================================


def flat_scene(value, width=32, height=16):
    views = [View(np.full((height, width), value, dtype=np.int64),
                  np.full((height // 2, width // 2), value, dtype=np.int64),
                  np.full((height // 2, width // 2), value, dtype=np.int64),
                  np.full((height, width), 0, dtype=np.int64)) for _ in range(VIEWS)]
    table = np.zeros((256, VIEWS), dtype=np.int64)
    return Scene(width, height, views, table, [0] * 4, [0] * 4, [0] * 4)


def self_test():
    failures = []
    passes = []

    def check(name, got, expected):
        if got != expected:
            failures.append(f"{name}: got {got}, expected {expected}")
        else:
            passes.append(name)

    # command word
    command = Command(pu_x=5, pu_y=300, pu_width=3, pu_height=7, dv_x=-3, dv_y=-8400,
                      depth_view=2, view_l0=1, view_l1=3, use_l0=1, use_l1=1)
    check("command word", hex(command.encode()), hex(0xF6DF30FFFDEE5805))
    check("command round trip", Command.decode(command.encode()), command)

    # filters on hand-computed rows
    ramp = np.array([[10, 20, 30, 40, 50, 60, 70, 80]])
    check("luma frac 0", luma_sum(ramp, 8, 0, 3, 0), 64 * 40)
    check("luma frac 2 on a ramp", luma_sum(ramp, 8, 0, 3, 2), 2880)
    check("luma frac 1 on a ramp", luma_sum(ramp, 8, 0, 3, 1), 2710)
    check("luma frac 3 on a ramp", luma_sum(ramp, 8, 0, 3, 3), 3050)
    check("luma left edge", luma_sum(ramp, 8, 0, -5, 2), 64 * 10)
    check("luma right edge", luma_sum(ramp, 8, 0, 40, 1), 64 * 80)
    check("chroma frac 4 on a ramp", chroma_sum(ramp, 8, 0, 2, 4), 2240)
    check("chroma frac 1", chroma_sum(ramp, 8, 0, 2, 1), 2000)
    step = np.array([[0, 0, 0, 255, 255, 255, 255, 255]])
    check("overshoot clips high", combine([luma_sum(step, 8, 0, 3, 1)]), 255)
    step = np.array([[255, 255, 255, 0, 0, 0, 0, 0]])
    check("undershoot clips low", combine([luma_sum(step, 8, 0, 3, 1)]), 0)

    # rounding
    check("uni rounding", combine([64 * 40 + 31]), 40)
    check("uni rounding up", combine([64 * 40 + 32]), 41)
    check("bi rounding", combine([64 * 40, 64 * 41]), 41)
    check("bi rounding down", combine([64 * 40, 64 * 41 - 1]), 40)
    for p in (-700, 0, 2880, 3199, 16320, 17000):
        check(f"bi of equal lists {p}", combine([p, p]), combine([p]))

    # split and maxima
    block = np.zeros((8, 8), dtype=np.int64)
    block[0][0], block[0][7], block[7][0], block[7][7] = 10, 20, 30, 40
    block[3][0], block[4][7] = 90, 70
    check("split 8x4", split_and_maxima(block), (SPLIT_8X4, 90, 70))
    block[0][7], block[7][0] = 50, 5
    block[0][3], block[7][4] = 60, 80
    check("split 4x8", split_and_maxima(block), (SPLIT_4X8, 60, 80))
    block[0][7], block[7][0] = 30, 30
    check("equal corners split 4x8", split_and_maxima(block)[0], SPLIT_4X8)
    block[0][0], block[7][7] = 40, 40
    check("all corners equal split 8x4", split_and_maxima(block)[0], SPLIT_8X4)
    check("sub-blocks 4x8", sub_blocks(SPLIT_4X8, 16, 8), [(16, 8, 4, 8), (20, 8, 4, 8)])

    # table word
    check("table word", hex(table_word([1, -1, -32768, 32767])), hex(0x7FFF8000FFFF0001))
    check("table entry", table_entry(0x7FFF8000FFFF0001), [1, -1, -32768, 32767])

    # flat picture gives the flat value for every fraction
    scene = flat_scene(77)
    for disparity in range(-9, 9):
        scene.table[:, :] = disparity
        for use in ((1, 0), (0, 1), (1, 1)):
            beats = command_beats(scene, Command(pu_x=1, pu_y=0, pu_width=1, pu_height=1,
                                                 use_l0=use[0], use_l1=use[1]))
            values = {(data >> (8 * n)) & 0xFF for data, _ in beats for n in range(24)}
            check(f"flat picture disparity {disparity} lists {use}", values, {77})

    # sample at fraction 0, beat packing, last flag and region order
    rng = np.random.default_rng(1)
    views = [View(rng.integers(0, 256, (16, 32)), rng.integers(0, 256, (8, 16)),
                  rng.integers(0, 256, (8, 16)), np.zeros((16, 32), dtype=np.int64))
             for _ in range(VIEWS)]
    table = np.zeros((256, VIEWS), dtype=np.int64)
    table[0] = [8, -8, 16, 5]
    scene = Scene(32, 16, views, table, [0] * 4, [0] * 4, [0] * 4)
    command = Command(pu_x=1, pu_y=0, pu_width=1, pu_height=1, view_l0=0, use_l0=1)
    beats = command_beats(scene, command)
    check("beats of a 16x16 PU", len(beats), 16)
    check("last flags", [last for _, last in beats], [False] * 15 + [True])
    data, _ = beats[4 * 1 + 2]
    check("integer sample luma", (data >> (8 * 3)) & 0xFF, int(views[0].luma[4][8 + 8 + 3 + 2]))
    check("integer sample second row", (data >> (64 + 8 * 7)) & 0xFF, int(views[0].luma[5][16 + 7 + 2]))
    check("integer sample cb", (data >> (128 + 8 * 1)) & 0xFF, int(views[0].cb[2][8 + 1 + 1]))
    check("integer sample cr", (data >> (160 + 8 * 3)) & 0xFF, int(views[0].cr[2][8 + 3 + 1]))
    command.view_l0, command.use_l0, command.use_l1, command.view_l1 = 3, 0, 1, 1
    beats = command_beats(scene, command)
    data, _ = beats[0]
    check("list 1 negative disparity", data & 0xFF, int(views[1].luma[0][8 - 2]))
    check("list 1 negative chroma", (data >> 128) & 0xFF, int(views[1].cb[0][4 - 1]))
    command.view_l1 = 3
    data, _ = command_beats(scene, command)[0]
    check("luma fraction 1", data & 0xFF, combine([luma_sum(views[3].luma, 32, 0, 8 + 1, 1)]))
    check("chroma fraction of an odd position", (data >> 160) & 0xFF,
          combine([chroma_sum(views[3].cr, 16, 0, 4, 5)]))
    check("empty command", command_beats(scene, Command(use_l0=0, use_l1=0)), [])

    # regions right of and below the picture
    command = Command(pu_x=2, pu_y=1, pu_width=2, pu_height=1, dv_x=5, dv_y=-7, use_l0=1, use_l1=1,
                      view_l0=2, view_l1=3)
    check("regions outside the picture", command.regions(scene),
          [(16, 8), (24, 8), (24, 8), (16, 8), (24, 8), (24, 8)])
    beats = command_beats(scene, command)
    check("beats of a region right of the picture", [data for data, _ in beats[8:12]],
          [data for data, _ in beats[4:8]])
    check("beats of a region below the picture", [data for data, _ in beats[12:16]],
          [data for data, _ in beats[0:4]])
    check("last flag outside the picture", [last for _, last in beats], [False] * 23 + [True])
    check("PU wholly outside the picture", Command(pu_x=300, pu_y=511).regions(scene), [(24, 8)])

    # depth block clamping and disparity rounding
    depth = np.arange(16 * 32).reshape(16, 32) % 256
    views = [View(np.zeros((16, 32)), np.zeros((8, 16)), np.zeros((8, 16)), depth)] * VIEWS
    scene = Scene(32, 16, views, table, [0] * 4, [0] * 4, [0] * 4)
    block = depth_block(scene, Command(dv_x=-6, dv_y=-20), 0, 8)
    check("depth block x -1, y 3", (int(block[0][0]), int(block[7][7])), (96, 70))
    block = depth_block(scene, Command(dv_x=9, dv_y=-8400), 24, 8)
    check("depth block clamped", (int(block[0][0]), int(block[7][7])), (26, 31))

    # tiled layout
    views = [View(np.zeros((16, 136)), np.zeros((8, 68)), np.zeros((8, 68)), np.zeros((16, 136)))] * VIEWS
    scene = Scene(136, 16, views, table, [0x1000] * 4, [0x8000] * 4, [0x4000] * 4)
    check("tiles per row", scene.tiles_per_row, 9)
    check("luma address", luma_sample_address(scene, 0, 17, 9), 0x1000 + 10 * 128 + 16 + 1)
    check("depth address", luma_sample_address(scene, 0, 135, 15, depth=True), 0x4000 + 17 * 128 + 7 * 16 + 7)
    check("cr address", chroma_sample_address(scene, 0, 67, 7, "cr"), 0x8000 + 17 * 64 + 3 * 16 + 7)

    # tiled image of a picture
    views = [View(np.arange(16 * 32).reshape(16, 32) % 251, np.full((8, 16), 1), np.full((8, 16), 2),
                  np.zeros((16, 32)))] + [View(np.zeros((16, 32)), np.zeros((8, 16)), np.zeros((8, 16)),
                                               np.zeros((16, 32)))] * 3
    scene = Scene(32, 16, views, table, [0, 4096, 4096, 4096], [1024, 1536, 1536, 1536], [2048, 2560, 2560, 2560])
    image = bytearray(8192)
    write_memory(image, 0, tile_planes(scene, lambda rows, columns: np.zeros((rows, columns), dtype=np.int64)))
    check("tiled luma byte", image[luma_sample_address(scene, 0, 21, 13)], (13 * 32 + 21) % 251)
    check("tiled cb byte", image[chroma_sample_address(scene, 0, 9, 6, "cb")], 1)
    check("tiled cr byte", image[chroma_sample_address(scene, 0, 9, 6, "cr")], 2)
    check("beat word order", beat_words(bytes(range(16)))[0] & 0xFFFF, 0x0100)

    return len(passes), failures


if __name__ == "__main__":
    passed, failed = self_test()
    for failure in failed:
        print(f"FAIL {failure}")
    print(f"model: {passed} passed, {len(failed)} failed")
    sys.exit(1 if failed else 0)
