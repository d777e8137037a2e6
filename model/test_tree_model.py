#!/usr/bin/env python3
"""Checks of the reference model and of the generated test inputs."""

import os
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import make_cases  # noqa: E402
import tree_model as model  # noqa: E402


# RFC 8439, ChaCha20 and Poly1305 for IETF Protocols, section 2.1.1

QUARTER_ROUND_INPUT = (0x11111111, 0x01020304, 0x9B8D6F43, 0x01234567)
QUARTER_ROUND_OUTPUT = (0xEA2A92F4, 0xCB1CF8CE, 0x4581472E, 0x5881C4BB)

# RFC 8439, section 2.3.2, state after 20 rounds and block output

BLOCK_KEY = bytes(range(32))
BLOCK_NONCE = bytes.fromhex("000000090000004a00000000")
BLOCK_COUNTER = 1

BLOCK_AFTER_ROUNDS = [
    0x837778AB, 0xE238D763, 0xA67AE21E, 0x5950BB2F,
    0xC4F2D0C7, 0xFC62BB2F, 0x8FA018FC, 0x3F5EC7B7,
    0x335271C2, 0xF29489F3, 0xEABDA8FC, 0x82E46EBD,
    0xD19C12B4, 0xB04E16DE, 0x9E83D0CB, 0x4E3C50A2,
]

BLOCK_OUTPUT = [
    0xE4E7F110, 0x15593BD1, 0x1FDD0F50, 0xC47120A3,
    0xC7F4D1C7, 0x0368C033, 0x9AAA2204, 0x4E6CD4C3,
    0x466482D2, 0x09AA9F07, 0x05D7C214, 0xA2028BD9,
    0xD19C12B5, 0xB94E16DE, 0xE883D0CB, 0x4E3C50A2,
]


def little_endian_words(data):
    return [int.from_bytes(data[j:j + 4], "little") for j in range(0, len(data), 4)]


class ChaChaTest(unittest.TestCase):

    def test_quarter_round(self):
        self.assertEqual(model.quarter_round(*QUARTER_ROUND_INPUT), QUARTER_ROUND_OUTPUT)

    def test_block_function_20_rounds(self):
        constants = [0x61707865, 0x3320646E, 0x79622D32, 0x6B206574]
        state = constants + little_endian_words(BLOCK_KEY) + [BLOCK_COUNTER] + little_endian_words(BLOCK_NONCE)
        after_rounds = model.chacha_rounds(state, 1, 20)
        self.assertEqual(after_rounds, BLOCK_AFTER_ROUNDS)
        output = [(word + initial) & model.MASK32 for word, initial in zip(after_rounds, state)]
        self.assertEqual(output, BLOCK_OUTPUT)

    def test_round_order(self):
        state = list(range(16))
        column = model.chacha_round(state, 1)
        diagonal = model.chacha_round(state, 2)
        self.assertNotEqual(column, diagonal)
        self.assertEqual(model.chacha_round(state, 7), column)
        self.assertEqual(model.chacha_round(state, 12), diagonal)


class NodeMacTest(unittest.TestCase):

    def setUp(self):
        self.key = int.from_bytes(bytes((7 * j + 3) & 0xFF for j in range(64)), "little")
        self.node = model.make_node([0x0123456789ABCD + 0x1111 * k for k in range(8)], 0)
        self.level = 3
        self.index = 0x00ABCD
        self.parent = 0x00FEDCBA987654
        self.channel = 0x21
        self.mac = model.node_mac(self.key, self.node, self.level, self.index, self.parent, self.channel)

    def mac_with(self, **changes):
        arguments = {"key": self.key, "node": self.node, "level": self.level, "index": self.index,
                     "parent": self.parent, "channel": self.channel}
        arguments.update(changes)
        return model.node_mac(**arguments)

    def test_every_counter_bit_changes_mac(self):
        for bit in range(448):
            self.assertNotEqual(self.mac_with(node=self.node ^ (1 << bit)), self.mac, f"node bit {bit}")

    def test_stored_mac_bits_do_not_enter(self):
        self.assertEqual(self.mac_with(node=self.node | (0xFFFFFFFFFFFFFFFF << 448)), self.mac)

    def test_every_parent_bit_changes_mac(self):
        for bit in range(56):
            self.assertNotEqual(self.mac_with(parent=self.parent ^ (1 << bit)), self.mac, f"parent bit {bit}")
        self.assertNotEqual(self.mac_with(parent=self.parent + 1), self.mac)

    def test_every_channel_changes_mac(self):
        macs = {self.mac_with(channel=channel) for channel in range(256)}
        self.assertEqual(len(macs), 256)

    def test_identity_changes_mac(self):
        self.assertNotEqual(self.mac_with(level=self.level + 1), self.mac)
        self.assertNotEqual(self.mac_with(index=self.index ^ 1), self.mac)
        self.assertNotEqual(self.mac_with(index=self.index ^ (1 << 23)), self.mac)
        self.assertNotEqual(self.mac_with(key=self.key ^ (1 << 511)), self.mac)

    def test_mac_by_hand(self):
        key_words = model.to_words(self.key, 16)
        state = model.to_words(self.node, 14) + [(self.level << 24) | self.index, self.channel]
        state = [word ^ key_word for word, key_word in zip(state, key_words)]
        for number in range(1, 7):
            state = model.chacha_round(state, number)
        state[14] ^= self.parent & 0xFFFFFFFF
        state[15] ^= self.parent >> 32
        for number in range(7, 13):
            state = model.chacha_round(state, number)
        expected = ((state[1] ^ key_words[1]) << 32) | (state[0] ^ key_words[0])
        self.assertEqual(self.mac, expected)

    def test_sealed_node_passes(self):
        sealed = model.seal_node(self.key, [5] * 8, self.level, self.index, self.parent, self.channel)
        self.assertTrue(model.node_passes(self.key, sealed, self.level, self.index, self.parent, self.channel))
        self.assertFalse(model.node_passes(self.key, sealed ^ (1 << 448), self.level, self.index,
                                           self.parent, self.channel))

    def test_argument_limits(self):
        with self.assertRaises(ValueError):
            self.mac_with(level=8)
        with self.assertRaises(ValueError):
            self.mac_with(index=1 << 24)
        with self.assertRaises(ValueError):
            self.mac_with(parent=1 << 56)
        with self.assertRaises(ValueError):
            self.mac_with(channel=256)


class TreeTest(unittest.TestCase):

    def setUp(self):
        self.depth = 2
        self.tree_base = 0xFFFF000000
        self.channel = 0x07
        self.key = 0x5555 << 300
        self.roots = [0x100 + k for k in range(8)]
        self.memory = {}
        for top in range(8):
            counters = [0x1000 * top + k for k in range(8)]
            self.memory[model.node_address(self.tree_base, 1, top)] = model.seal_node(
                self.key, counters, 1, top, self.roots[top], self.channel)
            for child in range(8):
                index = 8 * top + child
                leaf = [0x10000 * index + k for k in range(8)]
                self.memory[model.node_address(self.tree_base, 0, index)] = model.seal_node(
                    self.key, leaf, 0, index, counters[child], self.channel)

    def outcome(self, line, memory=None, roots=None, channel=None):
        return model.lookup(memory or self.memory, self.depth, self.tree_base,
                            self.channel if channel is None else channel,
                            roots or self.roots, self.key, line)

    def test_addressing(self):
        self.assertEqual(model.node_index(0o7654, 0), 0o765)
        self.assertEqual(model.node_index(0o7654, 1), 0o76)
        self.assertEqual(model.node_address(0x1000, 2, 5), 0x2001005)
        self.assertEqual(model.node_address(0xFFFFFFFFFF, 1, 2), 0x1000001)
        self.assertEqual(model.line_limit(8), 1 << 27)

    def test_ok_returns_leaf_counter(self):
        for line in (0, 1, 7, 8, 100, 511):
            self.assertEqual(self.outcome(line), (model.STATUS_OK, 0x10000 * (line >> 3) + line % 8))

    def test_range(self):
        self.assertEqual(self.outcome(512), (model.STATUS_RANGE, 0))
        self.assertEqual(self.outcome((1 << 40) - 1), (model.STATUS_RANGE, 0))

    def test_forged_leaf(self):
        memory = dict(self.memory)
        address = model.node_address(self.tree_base, 0, 12)
        memory[address] ^= 1 << 56
        self.assertEqual(self.outcome(12 * 8 + 3, memory), (model.STATUS_INTEGRITY, 0))
        self.assertEqual(self.outcome(13 * 8, memory)[0], model.STATUS_OK)

    def test_forged_top_node(self):
        memory = dict(self.memory)
        memory[model.node_address(self.tree_base, 1, 2)] ^= 1 << 500
        for line in range(2 * 64, 3 * 64, 9):
            self.assertEqual(self.outcome(line, memory), (model.STATUS_INTEGRITY, 0))
        self.assertEqual(self.outcome(3 * 64)[0], model.STATUS_OK)

    def test_wrong_root_or_channel(self):
        roots = list(self.roots)
        roots[4] += 1
        self.assertEqual(self.outcome(4 * 64 + 1, roots=roots), (model.STATUS_INTEGRITY, 0))
        self.assertEqual(self.outcome(5 * 64, roots=roots)[0], model.STATUS_OK)
        self.assertEqual(self.outcome(5, channel=self.channel ^ 1), (model.STATUS_INTEGRITY, 0))

    def test_swapped_siblings_fail(self):
        memory = dict(self.memory)
        first = model.node_address(self.tree_base, 0, 20)
        second = model.node_address(self.tree_base, 0, 21)
        memory[first], memory[second] = memory[second], memory[first]
        self.assertEqual(self.outcome(20 * 8, memory), (model.STATUS_INTEGRITY, 0))

    def test_missing_node_raises(self):
        memory = dict(self.memory)
        del memory[model.node_address(self.tree_base, 1, 0)]
        with self.assertRaises(KeyError):
            self.outcome(3, memory)


class GeneratedCasesTest(unittest.TestCase):

    def test_files_are_current(self):
        for name, text in make_cases.generate().items():
            path = os.path.join(make_cases.CASES_DIR, name)
            with open(path, encoding="ascii") as handle:
                self.assertEqual(handle.read(), text, f"{name} differs from the generator's output")

    def test_mac_vectors(self):
        values = make_cases.read_hex(os.path.join(make_cases.CASES_DIR, "mac_vectors.hex"))
        self.assertEqual(len(values), 7 * make_cases.MAC_VECTOR_COUNT)
        levels, indices, parents, channels = set(), set(), set(), set()
        for start in range(0, len(values), 7):
            key, node, level, index, parent, channel, mac = values[start:start + 7]
            self.assertEqual(model.node_mac(key, node, level, index, parent, channel), mac)
            levels.add(level)
            indices.add(index)
            parents.add(parent)
            channels.add(channel)
        self.assertEqual(levels, set(range(8)))
        self.assertTrue({0, (1 << 24) - 1} <= indices)
        self.assertTrue({0, (1 << 56) - 1} <= parents)
        self.assertTrue({0, 0xFF} <= channels)

    def test_walk_case_replays(self):
        case = make_cases.read_walk_case(os.path.join(make_cases.CASES_DIR, "walk_case.hex"))
        self.assertEqual(case["depth"], 3)
        statuses = []
        for line, status, counter in case["lookups"]:
            outcome = model.lookup(case["memory"], case["depth"], case["tree_base"], case["channel"],
                                   case["roots"], case["key"], line)
            self.assertEqual(outcome, (status, counter), f"line {line:#x}")
            statuses.append(status)
        self.assertGreaterEqual(statuses.count(model.STATUS_INTEGRITY), 2)
        self.assertEqual(statuses.count(model.STATUS_RANGE), 2)
        self.assertGreaterEqual(statuses.count(model.STATUS_OK), 20)

    def test_walk_case_forged_nodes(self):
        case = make_cases.read_walk_case(os.path.join(make_cases.CASES_DIR, "walk_case.hex"))
        failing = []
        for address, node in case["memory"].items():
            offset = (address - case["tree_base"]) & model.MASK40
            level, index = offset >> 24, offset & 0xFFFFFF
            if level == case["depth"] - 1:
                parent = case["roots"][index]
            else:
                upper = case["memory"][model.node_address(case["tree_base"], level + 1, index >> 3)]
                parent = model.node_counter(upper, index % 8)
            if not model.node_passes(case["key"], node, level, index, parent, case["channel"]):
                failing.append((level, index))
        self.assertEqual(sorted(failing), [(0, make_cases.FORGED_LEAF),
                                           (make_cases.FORGED_UPPER_LEVEL, make_cases.FORGED_UPPER_INDEX)])
        tops = {line >> (3 * case["depth"]) for line, status, counter in case["lookups"]
                if line < model.line_limit(case["depth"])}
        self.assertEqual(tops, set(range(8)))


if __name__ == "__main__":
    unittest.main()
