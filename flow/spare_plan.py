#!/usr/bin/env python3
import argparse
import math
import sys

import numpy

# demand kinds: the point set, the reach that a cluster centre must be within
KINDS = ("register", "pin", "row")


def read_layout(path):
    layout = {"rows": [], "keep_out": [], "register": [], "pin": [], "units": None}
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            key, values = words[0], words[1:]
            if key == "units":
                layout["units"] = int(values[0])
            elif key == "row_height":
                layout["row_height"] = int(values[0])
            elif key == "cluster":
                layout["cluster"] = tuple(int(value) for value in values)
            elif key == "row":
                layout["rows"].append(tuple(int(value) for value in values))
            elif key == "keep_out":
                layout["keep_out"].append(tuple(int(value) for value in values))
            elif key in ("register", "pin"):
                layout[key].append((int(values[0]), int(values[1])))
            else:
                raise ValueError(f"{path}: unknown line {line.strip()}")
    if not layout["rows"] or not layout["register"] or layout["units"] is None:
        raise ValueError(f"{path}: no rows, registers or units")
    return layout


def row_points(layout, step):
    points = []
    row_height = layout["row_height"]
    for y, x_min, x_max in layout["rows"]:
        if (y // row_height) % 3:
            continue
        x = x_min
        while x < x_max:
            points.append((x, y + row_height // 2))
            x += step
        points.append((x_max, y + row_height // 2))
    return points


def candidates(layout, step):
    # a cluster centre that leaves its box inside three rows and clear of every keep-out
    width, height = layout["cluster"]
    row_height = layout["row_height"]
    pieces = {}
    for y, x_min, x_max in layout["rows"]:
        pieces.setdefault(y, []).append((x_min, x_max))
    keep_out = numpy.array(layout["keep_out"], dtype=float).reshape(-1, 4)
    found = []
    for y in sorted(pieces):
        if (y // row_height) % 3:
            continue
        lines = [pieces.get(y + index * row_height, []) for index in range(height // row_height)]
        if not all(lines):
            continue
        for x_min, x_max in pieces[y]:
            x = x_min
            while x + width <= x_max:
                inside = all(any(low <= x and x + width <= high for low, high in line) for line in lines)
                box = (x, y, x + width, y + height)
                clear = not numpy.any((keep_out[:, 0] < box[2]) & (keep_out[:, 2] > box[0]) &
                                      (keep_out[:, 1] < box[3]) & (keep_out[:, 3] > box[1]))
                if inside and clear:
                    found.append((x + width / 2, y + height / 2))
                x += step
    return numpy.array(found, dtype=float)


def coverage(centres, points, reach):
    # for each centre, the indices of the points within reach, bucketed by a grid
    points = numpy.asarray(points, dtype=float)
    bucket = reach
    keys = {}
    for index, (x, y) in enumerate(points):
        keys.setdefault((int(x // bucket), int(y // bucket)), []).append(index)
    keys = {key: numpy.array(value) for key, value in keys.items()}
    covered = []
    for x, y in centres:
        column, row = int(x // bucket), int(y // bucket)
        near = [keys[(column + dx, row + dy)] for dx in (-1, 0, 1) for dy in (-1, 0, 1) if (column + dx, row + dy) in keys]
        if not near:
            covered.append(numpy.array([], dtype=int))
            continue
        near = numpy.concatenate(near)
        distance = numpy.hypot(points[near, 0] - x, points[near, 1] - y)
        covered.append(near[distance <= reach])
    return covered


def plan(layout, reaches, sample_step, candidate_step):
    # row points stand a sample step apart along every third row, so the
    # reach shrinks by half the diagonal between them
    reaches = dict(reaches)
    reaches["row"] -= math.hypot(sample_step, 3 * layout["row_height"]) / 2
    centres = candidates(layout, candidate_step)
    if not len(centres):
        raise ValueError("no place for a cluster")
    demands = {
        "register": sorted(set(layout["register"])),
        "pin": layout["pin"],
        "row": row_points(layout, sample_step),
    }

    # one index space over every kind of demand
    offsets = {}
    total = 0
    covers = [[] for _ in centres]
    for kind in KINDS:
        offsets[kind] = total
        for index, covered in enumerate(coverage(centres, demands[kind], reaches[kind])):
            covers[index].append(covered + total)
        total += len(demands[kind])
    covers = [numpy.concatenate(parts) for parts in covers]
    reachable = numpy.zeros(total, dtype=bool)
    for covered in covers:
        reachable[covered] = True
    if not reachable.all():
        missing = numpy.flatnonzero(~reachable)
        names = []
        for index in missing[:5]:
            for kind in reversed(KINDS):
                if index >= offsets[kind]:
                    names.append(f"{kind} {demands[kind][index - offsets[kind]]}")
                    break
        raise ValueError(f"{len(missing)} demand points out of every cluster's reach, such as {', '.join(names)}")

    # Greedy cover, one kind at a time from the shortest reach, since the
    # registers need the densest clusters and the rows then need few more.
    # Clusters that others make redundant are dropped at the end.
    uncovered = numpy.ones(total, dtype=bool)
    chosen = []
    for kind in KINDS:
        part = numpy.zeros(total, dtype=bool)
        part[offsets[kind]:offsets[kind] + len(demands[kind])] = True
        for index in chosen:
            uncovered[covers[index]] = False
        while (uncovered & part).any():
            wanted = uncovered & part
            gains = numpy.array([numpy.count_nonzero(wanted[covered]) for covered in covers])
            best = int(numpy.argmax(gains))
            chosen.append(best)
            uncovered[covers[best]] = False
        print(f"spare plan: {len(chosen)} clusters after the {kind} points")
    counts = numpy.zeros(total, dtype=int)
    for index in chosen:
        counts[covers[index]] += 1
    for index in sorted(chosen, key=lambda index: len(covers[index])):
        if numpy.all(counts[covers[index]] > 1):
            counts[covers[index]] -= 1
            chosen.remove(index)

    # Then take out one cluster at a time where moving a single neighbour
    # covers what the two left bare.
    reach_of = numpy.zeros(total)
    points = numpy.zeros((total, 2))
    for kind in KINDS:
        reach_of[offsets[kind]:offsets[kind] + len(demands[kind])] = reaches[kind]
        points[offsets[kind]:offsets[kind] + len(demands[kind])] = numpy.asarray(demands[kind], dtype=float).reshape(-1, 2)
    improved = True
    while improved:
        improved = False
        for removed in sorted(chosen, key=lambda index: len(covers[index])):
            counts[covers[removed]] -= 1
            if numpy.all(counts[covers[removed]] > 0):
                chosen.remove(removed)
                improved = True
                break
            neighbours = sorted((index for index in chosen if index != removed),
                                key=lambda index: math.dist(centres[index], centres[removed]))[:8]
            moved = False
            for neighbour in neighbours:
                counts[covers[neighbour]] -= 1
                bare = numpy.union1d(covers[removed], covers[neighbour])
                bare = bare[counts[bare] == 0]
                if len(bare):
                    anchor = bare[numpy.argmin(reach_of[bare])]
                    near = numpy.flatnonzero(numpy.hypot(centres[:, 0] - points[anchor, 0],
                                                         centres[:, 1] - points[anchor, 1]) <= reach_of[anchor])
                    need = numpy.zeros(total, dtype=bool)
                    need[bare] = True
                    for candidate in near:
                        if numpy.count_nonzero(need[covers[candidate]]) == len(bare):
                            counts[covers[candidate]] += 1
                            chosen.remove(removed)
                            chosen[chosen.index(neighbour)] = int(candidate)
                            moved = True
                            break
                if moved:
                    break
                counts[covers[neighbour]] += 1
            if moved:
                improved = True
                break
            counts[covers[removed]] += 1
    return [tuple(centres[index]) for index in chosen], {kind: len(demands[kind]) for kind in KINDS}


def main():
    parser = argparse.ArgumentParser(description="spare cluster centres that cover registers, pins and rows")
    parser.add_argument("layout")
    parser.add_argument("plan")
    parser.add_argument("--register-reach", type=float, required=True)
    parser.add_argument("--pin-reach", type=float, required=True)
    parser.add_argument("--row-reach", type=float, required=True)
    parser.add_argument("--sample-step", type=float, default=10.0)
    parser.add_argument("--candidate-step", type=float, default=10.0)
    arguments = parser.parse_args()
    try:
        layout = read_layout(arguments.layout)
        units = layout["units"]
        reaches = {"register": arguments.register_reach * units, "pin": arguments.pin_reach * units,
                   "row": arguments.row_reach * units}
        centres, counts = plan(layout, reaches, int(arguments.sample_step * units), int(arguments.candidate_step * units))
    except (OSError, ValueError) as error:
        print(f"spare plan: {error}")
        return 1
    with open(arguments.plan, "w") as stream:
        for x, y in sorted(centres, key=lambda centre: (centre[1], centre[0])):
            stream.write(f"{int(round(x))} {int(round(y))}\n")
    print(f"spare plan: {len(centres)} clusters cover {counts['register']} register points within "
          f"{arguments.register_reach:g} um, {counts['pin']} pins within {arguments.pin_reach:g} um and "
          f"{counts['row']} row points within {arguments.row_reach:g} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
