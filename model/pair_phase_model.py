#!/usr/bin/env python3
"""Loads, broadcasts and cycles of the broadcast pair phase (before the block pair phase) and of 2 x 2 cell blocks, for tiles printed by the top bench (+points)."""

import argparse
import collections
import sys

FORWARD = [(dx, dy, 1) for dx in (-1, 0, 1) for dy in (-1, 0, 1)] + [(dx, 1, 0) for dx in (-1, 0, 1)] + [(1, 0, 0)]


def morton(x, y, z):
    key = 0
    for b in range(8):
        key |= ((x >> b) & 1) << (3 * b) | ((y >> b) & 1) << (3 * b + 1) | ((z >> b) & 1) << (3 * b + 2)
    return key


def read_tiles(path):
    tiles = collections.OrderedDict()
    for line in open(path):
        if line.startswith("POINT "):
            _, name, index, x, y, z = line.split()
            tiles.setdefault(name, []).append((int(index), int(x), int(y), int(z)))
    if not tiles:
        sys.exit(f"{path}: no POINT lines (run the bench with +points)")
    return {name: [p[1:] for p in sorted(points)] for name, points in tiles.items()}


def sorted_points(points, shift):
    cells = [tuple((c >> shift) & 255 for c in p) for p in points]
    low = [min(c[a] for c in cells) for a in range(3)]
    move = (low[0] & ~7, low[1] & ~7, low[2] & ~3)
    moved = [tuple((c[a] - move[a]) & 255 for a in range(3)) for c in cells]
    return [points[i] for i in sorted(range(len(points)), key=lambda i: (morton(*moved[i]), i))]


def joined_share(passes, points, threshold):
    """Share of the tests, home by home in each pass, whose two points an immediate union has already joined."""
    parent = list(range(len(points)))

    def find(a):
        while parent[a] != a:
            parent[a] = parent[parent[a]]
            a = parent[a]
        return a

    tests = joined = 0
    for first, stop, lanes in passes:
        for h in range(first, stop):
            for lane in lanes:
                if h not in lane[1]:
                    continue
                tests += 1
                c = lane[0]
                if find(h) == find(c):
                    joined += 1
                elif sum((points[h][k] - points[c][k]) ** 2 for k in range(3)) <= threshold:
                    parent[find(c)] = find(h)
    return joined / tests


def sorted_runs(points, shift):
    cells = [tuple((c >> shift) & 255 for c in p) for p in points]
    low = [min(c[a] for c in cells) for a in range(3)]
    move = (low[0] & ~7, low[1] & ~7, low[2] & ~3)
    moved = [tuple((c[a] - move[a]) & 255 for a in range(3)) for c in cells]
    order = sorted(range(len(points)), key=lambda i: (morton(*moved[i]), i))
    runs = []
    for position, i in enumerate(order):
        if runs and runs[-1][0] == moved[i]:
            runs[-1][2] = position + 1
        else:
            runs.append([moved[i], position, position + 1])
    return runs, {r[0]: (r[1], r[2]) for r in runs}


def as_built(runs, index):
    """Passes of the broadcast pair phase, each lane as (position, homes, from, until) as its pair stream ranged it."""
    passes = []
    r = 0
    while r < len(runs):
        head = runs[r]
        x0, y0, z0 = head[0]
        pair = r + 1 < len(runs) and x0 != 255 and runs[r + 1][0] == (x0 + 1, y0, z0)
        start = head[1]
        end = runs[r + 1][2] if pair else head[2]
        split = runs[r + 1][1] if pair else end
        first = start
        while first < end:
            stop = min(first + 16, end)
            lanes = []
            for k in range(19 if pair else 14):
                if pair and k >= 15:
                    own, column, row = False, 3, k - 15
                elif not pair and k >= 10:
                    own, column, row = False, 2, k - 10
                else:
                    own = k % 5 == 0
                    column = k // 5 + 1 if own else k // 5
                    row = 0 if own else k % 5 - 1
                x, y, z = (x0 - 1 + column) & 255, y0, z0
                if not own:
                    dy, dz = [(-1, 1), (0, 1), (1, 1), (1, 0)][row]
                    y, z = (y + dy) & 255, (z + dz) & 255
                home = own and (column == 1 or (pair and column == 2))
                if home:
                    cell = (start, split) if column == 1 else (split, end)
                elif (x, y, z) in index:
                    cell = index[(x, y, z)]
                else:
                    continue
                for p in range(*cell):
                    low = first if column != 3 else (512 if split >= stop else max(split, first))
                    if home:
                        high = min(p, stop)
                    elif (own and column == 2) or (not own and column == 0):
                        high = min(split, stop)
                    else:
                        high = stop
                    homes = frozenset(range(low, high)) if low < stop else frozenset()
                    lanes.append((p, homes, 31 if low >= stop else low - first, high - first if high > first else 0))
            passes.append((first, stop, lanes))
            first = stop
        r += 2 if pair else 1
    return passes


def blocks(runs, index, pass_homes):
    """Passes of 2 x 2 cell blocks in x and y, candidates listed by the homes they meet."""
    passes = []
    r = 0
    while r < len(runs):
        block = (runs[r][0][0] // 2, runs[r][0][1] // 2, runs[r][0][2])
        q = r
        while q < len(runs) and (runs[q][0][0] // 2, runs[q][0][1] // 2, runs[q][0][2]) == block:
            q += 1
        home_cells = {tuple(h[0]): (h[1], h[2]) for h in runs[r:q]}
        met = {}
        for h in home_cells:
            for d in FORWARD:
                c = tuple((h[a] + d[a]) & 255 for a in range(3))
                if c not in home_cells and c in index:
                    met.setdefault(c, set()).add(h)
        first, end = runs[r][1], runs[q - 1][2]
        while first < end:
            stop = min(first + pass_homes, end)
            lanes = [(p, frozenset(range(first, min(p, stop)))) for p in range(runs[r][1], end)]
            lanes = [(p, m, min(m) - first if m else 31, max(m) + 1 - first if m else 0) for p, m in lanes]
            others = []
            for c, cells in met.items():
                homes = set()
                for h in cells:
                    homes |= set(range(max(home_cells[h][0], first), min(home_cells[h][1], stop)))
                others += [(min(homes, default=99), max(homes, default=99), p, frozenset(homes)) for p in range(*index[c])]
            lanes += [(o[2], o[3], o[0] - first if o[3] else 31, o[1] + 1 - first if o[3] else 0)
                      for o in sorted(others, key=lambda o: (o[0], o[1], o[2]))]
            passes.append((first, stop, lanes))
            first = stop
        r = q
    return passes


def broadcasts_of(window, width):
    if width == 1:
        return len(window[0][1])
    return max(0, max(lane[3] for lane in window) - min(lane[2] for lane in window))


def counts(passes, width):
    """Windows of width lanes in list order, each broadcast over the range of homes its lanes meet."""
    result = collections.Counter()
    for first, stop, lanes in passes:
        result["loads"] += len(lanes)
        for w in range(0, len(lanes), width):
            window = lanes[w:w + width]
            broadcasts = broadcasts_of(window, width)
            if broadcasts == 0:
                continue
            result["windows"] += 1
            result["broadcasts"] += broadcasts
            result["short"] += broadcasts <= 2
            result["tests"] += sum(len(lane[1]) for lane in window)
    return result


def cycles(passes, runs, engines, width, windows, slots, ring, latency=4, tail=6):
    """Pair-phase cycles with a loader of two points a cycle within one cell, and no union back-pressure."""
    cell_of = {}
    for number, run in enumerate(runs):
        for p in range(run[1], run[2]):
            cell_of[p] = number
    lanes = []
    window_list = []
    pass_size = []
    for pid, (first, stop, pass_lanes) in enumerate(passes):
        pass_size.append(stop - first)
        base = len(lanes)
        lanes += [(pid, cell_of[lane[0]]) for lane in pass_lanes]
        for w in range(0, len(pass_lanes), width):
            window = pass_lanes[w:w + width]
            window_list.append((pid, range(base + w, base + w + len(window)), broadcasts_of(window, width)))
    window_of = {}
    for number, (_, members, _) in enumerate(window_list):
        for i in members:
            window_of[i] = number
    pass_windows = collections.Counter(w[0] for w in window_list)
    loaded = [None] * len(lanes)
    engine_of = {}
    assigned = [0] * engines
    used = [0] * engines
    queue = [collections.deque() for _ in range(engines)]
    current = [None] * engines
    remaining = [0] * engines
    free_at = collections.defaultdict(list)
    release_at = collections.defaultdict(list)
    finished = collections.Counter()
    held = 0
    opened = set()
    cycle = 0
    next_lane = 0
    done = 0
    while done < len(window_list):
        for k in free_at.pop(cycle, []):
            used[k] -= 1
        for pid in release_at.pop(cycle, []):
            held -= pass_size[pid]
        issued = 0
        while issued < 2 and next_lane < len(lanes):
            pid, cell = lanes[next_lane]
            w = window_of[next_lane]
            if issued == 1 and cell != lanes[next_lane - 1][1]:
                break
            if w not in engine_of:
                free = [k for k in range(engines) if assigned[k] < windows and used[k] < slots]
                if not free:
                    break
                k = min(free, key=lambda k: (assigned[k], k))
                engine_of[w] = k
                assigned[k] += 1
                used[k] += 1
                queue[k].append(w)
            if pid not in opened:
                if held + pass_size[pid] > ring:
                    break
                opened.add(pid)
                held += pass_size[pid]
            loaded[next_lane] = cycle + latency
            next_lane += 1
            issued += 1
        for k in range(engines):
            if current[k] is None and queue[k]:
                pid, members, broadcasts = window_list[queue[k][0]]
                if all(loaded[i] is not None and loaded[i] <= cycle for i in members):
                    current[k] = queue[k].popleft()
                    remaining[k] = broadcasts
            if current[k] is not None:
                remaining[k] = max(0, remaining[k] - 1)
                if remaining[k] == 0:
                    pid = window_list[current[k]][0]
                    assigned[k] -= 1
                    free_at[cycle + tail].append(k)
                    finished[pid] += 1
                    if finished[pid] == pass_windows[pid]:
                        release_at[cycle + tail].append(pid)
                    current[k] = None
                    done += 1
        cycle += 1
    return cycle


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("logs", nargs="+")
    parser.add_argument("--shift", type=int, default=4)
    parser.add_argument("--threshold", type=int, default=256)
    args = parser.parse_args()
    print("tile, broadcast pair phase: loads windows broadcasts tests short cycles joined | 2x2 blocks of 32 homes, 8 lanes: loads cycles (ring 32, 48)")
    for path in args.logs:
        for name, points in read_tiles(path).items():
            runs, index = sorted_runs(points, args.shift)
            built = as_built(runs, index)
            c = counts(built, 4)
            built_cycles = cycles(built, runs, engines=2, width=4, windows=3, slots=4, ring=16)
            proposed = blocks(runs, index, 32)
            p = counts(proposed, 1)
            if p["tests"] != c["tests"]:
                sys.exit(f"{path} {name}: the blocks test {p['tests']} pairs, the built phase {c['tests']}")
            ring32 = cycles(proposed, runs, engines=8, width=1, windows=4, slots=6, ring=32)
            ring48 = cycles(proposed, runs, engines=8, width=1, windows=4, slots=6, ring=48)
            joined = joined_share(built, sorted_points(points, args.shift), args.threshold)
            print(f"{path}:{name}, {c['loads']} {c['windows']} {c['broadcasts']} {c['tests']} {c['short']} {built_cycles} {joined:.0%}"
                  f" | {p['loads']} {ring32} {ring48}")


if __name__ == "__main__":
    main()
