#!/usr/bin/env python3
"""Engine latency and release margin from the LAT lines of tests/engine/latency_probe.sv."""

import bisect
import sys

G = 110
PERIOD = 10
INDEX_WRAP = 1 << 29


def read(path):
    ticks, samples, runs, results, beats = {}, {}, [], [], []
    for line in open(path):
        if not line.startswith("LAT "):
            continue
        fields = line.split()
        kind, cycle = fields[1], int(fields[2])
        if kind == "tick":
            ticks.setdefault(int(fields[3]), []).append(cycle)
        elif kind == "smp":
            samples.setdefault((int(fields[3]), int(fields[4])), []).append(cycle)
            runs.append((cycle, int(fields[5])))
        elif kind == "res":
            results.append((cycle, int(fields[3]), int(fields[4])))
            runs.append((cycle, int(fields[5])))
        elif kind == "beat":
            beats.append((cycle, int(fields[3])))
            runs.append((cycle, int(fields[4])))
    runs.sort()
    return ticks, samples, runs, results, beats


def main():
    for path in sys.argv[1:]:
        ticks, samples, runs, results, beats = read(path)
        run_cycles = [cycle for cycle, _ in runs]

        # both contexts on the engine at some point of a window
        def both(start, stop):
            first = bisect.bisect_left(run_cycles, start)
            last = bisect.bisect_right(run_cycles, stop)
            return any(runs[k][1] == 3 for k in range(first, last))

        # stage-0 write of a sample to the result that represents it
        latency = {False: [], True: []}
        for cycle, context, r in results:
            writes = [w for w in samples.get((context, r), []) if w <= cycle]
            if writes:
                latency[both(writes[-1], cycle)].append((cycle - writes[-1], cycle, context, r))

        # engine beats at the buffer against tick(r + G)
        engine = {r for _, _, r in results}
        margin = {False: [], True: []}
        for cycle, r in beats:
            if r not in engine:
                continue
            due = [t for t in ticks.get((r + G) % INDEX_WRAP, []) if t >= cycle - 2000]
            if due:
                margin[both(cycle - G * PERIOD, cycle)].append((min(due) - cycle, cycle, r))

        print(path)
        for key, name in ((False, "one context"), (True, "both contexts")):
            if latency[key]:
                worst = max(latency[key])
                print(f"  engine latency, {name}: at most {worst[0]} cycles (cycle {worst[1]}, context {worst[2]}, "
                      f"r {worst[3]}), {len(latency[key])} results")
            if margin[key]:
                worst = min(margin[key])
                print(f"  beat ahead of its tick, {name}: at least {worst[0]} cycles (cycle {worst[1]}, r {worst[2]}), "
                      f"{len(margin[key])} beats")


if __name__ == "__main__":
    main()
