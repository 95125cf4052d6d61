# Fill and query model

from .formats import (COUNT_MAX, KIND_BARRIER, KIND_FILL, KIND_PAIR, OP_NOP, OP_POSE, OP_TRIANGLE, OP_VERTEX,
                      pack_verdict, to_signed, unpack_pair, unpack_vertex)
from .pair_test import pair_test
from .transform import IDENTITY_ROTATION, ZERO_TRANSLATION, transform_vertex


class SourceRuleError(Exception):
    pass


class Query:
    def __init__(self, query):
        self.query = query
        self.pairs = 0
        self.full_tests = 0
        self.hit = False
        self.ended = False

    def verdict(self):
        if self.hit:
            return pack_verdict(self.query, True, 0, 0)
        return pack_verdict(self.query, False, min(self.pairs, COUNT_MAX), min(self.full_tests, COUNT_MAX))


class NarrowPhase:
    """Fill, pair and barrier commands in acceptance order, with the source rules checked."""

    def __init__(self):
        self.rotation = [list(row) for row in IDENTITY_ROTATION]
        self.translation = list(ZERO_TRANSLATION)
        self.pose_rows_due = 0
        self.vertices = {}
        self.triangles = {}
        self.fill_count = 0
        self.fill_errors = 0
        self.current = None
        self.verdicts = []
        self.queries = []
        self.pending_ids = set()
        self.pending_vertices = set()
        self.pending_triangles = set()

    # Fill port

    def fill(self, word):
        self.fill_count += 1
        if self.pose_rows_due:
            row = 3 - self.pose_rows_due
            self.rotation[row] = [to_signed(word >> (16 * i), 16) for i in range(3)]
            self.translation[row] = to_signed(word >> 48, 16)
            self.pose_rows_due -= 1
            return

        opcode = word >> 60
        if opcode == OP_NOP:
            return
        if opcode == OP_POSE:
            self.pose_rows_due = 3
            return
        if opcode == OP_VERTEX:
            index = (word >> 48) & 0x3FF
            if index in self.pending_vertices:
                raise SourceRuleError("vertex %d rewritten while a query that reads it is open" % index)
            self.vertices[index] = transform_vertex(self.rotation, self.translation, unpack_vertex(word))
            return
        if opcode == OP_TRIANGLE:
            index = (word >> 40) & 0x3FF
            if index in self.pending_triangles:
                raise SourceRuleError("triangle %d rewritten while a query that reads it is open" % index)
            self.triangles[index] = tuple((word >> (10 * i)) & 0x3FF for i in range(3))
            return
        self.fill_errors += 1

    # Pair port

    def robot_triangle(self, index):
        if index not in self.triangles:
            raise SourceRuleError("triangle %d read before it was written" % index)
        vertex_indices = self.triangles[index]
        for v in vertex_indices:
            if v not in self.vertices:
                raise SourceRuleError("vertex %d read before it was written" % v)
        return tuple(self.vertices[v] for v in vertex_indices), vertex_indices

    def end_query(self):
        self.current.ended = True
        self.verdicts.append(self.current.verdict())

    def pair(self, word):
        fields = unpack_pair(word)
        query = fields["query"]

        # Close the open query on a new ID
        if self.current is not None and not self.current.ended and self.current.query != query:
            self.end_query()
        if self.current is None or self.current.ended:
            if query in self.pending_ids:
                raise SourceRuleError("query ID %d reused before its verdict was accepted" % query)
            if self.current is not None and self.current.query == query:
                raise SourceRuleError("consecutive queries carry ID %d" % query)
            self.current = Query(query)
            self.queries.append(self.current)
            self.pending_ids.add(query)

        robot, vertex_indices = self.robot_triangle(fields["robot_index"])
        self.pending_triangles.add(fields["robot_index"])
        self.pending_vertices.update(vertex_indices)
        result = pair_test(robot, fields["obstacle"])
        current = self.current
        current.pairs += 1
        current.full_tests += int(result.full)
        current.hit |= result.hit
        if fields["last"]:
            self.end_query()
        return result

    # Barrier

    def barrier(self):
        if self.current is not None and not self.current.ended:
            raise SourceRuleError("barrier while query %d has not ended" % self.current.query)
        self.pending_ids.clear()
        self.pending_vertices.clear()
        self.pending_triangles.clear()

    def finish(self):
        self.barrier()
        return self.verdicts

    def run(self, commands):
        for kind, data in commands:
            if kind == KIND_FILL:
                self.fill(data)
            elif kind == KIND_PAIR:
                self.pair(data)
            elif kind == KIND_BARRIER:
                self.barrier()
            else:
                raise ValueError("unknown command kind %d" % kind)
        return self.finish()
