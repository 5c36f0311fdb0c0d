#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# tests/cases/callid_pairs.py     generator of callid_pairs.txt, colliding Call-IDs
# -----------------------------------------------------------------------------

import random
import sys

# -----------------------------------------------------------------------------
# Call-ID hash
# -----------------------------------------------------------------------------

PRESENT = [0xC, 0x5, 0x6, 0xB, 0x9, 0x0, 0xA, 0xD, 0x3, 0xE, 0xF, 0x8, 0x4, 0x7, 0x1, 0x2]
RINGS   = (32, 31, 29)
MASK    = 0xFFFFFFFF


def sbox(value):
    return (PRESENT[value >> 4] << 4) | PRESENT[value & 15]


def keyed(byte, position, seed):
    return sbox(byte ^ ((seed >> (8 * (position % 4))) & 255))


def rotate(value, amount, width):
    value &= (1 << width) - 1
    if amount == 0:
        return value
    return ((value << amount) | (value >> (width - amount))) & ((1 << width) - 1)


# The three rings packed into one 92-bit number, R_32 in the low bits
def ring_bits(value, position):
    bits = 0
    shift = 0
    for width in RINGS:
        bits |= rotate(value, (8 * position) % width, width) << shift
        shift += width
    return bits


def rings(text, seed):
    data = text.encode()[:255]
    total = 0
    for position, byte in enumerate(data):
        total ^= ring_bits(keyed(byte, position, seed), position)
    return total, len(data)


def mix_first(x):
    x ^= x >> 16
    return (x + (x << 5)) & MASK


def mix_second(x):
    x ^= x >> 13
    x = (x + (x << 3)) & MASK
    return x ^ (x >> 17)


def rotl(x, amount):
    return ((x << amount) | (x >> (32 - amount))) & MASK


def key(text, seed):
    total, length = rings(text, seed)
    r32 = total & MASK
    r31 = (total >> 32) & 0x7FFFFFFF
    r29 = (total >> 63) & 0x1FFFFFFF
    a = mix_first(r32 ^ seed ^ length)
    b = mix_first(r31 ^ 0x85EBCA6B)
    c = mix_first(r29 ^ 0xC2B2AE35)
    return mix_second(a ^ rotl(b, 7) ^ rotl(c, 19))

# -----------------------------------------------------------------------------
# Pair search
# -----------------------------------------------------------------------------

# Each position of the base Call-ID gets one other character. The ring sums are
# linear in the substituted bytes, so a set of changes whose 92-bit differences
# sum to zero keeps all three rings, and with them the key at this seed.
ALPHABET = "abcdefghijklmnopqrstuvwxyz0123456789"


def pair(seed, serial, length, generator):
    stem = "pair%d-" % serial
    body = "".join(generator.choice(ALPHABET) for _ in range(length - len(stem)))
    base = stem + body
    changes = {}
    basis = {}
    for position in range(len(stem), length):
        other = generator.choice([c for c in ALPHABET if c != base[position]])
        difference = (ring_bits(keyed(ord(base[position]), position, seed), position)
                      ^ ring_bits(keyed(ord(other), position, seed), position))
        changes[position] = other
        combination = 1 << position
        while difference:
            top = difference.bit_length() - 1
            if top not in basis:
                basis[top] = (difference, combination)
                break
            difference ^= basis[top][0]
            combination ^= basis[top][1]
        if difference == 0:
            second = list(base)
            for changed in range(length):
                if combination >> changed & 1:
                    second[changed] = changes[changed]
            return base, "".join(second)
    return None


def main():
    generator = random.Random(26)
    seeds = [0x00000000, 0x12345678, 0x9E3779B9, 0xDEADBEEF]
    lines = []
    for serial, seed in enumerate(seeds):
        first, second = pair(seed, serial, 140, generator)
        if key(first, seed) != key(second, seed) or first == second:
            sys.exit("callid_pairs: no collision at seed %08x" % seed)
        lines.append("%08x %s %s" % (seed, first, second))
    sys.stdout.write("".join(line + "\n" for line in lines))


if __name__ == "__main__":
    main()
