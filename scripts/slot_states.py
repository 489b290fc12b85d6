#!/usr/bin/env python3
import argparse
import sys


# SLOT ACCOUNTING OF THE COALESCER
# A state is (phase, pending updates, new regions in the intake register).
# Lines accepted under the free-slot count may each start an update or merge,
# so every number of new regions up to the lines taken is followed.

def read_now(phase, pending):
    return 1 if phase in (0, 1) and pending > 0 else 0


def waiting_and_window(phase, pending, new):
    after_read = pending - read_now(phase, pending) + new
    waiting = after_read - 1 if phase in (3, 0) and after_read != 0 else after_read
    window = 2 if phase in (1, 2) else 1
    return waiting, window


def free_slots(phase, pending, new):
    waiting, window = waiting_and_window(phase, pending, new)
    return max(window - waiting, 0)


def explore(extra):
    start = (0, 0, 0)
    seen = {start}
    todo = [start]
    faults = []
    while todo:
        phase, pending, new = todo.pop()
        waiting, window = waiting_and_window(phase, pending, new)
        if waiting > window:
            faults.append(f"phase {phase}, {pending} pending, {new} new: waiting {waiting}, window {window}")
        pending_next = pending - read_now(phase, pending) + new
        if pending_next > 2:
            faults.append(f"phase {phase}, {pending} pending, {new} new: {pending_next} updates for two slots")
            continue
        taken_most = min(free_slots(phase, pending, new) + extra, 2)
        for taken in range(taken_most + 1):
            for new_next in range(taken + 1):
                state = ((phase + 1) % 4, pending_next, new_next)
                if state not in seen:
                    seen.add(state)
                    todo.append(state)
    return seen, faults


def main():
    parser = argparse.ArgumentParser(description="Search the reachable states of the coalescer's read-slot count.")
    parser.add_argument("--extra", type=int, default=0, help="lines taken beyond the free slots (a faulty ready)")
    args = parser.parse_args()

    seen, faults = explore(args.extra)
    print(f"{len(seen)} reachable states")
    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        return 1
    print("PASS waiting never exceeds the window, and the two slots never overflow")
    return 0


if __name__ == "__main__":
    sys.exit(main())
