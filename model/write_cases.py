# Vector writer

import argparse
import random
import sys
from collections import Counter
from pathlib import Path

from . import scenarios, tile_cases
from .formats import KIND_BARRIER, KIND_FILL, KIND_PAIR, command_line, count_line, tile_line, verdict_line
from .pair_test import CLASS_COPLANAR, CLASS_FULL, CLASS_NAMES, cross, drop_axis, pair_test, sub

CASES_DIR = Path(__file__).resolve().parent.parent / "tests" / "cases"
COMMAND = "python3 -m model.write_cases"


def tile_files(cases):
    lines = [tile_line(c.robot, c.obstacle, c.result.cls, c.result.full, c.result.hit) for c in cases]
    return {
        "tile_pairs.hex": lines,
        "tile_pairs.count.hex": [count_line(len(lines))],
    }


# Coplanar pairs that a collinear vertex decides

TOUCH_SEED = 0x746F7563
TOUCH_SHAPES = (
    # a vertex beyond the end of an edge on its line, a miss
    (((0, 0), (4, 0), (0, 4)), ((6, 0), (9, 0), (7, -3))),
    # a vertex inside an edge, touching from outside
    (((0, 0), (4, 0), (0, 4)), ((2, 0), (5, -3), (-1, -3))),
    # a vertex on a vertex, touching from outside
    (((0, 0), (4, 0), (0, 4)), ((4, 0), (7, -2), (8, 1))),
)


def touch_pairs():
    """Each shape in the three coordinate planes, in the eight mirror images of the square, with every
    rotation of both vertex orders and with robot and obstacle swapped. A vertex beyond an edge's end
    has one orientation of the opposite sign, which is all that keeps the pair a miss."""
    rng = random.Random(TOUCH_SEED)
    pairs = []
    for first, second in TOUCH_SHAPES:
        for plane in range(3):
            for image in range(8):
                for rotation in range(9):
                    for swap in (False, True):
                        origin = tuple(rng.randint(-20000, 20000) for _ in range(3))

                        def place(point):
                            a, b = point
                            if image & 4:
                                a, b = b, a
                            a = -a if image & 1 else a
                            b = -b if image & 2 else b
                            local = ((a, b, 0), (0, a, b), (b, 0, a))[plane]
                            return tuple(o + c for o, c in zip(origin, local))

                        robot = [place(p) for p in first]
                        obstacle = [place(p) for p in second]
                        robot = robot[rotation % 3:] + robot[:rotation % 3]
                        obstacle = obstacle[rotation // 3:] + obstacle[:rotation // 3]
                        if swap:
                            robot, obstacle = obstacle, robot
                        pairs.append((robot, obstacle, pair_test(robot, obstacle)))
    return pairs


def touch_files():
    lines = [tile_line(robot, obstacle, result.cls, result.full, result.hit) for robot, obstacle, result in touch_pairs()]
    return {
        "touch_tile_pairs.hex": lines,
        "touch_tile_pairs.count.hex": [count_line(len(lines))],
    }


def scenario_files(scenario):
    commands = [command_line(kind, data) for kind, data in scenario.commands]
    verdicts = [verdict_line(word) for word in scenario.verdicts]
    return {
        "top_%s.hex" % scenario.name: commands,
        "top_%s_expect.hex" % scenario.name: verdicts,
        "top_%s.count.hex" % scenario.name: [count_line(len(commands)), count_line(len(verdicts))],
    }


def table(header, rows):
    cells = [[str(c) for c in header]] + [[str(c) for c in row] for row in rows]
    widths = [max(len(row[i]) for row in cells) for i in range(len(header))]
    rule = "  ".join("=" * w for w in widths)

    def line(row):
        return "  ".join(c.ljust(w) if i == 0 else c.rjust(w) for i, (c, w) in enumerate(zip(row, widths))).rstrip()

    return [rule, line(cells[0]), rule] + [line(row) for row in cells[1:]] + [rule]


def tile_rows(cases):
    groups = []
    for case in cases:
        if case.group not in groups:
            groups.append(case.group)
    rows = []
    for group in groups + ["all"]:
        selected = [c.result for c in cases if group in (c.group, "all")]
        rows.append([group] + [sum(1 for r in selected if r.cls == cls) for cls in CLASS_NAMES] +
                    [sum(1 for r in selected if r.hit), len(selected)])
    return rows


def branch_rows(cases):
    full = [c.result for c in cases if c.result.cls == CLASS_FULL]
    rows = []
    for branch in range(1, 13):
        rows.append((branch,
                     sum(1 for r in full if r.robot_branch == branch and r.hit),
                     sum(1 for r in full if r.robot_branch == branch and not r.hit),
                     sum(1 for r in full if r.obstacle_branch == branch and r.hit),
                     sum(1 for r in full if r.obstacle_branch == branch and not r.hit)))
    combinations = {(r.robot_branch, r.obstacle_branch, r.hit) for r in full}
    both = sum(1 for i in range(1, 13) for j in range(1, 13)
               if (i, j, True) in combinations and (i, j, False) in combinations)
    return rows, both


TIE_NAMES = ("none", "x = y", "x = z", "y = z", "x = y = z")


def tie_name(normal):
    x, y, z = (abs(c) for c in normal)
    top = max(x, y, z)
    tied = "".join(name for name, value in zip("xyz", (x, y, z)) if value == top)
    return {"x": "none", "y": "none", "z": "none", "xy": "x = y", "xz": "x = z", "yz": "y = z"}.get(tied, "x = y = z")


def coplanar_rows(cases):
    counts = Counter()
    for case in cases:
        if case.result.cls == CLASS_COPLANAR:
            normal = cross(sub(case.robot[1], case.robot[0]), sub(case.robot[2], case.robot[0]))
            counts[("xyz"[drop_axis(normal)], tie_name(normal), case.result.hit)] += 1
    rows = []
    for axis, tie in sorted({(a, t) for a, t, _ in counts}, key=lambda k: (k[0], TIE_NAMES.index(k[1]))):
        rows.append((axis, tie, counts[(axis, tie, True)], counts[(axis, tie, False)]))
    return rows


def scenario_rows(all_scenarios):
    rows = []
    for scenario in all_scenarios:
        kinds = Counter(kind for kind, _ in scenario.commands)
        hits = sum(1 for word in scenario.verdicts if (word >> 26) & 1)
        rows.append((scenario.name, len(scenario.commands), kinds[KIND_FILL], scenario.unit.fill_errors,
                     kinds[KIND_PAIR], kinds[KIND_BARRIER], len(scenario.verdicts), hits))
    return rows


SCENARIO_TEXT = [
    "The scenarios are:",
    "",
    "* workload: a mesh of six links, then 640 queries of exactly 16 pairs (mean 16.0) with unique IDs, no barrier",
    "  and no fill in the pair stream.",
    "  Every pair is a full test with no hit, both planes are crossed, and the pairs come in runs of four that",
    "  share a robot triangle.",
    "* kill: groups of queries with a hit on the first pair, on a later pair, on several pairs and on the last pair,",
    "  queries ended by the next ID, and long tails behind an early hit. IDs are reused after each barrier.",
    "  Timed groups follow, each a miss that puts its robot triangle in the cache, a barrier, and one or four",
    "  single-pair hits on that triangle, general or coplanar. In a group of four the coplanar hits come first.",
    "* mixed: random poses with rounding ties, one-pair queries that touch a robot triangle exactly at a",
    "  vertex rounded on a tie (rounding toward zero turns each into a miss), random queries of 1 to 40 pairs",
    "  with random IDs, reserved and no-operation fill words, new entries written without a barrier,",
    "  a link rewritten after one, and the ID sequence 5, 6, barrier, 5.",
    "* rewrite: a robot triangle queried, a barrier, its vertices or its index triple rewritten, and pairs",
    "  of it right after whose outcome differs between the old and the new triangle. A neighbouring robot",
    "  triangle shares one rewritten vertex, and one round rewrites the pose alone before the pairs.",
    "* extreme: saturating transforms, world coordinates at both limits, and degenerate triangles as robot",
    "  (repeated index, collinear, three vertices saturated onto one point) and as obstacle.",
    "* short: 1,200 queries of one or two pairs, some ended by the next ID, with IDs that wrap through 8191 and 0.",
    "* saturate: one query of %d full tests, so both counts saturate at 8191, then a one-pair query." % scenarios.SATURATE_PAIRS,
    "* directed: queries 7 to 10 fill the tracker while 11 waits, with a second hitting pair of 7 finishing",
    "  1 to 8 cycles after the first on another tile; pairs that wait at intake while a spare link streams in",
    "  and a barrier holds the rewrite of their triangle; ID 5 reused as soon as its verdict is out; and a",
    "  single-pair hit on a tile that also holds pairs of the next query, killed on another tile around that hit.",
    "* tiles: every tile vector through the top, in batches written with the identity pose, with robot triangle",
    "  indices that differ only in bit 7 in consecutive pairs.",
    "  Hits go alone and misses in runs of up to six. Then, after a barrier each, queries of a general hit",
    "  followed by 12 to 23 coplanar pairs of the same robot triangle, which are all canceled.",
    "* coplanar: %d robot triangles written with the identity pose, each in a plane of the tile vectors, and" % scenarios.COPLANAR_ROBOTS,
    "  obstacles in its plane that miss it by one step of one vertex on the plane's grid, touch it or just",
    "  overlap it.",
    "  Each hit goes alone, right behind a miss query of 0 to %d pairs, so that hits land on every tile." % (scenarios.COPLANAR_LEAD_LIMIT - 1),
    "  The miss queries hold the near misses, filled up with general misses of the hit's robot triangle.",
    "  Every fifth robot triangle and its obstacles are scaled up, from touching pairs whose obstacle then",
    "  steps one unit away.",
    "* sustain: %d robot triangles %d to %d written with the identity pose, the vertices of each in three" % (
        scenarios.SUSTAIN_ROBOTS, scenarios.SUSTAIN_FIRST_TRIANGLE, scenarios.SUSTAIN_FIRST_TRIANGLE + scenarios.SUSTAIN_ROBOTS - 1),
    "  different banks below entry 512, then %d queries of 16 pairs in groups of %d on one robot triangle." % (
        scenarios.SUSTAIN_QUERIES, scenarios.SUSTAIN_GROUP),
    "  Each group's triangle is none of the %d used last. Every obstacle lies at one robot vertex and crosses" % scenarios.SUSTAIN_RECENT,
    "  both planes without touching, so every pair is a full test with no hit.",
    "",
    "The mixed and extreme scenarios write vertex and triangle entries up to index 1023.",
]


def readme(cases, all_scenarios):
    branch_table, both = branch_rows(cases)
    text = [
        "Test vectors",
        "============",
        "",
        "Every file in this folder is generated by the Python reference model.",
        "Run ``%s`` from the repository root to rewrite them." % COMMAND,
        "The output is deterministic, and ``python3 -m unittest discover -s model/tests``",
        "fails when a committed file differs from a fresh generation.",
        "Do not edit the files by hand.",
        "",
        "Tile pairs",
        "----------",
        "",
        "``tile_pairs.hex`` holds one pair a line, 76 hex digits.",
        "Class 0 is a sign rejection, 1 a full general test, 2 a full coplanar test and 3 a degenerate pair.",
        "Classes 0 and 3 have full = 0.",
        "",
    ]
    text += table(("group", "reject", "full", "coplanar", "degenerate", "hits", "total"), tile_rows(cases))
    text += ["", "Full general tests by permutation branch (numbers as in the pair test table):", ""]
    text += table(("branch", "robot hits", "robot misses", "obstacle hits", "obstacle misses"), branch_table)
    text += [
        "",
        "%d of the 144 combinations of robot and obstacle branch occur with a hit and with a miss." % both,
        "",
        "Coplanar tests by dropped axis and by the largest normal components that tie",
        "(z is never dropped on a tie):",
        "",
    ]
    text += table(("dropped", "tie", "hits", "misses"), coplanar_rows(cases))
    touches = touch_pairs()
    text += [
        "",
        "``touch_tile_pairs.hex`` has the same format and holds %d coplanar pairs (%d hits) in which one vertex"
        % (len(touches), sum(1 for _, _, result in touches if result.hit)),
        "lies on the line of an edge of the other triangle: beyond its end, inside it, or on its end vertex.",
        "Where a vertex lies beyond an edge's end, the sign of one other orientation is all that keeps the",
        "pair a miss, since containment decides every vertex on an edge. Each shape is placed in the three",
        "coordinate planes, in the eight mirror images of the square, with every rotation of both vertex",
        "orders and with the triangles swapped.",
        "Only the tile bench reads this file.",
        "",
        "Top scenarios",
        "-------------",
        "",
        "``top_NAME.hex`` holds one command a line, ``top_NAME_expect.hex`` the verdicts in order,",
        "and ``top_NAME.count.hex`` the number of commands and of verdicts.",
        "",
    ]
    text += SCENARIO_TEXT
    text += [""]
    text += table(("scenario", "commands", "fill", "reserved", "pairs", "barriers", "verdicts", "hits"),
                  scenario_rows(all_scenarios))
    coplanar = next(s for s in all_scenarios if s.name == "coplanar")
    text += [
        "",
        "Near misses of the coplanar scenario in which the line of one edge alone separates the ends of the",
        "other edge, by edge pair and by the triangle whose edge line does (each needs at least %d):" % scenarios.STRADDLE_QUOTA,
        "",
    ]
    text += table(("robot edge", "obstacle edge", "robot line", "obstacle line"),
                  [(i, j, coplanar.plane_counts[("robot", i, j)], coplanar.plane_counts[("obstacle", i, j)])
                   for i in range(3) for j in range(3)])
    text += ["", "Coplanar pairs of that scenario by kind:", ""]
    text += table(("kind", "pairs"), [(kind, coplanar.plane_counts[kind]) for kind in scenarios.COPLANAR_KINDS])
    text += [
        "",
        "A touch has no proper edge crossing and no vertex strictly inside, and is named by the triangle whose",
        "vertex lies on the other. A crossing has edges that cross with no vertex inside, and an overlap has a",
        "vertex inside.",
    ]
    text += ["", "Pairs by class:", ""]
    text += table(("scenario", "reject", "full", "coplanar", "degenerate", "hit pairs", "ties + / -", "saturated"),
                  scenarios.pair_rows(all_scenarios))
    text += [
        "",
        "Ties count vertex words with a row accumulator exactly halfway between two results, by sign.",
        "Saturated counts coordinates that the transform clamps to the 16-bit range.",
        "Reserved counts fill words with a reserved opcode, which is the expected FILL_ERRORS value.",
    ]
    return text


def generate_files():
    cases = tile_cases.generate()
    files = tile_files(cases)
    files.update(touch_files())
    all_scenarios = scenarios.generate()
    for scenario in all_scenarios:
        files.update(scenario_files(scenario))
    files["README.rst"] = readme(cases, all_scenarios)
    return {name: "\n".join(lines) + "\n" for name, lines in files.items()}


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write the test vectors")
    parser.add_argument("--out", type=Path, default=CASES_DIR)
    args = parser.parse_args(argv)

    # Write every file
    args.out.mkdir(parents=True, exist_ok=True)
    files = generate_files()
    for name in sorted(files):
        (args.out / name).write_text(files[name])
        print("wrote %s (%d lines)" % (args.out / name, files[name].count("\n")))
    return 0


if __name__ == "__main__":
    sys.exit(main())
