# Coding trees and units

from dataclasses import dataclass, field

UNIT_SIZE = 64
BLOCK_SIZE = 4

INTER = 0
INTRA = 1
IBC = 2

SPLIT_NONE = "none"
SPLIT_BINARY_VERTICAL = "bv"
SPLIT_BINARY_HORIZONTAL = "bh"
SPLIT_TERNARY_VERTICAL = "tv"
SPLIT_TERNARY_HORIZONTAL = "th"
VERTICAL_SPLITS = (SPLIT_BINARY_VERTICAL, SPLIT_TERNARY_VERTICAL)

MODE_ALL = "all"
MODE_ONLY_INTRA = "intra"
MODE_ONLY_INTER = "inter"


@dataclass
class CodingUnit:
    x: int
    y: int
    width: int
    height: int
    pred_mode: int = INTRA
    cbf_luma: bool = False
    ats: bool = False
    cu_qp: int = 32
    slice_qp: int = 32
    motion: int = 0
    suco: bool = False
    luma_only: bool = False
    decode_index: int = -1

    def contains(self, x, y):
        return self.x <= x < self.x + self.width and self.y <= y < self.y + self.height


@dataclass
class Node:
    x: int
    y: int
    width: int
    height: int
    split: str = SPLIT_NONE
    suco: bool = False
    children: list = field(default_factory=list)
    unit: CodingUnit = None
    chroma_region: bool = False


def child_rectangles(x, y, width, height, split):
    if split == SPLIT_BINARY_VERTICAL:
        half = width // 2
        return [(x, y, half, height), (x + half, y, half, height)]
    if split == SPLIT_BINARY_HORIZONTAL:
        half = height // 2
        return [(x, y, width, half), (x, y + half, width, half)]
    if split == SPLIT_TERNARY_VERTICAL:
        quarter = width // 4
        return [(x, y, quarter, height), (x + quarter, y, 2 * quarter, height),
                (x + 3 * quarter, y, quarter, height)]
    if split == SPLIT_TERNARY_HORIZONTAL:
        quarter = height // 4
        return [(x, y, width, quarter), (x, y + quarter, width, 2 * quarter),
                (x, y + 3 * quarter, width, quarter)]
    raise ValueError(split)


def chroma_split_allowed(width, height, split):
    smallest = min(w * h for _, _, w, h in child_rectangles(0, 0, width, height, split))
    return smallest >= 64


def split_is_legal(width, height, split):
    if split in (SPLIT_TERNARY_VERTICAL, SPLIT_TERNARY_HORIZONTAL) and max(width, height) > 64:
        return False
    for _, _, w, h in child_rectangles(0, 0, width, height, split):
        if w < 4 or h < 4 or w > 4 * h or h > 4 * w:
            return False
    return True


def visit_children(node):
    if node.suco and node.split in VERTICAL_SPLITS:
        return list(reversed(node.children))
    return list(node.children)


def leaves_in_decoding_order(node):
    if node.split == SPLIT_NONE:
        return [node.unit] if node.unit is not None else []
    result = []
    for child in visit_children(node):
        result.extend(leaves_in_decoding_order(child))
    return result


def deblocking_visits(node):
    # Luma-only children are followed by one chroma visit of their parent region.
    if node.split == SPLIT_NONE:
        if node.unit is None:
            return []
        unit = node.unit
        return [(unit.x, unit.y, unit.width, unit.height, True, not unit.luma_only)]
    result = []
    for child in visit_children(node):
        result.extend(deblocking_visits(child))
    if node.chroma_region:
        result.append((node.x, node.y, node.width, node.height, False, True))
    return result


def mark_suco_parents(node):
    for child in node.children:
        if child.split == SPLIT_NONE and child.unit is not None:
            child.unit.suco = node.suco and node.split in VERTICAL_SPLITS
        mark_suco_parents(child)
