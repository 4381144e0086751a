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

# colors
SHADES = ["#fbe9d0", "#f6d3a1", "#f0b772", "#e89848", "#d97a2b", "#b85c1c", "#8c4212"]
MACRO_COLORS = {
    "fakeram_256x128": "#2c5aa0",
    "fakeregfile_128x64": "#1d8a6b",
    "fakeram_256x64": "#7a3f9d",
}
STRAP_COLORS = {"M8": "#c8c8c8", "M9": "#a0a0a0"}
DIE_COLOR = "#000000"


def fail(message):
    sys.exit(f"layout_picture: {message}")


def write_def(database, def_path):
    command = ["openroad", "-exit", "-no_init", "-threads", "2", os.path.join(ROOT, "scripts", "write_def.tcl")]
    environment = dict(os.environ, PICTURE_DB=database, PICTURE_DEF=def_path)
    result = subprocess.run(command, env=environment, capture_output=True, text=True)
    if result.returncode != 0 or not os.path.isfile(def_path):
        sys.stderr.write(result.stdout + result.stderr)
        fail(f"openroad could not write {def_path}")


def render_with_klayout(def_path, png_path, technology, lefs):
    command = ["klayout", "-zz", "-r", os.path.abspath(__file__)]
    environment = dict(
        os.environ,
        PICTURE_RENDER="1",
        PICTURE_TECHNOLOGY=technology,
        PICTURE_DEF=def_path,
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
    if os.path.exists(def_path):
        os.remove(def_path)

    start = time.monotonic()
    write_def(database, def_path)
    render_with_klayout(def_path, png_path, technology, lefs)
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

    # cell area per bin
    bin_size = int(round(BIN_UM / dbu))
    columns = die.width() // bin_size + 1
    rows = die.height() // bin_size + 1
    area = [0.0] * (columns * rows)
    macro_boxes = []
    for instance in top.each_inst():
        name = instance.cell.name
        box = instance.bbox()
        if name in macros:
            macro_boxes.append((name, box))
        if name not in cells:
            continue
        center = box.center()
        column = min(max((center.x - die.left) // bin_size, 0), columns - 1)
        row = min(max((center.y - die.bottom) // bin_size, 0), rows - 1)
        area[row * columns + column] += box.width() * box.height()

    picture = pya.Layout()
    picture.dbu = dbu
    canvas = picture.create_cell("picture")

    # density shades, smoothed over 3 x 3 bins
    bin_area = float(bin_size) * bin_size
    smoothed = [0.0] * (columns * rows)
    for row in range(rows):
        for column in range(columns):
            total = 0.0
            count = 0
            for near_row in range(max(row - SMOOTH, 0), min(row + SMOOTH + 1, rows)):
                for near_column in range(max(column - SMOOTH, 0), min(column + SMOOTH + 1, columns)):
                    total += area[near_row * columns + near_column]
                    count += 1
            smoothed[row * columns + column] = total / (count * bin_area)
    regions = [pya.Region() for _ in SHADES]
    for row in range(rows):
        for column in range(columns):
            density = smoothed[row * columns + column]
            if density <= DENSITY_EMPTY:
                continue
            level = int((density - DENSITY_LOW) / (DENSITY_HIGH - DENSITY_LOW) * len(SHADES))
            level = min(max(level, 0), len(SHADES) - 1)
            left = die.left + column * bin_size
            bottom = die.bottom + row * bin_size
            regions[level].insert(pya.Box(left, bottom, left + bin_size, bottom + bin_size))
    for level, region in enumerate(regions):
        canvas.shapes(picture.layer(pya.LayerInfo(f"shade{level}"))).insert(region.merged())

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
    for level, color in enumerate(SHADES):
        show_layer(view, f"shade{level}", color)
    for metal in STRAP_LAYERS:
        show_layer(view, metal, STRAP_COLORS[metal], pattern=2)
    for name, color in MACRO_COLORS.items():
        show_layer(view, name, color, frame="#000000", width=2)
    show_layer(view, "die", DIE_COLOR, pattern=1, width=2)
    view.max_hier()

    margin = int(die.height() * 0.01)
    target = die.enlarged(margin, margin).to_dtype(dbu)
    view.save_image_with_options(environment["PICTURE_PNG"], WIDTH, HEIGHT, 0, 1, 0, target, False)


if os.environ.get("PICTURE_RENDER"):
    import pya
    render()
else:
    main()
