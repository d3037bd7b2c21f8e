# Lines in: "chain CHAIN CHANNEL X Y" with the place of the chain's end flops,
# and "unit FLOPS X Y" for a flop or a synchronizer pair kept together.
# Lines out: "CHAIN i j k ...", the unit indices of each chain from its head.
import math
import sys

import numpy as np

LIMIT = 120.0
HOP = 190.0


def cost(a, b):
    distance = np.abs(a[..., 0] - b[..., 0]) + np.abs(a[..., 1] - b[..., 1])
    return distance + 20.0 * np.maximum(distance - LIMIT, 0.0)


def share(points, sizes, mouths, quotas):
    """Assign units to channels, each near its mouth, filling each quota."""
    distance = np.abs(points[:, None, 0] - mouths[None, :, 0]) + np.abs(points[:, None, 1] - mouths[None, :, 1])
    price = np.zeros(len(mouths))
    for _ in range(2000):
        choice = np.argmin(distance + price[None, :], axis=1)
        load = np.bincount(choice, weights=sizes, minlength=len(mouths))
        if np.all(np.abs(load - quotas) <= 2):
            break
        price += 2.0 * (load - quotas) / quotas * 50.0
    # settle the last few units by their cheapest move
    for _ in range(len(points)):
        load = np.bincount(choice, weights=sizes, minlength=len(mouths))
        over = np.where(load - quotas > 1)[0]
        under = np.where(quotas - load > 1)[0]
        if not len(over) or not len(under):
            break
        members = np.where(np.isin(choice, over))[0]
        extra = distance[members][:, under] - distance[members, choice[members]][:, None]
        k, target = np.unravel_index(np.argmin(extra), extra.shape)
        choice[members[k]] = under[target]
    return choice


def sectors(points, sizes, mouth, quotas):
    """Split a channel's units into sectors around its mouth by angle."""
    angle = np.arctan2(np.maximum(points[:, 1] - mouth[1], 0.0), points[:, 0] - mouth[0])
    order = np.argsort(angle, kind="stable")
    groups = []
    start = 0
    for quota in quotas[:-1]:
        count = 0
        stop = start
        while stop < len(order) and count < quota:
            count += sizes[order[stop]]
            stop += 1
        groups.append(order[start:stop])
        start = stop
    groups.append(order[start:])
    return groups


def apart(points, heads, chain_of, k):
    """Units of chain k that short hops join to a unit in reach of its head, and the others."""
    mine = np.where(chain_of == k)[0]
    if not len(mine):
        return mine, mine
    near = (np.abs(points[mine, None, 0] - points[None, mine, 0]) + np.abs(points[mine, None, 1] - points[None, mine, 1])) <= LIMIT
    from_head = np.abs(points[mine] - heads[k]).sum(axis=1)
    reached = from_head <= HOP
    reached[int(np.argmin(from_head))] = True
    while True:
        grown = reached | near[reached].any(axis=0)
        if grown.sum() == reached.sum():
            break
        reached = grown
    return mine[reached], mine[~reached]


def gather(points, sizes, heads, chain_of, fixed):
    """Hand each unit cut off from the rest of its chain to a chain around it,
    in exchange for that chain's unit nearest to the rest where there is one."""
    for _ in range(20):
        moved = False
        for k in range(len(heads)):
            rest, strays = apart(points, heads, chain_of, k)
            for unit in strays:
                distance = np.abs(points[:, 0] - points[unit, 0]) + np.abs(points[:, 1] - points[unit, 1])
                best = None
                for there in set(chain_of[(distance <= LIMIT) & (chain_of != k)]):
                    theirs = np.where((chain_of == there) & ~fixed)[0]
                    if not len(theirs):
                        continue
                    gap = (np.abs(points[theirs, None, 0] - points[None, rest, 0]) + np.abs(points[theirs, None, 1] - points[None, rest, 1])).min(axis=1)
                    pick = int(np.argmin(gap))
                    if gap[pick] <= LIMIT and (best is None or gap[pick] < best[0]):
                        best = (gap[pick], there, theirs[pick])
                if best is not None:
                    chain_of[unit] = best[1]
                    chain_of[best[2]] = k
                    moved = True
                    continue
                # no neighbour borders the rest: move the unit alone while the
                # chains stay within four flops of each other
                there = chain_of[int(np.argmin(np.where(chain_of == k, np.inf, distance)))]
                load = np.bincount(chain_of, weights=sizes, minlength=len(heads))
                load[k] -= sizes[unit]
                load[there] += sizes[unit]
                if load.max() - load.min() <= 4:
                    chain_of[unit] = there
                    moved = True
        if not moved:
            break
    return chain_of


def balance(points, sizes, chain_of, count, fixed):
    """Move units across chain borders, from the longest chain to a shorter
    neighbour, until the chains differ by at most two flops."""
    for _ in range(len(points)):
        load = np.bincount(chain_of, weights=sizes, minlength=count)
        if load.max() - load.min() <= 2:
            return chain_of
        moved = False
        for source in np.argsort(-load):
            mine = np.where((chain_of == source) & (sizes == 1) & ~fixed)[0]
            others = np.where(load[chain_of] < load[source] - 1)[0]
            if not len(mine) or not len(others):
                continue
            gap = np.abs(points[mine, None, 0] - points[None, others, 0]) + np.abs(points[mine, None, 1] - points[None, others, 1])
            a, b = np.unravel_index(np.argmin(gap), gap.shape)
            if gap[a, b] > LIMIT:
                continue
            chain_of[mine[a]] = chain_of[others[b]]
            moved = True
            break
        if not moved:
            return chain_of
    return chain_of


def nearest_tour(points):
    left = np.ones(len(points), bool)
    tour = [0]
    left[0] = False
    for _ in range(len(points) - 1):
        step = cost(points, points[tour[-1]][None, :])
        step[~left] = np.inf
        tour.append(int(np.argmin(step)))
        left[tour[-1]] = False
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


def order(points):
    tour = two_opt(points, nearest_tour(points))
    for _ in range(10):
        tour, improved = relocate(points, tour)
        if not improved:
            break
        tour = two_opt(points, tour)
    return tour


def tour_of(points, head, picked):
    """Units of one chain in order from its head and back."""
    stops = np.vstack([head[None, :], points[picked]])
    tour = order(stops)
    tour = np.roll(tour, -int(np.where(tour == 0)[0][0]))[1:]
    return picked[tour - 1]


def main(source, target):
    chains = []
    units = []
    for line in open(source):
        fields = line.split()
        if fields[0] == "chain":
            chains.append((fields[1], int(fields[2]), float(fields[3]), float(fields[4])))
        else:
            units.append((int(fields[1]), float(fields[2]), float(fields[3])))
    sizes = np.array([unit[0] for unit in units], float)
    points = np.array([unit[1:] for unit in units])
    total = sizes.sum()
    quota = np.array([math.floor(total / len(chains)) + (k < total % len(chains)) for k in range(len(chains))], float)

    channels = sorted({chain[1] for chain in chains})
    members = {channel: [k for k, chain in enumerate(chains) if chain[1] == channel] for channel in channels}
    mouths = np.array([[np.mean([chains[k][2] for k in members[c]]), np.mean([chains[k][3] for k in members[c]])] for c in channels])
    choice = share(points, sizes, mouths, np.array([quota[members[c]].sum() for c in channels]))

    chain_of = np.zeros(len(points), int)
    for index, channel in enumerate(channels):
        mine = np.where(choice == index)[0]
        lift = mouths[index] + [0.0, 150.0]
        groups = sectors(points[mine], sizes[mine], lift, [quota[k] for k in members[channel]])
        for k, group in zip(members[channel], groups):
            chain_of[mine[group]] = k
    # each chain leaves and returns through two units near its pins
    heads = np.array([[chain[2], chain[3]] for chain in chains])
    fixed = np.zeros(len(points), bool)
    for index, channel in enumerate(channels):
        ring = members[channel]
        distance = np.abs(points[:, 0] - mouths[index, 0]) + np.abs(points[:, 1] - mouths[index, 1])
        nearest = np.argsort(distance)[: 2 * len(ring)]
        angle = np.arctan2(points[nearest, 1] - mouths[index, 1], points[nearest, 0] - mouths[index, 0])
        for position, unit in enumerate(nearest[np.argsort(angle)]):
            chain_of[unit] = ring[position // 2]
            fixed[unit] = True
    chain_of = gather(points, sizes, heads, chain_of, fixed)
    chain_of = balance(points, sizes, chain_of, len(chains), fixed)
    chain_of = gather(points, sizes, heads, chain_of, fixed)

    tours = {k: tour_of(points, heads[k], np.where(chain_of == k)[0]) for k in range(len(chains))}

    # units that a tour reaches only across a long hop go, with the smaller
    # side of the tour, to the chain that passes nearest them; the chains are
    # balanced again, and the change stays when fewer or shorter long hops remain
    def hops_of(k):
        stops = np.vstack([heads[k], points[tours[k]], heads[k]])
        return np.abs(np.diff(stops, axis=0)).sum(axis=1)

    def score():
        inner = np.concatenate([hops_of(k)[1:-1] for k in range(len(chains))])
        return (int((inner > HOP).sum()), float(inner.max()))

    tried = set()
    for _ in range(30):
        current = score()
        if current[0] == 0:
            break
        candidates = []
        for k in range(len(chains)):
            hops = hops_of(k)
            for cut in np.where(hops[1:-1] > HOP)[0] + 1:
                if (k, int(tours[k][cut])) not in tried:
                    candidates.append((hops[cut], k, int(cut)))
        if not candidates:
            break
        _, k, cut = max(candidates)
        tried.add((k, int(tours[k][cut])))
        before, after = tours[k][:cut], tours[k][cut:]
        cluster = before if len(before) < len(after) else after
        others = np.where(chain_of != k)[0]
        gap = np.abs(points[cluster, None, 0] - points[None, others, 0]) + np.abs(points[cluster, None, 1] - points[None, others, 1])
        there = chain_of[others[np.unravel_index(np.argmin(gap), gap.shape)[1]]]
        saved = (chain_of.copy(), dict(tours))
        chain_of[cluster] = there
        chain_of = balance(points, sizes, chain_of, len(chains), fixed)
        for j in range(len(chains)):
            if not np.array_equal(np.sort(tours[j]), np.where(chain_of == j)[0]):
                tours[j] = tour_of(points, heads[j], np.where(chain_of == j)[0])
        if score() >= current:
            chain_of, tours = saved

    with open(target, "w") as out:
        for k, chain in enumerate(chains):
            out.write(chain[0] + " " + " ".join(str(int(unit)) for unit in tours[k]) + "\n")


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
