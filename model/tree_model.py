#!/usr/bin/env python3
"""Reference model of the tree verifier: node MAC, node addresses and lookup outcome."""

import argparse
import sys

MASK32 = 0xFFFFFFFF
MASK40 = (1 << 40) - 1
MASK56 = (1 << 56) - 1

STATUS_OK = 0x00
STATUS_INTEGRITY = 0x01
STATUS_RANGE = 0x02

COLUMNS = ((0, 4, 8, 12), (1, 5, 9, 13), (2, 6, 10, 14), (3, 7, 11, 15))
DIAGONALS = ((0, 5, 10, 15), (1, 6, 11, 12), (2, 7, 8, 13), (3, 4, 9, 14))

MAC_ROUNDS = 12
TWEAK_AFTER_ROUND = 6


# ChaCha permutation

def rotate_left(word, count):
    return ((word << count) | (word >> (32 - count))) & MASK32


def quarter_round(a, b, c, d):
    a = (a + b) & MASK32
    d = rotate_left(d ^ a, 16)
    c = (c + d) & MASK32
    b = rotate_left(b ^ c, 12)
    a = (a + b) & MASK32
    d = rotate_left(d ^ a, 8)
    c = (c + d) & MASK32
    b = rotate_left(b ^ c, 7)
    return a, b, c, d


def chacha_round(state, number):
    """Round 1, 3, 5 and so on is a column round, every even round a diagonal round."""
    groups = COLUMNS if number % 2 == 1 else DIAGONALS
    state = list(state)
    for a, b, c, d in groups:
        state[a], state[b], state[c], state[d] = quarter_round(state[a], state[b], state[c], state[d])
    return state


def chacha_rounds(state, first, last):
    for number in range(first, last + 1):
        state = chacha_round(state, number)
    return state


# Word packing

def to_words(value, count):
    return [(value >> (32 * j)) & MASK32 for j in range(count)]


def from_words(words):
    value = 0
    for j, word in enumerate(words):
        value |= (word & MASK32) << (32 * j)
    return value


def node_counter(node, k):
    return (node >> (56 * k)) & MASK56


def node_stored_mac(node):
    return (node >> 448) & ((1 << 64) - 1)


def make_node(counters, mac):
    if len(counters) != 8:
        raise ValueError("a node holds eight counters")
    node = 0
    for k, value in enumerate(counters):
        if not 0 <= value <= MASK56:
            raise ValueError(f"counter {k} does not fit 56 bits")
        node |= value << (56 * k)
    return node | ((mac & ((1 << 64) - 1)) << 448)


# Node MAC

def check_mac_arguments(key, node, level, index, parent, channel):
    if not 0 <= key < (1 << 512):
        raise ValueError("key must fit 512 bits")
    if not 0 <= node < (1 << 512):
        raise ValueError("node must fit 512 bits")
    if not 0 <= level <= 7:
        raise ValueError("level must be 0 to 7")
    if not 0 <= index < (1 << 24):
        raise ValueError("index must fit 24 bits")
    if not 0 <= parent <= MASK56:
        raise ValueError("parent counter must fit 56 bits")
    if not 0 <= channel <= 0xFF:
        raise ValueError("channel must fit 8 bits")


def mac_trace(key, node, level, index, parent, channel):
    """States of the MAC computation, in the order the hash engine passes them."""
    check_mac_arguments(key, node, level, index, parent, channel)
    key_words = to_words(key, 16)

    block = to_words(node, 14)
    block.append((level << 24) | index)
    block.append(channel)
    whitened = [word ^ key_word for word, key_word in zip(block, key_words)]

    first_half = chacha_rounds(whitened, 1, TWEAK_AFTER_ROUND)

    tweaked = list(first_half)
    tweaked[14] ^= parent & MASK32
    tweaked[15] ^= parent >> 32

    second_half = chacha_rounds(tweaked, TWEAK_AFTER_ROUND + 1, MAC_ROUNDS)

    mac = ((second_half[1] ^ key_words[1]) << 32) | (second_half[0] ^ key_words[0])
    return {
        "whitened": whitened,
        "round6": first_half,
        "tweaked": tweaked,
        "round12": second_half,
        "mac": mac,
    }


def node_mac(key, node, level, index, parent, channel):
    return mac_trace(key, node, level, index, parent, channel)["mac"]


def node_passes(key, node, level, index, parent, channel):
    return node_mac(key, node, level, index, parent, channel) == node_stored_mac(node)


def seal_node(key, counters, level, index, parent, channel):
    """Node with the given counters and a correct stored MAC."""
    body = make_node(counters, 0)
    return body | (node_mac(key, body, level, index, parent, channel) << 448)


# Tree addressing

def line_limit(depth):
    return 8 ** (depth + 1)


def node_index(line, level):
    return line >> (3 * (level + 1))


def node_address(tree_base, level, index):
    return (tree_base + (level << 24) + index) & MASK40


def path_addresses(depth, tree_base, line):
    return [node_address(tree_base, level, node_index(line, level)) for level in range(depth)]


def check_configuration(depth, tree_base, channel, root_counters):
    if not 1 <= depth <= 8:
        raise ValueError("depth must be 1 to 8")
    if not 0 <= tree_base <= MASK40:
        raise ValueError("tree base must fit 40 bits")
    if not 0 <= channel <= 0xFF:
        raise ValueError("channel must fit 8 bits")
    if len(root_counters) != 8 or any(not 0 <= value <= MASK56 for value in root_counters):
        raise ValueError("eight root counters of 56 bits are needed")


# Lookup outcome

def lookup(memory, depth, tree_base, channel, root_counters, key, line):
    """Status and counter that the verifier answers for one line.

    memory maps node line addresses to 512-bit nodes. A node on the path
    that memory does not hold raises KeyError, because the verifier would
    have fetched it.
    """
    check_configuration(depth, tree_base, channel, root_counters)
    if not 0 <= line <= MASK40:
        raise ValueError("line index must fit 40 bits")

    if line >= line_limit(depth):
        return STATUS_RANGE, 0

    nodes = []
    for level in range(depth):
        address = node_address(tree_base, level, node_index(line, level))
        if address not in memory:
            raise KeyError(f"line {line:#x} needs the level {level} node at {address:#012x}")
        nodes.append(memory[address])

    for level in range(depth):
        index = node_index(line, level)
        if level == depth - 1:
            parent = root_counters[index]
        else:
            parent = node_counter(nodes[level + 1], index % 8)
        if not node_passes(key, nodes[level], level, index, parent, channel):
            return STATUS_INTEGRITY, 0

    return STATUS_OK, node_counter(nodes[0], line % 8)


# Worked example

EXAMPLE_KEY = from_words([0x03020100 + 0x04040404 * j for j in range(16)])
EXAMPLE_COUNTERS = [0x11 * (k + 1) for k in range(8)]
EXAMPLE_LEVEL = 1
EXAMPLE_INDEX = 0x000005
EXAMPLE_PARENT = 0x0000010000002A
EXAMPLE_CHANNEL = 0x03


def example_node():
    return seal_node(EXAMPLE_KEY, EXAMPLE_COUNTERS, EXAMPLE_LEVEL, EXAMPLE_INDEX,
                     EXAMPLE_PARENT, EXAMPLE_CHANNEL)


def format_words(words):
    rows = []
    for start in range(0, len(words), 4):
        rows.append("    " + " ".join(f"{word:08x}" for word in words[start:start + 4]))
    return "\n".join(rows)


def print_example(out=sys.stdout):
    node = example_node()
    trace = mac_trace(EXAMPLE_KEY, node, EXAMPLE_LEVEL, EXAMPLE_INDEX, EXAMPLE_PARENT, EXAMPLE_CHANNEL)

    print("Key words 0 to 15:", file=out)
    print(format_words(to_words(EXAMPLE_KEY, 16)), file=out)
    print("Node counters 0 to 7: " + " ".join(f"{value:#x}" for value in EXAMPLE_COUNTERS), file=out)
    print("Node words 0 to 13:", file=out)
    print(format_words(to_words(node, 14)), file=out)
    print(f"Level {EXAMPLE_LEVEL}, index {EXAMPLE_INDEX:#08x}, "
          f"parent counter {EXAMPLE_PARENT:#016x}, channel {EXAMPLE_CHANNEL:#04x}", file=out)
    print(file=out)

    for label, name in (("After the whitening", "whitened"), ("After round 6", "round6"),
                        ("After the tweak", "tweaked"), ("After round 12", "round12")):
        print(label + ":", file=out)
        print(format_words(trace[name]), file=out)

    print(file=out)
    print(f"MAC {trace['mac']:016x} (word 1 {trace['mac'] >> 32:08x}, word 0 {trace['mac'] & MASK32:08x})",
          file=out)


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--example", action="store_true", help="print the worked MAC example")
    arguments = parser.parse_args(argv)
    if not arguments.example:
        parser.print_help()
        return 2
    print_example()
    return 0


if __name__ == "__main__":
    sys.exit(main())
