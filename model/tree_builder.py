# Coding tree construction

from dataclasses import dataclass

from coding_tree import (IBC, INTER, INTRA, MODE_ALL, MODE_ONLY_INTER, MODE_ONLY_INTRA,
                         SPLIT_BINARY_HORIZONTAL, SPLIT_BINARY_VERTICAL, SPLIT_NONE,
                         SPLIT_TERNARY_HORIZONTAL, SPLIT_TERNARY_VERTICAL, UNIT_SIZE, VERTICAL_SPLITS,
                         CodingUnit, Node, child_rectangles, chroma_split_allowed, mark_suco_parents,
                         split_is_legal)

ALL_SPLITS = (SPLIT_BINARY_VERTICAL, SPLIT_BINARY_HORIZONTAL, SPLIT_TERNARY_VERTICAL,
              SPLIT_TERNARY_HORIZONTAL)


# Explicit trees

def leaf(**parameters):
    return ("leaf", parameters)


def split(kind, *children, suco=False):
    return ("split", kind, suco, list(children))


def realize(spec, x, y, width, height, defaults):
    if spec[0] == "leaf":
        parameters = dict(defaults)
        parameters.update(spec[1])
        unit = CodingUnit(x=x, y=y, width=width, height=height, **parameters)
        return Node(x, y, width, height, unit=unit)
    _, kind, suco, children = spec
    assert split_is_legal(width, height, kind), f"illegal split {kind} of {width}x{height}"
    rectangles = child_rectangles(x, y, width, height, kind)
    assert len(rectangles) == len(children), "child count does not match the split"
    node = Node(x, y, width, height, split=kind, suco=suco)
    for rectangle, child in zip(rectangles, children):
        node.children.append(realize(child, *rectangle, defaults))
    return node


def first_leaf(node):
    while node.split != SPLIT_NONE:
        node = node.children[0]
    return node.unit


def apply_mode_constraints(node, constraint=MODE_ALL):
    # Mirror the local dual tree: a split whose chroma cannot follow forces one prediction family
    if node.split == SPLIT_NONE:
        unit = node.unit
        if unit is not None:
            if constraint == MODE_ONLY_INTRA:
                assert unit.pred_mode in (INTRA, IBC), "inter unit in an intra-only region"
                unit.luma_only = True
            elif constraint == MODE_ONLY_INTER:
                assert unit.pred_mode == INTER, "intra unit in an inter-only region"
            assert unit.width * unit.height > 16 or unit.pred_mode != INTER, "4x4 inter unit"
        return
    child_constraint = constraint
    if constraint == MODE_ALL and not chroma_split_allowed(node.width, node.height, node.split):
        if first_leaf(node).pred_mode in (INTRA, IBC):
            child_constraint = MODE_ONLY_INTRA
            node.chroma_region = True
        else:
            child_constraint = MODE_ONLY_INTER
    for child in node.children:
        apply_mode_constraints(child, child_constraint)


def finish_tree(node):
    apply_mode_constraints(node)
    mark_suco_parents(node)
    return node


# Split-unit coding range of the SPS, the widest that a 64x64 CTU allows
SUCO_LARGEST = 64
SUCO_SMALLEST = 16


def suco_signalled(width, height, kind):
    # The flag is signalled for a vertical split of a node inside the range and wider than it is high,
    # as in the reference decoder. A node that crosses the picture edge never signals it, and explicit
    # trees are whole units.
    if kind not in VERTICAL_SPLITS:
        return False
    if min(width, height) < SUCO_SMALLEST or max(width, height) > SUCO_LARGEST:
        return False
    return width > height


def infer_suco(node, parent_suco=False):
    # Give every node whose flag is not signalled its parent's flag, as the reference decoder does
    if node.split == SPLIT_NONE:
        return
    if not suco_signalled(node.width, node.height, node.split):
        assert not node.suco, f"split-unit flag on a {node.width}x{node.height} node that cannot signal it"
        node.suco = parent_suco
    for child in node.children:
        infer_suco(child, node.suco)


def explicit_tree(spec, unit_column, unit_row, suco_rule=False, **defaults):
    node = realize(spec, unit_column * UNIT_SIZE, unit_row * UNIT_SIZE, UNIT_SIZE, UNIT_SIZE, defaults)
    if suco_rule:
        infer_suco(node)
    return finish_tree(node)


def uniform_tree(unit_column, unit_row, size, **defaults):
    # Split a unit into equal square units by alternating binary splits
    def build(width, height):
        if width == size and height == size:
            return leaf()
        if width >= height:
            return split(SPLIT_BINARY_VERTICAL, build(width // 2, height), build(width // 2, height))
        return split(SPLIT_BINARY_HORIZONTAL, build(width, height // 2), build(width, height // 2))
    return explicit_tree(build(UNIT_SIZE, UNIT_SIZE), unit_column, unit_row, **defaults)


# Random trees

@dataclass
class TreePolicy:
    split_probability: float = 0.7
    large_split_probability: float = 0.95
    ternary_probability: float = 0.3
    suco_probability: float = 0.3
    intra_region_probability: float = 0.5
    smallest_side: int = 4
    suco_rule: bool = False


def choose_split(rng, policy, width, height, constraint):
    candidates = []
    for kind in ALL_SPLITS:
        if not split_is_legal(width, height, kind):
            continue
        rectangles = child_rectangles(0, 0, width, height, kind)
        if min(min(w, h) for _, _, w, h in rectangles) < policy.smallest_side:
            continue
        tiny = min(w * h for _, _, w, h in rectangles) == 16
        if tiny and constraint == MODE_ONLY_INTER:
            continue
        ternary = kind in (SPLIT_TERNARY_VERTICAL, SPLIT_TERNARY_HORIZONTAL)
        weight = policy.ternary_probability if ternary else 1.0 - policy.ternary_probability
        candidates.append((kind, weight))
    if not candidates:
        return None
    total = sum(weight for _, weight in candidates)
    pick = rng.random() * total
    for kind, weight in candidates:
        pick -= weight
        if pick <= 0:
            return kind
    return candidates[-1][0]


def random_node(rng, x, y, width, height, picture_width, picture_height, policy, make_unit,
                constraint=MODE_ALL, parent_suco=False):
    if x >= picture_width or y >= picture_height:
        return None
    inside = x + width <= picture_width and y + height <= picture_height

    # Pick the split
    if not inside:
        kind = SPLIT_BINARY_HORIZONTAL if y + height > picture_height else SPLIT_BINARY_VERTICAL
    elif width > 4 * height:
        kind = SPLIT_BINARY_VERTICAL
    elif height > 4 * width:
        kind = SPLIT_BINARY_HORIZONTAL
    elif rng.random() < (policy.large_split_probability if max(width, height) >= 32
                         else policy.split_probability):
        kind = choose_split(rng, policy, width, height, constraint)
    else:
        kind = None

    if kind is None:
        unit = make_unit(rng, x, y, width, height, constraint)
        return Node(x, y, width, height, unit=unit)

    # Draw the split-unit flag, or take it from the parent where it is not signalled
    node = Node(x, y, width, height, split=kind)
    if policy.suco_rule:
        node.suco = parent_suco
        if inside and suco_signalled(width, height, kind):
            node.suco = rng.random() < policy.suco_probability
    elif kind in VERTICAL_SPLITS and 8 <= width <= 64:
        node.suco = rng.random() < policy.suco_probability

    # Decide the prediction family when chroma cannot follow the split
    child_constraint = constraint
    if constraint == MODE_ALL and not chroma_split_allowed(width, height, kind):
        rectangles = child_rectangles(0, 0, width, height, kind)
        tiny = min(w * h for _, _, w, h in rectangles) == 16
        if tiny or rng.random() < policy.intra_region_probability:
            child_constraint = MODE_ONLY_INTRA
        else:
            child_constraint = MODE_ONLY_INTER

    for rectangle in child_rectangles(x, y, width, height, kind):
        child = random_node(rng, *rectangle, picture_width, picture_height, policy, make_unit,
                            child_constraint, node.suco)
        if child is not None:
            node.children.append(child)
    return node


def random_tree(rng, unit_column, unit_row, picture_width, picture_height, policy, make_unit):
    node = random_node(rng, unit_column * UNIT_SIZE, unit_row * UNIT_SIZE, UNIT_SIZE, UNIT_SIZE,
                       picture_width, picture_height, policy, make_unit)
    return finish_tree(node)
