#!/usr/bin/env python3
# Reference model self-check

import os
import sys
import tempfile

import numpy as np

from coding_tree import INTRA, SPLIT_BINARY_VERTICAL, leaves_in_decoding_order
from filters import (addb_chroma_line, addb_chroma_parameters, addb_luma_line, addb_luma_parameters,
                     htdf_filter, htdf_lookup, htdf_skip, htdf_table_index, main_line)
from block_stream import GENERATED_HEADER, WINDOW_BEATS, window_ranges, write_case
from generate_cases import (CASE_A_CHROMA, CASE_A_EXPECTED, case_a_unit_tree, case_addb_narrow_cu,
                            case_pictures, suco_strip_tree)
from picture_model import FilterSettings, Picture, filter_picture
from tables import check_tables
from tree_builder import explicit_tree, split, leaf, suco_signalled

POSITION_ORDER_EXPECTED = [100, 108, 112, 107, 103, 100]

failures = []
passes = []


def check(name, got, expected):
    got = [int(value) for value in np.ravel(got)]
    expected = [int(value) for value in np.ravel(expected)]
    status = "ok" if got == expected else "FAIL"
    print(f"{status:4} {name}: got {got}, expected {expected}", flush=True)
    if got != expected:
        failures.append(name)
    else:
        passes.append(name)


def case_a_picture(right_first):
    tree = explicit_tree(case_a_unit_tree(), 0, 0, pred_mode=INTRA, cbf_luma=True, cu_qp=40,
                         slice_qp=32)
    if not right_first:
        clear_suco(tree)
    luma = np.full((64, 64), 400, dtype=np.int64)
    cb = np.full((32, 32), 100, dtype=np.int64)
    cb[:, 6:12] = CASE_A_CHROMA
    settings = FilterSettings(addb=False, htdf=False)
    return Picture(width=64, height=64, luma=luma, cb=cb, cr=cb.copy(), trees=[tree],
                   settings=settings)


def clear_suco(node):
    node.suco = False
    for child in node.children:
        clear_suco(child)


def read_hex(path):
    with open(path) as handle:
        lines = handle.read().splitlines()
    assert lines[0] == GENERATED_HEADER, f"{path} lacks the generated-file header"
    return [int(line, 16) for line in lines[1:]]


def lanes(word):
    return [(word >> (10 * lane)) & 0x3FF for lane in range(8)]


def place(plane, covered, x0, y0, rows):
    # Store one window; samples outside the picture must be zero
    height, width = plane.shape
    for r, values in enumerate(rows):
        for c, value in enumerate(values):
            x, y = x0 + c, y0 + r
            if 0 <= x < width and 0 <= y < height:
                plane[y, x] = value
                if covered is not None:
                    covered[y, x] += 1
            elif value != 0:
                failures.append("nonzero sample outside the picture")


def check_case_files():
    # Write the multi-picture case and rebuild its pictures from the files alone
    pictures = case_pictures()
    results = [filter_picture(picture) for picture in pictures]
    with tempfile.TemporaryDirectory() as directory:
        write_case(directory, pictures, results)
        meta = read_hex(os.path.join(directory, "meta.hex"))
        records = read_hex(os.path.join(directory, "info.hex"))
        beats = read_hex(os.path.join(directory, "sample.hex"))
        expected = read_hex(os.path.join(directory, "expect.hex"))
        registers = read_hex(os.path.join(directory, "regs.hex"))
    check("meta counts", meta, [len(records), len(beats), len(expected), len(registers), 3, 6])
    check("one sample beat triple per record", [len(beats)], [3 * len(records)])

    record_index = 0
    expect_index = 0
    for picture, result in zip(pictures, results):
        output = {name: np.full_like(result[name], -1) for name in ("luma", "cb", "cr")}
        covered = np.zeros_like(picture.luma)
        luma = np.zeros_like(picture.luma)
        cb = np.zeros_like(picture.cb)
        cr = np.zeros_like(picture.cr)
        for unit_row in range(picture.units_high()):
            for unit_column in range(picture.units_wide()):
                while True:
                    record = records[record_index]
                    x = unit_column * 64 + 4 * ((record >> 30) & 0xF)
                    y = unit_row * 64 + 4 * ((record >> 34) & 0xF)
                    first, second, third = (beats[3 * record_index + k] for k in range(3))
                    luma[y:y + 4, x:x + 4] = np.reshape(lanes(first) + lanes(second), (4, 4))
                    cb[y // 2:y // 2 + 2, x // 2:x // 2 + 2] = np.reshape(lanes(third)[:4], (2, 2))
                    cr[y // 2:y // 2 + 2, x // 2:x // 2 + 2] = np.reshape(lanes(third)[4:], (2, 2))
                    record_index += 1
                    if record >> 64:
                        break
                columns, rows = window_ranges(picture, unit_column, unit_row)
                for j in range(rows):
                    for i in range(columns):
                        x0 = unit_column * 64 + 8 * i - 4
                        y0 = unit_row * 64 + 8 * j - 4
                        window = expected[expect_index:expect_index + WINDOW_BEATS]
                        expect_index += WINDOW_BEATS
                        place(output["luma"], covered, x0, y0,
                              [lanes(beat) for beat in window[:8]])
                        for plane, first in ((output["cb"], 8), (output["cr"], 10)):
                            values = lanes(window[first]) + lanes(window[first + 1])
                            place(plane, None, x0 // 2, y0 // 2,
                                  [values[4 * r:4 * r + 4] for r in range(4)])
                if not expected[expect_index - 1] >> 80:
                    failures.append("last flag of the expected unit")
        size = f"{picture.width}x{picture.height}"
        check(f"{size} every output sample sent once", [int(covered.min()), int(covered.max())], [1, 1])
        check(f"{size} expected beats equal the model picture",
              [all(np.array_equal(output[name], result[name]) for name in output)], [True])
        check(f"{size} luma rebuilt from the sample link", [np.array_equal(luma, picture.luma)], [True])
        check(f"{size} chroma rebuilt from the sample link",
              [np.array_equal(cb, picture.cb) and np.array_equal(cr, picture.cr)], [True])
    check("records and expected beats all consumed", [record_index, expect_index],
          [len(records), len(expected)])


def check_dual_tree_chroma():
    # Intra 8x4 pair at x=32 and x=40 inside one 16x4 chroma block: x=40 gets luma filtering only
    picture = case_addb_narrow_cu()[0]
    result = filter_picture(picture)
    check("chroma inside a 16x4 intra parent unchanged", result["cb"][0:3, 19:21],
          picture.cb[0:3, 19:21])
    luma_changed = bool(np.any(result["luma"][0:4, 37:43] != result["htdf_luma"][0:4, 37:43]))
    check("luma edge x=40 filtered", [luma_changed], [True])


def check_suco_rule():
    # Check that only the 64x16 and 32x16 nodes signal the flag and the nodes below inherit it
    sizes = [(64, 16), (32, 16), (16, 16), (8, 16), (32, 64)]
    check("split-unit flag signalled for 64x16, 32x16, 16x16, 8x16, 32x64",
          [suco_signalled(width, height, SPLIT_BINARY_VERTICAL) for width, height in sizes],
          [True, True, False, False, False])
    tree = explicit_tree(suco_strip_tree(), 0, 0, suco_rule=True)
    check("strip of 4x16 CUs decoded right to left",
          [unit.x for unit in leaves_in_decoding_order(tree)[:16]], list(range(60, -4, -4)))
    try:
        explicit_tree(split(SPLIT_BINARY_VERTICAL, leaf(), leaf(), suco=True), 0, 0, suco_rule=True)
        refused = False
    except AssertionError:
        refused = True
    check("flag refused on a square node", [refused], [True])


def main():
    print("check table sizes", flush=True)
    check_tables()

    print("check non-ADDB order (DR-5 case A)", flush=True)
    result = filter_picture(case_a_picture(right_first=True))
    for row in range(4):
        check(f"case A Cb row {row}, split-unit order", result["cb"][row, 6:12], CASE_A_EXPECTED)
    check("case A Cr row 0, split-unit order", result["cr"][0, 6:12], CASE_A_EXPECTED)
    result = filter_picture(case_a_picture(right_first=False))
    check("case A Cb row 0, position order", result["cb"][0, 6:12], POSITION_ORDER_EXPECTED)

    print("check non-ADDB line filter", flush=True)
    check("luma step 400|440, st 24", main_line(400, 400, 440, 440, 24, True), [407, 415, 425, 433])
    check("chroma 100,100|120,110, st 20", main_line(100, 100, 120, 110, 20, False),
          [100, 108, 112, 110])
    check("chroma division truncates toward zero", main_line(110, 120, 100, 100, 20, False),
          [110, 112, 108, 100])
    check("threshold 0 leaves the line", main_line(100, 100, 300, 300, 0, True), [100, 100, 300, 300])

    print("check ADDB thresholds", flush=True)
    check("luma qp 32 bS 2", addb_luma_parameters(32, 2, 0, 0), [128, 36, 4])
    check("chroma qp 32 bS 2", addb_chroma_parameters(32, 2, 0, 0, 0), [112, 32, 6])

    print("check ADDB line filters", flush=True)
    p_out, q_out = addb_luma_line([100, 100, 100, 100], [120, 120, 120, 120], 2, 128, 36, 4)
    check("luma normal, floor shift on q1", p_out + q_out, [108, 102, 100, 100, 112, 117, 120, 120])
    p_out, q_out = addb_luma_line([100, 100, 100, 100], [110, 110, 110, 110], 4, 128, 36, 0)
    check("luma strong", p_out + q_out, [104, 103, 101, 100, 106, 108, 109, 110])
    p_out, q_out = addb_luma_line([100, 100, 100, 100], [300, 300, 300, 300], 3, 128, 36, 4)
    check("luma step above alpha", p_out + q_out, [100, 100, 100, 100, 300, 300, 300, 300])
    p_out, q_out = addb_chroma_line([100, 100], [120, 120], 2, 112, 32, 6)
    check("chroma normal", p_out + q_out, [106, 100, 114, 120])

    print("check HTDF", flush=True)
    check("lookup index 2", htdf_lookup(np.array([80, -80, 119, 120, 0]), 2), [59, -59, 103, 120, 0])
    check("table index for qp 17, 24, 32, 40, 60",
          [htdf_table_index(qp) for qp in (17, 24, 32, 40, 60)], [0, 1, 2, 3, 4])
    check("skip 4x8, intra 32x32 lowers qp, inter 32x16 kept, inter 32x32 skipped",
          [htdf_skip(4, 8, True, 32)[0], htdf_skip(32, 32, True, 32)[1],
           htdf_skip(32, 16, False, 32)[0], htdf_skip(32, 32, False, 32)[0]],
          [True, 24, False, True])
    flat = np.full((10, 10), 517)
    check("flat block unchanged", htdf_filter(flat, 3)[0, :4], [517, 517, 517, 517])
    ramp = np.zeros((6, 6), dtype=np.int64)
    ramp[:, 3:] = 8
    check("small step is smoothed", htdf_filter(ramp, 2)[0], [0, 2, 6, 8])

    print("check split-unit rule", flush=True)
    check_suco_rule()

    print("check local dual tree in ADDB", flush=True)
    check_dual_tree_chroma()

    print("check case files", flush=True)
    check_case_files()

    print(f"{len(passes)} passed, {len(failures)} failed", flush=True)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
