#!/usr/bin/env python3
# Bench case generator

import argparse
import dataclasses
import os
import random
import sys

import numpy as np

from block_stream import write_case
from coding_tree import (IBC, INTER, INTRA, MODE_ONLY_INTER, MODE_ONLY_INTRA, SPLIT_BINARY_HORIZONTAL,
                         SPLIT_BINARY_VERTICAL, SPLIT_TERNARY_HORIZONTAL, SPLIT_TERNARY_VERTICAL, UNIT_SIZE,
                         CodingUnit, leaves_in_decoding_order)
from filters import htdf_filter, htdf_table_index
from picture_model import FilterSettings, Picture, filter_picture, htdf_availability, htdf_selected
from tree_builder import TreePolicy, explicit_tree, leaf, random_tree, split, uniform_tree

BV = SPLIT_BINARY_VERTICAL
BH = SPLIT_BINARY_HORIZONTAL
TV = SPLIT_TERNARY_VERTICAL
TH = SPLIT_TERNARY_HORIZONTAL

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
DEFAULT_OUTPUT = os.path.join(REPOSITORY, "tests", "cases")


def quad(first, second, third, fourth):
    return split(BH, split(BV, first, second), split(BV, third, fourth))


# Sample content

def triangle(values, period):
    return np.abs(values % period - period // 2)


def synthesize(rng, picture, units, step=30, noise=6):
    # Smooth background, a level step per coding unit and noise, so both filters have work
    height, width = picture.height, picture.width
    columns = np.arange(width)[None, :]
    rows = np.arange(height)[:, None]
    luma = 380 + 2 * triangle(columns, 96) + 2 * triangle(rows, 80)
    cb = np.full((height // 2, width // 2), 500) + triangle(np.arange(width // 2)[None, :], 40)
    cr = np.full((height // 2, width // 2), 530) + triangle(np.arange(height // 2)[:, None], 36)
    luma = luma.astype(np.int64)
    cb = cb.astype(np.int64)
    cr = cr.astype(np.int64)
    for unit in units:
        x, y, w, h = unit.x, unit.y, unit.width, unit.height
        luma[y:y + h, x:x + w] += rng.randint(-step, step)
        cb[y // 2:(y + h) // 2, x // 2:(x + w) // 2] += rng.randint(-step // 2, step // 2)
        cr[y // 2:(y + h) // 2, x // 2:(x + w) // 2] += rng.randint(-step // 2, step // 2)
    for plane in (luma, cb, cr):
        flat = plane.reshape(-1)
        for index in range(flat.size):
            flat[index] += rng.randint(-noise, noise)
        np.clip(plane, 0, 1023, out=plane)
    picture.luma = luma
    picture.cb = cb
    picture.cr = cr


def peak_tile(rng, table_index, top):
    # Draw 2x2 tiles with one sample at the range limit until the HTDF of a tiled block leaves the
    # range. The filter keeps the block mean, so a copy moved away from the limit shows the result
    # before clipping.
    margin = 100
    while True:
        tile = np.array([[0, rng.randint(0, 700)], [rng.randint(0, 700), rng.randint(0, 700)]])
        block = np.tile(tile, (5, 5))
        if top:
            unclipped = htdf_filter(1023 - margin - block, table_index) + margin
            if (unclipped > 1023).any():
                return 1023 - tile
        else:
            unclipped = htdf_filter(block + margin, table_index) - margin
            if (unclipped < 0).any():
                return tile


def contrast_texture(rng, picture, units):
    # Per coding unit: a tiled pattern with peaks at 1023 or 0, or noise of a random amplitude
    luma = picture.luma
    for unit in units:
        style = rng.choice(("top", "bottom", "noise", "noise"))
        _, qp = htdf_selected(picture, unit)
        if style == "noise":
            amplitude = rng.choice((12, 40, 90, 160, 250))
            level = rng.randint(200, 820)
        else:
            tile = np.roll(peak_tile(rng, htdf_table_index(qp), style == "top"),
                           (rng.randint(0, 1), rng.randint(0, 1)), axis=(0, 1))
        for row in range(unit.y, unit.y + unit.height):
            for column in range(unit.x, unit.x + unit.width):
                if style == "noise":
                    luma[row, column] = level + rng.randint(-amplitude, amplitude)
                else:
                    luma[row, column] = tile[row % 2, column % 2]
    np.clip(luma, 0, 1023, out=luma)

def empty_picture(width, height, settings, tile_columns=(), tile_rows=()):
    return Picture(width=width, height=height, luma=None, cb=None, cr=None, trees=[],
                   settings=settings, tile_columns=list(tile_columns), tile_rows=list(tile_rows))


def unit_positions(picture):
    for unit_row in range(picture.units_high()):
        for unit_column in range(picture.units_wide()):
            yield unit_column, unit_row


# Random coding unit parameters

class UnitFactory:
    def __init__(self, qp_low=22, qp_high=45, slice_qp=32, intra_weight=0.4, ibc_weight=0.1,
                 cbf_probability=0.5, ats_probability=0.2, motion_classes=4, slice_qp_at=None):
        self.qp_low = qp_low
        self.qp_high = qp_high
        self.slice_qp = slice_qp
        self.intra_weight = intra_weight
        self.ibc_weight = ibc_weight
        self.cbf_probability = cbf_probability
        self.ats_probability = ats_probability
        self.motion_classes = motion_classes
        self.slice_qp_at = slice_qp_at

    def __call__(self, rng, x, y, width, height, constraint):
        ibc_fits = width <= 16 and height <= 16
        if constraint == MODE_ONLY_INTRA:
            mode = IBC if ibc_fits and rng.random() < self.ibc_weight else INTRA
        elif constraint == MODE_ONLY_INTER:
            mode = INTER
        else:
            pick = rng.random()
            if pick < self.intra_weight:
                mode = INTRA
            elif pick < self.intra_weight + self.ibc_weight and ibc_fits:
                mode = IBC
            else:
                mode = INTER
        ats_fits = mode == INTER and 8 <= width <= 32 and 8 <= height <= 32
        slice_qp = self.slice_qp_at(x, y) if self.slice_qp_at else self.slice_qp
        return CodingUnit(
            x=x, y=y, width=width, height=height, pred_mode=mode,
            cbf_luma=rng.random() < self.cbf_probability,
            ats=ats_fits and rng.random() < self.ats_probability,
            cu_qp=rng.randint(self.qp_low, self.qp_high),
            slice_qp=slice_qp,
            motion=rng.randrange(self.motion_classes) if mode == INTER else 0)


def random_picture(rng, width, height, settings, policy, factory, tile_columns=(), step=30, noise=6):
    picture = empty_picture(width, height, settings, tile_columns)
    for unit_column, unit_row in unit_positions(picture):
        picture.trees.append(random_tree(rng, unit_column, unit_row, width, height, policy, factory))
    synthesize(rng, picture, picture.coding_units(), step, noise)
    return picture


# Cases

def case_addb_random():
    rng = random.Random(101)
    settings = FilterSettings(addb=True, htdf=True, alpha_offset=1, beta_offset=2, cb_qp_offset=-2,
                              cr_qp_offset=3)
    return [random_picture(rng, 128, 128, settings, TreePolicy(), UnitFactory())]


def case_htdf_rules():
    rng = random.Random(202)
    settings = FilterSettings(addb=True, htdf=True)
    picture = empty_picture(192, 128, settings, tile_columns=[128])

    # Unit (0,0): one coding unit per branch of the selection rule. The branch for a side of 128
    # cannot occur, because units are 64x64.
    adjacent_intra = quad(leaf(pred_mode=INTRA, cbf_luma=True), leaf(pred_mode=INTRA, cbf_luma=True),
                          leaf(pred_mode=INTRA), leaf(pred_mode=INTRA, cbf_luma=True))
    small_units = split(BH,
                        split(BV, leaf(pred_mode=IBC, cbf_luma=True), leaf(pred_mode=INTER, motion=1)),
                        split(BV, split(BV, leaf(pred_mode=INTRA, cbf_luma=True),
                                        leaf(pred_mode=INTRA, cbf_luma=True)),
                              leaf(pred_mode=INTRA)))
    first_quarter = quad(adjacent_intra, leaf(pred_mode=INTRA, cbf_luma=False), small_units,
                         leaf(pred_mode=INTER, cbf_luma=True, motion=2))
    branches = quad(first_quarter,
                    leaf(pred_mode=INTRA, cbf_luma=True),
                    split(BV, leaf(pred_mode=INTER, cbf_luma=True, motion=1),
                          leaf(pred_mode=INTER, cbf_luma=False, motion=3)),
                    leaf(pred_mode=INTER, cbf_luma=True, motion=1))
    picture.trees.append(explicit_tree(branches, 0, 0, cu_qp=34, slice_qp=32))

    # Unit (1,0): a 64x64 intra unit with the lowered table index
    picture.trees.append(explicit_tree(leaf(pred_mode=INTRA, cbf_luma=True), 1, 0, cu_qp=30, slice_qp=32))

    # Unit (2,0): second tile, slice QP 17, so nothing is filtered by the HTDF
    picture.trees.append(uniform_tree(2, 0, 16, pred_mode=INTRA, cbf_luma=True, cu_qp=36, slice_qp=17))

    # Units (0,1) and (1,1): filtered units along the top edge and the top-right corner
    picture.trees.append(uniform_tree(0, 1, 8, pred_mode=INTRA, cbf_luma=True, cu_qp=33, slice_qp=32))
    top_row = split(BH, split(BV, split(TV, leaf(pred_mode=INTRA), leaf(pred_mode=INTRA, cbf_luma=True),
                                        leaf(pred_mode=INTRA)),
                              leaf(pred_mode=INTER, cbf_luma=True, motion=2)),
                    split(BV, leaf(pred_mode=INTRA), leaf(pred_mode=INTRA, cbf_luma=True)))
    picture.trees.append(explicit_tree(top_row, 1, 1, cu_qp=38, slice_qp=32))

    # Unit (2,1): second tile again
    picture.trees.append(uniform_tree(2, 1, 32, pred_mode=INTRA, cbf_luma=True, cu_qp=36, slice_qp=17))

    synthesize(rng, picture, picture.coding_units(), step=24, noise=10)
    return [picture]


def case_addb_narrow_cu():
    rng = random.Random(303)
    settings = FilterSettings(addb=True, htdf=True)
    picture = empty_picture(128, 64, settings)

    # Unit 0: 4-wide units in every form the tree allows, many of them on odd 4-columns
    inter_4x8 = split(BV, leaf(pred_mode=INTER, cbf_luma=True, motion=1),
                      leaf(pred_mode=INTER, cbf_luma=True, motion=2))
    intra_4x8 = split(BV, leaf(pred_mode=INTRA, cbf_luma=True), leaf(pred_mode=INTRA))
    inter_8x4 = split(BH, leaf(pred_mode=INTER, cbf_luma=True, motion=3),
                      leaf(pred_mode=INTER, motion=0))
    mixed_4x16 = split(BV, leaf(pred_mode=INTER, cbf_luma=True, motion=1), leaf(pred_mode=INTRA))
    column_a = split(BH, inter_4x8, intra_4x8)
    column_b = split(BH, inter_8x4, inter_4x8)
    block_a = split(BV, column_a, mixed_4x16)
    block_b = split(BV, mixed_4x16, column_b)
    block_c = split(TV, leaf(pred_mode=INTER, cbf_luma=True, motion=2), leaf(pred_mode=INTRA),
                    leaf(pred_mode=INTER, cbf_luma=True, motion=1))
    quarter = quad(block_a, block_b, block_c, block_a)

    # Intra 8x4 pairs of a 16x4 parent and 4x8 pairs of a 4x16 parent: the luma edge between
    # them lies on the 8x8 grid, but their chroma is one block of the parent.
    intra_8x4 = split(BV, leaf(pred_mode=INTRA, cbf_luma=True), leaf(pred_mode=INTRA))
    intra_4x8 = split(BH, leaf(pred_mode=INTRA, cbf_luma=True), leaf(pred_mode=INTRA))
    inter_tall = split(BH, leaf(pred_mode=INTER, cbf_luma=True, motion=1),
                       leaf(pred_mode=INTER, cbf_luma=True, motion=2))
    block_d = split(BH, split(BH, intra_8x4, intra_8x4), split(BH, intra_8x4, intra_8x4))
    block_e = split(BV, split(BV, intra_4x8, inter_tall), split(BV, inter_tall, intra_4x8))
    dual_quarter = quad(block_d, block_e, block_c, block_a)
    picture.trees.append(explicit_tree(quad(quarter, dual_quarter, dual_quarter, quarter), 0, 0,
                                       cu_qp=36, slice_qp=34))

    # Unit 1: random trees that favour the smallest sizes
    policy = TreePolicy(split_probability=0.92, ternary_probability=0.35, suco_probability=0.3)
    factory = UnitFactory(qp_low=30, qp_high=42, slice_qp=34, intra_weight=0.35, cbf_probability=0.7)
    picture.trees.append(random_tree(rng, 1, 0, 128, 64, policy, factory))
    synthesize(rng, picture, picture.coding_units())
    return [picture]


CASE_A_CHROMA = [100, 100, 120, 110, 100, 100]
CASE_A_EXPECTED = [100, 109, 111, 108, 102, 100]


def case_a_band():
    # Right-first splits visit the 4x16 intra units at x=20, 16 ahead of x=8, 12
    left_half = split(BV, leaf(), split(BV, leaf(), leaf()))
    right_half = split(BV, split(BV, leaf(), leaf(), suco=True), leaf(), suco=True)
    case_b = split(BV, leaf(), split(BV, leaf(), split(BV, leaf(), leaf())))
    return split(BV, split(BV, left_half, right_half, suco=True), case_b)


def case_a_unit_tree():
    band = case_a_band()
    lower = split(BV, split(BH, leaf(pred_mode=INTER, cbf_luma=True, motion=1),
                            leaf(pred_mode=INTER, motion=2)),
                  split(BV, leaf(pred_mode=INTRA), leaf(pred_mode=INTER, cbf_luma=True, motion=3)))
    return split(BH, split(BH, band, band), lower)


def case_a_chroma(plane, rows):
    # Columns 6..11 carry the review's pattern in every listed row
    plane[:rows, 6:12] = CASE_A_CHROMA


def case_nonaddb_order():
    rng = random.Random(404)
    settings = FilterSettings(addb=False, htdf=True, cb_qp_offset=0, cr_qp_offset=0)
    picture = empty_picture(128, 64, settings)
    picture.trees.append(explicit_tree(case_a_unit_tree(), 0, 0, pred_mode=INTRA, cbf_luma=True,
                                       cu_qp=40, slice_qp=32))
    policy = TreePolicy(split_probability=0.85, suco_probability=0.6)
    factory = UnitFactory(qp_low=30, qp_high=44, slice_qp=32, ats_probability=0.0)
    picture.trees.append(random_tree(rng, 1, 0, 128, 64, policy, factory))
    synthesize(rng, picture, picture.coding_units(), step=20, noise=4)

    # Case A: flat chroma with the review's columns; case B: a luma step at x=60
    for plane in (picture.cb, picture.cr):
        plane[:16, :32] = 100
        case_a_chroma(plane, 16)
    picture.luma[:32, 48:60] = 400
    picture.luma[:32, 60:64] = 440
    return [picture]


def case_nonaddb_rows():
    rng = random.Random(414)
    settings = FilterSettings(addb=False, htdf=True, cb_qp_offset=-7, cr_qp_offset=9)
    picture = empty_picture(192, 192, settings)

    # Unit (1,0) ends in two bands of right-first 4-wide intra CUs, so block row 15 carries a chroma
    # edge order that differs from position order into the line buffer and into the left margin of unit (2,0)
    upper = split(BV, split(BH, leaf(pred_mode=INTER, cbf_luma=True, motion=1),
                            leaf(pred_mode=INTER, motion=2)),
                  split(BV, leaf(pred_mode=INTRA), leaf(pred_mode=INTER, cbf_luma=True, motion=3)))
    banded = split(BH, upper, split(BH, case_a_band(), case_a_band()))

    # Give the inner unit (1,1) mostly 4x4 and 8x4 CUs, with most splits coded right to left
    inner_policy = TreePolicy(split_probability=0.95, ternary_probability=0.3, suco_probability=0.85)
    inner_factory = UnitFactory(qp_low=34, qp_high=51, slice_qp=36, intra_weight=0.5, ibc_weight=0.15)

    # Give unit (2,1) the highest QPs and unit (0,2) the lowest, where the chroma index clips at 0
    policy = TreePolicy(split_probability=0.8, suco_probability=0.5)
    factories = {(2, 1): UnitFactory(qp_low=44, qp_high=51, slice_qp=32, intra_weight=0.7),
                 (0, 2): UnitFactory(qp_low=0, qp_high=28, slice_qp=32, intra_weight=0.6)}
    factory = UnitFactory(qp_low=30, qp_high=51, slice_qp=32, intra_weight=0.45)
    for unit_column, unit_row in unit_positions(picture):
        if (unit_column, unit_row) == (1, 0):
            tree = explicit_tree(banded, 1, 0, pred_mode=INTRA, cbf_luma=True, cu_qp=40, slice_qp=32)
        elif (unit_column, unit_row) == (1, 1):
            tree = random_tree(rng, 1, 1, 192, 192, inner_policy, inner_factory)
        else:
            unit_factory = factories.get((unit_column, unit_row), factory)
            tree = random_tree(rng, unit_column, unit_row, 192, 192, policy, unit_factory)
        picture.trees.append(tree)
    synthesize(rng, picture, picture.coding_units(), step=24, noise=4)

    # Push unit (2,1) against both ends of the sample range, so filtered samples clip
    for plane, top, left, size in ((picture.luma, 64, 128, 64), (picture.cb, 32, 64, 32),
                                   (picture.cr, 32, 64, 32)):
        for row in range(top, top + size):
            for column in range(left, left + size):
                offset = rng.randint(0, 40)
                plane[row, column] = 1023 - offset if row < top + size // 2 else offset

    # Place case A's chroma columns in both bands of unit (1,0)
    for plane in (picture.cb, picture.cr):
        plane[24:32, 32:48] = 100
        plane[24:32, 38:44] = CASE_A_CHROMA

    # Step the luma at every inner unit corner. The blocks above-left of a corner are drained by the unit
    # below-right, and only its row pass filters both their vertical edge in rows 62 and 63 and their
    # horizontal edge.
    for corner_x in (64, 128):
        for corner_y in (64, 128):
            picture.luma[corner_y - 8:corner_y, corner_x - 8:corner_x] = 420
            picture.luma[corner_y - 8:corner_y, corner_x:corner_x + 8] = 452
            picture.luma[corner_y:corner_y + 8, corner_x - 8:corner_x] = 392
    return [picture]


def case_nonaddb_clipped():
    # Two pictures back to back, each with a narrow last unit column and a short last unit row
    rng = random.Random(424)
    policy = TreePolicy(split_probability=0.85, suco_probability=0.6)
    factory = UnitFactory(qp_low=20, qp_high=51, slice_qp=34, intra_weight=0.5)
    first = random_picture(rng, 136, 104, FilterSettings(addb=False, htdf=False, cb_qp_offset=3,
                                                         cr_qp_offset=-12), policy, factory)
    second = random_picture(rng, 200, 72, FilterSettings(addb=False, htdf=True, cb_qp_offset=12,
                                                         cr_qp_offset=-5), policy, factory)
    return [first, second]


def case_partial():
    rng = random.Random(505)
    settings = FilterSettings(addb=True, htdf=True, alpha_offset=2, beta_offset=1)
    factory = UnitFactory(qp_low=26, qp_high=44)
    return [random_picture(rng, 136, 96, settings, TreePolicy(split_probability=0.75), factory,
                           tile_columns=[64])]


def case_suco():
    rng = random.Random(606)
    settings = FilterSettings(addb=True, htdf=True)
    policy = TreePolicy(split_probability=0.8, ternary_probability=0.4, suco_probability=0.85)
    factory = UnitFactory(qp_low=28, qp_high=42, intra_weight=0.5)
    return [random_picture(rng, 128, 128, settings, policy, factory)]


def suco_strip_tree():
    # Four 64x16 strips of 4x16 CUs. The 64x16 and 32x16 nodes are coded right first, and the 16x16
    # and 8x16 nodes cannot signal the flag and take it from their parent, so each strip runs right to left.
    eight = split(BV, leaf(), leaf())
    sixteen = split(BV, eight, eight)
    thirty_two = split(BV, sixteen, sixteen, suco=True)
    strip = split(BV, thirty_two, thirty_two, suco=True)
    return split(BH, split(BH, strip, strip), split(BH, strip, strip))


def case_suco_strips():
    # One 256x192 picture of right-first strips, sent with MODE.addb set and again with it clear
    rng = random.Random(616)
    picture = empty_picture(256, 192, FilterSettings(addb=True, htdf=True))
    for unit_column, unit_row in unit_positions(picture):
        picture.trees.append(explicit_tree(suco_strip_tree(), unit_column, unit_row, suco_rule=True,
                                           pred_mode=INTRA, cbf_luma=True, cu_qp=37, slice_qp=37))
    for unit in picture.coding_units():
        unit.cu_qp = rng.randint(34, 40)
    synthesize(rng, picture, picture.coding_units(), step=20, noise=5)
    return [picture, dataclasses.replace(picture, settings=FilterSettings(addb=False, htdf=True))]


def case_pictures():
    rng = random.Random(707)
    first = random_picture(rng, 128, 64, FilterSettings(addb=True, htdf=True), TreePolicy(),
                           UnitFactory())
    second = random_picture(rng, 64, 128,
                            FilterSettings(addb=True, htdf=False, alpha_offset=3, beta_offset=3,
                                           cb_qp_offset=2, cr_qp_offset=-3),
                            TreePolicy(split_probability=0.6), UnitFactory(qp_low=30, qp_high=48))
    third = random_picture(rng, 72, 40, FilterSettings(addb=True, htdf=True, cb_qp_offset=1),
                           TreePolicy(split_probability=0.8), UnitFactory(slice_qp=36))
    return [first, second, third]


def case_narrow():
    rng = random.Random(808)
    settings = FilterSettings(addb=True, htdf=True)
    return [random_picture(rng, 64, 192, settings, TreePolicy(), UnitFactory())]


def case_bigcu():
    rng = random.Random(909)
    settings = FilterSettings(addb=True, htdf=True)
    picture = empty_picture(256, 64, settings)
    for unit_column, unit_row in unit_positions(picture):
        qp = 30 + 3 * unit_column
        picture.trees.append(explicit_tree(leaf(pred_mode=INTRA, cbf_luma=True), unit_column, unit_row,
                                           cu_qp=qp, slice_qp=34))
    synthesize(rng, picture, picture.coding_units(), step=24, noise=12)
    return [picture]


def left_edge_tree(suco, stacked):
    # Small coding units down the left edge of the unit, either of mixed sizes, most of them with a
    # below-left corner, or 16x4 units that start on every block row. A stacked unit codes its right
    # half first, so that its own column 63 is filtered before the units on its left edge.
    if stacked:
        pair = split(BH, leaf(pred_mode=INTRA), leaf(pred_mode=INTER, cbf_luma=True, motion=1))
        quarter = split(BH, split(BH, pair, pair), split(BH, pair, pair))
        strip = split(BH, quarter, quarter)
    else:
        eights = quad(leaf(pred_mode=INTRA), leaf(pred_mode=INTER, cbf_luma=True, motion=1),
                      leaf(pred_mode=INTRA, cbf_luma=True), leaf(pred_mode=INTER, cbf_luma=True, motion=2))
        tall = split(BV, leaf(pred_mode=INTRA, cbf_luma=True), leaf(pred_mode=INTER, cbf_luma=True, motion=3))
        wide = split(BH, leaf(pred_mode=INTER, cbf_luma=True, motion=1), leaf(pred_mode=INTRA))
        strip = split(BH, split(BH, eights, tall), split(BH, wide, eights))
    middle = split(BH, leaf(pred_mode=INTRA, cbf_luma=True),
                   split(BH, leaf(pred_mode=INTER, cbf_luma=True, motion=2), leaf(pred_mode=INTRA)))
    right_half = split(BH, leaf(pred_mode=INTRA),
                       split(BV, leaf(pred_mode=INTER, cbf_luma=True, motion=1), leaf(pred_mode=INTRA)))
    return split(BV, split(BV, strip, middle, suco=suco), right_half, suco=stacked)


def case_htdf_extremes():
    rng = random.Random(1111)
    settings = FilterSettings(addb=True, htdf=True)
    picture = empty_picture(192, 128, settings)

    # One slice QP per unit, so every table index is used. The first column takes random trees,
    # the others the left-edge tree.
    slice_qps = {(0, 0): 50, (1, 0): 28, (2, 0): 36, (0, 1): 44, (1, 1): 51, (2, 1): 21}
    policy = TreePolicy(split_probability=0.8)
    for unit_column, unit_row in unit_positions(picture):
        slice_qp = slice_qps[unit_column, unit_row]
        if unit_column == 0:
            factory = UnitFactory(qp_low=slice_qp - 6, qp_high=min(51, slice_qp + 3), slice_qp=slice_qp,
                                  intra_weight=0.6, ibc_weight=0.05, cbf_probability=0.7)
            tree = random_tree(rng, unit_column, unit_row, 192, 128, policy, factory)
        else:
            tree = explicit_tree(left_edge_tree(unit_column == 2, unit_row == 1), unit_column, unit_row,
                                 cu_qp=slice_qp - 2, slice_qp=slice_qp)
        picture.trees.append(tree)
    synthesize(rng, picture, picture.coding_units(), step=24, noise=8)

    # Extreme content in the first unit row
    first_row = [unit for unit in picture.coding_units() if unit.y < 64]
    contrast_texture(rng, picture, first_row)

    # Fill the second unit row with low-contrast samples from 456 to 504, which all have bit 6 set,
    # and give it CU QP 12, where alpha is 0. Deblocking then leaves it alone, and an HTDF ring
    # sample that loses a high bit shows at the output.
    for row in range(64, 128):
        for column in range(192):
            picture.luma[row, column] = 480 + rng.randint(-24, 24)
    for unit in picture.coding_units():
        if unit.y >= 64:
            unit.cu_qp = 12
    return [picture]

def selected_leaf(rng):
    # Mostly intra CUs, some inter CUs with a coded residual, all of them filtered
    if rng.random() < 0.25:
        return leaf(pred_mode=INTER, cbf_luma=True, motion=rng.randrange(4))
    return leaf(pred_mode=INTRA, cbf_luma=rng.random() < 0.7)


def passed_leaf(rng):
    # Inter CU without a residual, which the HTDF passes through
    return leaf(pred_mode=INTER, cbf_luma=False, motion=rng.randrange(4))


def small_region(rng, kind, passed_share=0.0):
    # One 16x16 region of small CUs in one arrangement
    def pick():
        return passed_leaf(rng) if rng.random() < passed_share else selected_leaf(rng)

    if kind == "side_by_side":
        return quad(pick(), pick(), pick(), pick())
    if kind == "stacked":
        return split(BV, split(BH, pick(), pick()), split(BH, pick(), pick()))
    if kind == "tall":
        return split(BV, split(BV, pick(), pick()), split(BV, pick(), pick()))
    if kind == "wide":
        return split(BH, split(BH, pick(), pick()), split(BH, pick(), pick()))
    if kind == "ternary_vertical":
        return split(TV, pick(), pick(), pick())
    if kind == "over_four_by_four":
        smallest = leaf(pred_mode=INTRA)
        fours = quad(smallest, smallest, smallest, smallest)
        return split(BV, split(BH, selected_leaf(rng), fours), split(BH, selected_leaf(rng), fours))
    return split(TH, pick(), pick(), pick())


def small_band(rng, kinds, right_first, passed_share=0.0):
    # A 64x16 band of four regions. The 64x16 and 32x16 nodes signal the split-unit flag and the
    # smaller vertical splits inherit it, so the whole band is coded right to left when it is set.
    regions = [small_region(rng, kind, passed_share) for kind in kinds]
    return split(BV, split(BV, regions[0], regions[1], suco=right_first),
                 split(BV, regions[2], regions[3], suco=right_first), suco=right_first)


def lagging_unit(bands):
    # A 64x16 intra CU on top, whose last block row the HTDF starts only when the CU is complete,
    # so the engine runs behind the fill for the bands below
    first = leaf(pred_mode=INTRA, cbf_luma=True)
    return split(BH, split(BH, first, bands[0]), split(BH, bands[1], bands[2]))


def case_htdf_ring():
    rng = random.Random(1212)
    settings = FilterSettings(addb=True, htdf=True)
    picture = empty_picture(192, 128, settings, tile_columns=[128])

    # Arrangements of each unit's three bands, with the band's coding order
    layouts = {
        (0, 0): [("side_by_side", False), ("stacked", False), ("side_by_side", True)],
        (1, 0): [("stacked", True), ("tall", False), ("tall", True)],
        (2, 0): [("wide", False), ("ternary_vertical", True), ("stacked", False)],
        (0, 1): [("tall", True), ("wide", True), ("ternary_horizontal", False)],
        (1, 1): [("side_by_side", True), ("ternary_vertical", False), ("stacked", True)],
        (2, 1): [("ternary_horizontal", True), ("side_by_side", False), ("tall", False)],
    }
    for unit_column, unit_row in unit_positions(picture):
        bands = []
        for number, (kind, right_first) in enumerate(layouts[unit_column, unit_row]):
            kinds = [kind] * 4 if number < 2 else [kind, "side_by_side", "stacked", kind]
            passed_share = 0.3 if (unit_column + number) % 3 == 2 else 0.0
            bands.append(small_band(rng, kinds, right_first, passed_share))
        picture.trees.append(explicit_tree(lagging_unit(bands), unit_column, unit_row, suco_rule=True,
                                           cu_qp=34, slice_qp=34))
    for unit in picture.coding_units():
        unit.cu_qp = rng.randint(30, 38)

    # Use strong noise, so that a ring sample taken from the wrong block moves the filtered output
    synthesize(rng, picture, picture.coding_units(), step=60, noise=48)
    return [picture]


def four_by_four_band():
    # A 64x16 band of 4x4 intra CUs, which the HTDF never selects
    smallest = leaf(pred_mode=INTRA)
    eight = quad(smallest, smallest, smallest, smallest)
    region = quad(eight, eight, eight, eight)
    return split(BV, split(BV, region, region), split(BV, region, region))


def case_htdf_queue():
    rng = random.Random(1313)
    settings = FilterSettings(addb=True, htdf=True)
    picture = empty_picture(128, 128, settings)

    # Each unit puts the engine behind the fill, first with a 64x16 CU, then with two bands in which
    # each small filtered CU is followed by four 4x4 CUs that the engine passes through, and ends with
    # a band of 4x4 CUs. The fill then announces a CU for every block while the engine is still a band
    # behind, so the CU queue fills and the info link must wait for the engine.
    for unit_column, unit_row in unit_positions(picture):
        mixed = ["over_four_by_four"] * 4
        bands = [small_band(rng, mixed, False), small_band(rng, mixed, unit_row == 1), four_by_four_band()]
        picture.trees.append(explicit_tree(lagging_unit(bands), unit_column, unit_row, suco_rule=True,
                                           cu_qp=36, slice_qp=36))
    synthesize(rng, picture, picture.coding_units(), step=40, noise=20)
    return [picture]


def first_column_unit(corner_size):
    # Top half coded right to left. Its top-right CU (8x8, or 16x8 with corner_size 16) reads ring sample
    # (64, 64m-1), which the unit just before filters (design review R4-1). The 4x16 CU at (28, 16) is the first
    # CU with its top in block row 4 and reads its above-right sample (32, 15) from inside the 16x32 CU on its
    # right, while the corner entry of block row 4 still holds the unit before's CU at (32, 16). The 16x16 CU
    # above it is passed through, so that no fallback read leaves block (8, 3) in a register.
    corner = leaf(pred_mode=INTRA, cbf_luma=True)
    if corner_size == 8:
        corner = split(BV, leaf(pred_mode=INTRA), leaf(pred_mode=INTRA, cbf_luma=True))
    top_right = split(BV, leaf(pred_mode=INTRA, cbf_luma=True),
                      split(TH, corner, leaf(pred_mode=INTER, cbf_luma=True, motion=2), leaf(pred_mode=INTRA)))
    narrow_pair = split(BV, leaf(pred_mode=INTRA, cbf_luma=True), leaf(pred_mode=INTRA))
    top_left = split(BV, leaf(pred_mode=INTER, cbf_luma=True, motion=1),
                     split(BH, leaf(pred_mode=INTER, motion=3),
                           split(BV, leaf(pred_mode=INTRA, cbf_luma=True), narrow_pair)))
    bottom = split(BV, quad(leaf(pred_mode=INTRA), leaf(pred_mode=INTER, cbf_luma=True, motion=3),
                            leaf(pred_mode=INTRA, cbf_luma=True), leaf(pred_mode=INTRA)),
                   leaf(pred_mode=INTRA, cbf_luma=True))
    return split(BH, split(BV, top_left, top_right, suco=True), bottom)


def second_column_unit():
    # The 32x16 CU at (32, 16) is the last CU with its top in block row 4, and the 8x8 CU at (0, 56) holds the
    # sample that the next unit row's first unit reads above its top-right corner
    top = split(BV, quad(leaf(pred_mode=INTRA, cbf_luma=True), leaf(pred_mode=INTER, cbf_luma=True, motion=1),
                         leaf(pred_mode=INTRA), leaf(pred_mode=INTRA, cbf_luma=True)),
                split(BH, leaf(pred_mode=INTER, cbf_luma=True, motion=2), leaf(pred_mode=INTRA)))
    bottom_left = quad(leaf(pred_mode=INTRA, cbf_luma=True), leaf(pred_mode=INTER, cbf_luma=True, motion=2),
                       quad(leaf(pred_mode=INTRA), leaf(pred_mode=INTRA, cbf_luma=True),
                            leaf(pred_mode=INTRA, cbf_luma=True), leaf(pred_mode=INTRA)),
                       leaf(pred_mode=INTRA))
    return split(BH, top, split(BV, bottom_left, leaf(pred_mode=INTRA)))


def extended_block(picture, result, unit):
    # Rebuild the CU's extended block as the model does, and check it against the model's output
    block_map = result["block_map"]
    available = htdf_availability(picture, block_map, unit)
    selected, qp = htdf_selected(picture, unit)
    assert selected, f"CU at ({unit.x}, {unit.y}) is not filtered"
    x, y, w, h = unit.x, unit.y, unit.width, unit.height
    after = result["htdf_luma"]
    own = picture.luma[y:y + h, x:x + w].astype(np.int64)
    temp = np.zeros((h + 2, w + 2), dtype=np.int64)
    temp[1:h + 1, 1:w + 1] = own
    temp[1:h + 1, 0] = after[y:y + h, x - 1] if available["left"] else own[:, 0]
    temp[1:h + 1, w + 1] = after[y:y + h, x + w] if available["right"] else own[:, w - 1]
    temp[0, 1:w + 1] = after[y - 1, x:x + w] if available["up"] else own[0, :]
    temp[h + 1, 1:w + 1] = own[h - 1, :]
    temp[0, 0] = after[y - 1, x - 1] if available["up_left"] else own[0, 0]
    temp[0, w + 1] = after[y - 1, x + w] if available["up_right"] else own[0, w - 1]
    temp[h + 1, 0] = after[y + h, x - 1] if available["low_left"] else own[h - 1, 0]
    temp[h + 1, w + 1] = after[y + h, x + w] if available["low_right"] else own[h - 1, w - 1]
    correct = htdf_filter(temp, htdf_table_index(qp))
    assert (correct == after[y:y + h, x:x + w]).all(), f"ring of the CU at ({x}, {y}) rebuilt wrongly"
    return temp, htdf_table_index(qp), correct


def check_above_right(picture, result, unit, wrong_samples):
    # Fail unless the filtered CU changes when its above-right ring sample takes any of the wrong values
    available = htdf_availability(picture, result["block_map"], unit)
    assert available["up_right"], f"CU at ({unit.x}, {unit.y}) has no above-right sample"
    temp, table_index, correct = extended_block(picture, result, unit)
    for wrong in wrong_samples:
        temp[0, unit.width + 1] = wrong
        assert (htdf_filter(temp, table_index) != correct).any(), \
            f"the CU at ({unit.x}, {unit.y}) does not show a wrong above-right sample {wrong}"


def case_htdf_top_right():
    # Two units wide and three high, sent with MODE.addb set and again with it clear. Top-ring column 64 of
    # unit (0,m) is written by unit (1,m-1), the unit just before it (design review R4-1).
    rng = random.Random(1414)
    picture = empty_picture(128, 192, FilterSettings(addb=True, htdf=True))
    for unit_column, unit_row in unit_positions(picture):
        tree = first_column_unit(16 if unit_row == 2 else 8) if unit_column == 0 else second_column_unit()
        picture.trees.append(explicit_tree(tree, unit_column, unit_row, suco_rule=True, cu_qp=40, slice_qp=44))
    for unit in picture.coding_units():
        unit.cu_qp = rng.randint(36, 44)
    synthesize(rng, picture, picture.coding_units(), step=24, noise=8)

    # Raise and lower the second unit column by unit row, so that the samples that the first-column units read
    # from it differ by about 90 from those of the unit row before
    for unit_row in range(picture.units_high()):
        rows = slice(64 * unit_row, 64 * unit_row + 64)
        picture.luma[rows, 64:128] += 45 if unit_row % 2 == 0 else -45
    np.clip(picture.luma, 0, 1023, out=picture.luma)

    # Check that the first-column units depend on both above-right samples. The wrong values are the CU's own
    # edge sample and, from the third unit row, the line-buffer word of the unit row before, and the corner
    # entry left by the unit before.
    result = filter_picture(picture)
    after = result["htdf_luma"]
    for unit in picture.coding_units():
        origin_y = unit.y // 64 * 64
        if unit.x + unit.width == 64 and unit.y == origin_y and unit.y > 0:
            wrong = [picture.luma[unit.y, 63]]
            if unit.y >= 128:
                wrong.append(after[unit.y - 65, 64])
            check_above_right(picture, result, unit, wrong)
        if (unit.x, unit.y - origin_y, unit.width) == (28, 16, 4) and unit.y >= 64:
            check_above_right(picture, result, unit, [after[unit.y - 64 - 1, 96]])
    return [picture, dataclasses.replace(picture, settings=FilterSettings(addb=False, htdf=True))]


def sixteen_node(shape):
    # One 16x16 node, a CU or four 16x4 CUs
    if shape == "16x4":
        return split(BH, split(BH, leaf(), leaf()), split(BH, leaf(), leaf()))
    return leaf()


def pair_unit(shape):
    # Ternary CTU split into 16, 32 and 16 wide parts. The middle part holds 32x16 nodes coded right first,
    # each of two 16x16 nodes.
    def node():
        return sixteen_node(shape)

    left = split(BH, split(BH, node(), node()), split(BH, node(), node()))
    pair = split(BV, node(), node(), suco=True)
    middle = split(BH, split(BH, pair, pair), split(BH, pair, pair))
    tall = leaf() if shape == "16x16" else split(BH, node(), node())
    right = split(TH, node(), tall, node())
    return split(TV, left, middle, right)


def mirror_unit(shape):
    # The pair layout mirrored: 64x32 halves split 16, 32 and 16 wide and coded right first, with the middle part
    # of two 32x16 nodes split into 16x16 nodes coded left first
    def node():
        return sixteen_node(shape)

    def side():
        return split(BH, node(), node())

    middle = split(BH, split(BV, node(), node()), split(BV, node(), node()))
    half = split(TV, side(), middle, side(), suco=True)
    return split(BH, half, half)


def right_to_left_band(kind):
    # A 64x16 band coded right to left. In "sixteen" the first blocks of the 16x16 CUs hold their left columns until
    # the last block of the row leaves, and the top right blocks read the start corner of the CU on their right.
    # "wide" has two 32x16 CUs. "eights" codes its left 32x16 node first and each 32x16 node right first with 8x16
    # CUs, and "fours" does the same with 16x4 CUs.
    def band(node, outer, inner):
        return split(BV, split(BV, node(), node(), suco=inner), split(BV, node(), node(), suco=inner), suco=outer)

    if kind == "sixteen":
        return band(leaf, True, True)
    if kind == "wide":
        return split(BV, leaf(), leaf(), suco=True)
    if kind == "eights":
        return band(lambda: split(BV, leaf(), leaf()), False, True)
    return band(lambda: sixteen_node("16x4"), False, True)


def corner_unit(top, bottom, tall_left):
    # A ternary horizontal CTU split with right-to-left bands above and below a 64x32 middle band coded left to
    # right. The middle band is made of 16x32 nodes, each an 8x32 CU beside two 8x16 CUs. The lower 8x16 CU starts
    # block row 8 beside the 8x32 CU, whose top is block row 4, so the latest corner entry of block row 8 is
    # that of the node before, at another block column. With the 8x32 CU on the left the lower 8x16 CUs start
    # at block columns 2, 6, 10 and 14, otherwise at 0, 4, 8 and 12.
    column = split(BH, leaf(), leaf())
    node = split(BV, leaf(), column) if tall_left else split(BV, column, leaf())
    half = split(BV, node, node)
    middle = split(BV, half, half, suco=False)
    return split(TH, right_to_left_band(top), middle, right_to_left_band(bottom))


def held_column_unit():
    # 64x32 halves split 16, 32 and 16 wide and coded right first, with every 16x32 node split 8, 16 and 8 high
    # and its 16x16 middle again. That leaves 8x8 CU pairs coded right to left in block rows 3 and 4, and 11 and
    # 12, whose left CU reads the left column of the right CU's lower row while that row's first block is held.
    def column():
        return split(TH, leaf(), split(TH, leaf(), split(BV, leaf(), leaf()), leaf()), leaf())

    half = split(TV, column(), split(BV, column(), column()), column(), suco=True)
    return split(BH, half, half)


def open_side_columns(picture):
    # Largest count of open side columns in any block row of each unit, from the decoding order. A CU opens
    # its right column when the block on its right is not yet decoded, and its left column likewise, except at
    # the unit's edges. A column stays open until the CU that it faces is decoded.
    counts = {}
    for tree in picture.trees:
        units = leaves_in_decoding_order(tree)
        origin_x = tree.x
        decoded = set()
        open_columns = set()
        largest = 0
        for unit in units:
            first = (unit.x - origin_x) // 4
            last = first + unit.width // 4 - 1
            rows = range(unit.y // 4, (unit.y + unit.height) // 4)
            for row in rows:
                largest = max(largest, sum(1 for side, column_row, _ in open_columns if column_row == row))
            open_columns = {(side, row, column) for side, row, column in open_columns
                            if not (row in rows and ((side == "right" and column == first - 1)
                                                     or (side == "left" and column == last + 1)))}
            for row in rows:
                decoded.update((row, column) for column in range(first, last + 1))
            for row in rows:
                if last < 15 and (row, last + 1) not in decoded:
                    open_columns.add(("right", row, last))
                if first > 0 and (row, first - 1) not in decoded:
                    open_columns.add(("left", row, first))
        counts[tree.x // UNIT_SIZE, tree.y // UNIT_SIZE] = largest
    return counts


def stale_corners(tree, block_row):
    # CUs starting block row block_row with their left side decoded while the latest CU with the same top ends at
    # another block column, so that the corner entry of the row belongs to that CU. Each comes with the column of
    # the sample that the entry holds, the one above that CU's last column.
    decoded = set()
    latest_end = None
    stale = []
    for unit in leaves_in_decoding_order(tree):
        first = (unit.x - tree.x) // 4
        top = (unit.y - tree.y) // 4
        if top == block_row and first > 0 and (top, first - 1) in decoded:
            if latest_end is not None and latest_end != first:
                stale.append((unit, tree.x + 4 * latest_end - 1))
        for row in range(top, top + unit.height // 4):
            decoded.update((row, column) for column in range(first, first + unit.width // 4))
        if top == block_row:
            latest_end = first + unit.width // 4
    return stale


def case_htdf_pairs():
    # Units whose block rows have three open side columns, two of one side, so that the spare column of each
    # block row is used, two units of right-to-left bands around corner reads in block row 8, and a unit of
    # right-to-left 8x8 pairs
    rng = random.Random(1717)
    picture = empty_picture(256, 128, FilterSettings(addb=True, htdf=True))
    layouts = {(0, 0): corner_unit("sixteen", "fours", True), (1, 0): pair_unit("16x16"),
               (2, 0): mirror_unit("16x16"), (3, 0): mirror_unit("16x4"),
               (0, 1): corner_unit("wide", "eights", False), (1, 1): held_column_unit(),
               (2, 1): pair_unit("16x4"), (3, 1): pair_unit("16x4")}
    for unit_column, unit_row in unit_positions(picture):
        picture.trees.append(explicit_tree(layouts[unit_column, unit_row], unit_column, unit_row, suco_rule=True,
                                           pred_mode=INTRA, cbf_luma=True, cu_qp=44, slice_qp=44))
    for unit in picture.coding_units():
        unit.cu_qp = rng.randint(40, 48)
        assert htdf_selected(picture, unit)[0], f"HTDF skips the CU at ({unit.x}, {unit.y})"

    # Check that every pair and mirror unit has a block row with three open side columns
    counts = open_side_columns(picture)
    for position in ((1, 0), (2, 0), (3, 0), (2, 1), (3, 1)):
        count = counts[position]
        assert count == 3, f"unit {position} has at most {count} open side columns in a block row"

    # Use strong noise, so that a ring sample taken from the wrong block moves the filtered output. Slice QP 44
    # selects table 3, whose threshold of 240 is the highest, so that few windows pass their ring samples unchanged.
    synthesize(rng, picture, picture.coding_units(), step=60, noise=48)

    # Check that at every even block column from 4 a CU starting block row 8 would change its output if it
    # took the corner entry of another CU for its above-left sample
    result = filter_picture(picture)
    shown = set()
    for tree in picture.trees:
        for unit, column in stale_corners(tree, 8):
            temp, table_index, correct = extended_block(picture, result, unit)
            temp[0, 0] = result["htdf_luma"][unit.y - 1, column]
            if (htdf_filter(temp, table_index) != correct).any():
                shown.add((unit.x - tree.x) // 4)
    assert shown >= {4, 6, 8, 10, 12, 14}, f"a wrong corner entry of block row 8 shows only at {sorted(shown)}"
    return [picture]


def case_commit_race():
    # One unit sent with MODE.addb set and again with it clear, for the register writes that meet a picture start
    rng = random.Random(1515)
    settings = FilterSettings(addb=True, htdf=True, alpha_offset=2, beta_offset=-1)
    policy = TreePolicy(split_probability=0.8, suco_probability=0.5)
    picture = random_picture(rng, 64, 64, settings, policy, UnitFactory(qp_low=30, qp_high=44, slice_qp=36))
    return [picture, dataclasses.replace(picture, settings=dataclasses.replace(settings, addb=False))]


def case_workload():
    rng = random.Random(1010)
    settings = FilterSettings(addb=True, htdf=True)
    picture = empty_picture(256, 128, settings)
    for unit_column, unit_row in unit_positions(picture):
        picture.trees.append(uniform_tree(unit_column, unit_row, 8, pred_mode=INTRA, cbf_luma=True,
                                          cu_qp=37, slice_qp=37))
    for unit in picture.coding_units():
        unit.cu_qp = rng.randint(35, 39)
    synthesize(rng, picture, picture.coding_units(), step=20, noise=5)
    return [picture]


def step_rows(picture, boundary, rng):
    # Put a level step of 16 to 40 across the boundary in luma and both chroma planes, 4 luma rows each side
    for plane, edge, depth in ((picture.luma, boundary, 4), (picture.cb, boundary // 2, 2),
                               (picture.cr, boundary // 2, 2)):
        for column in range(plane.shape[1]):
            level = int(plane[edge - depth:edge + depth, column].mean())
            step = rng.choice((-1, 1)) * rng.randint(8, 20)
            plane[edge - depth:edge, column] = level - step + np.array([rng.randint(-2, 2) for _ in range(depth)])
            plane[edge:edge + depth, column] = level + step + np.array([rng.randint(-2, 2) for _ in range(depth)])
        np.clip(plane, 0, 1023, out=plane)


def check_unfiltered_rows(picture, boundaries):
    # Fail unless filtering the boundaries would change luma and chroma in every unit column. Both passes
    # deblock the same HTDF output, because the HTDF also depends on the tile rows.
    after_htdf = filter_picture(picture)["htdf_luma"]
    settings = dataclasses.replace(picture.settings, htdf=False)
    result = filter_picture(dataclasses.replace(picture, luma=after_htdf, settings=settings))
    filtered = filter_picture(dataclasses.replace(picture, luma=after_htdf, settings=settings, tile_rows=[]))
    for boundary in boundaries:
        for unit_column in range(picture.units_wide()):
            for name, edge, depth, scale in (("luma", boundary, 4, 1), ("cb", boundary // 2, 2, 2),
                                             ("cr", boundary // 2, 2, 2)):
                columns = slice(64 * unit_column // scale, 64 * (unit_column + 1) // scale)
                rows = slice(edge - depth, edge + depth)
                changed = (result[name][rows, columns] != filtered[name][rows, columns]).sum()
                assert changed > 0, f"{name} across row {boundary} in unit column {unit_column} is not filtered"


def case_unfiltered_rows():
    # Horizontal edges on slice or tile boundaries, each picture sent with MODE.addb set and again with it clear.
    # The first picture has a tile row at 64, so the edge between the line-buffer margin and block row 0 of the
    # second unit row is not filtered, and the HTDF of its top CUs has no row above. The second picture marks the
    # edges at rows 24 and 40 inside its units as unfiltered. No conforming stream with 64x64 CTUs sends that,
    # but the edge rule holds for every edge of a unit, so the windows with j above 0 and the row pass below
    # block row 0 are tested too. Its HTDF is off, so that no CU inside a unit loses its row above.
    rng = random.Random(1616)
    policy = TreePolicy(split_probability=0.75, suco_probability=0.4)
    factory = UnitFactory(qp_low=32, qp_high=42, slice_qp=34, intra_weight=0.6, ibc_weight=0.1)
    tile_row = random_picture(rng, 128, 128, FilterSettings(addb=True, htdf=True, cb_qp_offset=2),
                              policy, factory)
    tile_row.tile_rows = [64]
    step_rows(tile_row, 64, rng)
    check_unfiltered_rows(tile_row, [64])
    check_unfiltered_rows(dataclasses.replace(tile_row, settings=dataclasses.replace(tile_row.settings, addb=False)),
                          [64])

    inner = empty_picture(128, 64, FilterSettings(addb=True, htdf=False), tile_rows=[24, 40])
    for unit_column, unit_row in unit_positions(inner):
        inner.trees.append(uniform_tree(unit_column, unit_row, 8, pred_mode=INTRA, cbf_luma=True, cu_qp=36,
                                        slice_qp=36))
    for unit in inner.coding_units():
        unit.cu_qp = rng.randint(33, 40)
    synthesize(rng, inner, inner.coding_units(), step=12, noise=4)
    for boundary in (24, 40):
        step_rows(inner, boundary, rng)
    check_unfiltered_rows(inner, [24, 40])
    check_unfiltered_rows(dataclasses.replace(inner, settings=dataclasses.replace(inner.settings, addb=False)),
                          [24, 40])

    pictures = []
    for picture in (tile_row, inner):
        pictures.append(picture)
        pictures.append(dataclasses.replace(picture, settings=dataclasses.replace(picture.settings, addb=False)))
    return pictures


CASES = {
    "addb_random": case_addb_random,
    "htdf_rules": case_htdf_rules,
    "addb_narrow_cu": case_addb_narrow_cu,
    "nonaddb_order": case_nonaddb_order,
    "nonaddb_rows": case_nonaddb_rows,
    "nonaddb_clipped": case_nonaddb_clipped,
    "partial": case_partial,
    "suco": case_suco,
    "suco_strips": case_suco_strips,
    "pictures": case_pictures,
    "narrow": case_narrow,
    "bigcu": case_bigcu,
    "workload": case_workload,
    "htdf_extremes": case_htdf_extremes,
    "htdf_ring": case_htdf_ring,
    "htdf_queue": case_htdf_queue,
    "htdf_top_right": case_htdf_top_right,
    "htdf_pairs": case_htdf_pairs,
    "commit_race": case_commit_race,
    "unfiltered_rows": case_unfiltered_rows,
}


def main():
    parser = argparse.ArgumentParser(
        description="Generate the testbench cases from the reference model. Each case is written to "
                    "OUTPUT/NAME as meta.hex, info.hex, sample.hex, expect.hex and regs.hex. The "
                    "seeds are fixed, so the files are identical on every run.")
    parser.add_argument("cases", nargs="*", metavar="NAME",
                        help="cases to generate (default: all of %s)" % ", ".join(CASES))
    parser.add_argument("--output", default=DEFAULT_OUTPUT,
                        help="directory that receives one folder per case (default: tests/cases)")
    parser.add_argument("--list", action="store_true", help="print the case names and exit")
    arguments = parser.parse_args()

    if arguments.list:
        print("\n".join(CASES))
        return 0
    names = arguments.cases or list(CASES)
    for name in names:
        if name not in CASES:
            parser.error(f"unknown case {name}")

    for name in names:
        print(f"generate {name}", flush=True)
        pictures = CASES[name]()
        results = [filter_picture(picture) for picture in pictures]
        meta = write_case(os.path.join(arguments.output, name), pictures, results)
        sizes = " ".join(f"{picture.width}x{picture.height}" for picture in pictures)
        print(f"  {sizes}: {meta[5]} units, {meta[0]} records, {meta[1]} beats in, "
              f"{meta[2]} beats out", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
