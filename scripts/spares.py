import re

# Spare cells are known by this instance prefix alone, as in flow/common/flow.tcl.
SPARE_PREFIX = "spare_"

CLUSTER_CELLS = (
    "INVx1", "INVx2", "BUFx2", "BUFx4",
    "NAND2x1", "NOR2x1", "AND2x2", "OR2x2",
    "NOR3x1", "NOR4xp75", "NOR5xp2", "OR3x1", "OR4x1", "OR5x1",
    "AOI22x1", "OAI22x1", "XOR2x1", "XNOR2x1",
    "SDFHx1_1", "SDFHx1_2",
    "TIEHIx1", "TIELOx1",
)

MEMBER = re.compile(re.escape(SPARE_PREFIX) + r"(\d+)_(\w+)")


def plain_name(name):
    """An instance name without Verilog escaping (\\u_x.q[3]$_DFF_P_ ) or OpenROAD's
    backslashes before brackets."""
    return name.strip().lstrip("\\").replace("\\", "")


def leaf_name(name):
    """The last level of a hierarchical path (u_bank0/spare_03_INVx1)."""
    return plain_name(name).rsplit("/", 1)[-1]


def is_spare(name):
    return leaf_name(name).startswith(SPARE_PREFIX)


def cluster_member(name):
    """(cluster, cell) of a spare, such as ("spare_03", "SDFHx1_1"), or None."""
    match = MEMBER.fullmatch(leaf_name(name))
    if not match:
        return None
    return f"{SPARE_PREFIX}{match.group(1)}", match.group(2)


# Manhattan distance from a point to the farthest of a set of points, through the four
# extremes of x + y, x - y, -x + y and -x - y over the set
def extremes(points):
    points = list(points)
    if not points:
        raise ValueError("a cluster without cells")
    return tuple(max(sx * x + sy * y for x, y in points) for sx, sy in ((1, 1), (1, -1), (-1, 1), (-1, -1)))


def farthest(corners, x, y):
    return max(corner - (sx * x + sy * y) for corner, (sx, sy) in zip(corners, ((1, 1), (1, -1), (-1, 1), (-1, -1))))


def reach(cells, clusters):
    """For each cell (name, x, y), the distance to the farthest member of its nearest
    cluster, minimised over clusters {name: [(x, y), ...]}. Returns a list of
    (distance, cell, cluster), farthest first."""
    if not clusters:
        raise ValueError("no cluster to reach")
    table = [(name, extremes(points)) for name, points in sorted(clusters.items())]
    result = []
    for name, x, y in cells:
        distance, cluster = min((farthest(corners, x, y), cluster) for cluster, corners in table)
        result.append((distance, name, cluster))
    result.sort(key=lambda item: (-item[0], item[1]))
    return result
