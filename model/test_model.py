import random
from fractions import Fraction
from math import floor

import pytest

from model import tve_model as tve


def make_frame(config, points):
    return config, [tve.strip_beats(points, config, strip) for strip in range(tve.STRIPS)]


def node_records(result):
    records = {}
    for beat in result.beats:
        fields = tve.decode_output_beat(beat)
        if fields["type"] == tve.REC_NODE:
            records[fields["position"]] = fields
    return records


def absolute(position, offset, config):
    return tuple((node << config.edge_log2) + inside for node, inside in zip(position, offset))


# vertex formula

def test_vertex_is_centre_of_step():
    for edge_log2 in range(1, 6):
        edge_size = 1 << edge_log2
        for vertex_bits in range(1, 4):
            for along in range(edge_size):
                mean = Fraction(2 * along + 1, 2 * edge_size)
                expected = floor(mean * (1 << vertex_bits))
                assert tve.vertex_position(1, along, edge_log2, vertex_bits) == expected


def test_vertex_edge_cases():
    assert tve.vertex_position(1, 0, 3, 2) == 0
    assert tve.vertex_position(1, 7, 3, 2) == 3
    assert tve.vertex_position(2, 6, 3, 2) == 1
    assert tve.vertex_position(2, 7, 3, 2) == 2
    assert tve.vertex_position(1, 0, 5, 3) == 0
    assert tve.vertex_position(4 * 511, 4 * 511 * 31, 5, 3) == 7
    assert tve.vertex_position(4 * 511, 4 * 511, 1, 1) == 1
    assert tve.vertex_position(4 * 511, 0, 1, 3) == 2


def test_near_threshold():
    config = tve.Config(edge_log2=3, threshold=1)
    assert tve.is_near((5, 1, 1), 0, 0, 0, config)
    assert not tve.is_near((5, 2, 1), 0, 0, 0, config)
    assert tve.is_near((5, 6, 7), 0, 1, 1, config)
    assert not tve.is_near((5, 6, 5), 0, 1, 1, config)
    assert tve.is_near((0, 0, 7), 2, 0, 0, tve.Config(threshold=0))


# centroid residual

def residual_frame(point_offset, neighbor, neighbor_offset):
    config = tve.Config(frame_log2=2, edge_log2=5, threshold=3, vertex_bits=3)
    points = [absolute((1 - neighbor[0], 0, 0), point_offset, config),
              absolute(neighbor, neighbor_offset, config)]
    return node_records(tve.run([make_frame(config, points)]))


def test_residual_lowest():
    records = residual_frame((0, 16, 16), (1, 0, 0), (0, 0, 0))
    node = records[(0, 0, 0)]
    assert node["edges"] == [None] * 5 + [0] + [None] * 3 + [0] + [None] * 2
    assert node["residual"] == [-16, 8, 8]
    assert node["has_vertices"] == 1


def test_residual_highest():
    records = residual_frame((31, 16, 16), (0, 0, 0), (31, 0, 0))
    node = records[(1, 0, 0)]
    assert node["edges"] == [None] * 4 + [0] + [None] * 3 + [0] + [None] * 3
    assert node["residual"] == [15, 8, 8]


def test_residual_field_is_twos_complement():
    record = tve.node_record((1, 2, 3), [-16, 15, -1], 9, 1, 0)
    assert (record >> 18) & 31 == 0b10000
    assert (record >> 23) & 31 == 0b01111
    assert (record >> 28) & 31 == 0b11111


def test_residual_ranges():
    for edge_log2 in range(1, 6):
        for vertex_bits in range(1, 4):
            top = (1 << (vertex_bits + 1)) - 1
            lowest = tve.point_mean(0, 7, edge_log2, vertex_bits)
            highest = tve.point_mean(((1 << edge_log2) - 1) * 7, 7, edge_log2, vertex_bits)
            assert lowest == (1 << vertex_bits) >> edge_log2
            assert highest == top - (((1 << vertex_bits) - 1) >> edge_log2)
            assert tve.vertex_centroid([(5, 0)], vertex_bits)[0] == top + 1
            assert tve.vertex_centroid([(0, (1 << vertex_bits) - 1)], vertex_bits)[0] == top


def test_no_vertex_gives_zero_residual():
    config = tve.Config()
    records = node_records(tve.run([make_frame(config, [(4, 4, 4)])]))
    node = records[(0, 0, 0)]
    assert node["edges"] == [None] * 12
    assert node["has_vertices"] == 0
    assert node["residual"] == [0, 0, 0]


# saturation

def test_edge_count_saturation():
    config = tve.Config()
    points = [(0, 0, 0)] * 402 + [(7, 0, 0)] * 709
    node = node_records(tve.run([make_frame(config, points)]))[(0, 0, 0)]
    assert node["edges"][0] == 0
    assert node["point_count"] == 1111


def test_point_count_saturation():
    config = tve.Config()
    node = tve.Node((0, 0, 0), config.frame_log2)
    node.point_count = tve.POINT_COUNT_MAX - 1
    node.add_point((1, 2, 3), config)
    node.add_point((7, 0, 0), config)
    assert node.point_count == tve.POINT_COUNT_MAX
    assert node.offset_sum == [1, 2, 3]
    assert node.edge_count[0] == 1
    record = tve.node_record((0, 0, 0), [0, 0, 0], node.point_count, 0, 0)
    assert tve.decode_output_beat(record)["point_count"] == 65535


# order check

def lane_points(positions):
    beats = []
    for position in positions:
        beats.append(tve.lane_beat(*position, 1, 1, 1, first=1, last=1))
    return beats


def frame_with_lane0(config, lane0):
    lanes = [lane0] + [tve.strip_beats([], config, strip) for strip in range(1, 4)]
    return config, lanes


def test_order_check_drops_beats():
    config = tve.Config(frame_log2=3)
    clean = lane_points([(0, 1, 0), (1, 1, 1)])
    broken = lane_points([(0, 1, 0), (1, 0, 0), (0, 1, 0), (2, 1, 1), (1, 1, 1)])
    stray = tve.lane_beat(1, 0, 1, 2, 2, 2)
    broken.insert(2, stray)
    for lane in (clean, broken):
        lane[-1] |= tve.lane_beat(0, 0, 0, frame_end=1, point_valid=0)

    expected = tve.run([frame_with_lane0(config, clean)])
    found = tve.run([frame_with_lane0(config, broken)])
    assert found.beats == expected.beats
    assert found.order_error == [True, False, False, False]
    assert expected.order_error == [False] * 4
    assert found.points == 2


def test_order_error_is_sticky():
    config = tve.Config()
    broken = lane_points([(0, 1, 0), (0, 0, 0)])
    clean = lane_points([(0, 1, 0)])
    for lane in (broken, clean):
        lane[-1] |= tve.lane_beat(0, 0, 0, frame_end=1, point_valid=0)
    result = tve.run([frame_with_lane0(config, broken), frame_with_lane0(config, clean)])
    assert result.order_error == [True, False, False, False]


def test_frame_end_closes_open_node():
    config = tve.Config()
    lane0 = [tve.lane_beat(0, 0, 0, 1, 2, 3, first=1),
             tve.lane_beat(0, 0, 0, frame_end=1, point_valid=0)]
    result = tve.run([frame_with_lane0(config, lane0)])
    assert node_records(result)[(0, 0, 0)]["point_count"] == 1
    assert result.order_error == [False] * 4


# output order

def test_output_in_morton_order_across_strips():
    config = tve.Config(frame_log2=3)
    generator = random.Random(7)
    extent = config.frame_size * config.edge_size
    points = [tuple(generator.randrange(extent) for _ in range(3)) for _ in range(400)]
    result = tve.run([make_frame(config, points)])

    positions = [tve.decode_output_beat(beat)["position"] for beat in result.beats[:-1]]
    keys = [tve.node_key(position) for position in positions]
    assert keys == sorted(keys)
    occupied = {tuple(coordinate >> config.edge_log2 for coordinate in point) for point in points}
    assert set(positions) == occupied
    strips = [tve.strip_of(position[0], config.frame_log2) for position in positions]
    assert len({strips[index] for index in range(8)}) > 1
    assert result.nodes == len(occupied)
    assert result.points == len(points)


# plane edges and inclusion window

def plane_pair(frame_log2, west_x):
    config = tve.Config(frame_log2=frame_log2)
    west = absolute((west_x, 0, 0), (7, 6, 0), config)
    east = absolute((west_x + 1, 0, 0), (0, 0, 0), config)
    result = tve.run([make_frame(config, [west, east])])
    records = node_records(result)
    return records[(west_x, 0, 0)]["edges"][5], records[(west_x + 1, 0, 0)]["edges"][4], result


def test_plane_edge_gets_sum_of_both_sides():
    for frame_log2, west_x in ((2, 0), (2, 1), (3, 3), (4, 3)):
        west_vertex, east_vertex, result = plane_pair(frame_log2, west_x)
        assert west_vertex == east_vertex == 1
        assert not result.window_fired


def test_plane_edge_not_exchanged_gets_two_vertices():
    west_vertex, east_vertex, result = plane_pair(4, 7)
    assert west_vertex == 3
    assert east_vertex == 0
    assert result.window_fired


def test_excluded_sharer_gets_no_vertex():
    config = tve.Config(frame_log2=3)
    first = absolute((0, 3, 3), (5, 7, 7), config)
    excluded = absolute((0, 4, 4), (0, 0, 0), config)
    result = tve.run([make_frame(config, [first, excluded])])
    records = node_records(result)
    assert records[(0, 3, 3)]["edges"][3] == 2
    assert records[(0, 4, 4)]["edges"] == [None] * 12
    assert records[(0, 4, 4)]["has_vertices"] == 0
    assert result.window_fired


def test_window_quiet_in_small_frame():
    config = tve.Config()
    generator = random.Random(3)
    points = [tuple(generator.randrange(32) for _ in range(3)) for _ in range(300)]
    assert not tve.run([make_frame(config, points)]).window_fired


def test_exchange_gap_table():
    table = {2: (1, 7, 1), 3: (7, 55, 7), 4: (55, 439, 55), 5: (439, 3511, 439),
             6: (3511, 28087, 3511)}
    for frame_log2, gaps in table.items():
        assert tuple(tve.exchange_gap(frame_log2, boundary) for boundary in range(3)) == gaps


@pytest.mark.parametrize("frame_log2", [2, 3, 4])
def test_exchange_gap_matches_smallest_sharers(frame_log2):
    frame_size = 1 << frame_log2
    width = tve.strip_width(frame_log2)
    for boundary in range(3):
        plane_x = (boundary + 1) * width
        for axis in (1, 2):
            for along in range(frame_size):
                for cross in range(frame_size + 1):
                    vertex = [plane_x, 0, 0]
                    vertex[axis] = along
                    vertex[3 - axis] = cross
                    parts = tve.sharers_by_strip(axis, tuple(vertex), frame_log2)
                    west, east = (tve.smallest_key(part) for part in parts.values())
                    assert abs(east - west) == tve.exchange_gap(frame_log2, boundary)


def test_largest_full_frame():
    assert tve.largest_full_frame() == 4


# frame end and lane beats

def test_frame_end_beat_and_parity():
    config = tve.Config()
    result = tve.run([make_frame(config, [(1, 2, 3)]), make_frame(config, [])])
    assert len(result.beats) == 3
    assert tve.decode_output_beat(result.beats[0])["parity"] == 0
    assert result.beats[1] == 3 << 62 | 1 << 18
    assert result.beats[2] == 3 << 62 | 1 << 50 | 1 << 18
    assert tve.decode_output_beat(result.beats[0])["segment_parity"] == 0


def test_lane_beat_layout():
    beat = tve.lane_beat(1, 2, 3, 4, 5, 6, first=1, last=1, frame_end=1)
    assert beat == 1 | 2 << 6 | 3 << 12 | 4 << 18 | 5 << 23 | 6 << 28 | 0b1111 << 33


def test_empty_strip_beat():
    config = tve.Config(frame_log2=4)
    beats = tve.strip_beats([(0, 0, 0)], config, 2)
    assert beats == [tve.lane_beat(8, 0, 0, frame_end=1, point_valid=0)]


def test_strip_beats_order():
    config = tve.Config()
    points = [(9, 0, 0), (1, 9, 0), (1, 0, 0), (2, 0, 0), (30, 0, 0)]
    beats = [tve.decode_lane_beat(beat) for beat in tve.strip_beats(points, config, 0)]
    assert [(beat["y"], beat["ox"], beat["first"], beat["last"]) for beat in beats] == \
        [(0, 1, 1, 0), (0, 2, 0, 1), (1, 1, 1, 1)]
    assert [beat["frame_end"] for beat in beats] == [0, 0, 1]


def test_keys():
    positions = ((1, 0, 0), (0, 1, 0), (0, 0, 1), (2, 0, 0))
    assert [tve.morton_key(*position) for position in positions] == [1, 2, 4, 8]
    assert tve.morton_key(63, 63, 63) == (1 << 18) - 1
    assert [tve.plane_key(y, z) for y, z in ((1, 0), (0, 1), (2, 0), (0, 2))] == [1, 2, 4, 8]


# configuration through resets

def written_stations(**values):
    stations = tve.Stations()
    for strip in range(tve.STRIPS):
        for register, value in values.items():
            stations.write(strip, register, value)
    return stations


def test_rst_n_reloads_ring_registers():
    stations = written_stations(edge_log2=2, threshold=3)
    stations.reset()
    assert stations.shadow[0] == tve.Config()
    assert stations.committed() == tve.Config(edge_log2=2, threshold=3)


def test_write_after_rst_n_keeps_other_registers():
    stations = written_stations(edge_log2=2, threshold=3)
    stations.reset()
    for strip in range(tve.STRIPS):
        stations.write(strip, "vertex_bits", 1)
    assert stations.committed() == tve.Config(edge_log2=2, threshold=3, vertex_bits=1)


def test_ring_reset_before_reload_gives_reset_values():
    stations = written_stations(threshold=3)
    stations.reset()
    stations.reset(main=False, ring=True)
    assert stations.committed() == tve.Config()


def test_ring_reset_after_reload_keeps_shadow():
    stations = written_stations(threshold=3)
    stations.reset()
    stations.settle()
    stations.reset(main=False, ring=True)
    assert stations.ring[2] == tve.Config()
    assert stations.committed() == tve.Config(threshold=3)


def test_both_resets_give_reset_values():
    stations = written_stations(frame_log2=3, vertex_bits=3)
    stations.reset(main=True, ring=True)
    assert stations.committed() == tve.Config()


def test_commit_needs_equal_slices():
    stations = tve.Stations()
    stations.write(1, "threshold", 0)
    with pytest.raises(ValueError):
        stations.committed()

