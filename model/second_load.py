#!/usr/bin/env python3
"""Exhaustive search of admission's second-pass load for one bank.

The RTL (admission, "second-pass load") keeps for each bank a token bucket:
every transferred stack that allows a second pass on the bank raises the load
in the cycle after its transfer, and the load falls by one in every cycle in
which it is above zero. The decision made in cycle t sets prs_ready for
cycle t + 1; it sees the load and the transfers of cycle t - 1, but not those
of cycle t. It stops admission while prs_ready is high and the load with the
transfers it sees is above the limit less 4. Other counts may hold prs_ready
low in any cycle. Up to two descriptors transfer in a cycle where prs_ready
is high.

The search visits every state that the load, the last cycle's transfers and
prs_ready can reach from reset under every choice of transfers and of the
other counts, and finds over every window of n cycles (n = 1 to 40) the most
second passes on the bank that the transfers of the window allow. The
recirculated-pass bank wait of the pipeline's worst-case waits assumes at
most n + 3. The script prints that excess and the largest load with the
transfers seen, and ends with a verdict: PASS only where the excess is at
most the asked one and the load with the seen transfers at most the
asserted one.

Usage: second_load.py LIMIT [EXCESS] [LOAD]   (defaults: 3 and 5)
"""
import functools
import sys

WINDOWS = 40


def search(limit):
    stop = limit - 4

    def successors(state):
        load, seen, ready = state
        load_on = load + seen
        admit = (not ready) or load_on <= stop
        load_next = load_on - (1 if load else 0)
        result = []
        for transfers in ((0, 1, 2) if ready else (0,)):
            result.append((transfers, (load_next, transfers, admit)))
            if admit:
                result.append((transfers, (load_next, transfers, False)))
        return result

    start = (0, 0, False)
    states = {start}
    todo = [start]
    while todo:
        state = todo.pop()
        for _, following in successors(state):
            if following not in states:
                states.add(following)
                todo.append(following)
                if len(states) > 100000:
                    raise RuntimeError("the load's states do not close")

    @functools.lru_cache(maxsize=None)
    def most(state, cycles):
        if cycles == 0:
            return 0
        return max(t + most(s, cycles - 1) for t, s in successors(state))

    excess = [max(most(s, n) for s in states) - n for n in range(1, WINDOWS + 1)]
    load_most = max(load + seen for load, seen, _ in states)
    return len(states), excess, load_most


def main():
    if len(sys.argv) < 2:
        print(__doc__)
        print("second-load: FAIL, no limit given")
        return 1
    try:
        limit = int(sys.argv[1])
        asked = int(sys.argv[2]) if len(sys.argv) > 2 else 3
        asserted = int(sys.argv[3]) if len(sys.argv) > 3 else 5
        count, excess, load_most = search(limit)
    except (ValueError, RuntimeError, RecursionError) as error:
        print(f"second-load: FAIL, search not finished: {error}")
        return 1
    worst = max(excess)
    print(f"second-load: limit {limit}, {count} states reached from reset")
    print("second-load: windows of 1 to 8 cycles allow at most n + "
          + ", ".join(str(e) for e in excess[:8]))
    print(f"second-load: any window of n cycles up to {WINDOWS} allows at most n + {worst}"
          f" (asked n + {asked}); the load with the transfers seen reaches {load_most}"
          f" (asserted {asserted})")
    if worst > asked:
        print(f"second-load: FAIL, a window allows n + {worst}, over n + {asked}")
        return 1
    if load_most > asserted:
        print(f"second-load: FAIL, the load reaches {load_most}, over {asserted}")
        return 1
    if excess[-1] != worst:
        print("second-load: FAIL, the longest windows allow less than the worst; the search is too short")
        return 1
    print("second-load: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
