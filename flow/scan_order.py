# Lines in: "chain CHAIN CHANNEL X Y" with the place of the chain's end flops,
# "unit FLOPS X Y" for a flop or a synchronizer pair kept together, and
# "strip Y X ..." for a cell strip above Y reached through waypoints at X.
# Lines out: "CHAIN i j k ...", the unit indices of each chain from its head.
import sys

import numpy as np

LIMIT = 200.0
SHARED = 40


def distance(a, b):
    return np.abs(a[..., 0] - b[..., 0]) + np.abs(a[..., 1] - b[..., 1])


def cost(a, b):
    length = distance(a, b)
    return length + 10.0 * np.maximum(length - 0.6 * LIMIT, 0.0) + 1000.0 * np.maximum(length - LIMIT, 0.0)


def paths(points, source):
    """Shortest paths from the source with squared steps, which keep to dense ground."""
    cost_to = distance(points, source) ** 2
    parent = np.full(len(points), -1)
    done = np.zeros(len(points), bool)
    for _ in range(len(points)):
        node = int(np.argmin(np.where(done, np.inf, cost_to)))
        done[node] = True
        step = cost_to[node] + distance(points, points[node]) ** 2
        better = ~done & (step < cost_to)
        cost_to[better] = step[better]
        parent[better] = node
    return cost_to, parent


def sectors(points, sizes, mouth, quotas):
    """Split a channel's units among its chains. Near the mouth the chains
    take the units in turn, so that all of them pass a narrow neck between
    empty ground. Beyond that each takes a run of the shortest-path tree from
    the mouth, its subtrees swept from east through north to west."""
    count = len(quotas)
    cost_to, parent = paths(points, mouth)
    rank = np.argsort(cost_to)
    shared = rank[:SHARED * count]
    groups = [shared[k::count] for k in range(count)]

    direction = np.arctan2(points[:, 1] - mouth[1], points[:, 0] - mouth[0])
    near = np.zeros(len(points), bool)
    near[shared] = True
    children = [[] for _ in points]
    roots = []
    for node in rank[len(shared):]:
        if parent[node] >= 0 and not near[parent[node]]:
            children[parent[node]].append(node)
        else:
            roots.append(node)
    sweep = []
    stack = sorted(roots, key=lambda node: -direction[node])
    while stack:
        node = stack.pop()
        sweep.append(node)
        stack.extend(sorted(children[node], key=lambda child: -direction[child]))
    sweep = np.array(sweep, int)

    remaining = [quotas[k] - sizes[groups[k]].sum() for k in range(count)]
    bounds = np.searchsorted(np.cumsum(sizes[sweep]), np.cumsum(remaining)[:-1], side="right")
    return [np.concatenate([group, run]) for group, run in zip(groups, np.split(sweep, bounds))]


def tree_tour(points):
    """Visit a minimum spanning tree from point 0, even depths on the way down
    and odd depths on the way back, so each step spans at most three edges."""
    count = len(points)
    parent = np.zeros(count, int)
    reach = distance(points, points[0])
    inside = np.zeros(count, bool)
    inside[0] = True
    reach[0] = np.inf
    for _ in range(count - 1):
        node = int(np.argmin(reach))
        inside[node] = True
        reach[node] = np.inf
        closer = ~inside & (distance(points, points[node]) < reach)
        reach[closer] = distance(points[closer], points[node])
        parent[closer] = node
    children = [[] for _ in range(count)]
    for node in range(1, count):
        children[parent[node]].append(node)
    tour = []
    stack = [(0, 0, False)]
    while stack:
        node, depth, leaving = stack.pop()
        if leaving:
            tour.append(node)
            continue
        if depth % 2 == 0:
            tour.append(node)
        else:
            stack.append((node, depth, True))
        for child in children[node][::-1]:
            stack.append((child, depth + 1, False))
    return np.array(tour)


def two_opt(points, tour):
    n = len(tour)
    improved = True
    while improved:
        improved = False
        for i in range(n - 2):
            a = points[tour[i]]
            b = points[tour[i + 1]]
            c = points[tour[i + 2:]]
            d = points[np.append(tour[i + 3:], tour[0])]
            gain = cost(a, b) + cost(c, d) - cost(a[None, :], c) - cost(b[None, :], d)
            if i == 0:
                gain[-1] = 0.0
            j = int(np.argmax(gain))
            if gain[j] > 1e-6:
                j += i + 2
                tour[i + 1:j + 1] = tour[i + 1:j + 1][::-1]
                improved = True
    return tour


def relocate(points, tour):
    """Move single units between other neighbours where that shortens the tour."""
    improved = False
    position = 1
    while position < len(tour):
        n = len(tour)
        before = points[tour[position - 1]]
        unit = points[tour[position]]
        after = points[tour[(position + 1) % n]]
        saving = cost(before, unit) + cost(unit, after) - cost(before, after)
        rest = np.delete(tour, position)
        a = points[rest]
        b = points[np.roll(rest, -1)]
        extra = cost(a, unit[None, :]) + cost(unit[None, :], b) - cost(a, b)
        slot = int(np.argmin(extra))
        if saving - extra[slot] > 1e-6:
            tour = np.insert(rest, slot + 1, tour[position])
            improved = True
        position += 1
    return tour, improved


def tour_of(points, head, picked):
    """Units of one chain in order from its head and back to it."""
    stops = np.vstack([head[None, :], points[picked]])
    tour = two_opt(stops, tree_tour(stops))
    for _ in range(5):
        tour, improved = relocate(stops, tour)
        if not improved:
            break
        tour = two_opt(stops, tour)
    tour = np.roll(tour, -int(np.where(tour == 0)[0][0]))[1:]
    return picked[tour - 1]


def main(source, target):
    chains = []
    units = []
    strip = None
    for line in open(source):
        fields = line.split()
        if fields[0] == "chain":
            chains.append((fields[1], int(fields[2]), float(fields[3]), float(fields[4])))
        elif fields[0] == "strip":
            strip = (float(fields[1]), np.array([float(field) for field in fields[2:]]))
        elif fields[0] == "unit":
            units.append((int(fields[1]), float(fields[2]), float(fields[3])))
        else:
            raise SystemExit(f"unparsed line: {line.strip()}")
    sizes = np.array([unit[0] for unit in units], float)
    points = np.array([unit[1:] for unit in units])
    heads = np.array([chain[2:] for chain in chains])
    total = sizes.sum()
    quota = np.array([total // len(chains) + (k < total % len(chains)) for k in range(len(chains))])

    # channels take strips of the core from west to east, as many flops as their chains
    channels = sorted({chain[1] for chain in chains}, key=lambda c: np.mean([chain[2] for chain in chains if chain[1] == c]))
    members = {c: [k for k, chain in enumerate(chains) if chain[1] == c] for c in channels}
    # units in the strip go with the channel of their nearest waypoint, so
    # that the chains which take them also take the way down to the band
    across = points[:, 0].copy()
    if strip is not None:
        above = points[:, 1] > strip[0]
        nearest = np.argmin(np.abs(points[above, 0][:, None] - strip[1][None, :]), axis=1)
        across[above] = strip[1][nearest]
    west = np.argsort(across, kind="stable")
    bounds = np.searchsorted(np.cumsum(sizes[west]), np.cumsum([quota[members[c]].sum() for c in channels])[:-1], side="right")
    strips = np.split(west, bounds)

    picked = {}
    for channel, strip in zip(channels, strips):
        ring = members[channel]
        groups = sectors(points[strip], sizes[strip], heads[ring].mean(axis=0), quota[ring])
        for k, group in zip(ring, groups):
            picked[k] = strip[group]

    with open(target, "w") as out:
        for k, chain in enumerate(chains):
            tour = tour_of(points, heads[k], picked[k])
            out.write(chain[0] + " " + " ".join(str(int(unit)) for unit in tour) + "\n")


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
