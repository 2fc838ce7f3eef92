#!/usr/bin/env python3
"""Plan clock shifts against the boundary-skew limit from the register pairs.

Reads the pairs.txt that `make boundary-skew BOUNDARY_SKEW_DUMP=1` writes for
each corner and groups every register into a clock domain: each slice's own
registers (their arrival taken relative to that slice's clk pin, which the
top's tree sets) and the top's areas (west block, channels 3|4 and 4|5, east
block), as the top's stations lie in the floorplan. For every ordered pair of
domains it keeps the range of (capture arrival - launch arrival) over the
pairs through all ports, and from that

  * the skew range that each domain pair has now,
  * the largest skew after the shifts given with --shift (slow-corner ps,
    scaled by --fast-ratio at the fast corner), optionally with an area's own
    spread scaled by --compress (a model of levelling its leaves),
  * the smallest largest skew that any shifts could give (a lower bound on
    what the top's tree can reach, since a domain's own spread stays).

Clock gates are left out, as the check leaves them out.

  skew_plan.py SLOW_PAIRS FAST_PAIRS [--shift S4=-48.7 ...] [--compress W=0.47 ...]
"""
import argparse
import collections
import sys

# Top registers by instance name, as the floorplan places the stations.
AREAS = {
    "u_ar_mid_": "M34",    # AR mid stations, channel 3|4
    "u_r_mid_": "M34",     # R mid stations, channel 3|4
    "u_tile_mid_": "M45",  # tile mid stations, channel 4|5
    "u_tile_east_": "E",   # tile east stations, east block
}
WEST = "W"  # every other top register sits in the west block


def domain(register):
    if register.startswith("u_slice_"):
        return "S" + register[len("u_slice_")]
    prefix = register.split("/")[0].rstrip("0123456789")
    return AREAS.get(prefix, WEST)


def read_pairs(path):
    pins = {}
    ports = []
    current = None
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "pin":
                if len(fields) != 3:
                    sys.exit(f"{path}:{number}: slice pin without an arrival")
                pins["S" + fields[1][len("u_slice_"):]] = float(fields[2])
            elif fields[0] == "port":
                current = {"launch": [], "capture": []}
                ports.append(current)
            elif fields[0] in ("launch", "capture") and len(fields) == 4:
                if current is None:
                    sys.exit(f"{path}:{number}: register before any port")
                if fields[3] != "gate":
                    current[fields[0]].append((fields[1], float(fields[2])))
            else:
                sys.exit(f"{path}:{number}: unread line: {line.strip()}")
    if not pins or not ports:
        sys.exit(f"{path}: no slice pins or no ports")
    return pins, ports


def ranges(pins, ports, compress):
    # quantile of each top area, the point its leaves are levelled to
    arrivals = collections.defaultdict(dict)
    for port in ports:
        for side in ("launch", "capture"):
            for register, arrival in port[side]:
                name = domain(register)
                if name[0] != "S":
                    arrivals[name][register] = arrival
    anchor = {}
    for name, registers in arrivals.items():
        values = sorted(registers.values())
        anchor[name] = values[int(0.75 * (len(values) - 1))]

    def relative(register, arrival):
        name = domain(register)
        if name[0] == "S":
            return name, arrival - pins[name]
        factor = compress.get(name, 1.0)
        return name, anchor[name] + (arrival - anchor[name]) * factor

    result = {}
    for port in ports:
        launch = collections.defaultdict(list)
        capture = collections.defaultdict(list)
        for register, arrival in port["launch"]:
            name, value = relative(register, arrival)
            launch[name].append(value)
        for register, arrival in port["capture"]:
            name, value = relative(register, arrival)
            capture[name].append(value)
        for source, early_late in launch.items():
            for sink, values in capture.items():
                if source == sink:
                    continue
                low = min(values) - max(early_late)
                high = max(values) - min(early_late)
                key = (source, sink)
                if key in result:
                    low = min(low, result[key][0])
                    high = max(high, result[key][1])
                result[key] = (low, high)
    return result


def base(pins, name):
    return pins[name] if name[0] == "S" else 0.0


def largest(corners, shifts):
    worst = (0.0, None)
    for corner, (pins, pairs, ratio) in corners.items():
        for (source, sink), (low, high) in pairs.items():
            offset = base(pins, sink) - base(pins, source) + ratio * (shifts.get(sink, 0.0) - shifts.get(source, 0.0))
            for skew in (offset + low, offset + high):
                if abs(skew) > abs(worst[0]):
                    worst = (skew, (corner, source, sink))
    return worst


def bound(corners, names, limits=None):
    # smallest largest skew over all shifts: difference constraints,
    # feasibility by Bellman-Ford, bisection on the limit; limits gives a
    # domain's shift a range against S0, which stays where it is
    limits = limits or {}

    def feasible(limit):
        edges = []
        for name, (low, high) in limits.items():
            edges.append(("S0", name, high))
            edges.append((name, "S0", -low))
        for corner, (pins, pairs, ratio) in corners.items():
            for (source, sink), (low, high) in pairs.items():
                offset = base(pins, sink) - base(pins, source)
                edges.append((source, sink, (limit - offset - high) / ratio))
                edges.append((sink, source, (limit + offset + low) / ratio))
        distance = {name: 0.0 for name in names}
        for _ in range(len(names) + 1):
            changed = False
            for source, sink, weight in edges:
                if distance[source] + weight < distance[sink] - 1e-9:
                    distance[sink] = distance[source] + weight
                    changed = True
            if not changed:
                return distance
        return None

    low, high = 0.0, 500.0
    if feasible(high) is None:
        return None, None
    while high - low > 0.1:
        middle = (low + high) / 2
        if feasible(middle) is None:
            low = middle
        else:
            high = middle
    return high, feasible(high)


def parse_pairs(items, option):
    result = {}
    for item in items or []:
        name, _, value = item.partition("=")
        try:
            result[name] = float(value)
        except ValueError:
            sys.exit(f"{option} {item}: expected DOMAIN=NUMBER")
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("slow")
    parser.add_argument("fast")
    parser.add_argument("--shift", action="append", help="DOMAIN=PS at the slow corner (S0..S7, W, M34, M45, E)")
    parser.add_argument("--compress", action="append", help="AREA=FACTOR for an area's own spread")
    parser.add_argument("--range", action="append", help="DOMAIN=LOW:HIGH, the shifts that the search may give a domain")
    parser.add_argument("--fast-ratio", type=float, default=0.70)
    parser.add_argument("--limit", type=float, default=30.0)
    options = parser.parse_args()
    shifts = parse_pairs(options.shift, "--shift")
    limits = {}
    for item in options.range or []:
        name, _, span = item.partition("=")
        try:
            low, high = (float(value) for value in span.split(":"))
        except ValueError:
            sys.exit(f"--range {item}: expected DOMAIN=LOW:HIGH")
        limits[name] = (low, high)
    compress = parse_pairs(options.compress, "--compress")

    corners = {}
    for corner, path, ratio in (("slow", options.slow, 1.0), ("fast", options.fast, options.fast_ratio)):
        pins, ports = read_pairs(path)
        corners[corner] = (pins, ranges(pins, ports, compress), ratio)
    names = sorted({name for _, pairs, _ in corners.values() for key in pairs for name in key})
    for name in shifts:
        if name not in names:
            sys.exit(f"--shift {name}: no such domain ({' '.join(names)})")

    for corner, (pins, pairs, _) in corners.items():
        print(f"{corner}: slice clk pins " + " ".join(f"{name} {pins[name]:.1f}" for name in sorted(pins)))
        for (source, sink), (low, high) in sorted(pairs.items()):
            offset = base(pins, sink) - base(pins, source)
            print(f"  {source:>3} -> {sink:<3} skew now {offset + low:7.1f} to {offset + high:7.1f}"
                  f"  (own spread {high - low:5.1f})")
    now, where = largest(corners, {})
    print(f"largest skew now {now:.1f} ps ({where[0]}, {where[1]} -> {where[2]})")
    if shifts:
        after, where = largest(corners, shifts)
        print(f"largest skew with the shifts {after:.1f} ps ({where[0]}, {where[1]} -> {where[2]})")
    for name in limits:
        if name not in names:
            sys.exit(f"--range {name}: no such domain ({' '.join(names)})")
    best, distance = bound(corners, names, limits)
    if best is None:
        print("no shifts bring every pair within 500 ps")
        return 1
    reference = distance["S0"] if "S0" in distance else 0.0
    print(f"smallest largest skew over all shifts {best:.1f} ps, for instance with "
          + " ".join(f"{name} {distance[name] - reference:+.1f}" for name in names))
    return 0 if (largest(corners, shifts)[0] if shifts else now) <= options.limit else 1


if __name__ == "__main__":
    sys.exit(main())
