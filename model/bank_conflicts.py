#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# bank_conflicts.py : scatter bank conflicts of a full uniform box
# ---------------------------------------------------------------------------
import random
import sys

CELLS = 112
RESIDENTS = 1024
PER_CELL = 8
ORDERS = 2000


def bank_pair_xor(index):
    return (index & 3) ^ ((index >> 2) & 3)


def bank_fold_xor(index):
    bank = 0
    for pair in range(5):
        bank ^= (index >> (2 * pair)) & 3
    return bank


def conflicts(order, bank):
    counts = [0] * CELLS
    for cell in order:
        counts[cell] += 1
    pointer = []
    total = 0
    for cell in range(CELLS):
        pointer.append(total)
        total += counts[cell]
    addresses = []
    for cell in order:
        addresses.append(pointer[cell])
        pointer[cell] += 1
    pairs = range(0, len(addresses) - 1, 2)
    return sum(1 for k in pairs if bank(addresses[k]) == bank(addresses[k + 1]))


def lattice(inner):
    # cell key {z, y, x}, x and y 0..3, z 0..CELLS/16-1, one site of every cell per sweep
    depth = CELLS // 16
    order = []
    for _site in range(PER_CELL):
        for outer in range(depth if inner != "z" else 4):
            for middle in range(4):
                for innermost in range(depth if inner == "z" else 4):
                    if inner == "z":
                        x, y, z = outer, middle, innermost
                    elif inner == "y":
                        z, x, y = outer, middle, innermost
                    else:
                        z, y, x = outer, middle, innermost
                    order.append(z * 16 + y * 4 + x)
    return order


def main():
    global CELLS
    seed = int(sys.argv[1]) if len(sys.argv) > 1 else 1
    if len(sys.argv) > 2:
        CELLS = int(sys.argv[2])
    random.seed(seed)
    # uniform occupancy: the residents spread as evenly as the cells allow
    box = [cell for cell in range(CELLS) for _ in range(RESIDENTS // CELLS)]
    box += list(range(RESIDENTS - len(box)))
    print(f"seed {seed}, {CELLS} cells, {ORDERS} random orders of {len(box)} residents, "
          f"lattice orders of {PER_CELL} per cell")
    print(f"{'mapping':<24}{'mean':>8}{'p99':>6}{'max':>6}{'x':>5}{'y':>5}{'z':>5}{'sorted':>8}")
    for name, bank in (("n[1:0]^n[3:2]", bank_pair_xor), ("xor of five bit pairs", bank_fold_xor)):
        totals = []
        for _ in range(ORDERS):
            order = box[:]
            random.shuffle(order)
            totals.append(conflicts(order, bank))
        totals.sort()
        mean = sum(totals) / len(totals)
        p99 = totals[int(0.99 * len(totals))]
        lat = [conflicts(lattice(axis), bank) for axis in "xyz"]
        print(f"{name:<24}{mean:>8.1f}{p99:>6}{totals[-1]:>6}{lat[0]:>5}{lat[1]:>5}{lat[2]:>5}"
              f"{conflicts(sorted(box), bank):>8}")


if __name__ == "__main__":
    main()
