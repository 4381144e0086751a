import argparse
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BUILD = os.path.join(ROOT, "build", "picture")
LEF_DIR = os.path.join(ROOT, "build", "kit", "asap7", "lef")
TECH_LEF = "asap7_tech_1x_201209.lef"
CELL_LEFS = [f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "R", "SL")]
MACRO_LEFS = ["fakeram_256x128.lef", "fakeram_256x64.lef", "fakeregfile_128x64.lef"]

WIDTH = 600
HEIGHT = 1100
BIN_UM = 1.08
SMOOTH = 1
DENSITY_EMPTY = 0.02
DENSITY_LOW = 0.2
DENSITY_HIGH = 0.9
STRAP_LAYERS = ("M8", "M9")
INSTANCE_NAME = 1

# colors
LEVELS = 4
UNIT_COLORS = [
    ("u_softbuf", "orange", "#e8892b"),
    ("u_combine", "red", "#d63c3c"),
    ("u_rumap", "pink", "#d665b4"),
    ("u_retire", "brown", "#8d5a2b"),
    ("u_parser", "yellow", "#e0c020"),
    ("u_records", "lilac", "#a58ae6"),
    ("u_regs", "slate", "#5f7f9c"),
    ("u_trace", "cyan", "#2ab7d8"),
    ("u_ingress", "crimson", "#a3164b"),
    ("u_reset_sync", "black", "#303030"),
    ("(top level)", "grey", "#9e9e9e"),
]
DECODER = re.compile(r"^g_decoder\[(\d+)\]")
DECODER_COLORS = [
    ("green", "#3a9b3a"),
    ("teal", "#1f9e89"),
    ("olive", "#8ab82a"),
    ("dark green", "#2a6e2e"),
    ("mint", "#56c28a"),
    ("lime", "#b5c72a"),
]
OTHER_COLOR = ("magenta", "#c000c0")
MACRO_COLORS = {
    "fakeram_256x128": "#2c5aa0",
    "fakeregfile_128x64": "#1d8a6b",
    "fakeram_256x64": "#7a3f9d",
}
STRAP_COLORS = {"M8": "#c8c8c8", "M9": "#a0a0a0"}
DIE_COLOR = "#000000"


def fail(message):
    sys.exit(f"layout_picture: {message}")


def write_def(database, def_path, map_path):
    script = os.path.join(ROOT, "scripts", "write_def.py")
    command = ["openroad", "-python", "-exit", "-threads", "2", script, database, def_path, map_path]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0 or not os.path.isfile(def_path) or not os.path.isfile(map_path):
        sys.stderr.write(result.stdout + result.stderr)
        fail(f"openroad could not write {def_path} and {map_path}")


def render_with_klayout(def_path, map_path, png_path, technology, lefs):
    command = ["klayout", "-zz", "-r", os.path.abspath(__file__)]
    environment = dict(
        os.environ,
        PICTURE_RENDER="1",
        PICTURE_TECHNOLOGY=technology,
        PICTURE_DEF=def_path,
        PICTURE_UNITS=map_path,
        PICTURE_PNG=png_path,
        PICTURE_TECH_LEF=lefs[0],
        PICTURE_CELL_LEFS=os.pathsep.join(lefs[1:1 + len(CELL_LEFS)]),
        PICTURE_MACRO_LEFS=os.pathsep.join(lefs[1 + len(CELL_LEFS):]),
    )
    result = subprocess.run(command, env=environment, capture_output=True, text=True)
    sys.stderr.write(result.stderr)
    sys.stdout.write(result.stdout)
    if result.returncode != 0 or not os.path.isfile(png_path):
        fail(f"klayout could not write {png_path}")


def main():
    parser = argparse.ArgumentParser(description="PNG picture of a placed or routed database")
    parser.add_argument("database")
    parser.add_argument("png")
    args = parser.parse_args()

    database = os.path.abspath(args.database)
    if not os.path.isfile(database):
        fail(f"no database {args.database}")
    lefs = [os.path.join(LEF_DIR, name) for name in [TECH_LEF] + CELL_LEFS + MACRO_LEFS]
    missing = [lef for lef in lefs if not os.path.isfile(lef)]
    if missing:
        fail("missing LEF " + ", ".join(missing) + " (run make kit)")
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    technology = os.path.join(flow_home, "platforms", "asap7", "KLayout", "asap7.lyt")
    if not os.path.isfile(technology):
        fail(f"no KLayout technology {technology}")
    for tool in ("openroad", "klayout"):
        if shutil.which(tool) is None:
            fail(f"{tool} is not on PATH")

    os.makedirs(BUILD, exist_ok=True)
    png_path = os.path.abspath(args.png)
    os.makedirs(os.path.dirname(png_path), exist_ok=True)
    if os.path.exists(png_path):
        os.remove(png_path)
    stem = os.path.splitext(os.path.basename(database))[0]
    def_path = os.path.join(BUILD, stem + ".def")
    map_path = os.path.join(BUILD, stem + ".units")
    for path in (def_path, map_path):
        if os.path.exists(path):
            os.remove(path)

    start = time.monotonic()
    write_def(database, def_path, map_path)
    render_with_klayout(def_path, map_path, png_path, technology, lefs)
    size = os.path.getsize(png_path) // 1024
    print(f"layout_picture: {args.png}, {size} kB, {time.monotonic() - start:.0f} s")


def macro_names(paths):
    names = set()
    for path in paths:
        with open(path) as lef:
            names.update(re.findall(r"^MACRO\s+(\S+)", lef.read(), re.MULTILINE))
    return names


def show_layer(view, name, fill, frame=None, pattern=0, width=1):
    node = pya.LayerPropertiesNode()
    node.source = f"{name}@1"
    node.fill_color = int(fill[1:], 16)
    node.frame_color = int((frame or fill)[1:], 16)
    node.dither_pattern = pattern
    node.width = width
    view.insert_layer(view.end_layers(), node)


def unit_color(unit):
    for name, word, color in UNIT_COLORS:
        if name == unit:
            return word, color
    decoder = DECODER.match(unit)
    if decoder:
        return DECODER_COLORS[int(decoder.group(1)) % len(DECODER_COLORS)]
    return OTHER_COLOR


# lightest shade at low density, the unit's own color at high density
def shade(color, level):
    weight = (level + 1) / LEVELS
    channels = [int(color[i:i + 2], 16) for i in (1, 3, 5)]
    return "#" + "".join(f"{round(255 - weight * (255 - channel)):02x}" for channel in channels)


# the DEF reader drops the escapes of bracketed names, so neither side keeps them
def read_units(path):
    units = {}
    with open(path) as handle:
        for line in handle:
            name, unit = line.rstrip("\n").split(" ", 1)
            units[name.replace("\\", "")] = unit
    if not units:
        raise RuntimeError(f"no cells in {path}")
    return units


def read_design(environment):
    technology = pya.Technology.technology_from_xml(open(environment["PICTURE_TECHNOLOGY"]).read())
    options = technology.load_layout_options
    cell_lefs = environment["PICTURE_CELL_LEFS"].split(os.pathsep)
    macro_lefs = environment["PICTURE_MACRO_LEFS"].split(os.pathsep)
    config = options.lefdef_config
    config.lef_files = [environment["PICTURE_TECH_LEF"]] + cell_lefs + macro_lefs
    config.read_lef_with_def = False
    config.dbu = 0.001
    config.macro_resolution_mode = 1
    config.produce_routing = False
    config.instance_property_name = INSTANCE_NAME
    options.lefdef_config = config
    layout = pya.Layout()
    layout.read(environment["PICTURE_DEF"], options)
    return layout, macro_names(cell_lefs), macro_names(macro_lefs)


def render():
    environment = os.environ
    source, cells, macros = read_design(environment)
    top = source.top_cell()
    dbu = source.dbu
    die_layer = source.find_layer(pya.LayerInfo("DIEAREA"))
    die = top.bbox(die_layer) if die_layer is not None else top.bbox()

    # cell area per bin and unit
    units = read_units(environment["PICTURE_UNITS"])
    bin_size = int(round(BIN_UM / dbu))
    columns = die.width() // bin_size + 1
    rows = die.height() // bin_size + 1
    area = [None] * (columns * rows)
    macro_boxes = []
    matched = 0
    for instance in top.each_inst():
        name = instance.cell.name
        box = instance.bbox()
        if name in macros:
            macro_boxes.append((name, box))
        unit = units.get(str(instance.property(INSTANCE_NAME)).replace("\\", "")) if name in cells else None
        if unit is None:
            continue
        matched += 1
        center = box.center()
        column = min(max((center.x - die.left) // bin_size, 0), columns - 1)
        row = min(max((center.y - die.bottom) // bin_size, 0), rows - 1)
        cell_bin = row * columns + column
        if area[cell_bin] is None:
            area[cell_bin] = {}
        area[cell_bin][unit] = area[cell_bin].get(unit, 0.0) + box.width() * box.height()
    if matched != len(units):
        raise RuntimeError(f"{matched} of {len(units)} cells in the unit map found in the DEF")

    picture = pya.Layout()
    picture.dbu = dbu
    canvas = picture.create_cell("picture")

    # unit of most area and density, both smoothed over 3 x 3 bins
    bin_area = float(bin_size) * bin_size
    unit_area = {}
    regions = {}
    for row in range(rows):
        for column in range(columns):
            near = {}
            count = 0
            for near_row in range(max(row - SMOOTH, 0), min(row + SMOOTH + 1, rows)):
                for near_column in range(max(column - SMOOTH, 0), min(column + SMOOTH + 1, columns)):
                    count += 1
                    for unit, value in (area[near_row * columns + near_column] or {}).items():
                        near[unit] = near.get(unit, 0.0) + value
            density = sum(near.values()) / (count * bin_area)
            if density <= DENSITY_EMPTY:
                continue
            unit = min(near, key=lambda name: (-near[name], name))
            level = int((density - DENSITY_LOW) / (DENSITY_HIGH - DENSITY_LOW) * LEVELS)
            level = min(max(level, 0), LEVELS - 1)
            left = die.left + column * bin_size
            bottom = die.bottom + row * bin_size
            regions.setdefault((unit, level), pya.Region()).insert(pya.Box(left, bottom, left + bin_size, bottom + bin_size))
    for cell_bin in area:
        for unit, value in (cell_bin or {}).items():
            unit_area[unit] = unit_area.get(unit, 0.0) + value
    shown = sorted(unit_area, key=lambda name: (name.startswith("("), name))
    for (unit, level), region in regions.items():
        canvas.shapes(picture.layer(pya.LayerInfo(f"unit{shown.index(unit)}_{level}"))).insert(region.merged())

    # power straps
    for metal in STRAP_LAYERS:
        source_layer = source.find_layer(pya.LayerInfo(metal))
        if source_layer is not None:
            canvas.shapes(picture.layer(pya.LayerInfo(metal))).insert(top.shapes(source_layer))

    # macros and die
    for name in MACRO_COLORS:
        layer = picture.layer(pya.LayerInfo(name))
        for macro, box in macro_boxes:
            if macro == name:
                canvas.shapes(layer).insert(box)
    canvas.shapes(picture.layer(pya.LayerInfo("die"))).insert(die)

    view = pya.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(picture, False)
    view.clear_layers()
    for unit, level in sorted(regions):
        show_layer(view, f"unit{shown.index(unit)}_{level}", shade(unit_color(unit)[1], level))
    for metal in STRAP_LAYERS:
        show_layer(view, metal, STRAP_COLORS[metal], pattern=2)
    for name, color in MACRO_COLORS.items():
        show_layer(view, name, color, frame="#000000", width=2)
    show_layer(view, "die", DIE_COLOR, pattern=1, width=2)
    view.max_hier()

    margin = int(die.height() * 0.01)
    target = die.enlarged(margin, margin).to_dtype(dbu)
    view.save_image_with_options(environment["PICTURE_PNG"], WIDTH, HEIGHT, 0, 1, 0, target, False)

    # legend for the caption
    total = sum(unit_area.values())
    for unit in shown:
        word, color = unit_color(unit)
        print(f"{unit:24s} {word:12s} {color}  {100.0 * unit_area[unit] / total:5.1f}% of cell area")


if os.environ.get("PICTURE_RENDER"):
    import pya
    render()
else:
    main()
