import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

import gen_cases  # noqa: E402
import svot_model as model  # noqa: E402

ONE = 0x001000
MINUS_ONE = 0xFFF000
TINY = 0x7FFFFF


def single_node_tree(child_mask, leaf_mask, payload):
    nodes = [0] * model.NODES
    nodes[0] = model.make_node(child_mask, leaf_mask, 1, payload)
    return nodes


def origin(value):
    return int(value * (1 << 22))


def sample_trees(seed):
    rng = random.Random(seed)
    points = gen_cases.focus_points(rng, 6)
    return rng, [
        gen_cases.build_octree(rng, gen_cases.SPARSE)[0],
        gen_cases.build_octree(rng, gen_cases.DENSE)[0],
        gen_cases.build_octree(rng, gen_cases.WRAPPED)[0],
        gen_cases.deep_octree(rng, points, 1.0, 1.0),
    ], points


# HAND-WORKED EXAMPLES

def test_single_leaf_along_x():
    # Ray from x = 0.5 along +x through the middle of the cube. Child 0 spans
    # x in [1.0, 1.5), which the ray crosses from t = 0.5 to t = 1.0.
    nodes = single_node_tree(0x01, 0x01, 5)
    ray = model.make_ray(0x1234, [origin(0.5), origin(1.25), origin(1.25)], [ONE, TINY, TINY])
    assert model.root_distances(*model.split_ray(ray)[1:]) == [
        8192, 24576, -8388607, 25165821, -8388607, 25165821]
    records, stats = model.trace(nodes, ray)
    assert [model.split_record(word) for word in records] == [
        {"id": 0x1234, "last": 0, "hit": 1, "payload": 5, "t_entry": 8192, "t_exit": 16384},
        {"id": 0x1234, "last": 1, "hit": 0, "payload": 0, "t_entry": 0, "t_exit": 0},
    ]
    assert stats["steps"] == 2
    assert stats["restarts"] == 0


def test_negative_direction_visits_upper_half_first():
    # From x = 2.5 along -x the upper half in x (child 1) comes first.
    nodes = single_node_tree(0x03, 0x03, 100)
    ray = model.make_ray(7, [origin(2.5), origin(1.25), origin(1.25)], [MINUS_ONE, TINY, TINY])
    records, stats = model.trace(nodes, ray)
    fields = [(r["payload"], r["t_entry"], r["t_exit"], r["last"])
              for r in map(model.split_record, records)]
    assert fields == [(101, 8192, 16384, 0), (100, 16384, 24576, 0), (0, 0, 0, 1)]
    assert stats["steps"] == 3


def test_miss_and_zero_reciprocal():
    nodes = single_node_tree(0xFF, 0xFF, 0)
    miss = model.make_ray(1, [origin(0.5), origin(2.5), origin(1.5)], [ONE, TINY, TINY])
    empty = model.make_ray(2, [origin(1.5)] * 3, [0, 0, 0])
    for ray in (miss, empty):
        records, stats = model.trace(nodes, ray)
        assert len(records) == 1
        assert model.split_record(records[0])["last"] == 1
        assert stats["steps"] == 1


def test_payload_wraps_at_22_bits():
    nodes = single_node_tree(0x80, 0x80, 0x3FFFFE)
    ray = model.make_ray(3, [origin(1.9)] * 3, [MINUS_ONE] * 3)
    records, _ = model.trace(nodes, ray)
    assert model.split_record(records[0])["payload"] == (0x3FFFFE + 7) & 0x3FFFFF


# PROPERTIES

def test_records_in_increasing_distance_with_one_last():
    rng, trees, _ = sample_trees(21)
    for nodes in trees:
        for index in range(150):
            records, _ = model.trace(nodes, gen_cases.random_ray(rng, index))
            fields = [model.split_record(word) for word in records]
            assert [f["last"] for f in fields] == [0] * (len(fields) - 1) + [1]
            assert all(f["hit"] for f in fields[:-1])
            assert fields[-1] == {"id": index, "last": 1, "hit": 0, "payload": 0,
                                  "t_entry": 0, "t_exit": 0}
            previous_exit = 0
            for f in fields[:-1]:
                assert previous_exit <= f["t_entry"] < f["t_exit"]
                previous_exit = f["t_exit"]


def test_restart_matches_unbounded_stack():
    rng, trees, points = sample_trees(22)
    restarts = 0
    for nodes in trees:
        for index in range(150):
            ray = gen_cases.focus_ray(rng, index, points, 1e-5)
            records, stats = model.trace(nodes, ray)
            unbounded, reference = model.trace(nodes, ray, stack_rows=64)
            assert records == unbounded
            assert reference["restarts"] == 0
            restarts += stats["restarts"]
    assert restarts > 20


def test_carry_origin_sits_below_a_carry():
    cases = ((1 << 22, 0x001801, 16), (2 << 22, 0xFFE80F, 1), (1 << 22, 0x002003, 32))
    for face, recip, short in cases:
        value = gen_cases.carry_origin(face, recip, short)
        assert 0 <= value < 1 << 24
        r = model.signed(recip, 24)
        for edge in (1 << 22, 2 << 22):
            product = model.signed(edge - value, 25) * r
            assert product % (1 << 20) == (1 << 20) - short
