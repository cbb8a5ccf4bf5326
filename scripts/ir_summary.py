import hashlib
import json
import re
import shutil
import struct
import sys
import tomllib
import zlib

import numpy
import odb

# the specification's workload margin
MARGIN = 1.25
PIXEL_UM = 6.0

if len(sys.argv) != 7:
    sys.exit("usage: openroad -python -exit scripts/ir_summary.py DATABASE GDS SIGNOFF_CONFIG SIGNOFF_DIR SHIFT_DIR OUTPUT_DIR")
database, gds, config, signoff_dir, shift_dir, out = sys.argv[1:]
failures = []


def fail(message):
    print(f"FAIL: {message}")
    failures.append(message)


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"{path}: {error.strerror}")
        return None


def field(text, pattern, path, what):
    match = re.search(pattern, text or "", re.MULTILINE)
    if match is None:
        if text is not None:
            fail(f"{path}: no {what}")
        return None
    return match.groups() if len(match.groups()) > 1 else match.group(1)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for chunk in iter(lambda: handle.read(1 << 24), b""):
            digest.update(chunk)
    return digest.hexdigest()


# the grid analysis block that both reports carry
def ir_report(text, path):
    section = field(text, r"(?s)(^#+ IR report #+$.*?^#+$)", path, "IR report section")
    if section is None:
        return None
    figures = {}
    for key, pattern in (("power", r"Total power\s*:\s*(\S+) W"), ("supply", r"Supply voltage\s*:\s*(\S+) V"),
                         ("drop", r"Worstcase IR drop\s*:\s*(\S+) V"), ("percent", r"Percentage drop\s*:\s*(\S+) %")):
        value = field(section, pattern, path, key)
        if value is None:
            return None
        try:
            figures[key] = float(value)
        except (TypeError, ValueError):
            fail(f"{path}: {key} '{value}' is not a number")
            return None
    return figures


try:
    with open(config, "rb") as handle:
        settings = tomllib.load(handle)
except (OSError, ValueError) as error:
    sys.exit(f"FAIL: {config}: {error}")
files = {}
for kind, path in settings.get("files", {}).items():
    for name, value in settings.get("vars", {}).items():
        path = path.replace(f"${name}", value)
    files[kind] = path

db = odb.dbDatabase.create()
odb.read_db(db, database)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
database_hash = sha256(database)

# functional mode, from the signoff command's own run
report_path = f"{signoff_dir}/report.json"
report = None
try:
    with open(report_path) as handle:
        report = json.load(handle)
except (OSError, ValueError) as error:
    fail(f"{report_path}: {error}")
checks = (report or {}).get("checks", {})
if report is not None:
    inputs = report.get("inputs", {})
    if inputs.get(files.get("odb")) != database_hash:
        fail(f"{report_path}: the signoff run did not read {database}")
    if inputs.get(files.get("gds")) != sha256(gds):
        fail(f"{report_path}: the signoff run did not check {gds}")
ir_items = {item["name"]: item for item in checks.get("ir", {}).get("items", [])}
rails = [name.split("/", 1)[1] for name in ir_items if name.startswith("drop/")]
if report is not None and not rails:
    fail(f"{report_path}: the ir check judged no rail")
power_item = {item["name"]: item for item in checks.get("power", {}).get("items", [])}.get("total", {})
if report is not None and "text" not in power_item:
    fail(f"{report_path}: the power check gave no total")
workload = field(power_item.get("text"), r"([\d.]+) mW on the run (\S+), mode (\S+), corner (\S+)",
                 report_path, "functional power")

maps = []
for rail in rails:
    path = f"{signoff_dir}/ir/{rail}.log"
    figures = ir_report(read(path), path)
    judged = field(ir_items[f"drop/{rail}"].get("text", ""), r"([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (\S+) \(([-\d.]+), ([-\d.]+)\)",
                   report_path, f"drop of {rail}")

    # The feed points are taken from the run's own grid script and not from
    # the configuration, which may have moved them since.
    script = f"{signoff_dir}/ir/{rail}.tcl"
    boxes = re.findall(r'\[list "\w+" \[list "(-?\d+)" "(-?\d+)" "(-?\d+)" "(-?\d+)"\]\]',
                       field(read(script), r"^set ::so::sources (.*)$", script, "feed points") or "")
    feeds = re.search(rf"\b{rail} at the (\d+) points of power.sources", " ".join(checks["ir"].get("notes", [])))
    if feeds is None or int(feeds.group(1)) != len(boxes):
        fail(f"{script}: {len(boxes)} feed points, the ir check names {feeds.group(1) if feeds else 'none'}")
    sources = [((int(x0) + int(x1)) / 2 / dbu, (int(y0) + int(y1)) / 2 / dbu) for x0, y0, x1, y1 in boxes]
    if figures is None or judged is None or workload is None:
        continue
    maps.append({
        "mode": "func",
        "rail": rail,
        "report": path,
        "voltages": f"{signoff_dir}/ir/{rail}.voltage.csv",
        "corner": workload[3],
        "workload": f"{workload[1]}, mode {workload[2]}",
        "figures": figures,
        "pin": judged[3],
        "x": float(judged[4]),
        "y": float(judged[5]),
        "bar": f"{judged[1]}% at 1x",
        "verdict": ir_items[f"drop/{rail}"]["status"].upper(),
        "sources": sources,
    })

# shift mode, from make ir_shift
for rail in rails:
    path = f"{shift_dir}/{rail}.rpt"
    text = read(path)
    figures = ir_report(text, path)
    shift_hash = field(text, r"^database sha256 (\S+)$", path, "database hash")
    corner = field(text, r"^corner\s+(.+)$", path, "corner")
    pad_list = field(text, r"^sources\s+(.+)$", path, "sources")
    worst = field(text, r"^worst pin\s+(\S+) \(([-\d.]+), ([-\d.]+)\)", path, "worst pin")
    bar = field(text, r"limit ([\d.]+)%$", path, "limit")
    verdict = field(text, r"^verdict\s+(\S+)$", path, "verdict")
    if shift_hash is not None and shift_hash != database_hash:
        fail(f"{path}: the shift analysis did not read {database}")
    if None in (figures, corner, pad_list, worst, bar, verdict):
        continue
    maps.append({
        "mode": "shift",
        "rail": rail,
        "report": path,
        "voltages": f"{shift_dir}/{rail}.voltage.csv",
        "corner": corner,
        "workload": "scan shift with random fill",
        "figures": figures,
        "pin": worst[0],
        "x": float(worst[1]),
        "y": float(worst[2]),
        "bar": f"{bar}% at {MARGIN}x",
        "verdict": verdict,
        "sources": [(float(x), float(y)) for x, y in re.findall(r"\(([-\d.]+), ([-\d.]+)\)", pad_list)],
    })

# drop maps
width = int(numpy.ceil((die.xMax() - die.xMin()) / dbu / PIXEL_UM))
height = int(numpy.ceil((die.yMax() - die.yMin()) / dbu / PIXEL_UM))
stops = numpy.array([[0, 0, 140], [0, 120, 255], [0, 200, 120], [240, 230, 0], [230, 0, 0]], dtype=float)


def pixel(x, y):
    column = numpy.clip(((x - die.xMin() / dbu) / PIXEL_UM).astype(int), 0, width - 1)
    row = numpy.clip(height - 1 - ((y - die.yMin() / dbu) / PIXEL_UM).astype(int), 0, height - 1)
    return row, column


def fill_box(image, box, colour):
    row0, column0 = pixel(numpy.array([box.xMin() / dbu]), numpy.array([box.yMax() / dbu]))
    row1, column1 = pixel(numpy.array([box.xMax() / dbu]), numpy.array([box.yMin() / dbu]))
    image[row0[0]:row1[0] + 1, column0[0]:column1[0] + 1] = colour


def mark(image, x, y, half, colour):
    row, column = pixel(numpy.array([x]), numpy.array([y]))
    image[max(row[0] - half, 0):row[0] + half + 1, max(column[0] - half, 0):column[0] + half + 1] = colour


def write_png(path, image):
    rows = b"".join(b"\x00" + row.tobytes() for row in image)
    chunks = [(b"IHDR", struct.pack(">IIBBBBB", image.shape[1], image.shape[0], 8, 2, 0, 0, 0)),
              (b"IDAT", zlib.compress(rows, 9)), (b"IEND", b"")]
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        for kind, data in chunks:
            handle.write(struct.pack(">I", len(data)) + kind + data)
            handle.write(struct.pack(">I", zlib.crc32(kind + data)))


for drop_map in maps:
    rail = drop_map["rail"]
    figures = drop_map["figures"]
    try:
        table = numpy.loadtxt(drop_map["voltages"], delimiter=",", skiprows=1, usecols=(3, 4, 5), ndmin=2)
    except (OSError, ValueError) as error:
        fail(f"{drop_map['voltages']}: {error}")
        continue
    if table.shape[0] == 0:
        fail(f"{drop_map['voltages']}: no pin voltages")
        continue
    if block.findNet(rail).getSigType() == "GROUND":
        drops = table[:, 2]
    else:
        drops = figures["supply"] - table[:, 2]
    worst = float(drops.max())
    if abs(worst - figures["drop"]) > 0.01 * figures["drop"] + 1e-6:
        fail(f"{drop_map['voltages']}: worst drop {1000 * worst:.3f} mV, the report gives {1000 * figures['drop']:.3f} mV")
        continue

    image = numpy.full((height + 24, width, 3), 255, dtype=numpy.uint8)
    image[:height] = 40
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            fill_box(image, inst.getBBox(), 90)
        elif master.isPad():
            fill_box(image, inst.getBBox(), 70)
    row, column = pixel(table[:, 0], table[:, 1])
    level = numpy.zeros((height, width))
    covered = numpy.zeros((height, width), dtype=bool)
    numpy.maximum.at(level, (row, column), drops / worst)
    covered[row, column] = True

    # Supply pins of flipped rows share a rail, so pin rows are 7.56 um
    # apart, and a pixel row between two covered ones takes their worse drop.
    gaps = ~covered[1:-1] & covered[:-2] & covered[2:]
    level[1:-1][gaps] = numpy.maximum(level[:-2], level[2:])[gaps]
    covered[1:-1] |= gaps
    colours = numpy.stack([numpy.interp(level, numpy.linspace(0, 1, len(stops)), stops[:, channel])
                           for channel in range(3)], axis=-1)
    image[:height][covered] = colours[covered].astype(numpy.uint8)
    for x, y in drop_map["sources"]:
        mark(image, x, y, 4, 0)
        mark(image, x, y, 2, 255)
    mark(image, drop_map["x"], drop_map["y"], 5, 255)
    mark(image, drop_map["x"], drop_map["y"], 3, 0)

    # colour bar, 0 mV at the left to the worst drop at the right
    ramp = numpy.linspace(0, 1, width)
    bar = numpy.stack([numpy.interp(ramp, numpy.linspace(0, 1, len(stops)), stops[:, channel])
                       for channel in range(3)], axis=-1)
    image[height + 6:height + 20] = bar.astype(numpy.uint8)
    drop_map["picture"] = f"ir_{drop_map['mode']}_{rail}.png"
    drop_map["map_worst"] = worst
    write_png(f"{out}/{drop_map['picture']}", image)

    copy = f"ir_{drop_map['mode']}_{rail}.{drop_map['report'].rsplit('.', 1)[1]}"
    shutil.copyfile(drop_map["report"], f"{out}/{copy}")
    drop_map["copy"] = copy

drawn = [(drop_map["mode"], drop_map["rail"]) for drop_map in maps if "picture" in drop_map]
for mode in ("func", "shift"):
    for rail in rails:
        if (mode, rail) not in drawn:
            fail(f"no drop map of {rail} in {mode}")
if failures:
    sys.exit(f"FAIL: IR hand-off, {len(failures)} problems")

# summary
def table(columns, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [columns] + rows:
        lines += [f"   * - {row[0]}"] + [f"     - {value}" for value in row[1:]]
    return lines + [""]


drops = [[drop_map["mode"], drop_map["rail"], drop_map["workload"], drop_map["corner"],
          f"{1000 * drop_map['figures']['power']:.1f}", f"{1000 * drop_map['map_worst']:.2f}",
          f"{drop_map['figures']['percent']:.2f}", f"{MARGIN * drop_map['figures']['percent']:.2f}",
          drop_map["bar"], drop_map["verdict"]] for drop_map in maps]
places = [[drop_map["mode"], drop_map["rail"], f"``{drop_map['pin']}``", f"{drop_map['x']:.2f}",
           f"{drop_map['y']:.2f}", drop_map["copy"], drop_map["picture"]] for drop_map in maps]
lines = [
    f".. generated by scripts/ir_summary.py from {database}",
    "",
    "Static IR drop",
    "==============",
    "",
    "The functional figures are the signoff command's own, fed at its power sources. The shift figures",
    "are those of make ir_shift, fed at the supply pads' bond pins. Every rail is solved with ideal",
    "supplies at its feed points.",
    "",
] + table(["Mode", "Rail", "Workload", "Corner", "Power (mW)", "Worst drop (mV)", "Drop (%)",
           f"Drop at {MARGIN}x (%)", "Limit", "Verdict"], drops) + table(
    ["Mode", "Rail", "Worst pin", "x (um)", "y (um)", "Report", "Map"], places) + [
    f"Each map spans the die at {PIXEL_UM:g} um a pixel and colours each pixel by its worst cell pin,",
    "from dark blue (no drop) to red (the worst drop of that map), as in the bar below the die. Macros",
    "and pad cells are grey, feed points are white squares and the worst pin is a black square in white.",
]
with open(f"{out}/ir_summary.rst", "w") as handle:
    handle.write("\n".join(lines) + "\n")

# the signoff command's ir and power checks, with the inputs that they read
kept = {"verdict": report["verdict"], "inputs": report.get("inputs", {}),
        "checks": {name: checks[name] for name in ("power", "ir")}}
with open(f"{out}/ir_func_checks.json", "w") as handle:
    json.dump(kept, handle, indent=1)

for drop_map in maps:
    print(f"{drop_map['mode']} {drop_map['rail']}: worst drop {1000 * drop_map['map_worst']:.2f} mV "
          f"({drop_map['figures']['percent']:.2f}%) at {drop_map['pin']} ({drop_map['x']:.2f}, {drop_map['y']:.2f}), "
          f"{drop_map['verdict']}")
