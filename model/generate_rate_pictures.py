#!/usr/bin/env python3
# Full-size rate pictures

import argparse
import dataclasses
import os
import random
import sys
from concurrent.futures import ProcessPoolExecutor

from block_stream import write_case
from coding_tree import INTRA, SPLIT_BINARY_HORIZONTAL, SPLIT_BINARY_VERTICAL
from generate_cases import UnitFactory, empty_picture, random_picture, suco_strip_tree, synthesize, unit_positions
from picture_model import FilterSettings, filter_picture
from tree_builder import TreePolicy, explicit_tree, leaf, split, uniform_tree

BV = SPLIT_BINARY_VERTICAL
BH = SPLIT_BINARY_HORIZONTAL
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


PICTURES = {
    "intra_8x8": intra_8x8,
    "random_trees": random_trees,
    "suco_strips": suco_strips,
    "strips_left_first": strips_left_first,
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
