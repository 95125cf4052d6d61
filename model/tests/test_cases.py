# Committed vectors

import re
import shutil
import tempfile
import unittest
from collections import Counter
from fractions import Fraction
from pathlib import Path

import separating_axis
from model import write_cases
from model.pair_test import CLASS_COPLANAR
from model.unit import NarrowPhase, SourceRuleError

CASES = Path(__file__).resolve().parents[2] / "tests" / "cases"
FRESH = {}

SCENARIOS = ("workload", "kill", "mixed", "rewrite", "extreme", "short", "saturate", "directed", "tiles", "coplanar",
             "sustain")
WIDTHS = {"tile_pairs.hex": 76, "_expect.hex": 10, ".count.hex": 8, ".hex": 43}


def fresh_files():
    if not FRESH:
        print("\ncases: generating a fresh set")
        FRESH.update(write_cases.generate_files())
    return FRESH


def stale_files(files, directory):
    stale = [name for name, text in files.items()
             if not (directory / name).exists() or (directory / name).read_text() != text]
    extra = [path.name for path in directory.iterdir() if path.is_file() and path.name not in files]
    return stale + extra


def line_width(name):
    for suffix, width in WIDTHS.items():
        if name.endswith(suffix):
            return width
    return None


def format_errors(name, text):
    width = line_width(name)
    return [i for i, line in enumerate(text.split("\n")[:-1], 1)
            if not re.fullmatch("[0-9a-f]{%d}" % width, line)]


def read_hex(name):
    return [int(line, 16) for line in (CASES / name).read_text().split()]


def signed(value, bits=16):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def vertex(word):
    return tuple(signed(word >> shift) for shift in (0, 16, 32))


def triangle(word):
    return tuple(vertex(word >> (48 * i)) for i in range(3))


def rounded(numerator):
    # Round numerator / 2^14 to nearest with ties away from zero
    magnitude = Fraction(abs(numerator), 1 << 14) + Fraction(1, 2)
    value = magnitude.numerator // magnitude.denominator
    return max(-32768, min(32767, value if numerator >= 0 else -value))


def expected_verdicts(commands):
    """Replay commands with the separating-axis test and a separate fill decoder."""
    rotation = [[1 << 14, 0, 0], [0, 1 << 14, 0], [0, 0, 1 << 14]]
    translation = [0, 0, 0]
    rows_due = 0
    vertices = {}
    indices = {}
    verdicts = []
    query = None

    def close():
        hit = query["hit"]
        pairs = 0 if hit else min(query["pairs"], 8191)
        full = 0 if hit else min(query["full"], 8191)
        verdicts.append((query["id"] << 27) | (int(hit) << 26) | (pairs << 13) | full)

    for command in commands:
        kind = command >> 168
        data = command & ((1 << 168) - 1)
        if kind == 1 and rows_due:
            row = 3 - rows_due
            rotation[row] = [signed(data >> (16 * i)) for i in range(3)]
            translation[row] = signed(data >> 48)
            rows_due -= 1
        elif kind == 1:
            opcode = data >> 60
            if opcode == 1:
                rows_due = 3
            elif opcode == 2:
                local = vertex(data)
                vertices[(data >> 48) & 0x3FF] = tuple(
                    rounded(sum(rotation[k][i] * local[i] for i in range(3)) + (translation[k] << 14))
                    for k in range(3))
            elif opcode == 3:
                indices[(data >> 40) & 0x3FF] = tuple((data >> (10 * i)) & 0x3FF for i in range(3))
        elif kind == 2:
            identifier = data >> 155
            if query is not None and not query["ended"] and query["id"] != identifier:
                close()
                query["ended"] = True
            if query is None or query["ended"]:
                query = {"id": identifier, "hit": False, "pairs": 0, "full": 0, "ended": False}
            robot = tuple(vertices[v] for v in indices[(data >> 145) & 0x3FF])
            degenerate, full, hit = separating_axis.classify(robot, triangle(data))
            query["pairs"] += 1
            query["full"] += int(full)
            query["hit"] |= hit
            if (data >> 144) & 1:
                close()
                query["ended"] = True
    return verdicts


def verdict_mismatches(commands, expect):
    computed = expected_verdicts(commands)
    if len(computed) != len(expect):
        return ["%d verdicts, %d expected" % (len(computed), len(expect))]
    return [i for i, (a, b) in enumerate(zip(computed, expect)) if a != b]


class Freshness(unittest.TestCase):
    def test_committed_files_match_generation(self):
        print("cases: comparing committed files")
        self.assertEqual(stale_files(fresh_files(), CASES), [])

    def test_generation_is_repeatable(self):
        self.assertEqual(write_cases.generate_files(), fresh_files())

    def test_checker_catches_an_edited_file(self):
        with tempfile.TemporaryDirectory() as scratch:
            scratch = Path(scratch)
            for name, text in fresh_files().items():
                (scratch / name).write_text(text)
            self.assertEqual(stale_files(fresh_files(), scratch), [])
            path = scratch / "top_kill_expect.hex"
            lines = path.read_text().split("\n")
            lines[3] = lines[3][:-1] + ("0" if lines[3][-1] != "0" else "1")
            path.write_text("\n".join(lines))
            (scratch / "stray.hex").write_text("0\n")
            self.assertEqual(sorted(stale_files(fresh_files(), scratch)), ["stray.hex", "top_kill_expect.hex"])


class Formats(unittest.TestCase):
    def test_line_formats(self):
        print("cases: line formats and counts")
        for name, text in fresh_files().items():
            if name.endswith(".hex"):
                self.assertEqual(format_errors(name, text), [], name)

    def test_counts(self):
        self.assertEqual(read_hex("tile_pairs.count.hex"), [len(read_hex("tile_pairs.hex"))])
        for name in SCENARIOS:
            self.assertEqual(read_hex("top_%s.count.hex" % name),
                             [len(read_hex("top_%s.hex" % name)), len(read_hex("top_%s_expect.hex" % name))])

    def test_checker_catches_bad_lines(self):
        self.assertEqual(format_errors("top_x.hex", "0" * 43 + "\n"), [])
        self.assertEqual(format_errors("top_x.hex", "0" * 42 + "\n" + "0" * 42 + "G\n"), [1, 2])
        self.assertEqual(format_errors("tile_pairs.hex", "0" * 43 + "\n"), [1])


class TilePairs(unittest.TestCase):
    def test_against_separating_axis(self):
        print("cases: tile pairs against the separating-axis test")
        for number, line in enumerate(read_hex("tile_pairs.hex"), 1):
            robot = triangle(line)
            obstacle = triangle(line >> 144)
            degenerate, full, hit = separating_axis.classify(robot, obstacle)
            self.assertEqual(line >> 292, 0)
            self.assertEqual(((line >> 288) & 1, (line >> 289) & 1), (int(hit), int(full)), "line %d" % number)
            cls = (line >> 290) & 3
            self.assertEqual(cls == 3, degenerate, "line %d" % number)
            self.assertEqual(cls in (1, 2), full, "line %d" % number)

    def test_extremes_in_every_component(self):
        seen = Counter()
        for line in read_hex("tile_pairs.hex"):
            for slot in range(6):
                for axis in range(3):
                    seen[(slot, axis, signed(line >> (48 * slot + 16 * axis)))] += 1
        for slot in range(6):
            for axis in range(3):
                self.assertTrue(seen[(slot, axis, -32768)] and seen[(slot, axis, 32767)], (slot, axis))


class Scenarios(unittest.TestCase):
    def test_verdicts_against_separating_axis(self):
        for name in SCENARIOS:
            print("cases: replaying top_%s" % name)
            commands = read_hex("top_%s.hex" % name)
            self.assertEqual(verdict_mismatches(commands, read_hex("top_%s_expect.hex" % name)), [], name)

    def test_source_rules_in_files(self):
        # Replay through the model, which raises on a breach of the source rules
        for name in SCENARIOS:
            commands = [(c >> 168, c & ((1 << 168) - 1)) for c in read_hex("top_%s.hex" % name)]
            self.assertEqual(NarrowPhase().run(commands), read_hex("top_%s_expect.hex" % name), name)

    def test_checker_catches_a_missing_barrier(self):
        commands = [(c >> 168, c & ((1 << 168) - 1)) for c in read_hex("top_kill.hex")]
        commands.remove((3, 0))
        with self.assertRaises(SourceRuleError):
            NarrowPhase().run(commands)

    def test_checker_catches_a_wrong_verdict(self):
        commands = read_hex("top_rewrite.hex")
        expect = read_hex("top_rewrite_expect.hex")
        for index in (0, 5):
            wrong = list(expect)
            wrong[index] ^= 1 << 26
            self.assertEqual(verdict_mismatches(commands, wrong), [index])

    def test_workload_shape(self):
        commands = read_hex("top_workload.hex")
        kinds = [c >> 168 for c in commands]
        first_pair = kinds.index(2)
        self.assertEqual(set(kinds[first_pair:]), {2})
        pairs = [c & ((1 << 168) - 1) for c in commands[first_pair:]]
        lengths = Counter()
        length = 0
        for pair in pairs:
            length += 1
            if (pair >> 144) & 1:
                lengths[length] += 1
                length = 0
        self.assertEqual(dict(lengths), {16: 640})
        robots = [(p >> 145) & 0x3FF for p in pairs]
        self.assertTrue(all(len(set(robots[i:i + 4])) == 1 for i in range(0, len(robots), 4)))
        verdicts = read_hex("top_workload_expect.hex")
        self.assertTrue(all((v >> 26) & 1 == 0 and (v >> 13) & 0x1FFF == 16 and v & 0x1FFF == 16 for v in verdicts))

    def test_sustain_shape(self):
        commands = read_hex("top_sustain.hex")
        kinds = [c >> 168 for c in commands]
        first_pair = kinds.index(2)
        self.assertEqual(set(kinds[first_pair:]), {2})
        triangles = {}
        for word in commands[:first_pair]:
            if (word >> 60) & 0xF == 3:
                triangles[(word >> 40) & 0x3FF] = [(word >> (10 * k)) & 0x3FF for k in range(3)]
        self.assertEqual(sorted(triangles), list(range(200, 232)))
        for entries in triangles.values():
            self.assertEqual(len({e % 4 for e in entries}), 3)
            self.assertTrue(all(e < 512 for e in entries))
        pairs = [c & ((1 << 168) - 1) for c in commands[first_pair:]]
        robots = [(p >> 145) & 0x3FF for p in pairs]
        groups = robots[::2]
        self.assertEqual(robots[1::2], groups)
        for i, robot in enumerate(groups):
            self.assertNotIn(robot, groups[max(0, i - 8):i])
        self.assertTrue(all((p >> 144) & 1 == int(i % 16 == 15) for i, p in enumerate(pairs)))
        verdicts = read_hex("top_sustain_expect.hex")
        self.assertTrue(all((v >> 26) & 1 == 0 and (v >> 13) & 0x1FFF == 16 and v & 0x1FFF == 16 for v in verdicts))

    def test_mixed_reuses_an_id_after_a_barrier(self):
        commands = read_hex("top_mixed.hex")
        sequence = []
        for command in commands:
            if command >> 168 == 3:
                sequence.append("barrier")
            elif command >> 168 == 2:
                identifier = (command >> 155) & 0x1FFF
                if not sequence or sequence[-1] != identifier:
                    sequence.append(identifier)
        text = " ".join(str(s) for s in sequence)
        self.assertIn("5 6 barrier 5", text)


def replay_tokens(name):
    """Commands as barriers, fill words and pairs with their model result."""
    unit = NarrowPhase()
    tokens = []
    for command in read_hex("top_%s.hex" % name):
        kind, data = command >> 168, command & ((1 << 168) - 1)
        if kind == 3:
            unit.barrier()
            tokens.append(("barrier",))
        elif kind == 1:
            unit.fill(data)
            tokens.append(("fill", data))
        else:
            result = unit.pair(data)
            tokens.append(("pair", (data >> 155) & 0x1FFF, (data >> 145) & 0x3FF, (data >> 144) & 1, result))
    return tokens


def queries_between_barriers(tokens):
    """Each run of pairs between barriers as a list of queries, each a list of pair tokens."""
    runs = [[]]
    for token in tokens:
        if token[0] == "barrier":
            runs.append([])
        elif token[0] == "pair":
            queries = runs[-1]
            if not queries or queries[-1][-1][3] or queries[-1][-1][1] != token[1]:
                queries.append([])
            queries[-1].append(token)
    return runs


class Groups(unittest.TestCase):
    def test_kill_timed_groups(self):
        print("cases: timed groups of the kill scenario")
        runs = queries_between_barriers(replay_tokens("kill"))
        shapes = []
        for warm, timed in zip(runs, runs[1:]):
            if len(warm) != 1 or len(warm[0]) != 1 or warm[0][0][4].hit or not timed:
                continue
            triangle = warm[0][0][2]
            if all(len(q) == 1 and q[0][2] == triangle and q[0][4].hit for q in timed):
                shapes.append(tuple(q[0][4].cls == CLASS_COPLANAR for q in timed))
        singles = [shape for shape in shapes if len(shape) == 1]
        fours = [shape for shape in shapes if len(shape) == 4]
        self.assertGreaterEqual(singles.count((True,)), 3)
        self.assertGreaterEqual(singles.count((False,)), 3)
        self.assertGreaterEqual(len(fours), 3)
        for shape in fours:
            self.assertTrue(shape[0] and not shape[-1] and list(shape) == sorted(shape, reverse=True), shape)

    def test_directed_tracker_rounds(self):
        print("cases: directed groups")
        rounds = 0
        for run in queries_between_barriers(replay_tokens("directed")):
            if [q[0][1] for q in run] != [7, 8, 9, 10, 11]:
                continue
            rounds += 1
            hits = [i for i, pair in enumerate(run[0]) if pair[4].hit]
            self.assertEqual(hits[0], 0)
            self.assertEqual(len(hits), 2)
            self.assertTrue(all(len(q) == 2 and not any(p[4].hit for p in q) for q in run[1:4]))
        self.assertGreaterEqual(rounds, 4)

    def test_tiles_replay(self):
        print("cases: tiles scenario")
        tokens = replay_tokens("tiles")
        pairs = [t for t in tokens if t[0] == "pair"]
        obstacles = Counter(line >> 144 & ((1 << 144) - 1) for line in read_hex("tile_pairs.hex"))
        replayed = Counter()
        for command in read_hex("top_tiles.hex"):
            if command >> 168 == 2:
                replayed[command & ((1 << 144) - 1)] += 1
        self.assertEqual(obstacles - replayed, Counter())
        bit7 = sum(1 for a, b in zip(pairs, pairs[1:]) if a[2] ^ b[2] == 128)
        self.assertGreater(bit7, len(pairs) // 3)
        cancel_runs = 0
        for run in queries_between_barriers(tokens):
            if len(run) == 1 and len(run[0]) >= 13:
                query = run[0]
                self.assertTrue(query[0][4].hit and query[0][4].cls != CLASS_COPLANAR)
                self.assertTrue(all(p[4].cls == CLASS_COPLANAR and p[2] == query[0][2] for p in query[1:]))
                cancel_runs += 1
        self.assertGreaterEqual(cancel_runs, 12)

    def test_directed_reuse_and_rewrite(self):
        tokens = replay_tokens("directed")
        sequence = []
        for token in tokens:
            if token[0] == "barrier":
                sequence.append("barrier")
            elif token[0] == "pair" and (not sequence or sequence[-1] != token[1]):
                sequence.append(token[1])
        text = " ".join(str(s) for s in sequence)
        self.assertIn("5 barrier 6 5", text)
        self.assertIn("5 6 barrier 5", text)

        # Long fill streams sit between the pairs of a triangle and the barrier ahead of its rewrite
        streams = 0
        for i, token in enumerate(tokens):
            if token[0] != "barrier":
                continue
            run = []
            j = i - 1
            while j >= 0 and tokens[j][0] == "fill":
                run.append(tokens[j])
                j -= 1
            if len(run) >= 30 and j >= 0 and tokens[j][0] == "pair":
                streams += 1
        self.assertEqual(streams, 2)


if __name__ == "__main__":
    unittest.main()
