#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# d3_wait_bound.py
# Largest quad output wait that the ready-block counts allow
# ----------------------------------------------------------------------------

import math

RATE_25G = 3125 / 8800
EDIT_SPACING = 16
SPAN_LIMIT = 2000


def spaced(length):
    """Ready blocks of a 25G port in `length` cycles from spacing alone: at most one a cycle and
    two in any five consecutive cycles."""
    if length <= 0:
        return 0
    return 2 * (length // 5) + min(2, length % 5)


def added(length, with_edits):
    """Blocks that rate matching adds in `length` cycles: one per edit, edits at least
    EDIT_SPACING cycles apart, and one completed half of an earlier edit."""
    if length <= 0 or not with_edits:
        return 0
    return math.ceil(length / EDIT_SPACING) + 1


def ready(length, late, with_edits):
    """Ready blocks of a 25G port in `length` cycles that begin with `late` slots due and no
    block counted for them (None for no limit)."""
    if length <= 0:
        return 0
    count = spaced(length) + added(length, with_edits)
    if late is not None:
        count = min(count, math.ceil(RATE_25G * length - 1e-12) + late)
    return count


def largest_wait(with_edits):
    """Largest W for which 2 L <= the ready blocks of the span, L = j + W, where j cycles of the
    span come before the left-out block is ready. One port may start the span with any number of
    late slots, either another port or the port left out itself; the others start with one."""
    best = (0, 0, 0)
    for span in range(1, SPAN_LIMIT):
        for before in range(span):
            wait = span - before
            others_free = 2 * ready(span, 1, with_edits) + ready(span, None, with_edits) + ready(before, 1, with_edits)
            self_free = 3 * ready(span, 1, with_edits) + ready(before, None, with_edits)
            if 2 * span <= max(others_free, self_free) and wait > best[0]:
                best = (wait, span, before)
    return best


def main():
    for with_edits in (False, True):
        wait, span, before = largest_wait(with_edits)
        name = "with added blocks" if with_edits else "without added blocks"
        print("%-22s largest wait %d cycles (span %d, %d cycles before the block is ready)" % (name, wait, span, before))


if __name__ == "__main__":
    main()
