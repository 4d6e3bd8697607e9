# Picture-level filter model

from dataclasses import dataclass, field

import numpy as np

from coding_tree import (BLOCK_SIZE, IBC, INTRA, UNIT_SIZE, deblocking_visits,
                         leaves_in_decoding_order)
from filters import (BS_INTRA_STRONG, addb_chroma_line, addb_chroma_parameters, addb_luma_line,
                     addb_luma_parameters, htdf_filter, htdf_skip, htdf_table_index,
                     main_chroma_threshold, main_line, main_threshold)

AVAIL_BITS = ("left", "right", "up", "up_left", "up_right", "low_left", "low_right")


@dataclass
class FilterSettings:
    addb: bool = True
    htdf: bool = True
    deblock: bool = True
    alpha_offset: int = 0
    beta_offset: int = 0
    cb_qp_offset: int = 0
    cr_qp_offset: int = 0


@dataclass
class Picture:
    width: int
    height: int
    luma: np.ndarray
    cb: np.ndarray
    cr: np.ndarray
    trees: list
    settings: FilterSettings = field(default_factory=FilterSettings)
    tile_columns: list = field(default_factory=list)
    tile_rows: list = field(default_factory=list)

    def units_wide(self):
        return (self.width + UNIT_SIZE - 1) // UNIT_SIZE

    def units_high(self):
        return (self.height + UNIT_SIZE - 1) // UNIT_SIZE

    def tile_of(self, x, y):
        column = sum(1 for boundary in self.tile_columns if x >= boundary)
        row = sum(1 for boundary in self.tile_rows if y >= boundary)
        return row, column

    def coding_units(self):
        units = []
        for tree in self.trees:
            units.extend(leaves_in_decoding_order(tree))
        return units


class BlockMap:
    def __init__(self, picture):
        self.picture = picture
        self.columns = (picture.width + BLOCK_SIZE - 1) // BLOCK_SIZE
        self.rows = (picture.height + BLOCK_SIZE - 1) // BLOCK_SIZE
        self.units = [[None] * self.columns for _ in range(self.rows)]
        for index, unit in enumerate(picture.coding_units()):
            unit.decode_index = index
            for row in range(unit.y // BLOCK_SIZE, (unit.y + unit.height) // BLOCK_SIZE):
                for column in range(unit.x // BLOCK_SIZE, (unit.x + unit.width) // BLOCK_SIZE):
                    assert self.units[row][column] is None, "coding units overlap"
                    self.units[row][column] = unit
        for row in range(self.rows):
            for column in range(self.columns):
                assert self.units[row][column] is not None, "picture not covered"

    def at(self, x, y):
        return self.units[y // BLOCK_SIZE][x // BLOCK_SIZE]


def htdf_availability(picture, block_map, unit):
    width_blocks = block_map.columns * BLOCK_SIZE
    height_blocks = block_map.rows * BLOCK_SIZE
    tile = picture.tile_of(unit.x, unit.y)

    def decoded(x, y):
        neighbour = block_map.at(x, y)
        return neighbour.decode_index < unit.decode_index and picture.tile_of(x, y) == tile

    x, y, w, h = unit.x, unit.y, unit.width, unit.height
    available = dict.fromkeys(AVAIL_BITS, False)

    # Left side and the row the reference checks for low-left
    if x > 0 and decoded(x - 1, y):
        available["left"] = True
        if y + h + w - BLOCK_SIZE < height_blocks and decoded(x - 1, y + h + w - BLOCK_SIZE):
            available["low_left"] = True

    # Row above
    if y > 0:
        if picture.tile_of(x, y - 1) == tile:
            available["up"] = True
        if x > 0 and decoded(x - 1, y - 1):
            available["up_left"] = True
        if x + w < width_blocks and decoded(x + w, y - 1):
            available["up_right"] = True

    # Right side
    if x + w < width_blocks and decoded(x + w, y):
        available["right"] = True
        if y + h + w - BLOCK_SIZE < height_blocks and decoded(x + w, y + h + w - BLOCK_SIZE):
            available["low_right"] = True
    return available


def htdf_selected(picture, unit):
    if not picture.settings.htdf or unit.pred_mode == IBC:
        return False, unit.slice_qp
    if not (unit.cbf_luma or unit.pred_mode == INTRA):
        return False, unit.slice_qp
    skip, qp = htdf_skip(unit.width, unit.height, unit.pred_mode == INTRA, unit.slice_qp)
    return not skip, qp


def apply_htdf(picture, block_map, luma):
    for unit in picture.coding_units():
        selected, qp = htdf_selected(picture, unit)
        if not selected:
            continue
        available = htdf_availability(picture, block_map, unit)
        x, y, w, h = unit.x, unit.y, unit.width, unit.height

        def neighbour(px, py):
            owner = block_map.at(px, py)
            assert owner.decode_index < unit.decode_index, "HTDF reads an undecoded sample"
            return luma[py, px]

        # Build the extended block
        own = luma[y:y + h, x:x + w].copy()
        temp = np.zeros((h + 2, w + 2), dtype=np.int64)
        temp[1:h + 1, 1:w + 1] = own
        for row in range(h):
            temp[row + 1, 0] = neighbour(x - 1, y + row) if available["left"] else own[row, 0]
            temp[row + 1, w + 1] = neighbour(x + w, y + row) if available["right"] else own[row, w - 1]
        for column in range(w):
            temp[0, column + 1] = neighbour(x + column, y - 1) if available["up"] else own[0, column]
        temp[h + 1, 1:w + 1] = own[h - 1, :]
        temp[0, 0] = neighbour(x - 1, y - 1) if available["up_left"] else own[0, 0]
        temp[0, w + 1] = neighbour(x + w, y - 1) if available["up_right"] else own[0, w - 1]
        temp[h + 1, 0] = neighbour(x - 1, y + h) if available["low_left"] else own[h - 1, 0]
        temp[h + 1, w + 1] = neighbour(x + w, y + h) if available["low_right"] else own[h - 1, w - 1]

        luma[y:y + h, x:x + w] = htdf_filter(temp, htdf_table_index(qp))


def motion_differs(first, second):
    return first.motion != second.motion


def addb_strength(p_unit, q_unit, p_position, q_position):
    different_unit = (p_position[0] // UNIT_SIZE != q_position[0] // UNIT_SIZE
                      or p_position[1] // UNIT_SIZE != q_position[1] // UNIT_SIZE)
    intra = p_unit.pred_mode == INTRA or q_unit.pred_mode == INTRA
    if intra and different_unit:
        return BS_INTRA_STRONG
    if intra:
        return 3
    if p_unit.pred_mode == IBC or q_unit.pred_mode == IBC:
        return 3
    if p_unit.cbf_luma or q_unit.cbf_luma or p_unit.ats or q_unit.ats:
        return 2
    if motion_differs(p_unit, q_unit):
        return 1
    return 0


def main_strength_row(p_unit, q_unit):
    if p_unit.pred_mode == INTRA or q_unit.pred_mode == INTRA:
        return 0
    if p_unit.cbf_luma or q_unit.cbf_luma:
        return 1
    if p_unit.pred_mode == IBC or q_unit.pred_mode == IBC:
        return 2
    if motion_differs(p_unit, q_unit):
        return 2
    return 3


class Deblocker:
    def __init__(self, picture, block_map, luma, cb, cr):
        self.picture = picture
        self.settings = picture.settings
        self.block_map = block_map
        self.planes = {"luma": luma, "cb": cb, "cr": cr}
        self.coded = np.zeros((block_map.rows, block_map.columns), dtype=bool)
        self.edge_log = []

    def is_coded(self, x, y):
        return self.coded[y // BLOCK_SIZE, x // BLOCK_SIZE]

    def set_coded(self, x, y, w, h):
        self.coded[y // BLOCK_SIZE:(y + h) // BLOCK_SIZE, x // BLOCK_SIZE:(x + w) // BLOCK_SIZE] = True

    def crosses_tile(self, p_position, q_position):
        return self.picture.tile_of(*p_position) != self.picture.tile_of(*q_position)

    def segment(self, vertical, p_position, q_position, do_luma, do_chroma):
        p_unit = self.block_map.at(*p_position)
        q_unit = self.block_map.at(*q_position)
        if self.settings.addb:
            self.addb_segment(vertical, p_unit, q_unit, p_position, q_position, do_luma, do_chroma)
        else:
            self.main_segment(vertical, p_unit, q_unit, q_position, do_luma, do_chroma)

    def lines(self, vertical, q_position, count, depth):
        # Sample positions of each line, nearest the edge first
        x, y = q_position
        for line in range(count):
            if vertical:
                row = y + line
                p_index = [(row, x - 1 - k) for k in range(depth)]
                q_index = [(row, x + k) for k in range(depth)]
            else:
                column = x + line
                p_index = [(y - 1 - k, column) for k in range(depth)]
                q_index = [(y + k, column) for k in range(depth)]
            yield p_index, q_index

    def read(self, plane, indices):
        return [int(plane[index]) for index in indices]

    def write(self, plane, indices, values):
        for index, value in zip(indices, values):
            plane[index] = value

    def addb_segment(self, vertical, p_unit, q_unit, p_position, q_position, do_luma, do_chroma):
        bs = addb_strength(p_unit, q_unit, p_position, q_position)
        qp = (p_unit.cu_qp + q_unit.cu_qp + 1) >> 1
        settings = self.settings
        self.edge_log.append((vertical, q_position, bs, qp))
        if bs == 0:
            return
        if do_luma:
            alpha, beta, tc = addb_luma_parameters(qp, bs, settings.alpha_offset, settings.beta_offset)
            plane = self.planes["luma"]
            for p_index, q_index in self.lines(vertical, q_position, BLOCK_SIZE, 4):
                p_out, q_out = addb_luma_line(self.read(plane, p_index), self.read(plane, q_index),
                                              bs, alpha, beta, tc)
                self.write(plane, p_index, p_out)
                self.write(plane, q_index, q_out)
        if do_chroma:
            chroma_position = (q_position[0] // 2, q_position[1] // 2)
            for name, offset in (("cb", settings.cb_qp_offset), ("cr", settings.cr_qp_offset)):
                alpha, beta, tc = addb_chroma_parameters(qp, bs, settings.alpha_offset,
                                                         settings.beta_offset, offset)
                plane = self.planes[name]
                for p_index, q_index in self.lines(vertical, chroma_position, 2, 2):
                    p_out, q_out = addb_chroma_line(self.read(plane, p_index),
                                                    self.read(plane, q_index), bs, alpha, beta, tc)
                    self.write(plane, p_index, p_out)
                    self.write(plane, q_index, q_out)

    def main_segment(self, vertical, p_unit, q_unit, q_position, do_luma, do_chroma):
        row = main_strength_row(p_unit, q_unit)
        qp = q_unit.cu_qp
        settings = self.settings
        self.edge_log.append((vertical, q_position, row, qp))
        if do_luma:
            threshold = main_threshold(row, qp)
            plane = self.planes["luma"]
            for p_index, q_index in self.lines(vertical, q_position, BLOCK_SIZE, 2):
                indices = [p_index[1], p_index[0], q_index[0], q_index[1]]
                values = main_line(*self.read(plane, indices), threshold, True)
                self.write(plane, indices, values)
        if do_chroma:
            chroma_position = (q_position[0] // 2, q_position[1] // 2)
            for name, offset in (("cb", settings.cb_qp_offset), ("cr", settings.cr_qp_offset)):
                threshold = main_chroma_threshold(row, qp, offset)
                plane = self.planes[name]
                for p_index, q_index in self.lines(vertical, chroma_position, 2, 2):
                    indices = [p_index[1], p_index[0], q_index[0], q_index[1]]
                    values = main_line(*self.read(plane, indices), threshold, False)
                    self.write(plane, indices, values)

    def vertical_edge(self, edge_x, y, h, do_luma, do_chroma):
        for row in range(y, y + h, BLOCK_SIZE):
            p_position = (edge_x - 1, row)
            q_position = (edge_x, row)
            assert self.is_coded(*p_position) == self.is_coded(edge_x - 1, y)
            if self.crosses_tile(p_position, q_position):
                continue
            self.segment(True, p_position, q_position, do_luma, do_chroma)

    def horizontal_edge(self, x, edge_y, w, do_luma, do_chroma):
        for column in range(x, x + w, BLOCK_SIZE):
            p_position = (column, edge_y - 1)
            q_position = (column, edge_y)
            if self.crosses_tile(p_position, q_position):
                continue
            self.segment(False, p_position, q_position, do_luma, do_chroma)

    def on_grid(self, position):
        return position % 8 == 0 if self.settings.addb else True

    def run(self):
        visits = []
        for tree in self.picture.trees:
            visits.extend(deblocking_visits(tree))

        # Vertical edges of the whole picture
        for x, y, w, h, do_luma, do_chroma in visits:
            if x > 0 and self.is_coded(x - 1, y) and self.on_grid(x):
                self.vertical_edge(x, y, h, do_luma, do_chroma)
            right = x + w
            if right < self.picture.width and self.is_coded(right, y) and self.on_grid(right):
                self.vertical_edge(right, y, h, do_luma, do_chroma)
            self.set_coded(x, y, w, h)

        # Horizontal edges of the whole picture
        self.coded[:, :] = False
        for x, y, w, h, do_luma, do_chroma in visits:
            if y > 0 and self.on_grid(y):
                self.horizontal_edge(x, y, w, do_luma, do_chroma)
            self.set_coded(x, y, w, h)


def chroma_edge_segments(picture):
    # Segments (vertical, x, y) whose deblocking visit includes chroma, found by replaying the visit order
    coded = np.zeros((picture.height // BLOCK_SIZE, picture.width // BLOCK_SIZE), dtype=bool)
    segments = set()

    def mark(vertical, x, y, length):
        for offset in range(0, length, BLOCK_SIZE):
            segments.add((vertical, x, y + offset) if vertical else (vertical, x + offset, y))

    visits = []
    for tree in picture.trees:
        visits.extend(deblocking_visits(tree))

    # Replay vertical visits
    for x, y, w, h, do_luma, do_chroma in visits:
        if do_chroma and x > 0 and coded[y // BLOCK_SIZE, (x - 1) // BLOCK_SIZE]:
            mark(True, x, y, h)
        right = x + w
        if do_chroma and right < picture.width and coded[y // BLOCK_SIZE, right // BLOCK_SIZE]:
            mark(True, right, y, h)
        coded[y // BLOCK_SIZE:(y + h) // BLOCK_SIZE, x // BLOCK_SIZE:(x + w) // BLOCK_SIZE] = True

    # Replay horizontal visits
    for x, y, w, h, do_luma, do_chroma in visits:
        if do_chroma and y > 0:
            mark(False, x, y, w)
    return segments


def filter_picture(picture):
    block_map = BlockMap(picture)
    luma = picture.luma.astype(np.int64).copy()
    cb = picture.cb.astype(np.int64).copy()
    cr = picture.cr.astype(np.int64).copy()
    apply_htdf(picture, block_map, luma)
    after_htdf = luma.copy()
    if picture.settings.deblock:
        Deblocker(picture, block_map, luma, cb, cr).run()
    return {"luma": luma, "cb": cb, "cr": cr, "htdf_luma": after_htdf, "block_map": block_map}
