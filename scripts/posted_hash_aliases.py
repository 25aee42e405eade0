import argparse
import random
import sys

# POSTED HASH
# H as the Interface defines it in Records and keys: the remainder of
# P = {tag, Length, A[31:2], DW1[7:0]} divided by x^12 + x^10 + x^9 + x^8 + x^6 + x^2 + 1.
POLYNOMIAL = 0x1745


def remainder_hash(vector):
    remainder = 0
    for bit in range(57, -1, -1):
        remainder = (remainder << 1) | ((vector >> bit) & 1)
        if remainder >> 12:
            remainder ^= POLYNOMIAL
    return remainder


# The fold with a reversed tag that the hash replaced, kept to show the check failing.
def fold_hash(vector):
    tag = (vector >> 48) & 0x3FF
    reversed_tag = int(format(tag, "010b")[::-1], 2)
    vector = (vector & ((1 << 48) - 1)) | (reversed_tag << 48)
    folded = 0
    for shift in (0, 12, 24, 36, 48):
        folded ^= (vector >> shift) & 0xFFF
    return folded


def posted_vector(tag, length, address, byte_enables):
    return ((tag & 0x3FF) << 48) | ((length & 0x3FF) << 38) | (((address & 0xFFFFFFFF) >> 2) << 8) | byte_enables


def write_vector(stride, base, first_tag, step):
    length = (stride // 4) & 0x3FF
    return posted_vector(first_tag + step, length, base + stride * step, 0xFF)


# CHECKS
def rank(hash_function):
    rows = []
    for bit in range(58):
        value = hash_function(1 << bit) ^ hash_function(0)
        for row in rows:
            value = min(value, value ^ row)
        if value:
            rows.append(value)
    return len(rows)


def aligned_runs(hash_function, writes):
    strides = [32 << shift for shift in range(8)]
    base = 0xA0000000
    return {stride: len({hash_function(write_vector(stride, base, 0, step)) for step in range(writes)})
            for stride in strides}


def sampled_rate(hash_function, trials, span):
    generator = random.Random(7)
    strides = [32 << shift for shift in range(8)]
    pairs = 0
    aliases = 0
    for _ in range(trials):
        stride = generator.choice(strides)
        base = generator.randrange(1 << 32) & ~(stride - 1)
        first_tag = generator.randrange(1024)
        hashes = [hash_function(write_vector(stride, base, first_tag, step)) for step in range(512)]
        for older in range(len(hashes)):
            for younger in range(older + 1, min(len(hashes), older + span)):
                pairs += 1
                aliases += hashes[older] == hashes[younger]
    return pairs, aliases


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--fold", action="store_true", help="judge the former fold instead")
    parser.add_argument("--trials", type=int, default=300)
    arguments = parser.parse_args()

    hash_function = fold_hash if arguments.fold else remainder_hash
    failures = []

    hash_rank = rank(hash_function)
    print(f"rank {hash_rank} of 12: each hash is taken by 2^{58 - hash_rank} vectors")
    if hash_rank != 12:
        failures.append("the hash does not take its 4,096 values equally often")

    distinct = aligned_runs(hash_function, 4096)
    for stride, count in distinct.items():
        print(f"stride {stride} B: {count} distinct hashes over 4096 writes from tag 0 at 0xA0000000")
        if count != 4096:
            failures.append(f"{stride} B writes alias within 4,096 writes")

    pairs, aliases = sampled_rate(hash_function, arguments.trials, 64)
    print(f"random base and first tag: {aliases} of {pairs} pairs within 64 writes alias, "
          f"{aliases * 4096 / pairs:.2f} in 4,096")
    if aliases * 4096 > pairs:
        failures.append("counting writes alias more often than one pair in 4,096")

    for failure in failures:
        print(f"FAIL {failure}")
    print("PASS" if not failures else "FAIL")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
