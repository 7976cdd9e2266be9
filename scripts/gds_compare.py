# ============================================================================
# gds_compare.py
# Layer by layer XOR of two GDS files
# ============================================================================

# gds_compare.py REFERENCE_GDS CANDIDATE_GDS
# Fails when the top cells differ in any layer's merged geometry or in any
# label, or when the candidate defines a structure more than once. Repeated
# copies of a shape leave the merged geometry alone, so a file with them
# removed compares equal to the one that had them.

import collections
import os
import struct
import sys

import klayout.db as db


def fail(message):
    print(f"gds_compare.py: {message}", file=sys.stderr)
    sys.exit(1)


def structure_names(path):
    names = collections.Counter()
    with open(path, "rb") as stream:
        data = stream.read()
    position = 0
    while position + 4 <= len(data):
        length, record = struct.unpack(">HB", data[position:position + 3])
        if length < 4 or record == 0x04:
            break
        if record == 0x06:
            names[data[position + 4:position + length].rstrip(b"\0").decode()] += 1
        position += length
    return names


def labels(layout, index):
    found = collections.Counter()
    iterator = layout.top_cell().begin_shapes_rec(index)
    iterator.shape_flags = db.Shapes.STexts
    while not iterator.at_end():
        text = iterator.shape().text.transformed(iterator.trans())
        found[(text.string, text.x, text.y)] += 1
        iterator.next()
    return set(found)


if len(sys.argv) != 3:
    fail("expected REFERENCE_GDS CANDIDATE_GDS")
reference_path, candidate_path = sys.argv[1:]

for path in (reference_path, candidate_path):
    if not os.path.isfile(path):
        fail(f"{path} not found")

# Structure
# KLayout refuses a stream that defines a structure twice, so the records
# are counted first.
names = structure_names(candidate_path)
repeated = sorted(name for name, count in names.items() if count > 1)
if repeated:
    fail(f"{candidate_path} defines {len(repeated)} structures more than once, first {repeated[0]}")

reference = db.Layout()
reference.read(reference_path)
candidate = db.Layout()
candidate.read(candidate_path)
if reference.dbu != candidate.dbu:
    fail(f"database units differ: {reference.dbu} and {candidate.dbu}")
if reference.top_cell().name != candidate.top_cell().name:
    fail(f"top cells differ: {reference.top_cell().name} and {candidate.top_cell().name}")
print(f"{candidate_path}: {len(names)} structures, each defined once")

# Geometry and labels by layer
layers = sorted({str(reference.get_info(index)) for index in reference.layer_indexes()}
                | {str(candidate.get_info(index)) for index in candidate.layer_indexes()})
store = db.DeepShapeStore()
store.threads = 2
differing = []
print(f"{'layer':10s} {'reference':>10s} {'candidate':>10s} {'xor':>6s} {'labels':>8s} {'differ':>6s}")
for name in layers:
    info = db.LayerInfo.from_string(name)
    reference_index = reference.find_layer(info)
    candidate_index = candidate.find_layer(info)
    if reference_index is None or candidate_index is None:
        reference_region = db.Region(reference.top_cell().begin_shapes_rec(reference_index)) \
            if reference_index is not None else db.Region()
        candidate_region = db.Region(candidate.top_cell().begin_shapes_rec(candidate_index)) \
            if candidate_index is not None else db.Region()
        xor = reference_region ^ candidate_region
        reference_labels = labels(reference, reference_index) if reference_index is not None else set()
        candidate_labels = labels(candidate, candidate_index) if candidate_index is not None else set()
    else:
        reference_region = db.Region(reference.top_cell().begin_shapes_rec(reference_index), store)
        candidate_region = db.Region(candidate.top_cell().begin_shapes_rec(candidate_index), store)
        xor = reference_region ^ candidate_region
        reference_labels = labels(reference, reference_index)
        candidate_labels = labels(candidate, candidate_index)
    label_difference = len(reference_labels ^ candidate_labels)
    xor_count = xor.count()
    print(f"{name:10s} {reference_region.count():10d} {candidate_region.count():10d} {xor_count:6d} "
          f"{len(reference_labels):8d} {label_difference:6d}")
    if xor_count or label_difference:
        differing.append(name)

if differing:
    fail(f"{len(differing)} layers differ: {' '.join(differing)}")
print(f"equal: {len(layers)} layers, no XOR polygon and no label difference")
