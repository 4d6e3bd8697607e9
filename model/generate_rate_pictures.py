#!/usr/bin/env python3
# Full-size rate pictures

import argparse
import dataclasses
import os
import random
import sys
from concurrent.futures import ProcessPoolExecutor

from block_stream import write_case
from coding_tree import (INTRA, SPLIT_BINARY_HORIZONTAL, SPLIT_BINARY_VERTICAL, SPLIT_TERNARY_HORIZONTAL,
                         SPLIT_TERNARY_VERTICAL, UNIT_SIZE)
from generate_cases import UnitFactory, empty_picture, random_picture, suco_strip_tree, synthesize, unit_positions
from picture_model import BlockMap, FilterSettings, filter_picture, htdf_availability, htdf_selected
from tree_builder import TreePolicy, explicit_tree, leaf, split, suco_signalled, uniform_tree

BV = SPLIT_BINARY_VERTICAL
BH = SPLIT_BINARY_HORIZONTAL
TV = SPLIT_TERNARY_VERTICAL
TH = SPLIT_TERNARY_HORIZONTAL
WIDTH = 256
HEIGHT = 256


def strip_tree():
    # Four 64x16 strips of 4x16 CUs, coded left to right
    eight = split(BV, leaf(), leaf())
    sixteen = split(BV, eight, eight)
    thirty_two = split(BV, sixteen, sixteen)
    strip = split(BV, thirty_two, thirty_two)
    return split(BH, split(BH, strip, strip), split(BH, strip, strip))


def intra_8x8():
    # 8x8 intra CUs with a coded residual, so every edge is filtered in both modes
    rng = random.Random(2101)
    picture = empty_picture(WIDTH, HEIGHT, FilterSettings(addb=True, htdf=True))
    for unit_column, unit_row in unit_positions(picture):
        picture.trees.append(uniform_tree(unit_column, unit_row, 8, pred_mode=INTRA, cbf_luma=True,
                                          cu_qp=37, slice_qp=37))
    for unit in picture.coding_units():
        unit.cu_qp = rng.randint(35, 39)
    synthesize(rng, picture, picture.coding_units(), step=20, noise=5)
    return picture


def random_trees():
    # CUs down to 4x4, most vertical splits coded right to left, intra, IBC and inter CUs
    rng = random.Random(2102)
    policy = TreePolicy(split_probability=0.85, suco_probability=0.6)
    factory = UnitFactory(qp_low=28, qp_high=44, slice_qp=34, intra_weight=0.4)
    return random_picture(rng, WIDTH, HEIGHT, FilterSettings(addb=True, htdf=True), policy, factory,
                          step=24, noise=5)


def strips(right_first):
    rng = random.Random(2103 if right_first else 2104)
    picture = empty_picture(WIDTH, HEIGHT, FilterSettings(addb=True, htdf=True))
    for unit_column, unit_row in unit_positions(picture):
        tree = suco_strip_tree() if right_first else strip_tree()
        picture.trees.append(explicit_tree(tree, unit_column, unit_row, suco_rule=right_first,
                                           pred_mode=INTRA, cbf_luma=True, cu_qp=37, slice_qp=37))
    for unit in picture.coding_units():
        unit.cu_qp = rng.randint(34, 40)
    synthesize(rng, picture, picture.coding_units(), step=20, noise=5)
    return picture


def suco_strips():
    # The strips of the bench's suco_strips, coded right to left
    return strips(True)


def strips_left_first():
    return strips(False)


def check_intra_filtered(picture):
    # Check that every CU is intra with a coded residual and that the HTDF filters every CU it can
    for unit in picture.coding_units():
        assert unit.pred_mode == INTRA and unit.cbf_luma, f"CU at ({unit.x}, {unit.y}) is not intra with cbf_luma"
        if unit.width * unit.height >= 64:
            assert htdf_selected(picture, unit)[0], f"HTDF skips the CU at ({unit.x}, {unit.y})"


def pair_tree():
    # Ternary CTU split: four 16x16 CUs, then 32x16 nodes split into right-first 16x16 pairs, then 16x16,
    # 16x32 and 16x16 CUs
    left = split(BH, split(BH, leaf(), leaf()), split(BH, leaf(), leaf()))
    pair = split(BV, leaf(), leaf(), suco=True)
    middle = split(BH, split(BH, pair, pair), split(BH, pair, pair))
    right = split(TH, leaf(), leaf(), leaf())
    return split(TV, left, middle, right)


def check_pairs(picture):
    # Check the HTDF sides of every right-first pair. The CU at x = 16 has both and the CU at x = 32 neither.
    block_map = BlockMap(picture)
    pairs = 0
    for unit in picture.coding_units():
        if not unit.suco:
            continue
        available = htdf_availability(picture, block_map, unit)
        expected = unit.x % UNIT_SIZE == 16
        assert available["left"] == expected and available["right"] == expected, \
            f"CU at ({unit.x}, {unit.y}): LE {available['left']}, RI {available['right']}, expected {expected}"
        pairs += expected
    assert pairs == 4 * len(picture.trees), f"{pairs} right-first pairs, expected {4 * len(picture.trees)}"


def right_first_pairs():
    rng = random.Random(2105)
    picture = empty_picture(WIDTH, HEIGHT, FilterSettings(addb=True, htdf=True))
    for unit_column, unit_row in unit_positions(picture):
        picture.trees.append(explicit_tree(pair_tree(), unit_column, unit_row, suco_rule=True,
                                           pred_mode=INTRA, cbf_luma=True, cu_qp=40, slice_qp=32))
    for unit in picture.coding_units():
        unit.cu_qp = rng.randint(35, 45)
        unit.slice_qp = rng.randint(24, 40)
    synthesize(rng, picture, picture.coding_units(), step=20, noise=5)
    check_intra_filtered(picture)
    check_pairs(picture)
    return picture


def quarter_rows():
    # A 16x16 node split into four 16x4 CUs through two 16x8 nodes
    half = split(BH, leaf(), leaf())
    return split(BH, half, half)


def pair_tree_16x4():
    # The pair layout with every 16x16 CU split into four 16x4 CUs
    square = quarter_rows()
    left = split(BH, split(BH, square, square), split(BH, square, square))
    pair = split(BV, square, square, suco=True)
    middle = split(BH, split(BH, pair, pair), split(BH, pair, pair))
    right = split(TH, square, split(BH, square, square), square)
    return split(TV, left, middle, right)


def mirror_tree_16x4():
    # Two 64x32 halves, each split ternary vertically and coded right first, with the middle 32x32 split into
    # 32x16 pairs coded left first, and 16x4 CUs
    square = quarter_rows()
    side = split(BH, square, square)
    pair = split(BV, square, square, suco=False)
    half = split(TV, side, split(BH, pair, pair), side, suco=True)
    return split(BH, half, half)


# HTDF sides (LE, RI) of a CU by its column in the unit. The left side of the picture's first column is never
# available.
PAIR_SIDES = {0: (True, False), 16: (True, True), 32: (False, False), 48: (True, False)}
MIRROR_SIDES = {0: (True, True), 16: (False, False), 32: (True, True), 48: (False, False)}


def check_sides_16x4(picture, flagged, sides):
    # Check the nodes that set the flag, the CU sizes and the LE and RI sides of every CU
    for tree in picture.trees:
        found = set()
        pending = [tree]
        while pending:
            node = pending.pop()
            pending.extend(node.children)
            if node.suco and suco_signalled(node.width, node.height, node.split):
                found.add((node.x % UNIT_SIZE, node.y % UNIT_SIZE, node.width, node.height))
        assert found == flagged, f"unit ({tree.x}, {tree.y}) sets the flag on {sorted(found)}"

    block_map = BlockMap(picture)
    units = picture.coding_units()
    assert len(units) == 64 * len(picture.trees), f"{len(units)} CUs in {len(picture.trees)} units"
    for unit in units:
        assert (unit.width, unit.height) == (16, 4), f"CU at ({unit.x}, {unit.y}) is {unit.width}x{unit.height}"
        left, right = sides[unit.x % UNIT_SIZE]
        left = left and unit.x > 0
        available = htdf_availability(picture, block_map, unit)
        assert available["left"] == left and available["right"] == right, \
            f"CU at ({unit.x}, {unit.y}): LE {available['left']}, RI {available['right']}, expected {left}, {right}"


def picture_16x4(seed, tree, flagged, sides):
    rng = random.Random(seed)
    picture = empty_picture(WIDTH, HEIGHT, FilterSettings(addb=True, htdf=True))
    for unit_column, unit_row in unit_positions(picture):
        picture.trees.append(explicit_tree(tree, unit_column, unit_row, suco_rule=True,
                                           pred_mode=INTRA, cbf_luma=True, cu_qp=40, slice_qp=32))
    for unit in picture.coding_units():
        unit.cu_qp = rng.randint(35, 45)
        unit.slice_qp = rng.randint(24, 40)
    synthesize(rng, picture, picture.coding_units(), step=20, noise=5)
    check_intra_filtered(picture)
    check_sides_16x4(picture, flagged, sides)
    return picture


def right_first_pairs_16x4():
    # The four 32x16 pair nodes set the flag
    flagged = {(16, y, 32, 16) for y in (0, 16, 32, 48)}
    return picture_16x4(2126, pair_tree_16x4(), flagged, PAIR_SIDES)


def mirror_pairs_16x4():
    # Both 64x32 halves set the flag and the 32x16 pair nodes signal it clear
    flagged = {(0, 0, 64, 32), (0, 32, 64, 32)}
    return picture_16x4(2127, mirror_tree_16x4(), flagged, MIRROR_SIDES)


def random_intra_suco():
    # Intra CUs from 16 down to 4 wide, each with a coded residual. The split-unit flag is drawn only where
    # the standard signals it and inherited elsewhere, so that every decoding order is one a stream can
    # give. Seed 2125 gave the slowest unit of seeds 2106 to 2125 on the RTL of commit 866cd9b.
    rng = random.Random(2125)
    policy = TreePolicy(split_probability=0.3, large_split_probability=1.0, ternary_probability=0.6,
                        suco_probability=0.9, intra_region_probability=1.0, suco_rule=True)
    factory = UnitFactory(qp_low=35, qp_high=45, intra_weight=1.0, ibc_weight=0.0, cbf_probability=1.0)
    picture = random_picture(rng, WIDTH, HEIGHT, FilterSettings(addb=True, htdf=True), policy, factory,
                             step=24, noise=5)
    for unit in picture.coding_units():
        unit.slice_qp = rng.randint(24, 40)
    check_intra_filtered(picture)
    return picture


PICTURES = {
    "intra_8x8": intra_8x8,
    "random_trees": random_trees,
    "suco_strips": suco_strips,
    "strips_left_first": strips_left_first,
    "right_first_pairs": right_first_pairs,
    "random_intra_suco": random_intra_suco,
    "right_first_pairs_16x4": right_first_pairs_16x4,
    "mirror_pairs_16x4": mirror_pairs_16x4,
}

MODES = {"addb": True, "nonaddb": False}


def generate(name, output):
    # Write one case for each mode, NAME_addb and NAME_nonaddb
    picture = PICTURES[name]()
    lines = []
    for suffix, addb in MODES.items():
        settings = dataclasses.replace(picture.settings, addb=addb)
        variant = dataclasses.replace(picture, settings=settings)
        meta = write_case(os.path.join(output, f"{name}_{suffix}"), [variant], [filter_picture(variant)])
        lines.append(f"  {name}_{suffix}: {meta[5]} units, {meta[0]} records, {meta[1]} beats in, "
                     f"{meta[2]} beats out")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(
        description="Generate 256x256 pictures and the model's expected output for the unit-interval "
                    "runs. Each picture is written twice, as OUTPUT/NAME_addb and OUTPUT/NAME_nonaddb, in "
                    "the bench's case format. The seeds are fixed.")
    parser.add_argument("pictures", nargs="*", metavar="NAME",
                        help="pictures to generate (default: all of %s)" % ", ".join(PICTURES))
    parser.add_argument("--output", required=True, help="directory that receives one folder per case")
    parser.add_argument("--jobs", type=int, default=1, help="pictures generated at once")
    arguments = parser.parse_args()

    names = arguments.pictures or list(PICTURES)
    for name in names:
        if name not in PICTURES:
            parser.error(f"unknown picture {name}")

    # Generate the pictures in parallel, each with its own seed
    with ProcessPoolExecutor(max_workers=max(1, arguments.jobs)) as pool:
        futures = {name: pool.submit(generate, name, arguments.output) for name in names}
        for name, future in futures.items():
            print(f"generate {name}\n{future.result()}", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
