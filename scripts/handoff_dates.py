# ============================================================================
# handoff_dates.py
# Date fields in hand-off files
# ============================================================================

# handoff_dates.py FOLDER FILE...
# Prints one line for each file: where it carries a date, or "none". A GDS
# is read record by record (BGNLIB and BGNSTR hold two dates each), any
# other file line by line for the date forms that the tools write.

import re
import struct
import sys

DATE = re.compile(
    r"\*DATE\b|^\s*date\s*:|"
    r"\b(Mon|Tue|Wed|Thu|Fri|Sat|Sun)[a-z]*\b.*\b(19|20)\d\d\b|"
    r"\b(Jan|Feb|Mar|Apr|May|Jun|Jul|Aug|Sep|Oct|Nov|Dec)[a-z]*\.? +\d{1,2},? +(19|20)\d\d\b|"
    r"\b(19|20)\d\d-\d\d-\d\d\b|\b\d\d:\d\d:\d\d\b",
    re.IGNORECASE)


def gds_dates(path):
    with open(path, "rb") as stream:
        data = stream.read()
    library, structures, dated = None, 0, set()
    position = 0
    while position + 4 <= len(data):
        length, record = struct.unpack(">HB", data[position:position + 3])
        if length < 4 or record == 0x04:
            break
        if record in (0x01, 0x05):
            fields = struct.unpack(">12h", data[position + 4:position + 28])
            if record == 0x01:
                library = fields
            else:
                structures += 1
            if any(fields):
                dated.add(fields)
        position += length
    if not dated:
        return f"none (BGNLIB and {structures} BGNSTR dates zero)"
    stamp = "%04d-%02d-%02d %02d:%02d:%02d" % sorted(dated)[0][:6]
    records = "BGNLIB and BGNSTR" if library and any(library) else "BGNSTR"
    return f"{records} records of {structures} structures, {stamp}"


def text_dates(path):
    found = []
    with open(path, errors="replace") as stream:
        for number, line in enumerate(stream, 1):
            if DATE.search(line):
                found.append((number, line.strip()))
    if not found:
        return "none"
    number, line = found[0]
    more = f", {len(found) - 1} more lines" if len(found) > 1 else ""
    return f"line {number}, {line[:60]}{more}"


folder = sys.argv[1]
for name in sys.argv[2:]:
    path = f"{folder}/{name}"
    where = gds_dates(path) if name.endswith(".gds") else text_dates(path)
    print(f"{name:44s} {where}")
