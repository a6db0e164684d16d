import random
import sys
from dataclasses import dataclass, field, replace

COORD_BITS = 6
STRIPS = 4
EDGES = 12
KEY_WINDOW = 63
NODE_EDGE_COUNT_MAX = 511
POINT_COUNT_MAX = 65535
RESIDUAL_BITS = 5

REC_NODE = 1
REC_SEGMENT = 2
REC_MARKER = 3

# cross axes (b, c) of axis a
CROSS_AXES = ((1, 2), (0, 2), (0, 1))

# lane beat fields: lsb, width
LANE_FIELDS = {
    "x": (0, 6),
    "y": (6, 6),
    "z": (12, 6),
    "ox": (18, 5),
    "oy": (23, 5),
    "oz": (28, 5),
    "first": (33, 1),
    "last": (34, 1),
    "frame_end": (35, 1),
    "point_valid": (36, 1),
}


@dataclass
class Config:
    frame_log2: int = 2
    edge_log2: int = 3
    threshold: int = 1
    vertex_bits: int = 2

    @property
    def frame_size(self):
        return 1 << self.frame_log2

    @property
    def edge_size(self):
        return 1 << self.edge_log2

    def check(self):
        ranges = {
            "frame_log2": (2, 6),
            "edge_log2": (1, 5),
            "threshold": (0, 3),
            "vertex_bits": (1, 3),
        }
        for name, (low, high) in ranges.items():
            value = getattr(self, name)
            if not low <= value <= high:
                raise ValueError(f"{name} {value} outside {low} to {high}")


SLICE_REGISTERS = ("frame_log2", "edge_log2", "threshold", "vertex_bits")


class Stations:
    """Ring registers and shadow copies of the four slice stations in release 1.2.

    After rst_n each station reloads its shadow copy from its ring registers at its next load,
    the reload's answer or a write. Where a ring reset meets the reload, the caller applies
    settle() first if the answer's load came before the ring reset."""

    def __init__(self):
        self.ring = [Config() for _ in range(STRIPS)]
        self.shadow = [Config() for _ in range(STRIPS)]
        self.reloading = [False] * STRIPS

    def load(self, strip):
        # every load copies all four ring registers of the station
        self.shadow[strip] = replace(self.ring[strip])
        self.reloading[strip] = False

    def write(self, strip, register, value):
        setattr(self.ring[strip], register, value)
        self.load(strip)

    def reset(self, main=True, ring=False):
        if ring:
            self.ring = [Config() for _ in range(STRIPS)]
        if main:
            self.shadow = [Config() for _ in range(STRIPS)]
            self.reloading = [True] * STRIPS

    def settle(self):
        for strip in range(STRIPS):
            if self.reloading[strip]:
                self.load(strip)

    def committed(self):
        """The configuration that a commit switches every slice to, once the reloads have loaded."""
        self.settle()
        if any(copy != self.shadow[0] for copy in self.shadow[1:]):
            raise ValueError(f"slices disagree at a commit: {self.shadow}")
        return replace(self.shadow[0])


@dataclass
class Result:
    beats: list = field(default_factory=list)
    order_error: list = field(default_factory=lambda: [False] * STRIPS)
    window_fired: bool = False
    nodes: int = 0
    points: int = 0


# keys

def morton_key(x, y, z):
    key = 0
    for bit in range(COORD_BITS):
        key |= ((x >> bit) & 1) << (3 * bit)
        key |= ((y >> bit) & 1) << (3 * bit + 1)
        key |= ((z >> bit) & 1) << (3 * bit + 2)
    return key


def plane_key(y, z):
    key = 0
    for bit in range(COORD_BITS):
        key |= ((y >> bit) & 1) << (2 * bit)
        key |= ((z >> bit) & 1) << (2 * bit + 1)
    return key


def node_key(position):
    return morton_key(*position)


# strips

def strip_width(frame_log2):
    return 1 << (frame_log2 - 2)


def strip_of(x, frame_log2):
    return x >> (frame_log2 - 2)


def exchange_gap(frame_log2, boundary):
    """G of boundary 0 (west), 1 (middle) or 2 (east), the boundary between
    strips boundary and boundary + 1."""
    if boundary not in range(STRIPS - 1):
        raise ValueError(f"boundary {boundary} is not 0, 1 or 2")
    plane_x = (boundary + 1) * strip_width(frame_log2)
    return morton_key(plane_x, 0, 0) - morton_key(plane_x - 1, 0, 0)


# lane beats

def lane_beat(x, y, z, ox=0, oy=0, oz=0, first=0, last=0, frame_end=0,
              point_valid=1):
    values = {"x": x, "y": y, "z": z, "ox": ox, "oy": oy, "oz": oz, "first": first,
              "last": last, "frame_end": frame_end, "point_valid": point_valid}
    beat = 0
    for name, (lsb, width) in LANE_FIELDS.items():
        value = int(values[name])
        if not 0 <= value < (1 << width):
            raise ValueError(f"lane field {name} {value} does not fit {width} bits")
        beat |= value << lsb
    return beat


def decode_lane_beat(beat):
    return {name: (beat >> lsb) & ((1 << width) - 1)
            for name, (lsb, width) in LANE_FIELDS.items()}


def strip_beats(points, config, strip):
    edge_log2 = config.edge_log2
    offset_mask = config.edge_size - 1
    extent = config.frame_size * config.edge_size

    # group by node, keeping the point order
    nodes = {}
    for point in points:
        if not all(0 <= coordinate < extent for coordinate in point):
            raise ValueError(f"point {tuple(point)} outside the frame")
        position = tuple(coordinate >> edge_log2 for coordinate in point)
        if strip_of(position[0], config.frame_log2) != strip:
            continue
        offset = tuple(coordinate & offset_mask for coordinate in point)
        nodes.setdefault(position, []).append(offset)

    if not nodes:
        x = strip * strip_width(config.frame_log2)
        return [lane_beat(x, 0, 0, frame_end=1, point_valid=0)]

    beats = []
    order = sorted(nodes, key=node_key)
    for position in order:
        offsets = nodes[position]
        for index, offset in enumerate(offsets):
            beats.append(lane_beat(*position, *offset,
                                   first=int(index == 0),
                                   last=int(index == len(offsets) - 1)))
    beats[-1] |= 1 << LANE_FIELDS["frame_end"][0]
    return beats


# near test

def cross_distance(offset, corner, edge_size):
    if corner == 0:
        return offset
    return edge_size - 1 - offset


def is_near(offset, axis, cb, cc, config):
    b, c = CROSS_AXES[axis]
    db = cross_distance(offset[b], cb, config.edge_size)
    dc = cross_distance(offset[c], cc, config.edge_size)
    return max(db, dc) <= config.threshold


def edge_number(axis, cb, cc):
    return 4 * axis + cb + 2 * cc


def node_edges():
    for axis in range(3):
        for cc in range(2):
            for cb in range(2):
                yield edge_number(axis, cb, cc), axis, cb, cc


# node accumulation

class Node:
    def __init__(self, position, frame_log2):
        self.position = position
        self.key = node_key(position)
        self.strip = strip_of(position[0], frame_log2)
        self.edge_count = [0] * EDGES
        self.edge_sum = [0] * EDGES
        self.point_count = 0
        self.offset_sum = [0, 0, 0]

    def add_point(self, offset, config):
        for number, axis, cb, cc in node_edges():
            if not is_near(offset, axis, cb, cc, config):
                continue
            # a point past the saturated count adds to neither count nor sum
            if self.edge_count[number] < NODE_EDGE_COUNT_MAX:
                self.edge_count[number] += 1
                self.edge_sum[number] += offset[axis]

        if self.point_count < POINT_COUNT_MAX:
            self.point_count += 1
            for axis in range(3):
                self.offset_sum[axis] += offset[axis]


# order check

class LaneIntake:
    def __init__(self, lane, config):
        self.lane = lane
        self.config = config
        self.nodes = []
        self.open_node = None
        self.previous_key = None
        self.first_strip = None
        self.order_error = False
        self.points = 0

    def breaks_order(self, position, first):
        if first:
            if self.previous_key is not None and node_key(position) <= self.previous_key:
                return True
            if self.first_strip is not None:
                return strip_of(position[0], self.config.frame_log2) != self.first_strip
            return False
        return self.open_node is None or self.open_node.position != position

    def take(self, beat):
        fields = decode_lane_beat(beat)
        position = (fields["x"], fields["y"], fields["z"])
        offset = (fields["ox"], fields["oy"], fields["oz"])

        if fields["point_valid"]:
            self.check_range(position, offset)
            if self.breaks_order(position, fields["first"]):
                self.order_error = True
            else:
                self.take_point(position, offset, fields["first"], fields["last"])
        elif fields["frame_end"]:
            self.check_strip(position)
        else:
            raise ValueError(f"lane {self.lane}: beat with neither a point nor a frame end")

        # a frame-end beat closes an open node even when its point is dropped
        if fields["frame_end"]:
            self.close_node()

    def take_point(self, position, offset, first, last):
        if first:
            if self.first_strip is None:
                self.check_strip(position)
                self.first_strip = strip_of(position[0], self.config.frame_log2)
            self.close_node()
            self.open_node = Node(position, self.config.frame_log2)
            self.previous_key = self.open_node.key

        self.open_node.add_point(offset, self.config)
        self.points += 1

        if last:
            self.close_node()

    def close_node(self):
        if self.open_node is not None:
            self.nodes.append(self.open_node)
            self.open_node = None

    def check_range(self, position, offset):
        if max(position) >= self.config.frame_size:
            raise ValueError(f"lane {self.lane}: node {position} outside the frame")
        if max(offset) >= self.config.edge_size:
            raise ValueError(f"lane {self.lane}: offset {offset} outside the node")

    def check_strip(self, position):
        # the slices sit in strip order, so lane k must carry strip k
        if position[0] >= self.config.frame_size:
            raise ValueError(f"lane {self.lane}: x {position[0]} outside the frame")
        strip = strip_of(position[0], self.config.frame_log2)
        if strip != self.lane:
            raise ValueError(f"lane {self.lane} carries strip {strip}")


def take_lane(beats, lane, config):
    if not beats:
        raise ValueError(f"lane {lane}: no frame-end beat")
    intake = LaneIntake(lane, config)
    for index, beat in enumerate(beats):
        frame_end = decode_lane_beat(beat)["frame_end"]
        if frame_end != (index == len(beats) - 1):
            raise ValueError(f"lane {lane}: the frame-end beat must be the last beat")
        intake.take(beat)
    return intake


# sharers and inclusion window

def lower_vertex(position, axis, cb, cc):
    b, c = CROSS_AXES[axis]
    vertex = list(position)
    vertex[b] += cb
    vertex[c] += cc
    return tuple(vertex)


def sharers(axis, vertex, frame_log2):
    frame_size = 1 << frame_log2
    b, c = CROSS_AXES[axis]
    found = []
    for dc in range(2):
        for db in range(2):
            position = list(vertex)
            position[b] -= db
            position[c] -= dc
            if 0 <= position[b] < frame_size and 0 <= position[c] < frame_size:
                found.append(tuple(position))
    return found


def sharers_by_strip(axis, vertex, frame_log2):
    parts = {}
    for position in sharers(axis, vertex, frame_log2):
        parts.setdefault(strip_of(position[0], frame_log2), []).append(position)
    return parts


def smallest_key(part):
    return min(node_key(position) for position in part)


def included_sharers(part):
    window_top = smallest_key(part) + KEY_WINDOW
    return {position for position in part if node_key(position) <= window_top}


def is_exchanged(parts):
    if len(parts) != 2:
        return False
    west, east = parts.values()
    return abs(smallest_key(west) - smallest_key(east)) <= KEY_WINDOW


class EdgeWindow:
    """Inclusion window of one edge, on positions alone."""

    def __init__(self, axis, vertex, frame_log2):
        self.axis = axis
        self.vertex = vertex
        parts = sharers_by_strip(axis, vertex, frame_log2)
        self.plane = len(parts) == 2
        self.exchanged = is_exchanged(parts)
        self.included = {strip: included_sharers(part) for strip, part in parts.items()}
        # the rule fires on sharer positions, whether or not they are occupied
        excluded = any(len(self.included[strip]) < len(part) for strip, part in parts.items())
        self.fires = excluded or (self.plane and not self.exchanged)

    def group(self, strip):
        # an edge that is not exchanged is closed separately in each strip
        if self.exchanged:
            return (self.axis, self.vertex)
        return (self.axis, self.vertex, strip)

    def includes(self, position, strip):
        return position in self.included[strip]


def edge_window(windows, axis, vertex, frame_log2):
    window = windows.get((axis, vertex))
    if window is None:
        window = EdgeWindow(axis, vertex, frame_log2)
        windows[(axis, vertex)] = window
    return window


# vertex and centroid residual

def vertex_position(count, total_sum, edge_log2, vertex_bits):
    return ((2 * total_sum + count) << vertex_bits) // (count << (edge_log2 + 1))


def point_mean(offset_sum, point_count, edge_log2, vertex_bits):
    return ((2 * offset_sum + point_count) << vertex_bits) // (point_count << edge_log2)


def vertex_coordinates(axis, cb, cc, vertex, vertex_bits):
    b, c = CROSS_AXES[axis]
    coordinates = [0, 0, 0]
    coordinates[axis] = 2 * vertex + 1
    coordinates[b] = cb << (vertex_bits + 1)
    coordinates[c] = cc << (vertex_bits + 1)
    return coordinates


def vertex_centroid(vertices, vertex_bits):
    """vertices: list of (edge number, vertex); empty gives None."""
    if not vertices:
        return None
    totals = [0, 0, 0]
    for number, vertex in vertices:
        axis, corner = divmod(number, 4)
        cb, cc = corner & 1, corner >> 1
        coordinates = vertex_coordinates(axis, cb, cc, vertex, vertex_bits)
        for index in range(3):
            totals[index] += coordinates[index]
    return [total // len(vertices) for total in totals]


def centroid_residual(node, vertices, config):
    centroid = vertex_centroid(vertices, config.vertex_bits)
    if centroid is None:
        return [0, 0, 0]
    residual = []
    for axis in range(3):
        mean = point_mean(node.offset_sum[axis], node.point_count,
                          config.edge_log2, config.vertex_bits)
        residual.append(mean - centroid[axis])
    return residual


# records

def node_record(position, residual, point_count, has_vertices, parity):
    x, y, z = position
    record = REC_NODE << 62
    record |= parity << 50
    record |= point_count << 34
    record |= has_vertices << 33
    for axis, value in enumerate(residual):
        record |= (value & ((1 << RESIDUAL_BITS) - 1)) << (18 + RESIDUAL_BITS * axis)
    record |= z << 12 | y << 6 | x
    return record


def segment_record(edge_vertices, parity):
    """edge_vertices: twelve entries, a vertex or None for no vertex."""
    record = REC_SEGMENT << 62
    record |= parity << 50
    for number, vertex in enumerate(edge_vertices):
        if vertex is not None:
            record |= (0b1000 | vertex) << (4 * number)
    return record


def output_beat(node_rec, segment_rec):
    return segment_rec << 64 | node_rec


def frame_end_beat(parity):
    return REC_MARKER << 62 | parity << 50 | 1 << 18


def signed(value, bits):
    if value >= 1 << (bits - 1):
        return value - (1 << bits)
    return value


def decode_output_beat(beat):
    node_rec = beat & ((1 << 64) - 1)
    segment_rec = beat >> 64
    fields = {"type": node_rec >> 62, "parity": (node_rec >> 50) & 1}
    if fields["type"] != REC_NODE:
        fields["frame_end"] = (node_rec >> 18) & 1
        return fields
    fields["position"] = (node_rec & 63, (node_rec >> 6) & 63, (node_rec >> 12) & 63)
    fields["point_count"] = (node_rec >> 34) & 0xFFFF
    fields["has_vertices"] = (node_rec >> 33) & 1
    fields["residual"] = [signed((node_rec >> (18 + RESIDUAL_BITS * axis)) & 31, RESIDUAL_BITS)
                          for axis in range(3)]
    fields["segment_type"] = segment_rec >> 62
    fields["segment_parity"] = (segment_rec >> 50) & 1
    fields["edges"] = []
    for number in range(EDGES):
        slot = (segment_rec >> (4 * number)) & 15
        fields["edges"].append(slot & 7 if slot & 8 else None)
    return fields


# frame

def frame_beats(config, nodes, parity, result):
    frame_log2 = config.frame_log2
    windows = {}

    # edge totals over included sharers
    totals = {}
    for node in nodes:
        for number, axis, cb, cc in node_edges():
            window = edge_window(windows, axis, lower_vertex(node.position, axis, cb, cc), frame_log2)
            if window.fires:
                result.window_fired = True
            if not window.includes(node.position, node.strip):
                continue
            total = totals.setdefault(window.group(node.strip), [0, 0])
            total[0] += node.edge_count[number]
            total[1] += node.edge_sum[number]

    # records in key order
    beats = []
    for node in sorted(nodes, key=lambda item: item.key):
        edge_vertices = [None] * EDGES
        vertices = []
        for number, axis, cb, cc in node_edges():
            window = windows[(axis, lower_vertex(node.position, axis, cb, cc))]
            if not window.includes(node.position, node.strip):
                continue
            count, total_sum = totals[window.group(node.strip)]
            if count == 0:
                continue
            vertex = vertex_position(count, total_sum, config.edge_log2, config.vertex_bits)
            edge_vertices[number] = vertex
            vertices.append((number, vertex))

        residual = centroid_residual(node, vertices, config)
        node_rec = node_record(node.position, residual, node.point_count, int(bool(vertices)), parity)
        beats.append(output_beat(node_rec, segment_record(edge_vertices, parity)))

    beats.append(frame_end_beat(parity))
    return beats


def run(frames):
    result = Result()
    for index, (config, lanes) in enumerate(frames):
        config.check()
        if len(lanes) != STRIPS:
            raise ValueError(f"frame {index}: {len(lanes)} lanes, not {STRIPS}")
        parity = index & 1

        nodes = []
        for lane, beats in enumerate(lanes):
            intake = take_lane(beats, lane, config)
            nodes.extend(intake.nodes)
            result.points += intake.points
            if intake.order_error:
                result.order_error[lane] = True

        result.beats.extend(frame_beats(config, nodes, parity, result))
        result.nodes += len(nodes)
    return result


# largest frame at full rate

def full_frame_fires(frame_log2):
    if any(exchange_gap(frame_log2, boundary) > KEY_WINDOW for boundary in range(STRIPS - 1)):
        return True
    frame_size = 1 << frame_log2
    windows = {}
    for x in range(frame_size):
        for y in range(frame_size):
            for z in range(frame_size):
                for number, axis, cb, cc in node_edges():
                    vertex = lower_vertex((x, y, z), axis, cb, cc)
                    if edge_window(windows, axis, vertex, frame_log2).fires:
                        return True
    return False


def largest_full_frame():
    largest = None
    for frame_log2 in range(2, 7):
        if not full_frame_fires(frame_log2):
            largest = 1 << frame_log2
    return largest


# command line

def random_frame(config, seed, point_count):
    generator = random.Random(seed)
    extent = config.frame_size * config.edge_size
    points = [tuple(generator.randrange(extent) for _ in range(3)) for _ in range(point_count)]
    return config, [strip_beats(points, config, strip) for strip in range(STRIPS)]


def self_check():
    failures = []
    spec_gaps = {2: (1, 7, 1), 3: (7, 55, 7), 4: (55, 439, 55), 5: (439, 3511, 439),
                 6: (3511, 28087, 3511)}
    for frame_log2, gaps in spec_gaps.items():
        found = tuple(exchange_gap(frame_log2, boundary) for boundary in range(3))
        if found != gaps:
            failures.append(f"G for N={1 << frame_log2} is {found}, not {gaps}")

    frames = [random_frame(Config(frame_log2=3), 1, 300), random_frame(Config(), 2, 40)]
    result = run(frames)
    expected_nodes = 0
    frame_start = 0
    for frame_index, (config, lanes) in enumerate(frames):
        expected_nodes += sum(decode_lane_beat(beat)["first"] for lane in lanes for beat in lane)
        frame_end = frame_start
        while decode_output_beat(result.beats[frame_end])["type"] == REC_NODE:
            frame_end += 1
        records = [decode_output_beat(beat) for beat in result.beats[frame_start:frame_end]]
        keys = [node_key(record["position"]) for record in records]
        if keys != sorted(set(keys)):
            failures.append(f"frame {frame_index}: records not in key order")
        if any(record["parity"] != frame_index & 1 for record in records):
            failures.append(f"frame {frame_index}: wrong frame parity")
        if result.beats[frame_end] != frame_end_beat(frame_index & 1):
            failures.append(f"frame {frame_index}: wrong frame-end beat")
        frame_start = frame_end + 1

    if frame_start != len(result.beats):
        failures.append("beats after the last frame-end beat")
    if result.nodes != expected_nodes or any(result.order_error):
        failures.append("node count or order flags differ from the input")
    if largest_full_frame() != 4:
        failures.append("largest full frame is not 4")
    return failures


def main():
    print("N   G west  G middle  G east  exchanged boundaries")
    for frame_log2 in range(2, 7):
        gaps = [exchange_gap(frame_log2, boundary) for boundary in range(3)]
        names = [name for name, gap in zip(("west", "middle", "east"), gaps) if gap <= KEY_WINDOW]
        print(f"{1 << frame_log2:<3} {gaps[0]:>6}  {gaps[1]:>8}  {gaps[2]:>6}  {', '.join(names) or 'none'}")
    print(f"largest full frame with no window rule firing: N = {largest_full_frame()}")

    failures = self_check()
    for failure in failures:
        print(f"FAIL {failure}")
    print("self-check FAIL" if failures else "self-check PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
