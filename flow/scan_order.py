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


def sectors(points, sizes, mouth, quotas, blocks):
    """Split a channel's units among its chains. Near the mouth the chains
    take the units in turn, so that all of them pass a narrow neck between
    empty ground. Beyond that each takes a run of the shortest-path tree from
    the mouth, its subtrees swept from east through north to west. A block
    goes whole to the chain whose run holds most of it."""
    count = len(quotas)
    cost_to, parent = paths(points, mouth)
    blocked = np.zeros(len(points), bool)
    for block in blocks:
        blocked[block] = True
    rank = np.argsort(cost_to)
    shared = rank[~blocked[rank]][:SHARED * count]
    groups = [shared[k::count] for k in range(count)]

    direction = np.arctan2(points[:, 1] - mouth[1], points[:, 0] - mouth[0])
    near = np.zeros(len(points), bool)
    near[shared] = True
    children = [[] for _ in points]
    roots = []
    for node in rank[~near[rank]]:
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

    def runs(order, remaining):
        bounds = np.searchsorted(np.cumsum(sizes[order]), np.cumsum(remaining)[:-1], side="right")
        return np.split(order, bounds)

    remaining = np.array([quotas[k] - sizes[groups[k]].sum() for k in range(count)])
    owner = np.zeros(len(points), int)
    for k, run in enumerate(runs(sweep, remaining)):
        owner[run] = k
    whole = [[] for _ in range(count)]
    for block in blocks:
        k = int(np.argmax(np.bincount(owner[block], weights=sizes[block], minlength=count)))
        whole[k].append(block)
        remaining[k] -= sizes[block].sum()
        if remaining[k] < 0:
            raise SystemExit(f"scan_order: {int(sizes[block].sum())} flops beyond a channel mouth exceed a chain's quota")
    rest = runs(sweep[~blocked[sweep]], remaining)
    return [np.concatenate([groups[k], rest[k], *whole[k]]) for k in range(count)]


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
    blocks = []
    if strip is not None:
        above = points[:, 1] > strip[0]
        nearest = np.argmin(np.abs(points[:, 0][:, None] - strip[1][None, :]), axis=1)
        across[above] = strip[1][nearest[above]]
        # a channel's waypoints, the flops within 20 um of its mouth and a hop
        # below the strip, let one chain in and out of the strip, so that chain
        # takes them together with the strip units nearest the mouth
        below = (points[:, 1] <= strip[0]) & (points[:, 1] > strip[0] - LIMIT)
        for mouth, x in enumerate(strip[1]):
            waypoints = below & (np.abs(points[:, 0] - x) < 20.0)
            blocks.append(np.where((above & (nearest == mouth)) | waypoints)[0])
    west = np.argsort(across, kind="stable")
    bounds = np.searchsorted(np.cumsum(sizes[west]), np.cumsum([quota[members[c]].sum() for c in channels])[:-1], side="right")
    shares = np.split(west, bounds)

    picked = {}
    for channel, share in zip(channels, shares):
        ring = members[channel]
        inside = [np.where(np.isin(share, block))[0] for block in blocks]
        groups = sectors(points[share], sizes[share], heads[ring].mean(axis=0), quota[ring], [block for block in inside if len(block)])
        for k, group in zip(ring, groups):
            picked[k] = share[group]

    tours = [list(tour_of(points, heads[k], picked[k])) for k in range(len(chains))]
    tours = mend_long_hops(points, sizes, heads, tours, quota)

    # an order over the limit fails the stitch stage here
    problems = []
    for k, chain in enumerate(chains):
        path = np.vstack([heads[k][None, :], points[tours[k]], heads[k][None, :]])
        for position in np.where(distance(path[:-1], path[1:]) > LIMIT)[0]:
            problems.append(f"chain {chain[0]}: hop of {distance(path[position], path[position + 1]):.1f} um "
                            f"from {path[position].round(1).tolist()} to {path[position + 1].round(1).tolist()}")
    loads = [sizes[tour].sum() for tour in tours]
    if max(loads) - min(loads) > 5:
        problems.append(f"chains out of balance: {' '.join(str(int(load)) for load in loads)} flops")
    if problems:
        raise SystemExit("scan_order: no order within the limits\n" + "\n".join(problems))
    with open(target, "w") as out:
        for k, chain in enumerate(chains):
            out.write(chain[0] + " " + " ".join(str(int(unit)) for unit in tours[k]) + "\n")


def mend_long_hops(points, sizes, heads, tours, quota, slack=2):
    """A unit with a hop over the limit on either side moves to the place in
    any chain where both its hops and the gap it leaves stay within the limit,
    the chains keeping within a few flops of their quota."""
    def stops(k):
        return np.vstack([heads[k][None, :], points[tours[k]], heads[k][None, :]])

    load = [sizes[tour].sum() for tour in tours]
    for _ in range(4):
        moved = False
        for k in range(len(tours)):
            position = 0
            while position < len(tours[k]):
                path = stops(k)
                unit = tours[k][position]
                before, here, after = path[position], path[position + 1], path[position + 2]
                if max(distance(before, here), distance(here, after)) <= LIMIT or distance(before, after) > LIMIT:
                    position += 1
                    continue
                best = None
                for m in range(len(tours)):
                    if m != k and load[m] + sizes[unit] > quota[m] + slack:
                        continue
                    if m != k and load[k] - sizes[unit] < quota[k] - slack:
                        continue
                    other = stops(m) if m != k else np.delete(path, position + 1, axis=0)
                    a = other[:-1]
                    b = other[1:]
                    into = distance(a, here[None, :])
                    out = distance(here[None, :], b)
                    fits = (into <= LIMIT) & (out <= LIMIT)
                    if not fits.any():
                        continue
                    extra = np.where(fits, into + out - distance(a, b), np.inf)
                    slot = int(np.argmin(extra))
                    if best is None or extra[slot] < best[0]:
                        best = (extra[slot], m, slot)
                if best is None:
                    position += 1
                    continue
                _, m, slot = best
                del tours[k][position]
                tours[m].insert(slot, unit)
                load[k] -= sizes[unit]
                load[m] += sizes[unit]
                moved = True
        # a gap that no single move closes takes a unit of another chain
        # that lies within a hop of both its ends
        for k in range(len(tours)):
            position = 0
            while position <= len(tours[k]):
                path = stops(k)
                a, b = path[position], path[position + 1]
                if distance(a, b) <= LIMIT:
                    position += 1
                    continue
                best = None
                for m in range(len(tours)):
                    if m == k or load[m] <= quota[m] - slack:
                        continue
                    other = stops(m)
                    candidates = other[1:-1]
                    bridge = (distance(candidates, a[None, :]) <= LIMIT) & (distance(candidates, b[None, :]) <= LIMIT)
                    closes = distance(other[:-2], other[2:]) <= LIMIT
                    usable = np.where(bridge & closes)[0]
                    for index in usable:
                        unit = tours[m][index]
                        if load[k] + sizes[unit] > quota[k] + slack:
                            continue
                        score = distance(a, candidates[index]) + distance(candidates[index], b)
                        if best is None or score < best[0]:
                            best = (score, m, index)
                if best is None:
                    position += 1
                    continue
                _, m, index = best
                unit = tours[m].pop(index)
                tours[k].insert(position, unit)
                load[m] -= sizes[unit]
                load[k] += sizes[unit]
                moved = True
                position += 1
        if not moved:
            break
    return tours


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
